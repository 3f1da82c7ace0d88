===========================
Mousebird-SSC specification
===========================

Mousebird-SSC is the scan-to-scan correlator of the marine radar processor. It
integrates detected video over antenna scans so that targets hold steady in sea
clutter. Each sweep arrives from the sweep buffer as 128-bit valid/ready beats of
sixteen 8-bit range cells and is mapped to one of 512 heading-stabilized bins. Every
cell is interpolated to the bin bearing, classified over an eight-cell range window
and folded into its 8-bit history by an attack-decay filter whose gains follow the
class. The history covers 512 bins by 512 cells and is held in 16 SRAMs, and the
updated history leaves as 144-bit valid-only beats to the scan converter. The block is built in IHP SG13G2 and
runs on one clock, ``clk``, in two speed grades on one layout: 100 MHz (10.0 ns) and the
85 MHz (11.76 ns) that the specification first asked for.

Speed grades
============

One layout serves both grades. It is built and repaired at 10.0 ns and then judged
twice, at 10.0 ns by the 100 MHz configurations and at 11.76 ns by the 85 MHz ones.
Everything else is the same in both grades: function, ports, pins and their order, the
outline, the corners, 5% OCV, 0.35 ns and 0.05 ns of uncertainty, the input delay of
4.7 ns and the output delay of 5.9 ns (set by the neighbours, not by the clock), scan
shift at 50 ns and every count of cycles in this specification. The grade files
(``constraints/grades``) set the period and the partition's port budgets, and every mode's
SDC of both levels reads the one that ``GRADE`` names.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 100 MHz
     - 85 MHz
   * - ``func`` and ``bist`` period
     - 10.0 ns
     - 11.76 ns
   * - partition input budget, outside the partition
     - 5.1 ns
     - 6.0 ns
   * - partition output budget, outside the partition
     - 5.5 ns
     - 6.5 ns
   * - exchange inputs (``xv_in``, ``xa_in``), outside
     - 5.5 ns
     - 6.0 ns
   * - exchange outputs (``xv_out``, ``xa_out``), outside
     - 5.1 ns
     - 6.5 ns
   * - input pin to first register (top)
     - 10.0 - 4.7 - 0.35 = 4.95 ns
     - 11.76 - 4.7 - 0.35 = 6.71 ns
   * - last register to output pin (top)
     - 10.0 - 5.9 - 0.35 = 3.75 ns
     - 11.76 - 5.9 - 0.35 = 5.51 ns
   * - ``rst_n`` pin to the synchronizer (``func``, ``bist``)
     - 10.0 - 4.7 = 5.3 ns
     - 11.76 - 4.7 = 7.06 ns
   * - sign-off configurations
     - ``ssc_part_100mhz``, ``ssc_top_100mhz``
     - ``ssc_part``, ``ssc_top``

The partition budgets keep the share of the period that each side of a pin had at
85 MHz, 51% outside an input and 55% outside an output. The exchange runs from the deal
input register across the partition to pins at both ends of its inner edge, and from
those pins to capture flops beside them, so at 100 MHz the sending partition keeps the
larger share and the crossing keeps the same total (runs S11 and S12 missed ``xv_out`` by
up to 0.17 ns with 5.5 ns outside). The scan and reset pins run
straight through the top to its own pins in test, so they keep 6.0 ns and 6.5 ns in both
grades (review R40).

Structure
=========

The block is hardened in two levels. The top, ``ssc_top``, holds the input stage and
packet parser, the bearing map, the deal to the partitions with its two seam
registers, the merge and output register, the memory BIST controller and the reset
synchronizer. Four identical partitions, ``ssc_part``, do the per-cell work.
Partition k holds range cells 4k to 4k+3 of every beat, so the range neighbours form
the chain 0, 1, 2, 3.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Instance
     - Position
     - Contents
   * - ``u_part0``
     - south-west
     - cells 0 to 3 of every beat
   * - ``u_part1``
     - north-west
     - cells 4 to 7
   * - ``u_part2``
     - north-east
     - cells 8 to 11
   * - ``u_part3``
     - south-east
     - cells 12 to 15

Each partition contains the deal input and neighbour exchange (``ssc_deal_in``), the
previous-sweep store (``ssc_sweep_store``), interpolation (``ssc_interp``),
classification (``ssc_classify``), the history controller with the bank port
multiplexers, capture flops, merge and forwarding (``ssc_hist_ctrl``), the in-flight
table (``ssc_inflight``), the filter (``ssc_filter``), the BIST adapter
(``ssc_bist_port``) and four SRAM wrappers ``ssc_sram_2048x64`` (``u_bank0`` to
``u_bank3``). The parameter ``INFLIGHT_ENTRIES`` sizes the in-flight table. It may be
set from 4 to 8 and is 4, the smallest setting that holds the table's peak of three
entries (see In-flight table and bank schedule).

Normal operation
================

Input packets
-------------

A packet starts with a header beat whose bits [127:124] give its type. The parser
finds headers by counting the data beats that each sweep header announces.

.. include:: input_packets.inc

Bearing map
-----------

For each sweep header the top forms the stabilized bearing, its bin and its fraction::

   stab = (bearing + heading) mod 2^16
   bin  = stab[15:7]     (0 to 511)
   frac = stab[6:0]

The previous sweep is the last sweep header accepted since reset. The top keeps its
``stab``, bin and range scale together with a flag that says whether one exists. The
bearing step is ``step = stab - prev_stab``, read as a 16-bit two's-complement number.

Interpolation weight
--------------------

Every cell is interpolated between the previous sweep and the current one to the
bearing of the bin's lower edge. That edge lies ``frac`` below the current bearing, so
the weight of the previous sweep is the fraction over the bearing step, clamped to
one. In units of 1/128::

   w = 128                          if step <= frac
   w = floor(frac * 128 / step)     otherwise (0 to 127)

Interpolation is used only when all of the following hold. In every other case
``w = 0`` and the current cell is used unchanged.

* A previous sweep exists since reset.
* Its range scale equals the current one.
* ``step > 0``.
* ``bin`` differs from ``prev_bin``.

Note that the clamp never acts while these conditions hold, because
``0 < step <= frac`` puts the previous sweep in the same bin. It is kept so that the
divider output has a defined range.

Example. The previous sweep was at ``stab = 0x31F0`` (bin 99, frac 112) and the
current one is at ``0x3210`` (bin 100, frac 16), on the same range scale. The step is
32, larger than frac, so ``w = floor(16 * 128 / 32) = 64`` and the bin edge lies
halfway between the two sweeps. A cell with ``cur = 90`` and ``prev = 30`` becomes
``x = 90 + ((64 * (30 - 90) + 64) >>> 7) = 90 + (-3776 >>> 7) = 60``, the mean.
Weighting by the fraction alone would have moved it only one eighth of the way.

Interpolation
-------------

Each cell becomes::

   x = cur + ((w * (prev - cur) + 64) >>> 7)

where ``prev`` is the raw cell at the same beat index and range position in the
previous sweep and ``>>>`` is an arithmetic shift (floor). The result lies between
``cur`` and ``prev``, so no clamp is needed. The top computes ``w`` once per sweep and
deals it with every data beat.

Each partition keeps the previous sweep's raw cells in flops, 32 rows of its four
cells (1,024 flops, one clock gate per row). Beat n of every sweep reads row n and
then overwrites it with its own raw cells. Rows at and beyond N keep older data,
which is never used because a change of range scale turns interpolation off.

Classification
--------------

Classification works on raw cells, not interpolated ones, so that the window at a
beat boundary can be formed without waiting for a neighbour's interpolation. For
partition k the window is ``W = [L0, L1, c0, c1, c2, c3, U0, U1]``. Here c0 to c3
are cells 4k to 4k+3 of the beat, L0 and L1 are cells 4k-2 and 4k-1, and U0 and U1
are cells 4k+4 and 4k+5. Partitions 1 and 2, and the inner sides of partitions 0 and
3, take these cells from the neighbour partition of the same beat. At the two outer
seams the cells belong to other beats and come from the top's seam registers.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Cells
     - Normal source
     - Fallback
   * - Partition 0, L0 and L1
     - Cells 14 and 15 of the previous data beat of the same sweep.
     - At beat index 0, cells 0 and 1 of the current beat.
   * - Partition 3, U0 and U1
     - Cells 0 and 1 of the next data beat of the same sweep, if that beat is
       accepted at most two cycles after the current one (``a_next - a_cur <= 2``).
     - Otherwise (a gap of two or more idle cycles, or the last beat of the sweep),
       cells 14 and 15 of the current beat.

