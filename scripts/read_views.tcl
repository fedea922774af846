# Read a final layout as the sign-off command does, at one corner
#
# INPUT_DB, SPEF (the sign-off extraction of the corner), MODE (func or
# shift) and CORNER (slow, typ or fast): the cell and SRAM Liberty views of
# the corner, the database, the extraction and the mode's constraints, with
# propagated clocks. Sourced by the report scripts.

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macros {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set corner $::env(CORNER)
set cells [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set srams [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$srams.lib
}
read_db $::env(INPUT_DB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc constraints/barometer_$::env(MODE).sdc
set_propagated_clock [all_clocks]
