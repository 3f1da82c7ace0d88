============
Verification
============

The top-level bench ``tb/ssc_tb.sv`` is written from the specification. It plays
stimulus files and compares every output beat with files that the Python reference
model ``model/ssc_model.py`` writes from the same stimulus, so the RTL never feeds its
own expectations. The model is cycle-aware only where the specification is: it takes
the acceptance edge of every beat, which decides the seam rule of partition 3 and which
outputs a reset cuts off. ``model/gen_vectors.py`` writes the vector files under
``tb/vectors/`` and ``make vectors`` regenerates them.

The bench holds each beat until it is accepted, checks that ``in_ready`` rises exactly
at the edge the specification gives after every reset, that nothing is accepted
earlier, that each output beat is the next expected one and arrives exactly 10 cycles
after its beat, and that no extra beat appears. A watchdog ends a run that stops
making progress.

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - What it covers
   * - workload
     - 60 full-length sweeps over a sector of consecutive bins, run twice so the
       history builds up, with configuration packets between sweeps. Prints
       ``FIGURE sweep_cycles`` (33) and ``FIGURE latency_cycles`` (10) and gives the
       activity for power.
   * - samebin
     - 4-beat sweeps back to back on one bin, with and without a gap between beats 0
       and 1, which reaches the peak occupancy of the in-flight table in every
       partition and needs forwarding.
   * - gaps
     - random idle cycles inside sweeps, so partition 3's upper neighbours come from
       the next beat at one idle cycle and fall back to its own cells at two.
   * - config
     - configuration packets between sweeps, right after a sweep's last beat and right
       before the next header, and a configuration-type beat inside a sweep, which is
       taken as data.
   * - steps
     - bearing steps of 0, 32, 128, negative and large.
   * - scale
     - range-scale changes, which turn interpolation off, and reserved packet types.
   * - reset
     - resets alone in mid-traffic with a restart at a header, a beat waiting at the
       first cycle after every reset, resets of the minimum length (two edges) at
       random points, and resets during the history clear.
   * - classes
     - windows whose minimum and maximum sit on every pair of window positions at
       spreads of 23, 24, 95 and 96 and sums of 191 and 192, in every partition, with
       a new gain set every sweep.
   * - testmode
     - the reset run with ``test_mode`` high, where the reset synchronizer is bypassed
       and the first transfer comes two edges earlier (edge 2,051).
   * - bist
     - March C- with ``bist_mode`` high: ``bist_done`` in its window, ``bist_fail``
       low, ``in_ready`` and ``out_valid`` low throughout, then a normal reset and a
       short stream.
   * - bistfault
     - four BIST sessions with a stuck bit planted by ``+sram_stuck`` in bank n of
       partition n in session n. Every session must report ``bist_fail``.

The SRAM model ``tb/sram_2048x64_model.v`` behaves as the kit's macro and adds two
checks of the macro's rules. Every BIST pin must be low while ``A_BIST_EN`` is low,
since those pins are untimed in the ``func`` mode, and no access may fall on the edges
beside an ``A_BIST_EN`` change. The second check failed on the first RTL, whose clear
wrote during reset, and the clear was changed to write only once reset has ended.

The bench also fails when ``bist_mode`` moves outside a reset, that is, between two
edges at either of which ``rst_n`` is high. Both layout flows give the paths from
``bist_mode`` two cycles on that rule. A copy of the bench that raises ``bist_mode``
during the workload run stopped with ``BENCH FAIL bist_mode moved outside a reset at
edge 2999``.

Figures
=======

From ``signoff run --only lock,design,bench,coverage,mutants`` of ``ssc_top_100mhz`` and
``ssc_part_100mhz`` in CI on commit e758db1, where the in-flight table has 4 entries:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Level
     - Lines, branches
     - Mutants caught, general draw
     - Mutants caught, control logic
   * - ``ssc_top``
     - 383 of 383, 130 of 130
     - 28 of 30 (one proved equivalent, one set aside)
     - 19 of 20
   * - ``ssc_part``
     - 229 of 229, 65 of 65
     - 27 of 30
     - 15 of 20

The bars are 85% and 70%. The bench passes in all twelve runs at both levels, and the
runs take about 12 s together after the build.
The clean run's sign-off (S25 and T30, release 2.3) gave the same coverage at both
levels and grades, the partition's mutant counts above at both grades, and the top 29 of
30 in the general draw at both grades (one proved equivalent, two set aside and redrawn)
and 19 of 20 in control logic. The bench passed on the final netlists in ``gatesim`` at
both levels and both grades.

