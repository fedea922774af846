# Final database and views

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set build $::env(BUILD_DIR)
set corner $::env(CORNER)
set_thread_count 6

# Read one corner
set cells [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set srams [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cells.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$srams.lib
}
read_db $::env(INPUT_DB)
source flow/rc.tcl
apply_fitted_rc $corner

if {$::env(STEP) eq "final"} {
  set ::clock_tree_built 1
  read_sdc $::env(FUNC_SDC)
  set_propagated_clock [all_clocks]

  # Connect supplies of fill and late cells
  global_connect
  check_placement

  # Write the database, DEF and netlist
  # The DEF is written before extraction, which drops the router's patches.
  write_db $build/final.odb
  write_def $build/final.def
  write_verilog $build/final.v
  write_sdc -no_timestamp $build/final.sdc

  # Write the abstract
  write_abstract_lef -bloat_occupied_layers $build/barometer.lef

  # Extract the parasitics
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  write_spef $build/final.spef
  read_spef $build/final.spef
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}
