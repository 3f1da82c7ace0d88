# ssc_part layout flow

The partition is laid out by ORFS from `config.mk` in its own frame, with its inner edge
to the east. The four history banks sit in a 2 by 2 block on the west side. The lower row
is mirrored (MX) and the upper row is not, so the pins of all four banks face a horizontal
band of logic between the rows. A column of logic runs along the east edge, where every
signal pin lies. `make part-final` takes it to a routed GDS, and every stage leaves its
database under `build/ssc_part/results/ihp-sg13g2/ssc_part/base/`.

## Floorplan

| Item | Size (um) | Note |
| --- | --- | --- |
| Bank | 784.48 x 626.7 | RM_IHPSG13_1P_2048x64_c2_bm_bist, pins on its lower edge |
| Band | 152.76 | at least `PART_BAND_HEIGHT` (150), rounded up to whole rows |
| Column | 177.6 | `PART_COLUMN_WIDTH`, sized for the 52% fill |
| Channel between bank columns | 10 | routing only, blocked for cells |
| Keep-out along each pin edge | 10 | blocked for cells, so the router reaches the pins |
| Halo on the other bank edges | 2 | rows are cut there |
| Core margin | 4.80 and 3.78 | whole sites and rows |
| Die | 1768.32 x 1413.72 | |

The outline follows from one rule: the synthesized cell area, with the scan flops in and
the synthesis buffers out, fills 52% of the placeable area. Placeable means the rows that
remain once the banks with their halos, the keep-outs and the channel are taken away. We
keep the band at its first estimate and size the column, because the column runs the full
core height H and so changes the placeable area P by H per micron of width. With the cell
area A of the floorplan database, the column that meets the target is

    w' = w + (A / 0.52 - P) / H

The column was sized this way from the first outline. With the column at 300 um, P was
631,781 um2 for A = 238,889 um2, a fill of 37.8%, and the rule gave 177.4 um, which the
core rounds up to whole sites.
`tests/floorplan/check.py` prints the fill and this width for every run, so a changed RTL
shows at once whether the outline still holds.

## Pins

Every signal pin is on the east edge, on Metal3 and Metal5 in turn (both horizontal), at
a pitch of 1.68 um, which is four tracks.

| Group | Ports | Place |
| --- | --- | --- |
| North | `xv_*`, `dl_*`, `mg_*`, `bist_*` | from 20 um below the north edge down |
| Middle | `clk`, `rst_n`, `lower_on_xv`, `scan_*` | from the middle of the edge down |
| South | `xa_*` | ending 20 um above the south edge |

The exchange pins `xv_*` come first at the north end because they face the neighbour
partition across the channel between the rows of the top.

## Power

Metal1 rails feed TopMetal1 stripes (2.2 um wide, 75.6 um pitch), which are the
partition's supply pins. The top reaches them from its TopMetal2 grid. The banks' supply
pins run upright on Metal4, so a macro grid crosses them with Metal5 stripes (2 um wide,
30 um pitch) and joins those to TopMetal1. VDD! on a bank is split into 38.8 um stubs at
the pin edge, and the 30 um pitch puts a VDD stripe across every stub. VDDARRAY! joins
VDD. Signals route on Metal2 to Metal5.

## Scan

`scan_replace` swaps every flop for its scan twin right after the floorplan, because on
IHP it fails once the grid is built. After global placement `flow/common/scan_stitch.tcl`
ties SCE to `scan_en` and stitches two chains of equal length by location. Chain 0 takes
the lower half of the flops and chain 1 the upper half. Each runs in horizontal stripes
out from its scan-in pin and back, so that both of its ends lie near the pins. The RTL
ties `scan_out` low, and the stitch replaces each tie with a buffer from the chain's last
flop. The partition has no synchronizer, so no chain end needs to be kept free.

## Guard

After the stitch, `flow/common/placement_guard.tcl` reads the flow's SDC again and fails
global placement on a name that matches nothing, on any unconstrained endpoint
(`check_setup`), on a bank that is not fixed, off the grid, outside the core or overlapping
another, and on an unconnected supply pin or a grid that `check_power_grid` rejects.

## Clock tree

The kit's fanout limit of 8 binds the tree, so it is built with clusters of 8 and a buffer
every 100 um. Before the tree, `cts_pre.tcl` sets the clock wire figures to 0.6 ohm and
0.18 fF a micron, fitted to sign-off's extraction of a routed partition's clock nets; the
platform's 2.49 ohm and 0.145 fF put the long nets up to 0.3 ns slower than extracted, and
the balance below then made those branches early. The tree builder balances the gated
branches (previous-sweep rows, in-flight entries, gain sets) only coarsely against the
free registers, and the far end of the column comes out about 0.3 ns late.
`clock_balance.tcl` therefore runs right after the tree, before any repair. It widens each
late or early leaf up the tree as far as the whole branch stays on the same side of the
mean register arrival, and moves that branch by its input pin onto an earlier net of the
same tree (never past a clock gate), or puts a buffer in front of it. Early flops that the
builder hung high in the tree get one buffer for each net. These moves run in two rounds,
since a pin that joins a net delays the other branches on it.

