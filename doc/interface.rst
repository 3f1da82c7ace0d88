=======================
Mousebird-SSC interface
=======================

``ssc_top`` has two streams, a valid/ready input from the sweep buffer and a
valid-only output to the scan converter, plus reset, test and BIST pins. Every pin is
on the south edge, and every pin except ``rst_n`` is synchronous to ``clk``. The
block is configured only in-band, by configuration packets on the input stream.

Top ports
=========

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 68

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk``
     - in
     - 1
     - clock, 10.0 ns period in the 100 MHz grade and 11.76 ns in the 85 MHz grade (50 ns
       in shift), middle of the south edge
   * - ``rst_n``
     - in
     - 1
     - asynchronous reset, active low
   * - ``in_valid``
     - in
     - 1
     - a beat is offered on ``in_data``
   * - ``in_ready``
     - out
     - 1
     - the block can accept a beat, registered
   * - ``in_data``
     - in
     - 128
     - input beat, a header or a data beat
   * - ``out_valid``
     - out
     - 1
     - an output beat is on ``out_data``, registered, no back-pressure
   * - ``out_data``
     - out
     - 144
     - updated history and tag, registered
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - test mode, bypasses the reset synchronizer, static, changed only while ``rst_n``
       is low
   * - ``scan_in``
     - in
     - 10
     - chain inputs, chains 0 to 7 in the partitions (2k and 2k+1 in ``u_partk``),
       8 and 9 in the top, unread in RTL
   * - ``scan_out``
     - out
     - 10
     - chain outputs, tied low in RTL until the flow stitches the chains
   * - ``bist_mode``
     - in
     - 1
     - selects memory BIST, static, changed only while ``rst_n`` is low (see the specification, Memory BIST)
   * - ``bist_done``
     - out
     - 1
     - BIST finished, stays high until reset
   * - ``bist_fail``
     - out
     - 1
     - some SRAM failed, valid while ``bist_done`` is high

The input stream and its control pins sit in the west half of the south edge and the
output stream with the other outputs in the east half, as given in the specification
(section Floorplan). The mode settings of ``scan_en``, ``test_mode`` and
``bist_mode`` are listed in the specification, section Modes and test.

Input stream
============

A beat is transferred at a rising edge of ``clk`` at which ``in_valid`` and
``in_ready`` are both high. ``in_ready`` is low from the assertion of ``rst_n``
until edge 2,052 of the clear (specification, section Reset and history clear),
and during the whole of BIST mode. Otherwise it is high, and it does not fall again
before the next reset. The first beat accepted after a reset is a header.

.. include:: input_packets.inc

Output stream
=============

``out_valid`` is high for one cycle for each accepted data beat. A beat accepted at
edge a is in the output register after edge a+9 and is sampled by the scan converter
at edge a+10. Outputs therefore come in acceptance order, with a gap for every idle
cycle or non-data beat of the input. Headers, configuration packets and reserved beats
give no output.

.. include:: output_beat.inc

Partition ports
===============