The two-cycle rule follows from the fixed latency. A beat is dealt two cycles after
it is accepted, and the upper seam register is loaded at a+3, so the next beat must
have reached the input or look-ahead register by then. Partition 3's result therefore
depends on input timing at a gap, and the reference model takes every beat's
acceptance edge as input. Partition 0 has no such rule, because the lower seam
register keeps cells 14 and 15 of the last dealt beat until the next one.

With ``m = (sum of the 8 cells) >> 3`` and ``D = max - min`` of the 8 cells, the first
matching row gives the class. The class selects the gain pair, and the reset values
of the gains are listed with it.

.. list-table::
   :header-rows: 1
   :widths: 10 22 36 16 16

   * - Class
     - Condition
     - Meaning
     - Attack at reset
     - Decay at reset
   * - 0
     - m < 24
     - clear, low mean
     - 32
     - 64
   * - 1
     - D >= 96
     - target-like, large spread
     - 128
     - 32
   * - 2
     - D < 24
     - uniform sea clutter, small spread
     - 16
     - 96
   * - 3
     - otherwise
     - rough clutter
     - 48
     - 64

Filter
------

Each cell updates its stored history byte ``h`` with the interpolated cell ``x`` and
the gains ``(a, d)`` of its class::

   g  = a if x > h, else d
   p  = g * (x - h)               (signed)
   y  = h + ((p + 64) >>> 7)
   h' = y clamped to 0..255

Gains are unsigned Q1.7 (value/128, so 0 to 1.99). A gain above 128 overshoots,
which is why the clamp is needed. ``h'`` is written back to the history and is also
the output byte. The history is zero after the clear.

Example. A class 2 cell with the reset gains (a = 16, d = 96), ``h = 100`` and
``x = 37`` decays. ``p = 96 * (-63) = -6048`` and ``(p + 64) >>> 7 = -5984 >>> 7 = -47``,
the floor of -46.75, so ``h' = 53``. Division rounded toward zero would give 54.

Gains
-----

A configuration packet loads the top's pending gain set at the edge after its
acceptance. Each sweep header takes the pending set as the set of its sweep and deals it
to the partitions, so a sweep is filtered with the gains of the last configuration
packet accepted before its header and never with two sets. Until the first
configuration packet after a reset, the reset values above apply.

Each partition keeps one gain set of 64 bits, laid out as in the configuration packet,
and every header writes it. A header accepted at edge h is dealt at h+2, reaches the
partition's deal input register at h+3 and is written into the set at h+4. Filter stage
1 samples the gain pair of a beat's class at a+6. After a reset the set holds the same
reset values as the pending set, and it keeps its gains through the history clear and
BIST, when ``in_ready`` is low and no header reaches the partitions.

Release 1.1 kept two sets in each partition. A header wrote the set that its own sweep
would use, and every beat carried a set select to stage 1, so that beats of the previous
sweep still in the pipeline kept their gains. The second set is not needed, because
the pending set can change only between sweeps. A configuration-type beat inside a
sweep is data, so the gains change only between a sweep's last data beat, accepted at
L, and the next header at h.

* With no configuration packet between them, the header writes the gains that the set
  already holds, and the time of the write does not matter.
* Otherwise the packet takes a cycle of its own, so h >= L+2 and the write at h+4 comes
  at L+6 or later. Stage 1 samples the last beat at L+6, and a register that samples at
  the edge of a write sees the old value, so the last beat still reads the old gains.
  The first beat of the new sweep is accepted at h+1 or later and samples at h+7 or
  later, after the write.

One set therefore gives every beat the same gains as the two sets of release 1.1.

Example. The last data beat of a sweep is accepted at edge 100, a configuration packet
at 101 and the next header at 102. Stage 1 samples the last beat at 106, the edge at
which the set is written, so the beat is filtered with the old gains. The first beat of
the new sweep, accepted at 103, samples at 109 and reads the new ones. A write one edge
earlier would give the last beat the new gains, so this case (h = L+2) must be in the
testbench, and the configuration run contains it.

The argument holds only while headers and data beats take the same number of edges from
the deal input register to stage 1. A repeater stage on the deal delays both alike, but
a stage added to data beats alone would move the last beat's sample past the write.

History layout
--------------

Each partition holds its quarter of the history in four single-port 2048x64 SRAMs. A
64-bit word holds eight cells, which are the partition's four cells of two beats.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Word address, 13 bits
     - ``{bin[8:0], beat_index[4:1]}``
   * - Bank
     - ``beat_index[2:1]`` (``u_bank0`` to ``u_bank3``)
   * - Address inside the bank, 11 bits
     - ``{bin[8:0], beat_index[4:3]}``
   * - Byte lane of the partition's cell j
     - ``beat_index[0] * 4 + j``

Each beat reads its whole word and writes its own half, with 32 of the 64 mask bits
set. The two beats of a word therefore never overwrite each other's cells.

Output beats
------------

Every accepted data beat gives one output beat, exactly 10 cycles after its
acceptance. Headers, configuration packets and reserved beats give none. The output
stream has no back-pressure.

.. include:: output_beat.inc

Pipeline and latency
====================

Edges are counted from the acceptance edge a of a beat.

.. list-table::
   :header-rows: 1
   :widths: 10 70 20

   * - Edge
     - Register
     - Level
   * - a+0
     - input register (``in_data``, ``in_valid & in_ready``)
     - top
   * - a+1
     - parser and look-ahead register, bearing map stage 1
     - top
   * - a+2
     - deal register (``dl_*``)
     - top
   * - a+3
     - partition deal input, own cells onto ``xv_out`` and ``xa_out``, seam
       registers onto ``xa_in`` of ``u_part0`` and ``u_part3``
     - partition, top
   * - a+4
     - neighbour cells captured, previous-sweep row read, SRAM read sampled by the bank
     - partition
   * - a+5
     - interpolated cells x, class, SRAM data captured in flops beside each bank
     - partition
   * - a+6
     - filter stage 1: history h after the bank multiplexer and forwarding, gains
       selected by class
     - partition
   * - a+7
     - filter stage 2: result h', entry into the in-flight table
     - partition
   * - a+8
     - merge output register (``mg_valid``, ``mg_data``)
     - partition
   * - a+9
     - output register (``out_valid``, ``out_data``)
     - top

Ten registers lie in series. A beat accepted at edge a is in the output register
after edge a+9 and is sampled by the scan converter at edge a+10, so the latency from
input pins to output pins is 10 cycles for every data beat, against the limit of 12.
The latency budget left room for a second filter stage, and we use it from the start.
The bank multiplexer, forwarding and gain selection end in stage 1, and the
multiply, rounding and saturation fill stage 2. The recurrence below has room for
the extra stage. Two spare cycles remain for a repeater stage, should placed timing
to the far partitions ask for one.

The block never stalls. Once ``in_ready`` is high it stays high until the next reset,
so the input takes one beat per clock and a full sweep (header and 32 data beats)
takes 33 cycles. Every data beat leaves after exactly 10 cycles, and nothing in the
block can hold a beat back.

Recurrence and forwarding
=========================

The history update is a true recurrence, because each new value depends on the
stored one. Two updates of one cell come from two sweeps on the same bin, and between
the same beat index of two sweeps lie the other beats of the first sweep and at
least one header. With the shortest sweeps of 4 beats, one cell is therefore updated
at most once every 5 cycles. The two beats of one word can follow each other
directly, but they write different halves.

A result enters the in-flight table at a+7. The next update of the same cell is
accepted at b >= a+5 and merges its history in the cycle from b+5 to b+6, which is
three edges after the entry at the earliest. The result reaches that merge by one of
two routes.

* If the entry is written to its bank at an edge w before the later read
  (w < b+4), the SRAM returns the new value.
