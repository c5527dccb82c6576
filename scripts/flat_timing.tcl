# Flat timing of snowbell and its four chan_group copies, one corner and one mode a session

# Environment: FLAT_CORNER (slow or fast), FLAT_MODE, FLAT_SDC, TOP_NETLIST, PARTITION_NETLIST,
# TOP_SPEF, PARTITION_SPEF, PLATFORM_DIR, PDK_ROOT, and for func runs INPUT_PORTS, OUTPUT_PORTS,
# INPUT_OUTSIDE_NS, OUTPUT_OUTSIDE_NS.
proc fail {message} {
  puts "flat timing: FAIL ($message)"
  exit 1
}

foreach name {FLAT_CORNER FLAT_MODE FLAT_SDC TOP_NETLIST PARTITION_NETLIST TOP_SPEF PARTITION_SPEF
              PLATFORM_DIR PDK_ROOT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set partitions {u_group0 u_group1 u_group2 u_group3}
set bank_macro RM_IHPSG13_1P_512x32_c2_bm_bist

# Liberty of the corner
# The kit characterises the bank at -55 C and the cells at -40 C for the fast corner.
switch $corner {
  slow {
    set cell_lib $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    set bank_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${bank_macro}_slow_1p08V_125C.lib
  }
  fast {
    set cell_lib $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    set bank_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${bank_macro}_fast_1p32V_m55C.lib
  }
  default {
    fail "corner $corner is neither slow nor fast"
  }
}

set missing {}
foreach file [list $cell_lib $bank_lib $::env(TOP_NETLIST) $::env(PARTITION_NETLIST) $::env(TOP_SPEF) \
                $::env(PARTITION_SPEF) $::env(FLAT_SDC)] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  fail "missing [join $missing {, }]"
}
puts "corner $corner, mode $mode"
puts "reads $cell_lib"
puts "reads $bank_lib"
foreach name {TOP_NETLIST PARTITION_NETLIST TOP_SPEF PARTITION_SPEF FLAT_SDC} {
  puts "reads $::env($name)"
}

read_liberty $cell_lib
read_liberty $bank_lib

# Both levels linked flat
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(PARTITION_NETLIST)
if {![link_design snowbell]} {
  fail "snowbell does not link"
}
foreach partition $partitions {
  set cell [get_cells -quiet $partition]
  if {![llength $cell] || ![get_property $cell is_hierarchical] || [get_property $cell ref_name] ne "chan_group"} {
    fail "$partition is not a linked chan_group"
  }
}

# Parasitics
# The top's SPEF goes first. Reading a top-level net replaces its whole network, while a
# partition's net that ends on a port is added to the network of the top net outside it.
proc read_parasitics {file arguments} {
  sta::redirect_string_begin
  set code [catch {read_spef {*}$arguments $file} result]
  set messages [sta::redirect_string_end]
  set problems [regexp -all -inline -line {^(?:Warning|Error).*$} $messages]
  if {$code || [llength $problems]} {
    puts [join [lrange $problems 0 9] "\n"]
    fail "$file[expr {[llength $arguments] ? " under [lindex $arguments end]" : ""}]:\
      [expr {$code ? $result : "[llength $problems] names not found"}]"
  }
}

read_parasitics $::env(TOP_SPEF) {}
foreach partition $partitions {
  read_parasitics $::env(PARTITION_SPEF) [list -path $partition]
}

# Every driver with a load must be annotated, and every load of it reached.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
set partial {}
set list ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ unannotated} $line]} {
    set list unannotated
  } elseif {[regexp {^Found \d+ partially} $line]} {
    set list partial
  } elseif {[regexp {^\s+(\S+)} $line -> name] && $list ne ""} {
    lappend $list $name
  }
}
set loaded {}
foreach name $unannotated {
  set pin [get_pins -quiet $name]
  set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
  if {$net in {"" NULL}} {
    continue
  }
  if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend loaded $name
  }
}
puts "parasitics: [llength $unannotated] drivers unannotated ([llength $loaded] with loads),\
  [llength $partial] partly annotated"
