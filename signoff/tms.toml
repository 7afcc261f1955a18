# ============================================================================
# tms.toml : sign-off configuration of the tms block
# ============================================================================
include = "signoff/tms.limits.toml"
design = "design.json"
patience = 4

[vars]
flow = "build/flow"

[files]
synth = "$flow/1_synth.v"
odb   = "$flow/6_final.odb"
gds   = "$flow/6_final.gds"

# Kit without SLVT, written by flow/kit.tcl
[platform]
lef = ["build/kit/asap7/lef/asap7_tech_1x_201209.lef",
       "build/kit/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
       "build/kit/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef"]
gds = ["build/kit/asap7/gds/asap7sc7p5t_28_R_220121a.gds",
       "build/kit/asap7/gds/asap7sc7p5t_28_L_220121a.gds"]

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/tms_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tms_shift.sdc"]

# Scan added by the flow
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into chains after synthesis"

# Inputs the design does not read
[[allow]]
what   = "unread_input"
names  = ["s_axis_ref_tlast"]
reason = "reference lines are counted with the configured width, so the end-of-line flag carries nothing the block needs"

# Kit macros
[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram7_256x32"

# D is an interface figure: the neighbouring chroma delay is set for 3·L + 40
[[goal]]
figure = "latency_d_cycles"
value  = "bench_latency_cycles - 3 * bench_line_period_cycles"
min    = 40
max    = 40
