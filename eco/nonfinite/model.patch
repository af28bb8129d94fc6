diff --git a/model/engine.py b/model/engine.py
--- a/model/engine.py
+++ b/model/engine.py
@@ -6,7 +6,7 @@ from fp32 import ONE, MINUS_ONE, NAN, INF, fma, mul, sub, relu, rcp, fix, split,
 
 MASK32 = 0xFFFFFFFF
 
-ID_VALUE = 0x47450001
+ID_VALUE = 0x47450002
 OKAY = 0
 SLVERR = 2
 
@@ -17,6 +17,7 @@ COMMIT = 0x008
 IRQ_STATUS = 0x00C
 IRQ_ENABLE = 0x010
 DRAW_COUNT = 0x014
+NONFINITE_COUNT = 0x018
 LIGHTS = 0x040
 PLANES = 0x044
 VIEWPORT = 0x048
@@ -39,6 +40,13 @@ NOT_FINITE_FLAG = 1 << 8
 USER_NOT_FINITE_FLAGS = (1 << 9, 1 << 10)
 FRUSTUM_PLANES = 0x3F
 
+# interrupt bits
+DRAW_DONE = 1 << 0
+COMMIT_DONE = 1 << 1
+NONFINITE = 1 << 2
+IRQ_BITS = DRAW_DONE | COMMIT_DONE | NONFINITE
+COUNT_LIMIT = 0xFFFF
+
 
 class ScriptError(Exception):
     """The script would hang or depend on timing that the documents leave open."""
@@ -48,6 +56,11 @@ def field(word, low):
     return (word >> low) & MASK32
 
 
+def common_bits(low, high):
+    """Mask of the bits that every value from low to high shares."""
+    return ~((1 << (low ^ high).bit_length()) - 1) & MASK32
+
+
 def strobe_mask(strobe):
     mask = 0
     for byte in range(4):
@@ -246,6 +259,12 @@ class Engine:
         self.synchronised = False
         self.counts_known = True
         self.idle_known = False
+        self.nonfinite_count = 0
+        self.nonfinite_floor = 0
+        self.nonfinite_pending = 0
+        self.nonfinite_flag_floor = 0
+        self.nonfinite_flag_known = True
+        self.nonfinite_unordered = False
 
     def reset_axi(self):
         self.irq_enable = 0
@@ -255,7 +274,7 @@ class Engine:
     def idle_bank(self):
         return 1 - self.active
 
-    def axi_write(self, address, data, strobe=0xF):
+    def axi_write(self, address, data, strobe=0xF, racing=False):
         address &= 0xFFF
         data &= MASK32
         keep = strobe_mask(strobe)
@@ -270,11 +289,22 @@ class Engine:
             if strobe & 1 and data & 1:
                 self.commit_pending = True
         elif address == IRQ_STATUS:
-            if data & keep & 1 and not self.counts_known:
+            clear = data & keep & IRQ_BITS
+            if clear & DRAW_DONE and not self.counts_known:
                 raise ScriptError("clearing draw_done while markers may still leave races with them")
-            self.irq_status &= ~(data & keep & 3)
+            if clear & NONFINITE:
+                if self.nonfinite_pending:
+                    # The clear may land before or after a rejection still in flight, and the bit
+                    # stays open until a clear that no rejection follows.
+                    if not racing:
+                        raise ScriptError("clearing nonfinite while rejected triangles may still race with it")
+                    self.nonfinite_flag_known = False
+                else:
+                    self.nonfinite_flag_known = True
+                    self.nonfinite_flag_floor = 0
+            self.irq_status &= ~clear
         elif address == IRQ_ENABLE:
-            self.irq_enable = (self.irq_enable & ~keep | data & keep) & 3
+            self.irq_enable = (self.irq_enable & ~keep | data & keep) & IRQ_BITS
         elif address == LIGHTS:
             state.lights = (state.lights & ~keep | data & keep) & 7
         elif address == PLANES:
@@ -308,13 +338,20 @@ class Engine:
         elif address == IRQ_STATUS:
             data = self.irq_status
             if not self.counts_known:
-                mask = ~1 & MASK32
+                mask &= ~DRAW_DONE
+            if not self.nonfinite_flag_known:
+                mask &= ~NONFINITE
+            elif self.nonfinite_pending and not self.nonfinite_flag_floor:
+                mask &= ~NONFINITE
         elif address == IRQ_ENABLE:
             data = self.irq_enable
         elif address == DRAW_COUNT:
             data = self.draw_count
             if not self.counts_known:
                 mask = 0
+        elif address == NONFINITE_COUNT:
+            data = self.nonfinite_count
+            mask = common_bits(self.nonfinite_floor, self.nonfinite_count)
         elif address == LIGHTS:
             data = state.lights
         elif address == PLANES:
@@ -331,8 +368,14 @@ class Engine:
 
     def settle(self):
         """The script has waited for every output beat and some idle cycles."""
+        if self.nonfinite_unordered:
+            raise ScriptError("a rejected triangle with no output after it may still be in flight")
         self.counts_known = True
         self.idle_known = self.phase == 0 and not self.in_draw
+        self.nonfinite_floor = self.nonfinite_count
+        self.nonfinite_pending = 0
+        if self.nonfinite_flag_known:
+            self.nonfinite_flag_floor = self.irq_status & NONFINITE
 
     # vertex stream
     def beat(self, first, data):
@@ -366,7 +409,7 @@ class Engine:
             raise ScriptError("new_state without a pending commit holds the input for ever")
         self.active = self.idle_bank
         self.commit_pending = False
-        self.irq_status |= 2
+        self.irq_status |= COMMIT_DONE
 
     def vertex(self, beat0, beat1, beat2):
         index = beat0 & 0xFFFF
@@ -399,7 +442,7 @@ class Engine:
         self.emit((0, MARKER_BEAT1))
         self.draw_count = (self.draw_count + 1) & MASK32
         self.stats["draws"] += 1
-        self.irq_status |= 1
+        self.irq_status |= DRAW_DONE
 
     def constant(self, index):
         value = self.store[self.active][index]
@@ -455,6 +498,11 @@ class Engine:
         kind, triangles = clip_triangle(vertices, state.planes, self.plane_cuts)
         self.stats["triangles"] += 1
         self.stats[kind] += 1
+        if kind == "not_finite":
+            self.nonfinite_count = min(self.nonfinite_count + 1, COUNT_LIMIT)
+            self.irq_status |= NONFINITE
+            self.nonfinite_pending += 1
+            self.nonfinite_unordered = True
         if kind == "clipped":
             self.stats["fan_triangles"] += len(triangles)
         for triangle in triangles:
@@ -486,6 +534,7 @@ class Engine:
         self.output.append(beat)
         self.counts_known = False
         self.idle_known = False
+        self.nonfinite_unordered = False
 
     def output_beats(self):
         return sum(1 for word in self.output if word is not None)
diff --git a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -10,7 +10,8 @@ sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
 import fp32  # noqa: E402
 from engine import (Engine, ScriptError, OKAY, SLVERR, ID, STATUS, COMMIT, IRQ_STATUS,  # noqa: E402
-                    IRQ_ENABLE, DRAW_COUNT, LIGHTS, PLANES, VIEWPORT, STORE, AMBIENT, LIGHT,
+                    IRQ_ENABLE, DRAW_COUNT, NONFINITE_COUNT, LIGHTS, PLANES, VIEWPORT, STORE, AMBIENT, LIGHT,
+                    ID_VALUE, DRAW_DONE, COMMIT_DONE, NONFINITE, IRQ_BITS,
                     DRAW_END_BIT, NEW_STATE_BIT, DRAW_START_BIT)
 
 CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