* Otherwise the read is sampled at w-1 or earlier and is merged by the cycle that ends
  at w+1. The entry is removed only at w+1, so the merge finds it.

A read and a write of one bank never share an edge, because reads have priority. At
the merge, each byte lane takes the newest table entry with the same bank, address
and half, and otherwise the captured SRAM word. An entry lives at most four edges
(see the next section) and a cell is updated at most once every five cycles, so at
most one entry can match a lane.

The tightest case is a run of 4-beat sweeps on one bin with no gaps. Headers are
accepted at edges 0, 5, 10 and 15, sweep A at 1 to 4, sweep B at 6 to 9, and so
on. Beats 0 and 1 use bank 0 and beats 2 and 3 bank 1, all at the same address.

.. list-table::
   :header-rows: 1
   :widths: 8 12 16 12 14 14 24

   * - Edge
     - Accepted
     - Read sampled
     - Enters table
     - Written
     - Removed
     - Held after the edge
   * - 5
     - H2
     - A0, bank 0
     -
     -
     -
     - none
   * - 6
     - B0
     - A1, bank 0
     -
     -
     -
     - none
   * - 7
     - B1
     - A2, bank 1
     -
     -
     -
     - none
   * - 8
     - B2
     - A3, bank 1
     - A0
     -
     -
     - A0
   * - 9
     - B3
     -
     - A1
     - A0
     -
     - A0, A1
   * - 10
     - H3
     - B0, bank 0
     - A2
     -
     - A0
     - A1, A2
   * - 11
     - C0
     - B1, bank 0
     - A3
     - A2
     -
     - A1, A2, A3
   * - 12
     - C1
     - B2, bank 1
     -
     - A1
     - A2
     - A1, A3
   * - 13
     - C2
     - B3, bank 1
     - B0
     -
     - A1
     - A3, B0
   * - 14
     - C3
     -
     - B1
     - A3, B0
     -
     - A3, B0, B1
   * - 15
     - H4
     - C0, bank 0
     - B2
     -
     - A3, B0
     - B1, B2
   * - 16
     - D0
     - C1, bank 0
     - B3
     - B2
     -
     - B1, B2, B3
   * - 17
     - D1
     - C2, bank 1
     -
     - B1
     - B2
     - B1, B3

B0 updates the same cells as A0, five cycles later. B0 is read at edge 10, after A0
was written at 9, so the SRAM returns A0's result. A1 is ready at 10 but bank 0 is
read at 10 and 11 by B0 and B1, so A1 is written only at 12. B1 is read at 11, misses
that write, and merges in the cycle from 12 to 13, where it takes A1's bytes from the
table. A1 is removed at 13, the first edge at which no read can still miss it. The
pattern repeats every five edges with at most three entries held.

In-flight table and bank schedule
=================================

Each partition schedules its banks with these rules.

* Every data beat's result (bank, 11-bit address, half and 32 data bits) enters the
  table at a+7.
* The beat's read is sampled by its bank at a+4. Reads always have priority.
* An entry is written at the first edge w >= a+8 at which its bank has no read and
  no older pending entry of that bank is written. Each bank takes one write per edge,
  and the banks work independently.
* An entry is removed at w+1.

An entry is counted as held after every edge from a+7 to w, and a slot freed at an
edge can take the entry that arrives at the same edge. From the rules we derive the
peak in three steps.

Reads of one bank come in pairs. The two beats of a word (indices 2m and 2m+1) read
the same bank. The next read of that bank comes at least four edges after the second
of the pair, because at least three other slots lie between. Within a sweep the next
read is beat 2m+8, and across a sweep boundary the rest of the sweep, a header and
the first beats of the next sweep come first. Gaps only push reads further apart. A
bank is therefore never read on more than two consecutive edges.

A write waits at most two edges. An entry is ready at a+8, four edges after its own
read. The first entry of a pair can be held back only by the second read of its own
pair, so it is written at most one edge late and always before its partner is ready.
The previous pair of the bank was written at most six edges after its last read, and
so before the current pair's first entry is ready. Only reads can then hold an entry
back, and with at most two consecutive read edges every entry is written by a+10.

The peak is three entries. An entry is held for at most four edges (a+7 to a+10),
and one beat is accepted per edge, so after edge e at most the entries of the beats
accepted at e-10 to e-7 can be held. Four is never reached. It would need the beat
accepted at e-10 to wait two edges, for reads of its bank at e-2 and e-1 by the beats
accepted at e-6 and e-5, and the beat accepted at e-9 to wait at least one edge. That
beat cannot use the same bank, because its read at e-5 would pair with the read at
e-6, and the reads at e-2 and e-1 would then follow only three edges later. On any
other bank it is ready at e-1, where the only read belongs to the first bank, so it
is written at e-1 and removed at e. The same-bin case above reaches three after edges
11, 14 and 16.

In a full 32-beat sweep a bank sees a pair of reads every eight edges, the pair's two
results are written four edges after their reads without waiting, and two entries
are held. The exhaustive search in ``model/occupancy.py`` applies the same rules and
the same count to every input pattern, and it reports a peak of 3 held entries and a
longest wait of two edges (``make model-test``). Counted with a slot that becomes free only
one edge after the removal, the peak is 4 entries, still within the smallest
setting.

The table is therefore built at that smallest setting, 4 entries. A result takes the
lowest free slot, so with at most three entries held slot 3 is never written. It stays,
because no setting below 4 is accepted. ``make model-test`` fails when the default of
``INFLIGHT_ENTRIES`` in ``rtl/ssc_part.sv`` is above the smallest accepted setting that
holds the searched peak.

No table-full stall is needed. Every setting of ``INFLIGHT_ENTRIES`` from 4 to 8 is
above the peak, so a result always finds a free slot, and the RTL asserts in
simulation that a result never meets a full table. A stall could not work here
anyway. Every accepted beat is dealt exactly two cycles later, so by the time a full
table could lower ``dl_ready`` and the top could close ``in_ready``, up to six more
results from beats already accepted would still reach the table, and holding them
would break the fixed latency. ``dl_ready`` therefore means only that the history
clear is done.

Reset and history clear
=======================

The block has one clock domain and one reset, ``rst_n``, so this is the only reset to
specify and test. ``rst_n`` is asynchronous and active low. It is asserted
asynchronously and released through a two-flop synchronizer in the top
(``ssc_reset_sync``), which is bypassed when ``test_mode = 1``. The synchronized reset
drives every register of the top and the ``rst_n`` port of each partition.
``rst_n`` must be held low for at least two rising edges of ``clk``. The assertion
clears every register that has a reset at once, without waiting for a clock, so two
edges are enough for every pipeline stage and for the input handshake.

A reset alone does the following.

* All pipeline contents are discarded. Beats in flight give no output, and
  ``out_valid`` falls at once.
* The parser expects a header.
* The pending and active gains return to their reset values.
* The previous-sweep flag is cleared, so the first sweep after reset is not
  interpolated.
* The history is cleared to zero by the clear that follows the release.

The previous-sweep store and the datapath registers without reset keep stale
contents, which are never used.

Data beats carry no type, so the block cannot find a packet boundary by itself. The
sweep buffer must restart at a packet boundary together with ``rst_n``, and the first
beat accepted after the reset is taken as a header.

Edges are counted from the first rising edge at which ``rst_n`` is sampled high, as
edge 1.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Event
   * - 1
     - first edge with ``rst_n`` sampled high
   * - 2
     - synchronizer output rises after this edge
   * - 3
     - the clear of each partition is armed
   * - 4 to 2,051
     - each partition writes zeros to addresses 0 to 2,047 of all four banks at
       once, one address per edge, through the clear input of each bank's port
       multiplexer
   * - 2,051
     - ``dl_ready`` of every partition registered high
   * - 2,052
     - ``in_ready`` registered high
   * - 2,053
     - first edge at which a transfer can be accepted

``in_ready`` is low from the assertion of ``rst_n`` until edge 2,052, so no transfer is
accepted while the block is in reset or clearing. A beat held on the input with
``in_valid`` high during that time is accepted at edge 2,053. The clear is armed by a
register rather than by ``rst_n`` itself, so that no path runs from the reset pin to the
bank pins. A new reset during the
clear starts the count again.

