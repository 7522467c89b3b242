=====================================================
R16 to R19: closure of the top
=====================================================

R15 left the top with -2.082 ns of setup, -0.095 ns of hold, 146 pins over their
slew limit, 8 unbuffered scan_out ports and two clock pins over 150 ps. R16 tried
every fix below on the top alone, against the partition views of R14, from a
copy of the R14 partition build. R17 is `make signoff` from a clean clone of the
repository, both levels from synthesis. R18 is R17 with the top's ECO stage run
again after two fixes to it, and the top's checks run again.

1 The estimate before routing
=============================

On the R15 database the global route's repair read +0.040 ns where sign-off read
-2.082 ns. scripts/estimate_gap.tcl times every endpoint twice on one database,
once from a fresh global route with the flow's estimate and once from the
extracted SPEF at sign-off's capacitance, and scripts/estimate_gap.py compares
the two. On R15, with the flow's figures of that run:

::

    endpoint                                    global route  extracted     gap
    u_packer/write_data[116]$_DFFE_PN0P_/D             0.125     -2.082   2.207
    u_packer/write_data[52]$_DFFE_PN0P_/D              0.180     -2.056   2.236
    u_packer/accumulator_q[52]$_DFFE_PN0P_/D           0.696     -1.744   2.440
    u_packer/write_data[74]$_DFFE_PN0P_/D             -0.058     -1.661   1.603
    u_packer/accumulator_q[116]$_DFFE_PN0P_/D          0.591     -1.628   2.218

The nets of the worst path show the cause. The nand2_1 in the packer that drives
write_data[116]'s cone sees 197 fF in the extraction, 64 fF in the placement
estimate. Its route runs mostly on Metal5. scripts/layer_cap_fit.py fits each
net's extracted capacitance to its routed length on each layer, over the 11,066
nets of R15 longer than 20 um. The fit below stands against the platform's
figures, which the top's estimate used.

=========== ================ ================ ============
Layer       Fit (fF/um)      Platform (fF/um) Wire (mm)
=========== ================ ================ ============
Metal2      0.147            0.169            270
Metal3      0.160            0.183            1,220
Metal4      0.137            0.166            401
Metal5      0.199            0.086            1,633
TopMetal1   0.145            0.111            71
TopMetal2   0.126            0.090            76
=========== ================ ================ ============

Metal5 carries the most wire of the top and was priced at 43% of its
capacitance, and the slow corner's scale of 1.12 was missing as well.
flow/gadwall/set_rc.tcl now sets the fit's figures at each corner's scale.
With them, a fresh global route of R15 read the same packer endpoints 0.6 to
1.8 ns too well still: the data path's nets agree within a few percent, but the
launch and capture clocks are each 0.9 ns late in the estimate, and the
congested packer adds coupling that a per-layer figure cannot hold. The causes
in the design (section 2) had to go as well.

On R16, after those changes, the same comparison gives:

::

    endpoint                                          global route  extracted     gap
    u_record_sequencer/records_done[11]$_SDFFE_PP0P_/D       0.125      0.086   0.040
    u_record_sequencer/records_done[12]$_SDFFE_PP0P_/D       0.009      0.088  -0.079
    u_record_sequencer/channel_gate_enable[2]$_DFF_PN1_/D    0.068      0.105  -0.038
    u_record_sequencer/ctl_end_mask[14]$_DFF_PN0_/D          0.024      0.152  -0.128
    u_record_sequencer/channel_gate_enable[3]$_DFF_PN1_/D    0.044      0.152  -0.107
    worst slack: global route 0.009 ns, extracted 0.086 ns, gap -0.077 ns

The estimate at global route is now within 0.15 ns of the extraction on every one
of the worst endpoints, and errs on the safe side.

2 Changes
=========

Two RTL changes were made after the freeze (specification, section 15).

- The packer keeps a copy of its fill count for each 32-bit slice of the byte
  rotator and registers its keep mask from the next fill. One fill register had
  driven over 300 gate inputs through ten buffer stages (85b78f5).
- A directed run showed that a run without CLEAR_ON_START after an overflowed
  run lost the pairs of its first armed clock, since the sequencer read the
  packer's stop flag before the begin pulse had cleared it. The sequencer no
  longer reads the flag under that pulse (0ca263e). The overflow run of the
  bench now checks both a stop by overflow and a stop by flush, and fails on the
  old sequencer.

The flow of the top changed as follows, each for the cause named.

================================ ==============================================
Change                           Cause in R15
================================ ==============================================
Layer capacitance from the fit,  Estimate 2 ns too good (section 1)
at each corner's scale
Wire limit 800 um for all nets   FIFO and packer nets up to 601 fF and 3.88 ns
but the north-edge crossings     of slew, left whole under the crossings'
(2,000 um)                       limit of 2,000 um
sg13g2_buf_1 out of repair       Ten-stage fanout trees of buf_1 and buf_2
Skid buffer in the memory-port   384 skid flops spread over the whole west
region                           region, nets of 560 fF to the port registers
Packer region at 35% density     Global route overflow of 11 on its west edge
                                 at 45% (first R16 attempt)
