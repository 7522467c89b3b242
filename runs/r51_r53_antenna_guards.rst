=================================================================
R51 to R53: antenna guards at the hardened blocks and input ports
=================================================================

These runs were made on a new machine with an empty build folder. The
partition was rebuilt from synthesis at e3e935d's sources and came out with
R44's GDS and ODB digests (6_final.gds 7e4c4383..., 6_final.odb
3fbea5e7...), so the partition of these runs is R44's. The top was rebuilt
from synthesis three times with antenna diodes placed by
flow/gadwall/antenna_guard.tcl before global routing and by the new ECO
stage flow/gadwall/eco_guards.tcl after the ECO, and each routed top was
judged by the strict antenna check (make top-antenna-strict).

The strict check is the kit's antenna deck, edited at run time so that a
diffusion region (a driver or a diode) counts only on the layers whose metal
joins it to the gate. Sign-off's antenna check (check_antennas) reads no
metal or gate inside the partition and SRAM abstracts and counts a driver
on every layer of its net, so it passes nets that the strict deck fails.
tests/antenna_strict_bad.sh shows the check failing on a plate of about 300
times the gate area with nothing joined, and with a driver joined only
through Metal2, which the kit's own deck passes.

The partition's GDS alone reads no gate over a limit under the strict deck
(328 s on 4 threads).

1 R51: a diode beside every port load
=====================================

R51 placed a diode beside each input of the eight hardened blocks (2,184),
beside each top gate that a block drives (304) and beside each top gate that
an input port drives (1,164). Global routing stopped with GRT-0116 on three
Metal5 gcells at x 93.6 to 100.8 um in the read-back corner, each one track
over:

::

    violation type: Horizontal congestion
        srcs: net:u_readback_pipe/west_q\[0\] ... net:rb_in[4] net:rb_in[49] ...
        comment: capacity:22 usage:23 overflow:1

The read-back inputs rb_in[271:0] drive the hold cells that the tree
stage's repair packs into the south-west corner. The corner has no free
site, so the legalizer put their diodes up to 189 um away (p90 94 um), and
their wires crowded Metal5. A port's load within 20 um of its port has too
little wire to reach the ratio (the library's least gate area, 0.0975 um2,
takes about 100 um of minimum-width wire), so such loads get no diode from
R52 on.

2 R52: port loads within 20 um left out
=======================================

R52 placed 2,821 diodes before global routing (831 port loads within 20 um
left out) and 2 after the ECO (the flat hold cell's partition input and one
read-back hold cell). Global routing had no overflow, detailed routing took
1,066 s, and the ECO closed at setup +0.085 ns and hold +0.051 ns on the
flow's extraction. The ECO's routing tails were then moved into procedures
shared by its four sessions (eco_checks.tcl), and the ECO built again from
them gave the same 6_final.odb (699f4a93...) and 6_final.gds (3bc9967e...).

The strict check ran in 806 s on 4 threads and failed two nets:

::

    gate at (51.565, 4.580) um: Ant.b_Metal3 203.5, worst 203.5 (5 rules): hold7371 (sg13g2_dlygate4sd3_1; A=rb_in[10])
    gate at (542.515, 245.928) um: Ant.b_TopMetal1 205.6, worst 205.6 (2 rules): u_stream_fifo/g_sram\[0\].u_sram/u_macro ...

rb_in[10] drives hold7371 at (51.5, 5.5) um, 61 um from its port. Its guard
had been legalized to (70.7, 130.6) um and a diode of the router's antenna
repair lay at (90.4, 111.3) um, so the net ran about 250 um north on Metal2
and Metal4 to reach them, and the diodes joined the gate only through
Metal4. The SRAM marker lies under g_sram[0]'s B_CLK, whose clock leaf
(clknet_1_0_0_clk_packer_macros) comes down from TopMetal2: its driver joins
the gate only there, and the guards left clock nets alone. Its ratio is 144
on TopMetal1 alone.

R53 tried to clear both. Its changes are kept as runs/r53_guard_trial.patch,
which make does not apply, and the release's top is R52.

3 R53: SRAM clock pins guarded, far diodes taken out
====================================================

R53 guarded the SRAMs' clock pins (the partitions' clock ports stay on the
trunk's own buffers) and took out again each new diode that the legalizer
put more than 60 um from the pins that it guards: 2,676 diodes were kept
before global routing (2,192 at block inputs) and 153, all read-back port
loads, were taken out. Global routing had no overflow, but detailed routing
(1,374 s) ended with a Metal5 short between VSS and u_stream_fifo/net6204
over the FIFO SRAMs, which 57 repair iterations did not clear. A new step
that routes the marked net again from new guides cleared it in 237 s, but
the ECO's detailed route then stopped with DRT-0206 on two trunk nets that
it had taken off their rule:

::

    Error: clk_channel\[2\] 1 pin not visited #guides = 4
    Error: clk_mem_east_1 2 pin not visited #guides = 8
    [ERROR DRT-0206] checkConnectivity error.

R53 was stopped there, since a new layout would not have been routed and
signed off within the session.

4 R52's checks
==============

R52 is the top of this change, built by the flow of e8b0fd8 (the flow of
d789504 is the same). Its route stage was built a second time from the same
tree-stage database in a clone of d789504, to give the trunk wire compare
its routed database, and gave the same 5_1_grt.odb, 5_2_route.odb and
5_route.odb digests (3bae3221..., 71bc21e2..., b3695dca...).

The project's own checks on R52's final layout read:

================================== =============== ============================================
Check                              Limit           R52
================================== =============== ============================================
block skew, flops, clk_cfg, SRAMs  0.8 ns          0.826 ns (miss; R47 0.834 ns), 3.976 ns at
                                                   u_channel0 bank 1 A_CLK to 4.802 ns at
                                                   u_packer/accumulator_q[63]
block skew, flops alone            info            0.699 ns
regional gate clock pins           1.5 to 2.0 ns   1.559 to 1.691 ns, within 0.132 ns
clk_smp insertion, top / partition 5.1 ns          5.042 / 4.857 ns
clk_mem insertion / skew /         2.7 / 0.6 /     2.054 / 0.313 / 0.043 ns
clusters                           0.3 ns
trunk rule nets routed again       info            13 of 60 (R45 17 of 60)
strict antennas                    no gate over    two nets over (203.5, 205.6)
scan shift, top                    pass            51 passed
four-state reset on the netlists   pass            8 of 8 release orders
spare islands                      250 um          pass, worst flop 220.91 um
TopMetal2 spacing, outline         pass            pass
flat timing, setup / hold          met             +0.0851 / +0.0367 ns
idle standard-cell power           15% at most     13.38% (41.59 of 310.91 mW)
gate enables                       pass            pass
================================== =============== ============================================

`make signoff-top SIGNOFF_RUN_FLAGS=--record` at d789504 printed:

::

    SIGNOFF OPEN gadwall (not signed off): 30 passed; open: mutants; not applicable: frozen, faults, record

with setup +0.0851 ns, hold +0.0511 ns, 432.32 mW, IR drop 0.315% (VDD) and
drc 3 of 3 in 2,420 s. Its antenna check notes that it did not check the
inputs of gadwall_channel, for want of ANTENNAGATEAREA in the LEF. The
partition's run from the same checkout printed `SIGNOFF PASS gadwall_channel:
31 passed; not applicable: frozen, levels, faults`. The mutant draw is
release 1.3's, 24 of 30 with the same survivors.
