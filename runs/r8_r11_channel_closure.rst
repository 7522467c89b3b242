==================================================
R8 to R11: partition clock balance, ECO, sign-off
==================================================

R7 missed setup by 0.525 ns, mostly through skew: the tree builder balanced the
bank clock pins with the clock gates and left its delay buffers at the root of the
ungated register tree, and the flops behind small clock gates arrived up to
0.4 ns after those behind the large ones. These four runs rebuilt the partition's
clock tree, repair and closure.

R8 takes the bank clock pins off the net before the tree and, once it is built,
moves each clock gate whose flops miss the flops' median by more than 0.04 ns to
a tap of the ungated tree that arrives earlier or later by the difference. Each
bank then gets one buffer fed from the tap that clocks it 0.35 ns before the
median. On placement estimates the flops' spread fell from 0.61 to 0.30 ns, but
the routed tree, read with the flow's extraction, spread over 0.69 ns
(1.687 to 2.373 ns): the platform prices clock wires at 2.5 ohm/um whatever
layer the router takes.

R9 routes clock nets on Metal4 and Metal5 and prices them there from the tree
on, and gates each scan_out with scan_en (see below). It routed with no marker.
Its whole sign-off run failed on setup (-0.842 ns), antenna (one net at a ratio
of 402 against 200), port buffers (the ten scan_out gates met their ports
directly) and the record row, with clock skew at 0.612 ns and three clock pins
over the slew limit. The worst path runs from end_mask_e2 through buf_1 fanout
buffers of 1 ns each, which the platform's footprint rule kept from growing.

R10 balanced the gates and leaf buffers again on extracted wires before the
route repair's full reroute, with free sizing. The reroute left 72 router markers
after 53 iterations and the spread of the flops on extracted wires did not
narrow (1.93 to 2.54 ns before and after), so the run was stopped and the flow
went back to that of R9.

R11 adds an ECO stage on R9's routed database. It extracts in a session of its
own (extraction drops the router's patches from the database in memory, which
gave 214,000 markers in a first try), buffers every output port that logic
drives, repairs loads and setup with free sizing and a margin for sign-off's
extraction, repairs hold, and routes again only the changed nets and those on
the banks' pins, whose off-grid jogs the router cannot read back (DRT-1010).

=============================== ============ ============ ========== ===========
Point                           Setup (ns)   Hold (ns)    Skew (ns)  Markers
=============================== ============ ============ ========== ===========
R7 sign-off                     -0.525       +0.048       0.75       0
R8 tree, estimates              +0.10        +0.05        0.30       -
R8 routed and repaired (flow)   -0.196       -0.006       0.69       0
R9 tree, estimates              +0.10        +0.05        0.37       -
R9 routed and repaired (flow)   -0.333       +0.040       -          0
R9 sign-off                     -0.842       +0.034       0.612      0
R10 route repair                -            -            -          72
R11 ECO, margin 0.6 (flow)      +0.301       +0.051       -          0
R11 ECO, margin 0.6, sign-off   -0.080       -            -          0
R11 ECO, margin 0.8 (flow)      +0.250       +0.050       -          0
R11 sign-off                    -0.127       +0.052       0.607      0
=============================== ============ ============ ========== ===========

"Flow" figures use the flow's extraction; sign-off's reads about 12% more
capacitance at the slow corner and put the same paths 0.4 to 0.5 ns worse. The
R11 sign-off run with the 0.6 ns margin was stopped after its timing checks,
since its new port nets had bus brackets in their names, which sign-off's
parasitics could not match to the netlist (20 nets with partial parasitics).

The R11 sign-off run (commit 46cc763, margin 0.8 ns) is SIGNOFF OPEN: 26 checks
passed, among them drc, lvs, antenna, routing, electrical, equiv, gatesim,
crossings, ir (0.065%), mutants (28 of 30, 19 of 20) and coverage (100% of lines
and branches), and two are open in signoff/pending:

- setup at the slow corner, -0.127 ns on 2 of 5,914 endpoints, from
  end_mask_e2[6] to u_network/interval_right[17]. The path ends in a nand4_1 and a
  nand3_1, the library's only sizes, which drive 67 and 81 fF and take about 1 ns
  each at sign-off, while the flow's extraction reads the path +0.25 ns. The
  launching register tree also runs 0.42 ns behind the capturing gated group.
- clock slew, 242 ps against 150 ps at the typical corner on 3 of 2,831 pins of
  one leaf net in the envelope merge.

======================= =========== =========================================
Figure (R11 sign-off)   Value       Note
======================= =========== =========================================
clock latency           2.085 ns    mean at the slow corner
clock skew              0.607 ns    all flops
port register skew      0.406 ns    limit 0.5 ns
utilization             47.70%      sign-off's placement figure
power                   30.19 mW    workload test=workload, typical corner
static IR drop          0.065%      partition budget 2.0%
======================= =========== =========================================

A margin of 0.8 ns left the worst path worse than 0.6 ns did (-0.127 against
-0.080 ns), since repair chose other cells on the same paths. Buffering the two
gates' outputs, or moving the capturing group's clock gate to a later tap on
extracted wires, is the fix for the next pass. channel_route.png is the routed
partition of R11.
