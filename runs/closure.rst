=============================================
Closure runs: T12, the antenna margin, S6, T13
=============================================

These runs close the design on the frozen RTL (commit 53e0d77). T12 is one more
attempt at the top's 58% utilization, the antenna trial repairs two gates that a stricter
antenna deck marked, and S6 and T13 are the clean ``make signoff`` run.

T12, the port stage in a strip along the pins
=============================================

All earlier layouts at 58% (T1, T2, T4 and three in top_backend.rst) put every top cell
in one block at the die centre, and global routing overflowed at the block's south edge,
where the 290 pin wires arrive. T12 splits the top's logic by its data flow into two
regions, each sized for 58% (``TOP_PORT_STRIP = 1``, ``TOP_SPINE_UTILIZATION = 0.58``):

* the port stage (the input register, ``in_ready``, the output register, their tie cells
  and the port buffers) in a strip of seven rows along the pins in the south channel,
  1,521.6 by 26.46 um, filled to 53.7% before the port buffers and 58% with them. Each
  register is placed by script under its own pin and held through global placement;
* the deal, seam, merge and BIST logic in a block of 175.68 by 567 um at the die centre,
  where the partitions' pins are, at 57.8%;
* the corridor between them with its lower upright layer (Metal2) reserved for global
  routing, so that the long wires climb to Metal4 and TopMetal1.

The run is ``make top-cts`` and then the flow's global route step, with
``TOP_PORT_STRIP=1 TOP_SPINE_UTILIZATION=0.58 PLACE_DENSITY=0.75
CELL_PAD_IN_SITES_GLOBAL_PLACEMENT=1 CELL_PAD_IN_SITES_DETAIL_PLACEMENT=0`` on make's
command line. T11's three sites of padding take a 58% fill past 100% (GPL-0301).

Placement and the clock tree passed after three fixes to the strip itself: the
registers' pins were first found through the clock net, which put all 128 input
registers at the clock pin; the placer's region support counted the partitions into the
strip's area (GPL-0304), so the registers are fixed instead of fenced; and the detailed
placer needs the registers spaced by its padding. Setup after the tree on placement
parasitics was +0.152 ns at the slow corner and hold +0.152 ns at the fast corner.

Global routing did not converge. With Metal2 and Metal3 reserved in the corridor, the
overflow moved between 2,233 and 5,100 over 25 iterations, on the pins of the partitions
along the corridor (Metal3 gives their horizontal access) and on the double-spacing rule
of the register branch, which now runs the corridor's length::

   violation type: Horizontal congestion
     srcs: net:clknet_0_clk_htree_branch_out
     comment: capacity:17 usage:300 overflow:283
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_1_0_2_clk_htree_branch_out

With only Metal2 reserved and the rule taken off the branch, the overflow stayed between
197 and 239 over 30 iterations, in 138 to 172 gcells, and the run was stopped there. 131
of the 138 overflowing gcells are upright and lie at y = 1,100 to 1,250 um, across the
centre block's south edge at y = 1,213 um (runs/top_t12_congestion.png, overflow in
magenta).

.. list-table::
   :header-rows: 1

   * - Global route
     - Iterations
     - Overflow
     - Gcells
   * - Metal2 and Metal3 reserved in the corridor
     - 25
     - 2,233 to 5,100
     - 141 to 285
   * - Metal2 reserved, branch rule kept
     - 20
     - 31,369 to 32,259
     - 295 to 331
   * - Metal2 reserved, branch rule off
     - 30
     - 197 to 239
     - 138 to 172

The diagnosis is that of the one-block layouts. The strip takes the pin wires off the
block's edge, but the same wires, now from the registers to the deal and from the merge
to the output register, still all enter the centre block from the south, and a block
sized for 58% is too narrow for them and its own wiring on the upright layers. T12 is
recorded and T11's layout is kept. The strip stays in the flow as an option, off by
default, so that T12 can be repeated.

What remains of the 58% target: T11's top cells (96,207 um2) fill 30% of its placeable
block and 11.1% of the 868,088 um2 that the outline leaves to the top (the die less the
four partitions and the plain channel between their rows). The spine's area is fixed by
the partitions' height and by the width that its 290 pin wires need, and no block in it
that fits the top's 2,758 cells at 58% can take all those wires at its edge.

Antenna ratios in the partition
===============================

The kit's antenna deck in the stricter form (it counts a diode only where a lower metal
joins it to the gate, ``make antenna-strict``) marked two gates inside ``u_part0`` of
T11's assembled GDS: the input of a buffer on a BIST address net at a cumulative ratio
of 211.9 (201.8 up to Metal2) and a NOR input at 200.4, against 200. The partition alone
(S5's GDS) gives the same two. The router's own check reads the NOR input at 199.95, and
the buffer's net much lower, because it divides that net's metal by the gate area of the
two SRAM pins on it as well.

A trial of the fix reran S5's partition from its global route (commit 73f423b's hooks,
6 threads). A ratio margin does not work after detailed routing: ``repair_antennas
-ratio_margin 10`` found the same 21 violations as the stock repair, and with a margin of
50 it found none on the routed block, where the NOR input stood at 199.95. The step after
detailed routing therefore adds its own diodes, beside every gate that the router's check
puts over 90% of a limit and beside every standard-cell gate on a net that also reaches
an SRAM input::

   Antenna margin: _13830_/A at 199.9 of 200 on Metal2
   Antenna margin: 245 diodes on 232 nets

