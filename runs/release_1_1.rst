Release 1.1: drawn H-tree, reset constraints and reset tree
============================================================

Release 1.0 left two departures from the specification: the H-tree's upper trunk and
its crossings ran on Metal4 and Metal5, and flat timing missed by 12 ps in ``shift`` on
``rst_n``. This record covers the trials that led to the fixes and the clean run that
signs both levels off with them.

Reset constraints
-----------------

In release 1.0 every mode gave ``rst_n`` a ``set_max_delay -ignore_clock_latency 11.76``.
Its input delay counted from the reference register's clock arrival (2.315 ns at the
slow corner), while the bound dropped the capture latency, so the reset net kept only
about 4.4 ns inside the block. The constraints now follow how ``rst_n`` moves in each
mode (specification, Reset timing by mode). With only the SDC changed, sign-off's timing
group and flat timing were run again on the data of S7 and T13::

   signoff run signoff/ssc_top.toml --only timing   ->  8 passed (constrained, sdc and
                                                         exceptions among them)
   make flat-timing                                  ->  FLAT PASS
     PASS shift slow setup: worst slack 39.008 ns
     PASS shift fast hold: worst slack 0.053 ns

The top's sign-off hold slack moved from +0.144 to +0.129 ns, because ``rst_n`` now has
a removal check in ``shift``.

Reset tree
----------

``flow/common/reset_tree.tcl`` replaces the buffers that placement leaves on the reset
net with a built tree (specification, Reset timing by mode). It was tried on copies of
S7's and T13's global placement, rerun from the resize step through the clock tree,
with the release 1.0 partition views at the top. Figures are placement estimates at the
slow corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition, S7
     - Partition, tree
     - Top, T13
     - Top, tree
   * - Sinks
     - 179
     - 179
     - 113
     - 113
   * - Buffers on the reset net
     - 30 (29 ``buf_1``)
     - 33
     - 18
     - 30
   * - Cell area of those buffers (um2)
     - 234
     - 591
     - 156
     - 602
   * - Worst slew at a reset pin (ns)
     - 0.354
     - 0.124
     - 0.724
     - 0.164
   * - Insertion, driver to reset pins (ns)
     - 0.727 to 1.979
     - 0.473 to 1.048
     - 0.264 to 2.875
     - 0.334 to 1.073
   * - Reset slack in ``func``, slow (ns)
     - +2.902
     - +3.885
     - +7.718
     - +7.827
   * - Reset slack in ``shift``, slow, flow constraints (ns)
     - +41.14
     - +42.13
     - +2.966
     - +4.213

Neither repair_design nor the hold repair after the clock tree touched the tree (451
and 90 hold buffers were added, none on the reset net), so it is not marked dont_touch.
The first version removed placement's buffers with ``remove_buffers`` on a list of names
that matched nothing, which strips every buffer of the design (1,740 here), so the
script now checks the names first.

H-tree wires, trial T14
-----------------------

T14 reran the top from T13's placement (clock tree to the ECO and sign-off, 8 threads)
with ``flow/ssc_top/htree_route.tcl``. The script draws the tree's nets itself. Each
attempt that kept the drawn nets as ordinary wiring ended in one of the tools:

* The global router skips a net that already has wire and gives it no guides, but its
  antenna repair builds wires for every net from the guides and deletes them all after
  the check, the drawn ones too. After the step the nets had no wire.
* ``check_antennas`` in the hook after global routing then stopped::

     [ERROR ANT-0008] No detailed or global routing found. Run global_route or detailed_route first.

* The detailed route step found no routes once the drawn nets had no guides::

     Error: detail_route.tcl, 8 Global routing failed, run `make gui_grt` and load ...

* With guides written over the drawn wires, the detailed router took the nets up again
  in its first pass and stopped on a pin that its stack covers::

     [ERROR DRT-1231] Pin clk_htree_centre/X does not have access point

The nets are therefore special wiring while a router runs, which both routers leave
alone and route around, and ordinary fixed wiring everywhere else (after detailed
routing and at the end of the ECO), where extraction reads them. Special wiring on the
cells' own layers failed the placement checks::

     [WARNING DPL-0010] Blocked layers check failed (7).
     [ERROR DPL-0033] detailed placement checks failed.

so the Metal1 and Metal2 parts of the stacks are added only with the ordinary wiring, and
Metal2 obstructions hold their place in the meantime. With that, detailed routing ended
with 0 violations, the ECO's too, and ``tests/clock/htree_wires.tcl`` passed on the
final database. T14's sign-off of the top found one fault of the drawing, the first
pad's stack off the 5 nm grid::

     fail rules/Off_Grid/Metal2: 1 ...: clk_htree_bar at 1865.787 1400.700 um

