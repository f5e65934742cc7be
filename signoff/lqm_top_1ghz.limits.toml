# Shared top of the L in the 1 GHz grade, with the eight slices of that grade as hardened blocks.
kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.port]]
name = "apb_p*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# The channels keep the base's 445 ps outside at 1 GHz. They stand in the
# catch-all, as at the base, so that a later ECO revision of this grade can
# add tighter entries for req* and rsp* after it.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[goal]]
figure = "bench_spread_ops_per_kcycle"
min = 2000

[[goal]]
figure = "bench_single_lock_ops_per_kcycle"
min = 1000

[[goal]]
figure = "bench_acquire_grant_cycles"
max = 12

[[goal]]
figure = "bench_handoff_grant_cycles"
max = 16

# Outline of the 900 MHz top, fixed at RTL freeze: the L's bounding box,
# 355.644 x 639.900 um, with the notch north-east of (86.832, 138.240) um.
[[goal]]
figure = "die_area_um2"
max = 227577

# The top's own cell area, spares included, held to the base's goal.
[[goal]]
figure = "cell_area_um2"
max = 4250
