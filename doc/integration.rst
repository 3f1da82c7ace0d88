=========================
Mousebird-SSC integration
=========================

Mousebird-SSC is delivered as one hard block, ``ssc_top``, with its four partitions
``ssc_part`` and their 16 SRAMs inside. It is built in IHP SG13G2 on all seven metal
layers, Metal1 to TopMetal2, and runs on one clock, ``clk``, at 10.0 ns in the 100 MHz
grade or at 11.76 ns in the 85 MHz bin, on the same layout. These notes describe
release 2.4, commit 8a2b428. Both levels are signed off at both grades in its clean run,
S30 for the partition and T32 for the top, and every figure of the layout below comes
from that run (runs/release_2_4.rst).

Outline and abutment
====================

The block is a rectangle of 3,751.68 by 2,930.34 um with its origin at the lower-left
corner. It uses every routing layer of the kit, so no chip wiring may cross it. Every
signal pin is on the south edge (y = 0). The sweep buffer abuts the west half of that
edge (x from 0 to 1,875.84 um) and the scan converter the east half (x from 1,875.84 to
3,751.68 um). The pins of both streams lie within 760 um of the centre line, between
x = 1,187.04 and 2,628.00 um.

Inside, the partitions stand at (10.08, 72.24) R0 for ``u_part0``, (10.08, 1,506.12) MX
for ``u_part1``, (1,963.68, 1,506.12) R180 for ``u_part2`` and (1,963.68, 72.24) MY for
``u_part3``. The spine of top logic, 175.68 um wide, runs up the centre line between them.

South-edge pins
===============

The pin order was frozen with the RTL. Each stream runs outward from the centre line in
its neighbour's bit order. Signal pins are on Metal4, 0.30 um wide and 1.00 um deep from
the edge, and their positions are multiples of the 0.48 um Metal4 track pitch. ``clk``
is on TopMetal1, 1.64 by 3.00 um, on the TopMetal1 track nearest the centre line. The x
figures are pin centres.

.. list-table::
   :header-rows: 1
   :widths: 18 38 14 14 16

   * - Neighbour
     - Pins, from the centre line outward
     - First x (um)
     - Last x (um)
     - Pitch (um)
   * - clock
     - ``clk``
     - 1,875.62
     -
     -
   * - sweep buffer side
     - ``rst_n``, ``test_mode``, ``scan_en``, ``bist_mode``, ``scan_in[0]`` to
       ``scan_in[9]``, westward
     - 1,867.20
     - 1,811.04
     - 4.32
   * - sweep buffer
     - ``in_ready``, ``in_valid``, ``in_data[0]`` to ``in_data[127]``, westward
     - 1,806.24
     - 1,187.04
     - 4.80
   * - scan converter side
     - ``bist_done``, ``bist_fail``, ``scan_out[0]`` to ``scan_out[9]``, eastward
     - 1,884.48
     - 1,932.00
     - 4.32
   * - scan converter
     - ``out_valid``, ``out_data[0]`` to ``out_data[143]``, eastward
     - 1,936.80
     - 2,628.00
     - 4.80

The block's constraints give every input 4.7 ns and every output 5.9 ns outside the
block, with a minimum of 0 ns, counted from the mean clock arrival at the block's
registers (see Clock). They assume an ``sg13g2_buf_2`` driving each input and 25 fF on
each output.

Power
=====

The supply pins are the grid's top layer, TopMetal2, which is also the kit's top metal.
There are 73 VDD and 73 VSS stripes, 4.8 um wide, that run the whole width of the die
at a pitch of 40 um for each net. VSS stripes are centred at y = 23.78 + 40k um and VDD
stripes at y = 43.78 + 40k um (k = 0 to 72), 15.2 um apart. Every stripe ends on the
west and the east edge, and that is where the chip grid must join it, since nothing can
pass over the block. Inside, the stripes meet each partition's TopMetal1 stripes and the
spine's TopMetal1 straps through vias.

Sign-off's power run gives 191.285 mW for the whole block at the typical corner in the
bench workload at 100 MHz (45.659 mW in each partition), about 159 mA per rail at
1.2 V, and 162.663 mW at 85 MHz.

