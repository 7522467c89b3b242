==============================
Gadwall-PDD design review
==============================

1 Findings
==========

Each fault shown by working a concrete case through the design is listed below
with its severity, its fix and the testbench run (by its plusargs) or flow check
that covers it.

===== ============================================== ======== ======================================== ==============================
ID    Failing case                                   Severity Fix, or reason for none                  Covered by
===== ============================================== ======== ======================================== ==============================
DR-1  At R = 16 with the trigger at lane 5 the       high     The control word carries a start flag    test=trigger
      trigger clock has no end, so E4 merged lanes 0          and start lane. The head of a start
      to 15 into a carry that still held the                  clock is loaded, not merged, and the
      previous record's tail. A glitch two samples            carry is held empty between records.
      before the trigger reached bucket 0 of each
      record.
DR-2  Four channels read back 137.5 M words/s        high     The sequencer paces read-back by the     test=readback
      against 125 M words/s out. With mem_ready high          write side's free count, covering the
      on 80% of cycles 279 words must be held                 words in flight, and no read-back word
      against a depth of 256, and 23 were dropped.            is dropped.
DR-3  With record length 1 at R = 4 and read-back in medium   Read-back starts no sooner than 16       test=readback, and the
      the next cycle, bucket 0 was read two edges             clocks after the last end of the last or port_collision assertion of
      before its E10 write. With four buckets one             aborted record, and a port A read of a   the envelope merge, checked
      read met a port B write on the same edge.               bucket comes at least 4 edges after the  in every run
                                                              previous one.
DR-4  At R = 16 with mem_ready low for 3 us the FIFO high     On overflow or flush the stream stops    test=overflow
      fills after 2.48 us and about 53 words are              for the rest of the run, with a sticky
      lost. The untagged pairs after them moved to            bit and a count of words written. Each
      the wrong channel or split across words. A              stream starts at a packer period, and
      flush by rst_mem_n did the same.                        the envelope continues.
DR-5  rst_smp_n alone cleared mem_valid 2 ns before  high     The FIFO sides flush each other only     test=resets, test=sweep, and
      a clk_mem edge. rst_cfg_n alone cleared                 through a synchronized request and       the crossings check on the
      run-control flops at any time, on paths timed           acknowledge. Flops that launch paths     final netlist: pass in R15
      only from clk_cfg edges.                                between clk_cfg and clk_smp are cleared  (section 2)
                                                              synchronously. Regional gates are on in
                                                              reset.
DR-6  Reset synchronizer flops are scan flops, so a  high     With test_mode at 1 each reset and       scan shift simulation with
      0 shifted into a second stage cleared its               flush-request synchronizer passes its    zero runs (tests/scan_shift):
      domain, and the chains read zeros from then             reset port through. The reset ports are  pass on the partition (R14)
      on.                                                     held high in shift mode.                 and the top (R12, R15, R19)
DR-7  Choosing CLOSES_PER_CLOCK by cell count, for   medium   The value stays at 4 and the size        test=ratios (R = 4 and 5),
      example 18,600 at 4 against 16,700 at 3, would          estimate is corrected. The minimum ratio test=registers (R = 3
      have set 3 and lost R = 4 and 5 and the                 is the smallest R with ceil(16 / R) at   rejected), cell counts in
      idle-power target at R = 4. 16 / 3 is not an            most the value.                          the specification (R2)
      integer.
DR-8  Taken against an ideal clock at the port, the  medium   The reference is stated. Hold needs      fast-corner hold in the
      0 ns minimum input delay gave hold misses of 4          about 0.5 ns of path, allowed as one     sign-off timing of both
      to 5 ns, or 7,900 delay cells. The finding was          delay cell per input bit.                levels: partition pass (R14,
      partly mistaken, because port budgets count                                                      R17), top pass (R19; missed
      from the mean clock arrival at the port                                                          in R15), section 2
      registers.
