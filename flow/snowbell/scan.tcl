# Scan chains of snowbell

# Chains 0 to 7 run through chain k of groups 0 to 3 and their lockup latches, which the RTL
# holds, and end in a top segment of clk flops stitched here between the last latch and
# scan_out[k]. Chain 8 holds the pclk flops.
# Bank registers, held at their pins through global placement, are released to the detailed placer
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^u_pool\.g_bank\\\[\d+\\\]\.} [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}
source flow/common/scan_chains.tcl

set block [ord::get_db_block]
set column [ord::microns_to_dbu 25.0]
set chains 8

# Flops by clock
set core_flops {}
set apb_flops {}
foreach inst [scan::flops $block] {
  switch -- [scan::clock_port $inst] {
    clk {lappend core_flops $inst}
    pclk {lappend apb_flops $inst}
    default {error "scan: no clock port found for [$inst getName]"}
  }
}

# Top segments: strips of equal count from west to east, each run as a snake
set strips [scan::split $core_flops 0 $chains]
set order {}
foreach strip $strips {
  lappend order {*}[scan::snake $strip $column 0]
}
set order [scan::keep_stages_together $order]
set segments [scan::cut $order $chains]

for {set chain 0} {$chain < $chains} {incr chain} {
  set tail [scan::port_net $block "scan_out\[$chain\]"]
  set driver [$tail getFirstOutput]
  # Synthesis puts a buffer in front of the output port, and placement's repair can add more
  while {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    set tail [[[$driver getInst] findITerm A] getNet]
    set driver [$tail getFirstOutput]
  }
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne "sg13g2_dllrq_1"} {
    error "scan: scan_out\[$chain\] is not driven by a lockup latch"
  }
  set segment [lindex $segments $chain]
  set last [scan::stitch $block $tail $segment]
  scan::drive_port $block "scan_out\[$chain\]" $last
  scan::report "chain $chain top segment" $segment
}

# Chain 8
set apb_order [scan::keep_stages_together [scan::snake $apb_flops $column 0]]
set last [scan::stitch $block [scan::take_port $block "scan_in\[8\]"] $apb_order]
scan::drive_port $block "scan_out\[8\]" $last
scan::report "chain 8" $apb_order

source flow/common/supplies.tcl
