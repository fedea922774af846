# Report the time that a flop sampling an asynchronous signal has to resolve
#
# INPUT_DB, SPEF (the sign-off extraction of the corner), CORNER (slow, typ
# or fast) and FLOP (the instance). Reads the views as the sign-off command
# does, in func mode, and prints the worst setup slack of the paths that start
# at the flop: the time by which a late, metastable output may still settle
# before any load samples it. A flop with no timed path fails.

set ::env(MODE) func
source [file join [file dirname [info script]] read_views.tcl]

set flop [get_cells $::env(FLOP)]
if {[llength $flop] != 1} {
  error "resolution_time: no instance $::env(FLOP)"
}
set clock_pins [get_pins -of_objects $flop -filter "is_clock"]
set paths [find_timing_paths -from $clock_pins -path_delay max -group_path_count 1000 -endpoint_path_count 1]
if {[llength $paths] == 0} {
  error "resolution_time: no timed path from $::env(FLOP)"
}
set worst [lindex $paths 0]
set ends [llength $paths]
puts [format "resolution_time: func %s %s %.3f ns to %s, %d endpoints, period %.3f ns" $corner $::env(FLOP) \
        [expr {[$worst slack] * 1e9}] [get_full_name [$worst pin]] $ends \
        [expr {[get_property [get_clocks clk] period]}]]
