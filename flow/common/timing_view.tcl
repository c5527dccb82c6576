# Liberty timing view of a routed level at one corner, from sign-off's netlist and that corner's
# parasitics (sta, one corner a session)
#
# Sign-off extracts each corner with its own scaling (max RC at slow, min RC at fast), so a view
# written from the kit's nominal extraction gives optimistic clock-to-output arcs at both ends.
# With several corners loaded, write_timing_model gives the fast view the slow clock-to-output,
# so each corner is written in a session of its own.
#
# Environment: VIEW_CORNER (slow, typ or fast), VIEW_TOP, VIEW_LIBS (Liberty files of that
# corner), VIEW_NETLIST and VIEW_SPEF_DIR (a sign-off run's layout/final.v and parasitics/),
# VIEW_SDC, VIEW_ABSTRACT (1: constraints without drivers) and VIEW_OUTPUT.

set corner $::env(VIEW_CORNER)
set prefixes [dict create slow slow_ typ typ fast fast_]
if {![dict exists $prefixes $corner]} {
  puts "timing view: unknown corner $corner"
  exit 1
}
set spefs [glob -nocomplain -directory $::env(VIEW_SPEF_DIR) "[dict get $prefixes $corner]*.spef"]
if {[llength $spefs] != 1} {
  puts "timing view: [llength $spefs] parasitics files for corner $corner in $::env(VIEW_SPEF_DIR), not one"
  exit 1
}
set spef [lindex $spefs 0]

foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_verilog $::env(VIEW_NETLIST)
link_design $::env(VIEW_TOP)
read_spef $spef

set abstract_view $::env(VIEW_ABSTRACT)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# Nets without parasitics, for the log; sign-off's parasitics check judges them
report_parasitic_annotation
report_clock_min_period
write_timing_model -library_name $::env(VIEW_TOP)_$corner -cell_name $::env(VIEW_TOP) $::env(VIEW_OUTPUT)
puts "timing view: $::env(VIEW_OUTPUT) from [file tail $spef]"
