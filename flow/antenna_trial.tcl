# Trial: antenna diodes on the gates that the strict antenna reading flags
#
# Not part of the flow. Reads the final database, places one sg13g2_antennanp
# beside each listed sink pin, joins it to the pin's net, reroutes only those
# nets and writes the result into TRIAL_DIR, for the strict reading and the
# sign-off command's routing and antenna checks to judge.

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set out $::env(TRIAL_DIR)
set_thread_count 8

proc log {text} {
  puts "antenna_trial: $text"
}

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_db $::env(INPUT_DB)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set diode [[ord::get_db] findMaster sg13g2_antennanp]

# The sink pins of run 24's strict reading
# (the flop's name holds backslashes, so each entry is built with list)
set sinks [list \
  [list u_icache_data0.u_macro {A_ADDR[1]}] \
  [list u_icache_data0.u_macro {A_ADDR[5]}] \
  [list u_icache_tag0.u_macro {A_ADDR[7]}] \
  [list u_dcache_data0.u_macro {A_ADDR[7]}] \
  [list {u_register_file0.g_row\[22\].stored\[30\]$_DFF_P_} CLK]]

remove_fillers
global_route -start_incremental
set nets {}
set count 0
foreach sink $sinks {
  lassign $sink name pin
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "antenna_trial: no instance $name"
  }
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] ok x y
  if {[[$inst getMaster] isBlock]} {
    # below the macro's pin edge, in the first rows
    set y [expr {[[$inst getBBox] yMin] - 8 * $units}]
  }
  set cell [odb::dbInst_create $block $diode antenna_trial_$count]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  lappend nets $net
  log "diode antenna_trial_$count on [$net getName] beside $name/$pin at ([expr {$x / double($units)}], [expr {$y / double($units)}])"
  incr count
}

# Legalize only the diodes
set locked {}
foreach inst [$block getInsts] {
  if {[string match antenna_trial_* [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Reroute the five nets
foreach net $nets {
  if {[set wire [$net getWire]] ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $out/trial_drc.rpt -droute_end_iter 40 -verbose 1
check_antennas -report_file $out/trial_antenna.rpt
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
report_worst_slack -max
report_worst_slack -min

write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
write_sdc -no_timestamp $out/final.sdc
log "wrote $out/final.odb with $count diodes"
