--- a/model/gbx_model.py
+++ b/model/gbx_model.py
@@ -408,12 +408,13 @@
         if position == 1:
             received = payload & STATE_MASK
             is_state = control and framing_type(payload) == TYPE_STATE
+            keep = self.mode == LOCKED and self.state_loaded
             if self.mode == LOCKED:
                 if is_state and self.state_loaded and received == self.state:
                     self.bad_states = 0
                 else:
                     self.bad_states += 1
-            if is_state:
+            if is_state and not keep:
                 self.state = received
                 self.state_loaded = True
             self.crc = crc_update(self.crc, crc_covered_payload(1, self.length, payload))
--- /dev/null
+++ b/model/test_lock.py
@@ -0,0 +1,60 @@
+import random
+
+from test_link import assert_suffix, far_end
+
+from gbx_model import deframe
+
+LENGTH = 128
+STATE_VALUE_BIT = 20
+STATE_TYPE_BIT = 59
+
+
+def corrupt_states(streams, lane, metaframes, bit=STATE_VALUE_BIT):
+    for metaframe in metaframes:
+        streams[lane][metaframe * LENGTH + 1] ^= 1 << bit
+
+
+def assert_clean(receiver, stream):
+    assert not receiver.align_error
+    assert receiver.lane_lock_lost == 0
+    assert all(lane.locked for lane in receiver.lanes)
+    assert_suffix(receiver.stream(), stream)
+
+
+def test_locked_lane_keeps_its_state_over_a_wrong_state_word():
+    rng = random.Random(30)
+    stream, streams = far_end(rng, 4, 7, 12)
+    corrupt_states(streams, 2, [7])
+    receiver = deframe(streams, 7, [0, 5, 11, 2])
+    assert_clean(receiver, stream)
+    assert receiver.lanes[2].crc_errors == 0
+    assert len(receiver.stream()) >= 4 * 124 * 6
+
+
+def test_two_mismatches_and_a_good_state_keep_the_lock():
+    rng = random.Random(31)
+    stream, streams = far_end(rng, 5, 7, 14)
+    corrupt_states(streams, 1, [6, 7, 9, 10])
+    corrupt_states(streams, 3, [6, 9], STATE_TYPE_BIT)
+    corrupt_states(streams, 3, [7, 10])
+    receiver = deframe(streams, 7)
+    assert_clean(receiver, stream)
+
+
+def test_third_mismatch_in_a_row_loses_the_lock():
+    rng = random.Random(32)
+    _, streams = far_end(rng, 4, 7, 12)
+    corrupt_states(streams, 0, [6, 8])
+    corrupt_states(streams, 0, [7], STATE_TYPE_BIT)
+    receiver = deframe(streams, 7)
+    assert receiver.lane_lock_lost == 0b0001
+    assert receiver.align_error
+
+
+def test_lane_that_locked_without_a_state_loads_the_next_one():
+    rng = random.Random(33)
+    stream, streams = far_end(rng, 4, 7, 12)
+    corrupt_states(streams, 2, range(0, 4), STATE_TYPE_BIT)
+    receiver = deframe(streams, 7)
+    assert_clean(receiver, stream)
+    assert receiver.lanes[2].state_loaded
