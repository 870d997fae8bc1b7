# ============================================================================
# eco.tcl
# Timing ECO on the routed top, on extracted parasitics
# ============================================================================

source [file join [file dirname [info script]] stages.tcl]

set ::clock_tree_built 1
load_stage_corners 5_route $repair_corners

set block [ord::get_db_block]
set_routing_layers -signal $route_layers -clock $clock_layers
set route_top_layer $max_layer

# ----------------------------------------------------------------------------
# Parasitics of the routed wires
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $rc_rules
write_spef $build_dir/5_route.spef
read_spef $build_dir/5_route.spef
stage_summary 5_2_eco_before

# ----------------------------------------------------------------------------
# Clock balance
# ----------------------------------------------------------------------------

# Routed, the trunk reaches the slice pins up to 10 ps apart, and the top's
# registers end up about 14 ps ahead of the aim that the tree step met on
# estimated wires. Clock buffers therefore take a slower threshold in their
# own footprint, which moves no wire: first the own trunk buffers of each
# early slice pin, then the register trees until they reach the aim again.
# Each swap is timed on the extracted wires before the next.
set pin_tolerance      2.0
set threshold_ladder   {BUFx16f_ASAP7_75t_SL BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_R}

proc swap_clock_buffer {inst master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name"
  }
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch false
  if {![$inst swapMaster $master]} {
    error "eco: [$inst getName] cannot take $master_name"
  }
  $inst setDoNotTouch $held
}

proc slower_threshold {master_name} {
  set at [lsearch -exact $::threshold_ladder $master_name]
  if {$at < 0 || $at == [llength $::threshold_ladder] - 1} {
    return ""
  }
  lindex $::threshold_ladder [expr {$at + 1}]
}

# The slice pin's driver and the trunk buffers that feed it alone
proc own_trunk_buffers {slice} {
  set buffers {}
  set net [[[ord::get_db_block] findITerm $slice/clk] getNet]
  while {1} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$driver eq "" || ![string match clktrunk_* [$driver getName]]} {
      break
    }
    if {[llength $buffers] > 0 && $loads > 1} {
      break
    }
    lappend buffers $driver
    set net [[$driver findITerm A] getNet]
  }
  return $buffers
}

set pin_swaps 0
set latest_pin [tcl::mathfunc::max {*}[lmap slice [slices] {clock_arrival $slice/clk SS}]]
foreach slice [slices] {
  foreach inst [own_trunk_buffers $slice] {
    while {$latest_pin - [set arrival [clock_arrival $slice/clk SS]] > $pin_tolerance} {
      set master_name [[$inst getMaster] getName]
      set slower [slower_threshold $master_name]
      if {$slower eq ""} {
        break
      }
      swap_clock_buffer $inst $slower
      if {abs([clock_arrival $slice/clk SS] - $latest_pin) >= $latest_pin - $arrival} {
        swap_clock_buffer $inst $master_name
        break
      }
      incr pin_swaps
    }
  }
}

# Each register tap, and each clock gate tap, then brings its registers to
# the aim with the buffers that all of them pass: the delay buffers on the
# tap's net, then the tap's own buffer. A swap that leaves the group farther
# from the aim is taken back.
proc series_buffers {tap} {
  set buffers {}
  set net [[$tap findITerm Y] getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      $iterm getInst
    }]
    if {[llength $loads] != 1 || ![string match clkdelay_* [[lindex $loads 0] getName]]} {
      break
    }
    lappend buffers [lindex $loads 0]
    set net [[[lindex $loads 0] findITerm Y] getNet]
  }
  lappend buffers $tap
}

# Register clock pins behind a net, through buffers and clock gates
proc clock_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match SDF* $master_name]} {
      lappend found "[$inst getName]/CLK"
    } elseif {[string match ICG* $master_name]} {
      lappend found {*}[clock_sinks [[$inst findITerm GCLK] getNet]]
    } elseif {[regexp {^(BUF|INV)} $master_name]} {
      lappend found {*}[clock_sinks [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

proc mean_sink_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [clock_arrival $pin SS]}]
  }
  expr {$total / [llength $pins]}
}

set register_aim [expr {[mean_slice_arrival SS] + [dict get $slice_insertion SS]}]
set tree_swaps 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![string match clktrunk_* [$inst getName]]} {
    continue
  }
  set trunk_loads 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    set load [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[string match clktrunk_* [$load getName]] || [[$load getMaster] isBlock]} {
      incr trunk_loads
    }
  }
  if {$trunk_loads > 0} {
    continue
  }
  set registers [clock_sinks [[$inst findITerm Y] getNet]]
  if {[llength $registers] == 0} {
    continue
  }
  foreach buffer [series_buffers $inst] {
    set gap [expr {$register_aim - [mean_sink_arrival $registers]}]
    if {$gap <= $pin_tolerance} {
      break
    }
    set master_name [[$buffer getMaster] getName]
    if {![string match *_75t_L $master_name]} {
      break
    }
    swap_clock_buffer $buffer [string map {_75t_L _75t_R} $master_name]
    if {abs($register_aim - [mean_sink_arrival $registers]) >= $gap} {
      swap_clock_buffer $buffer $master_name
      break
    }
    incr tree_swaps
  }
}
puts [format "eco: %d trunk buffer swaps, %d tree buffer swaps, pins %.1f to %.1f ps, registers %.1f ps against an aim of %.1f ps at SS" \
  $pin_swaps $tree_swaps \
  [tcl::mathfunc::min {*}[lmap slice [slices] {clock_arrival $slice/clk SS}]] \
  [tcl::mathfunc::max {*}[lmap slice [slices] {clock_arrival $slice/clk SS}]] \
  [mean_clock_arrival clk SS] $register_aim]
