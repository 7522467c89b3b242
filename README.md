# Gadwall-PDD

Gadwall-PDD is the four-channel peak-detect and envelope decimator of a 12-bit,
2.2 GS/s oscilloscope acquisition ASIC. Each channel takes 16 interleaved samples
per clk_smp cycle and reduces them to min/max pairs over any decimation ratio from
4 to 2^20. The pairs are streamed to memory through a 128-bit valid/ready port when
the ratio is 16 or more, and are folded into a 1,024-bucket envelope per channel
across acquisitions. The block is built in IHP SG13G2 at 137.5 MHz in two levels:
the channel partition gadwall_channel, hardened once and placed four times, and
the top gadwall.

![Routed partition, run R17 (runs/README.rst)](runs/channel_route.png)

**Release 1.0: the partition is signed off, the block is not.** The release was
built from commit 329170d, the last commit that changed the design or the flow;
later commits add records, documents and the hand-off views. Both levels were
rebuilt by `make signoff` from a clean checkout (R17). The partition
gadwall_channel passes its whole sign-off run and its release run: SIGNOFF PASS
with 29 checks, among them drc, lvs, timing at every corner and mode, clock slew,
IR drop and mutants. The top's ECO was then fixed twice and run again on R17's
build (R18, R19). The whole sign-off run of R19 is SIGNOFF OPEN with 28 checks
passed and only the mutant score open (25 of 30 against 26). The five surviving
mutants are proved to change nothing at the block's ports (make formal), so no
test can catch them. Setup and hold are met at every corner and mode, and drc,
lvs, routing, electrical, clock slew and IR drop are clean. The project's own
checks miss two targets: idle power at 16.95% against 15%, and skew inside the
partition at 0.654 ns against 0.6 ns. Each open item stands in signoff/pending
with its figure and cause, and runs/release_1_0.rst lists the attempts made on
each. The RTL is frozen at commit beea55e with three later changes, one for
simulation only, one for the packer's timing and one fix (specification,
section 15).

![Routed top, run R19 (runs/README.rst)](runs/top_route.png)

## Targets and results

