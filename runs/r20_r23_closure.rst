======================================================
R20 to R24: partition tree, ECO late round, idle power
======================================================

R17 and R19 left three items open: skew inside the partition (0.654 ns against
0.6 ns), idle power (16.95% against 15%) and the mutant score. R20 and R21 are
trials in clones of the repository, outside the release build. R22 is
`make signoff SIGNOFF_RUN_FLAGS=--record` from a clean clone of commit 4d4110e,
both levels from synthesis. R23 is the whole sign-off run of each level on R22's
build once the hand-off views that R22 wrote were committed.

1 Changes
=========

Partition clock tree (flow/gadwall_channel/clock_balance.tcl, cts.mk, post_cts.tcl)
   The tree builder leaves single flops on its branch nets, which the router
   then takes off the clock layers. Those flops reached their clock pins at up
   to 0.46 ns of slew, and the ECO put buffers beside them, which made them the
   latest of the partition. Flops on a branch net, or on a leaf net longer than
   150 um, now go behind leaf buffers in clusters of the tree's size and
   diameter. Gates and banks are balanced on global routes, with the clock
   layers' capacitance fitted to the extraction of 77 routed clock nets
   (Metal4 0.131, Metal5 0.165 fF/um). Early ungated leaves and early gates get
   delay buffers. Gate groups with little slack on one side are aimed up to
   0.25 ns off the target, towards the side with more slack.

Partition ECO late round (flow/common/eco_late.tcl, eco_procs.tcl)
   The ECO routes every SRAM net anew, since their off-grid jogs cannot be read
   back. In the trial of the new tree, A_DOUT[11] of bank 0 came out at
   64.89 fF against the SRAM output's limit of 64 fF, and nothing checked it
   after that routing. The late round runs in a session of its own, because
   extraction drops the router's patches from the database in memory. It
   reads the ECO's extraction 5% above each corner's capacitance, since the
   flow's extraction read that net just under 64 fF where sign-off read
   64.88 fF, buffers each driver over its limit beside its pin, and routes
   only those nets again. The first round's isolation buffers now stand at the
   driver's pin rather than at its instance origin, which for an SRAM is a
   corner of the macro. The ECO's setup margin rose from 0.15 to 0.25 ns.

Top read-back corridor (flow/gadwall/resize.tcl, config.mk)
   The corridor's 272 nets, from read-back stage 1 at the west edge to stage 2
   at the east edge, are repaired at the 2,000 um crossing limit instead of the
   general 800 um (CROSSING_DRIVERS = u_readback_pipe/west_q*; FLW-0967 counts
   278 nets). Resize then put 830 buffers on them, against about 1,650 under
   800 um.

2 Trials
========

R20, partition
   The trial tree's routed build of last session, with the ECO and late round
   of commit 4d4110e run on it. The late round found two drivers within 5% of
   their limit (A_DOUT[11] of bank 0 and a scan flop) and routed 34 nets again.
   Sign-off: 28 checks passed; rebuilt failed for want of hand-off views in
   that build, and record for power (31.2 mW against the recorded 30.2 mW).
   Setup +0.062 ns, hold +0.050 ns, electrical clean.

R21, top
   The top of commit 4d4110e built against the trial tree's views from before
   the late round, through the ECO. Sign-off's timing and layout groups: 15 of
   15 passed, setup +0.230 ns, hold +0.049 ns. The trunk report passed every
   target at the slow corner: partition skew 0.420 ns, block skew 0.609 ns,
   insertion 5.069 ns to the top's flops and 5.014 ns to the partitions' flops
   against 5.10 ns. Idle power read 15.40% (46.85 of 304.26 mW): a miss.

3 Idle power
============

The power of R21's idle window, by unit, read by report_power on the idle
window's activity with the extracted parasitics (typical corner):

=============================== ========== ========
Cells                           Power (mW) Cells
=============================== ========== ========
read-back pipe                  21.27      1,564
clock tree buffers of the top   12.15      454
the four partitions             4.14       4
FIFO                            4.11       5,925
input buffers                   0.95       1,161
sequencer                       0.93       2,112
hold buffers                    0.55       339
register file                   0.48       1,300
rest                            2.27
total                           46.85
=============================== ========== ========

The read-back pipe's 21.27 mW divide into 15.42 mW for its 832 repeaters
(3.92 internal, 11.49 switching), 3.34 mW for stage 1 and 2.51 mW for stage 2.
The bench drives rb_in with random data on every clk_mem cycle in both
windows, as a pass-through bus may carry, and the specification clocks the
read-back pipeline in the idle state. The switching power is that of the
corridor's wire: 11.49 mW at 1.2 V and 125 MHz with half the bits changing
each cycle is about 0.94 pF a net, 0.19 fF/um over 5 mm.

The repeater count is set by slew and load, not by the wire limit: at a
crossing limit of 2,600 um resize found the same 286 slew and 272 load
violations and put in the same 830 sg13g2_buf_16 (placement trial in R21's
clone). Fewer or smaller repeaters would not take the wire's switching away.

A second trial gave the corridor's nets a non-default rule of double spacing on
Metal2 to Metal5 in the top's pre-route hook, so that their coupling to each
other would fall (R21's clone, from placement). Its 1,088 nets (272 chains of
stage 1, three repeaters and stage 2) stopped global routing:
GRT-0228, horizontal edge usage 65,452 against 3,500 at one edge of the
corridor. The rule is not in the flow.

4 R22: make signoff from a clean checkout
=========================================

`make signoff SIGNOFF_RUN_FLAGS=--record` ran as one command in a fresh clone of
commit 4d4110e, with an empty build folder. Its partition repeats R20 exactly:
the late round found the same two drivers and ended at setup +0.061 ns.

