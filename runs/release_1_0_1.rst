=========================================
Release 1.0.1 of Gadwall-PDD
=========================================

Release 1.0.1 is commit 4d3d321. Its design is that of release 1.0 (9c280ee),
and its flow gives the release's verdicts from one `make signoff` on a clean
checkout. R31, `make signoff SIGNOFF_RUN_FLAGS=--record` from a clean
checkout of 4d3d321 with an empty build folder, built both levels from
synthesis and printed `signoff: 17 passed, 0 failed`. Its record is
runs/r30_r31_release_1_0_1.rst, and that of R26 to R29 is
runs/r26_r28_release_1_0_1.rst.

1 Verdicts
==========

The whole sign-off runs of R31, as printed, are listed below.

=============== ====== ========================================================
Level           Run    Verdict
=============== ====== ========================================================
gadwall_channel R31    SIGNOFF PASS gadwall_channel: 30 passed; not
                       applicable: frozen, levels, faults, record
gadwall         R31    SIGNOFF OPEN gadwall (not signed off): 30 passed;
                       open: mutants; not applicable: frozen, faults, record
=============== ====== ========================================================

lock and rebuilt passed at both levels in the same run, against the views and
limits committed in 4d3d321. No release run (`signoff run --release`) was made
of R31; the release bars allow no open item, so the top would fail there on
the mutant score, as it did in release 1.0.

2 Misses that stand
===================

Mutants at the top, 25 of 30 against 26
   Unchanged since release 1.0, whose record (section 2) gives the four
   attempts. It stays in signoff/pending, and the top is not signed off.

3 Items closed since release 1.0
================================

One pass of make signoff
   The hand-off views are written before the sign-off runs and the manifests
   after them, so rebuilt passes at both levels in the first run. Release 1.0
   needed a second pair of whole runs after its views were committed.

A partition that repeats
   The partition's ECO sessions run in a fixed folder with a fixed environment.
   Seven earlier builds of the same routed database had given five ECO
   databases, one of which missed setup by 0.017 ns (R28). The fixed session
   gave one database at three places (R30) and in R31.

GDS without dates and stage digests
   A rebuild of the same database gives the same GDS bytes, and every stage's
   databases are digested in the build's stage_hashes.txt.

4 Margins
=========

Block skew 0.785 ns against 0.8 ns, the top's hold +0.023 ns (fast corner, both
modes; flat timing reads +0.0228 ns), the top's clk_smp port register skew
0.432 ns against 0.5 ns, the partition's setup +0.066 ns and hold +0.050 ns
(all R31). Idle power is 0.96 points inside its target.
