=====================================
Hand-off reports of the clean run T13
=====================================

Excerpts of the reports that ``make views`` wrote to build/views/reports/ in the clean
run (T13 on S7, commit 58951e2; the clone was changed only by runs/signoff.csv, which the
run itself recorded). The reports themselves are not kept here.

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
