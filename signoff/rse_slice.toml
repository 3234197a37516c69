include = ["signoff/rse_slice.limits.toml", "signoff/rse_slice.budgets.toml"]
design = "designs/rse_slice.json"

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

# The slice is tested inside the engine's testbench, which also holds the staging buffer.
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[mode]]
name = "func"
sdc = ["constraints/rse_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rse_slice.shift.sdc"]

[files]
synth = "build/rse_slice/synth/rse_slice.v"
def = "build/rse_slice/final/final.def"
gds = "build/rse_slice/gds/rse_slice.gds"

# The four chains are stitched by location after placement, so the RTL has the scan ports but
# not the chains. Functional mode holds scan_en low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains and the scan_en buffer tree are built in layout, after synthesis"

# The descending and signed change reads these in the digit extraction. Until that ECO they
# are registered at the slice edge and read by nothing else.
[[allow]]
what = "unread_input"
names = ["ctl_flags", "ctl_digits"]
reason = "ctl_flags and ctl_digits are kept for the descending and signed ECO, which reads them"
