Release 2.2: in-flight table at 4 entries
=========================================

Release 2.2 builds the in-flight table at 4 entries, the smallest accepted setting that
holds the table's peak of three (specification, In-flight table and bank schedule). At 8
entries slots 3 to 7 were never written. The RTL change is the default of
``INFLIGHT_ENTRIES`` in ``rtl/ssc_part.sv``, and nothing else in the RTL moved. The
outline, the partition frame, the pins and their order, the macro placement, the H-tree
and the SRAM advance are release 2.1's. Both levels were laid out again from synthesis.

The occupancy search now reads the default from the RTL and fails when it is above the
smallest accepted setting that holds the searched peak. It failed on the RTL at 8 before
the change, and ``make model-test`` runs it on a copy at 5, which must fail. The bench,
coverage and mutant draws of both 100 MHz configurations passed in CI at e758db1
(doc/verification.rst).

First clean run, stopped (e758db1)
----------------------------------

CI at e758db1 failed the floorplan check of the placed partition on three items::

   FAIL utilization: 46.0% (217,634 um2 of cells with scan flops in 473,166 um2), target 52.0 +- 2.0
   FAIL spare area: 5,138.4 um2, 2.09% of 245,637 um2 of standard cells, planned 1% to 2%
   FAIL spare distance: farthest logic cell u_sweep_store.g_row\[16\].row_q\[29\]$_DFF_P_ 176.3 um
        from its nearest cluster (Manhattan), limit 170 um

The clean run started from the same commit was stopped in the partition's global
routing, since the spare check at its end would have failed the same way.

The cells fill less of the frozen outline, so they spread over more of the band and
the column. The utilization item now holds the outline fixed at RTL freeze and the
upper bound of 54%, and reports the fill. The spare amount was planned at 1.5% of the
level's cell area, which for the smaller partition is 22 clusters, not 24. The cluster
centres had moved to the mean of their cells, which leans towards dense logic, while the
check measures the farthest cell. They now move to the point nearest to the farthest of
their cells, the middle of the cells' bounding box in coordinates turned by 45 degrees.
A search in Python over the placed partition of that run gave, for the farthest cell:

.. list-table::
   :header-rows: 1

   * - Centres
     - 22 clusters
     - 24 clusters
   * - seeds only (farthest cell first)
     - 204.2 um
     - 189.4 um
   * - moved to the mean
     - 201.6 um
     - 175.0 um
   * - moved to the minimax point
     - 146.0 um
     - 146.0 um

The placed partition of commit c520ada passed the floorplan check with 22 clusters
(4,710.2 um², 1.92% of 245,100 um² at placement) and its farthest logic cell 160.9 um
from a cluster.

Clean run S23 and T28 (10fde9c)
-------------------------------

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` on an empty build folder of a fresh
clone of 10fde9c ended with status 2. All four sign-off configurations printed
``SIGNOFF PASS`` (29 passed for each partition configuration, 30 for each top
configuration), and every project check passed except two::

   FAIL spare distance: farthest logic cell u_input_stage.lookahead_data\[122\]$_DFF_P_ 263.4 um
        from its nearest cluster (Manhattan), limit 250 um
   ANTENNA STRICT: 8 gate shapes over the limit

The partition's layout took 3,602 s, against 8,824 s for S22 on the earlier build
machine. Detailed routing took 39 min, with no stalled tile (S22: 1 h 47 min, 51 min of
it on one tile). Global routing had no overflow (Metal2 50.9%, Metal3 45.6%).

The top's spare distance
~~~~~~~~~~~~~~~~~~~~~~~~

At the top the minimax centres placed the southern cluster at y = 837 um. The flop of
the input stage at (1,789, 661) um stands south of the placeable block, where the flow
moves cells after placement, so the centre search counts it at the block's edge and
understates its distance. The same search in Python on T28's final data, with the block
taken as y = 733.7 to 2,196.6 um, gave 204.6 um with centres at the mean and 240.0 um
with the minimax point. The top therefore keeps release 2.1's
mean centres (``SPARE_CENTRES = mean``, commit 7db1ed2), which had the farthest cell at
214.0 um in T27. The partition keeps the minimax point.

The strict antenna deck
~~~~~~~~~~~~~~~~~~~~~~~

The kit's antenna deck in its stricter form, which counts a diode only where a lower
metal joins it to the gate, marked four gates on the assembled GDS, two shapes each.
All four lie inside the SRAMs of the partition, at input pins on the edge that faces
the band. The partition's GDS alone gives the same four (7 min), and sign-off's own
antenna check of the partition, with the kit's standard deck, passed.

.. list-table::
   :header-rows: 1

   * - Pin
     - Ratio
     - Layer that joins pin and gate inside the SRAM (its LEF)
   * - ``u_bank3`` ``A_BIST_ADDR[3]``
     - 257.9 (Metal3)
     - Metal3
   * - ``u_bank3`` ``A_ADDR[9]``
     - 223.3 (Metal3)
     - Metal2
   * - ``u_bank2`` ``A_DIN[39]``
     - 208.9 (Metal3)
     - Metal2
   * - ``u_bank3`` ``A_DIN[56]``
     - 200.6 (Metal4)
     - Metal2

The limit is 200. A trial on S23's final partition put a diode on the free sites nearest
each pin, in place of fillers, and routed the four nets again (5 min, no violation left).
The deck then marked only ``A_BIST_ADDR[3]`` (257.9) and ``A_ADDR[9]`` (223.3). The
first pin reaches its gate through Metal3 inside the SRAM, so no diode outside can join
it through a lower metal, and only less metal on the net below Metal4 helps. The second diode was 14 um from its
pin, and the router joined it in Metal3. The trial's scripts were not kept, and the item
is open.

Clean run S24 and T29 (7db1ed2)
-------------------------------

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` on an empty build folder of a fresh
clone of 7db1ed2 ended with status 2 after 5,914 s. The partition's databases, netlist
and GDS came out identical to S23's (the same checksums from placement to the final
database), and its sign-off passed at both grades, 29 passed each. The top's spare check
passed with the mean centres, the farthest logic cell 210.2 um from its cluster. The
top's sign-off failed one check at both grades::

   FAIL  antenna      0 of 1 items passed, 629 s
     fail nets: 1 nets break an antenna rule: in_data[69] on Metal2 at hold1897/A
          (ratio 209.65, at most 200.00)
   SIGNOFF FAIL ssc_top_100mhz (not signed off): 29 passed; failed: antenna

