# ============================================================================
# cts.tcl
# Top level clock tree, balanced against the slices
# ============================================================================

source [file join [file dirname [info script]] stages.tcl]

load_stage_corners 3_place $repair_corners

set block [ord::get_db_block]
set_routing_layers -signal $route_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

source $flow_dir/clock_trunk.tcl
detailed_placement
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Delay buffers in front of the earlier slice pins take up what the
# trunk's wires leave between them.
set delay_step 25.0
for {set round 0} {$round < 3} {incr round} {
  set latest 0.0
  foreach slice [slices] {
    dict set pin_arrival $slice [clock_arrival $slice/clk SS]
    set latest [expr {max($latest, [dict get $pin_arrival $slice])}]
  }
  set added 0
  foreach slice [slices] {
    set count [expr {int(round(($latest - [dict get $pin_arrival $slice]) / $delay_step))}]
    lassign [dict get $nodes [dict get $pin_drivers $slice]] x y
    for {set step 0} {$step < $count} {incr step} {
      insert_buffer -buffer_cell $clock_delay_buffer -load_pins [get_pins $slice/clk] \
        -location [list $x $y] -buffer_name clkpin_${round}_$added -net_name clknet_pin_${round}_$added
      incr added
    }
  }
  if {$added == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
clock_report 4_1_clock_trunk

# ----------------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------------

# The tree builder builds the register clusters below each register tap and
# each clock gate; the trunk stays as it is.
set gate_nets {}
foreach tap $taps {
  lassign $tap name kind iterms
  if {$kind ne "gates"} {
    continue
  }
  foreach iterm $iterms {
    lappend gate_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
  }
}
set register_nets {}
foreach tap $taps {
  lassign $tap name kind
  if {$kind eq "registers"} {
    lappend register_nets [[dict get $trunk_net $name] getName]
  }
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -max_slew $clock_max_slew -clk_nets [concat $register_nets $gate_nets]

read_constraints
estimate_parasitics -placement
clock_report 4_1_clock_built

# ----------------------------------------------------------------------------
# Register delay
# ----------------------------------------------------------------------------

# Register clock pins behind a net, through buffers, down to the next gate
proc tree_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match SDF* $master_name]} {
      lappend found "[$inst getName]/CLK"
    } elseif {[string match BUF* $master_name] || [string match INV* $master_name]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && $output ne $net} {
        lappend found {*}[tree_registers $output]
      }
    }
  }
  return $found
}

proc mean_arrival {pins corner} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [clock_arrival $pin $corner]}]
  }
  expr {$total / [llength $pins]}
}

# Every register tap, and every clock gate, is delayed until its registers
# reach the slices' own mean register arrival behind their clk pins. A gate
# tap first brings its earliest gate to the aim; the later gates then get
# delay buffers at their clock pins. The first round adds three quarters of
# what the assumed buffer delay asks, and later rounds use the delay that
# the buffers were seen to add, so that no group overshoots.
proc tap_gaps {aim} {
  set gaps {}
  foreach tap $::taps {
    lassign $tap name kind iterms
    if {$kind eq "registers"} {
      dict set gaps $name [expr {$aim - [mean_arrival [tree_registers [dict get $::trunk_net $name]] SS]}]
      continue
    }
    foreach iterm $iterms {
      set gate [$iterm getInst]
      set registers [tree_registers [[$gate findITerm GCLK] getNet]]
      dict set gaps [$gate getName] [expr {$aim - [mean_arrival $registers SS]}]
    }
  }
  return $gaps
}

proc delay_buffers {gap} {
  if {$::share < 1.0} {
    return [expr {max(0, int(floor($::share * $gap / $::delay_step)))}]
  }
  expr {max(0, int(round($gap / $::delay_step)))}
}

proc add_delay {count args} {
  for {set step 0} {$step < $count} {incr step} {
    insert_buffer -buffer_cell $::clock_delay_buffer {*}$args \
      -buffer_name clkdelay_$::delay_count -net_name clknet_delay_$::delay_count
    incr ::delay_count
  }
}

set delay_count 0
set share 0.75
for {set round 0} {$round < 5} {incr round} {
  set aim [expr {[mean_slice_arrival SS] + [dict get $slice_insertion SS]}]
  set gaps [tap_gaps $aim]
  if {$round > 0} {
    set gained 0.0
    set buffers 0
    dict for {name count} $round_added {
      if {$count > 0} {
        set gained [expr {$gained + [dict get $last_gaps $name] - [dict get $gaps $name]}]
        incr buffers $count
      }
    }
    if {$buffers > 0 && $gained > 0} {
      set delay_step [expr {$gained / $buffers}]
    }
    set share 1.0
  }
  set round_added [dict create]
  set added 0
  foreach tap $taps {
    lassign $tap name kind iterms
    lassign [dict get $nodes $name] x y
    set tap_net [get_nets [[dict get $trunk_net $name] getName]]
    if {$kind eq "registers"} {
      set count [delay_buffers [dict get $gaps $name]]
      add_delay $count -net $tap_net -location [list $x $y]
      dict set round_added $name $count
      incr added $count
      continue
    }
    set gate_names [lmap iterm $iterms {[$iterm getInst] getName}]
    set common [tcl::mathfunc::min {*}[lmap gate $gate_names {dict get $gaps $gate}]]
    set common [delay_buffers $common]
    add_delay $common -net $tap_net -location [list $x $y]
    incr added $common
    foreach gate $gate_names {
      set count [expr {max(0, [delay_buffers [dict get $gaps $gate]] - $common)}]
      lassign [[$block findInst $gate] getLocation] gate_x gate_y
      add_delay $count -load_pins [get_pins $gate/CLK] -location [list [um $gate_x] [um $gate_y]]
      dict set round_added $gate [expr {$common + $count}]
      incr added $count
    }
  }
  set last_gaps $gaps
  puts [format "cts: round %d, %d delay buffers of %.1f ps, register aim %.1f ps at SS, gaps %.1f to %.1f ps" \
    $round $added $delay_step $aim [tcl::mathfunc::min {*}[dict values $gaps]] [tcl::mathfunc::max {*}[dict values $gaps]]]
  if {$added == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

# Later repairs, and the B0 ECO, leave the trunk, the taps and their delay
# buffers alone.
foreach inst [$block getInsts] {
  if {[regexp {^clk(trunk|pin|delay)_} [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
    set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
  }
}

# Port budgets count from the mean register arrival, which has moved.
read_constraints
estimate_parasitics -placement
save_stage 4_1_tree

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

clock_report 4_1_clock
report_clock_latency -digits 1 > $report_dir/4_1_latency.rpt
foreach corner $repair_corners {
  report_clock_skew -scenes $corner -digits 1 >> $report_dir/4_1_latency.rpt
}
stage_summary 4_1_tree
