diff -ruN '--exclude=__pycache__' a/model/trig_model.py b/model/trig_model.py
--- a/model/trig_model.py
+++ b/model/trig_model.py
@@ -7,6 +7,7 @@
 WORD_SAMPLES = 16
 LOOP_LATENCY = 12
 RUN_SATURATION_WORDS = 63
+RUN_SATURATED = 31
 
 STATUS_EMPTY = 0
 STATUS_EDGE = 1
@@ -127,6 +128,7 @@
     early: bool = False
     late: bool = False
     run: int = 0
+    run_before: int = None
 
     def record(self, front_only=False):
         value = (self.position & 0x7FF) | int(self.rising) << 11 | self.status << 12
@@ -291,6 +293,7 @@
     def __init__(self, config):
         self.config = config
         self.previous_ui = 0
+        self.previous_run = None
 
     def judge(self, word, phase, frequency):
         config = self.config
@@ -309,11 +312,15 @@
             if edge.unmeasured:
                 edge.run = 0
             elif edge.words_back >= RUN_SATURATION_WORDS:
-                edge.run = 31
+                edge.run = RUN_SATURATED
             else:
-                edge.run = min((edge.ui - self.previous_ui) % 256, 31)
+                edge.run = min((edge.ui - self.previous_ui) % 256, RUN_SATURATED)
             self.previous_ui = edge.ui
 
+            # Keep the run before the pulse, unknown behind an unmeasured edge
+            edge.run_before = None if edge.unmeasured else self.previous_run
+            self.previous_run = None if edge.unmeasured else edge.run
+
         word.error_sum = total
         word.violation = self.violation(word)
         return word
@@ -321,8 +328,9 @@
     def violation(self, word):
         kinds, deskew = self.config.kinds, self.config.deskew
         for edge in word.edges:
-            flags = [(KIND_EARLY, edge.early), (KIND_LATE, edge.late),
-                     (KIND_SHORT, edge.short), (KIND_LONG, edge.long)]
+            own, before = self.gate(edge)
+            flags = [(KIND_EARLY, edge.early and own), (KIND_LATE, edge.late and own),
+                     (KIND_SHORT, edge.short and before), (KIND_LONG, edge.long and before)]
             hits = [kind for kind, flag in flags if flag and kinds >> (kind - 1) & 1]
             if hits:
                 return min(hits), signed(edge.position + deskew, 11)
@@ -330,6 +338,13 @@
             return KIND_OVERFLOW, signed(1023 + deskew, 11)
         return None
 
+    def gate(self, edge):
+        """Return whether early and late, then short and long, pass the minimum run N."""
+        least = self.config.run_ctrl & 0xF
+        own = edge.unmeasured or edge.run >= least
+        before = edge.run_before is None or edge.run_before >= least
+        return own, before
+
 
 # Loop filter and NCO
 
diff -ruN '--exclude=__pycache__' a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -281,6 +281,134 @@
     assert tm.trigger(2, [None] * 8) is None
 
 
