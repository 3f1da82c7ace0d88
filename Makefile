# Mousebird-SSC: model, bench, layout of both levels and sign-off

SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export TMPDIR ?= /tmp

include flow/common/grade.mk
include flow/common/eco.mk
include flow/ssc_part/rules.mk
include flow/ssc_top/rules.mk
include tests/rules.mk
include flow/views/rules.mk

STDCELL_VERILOG = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
BENCH_RUNS = workload samebin gaps config steps scale reset testmode classes bist bistfault bistalias

.PHONY: all vectors model-test bench entries floorplan-check early ci signoff clean

all: part-place top-place

# reference model and vectors
vectors:
	python3 model/gen_vectors.py

# the table size check must fail on a copy of the partition with a larger table
model-test:
	python3 tests/test_model.py
	python3 model/occupancy.py --rtl rtl/ssc_part.sv
	mkdir -p build/model
	sed -E 's/(INFLIGHT_ENTRIES[[:space:]]*=[[:space:]]*)[0-9]+/\15/' rtl/ssc_part.sv > build/model/ssc_part_entries_5.sv
	! python3 model/occupancy.py --rtl build/model/ssc_part_entries_5.sv > build/model/occupancy_bad_input.log 2>&1
	grep -q '^FAIL: INFLIGHT_ENTRIES is 5' build/model/occupancy_bad_input.log

