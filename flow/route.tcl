# Routing

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set step $::env(STEP)
set_thread_count 6

# Read the three corners
# Sign-off checks hold at the typical corner too, and shift hold missed there
# by 17 ps when only the slow and fast corners were repaired.
define_corners slow typ fast
foreach corner {slow typ fast} cells {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C} srams {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C} {
  read_liberty -corner $corner $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cells.lib
  foreach macro $macros {
    read_liberty -corner $corner $kit/sg13g2_sram/lib/${macro}_$srams.lib
  }
}
read_db $::env(INPUT_DB)
source flow/rc.tcl
apply_fitted_rc slow slow typ typ fast fast
set ::clock_tree_built 1
read_sdc [expr {$step eq "shift" ? $::env(SHIFT_SDC) : $::env(FUNC_SDC)}]
set_propagated_clock [all_clocks]
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Keep signals on Metal2 to Metal5
# Metal1 serves pin access only, and Metal5 is shared with the grid's stripes.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Leave room on the crowded lower layers
# Metal2 carries the cells' pins and the macros' pin rows, so the router
# keeps a third of its tracks and half of Metal3's.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Apply the design's own routing settings
if {[info exists ::env(ROUTE_SETTINGS)] && $::env(ROUTE_SETTINGS) ne ""} {
  source $::env(ROUTE_SETTINGS)
}

if {$step eq "global"} {
  # Route globally
  global_route -congestion_iterations 100 -congestion_report_file $::env(REPORT_DIR)/congestion.rpt -verbose

  # Repair func timing on routed estimates
  # Setup is repaired to 0.2 ns of margin, since the shift-mode hold repair
  # and detailed routing take some of it. Slew and capacitance get 10%: the
  # fitted figures carry no bias against the sign-off extraction, and 10%
  # covers the median net's error (runs 29 and 31). With the platform's
  # figures the margin was 20%, and the extracted route still broke a few
  # limits.
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin 0.2
  repair_timing -hold -hold_margin 0.08
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental

  # Run the design's own steps after legalizing the repair
  if {[llength [info procs after_global_repair]]} {
    after_global_repair
  }

  # Protect gates on long nets
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  check_placement

  # Judge the run before detailed routing
  estimate_parasitics -global_routing
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  puts "route: global WNS [format %.3f $setup] ns, hold [format %.3f $hold] ns"
  report_tns
  if {$setup < $::env(GLOBAL_WNS_LIMIT)} {
    error "route: setup misses by [format %.3f [expr {-$setup}]] ns at global route, over the $::env(GLOBAL_WNS_LIMIT) ns allowed before detailed routing"
  }
  write_db $::env(OUTPUT_DB)
}

if {$step eq "shift"} {
  # Route again for the estimates
  # Routes are not kept between sessions, and shift mode needs its own SDC,
  # so this session routes globally once more before it repairs.
  global_route -congestion_iterations 100
  estimate_parasitics -global_routing

  # Repair shift hold on routed estimates
  global_route -start_incremental
  repair_timing -hold -hold_margin 0.08
  detailed_placement
  global_route -end_incremental
  check_placement
  estimate_parasitics -global_routing
  puts "route: shift hold [format %.3f [sta::worst_slack -min]] ns, setup [format %.3f [sta::worst_slack -max]] ns"
  write_db $::env(OUTPUT_DB)
}

if {$step eq "detailed"} {
  # Route in detail
  detailed_route -output_drc $::env(REPORT_DIR)/route_drc.rpt -droute_end_iter 40 -verbose 1

  # Repair antennas left by the router
  # Each round inserts diodes and reroutes the nets it touched.
  foreach round {1 2 3} {
    if {![check_antennas -report_file $::env(REPORT_DIR)/antenna_$round.rpt]} break
    repair_antennas sg13g2_antennanp -iterations 1
    detailed_route -output_drc $::env(REPORT_DIR)/route_drc.rpt -droute_end_iter 40 -verbose 1
  }
  check_antennas -report_file $::env(REPORT_DIR)/antenna.rpt

  # Fill the rows
  # The decap cells were placed before routing, and the rest of the free
  # sites take plain fill.
  source flow/patch.tcl
  refill

  # Write the database before extraction, which drops the router's patches
  write_db $::env(OUTPUT_DB)

  # Report the routed timing
  # The timer reads the extracted parasitics back from SPEF, since slack read
  # straight after extraction in the same session came out far too optimistic.
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  write_spef $::env(REPORT_DIR)/route.spef
  read_spef $::env(REPORT_DIR)/route.spef
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}
