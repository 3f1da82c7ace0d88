# Release 1.2: the partition's views after the gain-set ECO, the top on them, sign-off of
# both levels and the project's own checks on that data, included by the repository Makefile

GAIN_CHECKS_REPO := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
GAIN_ABSTRACT = $(GAIN_CHECKS_REPO)/build/ssc_part/gain_abstract
GAIN_ABSTRACT_WORK = $(GAIN_CHECKS_REPO)/build/ssc_part/gain_views
GAIN_ABSTRACT_RESULTS = $(GAIN_ABSTRACT_WORK)/results/ihp-sg13g2/ssc_part/$(PART_VARIANT)
GAIN_TOP_RESULTS = $(GAIN_CHECKS_REPO)/build/ssc_top/results/ihp-sg13g2/ssc_top/gain
GAIN_SIGNOFF_PART = $(GAIN_CHECKS_REPO)/build/signoff/ssc_part_gain_eco
GAIN_SIGNOFF_TOP = $(GAIN_CHECKS_REPO)/build/signoff/ssc_top_gain_eco
GAIN_CHECKS = $(GAIN_CHECKS_REPO)/build/checks_gain
GAIN_VIEWS = $(GAIN_CHECKS_REPO)/build/views_gain

.PHONY: part-gain-abstract top-gain part-gain-signoff top-gain-signoff part-gain-clock top-gain-clock \
  gain-flat-timing gain-power-check gain-tm2-check gain-antenna-strict gain-scan-check gain-xcheck \
  gain-views gain-signoff

# partition views, written as part-abstract-final writes release 1.1's
part-gain-abstract: part-gain-eco
	mkdir -p $(GAIN_ABSTRACT_RESULTS) $(GAIN_ABSTRACT)
	cp $(GAIN_PART_RESULTS)/6_final.odb $(GAIN_PART_RESULTS)/6_final.spef $(GAIN_ABSTRACT_RESULTS)/
	grep -v '^set_driving_cell' $(GAIN_PART_RESULTS)/6_final.sdc > $(GAIN_ABSTRACT_RESULTS)/6_final.sdc
	for corner in slow fast typ; do \
	  $(PART_ORFS) WORK_HOME=$(GAIN_ABSTRACT_WORK) ABSTRACT_SOURCE=6_final CORNERS=$$corner \
	    do-generate_abstract || exit 1; \
	  sed "1s/^library (ssc_part)/library (ssc_part_$$corner)/" $(GAIN_ABSTRACT_RESULTS)/ssc_part_$$corner.lib \
	    > $(GAIN_ABSTRACT)/ssc_part_$$corner.lib || exit 1; \
	  grep -q "^library (ssc_part_$$corner)" $(GAIN_ABSTRACT)/ssc_part_$$corner.lib || exit 1; \
	done
	awk -f $(GAIN_CHECKS_REPO)/flow/ssc_part/open_top_metal.awk $(GAIN_ABSTRACT_RESULTS)/ssc_part.lef \
	  > $(GAIN_ABSTRACT)/ssc_part.lef

# The top's database is release 1.1's after its ECO. Only its final report, extraction and
# GDS are made again, with the new partition views and GDS. The database keeps the
# partition master that it was built with, so the new LEF must equal release 1.1's.
GAIN_TOP_ORFS = $(MAKE) --no-print-directory -C $(GAIN_CHECKS_REPO) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(GAIN_CHECKS_REPO)/flow/ssc_top/config.mk FLOW_VARIANT=gain PART_VIEWS=$(GAIN_ABSTRACT) \
  ADDITIONAL_GDS=$(GAIN_PART_RESULTS)/6_final.gds

top-gain: top-eco part-gain-abstract
	cmp $(GAIN_ABSTRACT)/ssc_part.lef $(PART_FINAL_VIEWS)/ssc_part.lef
	mkdir -p $(GAIN_TOP_RESULTS)
	cp $(TOP_ECO_RESULTS)/6_1_fill.odb $(TOP_ECO_RESULTS)/6_1_fill.sdc $(GAIN_TOP_RESULTS)/
	cp $(TOP_ECO_RESULTS)/6_1_fill.sdc $(GAIN_TOP_RESULTS)/6_final.sdc
	$(GAIN_TOP_ORFS) do-6_report do-gds

# sign-off of both levels; the top's levels check reads the partition's report
part-gain-signoff: part-gain-synth part-gain-eco
	cd $(GAIN_CHECKS_REPO) && signoff run signoff/ssc_part_gain_eco.toml --out $(GAIN_SIGNOFF_PART) -j 6 $(SIGNOFF_ARGS)

top-gain-signoff: gain-sources top-gain
	cd $(GAIN_CHECKS_REPO) && signoff run signoff/ssc_top_gain_eco.toml --out $(GAIN_SIGNOFF_TOP) -j 6 $(SIGNOFF_ARGS)

# The project's checks of release 1.1, each on the ECO's data and into build/checks_gain.
# The clock checks and xcheck stop if release 1.1's rules lack the variables that move their
# output or RTL, because they would then write over release 1.1's reports or take rtl/.
gain_requires = $(foreach name,$(1),$(if $(filter undefined,$(origin $(name))),$(error $(name) is not defined)))