if {[llength $loaded] || [llength $partial]} {
  puts "  unannotated: [lrange $loaded 0 9]"
  puts "  partly annotated: [lrange $partial 0 9]"
  fail "parasitics do not cover the netlist"
}

# Constraints of the mode, with the clocks propagated
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
# The two clocks are asynchronous, and every timer call would say so.
suppress_msg 1010
set period [get_property [get_clocks clk] period]
puts "clk period $period ns"

set failures 0

# Whole design
proc worst_end {delay arguments} {
  set ends [find_timing_paths {*}$arguments -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return ""
  }
  return [lindex $ends 0]
}

puts ""
puts "Whole design, $mode, $corner"
foreach {label delay} {setup max hold min} {
  set end [worst_end $delay {}]
  if {$end eq ""} {
    fail "no $label path"
  }
  set slack [get_property $end slack]
  puts [format "  worst %-5s %8.3f ns  %s -> %s" $label $slack \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  if {$slack < 0} {
    incr failures
  }
}

if {$mode ne "func"} {
  puts ""
  puts [expr {$failures ? "flat timing: FAIL ($failures misses)" : "flat timing: PASS"}]
  exit [expr {$failures != 0}]
}

# Pool stage registers
# They are found by tracing from the partitions' pool pins and the banks' pins through
# combinational cells. Scan, reset and clock pins are not data, so they neither end nor
# continue a trace.
set registers {}
foreach cell [all_registers -edge_triggered -cells] {
  dict set registers [get_full_name $cell] $cell
}

proc is_data {pin} {
  return [expr {![get_property $pin is_register_clock]
    && [get_property $pin lib_pin_name] ni {SCD SCE RESET_B SET_B}}]
}

proc registers_from {pins direction} {
  global registers bank_macro
  set toward [expr {$direction eq "fanin" ? "output" : "input"}]
  set onward [expr {$direction eq "fanin" ? "input" : "output"}]
  set found {}
  set seen {}
  set queue $pins
  while {[llength $queue]} {
    set queue [lassign $queue pin]
    foreach net [get_nets -quiet -of_objects $pin] {
      foreach end [get_pins -quiet -of_objects $net -filter "direction == $toward"] {
        if {[get_property $end is_hierarchical]} {
          continue
        }
        set cell [get_cells -of_objects $end]
        set name [get_full_name $cell]
        if {[dict exists $registers $name]} {
          if {($direction eq "fanin" || [is_data $end]) && ![dict exists $seen $name]} {
            dict set seen $name 1
            lappend found $cell
          }
          continue
        }
        if {[dict exists $seen $name]} {
          continue
        }
        dict set seen $name 1
        set master [get_property $cell ref_name]
        if {$master eq $bank_macro || [string match *lgcp* $master]} {
          continue
        }
        lappend queue {*}[get_pins -quiet -of_objects $cell -filter "direction == $onward"]
      }
    }
  }
  return $found
}

# Clock gate in front of a register's clock pin, through clock buffers
proc clock_gate_of {pin} {
  for {set level 0} {$level < 20} {incr level} {
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1 || [get_property $driver is_hierarchical]} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    if {[string match *lgcp* [get_property $cell ref_name]]} {
      return $cell
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $pin] != 1} {
      return ""
    }
  }
  return ""
}

# Registers that a clock gate clocks, through clock buffers
proc gated_registers {gate} {
  global registers
  set found {}
  set queue [get_pins -of_objects $gate -filter "direction == output"]
  while {[llength $queue]} {
    set queue [lassign $queue pin]
    # An output with no net ends the trace there
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} {
      continue
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if {[dict exists $registers [get_full_name $cell]]} {
        lappend found $cell
      } elseif {[llength [get_pins -of_objects $cell -filter "direction == input"]] == 1} {
        lappend queue {*}[get_pins -of_objects $cell -filter "direction == output"]
      }
    }
  }
  return $found
}

