# ssc_top layout targets, included by the repository Makefile

TOP_REPO := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_RESULTS = $(TOP_REPO)/build/ssc_top/results/ihp-sg13g2/ssc_top/base

# For CI the partition enters as an abstract of its placed database. The partition's own
# configuration writes it from a copy of that database under build/ssc_top/part, so that
# the partition's results are only read (PART_RESULTS, PART_ORFS and part-place come from
# its fragment), and the views go to build/ssc_part/abstract for both levels' sign-off.
# Each Liberty view is written in a session of its own: with several corners loaded,
# every view gets the slow corner's clock-to-output. write_timing_model counts the clock
# port's driving cell into every arc, and before the tree that cell drives the whole clock
# net (a 4.8 ns clock tree path, which the top then reads as a clock-to-output of
# -4.3 ns), so the copied SDC leaves set_driving_cell out. All three views come out with
# the library name ssc_part, which OpenSTA loads only once (STA-1140), so each is renamed
# after its corner.
TOP_PART_WORK = $(TOP_REPO)/build/ssc_top/part
TOP_PART_RESULTS = $(TOP_PART_WORK)/results/ihp-sg13g2/ssc_part/$(PART_VARIANT)
PART_VIEWS ?= $(TOP_REPO)/build/ssc_part/abstract
PART_ABSTRACT = $(PART_VIEWS)/ssc_part.lef $(foreach corner,slow fast typ,$(PART_VIEWS)/ssc_part_$(corner).lib)

# ORFS runs from the repository root, where the SDC files find what they source.
TOP_ORFS = $(MAKE) --no-print-directory -C $(TOP_REPO) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_REPO)/flow/ssc_top/config.mk PART_VIEWS=$(PART_VIEWS)

.PHONY: part-abstract top-synth top-floorplan top-place top-timing top-image top-congestion \
  top-cts top-route top-final top-eco top-picture top-signoff top-clock

part-abstract: part-place
	mkdir -p $(TOP_PART_RESULTS) $(PART_VIEWS)
	cp $(PART_RESULTS)/3_place.odb $(TOP_PART_RESULTS)/
	grep -v '^set_driving_cell' $(PART_RESULTS)/3_place.sdc > $(TOP_PART_RESULTS)/3_place.sdc
	for corner in slow fast typ; do \
	  $(PART_ORFS) WORK_HOME=$(TOP_PART_WORK) ABSTRACT_SOURCE=3_place CORNERS=$$corner \
	    do-generate_abstract || exit 1; \
	  sed "1s/^library (ssc_part)/library (ssc_part_$$corner)/" $(TOP_PART_RESULTS)/ssc_part_$$corner.lib \
	    > $(PART_VIEWS)/ssc_part_$$corner.lib; \
	done
	awk -f $(TOP_REPO)/flow/ssc_part/open_top_metal.awk $(TOP_PART_RESULTS)/ssc_part.lef > $(PART_VIEWS)/ssc_part.lef

# The top is built on the views of the routed partition (part-abstract-final). CI, which
# stops at placement, reads those of the placed one (TOP_PART_VIEWS = placed).
TOP_PART_VIEWS ?= routed
$(PART_ABSTRACT):
	$(MAKE) --no-print-directory part-abstract$(if $(filter routed,$(TOP_PART_VIEWS)),-final)

top-synth: $(PART_ABSTRACT)
	$(TOP_ORFS) synth

top-floorplan: top-synth
	$(TOP_ORFS) floorplan

top-place: top-floorplan
	$(TOP_ORFS) place

# placed timing of each sign-off mode, in build/ssc_top/timing/
top-timing: top-place
	mkdir -p $(TOP_REPO)/build/ssc_top/timing
	for mode in func bist shift; do \
	  $(TOP_ORFS) run RUN_SCRIPT=$(TOP_REPO)/flow/common/report_timing.tcl RUN_LOG_NAME_STEM=timing_$$mode \
	    TIMING_DATABASE=3_place.odb TIMING_SDC=$(TOP_REPO)/constraints/ssc_top/$$mode.sdc \
	    > $(TOP_REPO)/build/ssc_top/timing/$$mode.txt || exit 1; \
	  grep '^corner' $(TOP_REPO)/build/ssc_top/timing/$$mode.txt | sed "s/^/$$mode /"; \
	done

top-image: top-place
	LAYOUT_ODB=$(TOP_RESULTS)/3_place.odb LAYOUT_BOXES=$(TOP_REPO)/build/ssc_top/place.boxes \
	  openroad -exit -no_init $(TOP_REPO)/flow/ssc_top/layout_dump.tcl
	$(PYTHON_EXE) $(TOP_REPO)/flow/ssc_top/layout_picture.py $(TOP_REPO)/build/ssc_top/place.png \
	  $(TOP_REPO)/build/ssc_top/place.boxes

# global route of the placed top, for its congestion: router summary in the log, picture
# of the route guides in build/ssc_top/route.png
top-congestion: top-place
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_REPO)/flow/ssc_top/congestion.tcl RUN_LOG_NAME_STEM=congestion \
	  LAYOUT_BOXES=$(TOP_REPO)/build/ssc_top/route.boxes
	LAYOUT_ODB=$(TOP_RESULTS)/3_place.odb LAYOUT_BOXES=$(TOP_REPO)/build/ssc_top/place.boxes \
	  openroad -exit -no_init $(TOP_REPO)/flow/ssc_top/layout_dump.tcl
	$(PYTHON_EXE) $(TOP_REPO)/flow/ssc_top/layout_picture.py $(TOP_REPO)/build/ssc_top/route.png \
	  $(TOP_REPO)/build/ssc_top/place.boxes $(TOP_REPO)/build/ssc_top/route.boxes

