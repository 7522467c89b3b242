=============================================================
R41 to R47: release 1.3, both levels from synthesis
=============================================================

Release 1.3 holds release 1.2.1's COMMAND_IGNORED in its sources and mends
four reset and clock faults: the AXI outputs cleared at the assertion of
rst_cfg_n, a CONTROL write held off while the sequencer is in reset, SRAM
inputs that change only on clock edges, and skew figures taken over the
SRAM clock pins as well as the flops. Both levels are new layouts. R41 to
R43 are the development builds of the partition and the top, R44 the
partition's sign-off run, R45 the top's build and sign-off after the
placement fault that R43 found, R46 a trial of the top's clock trunk, and
R47 the release's top: R45's build with one delay cell for flat hold.

1 R41: the partition with release 1.2's tree
=============================================

R41 built the partition from a01c455 (the mended RTL) with release 1.2's
clock tree settings. The trunk report's new partition figure, over flops
and bank clock pins, read the banks 0.734 ns apart from the flops on the
tree's estimates: flops at 2.328 to 2.703 ns, banks at 1.969 to 2.194 ns,
since the tree aimed every bank 0.35 ns ahead of the flops' median and up to
0.55 ns ahead of the latest flop. The run was stopped in detailed routing.

2 R42: the partition's tree for the banks
=========================================

51ac0b0 sets SRAM_CLOCK_LEAD to 0.15 ns and SRAM_CLOCK_SKEW to 0.40 ns and
puts delay buffers before the banks that still arrive early
(flow/gadwall_channel/clock_balance.tcl). On the tree's estimates the banks
then arrive at 2.266 to 2.379 ns, and the skew over flops and banks is
0.434 ns.

