# A copy of the top's floorplan with two planted bank faults, for the check's own test

# FAULT_SOURCE is the floorplan database, FAULT_OUTPUT the faulty copy.
read_db $::env(FAULT_SOURCE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc bank {number} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "u_bank${number}\\M" [$inst getName]]} {
      return $inst
    }
  }
  error "floorplan_faults: no bank $number"
}

# Bank 0 turned in place, pins facing east
# The floorplan leaves the banks FIRM, and the database refuses to turn a FIRM instance.
set inst [bank 0]
$inst setPlacementStatus PLACED
$inst setLocationOrient R90

# Bank 5 moved 40 um east, out of its column
set inst [bank 5]
set box [$inst getBBox]
$inst setPlacementStatus PLACED
$inst setLocation [expr {[$box xMin] + round(40.0 * $dbu)}] [$box yMin]

foreach number {0 5} {
  [bank $number] setPlacementStatus FIRM
  set box [[bank $number] getBBox]
  puts [format "floorplan_faults: bank %d %s at %.2f %.2f um" $number [[bank $number] getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
write_db $::env(FAULT_OUTPUT)
