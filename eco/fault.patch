diff --git a/tests/fault_inject/fault_tb.sv b/tests/fault_inject/fault_tb.sv
index f2dabfc..ff78648 100644
--- a/tests/fault_inject/fault_tb.sv
+++ b/tests/fault_inject/fault_tb.sv
@@ -122,6 +122,9 @@ module fault_tb;
       "idle_b":    return dut.u_ingress.valid_b == 1'b0 && dut.req_ready == 1'b1;
       "skew_beat": return dut.u_skew.valid_first == 1'b1;
       "reload":    return dut.u_refresh.g_copy[0].timer == '0;
+      "waiting":   return dut.u_sched_b.u_read_queue.g_cap.wait_count != '0;
+      "starved":   return dut.u_sched_b.u_read_queue.g_cap.starved == 1'b1;
+      "no_read":   return dut.u_sched_b.u_read_queue.valid == '0;
       default:     return 1'b1;
     endcase
   endfunction
@@ -285,8 +288,17 @@ module fault_tb;
     return 1'b0;
   endfunction
 
+  // One bit for each field of core.exp
+  function automatic logic [CORE_FIELDS-1:0] differing(int k);
+    logic [CORE_FIELDS-1:0] fields = '0;
+    for (int f = 0; f < CORE_FIELDS; f++)
+      fields[f] = differs(k, f, f);
+    return fields;
+  endfunction
+
   int  first_a = NONE;
   int  first_b = NONE;
+  logic [CORE_FIELDS-1:0] first_b_fields = '0;
   int  first_pair_change = NONE;
   int  first_split = NONE;
   int  first_flag = NONE;
@@ -327,8 +339,10 @@ module fault_tb;
     if (k < core_lines) begin
       if (first_a == NONE && (differs(k, 0, 0) || differs(k, 3, 6)))
         first_a = k;
-      if (first_b == NONE && differs(k, 7, 16))
+      if (first_b == NONE && differs(k, 7, 16)) begin
         first_b = k;
+        first_b_fields = differing(k);
+      end
       if (first_pair_change == NONE && differs(k, 1, 2))
         first_pair_change = k;
       if (exp_care[k * CORE_FIELDS + 1])
@@ -386,6 +400,28 @@ module fault_tb;
     return "missed";
   endfunction
 
+  // A fault in the starvation cap that changes a grant of B must raise the pair
+  // in the cycle after B's command. One that changes nothing is latent. A swap of
+  // two reads of one address must first show in issue_tid (field 14) alone.
+  localparam int                     CAP_BOUND = 1;
+  localparam logic [CORE_FIELDS-1:0] TID_ONLY  = CORE_FIELDS'(1) << 14;
+
+  function automatic string grant_detection(output bit pass, output bit latent);
+    int flagged = later(first_flag, first_flag_n);
+    pass = 1'b1;
+    latent = 1'b0;
+    if (first_b == NONE) begin
+      if (first_flag != NONE || first_flag_n != NONE)
+        return "flagged-only";
+      latent = 1'b1;
+      return "latent";
+    end
+    if (flagged != NONE && flagged <= first_b + CAP_BOUND)
+      return $sformatf("diverged-flagged latency %0d", flagged - first_b);
+    pass = 1'b0;
+    return "missed";
+  endfunction
+
   function automatic bit flags_quiet();
     return first_flag == NONE && first_flag_n == NONE && first_pair == NONE;
   endfunction
@@ -394,6 +430,8 @@ module fault_tb;
     string outcome;
     string reason = "";
     bit    pass = 1'b1;
+    bit    latent = 1'b0;
+    string verdict;
 
     if (injected == NONE) begin
       pass = 1'b0;
@@ -409,6 +447,26 @@ module fault_tb;
             reason = "sub-channel A changed by a fault in B";
           end
         end
+        "cap", "swap": begin
+          outcome = grant_detection(pass, latent);
+          if (fault_expect == "swap" && first_b_fields != TID_ONLY) begin
+            pass = 1'b0;
+            latent = 1'b0;
+            if (outcome != "missed")
+              outcome = "error";
+            if (first_b == NONE)
+              reason = "B's trace did not change";
+            else
+              reason = $sformatf("B's first change in fields %b, not issue_tid alone",
+                                 first_b_fields);
+          end
+          if (first_a != NONE) begin
+            pass = 1'b0;
+            latent = 1'b0;
+            outcome = "error";
+            reason = "sub-channel A changed by a fault in B";
+          end
+        end
         "diverge": begin
           outcome = detection(first_split, pass);
           if (first_split == NONE) begin
@@ -458,7 +516,8 @@ module fault_tb;
           reason = "unknown expectation";
         end
       endcase
