# Gadwall-PDD

Gadwall-PDD is the four-channel peak-detect and envelope decimator of a 12-bit,
2.2 GS/s oscilloscope acquisition ASIC. Each channel takes 16 interleaved samples
per clk_smp cycle and reduces them to min/max pairs over any decimation ratio from
4 to 2^20. The pairs are streamed to memory through a 128-bit valid/ready port when
the ratio is 16 or more, and are folded into a 1,024-bucket envelope per channel
across acquisitions. The block is built in IHP SG13G2 at 137.5 MHz in two levels:
the channel partition gadwall_channel, hardened once and placed four times, and
the top gadwall.

![Routed partition, run R22 (runs/README.rst)](runs/channel_route.png)

**Release 1.0: both levels meet every target of the specification but the
mutant score; the partition is signed off, and the top's only open item is
that score.** The design of release 1.0 is that of commit 9c280ee, which R25
built, and the committed hand-off views are R25's. With R25's views
committed, its whole sign-off runs gave:

- gadwall_channel: `SIGNOFF PASS gadwall_channel: 30 passed; not applicable:
  lock, frozen, levels, faults`, and the same verdict under the release bars.
  Setup +0.062 ns and hold +0.050 ns at every corner and mode, drc, lvs,
  routing and electrical clean.
- gadwall: `SIGNOFF OPEN gadwall (not signed off): 30 passed; open: mutants;
  not applicable: lock, frozen, faults`. Setup +0.105 ns and hold +0.023 ns,
  clock slew 114 ps, IR drop 0.30%.

**The flow of release 1.0.1 has landed, but the release has not been made.**
make signoff now writes the hand-off views before the sign-off runs and the
manifests after them, so that one pass gives the verdicts, and it writes GDS
without dates and a digest of every stage. Its first run from a clean
checkout (R28, commit 5a79d28) printed `signoff: 14 passed, 3 failed (failed: signoff-channel signoff-top flat-timing)`. R28 repeated R25 byte for
byte up to the partition's ECO stage, which gave another database, as builds
at other checkout paths have (known weaknesses), and that partition
misses setup by 0.017 ns at the slow corner: `SIGNOFF FAIL gadwall_channel (not signed off): 29 passed; failed: slack; not applicable: frozen, levels, faults, record`. The top printed `SIGNOFF FAIL gadwall (not signed off): 29 passed; failed:
levels; open: mutants; not applicable: frozen, faults, record`, failing levels
only because the partition's run failed. rebuilt passed at both levels, which
is what the new order was for, the manifests named the run, its clean commit
and both verdicts, and every own check passed but flat timing, which reads the
partition's miss at its four instances. The top's database
is R25's, byte for byte. The mutant score stays at 25 of 30 against 26, and a
fourth attempt showed that sign-off's prover leaves the five survivors
undecided at any patience; the row stands in signoff/pending with its cause.
runs/r26_r28_release_1_0_1.rst records R26 to R28, runs/r25_release.rst R25,
and runs/release_1_0.rst lists the misses and margins. The RTL is frozen at
commit beea55e with three later changes, one for simulation only, one for the
packer's timing and one fix (specification, section 15). The per-record
interrupt of release 1.1 is in development as patches in eco/ (make
eco-bench-signoff); its ECO on the routed top is not yet written.

![Routed top, run R25 (runs/README.rst)](runs/top_route.png)

## Targets and results

