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
DR-5  rst_smp_n alone cleared mem_valid 2 ns before  high     The FIFO sides flush each other only     test=resets, test=sweep, and the
      a clk_mem edge. rst_cfg_n alone cleared                 through a synchronized request and       crossings check on the final
      run-control flops at any time, on paths timed           acknowledge. Flops that launch paths     netlist (open)
      only from clk_cfg edges.                                between clk_cfg and clk_smp are cleared
                                                              synchronously. Regional gates are on in
                                                              reset.
DR-6  Reset synchronizer flops are scan flops, so a  high     With test_mode at 1 each reset and       scan shift simulation with
      0 shifted into a second stage cleared its               flush-request synchronizer passes its    zero runs (tests/scan_shift):
      domain, and the chains read zeros from then             reset port through. The reset ports are
      on.                                                     held high in shift mode.                 partition run R2; top open
DR-7  Choosing CLOSES_PER_CLOCK by cell count, for   medium   The value stays at 4 and the size        test=ratios (R = 4 and 5),
      example 18,600 at 4 against 16,700 at 3, would          estimate is corrected. The minimum ratio test=registers (R = 3
      have set 3 and lost R = 4 and 5 and the                 is the smallest R with ceil(16 / R) at   rejected), cell counts in
      idle-power target at R = 4. 16 / 3 is not an            most the value.                          the specification (R2)
      integer.
DR-8  Taken against an ideal clock at the port, the  medium   The reference is stated. Hold needs      fast-corner hold in the
      0 ns minimum input delay gave hold misses of 4          about 0.5 ns of path, allowed as one     sign-off timing of both levels
      to 5 ns, or 7,900 delay cells. The finding was          delay cell per input bit.                (open: next milestone), hold
      partly mistaken, because port budgets count                                                      cells in runs/
      from the mean clock arrival at the port
      registers.
DR-9  sg13g2_slgcp_1 has unit drive. Into the 2 mm   medium   Each gate drives a sg13g2_buf_16 beside  trunk report with slew at each
      branch to u_channel3 (0.20 to 0.25 pF) it took          it, and the branch from gate to          trunk pin (open: next
      1.04 to 1.26 ns with a 1.3 to 1.6 ns slew, and          partition clock port is budgeted at 0.86 milestone)
      leaves behind a 2.0 ns gate passed 5.1 ns.              ns.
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