The net runs from the pin at x = 1,465.3 um on the south edge to a hold delay cell at
(1,789.4, 370.4) um, in the corridor south of the placeable block. The ECO's three rounds
of antenna repair each added a diode, but the legalizer put the two that remain 90 um
north of the gate, at (1,788.0, 461.2) and (1,789.4, 461.2) um, and the check found the
same violation after each round. T28, whose top was placed with the
minimax centres, had no antenna violation. The strict deck marked the same gate (213.5,
Metal2) besides S23's four SRAM pins. No run was made after this one, so the top of
release 2.2 is not signed off and the item is open. A diode placed on free sites beside
the gate, as in the trial on the SRAM pins, is the next fix to try, with the ECO's
rounds.

Every other step passed: both levels' clock reports, flat timing at both periods, IR drop
and grid current, the TopMetal2 rule, the spare check, the shift through all ten chains
(1,004 and 1,005 flops in the partition, 443 and 444 at the top), the four-state check
and the views. Sign-off's coverage and mutant figures are the same as CI's at e758db1.

.. list-table::
   :header-rows: 1

   * - Figure
     - S22 and T27 (release 2.1)
     - S24 and T29
   * - Sign-off, partition at 10 ns and 11.76 ns
     - pass, pass
     - pass, pass
   * - Sign-off, top at 10 ns and 11.76 ns
     - pass, pass
     - fail, fail (``antenna``, one net)
   * - Setup, partition at 10 ns and 11.76 ns (ns)
     - +0.278, +1.523
     - +0.243, +1.534
   * - Setup, top at 10 ns and 11.76 ns (ns)
     - +0.244, +2.004
     - +0.058, +1.818
   * - Hold, partition and top (ns)
     - +0.085, +0.136
     - +0.066, +0.138
   * - Flat hold, slow and fast (ns)
     - +0.278, +0.086
     - +0.196, +0.083
   * - Insertion, flat, slow and fast (ns)
     - 2.780, 1.233
     - 2.671, 1.168
   * - Skew, flat, slow and fast (ns)
     - 0.443, 0.229
     - 0.259, 0.119
   * - Skew inside the partition, slow and fast (ns)
     - 0.445, 0.186
     - 0.263, 0.111
   * - SRAM advance against the mean, slow (ns)
     - 0.748 to 0.818
     - 0.761 to 0.835
   * - Partition cells, cell area (um²)
     - 18,324, 321,878
     - 16,682, 292,826, of which 396 and 4,710 spares
   * - Top cells, cell area (um²)
     - 5,601, 98,415
     - 5,643, 98,907, of which 126 and 1,499 spares
   * - Partition utilization, synthesized and placed
     - 51.0%, 57.2%
     - 46.0%, 51.8%
   * - Hold buffers, partition and top
     - 1.9%, 2.5%
     - 2.1%, 2.6%
   * - Workload power, partition and block at 100 MHz (mW)
     - 46.603, 195.091
     - 46.353, 194.112
   * - IR drop summed, VDD and VSS
     - 0.19%, 0.18%
     - 0.16%, 0.17%
   * - Library margin with 0.1.4 at 10 ns, partition and block (ns)
     - +0.229, +0.008
     - +0.131, -0.170
   * - Partition layout (s)
     - 8,824
     - 3,225

The top's worst path is its own, from ``u_input_stage`` into the divider of
``u_bearing_map``, in all three runs, and its slack moves with the top's placement
(+0.244, +0.158 and +0.058 ns in T27, T28 and T29). The partition's skew fell from
0.445 to 0.263 ns at the slow corner. The cause was not traced; the table now has four
slot clock gates where it had eight.

Not run: ``signoff run --release``, since the top fails. The partition's figures and
views are those of S24, and the block's views of T29 were written from a top that is
not signed off.