Every point taken from a pin is now snapped to the grid. The rest of T14's sign-off
passed, LVS and antenna among them.

The tools kept the drawn nets once they were special wiring, so no item is listed as a
fault of a tool.

First clean run, S8 and T15
---------------------------

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` ran on a fresh clone of aae42c9 with
an empty build folder and took 5,008 s. The partition passed sign-off (29 passed, setup
+1.216 ns, hold +0.093 ns) and its clock report, and the top passed every project check
on its data: clock report and H-tree wires, flat timing in every mode (setup +0.737 ns,
hold +0.063 ns slow and +0.046 ns fast, ``shift`` setup +38.977 ns), IR drop, TopMetal2
spacing, the strict antenna deck, scan and the four-state check. Two steps failed.

The top's sign-off failed one group::

   FAIL  electrical   25 of 28 items passed
     fail capacitance/func/slow_1p08V_125C: 2 pins over; worst output1023/X 315.4 fF
       (at most 300), output1015/X 308.5 fF (at most 300)

Both are ``sg13g2_buf_1`` port buffers 780 um from their pins on the south edge, 80 um
further than in T13 (299 um of Metal3 and 780 um of Metal4). The ECO's report had listed
both from the extracted loads, but its ``repair_design`` works on wire load models on a
routed block (``[WARNING EST-0027] no estimated parasitics. Using wire load models.``),
and left them. Setting the parasitics source to the detailed routing stopped it instead::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_3450_/Y' and net
   '_1053_' at grid (1861200, 1976400): found route to 1 pins, expected 4

The ECO now takes the drivers from the timer's capacitance report on the SPEF and sizes
each up one step until the report is empty. On T15's ECO input it made both buffers
``sg13g2_buf_2`` and rerouted six nets, and sign-off's timing group then passed (8 of 8,
electrical 28 of 28).

``make views`` failed on the top's SDC views in ``func`` and ``bist``::

   FAIL the port delays count from 2 references
   SDC VIEW ssc_top_func FAIL

since ``rst_n`` now counts from the ideal edge there. ``flow/views/sdc_views.py`` takes
an input that the mode bounds with ``set_max_delay -ignore_clock_latency`` apart from the
other ports, and fails if such an input counts from a reference pin. On T15's data all
six SDC views and the manifest then passed (25 views). With ``rst_n`` counting from the
reference pin under its bound, the view fails as it should::

   FAIL rst_n is bounded as an asynchronous input but counts from a reference pin
   SDC VIEW ssc_top_func FAIL

A second clean run was started at e579832 and stopped in the partition's routing once
the views fault was found, so that one run would cover both fixes. The third, at
c3fdc2b, stopped in the partition's ECO after 1,625 s::

   Error: eco.tcl, 85 ECO: no instance u_inflight.merge_cells[0]$_DFF_P_

The capacitance report names instances with the netlist's escapes, and the database
holds this one with escaped brackets. The ECO now compares names without escapes, and a
driver with no larger size is reported and left to repair_design. On that run's
partition it makes the two flops over 300 fF, ``u_inflight.merge_cells[0]`` (0.34 pF)
and ``u_filter.g_gain_set[1].gains_q[41]`` (0.31 pF), ``sg13g2_sdfrbpq_2``. S8's ECO had
left both to repair_design, and S8's sign-off passed them.

Clean run S9 and T16
--------------------

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` ran on a fresh clone of f2307b7 with
an empty build folder. The flows used 8 threads, ``signoff`` 6 cores, the clock scripts
and each flat session 4 threads. The figures of both levels are recorded in
runs/signoff.csv by that run. Wall time of each step:

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time (s)
     - Result
   * - ``part-signoff`` (partition flow, ECO and sign-off)
     - 2,812
     - ``SIGNOFF PASS ssc_part``, 29 passed
   * - ``part-clock``
     - 10
     - pass: skew 0.456 / 0.172 ns against 0.55 ns, SRAM advance 0.329 to 0.462 ns, hold
       buffers 2.9%, reset slew 0.140 / 0.058 ns against 0.4 ns
   * - ``top-signoff`` (partition views, top flow, ECO and sign-off)
     - 1,562
     - ``SIGNOFF PASS ssc_top``, 30 passed
   * - ``top-clock``
     - 7
     - pass: skew 0.064 / 0.035 ns against 0.4 ns, hold buffers 3.0%, reset slew 0.168 /
       0.073 ns, ``HTREE PASS`` (7 nets)
   * - ``top-picture``
     - 11
     - runs/ssc_top_routed.png
   * - ``flat-timing``
     - 110
     - ``FLAT PASS`` in every mode at both corners
   * - ``power-check``
     - 14
     - pass: 0.16% VDD and 0.16% VSS summed, grid current at most 21% of its limit
   * - ``tm2-check``
     - 1
     - pass
   * - ``antenna-strict``
     - 434
     - pass: no gate marked
   * - ``scan-check``
     - 82
     - pass, all ten chains
   * - ``xcheck``
     - 15
     - pass, RTL and final netlists
   * - ``views``
     - 192
     - pass: 25 views written and checked

