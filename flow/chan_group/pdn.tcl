# Power grid of chan_group

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Metal1 rails and TopMetal1 straps
# The TopMetal1 straps are the block's supply pins. The top reaches them from its TopMetal2 straps.
# The top routes northward over the block on TopMetal1 between them, beside the bank rows, so
# they stand 60 um apart (120 um per net): each strap with its spacing closes about three of the
# top's tracks, and the Metal1 rails between two straps of one net carry a few tens of
# microamperes.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 120.0 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
