# Gadwall-PDD

Gadwall-PDD is the four-channel peak-detect and envelope decimator of a 12-bit,
2.2 GS/s oscilloscope acquisition ASIC. Each channel takes 16 interleaved samples
per clk_smp cycle and reduces them to min/max pairs over any decimation ratio from
4 to 2^20. The pairs are streamed to memory through a 128-bit valid/ready port when
the ratio is 16 or more, and are folded into a 1,024-bucket envelope per channel
across acquisitions. The block is built in IHP SG13G2 at 137.5 MHz in two levels:
the channel partition gadwall_channel, hardened once and placed four times, and
the top gadwall.

![Routed partition, run R14 (runs/README.rst)](runs/channel_route.png)

**The partition is signed off; the block is not.** The partition gadwall_channel,
rebuilt by make from a clean checkout (R13, with its ECO stage run again in R14),
passes its whole sign-off run: SIGNOFF PASS with 28 checks, among them drc, lvs,
timing at every corner and mode, clock slew and IR drop. The top, built by make
from the same checkout against it (R15), is routed to GDS with clean drc, lvs,
routing and IR drop, and its whole sign-off run is SIGNOFF FAIL. Its open items
(setup and hold, slew and load on long FIFO nets, unbuffered scan_out ports, two
clock pins' slew and the mutant score) are listed in signoff/pending with their
causes. Both levels and the project's own checks are recorded in
runs/r13_r15_closure.rst. The RTL is frozen at commit beea55e, with one later
simulation-only change (specification, section 15).

![Routed top, run R15 (runs/README.rst)](runs/top_route.png)

## Targets and results

Figures come from the runs named beside them (runs/README.rst), whose commits are
given there. CI last ran from a clean checkout of commit a9e83da (5 steps passed,
0 failed). A dash means the figure needs a stage not reached yet.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Bench on RTL, 12 runs | pass | pass | CI |
| Stream throughput at R = 16, four channels | >= 1000 pairs per channel per kcycle | 1000 | CI (bench, test=stream) |
| Mutants caught, all modules / control | 26 of 30 / 14 of 20 | 23 of 30 (listed miss) / 18 of 20 | CI |
| RTL coverage, lines / branches | 90% / 90% | 99.8% / 99.5% at the top, 100% / 100% in the partition | CI, R14, R15 |
| Lane input to pair output latency | <= 8 cycles | 5 cycles | bench |
| Partition cells at first synthesis | about 17,000 | 13,895 logic cells, 2,831 flops | R2 |
| Partition setup WNS, slow corner | 0 at sign-off | +0.047 ns | R14 |
| Partition hold WNS, all corners | 0 at sign-off | +0.050 ns | R14 |
| Partition DRC, LVS, antennas, router markers | clean | clean | R14 |
| Partition utilization | 48% +- 2 on the final layout | 47.48% (sign-off's figure and the own check) | R14 |
| Partition outline | 1.6:1 portrait within 1% | 1003.68 x 1606.50 um, 1.6006 | R14 |
| Partition clock skew / port register skew | 0.6 / 0.5 ns | 0.655 ns between the slow view's clock tree path arcs (miss) / 0.429 ns | R14 |
| Partition clock pin slew, typical corner | 150 ps | 112 ps | R14 |
| Partition static IR drop | 2.0% | 0.064% | R14 |
| Block outline | 2.7:1 landscape within 1%, on the 30.24 um grid | 5292.00 x 1965.60 um, 2.692, 175 x 65 units | R3 |
| Channels between partitions | <= 50 um | 40.32 um | R3 |
| Top setup / hold WNS, all corners | 0 at sign-off | -2.082 ns (packer fanout trees, 467 endpoints) / -0.095 ns, open | R15 |
| Top DRC, LVS, electrical, routing, IR | clean, 1.0% | DRC, LVS, routing and antennas clean, IR 0.50%; slew (146 pins), load (94 pins) and 8 unbuffered scan_out ports open | R15 |
| Regional gate clock pins | 1.5 to 2.0 ns, within 0.2 ns | 1.593 to 1.716 ns, within 0.122 ns | R15 (trunk report) |
| clk_smp insertion to any flop or SRAM | <= 5.1 ns | 4.779 ns (top flops), 4.748 ns (partition flops, from the views' arcs) | R15 (trunk report) |
| clk_smp skew, partition / block | 0.6 / 0.8 ns | 0.655 ns (miss, from the view's arcs) / 0.778 ns | R15 (trunk report) |
| clk_mem insertion / skew / clusters | 2.7 / 0.6 / 0.3 ns | 2.475 / 0.522 / 0.046 ns | R15 (trunk report) |
| Idle standard-cell power, all channel gates off | <= 15% of full load at R = 4 | 14.88% (43.60 of 293.00 mW) | R15 (idle_power.sh) |
| Flat timing, both levels | met | setup -2.082 ns (467 endpoints), hold -0.095 ns (slow) and -0.083 ns (fast, 14 endpoints), the top's own paths, miss | R15 (flat_timing.sh) |
| TopMetal2 spacing | 5 um beside lines over 5 um wide | no finding on either GDS | R14, R15 |
| Static IR drop | 2.0% partition, 1.0% top | 0.064% / 0.50% (VSS) | R14, R15 |
| Scan shift through every chain | pass | pass on both routed netlists: partition 10 chains of 275 to 284 flops, top 51 checks | R14, R15 |
| Four-state reset simulation | no unknown control output | pass, 8 release orders, on the RTL (CI) and on the routed netlists | CI, R15 |

Open items with their figures are listed in signoff/pending and runs/README.rst.

Known weaknesses:

- The partition's clock tree path arcs span 0.655 ns at the slow corner, against
  the specification's 0.6 ns for skew inside a partition: the buffers that the
  ECO put beside three clock pins on long inner tree nets (for the 150 ps slew
  limit) made those pins the latest.
- The flow reads its extraction at sign-off's capacitance of each corner (1.12
  at the slow corner, 0.88 at the fast), which brought the partition's figures
  to within a picosecond of sign-off's. The top has no repair after routing: its
  trial ECOs either did not converge in detailed routing or lost more than they
  gained, since new nets have no wire until they are routed again. Its setup,
  hold and electrical misses stay open.
- The partition's flops spread over 0.6 ns. The clock gates are balanced on
  placement estimates; a balance on extracted wires (R10) did not route clean.
- The top's delay chains are trimmed at the slow corner only, and the groups lie
  within 0.24 ns of each other at the fast corner.
- Some scripts repeat short blocks: the top's scan stitcher part of the
  partition's, the scan shift and four-state runs their netlist export, the top's
  pre-route hook the partition's region removal, and the ECO the route repair's
  routing steps.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/, tests/ | the top-level bench, its cases (generated by tests/cases/generate.py from the model), scan shift and four-state checks, failing-input tests of the project's own checks |
| model/ | Python reference model and its tests |
| constraints/ | SDC of each level: the flow's, and the func and shift sign-off modes |
| flow/ | ORFS configuration and hooks of each level, floorplan generation |
| scripts/ | floorplan and final-layout checks, trunk report, flat timing, idle power, layout pictures |
| signoff/ | sign-off configurations, the specification's locked limits, open items |
| doc/ | specification, interface specification, design review |
| runs/ | run table, run records and layout pictures |

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD and
OpenROAD-flow-scripts with the IHP SG13G2 platform ($FLOW_HOME), Yosys with
read_slang, Verilator 5, Icarus Verilog, KLayout, and Python 3 with pytest. The
IHP SG13G2 kit is read from $PDK_ROOT.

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
layers, the trunk report on the routed top at the slow and fast corners, flat
timing of both levels in sta, the idle-power ratio, scan shift through every
chain of both final netlists, and the four-state run on the top's netlist. It
closes with a count of passed and failed steps.

Other targets: `channel-synth`, `channel-floorplan`, `channel-place`,
`channel-cts`, `channel-route`, `channel-eco`, `channel-final`, `channel-views`,
`top-synth`, `top-floorplan`, `top-place`, `top-cts`, `top-route`, `top-final`,
`top-trunk-report`, `top-trunk-final`, `flat-timing`, `idle-power`,
`scan-shift-channel`, `scan-shift-top`, `four-state`, `four-state-netlist`.
