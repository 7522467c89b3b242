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

**Release 1.0: the partition is signed off; the top passes every sign-off
check but the mutant score, and misses the idle-power target.** The release is
commit f947575 for the design and the flow; later commits add records,
documents and the hand-off views. `make signoff` ran as one command from a
clean checkout of 4d4110e (R22) and printed `signoff: 9 passed, 3 failed`. Its
top failed routing, drc, lvs and parasitics on one trunk net that the ECO left
open without a router marker. The ECO now routes such nets again
(flow/gadwall/eco_opens.tcl, e6bcfb7), and R23 is R22's build with the top's
ECO stage run again at that commit. The flow of f947575 equals that of
e6bcfb7. With the hand-off views of R22 and R23 committed, the whole sign-off
runs of R23 give:

- gadwall_channel (R22's build): `SIGNOFF PASS gadwall_channel: 30 passed;
  not applicable: lock, frozen, levels, faults`. Setup +0.062 ns and hold
  +0.050 ns at every corner and mode, drc, lvs, routing and electrical clean.
- gadwall (R23): its release run, a whole run under the release bars, printed
  `SIGNOFF FAIL gadwall (not signed off): 30 passed; failed: mutants; not applicable: lock, frozen, faults`:
  the bars allow no open item, and the mutant score is open in the pending
  list. Every other check passed, rebuilt, record, levels, drc and lvs among
  them. Setup +0.221 ns and hold +0.053 ns, clock slew 101 ps, IR drop 0.59%.
  The whole run without the bars had not finished its drc when this was
  committed (runs/release_1_0.rst).

The skew inside the partition now passes (0.418 ns against 0.6 ns), with a
clock tree built for the slew limit from the start. The project's own checks
miss one target: idle power at 15.42% against 15%. The mutant score stays at
25 of 30 against 26, with the five survivors proved equivalent at the block's
ports. Each open item stands in signoff/pending with its figure and cause;
runs/r20_r23_closure.rst and runs/release_1_0.rst list the attempts made on
each. The RTL is frozen at commit beea55e with three later changes, one for
simulation only, one for the packer's timing and one fix (specification,
section 15).

![Routed top, run R23 (runs/README.rst)](runs/top_route.png)

## Targets and results

Figures come from the runs named beside them (runs/README.rst), whose commits are
given there. R22 is `make signoff` from a clean checkout; R23 is R22's build with
the top's ECO run again. CI last ran from a clean checkout of commit 47335a7
(`ci: 6 passed, 0 failed`); the later commits change only documents.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Bench on RTL, 12 runs | pass | pass | CI, R22 |
| Stream throughput at R = 16, four channels | >= 1000 pairs per channel per kcycle | 1000 | CI (bench, test=stream) |
| Mutants caught, all modules / control | 26 of 30 / 14 of 20 | 25 of 30 (miss; the five survivors are proved equivalent at the ports by tests/formal) / 18 of 20 | R22, R23 |
| RTL coverage, lines / branches | 90% / 90% | pass in both levels' sign-off (coverage group) | R22, R23 |
| Lane input to pair output latency | <= 8 cycles | 5 cycles | bench |
| Cells, block | about 78,000 | 65,018 logic cells at synthesis, 92,596 cells with buffers after layout (specification, section 1.3) | R22, R23 |
| Partition setup / hold WNS, all corners and modes | 0 at sign-off | +0.062 / +0.050 ns | R22 |
| Partition DRC, LVS, antennas, routing, electrical | clean | clean | R22 |
| Partition utilization | 48% +- 2 on the final layout | 47.81% | R22 |
| Partition outline | 1.6:1 portrait within 1% | 1003.68 x 1606.50 um, 1.6006 | R22 |
| Partition clock skew / port register skew | 0.6 / 0.5 ns | 0.418 ns between the slow view's clock tree path arcs / 0.212 ns | R23 (trunk report) / R22 |
| Partition clock pin slew, typical corner | 150 ps | 31 ps | R22 |
| Partition static IR drop | 2.0% | 0.057% | R22 |
| Block outline | 2.7:1 landscape within 1%, on the 30.24 um grid | 5292.00 x 1965.60 um, 2.692, 175 x 65 units | R22 |
| Channels between partitions | <= 50 um | 40.32 um | R22 |
| Top setup / hold WNS, all corners and modes | 0 at sign-off | +0.221 / +0.053 ns | R23 |
| Top DRC, LVS, electrical, routing, IR | clean, 1.0% | clean; IR drop 0.59% | R23 |
| Top clock pin slew, typical corner | 150 ps | 101 ps | R23 |
| Global-route estimate against extraction | within 0.15 ns | worst slack +0.009 against +0.086 ns | R16 (runs/r16_r19_closure.rst) |
| Regional gate clock pins | 1.5 to 2.0 ns, within 0.2 ns | 1.777 to 1.917 ns, within 0.140 ns | R23 (trunk report) |
| clk_smp insertion to any flop or SRAM | <= 5.1 ns | 5.070 ns (top flops and SRAMs), 5.016 ns (partition flops, from the views' arcs) | R23 (trunk report) |
| clk_smp skew, partition / block | 0.6 / 0.8 ns | 0.418 / 0.607 ns | R23 (trunk report) |
| clk_mem insertion / skew / clusters | 2.7 / 0.6 / 0.3 ns | 2.037 / 0.310 / 0.037 ns | R23 (trunk report) |
| Regional gate enables, setup and hold, no exceptions | positive slack | pass: setup +3.38 ns, hold +1.11 ns at least, no exception, both modes, slow and fast corners | R23 (gate_enables.sh) |
| Idle standard-cell power, all channel gates off | <= 15% of full load at R = 4 | 15.42% (46.92 of 304.33 mW), miss | R23 (idle_power.sh) |
| Flat timing, both levels | met | pass: setup +0.0615 ns (slow, func), hold +0.0372 ns (fast), no violating endpoint in either mode | R23 (flat_timing.sh) |
| TopMetal2 spacing | 5 um beside lines over 5 um wide | no finding on either GDS | R22, R23 |
| Scan shift through every chain | pass | pass: partition 12 checks, 10 chains of 275 to 284 flops; top 51 checks, 48 chains | R22, R23 |
| Four-state reset simulation | no unknown control output | pass, 8 release orders, on the RTL (CI) and on the routed netlists | CI, R23 |

Open items with their figures are listed in signoff/pending and runs/README.rst.

Known weaknesses:

- Idle power misses its target (15.42%). The read-back corridor carries a
  pass-through bus that the bench drives with random data in both windows, and
  its 272 nets of 5 mm switch 11.5 mW of wire in the idle window; the
  corridor's repeaters are set by slew and load, not by the wire limit. A tree
  of sg13g2_buf_4 and sg13g2_buf_8 in place of the tool's sg13g2_buf_16 took
  idle power to 14.08% on a trial placement (R21), and to 14.04% on its build
  R24 with the regional gates aimed at 1.60 ns, but R24's ECO left a TopMetal1
  spacing error that two scripted reroutes did not clear, and its block skew
  read 0.785 ns against 0.8 ns (runs/r20_r23_closure.rst).
- The top's latest clk_smp leaf is at 5.070 ns against 5.1 ns: the new
  partition tree sits 2.42 ns behind its clock port, 0.3 ns more than R17's.
  Aiming the regional gates earlier in their window (1.60 ns) is the remedy
  that R24 carried.
- Mutants: 25 of 30 against 26. The five survivors are proved to change nothing at
  the block's ports (make formal), so no bench run can catch them. Sign-off's own
  prover settles three other mutants but not these.
- A first `make signoff` of a new design state fails sign-off's rebuilt check at
  both levels, and levels at the top: the hand-off views are written from the
  sign-off runs' reports and parasitics, after those runs. The views are then
  committed and the whole runs repeated on the same build.
- The detailed router reports no marker for some faults that sign-off finds: an
  open trunk net after the top's ECO (R22, now routed again by
  flow/gadwall/eco_opens.tcl) and a TopMetal1 spacing error (R24).
- The top's ECO routes with the non-default rules of its trunk nets cleared, since
  the incremental router left gaps in three of them under their rules (R17). The
  trunk nets that it touches are routed again at the default width.
- The estimate before routing reads hold 0.2 to 0.3 ns better than the
  extraction, so the ECO adds 30 to 40 hold buffers after routing.
- The top's delay chains are trimmed at the slow corner only; the fast corner's
  figures are in the trunk report for reference.
- Some scripts repeat short blocks: the top's scan stitcher part of the
  partition's, the scan shift and four-state runs their netlist export, the top's
  pre-route hook the partition's region removal, and the partition's ECO the
  clock-pin buffering that flow/common holds for the top's ECO. The formal
  harnesses repeat the port lists of the modules that they instantiate, and the
  gate-enable and flat timing wrappers share their argument handling. The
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
--only lock,design,bench,mutants,coverage`, the four-state check, and both levels
through placement with their floorplan checks and `signoff run --early`. It
closes with a line that counts the passed and failed steps. build/ can be a link
to a folder outside the checkout. Stages are rebuilt when the content of their
inputs changes.

`make signoff`, outside CI, rebuilds both levels to GDS, runs the signoff command
on each (partition first) and the project's own checks of the targets that the
command does not measure: the partition's final floorplan check, TopMetal2
spacing on both GDS, the routed top's outline, channels, origins and routing
layers, the trunk report on the routed top (judged at the slow corner, the fast
corner for reference), flat timing of both levels in sta, the idle-power ratio,
scan shift through every chain of both final netlists, the four-state run on the
top's netlist and the regional gates' enable report. It ends with `make handoff`
and a count of passed and failed steps. `make signoff SIGNOFF_RUN_FLAGS=--record`
renews runs/signoff.csv from the runs. Run so from a clean checkout of 4d4110e
(R22), it printed `signoff: 9 passed, 3 failed`: both sign-off runs (rebuilt,
and at the top one open net) and idle power; runs/r20_r23_closure.rst lists
them and what followed.

`make handoff` writes the hand-off views of both levels into build/handoff from
the signed-off build (doc/integration.rst, section 11), and `make pictures` the
layout maps kept in runs/. `make formal` runs the mutant proofs.

Other targets: `channel-synth`, `channel-floorplan`, `channel-place`,
`channel-cts`, `channel-route`, `channel-eco`, `channel-final`, `channel-views`,
`top-synth`, `top-floorplan`, `top-place`, `top-cts`, `top-route`, `top-final`,
`top-grt`, `top-eco`, `top-trunk-report`, `top-trunk-final`, `flat-timing`,
`idle-power`, `scan-shift-channel`, `scan-shift-top`, `four-state`,
`four-state-netlist`, `gate-enables`, `handoff`, `pictures`, `formal`.
