# ORFS configuration of the partition ssc_part on IHP SG13G2

PART_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PART_ROOT := $(abspath $(PART_FLOW)/../..)
PART_COMMON := $(PART_ROOT)/flow/common

export DESIGN_NAME = ssc_part
export DESIGN_NICKNAME = ssc_part
export PLATFORM = ihp-sg13g2
export WORK_HOME = $(PART_ROOT)/build/ssc_part
export NUM_CORES ?= 8

# sources
PART_MODULES = ssc_part ssc_deal_in ssc_sweep_store ssc_interp ssc_classify ssc_hist_ctrl \
  ssc_inflight ssc_filter ssc_bist_port ssc_sram_2048x64 ssc_clock_gate
PART_VERILOG_FILES ?= $(foreach module,$(PART_MODULES),$(PART_ROOT)/rtl/$(module).sv)
export VERILOG_FILES = $(PART_VERILOG_FILES)
export SYNTH_HDL_FRONTEND = slang

# The flow times every mode at once (see flow.sdc). The placement guard and POST_CTS_TCL
# read it again under a name of its own, because ORFS unsets SDC_FILE after synthesis.
export SDC_FILE = $(PART_ROOT)/constraints/ssc_part/flow.sdc
export FLOW_SDC_FILE = $(SDC_FILE)
include $(PART_COMMON)/grade.mk
export ABC_CLOCK_PERIOD_IN_PS = $(GRADE_PERIOD_PS)

# SRAM views, read in place from the kit
SRAM = RM_IHPSG13_1P_2048x64_c2_bm_bist
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_VIEWS)/gds/$(SRAM).gds
export ADDITIONAL_LIBS = $(SRAM_VIEWS)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_TYP_LIBS = $(ADDITIONAL_LIBS)
export ADDITIONAL_SLOW_LIBS = $(SRAM_VIEWS)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_VIEWS)/lib/$(SRAM)_fast_1p32V_m55C.lib

# Repair sees both corners, so hold is fixed at fast and setup at slow in one pass.
PART_CELL_LIBS = $(FLOW_HOME)/platforms/$(PLATFORM)/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PART_CELL_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PART_CELL_LIBS)/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)

# synthesis
# On this kit ABC's area script, which maps for delay, gives faster logic than its speed
# script. The buffers that ABC adds are taken out again at the floorplan.
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# floorplan: four banks of 784.48 x 626.7 um in two rows on the west, the band between
# the rows and the column along the east edge. Sizes in um. The core is rounded up to
# whole sites (0.48) and rows (3.78), and the margins are whole sites and rows too, so
# the banks sit flush with the core's west, south and north edges.
export PART_SRAM_WIDTH = 784.48
export PART_SRAM_HEIGHT = 626.7
export PART_BAND_HEIGHT = 150.0
export PART_COLUMN_WIDTH = 187.2
export PART_CHANNEL_WIDTH = 10.0
export PART_PIN_KEEPOUT = 10.0
export PART_SIDE_HALO = 2.0
PART_MARGIN_X = 4.80
PART_MARGIN_Y = 3.78

PART_CORE_WIDTH := $(shell awk 'BEGIN { w = 2 * $(PART_SRAM_WIDTH) + $(PART_CHANNEL_WIDTH) + $(PART_SIDE_HALO) + $(PART_COLUMN_WIDTH); printf "%.2f", int(w / 0.48 + 0.999) * 0.48 }')
PART_CORE_HEIGHT := $(shell awk 'BEGIN { h = 2 * $(PART_SRAM_HEIGHT) + $(PART_BAND_HEIGHT); printf "%.2f", int(h / 3.78 + 0.999) * 3.78 }')
export CORE_AREA = $(PART_MARGIN_X) $(PART_MARGIN_Y) \
  $(shell awk 'BEGIN { printf "%.2f %.2f", $(PART_MARGIN_X) + $(PART_CORE_WIDTH), $(PART_MARGIN_Y) + $(PART_CORE_HEIGHT) }')
export DIE_AREA = 0 0 \
  $(shell awk 'BEGIN { printf "%.2f %.2f", 2 * $(PART_MARGIN_X) + $(PART_CORE_WIDTH), 2 * $(PART_MARGIN_Y) + $(PART_CORE_HEIGHT) }')

# Tracks on the cells' grid (0.48 um across, 0.42 um along the rows), where the platform's
# own tracks miss it.
export MAKE_TRACKS = $(PART_COMMON)/make_tracks.tcl
export FASTROUTE_TCL = $(PART_FLOW)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

export POST_FLOORPLAN_TCL = $(PART_FLOW)/floorplan.tcl
export TAPCELL_TCL = $(PART_FLOW)/tapcell.tcl
export PDN_TCL = $(PART_FLOW)/pdn.tcl

# placement
# A target density a little above the 52% fill lets related cells gather without crowding.
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(PART_FLOW)/global_place.tcl
# 22 spare clusters, about 1.5% of the cell area, on a pitch of about 149 um
include $(PART_COMMON)/spares.mk
export SPARE_CLUSTERS = 22
export SPARE_DISTANCE_LIMIT = 170
export SPARE_CENTRES = minimax
# The reset tree is built on the global placement, before repair_design sizes the rest.
export PRE_RESIZE_TCL = $(PART_COMMON)/reset_tree.tcl
export SCAN_ENABLE_PORT = scan_en
export SCAN_CHAIN_PORTS = scan_in[0] scan_out[0] scan_in[1] scan_out[1]
# The partition has no synchronizer of its own.
export SCAN_SYNC_FIRST_STAGES =

# clock tree: the kit's fanout limit of 8 binds the tree too
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PART_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(PART_FLOW)/post_cts.tcl
# The flow's estimates run ahead of sign-off's extraction (about 12% more capacitance at
# the slow corner), and the diodes of the antenna repair after detailed routing add load
# that no later repair sees, so hold, setup, slew and capacitance are all repaired with
# margin.
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.5
export CAP_MARGIN = 40
export SLEW_MARGIN = 40

# routing
export PRE_GLOBAL_ROUTE_TCL = $(PART_FLOW)/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(PART_FLOW)/global_route_post.tcl
export SKIP_ANTENNA_REPAIR = 1

# No decap among the fillers. They go in after detailed routing, because the antenna
# repair that follows it needs free sites for its diodes.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
