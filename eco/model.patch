Release 1.3.1 reference model: the delay limit on ingress, and ID 0x4654_4D02

--- a/model/ftm_model.py
+++ b/model/ftm_model.py
@@ -9,9 +9,10 @@
 
 SEQ_MASK = (1 << 24) - 1
 TIME_MASK = (1 << 40) - 1
+DELAY_LIMIT = 1 << 39
 WORD_MASK = (1 << 32) - 1
 
-ID_VALUE = 0x4654_4D01
+ID_VALUE = 0x4654_4D02
 CONTROL_RESET = 0x0000_000F
 CONTROL_MASK = 0x0000_1F0F
 
@@ -161,6 +162,8 @@
             return False
         sequence, departure = split_tag(tag)
         delay = delay_of(arrival, departure)
+        if delay >= DELAY_LIMIT:
+            return False
         state = self.ports[port]
         state.records[flow] = update_record(state.records[flow], sequence, delay)
         group = flow >> 4
--- a/model/test_ftm_model.py
+++ b/model/test_ftm_model.py
@@ -3,6 +3,8 @@
 from ftm_model import (BusError, Record, Slice, bucket_address, bucket_index,
                        make_tag, record_address, sequence_address, update_record)
 
+TIME_WRAP = 1 << 40
+
 
 def ready_slice():
     model = Slice()
@@ -95,11 +97,39 @@
     assert model.ports[0].buckets[0][bucket_index(10)] == 1
 
 
+@pytest.mark.parametrize("port", [0, 1])
+@pytest.mark.parametrize("delay, counted", [(0, True), ((1 << 39) - 1, True),
+                                            (1 << 39, False), (TIME_WRAP - 1, False)])
+def test_delay_limit(delay, counted, port):
+    model = ready_slice()
+    arrival = 0x12_3456_789A
+    departure = (arrival - delay) % TIME_WRAP
+    assert model.ingress(port, 40, make_tag(7, departure), arrival) == counted
+    record = model.ports[port].records[40]
+    if counted:
+        assert record == Record(expected=8, valid=1, packets=1, delay_sum=delay)
+        assert model.ports[port].buckets[2][bucket_index(delay)] == 1
+    else:
+        assert record == Record()
+        assert not any(model.ports[port].buckets[2])
+
+
+def test_departure_after_arrival_is_not_counted():
+    model = ready_slice()
+    assert model.ingress(0, 9, make_tag(100, 0x50), 0x80)
+    assert not model.ingress(0, 9, make_tag(105, 0x105), 0x100)
+    assert not model.ingress(0, 9, make_tag(90, 0x200), 0x100)
+    assert model.ingress(0, 9, make_tag(101, 0x100), 0x80_0000_00FF)
+    record = model.ports[0].records[9]
+    assert (record.expected, record.losses, record.reorders, record.packets) == (102, 0, 0, 2)
+    assert record.delay_sum == 0x30 + (1 << 39) - 1
+
+
 # registers
 
 def test_register_map_errors():
     model = ready_slice()
-    assert model.read(0x0000) == 0x4654_4D01
+    assert model.read(0x0000) == 0x4654_4D02
     for address in (0x000C, 0x0002, 0x1800, 0x8000, 0xE000):
         with pytest.raises(BusError):
             model.read(address)