Figures come from the runs named beside them (runs/README.rst), whose commits are
given there. R25 is `make signoff` from a clean checkout of 9c280ee; its
partition is identical to R22's (the same final database), so the partition's
figures are named after both. The table gives the release's figures, those of
R25; R28's are in its record. CI last ran from a clean checkout of commit
5621a9e (`ci: 6 passed, 0 failed`, 19 minutes); the later commits change only
documents.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Bench on RTL, 12 runs | pass | pass | CI, R25 |
| Stream throughput at R = 16, four channels | >= 1000 pairs per channel per kcycle | 1000 | CI (bench, test=stream) |
| Mutants caught, all modules / control | 26 of 30 / 14 of 20 | 25 of 30 (miss; the five survivors are proved equivalent at the ports by tests/formal) / 18 of 20 | R25 |
| RTL coverage, lines / branches | 90% / 90% | pass in both levels' sign-off (coverage group) | R25 |
| Lane input to pair output latency | <= 8 cycles | 5 cycles | bench |
| Cells, block | about 78,000 | 65,018 logic cells at synthesis, 92,590 cells with buffers after layout (specification, section 1.3) | R25 |
| Partition setup / hold WNS, all corners and modes | 0 at sign-off | +0.062 / +0.050 ns | R22, R25 |
| Partition DRC, LVS, antennas, routing, electrical | clean | clean | R22, R25 |
| Partition utilization | 48% +- 2 on the final layout | 47.81% | R22, R25 |
| Partition outline | 1.6:1 portrait within 1% | 1003.68 x 1606.50 um, 1.6006 | R22, R25 |
| Partition clock skew / port register skew | 0.6 / 0.5 ns | 0.418 ns between the slow view's clock tree path arcs / 0.212 ns | R25 (trunk report) / R22, R25 |
| Partition clock pin slew, typical corner | 150 ps | 31 ps | R22, R25 |
| Partition static IR drop | 2.0% | 0.057% | R22, R25 |
| Block outline | 2.7:1 landscape within 1%, on the 30.24 um grid | 5292.00 x 1965.60 um, 2.692, 175 x 65 units | R25 |
| Channels between partitions | <= 50 um | 40.32 um | R25 |
| Top setup / hold WNS, all corners and modes | 0 at sign-off | +0.105 / +0.023 ns | R25 |
| Top DRC, LVS, electrical, routing, IR | clean, 1.0% | clean; IR drop 0.30% (VDD), 0.23% (VSS) | R25 |
| Top clock pin slew, typical corner | 150 ps | 114 ps | R25 |
| Global-route estimate against extraction | within 0.15 ns | worst slack +0.009 against +0.086 ns | R16 (runs/r16_r19_closure.rst) |
| Regional gate clock pins | 1.5 to 2.0 ns, within 0.2 ns | 1.561 to 1.688 ns, within 0.127 ns | R25 (trunk report) |
| clk_smp insertion to any flop or SRAM | <= 5.1 ns | 4.973 ns (top flops and SRAMs), 4.789 ns (partition flops, from the views' arcs) | R25 (trunk report) |
| clk_smp skew, partition / block | 0.6 / 0.8 ns | 0.418 / 0.785 ns | R25 (trunk report) |
| clk_mem insertion / skew / clusters | 2.7 / 0.6 / 0.3 ns | 2.066 / 0.318 / 0.006 ns | R25 (trunk report) |
| Regional gate enables, setup and hold, no exceptions | positive slack | pass: setup +3.68 ns, hold +1.06 ns at least, no exception, both modes, slow and fast corners | R25 (gate_enables.sh) |
| Idle standard-cell power, all channel gates off | <= 15% of full load at R = 4 | 14.04% (41.94 of 298.61 mW), pass | R25 (idle_power.sh) |
| Flat timing, both levels | met | pass: setup +0.0615 ns (slow, func), hold +0.0228 ns (fast, shift), no violating endpoint in either mode | R25 (flat_timing.sh) |
| TopMetal2 spacing | 5 um beside lines over 5 um wide | no finding on either GDS | R25 |
| Scan shift through every chain | pass | pass: partition 12 checks, 10 chains of 275 to 284 flops; top 51 checks, 48 chains | R25 |
| Four-state reset simulation | no unknown control output | pass, 8 release orders, on the RTL (CI) and on the routed netlists | CI, R25 |

Open items with their figures are listed in signoff/pending and runs/README.rst.

Known weaknesses:

- Idle power passes at 14.04%, 0.96 points inside its 15% target. Most of
  the idle window's power is the read-back corridor, a pass-through bus that
  the bench drives with random data in both windows: its 272 nets of 5 mm
  switch about 11.5 mW of wire, and its repeaters are set by slew and load, not
  by the wire limit (runs/r20_r23_closure.rst, section 3).
- Margins left by the smaller top tree (R25): block skew 0.785 ns against
  0.8 ns, the top's hold +0.023 ns at the fast corner (flat timing reads the
  same), and its clk_smp port register skew 0.432 ns against 0.5 ns. The tree's
  sg13g2_buf_4 and sg13g2_buf_8 spread the leaves more than the tool's
  sg13g2_buf_16 did (block skew 0.607 ns in R23).
- Mutants: 25 of 30 against 26. The five survivors are proved to change nothing at
  the block's ports (make formal), so no bench run can catch them. Sign-off's own
  prover settles three other mutants but not these: each survivor's proof runs
  under a CPU limit of 20 s at every patience (3, 10 and 30 were tried) and ends
  at its limit of 8 time frames or at that CPU limit, undecided.
