# Engine partition: implementation settings for sign-off
include = "signoff/rxdsp_engine.limits.toml"
design = "designs/rxdsp_engine.json"

# Build folder; a run on another tree passes -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/rxdsp_engine/synth.v"
odb = "$build/rxdsp_engine/6_final.odb"
gds = "$build/rxdsp_engine/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rxdsp_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxdsp_engine_shift.sdc"]

# Port budgets: every port is registered in the engine and at a gate-site
# register in the top's spine one cycle away; 400 ps of the cycle stays inside
# the engine, 600 ps is the top's clock-to-output and wire (or wire and setup).
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and are stitched by location after the first global placement; the RTL declares the scan ports and ties their outputs low"

# The engine is tested where it stands, in the top's bench, which needs the
# top's memories and kit cells
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.v"]

[sim]
models = ["sim/ICGx2_ASAP7_75t_L.sv", "sim/AO22x2_ASAP7_75t_L.v", "sim/INVx1_ASAP7_75t_L.v"]

# Outline frozen with the RTL: cell area at 60% utilization, width to height 1:1.4
# (specification, Floorplan)
[[goal]]
figure = "die_width_um"
max = 80.784

[[goal]]
figure = "die_height_um"
max = 112.860
