================
Hand-off reports
================

``make views`` writes the flat timing reports of the assembled block, the tap arrivals,
the partition crossings and the library margin to build/views/reports/. This page keeps
excerpts from three runs: release 2.1's views on the clean run S22 and T27, release
2.0's on S18 and T22, and release 1.0's views of T13. The reports themselves are not
kept here.

Clean run S22 and T27
=====================

``make views`` at ac29e43 passed in 358 s inside the clean run. The flat views then
learned to read one SPEF of the whole block, joined at the partition pins (runs/release_2_1.rst,
Flat timing with joined parasitics), so ``make views`` was run again at 94dd612 in a
clone of that commit on the clean run's databases and extraction, into a folder of its
own. It passed in 437 s, with the parasitics of every session whole::

   PASS func slow parasitics: every driver with a load is annotated in full (2001 unannotated drivers have no load)
   VIEWS LIBERTY PASS in 42 s
   VIEWS REPORTS PASS in 125 s
   VIEWS MARGIN PASS in 72 s

The excerpts below come from that second run.
The 2,001 drivers without parasitics have no load: the open outputs of the spare cells,
the tree's dummy loads, the spare tie-high outputs, the last buffers of three clock delay
chains and the partitions' output buffers on ports that the top leaves open.

Tap arrivals of the H-tree (``tap_report.txt``), late arrivals in ns from the ``clk``
pin, ``func`` mode::

   slow corner
   tap spread 0 ps (earliest 0.726, latest 0.726)
   top flip-flops      887    2.419     2.539   2.480  -
   u_part0 flip-flops  2207   2.337     2.780   2.501  2.054
   u_part0 SRAMs       4      1.683     1.753   1.728  1.027
   all flip-flops      9715   2.337     2.780   2.499  -

Crossings with the least slack over the four partitions (``crossings_summary.txt``)::

   mode   interface  crossing                corner  check  worst slack  at
   func   deal       top -> partition        fast    hold   0.311        top -> u_part3
   func   merge      partition -> top        fast    hold   0.312        u_part3 -> top
   func   xv         partition -> partition  slow    setup  4.327        u_part3 -> u_part2
   func   merge      partition -> top        slow    setup  5.343        u_part1 -> top

Library margin (``library_margin.txt``)::

   level           mode  grade   period  worst slack  negative endpoints
   ssc_part alone  func  100mhz  10.00   0.229        0
   ssc_part alone  func  85mhz   11.76   1.496        0
   ssc_top flat    func  100mhz  10.00   0.008        0
   ssc_top flat    func  85mhz   11.76   1.768        0

``bist`` gives the same figures. The block's worst path with 0.1.4 is the one that
sign-off reads as the top's worst, from ``u_input_stage.beat_data[17]`` to
``u_bearing_map.step_q[15]``, and it keeps 8 ps at 10 ns. The partition's is the SRAM
read from ``u_bank2`` into ``u_hist_ctrl.captured_words[152]``. The cause of the loss
is below (What makes 0.1.4 slower).

Not checked in this run: the SDC views were written and read back as before, and the
block's Liberty views were checked against the netlist's ports and arcs, not compared
arc by arc with release 2.0's.

Clean run S18 and T22
=====================

``make views`` at commit 33abbff read the final data that ``make signoff`` left for S18
and T22 at 4e25d01: both levels' GDS and final database, the partition's abstract and
timing views, and the netlists and extraction of the 100 MHz sign-off. It passed in
225 s and, in a second run, 234 s, against 190 s for T22's own views, with three sta
sessions at once on four threads each. The margin sessions add about 40 s. The SDC views
of the second grade are written beside the first, so ``views-sdc`` still takes 52 s.

From this run on, the block's Liberty views and the flat reports read the same Liberty
files as sign-off and the flat timing check: the flow platform's copies of the cell views
(release 0.1.3) and the kit's SRAM views. Sign-off repairs the unit of one
``max_capacitance`` in the platform's SRAM copies, which leaves them equal to the kit's
files, so the SRAM's timing is the same either way. T22's own views were made with the
kit's later cell release 0.1.4. The flat figures now agree with the flat timing check to
the picosecond:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Flat figure, 10.0 ns
     - T22's views (0.1.4)
     - This run (0.1.3)
     - Flat timing check
   * - Setup, slow, at ``u_bearing_map.step_q[15]``
     - +0.045 ns
     - +0.278 ns
     - +0.278 ns
   * - Hold, slow, at ``u_sweep_store.g_row[7].row_q[10]``
     - +0.182 ns
     - +0.228 ns
     - +0.228 ns
   * - Hold, fast, at ``u_sweep_store.g_row[11].row_q[7]``
     - +0.052 ns
     - +0.081 ns
     - +0.081 ns
   * - Merge hold, fast, partition to top
     - +0.094 ns
     - +0.120 ns
     -
   * - Tap arrival, slow
     - 0.669 ns
     - 0.661 ns
     -
   * - Latest flip-flop clock arrival, slow
     - 2.556 ns
     - 2.526 ns
     -

