=========================
Mousebird-SSC integration
=========================

Mousebird-SSC is delivered as one hard block, ``ssc_top``, with its four partitions
``ssc_part`` and their 16 SRAMs inside. It is built in IHP SG13G2 on all seven metal
layers, Metal1 to TopMetal2, and runs on one clock, ``clk``, at 10.0 ns in the 100 MHz
grade or at 11.76 ns in the 85 MHz bin, on the same layout. Release 2.4 adds antenna
diodes at the partition's SRAMs and lays out both levels again, so every view of both
levels must be taken again. Its ports, pins, pin order, outline and the clock and supply
pins are release 2.3's. Both levels are signed off at both grades in the
clean run of release 2.4 (S30 and T32), whose figures stand in the README and in
runs/release_2_4.rst. The tables below still give the figures of release 2.3's clean run,
T30 (top) on S25 (partition), unless a row names another run. They have not been
brought up to date with release 2.4's run.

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

Sign-off's power run gives 194.1 mW for the whole block at the typical corner in the
bench workload at 100 MHz (T30, with each partition at its S25 figure of 46.4 mW), about
162 mA per rail at 1.2 V, and 165.1 mW at 85 MHz.

The static drop is limited to 3% per rail. The block's own grid takes 0.16% of it on
VDD (0.07% in the top and 0.09% in a partition) and 0.17% on VSS (0.06% and 0.10%) at
100 MHz. The analysis holds every supply pin at the ideal voltage, and the pins are the
whole stripes, so the drop along a stripe from its ends is not in these figures. A
stripe is about 11.3 ohm from end to end (0.0145 ohm per square over 3,751.68 by
4.8 um). If the 162 mA is shared evenly over the 73 stripes of a rail and each stripe is
fed from both ends, the middle of the die sees about 3.1 mV (0.26%) more. That is an
estimate, not an analysis. A chip that holds the whole path from its supply to the cells
to 3% then has about 2.5% left for its own grid on each rail.

Clock
=====

``clk`` enters at the middle of the south edge, on the seam between the two neighbours,
and the chip must reach it on TopMetal1. The block's constraints put no source latency
on ``clk``. They time the block from its pin and count the port delays from the mean
clock arrival at the block's registers. The chip's tree should therefore clock the
neighbours' registers when the block's registers see ``clk``. Flat timing of T30 on S25,
with joined parasitics, gives the figures below over all 8,923 flip-flops. The
partition's registers arrive 1.730 ns after its own ``clk`` pin on average at the slow
corner (measured on S25 when its views were written).

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure, T30 flat
     - Slow
     - Fast
   * - Arrival at the four partition taps
     - 0.717 ns
     - 0.309 ns
   * - Insertion, ``clk`` pin to the latest flip-flop
     - 2.671 ns
     - 1.168 ns
   * - Spread over all flip-flops
     - 0.259 ns
     - 0.119 ns

The specification allows at most 5.1 ns of insertion and 0.8 ns of spread. The tree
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
been low at one rising edge and at least one rising edge before ``rst_n`` rises again.
A BIST run starts at the release of ``rst_n`` and needs no other input. ``in_ready`` and
``out_valid`` stay low throughout. ``bist_done`` is registered high at edge 20,487,
204.9 us after the release at 10.0 ns (240.9 us at 11.76 ns), together with ``bist_fail``, and both hold until the next
reset. ``bist_fail`` is valid only while ``bist_done`` is high. The reset that ends the
run, with ``bist_mode`` back at 0, clears the history as usual.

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

A full load therefore takes 1,005 shift cycles. The chain lengths are those of the
flow's scan reports of S25 and T30, spare flops included.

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

