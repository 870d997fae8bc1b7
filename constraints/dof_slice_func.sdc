# ============================================================================
# dof_slice_func.sdc
# Slice constraints, functional mode
# ============================================================================

# Times in ps and loads in fF, as in the kit's Liberty. The B0 runs set PERIOD
# to 675 before reading this file.
if {![info exists ::PERIOD]} {
  set ::PERIOD 704
}
set period $::PERIOD

# ----------------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------------

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SAT bank macro has a typical view only, so its arcs take 10% either
# way in place of 5%, and its setup and hold checks both grow by 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_check [get_lib_cells */fakeram_256x128]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: no shift
set_case_analysis 0 [get_ports scan_en]
# Functional mode: test mode off, so the reset acts
set_case_analysis 0 [get_ports scan_mode]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Dispatch, output, reset and scan ports
# ----------------------------------------------------------------------------

# Every slice port meets a register within 20 um of its pin. Inside, a scan
# flop's clock-to-QN (80 ps at SS), a port buffer (45 ps) and the uncertainty
# take about 145 ps. An input keeps 30% of the period inside (211 ps at A0),
# since its path also bears the derates on both clock branches; an output
# keeps 25%. The top owns the rest on its wires.
#
# Hold: the top drives the slice's functional inputs from channel registers
# on a tree balanced to the slice's mean register arrival, so an input
# changes no earlier than that register's clock-to-Q and its wire after the
# mean arrival. The slice counts on 35 ps of it (5% of the A0 period) and
# the top buffers where it has less, its scan ports included (at most 5%
# of a shorter period). The top's
# timing of the slice's view and the flat timing hold the top to it.
set input_share  0.30
set output_share 0.25
set input_hold   [expr {min(35.0, 0.05 * $period)}]
set input_delay  [expr {(1.0 - $input_share) * $period}]
set output_delay [expr {(1.0 - $output_share) * $period}]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay  {*}$outside -max $input_delay $inputs
set_input_delay  {*}$outside -min $input_hold $inputs
set_output_delay {*}$outside -max $output_delay $outputs
set_output_delay {*}$outside -min 0 $outputs

# ----------------------------------------------------------------------------
# Scan ports in functional mode
# ----------------------------------------------------------------------------

# With scan_en held low, scan_in reaches only the deselected scan inputs of the
# flops, which the equivalence check with scan_en at 0 proves, and scan_out is
# defined only in shift mode. The top wires each slice scan pin straight to
# its own scan port, which it does not time in this mode either. Both are
# timed in the shift mode.
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]
