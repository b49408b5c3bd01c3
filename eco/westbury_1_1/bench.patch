--- a/tb/westbury_tb.sv
+++ b/tb/westbury_tb.sv
@@ -140,6 +140,7 @@
   logic [287:0] expect_rows [0:EXPECT_DEPTH-1];
   logic [31:0] case_sum [0:3];
   string case_name = "none";
+  string case_folder = "tests/cases/";
   int record_count = 0;
   int row_count = 0;
   int group_count = 0;
@@ -199,10 +200,10 @@
     logic [31:0] kill_total;
 
     case_name = name;
-    base = {"tests/cases/", name};
+    base = {case_folder, name};
     if (!file_exists({base, ".stim"}) || !file_exists({base, ".expect"}) ||
         !file_exists({base, ".sum"}))
-      fail($sformatf("case %s is missing from tests/cases", name));
+      fail($sformatf("case %s is missing from %s", name, case_folder));
 
     for (int i = 0; i < STIM_DEPTH; i++) stim[i] = '0;
     for (int i = 0; i < EXPECT_DEPTH; i++) expect_rows[i] = '0;
@@ -324,8 +325,10 @@
   localparam int READY_HIGH   = 0;
   localparam int READY_LOW    = 1;
   localparam int READY_RANDOM = 2;
+  localparam int READY_FROM   = 3;
   int ready_mode = READY_HIGH;
   int ready_percent = 100;
+  longint ready_from_edge = 0;
 
   // occupancy seen by the bench, for the setup stage checks
   localparam int PLANE_TO_COMPONENT = 41;
@@ -685,6 +688,7 @@
     case (ready_mode)
       READY_LOW: return 1'b0;
       READY_RANDOM: return random_below(100) < ready_percent;
+      READY_FROM: return cycle + 1 >= ready_from_edge;
       default: return 1'b1;
     endcase
   endfunction
