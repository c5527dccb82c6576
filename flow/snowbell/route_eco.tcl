# Timing ECO on the routed top
#
# The last setup, hold, slew and load misses after detailed routing are repaired on the routed
# database. Misses are found with extracted parasitics, scaled per corner as sign-off scales
# them. Slew and load misses are repaired by sizing up the driver of each net that has one, on
# the extracted wires (the resizer's own repair cannot read a SPEF: it fell back to wire-load
# models, and in the release build it put a buffer on a 0.48 pF net). Setup misses of sign-off's
# functional mode go to repair_timing on the extracted wires; hold and fanout misses go to
# repair_timing and repair_design on placement estimates with the fitted layer values. Then
# fillers out, legalisation of the new and resized cells only, every signal wire destroyed and the
# whole top routed again on its guides, fillers back in.
#
# ECO_DRY_RUN=1 stops after the sizing, reports the misses left on the old wires and writes
# nothing.
#
# Environment: ECO_INPUT and ECO_OUTPUT (databases), PLATFORM_DIR, KIT_SRAM, BANK_MACRO,
# PARTITION_VIEWS, FILL_CELLS, GLOBAL_ROUTE_ADJUSTMENTS, LAYER_PARASITICS_FILE, ECO_REPORT (the
# router's DRC report), ECO_HOLD_MARGIN and ECO_SETUP_MARGIN (ns), ECO_SLEW_MARGIN and
# ECO_CAP_MARGIN (%).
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
source $::env(LAYER_PARASITICS_FILE)

# Extraction as sign-off makes it
# Cut resistances as the LEF gives them, the kit's nominal rules, and the capacitance of the
# slow and fast corners scaled by 1.12 and 0.88 through the SPEF's unit.
proc extracted {} {
  set tech [ord::get_db_tech]
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [$tech findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef [file rootname $::env(ECO_OUTPUT)].spef
  write_spef $spef
  set in [open $spef]
  set text [read $in]
  close $in
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set scaled [file rootname $spef]_$corner.spef
    if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" corner_text]} {
      error "eco: no '*C_UNIT 1 PF' line in $spef"
    }
    set out [open $scaled w]
    puts -nonewline $out $corner_text
    close $out
    read_spef -corner $corner $scaled
  }
}

# Worst slack of one corner, or nothing when the corner times no path of that kind
proc worst_slack {corner delay} {
  set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

# Cells over the library's fanout limit of 8, as sign-off counts them: OpenSTA counts the
# antenna diodes on a net as loads, sign-off does not (route g: 67 against 36 at one buffer).
# A partition's outputs have no fanout limit in its Liberty.
proc fanout_misses {} {
  set misses 0
  foreach net [[ord::get_db_block] getNets] {
    set driver [$net getFirstOutput]
    if {[$net isSpecial] || $driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
      continue
    }
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
        incr loads
      }
    }
    if {$loads > 8} {
      incr misses
    }
  }
  return $misses
}

proc electrical_misses {} {
  return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [fanout_misses]]
}

proc report_worst {label} {
  foreach corner {slow fast} {
    puts [format "eco %s: %s setup %s ns, hold %s ns" $label $corner \
      [worst_slack $corner max] [worst_slack $corner min]]
  }
  puts [format "eco %s: %d slew, %d capacitance and %d fanout pins over" $label {*}[electrical_misses]]
}

extracted
report_worst before

# Cells as they stand, to find what the repair adds, resizes or moves
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# The clock tree balanced on the extracted wires (flow/snowbell/clock_eco_balance.tcl)
set ::clock_eco_changed 0
set ::clock_eco_nets {}
if {[info exists ::env(CLOCK_ECO_BALANCE)] && $::env(CLOCK_ECO_BALANCE)} {
  source flow/snowbell/clock_eco_balance.tcl
}

# A routed top that meets both margins at both corners and every slew, load and fanout limit is
# written as it stands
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
set electrical [tcl::mathop::+ {*}[electrical_misses]]
if {$worst_setup >= $::env(ECO_SETUP_MARGIN) && $worst_hold >= $::env(ECO_HOLD_MARGIN)
    && $electrical == 0 && $::clock_eco_changed == 0} {
  puts "eco: setup and hold met with their margins and no electrical miss, nothing to repair"
  write_db $::env(ECO_OUTPUT)
  exit
}

