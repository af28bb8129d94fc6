--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -15,6 +15,8 @@
 from fp32 import fma, mul, sub, relu, rcp, fix, from_float as f  # noqa: E402
 
 CASES = os.path.join(ROOT, "tests", "cases")
+# lane count that the cases in CASES were written for
+CASES_LANES = int(os.environ.get("GE_LANES", "2"))
 MAX = 0x7F7FFFFF
 MASK32 = 0xFFFFFFFF
 
@@ -247,6 +249,25 @@
             case.vertex(3, (0.5, 0.0, 0.0, 1.0))
 
 
+class IdTest(unittest.TestCase):
+    def test_lane_count_and_revision(self):
+        for lanes, value in ((2, 0x47450203), (3, 0x47450303)):
+            model = engine.Engine(lanes)
+            self.assertEqual(model.axi_read(engine.ID), (engine.OKAY, value, MASK32))
+            self.assertEqual(model.axi_write(engine.ID, 0), engine.OKAY)
+            model.reset_core()
+            model.reset_axi()
+            self.assertEqual(model.axi_read(engine.ID), (engine.OKAY, value, MASK32))
+
+    def test_two_lanes_by_default(self):
+        self.assertEqual(engine.Engine().axi_read(engine.ID)[1], 0x47450203)
+        self.assertEqual(gen_cases.Case("default", 1).engine.lanes, 2)
+
+    def test_lane_count_fits_its_field(self):
+        with self.assertRaises(ValueError):
+            engine.Engine(256)
+
+
 class DrawStartTest(unittest.TestCase):
     def test_power_up_waits_for_a_draw_start(self):
         # the first two vertices start nothing and are dropped whole
@@ -452,8 +473,9 @@
 
 class GeneratorTest(unittest.TestCase):
     def test_cases_deterministic_and_current(self):
-        first = [case.render() for case in gen_cases.build_all()]
-        second = [case.render() for case in gen_cases.build_all()]
+        with unittest.mock.patch.object(gen_cases, "LANES", CASES_LANES):
+            first = [case.render() for case in gen_cases.build_all()]
+            second = [case.render() for case in gen_cases.build_all()]
         self.assertEqual(first, second)
         for build, (script, expect) in zip(gen_cases.CASE_BUILDERS, first):
             name = build.__name__[len("case_"):]
@@ -461,6 +483,25 @@
                 with open(os.path.join(CASES, name + suffix)) as committed:
                     self.assertEqual(committed.read(), text, name + suffix)
 
+    def test_lane_count_changes_only_the_id_reads(self):
+        renders = {}
+        for lanes in (2, 3):
+            with unittest.mock.patch.object(gen_cases, "LANES", lanes):
+                renders[lanes] = [case.render() for case in gen_cases.build_all()]
+        reads = 0
+        for (script2, expect2), (script3, expect3) in zip(renders[2], renders[3]):
+            self.assertEqual(expect2, expect3)
+            lines2, lines3 = script2.splitlines(), script3.splitlines()
+            self.assertEqual(len(lines2), len(lines3))
+            for line2, line3 in zip(lines2, lines3):
+                if line2.startswith("02000000"):
+                    reads += 1
+                    self.assertEqual(int(line2[-8:], 16), 0x47450203)
+                    self.assertEqual(int(line3[-8:], 16), 0x47450303)
+                else:
+                    self.assertEqual(line2, line3)
+        self.assertEqual(reads, 5)
+
     def test_rate_workloads(self):
         one_light = gen_cases.case_workload(gen_cases.RATE_LIGHTS[:1]).render()
         self.assertEqual(one_light, gen_cases.case_workload().render())
