# Timing ECO on the routed top
#
# The last setup and hold misses after detailed routing are repaired on the routed database with
# extracted parasitics: fillers out, repair_timing, legalisation of the new and resized cells only,
# the wires of every net whose pins changed destroyed, an incremental global route and a detailed
# route of those nets, fillers back in.
#
# Environment: ECO_INPUT and ECO_OUTPUT (databases), PLATFORM_DIR, KIT_SRAM, BANK_MACRO,
# PARTITION_VIEWS, FILL_CELLS, GLOBAL_ROUTE_ADJUSTMENTS, ECO_REPORT (the router's DRC report),
# ECO_HOLD_MARGIN and ECO_SETUP_MARGIN (ns).
define_corners slow fast
read_liberty -corner slow $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner slow $::env(KIT_SRAM)/lib/$::env(BANK_MACRO)_slow_1p08V_125C.lib
read_liberty -corner fast $::env(KIT_SRAM)/lib/$::env(BANK_MACRO)_fast_1p32V_m55C.lib
read_liberty -corner slow $::env(PARTITION_VIEWS)/chan_group_slow.lib
read_liberty -corner fast $::env(PARTITION_VIEWS)/chan_group_fast.lib
read_db $::env(ECO_INPUT)

set_routing_layers -signal Metal2-TopMetal1
foreach {layer adjustment} $::env(GLOBAL_ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

set ::clock_tree_built 1
read_sdc constraints/snowbell/flow.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

proc extracted {} {
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef [file rootname $::env(ECO_OUTPUT)].spef
  write_spef $spef
  read_spef $spef
}

# Worst slack of one corner, or nothing when the corner times no path of that kind
proc worst_slack {corner delay} {
  set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

proc report_worst {label} {
  foreach corner {slow fast} {
    puts [format "eco %s: %s setup %s ns, hold %s ns" $label $corner \
      [worst_slack $corner max] [worst_slack $corner min]]
  }
}

extracted
report_worst before

# A routed top that meets both margins at both corners is written as it stands
set worst_setup 1e9
set worst_hold 1e9
foreach corner {slow fast} {
  set setup [worst_slack $corner max]
  set hold [worst_slack $corner min]
  if {$setup eq "" || $hold eq ""} {
    error "eco: the $corner corner times no setup or no hold path"
  }
  set worst_setup [expr {min($worst_setup, $setup)}]
  set worst_hold [expr {min($worst_hold, $hold)}]
}
if {$worst_setup >= $::env(ECO_SETUP_MARGIN) && $worst_hold >= $::env(ECO_HOLD_MARGIN)} {
  puts "eco: setup and hold met with their margins, nothing to repair"
  write_db $::env(ECO_OUTPUT)
  exit
}

# Cells as they stand, to find what the repair adds, resizes or moves
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# Only new and resized cells move in legalisation
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Wires of every net on a new, resized or moved cell
set touched [dict create]
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed_cells cells new, resized or moved; [dict size $touched] nets rerouted"

global_route -end_incremental -allow_congestion
# On this top the router stops here (DRT-1010): it reads the jogged pin-access wires at the
# banks', partitions' and ports' pins as non-orthogonal, and routing those nets again as well did
# not help (routes e and its repair trials in runs/snowbell_second_floorplan.rst). So the route
# stage's repair keeps margins that leave this stage nothing to do (flow/snowbell/config.mk).
detailed_route -droute_end_iter 64 -verbose 1 -output_drc $::env(ECO_REPORT)
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extracted
report_worst after
write_db $::env(ECO_OUTPUT)
