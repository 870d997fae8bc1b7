# ============================================================================
# round.tcl
# One B0 timing ECO round on the routed slice
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set round_dir $::env(ROUND_DIR)
set report_dir $round_dir/reports
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Kit, start database, constraints
# ----------------------------------------------------------------------------

define_corners {*}$round_corners
foreach lef [concat $::env(LEF_FILES) $::env(MACRO_LEF)] {
  read_lef $lef
}
foreach corner $round_corners {
  foreach lib [concat $::env(LIB_FILES_$corner) $::env(MACRO_LIB)] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(START_DB)
set block [ord::get_db_block]

set ::clock_tree_built 1
set ::PERIOD $b0_period
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_rc_layer
set_dont_use $dont_use
set_routing_layers -signal $route_layers -clock $clock_layers
run_hook constraints

# Sign-off's own extraction of the start layout, one file a corner
foreach corner $round_corners {
  read_spef -corner $corner $::env(SPEF_DIR)/$corner.spef
}
round_summary before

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

global_route -start_incremental
repair_timing -setup -setup_margin $round_setup_margin -sequence $round_moves \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin $round_hold_margin -max_buffer_percent $round_hold_buffers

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

# A net whose pins changed, moved or are new loses its wires and is routed
# again. Every other wire stays.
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
  -bottom_routing_layer [lindex [split $route_layers -] 0] \
  -top_routing_layer $route_top_layer \
  -verbose 1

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
read_spef $round_dir/round.spef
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
