# Balance of the top's clock tree on the extracted wires of the routed top, in the ECO stage

# The tree stage balances on placement estimates (flow/snowbell/clock_balance.tcl), and on the
# routed wires of run t1 the targets moved: the partition copies came out 0.11 to 0.13 ns before
# the top's mean, bank 0's clock pin 0.32 ns later behind its chain of delay cells, and the
# register skew grew to 0.37 ns. A trial global route inside the route stage did not foretell the
# signed-off figures (run t1's tree on its global route: copies 0.30 ns early, mean 0.44 ns late).
# The ECO stage's extraction is sign-off's, so the last correction is made here, sourced by
# flow/snowbell/route_eco.tcl where CLOCK_ECO_BALANCE is 1, before the whole top is routed again.
#
# At the slow corner, on the extracted wires:
#   - the delay of each existing delay cell (a chain cell of the tree stage) is read from the
#     arrivals at its input and output, and the mean of those in front of each kind of driven
#     cell is the step used below;
#   - each bank clock pin goes to BANK_CLOCK_LEAD before the mean of its own output registers:
#     delay cells out of its chain where it is late, cells in where early;
#   - each partition clock pin goes to the registers' mean less the partition's insertion delay
#     from its sign-off extraction: cells in front of its branch buffer, then the branch buffer
#     one size smaller where less than half a cell is left, which is timed again exactly since
#     its wires stay as they are;
#   - register leaves: cells out of the chain in front of the driver of a leaf more than
#     CLOCK_ECO_LEAF_WINDOW after the registers' mean, then cells in front of the driver of a
#     leaf more than CLOCK_ECO_SKEW_GOAL before the latest register.
# The new and shortened nets have no extracted wires until the route, so the figures after the
# correction are foretold from the measured steps and printed as such; the clock report on the
# final layout gives the real ones.
#
# Sets ::clock_eco_changed to the number of cells put in, taken out or resized, and
# ::clock_eco_nets to the nets that it made or changed.

namespace eval eco_balance {
  variable block [ord::get_db_block]
  variable corner slow
  variable delay_cell $::env(CLOCK_DELAY_CELL)
  variable lead $::env(BANK_CLOCK_LEAD)
  variable window $::env(CLOCK_ECO_LEAF_WINDOW)
  variable skew_goal $::env(CLOCK_ECO_SKEW_GOAL)
  variable partition_latency [string trim [read [open $::env(PARTITION_VIEWS)/chan_group_slow.latency]]]
  variable cells 0
}
# New delay cells are numbered on from the highest number that the tree has at the start, so that
# no new cell takes the name of one that this round takes out. A new cell under an old cell's
# name with the same master would be held in place as unchanged through legalisation: in release
# 1.6's second round two such cells stayed at their pins' points, and the router found no access
# point on them (DRT-0073).
foreach inst [$eco_balance::block getInsts] {
  if {[regexp {^clock_eco_delay_(\d+)$} [$inst getName] -> number] && $number >= $eco_balance::cells} {
    set eco_balance::cells [expr {$number + 1}]
  }
}
if {![string is double -strict $eco_balance::partition_latency] || $eco_balance::partition_latency <= 0.0} {
  error "clock_eco_balance: no insertion delay in $::env(PARTITION_VIEWS)/chan_group_slow.latency"
}

proc eco_balance::ns {value} {
  return [expr {$value * 1e9}]
}

# Rise arrival at a pin at the slow corner, mid between early and late
proc eco_balance::arrival {pin_name} {
  variable corner
  set pin [get_pins $pin_name]
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $arrival clk $corner]} {
    error "clock_eco_balance: no clk arrival at $pin_name"
  }
  return [ns [dict get $arrival clk $corner]]
}

