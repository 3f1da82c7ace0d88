Release 2.0: the 100 MHz grade
==============================

Release 2.0 builds both levels again from synthesis at 10.0 ns and signs off the one
layout twice: at 10.0 ns in the 100 MHz configurations (``ssc_part_100mhz``,
``ssc_top_100mhz``) and at 11.76 ns in the specification's configurations (``ssc_part``,
``ssc_top``), the 85 MHz bin. The function is release 1.2's, whose patches are now part of
``rtl/`` and ``tb/``. Outline, pins, pin order, macro placement and the floorplan scripts
are release 1.2's. This record covers the trials that decided the grade's settings and
the clean run.

Release 1.2 timed at 10 ns
--------------------------

Before any new layout, release 1.2's clean run (S10 and T17) was timed again at 10 ns
with its own extracted parasitics and the 85 MHz port budgets. The partition had 44
endpoints below zero: the exchange outputs at -0.80 ns (``xv_out[12]``, from the deal
input register), classification at -0.26 ns, the filter's gain registers at -0.10 ns
and the SRAM read at -0.04 ns::

   u_bank3.u_macro/A_CLK                    1.825 ns
   u_bank3.u_macro/A_DOUT[47]   9.485 ns   11.311 ns
   captured_words[239] clock                 11.949 ns (early derate)
   library setup time           -0.327 ns
   slack (VIOLATED)                          -0.039 ns

The bank's clock leaves the register tree at the clock port, so its whole insertion is
not common with the capture flop's, and 5% OCV on each side took about 0.19 ns of the
designed 0.33 to 0.47 ns advance. The top missed by 0.83 ns in the bearing map's step
register and by 0.67 ns at deal data bit 32 (the weight), both logic launched from the
input register. Its ports had room (input +1.9 ns, output +1.0 ns, deal to partition
+2.2 ns). These figures set the plan of the grade: an SRAM advance of 0.7 ns, the
partition budgets at the 85 MHz shares of the period, and new synthesis and repair at
10 ns for the logic paths. The plan's review added R35 to R42 (doc/design_review.rst).

Trials
------

T18 laid out the top at 10 ns from synthesis on release 1.2's partition views. Repair at
global route took deal data bit 32 from -1.33 to +0.30 ns on placement estimates, and
the global routes left it at -0.21 ns::

   [INFO FLW-0009] Clock clk slack -0.214

After detailed routing the flow's own extraction gave +0.50 ns, with the bearing map's
step register as the worst path. The top needed no RTL change, and no repeater stage.

S11 laid out the partition at 10 ns from synthesis (commit 4a04e20). After the tree the
flow read +0.19 ns, the SRAM read of ``u_hist_ctrl.captured_words`` the worst path, and
the clock balance built advances of 0.681 to 0.713 ns. Routed, the flow's report gave
+0.20 ns. Sign-off at 10 ns failed two checks::

   fail output_setup/func/slow_1p08V_125C: -0.17442 ns, u_deal_in.header_gains[27]$_DFF_P_/Q
        to xv_out[11]; 2 of 72 endpoints miss
   fail setup/func/slow_1p08V_125C: -0.006494 ns, u_interp.weight_q[2]$_DFF_P_/Q to
        u_interp.cells[31]$_DFF_P_/D
   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_bank3.u_macro/A_DIN[44] 0.5955 ns
        (at most 0.5952)

The 85 MHz bin on the same database passed ``slack`` (+0.586 ns) and failed only the
same slew. The output path runs from the deal input register near the north end to the
exchange pins through small cells on long wires (a ``sg13g2_buf_1`` into 220 fF, an
``sg13g2_inv_1`` into 70 fF, an ``sg13g2_o21ai_1`` into 59 fF). The flow's nominal
extraction read it at +0.354 ns. Sign-off's slow corner takes the extraction's
capacitance times 1.12, which such slew-bound stages feel most, and it read -0.174 ns.
The SRAM inputs allow only 0.5952 ns of transition, and a ``sg13g2_buf_2`` at the end of
a long wire stood 0.3 ps over it.

S12 ran the ECO stage again on S11's routed database, now with setup and hold repair on
its own slow-corner extraction and with the drivers of SRAM inputs above 0.5 ns of
transition one size up (25 buffers). Sign-off's ``electrical`` passed, and ``slack`` read
the exchange output at -0.056 ns, one endpoint, where the ECO's own timing had it at
+0.048 ns. The exchange's receiving side is short (pin to capture flops beside the
pins), so the 100 MHz grade now gives the sending partition the larger share: 5.1 ns
outside ``xv_out`` and ``xa_out`` and 5.5 ns outside ``xv_in`` and ``xa_in``, the same
total for the crossing. Sign-off's ``slack``, ``sdc`` and ``constrained`` checks with
those budgets passed on S12's database (63 of 63, 29 of 29 and 26 of 26).

T19 laid out the top from synthesis on S11's views, with the clock padding read from
S11's measured partition latency (1.620 ns). Sign-off at 10 ns passed ``slack`` (setup
+0.131 ns, hold +0.087 ns), ``electrical``, ``clocks``, ``gatesim`` and ``mutants``. Its
``power``, ``ir``, ``drc``, ``lvs`` and ``levels`` checks stopped because the partition's
report was not written yet, and ``record`` because runs/signoff.csv had no row for the new
configuration, as expected of a trial.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Setup (ns)
     - Hold (ns)
     - Result
   * - S11
     - ssc_part, 10 ns
     - -0.174 (output), -0.006 (internal)
     - +0.047
     - ``slack`` and ``electrical`` failed, 27 other checks passed; 311,530 um2, 45.785 mW
   * - S11 at 11.76 ns
     - ssc_part, 85 MHz bin
     - +0.586
     - +0.047
     - ``electrical`` failed (one SRAM pin, 0.3 ps); 38.934 mW
   * - S12
     - ssc_part, 10 ns
     - -0.056 (output); +0.19 in the flow's report
     - 
     - ``electrical`` passed; ``slack`` passed with the exchange budgets
   * - T18
     - ssc_top, 10 ns, flow only
     - +0.50 (flow)
     - 
     - routed on release 1.2's partition views
   * - T19
     - ssc_top, 10 ns
     - +0.131
     - +0.087
     - ``slack``, ``electrical``, ``clocks`` passed
