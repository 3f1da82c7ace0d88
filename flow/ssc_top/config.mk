# ORFS configuration of the top level ssc_top on IHP SG13G2

TOP_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TOP_ROOT := $(abspath $(TOP_FLOW)/../..)
TOP_COMMON := $(TOP_ROOT)/flow/common

export DESIGN_NAME = ssc_top
export DESIGN_NICKNAME = ssc_top
export PLATFORM = ihp-sg13g2
export WORK_HOME = $(TOP_ROOT)/build/ssc_top
export NUM_CORES ?= 8

# sources: the top's own modules; ssc_part comes in as the hardened partition
TOP_MODULES = ssc_top ssc_input_stage ssc_bearing_map ssc_deal ssc_merge ssc_mbist_ctrl \
  ssc_reset_sync ssc_test_ctrl ssc_clock_gate
TOP_RTL_DIR ?= $(TOP_ROOT)/rtl
export VERILOG_FILES = $(wildcard $(foreach module,$(TOP_MODULES),$(TOP_RTL_DIR)/$(module).sv))
export SYNTH_HDL_FRONTEND = slang

# The flow times every mode at once (see flow.sdc). Hooks after synthesis read
# FLOW_SDC_FILE, because ORFS no longer exports SDC_FILE there.
export SDC_FILE = $(TOP_ROOT)/constraints/ssc_top/flow.sdc
export FLOW_SDC_FILE = $(SDC_FILE)
include $(TOP_COMMON)/grade.mk
export ABC_CLOCK_PERIOD_IN_PS = $(GRADE_PERIOD_PS)

# Partition abstract: LEF and one Liberty view per corner, each written in a session of
# its own from the routed partition (rules.mk, part-abstract-final).
PART_VIEWS ?= $(TOP_ROOT)/build/ssc_part/abstract
export ADDITIONAL_LEFS = $(PART_VIEWS)/ssc_part.lef
export ADDITIONAL_LIBS = $(PART_VIEWS)/ssc_part_typ.lib
export ADDITIONAL_TYP_LIBS = $(ADDITIONAL_LIBS)
export ADDITIONAL_SLOW_LIBS = $(PART_VIEWS)/ssc_part_slow.lib
export ADDITIONAL_FAST_LIBS = $(PART_VIEWS)/ssc_part_fast.lib
# The partition's GDS, after its ECO, with the SRAMs in it, goes into the top's stream.
export ADDITIONAL_GDS = $(TOP_ROOT)/build/ssc_part/results/ihp-sg13g2/ssc_part/eco/6_final.gds

# Repair sees both corners, so hold is fixed at fast and setup at slow in one pass.
TOP_CELL_LIBS = $(FLOW_HOME)/platforms/$(PLATFORM)/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(TOP_CELL_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(TOP_CELL_LIBS)/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)

# synthesis
# The area script maps for delay on this kit and gave faster logic than the speed script.
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# floorplan, in um: the partitions in two rows on either side of the spine, the south
# channel under the lower row and a plain channel between the rows. The die follows from
# the partition's size in its LEF, rounded up to the track grid; the floorplan hook places
# the partitions from the same numbers and stops if they do not fit.
# Both widths hold their wires at 60% of the tracks left by reserves of 0.65 on Metal2,
# 0.5 on Metal3 and 0.15 above, more than the global router keeps
# (flow/common/fastroute.tcl), so the difference is margin. The south channel takes the
# 139 wires to the pins east of the spine on Metal3 and Metal5 (0.5 and 0.85 of a 0.42
# pitch, 1.93 wires per um): 72.1, on the 0.42 grid 72.24. The spine's south half takes
# 301 wires on Metal2, Metal4 and TopMetal1 (0.35, 0.85 and 0.85 of 0.48, 0.48 and 2.28,
# 1.72 wires per um): 174.6, on the 0.96 grid 175.68.
export TOP_SPINE_WIDTH = 175.68
export TOP_SOUTH_CHANNEL = 72.24
export TOP_ROW_CHANNEL = 20.16
export TOP_EDGE_MARGIN = 10.08
# The placeable block takes the spine's whole width (TOP_BLOCK_SHARE) and is sized for 30%
# of it (TOP_SPINE_UTILIZATION). The placer spreads the cells to PLACE_DENSITY within it.
export TOP_SPINE_UTILIZATION = 0.30
export TOP_BLOCK_SHARE = 1.0
# TOP_PORT_STRIP = 1 fences the port stage into a strip along the pins (spine.tcl).
export TOP_PORT_STRIP ?= 0
TOP_PART_SIZE := $(shell awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(ADDITIONAL_LEFS) 2>/dev/null)
TOP_DIE_WIDTH := $(shell awk 'BEGIN { w = 2 * ($(TOP_EDGE_MARGIN) + $(word 1,$(TOP_PART_SIZE))) + $(TOP_SPINE_WIDTH); \
  printf "%.2f", 0.96 * int(w / 0.96 + 0.999) }')
