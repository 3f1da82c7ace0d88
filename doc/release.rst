==============================
Mousebird-SSC releases
==============================

Rebuilding a release
====================

Every release is rebuilt from its own commit, in a fresh clone with an empty build
folder, by ``make signoff``. Files that a release names and that main no longer holds
(the ECO of release 1.2 under ``eco/gain`` and its configurations) are in that commit.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit to check out
     - Clean run, at commit
   * - 2.4
     - 8a2b428
     - S30 and T32, at 8a2b428
   * - 2.3
     - 51ef3d4
     - S25 and T30, at 51ef3d4
   * - 2.2 (top not signed off)
     - 7db1ed2
     - S24 and T29, at 7db1ed2
   * - 2.1
     - ac29e43 (later commits change documents, records and the flat timing check)
     - S22 and T27, at ac29e43
   * - 2.0
     - 4e25d01
     - S18 and T22, at 4e25d01
   * - 1.2
     - 8999c23
     - S10 and T17, at e0ad78b
   * - 1.1
     - a307ad2
     - S9 and T16, at f2307b7
   * - 1.0
     - 86d9e43
     - S7 and T13, at 58951e2

Since 1.2 the RTL and bench on main hold release 1.2's function: ``eco/gain/rtl.patch``
and ``eco/gain/tests.patch`` were applied to ``rtl/`` and ``tb/`` byte for byte, and the
ECO's script and configurations left main.

Release 2.4
===========

Release 2.4 is release 2.3's design with antenna diodes at the partition's SRAMs and two
changes to the electrical ECO of both levels (commits adfdbcd and 8a2b428). The kit's
antenna deck in its stricter form counts the SRAM's own wiring from the GDS, and a diode
only through the metal that joins it, while ``check_antennas`` knows an SRAM pin only by
its LEF figures. Release 2.3's partition GDS had SRAM input pins at up to 257.9 against
200 on Metal3 under that deck. ``flow/common/macro_diodes.tcl`` puts a diode in the
Metal2 column of each of the 1,152 SRAM inputs, in the nearest free row outside the pin
keep-out, at the tapcell step, joins each again to its pin's net before global routing,
and puts a diode beside each of the 256 gates that the SRAM outputs drive. The
partition's Metal4 reserve goes from 0.05 to 0. The ECO puts a diode beside every gate at
90% of a cumulative limit or more, and its split-net rounds route the nets of the cells
within 5 um of a net in pieces again with it. ``make antenna-strict`` runs the deck on
the partition's GDS and on the assembled GDS.

The first clean run, at adfdbcd (S29 and T31), passed the strict deck on both GDS, but
both partition sign-offs failed on ``parasitics`` alone, because ``spare_13_tie`` and
``spare_03_tie`` came out of the ECO's three split-net rounds in the same two pieces.
Commit 8a2b428 makes those rounds route the neighbouring nets too.

Release 2.4 is commit 8a2b428. The clean ``make signoff`` run on an empty build folder of
a fresh clone of that commit (S30 for the partition, T32 for the top, recorded in
runs/release_2_4.rst) ended with status 0 after 6,966 s and printed ``SIGNOFF PASS`` in all four configurations, 29 passed for
each partition configuration and 30 for each top configuration, and the strict antenna
deck passed on the partition's GDS and on the assembled GDS. The ``antenna_strict`` row
left signoff/pending. ``signoff run --release`` was not run on this data.

Release 2.4 is a drop-in for 2.3 with every view new, since both levels are laid out
again. The ports, pins, pin order, outline, clock pin and supply pins are unchanged, and
doc/integration.rst gives the release's figures.

Release 2.3
===========

Release 2.3 is release 2.2's design with one change to the electrical ECO of both levels
(``flow/common/eco_procs.tcl``, commit 0c35575). After the ECO's rounds of antenna
repair, each gate that the check still marks, other than a diode, gets a diode on the
free site nearest to its pin, and its net is routed again; the rerouting of split nets
does the same. ``repair_antennas`` had placed its diodes beside an earlier diode on the
net, 90.72 um from the gate, which left release 2.2's top failing on ``in_data[69]``. The
rerouting of split nets also holds the top's drawn H-tree as special wiring and takes
the fillers out before any antenna repair, two faults that a trial on release 2.2's top
showed. The top's antenna row left signoff/pending (commit 51ef3d4).

