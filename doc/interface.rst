=====================================
Gadwall-PDD interface specification
=====================================

Gadwall-PDD takes four channels of 16 interleaved 12-bit samples per clk_smp cycle
and reduces each channel to min/max pairs over a decimation ratio R from 4 to
2^20. Pairs are streamed to the memory writer when R is 16 or more and are folded
into a per-bucket envelope in every run. The envelope is returned through the same
stream port after a run. This document gives what is seen at the block's ports
and registers. The internal pipeline, floorplan and clocking are in the
Gadwall-PDD specification.

This document describes release 1.3.1.

1 Clocks and resets
===================

The block has three clocks and three resets. They are listed below.

========== ============ ========== ===============================================
Port       Frequency    Period     Relation
========== ============ ========== ===============================================
clk_smp    137.5 MHz    7.2727 ns  sample clock divided by 16
clk_cfg    68.75 MHz    14.5454 ns synchronous to clk_smp at 2:1, rising edges aligned
clk_mem    125 MHz      8.0 ns     asynchronous to both
========== ============ ========== ===============================================

Each reset is active low, asserted asynchronously and released inside the block
through a synchronizer of its own clock. The minimum assertion length and the
effect of each reset asserted alone are given below. A reset shorter than its
minimum leaves the block in an undefined state.

=========== ============== =============================================================
Reset       Minimum length Effect when asserted alone
=========== ============== =============================================================
rst_smp_n   16 clk_cfg     Sequencer, partitions, packer and FIFO write side are cleared.
            cycles         A run or read-back in progress ends without its done
            (233 ns)       interrupt. The FIFO read side is flushed through the flush
                           handshake. The read side keeps delivering until the flush
                           request reaches it, so up to four words, in order, can
                           still be taken at mem_data after rst_smp_n is asserted.
                           The word offered when the request arrives stays until
                           mem_ready takes it, and the words behind it are flushed.
                           Samples are ignored while the reset is asserted and until
                           the flush handshake has completed. RECORDS_DONE and
                           STREAM_WORDS read zero afterwards.
                           The envelope keeps every fold written before the reset.
                           A fold in flight when rst_smp_n is asserted is written
                           whole or not at all, so each bucket holds either its
                           value before the fold or the folded value. The envelope
                           is otherwise unchanged by the reset.
                           A CONTROL write is not performed while the sequencer is
                           in reset, and its response is withheld. The write is
                           answered, and its command takes effect as usual, at most
                           3 clk_cfg cycles after rst_smp_n rises at the port.
                           A CONTROL write that takes effect within one clk_smp
                           cycle after rst_smp_n is asserted is answered at once,
                           and the reset then clears its command, like any command
                           taken just before a reset. Writes to other registers are
                           answered as usual.
rst_cfg_n   16 clk_cfg     Register file is cleared to its reset values, and
            cycles         outstanding AXI transactions are dropped. axi_awready,
                           axi_wready, axi_arready, axi_bvalid, axi_bresp, axi_rvalid,
                           axi_rdata and axi_irq are cleared at the assertion, and the
                           registers on the next clk_cfg edge. The sequencer takes the
                           reset as an abort (section 5.6) on a clk_smp edge. The
                           envelope, the FIFO and the read-back bus are not touched.
rst_mem_n   16 clk_cfg     FIFO read side, memory-writer port and both read-back stages
            cycles         are cleared, and mem_valid and rb_out are low. The FIFO write
                           side is flushed through the flush handshake. A stream in
                           progress stops for the rest of the run (STREAM_FLUSHED); a
                           read-back in progress stops (READBACK_FLUSHED). rb_in is
                           ignored.
=========== ============== =============================================================

The minimum length covers the reset synchronizer of the reset's own domain (two
cycles), the flush request into the other FIFO side (two cycles of that clock),
its flush and acknowledge (two cycles of each clock), and the regional clock
gates turning on. Resets asserted together, in any order and overlap, leave the
block in the state of all of them. A reset clears the outputs of its own domain
at once, except mem_valid and mem_data, which change only on clk_mem edges. A
reset never changes an output of another domain except on an edge of that
domain's clock.

