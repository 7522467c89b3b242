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
of the repository, outside the release build. Flops on branch nets of the tree
are put behind leaf buffers of the tree's cluster size and diameter, the clock
gates and banks are balanced on global routes with clock-layer capacitance fitted
to extraction, and early leaves and gates get delay buffers. Its final run, built
from the clock tree on, gave the figures below against R14, whose tree R17
repeats.

=============================== ================ ================
Figure                          R14              Trial
=============================== ================ ================
Flop spread, slow view (ns)     1.707 to 2.362   2.003 to 2.423
Spread (ns)                     0.655            0.420
ECO clock-pin buffers           2                0
Port skew at sign-off (ns)      0.429            0.212
Setup / hold at sign-off (ns)   +0.047 / +0.050  +0.043 / +0.050
Power (mW)                      30.2             31.2
=============================== ================ ================

Its sign-off run failed two checks. electrical read 64.89 fF against 64 on an
SRAM output net that the ECO routes again without a later check of load, and
record read 31.2 mW of power against the recorded 30.2 mW, from about 200 added
clock buffers. Setup gained no margin, and the routed clock pins sit at 0.167 ns
against the ECO's threshold of 0.17. The trial raises the partition's mean clock
latency to 2.35 ns, so the top must be built again against its views. None of it
is in the release; the partition of the release is R17's.
