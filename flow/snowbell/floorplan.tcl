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

# Bank pool
# Word address bits 11:9 select the bank. Bit 11 picks the channel (banks 0 to 3 on channel N at
# the pins of groups 0 and 1, banks 4 to 7 on channel S at groups 2 and 3), bit 10 the row above
# (R0, pins down) or below (MX, pins up) the channel, bit 9 the west or east column.
set bank_master [[dict get $banks 0] getMaster]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]
set channel_height $::env(CHANNEL_HEIGHT)
set site 0.48
set row 3.78
set west_column [expr {$pool_left + $::env(BANK_SIDE_CLEARANCE)}]
set east_column [expr {$pool_right - $::env(BANK_SIDE_CLEARANCE) - $bank_width}]
set column_gap [expr {$east_column - $west_column - $bank_width}]
if {$column_gap < 140.0} {
  error "floorplan: gap between bank columns is [format %.2f $column_gap] um"
}
set channel_y [list [expr {$north_y + $pin_height}] [expr {$south_y + $pin_height}]]

foreach number [lsort -integer [dict keys $banks]] {
  set channel [lindex $channel_y [expr {$number >> 2}]]
  if {($number >> 1) & 1} {
    set y [expr {$channel - $channel_height / 2 - $bank_height}]
    set orient MX
  } else {
    set y [expr {$channel + $channel_height / 2}]
    set orient R0
  }
  set x [expr {($number & 1) ? $east_column : $west_column}]
  set x [expr {$core_left + round(($x - $core_left) / $site) * $site}]
  set y [expr {$core_bottom + round(($y - $core_bottom) / $row) * $row}]
  set inst [dict get $banks $number]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# Keep-outs
# One row above and below each bank and six sites at its sides stay free of cells, and so do
# strips along the pool's west and east sides, full height, where the partitions' pins are reached on Metal3.
set halo_x [expr {6 * $site}]
set halo_y $row
dict for {number inst} $banks {
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
    [expr {[$box xMax] + round($halo_x * $dbu)}] [expr {[$box yMax] + round($halo_y * $dbu)}]
}
set strip $::env(POOL_SIDE_KEEPOUT)
foreach {left right} [list $pool_left [expr {$pool_left + $strip}] [expr {$pool_right - $strip}] $pool_right] {
  odb::dbBlockage_create $block [expr {round($left * $dbu)}] [$core yMin] [expr {round($right * $dbu)}] [$core yMax]
}

# Gap rows
# Between the bank columns at bank rows 2 and 3 (banks 2 and 3, banks 4 and 5) every net between
# the central band and a bank channel crosses on Metal2, Metal4 and TopMetal1 (specification,
# routing across the bank rows). Cells placed there take Metal2 for their pin access beside
# about 700 crossing nets; GAP_KEEPOUT_ROWS lists the rows whose gap stays free of cells, or, with
# GAP_MAX_DENSITY (percent), whose gap the global placer fills to at most that density (a partial
# placement blockage).
if {[info exists ::env(GAP_KEEPOUT_ROWS)]} {
  foreach gap_row $::env(GAP_KEEPOUT_ROWS) {
    set west_box [[dict get $banks [expr {2 * ($gap_row - 1)}]] getBBox]
    set east_box [[dict get $banks [expr {2 * ($gap_row - 1) + 1}]] getBBox]
    set gap_blockage [odb::dbBlockage_create $block \
      [expr {[$west_box xMax] + round($halo_x * $dbu)}] [expr {[$west_box yMin] - round($halo_y * $dbu)}] \
      [expr {[$east_box xMin] - round($halo_x * $dbu)}] [expr {[$west_box yMax] + round($halo_y * $dbu)}]]
    if {[info exists ::env(GAP_MAX_DENSITY)]} {
      $gap_blockage setMaxDensity $::env(GAP_MAX_DENSITY)
      puts "floorplan: gap of bank row $gap_row filled to at most $::env(GAP_MAX_DENSITY)%"
    } else {
      puts "floorplan: gap of bank row $gap_row kept free of cells"
    }
  }
}

puts [format "floorplan: partitions %.2f x %.2f um, plain channel %.2f um, pins at %.2f um" \
  $partition_width $partition_height $plain_channel $pin_height]
puts [format "floorplan: channel N at %.2f um, channel S at %.2f um, bank column gap %.2f um" \
  {*}$channel_y $column_gap]