Scan chains grouped by clock     Hold misses from scan steps between gated and
gate                             free branches
Port buffer behind each scan_out 8 ports without a buffer
gate
Leaf buffers for flops over      One clk_smp leaf net spanned 1.7 mm, from the
400 um apart on one leaf net     FIFO to the register file (172 ps)
Hold margin 0.10 ns              -0.095 ns at sign-off with 0.03 ns
ECO stage (flow/gadwall/eco.tcl) No repair after routing
================================ ==============================================

The ECO repairs the routed top on its own extraction at each corner's scale. It
locks every placed cell, so that only new and resized cells move, and routes
again only their nets. It stops if more than 600 nets would be routed again,
since that many repairs point to a cause upstream.

3 R16
=====

R16 ran from synthesis to GDS on these changes with the old sequencer. Global
route ended with no overflow and a worst slack of +0.01 ns (R15: -0.97 ns at the
same point). Detailed routing took 23 minutes (R15: 50) and ended with no marker.

The extraction read +0.086 ns of setup and -0.138 ns of hold. The ECO inserted 3
buffers for slew and load and 32 hold buffers, 35 cells in all, and routed 68
nets again: setup +0.075 ns, hold +0.064 ns.

A sign-off run of R16 without drc, lvs and the RTL checks found the slack,
electrical and clock items clean: every pending row of R15 for them now failed
only because nothing failed under it. It found two trunk nets open, each with a
stub under the minimum area, which the detailed router had reported as clean.
They lay where the ECO's hold buffers stood beside the trunk, which the router
had partly rerouted. The ECO now routes again whole each net of a non-default
rule whose guides pass within 10 um of a changed cell. Run again on R16 it routed
76 nets, 8 of them trunk nets, and sign-off's routing, parasitics, slack,
electrical and clock groups passed but for the stale pending rows:

::

    PASS  parasitics   3 of 3 items passed
    PASS  routing      6 of 6 items passed
    figures: setup_slack_ns=0.073716 hold_slack_ns=0.065181

4 R17
=====

R17 is `make signoff` from a clean clone of commit 7a254af, run as one command.
The partition was rebuilt from synthesis and passed its whole sign-off: SIGNOFF
PASS with 29 checks, setup +0.051 ns, hold +0.050 ns, clock pin slew 112 ps,
port skew 0.428 ns, utilisation 47.48%, IR drop 0.064%. While its steps ran, two
fixes to the top's ECO landed (9b74c54 and 03b19f9) and were pulled into the
clone before the top's ECO stage; the partition's inputs did not change.

The top's global route ended with no overflow and -0.29 ns, on an SRAM enable
behind a hold buffer, and the extraction read +0.141 ns and -0.235 ns of hold. The
ECO added 40 cells, mostly hold buffers, and routed 83 nets again: +0.142 ns and
+0.042 ns. Sign-off of the top:

::

    FAIL  parasitics   0 of 3 items passed
    FAIL  routing      4 of 7 items passed
        fail opens: 3 of 20273 signal nets open: trunk_root, clk_channel[1], clk_channel[2]
    FAIL  clocks       20 of 22 items passed
        fail slew/func/typ_1p20V_25C: 187.25 ps (at most 150), u_stream_fifo/fetch_data_q[95]$_SDFF_PN0_/CLK
    FAIL  lvs          10 of 11 items passed
    OPEN  mutants      1 of 2 items passed
    FAIL  drc          3 of 5 items passed
        fail rule/M3.d: 4 of 'Min. Metal3 area (µm²) = 0.144'
    SIGNOFF FAIL gadwall (not signed off): 23 passed; failed: routing, drc, lvs,
      parasitics, clocks, record; open: mutants

Slack, electrical, IR drop, power, crossings, equivalence and gate-level
simulation passed. The closing line of make signoff was
`signoff: 7 passed, 5 failed`: signoff-top, top-trunk-final (skew inside a
partition), flat-timing (12 drivers of the open nets without parasitics, with
every slack positive: setup +0.046 ns, hold +0.022 ns at the fast corner),
idle-power (16.9%) and handoff (no run name given) failed.

