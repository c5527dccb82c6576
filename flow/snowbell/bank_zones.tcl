# Bank registers beside their pins

# Each bank's request, read and output registers and their clock gates go into a zone of the
# lane along its pins, BANK_PIN_ZONE deep, so that the read hop and the SRAM input hold see short
# wires. The global placer left the request registers of banks 0 to 3 in the east lane, 400 um
# from their pins (placement a), and its regions can't be used here: it counts every bank in each
# region's fixed area and diverges (placement b). So the registers are moved into the zone after
# global placement, each to the nearest point, and detailed placement legalises them there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo_x [expr {round(6 * 0.48 * $dbu)}]
set halo_y [expr {round(3.78 * $dbu)}]
set zone [expr {round($::env(BANK_PIN_ZONE) * $dbu)}]

set zones [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(BANK_MACRO)} {
    continue
  }
  if {![regexp {u_bank(\d+)} [$inst getName] -> number]} {
    error "bank_zones: [$inst getName] has no bank number"
  }
  set box [$inst getBBox]
  set y0 [expr {[$box yMin] + $halo_y}]
  set y1 [expr {[$box yMax] - $halo_y}]
  if {$number < 4} {
    set x1 [expr {[$box xMin] - $halo_x}]
    dict set zones $number [list [expr {$x1 - $zone}] $y0 $x1 $y1]
  } else {
    set x0 [expr {[$box xMax] + $halo_x}]
    dict set zones $number [list $x0 $y0 [expr {$x0 + $zone}] $y1]
  }
}
if {[dict size $zones] != 8} {
  error "bank_zones: [dict size $zones] banks found"
}

set moved 0
set distance 0
foreach inst [$block getInsts] {
  if {![regexp {^u_pool\.g_bank\\\[(\d+)\\\]\.} [$inst getName] -> number]} {
    continue
  }
  lassign [dict get $zones $number] x0 y0 x1 y1
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set new_x [expr {min(max($x, $x0), $x1 - $width)}]
  set new_y [expr {min(max($y, $y0), $y1 - $height)}]
  if {$new_x != $x || $new_y != $y} {
    $inst setLocation $new_x $new_y
    incr moved
    incr distance [expr {abs($new_x - $x) + abs($new_y - $y)}]
  }
}
puts [format "bank_zones: %d registers moved into the zones at the bank pins, %.0f um in all" \
  $moved [expr {double($distance) / $dbu}]]
