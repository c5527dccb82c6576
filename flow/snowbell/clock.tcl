# Clock tree hook of snowbell: port budgets against the built tree, then repair

# The tree builder leaves port delays counted from the ideal clock. Reading the constraints
# again with the tree in place moves every budget to the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
source flow/snowbell/clock_leaves.tcl
source flow/common/clock_fanout.tcl

# Banks launched early
# The tree builder balances a bank's clock pin with the registers. Moving the pin up the tree by
# BANK_CLOCK_LEVELS buffers clocks it earlier, which gives its read data that much more of the
# period and eases the address hold that the bank needs (1.0 ns at the slow corner). Levels near
# the root drive two or three loads, so one more stays within the fanout limit. These edits go
# after the buffers above, since insert_buffer stops (EST-0104) once odb has changed nets behind
# the parasitics estimator's back.
set block [ord::get_db_block]
foreach bank [$block getInsts] {
  if {[[$bank getMaster] getName] ne $::env(BANK_MACRO)} {
    continue
  }
  set pin [$bank findITerm A_CLK]
  for {set level 0} {$level < $::env(BANK_CLOCK_LEVELS)} {incr level} {
    set driver ""
    foreach iterm [[$pin getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match "sg13g2_buf*" [[$driver getMaster] getName]]} {
      break
    }
    $pin connect [[$driver findITerm A] getNet]
  }
  puts "clock: [$bank getName] moved up $level levels, now on [[$pin getNet] getName]"
}
estimate_parasitics -placement

# A bank whose new driver stands farther than CLOCK_SINK_REACH gets a buffer beside its pin, as
# other far sinks do. Placement h put banks 3 and 6 on one net of 207 fF, and bank 6's clock pin
# saw 0.44 ns of slew against its 0.38 ns limit.
set reach [ord::microns_to_dbu $::env(CLOCK_SINK_REACH)]
set bank_buffers 0
foreach bank [$block getInsts] {
  if {[[$bank getMaster] getName] ne $::env(BANK_MACRO)} {
    continue
  }
  set pin [$bank findITerm A_CLK]
  set driver [[$pin getNet] getFirstOutput]
  lassign [$driver getAvgXY] found driver_x driver_y
  lassign [$pin getAvgXY] found x y
  if {abs($x - $driver_x) + abs($y - $driver_y) <= $reach} {
    continue
  }
  # Out of the bank on its pin side
  set outline [$bank getBBox]
  set step [ord::microns_to_dbu 8.0]
  if {$x - [$outline xMin] < [$outline xMax] - $x} {
    set x [expr {[$outline xMin] - $step}]
  } else {
    set x [expr {[$outline xMax] + $step}]
  }
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins "[$bank getName]/A_CLK"] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name "bank_clock_buffer_$bank_buffers" -net_name "bank_clock_net_$bank_buffers"
  incr bank_buffers
}
puts "clock: $bank_buffers buffers in front of far bank clock pins"

# Lockup latches after the partitions
# A lockup latch closes on the rising edge of the top's register tree, which reaches it about
# 0.4 ns after the partition's scan_out has changed at the slow corner, and the route stage's
# hold repair left those misses at -0.22 ns (placement b). Each latch fed from a partition pin
# gets a delay cell at its input; the path has about 4 ns of setup slack.
set lockup_delays 0
foreach latch [$block getInsts] {
  if {[[$latch getMaster] getName] ne "sg13g2_dllrq_1"} {
    continue
  }
  set driver [[[$latch findITerm D] getNet] getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne "chan_group"} {
    continue
  }
  lassign [[$latch findITerm D] getAvgXY] found x y
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins "[$latch getName]/D"] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name "lockup_delay_$lockup_delays" -net_name "lockup_delay_net_$lockup_delays"
  incr lockup_delays
}
puts "clock: $lockup_delays delay cells in front of lockup latches"
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
