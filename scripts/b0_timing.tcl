# ============================================================================
# b0_timing.tcl
# Routed level timing on sign-off parasitics, one corner
# ============================================================================

set mode   $::env(MODE)
set corner $::env(CORNER)
set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "dof_slice"}]
foreach name {NETLIST SPEF SDC MACRO_LIB MACRO_LEF} {
  foreach file $::env($name) {
    if {![file readable $file]} {
      error "b0 timing: $name ($file) cannot be read"
    }
  }
}
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# The cell views tell the SRAMs and slices apart from registers, which the
# mean clock arrival of the port budgets leaves out.
foreach lef [concat $::env(LEF_FILES) $::env(MACRO_LEF)] {
  read_lef $lef
}
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB)] {
  read_liberty $lib
}
read_verilog $::env(NETLIST)

# A cell without a timing view is linked as an empty box and an undriven net
# reads as a constant, so paths would vanish without a word.
with_output_to_variable messages [list link_design $design]
puts $messages
foreach line [split $messages "\n"] {
  if {[regexp {STA-0198\].*: (\S+) is neither} $line -> master]
      && ![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    error "b0 timing: $master has no timing view"
  }
  if {[regexp {STA-9702\]} $line]} {
    error "b0 timing: a net has no driver ([string trim $line])"
  }
}

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

# A file that names a net or pin the netlist lacks belongs to another layout.
# Sign-off's extraction escapes the brackets of the four scan_out chain nets,
# which the timer then finds by their pins (STA-3499), so that note may stand.
proc read_parasitics {file} {
  with_output_to_variable messages [list read_spef $file]
  foreach line [split $messages "\n"] {
    if {[string trim $line] eq "" || [regexp {^read \S+ generated-by:} $line]
        || [regexp {^\[INFO LPN-0001\] read_spef: wall} $line]
        || [regexp {STA-3499\].* 4 net\(s\) .*_chain} $line]} {
      continue
    }
    puts $messages
    error "b0 timing: $file does not match the netlist"
  }
}
read_parasitics $::env(SPEF)

set ::clock_tree_built 1
if {$mode eq "func" && [info exists ::env(PERIOD)] && $::env(PERIOD) ne ""} {
  set ::PERIOD $::env(PERIOD)
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The constraints set port loads after the parasitics were read, which the
# timer takes up only once the file is read again.
read_parasitics $::env(SPEF)

# Every driver with a load must be annotated. Unused outputs of adders and
# SRAM read bits that nothing reads may stay bare.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {[llength $driver] == 1} {
    set net [get_nets -quiet -of_objects $driver]
  } elseif {[llength [get_ports -quiet $name]] == 1} {
    set net [get_nets -quiet $name]
  } else {
    error "b0 timing: unannotated driver $name not found in the design"
  }
  if {[llength $net] == 0} {
    continue
  }
  set others [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
  if {$others > 0} {
    lappend bare $name
  }
}
if {![regexp {Found (\d+) partially} $annotation -> partial]} {
  error "b0 timing: no annotation count in the timer's report"
}
if {[llength $bare] > 0 || $partial > 0} {
  error "b0 timing: [llength $bare] loaded nets without parasitics and $partial in part\
    (first: [lindex $bare 0])"
}

# ----------------------------------------------------------------------------
# Path kinds
# ----------------------------------------------------------------------------

# Start or end of a path: port, SRAM, slice or register
proc point_kind {pin side} {
  if {[llength [get_ports -quiet [get_full_name $pin]]] > 0
      && [llength [get_pins -quiet [get_full_name $pin]]] == 0} {
    return [expr {$side eq "start" ? "input" : "output"}]
  }
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match "fakeram*" $master]} {
    return sram
  }
  if {$master eq "dof_slice"} {
    return slice
  }
  return register
}