part-gain-clock:
	$(call gain_requires,PART_CLOCK_OUT)
	$(MAKE) --no-print-directory part-clock PART_CLOCK_DB=$(GAIN_PART_RESULTS)/6_final.odb \
	  PART_CLOCK_SPEF_DIR=$(GAIN_SIGNOFF_PART)/parasitics PART_CLOCK_OUT=$(GAIN_CHECKS)/part_clock

top-gain-clock:
	$(call gain_requires,TOP_CLOCK_OUT TOP_CLOCK_DB TOP_CLOCK_SPEF_DIR)
	$(MAKE) --no-print-directory top-clock TOP_CLOCK_DB=$(GAIN_TOP_RESULTS)/6_final.odb \
	  PART_VIEWS=$(GAIN_ABSTRACT) TOP_CLOCK_SPEF_DIR=$(GAIN_SIGNOFF_TOP)/parasitics \
	  TOP_CLOCK_OUT=$(GAIN_CHECKS)/top_clock

GAIN_CHECK_VARS = CHECKS_BUILD=$(GAIN_CHECKS) \
  FLAT_TOP_NETLIST=$(GAIN_SIGNOFF_TOP)/layout/final.v FLAT_PART_NETLIST=$(GAIN_SIGNOFF_PART)/layout/final.v \
  FLAT_TOP_PARASITICS=$(GAIN_SIGNOFF_TOP)/parasitics FLAT_PART_PARASITICS=$(GAIN_SIGNOFF_PART)/parasitics \
  FLAT_TOP_REPORT=$(GAIN_SIGNOFF_TOP)/report.json FLAT_PART_REPORT=$(GAIN_SIGNOFF_PART)/report.json \
  POWER_TOP=$(GAIN_SIGNOFF_TOP) POWER_PART=$(GAIN_SIGNOFF_PART) \
  TM2_GDS=$(GAIN_TOP_RESULTS)/6_final.gds \
  SCAN_TOP_NETLIST=$(GAIN_SIGNOFF_TOP)/layout/final.v SCAN_PART_NETLIST=$(GAIN_SIGNOFF_PART)/layout/final.v \
  SCAN_PART_CHAINS=$(GAIN_PART_REPORTS)/scan_chains.txt \
  XCHECK_NETLISTS="$(GAIN_SIGNOFF_TOP)/layout/final.v $(GAIN_SIGNOFF_PART)/layout/final.v"

gain-flat-timing:
	$(MAKE) --no-print-directory flat-timing $(GAIN_CHECK_VARS)

gain-power-check:
	$(MAKE) --no-print-directory power-check $(GAIN_CHECK_VARS)

gain-tm2-check:
	$(MAKE) --no-print-directory tm2-check $(GAIN_CHECK_VARS)

gain-antenna-strict:
	$(MAKE) --no-print-directory antenna-strict $(GAIN_CHECK_VARS)

gain-scan-check:
	$(MAKE) --no-print-directory scan-check $(GAIN_CHECK_VARS)

# The RTL part runs on the sources of the top's ECO design, the patched partition among
# them. An empty list would let the check fall back to rtl/*.sv, so it stops instead.
GAIN_XCHECK_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(GAIN_CHECKS_REPO)/designs/ssc_top_gain.json)

gain-xcheck: gain-sources
	$(call gain_requires,XCHECK_RTL)
	test -n "$(GAIN_XCHECK_RTL)" || { echo "FAIL designs/ssc_top_gain.json lists no RTL"; exit 1; }
	$(MAKE) --no-print-directory xcheck $(GAIN_CHECK_VARS) XCHECK_RTL="$(GAIN_XCHECK_RTL)"

# hand-off views of release 1.2 in build/views_gain
gain-views:
	$(MAKE) --no-print-directory views VIEWS_DIR=$(GAIN_VIEWS) \
	  VIEWS_PART_FINAL=$(GAIN_PART_RESULTS) VIEWS_TOP_FINAL=$(GAIN_TOP_RESULTS) VIEWS_PART_ABSTRACT=$(GAIN_ABSTRACT) \
	  VIEWS_PART_NETLIST=$(GAIN_SIGNOFF_PART)/layout/final.v VIEWS_TOP_NETLIST=$(GAIN_SIGNOFF_TOP)/layout/final.v \
	  VIEWS_PART_PARASITICS=$(GAIN_SIGNOFF_PART)/parasitics VIEWS_TOP_PARASITICS=$(GAIN_SIGNOFF_TOP)/parasitics \
	  VIEWS_FLAT_PART_NETLIST=$(GAIN_SIGNOFF_PART)/layout/final.v VIEWS_FLAT_TOP_NETLIST=$(GAIN_SIGNOFF_TOP)/layout/final.v \
	  VIEWS_FLAT_PART_PARASITICS=$(GAIN_SIGNOFF_PART)/parasitics VIEWS_FLAT_TOP_PARASITICS=$(GAIN_SIGNOFF_TOP)/parasitics

# Every step runs, and the target fails if any of them failed.
GAIN_SIGNOFF_STEPS = part-gain-signoff part-gain-clock top-gain-signoff top-gain-clock gain-flat-timing \
  gain-power-check gain-tm2-check gain-antenna-strict gain-scan-check gain-xcheck gain-views

gain-signoff:
	status=0; for step in $(GAIN_SIGNOFF_STEPS); do \
	  echo "== $$step"; start=$$(date +%s); \
	  $(MAKE) --no-print-directory $$step || { status=1; echo "== $$step FAILED"; }; \
	  echo "== $$step took $$(( $$(date +%s) - start )) s"; \
	done; exit $$status
