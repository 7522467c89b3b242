=========================================
Release 1.0 of Gadwall-PDD
=========================================

Release 1.0 is the commit that names it in the README. Both levels of it were
rebuilt by `make signoff` from a clean checkout (R17). The partition is the one
that run built and signed off. The top is R17's build with its ECO stage run
again after two fixes to the ECO (R19); R18 is the first of those reruns.

1 Verdicts
==========

The whole sign-off runs, as printed, are listed below.

=============== ====== ========================================================
Level           Run    Verdict
=============== ====== ========================================================
gadwall_channel R17    SIGNOFF PASS gadwall_channel: 29 passed; not applicable:
                       lock, frozen, rebuilt, levels, faults
gadwall         R17    SIGNOFF FAIL gadwall (not signed off): 23 passed; failed:
                       routing, drc, lvs, parasitics, clocks, record; open:
                       mutants
gadwall         R19    SIGNOFF OPEN gadwall (not signed off): 28 passed; open:
                       mutants; not applicable: lock, frozen, rebuilt, faults,
                       record
=============== ====== ========================================================

`signoff run --release` of each level is in section 3.

2 Misses that stand
===================

Each miss below stays in signoff/pending with its figure and cause.

Mutants at the top, 25 of 30 against 26
   The five survivors change nothing at the block's ports, which the proofs of
   tests/formal show (make formal, in CI). Attempts: the survivors were explained
   (R12 to R15); a directed reset run now catches the inverted bank write clock;
   proofs settle three others; a directed run found that an overflowed run's
   stop flag dropped the first armed clock's pairs of the next run, the sequencer
   was fixed, and the two mutants that had depended on it were then proved
   equivalent as well. No test can catch an equivalent mutant, and sign-off's own
   prover does not settle these five.

Idle power, 16.9% against 15% (own check)
   50.8 of 300.0 mW in R17. R15 read 14.88%. The top's general wire limit fell
   from 2,000 to 800 um in R16, for the FIFO's and packer's long nets, and the
   read-back corridor's 5 mm nets now carry 1,648 repeaters, which draw 18.8 mW
   in the idle window against 9.2 mW for R15's 561. The fix is to repair the
   corridor's nets under the crossing limit, as the north-edge inputs are. It
   needs a new placement of the top and was not run.

Skew inside the partition, 0.654 ns against 0.6 ns (own check)
   From the slow view's clock tree path arcs, 1.707 to 2.361 ns. The partition's
   ECO puts buffers beside clock pins on long inner tree nets for the 150 ps slew
   limit, and those flops are the latest. Attempts: the clock gates were balanced
   on placement estimates (R8) and on extracted wires (R10, did not route
   clean); the partition's tree was rebuilt with leaf buffers for spread and
   inner-net flops and a slew-aware balance outside the final run (section 4).

3 Release runs
==============

`signoff run --release` of the partition, on R17's build, printed:

::

    SIGNOFF PASS gadwall_channel: 29 passed; not applicable: lock, frozen,
      rebuilt, levels, faults

`signoff run --release` of the top was not run. Its whole sign-off run of R19
already holds an open item (mutants), which the release bars do not allow, and
a release run of the top takes as long as the whole run.

4 Attempts outside the final run
================================

A partition tree built for the slew limit from the start was tried in a clone
of the repository, outside the release build: flops on inner nets of the tree,
or on leaf nets longer than 150 um, were put behind leaf buffers of the tree's
cluster size, and the clock gates were balanced with a slew bound. Its fourth
full run read the flops' clock arrivals at 1.987 to 2.414 ns in the slow view
(0.427 ns against 0.654 ns in R17). That run's routed partition read -1.140 ns
of setup before its ECO, and the ECO routed 1,552 nets again to reach +0.054 ns
of setup and +0.013 ns of hold, and still put a buffer before two clock pins. A
fifth run was under way when this release was made. None of it is in the
release; the partition of the release is R17's.