TOP_DIE_HEIGHT := $(shell awk 'BEGIN { h = $(TOP_SOUTH_CHANNEL) + 2 * $(word 2,$(TOP_PART_SIZE)) + $(TOP_ROW_CHANNEL) + $(TOP_EDGE_MARGIN); \
  printf "%.2f", 0.42 * int(h / 0.42 + 1.999) }')
export DIE_AREA = 0 0 $(TOP_DIE_WIDTH) $(TOP_DIE_HEIGHT)
export CORE_AREA = 0 3.78 $(TOP_DIE_WIDTH) $(shell awk 'BEGIN { printf "%.2f", $(TOP_DIE_HEIGHT) - 3.78 }')

# Track pitches on the cells' grid (0.48 across, 0.42 along the rows) let the router
# reach pins on fewer detours.
export MAKE_TRACKS = $(TOP_COMMON)/make_tracks.tcl
export FASTROUTE_TCL = $(TOP_COMMON)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal2

export POST_FLOORPLAN_TCL = $(TOP_FLOW)/scan_replace.tcl
export IO_CONSTRAINTS = $(TOP_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/floorplan.tcl
export TAPCELL_TCL = $(TOP_FLOW)/spine.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl

# placement
# At 45%, the top's logic leaves the spine's upright tracks room for the wires that pass
# through. On this die, where all but the spine is fixed, the placer's density penalty
# grows without bound below about 20% overflow (GPL-0305), so it stops at 35% and the
# detailed placer legalizes the rest (about 20 um a cell on average).
export PLACE_DENSITY = 0.45
# The placer stops with cells still overlapping, and the legalizer packed the block's
# south edge, where all 290 wires from the pins arrive, to 96% (run T7).
# Three sites of padding on either side of every cell hold the local density to about
# 60% at the 30% fill.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT ?= 3
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT ?= 3
export GLOBAL_PLACEMENT_ARGS = -overflow 0.35
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/global_place.tcl
# 7 spare clusters, 1.55% of release 2.0's cell area, about 206 um apart along the block
include $(TOP_COMMON)/spares.mk
export SPARE_CLUSTERS = 7
export SPARE_DISTANCE_LIMIT = 250
# Cells that the flow moves out of the placeable block later count at its edge in the
# centre search, so the mean, which leans towards the dense south end, serves the top
# better (214.0 um in T27) than the minimax point (263.4 um in T28).
export SPARE_CENTRES = mean
# The reset tree is built on the global placement, before repair_design sizes the rest.
export PRE_RESIZE_TCL = $(TOP_COMMON)/reset_tree.tcl
# clock tree: the scripted H-tree (clock_htree.tcl) places the root, centre and tap
# buffers and leaves only the top's own register branch to the tree builder; after the
# tree it pads that branch to the partitions' mean register arrival. The views fold the
# partition's own tree into their arcs, so that arrival is measured on the routed
# partition when its views are written (flow/ssc_part/clock_latency.tcl) and read here.
# On release 1.2's partition it gave 1.590 ns, where flat timing of T10 had given 1.58.
export PRE_CTS_TCL = $(TOP_FLOW)/clock_htree.tcl
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_PART_CLOCK_LATENCY_FILE = $(PART_VIEWS)/clock_latency.txt

export SCAN_ENABLE_PORT = scan_en
export SCAN_CHAIN_PORTS = scan_in[8] scan_out[8] scan_in[9] scan_out[9]

# repair: both corners, with margin for the gap between estimates and extraction
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.3
export CAP_MARGIN = 30
export SLEW_MARGIN = 30

# routing
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/global_route_post.tcl
# The H-tree's wires, drawn by script, for the ECO's own routing (flow/common/eco.tcl)
export DRAWN_NETS_TCL = $(TOP_FLOW)/htree_route.tcl
export POST_DETAIL_ROUTE_TCL = $(TOP_FLOW)/detail_route_post.tcl
export SKIP_ANTENNA_REPAIR = 1
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
