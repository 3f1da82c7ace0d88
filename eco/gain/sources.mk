# One gain set per partition: the frozen RTL and bench with the ECO's patches, under build/gain

GAIN_REPO := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
GAIN_RTL_PATCH = $(GAIN_REPO)/eco/gain/rtl.patch
GAIN_TESTS_PATCH = $(GAIN_REPO)/eco/gain/tests.patch
GAIN_BUILD = $(GAIN_REPO)/build/gain
GAIN_RTL = $(GAIN_BUILD)/rtl
GAIN_TB = $(GAIN_BUILD)/tb
GAIN_STAMP = $(GAIN_BUILD)/sources.stamp

# partition sources in the order of the partition's flow configuration
GAIN_PART_MODULES = ssc_part ssc_deal_in ssc_sweep_store ssc_interp ssc_classify ssc_hist_ctrl \
  ssc_inflight ssc_filter ssc_bist_port ssc_sram_2048x64 ssc_clock_gate
GAIN_PART_VERILOG_FILES = $(foreach module,$(GAIN_PART_MODULES),$(GAIN_RTL)/$(module).sv)

.PHONY: gain-sources

gain-sources: $(GAIN_STAMP)

# The copies are patched beside the old ones and moved in only when every hunk applied
# exactly, so a patch that no longer fits the sources stops make and leaves no
# half-patched file behind.
$(GAIN_STAMP): $(GAIN_RTL_PATCH) $(GAIN_TESTS_PATCH) $(wildcard $(GAIN_REPO)/rtl/*.sv) \
  $(wildcard $(GAIN_REPO)/tb/*.sv $(GAIN_REPO)/tb/*.v)
	rm -rf $(GAIN_BUILD)/patching $(GAIN_RTL) $(GAIN_TB) $@
	mkdir -p $(GAIN_BUILD)/patching
	cp -r $(GAIN_REPO)/rtl $(GAIN_REPO)/tb $(GAIN_BUILD)/patching/
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	  -d $(GAIN_BUILD)/patching < $(GAIN_RTL_PATCH)
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	  -d $(GAIN_BUILD)/patching < $(GAIN_TESTS_PATCH)
	mv $(GAIN_BUILD)/patching/rtl $(GAIN_BUILD)/patching/tb $(GAIN_BUILD)/
	rmdir $(GAIN_BUILD)/patching
	touch $@
