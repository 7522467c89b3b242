=============================================================
R37 to R40: release 1.2's top signed off, release 1.2.1
=============================================================

Release 1.2.1 adds ERROR bit 4 (COMMAND_IGNORED) on release 1.2's routed top
in the metal layers alone, with twelve spares of the control region's islands
0 and 1. R37 is the whole sign-off run of release 1.2's top in the fixed
order. R38 groups the development builds of the change and the third attempt
at the trunk rule. R39 is the first release run, which failed one fault on a
stale patch, and R40 the release run of the fixed commit.

1 R37: release 1.2's top after the partition's verdict
=======================================================

R36 ran the partition's and the top's sign-off side by side, and the top's
lvs and levels checks failed because the partition's verdict did not yet
exist. R37 ran the top's whole sign-off again with --record on R36's build,
from a clone of 7110396 (whose make signoff runs the two one after the other),
after the partition's R36 verdict had been written:

::

    PASS  drc          3 of 3 items passed, 2691 s
    PASS  lvs          11 of 11 items passed, 597 s
    OPEN  mutants      1 of 2 items passed, 1437 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN gadwall (not signed off): 30 passed; open: mutants; not applicable: frozen, faults, record

The top's rows of runs/signoff.csv, which were still release 1.1's, are now
R37's, and the hand-off manifests name R36 for the partition and R37 for the
top (commit 5c2f2b0). The figures equal R36's, with the partitions' power
counted this time.

========================== ============ ============
Figure                     Release 1.1  R37
========================== ============ ============
setup slack (ns)           +0.1047      +0.0736
hold slack (ns)            +0.0228      +0.0348
power at full load (mW)    166.37       426.42
cell area (um2)            354,605      364,783
timed endpoints            14,034       14,142
========================== ============ ============

Release 1.1's power figure is the mean over a run that holds the idle window
too, without the partitions, so the two power figures do not compare.

2 R38: the change on the spares
===============================

2.1 Gate-level change
---------------------

The change was written by hand from the patched copy's synthesis and release
1.2's netlist, and eco/command_ignored/spares.tcl makes it by name
(integration notes, section 14.1). The sequencer's decision reuses the
release's own nets: state_q[0], which synthesis stores inverted, so that its
output u_record_sequencer/_0054_ is high outside IDLE; _1451_, which is
run_start or readback_start; and _1061_, smp_reset_n inverted. ERROR bit 4
copies the structure of bits 0 to 3 (o21ai into a21oi with the clk_cfg reset
on B1), its read term enters the read multiplexer's nand4 for bit 4 through
an and2, and its interrupt term replaces event_error[3]'s inverted input of
the nand3 that sets IRQ_STATUS bit 2 with a nor2 of both events.

The first build wired 24 nets and met setup, but not hold:

::

    fail hold/func/fast_1p32V_m40C: -0.15185 ns (at least 0), spare_island0_flop_0/Q_N to spare_island1_flop_0/D

    1.5192 ^ spare_island0_flop_0/CLK (sg13g2_sdfrbp_1)
    1.7502 v spare_island1_flop_0/D (sg13g2_sdfrbp_1)
    1.9422 ^ spare_island1_flop_0/CLK (sg13g2_sdfrbp_1)

clk_cfg reaches island 1 0.42 ns after clk_smp reaches island 0 at the fast
corner, and the path from the flop's Q_N through one a21oi takes 0.23 ns. The
interrupt term's path from the same flop met hold by 0.031 ns only. Each
output of the sequencer's flop now goes through a delay cell of its own
island (island 0's on Q_N, island 1's on the branch of Q that feeds the
interrupt term), which made 26 touched nets. Both paths then met hold, and
the worst hold of the top stayed the release's +0.0348 ns.

2.2 Equivalence and the sequencer's encoding
--------------------------------------------

equiv then failed on 265 of 2,329 registers, and named state_q[4], [5], [10]
and six other final registers as without partner. The patched RTL computed
the decision as ``(state_q != STATE_IDLE) & (run_start | readback_start)``,
and that inequality kept Yosys from extracting the sequencer's state machine,
so the patched synthesis kept a binary state where release 1.2 has a one-hot
one. The decision is now written as ``!starting & (run_start |
readback_start)``, which reuses the release's own comparison. The patched
synthesis then has exactly release 1.2's registers and the two new ones, and
equiv passed (6 of 6 items).

