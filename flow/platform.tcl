# Kit views

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macros {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

# Read the layouts
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Read the slow corner
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

set_thread_count 8

# Read constraints and stop on a pattern that matches nothing
proc read_constraints {mode} {
  tee -quiet -variable log "read_sdc constraints/barometer_$mode.sdc"
  puts -nonewline $log
  if {[regexp {\[(WARNING|ERROR) STA-\d+\][^\n]*} $log problem]} {
    error "constraints: $mode: $problem"
  }
  puts "constraints: $mode read without warnings"
}

# Stop on an unconstrained endpoint
proc check_constrained {mode} {
  tee -quiet -variable log "check_setup -verbose -unconstrained_endpoints"
  puts -nonewline $log
  if {[string match "*unconstrained endpoint*" $log]} {
    error "constraints: $mode leaves endpoints unconstrained"
  }
  puts "constraints: $mode has no unconstrained endpoint"
}
