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
the views fault was found, so that one run would cover both fixes.
