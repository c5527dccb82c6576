# Power grid of snowbell

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Pool column and die
# Metal1 rails and TopMetal1 straps cover the core outside the banks. The TopMetal2 straps run
# over the whole die, so they also cross the partitions, and are fed at their west and east ends.
# They are 6 um wide on a 20 um step, which keeps 14 um between neighbours (TM2.bR asks for 5).
# The TopMetal1 straps feed only the top's Metal1 rails, a few milliamperes each, so they are
# narrow and sparse.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 120.0 -offset 30.0
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -pitch 40.0 -offset 10.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Partitions
# Their supply pins are TopMetal1 straps, joined from the TopMetal2 straps that cross them.
define_pdn_grid -name partitions -macro -cells chan_group -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# Banks
# Turned, a bank's Metal4 supply pins run east to west: VDD! and VSS! in the 39 um strip at its
# pin edge, VDDARRAY! and VSS! over the rest. TopMetal1 straps run north to south over each
# column, VDD and VSS in turn, with a via stack through Metal5 wherever they cross a pin of
# their net, and meet the TopMetal2 straps above. Nothing crosses a bank column north to south,
# so the straps take no track that a signal needs. The core grid keeps clear of the banks.
define_pdn_grid -name banks -macro -cells $::env(BANK_MACRO) -grid_over_pg_pins \
  -halo {2.88 3.78 2.88 3.78}
add_pdn_stripe -grid banks -layer TopMetal1 -width 4.0 -pitch 40.0 -offset 6.0
add_pdn_connect -grid banks -layers {Metal4 TopMetal1}
add_pdn_connect -grid banks -layers {TopMetal1 TopMetal2}
