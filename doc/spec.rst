===========================
Gadwall-PDD specification
===========================

Gadwall-PDD is the peak-detect and envelope decimator of a four-channel, 12-bit,
2.2 GS/s oscilloscope acquisition ASIC, built in IHP SG13G2 for a 137.5 MHz
clk_smp. Each channel delivers 16 interleaved samples in each clk_smp cycle. The
block reduces each channel to min/max pairs over a decimation ratio R from 4 to
2^20, folds the pairs into a per-bucket envelope across acquisitions, and streams
them to the memory writer when R is 16 or more. The ports, registers and data
formats are given in the Gadwall-PDD interface specification and are not repeated
here. Findings of the Gadwall-PDD design review are cited by their numbers (DR-1 to
DR-15, CR-1 to CR-5, SC-1 to SC-4 and MO-1 to MO-4).

This specification describes release 1.3.1. The per-record interrupt and ERROR
bit 4, COMMAND_IGNORED, are part of the sources (sections 4.2, 15 and 16). Both
levels carry spare islands, so that a later fix can be made in the metal layers
alone (section 7.4), and sign-off takes power and IR drop over the workload's
full-load window (section 13).

1 Design
========

1.1 Levels
----------

The design is built in two levels. The channel partition is hardened once and
placed four times in the top, as listed below.

=============== ============= ======================================== ================== ======
Level           Instances     Contents                                 Cells (estimate)   SRAMs
=============== ============= ======================================== ================== ======
gadwall_channel u_channel0 to min/max network, running extremum, bank  17,000 each, 3,000 4 each
                u_channel3    rotator, envelope merge                  of them flops
gadwall         1             register file, record sequencer, packer, 10,000 of its own, 4
                              stream FIFO, read-back pipeline, clock   the 544 read-back
                              trunk and regional gates                 flops included
=============== ============= ======================================== ================== ======

The block holds about 78,000 cells and 20 SRAMs.

1.2 Sizing parameter
--------------------

The parameter CLOSES_PER_CLOCK of gadwall_channel is the number of intervals that
the min/max network can close in one clock, and it sets the size of the network.
It is 4 and is accepted from 2 to 4. The lowest ratio that a value supports is the
smallest R for which ceil(16 / R) does not exceed the value, as listed below. The
register file rejects any lower ratio.

================ ========= ====================
CLOSES_PER_CLOCK Minimum R Ratios not supported
================ ========= ====================
4                4         none
3                6         4 and 5
2                8         4 to 7
================ ========= ====================

The value stays at 4, because R = 4 and R = 5 and the idle-power target at R = 4
need it. If the count at 4 differs from 17,000, the size estimate is corrected and
the function is kept (DR-7). The top instantiates the partition with no parameter
override.

1.3 Cell counts at first synthesis
----------------------------------

The first synthesis of the partition at each accepted value gives the counts
below. Logic cells are counted, with buffers and ties left aside.

================ ========= ====== ======
CLOSES_PER_CLOCK Minimum R Cells  Flops
================ ========= ====== ======
2                8         13,017 2,627
3                6         14,091 2,726
4                4         14,827 2,825
================ ========= ====== ======

These counts come from one quick mapping of each value onto the slow-corner
library, with clock gating and without placement. The flow's own synthesis at 4
(run R2) gives 13,895 logic cells and 2,831 flops, with 1,270 buffers and 13 ties
left aside. The partition is therefore smaller than the 17,000 cells first
estimated, and its outline was resized from this count (section 7).