# Data pins of registers, and the enable of each clock gate that clocks one of them, so that a
# stage also checks the gate that loads its registers.
proc capture_pins {cells} {
  set pins {}
  set gates {}
  foreach cell $cells {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[is_data $pin]} {
        lappend pins $pin
      } elseif {[get_property $pin is_register_clock]} {
        set gate [clock_gate_of $pin]
        if {$gate ne ""} {
          dict set gates [get_full_name $gate] [get_pins -of_objects $gate -filter "lib_pin_name == GATE"]
        }
      }
    }
  }
  return [concat $pins [dict values $gates]]
}

proc data_pins {cells} {
  set pins {}
  foreach pin [get_pins -of_objects $cells -filter "direction == input"] {
    if {[is_data $pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc output_pins {cells} {
  return [get_pins -of_objects $cells -filter "direction == output"]
}

proc common {first second} {
  set names [lmap cell $second {get_full_name $cell}]
  set both {}
  foreach cell $first {
    if {[get_full_name $cell] in $names} {
      lappend both $cell
    }
  }
  return $both
}

proc merge {first second} {
  set cells {}
  foreach cell [concat $first $second] {
    dict set cells [get_full_name $cell] $cell
  }
  return [dict values $cells]
}

set banks {}
foreach cell [get_cells -hierarchical -filter "ref_name == $bank_macro"] {
  if {![regexp {u_bank(\d)} [get_full_name $cell] -> bank]} {
    fail "bank [get_full_name $cell] has no number in its name"
  }
  dict set banks $bank $cell
}
if {[lsort [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
  fail "banks found: [lsort [dict keys $banks]]"
}

foreach group {0 1 2 3} {
  set partition [lindex $partitions $group]
  set request_pins($group) [get_pins "$partition/mem_req_valid $partition/mem_req_write $partition/mem_req_addr[*]\
    $partition/mem_req_mask[*] $partition/mem_req_wdata[*]"]
  set response_pins($group) [get_pins "$partition/mem_rsp_valid $partition/mem_rsp_rdata[*]"]
  set landing($group) [registers_from $request_pins($group) fanout]
  # The landing FIFO's read pointer and count select its head and make the head's valid, so
  # stage 1-2 starts at them as well as at its entries
  set landing_control($group) {}
  foreach name [dict keys $registers] {
    foreach prefix [list "u_pool.g_landing\[$group\].landing_read_ptr\[" "u_pool.g_landing\[$group\].landing_count\["] {
      if {[string first $prefix $name] == 0} {
        lappend landing_control($group) [dict get $registers $name]
      }
    }
  }
  if {[llength $landing_control($group)] != 5} {
    fail "group $group: [llength $landing_control($group)] landing read pointer and count registers found, 5 expected"
  }
  set return_landing($group) [registers_from $response_pins($group) fanin]
  set returns($group) [registers_from [data_pins $return_landing($group)] fanin]
}

dict for {bank macro} $banks {
  set name [get_full_name $macro]
  set sram_inputs($bank) [get_pins "$name/A_MEN $name/A_WEN $name/A_REN $name/A_ADDR[*] $name/A_DIN[*] $name/A_BM[*]"]
  set sram_clock($bank) [get_pins $name/A_CLK]
  set bank_request($bank) [registers_from $sram_inputs($bank) fanin]
  # The owner of a request is loaded with it but does not reach the SRAM.
  set gates {}
  foreach pin [get_pins -of_objects $bank_request($bank) -filter "direction == input"] {
    if {[get_property $pin is_register_clock]} {
      set gate [clock_gate_of $pin]
      if {$gate ne ""} {
        dict set gates [get_full_name $gate] $gate
      }
    }
  }
  foreach gate [dict values $gates] {
    set bank_request($bank) [merge $bank_request($bank) [gated_registers $gate]]
  }
  # Registers that carry the read's valid and owner beside the SRAM, edges 3 and 4
  set shadow($bank) [registers_from [output_pins $bank_request($bank)] fanout]
  set bank_output($bank) [merge [registers_from [get_pins "$name/A_DOUT[*]"] fanout] \
    [registers_from [output_pins $shadow($bank)] fanout]]
  set output_reach($bank) [registers_from [output_pins $bank_output($bank)] fanout]
}

puts ""
puts "Stage registers found"
foreach group {0 1 2 3} {
  puts [format "  group %d: %3d landing, %d landing pointer and count, %2d return landing" $group [llength $landing($group)] \
    [llength $landing_control($group)] [llength $return_landing($group)]]
}
dict for {bank macro} $banks {
  puts [format "  bank %d: %3d bank request, %2d beside the SRAM, %3d bank output" $bank [llength $bank_request($bank)] \
    [llength $shadow($bank)] [llength $bank_output($bank)]]
}

# Seven stages for every pair
set stage_names {0-1 1-2 2-3 3-4 4-5 5-6 6-7}
proc stage_slack {delay arguments} {
  set end [worst_end $delay $arguments]
  if {$end eq ""} {
    return ""
  }
  return [get_property $end slack]
}

set stage_cache {}
foreach group {0 1 2 3} {
  dict for {bank macro} $banks {
    set return_pair [common $returns($group) $output_reach($bank)]
    if {![llength $return_pair] || ![llength $landing($group)] || ![llength $return_landing($group)]
        || ![llength $bank_request($bank)] || ![llength $bank_output($bank)]} {
      fail "stage registers of group $group and bank $bank not found"
    }
    # Stages 0-1 and 6-7 belong to the partition, 2-3 and 3-4 to the bank, 5-6 to the
    # partition and bank channel. Each is timed once and shared.
    set channel [expr {$bank / 4}]
    set queries [list \
      "0-1 $group" [list -through $request_pins($group) -to [capture_pins $landing($group)]] \
      "1-2 $group $bank" [list -from [concat $landing($group) $landing_control($group)] -to [capture_pins $bank_request($bank)]] \
      "2-3 $bank" [list -from $bank_request($bank) -to [concat $sram_inputs($bank) [capture_pins $shadow($bank)]]] \
      "3-4 $bank" [list -from [concat $sram_clock($bank) $shadow($bank)] -to [capture_pins $bank_output($bank)]] \
      "4-5 $group $bank" [list -from $bank_output($bank) -to [capture_pins $return_pair]] \
      "5-6 $group $channel" [list -from $return_pair -to [capture_pins $return_landing($group)]] \
      "6-7 $group" [list -from $return_landing($group) -through $response_pins($group)]]
    foreach {key arguments} $queries {
      if {![dict exists $stage_cache $key]} {
        dict set stage_cache $key [list [stage_slack max $arguments] [stage_slack min $arguments]]
      }
      set stage [lindex $key 0]
      set result($group,$bank,$stage) [dict get $stage_cache $key]
    }
  }
}

foreach {label index} {setup 0 hold 1} {
  puts ""
  puts "Pool stages, worst $label slack (ns), $mode, $corner"
  puts [format "  %-10s %s" pair [join [lmap stage $stage_names {format %7s $stage}] " "]]
  foreach group {0 1 2 3} {
    dict for {bank macro} $banks {
      set row {}
      foreach stage $stage_names {
        set slack [lindex $result($group,$bank,$stage) $index]
        if {$slack eq ""} {
          lappend row [format %7s "none"]
          incr failures
        } else {
          lappend row [format %7.3f $slack]
          if {$slack < 0} {
            incr failures
          }
        }
      }
      puts [format "  %-10s %s" "g$group b$bank" [join $row " "]]
    }
  }
}

# Partition port budgets in every copy
# The partition's part is timed as its own sign-off times it. An input arrives at the pin
# INPUT_OUTSIDE_NS after the mean clock arrival at the copy's registers, and an output must
# leave the pin OUTPUT_OUTSIDE_NS before the next one, less the setup uncertainty. The net
# that crosses the edge counts to the top, so the partition's part begins at the first cell
# pin inside and ends at the driver's output inside.
foreach name {INPUT_PORTS OUTPUT_PORTS INPUT_OUTSIDE_NS OUTPUT_OUTSIDE_NS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}

set latencies [dict get [::clock_arrival::latencies] clk]
foreach partition $partitions {
  set sum 0.0
  set count 0
  dict for {pin corners} $latencies {
    if {[string match $partition/* [get_full_name $pin]]} {
      set sum [expr {$sum + [lindex [dict values $corners] 0]}]
      incr count
    }
  }
  if {!$count} {
    fail "no clocked register in $partition"
  }
  set mean($partition) [sta::time_sta_ui [expr {$sum / $count}]]
}

# Setup uncertainty of clk, as the SDC set it
close [file tempfile written .sdc]
write_sdc -no_timestamp $written
set channel [open $written]
set constraints [read $channel]
close $channel
file delete $written
if {![regexp -line {^set_clock_uncertainty -setup ([0-9.]+) (?:\[get_clocks \{?)?clk(?:\}?\])?$} $constraints -> uncertainty]} {
  fail "no setup uncertainty on clk"
}

proc inside_slack {partition pin direction} {
  global mean period uncertainty
  set worst ""
  foreach end [find_timing_paths -through $pin -path_delay max -group_path_count 10 -endpoint_path_count 1] {
    set points [get_property $end points]
    set names [lmap point $points {get_full_name [get_property $point pin]}]
    set inside [lmap name $names {string match $partition/* $name}]
    if {$direction eq "input"} {
      set index [lsearch -exact $inside 1]
      if {$index < 0} {
        continue
      }
      set arrival [get_property [lindex $points $index] arrival]
      set slack [expr {[get_property $end slack] + $arrival - $mean($partition) - $::env(INPUT_OUTSIDE_NS)}]
    } else {
      set index [expr {[lsearch -exact $inside 0] - 1}]
      if {$index < 0} {
        continue
      }
      set arrival [get_property [lindex $points $index] arrival]
      set required [expr {$period + $mean($partition) - $::env(OUTPUT_OUTSIDE_NS) - $uncertainty}]
      set slack [expr {$required - $arrival}]
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

puts ""
puts [format "Partition port budgets, worst slack inside the partition (ns), %s, %s" $mode $corner]
puts [format "  inputs arrive %.3f ns and outputs leave %.3f ns from the mean clock arrival, setup uncertainty %.3f ns" \
  $::env(INPUT_OUTSIDE_NS) $::env(OUTPUT_OUTSIDE_NS) $uncertainty]
puts [format "  mean clock arrival: %s" [join [lmap partition $partitions {format "%s %.3f" $partition $mean($partition)}] ", "]]
puts [format "  %-16s %-6s %s" port side [join [lmap partition $partitions {format %9s $partition}] " "]]
foreach {direction ports} [list input $::env(INPUT_PORTS) output $::env(OUTPUT_PORTS)] {
  foreach port $ports {
    set row {}
    foreach partition $partitions {
      set pins [get_pins -quiet "$partition/$port $partition/$port\[*\]"]
      if {![llength $pins]} {
        fail "$partition has no port $port"
      }
      set worst ""
      foreach pin $pins {
        set slack [inside_slack $partition $pin $direction]
        if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
          set worst $slack
        }
      }
      if {$worst eq ""} {
        lappend row [format %9s "none"]
        incr failures
      } else {
        lappend row [format %9.3f $worst]
        if {$worst < 0} {
          incr failures
        }
      }
    }
    puts [format "  %-16s %-6s %s" $port $direction [join $row " "]]
  }
}

puts ""
puts [expr {$failures ? "flat timing: FAIL ($failures misses)" : "flat timing: PASS"}]
exit [expr {$failures != 0}]
