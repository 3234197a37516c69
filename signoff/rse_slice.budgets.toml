# Port budgets of the slice, read by its sign-off, the engine's repairs, flat timing and the hand-off

# Every slice port is registered at its edge, and the top drives and samples it from registers
# across one band crossing. A budget is the time outside the slice, counted from the slice's mean
# clock arrival. The slice is built and signed off to 600 ps on every port, which covers each
# interface's budget below, and the engine's repairs hold every port to that same bound.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# In shift mode each side gets half the period, which covers the engine's 4 ns scan port budgets
# and its wires to the slice pins.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Functional budgets by interface: the worst outside delay of the four placements in flat timing
# (run FT4, slow corner), plus at least 25 ps kept for later changes at the top, rounded up to 10 ps.
[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.340]    # worst 314.1 ps
output_ns = [0.0, 0.440]    # worst 414.9 ps

[[timing.port]]
name = "ret_*"
modes = ["func"]
input_ns = [0.0, 0.450]    # worst 420.6 ps

[[timing.port]]
name = "sct_*"
modes = ["func"]
input_ns = [0.0, 0.440]    # worst 408.2 ps
output_ns = [0.0, 0.480]    # worst 450.1 ps

[[timing.port]]
name = "kb_*"
modes = ["func"]
input_ns = [0.0, 0.600]    # worst 574.7 ps
output_ns = [0.0, 0.530]    # worst 496.8 ps

[[timing.port]]
name = "pb_*"
modes = ["func"]
input_ns = [0.0, 0.520]    # worst 486.4 ps

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.480]    # worst 446.5 ps

[[timing.port]]
name = "cnt_*"
modes = ["func"]
input_ns = [0.0, 0.470]    # worst 444.8 ps

[[timing.port]]
name = "ctl_*"
modes = ["func"]
input_ns = [0.0, 0.470]    # worst 438.8 ps
output_ns = [0.0, 0.420]    # worst 393.8 ps
