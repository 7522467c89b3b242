==========================================================
R13 to R15: partition sign-off and the top against it
==========================================================

R13 to R15 were built by make in a fresh clone of the repository, with an empty
build folder, so that both levels come from committed files alone. The partition
was built from synthesis at commit 1f23409 (R13), its ECO stage was run again at
829d812 (R14), and the top was built from synthesis against the views of R14
(R15). Sign-off was run from the main checkout on the same build folder.

1 Extraction read at sign-off's capacitance
===========================================

Until R11 the flow read the partition's worst path 0.38 ns better than sign-off
(+0.250 against -0.127 ns), although the two SPEF files gave the same resistance
and the same total capacitance on the nets of that path. The difference is in
the SPEF header: sign-off writes a capacitance unit of 1.12 pF at the slow corner
and 0.88 pF at the fast one, and 1 pF at the typical one.

::

    sign-off, slow_1p08V_125C.spef   *C_UNIT 1.12 PF
    flow,     5_5_eco.spef           *C_UNIT 1 PF

flow/common/corner_spef.tcl now reads the flow's SPEF the same way at each
corner, in the partition's route repair, in the ECO of both levels and in the
partition's timing views. Read so, the R11 database gives -0.127 ns on the same
path, as sign-off did, and the partition's ECO margin fell from 0.80 to 0.15 ns.

2 Partition, R13 and R14
========================

R13 rebuilt the partition from synthesis with the corrected extraction and with
a buffer beside each clock pin over 0.17 ns of slew at the slow corner (2 buffers
for the 3 pins of R11). Its sign-off run passed every check except setup: -0.091
ns on 3 endpoints, on the same network paths as before, and the flow's own figure
was -0.091 ns too.

Those paths start at end_mask_e2[6], whose flop drives 150 fF, and end in a nand4
and a nand3 of the library's only size, each over 1 ns into 70 to 80 fF.
Rebuffering failed on the routed database (RSZ-0075). The ECO now puts a buf_4
beside every gate of a path inside the setup margin whose output edge is slower
than 0.40 ns, and moves the gate's loads to it. R14 ran the ECO stage again with
that change: 17 gates were isolated, and the flow read +0.047 ns after the
reroute.

The following table compares the partition's whole sign-off runs.

===================================== ============ ============ ============
Item                                  R11          R13          R14
===================================== ============ ============ ============
Verdict                               OPEN         FAIL (1)     PASS
Checks passed                         26           25           28
Setup WNS, slow corner (ns)           -0.127       -0.091       +0.047
Hold WNS, fast corner (ns)            +0.052       +0.050       +0.050
Clock pin slew, typical corner (ps)   242          112          112
Port register skew, slow (ns)         0.406        0.429        0.429
Utilisation (%)                       47.70        47.48        47.48
IR drop (%)                           0.065        0.064        0.064
Power (mW)                            30.19        30.20        30.20
===================================== ============ ============ ============

(1) R13 was judged with the pending rows of R11, and the clock-slew row then
matched nothing, which sign-off counts as a failure.

The partition's own checks on R14's final layout passed: the final floorplan
check (utilisation 47.48% against 48 +- 2%, outline 1.6006:1, banks, keep-outs,
pins, layers, scan) and scan shift through its 10 chains of 275 to 284 flops,
with the failing-input cases of both checks caught.

runs/channel_route.png is the routed partition of R14.

3 Top, R15
==========

R15 built the top from synthesis against the views of R14. The changes since R12
came from R12's sign-off and trunk report:

- The row on each partition's north edge is cut over the partition, whose Metal1
  rail had overlapped the partition's obstruction (4 shorts), and rows keep a
  halo of 4.80 by 3.78 um round the top's four SRAMs, where cells abutting the
  banks had broken 12 well, implant and Metal1 rules and the row under each
  bank had carried the worst VSS drop.
- The clk_mem east branch has six buf_16 repeaters. Unrepeated, it had run 5.7
  mm on Metal5, since the router does not keep the trunk on the top metals, and
  reached its taps at 2.67 ns of slew.
