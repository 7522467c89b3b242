=====================================================
R12: top routed to GDS and its first whole sign-off
=====================================================

R12 built the top from synthesis to GDS with the flow of commit 791de36, against
the partition's views of R9, and ran a whole `signoff run signoff/gadwall.toml`
on it with the partition of R11. The partition's ECO changed its timing views,
not the pins of its abstract, so make would build the top again from synthesis
against the views of R11; that rebuild was not run. A trial of the same flow on
the views of R8 (stopped in its antenna rounds) showed the route converging, and
its two failures were fixed before R12: repair's hold buffers could not be
legalized beside the placement regions (DPL-0036), so the regions are removed
before global routing, and antenna repair could not add a diode to a dont_touch
trunk net (ODB-0373), so the flag is cleared once the boundary diodes are placed.

Global route put 968 diodes beside partition inputs and 176 beside top gates that
a partition drives. Setup was +0.030 ns after the global route's repair (flow's
estimate). Detailed route took 42 minutes to zero markers, and five antenna
rounds followed. Stage times are in build/gadwall/stage_times.txt.

The sign-off verdict is SIGNOFF FAIL (19 passed). lock, design, size, equiv,
bench, placement, parasitics, antenna, corners, grid, coverage, macros, power,
constrained, exceptions, sdc, lvs, rtl and goals passed. The failures are below; each
has a row in signoff/pending unless noted.

=========== =====================================================================
Check       Finding
=========== =====================================================================
slack       setup -2.673 ns at the slow corner on 43 endpoints, in the clk_mem
            domain (u_stream_fifo flush synchronizer to skid_count_q); hold
            -0.028 ns (slow) and -0.077 ns (typical) on 6 and 10 endpoints
electrical  96 pins over their slew limit (worst 4.07 ns), 58 over their load
            (u_stream_fifo/fetch_data_q at 607 fF against 300), and the two clk_cfg
            tree buffers at fanout 16; the top has no repair after routing
clocks      7 clock pins of u_stream_fifo over 150 ps at the typical corner
            (394 ps)
routing     4 shorts: the top's Metal1 VSS rail at y = 1946.59 um touches each
            partition's obstruction, because the top's rows start at the
            partition's north edge
ir          VSS drop 1.12% against 1.0%, at a clk_mem_west tree buffer
gatesim     12 of 24: under the second seed's random initial state, the partition
            network's end_spacing assertion (RTL, since the top simulates its
            partitions as RTL) fires at the first clock edge, before the reset
            reaches the registers; every run of the first seed passes, and so do
            the partition's own gate-level runs
drc         12 rules, all in the south-west band beside the FIFO banks
            (x 206 to 909 um): 1,048 M1.b and 520 M1.e spacings, NWell, nBuLay
            and pSD rules (NW.b, NW.b1, NW.c, NW.d, NW.f, NBL.b, NBL.d, pSD.c),
            8 each of Cnt.c and M1.c1; 46 minutes; not examined further
record      no row for the top in runs/signoff.csv, since the run was made
            without --record
levels      open, as the partition's run is OPEN
mutants     open, 23 of 30 against 26 (listed since the first pass)
structure   7 constant outputs and 4 unread inputs not yet listed under [[allow]]
            (the AXI address bits below the word, and response and read-data bits
            that are always zero); signoff/gadwall.toml now lists them, and a run
            of structure alone on the same layout passed (7 of 7)
crossings   the reset entry for shift mode matched nothing, since sign-off does
            not search shift mode; removed from signoff/gadwall.toml, and a run of
            crossings alone then passed (5 of 5)
=========== =====================================================================

The project's own checks on the routed top, run by hand with the commands of
`make signoff` (make itself would first rebuild the top against the new
partition views):

======================== ====================================================
Check                    Result
======================== ====================================================
TopMetal2 spacing        pass, 279 polygons, 0 findings (partition: no
                         TopMetal2)
final top outline        pass: 5292.00 x 1965.60 um (2.692:1), channels,
                         origins and routing layers, 0 findings
trunk report, slow       FAIL on 6 targets: partition clock ports spread
                         0.146 ns (0.10), block skew 0.826 ns (0.80), clk_mem
                         insertion 3.436 ns (2.7), clk_mem skew 0.691 ns (0.6),
                         clk_mem clusters 0.502 ns apart (0.3), and the
                         clk_mem east trunk net at 2.67 ns of slew; regional
                         gates at 1.835 ns within 0.002 ns, insertion 4.91 ns
trunk report, fast       reference only
flat timing              FAIL: setup -2.673 ns (slow, func), hold -0.116 ns on
                         246 endpoints at the fast corner (top inputs into
                         the partitions' networks)
idle-power ratio         pass, 42.68 against 291.94 mW, 14.62% (15%)
scan shift, top          pass, 51 checks, every chain of the routed netlists
four-state, netlist      pass, 8 release orders on the routed netlists
======================== ====================================================

The clk_mem misses point at the east branch of the clk_mem trunk, whose far
buffer (trunk_clk_mem_east_direct_7) sees 2.67 ns of slew. That net,
clk_mem_trunk, drives the west and east clusters' first buffers from
trunk_mem_head_0 and carries eight diodes that antenna repair added once its
dont_touch was cleared; which layers the router gave it was not examined in
this pass. The next pass buffers
that branch, adds the ECO stage to the top, and keeps a row's gap above the
partitions.

top_route.png is the routed top.
