=====================================================
R35 and R36: release 1.2, spare islands in the base
=====================================================

Release 1.2 folds release 1.1's record interrupt into the RTL, gives both
levels spare islands for a later change in the metal layers alone, and takes
sign-off power and the IR drop over the workload's full-load window. R35 was
the first build of both levels with islands, in the working tree; its
misses set the last changes of the flow. R36 is the release run from a clean
checkout.

1 R35: first build with spare islands
=====================================

R35 built both levels from synthesis in the working tree ahead of commit
955d2e4, with 19 islands in the partition and 22 at the top, and ran the
whole sign-off of each level into a folder of its own. The partition's RTL
did not change, so its synthesis and floorplan repeated release 1.1's.

1.1 Partition
-------------

The islands were placed and legalized as planned, and the partition closed
as before. The flow's ECO log read:

::

    [INFO FLW-0865] 19 spare islands, 342 cells, from flow/gadwall_channel/spares.txt
    [INFO FLW-0912] stitched 2869 scan flops into 10 chains of at most 287
    [INFO FLW-0980] after the ECO: setup 0.096 ns (tns 0.000), hold 0.048 ns

The island check passed on the final layout (worst distance 223.29 um, from
pair_e5[94] in the east column to island 10). The whole sign-off run failed
only rebuilt, since the views of the new layout were not yet committed, and
record, whose power figure moved from 31.205 to 96.416 mW with the full-load
window. The drop at full load was 0.111% against 2.0%.

1.2 Top
-------

The top's ECO stopped at once:

::

    Error: eco.tcl, 58 invalid command name "NULL"

flow/common/clock_pin_buffers.tcl reused the variable that held the buffer's
master for the loads of each net, so the buffer took the master of the net's
last load. In earlier releases that was a cell with pins A and X by chance.
The spare flops, joined last to their clock nets, made it a flop. The inner
variable was renamed, and the ECO then read:

::

    [INFO FLW-0990] routed: setup -0.015 ns (tns -0.015), hold -0.268 ns
    [INFO FLW-0990] repaired on extracted wires: setup 0.066 ns (tns 0.000), hold 0.054 ns
    [INFO FLW-0991] 51 cells added or resized, 115 nets routed again, 14 of them of a non-default rule
    [INFO FLW-0990] after the ECO: setup -0.001 ns (tns -0.001), hold 0.032 ns

The whole sign-off run gave:

::

    SIGNOFF FAIL gadwall (not signed off): 26 passed; failed: slack, electrical,
      rebuilt, levels, record; open: mutants; not applicable: frozen, faults

rebuilt, levels and record failed for the reasons given above. The other
misses, and the island check, were:

- slack: -0.001 ns at the slow corner, u_record_sequencer/clocks_q[0] to
  ctl_end_mask[11], one endpoint. Routing the 115 changed nets again, 14
  trunk nets among them at the default width, took 0.067 ns of the ECO's
  0.05 ns margin.
- electrical: A_ADDR[4] of SRAMs 2 and 3 at 0.636 ns of slew against 0.595.
  Its driver was a hold cell (sg13g2_dlygate4sd3_1) on 74 fF. The ECO's
  repair_design had run before hold repair, and on a routed database it sees
  no extracted wire (EST-0027), so it had not fixed the net.
- the island check: u_stream_fifo/free_words[8] lay 274.93 um from island 0.
  The FIFO's free-space count is placed between the packer and the control
  region, where the plan had no island.

The drop at full load was 0.306% against 1.0%, at 426.25 mW, so the grid was
not changed. Block skew read 0.788 ns and the clk_smp port register skew
0.454 ns, against 0.785 and 0.432 ns in release 1.1, and hold +0.032 ns
against +0.023 ns. The trunk report placed the block skew between the
sequencer's flops on the ungated branch (3.921 ns) and the packer's
write_data flops (4.709 ns).

1.3 Fixes for R36
-----------------

The fixes below went into commit 27f3efc, the last two already into 955d2e4.
27f3efc also gave the top's ECO the trunk hold of release 1.1's functional
ECO and every ECO script an order by name. Section 2 gives what the release
run made of them.

============================= ==========================================================
Miss                          Fix
============================= ==========================================================
setup -0.001 ns after the ECO the top's ECO repairs to a setup margin of 0.10 ns, and to
                              0.15 ns from 76f868c
slew on A_ADDR[4]             flow/common/slew_buffers.tcl gives each driver of a pin over
                              its limit, on the extracted wires, a buffer after hold repair
free_words[8] 275 um away     islands 22 and 23 in the south strip, at x = 2020 and 2420 um
island spread in CTS (seen    the top's islands are set FIRM after the first legalization
at two threads)               (flow/gadwall/detail_repair.tcl)
============================= ==========================================================

