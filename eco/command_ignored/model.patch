--- a/model/gadwall_model.py
+++ b/model/gadwall_model.py
@@ -70,6 +70,8 @@
 STREAM_FLUSHED   = 1 << 1
 VALID_MISMATCH   = 1 << 2
 READBACK_FLUSHED = 1 << 3
+COMMAND_IGNORED  = 1 << 4
+ERROR_MASK       = 0x1F
 
 # IRQ_STATUS and IRQ_ENABLE
 IRQ_RUN_DONE      = 1 << 0
@@ -334,6 +336,9 @@
         return OKAY
 
     def command(self, bits):
+        # ABORT with a start while active is taken, and the start is still flagged
+        if bits & (RUN_START | READBACK_START) and self.active is not None:
+            self.error_event(COMMAND_IGNORED)
         if bits & ABORT and self.active is not None:
             self.abort()
             return
--- a/model/test_gadwall_model.py
+++ b/model/test_gadwall_model.py
@@ -373,6 +373,88 @@
     assert model.active is None
     model.write(gm.CONTROL, gm.ABORT | gm.RUN_START)
     assert model.active == 'run'
+    assert model.read(gm.ERROR) == gm.COMMAND_IGNORED
+
+
+# -----------------------------------------------------------------------------
+# Ignored commands
+# -----------------------------------------------------------------------------
+
+@pytest.mark.parametrize('first', [gm.RUN_START, gm.READBACK_START])
+@pytest.mark.parametrize('second', [gm.RUN_START, gm.READBACK_START, gm.RUN_START | gm.READBACK_START])
+def test_start_while_active_is_flagged(first, second):
+    model = configured(16, length=1, channels=0x1)
+    model.write(gm.CONTROL, first)
+    active = model.active
+    assert model.read(gm.ERROR) == 0 and model.read(gm.IRQ_STATUS) == 0
+    model.write(gm.CONTROL, second)
+    assert model.active == active
+    assert model.read(gm.ERROR) == gm.COMMAND_IGNORED
+    assert model.read(gm.IRQ_STATUS) == gm.IRQ_ERROR
+
+
+def test_abort_with_start():
+    model = configured(16, length=1, channels=0x1)
+    model.write(gm.CONTROL, gm.ABORT | gm.RUN_START)
+    assert model.active == 'run' and model.read(gm.ERROR) == 0
+    model.write(gm.CONTROL, gm.ABORT | gm.RUN_START)
+    assert model.active is None
+    assert model.read(gm.ERROR) == gm.COMMAND_IGNORED
+    assert model.read(gm.IRQ_STATUS) == gm.IRQ_RUN_DONE | gm.IRQ_ERROR
+
+
+def test_both_starts_while_idle_start_a_run():
+    model = configured(16, length=1, channels=0x1)
+    model.write(gm.CONTROL, gm.RUN_START | gm.READBACK_START)
+    assert model.active == 'run'
+    assert model.read(gm.ERROR) == 0 and model.read(gm.IRQ_STATUS) == 0
+
+
+def test_abort_alone_is_never_flagged():
+    model = configured(16, length=1, channels=0x1)
+    model.write(gm.CONTROL, gm.ABORT)
+    model.write(gm.CONTROL, gm.RUN_START)
+    model.write(gm.CONTROL, gm.ABORT)
+    model.write(gm.CONTROL, gm.READBACK_START)
+    model.write(gm.CONTROL, gm.ABORT)
+    assert model.active is None
+    assert model.read(gm.ERROR) == 0
+    assert model.read(gm.IRQ_STATUS) == gm.IRQ_RUN_DONE | gm.IRQ_READBACK_DONE
+
+
+def test_command_ignored_rw1c_and_strobes():
+    model = configured(16, length=1, channels=0x1)
+    model.write(gm.CONTROL, gm.READBACK_START)
+    model.write(gm.CONTROL, gm.RUN_START)
+    model.error_event(gm.VALID_MISMATCH)
+    model.write(gm.ERROR, gm.COMMAND_IGNORED, strobe=0xE)
+    assert model.read(gm.ERROR) == gm.COMMAND_IGNORED | gm.VALID_MISMATCH
+    model.write(gm.ERROR, 0x0F)
+    assert model.read(gm.ERROR) == gm.COMMAND_IGNORED
+    model.write(gm.ERROR, 0xFFFF_FFFF, strobe=0x1)
+    assert model.read(gm.ERROR) == 0
+
+
+def test_command_ignored_raises_the_error_interrupt():
+    model = configured(16, length=1, channels=0x1)
+    model.write(gm.IRQ_ENABLE, gm.IRQ_MASK & ~gm.IRQ_ERROR)
+    model.write(gm.CONTROL, gm.RUN_START)
+    model.write(gm.CONTROL, gm.RUN_START)
+    assert not model.irq_line()
+    model.write(gm.IRQ_ENABLE, gm.IRQ_ERROR)
+    assert model.irq_line()
+    model.write(gm.ERROR, gm.COMMAND_IGNORED)
+    assert model.irq_line()
+    model.write(gm.IRQ_STATUS, gm.IRQ_ERROR)
+    assert not model.irq_line()
+
+
+def test_reset_cfg_clears_command_ignored():
+    model = configured(16, length=1, channels=0x1)
+    model.write(gm.CONTROL, gm.RUN_START)
+    model.write(gm.CONTROL, gm.RUN_START)
+    model.reset_cfg()
+    assert model.read(gm.ERROR) == 0 and model.read(gm.IRQ_STATUS) == 0
 
 
 # -----------------------------------------------------------------------------
