# Gadwall-PDD

Gadwall-PDD is the four-channel peak-detect and envelope decimator of a 12-bit,
2.2 GS/s oscilloscope acquisition ASIC. Each channel takes 16 interleaved samples
per clk_smp cycle and reduces them to min/max pairs over any decimation ratio from
4 to 2^20. The pairs are streamed to memory through a 128-bit valid/ready port when
the ratio is 16 or more, and are folded into a 1,024-bucket envelope per channel
across acquisitions. The block is built in IHP SG13G2 at 137.5 MHz in two levels:
the channel partition gadwall_channel, hardened once and placed four times, and
the top gadwall.

![Routed partition with its spare islands in yellow, run R44 (runs/README.rst)](runs/channel_route.png)

**Release 1.3.1: antenna diodes at the hardened blocks and the input
ports, the top a new layout (R56).** The top places a diode beside each input
of the partitions and the FIFO SRAMs, beside each top gate that they drive,
and beside each top gate that an input port drives from more than 20 um away,
before global routing and again after the ECO. A last ECO stage puts a diode
beside each clock pin of the FIFO SRAMs and takes the far diodes off seven
short read-back nets. A strict antenna check on the top's GDS stands in for
sign-off's antenna check, which sees no metal inside the hardened blocks, and
finds no gate over the limit. The partition is release 1.3's (R44, rebuilt on
a new machine with the same digests). runs/r51_r53_antenna_guards.rst and
runs/r54_r56_antenna_eco.rst record the runs (R51 to R56).

**Release 1.3: release 1.2.1's COMMAND_IGNORED in the sources, four reset
and clock faults mended, both levels new layouts.** The AXI outputs clear at
the assertion of rst_cfg_n, a CONTROL write waits while the sequencer is in
reset (at most 3 clk_cfg cycles after rst_smp_n rises), every SRAM input
changes only on a clock edge, and the skew figures are taken over the flops
and the SRAM clock pins (A_CLK, B_CLK) of the final layouts, with the
partition banks' insertion beside them. The interface specification states
what rst_smp_n lets through and closes seven gaps. runs/r41_r47_release_1_3.rst
records the runs (R41 to R47).

Sign-off, by the machine's `signoff` command:

