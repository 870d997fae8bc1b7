# ============================================================================
# stages.tcl
# Top level settings and sessions from the clock tree on
# ============================================================================

source [file join [file dirname [file normalize [info script]]] settings.tcl]

set report_dir      $build_dir/reports
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# Repair sees the slow and the fast corner in one session. Views and the
# final figures of each corner come from sessions of their own.
set repair_corners  {SS FF}
set corner          [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

proc corner_libs {corner} {
  string map [list _SS_ _${corner}_] $::slow_libs
}

proc slice_lib {corner} {
  file join [file dirname $::env(SLICE_LEF)] dof_slice_[string tolower $corner].lib
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Clock wires are estimated as M5, where the tree is routed. The trunks to
# the slices cross them on M6 and M7.
set clock_layers       M4-M7
set clock_rc_layer     M5
set clock_root_buffer  BUFx16f_ASAP7_75t_L
set clock_buffers      {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_delay_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew     20
set clock_max_slew     55

# Mean register arrival inside the slice, on its extracted wires, at each
# corner, as its views give it. The top's registers are clocked this much
# after the slices' clk pins, so that paths across a slice edge see the skew
# of a flat tree.
set slice_insertion    {}
foreach slice_corner {SS FF} {
  set arrival_file [file join [file dirname $::env(SLICE_LEF)] dof_slice_[string tolower $slice_corner]_arrival.txt]
  if {![file exists $arrival_file]} {
    error "stages: the slice views give no clock arrival ($arrival_file)"
  }
  set arrival_source [open $arrival_file]
  set arrival_text [read $arrival_source]
  close $arrival_source
  if {[scan $arrival_text "mean_register_arrival_ps %f" arrival_ps] != 1} {
    error "stages: unreadable clock arrival in $arrival_file"
  }
  dict set slice_insertion $slice_corner $arrival_ps
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Steps repair at the period that settings.tcl gives (B0 unless make says
# otherwise). The final report adds the A0 period, which sign-off times.
set a0_period          704
set setup_margin       20
set hold_margin        3

# Scan shift runs at 200 MHz. Its constraints time the scan ports, which the
# functional constraints leave out, and their hold is repaired on its own.
set shift_sdc          constraints/dof_top_shift.sdc
set shift_period       5000

# ----------------------------------------------------------------------------
# Routing and finish
# ----------------------------------------------------------------------------

set route_layers       $min_layer-$max_layer
set route_adjustment   0.1
set route_iterations   64
# Slew and load margin (%) of the scan enable's repair on routes
set slew_margin        20
# Margins (ps) of the timing ECO on the routed top
set eco_setup_margin   5
set eco_hold_margin    3
set fill_masters       {}
foreach flavor {R L SL} {
  lappend fill_masters FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
set rc_rules           $platform_dir/rcx_patterns.rules

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

proc read_constraints {} {
  read_sdc $::env(TOP_SDC)
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $::platform_dir/setRC.tcl
  set_wire_rc -signal -layer M6
  set_wire_rc -clock -layer $::clock_rc_layer
  set_dont_use $::dont_use
  run_hook top_constraints
}

proc read_layout_lefs {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  read_lef $::env(SLICE_LEF)
}

# Several corners in one session, for the tree and repair
proc load_stage_corners {name corners} {
  define_corners {*}$corners
  read_layout_lefs
  foreach corner $corners {
    foreach lib [corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner [slice_lib $corner]
  }
  read_db $::build_dir/$name.odb
  read_constraints
}

# One corner, for views
proc load_stage {name corner} {
  read_layout_lefs
  foreach lib [corner_libs $corner] {
    read_liberty $lib
  }
  read_liberty [slice_lib $corner]
  read_db $::build_dir/$name.odb
}

proc save_stage {name {with_def 0}} {
  write_db $::build_dir/$name.odb
  if {$with_def} {
    write_def $::build_dir/$name.def
  }
}

# ----------------------------------------------------------------------------
# Router markers
# ----------------------------------------------------------------------------

# A few markers can stay where a wire meets a slice's edge beside its pin.
# The nets that the router's check names lose their wires and are routed
# again once, from new guides.
proc marked_nets {report} {
  file delete $report
  detailed_route -check_only -output_drc $report
  if {![file exists $report]} {
    error "route: the router wrote no check report"
  }
  set source [open $report]
  set nets [lsort -unique [regexp -all -inline -line {net:\S+} [read $source]]]
  close $source
  lmap net $nets {string range $net 4 end}
}

proc reroute_marked_nets {report} {
  set block [ord::get_db_block]
  set marked [marked_nets $report]
  if {[llength $marked] == 0} {
    return
  }
  puts "route: [llength $marked] nets with markers routed again: $marked"
  global_route -start_incremental
  foreach name $marked {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "route: the check names no net $name"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -droute_end_iter $::route_iterations \
    -bottom_routing_layer $::min_layer \
    -top_routing_layer $::max_layer \
    -verbose 1
}

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------

proc slices {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::slice_master} {
      lappend found [$inst getName]
    }
  }
  lsort -dictionary $found
}

# Clock arrival at a pin, midway between early and late
proc clock_arrival {pin_name corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins $pin_name]]
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no clock arrival at $pin_name"
  }
  expr {($early + $late) / 2}
}

proc mean_slice_arrival {corner} {
  set total 0.0
  foreach slice [slices] {
    set total [expr {$total + [clock_arrival $slice/clk $corner]}]
  }
  expr {$total / [llength [slices]]}
}

# Register arrival less slice pin arrival, against the slice's own insertion
proc clock_report {name} {
  set report [open $::report_dir/$name.rpt w]
  puts $report [format "%-44s %10s %10s" "" SS FF]
  foreach slice [slices] {
    puts $report [format "%-44s %7.1f ps %7.1f ps" "Clock arrival at $slice/clk" \
      [clock_arrival $slice/clk SS] [clock_arrival $slice/clk FF]]
  }
  set line(slices) [list "Mean arrival at the slice pins"]
  set line(regs)   [list "Mean register arrival"]
  set line(gap)    [list "Register arrival after the slice pins"]
  set line(aim)    [list "Slice insertion delay (aim)"]
  set line(skew)   [list "Register arrival spread"]
  foreach corner {SS FF} {
    set arrivals [dict values [dict get [::clock_arrival::sinks clk] $corner]]
    set register_mean [mean_clock_arrival clk $corner]
    set slice_mean    [mean_slice_arrival $corner]
    lappend line(slices) $slice_mean
    lappend line(regs)   $register_mean
    lappend line(gap)    [expr {$register_mean - $slice_mean}]
    lappend line(aim)    [dict get $::slice_insertion $corner]
    lappend line(skew)   [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
  }
  foreach key {slices regs gap aim skew} {
    puts $report [format "%-44s %7.1f ps %7.1f ps" {*}$line($key)]
  }
  close $report
  set report [open $::report_dir/$name.rpt]
  puts [read $report]
  close $report
}

# ----------------------------------------------------------------------------
# Stage summary
# ----------------------------------------------------------------------------

# Slack by corner, cells, thresholds and utilization of a saved stage
proc stage_summary {name} {
  set summary [open $::report_dir/$name.rpt w]
  puts $summary [format "%-36s %10.1f ps" "Clock period" $::PERIOD]
  puts $summary [format "%-36s %10.1f ps" "Worst setup slack, SS" [worst_slack -max -scene SS]]
  puts $summary [format "%-36s %10.1f ps" "Total negative setup slack, SS" [total_negative_slack -max -scene SS]]
  puts $summary [format "%-36s %10.1f ps" "Worst hold slack, FF" [worst_slack -min -scene FF]]
  puts $summary [format "%-36s %10.1f ps" "Total negative hold slack, FF" [total_negative_slack -min -scene FF]]
  puts $summary [format "%-36s %10.1f ps" "Worst hold slack, SS" [worst_slack -min -scene SS]]

  set block [ord::get_db_block]
  set counts [dict create R 0 L 0 SL 0]
  set cells 0
  set cell_area 0.0
  set fixed_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set fixed_area [expr {$fixed_area + $area}]
      continue
    }
    if {[$master getType] ne "CORE"} {
      if {[$master getType] eq "CORE_WELLTAP"} {
        set fixed_area [expr {$fixed_area + $area}]
      }
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor]} {
      dict incr counts $flavor
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  puts $summary [format "%-36s %10d" "Standard cells" $cells]
  puts $summary [format "%-36s %10.1f um2" "Standard-cell area" $cell_area]
  puts $summary [format "%-36s %10.1f %%" "Utilization" [expr {100.0 * ($cell_area + $fixed_area) / $core_area}]]
  dict for {flavor count} $counts {
    puts $summary [format "%-36s %10.1f %%" "Cells in $flavor" [expr {100.0 * $count / $cells}]]
  }
  close $summary

  set summary [open $::report_dir/$name.rpt]
  puts [read $summary]
  close $summary

  report_checks -path_delay max -scenes SS -group_path_count 20 -fields {fanout cap slew} \
    > $::report_dir/${name}_setup.rpt
  report_checks -path_delay min -scenes FF -group_path_count 20 \
    > $::report_dir/${name}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $::report_dir/${name}_drv.rpt
}

proc um {dbu} {
  expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}
