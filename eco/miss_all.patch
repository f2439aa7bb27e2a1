diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -27,7 +27,7 @@
 MARGIN_GAP = 16
 
 TEST_NAMES = ("workload", "uncontended", "peak", "backpressure", "conflict", "fills", "misses",
-              "commit", "reset_core", "reset_ring", "reset_both", "border")
+              "commit", "reset_core", "reset_ring", "reset_both", "border", "miss_all")
 SHORT_NAMES = ("workload", "uncontended", "conflict", "fills", "misses", "border")
 LANE_TESTS = {8: TEST_NAMES, 4: SHORT_NAMES + ("reset_ring",), 12: TEST_NAMES}
 
@@ -275,7 +275,7 @@
     return values
 
 
-def smooth_set(rng, threshold, gain, perturb=3, extremes=0):
+def smooth_set(rng, threshold, gain, perturb=3, extremes=0, miss_all=False):
     coefficients = []
     for kernel in range(4):
         rows = []
@@ -295,7 +295,7 @@
     for _ in range(extremes):
         kernel, phase, tap = rng.randrange(5), rng.randrange(4), rng.randrange(4)
         coefficients[kernel][phase][tap] = rng.choice([-128, 127, -100, 110])
-    return ConfigSet.build(coefficients, threshold, gain, rng.randrange(4))
+    return ConfigSet.build(coefficients, threshold, gain, rng.randrange(4), miss_all=miss_all)
 
 
 # Case under construction
@@ -565,7 +565,7 @@
     directory = directory or Directory(SITES)
     beats = []
     for request, result in zip(case.requests, case.results[set_index]):
-        if result.miss:
+        if result.miss and not result.miss_all:
             beats.append(1)
             continue
         needed = needed_chroma_words(Request.decode(request["word"]), result.kernels, result.slots, SITES)
@@ -1273,9 +1273,9 @@
     return case
 
 
-def build_two_set_case(name, seed, origin, count, threshold, gain):
+def build_two_set_case(name, seed, origin, count, threshold, gain, miss_all=False):
     rng = random.Random(seed)
-    programmed = smooth_set(rng, threshold=threshold, gain=gain, perturb=10, extremes=2)
+    programmed = smooth_set(rng, threshold=threshold, gain=gain, perturb=10, extremes=2, miss_all=miss_all)
     case = Case(name, [ConfigSet.reset(), programmed], seed + 1)
     case.default_surface = Surface(seed + 2, MIXED)
     tiles = group_assignments(origin)
@@ -1366,6 +1366,7 @@
     "reset_ring": lambda: build_two_set_case("reset_ring", 10000, (70, 15), 200, 0x0100, 63),
     "reset_both": lambda: build_two_set_case("reset_both", 11000, (111, 64), 200, 80, 5),
     "border": build_border,
+    "miss_all": lambda: build_two_set_case("miss_all", 13000, (40, 52), 260, 150, 30, miss_all=True),
 }
 
 
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -154,7 +154,9 @@
     expect("shadow after 83 shifts", shadow, config.raw)
     expect("first byte shifted", config.ring_bytes()[:2], [0, 64])
     spare = ConfigSet.build([config.kernel_coefficients(k) for k in range(5)], 0x1234, 63, gain_spare=3)
-    expect("gain ignores bits 7:6", (spare.raw[82], spare.gain), (0xFF, 63))
+    expect("gain ignores bit 6", (spare.raw[82], spare.gain, spare.miss_all), (0x7F, 63, False))
+    parked = ConfigSet.build([config.kernel_coefficients(k) for k in range(5)], 0x1234, 63, miss_all=True)
+    expect("miss-all bit", (parked.raw[82], parked.gain, parked.miss_all), (0xBF, 63, True))
     expect("threshold bytes", (spare.raw[80], spare.raw[81], spare.threshold), (0x34, 0x12, 0x1234))
 
 
@@ -226,6 +228,17 @@
     expect("lowest slot wins", sampler.request(Request(4, 9, 4, 10, 10), ConfigSet.reset()).lanes[0], (200, 250))
 
 
