Release 2.3: diodes beside the gates that the antenna check still marks
=======================================================================

Release 2.3 is release 2.2's design with one change to the electrical ECO of both levels,
so that the top passes sign-off's antenna check. The RTL, synthesis, floorplan, placement,
tree and routing scripts are release 2.2's, and so are the outline, the partition frame,
the pins and their order, the macro placement, the H-tree and the SRAM advance.

The ECO's antenna repair
------------------------

In T29 the top's input ``in_data[69]`` kept a Metal2 ratio of 209.65 against 200 at
``hold1897/A``, a hold delay cell at (1,789.4, 370.4) um in the corridor south of the
placeable block, through the ECO's three rounds of ``repair_antennas``. T29's databases
show why. The diode that global routing had given the net (``ANTENNA_88``) stood at
(1,789.4, 461.2) um, 90.72 um north of the gate, and the router joined it to the gate
only through Metal3. Each round of the ECO placed its new diode beside that diode
(``ANTENNA_194`` at (1,788.0, 461.2) um, abutting it), not beside the gate. Other input
nets of the same corridor had the same pattern (``in_data[46]``, ``in_data[23]``,
``in_data[91]``: diode and gate 90.72 um apart), and there the check passed.

Commit 0c35575 adds ``flow/common/eco_procs.tcl``. After the ECO's rounds of
``repair_antennas``, the check's report is read, and each marked gate that is not itself
a diode gets a ``sg13g2_antennanp`` on the free site nearest to its pin. Its net is then
routed again and the check repeats, three rounds at most. A gate with no free site
within ten rows and 40 um is reported and left to sign-off. The same step follows the
rerouting of nets that extraction reads in pieces (``eco_reroute.tcl``).

A trial on T29's top databases, with that rerouting given ``in_data[69]`` as a split net,
showed two faults of ``eco_reroute.tcl``, which no earlier run had reached at the top.
The router stopped on the drawn H-tree (DRT-1231 at ``clk_htree_centre/X``), because the
drawn nets were not made special as they are in the ECO. With the fillers still in the
rows, the legalizer then failed on the first diode of ``repair_antennas`` (DPL-0036). The
rerouting now holds the drawn nets as special wiring, takes the fillers out before any
antenna repair and places them again after. In that trial the rerouted ``in_data[69]``
left ``in_data[58]`` marked at ``hold1926/A``. ``repair_antennas`` failed on it three
times, and the diode beside the gate cleared it.

On T29's top database the ECO placed two diodes: one beside ``hold1897/A``, and one beside
``input833/A`` (``net1902``), which the reroute had marked. The check then found no
violation. A first trial failed the ECO's last placement check (DPL-0033, two
overlaps, found after the fillers were placed). The ECO now checks the placement right
after it places its diodes, which makes the placer read the rows again, and the
overlaps did not come back. A full sign-off run of the trial's top passed every check
but ``antenna``, which failed only because its pending row now matched nothing. Commit
51ef3d4 removes that row. The strict antenna deck on the trial's GDS (7 min 47 s) no
longer marked the top's gate.

The partition's strict antenna marks
------------------------------------

Three trials on a copy of S24's final partition (scratch variants of the ECO's
database, GDS written by the flow, and the strict deck on the partition's GDS alone,
about 8 minutes each; the scripts were not kept) looked at the four SRAM input pins that
the deck marks:

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - The partition's wiring of the net on ``A_BIST_ADDR[3]`` removed; in a second copy,
       that of ``A_ADDR[9]``
     - both marks unchanged, 257.9 and 223.3
   * - A diode on the free site nearest to each of the four pins, placed by
       ``eco_procs.tcl``, nets routed again
     - ``A_DIN[39]`` (marked at Metal3) and ``A_DIN[56]`` (marked at Metal4) cleared.
       The first diode was joined to its pin in Metal2 alone, the second through
       Metal4. The diode of ``A_BIST_ADDR[3]`` was joined through a jog in Metal3, and
       that of ``A_ADDR[9]`` through Metal4. Both marks stayed as they were.
   * - A diode only on sites under the pin's own Metal2 track, within ten rows
     - free sites only for ``A_BIST_ADDR[3]`` (27 um below the pin) and ``A_DIN[39]``;
       the router joined the first through Metal3 and Metal4, and its mark stayed