Figures come from the runs named beside them (runs/README.rst), whose commits are
given there. CI last ran from a clean checkout of commit ed13ed9 (`ci: 6 passed, 0 failed`); the later commits change only documents.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Bench on RTL, 12 runs | pass | pass | CI, R17 |
| Stream throughput at R = 16, four channels | >= 1000 pairs per channel per kcycle | 1000 | CI (bench, test=stream) |
| Mutants caught, all modules / control | 26 of 30 / 14 of 20 | 25 of 30 (miss; the five survivors are proved equivalent at the ports by tests/formal) / 18 of 20 | R17 |
| RTL coverage, lines / branches | 90% / 90% | pass in both levels' sign-off (coverage group) | R17, R19 |
| Lane input to pair output latency | <= 8 cycles | 5 cycles | bench |
| Cells, block | about 78,000 | 65,018 logic cells at synthesis, 92,248 cells with buffers after layout (specification, section 1.3) | R17 |
| Partition setup / hold WNS, all corners and modes | 0 at sign-off | +0.051 / +0.050 ns | R17 |
| Partition DRC, LVS, antennas, routing | clean | clean | R17 |
| Partition utilization | 48% +- 2 on the final layout | 47.48% | R17 |
| Partition outline | 1.6:1 portrait within 1% | 1003.68 x 1606.50 um, 1.6006 | R17 |
| Partition clock skew / port register skew | 0.6 / 0.5 ns | 0.654 ns between the slow view's clock tree path arcs (miss) / 0.428 ns | R17 |
| Partition clock pin slew, typical corner | 150 ps | 112 ps | R17 |
| Partition static IR drop | 2.0% | 0.064% | R17 |
| Block outline | 2.7:1 landscape within 1%, on the 30.24 um grid | 5292.00 x 1965.60 um, 2.692, 175 x 65 units | R17 |
| Channels between partitions | <= 50 um | 40.32 um | R17 |
| Top setup / hold WNS, all corners and modes | 0 at sign-off | +0.150 / +0.036 ns | R19 |
| Top DRC, LVS, electrical, routing, IR | clean, 1.0% | clean; IR drop 0.58% | R19 |
| Top clock pin slew, typical corner | 150 ps | 98 ps | R19 |
| Global-route estimate against extraction | within 0.15 ns | worst slack +0.009 against +0.086 ns | R16 (runs/r16_r19_closure.rst) |
| Regional gate clock pins | 1.5 to 2.0 ns, within 0.2 ns | 1.620 to 1.750 ns, within 0.130 ns | R19 (trunk report) |
| clk_smp insertion to any flop or SRAM | <= 5.1 ns | 4.714 ns (top flops and SRAMs), 4.786 ns (partition flops, from the views' arcs) | R19 (trunk report) |
| clk_smp skew, partition / block | 0.6 / 0.8 ns | 0.654 ns (miss, from the view's arcs) / 0.746 ns | R19 (trunk report) |
| clk_mem insertion / skew / clusters | 2.7 / 0.6 / 0.3 ns | 1.983 / 0.326 / 0.051 ns | R19 (trunk report) |
| Regional gate enables, setup and hold, no exceptions | positive slack | pass: setup +3.77 ns, hold +1.01 ns at least, no exception, both modes, slow and fast corners | R19 (gate_enables.sh) |
| Idle standard-cell power, all channel gates off | <= 15% of full load at R = 4 | 16.95% (50.9 of 300.2 mW), miss | R19 (idle_power.sh) |
| Flat timing, both levels | met | pass: setup +0.046 ns (slow, func), hold +0.016 ns (fast), no violating endpoint in either mode | R19 (flat_timing.sh) |
| TopMetal2 spacing | 5 um beside lines over 5 um wide | no finding on either GDS | R17 |
| Scan shift through every chain | pass | pass: partition 10 chains of 275 to 284 flops, top 48 chains | R17, R19 |
| Four-state reset simulation | no unknown control output | pass, 8 release orders, on the RTL (CI) and on the routed netlists | CI, R19 |

Open items with their figures are listed in signoff/pending and runs/README.rst.

Known weaknesses:

- Idle power misses its target (16.9%): the read-back corridor's 5 mm nets are
  repeated every 800 um under the top's general wire limit, which R15 set at
  2,000 um. The fix, the corridor's nets repaired under the crossing limit, needs
  a new placement of the top and was not run.
- The partition's flops spread over 0.654 ns at the slow corner, against 0.6 ns:
  the partition's ECO puts buffers beside clock pins on long inner tree nets, and
  those pins are the latest. A tree built for the slew limit from the start was
  tried outside the final run (runs/release_1_0.rst).
- Mutants: 25 of 30 against 26. The five survivors are proved to change nothing at
  the block's ports (make formal), so no bench run can catch them. Sign-off's own
  prover settles three other mutants but not these.
- The top's ECO routes with the non-default rules of its trunk nets cleared, since
  the incremental router left gaps in three of them under their rules (R17). The
  trunk nets that it touches are routed again at the default width.
- The estimate before routing reads hold 0.2 to 0.3 ns better than the
  extraction, so the ECO adds 30 to 40 hold buffers after routing.
- The top's delay chains are trimmed at the slow corner only; the fast corner's
  figures are in the trunk report for reference.
- Some scripts repeat short blocks: the top's scan stitcher part of the
  partition's, the scan shift and four-state runs their netlist export, the top's
  pre-route hook the partition's region removal, and the partition's ECO the slow
  gate and clock-pin buffering that flow/common now holds for the top's ECO (the
  partition's copy stays until its next rebuild). The formal harnesses repeat the
  port lists of the modules that they instantiate, and the gate-enable and flat
  timing wrappers share their argument handling.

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
and a count of passed and failed steps. Run from a clean checkout of 7a254af
(R17), it printed `signoff: 7 passed, 5 failed`; runs/r16_r19_closure.rst lists
the five and what followed.

`make handoff` writes the hand-off views of both levels into build/handoff from
the signed-off build (doc/integration.rst, section 11), and `make pictures` the
layout maps kept in runs/. `make formal` runs the mutant proofs.

Other targets: `channel-synth`, `channel-floorplan`, `channel-place`,
`channel-cts`, `channel-route`, `channel-eco`, `channel-final`, `channel-views`,
`top-synth`, `top-floorplan`, `top-place`, `top-cts`, `top-route`, `top-final`,
`top-grt`, `top-eco`, `top-trunk-report`, `top-trunk-final`, `flat-timing`,
`idle-power`, `scan-shift-channel`, `scan-shift-top`, `four-state`,
`four-state-netlist`, `gate-enables`, `handoff`, `pictures`, `formal`.