# Drivers of nets over a slew or load limit at either corner, or within its margin of it
# (ECO_SLEW_MARGIN and ECO_CAP_MARGIN, in percent of the limit), on the extracted wires: the
# driver pin of a load miss, and the driver of the net of a slew miss at a load pin. The margin
# covers the route that follows and the difference from sign-off's extraction: release 1.5's
# stage read no load miss after its route, and sign-off read bank 0's output register
# u_pool.g_bank[0].bank_out_group[0] at 300.4 fF against its 300 fF limit at slow.
proc electrical_drivers {} {
  set drivers [dict create]
  set margins [dict create max_slew $::env(ECO_SLEW_MARGIN) max_capacitance $::env(ECO_CAP_MARGIN)]
  foreach corner {slow fast} {
    foreach check {max_slew max_capacitance} {
      sta::redirect_string_begin
      report_check_types -$check -max_count 2000 -scene $corner
      set text [sta::redirect_string_end]
      set ratio [expr {1.0 - [dict get $margins $check] / 100.0}]
      set parsed 0
      foreach line [split $text "\n"] {
        if {![regexp {^(\S+/\S+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+[-0-9.e]+ \((VIOLATED|MET)\)} $line -> name limit value]} {
          continue
        }
        incr parsed
        if {$value <= $ratio * $limit} {
          continue
        }
        set pin [get_pins $name]
        set net [get_nets -of_objects $pin]
        foreach driver [get_pins -of_objects $net -filter "direction == output"] {
          dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
        }
      }
      if {!$parsed} {
        error "eco: no $check line read at $corner from report_check_types"
      }
    }
  }
  return [dict keys $drivers]
}

# The next drive strength of a cell sg13g2_NAME_N: the smallest N' >= 2N of the same NAME that the
# kit has, or the largest there is
proc stronger {master} {
  if {![regexp {^(sg13g2_.+)_([0-9]+)$} $master -> base size]} {
    return ""
  }
  set best ""
  set largest ""
  foreach cell [get_lib_cells -quiet */${base}_*] {
    set name [get_name $cell]
    if {![regexp "^${base}_(\[0-9\]+)\$" $name -> n] || $n <= $size} {
      continue
    }
    if {$largest eq "" || $n > $largest} {
      set largest $n
    }
    if {$n >= 2 * $size && ($best eq "" || $n < $best)} {
      set best $n
    }
  }
  if {$best eq ""} {
    set best $largest
  }
  if {$best eq ""} {
    return ""
  }
  return ${base}_$best
}

# Up to three rounds of sizing on the extracted wires; a driver with no stronger cell (a bank, a
# partition, or a cell at its largest size) is reported and left
set sized 0
for {set round 1} {$round <= 3} {incr round} {
  set drivers [electrical_drivers]
  if {![llength $drivers]} {
    break
  }
  foreach name $drivers {
    # The database keeps the escaped brackets of a bus register's name that the timer drops
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      set inst [[ord::get_db_block] findInst [string map {\[ \\\[ \] \\\]} $name]]
    }
    if {$inst eq "NULL"} {
      puts "eco: $name is not an instance of the top"
      continue
    }
    set master [[$inst getMaster] getName]
    set target [stronger $master]
    if {$target eq ""} {
      puts "eco: $name ($master) has no stronger cell"
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $target]
    puts "eco: $name $master -> $target"
    incr sized
  }
}
puts [format "eco sized: %d cells; %d slew, %d capacitance and %d fanout pins over on the old wires" \
  $sized {*}[electrical_misses]]
if {[info exists ::env(ECO_DRY_RUN)] && $::env(ECO_DRY_RUN)} {
  exit
}

# Timing and fanout repair where a miss is left
remove_fillers
global_route -start_incremental

