========================================================
R25: the top's smaller clock tree, from a clean checkout
========================================================

R24 (runs/r20_r23_closure.rst, section 6) gave the top a clock tree of
sg13g2_buf_4 and sg13g2_buf_8 with the regional gates aimed at 1.60 ns, and
read idle power 14.04%, but its ECO left one TopMetal1 spacing error that the
detailed router had not reported. R25 finds and removes that error in the
flow, and is `make signoff SIGNOFF_RUN_FLAGS=--record` run as one command in a
fresh clone of commit 9c280ee, with an empty build folder, both levels from
synthesis.

1 Changes
=========

Top clock tree (flow/gadwall/cts.mk, trunk.tcl; commit 7392051)
   The change of commit 1342628, taken back at f947575 and restored unchanged:
   the top's tree is built of sg13g2_buf_4 and sg13g2_buf_8 in place of the
   tool's sg13g2_buf_16, and the regional gates are aimed at 1.60 ns inside
   their 1.5 to 2.0 ns window, which moves every leaf earlier by the same
   amount.

The router's checker after the top's ECO (flow/gadwall/eco_opens.tcl; commit 9c280ee)
   R24's ECO ended with no marker from the router's incremental run, yet left
   a TopMetal1 via pad of u_stream_fifo/net7646 (a hold buffer's output, new
   in the ECO) 1.01 um from a TopMetal1 wire of
   u_stream_fifo/g_sram[3].u_sram/net4538, against the layer's spacing of
   1.64 um. drt::check_drc over the whole block, run on R24's database, reports
   the two markers (one fault seen from each shape) in 18 s. The ECO's last
   session now runs that checker, takes every net that a marker names together
   with the nets that the extraction finds open, routes them again from new
   guides, runs the checker once more and stops the flow on any marker left.
   A line of the checker's report that it cannot read, or a count of markers
   that differs from the checker's own, stops it too. On R24's database it
   found the two markers, routed the two nets again and left none; sign-off's
   routing check then passed.

Thread counts (Makefile, flow/gadwall/gadwall.mk; commit 2e15669)
   NUM_CORES (6) and TOP_NUM_CORES (10) are no longer taken from the
   environment, since the placer and the router repeat only at one thread
   count, and .NOTPARALLEL keeps the steps in order under a -j in MAKEFLAGS.
   The values are those of every earlier run, and no stage's stamp depends on
   them.

2 make signoff from a clean checkout
====================================

The partition repeats R22 exactly: its final database has the same SHA-256 as
R22's. The top repeats R24 up to its ECO (the routed database before the ECO
is byte for byte R24's), and its ECO repeats R24's (52 cells added or resized,
106 nets routed again, setup +0.105 ns and hold +0.023 ns after it). The new
last session of the ECO then reported:

::

    [INFO FLW-0998] 0 nets open or partly extracted after the ECO:
    [INFO FLW-0998] 2 markers of the router's checker after the ECO, on 2 nets:
      {u_stream_fifo/g_sram\[3\].u_sram/net4538} u_stream_fifo/net7646
    [INFO FLW-0998] no net open and no marker after routing again

The steps of `make signoff` printed:

=============== =================================================================
Step            Result
=============== =================================================================
partition       SIGNOFF FAIL gadwall_channel (not signed off): 28 passed; failed:
                rebuilt; not applicable: lock, frozen, levels, faults, record.
                Figures as in R22: setup +0.062 ns, hold +0.050 ns, utilization
                47.81%, IR drop 0.057%, power 31.21 mW
partition scan  PASS, 12 checks
top final check PASS: TopMetal2 spacing, outline, channels, origins and layers
top             SIGNOFF FAIL gadwall (not signed off): 27 passed; failed:
                rebuilt, levels; open: mutants; not applicable: lock, frozen,
                faults, record. drc, lvs, routing, parasitics, electrical,
                clocks, slack and ir passed
trunk report    PASS at the slow corner (table below)
flat timing     PASS: setup +0.0615 ns (slow, func), hold +0.0228 ns (fast,
                shift), no violating endpoint in any corner and mode
idle power      PASS: 14.04% (41.939 of 298.611 mW)
top scan shift  PASS, 51 checks
four-state      PASS, 8 release orders on the routed netlists
gate enables    PASS: setup +3.68 ns and hold +1.06 ns at least, both modes,
                slow and fast corners, no exception
handoff         written; the top's Liberty and SDC views changed, its LEF and
                scan chains did not, and the partition's views changed only in
                their manifest
closing line    signoff: 10 passed, 2 failed (155 minutes)
=============== =================================================================

rebuilt failed at both levels and levels at the top for the reason given in
runs/r20_r23_closure.rst, section 4: the hand-off views are written from the
sign-off runs' reports, after those runs. The views of R25 were then committed
with the figures of both runs in runs/signoff.csv, and the whole runs repeated
on the same build (section 4).

3 Figures of the top
====================

================================ ============================================
Figure                           R25 (R23 for comparison)
================================ ============================================
setup, worst over corners/modes  +0.105 ns, slow func (+0.221)
hold, worst over corners/modes   +0.023 ns, fast shift (+0.053)
clock pin slew, typical          114 ps against 150 (101)
clk_smp port register skew       0.432 ns against 0.5, slow (0.357)
IR drop                          0.23% on VSS, 0.30% on VDD against 1% (0.59%, 0.36%)
power, typical, workload         166.37 mW (171.94)
cell area                        354,605 um2 (369,100)
idle power                       14.04% (15.42%)
================================ ============================================

