# Lock-bank slice of the 1 GHz grade, hardened once and placed eight times under lqm_top_1ghz.
kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"

# Each register file at 2.5 mW at full rate, scaled from 900 MHz to 1 GHz.
[power]
macro_mw.fakeregfile_128x64 = 2.78

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# Outline of the 900 MHz slice, fixed at RTL freeze: 54.108 x 105.300 um.
[[goal]]
figure = "die_area_um2"
max = 5698
