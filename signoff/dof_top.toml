# ============================================================================
# dof_top.toml
# Sign-off configuration of the engine's top level
# ============================================================================

# dof_top_bumps.toml holds the supply sources at the bumps. It is generated
# by flow/top/bump_sources.tcl ('make bumps-top') and never edited by hand.
include = ["signoff/dof_top.limits.toml", "signoff/dof_top_bumps.toml"]
design  = "designs/dof_top.json"
patience = 3

[files]
synth = "build/dof_top/1_synth.v"
def   = "build/dof_top/6_final.def"
gds   = "build/dof_top/6_final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "dof_slice"
lef  = "build/dof_slice/views/dof_slice.lef"
gds  = "build/dof_slice/6_final.gds"
lib  = { slow = "build/dof_slice/views/dof_slice_ss.lib", fast = "build/dof_slice/views/dof_slice_ff.lib", typical = "build/dof_slice/views/dof_slice_tt.lib" }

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
# Reset and scan
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "rst_n is asynchronous to clk and passes the two-flop synchronizer"

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and chains stitched after placement"
