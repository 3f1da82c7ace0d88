# ssc_part layout targets, included by the repository Makefile

PART_REPO := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
PART_VARIANT ?= base
PART_RESULTS = $(PART_REPO)/build/ssc_part/results/ihp-sg13g2/ssc_part/$(PART_VARIANT)
PART_OPENROAD ?= openroad
PART_KLAYOUT ?= klayout

# ORFS runs from the repository root, where the SDC files find what they source.
PART_ORFS = $(MAKE) --no-print-directory -C $(PART_REPO) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PART_REPO)/flow/ssc_part/config.mk FLOW_VARIANT=$(PART_VARIANT)

.PHONY: part-synth part-floorplan part-place part-check part-timing part-image part-clean \
  part-cts part-route part-final part-eco part-abstract-final part-signoff part-clock

part-synth:
	$(PART_ORFS) synth

part-floorplan:
	$(PART_ORFS) floorplan

part-place:
	$(PART_ORFS) place

part-check: part-place
	cd $(PART_REPO) && $(PART_OPENROAD) -python -exit -no_splash tests/floorplan/check.py $(PART_RESULTS)/3_place.odb

# placed timing of each sign-off mode, in build/ssc_part/timing/
part-timing: part-place
	mkdir -p $(PART_REPO)/build/ssc_part/timing
	for mode in func bist shift; do \
	  $(PART_ORFS) run RUN_SCRIPT=$(PART_REPO)/flow/common/report_timing.tcl RUN_LOG_NAME_STEM=timing_$$mode \
	    TIMING_DATABASE=3_place.odb TIMING_SDC=$(PART_REPO)/constraints/ssc_part/$$mode.sdc \
	    > $(PART_REPO)/build/ssc_part/timing/$$mode.txt || exit 1; \
	  grep '^corner' $(PART_REPO)/build/ssc_part/timing/$$mode.txt | sed "s/^/$$mode /"; \
	done

part-image: part-place
	$(PART_ORFS) 3_place.odb.def
	cd $(PART_REPO) && $(PART_KLAYOUT) -zz -r flow/common/layout_image.py \
	  -rd layout=$(PART_RESULTS)/3_place.odb.def \
	  -rd lefs="$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_2048x64_c2_bm_bist.lef" \
	  -rd image=$(PART_REPO)/build/ssc_part/place_$(PART_VARIANT).png

part-clean:
	$(PART_ORFS) clean_all

# clock tree with branch balance, SRAM clock advance and repair; global and detailed route
part-cts: part-place
	$(PART_ORFS) cts

part-route: part-cts
	$(PART_ORFS) route

# extraction, final report and 6_final.gds, with a picture of the routed block
part-final: part-route
	$(PART_ORFS) finish
	cd $(PART_REPO) && $(PART_KLAYOUT) -zz -r flow/common/routed_image.py \
	  -rd gds=$(PART_RESULTS)/6_final.gds -rd image=$(PART_REPO)/build/ssc_part/routed_$(PART_VARIANT).png

# Electrical ECO on the routed block (flow/common/eco.tcl), as the flow variant eco:
# repair on its own extraction of 6_final, then the final report and GDS of that variant.
PART_ECO_RESULTS = $(PART_REPO)/build/ssc_part/results/ihp-sg13g2/ssc_part/eco
PART_ECO_ORFS = $(MAKE) --no-print-directory -C $(PART_REPO) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PART_REPO)/flow/ssc_part/config.mk FLOW_VARIANT=eco

part-eco: part-final
	$(MAKE) --no-print-directory $(PART_ECO_RESULTS)/6_final.gds

$(PART_ECO_RESULTS)/6_final.gds: $(PART_RESULTS)/6_final.odb $(PART_REPO)/flow/common/eco.tcl \
  $(PART_REPO)/flow/common/eco_extract.tcl $(PART_REPO)/flow/common/eco.mk \
  $(PART_REPO)/flow/common/eco_procs.tcl $(PART_REPO)/flow/common/eco_reroute.tcl \
  $(PART_REPO)/flow/common/split_nets.py
	$(call eco_stage,$(PART_RESULTS),$(PART_ECO_RESULTS),$(PART_ECO_ORFS),$(PART_REPO))

# Views of the routed block after its ECO, for the top, in build/ssc_part/abstract. Each
# Liberty view is written in a session of its own, from an SDC without set_driving_cell,
# and renamed after its corner, as part-abstract does for the placed block.
PART_FINAL_WORK = $(PART_REPO)/build/ssc_part/final_views
PART_FINAL_RESULTS = $(PART_FINAL_WORK)/results/ihp-sg13g2/ssc_part/$(PART_VARIANT)
PART_FINAL_VIEWS ?= $(PART_REPO)/build/ssc_part/abstract

