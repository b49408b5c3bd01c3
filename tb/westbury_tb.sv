// Westbury-BCI testbench

`timescale 1ns/1ps

module westbury_tb;

  localparam int STIM_DEPTH   = 16384;
  localparam int EXPECT_DEPTH = 32768;
  localparam int GROUP_DEPTH  = 8192;

  localparam logic [3:0] OP_END   = 4'd0;
  localparam logic [3:0] OP_SETUP = 4'd1;
  localparam logic [3:0] OP_QUAD  = 4'd2;
  localparam logic [15:0] NO_DEP  = 16'hFFFF;

  localparam logic [7:0] ADDR_CONTROL = 8'h00;
  localparam logic [7:0] ADDR_STATUS  = 8'h04;
  localparam logic [7:0] ADDR_KILLED  = 8'h08;
  localparam logic [7:0] ADDR_GROUPS  = 8'h0C;
  localparam logic [31:0] STATUS_IDLE = 32'h0000_0700;

`ifdef WESTBURY_ATTR_PIPES
  localparam int ATTR_PIPES = `WESTBURY_ATTR_PIPES;
`else
  localparam int ATTR_PIPES = 2;
`endif

  // ports
  logic clk, cfg_clk, rst_n, cfg_rst_n;
  logic setup_valid, setup_ready;
  logic [3:0] setup_slot;
  logic [4:0] setup_row;
  logic [95:0] setup_data;
  logic quad_valid, quad_ready;
  logic [13:0] quad_x0, quad_y0, quad_x1, quad_y1;
  logic [3:0] quad_cov0, quad_cov1, quad_slot;
  logic attr_valid, attr_ready;
  logic [255:0] attr_data;
  logic [7:0] attr_mask;
  logic [3:0] attr_slot;
  logic [4:0] attr_comp;
  logic attr_last;
  logic reg_req, reg_write, reg_ack;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata, reg_rdata;
  logic scan_en;
  logic [20:0] scan_in, scan_out;

  westbury dut (
    .clk, .rst_n, .cfg_clk, .cfg_rst_n,
    .setup_valid, .setup_ready, .setup_slot, .setup_row, .setup_data,
    .quad_valid, .quad_ready, .quad_x0, .quad_y0, .quad_cov0, .quad_x1, .quad_y1, .quad_cov1,
    .quad_slot,
    .attr_valid, .attr_ready, .attr_data, .attr_mask, .attr_slot, .attr_comp, .attr_last,
    .reg_req, .reg_write, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata,
    .scan_en, .scan_in, .scan_out
  );

  // run options
  string test_name;
  int unsigned seed;
  real clk_period;
  longint cycle_limit;
  int stall_limit;

  // generate the clocks
  initial begin
    clk = 1'b0;
    clk_period = 0.888;
    if ($value$plusargs("period_ns=%f", clk_period) && clk_period <= 0.0) begin
      $display("BENCH FAIL: bad +period_ns");
      $error("bad +period_ns");
      $finish;
    end
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // Start cfg_clk off the clk grid so that its edges never meet clk's.
  localparam real CFG_PERIOD = 5.0;
  initial begin
    cfg_clk = 1'b0;
    #1.713;
    forever #(CFG_PERIOD / 2.0) cfg_clk = ~cfg_clk;
  end

  // count clocks and sample the resets
  longint cycle;
  logic rst_sample, rst_sample_prev;
  logic cfg_rst_sample;
  initial begin
    cycle = 0;
    rst_sample = 1'b0;
    rst_sample_prev = 1'b0;
    cfg_rst_sample = 1'b0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    rst_sample <= rst_n;
    rst_sample_prev <= rst_sample;
  end

  always @(posedge cfg_clk) cfg_rst_sample <= cfg_rst_n;

  // reporting

  task automatic fail(input string reason);
    $display("BENCH FAIL: %s (clock %0d)", reason, cycle);
    $error("%s", reason);
    $finish;
  endtask

  task automatic note(input string text);
    $display("[clock %0d] %s", cycle, text);
  endtask

  // xorshift, so that runs repeat on every simulator
  int unsigned random_state;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic int target_interval(input int components);
    int target;
    target = (ATTR_PIPES == 1) ? 2 * components + 3 : components + 3;
    return target < 12 ? 12 : target;
  endfunction

  // case data

  logic [159:0] stim [0:STIM_DEPTH-1];
  logic [287:0] expect_rows [0:EXPECT_DEPTH-1];
  logic [31:0] case_sum [0:3];
  string case_name = "none";
  int record_count = 0;
  int row_count = 0;
  int group_count = 0;
  logic [31:0] expect_killed, expect_groups;

  // groups as the expect file lists them
  int group_first_row [0:GROUP_DEPTH-1];
  int group_components [0:GROUP_DEPTH-1];
  int group_quad [0:GROUP_DEPTH-1];
  int group_kills [0:GROUP_DEPTH-1];
  longint group_first_clock [0:GROUP_DEPTH-1];
  int quad_components [0:STIM_DEPTH-1];
  int quad_group [0:STIM_DEPTH-1];

  function automatic logic [3:0] rec_op(input int i);
    return stim[i][159:156];
  endfunction

  function automatic logic rec_pair(input int i);
    return stim[i][152];
  endfunction

  function automatic logic [15:0] rec_dep(input int i);
    return stim[i][151:136];
  endfunction

  function automatic int rec_gap(input int i);
    return int'(stim[i][135:128]);
  endfunction

  function automatic logic [3:0] rec_slot(input int i);
    return rec_op(i) == OP_SETUP ? stim[i][104:101] : stim[i][67:64];
  endfunction

  function automatic logic [4:0] rec_row(input int i);
    return stim[i][100:96];
  endfunction

  function automatic logic [7:0] rec_coverage(input int i);
    return {stim[i][63:60], stim[i][31:28]};
  endfunction

  function automatic logic file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  // Load a case and cross-check its three files. Arrays are cleared first
  // because gate-level runs fill uninitialised memories with random data.
  task automatic load_case(input string name);
    string base;
    int components [0:15];
    int row, group, comp;
    logic [31:0] kill_total;

    case_name = name;
    base = {"tests/cases/", name};
    if (!file_exists({base, ".stim"}) || !file_exists({base, ".expect"}) ||
        !file_exists({base, ".sum"}))
      fail($sformatf("case %s is missing from tests/cases", name));

    for (int i = 0; i < STIM_DEPTH; i++) stim[i] = '0;
    for (int i = 0; i < EXPECT_DEPTH; i++) expect_rows[i] = '0;
    for (int i = 0; i < 4; i++) case_sum[i] = 32'hFFFF_FFFF;
    $readmemh({base, ".stim"}, stim);
    $readmemh({base, ".expect"}, expect_rows);
    $readmemh({base, ".sum"}, case_sum);

    record_count = int'(case_sum[0]);
    row_count = int'(case_sum[1]);
    expect_killed = case_sum[2];
    expect_groups = case_sum[3];
    if (case_sum[0] >= STIM_DEPTH || case_sum[1] > EXPECT_DEPTH)
      fail($sformatf("case %s is larger than the bench holds (%0d records, %0d rows)",
                     name, case_sum[0], case_sum[1]));
    if (rec_op(record_count) != OP_END)
      fail($sformatf("case %s: record %0d is not the end record", name, record_count));
    for (int i = 0; i < record_count; i++) begin
      if (rec_op(i) != OP_SETUP && rec_op(i) != OP_QUAD)
        fail($sformatf("case %s: record %0d has op %0d", name, i, rec_op(i)));
      if (rec_dep(i) != NO_DEP && int'(rec_dep(i)) >= i)
        fail($sformatf("case %s: record %0d depends on a later record", name, i));
      if (rec_pair(i) && (rec_op(i) != OP_QUAD || rec_op(i + 1) != OP_SETUP))
        fail($sformatf("case %s: PAIR record %0d is not a quad followed by a setup write",
                       name, i));
    end

    // split the expect rows into groups
    group = 0;
    comp = 0;
    for (row = 0; row < row_count; row++) begin
      if (expect_rows[row][272:268] != comp[4:0])
        fail($sformatf("case %s: expect row %0d has component %0d, %0d was due", name, row,
                       expect_rows[row][272:268], comp));
      if (comp == 0) begin
        if (group >= GROUP_DEPTH) fail($sformatf("case %s has too many groups", name));
        group_first_row[group] = row;
      end
      comp++;
      if (expect_rows[row][273]) begin
        group_components[group] = comp;
        group++;
        comp = 0;
      end
    end
    if (comp != 0) fail($sformatf("case %s: the last group has no last row", name));
    group_count = group;
    if (group_count != int'(expect_groups))
      fail($sformatf("case %s: %0d groups in the expect rows, %0d in the sum", name, group_count,
                     expect_groups));

    // Replay the component counts in file order, as the model does, to
    // pair every group with its quad.
    for (int s = 0; s < 16; s++) components[s] = 0;
    group = 0;
    for (int i = 0; i < record_count; i++) begin
      if (rec_op(i) == OP_QUAD) begin
        quad_components[i] = components[rec_slot(i)];
        quad_group[i] = -1;
        if (quad_components[i] > 0) begin
          if (group >= group_count)
            fail($sformatf("case %s: quad %0d makes more groups than the expect rows hold",
                           name, i));
          if (group_components[group] != quad_components[i] ||
              expect_rows[group_first_row[group]][267:264] != rec_slot(i))
            fail($sformatf("case %s: group %0d (slot %0d, C %0d) does not match quad %0d (slot %0d, C %0d)",
                           name, group, expect_rows[group_first_row[group]][267:264],
                           group_components[group], i, rec_slot(i), quad_components[i]));
          group_quad[group] = i;
          quad_group[i] = group;
          group++;
        end
      end else begin
        if (rec_row(i) == 0) components[rec_slot(i)] = 0;
        else if (rec_row(i) >= 3 && int'(rec_row(i)) - 2 > components[rec_slot(i)])
          components[rec_slot(i)] = int'(rec_row(i)) - 2;
      end
    end
    if (group != group_count)
      fail($sformatf("case %s: %0d groups from the quads, %0d in the expect rows", name, group,
                     group_count));

    kill_total = 0;
    for (int g = 0; g < group_count; g++) begin
      group_kills[g] = $countones(rec_coverage(group_quad[g]) &
                                  ~expect_rows[group_first_row[g]][263:256]);
      kill_total += group_kills[g];
    end
    if (kill_total != expect_killed)
      fail($sformatf("case %s: covered and masked-off pixels add up to %0d, the sum says %0d",
                     name, kill_total, expect_killed));

    note($sformatf("case %s: %0d records, %0d rows, %0d groups, KILLED_PIXELS %0d", name,
                   record_count, row_count, group_count, expect_killed));
  endtask

  // traffic state

  bit accepted [0:STIM_DEPTH-1];
  longint accept_clock [0:STIM_DEPTH-1];
  int setup_next;
  bit setup_done, quad_done;
  bit drivers_abort, drivers_finish;
  bit offer_at_once = 1'b0;
  int extra_gap_percent = 0;
  int setups_accepted, quads_accepted;
  longint last_progress = 0;

  // output checking: 0 ignore rows, 1 compare, 2 no row allowed
  localparam int ROWS_IGNORE = 0;
  localparam int ROWS_CHECK  = 1;
  localparam int ROWS_FORBID = 2;
  int row_mode = ROWS_FORBID;
  int rows_seen, groups_seen;
  logic [31:0] kills_started, kills_accepted;
  longint rows_taken_total = 0;

  // attr_ready pattern
  localparam int READY_HIGH   = 0;
  localparam int READY_LOW    = 1;
  localparam int READY_RANDOM = 2;
  int ready_mode = READY_HIGH;
  int ready_percent = 100;

  // occupancy seen by the bench, for the setup stage checks
  localparam int PLANE_TO_COMPONENT = 41;
  longint slot_group_clock [0:15];
  longint write_landing [$];
  longint last_landing;
  int slot_pending [0:15];
  int set_pending [0:1];
  int unissued_empty [$];
  bit stage_clear;
  longint last_setup_clock = -1;
  int fast_writes_checked = 0;

  task automatic forget_staged_writes();
    for (int s = 0; s < 16; s++) slot_group_clock[s] = -PLANE_TO_COMPONENT;
    write_landing.delete();
    last_landing = 0;
  endtask

  task automatic clear_traffic();
    for (int i = 0; i < STIM_DEPTH; i++) begin
      accepted[i] = 1'b0;
      accept_clock[i] = 0;
    end
    for (int g = 0; g < GROUP_DEPTH; g++) group_first_clock[g] = 0;
    for (int s = 0; s < 16; s++) slot_pending[s] = 0;
    forget_staged_writes();
    set_pending[0] = 0;
    set_pending[1] = 0;
    unissued_empty.delete();
    setup_next = 0;
    setup_done = 1'b0;
    quad_done = 1'b0;
    drivers_abort = 1'b0;
    drivers_finish = 1'b0;
    setups_accepted = 0;
    quads_accepted = 0;
    rows_seen = 0;
    groups_seen = 0;
    kills_started = 0;
    kills_accepted = 0;
    stage_clear = 1'b1;
  endtask

  // setup and quad drivers

  // Drivers act at the falling edge of clk: they raise valid there and see a
  // transfer when ready is 1 at that point, since every output is registered.

  function automatic bit drivers_stopping();
    return drivers_abort || drivers_finish;
  endfunction

  task automatic wait_accepted(input int index);
    while (!accepted[index] && !drivers_stopping()) @(negedge clk);
  endtask

  task automatic wait_dep(input int index, input int ignore);
    logic [15:0] dep;
    dep = rec_dep(index);
    if (dep == NO_DEP || int'(dep) == ignore) return;
    wait_accepted(int'(dep));
  endtask

  task automatic idle_clocks(input int count);
    for (int n = 0; n < count && !drivers_stopping(); n++) @(negedge clk);
  endtask

  function automatic int extra_gap();
    if (extra_gap_percent == 0 || random_below(100) >= extra_gap_percent) return 0;
    return 1 + random_below(6);
  endfunction

  task automatic put_setup(input int i);
    setup_slot = stim[i][104:101];
    setup_row = stim[i][100:96];
    setup_data = stim[i][95:0];
  endtask

  task automatic put_quad(input int i);
    quad_x0 = stim[i][13:0];
    quad_y0 = stim[i][27:14];
    quad_cov0 = stim[i][31:28];
    quad_x1 = stim[i][45:32];
    quad_y1 = stim[i][59:46];
    quad_cov1 = stim[i][63:60];
    quad_slot = stim[i][67:64];
  endtask

  // record a transfer at its edge
  task automatic quad_taken(input int i);
    int g;
    accepted[i] = 1'b1;
    accept_clock[i] = cycle + 1;
    quads_accepted++;
    last_progress = cycle;
    slot_pending[rec_slot(i)]++;
    g = quad_group[i];
    if (g >= 0) begin
      slot_group_clock[rec_slot(i)] = cycle + 1;
      set_pending[rec_slot(i) >> 3]++;
      kills_accepted += group_kills[g];
    end else begin
      unissued_empty.push_back(i);
    end
  endtask

  // A staged write cannot land while a group naming its slot still has rows
  // to read, which lasts at least D clocks from the group's acceptance, and
  // writes land in order. More than two writes surely staged at once means
  // the two-entry stage took a write it had no room for.
  task automatic setup_taken(input int i);
    longint landing;
    accepted[i] = 1'b1;
    accept_clock[i] = cycle + 1;
    setups_accepted++;
    last_progress = cycle;

    landing = slot_group_clock[rec_slot(i)] + PLANE_TO_COMPONENT;
    if (landing < last_landing) landing = last_landing;
    last_landing = landing;
    write_landing.push_back(landing);
    while (write_landing.size() > 0 && write_landing[0] <= cycle + 1) void'(write_landing.pop_front());
    if (write_landing.size() > 2)
      fail($sformatf("setup write %0d (slot %0d row %0d) taken while two earlier writes were still staged behind queued groups",
                     i, rec_slot(i), rec_row(i)));
  endtask

  // A write lands at once when no queued or issued group names its slot
  // and none of its set is being read. The bench only knows when a group's
  // last row has left, so the test is conservative.
  function automatic bit write_can_land(input int i);
    return slot_pending[rec_slot(i)] == 0 && set_pending[rec_slot(i) >> 3] == 0;
  endfunction

  task automatic offer_setup(input int i);
    bit prior_fast;
    if (drivers_abort) return;
    put_setup(i);
    setup_valid = 1'b1;
    forever begin
      if (drivers_abort) begin
        setup_valid = 1'b0;
        return;
      end

      // A write offered right after one that landed at once, to a place
      // where it can land too, must find setup_ready high.
      if (last_setup_clock == cycle && stage_clear && write_can_land(i)) begin
        fast_writes_checked++;
        if (setup_ready !== 1'b1)
          fail($sformatf("setup_ready low for back-to-back write %0d (slot %0d row %0d) that can land at once",
                         i, rec_slot(i), rec_row(i)));
      end

      if (setup_ready === 1'b1) break;
      @(negedge clk);
    end
    prior_fast = stage_clear && write_can_land(i);
    @(posedge clk);
    setup_taken(i);
    last_setup_clock = cycle + 1;
    stage_clear = prior_fast;
    @(negedge clk);
    setup_valid = 1'b0;
  endtask

  task automatic offer_quad(input int i);
    if (drivers_abort) return;
    put_quad(i);
    quad_valid = 1'b1;
    forever begin
      if (drivers_abort) begin
        quad_valid = 1'b0;
        return;
      end
      if (quad_ready === 1'b1) break;
      @(negedge clk);
    end
    @(posedge clk);
    quad_taken(i);
    @(negedge clk);
    quad_valid = 1'b0;
  endtask

  // Offer a quad and the setup write after it so that both transfer at the
  // same edge: both valids rise only in a cycle that has both readies high.
  task automatic offer_pair(input int i);
    while (!drivers_stopping() && !(setup_ready === 1'b1 && quad_ready === 1'b1)) @(negedge clk);
    if (drivers_stopping()) return;
    put_quad(i);
    put_setup(i + 1);
    quad_valid = 1'b1;
    setup_valid = 1'b1;
    @(posedge clk);
    quad_taken(i);
    setup_taken(i + 1);
    last_setup_clock = cycle + 1;
    stage_clear = 1'b0;
    @(negedge clk);
    quad_valid = 1'b0;
  endtask

  // Each driver stands at a falling edge between records, so a record with
  // gap 0 is offered in the cycle after the previous transfer.
  task automatic drive_setups();
    if (offer_at_once) offer_at_once = 1'b0;
    else @(negedge clk);
    for (int i = 0; i < record_count && !drivers_stopping(); i++) begin
      if (rec_op(i) != OP_SETUP) continue;
      setup_next = i;
      // The setup driver alone lowers setup_valid after a pair, so that
      // it cannot race with its own next offer at the same falling edge.
      if (i > 0 && rec_pair(i - 1)) begin
        wait_accepted(i);
        @(negedge clk);
        setup_valid = 1'b0;
        continue;
      end
      wait_dep(i, -1);
      idle_clocks(rec_gap(i) + extra_gap());
      if (drivers_stopping()) break;
      offer_setup(i);
    end
    setup_next = record_count;
    setup_done = 1'b1;
  endtask

  task automatic drive_quads();
    @(negedge clk);
    for (int i = 0; i < record_count && !drivers_stopping(); i++) begin
      if (rec_op(i) != OP_QUAD) continue;
      wait_dep(i, -1);
      if (rec_pair(i)) begin
        wait_dep(i + 1, i);
        while (setup_next < i + 1 && !drivers_stopping()) @(negedge clk);
      end
      idle_clocks(rec_gap(i) + extra_gap());
      if (drivers_stopping()) break;
      if (rec_pair(i)) offer_pair(i);
      else offer_quad(i);
    end
    quad_done = 1'b1;
  endtask

  // Loading a case and starting its drivers run in one agent process, so
  // that the loader and the drivers are built once.
  localparam int CASE_LOAD  = 1;
  localparam int CASE_START = 2;

  int case_command;
  bit case_busy;
  string case_request;

  task automatic case_post(input int command);
    case_command = command;
    case_busy = 1'b1;
    wait (case_busy == 1'b0);
  endtask

  initial begin
    case_busy = 1'b0;
    clear_traffic();
    forever begin
      wait (case_busy == 1'b1);
      if (case_command == CASE_LOAD) begin
        load_case(case_request);
        clear_traffic();
      end else begin
        fork
          drive_setups();
          drive_quads();
        join_none
      end
      case_busy = 1'b0;
    end
  end

  // output monitor

  logic held_valid = 1'b0;
  logic held_ready = 1'b0;
  logic [287:0] held_row = '0;
  bit monitor_on = 1'b0;
  longint reset_low_edge = 0;
  longint reset_high_edge = 0;
  bit ready_rise_pending = 1'b0;
  bit setup_ready_seen = 1'b0;
  bit quad_ready_seen = 1'b0;
  int print_step = 0;

  function automatic logic [287:0] output_row();
    return {14'b0, attr_last, attr_comp, attr_slot, attr_mask, attr_data};
  endfunction

  function automatic string lane_diff(input logic [287:0] got, input logic [287:0] want);
    string text;
    text = "";
    for (int lane = 0; lane < 8; lane++)
      if (got[32*lane +: 32] !== want[32*lane +: 32])
        text = {text, $sformatf(" lane %0d %08h/%08h", lane, got[32*lane +: 32],
                                want[32*lane +: 32])};
    return text;
  endfunction

  task automatic take_row();
    logic [287:0] got, want;
    int g;

    got = output_row();
    rows_taken_total = rows_taken_total + 1;
    last_progress = cycle;
    if (row_mode == ROWS_IGNORE) return;
    if (row_mode == ROWS_FORBID)
      fail($sformatf("row (slot %0d comp %0d) taken where no row is due", attr_slot, attr_comp));
    if (rows_seen >= row_count)
      fail($sformatf("case %s: unexpected row %0d (slot %0d comp %0d) after all %0d rows",
                     case_name, rows_seen, attr_slot, attr_comp, row_count));

    want = expect_rows[rows_seen];
    if (got !== want)
      fail($sformatf("case %s row %0d (group %0d): got slot %0d comp %0d last %0d mask %02h, want slot %0d comp %0d last %0d mask %02h; data (got/want)%s",
                     case_name, rows_seen, groups_seen, got[267:264], got[272:268], got[273],
                     got[263:256], want[267:264], want[272:268], want[273], want[263:256],
                     lane_diff(got, want)));

    g = groups_seen;
    if (want[272:268] == 0) begin
      group_first_clock[g] = cycle + 1;
      kills_started += group_kills[g];
    end
    if (want[273]) begin
      slot_pending[rec_slot(group_quad[g])]--;
      set_pending[rec_slot(group_quad[g]) >> 3]--;
      groups_seen++;
    end
    rows_seen++;
    if (print_step > 0 && rows_seen % print_step == 0)
      note($sformatf("case %s: %0d of %0d rows checked", case_name, rows_seen, row_count));
  endtask

  // Groups with C = 0 leave the queue unseen: count one as gone once every
  // group accepted before it has drained and a frame has passed.
  task automatic retire_empty_groups();
    int i, ahead;
    while (unissued_empty.size() > 0) begin
      i = unissued_empty[0];
      ahead = 0;
      for (int j = 0; j < i; j++) if (rec_op(j) == OP_QUAD && quad_group[j] >= 0) ahead++;
      if (groups_seen < ahead || cycle < accept_clock[i] + 12) break;
      slot_pending[rec_slot(i)]--;
      void'(unissued_empty.pop_front());
    end
  endtask

  function automatic logic pick_ready();
    case (ready_mode)
      READY_LOW: return 1'b0;
      READY_RANDOM: return random_below(100) < ready_percent;
      default: return 1'b1;
    endcase
  endfunction

  always @(negedge clk) begin
    attr_ready = pick_ready();

    if (monitor_on) begin
      // check the ready and valid outputs around rst_n
      if (rst_sample === 1'b0 && rst_sample_prev !== 1'b0) reset_low_edge = cycle;
      if (rst_sample === 1'b0) forget_staged_writes();
      if (rst_sample === 1'b0 || cycle <= reset_low_edge + 4) begin
        if (setup_ready !== 1'b0 || quad_ready !== 1'b0 || attr_valid !== 1'b0)
          fail($sformatf("reset: setup_ready %b quad_ready %b attr_valid %b, %0d clocks after rst_n was sampled low",
                         setup_ready, quad_ready, attr_valid, cycle - reset_low_edge));
      end
      if (rst_sample === 1'b1 && rst_sample_prev === 1'b0) begin
        reset_high_edge = cycle;
        ready_rise_pending = 1'b1;
        setup_ready_seen = 1'b0;
        quad_ready_seen = 1'b0;
      end
      if (ready_rise_pending) begin
        if (setup_ready === 1'b1) setup_ready_seen = 1'b1;
        if (quad_ready === 1'b1 || setups_accepted > 0 && last_setup_clock > reset_high_edge)
          quad_ready_seen = 1'b1;
        if (setup_ready_seen && quad_ready_seen) ready_rise_pending = 1'b0;
        else if (cycle >= reset_high_edge + 12)
          fail($sformatf("ready outputs still low 12 clocks after rst_n was sampled high (setup %b, quad %b)",
                         setup_ready_seen, quad_ready_seen));
      end

      // reject unknowns once out of reset
      if (rst_sample === 1'b1 && ($isunknown(setup_ready) || $isunknown(quad_ready) ||
                                  $isunknown(attr_valid)))
        fail("unknown value on setup_ready, quad_ready or attr_valid");
      if (attr_valid === 1'b1 && $isunknown(output_row()))
        fail("unknown bits on the attribute port while attr_valid is 1");

      // hold an offered row until it is taken
      if (held_valid === 1'b1 && held_ready !== 1'b1 && rst_sample === 1'b1) begin
        if (attr_valid !== 1'b1)
          fail("attr_valid fell before the row was taken");
        if (output_row() !== held_row)
          fail("attribute port changed while its row waited for attr_ready");
      end

      if (attr_valid === 1'b1 && attr_ready === 1'b1) take_row();
      retire_empty_groups();
    end
    held_valid = attr_valid;
    held_ready = attr_ready;
    held_row = output_row();
  end

  // register port

  // Handshake limits in cfg_clk cycles. An edge count n means reg_ack was
  // seen after the n-th rising edge from the one that first sampled the
  // change of reg_req.
  localparam int ACK_RISE_MIN = 4;
  localparam int ACK_RISE_MAX = 12;
  localparam int ACK_FALL_MIN = 3;
  localparam int ACK_FALL_MAX = 8;

  int reg_accesses = 0;
  bit reg_monitor_on = 1'b0;
  logic ack_prev = 1'b0;
  logic req_prev = 1'b0;
  logic [31:0] read_hold = '0;
  bit read_hold_valid = 1'b0;

  // The handshake runs in one agent process; test steps post a command and
  // wait for it, which keeps the inlined code small.
  localparam int REG_RAISE = 1;
  localparam int REG_RISE  = 2;
  localparam int REG_DROP  = 3;
  localparam int REG_FULL  = 4;

  int reg_command;
  bit reg_busy;
  logic reg_command_write;
  logic [7:0] reg_command_addr;
  logic [31:0] reg_command_wdata, reg_result;
  int reg_rise_min, reg_rise_max;
  string reg_what;

  task automatic reg_post(input int command);
    reg_command = command;
    reg_busy = 1'b1;
    wait (reg_busy == 1'b0);
  endtask

  // raise a request at the next falling edge of cfg_clk
  task automatic reg_raise(input logic write, input logic [7:0] addr, input logic [31:0] wdata);
    reg_command_write = write;
    reg_command_addr = addr;
    reg_command_wdata = wdata;
    reg_post(REG_RAISE);
  endtask

  // wait for reg_ack to rise, within low and high cfg_clk cycles
  task automatic reg_wait_ack(input int low, input int high, input string what);
    reg_rise_min = low;
    reg_rise_max = high;
    reg_what = what;
    reg_post(REG_RISE);
  endtask

  task automatic reg_drop(input string what);
    reg_what = what;
    reg_post(REG_DROP);
  endtask

  // one complete access; rise_max widens the limit where a reset delays it
  task automatic reg_access(input logic write, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, input int rise_max);
    reg_command_write = write;
    reg_command_addr = addr;
    reg_command_wdata = wdata;
    reg_rise_min = ACK_RISE_MIN;
    reg_rise_max = rise_max;
    reg_what = $sformatf("%s 0x%02h", write ? string'("write") : string'("read"), addr);
    reg_post(REG_FULL);
    rdata = reg_result;
  endtask

  task automatic reg_put(input logic [7:0] addr, input logic [31:0] value);
    logic [31:0] unused;
    reg_access(1'b1, addr, value, unused, ACK_RISE_MAX);
  endtask

  task automatic reg_get(input logic [7:0] addr, output logic [31:0] value);
    reg_access(1'b0, addr, 32'h0, value, ACK_RISE_MAX);
  endtask

  task automatic reg_check(input logic [7:0] addr, input logic [31:0] want, input string what);
    logic [31:0] value;
    reg_get(addr, value);
    if (value !== want)
      fail($sformatf("%s: register 0x%02h reads %08h, expected %08h", what, addr, value, want));
  endtask

  // count rising edges of cfg_clk until reg_ack reaches level
  task automatic agent_wait(input logic level, input int low, input int high);
    int edges;
    edges = 0;
    do begin
      @(negedge cfg_clk);
      edges++;
    end while (reg_ack !== level && edges < high + 1);
    if (reg_ack !== level)
      fail($sformatf("%s: reg_ack not %b after %0d cfg_clk cycles", reg_what, level, high));
    if (edges < low)
      fail($sformatf("%s: reg_ack became %b after %0d cfg_clk cycles, at least %0d expected",
                     reg_what, level, edges, low));
    last_progress = cycle;
  endtask

  initial begin
    reg_busy = 1'b0;
    forever begin
      wait (reg_busy == 1'b1);
      if (reg_command == REG_RAISE || reg_command == REG_FULL) begin
        @(negedge cfg_clk);
        reg_write = reg_command_write;
        reg_addr = reg_command_addr;
        reg_wdata = reg_command_wdata;
        reg_req = 1'b1;
      end
      if (reg_command == REG_RISE || reg_command == REG_FULL) begin
        agent_wait(1'b1, reg_rise_min, reg_rise_max);
        reg_result = reg_rdata;
        if (!reg_write && $isunknown(reg_result))
          fail($sformatf("%s: unknown read data %h", reg_what, reg_result));
      end
      if (reg_command == REG_DROP || reg_command == REG_FULL) begin
        reg_req = 1'b0;
        agent_wait(1'b0, ACK_FALL_MIN, ACK_FALL_MAX);
        reg_accesses++;
      end
      reg_busy = 1'b0;
    end
  end

  // check the handshake rules on every cfg_clk cycle
  always @(negedge cfg_clk) begin
    if (reg_monitor_on) begin
      if (cfg_rst_sample === 1'b0) begin
        if (reg_ack !== 1'b0) fail("reg_ack is 1 while cfg_rst_n is low");
        read_hold_valid = 1'b0;
      end else begin
        if ($isunknown(reg_ack)) fail("reg_ack is unknown");
        if (reg_ack === 1'b1 && ack_prev === 1'b0 && req_prev !== 1'b1)
          fail("reg_ack rose without a request");
        if (reg_ack === 1'b0 && ack_prev === 1'b1 && req_prev === 1'b1 && reg_req === 1'b1)
          fail("reg_ack fell while reg_req was still high");
        if (read_hold_valid && !(reg_ack === 1'b1 && ack_prev === 1'b0) &&
            reg_rdata !== read_hold)
          fail($sformatf("reg_rdata changed from %08h to %08h before the next access",
                         read_hold, reg_rdata));
        if (reg_ack === 1'b1 && ack_prev === 1'b0) begin
          read_hold_valid = !reg_write;
          read_hold = reg_rdata;
        end
      end
    end
    ack_prev = reg_ack;
    req_prev = reg_req;
  end

  // resets

  task automatic apply_rst(input int clocks);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (clocks) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic apply_cfg_rst(input int cycles);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    repeat (cycles) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
  endtask

  // wait until both ready outputs have risen after rst_n
  task automatic wait_ready_after_reset();
    @(negedge clk);
    while (ready_rise_pending || rst_sample !== 1'b1 || setup_ready !== 1'b1) @(negedge clk);
  endtask

  // Start from random state: both resets low from time zero, checks armed
  // from the first edge that samples rst_n.
  task automatic power_on_reset();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (2) @(posedge clk);
    monitor_on = 1'b1;
    repeat (3) @(posedge cfg_clk);
    reg_monitor_on = 1'b1;
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    wait_ready_after_reset();
    note("out of reset");
  endtask

  // case runs

  logic [31:0] killed_base = 0;
  logic [31:0] groups_base = 0;

  task automatic begin_case(input string name);
    case_request = name;
    case_post(CASE_LOAD);
    row_mode = ROWS_CHECK;
    print_step = row_count >= 4 ? (row_count + 3) / 4 : 0;
    last_progress = cycle;
    @(posedge clk);
    case_post(CASE_START);
  endtask

  // wait for every record and every row, then check that nothing follows
  task automatic end_case(input bit check_counters);
    while (!(setup_done && quad_done && rows_seen == row_count)) @(negedge clk);
    repeat (300) @(negedge clk);
    if (attr_valid !== 1'b0) fail($sformatf("case %s: a row is offered after the last one", case_name));
    note($sformatf("case %s: all %0d records accepted, all %0d rows checked", case_name,
                   setups_accepted + quads_accepted, row_count));
    if (check_counters) begin
      reg_check(ADDR_GROUPS, groups_base + expect_groups, "GROUPS at the end of the case");
      reg_check(ADDR_KILLED, killed_base + expect_killed, "KILLED_PIXELS at the end of the case");
      reg_check(ADDR_STATUS, STATUS_IDLE, "STATUS at the end of the case");
      note($sformatf("case %s: GROUPS %0d and KILLED_PIXELS %0d as expected", case_name,
                     expect_groups, expect_killed));
    end
  endtask

  task automatic stop_drivers(input bit abort);
    if (abort) drivers_abort = 1'b1;
    else drivers_finish = 1'b1;
    while (!(setup_done && quad_done)) @(negedge clk);
    @(negedge clk);
    setup_valid = 1'b0;
    quad_valid = 1'b0;
  endtask

  // group intervals

  // A gap between groups g and g + 1 is measured only where the quad of
  // g + 1 was waiting in the queue long before g came out.
  localparam int QUEUED_MARGIN = 100;
  localparam int SETTLE_AFTER_CHANGE = 8;

  function automatic bit steady_pair(input int g);
    return accept_clock[group_quad[g + 1]] + QUEUED_MARGIN <= group_first_clock[g];
  endfunction

  // Check the group rate over runs of groups with the same target interval.
  // Where the target is the 12-clock frame every gap must be exactly 12.
  // Longer targets hold on average only, because plane rows keep to the
  // frame, so each steady run is checked with one frame of slack.
  task automatic check_intervals(input int settle, input bit exact);
    int start, stop, target, run_start, gap, slack, groups, runs;
    longint span;
    start = 0;
    while (start < group_count) begin
      target = target_interval(group_components[start]);
      stop = start;
      while (stop + 1 < group_count && target_interval(group_components[stop + 1]) == target)
        stop++;

      // After a change of target the backlog of the slower groups drains
      // in a burst, so more groups settle there than at the start.
      run_start = -1;
      runs = 0;
      for (int g = start + (start == 0 ? settle : SETTLE_AFTER_CHANGE); g <= stop; g++) begin
        if (g < stop && steady_pair(g)) begin
          if (run_start < 0) run_start = g;
          gap = int'(group_first_clock[g + 1] - group_first_clock[g]);
          if (target == 12 && exact && gap != 12)
            fail($sformatf("case %s: groups %0d and %0d (C %0d) left %0d clocks apart, 12 expected",
                           case_name, g, g + 1, group_components[g + 1], gap));
          continue;
        end
        if (run_start < 0) continue;

        groups = g - run_start;
        span = group_first_clock[g] - group_first_clock[run_start];
        slack = 12 + (ATTR_PIPES == 1 ? groups : 0);
        runs++;
        note($sformatf("case %s: groups %0d to %0d (C %0d): %0d clocks, %0.2f a group, target %0d",
                       case_name, run_start, g, group_components[g], span,
                       real'(span) / groups, target));
        if (exact && span > longint'(target) * groups + slack)
          fail($sformatf("case %s: groups %0d to %0d took %0d clocks, more than %0d x %0d + %0d",
                         case_name, run_start, g, span, groups, target, slack));
        run_start = -1;
      end
      if (runs == 0 && stop - start > settle)
        note($sformatf("case %s: groups %0d to %0d (target %0d) never form a steady stream",
                       case_name, start, stop, target));
      start = stop + 1;
    end
  endtask

  // tests

  task automatic run_plain(input string name, input int ready, input int percent);
    begin_case(name);
    ready_mode = ready;
    ready_percent = percent;
    end_case(1'b1);
  endtask

  task automatic test_workload();
    int first, last, groups;
    longint clocks;
    int figure, required;
    run_plain("workload", READY_HIGH, 100);
    check_intervals(8, 1'b1);

    // The figure spans a multiple of 12 groups, so that the frame pattern
    // of every component count repeats exactly inside it.
    first = 16;
    last = first + (group_count - 4 - first) / 12 * 12;
    if (last - first < 24) fail("workload: too few groups for the throughput figure");
    groups = last - first;
    clocks = group_first_clock[last] - group_first_clock[first];
    figure = int'((64'd8000 * groups) / clocks);
    note($sformatf("workload: %0d groups in %0d clocks between groups %0d and %0d", groups,
                   clocks, first, last));
    $display("FIGURE pixels_per_kclock %0d", figure);
    required = 8000 / target_interval(group_components[first]);
    if (ATTR_PIPES == 1) required = 8000 * groups / (groups * target_interval(group_components[first]) + groups + 12);
    if (figure < required)
      fail($sformatf("workload: %0d pixels per 1000 clocks, at least %0d required", figure,
                     required));
  endtask

  task automatic test_mixed();
    fast_writes_checked = 0;
    run_plain("mixed", READY_HIGH, 100);
    note($sformatf("mixed: %0d back-to-back setup writes found setup_ready high as required",
                   fast_writes_checked));
    if (fast_writes_checked == 0) fail("mixed: no back-to-back setup writes could be checked");
    check_intervals(6, 1'b0);
  endtask

  task automatic test_sizes();
    run_plain("sizes", READY_HIGH, 100);
    check_intervals(6, 1'b1);
  endtask

  // Hold attr_ready low for 2,000 clocks in the C = 1 and C = 29 streams,
  // and drive it at random in between.
  task automatic test_backpressure();
    int hold_group, phase;
    begin_case("sizes");
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    for (phase = 0; phase < 2; phase++) begin
      hold_group = -1;
      for (int g = 0; g < group_count; g++)
        if (group_components[g] == (phase == 0 ? 1 : 29)) begin
          hold_group = g;
          break;
        end
      if (hold_group < 0) fail("backpressure: case sizes has no group with C = 1 or C = 29");
      while (groups_seen < hold_group + 2) @(negedge clk);
      ready_mode = READY_LOW;
      note($sformatf("backpressure: attr_ready held low at group %0d (C %0d)", groups_seen,
                     group_components[groups_seen]));
      repeat (2000) begin
        @(negedge clk);
        last_progress = cycle;
      end
      ready_mode = READY_RANDOM;
      ready_percent = phase == 0 ? 30 : 80;
      note($sformatf("backpressure: attr_ready random at %0d%%", ready_percent));
    end
    end_case(1'b1);
  endtask

  task automatic test_reset();
    longint pulse_edge;
    int held_quads;

    // hold rst_n low for 30 clocks in mid-traffic, with quad_valid held
    begin_case("workload");
    while (groups_seen < 6) @(negedge clk);
    while (!(quad_valid === 1'b1 && quad_ready !== 1'b1)) @(negedge clk);
    note("reset: rst_n low for 30 clocks with quad_valid held");
    rst_n = 1'b0;
    @(negedge clk);
    row_mode = ROWS_FORBID;
    held_quads = quads_accepted;
    repeat (29) @(negedge clk);
    if (quads_accepted != held_quads) fail("reset: a quad was taken while rst_n was low");
    rst_n = 1'b1;
    wait_ready_after_reset();
    note($sformatf("reset: ready again %0d clocks after rst_n rose", cycle - reset_high_edge));
    repeat (40) @(negedge clk);
    if (quads_accepted == held_quads) fail("reset: the quad held through rst_n was not taken after it");

    // The held transfers go in and are kept, but every slot's C is now 0,
    // so they produce no row.
    stop_drivers(1'b0);
    repeat (300) @(negedge clk);
    reg_check(ADDR_GROUPS, 0, "GROUPS after rst_n");
    reg_check(ADDR_KILLED, 0, "KILLED_PIXELS after rst_n");
    reg_check(ADDR_CONTROL, 32'h1, "CONTROL after rst_n");
    reg_check(ADDR_STATUS, STATUS_IDLE, "STATUS after rst_n");

    // pulse rst_n for one clock in mid-traffic
    begin_case("reset_after");
    while (groups_seen < 3) @(negedge clk);
    note("reset: one-clock rst_n pulse");
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    pulse_edge = cycle;
    row_mode = ROWS_IGNORE;
    drivers_abort = 1'b1;
    while (!(setup_done && quad_done)) @(negedge clk);
    setup_valid = 1'b0;
    quad_valid = 1'b0;

    // run reset_after again, offering its first record as ready rises
    case_request = "reset_after";
    case_post(CASE_LOAD);
    row_mode = ROWS_FORBID;
    while (setup_ready !== 1'b1) @(negedge clk);
    note($sformatf("reset: setup_ready rose %0d clocks after the pulse", cycle - pulse_edge));
    row_mode = ROWS_CHECK;
    print_step = 0;
    offer_at_once = 1'b1;
    case_post(CASE_START);
    @(posedge clk);
    @(negedge clk);
    if (!accepted[0]) fail("reset: the first record was not taken at the first edge with ready high");
    killed_base = 0;
    groups_base = 0;
    end_case(1'b1);
  endtask

  task automatic test_regs();
    logic [31:0] value;
    int queued, empty;

    // check reset values, with the first access in the first cycle after cfg_rst_n
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (2) @(posedge clk);
    monitor_on = 1'b1;
    repeat (3) @(posedge cfg_clk);
    reg_monitor_on = 1'b1;
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    wait_ready_after_reset();
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    reg_check(ADDR_CONTROL, 32'h1, "CONTROL reset value, first cycle after cfg_rst_n");
    reg_check(ADDR_STATUS, STATUS_IDLE, "STATUS reset value");
    reg_check(ADDR_KILLED, 32'h0, "KILLED_PIXELS reset value");
    reg_check(ADDR_GROUPS, 32'h0, "GROUPS reset value");
    reg_check(8'h10, 32'h0, "unmapped address 0x10");
    reg_check(8'h01, 32'h0, "unmapped address 0x01");
    reg_check(8'h0E, 32'h0, "unmapped address 0x0E");
    reg_check(8'hFC, 32'h0, "unmapped address 0xFC");
    note("regs: reset values and unmapped reads");

    // write and read back
    reg_put(ADDR_CONTROL, 32'hFFFF_FFFE);
    reg_check(ADDR_CONTROL, 32'h0, "CONTROL after writing FFFFFFFE");
    reg_put(ADDR_CONTROL, 32'hFFFF_FFFF);
    reg_check(ADDR_CONTROL, 32'h1, "CONTROL after writing FFFFFFFF");
    reg_put(ADDR_KILLED, 32'h89AB_CDEF);
    reg_check(ADDR_KILLED, 32'h89AB_CDEF, "KILLED_PIXELS write");
    reg_put(ADDR_GROUPS, 32'h1357_9BDF);
    reg_check(ADDR_GROUPS, 32'h1357_9BDF, "GROUPS write");
    reg_put(8'h10, 32'hFFFF_FFFF);
    reg_put(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_put(8'h8C, 32'h0);
    reg_check(ADDR_CONTROL, 32'h1, "CONTROL after unmapped writes");
    reg_check(ADDR_KILLED, 32'h89AB_CDEF, "KILLED_PIXELS after unmapped writes");
    reg_check(ADDR_GROUPS, 32'h1357_9BDF, "GROUPS after unmapped writes");
    reg_check(ADDR_STATUS, STATUS_IDLE, "STATUS after a write to it");
    note("regs: writes, read-only and unmapped addresses");

    // start the counters near the wrap
    killed_base = 32'hFFFF_FFF0;
    groups_base = 32'hFFFF_FFFC;
    reg_put(ADDR_KILLED, killed_base);
    reg_put(ADDR_GROUPS, groups_base);

    // hold queued groups with FEED_ENABLE at 0
    reg_put(ADDR_CONTROL, 32'h0);
    begin_case("kill");
    repeat (400) @(negedge clk);
    if (rows_seen != 0) fail("regs: rows left the block with FEED_ENABLE at 0");
    reg_get(ADDR_STATUS, value);
    queued = 0;
    empty = 0;
    for (int i = 0; i < record_count; i++)
      if (rec_op(i) == OP_QUAD && accepted[i]) begin
        queued++;
        if (quad_group[i] < 0) empty++;
      end
    note($sformatf("regs: FEED_ENABLE 0, %0d groups accepted, STATUS %08h", queued, value));
    if (value[9] !== 1'b1 || value[10] !== 1'b1 || value[31:11] !== 0 || value[7:5] !== 0)
      fail($sformatf("regs: STATUS %08h with FEED_ENABLE at 0 and nothing issued", value));
    if (queued == 0 || queued > 16)
      fail($sformatf("regs: %0d groups accepted with FEED_ENABLE at 0", queued));

    // Groups with C = 0 may leave the queue even with the feeder stopped.
    if (int'(value[4:0]) > queued || int'(value[4:0]) < queued - empty)
      fail($sformatf("regs: STATUS queue count %0d with %0d groups accepted", value[4:0], queued));

    // pulse cfg_rst_n with no request pending, under traffic
    apply_cfg_rst(2);

    reg_put(ADDR_CONTROL, 32'h1);
    note("regs: FEED_ENABLE back to 1");
    while (groups_seen < 4) @(negedge clk);
    reg_put(ADDR_CONTROL, 32'h0);
    repeat (300) @(negedge clk);
    value = rows_seen;
    repeat (300) @(negedge clk);
    if (rows_seen != int'(value)) fail("regs: rows still leave 300 clocks after FEED_ENABLE fell");
    if (rows_seen > 0 && expect_rows[rows_seen - 1][273] !== 1'b1)
      fail("regs: output stopped inside a group after FEED_ENABLE fell");
    note($sformatf("regs: FEED_ENABLE 0 in traffic, output stopped after group %0d", groups_seen));
    reg_put(ADDR_CONTROL, 32'h1);
    end_case(1'b1);

    regs_reset_handshakes();
  endtask

  // rst_n and cfg_rst_n in the middle of the four-phase handshake
  task automatic regs_reset_handshakes();
    logic [31:0] value;
    longint held;

    // hold an acknowledged write through rst_n; it must not be made again
    reg_raise(1'b1, ADDR_KILLED, 32'hCAFE_0001);
    reg_wait_ack(ACK_RISE_MIN, ACK_RISE_MAX, "write KILLED_PIXELS before rst_n");
    apply_rst(8);
    held = cycle;
    while (cycle < held + 40) begin
      @(negedge clk);
      if (reg_ack !== 1'b1) fail("reg_ack fell during rst_n while reg_req stayed high");
    end
    reg_drop("write KILLED_PIXELS across rst_n");
    reg_check(ADDR_KILLED, 32'h0, "KILLED_PIXELS after rst_n during an acknowledged write");
    note("regs: acknowledged write held through rst_n");

    // hold an acknowledged read through rst_n
    reg_put(ADDR_CONTROL, 32'h0);
    reg_raise(1'b0, ADDR_CONTROL, 32'h0);
    reg_wait_ack(ACK_RISE_MIN, ACK_RISE_MAX, "read CONTROL before rst_n");
    if (reg_rdata !== 32'h0) fail($sformatf("regs: CONTROL reads %08h, 0 expected", reg_rdata));
    apply_rst(3);
    repeat (40) @(negedge clk);
    if (reg_ack !== 1'b1 || reg_rdata !== 32'h0)
      fail("regs: acknowledged read lost its acknowledge or data over rst_n");
    reg_drop("read CONTROL across rst_n");
    reg_check(ADDR_CONTROL, 32'h1, "CONTROL after rst_n");
    note("regs: acknowledged read held through rst_n");

    // A request raised with rst_n is served after the reset, on the reset
    // values, so the write survives and the read sees them.
    reg_put(ADDR_GROUPS, 32'h0000_0077);
    reg_raise(1'b1, ADDR_KILLED, 32'h5555_AAAA);
    rst_n = 1'b0;
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    reg_wait_ack(ACK_RISE_MIN, ACK_RISE_MAX + 4, "write KILLED_PIXELS raised with rst_n");
    reg_drop("write KILLED_PIXELS raised with rst_n");
    reg_check(ADDR_KILLED, 32'h5555_AAAA, "KILLED_PIXELS written across rst_n");
    reg_check(ADDR_GROUPS, 32'h0, "GROUPS after rst_n");

    reg_put(ADDR_CONTROL, 32'h0);
    reg_raise(1'b0, ADDR_CONTROL, 32'h0);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    reg_wait_ack(ACK_RISE_MIN, ACK_RISE_MAX + 4, "read CONTROL raised with rst_n");
    if (reg_rdata !== 32'h1)
      fail($sformatf("regs: read raised with rst_n returned %08h, reset value 1 expected", reg_rdata));
    reg_drop("read CONTROL raised with rst_n");
    note("regs: requests raised with rst_n served on reset values");

    // raise requests while rst_n is low and in the first cycle after it
    reg_put(ADDR_GROUPS, 32'h0000_0123);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (20) @(negedge clk);
    reg_raise(1'b0, ADDR_GROUPS, 32'h0);
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    reg_wait_ack(ACK_RISE_MIN, ACK_RISE_MAX + 12, "read GROUPS raised during rst_n");
    if (reg_rdata !== 32'h0)
      fail($sformatf("regs: read raised during rst_n returned %08h, 0 expected", reg_rdata));
    reg_drop("read GROUPS raised during rst_n");
    reg_put(ADDR_GROUPS, 32'h0000_0456);
    apply_rst(4);
    reg_access(1'b0, ADDR_GROUPS, 32'h0, value, ACK_RISE_MAX + 4);
    if (value !== 32'h0)
      fail($sformatf("regs: read in the first cycle after rst_n returned %08h, 0 expected", value));
    wait_ready_after_reset();
    note("regs: requests during and right after rst_n");

    // hold an acknowledged write through cfg_rst_n; it is served again
    reg_raise(1'b1, ADDR_GROUPS, 32'h0000_0ABC);
    reg_wait_ack(ACK_RISE_MIN, ACK_RISE_MAX, "write GROUPS before cfg_rst_n");
    cfg_rst_n = 1'b0;
    repeat (3) begin
      @(negedge cfg_clk);
      if (reg_ack !== 1'b0) fail("reg_ack not 0 while cfg_rst_n is low");
    end
    cfg_rst_n = 1'b1;
    reg_wait_ack(ACK_RISE_MIN, ACK_RISE_MAX, "write GROUPS held over cfg_rst_n");
    reg_drop("write GROUPS held over cfg_rst_n");
    reg_check(ADDR_GROUPS, 32'h0000_0ABC, "GROUPS written around cfg_rst_n");

    // reset the cfg_clk side before a held read is acknowledged
    reg_put(ADDR_KILLED, 32'h0BAD_F00D);
    reg_raise(1'b0, ADDR_KILLED, 32'h0);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    repeat (2) begin
      @(negedge cfg_clk);
      if (reg_ack !== 1'b0) fail("reg_ack not 0 while cfg_rst_n is low");
    end
    cfg_rst_n = 1'b1;
    reg_wait_ack(ACK_RISE_MIN, ACK_RISE_MAX, "read KILLED_PIXELS held over cfg_rst_n");
    if (reg_rdata !== 32'h0BAD_F00D)
      fail($sformatf("regs: held read over cfg_rst_n returned %08h", reg_rdata));
    reg_drop("read KILLED_PIXELS held over cfg_rst_n");

    // raise a request in the first cycle after cfg_rst_n
    apply_cfg_rst(2);
    reg_check(ADDR_KILLED, 32'h0BAD_F00D, "read in the first cycle after cfg_rst_n");
    note("regs: cfg_rst_n in the handshake");
  endtask

  // Hold attr_ready low until the first rewrite of a slot with groups still
  // queued has entered the setup stage, so that the queue is full of that
  // slot's groups while the write waits, then drive it at random.
  task automatic test_arith();
    int rewrite;
    longint start;
    logic [31:0] value;
    begin_case("arith");
    ready_mode = READY_LOW;
    rewrite = -1;
    for (int i = 0; i < record_count && rewrite < 0; i++)
      if (rec_op(i) == OP_SETUP && rec_dep(i) != NO_DEP) rewrite = i;
    if (rewrite < 0) fail("arith: the case rewrites no slot behind its groups");

    start = cycle;
    while (!accepted[rewrite]) begin
      @(negedge clk);
      last_progress = cycle;
      if (cycle > start + 3000)
        fail($sformatf("arith: rewrite %0d not taken with attr_ready low (%0d quads accepted)",
                       rewrite, quads_accepted));
    end
    repeat (200) begin
      @(negedge clk);
      last_progress = cycle;
    end

    // The drain holds up to three rows ahead of the port, which is the whole
    // first group at C = 3, so nine groups issue and 15 stay queued.
    reg_get(ADDR_STATUS, value);
    note($sformatf("arith: rewrite of slot %0d staged behind %0d accepted quads, STATUS %08h",
                   rec_slot(rewrite), quads_accepted, value));
    if (value[4:0] < 5'd15 || value[8] !== 1'b0 || rows_seen != 0)
      fail($sformatf("arith: STATUS %08h with attr_ready low, a full queue and a staged write expected",
                     value));
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    end_case(1'b1);
  endtask

  task automatic test_random();
    logic [31:0] count_before, value, count_after;
    begin_case("random");
    ready_mode = READY_RANDOM;
    ready_percent = 40 + random_below(55);
    extra_gap_percent = 20;
    note($sformatf("random: attr_ready %0d%%, extra gaps on 20%% of records", ready_percent));

    // Counter reads in traffic fall between the counts before and after
    // the access. KILLED_PIXELS grows when a component 0 row is buffered,
    // which is after its group is accepted and before the row is taken.
    while (!(setup_done && quad_done && rows_seen == row_count)) begin
      count_before = groups_seen;
      reg_get(ADDR_GROUPS, value);
      count_after = groups_seen;
      if (value < count_before || value > count_after)
        fail($sformatf("random: GROUPS read %0d while %0d to %0d groups had left", value,
                       count_before, count_after));
      count_before = kills_started;
      reg_get(ADDR_KILLED, value);
      count_after = kills_accepted;
      if (value < count_before || value > count_after)
        fail($sformatf("random: KILLED_PIXELS read %0d, between %0d and %0d expected", value,
                       count_before, count_after));
      reg_get(ADDR_STATUS, value);
      if (value[4:0] > 16) fail($sformatf("random: STATUS %08h", value));
      if (random_below(4) == 0) apply_cfg_rst(1 + random_below(3));
      repeat (random_below(200)) @(negedge clk);
      if (random_below(3) == 0) ready_percent = 10 + random_below(91);
    end
    end_case(1'b1);
  endtask

  // watchdog

  always @(negedge clk) begin
    if (cycle > cycle_limit)
      fail($sformatf("watchdog: %s still running after %0d clocks", test_name, cycle_limit));
    if (monitor_on && cycle > last_progress + stall_limit)
      fail($sformatf("watchdog: nothing moved for %0d clocks (case %s: %0d setups and %0d quads accepted, %0d of %0d rows, setup_ready %b quad_ready %b attr_valid %b)",
                     stall_limit, case_name, setups_accepted, quads_accepted, rows_seen,
                     row_count, setup_ready, quad_ready, attr_valid));
  end

  // main

  initial begin
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    setup_valid = 1'b0;
    quad_valid = 1'b0;
    setup_slot = '0;
    setup_row = '0;
    setup_data = '0;
    quad_x0 = '0;
    quad_y0 = '0;
    quad_x1 = '0;
    quad_y1 = '0;
    quad_cov0 = '0;
    quad_cov1 = '0;
    quad_slot = '0;
    attr_ready = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 1);
    cycle_limit = 200000;
    stall_limit = 5000;
    @(posedge clk);
    note($sformatf("test %s, seed %0d, clk %0.3f ns, cfg_clk %0.1f ns, %0d attribute pipelines",
                   test_name, seed, clk_period, CFG_PERIOD, ATTR_PIPES));

    if (test_name == "regs") test_regs();
    else begin
      power_on_reset();
      case (test_name)
        "workload":     test_workload();
        "mixed":        test_mixed();
        "sizes":        test_sizes();
        "backpressure": test_backpressure();
        "kill":         run_plain("kill", READY_RANDOM, 75);
        "edge":         run_plain("edge", READY_HIGH, 100);
        "reset":        test_reset();
        "minimum":      begin run_plain("minimum", READY_HIGH, 100); check_intervals(2, 1'b1); end
        "random":       test_random();
        "arith":        test_arith();
        default:        fail($sformatf("unknown test %s", test_name));
      endcase
    end

    note($sformatf("test %s done: %0d rows taken, %0d register accesses", test_name,
                   rows_taken_total, reg_accesses));
    $display("BENCH PASS");
    $finish;
  end

endmodule
