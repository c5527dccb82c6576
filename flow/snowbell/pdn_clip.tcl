# The top's TopMetal1 straps end at the partitions

# pdngen runs the core grid's TopMetal1 straps over the partitions, whose abstract leaves
# TopMetal1 open, and over the plain channels between them, which hold no rows. There they would
# join only the TopMetal2 straps, which already meet the partitions' own TopMetal1 pins, and their
# via stacks would close the channels' tracks for the west pins. The straps keep only their
# pieces over the pool column, and the vias on the removed pieces go with them.
set block [ord::get_db_block]
set topmetal1 [[ord::get_db_tech] findLayer TopMetal1]
set partition_width [[[ord::get_db] findMaster chan_group] getWidth]
set core [$block getCoreArea]
set die [$block getDieArea]
set partitions [list \
  [list [$die xMin] [$die yMin] [expr {[$core xMin] + $partition_width}] [$die yMax]] \
  [list [expr {[$core xMax] - $partition_width}] [$die yMin] [$die xMax] [$die yMax]]]

# Parts of the span low..high that lie outside the given intervals
proc outside_intervals {low high intervals} {
  set pieces [list [list $low $high]]
  foreach interval $intervals {
    lassign $interval cut_low cut_high
    set kept {}
    foreach piece $pieces {
      lassign $piece piece_low piece_high
      if {$cut_high <= $piece_low || $cut_low >= $piece_high} {
        lappend kept $piece
        continue
      }
      if {$piece_low < $cut_low} {
        lappend kept [list $piece_low $cut_low]
      }
      if {$cut_high < $piece_high} {
        lappend kept [list $cut_high $piece_high]
      }
    }
    set pieces $kept
  }
  return $pieces
}

set clipped 0
set removed_vias 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    set removed {}
    set straps {}
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] == $topmetal1} {
        lappend straps $box
      }
    }
    foreach box $straps {
      set crossed {}
      foreach partition $partitions {
        lassign $partition px0 py0 px1 py1
        if {[$box xMax] > $px0 && [$box xMin] < $px1 && [$box yMax] > $py0 && [$box yMin] < $py1} {
          lappend crossed [list $py0 $py1]
          lappend removed [list [$box xMin] $py0 [$box xMax] $py1]
        }
      }
      if {$crossed eq ""} {
        continue
      }
      set x0 [$box xMin]
      set x1 [$box xMax]
      set pieces [outside_intervals [$box yMin] [$box yMax] $crossed]
      odb::dbSBox_destroy $box
      foreach piece $pieces {
        odb::dbSBox_create $swire $topmetal1 $x0 [lindex $piece 0] $x1 [lindex $piece 1] STRIPE
      }
      incr clipped
    }
    if {$removed eq ""} {
      continue
    }
    set vias {}
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      lassign [$box getViaXY] x y
      foreach region $removed {
        lassign $region rx0 ry0 rx1 ry1
        if {$x > $rx0 && $x < $rx1 && $y > $ry0 && $y < $ry1} {
          lappend vias $box
          break
        }
      }
    }
    foreach box $vias {
      odb::dbSBox_destroy $box
      incr removed_vias
    }
  }
}
puts "pdn_clip: $clipped TopMetal1 straps cut outside the pool column, $removed_vias vias removed"
