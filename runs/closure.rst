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
