# ============================================================================
# cts.tcl
# Slice register tree, SRAM tree and SRAM clock lead
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

load_stage_corners 3_place $repair_corners

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# The macro clock pins sit at the outer ends of the macro channels. On the
# register tree they would set its depth and get leaf buffers at the
# registers' latency, so they leave the clock net until the registers have
# their tree.
set sram_pins {}
set source_net ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL" || ($source_net ne "" && $net ne $source_net)} {
    error "cts: [$inst getName]/clk is not on the clock net of the other macros"
  }
  set source_net $net
  lappend sram_pins $pin
}
if {![llength $sram_pins]} {
  error "cts: no $macro_master in the design"
}
set sram_pin_names {}
foreach pin $sram_pins {
  lappend sram_pin_names "[[$pin getInst] getName]/clk"
  $pin disconnect
}

# ----------------------------------------------------------------------------
# Register tree
# ----------------------------------------------------------------------------

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -max_slew $clock_max_slew

set register_roots {}
foreach iterm [$source_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend register_roots "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}

# ----------------------------------------------------------------------------
# SRAM tree
# ----------------------------------------------------------------------------

# Its root hangs on the clock source beside the register tree's root.
set source_box ""
foreach bterm [$source_net getBTerms] {
  set source_box [$bterm getBBox]
}
foreach iterm [$source_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set source_box [[$iterm getInst] getBBox]
  }
}
set source_x [um [expr {([$source_box xMin] + [$source_box xMax]) / 2}]]
set source_y [um [expr {([$source_box yMin] + [$source_box yMax]) / 2}]]

set sram_net [odb::dbNet_create $block sram_clk]
$sram_net setSigType CLOCK
foreach pin $sram_pins {
  $pin connect $sram_net
}
set sram_root [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] sram_clock_root]
$sram_root setLocation [dbu $source_x] [dbu $source_y]
$sram_root setPlacementStatus PLACED
foreach iterm [$sram_root getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm connect $source_net
    set sram_root_input "[$sram_root getName]/[[$iterm getMTerm] getName]"
  } elseif {[$iterm isOutputSignal]} {
    $iterm connect $sram_net
  }
}
detailed_placement

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -max_slew $clock_max_slew -clk_nets [$sram_net getName]
set ::clock_tree_built 1
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Lead by delay stages
# ----------------------------------------------------------------------------

proc arrival {pin_name corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins $pin_name]]
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "cts: no clock arrival at $pin_name"
  }
  expr {($early + $late) / 2}
}

proc leads {pin_names corner} {
  set mean [mean_clock_arrival clk $corner]
  set result {}
  foreach pin_name $pin_names {
    lappend result [expr {$mean - [arrival $pin_name $corner]}]
  }
  return $result
}

# The SRAM tree reaches the far macros little sooner than the register tree
# reaches the registers beside them, so the lead is made by delaying the
# registers. A stage at the register root delays them all alike and leaves
# their skew as the tree builder made it.
set delay_stages [dict create register 0 sram 0]
set delay_cells {}
while {1} {
  set lead_ff [leads $sram_pin_names FF]
  if {[tcl::mathfunc::min {*}$lead_ff] < $sram_clock_aim} {
    set branch register
    set loads $register_roots
  } elseif {[tcl::mathfunc::max {*}$lead_ff] > $sram_clock_max} {
    set branch sram
    set loads [list $sram_root_input]
  } else {
    break
  }
  if {[dict get $delay_stages register] + [dict get $delay_stages sram] == $sram_delay_stages} {
    error [format "cts: SRAM clock lead %.1f to %.1f ps at FF after %d delay stages" \
      [tcl::mathfunc::min {*}$lead_ff] [tcl::mathfunc::max {*}$lead_ff] $sram_delay_stages]
  }
  lappend delay_cells [insert_buffer -buffer_cell $sram_delay_cell -load_pins [get_pins $loads] \
    -location [list $source_x $source_y] -buffer_name ${branch}_clock_delay -net_name ${branch}_clock_delay]
  dict incr delay_stages $branch
  estimate_parasitics -placement
}
detailed_placement

# Timing repair may resize or remove buffers put in by hand, which would
# move the lead.
set_dont_touch [get_cells [concat [list [$sram_root getName]] [lmap cell $delay_cells {get_full_name $cell}]]]

# Port budgets count from the mean register arrival, so the constraints are
# read again on the built trees.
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
# SRAM clock lead
# ----------------------------------------------------------------------------

set banks [dict create]
foreach pin_name $sram_pin_names {
  regsub {\.g_macro\[\d+\].*$} [string map {\\ ""} $pin_name] "" bank
  dict lappend banks $bank $pin_name
}

set report [open $report_dir/4_1_clock.rpt w]
foreach corner $repair_corners {
  puts $report [format "%-44s %7.1f ps" "Mean register arrival, $corner" [mean_clock_arrival clk $corner]]
}
puts $report [format "%-44s %7d" "Delay stages at the register root" [dict get $delay_stages register]]
puts $report [format "%-44s %7d" "Delay stages at the SRAM root" [dict get $delay_stages sram]]
puts $report ""
puts $report [format "%-40s %16s %16s" Bank "Lead FF (ps)" "Lead SS (ps)"]
set outside 0
foreach bank [lsort [dict keys $banks]] {
  set lead_ff [leads [dict get $banks $bank] FF]
  set lead_ss [leads [dict get $banks $bank] SS]
  foreach lead $lead_ff {
    if {$lead < $sram_clock_min || $lead > $sram_clock_max} {
      incr outside
    }
  }
  puts $report [format "%-40s %7.1f to %5.1f %7.1f to %5.1f" $bank \
    [tcl::mathfunc::min {*}$lead_ff] [tcl::mathfunc::max {*}$lead_ff] \
    [tcl::mathfunc::min {*}$lead_ss] [tcl::mathfunc::max {*}$lead_ss]]
}
puts $report ""
puts $report [format "%-44s %7d" "Macros outside $sram_clock_min to $sram_clock_max ps at FF" $outside]
close $report

stage_summary 4_1_tree

if {$outside} {
  error "cts: $outside macros lead the registers by less than $sram_clock_min or more than $sram_clock_max ps at FF"
}
