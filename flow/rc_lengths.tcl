# Write the lengths that the flow's parasitics estimators see on a routed database
#
# INPUT_DB: the routed database; OUT_DIR: where the SPEF files go.
# The estimators are run with unit figures so that each net's capacitance in
# the SPEF is a length and its resistance a count:
# - steiner.spef: placement estimates, 1 fF and 1 ohm a micron, so each
#   net's capacitance is its Steiner tree length in microns;
# - global_LAYER.spef: estimates on a fresh global route with the route
#   stage's layer adjustments, 1 fF a micron on LAYER alone and 1 ohm a via
#   on the cut layer below it alone, so each net's capacitance is its length
#   on LAYER and its resistance the number of those vias.
# scripts/fit_rc.py fits the flow's figures from these and the sign-off
# extraction.

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macros {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
set_thread_count 8
read_db $::env(INPUT_DB)
set out $::env(OUT_DIR)
file mkdir $out

set metals {Metal1 Metal2 Metal3 Metal4 Metal5}
set cuts {Via1 Via2 Via3 Via4}
# A figure of zero reads as unset, so the others get a negligible one
set nothing 1e-12

proc set_unit_rc {metal cut} {
  foreach layer $::metals {
    set_layer_rc -layer $layer -resistance $::nothing -capacitance [expr {$layer eq $metal ? 1e-3 : $::nothing}]
  }
  foreach layer $::cuts {
    set_layer_rc -via $layer -resistance [expr {$layer eq $cut ? 1e-3 : $::nothing}]
  }
}

# Placement estimates
set_unit_rc {} {}
set_wire_rc -signal -resistance 1e-3 -capacitance 1e-3
set_wire_rc -clock -resistance 1e-3 -capacitance 1e-3
estimate_parasitics -placement -spef_file $out/steiner.spef

# Global route estimates, one metal and the cut below it at a time
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -congestion_iterations 100
foreach metal {Metal2 Metal3 Metal4 Metal5} cut {Via1 Via2 Via3 Via4} {
  set_unit_rc $metal $cut
  estimate_parasitics -global_routing -spef_file $out/global_$metal.spef
}
puts "rc_lengths: wrote [file normalize $out]"
