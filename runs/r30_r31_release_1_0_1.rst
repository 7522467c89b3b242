====================================================
R30 and R31: release 1.0.1, a partition that repeats
====================================================

R28 showed that the partition's ECO stage gave another database at another
checkout path, and that one missed setup by 0.017 ns. R30 ran the ECO's three
sessions in a fixed folder with a fixed environment, at three places, and got
one database from all three. R31 is the release run: `make signoff
SIGNOFF_RUN_FLAGS=--record` as one command in a fresh clone of 4d3d321, with
an empty build folder, both levels from synthesis.

1 Change
========

Fixed session for the partition's ECO (flow/common/fixed_session.sh, Makefile; commit 4d3d321)
   The extraction, the ECO and its late round run through
   fixed_session.sh. It copies the sources (the checkout without build/ and
   .git) and the two input files (5_4_routed.odb, 5_route.sdc) to
   /var/tmp/gadwall-session, runs make there under env -i with only PATH,
   HOME, the locale, PDK_ROOT and FLOW_HOME set, and copies the session's
   results, logs and reports back into the build. A lock keeps two builds on
   one machine out of each other's way. The other stages are unchanged.

The environment that openroad received inside make signoff held, besides the
flow's own settings, the checkout's path (PWD, and CURDIR inside ORFS's list
of variables), make's command line (MAKEFLAGS, which carried
SIGNOFF_RUN_FLAGS=--record in R28), the caller's HOME, TERM and PATH, and
lists of the files already in the results folder (RESULTS_ODB, RESULTS_GDS,
RESULTS_DEF, RESULTS_V). The last fits the ECO stage giving one result when
it ran alone on a complete build and another inside make signoff from an
empty one. openroad's environment, dumped by a one-line script through the
flow's own run target at two checkouts (one of them of 5621a9e, with a build
in another state), differed in these variables and in the top's partition
view paths, which follow the state of the build.

2 R30: the ECO at three places
==============================

R30 ran the ECO's sessions through fixed_session.sh from R25's routed
partition (5_4_routed.odb, b1f83e1d...) at three places, one after another.

====================================== ============ =================== ==================
Build                                  Checkout     Track assignment    ECO database
                                       path length  (vertical wires)    (SHA-256)
====================================== ============ =================== ==================
checkout A, the script alone           28           14,691              c278b495...
checkout B, the script alone, with     61           14,691              c278b495...
HOME, MAKEFLAGS (-j3),
SIGNOFF_RUN_FLAGS and an extra
variable set
a copy of R25's build, make            28           14,691              c278b495...
channel-views
====================================== ============ =================== ==================

All three repeat each other byte for byte, and the result is the database that
a clean build of bc20b1d gave on another machine of the same kind, whose
sign-off read setup +0.066 ns and hold +0.050 ns. The ECO's own log read:

::

    [INFO FLW-0980] routed: setup -1.253 ns (tns -33.926), hold 0.042 ns
    [INFO FLW-0980] after the ECO: setup 0.026 ns (tns 0.000), hold 0.050 ns
    [INFO FLW-0980] after the late round: setup 0.066 ns (tns 0.000), hold 0.050 ns

Each session took about 10 minutes, as before. The third build then wrote the
hand-off views of both levels (make handoff-views) from that partition and R25's
top database (9f7f73ff...). Their LEF, SDC, scan chain and unchained flop
views equal the committed ones byte for byte. The Liberty views of both
levels differ in value, and were committed with the change (4d3d321).

3 R31: make signoff from a clean checkout
=========================================

R31 ran `make signoff SIGNOFF_RUN_FLAGS=--record` from a clean checkout of
4d3d321 at /work/rel30, with an empty build folder, and took 167 minutes
(the top's detailed routing took 33 minutes at ten threads, against 21 in
R28, beside other runs on the machine). Every stage before the partition's ECO
repeated R25 and R28 byte for byte, the ECO gave c278b495... as in R30, and the
top repeated R25's database (9f7f73ff...). The views written before the
sign-off runs equal the committed ones byte for byte at both levels. Its steps
printed:

=============== =================================================================
Step            Result
=============== =================================================================
partition       PASS, final utilization 47.81%
final check
top final check PASS: TopMetal2 spacing, outline, channels, origins and layers
views           written before the sign-off runs
partition       SIGNOFF PASS gadwall_channel: 30 passed; not applicable:
                frozen, levels, faults, record. Setup +0.066 ns, hold
                +0.050 ns, IR drop 0.057%, clock pin slew 31 ps
top             SIGNOFF OPEN gadwall (not signed off): 30 passed; open:
                mutants; not applicable: frozen, faults, record. Setup
                +0.105 ns, hold +0.023 ns, IR drop 0.30%, clock pin slew
                114 ps, mutants 25 of 30 against 26
partition scan  PASS, 12 checks
trunk report    PASS at the slow corner, block skew 0.785 ns, as in R25
trunk wires     10 of 60 rule nets routed again, as in R25 and R28
flat timing     PASS: setup +0.0658 ns (slow, func), hold +0.0228 ns (fast,
                shift)
idle power      PASS: 14.04% (41.939 of 298.611 mW)
top scan shift  PASS, 51 checks
four-state      PASS, 8 release orders on the routed netlists
gate enables    PASS: setup +3.68 ns and hold +1.06 ns at least
manifests       written, naming the run, 4d3d321 clean and both verdicts
closing line    signoff: 17 passed, 0 failed
=============== =================================================================

The manifests read:

::

    level     gadwall_channel
    run       make signoff at 4d3d321
    commit    4d3d3213ac5edb42c0f452a854ebe63c4f8a2d31, clean
    sign-off  SIGNOFF PASS gadwall_channel

    level     gadwall
    run       make signoff at 4d3d321
    commit    4d3d3213ac5edb42c0f452a854ebe63c4f8a2d31, clean
    sign-off  SIGNOFF OPEN gadwall (open: mutants)

They, runs/signoff.csv (renewed by --record) and the picture of the routed
partition (channel_route.png) were committed from R31's build. The figures
against R25's are listed below.

====================================== ============ ============
Figure                                 R25          R31
====================================== ============ ============
partition setup, slow corner, func     +0.062 ns    +0.066 ns
partition hold, fast corner            +0.050 ns    +0.050 ns
partition final database               aff8c9e9...  c278b495...
partition GDS                          with dates   969bc6cc...
top setup / hold                       +0.105 /     +0.105 /
                                       +0.023 ns    +0.023 ns
top final database                     9f7f73ff...  9f7f73ff...
flat timing, setup / hold              +0.0615 /    +0.0658 /
                                       +0.0228 ns   +0.0228 ns
closing line of make signoff           10 passed,   17 passed,
                                       2 failed     0 failed
====================================== ============ ============

4 What stays open
=================

The top's mutant score, 25 of 30 against 26, stays in signoff/pending, with
the fourth attempt recorded in the record of R26 to R28, section 4. The
partition repeats on this machine with this version of openroad; a build on
another machine has not been made with the fixed session. The session's
environment holds every variable that the project's make files export, so a
change to one of those values can move the partition's routing again (README,
known weaknesses).
