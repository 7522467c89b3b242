===========================================================
R54 to R56: antenna repairs on the routed top
===========================================================

These runs were made on a new machine with an empty build folder. The
partition was rebuilt from the committed files and came out with R44's
digests (6_final.gds 7e4c4383...), and its sign-off printed `SIGNOFF PASS
gadwall_channel: 30 passed; not applicable: frozen, levels, faults, record`
with the same figures in runs/signoff.csv. The top was rebuilt at d9176e5 and
came out with R52's digests (6_final.odb 699f4a93..., 6_final.gds
3bc9967e...), so R52's two strict antenna markers were the starting point.

Each run adds the stage flow/gadwall/eco_antennas.tcl after eco_guards.tcl in
the top's ECO, on the same routed database. It places new diodes with every
other cell held, removes diodes, and routes the nets that it touched again
whole (route_session in eco_checks.tcl), which stops on any router marker or
open net. Each stage closed with no marker and no open net.

1 R54: SRAM clock pins, and far diodes on every short net
=========================================================

The stage placed a diode beside each clock pin of the four FIFO SRAMs that had
none within 60 um (six pins; A_CLK of g_sram[2] and g_sram[3] already had
one). It also removed each diode lying more than 60 um from every gate on its
net, where every gate of the net lies within 80 um of its source: 145 diodes
on 138 nets, most of them read-back port loads whose guards the legalizer had
put in the packed south-west corner. 141 nets were routed again.

The strict check cleared both of R52's markers, but found a new one:

::

    gate at (103.885, 8.575) um: Ant.b_Metal3 227.0, worst 227.0 (5 rules): hold7413 (sg13g2_dlygate4sd3_1; A=rb_in[12])

rb_in[12] was not among the changed nets. Its gate lies 110 um from its port,
so its guard, 80 um away, was kept, and the detailed router reworked its wire
while it routed the 141 nets around it (188.2 um in R52, 185.3 um in R54). The
read-back nets in the packed corner sit close to the ratio, so a change there
should touch as few of them as it can. R54 was not taken.

2 R55: SRAM clock pins alone
============================

R55 kept only the clock pin diodes, so that three clock nets were routed
again and the read-back corner stayed as in R52 (rb_in[10] and rb_in[12]
kept their R52 wire lengths, 217.0 and 188.2 um). The strict check left
rb_in[10] alone, at 203.5 on Metal3 as in R52. The new diodes made the B_CLK
of g_sram[3] 4 ps later, the latest sink of the block (4.806 ns), and block
skew read 0.830 ns. Its own checks passed, and its sign-off was stopped in its
DRC step once R56 had passed the strict check.

3 R56: far diodes removed where a second diode marks the net
============================================================

In R52, global routing's antenna repair had put a second diode on seven
read-back nets whose guards lay beyond the reach, since the wire to the guard
already broke the rule as OpenROAD counts it. R56 removes a net's diodes only
when it carries two or more and none lies within 60 um of a gate, with the
same 80 um bound from source to gate. That took 14 diodes off rb_in[10],
rb_in[15], rb_in[42], rb_in[94], rb_in[101], rb_in[111] and rb_in[127], and
routed 10 nets again, with the SRAM clock diodes of R55.

::

    [INFO FLW-0876] 6 diodes at SRAM clock pins, 14 stray diodes removed, 10 nets routed again
    antenna_strict gadwall: deck ran in 799 s on 4 threads
    gates over a limit: 0

R56 is the top of release 1.3.1 from here on, built by the flow of 8f6cba6.
Its ECO and final stages were made in a second checkout, holding 8f6cba6's
flow files before the commit, from a copy of R55's build folder, whose stamps
match. A make of the strict check started there before the final stage had
ended and ran part of that stage a second time, and its log move then failed
the first. The second run was stopped and the final stage was made again on
its own before any check read it.

============================ ============== ============ ============ ============
Check                        Limit          R52          R55          R56
============================ ============== ============ ============ ============
strict antennas, gates over  none           2 nets       1 net        none
worst strict ratio           200            205.6        203.5        0 (none)
block skew, flops and SRAMs  0.8 ns         0.826 ns     0.830 ns     0.830 ns
clk_smp insertion, top       5.1 ns         5.042 ns     5.046 ns     5.046 ns
clk_mem insertion / skew     2.7 / 0.6 ns   2.054 /      2.054 /      2.054 /
                                            0.313 ns     0.313 ns     0.313 ns
setup / hold at sign-off     0              +0.0851 /    not run      +0.0851 /
                                            +0.0511 ns   to the end   +0.0355 ns
============================ ============== ============ ============ ============

4 R56's checks
==============

`make signoff-top SIGNOFF_RUN_FLAGS=--record` at b1b869f printed:

::

    SIGNOFF OPEN gadwall (not signed off): 30 passed; open: mutants; not applicable: frozen, faults, record

with setup +0.0851 ns, hold +0.0355 ns, 432.33 mW, IR drop 0.315% and drc 3
of 3 in 2,770 s. Hold is 16 ps lower than R52's. Flat timing puts the worst hold
path from u_packer/write_data[126] into FIFO SRAM 3, whose B_CLK arrives later
with its new diode (+0.0355 ns at the fast corner). The mutant draw is release 1.3's, 24 of 30 with
the same survivors.

The project's own checks on R56 read:

================================== =============== ============================================
Check                              Limit           R56
================================== =============== ============================================
strict antennas                    no gate over    pass, no gate over a limit (799 s)
block skew, flops, clk_cfg, SRAMs  0.8 ns          0.830 ns (miss), 3.976 ns at u_channel0
                                                   bank 1 A_CLK to 4.806 ns at FIFO SRAM 3 B_CLK
regional gate clock pins           1.5 to 2.0 ns   1.559 to 1.691 ns, within 0.132 ns
clk_smp insertion, top / partition 5.1 ns          5.046 / 4.857 ns
trunk rule nets routed again       info            13 of 60
scan shift, top                    pass            51 passed
four-state reset on the netlists   pass            8 of 8 release orders
spare islands                      250 um          pass, worst flop 220.91 um
final layout check                 pass            pass, 0 findings
flat timing, setup / hold          met             +0.0851 / +0.0355 ns
idle standard-cell power           15% at most     13.38% (41.59 of 310.92 mW)
gate enables                       pass            pass
================================== =============== ============================================

The block skew miss grows by 4 ps against R52, with the B_CLK leaf of
g_sram[3] now the latest sink. The packer's accumulator flops follow at
4.801 ns, so no change to the SRAM leaves alone can bring the block under
0.825 ns.