Release 2.3 is commit 51ef3d4. The clean ``make signoff`` run on an empty build folder of
a fresh clone of that commit (S25 for the partition, T30 for the top, recorded in
runs/release_2_3.rst) ended with status 2 after 4,538 s. All four configurations printed
``SIGNOFF PASS``, 29 passed for each partition configuration and 30 for each top
configuration. Of the project's own checks only the stricter antenna deck failed, on the
same four SRAM input pins of the partition as in S24 (``antenna_strict`` in
signoff/pending); the top's gate is no longer marked. In release 2.1 (S22 and T27) the
same deck passed, so the marks follow the routing of those nets. The partition's
databases are S24's, and the top's are T29's up to the ECO, which added two diodes and
routed their nets again. ``signoff run --release`` then ran on the clean run's data,
each configuration into a folder of its own, and printed ``SIGNOFF PASS`` in all four:
30 passed for each partition configuration and 31 for each top configuration (the
release run also counts the ``record`` item).

Release 2.3 is a drop-in for 2.2. Integration takes again the top's files: its GDS and
the assembled one, its LEF, its Liberty views, netlist and SPEF, and the flat reports.
The partition's files are 2.2's in content. S25's LEF, Liberty views and netlist of the
partition are the same bytes as S24's, and its GDS and SPEF differ only in their date
stamps (the same geometry in a comparison by KLayout, one SPEF line).

Release 2.2
===========

Release 2.2 builds the in-flight table at 4 entries, the smallest accepted setting that
holds the table's peak of three (specification, In-flight table and bank schedule), so
that no slot of the table stands unused above slot 3. The ports, pins and pin order,
the outline, the partition frame, the macro placement, the H-tree and the SRAM advance
are release 2.1's, and both levels were synthesized and laid out again. The spare plan
follows the smaller partition: 22 clusters on centres that keep the farthest cell near,
and the top's 7 clusters as before (specification, Spare cells). The floorplan check
holds the outline fixed at RTL freeze, which the cells now fill to 46.0%.

Release 2.2 is commit 7db1ed2. The clean ``make signoff`` run on an empty build folder of
a fresh clone of that commit (S24 for the partition, T29 for the top, recorded in
runs/release_2_2.rst) ended with status 2 after 5,914 s. The partition printed
``SIGNOFF PASS`` at both grades. The top printed ``SIGNOFF FAIL`` at both grades, on one
antenna ratio of its own input net ``in_data[69]`` (209.65 against 200), and the
stricter antenna deck failed on that gate and four SRAM input pins of the partition.
Every other step passed. Release 2.2 is therefore not signed off at the top.
``signoff run --release`` was not run. The hand-off views of release 2.2 come from T29
and S24. Its two misses stood in signoff/pending as ``ssc_top*:antenna``, which release
2.3 removed, and ``antenna_strict``, which stays.

Release 2.1
===========

Release 2.1 adds spare cells at both levels, so that a late fix can be made in metal only
once the base layers are fixed (specification, Spare cells), and makes the hand-off views
on the cell libraries that sign-off reads. Release 2.1 is commit ac29e43. The clean
``make signoff`` run on an empty build folder of a fresh clone of that commit (S22 for
the partition, T27 for the top, recorded in runs/release_2_1.rst) gave the layouts, the
figures in the README and the hand-off views. It ended with status 0 after 12,425 s. No
tag was set. The plan was reviewed before the layout (R43 to R49 in
doc/design_review.rst).

The commits after ac29e43 change documents, records, runs/signoff.csv, the layout
pictures and the project's flat timing. The flat timing check and the flat views now
read one SPEF of the whole block, in which each net across a partition pin is joined
from both levels' extraction (commits 174a066 to 94dd612). Before, OpenSTA timed those
502 nets, the partitions' clock feeds among them, without any wire. At 94dd612 the flat
timing check at both periods and ``make views`` were run again on the clean run's
databases and extraction, and passed. The README's flat figures and the views'
reports come from that run. Sign-off does not read the flat timing, so its verdicts
stand as they are.

