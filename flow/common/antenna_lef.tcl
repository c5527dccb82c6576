# Antenna figures for the pins of a written abstract

# write_abstract_lef gives the pins none, so a router and antenna check at the next level would
# see no gate behind an input and no diffusion on an output. Each input gets the gate area of
# every cell input on its net inside the block and the diffusion area of any diode there; each
# output gets the diffusion area of its driver (and of any diode on its net), and the gate area
# of cells inside that also read it. The areas are the cell LEF's, stated on the pin's layer.
proc cell_antenna_areas {path} {
  set areas {}
  set input [open $path]
  set macro ""
  set pin ""
  while {[gets $input line] >= 0} {
    if {[regexp {^MACRO\s+(\S+)} $line -> macro]} {
      set pin ""
    } elseif {[regexp {^\s+PIN\s+(\S+)} $line -> pin]} {
    } elseif {[regexp {^\s+END\s+(\S+)} $line -> name] && $name eq $pin} {
      set pin ""
    } elseif {$pin ne "" && [regexp {^\s+ANTENNA(GATE|DIFF)AREA\s+([0-9.eE+-]+)} $line -> kind value]} {
      dict set areas $macro $pin $kind [expr {$value + ([dict exists $areas $macro $pin $kind] ? \
        [dict get $areas $macro $pin $kind] : 0.0)}]
    }
  }
  close $input
  if {![dict size $areas]} {
    error "antenna figures: no antenna areas in $path"
  }
  return $areas
}

proc cell_antenna_area {areas master pin kind} {
  if {[dict exists $areas $master $pin $kind]} {
    return [dict get $areas $master $pin $kind]
  }
  return 0.0
}

# Returns the LEF text with the figures in every signal PIN block, and writes them as a table
proc add_antenna_figures {block text cell_lef table_path level} {
  set areas [cell_antenna_areas $cell_lef]
  set antenna_lines {}
  set antenna_table {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set name [$bterm getName]
    set direction [$bterm getIoType]
    set net [$bterm getNet]
    set gate 0.0
    set diff 0.0
    set layer ""
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
      }
    }
    if {$layer eq ""} {
      error "antenna figures: pin $name has no shape"
    }
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        set mterm [$iterm getMTerm]
        set master [[$mterm getMaster] getName]
        set pin [$mterm getName]
        if {[$mterm getSigType] ne "SIGNAL"} {
          continue
        }
        if {![dict exists $areas $master]} {
          error "antenna figures: pin $name reaches $master/$pin, which is not a standard cell"
        }
        set gate [expr {$gate + [cell_antenna_area $areas $master $pin GATE]}]
        set diff [expr {$diff + [cell_antenna_area $areas $master $pin DIFF]}]
      }
    }
    if {$direction eq "INPUT" && $gate == 0.0} {
      puts "antenna figures: input $name reaches no gate"
    }
    if {$direction eq "OUTPUT" && $diff == 0.0} {
      error "antenna figures: output $name has no driver diffusion"
    }
    set lines ""
    if {$diff > 0.0} {
      append lines [format "    ANTENNADIFFAREA %.4f LAYER %s ;\n" $diff $layer]
    }
    if {$gate > 0.0} {
      append lines "    ANTENNAMODEL OXIDE1 ;\n"
      append lines [format "      ANTENNAGATEAREA %.4f LAYER %s ;\n" $gate $layer]
    }
    dict set antenna_lines $name $lines
    lappend antenna_table [format "%-24s %-6s %-7s gate %8.4f um2  diffusion %8.4f um2" $name \
      [string tolower $direction] $layer $gate $diff]
  }

  set pin_count 0
  set edited ""
  set current ""
  foreach line [split $text "\n"] {
    append edited $line "\n"
    if {[regexp {^  PIN\s+(\S+)} $line -> current]} {
      continue
    }
    if {[regexp {^    USE SIGNAL ;} $line] && [dict exists $antenna_lines $current]} {
      append edited [dict get $antenna_lines $current]
      dict unset antenna_lines $current
      incr pin_count
    }
  }
  if {[dict size $antenna_lines]} {
    error "antenna figures: no PIN block in the LEF for [lrange [dict keys $antenna_lines] 0 9]"
  }

  set table [open $table_path w]
  puts $table "# Antenna figures of the signal pins of $level, written with its LEF from the final"
  puts $table "# database and the cell LEF's areas; the same figures are in $level.lef."
  puts $table [join $antenna_table "\n"]
  close $table
  puts "antenna figures: $pin_count signal pins of $level"
  return [string range $edited 0 end-1]
}
