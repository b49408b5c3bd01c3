--- a/tb/westbury_tb.sv
+++ b/tb/westbury_tb.sv
@@ -78,11 +78,20 @@
   end
 
   // Start cfg_clk off the clk grid so that its edges never meet clk's.
+  // A test may set cfg_shift to stretch one low phase of cfg_clk once, which
+  // moves every later cfg_clk edge by that much against clk.
   localparam real CFG_PERIOD = 5.0;
+  real cfg_shift = 0.0;
   initial begin
     cfg_clk = 1'b0;
     #1.713;
-    forever #(CFG_PERIOD / 2.0) cfg_clk = ~cfg_clk;
+    forever begin
+      #(CFG_PERIOD / 2.0) cfg_clk = ~cfg_clk;
+      if (cfg_shift > 0.0 && cfg_clk == 1'b0) begin
+        #(cfg_shift);
+        cfg_shift = 0.0;
+      end
+    end
   end
 
   // count clocks and sample the resets
@@ -328,9 +337,11 @@
   localparam int READY_LOW    = 1;
   localparam int READY_RANDOM = 2;
   localparam int READY_FROM   = 3;
+  localparam int READY_WINDOW = 4;
   int ready_mode = READY_HIGH;
   int ready_percent = 100;
   longint ready_from_edge = 0;
+  longint ready_until_edge = 0;
 
   // occupancy seen by the bench, for the setup stage checks
   localparam int PLANE_TO_COMPONENT = 41;
@@ -636,6 +647,27 @@
     return text;
   endfunction
 
+  // Rows taken while take_log_on is set, for the tests that make their own
+  // traffic (cfg_reset, intervals): the edge of every component 0 row and
+  // of every last row, and a check of the component order.
+  bit take_log_on = 1'b0;
+  int take_log_components = 0;
+  int take_log_comp = 0;
+  longint take_first_edges [$];
+  longint take_last_edges [$];
+
+  task automatic log_take();
+    if (take_log_components > 0) begin
+      if (int'(attr_comp) != take_log_comp ||
+          attr_last !== (take_log_comp == take_log_components - 1 ? 1'b1 : 1'b0))
+        fail($sformatf("row taken with comp %0d last %b, comp %0d of %0d due", attr_comp,
+                       attr_last, take_log_comp, take_log_components));
+      take_log_comp = attr_last ? 0 : take_log_comp + 1;
+    end
+    if (attr_comp == 5'd0) take_first_edges.push_back(cycle + 1);
+    if (attr_last === 1'b1) take_last_edges.push_back(cycle + 1);
+  endtask
+
   task automatic take_row();
     logic [287:0] got, want;
     int g;
@@ -643,6 +675,7 @@
     got = output_row();
     rows_taken_total = rows_taken_total + 1;
     last_progress = cycle;
+    if (take_log_on) log_take();
     if (row_mode == ROWS_IGNORE) return;
     if (row_mode == ROWS_FORBID)
       fail($sformatf("row (slot %0d comp %0d) taken where no row is due", attr_slot, attr_comp));
@@ -691,6 +724,7 @@
       READY_LOW: return 1'b0;
       READY_RANDOM: return random_below(100) < ready_percent;
       READY_FROM: return cycle + 1 >= ready_from_edge;
+      READY_WINDOW: return cycle + 1 >= ready_from_edge && cycle + 1 < ready_until_edge;
       default: return 1'b1;
     endcase
   endfunction
@@ -1841,6 +1875,570 @@
     end_case(1'b1);
   endtask
 
+  // own traffic for the cfg_reset and intervals tests
+
+  // Groups of one slot, offered back to back from a falling edge of clk,
+  // until stream_run falls or stream_limit groups (0: no limit) are taken.
+  bit stream_run = 1'b0;
+  bit stream_active = 1'b0;
+  logic [3:0] stream_slot = 4'd0;
+  int stream_limit = 0;
+  int stream_sent = 0;
+
+  initial begin
+    forever begin
+      wait (stream_run == 1'b1);
+      stream_active = 1'b1;
+      @(negedge clk);
+      while (stream_run && (stream_limit == 0 || stream_sent < stream_limit)) begin
+        quad_x0 = 14'(2 * (stream_sent % 64));
+        quad_y0 = 14'(2 * ((stream_sent / 64) % 64));
+        quad_cov0 = 4'hF;
+        quad_x1 = 14'(2 * (stream_sent % 64) + 2);
+        quad_y1 = quad_y0;
+        quad_cov1 = 4'hF;
+        quad_slot = stream_slot;
+        quad_valid = 1'b1;
+        if (quad_ready === 1'b1) begin
+          @(posedge clk);
+          stream_sent++;
+          last_progress = cycle;
+        end
+        @(negedge clk);
+      end
+      quad_valid = 1'b0;
+      stream_run = 1'b0;
+      stream_active = 1'b0;
+    end
+  end
+
+  task automatic stream_stop();
+    stream_run = 1'b0;
+    while (stream_active) @(negedge clk);
+  endtask
+
+  task automatic write_setup_row(input logic [3:0] slot, input logic [4:0] row,
+                                 input logic [95:0] data);
+    longint start;
+    @(negedge clk);
+    setup_slot = slot;
+    setup_row = row;
+    setup_data = data;
+    setup_valid = 1'b1;
+    start = cycle;
+    while (setup_ready !== 1'b1) begin
+      @(negedge clk);
+      if (cycle > start + 2000)
+        fail($sformatf("setup write to slot %0d row %0d not taken in 2000 clocks", slot, row));
+    end
+    @(posedge clk);
+    last_progress = cycle;
+    @(negedge clk);
+    setup_valid = 1'b0;
+  endtask
+
+  // A slot with C components: edge planes and 1/w plane of constant 1.0, so
+  // no pixel is killed, and components of value 1.0.
+  localparam logic [31:0] FP_ONE = 32'h3F80_0000;
+
+  task automatic write_slot(input logic [3:0] slot, input int components);
+    write_setup_row(slot, 5'd0, {FP_ONE, 32'h0, 32'h0});
+    write_setup_row(slot, 5'd1, {FP_ONE, 32'h0, 32'h0});
+    write_setup_row(slot, 5'd2, {FP_ONE, 32'h0, 32'h0});
+    for (int k = 0; k < components; k++)
+      write_setup_row(slot, 5'(k + 3), {32'h0, 32'h0, FP_ONE});
+  endtask
+
+  // intervals: one slot of C components, a stream of groups, attr_ready high
+
+  // Plane rows keep to the 12-clock frame, so the gaps between groups repeat
+  // in a pattern of at most 12 groups whose mean is the group interval. The
+  // window spans three such patterns, so its mean is that interval exactly
+  // and is held to the bound with no slack.
+  localparam int INTERVAL_GROUPS = 68;
+  localparam int INTERVAL_FIRST = 20;
+  localparam int INTERVAL_LAST = 56;
+
+  task automatic test_intervals();
+    logic [3:0] slot;
+    longint span, start, bound;
+    int intervals, errors;
+    string failed;
+
+    row_mode = ROWS_IGNORE;
+    ready_mode = READY_HIGH;
+    take_log_on = 1'b1;
+    errors = 0;
+    failed = "";
+    intervals = INTERVAL_LAST - INTERVAL_FIRST;
+    for (int c = 1; c <= 29; c++) begin
+      // alternate the sets, so that each slot's writes land at once
+      slot = (c % 2 == 1) ? 4'd8 : 4'd0;
+      write_slot(slot, c);
+      take_first_edges.delete();
+      take_last_edges.delete();
+      take_log_components = c;
+      take_log_comp = 0;
+      stream_slot = slot;
+      stream_sent = 0;
+      stream_limit = INTERVAL_GROUPS;
+      stream_run = 1'b1;
+      start = cycle;
+      while (take_last_edges.size() < INTERVAL_GROUPS) begin
+        @(negedge clk);
+        if (cycle > start + 200 + 64 * INTERVAL_GROUPS)
+          fail($sformatf("intervals: C %0d: %0d of %0d groups out after %0d clocks", c,
+                         take_last_edges.size(), INTERVAL_GROUPS, cycle - start));
+      end
+      stream_stop();
+      repeat (20) @(negedge clk);
+      if (take_first_edges.size() != INTERVAL_GROUPS || take_last_edges.size() != INTERVAL_GROUPS)
+        fail($sformatf("intervals: C %0d: %0d groups started, %0d ended, %0d offered", c,
+                       take_first_edges.size(), take_last_edges.size(), INTERVAL_GROUPS));
+      span = take_first_edges[INTERVAL_LAST] - take_first_edges[INTERVAL_FIRST];
+      bound = longint'(target_interval(c));
+      note($sformatf("intervals: C %0d: groups %0d to %0d left %0d clocks apart, %0.2f a group, bound %0d (%0d pipeline%s)",
+                     c, INTERVAL_FIRST, INTERVAL_LAST, span, real'(span) / intervals, bound,
+                     ATTR_PIPES, ATTR_PIPES == 1 ? string'("") : string'("s")));
+      if (span > bound * intervals) begin
+        $display("BENCH FAIL: intervals: C %0d: %0.2f clocks a group over groups %0d to %0d (%0d clocks for %0d intervals), at most %0d allowed",
+                 c, real'(span) / intervals, INTERVAL_FIRST, INTERVAL_LAST, span, intervals,
+                 bound);
+        errors++;
+        failed = {failed, $sformatf(" %0d", c)};
+      end
+    end
+    take_log_on = 1'b0;
+    take_log_components = 0;
+    if (errors > 0)
+      fail($sformatf("intervals: the group interval exceeds max(12, %s) for C =%s",
+                     ATTR_PIPES == 1 ? string'("2C + 3") : string'("C + 3"), failed));
+    note("intervals: every C from 1 to 29 within its bound");
+  endtask
+
+  // cfg_reset: cfg_rst_n pulses of one and two cycles at every cfg_clk edge
+  // from a request's registration to its acknowledge, with the request held
+  // or dropped, while GROUPS counts at every clock around the access edge.
+
+  localparam int CR_HELD = 0;        // reg_req held through the reset
+  localparam int CR_DROP_RISE = 1;   // dropped as cfg_rst_n falls (at R+0: after it), raised anew as it rises
+  localparam int CR_DROP_NEXT = 2;   // dropped in the reset, raised in the cycle after it
+  // With attr_ready low the block holds a backlog of groups, and the output
+  // buffer keeps whole groups ready at the port. attr_ready rises CR_LEAD
+  // clocks before the due access edge and stays high CR_OPEN clocks, so the
+  // buffered groups leave at one a clock around that edge.
+  localparam longint CR_LEAD = 6;
+  localparam longint CR_OPEN = 36;
+  localparam int CR_BACKLOG = 24;    // groups offered and not yet out before each case
+  localparam int CR_SETTLE = 100;    // clocks for the backlog to reach the output buffer
+  localparam longint CR_DENSE = 3;     // a count at every edge this close to the access edge
+
+  string cr_case;
+  int cr_cases, cr_errors, cr_case_errors;
+  string cr_failed [$];
+  logic [31:0] cr_anchor_value;
+  longint cr_anchor_edge;
+
+  function automatic string cr_style_name(input int style);
+    case (style)
+      CR_HELD: return "request held";
+      CR_DROP_RISE: return "dropped, new request as cfg_rst_n rises";
+      default: return "dropped, new request in the cycle after cfg_rst_n";
+    endcase
+  endfunction
+
+  task automatic cr_error(input string text);
+    cr_errors++;
+    cr_case_errors++;
+    if (cr_case_errors <= 4)
+      $display("BENCH FAIL: cfg_reset: %s: %s (clock %0d)", cr_case, text, cycle);
+  endtask
+
+  // clock grid (measure_clocks first): index k names the rising edge of
+  // cfg_clk at cfg_origin + k cfg_step
+  function automatic longint clk_after(input real t);
+    return clk_origin_edge + longint'($floor((t - clk_origin) / clk_step)) + 1;
+  endfunction
+
+  function automatic real cfg_time(input longint k);
+    return cfg_origin + real'(k) * cfg_step;
+  endfunction
+
+  // the next rising edge of cfg_clk; call at a falling edge
+  function automatic longint cfg_next();
+    return longint'($ceil(($realtime - cfg_origin) / cfg_step));
+  endfunction
+
+  function automatic bit cfg_clear(input longint k);
+    real t;
+    longint first;
+    t = cfg_time(k);
+    first = clk_after(t);
+    return t - edge_time(first - 1) >= EDGE_MARGIN && edge_time(first) - t >= EDGE_MARGIN;
+  endfunction
+
+  function automatic real cfg_lead(input longint k);
+    return edge_time(clk_after(cfg_time(k))) - cfg_time(k);
+  endfunction
+
+  // the access edge of a request first sampled at cfg_clk edge k
+  function automatic longint cfg_access_edge(input longint k);
+    return clk_after(cfg_time(k)) + 2;
+  endfunction
+
+  // GROUPS counts in [from_edge, to_edge), from the logged last rows
+  function automatic int groups_counted(input longint from_edge, input longint to_edge);
+    int n;
+    n = 0;
+    for (int i = take_last_edges.size() - 1; i >= 0; i--) begin
+      if (take_last_edges[i] + 2 < from_edge) break;
+      if (take_last_edges[i] + 2 < to_edge) n++;
+    end
+    return n;
+  endfunction
+
+  // One access that reports instead of stopping, raised at a falling edge of
+  // cfg_clk whose next rising edge is clear of clk edges.
+  task automatic cr_access(input logic write, input logic [7:0] addr, input logic [31:0] wdata,
+                           output logic [31:0] rdata, output longint access);
+    int edges;
+    string what;
+    what = $sformatf("%s 0x%02h", write ? string'("write") : string'("read"), addr);
+    @(negedge cfg_clk);
+    edges = 0;
+    while (reg_ack !== 1'b0 || !cfg_clear(cfg_next())) begin
+      @(negedge cfg_clk);
+      if (++edges > 40) begin
+        cr_error($sformatf("%s: reg_ack still 1 before the request", what));
+        break;
+      end
+    end
+    access = cfg_access_edge(cfg_next());
+    reg_write = write;
+    reg_addr = addr;
+    reg_wdata = wdata;
+    reg_req = 1'b1;
+    edges = 0;
+    do begin
+      @(negedge cfg_clk);
+      edges++;
+    end while (reg_ack !== 1'b1 && edges < ACK_RISE_MAX + 24);
+    rdata = reg_rdata;
+    if (reg_ack !== 1'b1)
+      cr_error($sformatf("%s: reg_ack not 1 %0d cfg_clk cycles after reg_req", what, edges));
+    else if (edges < ACK_RISE_MIN || edges > ACK_RISE_MAX)
+      cr_error($sformatf("%s: reg_ack rose %0d cfg_clk cycles after reg_req, %0d to %0d expected",
+                         what, edges, ACK_RISE_MIN, ACK_RISE_MAX));
+    reg_req = 1'b0;
+    edges = 0;
+    do begin
+      @(negedge cfg_clk);
+      edges++;
+    end while (reg_ack !== 1'b0 && edges < ACK_FALL_MAX + 24);
+    if (edges < ACK_FALL_MIN || edges > ACK_FALL_MAX)
+      cr_error($sformatf("%s: reg_ack fell %0d cfg_clk cycles after reg_req fell, %0d to %0d expected",
+                         what, edges, ACK_FALL_MIN, ACK_FALL_MAX));
+    reg_accesses++;
+    last_progress = cycle;
+  endtask
+
+  // One case. The request is raised at the falling edge before cfg_clk edge
+  // R, which registers it; the pulse's first low sample is edge R + offset
+  // and it lasts pulse cycles (pulse 0: no reset). The new or held request
+  // is first sampled at edge R + y_off, and its access is due at the third
+  // clk edge after that. Returns the cfg_clk cycles to the acknowledge of
+  // an undisturbed request.
+  task automatic cr_case_run(input int phase, input int pulse, input int offset, input int style,
+                             input logic write, output int rise_cycles);
+    logic [31:0] base, w_x, w_y, value, want;
+    logic [7:0] addr_x;
+    longint now_k, k, a_x, a_y, a_g, start;
+    int y_off, drop_t, raise_t, fall_t, rise_t, t, c, found, dropped_at, dense;
+    bit ack, x_acked, y_acked, y_done;
+    real lead, best;
+
+    cr_cases++;
+    cr_case_errors = 0;
+    rise_cycles = 0;
+    if (pulse == 0)
+      cr_case = $sformatf("phase %0d, no reset, %s", phase,
+                          write ? string'("write") : string'("read"));
+    else
+      cr_case = $sformatf("phase %0d, %0d-cycle pulse from edge R+%0d, %s, %s", phase, pulse,
+                          offset, cr_style_name(style),
+                          write ? string'("write") : string'("read"));
+
+    // let the backlog build up with attr_ready low
+    ready_mode = READY_LOW;
+    start = cycle;
+    while (stream_sent - take_last_edges.size() < CR_BACKLOG) begin
+      @(negedge clk);
+      if (cycle > start + 40 * CR_BACKLOG)
+        fail($sformatf("cfg_reset: the group backlog does not build up (%0d groups offered, %0d taken, quad_ready %b)",
+                       stream_sent, take_last_edges.size(), quad_ready));
+    end
+    repeat (CR_SETTLE) @(negedge clk);
+
+    base = 32'h4000_0000 + (cr_cases << 12);
+    w_y = 32'h2000_0000 + (cr_cases << 12);
+    w_x = style == CR_HELD ? w_y : 32'h7000_0000 + (cr_cases << 12);
+    addr_x = write || style == CR_HELD ? ADDR_GROUPS : ADDR_REVISION;
+
+    cr_access(1'b1, ADDR_GROUPS, base, value, cr_anchor_edge);
+    cr_anchor_value = base;
+
+    // the schedule, in falling edges of cfg_clk after edge R + t
+    y_off = pulse == 0 ? 0 : offset + pulse + (style == CR_DROP_NEXT ? 1 : 0);
+    fall_t = pulse == 0 ? -100 : offset - 1;
+    rise_t = pulse == 0 ? -100 : offset + pulse - 1;
+    drop_t = -100;
+    raise_t = -100;
+    if (style == CR_DROP_RISE && pulse > 0) begin
+      drop_t = offset > 0 ? offset - 1 : 0;
+      raise_t = offset + pulse - 1;
+    end else if (style == CR_DROP_NEXT && pulse > 0) begin
+      drop_t = offset;
+      raise_t = offset + pulse;
+    end
+
+    // Pick R among the next clear edges: even phases take the one closest
+    // before a clk edge, odd phases the one farthest from the next clk edge.
+    now_k = cfg_next();
+    k = -1;
+    found = 0;
+    best = 0.0;
+    for (longint cand = now_k + 3; cand < now_k + 60 && found < 8; cand++) begin
+      if (!cfg_clear(cand) || !cfg_clear(cand + longint'(y_off))) continue;
+      lead = cfg_lead(cand);
+      if (found == 0 || (phase % 2 == 0 ? lead < best : lead > best)) begin
+        best = lead;
+        k = cand;
+      end
+      found++;
+    end
+    if (k < 0) fail("cfg_reset: no cfg_clk edge clear of the clk edges");
+    a_x = cfg_access_edge(k);
+    a_y = cfg_access_edge(k + longint'(y_off));
+    ready_from_edge = a_y - CR_LEAD;
+    ready_until_edge = a_y - CR_LEAD + CR_OPEN;
+    ready_mode = READY_WINDOW;
+
+    // raise the request at the falling edge before R
+    while (cfg_next() < k) @(negedge cfg_clk);
+    if (cfg_next() != k) fail("cfg_reset: missed the planned cfg_clk edge");
+    reg_write = write;
+    reg_addr = addr_x;
+    reg_wdata = w_x;
+    reg_req = 1'b1;
+    if (fall_t == -1) cfg_rst_n = 1'b0;
+
+    x_acked = 1'b0;
+    y_acked = 1'b0;
+    y_done = 1'b0;
+    dropped_at = 0;
+    for (t = 0; !y_done; t++) begin
+      @(negedge cfg_clk);
+      ack = reg_ack === 1'b1;
+      if ($isunknown(reg_ack)) cr_error($sformatf("reg_ack unknown after edge R+%0d", t));
+      if (t < y_off) begin
+        if (pulse > 0 && t >= offset && t < offset + pulse) begin
+          if (ack) cr_error($sformatf("reg_ack 1 after edge R+%0d, which samples cfg_rst_n low", t));
+        end else if (t < offset) begin
+          if (ack && !x_acked) begin
+            x_acked = 1'b1;
+            if (t + 1 < ACK_RISE_MIN || t + 1 > ACK_RISE_MAX)
+              cr_error($sformatf("first request: reg_ack rose %0d cfg_clk cycles after reg_req, %0d to %0d expected",
+                                 t + 1, ACK_RISE_MIN, ACK_RISE_MAX));
+            if (!write) begin
+              want = addr_x == ADDR_REVISION ? REVISION
+                     : cr_anchor_value + groups_counted(cr_anchor_edge, a_x);
+              if (reg_rdata !== want)
+                cr_error($sformatf("first request, read 0x%02h acknowledged before the reset: %08h, expected %08h",
+                                   addr_x, reg_rdata, want));
+            end
+          end
+        end else if (ack) begin
+          cr_error($sformatf("reg_ack 1 after edge R+%0d, after the reset and before the new request",
+                             t));
+        end
+      end else if (!y_acked) begin
+        c = t - y_off + 1;
+        if (ack) begin
+          y_acked = 1'b1;
+          rise_cycles = c;
+          value = reg_rdata;
+          if (c < ACK_RISE_MIN || c > ACK_RISE_MAX)
+            cr_error($sformatf("reg_ack rose %0d cfg_clk cycles after the %srequest, %0d to %0d expected",
+                               c, pulse == 0 ? string'("") : style == CR_HELD ? string'("held ")
+                                                                               : string'("new "),
+                               ACK_RISE_MIN, ACK_RISE_MAX));
+          reg_req = 1'b0;
+          dropped_at = t;
+        end else if (c >= ACK_RISE_MAX + 24) begin
+          cr_error($sformatf("reg_ack not 1 %0d cfg_clk cycles after the request", c));
+          reg_req = 1'b0;
+          y_done = 1'b1;
+        end
+      end else begin
+        c = t - dropped_at;
+        if (!ack) begin
+          if (c < ACK_FALL_MIN || c > ACK_FALL_MAX)
+            cr_error($sformatf("reg_ack fell %0d cfg_clk cycles after reg_req fell, %0d to %0d expected",
+                               c, ACK_FALL_MIN, ACK_FALL_MAX));
+          y_done = 1'b1;
+        end else if (c >= ACK_FALL_MAX + 24) begin
+          cr_error($sformatf("reg_ack still 1 %0d cfg_clk cycles after reg_req fell", c));
+          y_done = 1'b1;
+        end
+      end
+
+      // the master's and the reset's moves at this falling edge
+      if (t == fall_t) cfg_rst_n = 1'b0;
+      if (t == rise_t) cfg_rst_n = 1'b1;
+      if (t == drop_t) reg_req = 1'b0;
+      if (t == raise_t) begin
+        reg_write = write;
+        reg_addr = ADDR_GROUPS;
+        reg_wdata = w_y;
+        reg_req = 1'b1;
+      end
+    end
+    reg_accesses++;
+    last_progress = cycle;
+
+    // the new or held access at its due access edge
+    if (y_acked && !write) begin
+      want = cr_anchor_value + groups_counted(cr_anchor_edge, a_y);
+      if (value !== want)
+        cr_error($sformatf("read of GROUPS due at clk edge %0d returned %08h, expected %08h: %s",
+                           a_y, value, want,
+                           cr_edges(1'b1, value, cr_anchor_value, cr_anchor_edge, a_y, cycle)));
+    end
+    if (write) begin
+      cr_anchor_value = w_y;
+      cr_anchor_edge = a_y;
+    end
+
+    // then CONTROL, and GROUPS again
+    cr_access(1'b0, ADDR_CONTROL, 32'h0, value, a_g);
+    if (value !== 32'h1)
+      cr_error($sformatf("read of CONTROL after the reset returned %08h, expected 00000001", value));
+    cr_access(1'b0, ADDR_GROUPS, 32'h0, value, a_g);
+    want = cr_anchor_value + groups_counted(cr_anchor_edge, a_g);
+    if (value !== want)
+      cr_error($sformatf("read of GROUPS at clk edge %0d returned %08h, expected %08h%s", a_g, value,
+                         want, write ? {": write of GROUPS ",
+                                        cr_edges(1'b0, value, w_y, a_y - 60, a_y, a_g)}
+                                     : string'("")));
+
+    // the traffic must have counted at nearly every clock around the access
+    while (cycle < ready_until_edge + 4) @(negedge clk);
+    dense = groups_counted(a_y - CR_DENSE, a_y + CR_DENSE);
+    if (longint'(dense) != 2 * CR_DENSE)
+      fail($sformatf("cfg_reset: %s: GROUPS counted %0d times at the %0d clk edges around the access edge, one a clock needed",
+                     cr_case, dense, 2 * CR_DENSE));
+
+    note($sformatf("cfg_reset: %s: R %0.3f ns before a clk edge, access due at clk edge %0d, acknowledge after %0d cycles%s",
+                   cr_case, cfg_lead(k), a_y, rise_cycles,
+                   cr_case_errors > 0 ? string'(", FAILED") : string'("")));
+    if (cr_case_errors > 0) begin
+      cr_failed.push_back(cr_case);
+      // recover: drop the request and reset the cfg_clk side
+      reg_req = 1'b0;
+      repeat (20) @(negedge cfg_clk);
+      apply_cfg_rst(3);
+      repeat (6) @(negedge cfg_clk);
+    end
+  endtask
+
+  // For the messages: the clk edges at which an access made after the
+  // write of written at edge from would read value (read) or, for a write of
+  // written, the edges at which it leaves value before edge upto (write).
+  function automatic string cr_edges(input bit read, input logic [31:0] value,
+                                     input logic [31:0] written, input longint from,
+                                     input longint due, input longint upto);
+    longint first, last;
+    first = -1;
+    last = -1;
+    for (longint e = from + 1; e <= upto; e++)
+      if ((read ? written + groups_counted(from, e) : written + groups_counted(e, upto)) == value) begin
+        if (first < 0) first = e;
+        last = e;
+      end
+    if (first < 0)
+      return read ? string'("a value GROUPS did not hold")
+                  : $sformatf("which no write of %08h gives", written);
+    if (first == last)
+      return $sformatf("%s clk edge %0d, %0d clocks %s the due edge %0d",
+                       read ? string'("as read at") : string'("as written at"), first,
+                       first > due ? first - due : due - first,
+                       first > due ? string'("after") : string'("before"), due);
+    return $sformatf("%s any clk edge from %0d to %0d, the due edge being %0d",
+                     read ? string'("as read at") : string'("as written at"), first, last, due);
+  endfunction
+
+  task automatic test_cfg_reset();
+    int rise, acknowledge;
+
+    cycle_limit = 2000000;
+    row_mode = ROWS_IGNORE;
+    ready_mode = READY_LOW;
+    take_log_on = 1'b1;
+    take_log_components = 1;
+    take_log_comp = 0;
+    take_first_edges.delete();
+    take_last_edges.delete();
+    cr_cases = 0;
+    cr_errors = 0;
+    cr_failed.delete();
+    measure_clocks();
+    write_slot(4'd0, 1);
+    stream_slot = 4'd0;
+    stream_sent = 0;
+    stream_limit = 0;
+    stream_run = 1'b1;
+    note($sformatf("cfg_reset: clk %0.3f ns, cfg_clk %0.3f ns, a stream of C = 1 groups",
+                   clk_step, cfg_step));
+
+    // Four phase relations: R just before a clk edge or just after one, with
+    // cfg_clk as it starts and then moved by an eighth of a clk period.
+    for (int phase = 0; phase < 4; phase++) begin
+      if (phase == 2) begin
+        cfg_shift = clk_step / 8.0;
+        repeat (3) @(posedge cfg_clk);
+        measure_clocks();
+        note($sformatf("cfg_reset: cfg_clk moved %0.3f ns later against clk", clk_step / 8.0));
+      end
+      // undisturbed accesses give the edge at which the acknowledge rises
+      cr_case_run(phase, 0, 0, CR_HELD, 1'b0, acknowledge);
+      cr_case_run(phase, 0, 0, CR_HELD, 1'b1, rise);
+      if (rise > acknowledge) acknowledge = rise;
+      if (acknowledge < 1) acknowledge = ACK_RISE_MAX;
+      note($sformatf("cfg_reset: phase %0d: undisturbed acknowledge at edge R+%0d; pulses from R+0 to R+%0d",
+                     phase, acknowledge - 1, acknowledge));
+      for (int pulse = 1; pulse <= 2; pulse++)
+        for (int offset = 0; offset <= acknowledge; offset++)
+          for (int write = 0; write < 2; write++)
+            for (int style = CR_HELD; style <= CR_DROP_NEXT; style++) begin
+              // as cfg_rst_n falls with the request raised, there is nothing to drop
+              if (style == CR_DROP_RISE && offset == 0 && pulse == 1) continue;
+              cr_case_run(phase, pulse, offset, style, write[0], rise);
+            end
+    end
+
+    stream_stop();
+    ready_mode = READY_HIGH;
+    repeat (400) @(negedge clk);
+    take_log_on = 1'b0;
+    take_log_components = 0;
+    note($sformatf("cfg_reset: %0d cases, %0d failed, %0d groups counted", cr_cases,
+                   cr_failed.size(), take_last_edges.size()));
+    if (cr_failed.size() > 0) begin
+      foreach (cr_failed[i]) $display("BENCH FAIL: cfg_reset: failed case: %s", cr_failed[i]);
+      fail($sformatf("cfg_reset: %0d of %0d cases failed", cr_failed.size(), cr_cases));
+    end
+  endtask
+
   // watchdog
 
   always @(negedge clk) begin
@@ -1886,8 +2484,12 @@
     note($sformatf("test %s, seed %0d, clk %0.3f ns, cfg_clk %0.1f ns, %0d attribute pipelines",
                    test_name, seed, clk_period, CFG_PERIOD, ATTR_PIPES));
 
-    if (test_name == "regs") test_regs();
-    else begin
+    // The regs run also sweeps cfg_rst_n across a handshake, from a reset of its own
+    if (test_name == "regs") begin
+      test_regs();
+      power_on_reset();
+      test_cfg_reset();
+    end else begin
       power_on_reset();
       case (test_name)
         "workload":     test_workload();
@@ -1900,6 +2502,8 @@
         "minimum":      begin run_plain("minimum", READY_HIGH, 100); check_intervals(2, 1'b1); end
         "random":       test_random();
         "arith":        test_arith();
+        "cfg_reset":    test_cfg_reset();
+        "intervals":    test_intervals();
         default:        fail($sformatf("unknown test %s", test_name));
       endcase
     end
