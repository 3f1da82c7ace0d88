Release 2.4: diodes at the SRAM pins
=====================================

Release 2.4 is release 2.3's design with antenna diodes at the partition's SRAMs and one
more step in the electrical ECO of both levels, so that the kit's antenna deck in its
stricter form passes on the partition's GDS and on the assembled GDS. The RTL, synthesis,
the outline, the partition frame, the pins and their order, the macro placement, the
H-tree and the SRAM advance are release 2.3's.

The marks at the SRAM pins
--------------------------

The strict deck counts a diode, or a driver's diffusion, only through the metal that
joins it to the gate, and it counts the SRAM's own wiring and gates from the GDS.
``check_antennas`` knows an SRAM pin only by the figures of its LEF. In release 2.3 the
deck marked SRAM input pins of ``u_bank2`` and ``u_bank3`` at up to 257.9 against 200 on
Metal3 (S25), while sign-off's antenna check passed.

Commit adfdbcd adds ``flow/common/macro_diodes.tcl``. Every SRAM input gets a
``sg13g2_antennanp`` in its own Metal2 column, in the nearest free row outside the pin
keep-out, so that the router can join the two with one Metal2 line. Every gate that an
SRAM output drives gets a diode on the free site nearest to it. Three runs led there:

.. list-table::
   :header-rows: 1

   * - Run
     - Bank diodes placed
     - Result
   * - S26
     - before global routing, on the placed rows
     - the legalizer moved 1,365 cells, 609 of them by more than 5 um and clock buffers
       by up to 33 um; partition setup -0.168 ns at 10 ns against S25's +0.243 ns; the
       deck marked no SRAM pin, but one gate (``_14411_/B``, 200.2 on Metal4)
   * - S27
     - with the rows, before global placement
     - global routing left 4 gcells of the column one track over (Metal2 1, Metal4 3)
       after 30 extra iterations; stopped
   * - S28
     - with the rows, and no Metal4 reserve in the partition
     - no overflow; the deck passes on the partition's GDS

Placed with the rows, the diodes sit 12 to 24 um from their pins, in up to four rows,
since the pins stand as close as 0.51 um. Buffering during placement moves nets, so
before global routing every diode is joined again to its pin's net (745 of 1,152 in S28).
Metal4 carries 22% of its tracks in the partition, so its reserve of 0.05 went.

``check_antennas`` put ``_14411_/B`` of S26 at 199.68, which the deck read as 200.2. The
ECO and the rerouting of split nets therefore place a diode beside every gate at 90% of a
cumulative limit or more, in one round after the router's repair. On S26's data that
placed 11 diodes, and the deck passed on the partition's GDS. In S28 it placed 5, one of
them on a gated clock leaf of the sweep store.

``make antenna-strict`` now runs the deck on the partition's GDS and on the assembled GDS
side by side.

Clean run S29 and T31 (adfdbcd)
-------------------------------

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` on an empty build folder of a fresh
clone of adfdbcd laid out the partition in 4,516 s, beside the last runs of S28 on the
same machine, and gave the same partition databases as S28 (the same checksums of
6_final.odb, base and ``eco``). The strict deck passed on both GDS in 569 s::

   ssc_part:
   ANTENNA STRICT: pass
   ssc_top:
   ANTENNA STRICT: pass

Both partition sign-offs failed on one check, 28 passed each::

   FAIL  parasitics   0 of 3 items passed, 377 s
     fail slow_1p08V_125C: 2 of 16476 loaded nets have no or partial parasitics
     (unrouted or open?): spare_13_tie, spare_03_tie

The ECO's split-net rounds had listed those two tie nets in every round and routed them
alone, and the router gave the same wires each time. In the decoded wire of
``spare_13_tie`` the two pieces meet where a Via2 lands inside a Metal2 segment, not at
one of its ends. Where those of ``spare_03_tie`` meet was not found. ``make part-clock`` counted the same nets' 14 pins as loaded nets without
parasitics. Every other figure of the partition's sign-off passed: setup +0.345 ns at
10 ns and +1.261 ns at 11.76 ns, hold +0.070 ns, 298,178 um2 of cells.

Commit 8a2b428 makes each split-net round route, with the listed nets, the signal nets of
every cell within 5 um of their cells. On S28's database one such round routed 151
neighbouring nets again, and the extraction that followed left no net in pieces.

Clean run S30 and T32 (8a2b428)
-------------------------------

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` on an empty build folder of a fresh
clone of 8a2b428 ended with status 0 after 6,966 s, every project check passing, and
printed ``SIGNOFF PASS`` in all four configurations: ``ssc_part_100mhz`` and
``ssc_part`` with 29 passed each, ``ssc_top_100mhz`` and ``ssc_top`` with 30 passed each. The partition's layout took 3,812 s and the top's 730 s.
S30's databases are S29's up to the ECO's split-net round. That round listed
``spare_13_tie`` and ``spare_03_tie`` as before, routed them with 151 neighbouring nets,
and the extraction after it found no net in pieces::

   split_nets: 2 nets in pieces: spare_13_tie spare_03_tie
   ECO: 151 neighbouring nets routed again
   split_nets: 0 nets in pieces

