# Last timing ECO on the routed database: resize the cells of a change list
#
# MEND_LIST names one cell a line: instance, its master in the layout, the
# master to take. Each cell keeps its pins' nets. Only the resized cells are
# legalized, and only their nets are rerouted; the stage stops on any
# routing violation left, and on a cell that is missing or has another
# master, so that a list never applies to a layout that it was not written
# for.

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set_thread_count 8

proc log {text} {
  puts "mend: $text"
}

read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_db $::env(INPUT_DB)

# Read the change list
set stream [open $::env(MEND_LIST)]
set changes {}
foreach line [split [read $stream] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[llength $line] != 3} {
    error "mend: a line of $::env(MEND_LIST) is not instance, master, new master: $line"
  }
  lappend changes $line
}
close $stream
if {![llength $changes]} {
  error "mend: $::env(MEND_LIST) lists no cell"
}

# Route as the detailed routing stage does
source flow/rc.tcl
apply_fitted_rc slow
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

# Resize the listed cells
source flow/patch.tcl
remove_fill
set before [cell_masters]
global_route -start_incremental
set nets {}
foreach change $changes {
  lassign $change name old new
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "mend: no cell $name in the layout"
  }
  set master [[$inst getMaster] getName]
  if {$master ne $old} {
    error "mend: $name is a $master, not a $old"
  }
  set target [$db findMaster $new]
  if {$target eq "NULL"} {
    error "mend: no master $new"
  }
  if {[$inst isDoNotTouch]} {
    error "mend: $name is dont_touch"
  }
  $inst swapMaster $target
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && $net ni $nets} {
      lappend nets $net
    }
  }
  log "$name: $old to $new"
}
log "[llength $nets] nets to reroute: [lsort [lmap net $nets {$net getName}]]"

# Legalize the resized cells, reroute their nets and fill again
finish_patch $before $nets mend
foreach change $changes {
  lassign $change name
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  log "$name [[$inst getMaster] getName] at ([expr {$x / double($units)}], [expr {$y / double($units)}])"
}
write_db $::env(OUTPUT_DB)
log "wrote $::env(OUTPUT_DB) with [llength $changes] cells resized"