With ``test_mode = 1`` the synchronized reset follows ``rst_n``, so every event from
edge 3 on comes two edges earlier. ``in_ready`` is registered high at edge 2,050 and the
first transfer is accepted at edge 2,051. The events of Memory BIST move in the same
way, and ``bist_done`` is registered high at edge 20,485.

Reset timing by mode
--------------------

How ``rst_n`` moves against ``clk`` depends on ``test_mode``, and the constraints of
each mode say exactly that. In every mode the input delay is the port budget of the
mode in the locked limits, 4.7 ns at most and 0 at least.

.. list-table::
   :header-rows: 1
   :widths: 14 30 30 26

   * - Mode
     - How ``rst_n`` moves
     - Constraint
     - Bound
   * - ``func``, ``bist`` (``test_mode = 0``)
     - asserted at any time, asynchronously, and released at any time and retimed by the
       two-flop synchronizer, whose output resets every other register
     - input delay from the ideal clock edge, ``set_max_delay -ignore_clock_latency``
       of one period, no removal check (``set_false_path -hold``)
     - pin to the synchronizer's reset pins within one period less 4.7 ns (5.3 ns at
       100 MHz, 7.06 ns at 85 MHz), latency left out at both ends
   * - ``shift`` (``test_mode = 1``)
     - driven by the tester at the 50 ns test clock, like any other input, with the
       synchronizer bypassed
     - a clocked input, its delay counted from the mean register arrival like every
       other port, recovery and removal checked at every reset pin
     - 50 - 4.7 - 0.35 = 44.95 ns for the pin, the reset tree and the clock skew;
       removal with the 50 ps hold uncertainty

In ``func`` and ``bist`` the synchronizer's output is an ordinary register output, and
the partitions' ``rst_n`` is timed against the partition's 6.0 ns budget for the pins
that run through the top in test. The release through the synchronizer is
what the ``reset`` crossing of sign-off checks. A release close to a clock edge can
leave the first stage metastable for one cycle, which the second stage resolves, and
that is why the removal check is false there. The flow times every mode at the
functional period of the build, with ``rst_n`` as a clocked input, so the reset tree is
built and repaired against 10.0 - 4.7 - 0.35 = 4.95 ns, which is stricter than shift.

The reset net of each level is built as a tree before repair
(``flow/common/reset_tree.tcl``). It takes the sinks of the net (the partition's rst_n
input buffer drives 179 flops with a reset, and the top's synchronizer mux drives 109
flops and the four partitions' ``rst_n`` pins), groups them by eight, the library's
fanout limit, by median bisection, and puts a ``sg13g2_buf_4`` at each group, a
``sg13g2_buf_8`` at each group of groups and a ``sg13g2_buf_16`` at the root beside the
driver. Each partition pin gets a leg of its own from the top's root, with a
``sg13g2_buf_8`` at the pin and a repeater every 500 um. The tree is held to a
transition of 0.4 ns at every reset pin, by the builder on placement estimates and by
``make part-clock`` and ``make top-clock`` on the extracted layout at both corners. The
other flops have their reset pin tied high (every flop of the kit has one).

Memory BIST
===========

``bist_mode`` is static. It may change only while ``rst_n`` is low, after ``rst_n``
has been low at one rising edge of ``clk`` and at least one rising edge before
``rst_n`` rises again. The banks are idle on the edges on either side of the change,
which the macro needs around a change of ``A_BIST_EN``. With
``bist_mode = 1``, ``in_ready`` and ``out_valid`` stay low the whole time and no clear
runs. After the synchronizer releases, ``ssc_mbist_ctrl`` runs March C- on all 16
SRAMs in parallel through the macros' BIST ports, one operation per cycle::

   up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); down(r0)

Here 0 means all 64 bits low and 1 all 64 bits high, always with the full bit mask,
and up and down run over addresses 0 to 2,047. That is 10 operations per address and
20,480 in all. A command registered by the top at edge t is registered on entry to
the partition at t+1 and sampled by the macro at t+2. Its read data is captured at
t+3 in the same flops as functional reads and compared with the delayed expected bit
at t+4. Each partition keeps a sticky fail flag per bank.

The commands are registered at edges 3 to 20,482 and the last compare lands at edge
20,486 (counted as for the clear). ``bist_done`` is registered high at edge 20,487,
together with ``bist_fail``, and then stays high.
``bist_fail`` is valid while ``bist_done`` is high and is the OR of the 16 flags.
Both are low when ``bist_mode = 0``. The reset that ends a BIST run, with
``bist_mode`` back at 0, clears the history as usual.

Modes and test
==============

The three modes are set on the pins by case analysis.

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 14 18 30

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
     - March C- at speed
   * - shift
     - 1
     - 1
     - 0
     - 50 ns
     - scan shift

Every flop is a scan flop. There are ten chains. Chains 0 to 7 are in the partitions,
chains 2k and 2k+1 in ``u_partk``, and chains 8 and 9 are in the top. No chain crosses
a level boundary, so no lockup latch is needed. The flow stitches the chains by
location, so in RTL ``scan_out`` is tied low and ``scan_in`` is unread. No chain ends
on the first stage of the reset synchronizer.

Register clock gates are ``sg13g2_slgcp_1`` cells behind ``ssc_clock_gate``, with the
test enable on ``scan_en`` so that they are open in shift. In ``ssc_sram_2048x64`` one
gate drives both ``A_CLK`` and ``A_BIST_CLK``, with enable ``~scan_en`` and the test
enable tied low. It closes in shift, so the SRAMs are idle and untimed there. It stays
open in bist, because the kit's Liberty has its clock-to-output arc from ``A_CLK``
only, and ``A_CLK`` must be live for the BIST read to be timed. The macros' BIST
inputs are ANDed with ``bist_en`` and ``A_BIST_EN`` follows ``bist_en``, so these pins
are constant and untimed in func. ``A_DLY`` is tied to 1.

Floorplan
=========

Partition
---------

Each partition is hardened in its own frame, with its inner edge to the east. The
SRAM is 784.48 by 626.7 um, with every signal pin on its lower edge in Metal2 and its
supply pins on Metal4. The four SRAMs form a 2 by 2 block on the outer (west) side.
The lower pair is placed MX so that its pins face up, and the upper pair R0 so that
its pins face down. All pins then face a horizontal band of logic between the pairs,
which holds the bank interface with the capture flops against each bank's pin edge,
the in-flight table and the filter. A column of logic along the inner edge holds the
deal input, the previous-sweep store, interpolation and classification. Every bank
carries the same traffic, so the four banks may take the four sites in any order.

The partition pins are on the inner edge, on Metal3 and Metal5. The deal, merge,
``xv_``, BIST and scan pins are near the north end, the ``xa_`` pins near the south
end and the clock pin in the middle. Partitions route on Metal1 to Metal5.

The first estimate of the frame is 1,890 by 1,415 um. Across, it holds two SRAM
widths (1,568.96 um), the 300 um column and about 21 um of halos. Up, it holds two
SRAM heights (1,253.4 um), the 150 um band and about 12 um of halos. The band and
column then give about 0.66 mm² of placeable area (1,569 by 150 um plus 300 by
1,415 um), which holds 0.34 mm² of cells at 52%.

Top
---

The partitions sit 2 by 2, mirrored about the two centre lines: ``u_part0`` R0,
``u_part1`` MX, ``u_part2`` R180 and ``u_part3`` MY. Every inner edge then faces a
vertical spine of top logic, which holds all of the top's cells. The deal and merge
pins of all four partitions meet near the die centre. The ``xv_`` pins of ``u_part0``
and ``u_part1``, and those of ``u_part2`` and ``u_part3``, face each other across the
20 um plain channel between the rows (plain channels are at most 30 um). The ``xa_``
pins of ``u_part1`` and ``u_part2`` face each other across the north end of the spine.
The ``xa_`` inputs of ``u_part0`` and ``u_part3`` come from the top's seam registers,
and their ``xa_`` outputs are left open. A routing channel along the south edge,
under the south partitions, carries the pin wires to the spine. The top routes on all
seven layers.

