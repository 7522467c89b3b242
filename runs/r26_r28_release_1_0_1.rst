=======================================================
R26 to R28: release 1.0.1, make signoff in one pass
=======================================================

Release 1.0 (R25) needed a second pair of whole sign-off runs after its
hand-off views were committed, because make signoff wrote the views from the
sign-off runs' folders after those runs. The flow of release 1.0.1 changes no
design and eases no target. It writes the views before the sign-off runs and
the manifests after them, writes GDS without dates and keeps a digest of every
stage. R28, its first run from a clean checkout, showed that the partition's
ECO stage gives another database at another checkout path, and that one
misses setup by 0.017 ns, so release 1.0.1 has not been made and release 1.0
(R25) stands. R26 tried the top's trunk nets under their rule after the ECO, on R25's
build, and was taken back. R27 and R28 are `make signoff
SIGNOFF_RUN_FLAGS=--record` run as one command in a fresh clone, with an empty
build folder, both levels from synthesis: R27 of ebd2738, stopped once the
partition's views were written, and R28 of 5a79d28, meant as the release run.

1 Changes
=========

Views before the sign-off runs (flow/handoff.mk, Makefile; commit 1cd6658)
   The text views that sign-off's rebuilt check compares (Liberty per corner,
   LEF, scan chains, unchained flops and the SDC of each mode) are written
   from the build by handoff-views, ahead of both sign-off runs. The mode
   SDCs are written by write_sdc from the project's constraint files on the
   final database and the flow's slow extraction, and no longer copied out of
   the sign-off run's folder. Written so from R25's build, the Liberty, LEF,
   scan chain and unchained flop views equal the committed ones byte for
   byte, and the SDCs differ only in set_load, which is now in the Liberty's
   unit (0.010 pF, as the constraint files give it) where the sign-off run's
   copy read 10.000000 without a unit.

Step order (Makefile; commit ebd2738)
   The first one-pass order built the top before the partition's own views
   existed, so that the top would have been placed against the early views
   made from the partition's database. A first attempt at R27 was stopped at
   that point, and channel-views now runs ahead of top-final-check.

Manifests after the sign-off runs (flow/handoff.mk; commit 1cd6658)
   make signoff first records the commit and whether the checkout is clean
   (handoff-source), and its last step writes each level's manifest with the
   run, that commit and state, and the level's verdict with its open or failed
   checks, after checking that the run read the final database and GDS and
   that no input changed since. make handoff does the same on a signed build
   and copies the text views to handoff/.

GDS without dates (scripts/gds_no_dates.py; commit 1cd6658)
   KLayout stamps the library and each structure of a GDS with the time of
   writing, so R25's GDS hashes held for one build only. The dates of both
   levels' final GDS are now set to zero in place after the stream is written
   (232 structures in the partition, 246 in the top).

Stage digests (Makefile, flow/gadwall/gadwall.mk; commit 1cd6658)
   Each stage appends the SHA-256 of its databases to stage_hashes.txt in the
   level's build folder, so that two builds can be compared stage by stage.

Mutant row (signoff/pending; commit 6e2cfbd)
   The row now gives what sign-off's prover reported for the five survivors
   (section 4).

2 R26: the trunk nets under their rule after the ECO
=====================================================

The top's ECO clears the non-default rules of all 60 rule nets and routes the
ten that pass near its changes again at the default width, since the
incremental router had left gaps in three trunk nets under their rule (R17).
R26 added a session after the ECO (flow/gadwall/eco_trunk.tcl, commit d5054e2)
that gave those ten nets their rule back, destroyed their wires, routed them
alone from new guides and ran the router's checker over the whole block and
the open-net check on its extraction. It ran on a copy of R25's build, from the
ECO on. The router converged to no marker, and no net was open:

::

    [INFO FLW-0988] 10 rule nets of the ECO: {clk_channel\[0\]} clk_packer
      u_record_sequencer/_1513_ clk_smp_direct clk_packer_macros clk_mem_trunk ...
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0988] rule nets routed under their rule, no net open and no marker

The trunk nets came out longer, though. The new guides took clk_packer over
386 um of Metal5 and 334 um of Metal4 that it had not used, most likely since
a wire of double width and spacing finds little room along its old path in a
fully routed block. The three trunk nets at the slow corner are listed below, as
scripts/trunk_wires.sh gave them.

============== ================ ======================= ============================
Net            Slew (ns)        Insertion at loads (ns) Wires
               before / after   before / after
============== ================ ======================= ============================
clk_packer     0.490 / 0.767    2.314 / 2.460           Metal2 and Metal3 at 0.40 um,
                                                        then Metal2 to Metal5 at 0.40
