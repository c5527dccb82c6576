# Floorplan of snowbell: partitions, bank pool and keep-outs

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Instances by master; the number in the instance name is the group or bank number
proc instances_of {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    if {![regexp $pattern [$inst getName] -> number]} {
      error "floorplan: [$inst getName] ($master_name) has no number in its name"
    }
    dict set found $number $inst
  }
  return $found
}
set groups [instances_of chan_group {u_group(\d+)$}]
set banks [instances_of $::env(BANK_MACRO) {u_bank(\d+)}]
if {[dict size $groups] != 4 || [dict size $banks] != 8} {
  error "floorplan: found [dict size $groups] partitions and [dict size $banks] banks"
}

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]

# Partition size and pin height from its abstract
set partition [[dict get $groups 0] getMaster]
set partition_width [microns [$partition getWidth]]
set partition_height [microns [$partition getHeight]]
set pin_sum 0.0
set pin_count 0
foreach mterm [$partition getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} {
    continue
  }
  set box [$mterm getBBox]
  set pin_sum [expr {$pin_sum + ([$box yMin] + [$box yMax]) / 2.0}]
  incr pin_count
}
set pin_height [microns [expr {$pin_sum / $pin_count}]]

# Partitions
# Groups 0 and 2 stand in the west corners of the core in R0, 0 north of 2. Groups 1 and 3 mirror
# them (MY) in the east corners, so every pin edge faces the pool between them.
set plain_channel [expr {$core_top - $core_bottom - 2 * $partition_height}]
if {$plain_channel < 0 || $plain_channel > 35.0} {
  error "floorplan: channel between partitions would be [format %.2f $plain_channel] um"
}
set south_y $core_bottom
set north_y [expr {$core_top - $partition_height}]
set east_x [expr {$core_right - $partition_width}]
foreach {number x y orient} [list 0 $core_left $north_y R0 1 $east_x $north_y MY \
                                  2 $core_left $south_y R0 3 $east_x $south_y MY] {
  set inst [dict get $groups $number]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}
set pool_left [expr {$core_left + $partition_width}]
set pool_right [expr {$core_right - $partition_width}]

# Bank columns
# The banks are turned to stand 191.34 um wide, back to back in the middle of the pool: banks 0
# to 3 in the west column with their pins facing west (R270), banks 4 to 7 in the east column
# facing east (R90). Each column holds one 4:1 return group, and its lane lies between it and the
# partitions on its side. The south pair stands on the core's south edge, the north pair above
# a corridor at the level of the plain channels, and the north strip takes the rest.
set bank_master [[dict get $banks 0] getMaster]
set bank_length [microns [$bank_master getWidth]]
set bank_depth [microns [$bank_master getHeight]]
set site 0.48
set row 3.78
set halo_x [expr {6 * $site}]
set halo_y $row
set pool_middle [expr {($pool_left + $pool_right) / 2.0}]
set west_x [expr {$core_left + round(($pool_middle - $::env(BANK_BACK_GAP) / 2.0 - $bank_depth - $core_left) / $site) * $site}]
set east_x [expr {$core_left + round(($pool_middle + $::env(BANK_BACK_GAP) / 2.0 - $core_left) / $site) * $site}]
set lane [expr {$west_x - $pool_left}]
if {$lane < 250.0 || $pool_right - $east_x - $bank_depth < 250.0} {
  error "floorplan: lanes of [format %.2f $lane] and [format %.2f [expr {$pool_right - $east_x - $bank_depth}]] um"
}

proc row_above {y} {
  upvar core_bottom core_bottom row row
  return [expr {$core_bottom + ceil(($y - $core_bottom) / $row - 1e-6) * $row}]
}
set stack_gap [expr {2 * $halo_y}]
set bank_y [dict create]
dict set bank_y 3 $core_bottom
dict set bank_y 2 [row_above [expr {$core_bottom + $bank_length + $stack_gap}]]
set corridor_bottom [expr {[dict get $bank_y 2] + $bank_length}]
dict set bank_y 1 [row_above [expr {$corridor_bottom + $::env(CORRIDOR_HEIGHT)}]]
dict set bank_y 0 [row_above [expr {[dict get $bank_y 1] + $bank_length + $stack_gap}]]
set corridor_top [dict get $bank_y 1]
set strip_bottom [expr {[dict get $bank_y 0] + $bank_length}]
if {$core_top - $strip_bottom < 50.0} {
  error "floorplan: north strip of [format %.2f [expr {$core_top - $strip_bottom}]] um"
}

foreach number [lsort -integer [dict keys $banks]] {
  set inst [dict get $banks $number]
  if {$number < 4} {
    place_macro -macro_name [$inst getName] -location [list $west_x [dict get $bank_y $number]] -orientation R270
  } else {
    place_macro -macro_name [$inst getName] -location [list $east_x [dict get $bank_y [expr {$number - 4}]]] -orientation R90
  }
  $inst setPlacementStatus FIRM
}

# Keep-outs
# One row above and below each bank and six sites at its sides stay free of cells, which also
# closes the gap between the two columns, and so do strips along the pool's west and east sides,
# full height, where the partitions' pins are reached on Metal3.
dict for {number inst} $banks {
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
    [expr {[$box xMax] + round($halo_x * $dbu)}] [expr {[$box yMax] + round($halo_y * $dbu)}]
}
odb::dbBlockage_create $block [expr {round(($west_x + $bank_depth) * $dbu)}] [$core yMin] \
  [expr {round($east_x * $dbu)}] [$core yMax]
set strip $::env(POOL_SIDE_KEEPOUT)
foreach {left right} [list $pool_left [expr {$pool_left + $strip}] [expr {$pool_right - $strip}] $pool_right] {
  odb::dbBlockage_create $block [expr {round($left * $dbu)}] [$core yMin] [expr {round($right * $dbu)}] [$core yMax]
}

puts [format "floorplan: partitions %.2f x %.2f um, plain channel %.2f um, pins at %.2f um" \
  $partition_width $partition_height $plain_channel $pin_height]
puts [format "floorplan: lanes %.2f and %.2f um, bank columns at %.2f and %.2f um" \
  $lane [expr {$pool_right - $east_x - $bank_depth}] $west_x $east_x]
puts [format "floorplan: corridor %.2f to %.2f um (%.2f um), north strip %.2f um, plain channel at %.2f to %.2f um" \
  $corridor_bottom $corridor_top [expr {$corridor_top - $corridor_bottom}] [expr {$core_top - $strip_bottom}] \
  [expr {$south_y + $partition_height}] $north_y]
