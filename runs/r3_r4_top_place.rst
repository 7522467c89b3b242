==============================
R3 and R4: top-level placement
==============================

R3 placed the top (9,141 standard cells at synthesis, four partitions, four FIFO
SRAMs) on the planned floorplan: 5292.00 x 1965.60 um, partitions in channel order
18.9 um below the north edge with 40.32 um channels, the FIFO column in the west
region, and the sequencer, register file and packer in the south strip. The
partition entered as an early abstract written from its own placed database, one
corner per session, with its planned 2.0 ns of internal clock latency. The five
regional gates and their buf_16 drivers are fixed within 90 um of the trunk root.
R3 reached clk_smp WNS -0.013 ns (one endpoint), clk_mem +0.039 ns and clk_cfg
+3.68 ns. The worst clk_mem path was mem_ready to mem_data, with six gate levels
of skid-buffer control before a fan-out of 129.

R4 is the same flow run by CI from a clean checkout of commit 3142e5a, where the
partition had been resized to 1003.68 x 1606.50 um and its views were written
from its own R2 database. The partition row and the strip moved with the new
pitch. Setup fell to -0.74 ns on clk_smp, beyond the -0.36 ns allowed at
placement. On clk_cfg, a write-strobe decode in the register file was left with
1.4 ns slews on unit-drive gates after repair (-0.49 ns against 14.5 ns). The
clk_smp failing path of R4 was not read. Both are open for the next run of the
top, in which timing repair after the clock tree and the new scan stitching come
in.

============================================= ==================== ============
Figure                                        R3                   R4
============================================= ==================== ============
clk_smp WNS                                   -0.013 ns            -0.74 ns
TNS, all clocks                               -0.013 ns            -1.40 ns
clk_cfg worst slack                           +3.68 ns             -0.49 ns
clk_mem WNS                                   +0.039 ns            not read
placed cells / area                           14,035 / 221,154 um2 not read
early sign-off (sdc, constrained, exceptions) pass                 pass
floorplan check                               pass                 pass
============================================= ==================== ============