clk_channel[0] 0.291 / 0.373    2.204 / 2.239           8 um more, on Metal5
clk_mem_trunk  0.140 / 0.139    0.238 / 0.237           about the same
============== ================ ======================= ============================

The packer's branch then arrived 145 ps later, and the trunk report failed
block skew:

::

    clk_smp insertion, top flops and SRAMs       5.10    5.067  PASS
    clk_smp skew across the block, clk_cfg included  0.80    0.885  FAIL

The session was taken out again (commit 857458e), and the rule nets stay at
the default width after the ECO. The open and marker checks that it shared with
eco_opens.tcl stay in flow/gadwall/eco_checks.tcl, and scripts/trunk_wires.sh
stays as a record of every build.

3 The trunk after the release's ECO
===================================

scripts/trunk_wires.sh measures every rule net of the routed database before
the ECO (5_3_fillcell.odb with its extraction) and again on the final database,
at the slow corner. On R28, as on R25, the ECO cleared the rule of all 60
and routed ten of them again, all at the default width. The three trunk nets
among them and the seven nets of the tree builder's own rules are listed below, with
slew and latest arrival at their loads in ns, and total and coupling
capacitance in pF.

::

    net                                  rule       after         slew    slew insertion insertion    cap    cap coupling coupling
    clk_channel\[0\]                     trunk      default      0.291   0.299     2.204     2.206  0.137  0.141    0.000    0.010
      before Metal2:0.40:11,Metal3:0.40:1306,Metal4:0.20:1,Metal4:0.40:43
      after  Metal2:0.20:11,Metal3:0.20:1306,Metal4:0.20:45
    clk_mem_trunk                        trunk      default      0.140   0.139     0.238     0.237  0.175  0.173    0.000    0.015
      before Metal2:0.20:5,Metal2:0.40:15,Metal3:0.40:885,Metal4:0.40:324,Metal5:0.40:345
      after  Metal2:0.20:15,Metal3:0.20:884,Metal4:0.20:322,Metal5:0.20:347
    clk_packer                           trunk      default      0.490   0.543     2.314     2.341  0.340  0.361    0.000    0.060
      before Metal2:0.20:12,Metal2:0.40:277,Metal3:0.40:2652,Metal4:0.40:12
      after  Metal2:0.20:300,Metal3:0.20:2644
    clk_packer_macros                    CTS_NDR_11 default      0.050   0.054     4.470     4.514  0.002  0.003    0.000    0.002
      before Metal2:0.20:3,Metal3:0.20:14
      after  Metal2:0.20:3,Metal3:0.20:14
    clk_smp_direct                       CTS_NDR_9  default      0.174   0.185     2.669     2.675  0.133  0.143    0.000    0.018
      before Metal2:0.20:94,Metal3:0.20:1106
      after  Metal2:0.20:89,Metal3:0.20:1109
    clknet_0_clk_mem_west_macros         CTS_NDR_14 default      0.040   0.040     1.788     1.787  0.006  0.007    0.000    0.003
      before Metal2:0.20:8,Metal3:0.20:40
      after  Metal2:0.20:7,Metal3:0.20:40
    clknet_0_clk_packer_macros           CTS_NDR_11 default      0.041   0.041     4.593     4.640  0.009  0.009    0.000    0.000
      before Metal2:0.20:1,Metal3:0.20:73
      after  Metal2:0.20:2,Metal3:0.20:78
    clknet_0_u_packer\/_2443_            CTS_NDR_1  default      0.090   0.092     4.375     4.402  0.044  0.046    0.000    0.010
      before Metal2:0.20:145,Metal3:0.20:257
      after  Metal2:0.20:144,Metal3:0.20:261
    clknet_0_u_record_sequencer\/_1516_  CTS_NDR_6  default      0.073   0.078     4.362     4.364  0.039  0.045    0.000    0.008
      before Metal2:0.20:199,Metal3:0.20:174
      after  Metal2:0.20:196,Metal3:0.20:178
    u_record_sequencer/_1513_            CTS_NDR_3  default      0.125   0.124     4.242     4.241  0.008  0.008    0.000    0.000
      before Metal2:0.20:3,Metal3:0.20:70
      after  Metal2:0.20:2,Metal3:0.20:70
    trunk_wires: 10 of 60 rule nets routed again after the routed database, slow corner, ns and pF