@@ -143,8 +144,8 @@ class Case:
         self.word(0x00, idle, first, data)
         self.engine.beat(first, data)
 
-    def axi_write(self, address, data, strobe=0xF, expect=OKAY):
-        response = self.engine.axi_write(address, data, strobe)
+    def axi_write(self, address, data, strobe=0xF, expect=OKAY, racing=False):
+        response = self.engine.axi_write(address, data, strobe, racing)
         if response != expect:
             raise ScriptError("%s: write 0x%03x gives %d" % (self.name, address, response))
         self.word(0x01, 0, address, strobe << 64 | response << 40 | (data & MASK32))
@@ -479,6 +480,12 @@ def simple_triangles(rng, count, first_index=0, matrix=CAMERA):
     return vertices
 
 
+def not_finite(vertex):
+    """The vertex with a NaN x, so that every triangle that uses it is rejected and counted."""
+    index, position, normal, texture, color = vertex
+    return (index, [NAN] + list(position[1:]), normal, texture, color)
+
+
 def case_draws():
     case = Case("draws", 105)
     rng = case.rng
@@ -547,9 +554,13 @@ def case_draws():
     case.settle()
     case.axi_read(STATUS, expect=0b0101)
     case.axi_read(DRAW_COUNT, expect=9)
-    case.axi_read(IRQ_STATUS, expect=3)
-    case.axi_write(IRQ_STATUS, 3)
+    case.axi_read(NONFINITE_COUNT, expect=1)
+    case.axi_read(IRQ_STATUS, expect=DRAW_DONE | COMMIT_DONE | NONFINITE)
+    case.axi_write(IRQ_STATUS, DRAW_DONE | COMMIT_DONE)
+    case.axi_read(IRQ_STATUS, expect=NONFINITE)
+    case.axi_write(IRQ_STATUS, NONFINITE)
     case.axi_read(IRQ_STATUS, expect=0)
+    case.axi_read(NONFINITE_COUNT, expect=1)
     return case
 
 
@@ -557,9 +568,24 @@ def case_reset_core():
     case = Case("reset_core", 106)
     rng = case.rng
     case.write_state(DrawState(matrix=CAMERA, lights=ONE_LIGHT))
-    case.axi_write(IRQ_ENABLE, 3)
-    case.draw(simple_triangles(rng, 20), new_state=True)
+    case.axi_write(IRQ_ENABLE, IRQ_BITS)
+
+    # a count stands before the reset
+    vertices = simple_triangles(rng, 4)
+    for n in (1, 6, 11):
+        vertices[n] = not_finite(vertices[n])
+    case.draw(vertices, new_state=True)
+    case.settle()
+    case.axi_read(NONFINITE_COUNT, expect=3)
+    case.axi_read(IRQ_STATUS, expect=IRQ_BITS)
+
+    # rejected triangles close to the reset
+    vertices = simple_triangles(rng, 20)
+    for n in (52, 56):
+        vertices[n] = not_finite(vertices[n])
+    case.draw(vertices)
     vertices = simple_triangles(rng, 4)
+    vertices[2] = not_finite(vertices[2])
     for v in vertices[:4]:
         case.vertex(*v)
 
@@ -571,16 +597,31 @@ def case_reset_core():
     case.beat(1, beat0)
     case.beat(0, beat1)
     case.core_reset(8)
-    case.axi_read(ID, expect=0x47450001)
+    case.axi_read(NONFINITE_COUNT, expect=0)
+    case.axi_read(IRQ_STATUS, expect=0)
+    case.axi_read(ID, expect=ID_VALUE)
     case.axi_read(STATUS, expect=0, mask=0b1110)
     case.axi_read(LIGHTS, expect=0)
     case.axi_read(DRAW_COUNT, expect=0)
