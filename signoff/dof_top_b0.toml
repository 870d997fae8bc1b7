# ============================================================================
# dof_top_b0.toml
# Sign-off configuration of the top's B0 timing ECO
# ============================================================================

# The limits and the bump sources are those of A0's configuration, both
# included unchanged.
include = ["signoff/dof_top.limits.toml", "signoff/dof_top_bumps.toml"]
design  = "designs/dof_top.json"
name    = "dof_top_b0"
patience = 3

[files]
synth = "build/dof_top/1_synth.v"
def   = "build/dof_top_b0/round1/round.def"
gds   = "build/dof_top_b0/round1/round.gds"

[[macro]]
name = "fakeram_256x128"

# The B0 slice keeps A0's pins and outline, so its abstract is A0's. Its
# timing views and GDS are those of the slice's B0 round.
[[macro]]
name = "dof_slice"
lef  = "build/dof_slice/views/dof_slice.lef"
gds  = "build/dof_slice_b0/round1/round.gds"
lib  = { slow = "build/dof_slice_b0/views/dof_slice_ss.lib", fast = "build/dof_slice_b0/views/dof_slice_ff.lib", typical = "build/dof_slice_b0/views/dof_slice_tt.lib" }

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

# B0 runs the core clock at 1.48 GHz. The functional constraints take the
# period from PERIOD, and this entry holds them to it. The port shares of the
# limits then give 270 ps before an input and 337.5 ps after an output.
[[timing.clock]]
name      = "clk"
modes     = ["func"]
period_ns = 0.675

# The bench clocks every run at the first clock's A0 period, so the power
# workload is given B0's period, which its first +period_ns takes over the one
# added after it.
[power]
workload = "test=workload +period_ns=0.675"

# B0's own throughput target: at least 710 Mpix/s on the sustained workload
# at 675 ps. The bench measures the rate at the A0 period, and the RTL's
# rate in cycles does not change with the clock, so the figure at B0 is the
# measured one scaled by the periods. The locked A0 goal of 681 Mpix/s
# applies to the measured figure as well.
[[goal]]
figure = "b0_mpix_per_s"
value  = "bench_mpix_per_s * 0.704 / period_ns"
min    = 710

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dof_top_func.sdc"]
vars = { PERIOD = "675" }

[[mode]]
name = "shift"
sdc  = ["constraints/dof_top_shift.sdc"]

# ----------------------------------------------------------------------------
# Bits that the interface leaves unused
# ----------------------------------------------------------------------------

# Depth-of-field engine: interface, section "Stripe beats" and the lane table:
# bits 63:38 of each input lane are ignored, and a configuration beat uses
# bits 27:0 of lane 0 only.
[[allow]]
what   = "unread_input"
names  = [
  "s_axis_tdata[38]", "s_axis_tdata[39]", "s_axis_tdata[40]", "s_axis_tdata[41]", "s_axis_tdata[42]", "s_axis_tdata[43]",
  "s_axis_tdata[44]", "s_axis_tdata[45]", "s_axis_tdata[46]", "s_axis_tdata[47]", "s_axis_tdata[48]", "s_axis_tdata[49]",
  "s_axis_tdata[50]", "s_axis_tdata[51]", "s_axis_tdata[52]", "s_axis_tdata[53]", "s_axis_tdata[54]", "s_axis_tdata[55]",
  "s_axis_tdata[56]", "s_axis_tdata[57]", "s_axis_tdata[58]", "s_axis_tdata[59]", "s_axis_tdata[60]", "s_axis_tdata[61]",
  "s_axis_tdata[62]", "s_axis_tdata[63]", "s_axis_tdata[102]", "s_axis_tdata[103]", "s_axis_tdata[104]", "s_axis_tdata[105]",
  "s_axis_tdata[106]", "s_axis_tdata[107]", "s_axis_tdata[108]", "s_axis_tdata[109]", "s_axis_tdata[110]", "s_axis_tdata[111]",
  "s_axis_tdata[112]", "s_axis_tdata[113]", "s_axis_tdata[114]", "s_axis_tdata[115]", "s_axis_tdata[116]", "s_axis_tdata[117]",
  "s_axis_tdata[118]", "s_axis_tdata[119]", "s_axis_tdata[120]", "s_axis_tdata[121]", "s_axis_tdata[122]", "s_axis_tdata[123]",
  "s_axis_tdata[124]", "s_axis_tdata[125]", "s_axis_tdata[126]", "s_axis_tdata[127]",
]
reason = "the interface gives each input lane 38 bits of pixel and ignores bits 63:38"

# The line mark of s_axis_tuser is not checked by the engine, as the
# interface states.
[[allow]]
what   = "unread_input"
names  = ["s_axis_tuser[1]"]
reason = "the interface leaves the line mark unchecked; the engine counts each line's beats itself"

# Each output lane holds 30 bits of color, and bits 31:30 are zero.
[[allow]]
what   = "constant_output"
names  = ["m_axis_tdata[30]", "m_axis_tdata[31]", "m_axis_tdata[62]", "m_axis_tdata[63]"]
reason = "the interface fixes bits 31:30 of each output lane at zero"

# ----------------------------------------------------------------------------
# Reset and scan
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "rst_n is asynchronous to clk and passes the two-flop synchronizer"

# In func mode the top's scan inputs are untimed, and each reaches only the
# deselected scan input of a slice's first scan flop, through the slice's
# view; scan_en holds the choice. The shift mode times them.
[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_slice*.scan_in"]
modes  = ["func"]
reason = "scan_in is held in func mode and reaches only deselected scan inputs of the slices; the shift mode times these paths"

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and chains stitched after placement"

# ----------------------------------------------------------------------------
# Frozen A0 layout
# ----------------------------------------------------------------------------

# Round 1 resizes 15 cells on the top with the clock balance, 12 of them by
# threshold alone. rebuffer2873 is sized up, and the resize puts the wider
# cell on the next row down (about 1 um west, R0 for MX), so it is the one
# start cell that moves. Every other cell and the fill keep their places.
[frozen]
start  = "build/dof_top/6_final.def"
keep   = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline", "placement"]
except = ["rebuffer2873"]
reason = "sized up by the B0 timing round and legalized one row lower, 1 um from its A0 site"
