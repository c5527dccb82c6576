# Setup slack of the seven pool stages and of the bank read hop, slow corner

# Environment: RESULTS_DIR, PLATFORM_DIR, POOL_DB (default 3_place.odb), KIT_SRAM, BANK_MACRO.
set results $::env(RESULTS_DIR)
set database [expr {[info exists ::env(POOL_DB)] ? $::env(POOL_DB) : "$results/3_place.odb"}]
read_db $database
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(KIT_SRAM)/lib/$::env(BANK_MACRO)_slow_1p08V_125C.lib
read_liberty $::env(PARTITION_VIEWS)/chan_group_slow.lib
read_sdc constraints/snowbell/func.sdc
if {[info exists ::env(LAYER_PARASITICS_FILE)]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
estimate_parasitics -placement

# Stage registers, found from the partitions' pool pins and the banks' pins
set flops {}
foreach cell [all_registers -edge_triggered -cells] {
  dict set flops [get_full_name $cell] 1
}

# Registers reached from pins through combinational cells, backwards (fanin) or forwards (fanout)
proc registers_from {pins direction} {
  global flops
  set found {}
  set seen {}
  set queue $pins
  while {[llength $queue]} {
    set pin [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach net [get_nets -quiet -of_objects $pin] {
      set ends [get_pins -quiet -of_objects $net -filter "direction == [expr {$direction eq "fanin" ? "output" : "input"}]"]
      foreach end $ends {
        set cell [get_cells -of_objects $end]
        set name [get_full_name $cell]
        if {[dict exists $seen $name]} {
          continue
        }
        dict set seen $name 1
        if {[dict exists $flops $name]} {
          lappend found $cell
        } elseif {[get_property $cell ref_name] ni [list $::env(BANK_MACRO) chan_group]} {
          lappend queue {*}[get_pins -quiet -of_objects $cell -filter "direction == [expr {$direction eq "fanin" ? "input" : "output"}]"]
        }
      }
    }
  }
  return $found
}

set banks [get_cells -hierarchical -filter "ref_name == $::env(BANK_MACRO)"]
set groups [get_cells -hierarchical -filter "ref_name == chan_group"]
set bank_inputs [get_pins -of_objects $banks -filter "direction == input && name =~ A_*" ]
set bank_inputs [lsearch -all -inline -not -glob [lmap pin $bank_inputs {get_full_name $pin}] {*A_BIST*}]
set bank_inputs [get_pins $bank_inputs]
set bank_clocks [get_pins -of_objects $banks -filter "name == A_CLK"]
set bank_outputs [get_pins -of_objects $banks -filter "name =~ A_DOUT*"]
set requests [get_pins -of_objects $groups -filter "name =~ mem_req_valid || name =~ mem_req_write || name =~ mem_req_addr* || name =~ mem_req_mask* || name =~ mem_req_wdata*"]
set responses [get_pins -of_objects $groups -filter "name =~ mem_rsp_*"]

set bank_request [registers_from $bank_inputs fanin]
set bank_output [registers_from $bank_outputs fanout]
set landing [registers_from $requests fanout]
set return [registers_from [get_pins -of_objects $bank_output -filter "direction == output"] fanout]
set return_landing [registers_from $responses fanin]

proc stage {label arguments} {
  set ends [find_timing_paths {*}$arguments -path_delay max -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    puts [format "%-38s %10s" $label "no path"]
    return
  }
  set end [lindex $ends 0]
  puts [format "%-38s %10.3f  %s -> %s" $label [get_property $end slack] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}

puts "Pool stages, setup slack at the slow corner (ns), [file tail $database]"
stage "0-1 request to landing FIFO" [list -through $requests -to $landing]
stage "1-2 landing FIFO to bank request" [list -from $landing -to $bank_request]
stage "2-3 bank request to SRAM input" [list -from $bank_request -to $bank_inputs]
stage "3-4 SRAM read to bank output (hop)" [list -from $bank_clocks -through $bank_outputs -to $bank_output]
stage "4-5 bank output to return" [list -from $bank_output -to $return]
stage "5-6 return to return landing" [list -from $return -to $return_landing]
stage "6-7 return landing to partition" [list -from $return_landing -through $responses]
puts ""
puts "Bank read hop by bank"
foreach bank $banks {
  stage "  [get_full_name $bank]" [list -from [get_pins [get_full_name $bank]/A_CLK] -to $bank_output]
}
puts [format "Registers: %d landing, %d bank request, %d bank output, %d return, %d return landing" \
  [llength $landing] [llength $bank_request] [llength $bank_output] [llength $return] [llength $return_landing]]