part-abstract-final: part-eco
	mkdir -p $(PART_FINAL_RESULTS) $(PART_FINAL_VIEWS)
	cp $(PART_ECO_RESULTS)/6_final.odb $(PART_ECO_RESULTS)/6_final.spef $(PART_FINAL_RESULTS)/
	grep -v '^set_driving_cell' $(PART_ECO_RESULTS)/6_final.sdc > $(PART_FINAL_RESULTS)/6_final.sdc
	for corner in slow fast typ; do \
	  $(PART_ORFS) WORK_HOME=$(PART_FINAL_WORK) ABSTRACT_SOURCE=6_final CORNERS=$$corner \
	    do-generate_abstract || exit 1; \
	  sed "1s/^library (ssc_part)/library (ssc_part_$$corner)/" $(PART_FINAL_RESULTS)/ssc_part_$$corner.lib \
	    > $(PART_FINAL_VIEWS)/ssc_part_$$corner.lib; \
	done
	awk -f $(PART_REPO)/flow/ssc_part/open_top_metal.awk $(PART_FINAL_RESULTS)/ssc_part.lef \
	  > $(PART_FINAL_VIEWS)/ssc_part.lef
	cd $(PART_REPO) && LATENCY_DB=$(PART_ECO_RESULTS)/6_final.odb LATENCY_SPEF=$(PART_ECO_RESULTS)/6_final.spef \
	  LATENCY_CELL_LIB=$(PART_CELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
	  LATENCY_SRAM_LIB=$(PART_SRAM_LIB_DIR)/RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib \
	  LATENCY_OUT=$(PART_FINAL_VIEWS)/clock_latency.txt \
	  $(PART_OPENROAD) -exit -no_splash -threads 4 flow/ssc_part/clock_latency.tcl

# sign-off of the routed block, then the clock figures on its extracted parasitics
PART_SIGNOFF_OUT = $(PART_REPO)/build/signoff/$(PART_SIGNOFF_NAME)

part-signoff: part-eco
	cd $(PART_REPO) && signoff run signoff/$(PART_SIGNOFF_NAME).toml --out $(PART_SIGNOFF_OUT) -j 6 $(SIGNOFF_ARGS)

PART_CELL_LIB_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
PART_SRAM_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
PART_CLOCK_LIBS_slow = $(PART_CELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PART_SRAM_LIB_DIR)/RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib
PART_CLOCK_LIBS_fast = $(PART_CELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(PART_SRAM_LIB_DIR)/RM_IHPSG13_1P_2048x64_c2_bm_bist_fast_1p32V_m55C.lib
# The partition's share of the 0.8 ns skew limit (doc/spec.rst, Clocking), at both corners
PART_CLOCK_SKEW_SHARE = 0.55
PART_CLOCK_DB ?= $(PART_ECO_RESULTS)/6_final.odb
PART_CLOCK_SPEF_DIR ?= $(PART_SIGNOFF_OUT)/parasitics
PART_CLOCK_SPEF_slow = $(PART_CLOCK_SPEF_DIR)/slow_1p08V_125C.spef
PART_CLOCK_SPEF_fast = $(PART_CLOCK_SPEF_DIR)/fast_1p32V_m40C.spef
PART_CLOCK_OUT ?= $(PART_REPO)/build/ssc_part/clock

part_clock_corner = (cd $(PART_REPO) && CLOCK_DB=$(PART_CLOCK_DB) CLOCK_CORNER=$(1) \
  CLOCK_LIBS="$(PART_CLOCK_LIBS_$(1))" CLOCK_SPEF=$(PART_CLOCK_SPEF_$(1)) \
  CLOCK_SDC=constraints/ssc_part/func.sdc CLOCK_SKEW_LIMIT=$(PART_CLOCK_SKEW_SHARE) \
  $(PART_OPENROAD) -exit -no_splash -threads 4 tests/clock/report.tcl > $(PART_CLOCK_OUT)/$(1).txt 2>&1; \
  status=$$?; grep -E '^(MISS|CLOCK REPORT)' $(PART_CLOCK_OUT)/$(1).txt; exit $$status)

part-clock:
	mkdir -p $(PART_CLOCK_OUT)
	status=0; $(call part_clock_corner,slow) || status=1; $(call part_clock_corner,fast) || status=1; exit $$status