The three open nets were clean on the database before the ECO (5_3_fillcell.odb,
sign-off's routing check) and open on a copy written right after the ECO's first
detailed route. The router had rerouted pieces of them under their non-default
rule and left a 90 um gap in clk_channel[1]'s Metal3 at y = 336.0 um, which it did
not report. Routing them again whole from fresh guides gave the same gaps at the
same places. With the rules cleared for the ECO's routing, the same ECO routes
them clean.

5 R18
=====

R18 is R17's build with the top's ECO stage run again at commit 9adc9c4: the
non-default rules cleared for its routing, and a buffer before each clock pin over
0.17 ns at the slow corner.

Its ECO added 3 clock buffers, 40 other cells and routed 89 nets again: setup
+0.142 ns, hold +0.040 ns in the flow. A sign-off run of R18 passed parasitics,
electrical, slack, routing and 20 other groups. The trunk nets were clean. It
failed clocks: the buffers had taken only the pins over the limit, and a flop
left on the same clk_mem inner net, u_stream_fifo/fetch_data_q[26], rose from
under the limit to 219 ps at the typical corner once that net was routed again
at the default width. The run was stopped before drc, and its lvs read ERROR,
since the partition's own sign-off was being run again into the folder that the
top's lvs reads at the same time.

6 R19
=====

R19 is R18 with the clock-pin buffers taking every flop of a net that has a pin
over the limit (329170d). The ECO gave setup +0.150 ns and hold +0.036 ns in the
flow. The trunk report on its extracted wires, judged at the slow corner:

::

    clk_smp at u_gate_channel0/u_gate                  1.50 to 2.00    1.620  PASS
    clk_smp at u_gate_channel1/u_gate                  1.50 to 2.00    1.750  PASS
    regional gates within                                      0.20    0.130  PASS
    partition clock ports within                               0.10    0.049  PASS
    clk_smp insertion, top flops and SRAMs                     5.10    4.714  PASS
    clk_smp insertion, partition flops                         5.10    4.786  PASS
    clk_smp skew inside a partition                            0.60    0.654  FAIL
    clk_smp skew across the block, clk_cfg included            0.80    0.746  PASS
    clk_mem insertion                                          2.70    1.983  PASS
    clk_mem skew                                               0.60    0.326  PASS
    clk_mem west and east clusters within                      0.30    0.051  PASS
    slew on the clock trunk                                   2.507    0.521  PASS
    slew on the clock tree                                    0.595    0.080  PASS

At the fast corner, for reference, the regional gates lie within 0.052 ns and the
block's skew is 0.505 ns.

The whole sign-off run of R19, with --record:

::

    PASS  slack        36 of 36 items passed
    PASS  routing      6 of 6 items passed
    PASS  clocks       22 of 22 items passed
    PASS  lvs          11 of 11 items passed
    OPEN  mutants      1 of 2 items passed
        fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
    PASS  drc          3 of 3 items passed
    SIGNOFF OPEN gadwall (not signed off): 28 passed; open: mutants; not
      applicable: lock, frozen, rebuilt, faults, record

Setup is +0.150 ns and hold +0.036 ns over every corner and mode, the worst
clock pin 98 ps at the typical corner, IR drop 0.58%. Flat timing of both levels
passes (setup +0.046 ns at the slow corner, hold +0.016 ns at the fast), as do
scan shift (51 checks), the four-state run on the routed netlists, the regional
gate enables and the hand-off views, whose committed copies equal those rebuilt
(signoff's rebuilt group, 8 of 8 items at each level). Idle power is 16.95%, a
miss (section 2 of runs/release_1_0.rst).

The ten worst setup paths of gadwall (R19) at sign-off (func mode, slow_1p08V_125C), by slack in ns:

::

       0.150  u_record_sequencer/clocks_q[1]$_DFFE_PN0P_       -> u_record_sequencer/ctl_end_mask[8]$_DFF_PN0_
       0.210  u_record_sequencer/clocks_q[1]$_DFFE_PN0P_       -> u_record_sequencer/ctl_end_mask[13]$_DFF_PN0_
       0.242  u_stream_fifo/read_pointer_q[3]$_SDFFE_PP0P_     -> u_stream_fifo/g_sram[1].u_sram/u_macro
       0.250  u_stream_fifo/read_pointer_q[3]$_SDFFE_PP0P_     -> u_stream_fifo/g_sram[0].u_sram/u_macro
       0.267  u_record_sequencer/clocks_q[1]$_DFFE_PN0P_       -> u_record_sequencer/ctl_end_mask[7]$_DFF_PN0_
       0.293  u_record_sequencer/clocks_q[1]$_DFFE_PN0P_       -> u_record_sequencer/ctl_end_mask[15]$_DFF_PN0_
       0.320  u_record_sequencer/clocks_q[1]$_DFFE_PN0P_       -> u_record_sequencer/ctl_end_mask[10]$_DFF_PN0_
       0.351  mem_ready (input port clocked by clk_mem)        -> u_stream_fifo/skid_data_q[130]$_SDFFE_PN0P_
       0.361  u_stream_fifo/read_pointer_q[3]$_SDFFE_PP0P_     -> u_stream_fifo/read_pointer_q[0]$_SDFFE_PP0P_
       0.367  mem_ready (input port clocked by clk_mem)        -> u_stream_fifo/mem_data[76]$_SDFFE_PN0P_

The ten worst hold paths of gadwall (R19) at sign-off (func mode, fast_1p32V_m40C), by slack in ns:

::

       0.036  u_packer/write_data[40]$_DFFE_PN0P_              -> u_stream_fifo/g_sram[1].u_sram/u_macro
       0.044  u_stream_fifo/read_pointer_sync_q[7]$_DFF_PN0_   -> u_stream_fifo/g_sram[0].u_sram/u_macro
       0.044  u_stream_fifo/read_pointer_sync_q[7]$_DFF_PN0_   -> u_stream_fifo/g_sram[0].u_sram/u_macro
       0.047  u_packer/write_data[60]$_DFFE_PN0P_              -> u_stream_fifo/g_sram[1].u_sram/u_macro
       0.052  u_packer/write_data[39]$_DFFE_PN0P_              -> u_stream_fifo/g_sram[1].u_sram/u_macro
       0.055  u_record_sequencer/records_done[13]$_SDFFE_PP0P_ -> u_register_file/axi_rdata[13]$_SDFFE_PN0P_
       0.066  u_record_sequencer/records_done[11]$_SDFFE_PP0P_ -> u_register_file/axi_rdata[11]$_SDFFE_PN0P_
       0.081  u_record_sequencer/records_done[5]$_SDFFE_PP0P_  -> u_register_file/axi_rdata[5]$_SDFFE_PN0P_
       0.084  u_stream_fifo/read_pointer_q[4]$_SDFFE_PP0P_     -> u_stream_fifo/g_sram[0].u_sram/u_macro
       0.087  u_record_sequencer/event_readback_done$_SDFF_PN0 -> u_register_file/irq_status_q[1]$_SDFF_PN0_

The ten worst setup paths of gadwall_channel (R17) at sign-off (func mode, slow_1p08V_125C), by slack in ns:

::

       0.051  start_e2$_DFF_PN0_                               -> u_network/interval_right[13]$_DFFE_PN0P_
       0.136  end_mask_e2[9]$_DFF_PN0_                         -> u_network/tail_left[1]$_DFFE_PN0P_
       0.182  end_mask_e2[3]$_DFF_PN0_                         -> u_network/interval_right[36]$_DFFE_PN0P_
       0.183  end_mask_e2[9]$_DFF_PN0_                         -> u_network/tail_left[9]$_DFFE_PN0P_
       0.213  end_mask_e2[9]$_DFF_PN0_                         -> u_network/tail_left[6]$_DFFE_PN0P_
       0.328  rst_smp_n (input port clocked by clk_smp)        -> u_network/left[175]$_DFFE_PN0P_
       0.339  rst_smp_n (input port clocked by clk_smp)        -> u_network/left[173]$_DFFE_PN0P_
       0.339  rst_smp_n (input port clocked by clk_smp)        -> u_network/group_suffix_q[175]$_DFFE_PN0P_
       0.344  rst_smp_n (input port clocked by clk_smp)        -> u_network/left[266]$_DFFE_PN0P_
       0.344  rst_smp_n (input port clocked by clk_smp)        -> u_network/left[176]$_DFFE_PN0P_

The ten worst hold paths of gadwall_channel (R17) at sign-off (func mode, fast_1p32V_m40C), by slack in ns:

::

       0.050  u_merge/word_e9[25]$_DFFE_PN0P_                  -> u_merge/u_bank0/u_macro
       0.051  u_merge/word_e9[22]$_DFFE_PN0P_                  -> u_merge/u_bank0/u_macro
       0.052  u_network/partial_prefix_q[222]$_DFFE_PN0P_      -> u_network/group_suffix_d[275]$_DFF_PN0_
       0.052  u_merge/word_e9[28]$_DFFE_PN0P_                  -> u_merge/u_bank0/u_macro
       0.053  u_merge/word_e9[18]$_DFFE_PN0P_                  -> u_merge/u_bank0/u_macro
       0.063  rst_smp_n (input port clocked by clk_smp)        -> u_rotator/bank_fold[2]$_DFF_PN0_
       0.064  rst_smp_n (input port clocked by clk_smp)        -> u_merge/word_e8[73]$_DFF_PN0_
       0.086  rst_smp_n (input port clocked by clk_smp)        -> u_merge/word_e8[90]$_DFF_PN0_
       0.086  rst_smp_n (input port clocked by clk_smp)        -> u_merge/word_e8[91]$_DFF_PN0_
       0.087  rst_smp_n (input port clocked by clk_smp)        -> end_mask_e2[9]$_DFF_PN0_