Release 2.4 places, routes and repairs both levels again, so integration takes again
every file above. Release 2.2 did the same, and release 2.3 changed only the top's ECO, so against
2.2 the top's files are new: its GDS and the assembled one, its LEF (pins and outline
unchanged), its Liberty views at all three corners, its netlist and SPEF, and the flat
reports. The partition's files of S25 are S24's: the LEF, the Liberty views and the
netlist are the same bytes, and the GDS and the SPEF differ only in their date stamps
(the same geometry in a comparison by KLayout, one SPEF line). The SDC views come in one set for each grade,
``sdc/100mhz/`` at 10.0 ns in ``func`` and ``bist`` and ``sdc/85mhz/`` at 11.76 ns, the
period that ``signoff/ssc_top.toml`` signs off. Both sets are written on the same
netlists, because the grades share one layout. The block's Liberty views and the flat
reports are timed with the Liberty files that sign-off reads, the flow platform's copies
of the cell views (release 0.1.3) and the kit's SRAM views. Their parasitics are one SPEF
of the whole block per corner, which ``flow/views/join_spef.py`` joins from the two
levels' extraction, so that a net across a partition pin carries its wire on both sides
of the pin. Flat timing that reads each level's SPEF with its instance path instead
(``read_spef -path``) leaves these nets with no wire at all in OpenSTA, the partitions'
clock feeds included.

The kit's own later cell release, 0.1.4, reads long paths of small gates about 2.5%
slower, since it widens every input pin's capacitance range by about 10% either side.
``reports/library_margin.txt`` gives the worst setup slack of each level with it at the
slow corner, in ``func`` and ``bist`` at both periods. It is a figure for planning a
move to that release, not a check, and a negative one does not fail ``make views``. On
the clean run's data (S25, T30):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level
     - 10.0 ns, sign-off
     - 10.0 ns, 0.1.4
     - 11.76 ns, sign-off
     - 11.76 ns, 0.1.4
   * - ``ssc_part`` alone
     - +0.243 ns
     - +0.131 ns
     - +1.534 ns
     - +1.513 ns
   * - ``ssc_top`` flat
     - +0.058 ns
     - -0.170 ns
     - +1.818 ns
     - +1.590 ns

The block's worst path is the top's own, from ``u_input_stage`` to ``u_bearing_map``,
about 30 stages of small gates. With 0.1.4 it misses by 0.170 ns at 10 ns on two
endpoints, and a move to that release would have to recover it. Its slack in sign-off
moves with the top's placement (+0.244, +0.158 and +0.058 ns in T27, T28 and T29; T30
is T29's placement).

The Liberty views give one delay per arc, taken from the late paths, so they overstate
the earliest outputs. In T9 a merge output left a partition 0.55 ns before its view's
figure. Hold at the block's ports should therefore be judged on the netlists and SPEF,
not on the Liberty views alone.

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
period is 50 ns. Flat timing of T30 on S25 at 10 ns, with joined parasitics, gives these
worst slacks per interface over all four partitions
(``build/views/reports/crossings_summary.txt`` of the clean run):

.. list-table::
   :header-rows: 1
   :widths: 30 14 18 18 20

   * - Interface
     - Mode
     - Setup, slow (ns)
     - Hold, slow (ns)
     - Hold, fast (ns)
   * - deal, top to partition
     - func
     - +5.793
     - +1.139
     - +0.350
   * - ``dl_ready``, partition to top
     - func
     - +3.873
     - +3.287
     - +1.157
   * - ``xv_``, partition to partition
     - func
     - +4.160
     - +2.346
     - +0.814
   * - ``xa_``, partition to partition
     - func
     - +4.449
     - +2.770
     - +0.982
   * - ``xa_in`` from the seam registers
     - func
     - +6.231
     - +1.935
     - +0.605
   * - merge, partition to top
     - func
     - +6.096
     - +0.777
     - +0.278
   * - BIST command, top to partition
     - bist
     - +5.465
     - +1.416
     - +0.459
   * - ``bist_fail``, partition to top
     - bist
     - +5.315
     - +2.503
     - +0.862
   * - ``scan_in``, top to partition
     - shift
     - +42.091
     - +1.165
     - +0.406
   * - ``scan_out``, partition to top
     - shift
     - +41.978
     - +1.138
     - +0.401
   * - ``rst_n``, top to partition
     - func
     - +5.804
     - +1.520
     - +0.511

