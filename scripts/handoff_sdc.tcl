# Self-contained mode constraints for the hand-off, one level and mode a session

# ACTION=write reads the mode's SDC on the final database with the slow extraction and writes it
# out with every port budget as a number against a reference pin. ACTION=verify reads only the
# written file in a new session and must give the same slack, which shows that nothing outside
# the file was needed.
proc fail {message} {
  puts "handoff sdc: FAIL ($message)"
  exit 1
}

foreach name {ACTION LEVEL MODE DATABASE SPEF OUTPUT SLACK_FILE PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set level $::env(LEVEL)
set mode $::env(MODE)
set action $::env(ACTION)

# Slow corner
set libraries [list $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
if {$level eq "snowbell"} {
  lappend libraries $::env(KIT_SRAM)/lib/$::env(BANK_MACRO)_slow_1p08V_125C.lib
  lappend libraries $::env(PARTITION_VIEWS)/chan_group_slow.lib
}
foreach file [concat $libraries [list $::env(DATABASE) $::env(SPEF)]] {
  if {![file readable $file]} {
    fail "missing $file"
  }
}
foreach library $libraries {
  read_liberty $library
}
read_db $::env(DATABASE)
read_spef $::env(SPEF)

proc slack_figures {} {
  set figures {}
  foreach side {max min} {
    sta::redirect_string_begin
    report_worst_slack -$side -digits 4
    set text [sta::redirect_string_end]
    if {![regexp {worst slack \S+ (-?[0-9.]+)} $text -> value]} {
      fail "no worst $side slack in '$text'"
    }
    lappend figures "worst_$side $value"
  }
  sta::redirect_string_begin
  report_tns -digits 4
  set text [sta::redirect_string_end]
  if {![regexp {tns \S+ (-?[0-9.]+)} $text -> value]} {
    fail "no total negative slack in '$text'"
  }
  lappend figures "tns_max $value"
  sta::redirect_string_begin
  check_setup -unconstrained_endpoints
  set text [sta::redirect_string_end]
  lappend figures "unconstrained_lines [llength [regexp -all -inline -line {^\s+\S} $text]]"
  return $figures
}

if {$action eq "write"} {
  set sdc constraints/$level/$mode.sdc
  if {![file readable $sdc]} {
    fail "missing $sdc"
  }
  set ::clock_tree_built 1
  read_sdc $sdc
  set figures [slack_figures]
  write_sdc -no_timestamp -digits 4 $::env(OUTPUT)
  set output [open $::env(SLACK_FILE) w]
  puts $output [join $figures "\n"]
  close $output
  puts "handoff sdc: $level $mode written, [join $figures {, }]"
  exit 0
}

if {$action ne "verify"} {
  fail "ACTION is $action"
}

# The written file alone
set input [open $::env(OUTPUT)]
set text [read $input]
close $input
foreach pattern {{^\s*source\s} {at_mean_arrival} {mean_clock_arrival} {clock_tree_built}} {
  if {[regexp -line $pattern $text]} {
    fail "$::env(OUTPUT) still holds '$pattern'"
  }
}
read_sdc $::env(OUTPUT)

# Every port but a clock's has a budget: an input or output delay, or a maximum delay from or
# to it (the asynchronous resets in func)
set budgeted {}
foreach command [split [string map [list "\\\n" " "] $text] "\n"] {
  if {![regexp {^set_(input_delay|output_delay|max_delay) } $command]} {
    continue
  }
  foreach {match names} [regexp -all -inline {\[get_ports \{([^\}]+)\}\]} $command] {
    foreach name $names {
      dict set budgeted $name 1
    }
  }
}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set unbudgeted {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[get_property $port direction] in {input output inout} && $name ni $clock_ports &&
      ![dict exists $budgeted $name]} {
    lappend unbudgeted $name
  }
}
if {[llength $unbudgeted]} {
  fail "no budget for [llength $unbudgeted] ports: [lrange $unbudgeted 0 9]"
}
if {[llength [info commands at_mean_arrival]]} {
  fail "at_mean_arrival is defined in the verifying session"
}
set figures [slack_figures]
set input [open $::env(SLACK_FILE)]
set expected [split [string trim [read $input]] "\n"]
close $input
if {$figures ne $expected} {
  fail "the written SDC gives [join $figures {, }], the source gave [join $expected {, }]"
}
puts "handoff sdc: PASS $level $mode, [join $figures {, }] from the written file alone"
