# Timing view and abstract of chan_group, one corner a session

# With several corners loaded, write_timing_model gives the fast view the slow clock-to-output,
# which hides hold misses at the top, so each corner gets its own session.
set corner $::env(VIEW_CORNER)
set results $::env(RESULTS_DIR)
set libraries [dict create \
  slow sg13g2_stdcell_slow_1p08V_125C.lib \
  fast sg13g2_stdcell_fast_1p32V_m40C.lib \
  typ sg13g2_stdcell_typ_1p20V_25C.lib]

set source $::env(VIEW_SOURCE)
read_db $results/$source.odb
read_liberty $::env(PLATFORM_DIR)/lib/[dict get $libraries $corner]

# Constraints without drivers
# From the tree on, the clock is propagated, so every arc carries the partition's insertion delay.
set abstract_view 1
if {$source ne "3_place"} {
  set ::clock_tree_built 1
}
read_sdc constraints/chan_group/flow.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics
# The kit has one set of extraction rules, so every corner's view reads the same extraction.
if {$source eq "6_final"} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}
report_clock_min_period

write_timing_model -library_name chan_group_$corner -cell_name chan_group $results/chan_group_$corner.lib
if {$corner ne "slow"} {
  exit
}

# Abstract
# Metal1 to Metal4 stay obstructed over the whole block. On Metal5 only the grid's own shapes
# are obstructed, and TopMetal1 carries only the block's supply straps, which are its pins, so
# the top can route across the block between them: eastward on Metal5 and northward on
# TopMetal1. The bank rows leave the top no other northward layer than TopMetal1 over the banks
# and the gap between the bank columns, so the top needs these tracks beside the pool.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set metal5 {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        if {[[$box getTechLayer] getName] eq "Metal5"} {
          lappend metal5 [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      lassign [$box getViaXY] x y
      foreach shape [$via getBoxes] {
        if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq "Metal5"} {
          lappend metal5 [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
            [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
        }
      }
    }
  }
}

write_abstract_lef -bloat_occupied_layers $results/chan_group_full.lef
set input [open $results/chan_group_full.lef]
set text [read $input]
close $input

set obstruction "    LAYER Metal5 ;\n"
foreach rect $metal5 {
  append obstruction [format "     RECT %.3f %.3f %.3f %.3f ;\n" {*}[lmap value $rect {expr {double($value) / $dbu}}]]
}
set pattern {    LAYER Metal5 ;\n[^\n]*\n}
if {![regsub $pattern $text $obstruction text]} {
  error "abstract: the Metal5 obstruction was not found in the written LEF"
}
set pattern {    LAYER TopMetal1 ;\n[^\n]*RECT[^\n]*\n}
set obstructions [string first "  OBS" $text]
set pins [string range $text 0 [expr {$obstructions - 1}]]
set rest [string range $text $obstructions end]
if {![regsub $pattern $rest "" rest]} {
  error "abstract: the TopMetal1 obstruction was not found in the written LEF"
}
set text $pins$rest

# Antenna figures of the pins
# write_abstract_lef gives the pins none, so the top's router and antenna check would see no gate
# behind an input and no diffusion on an output. Each input pin gets the gate area of every cell
# input on its net inside the block and the diffusion area of its pin diode and any repair diode;
# each output gets the diffusion area of its driver (and of any diode on its net), and the gate
# area of cells inside that also read it. The areas are the cell LEF's, on the pin's layer.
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
    error "abstract: no antenna areas in $path"
  }
  return $areas
}

proc cell_area {areas master pin kind} {
  if {[dict exists $areas $master $pin $kind]} {
    return [dict get $areas $master $pin $kind]
  }
  return 0.0
}

set cell_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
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
    error "abstract: pin $name has no shape"
  }
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      set mterm [$iterm getMTerm]
      set master [[$mterm getMaster] getName]
      set pin [$mterm getName]
      if {[$mterm getSigType] ne "SIGNAL"} {
        continue
      }
      if {![dict exists $areas $master] && ![string match sg13g2_* $master]} {
        error "abstract: $master on pin $name is not a standard cell"
      }
      set gate [expr {$gate + [cell_area $areas $master $pin GATE]}]
      set diff [expr {$diff + [cell_area $areas $master $pin DIFF]}]
    }
  }
  if {$direction eq "INPUT" && $gate == 0.0} {
    # An input that reaches no gate (an unread port) has no gate area to state.
    puts "abstract: input $name reaches no gate"
  }
  if {$direction eq "OUTPUT" && $diff == 0.0} {
    error "abstract: output $name has no driver diffusion"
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
foreach line [split $text "\n"] {
  append edited $line "\n"
  if {[regexp {^  PIN\s+(\S+)} $line -> current]} {
    continue
  }
  if {[regexp {^    USE SIGNAL ;} $line] && [info exists current] && [dict exists $antenna_lines $current]} {
    append edited [dict get $antenna_lines $current]
    dict unset antenna_lines $current
    incr pin_count
  }
}
set text [string range $edited 0 end-1]
if {[dict size $antenna_lines]} {
  error "abstract: no PIN block in the LEF for [dict keys $antenna_lines]"
}
set table [open $results/chan_group_antenna.txt w]
puts $table "# Antenna figures of chan_group's signal pins, written by flow/chan_group/abstract.tcl"
puts $table "# from the final database and the cell LEF's areas; the same figures are in chan_group.lef."
puts $table [join $antenna_table "\n"]
close $table
puts "abstract: antenna figures on $pin_count signal pins"

set output [open $results/chan_group.lef w]
puts -nonewline $output $text
close $output
puts "abstract: [llength $metal5] Metal5 obstructions"