The joined parasitics put the top's wires on the partitions' outputs. The merge outputs'
buffers were sized for the 25 fF of the partition's constraints and drive up to
0.21 pF, and the merge keeps the least hold slack at the fast corner.

The table that follows is release 1.0's, from T13 on S7 at 11.76 ns, and is kept for comparison.

The slacks below are from flat timing of the clean run, T13 on S7 (the view set's
crossing report). Both final netlists were linked and
each level's SPEF read with its instance path, one mode and one corner a session, and
each row is the worst path through that interface's pins of all four partitions. BIST is
taken from the bist mode and scan from the shift mode, the rest from func.

.. list-table::
   :header-rows: 1
   :widths: 14 26 7 9 9 11 11 13

   * - Interface
     - Ports
     - Dir
     - Inside (ns)
     - Left to the top (ns)
     - Setup, slow (ns)
     - Hold, slow (ns)
     - Hold, fast (ns)
   * - deal
     - ``dl_valid``, ``dl_type``, ``dl_data``
     - in
     - 5.41
     - 6.00
     - +7.731
     - +0.949
     - +0.195
   * - deal
     - ``dl_ready``
     - out
     - 4.91
     - 6.50
     - +7.174
     - +2.167
     - +0.834
   * - exchange
     - ``xv_in``
     - in
     - 5.41
     - 6.00
     - +5.544
     - +1.845
     - +0.622
   * - exchange
     - ``xv_out``
     - out
     - 4.91
     - 6.50
     - +5.544
     - +1.845
     - +0.622
   * - exchange
     - ``xa_in``
     - in
     - 5.41
     - 6.00
     - +6.066
     - +1.602
     - +0.466
   * - exchange
     - ``xa_out``
     - out
     - 4.91
     - 6.50
     - +6.066
     - +2.678
     - +0.917
   * - merge
     - ``mg_valid``, ``mg_data``
     - out
     - 4.91
     - 6.50
     - +7.286
     - +0.314
     - +0.143
   * - BIST
     - ``bist_en``, ``bist_men``, ``bist_wen``, ``bist_addr``, ``bist_value``
     - in
     - 5.41
     - 6.00
     - +7.643
     - +1.181
     - +0.344
   * - BIST
     - ``bist_fail``
     - out
     - 4.91
     - 6.50
     - +7.801
     - +2.017
     - +0.702
   * - scan
     - ``scan_en``, ``scan_in``
     - in
     - 43.65
     - 6.00
     - +41.754
     - +1.256
     - +0.395
   * - scan
     - ``scan_out``
     - out
     - 43.15
     - 6.50
     - +40.772
     - +1.843
     - +0.697
   * - reset
     - ``rst_n``
     - in
     - 5.41
     - 6.00
     - +6.619
     - +2.080
     - +0.696
   * - strap
     - ``lower_on_xv``
     - in
     - 5.41
     - 6.00
     - not timed
     - not timed
     - not timed

The reset row is a recovery and a removal check. The strap is tied at the top, so no
path reaches it. The ``xa_out`` pins of ``u_part0`` and ``u_part3`` are open.

Sessions on T11 and S5 split the worst setup path of each interface at the partition pin,
against the partition's mean register clock arrival at the slow corner. The last column
is the arrival at the pin on the path with the least hold slack, at the fast corner,
after the partition's early mean register arrival.

