--- a/model/dingo_model.py
+++ b/model/dingo_model.py
@@ -35,9 +35,12 @@
 ABORTED = 0x3C
 LAST_FREQ = 0x40
 LAST_PHASE = 0x44
+SLIPS = 0x48
 
 COUNTER_NAMES = ("BURSTS_IN", "BURSTS_OUT", "DROPPED", "ABORTED")
 COUNTER_ADDRESSES = (BURSTS_IN, BURSTS_OUT, DROPPED, ABORTED)
+CLEAR_BITS = 0x1F
+SLIPS_CLEAR = 1 << 4
 
 OKAY = 0
 SLVERR = 2
@@ -194,6 +197,7 @@
     quadrant: np.ndarray
     metric: np.ndarray
     phase: np.ndarray
+    step_flags: np.ndarray
 
 
 def recover(symbols_i, symbols_q, seed, num_tiles):
@@ -234,6 +238,8 @@
     steps = np.where(jump < -half, 1, np.where(jump > half, -1, 0))
     quadrant = np.full(count, seed.quadrant, dtype=np.int64)
     quadrant[PREAMBLE_SYMBOLS:] = (seed.quadrant + np.cumsum(steps)) % 4
+    step_flags = np.zeros(count, dtype=np.int64)
+    step_flags[PREAMBLE_SYMBOLS:] = steps != 0
 
     def negate(x):
         return np.minimum(-x, 31)
@@ -242,7 +248,7 @@
                       [chosen_i, chosen_q, negate(chosen_i)], negate(chosen_q))
     out_q = np.select([quadrant == 0, quadrant == 1, quadrant == 2],
                       [chosen_q, negate(chosen_i), negate(chosen_q)], chosen_i)
-    return Recovery(out_i, out_q, winner, quadrant, metric[winner, n], phase)
+    return Recovery(out_i, out_q, winner, quadrant, metric[winner, n], phase, step_flags)
 
 
 # ports
@@ -354,6 +360,8 @@
     counters: list
     hazards: list
     first_reset: int
+    steps: list
+    slips: list
 
     def burst_output(self, burst):
         words = []
@@ -418,6 +426,9 @@
         self.bursts, self.refused = [], []
         self.pending_out = {}
         self.counter_trace = []
+        self.steps = [0] * total
+        self.slip_clears = set()
+        self.slip_reads = []
 
     def run(self):
         for c in range(self.total):
@@ -435,9 +446,15 @@
                 if self.file_reset[c]:
                     self.registers = REGISTER_FILE_RESET
         outputs = self.outputs()
+
+        # steps are known once the bursts are recovered, so SLIPS reads are answered here;
+        # a reset acting at the handshake edge already forces the read to 0
+        slips = self.slip_trace()
+        for result, handshake in self.slip_reads:
+            result.read_data = 0 if self.core_reset[handshake] else slips[handshake - 1]
         self.check_timing()
         return Result(outputs, self.results, self.bursts, self.refused, self.counter_trace,
-                      self.hazards, self.first_reset)
+                      self.hazards, self.first_reset, self.steps, slips)
 
     # axi handshakes, sampled before the edge
 
@@ -455,12 +472,12 @@
             self.busy_until[kind] = c + 2
             self.cursor[kind] += 1
             if kind == "read":
-                self.read(op, self.results[index])
+                self.read(op, self.results[index], c)
             else:
                 writes.append((op, self.results[index]))
         return writes
 
-    def read(self, op, result):
+    def read(self, op, result, edge):
         offset = op.address & 0xFC
         registers = self.registers
         result.response = OKAY
@@ -472,10 +489,12 @@
             result.read_data = 0
         elif PREAMBLE0 <= offset < PREAMBLE0 + 32:
             result.read_data = registers.preamble[(offset - PREAMBLE0) // 4]
-        elif offset in (STATUS, *COUNTER_ADDRESSES, LAST_FREQ, LAST_PHASE):
+        elif offset in (STATUS, *COUNTER_ADDRESSES, LAST_FREQ, LAST_PHASE, SLIPS):
             if not self.defined:
                 result.certain, result.note = False, "core read before the first core reset"
-            if offset == STATUS:
+            if offset == SLIPS:
+                self.slip_reads.append((result, edge))
+            elif offset == STATUS:
                 result.read_data = self.in_reset
             elif offset in COUNTER_ADDRESSES:
                 result.read_data = self.counters[COUNTER_ADDRESSES.index(offset)]
@@ -506,9 +525,10 @@
             return Parameters(registers.ctrl, registers.fixed_freq, tuple(preamble))
         if offset == CLEAR:
             if op.strobe & 1:
-                self.clear_pulse[edge + 1] = self.clear_pulse.get(edge + 1, 0) | (op.data & 0xF)
+                pulse = self.clear_pulse.get(edge + 1, 0) | (op.data & CLEAR_BITS)
+                self.clear_pulse[edge + 1] = pulse
             return registers
-        if offset not in (STATUS, *COUNTER_ADDRESSES, LAST_FREQ, LAST_PHASE):
+        if offset not in (STATUS, *COUNTER_ADDRESSES, LAST_FREQ, LAST_PHASE, SLIPS):
             result.response = SLVERR
         return registers
 
@@ -547,6 +567,8 @@
 
         # counters, clear first
         clear = self.clear_pulse.pop(c, 0)
+        if clear & SLIPS_CLEAR:
+            self.slip_clears.add(c)
         for index in range(4):
             if (clear >> index) & 1:
                 self.counters[index] = 0
@@ -620,6 +642,7 @@
                 if outputs[edge].valid:
                     raise AssertionError(f"two bursts leave at edge {edge}")
                 span = slice(index * LANES, (index + 1) * LANES)
+                self.steps[edge] = int(burst.recovery.step_flags[span].sum())
                 outputs[edge] = Output(
                     check=1, valid=1, start=int(index == 0), end=int(index == last),
                     abort=int(index == last and burst.fate == "cut"),
@@ -627,6 +650,20 @@
                     q=tuple(int(x) for x in burst.recovery.out_q[span]))
         return outputs
 
+    # slip counter, clear first, then the steps of the word that leaves
+
+    def slip_trace(self):
+        value, trace = 0, []
+        for c in range(self.total):
+            if self.core_reset[c]:
+                value = 0
+            elif c in self.slip_clears:
+                value = self.steps[c]
+            else:
+                value = (value + self.steps[c]) & COUNTER_MASK
+            trace.append(value)
+        return trace
+
     # conditions the specification leaves open
 
     def check_timing(self):
