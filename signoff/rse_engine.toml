include = "signoff/rse_engine.limits.toml"
design = "design.json"

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/rse_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rse_engine.shift.sdc"]

# Clock, reset and scan enable pins in the functional mode: the specification gives
# budgets only for the column, permutation and APB ports.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# The placed slice's abstract and its timing views, one corner each
[[macro]]
name = "rse_slice"
lef = "build/rse_slice/abstract/rse_slice.lef"
gds = "build/rse_slice/gds/rse_slice.gds"
lib = { slow = "build/rse_slice/abstract/rse_slice_ss.lib", typical = "build/rse_slice/abstract/rse_slice_tt.lib", fast = "build/rse_slice/abstract/rse_slice_ff.lib" }

[files]
synth = "build/rse_engine/synth/rse_engine.v"
def = "build/rse_engine/final/final.def"
gds = "build/rse_engine/gds/rse_engine.gds"

# The engine's own chains (16 to 20) are stitched by location after placement, and the slices'
# chains come through their views. Functional mode holds scan_en low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains and the scan_en buffer tree are built in layout, after synthesis"
