# Barometer placed timing

source flow/platform.tcl
set build $::env(BUILD_DIR)
set mode $::env(MODE)
read_db $build/3_place.odb
read_constraints $mode
source flow/rc.tcl
apply_fitted_rc slow
estimate_parasitics -placement
check_constrained $mode

# Report the worst paths
set reports $build/reports
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 3 > $reports/${mode}_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -digits 3 > $reports/${mode}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${mode}_electrical.rpt

# List the worst endpoints
report_checks -path_delay max -group_path_count 30 -sort_by_slack -format end > $reports/${mode}_endpoints.rpt

# Summarize
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]
set slews [sta::max_slew_violation_count]
set caps [sta::max_capacitance_violation_count]
set fanouts [sta::max_fanout_violation_count]
puts [format "timing: %s setup WNS %.3f ns, TNS %.2f ns, hold WNS %.3f ns" $mode $wns $tns $hold]
puts "timing: $mode has $slews slew, $caps capacitance and $fanouts fanout violations"
set summary [open $reports/${mode}_summary.txt w]
puts $summary [format "mode %s\nsetup_wns_ns %.3f\nsetup_tns_ns %.2f\nhold_wns_ns %.3f" $mode $wns $tns $hold]
puts $summary "max_slew_violations $slews\nmax_capacitance_violations $caps\nmax_fanout_violations $fanouts"
close $summary