No port accepts a transfer while the logic behind it is in reset, and the first
transfer after a reset is accepted normally. An AXI request raised while rst_cfg_n
is asserted, or in the first clk_cfg cycle after it rises, is held off by low ready
outputs for at most three cycles after the rise and is then completed.

2 Ports
=======

2.1 Samples (north, clk_smp)
----------------------------

Each channel has its own sample bus. The trigger marker is shared.

================== ===== ===== ============================================================
Port               Dir   Width Function
================== ===== ===== ============================================================
smp_ch0_data ..    in    192   16 lanes of 12 bits. Lane i is in bits 12i+11:12i; lane 0 is
smp_ch3_data                   the earliest sample of the clock.
smp_ch0_valid ..   in    1     The channel's lanes are valid in this clock.
smp_ch3_valid
smp_trig_valid     in    1     A trigger falls in this clock.
smp_trig_lane      in    4     The lane of the trigger sample.
================== ===== ===== ============================================================

Input delay is 3.3 ns against the mean clock arrival at the input registers. The
trigger marker belongs to the lanes of the same clock.

2.2 Memory writer (west, clk_mem)
---------------------------------

The stream port is a valid/ready interface. A word with mem_valid high stays
unchanged until a clk_mem edge on which mem_ready is high.

=========== ===== ===== ============================================================
Port        Dir   Width Function
=========== ===== ===== ============================================================
mem_data    out   128   stream or read-back word (section 4)
mem_valid   out   1     mem_data holds a word
mem_ready   in    1     the memory writer takes the word on this edge
=========== ===== ===== ============================================================

Output delay and ready input delay are 3.6 ns.

2.3 Read-back pass-through (west to east, clk_mem)
--------------------------------------------------

The memory controller's read-back bus passes through the block.

=========== ===== ===== ============================================================
Port        Dir   Width Function
=========== ===== ===== ============================================================
rb_in       in    272   read-back bus from the memory controller, west edge
rb_out      out   272   rb_in delayed by exactly two clk_mem cycles, east edge
=========== ===== ===== ============================================================

rb_out at an edge equals rb_in sampled two edges earlier. Both stages are cleared
by rst_mem_n. rb_out is zero on the first four clk_mem edges after rst_mem_n rises
at the port and equals rb_in of two edges earlier from the fifth, so rb_in of the
first two edges after the release is not passed. Input and output delays are
4.0 ns.

2.4 Register interface (south, clk_cfg)
---------------------------------------

The register file is an AXI4-Lite slave with a 12-bit byte address and 32-bit data.

=========================== ====== ===== =================================================
Port                        Dir    Width Function
=========================== ====== ===== =================================================
axi_awaddr                  in     12    write address
axi_awvalid, axi_awready    in/out 1     write address handshake
axi_wdata                   in     32    write data
axi_wstrb                   in     4     write byte strobes
axi_wvalid, axi_wready      in/out 1     write data handshake
axi_bresp                   out    2     00 OKAY, 10 SLVERR
axi_bvalid, axi_bready      out/in 1     write response handshake
axi_araddr                  in     12    read address
axi_arvalid, axi_arready    in/out 1     read address handshake
axi_rdata                   out    32    read data
axi_rresp                   out    2     00 OKAY
axi_rvalid, axi_rready      out/in 1     read data handshake
axi_irq                     out    1     level interrupt, high while IRQ_STATUS & IRQ_ENABLE is not zero
=========================== ====== ===== =================================================

Input and output delays are 5.8 ns. The address bits 1:0 are ignored. axi_awprot
and axi_arprot are not implemented.

axi_bresp holds the response of the last write until the next write response is
presented, and axi_rdata and axi_rresp hold the last read data until the next read
data are presented. rst_cfg_n clears axi_bresp and axi_rdata to zero at its
assertion, and axi_rresp is always zero.

