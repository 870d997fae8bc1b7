# ============================================================================
# flat_timing.tcl
# Setup and hold across both levels, one mode and corner
# ============================================================================

source [file join [file dirname [info script]] flat_session.tcl]

# Setup is judged at SS alone, hold at every corner
set sides [expr {$corner eq "SS" ? {setup hold} : {hold}}]

# ----------------------------------------------------------------------------
# Failing endpoints by level
# ----------------------------------------------------------------------------

# A path lies inside a slice when it starts and ends in the same slice, on
# the top alone when neither end is in a slice, and crosses otherwise.
proc path_class {start end} {
  set from [level_of $start]
  set to   [level_of $end]
  if {$from eq "top" && $to eq "top"} {
    return top
  }
  if {$from eq $to} {
    return slice
  }
  return crossing
}

set summary [open $out_dir/summary.rpt w]
puts $summary "Flat timing of dof_top, mode $mode, corner $corner"
puts $summary ""
puts $summary [format "%-44s %s" "Top netlist and parasitics" $::env(TOP_STAGE)]
puts $summary [format "%-44s %s" "Slice instances, routed" [join $slices " "]]
puts $summary [format "%-44s %s" "Constraints" $::env(TOP_SDC)]

# Worst slack of each class comes from the endpoints nearest to failing.
# A class absent from them is reported as better than the last of them.
set class_names {slice "inside a slice" top "top only" crossing "crossing"}
set nearest_count 5000
foreach side $sides {
  set delay [expr {$side eq "setup" ? "max" : "min"}]

  set failing {}
  foreach end [find_timing_paths -path_delay $delay -group_path_count 1000000 \
                 -endpoint_path_count 1 -slack_max 0 -sort_by_slack] {
    set slack [get_property $end slack]
    if {$slack >= 0} {
      continue
    }
    set start_name [get_full_name [get_property $end startpoint]]
    set end_name   [get_full_name [get_property $end endpoint]]
    lappend failing [list $slack [path_class $start_name $end_name] $start_name $end_name]
  }
  set failing [lsort -real -index 0 $failing]

  set nearest [dict create]
  set last_slack ""
  foreach end [find_timing_paths -path_delay $delay -group_path_count $nearest_count \
                 -endpoint_path_count 1 -sort_by_slack] {
    set slack [get_property $end slack]
    set last_slack $slack
    set class [path_class [get_full_name [get_property $end startpoint]] \
                 [get_full_name [get_property $end endpoint]]]
    if {![dict exists $nearest $class] || $slack < [lindex [dict get $nearest $class] 0]} {
      dict set nearest $class [list $slack [get_property $end endpoint]]
    }
  }

  set listing [open $out_dir/${side}_endpoints.rpt w]
  puts $listing [format "%10s  %-9s %s" "Slack ps" Class "Startpoint -> endpoint"]
  foreach row $failing {
    lassign $row slack class start_name end_name
    puts $listing [format "%10.1f  %-9s %s -> %s" $slack $class $start_name $end_name]
  }
  close $listing

  puts $summary ""
  puts $summary [format "%-44s %10.1f ps" "Worst $side slack, $mode $corner" [worst_slack -$delay]]
  puts $summary [format "%-44s %10.1f ps" "Total negative $side slack, $mode $corner" \
    [total_negative_slack -$delay]]
  puts $summary [format "%-44s %10d" "Failing $side endpoints, $mode $corner" [llength $failing]]
  puts $summary ""
  puts $summary [format "  %-26s %10s %16s" Class Failing "Worst slack"]
  foreach {class name} $class_names {
    set count [llength [lsearch -all -index 1 $failing $class]]
    if {[dict exists $nearest $class]} {
      set worst [format "%13.1f ps" [lindex [dict get $nearest $class] 0]]
    } elseif {$last_slack ne ""} {
      set worst [format "above %7.1f ps" $last_slack]
    } else {
      set worst [format "%16s" none]
    }
    puts $summary [format "  %-26s %10d %16s" $name $count $worst]
  }

  puts $summary ""
  puts $summary "Worst failing $side paths"
  if {[llength $failing] == 0} {
    puts $summary "  none"
  }
  foreach row [lrange $failing 0 9] {
    lassign $row slack class start_name end_name
    puts $summary [format "%10.1f  %-9s %s -> %s" $slack $class $start_name $end_name]
  }

  report_checks -path_delay $delay -group_path_count 50 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out_dir/${side}_paths.rpt

  # Worst path of each class in full
  set classes_file $out_dir/${side}_classes.rpt
  file delete $classes_file
  foreach {class name} $class_names {
    if {[dict exists $nearest $class]} {
      set channel [open $classes_file a]
      puts $channel "Worst $side path $name"
      close $channel
      report_checks -path_delay $delay -to [lindex [dict get $nearest $class] 1] \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $classes_file
    }
  }
}
close $summary

set report [open $out_dir/summary.rpt]
puts [read $report]
close $report