Spare cells
-----------

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Spare cells
     - Area and share of cell area
     - Farthest logic cell from a cluster
   * - ``ssc_part``
     - 24
     - 432
     - 5,138 um², 1.60% of 321,878 um²
     - 153.7 um (170 um allowed)
   * - ``ssc_top``
     - 7
     - 126
     - 1,499 um², 1.52% of 98,415 um²
     - 214.0 um (250 um allowed)

Each cluster is one block of three rows with a tie low, a scan flop with reset, two each
of NAND2, NOR2 and inverter, a buffer, MUX2, XOR2, XNOR2, AOI21, OAI21, AOI22, a tie high
and two diodes. ``flow/common/spare_cells.tcl`` places the clusters after global
placement at the centres of the placed logic (found by query, not typed), fixes them and
holds the gates, ties and tie nets ``dont_touch``. The spare flops are clocked from the
clock port's net, reset from the main reset net and stitched into the scan chains like
every other flop, so the chains grew to 1,103 and 1,104 flops in the partition and 443
and 444 at the top. No timing exception was added for them. ``make spare-check`` counts
the spares by kind and cluster on both final databases, measures the largest distance
and finds every input tied and every output open. The cells are named
``spare_NN_KIND_I`` and the ties ``spare_NN_tielo``, so that an ECO finds them by name.

Changes from 2.0
----------------

* Spares at both levels, as above. Without them the partition has 17,892 cells and
  316,740 um² of cell area, and the top 5,475 cells and 96,916 um².
* The ECO stage sizes up every driver within 5% of its capacitance limit from the timer's
  full list (R44) and puts the command units back before it writes its SDC. It also
  extracts the routed block, finds the nets that extraction reads in pieces and routes
  them again, up to three rounds. In S22 the first round found three spare tie nets and
  the second none.
