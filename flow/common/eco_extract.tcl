# Extraction for the electrical ECO, at the slow corner

# The kit's rules are nominal, and sign-off takes their capacitance times 1.12 as the slow
# corner's, so the repair sees the same. This runs in a session of its own, because the
# extraction reorders the wires and the detailed router of the ECO then rejects them
# (DRT-1010).
# ECO_EXTRACT_STEM names another database of the variant and its SPEF.
set stem 6_0_eco_in
set spef 6_0_eco_slow.spef
if {[info exists ::env(ECO_EXTRACT_STEM)] && $::env(ECO_EXTRACT_STEM) ne ""} {
  set stem $::env(ECO_EXTRACT_STEM)
  set spef $stem.spef
}
source $::env(SCRIPTS_DIR)/load.tcl
load_design $stem.odb $stem.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $::env(RESULTS_DIR)/$spef
