=========================================================
R7: partition clock tree, route, GDS and whole sign-off
=========================================================

R7 took the partition of R2 through its clock tree, routing, fill and GDS with
the flow of commit b7cf71a, wrote its LEF and its Liberty views (one corner per
openroad session), and ran a whole `signoff run signoff/gadwall_channel.toml`.
The route repair step of that commit was run by hand with the same make command
that its recipe now holds. The verdict was SIGNOFF FAIL. drc, lvs, routing,
antenna, grid, ir, power, equiv, rtl, gatesim, crossings, coverage and the
partition's own mutant draw (28 of 30, 19 of 20) passed.

Before the tree the reset is rebuilt as one buffered subtree for each fence, at
most eight loads a buffer, which turned the reset recovery of R2 (-0.08 ns) into
+0.129 ns at sign-off without changing its budget. The tree builder stops on the
second clock that the flow SDC defines on clk_smp for shift (CTS-0114), so that
clock is removed before the tree and comes back when the SDC is read again after
it. Fences are removed before global routing, because antenna repair legalizes
its diodes inside the command and failed in a bank channel.

The figures through the stages are listed below. Up to global route they are
the tool's estimates; after detailed route they use the flow's extraction, and
sign-off adds about 12% of capacitance at the slow corner.

================================= ================= ========= ==========
Point                             Setup WNS / TNS   Hold WNS  Markers
================================= ================= ========= ==========
after the tree and repair         0.00 / 0.00 ns    +0.050 ns -
after global route                +0.002 ns         +0.050 ns overflow 0
after detailed route              -0.595 / -5.46 ns -0.064 ns 0
after repair on extracted wires   -0.122 / -0.34 ns +0.034 ns 0
sign-off                          -0.525 / -8.44 ns +0.048 ns 0
================================= ================= ========= ==========

The sign-off figures are below.

=================== ============ =====================================================
Figure              Value        Note
=================== ============ =====================================================
utilization         47.33%       target 48 +- 2, cells without fill plus macros
clock latency       2.12 ns      mean at the slow corner
clock skew          0.75 ns      target 0.6 ns
port register skew  0.487 ns     limit 0.5 ns
static IR drop      0.05%        partition budget 2.0%
power               30.2 mW      workload test=workload, typical corner
router violations   0
=================== ============ =====================================================

The failing items are listed in signoff/pending. The setup miss of -0.525 ns is
mostly skew. The tree builder put three delay buffers at the root of the ungated
register tree to match the SRAM clocks; the SRAM clocks were then moved 0.3 ns
early for hold at their write inputs, but the three buffers stayed, so the
ungated control registers launch at 2.51 ns while flops behind clock gates
capture at 1.90 ns. The fix for the next run is to hang the SRAM clock pins on an
early net after the tree instead, drop those buffers, and repair on extracted
wires with margin for sign-off's extraction, with a repair of the A_DOUT loads.
The record check had no row yet. A second whole run with --record wrote
runs/signoff.csv; it failed on the same slack, clocks and electrical items, and
structure passed once test_mode was listed as an unread input of the partition
(it acts only on the top's reset synchronizers and regional gates).

channel_route.png is a small picture of the routed partition.