.. list-table::
   :header-rows: 1
   :widths: 22 8 18 18 34

   * - Interface
     - Dir
     - Inside (ns)
     - Outside (ns)
     - At the pin for hold, fast (ns)
   * - deal
     - in
     - 2.70 of 5.41
     - 1.26 of 6.00
     - 0.147
   * - deal
     - out
     - 1.63 of 4.91
     - 2.42 of 6.50
     - 0.543
   * - exchange ``xv_``
     - in
     - 2.01 of 5.41
     - 3.70 of 6.00
     - 0.303
   * - exchange ``xv_``
     - out
     - 3.69 of 4.91
     - 2.02 of 6.50
     - 0.311
   * - exchange ``xa_``
     - in
     - 1.60 of 5.41
     - 3.73 of 6.00
     - 0.218
   * - exchange ``xa_``
     - out
     - 3.73 of 4.91
     - 1.60 of 6.50
     - 0.623
   * - merge
     - out
     - 2.14 of 4.91
     - 1.89 of 6.50
     - 0.161
   * - BIST
     - in
     - 1.60 of 5.41
     - 2.22 of 6.00
     - 0.321
   * - BIST
     - out
     - 0.67 of 4.91
     - 2.84 of 6.50
     - 0.222
   * - scan, shift
     - in
     - 1.40 of 43.65
     - 6.34 of 6.00
     - 0.190
   * - scan, shift
     - out
     - 1.75 of 43.15
     - 7.03 of 6.50
     - 0.525
   * - reset
     - in
     - 2.86 of 5.41
     - 1.54 of 6.00
     - 0.407

The setup budgets are looser than every functional crossing needs. No path uses more
than 3.73 ns on either side of a pin, against 4.91 to 6.50 ns. The exchange outputs come
nearest, with 3.69 and 3.73 ns of their 4.91 ns spent inside the partition, while the
inputs from the top's registers (deal, BIST, reset) reach the pins 1.26 to 2.22 ns after
the partition's mean register clock.

Scan is the one interface whose budget is tighter than the top's side needs. The top's
own port budgets (4.7 ns in, 5.9 ns out) lie outside the block, and the wires run from
the south edge, so ``scan_in`` reaches the partition 6.34 ns after its mean register
clock and ``scan_out`` needs 7.03 ns beyond the pin. This costs nothing at the shift
period, where the partition uses 1.40 and 1.75 ns and the chains keep over 40 ns.

The hold budgets of 0 ns are conservative at the inputs. Every input arrives at least
0.147 ns (deal, fast corner) after the partition's mean register clock, so part of the
delay the partition's own repair put behind its input pins is not needed. For example
``u_part1`` has a 0.96 ns ``sg13g2_dlygate4sd3_1`` right behind ``dl_valid``. The setup
margin covers it. Only at the merge does the hold budget match the need. ``mg_data``
changes 0.161 ns after the partition's mean register clock at the fast corner and the
merge register keeps 0.107 ns (T11 on S5; 0.143 ns in T13), so it needs about 0.05 ns, which is what the 0.05 ns hold
uncertainty of the partition's budget guarantees. The merge has the least hold slack of
any crossing.

In shift ``rst_n`` reaches the partitions' registers straight from the pin through the
top's reset tree, as a clocked input at the 50 ns test clock. Flat timing of T16 puts no
reset path among the worst in shift, whose setup slack is 38.930 ns at the slow corner.

Not checked
===========

* The top's utilization target stays open in ``signoff/pending``. The top's own logic
  fills 30% of the spine's placeable block against the 58% target, because every layout
  at 58% overflowed global routing at the block's south edge, where the pin wires arrive.
* The top's antenna check does not cover wires that end on a partition's gates, because
  the partition's abstract has no antenna figures, and a diode stands beside every such
  pin instead. The kit's stricter antenna deck marks four SRAM input pins inside the
  partition in the assembled GDS of T30 (README, Open items).
* DRC inside the partitions is judged at the partition's own sign-off, since they are
  black boxes at the top. The abutment with the two neighbours has not been checked,
  because no layout of them is in the repository.
* Flat timing was run at the slow and the fast corner only. The typical views come from
  the same data and were not judged. Flat timing judges no transition. With the joined
  parasitics the merge outputs' buffers, sized for the partition's 25 fF, drive up to
  0.21 pF, and the slew at the top's merge registers reaches about 1.35 ns (S21 and T26).
  The top's sign-off reads them through the partition's Liberty view and passed its slew
  check.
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