The first trial shows that the ratio of those two gates does not come from the
partition's wiring. It points to the SRAM's own metal, which a diffusion on the net
protects only if it is joined low enough; the same pins of ``u_bank2``, in the same
orientation, are not marked. The results fit a deck that counts a diode only from the
highest layer that joins it to the gate upward: the two marks that stayed stand at
Metal3, and would need a diode joined to the pin in Metal2 alone. The router did not
join them so, and free sites on a pin's own track are rare under the SRAMs. The item
stays open (``antenna_strict`` in signoff/pending).

Clean run S25 and T30 (51ef3d4)
-------------------------------

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` on an empty build folder of a fresh
clone of 51ef3d4 ended with status 2 after 4,538 s. The partition's layout took 2,308 s,
the top's 441 s, each partition sign-off 821 s and each top sign-off about 1,100 s. All
four configurations printed ``SIGNOFF PASS``: ``ssc_part_100mhz`` and ``ssc_part`` with
29 passed each, ``ssc_top_100mhz`` and ``ssc_top`` with 30 passed each. Every project
check passed but one::

   ANTENNA STRICT: 8 gate shapes over the limit
   FAIL antenna-strict, 394 s

These are the four SRAM pins of S24 with the same ratios, two gate shapes each. The top's
``hold1897/A`` is no longer marked.

The partition's synthesized netlist and final database are identical to S24's (the same
checksums). The top's database is identical to T29's up to the ECO. There the ECO's
repair rounds ran as in T29, and then placed ``eco_gate_diode_0`` beside ``hold1897/A`` at
(1,788.0, 370.4) um and ``eco_gate_diode_1`` beside ``input833/A`` at (1,866.7, 725.8) um.
The check then found no violation. The split-net rounds found no net in pieces. The
layout pictures are the same images as T29's.

.. list-table::
   :header-rows: 1

   * - Figure
     - S24 and T29 (release 2.2)
     - S25 and T30
   * - Sign-off, partition at 10 ns and 11.76 ns
     - pass, pass
     - pass, pass
   * - Sign-off, top at 10 ns and 11.76 ns
     - fail, fail (``antenna``, one net)
     - pass, pass
   * - Setup, partition at 10 ns and 11.76 ns (ns)
     - +0.243, +1.534
     - +0.243, +1.534
   * - Setup, top at 10 ns and 11.76 ns (ns)
     - +0.058, +1.818
     - +0.058, +1.818
   * - Hold, partition and top (ns)
     - +0.066, +0.138
     - +0.066, +0.138
   * - Flat setup at 10 ns, flat hold slow and fast (ns)
     - +0.058, +0.196, +0.083
     - +0.058, +0.196, +0.083
   * - Insertion and skew, flat, slow and fast (ns)
     - 2.671 and 1.168, 0.259 and 0.119
     - 2.671 and 1.168, 0.259 and 0.119
   * - Top cells, cell area (um²)
     - 5,643, 98,907
     - 5,645, 98,917
   * - Top wire length (um)
     - 934,764
     - 934,903
   * - Workload power, block at 100 MHz and 85 MHz (mW)
     - 194.112, 165.067
     - 194.110, 165.066
   * - IR drop summed, VDD and VSS; worst grid segment
     - 0.16%, 0.17%; 20% of its limit
     - 0.16%, 0.17%; 20% of its limit
   * - Mutants caught, top, all and control
     - 28 of 30 at 10 ns (one set aside and redrawn), 29 of 30 at 11.76 ns; 19 of 20
     - 29 of 30 at both (one proved equivalent, two set aside and redrawn); 19 of 20
   * - Library margin with 0.1.4 at 10 ns, partition and block (ns)
     - +0.131, -0.170
     - +0.131, -0.170

Every other figure of the README is S24's and T29's, and S25 and T30 gave the same:
spare cells and distances, chain lengths (1,004 and 1,005 flops in the partition, 443
and 444 at the top), the clock reports of both levels, the partition's mutants (27 of 30
and 15 of 20) and coverage (100%). The top's worst path is still its own, from
``u_input_stage.beat_data[17]`` into ``u_bearing_map.step_q[15]``, at +0.058 ns.

``signoff run --release`` then ran on the clean run's data, each configuration into a
folder of its own, and printed ``SIGNOFF PASS`` in all four: ``ssc_part_100mhz`` and
``ssc_part`` with 30 passed, ``ssc_top_100mhz`` and ``ssc_top`` with 31 passed. The
release run also counts the ``record`` item, which compares the figures with
runs/signoff.csv.