2.5 Test (south)
----------------

The test ports are listed below. In functional mode test_mode and scan_en are 0.

=========== ===== ===== ============================================================
Port        Dir   Width Function
=========== ===== ===== ============================================================
test_mode   in    1     1 in every test mode: reset synchronizers pass their reset
                        port through, regional clock gates are forced on
scan_en     in    1     1 during scan shift
scan_in     in    48    chain inputs: bits 10k+9:10k are channel k's ten chains,
                        bits 47:40 the top's own chains
scan_out    out   48    chain outputs, in the same order
=========== ===== ===== ============================================================

Scan shift runs at 25 MHz on all three clock ports, in phase, with the three reset
ports held high.

3 Registers
===========

Registers are 32 bits wide. A write with a strobe bit low leaves that byte
unchanged. A read of an unmapped address returns zero with OKAY, and a write to
one is ignored with OKAY, as is a write to a read-only register. Bits not listed
read as zero. STREAM_WORDS has 26 bits, enough for the longest run, and
RECORDS_DONE 16 bits.

======== ================ ====== ============ ====================================================
Offset   Name             Access Reset        Function
======== ================ ====== ============ ====================================================
0x000    ID               RO     0x4744_5044  block identifier
0x004    CONTROL          WO     0            command pulses, read as zero
0x008    CONFIG           RW     0x0000_00F2  run options
0x00C    RATIO            RW     16           decimation ratio R, 4 to 1,048,576
0x010    RECORD_LENGTH    RW     1024         pairs (buckets) per record, 1 to 1,024
0x014    RECORD_COUNT     RW     1            records per run, 1 to 65,535
0x018    STATUS           RO     0            activity
0x01C    ERROR            RW1C   0            sticky error flags
0x020    IRQ_STATUS       RW1C   0            sticky interrupt events
0x024    IRQ_ENABLE       RW     0            interrupt enables
0x028    RECORDS_DONE     RO     0            records completed in the current or last run
0x02C    STREAM_WORDS     RO     0            stream words written to the FIFO in the current or last run
======== ================ ====== ============ ====================================================

The fields of the control and status registers are given below.

============= ===== ================= =============================================================
Register      Bits  Field             Function
============= ===== ================= =============================================================
CONTROL       0     RUN_START         start a run; ignored while a run or read-back is active
                                          (section 5.8)
CONTROL       1     ABORT             end the active run or read-back (section 5.6)
CONTROL       2     READBACK_START    start a read-back; ignored while a run or read-back is active
                                          (section 5.8)
CONFIG        0     CLEAR_ON_START    clear the envelope of the enabled channels before the first record
CONFIG        1     STREAM_ENABLE     stream pairs to memory when R is 16 or more
CONFIG        7:4   CHANNEL_ENABLE    one bit per channel; a run needs at least one
STATUS        0     RUN_ACTIVE        a run (clear, records, drain) is in progress
STATUS        1     READBACK_ACTIVE   a read-back is in progress
STATUS        2     ARMED             waiting for a trigger
ERROR         0     STREAM_OVERFLOW   a stream word met a full FIFO; the stream stopped for the run
ERROR         1     STREAM_FLUSHED    rst_mem_n flushed the FIFO during a run with streaming
                                          (STREAM_ENABLE and R >= 16), whether or not the stream
                                          had already stopped
ERROR         2     VALID_MISMATCH    during a run, the enabled channels' valids differed in a clock
ERROR         3     READBACK_FLUSHED  rst_mem_n flushed the FIFO during a read-back; it stopped
ERROR         4     COMMAND_IGNORED   RUN_START or READBACK_START was ignored because a run or
                                          read-back was active (section 5.8)
IRQ_STATUS    0     RUN_DONE          a run ended, normally or by ABORT
IRQ_STATUS    1     READBACK_DONE     a read-back ended, normally, by ABORT or by a flush
IRQ_STATUS    2     ERROR             an error event occurred, whether or not its ERROR bit was set
IRQ_STATUS    3     RECORD_DONE       RECORDS_DONE was incremented, at least once since the bit was
                                          last cleared (section 5.7)
