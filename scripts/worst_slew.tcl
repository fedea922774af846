# Report the slowest transitions of a layout in one mode and corner
#
# INPUT_DB, SPEF (the sign-off extraction of the corner), MODE, CORNER
# (slow, typ or fast). Reads the views as the sign-off command does, then
# sets every pin's limit to 1 ps, so that the electrical report sorts every
# pin by its transition, and prints the five slowest data pins and the
# slowest clock pin. A report without a pin fails.

source [file join [file dirname [info script]] read_views.tcl]

set clock_pins {}
foreach pin [get_pins -hierarchical *] {
  if {[sta::is_clock $pin]} { dict set clock_pins [get_full_name $pin] 1 }
}
set_max_transition 0.001 [current_design]
tee -quiet -variable report "report_check_types -max_slew -violators -digits 4"
set data 0
set clock ""
foreach line [split $report "\n"] {
  if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} continue
  if {[dict exists $clock_pins $pin]} {
    if {$clock eq ""} { set clock "worst_slew: $::env(MODE) $corner clock pin $pin [format %.3f $slew] ns" }
    continue
  }
  if {$data < 5} {
    puts "worst_slew: $::env(MODE) $corner data pin $pin [format %.3f $slew] ns"
  }
  incr data
}
if {$data == 0 || $clock eq ""} {
  error "worst_slew: no pin read from the electrical report"
}
puts $clock