-    case.axi_read(IRQ_STATUS, expect=0)
+    case.axi_read(IRQ_ENABLE, expect=IRQ_BITS)
     case.beat(0, beat2)
 
     case.write_state(DrawState(matrix=CAMERA, lights=ONE_LIGHT[:1] * 3, ambient=(0.0, 0.1, 0.2),
                                viewport=(160.0, 160.0, 120.0, 120.0, 0.5, 0.5)))
-    case.draw(simple_triangles(rng, 6), new_state=True)
+    vertices = simple_triangles(rng, 6)
+    vertices[4] = not_finite(vertices[4])
+    case.draw(vertices, new_state=True)
+
+    # counting again when the second reset cuts a draw; IRQ_STATUS is read first
+    vertices = simple_triangles(rng, 6)
+    for n in (2, 9, 14):
+        vertices[n] = not_finite(vertices[n])
+    for v in vertices[:16]:
+        case.vertex(*v)
+    case.core_reset(8)
+    case.axi_read(IRQ_STATUS, expect=0)
+    case.axi_read(NONFINITE_COUNT, expect=0)
+    case.axi_read(DRAW_COUNT, expect=0)
     return case
 
 
@@ -588,16 +629,28 @@ def case_reset_axi():
     case = Case("reset_axi", 107)
     rng = case.rng
     case.write_state(DrawState(matrix=CAMERA, lights=ONE_LIGHT))
-    case.axi_write(IRQ_ENABLE, 3)
+    case.axi_write(IRQ_ENABLE, IRQ_BITS)
+
+    # a count stands before the resets
+    vertices = simple_triangles(rng, 3)
+    for n in (4, 8):
+        vertices[n] = not_finite(vertices[n])
+    case.draw(vertices, new_state=True)
+    case.settle()
+    case.axi_read(NONFINITE_COUNT, expect=2)
+    case.axi_read(IRQ_STATUS, expect=IRQ_BITS)
+
     vertices = simple_triangles(rng, 16)
-    for n, v in enumerate(vertices[:24]):
-        case.vertex(*v, new_state=n == 0)
+    for n in (13, 20):
+        vertices[n] = not_finite(vertices[n])
+    for v in vertices[:24]:
+        case.vertex(*v)
     case.axi_write(LIGHTS, 2)
-    case.axi_read(IRQ_ENABLE, expect=3)
+    case.axi_read(IRQ_ENABLE, expect=IRQ_BITS)
     case.axi_reset(5)
     case.axi_read(IRQ_ENABLE, expect=0)
     case.axi_read(LIGHTS, expect=2)
-    case.axi_read(ID, expect=0x47450001)
+    case.axi_read(ID, expect=ID_VALUE)
     for n, v in enumerate(vertices[24:]):
         case.vertex(*v, draw_end=n == len(vertices) - 25)
 
@@ -606,9 +659,33 @@ def case_reset_axi():
     case.axi_write(VIEWPORT + 4, encode(2.5))
     case.axi_read(VIEWPORT, expect=encode(1.5))
     case.axi_read(VIEWPORT + 4, expect=encode(2.5))
-    case.draw(simple_triangles(rng, 6))
+
+    # AXI resets in mid-traffic, each followed at once by a read of the count or of IRQ_STATUS
+    vertices = simple_triangles(rng, 6)
+    for n in (3, 10, 17):
+        vertices[n] = not_finite(vertices[n])
+    for n, v in enumerate(vertices):
+        case.vertex(*v, draw_end=n == len(vertices) - 1)
+        if n == 5:
+            case.axi_reset(4)
+            case.axi_read(NONFINITE_COUNT)
+        elif n == 11:
+            case.axi_reset(4)
+            case.axi_read(IRQ_STATUS)
     case.settle()
