# ============================================================================
# provisional.tcl
# Stand-in slice abstract until the slice is placed
# ============================================================================

source [file dirname [info script]]/settings.tcl

set out_dir $build_dir/provisional
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# A part with a fixed slice outline takes it. Otherwise the outline follows
# the slice's sizing rule: standard cells and macros at 58% of the core at
# the part's aspect, with the cell area still an estimate.
set utilization        0.58

if {[llength $fixed_outline] == 2} {
  lassign $fixed_outline slice_width slice_height
} else {
  set ram_lef [open $lef_dir/fakeram_256x128.lef]
  regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} [read $ram_lef] -> ram_width ram_height
  close $ram_lef

  set core_area    [expr {($slice_cell_area_estimate + $slice_macros * $ram_width * $ram_height) / $utilization}]
  set slice_width  [expr {round(sqrt($core_area * $aspect_ratio) / $site_width) * $site_width}]
  set slice_height [expr {round(sqrt($core_area / $aspect_ratio) / $row_height) * $row_height}]
}
puts [format "provisional slice: %.3f x %.3f um" $slice_width $slice_height]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# A width of "-" marks a scalar port, any number a bus, and "pipes" a bus of
# one bit for each pipeline of the part
#   name        direction  width  edge
set ports {
    in_valid    input      -      west
    in_pipe     input      1      west
    in_cfg      input      -      west
    in_first    input      -      west
    in_last     input      -      west
    in_tid      input      6      west
    in_set      input      -      west
    in_data     input      76     west
    in_credit   output     pipes  west
    out_valid   output     -      east
    out_pipe    output     1      east
    out_data    output     60     east
    out_tid     output     6      east
    out_line    output     -      east
    out_last    output     -      east
    out_credit  input      -      east
    clk         input      -      south
    rst_n       input      -      south
    scan_en     input      -      south
    scan_mode   input      -      south
    scan_in     input      4      south
    scan_out    output     4      south
}
set ports [string map [list pipes $pipes_per_slice] $ports]

