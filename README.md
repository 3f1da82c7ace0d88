# Mousebird-SSC

Mousebird-SSC is the scan-to-scan correlator of our marine radar processor. It takes
detected video from the sweep buffer as 128-bit valid/ready beats, maps every sweep to
one of 512 heading-stabilized bins, interpolates each range cell to the bin bearing,
classifies clutter over an eight-cell range window and folds the cell into an 8-bit
history with an attack-decay filter whose gains follow the class. The history of the
512-bin by 512-cell picture lives in 16 SRAMs, and the updated cells leave on a
144-bit valid-only stream to the scan converter. The block is built in IHP SG13G2 in two
levels, the top `ssc_top` and four identical partitions `ssc_part`, and one layout serves
two speed grades: 100 MHz (10.0 ns) and the specification's 85 MHz (11.76 ns).

![The assembled block: four partitions with their SRAMs, the spine of top logic, the clock tree in red and the pins on the south edge](runs/ssc_top_routed.png)

The RTL was frozen at commit 53e0d77, and with it the outline and the south edge's pin
order, both recorded in doc/spec.rst. The die is 3,751.68 by 2,930.34 um
(10,993,698 um2), and each partition 1,777.92 by 1,413.72 um. Every RTL change since then
names its reason (a report, a review finding or a failing test) in its commit. The RTL on
main holds release 1.2's function (one gain set per partition) with the in-flight table
at 4 entries.