All signal pins are on the south edge, where the sweep buffer abuts the west half and
the scan converter the east half. The input stream (``in_valid``, ``in_ready``,
``in_data``) is in the west half and the output stream (``out_valid``, ``out_data``)
in the east half, all within 760 um of the centre line at a pitch of at least 4 um.
``clk`` enters at the middle of the edge. The remaining inputs (``rst_n``,
``scan_en``, ``test_mode``, ``scan_in``, ``bist_mode``) lie west beside the input
stream, and the remaining outputs (``scan_out``, ``bist_done``, ``bist_fail``) east
beside the output stream. Within each stream the pins follow the neighbour's bit
order, which is recorded at RTL freeze.

Channel and spine widths
------------------------

We size routing space from wire counts. Of the raw tracks we count 70% as usable,
after vias, pin access and the router's layer adjustment, and we plan to fill 60% of
those. The south channel routes on Metal3 and Metal5, both horizontal at a pitch of
0.42 um, so it carries ``0.6 x 0.7 x 2 / 0.42 = 2.0`` wires per um of width. The east
half has 157 pins at 4 um. The 21 of them under the spine's half width (85 um) leave
straight up, and the other 136 run along the channel, which needs 68 um. The west
half has 144 pins and needs 62 um. The south channel is therefore 70 um wide.

The spine's south half carries about 300 wires between the pins and the die centre
(130 for the input stream, 145 for the output stream, 20 for scan and 6 for control),
besides its own wiring. Its vertical layers are Metal2 and Metal4 at 0.48 um and
TopMetal1 at 3.28 um, 4.47 tracks per um, so at the same 70% and 60% it carries
1.88 wires per um and needs 160 um. With the clock trunk on the TopMetal1 centre line
we take 170 um as the routing width. The spine is the larger of this width and the
width at which the top's cells fill 58% of it. Where routing sets the width, the
surplus is a placement-blocked corridor inside the spine and is not counted as
placeable.

Outline
-------

The outline is a landscape rectangle near 4:3 and is fixed at RTL freeze. The band,
column and spine are sized so that the synthesized cell area with scan flops fills
52% of each partition's placeable area and 58% of the top's. Placeable area is the
core less the SRAMs with their halos, and less the routing-only channels and
corridors::

   A_cells(partition) = 0.52 x (A_core(partition) - 4 x A(SRAM with halo))
   A_cells(top)       = 0.58 x (A_spine - A_corridor)

   die width  = 2 x W_partition + W_spine + 2 x margin
   die height = 2 x H_partition + 20 um + 70 um + 2 x margin

With the first estimates the die was 4,000 by 2,960 um (11.8 mm², 1.35 to 1).

Outline at RTL freeze
---------------------

The RTL is frozen, and with it the outline and the pin order below. The figures come
from the layouts of sign-off runs S5 (partition) and T11 (top), recorded in runs/.

The partition's band and column are sized so that its cells, synthesized with scan
flops, fill 52% of its placeable area. The placeable area is the core less the four
SRAMs with their halos and the channels between them.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Partition figure
     - Value
   * - Outline
     - 1,777.92 by 1,413.72 um
   * - Column, band
     - 187.2 um, 150.0 um (152.76 um between the SRAM rows on the row grid)
   * - Cells with scan flops, placeable area
     - 245,728 um², 473,166 um²
   * - Utilization
     - 51.9%

The outline has stayed as it was fixed since. With the in-flight table at 4 entries the
partition's cells with scan flops take 217,634 um², 46.0% of the same placeable area
(run S24).

The die follows from the partition and the routing space, since the spine's width is
set by its wires and not by the top's 77,012 um² of cells (175.68 um at 30%, 87.9 um
at 58%)::

   die width  = 2 x (1,777.92 + 10.08) + 175.68             = 3,751.68 um
   die height = 72.24 + 2 x 1,413.72 + 20.16 + 10.08 (+0.42) = 2,930.34 um

The 10.08 um is the margin at the die's west, east and north edges, 72.24 um is the
south channel and 20.16 um the channel between the rows, all on the track grid. The
last 0.42 um is one horizontal track that the flow adds when it rounds the height up. The
die is 3,751.68 by 2,930.34 um, 10,993,698 um² (1.28 to 1).

The top's cells should fill 58% of a placeable block in the spine, with the rest of
the spine a placement-blocked corridor. At 58% the block would be 175.68 by 756 um,
and its south edge, where all the pin wires arrive, overflowed global routing in every
layout tried. The block is therefore sized for 30% (175.68 by 1,462.86 um). This
changes only the blockages inside the spine, not the die, and it is listed as an open
item.

Pin order at RTL freeze
-----------------------

Every signal pin is on the south edge (y = 0) on Metal4, except ``clk`` on TopMetal1.
The streams run outward from the centre line (x = 1,875.84 um) in their neighbours' bit
order, the sweep buffer's westward and the scan converter's eastward.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Pins, in order
     - First pin x (um)
     - Last pin x (um)
     - Pitch (um)
   * - ``clk``
     - 1,875.62
     - 
     - 
   * - ``rst_n``, ``test_mode``, ``scan_en``, ``bist_mode``, ``scan_in[0]`` to ``scan_in[9]``, westward
     - 1,867.20
     - 1,811.04
     - 4.32
   * - ``bist_done``, ``bist_fail``, ``scan_out[0]`` to ``scan_out[9]``, eastward
     - 1,884.48
     - 1,932.00
     - 4.32
   * - ``in_ready``, ``in_valid``, ``in_data[0]`` to ``in_data[127]``, westward
     - 1,806.24
     - 1,187.04
     - 4.80
   * - ``out_valid``, ``out_data[0]`` to ``out_data[143]``, eastward
     - 1,936.80
     - 2,628.00
     - 4.80

The partitions stand at (10.08, 72.24) R0 for ``u_part0``, (10.08, 1,506.12) MX for
``u_part1``, (1,963.68, 1,506.12) R180 for ``u_part2`` and (1,963.68, 72.24) MY for
``u_part3``, given as the lower-left corner of each placed outline.

Clocking
========

Clock tree
----------

``clk`` enters at the middle of the south edge. A scripted tree (the H-tree) runs a
trunk up the spine's centre line to a buffer at the die centre, and from there one net
runs along the centre line to the two tap rows and across the spine to one tap buffer
beside each partition's ``clk`` pin, at the middle of its inner edge. Its buffers stand
in the spine at the root, at the centre and at each tap. Each tap feeds the partition's
own gated tree. The top's registers are clocked from a branch at the centre, padded to
the partitions' mean register arrival. The trunk and the line along the centre line are
drawn on TopMetal1 and the crossings to the taps on TopMetal2, by the tree's own script
rather than by the routers (next subsection).

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Target
   * - Insertion delay, ``clk`` pin to any flop
     - at most 5.1 ns
   * - Arrival spread over the four taps
     - at most 150 ps at the slow and the fast corner
   * - Skew over all flip-flops of the assembled block, measured flat
     - at most 0.8 ns
   * - SRAM clock advance ahead of the registers
     - 0.55 to 1.0 ns at the slow corner, and at least 0.40 ns ahead of each bank's
       earliest capture flop

The skew limit applies to the range of arrivals over every flip-flop of the assembled
block, so the shares of the levels do not simply add. A partition's flops arrive within
its own skew ``P`` of its tap, and the taps lie within the tap spread ``T``, so the
partitions' flops span at most ``T + P``. The top's flops are padded to the partitions'
mean register arrival. With their own skew ``S`` and a centring error ``e``, they widen
that span only where ``S / 2 + e`` is more than ``P / 2``. The flat skew is therefore at
most ``T + max(P, S + 2e)``.

With ``T`` at its limit of 150 ps, ``max(P, S + 2e)`` may take 0.65 ns. We keep 0.1 ns
of that for the difference between each level's own extraction and flat timing, and for
the top's centring, which only flat timing sees. That gives the partition a share of
0.55 ns at both corners. The top's flops keep their own share of 0.4 ns, which leaves
75 ps for their centring. Each level's clock script holds it to its share at the slow
and the fast corner (``make part-clock``, ``make top-clock``), and flat timing judges the
0.8 ns limit itself.

