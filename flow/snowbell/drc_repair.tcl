# Detailed-route repair of the routed top
#
# The route stage bounds the detailed router's iterations (DETAILED_ROUTE_END_ITERATION) so that it
# ends in a known time. This stage goes on from its routed database: the detailed router starts
# again on the wires as they stand and works on the violations left, the antenna repair puts in
# diodes where check_antennas finds a violation and routes their nets, and the fillers go back in.
#
# Environment: REPAIR_INPUT (5_2_route.odb, before fillers) and REPAIR_OUTPUT, REPAIR_ITERATIONS
# (the detailed router's last iteration), REPAIR_REPORT (the router's DRC report), PLATFORM_DIR,
# KIT_SRAM, BANK_MACRO, PARTITION_VIEWS, FILL_CELLS.
define_corners slow fast
read_liberty -corner slow $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner slow $::env(KIT_SRAM)/lib/$::env(BANK_MACRO)_slow_1p08V_125C.lib
read_liberty -corner fast $::env(KIT_SRAM)/lib/$::env(BANK_MACRO)_fast_1p32V_m55C.lib
read_liberty -corner slow $::env(PARTITION_VIEWS)/chan_group_slow.lib
read_liberty -corner fast $::env(PARTITION_VIEWS)/chan_group_fast.lib
read_db $::env(REPAIR_INPUT)
set ::clock_tree_built 1
read_sdc constraints/snowbell/flow.sdc
set_propagated_clock [all_clocks]

set routed_drc [file rootname $::env(REPAIR_REPORT)]
detailed_route -droute_end_iter $::env(REPAIR_ITERATIONS) -verbose 1 -drc_report_iter_step 5 \
  -output_drc $::env(REPAIR_REPORT)
puts "repair: detailed route done"
if {[repair_antennas]} {
  detailed_route -droute_end_iter $::env(REPAIR_ITERATIONS) -verbose 1 \
    -output_drc ${routed_drc}_antenna.rpt
}
check_antennas -report_file ${routed_drc}_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(REPAIR_OUTPUT)
