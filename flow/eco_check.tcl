# the routed and extracted eco variant against the routed design it started from
# The baseline is the first probe of eco.tcl, on the base variant's 6_final and its extraction.
source flow/lib.tcl
source flow/eco_lib.tcl

set work $::env(RESULTS_DIR)
lassign [yerres::eco_read_probe 0] before
close [open $work/eco_touched_final.txt w]
lassign [yerres::eco_probe final $work/6_final.odb $work/6_final.spef $work/eco_touched_final.txt] after
set table [yerres::eco_table "eco: routed and extracted, base against eco" $before $after]
set worse [yerres::eco_worse $before $after]
set stream [open $::env(REPORTS_DIR)/eco_timing.txt w]
puts $stream $table
if { [llength $worse] > 0 } {
  puts $stream "worse: [join $worse {, }]"
}
close $stream
puts $table
if { [llength $worse] > 0 } {
  puts "eco: FAIL, worse in [join $worse {, }]"
  exit 1
}
puts "eco: PASS, no mode and corner lost setup or hold slack below its repair margin"