The static drop is limited to 3% per rail. The block's own grid, the top's and a
partition's drop summed, takes 0.21% of it on VDD and 0.19% on VSS at 100 MHz, and its
worst segment carries 22% of its DC current limit. The analysis holds every supply pin
at the ideal voltage, and the pins are the whole stripes, so the drop along a stripe
from its ends is not in these figures. A stripe is about 11.3 ohm from end to end
(0.0145 ohm per square over 3,751.68 by 4.8 um). If the 159 mA is shared evenly over the
73 stripes of a rail and each stripe is fed from both ends, the middle of the die sees
about 3.1 mV (0.26%) more. That is an estimate, not an analysis. A chip that holds the
whole path from its supply to the cells to 3% then has about 2.5% left for its own grid
on each rail.

Clock
=====

``clk`` enters at the middle of the south edge, on the seam between the two neighbours,
and the chip must reach it on TopMetal1. The block's constraints put no source latency
on ``clk``. They time the block from its pin and count the port delays from the mean
clock arrival at the block's registers. The chip's tree should therefore clock the
neighbours' registers when the block's registers see ``clk``. Flat timing of T32 on S30,
with joined parasitics, gives the figures below over all flip-flops of the block.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure, T32 flat
     - Slow
     - Fast
   * - Insertion, ``clk`` pin to the latest flip-flop
     - 2.469 ns
     - 1.092 ns
   * - Spread over all flip-flops
     - 0.295 ns
     - 0.134 ns
   * - Spread of the arrivals at the four partition taps
     - 0 ps
     - 0 ps