IRQ_ENABLE    3:0   (as IRQ_STATUS)   enables for axi_irq
============= ===== ================= =============================================================

A write of RATIO, RECORD_LENGTH or RECORD_COUNT outside its range, or of CONFIG
with CHANNEL_ENABLE zero, is rejected with SLVERR and leaves the register
unchanged. The range is checked on the value that the register would hold after
the write's byte strobes. A ratio of 3 or less is rejected, because 16 lanes can
close at most four intervals in one clock. RUN_START with no channel enabled
cannot happen, since that CONFIG value is rejected.

RATIO, RECORD_LENGTH, RECORD_COUNT and CONFIG are copied by the sequencer when a
run or read-back starts. A write during a run is accepted and takes effect at the
next RUN_START or READBACK_START. RECORDS_DONE and STREAM_WORDS are cleared at
RUN_START. A RW1C bit is cleared by writing 1 to it; an event and a clear in the
same clk_cfg cycle leave the bit set. Every ERROR and IRQ_STATUS bit lies in byte
0, so a write with strobe 0 low clears none of them. A write takes effect on the
clk_cfg edge on which its response is presented, and the next write takes effect
three clk_cfg cycles later at the earliest.

4 Data formats
==============

4.1 Pairs and buckets
---------------------

A pair is 24 bits: the minimum of its interval in bits 11:0 and the maximum in
bits 23:12. An interval is R consecutive samples of one channel. Interval 0 of a
record begins at the trigger sample, and interval j ends at sample (j + 1) R - 1
of the record, counting only samples of valid clocks (section 5.2).

The envelope of each channel holds 1,024 buckets. Pair j of every record of a run
is folded into bucket j. A bucket word is 32 bits: minimum in 11:0, maximum in
23:12 and hit count in 31:24. An empty bucket is 0x0000_0FFF (minimum 0xFFF,
maximum 0x000, count 0). A fold makes the minimum the lesser of the two minimums,
the maximum the greater of the two maximums, and adds one to the count, which
stays at 255 once it reaches it.

4.2 Stream words
----------------

When STREAM_ENABLE is set and R is 16 or more, every pair of every record is
streamed. In each clock in which intervals close, the enabled channels' pairs are
appended in channel order (channel 0 first) to a bit stream. The bit stream is
cut into 128-bit words from its first bit, bit 0 of a word first. Sixteen pairs
fill exactly three words, which is one packer period; with four channels that is
four closes. Every run's stream begins at bit 0 of a new word.

When a run ends, by its last record or by ABORT, a partial last word is padded
with zeros above its last pair and written, so a run of P pairs per channel with
C channels enabled writes ceil(24 P C / 128) words. STREAM_WORDS counts the words
written, the padded one included.

When a stream word meets a full FIFO, it is dropped, STREAM_OVERFLOW is set, and
no further stream word of the run is written, the pad word included. STREAM_WORDS
then holds the number of words written before the stop, and every one of them is
correct. A flush by rst_mem_n during a streaming run stops the stream in the same
way and sets STREAM_FLUSHED. In both cases the envelope is folded to the end of
the run.

4.3 Read-back words
-------------------

A read-back returns buckets 0 to L - 1 of every enabled channel, where L is
RECORD_LENGTH. The 32-bit bucket words are appended in bucket order and, within a
bucket, in channel order, and are packed into 128-bit words from bit 0, four to a
word. A partial last word is padded with zeros. With four channels, word b holds
bucket b of channel 0 in bits 31:0 up to channel 3 in bits 127:96. A read-back
always begins on a new word and leaves the envelope unchanged.

5 Operation
===========

5.1 Run
-------