# own Verilator run of the bench, outside sign-off
bench:
	mkdir -p build/bench
	verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps --top-module ssc_tb \
	  -Mdir build/bench/obj -o ssc_tb tb/ssc_tb.sv tb/sram_2048x64_model.v rtl/*.sv \
	  $(STDCELL_VERILOG)/sg13g2_udp.v $(STDCELL_VERILOG)/sg13g2_stdcell.v > build/bench/build.log 2>&1
	status=0; for run in $(BENCH_RUNS); do \
	  case $$run in bistfault) test=bistfault; extra=+sram_stuck;; bistalias) test=bistfault; extra=+sram_alias;; \
	    *) test=$$run; extra=;; esac; \
	  build/bench/obj/ssc_tb +test=$$test $$extra +period_ns=11.76 > build/bench/$$run.log 2>&1; \
	  verdict=$$(grep -v '^- ' build/bench/$$run.log | tail -n 1); \
	  echo "$$run: $$verdict"; [ "$$verdict" = "BENCH PASS" ] || status=1; \
	done; exit $$status

entries:
	tests/entries/run.sh 4 8

clean:
	rm -rf build/*

# Both levels from the RTL to GDS, sign-off of both grades and the project's own checks.
# The steps run as a graph, so that the sign-off runs overlap each other and the top's
# layout. Every step runs, whatever another one gave, and the target fails if any of them
# failed. Each step writes its log and its verdict to build/steps. After a change that
# moves the main figures, SIGNOFF_ARGS=--record writes them to runs/signoff.csv, which
# sign-off's record check compares later runs against.
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= 3
SIGNOFF_THREADS ?= 4
STEPS = build/steps
SIGNOFF_STEPS = part-layout part-views top-layout part-signoff-100 part-signoff-85 top-signoff-100 \
  top-signoff-85 part-clock top-clock top-picture flat-timing flat-timing-85 power-check tm2-check \
  antenna-strict spare-check scan-check xcheck views

signoff:
	mkdir -p $(STEPS)
	rm -f $(STEPS)/*.status
	$(MAKE) --no-print-directory -j $(SIGNOFF_JOBS) $(addprefix $(STEPS)/,$(addsuffix .status,$(SIGNOFF_STEPS)))
	cat $(addprefix $(STEPS)/,$(addsuffix .status,$(SIGNOFF_STEPS)))
	! grep -L '^PASS' $(addprefix $(STEPS)/,$(addsuffix .status,$(SIGNOFF_STEPS))) | grep .

# A step's status file is written whether it passed or not, so that the other steps run.
# A step whose layout or views failed is not run and fails too. A failed sign-off still
# leaves its netlists and parasitics, so the steps after it run. The flows run one job at
# a time (ORFS's makefile is not safe in parallel), beside the other steps.
step = start=$$(date +%s); echo "== $(1) started"; \
  failed=$$(for input in $(filter %layout.status %views.status,$^); do \
    grep -q '^PASS' $$input || echo $$input; done); \
  if [ -n "$$failed" ]; then verdict="FAIL (not run: $$failed failed)"; \
  elif $(2) > $(STEPS)/$(1).log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
  echo "$$verdict $(1), $$(( $$(date +%s) - start )) s" | tee $(STEPS)/$(1).status

$(STEPS)/part-layout.status:
	$(call step,part-layout,$(MAKE) -j1 --no-print-directory part-eco)
$(STEPS)/part-views.status: $(STEPS)/part-layout.status
	$(call step,part-views,$(MAKE) -j1 --no-print-directory part-abstract-final)
$(STEPS)/top-layout.status: $(STEPS)/part-views.status
	$(call step,top-layout,$(MAKE) -j1 --no-print-directory top-eco)
$(STEPS)/part-signoff-100.status: $(STEPS)/part-layout.status
	$(call step,part-signoff-100,signoff run signoff/ssc_part_100mhz.toml --out build/signoff/ssc_part_100mhz -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS))
$(STEPS)/part-signoff-85.status: $(STEPS)/part-layout.status
	$(call step,part-signoff-85,signoff run signoff/ssc_part.toml --out build/signoff/ssc_part -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS))
$(STEPS)/top-signoff-100.status: $(STEPS)/top-layout.status $(STEPS)/part-signoff-100.status
	$(call step,top-signoff-100,signoff run signoff/ssc_top_100mhz.toml --out build/signoff/ssc_top_100mhz -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS))
$(STEPS)/top-signoff-85.status: $(STEPS)/top-layout.status $(STEPS)/part-signoff-85.status
	$(call step,top-signoff-85,signoff run signoff/ssc_top.toml --out build/signoff/ssc_top -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS))
$(STEPS)/part-clock.status: $(STEPS)/part-signoff-100.status
	$(call step,part-clock,$(MAKE) -j1 --no-print-directory part-clock)
$(STEPS)/top-clock.status: $(STEPS)/top-signoff-100.status
	$(call step,top-clock,$(MAKE) -j1 --no-print-directory top-clock)
$(STEPS)/top-picture.status: $(STEPS)/top-layout.status
	$(call step,top-picture,$(MAKE) -j1 --no-print-directory top-picture)
$(STEPS)/tm2-check.status: $(STEPS)/top-layout.status
	$(call step,tm2-check,$(MAKE) -j1 --no-print-directory tm2-check)
$(STEPS)/antenna-strict.status: $(STEPS)/top-layout.status
	$(call step,antenna-strict,$(MAKE) -j1 --no-print-directory antenna-strict)
$(STEPS)/spare-check.status: $(STEPS)/top-layout.status
	$(call step,spare-check,$(MAKE) -j1 --no-print-directory spare-check)
$(STEPS)/flat-timing-85.status: $(STEPS)/part-signoff-85.status $(STEPS)/top-signoff-85.status
	$(call step,flat-timing-85,$(MAKE) -j1 --no-print-directory flat-timing GRADE=85mhz CHECKS_BUILD=$(CHECKS_BUILD)/85mhz)

# checks on the 100 MHz sign-off's netlists, parasitics and results
SIGNOFF_100_CHECKS = flat-timing power-check scan-check xcheck views
$(foreach check,$(SIGNOFF_100_CHECKS),$(eval $(STEPS)/$(check).status: $(STEPS)/part-signoff-100.status $(STEPS)/top-signoff-100.status))
$(addprefix $(STEPS)/,$(addsuffix .status,$(SIGNOFF_100_CHECKS))):
	$(call step,$(basename $(notdir $@)),$(MAKE) -j1 --no-print-directory $(basename $(notdir $@)))

# own floorplan and scan check of the placed partition; the floorplan database, which
# has no chains yet, must fail it
floorplan-check: part-place
	openroad -python -exit -no_splash tests/floorplan/check.py $(PART_RESULTS)/3_place.odb
	! openroad -python -exit -no_splash tests/floorplan/check.py $(PART_RESULTS)/2_1_floorplan.odb > build/floorplan_bad_input.log 2>&1

# constraints and taps of both levels before routing
early: part-place top-synth
	signoff run signoff/ssc_part_100mhz.toml --early $(PART_RESULTS)/3_place.odb --out build/signoff/early_ssc_part_100mhz
	signoff run signoff/ssc_top_100mhz.toml --early $(TOP_RESULTS)/1_2_yosys.v --out build/signoff/early_ssc_top_100mhz

# the test command of the README
ci: model-test
	signoff run signoff/ssc_top_100mhz.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_ssc_top_100mhz
	signoff run signoff/ssc_part_100mhz.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_ssc_part_100mhz
	signoff run signoff/ssc_top.toml --only lock,design,bench --out build/signoff/ci_ssc_top
	signoff run signoff/ssc_part.toml --only lock,design,bench --out build/signoff/ci_ssc_part
	$(MAKE) floorplan-check
	$(MAKE) early TOP_PART_VIEWS=placed
