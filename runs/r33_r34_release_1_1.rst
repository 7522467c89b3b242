==================================================================
R33 and R34: the record interrupt ECO in make signoff, release 1.1
==================================================================

R33 rebuilt the record interrupt ECO on release 1.0.1's partition and wrote
the views of the changed top. R34 is `make signoff SIGNOFF_RUN_FLAGS=--record`
from a clean checkout of 69fe6df, release 1.1, which rebuilds release 1.0.1's
databases and the ECO and judges both levels and the ECO in one pass.

1 R33: the ECO on release 1.0.1's partition
===========================================

R33 built the ECO again from synthesis with make eco-layout (commit 1bd3de5),
on two copies of R31's build (release 1.0.1, partition c278b495..., top
9f7f73ff...) side by side: one at /var/cache/gadwall/ecoA, one at a path 30
characters longer with another HOME, an extra environment variable and a
variable on make's command line. Both gave the same final database, GDS and
netlist (6_final.odb 8020aa09..., 6_final.gds 0a7d5554..., 6_final.v
56616654...). The database is R32's byte for byte, since the partition
enters the top's database as an abstract; the GDS differs from R32's
(0c829028...) because it merges release 1.0.1's partition. The stages took
13 minutes at six threads (route 391 s and 219 s, final report 87 s).

make handoff-views then wrote the release's views in the first copy, equal
byte for byte to the committed ones of R31 at both levels, which shows that
the one recipe that flow/handoff.mk now keeps for the release's top and the
ECO's writes the release's views as before. make handoff-eco wrote the ECO's
views, which are committed under handoff/gadwall_eco/. Against the release's
top views they differ in:

- timing arcs: scripts/lib_arcs_compare.py, which matches arcs by pin,
  related pin and timing type, found the 2,868 arcs of each view on the same
  pins, 607 of them with other values at the slow corner and 207 by more than
  1 ps (604 and 187 at the fast corner). The largest are listed below;
- chain 43, 165 flops in place of 162;
- the reference pins of the clk_cfg port budgets, which the constraint file
  takes from the register nearest the mean clock arrival; every budget's
  value is unchanged.

============== ========================== ========== ==========
Pin            Arc                        Slow (ps)  Fast (ps)
============== ========================== ========== ==========
rst_cfg_n      hold against clk_cfg       +240.05    +103.28
rst_cfg_n      setup against clk_cfg      +207.42    +69.51
axi_rdata[3]   clock to output, clk_cfg   +152.98    +49.59
test_mode      setup against clk_cfg      +147.87    +49.03
scan_out[9]    from scan_en               +84.52     +29.25
scan_out[43]   clock to output, clk_cfg   +81.08     +28.11
axi_wstrb[0]   setup against clk_cfg      +74.91     +25.31
============== ========================== ========== ==========

The figures are the ECO's value less the release's at the table entry that
moved most, from

::

    python3 scripts/lib_arcs_compare.py handoff/gadwall/gadwall_slow.lib handoff/gadwall_eco/gadwall_eco_slow.lib

and the same for the fast views. The larger moves were not traced path by
path. cfg_reset_n, the clk_cfg reset that rst_cfg_n drives through its
synchronizer or, under test_mode, its bypass, now has the new flops among its
loads and was routed again (eco_2_nets.txt); axi_rdata[3] is driven by a
changed register, and scan_out[43] ends chain 43, which the new flops joined.
The arcs of scan_out[9], axi_wstrb[0] and the rest were not traced. The ECO's
own sign-off times every port against the same budgets as the release's, and
passed (section 2).

The whole run of signoff/gadwall_eco.toml on that copy (four cores, 42
minutes) printed::

    SIGNOFF OPEN gadwall_eco (not signed off): 31 passed; open: mutants;
      not applicable: lock, faults

lvs passed with release 1.0.1's partition inside the GDS, and rebuilt passed
on the eight committed views. lock was not applicable, since that copy had no
locked limits beside it.

Two other mutant draws of the ECO's bench (--only mutants --seed 2 and
--seed 3, as a review) drew no mutant in the record interrupt's new logic
either, as the default draw does not; the clause of CR-5 that each mutant
drawn there be caught therefore has nothing to judge in any of the three
draws. Seed 2 caught 24 of 30 with one survivor in the sequencer's control
logic ('run_start | readback_start' stuck at 1 in starting) and seed 3 passed
both bars.

2 R34: one make signoff of release 1.1
======================================