A run is started by RUN_START. It clears the envelope of the enabled channels if
CLEAR_ON_START is set, then acquires RECORD_COUNT records and ends with the
RUN_DONE event. A run clears and folds only the enabled channels. The envelope of
any other channel is left unchanged. During the clear the block writes the empty
word to every bucket, four buckets per channel in each clk_smp cycle (256 cycles),
and ignores triggers. The block is armed 16 clk_smp cycles after the last clear
cycle, which leaves at least 4 cycles between the clear's last write and the first
read of a record.

The block sets up for three clk_smp cycles after the edge on which RUN_START is
decided (section 5.8), and until the flush handshake of a reset has completed.
With no clear it is then armed, so the first trigger that can start a record is
in the clock captured on the third edge after the decision. With a clear, that
trigger is in the clock captured on the 275th edge after the decision.

5.2 Records and trigger alignment
---------------------------------

While the block is armed, the first trigger marker in a valid clock starts a
record at the lane smp_trig_lane. A clock is valid when the valid of every enabled
channel is high. Samples before the trigger lane are not part of the record. The
record closes RECORD_LENGTH intervals of R samples each. A clock that is not valid
is skipped: its lanes are not counted and the interval phase does not advance.
During a run, in any of its states, a clock in which the enabled channels'
valids differ also sets VALID_MISMATCH.

After a record's last interval closes, triggers are ignored for a hold-off of 4
clk_smp cycles. If the last end falls in clock n, triggers in clocks n + 1 to
n + 4 are ignored, and a trigger in clock n + 5 can start the next record if
more records remain. A trigger marker while the block is not
armed, during a clear or during the hold-off, is ignored and is not counted.
Samples outside records never reach the envelope or the stream.

5.3 Decimation
--------------

Every pair holds the exact minimum and maximum of its R samples, so a single
sample of any value at any lane reaches its pair at every ratio. At R from 4 to 15
up to four intervals close in one clock. All four channels close their intervals
in the same clocks.

5.4 Streaming
-------------

At R = 16 with four channels enabled the block writes 0.75 stream words per
clk_smp cycle. The FIFO holds 256 words and its read side can deliver one word per
clk_mem cycle, so the stream is sustained while mem_ready is high on at least
82.5% of clk_mem cycles on average. Below R = 16 the run folds the envelope only,
and no stream word is written.

While mem_ready is low the block holds up to 260 stream words, 256 in the FIFO and
four in its output stage, counting a word offered on mem_data. A run that starts
with k words held and keeps mem_ready low to its end writes at most 260 - k stream
words. If it has more, the next word meets a full FIFO (section 4.2).

5.5 Read-back
-------------

READBACK_START, while no run or read-back is active, returns the envelope as
section 4.3 gives. It starts at least 4 clk_smp cycles after the last pair of the
last or aborted record. Read-back is paced by free space in the FIFO and never
drops a word, whatever mem_ready does. It ends with READBACK_DONE. If rst_mem_n
flushes the FIFO during a read-back, the read-back stops, READBACK_FLUSHED is set
and READBACK_DONE is raised. The envelope is unchanged, so software can read it
back again from bucket 0.

5.6 Abort
---------

ABORT during a run ends it. The interval open at the abort is discarded, pairs
already closed are folded and streamed, the pad word is written, and RUN_DONE is
raised. ABORT during a clear stops the clear, leaving the envelope partly cleared.
ABORT during a read-back stops it after the words already read, pads the last word
and raises READBACK_DONE. A reset of clk_cfg is taken as ABORT, and its done event is lost, because the
register file is in reset when it arrives. ABORT while nothing is active has no
effect.

5.7 Record interrupt
--------------------

RECORD_DONE (IRQ_STATUS bit 3) is raised each time RECORDS_DONE is incremented,
which is at the end of every record at the sequencer, when its last interval
closes. It serves progress reports and abort decisions. The last record of a run
raises RECORD_DONE, and RUN_DONE follows when the run has drained. The clear of
RECORDS_DONE at RUN_START raises no event, and neither does a reset of clk_smp,
which clears RECORDS_DONE too. An aborted run raises RECORD_DONE only for the
records that RECORDS_DONE counts.

