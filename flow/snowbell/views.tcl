# Abstract of snowbell for hand-off, with the antenna figures of its pins. The timing views are
# written from sign-off's netlist and parasitics, one corner a session (flow/common/timing_view.tcl).

set results $::env(RESULTS_DIR)
read_db $results/6_final.odb

write_abstract_lef -bloat_occupied_layers $results/snowbell_bare.lef
set input [open $results/snowbell_bare.lef]
set text [read $input]
close $input

# Antenna figures of the pins
source flow/common/antenna_lef.tcl
set text [add_antenna_figures [ord::get_db_block] $text $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $results/snowbell_antenna.txt snowbell]
set output [open $results/snowbell.lef w]
puts -nonewline $output $text
close $output
puts "views: abstract written"
