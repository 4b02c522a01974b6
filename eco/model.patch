diff --git a/model/dbf_model.py b/model/dbf_model.py
index fd9e415..e423a68 100644
--- a/model/dbf_model.py
+++ b/model/dbf_model.py
@@ -36,7 +36,7 @@ IRQ_ENABLE = 0x054
 GEOM_STATUS = 0x058
 SEARCH_CYCLES = 0x05C
 
-ID_VALUE = 0x44424601
+ID_VALUE = 0x44424602
 
 # Shadowed registers: default and readable bits
 SHADOWED_DEFAULTS = {
@@ -74,6 +74,8 @@ SEARCH_DONE = 1 << 1
 SEARCH_ABORT = 1 << 2
 LOCK_CHANGE = 1 << 3
 GEOM_ERROR = 1 << 4
+UPDATE_DONE = 1 << 5
+IRQ_BITS = 0x3F
 
 # GEOM_STATUS bits
 SHORT_LINE = 1 << 0
@@ -568,7 +570,7 @@ class DbfModel:
                 self.pending = True
                 self.dirty = False
         elif address == IRQ_ENABLE:
-            self.irq_enable = data & 0x1F
+            self.irq_enable = data & IRQ_BITS
         elif address == IRQ_STATUS:
             self.irq_status &= ~data
         elif address == GEOM_STATUS:
@@ -732,6 +734,7 @@ class DbfModel:
             self.loaded = dict(self.registers)
             self.pending = False
             self.reload_request = False
+            self._event(UPDATE_DONE)
         self.settings = Settings.from_registers(self.loaded)
 
         self.frame = FrameInput(self.settings,
diff --git a/model/test_dbf_model.py b/model/test_dbf_model.py
index 847ae38..254f5de 100644
--- a/model/test_dbf_model.py
+++ b/model/test_dbf_model.py
@@ -349,7 +349,7 @@ def test_resets_and_reload():
 
 def test_register_map_reads():
     model = dbf.DbfModel()
-    assert model.axi_read(dbf.ID) == dbf.ID_VALUE
+    assert model.axi_read(dbf.ID) == dbf.ID_VALUE == 0x44424602
     model.axi_write(dbf.DETECT, 0xFFFFFFFF)
     model.axi_write(dbf.ID, 0)
     model.axi_write(0x3C, 5)
@@ -358,10 +358,63 @@ def test_register_map_reads():
     assert model.axi_read(0x3C) == 0
     assert model.axi_read(dbf.CTRL) == 0xB
     assert model.axi_read(dbf.SEARCH_CTRL) == 0x01032341
+    model.axi_write(dbf.IRQ_ENABLE, 0xFFFFFFFF)
+    assert model.axi_read(dbf.IRQ_ENABLE) == 0x3F
     with pytest.raises(dbf.ModelTimingError):
         model.axi_read(dbf.SEARCH_CYCLES)
 
 
+def test_update_done():
+    luma, cb, cr = ramp_frame(16, 8)
+    words = dbf.pack_pairs(luma, cb, cr)
+
+    # A pending load sets it, and irq follows IRQ_ENABLE[5] alone
+    model = small_model()
+    model.axi_write(dbf.IRQ_ENABLE, dbf.UPDATE_DONE)
+    assert model.irq_status == 0 and not model.irq
+    send_frame(model, words)
+    assert model.irq_status == dbf.UPDATE_DONE | dbf.FRAME_DONE and model.irq
+    model.axi_write(dbf.IRQ_STATUS, dbf.FRAME_DONE)
+    assert model.irq
+    model.axi_write(dbf.IRQ_STATUS, dbf.UPDATE_DONE)
+    assert model.irq_status == 0 and not model.irq
+
+    # No load, and a cancelled load, set nothing
+    send_frame(model, words)
+    assert not model.irq_status & dbf.UPDATE_DONE
+    model.axi_write(dbf.UPDATE, 1)
+    model.axi_write(dbf.DETECT, 9)
+    send_frame(model, words)
+    assert not model.irq_status & dbf.UPDATE_DONE and model.settings.det_thr == 4
+
+    # The reload after a core reset sets it, unless the registers are dirty
+    model = small_model()
+    send_frame(model, words)
+    model.axi_write(dbf.IRQ_STATUS, 0x3F)
+    model.core_reset()
+    send_frame(model, words)
+    assert model.irq_status & dbf.UPDATE_DONE and model.settings.width == 16
+    model.axi_write(dbf.IRQ_STATUS, 0x3F)
+    model.axi_write(dbf.DETECT, 9)
+    model.core_reset()
+    model.transfer(int(words[0, 0]), sof=True)
+    assert model.irq_status == 0 and model.settings.width == 3840
+
+    # The load of the defaults after an AXI reset sets it, and a write before the in_sof cancels it
+    model = small_model()
+    send_frame(model, words)
+    model.axi_reset()
+    assert model.irq_status == 0
+    model.transfer(int(words[0, 0]), sof=True)
+    assert model.irq_status == dbf.UPDATE_DONE and model.settings.width == 3840
+    model = small_model()
+    send_frame(model, words)
+    model.axi_reset()
+    model.axi_write(dbf.FRAME_SIZE, 16 | 8 << 16)
+    send_frame(model, words)
+    assert not model.irq_status & dbf.UPDATE_DONE
+
+
 def test_frame_size_clamp():
     settings = dbf.Settings.from_registers({**dbf.SHADOWED_DEFAULTS, dbf.FRAME_SIZE: 21 | 3 << 16})
     assert (settings.width, settings.height) == (20, 8)
