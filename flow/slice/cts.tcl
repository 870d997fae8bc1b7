# ============================================================================
# cts.tcl
# Slice clock tree and macro clock lead
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

load_stage_corners 3_place $repair_corners

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -max_slew $clock_max_slew
set ::clock_tree_built 1

# Port budgets count from the mean register arrival, so the constraints are
# read again on the built tree.
read_constraints
estimate_parasitics -placement
save_stage 4_1_tree

# ----------------------------------------------------------------------------
# Latency and skew
# ----------------------------------------------------------------------------

report_clock_latency -digits 1 > $report_dir/4_1_latency.rpt
foreach corner $repair_corners {
  report_clock_skew -scenes $corner -digits 1 >> $report_dir/4_1_latency.rpt
}

# ----------------------------------------------------------------------------
# Macro clock lead
# ----------------------------------------------------------------------------

# The tree builder balances the SAT bank macros with the registers. Their
# lead over the mean register arrival at FF is held against the planned
# minimum here, and hold into the macros is left to repair.
proc arrival {pin_name corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins $pin_name]]
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "cts: no clock arrival at $pin_name"
  }
  expr {($early + $late) / 2}
}

set banks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    regsub {\.g_macro\[\d+\].*$} [string map {\\ ""} [$inst getName]] "" bank
    dict lappend banks $bank $inst
  }
}

set report [open $report_dir/4_1_clock.rpt w]
foreach corner $repair_corners {
  puts $report [format "%-44s %7.1f ps" "Mean register arrival, $corner" [mean_clock_arrival clk $corner]]
}
puts $report ""
puts $report [format "%-44s %10s %10s" Bank "Least lead" "Most lead"]
set register_mean [mean_clock_arrival clk FF]
set short_lead 0
foreach bank [lsort [dict keys $banks]] {
  set leads {}
  foreach inst [dict get $banks $bank] {
    set lead [expr {$register_mean - [arrival "[$inst getName]/clk" FF]}]
    lappend leads $lead
    if {$lead < $sram_clock_min} {
      incr short_lead
    }
  }
  puts $report [format "%-44s %7.1f ps %7.1f ps" $bank \
    [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
}
puts $report ""
puts $report [format "%-44s %10d" "Macros under the planned lead" $short_lead]
close $report

stage_summary 4_1_tree
