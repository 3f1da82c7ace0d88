# Hand-off views of both levels, from the final data that make signoff leaves

VIEWS_REPO := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
VIEWS_DIR ?= $(VIEWS_REPO)/build/views
VIEWS_WORK ?= $(VIEWS_DIR)_work
VIEWS_OPENROAD ?= openroad
VIEWS_STA ?= sta
VIEWS_THREADS ?= 4
# grades of the SDC views and the library margin, constraints/grades/GRADE.tcl
VIEWS_GRADES ?= 100mhz 85mhz

# The assembled block's Liberty views (views-liberty), the flat timing reports
# (views-reports) and the library margin (views-margin) come from reports.mk.
# VIEWS_SKIP_REPORTS = 1 leaves the three targets out, and views then fails unless the
# Liberty views are already in VIEWS_DIR.
VIEWS_SKIP_REPORTS ?= 0
-include $(VIEWS_REPO)/flow/views/reports.mk

# final data of both levels
VIEWS_PART_FINAL ?= $(VIEWS_REPO)/build/ssc_part/results/ihp-sg13g2/ssc_part/eco
VIEWS_TOP_FINAL ?= $(VIEWS_REPO)/build/ssc_top/results/ihp-sg13g2/ssc_top/eco
VIEWS_PART_GDS ?= $(VIEWS_PART_FINAL)/6_final.gds
VIEWS_TOP_GDS ?= $(VIEWS_TOP_FINAL)/6_final.gds
VIEWS_TOP_ODB ?= $(VIEWS_TOP_FINAL)/6_final.odb
VIEWS_PART_ABSTRACT ?= $(VIEWS_REPO)/build/ssc_part/abstract
VIEWS_SIGNOFF ?= $(VIEWS_REPO)/build/signoff
VIEWS_PART_NETLIST ?= $(VIEWS_SIGNOFF)/$(PART_SIGNOFF_NAME)/layout/final.v
VIEWS_TOP_NETLIST ?= $(VIEWS_SIGNOFF)/$(TOP_SIGNOFF_NAME)/layout/final.v
VIEWS_PART_PARASITICS ?= $(VIEWS_SIGNOFF)/$(PART_SIGNOFF_NAME)/parasitics
VIEWS_TOP_PARASITICS ?= $(VIEWS_SIGNOFF)/$(TOP_SIGNOFF_NAME)/parasitics
# relative to the repository, where the mode files find what they source
VIEWS_CONSTRAINTS ?= constraints

