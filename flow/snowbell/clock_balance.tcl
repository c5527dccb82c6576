# Balance of the branches of flow/snowbell/clock_tree.tcl at the slow corner

# Every register tap and gate tap is brought to one target latency T, each partition clock pin to
# T less the partition's own insertion delay, and each bank clock pin to BANK_CLOCK_LEAD before
# the mean of its output registers. Delay only ever goes in: a chain of CLOCK_DELAY_CELL in front
# of the tap or pin buffer. Where a partition or bank is already later than that allows, T moves
# up instead. Each round of insertion is followed by a new measurement. Hook scripts are sourced
# inside a procedure, so what the procedures here share is declared global.
global balance_block balance_corner balance_delay_cell balance_partition_latency balance_lead balance_delay_count
set balance_block [ord::get_db_block]
set balance_corner slow
set balance_delay_cell $::env(CLOCK_DELAY_CELL)
set balance_partition_latency [string trim [read [open $::env(PARTITION_VIEWS)/chan_group_slow.latency]]]
if {![string is double -strict $balance_partition_latency] || $balance_partition_latency <= 0.0} {
  error "clock_balance: no insertion delay in $::env(PARTITION_VIEWS)/chan_group_slow.latency"
}
set balance_lead $::env(BANK_CLOCK_LEAD)

# Tap behind a clock pin: up the drivers to the first net that a tap or branch buffer drives
proc tap_of {net} {
  global balance_tap_cache
  set key [$net getName]
  if {[info exists balance_tap_cache($key)]} {
    return $balance_tap_cache($key)
  }
  set tap ""
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set name [$inst getName]
    if {[regexp {^clock_(tap_.*|partition_\d)$} $name -> tap]} {
    } elseif {[regexp {^clock_(tap_.*|partition_\d)_delay_\d+$} $name -> tap]} {
    } else {
      foreach input {A CLK} {
        set iterm [$inst findITerm $input]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          set tap [tap_of [$iterm getNet]]
          break
        }
      }
    }
  }
  set balance_tap_cache($key) $tap
  return $tap
}

proc seconds_to_ns {value} {
  return [expr {$value * 1e9}]
}

proc arrival_ns {pin_name} {
  global balance_corner
  set pin [get_pins $pin_name]
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [seconds_to_ns [dict get $arrival clk $balance_corner]]
}