For a record whose last interval closes in clock n at the sample ports (section
5.2), the sequencer registers clock n on the clk_smp edge at its end and counts
the record in RECORDS_DONE on the next clk_smp edge. That edge is the record's end
at the sequencer. IRQ_STATUS bit 3 is set on the first clk_cfg edge after it, so
the latency is exactly one clk_cfg edge. This is 14.55 ns when the count falls on
a clk_cfg edge and 7.27 ns when it falls between two, so the bit is set on the
second or third clk_smp edge after the end of clock n. With IRQ_ENABLE bit 3 set,
axi_irq rises on the same clk_cfg edge.

Record ends are at least 5 clk_smp cycles apart (section 5.2), so each increment
falls in a clk_cfg cycle of its own. Increments that come while the bit is set
leave it set, so software that needs the number of records reads RECORDS_DONE.

The event promises nothing about the stream. A record's pairs reach the packer
and the FIFO a number of cycles after its end, and stream words are not aligned
to records, so software finds the stream position through STREAM_WORDS.

A reset of clk_cfg alone clears the bit with the rest of the register file and
raises no RECORD_DONE for records counted before it, although RECORDS_DONE keeps
its value through that reset.

5.8 Ignored commands
--------------------

A RUN_START or READBACK_START that the block ignores, because a run or
read-back is active, sets COMMAND_IGNORED (ERROR bit 4) and raises IRQ_STATUS
bit 2, as every ERROR event does.

A CONTROL write gives a command pulse of one clk_cfg cycle, from the edge on
which the write takes effect. The sequencer decides on the second clk_smp edge of
that cycle, the one between the two clk_cfg edges, from its state before that
edge. A run is active from its RUN_START to the end of its drain, through the
clear, the records and the hold-off, and a read-back from its READBACK_START to
the end of its drain. COMMAND_IGNORED is set on the clk_cfg edge that ends the
command's cycle, one cycle after the write took effect, and axi_irq rises on the
same edge when IRQ_ENABLE bit 2 is set. The outcome of each case is given below.

+-------------------------------------------------+-----------------------------------------------------+
| Case                                            | COMMAND_IGNORED                                     |
+=================================================+=====================================================+
| RUN_START or READBACK_START while a run (clear, | set                                                 |
| records or drain) or a read-back is active      |                                                     |
+-------------------------------------------------+-----------------------------------------------------+
| ABORT and RUN_START in one write while a run is | set; ABORT is taken and RUN_START ignored           |
| active                                          |                                                     |
+-------------------------------------------------+-----------------------------------------------------+
| ABORT and RUN_START in one write while idle     | not set; the run starts                             |
+-------------------------------------------------+-----------------------------------------------------+
| ABORT with READBACK_START, or with both starts, | set; ABORT is taken and the start is ignored        |
| in one write while a run or read-back is active |                                                     |
+-------------------------------------------------+-----------------------------------------------------+
| ABORT with READBACK_START, or with both starts, | not set; the start is taken, RUN_START before       |
| in one write while idle                         | READBACK_START                                      |
+-------------------------------------------------+-----------------------------------------------------+
| RUN_START and READBACK_START in one write while | not set; the run starts, and READBACK_START is not  |
| idle                                            | counted as ignored                                  |
+-------------------------------------------------+-----------------------------------------------------+
| A start whose clk_cfg cycle ends on the edge    | set if the run or read-back went idle on the        |
| that sets RUN_DONE or READBACK_DONE             | cycle's second clk_smp edge, because the decision   |
|                                                 | reads the state before that edge; not set if it     |
|                                                 | went idle on the first, and the start is taken      |
+-------------------------------------------------+-----------------------------------------------------+
| A start in the clk_cfg cycle after that         | not set; the sequencer is idle at the decision      |
+-------------------------------------------------+-----------------------------------------------------+
| ABORT alone, in any state                       | not set                                             |
+-------------------------------------------------+-----------------------------------------------------+
| Reset of clk_cfg, taken as ABORT                | not set; the reset clears the bit                   |
+-------------------------------------------------+-----------------------------------------------------+
| Reset of clk_smp                                | raises no event; a start ignored before the reset   |
|                                                 | was asserted is still flagged. A CONTROL write is   |
|                                                 | held while the sequencer is in reset and takes      |
|                                                 | effect at most 3 clk_cfg cycles after rst_smp_n     |
|                                                 | rises at the port                                   |
+-------------------------------------------------+-----------------------------------------------------+

