==================================
R5: top-level clock trunk and tree
==================================

R5 built the top's clock trunk, its tree and the repair after it, on the top
flow of commit e13fd18. The partition entered as an early view written from a
clock-tree database of the partition that was still being developed (not a
committed flow), so the partitions' internal latency of 1.14 to 1.61 ns at the
slow corner is measured from that database rather than the planned 2.0 ns.
Wires are placement estimates, with the trunk's non-default-rule nets priced as
TopMetal1 stars. No figure here rests on routing or extraction.

The trunk is a non-default-rule spine from the north pin down channel 1-2 to a
root chain, five regional gates each driving its buf_16 and a branch to its
partition's clock pin, and tapped delay chains for the ungated flops, each
inferred clock gate, the packer branch, the FIFO SRAMs, clk_cfg and the two
clk_mem clusters. The tree builder runs only on the tap nets. After the tree the
chains are trimmed by measurement at the slow corner, the SDC is read again,
and setup and hold are repaired (278 hold buffers).

The trunk report at the slow corner is excerpted below.

::

  target                                                    limit   figure  result
  clk_smp at u_gate_channel0/u_gate                  1.50 to 2.00    1.783  PASS
  regional gates within                                      0.20    0.000  PASS
  gate to u_channel3 clock port                              0.86    0.444  PASS
  partition clock ports within                               0.10    0.054  PASS
  clk_smp insertion, top flops and SRAMs                     5.10    4.024  PASS
  clk_smp insertion, partition flops                         5.10    4.028  PASS
  clk_smp skew inside a partition                            0.60    0.469  PASS
  clk_smp skew across the block, clk_cfg included            0.80    0.523  PASS
  clk_mem insertion                                          2.70    1.957  PASS
  clk_mem skew                                               0.60    0.272  PASS
  clk_mem west and east clusters within                      0.30    0.009  PASS

Timing after the tree and repair is listed below. The flow's own CTS report
(4_cts_final.rpt) shows slack from before the repair hook and is not used.

======= ================= ===================== =====
Clock   Setup WNS, slow   Hold WNS, slow / fast TNS
======= ================= ===================== =====
clk_smp +0.070 ns         +0.034 / +0.032 ns    0
clk_mem +0.062 ns         +0.042 / +0.032 ns    0
clk_cfg +3.10 ns          +0.139 / +0.030 ns    0
======= ================= ===================== =====

The worst clk_smp path runs from the FIFO's write pointer through about 24
levels of free-count logic to the packer's stream word counter. About 0.4 ns of
its margin goes to the 5% derates on 4.5 ns of clock latency.

R6 is CI's run of the same flow through placement from a clean checkout of
commit e13fd18, with the partition's placed database as its view and the planned
2.0 ns of partition latency. It placed at -0.20 ns (clk_mem, period_min 8.20 ns)
and -0.10 ns on clk_smp (period_min 7.37 ns), TNS -4.94 ns, within the -0.36 ns
allowed at placement. clk_cfg has 5.7 ns to spare in R6 (period_min 8.79 ns), so
the register-file paths of R4 no longer fail. Which of the flow's changes between
R4 and R6 cured them (repair buffers joining their regions, pinned valid-port
buffers, the scan stitching) was not isolated.

Open after R5: the spine reached TopMetal1 only in a trial global route with the
clock layer range raised, and the four partition branches' layers were not
checked there. The delay chains are trimmed at the slow corner only, which is why
hold repair needed 278 buffers. The top is not yet routed.
