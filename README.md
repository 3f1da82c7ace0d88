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
main holds release 1.2's function (one gain set per partition).

Every figure below comes from one clean `make signoff` run on an empty build folder of a
fresh clone of commit ac29e43: run S22 for the partition and T27 for the top
(runs/release_2_1.rst). Both levels were laid out at 10 ns, and the same databases and
GDS were signed off four times. The `signoff` command printed `SIGNOFF PASS
ssc_part_100mhz` and `SIGNOFF PASS ssc_part` with 29 passed each, and `SIGNOFF PASS
ssc_top_100mhz` and `SIGNOFF PASS ssc_top` with 30 passed each. That run had `--record`,
so the `record` item only wrote runs/signoff.csv. Every one of the project's own checks
passed, and `make signoff` ended with status 0 after 12,425 s. The flat rows come from
the flat timing check with joined parasitics (commit 94dd612), run again on the same
databases and extraction, as the section on release 2.1 explains. One item stands in
`signoff/pending`: the top's utilization (30% of its placeable block against 58%). Every
other target in the table below is met at both grades.

## Targets and results

| Target | Limit | 100 MHz grade (S22, T27) | 85 MHz bin, same layout |
| --- | --- | --- | --- |
| Period in `func` and `bist` | 10.0 ns, 11.76 ns | 10.0 ns | 11.76 ns |
| Setup, slow corner, 5% OCV, extracted | WNS >= 0 | partition +0.278 ns, top +0.244 ns | partition +1.523 ns, top +2.004 ns |
| Hold, slow and fast, extracted | >= 0 | partition +0.085 ns, top +0.136 ns | the same |
| Flat setup across both levels | >= 0 in every mode | +0.244 ns (`shift` +40.244 ns) | +2.004 ns (`shift` +40.244 ns) |
| Flat hold across both levels | >= 0 in every mode | +0.278 ns slow, +0.086 ns fast | the same |
| Throughput | 33 cycles a full sweep | 33 | 33 |
| Latency, pins to pins | at most 12 cycles | 10 for every beat | 10 |
| Partition utilization | 52% of placeable area | 51.0% after synthesis with scan flops and without spares, 57.2% after placement with spares and repair (outline frozen) | |
| Top utilization (own logic) | 58% | 30% of its placeable block (open) | |
| Spare cells | about 1.5% of each level's cell area, every cell within reach | partition 24 clusters, 432 cells, 1.60%, farthest logic cell 153.7 um (170 um allowed); top 7 clusters, 126 cells, 1.52%, farthest 214.0 um (250 um allowed) | |
| Clock tree | H-tree on TopMetal1 and TopMetal2 | release 2.0's H-tree, unchanged (2,895.9 um of TopMetal1 in T22, 339.1 um of TopMetal2 in T27); below them only via stacks and the 7.6 to 10.4 um legs into the partitions' Metal3 pins | |
| Insertion delay | at most 5.1 ns | 2.780 ns slow, 1.233 ns fast, flat | |
| Tap arrival spread | at most 150 ps, both corners | 0 ps slow, 0 ps fast | |
| Skew over all flip-flops | at most 0.8 ns, flat | 0.443 ns slow, 0.229 ns fast | |
| Skew inside a partition | its 0.55 ns share (doc/spec.rst, Clocking) | 0.445 ns slow, 0.186 ns fast | |
| SRAM clock advance | 0.55 to 1.0 ns slow, 0.40 ns over the capture flops | 0.748 to 0.818 ns, 0.646 to 0.740 ns over the capture flops | |
| Reset net | 0.4 ns transition at every reset pin | partition 0.239 ns, top 0.197 ns (slow) | |
| Hold buffers | under 10% of cell area | partition 1.9%, top 2.5% | |
| Static IR drop | 3% summed per rail | 0.19% VDD, 0.18% VSS at 100 MHz | |
| Grid current | within the LEF's DC limits | worst segment at 25% of its limit | |
| TopMetal2 spacing of wide lines | 5 um beside lines over 5 um wide | no line wider than 5 um | |
| DRC, LVS, antennas | clean | clean at both levels; the stricter antenna deck marks no gate | |
| Scan chains | ten chains shift in order | all ten on the final netlists (partition chains of 1,103 and 1,104 flops, spare flops included) | |
| Control outputs after reset | never unknown | none unknown, RTL and final netlists | |
| Bench mutants | sign-off's bars | partition 26 of 30 and 14 of 20 in control logic, top 28 of 30 and 19 of 20 | |
| Coverage | 90% lines and branches | 100%, 100% | |
| Workload power | | partition 46.603 mW, block 195.091 mW | partition 39.630 mW, block 165.901 mW |
| Die area | the frozen outline | 10,993,698 um2 (top), 2,513,481 um2 (partition) | |