-      if (fault_expect != "detect" && fault_expect != "diverge" && (first_a != NONE
+      if (fault_expect != "detect" && fault_expect != "diverge" && fault_expect != "cap"
+          && fault_expect != "swap" && (first_a != NONE
           || first_b != NONE) && reason == "") begin
         pass = 1'b0;
         outcome = "error";
@@ -466,8 +525,14 @@ module fault_tb;
       end
     end
 
+    if (latent)
+      verdict = "LATENT";
+    else if (pass)
+      verdict = "PASS";
+    else
+      verdict = outcome == "missed" ? "MISS" : "FAIL";
     $display("FAULT %0d %s %s %s %s %s at %s: A %s, B %s, split %s, fault_flag %s, fault_flag_n %s%s",
-             id, pass ? "PASS" : (outcome == "missed" ? "MISS" : "FAIL"), outcome, fault_group,
+             id, verdict, outcome, fault_group,
              fault_kind, fault_target, at(injected), at(first_a), at(first_b), at(first_split),
              at(first_flag), at(first_flag_n), reason == "" ? "" : {", ", reason});
   endtask
diff --git a/tests/fault_inject/gen_faults.py b/tests/fault_inject/gen_faults.py
index 74d6865..3781d00 100755
--- a/tests/fault_inject/gen_faults.py
+++ b/tests/fault_inject/gen_faults.py
@@ -20,6 +20,16 @@ SAMPLED = 300
 TRAFFIC_CASE = "random"
 TRAFFIC_MARGIN = 0.15
 
+# The starvation cap's registers act only while a limit is set, so they get
+# their own faults in a run whose oldest reads starve.
+CAP_CASE = "rev2/cap_hit_stream"
+
+# Two queued reads of one address that differ in the tid alone. The case's
+# episodes.txt gives the cycles of A and the read queue entries of each episode,
+# and B trails A by B_DELAY cycles.
+PAIR_CASE = "rev2/cap_fault_inject"
+B_DELAY = 2
+
 # ----------------------------------------------------------------------------
 # State registers from the elaborated RTL
 # ----------------------------------------------------------------------------
@@ -212,6 +222,89 @@ def sampled(rng, grouped, window):
     return faults
 
 
+def starvation_cap(rng):
+    low, high = traffic_window(CAP_CASE)
+    cap = "u_sched_b.u_read_queue.g_cap."
+    faults = []
+
+    # A trigger holds each fault until B's cap state can take it
+    for kind, target, trigger in (("upset", "u_sched_b.u_params.limit[0]", "any"),
+                                  ("stuck0", "u_sched_b.u_params.limit[1]", "any"),
+                                  ("upset", cap + "wait_count[5]", "waiting"),
+                                  ("stuck0", cap + "wait_count[0]", "waiting"),
+                                  ("stuck1", cap + "wait_count[4]", "any"),
+                                  ("upset", cap + "starved", "waiting"),
+                                  ("stuck0", cap + "starved", "starved"),
+                                  ("stuck1", cap + "starved", "any"),
+                                  ("upset", cap + "oldest_read[0]", "starved"),
+                                  ("upset", cap + "oldest_read[1]", "starved"),
+                                  ("stuck0", cap + "oldest_read[0]", "starved"),
+                                  ("stuck1", cap + "oldest_read[2]", "any")):
+        faults.append(Fault("cap", kind, target, CAP_CASE, rng.randint(low, high), trigger))
+    return faults
+
+
+def episodes(case):
+    found = {}
+    with open(os.path.join(ROOT, "tests", "cases", case, "episodes.txt")) as handle:
+        for line in handle:
+            if line.startswith("#") or not line.strip():
+                continue
+            name, limit, start, oldest, starved, granted, entries = line.split()
+            found[name] = dict(limit=int(limit), start=int(start) + B_DELAY,
+                               oldest=int(oldest) + B_DELAY,
+                               starved=None if starved == "-" else int(starved) + B_DELAY,
+                               granted=int(granted) + B_DELAY,
+                               entries=[int(entry) for entry in entries.split(",")])
+    return found
+
+
+def read_pair():
+    cap = "u_sched_b.u_read_queue.g_cap."
+    limit = "u_sched_b.u_params.limit"
+    found = episodes(PAIR_CASE)
+    faults = []
+
+    # Swap. With the younger read's bit of oldest_read held at 1 from an empty queue
+    # on, B's wait count runs to 63, so B's cap engages as soon as the row-miss read
+    # arrives and keeps the younger read as a candidate in place of the older one.
+    # A's cap is still off, so A grants the older read's ACT and RD where B grants the
+    # younger's, with the same commands and another tid. The same fault on the older
+    # read's bit changes nothing there.
+    swap = found["swap"]
+    _, older, younger = swap["entries"]
+    idle = swap["start"] + 4
+    for kind, entry, expect in (("stuck1", younger, "swap"), ("stuck1", older, "cap")):
+        faults.append(Fault("pair", kind, "%soldest_read[%d]" % (cap, entry), PAIR_CASE, idle,
+                            "no_read", expect))
+
+    # Starved row-miss read with the pair queued behind it in its row
+    starved = found["starved"]
+    miss, older, younger = starved["entries"]
+    bit = starved["limit"].bit_length() - 1
+    start = starved["start"]
+    counting = starved["oldest"] + 4
+    held = starved["starved"] + 6
+    for kind, target, cycle, trigger in (
+            ("upset", "%s[%d]" % (limit, bit), counting, "waiting"),
+            ("stuck0", "%s[%d]" % (limit, bit), start, "any"),
+            ("stuck1", "%s[0]" % limit, start, "any"),
+            ("upset", "%swait_count[%d]" % (cap, bit - 1), counting, "waiting"),
+            ("upset", "%swait_count[5]" % cap, held, "starved"),
+            ("stuck0", "%swait_count[%d]" % (cap, bit), start, "any"),
+            ("stuck1", "%swait_count[%d]" % (cap, bit), start, "any"),
+            ("upset", cap + "starved", counting, "waiting"),
+            ("upset", cap + "starved", held, "starved"),
+            ("stuck0", cap + "starved", start, "any"),
+            ("stuck1", cap + "starved", start, "any"),
+            ("upset", "%soldest_read[%d]" % (cap, miss), held, "starved"),
+            ("upset", "%soldest_read[%d]" % (cap, younger), held, "starved"),
+            ("stuck0", "%soldest_read[%d]" % (cap, miss), start, "any"),
+            ("stuck1", "%soldest_read[%d]" % (cap, younger), start, "any")):
+        faults.append(Fault("pair", kind, target, PAIR_CASE, cycle, trigger, "cap"))
+    return faults
+
+
 # ----------------------------------------------------------------------------
 # Output
 # ----------------------------------------------------------------------------
@@ -284,7 +377,8 @@ def main():
 
     rng = random.Random(SEED)
     window = traffic_window(TRAFFIC_CASE)
-    faults = directed(rng, window) + sampled(rng, grouped, window)
+    faults = directed(rng, window) + sampled(rng, grouped, window) + starvation_cap(rng) \
+        + read_pair()
 
     write_include(os.path.join(arguments.out, "fault_list.svh"), faults, (bits, len(grouped)))
     write_table(os.path.join(arguments.out, "faults.txt"), faults)
diff --git a/tests/fault_inject/run_faults.py b/tests/fault_inject/run_faults.py
index 358b299..ef09e1d 100755
--- a/tests/fault_inject/run_faults.py
+++ b/tests/fault_inject/run_faults.py
@@ -21,9 +21,10 @@ COLUMNS = [
     ("missed", ("missed",)),
     ("logged or shown", ("scrubbed-logged", "equal-levels")),
     ("failed", ("error",)),
+    ("latent", ("latent",)),
 ]
 
-FAULT_LINE = re.compile(r"^FAULT (-?\d+) (PASS|MISS|FAIL) (\S+) .*$", re.M)
+FAULT_LINE = re.compile(r"^FAULT (-?\d+) (PASS|MISS|FAIL|LATENT) (\S+) .*$", re.M)
 LATENCY = re.compile(r"latency (-?\d+)")
 REFERENCE_LINE = re.compile(r"^REFERENCE (\S+) (PASS|FAIL).*$", re.M)
 
@@ -87,7 +88,8 @@ def main():
     with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
         texts = pool.map(lambda case: simulate(
             binary, ["+reference=" + case] + case_plusargs(case) + arguments.plusarg,
-            os.path.join(arguments.log, "reference_%s.log" % case), arguments.timeout), cases)
+            os.path.join(arguments.log, "reference_%s.log" % case.replace("/", "_")),
+            arguments.timeout), cases)
         for case, text in zip(cases, texts):
             match = REFERENCE_LINE.search(text)
             line = match.group(0) if match else "REFERENCE %s FAIL: no verdict" % case
