# Mousebird-SSC

Mousebird-SSC is the scan-to-scan correlator of our marine radar processor. It takes
detected video from the sweep buffer as 128-bit valid/ready beats, maps every sweep to
one of 512 heading-stabilized bins, interpolates each range cell to the bin bearing,
classifies clutter over an eight-cell range window and folds the cell into an 8-bit
history with an attack-decay filter whose gains follow the class. The history of the
512-bin by 512-cell picture lives in 16 SRAMs, and the updated cells leave on a
144-bit valid-only stream to the scan converter. The block is built in IHP SG13G2 at
85 MHz in two levels: the top `ssc_top` and four identical partitions `ssc_part`.

![The assembled block: four partitions with their SRAMs, the spine of top logic, the clock tree in red and the pins on the south edge](runs/ssc_top_routed.png)

The RTL was frozen at commit 53e0d77, and with it the outline and the south edge's pin
order, both recorded in doc/spec.rst. The die is 3,751.68 by 2,930.34 um
(10,993,698 um2), and each partition 1,777.92 by 1,413.72 um. Every RTL change since then
names its reason (a report, a review finding or a failing test) in its commit. The RTL on
main holds release 1.2's function (one gain set per partition), which release 1.2 built
as an ECO on release 1.1's layout. The figures below are release 1.2's, from its own
commit.

Every figure below comes from one clean `make signoff` run on an empty build folder at
commit e0ad78b: run S10 for the partition and T17 for the top (runs/release_1_2.rst),
the ECO's sign-off configurations `signoff/ssc_part_gain_eco.toml` and
`signoff/ssc_top_gain_eco.toml`. Both levels pass the `signoff` command, which printed
`SIGNOFF PASS ssc_part_gain_eco` with 30 passed and `SIGNOFF PASS ssc_top_gain_eco` with
31 passed. That run had `--record`, so the `record` item only wrote runs/signoff.csv. A
plain `make signoff` with that file present counts it too, one more at each level. All
of the project's own checks passed on the ECO's data, flat timing across both levels in
every mode included. One item stands in `signoff/pending`: the top's utilization (30% of
its placeable block against 58%), so the block is **not signed off** against every
target of the specification.

## Targets and results

| Target | Limit | Measured (S10, T17) |
| --- | --- | --- |
| Setup, slow corner, 5% OCV, extracted | WNS >= 0 | partition +0.960 ns, top +0.926 ns in `func` (+39.166 ns in `shift`) |
| Hold, slow and fast, extracted | >= 0 | partition +0.094 ns, top +0.138 ns |
| Flat setup and hold across both levels | >= 0 in every mode | setup +0.690 ns (`shift` +38.930 ns), hold +0.045 ns slow and +0.045 ns fast |
| Throughput | 33 cycles a full sweep | 33 |
| Latency, pins to pins | at most 12 cycles | 10 for every beat |
| Partition utilization | 52% of placeable area | 51.9% at release 1.1's placement (outline frozen); the ECO took 2.0% of the cell area out |
| Top utilization (own logic) | 58% | 30% of its placeable block, 11.1% of the area the outline leaves to the top (open) |
| Clock tree | H-tree on TopMetal1 and TopMetal2 | 2,895.9 um of TopMetal1 and 339.1 um of TopMetal2; below them only via stacks and the 7.6 to 10.4 um legs into the partitions' Metal3 pins (the top's database is release 1.1's) |
| Insertion delay | at most 5.1 ns | 2.463 ns slow, 1.066 ns fast, flat |
| Tap arrival spread | at most 150 ps, both corners | 0 ps slow, 0 ps fast |
| Skew over all flip-flops | at most 0.8 ns, flat | 0.480 ns slow, 0.168 ns fast |
| Skew inside a partition | its 0.55 ns share (doc/spec.rst, Clocking) | 0.444 ns slow, 0.166 ns fast |
| SRAM clock advance | 0.25 to 0.55 ns slow | 0.334 to 0.465 ns |
| Reset net | 0.4 ns transition at every reset pin | partition 0.140 ns, top 0.168 ns (slow) |
| Hold buffers | under 10% of cell area | partition 2.9%, top 3.0% |
| Static IR drop | 3% summed per rail | 0.16% VDD, 0.16% VSS |
| Grid current | within the LEF's DC limits | worst segment at 21% of its limit |
| TopMetal2 spacing of wide lines | 5 um beside lines over 5 um wide | no line wider than 5 um |
| DRC, LVS, antennas | clean | clean at both levels; the stricter antenna deck marks no gate |
| Scan chains | ten chains shift in order | all ten on the final netlists (partition chains of 1,125 and 1,058 flops) |
| Control outputs after reset | never unknown | none unknown, patched RTL and final netlists |
| Bench mutants | sign-off's bars | partition 26 of 30 and 14 of 20 in control logic, top 28 of 30 and 19 of 20 in control logic caught |
| Coverage | 90% lines and branches | 100%, 100% |
| Die area | the frozen outline | 10,993,698 um2 (top), 2,513,481 um2 (partition) |

