include = ["signoff/rse_slice.limits.toml", "signoff/rse_slice.budgets.toml", "$eco_slice/final/frozen_except.toml"]
design = "designs/rse_slice_eco.json"

# Synthesis of the patched RTL, the ECO'd slice and the layout it starts from (-D eco_build=... moves any)
[vars]
eco_build = "build/eco/rse_slice"
eco_slice = "build/eco/rse_slice_scan"
frozen_start = "build/eco/rse_slice/final/final.def"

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

# The slice on its ports
[[extra_bench]]
top = "rse_slice_tb"
files = ["build/eco/src/tb/rse_slice_tb.sv"]
inc = ["build/eco/src/tb"]
plusargs = ["+test=clear", "+test=hold", "+test=alternate", "+test=random +seed=1", "+test=random +seed=2"]
timescale = "1ns/1ps"

[[mode]]
name = "func"
sdc = ["constraints/rse_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rse_slice.shift.sdc"]

[files]
synth = "$eco_build/synth/rse_slice.v"
def = "$eco_slice/final/final.def"
gds = "$eco_slice/gds/rse_slice.gds"

# The four chains are stitched by location after placement, so the RTL has the scan ports but
# not the chains. Functional mode holds scan_en low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains and the scan_en buffer tree are built in layout, after synthesis"

# The start is the first ECO's routed slice of the same build, which holds the first ECO's cells as
# well as every cell of the slice it was applied to. Its outline and pins equal that slice's by the
# first ECO's own table (release 1.0), and the abstract is compared with the slice's byte for byte
# before the engine's GDS is merged.
[frozen]
start = "$frozen_start"
keep = ["outline", "pins", "pin_order", "ports", "placement", "clock_tree"]
# Sign-off fails an except entry that matches no change, and which of the four registers legalizing
# moves depends on the slice they land in (release 1.1 moved all four, R7's slice three, R9's two), so
# the except list is the scan ECO stage's: final/frozen_except.toml of the ECO'd slice, included above.
reason = "the scan ECO replaces the first ECO's four plain registers by scan flops of the same name on the slice's chains; legalizing the wider cells moves some of them by at most about 2 um, and the stage lists those it moved"

# Column cycles of the bench's workload runs, random 32-bit ascending and descending signed,
# held to the engine's target
[[goal]]
figure = "bench_max_column_cycles"
max = 7500

# The scan check on the routed slice, seen to fail on release 1.0's ECO'd slice in its place
[[fault]]
name = "check_scan_release_1_0"
build = "cp build/eco/rse_slice/final/final.odb build/eco/rse_slice_scan/final/final.odb"
command = "make -o build/eco/rse_slice_scan/final/final.odb slice_check_scan SLICE_SCAN_DATABASE=build/eco/rse_slice_scan/final/final.odb"
says = "is on no chain and not listed as kept off"
needs = ["build/eco/rse_slice/final/final.odb", "build/eco/rse_slice_scan/final/final.odb"]
release = true