The ECO after it then found 72 fanout violations, since the diodes count as loads, and
inserted 80 buffers; its own repair added 16 diodes on 6 rerouted nets. On the trial's
GDS both gates are clean, and the strict deck marks one other, inside ``u_bank1``'s SRAM
on a data input (``A_DIN[51]``) at 208.8 on Metal4. The router's check reads that pin at
185.2; the margin step leaves macro pins out, and the ECO rerouted the net after it.

.. list-table::
   :header-rows: 1

   * - Partition GDS
     - Gates marked by the strict deck
   * - S5
     - buffer on a BIST address net 211.9, NOR input 200.4
   * - trial (margin diodes, then the ECO)
     - SRAM data input 208.8

The clean run S6 (commit 22b4ef5, ``make signoff SIGNOFF_ARGS=--record`` from an empty
build, 8 threads) took this step into the whole flow. The margin step put 241 diodes on
228 nets, the ECO then found 78 fanout violations and inserted 82 buffers, and the
partition's sign-off failed where S5 had passed::

   FAIL  antenna      0 of 1 items passed, 40 s
     fail nets: 2 nets break an antenna rule: net5792 on Metal3 at u_bank1.u_macro/A_DIN[26]
     (ratio 326.45, at most 200.00), u_bank0.bist_address_gated[1] on Metal3 at place6321/A
     (ratio 435.08, at most 200.00)
   FAIL  electrical   25 of 28 items passed, 286 s
     fail slew/func/slow_1p08V_125C: 6 pins over; worst u_bank3.u_macro/A_BIST_BM[33]
     0.7607 ns (at most 0.5952)
   SIGNOFF FAIL ssc_part (not signed off): 27 passed; failed: antenna, electrical

The diodes load the BIST nets that fan out to two SRAMs, and the ECO's fanout buffers
split nets between a gate and its diode, so the fix broke two checks that sign-off
makes in order to mend one that it does not. The step was taken out again, S6 was
stopped after the partition's sign-off (setup +0.661 ns, hold +0.065 ns, clock skew
0.426 ns slow), and the clean run was started again as S7 and T13 with the partition's
flow of S5. The two gates stay, listed in signoff/pending.


Clean run S7 and T13
====================

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` ran on a fresh clone of commit
58951e2 with an empty build folder. The flows used 8 threads, ``signoff`` 6 cores, the
clock scripts and each flat session 4 threads. The figures of both levels are recorded in
runs/signoff.csv by that run. Wall time of each step:

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time (s)
     - Result
   * - ``part-signoff`` (partition flow, ECO and sign-off)
     - 3,276
     - ``SIGNOFF PASS ssc_part``, 29 passed
   * - ``part-clock``
     - 11
     - pass: skew 0.437 / 0.158 ns (slow / fast) against 0.55 ns, SRAM advance 0.295 to
       0.387 ns, hold buffers 3.1%
   * - ``top-signoff`` (partition views, top flow, ECO and sign-off)
     - 1,663
     - ``SIGNOFF PASS ssc_top``, 30 passed
   * - ``top-clock``
     - 5
     - pass: skew 0.060 / 0.030 ns against 0.4 ns, hold buffers 2.4%
   * - ``top-picture``
     - 12
     - runs/ssc_top_routed.png
   * - ``flat-timing``
     - 114
     - FLAT FAIL, one item (below)
   * - ``power-check``
     - 13
     - pass: 0.13% VDD and 0.12% VSS summed, grid current at most 13% of its limit
   * - ``tm2-check``
     - 2
     - pass
   * - ``antenna-strict``
     - 416
     - pass: no gate marked
   * - ``scan-check``
     - 70
     - pass, all ten chains
   * - ``xcheck``
     - 12
     - pass, RTL and final netlists
   * - ``views``
     - 169
     - pass: 25 views written and checked

The partition's layout is close to S5's but not the same (setup +1.022 ns against
+1.097 ns, 318,081 against 316,887 um2 of cells), since S5 was built in steps over
several sessions. The two gates that the strict antenna deck marked in S5 do not occur
in S7, and the deck marks nothing in the assembled GDS of T13.

Flat timing passed in func and bist at both corners: setup +0.768 ns, hold +0.197 ns
slow and +0.041 ns fast, insertion 2.594 / 1.163 ns, tap spread 24 / 18 ps, skew over
all 9,880 flops 0.462 / 0.208 ns. In shift at the slow corner it missed by 12 ps::

   FAIL shift slow setup: worst slack -0.012 ns, 16 endpoints negative, worst at
     u_part0/u_filter.g_gain_set[1].gains_q[22]$_DFF_PN0_/RESET_B from rst_n
   note: shift slow setup misses start at 16 ports and 0 registers

In shift the synchronizer is bypassed and ``rst_n`` drives every flop's reset pin
directly, under its ``set_max_delay`` of 11.76 ns. T11 on S5 met it by +0.495 ns, so
the path lost 0.507 ns between the two layouts. The flat report (runs/views_reports.rst)
shows where the time goes: the launch starts at 7.015 ns, the 4.7 ns input delay counted
from the clock arrival at the reference register (2.315 ns), while
``-ignore_clock_latency`` takes no latency at the capture side. That leaves the reset
net 4.43 ns inside the block, and the top's ``fanout1736`` (``sg13g2_buf_1``, 0.705 ns)
and a chain of five buffers behind ``u_part0``'s ``rst_n`` pin (2.0 ns, most of them
``sg13g2_buf_1``) take it. Which of these grew from T11 was not compared. The top's own sign-off, which sees the partition through its view,
passes shift at +0.535 ns. The miss is listed in signoff/pending and not repaired.

The H-tree's taps spread by 24 ps where T11 had 10 ps. The script now finds the root and
centre by query (commit b15c5be), and the trunk still runs partly on Metal4 (review R23).
