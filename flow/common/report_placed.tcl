# Slack of a placed level at both corners, functional mode, ideal clocks

# Environment: REPORT_DB, REPORT_SDC, PLATFORM_DIR and, for the top, KIT_SRAM, BANK_MACRO and
# PARTITION_VIEWS.
define_corners slow fast
read_liberty -corner slow $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
if {[info exists ::env(PARTITION_VIEWS)]} {
  read_liberty -corner slow $::env(KIT_SRAM)/lib/$::env(BANK_MACRO)_slow_1p08V_125C.lib
  read_liberty -corner fast $::env(KIT_SRAM)/lib/$::env(BANK_MACRO)_fast_1p32V_m55C.lib
  read_liberty -corner slow $::env(PARTITION_VIEWS)/chan_group_slow.lib
  read_liberty -corner fast $::env(PARTITION_VIEWS)/chan_group_fast.lib
}
read_db $::env(REPORT_DB)
read_sdc $::env(REPORT_SDC)
if {[info exists ::env(LAYER_PARASITICS_FILE)]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
estimate_parasitics -placement

proc worst {corner delay} {
  set ends [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return "none"
  }
  return [format %.3f [get_property [lindex $ends 0] slack]]
}
foreach corner {slow fast} {
  puts "$corner: worst setup slack [worst $corner max] ns, worst hold slack [worst $corner min] ns"
}
report_tns -digits 3
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 3
report_design_area
