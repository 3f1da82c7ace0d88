# Flat timing reports and Liberty views of the assembled ssc_top, included by flow/views/rules.mk

VIEWS_REPORTS_REPO := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
VIEWS_DIR ?= build/views

# sign-off's final netlists and extraction of both levels
VIEWS_FLAT_SIGNOFF ?= $(VIEWS_REPORTS_REPO)/build/signoff
VIEWS_FLAT_TOP_NETLIST ?= $(VIEWS_FLAT_SIGNOFF)/$(TOP_SIGNOFF_NAME)/layout/final.v
VIEWS_FLAT_PART_NETLIST ?= $(VIEWS_FLAT_SIGNOFF)/$(PART_SIGNOFF_NAME)/layout/final.v
VIEWS_FLAT_TOP_PARASITICS ?= $(VIEWS_FLAT_SIGNOFF)/$(TOP_SIGNOFF_NAME)/parasitics
VIEWS_FLAT_PART_PARASITICS ?= $(VIEWS_FLAT_SIGNOFF)/$(PART_SIGNOFF_NAME)/parasitics
VIEWS_FLAT_CONSTRAINTS ?= $(VIEWS_REPORTS_REPO)/constraints/ssc_top
VIEWS_FLAT_PARTITION_SDC ?= $(VIEWS_REPORTS_REPO)/constraints/ssc_part/partition.sdc

# One flat SPEF of both levels per corner, in which the nets across the partition pins
# are whole, written beside the views folder
VIEWS_WORK ?= $(VIEWS_DIR)_work
VIEWS_FLAT_SPEF ?= $(abspath $(VIEWS_WORK))/flat_spef
views_flat_spef = $(foreach extraction,$(1),$(VIEWS_FLAT_SPEF)/$(extraction).spef)

$(VIEWS_FLAT_SPEF)/%.spef: $(VIEWS_FLAT_TOP_PARASITICS)/%.spef $(VIEWS_FLAT_PART_PARASITICS)/%.spef \
  $(VIEWS_REPORTS_REPO)/flow/views/join_spef.py
	mkdir -p $(@D)
	python3 $(VIEWS_REPORTS_REPO)/flow/views/join_spef.py --top $< --part $(word 2,$^) --out $@

# sta sessions at once, each on 4 threads, and the seconds one may take
VIEWS_FLAT_JOBS ?= 3
VIEWS_FLAT_TIMEOUT ?= 1800

# Both targets hold one lock while they run, so that make -j never starts more than
# VIEWS_FLAT_JOBS sta sessions at once. The lock lies beside the views folder because
# every file in that folder must be a non-empty view or report.
VIEWS_FLAT_LOCK ?= $(abspath $(VIEWS_DIR))_flat.lock
VIEWS_FLAT = mkdir -p $(dir $(VIEWS_FLAT_LOCK)) && flock $(VIEWS_FLAT_LOCK) \
  python3 $(VIEWS_REPORTS_REPO)/flow/views/flat_views.py \
  --out $(abspath $(VIEWS_DIR)) \
  --top-netlist $(VIEWS_FLAT_TOP_NETLIST) --part-netlist $(VIEWS_FLAT_PART_NETLIST) \
  --top-parasitics $(VIEWS_FLAT_TOP_PARASITICS) --part-parasitics $(VIEWS_FLAT_PART_PARASITICS) \
  --flat-parasitics $(VIEWS_FLAT_SPEF) \
  --constraints $(VIEWS_FLAT_CONSTRAINTS) --partition-sdc $(VIEWS_FLAT_PARTITION_SDC) \
  --jobs $(VIEWS_FLAT_JOBS) --timeout $(VIEWS_FLAT_TIMEOUT)

.PHONY: views-reports views-liberty views-margin

# flat reports per mode and corner, crossings_summary.txt and tap_report.txt in reports/
views-reports: $(call views_flat_spef,slow_1p08V_125C fast_1p32V_m40C)
	$(VIEWS_FLAT) reports

# lib/ssc_top_{slow,typ,fast}.lib, each written and then read back in a session of its own
views-liberty: $(call views_flat_spef,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C)
	$(VIEWS_FLAT) liberty

# reports/library_margin.txt: worst setup slack of the partition alone and of the block
# flat with the kit's cell release 0.1.4, in func and bist at the slow corner, at every
# grade. A negative figure is printed and does not fail the target.
views-margin: $(call views_flat_spef,slow_1p08V_125C)
	$(VIEWS_FLAT) margin --grades $(VIEWS_GRADES)
