--- a/model/gadwall_model.py
+++ b/model/gadwall_model.py
@@ -20,6 +20,10 @@
 FIFO_WORDS     = 256
 HELD_WORDS     = 260   # FIFO and its output stage, with mem_ready low
 
+# An access that starts after clock c at the ports sees the events of clock c
+# and earlier. Events of the next ACCESS_CLOCKS clocks may land during it.
+ACCESS_CLOCKS  = 24
+
 RATIO_MIN      = 4
 RATIO_MAX      = 1 << 20
 LENGTH_MIN     = 1
@@ -71,6 +75,8 @@
 IRQ_RUN_DONE      = 1 << 0
 IRQ_READBACK_DONE = 1 << 1
 IRQ_ERROR         = 1 << 2
+IRQ_RECORD_DONE   = 1 << 3
+IRQ_MASK          = 0xF
 
 OKAY   = 0
 SLVERR = 2
@@ -222,6 +228,8 @@
         self.envelope = [[None] * BUCKETS for _ in range(CHANNELS)]
         self.active = None
         self.run_config = None
+        self.pending = []
+        self.clock = None
 
     # reset of the register file; the envelope and the counters stay
     def reset_cfg(self):
@@ -234,12 +242,47 @@
         self.registers[ERROR] |= bit
         self.registers[IRQ_STATUS] |= IRQ_ERROR
 
+    def record_event(self):
+        self.records_done += 1
+        self.registers[IRQ_STATUS] |= IRQ_RECORD_DONE
+
+    # -------------------------------------------------------------------------
+    # Events of the active run, clock by clock
+    # -------------------------------------------------------------------------
+
+    def advance(self, clock):
+        """Raises the run's events up to the clock, for accesses that start after it."""
+        while self.pending and self.pending[0][0] <= clock:
+            _, raise_event = self.pending.pop(0)
+            raise_event()
+        self.clock = clock
+
+    def cut(self, clock):
+        """A reset of clk_smp after the clock: the run's later events never come."""
+        self.advance(clock)
+        self.pending = []
+
+    def check_settled(self, address):
+        """Refuses an access to an event register while an event may land during it."""
+        if address not in (ERROR, IRQ_STATUS, RECORDS_DONE) or self.clock is None:
+            return
+        for when, _ in self.pending:
+            if self.clock < when <= self.clock + ACCESS_CLOCKS:
+                raise Ambiguous(f'event at clock {when} during an access after clock {self.clock}')
+
+    def settle(self):
+        while self.pending:
+            _, raise_event = self.pending.pop(0)
+            raise_event()
+        self.clock = None
+
     # -------------------------------------------------------------------------
     # Register file
     # -------------------------------------------------------------------------
 
     def read(self, address):
         address &= 0xFFC
+        self.check_settled(address)
         if address == ID:
             return ID_VALUE
         if address == STATUS:
@@ -255,6 +298,7 @@
     def write(self, address, data, strobe=0xF):
         """Returns the response, or None where the specification gives none."""
         address &= 0xFFC
+        self.check_settled(address)
         mask = 0
         for byte in range(4):
             if (strobe >> byte) & 1:
@@ -285,7 +329,7 @@
             if not COUNT_MIN <= merged <= COUNT_MAX:
                 return SLVERR
         elif address == IRQ_ENABLE:
-            merged &= 0x7
+            merged &= IRQ_MASK
         self.registers[address] = merged
         return OKAY
 
@@ -313,6 +357,8 @@
         self.run_config = self.snapshot()
         self.records_done = 0
         self.stream_words = 0
+        self.pending = []
+        self.clock = None
         self.pending_abort = False
         if self.run_config[CONFIG] & CLEAR_ON_START:
             for channel in enabled_channels(self.run_config[CONFIG]):
@@ -329,6 +375,7 @@
             self.end_readback()
 
     def end_run(self):
+        self.settle()
         self.active = None
         self.registers[IRQ_STATUS] |= IRQ_RUN_DONE
 
@@ -337,11 +384,12 @@
 
         abort_clock is the clock at which ABORT takes effect; the stimulus
         must then have no interval end near it. With end False the run stays
