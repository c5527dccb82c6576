# Power grid of snowbell

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Pool column and die
# Metal1 rails and TopMetal1 straps cover the pool column (the core). The TopMetal2 straps run
# over the whole die, so they also cross the partitions, and are fed at their west and east ends.
# They are 6 um wide on a 20 um step, which keeps 14 um between neighbours (TM2.bR asks for 5).
#
# The TopMetal1 straps feed only the top's Metal1 rails and the banks' Metal5 stripes, a few
# milliamperes each, so they are narrow and sparse: over the banks TopMetal1 is the only
# northward layer, and under each strap the via stacks to Metal1 close about ten Metal2 and
# ten Metal4 tracks along every row. One VDD and one VSS strap stand in the gap between the
# bank columns, 60 um apart about its middle, and the rest follow at 120 um per net.
set strap_width 2.2
set strap_pitch 120.0
set core_box [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set bank_edges {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $::env(BANK_MACRO)} {
    set box [$inst getBBox]
    lappend bank_edges [list [$box xMin] [$box xMax]]
  }
}
set west_inner [tcl::mathfunc::min {*}[lmap edge $bank_edges {lindex $edge 1}]]
set east_inner [tcl::mathfunc::max {*}[lmap edge $bank_edges {lindex $edge 0}]]
if {$east_inner <= $west_inner} {
  error "pdn: no gap between the bank columns"
}
set gap_middle [expr {($west_inner + $east_inner) / 2.0 / $dbu}]
set first_strap [expr {$gap_middle - $strap_pitch / 4.0 - $strap_width / 2.0}]
set strap_offset [expr {fmod($first_strap - [$core_box xMin] / double($dbu), $strap_pitch)}]
puts [format "pdn: gap between bank columns %.2f to %.2f um, TopMetal1 strap offset %.2f um" \
  [expr {$west_inner / double($dbu)}] [expr {$east_inner / double($dbu)}] $strap_offset]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -pitch 40.0 -offset 10.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Partitions
# Their supply pins are TopMetal1 straps, joined from the TopMetal2 straps that cross them.
define_pdn_grid -name partitions -macro -cells chan_group -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# Banks
# The stock grid doesn't reach a bank. Metal5 stripes cross its Metal4 supply pins and meet the
# TopMetal1 straps. VSS! runs the bank's full height, VDDARRAY! all but the 45 um at the pin
# edge and VDD! only the 39 um there, so a step of 36 um per net puts a VDD stripe across the
# VDD! band in either orientation. Over a bank Metal5 is the only horizontal layer left to the
# top, so the stripes are no denser than that.
define_pdn_grid -name banks -macro -cells $::env(BANK_MACRO) -grid_over_pg_pins \
  -halo {2.88 3.78 2.88 3.78}
add_pdn_stripe -grid banks -layer Metal5 -width 3.0 -pitch 36.0 -offset 3.0
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}
