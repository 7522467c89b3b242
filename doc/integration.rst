===============================
Gadwall-PDD integration notes
===============================

Gadwall-PDD is the four-channel peak-detect and envelope decimator of the
acquisition ASIC. It is placed as one hard macro, gadwall, built in IHP SG13G2
for a 137.5 MHz clk_smp. Inside it, four copies of the hardened channel
partition gadwall_channel stand in a row along the north edge, the stream FIFO
and the memory-writer port fill the west region, and the clock trunk, sequencer,
register file, packer and read-back corridor lie in the south strip. Functions,
registers and data formats are given in the Gadwall-PDD interface specification
and the Gadwall-PDD specification, and are repeated here only where the
integration depends on them.

1 Status
========

Every measured figure in this document names the run that made it. The state
of each level at its last whole sign-off runs is listed below.

=============== === ============== ============================= ============================== ==========================
Level           Run Commit         Verdict                       Checks passed                  Build
=============== === ============== ============================= ============================== ==========================
gadwall_channel R44 0c3de88        SIGNOFF PASS                  30                             make signoff-channel,
                                                                                                release 1.3
gadwall         R56 b1b869f        SIGNOFF OPEN: mutants         30                             make signoff-top, release
                                                                                                1.3.1 with the antenna
                                                                                                guards
gadwall_channel R56 d9176e5        SIGNOFF PASS                  30                             make signoff-channel on
                                                                                                R44's rebuilt partition
gadwall         R52 d789504        SIGNOFF OPEN: mutants         30                             make signoff-top, the
                                                                                                first layout of release
                                                                                                1.3.1
gadwall         R47 5fdb38e        SIGNOFF OPEN: mutants         30                             make signoff-top on the
                                                                                                build of R45 with the flat
                                                                                                hold cell, release 1.3
gadwall         R45 41f9c76        SIGNOFF OPEN: mutants         30                             make signoff-top, release
                                                                                                1.3 before the flat hold
                                                                                                cell
gadwall_channel R40 48d4263        SIGNOFF PASS                  30                             make signoff on R36's
                                                                                                release 1.2 stages
gadwall         R40 48d4263        SIGNOFF OPEN: mutants         30                             the same run, release 1.2
gadwall_eco     R40 48d4263        SIGNOFF OPEN: mutants         32                             the same run, release
                                                                                                1.2.1 (section 14)
gadwall         R37 7110396        SIGNOFF OPEN: mutants         30                             R36's build, after the
                                                                                                partition's verdict
gadwall_channel R36 4ee93eb        SIGNOFF PASS                  30                             make signoff in a clean
                                                                                                clone, release 1.2
gadwall         R36 4ee93eb        SIGNOFF FAIL: lvs, levels;    28                             the same run, release 1.2;
                                   open: mutants                                                lvs and levels ran before
                                                                                                the partition's verdict
gadwall_channel R34 69fe6df        SIGNOFF PASS                  30                             one make signoff from a
                                                                                                clean checkout, release
                                                                                                1.1
gadwall         R34 69fe6df        SIGNOFF OPEN                  30                             the same run, release
                                                                                                1.0.1's top; the only
                                                                                                open item is the mutant
                                                                                                score
gadwall_eco     R34 69fe6df        SIGNOFF OPEN                  31                             the same run, release
                                                                                                1.1's top (section
                                                                                                12.2); the only open
                                                                                                item is the mutant
                                                                                                score
=============== === ============== ============================= ============================== ==========================

Release 1.3.1 is a new layout of the top (R56) with antenna diodes at the
hardened blocks' pins, the FIFO SRAMs' clock pins and the input ports' loads
(section 3), on release 1.3's partition, which R56's session rebuilt with
R44's digests. R56 met setup (+0.0851 ns) and hold (+0.0355 ns) at 432.33 mW
and 0.315% IR drop. The strict antenna check finds no gate over the limit,
and the block skew is 0.830 ns (section 10).

Release 1.3 holds release 1.2.1's change in its sources and is a new layout
of both levels (runs/r41_r47_release_1_3.rst). R44 signed off the partition
at 0c3de88: setup +0.1085 ns, hold +0.0513 ns, 97.97 mW. R45 built the top at
747a9e8 and signed it off OPEN, with the mutant score the only open item, but
the project's own checks found block skew over flops and SRAM clock pins at
0.834 ns against 0.8 ns and one flat hold miss at the fast corner
(-0.027 ns). R47 is R45's build with a delay cell in front of that partition
input (section 10). The block skew miss stands.

R40 is the release run of release 1.2.1: make signoff from a clone of
48d4263 whose build folder held R36's release 1.2 stages, so that it signed
off release 1.2's two levels again and built and signed off the change on
the top from its synthesis (runs/r37_r39_release_1_2_1.rst; section 14).
R39, the same run from 3e6a2e8, failed only the change's faults check, on a
fault patch that no longer applied.
R36 built both levels of release 1.2 from synthesis in a clean clone with an
empty build folder, and ran make signoff from 4ee93eb there
(runs/r35_r36_release_1_2.rst). Release 1.2 holds the record interrupt in its RTL
(section 12) and spare islands at both levels (section 13), so both levels
are new layouts. The partition met setup (+0.097 ns) and
hold (+0.048 ns). The top met setup (+0.074 ns)
and hold (+0.035 ns), with block skew 0.738 ns (trunk report), and IR drop
0.31% at full load, computed without the partitions' power because the top's
run went beside the partition's (R35's run, after the partition's, read
0.306% at 426.25 mW). The top's lvs and levels failed for the same reason.

Figures below that name R25, R31 or R34 are those of release 1.1's build and
describe the layouts of releases 1.0 to 1.1. R34 built both levels and the
record interrupt ECO on the routed top by one `make signoff` from a clean
checkout of 69fe6df, with an empty build folder, and closed with
`signoff: 19 passed, 0 failed`. Its partition and release top were release
1.0.1's (4d3d321, run R31) byte for byte, whose design is that of release 1.0
(9c280ee, run R25). The top's database was R25's, and the partition differed
from R25's only in the routing of its ECO, which runs in a fixed folder with a
fixed environment (section 10). The partition met setup (+0.066 ns) and hold
(+0.050 ns) at every corner and mode. The top's sign-off run met setup
(+0.105 ns) and hold (+0.023 ns) at every corner and mode, with drc, lvs and
routing clean, the worst clock pin at 114 ps and IR drop 0.30%, and the ECO's
met setup (+0.107 ns) and hold (+0.023 ns) with the same figures otherwise.

2 Outline
=========

The block is a rectangle on the chip's abutment grid of 30.24 um. Its outline
is listed below, in orientation R0 with the origin at the lower-left corner.

========================== ================================================
Item                       Value
========================== ================================================
outline                    5292.00 x 1965.60 um (175 x 65 units of 30.24 um)
core                       (4.80, 3.78) to (5287.20, 1961.82) um
partitions                 four of 1003.68 x 1606.50 um at y = 340.20 um, x
                           = 1100.16, 2144.16, 3188.16 and 4232.16 um
FIFO SRAMs                 four, in a column at x = 206.40 um from y = 124.74
                           to 802.25 um
read-back corridor         south edge, y = 3.78 to 124.74 um, full width
signal routing layers      Metal2 to TopMetal2, over the whole outline
supply layers              Metal1, Metal5, TopMetal1 and TopMetal2
========================== ================================================

The top routes signals and supply straps on every layer up to TopMetal2, which
is the kit's top metal. No net of the chip may cross the block. The TopMetal2
spacing check found nothing on the GDS of R25 (partition and top).

3 Pins
======