@@ -1266,6 +1270,7 @@
     end_case(1'b1);
 
     regs_reset_handshakes();
+    regs_collide();
   endtask
 
   // rst_n and cfg_rst_n in the middle of the four-phase handshake
@@ -1376,6 +1381,303 @@
     note("regs: cfg_rst_n in the handshake");
   endtask
 
+  // counter writes in the clock of a count
+
+  // The revision's own cases are generated into the patched copy.
+  localparam string REVISION_CASES = "build/westbury_1_1/src/tests/cases/";
+  localparam int TRIAL_DEPTH = 32;
+  localparam int FRAME = 12;
+  localparam int KILLED_REACH = 128;
+  localparam int TRIAL_IDLE = 24;
+  localparam real EDGE_MARGIN = 0.05;
+
+  logic [127:0] trials [0:TRIAL_DEPTH-1];
+  int collide_quad;
+  logic [31:0] killed_now, groups_now;
+  int killed_latency;
+
+  // clock grid, measured once both clocks run
+  real clk_origin, clk_step, cfg_origin, cfg_step;
+  longint clk_origin_edge;
+  int edges_skipped;
+
+  // request raised at plan_raise, access made at plan_edge
+  real plan_raise;
+  longint plan_edge;
+
+  task automatic measure_clocks();
+    real first;
+    @(posedge cfg_clk);
+    first = $realtime;
+    @(posedge cfg_clk);
+    cfg_step = $realtime - first;
+    cfg_origin = $realtime;
+    @(posedge clk);
+    first = $realtime;
+    @(posedge clk);
+    clk_step = $realtime - first;
+    clk_origin = $realtime;
+    clk_origin_edge = cycle + 1;
+    edges_skipped = 0;
+  endtask
+
+  function automatic real edge_time(input longint number);
+    return clk_origin + real'(number - clk_origin_edge) * clk_step;
+  endfunction
+
+  // Find the first cfg_clk edge that can sample a request raised at the
+  // falling edge before it and whose access edge A puts the event at A - back,
+  // no earlier than earliest. A cfg_clk edge with a clk edge closer than
+  // EDGE_MARGIN is skipped, because the clk edges counted after it are then a
+  // race. With framed set the event also falls on clock 0 of the 12-clock
+  // frame as the bench counts clocks, because the killed-pixel count of an
+  // idle block comes earlier or later with the clock of the frame at which
+  // the group is accepted. The frame restarts at rst_n, so no reset may come
+  // between the calibration and the trials.
+  task automatic plan_access(input int back, input longint earliest, input bit framed);
+    real sample;
+    longint first;
+    sample = cfg_origin + cfg_step * $ceil(($realtime - cfg_origin) / cfg_step);
+    for (int tries = 0; tries < 1000; tries++) begin
+      sample = sample + cfg_step;
+      first = clk_origin_edge + longint'($floor((sample - clk_origin) / clk_step)) + 1;
+      if (sample - edge_time(first - 1) < EDGE_MARGIN || edge_time(first) - sample < EDGE_MARGIN) begin
+        edges_skipped++;
+        continue;
+      end
+      plan_edge = first + 2;
+      if (plan_edge - back < earliest) continue;
+      if (framed && (plan_edge - back) % FRAME != 0) continue;
+      plan_raise = sample - cfg_step / 2.0;
+      return;
+    end
+    fail($sformatf("collide: no cfg_clk edge gives an access edge %0d clocks after edge %0d",
+                   back, earliest));
+  endtask
+
+  // raise the planned request at its falling cfg_clk edge and complete it
+  task automatic planned_access(input logic write, input logic [7:0] addr, input logic [31:0] wdata);
+    real raise_at;
+    string what;
+    raise_at = plan_raise;
+    what = $sformatf("%s 0x%02h at edge %0d", write ? string'("write") : string'("read"), addr,
+                     plan_edge);
+    if (raise_at - cfg_step * 0.25 <= $realtime)
+      fail($sformatf("collide: %s planned too late", what));
+    #(raise_at - cfg_step * 0.25 - $realtime);
+    reg_raise(write, addr, wdata);
+    if ($realtime < raise_at - 0.001 || $realtime > raise_at + 0.001)
+      fail($sformatf("collide: %s raised at %0.3f ns, %0.3f ns planned", what, $realtime,
+                     raise_at));
+    reg_wait_ack(ACK_RISE_MIN, ACK_RISE_MAX, what);
+    reg_drop(what);
+  endtask
+
+  // offer the collide quad so that it transfers at the given edge
+  task automatic quad_at(input longint target);
+    if (cycle >= target - 1) fail($sformatf("collide: quad planned for edge %0d at clock %0d", target, cycle));
+    while (cycle < target - 1) @(negedge clk);
+    if ($realtime < edge_time(target) - clk_step / 2.0 - 0.001 ||
+        $realtime > edge_time(target) - clk_step / 2.0 + 0.001)
+      fail($sformatf("collide: clk edge %0d is not where the measured period puts it", target));
+    if (quad_ready !== 1'b1) fail("collide: quad_ready is low in an idle block");
+    put_quad(collide_quad);
+    quad_valid = 1'b1;
+    @(negedge clk);
+    quad_valid = 1'b0;
+  endtask
+
+  task automatic start_trial();
+    rows_seen = 0;
+    groups_seen = 0;
+    row_mode = ROWS_CHECK;
+  endtask
+
+  // wait for the group's rows, then let the block go idle
+  task automatic finish_trial();
+    longint start;
+    start = cycle;
+    while (rows_seen < row_count) begin
+      @(negedge clk);
+      if (cycle > start + 1000) fail("collide: the group's row did not come out");
+    end
+    repeat (TRIAL_IDLE) @(negedge clk);
+    killed_now = killed_now + expect_killed;
+    groups_now = groups_now + 1;
+  endtask
+
+  // A read k clocks after the group's acceptance sees its killed pixels
+  // when the count edge is before the access edge.
+  task automatic probe_killed(input int k, output bit seen);
+    longint accept;
+    logic [31:0] value;
+    plan_access(k, cycle + 2, 1'b1);
+    accept = plan_edge - k;
+    start_trial();
+    fork
+      quad_at(accept);
+      planned_access(1'b0, ADDR_KILLED, 32'h0);
+    join
+    value = reg_result;
+    if (value === killed_now) seen = 1'b0;
+    else if (value === killed_now + expect_killed) seen = 1'b1;
+    else
+      fail($sformatf("collide: KILLED_PIXELS reads %08h, %08h or %08h expected", value, killed_now,
+                     killed_now + expect_killed));
+    finish_trial();
+    note($sformatf("collide: read %0d clocks after acceptance %s the killed pixels", k,
+                   seen ? string'("sees") : string'("does not see")));
+  endtask
+
+  // hold the group's only row at the port until the edge before release
+  task automatic hold_group(input longint release_back);
+    longint start;
+    start_trial();
+    ready_mode = READY_LOW;
+    quad_at(cycle + 2);
+    start = cycle;
+    while (attr_valid !== 1'b1) begin
+      @(negedge clk);
+      if (cycle > start + 1000) fail("collide: the group's row did not reach the port");
+    end
+    plan_access(release_back, cycle + 2, 1'b0);
+    ready_from_edge = plan_edge - release_back;
+    ready_mode = READY_FROM;
+  endtask
+
+  task automatic check_release();
+    if (group_first_clock[0] != ready_from_edge)
+      fail($sformatf("collide: row taken at edge %0d, planned for %0d", group_first_clock[0],
+                     ready_from_edge));
+    ready_mode = READY_HIGH;
+  endtask
+
+  // GROUPS counts two edges after the last row is taken
+  task automatic probe_groups(input int release_back, input bit want_seen);
+    logic [31:0] value;
+    hold_group(release_back);
+    planned_access(1'b0, ADDR_GROUPS, 32'h0);
+    value = reg_result;
+    if (value !== (want_seen ? groups_now + 1 : groups_now))
+      fail($sformatf("collide: GROUPS read %0d clocks after the row was taken reads %08h, %08h expected",
+                     release_back, value, want_seen ? groups_now + 1 : groups_now));
+    finish_trial();
+    check_release();
+    note($sformatf("collide: read %0d clocks after the last row is taken %s the group", release_back,
+                   want_seen ? string'("sees") : string'("does not see")));
+  endtask
+
+  task automatic regs_collide();
+    int trial_count, mismatches, offset;
+    bit seen;
+    int low, high, mid;
+    logic [7:0] addr;
+    logic [31:0] written, amount, want, value;
+    longint accept;
+    string counter;
+
+    // load the case, its trials and run it once
+    case_folder = REVISION_CASES;
+    if (!file_exists({REVISION_CASES, "collide.trials"}))
+      fail($sformatf("collide.trials is missing from %s", REVISION_CASES));
+    for (int i = 0; i < TRIAL_DEPTH; i++) trials[i] = '0;
+    $readmemh({REVISION_CASES, "collide.trials"}, trials);
+    reg_put(ADDR_KILLED, 32'h0);
+    reg_put(ADDR_GROUPS, 32'h0);
+    killed_base = 0;
+    groups_base = 0;
+    begin_case("collide");
+    end_case(1'b1);
+    case_folder = "tests/cases/";
+    if (row_count != 1 || expect_groups != 1 || expect_killed == 0)
+      fail($sformatf("collide: %0d rows and %0d killed pixels in %0d groups, one row with kills expected",
+                     row_count, expect_killed, expect_groups));
+    collide_quad = -1;
+    for (int i = 0; i < record_count; i++)
+      if (rec_op(i) == OP_QUAD) collide_quad = i;
+    trial_count = 0;
+    while (trial_count < TRIAL_DEPTH && trials[trial_count][127:120] != 8'h00) begin
+      addr = trials[trial_count][127:120];
+      amount = trials[trial_count][63:32];
+      if (!(addr == ADDR_KILLED && amount == expect_killed || addr == ADDR_GROUPS && amount == 1))
+        fail($sformatf("collide: trial %0d counts %0d at 0x%02h", trial_count, amount, addr));
+      trial_count++;
+    end
+    if (trial_count == 0) fail("collide: no trials");
+    killed_now = expect_killed;
+    groups_now = 1;
+    measure_clocks();
+    note($sformatf("collide: %0d trials, clk %0.3f ns, cfg_clk %0.3f ns, %0d killed pixels a group",
+                   trial_count, clk_step, cfg_step, expect_killed));
+
+    // find the KILLED_PIXELS count edge from acceptance by reads
+    probe_killed(KILLED_REACH, seen);
+    if (!seen) fail($sformatf("collide: no killed pixels counted %0d clocks after acceptance",
+                              KILLED_REACH));
+    low = 0;
+    high = KILLED_REACH;
+    while (high - low > 1) begin
+      mid = (low + high) / 2;
+      probe_killed(mid, seen);
+      if (seen) high = mid;
+      else low = mid;
+    end
+    if (low == 0) fail("collide: killed pixels counted at the edge that accepts the group");
+
+    // repeat both sides of the edge before relying on it
+    probe_killed(low, seen);
+    if (seen) fail($sformatf("collide: a read %0d clocks after acceptance saw the count this time", low));
+    probe_killed(high, seen);
+    if (!seen) fail($sformatf("collide: a read %0d clocks after acceptance missed the count this time", high));
+    killed_latency = low;
+    note($sformatf("collide: killed pixels counted %0d clocks after acceptance", killed_latency));
+
+    // check the GROUPS count edge on each side of an access
+    probe_groups(2, 1'b0);
+    probe_groups(3, 1'b1);
+
+    // write each counter one clock before, at and after its count
+    mismatches = 0;
+    for (int t = 0; t < trial_count; t++) begin
+      addr = trials[t][127:120];
+      offset = int'($signed(trials[t][119:112]));
+      written = trials[t][95:64];
+      amount = trials[t][63:32];
+      want = trials[t][31:0];
+      if (addr == ADDR_KILLED) begin
+        counter = "KILLED_PIXELS";
+        plan_access(killed_latency - offset, cycle + 2, 1'b1);
+        accept = plan_edge + offset - killed_latency;
+        start_trial();
+        fork
+          quad_at(accept);
+          planned_access(1'b1, ADDR_KILLED, written);
+        join
+        finish_trial();
+      end else begin
+        counter = "GROUPS";
+        hold_group(2 - offset);
+        planned_access(1'b1, ADDR_GROUPS, written);
+        finish_trial();
+        check_release();
+      end
+      reg_get(addr, value);
+      if (addr == ADDR_KILLED) killed_now = value;
+      else groups_now = value;
+      note($sformatf("collide: trial %0d, %s written with %08h at edge %0d, count of %0d at offset %0d: reads %08h, expected %08h",
+                     t, counter, written, plan_edge, amount, offset, value, want));
+      if (value !== want) begin
+        $display("BENCH FAIL: collide: %s written with %08h, count of %0d at offset %0d: reads %08h, expected %08h",
+                 counter, written, amount, offset, value, want);
+        mismatches++;
+      end
+    end
+    if (mismatches > 0)
+      fail($sformatf("collide: %0d of %0d counter writes read back wrong", mismatches, trial_count));
+    note($sformatf("collide: %0d counter writes as expected, %0d cfg_clk edges skipped next to a clk edge",
+                   trial_count, edges_skipped));
+  endtask
+
   // Hold attr_ready low until the first rewrite of a slot with groups still
   // queued has entered the setup stage, so that the queue is full of that
   // slot's groups while the write waits, then drive it at random.
