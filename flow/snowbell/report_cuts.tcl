# Nets and routing tracks across the cut lines of the top's floorplan

# Environment: RESULTS_DIR, BANK_MACRO, CUT_DB (default 3_place.odb).
set results $::env(RESULTS_DIR)
set database [expr {[info exists ::env(CUT_DB)] ? $::env(CUT_DB) : "$results/3_place.odb"}]
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Partitions and banks
set groups {}
set banks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "chan_group"} {
    lappend groups $inst
  } elseif {$master eq $::env(BANK_MACRO)} {
    lappend banks $inst
  }
}
if {[llength $groups] != 4 || [llength $banks] != 8} {
  error "cuts: [file tail $database] holds [llength $groups] partitions and [llength $banks] banks, not 4 and 8"
}
foreach inst [concat $groups $banks] {
  if {![$inst isPlaced]} {
    error "cuts: [$inst getName] is not placed"
  }
}

# Regions of the pool column
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]
set core_middle [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set pool_left $core_left
set pool_right [microns [$core xMax]]
set west_groups {}
foreach inst $groups {
  set box [$inst getBBox]
  if {([$box xMin] + [$box xMax]) / 2.0 / $dbu < $core_middle} {
    set pool_left [expr {max($pool_left, [microns [$box xMax]])}]
    lappend west_groups $box
  } else {
    set pool_right [expr {min($pool_right, [microns [$box xMin]])}]
  }
}
set pool_middle [expr {($pool_left + $pool_right) / 2.0}]

set column_box [dict create west {1e9 1e9 -1e9 -1e9} east {1e9 1e9 -1e9 -1e9}]
set column_spans [dict create west {} east {}]
foreach inst $banks {
  set box [$inst getBBox]
  set side [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu < $pool_middle ? "west" : "east"}]
  lassign [dict get $column_box $side] left bottom right top
  dict set column_box $side [list [expr {min($left, [microns [$box xMin]])}] [expr {min($bottom, [microns [$box yMin]])}] \
    [expr {max($right, [microns [$box xMax]])}] [expr {max($top, [microns [$box yMax]])}]]
  dict lappend column_spans $side [list [microns [$box yMin]] [microns [$box yMax]]]
}
if {[llength [dict get $column_spans west]] != 4 || [llength [dict get $column_spans east]] != 4} {
  error "cuts: bank columns hold [llength [dict get $column_spans west]] and [llength [dict get $column_spans east]] banks"
}
lassign [dict get $column_box west] west_left - west_right -
lassign [dict get $column_box east] east_left - east_right -

# The corridor is the tallest gap between two banks of the west column, the north strip lies
# above the highest bank.
set corridor_bottom 0.0
set corridor_top 0.0
set previous {}
foreach span [lsort -real -index 0 [dict get $column_spans west]] {
  if {[llength $previous] && [lindex $span 0] - [lindex $previous 1] > $corridor_top - $corridor_bottom} {
    set corridor_bottom [lindex $previous 1]
    set corridor_top [lindex $span 0]
  }
  set previous $span
}
set strip_bottom [lindex $previous 1]
if {$corridor_top - $corridor_bottom < 20.0 || $west_left <= $pool_left || $east_right >= $pool_right} {
  error "cuts: no corridor or no lanes between [format %.2f $pool_left] and [format %.2f $pool_right] um"
}
set lane_middle [expr {($core_bottom + $core_top) / 2.0}]

# West channel between the west partitions
set west_groups [lsort -integer -index 1 [lmap box $west_groups {list [$box yMin] [$box yMax]}]]
set mouth_bottom [microns [lindex $west_groups 0 1]]
set mouth_top [microns [lindex $west_groups 1 0]]

puts "Cut lines of [file tail $database]"
puts [format "lanes %.2f to %.2f and %.2f to %.2f um, corridor %.2f to %.2f um, strip from %.2f um, mouth %.2f to %.2f um" \
  $pool_left $west_left $east_right $pool_right $corridor_bottom $corridor_top $strip_bottom $mouth_bottom $mouth_top]

# The top's routing layers (MIN_ROUTING_LAYER to MAX_ROUTING_LAYER of its configuration)
set signal_layers {Metal2 Metal3 Metal4 Metal5 TopMetal1}

# Blocking shapes by layer: supply wires and vias, macro obstructions and routing blockages
set shapes [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL" || $via eq ""} {
          set via [$box getTechVia]
        }
        dict lappend shapes [[$via getBottomLayer] getName] $rect
        dict lappend shapes [[$via getTopLayer] getName] $rect
      } else {
        dict lappend shapes [[$box getTechLayer] getName] $rect
      }
    }
  }
}

