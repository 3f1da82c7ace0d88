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

Not run on S21 and T26: ``signoff run --release``, and the 85 MHz partition sign-off
and the top's on the rerouted copy. The clean run S22 and T27 below replaced this one.

Flat timing with joined parasitics
----------------------------------

While the library margin of S21 and T26 was being traced, the flat sessions' annotation
report showed 514 drivers with partial parasitics, of which only 12 were the split tie
nets (three in each partition copy). The other 502 are every net that crosses a
partition pin. Read level by level with ``read_spef -path``, OpenSTA keeps such a net
under the top's name, finds the partition's loads missing from the top's piece, and
times the whole net with pin capacitance only::

   Net clk_htree_leg_u_part0
    Pin capacitance: 0.0292-0.0363
    Wire capacitance: 0.0000

The partition's side of that net alone is about 120 fF. So the flat timing check and
the flat views had timed every partition clock feed and every crossing without its
wires since they were written. Sign-off is not affected, since it times each level on
its own extraction and the top through the partition's Liberty views.

``flow/views/join_spef.py`` now writes one SPEF of the whole block per corner, in which
each net across a partition pin is one ``*D_NET`` joined at an internal node where the
pin was, and both the flat timing check and the flat views read it (commits 174a066,
fd06b46, 94dd612). Each flat session fails if a driver is partly annotated or if a
driver with a load has no parasitics, and ``make flat-timing`` first runs a copy of the
partition's SPEF without its ``clk`` net, which must fail and name the four clock legs.
It did. On S21 and T26 the new check failed in every session on the 12 split tie nets,
the same defect that sign-off's ``parasitics`` check had found. On the same data, with
the check's verdict set aside, the figures moved as follows (func, worst over the four
partitions):

.. list-table::
   :header-rows: 1

   * - Figure, S21 and T26
     - Level by level
     - Joined
   * - Flat setup, slow (ns)
     - +0.113
     - +0.113
   * - Flat hold, slow and fast (ns)
     - +0.184, +0.086
     - +0.281, +0.086
   * - Tap arrival, slow and fast (ns)
     - 0.645, 0.267
     - 0.714, 0.307
   * - Insertion, flat, slow and fast (ns)
     - 2.665, 1.175
     - 2.775, 1.234
   * - Skew over all flip-flops, slow and fast (ns)
     - 0.457, 0.196
     - 0.451, 0.235
   * - Merge, partition to top: setup, hold slow, hold fast (ns)
     - +6.723, +0.184, +0.122
     - +5.348, +0.764, +0.315
   * - Deal, top to partition: setup, hold slow, hold fast (ns)
     - +5.409, +1.219, +0.366
     - +5.295, +1.139, +0.315

The tap buffer now drives the partition's 134 fF clock net, so every partition register
arrives about 0.11 ns later at the slow corner and the top's registers do not move.
Outputs of the partitions lose setup and gain hold. The largest change is at the merge:
``u_part1/output2202`` (``sg13g2_buf_1``) drives 0.212 pF of wire and pins where the
partition's constraints put 25 fF on every output, so its delay grows from 0.272 to
1.184 ns and the slew at the top's register reaches 1.35 ns. The merge keeps 5.3 ns of
setup, and the top's sign-off, which reads the partition's Liberty view at the real load,
passed on it. The partition's output load budget is listed as open at the end of this
page.
Not run on the joined SPEF: transition (383 pins inside the partitions above 1.0 ns at
the slow corner, against 192 level by level), and a net that runs from one partition
through the top into another, which this design does not have.

