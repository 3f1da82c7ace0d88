# Project checks beside sign-off, included by the repository Makefile

CHECKS_REPO := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_BUILD ?= $(CHECKS_REPO)/build/checks
SIGNOFF_OUT ?= $(CHECKS_REPO)/build/signoff

# four-state reset check, on the RTL and then on the final netlists of both levels.
# XCHECK_RTL lists RTL sources to take in place of rtl/*.sv.
XCHECK_RTL ?=
XCHECK_NETLISTS ?= $(SIGNOFF_OUT)/$(TOP_SIGNOFF_NAME)/layout/final.v \
  $(SIGNOFF_OUT)/$(PART_SIGNOFF_NAME)/layout/final.v

# scan shift through every chain of the final netlists
SCAN_TOP_NETLIST ?= $(SIGNOFF_OUT)/$(TOP_SIGNOFF_NAME)/layout/final.v
SCAN_PART_NETLIST ?= $(SIGNOFF_OUT)/$(PART_SIGNOFF_NAME)/layout/final.v
SCAN_TOP_CHAINS ?= $(CHECKS_REPO)/build/ssc_top/reports/ihp-sg13g2/ssc_top/base/scan_chains.txt
SCAN_PART_CHAINS ?= $(CHECKS_REPO)/build/ssc_part/reports/ihp-sg13g2/ssc_part/base/scan_chains.txt

# flat timing of both levels with extracted parasitics; the reports give signoff's own
# clock figures of each level for comparison (set them empty to leave them out)
FLAT_TOP_NETLIST ?= $(SIGNOFF_OUT)/$(TOP_SIGNOFF_NAME)/layout/final.v
FLAT_PART_NETLIST ?= $(SIGNOFF_OUT)/$(PART_SIGNOFF_NAME)/layout/final.v
FLAT_TOP_PARASITICS ?= $(SIGNOFF_OUT)/$(TOP_SIGNOFF_NAME)/parasitics
FLAT_PART_PARASITICS ?= $(SIGNOFF_OUT)/$(PART_SIGNOFF_NAME)/parasitics
FLAT_TOP_REPORT ?= $(SIGNOFF_OUT)/$(TOP_SIGNOFF_NAME)/report.json
FLAT_PART_REPORT ?= $(SIGNOFF_OUT)/$(PART_SIGNOFF_NAME)/report.json

# IR drop per rail over both levels, and grid current, from sign-off's ir results
POWER_TOP ?= $(SIGNOFF_OUT)/$(TOP_SIGNOFF_NAME)
POWER_PART ?= $(SIGNOFF_OUT)/$(PART_SIGNOFF_NAME)

# TopMetal2 spacing of wide lines, on the top's GDS with the partitions in it
TM2_GDS ?= $(CHECKS_REPO)/build/ssc_top/results/ihp-sg13g2/ssc_top/eco/6_final.gds

.PHONY: xcheck scan-check flat-timing power-check tm2-check antenna-strict spare-check

xcheck:
	status=0; \
	$(CHECKS_REPO)/tests/xcheck/run.sh $(CHECKS_BUILD)/xcheck/rtl $(XCHECK_RTL) || status=1; \
	$(CHECKS_REPO)/tests/xcheck/run.sh $(CHECKS_BUILD)/xcheck/netlist $(XCHECK_NETLISTS) || status=1; \
	exit $$status

scan-check:
	status=0; \
	$(CHECKS_REPO)/tests/scan/run.sh $(CHECKS_BUILD)/scan/part part $(SCAN_PART_NETLIST) $(SCAN_PART_CHAINS) || status=1; \
	$(CHECKS_REPO)/tests/scan/run.sh $(CHECKS_BUILD)/scan/top top $(SCAN_TOP_NETLIST) $(SCAN_PART_NETLIST) \
	  $(SCAN_TOP_CHAINS) $(SCAN_PART_CHAINS) || status=1; \
	exit $$status

# One flat SPEF per corner in which the nets across the partition pins are whole. A copy
# of the partition's SPEF without its clk net must fail the parasitics check first.
FLAT_SPEF = $(CHECKS_BUILD)/flat/spef
FLAT_BAD = $(CHECKS_BUILD)/flat/bad_input
FLAT_JOIN = python3 $(CHECKS_REPO)/flow/views/join_spef.py
FLAT_RUN = python3 $(CHECKS_REPO)/tests/flat/run.py --top-netlist $(FLAT_TOP_NETLIST) \
  --part-netlist $(FLAT_PART_NETLIST)

$(FLAT_SPEF)/%.spef: $(FLAT_TOP_PARASITICS)/%.spef $(FLAT_PART_PARASITICS)/%.spef $(CHECKS_REPO)/flow/views/join_spef.py
	mkdir -p $(@D)
	$(FLAT_JOIN) --top $< --part $(word 2,$^) --out $@