- gadwall_channel, R44 at 0c3de88: `SIGNOFF PASS gadwall_channel: 30 passed; not applicable: frozen, levels, faults, record`
  (R48 rebuilt it from the committed files at f2021c2 on a new machine, with
  R44's digests and views, and printed the same line)
  and again in R56's session from d9176e5's checkout (`SIGNOFF PASS
  gadwall_channel: 30 passed; not applicable: frozen, levels, faults, record`)
- gadwall, R56 at b1b869f: `SIGNOFF OPEN gadwall (not signed off): 30 passed; open: mutants; not applicable: frozen, faults, record`

| Target | Limit | Measured | Run |
|---|---|---|---|
| Bench on RTL, with the reset cases of this release | pass | pass (sign-off's bench group, 17 of 17 at the top) | CI, R56 |
| CONTROL hold-off after rst_smp_n | at most 3 clk_cfg cycles | 3 | bench (FIGURE command_holdoff_cycles) |
| Mutants caught, all modules / control | 26 of 30 / 14 of 20 | 24 of 30 (miss) / 18 of 20 | R56 |
| Partition setup / hold WNS, all corners and modes | 0 at sign-off | +0.1085 / +0.0513 ns | R44 |
| Partition power at full load / IR drop | - / 2.0% | 97.97 mW / 0.116% | R44 |
| Partition utilization | 48% +- 2 | 48.87% | R44 |
| clk_smp skew inside a partition, flops and banks | 0.6 ns | 0.470 ns (0.370 over flops; banks 0.071 to 0.209 ns ahead of the flops' median, 1.977 to 2.122 ns of insertion) | R56 (trunk report on R44's final layout) |
| Top setup / hold WNS, all corners and modes | 0 at sign-off | +0.0851 / +0.0355 ns | R56 |
| Top DRC, LVS, routing, electrical, sign-off's antenna check | clean | clean (drc 3 of 3, lvs 11 of 11, routing 6 of 6, electrical 19 of 19, antenna 1 of 1) | R56 |
| Top antennas, strict check on the GDS with partitions and SRAMs | no gate over the ratio of 200 | pass, no gate over a limit | R56 (make top-antenna-strict) |
| Top power at full load / IR drop | - / 1.0% | 432.33 mW, partitions included / 0.315% | R56 |
| clk_smp skew across the block, clk_cfg and SRAM clock pins included | 0.8 ns | 0.830 ns (miss; 0.698 ns over flops alone) | R56 (trunk report) |
| clk_mem insertion / skew over flops and FIFO SRAM A_CLK / clusters | 2.7 / 0.6 / 0.3 ns | 2.054 / 0.313 (0.313 over flops alone) / 0.043 ns | R56 (trunk report) |
| Regional gate clock pins | 1.5 to 2.0 ns, within 0.2 ns | 1.559 to 1.691 ns, within 0.132 ns | R56 (trunk report) |
| clk_smp insertion, top flops and SRAMs / partition flops | 5.1 ns | 5.046 / 4.857 ns | R56 (trunk report) |
| Flat timing, both levels | met | pass: setup +0.0851 ns (slow, func), hold +0.0355 ns (fast), no violating endpoint | R56 (flat_timing.sh) |
| Idle standard-cell power, all channel gates off | <= 15% of full load at R = 4 | 13.38% (41.59 of 310.92 mW), pass | R56 (idle_power.sh) |
| Scan shift, four-state netlist, gate enables | pass | pass: 51 scan checks, 8 of 8 four-state release orders on the netlists, gate enables | R56 |
| Spare islands | within 30 um of plan, 250 um of every flop | pass, worst flop 220.91 um from an island | R56 |

Open items of release 1.3.1, each in signoff/pending or the integration notes'
section 10 with its cause:

- Block skew over flops and SRAM clock pins, 0.830 ns against 0.8 ns (R56;
  R52 read 0.826 ns and R47 0.834 ns). The latest sink is now FIFO SRAM 3's
  B_CLK (4.806 ns), 4 ps later for its new diode, with the packer's
  accumulator flops at 4.801 ns. The
  trunk aims the top's leaves at the partitions' flops as the views' derated
  clock tree path arcs give them, which leave out the banks; the banks lead
  the partition's flops by up to 0.209 ns, as the partition's tree aims
  them. A trial build (R46) that aimed the top's leaves 0.17 ns earlier
  read 0.773 ns, but put the regional gates at 1.475 ns, below their window,
  so it was not taken; both need a new build of the top from its clock tree.
  A second trial (R50, runs/r48_r50_trunk_trial.rst) gave the ungated flops
  a tap for each run along x: 0.532 ns on the tree's placement estimate, but
  0.843 ns routed, with the packer branch 0.25 to 0.37 ns later than its
  estimate and top insertion at 5.130 ns, so it was not taken either.
- Mutants, 24 of 30 against 26. Five survivors change nothing at the ports,
  four of them proved so by make formal and the fifth (bank 2 written on the
  inverted clock) on the condition that no read meets a write of its row on
  one edge, which the merge's port_collision assertion checks in every bench
  run and no proof covers; the sixth, new in this release, leaves write_e9 uncleared by rst_smp_n,
  which the interface specification allows (a fold in flight is written
  whole or not at all), and no better test catches it yet.
- The top's views carry no derate, so the top's ECO times a partition input
  without the partition's derated clock path. One input missed hold in flat
  timing (R45, -0.027 ns) and has a delay cell in front of it
  (flow/gadwall/flat_hold.txt); another release may need more.
- The trunk rule, the views without derate, the partition's scan_en tree and
  the tie-low cells of 29 loads, as in release 1.2.1.

![Routed top with its spare islands in yellow and its ten worst setup paths, run R56 (runs/README.rst)](runs/top_route.png)

## Earlier releases

Release 1.2.1 added COMMAND_IGNORED (ERROR bit 4, which also raises IRQ_STATUS
bit 2) on release 1.2's routed top, in the metal layers alone. It is commit
48d4263. R40 ran `make signoff SIGNOFF_RUN_FLAGS=--record` from a
clone of 48d4263 whose build folder held R36's release 1.2 stages, with every
stage and output of the change removed, so that the run built the change from
its synthesis (runs/r37_r39_release_1_2_1.rst). It closed with
`signoff: 27 passed, 1 failed (failed: eco-trunk-rules)` after 133 minutes. Its sign-off runs gave:

- gadwall_channel: `SIGNOFF PASS gadwall_channel: 30 passed; not applicable: frozen, levels, faults, record`
- gadwall (release 1.2): `SIGNOFF OPEN gadwall (not signed off): 30 passed; open: mutants; not applicable: frozen, faults, record`
- gadwall_eco (release 1.2.1): `SIGNOFF OPEN gadwall_eco (not signed off): 32 passed; open: mutants; not applicable: record`

R39, the same run from 3e6a2e8, gave the partition PASS and release 1.2's top
OPEN (mutants only), and release 1.2.1's top `SIGNOFF FAIL gadwall_eco (not
signed off): 31 passed; failed: faults; open: mutants`. The patch of one
planted fault had been cut against an earlier form of the RTL change and no
longer applied. 48d4263 cuts it again, and make ci now checks that every
fault patch applies.

The change uses twelve spares of the control region's islands 0 and 1 and
rewires 26 nets, which are routed in a scratch session with every other net
held and spliced back (integration notes, section 14). Sign-off's frozen check
keeps release 1.2's base layers, placement, ports, pins, pin order, outline
and clock tree, and its goals hold cells added, removed, moved and resized at
0 and nets rerouted at 26. The patched RTL, model, bench and cases are
patches in eco/command_ignored/ on a copy of the frozen sources, equiv
compares the final netlist with the patched copy's synthesis, and three
planted faults in the new logic each fail the bench. Only Metal1 to Metal5
and Via1 to Via4 change. The design review's section 5 lists the review of
the change (MO-1 to MO-4) with its checks.

![Control region of release 1.2.1's top, with the twelve used spares in yellow, run R40 (runs/README.rst)](runs/eco_spares.png)

The trunk rule is not restored. The rule check written for this release
shows that the top's timing ECO has left 58 of the 60 rule nets without
their rule since release 1.0 (the other two had none in the first routing
either), not 16 as release 1.2's records say, because its detailed route
writes every wire back without its rule. The third attempt,
which routes the 60 nets again under their rules with every other net held,
left 13 router markers, 12 of them on clk_mem_trunk over the FIFO SRAMs'
supply pins, so it is left out of the release (runs/r37_r39_release_1_2_1.rst,
section 3).

The figures of release 1.2.1's top are listed below, as R39 and R40 measured
them. The two runs built the same change database and gave the same figures,
faults aside.

| Target | Limit | Measured |
|---|---|---|
| Frozen against release 1.2's routed top | base layers, ports, pins, pin order, outline, clock tree | 6 of 6 items |
| Cells added, removed, moved, resized | 0 | 0, 0, 0, 0 |
| Nets rerouted | 26 (eco/command_ignored/nets.txt) | 26 |
| equiv against the patched copy's synthesis | pass | 6 of 6 items |
| COMMAND_IGNORED cases on the RTL and the final netlist | pass | bench 17 of 17, gatesim 24 of 24 (test=registers holds the cases) |
| Planted faults in the new logic | each fails the bench | 3 of 3 (R40; in R39 2 of 3, one patch stale) |
| Setup / hold WNS, all corners and modes | 0 at sign-off | +0.0706 ns / +0.0348 ns (flat timing +0.0706 / +0.0349 ns) |
| Block skew | 0.8 ns | 0.738 ns (trunk report) |
| Top static IR drop at full load | 1.0% | 0.305%, with the partitions (426.42 mW) |
| Idle standard-cell power | <= 15% of full load at R = 4 | 13.79% |
| Trunk and clock nets rerouted by the change | none | 0 of 60 rule nets, 0 of 870 clock nets (make eco-trunk) |
| Trunk rule nets under their rule | 60 of 60 | 2 of 60 (miss, as in releases 1.0 to 1.2) |
| Masks that change | metal and via layers only | Metal1 to Metal5, Via1 to Via4 |
| Spare islands, used spares named | pass | pass, 12 used, every unused input tied, worst distance 223.95 um |
| Scan shift, four-state, gate enables | pass | 51 of 51 scan checks, 8 of 8 four-state orders, gate enables pass |
| View arcs moved by more than 50 ps against release 1.2 | each traced | 1, rst_smp_n setup +94.5 ps at the slow corner, traced to its path (integration notes, section 14.3) |
| Mutants caught, all modules / control | 26 of 30 / 14 of 20 | 25 of 30 / 18 of 20, the release's five survivors; none drawn in the new logic |

Open items of release 1.2.1 are the mutant score, 25 of 30 against 26 at
both tops, listed in signoff/pending with its cause; the trunk rule (58 of 60
rule nets at the default width); the views without derate; the partition's
scan_en tree starting on a sg13g2_buf_1; and the tie-low cells of 29 loads
(integration notes, section 10). CI ran from a clean checkout of 48d4263 and
printed `ci: 7 passed, 0 failed` (24 minutes, beside R40).


Release 1.2 is commit 4ee93eb. It holds the per-record interrupt (RECORD_DONE,
IRQ_STATUS bit 3) in the base design, spare islands at both levels (19 in the
partition, 24 at the top, 18 cells each) and sign-off power and IR drop over
the workload's full-load window. R36 built both levels from synthesis in a
clean clone (runs/r35_r36_release_1_2.rst). Its partition run gave `SIGNOFF
PASS gadwall_channel: 30 passed`, and its top run failed lvs and levels
because it ran beside the partition's, before the partition's verdict existed.
R37 ran the top's whole sign-off again on R36's build after that verdict, and
gave `SIGNOFF OPEN gadwall (not signed off): 30 passed; open: mutants; not
applicable: frozen, faults, record`, with setup +0.0736 ns, hold +0.0348 ns,
power 426.42 mW and drc clean (runs/r37_r39_release_1_2_1.rst). R39 and R40,
release 1.2.1's runs, signed release 1.2's two levels off again on R36's
databases.
4ee93eb's make signoff still runs the two sign-off runs side by side, so
release 1.2 is rebuilt with its verdicts by make signoff at 48d4263.

Release 1.1 is commit 69fe6df. It added the record interrupt as an ECO on
release 1.0.1's routed top: patches of the RTL, model, bench and cases in
eco/, which make applied to a copy of the frozen sources, and the ECO's stages
on the routed top, judged by a configuration of its own (signoff/gadwall_eco.toml).
R34, `make signoff SIGNOFF_RUN_FLAGS=--record` from a clean checkout of 69fe6df
with an empty build folder, rebuilt release 1.0.1's databases byte for byte,
built the ECO on its routed top, and printed `signoff: 19 passed, 0 failed`
in 170 minutes. Its sign-off runs gave:

- gadwall_channel: `SIGNOFF PASS gadwall_channel: 30 passed; not applicable:
  frozen, levels, faults, record`. Setup +0.066 ns and hold +0.050 ns at every
  corner and mode, drc, lvs, routing and electrical clean, lock and rebuilt
  passed.
- gadwall (release 1.0.1's top): `SIGNOFF OPEN gadwall (not signed off): 30
  passed; open: mutants; not applicable: frozen, faults, record`. Setup
  +0.105 ns and hold +0.023 ns, clock slew 114 ps, IR drop 0.30%.
- gadwall_eco (release 1.1's top): `SIGNOFF OPEN gadwall_eco (not signed off):
  31 passed; open: mutants; not applicable: faults, record`. Setup +0.107 ns
  and hold +0.023 ns, block skew 0.783 ns; frozen passed with each exception
  listed, equiv against the patched copy's synthesis, 97 cells added and 314
  nets rerouted against goals of 97 and 324, lock and rebuilt passed.

The own checks passed on both tops: flat timing (setup +0.0658 ns, hold
+0.0228 ns on each), scan shift through every chain, four-state, gate
enables, and, on the release, idle power (14.04%) and the trunk report; on
the ECO the trunk report, a compare of the trunk's wires (none of the 60
trunk nets changed) and of every register's next state against the patched
synthesis. At 69fe6df the views of release 1.1's top were committed in
handoff/gadwall_eco/, with the cell named gadwall. Release 1.2 took the change
into its sources and removed the patches, the ECO's configuration and those
views. runs/r33_r34_release_1_1.rst records R33 (the ECO on release 1.0.1's
partition, at two paths, and its views) and R34, and
runs/r32_record_interrupt_eco.rst the ECO's first build.

Release 1.0.1 (commit 4d3d321, run R31, runs/r30_r31_release_1_0_1.rst) gave
release 1.0's design (commit 9c280ee) a flow whose partition ECO repeats from
one checkout to another, through a fixed folder and environment
(flow/common/fixed_session.sh). runs/release_1_1.rst lists release 1.1's
verdicts, misses and margins, and runs/release_1_0_1.rst and
runs/release_1_0.rst those of the earlier releases. The RTL of release 1.0 was
frozen at commit beea55e with three later changes, one for simulation only,
one for the packer's timing and one fix (specification, section 15.3), and
releases 1.0.1 and 1.1 kept it.

An earlier release is rebuilt from a clean checkout of its commit, with an
empty build folder, against the limits locked in that commit:

| Release | Commit | Command | Release run |
|---|---|---|---|
| 1.0.1 | 4d3d321 | `make signoff` | R31 |
| 1.1 | 69fe6df | `make signoff` (release 1.0.1's databases and the record interrupt ECO on its routed top) | R34 |
| 1.2 | 48d4263 | `make signoff` (release 1.2's databases, then release 1.2.1's change) | R40 (R36's databases) |
| 1.2.1 | 48d4263 | the same run; the change's scripts in eco/ run at 8e5c7f5 | R40 |


## Targets and results of release 1.1

Figures come from the runs named beside them (runs/README.rst), whose commits are
given there, and describe the layouts of release 1.1 and earlier; release
1.3's are in the table at the top and release 1.2.1's above. R34 is `make signoff` from a clean checkout of
69fe6df, the release run of release 1.1; it rebuilt release 1.0.1's databases
byte for byte, so its figures for the partition and the release's top are
R31's. Rows that R34 did not measure again keep the run that did. The record
interrupt ECO's own rows follow the release's. The sign-off power and IR drop
of these runs were taken over the whole workload run, idle window included.
CI ran from a clean checkout of commit 69fe6df (`ci: 6 passed, 0 failed`, 23
minutes, with the record interrupt's bench check beside the release's).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Bench on RTL, 12 runs | pass | pass | CI, R34 |
| Stream throughput at R = 16, four channels | >= 1000 pairs per channel per kcycle | 1000 | CI (bench, test=stream) |
| Mutants caught, all modules / control | 26 of 30 / 14 of 20 | 25 of 30 (miss; the five survivors are proved equivalent at the ports by tests/formal) / 18 of 20 | R34 |
| RTL coverage, lines / branches | 90% / 90% | pass in both levels' sign-off (coverage group) | R34 |
| Lane input to pair output latency | <= 8 cycles | 5 cycles | bench |
| Cells, block | about 78,000 | 65,018 logic cells at synthesis, 92,590 cells with buffers after layout (specification, section 1.3) | R25 |
| Partition setup / hold WNS, all corners and modes | 0 at sign-off | +0.066 / +0.050 ns | R34 |
| Partition DRC, LVS, antennas, routing, electrical | clean | clean | R34 |
| Partition utilization | 48% +- 2 on the final layout | 47.81% | R34 |
| Partition outline | 1.6:1 portrait within 1% | 1003.68 x 1606.50 um, 1.6006 | R34 |
| Partition clock skew / port register skew | 0.6 / 0.5 ns | 0.418 ns between the slow view's clock tree path arcs / 0.212 ns | R34 (trunk report) / R34 |
| Partition clock pin slew, typical corner | 150 ps | 31 ps | R34 |
| Partition static IR drop | 2.0% | 0.057% | R34 |
| Block outline | 2.7:1 landscape within 1%, on the 30.24 um grid | 5292.00 x 1965.60 um, 2.692, 175 x 65 units | R34 |
| Channels between partitions | <= 50 um | 40.32 um | R34 |
| Top setup / hold WNS, all corners and modes | 0 at sign-off | +0.105 / +0.023 ns | R34 |
| Top DRC, LVS, electrical, routing, IR | clean, 1.0% | clean; IR drop 0.30% (VDD), 0.23% (VSS) | R34 |
| Top clock pin slew, typical corner | 150 ps | 114 ps | R34 |
| Global-route estimate against extraction | within 0.15 ns | worst slack +0.009 against +0.086 ns | R16 (runs/r16_r19_closure.rst) |
| Regional gate clock pins | 1.5 to 2.0 ns, within 0.2 ns | 1.561 to 1.688 ns, within 0.127 ns | R34 (trunk report) |
| clk_smp insertion to any flop or SRAM | <= 5.1 ns | 4.973 ns (top flops and SRAMs), 4.789 ns (partition flops, from the views' arcs) | R34 (trunk report) |
| clk_smp skew, partition / block | 0.6 / 0.8 ns | 0.418 / 0.785 ns | R34 (trunk report) |
| clk_mem insertion / skew / clusters | 2.7 / 0.6 / 0.3 ns | 2.066 / 0.318 / 0.006 ns | R34 (trunk report) |
| Regional gate enables, setup and hold, no exceptions | positive slack | pass: setup +3.68 ns, hold +1.06 ns at least, no exception, both modes, slow and fast corners | R34 (gate_enables.sh) |
| Idle standard-cell power, all channel gates off | <= 15% of full load at R = 4 | 14.04% (41.94 of 298.61 mW), pass | R34 (idle_power.sh) |
| Flat timing, both levels | met | pass: setup +0.0658 ns (slow, func), hold +0.0228 ns (fast, shift), no violating endpoint in either mode | R34 (flat_timing.sh) |
| TopMetal2 spacing | 5 um beside lines over 5 um wide | no finding on either GDS | R34 |
| Scan shift through every chain | pass | pass: partition 12 checks, 10 chains of 275 to 284 flops; top 51 checks, 48 chains | R34 |
| Four-state reset simulation | no unknown control output | pass, 8 release orders, on the RTL (CI) and on the routed netlists | CI, R34 |
| Record interrupt ECO: setup / hold WNS, all corners and modes | 0 at sign-off | +0.107 / +0.023 ns | R34 |
| ECO: DRC, LVS, electrical, routing, IR | clean, 1.0% | clean; IR drop 0.30% | R34 |
| ECO: cells added / nets rerouted | goals 97 / 324 (from the patch's first synthesis and placement) | 97 (15 removed, none resized or moved) / 314 | R34 |
| ECO: frozen ports, pins, pin order, outline, placement, clock tree, logic, netlist | no change outside the listed exceptions | pass | R34 |
| ECO: trunk wires / block skew | unchanged / 0.8 ns | none of 60 trunk nets changed / 0.783 ns | R34 (eco-top) |
| ECO: flat timing, scan shift, four-state, gate enables | met / pass | setup +0.0658 ns, hold +0.0228 ns; 51 checks, chain 43 of 165 flops; 8 release orders; pass | R34 |

Open items with their figures are listed in signoff/pending and runs/README.rst.

Known weaknesses:

- Idle power passed at 14.04% in release 1.1 (R34), 0.96 points inside its
  15% target, and reads 13.79% in R36. Most of
  the idle window's power is the read-back corridor, a pass-through bus that
  the bench drives with random data in both windows: its 272 nets of 5 mm
  switch about 11.5 mW of wire, and its repeaters are set by slew and load, not
  by the wire limit (runs/r20_r23_closure.rst, section 3).
- Margins left by the smaller top tree of releases 1.0 to 1.1 (R25): block skew 0.785 ns against
  0.8 ns, the top's hold +0.023 ns at the fast corner (flat timing reads the
  same), and its clk_smp port register skew 0.432 ns against 0.5 ns. The tree's
  sg13g2_buf_4 and sg13g2_buf_8 spread the leaves more than the tool's
  sg13g2_buf_16 did (block skew 0.607 ns in R23).
- Mutants: 25 of 30 against 26. The five survivors are proved to change nothing at
  the block's ports (make formal), so no bench run can catch them. Sign-off's own
  prover settles three other mutants but not these: each survivor's proof runs
  under a CPU limit of 20 s at every patience (3, 10 and 30 were tried) and ends
  at its limit of 8 time frames or at that CPU limit, undecided.
- The partition's ECO repeats only because its sessions run in a fixed
  folder with a fixed environment (flow/common/fixed_session.sh). Its
  detailed routing most likely follows where the router's data lie in memory,
  which the checkout's path and the caller's environment moved: before the
  fixed session, seven builds of the same routed database gave five ECO
  databases, with setup from -0.017 ns (R28) to +0.066 ns at the slow corner
  (runs R22 to R29). The fixed session gave one database at three places (R30)
  and in the release runs (R31, R34), on one machine. The session's environment
  still holds every variable that the project's make files export, so a change
  to an exported value (the view scripts in flow/handoff.mk, for one), another
  version of openroad or another thread count can give another result, which
  the stage digests in build/gadwall_channel/stage_hashes.txt show. The fixed
  folder, /var/tmp/gadwall-session, is shared by every build on a machine,
  one at a time under a lock. The other stages gave the same databases
  wherever they ran.
- Release 1.1's record interrupt ECO was not byte for byte repeatable: R34
  gave the same DEF, GDS and views as R32 and R33, but its netlist stage swept
  the same 15 cells in another order. eco/netlist.tcl sorted object handles,
  whose text follows where the objects lie in memory, and so did the top's
  ECO scripts when they ordered the drivers that they buffer
  (flow/common/eco.tcl, flow/common/eco_procs.tcl). Release 1.2 builds new
  layouts in any case, so every ECO script now orders objects by name.
- Release 1.2's top views differ from release 1.1's in
  1,441 timing arcs by more than 1 ps at the slow
  corner (integration notes, section 12.1), so a chip that takes release 1.2
  must time its top again with them. Release 1.1's differed from release
  1.0.1's in 207, the most in rst_cfg_n's setup and hold against clk_cfg
  (+207 and +240 ps) and axi_rdata[3]'s clock to output (+153 ps)
  (runs/r33_r34_release_1_1.rst).
- In release 1.1 no mutant was drawn in the record interrupt's logic, in the
  default draw or in two other seeds, and its case in test=registers was
  written from the interface specification's section 5.7. Release 1.2 asks
  that a mutant drawn there be caught: none drawn there (default draw, seeds 2 and 3).
- Release 1.1's ECO timed the hold of its new nets without their wires, so it
  added delay cells on irq_status_q[3] and axi_rdata[3] that sign-off may not
  have needed, and routed 107 released nets again only for pin clearance
  around the new cells. Any edit to eco/layout.mk runs a whole ECO again
  (about 15 minutes).
- Up to release 1.1 the top's timing ECO routed the trunk nets that it touched
  at the default width: in R25 and R28 clk_channel[0], clk_mem_trunk and
  clk_packer lost their 0.40 um width and 0.42 um spacing. clk_packer's slew
  at the slow corner rose from 0.490 to 0.543 ns and its loads' insertion by
  26 ps, and it coupled 60 fF of its 361 fF to its neighbours; the other two
  moved by 2 ps or less. Routing the three again under their rule after the
  ECO (R26) lengthened clk_packer to 0.767 ns of slew and made block skew fail
  (0.885 ns). Release 1.2's timing ECO does the same, and the trunk wire
  compare on R36's final layout gives 16 of 60 rule nets routed again at the default width (miss: the hold was taken out). Holding the
  trunk nets while the ECO routes, as release 1.1's functional ECO did, was
  tried and taken out again (runs/r35_r36_release_1_2.rst).
- No metal-only change has yet been made on the spare islands, so their mix
  and places rest on the plan and on the island check alone. The 196 spare
  flops of the block (38 in each partition, 44 at the top) lengthen the scan
  chains that they join.
- The detailed router's incremental run reported no marker for two faults that
  sign-off found after the top's ECO: an open trunk net (R22) and a TopMetal1
  spacing error (R24). The ECO's last session (flow/gadwall/eco_opens.tcl) now
  reads its extraction for open nets and runs the router's checker over the
  whole block, routes the nets that either names again, and stops on any left;
  the partition's ECO has no such session.
- The estimate before routing reads hold 0.2 to 0.3 ns better than the
  extraction, so the ECO adds 30 to 40 hold buffers after routing.
- The top's delay chains are trimmed at the slow corner only; the fast corner's
  figures are in the trunk report for reference.
- Some scripts repeat short blocks: the top's scan stitcher part of the
  partition's, the scan shift and four-state runs their netlist export, the top's
  pre-route hook the partition's region removal, and the partition's ECO the
  clock-pin buffering that flow/common holds for the top's ECO. The formal
  harnesses repeat the port lists of the modules that they instantiate, and the
  gate-enable, flat timing and trunk wire wrappers share their argument handling. The
  partition's clock balance repeats its gate round for the banks, and the
  top's flat hold session the closing steps of its opens session (check,
  fillers, extraction).

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/, tests/ | the top-level bench, its cases (generated by tests/cases/generate.py from the model), scan shift and four-state checks, the mutant proofs (tests/formal), failing-input tests of the project's own checks |
| model/ | Python reference model and its tests |
| constraints/ | SDC of each level: the flow's, and the func and shift sign-off modes |
| flow/ | ORFS configuration and hooks of each level, floorplan generation |
| scripts/ | floorplan and final-layout checks, spare island check, strict antenna check, trunk report, flat timing, idle power, layout pictures, Liberty arc compare |
| eco/ | release 1.2.1's change in the metal layers alone: its patches and gate-level wiring on the spares (eco/command_ignored/), the scratch routing and splice of the touched nets, the trunk rule stage, and the trunk, clock and rule checks. Outside make and CI since release 1.3, which holds the change in its sources; they run at commit 8e5c7f5 |
| signoff/ | sign-off configurations, the specification's locked limits, open items |
| doc/ | specification, interface specification, design review, integration notes |
| runs/ | run table, run records, sign-off figures and layout pictures |
| handoff/ | text views for integrators (LEF, Liberty, SDC, scan chains, manifest), written by `make handoff` |

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD and
OpenROAD-flow-scripts with the IHP SG13G2 platform ($FLOW_HOME), Yosys with
read_slang, SymbiYosys with Yices 2 (the mutant proofs), Verilator 5, Icarus
Verilog, KLayout, and Python 3 with pytest and numpy. The IHP SG13G2 kit is read
from $PDK_ROOT.

Sign-off's antenna check runs check_antennas, which sees no metal or gate
inside the partition and the SRAMs and counts a driver on every layer of its
net. The project's strict antenna check (`make top-antenna-strict`, the kit's
antenna deck edited at run time so that a driver or diode counts only from
the metal that joins it) stands in for it on the top's GDS, and finds no
gate over a limit on R56. Sign-off's blind spot stays a row of signoff/pending
whose reason starts with 'tool:'.

## Use

The test command, which CI runs, is:

    make ci

It runs the model's tests, the bench with mutants and coverage under `signoff run
--only lock,design,bench,mutants,coverage`, the four-state check, the mutant
proofs, and both levels through placement with their floorplan checks and
`signoff run --early`. It closes with a line that counts the passed and failed
steps and names the failed ones. build/ can be a link to a folder outside the
checkout. Stages are rebuilt when the content of their inputs changes.

`make signoff`, outside CI, rebuilds both levels to GDS, each with its timing
ECO after routing, writes their hand-off views into build/handoff, and runs
the signoff command on the partition and then on the top, since the top's lvs
and levels checks read the partition's verdict. Their rebuilt check compares
the views with the committed ones under handoff/. The project's own checks of
the targets that the command does not measure follow: the partition's final
floorplan check, TopMetal2 spacing on each GDS, the strict antenna check on
the top's GDS, the routed top's outline,
channels, origins and routing layers, the spare island check, the trunk
report on both final layouts, the trunk wires after the top's ECO, flat
timing in sta, the idle-power ratio, scan shift through every chain, the
four-state run and the regional gates' enable report. The manifests, which
name the run, its commit and each configuration's verdict, come last, and a
closing line counts the passed and failed steps.
`make signoff SIGNOFF_RUN_FLAGS=--record` renews runs/signoff.csv from the
runs. The machine's `signoff` command is needed, and only its SIGNOFF PASS is
signed off.

`make handoff` writes the views and manifests of a signed build and copies the
text views to handoff/ (integration notes, section 11), and `make pictures` the
layout maps kept in runs/. `make formal` runs the mutant proofs.

Other targets: `channel-synth`, `channel-floorplan`, `channel-place`,
`channel-cts`, `channel-route`, `channel-eco`, `channel-final`, `channel-views`,
`top-synth`, `top-floorplan`, `top-place`, `top-cts`, `top-route`, `top-final`,
`top-grt`, `top-eco`, `top-trunk-report`, `top-trunk-final`, `top-antenna-strict`, `flat-timing`,
`idle-power`, `scan-shift-channel`, `scan-shift-top`, `four-state`,
`four-state-netlist`, `gate-enables`, `handoff`, `handoff-views`,
`handoff-manifest`, `top-trunk-wires`, `pictures` and `formal`.

Release 1.2.1's metal-only change (eco/, signoff/gadwall_eco.toml) and its
targets run at commit 8e5c7f5, whose make signoff builds release 1.2 and then
the change. Release 1.3 holds the change in its sources.