Clean run (S22 and T27)
-----------------------

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` ran on an empty build folder of a
fresh clone of ac29e43 and ended with status 0 after 12,425 s. The partition's layout
took 8,824 s. Global placement, the tree and global routing were as in S21, and the
detailed router behaved the same way. Its first pass took 1 h 47 min in all, of which
51 min went to one tile in the pass after the flow's antenna repair, with the router's
memory at 9.7 GB. S21 had spent the same 51 min at the same point, so the stall follows
the layout and is not noise. The ECO's own extraction then read the same three tie nets
in pieces, and its rerouting round fixed them::

   split_nets: 3 nets in pieces: spare_10_tie spare_02_tie spare_13_tie
   ECO: nets in pieces routed again: 3 listed, 3 held
   split_nets: 0 nets in pieces

The round took 5 min. Sign-off of the partition then passed at both grades, and its
``parasitics`` check found every net whole::

   parasitics slow_1p08V_125C 0 of 17990 loaded nets have no or partial parasitics
   SIGNOFF PASS ssc_part_100mhz: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ssc_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The top (T27) was laid out on S22's views in 719 s, and its sign-off passed at both
grades::

   SIGNOFF PASS ssc_top_100mhz: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS ssc_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Every own check passed: both clock reports, flat timing at both periods, IR drop and
grid current, the TopMetal2 rule, the stricter antenna deck, the spare check, the shift
through all ten chains, the four-state check and the views. ``signoff run --release`` on
the run's data then printed ``SIGNOFF PASS`` for all four configurations, with 30 passed
for each partition configuration and 31 for each top configuration::

   SIGNOFF PASS ssc_part_100mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ssc_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ssc_top_100mhz: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS ssc_top: 31 passed; not applicable: frozen, rebuilt, faults

The top's worst path is the same as in T22 and T26, from
``u_input_stage.beat_data[17]`` to ``u_bearing_map.step_q[15]``, and came out at
+0.244 ns, between T22's +0.278 ns and T26's +0.113 ns. The top's layout was placed
again on new partition views, so this path moves from run to run.

The clean run's flat check still read each level's SPEF with its instance path, and
gave +0.244 ns of setup, +0.158 ns and +0.086 ns of hold, 2.670 and 1.175 ns of
insertion and 0.449 and 0.190 ns of skew. The flat timing check with joined parasitics
(94dd612) and ``make views`` were run again on the same databases and extraction in a
clone of that commit, with their output in folders of their own. The check passed at
both periods, and its new bad case (the partition's SPEF without its ``clk`` net) failed
as it should, naming the four clock legs. Its figures are those of the table below and
of the README.

.. list-table::
   :header-rows: 1

   * - Figure
     - S18, T22 at 10 ns
     - S22, T27 at 10 ns
     - S22, T27 at 11.76 ns
   * - Partition setup, hold (ns)
     - +0.235, +0.081
     - +0.278, +0.085
     - +1.523, +0.085
   * - Top setup, hold (ns)
     - +0.278, +0.140
     - +0.244, +0.136
     - +2.004, +0.136
   * - Flat setup in ``func`` and ``bist`` (ns)
     - +0.278
     - +0.244
     - +2.004
   * - Flat setup in ``shift`` (ns)
     - +40.278
     - +40.244
     - +40.244
   * - Flat hold, slow and fast (ns), joined parasitics for S22 and T27
     - +0.228, +0.081
     - +0.278, +0.086
     - the same
   * - Skew, flat, slow and fast (ns), joined parasitics for S22 and T27
     - 0.282, 0.129
     - 0.443, 0.229
     - same layout
   * - Skew inside the partition, slow and fast (ns)
     - 0.282, 0.129
     - 0.445, 0.186
     - same layout
   * - Insertion, flat, slow and fast (ns), joined parasitics for S22 and T27
     - 2.526, 1.110
     - 2.780, 1.233
     - same layout
   * - SRAM advance against the mean, slow (ns)
     - 0.693 to 0.761
     - 0.748 to 0.818
     - same layout
   * - Partition cells, cell area (um²)
     - 17,862, 316,112
     - 18,324, 321,878, of which 432 and 5,138 spares
     - same layout
   * - Partition without spares
     - 17,862, 316,112
     - 17,892, 316,740
     - same layout
   * - Top cells, cell area (um²)
     - 5,487, 96,662
     - 5,601, 98,415, of which 126 and 1,499 spares
     - same layout
   * - Top without spares
     - 5,487, 96,662
     - 5,475, 96,916
     - same layout
   * - Partition utilization, synthesized and placed
     - 51.0%, 56.1%
     - 51.0% (no spares), 57.2% (with spares)
     - same layout
   * - Hold buffers, partition and top
     - 2.0%, 2.4%
     - 1.9%, 2.5%
     - same layout
   * - Workload power, partition and block (mW)
     - 46.371, 194.023
     - 46.603, 195.091
     - 39.630, 165.901
   * - IR drop summed, VDD and VSS
     - 0.17%, 0.19%
     - 0.19%, 0.18%
     -

S18 and T22's flat figures were read level by level, so their hold, skew and insertion
rows are not the same measurement as S22 and T27's. On S22 and T27 the join moved flat
hold at the slow corner from +0.158 to +0.278 ns, insertion from 2.670 to 2.780 ns and
the fast corner's skew from 0.190 to 0.229 ns.

The spares cost the partition 1.60% of its cell area and 6.2 points of placed
utilization above the synthesized figure, against 5.1 in S18. Both levels' timing,
hold buffers, power and IR drop stayed within a few percent of release 2.0's. The
partition's skew grew from 0.282 to 0.445 ns, within its 0.55 ns share.

Open after the clean run:

* The partition's constraints put 25 fF on every output, and the top's wires load the
  merge outputs with up to 0.21 pF, so the partition's output buffers were sized for a
  tenth of their load. The top's sign-off times them at their real load and keeps more
  than 5 ns of setup there.
* Detailed routing of the partition takes 1 h 47 min, 51 min of it on one tile that the
  log does not name.
* The metal-only fix itself (R43) was not tried. It comes with the first functional
  change.
* With the kit's cell release 0.1.4 the block keeps +0.008 ns at 10 ns and the
  partition +0.229 ns (runs/views_reports.rst).
