# Barometer placement

source flow/platform.tcl
set build $::env(BUILD_DIR)
read_db $build/2_floorplan.odb
read_constraints func
source flow/rc.tcl
apply_fitted_rc slow

# Keep the kit's excluded cells out of repair
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf*}

# Route signals on Metal2 to Metal5
# Metal1 holds the cells' pins and rails, and TopMetal1 and above belong to
# the grid and the chip.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Place globally
# Half the core is free, so a target density of 0.6 keeps the logic near its
# macros and ports instead of spreading it over the middle of the die. The
# routability mode is left off: it doubled the placement time, and the design
# routes globally without overflow at this utilization.
global_placement -density 0.6 -timing_driven -pad_left 1 -pad_right 1

# Buffer the ports and repair slew, capacitance and fanout
# Every switching port gets a buffer of its own, which also gives hold repair
# a net to work on. buffer_ports and repair_design leave nets that case
# analysis holds constant alone, so the scan controls are released for both:
# scan_en and shift_mode reach a pin on every flop.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_mode scan_en}]
buffer_ports
repair_design
set_case_analysis 0 [get_ports {scan_mode scan_en}]

# Legalize
detailed_placement

# Repair setup
# The drivers of the macros' enable pins and the fanout trees that
# repair_design builds for the core request are too slow at the slow corner.
# Repairing the worst endpoints only takes a minute and gains as much as a
# full pass over every violating endpoint.
repair_timing -setup -repair_tns 0

# Repair what the setup repair and legalization left
# The 20% margin also buffers the long nets to macro pins, whose own slew limit
# is 0.6 ns, where a gate with no larger size sits close to that limit.
repair_design -slew_margin 20
detailed_placement
optimize_mirroring
check_placement -verbose

# Check the supplies of every placed cell
foreach net {VDD VSS} {
  tee -quiet -variable report "check_power_grid -net $net"
  puts -nonewline $report
  if {![string match "*All shapes on net $net are connected*" $report]} {
    error "place: a cell on $net is not connected to the grid"
  }
}

write_db $build/3_place.odb