-        active until end_run(), for register accesses made during it. held
-        is the number of words the block holds at RUN_START when mem_ready
-        stays low for the whole run.
+        active until end_run(), for register accesses made during it, and
+        its events are raised clock by clock through advance(). held is the
+        number of words the block holds at RUN_START when mem_ready stays
+        low for the whole run.
         """
-        assert self.active == 'run'
+        assert self.active == 'run' and not self.pending
         config = self.run_config
         ratio = config[RATIO]
         length = config[RECORD_LENGTH]
@@ -379,7 +427,7 @@
                     break
 
                 if mismatch:
-                    self.error_event(VALID_MISMATCH)
+                    self.pending.append((index, lambda: self.error_event(VALID_MISMATCH)))
 
                 if state == 'holdoff' and index > last_end + HOLDOFF_CLOCKS:
                     state = 'armed'
@@ -425,7 +473,7 @@
                         extremes = {channel: (SAMPLE_MASK, 0) for channel in channels}
                         if bucket == length:
                             record += 1
-                            self.records_done += 1
+                            self.pending.append((index, self.record_event))
                             result.record_ends.append((index, lane))
                             last_end = index
                             state = 'holdoff' if record < count else 'done'
@@ -439,12 +487,12 @@
         if state != 'done' and not result.aborted:
             raise ValueError(f'stimulus ends in state {state} after {record} of {count} records')
 
-        result.records_done = self.records_done
+        result.records_done = self.records_done + record
         if streaming:
             result.words = pack(stream_items, PAIR_BITS)
         if held is not None and len(result.words) > HELD_WORDS - held:
             result.words = result.words[:HELD_WORDS - held]
-            self.error_event(STREAM_OVERFLOW)
+            self.pending.append((index, lambda: self.error_event(STREAM_OVERFLOW)))
         self.stream_words = len(result.words)
         if end:
             self.end_run()
--- a/model/test_gadwall_model.py
+++ b/model/test_gadwall_model.py
@@ -250,7 +250,7 @@
     assert result.words == expected[:259]
     assert model.read(gm.STREAM_WORDS) == 259
     assert model.read(gm.ERROR) == gm.STREAM_OVERFLOW
-    assert model.read(gm.IRQ_STATUS) == gm.IRQ_RUN_DONE | gm.IRQ_ERROR
+    assert model.read(gm.IRQ_STATUS) == gm.IRQ_RUN_DONE | gm.IRQ_ERROR | gm.IRQ_RECORD_DONE
 
 
 def test_short_stream_fits_with_ready_low():
@@ -296,7 +296,7 @@
         for channel in range(4):
             base = 0x100 * (channel + 1) + 4 * bucket
             assert (words[bucket] >> (32 * channel)) & 0xFFFFFFFF == gm.bucket_word(base, base + 3, 1)
-    assert model.read(gm.IRQ_STATUS) == gm.IRQ_RUN_DONE | gm.IRQ_READBACK_DONE
+    assert model.read(gm.IRQ_STATUS) == gm.IRQ_RUN_DONE | gm.IRQ_READBACK_DONE | gm.IRQ_RECORD_DONE
 
 
 def test_readback_three_channels_dense():
@@ -345,7 +345,7 @@
     assert model.write(gm.CONFIG, 0xFFFF_FFFF) == gm.OKAY
     assert model.read(gm.CONFIG) == 0xF3
     assert model.write(gm.IRQ_ENABLE, 0xFF) == gm.OKAY
-    assert model.read(gm.IRQ_ENABLE) == 0x7
+    assert model.read(gm.IRQ_ENABLE) == 0xF
     assert model.write(0x0AB, 0x1234) == gm.OKAY
     assert model.read(0x00A) == 0xF3
 
@@ -376,6 +376,108 @@
 
 
 # -----------------------------------------------------------------------------
+# Record interrupt
+# -----------------------------------------------------------------------------
+
+def spaced_records(count, spacing=60):
+    """Records of one clock at R = 4, each ending in clock spacing * k."""
+    lines = []
+    for record in range(count):
+        lines.append(Line(data=gm.constant_data(0x100 + record), trigger=True, lane=0))
+        lines.append(Line(data=gm.constant_data(0x800), repeat=spacing - 1))
+    return lines
+
+
+def test_record_event_per_clock():
+    model = configured(4, length=1, count=3, stream=False)
+    model.write(gm.CONTROL, gm.RUN_START)
+    result = model.acquire(spaced_records(3), end=False)
+    assert [end[0] for end in result.record_ends] == [0, 60, 120]
+    assert model.read(gm.IRQ_STATUS) == 0 and model.read(gm.RECORDS_DONE) == 0
+    for record, clock in enumerate((10, 70, 130)):
+        model.advance(clock)
+        assert model.read(gm.RECORDS_DONE) == record + 1
+        assert model.read(gm.IRQ_STATUS) == gm.IRQ_RECORD_DONE
+        model.write(gm.IRQ_STATUS, gm.IRQ_RECORD_DONE)
+        assert model.read(gm.IRQ_STATUS) == 0
+    model.end_run()
+    assert model.read(gm.IRQ_STATUS) == gm.IRQ_RUN_DONE
+
+
+def test_record_events_merge_in_the_sticky_bit():
+    model = configured(4, length=1, count=5, stream=False)
+    lines = [Line(data=gm.constant_data(0x321), trigger=True, lane=3, repeat=30)]
+    result = run(model, lines)
+    assert [end[0] for end in result.record_ends] == [0, 5, 10, 15, 20]
+    assert model.read(gm.RECORDS_DONE) == 5
+    assert model.read(gm.IRQ_STATUS) == gm.IRQ_RUN_DONE | gm.IRQ_RECORD_DONE
+
+
+def test_record_event_and_clear_in_one_cycle():
+    model = configured(4, length=1, count=2, stream=False)
+    model.write(gm.CONTROL, gm.RUN_START)
+    model.acquire(spaced_records(2), end=False)
+    model.advance(10)
+    model.write(gm.IRQ_STATUS, gm.IRQ_RECORD_DONE)
+    model.advance(60)
+    assert model.read(gm.IRQ_STATUS) == gm.IRQ_RECORD_DONE
+    model.write(gm.IRQ_STATUS, gm.IRQ_RECORD_DONE)
+    assert model.read(gm.IRQ_STATUS) == 0
+
+
+def test_access_near_a_record_end_is_ambiguous():
+    model = configured(4, length=1, count=2, stream=False)
+    model.write(gm.CONTROL, gm.RUN_START)
+    model.acquire(spaced_records(2), end=False)
+    model.advance(60 - gm.ACCESS_CLOCKS)
+    with pytest.raises(gm.Ambiguous):
+        model.read(gm.IRQ_STATUS)
+    with pytest.raises(gm.Ambiguous):
+        model.write(gm.IRQ_STATUS, gm.IRQ_RECORD_DONE)
+    model.advance(59 - gm.ACCESS_CLOCKS)
+    assert model.read(gm.RECORDS_DONE) == 1
+    assert model.read(gm.RATIO) == 4
+
+
+def test_run_start_clears_the_count_without_an_event():
+    model = configured(4, length=1, count=3, stream=False)
+    run(model, spaced_records(3))
+    model.write(gm.IRQ_STATUS, gm.IRQ_MASK)
+    model.write(gm.CONTROL, gm.RUN_START)
+    assert model.read(gm.RECORDS_DONE) == 0
+    assert model.read(gm.IRQ_STATUS) == 0
+
+
+def test_abort_raises_only_counted_records():
+    model = configured(4, length=1, count=3, stream=False)
+    lines = spaced_records(2) + [Line(data=gm.constant_data(0x800), repeat=60)]
+    result = run(model, lines, abort_clock=150)
+    assert result.records_done == 2 and model.read(gm.RECORDS_DONE) == 2
+    assert model.read(gm.IRQ_STATUS) == gm.IRQ_RUN_DONE | gm.IRQ_RECORD_DONE
+
+
+def test_reset_cfg_raises_no_record_event():
+    model = configured(4, length=1, count=3, stream=False)
+    run(model, spaced_records(3))
+    model.reset_cfg()
+    assert model.read(gm.RECORDS_DONE) == 3
+    assert model.read(gm.IRQ_STATUS) == 0
+
+
+def test_record_enable_drives_the_line():
+    model = configured(4, length=1, count=1, stream=False)
+    model.write(gm.IRQ_ENABLE, gm.IRQ_RUN_DONE)
+    model.write(gm.CONTROL, gm.RUN_START)
+    model.acquire(spaced_records(1), end=False)
+    model.advance(10)
+    assert not model.irq_line()
+    model.write(gm.IRQ_ENABLE, gm.IRQ_RECORD_DONE)
+    assert model.irq_line()
+    model.write(gm.IRQ_STATUS, gm.IRQ_RECORD_DONE)
+    assert not model.irq_line()
+
+
+# -----------------------------------------------------------------------------
 # Sample generator shared with the testbench
 # -----------------------------------------------------------------------------
 
