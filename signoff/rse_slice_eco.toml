include = ["signoff/rse_slice.limits.toml", "signoff/rse_slice.budgets.toml"]
design = "designs/rse_slice_eco.json"

# The ECO build and the frozen slice it starts from (-D eco_build=... moves either)
[vars]
eco_build = "build/eco/rse_slice"
frozen_start = "build/rse_slice/final/final.def"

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
synth = "$eco_build/synth/rse_slice.v"
def = "$eco_build/final/final.def"
gds = "$eco_build/gds/rse_slice.gds"

# The four chains are stitched by location after placement, so the RTL has the scan ports but
# not the chains. Functional mode holds scan_en low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains and the scan_en buffer tree are built in layout, after synthesis"

# The ECO adds cells to the routed slice, so only its outline, pins, ports, placement and clock
# tree stay as they were.
[frozen]
start = "$frozen_start"
keep = ["outline", "pins", "pin_order", "ports", "placement", "clock_tree"]
except = ["ctl_flags_q[0]$_DFF_P_", "ctl_flags_q[1]$_DFF_P_", "ctl_digits_q[0]$_DFF_P_", "ctl_digits_q[1]$_DFF_P_"]
reason = "the change needs registers of ctl_flags and ctl_digits, which synthesis of the frozen RTL dropped as unread, and they join the clock leaf of ctl_digit_q"

# Column cycles of the bench's workload runs, random 32-bit ascending and descending signed,
# held to the engine's target
[[goal]]
figure = "bench_max_column_cycles"
max = 7500