* The block's Liberty views and the flat reports read the same cell libraries as
  sign-off (the flow platform's copies, release 0.1.3). ``reports/library_margin.txt``
  gives each level's worst setup at both grades with the kit's release 0.1.4, and
  ``make views`` writes the SDC views of both grades (``sdc/100mhz``, ``sdc/85mhz``).
* Flat timing joins the nets across the partition pins (after ac29e43, see above).

What did not change: synthesis and the function, the ports, pins and pin order, the
outline of the block and of the partition, the partition frame, the macro placement,
the floorplan, grid and H-tree scripts, the SRAM advance, the corners, the uncertainties
and derates and the port delays. 2.1 is a drop-in for 2.0 at the block's boundary. Both
levels were placed and routed again from global placement on, so integration must take
every view again: both GDS files and the assembled one, both LEFs (pins and outline
unchanged, obstructions new), the Liberty views of both levels at all three corners,
both netlists, the SPEF of both levels and the SDC views of both grades
(doc/integration.rst).

Verdicts
--------

``make signoff SIGNOFF_ARGS=--record`` gave ``SIGNOFF PASS`` in all four configurations.
``signoff run --release`` then ran on the clean run's data, each into a folder of its own.
The counts are those that each run printed. In the clean run the ``record`` item writes
runs/signoff.csv and is not counted, while the release run compares against it and
counts it.

.. list-table::
   :header-rows: 1

   * - Configuration
     - ``signoff run`` in ``make signoff``
     - ``signoff run --release``
   * - ``ssc_part_100mhz``
     - ``SIGNOFF PASS``, 29 passed
     - ``SIGNOFF PASS``, 30 passed
   * - ``ssc_top_100mhz``
     - ``SIGNOFF PASS``, 30 passed
     - ``SIGNOFF PASS``, 31 passed
   * - ``ssc_part`` (85 MHz)
     - ``SIGNOFF PASS``, 29 passed
     - ``SIGNOFF PASS``, 30 passed
   * - ``ssc_top`` (85 MHz)
     - ``SIGNOFF PASS``, 30 passed
     - ``SIGNOFF PASS``, 31 passed

Every one of the project's own checks in the same run passed: both clock reports (the
partition's skew 0.445 ns at the slow corner against its 0.55 ns share), flat timing at
both periods, IR drop and grid current, the TopMetal2 rule, the stricter antenna deck,
the spare check, the shift through all ten chains, the four-state check and the views.

Open items
----------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Where
   * - The top's own logic against 58% utilization
     - 30% of its placeable block, 11.1% of the area that the outline leaves to the top
     - signoff/pending ``top_utilization``, runs/closure.rst (T12)
   * - The SRAM's own cycle time at 10 ns
     - no figure in its views
     - review R42
   * - The metal-only fix script and its ``[frozen]`` configuration
     - planned in the specification, made with the first functional change
     - review R43
   * - The partition's output load budget
     - 25 fF in its constraints, up to 0.21 pF of top wire on the merge outputs
     - runs/release_2_1.rst
   * - The kit's later cell views (revision 0.1.4)
     - block +0.008 ns and partition +0.229 ns at 10 ns with them, against
       +0.244 and +0.278 ns in sign-off
     - runs/views_reports.rst
   * - Detailed routing time of the partition
     - 1 h 47 min, one tile alone 51 min
     - runs/release_2_1.rst

Release 2.0
===========

Release 2.0 is the 100 MHz grade of the block, with the specification's 85 MHz as a bin of
the same layout. Both levels are built again from synthesis at 10.0 ns, and the one set of
final databases and GDS is signed off at 10.0 ns by ``signoff/ssc_part_100mhz.toml`` and
``signoff/ssc_top_100mhz.toml`` and at 11.76 ns by ``signoff/ssc_part.toml`` and
``signoff/ssc_top.toml``. Release 2.0 is commit 4e25d01. The clean ``make signoff`` run on
an empty build folder of a fresh clone of that commit (S18 for the partition, T22 for the
top, recorded in runs/release_2_0.rst) gave the layouts, the figures in the README and the
hand-off views that it writes to build/views/. The commits after it up to 1b9d665 change
documents, records, runs/signoff.csv, the layout pictures and signoff/pending only, and
the later ones are the work towards 2.1. No tag was set. Release 2.1 replaces it.
An earlier clean run of the grade, S15 and T21 at f9d23e6, passed all four sign-off
configurations but missed the partition's skew share (0.586 ns against 0.55 ns); it is
not the release.

Changes from 1.2
----------------

* Release 1.2's function is the RTL and bench on main. Its two patches were applied to
  ``rtl/`` and ``tb/`` byte for byte, and the ``bistfault`` run with ``+sram_alias`` joined
  the mainline bench. The ECO of release 1.2 and its configurations left main.
* The grade files ``constraints/grades/100mhz.tcl`` and ``85mhz.tcl`` set the period and
  the partition's port budgets once, and every mode's SDC of both levels reads the one
  that ``GRADE`` names (100 MHz for the layout). The partition keeps the 85 MHz shares of
  the period on most pins (5.1 ns outside an input, 5.5 ns outside an output), the
  exchange gives the sending partition the larger share (5.1 ns outside ``xv_out`` and
  ``xa_out``, 5.5 ns outside ``xv_in`` and ``xa_in``), and the pins that run through the
  top in test keep 6.0 and 6.5 ns (specification, Speed grades).
* The SRAM clocks are built 0.7 ns ahead of the registers' mean arrival, in a window of
  0.55 to 1.0 ns, and ``make part-clock`` also holds each bank 0.40 ns ahead of its
  earliest capture flop (review R35, R36). Release 1.2 built 0.4 ns.
* The top's clock padding reads the partition's mean register arrival from a file that
  the partition's views come with, measured on its routed database (review R39), where a
  figure was typed in before.
* The ECO stage of each level also repairs setup and hold on its own slow-corner
  extraction, and sizes up the drivers of SRAM inputs above 0.5 ns of transition.
* The partition's clock tree is built and balanced on clock wire figures of 0.6 ohm and
  0.18 fF a micron, fitted to sign-off's extraction of S15's routed clock nets, where the
  platform's 2.49 ohm and 0.145 fF had read long clock nets up to 0.30 ns slow; the
  balance runs its branch moves twice. The partition's skew went from 0.586 ns (S15) to
  0.282 ns (S18).
* The ECO stage repeats antenna repair and routing while the check finds a violation,
  three rounds at most, where one round had left three nets in T20.
* Flat timing reads the Liberty files that sign-off reads.
* ``make signoff`` runs its steps as a graph, with both grades' sign-off runs beside each
  other and the top's layout, and keeps each step's log and verdict in ``build/steps``.

What did not change: the function, the ports, pins and pin order, the outline of the
block and of the partition, the macro placement, the floorplan, grid and H-tree scripts,
the corners, the uncertainties and derates, the port delays of 4.7 and 5.9 ns, the
latency of 10 cycles and the 33 cycles a sweep. 2.0 is a drop-in for 1.2 at the block's
boundary. Its cells, wires and timing are new, so integration must take every view again
(doc/integration.rst).

Verdicts
--------

``make signoff SIGNOFF_ARGS=--record`` gave ``SIGNOFF PASS`` in all four configurations.
``signoff run --release`` then ran on the clean run's data, each into a folder of its own.
The counts are those that each run printed. In the clean run the ``record`` item writes
runs/signoff.csv and is not counted, while the release run compares against it and
counts it.

.. list-table::
   :header-rows: 1

   * - Configuration
     - ``signoff run`` in ``make signoff``
     - ``signoff run --release``
   * - ``ssc_part_100mhz``
     - ``SIGNOFF PASS``, 29 passed
     - ``SIGNOFF PASS``, 30 passed
   * - ``ssc_top_100mhz``
     - ``SIGNOFF PASS``, 30 passed
     - ``SIGNOFF PASS``, 31 passed
   * - ``ssc_part`` (85 MHz)
     - ``SIGNOFF PASS``, 29 passed
     - ``SIGNOFF PASS``, 30 passed
   * - ``ssc_top`` (85 MHz)
     - ``SIGNOFF PASS``, 30 passed
     - ``SIGNOFF PASS``, 31 passed

Every one of the project's own checks in the same run passed, among them the partition's
clock report with 0.282 ns of skew at the slow corner against its 0.55 ns share, and flat
timing at both periods. ``make signoff`` ended with status 0, after 4,914 s.

Open items
----------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Where
   * - The top's own logic against 58% utilization
     - 30% of its placeable block, 11.1% of the area that the outline leaves to the top
     - signoff/pending ``top_utilization``, runs/closure.rst (T12)
   * - The SRAM's own cycle time at 10 ns
     - no figure in its views
     - review R42
   * - The kit's later cell views (revision 0.1.4)
     - up to 0.24 ns slower on some partition paths than the platform's copies that
       sign-off reads; the block's hand-off Liberty views use them
     - runs/release_2_0.rst

Release 1.2
===========

Release 1.2 is commit e0ad78b of this repository. The clean ``make signoff`` run on an
empty build folder at that commit (S10 for the partition, T17 for the top, recorded in
runs/release_1_2.rst) gave the layouts, the figures in the README and the hand-off views
that it writes to build/views_gain/. No tag was set.

Changes from 1.1
----------------

* Each partition keeps one gain set, which every header writes, where release 1.1 kept
  two and carried a set select with every beat (review R15, the specification's Gains
  section). The change is an ECO: ``eco/gain/rtl.patch`` on a copy of the frozen RTL, and
  ``eco/gain/part_eco.tcl`` on release 1.1's routed partition. It removed 326 cells
  (the 64 registers of the second set, its clock gate and gated clock tree, the set
  toggle and its two copies, and the 231 cells of the cone that they fed) and added 135
  (the resynthesized cone of 109 cells, 4 buffers for the fanout limit and 22 for long
  wires). The scan chains were restitched around the removed registers, and partition
  chain 1 is 67 flops shorter.
* ``make signoff`` runs the ECO on release 1.1's rebuilt databases and signs off the ECO
  configurations ``signoff/ssc_part_gain_eco.toml`` and ``signoff/ssc_top_gain_eco.toml``,
  which include the locked limits unchanged, name the start databases under
  ``[frozen]`` and hold the ECO's own targets as goals. ``make signoff-1.1`` runs release
  1.1's own sign-off.
* The bench, unchanged, runs on the patched RTL, with one added run from a patch of the
  SRAM model (``eco/gain/tests.patch``, doc/verification.rst).
* The interface states when a partition may be dealt a header with new gains (review
  R31).

What did not change: the partition's ports, pins, pin order, outline and LEF, the
placement of every cell that the ECO did not remove, and the top's database (netlist,
placement, clock tree, pins, pin order and outline). Integration must take again the
partition's GDS, its Liberty views at all three corners, its netlist and SPEF, the
assembled GDS and the block's Liberty views (doc/integration.rst).

