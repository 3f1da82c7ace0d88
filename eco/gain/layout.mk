# Release 1.2: the one-gain-set ECO on release 1.1's routed partition, as the flow
# variant gain. Synthesis of the patched RTL gives sign-off's reference netlist, and
# eco/gain/part_eco.tcl edits the routed database, whose final report and GDS follow.
GAIN_PART_RESULTS = $(PART_REPO)/build/ssc_part/results/ihp-sg13g2/ssc_part/gain
GAIN_PART_REPORTS = $(PART_REPO)/build/ssc_part/reports/ihp-sg13g2/ssc_part/gain
GAIN_PART_ORFS = $(MAKE) --no-print-directory -C $(PART_REPO) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PART_REPO)/flow/ssc_part/config.mk FLOW_VARIANT=gain

.PHONY: part-gain-synth part-gain-eco

part-gain-synth: gain-sources
	$(GAIN_PART_ORFS) PART_VERILOG_FILES="$(GAIN_PART_VERILOG_FILES)" synth

part-gain-eco: part-eco
	$(MAKE) --no-print-directory $(GAIN_PART_RESULTS)/6_final.gds

$(GAIN_PART_RESULTS)/6_final.gds: $(PART_ECO_RESULTS)/6_final.odb $(PART_REPO)/eco/gain/part_eco.tcl \
  $(PART_REPO)/eco/gain/layout.mk
	mkdir -p $(GAIN_PART_RESULTS)
	cp $(PART_ECO_RESULTS)/6_final.odb $(GAIN_PART_RESULTS)/6_0_gain_in.odb
	cp $(PART_ECO_RESULTS)/6_final.sdc $(GAIN_PART_RESULTS)/6_0_gain_in.sdc
	$(GAIN_PART_ORFS) run RUN_SCRIPT=$(PART_REPO)/eco/gain/part_eco.tcl RUN_LOG_NAME_STEM=6_0_gain
	cp $(GAIN_PART_RESULTS)/6_1_fill.sdc $(GAIN_PART_RESULTS)/6_final.sdc
	$(GAIN_PART_ORFS) do-6_report do-gds
