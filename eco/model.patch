--- a/model/ixu_txn.py
+++ b/model/ixu_txn.py
@@ -142,6 +142,10 @@
 # Transform cache and fill
 # -----------------------------------------------------------------------------
 
+def cache_set(instance):
+    return (instance ^ instance >> 8 ^ instance >> 16) & 0xFF
+
+
 class TransformCache:
 
     def __init__(self):
@@ -155,7 +159,7 @@
         self.stale = False
 
     def lookup(self, instance, enabled):
-        index = instance & 0xFF
+        index = cache_set(instance)
         if enabled and self.valid[index] and self.tags[index] == instance >> 8:
             return self.matrices[index]
         return None
@@ -183,7 +187,7 @@
             return None
 
         if enabled:
-            index = fill.instance & 0xFF
+            index = cache_set(fill.instance)
             self.valid[index] = True
             self.tags[index] = fill.instance >> 8
             self.matrices[index] = tuple(fill.matrix)
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -14,7 +14,7 @@
 sys.path.insert(0, ROOT)
 
 from model.ixu_fp import lane, recip, transform
-from model.ixu_txn import (Entry, Fill, Ixu, Ray, pack_entry, pack_fill,
+from model.ixu_txn import (Entry, Fill, Ixu, Ray, cache_set, pack_entry, pack_fill,
                            pack_result, unpack_entry, unpack_result, Result)
 
 CASES = os.path.join(ROOT, "tests", "cases")
@@ -211,6 +211,64 @@
 
 
 # -----------------------------------------------------------------------------
+# Cache set
+# -----------------------------------------------------------------------------
+
+IDENTITY = (ONE, P0, P0, P0, P0, ONE, P0, P0, P0, P0, ONE, P0)
+
+
+def run_stream(instances):
+    """Entries one after another, each fill answered at once. Returns HITS, MISSES."""
+    block = Ixu()
+    ray = Ray((ONE, ONE, ONE), (ONE, ONE, ONE), (ONE, ONE, ONE), ONE)
+    for cycle, instance in enumerate(instances):
+        block.entry(pack_entry(Entry(cycle & 0xFF, instance, ray)), cycle)
+        request = block.fill_request()
+        if request is not None:
+            assert block.fill_response(pack_fill(Fill(request, IDENTITY)))
+    return block.axi_read(0x18), block.axi_read(0x1C)
+
+
+def test_set_is_the_hash_of_the_three_bytes():
+    assert cache_set(0x000100) == 0x01
+    assert cache_set(0x000200) == 0x02
+    assert cache_set(0x000105) == cache_set(0x000206) == 0x04
+    assert cache_set(0x000205) == 0x07
+    assert cache_set(0x123456) == 0x12 ^ 0x34 ^ 0x56
+
+
+def test_hash_equals_low_byte_only_with_equal_upper_bytes():
+    # The slip rule: a set taken from ID[7:0] shows only where ID[15:8] and
+    # ID[23:16] differ. 0x050505 hashes to its own low byte.
+    assert cache_set(0x050505) == 0x05
+    for instance in range(0, 1 << 24, 0x010203):
+        equal_upper = (instance >> 8) & 0xFF == instance >> 16
+        assert (cache_set(instance) == instance & 0xFF) == equal_upper
+
+
+def test_stride_of_upper_bits_hits_after_first_round():
+    # Instances 0x000100 * k fall in set k, so only the first round misses.
+    instances = [0x000100 * k for k in range(1, 17)] * 4
+    assert run_stream(instances) == (48, 16)
+
+
+def test_equal_hash_pair_never_hits():
+    # 0x000105 and 0x000206 share set 0x04 and replace each other.
+    assert run_stream([0x000105, 0x000206] * 10) == (0, 20)
+    # 0x000105 and 0x000205 share ID[7:0] but not the set, so both stay.
+    assert run_stream([0x000105, 0x000205] * 10) == (18, 2)
+
+
+def test_fill_writes_the_hashed_set():
+    block = Ixu()
+    block.entry(pack_entry(Entry(1, 0x030201, Ray((ONE,) * 3, (ONE,) * 3, (ONE,) * 3, ONE))), 0)
+    block.fill_response(pack_fill(Fill(block.fill_request(), IDENTITY)))
+    assert block.cache.valid[0x00]
+    assert block.cache.tags[0x00] == 0x0302
+    assert not block.cache.valid[0x01]
+
+
+# -----------------------------------------------------------------------------
 # Vector files against an exact rational evaluation
 # -----------------------------------------------------------------------------
 