Release 1.1 stays buildable: ``make signoff-1.1`` on this commit builds and signs off
the same databases, and commit f2307b7 builds it as released. ``make signoff-1.1`` was
not run for this release; the clean run rebuilt release 1.1's databases as the ECO's
start, and sign-off's ``frozen`` check compared them with the ECO's result.

Verdicts
--------

``signoff run --release`` ran on the clean run's data at both levels, after it. The
counts are those that each run printed. In ``make signoff SIGNOFF_ARGS=--record`` the
``record`` item writes runs/signoff.csv and is not counted, while the release run compares
against it and counts it.

.. list-table::
   :header-rows: 1

   * - Configuration
     - ``signoff run`` in ``make signoff``
     - ``signoff run --release``
   * - ``ssc_part_gain_eco``
     - ``SIGNOFF PASS``, 30 passed
     - ``SIGNOFF PASS``, 31 passed
   * - ``ssc_top_gain_eco``
     - ``SIGNOFF PASS``, 31 passed
     - ``SIGNOFF PASS``, 32 passed

Every project check in the same run passed, so ``make signoff`` ended without a failure.
One target of the specification stays unmet and listed in signoff/pending: the top's
own logic fills 30% of its placeable block against 58%. The design is therefore not
signed off against every target.

Open items
----------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Where
   * - The top's own logic against 58% utilization
     - 30% of its placeable block, 11.1% of the area that the outline leaves to the top
     - signoff/pending ``top_utilization``, runs/closure.rst (T12)