- The partition's ECO stage does not repeat across checkouts. The other stages
  gave the same databases wherever they ran (the partition in R25, R27, R28
  and R29, the top in R25 and R28), but for the global route's own database,
  whose bytes differed while the detailed route read from it did not. The
  ECO's routing gives other guides when the checkout path or the environment
  changes, or when the stage runs alone rather than inside make signoff; it
  repeats exactly for one path and one way of starting make, and R29, at a
  path as long as R25's, gave a fifth result. Its results so far: R25 (and R22) setup
  +0.062 ns, R28 (and R27) -0.017 ns at the slow corner in func mode, a build
  on another machine +0.066 ns; hold +0.050 ns in all, and cell area
  371,317 um2 (R25) against 371,273 um2 (R28). The partition's Liberty views then differ by up to 0.11 ns in some port
  hold and setup arcs and its SDCs in their budget reference pins, so a
  rebuild at another path fails sign-off's rebuilt check on them until they
  are written again. Its LEF, scan chains, the top's database and all the
  top's views but its Liberty (within sign-off's tolerance) did not change.
  A full global route in place of the incremental one also gave two results
  at two paths (a trial, not kept).
- The top's ECO routes the trunk nets that it touches at the default width:
  in R25 and R28 clk_channel[0], clk_mem_trunk and clk_packer lost their
  0.40 um width and 0.42 um spacing. clk_packer's slew at the slow corner rose
  from 0.490 to 0.543 ns and its loads' insertion by 26 ps, and it now couples
  60 fF of its 361 fF to its neighbours; the other two moved by 2 ps or less.
  Routing the three again under their rule after the ECO (R26) lengthened
  clk_packer to 0.767 ns of slew and made block skew fail (0.885 ns), so they
  stay at the default width (make top-trunk-wires lists them).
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
  partition's clock balance repeats its gate round for the banks.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/, tests/ | the top-level bench, its cases (generated by tests/cases/generate.py from the model), scan shift and four-state checks, the mutant proofs (tests/formal), failing-input tests of the project's own checks |
| model/ | Python reference model and its tests |
| constraints/ | SDC of each level: the flow's, and the func and shift sign-off modes |
| flow/ | ORFS configuration and hooks of each level, floorplan generation |
| scripts/ | floorplan and final-layout checks, trunk report, flat timing, idle power, layout pictures |
| signoff/ | sign-off configurations, the specification's locked limits, open items |
| doc/ | specification, interface specification, design review |
| runs/ | run table, run records, sign-off figures and layout pictures |
| handoff/ | text views for integrators (LEF, Liberty, SDC, scan chains, manifest), written by `make handoff` |

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD and
OpenROAD-flow-scripts with the IHP SG13G2 platform ($FLOW_HOME), Yosys with
read_slang, SymbiYosys with Yices 2 (the mutant proofs), Verilator 5, Icarus
Verilog, KLayout, and Python 3 with pytest and numpy. The IHP SG13G2 kit is read
from $PDK_ROOT.

## Use

The test command, which CI runs, is:

    make ci

It runs the model's tests, the bench with mutants and coverage under `signoff run
--only lock,design,bench,mutants,coverage`, the four-state check, the mutant
proofs, and both levels through placement with their floorplan checks and
`signoff run --early`. It closes with a line that counts the passed and failed
steps and names the failed ones. build/ can be a link to a folder outside the
checkout. Stages are rebuilt when the content of their inputs changes.

`make signoff`, outside CI, rebuilds both levels to GDS, ECOs included, writes
the hand-off views of both levels into build/handoff, and runs the signoff
command on each (partition first), whose rebuilt check compares those views
with the committed ones under handoff/. The project's own checks of the
targets that the command does not measure follow: the partition's final
floorplan check, TopMetal2 spacing on both GDS, the routed top's outline,
channels, origins and routing layers, the trunk report on the routed top
(judged at the slow corner, the fast corner for reference), the rule nets that
the top's ECO routed again, flat timing of both levels in sta, the idle-power
ratio, scan shift through every chain of both final netlists, the four-state
run on the top's netlist and the regional gates' enable report. The manifests,
which name the run, its commit and each level's verdict, come last, and a
closing line counts the passed and failed steps. `make signoff
SIGNOFF_RUN_FLAGS=--record` renews runs/signoff.csv from the runs. The
machine's `signoff` command is needed, and only its SIGNOFF PASS is signed
off.

`make handoff` writes the views and manifests of a signed build and copies the
text views to handoff/ (integration notes, section 11), and `make pictures` the
layout maps kept in runs/. `make formal` runs the mutant proofs.

Other targets: `channel-synth`, `channel-floorplan`, `channel-place`,
`channel-cts`, `channel-route`, `channel-eco`, `channel-final`, `channel-views`,
`top-synth`, `top-floorplan`, `top-place`, `top-cts`, `top-route`, `top-final`,
`top-grt`, `top-eco`, `top-trunk-report`, `top-trunk-final`, `flat-timing`,
`idle-power`, `scan-shift-channel`, `scan-shift-top`, `four-state`,
`four-state-netlist`, `gate-enables`, `handoff`, `handoff-views`,
`handoff-manifest`, `top-trunk-wires`, `pictures`, `formal`, `eco-sources`,
`eco-model-test`, `eco-bench-signoff`.
