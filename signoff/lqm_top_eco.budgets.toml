# Chip integration's budgets for the ECO revision and the revisions built on
# it: 555 ps outside on both channels, in both directions

[[timing.port]]
name = "req*"
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "rsp*"
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10
