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