2.3 Layout stages
-----------------

The touched nets are routed in a scratch session from the DEF with every
other net held as special wires, and spliced into the rewired database:

::

    [INFO FLW-0885] 26 touched nets, as listed
    [INFO FLW-0822] 19693 nets held as special wires
    [INFO FLW-0854] no marker of the detailed router with the other nets held
    [INFO FLW-0875] 26 nets spliced, 26 with wires, geometry equal to the scratch session's
    [INFO FLW-0861] no marker of the router's checker over the whole block
    [INFO FLW-0865] no antenna violation
    [INFO FLW-0863] no net open in the extraction

Four builds of the same inputs, among them one after the scripts were
refactored, gave the same 6_final.odb (2607400608...), GDS (42dcbb4920...) and
netlist.

3 The trunk rule, third attempt
===============================

3.1 What the rule check found
-----------------------------

The plan counted 16 of the trunk's 60 rule nets at the default width after
release 1.2's timing ECO, as the trunk wire compare gives it. That compare
marks a net whose points moved. The rule check written for this release
(eco/trunk_rules.tcl) reads instead which length of each wire is encoded
under its rule, against the trunk's first routing (5_3_fillcell.odb). On the
change's final top, whose trunk and clock wires equal release 1.2's, 58 of
the 60 nets have no length under their rule, and the other two had none in
the first routing either:

::

    net                                      rule           ruled um     off um    share    first
    clk_channel\[0\]                         trunk               0.0     1363.9    0.000    0.998 OFF RULE
    clk_channel\[1\]                         trunk               0.0      358.5    0.000    0.996 OFF RULE
    trunk_rules: 2 of 60 rule nets under their rule as in the first routing
    trunk_rules: FAIL

The shapes of the wires agree. clk_packer, clk_channel[0] and trunk_root
have segments of 0.40 um in the first routing and of 0.20 um only in release
1.2's final database. The rule check reads the same 2 of 60 on release
1.0.1's final top (R34's build, whose top database is release 1.0's) and on
release 1.1's. The top's timing ECO (flow/gadwall/eco.tcl) has taken the
rules off the nets before it routes since R18, and its detailed route writes
every wire back without its rule, also where the points stay. The trunk wire
compare, which looks at points only, did not show it, and the records of R34
and R36 counted only the nets whose points moved (10 and 16 of 60).

3.2 The attempt
---------------

eco/trunk_rule.tcl gives every rule net off its rule its rule back, routes
the 60 alone in a scratch session from the change's routed DEF, with every
other net held as special wires, and splice.tcl, which now copies a path's
rule, would splice their wires in. The detailed router did not converge:

::

    [INFO FLW-0892] 60 rule nets off their rule, as listed
    [INFO DRT-0199]   Number of violations = 465.
    [INFO DRT-0199]   Number of violations = 121.
    [INFO DRT-0199]   Number of violations = 24.
    [INFO DRT-0199]   Number of violations = 13.
    [ERROR FLW-0893] 13 markers of the detailed router on the rule nets with the other nets held

Twelve markers lie on clk_mem_trunk where it runs on Metal4 and Metal5 along
x = 550 to 565 um over the FIFO SRAMs' supply pins (shorts with VDD, VSS and
the SRAM's obstruction, and with two held signal nets). The thirteenth is a
Metal3 short between clk_channel[0] and u_record_sequencer/_0483_. The held
wires leave no track of the rule's width and spacing there, and the router,
which may not move them, cannot route around. The stage is left out of the
release (ECO_TRUNK_RULE = 0 in eco/layout.mk), and the miss stands with this
figure after three attempts. The way that remains is the all-layer one: the
top's timing ECO keeps the rules on the trunk nets and repairs the gaps that
the router left in them (the cause given in flow/gadwall/eco.tcl), or the
trunk is routed again under its rules with its neighbours free to move, from
a new base-layer release.

4 R39: the first release run
=============================

R39 ran `make signoff SIGNOFF_RUN_FLAGS=--record` from a clone of 3e6a2e8
whose build folder held R36's release 1.2 stages, with every stage and
output of the change removed, so that the run built the change from its
synthesis. Every release 1.2 stage matched its content stamp and was not
built again. The run took 131 minutes and closed with:

