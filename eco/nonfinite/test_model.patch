diff --git a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -390,9 +390,11 @@ class NotFiniteTest(unittest.TestCase):
         self.assertEqual(model.stats["not_finite"], 1)
 
     def test_nonfinite_case_tags(self):
+        # Release 1.2 adds a long draw of rejected triangles and a mixed draw
+        # with one triangle of each other kind.
         case = gen_cases.case_nonfinite()
-        self.assertEqual(case.engine.stats["not_finite"], 10)
-        self.assertEqual(case.engine.stats["output_triangles"], 5)
+        self.assertEqual(case.engine.stats["not_finite"], 1039)
+        self.assertEqual(case.engine.stats["output_triangles"], 9)
 
 
 def clip_plane_in_polygon_order(polygon, plane, cuts=None):