# Nets that the clock balance made or changed before the incremental route began
# The router routes again only the nets that change after -start_incremental, and release 1.3
# left the balance's new nets without guides and open. Each sink is connected again so that
# the router takes the net as changed.
set touched 0
foreach name [lsort -unique $::clock_eco_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  incr touched
}
puts "eco: $touched nets of the clock balance marked for the route"
# Setup repair on the extracted wires, in sign-off's functional mode
# The placement estimates read release 1.4's worst functional path (the register file's read
# data, from u_registers.access_addr[2] to core_rdata[1]) at +0.931 ns where the extraction read
# -0.269 ns at slow: a weak gate drives a long wire, whose resistance the estimates leave out. So
# setup is repaired before the estimates replace the extracted parasitics, with scan_en and
# test_mode held at 0 as sign-off's functional mode holds them; the flow's constraints leave them
# free, and their paths into the pclk flops' scan enables are not timed in sign-off's modes.
# Without buffer removal: removing a buffer merges its two nets, and the incremental router then
# looks for a segment at each pin of the merged net on the old routes; release 1.4's ECO stopped
# there (GRT-0703) in its first setup repair.
set test_ports [get_ports {scan_en test_mode}]
set_case_analysis 0 $test_ports
set func_setup 1e9
foreach corner {slow fast} {
  set func_setup [expr {min($func_setup, [worst_slack $corner max])}]
}
puts [format "eco: functional setup %.3f ns on the extracted wires" $func_setup]
if {$func_setup < $::env(ECO_SETUP_MARGIN)} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal -verbose
  foreach corner {slow fast} {
    puts [format "eco: functional setup after repair: %s %s ns" $corner [worst_slack $corner max]]
  }
}
unset_case_analysis $test_ports

# Fanout and hold repair on placement estimates with the fitted layer values
estimate_parasitics -placement
if {[fanout_misses] > 0} {
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
}
# After the clock balance the hold repair always runs, on the same estimates that it repairs on:
# the figure above times the balance's new nets without wires, and in release 1.3 it showed no
# hold miss while bank 4's clock pin, moved 0.127 ns later, left its mask input +0.005 ns
if {$worst_hold < $::env(ECO_HOLD_MARGIN) || $::clock_eco_changed} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
}

# Only new, resized and moved cells move in legalisation: a cell keeps its place only where its
# name, master and location are all as before
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    dict set changed $name 1
  }
}
set changed_cells [dict size $changed]

# Every signal wire destroyed
# Routing only the touched nets again stops the detailed router on this top (DRT-1010): it reads
# the jogged pin-access wires left at the banks', partitions' and ports' pins as non-orthogonal
# (route e and its repair trials in runs/snowbell_second_floorplan.rst). Destroying also the
# wires of every net with a pin on a bank, a partition or a port (2,403 nets) got past the pin
# access, but the router's first pass then counted 567,490 violations, most of them shorts
# (runs/release_1_0.rst). With every wire gone the router starts from its own pin access on the
# kept guides, as in the route stage.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco: $changed_cells cells new, resized or moved; $rerouted nets routed again"

global_route -end_incremental -allow_congestion

