# Metal-only ECO on the routed database

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set changes $::env(CHANGES)
set_thread_count $::env(THREADS)

proc log {text} {
  puts "metal_eco: $text"
}

proc refuse {number text} {
  error "metal_eco: $::changes line $number: $text"
}

# Read the change list
# Each line is one edit: net NAME, connect INSTANCE PIN NET or
# disconnect INSTANCE PIN. Any other keyword is refused, since no cell may be
# added, removed, moved or resized.
set fields {net 2 connect 4 disconnect 3}
set edits {}
set stream [open $changes]
set number 0
foreach line [split [read $stream] "\n"] {
  incr number
  set words [regexp -all -inline {\S+} [lindex [split $line "#"] 0]]
  if {![llength $words]} continue
  set keyword [lindex $words 0]
  if {![dict exists $fields $keyword]} {
    refuse $number "'$keyword' is not a metal-only edit, only net, connect and disconnect are allowed"
  }
  if {[llength $words] != [dict get $fields $keyword]} {
    refuse $number "$keyword takes [expr {[dict get $fields $keyword] - 1}] names, found '[join [lrange $words 1 end]]'"
  }
  lappend edits [list $number {*}$words]
}
close $stream
if {![llength $edits]} {
  error "metal_eco: $changes holds no edit"
}
log "read [llength $edits] edits from $changes"

# Read the routed database
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_db $::env(INPUT_DB)
source flow/rc.tcl
apply_fitted_rc slow

# Route as the detailed routing stage does
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set block [ord::get_db_block]

# Record every cell
proc cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $cells
}

# Record every net's wiring
# The wire encoding serves, since the router writes a net that it leaves
# alone in the same order.
proc wiring {block} {
  set wires {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [set wire [$net getWire]] eq "NULL"} continue
    set codes {}
    set length [$wire length]
    for {set index 0} {$index < $length} {incr index} {
      lappend codes [$wire getOpcode $index] [$wire getData $index]
    }
    dict set wires [$net getName] $codes
  }
  return $wires
}

set cells_before [cells $block]
set wires_before [wiring $block]

# Find a pin that the list may reconnect
# Of the dont_touch cells, only spares may be edited. odb refuses to change
# the nets of a dont_touch instance, so a spare's flag is cleared for the
# edit and set again after it, which keeps later stages from resizing a used
# spare.
proc find_pin {number name pin} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    refuse $number "no instance $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    refuse $number "$name ([[$inst getMaster] getName]) has no pin $pin"
  }
  if {[$iterm getSigType] in {POWER GROUND}} {
    refuse $number "$name/$pin is a supply pin"
  }
  if {[$inst isDoNotTouch] && ![string match spare_* $name]} {
    refuse $number "$name is dont_touch and no spare"
  }
  return $iterm
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Apply the edits
global_route -start_incremental
set touched_nets {}
set removed_nets {}
set touched_pins {}
set spares {}
foreach edit $edits {
  lassign $edit number keyword first second third
  if {$keyword eq "net"} {
    if {[$block findNet $first] ne "NULL"} {
      refuse $number "net $first exists already"
    }
    dict set touched_nets $first [odb::dbNet_create $block $first]
    log "line $number: new net $first"
    continue
  }

  set iterm [find_pin $number $first $second]
  set inst [$iterm getInst]
  set old [$iterm getNet]
  if {[string match spare_* $first] && ![dict exists $spares $first]} {
    dict set spares $first [$inst isDoNotTouch]
    $inst setDoNotTouch 0
  }

  # Take the pin off its net
  # A spare input leaves its tie net first, so that it is never on both.
  if {$old ne "NULL"} {
    if {$keyword eq "connect" && [$old getName] eq $third} {
      refuse $number "[pin_name $iterm] is on $third already"
    }
    $iterm disconnect
    dict set touched_nets [$old getName] $old
  } elseif {$keyword eq "disconnect"} {
    refuse $number "[pin_name $iterm] is on no net"
  }
  set from [expr {$old eq "NULL" ? "no net" : [$old getName]}]
  lappend touched_pins $iterm

  if {$keyword eq "disconnect"} {
    log "line $number: [pin_name $iterm] off $from"
    continue
  }

  set net [$block findNet $third]
  if {$net eq "NULL"} {
    refuse $number "no net $third"
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    refuse $number "$third is a supply net"
  }
  $iterm connect $net
  dict set touched_nets $third $net
  log "line $number: [pin_name $iterm] from $from to $third"
}