For example, run S9 gives the partition 0.456 ns at the slow corner, T16 gives no tap
spread (all four taps hang on one TopMetal1 and TopMetal2 net) and 0.063 ns over the
top's flops, and flat timing of T16 measures 0.493 ns over all 9,880 flops. The 37 ps
above ``T + P`` is the extraction difference and the top's centring. In release 2.0 the
partition's own spread is 0.282 ns (S18) and flat timing of T22 reads the same 0.282 ns
over all 9,612 flops, because the taps do not spread and the top's flops (0.103 ns) sit
inside the partitions' range. The partition's tree is built and balanced on clock wire
figures fitted to sign-off's extraction (flow/ssc_part/cts_pre.tcl): with the platform's
figures the balance left long branches early, and S15 read 0.586 ns, above the share.

H-tree geometry and rerun
-------------------------

``flow/ssc_top/clock_htree.tcl`` places the tree's buffers and makes its nets, and
``flow/ssc_top/htree_route.tcl`` draws their wires. Every buffer of the tree stands
with its input pin under the wire that reaches it, so that each pin is joined by a
plain stack of vias. The buffers stand on the spine's rows (site ``CoreSite``, 0.48 by
3.78 um) as follows in T16.

.. list-table::
   :header-rows: 1
   :widths: 30 16 24 30

   * - Instance
     - Cell
     - Lower-left corner (um)
     - Placed at
   * - ``clk_htree_root``
     - ``sg13g2_buf_16``
     - 1,864.80, 3.78
     - the first row, its input under the ``clk`` pin
   * - ``clk_htree_centre``
     - ``sg13g2_buf_16``
     - 1,860.00, 1,462.86
     - the die's middle height, its input under the trunk
   * - ``clk_htree_tap_u_part0``, ``clk_htree_tap_u_part1``
     - ``sg13g2_buf_16``
     - 1,789.92, 774.90 and 1,789.92, 2,207.52
     - 2 um east of the west partitions' inner edge, mirrored, so that the input is at
       the partition's end, clear of the spine's TopMetal1 straps
   * - ``clk_htree_tap_u_part3``, ``clk_htree_tap_u_part2``
     - ``sg13g2_buf_16``
     - 1,949.76, 774.90 and 1,949.76, 2,207.52
     - 2 um west of the east partitions' inner edge, the input at the partition's end
   * - ``clk_htree_branch``
     - ``sg13g2_buf_8``
     - 1,875.84, 1,409.94
     - beside the centre buffer
   * - seven ``clk_htree_pad_*``
     - ``sg13g2_buf_2``
     - 1,863.84 to 1,877.76, 1,379.70 to 1,402.38
     - in series ahead of the branch, the first with its input under the bar's column

The taps do not stand on the row of their partition's pin but on the nearest row where
the tap's input lies at least 1 um from the pin's height, so that the leg passes the
input's stack, and where the TopMetal2 line to the input keeps its 2 um spacing to the
supply stripes. Each net keeps the layers' default width (1.64 um on TopMetal1, 2.0 um
on TopMetal2, 0.20 um below) and spacing. A stack goes from the Metal1 pin through
``Via1`` to ``Via4`` (with a 0.8 um patch on Metal2 to Metal4 for the minimum area) and
``TopVia1`` to TopMetal1, and on to TopMetal2 at the taps. These are the wires of
T16 as ``make top-clock`` reads them from the final database
(``build/ssc_top/clock/htree_wires.txt``), in um. The lengths count the wire paths. The
pads of the vias and the patches of each stack come on top.

.. list-table::
   :header-rows: 1
   :widths: 22 22 14 14 14 14

   * - Net
     - Joins
     - TopMetal1
     - TopMetal2
     - Metal2 to Metal5
     - Drawn at
   * - ``clk``
     - the pin to the root
     - 3.96
     - 0
     - 0.03
     - x = 1,875.62
   * - ``clk_htree_trunk``
     - the root to the centre
     - 1,458.88
     - 0
     - 0.05
     - x = 1,870.80
   * - ``clk_htree_bar``
     - the centre to the four taps and the first pad
     - 1,433.03
     - 339.08
     - 0.21
     - x = 1,866.00 on TopMetal1, y = 776.585 and 2,209.615 on TopMetal2
   * - ``clk_htree_leg_u_partk``
     - a tap to its partition's ``clk`` pin
     - 0
     - 0
     - 7.57 to 10.41
     - Metal2 from the tap's finger, Metal3 at the pin's height

The H is turned on its side. One TopMetal1 column runs along the centre line from one
tap row to the other, and the TopMetal2 lines at its ends reach the taps on either side
of the spine. On Metal1 to Metal5 the trunk nets have only their stacks, with steps of
up to half a site on Metal5 where a load's pin stands off its column. The check fails on
any segment there longer than 1 um. Only the legs run on Metal2 and Metal3, since the
partitions' ``clk`` pins are on Metal3. The four taps hang on one net of 1,772 um and
arrive together in flat timing of T16, at both corners, to the report's 1 ps. Below the
branch the stock tree step builds the top's own tree, which the router takes on Metal2
to Metal5.

While a router runs, the tree's nets are special wiring, which the global and the
detailed router leave alone and route around. Everywhere else they are ordinary wiring
of type FIXED, which extraction reads. Kept as ordinary wiring throughout, the nets did
not survive the flow: the global router's antenna repair deleted their wires, and the
detailed router took them up again and stopped on pins that their stacks cover
(runs/release_1_1.rst). The script therefore runs three times after the tree step: at
the end of ``global_route_pre.tcl`` as special wiring, in ``detail_route_post.tcl`` as
ordinary wiring, and in the ECO around its routing (``DRAWN_NETS_TCL``). The wiring's
Metal1 and Metal2 parts are added only with the ordinary wiring, because special wiring
on the cells' own layers fails the placement checks. Metal2 obstructions hold their
place in the meantime.

The script runs twice in the flow's clock tree step (``make top-cts``). As
``PRE_CTS_TCL`` it places the root, centre, taps and branch, joins them with the nets
above and leaves only the branch to the stock step (``CTS_ARGS``). Sourced again at the
start of ``POST_CTS_TCL``, it finds ``clk_htree_root`` in place, pads the branch to the
partitions' mean register arrival, puts the centre and the first pad under their
columns, fixes the tree's cells and nets, and writes ``clock_htree.txt`` to the reports
folder. Its estimates use TopMetal1's resistance and capacitance, the layer that the
tree is drawn on. It reads the rest from the database and the environment:

* the die and core area, the rows, the placement blockages and the TopMetal1 and
  TopMetal2 supply stripes
* the clock's source port, from the first clock of the SDC, and that port's loads, of
  which exactly four must be block instances and the rest the top's registers
* each partition's outline and ``clk`` pin, and the buffers' pin shapes
* ``SLOW_LIB_FILES`` and ``FAST_LIB_FILES``, for the ``max_clock_tree_path`` of the
  partition's ``clk`` pin in its Liberty views
* ``TOP_PART_CLOCK_LATENCY_FILE``, which holds the partitions' mean register arrival
  behind their ``clk`` pin at the slow corner, measured on the routed partition when its
  views are written (``flow/ssc_part/clock_latency.tcl``). The fast figure is scaled by
  the views' ratio, and the script stops without the file.
* ``REPORTS_DIR``

Its own constants are the three buffer cells, the 2 um gap between a tap and its
partition, the 4.5 um between two TopMetal1 columns, the wire resistance and capacitance
per um of TopMetal1 and TopMetal2 (the platform gives none), the branch tree's settings
and a limit of 40 pads. It also assumes the following.

* ``clk`` is on the south edge, on TopMetal1. The root goes in the first row under the
  pin.
* The centre buffer goes at the die's middle height on the trunk's column, and one net
  feeds all four taps, so the taps are balanced only as far as the pins are symmetric
  about that point. The tap rows' midpoint lies 30.87 um north of the die's middle,
  because the south channel (72.24 um) is wider than the north margin (10.08 um), which
  costs the south taps a few picoseconds on TopMetal1.