# Mean latency by tap, the partition pins and the banks
proc measure {} {
  global balance_corner balance_tap_cache balance_block balance_partition_latency
  array unset output_tap
  array unset balance_tap_cache
  estimate_parasitics -placement
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  set sums {}
  set counts {}
  set outputs {}
  dict for {pin corners} $latencies {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set tap [tap_of $net]
    if {$tap eq ""} {
      error "clock_balance: [get_full_name $pin] is on no tap"
    }
    set latency [seconds_to_ns [dict get $corners $balance_corner]]
    dict incr counts $tap
    dict set sums $tap [expr {([dict exists $sums $tap] ? [dict get $sums $tap] : 0.0) + $latency}]
    if {[regexp {^u_pool\.g_bank\\?\[(\d)\\?\]\.bank_out_data} [[$iterm getInst] getName] -> bank]} {
      dict lappend outputs $bank $latency
      set output_tap($bank) $tap
    }
  }
  set means {}
  dict for {tap sum} $sums {
    dict set means $tap [expr {$sum / [dict get $counts $tap]}]
  }
  set pins {}
  foreach number {0 1 2 3} {
    dict set pins partition_$number [expr {[arrival_ns u_group$number/clk] + $balance_partition_latency}]
  }
  foreach bank [lsort [dict keys $outputs]] {
    set values [dict get $outputs $bank]
    foreach iterm [[[[$balance_block findInst clock_tap_bank_$bank] findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    dict set pins tap_bank_$bank [list [arrival_ns $pin] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
      $output_tap($bank)]
  }
  return [list $means $pins]
}

proc report {means pins} {
  global balance_lead
  dict for {tap mean} $means {
    puts [format "clock_balance: %-36s mean %.3f ns" $tap $mean]
  }
  dict for {name value} $pins {
    if {[string match partition_* $name]} {
      puts [format "clock_balance: %-36s pin plus insertion %.3f ns" $name $value]
    } else {
      lassign $value arrival outputs tap
      puts [format "clock_balance: %-36s pin %.3f ns, output registers %.3f ns, lead %.3f ns" \
        $name $arrival $outputs [expr {$outputs - $arrival}]]
    }
  }
}

# Delay to add at each tap and pin for a target T
proc shortfalls {means pins} {
  global balance_lead
  set target [tcl::mathfunc::max {*}[dict values $means]]
  dict for {name value} $pins {
    if {[string match partition_* $name]} {
      set target [expr {max($target, $value)}]
    } else {
      # The bank's output registers end up as far from T as they now are from their tap's mean
      lassign $value arrival outputs tap
      set offset [expr {$outputs - [dict get $means $tap]}]
      set target [expr {max($target, $arrival + $balance_lead - $offset)}]
    }
  }
  set needs {}
  dict for {tap mean} $means {
    dict set needs $tap [expr {$target - $mean}]
  }
  dict for {name value} $pins {
    if {[string match partition_* $name]} {
      dict set needs $name [expr {$target - $value}]
    } else {
      lassign $value arrival outputs tap
      set offset [expr {$outputs - [dict get $means $tap]}]
      dict set needs $name [expr {$target + $offset - $balance_lead - $arrival}]
    }
  }
  return [list $target $needs]
}

# Chain of delay cells in front of a tap or pin buffer
proc delay {tap count} {
  global balance_block balance_delay_cell balance_delay_count
  set buffer [$balance_block findInst clock_$tap]
  lassign [[$buffer findITerm A] getAvgXY] found x y
  for {set index 0} {$index < $count} {incr index} {
    incr balance_delay_count($tap)
    set name clock_${tap}_delay_$balance_delay_count($tap)
    set inserted [insert_buffer -buffer_cell $balance_delay_cell -load_pins [get_pins clock_$tap/A] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name $name]
    set inst [$balance_block findInst [get_full_name $inserted]]
    $inst rename $name
    # The new net would keep the branch's non-default rule, which is for the long wires
    set net [[$inst findITerm X] getNet]
    $net rename ${name}_net
    $net setNonDefaultRule NULL
  }
}

# Position of a tap or pin on the clock: mean latency, pin plus insertion, or bank pin arrival
proc positions {means pins} {
  set found $means
  dict for {name value} $pins {
    dict set found $name [lindex $value 0]
  }
  return $found
}

# A first guess of the delay of one sg13g2_buf_1 in the chain at the slow corner
set unit_guess 0.12
array set balance_delay_count {}
lassign [measure] means pins
report $means $pins
foreach round {1 2 3} {
  lassign [shortfalls $means $pins] target needs
  puts [format "clock_balance: round %d, target %.3f ns" $round $target]
  set before [positions $means $pins]
  set counts {}
  dict for {tap need} $needs {
    # First round half of the way at a guessed delay per cell, the next two the rest at the delay
    # per cell that the rounds before gave that tap
    set unit [expr {[info exists unit_size($tap)] ? $unit_size($tap) : $unit_guess}]
    set count [expr {$round == 1 ? int(floor(0.5 * $need / $unit)) : int(floor($need / $unit + 0.3))}]
    if {$count > 0} {
      delay $tap $count
      dict set counts $tap $count
    }
  }
  puts "clock_balance: round $round inserted [tcl::mathop::+ 0 {*}[dict values $counts]] delay cells"
  detailed_placement
  lassign [measure] means pins
  report $means $pins
  set after [positions $means $pins]
  dict for {tap count} $counts {
    set gained [expr {[dict get $after $tap] - [dict get $before $tap]}]
    if {$gained > 0.01} {
      set unit_size($tap) [expr {$gained / $count}]
    }
  }
}
lassign [shortfalls $means $pins] target needs
puts [format "clock_balance: target %.3f ns, largest shortfall left %.3f ns, largest excess %.3f ns" \
  $target [tcl::mathfunc::max {*}[dict values $needs]] [expr {-[tcl::mathfunc::min {*}[dict values $needs]]}]]

# Register latency by the net at the clock pin, the leaf nets
proc leaf_means {} {
  global balance_corner
  estimate_parasitics -placement
  set sums {}
  set counts {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    if {[::clock_arrival::active_edge [lindex [$pin vertices] 0]] ne "rise"} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict incr counts $net
    dict set sums $net [expr {([dict exists $sums $net] ? [dict get $sums $net] : 0.0) \
      + [seconds_to_ns [dict get $corners $balance_corner]]}]
  }
  set means {}
  dict for {net sum} $sums {
    dict set means $net [expr {$sum / [dict get $counts $net]}]
  }
  return $means
}

proc leaf_mean_all {} {
  set sum 0.0
  set count 0
  dict for {net mean} [leaf_means] {
    set registers [llength [lsearch -all -inline -not [lmap iterm [$net getITerms] {$iterm isInputSignal}] 0]]
    set sum [expr {$sum + $mean * $registers}]
    incr count $registers
  }
  return [expr {$sum / $count}]
}

# Late gated groups
# A clock gate whose registers spread over both lanes gets a deep tree below it and comes out
# late. Its clock pin moves up the tree above it, one buffer a round, where that buffer's own
# input net has room within the fanout limit.
set leaf_window $::env(CLOCK_LEAF_WINDOW)
foreach round {1 2 3} {
  set means [leaf_means]
  set gates {}
  dict for {net mean} $means {
    set driver [[$net getFirstOutput] getInst]
    if {[string match sg13g2_*lgcp* [[$driver getMaster] getName]]} {
      dict lappend gates $driver $mean
    } else {
      set gate [$driver findITerm A]
      while {$gate ne "NULL" && [$gate getNet] ne "NULL"} {
        set upstream [[[$gate getNet] getFirstOutput] getInst]
        if {[string match sg13g2_*lgcp* [[$upstream getMaster] getName]]} {
          dict lappend gates $upstream $mean
          break
        }
        if {![string match clkbuf* [$upstream getName]]} {
          break
        }
        set gate [$upstream findITerm A]
      }
    }
  }
  set moved 0
  dict for {gate values} $gates {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    if {$mean <= $target + $leaf_window} {
      continue
    }
    set clock_pin [$gate findITerm CLK]
    set above [[[$clock_pin getNet] getFirstOutput] getInst]
    if {![string match clkbuf* [$above getName]]} {
      continue
    }
    set upper_net [[$above findITerm A] getNet]
    if {[llength [$upper_net getITerms]] > 8} {
      continue
    }
    $clock_pin disconnect
    $clock_pin connect $upper_net
    puts [format "clock_balance: %s at %.3f ns moved above %s" [$gate getName] $mean [$above getName]]
    incr moved
  }
  if {!$moved} {
    break
  }
}

# Leaf nets brought within the window below the latest
# Each leaf net more than CLOCK_LEAF_WINDOW before the latest gets delay cells in front of its
# driver, aiming at the middle of the window. The cells are legalised before each measurement,
# since stacked on one spot they look faster than they are. The first round goes part of the way
# at the delay per cell that the branch rounds gave, and the next two the rest, at what the
# rounds before gave that leaf or, for a leaf without cells yet, all leaves on average.
proc leaf_delay {net count} {
  global balance_block balance_delay_cell balance_leaf_cells balance_leaf_buffers
  set driver [[$net getFirstOutput] getInst]
  # A buffer that drives other clock buffers too gets a leaf buffer of its own for the registers,
  # so that the delay reaches no other leaf. That buffer counts as one of the cells.
  set registers {}
  set others 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] in {CLK GATE_N}} {
      lappend registers [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
    } else {
      incr others
    }
  }
  if {$others} {
    set name clock_leaf_buffer_$balance_leaf_buffers
    set inserted [insert_buffer -buffer_cell [lindex $::env(CLOCK_LEAF_CELLS) 0] -load_pins $registers \
      -buffer_name $name -net_name $name]
    set driver [$balance_block findInst [get_full_name $inserted]]
    $driver rename $name
    [[$driver findITerm X] getNet] rename ${name}_net
    incr balance_leaf_buffers
    set net [[$driver findITerm X] getNet]
    incr count -1
  }
  set input [expr {[string match sg13g2_*lgcp* [[$driver getMaster] getName]] ? "CLK" : "A"}]
  lassign [[$driver findITerm $input] getAvgXY] found x y
  for {set index 0} {$index < $count} {incr index} {
    set name clock_leaf_delay_$balance_leaf_cells
    set inserted [insert_buffer -buffer_cell $balance_delay_cell \
      -load_pins [get_pins [string map {\\ {}} [$driver getName]]/$input] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name $name]
    set inst [$balance_block findInst [get_full_name $inserted]]
    $inst rename $name
    [[$inst findITerm X] getNet] rename ${name}_net
    incr balance_leaf_cells
  }
  return $net
}

global balance_leaf_cells balance_leaf_buffers
set balance_leaf_cells 0
set balance_leaf_buffers 0
set measured_units [lmap {tap value} [array get unit_size] {set value}]
set unit [expr {[llength $measured_units] ? [tcl::mathop::+ {*}$measured_units] / [llength $measured_units] : $unit_guess}]
set means [leaf_means]
set latest [tcl::mathfunc::max {*}[dict values $means]]
array set leaf_unit {}
foreach round {1 2 3} {
  set counts {}
  dict for {net mean} $means {
    set need [expr {$latest - $leaf_window / 2.0 - $mean}]
    if {$mean >= $latest - $leaf_window} {
      continue
    }
    set count [expr {$round == 1 ? int(floor(0.7 * $need / $unit)) : int(floor($need / $leaf_unit($net) + 0.3))}]
    if {$count > 0} {
      dict set counts [leaf_delay $net $count] [list $count $mean]
    }
  }
  detailed_placement
  set means [leaf_means]
  set gains {}
  dict for {net entry} $counts {
    lassign $entry count before
    if {![dict exists $means $net]} {
      continue
    }
    set gained [expr {[dict get $means $net] - $before}]
    if {$gained > 0.01} {
      set leaf_unit($net) [expr {$gained / $count}]
      lappend gains $leaf_unit($net)
    }
  }
  if {[llength $gains]} {
    set unit [expr {[tcl::mathop::+ {*}$gains] / [llength $gains]}]
  }
  dict for {net mean} $means {
    if {![info exists leaf_unit($net)]} {
      set leaf_unit($net) $unit
    }
  }
  puts [format "clock_balance: leaf round %d, latest %.3f ns, %d delay cells on %d leaf nets, leaves from %.3f to %.3f ns" \
    $round $latest [tcl::mathop::+ 0 {*}[lmap entry [dict values $counts] {lindex $entry 0}]] [dict size $counts] \
    [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]]]
}

