# Timing view and abstract of snowbell for hand-off, one corner a session

set corner $::env(VIEW_CORNER)
set results $::env(RESULTS_DIR)
set partition $::env(PARTITION_VIEWS)
set stdcells [dict create \
  slow sg13g2_stdcell_slow_1p08V_125C.lib \
  fast sg13g2_stdcell_fast_1p32V_m40C.lib \
  typ sg13g2_stdcell_typ_1p20V_25C.lib]
set banks [dict create slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C]

read_liberty $::env(PLATFORM_DIR)/lib/[dict get $stdcells $corner]
read_liberty $::env(KIT_SRAM)/lib/$::env(BANK_MACRO)_[dict get $banks $corner].lib
read_liberty $partition/chan_group_$corner.lib
read_db $results/6_final.odb

# Functional constraints with the tree in place
set ::clock_tree_built 1
read_sdc constraints/snowbell/func.sdc
if {[info exists ::env(LAYER_PARASITICS_FILE)]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

write_timing_model -library_name snowbell_$corner -cell_name snowbell $results/snowbell_$corner.lib
if {$corner eq "slow"} {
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
}