# Guides for balance nets inside one gcell
# The incremental route gives no guide to a new net whose pins share one gcell, and the detailed
# router left three such nets of the clock balance open in release 1.3. Each gets guides over
# its pins' gcells on Metal1 to Metal3, as the full route gives a net of one gcell.
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
proc gcell_edges {edges low high} {
  set first [lindex $edges 0]
  set last [lindex $edges end]
  foreach edge $edges {
    if {$edge <= $low} {
      set first $edge
    }
    if {$edge > $high} {
      set last $edge
      break
    }
  }
  return [list $first $last]
}
# Balance nets whose guides leave the gcells of their pins by more than one gcell lose those
# guides and get the same box guides over their pins' gcells. On release 1.5's top the incremental
# route, which is allowed congestion, led the 17 um net from bank 2's new request-clock delay
# cell to its leaf buffer 88 um west and back on Metal5: the leaf came 0.3 ns later where the
# balance foretold 0.136 ns, and set the top's clock skew (0.346 ns at slow against 0.30).
set gcell_size [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
proc guide_box {net} {
  set box {}
  foreach guide [$net getGuides] {
    set rect [$guide getBox]
    if {![llength $box]} {
      set box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    } else {
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, [$rect xMin])}] [expr {min($y0, [$rect yMin])}] \
        [expr {max($x1, [$rect xMax])}] [expr {max($y1, [$rect yMax])}]]
    }
  }
  return $box
}
set guided 0
set straightened 0
foreach name [lsort -unique $::clock_eco_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  lassign [gcell_edges $grid_x [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]] x0 x1
  lassign [gcell_edges $grid_y [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]] y0 y1
  set layers {Metal1 Metal2 Metal2 Metal3 Metal3 Metal2}
  set box [guide_box $net]
  if {[llength $box]} {
    lassign $box gx0 gy0 gx1 gy1
    if {$gx0 >= $x0 - $gcell_size && $gy0 >= $y0 - $gcell_size
        && $gx1 <= $x1 + $gcell_size && $gy1 <= $y1 + $gcell_size} {
      continue
    }
    set beyond [expr {max($x0 - $gx0, $y0 - $gy0, $gx1 - $x1, $gy1 - $y1)}]
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    # Metal4 too, so that each direction has two layers over a box of several gcells
    lappend layers Metal4 Metal3
    puts [format "eco: %s guides %.1f um beyond its pins' gcells, replaced" $name [ord::dbu_to_microns $beyond]]
    incr straightened
  }
  foreach {layer via} $layers {
    set tech [ord::get_db_tech]
    odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] [odb::new_Rect $x0 $y0 $x1 $y1] 0
  }
  puts [format "eco: %s given guides over %.1f x %.1f um" $name \
    [ord::dbu_to_microns [expr {$x1 - $x0}]] [ord::dbu_to_microns [expr {$y1 - $y0}]]]
  incr guided
}
puts "eco: $guided nets of the clock balance given guides of their own, $straightened of them in place of detours"

# Congestion marks taken off the guides
# The incremental global route ends with congestion, which it is allowed (GRT-0115), and the
# antenna repair's own incremental route then marks the guides of the nets that it routes again
# as congested. The detailed router refuses any congested guide (DRT-0352): release 1.5's first
# ECO run stopped so after its first detailed route had ended at 0 violations. Each marked guide
# is made again unmarked; the detailed router's violation count and sign-off's routing and drc
# checks judge the route.
proc uncongest_guides {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    foreach guide [$net getGuides] {
      if {![$guide isCongested]} {
        continue
      }
      set layer [$guide getLayer]
      set via_layer [$guide getViaLayer]
      set box [$guide getBox]
      set jumper [$guide isJumper]
      set to_term [$guide isConnectedToTerm]
      odb::dbGuide_destroy $guide
      set new [odb::dbGuide_create $net $layer $via_layer $box 0]
      $new setIsJumper $jumper
      $new setIsConnectedToTerm $to_term
      incr count
    }
  }
  puts "eco: $count guides marked congested made again unmarked"
}

set route_args [list -droute_end_iter 64 -verbose 1 -output_drc $::env(ECO_REPORT)]
uncongest_guides
detailed_route {*}$route_args
# The routed database before the antenna rounds, so that a stop in them does not lose the route
write_db [file rootname $::env(ECO_OUTPUT)]_eco_detailed.odb

# Antenna repair rounds as in the route stage
set rounds 0
while {[check_antennas] && $rounds < 5} {
  repair_antennas
  uncongest_guides
  detailed_route {*}$route_args
  incr rounds
}
if {[check_antennas]} {
  error "eco: antenna violations left after $rounds repair rounds"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Written before the extraction, which drops the router's patches from the wires it routed in
# this session (the release build's ECO wrote its database after it, and sign-off's routing
# check found 9,369 Metal2 to Metal4 minimum-area misses)
write_db $::env(ECO_OUTPUT)

# Every signal net with a driver and a load has wires
set open_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins >= 2} {
    lappend open_nets [$net getName]
  }
}
puts "eco: [llength $open_nets] nets with two or more pins and no wire"
if {[llength $open_nets]} {
  error "eco: nets left without wires: [lrange $open_nets 0 9]"
}
extracted
report_worst after
