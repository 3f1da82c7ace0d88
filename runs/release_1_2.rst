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

That placement left the cone where it lay before only at its outputs. The cells that
read the gains still stood beside the kept set's registers, 600 um from stage 1, so the
cone sent 122 wires across, many of them on nets that toggle with every beat, and
sign-off found the workload's power above S9's. The power goal failed at 39.145 mW, and
sign-off's antenna check found one net, left by a single round of antenna repair::

   fail power_mw: 39.145 (at most 39.069)
   fail nets: 1 nets break an antenna rule: net2222 on Metal3 at output2223/A
        (ratio 224.54, at most 200.00)

The antenna repair now runs until ``check_antennas`` is clean (``repair_antennas``
returns true even when it finds nothing, so the check decides), and buffers go only on
pins that the ECO added or moved. Two placements followed, each on release 1.1's data
with sign-off's layout, timing, power and goal checks:

.. list-table::
   :header-rows: 1

   * - Trial
     - New cells placed
     - Long-wire buffers
     - Power (mW)
     - Result
   * - E6
     - at the mean of the cone's outputs that they feed
     - 49
     - 39.111
     - power goal failed (S9: 39.069)
   * - E7
     - where the removed cells that read the same cone inputs stood
     - 21
     - 39.030
     - goals passed; a kept gain register at 316.8 fF, its wire carrying a moved scan hop

In E7 the kept set's registers drove every wire of theirs unbuffered, the scan hop that
moved onto one of them too. The script now buffers moved scan pins on those wires like
any other, which made 22 buffers. Runs S10 and T17 below were made with that script.

Clean run S10 and T17
---------------------

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` ran on a fresh clone of e0ad78b with
an empty build folder. It rebuilt release 1.1's databases (the same netlists and DEF as
S9 and T16, as a rebuild of b523a0d had shown byte for byte), ran the ECO and signed off
both ECO configurations. Wall time of each step:

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time (s)
     - Result
   * - ``part-gain-signoff`` (partition: release 1.1 flow and ECO, patched synthesis, gain ECO, sign-off)
     - 3,708
     - passed
   * - ``part-gain-clock`` (partition clock report)
     - 15
     - passed
   * - ``top-gain-signoff`` (top: release 1.1 flow and ECO, partition views, assembled GDS, sign-off)
     - 1,905
     - passed
   * - ``top-gain-clock`` (top clock report and H-tree wires)
     - 8
     - passed
   * - ``gain-flat-timing`` (flat timing)
     - 140
     - passed
   * - ``gain-power-check`` (IR drop and grid current)
     - 16
     - passed
   * - ``gain-tm2-check`` (TopMetal2 spacing)
     - 1
     - passed
   * - ``gain-antenna-strict`` (strict antenna deck on the assembled GDS)
     - 525
     - passed
   * - ``gain-scan-check`` (scan shift through every chain)
     - 98
     - passed
   * - ``gain-xcheck`` (four-state reset check)
     - 18
     - passed
   * - ``gain-views`` (hand-off views)
     - 208
     - passed

The whole run took 6,642 s and ended with status 0.

The ECO's sign-off run of the partition printed these figures of ``frozen``: cells_added 135, cells_removed 326, cells_resized 0, cells_moved 0, nets_rerouted 802.

Before and after, against release 1.1's clean run:

.. list-table::
   :header-rows: 1

   * - Figure
     - S9 and T16 (1.1)
     - S10 and T17 (1.2)
   * - Partition cells, placed
     - 17,656
     - 17,473
   * - Partition cell area (um2)
     - 317,538
     - 311,335
   * - Partition power, workload (mW)
     - 39.069
     - 39.027
   * - Partition setup / hold, sign-off (ns)
     - +1.220 / +0.093
     - +0.960 / +0.094
   * - Partition static IR drop, own share
     - 0.10%
     - 0.10%
   * - Partition registers, synthesized
     - 2,250
     - 2,183
   * - Top cell area (um2)
     - 95,862
     - 95,862
   * - Block power with the partitions (mW)
     - 163.551
     - 163.385
   * - Top setup ``func`` / ``shift``, sign-off (ns)
     - +0.926 / +39.166
     - +0.926 / +39.166
   * - Top hold, sign-off (ns)
     - +0.138
     - +0.138
   * - Flat setup ``func`` and ``bist`` / ``shift``, slow (ns)
     - +0.690 / +38.930
     - +0.690 / +38.930
   * - Flat hold, slow / fast (ns)
     - +0.055 / +0.045
     - +0.045 / +0.045
   * - Skew over all flops, flat, slow / fast (ns)
     - 0.493 / 0.174
     - 0.480 / 0.168
   * - Skew in a partition, slow / fast (ns)
     - 0.456 / 0.172
     - 0.444 / 0.166
   * - Skew over the top's flops, slow / fast (ns)
     - 0.064 / 0.035
     - 0.064 / 0.035
   * - Hold buffers, partition / top
     - 2.9% / 3.0%
     - 2.9% / 3.0%
   * - Static IR drop summed, VDD / VSS
     - 0.16% / 0.16%
     - 0.16% / 0.16%
   * - Grid current, worst segment
     - 21% of its limit
     - 21% of its limit

The partition's worst setup path is now the deal input register ``header_gains[28]`` to
the port ``xv_out[12]`` (+0.960 ns). Its net lost the removed set's register and was
routed again, with 185 fF on the register's output. The ECO's goals passed: 17,473 cells
placed (at most 17,588), 311,334.710 um2 (at most 313,250.717), 135 cells added (at most
135) and 39.027 mW of workload power against S9's 39.069 mW. Every partition draws
0.042 mW less, and the block 163.385 mW against 163.551 mW.

T17's final database equals release 1.1's rebuilt top database byte for byte, and the
new partition LEF equals release 1.1's (``top-gain`` compares them). The top's
``frozen`` check found its netlist, placement, clock tree, pins and pin order unchanged.
It starts from release 1.1's DEF, because sign-off takes a start equal to the final
database for an error. The outline is left out of it, since from a DEF sign-off reads
the core as the rows, which lie in the spine alone, and the locked ``die_area_um2`` goal
holds the outline instead.

``signoff run --release`` on the run's data gave ``SIGNOFF PASS ssc_part_gain_eco``
(31 passed) and ``SIGNOFF PASS ssc_top_gain_eco`` (32 passed).
