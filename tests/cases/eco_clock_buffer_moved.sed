# the ECO's DEF with the root buffer of core_clk moved, its x and y swapped
/^ *- clkbuf_0_core_clk /s/PLACED ( \([0-9]*\) \([0-9]*\) )/PLACED ( \2 \1 )/
