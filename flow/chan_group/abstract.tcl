# Timing view and abstract of chan_group, one corner a session

# With several corners loaded, write_timing_model gives the fast view the slow clock-to-output,
# which hides hold misses at the top, so each corner gets its own session. With VIEW_TIMING = 0
# the session writes the abstract alone: the final views come from sign-off's netlist and each
# corner's parasitics (flow/common/timing_view.tcl).
set corner $::env(VIEW_CORNER)
set results $::env(RESULTS_DIR)
set timing [expr {![info exists ::env(VIEW_TIMING)] || $::env(VIEW_TIMING)}]
set libraries [dict create \
  slow sg13g2_stdcell_slow_1p08V_125C.lib \
  fast sg13g2_stdcell_fast_1p32V_m40C.lib \
  typ sg13g2_stdcell_typ_1p20V_25C.lib]

set source $::env(VIEW_SOURCE)
read_db $results/$source.odb
if {$timing && $source eq "6_final"} {
  error "abstract: the final views come from sign-off's parasitics (flow/common/timing_view.tcl), not from this session"
}
if {$timing} {
  read_liberty $::env(PLATFORM_DIR)/lib/[dict get $libraries $corner]

  # Constraints without drivers
  # From the tree on, the clock is propagated, so every arc carries the partition's insertion
  # delay.
  set abstract_view 1
  if {$source ne "3_place"} {
    set ::clock_tree_built 1
  }
  read_sdc constraints/chan_group/flow.sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  report_clock_min_period

  write_timing_model -library_name chan_group_$corner -cell_name chan_group $results/chan_group_$corner.lib
}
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
source flow/common/antenna_lef.tcl
set text [add_antenna_figures $block $text $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $results/chan_group_antenna.txt chan_group]

set output [open $results/chan_group.lef w]
puts -nonewline $output $text
close $output
puts "abstract: [llength $metal5] Metal5 obstructions"
