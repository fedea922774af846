# Macro output loads

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set_thread_count 8

proc log {text} {
  puts "macro_loads: $text"
}

# Read the slow corner and its sign-off extraction
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_db $::env(INPUT_DB)
read_spef $::env(SPEF)
source flow/rc.tcl
apply_fitted_rc slow
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set block [ord::get_db_block]

# Find the macro outputs above 90% of their limit
# Each SRAM output allows 64 fF at the slow corner.
set limit 0.064
set heavy {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
    tee -quiet -variable report "report_net -digits 5 [get_full_name [get_nets [$net getName]]]"
    if {![regexp {Total capacitance:\s+([0-9.]+)} $report -> load]} {
      error "macro_loads: no capacitance read for [$net getName]"
    }
    if {$load > 0.9 * $limit} {
      lappend heavy $iterm $net $load
    }
  }
}
log "[expr {[llength $heavy] / 3}] macro outputs above [format %.1f [expr {0.9 * $limit * 1000}]] fF"

# Keep the layout as it is without one
# The database is copied rather than written again, so that the later stages
# read the very bytes of the timing ECO.
if {![llength $heavy]} {
  exec cp $::env(INPUT_DB) $::env(OUTPUT_DB)
  exit
}

# Buffer each beside its macro
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
global_route -start_incremental
set count 0
set nets {}
foreach {iterm net load} $heavy {
  lassign [$iterm getAvgXY] ok x y
  set name [$net getName]
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets $name] -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0 - 10}]] \
    -buffer_name eco_drive_$count -net_name eco_drive_$count
  lappend nets $net
  log "$name: [format %.2f [expr {$load * 1000}]] fF on [[$iterm getInst] getName]/[[$iterm getMTerm] getName], buffered"
  incr count
}

# Legalize only the new buffers
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Reroute the buffered nets
foreach net $nets {
  if {[set wire [$net getWire]] ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set report $::env(REPORT_DIR)/macro_loads_drc.rpt
detailed_route -output_drc $report -droute_end_iter 40 -verbose 1
set stream [open $report]
set violations [regexp -all {violation type} [read $stream]]
close $stream
if {$violations} {
  error "macro_loads: $violations routing violations left, see $report"
}
check_antennas -report_file $::env(REPORT_DIR)/macro_loads_antenna.rpt

# Fill the rows again
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
write_db $::env(OUTPUT_DB)
log "wrote $::env(OUTPUT_DB) with $count buffers"