proc eco_balance::pin_name {iterm} {
  return "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# Leaf nets with their registers' latencies, the registers' mean, each partition pin plus
# insertion, and each bank pin with its output registers' mean
proc eco_balance::measure {} {
  variable corner
  variable partition_latency
  set leaves {}
  set outputs {}
  set ::eco_balance::output_nets {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set latency [ns [dict get $corners $corner]]
    set iterm [sta::sta_to_db_pin $pin]
    if {[::clock_arrival::active_edge [lindex [$pin vertices] 0]] eq "rise"} {
      dict lappend leaves [[$iterm getNet] getName] $latency
    }
    if {[regexp {^u_pool\.g_bank\\?\[(\d)\\?\]\.bank_out_data} [[$iterm getInst] getName] -> bank]} {
      dict lappend outputs $bank $latency
      dict lappend ::eco_balance::output_nets $bank [[$iterm getNet] getName] $latency
    }
  }
  set sum 0.0
  set count 0
  dict for {net values} $leaves {
    set sum [expr {$sum + [tcl::mathop::+ {*}$values]}]
    incr count [llength $values]
  }
  if {!$count} {
    error "clock_eco_balance: no register on clk"
  }
  set pins {}
  foreach number {0 1 2 3} {
    dict set pins partition_$number [expr {[arrival u_group$number/clk] + $partition_latency}]
  }
  if {[dict size $outputs] != 8} {
    error "clock_eco_balance: output registers of [dict size $outputs] banks found, not 8"
  }
  dict for {bank values} $outputs {
    dict set pins bank_$bank [list [arrival u_pool.u_bank$bank.u_macro/A_CLK] \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  }
  return [list $leaves [expr {$sum / $count}] $pins]
}

proc eco_balance::report {label leaves mean pins} {
  set all [concat {*}[dict values $leaves]]
  set low [tcl::mathfunc::min {*}$all]
  set high [tcl::mathfunc::max {*}$all]
  puts [format "clock_eco_balance: %s: %d registers, mean %.3f ns, %.3f to %.3f ns, skew %.3f ns" \
    $label [llength $all] $mean $low $high [expr {$high - $low}]]
  dict for {name value} $pins {
    if {[string match partition_* $name]} {
      puts [format "clock_eco_balance: %s: %s pin plus insertion %.3f ns, offset %+.3f ns" \
        $label $name $value [expr {$value - $mean}]]
    } else {
      lassign $value arrival outputs
      puts [format "clock_eco_balance: %s: %s pin %.3f ns, output registers %.3f ns, lead %.3f ns" \
        $label $name $arrival $outputs [expr {$outputs - $arrival}]]
    }
  }
}

# The delay cell right in front of an input pin, or nothing: a delay cell whose output net has no
# other sink
proc eco_balance::chain_cell {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
    return ""
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set inst [$driver getInst]
  if {![regexp {_delay_\d+$} [$inst getName]] || [[$inst getMaster] getName] ne $eco_balance::delay_cell} {
    return ""
  }
  return $inst
}

# Delay of a delay cell: rise arrival at its output less that at its input
proc eco_balance::cell_delay {inst} {
  set name [string map {\\ {}} [$inst getName]]
  return [expr {[arrival $name/X] - [arrival $name/A]}]
}

# The step: mean delay of the delay cells in front of each kind of cell, and of all of them
proc eco_balance::steps {} {
  variable block
  variable delay_cell
  set sums {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $delay_cell || ![regexp {_delay_\d+$} [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set kind [[[$iterm getInst] getMaster] getName]
      }
    }
    dict lappend sums $kind [cell_delay $inst]
    dict lappend sums all [cell_delay $inst]
  }
  if {![dict exists $sums all]} {
    error "clock_eco_balance: no delay cell on the tree to measure a step on"
  }
  set steps {}
  dict for {kind values} $sums {
    dict set steps $kind [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "clock_eco_balance: step in front of %-22s %.3f ns over %d cells" $kind \
      [dict get $steps $kind] [llength $values]]
  }
  return $steps
}

proc eco_balance::step_for {steps inst} {
  set kind [[$inst getMaster] getName]
  return [expr {[dict exists $steps $kind] ? [dict get $steps $kind] : [dict get $steps all]}]
}

# count delay cells in front of the input pin, placed at the pin
proc eco_balance::insert {inst input count} {
  variable block
  variable delay_cell
  variable cells
  lassign [[$inst findITerm $input] getAvgXY] found x y
  set pin [string map {\\ {}} [$inst getName]]/$input
  for {set index 0} {$index < $count} {incr index} {
    # A name that no cell or net has yet: a second round finds the first round's cells, and
    # insert_buffer makes its own name where one is taken (release 1.6's first second round left
    # eight nets so named out of the route)
    while {[$block findInst clock_eco_delay_$cells] ne "NULL" || [$block findNet clock_eco_delay_$cells] ne "NULL"
           || [$block findNet clock_eco_delay_${cells}_net] ne "NULL"} {
      incr cells
    }
    set name clock_eco_delay_$cells
    incr cells
    set inserted [insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $pin] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name $name]
    set new [$block findInst [get_full_name $inserted]]
    if {![$new rename $name]} {
      error "clock_eco_balance: cannot name the new delay cell $name"
    }
    set net [[$new findITerm X] getNet]
    if {![$net rename ${name}_net]} {
      error "clock_eco_balance: cannot name the new delay net ${name}_net"
    }
    $net setNonDefaultRule NULL
    lappend ::clock_eco_nets [$net getName] [[[$new findITerm A] getNet] getName]
  }
}

# Delay cells taken out of the chain in front of the input pin while the delay taken stays within
# need (ns) by half a step; returns the delay taken
proc eco_balance::remove {inst input need} {
  set pin [$inst findITerm $input]
  set taken 0.0
  while {1} {
    set cell [chain_cell $pin]
    if {$cell eq ""} {
      break
    }
    set delay [cell_delay $cell]
    if {$taken + $delay > $need + $delay / 2.0} {
      break
    }
    set net [$pin getNet]
    set upstream [[$cell findITerm A] getNet]
    $pin disconnect
    [$cell findITerm A] disconnect
    [$cell findITerm X] disconnect
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
    $pin connect $upstream
    lappend ::clock_eco_nets [$upstream getName]
    set taken [expr {$taken + $delay}]
    incr ::clock_eco_changed
  }
  return $taken
}

# The input that carries the clock into a leaf driver: a buffer's A or a clock gate's CLK
proc eco_balance::input_of {inst} {
  return [expr {[string match sg13g2_*lgcp* [[$inst getMaster] getName]] ? "CLK" : "A"}]
}

set ::clock_eco_changed 0
set ::clock_eco_nets {}
lassign [eco_balance::measure] leaves mean pins
eco_balance::report before $leaves $mean $pins
set steps [eco_balance::steps]
set expected_mean $mean
set expected_pins $pins
set expected_leaves $leaves
set output_nets $eco_balance::output_nets
set leaf_change {}

# Leaves: the registers of a leaf net share its driver, so the whole leaf moves by what goes in
# or out in front of that driver. A driver that also feeds other clock cells, or a tap or branch
# buffer, is left alone; the tree builder's dummy loads on a leaf move with it. First the late leaves: a leaf whose latest register is more than
# CLOCK_ECO_LEAF_WINDOW after the mean loses delay cells from in front of its driver. Then the
# early ones: against the latest register U as the leaves then stand, a leaf whose earliest
# register is before U less CLOCK_ECO_SKEW_GOAL gets the cells that bring it past that, as far
# as its own latest register stays at or before U.
proc eco_balance::movable {net} {
  set db_net [$eco_balance::block findNet $net]
  foreach iterm [$db_net getITerms] {
    # The tree builder's dummy loads (clkload) move with the leaf
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK GATE_N}
        && ![string match clkload* [[$iterm getInst] getName]]} {
      return ""
    }
  }
  set driver [[$db_net getFirstOutput] getInst]
  if {[regexp {^clock_(tap|partition|root|trunk|head|branch)} [$driver getName]]} {
    return ""
  }
  return $driver
}

