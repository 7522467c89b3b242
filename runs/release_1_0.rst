=========================================
Release 1.0 of Gadwall-PDD
=========================================

Release 1.0 is the commit that names it in the README. Both levels of it were
rebuilt by `make signoff` from a clean checkout of 4d4110e (R22). The
partition is the one that run built. The top is R22's build with its ECO stage
run again at e6bcfb7, whose last step routes again the nets that the ECO left
open (R23). The release commit's flow equals that of e6bcfb7. The record of
these runs is runs/r20_r23_closure.rst; R17 to R19, the earlier state of this
release, are in runs/r16_r19_closure.rst.

1 Verdicts
==========

The whole sign-off runs, as printed, are listed below.

=============== ====== ========================================================
Level           Run    Verdict
=============== ====== ========================================================
gadwall_channel R22    SIGNOFF FAIL gadwall_channel (not signed off): 28
                       passed; failed: rebuilt; not applicable: lock, frozen,
                       levels, faults, record
gadwall         R22    SIGNOFF FAIL gadwall (not signed off): 23 passed;
                       failed: routing, drc, lvs, parasitics, rebuilt, levels;
                       open: mutants; not applicable: lock, frozen, faults,
                       record
gadwall         R23    SIGNOFF FAIL gadwall (not signed off): 27 passed;
                       failed: rebuilt, levels; open: mutants; not
                       applicable: lock, frozen, faults, record (first run,
                       before the views were committed)
gadwall_channel R23    SIGNOFF PASS gadwall_channel: 30 passed; not
                       applicable: lock, frozen, levels, faults (R22's build)
gadwall         R23    not finished when this was committed: its drc was
                       still running; the release run below, of the same
                       build, passed every check but the open mutant score
=============== ====== ========================================================

The last two rows are the whole runs made on the same build after the hand-off
views of R22's partition and R23's top and their figures were committed.
`make signoff` itself printed `signoff: 9 passed, 3 failed` (R22): both sign-off
runs and idle power.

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

Idle power, 15.42% against 15% (own check)
   46.92 of 304.33 mW in R23. Attempts: (1) the read-back corridor's nets
   repaired at the 2,000 um crossing limit instead of 800 um (R22, R23), which
   halved its repeaters, 830 against about 1,650, and took the ratio from
   16.95% to 15.42%; (2) a crossing limit of 2,600 um, which left the same 830
   repeaters, since slew and load set them (placement trial); (3) the
   corridor's nets at double spacing, which stopped global routing (GRT-0228);
   (4) a clock tree of sg13g2_buf_4 and sg13g2_buf_8 at the top, which gave
   14.08% on a trial placement (R21) and 14.04% on its build R24 with the
   regional gates aimed earlier, but whose ECO left a TopMetal1 spacing error
   that two scripted reroutes did not clear, and whose block skew read
   0.785 ns against 0.8 ns. What limits it: the corridor carries a
   pass-through bus that the bench drives with random data, and its 272 nets of
   5 mm switch 11.5 mW of wire in the idle window.

3 Items closed since R19
========================

Skew inside the partition
   0.418 ns against 0.6 ns (trunk report of R22 and R23), from 0.654 ns. The
   partition's tree puts flops on branch nets and long leaf nets behind leaf
   buffers, balances on global routes, and needs no clock-pin buffer in the
   ECO. The partition's latency rose to 2.42 ns, and the top was built against
   its views.

Electrical after the partition's ECO
   The ECO's late round buffers drivers within 5% of their load limit on its
   own extraction; in R22 it took A_DOUT[11] of bank 0 (64.88 fF against 64 in
   the trial) and a scan flop.

Open nets after the top's ECO
   flow/gadwall/eco_opens.tcl routes again the nets that the ECO's extraction
   leaves partly annotated (clk_mem_trunk in R22).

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
whole run, fails there. Every other check of the top passed in its release
run, drc and lvs included.

5 Margins
=========

The latest top clk_smp leaf is at 5.070 ns against 5.1 ns, the top's hold at
+0.053 ns and the partition's at +0.050 ns, block skew 0.607 ns against 0.8 ns,
and the partition's setup +0.062 ns (all R22 and R23).
