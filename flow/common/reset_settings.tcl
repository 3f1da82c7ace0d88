# Reset tree settings, shared by the tree builder and the clock report

# Transition target at every reset sink and tree pin, in ns. The tree builder holds it at
# the slow corner on placement estimates, the clock report on the extracted layout at
# each corner. The gap between the two is large: on the released partition the routed
# reset slew was 0.416 ns where placement estimated 0.354 ns.
set reset_slew_target 0.4
if {[info exists ::env(RESET_SLEW_TARGET)] && $::env(RESET_SLEW_TARGET) ne ""} {
  set reset_slew_target $::env(RESET_SLEW_TARGET)
}