proc eco_balance::move {net change} {
  upvar leaf_change leaf_change expected_leaves expected_leaves moved_leaves moved_leaves
  incr moved_leaves
  dict set leaf_change $net [expr {([dict exists $leaf_change $net] ? [dict get $leaf_change $net] : 0.0) + $change}]
  dict set expected_leaves $net [lmap value [dict get $expected_leaves $net] {expr {$value + $change}}]
}

set moved_leaves 0
dict for {net values} $leaves {
  set late [expr {[tcl::mathfunc::max {*}$values] - $mean}]
  if {$late <= $eco_balance::window} {
    continue
  }
  set driver [eco_balance::movable $net]
  if {$driver eq ""} {
    continue
  }
  set taken [eco_balance::remove $driver [eco_balance::input_of $driver] [expr {$late - $eco_balance::window / 2.0}]]
  if {$taken > 0.0} {
    eco_balance::move $net [expr {-$taken}]
  }
}
set latest [tcl::mathfunc::max {*}[concat {*}[dict values $expected_leaves]]]
set floor [expr {$latest - $eco_balance::skew_goal}]
dict for {net values} $expected_leaves {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  if {$low >= $floor} {
    continue
  }
  set driver [eco_balance::movable $net]
  if {$driver eq ""} {
    continue
  }
  set step [eco_balance::step_for $steps $driver]
  set count [expr {int(ceil(($floor - $low) / $step))}]
  while {$count > 0 && $high + $count * $step > $latest} {
    incr count -1
  }
  if {$count > 0} {
    eco_balance::insert $driver [eco_balance::input_of $driver] $count
    incr ::clock_eco_changed $count
    eco_balance::move $net [expr {$count * $step}]
  }
}
set sum 0.0
set count 0
dict for {net values} $expected_leaves {
  set sum [expr {$sum + [tcl::mathop::+ {*}$values]}]
  incr count [llength $values]
}
set expected_mean [expr {$sum / $count}]
puts [format "clock_eco_balance: %d leaf nets moved, registers' mean foretold at %.3f ns" $moved_leaves $expected_mean]