The whole run took 5,250 s and ended with status 0.

Before and after, against the clean run of release 1.0:

.. list-table::
   :header-rows: 1

   * - Figure
     - S7 and T13 (1.0)
     - S9 and T16 (1.1)
   * - Partition setup, sign-off (ns)
     - +1.022
     - +1.220
   * - Partition hold, sign-off (ns)
     - +0.067
     - +0.093
   * - Top setup, sign-off, ``func`` / ``shift`` (ns)
     - +1.052 / +0.535
     - +0.926 / +39.166
   * - Top hold, sign-off (ns)
     - +0.144
     - +0.138
   * - Flat setup, ``func`` and ``bist``, slow (ns)
     - +0.768
     - +0.690
   * - Flat setup, ``shift``, slow (ns)
     - -0.012 (``rst_n``)
     - +38.930
   * - Flat hold, slow / fast (ns)
     - +0.197 / +0.041
     - +0.055 / +0.045
   * - Tap spread, slow / fast (ps)
     - 24 / 18
     - 0 / 0
   * - Insertion, flat, slow / fast (ns)
     - 2.594 / 1.163
     - 2.463 / 1.066
   * - Skew over all flops, flat, slow / fast (ns)
     - 0.462 / 0.208
     - 0.493 / 0.174
   * - Skew in a partition, slow / fast (ns)
     - 0.437 / 0.158
     - 0.456 / 0.172
   * - Skew over the top's flops, slow / fast (ns)
     - 0.060 / 0.030
     - 0.064 / 0.035
   * - Partition reset net: buffers, worst slew slow (ns)
     - 30 from placement and repair (234 um2), 0.416
     - 33 of the tree (592 um2), 0.140
   * - Top reset net: buffers, worst slew slow (ns)
     - 22 from placement and repair, 1.083
     - 30 of the tree (602 um2), 0.168
   * - H-tree ``clk`` (um)
     - TopMetal1 3.5, Metal5 4.5
     - TopMetal1 4.0
   * - H-tree ``clk_htree_trunk`` (um)
     - TopMetal1 1,452.8, Metal4 4.2, Metal5 11.4
     - TopMetal1 1,458.9
   * - H-tree ``clk_htree_bar`` (um)
     - TopMetal1 67.6, Metal4 1,376.0, Metal5 450.6
     - TopMetal1 1,433.0, TopMetal2 339.1, Metal5 0.2
   * - H-tree legs (um)
     - Metal3 2.9 to 12.9
     - Metal2 1.2 to 4.0, Metal3 6.4
   * - Cell area, partition / top (um2)
     - 318,081 / 95,893
     - 317,538 / 95,862
   * - Hold buffers, partition / top
     - 3.1% / 2.4%
     - 2.9% / 3.0%
   * - Grid current, worst segment
     - 13% of its limit
     - 21% of its limit

The partition is S8 again but for the ECO, which made two flops ``sg13g2_sdfrbpq_2``
(setup +1.220 ns against S8's +1.216 ns). The top's ECO made the two output buffers of
T15 ``sg13g2_buf_2``, and its sign-off passed the capacitance check. The flat setup
margin fell by 78 ps from T13, on the top's own path from ``u_input_stage`` into
``u_bearing_map``, and the flat hold margin at the slow corner by 0.142 ns, into the
merge register, which is still the crossing with the least hold slack (+0.045 ns at the
fast corner). The reset crossing into the partitions has +7.900 ns of flat setup slack
in ``func`` at the slow corner (T13: +6.619 ns) and +0.607 ns of hold at the fast corner.
The reset trees added 63 buffers to the two levels' 52 and 1,194 um2 of cells for
394 um2, and took the worst reset transition from 1.083 to 0.168 ns.

``signoff run --release`` on the run's data gave ``SIGNOFF PASS ssc_part`` (30 passed)
and ``SIGNOFF PASS ssc_top`` (31 passed).