# Unit of a cell: its module path with pipeline and generate indices taken out
proc unit_of {name} {
  set parts [split $name .]
  set units {}
  foreach part [lrange $parts 0 end-1] {
    if {[string match "u_*" $part]} {
      lappend units [regsub {^u_pipe[0-9]+$} $part u_pipe]
    }
  }
  if {[llength $units] == 0} {
    return [regsub {^dof_} $::design {}]
  }
  join $units .
}

# ----------------------------------------------------------------------------
# Failing endpoints and the cells on their paths
# ----------------------------------------------------------------------------

set summary [open $out_dir/summary.rpt w]
puts $summary "B0 timing of $design, mode $mode, corner $corner"
puts $summary ""
puts $summary [format "%-40s %s" "Netlist" $::env(NETLIST)]
puts $summary [format "%-40s %s" "Parasitics" $::env(SPEF)]
puts $summary [format "%-40s %s" "Constraints" $::env(SDC)]
puts $summary [format "%-40s %10.1f ps" "Clock period" [get_property [get_clocks clk] period]]

# Endpoints under the round's aims are listed with their paths' cells, the
# failing ones among them. Each level's round settings give its aims.
set settings [expr {[info exists ::env(ROUND_SETTINGS)] ? $::env(ROUND_SETTINGS) : "settings.tcl"}]
source [file join [file dirname [info script]] .. eco $settings]
set aims [dict create setup $round_setup_margin hold $round_hold_margin]

foreach side {setup hold} {
  set delay [expr {$side eq "setup" ? "max" : "min"}]
  set aim [dict get $aims $side]
  set ends [find_timing_paths -path_delay $delay -group_path_count 1000000 \
              -endpoint_path_count 1 -slack_max $aim -sort_by_slack]

  set listing [open $out_dir/${side}_endpoints.tsv w]
  puts $listing "slack_ps\tstart_kind\tend_kind\tunit\tstartpoint\tendpoint\tcells"
  set on_paths [dict create]
  set failing 0
  set listed 0
  foreach end $ends {
    set slack [get_property $end slack]
    if {$slack >= $aim} {
      continue
    }
    incr listed
    if {$slack < 0} {
      incr failing
    }
    set start_pin [get_property $end startpoint]
    set end_pin   [get_property $end endpoint]
    set end_name  [get_full_name $end_pin]

    set cells {}
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[llength [get_pins -quiet [get_full_name $pin]]] == 0} {
        continue
      }
      set instance [get_full_name [get_cells -of_objects $pin]]
      if {[lsearch -exact $cells $instance] < 0} {
        lappend cells $instance
      }
    }
    foreach instance $cells {
      dict incr on_paths $instance
    }
    puts $listing [join [list [format %.2f $slack] [point_kind $start_pin start] \
      [point_kind $end_pin end] [unit_of $end_name] [get_full_name $start_pin] $end_name \
      [llength $cells]] "\t"]
  }
  close $listing

  set cell_listing [open $out_dir/${side}_cells.tsv w]
  puts $cell_listing "instance\tmaster\tpaths"
  dict for {instance count} $on_paths {
    puts $cell_listing "$instance\t[get_property [get_cells $instance] ref_name]\t$count"
  }
  close $cell_listing

  puts $summary ""
  puts $summary [format "%-40s %10.1f ps" "Worst $side slack, $mode $corner" [worst_slack -$delay]]
  puts $summary [format "%-40s %10.1f ps" "Total negative $side slack, $mode $corner" \
    [total_negative_slack -$delay]]
  puts $summary [format "%-40s %10d" "Failing $side endpoints, $mode $corner" $failing]
  puts $summary [format "%-40s %10d" "Endpoints under the $side aim, [format %.0f $aim] ps" $listed]
  puts $summary [format "%-40s %10d" "Cells on paths under the $side aim" [dict size $on_paths]]

  report_checks -path_delay $delay -group_path_count 20 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out_dir/${side}_paths.rpt
}
close $summary

set report [open $out_dir/summary.rpt]
puts [read $report]
close $report