The three trunk nets lost their 0.40 um width and 0.42 um spacing on every
layer. clk_packer, the packer's branch, is the one that it costs: 53 ps more
slew at its buffers and 26 ps more insertion, which the packer's nets behind
it carry on (clk_packer_macros 44 ps, clknet_0_clk_packer_macros 47 ps and
clknet_0_u_packer/_2443_ 27 ps later). The others moved by 6 ps or less.
The tree builder's nets keep their 0.20 um width, since its rules set only
double spacing. Each net routed again now couples to its neighbours (60 fF
on clk_packer, 18 fF on clk_smp_direct), where its rule had kept every coupling
under the extraction's 0.1 fF threshold. The block skew of R25 and
R28, 0.785 ns against 0.8 ns, already contains these figures, and R26
showed that routing the trunk nets again under their rule makes it worse, so
they stay at the default width (README, known weaknesses).

4 Mutants at the top, a fourth attempt
======================================

The five survivors of R25 were read from the top's mutants/mutants.csv and
each proof's log. A mutants-only run, `signoff run signoff/gadwall.toml --only
mutants`, was then made at a patience of 10 and of 30 (a scratch copy of the
configuration, at -j 3 each). Each took about 590 s and gave the same draw and
the same score, 25 of 30 caught with three others proved equivalent. Every
survivor's proof ran under `prlimit --cpu=20` at each patience, so the setting
does not reach the prover. The verdict of each survivor's proof is listed
below. "Bounded" means the prover found no output that differs within the
frames given and stopped at its limit of 8 time frames, and "stopped" means its
log is empty because the CPU limit ended it first. Both leave the mutant
undecided.

======== =========================================== ========= ========= =========
Survivor Mutant                                      Patience  Patience  Patience
                                                     3 (R25)   10        30
======== =========================================== ========= ========= =========
4        packer_begin_next, value after count_next   stopped   bounded,  bounded,
         inverted (record sequencer, line 579)                 6 frames  6 frames
8        record_open_q term stuck at 1 (running      stopped   stopped   bounded,
         extremum, line 107)                                             6 frames
19       packer_begin_next under abort (record       stopped   stopped   stopped
         sequencer, line 575)
23       group_valid_q stuck at 1 (min/max network,  bounded,  bounded,  bounded,
         line 159)                                   7 frames  7 frames  7 frames
29       bit 0 of the FIFO's free count inverted     stopped   stopped   stopped
         (stream FIFO, line 164)
======== =========================================== ========= ========= =========

Whether a proof ends bounded or stopped changed from run to run, most likely
with the machine's load, since reading the design takes most of its 20 s.
None is settled at any patience, so patience stays at 3. The proofs of tests/formal show all five to change
nothing at the block's ports, and no bench run can catch such a mutant. The
score stays at 25 of 30 against 26 and stays in signoff/pending, whose row now
says what the prover reported. The three earlier attempts are in
Release 1.0 of Gadwall-PDD, section 2. The RTL, the bench and the layout were not
changed for this attempt.

5 R28: make signoff from a clean checkout
=========================================

R28 ran from a clean checkout of 5a79d28 at /work/rel28, with the partition's
views of R27 committed, and took 145 minutes. Its partition repeated R27's byte
for byte (6af51985..., GDS eae0ca2b... in both), and its top repeated R25's
(9f7f73ff...). Its steps printed:

=============== =================================================================
Step            Result
=============== =================================================================
partition       PASS, final utilization 47.81%
final check
top final check PASS: TopMetal2 spacing, outline, channels, origins and layers
views           written before the sign-off runs
partition       SIGNOFF FAIL gadwall_channel (not signed off): 29 passed;
                failed: slack; not applicable: frozen, levels, faults, record.
                lock and rebuilt (8 of 8) passed. Setup -0.017 ns at the slow
                corner in func mode, from start_e2 into
                u_network/interval_right[13], one endpoint; hold +0.050 ns
top             SIGNOFF FAIL gadwall (not signed off): 29 passed; failed:
                levels; open: mutants; not applicable: frozen, faults, record.
                lock and rebuilt (8 of 8) passed; levels failed because the
                partition's run did. Setup +0.105 ns, hold +0.023 ns, IR drop
                0.30%, power 166.37 mW, as in R25
partition scan  PASS, 12 checks
trunk report    PASS at the slow corner, block skew 0.785 ns, as in R25
trunk wires     10 of 60 rule nets routed again, as in R25 (section 3)
flat timing     FAIL: setup -0.0174 ns at 4 endpoints (the partition's miss in
                each instance), hold +0.0228 ns
idle power      PASS: 14.04% (41.939 of 298.617 mW)
top scan shift  PASS, 51 checks
four-state      PASS, 8 release orders on the routed netlists
gate enables    PASS
manifests       written, naming the run, 5a79d28 clean and both verdicts
closing line    signoff: 14 passed, 3 failed (failed: signoff-channel
                signoff-top flat-timing)
=============== =================================================================

The one-pass order did what it was for: the views were written before the
sign-off runs, rebuilt passed at both levels without a second run, and the
manifests name the run and its verdicts:

::

    level     gadwall_channel
    run       make signoff at 5a79d28
    commit    5a79d28ccca9f2dec1f04cfaf35cb2657432b175, clean
    sign-off  SIGNOFF FAIL gadwall_channel (fail: slack)

The partition's ECO, though, gave the database that misses setup (section 6).
R28 is therefore not a release, and its manifests, views and figures in
runs/signoff.csv were not committed. The partition's views of R25 were
committed again (41194e3), so that handoff/ holds the views of release 1.0,
which sign-off passed.

6 Repeatability
===============

Each stage of both levels now appends the SHA-256 of its databases to the
build's stage_hashes.txt. R27 (`make signoff` from a clean checkout of ebd2738
at /work/rel27) repeated R25 (9c280ee at another checkout path) byte for byte
from synthesis to the partition's routed database before its ECO
(5_4_routed.odb, b1f83e1d...). The partition's ECO stage was the first to
differ, and it gave five results, listed below with the first detailed route's
track assignment, which is where the logs first part. R29 is a clean
`make signoff` of 41194e3 at a checkout path as long as R25's, stopped once
the partition's ECO had run.

================================ ============ =================== ==================
Build                            Checkout     Track assignment    Final database
                                 path length  (vertical wires)    (SHA-256)
================================ ============ =================== ==================
R25, make signoff (R22 gave the  28           14,691              aff8c9e9...
same database)
R27, make signoff, twice         11           14,548              6af51985...
R28, make signoff                11           14,548              6af51985...
R29, make signoff (stopped)      28           14,603              823a07d2...
ECO stage alone (make            23           14,531              edfd0bea...
channel-eco), three times on
R27's routed database
ECO stage alone, longer path     70           14,633              not run to the end
bc20b1d, make signoff on         not known    not known           c278b495...
another machine of the same kind
================================ ============ =================== ==================

Up to the routing, the ECO's logs agree line for line: the same repairs and
the same 1,599 nets routed again. The incremental global route then gives
other guides. The stage repeated exactly where the checkout path and the way
of starting make were the same (R27 and R28, and the stage alone three times),
and changed with either, but R29, at a path as long as R25's, gave yet another
result, so the path's length is not the whole cause: the rest of the
environment (the previous folder, make's variables) differed too. That fits a
route whose result follows the layout of its data in memory, which the
environment's strings move; this is an inference from the runs, not a reading
of the tool's source. The other stages did not vary across these builds, but
for the global route's own database (5_1_grt.odb), whose bytes differed at
both levels (R25 and R28) while the detailed route that reads it gave the same
database. The top's ECO gave the same database in R24, R25, R28 and the build
on the other machine.

The figures that vary with the partition's ECO are listed below.

====================================== ============ ============ ============ ============
Figure                                 R25, R22     R27, R28     other        limit
                                                                 machine
====================================== ============ ============ ============ ============
partition setup, slow corner, func     +0.062 ns    -0.017 ns    +0.066 ns    0
partition hold, fast corner            +0.050 ns    +0.050 ns    +0.050 ns    0
partition cell area                    371,317 um2  371,273 um2  371,317 um2  none
partition Liberty, port arcs           reference    up to        within the   1% or
                                                    0.11 ns      tolerance    0.5 ps
partition SDC budgets                  reference    other        not known    equal
                                                    reference
                                                    pins
top database                           reference    equal (R28)  equal        none
top Liberty views                      reference    within 7 ps, within the   1% or
                                                    under 1%     tolerance    0.5 ps
====================================== ============ ============ ============ ============

The partition's views of R27 were committed before R28 (5a79d28), so that R28,
started the same way at a path of the same length, would compare against views
that it repeats, and it did: its partition is R27's byte for byte, GDS
included. A build at another path, or on another machine, gives another
partition, and its sign-off then fails rebuilt on the partition's Liberty and
SDC views until they are written again. A trial with a full global route in
place of the incremental one in the partition's ECO (two runs at paths of 23
and 70 characters, stopped after the first detailed route) also gave two track
assignments (14,575 and 14,633 vertical wires), so the order in which the
router takes the nets is not the only cause, and the trial was not kept.
Running the partition's ECO sessions from a fixed path with a fixed
environment, and confirming with two builds in different places that they
repeat, is the next step to try.
