# Barometer scan shift mode

source /opt/signoff/sdc.tcl

# Scan clock
# 16.666 ns keeps the divided group clocks at 50 ns, not 50.001.
set period 16.666
create_clock -name scan_clk -period $period [get_ports scan_clk]

# Group clocks
# Each is divided by three from scan_clk on a buffer after its divider flop,
# high for two scan_clk periods, and a third of its period behind the group
# before it.
create_generated_clock -name shift_clk0 -source [get_ports scan_clk] -master_clock scan_clk \
  -edges {1 5 7} [get_pins u_clock_control.u_shift_buffer0/X]
create_generated_clock -name shift_clk1 -source [get_ports scan_clk] -master_clock scan_clk \
  -edges {3 7 9} [get_pins u_clock_control.u_shift_buffer1/X]
create_generated_clock -name shift_clk2 -source [get_ports scan_clk] -master_clock scan_clk \
  -edges {5 9 11} [get_pins u_clock_control.u_shift_buffer2/X]

# Uncertainty
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Select the shift clocks
# The group and ring muxes pass the shift clocks and every scan flop takes
# its scan input.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/barometer_ports.sdc

# Scan pins
# Every chain starts in group 0 and ends in group 2, so scan_in is timed
# against shift_clk0 and scan_out against shift_clk2. scan_phase follows
# shift_clk0.
set shift0 [at_mean_arrival shift_clk0]
set shift2 [at_mean_arrival shift_clk2]
set_input_delay {*}$shift0 -max 20.0 [get_ports scan_in*]
set_input_delay {*}$shift0 -min 0.0 [get_ports scan_in*]
set_output_delay {*}$shift2 -max 20.0 [get_ports scan_out*]
set_output_delay {*}$shift2 -min 0.0 [get_ports scan_out*]
set_output_delay {*}$shift0 -max 20.0 [get_ports scan_phase]
set_output_delay {*}$shift0 -min 0.0 [get_ports scan_phase]

# Asynchronous resets
# rst_n and ring_rst_n only reach their two-flop synchronizers here, so
# they keep the functional bound and have no hold check.
set_max_delay 8.333 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Functional ports
# Every flop takes its scan input in this mode, so these ports carry no data
# that the tester uses. They keep 10 ns outside against shift_clk0 so that
# every path through them stays timed in a single period: the group 1 edge
# comes 16.7 ns after shift_clk0 and the group 2 edge 16.7 ns before it.
set functional_inputs [get_ports {core_if_req core_if_addr* core_d_req core_d_we core_d_be* core_d_addr* core_d_wdata* core_rf*_ra* core_rf*_rb* core_rf*_we core_rf*_wa* core_rf*_wdata* ahb_hrdata* ahb_hready ahb_hresp ring_sel ring_in}]
set functional_outputs [get_ports {core_if_ready core_if_valid core_if_rdata* core_if_err core_d_ready core_d_valid core_d_rdata* core_d_err core_rf*_rdata* core_fault ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hmastlock ahb_hwdata* ring_out}]
set_input_delay {*}$shift0 -max 10.0 $functional_inputs
set_input_delay {*}$shift0 -min 0.0 $functional_inputs
set_output_delay {*}$shift0 -max 10.0 $functional_outputs
set_output_delay {*}$shift0 -min 0.0 $functional_outputs