The specification allows at most 5.1 ns of insertion, 0.8 ns of spread over the
flip-flops and 150 ps of spread over the taps. ``reports/tap_report.txt`` among the
hand-off views gives the arrival at each tap and the earliest, latest and mean arrival
of each partition's registers. The header of each partition SDC view
(``sdc/*/ssc_part_*.sdc``) gives the mean arrival of the partition's registers after its
own ``clk`` pin at every corner, which is where its port budgets count from. The tree
inside is a scripted H-tree in the spine with one tap per partition, drawn on TopMetal1
and TopMetal2 (specification, Clocking). Its trunk runs up the centre line on TopMetal1
from the ``clk`` pin, so the chip's own wiring should leave TopMetal1 free above the
pin.

Reset, BIST and scan
====================

``rst_n`` is asynchronous and active low. It must be held low for at least two rising
edges of ``clk``, and the sweep buffer must restart at a packet boundary with it. The
block releases it through its own two-flop synchronizer and then clears the history.
Counting the first rising edge with ``rst_n`` sampled high as edge 1, ``in_ready`` is
registered high at edge 2,052 and the first beat is accepted at edge 2,053, 20.5 us
after the release at 10.0 ns (24.1 us at 11.76 ns). With ``test_mode = 1`` the
synchronizer is bypassed and every event comes two edges earlier (specification, Reset
and history clear).

In ``func`` and ``bist`` the block's constraints take ``rst_n`` as asynchronous, with a
bound of 5.3 ns at 10.0 ns (7.06 ns at 11.76 ns) from the pin to the synchronizer and
no removal check. In ``shift`` it
is a clocked input with the 4.7 ns input budget from the mean register arrival, like the
other test pins, since the tester drives it at the test clock. The chip should time it
the same way (specification, Reset timing by mode).

The pins ``scan_en``, ``test_mode`` and ``bist_mode`` set three modes.

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 14 16 32

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - ``bist_mode``
     - Period
     - Use
   * - func
     - 0
     - 0
     - 0
     - 10.0 ns (11.76 ns)
     - normal traffic
   * - bist
     - 0
     - 0
     - 1
     - 10.0 ns (11.76 ns)
     - March C- on all 16 SRAMs
   * - shift
     - 1
     - 1
     - 0
     - 50 ns
     - scan shift

``bist_mode`` is static. It may change only while ``rst_n`` is low, after ``rst_n`` has
been low at one rising edge and at least one rising edge before ``rst_n`` rises again. A
BIST run starts at the release of ``rst_n`` and needs no other input. ``in_ready`` and
``out_valid`` stay low throughout. ``bist_done`` is registered high at edge 20,487,
204.9 us after the release at 10.0 ns (240.9 us at 11.76 ns), together with
``bist_fail``, and both hold until the next reset. ``bist_fail`` is valid only while
``bist_done`` is high. The reset that ends the run, with ``bist_mode`` back at 0, clears
the history as usual.

``test_mode`` bypasses the reset synchronizer, so that the tester drives the registers'
reset directly. Every flip-flop is a scan flip-flop on one of ten chains, and chain k
runs from ``scan_in[k]`` to ``scan_out[k]``. No chain crosses a level boundary.

.. list-table::
   :header-rows: 1
   :widths: 24 30 22 24

   * - Chains
     - Where
     - Flip-flops each
     - Shift at 50 ns
   * - 0 to 7
     - chains 2k and 2k+1 in ``u_partk``
     - 1,004 and 1,005
     - 50.25 us
   * - 8, 9
     - top
     - 443 and 444
     - 22.2 us

A full load therefore takes 1,005 shift cycles. The chain lengths are those of the scan
check on the final netlists of S30 and T32, spare flops included.

Views
=====

``make views`` writes the hand-off views under ``build/views/`` from the final data of
both levels, and lists each file with its size in ``MANIFEST.txt``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - Contents
   * - ``gds/ssc_part.gds``
     - the partition with its SRAM cells
   * - ``gds/ssc_top.gds``
     - the top's own shapes, with ``ssc_part`` as an empty referenced cell for a chip
       that merges ``ssc_part.gds`` itself
   * - ``gds/ssc_top_assembled.gds``
     - the whole block under one top cell
   * - ``lef/ssc_part.lef``
     - the partition's abstract as the top uses it
   * - ``lef/ssc_top.lef``
     - the block's abstract with its south-edge pins, supply pins and obstructions
   * - ``lib/ssc_part_{slow,typ,fast}.lib``
     - the partition's timing views, one corner each
   * - ``lib/ssc_top_{slow,typ,fast}.lib``
     - the whole block's timing views from flat timing in ``func``, one corner each
   * - ``netlists/ssc_part.v``, ``netlists/ssc_top.v``
     - the final netlists
   * - ``spef/ssc_{part,top}_{slow,typ,fast}.spef``
     - sign-off's extraction of each level at each corner
   * - ``sdc/{100mhz,85mhz}/ssc_{part,top}_{func,bist,shift}.sdc``
     - each mode's constraints at each grade, standing alone, with the port delays as
       numbers
   * - ``reports/``
     - flat timing of every mode, the partition crossings, the tap arrivals and the
       library margin

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - Corner
     - Conditions
     - Use
   * - slow
     - 1.08 V, 125 C
     - setup and hold
   * - typ
     - 1.20 V, 25 C
     - power
   * - fast
     - 1.32 V, -40 C
     - hold. The SRAM's view is the kit's only fast one, at -55 C.

Every view of release 2.4 is new against release 2.3, while the ports, pins, pin order,
outline, clock pin and supply pins are unchanged. The SDC views come in one set for each
grade, ``sdc/100mhz/`` at 10.0 ns in ``func`` and ``bist`` and ``sdc/85mhz/`` at 11.76
ns, the period that ``signoff/ssc_top.toml`` signs off. Both sets are written on the
same netlists, because the grades share one layout. The block's Liberty views and the
flat reports are timed with the Liberty files that sign-off reads, the flow platform's
copies of the cell views (release 0.1.3) and the kit's SRAM views. Their parasitics are
one SPEF of the whole block per corner, which ``flow/views/join_spef.py`` joins from the
two levels' extraction, so that a net across a partition pin carries its wire on both
sides of the pin. Flat timing that reads each level's SPEF with its instance path
instead (``read_spef -path``) leaves these nets with no wire at all in OpenSTA, the
partitions' clock feeds included.

The kit's own later cell release, 0.1.4, reads long paths of small gates about 2.5%
slower, since it widens every input pin's capacitance range by about 10% either side.
``reports/library_margin.txt`` gives the worst setup slack of each level with it at the
slow corner, in ``func`` and ``bist`` at both periods. It is a figure for planning a
move to that release, not a check, and a negative one does not fail ``make views``. On
the data of S30 and T32 at 10.0 ns:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Level
     - Sign-off
     - 0.1.4
   * - ``ssc_part`` alone
     - +0.345 ns
     - +0.295 ns
   * - ``ssc_top`` flat
     - +0.259 ns
     - +0.041 ns

At 11.76 ns both levels keep more than 1.2 ns with 0.1.4, and the report gives the
figures. The block's worst path at 10.0 ns is the top's own, from ``u_input_stage`` to
``u_bearing_map``, so it is the path to watch in a move to that release.

The Liberty views give one delay per arc, taken from the late paths, so they overstate
the earliest outputs. Hold at the block's ports should therefore be judged on the
netlists and SPEF, not on the Liberty views alone.

Partition budgets
=================

Each partition is signed off against a budget for every pin, minimum 0, counted from its
own mean register clock arrival. The grade files set them (specification, Speed grades).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Pins
     - 100 MHz, outside
     - 100 MHz, inside
     - 85 MHz, outside
   * - deal, BIST and strap inputs
     - 5.1 ns
     - 4.55 ns
     - 6.0 ns
   * - ``dl_ready``, merge and ``bist_fail`` outputs
     - 5.5 ns
     - 4.15 ns
     - 6.5 ns
   * - ``xv_in``, ``xa_in``
     - 5.5 ns
     - 4.15 ns
     - 6.0 ns
   * - ``xv_out``, ``xa_out``
     - 5.1 ns
     - 4.55 ns
     - 6.5 ns
   * - ``scan_in``, ``scan_en``, ``rst_n``
     - 6.0 ns
     - 3.65 ns
     - 6.0 ns
   * - ``scan_out``
     - 6.5 ns
     - 3.15 ns
     - 6.5 ns

Inside is the period less the setup uncertainty of 0.35 ns and the budget. In shift the
period is 50 ns.

``reports/crossings_summary.txt`` among the hand-off views gives the crossing slacks
from flat timing with joined parasitics. For each mode and interface it lists the worst
setup slack at the slow corner and the worst hold slack at the slow and the fast corner,
with the budget and the partition port that the worst path crosses, and it ends with the
worst of each interface over the four partitions. Every crossing of T32 on S30 passes,
since flat timing of the whole block keeps +0.259 ns of setup at 10 ns (+2.019 ns at
11.76 ns and +40.259 ns in ``shift``) and +0.307 ns of hold at the slow corner and
+0.082 ns at the fast one.

``rst_n`` crosses into the partitions as a recovery and a removal check in ``func`` and
``bist``. In ``shift`` it reaches the partitions' registers straight from the pin through
the top's reset tree, as a clocked input at the 50 ns test clock, and
``reports/shift_slow_setup.rpt`` lists the worst paths of that mode. The strap input
``lower_on_xv`` is tied at the top, so no path reaches it, and the ``xa_out`` pins of
``u_part0`` and ``u_part3`` are open.

The joined parasitics put the top's wires on the partitions' outputs. The merge outputs'
buffers were sized for the 25 fF of the partition's constraints, and the top's wires
load them well beyond that (README, Open items).

Not checked
===========

* The top's utilization target stays open in ``signoff/pending``. The spine's placeable
  block is sized for the top's own logic at 30% against the 58% target, because every
  layout at 58% overflowed global routing at the block's south edge, where the pin wires
  arrive (specification, Outline at RTL freeze).
* The top's antenna check does not cover wires that end on a partition's gates, because
  the partition's abstract has no antenna figures, and a diode stands beside every such
  pin instead.
* Of the partition's 1,152 SRAM input diodes, 109 sit on the input side of fanout buffers
  that the repair after global routing inserts, so they no longer share a net with their
  pins. The kit's stricter antenna deck passes on those pins in S30, on the partition's
  GDS and on the assembled GDS, but nothing keeps a later route from marking them
  (README, Open items).
* DRC inside the partitions is judged at the partition's own sign-off, since they are
  black boxes at the top. The abutment with the two neighbours has not been checked,
  because no layout of them is in the repository.
* Flat timing was run at the slow and the fast corner only. The typical views come from
  the same data and were not judged. Flat timing judges no transition, so the slew at the
  top's merge registers, behind the partitions' merge outputs and the top's wires, was
  not measured with the joined parasitics. The top's sign-off reads those outputs
  through the partition's Liberty view and passed its slew check.
* The drop along the TopMetal2 stripes from their ends was not analysed, because
  sign-off holds the whole of every supply pin at the supply. Power gives an estimate.
* Neither crosstalk nor dynamic IR drop was analysed. Timing uses 5% OCV derates, and
  the drop is the static one.
* The planted BIST fault covers 4 of the 16 SRAMs, one per partition, to keep
  gate-level runs short, and it is placed by instance name.
* The bench's ``testmode`` run covers capture with the synchronizer bypassed, not scan
  shift. Shift is checked on the final netlists by the project's scan check.
* The bench does not check ``scan_out``, nor ``out_data`` while ``out_valid`` is low,
  since the specification defines neither.
* The reset values of the partitions' gain sets cannot be observed, because every
  sweep's header loads its set before the sweep's beats use it.
