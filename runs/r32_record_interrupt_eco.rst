=====================================================
R32: the record interrupt ECO on the released top
=====================================================

R32 built the record interrupt of release 1.1 (IRQ_STATUS and IRQ_ENABLE bit
3) as a functional ECO on the released routed top, with make eco-layout and
the files of eco/ and signoff/gadwall_eco.toml as committed with this record,
and judged it with that configuration. It ran on a copy of R25's build, whose
top database is the one that R31 repeats (9f7f73ff...) and whose partition is
R25's (aff8c9e9...). The partition of release 1.0.1 (c278b495..., R31) has not
been under the ECO's sign-off yet. Release 1.1 is not made: make signoff does
not yet run the ECO, and the specification's edits for bit 3 wait for that.

1 Stages
========

The ECO's stages, in eco/layout.mk, start from the release's files (their
digests are the stage's inputs, so a changed release rebuilds the ECO):

================ =============================================================
Stage            Work
================ =============================================================
synthesis        the patched copy by the top's own script and settings
netlist          the fan-in cones of the changed and new registers copied from
                 the patched netlist into the released database, down to
                 released registers, ports and macro pins, with gates of the
                 same function on the same nets reused and dead gates swept
place            new cells beside their loads, outside a 5 um keep-out along
                 the trunk, every released cell fixed; the three new flops on
                 clk_cfg leaves under eight loads and into chain 43; a buffer
                 where a released net would pass eight loads, and delay cells
                 on the new cones' data pins up to a hold guard of 0.10 ns on
                 the released extraction
route            the touched nets, and released nets with a Metal1 or Metal2
                 shape within 0.48 um of a new cell, in a scratch session from
                 the DEF with every other net held as special wires, then a
                 second round with the nets that the first one's markers name
splice           only the routed nets' wires into the placed database
checks           the router's checker over the whole block and the
                 extraction's open nets, both none
final            fill, final report, GDS without dates, final netlist
================ =============================================================

The first build missed hold and fanout in sign-off's timing: the new
records_done_parity_q took records_done[0] flop to flop at -0.153 ns at the
fast corner, the sweep had removed the release's hold buffer on the axi_irq
path (hold7657, -0.023 ns), and records_done[0] drove nine loads against
eight. The placement stage then gained the fanout buffer and the hold repair
described above, and the second build passed.

2 Results
=========

======================================= =========== ===========
Figure                                  Release     ECO
======================================= =========== ===========
setup, slow corner, func                +0.1047 ns  +0.1066 ns
hold, fast corner                       +0.0228 ns  +0.0228 ns
block skew, clk_smp (trunk report)      0.7848 ns   0.7835 ns
clk_smp port register skew              0.432 ns    0.431 ns
clock pin slew, typical corner          114 ps      114 ps
power, workload                         166.37 mW   166.38 mW
IR drop                                 0.30%       0.30%
cell area                               354,605 um2 355,479 um2
DRC findings                            0           0
======================================= =========== ===========

97 cells were added (86 copied gates, the three scan flops, their three tie
cells, one sg13g2_buf_2 and four sg13g2_dlygate4sd3_1), 15 released cells were
swept and none was resized or moved. Sign-off counts 314 nets rerouted,
among them the 97 new and the 15 removed nets; the flow routed 309 again (191
touched, 107 over new cells, 11 named by markers). The draft goal of 207
counted only the nets whose pins change, so the configuration's goals are
derived again in its comments: at most 97 cells added and 324 nets rerouted.
All 60 trunk rule nets kept their wires; their slew rose by 3.3 ps at most and
their insertion by 14.4 ps at most (clk_cfg, 4.043 to 4.057 ns).

The whole run of signoff/gadwall_eco.toml printed:

::

    SIGNOFF OPEN gadwall_eco (not signed off): 30 passed; open: mutants;
      not applicable: lock, rebuilt, faults

lock was not applicable because that copy of the build had no locked limits
beside it to compare. The runs alone of frozen (9 of 9 items), equiv (6 of 6), timing, placement
and routing passed. The mutant row is the release's, listed under
gadwall_eco in signoff/pending with its reason. The second whole run wrote the
ECO's rows of runs/signoff.csv with --record, so the third run's record check
shows only that the build is the same. The register compare of make eco-top
passed, with four released registers (u_stream_fifo/free_words[0] to [3])
absent from both layouts because they drive no register, macro pin or port:
only bits 8 to 4 feed the compare against 16, and the release's floorplan
stage removed the four flops as unused. tests/cone_compare_bad.sh shows the
compare failing on five bad inputs. The own checks on the ECO's layout passed:
scan shift (51 checks, chain 43 now 165 flops), four-state (8 release
orders), flat timing (setup +0.0615 ns, hold +0.0228 ns against R25's
partition) and gate enables.

The picture below (r32_eco_area.png) shows the changed area, 1,120 by 400 um
at the south edge of the top, with the ECO's 97 cells in yellow among the
register file's cells. It was drawn from the ECO's final database by

::

    python3 scripts/layout_map.py --odb build/eco/results/ihp-sg13g2/gadwall/eco/6_final.odb \
      --regions-odb build/gadwall/results/ihp-sg13g2/gadwall/base/3_place.odb \
      --highlight "u_register_file/eco_* u_register_file/irq_enable_q[[]3]* u_register_file/irq_status_q[[]3]* u_register_file/records_done_parity_q*" \
      --window 2180 0 3300 400 --width 900 --out runs/r32_eco_area.png

.. image:: r32_eco_area.png

A second build of the layout stages from the cone copy on, with the stage
settings given to the ECO's own recipes alone rather than exported to every
recipe, gave the same final database, GDS and netlist byte for byte
(6_final.odb 8020aa09..., 6_final.gds 0c829028...). Exported to every recipe,
those settings would have reached the partition's ECO sessions, whose routing
follows their environment.

A run of the same configuration on the same ECO build, with the partition of
release 1.0.1 in its place (R31's partition build and sign-off folder copied
in), passed slack at every corner and mode with the same figures (setup
+0.1066 ns, hold +0.0228 ns), and frozen, equiv, placement, routing, ir and
electrical passed too. lvs failed on one item: the ECO's GDS holds R25's
partition, merged in when it was written, so it differs from release 1.0.1's
partition GDS (gds/macros). The ECO must therefore be built again on the
partition of release 1.0.1 before it is judged for release 1.1. That run's drc
had not ended when this record was written, and its verdict was not read.

3 Open
======

- make signoff does not run the ECO yet, and the ECO has been built only on
  R25's partition; judged against the partition of release 1.0.1, its lvs
  fails on the partition's GDS inside it (section 2).
- rebuilt is not applicable, since the configuration names no hand-off views
  of the changed top; those views are not written yet.
- The hold repair times the new nets without their wires, so it is
  pessimistic: it put delay cells on irq_status_q[3] and axi_rdata[3], which
  sign-off might have passed without them.
- 107 released nets are routed again only for the pin clearance around new
  cells; 12 of them are clock tree leaf nets, not rule nets.
- The layout stages' inputs include eco/layout.mk itself, so any edit to it
  runs the whole ECO again (about 20 minutes).