Release 1.1
===========

Release 1.1 is commit f2307b7 of this repository. The clean ``make signoff`` run on an
empty build folder at that commit (S9 for the partition, T16 for the top, recorded in
runs/release_1_1.rst) gave the layouts, the figures in the README and the hand-off views
that ``make views`` writes to build/views/. No tag was set.

Changes from 1.0
----------------

* The H-tree is drawn on TopMetal1 and TopMetal2 by ``flow/ssc_top/htree_route.tcl``,
  with plain via stacks to its buffers' pins, and ``make top-clock`` holds its wires to
  those layers on the final database. In 1.0 the global router had put the upper trunk
  on Metal4 and the crossings on Metal5 (review R23). The tree's buffers now stand under
  the columns that reach them, and the top's register branch routes on Metal2 to Metal5.
* ``rst_n`` is constrained as it moves in each mode (specification, Reset timing by
  mode): a clocked input at the 50 ns test clock in ``shift``, and in ``func`` and
  ``bist`` an asynchronous input whose one-period bound leaves clock latency out at both
  ends. In 1.0 one bound for every mode counted latency at the launch only, and flat
  timing missed by 12 ps in ``shift`` (review R24).
* The reset net of both levels is a built buffer tree (``flow/common/reset_tree.tcl``),
  held to a 0.4 ns transition by the builder and by the clock reports.
* The ECO sizes up every driver that the timer's capacitance report lists on the
  extracted loads, since its ``repair_design`` works on wire load models there.
* The SDC views take ``rst_n``'s delay from the clock edge in ``func`` and ``bist``.

Verdicts
--------

``signoff run --release`` ran on the clean run's data at both levels, after it. The
counts are those that each run printed. In ``make signoff SIGNOFF_ARGS=--record`` the
``record`` item writes runs/signoff.csv and is not counted, while the release run, like
a plain ``make signoff`` with that file present, compares against it and counts it.

.. list-table::
   :header-rows: 1

   * - Level
     - ``signoff run`` in ``make signoff``
     - ``signoff run --release``
   * - ``ssc_part``
     - ``SIGNOFF PASS``, 29 passed
     - ``SIGNOFF PASS``, 30 passed
   * - ``ssc_top``
     - ``SIGNOFF PASS``, 30 passed
     - ``SIGNOFF PASS``, 31 passed

