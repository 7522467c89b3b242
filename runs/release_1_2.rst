=========================================
Release 1.2 of Gadwall-PDD
=========================================

Release 1.2 is commit 4ee93eb. It is a new base-layer build of both
levels: the record interrupt of release 1.1 is part of the RTL, both levels
carry spare islands for a later change in the metal layers alone, and
sign-off power and the IR drop are taken over the workload's full-load
window. R36 built it in a clean clone and ran make signoff from 4ee93eb
there. Its record is runs/r35_r36_release_1_2.rst.

1 Verdicts
==========

The whole sign-off runs of R36 are listed below, as far as they had ended
when this was written.

=============== ====== ========================================================
Configuration   Run    Verdict
=============== ====== ========================================================
gadwall_channel R36    SIGNOFF PASS gadwall_channel: 30 passed; not
                       applicable: frozen, levels, faults, record
gadwall         R36    SIGNOFF FAIL gadwall (not signed off): 28 passed;
                       failed: lvs, levels; open: mutants; not applicable:
                       frozen, faults, record
=============== ====== ========================================================

The top's lvs and levels failed on the order of the runs, not on the layout:
R36 ran the two sign-off runs side by side, and both checks read the
partition's verdict, which was written only at 21:03. make signoff now runs
the partition's sign-off first. Run again after the partition's verdict
(`--only lvs,levels`), both passed; a whole top run in that order was not
made. No release run (`signoff run --release`) was made. The release bars allow no
open item, so the top would fail there on the mutant score.

2 Misses that stand
===================

Mutants at the top, 25 of 30 against 26
   The draw and verdicts of releases 1.0 to 1.1, unchanged by the RTL
   change. The row stays in signoff/pending, now marked as the tool's, since
   the proofs of tests/formal show that the five survivors change nothing at
   the block's ports and sign-off's prover leaves them undecided. No mutant
   was drawn in the record interrupt's logic, so SC-4's clause that such a
   mutant be caught had nothing to judge.

Trunk nets through the top's ECO
   The plan asked the top's timing ECO to hold the trunk nets, as release
   1.1's functional ECO did. The hold was built and tried, and on R36's first
   routed top it left a Metal2 spacing marker between two held trunk nets and
   cost 0.117 ns of setup, so it was taken out again. 16 of the 60 rule nets
   are routed again at the default width, and clk_packer's slew at its
   buffers rose by 130 ps.

3 Items closed since release 1.1
================================

Record interrupt in the base
   The RTL, model, bench and cases carry release 1.1's patch as written, and
   test=registers passes on the RTL and on both final netlists.

Spare islands
   19 in the partition and 24 at the top, 18 cells each, checked on both
   final layouts by scripts/check_spares.py.

Power and IR drop at full load
   Both levels' sign-off power and drop are taken over the full-load window.

Repeatable ECO scripts
   Every ECO script orders objects by name.

4 Margins
=========

The top's margins against release 1.1 (R34) are: setup +0.074 ns against
+0.105 ns at the slow corner, hold +0.035 ns against +0.023 ns at the fast
corner, block skew 0.738 ns against 0.785 ns (trunk report), and the drop at
full load 0.31% against the 1.0% share. Flat timing reads +0.0736 ns of setup
and +0.0348 ns of hold, and idle power 13.79% against 15%. The partition's
are setup +0.097 ns, hold +0.048 ns and a drop of 0.111% against 2.0%.