Tap arrivals of the H-tree (``tap_report.txt``), late arrivals in ns from the ``clk``
pin, ``func`` mode::

   slow corner
   tap spread 0 ps (earliest 0.661, latest 0.661)
   top flip-flops      880    2.418     2.521   2.455  -
   u_part0 flip-flops  2183   2.244     2.526   2.373  1.865
   u_part0 SRAMs       4      1.613     1.682   1.649  1.021
   all flip-flops      9612   2.244     2.526   2.381  -

Crossings with the least slack over the four partitions (``crossings_summary.txt``)::

   mode   interface  crossing                corner  check  worst slack  at
   func   scan       partition -> top        slow    setup  1.338        u_part3 -> top
   func   scan       top -> partition        slow    setup  1.976        top -> u_part1
   func   merge      partition -> top        fast    hold   0.120        u_part0 -> top
   func   deal       top -> partition        fast    hold   0.402        top -> u_part2

Library margin
==============

Sign-off reads release 0.1.3 of the cell views, and the kit already ships 0.1.4. To show
what a move to the later release would cost, ``views-margin`` times each level again
with the kit's 0.1.4 cell views at the slow corner, the partition alone on its final
netlist and extraction and the block flat, in ``func`` and ``bist`` at the period of each
grade. Both grades share one layout, so the same netlists and extraction serve both.
The figures go to ``reports/library_margin.txt`` with each worst path's start and end,
and the full path to ``reports/margin/``. They are figures, not checks: a negative one is
printed as such and does not fail ``make views``.

On T22's data every figure is positive. ``func`` and ``bist`` give the same worst path
at each level and grade, so each row below stands for both. The sign-off column is
sign-off's own worst setup slack of the level (for the block, that of the flat timing
check, which equals the top's sign-off). The margin session on the platform's cell views
gives the same figures, within 2 ps at 11.76 ns.

.. list-table::
   :header-rows: 1
   :widths: 16 10 14 14 46

   * - Level
     - Period
     - Sign-off (0.1.3)
     - Kit (0.1.4)
     - Worst path with 0.1.4
   * - ``ssc_part`` alone
     - 10.0 ns
     - +0.235 ns
     - +0.186 ns
     - ``u_bank2.u_macro/A_DOUT[24]`` to ``u_hist_ctrl.captured_words[152]``
   * - ``ssc_part`` alone
     - 11.76 ns
     - +1.694 ns
     - +1.681 ns
     - ``u_deal_in.header_gains[15]`` to the output ``xa_out[15]``
   * - ``ssc_top`` flat
     - 10.0 ns
     - +0.278 ns
     - +0.045 ns
     - ``u_input_stage.beat_data[17]`` to ``u_bearing_map.step_q[15]``
   * - ``ssc_top`` flat
     - 11.76 ns
     - +2.038 ns
     - +1.805 ns
     - the same path

The block's worst path is the top's own logic from the input stage to the bearing map,
about 30 stages of small cells. With 0.1.4 its data path from the clock pin to ``D``
grows from 8.938 to 9.151 ns. The ``sg13g2_nand2_1`` stages alone take 0.076 ns more,
``sg13g2_nand3_1`` 0.041 ns and ``sg13g2_o21ai_1`` 0.034 ns. The launch clock
arrives 0.023 ns later, while the capture side's earlier arrival comes back as common
path pessimism, so the block loses 0.233 ns at either period.

The partition's worst path at 10 ns starts at an SRAM read, which both releases time
alike (9.48 ns from ``A_CLK`` to ``A_DOUT``). Nearly all of its 0.049 ns comes from the
clock. The launch through the bank's clock gate arrives 0.022 ns later with 0.1.4 and the
capture through the register tree 0.025 ns earlier, and the two branches part at the
``clk`` port, so no common path pessimism is given back. At 11.76 ns the worst path
ends at an exchange output under its 6.5 ns budget and loses 0.013 ns against sign-off.

The figures excerpted from ``library_margin.txt``::

   level           mode  grade   period  worst slack  negative endpoints
   ssc_part alone  func  100mhz  10.00   0.186        0
   ssc_part alone  func  85mhz   11.76   1.681        0
   ssc_top flat    func  100mhz  10.00   0.045        0
   ssc_top flat    func  85mhz   11.76   1.805        0

   LIBRARY MARGIN with cell release 0.1.4, slow corner: worst 0.045 ns
   (ssc_top flat func 10.00 ns), 0 of 8 figures negative

Each new check was seen to fail once. With ``PDK_ROOT`` pointing at a folder without the
kit, ``views-margin`` failed on the two missing Liberty files before any session ran. On
a partition SPEF cut to 5 MB, every session that read it stopped at read_spef's syntax
error and the target failed. A figure line cut after its endpoint count, or with a slack
that is not a number, was rejected by the parser. With a grade file of 9.8 ns the four
figures came out negative (-0.014 ns for the partition and -0.155 ns flat), were printed
as such, and the target passed. A grade without a file failed ``views-sdc`` and the
manifest.

