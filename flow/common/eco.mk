# Electrical ECO of a routed level, as the flow variant eco: its own extraction of
# 6_final (eco_extract.tcl), the repair (eco.tcl), up to three rounds of extraction and
# rerouting of the nets that extraction reads in pieces (split_nets.py, eco_reroute.tcl),
# then the final report and GDS. A net still in pieces after the third round is left to
# sign-off's parasitics check.
# $(call eco_stage,RESULTS,ECO_RESULTS,ORFS command of the eco variant,REPO)
define eco_stage
	mkdir -p $(2)
	cp $(1)/6_final.odb $(2)/6_0_eco_in.odb
	cp $(1)/6_final.sdc $(2)/6_0_eco_in.sdc
	$(3) run RUN_SCRIPT=$(4)/flow/common/eco_extract.tcl RUN_LOG_NAME_STEM=6_0_eco_extract
	$(3) run RUN_SCRIPT=$(4)/flow/common/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	for round in 1 2 3; do \
	  ECO_EXTRACT_STEM=6_1_fill $(3) run RUN_SCRIPT=$(4)/flow/common/eco_extract.tcl \
	    RUN_LOG_NAME_STEM=6_1_split_extract_$$round || exit 1; \
	  python3 $(4)/flow/common/split_nets.py $(2)/6_1_fill.spef $(2)/6_1_split_nets.txt || exit 1; \
	  [ -s $(2)/6_1_split_nets.txt ] || break; \
	  $(3) run RUN_SCRIPT=$(4)/flow/common/eco_reroute.tcl RUN_LOG_NAME_STEM=6_1_reroute_$$round || exit 1; \
	done
	cp $(2)/6_1_fill.sdc $(2)/6_final.sdc
	$(3) do-6_report do-gds
endef
