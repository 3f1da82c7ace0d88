Release 2.1: spare cells
========================

Release 2.1 adds clusters of spare cells at both levels, so that a late fix can be made
in metal only, and makes the hand-off views on the cell libraries that sign-off reads.
Synthesis, the RTL, the outline, the partition frame, the pins and their order, the
macro placement, the H-tree and the SRAM advance are release 2.0's. Both levels were
laid out again from global placement on, where the spares are inserted. The plan is in
the specification (Spare cells), and its review added R43 to R49
(doc/design_review.rst).

First trials (S19, T23, T24)
----------------------------

S19 placed the partition from release 2.0's floorplan with 24 clusters of 15 cells
(commit 771cc2f, with the first fixes below uncommitted). The first attempt stopped in
the insertion script, because a net that is ``dont_touch`` cannot take new pins::

   [ERROR ODB-0373] Attempt to connect iterm to dont_touch net spare_00_tie

The tie nets are now held after the cluster is wired. The second attempt placed the
spares, but ``global_connect`` then skipped every held cell::

   [WARNING ODB-0383] spare_02_nand2_0 is marked do not touch and will be skipped in global connections.

which would have left them without supplies, so the script connects the supplies before
it holds the cells. The third attempt passed the placement guard, with no unconstrained
endpoint (the spare flops' ``D`` is a constant), and chains of 1,103 and 1,104 flops.
The farthest logic cell stood 153.3 um from its cluster, against 170 um allowed.

T23 did the same at the top, with 7 clusters. The first centre landed in the corridor
south of the placeable block, among the port buffers at the pins, and the script found
no row::

   spare cells: no room for row 0 of spare_00 near 1850.18 335.18

The top's hook now gives the placeable block as the region of the logic. The detailed
placer then failed its own check on 63 spares::

   [WARNING DPL-0011] Padding check failed (63).

because the top pads every cell by three sites and the check holds fixed cells to it
too. Each spare now takes a slot with that padding. The next attempt placed, but the
farthest logic cell (an input register bit) was 288 um from its cluster, since the
clusters had been fitted to the cells already inside the block and the hook moves the
others in only afterwards. The script now counts a cell outside the region at the
region's nearest point. T24 then placed with its farthest logic cell 221.6 um away
(limit 250 um).

T24 was routed and put through the ECO on release 2.0's partition views, and signed off
at 10 ns on its own. Every check of the top itself passed but one (the checks that read
the partition's sign-off had nothing to read)::

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst output1019/X 300 fF (at most 300)

``output1019`` is a ``sg13g2_buf_1`` that drives ``out_data[59]`` over about 1 mm to
its pin. The ECO's own extraction read it at 300.04 fF too, but the ECO sizes up only
what ``report_check_types -max_capacitance -violators`` lists, and in this OpenSTA that
is the worst pin alone (``output1024`` at 303.7 fF). The ECO now reads the full list
and sizes up every driver within 5% of its limit in one pass. Run again on T24, it took
six output buffers to ``sg13g2_buf_2``.

S19 went on through the tree, routing and the ECO. The tree's balance gave registers
2.247 to 2.567 ns after its two rounds of branch moves (S18's gave 2.225 to 2.508 ns),
and global routing had no overflow (34.4% of the resources, against 34.0% in S18). Its
ECO, run with the new sizing rule, took 30 repair buffers next to the banks from
``sg13g2_buf_2`` to ``sg13g2_buf_4``, and then wrote an SDC whose output loads read 1,000
times too large::

   set_load -pin_load 25.0000 [get_ports {dl_ready}]

against ``0.0250`` before. The rule reads the timer's report in fF, and ``write_sdc``
writes loads in the command units. The final report on that SDC read -116.82 ns, and
the partition's views are written from it. The rule now sets the units back to pF as
soon as it has read the report, and the ECO run again on S19 wrote ``0.0250`` and a
worst slack of +0.29 ns in the flow's report. Sign-off of S19 at 10 ns then printed::

   SIGNOFF PASS ssc_part_100mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults

with +0.291 ns of setup and +0.082 ns of hold, 18,271 cells and 321,653 um² of cell
area. S19 still had the first cluster of 15 cells, so it is not the release.

Final cluster (S20, T25)
------------------------

The review (R43 to R49) changed the cluster to its final form: one block of three rows,
a tie high and two diodes more, 18 cells and 214.10 um². S20 and T25 placed both levels
with it (commit d55cd6b). The floorplan check on S20 passed 30 items, with 51.0% of the
placeable area in synthesized cells without spares and 57.2% after placement with
them::

   PASS spare cells by kind: 432 cells, a21oi 24, a22oi 24, antennanp 48, buf 24, inv 48, ...
   PASS spare distance: farthest logic cell u_sweep_store.g_row\[21\].row_q\[7\]$_DFF_P_ 153.7 um
        from its nearest cluster (Manhattan), limit 170 um

At the top the farthest logic cell, an output register bit, was 221.6 um from its
cluster, against 250 um. The chains hold 1,103 and 1,104 flops in the partition and 443
and 444 at the top.

Clean run (S21 and T26)
-----------------------

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` ran on an empty build folder of a
fresh clone of bc87921. An earlier start at d55cd6b was stopped in the partition's
routing once S19 had shown the ECO's units fault, which that commit still had.

The partition's layout took 8,315 s against 2,670 s in S18. Detailed routing took
1 h 43 min where S18's took 21 min. Its first pass held 66 violations through three
iterations and spent 15 min on one of them, and the pass after the flow's antenna repair
(33 violations) again stalled about 20 min on a few tiles before it reached zero. The
router's log does not name those tiles. The clusters stand where the logic is densest:
the 10 um around five of them was 93% to 99% full already in S18, without spares. The
tree's balance ended at 2.192 to 2.631 ns, wider than S18's 2.225 to 2.508 ns. Both
levels' layouts, the partition's views, the spare check, the TopMetal2 check, the strict
antenna deck and the picture passed.

Sign-off of the partition failed one check at both grades::

   fail parasitics/slow_1p08V_125C: 3 of 17990 loaded nets have no or partial parasitics
        (unrouted or open?): spare_10_tie, spare_02_tie, spare_13_tie
   SIGNOFF FAIL ssc_part_100mhz (not signed off): 28 passed; failed: parasitics

and the partition's clock report missed on the same nets (``loaded nets without
parasitics 9``, the three nets at three corners). Everything else passed: setup
+0.273 ns at 10 ns and +1.518 ns at 11.76 ns, hold +0.086 ns, LVS, DRC and antennas,
IR drop 0.113% (VSS), and the clock report's skew of 0.452 ns slow and 0.192 ns fast
against the 0.55 ns share, with SRAM advances of 0.747 to 0.819 ns.

Each of the three nets came out of extraction in two pieces: the cluster's XNOR2 with
its two inputs joined on one side, the other 30 pins on the other::

   55 *33706:B *15557:275 20
   56 *15557:275 *33706:A 20.2992

LVS, which reads the drawn shapes, found the nets whole, so the two pieces touch in the
layout without a wire that extraction follows. ``flow/common/split_nets.py`` finds such
nets in a SPEF by joining every resistor's ends: on sign-off's extraction of S21 it
named the same three nets. Routed again on S21's final partition
(``flow/common/eco_reroute.tcl``, 4 min), the next extraction found none. The ECO stage
now repeats extraction, this search and the rerouting up to three times before its final
report (commit b796802). That commit has not had a clean run yet.

The top (T26) was laid out on S21's views in 647 s, and its sign-off at both grades
failed only ``levels``, which reads the partition's verdict::

   SIGNOFF FAIL ssc_top_100mhz (not signed off): 29 passed; failed: levels

The run then ended with status 2 after 11,338 s. Every other step passed: the top's
clock report, flat timing at both periods, IR drop and grid current, the shift through
all ten chains, the four-state check, the spare check and the views. Against S18 and
T22:

.. list-table::
   :header-rows: 1

   * - Figure
     - S18, T22 at 10 ns
     - S21, T26 at 10 ns
     - S21, T26 at 11.76 ns
   * - Partition setup, hold (ns)
     - +0.235, +0.081
     - +0.273, +0.086
     - +1.518, +0.086
   * - Top setup, hold (ns)
     - +0.278, +0.140
     - +0.113, +0.095
     - +1.873, +0.095
   * - Flat setup in ``func`` and ``bist`` (ns)
     - +0.278
     - +0.113
     - +1.873
   * - Flat setup in ``shift`` (ns)
     - +40.278
     - +40.113
     - +40.113
   * - Flat hold, slow and fast (ns)
     - +0.228, +0.081
     - +0.184, +0.086
     - the same
   * - Skew, flat, slow and fast (ns)
     - 0.282, 0.129
     - 0.456, 0.196
     - same layout
   * - Skew inside the partition, slow and fast (ns)
     - 0.282, 0.129
     - 0.452, 0.192
     - same layout
   * - Insertion, flat, slow and fast (ns)
     - 2.526, 1.110
     - 2.665, 1.175
     - same layout
   * - SRAM advance against the mean, slow (ns)
     - 0.693 to 0.761
     - 0.747 to 0.819
     - same layout
   * - Partition cells, cell area (um²)
     - 17,862, 316,112
     - 18,324, 321,878, of which 432 and 5,138 spares
     - same layout
   * - Top cells, cell area (um²)
     - 5,487, 96,662
     - 5,654, 98,700, of which 126 and 1,499 spares
     - same layout
   * - Hold buffers, partition and top
     - 2.0%, 2.4%
     - 1.9%, 2.5%
     - same layout
   * - Workload power, partition and block (mW)
     - 46.371, 194.023
     - 46.604, 195.019
     - 39.630, 165.839
   * - IR drop summed, VDD and VSS
     - 0.17%, 0.19%
     - 0.17%, 0.17%
     -

The top lost 0.165 ns on its worst path, the same one as in T22, from
``u_input_stage.beat_data[17]`` to ``u_bearing_map.step_q[15]``. The block's library
margin with the kit's release 0.1.4 is -0.123 ns on that path at 10 ns (+1.637 ns at
11.76 ns), and the partition's +0.224 ns. The partition's skew grew from 0.282 to
0.452 ns, within its 0.55 ns share. Neither is judged further here, since the run is
not the release.

S21's final partition with its three nets routed again by hand (the steps of the ECO's
new rounds, 5 min) then had sign-off at 10 ns on its own, to see that the fix leaves the
rest as it was::

   SIGNOFF PASS ssc_part_100mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults

with +0.278 ns of setup and +0.085 ns of hold. This copy is a trial and not a release:
the next clean run must give the same through ``make signoff``.

What was not run: a clean run of b796802, ``signoff run --release``, the 85 MHz
partition sign-off and the top's on the rerouted copy, and the metal-only fix itself,
which comes with the first functional ECO. The README, the integration notes and
runs/views_reports.rst still give release 2.0's figures (S18 and T22), since release 2.1
is not signed off.
