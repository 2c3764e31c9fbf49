diff --git a/model/cap_model.py b/model/cap_model.py
index 81e19a8..ee3048c 100644
--- a/model/cap_model.py
+++ b/model/cap_model.py
@@ -48,6 +48,9 @@ TXQ_BASE = 0x38
 CTRL_ENABLE = 1 << 0
 CTRL_CAP64 = 1 << 1
 CTRL_FREEZE = 1 << 2
+CTRL_ECHO_FREEZE = 1 << 3
+CTRL_BITS = CTRL_ENABLE | CTRL_CAP64 | CTRL_FREEZE | CTRL_ECHO_FREEZE
+METAL_REVISION = 1
 
 STAT_IN_SERVICE = 1 << 0
 STAT_STARTING = 1 << 1
@@ -118,17 +121,20 @@ class LineConfig:
     cap64: bool = False
     freeze: bool = False
     exponents: tuple = (0, 0, 0, 0)    # RX-I, RX-Q, EC, DFE
+    echo_freeze: bool = False
 
     @classmethod
     def from_registers(cls, ctrl, exp):
         return cls(bool(ctrl & CTRL_CAP64), bool(ctrl & CTRL_FREEZE),
-                   tuple((exp >> (4 * field_index)) & 0xF for field_index in range(4)))
+                   tuple((exp >> (4 * field_index)) & 0xF for field_index in range(4)),
+                   bool(ctrl & CTRL_ECHO_FREEZE))
 
     def apply_write(self, address, data):
         """A CTRL or EXP write of this line, as seen from the next pass on."""
         if address < EXP_BASE:
             self.cap64 = bool(data & CTRL_CAP64)
             self.freeze = bool(data & CTRL_FREEZE)
+            self.echo_freeze = bool(data & CTRL_ECHO_FREEZE)
         else:
             self.exponents = tuple((data >> (4 * field_index)) & 0xF for field_index in range(4))
 
@@ -242,7 +248,7 @@ class Line:
             for tap in range(section.taps):
                 coefficient = coefficients[tap]
                 operand_new = self.operand(section, tap, new_entries[tap])
-                if config.freeze:
+                if config.freeze or (config.echo_freeze and index in (ECI, ECQ)):
                     updated = coefficient
                 else:
                     operand_old = self.operand(section, tap, self.update_entry(old_entries[tap], new_entries[tap]))
@@ -379,7 +385,7 @@ class Registers:
         if STAT_BASE <= address < STAT_BASE + LINES:
             return STATUS_DONE, self.stat(address - STAT_BASE)
         if address == INFO:
-            return STATUS_DONE, self.lanes & 0xF
+            return STATUS_DONE, (self.lanes & 0xF) | (METAL_REVISION << 4)
         if address == MBIST:
             return STATUS_DONE, self.mbist()
         if TXI_BASE <= address < TXI_BASE + TX_TAPS:
@@ -394,7 +400,7 @@ class Registers:
         if CTRL_BASE <= address < CTRL_BASE + LINES:
             if self.test_running and data & CTRL_ENABLE:
                 return STATUS_REFUSED
-            self.ctrl[address - CTRL_BASE] = data & (CTRL_ENABLE | CTRL_CAP64 | CTRL_FREEZE)
+            self.ctrl[address - CTRL_BASE] = data & CTRL_BITS
             return STATUS_DONE
         if EXP_BASE <= address < EXP_BASE + LINES:
             self.exp[address - EXP_BASE] = data
