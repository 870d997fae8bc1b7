# ============================================================================
# cts.tcl
# Top level clock tree, balanced against the slices
# ============================================================================

source [file join [file dirname [info script]] stages.tcl]

load_stage_corners 3_place $repair_corners

set block [ord::get_db_block]
set_routing_layers -signal $route_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# The slices are sinks whose insertion delay the tree builder takes from
# their slow view's max_clock_tree_path, and it balances the top's registers
# against that at their pins.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -max_slew $clock_max_slew
set ::clock_tree_built 1

read_constraints
estimate_parasitics -placement
clock_report 4_1_clock_built

# ----------------------------------------------------------------------------
# Register delay
# ----------------------------------------------------------------------------

# The builder leaves the top's registers about 30 ps (SS) short of the
# slices' own mean register arrival. Every branch of the tree that leads to
# registers alone, where it leaves a net on the way to a slice pin, gets one
# more buffer, until the registers lie within half a buffer of the aim.

# Nets from the clock port to each slice pin
proc slice_path_nets {} {
  set nets {}
  foreach slice [slices] {
    set iterm [[ord::get_db_block] findITerm $slice/clk]
    while {1} {
      set net [$iterm getNet]
      dict set nets [$net getName] $net
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver $candidate
        }
      }
      if {$driver eq ""} {
        break
      }
      set iterm ""
      foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set iterm $input
        }
      }
      if {$iterm eq ""} {
        break
      }
    }
  }
  return $nets
}

proc delay_register_branches {step} {
  set on_path [slice_path_nets]
  set added 0
  dict for {name net} $on_path {
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set leads_to_slice 0
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"
            && [dict exists $on_path [[$output getNet] getName]]} {
          set leads_to_slice 1
        }
      }
      if {!$leads_to_slice} {
        lappend loads [$iterm getName]
      }
    }
    if {[llength $loads] == 0} {
      continue
    }
    insert_buffer -buffer_cell $::clock_delay_buffer -net [get_nets $name] \
      -load_pins [get_pins $loads] \
      -buffer_name clkdelay_${step}_$added -net_name clknet_delay_${step}_$added
    incr added
  }
  return $added
}

set aim [dict get $slice_insertion SS]
set last_step 0.0
for {set step 0} {$step < 4} {incr step} {
  set gap [expr {[mean_clock_arrival clk SS] - [mean_slice_arrival SS]}]
  if {$aim - $gap < max(5.0, $last_step / 2)} {
    break
  }
  set added [delay_register_branches $step]
  detailed_placement
  estimate_parasitics -placement
  set last_step [expr {[mean_clock_arrival clk SS] - [mean_slice_arrival SS] - $gap}]
  puts [format "cts: %d register branches delayed, %.1f ps more at SS" $added $last_step]
  if {$added == 0 || $last_step <= 0} {
    error "cts: the register branches take no more delay"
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
