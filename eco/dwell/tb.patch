diff --git a/model/gen_cases.py b/model/gen_cases.py
index c17b7c1..a4116d2 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -118,6 +118,151 @@ def small():
     return case
 
 
+def marked(desc):
+    """present DMRS symbols that the descriptor's dwell bits mark"""
+    desc = desc.clamped()
+    return [m for m in range(desc.symbols) if (desc.dwell >> m) & 1]
+
+
+def saturates(desc, words):
+    desc = desc.clamped()
+    return covariance.covariance_bins(desc, intake.ls_estimates(desc, words))[1]
+
+
+def saturates_unmarked_only(case, index):
+    desc = case.descs[index]
+    plain = Descriptor(desc.nprb, desc.occ, desc.dmrs_count, list(desc.pos), 0, desc.tag)
+    return not saturates(desc, case.pilots[index]) and saturates(plain, case.pilots[index])
+
+
+def dwell_one():
+    case = Case("dwell_one")
+
+    # one present symbol marked on every lane, symbol 0 of three on lane 0.
+    # Lane 2's sums saturate only when its symbol 0 is counted.
+    case.add(Descriptor(106, 0, 3, [2, 7, 11], dwell=0b001, tag=0x300), seed=301, doppler_hz=300.0)
+    case.add(Descriptor(50, 1, 3, [2, 7, 11], dwell=0b010, tag=0x301), seed=302, gap=before_last(150, 2))
+    case.add(Descriptor(17, 0, 3, [2, 7, 11], dwell=0b001, tag=0x302), seed=4, level=0.95, snr_db=30.0)
+    case.add(Descriptor(33, 0, 3, [1, 6, 12], dwell=0b100, tag=0x303), seed=303, doppler_hz=-450.0)
+    case.add(Descriptor(24, 0, 2, [2, 11, 0], dwell=0b001, tag=0x304), seed=304, doppler_hz=200.0)
+    case.add(Descriptor(40, 1, 2, [3, 10, 0], dwell=0b010, tag=0x305), seed=305)
+    case.add(Descriptor(11, 1, 3, [0, 5, 13], dwell=0b010, tag=0x306), seed=306, doppler_hz=-600.0,
+             doppler_rate_hz_s=2e5)
+    case.add(Descriptor(6, 0, 2, [2, 9, 0], dwell=0b110, tag=0x307), seed=307)
+
+    # lane 0 again unmarked, and lane 1 with marks on absent symbols only
+    case.add(Descriptor(64, 1, 3, [2, 7, 11], tag=0x308), seed=308, doppler_hz=150.0)
+    case.add(Descriptor(26, 1, 1, [4, 0, 0], dwell=0b110, tag=0x309), seed=309)
+
+    if any(len(marked(d)) != 1 for d in case.descs[:8]) or any(marked(d) for d in case.descs[8:]):
+        raise AssertionError("dwell_one: the first round must have one marked symbol each, the second none")
+    if marked(case.descs[0]) != [0] or not saturates_unmarked_only(case, 2):
+        raise AssertionError("dwell_one: lane 0 must mark symbol 0 of three, lane 2 saturate only unmarked")
+    return case
+
+
+def dwell_most():
+    case = Case("dwell_most")
+
+    # every present symbol but one marked. Lane 0 saturates from symbol 0
+    # alone, lane 1 only with its marked symbols counted.
+    shapes = [
+        (106, 3, [2, 7, 11], 0b110, dict(level=0.7)),
+        (50, 3, [2, 7, 11], 0b011, dict(level=0.7)),
+        (33, 3, [1, 6, 12], 0b101, dict(doppler_hz=500.0)),
+        (17, 3, [2, 7, 11], 0b110, dict(doppler_hz=-300.0)),
+        (24, 3, [0, 5, 13], 0b011, dict(doppler_hz=250.0, doppler_rate_hz_s=1e5)),
+        (40, 2, [2, 11, 0], 0b001, {}),
+        (12, 2, [3, 10, 0], 0b110, {}),
+        (64, 3, [2, 7, 11], 0b101, dict(doppler_hz=-150.0)),
+        (1, 3, [2, 7, 11], 0b011, {}),
+        (26, 3, [3, 7, 12], 0b101, {}),
+    ]
+    for i, (nprb, count, pos, dwell, drawn) in enumerate(shapes):
+        case.add(Descriptor(nprb, i % 2, count, pos, dwell=dwell, tag=0x400 + i), seed=400 + i, **drawn)
+
+    if any(len(marked(d)) != d.symbols - 1 for d in case.descs):
+        raise AssertionError("dwell_most: a beam-layer that keeps other than one symbol")
+    if not saturates(case.descs[0], case.pilots[0]) or not saturates_unmarked_only(case, 1):
+        raise AssertionError("dwell_most: lane 0 must saturate, lane 1 only unmarked")
+    return case
+
+
+def dwell_all():
+    case = Case("dwell_all")
+
+    # every present symbol marked, so every bin stays zero and the phase
+    # model is zero. dmrs_count 0 counts as one symbol.
+    case.add(Descriptor(106, 0, 3, [2, 7, 11], dwell=0b111, tag=0x500), seed=501, doppler_hz=300.0)
+    case.add(Descriptor(1, 1, 3, [2, 7, 11], dwell=0b111, tag=0x501), seed=502)
+    case.add(Descriptor(50, 0, 2, [2, 11, 0], dwell=0b011, tag=0x502), seed=503)
+    case.add(Descriptor(17, 1, 1, [5, 0, 0], dwell=0b001, tag=0x503), seed=504, level=0.95)
+    case.add(Descriptor(33, 0, 0, [3, 0, 0], dwell=0b101, tag=0x504), seed=505)
+    case.add(Descriptor(6, 1, 3, [1, 6, 12], dwell=0b111, tag=0x505), seed=506, doppler_hz=-500.0)
+    case.add(Descriptor(26, 0, 2, [3, 10, 0], dwell=0b111, tag=0x506), seed=507)
+    case.add(Descriptor(11, 0, 1, [2, 0, 0], dwell=0b111, tag=0x507), seed=508)
+
+    # unmarked beam-layers on lanes 0 and 1
+    case.add(Descriptor(64, 1, 3, [2, 7, 11], tag=0x508), seed=509, doppler_hz=200.0)
+    case.add(Descriptor(24, 0, 1, [2, 0, 0], tag=0x509), seed=510)
+
+    if any(len(marked(d)) != d.symbols for d in case.descs[:8]) or any(marked(d) for d in case.descs[8:]):
+        raise AssertionError("dwell_all: the first round must have every symbol marked, the second none")
+    return case
+
+
+def dwell_mixed():
+    case = Case("dwell_mixed")
+    rng = np.random.default_rng(23)
+    shapes = [(3, [2, 7, 11]), (2, [2, 11, 0]), (3, [1, 6, 12]), (1, [3, 0, 0]), (2, [3, 10, 0]),
+              (3, [0, 5, 13])]
+
+    # beam-layers back to back, two on every lane and a third on lanes 0 to
+    # 3, each descriptor's marks differing from the one before it and from
+    # the lane's last beam-layer
+    last = 0
+    lane_last = [0] * timing.LANES
+    for i in range(2 * timing.LANES + 4):
+        lane = i % timing.LANES
+        count, pos = shapes[int(rng.integers(len(shapes)))]
+        dwell = last
+        while dwell == last or dwell == lane_last[lane]:
+            dwell = int(rng.integers(8))
+        nprb = int(rng.integers(1, 25))
+        gap = (lambda n: np.where(rng.random(n) < 0.1, rng.integers(1, 3, n), 0)) if i % 3 == 1 else None
+        case.add(Descriptor(nprb, i % 2, count, pos, dwell=dwell, tag=0x600 + i), seed=600 + i, gap=gap,
+                 doppler_hz=float(rng.uniform(-600.0, 600.0)))
+        last = dwell
+        lane_last[lane] = dwell
+
+    lanes = {i % timing.LANES for i, d in enumerate(case.descs) if marked(d)}
+    if len(lanes) != timing.LANES:
+        raise AssertionError("dwell_mixed: a lane without a marked symbol")
+    return case
+
+
+def dwell_workload():
+    # every lane sees three different marks, and each round holds all eight
+    case = Case("dwell_workload3")
+    pos = [2, 7, 11]
+    for i in range(3 * timing.LANES):
+        dwell = (i % timing.LANES + 3 * (i // timing.LANES)) % 8
+        case.add(Descriptor(106, i % 2, 3, pos, dwell=dwell, tag=i), seed=700 + i,
+                 doppler_hz=150.0 * (i % 5 - 2))
+    return case
+
+
+def differs_unmarked(case):
+    """a beam-layer with a marked symbol must give other estimates than the
+    same beam-layer unmarked, which is how the base revision takes it"""
+    for index, (desc, words) in enumerate(zip(case.descs, case.pilots)):
+        if not marked(desc):
+            continue
+        plain = Descriptor(desc.nprb, desc.occ, desc.dmrs_count, list(desc.pos), 0, desc.tag)
+        if np.array_equal(top.beam_layer(desc, words)[0], top.beam_layer(plain, words)[0]):
+            raise AssertionError(f"{case.name}: beam-layer {index} gives the same estimates unmarked")
+
+
 def write_hex(path, values, digits):
     with open(path, "w") as f:
         for value in values:
@@ -125,6 +270,7 @@ def write_hex(path, values, digits):
 
 
 def write_case(case, folder, verbose=False):
+    differs_unmarked(case)
     pilots = np.concatenate(case.pilots)
     pil_gap = np.concatenate(case.pil_gap)
     chip = top.run(case.descs, case.dsc_at, pilots, pil_gap)
@@ -142,6 +288,10 @@ def write_case(case, folder, verbose=False):
     meta = [len(case.descs), len(pilots), len(sched)]
     meta += [len(chip.estimates[lane]) for lane in range(timing.LANES)]
     meta += [chip.beam_layer_cycles, chip.solve_cycles]
+    saturated = 0
+    for r in chip.layers:
+        saturated |= int(r.saturated) << r.timing.lane
+    meta += [saturated]
     write_hex(folder / "meta.hex", meta, 8)
 
     if verbose:
@@ -163,6 +313,11 @@ CASES = {
     "workload1": lambda: workload(1),
     "mixed": mixed,
     "small": small,
+    "dwell_one": dwell_one,
+    "dwell_most": dwell_most,
+    "dwell_all": dwell_all,
+    "dwell_mixed": dwell_mixed,
+    "dwell_workload3": dwell_workload,
 }
 
 
diff --git a/tb/chest_tb.sv b/tb/chest_tb.sv
index 7d72e14..613dfdf 100644
--- a/tb/chest_tb.sv
+++ b/tb/chest_tb.sv
@@ -138,6 +138,8 @@ module chest_tb;
   // run settings
   string test_name = "";
   string case_name = "";
+  // a patched revision keeps its own cases in its own tree
+  string case_root = "tests/cases";
   real period_ns = 0.909;
   realtime half_low = 0.455;
   realtime half_high = 0.454;
@@ -187,6 +189,7 @@ module chest_tb;
   longint run_length [LANES][MAX_LANE_RUN];
   int lane_layers [LANES];
   int layer_estimates [LANES][MAX_LANE_RUN];
+  int marked_layers = 0;
   longint case_cycles = 0;
 
   function automatic int prb_count(logic [63:0] descriptor);
@@ -210,8 +213,14 @@ module chest_tb;
     return 12 * prb_count(descriptor) * (14 - dmrs_count(descriptor));
   endfunction
 
+  // dwell marks of the present DMRS symbols
+  function automatic logic [2:0] marks_of(logic [63:0] descriptor);
+    logic [2:0] present = dmrs_count(descriptor) == 3 ? 3'b111 : dmrs_count(descriptor) == 2 ? 3'b011 : 3'b001;
+    return descriptor[24:22] & present;
+  endfunction
+
   task automatic load_case(string name);
-    string folder = {"tests/cases/", name, "/"};
+    string folder = {case_root, "/", name, "/"};
     int pilots;
     int listed [LANES];
     int lane;
@@ -248,11 +257,13 @@ module chest_tb;
 
     // beam-layers of each lane in strict rotation
     pilots = 0;
+    marked_layers = 0;
     foreach (lane_layers[l]) lane_layers[l] = 0;
     foreach (listed[l]) listed[l] = 0;
     for (int i = 0; i < dsc_total; i++) begin
       lane = i % LANES;
       pilots += pilots_of(dsc_mem[i]);
+      if (marks_of(dsc_mem[i]) != 3'b000) marked_layers++;
       layer_estimates[lane][lane_layers[lane]] = estimates_of(dsc_mem[i]);
       listed[lane] += estimates_of(dsc_mem[i]);
       lane_layers[lane]++;
@@ -281,7 +292,7 @@ module chest_tb;
     for (int l = 0; l < LANES; l++) begin
       if (listed[l] != est_total[l]) fail($sformatf("case %s: sched.hex gives lane %0d %0d estimates, meta.hex gives %0d", name, l, listed[l], est_total[l]));
     end
-    $display("case %s: %0d descriptors, %0d pilots, %0d runs of estimates, last estimate in cycle %0d", name, dsc_total, pil_total, run_total, case_cycles - 1);
+    $display("case %s: %0d descriptors (%0d with marked symbols), %0d pilots, %0d runs of estimates, last estimate in cycle %0d", name, dsc_total, marked_layers, pil_total, run_total, case_cycles - 1);
   endtask
 
   // cycle numbering
@@ -1210,6 +1221,8 @@ module chest_tb;
     logic [31:0] solve_max;
     watch_solve_max(1'b1);
     final_status(test_name == "mixed");
+    // lanes whose sums saturate, from cases that list them
+    if (meta[13] !== '1) expect_register("SAT_FLAGS", SAT_FLAGS_ADDR, meta[13], 32'h000000FF);
     if (workload) begin
       axil_read(SOLVE_MAX_ADDR, solve_max);
       $display("FIGURE beam_layer_cycles %0d", beam_layer_cycles);
@@ -1374,19 +1387,25 @@ module chest_tb;
 
   initial begin : run
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload3";
+    if (!$value$plusargs("cases=%s", case_root)) case_root = "tests/cases";
     random_start = $test$plusargs("verilator+rand+reset+2") != 0;
     case (test_name)
       "workload3": case_name = "workload3";
       "workload1": case_name = "workload1";
       "mixed": case_name = "mixed";
+      "dwell_one", "dwell_most", "dwell_all", "dwell_mixed", "dwell_workload3": case_name = test_name;
       "reset_core", "reset_axil", "reset_both", "axil": case_name = "small";
       default: begin
         fail($sformatf("unknown test %s", test_name));
         conclude();
       end
     endcase
-    $display("chest_tb: test %s, clk period %0.3f ns", test_name, period_ns);
+    $display("chest_tb: test %s, cases from %s, clk period %0.3f ns", test_name, case_root, period_ns);
     load_case(case_name);
+    if (test_name.substr(0, 4) == "dwell") begin
+      if (marked_layers == 0) fail($sformatf("case %s: no descriptor marks a present DMRS symbol", case_name));
+      if (meta[13] === '1) fail($sformatf("case %s: meta.hex gives no SAT_FLAGS value", case_name));
+    end
     if (case_name == "small" && dsc_at[0] != 0) fail("case small: its first descriptor must be offered in cycle 0, the first cycle after reset");
     case (test_name)
       "reset_core", "reset_both": watchdog_edge = 2 * case_cycles + 6000;
@@ -1399,7 +1418,8 @@ module chest_tb;
     begin_pulse();
 
     case (test_name)
-      "workload3", "workload1", "mixed": run_traffic(test_name != "mixed");
+      "workload3", "workload1", "dwell_workload3": run_traffic(1'b1);
+      "mixed", "dwell_one", "dwell_most", "dwell_all", "dwell_mixed": run_traffic(1'b0);
       "reset_core": run_core_reset(1'b0);
       "reset_both": run_core_reset(1'b1);
       "reset_axil": run_axil_reset();
