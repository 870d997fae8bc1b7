# ============================================================================
# scan.tcl
# Scan flop swap and chain stitching
# ============================================================================

# ----------------------------------------------------------------------------
# Flop swap
# ----------------------------------------------------------------------------

# Each DFFHQN becomes the SDFH of the same drive and threshold. The masters
# differ in pins, so the instance is made anew under its own name.
proc scan_swap_flops {} {
  set db      [ord::get_db]
  set block   [ord::get_db_block]
  set enable  [[$block findBTerm scan_en] getNet]
  set swapped 0

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQN(x[0-9]+_ASAP7_75t_[A-Z]+)$} [$master getName] -> suffix]} {
      continue
    }
    set name   [$inst getName]
    set nets   {}
    foreach pin {D CLK QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block [$db findMaster SDFH$suffix] $name]
    foreach {pin net} $nets {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $enable
    incr swapped
  }
  puts "scan: $swapped flops swapped to scan flops"
}

# ----------------------------------------------------------------------------
# Chain stitching
# ----------------------------------------------------------------------------

# Position of a point along a Hilbert curve over an n by n grid, n a power of
# two. The curve starts in the lower left corner and ends in the lower right.
proc scan_hilbert_index {n x y} {
  set index 0
  for {set s [expr {$n / 2}]} {$s > 0} {set s [expr {$s / 2}]} {
    set rx [expr {($x & $s) > 0}]
    set ry [expr {($y & $s) > 0}]
    incr index [expr {$s * $s * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {$n - 1 - $x}]
        set y [expr {$n - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# The top's own chains run from the scan_in ports that no slice reads to the
# scan_out ports of the same bit. Flops are ordered along a Hilbert curve over
# the die and cut into chains of equal length. Each chain is turned so that
# it ends on its flop nearest the south edge, and its ports move below its
# ends, to keep the scan_out path short in functional mode. SDFH drives only QN, so every stage inverts. A flop whose
# D comes straight from a port (the reset synchronizer's first stage) never
# ends a chain.
proc scan_stitch_chains {pin_layer} {
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set grid  1024

  set chains {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} {
      continue
    }
    set net [$bterm getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > 0} {
      continue
    }
    lappend chains $bit
  }
  set chains [lsort -integer $chains]
  if {[llength $chains] == 0} {
    error "scan: no free scan_in port for the top's chains"
  }

  # The curve covers the west half of the die before the east half and
  # crosses between them at neighbouring cells, so no scan hop spans the die.
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set column [expr {min($grid - 1, $x * $grid / [$die dx])}]
    set row    [expr {min($grid - 1, $y * $grid / [$die dy])}]
    lappend flops [list [scan_hilbert_index $grid $column $row] $y $inst]
  }
  set flops  [lsort -integer -index 0 $flops]
  set length [expr {int(ceil(double([llength $flops]) / [llength $chains]))}]

  set segments {}
  for {set first 0} {$first < [llength $flops]} {incr first $length} {
    lappend segments [lrange $flops $first [expr {$first + $length - 1}]]
  }

  foreach bit $chains segment $segments {
    if {[llength $segment] == 0} {
      error "scan: chain $bit has no flops"
    }
    set lowest 0
    for {set i 1} {$i < [llength $segment]} {incr i} {
      if {[lindex $segment $i 1] < [lindex $segment $lowest 1]} {
        set lowest $i
      }
    }
    set chain {}
    foreach entry [concat [lrange $segment [expr {$lowest + 1}] end] [lrange $segment 0 $lowest]] {
      lappend chain [lindex $entry 2]
    }
    if {[scan_fed_by_port [lindex $chain end]] && [llength $chain] > 1} {
      set chain [lreplace $chain end-1 end [lindex $chain end] [lindex $chain end-1]]
    }

    set scan_in  [$block findBTerm "scan_in\[$bit\]"]
    set feed     [$scan_in getNet]
    if {$feed eq "NULL"} {
      set feed [odb::dbNet_create $block "scan_in\[$bit\]"]
      $scan_in connect $feed
    }
    foreach inst $chain {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $feed
      set feed [[$inst findITerm QN] getNet]
    }
    scan_drive_port [$block findBTerm "scan_out\[$bit\]"] $feed

    foreach {port inst} [list "scan_in\[$bit\]" [lindex $chain 0] "scan_out\[$bit\]" [lindex $chain end]] {
      set x [ord::dbu_to_microns [lindex [$inst getLocation] 0]]
      place_pin -pin_name $port -layer $pin_layer -location [list $x 0] -force_to_die_boundary
    }
    puts "scan: chain $bit holds [llength $chain] flops"
  }
}

proc scan_fed_by_port {inst} {
  set net [[$inst findITerm D] getNet]
  return [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}]
}

# The RTL ties each scan_out low. The port moves to the chain's last net, and
# the cells that drove it alone are removed.
proc scan_drive_port {bterm net} {
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$old ne "NULL"} {
    scan_remove_unloaded $old
  }
}

proc scan_remove_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  set inputs {}
  foreach inst $drivers {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    scan_remove_unloaded $input
  }
}
