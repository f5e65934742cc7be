# Layout settings of the 1 GHz grade, read by every block script

# Setup repair keeps 20 ps in hand at SS, the grade's aim for sign-off.
set setup_aim {-setup_margin 20}

# The allocator's candidate loop must be placed within its 1.3 placed delay
# less 61 ps (938 - 61 = 877 ps), which leaves 90 ps of the grade's 967 ps.
# Synthesis alone left it at 884 ps, so placement repairs to that margin.
set place_setup_margin 90

# Leaves of up to 24 registers load 12 to 23 fF, which a BUFx6f or BUFx10 drives with 40 ps at SS, in 67 leaves (base 52 to 109).
set ungated_leaf_size 24

# The grade's slice must keep 6.5 ps of hold at FF in sign-off, which read
# its request inputs 2.2 ps tighter than the router (5.8 against 8.0 ps),
# having picked the register that port delays count from on its own
# extraction. The slice therefore repairs hold once more on its extracted
# wires, to 8 ps.
set slice_routed_hold_margin 8