# clock H-tree and the top's branch, global and detailed route, then fill, extraction and GDS
top-cts: top-place
	$(TOP_ORFS) cts

top-route: top-cts
	$(TOP_ORFS) route

top-final: top-route
	$(TOP_ORFS) finish

# Electrical ECO on the routed top (flow/common/eco.tcl), as the flow variant eco, with
# its final report and GDS
TOP_ECO_RESULTS = $(TOP_REPO)/build/ssc_top/results/ihp-sg13g2/ssc_top/eco
TOP_ECO_ORFS = $(TOP_ORFS) FLOW_VARIANT=eco

top-eco: top-final
	$(MAKE) --no-print-directory $(TOP_ECO_RESULTS)/6_final.gds

$(TOP_ECO_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.odb $(TOP_REPO)/flow/common/eco.tcl \
  $(TOP_REPO)/flow/common/eco_extract.tcl $(TOP_REPO)/flow/common/eco.mk \
  $(TOP_REPO)/flow/common/eco_procs.tcl $(TOP_REPO)/flow/common/eco_reroute.tcl \
  $(TOP_REPO)/flow/common/split_nets.py
	$(call eco_stage,$(TOP_RESULTS),$(TOP_ECO_RESULTS),$(TOP_ECO_ORFS),$(TOP_REPO))

# picture of the assembled top after the ECO: partitions, SRAMs, spine, clock H-tree and pins
top-picture: top-eco
	LAYOUT_ODB=$(TOP_ECO_RESULTS)/6_final.odb LAYOUT_PART_ODB=$(PART_ECO_RESULTS)/6_final.odb \
	  LAYOUT_BOXES=$(TOP_REPO)/build/ssc_top/block.boxes openroad -exit -no_init $(TOP_REPO)/flow/ssc_top/layout_dump.tcl
	$(PYTHON_EXE) $(TOP_REPO)/flow/ssc_top/block_picture.py $(TOP_REPO)/build/ssc_top/block.boxes \
	  $(TOP_REPO)/build/ssc_top/routed.png

# sign-off of the routed top; it reads the partition's own sign-off report for the
# blocks that it leaves black
top-signoff: top-eco
	cd $(TOP_REPO) && signoff run signoff/$(TOP_SIGNOFF_NAME).toml --out $(TOP_REPO)/build/signoff/$(TOP_SIGNOFF_NAME) -j 6 $(SIGNOFF_ARGS)

# The top's own clock figures on its extracted parasitics: its registers against their
# 0.4 ns share of the skew (doc/spec.rst, Clocking), insertion and hold buffers. The flat
# figures come from flat-timing.
TOP_CELL_LIB_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
TOP_CLOCK_LIBS_slow = $(TOP_CELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(PART_VIEWS)/ssc_part_slow.lib
TOP_CLOCK_LIBS_fast = $(TOP_CELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib $(PART_VIEWS)/ssc_part_fast.lib
TOP_CLOCK_DB ?= $(TOP_ECO_RESULTS)/6_final.odb
TOP_CLOCK_SPEF_DIR ?= $(TOP_REPO)/build/signoff/$(TOP_SIGNOFF_NAME)/parasitics
TOP_CLOCK_SPEF_slow = $(TOP_CLOCK_SPEF_DIR)/slow_1p08V_125C.spef
TOP_CLOCK_SPEF_fast = $(TOP_CLOCK_SPEF_DIR)/fast_1p32V_m40C.spef
TOP_CLOCK_OUT ?= $(TOP_REPO)/build/ssc_top/clock

top_clock_corner = (cd $(TOP_REPO) && CLOCK_DB=$(TOP_CLOCK_DB) CLOCK_CORNER=$(1) \
  CLOCK_LIBS="$(TOP_CLOCK_LIBS_$(1))" CLOCK_SPEF=$(TOP_CLOCK_SPEF_$(1)) CLOCK_BANKS= CLOCK_SKEW_LIMIT=0.4 \
  CLOCK_SDC=constraints/ssc_top/func.sdc \
  openroad -exit -no_splash -threads 4 tests/clock/report.tcl > $(TOP_CLOCK_OUT)/$(1).txt 2>&1; \
  status=$$?; grep -E '^(MISS|CLOCK REPORT)' $(TOP_CLOCK_OUT)/$(1).txt; exit $$status)

# The H-tree's wires per net and layer on the final database, held to TopMetal1 and
# TopMetal2 (tests/clock/htree_wires.tcl)
top_htree_wires = (cd $(TOP_REPO) && CLOCK_DB=$(TOP_CLOCK_DB) \
  openroad -exit -no_splash tests/clock/htree_wires.tcl > $(TOP_CLOCK_OUT)/htree_wires.txt 2>&1; \
  status=$$?; grep -E '^(MISS|HTREE)' $(TOP_CLOCK_OUT)/htree_wires.txt; \
  grep -q '^HTREE PASS' $(TOP_CLOCK_OUT)/htree_wires.txt && exit $$status)

top-clock:
	mkdir -p $(TOP_CLOCK_OUT)
	status=0; $(call top_clock_corner,slow) || status=1; $(call top_clock_corner,fast) || status=1; \
	  $(top_htree_wires) || status=1; exit $$status
