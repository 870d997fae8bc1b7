# ============================================================================
# top_settings.tcl
# B0 round settings on top of the top's own
# ============================================================================

source [file join [file dirname [info script]] .. flow top stages.tcl]

# ----------------------------------------------------------------------------
# Round
# ----------------------------------------------------------------------------

set round_corners      {SS FF}

# The top's steps repaired towards 20 ps of setup at the B0 period already,
# and the round keeps that aim. A0's own setup slack on sign-off's parasitics
# (43 ps at 704 ps) is out of reach at 675 ps, which takes 29 ps from every
# register path. Hold keeps the margin of A0's own ECO.
set round_setup_margin $setup_margin
set round_hold_margin  $eco_hold_margin
set round_hold_buffers 1
set round_moves        {size vt_swap buffer}

# The trunk's cells carry do-not-touch, and the cells that the tree builder
# added stay as they are too.
set clock_cells        {clktrunk_* clkpin_* clkdelay_* clkbuf_*}

# ----------------------------------------------------------------------------
# Session procedures
# ----------------------------------------------------------------------------

# The round's hooks lie apart from the flow's, whose files the flow's input
# records hash.
proc run_hook {name} {
  if {[info exists ::env(ECO_HOOKS)]} {
    set hook [file join $::env(ECO_HOOKS) $name.tcl]
    if {[file exists $hook]} {
      uplevel #0 [list source $hook]
    }
  }
}

# A net's pins with their places and cells. The thresholds of a cell share
# one layout, so a swap of threshold alone keeps the wires.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {}]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[$inst getOrient]/$master"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}

# Slack at the round's corners, cells and thresholds
proc round_summary {name} {
  set counts [dict create R 0 L 0 SL 0]
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|TAPCELL)} $master]
        || ![regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavor]} {
      continue
    }
    incr cells
    dict incr counts $flavor
  }

  set summary [open $::report_dir/$name.rpt w]
  puts $summary [format "%-36s %10.1f ps" "Worst setup slack, SS" [worst_slack -max -scene SS]]
  puts $summary [format "%-36s %10.1f ps" "Total negative setup slack, SS" [total_negative_slack -max -scene SS]]
  puts $summary [format "%-36s %10.1f ps" "Worst hold slack, FF" [worst_slack -min -scene FF]]
  puts $summary [format "%-36s %10.1f ps" "Worst hold slack, SS" [worst_slack -min -scene SS]]
  puts $summary [format "%-36s %10d" "Standard cells" $cells]
  dict for {flavor count} $counts {
    puts $summary [format "%-36s %10.1f %%" "Cells in $flavor" [expr {100.0 * $count / $cells}]]
  }
  close $summary

  set summary [open $::report_dir/$name.rpt]
  puts [read $summary]
  close $summary
  report_checks -path_delay max -scenes SS -group_path_count 20 -fields {fanout cap slew} \
    > $::report_dir/${name}_setup.rpt
  report_checks -path_delay min -scenes FF -group_path_count 20 > $::report_dir/${name}_hold.rpt
}