Every project check in the same run passed, so ``make signoff`` ended without a failure.
One target of the specification stays unmet and listed in signoff/pending: the top's
own logic fills 30% of its placeable block against 58%. The design is therefore not
signed off against every target.

Open items
----------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Where
   * - The top's own logic against 58% utilization
     - 30% of its placeable block, 11.1% of the area that the outline leaves to the top
     - signoff/pending ``top_utilization``, runs/closure.rst (T12)
   * - One gain set in each partition where the review asked for two
     - accepted at the RTL freeze
     - doc/design_review.rst R15

Not checked in this release: wires from the top onto a partition's gates in the top's
``antenna`` check (the abstract has no antenna figures; a diode stands at each such pin,
and the stricter deck on the assembled GDS marks nothing), crosstalk and dynamic IR drop
(no check for them), and the chip-level use of the views (doc/integration.rst lists
what each view leaves out).

Release 1.0
===========

Release 1.0 is commit 58951e2 of this repository. The clean ``make signoff`` run on an
empty build folder at that commit (S7 for the partition, T13 for the top, recorded in
runs/closure.rst) gave the layouts, the figures in the README and the hand-off views that
``make views`` writes to build/views/. No tag was set.

Contents
--------

* RTL of both levels (frozen at commit 53e0d77) and the self-checking bench with its
  reference model and vectors
* constraints of both levels for the ``func``, ``bist`` and ``shift`` modes
* the flows of both levels on OpenROAD-flow-scripts, with the floorplan, power grid,
  scan, placement, scripted H-tree, routing and ECO hooks
* sign-off configurations with the locked limits, the project's own checks and
  ``signoff/pending``
* ``make views``: GDS, LEF, Liberty at three corners, netlists, SPEF at three corners and
  stand-alone SDC of both levels, with the flat timing and tap-arrival reports
* the specification, interface, integration notes, verification, design review and the
  run records

Verdicts
--------

``signoff run --release`` ran on the clean run's data at both levels, after it.

.. list-table::
   :header-rows: 1

   * - Level
     - ``signoff run`` in ``make signoff``
     - ``signoff run --release``
   * - ``ssc_part``
     - ``SIGNOFF PASS``, 29 passed
     - ``SIGNOFF PASS``, 30 passed
   * - ``ssc_top``
     - ``SIGNOFF PASS``, 30 passed
     - ``SIGNOFF PASS``, 31 passed

These counts come from the run with ``--record``. A plain ``make signoff`` of 1.0, with
runs/signoff.csv present, also runs the ``record`` item and printed 30 and 31 passed.

The project's own checks in the same run passed but for flat timing, which misses by
12 ps in ``shift`` at the slow corner (below). ``make signoff`` therefore ended with a
failure, and the design is not signed off.

Open items
----------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Where
   * - Flat timing, ``shift``, slow corner: ``rst_n`` to 16 reset pins in ``u_part0`` and
       ``u_part3``
     - -0.012 ns against the 11.76 ns max delay (T11 on S5: +0.495 ns)
     - signoff/pending ``flat_timing``
   * - The top's own logic against 58% utilization
     - 30% of its placeable block, 11.1% of the area that the outline leaves to the top
     - signoff/pending ``top_utilization``, runs/closure.rst (T12)
   * - The H-tree's upper trunk and tap crossings are on Metal4 and Metal5, not on
       TopMetal1 and TopMetal2
     - tap spread 24 / 18 ps, insertion 2.594 / 1.163 ns (within their limits)
     - doc/design_review.rst R23
   * - One gain set in each partition where the review asked for two
     - accepted at the RTL freeze
     - doc/design_review.rst R15

Not checked in this release: wires from the top onto a partition's gates in the top's
``antenna`` check (the abstract has no antenna figures; a diode stands at each such pin,
and the stricter deck on the assembled GDS marks nothing), crosstalk and dynamic IR drop
(no check for them), and the chip-level use of the views (doc/integration.rst lists
what each view leaves out).