Both partition sign-offs printed ``SIGNOFF PASS`` with 29 passed, the parasitics check
among them. The strict deck passed on both GDS (764 s)::

   ssc_part:
   ANTENNA STRICT: pass
   ssc_top:
   ANTENNA STRICT: pass

The ECO's near-limit round placed five diodes in the partition, one of them on the gated
clock leaf of ``u_sweep_store.g_row[10]``, whose skew and advance figures stayed within
their limits (below). Of the 1,152 SRAM input diodes, 109 end up on the input side of
fanout buffers that the repair after global routing inserts (``fanout*``, 107, and
``place*``, 2), so they no longer share a net with their pins; that is listed in the
README's open items.

.. list-table::
   :header-rows: 1

   * - Figure
     - S25 and T30 (release 2.3)
     - S30 and T32 (release 2.4)
   * - Sign-off, partition and top at 10 ns and 11.76 ns
     - pass at both
     - pass at both
   * - Strict antenna deck, partition's GDS and assembled GDS
     - not run on the partition alone; four SRAM pins on the assembled GDS
     - pass, pass
   * - Setup, partition at 10 ns and 11.76 ns (ns)
     - +0.243, +1.534
     - +0.345, +1.261
   * - Setup, top at 10 ns and 11.76 ns (ns)
     - +0.058, +1.818
     - +0.259, +2.019
   * - Hold, partition and top (ns)
     - +0.066, +0.138
     - +0.070, +0.109
   * - Partition cells, cell area (um²)
     - 16,682, 292,826
     - 18,237, 298,178
   * - Top cells, cell area (um²)
     - 5,645, 98,917
     - 5,618, 98,362
   * - Skew inside a partition, slow and fast (ns)
     - 0.263, 0.111
     - 0.297, 0.134
   * - SRAM advance, slow (ns)
     - 0.761 to 0.835
     - 0.802 to 0.853
   * - Workload power, partition and block at 100 MHz (mW)
     - 46.353, 194.110
     - 45.659, 191.285
   * - IR drop summed, VDD and VSS; worst grid segment
     - 0.16%, 0.17%; 20% of its limit
     - 0.21%, 0.19%; 22% of its limit
   * - Spares, partition and top: share, farthest logic cell
     - 1.61%, 160.9 um; 1.52%, 210.2 um
     - 1.58%, 158.3 um; 1.52%, 225.4 um
   * - Mutants caught, top at 10 ns and 11.76 ns, control
     - 29 of 30 at both; 19 of 20
     - 28 of 30, 29 of 30; 19 of 20

The partition's mutants (27 of 30, 15 of 20) and coverage (100%) are as before. Flat
timing passed at both periods: setup +0.259 ns at 10 ns and +2.019 ns at 11.76 ns, hold
+0.307 ns slow and +0.082 ns fast, insertion 2.469 and 1.092 ns, skew 0.295 and
0.134 ns, tap spread 0. The scan shift passed on every chain, with the chain lengths of
release 2.3. The hand-off views passed, and the library margin with cell release 0.1.4
at 10 ns is +0.041 ns for the block flat and +0.295 ns for the partition alone (release
2.3: -0.170 and +0.131 ns).