Every signal pin is a 0.40 x 0.84 um rectangle whose long side is normal to the
edge, with its centre 0.42 um inside the outline. The pins of each interface are
listed below. The table is generated from the routed DEF of R25 by
scripts/pin_table.py, which first holds every pin to the floorplan's plan and
fails on any difference.

.. Generated by scripts/pin_table.py from build/gadwall/results/ihp-sg13g2/gadwall/base/6_final.def and its plan; edit the script, not the table.

=================== ============================== ===== ============== ====================== ====
Interface           Ports                          Edge  Layer          Span (um)              Pins
=================== ============================== ===== ============== ====================== ====
samples, channel 0  smp_ch0_data, smp_ch0_valid    north Metal4         x 1,115.04 to 2,088.96 193
samples, channel 1  smp_ch1_data, smp_ch1_valid    north Metal4         x 2,159.04 to 3,132.96 193
samples, channel 2  smp_ch2_data, smp_ch2_valid    north Metal4         x 3,203.04 to 4,176.96 193
samples, channel 3  smp_ch3_data, smp_ch3_valid    north Metal4         x 4,247.04 to 5,220.96 193
trigger marker      smp_trig_valid, smp_trig_lane  north Metal4         x 3,162.24 to 3,173.76 5
sample clock        clk_smp                        north Metal4         x 3,168.00             1
sample reset        rst_smp_n                      north Metal4         x 3,166.08             1
memory writer       mem_data, mem_valid, mem_ready west  Metal3         y 131.88 to 348.60     130
memory clock        clk_mem                        west  Metal3         y 130.20               1
memory reset        rst_mem_n                      west  Metal3         y 128.52               1
read-back input     rb_in                          west  Metal3, Metal5 y 11.34 to 125.16      272
read-back output    rb_out                         east  Metal3, Metal5 y 11.34 to 125.16      272
register interface  axi_*                          south Metal4         x 3,071.04 to 3,172.80 107
configuration clock clk_cfg                        south Metal4         x 3,070.08             1
configuration reset rst_cfg_n                      south Metal4         x 3,069.12             1
test controls       test_mode, scan_en             south Metal4         x 3,173.76 to 3,174.72 2
scan inputs         scan_in                        south Metal4         x 3,175.68 to 3,220.80 48
scan outputs        scan_out                       south Metal4         x 3,221.76 to 3,266.88 48
=================== ============================== ===== ============== ====================== ====

Each sample bit lies straight above the partition pin that it feeds. The bits
of a channel run from bit 0 (lane 0) in the west to bit 191 in the east, with
smp_chK_valid in the middle of the span. Above channel 1-2 the north pins follow
each other at 1.92 um in the order smp_trig_lane[3], smp_trig_lane[2],
rst_smp_n, clk_smp, smp_trig_valid, smp_trig_lane[1] and smp_trig_lane[0].

On the west edge the memory-writer pins are 1.68 um apart, from rst_mem_n at the
bottom through clk_mem, mem_ready and mem_valid to mem_data[0] at y = 135.24 um
and mem_data[127] at y = 348.60 um. The read-back bus takes every horizontal
track (0.42 um) from bit 0 at y = 11.34 um, with even bits on Metal3 and odd bits
on Metal5. rb_out[n] stands on the east edge at the height of rb_in[n], so that
the chip's read-back bus continues straight through.

The south pins are 0.96 um apart, from west to east: rst_cfg_n, clk_cfg, the AXI
write address, write data, write response, read address and read data groups,
axi_irq, test_mode, scan_en, scan_in[0] to scan_in[47] and scan_out[0] to
scan_out[47].

Inside the block, every gate that an input port drives from more than 20 um
away has an antenna diode on its net, beside it where a site is free. The
read-back inputs' hold cells are packed into the south-west corner, and 155
of their diodes lie 61 to 185 um away (R56). Seven read-back nets whose gates
lie within 80 um of their ports have none, because the ECO removed their far
diodes (Gadwall-PDD specification, section 13). A gate within 20 um of its port has none,
so the chip's wire into such a port must be protected by the chip's own
diode or layer order. The output ports are driven by standard cells inside
the block.

4 Clocks
========

4.1 Clock ports
---------------

The three clock ports are listed below.

======= =========== ============= =====================================================
Port    Period (ns) Edge          Relation
======= =========== ============= =====================================================
clk_smp 7.2727      north, x =    sample clock divided by 16
                    3168.00 um
clk_cfg 14.5454     south, x =    clk_smp divided by 2, rising edges aligned at the ports
                    3070.08 um
clk_mem 8.0         west, y =     asynchronous to both
                    130.20 um
======= =========== ============= =====================================================

clk_smp runs down channel 1-2 on a TopMetal1 spine to the trunk root in the south
strip. Five regional gates there feed the four partitions and the packer with the
FIFO write side. clk_mem feeds a west cluster (FIFO read side, memory-writer port
and read-back stage 1) and an east cluster (read-back stage 2).

4.2 Insertion delay
-------------------

The port budgets of section 5 count from the mean clock arrival at the block's
port registers, so a neighbour that exchanges data with the block balances its
own registers to that mean. The latest leaf bounds the late side. The figures
are listed below. The mean arrival is sign-off's of R25, and the other
columns come from the trunk report of R25 on the routed top with its extracted
wires.

======= ======= ======================= =============== ==============================
Clock   Corner  Mean at port registers  Latest leaf     Other points of the trunk
                (ns, R25)               (ns, R25)       report (ns, R25)
======= ======= ======================= =============== ==============================
clk_smp slow    4.385                   4.973 (top),    partition clock ports 2.101 to
                                        4.789           2.138
                                        (partitions)
clk_smp typical 2.729                   not measured    not measured
clk_smp fast    1.799                   2.091 (top),    partition clock ports 0.829 to
                                        2.143           0.886
                                        (partitions)
clk_cfg slow    4.375                   not reported    inside the clk_smp skew across
                                                        the block
clk_cfg typical 2.707                   not measured    not measured
clk_cfg fast    1.821                   not reported    inside the clk_smp skew across
                                                        the block
clk_mem slow    1.831                   2.066           cluster means 1.833 (west) and
                                                        1.827 (east)
clk_mem typical 1.160                   not measured    not measured
clk_mem fast    0.789                   0.891           cluster means 0.777 (west) and
                                                        0.830 (east)
======= ======= ======================= =============== ==============================

