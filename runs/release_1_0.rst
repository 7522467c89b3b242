=========================================
Release 1.0 of Gadwall-PDD
=========================================

Release 1.0 is the commit that names it in the README. Both levels of it were
rebuilt by `make signoff SIGNOFF_RUN_FLAGS=--record` from a clean checkout of
9c280ee (R25). The release commit's design and flow equal those of 9c280ee;
its later commits fix the Makefile's thread counts and Python against the
environment (same values), name failed steps in the closing line of make's
step runs, and add the views and records. The partition is identical
to R22's, the top is R24's with the ECO's spacing error removed. The record of
R25 is runs/r25_release.rst; R20 to R24 are in runs/r20_r23_closure.rst.

1 Verdicts
==========

The whole sign-off runs, as printed, are listed below. The last two rows are
the whole runs made on the same build after the hand-off views of R25 and its
figures were committed (0ce6918).

=============== ====== ========================================================
Level           Run    Verdict
=============== ====== ========================================================
gadwall_channel R25    SIGNOFF FAIL gadwall_channel (not signed off): 28
                       passed; failed: rebuilt; not applicable: lock, frozen,
                       levels, faults, record (make signoff, before the views
                       were committed)
gadwall         R25    SIGNOFF FAIL gadwall (not signed off): 27 passed;
                       failed: rebuilt, levels; open: mutants; not
                       applicable: lock, frozen, faults, record (make
                       signoff, before the views were committed)
gadwall_channel R25    SIGNOFF PASS gadwall_channel: 30 passed; not
                       applicable: lock, frozen, levels, faults
gadwall         R25    SIGNOFF OPEN gadwall (not signed off): 30 passed;
                       open: mutants; not applicable: lock, frozen, faults
=============== ====== ========================================================

`make signoff` itself printed `signoff: 10 passed, 2 failed`.

2 Misses that stand
===================

Mutants at the top, 25 of 30 against 26
   The five survivors change nothing at the block's ports, which the proofs of
   tests/formal show (make formal, in CI). It stays in signoff/pending.
   Attempts: the survivors were explained (R12 to R15); a directed reset run
   now catches the inverted bank write clock; proofs settle three others; a
   directed run found that an overflowed run's stop flag dropped the first
   armed clock's pairs of the next run, the sequencer was fixed, and the two
   mutants that had depended on it were then proved equivalent as well. A
   fourth attempt read each survivor's proof in sign-off's own prover and ran
   the mutants check alone at a patience of 10 and of 30 (about 590 s each):
   each proof runs under a CPU limit of 20 s at every patience and ends at its
   limit of 8 time frames with no difference found or at that CPU limit, so
   the score stayed at 25 of 30 and patience at 3 (the record of R26 to R28,
   section 4). No test can catch an equivalent mutant.

3 Items closed since R23
========================

Idle power, 14.04% against 15% (own check, R25)
   41.94 of 298.61 mW. It had read 16.95% (R19) and 15.42% (R23). Attempts:
   (1) the read-back corridor's nets repaired at the 2,000 um crossing limit
   instead of 800 um, which halved its repeaters, 830 against about 1,650, and
   took the ratio to 15.42% (R22, R23); (2) a crossing limit of 2,600 um, which
   left the same 830 repeaters, since slew and load set them (placement trial);
   (3) the corridor's nets at double spacing, which stopped global routing
   (GRT-0228); (4) a clock tree of sg13g2_buf_4 and sg13g2_buf_8 at the top
   with the regional gates aimed at 1.60 ns (R24), which read 14.04% but whose
   ECO left a TopMetal1 spacing error; (5) the same tree with the router's
   checker run over the whole block after the ECO and the nets that it names
   routed again (R25), which passed.

TopMetal1 spacing after the top's ECO
   The router's incremental run reported no marker; drt::check_drc over the
   whole block found it, and flow/gadwall/eco_opens.tcl now runs that checker
   after every ECO and routes the named nets again.

Latest top clk_smp leaf
   4.973 ns against 5.1 ns (5.070 ns in R23), with the regional gates aimed at
   1.60 ns.

Partition skew, partition electrical, open nets after the top's ECO
   Closed in R22 and R23 (runs/r20_r23_closure.rst) and unchanged in R25.

4 Release runs
==============

`signoff run --release` of each level, on the build of the whole runs above
and with --out of its own, printed:

::

    SIGNOFF PASS gadwall_channel: 30 passed; not applicable: lock, frozen,
      levels, faults

    SIGNOFF FAIL gadwall (not signed off): 30 passed; failed: mutants; not
      applicable: lock, frozen, faults

The release bars allow no open item, so the top's mutant score, open in its
whole run, fails there.

5 Margins
=========

Block skew 0.785 ns against 0.8 ns, the top's hold +0.023 ns (fast corner, both
modes; flat timing reads +0.0228 ns), the top's clk_smp port register skew
0.432 ns against 0.5 ns, the partition's setup +0.062 ns and hold +0.050 ns
(all R25). Idle power is 0.96 points inside its target.