The ECO with the 0.10 ns margin and the slew buffers was tried on R35's
routed top, at six threads and without the trunk hold, in a scratch folder.
It read `after the ECO: setup 0.012 ns (tns 0.000), hold 0.032 ns` and left no
pin over its slew or capacitance limit. The trunk hold was tried on release
1.1's routed top at four threads (`after the ECO: setup 0.094 ns (tns 0.000),
hold 0.033 ns`, no marker, 0 of 60 rule nets changed), not on R35's.

2 R36: make signoff of release 1.2
==================================

R36 built release 1.2 from a clean clone of 27f3efc at /work/rel12, with an
empty build folder, in two parts. The steps of make signoff up to the views
(handoff-source, channel-final-check, channel-views, top-final-check,
handoff-tests, handoff-views) ran first. The top's ECO stopped twice in
them, and each fix was committed, pulled into the clone and the steps run
again from top-final-check, which starts from the routed top since only the
ECO's inputs had changed:

- at 27f3efc, with ODB-0370 (`Attempt to disconnect term CLK of dont_touch
  instance u_record_sequencer/_3179_`): clock_pin_buffers.tcl moved the clock
  pin of a trunk cell that the trunk hold had made dont_touch. 9f0f8da makes
  both buffer procs leave dont_touch nets and loads alone;
- at 9f0f8da, on the router's markers after the ECO (`router markers in
  5_5_eco_drc.rpt: 2`, Metal2 spacing between clk_packer and
  trunk_clk_packer_gate0_11_out, both held), after routing had taken setup
  from +0.088 to -0.029 ns. 76f868c takes the trunk hold out of the top's
  ECO again and raises its setup margin to 0.15 ns.

The views that the steps then wrote were committed as 4ee93eb, which
changes nothing else, and pulled into the clone. `make signoff
SIGNOFF_RUN_FLAGS=--record` then ran the whole list from that commit, from
20:45, with every stage of both levels already built and its stamp matching.
The partition's sign-off run ended at 21:03 with its verdict. The top's ran
beside it and ended at 23:16: its drc decks ran three to four times as long
as in R35, on a merged GDS of 146 MB against 115 MB, and passed. Its verdict:

::

    SIGNOFF FAIL gadwall (not signed off): 28 passed; failed: lvs, levels; open: mutants;
      not applicable: frozen, faults, record
    ERROR lvs          11 of 12 items passed, 491 s
            error inside/gadwall_channel: nothing shows that this macro is clean: give its
            SPICE as netlist, or give its gds and sign that off first
    FAIL  levels       0 of 1 items passed, 0 s
            fail gadwall_channel: no run of its own has judged this GDS

Both checks read the partition's verdict, which its run had not yet written
when they ran, since make signoff ran the two sign-off runs side by side
(the signoff-levels step of 27f3efc). The top's power figure (40.76 mW)
lacks the partitions' power for the same reason; R35's run, made after the
partition's, read 426.25 mW. The Makefile now runs the partition's sign-off
before the top's. `signoff run signoff/gadwall.toml --only lvs,levels` in the
clone, after the partition's verdict, printed `PASS  lvs  11 of 11 items
passed` and `PASS  levels  1 of 1 items passed` (SIGNOFF PARTIAL, since it
ran two checks). A whole top run after the partition's was not made. make signoff's own steps after the sign-off runs
were still running then too, so the same steps were run by hand in the
clone, beside the top's run and on its netlists and parasitics, and their
results are given below.

2.1 Partition
-------------

The partition's stages up to the clock tree repeated R35 byte for byte
(1_2_yosys.v 905c1f48..., 3_place.odb 14e49d4a..., 4_cts.odb 555fd5bb...).
Its ECO, whose scripts now order drivers by name, gave another database
(6_final.odb 1fab7cde..., GDS 710da0b3...). The ECO's log read:

::

    [INFO FLW-0980] routed: setup -0.037 ns (tns -0.037), hold 0.047 ns
    [INFO FLW-0980] after the ECO: setup 0.097 ns (tns 0.000), hold 0.048 ns

The island check passed, as in R35:

::

    check_spares: worst distance 223.29 um, pair_e5\[94\]$_DFFE_PN0P_ (sg13g2_sdfrbpq_1) to island 10, limit 250 um
    check_spares: PASS 19 islands of 18 cells, 2913 flops and clock gates within 250 um of an island

Its whole sign-off run printed
`SIGNOFF PASS gadwall_channel: 30 passed; not applicable: frozen, levels,
faults, record`, with setup +0.097 ns and hold +0.048 ns, power 96.41 mW
over the full-load window (31.39 mW of it in the SRAMs) and a drop of
0.111% against 2.0%. Its scan shift run passed 12 checks, with the 38 spare
flops in the chains of 287 and 286 flops.

2.2 Top
-------

The top's stages up to routing ran once. Its ECO, after the two stops
described above, read:

::

    [INFO FLW-0990] routed: setup -0.172 ns (tns -0.402), hold -0.124 ns
    [INFO FLW-0995] 5 clock buffers before clock pins over 0.17 ns
    [INFO FLW-0994] 1 slow gates of failing paths given a buffer
    [INFO FLW-0979] 0 drivers of pins over their slew limit given a buffer
    [INFO FLW-0990] repaired on extracted wires: setup 0.146 ns (tns 0.000), hold 0.055 ns
    [INFO FLW-0991] 58 cells added or resized, 129 nets routed again, 15 of them of a non-default rule
    [INFO FLW-0990] after the ECO: setup 0.074 ns (tns 0.000), hold 0.035 ns

The island check passed on the final layout:

::

    check_spares: worst distance 223.95 um, u_packer/write_data\[59\]$_DFFE_PN0P_ (sg13g2_sdfrbpq_1) to island 4, limit 250 um
    check_spares: PASS 24 islands of 18 cells, 2393 flops and clock gates within 250 um of an island

The top's whole sign-off run passed every check but lvs and levels (above)
and mutants, which stays open as listed: lock, drc, size, rebuilt (8 of 8
views), design, structure, antenna, equiv, placement, crossings, parasitics,
electrical, slack (36 of 36), bench, corners, grid, clocks, constrained,
exceptions, coverage, routing, sdc, power, gatesim, macros, ir and rtl.
Setup was +0.0736 ns at the slow corner in func mode and hold +0.0348 ns at
the fast corner in shift mode (timing/*/sta.tsv), and the drop 0.31% on VDD
and 0.22% on VSS at full load (ir/*.log), against 1.0%, computed without the
partitions' power.

The own checks that make signoff runs after the sign-off runs, run by hand in the
clone from 22:02 to 22:21 (make flat-timing, idle-power, scan-shift-channel,
top-trunk-final, top-trunk-wires, scan-shift-top, four-state-netlist and
gate-enables), gave:

================ ============================================================
Check            Result
================ ============================================================
flat timing      PASS: setup +0.0736 ns (slow, func), hold +0.0348 ns (fast,
                 shift)
idle power       PASS: 13.79% (42.02 of 304.64 mW)
partition scan   PASS, 12 checks
trunk report     PASS at the slow corner, block skew 0.738 ns
trunk wires      16 of 60 rule nets routed again at the default width
top scan shift   PASS, 51 checks, 13,855 flops in the measured chains
four-state       PASS, 8 release orders on the routed netlists
gate enables     PASS
================ ============================================================

The trunk wires are the miss of the release's plan. clk_packer's slew at
its buffers rose from 0.515 to 0.645 ns and its loads' insertion by 80 ps,
with 100 fF of coupling, at the slow corner, against 53 ps and 60 fF in
release 1.1 (make top-trunk-wires).

Against release 1.1 (R34), the top's margins are:

====================================== ============ ============
Figure                                 R34          R36
====================================== ============ ============
setup, slow corner, func               +0.105 ns    +0.074 ns            
hold, fast corner                      +0.023 ns    +0.035 ns           
block skew (trunk report)              0.785 ns     0.738 ns
clk_smp port register skew             0.432 ns     0.418 ns             
clock pin slew, typical corner         114 ps       116 ps                
IR drop                                0.30% (whole 0.31% (full   
                                       run)         load)
sign-off power                         166.37 mW    see above        
flat timing, setup / hold              +0.0658 /    +0.0736 /
                                       +0.0228 ns   +0.0348 ns
idle power                             14.04%       13.79%
rule nets routed again by the ECO      10 of 60     16 of 60
====================================== ============ ============

3 Views against release 1.1
===========================

Release 1.2's views were compared with release 1.1's by
scripts/lib_arcs_compare.py, and every arc that moved by more than 50 ps was
traced to the paths that set it in both builds by scripts/view_arc_moves.py,
which runs scripts/view_arc_paths.tcl in each build with the setting in which
the views are written. Release 1.1's builds were the ones of R31 (partition)
and R33 (the ECO's top). Each traced value equals the view's first table
entry within 0.03 ps in the partition, and within 0.21 ps at the top, where
11 scan_out arcs missed the script's default tolerance of 0.05 ps and were
traced with --tolerance 0.5. The full tables, one row an arc with both paths
and the cause, are in runs/arcs/.

============ ====== ===================== ======================
Level        Corner Arcs moved over 1 ps  Arcs moved over 50 ps
============ ====== ===================== ======================
partition    slow   535 of 538            167
partition    fast   522 of 538            78
top          slow   2,855 of 2,868        1,441
top          fast   2,849 of 2,868        686
============ ====== ===================== ======================

Both levels are new layouts, so nearly every arc moved. The causes, by the
largest term of each change at the slow corner, are listed below.

=============================================== ========= ===== =====================================================
Cause                                           Partition Top   Where
=============================================== ========= ===== =====================================================
buffers and gates on the data path              59        369   scan_en and scan_out trees, control word, rb_in
delay cells put on or taken off the data path   34        478   hold cells on inputs (smp_ch*_data, rb_in, ctl_*)
clock arrival at the capturing register         39        139   rb_in, AXI inputs, smp_data
the partition's own arcs (setup, hold, clock    -         287   every partition port, from the partition's new view
to output, data path)
clock to output or clock at the launching       27        163   out_data, rb_out, mem_data, axi_rdata
register
setup and hold time of the register, wires,     8         5     scan_in, rst_smp_n, clk_smp, clk_cfg
clock tree
=============================================== ========= ===== =====================================================

The largest moves are on the scan paths, which are timed in shift mode only,
at 40 ns. In the partition the scan_en tree starts with a sg13g2_buf_1 on
200 fF at 1.26 ns of slew, three buffers ahead of release 1.1's tree, since
the 38 spare flops joined scan_en and the net was buffered again (scan_en
setup +2,208 ps). At the top scan_en reaches the partitions through
input2303 (sg13g2_buf_2 on 148 fF), and scan_out[32] leaves through
output3583, a sg13g2_buf_1 on 150 fF at 945 ps of slew, 763 um from its pin
(scan_out[32] from scan_en +2,635 ps, of which 1,610 ps is the partition's
arc). The input setup and hold arcs of ±470 to ±815 ps follow hold cells
that one build put on an input path and the other did not, on the top's
channel 3 and read-back inputs and the partition's control word. The
release 1.1 moves on rst_cfg_n and axi_rdata[3], which were released
untraced, are traced in section 4.

The largest moves at the top, from the views:

============== ======================= ============ ============
Pin            Arc                     Slow (ps)    Fast (ps)
============== ======================= ============ ============
scan_out[32]   from scan_en            +2,635.09    +819.67
scan_out[39]   from scan_en            +2,558.56    +798.31
scan_en        setup against clk_smp   +2,494.73    +859.84
scan_out[0]    from scan_en            +2,456.18    +733.43
scan_out[38]   from scan_en            +2,252.66    +704.99
============== ======================= ============ ============

4 Release 1.1's moves traced
============================

Release 1.1 changed 207 arcs of the top's slow timing view by more than
1 ps against release 1.0.1 (R33). Seven of the largest were traced to the
paths that set them, in both builds of the copy at
/var/cache/gadwall/ecoA/repo: release 1.0.1's top (build/gadwall, database
9f7f73ff...) and the record interrupt ECO on it (build/eco, database
8020aa09...). Every path
below is the one that sets the arc in the committed views. The changes
come from new loads and new wires of the ECO. Every cell that the two
builds' paths share has the same master in both.

4.1 How the paths were found
----------------------------

scripts/view_arc_paths.tcl repeats the setting in which flow/handoff.mk
writes each view, one corner a session: the corner's standard cell and SRAM
libraries, the partition's view of that corner, the final database, its
extraction at the corner's capacitance unit (1.12 pF at the slow corner and
0.88 pF at the fast one, through flow/common/corner_spef.tcl),
constraints/gadwall.sdc without set_driving_cell, propagated clocks and no
source latency. It then sets up
what write_timing_model times against:

- There is no port delay and no port load, and each input starts at 0 ns
  on the default arrival clock.
- There is no derate, since write_timing_model leaves out the 5 % derates
  of constraints/gadwall.sdc.
- A setup arc is the largest (data less clock plus setup time) over the
  clk_cfg checks that the input reaches, and a hold arc the largest (clock
  less data plus hold time).
- A clock to output or combinational arc is the arrival at the unloaded
  port, which the view turns into a table through the load curve of the
  port's driver.

With that setting the script gives all 48 setup and hold values of the four
check arcs (rise and fall, both builds, slow, typical and fast) equal to the
views to 0.01 ps. The output arcs are not compared entry by entry, but their
arrivals move with the views' tables to within 0.1 ps (the table below). With the
derates left in, the rise entry of the rst_cfg_n setup arc comes out at
-0.831 ns in place of the view's -1.182 ns.

The ECO's results hold only 6_final.spef at 1 pF, which the script scales
to the corner as the hand-off does. Release 1.0.1's 6_final_slow.spef, read
as it is, gives the same report to the last digit.

The largest changes, from the committed views:

::

    python3 scripts/lib_arcs_compare.py handoff/gadwall/gadwall_slow.lib handoff/gadwall_eco/gadwall_eco_slow.lib --top 8
    arcs: 2868 before, 2868 after, 0 only before, 0 only after
    arcs with other values: 607, 207 of them by more than 1 ps
        +240.05 ps  rst_cfg_n from clk_cfg (hold_rising)
        +207.42 ps  rst_cfg_n from clk_cfg (setup_rising)
        +152.98 ps  axi_rdata[3] from clk_cfg (rising_edge)
        +147.87 ps  test_mode from clk_cfg (setup_rising)
         +84.52 ps  scan_out[9] from scan_en (combinational)
         +84.44 ps  scan_out[9] from clk_smp (rising_edge)
         +81.08 ps  scan_out[43] from clk_cfg (rising_edge)
         +74.91 ps  axi_wstrb[0] from clk_cfg (setup_rising)

The fast views give +103.28, +69.51, +49.59, +49.03, +29.25, +29.23, +28.11
and +25.31 ps for the same arcs, in the same order.

The table below gives each arc's change in the views and in the script's figures
(ps, ECO less release).

============= ======================== ======== ========= ======== =========
Pin           Arc                      View,    Script,   View,    Script,
                                       slow     slow      fast     fast
============= ======================== ======== ========= ======== =========
rst_cfg_n     hold against clk_cfg     +240.05  +240.05   +103.28  +103.28
rst_cfg_n     setup against clk_cfg    +207.42  +207.42   +69.51   +69.51
axi_rdata[3]  clock to output, clk_cfg +152.98  +152.97   +49.59   +49.55
test_mode     setup against clk_cfg    +147.87  +147.87   +49.03   +49.03
scan_out[9]   from scan_en             +84.52   +84.61    +29.25   +29.28
scan_out[43]  clock to output, clk_cfg +81.08   +81.09    +28.11   +28.10
axi_wstrb[0]  setup against clk_cfg    +74.91   +74.91    +25.31   +25.31
============= ======================== ======== ========= ======== =========

The paths are the same at both corners. The tables below are at the slow
corner, for the input or output edge whose entry moved most. Capacitance in
them is the load in the slow session, and the extraction figures in the
text are at 1 pF.

One change is common to every clk_cfg arc. No trunk net was routed again,
but released nets routed again beside the clk_cfg trunk add coupling to it
(u_register_file/_0251_ adds 1.8 fF to trunk_clk_cfg_direct_26_out), and the
trunk's end arrives 12.66 ps later (3759.95 to 3772.61 ps). It adds 13 to
14 ps to every clk_cfg clock arrival below.

4.2 The arcs
------------

4.2.1 rst_cfg_n, hold against clk_cfg
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The check that sets the arc moved to one of the ECO's new registers.

::

    release  hold_rising    rise   2.96590 ns   data   1.07704  clock   4.29864  hold   -0.25570   worst of 160 checks, at u_register_file/config_record_count[11]$_SDFFE_PN0P_/D (rise)
    ECO      hold_rising    rise   3.20595 ns   data   0.84157  clock   4.31297  hold   -0.26544   worst of 162 checks, at u_register_file/irq_enable_q[3]$_SDFF_PN0_/D (rise)

================= ======================= ===================== ========
Figure            Release 1.0.1           ECO                   Change
================= ======================= ===================== ========
check             config_record_count[11] irq_enable_q[3] (new)
data arrival      1077.04 ps              841.57 ps             -235.47
clock at the flop 4298.64 ps              4312.97 ps            +14.33
hold time         -255.70 ps              -265.44 ps            -9.74
arc               2965.90 ps              3205.95 ps            +240.05
================= ======================= ===================== ========

In release 1.0.1 the shortest path runs from rst_cfg_n through input2297,
the reset bypass gates u_reset_cfg/_6_ and u_reset_cfg/_7_ (whose output is
cfg_reset_n), the fanout buffers fanout4357 and fanout4353, and _1490_ and
_1491_ to the synchronous reset of config_record_count[11]. In the ECO it
leaves cfg_reset_n through two new gates, eco_cell_1 (sg13g2_inv_1) and
eco_cell_12 (sg13g2_nor2_1), into the new register irq_enable_q[3].

Cause: the new register irq_enable_q[3] takes cfg_reset_n as a synchronous
reset two gates after the bypass, where the nearest released register is
four gates and two buffers away, so the earliest reset arrival at a clk_cfg
data pin is 235 ps sooner. The shared gate u_reset_cfg/_7_ became 70 ps slower
(section 4.2.2), which the shorter path more than makes up.

4.2.2 rst_cfg_n, setup against clk_cfg
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same path in both builds, from rst_cfg_n through the bypass, the
cfg_reset_n fanout tree (fanout4357, fanout4340, fanout4336, _1392_,
fanout3800, fanout3798) and _1478_, _1479_ and _1598_ to the D pin of
axi_rdata[23].

::

    release  setup_rising   fall  -1.45365 ns   data   2.47319  clock   4.27968  setup   0.35283   worst of 160 checks, at u_register_file/axi_rdata[23]$_SDFFE_PN0P_/D (fall)
    ECO      setup_rising   fall  -1.24623 ns   data   2.69361  clock   4.29276  setup   0.35292   worst of 162 checks, at u_register_file/axi_rdata[23]$_SDFFE_PN0P_/D (fall)

========================== ===== ========= ========= ======== ==============
Stage                      Kind  Release   ECO (ps)  Change   Load (fF)
                                 (ps)
========================== ===== ========= ========= ======== ==============
u_reset_cfg/_7_            cell  102.10    208.88    +106.78  7.5 to 36.4
fanout4357                 cell  233.95    304.19    +70.24   59.1 to 63.9
fanout3800                 cell  286.32    308.83    +22.51   78.1 to 85.8
fanout4336                 cell  238.62    226.80    -11.82   44.4 to 38.3
other cells                cell                      +29.63
wires                      wire                      +3.06
data arrival                     2473.19   2693.61   +220.42
clock at the flop                4279.68   4292.76   +13.08
setup time                       352.83    352.92    +0.09
arc                              -1453.65  -1246.23  +207.42
========================== ===== ========= ========= ======== ==============

Cause: cfg_reset_n gained the new loads eco_cell_1 and eco_cell_54 and was
routed again, from 25.7 um to 145.2 um, so its capacitance went from 4.6 to
25.4 fF. Its driver u_reset_cfg/_7_ is 107 ps slower, and its slower edge
(slew 61 to 194 ps) costs fanout4357 a further 70 ps. The nets of
fanout4357 and fanout3800 kept their routes but gained 4.2 and 7.0 fF from
new nets and rerouted nets beside them (net5896, eco_net_5, _0242_,
_0251_ and irq_status_q[3]). The net of fanout4336, routed again by the ECO,
lost 5.5 fF.

4.2.3 axi_rdata[3], clock to output, clk_cfg
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same path in both builds, from clk_cfg through the trunk and
clkbuf_5_1_0 to axi_rdata[3], then its Q pin and the port buffer
output3145.

::

    release  rising_edge    rise   5.05033 ns   from clk_cfg rise, start u_register_file/axi_rdata[3]$_SDFFE_PN0P_/Q
    ECO      rising_edge    rise   5.20330 ns   from clk_cfg rise, start u_register_file/axi_rdata[3]$_SDFFE_PN0P_/Q

========================== ===== ========= ========= ======== ==============
Stage                      Kind  Release   ECO (ps)  Change   Load (fF)
                                 (ps)
========================== ===== ========= ========= ======== ==============
clock at the flop                4281.96   4295.54   +13.58
axi_rdata[3], CLK to Q     cell  356.32    454.48    +98.16   13.9 to 34.3
output3145                 cell  397.86    438.19    +40.33   65.0 to 65.0
wires                      wire                      +0.90
arrival at the port              5050.33   5203.30   +152.97
========================== ===== ========= ========= ======== ==============

Cause: the ECO rebuilt the register's D logic. The released gate that fed
its output back (_1714_, about 17 um from the register) was swept, and the
new gate in its place, eco_cell_54 (sg13g2_o21ai_1), sits about 126 um
away. The output net net3143 was therefore routed again, from 27.3 um to
112.1 um, and went from 5.2 to 23.3 fF (3.8 fF of it coupling to the
rerouted cfg_reset_n). The register's clock to Q carries the load (+98 ps),
and its slower edge (slew 115 to 231 ps) costs the port buffer another
40 ps.

4.2.4 test_mode, setup against clk_cfg
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

test_mode selects the reset bypass, so its path is that of section 4.2.2
after a long repeater chain: from test_mode through wire5580 to fanout5241,
then u_reset_cfg/_4_, _5_ and _7_ and the same cfg_reset_n tree to the D pin
of axi_rdata[23].

::

    release  setup_rising   rise   2.44651 ns   data   6.37311  clock   4.27968  setup   0.35307   worst of 160 checks, at u_register_file/axi_rdata[23]$_SDFFE_PN0P_/D (rise)
    ECO      setup_rising   rise   2.59438 ns   data   6.53384  clock   4.29276  setup   0.35330   worst of 162 checks, at u_register_file/axi_rdata[23]$_SDFFE_PN0P_/D (rise)

========================== ===== ========= ========= ======== ==============
Stage                      Kind  Release   ECO (ps)  Change   Load (fF)
                                 (ps)
========================== ===== ========= ========= ======== ==============
u_reset_cfg/_7_            cell  78.62     149.56    +70.94   7.6 to 36.8
fanout4357                 cell  239.82    292.68    +52.86   59.6 to 64.4
fanout3800                 cell  266.44    284.93    +18.49   77.5 to 85.3
fanout4336                 cell  257.44    244.30    -13.14   45.7 to 39.6
other cells and wires                                +31.58
data arrival                     6373.11   6533.84   +160.73
clock at the flop                4279.68   4292.76   +13.08
setup time                       353.07    353.30    +0.23
arc                              2446.51   2594.38   +147.87
========================== ===== ========= ========= ======== ==============

Cause: the same as section 4.2.2, the longer and more loaded cfg_reset_n and
the coupling on the fanout tree behind it. No stage of the test_mode
repeater chain moved by more than 1 ps.

4.2.5 scan_out[9], from scan_en
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same path in both builds, from scan_en through wire6027, fanout5890 and
input2300 into the partition u_channel0, out of its scan_out[9] pin on
net3592, then wire5168 and the port buffer output3594.

::

    release  combinational  rise   2.88723 ns   from scan_en rise, start scan_en
    ECO      combinational  rise   2.97184 ns   from scan_en rise, start scan_en

========================== ===== ========= ========= ======== ==============
Stage                      Kind  Release   ECO (ps)  Change   Load (fF)
                                 (ps)
========================== ===== ========= ========= ======== ==============
u_channel0, scan_en to     cell  1171.94   1224.43   +52.49   117.6 to
scan_out[9]                                                   144.8
net3592 to wire5168        wire  25.44     34.95     +9.51
wire5168                   cell  272.55    293.47    +20.92   88.0 to 88.8
output3594                 cell  301.02    302.51    +1.49    42.4 to 42.4
arrival at the port              2887.23   2971.84   +84.61
========================== ===== ========= ========= ======== ==============

Cause: net3592 kept its route of 663.5 um and its loads, but the new net
u_register_file/eco_net_67 (eco_cell_67 to eco_cell_85, 480 um) was routed
beside it and adds 34.1 fF of coupling, so the net went from 95.8 to
120.2 fF. The partition's output drives the heavier net 52 ps slower, and
the slower edge costs the wire and wire5168 another 30 ps. The arc of
scan_out[9] from clk_smp (+84.44 ps) ends on the same stages.

4.2.6 scan_out[43], clock to output, clk_cfg
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same path in both builds, from clk_cfg to read_address_q[4], the last
flop of chain 43 in both builds (162nd and 165th), then its Q pin,
scan_out_gate_43 and scan_out_buffer_43. The three new flops joined the
chain elsewhere and are not on the path.

::

    release  rising_edge    rise   5.03952 ns   from clk_cfg rise, start u_register_file/read_address_q[4]$_SDFFE_PN0P_/Q
    ECO      rising_edge    rise   5.12061 ns   from clk_cfg rise, start u_register_file/read_address_q[4]$_SDFFE_PN0P_/Q

========================== ===== ========= ========= ======== ==============
Stage                      Kind  Release   ECO (ps)  Change   Load (fF)
                                 (ps)
========================== ===== ========= ========= ======== ==============
clock at the flop                4281.32   4294.21   +12.89
read_address_q[4], CLK     cell  444.39    492.22    +47.83   32.1 to 43.1
to Q
scan_out_gate_43           cell  201.63    220.66    +19.03   5.1 to 5.1
scan_out_buffer_43         cell  109.56    110.91    +1.35    2.1 to 2.1
arrival at the port              5039.52   5120.61   +81.09
========================== ===== ========= ========= ======== ==============

Cause: the register's output net gained a functional load, the new gate
eco_cell_55 (sg13g2_nor2_1, a new gate of the read address decode, about
43 um away), and was routed again from 171.6 um to 211.4 um, so it went
from 24.1 to 31.3 fF. The register's clock to Q carries the load (+48 ps)
and its slower edge costs scan_out_gate_43 another 19 ps.

4.2.7 axi_wstrb[0], setup against clk_cfg
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same path in both builds, and the only check that axi_wstrb[0] reaches:
from axi_wstrb[0] through the delay cell hold7354, input2019, _1248_ and
_1249_ to the D pin of write_strobe_q[0].

::

    release  setup_rising   fall  -2.74529 ns   data   1.18038  clock   4.28260  setup   0.35693   worst of 1 checks, at u_register_file/write_strobe_q[0]$_SDFFE_PN0P_/D (fall)
    ECO      setup_rising   fall  -2.67038 ns   data   1.26645  clock   4.29625  setup   0.35943   worst of 1 checks, at u_register_file/write_strobe_q[0]$_SDFFE_PN0P_/D (fall)

========================== ===== ========= ========= ======== ==============
Stage                      Kind  Release   ECO (ps)  Change   Load (fF)
                                 (ps)
========================== ===== ========= ========= ======== ==============
hold7354                   cell  678.28    692.88    +14.60   22.4 to 25.6
input2019                  cell  160.67    162.75    +2.08    5.5 to 5.5
_1248_                     cell  230.58    284.09    +53.51   12.3 to 17.2
_1249_                     cell  106.50    121.46    +14.96   3.8 to 3.8
wires                      wire                      +0.92
data arrival                     1180.38   1266.45   +86.07
clock at the flop                4282.60   4296.25   +13.65
setup time                       356.93    359.43    +2.50
arc                              -2745.29  -2670.38  +74.91
========================== ===== ========= ========= ======== ==============

Cause: no net of the path was routed again. _1248_'s output net gained
6.2 fF of coupling from _0242_, a released net that took a new load
(eco_cell_56) and was routed again beside it, and hold7354's output net
gained 3.9 fF from the rerouted cfg_reset_n. The hold arc of the same pin
fell by 68.95 ps, which was not traced.

4.3 Commands
------------

Each build and corner was one session, run from the checkout on the files
of the copy (REPO=/var/cache/gadwall/ecoA/repo). Release 1.0.1 at the slow
corner is shown, and the ECO's sessions name build/eco/results/ihp-sg13g2/
gadwall/eco in place of the results folder.

::

    ARC_ODB=$REPO/build/gadwall/results/ihp-sg13g2/gadwall/base/6_final.odb \
    ARC_SPEF=$REPO/build/gadwall/results/ihp-sg13g2/gadwall/base/6_final.spef \
    ARC_SDC=$REPO/constraints/gadwall.sdc ARC_CORNER=slow \
    ARC_LIBS="/opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
      $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
      $REPO/build/gadwall_channel/results/ihp-sg13g2/gadwall_channel/base/gadwall_channel_slow.lib" \
    ARC_WORK=/var/cache/gadwall/h3/runs2/work_base_slow \
    ARC_ARCS="rst_cfg_n hold clk_cfg; rst_cfg_n setup clk_cfg; axi_rdata[3] clock_to_output clk_cfg;
      test_mode setup clk_cfg; scan_out[9] combinational scan_en; scan_out[43] clock_to_output clk_cfg;
      axi_wstrb[0] setup clk_cfg" \
    openroad -exit -no_init -threads 2 scripts/view_arc_paths.tcl

Each of the six sessions (two builds, three corners) took about 8 s and
ended with ``view_arc_paths: 7 arcs traced in 6_final.odb at the slow
corner`` (or typ, or fast). The logs are in /var/cache/gadwall/h3/runs2.
The same session with ARC_ARCS="rst_cfg_x hold clk_cfg; axi_rdata[3]
clock_to_output clk_cfg" stopped before tracing any arc, with exit
status 1:

::

    view_arc_paths: FAIL pin rst_cfg_x matches 0 ports of gadwall

A clock that matches nothing (clk_cf), an arc kind it does not know, a pin
of the wrong direction, an input that reaches no check of the clock, and a
SPEF at another corner's unit stopped it the same way.

Net lengths in the causes are the routed wire paths summed from each final
database, and net capacitance is the total of the net in 6_final.spef
(scripts/spef_net_caps.py).

4.4 Open
--------

- The views carry no derate. write_timing_model leaves the 5 % derates of
  constraints/gadwall.sdc out of every arc, so a level that times the top
  from these views applies none of the derate inside the top.
- These traces were made with the first version of
  scripts/view_arc_paths.tcl, which checked its setup and hold values
  against the view only by hand (section 4.1) and printed an output arc's
  arrival at the unloaded port. The version committed since keeps the
  constraint file's port load, so its output-arc figures differ from those
  above (axi_rdata[3] rise 5.24775 ns for 5.20330 ns), and
  scripts/view_arc_moves.py compares every traced value with the view
  (section 3). The setup and hold lines are unchanged.
- R33 took the scan_out[43] move for the new flops in chain 43. Its path
  is functional, and moved with a new load on the output of
  read_address_q[4].