The planned size is corrected to what the design measures at CLOSES_PER_CLOCK =
4, in the run R25 (both levels built by make signoff from a clean checkout; the
partition is identical to R22's). The counts below are
those of scripts/cell_count.py. Logic cells include the flops and clock gates
and leave out buffers, delay cells, ties, fill, taps, decap and antenna cells,
which are given apart.

=============== ============== ============ ========== ========== ===========
Level           Stage          Logic cells  Flops and  Buffers    Total
                                            gates
=============== ============== ============ ========== ========== ===========
gadwall_channel synthesis      13,895       2,875      1,270      15,165
gadwall_channel final layout   14,091       2,875      5,009      19,100
gadwall (own)   synthesis      9,438        2,346      715        10,153
gadwall (own)   final layout   9,571        2,342      6,619      16,190
Block           synthesis      65,018       13,846     5,795      70,813
Block           final layout   65,935       13,842     26,655     92,590
gadwall_channel spares         266          38         38         304
gadwall (own)   spares         336          48         48         384
Block           spares         1,400        200        200        1,600
=============== ============== ============ ========== ========== ===========

The block therefore holds about 66,000 logic cells, against the 78,000 cells of
section 1.1, and 93,000 cells with the buffers of the final layout.

The spares rows are release 1.2's spare islands as planned (section 7.4): 19
islands of 18 cells in the partition and 24 at the top. An island's 12 gates
and 2 flops count as logic cells, and its buffer and delay cell as buffers.
Its two ties are left out, as in the other rows, so the islands hold 342 cells
in the partition, 432 at the top and 1,800 in the block. The other rows are
those of R25, without islands.

2 Clocks and modes
==================

Three clocks enter the block. clk_cfg is synchronous to clk_smp at 2:1 with rising
edges aligned at the ports, and paths between the two are timed in both directions
with no exceptions. clk_mem is asynchronous to both. Setup uncertainty is 3% of the
period and hold uncertainty is 50 ps. The clocks are listed below.

======= =========== ====================== ===================== ================ ==============================
Clock   Period (ns) Setup uncertainty (ns) Hold uncertainty (ns) Port             Loads
======= =========== ====================== ===================== ================ ==============================
clk_smp 7.2727      0.218                  0.050                 north, above     partitions, sequencer, packer,
                                                                 channel 1-2      FIFO write side
clk_cfg 14.5454     0.436                  0.050                 south, centre    register file
clk_mem 8.0000      0.240                  0.050                 west, south part FIFO read side, memory-writer
                                                                                  port, read-back pipeline
======= =========== ====================== ===================== ================ ==============================

Because clk_cfg and clk_smp are timed against each other, the clk_cfg tree is
balanced into the clk_smp insertion window (section 8). Each crossing to or from
clk_mem is a two-stage synchronizer or a FIFO word qualified by a synchronized
pointer, and is bounded by set_max_delay (section 11).

Two modes are signed off. Their names are those used by the sign-off limits.

===== ========= ======= ===================================== =============================
Mode  test_mode scan_en Clock ports                           Setup / hold uncertainty (ns)
===== ========= ======= ===================================== =============================
func  0         0       periods above                         as above
shift 1         1       all three at 40 ns (25 MHz), in phase 1.2 / 0.05
===== ========= ======= ===================================== =============================

3 Channel partition
===================

Each partition takes its channel's 16 lanes on its north edge and a control word
from the sequencer on its south edge. The sequencer owns the interval phase, so
the four channels close their intervals in the same clocks. The control word of a
clock reaches the partition two cycles after that clock's lanes. The network
therefore first builds range tables that do not depend on the interval boundaries,
and applies the boundaries from its third stage.

3.1 Pipeline
------------

Edge En is the n-th rising clk_smp edge after E0, the edge at which the partition's
input registers capture smp_data and smp_valid. The sequencer captures
smp_trig_valid, smp_trig_lane and the four channel valids at the same edge. The
pipeline is listed below.

==== ================ ============================================================
Edge Unit             Registered at this edge
==== ================ ============================================================
E0   input            smp_data and smp_valid, at the north edge
E1   network          prefix and suffix extremes inside each group of four lanes,
                      and the control word on the sequencer's output flops
E2   network          extremes across groups, and the control word at the
                      partition's ctl input flops, with no logic before them
E3   network          end decode and, for each of up to CLOSES_PER_CLOCK closed
                      intervals and for the tail, the two table pieces that
                      cover it (the head starts at ctl_start_lane in a start
                      clock)
E4   running extremum pieces joined, first closed interval merged with the carry,
                      and the new carry
E5   pair output      pairs with their bucket numbers, and the stream pair on
                      out_*
E6   bank rotator     each pair with its bank row, in that bank's logic channel
E7   envelope merge   port A read of the bucket, address from the E6 register
E8   envelope merge   A_DOUT, registered at the macro with no logic in between
E9   envelope merge   merged word, and a read-back word on out_*
E10  envelope merge   port B write of the merged word
==== ================ ============================================================

The pieces are joined at E4 rather than E3, because the end decode, a 16-way
select and a compare do not fit one cycle together. Every stage then holds a
single compare level, and the carry loop of E4 remains one 12-bit compare and
select.

The latency from lane input to pair output is fixed at 5 cycles (E0 to E5),
against a limit of 8. Because it is fixed, the sequencer derives the bucket of
each pair from the lane position alone. A read-back word leaves on out_* 7 cycles
after its command is registered (E2 to E9).

3.2 Control word
----------------

One control word is shared by the four partitions. It is driven from the
sequencer's output flops at E1, with no logic after them. Its fields are listed
below.

============== ===== ==============================================================
Field          Width Function
============== ===== ==============================================================
ctl_valid      1     the clock is valid, so its lanes count and the phase advances
ctl_start      1     a record starts in this clock at ctl_start_lane
ctl_start_lane 4     first lane of interval 0
ctl_end_mask   16    bit i set when an interval closes after lane i, with at most
                     CLOSES_PER_CLOCK bits set
ctl_stop       1     the record's last end is in this clock, and lanes after it are
                     outside the record
ctl_bucket     10    bucket of the first pair that closes in this clock, the bucket
                     to read in a read-back clock, or the clear row in bits 9:2
ctl_stream     1     put the closed pair on out_* as a stream pair
ctl_clear      1     write the empty word to row ctl_bucket[9:2] of all four banks
ctl_readback   1     read bucket ctl_bucket and return its word on out_*
============== ===== ==============================================================

A clock with ctl_valid low is ignored and the carry is held, except for ctl_stop,
ctl_clear and ctl_readback, which are honoured in any clock. The lanes of a valid
clock are also ignored while no record is open, that is, after a stop and before
the next start. An abort is ctl_stop with ctl_end_mask zero. The sequencer sets
ctl_stream only when R is 16 or more, where at most one interval closes per clock.

3.3 Output word
---------------

The partition returns one 32-bit word per clock on its south edge, as listed below.

========= ===== ============================================================
Port      Width Function
========= ===== ============================================================
out_valid 1     a word is on out_data in this cycle
out_kind  1     0 for a stream pair, 1 for a read-back word
out_data  32    stream pair {8'h00, max[11:0], min[11:0]} at E5, or a bucket
                word at E9
========= ===== ============================================================

When out_valid is low, out_data is held or zero, with no unknown bits. A stream pair
and a read-back word cannot meet on out_* because a read-back never overlaps a run.

3.4 Running extremum and record boundaries
------------------------------------------

At E4 the first closed interval of the clock is merged with the carried extremum
to form the first pair. The tail is then carried, or the extremum of the whole clock
when nothing closes. The merge is a 12-bit compare and select for the minimum and
the maximum in parallel, and its loop closes in one cycle.

In a start clock the carry is loaded from the head, which begins at ctl_start_lane,
and is not merged. Outside a record the carry is held at the empty value (minimum
0xFFF, maximum 0x000). ctl_stop empties it after the last end of its clock, because
the lanes after that end are outside the record. No sample from before a trigger or
from the dead time between records can therefore reach bucket 0 (DR-1).

3.5 Bank rotation and envelope merge
------------------------------------

The envelope of a channel holds 1,024 buckets in four banks of 256 words. Pair j of
a clock carries bucket ctl_bucket + j and goes to bank (bucket mod 4) at row
bucket / 4, which is bucket bits 9:2. The pairs of one clock have consecutive
buckets, so up to four pairs land in four different banks, and each bank sees at
most one read and one write per clock. The rotator registers each pair at E6 in the
logic channel of its bank, beside the SRAM.

At E9 the merge takes the lesser minimum, the greater maximum and the hit count
plus one, which stays at 255 once it reaches it. A clear command writes the empty
word 0x0000_0FFF to its row in all four banks through port B, no later than E10. A
read-back command takes the path of a fold as far as E8, and its bucket word leaves
on out_* at E9 with no write.

3.6 Read-modify-write spacing
-----------------------------

A fold reads its bucket at E7 and writes it at E10, three edges later. A port A
read of a bucket must therefore come at least 4 edges after the read of that
bucket's previous fold, and never on the edge of a port B write to it. The
partition has no forwarding path, and the sequencer keeps the spacing instead. The
cases are worked below for a last fold whose lanes were captured at edge c, so that
it reads at c + 7 and writes at c + 10.

========================== ============================================ ===================== =======================
Case                       Rule kept by the sequencer                   Earliest next read    Margin
========================== ============================================ ===================== =======================
within a record            each bucket is folded once per record, and   none                  not needed
                           the pairs of one clock go to four banks
next record                a trigger starts a record no sooner than 4   (c + 4) + 7 = c + 11  4 edges after the read,
                           clocks after the clock c of the last end                           1 edge after the write
                           (hold-off)
first record after a clear the record starts 16 clocks or more after    (t + 16) + 7 = t + 23 14 edges after the last
                           the last clear command is issued at edge t,                        clear write
                           and that command writes by t + 9
read-back                  read-back starts 16 clocks or more after the (c + 16) + 7 = c + 23 13 edges after the last
                           control clock c of the last end or of an                           write
                           abort
next run without a clear   RUN_DONE follows the drain, which outlasts   after the drain       more than the hold-off
                           the last write
========================== ============================================ ===================== =======================

Each later read of a bucket therefore comes after the write of its previous fold,
so the read always returns the folded word and no forwarding is needed. The hold-off
of 4 clocks is the smallest that meets the rule.

4 Top
=====

4.1 Units
---------

The top's units are listed below. Each is one module in one file, and SRAMs,
clock gates and synchronizers are placed behind wrappers.

================== ======================== ================ =================================================
Unit               Module                   Clock            Function
================== ======================== ================ =================================================
register file      gadwall_register_file    clk_cfg          AXI4-Lite slave with the registers of the
                                                             Gadwall-PDD interface specification, section 3
record sequencer   gadwall_record_sequencer clk_smp, ungated interval phase and end masks, trigger alignment,
                                                             buckets, record count, hold-off, clear, read-back
                                                             pacing, abort, regional gate enables
packer             gadwall_packer           clk_smp, packer  dense packing of pairs and read-back words into
                                            gate             128-bit words
stream FIFO        gadwall_stream_fifo      clk_smp write,   256 words of 128 bits in four SRAMs, with
                                            clk_mem read     Gray-coded pointers
read-back pipeline gadwall_readback_pipe    clk_mem          rb_in to rb_out through two register stages
SRAM wrapper       gadwall_sram_2p256x32    one per port     kit SRAM with port A for reads and port B for
                                                             writes
clock gate         gadwall_clock_gate       clk_smp          sg13g2_slgcp_1 driving a sg13g2_buf_16
synchronizer       gadwall_sync             receiving clock  two-stage synchronizer
reset synchronizer gadwall_reset_sync       its domain's     asynchronous assertion, synchronous release
                                            clock
================== ======================== ================ =================================================

The sample buses go straight to the partitions with no register in the top,
because the partitions' input registers are E0.

4.2 Register file
-----------------

The register file holds the configuration, status, error and interrupt registers,
and keeps the sticky and RW1C bits in clk_cfg. The paths between clk_cfg and
clk_smp are synchronous and carry no synchronizer. A command pulse lasts one
clk_cfg cycle, which is two clk_smp cycles, and is edge-detected in the sequencer.
An event from the sequencer is stretched to two clk_smp cycles, so that clk_cfg
captures it once.

The record event (RECORD_DONE) is derived in the register file from RECORDS_DONE,
which it already reads. A clk_cfg flop holds bit 0 of the count from the previous
edge, and the event is raised when bit 0 differs from it while the count is not
zero. An increment always flips bit 0 and leaves the count above zero, whereas the
clear at RUN_START and a reset of clk_smp leave it at zero. Record ends are at
least 5 clk_smp cycles apart, so each increment is seen alone. The flop has no
reset, so that it follows the count through a reset of clk_cfg and records
counted before that reset raise no event after it. The sequencer is unchanged,
since the register file needs nothing from it but the count (CR-2).

The error events of the sequencer are listed below. Each sets its ERROR bit and
raises IRQ_STATUS bit 2 on the same clk_cfg edge, through one OR of all of them.

================= === ================================================ ====================================
Event             Bit Source in the sequencer                          Width at clk_cfg
================= === ================================================ ====================================
STREAM_OVERFLOW   0   the packer's overflow                            stretched to two clk_smp cycles
STREAM_FLUSHED    1   a flush during a streaming run, once per run     stretched to two clk_smp cycles
VALID_MISMATCH    2   enabled valids differ in a clock of a run        stretched to two clk_smp cycles
READBACK_FLUSHED  3   a flush during a read-back, once per read-back   stretched to two clk_smp cycles
COMMAND_IGNORED   4   a start decided while the state is not idle      one clk_smp cycle
================= === ================================================ ====================================

COMMAND_IGNORED comes from one clk_smp flop, which holds the ignore decision for
one cycle. A command pulse lasts one clk_cfg cycle and its start edge is decided
on the clk_smp edge between two clk_cfg edges, so the flop is high exactly when
the next clk_cfg edge samples it and needs no stretch. Like the sequencer's
other flops that clk_cfg reads, it is cleared by rst_smp_n on a clk_smp edge. An
asynchronous clear could fall just before the clk_cfg edge and leave ERROR bit 4,
IRQ_STATUS bit 2 and axi_irq disagreeing (MO-2). ERROR is five bits wide in the
register file, and bit 4 is read, cleared and reset as bits 0 to 3 are.

4.3 Record sequencer
--------------------

The sequencer registers the trigger marker and the channel valids with the lanes
of their clock, and computes one control word for all four partitions. A clock is
valid when the valid of each enabled channel is high. The phase advances only on
valid clocks, and a clock in which the enabled valids differ raises VALID_MISMATCH
during a run. The states are listed below.

========= ============================== ============================================== ========================
State     Entered on                     Work                                           Left for
========= ============================== ============================================== ========================
idle      reset, or the end of a run or  all five regional gates off                    setup
          read-back
setup     RUN_START or READBACK_START    gates on, for 3 clocks and until the flush     clear, armed or
                                         handshake of a reset has completed             read-back
clear     setup after RUN_START with     ctl_clear for rows 0 to 255, one row per       armed
          CLEAR_ON_START set             clock, then a wait of 16 clocks, with triggers
                                         ignored
armed     the end of the clear, setup    waits for the first trigger in a valid clock   record
          after RUN_START with no clear,
          or the hold-off with records
          left
record    a trigger                      ctl_start at smp_trig_lane, end masks and      hold-off
                                         buckets, and ctl_stop in the clock of the last
                                         end
hold-off  the last end of a record       4 clocks from the clock of the last end, with  armed, or drain after
                                         triggers ignored                               the last record
drain     the hold-off after the last    waits for the pipeline and the packer's pad    idle
          record, or an abort of a run   word, then raises RUN_DONE
read-back setup after READBACK_START     buckets 0 to RECORD_LENGTH - 1, one bucket of  idle, with READBACK_DONE
                                         each enabled channel per clock, paced by FIFO
                                         free space
abort     ABORT, or rst_cfg_n asserted   ctl_stop with an empty end mask, and the pairs drain after a run, idle
                                         already closed complete                        after a read-back
========= ============================== ============================================== ========================

The regional gate enables come from sequencer flops on the ungated clock. The gate of channel k is on from at least 2 clocks before its first control
word of a run, clear or read-back until at least 16 clocks after its last, so that
its pipeline drains and out_valid returns low. The packer gate is on while a run or
read-back is active, while its stream drains, and while a flush is pending.

4.4 Packer
----------

The packer registers the four out_* words at its input, with no logic before the
flops, because they come from up to 4 mm away. It appends the pairs of the enabled
channels to a bit stream in channel order and cuts it into 128-bit words from bit
0, as the Gadwall-PDD interface specification, section 4.2, gives. Read-back words
are packed four bucket words to a 128-bit word (section 4.3 there). A packer period
is the smallest number of closes, or of read-back clocks, that fills whole words.
Its length for each number of enabled channels is listed below.

================ ============= ============ ================================ ================ ===============
Enabled channels Stream closes Stream words Stream words per clock at R = 16 Read-back clocks Read-back words
================ ============= ============ ================================ ================ ===============
1                16            3            0.1875                           4                1
2                8             3            0.375                            2                1
3                16            9            0.5625                           4                3
4                4             3            0.75                             1                1
================ ============= ============ ================================ ================ ===============

The stream of a run starts on a new word, at the start of a period. When the run
ends, by its last record or by ABORT, a partial word is padded with zeros and written
to the FIFO before any read-back word. After an overflow or a flush the packer
writes no further stream word in that run, because pairs carry no channel or bucket
tag and a lost word would misplace all later pairs (DR-4). The packer counts the
words written for STREAM_WORDS.

4.5 Stream FIFO
---------------

The FIFO holds 256 words of 128 bits in four gadwall_sram_2p256x32, one for each
32-bit slice of the word. The SRAM wrapper gives port A for reads and port B for
writes, so the FIFO writes through port B on the packer branch of clk_smp and
reads through port A on clk_mem. The write and read pointers are Gray-coded and
pass to the other side through gadwall_sync. A_DOUT is registered at the macro, and
an output register with a skid buffer drives mem_data and mem_valid from flops.
That output stage holds up to four words, so with mem_ready low the block holds
260 stream words. The
write side keeps a free count in clk_smp from its write pointer and the synchronized
read pointer, and the sequencer paces read-back by it.

A reset of one side reaches the other side only as a flush request, which is
answered by an acknowledge. The handshake in each direction is listed below.

========= ======================= =================== ================================= ========================
Reset     Cleared                 Request             Flushed on the other side         Acknowledge
========= ======================= =================== ================================= ========================
rst_mem_n FIFO read side, port    gadwall_sync on the write pointer, packer and the     gadwall_sync on clk_mem
          registers, read-back    ungated clk_smp     words in flight, with the stream
          stages                                      or read-back stopped
rst_smp_n sequencer, partitions,  gadwall_sync on     storage, SRAM output register and gadwall_sync on clk_smp,
          packer, FIFO write side clk_mem             skid buffer, but not the word     sent without waiting for
                                                      offered at mem_data when the      mem_ready
                                                      request arrives
========= ======================= =================== ================================= ========================

After the handshake the FIFO is empty, apart from a word still offered at
mem_data, and can be used at once. The handshake obeys the four rules below (DR-12
to DR-15).

================================== ========================================================================
Case                               Rule
================================== ========================================================================
rst_mem_n with the packer gate off The write side's flush synchronizer runs on the ungated clk_smp, and a
                                   pending flush forces the packer gate on until the flush is acknowledged.
rst_mem_n during read-back         The read-back stops and READBACK_FLUSHED and READBACK_DONE are set, so
                                   no later bucket moves into the place of a lost word.
rst_smp_n with a word offered      The read side keeps delivering until the flush request reaches it, so up
                                   to four words, in order, can still be taken at mem_data after rst_smp_n
                                   is asserted. The word offered when the request arrives stays until
                                   mem_ready takes it, and the words behind it are flushed.
end of a run                       The partial stream word is padded and written before any read-back word.
================================== ========================================================================

4.6 Read-back pipeline
----------------------

The read-back bus passes through exactly two register stages on clk_mem, 544 flops
in all. Stage 1 stands at the west end of the read-back corridor beside rb_in, and
stage 2 at the east end beside rb_out. Both stages are cleared by rst_mem_n. Their
behaviour at the ports is given in the Gadwall-PDD interface specification,
section 2.3.

5 Throughput
============

At R = 16 each channel closes one pair per clock, and the stream must lose no pair.
The figures below follow from that.

================================= =============== ================================================
Quantity                          Value           Derivation
================================= =============== ================================================
pairs per clock                   4               one per channel
stream bits per clock             96              4 x 24
stream words per clock            0.75            96 / 128
stream rate                       103.1 M words/s 0.75 x 137.5 MHz
FIFO read rate                    125 M words/s   one word per clk_mem cycle
mem_ready duty needed             82.5%           103.1 / 125, on average
FIFO fill time with mem_ready low 2.52 us         260 / 103.1 M words/s (256 + output stage)
rate with pairs padded to 32 bits 137.5 M words/s above the read rate, so pairs are packed densely
================================= =============== ================================================

Read-back with four channels gives one word per clock, or 137.5 M words/s, which is
more than the read side takes. The sequencer therefore issues a read-back clock only
when the free count covers that clock's words and all words between the bank read
and the FIFO write, about 12, so that no read-back word is dropped (DR-2). With
mem_ready held high, 1,024 words take about 1,130 clk_smp cycles
(1,024 x 8.0 ns / 7.2727 ns = 1,126, plus the pipeline).

6 Memories
==========

All 20 memories are the kit's two-port RM_IHPSG13_2P_256x32_c2_bm_bist, whose
properties are listed below.

============================ ==========================================================
Property                     Value
============================ ==========================================================
size                         702.83 x 136.97 um (96,267 um2)
signal pins                  lower edge
supply pins                  VDD!, VDDARRAY! and VSS!, upright on Metal4
clock to A_DOUT, slow corner 5.3 ns at light load
tied inputs                  BIST inputs off, A_DLY and B_DLY high, byte masks all ones
============================ ==========================================================

The memories are used as listed below.

======================= ===== ============== ======================
Group                   Count Port A (read)  Port B (write)
======================= ===== ============== ======================
u_channelK banks 0 to 3 16    clk_smp, at E7 clk_smp, at E10
stream FIFO             4     clk_mem        clk_smp, packer branch
======================= ===== ============== ======================

A clock-to-output of 5.3 ns leaves about 1.4 ns of a clk_smp period (section 11),
so each read port is registered at the macro. An SRAM clock may arrive up to
0.6 ns before the clock of the logic around it. Figures that rest on the macros'
Liberty are estimates, because the kit gives only abstract views of the SRAMs.

7 Floorplan
===========

7.1 Partition outline
---------------------

The partition's outline is sized from its cells, as worked below.

=================================== ========== ==============================================
Item                                Area (um2) Basis
=================================== ========== ==============================================
scan flops                          192,000    3,000 x 64 um2
other cells                         126,000    14,000 x 9 um2
input hold cells and SRAM tie cells 7,000      about 200 hold cells, one per input bit (DR-8)
standard cells                      325,000    sum of the above
with clock tree and repair          383,500    +18%
SRAMs                               385,068    4 x 96,267 um2
core at 48% utilization             1,601,000  768,568 / 0.48, or 1.60 mm2
=================================== ========== ==============================================

At 1.6:1 this core is about 1,000 x 1,600 um. With its margins, and in whole sites
and rows, the outline is 1016.16 x 1625.40 um, which is 2,117 sites of 0.48 um by
430 rows of 3.78 um, at 1.600:1 in portrait. Utilization counts standard cells
without fill plus macros, over the core, on the final layout, and must be 48% within
2 points. The outline ratio must hold within 1%. The outline is resized after the
first synthesis (DR-11).

The first synthesis (run R2) gave 13,895 logic cells, fewer than estimated, and
about 308,000 um2 of placed standard cells. The outline is therefore
1003.68 x 1606.50 um, 2,091 sites by 425 rows at 1.6006:1, with a core margin of
10 sites and 2 rows. Utilization at placement is 43.8%, and the clock tree and
repair are expected to add 15 to 20% of cell area, for 46.7 to 47.7% on the final
layout.

7.2 Partition regions
---------------------

The four banks form one column against the west edge, all in orientation MX so
that their pins face north. From the south edge up they are bank 3, bank 2, bank 1
and bank 0. Each bank has an 80 um logic channel above its pin edge for its rotator
register and merge logic. The column is 4 x 136.97 + 4 x 80 = 868 um tall, or
about 870 um. The regions are listed below.

=========== ===================== ================= ================================================
Region      Place                 Size              Contents
=========== ===================== ================= ================================================
bank column west edge, from the   702.83 um wide,   banks 3 to 0 with their logic channels
            south edge            about 870 um tall
east column east of the banks     about 300 um wide rotator buses down to the bank channels, and
                                                    out_* to the south pins
main logic  above the bank column full width, about input registers along the north edge, the
                                  755 um tall       network below them, and the running extremum and
                                                    rotator at its south side
=========== ===================== ================= ================================================

The pins sit on the edges listed below, on the top's track grid.

===== ================================================================================
Edge  Pins
===== ================================================================================
north smp_data in lane order, spread over the width of the main logic, and smp_valid
south ctl_*, out_*, the scan ports, rst_smp_n, and clk_smp beside the east side of the
      bank column
===== ================================================================================

7.3 Block outline
-----------------

The block is sized on the chip's abutment grid of 30.24 um, which is 8 rows of
3.78 um and 63 sites of 0.48 um. Its height is the partition row with a north
margin and the south strip. With the first outline this was 18.90 + 1625.40 +
321.30 = 1965.60 um, and with the resized one it is 18.90 + 1606.50 + 340.20 um,
still 65 units. At
2.7:1 the width would be 175.5 units. With 175 units the outline is
5292.00 x 1965.60 um at 2.692:1, 0.3% below the target, which holds within 1%.
The block outline stays at 175 by 65 units with the resized partition. The
partition row then has a pitch of 1,044.00 um (2,175 sites) with 40.32 um channels,
starting at x = 1,100.16 um, and ends 56 um from the east edge.

The four partitions stand in channel order from west to east in orientation R0, at
a pitch of 1,044.00 um (2,175 sites), which was 1,056.48 um (2,201 sites) with
the first outline. The plain channels between them are 40.32 um
(84 sites) wide and hold only routing and the clock spine. Each origin is a whole
number of sites and rows from the block origin, so that the partitions' pins fall
on the top's tracks (DR-10). The origins are listed below.

========== ======== ========= ====== ========
Instance   x (um)   x (sites) y (um) y (rows)
========== ======== ========= ====== ========
u_channel0 1,100.16 2,292     340.20 90
u_channel1 2,144.16 4,467     340.20 90
u_channel2 3,188.16 6,642     340.20 90
u_channel3 4,232.16 8,817     340.20 90
========== ======== ========= ====== ========

The partition row ends at x = 5,235.84 um and leaves 56.16 um at the east edge.
Its top lies 18.90 um below the north edge. A 40.32 um channel separates
u_channel0 from the west region. The regions of the block are listed below.

============= =========================== ============================== ==================================================
Region        Place                       Size                           Contents
============= =========================== ============================== ==================================================
partition row north, from x = 1,100.16 um 4,135.68 x 1,606.50 um         u_channel0 to u_channel3 and the three channels
                                                                         between them
south strip   below the partition row     5,292.00 x 340.20 um           the trunk root, regional gates, sequencer and
                                                                         register file below channel 1-2, the packer at the
                                                                         west end beside the FIFO column, and the read-back
                                                                         corridor along the south edge
west region   west of the partition row   1,059.84 um (2,208 sites) wide the FIFO column of four SRAMs in orientation MX at
                                                                         its south end, above the read-back corridor, with
                                                                         the memory-writer port beside it
============= =========================== ============================== ==================================================

The outline follows from the two aspect ratios and leaves spare area. The corridor
and the strip keep their sizes, and the spare area stays empty rather than spread.

7.4 Spare islands
-----------------

Both levels carry spare islands, so that a later fix can be made in the metal
layers alone. An island holds the 18 cells listed below: 16 gates, the two ties
among them, and 2 scan flops.

====== ==================== ===== ================
Kind   Master               Count Roles
====== ==================== ===== ================
gate   sg13g2_inv_2         2     inv_0, inv_1
gate   sg13g2_nand2_2       2     nand2_0, nand2_1
gate   sg13g2_nor2_2        2     nor2_0, nor2_1
gate   sg13g2_and2_2        1     and2
gate   sg13g2_or2_2         1     or2
gate   sg13g2_a21oi_2       1     a21oi
gate   sg13g2_o21ai_1       1     o21ai
gate   sg13g2_xor2_1        1     xor2
gate   sg13g2_mux2_2        1     mux2
gate   sg13g2_buf_4         1     buf
gate   sg13g2_dlygate4sd3_1 1     dlygate
tie    sg13g2_tielo         1     tielo
tie    sg13g2_tiehi         1     tiehi
flop   sg13g2_sdfrbp_1      2     flop_0, flop_1
====== ==================== ===== ================

Each cell is named spare_island<N>_<role>, and the island's tie nets are
spare_island<N>_lo and spare_island<N>_hi. Every input of a logic gate and the
D input of each flop are on the low net, and each flop's RESET_B is on the high
net. The gate outputs are left open. The supplies of the 16 gates are connected
before dont_touch is set on them, because global_connect skips a dont_touch
instance. The flops are not dont_touch, since a dont_touch flop stops the clock
tree builder. Each flop takes the clock net of the nearest flop of the island's
clock that no enable gates, and at the top a regional gate counts as the clock
of its region. The flops are stitched into the scan chains of that clock with
SCE on scan_en (section 10).

The islands are created after global placement at the places of the level's
plan and are legalized with the other cells. Every flop and clock gate must lie
within 250 um of an island. The plan's minimum was 18 islands in the partition,
on a grid over the main logic and the bank channels, with at least one beside
each unit's region, one in each bank channel and two in the east column. The
distance rule added one, so that each bank channel holds two. At the top the
minimum was 14 islands: four in the control region, two beside the packer, two
on the FIFO write side of the south strip, two beside the memory-writer port's
skid flops at about y = 290 and 630 um, and two at each end of the read-back
corridor. The distance rule added ten: two in each of the four channels
between the stream FIFO's SRAMs, which hold the SRAMs' read-data registers,
and two in the south strip between the packer and the control region, where
the FIFO's free-space count settles.

The partition's 19 islands are listed below. All of them take clk_smp.

====== ====== ======= ================
Island x (um) y (um)  Region
====== ====== ======= ================
0      170.00 1480.00 input registers
1      500.00 1480.00 input registers
2      830.00 1480.00 input registers
3      170.00 1240.00 network
4      500.00 1240.00 network
5      830.00 1240.00 network
6      170.00 1000.00 network
7      500.00 1000.00 rotator
8      830.00 1000.00 running extremum
9      190.00 845.00  bank 0 channel
10     530.00 845.00  bank 0 channel
11     190.00 627.00  bank 1 channel
12     530.00 627.00  bank 1 channel
13     190.00 408.00  bank 2 channel
14     530.00 408.00  bank 2 channel
15     190.00 189.00  bank 3 channel
16     530.00 189.00  bank 3 channel
17     855.00 180.00  east column
18     855.00 560.00  east column
====== ====== ======= ================

The top's 24 islands are listed below.

====== ======= ====== ============================= =======
Island x (um)  y (um) Region                        Clock
====== ======= ====== ============================= =======
0      2880.00 240.00 control                       clk_smp
1      3050.00 170.00 control                       clk_cfg
2      3300.00 170.00 control                       clk_cfg
3      3470.00 240.00 control                       clk_smp
4      1235.00 230.00 packer                        clk_smp
5      1640.00 230.00 packer                        clk_smp
6      985.00  200.00 FIFO write side               clk_smp
7      985.00  420.00 FIFO write side               clk_smp
8      105.00  290.00 memory-writer port            clk_mem
9      105.00  630.00 memory-writer port            clk_mem
10     60.00   60.00  read-back corridor, west end  clk_mem
11     200.00  60.00  read-back corridor, west end  clk_mem
12     5100.00 60.00  read-back corridor, east end  clk_mem
13     5240.00 60.00  read-back corridor, east end  clk_mem
14     430.00  278.00 FIFO read side, between SRAMs clk_mem
15     760.00  278.00 FIFO read side, between SRAMs clk_mem
16     430.00  448.00 FIFO read side, between SRAMs clk_mem
17     760.00  448.00 FIFO read side, between SRAMs clk_mem
18     430.00  618.00 FIFO read side, between SRAMs clk_mem
19     760.00  618.00 FIFO read side, between SRAMs clk_mem
20     430.00  788.00 FIFO read side, between SRAMs clk_mem
21     760.00  788.00 FIFO read side, between SRAMs clk_mem
22     2020.00 260.00 south strip, packer side      clk_smp
23     2420.00 260.00 south strip, control side     clk_smp
====== ======= ====== ============================= =======

The places are the planned centres of the islands, before legalization. The
island check (section 13) holds each final layout to the plan.

8 Clock trunk
=============

clk_smp enters on the north edge above channel 1-2, at the centre of the partition
row. It runs down that channel as a wide TopMetal1 spine, about 1.65 mm long, to the
trunk root in the south strip. A sized buffer chain at the root sets the latency
at the regional gates. Five regional gates (gadwall_clock_gate) are placed within
100 um of the root, one for each channel and one for the packer and the FIFO write
side. An ungated branch clocks the sequencer, the register-file interface and the
write side's flush logic.

The gate cell sg13g2_slgcp_1 has unit drive, so each regional gate drives a
sg13g2_buf_16 placed beside it (DR-9). That buffer drives a non-default-rule branch
on TopMetal2 and Metal5 to its partition's clock pin. The four partition clock ports
are balanced to arrive within 0.1 ns, and the tree inside a partition adds about
2.0 ns. The branch from a gate's clock pin to the partition clock port is budgeted
at 0.86 ns, from 5.1 / 1.05 - 2.0 - 2.0 = 0.857 ns, which brings a leaf behind a
2.0 ns gate and a 2.0 ns partition tree to 5.1 ns with the 5% derate. The top's
sinks and the clk_cfg tree get delay at their roots so that they land in the
partitions' insertion window.

The regional gate enables launch from sequencer flops at leaf latency, placed within
150 um of the gates. Their setup window in the worst case is
7.2727 + 1.5 - 5.1 - 0.218 - 0.15 = 3.30 ns, which is the period plus the earliest
gate clock, less the latest launch, the uncertainty and the gate's setup. Hold is
met by more than 0.5 ns because the gates are earlier than any leaf. Neither path
has a timing exception in either mode. The regional gates take test_mode as their
test enable, and the fine-grained gates that synthesis infers take scan_en.

With the block idle, all five regional gates are off, and only the trunk, the
sequencer, the register file, the FIFO read side and the read-back pipeline are
clocked. Standard-cell power in that state must be 15% or less of full load at
R = 4.

clk_mem enters on the west edge in its south part. It feeds a west cluster (FIFO
read side, memory-writer port registers and read-back stage 1) and, over a TopMetal2
branch, an east cluster (read-back stage 2). The two clusters are balanced within
0.3 ns, so that the port registers meet their budgets, which count from the mean
arrival.

The clock targets at the slow corner are listed below. The trunk report measures
them.

===================================================== ================================
Point                                                 Target
===================================================== ================================
clk_smp at each regional gate clock pin               1.5 to 2.0 ns, all within 0.2 ns
clk_smp at any flop or SRAM clock pin                 5.1 ns at most
clk_smp skew within a partition                       0.6 ns
clk_smp skew across the block, clk_cfg sinks included 0.8 ns
gate clock pin to partition clock port                0.86 ns at most
partition clock ports                                 within 0.1 ns
clk_mem at any flop or SRAM clock pin                 2.7 ns at most
clk_mem skew                                          0.6 ns
clk_mem west and east clusters                        within 0.3 ns
===================================================== ================================

The top's timing ECO after routing routes the trunk nets that it touches
again at the default width, as in releases 1.0 to 1.1, so those nets lose their
0.40 um width and 0.42 um spacing. The trunk wire compare (make
top-trunk-wires) lists them on the final layout. Holding them as special wires
while the ECO routes, as release 1.1's functional ECO did, was tried for
release 1.2 and left a spacing marker between two trunk nets (section 16).

9 Power grid
============

The grid of each level is listed below.

=============== ========================= ================================================================
Level           Layer                     Use
=============== ========================= ================================================================
gadwall_channel Metal1                    standard-cell rails
gadwall_channel Metal5                    straps across the logic and across the SRAMs' Metal4 supply pins
gadwall_channel TopMetal1                 straps that are the partition's supply pins
gadwall         Metal1, Metal5, TopMetal1 grid over the top's logic and FIFO SRAMs
gadwall         TopMetal2                 straps over the whole block, joined to the partitions' TopMetal1
                                          pins, which are the block's supply pins
=============== ========================= ================================================================

Partitions route signals on Metal2 to Metal5, and the top may use all layers
through TopMetal2. A TopMetal2 line wider than 5 um keeps 5 um from any line that
runs beside it for more than 50 um (the kit's rule TM2.bR), in straps and rings too.
The 3% static IR-drop limit per rail is shared as 2.0% inside a partition and 1.0%
in the top, because the drops of the two levels add.

10 Scan
=======

The design has full scan. A chain holds at most 400 flops and stays inside one
clock domain, so no lockup latch is needed. Chains are stitched after synthesis,
and scan_out is tied low in the RTL. The chains are listed below.

===================== ======= ======================================= ================
Chains                Count   Ports                                   Flops at most
===================== ======= ======================================= ================
gadwall_channel       10      scan_in[9:0], scan_out[9:0]             4,000 (3,000
                                                                      estimated)
u_channelK in gadwall 10 each scan_in[10k+9:10k], scan_out[10k+9:10k] as the partition
gadwall, top flops    8       scan_in[47:40], scan_out[47:40]         3,200
===================== ======= ======================================= ================

Each of the top's three clock domains gets at least one of its eight chains. No
chain ends on the first stage of a synchronizer.

The spare flops of section 7.4 join the chains of their clock: 38 in each
partition, and 44 at the top (12 on clk_smp, 4 on clk_cfg and 28 on clk_mem).
The scan chain view marks each of them "(spare)".

With test_mode at 1, each reset synchronizer and flush-request synchronizer passes
its reset port straight to its output, so that a shifted pattern cannot clear a
domain (DR-6). In shift mode rst_smp_n, rst_cfg_n and rst_mem_n are held high, by
case analysis in the shift constraints and in the scan shift simulation.

11 Timing budgets
=================

11.1 Paths
----------

The paths that set the pipeline are worked below at the slow corner with 5%
derates. Times are in ns.

============================================================ ==============================================================
Path                                                         Budget
============================================================ ==============================================================
partition SRAM read, clock to A_DOUT to register             5.3 x 1.05 + 0.218 + 0.1 = 5.88 of 7.27, leaving 1.4 for wire
                                                             and skew
FIFO SRAM read on clk_mem                                    5.3 x 1.05 + 0.24 + 0.1 = 5.91 of 8.0, leaving 2.1
north port to partition input register                       7.27 - 3.3 - 0.218 = 3.75, with about 20 um of top wire
any input port, hold                                         0 minimum delay against the mean arrival, about 0.5 of path
sequencer ctl_* flops to partitions, up to 2.5 mm            one cycle, registered at both ends with no logic between
partition out_* to packer, up to 4 mm                        one cycle, registered at both ends
rb_in to stage 1, and stage 2 to rb_out                      8.0 - 4.0 - 0.24 = 3.76 each, under 100 um of wire
stage 1 to stage 2, 5 mm                                     7.7 for about 1.5 of buffered wire
FIFO output register to mem_data                             8.0 - 3.6 - 0.24 = 4.16
mem_ready to the skid buffer                                 8.0 - 3.6 - 0.24 = 4.16
AXI ports                                                    14.5454 - 5.8 - 0.436 = 8.31 inside the block
register file to sequencer, and back                         7.27, registered in the sequencer and copied at the start of a
                                                             run
regional gate enable                                         3.30 (section 8)
Gray pointers and flush requests between clk_smp and clk_mem set_max_delay 7.0 with -ignore_clock_latency
============================================================ ==============================================================

11.2 Partition port budgets
---------------------------

The partition's port budgets follow from the top's budgets and the distances of the
floorplan. They count from the mean clock arrival at the partition's port
registers, and minimum delays are 0 ns at every port (DR-8). They are listed below.

=================== ===== ======================= ==================================================
Ports               Mode  Budget (ns)             Basis
=================== ===== ======================= ==================================================
smp_data, smp_valid func  input 3.5               the top's 3.3 plus about 20 um of top wire
ctl_*               func  input 4.5               sequencer output flops up to 2.5 mm away
out_*               func  output 5.0              packer input registers up to 4 mm away
rst_smp_n           func  input 4.5               the top's reset synchronizer, timed as an ordinary
                                                  input with recovery and removal checks
scan ports          shift input 10.0, output 10.0 tester timing
=================== ===== ======================= ==================================================

Each port is driven by a sg13g2_buf_4 and loaded with 10 fF. The 5% derates apply
early and late, on cells and on nets.

12 Resets
=========

Each domain has a reset of its own, asserted asynchronously and released through a
gadwall_reset_sync on the domain's clock. A reset of one domain clears that domain only
and reaches no other domain's logic or ports between that domain's edges. The
minimum lengths and the effect of each reset are given in the Gadwall-PDD interface
specification, section 1.

The stream FIFO is flushed on both sides when rst_smp_n or rst_mem_n is asserted,
through the handshake of section 4.5, and mem_valid and mem_data change only on
clk_mem edges. The flops that launch paths between clk_cfg and clk_smp, in either
direction, are cleared synchronously from the reset synchronizer of their
domain. They therefore change only on the edges from which those paths are timed
(DR-5). The sequencer takes rst_cfg_n as an abort on a clk_smp edge. The regional
gate enables reset to on, so that gated regions receive the edges that synchronous
clears need. The partitions get rst_smp_n from the top's synchronizer, asserted
asynchronously and released synchronously.

In the register file, the flops behind axi_awready, axi_wready, axi_arready,
axi_bvalid, axi_bresp, axi_rvalid, axi_rdata and axi_irq launch no path into
clk_smp. They are cleared asynchronously from the synchronized reset, so these
outputs fall at the assertion of rst_cfg_n and no request is accepted during the
reset. axi_rresp is constant zero. The held address and data and the command,
configuration, ERROR and IRQ registers are cleared on a clk_cfg edge, because they
launch paths into clk_smp or feed the write decision.

The register file performs no CONTROL write while the sequencer is in reset. The
sequencer's reset state reaches clk_cfg through command_ready_q, which is cleared
on a clk_smp edge and set on the first clk_smp edge after the synchronized reset
is released. Until it is set, the response to a CONTROL write is withheld.

No SRAM input changes between edges of its port's clock because a reset is
asserted. In the partition, the stage flags of the bank rotator and the envelope
merge (access, fold, read, clear and write) are cleared on the clk_smp edge, and
the rows, pairs and merged words are loaded only beside a flag and never cleared.
In the top, the packer's word, valid and stop flags and the stream FIFO's
acknowledge and registered read pointer, which drive the macros' write port, are
cleared on the clk_smp edge. The flops that decide the read enable are cleared on
the clk_mem edge or are not reset. The write-pointer synchronizer on clk_mem is
not reset, because the flush handshake holds reads off until a cleared pointer has
crossed.

13 Sign-off
===========

The installed signoff command judges each level with one configuration, as listed
below.

============================ =============== ===========
Configuration                Level           Modes
============================ =============== ===========
signoff/gadwall_channel.toml gadwall_channel func, shift
signoff/gadwall.toml         gadwall         func, shift
============================ =============== ===========

Each configuration includes the specification's limits for its level, and the
corners are the kit's defaults.

Sign-off takes the power and the static IR drop of both levels over the
workload run's full-load window (R = 4, every channel enabled), which the bench
marks with the figures full_start_ns and full_end_ns. The top takes each
partition instance's power from the partition's own full-load figure. Up to
release 1.1 the figure was the mean over the whole run, idle window included:
the top's sign-off power read 166.37 mW (R25), while the idle-power check reads
424.00 mW with the SRAMs over the full-load window.

The testbench run test=stream prints the line FIGURE stream_pairs_per_kcycle N,
which sign-off reads as bench_stream_pairs_per_kcycle. The run holds R = 16 with all
four channels enabled and mem_ready high on about 90% of clk_mem cycles at random.
N is 1,000 times the pairs per channel delivered on mem_data whose samples lie in a
window of W clk_smp cycles, divided by W. W is a multiple of 4, so that the window
holds whole packer periods, and it lies in steady state. All pairs of the window
must be delivered within a bounded time after it. The goal is 1,000, which a
lossless stream gives exactly. The workload run does not print this figure, because
sign-off takes a figure from the workload run before any other.

The project's own scripts measure the targets that the command does not, as listed
below.

================== ================================================ =======================================
Check              Measures                                         Target
================== ================================================ =======================================
trunk report       insertion delay, skew, latency at each regional  section 8
                   gate and partition clock port
floorplan          utilization of each partition                    48% within 2 points
floorplan          outline ratios                                   1.6:1 for the partition and 2.7:1 for
                                                                    the block, within 1%
floorplan          channel widths                                   50 um at most (40.32 um here)
power              idle-power ratio over the workload run's windows 15% of full load at R = 4 at most
clock slew         slew at each clock-tree pin, at each corner and  the SDC's limit, where the SDC sets one
                   mode
TopMetal2 spacing  spacing beside lines wider than 5 um, for runs   5 um
                   over 50 um
flat timing        setup and hold across the hierarchy              met
scan shift         a pattern that holds zeros in all synchronizer   shifted out unchanged
                   stages, through each chain
four-state reset   control outputs after reset, in Icarus           none unknown
spare islands      count and mix of each island, its ties, every    section 7.4, and every flop and clock
                   spare supply pin on VDD or VSS, no spare gate    gate within 250 um of an island
                   driving a load, and the largest distance from
                   any flop or clock gate to an island
trunk wires        width, spacing and wires of each trunk net on    unchanged, the rule nets at 0.40 um
                   the final layout against the routed layout       width and 0.42 um spacing
                   before the top's ECO
CI floorplan check utilization window, keep-outs, pin sides, macro  the placed design and flow settings
                   orientation, chains, routing layers              match sections 7, 9 and 10
strict antennas    the kit's cumulative metal and via ratios on the no gate over the technology's limits
                   top's GDS, partitions and SRAMs included, with   (200 for metal, 20 for vias)
                   each driver and diode counted only from the
                   metal that joins it to the gate
================== ================================================ =======================================

Sign-off's antenna check runs check_antennas, which reads no metal or gate
inside the partition and the SRAMs and counts a driver's diffusion on every
layer of its net. The strict antenna check (make top-antenna-strict) stands in
for it on the nets that cross a hardened block's edge and on those from the
input ports. The top places an sg13g2_antennanp diode beside each signal
input of a partition or SRAM, beside each top gate that a partition or SRAM
drives, and beside each top gate that an input port drives from more than
20 um away, before global routing and again after the ECO for the pins that
the ECO puts on new nets. After the ECO each clock pin of a FIFO SRAM also gets
a diode, since its leaf can reach it from TopMetal2. Diodes beyond 60 um of
every gate on their net are removed where the net holds two or more of them
and its gates lie within 80 um of its source. The partitions' clock ports get
none, because the trunk drives them from buffers beside them.

14 Changes from the first plan
==============================

The stream FIFO writes through port B on clk_smp and reads through port A on
clk_mem. It was first drawn with writes on port A and reads on port B, which the
SRAM wrapper does not offer, because its port A reads and its port B writes.

A partition was first allowed more than 10 chains once its flop count passed 4,000.
Its scan ports carry 10 chains, so a partition above 4,000 flops would change the
scan ports of both levels.

The four FIFO rules of section 4.5 were added later (DR-12 to DR-15).

15 RTL freeze
=============

15.1 Release 1.3
----------------

The RTL of both levels is frozen again at release 1.3, commit 4d725b8, after
the three changes below to the RTL of release 1.2. An RTL change after the
freeze needs a reason from a report, a review or a failing test, named in its
commit.

============== ======================================== ===================================
Commit         Change                                   Reason
============== ======================================== ===================================
83926a7        The sequencer and the register file      Release 1.2.1 built the change in
               set COMMAND_IGNORED (ERROR bit 4) for    the metal layers of release 1.2's
               an ignored start (section 4.2).          top; it is taken into the sources
                                                        (section 16.2).
a01c455        The AXI outputs clear at the assertion   Reset faults: a read raised just
               of rst_cfg_n; a CONTROL write waits      after rst_cfg_n's assertion was
               while the sequencer is in reset; the     never answered, a start written in
               SRAM inputs of the merge, rotator,       rst_smp_n was answered and lost,
               packer and FIFO change only on clock     and SRAM inputs changed between
               edges.                                   clock edges.
4d725b8        The packer's 128-bit word is loaded      The clear of a01c455 sat at the end
               beside its valid flag and never          of the packer's slowest path, and
               cleared.                                 the top's tree stage read -0.636 ns
                                                        of setup.
============== ======================================== ===================================

The changes add the COMMAND_IGNORED flop and bit and one flop in the
sequencer that holds a CONTROL write's response through rst_smp_n
(command_ready_q); the rest changes only how flops are cleared. The model,
the bench and the cases carry the same changes, and each new bench check of
a01c455 failed on the sources before it.

15.2 Release 1.2
----------------

The RTL of both levels was frozen at release 1.2, commit 955d2e4, with the
one change below against the RTL of releases 1.0, 1.0.1 and 1.1, which is
the same.

============== ======================================== ===================================
Commit         Change                                   Reason
============== ======================================== ===================================
955d2e4        The register file raises RECORD_DONE     The record interrupt that release
               (IRQ_STATUS bit 3) when RECORDS_DONE     1.1 built as an ECO on its routed
               counts a record, with its enable in      top, reviewed before it was built
               IRQ_ENABLE bit 3 and a fourth term of    (Gadwall-PDD design review,
               axi_irq (section 4.2).                   section 3, CR-1 to CR-5), is taken
                                                        into the base.
============== ======================================== ===================================

The change adds three flops to the register file (bit 3 of IRQ_STATUS and
IRQ_ENABLE and the flop that holds bit 0 of RECORDS_DONE) and their logic. The
sequencer, the partition and the top's wiring are unchanged. The model, the
bench and the cases carry the record interrupt too, and its case in
test=registers is part of the bench (section 16).

15.3 Release 1.0
----------------

The RTL of both levels was frozen at commit beea55e, the last commit that changed
rtl/ before the first full pass. That pass called for no change to the logic: its
misses lie in the clock trees, the route repair and the scan chain ends, which the
flow handles. From the freeze on, coverage runs in CI with the bench, and an RTL
change needs a reason from a report, a review or a failing test, named in its
commit.

The changes made after that freeze, up to release 1.1, are listed in the
following table.

============ ====================================== ===================================
Commit       Change                                 Reason
============ ====================================== ===================================
3d0df4a      The minmax network's end_spacing       The top's gate-level runs from
             assertion is armed at the first edge   random initial state (sign-off of
             with rst_smp_n low, in simulation      R12, seed 2) stopped at the first
             only.                                  edge, before any reset.
85b78f5      The packer keeps a copy of its fill    Sign-off of R15 read -2.082 ns of
             count for each 32-bit slice of the     setup from u_packer/fill_q[2]
             byte rotator, and registers its keep   through ten buffer stages and a
             mask from the next fill.               nand2_1 into 197 fF.
0ca263e      The sequencer does not read the        A directed bench run of a run
             packer's stop flag while the packer's  without CLEAR_ON_START after an
             begin pulse is high.                   overflowed run lost the pairs of
                                                    the first armed clock.
============ ====================================== ===================================

The first change leaves the synthesized logic as it was, since synthesis drops
the assertion and the flag that arms it. The second adds 32 flops (four copies of
the fill count and the 16-bit keep mask) and no cycle of latency. The copies in odd
slices are stored inverted, because synthesis merges registers with equal inputs.
The bench passes unchanged on it. The third change is a fix: a stop left by the
last run's overflow or flush was read in the first armed clock, before the begin
pulse had cleared it, so that clock's pairs were not streamed (section 4).

16 Record interrupt and later changes
=====================================

16.1 Record interrupt
---------------------

Release 1.1 added the per-record interrupt (Gadwall-PDD interface
specification, section 5.7) as an ECO on the routed top of release 1.0.1. Its
RTL, model, bench and cases were patches, applied to a copy of the frozen
sources, and the ECO on the routed top was judged by a sign-off configuration
of its own. Release 1.2 takes the same change into the sources (section 15.2)
and builds both levels from synthesis. The patches, the ECO's configuration and
the views of release 1.1's top are removed, and release 1.1 is rebuilt from its
own commit, 69fe6df.

The change lies in the register file and in clk_cfg alone (section 4.2). It adds
the detect flop, bit 3 of IRQ_STATUS and IRQ_ENABLE with their write and read
decode, and the fourth term of axi_irq. The model raises events clock by clock,
so that it gives IRQ_STATUS after any access in mid-run. A testbench operation
times axi_irq checks and a write against a record's end.

The record interrupt case of test=registers checks each event against
RECORDS_DONE and never against stream words. It reaches every power of two of
RECORDS_DONE up to 32,768, because the count's test against zero rests on a
single bit there, and it checks axi_irq on the exact edge of the event at both
phases of clk_cfg. The case must pass on the RTL and on the final netlist, and
a mutant drawn in the record interrupt's logic must be caught (SC-4).

16.2 Ignored commands
---------------------

COMMAND_IGNORED (Gadwall-PDD interface specification, section 5.8) is part of
the sources (section 15.1). Release 1.2.1 built it in the metal layers of
release 1.2's routed top, with the top's spare islands of section 7.4; its
patches (eco/command_ignored/), its fault patches (tests/faults/), its stages
(eco/) and its sign-off configuration (signoff/gadwall_eco.toml) are outside
make and CI and run at commit 8e5c7f5.

The sequencer holds the ignore decision in one flop, and the register file
sets the fifth ERROR bit from it (section 4.2). The model sets the bit for every start while a run or read-back is active,
ABORT with a start included. The cases add a part to test=registers that works
through each row of the interface's case table, with RW1C writes at strobe 0
high and low and axi_irq with IRQ_ENABLE bit 2 off and on. Two testbench
operations serve it. A stimulus can start on a clk_smp edge of a chosen
clk_cfg phase, and a write can be timed to take effect on the edge that drives
a given clock of the stimulus, with rst_smp_n asserted a given time after that
edge. The cases below rest on them.

======================================== ===================================================
Case                                     Timing
======================================== ===================================================
start racing the end of a run (MO-4)     last record end in clock 20 and 21, so that the run
                                         goes idle on either clk_smp phase; RUN_START and
                                         READBACK_START in the cycle that ends on RUN_DONE
                                         and in the cycle after
start racing the end of a read-back      ABORT in clock 20; READBACK_START and RUN_START in
                                         the cycle that ends on READBACK_DONE, and RUN_START
                                         in the cycle after
rst_smp_n during an ignored start (MO-2) asserted 10 ns after the write's edge, after the
                                         decision, and 2 ns after it, before the decision
start in the hold-off                    READBACK_START taking effect 4 clocks after a
                                         record's end
======================================== ===================================================

A write timed one clk_cfg cycle early in the racing case of a run that goes idle
on the first edge was seen to make the bench fail, so each racing write lies on
the boundary between the two outcomes. Three faults in the new logic (the clear
of bit 4 ignored, RUN_START and READBACK_START in one write while idle flagged,
and no IRQ_STATUS bit 2 for the event) each failed the bench in release 1.2.1's
run R40; their patches name that release's patched copy and are not run on
release 1.3.

16.3 Later changes
------------------

A later fix in the metal layers alone uses the spare islands of section 7.4
too. Such a change clears dont_touch on each spare that it rewires and sets it
again afterwards. A new register bit uses an island's flop, whose clock is
already on the tree, so only its data, reset and output wires change.

A change that needs new cells in the base layers is made as an ECO on the
routed top, as release 1.1 was, from that release's commit (69fe6df). The
stages of a change in the metal layers alone (the touched nets routed in a
scratch session with every other net held as special wires, spliced back, and
the compare of the trunk's and clock nets' wires) are those of eco/, outside
make and CI in release 1.3, and run at commit 8e5c7f5.

Every ECO script, the top's own timing ECO included, orders objects by name and
not by handle. A handle's text follows where the object lies in memory, so an
order by handle could differ from one build to the next.

The top's own timing ECO was also given the trunk hold of the functional ECO
for release 1.2. On the first routed top of the release run it left a Metal2
spacing marker between clk_packer and trunk_clk_packer_gate0_11_out, two held
trunk nets, and routing the changed nets cost 0.117 ns of setup, so it was
taken out again and the touched trunk nets are routed at the default width as
before (section 8).
