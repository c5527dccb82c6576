# Scan chain stitching by placement

# The chains are stitched after global placement, so that each one runs through a compact region
# of the floorplan. A level's own script chooses the regions and calls these procs.

namespace eval scan {}

proc scan::flops {block} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match "sg13g2_sdf*" [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc scan::centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Sorted by one coordinate (0 = x, 1 = y) and cut into parts of equal count
proc scan::split {insts axis parts} {
  set keyed [lmap inst $insts {list [lindex [scan::centre $inst] $axis] $inst}]
  set sorted [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
  set result {}
  set total [llength $sorted]
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * $total / $parts}]
    set last [expr {($part + 1) * $total / $parts - 1}]
    lappend result [lrange $sorted $first $last]
  }
  return $result
}

# Columns of a given width, visited west to east (or east to west), alternately up and down
proc scan::snake {insts column_dbu westward} {
  set columns {}
  foreach inst $insts {
    lassign [scan::centre $inst] x y
    dict lappend columns [expr {$x / $column_dbu}] [list $y $inst]
  }
  set keys [lsort -integer [dict keys $columns]]
  if {$westward} {
    set keys [lreverse $keys]
  }
  set order {}
  set upward 1
  foreach key $keys {
    set column [lsort -integer -index 0 [dict get $columns $key]]
    if {!$upward} {
      set column [lreverse $column]
    }
    foreach item $column {
      lappend order [lindex $item 1]
    }
    set upward [expr {!$upward}]
  }
  return $order
}

proc scan::output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_[string tolower $pin]"]
    $iterm connect $net
  }
  return $net
}

# Deletes a net left with only its driver, and the driver (a tie cell or a buffer of a constant)
# if it drives nothing else
proc scan::drop_dead_net {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    $iterm disconnect
    set used 0
    foreach other [$inst getITerms] {
      if {[$other getNet] ne "NULL" && ![[$other getNet] isSpecial] && [$other isOutputSignal]} {
        set used 1
      }
    }
    if {!$used} {
      set inputs {}
      foreach other [$inst getITerms] {
        if {[$other getNet] ne "NULL" && ![[$other getNet] isSpecial]} {
          lappend inputs [$other getNet]
        }
      }
      odb::dbInst_destroy $inst
      foreach input $inputs {
        scan::drop_dead_net $input
      }
    }
  }
  odb::dbNet_destroy $net
}

# An input port's net, created if synthesis left the port unconnected
proc scan::port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Joins a list of scan flops into one chain from the net 'source'; returns the last Q net
proc scan::stitch {block source flops} {
  set previous $source
  foreach inst $flops {
    [$inst findITerm SCD] connect $previous
    set previous [scan::output_net $block $inst Q]
  }
  return $previous
}

# Drives an output port from a net through a buffer beside the pin: the port leaves its own
# (tied) net. Every output that switches needs a buffer of its own at the port.
proc scan::drive_port {block name net} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    scan::drop_dead_net $old
  }
  set port_net [odb::dbNet_create $block "[string map {[ _ ] {}} $name]_port"]
  $bterm connect $port_net
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "scan_port_buffer_[string map {[ _ ] {}} $name]"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $port_net
  set box [$bterm getBBox]
  set die [$block getDieArea]
  set inset [ord::microns_to_dbu 10.0]
  set x [expr {min(max([$box xMin], [$die xMin] + $inset), [$die xMax] - $inset - [[$buffer getMaster] getWidth])}]
  $buffer setLocation $x [$box yMin]
  $buffer setPlacementStatus PLACED
}

# A buffer beside an input port's pin, for a chain that starts at the port: the flow buffers the
# ports before the chains exist. Returns the buffer's output net.
proc scan::take_port {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set port_net [scan::port_net $block $name]
  set tag [string map {[ _ ] {}} $name]
  set net [odb::dbNet_create $block "${tag}_buffered"]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "scan_port_buffer_$tag"]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $net
  set box [$bterm getBBox]
  set die [$block getDieArea]
  set inset [ord::microns_to_dbu 10.0]
  set x [expr {min(max([$box xMin], [$die xMin] + $inset), [$die xMax] - $inset - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max([$box yMin], [$die yMin] + $inset), [$die yMax] - $inset)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $net
}

proc scan::report {name flops} {
  set length 0
  set previous {}
  foreach inst $flops {
    set here [scan::centre $inst]
    if {[llength $previous]} {
      set length [expr {$length + abs([lindex $here 0] - [lindex $previous 0]) \
        + abs([lindex $here 1] - [lindex $previous 1])}]
    }
    set previous $here
  }
  set block [ord::get_db_block]
  puts [format "scan: %s %d flops, %.0f um between flops" $name [llength $flops] \
    [ord::dbu_to_microns $length]]
}

# The clock port behind a flop's clock pin, through clock gates and buffers
proc scan::clock_port {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 20} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    set next ""
    foreach pin {CLK A} {
      set found [$cell findITerm $pin]
      if {$found ne "NULL"} {
        set next $found
        break
      }
    }
    if {$next eq ""} {
      return ""
    }
    set iterm $next
  }
  return ""
}

# Each synchroniser's second stage moved to follow its first, so no chain ends on a first stage
# and a first stage feeds nothing but its own second stage. A first stage is a flop named stage1
# (sync_2ff, reset_sync); its second stage is the flop whose D it drives, whatever synthesis
# renamed it to.
proc scan::keep_stages_together {flops} {
  set seconds {}
  set firsts {}
  foreach inst $flops {
    if {[string first "stage1" [$inst getName]] < 0} {
      continue
    }
    set second ""
    foreach sink [[[$inst findITerm Q] getNet] getITerms] {
      if {[[$sink getMTerm] getName] eq "D" && [string match "sg13g2_sdf*" [[[$sink getInst] getMaster] getName]]} {
        set second [$sink getInst]
      }
    }
    if {$second eq ""} {
      error "scan: [$inst getName] has no second stage"
    }
    dict set seconds [$second getName] $inst
    dict set firsts [$inst getName] $second
  }
  set order {}
  foreach inst $flops {
    set name [$inst getName]
    if {[dict exists $seconds $name]} {
      continue
    }
    lappend order $inst
    if {[dict exists $firsts $name]} {
      lappend order [dict get $firsts $name]
    }
  }
  if {[llength $order] != [llength $flops]} {
    error "scan: [llength $order] flops kept of [llength $flops]"
  }
  return $order
}

# Cuts an ordered list into parts of nearly equal count, never right after a first stage
proc scan::cut {flops parts} {
  set result {}
  set total [llength $flops]
  set first 0
  for {set part 0} {$part < $parts} {incr part} {
    set last [expr {($part + 1) * $total / $parts - 1}]
    while {$last < $total - 1 && [string first "stage1" [[lindex $flops $last] getName]] >= 0} {
      incr last
    }
    lappend result [lrange $flops $first $last]
    set first [expr {$last + 1}]
  }
  return $result
}