DR-9  sg13g2_slgcp_1 has unit drive. Into the 2 mm   medium   Each gate drives a sg13g2_buf_16 beside  trunk report with slew at each
      branch to u_channel3 (0.20 to 0.25 pF) it took          it, and the branch from gate to          trunk pin: slew and branch
      1.04 to 1.26 ns with a 1.3 to 1.6 ns slew, and          partition clock port is budgeted at 0.86 rows pass on the routed top
      leaves behind a 2.0 ns gate passed 5.1 ns.              ns.                                      (R15, R19, section 2)
DR-10 A partition pitch of 1,020.16 um is 2,125.33   medium   The channels are 40.32 um wide, the      CI floorplan check of the top
      sites, so u_channel1 and u_channel2 sat 0.16            pitch is 1,056.48 um, and each partition (R3, R4)
      and 0.32 um off the top's vertical tracks.              origin is on the site and row grid.
DR-11 The pipeline holds about 3,000 flops, not      medium   The partition is 1016.16 x 1625.40 um,   cell and flop counts of the
      2,600, and with hold and tie cells the first            the block 5292.00 x 1965.60 um (175 by   first synthesis in runs/,
      outline came to 51.6% against 48% within 2              65 units), and each partition has 10     placed utilization in the CI
      points.                                                 scan chains.                             floorplan check
DR-12 rst_mem_n while the packer gate is off leaves  high     The write side's flush synchronizer runs test=overflow (rst_mem_n
      the write side's flush synchronizer without             on the ungated clk_smp, and a pending    with the block idle)
      clock edges, so the flush never completes and           flush forces the packer gate on until it
      the FIFO stays unusable.                                is acknowledged.
DR-13 rst_mem_n during read-back flushes the words   high     The read-back stops, and                 test=readback
      in the FIFO while the read-back goes on, so             READBACK_FLUSHED and READBACK_DONE are
      words are lost and the later buckets move into          set. Software reads the envelope again
      their places.                                           from bucket 0.
DR-14 rst_smp_n alone flushes the read side and      high     The offered word and mem_valid stay      test=overflow, test=sweep
      drops mem_valid while a word is offered and             until mem_ready takes the word. The
      mem_ready is low, which breaks the valid/ready          words behind it are flushed, and the
      rule at the port.                                       acknowledge does not wait for mem_ready.
DR-15 The partial stream word at the end of a run,   medium   The partial word is padded with zeros    test=control (ABORT sweep),
      or at ABORT, had no defined outcome, so it              and written before any read-back word,   test=readback
      could be lost or share a word with the first            and read-back starts on a new word.
      read-back word.
===== ============================================== ======== ======================================== ==============================

2 Checks run since the review
=============================

The checks named above for DR-5, DR-6, DR-8 and DR-9 were run on the routed top
of R12, R15, R19, R23, R25 and R28 and on the partition of R14, R17, R22, R25 and
R28. Their results are listed
below.

===== ==== ==================================== ==========================================================
ID    Run  Check                                Result
===== ==== ==================================== ==========================================================
DR-5  R12  crossings, routed top                passed alone (5 of 5) once the reset entry for shift
                                                mode, which matched nothing, was removed
DR-5  R15  crossings in the whole sign-off, on  pass: 28 crossings, 22 into the FIFO's synchronizers and 6
           the final database                   into the reset synchronizers, none unlisted
DR-5  R15  test=resets and test=sweep           pass in the bench on the RTL, and in the gate-level runs
                                                on the synthesized and final netlists from four initial
                                                states each
DR-5  R15  four-state run on the routed         pass, 8 release orders
           netlists
DR-6  R12  scan shift, top's routed netlists    pass, 51 checks
DR-6  R14  scan shift, partition's final        pass, 10 chains of 275 to 284 flops (the partition has no
           netlist                              synchronizer stage to probe)
DR-6  R15  scan shift, top's routed netlists    pass, 51 checks: 48 chains, the flop census, and all 50
                                                synchronizer stages holding zero after the zero run
DR-8  R12  flat timing of both levels           hold -0.116 ns on 246 endpoints at the fast corner, top
                                                inputs into the partitions' networks
