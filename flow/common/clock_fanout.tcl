# Clock buffers over the fanout limit

# The tree builder can leave a subtree root driving more buffers than the library's fanout
# limit of 8 (16 under u_rrc.u_samples.g_slot[2] in partition run h). Such a buffer gets copies
# beside it on the same input, and its loads are shared out among them from west to east, so no
# level is added to the tree.
set block [ord::get_db_block]
set fanout_limit 8
set clones 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match *clk* [$net getName]]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set buffer [$driver getInst]
  set master [$buffer getMaster]
  if {![string match sg13g2_buf_* [$master getName]]} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $iterm]
    }
  }
  set count [llength $loads]
  if {$count <= $fanout_limit} {
    continue
  }
  set loads [lsort -integer -index 0 $loads]
  set parts [expr {($count + $fanout_limit - 1) / $fanout_limit}]
  set input [[$buffer findITerm A] getNet]
  lassign [$buffer getLocation] x y
  for {set part 1} {$part < $parts} {incr part} {
    set clone [odb::dbInst_create $block $master "[$buffer getName]_split_$part"]
    set clone_net [odb::dbNet_create $block "[$net getName]_split_$part"]
    $clone_net setSigType CLOCK
    [$clone findITerm A] connect $input
    [$clone findITerm X] connect $clone_net
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    set first [expr {$part * $count / $parts}]
    set last [expr {($part + 1) * $count / $parts - 1}]
    foreach load [lrange $loads $first $last] {
      set iterm [lindex $load 1]
      $iterm disconnect
      $iterm connect $clone_net
    }
    incr clones
  }
  puts "clock_fanout: [$buffer getName] drove $count loads, shared among $parts buffers"
}
puts "clock_fanout: $clones buffers added"
