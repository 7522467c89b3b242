==========================================================================
R48 to R50: the partition signed off again, and a trial of the top's trunk
==========================================================================

These runs were made on a new machine with an empty build folder, at
f2021c2 (release 1.3's sources and flow). R48 rebuilt and signed off the partition. R49 and
R50 built the top with changes to its clock trunk, aimed at the block skew
miss of R47 (0.834 ns against 0.8 ns). Neither top was signed off or taken
into the release: release 1.3's top remains R47 and its views under
handoff/gadwall are R47's. The trunk changes of R50 are kept as
runs/r50_trunk_trial.patch, which make does not apply.

1 R48: the partition from synthesis
===================================

`make channel-views` rebuilt the partition from synthesis in 45 minutes
(detailed route 648 s, route repair 558 s, ECO 679 s at NUM_CORES = 6). Its
6_final.gds and 6_final.odb have the SHA-256 digests that
handoff/gadwall_channel/manifest.txt gives for R44, and make
handoff-gadwall_channel wrote views equal byte for byte to those under
handoff/gadwall_channel. `make signoff-channel SIGNOFF_JOBS=4
SIGNOFF_RUN_FLAGS=--record` printed:

::

    SIGNOFF PASS gadwall_channel: 30 passed; not applicable: frozen, levels, faults, record

with R44's figures: setup +0.10851 ns, hold +0.051348 ns, 97.975 mW, cell
area 3.8807e+05 um2. The partition of release 1.3 is therefore R44's, rebuilt
from the committed files.

The mutant draw of the top was run again alone (`signoff run
signoff/gadwall.toml --only lock,design,bench,mutants`): 24 of 30 caught
(3 others proved equivalent), 18 of 20 in control logic, with the same
survivors as R45 (5, 8, 13, 20, 24, 32; control 94 and 100).

2 R49: regional gates aimed at 1.65 ns
======================================

R49 built the top from synthesis with the regional gates aimed at 1.65 ns in
place of 1.60 ns and a cap on each clk_smp and clk_cfg group's latest leaf,
0.40 ns after the partitions' flops as the trunk aims at them. A new line of
the tree stage's log gives each group's earliest, mean and latest leaf. On
the placement estimate after the tree, the trunk report read block skew
0.805 ns, from 3.994 ns at u_channel0/u_merge/u_bank1/u_macro/A_CLK to
4.799 ns at u_stream_fifo/read_pointer_sync_q[5]. That flop belongs to the
ungated branch's single tap, whose 166 flops run along the south strip from
the FIFO's write side (x about 1,000 um) to the sequencer (x about 2,800 um),
and which the tree reached from 4.294 to 4.800 ns. The cap did not bind.
Every other group lay within 4.198 to 4.605 ns, the partitions' flops were
aimed at 4.424 ns, and the regional gates read 1.601 to 1.735 ns.

Detailed routing took 3,116 s, sharing the machine with R48's sign-off and
R50's tree stage, and left four markers: a TopMetal1 short between two
u_stream_fifo nets and three Metal5 shorts between VSS and clk_mem tree nets
near x 530 to 550 um, y 297 to 366 um. make stopped at the route stage, as it
does on any marker, and R49 was not continued.

3 R50: a tap for each run of the ungated flops
==============================================

R50 is R49 with the ungated flops split into runs along x wherever two
neighbours stand more than 200 um apart, each run with a tap and delay chain
of its own at its centroid, hung on a head buffer of their own so that the
ungated branch keeps the fanout limit of eight (a first attempt without the
head failed in the tree stage, ODB-0370, when the fanout split met the
locked chain heads); the cap was set to 0.30 ns. The tree stage made six
runs, of 45, 1, 4, 3, 111 and 2 flops.

On the placement estimate after the tree (trunk report on 4_cts.odb, slow
corner):

====================================== ========== ======================
Target                                 Limit      R50, estimate
====================================== ========== ======================
regional gates                         1.5 to 2.0 1.593 to 1.724 ns
block skew, flops and SRAM clock pins  0.8 ns     0.532 ns
top flops and SRAMs, insertion         5.1 ns     4.743 ns
top flops, earliest to latest          info       4.184 to 4.520 ns
====================================== ========== ======================

Routed and after the ECO (top-trunk-final on 6_final.odb with its SPEF, slow
corner), the same targets read:

====================================== ========== =====================================
Target                                 Limit      R50, final layout
====================================== ========== =====================================
regional gates                         1.5 to 2.0 1.620 to 1.755 ns, pass
block skew, flops and SRAM clock pins  0.8 ns     0.843 ns, FAIL: 4.043 ns at channel 0's
                                                  bank 1 A_CLK to 4.886 ns at
                                                  u_packer/accumulator_q[105]
top flops and SRAMs, insertion         5.1 ns     5.130 ns, FAIL, at the same flop
partition flops, insertion             5.1 ns     4.919 ns, pass
FIFO SRAMs' B_CLK                      info       0.257 to 0.265 ns after the top flops'
                                                  mean (0.002 to 0.020 ns on the estimate)
slew on the trunk                      2.507 ns   0.729 ns at trunk_clk_packer_macros_18
clk_mem insertion / skew               2.7 / 0.6  2.131 / 0.362 ns, pass
====================================== ========== =====================================

So the packer branch, its gated groups and the chain in front of the FIFO
SRAMs' B_CLK arrive 0.25 to 0.37 ns later on the routed and extracted top
than on the estimate that trims their chains; the regional gates moved by
0.03 ns. The other groups' routed arrivals were not listed. The chains' sg13g2_buf_2 stages stand at one place on the
estimate; routed, a chain's slew reached 0.729 ns. R47's latest leaf, a
clk_cfg flop at 4.808 ns, was read on its final layout too, and its tree
stage is not kept, so how far it moved from its estimate is not known. The
trunk wire compare of R50 (which rule nets its ECO routed again) was not
run, so the share of the ECO in the packer's lateness is not known either.

The flow's figures after R50's ECO were setup +0.152 ns and hold -0.005 ns.
A fast-corner sta session on the final database with the handoff's func SDC
read one hold miss, u_stream_fifo/g_sram[3].u_sram/u_macro/B_DIN[12]
(0.00 ns shown, VIOLATED), and the next endpoint at +0.02 ns. A delay cell
for that pin was listed in the trial's copy of flow/gadwall/flat_hold.txt and
the ECO stage started again, then stopped, once the final trunk report had
shown the two misses. Stage times of R50 at TOP_NUM_CORES = 10: tree 243 s,
global route 166 s, detailed route 1,828 s, ECO 502 s, open nets 32 s, flat
hold 130 s.

4 What the next build of the top needs
======================================

The estimate that trims the chains does not predict the routed packer
branch. By reasoning, not tried: trim the chains once more on the globally
routed top (its wires known), or spread each chain's buffers along its path
instead of stacking them, and read the trunk wire compare after the ECO to
see whether the ECO's rerouting of clk_packer (as R26 did, in the README's list
of weaknesses) adds to the lateness. The runs of the ungated flops brought that
branch from 0.506 ns of spread to 0.102 ns on the estimate and can stay.
