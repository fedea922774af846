# Barometer drivers, loads and derates

# Drive every input
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Load every output
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {ahb_* ring_out scan_out* scan_phase}]

# Derate for variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Limit every net's transition
# The slow corner's delay tables index input transition at 1.263 ns and next
# at 2.507 ns, the library's default limit, and its setup and hold tables
# step the same way, so a slower edge is read between two points 1.24 ns
# apart. 1.263 ns, 15% of the 8.333 ns core period, keeps every arc within
# the tables' close points, and every repair step and the electrical check
# hold each net to it. The clock nets lie far below it: the clock tree
# builder's own slew target holds them, and sign-off holds the clock pins to
# 150 ps at the typical corner.
set_max_transition 1.263 [current_design]