``ssc_part`` has the parameter ``INFLIGHT_ENTRIES`` (4). The deal, exchange and merge
signals are registered on both sides of every crossing, and so are the BIST
commands. ``dl_ready``, ``mg_valid`` and ``bist_fail`` fall at the assertion of
``rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 11 19 8 10 52

   * - Prefix
     - Port
     - Dir
     - Width
     - Use
   * - (none)
     - ``clk``
     - in
     - 1
     - clock from the partition's tap
   * - (none)
     - ``rst_n``
     - in
     - 1
     - synchronized reset from the top, asserted asynchronously, released
       synchronously
   * - ``dl_``
     - ``dl_valid``
     - in
     - 1
     - deal slot valid, one cycle per header or data beat
   * - ``dl_``
     - ``dl_type``
     - in
     - 1
     - 1 for a header, 0 for a data beat
   * - ``dl_``
     - ``dl_data``
     - in
     - 64
     - deal word, see below
   * - ``dl_``
     - ``dl_ready``
     - out
     - 1
     - history clear done, registered
   * - ``xv_``
     - ``xv_in``, ``xv_out``
     - in, out
     - 16 each
     - neighbour exchange, two cells each way
   * - ``xa_``
     - ``xa_in``, ``xa_out``
     - in, out
     - 16 each
     - neighbour exchange, two cells each way
   * - (strap)
     - ``lower_on_xv``
     - in
     - 1
     - 1 when the lower range neighbour is on the ``xv_`` pair
   * - ``mg_``
     - ``mg_valid``
     - out
     - 1
     - merge output valid, at a+8 for every data beat
   * - ``mg_``
     - ``mg_data``
     - out
     - 32
     - h' of the partition's four cells, cell 4k+j at [8j+7:8j]
   * - ``bist_``
     - ``bist_en``
     - in
     - 1
     - static BIST mode, drives ``A_BIST_EN`` and gates the macros' BIST inputs
   * - ``bist_``
     - ``bist_men``
     - in
     - 1
     - a BIST operation in this cycle
   * - ``bist_``
     - ``bist_wen``
     - in
     - 1
     - 1 for a write, 0 for a read
   * - ``bist_``
     - ``bist_addr``
     - in
     - 11
     - address, the same in all four banks
   * - ``bist_``
     - ``bist_value``
     - in
     - 1
     - write data or expected read bit, for all 64 bits
   * - ``bist_``
     - ``bist_fail``
     - out
     - 4
     - sticky fail flag per bank, bit b for ``u_bankb``
   * - ``scan_``
     - ``scan_en``
     - in
     - 1
     - scan enable, test enable of the clock gates, closes the SRAM clock gates
   * - ``scan_``
     - ``scan_in``, ``scan_out``
     - in, out
     - 2 each
     - two chains, ``scan_out`` tied low in RTL

Deal
----

The top deals every sweep header and every data beat to all four partitions, one
slot each, at a+2 (``dl_*`` registered at edge a+2 and captured by the partition at
a+3). Configuration packets and reserved beats are not dealt. A configuration packet
only loads the top's pending gains, which the next header then carries.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - ``dl_type``
     - ``dl_data``
     - Content
   * - 0, data
     - [31:0]
     - the partition's four cells, cell 4k+j at [8j+7:8j]
   * - 0, data
     - [39:32]
     - interpolation weight w of the sweep, 0 to 128
   * - 0, data
     - [48:40]
     - bin
   * - 0, data
     - [53:49]
     - beat index
   * - 0, data
     - [63:54]
     - zero
   * - 1, header
     - [63:0]
     - gain set of the new sweep, laid out as in the configuration packet

A partition writes a header's gains into its one gain set one edge after it captures the
header, and filter stage 1 reads the set for a data beat three edges after the capture.
A header whose gains differ from the previous header's must therefore be dealt at least
two slots after the last data beat of the previous sweep, or that beat is filtered with
the new gains. The top always keeps this distance, because the configuration packet that
changes the gains takes a slot of its own between the two sweeps. A bench that drives a
partition's deal port directly must keep it too.

A partition is specified for the slot streams that the top deals. It captures a slot at
any edge at which ``dl_ready`` is high, the first such edge included, and no slot may
come before. Each sweep header is followed by N = 4, 8, 16 or 32 data beats with beat
indices 0 to N-1 in order, all with one bin and one weight. Idle slots may come
anywhere. A weight above 0 comes only for a row that the previous sweep wrote since the
reset. The specification's section In-flight table and bank schedule rests on these rules.
With them two updates of one cell are at least five slots apart, a write waits at most
two edges, no stale previous-sweep row is used, and no slot meets the clear.

Neighbour exchange
------------------

A partition drives its cells c0 and c1 toward its lower range neighbour and c2 and
c3 toward its upper one, each pair with the lower cell at [7:0] and the higher at
[15:8]. It receives L0 and L1 from the lower side and U0 and U1 from the upper side
in the same layout. The own cells are driven from the register loaded at a+3 and the
neighbour's are captured at a+4. Mirroring puts the same pins toward different
neighbours, so the strap ``lower_on_xv`` tells the partition which pair faces its
lower neighbour.