* Every block instance must be a load of the clock, or the script stops.
* Each ``clk`` pin is on its partition's inner edge with a spine row near it, and the
  spine's TopMetal1 straps leave the centre line and the taps' inputs free. Otherwise the
  script stops with ``no row``, ``misses`` or ``within ... of a supply wire``.

For another outline we change the floorplan figures in ``flow/ssc_top/config.mk``
(``TOP_SPINE_WIDTH``, ``TOP_SOUTH_CHANNEL``, ``TOP_ROW_CHANNEL``, ``TOP_EDGE_MARGIN``),
keep the mirrored placement and ``clk`` on the centre line, and the script runs as it
is. The partitions' mean register arrival comes with their views, so a new partition
needs nothing typed in (review R39).
The script's report gives the tap spread and the padding on placement parasitics,
``make top-clock`` the wires, and flat timing the final figures.

SRAM clock advance
------------------

The SRAM clock pins are clocked 0.7 ns ahead of the registers' mean arrival by design,
within 0.55 to 1.0 ns at the slow corner, and at least 0.40 ns ahead of the earliest
capture flop of their bank. The advance is a designed offset with its own check and is
not counted in the flop skew. One window serves both grades (review R36).

The read sets the lower end. At the slow corner and 0.19 ns of ``A_CLK`` slew the
kit's Liberty gives 9.08 ns from ``A_CLK`` to ``A_DOUT``, 9.53 ns with the 5% late
derate, and the capture flop (``sg13g2_sdfrbpq_1``) needs 0.33 ns of setup. The bank's
clock leaves the register tree at the clock port, so its whole insertion of about 1.9 ns
is not common with the capture flop's, and 5% OCV on both sides costs about 0.19 ns more.
With an advance ``a`` over the capture flop and ``w`` of wire the read keeps
10.0 + 1.05 a - 9.53 - 0.33 - 0.35 - 0.19 - w ns at 100 MHz, which is 0 at 0.40 ns and
about 0.3 ns at the 0.7 ns built. Release 1.2's layout, built for 85 MHz with 0.32 to
0.49 ns, missed this read by 0.04 ns at 10 ns (review R35).

A larger advance costs only the SRAM's input setup, which still keeps about 2.6 ns at
1.0 ns and 10 ns, and it eases the SRAM's input hold. The tree builds the advance to
within about 0.15 ns of its target (S11 gave 0.663 to 0.843 ns for 0.70 after
extraction), so the window is wider above the target than below. At the slow corner and 0.19 ns of
clock slew the SRAM needs about 1.05 ns of hold on ``A_DIN`` and ``A_BM`` and 0.93 to
1.00 ns on ``A_ADDR`` (review R38). The advance covers most of it, and the rest is closed
with delay cells at the bank pins. All hold buffers together must stay under 10% of the
standard-cell area.

Timing budgets
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Path
     - Budget at the slow corner
   * - SRAM read, ``A_CLK`` to capture flop
     - 9.53 ns clock-to-output with the 5% derate, 0.33 ns setup, 0.35 ns uncertainty
       and 0.19 ns of clock OCV, 10.4 ns in all, against the period plus the advance
       (10.7 ns at 100 MHz and 0.7 ns, 12.46 ns at 85 MHz)
   * - Input pin to first register
     - 4.95 ns at 100 MHz, 6.71 ns at 85 MHz (Speed grades)
   * - Last register to output pin
     - 3.75 ns at 100 MHz, 5.51 ns at 85 MHz
   * - Top to partition
     - the partition keeps 10.0 - 5.1 - 0.35 = 4.55 ns behind an input pin, and the
       top 5.1 - 0.35 = 4.75 ns for its register and wire (6.0 and 5.41 ns at 85 MHz)
   * - Partition to top
     - the partition keeps 10.0 - 5.5 - 0.35 = 4.15 ns ahead of an output pin, and the
       top 5.15 ns (4.91 and 6.15 ns at 85 MHz)
   * - Partition to partition
     - 10.0 - 0.35 - 4.15 - 4.55 = 0.95 ns for the wire across the channel or the
       spine's north end, its OCV and the tap spread (2.0 ns at 85 MHz)
   * - Hold between taps
     - about 0.5 ns beyond the capture flop's own hold

Input and output delays are 4.7 ns and 5.9 ns, because the sweep buffer abuts while
the scan converter is further away. Setup uncertainty is 0.35 ns and hold
uncertainty 0.05 ns, with 5% OCV. Setup is checked at the slow corner (1.08 V,
125 C) and hold at the slow and the fast corner.

A path that crosses between taps starts and ends on different branches. The two
clock paths share the tree up to the centre buffer, and about 3 ns after it is not
common. With 5% OCV late on one side and early on the other, that costs about
0.3 ns. The tap spread (150 ps) and the hold uncertainty (50 ps) add 0.2 ns, so such a
path needs about 0.5 ns of data delay beyond the capture flop's own hold. Every
crossing runs from a register to a register, so only the short ones, such as the
``xv_`` and ``xa_`` pairs that face each other across a channel, may need delay cells.

In the layout it was the merge that needed them. The top sees a partition through its
Liberty views, which give one delay per arc, taken from the partition's late paths, so
they overstate its earliest outputs: ``mg_data`` left a partition 0.55 ns before the
view's figure in flat timing. The top's flow therefore times the views' arcs 25% early
for its hold repair, and the top's registers are padded to the partitions' mean
register arrival as flat timing measures it. Flat timing across both levels is the
judge of every crossing.

Spare cells
===========

Both levels carry clusters of spare cells, so that a late fix can be made in metal only
once the base layers are fixed. Such a fix keeps every layer below Metal1 exactly as it
is, Cont included: the wells, ``Activ``, ``GatPoly``, the implants and ``Cont``. It may
change Metal1 and everything above it, which in the partition means Metal1 to Metal5
and their vias (TopMetal1 carries only the grid there), and at the top Metal1 to
TopMetal2. A fix takes the spares nearest to the logic it changes, takes their inputs
off the cluster's tie and wires them in.

Cluster
-------

Every cluster holds the same 18 cells, a tie and 17 spares taken from the cells that
the design already uses, in a block of three rows. The rows are about 19 um long in the
partition and about 31 um at the top, where the detailed placer keeps three sites of
padding on either side of every cell.

.. list-table::
   :header-rows: 1
   :widths: 26 10 64

   * - Cell
     - Count
     - Use in a fix
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - a register bit, a scan flop with reset like every flop of the design
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - a changed condition, or with an inverter an AND or OR term
   * - ``sg13g2_inv_1``
     - 2
     - an inverted signal or polarity
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_a22oi_1``
     - 1 each
     - AND-OR and OR-AND terms, the most common complex gates of the netlist
   * - ``sg13g2_mux2_1``
     - 1
     - a select between two sources, such as a bypass
   * - ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``
     - 1 each
     - a compare or a conditional inversion, one bit of an adder
   * - ``sg13g2_buf_2``
     - 1
     - a repeater on a new long wire, or a hold delay
   * - ``sg13g2_tiehi``
     - 1
     - a constant 1, such as ``RESET_B`` of a spare flop that stands in for a bit without
       reset, whose equivalence needs the reset off
   * - ``sg13g2_antennanp``
     - 2
     - a diode for a new long wire, since a metal-only fix cannot add a cell
   * - ``sg13g2_tielo``
     - 1
     - the cluster's tie

A cluster takes 56.64 um of row and 214.10 um² of cell area.

Amount and pitch
----------------

The amount is about 1.5% of each level's standard-cell area, counted on the logic and
the flop of a cluster (195.96 um²). The top had 96,662 um² in release 2.0 (run T22), so
1.5% is 1,450 um² or 7 clusters. The partition with its 4-entry table has 292,826 um²
laid out (run S24), so 1.5% is 4,392 um² or 22 clusters. With the ties and diodes the
22 clusters take 4,710 um² (1.61%) and the 7 take 1,499 um² (1.52% of T30's
98,917 um²).

