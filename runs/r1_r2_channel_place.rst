=====================================================
R1 and R2: channel partition placement and congestion
=====================================================

R1 placed the partition's full RTL (13,895 logic cells, 2,831 flops, four SRAMs)
with the stock global placer on the first outline. A trial global route overflowed
by 1,124. Logic serving one bank landed in a neighbouring bank's channel, and logic
shared by several banks landed above the bank column, so its wires had to cross
the SRAMs, where Metal2 to Metal4 are blocked.

R2 fences each bank's pipeline, found by connectivity from the SRAM pins, into
the 82 um channel above its bank, and the logic shared by banks and the south
outputs into the 291 um column east of the banks. Nets that enter a channel from
beyond its bank get a buffer at the channel's east end. The placer's timing-driven
mode crashes with the fences (RSZ-2008), so setup is repaired after global
placement instead. The outline was resized from the first synthesis to
1003.68 x 1606.50 um (2,091 sites by 425 rows, 1.6006:1).

A trial global route of R2 has no overflow and 2.05 m of wire. The CI run of
commit 3142e5a reproduced R2's timing from a clean checkout. The worst setup
endpoints are listed below.

========================== ======== ===============================================================
Path                       Slack    Cause
========================== ======== ===============================================================
rst_smp_n recovery         -0.08 ns the reset is spread over 1.6 mm and 2,800 flops in the 2.2 ns left
                                    after the 4.5 ns input budget; a buffered reset tree is next
end_mask_e2 to interval    -0.01 ns end decode and piece select in one cycle, about 22 cell levels
SRAM A_DOUT to word_e8     +0.87 ns 5.58 ns clock to output at the slow corner
out_* to the port          +0.62 ns against the 5.0 ns output budget
========================== ======== ===============================================================

The figures before and after the fences are compared below.

================================= ============ ===============
Figure                            R1           R2
================================= ============ ===============
global-route overflow (trial)     1,124        0
setup WNS / TNS at placement      not read     -0.08 / -1.60 ns
utilization at placement          not read     43.82%
placed cells / cell area          not read     18,089 / 308,131 um2
================================= ============ ===============

Not yet run: clock tree, hold repair (the worst hold is -0.68 ns at SRAM B_DIN,
from the macro's hold time of about 0.9 ns), detailed routing, GDS and sign-off.
The utilization of 43.8% at placement is projected to 46.7 to 47.7% once the
tree and repair add 15 to 20%. That is an estimate; the target applies to the
final layout.
