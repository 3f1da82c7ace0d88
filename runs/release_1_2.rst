Release 1.2: one gain set per partition, as an ECO
=================================================

Release 1.2 takes the second gain set out of every partition (review finding R15, and
the specification's Gains section for why it serves no function). The RTL and scripts of
release 1.1 stay as they are, and ``make`` rebuilds its databases. The change is a patch
of the RTL in ``eco/gain/rtl.patch``, applied to a copy under ``build/gain``, and a
script on release 1.1's routed partition, ``eco/gain/part_eco.tcl``. The top's database
does not change. It takes the new partition views, and its assembled GDS is made again
with the new partition GDS. This record covers the trials of the script on the data of
release 1.1's clean run (S9 and T16) and the clean run of release 1.2.

What the script does
--------------------

The script finds the removed registers by their netlist names and stops unless each
group is found whole: the 64 registers of set 1 (``u_filter.g_gain_set[1].gains_q``),
the set toggle (``u_deal_in.beat_gain_set``), classification's copy of it
(``u_classify.gain_set_q``) and ``u_classify.gain_select[2]``, with set 1's clock gate.
The scan chain around each removed register is closed by moving the first pin after it
that serves only the chain onto the net behind the register's own scan input, so hold
buffers on the chain stay in it. Chain 1 went from 1,125 to 1,058 flops, and chain 0
kept its 1,125.

Every combinational cell that the removed registers reach forms the cone to resynthesize
(231 cells, 159 inputs, 33 outputs: the 32 stage-1 gain registers and set 0's clock
gate). The cone is written out as a netlist of library cells, with the toggle held at 1
and the set select at 0, and Yosys maps it again after constant propagation (109 cells).
The cells that only the removed registers fed go too, back through their inputs: set
1's gated clock tree (25 buffers), two ties and 12 repair buffers. Set 0's clock gate is
then enabled by ``header_valid`` alone, which the script checks. Release 1.1's other
cells stay locked in place while the new cells are legalized, and the nets that gained
or lost a pin are routed again.

Trials on release 1.1's data
----------------------------

The first pass set each new cell at the mean of the cells on its nets. Most of those are
the 64 registers of the kept set, about 600 um north of stage 1, so the cells gathered
there. The flow's own report after the ECO gave -0.12 ns of setup at
``u_filter.gain_q[1][5]``, on the comparison of cell and history, which now crossed the
distance twice::

   place5628/X (sg13g2_buf_1)     0.15 pF  0.77 ns slew  11.18 ns
   gain_eco_88/Y (sg13g2_o21ai_1)  0.06 pF  1.00 ns slew  12.04 ns
   gain_eco_89/Y (sg13g2_o21ai_1)  0.05 pF  0.75 ns slew  12.92 ns
   slack (VIOLATED)                                       -0.12 ns

Sign-off's ``size``, ``structure``, ``crossings``, ``equiv``, ``frozen`` and ``rtl``
passed on that pass, so the logic was right. The cells that read the kept set now stand
at the mean of the registers that they read, and every other new cell at the mean of the
cone's outputs that it feeds, where the cells that drove them stood. The flow's report
then gave +1.41 ns.

Two passes stopped in the global router. With nets destroyed while its incremental mode
was on, ``global_route -end_incremental`` ended with::

   Signal 11 received
    2# grt::GlobalRouter::updateDirtyRoutes(bool) in /usr/local/bin/openroad.bin
    3# grt::GlobalRouter::endIncremental(bool) in /usr/local/bin/openroad.bin

Nets left without pins are now destroyed only after ``-end_incremental``. Started after
the edit instead, the router left the 77 new nets without guides, and sign-off found them
open (``routing``, ``parasitics``). The script's own fault of that stage, a net destroyed
twice, ended in a double free and was fixed.

The first whole sign-off of the partition failed ``electrical``: 36 pins over the slew
limit (worst ``gain_eco_36/B`` at 3.076 ns against 2.507 ns) and
``u_filter.g_gain_set[0].gains_q[41]/Q`` at 349.3 fF against 300 fF. The wires between
the kept set and stage 1 run about 600 um in both directions, and release 1.1 had 12
repair buffers on them, which went with the cone. One register's output also took over
the scan hop of a removed register, 800 um long. ``repair_design`` on placement estimates,
with every untouched cell and net held by ``dont_touch``, added 5 buffers and left 22 pins
over the limit (2.951 ns); with ``-max_wire_length 250`` it stopped::

   [ERROR RSZ-3006] Failed to insert buffer before loads for net net7023

The script now buffers the changed nets itself: new cells that take a net past the
Liberty fanout limit of 8 move onto buffers of their own (4 ``sg13g2_buf_2``), and loads
more than 200 um from their driver move onto a ``sg13g2_buf_4`` beside it (122). With
those, sign-off's ``electrical`` (28 of 28), ``slack`` (63 of 63), ``routing``,
``placement`` and ``frozen`` passed on release 1.1's data, and the flow's report gave
+1.54 ns of setup.

Runs S10 and T17 below were made with that script.
