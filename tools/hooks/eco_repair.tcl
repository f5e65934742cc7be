# laypnr moves cells in setup repair unless -skip_cell_moves is given, and
# in the ECO each moved cell counts against its 4%.
repair_timing -setup -setup_margin $::eco_setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_cell_moves
# -hold_missed_only pads only the ends under the margin; without it laypnr
# also pads ends that meet it narrowly, scan inputs of the port registers
# among them, which doubled the ECO's hold buffers on the 1.2 base.
repair_timing -hold -hold_margin $::routed_hold_margin -hold_missed_only