The trunk report on the routed top, slow corner with OCV (judged):

=============================================== ============ ========== ======
Target                                          Limit        R25        Result
=============================================== ============ ========== ======
clk_smp at the five regional gates              1.50 to 2.00 1.561 to   PASS
                                                             1.688
regional gates within                           0.20         0.127      PASS
gate to partition clock port                    0.86         0.422 to   PASS
                                                             0.575
partition clock ports within                    0.10         0.037      PASS
clk_smp insertion, top flops and SRAMs          5.10         4.973      PASS
clk_smp insertion, partition flops              5.10         4.789      PASS
clk_smp skew inside a partition                 0.60         0.418      PASS
clk_smp skew across the block, clk_cfg included 0.80         0.785      PASS
clk_mem insertion                               2.70         2.066      PASS
clk_mem skew                                    0.60         0.318      PASS
clk_mem west and east clusters within           0.30         0.006      PASS
slew on the clock trunk / tree                  Liberty      0 pins     PASS
                                                             over
=============================================== ============ ========== ======

At the fast corner, for reference: regional gates 0.587 to 0.639 ns (within
0.052 ns), insertion 2.091 ns (top) and 2.143 ns (partitions), block skew
0.459 ns, clk_mem insertion 0.891 ns.

The ten worst setup paths at the slow corner (make pictures, on the same
database) run from u_record_sequencer/clocks_q[1] into the sequencer's
ctl_end_mask and packer_gate_enable registers (+0.105, +0.202, +0.232, +0.268,
+0.291 ns), from u_register_file/config_ratio[2] into the sequencer's pattern
registers (+0.173, +0.268, +0.278 ns) and from mem_ready into the FIFO's skid
register (+0.319, +0.325 ns). The ten worst hold paths of flat timing (both levels'
netlists and SPEF, fast corner, func mode) are listed below.

======= ================================================ ==================================================
Slack   Startpoint                                       Endpoint
(ns)
======= ================================================ ==================================================
+0.0229 u_packer/write_data[126]                         u_stream_fifo/g_sram[3].u_sram/u_macro
+0.0372 u_channel3/u_merge/word_e9[1]                    u_channel3/u_merge/u_bank0/u_macro
+0.0408 u_channel3/u_network/prefix[373]                 u_channel3/u_network/interval_left[71]
+0.0409 u_stream_fifo/read_pointer_q[5]                  u_stream_fifo/g_sram[0].u_sram/u_macro
+0.0410 u_channel3/u_rotator/bank_row[13]                u_channel3/u_merge/row_e7[13]
+0.0419 u_channel0/u_merge/word_e9[1]                    u_channel0/u_merge/u_bank0/u_macro
+0.0422 u_channel3/u_rotator/bank_row[8]                 u_channel3/u_merge/row_e7[12]
+0.0428 u_channel3/u_rotator/bank_row[6]                 u_channel3/u_merge/u_bank0/u_macro
+0.0431 u_channel3/u_rotator/bank_row[14]                u_channel3/u_merge/row_e7[10]
+0.0431 u_channel3/u_rotator/bank_pair[86]               u_channel3/u_rotator/bank_fold[3]
======= ================================================ ==================================================

The top's worst hold path is the packer's write data into an SRAM of the FIFO;
the partitions' paths read +0.037 ns and more, as in R23's flat timing.

4 Whole runs and release runs
=============================

With the views and figures of R25 committed (0ce6918), each level's whole
sign-off run was repeated on the same build, the partition first, and each
level's release run with --out of its own:

=============== ======= ========================================================
Level           Run     Verdict, as printed
=============== ======= ========================================================
gadwall_channel whole   SIGNOFF PASS gadwall_channel: 30 passed; not
                        applicable: lock, frozen, levels, faults (12 min)
gadwall_channel release SIGNOFF PASS gadwall_channel: 30 passed; not
                        applicable: lock, frozen, levels, faults (6 min)
gadwall         whole   SIGNOFF OPEN gadwall (not signed off): 30 passed;
                        open: mutants; not applicable: lock, frozen, faults
                        (43 min)
gadwall         release SIGNOFF FAIL gadwall (not signed off): 30 passed;
                        failed: mutants; not applicable: lock, frozen, faults
                        (18 min)
=============== ======= ========================================================

In both top runs rebuilt (8 of 8), record (21 of 21), levels, drc and lvs
passed. The mutant score, 25 of 30 against 26, is the only item open; the
release bars allow none. lock is not applicable in a clone outside the
project's workspace, where there is no locked copy to compare.

5 Margins
=========

Block skew is 0.785 ns against 0.8 ns, the top's hold +0.023 ns at the fast
corner and its clk_smp port register skew 0.432 ns against 0.5 ns: the
smaller tree's buffers are slower, and the tree spreads its leaves more than
the tree of sg13g2_buf_16 did (0.607 ns of block skew in R23). The latest
top leaf moved from 5.070 to 4.973 ns against 5.1 ns with the gates aimed
earlier. The partition's margins are R22's: setup +0.062 ns, hold +0.050 ns.
