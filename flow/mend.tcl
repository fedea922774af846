# Last ECO on the routed database: resize cells and add spare clusters
#
# MEND_LIST holds one change a line:
#   INSTANCE MASTER NEW_MASTER   resize a cell, which keeps its pins' nets
#   spare NUMBER X_UM Y_UM       add spare cluster NUMBER around a point
# Only the resized and added cells are legalized, and only their nets are
# routed; the stage stops on any routing violation left, and on a cell that
# is missing or has another master, so that a list never applies to a
# layout that it was not written for. An added cluster has the cells, ties
# and status of the spare stage's (flow/spares.tcl).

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
set clusters {}
foreach line [split [read $stream] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[lindex $line 0] eq "spare" && [llength $line] == 4} {
    lappend clusters [lrange $line 1 end]
  } elseif {[llength $line] == 3} {
    lappend changes $line
  } else {
    error "mend: a line of $::env(MEND_LIST) is neither a resize nor a spare cluster: $line"
  }
}
close $stream
if {![llength $changes] && ![llength $clusters]} {
  error "mend: $::env(MEND_LIST) lists no change"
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

# Add the spare clusters
# The kinds, rows and ties are the spare stage's: three rows around the
# point, every input tied low by one of three tie cells, at most eight pins
# to a tie.
set kinds {
  {0 flop sg13g2_dfrbpq_1} {0 nand2_0 sg13g2_nand2_1} {0 nand2_1 sg13g2_nand2_1}
  {1 nor2_0 sg13g2_nor2_1} {1 nor2_1 sg13g2_nor2_1} {1 a21oi sg13g2_a21oi_1} {1 o21ai sg13g2_o21ai_1}
  {1 mux2 sg13g2_mux2_1} {1 tie_0 sg13g2_tielo}
  {2 inv_0 sg13g2_inv_2} {2 inv_1 sg13g2_inv_2} {2 buf sg13g2_buf_4} {2 delay sg13g2_dlygate4sd1_1}
  {2 tie_1 sg13g2_tielo} {2 tie_2 sg13g2_tielo}
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spares {}
foreach cluster $clusters {
  lassign $cluster number x_um y_um
  if {[$block findInst spare_${number}_flop] ne "NULL"} {
    error "mend: spare cluster $number is already in the layout"
  }
  set x [expr {round($x_um * $units)}]
  set y [expr {round($y_um * $units)}]
  set inputs {}
  set ties {}
  set offsets {0 0 0}
  set members {}
  foreach kind $kinds {
    lassign $kind row suffix master_name
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master spare_${number}_$suffix]
    $inst setLocation [expr {$x - 8 * $units + [lindex $offsets $row]}] [expr {$y + ($row - 1) * $row_height}]
    $inst setPlacementStatus PLACED
    lset offsets $row [expr {[lindex $offsets $row] + [$master getWidth]}]
    lappend members $inst
    if {[string match tie_* $suffix]} {
      lappend ties $inst
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { lappend inputs $iterm }
    }
  }
  if {[llength $inputs] > 8 * [llength $ties]} {
    error "mend: cluster $number has [llength $inputs] inputs for [llength $ties] tie cells"
  }
  foreach tie $ties index {0 1 2} {
    set net [odb::dbNet_create $block spare_${number}_low_$index]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $inputs [expr {$index * 8}] [expr {($index + 1) * 8 - 1}]] {
      $iterm connect $net
    }
    lappend nets $net
  }
  lappend spares $number $members
  log "spare cluster $number: [llength $members] cells around ($x_um, $y_um) um"
}
log "[llength $nets] nets to route: [lsort [lmap net $nets {$net getName}]]"

# Legalize the resized and added cells, route their nets and fill again
# The fill stage's global_connect joins the added cells to the supplies
# before dont_touch is set, since global_connect skips dont_touch cells.
finish_patch $before $nets mend
foreach change $changes {
  lassign $change name
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  log "$name [[$inst getMaster] getName] at ([expr {$x / double($units)}], [expr {$y / double($units)}])"
}

# Fix the added spares in place, as the spare stage does
foreach {number members} $spares {
  set edges {}
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        error "mend: [$inst getName]/[[$iterm getMTerm] getName] is not on a supply"
      }
    }
    $inst setPlacementStatus FIRM
    if {![string match *_flop [$inst getName]]} { $inst setDoNotTouch 1 }
    set box [$inst getBBox]
    lappend edges [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  set width [expr {([tcl::mathfunc::max {*}[lmap {a b c d} $edges { set c }]] - [tcl::mathfunc::min {*}[lmap {a b c d} $edges { set a }]]) / double($units)}]
  set height [expr {([tcl::mathfunc::max {*}[lmap {a b c d} $edges { set d }]] - [tcl::mathfunc::min {*}[lmap {a b c d} $edges { set b }]]) / double($units)}]
  log "spare cluster $number spans [format %.1f $width] x [format %.1f $height] um"
  if {max($width, $height) > 40} {
    error "mend: spare cluster $number spreads over more than 40 um after legalization"
  }
}
write_db $::env(OUTPUT_DB)
log "wrote $::env(OUTPUT_DB) with [llength $changes] cells resized and [llength $clusters] spare clusters added"