Surviving mutants
=================

Each survivor of these draws was worked through, and none can be seen at the ports.
The table says where that rests on reasoning and where on a simulated copy of the RTL.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Why no test sees it
   * - ``ssc_bist_port``, ``value_q`` inverted
     - It inverts both the written and the expected value, so the partition runs the
       complement of March C-. Both find every fault that March C- finds, and the
       memory contents after BIST are overwritten by the clear.
   * - ``ssc_deal``, partition 3's ``dl_type`` stuck at 0 in the seam logic
     - The seam register then also loads at headers, but beat 0 of every sweep
       reloads it before any beat reads it.
   * - ``ssc_inflight``, slot 3's data bit 27 stuck at 0
     - Slot 3 is never written. A result takes the lowest free slot and at most three
       entries are held (specification, In-flight table and bank schedule).
   * - ``ssc_inflight``, bit 0 of a slot's bank stuck at 0 in bank 1's write choice
     - The tool's name (``bank[0]``) does not give the slot. On slot 0 the same fault
       loses bank 1's writes from that slot, and a copy of the RTL with it failed
       ``workload`` and ``samebin``. On slot 3 the copy passed ``workload``,
       ``samebin`` and ``gaps``, so the survivor is the unwritten slot 3.
   * - ``ssc_inflight``, allocation chain stuck or inverted (four mutants)
     - Worked through on the code, not simulated one by one. In slot 3's iteration
       each fault either never allocates slot 3, which no legal stream needs, or
       allocates it beside the lowest free slot. The two copies are then equal, are
       written at the same edge and retire together. A fault that copies a result into
       a lower free slot behaves the same way while the table has room. The tool's
       names do not give the loop iteration, and which one each mutant sits in was not
       determined.
   * - ``ssc_bist_port``, ``men_q``, ``check_sram_q`` and ``check_capture_q`` never
       reset
     - The same registers survived the draws of every earlier release and were worked
       through then. The reset command register ahead of them keeps them quiet once
       the reset is released.

Release 2.0
===========

Release 2.0 runs the same bench on main's RTL, which now holds release 1.2's function,
with all twelve runs in the mainline configurations (``bistfault`` with ``+sram_alias``
included). The bench is timed in cycles, so the grade changes none of its runs or
checks. CI runs ``--only lock,design,bench,coverage,mutants`` of ``ssc_part_100mhz`` and
``ssc_top_100mhz`` and ``--only lock,design,bench`` of ``ssc_part`` and ``ssc_top``. The
clean run's partition sign-off (S18) gave 100% of lines (229 of 229) and of branches
(65 of 65), 26 of 30 mutants caught in the general draw and 14 of 20 in control logic,
the bar itself, with the survivors of release 1.2's kinds (lost resets of BIST registers
that are cleared while reset is held, in-flight slots that no stream reaches, the
allocation chain). No new survivor came with the grade, so no run was added. The bench
passed on the final netlists in ``gatesim`` at both levels and in both grades.

Release 1.2
===========

Release 1.2 runs the same bench, unchanged, on the patched RTL of ``eco/gain``
(``designs/ssc_part_gain.json`` and ``designs/ssc_top_gain.json``). One run is added,
``bistfault`` with ``+sram_alias``, from a patch of the SRAM model in
``eco/gain/tests.patch`` that adds a fault and changes nothing else. With it, a write to
word 0x4B3 of bank n of partition n in session n also lands in word 0x4F3, an address
decoder fault that March C- finds and every session must report. The run was added
because the partition's control draw on the patched RTL held a new survivor, bank 2's
BIST write gate inverted, which writes on the read commands. The stuck bit of the
``bistfault`` run does not show it, since a write with read enable returns the new word,
but the alias fault does (session 2 reported ``bist_fail`` 0 where 1 was expected).

The case that the one gain set depends on, a configuration packet between a sweep's last
data beat and the next header with h = L+2, is in the ``config`` run eleven times. A
copy of the patched RTL that writes the set one edge early, from ``dl_valid`` and
``dl_type``, failed the ``config`` run at stimulus line 49 (that case) and seven other
runs, and passed only ``scale``, ``bist`` and ``bistfault``.

