# Time one routed database in func mode at the slow corner, on one kind of parasitics
#
# INPUT_DB: the routed database; RC_FILE: the wire resistance and capacitance
# (the platform's setRC.tcl, or the fit, whose slow corner is applied);
# PARASITICS: placement (the placement estimates), global_route (estimates
# on a fresh global route with the route stage's layer adjustments) or the
# path of a SPEF; LIBERTY: kit (the kit's standard-cell Liberty) or flow (the
# one that the flow and the sign-off command read). The parasitics come
# before the constraints, as in the sign-off command, so that the port
# budgets count from the mean clock arrival on these parasitics.

set parasitics $::env(PARASITICS)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macros {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set cells [dict get [list kit $kit/sg13g2_stdcell/lib flow $platform/lib] $::env(LIBERTY)]
read_liberty $cells/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
set_thread_count 8
read_db $::env(INPUT_DB)
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

source $::env(RC_FILE)
if {[info procs apply_fitted_rc] ne ""} {
  apply_fitted_rc slow
}

if {$parasitics eq "placement"} {
  estimate_parasitics -placement
} elseif {$parasitics eq "global_route"} {
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15
  global_route -congestion_iterations 100
  estimate_parasitics -global_routing
} else {
  read_spef $parasitics
}

set ::clock_tree_built 1
read_sdc constraints/barometer_func.sdc
set_propagated_clock [all_clocks]

set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set out [open $::env(REPORT) w]
set line "rc_compare: [file tail $::env(INPUT_DB)] $::env(LIBERTY) Liberty, [file tail $::env(RC_FILE)], [file tail $parasitics]: WNS [format %.3f $wns] ns, TNS [format %.1f $tns] ns"
puts $line
puts $out $line
tee -quiet -variable path "report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3"
puts $out $path
close $out

# Slack at each endpoint of the 5,000 worst, for the comparison of endpoints
set ends [open $::env(REPORT).ends w]
foreach end [sta::find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
  puts $ends "[get_full_name [$end pin]] [format %.4f [expr {[$end slack] * 1e9}]]"
}
close $ends