-    case.axi_read(DRAW_COUNT, expect=2)
+    case.axi_read(DRAW_COUNT, expect=3)
+    case.axi_read(NONFINITE_COUNT, expect=7)
+
+    # the same at rest; sts_irq stays low until IRQ_ENABLE bit 2 is written again
+    case.axi_reset(4)
+    case.axi_read(NONFINITE_COUNT, expect=7)
+    case.axi_reset(4)
+    case.axi_read(IRQ_STATUS, expect=IRQ_BITS)
+    case.idle(40)
+    case.axi_write(IRQ_ENABLE, NONFINITE)
+    case.axi_read(IRQ_STATUS, expect=IRQ_BITS)
+    case.idle(40)
+    case.axi_read(IRQ_STATUS, expect=IRQ_BITS)
     return case
 
 
@@ -718,6 +795,10 @@ def case_special():
         triangles.append(tri([[0.25, -0.125, 0.5, hard_w[k]], [-0.375, 0.25, 0.125, hard_w[k + 1]],
                               [0.125, 0.375, 0.25, hard_w[k + 2]]]))
     draw(triangles)
+
+    # only the NaN and infinite clip coordinates counted
+    case.settle()
+    case.axi_read(NONFINITE_COUNT, expect=8)
     return case
 
 
@@ -726,12 +807,13 @@ def case_axi():
     rng = case.rng
 
     # identification and status after reset
-    case.axi_read(ID, expect=0x47450001)
+    case.axi_read(ID, expect=ID_VALUE)
     case.axi_write(ID, 0)
-    case.axi_read(ID, expect=0x47450001)
+    case.axi_read(ID, expect=ID_VALUE)
     case.axi_read(STATUS, expect=0, mask=0b1110)
     case.axi_read(COMMIT, expect=0)
     case.axi_read(DRAW_COUNT, expect=0)
+    case.axi_read(NONFINITE_COUNT, expect=0)
     case.axi_read(IRQ_STATUS, expect=0)
     case.axi_read(LIGHTS, expect=0)
     case.axi_read(VIEWPORT + 12, expect=0)
@@ -759,8 +841,8 @@ def case_axi():
         case.axi_write(STORE + 4 * index, 0x5A5A0000 | index)
         case.axi_read(STORE + 4 * index, expect=0x5A5A0000 | index)
 
-    # unmapped and out of the window
-    for address in (0x018, 0x03C, 0x060, 0x100, 0x3FC):
+    # unmapped and out of the window; NONFINITE_COUNT ignores writes like them
+    for address in (NONFINITE_COUNT, 0x01C, 0x03C, 0x060, 0x100, 0x3FC):
         case.axi_write(address, 0xFFFFFFFF)
         case.axi_read(address, expect=0)
     for address in (0x800, 0x840, 0xC00, 0xFFC):
@@ -770,9 +852,11 @@ def case_axi():
 
     # interrupt enable, status write-1-to-clear after a draw
     case.axi_write(IRQ_ENABLE, 0xFFFFFFFF)
-    case.axi_read(IRQ_ENABLE, expect=3)
+    case.axi_read(IRQ_ENABLE, expect=IRQ_BITS)
     case.axi_write(IRQ_ENABLE, 0x00000002)
     case.axi_read(IRQ_ENABLE, expect=2)
+    case.axi_write(IRQ_ENABLE, NONFINITE, strobe=0b1110)
+    case.axi_read(IRQ_ENABLE, expect=2)
     state = DrawState(matrix=CAMERA, lights=ONE_LIGHT, light_count=1)
     case.write_state(state)
     case.axi_read(STATUS, expect=0b0011 & ~1, mask=0b1110)
@@ -788,6 +872,7 @@ def case_axi():
     case.axi_read(IRQ_STATUS, expect=2)
     case.axi_write(IRQ_STATUS, 0xFFFFFFFE)
     case.axi_read(IRQ_STATUS, expect=0)
+    case.axi_read(NONFINITE_COUNT, expect=0)
 
     # after the switch the idle bank is the one that was active before
     case.axi_read(LIGHTS, expect=0)
