# snowbell: top level with four chan_group partitions and eight pool banks

export DESIGN_NAME = snowbell
export DESIGN_NICKNAME = snowbell
include flow/common/common.mk

export SDC_FILE = constraints/snowbell/flow.sdc
export LEVEL_SDC = constraints/snowbell/flow.sdc

# Partition and bank views
# The partition's views come from its final database (flow/chan_group/abstract.tcl).
export PARTITION_VIEWS = build/flow/results/ihp-sg13g2/chan_group/base
export SYNTH_BLACKBOXES = chan_group
export ADDITIONAL_LEFS = $(KIT_SRAM)/lef/$(BANK_MACRO).lef $(PARTITION_VIEWS)/chan_group.lef
# The partition's GDS is its filled copy (make chan_group-fill), the one its sign-off reads.
export ADDITIONAL_GDS = $(KIT_SRAM)/gds/$(BANK_MACRO).gds $(PARTITION_VIEWS)/6_final_filled.gds
export ADDITIONAL_SLOW_LIBS = $(KIT_SRAM)/lib/$(BANK_MACRO)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(KIT_SRAM)/lib/$(BANK_MACRO)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(KIT_SRAM)/lib/$(BANK_MACRO)_typ_1p20V_25C.lib
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS) \
  $(PARTITION_VIEWS)/chan_group_slow.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS) \
  $(PARTITION_VIEWS)/chan_group_fast.lib
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)

# Outline (flow/common/outline.py)
# The partitions stand in the corners of the core. Cell and bank area over the core less the
# partitions is the utilization, and the die is 1.6:1 with its long edge north. The plain
# channels between the partitions are 34.02 um (nine rows) high, so that the west pins and
# their nets fit the mouth of the west one.
export DIE_AREA = 0 0 3235.68 2022.30
export CORE_AREA = 5.28 7.56 3230.40 2014.74

# Partitions, banks and pins
export MACRO_PLACEMENT_TCL = flow/snowbell/floorplan.tcl
# Channels N and S are as high as the partition's pin span, so no pin faces a bank's side and
# the bank columns need only the keep-outs from the partitions (5 um strip, 2.88 um halo).
export BANK_SIDE_CLEARANCE = 8.0
export CHANNEL_HEIGHT = 210.0
export POOL_SIDE_KEEPOUT = 5.0
export TAPCELL_TCL = flow/snowbell/rows.tcl
export FOOTPRINT_TCL = flow/snowbell/pins.tcl
export NORTH_PIN_PITCH = 8.64
export PDN_TCL = flow/snowbell/pdn.tcl
export POST_PDN_TCL = flow/snowbell/pdn_clip.tcl

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export ROUTING_ADJUSTMENTS = Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15
# Global routing needs more of the vertical layers than placement's estimate assumes, see the
# routing hook. TopMetal1 needs none since its tracks are at the technology pitch (see the
# track script).
export GLOBAL_ROUTE_ADJUSTMENTS = Metal2 0.2 Metal3 0.3 Metal4 0.0 Metal5 0.05 TopMetal1 0.0
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 10 -allow_congestion -verbose
# The route stage repairs design rules, setup and hold on the global route's parasitics, with an
# incremental route after each (about 9 minutes in all on route q of runs/snowbell_tracks.rst).
export SKIP_INCREMENTAL_REPAIR = 0
# The die's margin and the open ring inside the partitions' outer edges are closed to routing
# (flow/snowbell/eco.tcl), so that no net runs round the die.
export MARGIN_KEEPOUT = 1
# The route stage's antenna repair re-routes its diodes' nets without -allow_congestion and did not
# end within 15 minutes, so the detailed router's own repair takes the antennas.
export SKIP_ANTENNA_REPAIR = 1

# Placement
# Scan chains and their lockup latches are stitched once global placement has spread the flops.
export PLACE_DENSITY = 0.62
# The gap between the bank columns at rows 2 and 3 carries about 840 crossing nets; the global
# placer fills it to at most 20% (a partial blockage, flow/snowbell/floorplan.tcl), and the
# blockage is released before detailed placement, which would treat it as a hard one
# (runs/snowbell_tracks.rst, placements v and x).
export GAP_KEEPOUT_ROWS = 2 3
export GAP_MAX_DENSITY = 20
export PRE_DETAIL_PLACE_TCL = flow/snowbell/gap_release.tcl
export POST_GLOBAL_PLACE_TCL = flow/snowbell/scan.tcl

# Clock tree
export POST_CTS_TCL = flow/snowbell/clock.tcl
export BANK_CLOCK_LEVELS = 2
export CLOCK_SINK_REACH = 150

# Routing repairs
export PRE_GLOBAL_ROUTE_TCL = flow/snowbell/eco.tcl

# Detailed route and fill
# Seven iterations (0 to 6) bound the detailed route's time (46 minutes in run r, 77 on the
# earlier placement of route q, fourteen threads); the violations left after them are listed in
# the route's record, and the route's repair stage (make snowbell-drc-repair) goes on from the
# routed database. Thirteen iterations did not end within four hours (runs/snowbell_tracks.rst).
export DETAILED_ROUTE_END_ITERATION = 6
# The post-route antenna repair runs the detailed route again after each diode insertion; with
# violations left that is up to five more routes of unbounded time, so it runs in the repair stage.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
