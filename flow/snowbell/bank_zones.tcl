# Bank registers beside their pins

# Each bank's request, read and output registers and their clock gates are placed in a zone of
# the lane along its pins, BANK_PIN_ZONE deep, and held there through global placement, so that
# the read hop and the SRAM input hold see short wires and the bank's muxes and buffers gather in
# the same lane. The global placer's own regions can't serve: it counts every bank in each
# region's fixed area and diverges (placement b). Registers moved into the zones after global
# placement left their muxes and buffers in the other lane, and about 750 nets crossed each bank
# column on Metal5 (placement b).
#
# A register that meets a bank pin stands level with it, nearest the bank; the rest of a bank's
# registers stand level with the middle of its pins. Detailed placement legalises them later.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo_x [expr {round(6 * 0.48 * $dbu)}]
set row [expr {round(3.78 * $dbu)}]
set zone [expr {round($::env(BANK_PIN_ZONE) * $dbu)}]

set banks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(BANK_MACRO)} {
    continue
  }
  if {![regexp {u_bank(\d+)} [$inst getName] -> number]} {
    error "bank_zones: [$inst getName] has no bank number"
  }
  dict set banks $number $inst
}
if {[dict size $banks] != 8} {
  error "bank_zones: [dict size $banks] banks found"
}

# Height of the bank pin that a register meets, if any
proc bank_pin_height {inst bank} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $bank} {
        lassign [$other getAvgXY] found x y
        return $y
      }
    }
  }
  return ""
}

set members [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_pool\.g_bank\\\[(\d+)\\\]\.} [$inst getName] -> number]} {
    dict lappend members $number $inst
  }
}

set held 0
dict for {number bank} $banks {
  set box [$bank getBBox]
  set west [expr {$number < 4}]
  set edge [expr {$west ? [$box xMin] - $halo_x : [$box xMax] + $halo_x}]
  set heights {}
  set placed {}
  foreach inst [dict get $members $number] {
    set y [bank_pin_height $inst $bank]
    if {$y ne ""} {
      lappend heights $y
    }
    lappend placed [list $inst $y]
  }
  set middle [expr {[llength $heights] ? [tcl::mathop::+ {*}$heights] / [llength $heights] : ([$box yMin] + [$box yMax]) / 2}]
  # Registers fill each row from the bank outwards
  set used [dict create]
  foreach entry $placed {
    lassign $entry inst y
    if {$y eq ""} {
      set y $middle
    }
    set width [[$inst getMaster] getWidth]
    set y [expr {[$box yMin] + (($y - [$box yMin]) / $row) * $row}]
    set y [expr {min(max($y, [$box yMin] + $row), [$box yMax] - 2 * $row)}]
    set filled [expr {[dict exists $used $y] ? [dict get $used $y] : 0}]
    while {$filled + $width > $zone} {
      set y [expr {$y + $row}]
      set filled [expr {[dict exists $used $y] ? [dict get $used $y] : 0}]
    }
    dict set used $y [expr {$filled + $width}]
    set x [expr {$west ? $edge - $filled - $width : $edge + $filled}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr held
  }
}
puts "bank_zones: $held registers held at the bank pins for global placement"