The ECO's own targets stand as goals in the partition's ECO configuration, against
release 1.1's clean run S9:

| Target | Limit | Measured (S10) |
| --- | --- | --- |
| Partition cells | S9's 17,656 less the 68 removed registers and clock gate | 17,473 |
| Partition cell area | S9's 317,538.144 um2 less their 4,287.427 um2 | 311,334.710 um2 |
| Cells added | the 109 of the resynthesized cone and the buffers that fanout and long wires need (26) | 135 |
| Workload power | not above S9's 39.069 mW | 39.027 mW |

Slack is sign-off's, with extracted parasitics and 5% OCV, worst over the modes where no
mode is named. The top's own sign-off times the partitions through their Liberty views,
so the flat figures come from the project's own script. The SRAM views are the kit's own
at each corner. runs/signoff.csv holds the run's figures of both levels.

## Release 1.2

Release 1.2 is commit e0ad78b, whose clean run S10 and T17 gave every figure above. Each
partition keeps one gain set where release 1.1 kept two (review finding R15; the
specification's Gains section shows why the second set served no function). It was
built as an ECO on release 1.1's routed partition, with the RTL change as a patch that
make applied to a copy. That patch and its bench patch are now part of `rtl/` and `tb/`,
so the ECO and its sign-off configurations are gone from main. Each release is rebuilt
from its own commit, in a fresh clone with an empty build folder:

| Release | Commit | Rebuild |
| --- | --- | --- |
| 1.2 | 8999c23 (clean run at e0ad78b) | `git checkout 8999c23 && make signoff` (release 1.1's databases, the ECO and both ECO sign-offs) |
| 1.1 | a307ad2 (clean run at f2307b7) | `git checkout a307ad2 && make signoff` |

doc/release.rst gives every release.

## Using the repository

Tools the project needs, all installed on the build machine: the `signoff` command
(the project's sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
its built-in slang front end, Verilator, Icarus Verilog, KLayout, Python 3 and the IHP
SG13G2 kit in `$PDK_ROOT`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's own tests and the occupancy search, `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the partition
flow through placement with the floorplan and scan check (which must also fail on the
unstitched floorplan database), and `signoff run --early` on the placed partition and
the top's synthesized netlist.

Other targets: `make vectors` regenerates the bench vectors from the model, `make bench`
runs the bench in Verilator outside sign-off, `make entries` builds the partition at 4
and 8 in-flight entries and plays the same-bin run, and `make part-place`, `make
top-place`, `make part-timing` and `make top-timing` lay out and time each level
through placement.

`make signoff` builds both levels from the RTL to GDS, electrical ECOs included
(`part-eco`, `top-eco`), runs `signoff` on both configurations and then the project's
own checks: the clock figures of each level (`part-clock`, `top-clock`), flat timing
across both levels (`flat-timing`), IR drop summed per rail and grid current
(`power-check`), the TopMetal2 spacing rule (`tm2-check`), the kit's antenna deck in its
stricter form on the assembled GDS (`antenna-strict`), a shift through every scan chain
(`scan-check`) and the four-state reset check (`xcheck`), and last writes the hand-off
views to build/views (`views`). It prints each step's wall time and runs outside CI.
Every step runs, and the target fails if any of them fails. `SIGNOFF_ARGS=--record`
records the run's figures in runs/signoff.csv for sign-off's record check.

`make views` writes the hand-off views to build/views/ from its final data: the GDS of
the partition, of the top with empty partition cells and of the assembled block, the
LEF of both, Liberty of both at the slow, typical and fast corners, both netlists, both
levels' SPEF at each corner, stand-alone SDC of both levels for every mode, and the flat
timing and tap-arrival reports. doc/integration.rst names each file.

## Repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking bench, the SRAM simulation model and the vectors |
| `model/` | the reference model, the vector generator and the occupancy search |
| `constraints/` | SDC per level and mode, and the flows' own SDC |
| `flow/` | ORFS configurations and hooks of both levels |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `designs/` | the partition's design description |
| `doc/` | specification, interface, integration notes, verification, design review and release notes |
| `runs/` | the run table, run records and layout pictures |
| `tests/` | the project's own checks |

## Open items

- The top's own logic fills 30% of its placeable block against 58%. Every layout at 58%
  overflowed global routing at the block's south edge, where the pin wires arrive, the
  port strip of T12 too (runs/closure.rst).
- The top's `antenna` check does not cover wires that end on a partition's gates, since
  the partition's abstract has no antenna figures. A diode stands beside every such pin,
  and the stricter deck on the assembled GDS marks nothing in T17.