The corners are the kit's slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
(1.32 V, -40 C) corners. The latest leaf includes the 5% late derate. The trunk
report does not run at the typical corner. It measures clk_cfg only as part of
the clk_smp skew across the block, which is 0.785 ns at the slow corner and
0.459 ns at the fast one. The partition's flops lie 2.42 ns behind its clock
port at the slow corner (the view's clock tree path arcs of R22 and R25), and
the regional gates are aimed at 1.60 ns, so the latest top leaf is 0.127 ns
inside the 5.1 ns limit.

4.3 clk_cfg and clk_smp
-----------------------

clk_cfg must come from the same source as clk_smp, at half its frequency, with
every rising edge of clk_cfg at the port aligned with a rising edge of clk_smp.
Paths between the two are timed in both directions with no exception and no
synchronizer, and the block balances its clk_cfg tree into the clk_smp window
(means of 4.375 and 4.385 ns at the slow corner in R25, so clk_cfg lands
0.010 ns earlier). The specification has the edges aligned at the ports, and the
constraints time them with no offset. An offset at the ports comes straight out
of the margins between the domains. A clk_cfg edge later than the clk_smp edge
adds to the block's own offset and eats the hold margin of the clk_smp to
clk_cfg paths, among them the sequencer's event flags into the register file.

clk_mem has no required phase. Its crossings are two-stage synchronizers or FIFO
words qualified by synchronized Gray pointers, bounded to 7.0 ns without clock
latency.

5 Port budgets
==============

The budgets below are those of the sign-off constraints of R25. Each counts from
the mean arrival of its clock at the port registers (section 4.2). An input
budget is the time after that edge by which the neighbour's data reaches the
pin. An output budget is the time before the next edge that the neighbour keeps
for its own wire and setup. Minimum delays are 0 ns everywhere, so a neighbour
may change an input at the edge, and any hold time that a receiving register
needs beyond the edge must come from the neighbour's own path.

============================= ======= ============ ============ =========================
Ports                         Clock   Input max    Output max   Mode
                                      (ns)         (ns)
============================= ======= ============ ============ =========================
smp_*                         clk_smp 3.3          -            func
mem_ready                     clk_mem 3.6          -            func
mem_data, mem_valid           clk_mem -            3.6          func
rb_in                         clk_mem 4.0          -            func
rb_out                        clk_mem -            4.0          func
axi_*                         clk_cfg 5.8          5.8          func
scan_in[42:0], scan_out[42:0] clk_smp 1.0          1.0          func, a bound so that the
                                                                chains stay constrained
scan_in[43], scan_out[43]     clk_cfg 1.0          1.0          func, as above
scan_in[47:44],               clk_mem 1.0          1.0          func, as above
scan_out[47:44]
every port                    its own 10.0         10.0         shift, all clocks at
                              clock                             40 ns
============================= ======= ============ ============ =========================

Every input, clock ports included, is taken as driven by a sg13g2_buf_4, and
every output as loaded with 10 fF. A chip net heavier than 10 fF needs a
buffer beside the pin. Setup uncertainty is 0.218 ns on clk_smp, 0.436 ns on
clk_cfg and 0.240 ns on clk_mem, hold uncertainty 0.050 ns, and 5% derates apply
early and late on cells and nets.

The resets have no port budget. Each raw reset reaches only the two flops of its
own synchronizer and is bounded to 7.0 ns without clock latency, with no hold
check. test_mode and scan_en are held by case analysis, at 0 in the func mode
and at 1 in the shift mode.

Every port path meets its budget in R25, because the top's setup and hold are
met at every corner and mode (least slacks +0.105 ns and +0.023 ns over all
endpoints). The reports of R25 do not list the port paths on their own; in R17,
on the same constraints, the output paths had a least setup slack of +2.040 ns
(rb_out[254], slow corner) and a least hold slack of +0.135 ns (mem_data[14],
fast corner).

6 Power
=======

6.1 Supply pins
---------------

The block's supply pins are horizontal TopMetal2 straps across its whole width,
each with a 2.00 x 3.00 um shape at both ends. They are listed below. The table
is generated from the routed DEF of R25 by the same script, which holds the
straps' width and pitch to the plan.

.. Generated by scripts/pin_table.py from build/gadwall/results/ihp-sg13g2/gadwall/base/6_final.def.

=== ====== ========= ====== ========== ========== ===================
Pin Use    Layer     Straps Width (um) Pitch (um) Centres (um)
=== ====== ========= ====== ========== ========== ===================
VDD power  TopMetal2 26     3.00       75.60      y 65.51 to 1,955.51
VSS ground TopMetal2 26     3.00       75.60      y 60.01 to 1,950.01
=== ====== ========= ====== ========== ========== ===================

Each VSS strap lies 5.50 um below a VDD strap. Because TopMetal2 is the kit's
top metal and the block uses it over its whole area, the chip's grid can meet
the straps only at their ends on the west and east edges. The straps are 3.00 um wide,
below the 5 um at which the kit's wide-metal spacing rule TM2.bR applies. A chip
strap wider than 5 um that runs beside them for more than 50 um must keep 5 um
from them.

6.2 Grid
--------

The layers of the grid inside the block are listed below.

=============== ========================= ===============================================
Level           Layer                     Use
=============== ========================= ===============================================
gadwall         TopMetal2                 straps 3.00 um wide at 75.60 um, the supply pins
gadwall         TopMetal1                 straps 2.20 um wide at 75.60 um
gadwall         Metal5                    straps 2.00 um wide at 15.12 um over the FIFO
                                          SRAMs, across their Metal4 supply pins
gadwall         Metal1                    standard-cell rails
gadwall_channel TopMetal1                 straps that are the partition's supply pins,
                                          joined to the block's TopMetal2
gadwall_channel Metal5, Metal1            straps over the logic and SRAMs, and rails
=============== ========================= ===============================================

6.3 Static IR drop and power
----------------------------

The static IR-drop limit is 3% of the supply per rail, counted from the block's
supply pins. It is shared as listed below, because the drops of the two levels
add.

=============== ====== ================================================ ========
Level           Share  Measured                                         Run
=============== ====== ================================================ ========
gadwall_channel 2.0%   0.111%                    at full load           R36
gadwall         1.0%   0.22% on VSS,                  R36
                       0.31% on VDD, at full load
gadwall_channel 2.0%   0.057%, over the whole workload run              R22, R25
gadwall         1.0%   0.23% on VSS (2.78 mV), 0.30% on VDD, over the   R25
                       whole workload run
=============== ====== ================================================ ========

From release 1.2 on, sign-off computes the power and the IR drop of both levels
over the workload run's full-load window (R = 4, every channel enabled), which
the bench marks with the figures full_start_ns and full_end_ns. The top takes
each partition instance's power from the partition's own full-load figure. In
R36 sign-off's power at the typical corner was 96.41 mW for
the partition. The top's figure comes with the end of its run.

Up to release 1.1 the drop was computed at the workload's mean power over the
whole run, idle window included: 166.37 mW at the typical corner in R25, while
the full-load window draws 424.00 mW. Scaled to full load, the top's drop of
R25 comes to about 0.77%, or 0.95% if the worst node draws mostly from the
partitions (Gadwall-PDD design review, section 4).

Sign-off feeds each rail over the whole of its pins, that is, along every
TopMetal2 strap. The drop along the straps from the chip's feed points is
therefore not in these figures (section 10).

The power of the workload's windows at the typical corner, from the idle-power
check, is listed below.

========================================= ====== ============================ ============================ =======================
Window                                    Run    Total (mW)                   Standard cells (mW)          SRAMs (mW)
========================================= ====== ============================ ============================ =======================
full load at R = 4                        R36    430.03                       304.64                       125.39
idle, all five regional gates off         R36    42.03                        42.02                        below 0.01
full load at R = 4                        R25    424.00                       298.61                       125.39
idle, all five regional gates off         R25    41.94                        41.94                        below 0.01
========================================= ====== ============================ ============================ =======================

The idle standard-cell power is 13.79% of full load in R36,
against the specification's 15%. It was 14.04% in R25, with the top's clock
tree of sg13g2_buf_4 and sg13g2_buf_8, and 15.42% in R23, with a tree of
sg13g2_buf_16.

7 Resets
========

The block has one active-low reset for each clock. Each is asserted
asynchronously and released inside the block through a two-stage synchronizer
on its own clock. The minimum length and the effect of each reset asserted alone
are listed below, after the Gadwall-PDD interface specification, section 1.

========= ===================== =================================================================
Reset     Minimum length        Effect when asserted alone
========= ===================== =================================================================
rst_smp_n 16 clk_cfg cycles     sequencer, partitions, packer and FIFO write side cleared. A run
          (232.7 ns)            or read-back ends without its done interrupt. The FIFO read side
                                is flushed. The read side keeps delivering until the flush
                                request reaches it, so up to four words, in order, can still be
                                taken at mem_data after rst_smp_n is asserted. The word offered
                                when the request arrives stays until mem_ready takes it, and the
                                words behind it are flushed. Samples are ignored until the flush
                                handshake completes. A CONTROL write is held, with axi_bvalid
                                low, until the sequencer has left reset.
rst_cfg_n 16 clk_cfg cycles     register file cleared and AXI transactions dropped. The AXI
                                outputs and axi_irq are low from the assertion. The sequencer
                                takes it as ABORT, whose done event is lost. Envelope, FIFO and
                                read-back bus are untouched.
rst_mem_n 16 clk_cfg cycles     FIFO read side, memory-writer port and both read-back stages
                                cleared, mem_valid and rb_out low. The FIFO write side is
                                flushed. A stream stops for the rest of the run
                                (STREAM_FLUSHED), and a read-back stops (READBACK_FLUSHED).
========= ===================== =================================================================

The minimum lengths cover the synchronizers, the flush handshake between the
FIFO sides and the regional gates turning on, so all three clocks must run while
a reset is asserted. The block needs no reset order. Resets asserted together,
in any order and overlap, leave it in the state of all of them, and a reset
changes an output of another domain only on that domain's clock edge. mem_valid
and mem_data change only on clk_mem edges. rb_out is zero on the first four
clk_mem edges after rst_mem_n rises at the port and equals rb_in of two edges
earlier from the fifth. An AXI request raised during rst_cfg_n, or in the first
clk_cfg cycle after it rises, is held off for at most three cycles after the
rise.

The four-state run checked 8 assertion and release orders (together at the
minimum length, the six orders of release, and staggered assertion) on the RTL
in CI and on the routed netlists of R25, with no unknown control output. The
recovery and removal checks of R25 pass, with +3.105 ns (slow corner) and
+0.386 ns (fast corner) at their worst corners.

8 Test
======

test_mode is 1 in every test mode. It forces the five regional gates on, and makes
each reset and flush-request synchronizer pass its reset port straight through,
so that a shifted zero cannot clear a domain (Gadwall-PDD design review, DR-6).
scan_en selects the scan input of every scan flop and opens the AND gate in front
of each scan_out port, which therefore reads low whenever scan_en is 0.

A shift is applied as follows:

1. Hold rst_smp_n, rst_cfg_n and rst_mem_n high.
2. Set test_mode and scan_en to 1.
3. Run clk_smp, clk_cfg and clk_mem at 25 MHz, in phase.
4. Drive scan_in and sample scan_out within the 10 ns tester budgets of section 5.

The longest chain holds 311 flops, so 311 shift clocks load every chain. Only
shift is signed off, and no capture timing has been analysed. The chains of the
routed netlists of R25 are listed below.

==================== ========== ======= ================ ============
Ports (k = 0 to 3)   Owner      Clock   Chains           Flops each
==================== ========== ======= ================ ============
scan_in[10k+8:10k]   u_channelK clk_smp 9 per partition  284
scan_in[10k+9]       u_channelK clk_smp 1 per partition  275
scan_in[42:40]       top        clk_smp 3                308
scan_in[43]          top        clk_cfg 1                162
scan_in[47:44]       top        clk_mem 4                310, 311, 310
                                                         and 311
==================== ========== ======= ================ ============

Each chain stays in one clock domain and needs no lockup latch. scan_out carries
the same bit numbers as scan_in. The 48 chains hold 13,652 flops, every flop of
the block, and the scan shift simulation of R25 passes each of them with all 50
synchronizer stages holding zero after the zero run.

In release 1.2 the spare flops (section 13) and the record interrupt's three
flops join these chains. R36's chains hold 13,855 (2,379 at the top, 48 of them spares, and 11,476 in the partitions, 152 of them spares) flops,
the longest 318 flops, on scan_in[45] and scan_in[47], and its scan shift simulation gives
51 passed, 0 failed, with every one of the 13,855 scan flops in a measured chain and all 50 synchronizer stages holding zero.

9 Streaming and read-back as software sees them
===============================================

9.1 Run
-------

Software writes RATIO, RECORD_LENGTH, RECORD_COUNT and CONFIG, then RUN_START.
The sequencer copies them at the start, so writes during a run take effect at
the next start. The block sets up for three clk_smp cycles after RUN_START is
decided, or longer while the flush handshake of a reset is open. With
CLEAR_ON_START set, the envelope of the enabled channels is then cleared in 256
clk_smp cycles and the block is armed 16 cycles later, otherwise at the end of
the setup. Each record starts at the first trigger in a valid clock, closes
RECORD_LENGTH intervals of R samples, and is followed by a hold-off of 4 cycles.
RUN_DONE is raised after the last record, once the pipeline and the packer's
last word have drained. STATUS shows RUN_ACTIVE, READBACK_ACTIVE and ARMED, and
RECORDS_DONE and STREAM_WORDS count the current or last run.

9.2 Stream
----------

Pairs are streamed when STREAM_ENABLE is set and R is 16 or more. The enabled
channels' pairs of each clock are appended in channel order to a bit stream,
which is cut into 128-bit words from bit 0. Every run's stream starts on a new
word. When the run ends, by its last record or by ABORT, a partial last word is
padded with zeros above its last pair and written. A run of P pairs per channel
with C channels enabled therefore writes ceil(24 P C / 128) words, and
STREAM_WORDS counts them, the padded word included.

At R = 16 with four channels the block writes 0.75 words per clk_smp cycle, so
the memory writer must hold mem_ready high on at least 82.5% of clk_mem cycles on
average. While mem_ready is low, the block holds up to 260 words, 256 in the FIFO
and four in its output stage, which is 2.52 us at full rate. The stream test of
the bench delivered 1,000 pairs per channel per thousand cycles in R25, with
mem_ready high on about 90% of cycles.

9.3 Overflow and flush
----------------------

The stream carries no channel or bucket tag, so it stops at the first lost word.
The events are listed below.

=============================== ================ ======================================================
Event                           Flag             Outcome
=============================== ================ ======================================================
stream word meets a full FIFO   STREAM_OVERFLOW  the word is dropped and no later stream word of the
                                                 run is written, the pad word included
rst_mem_n during a streaming    STREAM_FLUSHED   the FIFO is flushed and the stream stops in the same
run                                              way, whether or not it had already stopped
rst_mem_n during a read-back    READBACK_FLUSHED the read-back stops and READBACK_DONE is raised
enabled valids differ in a      VALID_MISMATCH   the clock is skipped
clock of a run
=============================== ================ ======================================================

After a stop, STREAM_WORDS holds the number of words written before it, and every
one of them is correct. The envelope is folded to the end of the run in every
case. The ERROR bits are sticky and cleared by writing 1, and IRQ_STATUS.ERROR is
raised on every error event.

9.4 Read-back
-------------

READBACK_START, while no run or read-back is active, returns buckets 0 to
RECORD_LENGTH - 1 of every enabled channel through mem_data. The 32-bit bucket
words are packed in bucket order, and in channel order within a bucket, four to
a 128-bit word. A read-back always starts on a new word, after any stream word
of the run, and a partial last word is padded with zeros. It is paced by free
space in the FIFO and loses no word whatever mem_ready does, and it ends with
READBACK_DONE. The specification estimates about 1,130 clk_smp cycles for 1,024
words with mem_ready held high.

A read-back leaves the envelope unchanged. If rst_mem_n stops it, or ABORT does,
software restarts it with READBACK_START and reads from bucket 0 again.

10 Known misses and weaknesses
==============================

The misses that stand in the release build are listed below. They are open in
the project's pending list with their causes.

=============================== ================== ==================================================
Item                            Limit              Figure
=============================== ================== ==================================================
mutants caught at the top       26 of 30           24 of 30 (R45, R47, R56): five survivors
                                                   that change nothing at the block's ports, and
                                                   write_e9 left uncleared by rst_smp_n, which the
                                                   interface specification allows; 25 of 30 in R36
clk_smp skew across the block,  0.8 ns             0.830 ns (R56), 0.698 ns over flops alone; 0.834 ns (R45, R47);
flops and SRAM clock pins                          a trial that aimed the top's leaves 0.17 ns earlier
                                                   read 0.773 ns with the regional gates below their
                                                   window (R46)
mutants caught, release 1.2.1   26 of 30           25 of 30 (R39, R40), the same five survivors
trunk rule nets under their     60 of 60           not measured in full in release 1.3 (section
rule                                               below); 2 of 60 in releases 1.0 to 1.2.1, the
                                                   other 58 at the default width
=============================== ================== ==================================================

Four of the five surviving mutants that change nothing at the block's ports
are shown so by the formal proofs in CI, and sign-off's own prover does not
settle them. The fifth, bank 2's B_CLK on the inverted clock, is shown so by
the bank_clock proof on the condition that no read meets a write of its row on
one edge, which the merge's port_collision assertion checks in every bench run
and no proof covers.

The block skew miss comes from the trunk's aim: the top's leaves are aimed at
the partitions' flops as the views' derated arcs give them, without the
banks, which lead the partition's flops by up to 0.209 ns. The latest sinks
are FIFO SRAM 3's B_CLK (4.806 ns at the slow corner, R56) and the packer's
accumulator flops (4.801 ns). Two trial builds of the top, not taken, are recorded in
runs/r48_r50_trunk_trial.rst: with a tap for each run of the ungated flops,
R50 read 0.532 ns on the tree's placement estimate and 0.843 ns routed, where
the packer branch arrived 0.25 to 0.37 ns later than its estimate, so the
chains need trimming on the routed wires.

Idle power, a miss in R23 (15.42%), passes in R25 at 14.04% with the top's tree
of sg13g2_buf_4 and sg13g2_buf_8. The skew inside the partition, a miss in R17
(0.654 ns), passes in R22 and R25 at 0.418 ns, with the partition's tree built
for the slew limit from the start.

The further weaknesses below bear on the integration.

- The top's delay chains are trimmed at the slow corner only. At the fast corner
  the regional gates see clk_smp at 0.587 to 0.639 ns in the trunk report of
  R25, below the window of 1.5 to 2.0 ns that is set for the slow corner.
- The partition clock ports carry no slew limit. The trunk report of R25 reads
  0.385 ns on the worst of them (u_channel3) at the slow corner.
- Block skew is 0.785 ns against the 0.8 ns limit, the top's hold +0.023 ns at
  the fast corner and its clk_smp port register skew 0.432 ns against 0.5 ns
  (R25): the tree of sg13g2_buf_4 and sg13g2_buf_8 spreads the leaves more
  than the earlier tree of sg13g2_buf_16 (block skew 0.607 ns in R23).
- The partition's ECO repeats because its sessions run in a fixed folder with
  a fixed environment. Before that, builds of the same routed database at
  other paths gave other ECO databases (setup from -0.017 ns in R28 to
  +0.066 ns at the slow corner in func mode), whose Liberty views differ by up
  to 0.11 ns in some port hold and setup arcs. The session's environment still
  holds the variables that the project's make files export, so a change to one
  of their values can give another partition, as can another version of
  openroad.
- The top's timing ECO takes the rules off the trunk's 60 rule nets before it
  routes, and its detailed route writes every wire back at the default
  width, also where the points stay. The rule check of release 1.2.1
  (make eco-trunk-rules) finds 58 of the 60 nets without any length under
  their rule on the final tops of releases 1.0.1 (whose top database is
  release 1.0's), 1.1, 1.2 and 1.2.1; the other two had none in the first
  routing either. The trunk wire compare, which looks at the
  points only, gave 10 of 60 (release 1.1) and 16 of 60 (release 1.2). In R25
  clk_packer alone lost 53 ps of slew at its buffers, 26 ps of insertion and
  60 fF of coupling at the slow corner. Three attempts to keep or restore the
  rule failed: routing the nets again under their rules on the whole database
  (longer clk_packer, block skew broken), holding them during the ECO (a
  Metal2 spacing marker, 0.117 ns less setup) and, in release 1.2.1, routing
  the 60 alone under their rules with every other net held (13 router
  markers, 12 on clk_mem_trunk over the FIFO SRAMs' supply pins).
- The bench races a start against the end of a run on both clk_smp phases,
  but a read-back only where ABORT ends it, which always goes idle on the
  second edge of a clk_cfg cycle. The model raises COMMAND_IGNORED at the
  write, a cycle early, which holds because the script's accesses run one
  after another, and the drain's length in the racing cases is a constant of
  the case generator that the bench checks.
- The layer compare of two GDS does not see a shape added wholly inside
  existing geometry of the same layer and cell, since the mask is then
  unchanged, and it reports a cell's change even where other geometry hides
  it in the flat die.
- Each TopMetal2 strap is fed along its whole length in the IR-drop analysis,
  so the drop along the straps from the chip's feed points has not been
  analysed. The drop at full load is measured from release 1.2 on (section
  6.3).
- The top's ECO times the partitions through views without derate, so it
  does not see a hold miss that flat timing finds at a partition input. In
  R45 flat timing read -0.027 ns at the fast corner from smp_ch3_data[92]
  to u_channel3/u_network/group_suffix_d[176], whose input delay is
  referenced to a packer flop 0.23 ns ahead of the partition's flop. The
  ECO's last session (flow/gadwall/eco_flat_hold.tcl) puts a delay cell in
  front of each partition pin that flow/gadwall/flat_hold.txt names; the
  list is written from a flat timing run, not found by the flow.
- The rule check of release 1.2.1 (eco/trunk_rules.tcl) was not run in full
  on release 1.3's top: its net list holds release 1.2's net names, and it
  stopped at the first that release 1.3's netlist lacks, after reading six
  trunk nets off their rule. The trunk wire compare reads 17 of 60 rule nets
  routed again by the ECO (R45).
- The Liberty views carry no derate. write_timing_model leaves out the 5%
  derates of the constraint files, so a chip that times the block from the
  views must add its own (the rise entry of rst_cfg_n's setup arc reads
  -1.182 ns in release 1.1's slow view, and -0.831 ns with the derates).
- The partition's scan_en tree starts with a sg13g2_buf_1 on 200 fF at
  1.26 ns of slew in release 1.2. scan_en is timed only in shift mode, at
  40 ns, where it has about 16 ns of slack, but its setup arc in the view is
  2.2 ns later than release 1.1's (section 12.1).
- Each island's tie-low cell drives 29 inputs. OpenSTA checks no fanout on a
  constant net, so neither the flow nor sign-off limits it, and a spare taken
  off the tie net by a later change leaves the others on it.
- On a routed database repair_design sees no extracted wire (EST-0027), so
  the top's ECO fixes slew only where flow/common/slew_buffers.tcl finds a pin
  over its limit on the extracted parasitics.
- The trunk report gives no figure at the typical corner and none for clk_cfg on
  its own, so those rows of section 4.2 rest on sign-off's mean arrival alone.
- Figures that rest on the SRAMs' Liberty are estimates, because the kit gives
  only abstract views of the SRAMs.
- The record interrupt ECO of release 1.1 was not byte for byte repeatable.
  R34 gave the DEF, GDS and views of R32 and R33, but swept the same 15 cells
  in another order, because eco/netlist.tcl sorted OpenROAD's object handles,
  whose text follows where the objects lie in memory. The top's ECO scripts
  sorted the drivers that they buffer the same way. From release 1.2 every
  ECO script orders objects by name.

11 Rebuilding the views
=======================

Every view is rebuilt by make from a clean checkout. The tools are the machine's
signoff command, OpenROAD and OpenROAD-flow-scripts with the IHP SG13G2 platform
($FLOW_HOME), Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout, and
Python 3 with pytest, with the kit under $PDK_ROOT. build/ can be a link to a
folder outside the checkout.

`make signoff` does the whole rebuild of release 1.3.1 in one pass. It builds
the partition and then the top to GDS, each with its own timing ECO after
routing, writes the hand-off views of both into build/handoff/, and runs the
signoff command on the partition and then on the top. Their rebuilt check
compares the text views just written with the copies committed under
handoff/. The project's own checks of both levels follow, among them the
island check on each final layout (section 13), the trunk report on both
final layouts and the trunk wire compare on the top's, and the manifests come
last, since they give each configuration's verdict. The steps run as separate
make runs, each even when an earlier one failed, and the closing line counts
them and names the failed ones. `make handoff` writes the views and manifests
of a build that has been signed off and then copies the text views to
handoff/, which is how a changed design's views are committed.

The earlier releases are rebuilt from their own commits, each from a clean
checkout with the limits locked in it, as listed below.

======= ======= ========================================== ===========
Release Commit  Command                                    Release run
======= ======= ========================================== ===========
1.0.1   4d3d321 `make signoff` from a clean checkout       R31
1.1     69fe6df `make signoff` from a clean checkout, with R34
                release 1.1's ECO on the routed top
1.2     48d4263 `make signoff`, which builds release 1.2   R40 (R36's
                and then release 1.2.1                     databases)
1.2.1   48d4263 the same run                               R40
======= ======= ========================================== ===========

The partition runs at NUM_CORES threads (6) and the top at TOP_NUM_CORES (10).
Both are fixed in the Makefile and not read from the environment, since the
placer and the router repeat their results only at one thread count; a value
given on make's command line changes the layouts. The top's detailed routing
took 22 minutes at ten threads in R25. Each stage appends the SHA-256 of its
databases to stage_hashes.txt in the level's build folder, so that two builds
can be compared stage by stage. The partition's ECO sessions (extraction, ECO
and late round) run through flow/common/fixed_session.sh, which copies the
sources and the routed database to /var/tmp/gadwall-session and runs make
there under env -i with a fixed PATH, HOME and locale, because their routing
changed with the checkout's path and the caller's environment. Builds on one
machine take that folder one at a time.

The files of each level in build/handoff/<level>/ are listed below. The text
views and the manifest are committed under handoff/. A functional ECO on the
routed top writes its views under the level gadwall_eco, with the cell named
gadwall.

========================= ===================================================
File                      Source
========================= ===================================================
<level>.gds               the final GDS, written without dates, so that a
                          rebuild of the same database gives the same bytes
<level>.def, .odb, .v     the final layout, database and netlist
<level>_<corner>.spef     the flow's extraction, at each corner's capacitance
<level>_<corner>.lib      the timing view, one corner per OpenROAD session;
                          the partition's from its flow, the top's by
                          write_timing_model on an SDC without port drivers
<level>.lef               the abstract, by write_abstract_lef, held against
                          the database's pins, supplies and size
<level>_<mode>.sdc        the func and shift constraints, by write_sdc from
                          the mode's constraint file on the final database
                          and its slow extraction, with the port budgets as
                          numbers
<level>_scan_chains.txt   each chain from its scan input to its scan output
<level>_unchained_flops   the flops outside every chain, with their reason
manifest.txt              the run, the commit and whether the checkout was
                          clean when the run began, each level's verdict with
                          its open or failed checks, and every file's size
                          and SHA-256
========================= ===================================================

The targets and their results are listed below.

================= ====================================================================
Target            Result
================= ====================================================================
channel-views     the partition from synthesis to GDS with its ECO stage, its LEF
                  abstract and its Liberty views at the slow, typical and fast corners,
                  in build/gadwall_channel/results/ihp-sg13g2/gadwall_channel/base/
top-final         the top from synthesis to GDS against those views, with its ECO
                  stage, its DEF, netlist, SPEF and database, in
                  build/gadwall/results/ihp-sg13g2/gadwall/base/
top-trunk-final   the trunk report of the routed top at the slow and fast corners, in
                  build/gadwall/checks/
top-trunk-wires   the rule nets that the top's ECO routed again, with their widths,
                  slew, insertion and capacitance before and after, in
                  build/gadwall/checks/trunk_wires/
handoff-views     the views of both levels, in build/handoff/<level>/
signoff           all of the above, both levels judged by the signoff command, the
                  project's own checks and the manifests
handoff           the views and manifests of a signed build, with the text views
                  copied to handoff/
ci                the model's tests, the bench with mutants and coverage, the
                  four-state run, and both levels through placement with their
                  checks
eco-layout        a functional ECO on the routed top, given by ECO_PATCHES and
                  ECO_CONFIG on make's command line, in
                  build/eco/results/ihp-sg13g2/gadwall/eco/
handoff-eco       the views of that ECO's top, in build/handoff/gadwall_eco/
                  (after handoff-views)
signoff-eco       that ECO judged by the configuration ECO_CONFIG, in
                  build/signoff/gadwall_eco/
================= ====================================================================

The top reads the partition's views from the partition's build if they exist
when make starts, and otherwise makes early views from the partition's latest
database, so channel-views must finish before top-final is started when the two
are run by hand. The pin and supply tables of sections 3 and 6 are printed again
by `python3 scripts/pin_table.py` once top-final has run.

12 The record interrupt
=======================

RECORD_DONE, bit 3 of IRQ_STATUS with its enable in bit 3 of IRQ_ENABLE, is
part of the design from release 1.2 on and is built from synthesis with the
rest of the block. Release 1.1 added it as a functional ECO on the routed top
of release 1.0.1. The interface specification's section 5.7 defines the event,
and the specification gives the change (sections 4.2 and 15.1). For the
integration:

- Ports, pins, pin order, outline, supply pins and clock ports are those of
  releases 1.0.1 and 1.1. Both levels are new layouts, so cell places and
  timing arcs differ from release 1.1's (section 12.1).
- A chip that takes release 1.2 reads the top's views from handoff/gadwall/,
  as for release 1.0.1. The views of release 1.1's top are not kept in the
  checkout, and are rebuilt from its commit (section 11).
- IRQ_STATUS bit 3 is set on the first clk_cfg edge after RECORDS_DONE is
  incremented, and axi_irq rises on the same edge when IRQ_ENABLE bit 3 is
  set. The bit is cleared by writing 1 to it; an event and a clear in the
  same clk_cfg cycle leave it set.
- The event says that the sequencer has closed a record, not that the
  record's pairs have been streamed. Software finds the stream position
  through STREAM_WORDS, and the number of records through RECORDS_DONE, since
  records that end while the bit is set raise it only once.
- IRQ_ENABLE resets to zero, so axi_irq behaves as in release 1.0.1 until
  software sets bit 3. Software written for release 1.0.1 that writes ones
  above bit 2 of IRQ_ENABLE enables the new event, and a write of 0x7 to
  IRQ_STATUS leaves bit 3 set.
- rst_cfg_n alone clears the bit with the rest of the register file, and
  raises no event for the records counted before it.
- The three new flops are scan flops of clk_cfg, stitched by the flow with the
  top's other flops into the chain on scan_in[43]. The chain holds
  169 flops in R36, spare flops included.

12.1 Timing arcs against release 1.1
------------------------------------

Both levels of release 1.2 are new layouts, so nearly every arc of their
views moved. The top's views differ from release 1.1's in 2,855 of 2,868 arcs
by more than 1 ps at the slow corner, 1,441 of them by more than 50 ps (686 at
the fast corner), and the partition's in 535 of 538, 167 of them by more than
50 ps (78 at the fast corner). Each arc that moved by more than 50 ps is traced
to its paths and cause in runs/arcs/, and the run record of R36 (section 3)
sums up the causes. The largest at the top are listed below, as release 1.2's
value less release 1.1's (scripts/lib_arcs_compare.py on the committed views).
All of them are scan paths, which are timed in shift mode only.

================= ================= ================= =================
Pin               Arc               Slow (ps)         Fast (ps)
================= ================= ================= =================
scan_out[32]      from scan_en      +2,635.09         +819.67
scan_out[39]      from scan_en      +2,558.56         +798.31
scan_en           setup, clk_smp    +2,494.73         +859.84
scan_out[0]       from scan_en      +2,456.18         +733.43
scan_out[38]      from scan_en      +2,252.66         +704.99
================= ================= ================= =================

A chip that takes release 1.2 times its top again with these views. The port
budgets in the views' SDC are those of release 1.1. The input setup and hold
arcs move by up to 0.8 ns where one build put a hold cell on an input path and
the other did not, so the chip's own hold margin at those inputs must be
checked again.

12.2 Release 1.1
----------------

Release 1.1's ECO, judged in R34, met setup (+0.107 ns at the slow corner) and
hold (+0.023 ns at the fast corner) at every corner and mode, against the same
port budgets as release 1.0.1, with block skew 0.783 ns, clock pin slew
114 ps, IR drop 0.30% and drc, lvs and routing clean. It added 97 cells and
removed 15, no released cell moved, and no trunk net's wires changed. Its
views differed from release 1.0.1's in 207 timing arcs by more than 1 ps at
the slow corner (187 at the fast corner), the largest in rst_cfg_n's hold
against clk_cfg (+240.05 ps) and setup (+207.42 ps), and in axi_rdata[3]'s
clock to output (+152.98 ps). runs/r33_r34_release_1_1.rst lists them.

13 Spare islands for a metal-only change
========================================

Both levels of release 1.2 carry spare islands, so that the next fix (release
1.2.1) can be made in the metal layers alone, with every cell of the base
layers in place. The islands add no port and change no budget. Their flops
are on the scan chains, so scan patterns pass through them.

13.1 Cells and names
--------------------

An island holds 18 cells: 16 gates, two ties among them, and 2 scan flops.
Each cell is named spare_island<N>_<role>, where N is the island's number in
its level. The roles and masters are listed below.

================ ==================== =====
Roles            Master               Count
================ ==================== =====
inv_0, inv_1     sg13g2_inv_2         2
nand2_0, nand2_1 sg13g2_nand2_2       2
nor2_0, nor2_1   sg13g2_nor2_2        2
and2             sg13g2_and2_2        1
or2              sg13g2_or2_2         1
a21oi            sg13g2_a21oi_2       1
o21ai            sg13g2_o21ai_1       1
xor2             sg13g2_xor2_1        1
mux2             sg13g2_mux2_2        1
buf              sg13g2_buf_4         1
dlygate          sg13g2_dlygate4sd3_1 1
flop_0, flop_1   sg13g2_sdfrbp_1      2
tielo            sg13g2_tielo         1
tiehi            sg13g2_tiehi         1
================ ==================== =====

The tie nets are spare_island<N>_lo and spare_island<N>_hi. Every input of a
logic gate and the D input of each flop are on the low net, each flop's RESET_B
is on the high net, and the gate outputs are open. Each flop's SCE is on
scan_en, and the flop sits in a scan chain of its clock, where the scan chain
view marks it "(spare)". The partition holds 19 islands (342 cells, 38 of them
flops) and the top 24 (432 cells, 48 flops), so the block holds 100 islands
and 1,800 spare cells.

13.2 Places and clocks
----------------------

The islands are created after global placement at the planned places below
and legalized with the other cells, and the top holds its islands in place
from then on. Every flop and clock gate of a level lies within 250 um of an
island, which the island check measures on each final layout. R36 gives a
largest distance of 223.29 um in the partition and
223.95 um at the top.

Each spare flop takes the clock net of the nearest flop of its island's clock
that no enable gates, and at the top a regional gate counts as its region's
clock, so the flops of islands 4 and 5 sit on the packer's branch behind its
regional gate. The partition's 19 islands all take clk_smp. The tables give
each island's planned centre and its centre on R36's final layout (the mean
of its cells' centres, from the island check), in the level's own
coordinates. The instances are spare_island<N>_<role> with the roles of
section 13.1.

====== =============== =============== =============== =======
Island Region          Plan (um)       Final (um)      Clock
====== =============== =============== =============== =======
0      input_registers 170.00, 1480.00 164.65, 1478.19 clk_smp
1      input_registers 500.00, 1480.00 495.13, 1477.77 clk_smp
2      input_registers 830.00, 1480.00 826.36, 1477.14 clk_smp
3      network         170.00, 1240.00 165.91, 1238.58 clk_smp
4      network         500.00, 1240.00 496.49, 1237.32 clk_smp
5      network         830.00, 1240.00 825.32, 1237.11 clk_smp
6      network         170.00, 1000.00 167.53, 998.76  clk_smp
7      rotator         500.00, 1000.00 496.17, 999.60  clk_smp
8      extremum        830.00, 1000.00 826.12, 996.87  clk_smp
9      bank0_channel   190.00, 845.00  186.60, 844.83  clk_smp
10     bank0_channel   530.00, 845.00  529.61, 845.67  clk_smp
11     bank1_channel   190.00, 627.00  192.76, 624.96  clk_smp
12     bank1_channel   530.00, 627.00  528.20, 619.92  clk_smp
13     bank2_channel   190.00, 408.00  185.53, 406.14  clk_smp
14     bank2_channel   530.00, 408.00  521.77, 406.35  clk_smp
15     bank3_channel   190.00, 189.00  194.49, 186.27  clk_smp
16     bank3_channel   530.00, 189.00  531.85, 182.70  clk_smp
17     east_column     855.00, 180.00  853.13, 178.92  clk_smp
18     east_column     855.00, 560.00  851.51, 556.71  clk_smp
====== =============== =============== =============== =======

The top's 24 islands are listed below, in the block's coordinates.

====== ============ =============== =============== =======
Island Region       Plan (um)       Final (um)      Clock
====== ============ =============== =============== =======
0      control      2880.00, 240.00 2876.97, 233.31 clk_smp
1      control      3050.00, 170.00 3047.13, 166.95 clk_cfg
2      control      3300.00, 170.00 3296.92, 167.79 clk_cfg
3      control      3470.00, 240.00 3467.03, 235.83 clk_smp
4      packer       1235.00, 230.00 1231.29, 224.91 clk_smp
5      packer       1640.00, 230.00 1636.17, 226.17 clk_smp
6      fifo_write   985.00, 200.00  981.88, 198.03  clk_smp
7      fifo_write   985.00, 420.00  981.88, 417.27  clk_smp
8      mem_port     105.00, 290.00  100.47, 288.12  clk_mem
9      mem_port     105.00, 630.00  101.91, 628.53  clk_mem
10     readback_in  60.00, 60.00    55.96, 55.23    clk_mem
11     readback_in  200.00, 60.00   195.48, 56.49   clk_mem
12     readback_out 5100.00, 60.00  5098.89, 58.80  clk_mem
13     readback_out 5240.00, 60.00  5237.75, 52.92  clk_mem
14     fifo_read    430.00, 278.00  425.35, 277.41  clk_mem
15     fifo_read    760.00, 278.00  756.09, 276.78  clk_mem
16     fifo_read    430.00, 448.00  426.25, 446.04  clk_mem
17     fifo_read    760.00, 448.00  756.07, 447.72  clk_mem
18     fifo_read    430.00, 618.00  423.72, 614.46  clk_mem
19     fifo_read    760.00, 618.00  755.99, 613.83  clk_mem
20     fifo_read    430.00, 788.00  425.91, 784.14  clk_mem
21     fifo_read    760.00, 788.00  756.09, 783.93  clk_mem
22     south_strip  2020.00, 260.00 2016.95, 258.51 clk_smp
23     south_strip  2420.00, 260.00 2416.92, 257.25 clk_smp
====== ============ =============== =============== =======

13.3 dont_touch
---------------

The 16 gates of each island are dont_touch, so that no repair step sizes,
moves or removes them. Their supplies are connected before the flag is set,
because global_connect skips a dont_touch instance, and the island check
confirms that every spare supply pin is on VDD or VSS. The two flops are not
dont_touch, since a dont_touch flop stops the clock tree builder.

13.4 Using the spares
---------------------

A metal-only change clears dont_touch on each spare that it rewires, moves the
spare's inputs from the tie net to the nets of the fix, joins its output, and
sets dont_touch again afterwards. A new register bit uses an island's flop,
whose clock is already on the tree, so only its data, reset and output wires
change. The flop stays on its scan chain. The change's views and sign-off are
then made again, and its timing arcs are compared with release 1.2's as in
section 12.1.

14 COMMAND_IGNORED on the spares (release 1.2.1)
================================================

Release 1.2.1 adds ERROR bit 4 (COMMAND_IGNORED), which also raises IRQ_STATUS
bit 2, in the metal layers alone, on release 1.2's routed top. The interface
specification's section 5.8 defines the bit and its cases. The partition is
release 1.2's, and its GDS, views and sign-off run are used unchanged.
Release 1.3 holds the bit in its RTL and builds both levels anew, so this
section describes the layout of commit 48d4263, whose views were committed
under handoff/gadwall_eco/ up to commit 8e5c7f5. The change's scripts in eco/
run at that commit.

- Ports, pins, pin order, outline, base layers, placement and clock tree of the
  top are release 1.2's, as sign-off's frozen check confirms. No cell was
  added, removed, moved or resized, and 26 nets were routed again.
- A chip that takes release 1.2.1 reads the top's views from
  handoff/gadwall_eco/ at commit 8e5c7f5, whose cell is named gadwall. The views differ from
  release 1.2's in a few arcs (section 14.3).
- Software that reads ERROR sees bit 4 where release 1.2 read zero. A start
  that is ignored now raises IRQ_STATUS bit 2, and axi_irq with it when
  IRQ_ENABLE bit 2 is set.
- The two used spare flops stay on their scan chains, in their places, so the
  chains of release 1.2 are unchanged in length and order.

14.1 Spares used
----------------

The change uses twelve spares of the control region's islands 0 and 1, named
in eco/command_ignored/used_spares.txt, and leaves islands 2 and 3 and every
other island untouched. Each used gate is dont_touch again after the change,
and every input of the unused spares stays on its island's tie net. The
connections, as eco/command_ignored/spares.tcl makes them, are listed below.

====================== ====================== =====================================================
Spare                  Role                   Connections
====================== ====================== =====================================================
spare_island0_nand2_0  ignore decision        A: u_record_sequencer/_0054_ (state not idle),
                                              B: u_record_sequencer/_1451_ (run_start or
                                              readback_start), Y: command_ignored_start_n
spare_island0_nor2_0   synchronous reset      A: u_record_sequencer/_1061_ (smp_reset_n low),
                                              B: command_ignored_start_n, Y: command_ignored_next
spare_island0_flop_0   command_ignored_q      D: command_ignored_next, Q: its scan net
                                              spare_island0_flop_0_scan_q, Q_N:
                                              command_ignored_early_n, RESET_B tied high
spare_island0_dlygate  hold delay             A: command_ignored_early_n, X: command_ignored_n
spare_island1_or2      clear of bit 4         A: u_register_file/_0485_ (no write),
                                              B: u_register_file/_0505_ (no strobe 0 or data
                                              bit 4), X: command_ignored_clear_n
spare_island1_o21ai    bit kept               A1: command_ignored_clear_n, A2:
                                              u_register_file/_0855_ (not the ERROR address),
                                              B1: spare_island1_flop_0_scan_q, Y:
                                              command_ignored_kept_n
spare_island1_a21oi    next state             A1: command_ignored_kept_n, A2: command_ignored_n,
                                              B1: u_register_file/net3802 (clk_cfg reset), Y:
                                              command_ignored_error_next
spare_island1_flop_0   error_q[4]             D: command_ignored_error_next, Q: its scan net
                                              spare_island1_flop_0_scan_q, RESET_B tied high
spare_island1_dlygate  hold delay             A: spare_island0_flop_0_scan_q, X:
                                              command_ignored_delayed
spare_island1_nor2_0   interrupt term         A: u_register_file/net7558 (event_error[3]
                                              delayed), B: command_ignored_delayed, Y:
                                              command_ignored_interrupt_n, which replaces
                                              u_register_file/_0857_ on pin B of
                                              u_register_file/_1445_
spare_island1_nand2_0  read select            A: u_register_file/_0359_ (ERROR read), B:
                                              spare_island1_flop_0_scan_q, Y:
                                              command_ignored_read_n
spare_island1_and2     read term              A: u_register_file/_0349_, B: command_ignored_read_n,
                                              X: command_ignored_read, which replaces
                                              u_register_file/_0349_ on pin C of
                                              u_register_file/_1696_
====================== ====================== =====================================================

The two delay cells hold the paths from the clk_smp flop to the clk_cfg flops,
because clk_cfg reaches island 1 about 0.42 ns after clk_smp reaches island 0
at the fast corner. Without them the path into error_q[4] missed hold by
0.152 ns, and the interrupt term's path met it by 0.031 ns only.

14.2 Masks
----------

A layer-by-layer compare of release 1.2's and release 1.2.1's top GDS
(scripts/gds_layer_compare.py) finds nine changed layers: Metal1, Metal2,
Metal3, Metal4 and Metal5 drawing, and Via1, Via2, Via3 and Via4. Every base
layer, TopMetal1, TopMetal2, TopVia1 and TopVia2 are unchanged, and so is the
partition's GDS. A metal-only revision of the chip thus needs new masks for
Metal1 to Metal5 and Via1 to Via4.

14.3 Timing arcs against release 1.2
------------------------------------

The change's views were compared with release 1.2's by
scripts/view_arc_moves.py. One arc moved by more than 50 ps, none at the fast
corner: rst_smp_n's setup against clk_smp rises by 94.5 ps at the slow
corner, on the path to u_record_sequencer/records_done[2], because the reset's
inverted copy u_record_sequencer/_1061_ drives the new reset gate of island 0
and its wire was routed again. The other 21 arcs that moved by more than 1 ps
moved by 39 ps at most (rst_cfg_n's setup).
