# a flat timing report with a line in a form that the check does not know
s/^\(core_clk at slow: \)\([0-9]*\) flops/\1\2 registers/