clock_report 5_2_eco_clock

# ----------------------------------------------------------------------------
# Pins of each net before the repair
# ----------------------------------------------------------------------------

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[$inst getOrient]/[[$inst getMaster] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}

set before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  dict set before [$net getName] [net_pins $net]
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

global_route -start_incremental

# The scan enable is held by case analysis in both modes, so its tree is
# repaired with the case analysis lifted, with a margin for the new wires.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
read_constraints
read_spef $build_dir/5_route.spef

repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin

# Spare slack takes cells back from SLVT to slower thresholds, in place:
# the thresholds share their footprints, so no wire moves.
repair_timing -recover_power 100 -skip_size_down

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Setup repair takes buffers out next to some ports, and hold repair puts
# its buffers behind the first gate, so about fifty ports end up on logic.
# Each such port gets a buffer beside that logic, and the first hold buffer
# behind the logic on each of its paths goes, so that the paths keep their
# delay. Ports on slice pins alone get a buffer too.
set port_buffer BUFx4f_ASAP7_75t_SL

proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc port_location {bterm} {
  set box [$bterm getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max([$box xCenter], [$core xMin] + 1000), [$core xMax] - 1000)}]
  set y [expr {min(max([$box yCenter], [$core yMin] + 1000), [$core yMax] - 1000)}]
  list [um $x] [um $y]
}

set port_buffers 0
set moved_holds 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set logic {}
  set buffers 0
  set driver ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[is_buffer $inst]} {
      incr buffers
    } elseif {![[$inst getMaster] isBlock]} {
      lappend logic "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }

  # An output needs a buffer of its own; a slice pin is no port driver.
  if {[$bterm getIoType] ne "INPUT"} {
    if {$driver ne "" && [is_buffer $driver]} {
      continue
    }
    insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] \
      -location [port_location $bterm] -buffer_name port_buffer -net_name port_net
    incr port_buffers
    continue
  }

  # An input that reaches only slice pins gets a buffer beside the port.
  if {[llength $logic] == 0} {
    if {$buffers == 0 && [llength [$net getITerms]] > 0} {
      insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] \
        -location [port_location $bterm] -buffer_name port_buffer -net_name port_net
      incr port_buffers
    }
    continue
  }
  set holds {}
  foreach pin $logic {
    set path [lindex [find_timing_paths -from [get_ports [$bterm getName]] -through [get_pins $pin] \
                        -path_delay max -scenes SS] 0]
    if {$path eq ""} {
      continue
    }
    set behind 0
    foreach point [get_property $path points] {
      set point_pin [get_full_name [get_property $point pin]]
      if {$point_pin eq $pin} {
        set behind 1
        continue
      }
      set cell [file dirname $point_pin]
      if {$behind && [string match hold* $cell] && $cell ni $holds} {
        lappend holds $cell
        break
      }
    }
  }
  set x 0
  set y 0
  foreach pin $logic {
    lassign [[$block findInst [file dirname $pin]] getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  set count [llength $logic]
  insert_buffer -buffer_cell $port_buffer -load_pins [get_pins $logic] \
    -location [list [um [expr {$x / $count}]] [um [expr {$y / $count}]]] \
    -buffer_name port_buffer -net_name port_net
  incr port_buffers
  foreach cell $holds {
    remove_buffers [list $cell]
    if {[$block findInst $cell] ne "NULL"} {
      error "eco: hold buffer $cell was not removed"
    }
    incr moved_holds
  }
}
puts "eco: $port_buffers ports buffered again, $moved_holds hold buffers taken out behind them"

# Cells that kept their master keep their place; new and resized cells are
# legalized around them.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] &&
      [dict get $masters $name] eq [[$inst getMaster] getName]} {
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
# again; all other wires stay.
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
puts "eco: $rerouted nets to route again"

global_route -end_incremental -congestion_report_file $report_dir/5_2_eco_congestion.rpt
detailed_route -output_drc $report_dir/5_2_eco_drc.rpt \
  -droute_end_iter $route_iterations \
  -bottom_routing_layer $min_layer \
  -top_routing_layer $route_top_layer \
  -verbose 1
run_hook routed
reroute_marked_nets $report_dir/5_2_eco_marked.rpt

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set drc_report $report_dir/5_2_eco_check.rpt
file delete $drc_report
detailed_route -check_only -output_drc $drc_report
if {![file exists $drc_report]} {
  error "eco: the router wrote no check report"
}
set source [open $drc_report]
set violations [regexp -all -line {^violation type:} [read $source]]
close $source
set opens [check_wiring]

check_placement -verbose
save_stage 5_2_eco 1
stage_summary 5_2_eco_after

set report [open $report_dir/5_2_eco.rpt w]
puts $report [format "%-28s %8d" "Ports buffered again" $port_buffers]
puts $report [format "%-28s %8d" "Hold buffers moved to ports" $moved_holds]
puts $report [format "%-28s %8d" "Nets routed again" $rerouted]
puts $report [format "%-28s %8d" "Router violations" $violations]
puts $report [format "%-28s %8d" "Wiring faults" $opens]
close $report
if {$violations > 0 || $opens > 0} {
  error "eco: $violations router violations, $opens wiring faults"
}
