# ============================================================================
# settings.tcl
# Top level layout settings by flow stage
# ============================================================================

# ----------------------------------------------------------------------------
# Session
# ----------------------------------------------------------------------------

set design          dof_top
set slice_master    dof_slice
set threads         4

# The part's own figures, the main part's unless make names another
set flow_dir        [file dirname [file normalize [info script]]]
set part            [expr {[info exists ::env(PART)] ? $::env(PART) : "main"}]
source [file join $flow_dir .. parts $part.tcl]

set build_dir       [expr {[info exists ::env(TOP_BUILD)] ? $::env(TOP_BUILD) : "build/$top_level"}]
set platform_dir    $::env(FLOW_HOME)/platforms/asap7
set lib_dir         $platform_dir/lib/NLDM
set lef_dir         $platform_dir/lef

set tech_lef        $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs       [list \
                      $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
                      $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
                      $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set vt_flavors      {RVT LVT SLVT}
set slow_libs       {}
foreach vt $vt_flavors {
  lappend slow_libs {*}[lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_SS_nldm_*.lib.gz]]
  lappend slow_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# Flops without a scan twin, and the platform's weak cells
set dont_use        {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}

# Placement is timed at the B0 period unless make gives another
set b0_period       675
if {[info exists ::env(PERIOD)] && $::env(PERIOD) ne ""} {
  set ::PERIOD $::env(PERIOD)
} else {
  set ::PERIOD $b0_period
}

# Router aims and reports kept with the tools
proc run_hook {name} {
  if {[info exists ::env(FLOW_HOOKS)]} {
    set hook [file join $::env(FLOW_HOOKS) $name.tcl]
    if {[file exists $hook]} {
      uplevel #0 [list source $hook]
    }
  }
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The slice grid, its channels and the strips are the part's
set core_margin     2.16
set site_width      0.054
set row_height      0.270

# Slice origins step by 0.192 um, the common pitch of the M4, M5, M6 and M7
# tracks, so that slice pins and bands fall on the top's own tracks.
set macro_step      0.192

set macro_halo      1.0
set tap_master      TAPCELL_ASAP7_75t_R
set tap_distance    25

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set min_layer       M2
set max_layer       M7
set pin_layer_h     M4
set pin_layer_v     M5

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Each group of ports keeps to one edge, centred on the central band of a
# slice row, or ("-") below the west strip. The clock port has a place of
# its own (pins.tcl). Scan ports of a slice are placed
# below that slice's own scan pins and leave the group.
#                   edge    row  ports
set pin_groups {
                    left    0    {rst_n s_axis_*}
                    right   1    {m_axis_*}
                    bottom  -    {scan_*}
}
set pin_span        60.0
set pin_spacing     0.192

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set supply_voltage  0.63

# M5 straps stand at half the platform's pitch. The ingress and egress pack
# their cells densely, and at 5.4 um their rails alone lost up to 1.7% of
# the supply in the placed estimate, against 0.6% at 2.7 um.
#                   layer  width  pitch  offset
set rail_straps {
                    M5     0.120  2.70   0.300
                    M6     0.288  5.40   0.513
}
set mesh_straps {
                    M7     0.544  8.00   1.000
                    M8     1.600  8.00   2.000
                    M9     1.600  8.00   2.000
}

# The platform gives M8 and M9 no resistance. These are the extraction
# rules' values, in kohm per micron of a minimum wire.
set upper_layer_rc {
                    M8     8.4e-3
                    M9     8.9e-3
}

# Cut pitches keep the upper vias apart by the deck's spacing
#                   layers   cut pitch
set via_pitches {
                    {M6 M7}  0.078
                    {M7 M8}  0.080
                    {M8 M9}  0.114
}

# Bumps stand on a square grid of this pitch for each rail, VDD and VSS
# interleaved, each a pad of the given size over the M9 straps.
set bump_pitch      40.0
set bump_size       16.0
set bump_point_step 4.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density   0.55

# Register stages that carry a beat, a credit or a reset across the die are
# held in the band of a horizontal channel, where their wires run straight
# and can be buffered. A bare wire across a slice takes about a cycle at SS.
# Channel c lies below slice row c, and channel 0 is the south strip. A stage
# in the west or east middle stands within stage_reach um of the centre line
# of that slice column, halfway along its wires, and a centre stage within
# stage_reach um of the centre channel. Database names keep the netlist's
# escaped brackets.
#                   name        column       channel  patterns
set stage_regions {
                    west_0      west         0        {{^u_ingress\.row_[a-z]+\\?\[0\\?\]}
                                                       {^u_ingress\.g_credit\\?\[\d+\\?\]\.chain\\?\[0\\?\]}}
                    west_1      west         1        {{^u_ingress\.row_[a-z]+\\?\[1\\?\]}
                                                       {^u_ingress\.g_credit\\?\[\d+\\?\]\.chain\\?\[1\\?\]}
                                                       {^u_ingress\.release_q} {^u_ingress\.tid_release_[a-z]+_q}
                                                       {^u_reset\.row_rst_q\\?\[1\\?\]}}
                    west_2      west         2        {{^u_ingress\.row_[a-z]+\\?\[2\\?\]}
                                                       {^u_ingress\.g_credit\\?\[\d+\\?\]\.chain\\?\[2\\?\]}
                                                       {^u_reset\.row_rst_q\\?\[2\\?\]}}
                    dispatch_0  west_middle  0        {{^g_row\\?\[0\\?\]\.u_dispatch_relay\.}
                                                       {^g_row\\?\[0\\?\]\.u_in_credit_relay\.}}
                    dispatch_1  west_middle  1        {{^g_row\\?\[1\\?\]\.u_dispatch_relay\.}
                                                       {^g_row\\?\[1\\?\]\.u_in_credit_relay\.}}
                    dispatch_2  west_middle  2        {{^g_row\\?\[2\\?\]\.u_dispatch_relay\.}
                                                       {^g_row\\?\[2\\?\]\.u_in_credit_relay\.}}
                    output_1    east_middle  1        {{^g_row\\?\[0\\?\]\.u_output_relay\.}
                                                       {^g_row\\?\[0\\?\]\.u_out_credit_relay\.}}
                    output_2    east_middle  2        {{^g_row\\?\[[12]\\?\]\.u_output_relay\.}
                                                       {^g_row\\?\[[12]\\?\]\.u_out_credit_relay\.}}
                    centre_0    centre       0        {{^u_reset\.east_rst_q\\?\[0\\?\]}}
                    centre_1    centre       1        {{^u_reset\.east_rst_q\\?\[1\\?\]}
                                                       {^u_reset\.egress_rst_q\\?\[0\\?\]}
                                                       {^u_reset\.u_egress_sync\.} {^u_release_relay\.}}
                    centre_2    centre       2        {{^u_reset\.east_rst_q\\?\[2\\?\]}}
                    east_1      east         1        {{^g_row\\?\[0\\?\]\.u_output_east\.}
                                                       {^g_row\\?\[0\\?\]\.u_out_credit_east\.} {^u_release_east\.}}
                    east_2      east         2        {{^g_row\\?\[[12]\\?\]\.u_output_east\.}
                                                       {^g_row\\?\[[12]\\?\]\.u_out_credit_east\.}}
}
set stage_reach     30.0

# The ingress and egress are kept compact in their strips, beside the slice
# row of their stream ports, so that their one-cycle decisions stay local.
#                   name     strip  row  height  cells
set module_regions {
                    egress   east   1    80.0    {{^u_egress\.} {^u_reset\.egress_rst_q\\?\[1\\?\]}}
                    ingress  west   0    60.0    {{^u_ingress\.} {^u_reset\.}}
}