+def test_miss_all():
+    sampler = flat_sampler(500, 300, 700)
+    reset = ConfigSet.reset()
+    parked = ConfigSet.build([reset.kernel_coefficients(k) for k in range(5)], 0, 0, miss_all=True)
+    hit = sampler.request(Request(5, 9, 4, 10, 10), reset)
+    result = sampler.request(Request(5, 9, 4, 10, 10), parked)
+    expect("hit under the reset set", (hit.miss, hit.lanes[0]), (False, (300, 700)))
+    expect("miss under miss-all", (result.miss, result.data, result.miss_all), (True, 0, True))
+    expect("window still read", result.kernels, hit.kernels)
+
+
 # Chroma fetch beats
 
 def test_fetch_beats():
diff -ruN a/model/txs_model.py b/model/txs_model.py
--- a/model/txs_model.py
+++ b/model/txs_model.py
@@ -58,8 +58,12 @@
     def gain(self):
         return self.raw[82] & 0x3F
 
+    @property
+    def miss_all(self):
+        return bool(self.raw[82] & 0x80)
+
     @classmethod
-    def build(cls, coefficients, threshold, gain, gain_spare=0):
+    def build(cls, coefficients, threshold, gain, gain_spare=0, miss_all=False):
         raw = [0] * SET_BYTES
         for kernel in range(5):
             for phase in range(4):
@@ -70,7 +74,7 @@
                     raw[cls.byte_index(kernel, phase, tap)] = value & 0xFF
         raw[80] = threshold & 0xFF
         raw[81] = (threshold >> 8) & 0xFF
-        raw[82] = (gain & 0x3F) | ((gain_spare & 0x3) << 6)
+        raw[82] = (gain & 0x3F) | ((gain_spare & 0x1) << 6) | (int(miss_all) << 7)
         return cls(raw)
 
     @classmethod
@@ -253,7 +257,7 @@
 
 class Result:
     def __init__(self, tag, miss, data, sites, kernels=None, weights=None, lanes=None,
-                 malformed=False, slots=None):
+                 malformed=False, slots=None, miss_all=False):
         self.tag = tag
         self.miss = miss
         self.data = data
@@ -263,6 +267,7 @@
         self.lanes = lanes or []
         self.malformed = malformed
         self.slots = slots or {}
+        self.miss_all = miss_all
 
     def record(self):
         return (int(self.miss) << (20 * 4 * self.sites + 16)) | (self.tag << (20 * 4 * self.sites)) | self.data
@@ -382,6 +387,10 @@
             cr = filter_output(coefficients, [pair[1] for pair in samples], config.gain, detail)
             lanes.append((cb, cr))
             data |= (cb | (cr << 10)) << (20 * lane)
+
+        # A set with the miss-all bit returns a miss after reading the windows as a hit
+        if config.miss_all:
+            return Result(request.tag, True, 0, self.sites, kernels, weights, slots=slots, miss_all=True)
         return Result(request.tag, False, data, self.sites, kernels, weights, lanes, slots=slots)
 
     # Window footprint
diff -ruN a/rtl/txs_back.sv b/rtl/txs_back.sv
--- a/rtl/txs_back.sv
+++ b/rtl/txs_back.sv
@@ -41,6 +41,7 @@
 
   input  logic [2*80*8-1:0]     cfg_coef,
   input  logic [2*6-1:0]        cfg_gain,
+  input  logic [1:0]            cfg_miss_all,
 
   output logic                  lanes_done,
   output logic                  lanes_done_set,
@@ -273,7 +274,7 @@
 
   always_ff @(posedge stage_clk[11]) begin
     stage_tag[11] <= tag_10;
-    stage_miss[11] <= miss_10;
+    stage_miss[11] <= miss_10 | cfg_miss_all[set_10];
     stage_set[11] <= set_10;
   end
 