DR-8  R14  partition sign-off timing            hold met in both modes at every corner, +0.050 ns at the
                                                fast corner
DR-8  R15  top sign-off timing, and flat timing hold -0.083 ns on 14 endpoints at the fast corner and
           of both levels                       -0.095 ns on 11 at the slow corner, all between the top's
                                                own registers, with no miss at a port or a partition
                                                input; open in the pending list
DR-9  R12  trunk report, routed top             6 targets missed, among them the partition clock ports
                                                0.146 ns apart and the clk_mem east trunk net at 2.67 ns
                                                of slew
DR-9  R15  trunk report, routed top with its    the 550 trunk pins within their Liberty limit (worst
           extracted wires, slow corner         0.513 ns against 2.507 ns), regional gates at 1.593 to
                                                1.716 ns, gate to partition clock port 0.419 to 0.564 ns
                                                against 0.86 ns, ports within 0.031 ns, and no leaf later
                                                than 4.779 ns; the report fails one other target, the
                                                skew inside a partition (0.655 ns against 0.6 ns)
DR-5  R19  crossings in the whole sign-off of   pass, 5 of 5 items
           the release top
DR-6  R17  scan shift, partition's final        pass, 12 checks
           netlist
DR-6  R19  scan shift, top's routed netlists    pass, 51 checks
DR-8  R17  partition sign-off timing            hold met at every corner and mode, +0.050 ns at the fast
                                                corner
DR-8  R19  top sign-off timing                  setup and hold met at every corner and mode (slack group,
                                                36 of 36 items)