# A macro blocks the whole of its outline on every layer where its view has an obstruction.
foreach inst [concat $groups $banks] {
  set box [$inst getBBox]
  set layers {}
  foreach obstruction [[$inst getMaster] getObstructions] {
    dict set layers [[$obstruction getTechLayer] getName] 1
  }
  foreach layer [dict keys $layers] {
    dict lappend shapes $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  dict lappend shapes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Free tracks of one layer across a cut. The cut's span runs along the coordinate that the
# tracks are spaced in, its window along the tracks. A track is lost where a blocking shape on
# its layer lies within half its width plus spacing of it, anywhere in the window.
proc free_tracks {layer_name span_low span_high window_low window_high} {
  global block dbu shapes
  set layer [[$block getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL" || $grid eq ""} {
    error "cuts: no track grid on $layer_name"
  }
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set coordinates [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
  set reach [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set low [expr {round($span_low * $dbu)}]
  set high [expr {round($span_high * $dbu)}]
  set along_low [expr {round($window_low * $dbu)}]
  set along_high [expr {round($window_high * $dbu)}]
  set blocked {}
  if {[dict exists $shapes $layer_name]} {
    foreach rect [dict get $shapes $layer_name] {
      lassign $rect x0 y0 x1 y1
      if {$vertical} {
        lassign [list $x0 $x1 $y0 $y1] across0 across1 along0 along1
      } else {
        lassign [list $y0 $y1 $x0 $x1] across0 across1 along0 along1
      }
      if {$along1 <= $along_low || $along0 >= $along_high || $across1 + $reach <= $low || $across0 - $reach >= $high} {
        continue
      }
      lappend blocked [list [expr {$across0 - $reach}] [expr {$across1 + $reach}]]
    }
  }
  set count 0
  foreach track $coordinates {
    if {$track <= $low || $track >= $high} {
      continue
    }
    set free 1
    foreach interval $blocked {
      if {$track > [lindex $interval 0] && $track < [lindex $interval 1]} {
        set free 0
        break
      }
    }
    incr count $free
  }
  return $count
}

proc layers_running {direction} {
  global block signal_layers
  set found {}
  foreach name $signal_layers {
    if {[[[$block getTech] findLayer $name] getDirection] eq $direction} {
      lappend found $name
    }
  }
  return $found
}

# Pin points of every signal net. A pin outside the pool column (the west ports) is taken at the
# column's edge, where its net enters the column. Pins of unplaced cells are left out.
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
set net_pins {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set points {}
  foreach iterm [$net getITerms] {
    if {![[$iterm getInst] isPlaced]} {
      continue
    }
    set box [$iterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  if {[llength $points] > 1} {
    lappend net_pins $points
  }
}

# Crossing rules
# A pin on a region's edge belongs to it: partition pins reach 1 um into the partition and bank
# pins 0.26 um into the bank.
set edge 1.5

# Lane at height y: pins in the lane both north and south of y. The lane runs from the
# partitions' pin edge to the bank column's pin edge.
proc crosses_lane {left right y points} {
  global edge pool_left pool_right
  set north 0
  set south 0
  foreach point $points {
    lassign $point x py
    set x [expr {min(max($x, $pool_left), $pool_right)}]
    if {$x < $left - $edge || $x > $right + $edge} {
      continue
    }
    if {$py > $y} {
      set north 1
    } else {
      set south 1
    }
  }
  return [expr {$north && $south}]
}

# Lane at the corridor's north edge: a pin in the lane north of the edge and a pin anywhere in the
# pool column south of it
proc crosses_lane_north {left right points} {
  global edge pool_left pool_right corridor_top
  set north 0
  set south 0
  foreach point $points {
    lassign $point x y
    set x [expr {min(max($x, $pool_left), $pool_right)}]
    if {$y > $corridor_top && $x >= $left - $edge && $x <= $right + $edge} {
      set north 1
    } elseif {$y < $corridor_top} {
      set south 1
    }
  }
  return [expr {$north && $south}]
}

# Pins on both sides of x, and the north strip (between the outer edges of the bank columns, above
# the banks, north ports included)
proc sides {points x} {
  global pool_left pool_right edge west_left east_right strip_bottom
  set west 0
  set east 0
  set strip 0
  set low 1e9
  set high -1e9
  foreach point $points {
    lassign $point px y
    set px [expr {min(max($px, $pool_left), $pool_right)}]
    if {$px < $x} {
      set west 1
    } else {
      set east 1
    }
    if {$y >= $strip_bottom && $px >= $west_left - $edge && $px <= $east_right + $edge} {
      set strip 1
    }
    set low [expr {min($low, $y)}]
    set high [expr {max($high, $y)}]
  }
  return [list $west $east $strip $low $high]
}

# Corridor: pins on both sides of the pool's centre, and pins neither all north nor all south
# of the corridor
proc crosses_corridor {points} {
  global pool_middle corridor_bottom corridor_top
  lassign [sides $points $pool_middle] west east - low high
  return [expr {$west && $east && $low <= $corridor_top && $high >= $corridor_bottom}]
}

# Metal5 over a bank column: pins on both sides of the column's centre, all north of the corridor
# or all south of it, and none in the north strip, which takes such nets at its ends
proc crosses_banks {x points} {
  global corridor_bottom corridor_top
  lassign [sides $points $x] west east strip low high
  return [expr {$west && $east && !$strip && ($low > $corridor_top || $high < $corridor_bottom)}]
}

# North strip's end: a pin in the strip and a pin in the lane beyond that end
proc crosses_strip_end {side points} {
  global west_left east_right edge pool_left pool_right
  lassign [sides $points $west_left] - - strip
  if {!$strip} {
    return 0
  }
  foreach point $points {
    set x [expr {min(max([lindex $point 0], $pool_left), $pool_right)}]
    if {($side eq "west" && $x < $west_left - $edge) || ($side eq "east" && $x > $east_right + $edge)} {
      return 1
    }
  }
  return 0
}

# West channel's mouth: a pin west of the core (a west port) and a pin inside it
proc crosses_mouth {points} {
  global core_left
  set outside 0
  set inside 0
  foreach point $points {
    if {[lindex $point 0] < $core_left} {
      set outside 1
    } else {
      set inside 1
    }
  }
  return [expr {$outside && $inside}]
}

# Cuts: name, rule, tracks
# A line cut is looked at over one row's height (3.78 um) across the line, so that the via
# stacks on the nearest supply rails count. Metal5 over a bank column is looked at over the
# column's whole width, because Metal1 to Metal4 are blocked there and a net can't step round
# a via stack.
set row_height 3.78
set half_row [expr {$row_height / 2.0}]
set vertical_layers [layers_running VERTICAL]
set horizontal_layers [layers_running HORIZONTAL]
set west_centre [expr {($west_left + $west_right) / 2.0}]
set east_centre [expr {($east_left + $east_right) / 2.0}]
set column_bottom [lindex [dict get $column_box west] 1]

proc line_tracks {layers span_low span_high at} {
  global half_row
  set counts {}
  foreach layer $layers {
    lappend counts $layer [free_tracks $layer $span_low $span_high [expr {$at - $half_row}] [expr {$at + $half_row}]]
  }
  return $counts
}
proc column_tracks {left right} {
  global column_bottom corridor_bottom corridor_top strip_bottom
  set count [expr {[free_tracks Metal5 $column_bottom $corridor_bottom $left $right] + \
                   [free_tracks Metal5 $corridor_top $strip_bottom $left $right]}]
  return [list Metal5 $count]
}

set cuts [list \
  lane_w_middle  [list crosses_lane $pool_left $west_left $lane_middle] \
                 [line_tracks $vertical_layers $pool_left $west_left $lane_middle] \
  lane_e_middle  [list crosses_lane $east_right $pool_right $lane_middle] \
                 [line_tracks $vertical_layers $east_right $pool_right $lane_middle] \
  lane_w_north   [list crosses_lane_north $pool_left $west_left] \
                 [line_tracks $vertical_layers $pool_left $west_left $corridor_top] \
  lane_e_north   [list crosses_lane_north $east_right $pool_right] \
                 [line_tracks $vertical_layers $east_right $pool_right $corridor_top] \
  corridor       [list crosses_corridor] \
                 [line_tracks $horizontal_layers $corridor_bottom $corridor_top $pool_middle] \
  metal5_w       [list crosses_banks $west_centre] \
                 [column_tracks $west_left $west_right] \
  metal5_e       [list crosses_banks $east_centre] \
                 [column_tracks $east_left $east_right] \
  strip_w        [list crosses_strip_end west] \
                 [line_tracks $horizontal_layers $strip_bottom $core_top $west_left] \
  strip_e        [list crosses_strip_end east] \
                 [line_tracks $horizontal_layers $strip_bottom $core_top $east_right] \
  west_mouth     [list crosses_mouth] \
                 [line_tracks $horizontal_layers $mouth_bottom $mouth_top $core_left] \
]

# Count and print
if {$unplaced} {
  puts "note: $unplaced instances are not placed and their pins are left out, so only the tracks are meaningful"
}
puts [format "%-14s %6s %7s %6s  %s" cut nets tracks ratio "tracks by layer"]
foreach {name rule layer_tracks} $cuts {
  set nets 0
  foreach points $net_pins {
    if {[{*}$rule $points]} {
      incr nets
    }
  }
  set tracks [tcl::mathop::+ {*}[dict values $layer_tracks]]
  puts [format "%-14s %6d %7d %6.2f  %s" $name $nets $tracks [expr {double($nets) / $tracks}] $layer_tracks]
}