Every figure below comes from one clean `make signoff` run on an empty build folder of a
fresh clone of commit 8a2b428, release 2.4: run S30 for the partition and T32 for the top
(runs/release_2_4.rst). Both levels were laid out at 10 ns, and the same databases and
GDS were signed off four times. The `signoff` command printed `SIGNOFF PASS` for all four
configurations: `ssc_part_100mhz` and `ssc_part` with 29 passed each, `ssc_top_100mhz`
and `ssc_top` with 30 passed each. The kit's antenna deck in its stricter form passed on
the partition's GDS and on the assembled GDS. Every project check passed too, so `make
signoff` ended with status 0 after 6,966 s. One item stands in `signoff/pending`: the
top's utilization (30% of its placeable block against 58%).

## Targets and results

| Target | Limit | 100 MHz grade (S30, T32) | 85 MHz bin, same layout |
| --- | --- | --- | --- |
| Period in `func` and `bist` | 10.0 ns, 11.76 ns | 10.0 ns | 11.76 ns |
| Setup, slow corner, 5% OCV, extracted | WNS >= 0 | partition +0.345 ns, top +0.259 ns | partition +1.261 ns, top +2.019 ns |
| Hold, slow and fast, extracted | >= 0 | partition +0.070 ns, top +0.109 ns | the same |
| Flat setup across both levels | >= 0 in every mode | +0.259 ns (`shift` +40.259 ns) | +2.019 ns (`shift` +40.259 ns) |
| Flat hold across both levels | >= 0 in every mode | +0.307 ns slow, +0.082 ns fast | the same |
| Throughput | 33 cycles a full sweep | 33 | 33 |
| Latency, pins to pins | at most 12 cycles | 10 for every beat | 10 |
| Partition utilization | 52% of placeable area at RTL freeze | 47.3% after synthesis with scan flops and the 1,152 SRAM input diodes in the outline fixed at freeze (51.9% then), 53.4% after placement with spares and repair | |
| Top utilization (own logic) | 58% | 30% of its placeable block (open) | |
| In-flight table | 4 to 8 entries, sized by the recurrence | 4, the smallest accepted size that holds the peak of 3 | |
| Spare cells | about 1.5% of each level's cell area, every cell within reach | partition 22 clusters, 396 cells, 1.58%, farthest logic cell 158.3 um (170 um allowed); top 7 clusters, 126 cells, 1.52%, farthest 225.4 um (250 um allowed) | |
| Clock tree | H-tree on TopMetal1 and TopMetal2 | release 2.0's H-tree, unchanged; below them only via stacks and the legs into the partitions' Metal3 pins | |
| Insertion delay | at most 5.1 ns | 2.469 ns slow, 1.092 ns fast, flat | |
| Tap arrival spread | at most 150 ps, both corners | 0 ps slow, 0 ps fast | |
| Skew over all flip-flops | at most 0.8 ns, flat | 0.295 ns slow, 0.134 ns fast | |
| Skew inside a partition | its 0.55 ns share (doc/spec.rst, Clocking) | 0.297 ns slow, 0.134 ns fast | |
| SRAM clock advance | 0.55 to 1.0 ns slow, 0.40 ns over the capture flops | 0.802 to 0.853 ns, 0.727 to 0.782 ns over the capture flops | |
| Reset net | 0.4 ns transition at every reset pin | partition 0.205 ns, top 0.196 ns (slow) | |
| Hold buffers | under 10% of cell area | partition 1.6%, top 2.3% | |
| Static IR drop | 3% summed per rail | 0.21% VDD, 0.19% VSS at 100 MHz | |
| Grid current | within the LEF's DC limits | worst segment at 22% of its limit | |
| TopMetal2 spacing of wide lines | 5 um beside lines over 5 um wide | no line wider than 5 um | |
| DRC, LVS | clean | clean at both levels | |
| Antennas | clean | clean at both levels; the stricter deck passes on the partition's GDS and on the assembled GDS | |
| Scan chains | ten chains shift in order | all ten on the final netlists (partition chains of 1,004 and 1,005 flops, top 443 and 444, spare flops included) | |
| Control outputs after reset | never unknown | none unknown, RTL and final netlists | |
| Bench mutants | sign-off's bars | partition 27 of 30 and 15 of 20 in control logic, top 28 of 30 and 19 of 20 | partition the same, top 29 of 30 and 19 of 20 |
| Coverage | 90% lines and branches | 100%, 100% | |
| Workload power | | partition 45.659 mW, block 191.285 mW | partition 38.827 mW, block 162.663 mW |
| Die area | the frozen outline | 10,993,698 um2 (top), 2,513,481 um2 (partition) | |

Slack is sign-off's, with extracted parasitics and 5% OCV, worst over the modes where no
mode is named. The top's own sign-off times the partitions through their Liberty views,
so the flat figures come from the project's own script, which reads the same Liberty
files as sign-off, the flow platform's copies of the kit's views at each corner, and both
levels' extraction joined into one SPEF. The utilization figures come from the floorplan
check in CI at 8a2b428, whose placement is S30's. runs/signoff.csv holds the run's
figures of all four configurations.

## Release 2.4

Release 2.4 is release 2.3's design with antenna diodes at the partition's SRAMs, so that
the kit's antenna deck in its stricter form passes at both levels. That deck counts the
SRAM's own wiring from the GDS, and a diode only through the metal that joins it, while
`check_antennas` knows an SRAM pin only by its LEF figures. In release 2.3 it marked SRAM
input pins at up to 257.9 against 200 on Metal3. Every SRAM input now has a diode in its
own Metal2 column, 12 to 24 um from the pin, placed with the rows before global
placement, and every gate that an SRAM output drives has a diode beside it
(`flow/common/macro_diodes.tcl`, 1,152 and 256 diodes a partition). The partition keeps
no Metal4 reserve, since its column overflowed Metal4 by one track once the diodes stood
in the band. The electrical ECO of both levels puts a diode beside every gate at 90% of a
cumulative antenna limit or more, because the deck and `check_antennas` differ by a few
tenths (200.2 against 199.68 on one gate). Its rounds for nets that extraction reads in
pieces now route the nets of the neighbouring cells again too, since two spare tie nets
came out of three rounds alone in the same pieces, which failed the partition's
sign-off in the first clean run of the release (S29). The deck runs on the partition's
GDS as well as the assembled GDS. The RTL, the ports, pins and pin order, the outline,
the partition frame, the macro placement, the H-tree and the SRAM advance are release
2.3's. No ECO script or patch belongs to an earlier layout: the electrical ECO is a stage
of the flow and runs on every layout, and release 1.2's gain ECO runs at its own commit
(table below).

Each release is rebuilt from its own commit, in a fresh clone with an empty build folder:

| Release | Commit | Rebuild |
| --- | --- | --- |
| 2.4 | 8a2b428 | `git checkout 8a2b428 && make signoff` |
| 2.3 | 51ef3d4 | `git checkout 51ef3d4 && make signoff` |
| 2.2 (top not signed off) | 7db1ed2 | `git checkout 7db1ed2 && make signoff` |
| 2.1 | ac29e43 | `git checkout ac29e43 && make signoff`; the flat timing with joined parasitics is in every later commit |
| 2.0 | 4e25d01 | `git checkout 4e25d01 && make signoff` |
| 1.2 | 8999c23 (clean run at e0ad78b) | `git checkout 8999c23 && make signoff` (release 1.1's databases, the ECO and both ECO sign-offs) |
| 1.1 | a307ad2 (clean run at f2307b7) | `git checkout a307ad2 && make signoff` |

## Using the repository

Tools the project needs, all installed on the build machine: the `signoff` command
(the project's sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
its built-in slang front end, Verilator, Icarus Verilog, KLayout, Python 3 and the IHP
SG13G2 kit in `$PDK_ROOT`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's own tests and the occupancy search, which also fails when the
RTL's in-flight table is larger than the smallest setting that holds the peak (and must
fail on a copy at 5 entries), `signoff run --only
lock,design,bench,coverage,mutants` of both 100 MHz configurations and `--only
lock,design,bench` of both 85 MHz ones, the partition flow through placement at 10 ns
with the floorplan, scan and spare cell check (which must also fail on the unstitched
floorplan database), and `signoff run --early` on the placed partition and the top's synthesized
netlist.

Other targets: `make vectors` regenerates the bench vectors from the model, `make bench`
runs the bench in Verilator outside sign-off, `make entries` builds the partition at 4
and 8 in-flight entries and plays the same-bin run, and `make part-place`, `make
top-place`, `make part-timing` and `make top-timing` lay out and time each level
through placement. `GRADE` (100mhz by default, or 85mhz) names the grade file that every
SDC reads.

`make signoff` builds both levels from the RTL to GDS at 10 ns, electrical and timing
ECOs included (`part-eco`, `top-eco`), and runs `signoff` on all four configurations on
the same databases: `ssc_part_100mhz`, `ssc_top_100mhz`, `ssc_part` and `ssc_top`. Then
come the project's own checks: the clock figures of each level (`part-clock`,
`top-clock`), flat timing across both levels at 10 ns and at 11.76 ns on one SPEF of the
whole block, in which every net across a partition pin is joined from both levels'
extraction (`flat-timing`, and again with `GRADE=85mhz`), IR drop summed per rail and grid current from the
workload at 100 MHz (`power-check`), the TopMetal2 spacing rule (`tm2-check`), the kit's
antenna deck in its stricter form on the partition's GDS and on the assembled GDS
(`antenna-strict`), the spare
cells of both levels (`spare-check`), a shift
through every scan chain (`scan-check`) and the four-state reset check (`xcheck`), and
last the hand-off views in build/views (`views`). The steps run as a graph, three at a
time, so that the sign-off runs overlap each other and the top's layout. Each step
leaves its log and verdict in build/steps, every step whose layout exists runs, and the
target fails if any of them fails. It runs outside CI. `SIGNOFF_ARGS=--record` records
the run's figures in runs/signoff.csv for sign-off's record check.

`make views` writes the hand-off views to build/views/ from the final data: the GDS of
the partition, of the top with empty partition cells and of the assembled block, the
LEF of both, Liberty of both at the slow, typical and fast corners, both netlists, both
levels' SPEF at each corner, stand-alone SDC of both levels for every mode at both grades
(sdc/100mhz, sdc/85mhz), the flat timing and tap-arrival reports, and the library margin
in reports/library_margin.txt. The block's Liberty views and the flat reports read the
same Liberty files as sign-off, and the same joined SPEF as the flat timing check. The margin is each level's worst setup slack with the
kit's later cell release 0.1.4, printed as a figure that never fails the target.
doc/integration.rst names each file.

## Repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking bench, the SRAM simulation model and the vectors |
| `model/` | the reference model, the vector generator and the occupancy search |
| `constraints/` | SDC per level and mode, the flows' own SDC and the grade files |
| `flow/` | ORFS configurations and hooks of both levels |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `designs/` | the partition's design description and those of the 100 MHz grade |
| `doc/` | specification, interface, integration notes, verification, design review and release notes |
| `runs/` | the run table, run records and layout pictures |
| `tests/` | the project's own checks |

## Open items

- Of the 1,152 SRAM input diodes of the partition, 109 end up on the input side of
  fanout buffers that the repair after global routing inserts, so they no longer share a
  net with their pins (S30). The diodes count as loads, and joining them again would put
  67 of those 76 nets over the fanout limit of 8. The strict deck passes on those pins in
  S30, but nothing keeps a later route from marking them.
- The top's own logic fills 30% of its placeable block against 58%. Every layout at 58%
  overflowed global routing at the block's south edge, where the pin wires arrive, the
  port strip of T12 too (runs/closure.rst).
- The top's `antenna` check does not cover wires that end on a partition's gates, since
  the partition's abstract has no antenna figures. A diode stands beside every such pin.
- Nothing checks the SRAM's own cycle time at 10 ns, for which its views give no figure
  (review R42).
- The partition's constraints put 25 fF on every output, while the top's wires load some
  of them with up to 0.21 pF (the merge outputs). The top's sign-off times them at their
  real load through the partition's Liberty view and keeps more than 5 ns of setup
  there, but the partition's own output buffers were sized for the smaller load.
- The metal-only fix script and its `[frozen]` sign-off configuration (review R43) come
  with the first fix that spares serve.
- The kit's own later release of the cell views (revision 0.1.4) reads long paths of
  small gates about 2.5% slower than the flow platform's copies (0.1.3) that sign-off,
  the flow, flat timing and the hand-off views read, since it widens every input pin's
  capacitance range. `make views` prints the margin left with it: on T32 and S30 the
  block flat has +0.041 ns at 10 ns (+0.259 ns in sign-off) on the top's path from
  `u_input_stage` to `u_bearing_map`, and the partition alone +0.295 ns (+0.345 ns). At
  11.76 ns both keep more than 1.2 ns. On T30 and S25 the block had -0.170 ns.
- The top's worst path moves with its placement: +0.244, +0.158, +0.058 and +0.259 ns at
  10 ns in T27, T28, T29 and T32 (T30 has T29's placement).
