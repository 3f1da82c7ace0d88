====
Runs
====

One row per run of the layout flow. Slack is at the slow corner in the ``func`` mode
with ideal clocks until a tree is built, 5% derates and 0.35 ns setup uncertainty.
Area is standard-cell area without fill. Commit is the one that holds the run's RTL and
settings. From S4 and T8 on, the figures are sign-off's, and hold is the worst over all
modes and corners.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Commit
   * - P1
     - ssc_part
     - detailed placement
     - +1.601
     - 0
     - -0.284
     - not routed
     - not routed
     - 251,958
     - 179cb48 (``INFLIGHT_ENTRIES`` 6, column 177.6 um)
   * - P2
     - ssc_part
     - detailed placement
     - +1.367
     - 0
     - -0.276
     - not routed
     - not routed
     - not recorded
     - d5d704a with column 177.6 um
   * - P3
     - ssc_part
     - detailed placement
     - +1.254
     - 0
     - -0.264
     - not routed
     - not routed
     - 264,135
     - d5d704a (``INFLIGHT_ENTRIES`` 8, column 187.2 um)
   * - T1
     - ssc_top
     - detailed placement
     - +1.191
     - 0
     - +0.326
     - not routed
     - not routed
     - 83,163
     - see top_trial.rst (partition abstract of P3)
   * - T2
     - ssc_top
     - detailed placement, global route tried
     - +2.808
     - 0
     - +0.480
     - 15,487 after 10 rounds
     - not routed
     - 84,384
     - 54ab305 (central placeable block, own spreading)
   * - T3
     - ssc_top
     - global route
     - +2.325
     - 0
     - -0.095 (fast)
     - 0
     - not routed
     - see top_route.rst
     - 5607e2b (router reserves, block at 30%, timing-driven placement)
   * - T4
     - ssc_top
     - global route
     - not timed
     - not timed
     - not timed
     - 6,631
     - not routed
     - not recorded
     - 5607e2b with the block at 58%
   * - T5
     - ssc_top
     - clock tree (H-tree)
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not recorded
     - 7e4097c (see top_clock.rst)
   * - S1
     - ssc_part
     - GDS, whole sign-off
     - -0.544
     - not recorded
     - +0.059
     - 0
     - 0
     - 316,510
     - RTL cf2e8ba (see part_backend.rst)
   * - S2
     - ssc_part
     - GDS, whole sign-off
     - -0.031
     - not recorded
     - +0.061
     - 0
     - 0
     - 316,360
     - RTL cf2e8ba, flow of this landing (see part_backend.rst)
   * - S3
     - ssc_part
     - GDS, whole sign-off (DRC and mutants unfinished)
     - +2.532
     - 0
     - +0.309 (fast)
     - 0
     - 0
     - not recorded
     - RTL 53e0d77, flow 3d2667a (see part_backend.rst)
   * - S4
     - ssc_part
     - GDS, electrical ECO, whole sign-off (pass)
     - +1.094
     - 0
     - +0.066 (fast)
     - 0
     - 0
     - 316,899
     - 26f010d (see top_backend.rst)
   * - S5
     - ssc_part
     - GDS, ECO on sign-off's slow extraction, whole sign-off (pass)
     - +1.097
     - 0
     - +0.067 (fast)
     - 0
     - 0
     - 316,887
     - f7d0062 (see top_backend.rst)
   * - T6
     - ssc_top
     - global route, not converged
     - not timed
     - not timed
     - not timed
     - 974 gcells, capacity 0 over the partitions
     - not routed
     - not recorded
     - working tree of 530b3ab, TopMetal1 blocked over the partitions (see top_backend.rst)
   * - T7
     - ssc_top
     - global route, not converged
     - not timed
     - not timed
     - not timed
     - 409 gcells (15,605) after 15 iterations
     - not routed
     - not recorded
     - working tree of 530b3ab, no cell padding (see top_backend.rst)
   * - T8
     - ssc_top
     - GDS, whole sign-off (electrical failed)
     - +1.085
     - 0
     - +0.097
     - 0
     - 0
     - 95,539
     - 530b3ab (see top_backend.rst)
   * - T9
     - ssc_top
     - GDS, ECO, whole sign-off (pass); flat hold missed
     - +0.922
     - 0
     - +0.093
     - 0
     - 0
     - 93,779
     - f7d0062 (see top_backend.rst)
   * - T10
     - ssc_top
     - GDS, ECO, whole sign-off (pass); flat timing met but for 9 ps of skew
     - +0.944
     - 0
     - +0.153
     - 0
     - 0
     - 96,339
     - working tree after f7d0062: hold derate on the views, input hold margin (see top_backend.rst)
   * - T11
     - ssc_top
     - GDS, ECO, whole sign-off (pass), flat timing (pass)
     - +1.110
     - 0
     - +0.155
     - 0
     - 0
     - 96,207
     - ed3a641 (top padded to 1.58 ns behind the taps, see top_backend.rst)
   * - T12
     - ssc_top
     - global route, stopped (no convergence)
     - +0.152 (after the tree)
     - 0
     - +0.152
     - 197 to 239
     - not routed
     - not measured
     - b09ab77 (``TOP_PORT_STRIP = 1``, ``TOP_SPINE_UTILIZATION = 0.58``, see closure.rst)
   * - S6
     - ssc_part
     - GDS, ECO, whole sign-off (fail: antenna, electrical)
     - +0.661
     - 0
     - +0.065
     - 0
     - 0
     - 320,000
     - 22b4ef5 (antenna margin diodes, see closure.rst)
   * - S7
     - ssc_part
     - clean make signoff: GDS, ECO, whole sign-off (pass)
     - +1.022
     - 0
     - +0.067
     - 0
     - 0
     - 318,081
     - 58951e2
   * - T13
     - ssc_top
     - clean make signoff: GDS, ECO, whole sign-off (pass), flat timing (one miss)
     - +1.052
     - 0
     - +0.144
     - 0
     - 0
     - 95,893
     - 58951e2
   * - T14
     - ssc_top
     - trial from T13's placement with the drawn H-tree: GDS, ECO, sign-off (fail: Off_Grid at one stack), flat timing (pass)
     - +1.029
     - 0
     - +0.104
     - 0
     - 54 (Off_Grid, one stack)
     - 95,004
     - 2c67155 (runs/release_1_1.rst)
   * - S8
     - ssc_part
     - clean make signoff of release 1.1, first: GDS, ECO, whole sign-off (pass)
     - +1.216
     - 0
     - +0.093
     - 0
     - 0
     - 317,550
     - aae42c9
   * - T15
     - ssc_top
     - clean make signoff of release 1.1, first: GDS, ECO, whole sign-off (fail: capacitance at two output buffers), flat timing (pass), views (fail: SDC view)
     - +0.974
     - 0
     - +0.136
     - 0
     - 0
     - 95,737
     - aae42c9 (runs/release_1_1.rst)
   * - S9
     - ssc_part
     - clean make signoff of release 1.1: GDS, ECO, whole sign-off (pass)
     - +1.220
     - 0
     - +0.093
     - 0
     - 0
     - 317,538
     - f2307b7
   * - T16
     - ssc_top
     - clean make signoff of release 1.1: GDS, ECO, whole sign-off (pass), flat timing and every project check (pass)
     - +0.926
     - 0
     - +0.138
     - 0
     - 0
     - 95,862
     - f2307b7
   * - E1
     - ssc_part
     - gain-set ECO on S9's data: new cells at the mean of their nets; flow report only, logic checks of sign-off (pass)
     - -0.12 (flow)
     - not read
     - not read
     - 0
     - 0
     - not read
     - before c7e1a66 (runs/release_1_2.rst)
   * - E5
     - ssc_part
     - gain-set ECO, new cells by the kept set's registers, 122 long-wire buffers; whole sign-off (fail: antenna, power goal)
     - +1.319
     - 0
     - +0.077
     - 0
     - 0
     - 312,955
     - eebc865
   * - E6
     - ssc_part
     - gain-set ECO, new cells at the cone's outputs, 49 long-wire buffers; sign-off's layout, timing and goals (fail: power 39.111 mW)
     - +1.066
     - 0
     - +0.091
     - 0
     - 0
     - 311,607
     - 5df2543 with eebc865's antenna repair
   * - E7
     - ssc_part
     - gain-set ECO, new cells where the removed readers of their inputs stood, 21 long-wire buffers; sign-off's layout, timing and goals (fail: 316.8 fF at one gain register)
     - +1.067
     - 0
     - +0.093
     - 0
     - 0
     - 311,315
     - e0ad78b without its scan-hop buffers
   * - S10
     - ssc_part
     - clean make signoff of release 1.2: release 1.1 rebuilt, gain-set ECO, whole sign-off of ssc_part_gain_eco (pass)
     - +0.960
     - 0
     - +0.094
     - 0
     - 0
     - 311,335
     - e0ad78b
   * - T17
     - ssc_top
     - clean make signoff of release 1.2: release 1.1's top with the new partition views, whole sign-off of ssc_top_gain_eco (pass), flat timing and every project check (pass)
     - +0.926
     - 0
     - +0.138
     - 0
     - 0
     - 95,862
     - e0ad78b
   * - S11
     - ssc_part
     - 100 MHz grade from synthesis at 10 ns, SRAM advance 0.7 ns; sign-off at 10 ns (fail: exchange output, u_interp, one SRAM pin's slew) and at 11.76 ns (fail: that slew)
     - -0.174
     - -0.246
     - +0.047
     - 0
     - 0
     - 311,530
     - 4a04e20
   * - T18
     - ssc_top
     - 100 MHz grade from synthesis on release 1.2's partition views, to GDS; the flow's own extraction
     - +0.50
     - 0
     - 
     - 0
     - 
     - 
     - 4a04e20
   * - T19
     - ssc_top
     - 100 MHz grade on S11's views, clock padding from S11's measured latency (1.620 ns); sign-off at 10 ns (slack, electrical and clocks pass)
     - +0.131
     - 0
     - +0.087
     - 0
     - 0
     - 97,368
     - b374618
   * - S12
     - ssc_part
     - S11's routed database with the ECO's setup and hold repair and the SRAM-input driver sizing; sign-off at 10 ns (fail: exchange output), and with the exchange budgets (slack passes)
     - -0.056
     - -0.056
     - +0.049
     - 0
     - 0
     - 311,690
     - bf1ebcb
   * - S13
     - ssc_part
     - first clean make signoff of release 2.0 at 0b167e1: exchange budgets, ECO timing repair; sign-off at 10 ns and 11.76 ns (fail: the deal input register into classification and xv_out[3])
     - -0.899
     - -2.173
     - +0.051
     - 0
     - 0
     - 310,980
     - 0b167e1
   * - T20
     - ssc_top
     - the same clean run, top on S13's views; sign-off at 10 ns (fail: antenna on three input nets, levels)
     - +0.104
     - 0
     - +0.101
     - 0
     - 0
     - 96,898
     - 0b167e1
   * - S14
     - ssc_part
     - S13's routed database with slow-path driver sizing in the ECO; sign-off's slack and electrical checks at 10 ns (fail: u_interp, one 309.6 fF driver); not kept
     - -0.036
     - -0.036
     - 
     - 0
     - 
     - 
     - 714a964
   * - S15
     - ssc_part
     - clean make signoff of release 2.0 at f9d23e6: the partition flow holds every net to 1.0 ns of transition; sign-off at 10 ns and 11.76 ns (pass, both)
     - +0.145
     - 0
     - +0.035
     - 0
     - 0
     - 316,803
     - f9d23e6
   * - T21
     - ssc_top
     - the same clean run, top on S15's views; sign-off at 10 ns and 11.76 ns (pass, both), flat timing at both periods and every project check but the partition's skew share (pass)
     - +0.230
     - 0
     - +0.123
     - 0
     - 0
     - 96,954
     - f9d23e6
   * - S16
     - ssc_part
     - clock tree to the final report from S15's placement, clock wire figures fitted to sign-off's extraction, S15's balance; flow's figures, skew 0.397 ns (runs/release_2_0.rst)
     - +0.28
     - 0
     - 
     - 0
     - 0
     - 
     - 9d3d2e2 with cts_pre.tcl of b8d4a95
   * - S17
     - ssc_part
     - the same with two rounds of branch moves; flow's figures, skew 0.255 ns, clock report pass on the flow's extraction
     - +0.24
     - 0
     - 
     - 0
     - 0
     - 314,895
     - b8d4a95
   * - S18
     - ssc_part
     - final clean make signoff of release 2.0 at 4e25d01: fitted clock wire figures, two rounds of branch moves, antenna loop in the ECO; sign-off at 10 ns and 11.76 ns (pass, both), skew 0.282 ns
     - +0.235
     - 0
     - +0.081
     - 0
     - 0
     - 316,112
     - 4e25d01
   * - T22
     - ssc_top
     - the same clean run, top on S18's views; sign-off at 10 ns and 11.76 ns (pass, both), flat timing at both periods and every project check (pass)
     - +0.278
     - 0
     - +0.140
     - 0
     - 0
     - 96,662
     - 4e25d01
   * - S19
     - ssc_part
     - spare trial on release 2.0's floorplan, 24 clusters of 15 cells placed row by row; routed, ECO, sign-off at 10 ns (pass, 30 passed); the first ECO wrote its SDC with fF loads (runs/release_2_1.rst)
     - +0.291
     - 0
     - +0.082
     - 0
     - 0
     - 321,653
     - 771cc2f, ECO of bc87921
   * - T23
     - ssc_top
     - spare trial, 7 clusters: no row for a centre in the corridor, then the placer's padding check (63 spares), then 288 um to the farthest cell
     - 
     - 
     - 
     - not routed
     - 
     - 
     - 771cc2f with its fixes
   * - T24
     - ssc_top
     - the same with the clusters fitted inside the block; routed and ECO on release 2.0's partition views, sign-off at 10 ns: capacitance 300.04 fF on ``output1019`` against 300, then six output buffers sized up by the new ECO rule
     - +0.275
     - 0
     - +0.114
     - 0
     - 0
     - 98,409
     - 771cc2f, ECO of d55cd6b
   * - S20
     - ssc_part
     - placement with the final cluster (18 cells in one block of three rows); placed utilization 57.2%, farthest logic cell 153.7 um from its cluster
     - 
     - 
     - 
     - not routed
     - 
     - 
     - d55cd6b
   * - T25
     - ssc_top
     - the same at the top, farthest logic cell 221.6 um from its cluster
     - 
     - 
     - 
     - not routed
     - 
     - 
     - d55cd6b
   * - S21
     - ssc_part
     - clean make signoff of release 2.1 at bc87921: sign-off at 10 ns and 11.76 ns fail on ``parasitics`` alone (three spare tie nets in two pieces), clock report misses on the same nets, skew 0.452 ns; routing 1 h 43 min
     - +0.273
     - 0
     - +0.086
     - 0
     - 0
     - 321,878
     - bc87921
   * - T26
     - ssc_top
     - the same clean run, top on S21's views; sign-off at 10 ns fails on ``levels`` alone (the partition's verdict)
     - +0.113
     - 0
     - +0.095
     - 0
     - 0
     - 98,700
     - bc87921
   * - S22
     - ssc_part
     - clean make signoff of release 2.1 at ac29e43: the ECO's extraction found the same three tie nets in pieces and routed them again, the next found none; sign-off passes at 10 ns and 11.76 ns, skew 0.445 ns; routing 1 h 47 min
     - +0.278
     - 0
     - +0.085
     - 0
     - 0
     - 321,878
     - ac29e43
   * - T27
     - ssc_top
     - the same clean run, top on S22's views; sign-off passes at 10 ns and 11.76 ns, and ``signoff run --release`` in all four configurations; release 2.1
     - +0.244
     - 0
     - +0.136
     - 0
     - 0
     - 98,415
     - ac29e43
   * - S23
     - ssc_part
     - clean make signoff at 10fde9c, in-flight table at 4 entries, 22 spare clusters on minimax centres; sign-off passes at 10 ns and 11.76 ns, skew 0.263 ns; routing 39 min; the strict antenna deck marks four SRAM input pins
     - +0.243
     - 0
     - +0.066
     - 0
     - 0
     - 292,826
     - 10fde9c
   * - T28
     - ssc_top
     - the same clean run, top on S23's views; sign-off passes at 10 ns and 11.76 ns; the spare check fails (an input-stage flop 263.4 um from its cluster, against 250)
     - +0.158
     - 0
     - +0.133
     - 0
     - 0
     - 98,956
     - 10fde9c
   * - S24
     - ssc_part
     - clean make signoff at 7db1ed2; the same databases as S23
     - +0.243
     - 0
     - +0.066
     - 0
     - 0
     - 292,826
     - 7db1ed2
   * - T29
     - ssc_top
     - the same clean run, top on S24's views with mean spare centres (210.2 um); sign-off fails ``antenna`` at both periods on one input net (in_data[69], 209.65 against 200 on Metal2), every other check passes; not signed off
     - +0.058
     - 0
     - +0.138
     - 0
     - 0
     - 98,907
     - 7db1ed2
   * - S25
     - ssc_part
     - clean make signoff at 51ef3d4 (release 2.3); the same databases as S24; sign-off passes at 10 ns and 11.76 ns; the strict antenna deck marks the same four SRAM input pins
     - +0.243
     - 0
     - +0.066
     - 0
     - 0
     - 292,826
     - 51ef3d4
   * - T30
     - ssc_top
     - the same clean run, top on S25's views; T29's databases up to the ECO, whose new step placed diodes beside ``hold1897/A`` and ``input833/A``; sign-off passes at 10 ns and 11.76 ns, and ``signoff run --release`` in all four configurations; release 2.3
     - +0.058
     - 0
     - +0.138
     - 0
     - 0
     - 98,917
     - 51ef3d4
   * - S26
     - ssc_part
     - trial on 7a9ad55 with the banks' 1,152 diodes placed before global routing, after the tree, and 256 beside the gates of the SRAM outputs; sign-off at 10 ns fails ``slack`` and ``record``; the strict deck marks no SRAM pin and one gate (``_14411_/B``, 200.2), which the ECO's near-limit round then clears (11 diodes); not kept
     - -0.168
     - not read
     - +0.063
     - 0
     - 0
     - 302,896
     - none (working tree on 7a9ad55)
   * - S27
     - ssc_part
     - trial with the banks' diodes placed with the rows, before global placement; stopped at global routing, 4 gcells over capacity by one track (Metal2 1, Metal4 3) in the column after 30 extra iterations
     - not timed
     - not timed
     - not timed
     - 4
     - not routed
     - not read
     - none (working tree on 7a9ad55)
   * - S28
     - ssc_part
     - adfdbcd's flow: the banks' diodes with the rows, no Metal4 reserve, the ECO's near-limit round (5 diodes); no overflow; the strict deck passes on the partition's GDS; sign-off not run (the same databases as S29)
     - see S29
     - see S29
     - see S29
     - 0
     - 0
     - 298,178
     - adfdbcd
   * - S29
     - ssc_part
     - clean make signoff at adfdbcd; the same databases as S28; sign-off fails at 10 ns and 11.76 ns on ``parasitics`` alone (``spare_13_tie`` and ``spare_03_tie`` in two pieces after the ECO's three split-net rounds); the strict antenna deck passes on the partition's GDS and on the assembled GDS
     - +0.345
     - 0
     - +0.070
     - 0
     - 0
     - 298,178
     - adfdbcd
   * - T31
     - ssc_top
     - the same clean run, top on S29's views; sign-off fails at both periods on ``levels`` alone, since the partition's sign-off failed; every other check passes
     - +0.333
     - 0
     - +0.117
     - 0
     - 0
     - 98,295
     - adfdbcd
   * - S30
     - ssc_part
     - clean make signoff at 8a2b428 (release 2.4); S29's databases up to the ECO, whose split-net round also routed the 151 nets of the cells near ``spare_13_tie`` and ``spare_03_tie``, and no net was left in pieces; sign-off passes at 10 ns and 11.76 ns
     - +0.345
     - 0
     - +0.070
     - 0
     - 0
     - 298,178
     - 8a2b428
   * - T32
     - ssc_top
     - the same clean run, top on S30's views; sign-off passes at 10 ns and 11.76 ns; the strict antenna deck passes on the assembled GDS; release 2.4
     - +0.259
     - 0
     - +0.109
     - 0
     - 0
     - 98,362
     - 8a2b428