flat-timing: $(FLAT_SPEF)/slow_1p08V_125C.spef $(FLAT_SPEF)/fast_1p32V_m40C.spef
	mkdir -p $(FLAT_BAD)
	python3 $(CHECKS_REPO)/tests/flat/make_case.py --port clk $(FLAT_PART_PARASITICS)/slow_1p08V_125C.spef \
	  $(FLAT_BAD)/ssc_part_slow_1p08V_125C.spef
	$(FLAT_JOIN) --top $(FLAT_TOP_PARASITICS)/slow_1p08V_125C.spef \
	  --part $(FLAT_BAD)/ssc_part_slow_1p08V_125C.spef --out $(FLAT_BAD)/slow_1p08V_125C.spef
	! $(FLAT_RUN) --out $(FLAT_BAD) --parasitics $(FLAT_BAD) --modes func --corners slow --parasitics-only \
	  > $(FLAT_BAD)/run.log
	grep -q '^FAIL func slow parasitics: [0-9]* drivers partially annotated' $(FLAT_BAD)/run.log
	test $$(grep -c '^parasitics gap: clk_htree_leg_u_part[0-3] ' $(FLAT_BAD)/func_slow.log) -eq 4
	rm -f $(FLAT_BAD)/*.spef
	$(FLAT_RUN) --out $(CHECKS_BUILD)/flat --parasitics $(FLAT_SPEF) \
	  $(if $(FLAT_TOP_REPORT),--top-report $(FLAT_TOP_REPORT)) $(if $(FLAT_PART_REPORT),--part-report $(FLAT_PART_REPORT))

power-check:
	$(CHECKS_REPO)/tests/power/run.sh $(POWER_TOP) $(POWER_PART)

# Spare cells of both levels on their final databases. A copy of the partition's in which
# one spare gate drives another and one spare flop is a size larger must fail first.
SPARE_PART_DB ?= $(CHECKS_REPO)/build/ssc_part/results/ihp-sg13g2/ssc_part/eco/6_final.odb
SPARE_TOP_DB ?= $(CHECKS_REPO)/build/ssc_top/results/ihp-sg13g2/ssc_top/eco/6_final.odb
SPARE_CHECK = $(PART_OPENROAD) -python -exit -no_splash $(CHECKS_REPO)/tests/spares/check.py

spare-check:
	mkdir -p $(CHECKS_BUILD)/spares
	$(PART_OPENROAD) -python -exit -no_splash $(CHECKS_REPO)/tests/spares/make_case.py $(SPARE_PART_DB) \
	  $(CHECKS_BUILD)/spares/miswired.odb
	! $(SPARE_CHECK) --config $(CHECKS_REPO)/flow/ssc_part/config.mk $(CHECKS_BUILD)/spares/miswired.odb \
	  > $(CHECKS_BUILD)/spares/bad_input.log 2>&1
	grep -q '^FAIL spare cells by kind: ' $(CHECKS_BUILD)/spares/bad_input.log
	grep -q '^FAIL spare inputs tied: 1 ' $(CHECKS_BUILD)/spares/bad_input.log
	grep -q '^FAIL spare outputs unloaded: 1 ' $(CHECKS_BUILD)/spares/bad_input.log
	status=0; \
	$(SPARE_CHECK) --config $(CHECKS_REPO)/flow/ssc_part/config.mk $(SPARE_PART_DB) || status=1; \
	$(SPARE_CHECK) --config $(CHECKS_REPO)/flow/ssc_top/config.mk $(SPARE_TOP_DB) || status=1; \
	exit $$status

# the hand-made bad layout must fail before the real one is judged
tm2-check:
	mkdir -p $(CHECKS_BUILD)/tm2
	$(PYTHON_EXE) $(CHECKS_REPO)/tests/tm2/make_case.py $(CHECKS_BUILD)/tm2/tm2_spacing.gds
	! $(PYTHON_EXE) $(CHECKS_REPO)/tests/tm2/tm2_spacing.py --gds $(CHECKS_BUILD)/tm2/tm2_spacing.gds --top tm2_spacing > $(CHECKS_BUILD)/tm2/bad_input.log
	$(PYTHON_EXE) $(CHECKS_REPO)/tests/tm2/tm2_spacing.py --gds $(TM2_GDS) --top ssc_top

# The kit's antenna deck in the stricter form of OpenROAD's IHP notes, which counts a
# diode only where a lower metal joins it, on the partition's GDS and on the assembled
# GDS, side by side. The deck is made at run time from the kit's own. The partition's
# earlier GDS, whose two gates it marks, is the bad input it was seen to fail on.
ANTENNA_CASES ?= $(PART_ECO_RESULTS)/6_final.gds:ssc_part $(TM2_GDS):ssc_top
ANTENNA_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

antenna-strict:
	mkdir -p $(CHECKS_BUILD)/antenna
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(CHECKS_BUILD)/antenna/strict.drc
	for case in $(ANTENNA_CASES); do \
	  top=$${case##*:}; rm -f $(CHECKS_BUILD)/antenna/$$top.lyrdb; \
	  $(PART_KLAYOUT) -b -r $(CHECKS_BUILD)/antenna/strict.drc -rd input=$${case%:*} -rd topcell=$$top \
	    -rd report=$(CHECKS_BUILD)/antenna/$$top.lyrdb > $(CHECKS_BUILD)/antenna/$$top.log 2>&1 & \
	done; wait
	status=0; for case in $(ANTENNA_CASES); do \
	  top=$${case##*:}; echo "$$top:"; \
	  python3 $(CHECKS_REPO)/tests/antenna/judge.py $(CHECKS_BUILD)/antenna/$$top.lyrdb || status=1; \
	done; exit $$status