DR-9  R19  trunk report, routed top with its    534 trunk pins within their limit (worst 0.521 ns against
           extracted wires at each corner's     2.507 ns), regional gates at 1.620 to 1.750 ns, gate to
           capacitance, slow corner             partition clock port 0.423 to 0.576 ns, ports within
                                                0.049 ns, block skew 0.746 ns; the skew inside a partition
                                                (0.654 ns against 0.6 ns) stays a miss
DR-5  R23  crossings in the whole sign-off of   pass, 5 of 5 items
           the release top
DR-6  R22  scan shift, partition's final        pass, 12 checks
           netlist
DR-6  R23  scan shift, top's routed netlists    pass, 51 checks
DR-8  R22  partition sign-off timing            hold met at every corner and mode, +0.050 ns at the fast
                                                corner
DR-8  R23  top sign-off timing, and flat timing setup and hold met at every corner and mode (+0.221 ns and
           of both levels                       +0.053 ns); flat timing hold +0.0372 ns at the fast corner
DR-9  R23  trunk report, routed top with its    582 trunk pins within their limit (worst 0.467 ns against
           extracted wires at each corner's     2.507 ns), regional gates at 1.777 to 1.917 ns, gate to
           capacitance, slow corner             partition clock port 0.437 to 0.576 ns, ports within
                                                0.050 ns, block skew 0.607 ns, and the skew inside a
                                                partition 0.418 ns, which passes
DR-5  R25  crossings in the whole sign-off of   pass, 5 of 5 items
           the release top
DR-6  R25  scan shift, both levels' routed      pass, 12 checks (partition) and 51 checks (top)
           netlists
DR-8  R25  sign-off timing of both levels, and  setup and hold met at every corner and mode: partition
           flat timing of both levels           +0.062 / +0.050 ns, top +0.105 / +0.023 ns; flat timing
                                                setup +0.0615 ns, hold +0.0228 ns at the fast corner
DR-9  R25  trunk report, routed top with its    573 trunk pins within their limit (worst 0.543 ns against
           extracted wires at each corner's     2.507 ns), regional gates at 1.561 to 1.688 ns, gate to
           capacitance, slow corner             partition clock port 0.422 to 0.575 ns, ports within
                                                0.037 ns, latest leaf 4.973 ns, block skew 0.785 ns
                                                against 0.8 ns, skew inside a partition 0.418 ns
DR-5  R28  crossings in the whole sign-off of   pass, 5 of 5 items
           the top
DR-6  R28  scan shift, both levels' routed      pass, 12 checks (partition) and 51 checks (top)
           netlists
DR-8  R28  sign-off timing of both levels, and  partition setup -0.017 ns at the slow corner in func mode
           flat timing of both levels           (start_e2 into u_network/interval_right[13]), a miss,
                                                after an ECO stage whose result differs from R25's; hold
                                                +0.050 ns; top +0.105 / +0.023 ns; flat timing setup
                                                -0.0174 ns at 4 endpoints, hold +0.0228 ns
DR-9  R28  trunk report, routed top             pass; the top's database is R25's, with the same
                                                figures, block skew 0.785 ns
===== ==== ==================================== ==========================================================

In the release build (R25) the check of every finding passes. The skew inside
a partition, which the trunk report also judges and which no finding raised,
was a miss in R19 and passes in R23 and R25.

Sign-off leaves the paths between clk_smp and clk_cfg to timing, because the two
clocks are declared related. Among the hold misses of R15 are the sequencer's
event flags into the register file, which are such paths. The partition clock
ports carry no slew limit, and the trunk report of R15 reads 0.357 ns at the
slow corner on the worst of them (u_channel3).

3 Release 1.1: the record interrupt
===================================

The change that adds RECORD_DONE (IRQ_STATUS bit 3) as an ECO on the released
top was reviewed before it was built. Each finding is listed below with its
severity, its fix and the test, run or check that covers it. The interface
document's section 5.7 defines the event.

===== ============================================== ======== ======================================== ==============================
ID    Failing case                                   Severity Fix, or reason for none                  Covered by
===== ============================================== ======== ======================================== ==============================
CR-1  At R = 16 with one channel, RECORD_LENGTH 1    high     The event is the record's end at the     test=registers (its record
      and RECORD_COUNT 6, each record adds 3 bytes            sequencer, for progress and abort        interrupt case checks the
      to the packer, so records 1 to 5 raised the             decisions. It promises nothing about     event against RECORDS_DONE),
      event with STREAM_WORDS at 0 and the FIFO               the stream, and software finds the       interface section 5.7
      empty.                                                  stream position through STREAM_WORDS.
CR-2  The sequencer's record end reads about 96      medium   The register file derives the event      ECO goals cells_added (97)
      register bits, so a copied cone would add               from RECORDS_DONE, which it already      and nets_rerouted (324), set
      about 60 cells and reroute every input net:             reads; the sequencer's cone is kept out  from the first synthesis and
      some 100 cells and 200 nets with the read               of the patch. The ECO's goals come from  placement; the run record
      mux, against 20 to 40 cells estimated.                  its first synthesis and placement.
CR-3  The router moves trunk wires whatever FIXED    medium   New cells keep 5 um from the trunk's     eco-top (trunk wires before
      or dont_touch says, [frozen] clock_tree does            wires and cells, the trunk nets are      and after, trunk report with
      not compare wires, and leaves were built to a           held as special wires while the touched  block skew), the ECO's whole
      fanout of 8, with block skew at 0.785 against           nets are routed, and each new flop joins sign-off (frozen clock_tree,
      0.8 ns and top hold at +0.023 ns.                       a clk_cfg leaf of at most 7 loads.       slack)
CR-4  The model counted a run's records in one pass, medium   The model raises events per clock, the   test=registers: records
      records at the trigger hold-off limit end 2.5           latency is specified as one clk_cfg      spaced for a read and a clear
      clk_cfg cycles apart, and no document gave              edge, records are spaced where software  between them, a burst at the
      the latency from a record's end to                      clears the bit between them, and a burst hold-off limit, a clear with
      IRQ_STATUS, so no test could be written.                at the hold-off limit is checked through an event, the enable off and
                                                              RECORDS_DONE.                            on, ABORT in mid-record, and
                                                                                                       rst_cfg_n alone after an odd
                                                                                                       count
CR-5  The ECO configuration includes the top's       medium;  The ECO's configuration has its own      the ECO's whole sign-off
      locked limits, so its mutant score (25 of 30   partly   pending row for the release's score,     (mutants, lock)
      against 26) would fail it. The expectation     mistaken with the release's reason, and a mutant
      that its lock check would fail under another            drawn in the new logic must be caught.
      name does not hold: a lock run passed.
===== ============================================== ======== ======================================== ==============================

The checks named for CR-1 to CR-5 were run as listed below.

===== ==== ==================================== ==========================================================
ID    Run  Check                                Result
===== ==== ==================================== ==========================================================
CR-1  CI   test=registers on the patched copy   pass in the bench check of signoff/gadwall_eco.toml (CI of
           (eco-bench-signoff)                  69fe6df), and in the gate-level runs of R34's whole run
CR-2  R34  goals of the ECO's whole sign-off    pass: 97 cells added against 97, 314 nets rerouted against
                                                324; the sequencer's record-end cone is not copied
CR-3  R34  eco-top and the ECO's whole          none of the 60 trunk nets with other wires, insertion up
           sign-off                             14 ps at most; trunk report pass, block skew 0.783 ns;
                                                frozen clock_tree pass within its exceptions; hold
                                                +0.023 ns
CR-4  CI   test=registers: the record           pass; the patched model's tests and the cases generated
           interrupt case                       again (eco-model-test) pass
CR-5  R34  mutants and lock in the ECO's whole  lock pass; mutants 25 of 30 against 26, open in
           sign-off                             signoff/pending under gadwall_eco with the release's
                                                reason; no mutant was drawn in the new logic in the
                                                default draw or in seeds 2 and 3 (R33)
===== ==== ==================================== ==========================================================

In release 1.2 the change is part of the RTL and both levels are built from
synthesis, so no ECO goals, frozen table or ECO configuration cover CR-2, CR-3
and CR-5 any longer. Their cover in the base build is SC-4 (section 4).

4 Review of the spare-cell release
==================================

The plan of release 1.2, which takes the record interrupt into the base and
adds spare islands at both levels, was reviewed before it was built. Each
finding is listed below with its severity, its fix in the plan and the test or
check that covers it. The Gadwall-PDD specification, section 7.4, gives the
islands.

===== ============================================== ======== ======================================== ==============================
ID    Failing case                                   Severity Fix, or reason for none                  Covered by
===== ============================================== ======== ======================================== ==============================
SC-1  The plan set dont_touch on every spare gate,   high     The supplies are connected before        the island check, seen to fail
      and global_connect skips a dont_touch                   dont_touch is set, and the island check  on a spare with an open supply
      instance, so no spare gate was ever connected           confirms that every spare supply pin is  pin; sign-off's grid check in
      to the supplies.                                        on VDD or VSS.                           both whole runs
SC-2  The island table left flops beyond the         medium   Two islands in the top's memory-writer   the island check's distance
      distance rule: a flop of the top's                      port region and two in the partition's   figure on both final layouts
      memory-writer port region at (100, 780) um lay          east column. The rule applies to every
      440 um from any island, and a register of the           flop and clock gate.
      partition's east column at (990, 20) um about
      300 um. The rule was stated for flops in one
      place and for every logic cell in another.
SC-3  The island mix holds 18 cells, but the plan    low      18 cells an island.                      the island check's count
      counted 19.
SC-4  The record interrupt's row could not pass in a low      The record interrupt case passes on the  the bench and the gate-level
      base build: CR-2 and CR-3 were covered by the           RTL and on the final netlist, a mutant   simulation in both whole runs,
      ECO's goals and frozen table, and CR-5 by the           drawn in the record interrupt's logic    and the mutant check
      mutant score of the ECO's configuration.                must be caught, and the release's mutant
                                                              shortfall stays listed.
===== ============================================== ======== ======================================== ==============================

The same review scaled the top's static IR drop to full load. It comes to about
0.77%, or 0.95% if the worst node draws mostly from the partitions, against the
top's share of 1.0%. Sign-off now takes power and drop of both levels over the
workload's full-load window (specification, section 13), so the release run
measures the drop at full load.

The checks named for SC-1 to SC-4 were run as listed below.

===== ==== ==================================== ==========================================================
ID    Run  Check                                Result
===== ==== ==================================== ==========================================================
SC-1  R36  island check on both final layouts:  pass at both levels
           every spare supply pin
SC-1  R36  island check's failing inputs        pass at both levels, each case fails on its item
           (tests/check_spares_bad.sh): missing
           cell, open supply pin, flop beyond
           250 um, loaded gate output, untied
           input
SC-1  R36  grid check in both whole sign-off    pass in both whole runs, 7 of 7 items each
           runs
SC-2  R36  island check's distance figure,      partition 223.29 um, top
           largest distance from any flop or    223.95 um, against 250 um
           clock gate to an island
SC-3  R36  island check's count and mix on both 19 and 24, every island 18 cells of the planned mix and ties
           final layouts
SC-4  R36  test=registers, its record interrupt pass, in gatesim (24 of 24 items) at both levels
           case, on the RTL and in the
           gate-level runs of both whole runs
SC-4  R36  mutants in both whole sign-off runs  none drawn there, nor with seeds 2 and 3 on the same RTL; the release's shortfall
                                                25 of 30, listed in signoff/pending
===== ==== ==================================== ==========================================================

5 Review of the metal-only change
=================================

The plan of release 1.2.1, which adds ERROR bit 4 (COMMAND_IGNORED) on the
top's spare islands in the metal layers alone, was reviewed before it was built,
against the requirements, the released design and the sign-off command's help.
The review found sound that one sequencer flop suffices, that the case table
follows the sequencer's ignore decision (state not idle and a start edge), that
the logic fits two islands on each side, that the islands' flops sit on ungated
leaves, and that each planted fault can fail the bench. Two findings were serious
and two minor, and the plan was fixed for each. The interface specification,
section 5.8, defines the bit.

===== ============================================== ======== ======================================== ==============================
ID    Failing case                                   Severity Fix, or reason for none                  Covered by
===== ============================================== ======== ======================================== ==============================
MO-1  The plan routed the touched nets with the      high     The touched nets are routed in a scratch sign-off frozen and goals, and
      router on the whole routed top, which also              session read from the DEF, with every    the trunk wire compare of the
      moves neighbours and clock trunks whatever              other net held as special wires, and     change's layout against
      their wire type or dont_touch. The island               spliced back, as release 1.1's ECO did.  release 1.2's top
      flops' leaves and the trunk nets beside the             No other net is released, and
      rewired gates would be routed again, as 16 of           nets_rerouted equals the committed count
      the 60 rule nets were in release 1.2's timing           of touched nets.
      ECO, and a goal that counts released nets
      could not be fixed before routing.
MO-2  With a run active, a RUN_START taking effect   high     The flop is cleared on the clk_smp edge  test=registers: rst_smp_n
      on clk_cfg edge C0 sets the sequencer's flop            with its asynchronous reset tied high,   asserted 10 ns after the
      on the mid-cycle clk_smp edge, and rst_smp_n            like the sequencer's other flops that    start's edge (flagged) and
      is asserted before C1. A clear on the clk_smp           clk_cfg reads. The case reads: a clk_smp 2 ns after it (not flagged),
      edge leaves ERROR bit 4 set at C1, although             reset raises no event, and a start       on the patched RTL and in
      the plan said that a clk_smp reset sets                 ignored before the reset began is still  gate-level simulation of the
      nothing. An asynchronous clear can fall at any          flagged.                                 change's netlist
      time before C1, so error_q[4], IRQ_STATUS bit
      2 and irq_q could capture different values.
MO-3  The event follows the CONTROL write by one     low      The interface specification states that  equiv in the change's whole
      clk_cfg cycle and the next write, an ERROR              the two cannot meet for bit 4, and why.  sign-off
      clear, takes effect three cycles after it at            Equivalence of the final netlist with
      the earliest. A bench case with an event and a          the patched RTL, in which bit 4 shares
      clear of bit 4 in one cycle cannot be written,          the next-state logic of bits 0 to 3,
      so a fault in which the clear wins would pass           holds the priority.
      the bench.
MO-4  The plan gave the phase-dependent outcome to   low      The case table gives both outcomes for   test=registers: last record
      the clk_cfg cycle after RUN_DONE is set. A              the cycle that ends on the done event,   end in clocks 20 and 21 with
      start in that cycle is decided while the                and "not set" for the cycle after.       the stimulus started on a
      sequencer is idle and is always taken. The                                                       clk_cfg edge, RUN_START and
      cycle that depends on phase is the one that                                                      READBACK_START in both cycles;
      ends on the edge setting RUN_DONE: the start                                                     a read-back ended by ABORT
      is flagged if the drain ended on the                                                             with a start racing
      mid-cycle clk_smp edge and taken if it ended                                                     READBACK_DONE
      on the aligned edge.
===== ============================================== ======== ======================================== ==============================

The checks named for MO-1 to MO-4 and the change's faults were run as listed
below, on the patched copy that make eco-sources writes and with the change's
sign-off configuration. R40 is the release run (make signoff from 48d4263),
R39 the same run from 3e6a2e8, and eco-bench-signoff the patched copy's bench
run while the change was written, before the sequencer's decision was
rewritten for synthesis (run record of R37 to R40, section 2.2).

===== ======================= ===================================== ==============================================================
ID    Run                     Check                                 Result
===== ======================= ===================================== ==============================================================
MO-1  R39, R40                sign-off frozen and goals, and the    frozen 6 of 6 (base layers, ports, pins, pin order, outline,
                              trunk wire compare of the change's    clock tree), goals 8 of 8 (0 cells added, removed, moved or
                              layout against release 1.2's top      resized, 26 nets rerouted), 0 of 60 rule nets and 0 of 870
                                                                    clock nets with other wires (make eco-trunk)
MO-2  R39, eco-bench-signoff  test=registers, rst_smp_n after and   pass on the patched RTL (bench 17 of 17) and on the change's
                              before the decision                   final netlist (gatesim 24 of 24)
MO-3  R39, R40                equiv in the change's whole sign-off  6 of 6 items, every register of the patched synthesis matched
MO-4  R39, eco-bench-signoff  test=registers, starts racing the end pass; with the racing write of a run that goes idle on the
                              of a run and of a read-back           first edge of a cycle placed one clk_cfg cycle earlier, the
                                                                    bench failed, so the writes lie on the boundary
All   R39, R40 faults         the three planted faults: clear of    R40: 3 of 3, each by test=registers. R39: 2 of 3, since the
                              bit 4 lost, both starts while idle    patch of the both-starts fault was written against the first
                              flagged, no IRQ_STATUS bit 2          form of the decision and no longer applied (an error, not a
                                                                    catch)
All   R39, R40 mutants        coverage and mutants of the patched   coverage 3 of 3; mutants all 25 of 30 against 26, the
                              copy                                  release's five survivors, listed in signoff/pending, and
                                                                    control 18 of 20; no mutant drawn in the new logic
All   mutants, seeds 2 and 3  review draws on the patched copy      seed 2 drew the new flop's reset value and seed 3 the ERROR
                              (eco-bench-signoff)                   write decode, both caught by test=registers; seed 2 reads
                                                                    all 23 of 30, its seven survivors in release 1.2's logic,
                                                                    and seed 3 passes both draws
===== ======================= ===================================== ==============================================================

The two control survivors of the default draw cannot be caught at the ports. Bit
16 of the sequencer's start clock count is zero for every ratio that the register
file accepts, because R = 2^20 gives 0xFFFF at most. clear_e8 of a channel's
envelope merge feeds only flops that rst_smp_n clears, and the reset
synchronizer holds every reset across at least one clk_smp edge, on which
clear_e8 copies its cleared input, so a lost reset of it changes nothing that
leaves the merge.