+# Minimum run length N
+
+def grid_words(edges, phase, cycles, lost=(), rise=1.0):
+    """Sample words for edges at the given UI of a 4.25 Gb/s grid whose NCO phase fraction is
+    phase, starting low, and the valid flags."""
+    times = [4.0 * (x - phase) for x in edges]
+    samples = wf.synthesize(0, times, 16 * cycles, rise=rise)
+    return wf.split_words(samples), [w not in lost for w in range(cycles)]
+
+
+def gated(edges, cycles, phase=0.3, lost=(), rise=1.0, **fields):
+    words, valids = grid_words(edges, phase, cycles, lost, rise)
+    settings = config(loop_enable=False, phase=round(phase * (1 << 32)) & tm.MASK32, **fields)
+    return tm.run_closed_loop(settings, words, valids)
+
+
+def violations(words):
+    return [(w.index, w.violation[0]) for w in words if w.violation]
+
+
+def test_gate_short_takes_the_run_before_the_pulse():
+    # Five 0 bits, then a 1 bit narrowed to 0.75 UI, with WIDTH_MIN at 0.8 UI
+    edges = [2, 9, 14, 14.75, 18]
+    for least, expected in ((0, [(3, tm.KIND_SHORT)]), (5, [(3, tm.KIND_SHORT)]), (6, [])):
+        words = gated(edges, 6, kinds=tm.ENABLE_SHORT, width_min=205, run_ctrl=least)
+        assert violations(words) == expected, (least, violations(words))
+    edge = [e for w in words for e in w.edges][3]
+    assert edge.short and not edge.rising and edge.run == 1 and edge.run_before == 5
+
+
+def test_gate_long_takes_the_run_before_the_pulse():
+    edges = [2, 4, 7, 19, 21]
+    for least, expected in ((3, [(4, tm.KIND_LONG)]), (4, [])):
+        words = gated(edges, 7, kinds=tm.ENABLE_LONG, width_max=2560, run_ctrl=least)
+        assert violations(words) == expected, (least, violations(words))
+    edge = [e for w in words for e in w.edges][3]
+    assert edge.long and edge.run == 12 and edge.run_before == 3 and not words[3].edges
+
+
+def test_gate_runt_counts_at_every_phase():
+    for step in range(16):
+        grid = (step + 0.5) / 16
+        edges = [2 + grid, 5 + grid, 6 + grid, 6.25 + grid, 10 + grid]
+        words = gated(edges, 4, rise=0.5, kinds=tm.ENABLE_SHORT, width_min=205, run_ctrl=1)
+        runt = [e for w in words for e in w.edges][3]
+        assert runt.short and runt.run in (0, 1) and runt.run_before == 1, (step, runt)
+        assert violations(words) == [(1, tm.KIND_SHORT)], (step, violations(words))
+
+
+def test_gate_passes_unmeasured_edges():
+    # The first edge after a lost word, 0.15 UI late against a LATE_LIMIT of 0.094 UI
+    edges = [2, 3, 9.15, 9.75, 13]
+    for least in (0, 1, 15):
+        words = gated(edges, 4, lost=(1,), kinds=tm.ENABLE_LATE, late_limit=6160, run_ctrl=least)
+        late = words[2].edges[0]
+        assert late.unmeasured and late.late and late.run == 0
+        assert violations(words) == [(2, tm.KIND_LATE)], (least, violations(words))
+
+    # The 0.6 UI pulse after it keeps its short flag at any N
+    words = gated(edges, 4, lost=(1,), kinds=tm.ENABLE_SHORT, width_min=205, run_ctrl=15)
+    short = words[2].edges[1]
+    assert short.short and short.run_before is None and violations(words) == [(2, tm.KIND_SHORT)]
+
+
+def test_gate_in_an_overflow_word():
+    back = tm.BackEnd(config(kinds=tm.ENABLE_OVERFLOW | tm.ENABLE_LATE))
+    word = tm.Word(0, overflow=True,
+                   edges=[tm.Edge(100, True, late=True, run=2, run_before=3),
+                          tm.Edge(224, False, run=1, run_before=2),
+                          tm.Edge(352, True, late=True, run=0, run_before=1)])
+    for least, expected in ((0, (tm.KIND_LATE, 100)), (2, (tm.KIND_LATE, 100)),
+                            (3, (tm.KIND_OVERFLOW, 1023)), (4, (tm.KIND_OVERFLOW, 1023))):
+        back.config = config(kinds=tm.ENABLE_OVERFLOW | tm.ENABLE_LATE, run_ctrl=least)
+        assert back.violation(word) == expected, least
+    back.config = config(kinds=tm.ENABLE_LATE, run_ctrl=4)
+    assert back.violation(word) is None
+
+
+def test_gate_passes_to_a_later_slot():
+    back = tm.BackEnd(config(kinds=tm.ENABLE_LATE | tm.ENABLE_SHORT, run_ctrl=2))
+    word = tm.Word(0, edges=[tm.Edge(100, True, late=True, run=1, run_before=4),
+                             tm.Edge(300, False, short=True, run=1, run_before=1),
+                             tm.Edge(700, True, late=True, run=2, run_before=1)])
+    assert back.violation(word) == (tm.KIND_LATE, 700)
+
+
+def test_gate_slot_zero_register():
+    # Across two empty words, and forgotten after a lost word
+    settings = dict(kinds=tm.ENABLE_LONG, width_max=640)
+    words = gated([2, 3, 15, 16], 6, run_ctrl=1, **settings)
+    first, long_edge = words[0].edges[1], words[3].edges[0]
+    assert first.run == 1 and long_edge.run_before == 1 and long_edge.long
+    assert violations(words) == [(3, tm.KIND_LONG)]
+    assert violations(gated([2, 3, 15, 16], 6, run_ctrl=2, **settings)) == []
+    words = gated([2, 3, 10, 11, 22], 7, lost=(1,), run_ctrl=15, **settings)
+    assert words[2].edges[0].unmeasured and words[2].edges[1].run_before is None
+
+
+def test_gate_saturated_run_passes():
+    words = gated([2, 5, 263.15], 68, kinds=tm.ENABLE_LATE, late_limit=6160, run_ctrl=15)
+    late = words[65].edges[0]
+    assert late.words_back >= tm.RUN_SATURATION_WORDS and late.run == 31 and late.late
+    assert violations(words) == [(65, tm.KIND_LATE)]
+
+
+def test_gate_zero_is_the_closed_design():
+    def closed(word, kinds):
+        for edge in word.edges:
+            flags = [(tm.KIND_EARLY, edge.early), (tm.KIND_LATE, edge.late),
+                     (tm.KIND_SHORT, edge.short), (tm.KIND_LONG, edge.long)]
+            hits = [kind for kind, flag in flags if flag and kinds >> (kind - 1) & 1]
+            if hits:
+                return min(hits), edge.position
+        return (tm.KIND_OVERFLOW, 1023) if word.overflow and kinds & tm.ENABLE_OVERFLOW else None
+
+    rng = random.Random(8)
+    for _ in range(2000):
+        kinds = rng.randrange(32)
+        edges = [tm.Edge(rng.randrange(-1024, 1024), True, unmeasured=rng.random() < 0.2,
+                         early=rng.random() < 0.3, late=rng.random() < 0.3,
+                         short=rng.random() < 0.3, long=rng.random() < 0.3,
+                         run=rng.randrange(32), run_before=rng.choice([None, *range(32)]))
+                 for _ in range(rng.randrange(5))]
+        word = tm.Word(0, edges=edges, overflow=rng.random() < 0.3)
+        back = tm.BackEnd(config(kinds=kinds, run_ctrl=rng.randrange(16) << 4))
+        assert back.violation(word) == closed(word, kinds)
+
+
 # Registers and command link
 
 def test_register_round_trip():
@@ -292,6 +420,9 @@
     assert values[tm.DESKEW] == 0x7FB
     assert tm.LaneConfig.from_registers(values) == settings
 
+    values[tm.RUN_CTRL] = 0xFFFF_FFF5
+    assert tm.LaneConfig.from_registers(values).run_ctrl == 0xFFFF_FFF5
+
 
 def test_command_packets():
     arm = tm.header(tm.OP_ARM)
