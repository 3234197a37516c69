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

# Row indices are 12 bits in 16-bit fields, so the top four bits of each field are tied low.
[[allow]]
what = "constant_output"
names = ["perm_data[12]", "perm_data[13]", "perm_data[14]", "perm_data[15]", "perm_data[28]", "perm_data[29]", "perm_data[30]", "perm_data[31]", "perm_data[44]", "perm_data[45]", "perm_data[46]", "perm_data[47]", "perm_data[60]", "perm_data[61]", "perm_data[62]", "perm_data[63]", "perm_data[76]", "perm_data[77]", "perm_data[78]", "perm_data[79]", "perm_data[92]", "perm_data[93]", "perm_data[94]", "perm_data[95]", "perm_data[108]", "perm_data[109]", "perm_data[110]", "perm_data[111]", "perm_data[124]", "perm_data[125]", "perm_data[126]", "perm_data[127]"]
reason = "perm_data carries 12-bit row indices in 16-bit fields, whose top four bits are always 0"

# Registers are word addressed, and COMMAND ignores bits 14, 15, 18, 19 and 22 to 31.
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[18]", "apb_pwdata[19]",
    "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]",
    "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the APB registers decode apb_paddr[11:2] only, and COMMAND has no field in these apb_pwdata bits"

# Crossings between pclk and clk
# Every flag of the command mailbox, the state copy and the two reset handshakes crosses through
# a two-flop synchronizer, and each data word stays still until the flag that takes it is through.
[[crossing]]
scheme = "synchroniser"
from = ["u_frontend.u_apb_regs.ack", "u_frontend.u_apb_regs.reset_pending", "u_frontend.u_apb_regs.saw_core_reset",
    "u_frontend.u_apb_regs.toggle", "u_frontend.u_core_link.receive_toggle", "u_frontend.u_core_link.request_reg",
    "u_frontend.u_core_link.reset_pending", "u_frontend.u_core_link.saw_apb_reset"]
reason = "mailbox toggles, state copy handshake and reset handshakes, each through an rse_sync"

[[crossing]]
scheme = "qualified"
from = ["u_frontend.u_apb_regs.word"]
to = ["u_frontend.u_core_link.command_word"]
reason = "the mailbox word is held until the core has seen the synchronized request toggle, which enables its capture"

[[crossing]]
scheme = "qualified"
from = ["u_frontend.u_core_link.holding"]
to = ["u_frontend.u_apb_regs.copy", "u_frontend.u_apb_regs.copy_cycles", "u_frontend.u_apb_regs.errors",
    "u_frontend.u_apb_regs.events_seen", "u_frontend.u_apb_regs.sent_count"]
reason = "the state word is held while the APB side takes its copy behind the synchronized status request"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.first_stage"]
reason = "rst_n is asynchronous and enters the core through its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.first_stage"]
reason = "presetn is asynchronous and enters the APB side through its reset synchronizer"

# Own checks of the engine and across both levels, each seen to fail on a planted fault
[[fault]]
name = "scan_shift_engine_cut"
build = "make -f tests/faults/faults.mk engine_scan_input_cut"
command = "make scan_shift_engine"
says = "0 scan loads after"
needs = ["build/rse_engine/final/rse_engine.v", "build/rse_slice/final/rse_slice.v"]
release = true

[[fault]]
name = "engine_check_scan_cut"
build = "make -f tests/faults/faults.mk engine_scan_cut"
command = "make -o build/rse_engine/final/final.odb engine_check_scan"
says = "0 scan loads after"
needs = ["build/rse_engine/final/final.odb"]
release = true

[[fault]]
name = "reset_xcheck_rtl_perm_last"
patch = "tests/faults/perm_last_unreset.patch"
command = "make reset_xcheck_rtl"
says = "reset_xcheck: FAIL RTL: perm_last unknown"
release = true

[[fault]]
name = "reset_xcheck_netlist_perm_last"
build = "make -f tests/faults/faults.mk engine_perm_last_unreset"
command = "make reset_xcheck_netlist"
says = "reset_xcheck: FAIL build/rse_engine with build/rse_slice: perm_last unknown"
needs = ["build/rse_engine/final/rse_engine.v", "build/rse_slice/final/rse_slice.v"]
release = true

[[fault]]
name = "check_targets_slice_moved"
build = "make -f tests/faults/faults.mk engine_slice_moved"
command = "make -o build/rse_slice/report/summary.rpt -o build/rse_engine/report/summary.rpt check_targets CHECK_TARGETS_ONLY=slice_channels"
says = "check_targets: FAIL slice_channels"
# The fault judges the one target it moves (slice_channels), so that a miss of another target does not
# decide its clean copy; make check_targets still times the clock tree on the engine's database first.
needs = ["build/rse_slice/final/final.def", "build/rse_slice/final/rse_slice.v", "build/rse_engine/final/rse_engine.v",
    "build/rse_engine/final/final.odb", "build/rse_engine/final/rse_engine.spef",
    "build/signoff/rse_slice/report.json", "build/signoff/rse_engine/report.json"]
release = true

# The copy holds no sign-off run's netlists or parasitics, so flat timing reads the flow's own.
[[fault]]
name = "flat_timing_budget_crossed"
patch = "tests/faults/kb_budget_crossed.patch"
command = "make flat_timing_ss FLAT_SLICE_NETLIST=build/rse_slice/final/rse_slice.v FLAT_ENGINE_NETLIST=build/rse_engine/final/rse_engine.v FLAT_SLICE_SPEF=build/rse_slice/final/rse_slice.spef FLAT_ENGINE_SPEF=build/rse_engine/final/rse_engine.spef"
says = "over its budget of 450 ps"
needs = ["build/rse_slice/final/rse_slice.v", "build/rse_engine/final/rse_engine.v", "build/rse_slice/final/rse_slice.spef",
    "build/rse_engine/final/rse_engine.spef"]
release = true