proc port_bits {name width} {
  if {$width eq "-"} {
    return [list $name]
  }
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# ----------------------------------------------------------------------------
# Pin positions
# ----------------------------------------------------------------------------

# Dispatch and output pins sit on M4 tracks, centred on the height of the
# central band. Scan, clock and reset pins sit on M5 tracks of the south edge.
set track_offset 0.012
set track_pitch  0.048
set pin_step     [expr {4 * $track_pitch}]
set pin_depth    0.192
set half_width   0.012

foreach edge {west east south} {
  set bits($edge) {}
}
foreach {name direction width edge} $ports {
  foreach bit [port_bits $name $width] {
    lappend bits($edge) $bit
    set bit_direction($bit) $direction
  }
}

foreach edge {west east} {
  set count [llength $bits($edge)]
  set first [expr {$slice_height / 2 - ($count - 1) * $pin_step / 2}]
  set first [expr {$track_offset + round(($first - $track_offset) / $track_pitch) * $track_pitch}]
  set index 0
  foreach bit $bits($edge) {
    set y [expr {$first + $index * $pin_step}]
    if {$edge eq "west"} {
      set shape($bit) [list M4 0 [expr {$y - $half_width}] $pin_depth [expr {$y + $half_width}]]
    } else {
      set shape($bit) [list M4 [expr {$slice_width - $pin_depth}] [expr {$y - $half_width}] $slice_width [expr {$y + $half_width}]]
    }
    incr index
  }
}

set count [llength $bits(south)]
set first [expr {$slice_width / 2 - ($count - 1) * $pin_step / 2}]
set first [expr {$track_offset + round(($first - $track_offset) / $track_pitch) * $track_pitch}]
set index 0
foreach bit $bits(south) {
  set x [expr {$first + $index * $pin_step}]
  set shape($bit) [list M5 [expr {$x - $half_width}] 0 [expr {$x + $half_width}] $pin_depth]
  incr index
}

# ----------------------------------------------------------------------------
# Supply straps and reserved bands
# ----------------------------------------------------------------------------

# Every period of 108 M6 tracks keeps 36 tracks free for the top, then holds
# a VDD and a VSS strap among the slice's own M6 wires.
set band_period  6.912
set band_height  2.304
set strap_width  0.544
set vdd_straps   {}
set vss_straps   {}
set m6_blocked   {}
for {set base 0.0} {$base + $band_period <= $slice_height + 1e-6} {set base [expr {$base + $band_period}]} {
  set vdd_low [expr {$base + $band_height + 0.576}]
  set vss_low [expr {$base + $band_height + 2.880}]
  lappend vdd_straps [list $vdd_low [expr {$vdd_low + $strap_width}]]
  lappend vss_straps [list $vss_low [expr {$vss_low + $strap_width}]]
  set gap 0.072
  lappend m6_blocked [list [expr {$base + $band_height}] [expr {$vdd_low - $gap}]]
  lappend m6_blocked [list [expr {$vdd_low + $strap_width + $gap}] [expr {$vss_low - $gap}]]
  lappend m6_blocked [list [expr {$vss_low + $strap_width + $gap}] [expr {$base + $band_period}]]
}

# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

proc rect {x0 y0 x1 y1} {
  return [format "      RECT %.3f %.3f %.3f %.3f ;" $x0 $y0 $x1 $y1]
}

set lef [open $out_dir/$slice_master.lef w]
puts $lef "# Generated by flow/top/provisional.tcl: a stand-in abstract of the slice"
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef "MACRO $slice_master"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN $slice_master 0 0 ;"
puts $lef [format "  SIZE %.3f BY %.3f ;" $slice_width $slice_height]
puts $lef "  SYMMETRY X Y ;"

foreach edge {west east south} {
  foreach bit $bits($edge) {
    lassign $shape($bit) layer x0 y0 x1 y1
    puts $lef "  PIN $bit"
    puts $lef "    DIRECTION [string toupper $bit_direction($bit)] ;"
    puts $lef "    USE [expr {$bit eq {clk} ? {CLOCK} : {SIGNAL}}] ;"
    puts $lef "    PORT"
    puts $lef "      LAYER $layer ;"
    puts $lef [rect $x0 $y0 $x1 $y1]
    puts $lef "    END"
    puts $lef "  END $bit"
  }
}

foreach {net use straps} [list VDD POWER $vdd_straps VSS GROUND $vss_straps] {
  puts $lef "  PIN $net"
  puts $lef "    DIRECTION INOUT ;"
  puts $lef "    USE $use ;"
  puts $lef "    PORT"
  puts $lef "      LAYER M6 ;"
  foreach strap $straps {
    lassign $strap y0 y1
    puts $lef [rect 0 $y0 $slice_width $y1]
  }
  puts $lef "    END"
  puts $lef "  END $net"
}

# Lower layers are closed but for a short reach to each edge pin
set reach 0.3
puts $lef "  OBS"
foreach layer {M1 M2 M3} {
  puts $lef "    LAYER $layer ;"
  puts $lef [rect 0 0 $slice_width $slice_height]
}
puts $lef "    LAYER M4 ;"
puts $lef [rect $reach 0 [expr {$slice_width - $reach}] $slice_height]
puts $lef "    LAYER M5 ;"
puts $lef [rect 0 $reach $slice_width $slice_height]
puts $lef "    LAYER M6 ;"
foreach span $m6_blocked {
  lassign $span y0 y1
  if {$y0 < $slice_height} {
    puts $lef [rect 0 $y0 $slice_width [expr {min($y1, $slice_height)}]]
  }
}
puts $lef "  END"
puts $lef "END $slice_master"
puts $lef "END LIBRARY"
close $lef

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

# Every slice port is registered within its edge, so the view gives a short
# setup and clock-to-output at SS against an ideal clock. The leakage entry
# carries the slice's estimated total power, for drop analysis at the top.
set input_setup    45
set input_hold     10
set clock_to_out   75
set pin_load       1.2
set slice_power_mw 120
set cell_area      [format %.1f [expr {$slice_width * $slice_height}]]

set header {
  delay_model : table_lookup ;
  time_unit : "1ps" ;
  voltage_unit : "1V" ;
  current_unit : "1mA" ;
  pulling_resistance_unit : "1kohm" ;
  leakage_power_unit : "1mW" ;
  capacitive_load_unit (1, ff) ;
  nom_process : 1 ;
  nom_temperature : 100 ;
  nom_voltage : $supply_voltage ;
  default_operating_conditions : slow ;
  operating_conditions (slow) {
    process : 1 ;
    temperature : 100 ;
    voltage : $supply_voltage ;
  }
  slew_lower_threshold_pct_rise : 10 ;
  slew_upper_threshold_pct_rise : 90 ;
  slew_lower_threshold_pct_fall : 10 ;
  slew_upper_threshold_pct_fall : 90 ;
  input_threshold_pct_rise : 50 ;
  input_threshold_pct_fall : 50 ;
  output_threshold_pct_rise : 50 ;
  output_threshold_pct_fall : 50 ;}

set bus_type {
  type (bus_$width) {
    base_type : array ;
    data_type : bit ;
    bit_width : $width ;
    bit_from : $msb ;
    bit_to : 0 ;
    downto : true ;
  }}

set cell_header {
    area : $cell_area ;
    is_macro_cell : true ;
    dont_use : true ;
    dont_touch : true ;
    cell_leakage_power : $slice_power_mw ;
    pg_pin (VDD) { pg_type : primary_power ; voltage_name : VDD ; }
    pg_pin (VSS) { pg_type : primary_ground ; voltage_name : VSS ; }}

set clock_pin {
      direction : input ;
      clock : true ;
      capacitance : $pin_load ;}

set input_pin {
      direction : input ;
      capacitance : $pin_load ;
      timing () {
        related_pin : "clk" ;
        timing_type : setup_rising ;
        rise_constraint (scalar) { values ("$input_setup") ; }
        fall_constraint (scalar) { values ("$input_setup") ; }
      }
      timing () {
        related_pin : "clk" ;
        timing_type : hold_rising ;
        rise_constraint (scalar) { values ("$input_hold") ; }
        fall_constraint (scalar) { values ("$input_hold") ; }
      }}

set output_pin {
      direction : output ;
      timing () {
        related_pin : "clk" ;
        timing_type : rising_edge ;
        cell_rise (scalar) { values ("$clock_to_out") ; }
        cell_fall (scalar) { values ("$clock_to_out") ; }
        rise_transition (scalar) { values ("20") ; }
        fall_transition (scalar) { values ("20") ; }
      }}

set lib [open $out_dir/${slice_master}_SS.lib w]
puts $lib "/* Generated by flow/top/provisional.tcl: a stand-in timing view of the slice */"
puts $lib "library (${slice_master}_provisional) \{"
puts $lib [subst -nocommands $header]

set widths {}
foreach {name direction width edge} $ports {
  if {$width ne "-" && $width ni $widths} {
    lappend widths $width
    set msb [expr {$width - 1}]
    puts $lib [subst -nocommands $bus_type]
  }
}

puts $lib "  cell ($slice_master) \{"
puts $lib [subst -nocommands $cell_header]
foreach {name direction width edge} $ports {
  if {$width ne "-"} {
    puts $lib "    bus ($name) \{"
    puts $lib "      bus_type : bus_$width ;"
  } else {
    puts $lib "    pin ($name) \{"
  }
  if {$name eq "clk"} {
    puts $lib [subst -nocommands $clock_pin]
  } elseif {$direction eq "input"} {
    puts $lib [subst -nocommands $input_pin]
  } else {
    puts $lib [subst -nocommands $output_pin]
  }
  puts $lib "    \}"
}
puts $lib "  \}"
puts $lib "\}"
close $lib

puts "provisional views in $out_dir"