diff -ruN a/rtl/txs_cfg_core.sv b/rtl/txs_cfg_core.sv
--- a/rtl/txs_cfg_core.sv
+++ b/rtl/txs_cfg_core.sv
@@ -12,7 +12,8 @@
   output logic                  set_pointer,
   output logic [1:0][79:0][7:0] cfg_coef,
   output logic [1:0][5:0]       cfg_gain,
-  output logic [1:0][15:0]      threshold
+  output logic [1:0][15:0]      threshold,
+  output logic [1:0]            cfg_miss_all
 );
 
   localparam logic [79:0][7:0] RESET_COEFFICIENTS = reset_coefficients();
@@ -88,22 +89,26 @@
     logic [79:0][7:0] coefficient_q;
     logic [15:0]      threshold_q;
     logic [5:0]       gain_q;
+    logic             miss_all_q;
 
     always_ff @(posedge set_clk[s]) begin
       if (!rst_n) begin
         coefficient_q <= RESET_COEFFICIENTS;
         threshold_q   <= 16'd0;
         gain_q        <= 6'd0;
+        miss_all_q    <= 1'b0;
       end else begin
         coefficient_q <= shadow[79:0];
         threshold_q   <= {shadow[81], shadow[80]};
         gain_q        <= shadow[82][5:0];
+        miss_all_q    <= shadow[82][7];
       end
     end
 
     assign cfg_coef[s]  = coefficient_q;
     assign threshold[s] = threshold_q;
     assign cfg_gain[s]  = gain_q;
+    assign cfg_miss_all[s] = miss_all_q;
   end
 
 endmodule
diff -ruN a/rtl/txs_sampler.sv b/rtl/txs_sampler.sv
--- a/rtl/txs_sampler.sv
+++ b/rtl/txs_sampler.sv
@@ -128,6 +128,7 @@
   logic [1:0][79:0][7:0]  cfg_coef;
   logic [1:0][5:0]        cfg_gain;
   logic [1:0][15:0]       threshold;
+  logic [1:0]             cfg_miss_all;
   logic                   lanes_done;
   logic                   lanes_done_set;
   logic                   credit_return;
@@ -411,7 +412,8 @@
     .set_pointer        (set_pointer),
     .cfg_coef           (cfg_coef),
     .cfg_gain           (cfg_gain),
-    .threshold          (threshold)
+    .threshold          (threshold),
+    .cfg_miss_all       (cfg_miss_all)
   );
 
   // Fetch chroma, filter and return results
@@ -451,6 +453,7 @@
     .inv_slot          (inv_slot),
     .cfg_coef          (cfg_coef),
     .cfg_gain          (cfg_gain),
+    .cfg_miss_all      (cfg_miss_all),
     .lanes_done        (lanes_done),
     .lanes_done_set    (lanes_done_set),
     .credit_return     (credit_return),
diff -ruN a/tb/txs_sampler_tb.sv b/tb/txs_sampler_tb.sv
--- a/tb/txs_sampler_tb.sv
+++ b/tb/txs_sampler_tb.sv
@@ -957,8 +957,10 @@
 
   // Vector loading
   function automatic string case_root();
-    if (LANES == 8) return "tests/cases/";
-    return $sformatf("tests/cases/lanes%0d/", LANES);
+    string root;
+    if (!$value$plusargs("cases=%s", root)) root = "tests/cases";
+    if (LANES == 8) return {root, "/"};
+    return $sformatf("%s/lanes%0d/", root, LANES);
   endfunction
 
   task automatic load_vectors();
@@ -1237,7 +1239,7 @@
       fill_bank_history[i] = 4'd0;
     end
     uses_alt = (test_name == "commit" || test_name == "reset_core" || test_name == "reset_ring" ||
-                test_name == "reset_both");
+                test_name == "reset_both" || test_name == "miss_all");
     ready_percent = 100;
     case (test_name)
       "backpressure": bursty_ready = 1'b1;
@@ -1256,7 +1258,7 @@
     start_up();
 
     case (test_name)
-      "commit": run_commit();
+      "commit", "miss_all": run_commit();
       "reset_core": run_reset_core();
       "reset_ring": run_reset_ring();
       "reset_both": run_reset_both();
