# ----------------------------------------------------------------------------
# hmt_top.toml  Sign-off configuration of the top level
# ----------------------------------------------------------------------------

include = "signoff/hmt_top.limits.toml"
design  = "design.json"

[files]
synth = "build/hmt_top/synth/hmt_top.v"
def   = "build/hmt_top/final/hmt_top.def"
gds   = "build/hmt_top/final/hmt_top.gds"

[[mode]]
name = "func"
sdc  = ["constraints/hmt_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hmt_top_shift.sdc"]

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are put in by the layout flow"
