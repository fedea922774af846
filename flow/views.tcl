# Hand-off views

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set views $::env(VIEWS_DIR)
set step $::env(STEP)
set_thread_count 4

# Read one corner
# A timing view written with several corners loaded takes the slow
# corner's clock-to-output at the fast one, so each corner has a session.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set cells [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set srams [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cells.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$srams.lib
}
read_db $::env(INPUT_DB)
source flow/rc.tcl
apply_fitted_rc $corner

if {$step eq "netlist"} {
  # Write the netlist with supply pins
  write_verilog -include_pwr_gnd $views/barometer_pg.v
  puts "views: wrote barometer_pg.v"
}

if {$step eq "sdc"} {
  # Write the mode's constraints as the final stage writes final.sdc
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $views/barometer_$::env(MODE).sdc
  puts "views: wrote barometer_$::env(MODE).sdc"
}

if {$step eq "abstract"} {
  # Write the abstract
  set lef $views/barometer.lef
  write_abstract_lef -bloat_occupied_layers $lef

  # Collect the supply pins on TopMetal1
  set stream [open $lef]
  set text [read $stream]
  close $stream
  regexp {SIZE ([0-9.]+) BY ([0-9.]+) ;} $text -> width height
  set stripes {}
  foreach supply {VDD VSS} {
    regexp "\n  PIN $supply\n(.*?)\n  END $supply\n" $text -> pin
    set layer ""
    foreach line [split $pin "\n"] {
      regexp {LAYER (\S+) ;} $line -> layer
      if {$layer eq "TopMetal1" && [regexp {RECT +([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ;} $line -> x1 y1 x2 y2]} {
        lappend stripes [list $x1 $y1 $x2 $y2]
      }
    }
  }
  set stripes [lsort -real -index 0 $stripes]

  # Obstruct Metal1 to Metal5 over the whole outline
  # write_abstract_lef leaves a strip along the west edge open and obstructs
  # all of TopMetal1, the supply pins included, so its obstructions are
  # replaced.
  set obstruction "  OBS\n"
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    append obstruction "    LAYER $layer ;\n     RECT  0 0 $width $height ;\n"
  }

  # Obstruct TopMetal1 everywhere but on the supply pins
  append obstruction "    LAYER TopMetal1 ;\n"
  set west 0
  foreach stripe $stripes {
    lassign $stripe x1 y1 x2 y2
    if {$x1 > $west} {
      append obstruction "     RECT  $west 0 $x1 $height ;\n"
    }
    if {$y1 > 0} {
      append obstruction "     RECT  $x1 0 $x2 $y1 ;\n"
    }
    if {$y2 < $height} {
      append obstruction "     RECT  $x1 $y2 $x2 $height ;\n"
    }
    set west $x2
  }
  if {$west < $width} {
    append obstruction "     RECT  $west 0 $width $height ;\n"
  }
  append obstruction "  END\n"

  # Replace the obstructions
  if {![regsub {  OBS\n.*?  END\n} $text $obstruction text]} {
    error "views: no obstructions in the abstract"
  }
  set stream [open $lef w]
  puts -nonewline $stream $text
  close $stream
  puts "views: wrote barometer.lef with [llength $stripes] supply stripes on TopMetal1"
}

if {$step eq "lib"} {
  set mode $::env(MODE)

  # Skip the ports' driving cells
  # write_timing_model adds a driving cell's delay to every arc of the view,
  # the clock ports' too.
  rename set_driving_cell set_driving_cell_kept
  proc set_driving_cell {args} {}

  # Give each generated clock its source port as a second pin
  # write_timing_model writes arcs only against a clock with a port among
  # its pins, and the shift clocks start inside the block. Their arcs then
  # count from the scan_clk edge that starts the group clock's edge.
  rename create_generated_clock create_generated_clock_kept
  proc create_generated_clock {args} {
    set source [lindex $args [lsearch -exact $args -source]+1]
    create_generated_clock_kept -add {*}[lrange $args 0 end-1] [concat [lindex $args end] $source]
  }

  # Read the mode's constraints and the corner's parasitics
  read_sdc $views/barometer_$mode.sdc
  foreach command {set_driving_cell create_generated_clock} {
    rename $command {}
    rename ${command}_kept $command
  }
  read_spef $views/barometer_$corner.spef

  # Write the timing view
  set lib $views/barometer_${mode}_$corner.lib
  write_timing_model -library_name barometer_${mode}_$corner -cell_name barometer $lib

  # Give the cell the outline's area
  # The writer gives a smaller area than the die's and leaves out the
  # statement's semicolon, which stricter Liberty readers reject.
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set area [format %.3f [expr {double([$die dx]) * [$die dy] / $units / $units}]]
  set stream [open $lib]
  set text [read $stream]
  close $stream
  if {![regsub {\n(\s*)area : [0-9.]+ *\n} $text "\n\\1area : $area ;\n" text]} {
    error "views: no area in $lib"
  }
  set stream [open $lib w]
  puts -nonewline $stream $text
  close $stream
  puts "views: wrote barometer_${mode}_$corner.lib"
}