.. list-table::
   :header-rows: 1
   :widths: 14 16 35 35

   * - Instance
     - ``lower_on_xv``
     - ``xv_`` pair
     - ``xa_`` pair
   * - ``u_part0``
     - 0
     - upper, to ``u_part1.xv``
     - lower, ``xa_in`` from the top's lower seam register, ``xa_out`` open
   * - ``u_part1``
     - 1
     - lower, to ``u_part0.xv``
     - upper, to ``u_part2.xa``
   * - ``u_part2``
     - 0
     - upper, to ``u_part3.xv``
     - lower, to ``u_part1.xa``
   * - ``u_part3``
     - 1
     - lower, to ``u_part2.xv``
     - upper, ``xa_in`` from the top's upper seam register, ``xa_out`` open

The seam registers are loaded at a+3 and already hold the cells that the
classification rules select (specification, section Classification), fallbacks
included. The lower one holds L0 and L1 for ``u_part0`` and the upper one U0 and U1
for ``u_part3``, so a partition treats both the same way as a neighbour.

Registers
=========

There are no software-visible registers. The gains are the only configuration, and
they arrive as configuration packets on the input stream. The BIST result is visible
only on ``bist_done`` and ``bist_fail``.

Where requests meet
===================

The table gives the outcome wherever two requests meet on one address or resource,
and says so where the order is free. The bench run that exercises each case is named
on the right.

.. list-table::
   :header-rows: 1
   :widths: 26 56 18

   * - Case
     - Outcome
     - Bench run
   * - Back-to-back sweeps on one bin (4-beat sweeps, no gaps)
     - Each update of a cell uses the result of the previous sweep's update of the
       same cell, from the SRAM or from the in-flight table. The outputs equal those
       of processing the sweeps one at a time in acceptance order.
     - samebin
   * - The same, with a gap between beats 0 and 1
     - Same outcome. Beat 1 reads its own word at its own a+4 and takes the result of
       the previous sweep's beat 1 from the SRAM or the table, whichever holds it.
     - samebin
   * - The two beats of one word
     - Each writes only its own half of the word with the byte mask. They touch
       different cells, so their order is free.
     - workload
   * - A read and a table write on one bank at one edge
     - The read goes first and the write waits, at most two edges. This cannot be seen
       at the ports.
     - samebin, gaps
   * - Partition 3's upper window at a gap
     - The result depends on timing. The next beat's cells 0 and 1 are used if it is
       accepted at most two cycles after the current beat, and otherwise the current
       beat's cells 14 and 15.
     - gaps
   * - Configuration packet between sweeps
     - Its gains apply from the next sweep header. The sweep before it, including its
       beats still in the pipeline, keeps its gains. Of several packets between two
       headers the last one wins.
     - config, workload
   * - Configuration-type beat inside a sweep
     - Taken as a data beat, because the parser counts the N beats that the header
       announced. The gains do not change.
     - config
   * - Reserved-type beat between sweeps
     - Dropped, with no output and no other effect. It does not count as a sweep for
       the bearing step.
     - scale
   * - History clear against traffic
     - No beat is accepted during the clear, because ``in_ready`` is low. A beat held
       with ``in_valid`` high is accepted at edge 2,053.
     - reset
   * - BIST against traffic
     - ``in_ready`` and ``out_valid`` stay low for the whole BIST run, so offered beats
       stay with the sender. ``dl_ready`` stays low as well, since no clear runs.
     - bist
   * - Reset in mid-traffic
     - ``in_ready`` and ``out_valid`` fall with ``rst_n``. A beat accepted at edge a
       gives its output only if ``rst_n`` is still high at edge a+10. Later beats are
       lost, and the stream must restart at a header.
     - reset
   * - Reset during the clear or during BIST
     - The clear or the BIST run is abandoned and starts again after the release.
       ``bist_done`` and ``bist_fail`` go low.
     - reset, bist
   * - Sustained input
     - There are no stalls. ``in_ready`` stays high between resets, every beat is
       accepted when offered, and every data beat leaves after exactly 10 cycles. The
       in-flight table never fills.
     - workload, samebin
