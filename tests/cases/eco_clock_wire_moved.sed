# the ECO's DEF with the first routed shape of core_clk moved, its x and y swapped
/^ *- core_clk (/{
n
s/( \([0-9]*\) \([0-9]*\) )/( \2 \1 )/
}
