=========================================
Release 1.1 of Gadwall-PDD
=========================================

Release 1.1 is commit 69fe6df. It adds the per-record interrupt (RECORD_DONE,
IRQ_STATUS and IRQ_ENABLE bit 3) to release 1.0.1 as a functional ECO on its
routed top, with the release's RTL, bench, model and flow unchanged. R34,
`make signoff SIGNOFF_RUN_FLAGS=--record` from a clean checkout of 69fe6df
with an empty build folder, rebuilt release 1.0.1's databases byte for byte,
built and judged the ECO, and printed `signoff: 19 passed, 0 failed`. Its
record is runs/r33_r34_release_1_1.rst.

1 Verdicts
==========

The whole sign-off runs of R34, as printed, are listed below.

=============== ====== ========================================================
Configuration   Run    Verdict
=============== ====== ========================================================
gadwall_channel R34    SIGNOFF PASS gadwall_channel: 30 passed; not
                       applicable: frozen, levels, faults, record
gadwall         R34    SIGNOFF OPEN gadwall (not signed off): 30 passed;
                       open: mutants; not applicable: frozen, faults, record
gadwall_eco     R34    SIGNOFF OPEN gadwall_eco (not signed off): 31 passed;
                       open: mutants; not applicable: faults, record
=============== ====== ========================================================

lock and rebuilt passed in all three runs, against the limits and views
committed in 69fe6df. No release run (`signoff run --release`) was made; the
release bars allow no open item, so both tops would fail there on the mutant
score.

2 Misses that stand
===================

Mutants at the top and in the ECO's configuration, 25 of 30 against 26
   The release's draw and verdicts, unchanged since release 1.0. The rows
   stay in signoff/pending, and neither top is signed off. No mutant was
   drawn in the record interrupt's logic.

3 Items closed since release 1.0.1
==================================

The record interrupt
   Specified (interface specification, section 5.7; specification, section
   16), tested by its case in test=registers, built as an ECO that moves no
   released cell and no trunk wire, and judged by signoff/gadwall_eco.toml
   with [frozen], equiv and goals of its own, in the same make signoff as the
   release.

Views of the changed top
   handoff/gadwall_eco/, compared by rebuilt in R34.

4 Margins
=========

The ECO keeps the release's margins: block skew 0.783 ns against 0.8 ns, hold
+0.023 ns at the fast corner (flat timing +0.0228 ns), clk_smp port register
skew 0.431 ns against 0.5 ns, setup +0.107 ns. Its goals are met with 0 cells
and 10 nets to spare (97 of 97, 314 of 324).
