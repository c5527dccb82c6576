# Slack and clock tree of a level after the tree, at both corners

# Environment: REPORT_DB, REPORT_SDC, PLATFORM_DIR, and REPORT_PARASITICS (placement,
# global_routing or extracted); for the top also KIT_SRAM, BANK_MACRO and PARTITION_VIEWS.
define_corners slow fast
read_liberty -corner slow $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
if {[info exists ::env(PARTITION_VIEWS)]} {
  read_liberty -corner slow $::env(KIT_SRAM)/lib/$::env(BANK_MACRO)_slow_1p08V_125C.lib
  read_liberty -corner fast $::env(KIT_SRAM)/lib/$::env(BANK_MACRO)_fast_1p32V_m55C.lib
  read_liberty -corner slow $::env(PARTITION_VIEWS)/chan_group_slow.lib
  read_liberty -corner fast $::env(PARTITION_VIEWS)/chan_group_fast.lib
}
read_db $::env(REPORT_DB)

# Constraints with the tree in place
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]

# Parasitics
if {[info exists ::env(LAYER_PARASITICS_FILE)]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
set parasitics $::env(REPORT_PARASITICS)
if {$parasitics eq "extracted"} {
  # One nominal extraction serves both corners here, unlike sign-off's max and min RC.
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef [file rootname $::env(REPORT_DB)].spef
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -$parasitics
}

# Slack by corner
proc worst {corner delay} {
  set ends [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return "none"
  }
  return [format %.3f [get_property [lindex $ends 0] slack]]
}

proc total {corner delay} {
  set sum 0.0
  foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0.0] {
    set sum [expr {$sum + [get_property $path slack]}]
  }
  return [format %.3f $sum]
}

foreach corner {slow fast} {
  puts "$corner: worst setup slack [worst $corner max] ns, setup TNS [total $corner max] ns,\
    worst hold slack [worst $corner min] ns, hold TNS [total $corner min] ns"
}

# Register clock arrivals
# Each register's arrival is taken midway between early and late, as the port budgets count it.
set arrivals [dict get [::clock_arrival::latencies] clk]
foreach corner {slow fast} {
  set times {}
  dict for {pin corners} $arrivals {
    if {[dict exists $corners $corner]} {
      lappend times [expr {[dict get $corners $corner] * 1e9}]
    }
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "%s: clock latency at %d registers, least %.3f ns, mean %.3f ns, most %.3f ns, spread %.3f ns" \
    $corner [llength $times] $low $mean $high [expr {$high - $low}]]
}

# Registers on port paths against the mean arrival
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk rst_n scan_en test_mode}} {
    lappend inputs $port
  }
}
set port_registers {}
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  lappend port_registers [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  lappend port_registers [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
}
set port_registers [lsort -unique $port_registers]
foreach corner {slow fast} {
  set times {}
  dict for {pin corners} $arrivals {
    if {[dict exists $corners $corner]} {
      lappend times [dict get $corners $corner]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set farthest 0.0
  set count 0
  dict for {pin corners} $arrivals {
    set name [get_full_name [$pin instance]]
    if {$name ni $port_registers || ![dict exists $corners $corner]} {
      continue
    }
    incr count
    set farthest [expr {max($farthest, abs([dict get $corners $corner] - $mean))}]
  }
  puts [format "%s: %d port registers, farthest %.3f ns from the mean arrival" $corner $count [expr {$farthest * 1e9}]]
}

# Clock slew, worst of both corners, at register clock pins and at every input on a clock net
proc worst_slew {pins} {
  set worst {0.0 none}
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew > [lindex $worst 0]} {
      set worst [list $slew [get_full_name $pin]]
    }
  }
  return $worst
}

set clock_pins {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend clock_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
}
puts [format "clock pin slew at most %.3f ns, at %s" {*}[worst_slew [all_registers -clock_pins]]]
lassign [worst_slew $clock_pins] slew pin
puts [format "clock network slew at most %.3f ns over %d pins, at %s" $slew [llength $clock_pins] $pin]

report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 3
report_design_area
