# ============================================================================
# top_round.tcl
# One B0 timing ECO round on the routed top
# ============================================================================

source [file join [file dirname [info script]] top_settings.tcl]

set round_dir $::env(ROUND_DIR)
set report_dir $round_dir/reports
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Kit, slice views, start database, constraints
# ----------------------------------------------------------------------------

# The slices are timed by the B0 slice's views, and keep A0's abstract.
define_corners {*}$round_corners
read_layout_lefs
foreach corner $round_corners {
  foreach lib $::env(LIB_FILES_$corner) {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $::env(SLICE_LIB_$corner)
}
read_db $::env(START_DB)
set block [ord::get_db_block]

set ::clock_tree_built 1
set ::PERIOD $b0_period
read_constraints
set_routing_layers -signal $route_layers -clock $clock_layers
run_hook constraints

# Sign-off's own extraction of the start layout, one file a corner
foreach corner $round_corners {
  read_spef -corner $corner $::env(SPEF_DIR)/$corner.spef
}
round_summary before

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

# The trunk keeps the do-not-touch of its build. The tree builder's cells and
# every clock net get it here too, so that no repair move reaches the clock.
set clock_instances [get_cells -quiet $clock_cells]
if {[llength $clock_instances] == 0} {
  error "round: no clock cells match $clock_cells"
}
set_dont_touch $clock_instances
set clock_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    set_dont_touch [get_nets [$net getName]]
    incr clock_nets
  }
}
puts "round: [llength $clock_instances] clock cells and $clock_nets clock nets kept"

# ----------------------------------------------------------------------------
# Start state of cells and nets
# ----------------------------------------------------------------------------

remove_fillers

set masters [dict create]
set places [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] "[$inst getLocation] [$inst getOrient]"
}
set before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set before [$net getName] [net_pins $net]
  }
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Each repair runs only where an endpoint lies under its aim. Hold repair
# otherwise pads endpoints that already meet the aim against coupling, which
# sign-off does not count, and a first run of the round added 54 buffers so.
global_route -start_incremental
set setup_worst [worst_slack -max -scene SS]
if {$setup_worst < $round_setup_margin} {
  repair_timing -setup -setup_margin $round_setup_margin -sequence $round_moves \
    -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
}

set hold_worst [expr {min([worst_slack -min -scene SS], [worst_slack -min -scene FF])}]
if {$hold_worst < $round_hold_margin} {
  repair_timing -hold -hold_margin $round_hold_margin -max_buffer_percent $round_hold_buffers
}
puts [format "round: setup %.1f ps against %s ps, hold %.1f ps against %s ps" \
  $setup_worst $round_setup_margin $hold_worst $round_hold_margin]

# Cells that kept their master keep their place; new and resized cells are
# legalized around them.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Wires of the changed nets
# ----------------------------------------------------------------------------

set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "round: $rerouted nets to route again"

global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt
detailed_route -output_drc $report_dir/route_drc.rpt \
  -droute_end_iter $route_iterations \
  -bottom_routing_layer $min_layer \
  -top_routing_layer $max_layer \
  -verbose 1
reroute_marked_nets $report_dir/route_marked.rpt

# ----------------------------------------------------------------------------
# Fill and checks
# ----------------------------------------------------------------------------

filler_placement $fill_masters
global_connect
check_placement -verbose

set drc_report $report_dir/route_check.rpt
file delete $drc_report
detailed_route -check_only -output_drc $drc_report
if {![file exists $drc_report]} {
  error "round: the router wrote no check report"
}
set source [open $drc_report]
set violations [regexp -all -line {^violation type:} [read $source]]
close $source
set opens [check_wiring]

# ----------------------------------------------------------------------------
# Database, layout, netlist and parasitics
# ----------------------------------------------------------------------------

# The layout is written ahead of extraction, which drops the router's patches.
write_db $round_dir/round.odb
write_def $round_dir/round.def
write_verilog -remove_cells [concat $fill_masters $tap_master] $round_dir/round.v
write_sdc $round_dir/round.sdc

extract_parasitics -ext_model_file $rc_rules
write_spef $round_dir/round.spef
foreach corner $round_corners {
  read_spef -corner $corner $round_dir/round.spef
}
round_summary after

set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(FILLER|TAPCELL)} [[$inst getMaster] getName]]} {
    continue
  }
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]
      || [dict get $places $name] ne "[$inst getLocation] [$inst getOrient]"} {
    incr touched
  }
}

set report [open $report_dir/round.rpt w]
puts $report [format "%-36s %8d" "Nets routed again" $rerouted]
puts $report [format "%-36s %8d" "Cells added, resized or moved" $touched]
puts $report [format "%-36s %8d" "Router violations" $violations]
puts $report [format "%-36s %8d" "Wiring faults" $opens]
close $report
if {$violations > 0 || $opens > 0} {
  error "round: $violations router violations, $opens wiring faults"
}