The first margin sessions crashed now and then (signal 11, or an assertion in sta's
edge table). They counted the negative endpoints after ``find_timing_paths``, and the
count runs a search of its own, which frees the path ends that ``find_timing_paths``
returned. The session now counts first and takes the worst path's names at once, and
eight runs in a row then passed.

What makes 0.1.4 slower
-----------------------

On S21 and T26 the block's margin at 10 ns came out negative, -0.123 ns on the same
path from ``u_input_stage.beat_data[17]`` to ``u_bearing_map.step_q[15]``, where
sign-off reads +0.113 ns. The two cell files were compared group by group, and the path
was timed through the same pins with each. No delay table on the path differs. Release
0.1.4 widens every input pin's ``rise_capacitance_range`` and
``fall_capacitance_range`` to about 10% either side of the nominal value, where 0.1.3
gives both bounds equal, and OpenSTA takes the upper bound on late paths and the lower
one on early paths. So each stage of the late path drives a slightly larger load. For
``sg13g2_nand2_1`` the whole difference between the two files is four lines of this
kind::

   <       rise_capacitance_range (0.00288191, 0.00288191);
   >       rise_capacitance_range (0.00251623, 0.00323939);

Along the path the load of a stage grows by a median of 3.2% and its delay by 2.5%.
The data path takes 0.215 ns more, 0.177 ns of it at the ``nand2_1``, ``nand3_1``,
``nor2_1`` and ``o21ai_1`` stages that make up 24 of its 30 stages, and the clocks
0.019 ns net of the larger common path credit. With the ranges of 0.1.4 collapsed to
the nominal capacitance, both levels' slacks came back exactly to the 0.1.3 figures.
The partition's 0.049 ns lies in its clock tree alone. Of the 47 cell types in the
design, 45 differ in these ranges, six have delay tables that move by at most 0.2%, and
none has a new setup or hold table.

A move to 0.1.4 therefore costs about 2.5% on every long path of small gates, and the
block's worst path, with 30 such stages, would need larger cells to get it back.

Not checked: the margin covers setup at the slow corner only, neither hold nor the typical
and fast corners. The 85 MHz figures are read on the 100 MHz sign-off's netlists and
extraction, which equal the 85 MHz sign-off's (the SPEF files differ only in their date
line). The block's new Liberty views were checked against the netlist's ports and arcs as
before, not compared arc by arc with T22's.

Clean run T13
=============

Excerpts of the reports that ``make views`` wrote to build/views/reports/ in the clean
run (T13 on S7, commit 58951e2; the clone was changed only by runs/signoff.csv, which the
run itself recorded).

Tap arrivals of the H-tree (``tap_report.txt``), late arrivals in ns from the ``clk``
pin, ``func`` mode::

   slow corner
   u_part0    u_part0/clkbuf_0_clk/A       0.736
   u_part1    u_part1/clkbuf_0_clk/A       0.713
   u_part2    u_part2/clkbuf_0_clk/A       0.714
   u_part3    u_part3/clkbuf_0_clk/A       0.737
   tap spread 24 ps (earliest 0.713, latest 0.737)
   top flip-flops      880    2.284     2.344   2.312  -
   u_part0 flip-flops  2250   2.156     2.593   2.325  1.856
   all flip-flops      9880   2.132     2.594   2.314  -

   fast corner
   tap spread 18 ps (earliest 0.325, latest 0.344)
   top flip-flops      880    0.956     0.986   0.970  -
   u_part0 flip-flops  2250   1.005     1.162   1.054  0.820
   all flip-flops      9880   0.956     1.163   1.039  -

Crossings between the top and the partitions, worst over the four partitions
(``crossings_summary.txt``), slack in ns::

   mode   interface  crossing                corner  check  worst slack  at
   func   deal       top -> partition        fast    hold   0.195        top -> u_part3
   func   xv         partition -> partition  slow    setup  5.544        u_part0 -> u_part1
   func   xa         top -> partition        fast    hold   0.466        top -> u_part3
   func   merge      partition -> top        fast    hold   0.143        u_part1 -> top
   func   scan       partition -> top        slow    setup  2.525        u_part2 -> top
   func   reset      top -> partition        slow    setup  6.619        top -> u_part0
   bist   bist       top -> partition        fast    hold   0.344        top -> u_part2
   shift  scan       top -> partition        fast    hold   0.395        top -> u_part3
   shift  reset      top -> partition        slow    setup  -0.012       top -> u_part0

Worst paths (``*_setup.rpt``, ``*_hold.rpt``): in ``func`` at the slow corner the worst
setup path of the ``clk`` group runs inside ``u_part1`` at +0.768 ns, and the reset
release from ``u_reset_sync.second_stage_n`` to the partitions' gain registers has
+6.619 ns. In ``shift`` at the slow corner ``rst_n`` reaches 16 reset pins in ``u_part0``
and ``u_part3`` at -0.012 ns (signoff/pending, flat_timing). The least hold slack is
+0.041 ns at the fast corner, into ``u_part2/u_bank2.u_macro/A_DIN[36]``.
