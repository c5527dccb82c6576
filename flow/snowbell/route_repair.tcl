# Second repair round after the global route's antenna repair
#
# The stage's own round repairs design rules first and timing second, and its antenna repair
# comes after both. On placement h that left 8 slew, 1 load and 18 fanout misses at the global
# route: a nand2_1 driving 345 fF after timing repair, and buffers whose loads had grown past
# the limit. So the rules are repaired once more here, then timing with the stage's margins, then
# antennas again, each with an incremental route.
proc route_repair_counts {label} {
  # The fanout count crashes unless a fanout report has run first in the session
  report_check_types -max_slew -max_capacitance -max_fanout -violators > /dev/null
  puts [format "route_repair %s: setup %.3f ns, hold %.3f ns, %d slew, %d load and %d fanout pins over" \
    $label [sta::worst_slack -max] [sta::worst_slack -min] [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}

estimate_parasitics -global_routing
route_repair_counts before

repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Hold misses that repair_timing leaves (RSZ-0064)
# On placement h the hold repair gave up at -0.120 ns on a scan hop into the register file
# whose capture clock arrives 0.62 ns late. A delay cell at the register's input mends such an
# endpoint when its setup slack can carry the cell (0.67 ns at the slow corner).
estimate_parasitics -global_routing
global_route -start_incremental
set delay_cells 0
foreach path [find_timing_paths -path_delay min -scenes fast -slack_max 0.0 -group_path_count 1000 \
    -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {[get_property $pin direction] ne "input" || [get_property $pin slack_max] < 1.5
      || ![string match sg13g2_sdf* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name "hold_delay_$delay_cells" -net_name "hold_delay_net_$delay_cells"
  incr delay_cells
}
puts "route_repair: $delay_cells delay cells at hold endpoints"
detailed_placement
global_route -end_incremental

repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
check_placement -verbose
check_antennas

estimate_parasitics -global_routing
route_repair_counts after
