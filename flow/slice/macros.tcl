# ============================================================================
# macros.tcl
# SAT bank macro rows, pin channels and taps
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

load_stage 2_2_outline

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_x1 [um [$core xMin]]
set core_y1 [um [$core yMin]]
set core_x2 [um [$core xMax]]
set core_y2 [um [$core yMax]]

# ----------------------------------------------------------------------------
# Macros by pipeline and bank
# ----------------------------------------------------------------------------

# Each pipeline's macros sorted by name run bank by bank and, within a bank,
# macro by macro, so position in the list gives bank and macro index.
set by_pipe [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  if {![regexp {u_pipe(\d+)} [$inst getName] -> pipe]} {
    error "macros: [$inst getName] lies in no pipeline"
  }
  dict lappend by_pipe $pipe [$inst getName]
  set master [$inst getMaster]
}
set macro_width  [um [$master getWidth]]
set macro_height [um [$master getHeight]]
set pipe_block   [expr {$macros_per_row * $macro_width + 3 * $channel_width}]
if {[dict size $by_pipe] != [llength $pipeline_edges]} {
  error "macros: [dict size $by_pipe] pipelines, [llength $pipeline_edges] in the part's settings"
}

# Each pipeline's macro block stands flush with the core edge that the part
# gives it
set block_west [dict create]
foreach pipe [dict keys $by_pipe] {
  switch -- [lindex $pipeline_edges $pipe] {
    west    { dict set block_west $pipe $core_x1 }
    east    { dict set block_west $pipe [expr {$core_x2 - $pipe_block}] }
    default { error "macros: no west or east edge for u_pipe$pipe in the part's settings" }
  }
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Pins lie on the macro's west edge in R0, read pins within 22 um of its lower
# edge. Slots alternate pins east and pins west, so each channel has two pin
# edges facing it. North R0 and MY, south MX and R180 turn every read pin
# towards the central band. The south row's pins land on track 24 nm above
# the core edge, where place_macro puts them.
set placed {}
foreach pipe [lsort -integer [dict keys $by_pipe]] {
  set names [lsort -dictionary [dict get $by_pipe $pipe]]
  if {[llength $names] != 4 * $macros_per_bank} {
    error "macros: u_pipe$pipe has [llength $names] macros"
  }
  set block_x [dict get $block_west $pipe]

  foreach {row banks y} [list north $north_banks [expr {$core_y2 - $macro_height}] \
                              south $south_banks $core_y1] {
    set slot 0
    foreach bank $banks {
      for {set index 0} {$index < $macros_per_bank} {incr index} {
        set name [lindex $names [expr {$bank * $macros_per_bank + $index}]]
        set pins_east [expr {$slot % 2 == 0}]
        set x [expr {$block_x + $slot * $macro_width + (($slot + 1) / 2) * $channel_width}]
        if {$row eq "north"} {
          set orient [expr {$pins_east ? "MY" : "R0"}]
        } else {
          set orient [expr {$pins_east ? "R180" : "MX"}]
        }
        place_macro -macro_name $name -location [list $x $y] -orientation $orient
        set box [[$block findInst $name] getBBox]
        lappend placed [list $name $pipe $bank $row $orient [um [$box xMin]] [um [$box yMin]]]
        incr slot
      }
    }
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    $inst setPlacementStatus FIRM
  }
}

# ----------------------------------------------------------------------------
# Pin channels
# ----------------------------------------------------------------------------

# Channels carry the macros' read, write and address wires to the band. The
# soft blockage keeps logic out but lets repair put buffers on those wires,
# which reach the address pins 80 um from the band.
foreach pipe [dict keys $by_pipe] {
  set block_x [dict get $block_west $pipe]
  for {set channel 0} {$channel < 3} {incr channel} {
    set x1 [expr {$block_x + (2 * $channel + 1) * $macro_width + $channel * $channel_width}]
    set x2 [expr {$x1 + $channel_width}]
    foreach {y1 y2} [list $core_y1 [expr {$core_y1 + $macro_height}] \
                          [expr {$core_y2 - $macro_height}] $core_y2] {
      set blockage [odb::dbBlockage_create $block [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
      $blockage setSoft
    }
  }
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $macro_row_halo \
  -halo_width_y $macro_row_halo \
  -row_min_width $min_row_width

# ----------------------------------------------------------------------------
# Report and save
# ----------------------------------------------------------------------------

set report [open $report_dir/2_3_macros.rpt w]
puts $report [format "%-56s %4s %4s %-5s %-5s %9s %9s" Macro Pipe Bank Row Orient X Y]
foreach entry $placed {
  puts $report [format "%-56s %4d %4d %-5s %-5s %9.3f %9.3f" {*}[string map {\\ ""} $entry]]
}
close $report

save_stage 2_3_macros