- The trunk estimate prices trunk wire as the Metal2 to Metal5 wire at 0.40 um
  that the router gives it, and shares out a net's spanning-tree capacitance
  among its branches instead of counting each branch's length.
- Chain buffers in front of the earlier partition branches' regional gates
  bring the four partition clock ports together, and tree nets over eight loads
  (the clk_cfg tree's first level) are split.

Detailed routing, with its three antenna rounds, took 50 minutes at ten threads
and ended with no marker. The ECO stage that the partition uses was tried on the
routed top twice and dropped from the top's flow. On R15 it rerouted 5,070 nets
after repair and its detailed route stalled above 4,000 markers for half an
hour; on the R12 database it routed clean, but read -1.96 ns afterwards against
-2.67 ns before, with ten times the negative slack, since repair had sized new
buffers for nets that had no wire until they were routed again.

The trunk report on the routed top, with its SPEF, now misses one target at the
slow corner. The following table compares it with R12.

=========================================== ========== ========== ==========
Target (slow corner)                        Limit      R12        R15
=========================================== ========== ========== ==========
Regional gate clock pins                    1.5-2.0    1.835      1.593-1.716
Regional gates within                       0.20       0.002      0.122
Partition clock ports within                0.10       0.146      0.031
clk_smp insertion, partition flops          5.10       4.910      4.748
clk_smp skew inside a partition             0.60       0.584      0.655
clk_smp skew across the block               0.80       0.826      0.778
clk_mem insertion                           2.70       3.436      2.475
clk_mem skew                                0.60       0.691      0.522
clk_mem west and east clusters within       0.30       0.502      0.046
Slew on the clock trunk                     2.507      2.669      0.513
=========================================== ========== ========== ==========

The skew inside a partition is read from the slow view's clock tree path arcs,
which R14's clock-pin buffers widened. At the fast corner, for reference, only
the regional gates' window (a slow-corner target) is missed.

The project's other checks on R15: TopMetal2 spacing and the final top outline
pass on the final GDS and database, scan shift passes through every chain of the
routed netlists (51 checks), and the four-state run on them passes its 8 release
orders. Each check's failing inputs were caught.

4 Top sign-off, R15
===================

The whole run of signoff/gadwall.toml on R15 (with --record, drc taking 37
minutes) is SIGNOFF FAIL with 23 checks passed, levels and lvs among them. The
following table gives each group that did not pass.

=========== ==================================================================
Check       Finding
=========== ==================================================================
slack       setup -2.082 ns on 467 of 5,798 endpoints at the slow corner, worst
            u_packer/fill_q[2] to write_data[116] through a fanout tree of ten
            buf_1 and buf_2 stages and a nand2_1 into 197 fF; hold -0.095 ns on
            11 endpoints (sequencer gate enables into scan data, error flags
            into the register file)
electrical  146 pins over their slew limit and 94 over their load on long FIFO
            nets round the bank column; 8 scan_out ports driven by their and2
            gates with no buffer
clocks      172.5 ps on 2 clk_mem pins of the FIFO against 150 ps at the typical
            corner
mutants     23 of 30 against 26, unchanged
drc, ir,    each failed only on a pending row of R12 that no longer matched a
routing,    finding: drc, IR drop (VSS 0.50%, VDD 0.32%) and routing are clean,
record      and the record row was written
=========== ==================================================================

signoff/pending was then rewritten from this run. A run of electrical, routing,
ir, slack and clocks alone on the same layout with the new rows gave OPEN for
the first, PASS for routing and ir, and OPEN for slack and clocks; drc and
record were not run again.

The global route's repair had read +0.040 ns on the packer paths that the
extracted layout reads at -2.082 ns. Flat timing of both levels from the two
sign-off runs gives the same setup figure and hold of -0.095 ns (slow) and
-0.083 ns (fast, 14 endpoints), all on the top's own paths; R12's 246 hold
misses at partition inputs are gone. The idle-power ratio is 14.88% (43.60 of
293.00 mW) against 15%.

top_route.png is the routed top of R15.