The partition routed at setup +0.078 ns and hold +0.048 ns (flow's figures).
A sign-off run on it passed every check up to ir and power and failed slack
at -0.0365 ns on rst_smp_n to u_rotator/bank_access[1]: an a21oi_2 drove
45 fF at 0.36 ns of slew, and sign-off's 5% derate falls on the port's whole
launch clock. 92810e2 lowers the ECO's slew bound for gates on paths inside
the margin from 0.40 to 0.30 ns (flow/gadwall_channel/eco.mk).

The top built against R42's views was stopped at global route: its CTS
stage read -0.636 ns on the packer's 128-bit word, whose new synchronous
clear sat on the packer's slowest path. 4d725b8 leaves the word without a
clear, since word_valid_q qualifies it. That figure was read on a placement
with the fault described in section 4, so it overstates the clear's cost.

3 R43: the partition's ECO and the top
======================================

The partition's ECO at 92810e2 gave setup +0.108 ns and hold +0.051 ns.

The top at 4d725b8 ended its CTS repair at setup +0.052 ns. Global route
took 267 s and detailed route 3,463 s with its antenna rounds (R25's took
22 minutes). Routed, setup read -2.065 ns. The worst path ran from fill_q to
accumulator_q[36] and write_data: u_packer/_4279_ (o21ai_1) drove
u_packer/_1866_ over 998 um of routed wire for a span of about 270 um in the
south strip, at 3.6 ns of slew and 2.9 ns of delay. After the top's ECO the
database read setup -0.715 ns (TNS -2.261 ns) and hold +0.028 ns, with no
open net and no router marker. The top was taken to GDS but not signed off.

4 R44: the partition's sign-off and CI
======================================

`make signoff-channel SIGNOFF_RUN_FLAGS=--record` at 0c3de88 printed:

::

    SIGNOFF PASS gadwall_channel: 30 passed; not applicable: frozen, levels, faults, record

with setup +0.1085 ns, hold +0.0513 ns, power 97.97 mW, cell area
388,075 um2 and 15,280 synthesized cells. scan-shift-channel passed 12 checks
and its bad inputs were caught. The partition's trunk measurement on its
final layout read 0.462 ns over flops and banks and 0.366 ns over flops
(trunk report, slow corner).

CI at 0c3de88 printed `ci: 4 passed, 2 failed (failed: four-state
ci-top)`:

- four-state: the RTL runs passed 8 of 8, but one bad-input case looked for
  bvalid's reset line as it read before the register file took the
  asynchronous clear, and failed for that. 747a9e8 cuts the case on the line
  as it now reads; it is caught again.
- ci-top: the island check on the placed top failed. Islands 4 and 5, in
  the packer's region, stood 90.9 and 69.1 um from plan (limit 30 um), their
  cells up to 140 um from their centres (limit 40 um), and packer flops up
  to 297 um from the nearest island (limit 250 um).

The placed databases showed the cause. Before legalization the packer's
region held its cells evenly at about 55% density. After it, the middle of
the region, x 1,200 to 1,550 um, was empty, and both ends stood at 85 to
95%; the legalizer's average displacement was 24.1 um and HPWL rose 11%.
The legalizer of the flow's version places a group's cells one by one near
their places, and when one of them fails it places the whole group again by
packing it against the region's edges. The cell that failed was
u_stream_fifo/_5010_ (nor3_2), which region_members.tcl had joined to the
packer's group because its centre lay inside the region, while its lower
left corner lay 1.8 um outside the west edge. Taking it out of the group,
alone of the 572 cells that the resize stage added to the group, gave
4.7 um of average displacement; the search halved the list four times and
then tried each of the last 16 cells on its own. The same packing explains
R43's detours and part of R42's figure.

747a9e8 moves every member of a region that crosses the region's edge just
inside it before legalization (87 cells). The same placed database then
legalizes at 4.7 um of average displacement and +2% HPWL, the island
check passes, and CI printed `ci: 6 passed, 0 failed` at 747a9e8.

5 R45: the top at 747a9e8
=========================

`make top-final` at 747a9e8 started from the top's global placement, since
region_members.tcl is one of its inputs. Placement legalized at 4.7 um of
average displacement and +2% HPWL, and the placed database met setup
(+0.06 ns, placement estimates). The clock tree stage ended at setup +0.07 ns
and hold +0.10 ns. Global route took 139 s (R43: 267 s) and detailed route
1,161 s (R43: 3,463 s). Routed, setup read -0.015 ns (R43: -2.065 ns), and
after the ECO +0.022 ns, hold +0.019 ns (flow's figures), with no open net
and no router marker. Islands 4 and 5 stood 6.0 and 5.4 um from plan.

`make signoff-top SIGNOFF_RUN_FLAGS=--record SIGNOFF_JOBS=12`, after the
top's views had been committed (41f9c76), printed:

::

    OPEN  mutants      1 of 2 items passed, 552 s
    PASS  lvs          11 of 11 items passed, 579 s
    PASS  drc          3 of 3 items passed, 2740 s
    SIGNOFF OPEN gadwall (not signed off): 30 passed; open: mutants; not applicable: frozen, faults, record

with setup +0.0221 ns (slow corner, func), hold +0.0186 ns (fast corner),
432.28 mW at full load, IR drop 0.315%, cell area 366,614 um2 and 10,274
synthesized cells. The mutant draw caught 24 of 30 against 26 (three more
proved equivalent by sign-off's prover) and 18 of 20 in control logic; its
survivors are listed in signoff/pending.

The project's own checks on R45 gave:

- top-trunk-final: FAIL on one target. Block skew over flops and SRAM clock
  pins read 0.834 ns against 0.8 ns, from 3.973 ns at
  u_channel0/u_merge/u_bank1/u_macro/A_CLK to 4.808 ns at
  u_register_file/axi_rdata[16] (clk_cfg). Over flops alone it read
  0.665 ns. The partition's skew over flops and banks read 0.470 ns (0.370 ns
  over flops, banks at 1.977 to 2.122 ns of insertion, 0.071 to 0.209 ns
  ahead of the flops' median), clk_mem skew over flops and the FIFO SRAMs'
  A_CLK 0.387 ns (0.294 ns over flops), and the regional gates 1.555 to
  1.686 ns, all at the slow corner.
- flat-timing: FAIL at the fast corner, hold -0.027 ns at one endpoint,
  smp_ch3_data[92] to u_channel3/u_network/group_suffix_d[176]. The input
  is referenced to a packer flop, which its clock reaches 0.23 ns before the
  partition's flop, and flat timing derates the partition's internal clock
  path, which the views leave out. The next worst hold endpoint read
  +0.0186 ns, as in sign-off.
- idle-power: FAIL without a figure. sta's VCD reader stopped on a real
  variable of the kit's SRAM model with a fractional value ("Error: stoll").
  scripts/idle_power.sh now drops the 40 real variables from each window's
  VCD before sta reads it.
- top-trunk-wires: 17 of the 60 trunk rule nets routed again by the ECO.
- top-final-check and the island check passed.

6 R46: a trial of the top's leaves aimed ahead of the partitions
=================================================================

The block skew miss comes from where the trunk aims the top's leaves: at
the partitions' flops as the view's clock tree path arcs give them, which
are derated and leave out the banks, so the top's flops stood about 0.17 ns
behind the middle of the partitions' flops and banks. A working-tree build
from R45's placement aimed the top's clk_smp and clk_cfg leaves 0.17 ns
earlier. Block skew then read 0.773 ns, but the regional gates, which the
root chain trims to 1.60 ns in steps of 0.11 ns, landed at 1.475 to
1.476 ns, below their 1.5 ns window. By reasoning, not measured on R46,
the input hold miss of section 5 would have grown worse too, since its
input delay is referenced to a top flop, which the change clocks earlier. Its detailed
route left one Metal5 short for the ECO to mend. The trial was not taken
into the release: both figures would have to be met together, which needs
the gates aimed later as well, a new build of the top from its clock tree,
and a new sign-off, more than this release's time allowed.

7 R47: the release's top
========================

5fdb38e adds an ECO session after eco_opens.tcl (flow/gadwall/eco_flat_hold.tcl)
that puts the delay cells named in flow/gadwall/flat_hold.txt in front of
partition pins, and drops the SRAM model's real variables from the idle
power VCDs. `make top-final` ran the top's ECO stage again from R45's routed
database, which gave R45's figures (setup +0.022 ns, hold +0.019 ns, no open
net, no marker), and then the new session: flat_hold_1, a
sg13g2_dlygate4sd1_1 after input3244 at (4714.56, 1954.26) um, in front of
u_channel3/smp_data[92], with no marker and no open net. At the fast corner
it adds 0.091 ns; the pin keeps 3.11 ns of setup at the slow corner.

`make signoff-top SIGNOFF_RUN_FLAGS=--record SIGNOFF_JOBS=12` with the views
of 5fdb38e printed:

::

    PASS  routing      6 of 6 items passed, 215 s
    PASS  lvs          11 of 11 items passed, 629 s
    OPEN  mutants      1 of 2 items passed, 647 s
    PASS  drc          3 of 3 items passed, 2499 s
    SIGNOFF OPEN gadwall (not signed off): 30 passed; open: mutants; not applicable: frozen, faults, record

with setup +0.0221 ns, hold +0.0186 ns, 432.28 mW, IR drop 0.315%, cell
area 366,629 um2 and the mutant draw of R45. The checkout held local
changes in README.md and signoff/pending, committed after the run
unchanged. The own checks gave:

========================== ====================================================
Check                      Result
========================== ====================================================
top-final-check            pass, islands within plan, worst flop 220.91 um
top-trunk-final            FAIL: block skew 0.834 ns against 0.8 ns, the other
                           targets met (figures as R45's)
top-trunk-wires            17 of 60 rule nets routed again by the ECO
flat-timing                pass: setup +0.0221 ns, hold +0.0186 ns, no
                           violating endpoint in either mode
idle-power                 pass: 13.37% (41.55 of 310.87 mW)
scan-shift-top             51 passed, 0 failed, bad inputs caught
four-state-netlist         8 passed, 0 failed
gate-enables               pass
========================== ====================================================

The top's views, its manifest (R47) and its rows of runs/signoff.csv are
R47's. runs/top_place.png, top_route.png and channel_route.png are drawn from
R47's and R44's databases by make pictures.