The banks are clocked ahead of the registers by design. Each bank's clock gate is moved up
the tree in the same way until its `A_CLK` arrives 0.7 ns before the mean register
arrival at the slow corner, with buffers taking up any overshoot. The read at 10 ns needs
this advance (doc/spec.rst, SRAM clock advance); it also covers part of the banks' input
hold (1.05 ns on data and mask at the slow corner), and the hold repair that follows
closes the rest with delay cells at the bank pins. The SDC is read again after all this,
so the port budgets count from the built tree (`post_cts.tcl`).

`tests/clock/report.tcl` (`make part-clock`) checks the routed block at both corners:
insertion delay, skew over all flops against the partition's 0.55 ns share of the limit,
the advance of each bank against 0.55 to 1.0 ns and against its earliest capture flop
(at least 0.40 ns), and the hold buffers against 10% of the cell area.

## Routing

Signals route on Metal2 to Metal5. Every wire between the column and the west banks runs
through the band, whose only horizontal layers are Metal3 and Metal5, and no track above
a bank can be reached, because the banks block Metal2 and Metal4. With the top's layer
reserves the band and the column just above it overflowed, so the partition keeps only
small ones (`fastroute.tcl`). Metal4 keeps none, since the column's flops overflowed it
by one track in three gcells once the banks' diodes stood in the band (run S27), while
it carries only 22% of its tracks.

| Layer | Reserve |
| --- | --- |
| Metal2 | 0.45 |
| Metal3 | 0.1 |
| Metal4 | 0 |
| Metal5 | 0.05 |

ORFS applies FASTROUTE_TCL at the floorplan, so `global_route_pre.tcl` sets the reserves
again, where a change needs no new floorplan. It also puts an antenna diode beside every
input pin, because the abstract that the top reads carries no antenna figures and the top's
wires into these pins would otherwise meet the gates unprotected.

The SRAMs need diodes of their own (`flow/common/macro_diodes.tcl`). `check_antennas`
knows an SRAM pin only by its LEF figures, while the kit's deck on the GDS also counts the
SRAM's own wiring, and a diode only through the metal that joins it. Every SRAM input
therefore gets a diode in its own Metal2 column, in the nearest free row outside the
keep-out, 12 to 24 um from the pin, so that the router can join the two with one Metal2
line. The pins stand as close as 0.51 um, so the diodes of neighbouring pins take up to
four rows. These 1,152 diodes are placed with the rows (`tapcell.tcl`), before global
placement. Placed after the clock tree instead, in run S26, they made the legalizer move
1,365 cells, 609 of them by more than 5 um and clock buffers by up to 33 um, and the
partition's setup slack fell by 0.41 ns against S25.
Buffering changes the nets on the way, so before global
routing each diode is joined again to its pin's net (745 of them in S28). There, too,
each gate that an SRAM output drives gets a diode on the free site nearest to it (256).
All of them are FIRM.

Antennas are repaired on the guides to a margin of 30% (`global_route_post.tcl`) and
again after detailed routing. Plain fill cells, without decap, go in last, because that
second repair needs free sites for its diodes.

## Electrical ECO

The diodes of the antenna repair after detailed routing add load that no repair of the
flow sees. `make part-eco` therefore extracts 6_final with the kit's rules, scales the
capacitance by 1.12 as sign-off's slow corner does (`flow/common/eco_extract.tcl`), and
repairs slew and capacitance on that with 20% margins (`flow/common/eco.tcl`). Only new
and resized cells move, and only their nets are routed again. After the router's
antenna repair, the ECO puts a diode beside every gate at 90% of an antenna limit or more,
and beside each gate that the check still marks (`flow/common/eco_procs.tcl`). The margin
is there because the kit's deck on the GDS and `check_antennas` differ a little: in S26
the deck marked a gate at 200.2 against 200 that the check put at 199.68. The result is
the flow variant `eco`, whose 6_final is what sign-off and the top read.

## Views for the top

`make part-abstract-final` writes the LEF of the routed block after its ECO and a
Liberty view for each corner into `build/ssc_part/abstract`, each view in a session of
its own and from an SDC without `set_driving_cell`, as `make part-abstract` does for the
placed block. TopMetal1 is left out of the LEF's obstructions
(`open_top_metal.awk`): the block has nothing there but its supply stripes, which the
LEF lists as pins, so the top may route between them.

## Running

| Target | Does |
| --- | --- |
| `make part-synth`, `part-floorplan`, `part-place` | the ORFS stages |
| `make part-check` | `tests/floorplan/check.py` on the placed database |
| `make part-timing` | placed timing of func, bist and shift at both corners, in `build/ssc_part/timing/` |
| `make part-image` | a picture of the placed layout, `build/ssc_part/place_base.png` |
| `make part-cts`, `part-route` | clock tree with balance and repair, global and detailed route |
| `make part-final` | extraction, final report, `6_final.gds` and `build/ssc_part/routed_base.png` |
| `make part-eco` | electrical ECO on the routed block, variant `eco` |
| `make part-abstract-final` | LEF and Liberty views of the routed block after the ECO |
| `make part-signoff` | the whole sign-off run, in `build/signoff/ssc_part` |
| `make part-clock` | clock figures at both corners on the sign-off parasitics |