Slack is sign-off's, with extracted parasitics and 5% OCV, worst over the modes where no
mode is named. The top's own sign-off times the partitions through their Liberty views,
so the flat figures come from the project's own script, which reads the same Liberty
files as sign-off, the flow platform's copies of the kit's views at each corner, and both
levels' extraction joined into one SPEF. runs/signoff.csv holds the run's figures of all
four configurations.

## Release 2.1

Release 2.1 is release 2.0 with spare cells at both levels, so that a late fix can be
made in metal only, and with the hand-off views timed on the cell libraries that
sign-off reads. Its clean run is S22 and T27 at ac29e43, whose figures are above. Each
partition holds 24 clusters and the top 7, each of 18 cells (a scan flop with reset,
NAND2 and NOR2 twice, two inverters, a buffer, MUX2, XOR2, XNOR2, AOI21, OAI21, AOI22,
a tie high, two diodes and the cluster's tie low), about 1.5% of each level's cell area
(doc/spec.rst, Spare cells). The flow places them after global placement, near the
logic by query, fixed and `dont_touch`, with every input on the cluster's tie, every
output open and the spare flops clocked, reset and in the scan chains. Synthesis, the
function, the ports, pins and pin order, the outline, the partition frame, the macro
placement, the H-tree and the SRAM advance are release 2.0's, so 2.1 is a drop-in for
2.0 at the block's boundary. Its cells, wires and timing are new, and integration must
take every view again (doc/integration.rst). `signoff run --release` on the clean run's
data printed `SIGNOFF PASS` for all four configurations (30 passed for each partition
configuration, 31 for each top configuration). doc/release.rst gives every release.

The commits after ac29e43 change documents, records and the project's flat timing, which
now joins each net across a partition pin from both levels' extraction. Before, the
flat check and the flat views timed the 502 nets across the partition pins, the clock
feeds included, without their wires. The flat check and `make views` were run again at
94dd612 on the clean run's databases and extraction, and passed. The flat rows above
come from that run, and runs/release_2_1.rst gives both.

Each release is rebuilt from its own commit, in a fresh clone with an empty build folder:

| Release | Commit | Rebuild |
| --- | --- | --- |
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

It runs the model's own tests and the occupancy search, `signoff run --only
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
antenna deck in its stricter form on the assembled GDS (`antenna-strict`), the spare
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

- The top's own logic fills 30% of its placeable block against 58%. Every layout at 58%
  overflowed global routing at the block's south edge, where the pin wires arrive, the
  port strip of T12 too (runs/closure.rst).
- The top's `antenna` check does not cover wires that end on a partition's gates, since
  the partition's abstract has no antenna figures. A diode stands beside every such pin,
  and the stricter deck on the assembled GDS marks nothing in T27. The ECO stage repeats
  its antenna repair while OpenROAD's check finds a violation (three rounds at most). A
  net left after the third round would fail sign-off, not be mended.
- Nothing checks the SRAM's own cycle time at 10 ns, for which its views give no figure
  (review R42).
- The partition's constraints put 25 fF on every output, while the top's wires load some
  of them with up to 0.21 pF (the merge outputs). The top's sign-off times them at their
  real load through the partition's Liberty view and keeps more than 5 ns of setup
  there, but the partition's own output buffers were sized for the smaller load.
- The metal-only fix script and its `[frozen]` sign-off configuration (review R43) come
  with the first functional change.
- The kit's own later release of the cell views (revision 0.1.4) reads long paths of
  small gates about 2.5% slower than the flow platform's copies (0.1.3) that sign-off,
  the flow, flat timing and the hand-off views read, since it widens every input pin's
  capacitance range. `make views` prints the margin left with it: on the clean run's
  data the block flat keeps +0.008 ns at 10 ns (+0.244 ns in sign-off) on the top's
  path from `u_input_stage` to `u_bearing_map`, and the partition alone +0.229 ns
  (+0.278 ns).
- Detailed routing of the partition takes 1 h 47 min, where release 2.0's took 21 min.
  In the pass after the flow's antenna repair one tile holds the router for 51 min, in
  S21 and S22 alike. The router's log does not name the tile.