# Set the spares' dont_touch again
dict for {name flag} $spares {
  [$block findInst $name] setDoNotTouch $flag
}

# Remove spare tie nets left without a load
# A tie cell whose eight inputs all went to the fix keeps no net, as an unused
# spare output, so that no net is driven without a load. Its dont_touch is
# cleared for the edit and set again, as for the spares above.
foreach name [dict keys $touched_nets] {
  set net [dict get $touched_nets $name]
  if {![regexp {^spare_\d+_low_\d+$} $name]} continue
  set loads [lsearch -all -inline -not -exact [lmap iterm [$net getITerms] {$iterm getIoType}] OUTPUT]
  if {[llength $loads] || [llength [$net getBTerms]]} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set flag [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $inst setDoNotTouch $flag
  }
  if {[set wire [$net getWire]] ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  odb::dbNet_destroy $net
  dict unset touched_nets $name
  lappend removed_nets $name
  log "tie net $name has no load left and is removed"
}

# Check the edited netlist
# Every input that the list touched ends on a net, and every touched net
# has exactly one driver, a cell output or an input port.
foreach iterm $touched_pins {
  if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] eq "NULL"} {
    error "metal_eco: [pin_name $iterm] is left open"
  }
}
dict for {name net} $touched_nets {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] in {OUTPUT INOUT}} { incr drivers } else { incr loads }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} { incr drivers } else { incr loads }
  }
  if {$drivers != 1} {
    error "metal_eco: net $name has $drivers drivers after the edits"
  }
  if {!$loads} {
    error "metal_eco: net $name drives nothing after the edits"
  }
}

# Reroute the touched nets
foreach net [dict values $touched_nets] {
  if {[set wire [$net getWire]] ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
log "[dict size $touched_nets] nets touched, [llength $touched_pins] pins reconnected, wires removed"
global_route -end_incremental
set report $::env(REPORT_DIR)/metal_eco_drc.rpt
detailed_route -output_drc $report -droute_end_iter 40 -verbose 1
set stream [open $report]
set violations [regexp -all {violation type} [read $stream]]
close $stream
if {$violations} {
  error "metal_eco: $violations routing violations left, see $report"
}

# Count the nets whose wiring changed
# The router may also reroute untouched neighbours around the new wires.
set wires_after [wiring $block]
set neighbours 0
dict for {name figures} $wires_after {
  if {[dict exists $touched_nets $name]} continue
  if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $figures} {
    incr neighbours
  }
}
log "[expr {[dict size $touched_nets] + $neighbours}] nets rerouted: [dict size $touched_nets] from the list and $neighbours neighbours, [llength $removed_nets] tie nets removed"

# Check antennas
# A diode would be a new cell, so any violation ends the metal-only ECO.
set antennas [check_antennas -report_file $::env(REPORT_DIR)/metal_eco_antenna.rpt]
if {$antennas} {
  error "metal_eco: $antennas antenna violations, see $::env(REPORT_DIR)/metal_eco_antenna.rpt"
}

# Hold every cell where it was
set cells_after [cells $block]
set changed {}
dict for {name figures} $cells_before {
  if {![dict exists $cells_after $name] || [dict get $cells_after $name] ne $figures} {
    lappend changed $name
  }
}
dict for {name figures} $cells_after {
  if {![dict exists $cells_before $name]} {
    lappend changed $name
  }
}
if {[llength $changed]} {
  error "metal_eco: [llength $changed] cells added, removed, moved or resized, first [lrange $changed 0 4]"
}
log "all [dict size $cells_after] cells as they were"

# Write the views and the database
# The fill stays as it was. The database is written last, so that a failed
# view leaves no database behind.
set stem [file rootname $::env(OUTPUT_DB)]
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
write_def $stem.def
write_verilog $stem.v
write_sdc -no_timestamp $stem.sdc
write_db $::env(OUTPUT_DB)
log "wrote $stem.def, $stem.v, $stem.sdc and $::env(OUTPUT_DB)"