``signoff run signoff/ssc_part_gain_eco.toml --only lock,design,bench,coverage,mutants``
on the patched RTL: all twelve runs pass, coverage is 100% of lines (229 of 229) and of
branches (65 of 65), and the mutants caught are 26 of 30 in the general draw and 14 of 20
in control logic, the bar itself. Without the added run the control draw caught 13. The
top's draw caught 28 of 30 and 19 of 20, as in release 1.1. The survivors are of the
kinds listed above: lost resets of BIST registers that are cleared while reset is held,
in-flight slots that no stream reaches, the allocation chain, and a slot that allocates
beside the lowest free one, which only duplicates an equal entry. None lies in the gain
logic. The gain-set select survivors of release 1.1 are gone with the logic. The
partition's sign-off in the clean run of release 1.2 (S10) gave the same mutant counts,
100% of lines and branches, and the bench passing in all twelve runs on the RTL and, in
``gatesim``, on the synthesized and final netlists.

Own checks
==========

``tests/test_model.py`` checks the model against hand-worked examples and catches 33
deliberately broken copies of it. ``model/occupancy.py`` searches every input pattern
of the bank schedule and fails when the table is smaller than the peak (3 entries).
``tests/entries/run.sh`` builds the partition at 4 and 8 entries and plays the samebin
run, which passed at both with no stall. ``tests/floorplan/check.py`` holds a placed
partition to its floorplan, scan and spare cell targets (the spare count and distance
with ``tests/spares/check.py``), and fails on release 2.0's placed partition, which has
no spares.

The checks on the final data run from ``make signoff``. Each was seen to fail on a bad
input, kept in tests/cases/ or built by the check itself. Their results on the clean run
are in runs/closure.rst.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Check
     - What it does
     - Bad input that made it fail
   * - ``scan-check``
     - shifts a pattern through each of the ten chains of the final netlists at 50 ns
     - ``tests/cases/scan_chains_short.txt``, a chain list two flops short
   * - ``xcheck``
     - four-state Icarus run of the RTL and the final netlists through reset, every
       control output known after it
     - ``tests/cases/xcheck_reset_sync.sv``, a synchronizer without reset
   * - ``flat-timing``
     - both final netlists linked with one SPEF of both levels, in which each net across
       a partition pin is joined into one, every mode at both corners, with the clock
       figures. Every driver with a load must have its full parasitics.
     - missing inputs, the real misses of T8 and T9, and a partition SPEF without its
       ``clk`` net that ``tests/flat/make_case.py`` writes
   * - ``power-check``
     - IR drop of both levels summed per rail, and every grid segment and via against
       the technology LEF's DC limits
     - ``tests/cases/power``, a drop and a current over their limits
   * - ``tm2-check``
     - TopMetal2 lines wider than 5 um that run within 5 um of another for over 50 um
     - a layout that ``tests/tm2/make_case.py`` draws with such a pair
   * - ``part-clock``, ``top-clock``
     - insertion, skew against the level's share, SRAM advance and hold-buffer share of
       each level
     - the placed partition (8 misses), the top with the partitions' clock pins
       counted as flops (skew 2.206 ns), and S5 against the earlier 0.3 ns share
   * - ``spare-check``
     - the spares of both final databases by kind and cluster, each FIRM and of its
       planned cell, their share of the cell area, the largest distance to a cluster,
       every input tied and every output unloaded
     - a copy of the final partition that ``tests/spares/make_case.py`` writes, with one
       spare gate driving another and one spare flop a size larger
   * - ``antenna-strict``
     - the kit's antenna deck in the stricter form on the partition's GDS and on the
       assembled GDS, every marked gate a miss
     - T11's assembled GDS (two gates, 211.9 and 200.4)
   * - ``views``
     - every hand-off view written and not empty, the assembled GDS with one top cell,
       four partitions and 16 SRAMs, the LEF pins against the netlist, each SDC read back
       in a fresh session, each Liberty view loaded with every port and its arcs
     - nine bad inputs (an empty GDS path, a deleted partition, an extra port, a missing
       supply pin, a misspelled port, a renamed reference register, an empty view, a
       missing SPEF and a cut SPEF)

Weaknesses
==========

* The planted fault covers 4 of the 16 SRAMs, one per partition, to keep gate-level
  runs short.
* The planted fault is placed by instance name (``u_partN``, ``u_bankN``). A netlist
  that renames them makes ``bistfault`` fail, not pass.
* ``testmode`` covers capture with the synchronizer bypassed, not scan shift.
* ``scan_out`` is not checked by the bench, and ``out_data`` is not checked while
  ``out_valid`` is low, since the specification defines neither.
* The reset values of the partitions' gain sets are never observable: every sweep's
  header loads its set before the sweep's beats use it.
