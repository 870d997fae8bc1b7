# ============================================================================
# dof_top_p1.toml
# Sign-off configuration of the derivative's top level
# ============================================================================

# The main part's bump sources are placed for its own die: most of them lie
# beyond this die's east edge, and none feed its northern part. They are not
# included. This level's own sources come from its grid (make PART=p1
# bumps-top writes signoff/dof_top_p1_bumps.toml), and grid and ir fail
# until that file is included here.
include = "signoff/dof_top_p1.limits.toml"
design  = "designs/dof_top_p1.json"
patience = 3

[files]
synth = "build/dof_top_p1/1_synth.v"
def   = "build/dof_top_p1/6_final.def"
gds   = "build/dof_top_p1/6_final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "dof_slice"
lef  = "build/dof_slice_p1/views/dof_slice.lef"
gds  = "build/dof_slice_p1/6_final.gds"
lib  = { slow = "build/dof_slice_p1/views/dof_slice_ss.lib", fast = "build/dof_slice_p1/views/dof_slice_ff.lib", typical = "build/dof_slice_p1/views/dof_slice_tt.lib" }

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