# kit views
VIEWS_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
VIEWS_SRAM = RM_IHPSG13_1P_2048x64_c2_bm_bist
VIEWS_SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
VIEWS_CELL_LEFS = $(VIEWS_PLATFORM)/lef/sg13g2_tech.lef $(VIEWS_PLATFORM)/lef/sg13g2_stdcell.lef
VIEWS_CELL_LIB_slow = $(VIEWS_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
VIEWS_CELL_LIB_typ = $(VIEWS_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
VIEWS_CELL_LIB_fast = $(VIEWS_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
VIEWS_SRAM_LIB_slow = $(VIEWS_SRAM_VIEWS)/lib/$(VIEWS_SRAM)_slow_1p08V_125C.lib
VIEWS_SRAM_LIB_typ = $(VIEWS_SRAM_VIEWS)/lib/$(VIEWS_SRAM)_typ_1p20V_25C.lib
VIEWS_SRAM_LIB_fast = $(VIEWS_SRAM_VIEWS)/lib/$(VIEWS_SRAM)_fast_1p32V_m55C.lib

# sign-off's extraction corners
VIEWS_CORNERS = slow typ fast
VIEWS_EXTRACTION_slow = slow_1p08V_125C
VIEWS_EXTRACTION_typ = typ_1p20V_25C
VIEWS_EXTRACTION_fast = fast_1p32V_m40C
VIEWS_MODES = func bist shift

views_present = { test -s "$(1)" || { echo "FAIL $(1): missing or empty"; false; }; }
views_copy = $(call views_present,$(1)) && cp "$(1)" "$(2)"

.PHONY: views views-gds views-lef views-lib views-netlists views-spef views-sdc

# the partition, the top with empty partition cells, and the assembled block
views-gds:
	mkdir -p $(VIEWS_DIR)/gds
	TIMEFORMAT='$@: %1R s'; time $(PYTHON_EXE) $(VIEWS_REPO)/flow/views/gds_views.py \
	  --part-gds "$(VIEWS_PART_GDS)" --top-gds "$(VIEWS_TOP_GDS)" --out $(VIEWS_DIR)/gds --sram $(VIEWS_SRAM)

# the partition's abstract as the top reads it and the assembled block's, each against its netlist
views-lef:
	mkdir -p $(VIEWS_DIR)/lef $(VIEWS_WORK)
	rm -f $(VIEWS_DIR)/lef/ssc_part.lef $(VIEWS_DIR)/lef/ssc_top.lef $(VIEWS_WORK)/ssc_top.lef
	TIMEFORMAT='$@: %1R s'; time { \
	  $(call views_present,$(VIEWS_PART_ABSTRACT)/ssc_part.lef) && \
	  python3 $(VIEWS_REPO)/flow/views/lef_check.py --lef $(VIEWS_PART_ABSTRACT)/ssc_part.lef \
	    --netlist "$(VIEWS_PART_NETLIST)" --design ssc_part --edge east && \
	  cp $(VIEWS_PART_ABSTRACT)/ssc_part.lef $(VIEWS_DIR)/lef/ && \
	  $(call views_present,$(VIEWS_TOP_ODB)) && \
	  VIEWS_TOP_ODB="$(VIEWS_TOP_ODB)" VIEWS_TOP_LEF=$(VIEWS_WORK)/ssc_top.lef \
	    $(VIEWS_OPENROAD) -exit -no_splash -threads $(VIEWS_THREADS) $(VIEWS_REPO)/flow/views/abstract.tcl \
	    > $(VIEWS_WORK)/abstract.log 2>&1 && \
	  python3 $(VIEWS_REPO)/flow/views/lef_check.py --lef $(VIEWS_WORK)/ssc_top.lef \
	    --netlist "$(VIEWS_TOP_NETLIST)" --design ssc_top --edge south && \
	  cp $(VIEWS_WORK)/ssc_top.lef $(VIEWS_DIR)/lef/; }

# the partition's timing models; the assembled block's come from views-liberty
views-lib:
	mkdir -p $(VIEWS_DIR)/lib
	$(foreach corner,$(VIEWS_CORNERS),$(call views_copy,$(VIEWS_PART_ABSTRACT)/ssc_part_$(corner).lib,$(VIEWS_DIR)/lib/) && ) true

# sign-off's own export of each final database, which its extraction and LVS read
views-netlists:
	mkdir -p $(VIEWS_DIR)/netlists
	$(call views_copy,$(VIEWS_PART_NETLIST),$(VIEWS_DIR)/netlists/ssc_part.v) && \
	  $(call views_copy,$(VIEWS_TOP_NETLIST),$(VIEWS_DIR)/netlists/ssc_top.v)

# sign-off's extraction of each level
views-spef:
	mkdir -p $(VIEWS_DIR)/spef
	$(foreach corner,$(VIEWS_CORNERS),\
	  $(call views_copy,$(VIEWS_PART_PARASITICS)/$(VIEWS_EXTRACTION_$(corner)).spef,$(VIEWS_DIR)/spef/ssc_part_$(corner).spef) && \
	  $(call views_copy,$(VIEWS_TOP_PARASITICS)/$(VIEWS_EXTRACTION_$(corner)).spef,$(VIEWS_DIR)/spef/ssc_top_$(corner).spef) &&) true

# mode SDC of each level and grade read on its final netlist at every corner, written out,
# commented and read back alone on the netlist of the views, in sdc/GRADE/
VIEWS_SDC_COMMON = --openroad $(VIEWS_OPENROAD) --sta $(VIEWS_STA) --threads $(VIEWS_THREADS)
VIEWS_SDC_PART = --netlist "$(VIEWS_PART_NETLIST)" --readback-netlist $(VIEWS_DIR)/netlists/ssc_part.v \
  --lefs "$(VIEWS_CELL_LEFS) $(VIEWS_SRAM_VIEWS)/lef/$(VIEWS_SRAM).lef" \
  $(foreach corner,$(VIEWS_CORNERS),--corner $(corner) "$(VIEWS_CELL_LIB_$(corner)) $(VIEWS_SRAM_LIB_$(corner))" \
    $(VIEWS_PART_PARASITICS)/$(VIEWS_EXTRACTION_$(corner)).spef) \
  --readback-libs "$(VIEWS_CELL_LIB_slow) $(VIEWS_SRAM_LIB_slow)"
VIEWS_SDC_TOP = --netlist "$(VIEWS_TOP_NETLIST)" --readback-netlist $(VIEWS_DIR)/netlists/ssc_top.v \
  --lefs "$(VIEWS_CELL_LEFS) $(VIEWS_PART_ABSTRACT)/ssc_part.lef" \
  $(foreach corner,$(VIEWS_CORNERS),--corner $(corner) "$(VIEWS_CELL_LIB_$(corner)) $(VIEWS_PART_ABSTRACT)/ssc_part_$(corner).lib" \
    $(VIEWS_TOP_PARASITICS)/$(VIEWS_EXTRACTION_$(corner)).spef) \
  --readback-libs "$(VIEWS_CELL_LIB_slow) $(VIEWS_PART_ABSTRACT)/ssc_part_slow.lib"

# The grades run side by side, each into a log of its own that is printed when both end.
views-sdc: views-netlists
	rm -f $(VIEWS_DIR)/sdc/*.sdc
	TIMEFORMAT='$@: %1R s'; cd $(VIEWS_REPO) && time { pids=; \
	  for grade in $(VIEWS_GRADES); do \
	    mkdir -p $(VIEWS_WORK)/sdc/$$grade; \
	    { status=0; for mode in $(VIEWS_MODES); do \
	        GRADE=$$grade python3 flow/views/sdc_views.py --design ssc_part --mode $$mode \
	          --sdc $(VIEWS_CONSTRAINTS)/ssc_part/$$mode.sdc $(VIEWS_SDC_PART) $(VIEWS_SDC_COMMON) \
	          --out-dir $(VIEWS_DIR)/sdc/$$grade --work $(VIEWS_WORK)/sdc/$$grade || status=1; \
	        GRADE=$$grade python3 flow/views/sdc_views.py --design ssc_top --mode $$mode \
	          --sdc $(VIEWS_CONSTRAINTS)/ssc_top/$$mode.sdc $(VIEWS_SDC_TOP) $(VIEWS_SDC_COMMON) \
	          --out-dir $(VIEWS_DIR)/sdc/$$grade --work $(VIEWS_WORK)/sdc/$$grade || status=1; \
	      done; exit $$status; } > $(VIEWS_WORK)/sdc/$$grade.log 2>&1 & pids="$$pids $$!"; \
	  done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	  for grade in $(VIEWS_GRADES); do echo "== $$grade"; cat $(VIEWS_WORK)/sdc/$$grade.log; done; \
	  (exit $$status); }

# every view present and not empty, listed in MANIFEST.txt
views: $(if $(filter 1,$(VIEWS_SKIP_REPORTS)),,views-liberty views-reports views-margin) \
  views-gds views-lef views-lib views-netlists views-spef views-sdc
	python3 $(VIEWS_REPO)/flow/views/manifest.py --dir $(VIEWS_DIR) --repo $(VIEWS_REPO) --grades $(VIEWS_GRADES) \
	  --source "partition GDS" $(VIEWS_PART_GDS) --source "top GDS" $(VIEWS_TOP_GDS) \
	  --source "top database" $(VIEWS_TOP_ODB) --source "partition abstract" $(VIEWS_PART_ABSTRACT) \
	  --source "partition netlist" $(VIEWS_PART_NETLIST) --source "top netlist" $(VIEWS_TOP_NETLIST) \
	  --source "partition extraction" $(VIEWS_PART_PARASITICS) --source "top extraction" $(VIEWS_TOP_PARASITICS) \
	  --source "constraints" $(if $(filter /%,$(VIEWS_CONSTRAINTS)),,$(VIEWS_REPO)/)$(VIEWS_CONSTRAINTS)