@@ -907,6 +992,108 @@ def case_nonfinite():
         for n, (bad, tag) in enumerate(zip((user0_high, user0_low, user1_high, user1_low), tags)):
             triangle([bad] + inner, tag, new_state=n == 0)
     assert outputs.count(0) == 10 and outputs.count(1) == 5
+
+    # each rejection so far counted once, user planes only while enabled
+    case.settle()
+    case.axi_read(ID, expect=ID_VALUE)
+    case.axi_read(NONFINITE_COUNT, expect=10)
+    case.axi_write(NONFINITE_COUNT, MASK32)
+    case.axi_read(NONFINITE_COUNT, expect=10)
+
+    # sts_irq follows bit 2 only while IRQ_ENABLE bit 2 is set
+    case.axi_read(IRQ_STATUS, expect=IRQ_BITS)
+    case.axi_write(IRQ_ENABLE, NONFINITE)
+    case.axi_read(IRQ_STATUS, expect=IRQ_BITS)
+    case.idle(40)
+    case.axi_read(IRQ_STATUS, expect=IRQ_BITS)
+    case.axi_write(IRQ_ENABLE, DRAW_DONE | COMMIT_DONE)
+    case.axi_write(IRQ_STATUS, DRAW_DONE | COMMIT_DONE)
+    case.axi_read(IRQ_STATUS, expect=NONFINITE)
+    case.idle(40)
+    case.axi_read(IRQ_STATUS, expect=NONFINITE)
+    case.axi_write(IRQ_STATUS, NONFINITE)
+    case.axi_read(IRQ_STATUS, expect=0)
+    case.axi_read(NONFINITE_COUNT, expect=10)
+
+    # One draw mixes the kinds of triangle, and only the non-finite ones count:
+    # a NaN vertex, and an infinite vertex shared by three triangles and by the
+    # one that ends the draw. Outcodes reject one triangle, one is clipped to a
+    # single triangle, one is discarded for w = 0, and one has infinite
+    # distances and overflows the viewport. A NEVER_DRAWN vertex keeps its
+    # triangles out of the output.
+    case.axi_write(IRQ_ENABLE, NONFINITE)
+    case.axi_read(IRQ_STATUS, expect=0)
+    case.write_state(DrawState(lights=ONE_LIGHT, viewport=(3e38, 3e38, -240.0, 240.0, 0.5, 0.5)))
+
+    def vertex(index, position, tag=0x61):
+        return (index, position, (0.0, 0.0, 1.0), (0.25, 0.5), (200, 150, 100, tag))
+
+    good = [vertex(0, [0.3, 0.2, 0.1, 1.0]), vertex(1, [-0.2, 0.4, 0.0, 1.0]), vertex(2, [0.1, -0.3, 0.2, 1.0])]
+    shared = vertex(15, [0.1, INF, 0.0, 1.0], NEVER_DRAWN)
+    before = dict(case.engine.stats)
+    mixed = good + [vertex(3, [NAN, 0.1, 0.0, 1.0], NEVER_DRAWN), vertex(4, [0.2, 0.1, 0.3, 1.0]),
+                    vertex(5, [-0.1, -0.2, 0.1, 1.0])]
+    mixed += [vertex(6, [1.5, 0.1, 0.0, 1.0], NEVER_DRAWN), vertex(7, [1.2, 0.4, 0.2, 1.0], NEVER_DRAWN),
+              vertex(8, [1.9, -0.3, -0.1, 1.0], NEVER_DRAWN)]
+    mixed += [vertex(9, [0.2, 0.0, 0.0, 1.0]), vertex(10, [1.5, 0.3, 0.0, 1.0]), vertex(11, [1.5, -0.3, 0.0, 1.0])]
+    mixed += [vertex(12, [0.0, 0.0, 0.0, 0.0], NEVER_DRAWN), vertex(13, [0.3, 0.3, 0.3, 1.0]),
+              vertex(14, [-0.3, 0.1, 0.2, 1.0])]
+    mixed += [vertex(16, [3e38, 0.0, 0.0, 3.1e38]), vertex(17, [-3e38, 1e38, 0.0, 3.1e38]),
+              vertex(18, [0.0, -3e38, 2e38, 3.1e38])]
+    mixed += [shared, vertex(19, [0.4, 0.1, 0.0, 1.0]), vertex(20, [0.0, 0.5, 0.1, 1.0])]
+    mixed += [vertex(21, [-0.4, 0.2, 0.0, 1.0]), shared, vertex(22, [-0.1, -0.5, 0.1, 1.0])]
+    mixed += good
+    mixed += [vertex(23, [0.2, -0.4, 0.3, 1.0]), vertex(24, [0.5, 0.5, 0.0, 1.0]), shared]
+    mixed += [vertex(25, [-0.5, -0.1, 0.2, 1.0]), shared, vertex(26, [0.3, -0.2, 0.0, 1.0])]
+    for n, v in enumerate(mixed):
+        case.vertex(*v, new_state=n == 0, draw_end=n == len(mixed) - 1)
+        if n == 5:
+            case.axi_read(NONFINITE_COUNT)
+    counted = {kind: case.engine.stats[kind] - before[kind]
+               for kind in ("not_finite", "rejected", "clipped", "w_discarded", "accepted", "output_triangles")}
+    assert counted == {"not_finite": 5, "rejected": 1, "clipped": 1, "w_discarded": 1, "accepted": 4,
+                       "output_triangles": 4}, counted
+    case.settle()
+    case.axi_read(NONFINITE_COUNT, expect=15)
+    case.axi_read(IRQ_STATUS, expect=IRQ_BITS)
+    case.idle(40)
+    case.axi_read(IRQ_STATUS, expect=IRQ_BITS)
+
+    # Rejections stream in from cached vertices while software clears bit 2 and
+    # reads the count, so that a clear often meets a rejection in one core cycle.
+    # Which of the two came first cannot be told from the ports, so the control
+    # unit's own bench checks that rule. Here the count must ignore the clears,
+    # and bit 2 is known again only after a clear that no rejection follows.
+    stream = [vertex(30, [NAN, 0.0, 0.0, 1.0], NEVER_DRAWN), vertex(31, [0.3, 0.2, 0.1, 1.0], 0x62),
+              vertex(32, [-0.2, 0.4, 0.0, 1.0], 0x62)]
+    for n in range(24):
+        for k, v in enumerate(stream):
+            case.vertex(*v, draw_end=n == 23 and k == 2)
+        if n % 3 == 1:
+            case.axi_write(IRQ_STATUS, NONFINITE, racing=True)
+        if n % 4 == 2:
+            case.axi_read(NONFINITE_COUNT)
+        if n % 6 == 3:
+            case.axi_read(IRQ_STATUS)
+    case.settle()
+    case.axi_read(NONFINITE_COUNT, expect=39)
+    case.axi_read(IRQ_STATUS)
+    case.axi_write(IRQ_STATUS, NONFINITE)
+    case.axi_read(IRQ_STATUS, expect=DRAW_DONE | COMMIT_DONE)
+    case.axi_read(NONFINITE_COUNT, expect=39)
+
+    # A long draw takes the count past 1024. The reads on the way open the
+    # register gate in cycles without a rejection, so that each of bits 0 to 10
+    # is held at least once while it is set.
+    for n in range(1000):
+        for k, v in enumerate(stream):
+            case.vertex(*v, draw_end=n == 999 and k == 2)
+        if n % 16 == 7:
+            case.axi_read(NONFINITE_COUNT)
+    case.settle()
+    case.axi_read(NONFINITE_COUNT, expect=1039)
+    case.axi_read(IRQ_STATUS, expect=IRQ_BITS)
+    case.axi_read(NONFINITE_COUNT, expect=1039)
     return case
 
 