@@ -106,6 +108,7 @@ def main():
             os.path.join(arguments.log, "fault_%d.log" % fault["id"]), arguments.timeout), faults)
         results = {}
         latencies = []
+        cap_latencies = []
         for fault, text in zip(faults, texts):
             match = FAULT_LINE.search(text)
             if match and int(match.group(1)) == fault["id"]:
@@ -121,7 +124,10 @@ def main():
             latency = LATENCY.search(line)
             if latency:
                 latencies.append(int(latency.group(1)))
-            if verdict != "PASS":
+                if fault["expect"] in ("cap", "swap"):
+                    cap_latencies.append(int(latency.group(1)))
+            # A latent fault changed no grant, so it is listed but shows no detection
+            if verdict not in ("PASS", "LATENT"):
                 problems.append("fault %d (%s)" % (fault["id"], outcome))
 
     # Summary by group and kind
@@ -145,6 +151,9 @@ def main():
     if latencies:
         print("fault pair set %d to %d cycles after the first divergence of B (bound 6)" % (
             min(latencies), max(latencies)))
+    if cap_latencies:
+        print("read pair faults: fault pair set %d to %d cycles after B's changed grant "
+              "(bound 1)" % (min(cap_latencies), max(cap_latencies)))
     print("%d faults in %.0f s on %d jobs" % (len(faults), time.time() - start, arguments.jobs))
 
     if problems:
