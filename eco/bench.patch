Release 1.3.1 testbench, case generator and design description of the patched copy

--- a/tb/aulla_ftm_tb.sv
+++ b/tb/aulla_ftm_tb.sv
@@ -22,7 +22,7 @@
   localparam logic [15:0] CONTROL_ADDRESS = 16'h0008;
   localparam logic [15:0] TIME_LO_ADDRESS = 16'h0010;
   localparam logic [15:0] TIME_HI_ADDRESS = 16'h0014;
-  localparam logic [31:0] ID_VALUE = 32'h4654_4D01;
+  localparam logic [31:0] ID_VALUE = 32'h4654_4D02;
   localparam logic [31:0] CONTROL_RESET = 32'h0000_000F;
   localparam logic [31:0] CONTROL_MASK = 32'h0000_1F0F;
   localparam logic [2:0] SIZE_WORD = 3'b010;
@@ -523,8 +523,8 @@
     packet_delay[stream] = now[39:0] - packet_tag[stream][39:0];
     packet_shift[stream] = int'(model_control[12:8]);
     packet_counts[stream] = accepted && packet.shim && packet.offset / 4 < packet.beats
-                            && packet_tag[stream] != 0 && at_edge >= sweep_end
-                            && model_control[2 + port];
+                            && packet_tag[stream] != 0 && !packet_delay[stream][39]
+                            && at_edge >= sweep_end && model_control[2 + port];
   endfunction
 
   function automatic void drive_stream(int stream, longint at_edge, logic [63:0] now);
@@ -1143,6 +1143,8 @@
 
   // ------------------------------------------------------------------
   // scripts written by the model
+  // The bench runs from the project root, so the data of this copy is named from there.
+  localparam string CASES = "build/eco/source/tests/cases";
 
   logic [127:0] script [4096];
   logic [31:0] script_word1 [2][512];
@@ -1240,7 +1242,7 @@
         send_egress(port, flow, 2, int'($urandom % 8), 0);
       end
     end
-    run_script("tests/cases/workload.hex");
+    run_script({CASES, "/workload.hex"});
     measure = 1'b0;
     drain();
 
@@ -2110,7 +2112,80 @@
   // model-written script: losses, reorders, wraps, bucket spacing and
   // BUCKET_SHIFT, bad frames, zero tags, update enables
   task automatic test_counters();
-    run_script("tests/cases/counters.hex");
+    run_script({CASES, "/counters.hex"});
+  endtask
+
+  // Delay limit: a packet whose delay is 2^39 or more passes and is not
+  // counted, on a clear record and among counted packets of a valid one
+  task automatic test_delay_limit();
+    logic [39:0] delays [4] = '{40'h00_0000_0000, 40'h7F_FFFF_FFFF, 40'h80_0000_0000,
+                                40'hFF_FFFF_FFFF};
+    int shifts [2] = '{0, 31};
+    logic [23:0] sequences [8] = '{24'd300, 24'd305, 24'd290, 24'd301, 24'd302, 24'd303,
+                                   24'd304, 24'd305};
+    logic [39:0] burst_delays [8] = '{40'd8, 40'h80_0000_0000, 40'hFF_FFFF_FFFF, 40'd10,
+                                      40'h80_0000_0001, 40'd12, 40'hFF_FFFF_FFFE, 40'd14};
+    record_t record;
+    record_t want;
+    int flow;
+    int bucket;
+
+    expect_read(ID_ADDRESS, ID_VALUE, "ID");
+
+    // each delay alone on a clear record, with its record and bucket read back
+    foreach (shifts[s]) begin
+      reg_write(CONTROL_ADDRESS, CONTROL_RESET | 32'(shifts[s]) << 8);
+      for (int port = 0; port < 2; port++)
+        foreach (delays[k]) begin
+          flow = 16 * (12 + 4 * s + k) + 5;
+          send_ingress(port, flow, 24'(20 + k), delays[k], 2 + k, 3 * k, 0);
+          drain();
+          want = '0;
+          if (!delays[k][39]) begin
+            want.expected = 24'(21 + k);
+            want.valid = 1'b1;
+            want.packets = 24'd1;
+            want.delay_sum = {8'd0, delays[k]};
+          end
+          if (model_record[port][flow] != want)
+            fail($sformatf("bench model of port %0d flow %0d disagrees at delay %h", port, flow,
+                           delays[k]));
+          read_record(port, flow, record);
+          if (record != want)
+            fail($sformatf("record of port %0d flow %0d after delay %h: %s, expected %s", port,
+                           flow, delays[k], record_text(record), record_text(want)));
+          bucket = bucket_of(delays[k], shifts[s]);
+          expect_read(bucket_address(port, flow >> 4, bucket), delays[k][39] ? 32'd0 : 32'd1,
+                      $sformatf("bucket %0d of port %0d after delay %h at shift %0d", bucket, port,
+                                delays[k], shifts[s]));
+        end
+    end
+    reg_write(CONTROL_ADDRESS, CONTROL_RESET);
+
+    // Back-to-back two-beat packets on one flow of each port, the counted ones
+    // in buckets 8 to 11 of one word. Those not counted would add losses, a
+    // reorder and bucket 63.
+    @(negedge clk);
+    for (int port = 0; port < 2; port++)
+      foreach (sequences[i])
+        send_ingress(port, 322, sequences[i], burst_delays[i], 2, i % 8, 0);
+    drain();
+    want = '0;
+    want.expected = 24'd306;
+    want.valid = 1'b1;
+    want.losses = 16'd2;
+    want.packets = 24'd4;
+    want.delay_sum = 48'd44;
+    for (int port = 0; port < 2; port++) begin
+      read_record(port, 322, record);
+      if (record != want || model_record[port][322] != want)
+        fail($sformatf("record of port %0d flow 322 after the burst: %s, expected %s", port,
+                       record_text(record), record_text(want)));
+      for (int i = 8; i < 12; i++)
+        expect_read(bucket_address(port, 20, i), 32'd1, $sformatf("bucket %0d after the burst", i));
+      expect_read(bucket_address(port, 20, 63), 32'd0, "bucket 63 after the burst");
+    end
+    expect_read(ID_ADDRESS, ID_VALUE, "ID after the traffic");
   endtask
 
   // AHB: sizes, unaligned and unmapped addresses, read-only registers,
@@ -2256,7 +2331,7 @@
     drain();
 
     if (!(test_name inside {"workload", "r1", "r2", "r3", "r4", "r6", "r7", "reset_offsets", "tags",
-                            "counters", "ahb"})) begin
+                            "counters", "ahb", "delay_limit"})) begin
       fail($sformatf("unknown test %s", test_name));
       finish_run();
     end
@@ -2356,5 +2431,13 @@
       end_test();
     end
   end
+
+  initial begin
+    @(started);
+    if (test_name == "delay_limit") begin
+      test_delay_limit();
+      end_test();
+    end
+  end
 
 endmodule
--- a/tests/cases/make_cases.py
+++ b/tests/cases/make_cases.py
@@ -8,7 +8,7 @@
 sys.path.insert(0, str(HERE.parent.parent / "model"))
 
 from ftm_model import (CONTROL_ADDRESS, BusError, Slice, bucket_address,  # noqa: E402
-                       record_address, sequence_address)
+                       bucket_index, record_address, sequence_address)
 
 # Every line is one 128-bit command, kind in bits 127:124.
 #   1 packet: port 123, flow 122:114, shim present 113, offset 112:107,
@@ -102,8 +102,8 @@
     def send(port, flow, sequence, delay, **options):
         beats = options.pop("beats", rng.randrange(2, 6))
         offset = options.pop("offset", rng.randrange(4 * beats))
-        script.packet(port, flow, sequence, delay, offset=offset, beats=beats,
-                      gap=rng.randrange(4), **options)
+        gap = options.pop("gap", rng.randrange(4))
+        script.packet(port, flow, sequence, delay, offset=offset, beats=beats, gap=gap, **options)
 
     # losses and reorders, the 100/103/101 example first
     for sequence in (99, 100, 103, 101, 104, 110, 105):
@@ -116,7 +116,7 @@
         script.check_record(port, flow)
 
     # bucket spacing at BUCKET_SHIFT 0, 3 and 31
-    delays = list(range(9)) + [15, 16, 100, 1023, 1024, 114_687, 114_688, 1 << 30, (1 << 40) - 1]
+    delays = list(range(9)) + [15, 16, 100, 1023, 1024, 114_687, 114_688, 1 << 30, (1 << 39) - 1]
     for shift, group in ((0, 1), (3, 2), (31, 3)):
         script.write(CONTROL_ADDRESS, 0xF | shift << 8)
         for index, delay in enumerate(delays):
@@ -172,6 +172,25 @@
         script.check_record(port, flow)
         script.check_buckets(port, 3)
         script.check(sequence_address(port, flow))
+
+    # delays at the counting limit, alone and among counted packets of one flow
+    limit = 1 << 39
+    for shift, flow in ((0, 112), (31, 116)):
+        script.write(CONTROL_ADDRESS, 0xF | shift << 8)
+        for port in range(2):
+            for index, delay in enumerate((0, limit - 1, limit, 2 * limit - 1)):
+                send(port, flow + index, 10 + index, delay)
+                script.check_record(port, flow + index)
+                script.check(bucket_address(port, 7, bucket_index(delay, shift)))
+    script.write(CONTROL_ADDRESS, 0xF)
+    mixed = ((100, 40), (105, limit), (90, 2 * limit - 1), (101, limit - 1), (102, limit + 3),
+             (103, 0))
+    for port in range(2):
+        for sequence, delay in mixed:
+            send(port, 120, sequence, delay, beats=2, gap=0)
+        script.check_record(port, 120)
+        for bucket in sorted({bucket_index(delay) for _, delay in mixed}):
+            script.check(bucket_address(port, 7, bucket))
     return script
 
 
--- a/design.json
+++ b/design.json
@@ -1,24 +1,24 @@
 {
   "top": "aulla_ftm",
   "files": [
-    "rtl/ftm_clock_gate.sv",
-    "rtl/ftm_tie.sv",
-    "rtl/ftm_sync.sv",
-    "rtl/ftm_reset_sync.sv",
-    "rtl/ftm_sram_256x128.sv",
-    "rtl/ftm_sram_256x32.sv",
-    "rtl/ftm_seq_update.sv",
-    "rtl/ftm_record_update.sv",
-    "rtl/ftm_bucket_update.sv",
-    "rtl/ftm_bank_access.sv",
-    "rtl/ftm_egress.sv",
-    "rtl/ftm_ingress.sv",
-    "rtl/ftm_port.sv",
-    "rtl/ftm_pass_through.sv",
-    "rtl/ftm_ahb_slave.sv",
-    "rtl/ftm_ahb_bridge.sv",
-    "rtl/ftm_regs.sv",
-    "rtl/aulla_ftm.sv"
+    "build/eco/source/rtl/ftm_clock_gate.sv",
+    "build/eco/source/rtl/ftm_tie.sv",
+    "build/eco/source/rtl/ftm_sync.sv",
+    "build/eco/source/rtl/ftm_reset_sync.sv",
+    "build/eco/source/rtl/ftm_sram_256x128.sv",
+    "build/eco/source/rtl/ftm_sram_256x32.sv",
+    "build/eco/source/rtl/ftm_seq_update.sv",
+    "build/eco/source/rtl/ftm_record_update.sv",
+    "build/eco/source/rtl/ftm_bucket_update.sv",
+    "build/eco/source/rtl/ftm_bank_access.sv",
+    "build/eco/source/rtl/ftm_egress.sv",
+    "build/eco/source/rtl/ftm_ingress.sv",
+    "build/eco/source/rtl/ftm_port.sv",
+    "build/eco/source/rtl/ftm_pass_through.sv",
+    "build/eco/source/rtl/ftm_ahb_slave.sv",
+    "build/eco/source/rtl/ftm_ahb_bridge.sv",
+    "build/eco/source/rtl/ftm_regs.sv",
+    "build/eco/source/rtl/aulla_ftm.sv"
   ],
   "inc": [],
   "clocks": [
@@ -29,17 +29,18 @@
   "more_resets": [{"port": "ahb_hresetn", "active": "low", "sync": true}],
   "bench": {
     "top": "aulla_ftm_tb",
-    "files": ["tb/aulla_ftm_tb.sv"],
+    "files": ["build/eco/source/tb/aulla_ftm_tb.sv"],
     "inc": [],
-    "data": ["tests/cases/workload.hex", "tests/cases/counters.hex"],
+    "data": ["build/eco/source/tests/cases/workload.hex",
+             "build/eco/source/tests/cases/counters.hex"],
     "seconds": 40,
     "timescale": "1ns/1ps",
     "plusargs": ["+test=workload", "+test=r1", "+test=r2", "+test=r3", "+test=r4", "+test=r6",
                  "+test=r7", "+test=reset_offsets", "+test=tags", "+test=counters",
-                 "+test=ahb"]
+                 "+test=ahb", "+test=delay_limit"]
   },
-  "spec": "doc/interface.rst",
-  "model": "model/ftm_model.py",
+  "spec": "build/eco/source/doc/interface.rst",
+  "model": "build/eco/source/model/ftm_model.py",
   "macros": ["fakeram_256x128", "fakeram7_256x32"],
   "platform": "asap7",
   "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
