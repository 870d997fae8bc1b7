# ============================================================================
# clock_report.tcl
# Clock insertion delay and skew across both levels
# ============================================================================

source [file join [file dirname [info script]] flat_session.tcl]

# ----------------------------------------------------------------------------
# Clock pins by group
# ----------------------------------------------------------------------------

# Every register and SRAM clock pin must see the rising edge of clk at both
# bounds. A pin without an arrival means a broken tree, and stops the report.
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]
      || abs($early) > 1e6 || abs($late) > 1e6} {
    error "clock report: no clock arrival at [get_full_name $pin] ($early, $late)"
  }
  return [list $early $late]
}

set groups [dict create]
foreach pin [all_registers -clock_pins -edge_triggered] {
  set name  [get_full_name $pin]
  set level [level_of $name]
  set kind  [expr {[get_property [get_property $pin instance] is_memory] ? "SRAM clock pins" : "registers"}]
  dict lappend groups [list $level $kind] [arrival $pin]
}
foreach slice $slices {
  dict lappend groups [list $slice "clock pin"] [arrival [get_pins $slice/clk]]
}

set order [list [list top registers]]
foreach slice $slices {
  lappend order [list $slice "clock pin"] [list $slice registers] [list $slice "SRAM clock pins"]
}
foreach key $order {
  if {![dict exists $groups $key]} {
    error "clock report: no [lindex $key 1] found in [lindex $key 0]"
  }
}

# ----------------------------------------------------------------------------
# Figures of a group
# ----------------------------------------------------------------------------

# Each pin counts by the midpoint of its early and late arrival, as the port
# budgets do. Skew is the range of the midpoints, so the derates' window
# stays out of it, and the earliest and latest arrivals show that window.
proc figures {arrivals} {
  set earliest Inf
  set latest   -Inf
  set low      Inf
  set high     -Inf
  set sum      0.0
  foreach pair $arrivals {
    lassign $pair early late
    set middle   [expr {($early + $late) / 2.0}]
    set earliest [expr {min($earliest, $early)}]
    set latest   [expr {max($latest, $late)}]
    set low      [expr {min($low, $middle)}]
    set high     [expr {max($high, $middle)}]
    set sum      [expr {$sum + $middle}]
  }
  return [dict create count [llength $arrivals] earliest $earliest latest $latest \
            mean [expr {$sum / [llength $arrivals]}] skew [expr {$high - $low}]]
}

dict for {key arrivals} $groups {
  set figure($key) [figures $arrivals]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $out_dir/clock.rpt w]
puts $report "Clock clk across both levels, mode $mode, corner $corner"
puts $report ""
puts $report [format "%-44s %s" "Top netlist and parasitics" $::env(TOP_STAGE)]
puts $report ""
puts $report "Insertion delay of each group, rising edge, in ps"
puts $report ""
puts $report [format "%-36s %7s %9s %9s %9s %9s" Group Pins Earliest Latest Mean Skew]
foreach key $order {
  set row $figure($key)
  puts $report [format "%-36s %7d %9.1f %9.1f %9.1f %9.1f" [join $key " "] \
    [dict get $row count] [dict get $row earliest] [dict get $row latest] \
    [dict get $row mean] [dict get $row skew]]
}

set top_mean [dict get $figure([list top registers]) mean]
puts $report ""
puts $report "Across the levels, in ps: each slice's insertion behind its clock pin, its"
puts $report "register mean against the top's, and its SRAMs' lead on its registers"
puts $report ""
puts $report [format "%-12s %12s %12s %14s %12s" Slice "Pin mean" Insertion "Against top" "SRAM lead"]
set worst_cross 0.0
set all_registers {}
set pin_means {}
foreach slice $slices {
  set pin_mean      [dict get $figure([list $slice "clock pin"]) mean]
  lappend pin_means $pin_mean
  set register_mean [dict get $figure([list $slice registers]) mean]
  set sram_mean     [dict get $figure([list $slice "SRAM clock pins"]) mean]
  set cross         [expr {$register_mean - $top_mean}]
  if {abs($cross) > abs($worst_cross)} {
    set worst_cross $cross
  }
  lappend all_registers {*}[dict get $groups [list $slice registers]]
  puts $report [format "%-12s %12.1f %12.1f %14.1f %12.1f" $slice $pin_mean \
    [expr {$register_mean - $pin_mean}] $cross [expr {$register_mean - $sram_mean}]]
}
lappend all_registers {*}[dict get $groups [list top registers]]
set flat [figures $all_registers]

puts $report ""
puts $report [format "%-48s %9.1f ps" "Mean register arrival, flat, $corner" [dict get $flat mean]]
puts $report [format "%-48s %9.1f ps" "Register skew, flat, $corner" [dict get $flat skew]]
puts $report [format "%-48s %9.1f ps" "Largest slice mean against the top, $corner" $worst_cross]

# Margins of the trunk against its limit
set pin_spread [expr {[tcl::mathfunc::max {*}$pin_means] - [tcl::mathfunc::min {*}$pin_means]}]
set limit      $::env(CLOCK_SKEW_LIMIT)
puts $report [format "%-48s %9.1f ps" "Slice clock pin spread, $corner" $pin_spread]
puts $report [format "%-48s %9.1f ps" "Limit of spread and offset" $limit]
puts $report [format "%-48s %9.1f ps" "Pin spread margin, $corner" [expr {$limit - $pin_spread}]]
puts $report [format "%-48s %9.1f ps" "Slice offset margin, $corner" [expr {$limit - abs($worst_cross)}]]
close $report

# The timer's own skew between registers joined by a path, with CRPR
report_clock_skew -setup -digits 1 > $out_dir/skew.rpt
report_clock_skew -hold -digits 1 >> $out_dir/skew.rpt

set report [open $out_dir/clock.rpt]
puts [read $report]
close $report