# Partitions and banks against the registers as they now stand
# Partition pins go to the mean of the top's registers less the insertion delay, and each bank
# pin to BANK_CLOCK_LEAD before its output registers, in two rounds like the branches.
foreach round {1 2} {
  lassign [measure] means pins
  set register_mean [leaf_mean_all]
  set before [positions $means $pins]
  set counts {}
  dict for {name value} $pins {
    if {[string match partition_* $name]} {
      set need [expr {$register_mean - $value}]
    } else {
      lassign $value arrival outputs tap
      set need [expr {$outputs - $balance_lead - $arrival}]
    }
    set unit [expr {[info exists unit_size($name)] ? $unit_size($name) : $unit_guess}]
    set count [expr {$round == 1 ? int(floor(0.7 * $need / $unit)) : int(floor($need / $unit + 0.5))}]
    if {$count > 0} {
      delay $name $count
      dict set counts $name $count
    }
  }
  detailed_placement
  lassign [measure] means pins
  set after [positions $means $pins]
  dict for {name count} $counts {
    set gained [expr {[dict get $after $name] - [dict get $before $name]}]
    if {$gained > 0.01} {
      set unit_size($name) [expr {$gained / $count}]
    }
  }
}
report $means $pins
puts [format "clock_balance: register mean %.3f ns" [leaf_mean_all]]