A run or read-back goes idle 20 clk_smp cycles after the edge on which ABORT is
taken, on which a run's last record ends at the sequencer (section 5.7), or on
which a read-back issues its last bucket. ABORT after the last record has ended
at the sequencer, or after a read-back has issued its last bucket, has no effect.
RUN_DONE or READBACK_DONE is set on the first clk_cfg edge after the run or
read-back goes idle. A run or read-back ended by ABORT therefore always goes idle
on the second clk_smp edge of a clk_cfg cycle, and a start in the cycle that ends
on its done event is flagged. The end of a last record, and the issue of a
read-back's last bucket, can fall on either edge.

The flag is cleared by rst_smp_n on a clk_smp edge and never asynchronously. A
reset of clk_smp asserted after the decision and before the next clk_cfg edge
therefore leaves the start flagged, because clk_cfg captures the flag on that
edge. A reset asserted before the decision ends the run first, and the start is
lost with it.

COMMAND_IGNORED is RW1C like ERROR bits 0 to 3. An event and a clear of bit 4
cannot meet in one clk_cfg cycle, because the event follows a CONTROL write by
one cycle and the next write takes effect three cycles after that write at the
earliest. The priority of an event over a clear (section 3) cannot be exercised
at the ports for this bit. It holds because the final netlist is proved
equivalent to the RTL, in which bit 4 has the same next-state logic as bits 0 to
3.

6 Concurrent requests
=====================

Where requests can meet on one address or resource, the outcome is as follows.

======================================================== ============================================================
Case                                                     Outcome
======================================================== ============================================================
AXI write and read of one register in one cycle          both complete; the read returns the value before the write
AW before W, or W before AW                              each is accepted and held; the write takes place when both
                                                         are held, and the response follows; one write is
                                                         outstanding at a time
Several reads                                            one is outstanding at a time; axi_arready is low until
                                                         the read data has been taken
Configuration write during a run or read-back            accepted; used from the next RUN_START or READBACK_START
RW1C write and a new event in one cycle                  the bit stays set; for ERROR bit 4 the two cannot meet
                                                         (section 5.8)
RUN_START or READBACK_START while either is active       ignored, and COMMAND_IGNORED is set (section 5.8)
ABORT and RUN_START in one write                         ABORT is taken and RUN_START ignored while a run is active;
                                                         while idle, the run starts
RUN_START and READBACK_START in one write                while idle, the run starts and READBACK_START is ignored
                                                         without setting COMMAND_IGNORED
ABORT with READBACK_START, or both starts, in one write  ABORT is taken, and the start is ignored and sets
                                                         COMMAND_IGNORED, while a run or read-back is active;
                                                         while idle, the start is taken, RUN_START before
                                                         READBACK_START, and nothing is flagged
Trigger during a clear, hold-off or while not armed      ignored, not counted
Trigger in a clock that is not valid                     ignored
Read-back and streaming                                  never overlap: a read-back starts only with no run active
FIFO full at a stream word                               STREAM_OVERFLOW, stream stops for the run (section 4.2)
FIFO full during read-back                               read-back waits; no word is lost
FIFO empty                                               mem_valid low
Valids of enabled channels differ                        the clock is skipped; VALID_MISMATCH during a run
SRAM ports A and B on one address                        never occurs: port A reads a bucket at least four cycles after
                                                         the read of its previous fold, whose write lands three cycles
                                                         after that read, and never on the edge of a write to it
======================================================== ============================================================
