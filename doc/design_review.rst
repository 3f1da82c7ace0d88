===========================
Mousebird-SSC design review
===========================

Before design work started, the plan was checked by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across boundaries and
corners, the clock and power plans, and the design's own hazards. Every row below is
a fault that was shown with a failing case. R1 to R12 were found in that check, and
R13 and R14 were found later by reading the plan, and all fourteen are fixed in the
specification. R21 to R30 came from the layouts and their runs, and the fix column says
which of them stay open. R31 to R34 came from the same kind of check of the one-gain-set
change of release 1.2, made before its patch was written. R35 to R42 came from one such
check of the plan for the 100 MHz grade of release 2.0, which recomputed the budgets at
10 ns from the kit's Liberty tables. R43 to R49 came from the same check of the spare
cell plan of release 2.1, worked on trial layouts with the spares (S19 and T24) and on
release 2.0's routed data. The last column names the bench runs and flow runs that
cover each one.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 33 22

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A gap of G idle cycles inside a sweep held the beat before it in the
       look-ahead register until the next beat arrived. That beat's latency grew by
       G, and it missed the scan converter's fixed overlay delay.
     - high
     - Every beat is dealt exactly two cycles after acceptance. If the next beat has
       not arrived by then, partition 3's upper neighbours fall back to its own
       cells 14 and 15, and the model takes acceptance edges as input.
     - gaps
   * - R2
     - Partition 0 needs cells 14 and 15 of the previous beat, but no register in the
       pipeline still held that beat, so the window of cells 0 to 3 was wrong in
       every beat.
     - medium
     - Two seam registers in the top, one per seam direction, are loaded when a beat
       is dealt.
     - workload, gaps
   * - R3
     - A configuration packet carries 64 bits of gains, but the deal had 32 data
       bits, so a packet needed two slots and broke one beat per clock.
     - medium
     - The deal data field is 64 bits. The gains travel in the sweep header's slot,
       so a configuration packet takes no slot of its own.
     - workload (33 cycles a sweep with configuration packets between), config
   * - R4
     - Weighting the previous sweep by the fraction alone is right only for a step of
       exactly one bin. With a 32-LSB step, bin 100 got cur + (prev - cur)/8 instead
       of the mean.
     - medium
     - The weight is the fraction over the bearing step, clamped to one, with the
       skip cases stated.
     - steps
   * - R5
     - The latency was stated as 8 cycles, but the registers in series gave 9, so the
       spare was 3 cycles and not 4.
     - low
     - Latency is counted register by register. With the second filter stage it is
       10 cycles, with 2 spare against the limit of 12.
     - workload (latency figure), every run checks each beat at exactly 10 cycles
   * - R6
     - The SRAM Liberty has its clock-to-output arc from ``A_CLK`` only. With
       ``A_CLK`` gated off in BIST, the BIST read, the slowest path at 9.45 ns with
       derate, went untimed.
     - high
     - One gate drives ``A_CLK`` and ``A_BIST_CLK`` and closes only while ``scan_en``
       is high. The BIST inputs are gated by ``bist_en``, so they are constant in
       func.
     - partition sign-off timing in bist mode, showing the ``A_CLK`` to ``A_DOUT``
       paths of all four banks, and bist
   * - R7
     - A reset alone in mid-sweep left the sweep buffer holding a data beat, which
       the parser then took as a header, and the stream stayed misframed.
     - high
     - The sweep buffer must restart at a packet boundary together with ``rst_n``,
       and the first beat accepted after reset is a header.
     - reset
   * - R8
     - In bist mode ``in_ready`` rose after the clear, and the block accepted sweeps
       and drove ``out_valid`` with March data.
     - medium
     - ``in_ready`` and ``out_valid`` stay low while ``bist_mode`` is high, and no
       clear runs.
     - bist
   * - R9
     - The history clear writes 8,192 words in 2,048 cycles, which the in-flight
       table, then the only write path, could not do.
     - low
     - The clear has its own input to each bank's port multiplexer. The table is the
       only write path in functional traffic.
     - reset (edge at which ``in_ready`` rises)
   * - R10
     - About 141 output wires had to run east through a 40 um channel under the south
       partitions, against about 120 derated Metal3 and Metal5 tracks.
     - high
     - The south channel is sized from the pin wires at 60% of the derated tracks,
       70 um.
     - top global route without overflow, congestion map in runs/, and the
       floorplan check
   * - R11
     - About 325 wires cross the spine's south half. A 130 um spine has about 410
       derated vertical tracks, so they took 80% before the top's own wiring.
     - medium
     - The spine width is the larger of the routing width at 60% of derated tracks
       and the 58% utilization width. The surplus is a placement-blocked corridor.
     - top global route, congestion map of the spine in runs/
   * - R12
     - A 0.5 ns SRAM clock advance inside the 0.8 ns skew figure left 0.15 ns for a
       gated tree that gives about 0.3 ns.
     - medium
     - Skew is measured over flip-flops. The SRAM advance is a designed offset of
       0.25 to 0.55 ns with its own check, and the remaining SRAM input hold is
       closed with delay cells, about 5% of the cell area.
     - top clock tree run, the clock script's report of skew, tap spread, insertion
       and SRAM advance at both corners in runs/
   * - R13
     - The in-flight table could not both absorb the beats that follow a stall and
       keep one beat per clock. Every accepted beat is dealt two cycles later, and
       up to six more results still reach the table after it fills.
     - high
     - The peak occupancy is derived from the bank schedule (three entries held) and
       the table-full stall is removed. ``dl_ready`` means only that the clear is
       done.
     - ``model/occupancy.py``, samebin and gaps, with the table-full assertion in
       the RTL
   * - R14
     - With a second filter stage, an entry could retire while an older read of its
       word was still in use.
     - high
     - Every beat reads its own word, and an entry is removed one cycle after its
       write, which is exactly when the last read that could miss the write has been
       merged.
     - samebin, with a gap between beats 0 and 1
   * - R15
     - Gains can change only through a configuration packet between a sweep's last beat and the next header, so a single gain set loaded one cycle after the header's deal would serve every beat. The second set in each partition (about 130 cells) is never needed at the ports.
     - low
     - Closed in release 1.2. The RTL was frozen with both sets, so the change is an ECO on release 1.1's routed partition (``eco/gain``): the second set, its clock gate, the set toggle, classification's copy of it and bit 2 of ``gain_select`` are gone, 183 cells and 6,203 um2 fewer a partition (S10). The specification's Gains section gives the edge argument.
     - config run with a packet right before the header, the partition mutant draw on the patched RTL, and the clean run of release 1.2 (runs/release_1_2.rst)
   * - R16
     - The peak table occupancy is 3, and ``INFLIGHT_ENTRIES`` at 8 left slots 3 to 7 unwritten, about 220 cells each in every partition.
     - medium
     - Fixed: ``INFLIGHT_ENTRIES`` is 4, the smallest accepted setting that holds the peak. Slot 3 is still never written, since no setting below 4 is accepted, and is listed among the mutant survivors.
     - ``make model-test``, whose occupancy search fails when the RTL default is above that setting, ``tests/entries/run.sh`` at 4 and 8, and the clean runs S24 and T29 (runs/release_2_2.rst) and S25 and T30 (runs/release_2_3.rst)
   * - R17
     - The spine's placeable area is a central block, so the H-tree's root buffer at the south edge and the tap buffers beside each partition's clock pin fall in placement-blocked corridors.
     - medium
     - Fixed: the corridors are soft blockages, which keep global placement out and let the legalizer accept the trunk buffers and repair buffers there (runs/top_backend.rst). The H-tree script still opens a hole under each trunk buffer. ``check_placement`` is clean through routing.
     - top clock tree run, ``check_placement``, tap-arrival report at both corners
   * - R18
     - The deal, merge and BIST registers in the top lie only 100 to 300 um from the partitions' pins at the die centre, so about 470 crossing bits may need hold delay, which could take the top's hold cells past 10% of its cell area.
     - medium
     - Fixed in the top: its flow times the partition views' arcs 25% early, since a view gives one delay per arc from the late paths, and hold repair then delays the crossings (191 hold buffers, 3.4% of the top's cell area in T10). Flat timing of T10 met hold in every mode (+0.039 ns at the fast corner), where T9 had missed by 0.326 ns into the merge register.
     - hold repair at the fast corner per level, flat timing
   * - R19
     - ``bist_mode`` changing in the cycle in which ``rst_n`` falls, or just before release with ``test_mode`` high, can put an SRAM access beside an ``A_BIST_EN`` change.
     - low
     - The specification now requires ``rst_n`` to have been low at one edge before the change and one edge after it, and the clear writes only once reset has ended.
     - bist and bistfault runs, the SRAM model's access check
   * - R20
     - The ``bist_done`` window opened at edge 20,483, three edges before the last compare, so ``bist_fail`` could be read before it was final.
     - low
     - ``bist_done`` is registered at exactly edge 20,487, after the last compare at 20,486, and the bench checks that edge.
     - bist and bistfault runs
   * - R21
     - The skew split of the plan (0.1 ns of tap spread, 0.3 ns in a partition, 0.4 ns in the top) adds the levels' shares, while the limit is one range over all flops. The partition's gated tree gave 0.472 ns in S5 against its 0.3 ns, although the flat skew was 0.489 ns against 0.8 ns.
     - low
     - Fixed: the Clocking section derives the partition's share from the flat limit, the tap spread limit and the top's centring, 0.55 ns at both corners, and the top keeps 0.4 ns. Flat timing still judges the 0.8 ns limit.
     - ``make part-clock``, ``make top-clock``, flat timing at both corners
   * - R22
     - The stock antenna repair after detailed routing aims at the limit itself, and ignores ``-ratio_margin`` there (a margin of 50 found nothing on a gate at 199.95). The kit's deck in its stricter form, which counts a diode only where a lower metal joins it, marked two gates in the partition at ratios of 200.4 and 211.9 against 200 on T11's assembled GDS. In release 2.3 it marked SRAM input pins at up to 257.9 (S25), because ``check_antennas`` sees an SRAM pin only through its LEF figures, while the deck also counts the SRAM's own wiring.
     - low
     - Fixed in release 2.4. Every SRAM input has a diode in its own Metal2 column, 12 to 24 um from the pin, placed with the rows before global placement, and every gate that an SRAM output drives has a diode beside it (``flow/common/macro_diodes.tcl``). After the router's repair the ECO puts a diode beside each gate at 90% of a cumulative limit or more, since the deck and ``check_antennas`` differ by a few tenths (200.2 against 199.68 in S26). The deck now runs on the partition's GDS too. An earlier trial with diodes on every net that reached an SRAM, placed after routing (S6), broke sign-off's antenna check and the slew limit at six SRAM pins; the diodes of release 2.4 are in the netlist before placement, so repair sees their load.
     - ``make antenna-strict`` on the partition's GDS and on the assembled GDS, runs/release_2_4.rst
   * - R23
     - The plan routes the H-tree on TopMetal1 and TopMetal2, but global routing shares those layers with the pin wires in the spine. In T11 it put the upper half of the trunk (697 um) on Metal4 and the crossings to the taps on Metal5, although the clock nets were given TopMetal1 and TopMetal2.
     - medium
     - Fixed: ``flow/ssc_top/htree_route.tcl`` draws the tree's nets on TopMetal1 columns and TopMetal2 bars with via stacks to the buffer pins, and the tree step places each buffer under its column. The register branch routes on Metal2 to Metal5.
     - ``make top-clock`` (``tests/clock/htree_wires.tcl``), flat timing's tap report, T14 and the clean run of release 1.1
   * - R24
     - In scan shift ``rst_n`` drives every flop's reset pin through the bypassed synchronizer under a ``set_max_delay`` of 11.76 ns. Its input delay is counted from the reference register's clock arrival while ``-ignore_clock_latency`` drops the capture latency, so the reset net has about 4.4 ns inside the block. Flat timing of T13 missed by 12 ps into ``u_part0`` and ``u_part3``; the top's sign-off, through the partition's view, passed.
     - low
     - Fixed: in ``shift`` ``rst_n`` is a clocked input at the 50 ns test clock, and in ``func`` and ``bist`` both ends of its bound leave latency out (specification, Reset timing by mode). The reset net of both levels is a built tree held to 0.4 ns.
     - flat timing in every mode, ``make part-clock`` and ``make top-clock`` (reset rows), the clean run of release 1.1
   * - R25
     - A net drawn by script as ordinary wiring does not survive the flow. The global router's antenna repair deletes its wire with everyone else's, and the detailed router takes it up again and stops on a pin that its stack covers (DRT-1231), as trial T14 showed.
     - medium
     - Fixed: the H-tree is special wiring while a router runs and ordinary fixed wiring after detailed routing and at the end of the ECO. Its Metal1 and Metal2 parts wait behind Metal2 obstructions, since special wiring on the cells' layers fails the placement checks (DPL-0010).
     - T14, ``make top-clock`` (``tests/clock/htree_wires.tcl``) and sign-off's routing, DRC and LVS checks in the clean run of release 1.1
   * - R26
     - A stack centred on a pin can fall off the 5 nm manufacturing grid, since a pin's centre can lie on an odd nanometre. T14's sign-off found the first pad's stack at x = 1,865.787 um (Off_Grid on Metal2 to Metal5).
     - low
     - Fixed: every point that the H-tree script takes from a pin or a port is snapped to the grid.
     - sign-off's routing and DRC checks in the clean run of release 1.1
   * - R27
     - ``remove_buffers`` with a list of names that matches nothing removes every buffer of the design, the clock tree too (1,740 in the reset tree's first trial).
     - low
     - Fixed: the reset tree script checks that every name on its list is an instance before it removes them, and stops if the sinks are not all back on one net.
     - the reset tree trials in runs/release_1_1.rst
   * - R28
     - The ECO's ``repair_design`` has no estimates of its own on a routed block and works on wire load models (EST-0027), so it does not repair what the extracted loads show. In the first clean run of release 1.1 it left two output buffers at 315.4 and 308.5 fF against 300, and the top's sign-off failed its capacitance check.
     - medium
     - Fixed: the ECO sizes up every driver that the timer's capacitance report lists on the SPEF, one step at a time, before ``repair_design``. A parasitics source of the detailed routing instead stopped ``repair_design`` on the global routes (RSZ-0074).
     - sign-off's electrical check in the clean run of release 1.1 (T16)
   * - R29
     - The ECO's report names instances with the netlist's escapes, and the database holds some with escaped brackets, so a name lookup failed and the partition's ECO stopped (``no instance u_inflight.merge_cells[0]$_DFF_P_``).
     - low
     - Fixed: names are compared without escapes.
     - the partition's ECO in the clean run of release 1.1 (S9)
   * - R30
     - The SDC views required every port delay to count from one reference, which the asynchronous ``rst_n`` of ``func`` and ``bist`` no longer does.
     - low
     - Fixed: an input that the mode bounds with ``set_max_delay -ignore_clock_latency`` is taken apart, and the view fails if such an input counts from a reference pin.
     - ``make views`` in the clean run of release 1.1, and the bad-input run in runs/release_1_1.rst
   * - R31
     - At the partition's own ports one gain set changes what a header dealt one slot after a data beat does. With the header in the next slot and new gains, the set is written at the edge before stage 1 samples that beat, which then gets the new gains where release 1.1 gave it the old ones.
     - medium
     - Fixed in the interface: a header with new gains is dealt at least two slots after the previous sweep's last data beat. The top always keeps this, since the configuration packet takes a slot between them, so nothing changes at the block's ports.
     - config run (the packet right before the header, h = L+2, eleven times)
   * - R32
     - A set written one edge early, from ``dl_valid`` and ``dl_type`` instead of the deal input register, passes a test whose new gains do not change the last beat's result, for example new gains of a class that the last beat does not have.
     - low
     - The config run's random gains change every class, and its h = L+2 cases fail such a variant: the locked bench run on it failed the config run at stimulus line 49, a sweep's last beat followed by a packet and a header, and seven other runs.
     - config run, and the early-write variant in runs/release_1_2.rst
   * - R33
     - In the h = L+2 case the set is written at the edge at which stage 1 samples it, which release 1.1 never did. A timing exception on the set's registers would hide a hold miss there.
     - low
     - No change needed: no exception names the set's registers, so sign-off times the path from the set to stage 1 for hold like any other.
     - sign-off's slack and exceptions checks in the clean run of release 1.2
   * - R34
     - The argument needs headers and data beats to take the same number of edges from the deal input to stage 1. A stage added to data beats alone (the spare latency allows one) would move the last beat's sample to L+7, after the write.
     - low
     - The specification's Gains section states the condition. A repeater stage on the deal, which delays headers and data alike, keeps it.
     - config run
   * - R35
     - The SRAM advance was judged against the mean register arrival, but the read closes against the bank's own capture flops. At 10 ns the read needs 1.05 a + 0.95 d - 0.392 ns - wire >= 0, where a is the advance and d the capture flops' offset from the mean. With a = 0.55 and the capture flops 0.275 ns early (half the partition's skew share) it misses by 0.08 ns.
     - high
     - Fixed: the clock balance builds 0.70 ns against the mean, the window is 0.55 to 1.0 ns, and ``make part-clock`` also holds each bank's advance over its earliest capture flop to 0.40 ns, the read's floor. On release 1.2's partition that row reads 0.322 to 0.489 ns, within 0.03 ns of the advance against the mean, so the capture flops sit at the mean there.
     - ``make part-clock`` (the capture rows fail on release 1.2's partition, built for 85 MHz), sign-off's setup at the slow corner in ``func`` and ``bist``
   * - R36
     - The 85 MHz bin runs on the same database, whose 0.70 ns advance lies outside the 0.25 to 0.55 ns window that the specification gave for 85 MHz, although every path passes there.
     - medium
     - Fixed: one window, 0.55 to 1.0 ns, for both grades. At 11.76 ns it leaves the read 1.95 ns and the SRAM input setup about 4.4 ns.
     - ``make part-clock``, sign-off of ``ssc_part`` (85 MHz) on the same database
   * - R37
     - A repeater stage in the spare latency would not help the two top paths that missed at 10 ns on release 1.2's layout (bearing map step and weight bit 32), which are logic, and it would move ``out_valid`` to 11 cycles, against the interface's exactly 10.
     - medium
     - No RTL change: both paths close in the 10 ns synthesis and repair (T18 had +0.50 ns at the slow corner after routing). The weight is first dealt at h+3, so the divider would also have a second cycle without a latency change if it were needed.
     - top sign-off at 10 ns, workload latency of 10 in the bench
   * - R38
     - The plan took the SRAM figures at the wrong slew. At 0.19 ns of A_CLK slew the address hold at the slow corner is 0.93 to 1.00 ns, not 0.85, and the late-derated clock-to-output is 9.53 ns, not 9.49.
     - low
     - The specification gives the figures with their slew. Hold repair pads every SRAM input against the Liberty tables, so no flow setting changes.
     - sign-off's hold at the slow and fast corners
   * - R39
     - The top's register branch was padded to a typed-in partition latency of 1.58 ns from T10. A new partition with a different tree would put the top's flops off the partitions' mean (0.32 ns off at 1.9 ns), and the flat skew bound would reach 1.19 ns.
     - medium
     - Fixed: the partition's mean register arrival is measured on its routed, extracted database when its views are written, and the H-tree script reads that file and stops without it.
     - flat timing's skew and tap report at both corners, ``make top-clock``
   * - R40
     - The partition's scan and reset pins run straight through the top to its own pins in test, where the neighbours take 4.7 and 5.9 ns whatever the grade. Scaled budgets (5.1 and 5.5 ns) left ``rst_n`` 0.40 ns of top wire and ``scan_out`` less than nothing.
     - low
     - Fixed: these pins keep 6.0 ns in and 6.5 ns out in every grade.
     - sign-off's port budget check of both partition configurations, flat timing in ``shift``
   * - R41
     - The specification and interface gave figures that hold only at 11.76 ns (the ``rst_n`` bound of 7.06 ns, the reset tree's 6.71 ns, the port paths of 6.71 and 5.51 ns, the read's wire allowance).
     - low
     - Fixed: each period-derived figure is given for both grades, from the grade files. Counts in edges stand as they were.
     - each grade's SDC as sign-off reads it
   * - R42
     - The SRAM's Liberty and datasheet give no minimum cycle time, only a one-cycle access (9.05 ns at the worst-case corner) and a 0.4 ns minimum pulse width, so nothing checks the macro's own cycle at 10 ns.
     - low
     - Open: no figure exists to check against. The read path and the pulse width are timed, and the datasheet states a one-cycle access, which the 10 ns cycle gives.
     - sign-off's setup and pulse-width checks
   * - R43
     - No script makes a metal-only fix, and nothing would notice one that is not. The
       flow's electrical ECO (``flow/common/eco.tcl``) sizes, adds and moves cells, and
       a fix wired 170 um into a spare gate's 0.24 um² input could break the antenna
       rule with no diode allowed.
     - medium
     - Fixed in the plan: the specification gives the steps of a metal-only fix and
       the ``[frozen]`` configuration that it carries, and every cluster has two spare
       diodes. The fix script itself comes with the first functional ECO, the next
       release, since there is no fix to make yet.
     - the specification, Spare cells; the next release's frozen check
   * - R44
     - The trial top with spares failed sign-off's capacitance check on an output buffer
       (``output1019/X``, a ``sg13g2_buf_1`` driving ``out_data[59]`` over about 1 mm, at
       300.04 fF against 300). The ECO sizes only what ``report_check_types
       -violators`` lists, and that names only the worst pin.
     - medium
     - Fixed: the ECO reads the full list of pins and sizes up every driver within 5%
       of its limit in one pass. In T24 it took six output buffers to ``sg13g2_buf_2``.
     - sign-off's electrical check of the top
   * - R45
     - A top cluster was split 87 um apart, because each of its three rows took the
       nearest free spot alone and the centre fell in a reserved box. The check measured
       to a centroid where no spare stood.
     - low
     - Fixed: a cluster goes as one block of three rows, and the check holds every
       cluster to its three rows.
     - ``make spare-check``
   * - R46
     - The specification said that spares keep 40 um from the H-tree's buffers, but the
       script reserves boxes around the partition clock pins and the centre point,
       and the branch and a tap buffer came out 30 and 27 um from the nearest spare.
     - low
     - Fixed: the specification states the rule as built. The buffers are legalized
       there in every trial, with a tap spread of 0 ps.
     - ``make top-clock`` at both corners
   * - R47
     - The spare check took a resized spare for its planned cell, because it compared
       kinds without the drive strength. The flops are not ``dont_touch``.
     - low
     - Fixed: cells are compared by name, and the check's bad input carries a spare flop
       a size larger.
     - ``make spare-check`` and its bad input
   * - R48
     - With the top's port strip on (``TOP_PORT_STRIP = 1``) the global placement hook
       released every FIRM cell after the spares were placed.
     - low
     - Fixed: the hook leaves the spares FIRM.
     - read, since the port strip is off in every layout since T12
   * - R49
     - A spare flop stands in for a bit without reset only with ``RESET_B`` taken off the
       reset net, since equivalence compares resets, and the cluster had no constant 1
       for it.
     - low
     - Fixed: every cluster has a ``sg13g2_tiehi``, and the specification says how a
       fix uses it.
     - the next release's equivalence check

The specification departs from the plan in a few places: a second filter stage from
the start (latency 10), the weight dealt with every data beat, one read per beat, no
table-full stall, a one-bit strap and no ``test_mode`` pin on the partition, no counter
of reserved packets, a plain input register, and a central placeable block in the
spine. These changes were checked again in the same way, by working concrete cases
through them. R15 to R20 came from that check. The latency, strap, counter, input
register and seam changes held.

The check of the spare plan also worked these cases through it, each on real cells and
spares of the trial layouts, and found them sound. A slack given for a fix is release
2.0's routed slack at 10 ns less the cost of the rewiring, estimated on placement
parasitics, so it is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Result
   * - An AND term on one bit of the filter result
     - cluster 17's NAND and inverter, 74 and 48 um away; 1.723 ns of slack becomes
       about 1.50 ns
   * - An inverted gain select of one lane
     - cluster 17's inverter, 94 um away; 1.179 ns becomes about 1.08 ns
   * - An AND term on the deal's tightest path (``dl_data[32]``)
     - cluster 4's NAND and inverter, 10 um away; 0.756 ns becomes about 0.52 ns
   * - An inverted merge output (``out_data[61]``)
     - cluster 2's inverter, 103 um away, 0.18 ns of cost against 1.152 ns
   * - An added register bit on the ungated clock
     - only ``D`` and ``Q`` to wire; setup 8.88 ns, hold 0.548 ns slow and 0.195 ns fast
       with ``D`` straight from a neighbour's ``Q``
   * - An added bit behind a clock gate
     - the spare flop on the ungated clock with the cluster's multiplexer as its hold
       path; setup 7.46 ns, hold 0.28 ns fast
   * - Scan, endpoints, equivalence
     - chains of 1,103 and 1,104 flops in the partition and 443 and 444 at the top;
       no unconstrained endpoint; the top with spares passes equivalence (880 of 880
       registers) and the structure check
   * - Ties, density, power, ceilings
     - a tie drives 29 pins on a constant net that no repair splits; global route
       demand 34.44% against 34.04%, no overflow; the spare flops take about 95 uW; the
       cell ceilings count the synthesized netlist, which has no spares
