# Pass time-out term on spare cells

yosys -import

set build $::env(ECO_DIR)
set sources $::env(ECO_SOURCES)
set cells $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set spare_kinds {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_mux2_1 sg13g2_inv_2 sg13g2_buf_4}

# Elaborate the patched scheduler
read_slang --top test_scheduler $sources/rtl/barometer_pkg.sv $sources/rtl/test_scheduler.sv
hierarchy -check -top test_scheduler
yosys proc
flatten
opt_clean

# Cut the time-out term at the registers
# The cone of pass_timed_out stops at flop outputs, so its inputs are the
# pass length count alone.
select -set term w:pass_timed_out %ci*:-\$adff,\$adffe,\$dff,\$dffe,\$sdff,\$sdffe,\$aldff
submod -name timeout_term @term
hierarchy -top timeout_term

# Join the term to the release's next state of core_fault
# In the patched RTL the time-out sets core_fault after every other
# assignment, so the new next state is the old one ORed with the term.
read_verilog -sv [file join [file dirname [info script]] eco_join.sv]
hierarchy -top eco_join
synth -top eco_join

# Map onto the cell kinds that a spare cluster holds
# ABC needs a buffer in its library, so the spare buf_4 stays in it.
set dont_use {}
set stream [open $cells]
foreach {match name} [regexp -all -inline {cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} [read $stream]] {
  if {$name ni $spare_kinds} {
    lappend dont_use -dont_use $name
  }
}
close $stream
# The term and the join are mapped apart, so that the term's gates sit by
# the count and one net carries the term to the join at core_fault.
abc -liberty $cells {*}$dont_use
flatten
opt_clean -purge
tee -o $build/reports/term_cells.txt stat
write_verilog -noattr -noexpr $build/term.v
puts "eco_term: wrote $build/term.v"
