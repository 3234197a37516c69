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

# The slice on its own ports, with the top, the hub and the other slices in the bench
[[extra_bench]]
top = "rse_slice_tb"
files = ["tb/rse_slice_tb.sv"]
inc = ["tb"]
plusargs = ["+test=clear", "+test=hold", "+test=alternate", "+test=random +seed=1", "+test=random +seed=2"]
timescale = "1ns/1ps"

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

# Own checks of the slice, each seen to fail on a planted fault
[[fault]]
name = "scan_shift_slice_enable_low"
build = "make -f tests/faults/faults.mk slice_scan_enable_low"
command = "make scan_shift_slice"
says = "bits wrong first at edge"
needs = ["build/rse_slice/final/rse_slice.v"]
release = true

[[fault]]
name = "check_floorplan_pin_moved"
build = "make -f tests/faults/faults.mk slice_pin_moved"
command = "make -o build/rse_slice/report/summary.rpt check_floorplan"
says = "check_floorplan: FAIL pin cnt_raddr[0] is not on the south edge"
needs = ["build/rse_slice/repair/repair.odb"]
release = true

[[fault]]
name = "slice_check_scan_cut"
build = "make -f tests/faults/faults.mk slice_scan_cut"
command = "make -o build/rse_slice/final/final.odb slice_check_scan"
says = "0 scan loads after"
needs = ["build/rse_slice/final/final.odb"]
release = true