::

    SIGNOFF PASS gadwall_channel: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF OPEN gadwall (not signed off): 30 passed; open: mutants; not applicable: frozen, faults, record
    ERROR faults       2 of 3 items passed, 26 s
            error command_ignored_both_starts: patch exited with 1: 1 out of 1 hunk FAILED
    SIGNOFF FAIL gadwall_eco (not signed off): 31 passed; failed: faults; open: mutants; not applicable: record
    signoff: 26 passed, 2 failed (failed: signoff-eco eco-trunk-rules)

The patch of the both-starts fault had been cut against the decision's first
form, ``(state_q != STATE_IDLE)``, before section 2.2 rewrote it, and no
longer applied. Cut again, the three faults each failed the bench in a run of
faults alone (`PASS  faults  3 of 3 items passed`), and make ci now dry-runs
every fault patch against the patched copy (eco-faults-apply), which fails on
the stale patch. eco-trunk-rules fails as section 3 gives, and stays a listed
miss. Every other check of the change passed:

=================================== ============================= =====================================
Item                                Limit                         R39
=================================== ============================= =====================================
frozen                              base layers, ports, pins,     6 of 6
                                    pin order, outline, clock
                                    tree as release 1.2
cells added, removed, moved,        0                             0, 0, 0, 0
resized
nets rerouted                       26                            26
equiv against the patched synthesis pass                          6 of 6
bench and gate simulation, with the pass                          17 of 17, gatesim 24 of 24
COMMAND_IGNORED cases
setup / hold, every corner and mode 0                             +0.0706 ns / +0.0348 ns (flat timing
                                                                  +0.0706 / +0.0349 ns)
block skew                          0.8 ns                        0.738 ns (trunk report)
port register skew                  0.5 ns                        0.418 ns
worst clock pin slew, typical       sign-off's clocks check       116 ps, pass
IR drop at full load                1.0%                          0.305% (426.42 mW)
idle power                          15% of full load              13.79%
drc, lvs, routing, antenna          clean                         pass
trunk and clock nets rerouted       none                          0 of 60 rule nets, 0 of 870 clock nets
changed masks                       metal and via only            Metal1 to Metal5, Via1 to Via4
island check                        pass, used spares listed      pass, 12 used, every unused input tied
scan shift, four-state, gate        pass                          51 of 51, 8 of 8, pass
enables
view arcs over 50 ps                traced                        1 (rst_smp_n setup, +94.5 ps, slow)
mutants                             26 of 30                      25 of 30, the release's five survivors
=================================== ============================= =====================================

Release 1.2's two levels gave R36's and R37's figures again, and their rows of
runs/signoff.csv did not move. The views of all three levels equalled the
committed ones (rebuilt 8 of 8 on each top). The change's database, GDS and
netlist equal those of the builds of R38 (6_final.odb 2607400608...), so the
change's stages repeat from another checkout, at another path, without the
fixed session that the partition's ECO needs.

5 R40: the release run
======================

R40 ran `make signoff SIGNOFF_RUN_FLAGS=--record` from a clone of 48d4263,
the fixed commit, on the same build folder, with every stage and output of
the change removed again. Its sign-off runs gave:

::

    SIGNOFF PASS gadwall_channel: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF OPEN gadwall (not signed off): 30 passed; open: mutants; not applicable: frozen, faults, record
    PASS  faults       3 of 3 items passed, 28 s
    SIGNOFF OPEN gadwall_eco (not signed off): 32 passed; open: mutants; not applicable: record
    signoff: 27 passed, 1 failed (failed: eco-trunk-rules)

The change built the same database, GDS and netlist as in R39, and every
figure of the three levels equalled R39's, so the table of section 4 holds
for R40, with faults at 3 of 3. The only open row of both tops is the mutant
score, listed in signoff/pending with its cause, and the only failed step of
make signoff is eco-trunk-rules, the trunk rule's listed miss (section 3).
The change's rows of runs/signoff.csv, which were release 1.1's, are now
R40's, and the manifests of all three levels name R40. Nothing was run by
hand between the stages, and R40 reused R36's release 1.2 stages; no build
of 48d4263 from an empty build folder was made.