=============== =================================================================
Step            Result
=============== =================================================================
partition       SIGNOFF FAIL gadwall_channel (not signed off): 28 passed; failed:
                rebuilt; not applicable: lock, frozen, levels, faults, record.
                Setup +0.062 ns, hold +0.050 ns, electrical clean, utilization
                47.81%, IR drop 0.057%, power 31.21 mW
top             SIGNOFF FAIL gadwall (not signed off): 23 passed; failed:
                routing, drc, lvs, parasitics, rebuilt, levels; open: mutants.
                Setup and hold met at every corner and mode (slack group)
trunk report    PASS at the slow corner: partition skew 0.418 ns, block skew
                0.607 ns, insertion 5.070 ns (top) and 5.016 ns (partitions)
flat timing     PASS: setup +0.0615 ns (slow, func), hold +0.0372 ns (fast)
idle power      FAIL: 15.41% (46.90 of 304.32 mW)
=============== =================================================================

rebuilt failed at both levels, as it must on a first build of a new state: the
hand-off views are written after the sign-off runs, from their reports and
parasitics, so the committed views were those of R17 and R19. levels failed at
the top because the partition's run had failed. The top's routing, drc, lvs and
parasitics failed on one net, clk_mem_trunk, which the ECO had routed again
whole from new guides (it passes near a changed cell) and left with a gap
between trunk_clk_mem_west_macros_11/A and the rest of the net, and a Metal3
stub under the minimum area at each end. The detailed router reported no
marker.

The ECO now ends with flow/gadwall/eco_opens.tcl, a session of its own that
reads the ECO's extraction, takes every net whose driver is unannotated or
partly annotated as open, and routes it again from new guides; a net still
open stops the flow. Run on a copy of R22's build, it found clk_mem_trunk and
routed it again, and sign-off's routing, parasitics, electrical and slack
checks then passed (setup +0.221 ns, hold +0.053 ns).

5 R23: the top's ECO run again
==============================

R23 is R22's build in a clone at e6bcfb7, with the top's ECO stage run again
(`make top-final`; the ECO's result repeats R22's, and eco_opens.tcl then
routed clk_mem_trunk again). Its first whole sign-off run, with --record,
printed `SIGNOFF FAIL gadwall (not signed off): 27 passed; failed: rebuilt,
levels; open: mutants`: rebuilt and levels for the reasons of R22. The
project's checks on R23:

================= ===============================================================
Check             Result
================= ===============================================================
top sign-off      setup +0.221 ns, hold +0.053 ns, routing, drc, lvs, parasitics,
                  electrical and clocks clean, clock pin slew 101 ps, IR drop
                  0.59% (VSS) and 0.36% (VDD), power 171.94 mW, cell area
                  369,100 um2
trunk report      PASS at the slow corner, as in R22: regional gates 1.777 to
                  1.917 ns, gate to port 0.437 to 0.576 ns, ports within
                  0.050 ns, insertion 5.070 ns (top) and 5.016 ns (partitions),
                  partition skew 0.418 ns, block skew 0.607 ns, clk_mem
                  insertion 2.037 ns, skew 0.310 ns, clusters within 0.037 ns
flat timing       PASS: setup +0.0615 ns (slow, func), hold +0.0372 ns (fast)
idle power        FAIL: 15.42% (46.92 of 304.33 mW)
gate enables      PASS: setup +3.38 ns and hold +1.11 ns at least, both modes,
                  slow and fast corners, no exception
scan shift        PASS, 51 checks: 48 chains, all 13,652 flops, 50 synchronizer
                  stages holding zero
four-state        PASS, 8 release orders on the routed netlists
TopMetal2 spacing no finding; outline, channels and origins: 0 findings
================= ===============================================================

The hand-off views of R22's partition and R23's top were then committed, with
the figures of both runs in runs/signoff.csv, and each level's whole sign-off
run repeated on the same build (runs/README.rst, row R23).

6 R24: a smaller clock tree at the top
======================================

R21's idle window drew 7.4 mW of internal power in the top's 467 clock tree
buffers, all sg13g2_buf_16. On R21's placement, a tree of sg13g2_buf_4 and
sg13g2_buf_8 (clock_tree_synthesis -buf_list) gave idle power 14.08% (42.07 of
298.73 mW), setup +0.094 ns and hold +0.045 ns, but put the latest top flop at
5.141 ns against 5.1 ns. R24 (commit 1342628) built the top of R22 again from
the tree on, with that tree and the regional gates aimed at 1.60 ns instead of
1.75 ns, which moves every leaf earlier by the same amount: global route read
+0.02 ns of setup, and sign-off's timing, layout and lvs groups after the ECO
read setup +0.105 ns and hold +0.023 ns. On that layout (before any reroute)
idle power read 14.04% (41.94 of 298.61 mW), a pass, and the trunk report
passed every target at the slow corner: regional gates 1.561 to 1.688 ns,
insertion 4.973 ns (top) and 4.789 ns (partitions), block skew 0.785 ns
against 0.8 ns. Routing failed on one TopMetal1
spacing error between u_stream_fifo/g_sram[3].u_sram/net4538 and
u_stream_fifo/net7646 at (613.455, 541.800) um, which the detailed router did
not report.

Two scripted reroutes of those two nets after the ECO did not finish: with the
signal layers lowered to Metal5 the router stopped at other nets' old guides on
TopMetal1 (DRT-0155), and with TopMetal1 blocked round the spot it held 15 to
22 markers through its iterations, first with the block across the VSS and VDD
straps and then short of them. R24 was stopped there, and commit f947575
took the tree change back at the time. The router's checker, run over the
whole block on R24's database, reports the error; the ECO now runs it and
routes the named nets again, and R25 (runs/r25_release.rst) restores the tree
with that step.