The partition's logic lies in the band and the column, whose rows cover 490,345 um².
Spread evenly, each of the 22 clusters serves 22,288 um², a square of 149 um, whose
farthest point is one pitch (149 um, Manhattan) from the centre. The band is only
150 um high and the column 187 um wide, so the areas come out oblong, and we allow
170 um. The top's logic lies in the spine's placeable block, 175.7 um wide and about
1,440 um long. Seven clusters along it are about 206 um apart, so the farthest cell
is about 103 + 88 = 191 um from its cluster, more where the dense middle of the block
draws the clusters together. We allow 250 um.

The distance is measured from every logic cell to the nearest cluster centre. Buffers,
delay cells, tie cells, diodes, fillers and the clock tree are left out, because a
logic fix does not take a spare for them.

Placement and connections
-------------------------

The spares are placed by ``flow/common/spare_cells.tcl`` right after global placement,
before the scan chains are stitched and the reset tree is built. The cluster centres
come from the placed cells: the first is the cell nearest the logic's centroid, each
further one the cell farthest from all centres so far. Then every centre moves, round
by round, towards the cells nearest to it, with Manhattan distances. In the partition
it moves to the point nearest to the farthest of those cells, and the set whose
farthest cell is nearest is kept. In coordinates turned by 45 degrees (x + y and
x - y) a Manhattan distance is the larger of the two differences, so that point is the
middle of the cells' bounding box there. At the top it moves to their mean. The cells
that the flow later moves out of the placeable block count at its edge in the search,
and the mean, which leans towards the dense south end, keeps them nearer (210.2 um in
T29 and T30) than the minimax point (263.4 um in T28). The clusters are
numbered from the south-west, in 100 um bands from south to north. The cells of each
cluster go as one block of three rows on the free sites nearest its centre, clear of
blockages and fixed cells, and are placed FIRM, so that detailed placement, repair and
the clock tree leave them where they are. At the top the clusters stay within the
placeable block, and no spare stands within 40 um (across or up) of a partition's clock
pin or of the die's middle height on the mean of those pins. The clock step puts its
tap, centre and branch buffers near those points and legalizes them there.

Every gate input, the diodes' pins and the flop's ``D`` are tied low by the cluster's
``sg13g2_tielo``, and every gate output, the tie high's included, stays unconnected. The gates, the tie cells and the tie nets are
``dont_touch``, so that no repair sizes, buffers or removes them. The flops are not,
because the clock tree step cannot connect a ``dont_touch`` flop. Their FIRM placement
holds them, and the spare check confirms their cell on the final database.

A spare flop is clocked, reset and scanned like its neighbours. ``CLK`` is on the
level's ungated clock (``clk`` in the partition, the register branch at the top), so
that a new register bit needs no clock wiring. ``RESET_B`` is on the level's reset
net, the net on most reset pins (behind the ``rst_n`` input buffer in the partition,
behind the synchronizer's multiplexer at the top), so that the bit resets with the rest.
``SCE`` is on ``scan_en``, and the chains take the spare flops by location like every
other flop, so full scan holds. A spare flop's ``D`` is constant, so no functional path ends
there, and its scan path is timed in shift like every other. No timing exception is
added for the spares.

Names and queries
-----------------

A spare is named ``spare_NN_KIND_I``: the cluster number, the cell's kind and its
number within the cluster, such as ``spare_07_nand2_1``. The tie is ``spare_NN_tielo``
on the net ``spare_NN_tie``. An ECO finds every spare of a kind with
``get_cells spare_*_mux2_*`` and a whole cluster with ``get_cells spare_07_*``, and
picks the cluster whose centre is nearest to the cells it changes. It first lifts
``dont_touch`` from the spares it takes and from their tie net, since OpenDB refuses to
reconnect them otherwise.

A metal-only fix works on the routed database and changes connections only. It
reconnects the pins, removes the wiring of every net it touched, and routes those nets
again incrementally (``global_route -start_incremental`` and ``-end_incremental``, then
``detailed_route``). It sizes, places and repairs nothing, and it meets the antenna
rules by the router's layer changes or a spare diode. The electrical ECO of the flow
(``flow/common/eco.tcl``) sizes and adds cells, so a metal-only fix does not go through
it. The fix carries a sign-off configuration of its own whose ``[frozen]`` table keeps
the base layers, the placement, the pins, the pin order and the outline of the released
database.

Checks
------

``make spare-check`` reads both levels' final databases. It counts the spares by kind
and cluster, finds each one FIRM and of its planned cell and each cluster within its
three rows, gives their share of the
cell area (1% to 2%), measures the largest distance to a cluster against the limit
above, and finds every spare input on its cluster's tie, every gate output unloaded, a
flop's ``Q`` loaded only by scan inputs, and ``CLK``, ``RESET_B``, ``SCE`` and ``SCD``
of every spare flop driven. It must first fail on a copy of the partition in which one
spare gate drives another and one spare flop is a size larger. The floorplan check in CI holds the count and the distance
on the placed partition.

Power grid
==========

Each partition carries its grid on Metal5 and TopMetal1. The Metal5 stripes cross the
SRAMs' Metal4 supply pins, and the TopMetal1 stripes are the partition's supply
pins. The top's grid is made of TopMetal2 stripes across the whole die, which meet
every partition stripe. Static IR drop is limited to 3% per rail. The drops of the
two levels add, so the limit is shared as 2.0% inside the partition and 1.0% in the
top. Both levels keep the grid within the DC current limits of the technology LEF.
TopMetal2 lines wider than 5 um keep 5 um between them where they run side by side
for more than 50 um (the kit's TM2.bR). The rule applies to power stripes and rings
and to the clock bar alike.

Sizes
=====

The size is that of the RTL as the flow synthesizes it, with ``INFLIGHT_ENTRIES`` at 4.
The figures are sign-off's of runs S25 and T30 and count scan flops as plain ones,
since scan is inserted at the floorplan.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level
     - Cells
     - Flops
     - First estimate, cells
     - First estimate, flops
   * - ``ssc_part``, each
     - 11,130 (4 of them SRAMs)
     - 1,987
     - 17,000
     - 2,500
   * - ``ssc_top``, own logic
     - 2,754
     - 880
     - 12,000
     - 1,000

The four partitions and the top give 47,274 cells as synthesized. Placement adds tie
cells on the reset pins of flops that have no reset (every flop of the kit has one),
the tree, hold buffers, repair, antenna diodes and the spare cells, so a routed
partition has 16,682 cells, 396 of them spares (run S24).

Both levels came out well under the first estimate, which assumed wider datapaths
than the RTL needs. Each unit synthesized alone gives these counts
(``flow/common/unit_sizes.sh``, Yosys's stock mapping on the typical library, so the
totals differ from the flow's). The in-flight table is built at the partition's size.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Unit
     - Cells
     - Flops
   * - ``ssc_filter``
     - 1,968
     - 164
   * - ``ssc_interp``
     - 1,702
     - 108
   * - ``ssc_sweep_store``
     - 1,548
     - 1,024
   * - ``ssc_inflight``
     - 1,181
     - 229
   * - ``ssc_classify``
     - 757
     - 28
   * - ``ssc_hist_ctrl``
     - 703
     - 314
   * - ``ssc_bist_port``
     - 297
     - 22
   * - ``ssc_deal_in``
     - 164
     - 98
   * - ``ssc_bearing_map``
     - 858
     - 65
   * - ``ssc_deal``
     - 601
     - 211
   * - ``ssc_input_stage``
     - 464
     - 338
   * - ``ssc_merge``
     - 247
     - 241
   * - ``ssc_mbist_ctrl``
     - 150
     - 23
   * - ``ssc_reset_sync``
     - 3
     - 2

In the partition, the previous-sweep store is 1,024 flops with almost no logic,
because each row has its own clock gate and so needs no hold multiplexer. The filter
and interpolation work on 8-bit cells with 8-bit weights and gains, four lanes each,
and classification needs only adders and comparators over the eight-cell window. The
in-flight table is the unit that ``INFLIGHT_ENTRIES`` scales, about 220 cells an entry.
In the top, most flops sit in the deal, seam and output registers, which carry no
logic, and the merge only selects among the four partitions' results. The bearing map
is the largest unit there, because of its divider. No logic is added to reach the first
estimate.
