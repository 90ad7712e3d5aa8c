--- a/model/gbx_model.py
+++ b/model/gbx_model.py
@@ -456,10 +456,12 @@
     align_error: bool = False
     rows: list = field(default_factory=list)
     sync_counts: list = field(default_factory=list)
+    lock_lost: list = field(default_factory=list)
 
     def __post_init__(self):
         self.lanes = [ReceiveLane(self.length_log2) for _ in range(self.rx_lanes)]
         self.aligned = [False] * self.rx_lanes
+        self.lock_lost = [False] * self.rx_lanes
         self.waiting = [False] * self.rx_lanes
         self.rows = [[] for _ in range(self.rx_lanes)]
         self.sync_counts = [[] for _ in range(self.rx_lanes)]
@@ -468,11 +470,19 @@
     def link_aligned(self):
         return all(self.aligned) and not self.align_error
 
+    @property
+    def lane_lock_lost(self):
+        """LANE_LOCK_LOST as read at 0x114: bit l for lane l."""
+        return sum(1 << lane for lane, lost in enumerate(self.lock_lost) if lost)
+
     def receive(self, lane, raw):
         for event in self.lanes[lane].receive(raw):
             self.handle(lane, event)
 
     def handle(self, lane, event):
+        # the flag is kept also after an alignment error, until the restart
+        if event.kind == "lock_lost":
+            self.lock_lost[lane] = True
         if self.align_error:
             return
         if event.kind == "lock_lost" and self.armed:
--- a/model/README.rst
+++ b/model/README.rst
@@ -17,9 +17,11 @@
 payload-or-skip choice, and a receiver of N lanes with lock, descrambling,
 the CRC32 check, the removal of framing and skip words, the aligner and the
 write-count check. The far end is the same transmit link run over N lanes.
-Functions are pure where the hardware has no state. The receiver takes words
-in arrival order and drains every complete row at once, so the 64-row check
-is left to the cycle model.
+From release 1.1 the receiver also keeps a lock-lost flag for each lane,
+and ``Receiver.lane_lock_lost`` returns the flags as ``LANE_LOCK_LOST``
+reads them. Functions are pure where the hardware has no state. The receiver
+takes words in arrival order and drains every complete row at once, so the
+64-row check is left to the cycle model.
 
 ``make_known_answers.py`` writes ``tests/cases/known_answers.json``, and
 ``python3 -m pytest model`` runs the model's tests in about a minute. The
--- /dev/null
+++ b/model/test_lock_lost.py
@@ -0,0 +1,70 @@
+import random
+
+from test_link import assert_suffix, far_end
+
+from gbx_model import deframe
+
+LENGTH = 128
+
+
+def corrupt_syncs(streams, lane, metaframes):
+    for metaframe in metaframes:
+        streams[lane][metaframe * LENGTH] ^= 1
+
+
+def corrupt_states(streams, lane, metaframes):
+    for metaframe in metaframes:
+        streams[lane][metaframe * LENGTH + 1] ^= 1 << 20
+
+
+def test_no_flag_without_a_lock_loss():
+    rng = random.Random(20)
+    stream, streams = far_end(rng, 5, 7, 8)
+    receiver = deframe(streams, 7, [3, 0, 17, 40, 9])
+    assert receiver.lane_lock_lost == 0
+    assert_suffix(receiver.stream(), stream)
+
+
+def test_loss_before_arming_sets_the_flag_without_an_alignment_error():
+    rng = random.Random(21)
+    stream, streams = far_end(rng, 4, 7, 16)
+    # lane 3 stays unlocked, so the aligner is not armed when lane 1 loses lock
+    corrupt_syncs(streams, 3, range(0, 8))
+    corrupt_states(streams, 1, range(5, 8))
+    receiver = deframe(streams, 7)
+    assert receiver.lane_lock_lost == 0b0010
+    assert not receiver.align_error
+    assert receiver.link_aligned
+    assert receiver.lanes[1].locked
+    assert_suffix(receiver.stream(), stream)
+
+
+def test_loss_after_arming_sets_the_flag_and_the_alignment_error():
+    rng = random.Random(22)
+    _, streams = far_end(rng, 6, 7, 14)
+    corrupt_syncs(streams, 2, range(5, 9))
+    receiver = deframe(streams, 7)
+    assert receiver.align_error
+    assert receiver.lane_lock_lost == 0b000100
+    assert receiver.lanes[2].locked
+
+
+def test_flags_gather_after_the_alignment_error():
+    rng = random.Random(23)
+    _, streams = far_end(rng, 6, 7, 14)
+    corrupt_syncs(streams, 2, range(5, 9))
+    corrupt_states(streams, 5, range(10, 13))
+    receiver = deframe(streams, 7)
+    assert receiver.align_error
+    assert receiver.lane_lock_lost == 0b100100
+
+
+def test_a_lane_that_was_not_yet_locked_sets_no_flag():
+    rng = random.Random(24)
+    stream, streams = far_end(rng, 4, 7, 12)
+    # the third sync word sends lane 2 back to searching before it locks
+    corrupt_syncs(streams, 2, [2])
+    receiver = deframe(streams, 7)
+    assert receiver.lane_lock_lost == 0
+    assert not receiver.align_error
+    assert_suffix(receiver.stream(), stream)