R34 ran `make signoff SIGNOFF_RUN_FLAGS=--record` from a clean clone of
69fe6df at /work/rel11, beside the locked limits, with an empty build folder.
It began at 07:04 and printed `signoff: 19 passed, 0 failed` at 09:54 (170
minutes). Its steps were handoff-source, channel-final-check, channel-views,
top-final-check, handoff-tests, handoff-views, signoff-channel-eco,
signoff-top-eco, scan-shift-channel, top-trunk-final, top-trunk-wires,
flat-timing, idle-power, scan-shift-top, four-state-netlist, gate-enables,
eco-flat-timing, eco-gate-enables and handoff-manifest. signoff-channel-eco
ran the ECO's layout (13 minutes), its register and trunk compares and its
views beside the partition's sign-off run; signoff-top-eco ran the top's
sign-off run beside the ECO's scan shift, four-state and sign-off runs, which
ended two minutes apart (09:31 and 09:33).

2.1 Release 1.0.1 rebuilt
-------------------------

The partition's final database (c278b495...) and GDS (969bc6cc...), and the
top's database (9f7f73ff...), GDS (d615a7d6...) and netlist (f3a8d928...),
equal R31's byte for byte, and the views written before the sign-off runs
equal the committed ones at both levels. The verdicts, as printed:

::

    SIGNOFF PASS gadwall_channel: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF OPEN gadwall (not signed off): 30 passed; open: mutants; not applicable: frozen, faults, record

Setup +0.066 ns and hold +0.050 ns at the partition, +0.105 ns and +0.023 ns at
the top, as in R31. The own checks passed with R31's figures: flat timing
(setup +0.0658 ns, hold +0.0228 ns), idle power 14.04%, trunk report and
trunk wires, scan shift at both levels (12 and 51 checks), four-state (8
release orders) and gate enables.

2.2 The ECO
-----------

The ECO's final GDS (0a7d5554...) and DEF equal R33's, and so do its eight
views, which rebuilt compared with the committed copies. Its database
(3eed5656...) and netlist (3659f539...) do not: the netlist stage swept the
same 15 cells in another order, and the netlist declares two wires in another
order. eco/netlist.tcl queues the swept gates' input nets with
`lsort -unique` on OpenROAD's object handles, whose text follows where the
objects lie in memory, so the order can change from one session to the next
(section 3).

::

    SIGNOFF OPEN gadwall_eco (not signed off): 31 passed; open: mutants; not applicable: faults, record

lock passed against the locked limits, and frozen passed with no change left
outside its exceptions (ports, pins, pin order, outline, placement, clock
tree, logic and netlist) and no exception that matches nothing. The figures:

======================================= =========== ===========
Figure                                  Release     ECO
======================================= =========== ===========
setup, slow corner, func                +0.1047 ns  +0.1066 ns
hold, fast corner                       +0.0228 ns  +0.0228 ns
block skew, clk_smp (trunk report)      0.785 ns    0.783 ns
clk_smp port register skew              0.432 ns    0.431 ns
clock pin slew, typical corner          114 ps      114 ps
power, workload                         166.37 mW   166.38 mW
IR drop                                 0.30%       0.30%
cell area                               354,605 um2 355,479 um2
DRC findings                            0           0
flat timing, setup / hold               +0.0658 /   +0.0658 /
                                        +0.0228 ns  +0.0228 ns
======================================= =========== ===========

Sign-off counts 97 cells added, 15 removed, none resized or moved, and 314
nets rerouted, against goals of 97 and 324. The register compare matched
2,335 registers (four absent without loads, as in R32), the trunk compare
found none of the 60 trunk nets with other wires (slew up by 3.3 ps at most,
insertion by 14.4 ps on clk_cfg_direct), the trunk report passed every target
at the slow corner, scan shift passed 51 checks (chain 43 of 165 flops, 13,655
scan flops all on chains, 50 synchronizer stages holding zero), four-state
passed 8 release orders, and the regional gate enables kept setup and hold
(+1.06 ns at least at the fast corner) with no exception. The picture of the
changed area, runs/r32_eco_area.png, was drawn from R32's database, whose
placement and wires R34's DEF repeats.

The ECO's mutant row is the release's: the same draw of 30, 25 caught, with
no mutant drawn in the record interrupt's logic (CR-5).

3 Open
======

- Mutants: 25 of 30 against 26 at the top and in the ECO's configuration,
  the rows in signoff/pending.
- The ECO's database and netlist are not byte for byte repeatable (section
  2.2), though its layout, GDS and views were in R32, R33 and R34. The same
  sort on object handles stands in the release's ECO scripts
  (flow/common/eco.tcl and flow/common/eco_procs.tcl sort the drivers that
  they isolate with a buffer the same way), which is a further way for their
  order of work to change between sessions. Sorting by name would change the
  release's scripts, so it waits for a release that may change the layout.
- The hold repair of the ECO times the new nets without their wires, and 107
  released nets are routed again only for pin clearance (R32).
- No mutant has been drawn in the new logic in three draws (the default and
  seeds 2 and 3), so no draw has yet tested the bench against a fault there.