# Banks: the output registers' mean as the leaves now stand
dict for {name value} $pins {
  if {![regexp {^bank_(\d)$} $name -> bank]} {
    continue
  }
  lassign $value arrival outputs
  set moved_outputs {}
  foreach {net latency} [dict get $output_nets $bank] {
    lappend moved_outputs [expr {$latency + ([dict exists $leaf_change $net] ? [dict get $leaf_change $net] : 0.0)}]
  }
  set outputs [expr {[tcl::mathop::+ {*}$moved_outputs] / [llength $moved_outputs]}]
  set tap [$eco_balance::block findInst clock_tap_bank_$bank]
  set need [expr {$outputs - $eco_balance::lead - $arrival}]
  set step [eco_balance::step_for $steps $tap]
  if {$need < 0} {
    set change [expr {-[eco_balance::remove $tap A [expr {-$need}]]}]
  } else {
    set count [expr {int(floor($need / $step + 0.5))}]
    if {$count > 0} {
      eco_balance::insert $tap A $count
      incr ::clock_eco_changed $count
    }
    set change [expr {$count * $step}]
  }
  dict set expected_pins $name [list [expr {$arrival + $change}] $outputs]
}

# Partitions
dict for {name value} $pins {
  if {![regexp {^partition_(\d)$} $name -> number]} {
    continue
  }
  set buffer [$eco_balance::block findInst clock_$name]
  set need [expr {$expected_mean - $value}]
  set step [eco_balance::step_for $steps $buffer]
  set count [expr {int(floor($need / $step + 0.5))}]
  set change 0.0
  if {$count > 0} {
    eco_balance::insert $buffer A $count
    incr ::clock_eco_changed $count
    set change [expr {$count * $step}]
  } elseif {$need < 0} {
    set change [expr {-[eco_balance::remove $buffer A [expr {-$need}]]}]
  }
  set left [expr {$need - $change}]
  # Less than half a step left early: the branch buffer one size smaller, timed again on its
  # unchanged wires, kept where it comes nearer
  set sizes {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
  set master [[$buffer getMaster] getName]
  set at [lsearch $sizes $master]
  if {$left > 0.03 && $at >= 0 && $at < [llength $sizes] - 1} {
    set before_size [eco_balance::arrival u_group$number/clk]
    set smaller [lindex $sizes [expr {$at + 1}]]
    $buffer swapMaster [[ord::get_db] findMaster $smaller]
    set gained [expr {[eco_balance::arrival u_group$number/clk] - $before_size}]
    if {abs($left - $gained) < abs($left)} {
      puts [format "clock_eco_balance: clock_%s %s -> %s, %.3f ns later" $name $master $smaller $gained]
      set change [expr {$change + $gained}]
      incr ::clock_eco_changed
    } else {
      $buffer swapMaster [[ord::get_db] findMaster $master]
    }
  }
  dict set expected_pins $name [expr {$value + $change}]
}

eco_balance::report foretold $expected_leaves $expected_mean $expected_pins
puts "clock_eco_balance: $::clock_eco_changed cells in, out or resized"

# The leaves that hold the earliest and latest registers as foretold
set extremes {}
dict for {net values} $expected_leaves {
  lappend extremes [list $net [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
}
foreach {label index order} {earliest 1 -increasing latest 2 -decreasing} {
  foreach entry [lrange [lsort -real -index $index $order $extremes] 0 4] {
    lassign $entry net low high count
    set driver [[[$eco_balance::block findNet $net] getFirstOutput] getInst]
    puts [format "clock_eco_balance: %s leaf %s, %d registers %.3f to %.3f ns, driver %s (%s)%s" $label $net \
      $count $low $high [$driver getName] [[$driver getMaster] getName] \
      [expr {[eco_balance::movable $net] eq "" ? ", left alone" : ""}]]
  }
}
