`timescale 1ns/1ps

// Self-checking bench of pdi_top. Hits come from the pools in tests/cases, whose beats the
// reference model computed, and every beat is matched to its hit by ray tag. The hit drivers,
// vertex monitors, L2 slave and AHB monitor run in always blocks; the run selected by +test
// posts hits to the drivers and drives the AHB master and the resets itself.
module pdi_tb;

  localparam int PORTS = 4;
  localparam int MEMORY_SIZE = 1024;
  localparam int DESCRIPTOR_SIZE = 128;
  localparam int HIT_SIZE = 4096;
  localparam int TAGS = 65536;

  // pools and descriptor sets of tests/gen_cases.py
  localparam int POOL_WORKLOAD = 1;
  localparam int POOL_LATENCY = 2;
  localparam int POOL_NORMALS = 3;
  localparam int POOL_RACE_OLD = 4;
  localparam int POOL_RACE_NEW = 5;
  localparam int POOL_ERRORS = 6;
  localparam int POOL_FILL = 7;
  localparam int POOL_VALUES = 8;
  localparam int POOL_SETS = 9;
  localparam int POOL_PRODUCTS = 10;
  localparam int POOL_RANGE = 11;
  localparam int POOL_RANGE_FLAGS = 12;
  localparam int POOLS = 13;
  localparam int SET_BASE = 0;
  localparam int SET_FP = 1;
  localparam int SET_RACE = 2;
  localparam int SET_BAD_WIDTH = 3;
  localparam int SET_VALUES = 4;
  localparam int SET_PRODUCTS = 5;
  localparam logic [7:0] RACE_MESH = 8'h42;

  // register map
  localparam logic [15:0] REG_ID = 16'h00;
  localparam logic [15:0] REG_CTRL = 16'h04;
  localparam logic [15:0] REG_ERR = 16'h08;
  localparam logic [15:0] REG_DESC_MESH = 16'h0C;
  localparam logic [15:0] REG_DESC_CMD = 16'h10;
  localparam logic [15:0] REG_STATUS = 16'h14;
  localparam logic [15:0] REG_DESC_STAGE = 16'h20;
  localparam logic [15:0] REG_CNT_HITS = 16'h40;
  localparam logic [15:0] REG_CNT_PRIMS = 16'h44;
  localparam logic [15:0] REG_CNT_MISSES = 16'h48;
  localparam logic [15:0] REG_CNT_ERRORS = 16'h4C;
  localparam logic [31:0] ID_VALUE = 32'h5044_4901;
  localparam logic [4:0] ERR_COMMIT_WIDTH = 5'h08;
  localparam logic [4:0] ERR_STRAY_FILL = 5'h10;

  // timing
  localparam real FAB_PERIOD = 2.5;
  localparam real FAB_PHASE = 0.37;
  localparam real SETTLE = 0.2;
  localparam real MIN_RESET = 40.0;
  localparam int CORE_GRACE = 5;
  localparam int AHB_WAIT_LIMIT = 64;

  // race rules
  localparam int RULE_EITHER = 0;
  localparam int RULE_OLD = 1;
  localparam int RULE_NEW = 2;

  // clocks

  real core_period = 1.0;
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.0;
    #(core_period / 2);
    forever begin
      core_clk = 1'b1;
      #(core_period / 2);
      core_clk = 1'b0;
      #(core_period / 2);
    end
  end

  initial begin
    #(FAB_PHASE);
    forever begin
      fab_clk = 1'b1;
      #(FAB_PERIOD / 2);
      fab_clk = 1'b0;
      #(FAB_PERIOD / 2);
    end
  end

  // design

  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;
  logic [3:0] hitp_valid = '0;
  logic [255:0] hitp_data = '0;
  logic [3:0] hitp_ready;
  logic [3:0] vtxp_valid;
  logic [7:0] vtxp_beat;
  logic [831:0] vtxp_data;
  logic l2_req_valid;
  logic l2_req_ready = 1'b0;
  logic [35:0] l2_req_addr;
  logic [1:0] l2_req_id;
  logic l2_rsp_valid_q = 1'b0;
  logic l2_rsp_doomed_q = 1'b0;
  logic l2_rsp_valid;
  logic [1:0] l2_rsp_id = '0;
  logic l2_rsp_beat = 1'b0;
  logic [255:0] l2_rsp_data = '0;
  logic ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = '0;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [9:0] scan_in = '0;
  logic [9:0] scan_out;

  // A beat of a request taken before a core reset is withdrawn as soon as the reset is
  // released, because the L2 never delivers such a response after the release.
  assign l2_rsp_valid = l2_rsp_valid_q && !(l2_rsp_doomed_q && core_rst_n);

  // single slave on the bus
  assign ahb_hready = ahb_hreadyout;

  pdi_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .hitp_valid    (hitp_valid),
    .hitp_data     (hitp_data),
    .hitp_ready    (hitp_ready),
    .vtxp_valid    (vtxp_valid),
    .vtxp_beat     (vtxp_beat),
    .vtxp_data     (vtxp_data),
    .l2_req_valid  (l2_req_valid),
    .l2_req_ready  (l2_req_ready),
    .l2_req_addr   (l2_req_addr),
    .l2_req_id     (l2_req_id),
    .l2_rsp_valid  (l2_rsp_valid),
    .l2_rsp_id     (l2_rsp_id),
    .l2_rsp_beat   (l2_rsp_beat),
    .l2_rsp_data   (l2_rsp_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // failures

  int failures = 0;
  int max_failures = 1;
  bit finished = 1'b0;
  string test_name = "";
  string first_failure = "";

  function automatic void finish_run();
    if (finished) return;
    finished = 1'b1;
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %s", test_name, first_failure);
    $finish;
  endfunction

  function automatic void fail(string message);
    if (finished) return;
    failures++;
    $display("[%t] CHECK FAILED %s", $realtime, message);
    if (first_failure == "") first_failure = message;
    if (failures >= max_failures) finish_run();
  endfunction

  // cycle counts and reset tracking

  longint core_cycle = 0;
  longint fab_cycle = 0;
  int core_reset_edges = 0;
  int fab_reset_edges = 0;
  bit core_reset_acted = 1'b0;
  bit fab_reset_acted = 1'b0;
  realtime core_assert_time = 0;
  realtime core_release_time = 0;
  realtime fab_assert_time = 0;
  realtime fab_release_time = 0;
  realtime fab_edge_time = 0;
  int ready_rise_edges = -1;
  int release_edges = 0;
  bit scan_step = 1'b0;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    if (!core_rst_n) begin
      core_reset_edges <= core_reset_edges + 1;
      if (core_reset_edges >= CORE_GRACE) core_reset_acted <= 1'b1;
      release_edges <= 0;
      ready_rise_edges <= -1;
    end else begin
      core_reset_edges <= 0;
      release_edges <= release_edges + 1;
      if (ready_rise_edges < 0 && hitp_ready === 4'hF) ready_rise_edges <= release_edges + 1;
    end
  end

  always @(posedge fab_clk) begin
    fab_cycle <= fab_cycle + 1;
    fab_edge_time = $realtime;
    if (!fab_rst_n) begin
      fab_reset_edges <= fab_reset_edges + 1;
      if (fab_reset_edges > 0) fab_reset_acted <= 1'b1;
    end else begin
      fab_reset_edges <= 0;
    end
  end

  always @(negedge core_rst_n) core_assert_time = $realtime;
  always @(negedge fab_rst_n) fab_assert_time = $realtime;
  always @(posedge fab_rst_n) fab_release_time = $realtime;

  // test data

  logic [547:0] memory_file [MEMORY_SIZE];
  logic [271:0] descriptor_file [DESCRIPTOR_SIZE];
  logic [735:0] hit_file [HIT_SIZE];
  logic [511:0] l2_memory [logic [35:0]];
  logic [255:0] table_model [int];
  int pool_first [POOLS];
  int pool_count [POOLS];
  int descriptor_count = 0;

  task automatic load_cases();
    for (int n = 0; n < MEMORY_SIZE; n++) memory_file[n] = '0;
    for (int n = 0; n < DESCRIPTOR_SIZE; n++) descriptor_file[n] = '0;
    for (int n = 0; n < HIT_SIZE; n++) hit_file[n] = '0;
    for (int n = 0; n < POOLS; n++) begin
      pool_first[n] = 0;
      pool_count[n] = 0;
    end
    $readmemh("tests/cases/memory.hex", memory_file);
    $readmemh("tests/cases/descriptors.hex", descriptor_file);
    $readmemh("tests/cases/hits.hex", hit_file);

    for (int n = 0; n < MEMORY_SIZE; n++)
      if (memory_file[n][547:512] != '0) l2_memory[memory_file[n][547:512]] = memory_file[n][511:0];
    for (int n = 0; n < DESCRIPTOR_SIZE; n++)
      if (descriptor_file[n] != '0) descriptor_count = n + 1;
    for (int n = 0; n < HIT_SIZE; n++) begin
      int pool = int'(hit_file[n][699:692]);
      if (pool == 0 || pool >= POOLS) break;
      if (pool_count[pool] == 0) pool_first[pool] = n;
      else if (pool_first[pool] + pool_count[pool] != n) fail($sformatf("pool %0d of tests/cases/hits.hex is split", pool));
      pool_count[pool]++;
    end
    for (int pool = 1; pool < POOLS; pool++)
      if (pool_count[pool] == 0) fail($sformatf("tests/cases/hits.hex has no pool %0d", pool));
  endtask

  function automatic logic [63:0] entry_hit(int entry);
    return hit_file[entry][687:624];
  endfunction

  function automatic logic [207:0] entry_beat(int entry, int beat);
    return hit_file[entry][208 * beat +: 208];
  endfunction

  function automatic logic [2:0] entry_errors(int entry);
    return hit_file[entry][690:688];
  endfunction

  function automatic logic [35:0] entry_vertex(int entry);
    return hit_file[entry][735:700];
  endfunction

  function automatic logic [35:0] entry_block(int entry);
    return hit_file[entry][659:624];
  endfunction

  function automatic int entry_of(int pool, int n);
    return pool_first[pool] + n % pool_count[pool];
  endfunction

  // the skip-th entry of a pool whose hit goes through the given index and vertex slices
  function automatic int find_entry(int pool, int index_slice, int vertex_slice, int skip);
    int found = 0;
    for (int n = 0; n < pool_count[pool]; n++) begin
      int entry = pool_first[pool] + n;
      if (entry_block(entry)[1:0] == index_slice[1:0] && entry_vertex(entry)[1:0] == vertex_slice[1:0]) begin
        if (found == skip) return entry;
        found++;
      end
    end
    fail($sformatf("pool %0d has no hit from index slice %0d to vertex slice %0d", pool, index_slice, vertex_slice));
    return pool_first[pool];
  endfunction

  // scoreboard

  bit tag_busy [TAGS];
  int tag_entry [TAGS];
  int tag_partner [TAGS];
  int tag_rule [TAGS];
  int tag_port [TAGS];
  longint tag_cycle [TAGS];
  realtime tag_time [TAGS];
  logic [15:0] next_tag = 16'd1;
  int outstanding = 0;
  int port_outstanding [PORTS];
  int block_users [logic [35:0]];

  longint hits_accepted = 0;
  longint prims_returned = 0;
  longint prims_total = 0;
  longint errors_returned = 0;
  longint l2_taken = 0;
  logic [4:0] err_model = '0;
  int rule_count [3];

  bit latency_enable = 1'b0;
  int latency_min = 1 << 30;
  int latency_max = 0;
  int latency_last [PORTS];
  int watch_entry = -1;
  int watch_latency = -1;

  bit race_in_flight = 1'b0;
  bit race_stable_new = 1'b0;
  realtime race_command_time = -1.0;

  initial begin
    for (int n = 0; n < TAGS; n++) begin
      tag_busy[n] = 1'b0;
      tag_entry[n] = 0;
      tag_partner[n] = -1;
      tag_rule[n] = RULE_EITHER;
      tag_port[n] = 0;
      tag_cycle[n] = 0;
      tag_time[n] = 0;
    end
    for (int p = 0; p < PORTS; p++) begin
      port_outstanding[p] = 0;
      latency_last[p] = 0;
    end
    for (int n = 0; n < 3; n++) rule_count[n] = 0;
  end

  function automatic void use_block(logic [35:0] block, int change);
    if (!block_users.exists(block)) block_users[block] = 0;
    block_users[block] += change;
  endfunction

  function automatic logic [15:0] allocate_tag();
    logic [15:0] tag;
    do begin
      tag = next_tag;
      next_tag = next_tag + 16'd1;
    end while (tag_busy[tag]);
    return tag;
  endfunction

  function automatic void accept_hit(int port, int entry, logic [63:0] hit);
    logic [15:0] tag = hit[63:48];
    if (tag_busy[tag]) fail($sformatf("ray tag %h accepted twice", tag));
    tag_busy[tag] = 1'b1;
    tag_entry[tag] = entry;
    tag_port[tag] = port;
    tag_cycle[tag] = core_cycle;
    tag_time[tag] = $realtime;
    tag_partner[tag] = -1;
    if (int'(hit_file[entry][699:692]) == POOL_RACE_OLD) begin
      tag_partner[tag] = entry - pool_first[POOL_RACE_OLD] + pool_first[POOL_RACE_NEW];
      if (race_in_flight) tag_rule[tag] = RULE_EITHER;
      else tag_rule[tag] = race_stable_new ? RULE_NEW : RULE_OLD;
    end
    outstanding++;
    port_outstanding[port]++;
    hits_accepted++;
    use_block(hit[35:0], 1);
    use_block(entry_vertex(entry), 1);
  endfunction

  function automatic void retire_hit(logic [15:0] tag);
    tag_busy[tag] = 1'b0;
    outstanding--;
    port_outstanding[tag_port[tag]]--;
    use_block(entry_block(tag_entry[tag]), -1);
    use_block(entry_vertex(tag_entry[tag]), -1);
  endfunction

  function automatic void complete_hit(logic [15:0] tag);
    logic [2:0] errors = entry_errors(tag_entry[tag]);
    retire_hit(tag);
    prims_returned++;
    prims_total++;
    if (errors != 0) begin
      errors_returned++;
      err_model |= {2'b00, errors};
    end
  endfunction

  // Hits accepted before the release of a core reset are dropped by it, so their tags are
  // retired unanswered and a later beat with one of them is an error.
  always @(posedge core_rst_n) begin
    for (int n = 0; n < TAGS; n++) if (tag_busy[n]) retire_hit(16'(n));
    core_release_time = $realtime;
    hits_accepted = 0;
    prims_returned = 0;
    errors_returned = 0;
    l2_taken = 0;
    err_model = '0;
  end

  // hit drivers

  int port_queue [PORTS][$];
  int port_gap [PORTS];
  int presented [PORTS];
  bit driver_enable = 1'b0;

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      port_gap[p] = 0;
      presented[p] = 0;
    end
  end

  always @(posedge core_clk) begin
    for (int p = 0; p < PORTS; p++) begin
      automatic bit taken = hitp_valid[p] && hitp_ready[p] === 1'b1;
      if (taken) accept_hit(p, presented[p], hitp_data[64 * p +: 64]);
      if (!core_rst_n) begin
        hitp_valid[p] <= 1'b0;
      end else if (!hitp_valid[p] || taken) begin
        if (driver_enable && port_queue[p].size() > 0 && $urandom_range(99) >= port_gap[p]) begin
          logic [63:0] hit;
          presented[p] = port_queue[p].pop_front();
          hit = entry_hit(presented[p]);
          hit[63:48] = allocate_tag();
          hitp_data[64 * p +: 64] <= hit;
          hitp_valid[p] <= 1'b1;
        end else begin
          hitp_valid[p] <= 1'b0;
        end
      end
    end
  end

  // vertex monitors

  int beat_next [PORTS];
  logic [15:0] beat_tag [PORTS];
  int beat_entry [PORTS];

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      beat_next[p] = 0;
      beat_tag[p] = '0;
      beat_entry[p] = 0;
    end
  end

  function automatic void check_beat(int p, logic [1:0] beat, logic [207:0] data);
    logic [15:0] tag = data[207:192];
    logic [207:0] expected;

    if (beat_next[p] == 0) begin
      int rule;
      if (beat !== 2'd0) begin
        fail($sformatf("port %0d: beat %0d (ray tag %h) without a beat 0 before it", p, beat, tag));
        return;
      end
      if (!tag_busy[tag]) begin
        fail($sformatf("port %0d: beat 0 with ray tag %h, which no outstanding hit carries", p, tag));
        return;
      end
      if (tag_port[tag] != p) begin
        fail($sformatf("ray tag %h accepted on port %0d returned on port %0d", tag, tag_port[tag], p));
        return;
      end
      beat_tag[p] = tag;
      beat_entry[p] = tag_entry[tag];
      latency_last[p] = int'(core_cycle - tag_cycle[tag]);
      if (tag_entry[tag] == watch_entry) watch_latency = latency_last[p];
      if (latency_enable) begin
        if (latency_last[p] < latency_min) latency_min = latency_last[p];
        if (latency_last[p] > latency_max) latency_max = latency_last[p];
      end

      // a hit accepted before a commit began may see it; one accepted after it ended must
      if (tag_partner[tag] >= 0) begin
        rule = (race_command_time > tag_time[tag]) ? RULE_EITHER : tag_rule[tag];
        rule_count[rule]++;
        if (rule == RULE_NEW || (rule == RULE_EITHER && data[191:0] === entry_beat(tag_partner[tag], 0)[191:0]))
          beat_entry[p] = tag_partner[tag];
      end
    end else begin
      if (beat !== beat_next[p][1:0]) begin
        fail($sformatf("port %0d: beat %0d where beat %0d of ray tag %h was due", p, beat, beat_next[p], beat_tag[p]));
        return;
      end
      if (tag !== beat_tag[p]) begin
        fail($sformatf("port %0d: beat %0d carries ray tag %h inside the beats of ray tag %h", p, beat, tag, beat_tag[p]));
        return;
      end
    end

    expected = {beat_tag[p], entry_beat(beat_entry[p], int'(beat))[191:0]};
    if (data !== expected)
      fail($sformatf("port %0d ray tag %h beat %0d (hit %h, case %0d): expected %h, got %h",
                     p, tag, beat, entry_hit(tag_entry[tag]), beat_entry[p], expected, data));
    beat_next[p] = (beat_next[p] + 1) % 3;
    if (beat_next[p] == 0) complete_hit(tag);
  endfunction

  always @(posedge core_clk) begin
    if (core_reset_acted && !finished && !scan_step) begin
      for (int p = 0; p < PORTS; p++) begin
        if (vtxp_valid[p] === 1'b1) begin
          if (core_reset_edges > CORE_GRACE) fail($sformatf("port %0d: vtxp_valid during core reset", p));
          else check_beat(p, vtxp_beat[2 * p +: 2], vtxp_data[208 * p +: 208]);
        end else if (vtxp_valid[p] === 1'b0) begin
          if (beat_next[p] != 0 && core_reset_edges == 0)
            fail($sformatf("port %0d: beat %0d of ray tag %h not in the cycle after beat %0d", p, beat_next[p], beat_tag[p], beat_next[p] - 1));
          beat_next[p] = 0;
        end else begin
          fail($sformatf("port %0d: vtxp_valid unknown", p));
        end
      end
      if (core_reset_edges > CORE_GRACE && hitp_ready !== 4'h0) fail($sformatf("hitp_ready %b during core reset", hitp_ready));
      if (core_reset_edges == 0 && (^hitp_ready === 1'bx)) fail("hitp_ready unknown");
      if (fab_reset_acted && scan_out !== '0) fail($sformatf("scan_out %h in function", scan_out));
    end
  end

  // L2 slave

  int l2_ready_percent = 100;
  int l2_response_percent = 100;
  int l2_delay_max = 6;
  int l2_gap_max = 3;
  logic [35:0] l2_pending_addr [4];
  logic [1:0] l2_pending_beats [4];
  bit l2_pending_doomed [4];
  int l2_pending_wait [4];
  bit l2_hold_enable = 1'b0;
  bit l2_hold_partial = 1'b0;
  logic [35:0] l2_hold_addr = '0;
  int l2_request_count [logic [35:0]];
  bit l2_waiting = 1'b0;
  logic [37:0] l2_waiting_request = '0;
  bit stray_request = 1'b0;
  int stray_stage = 0;
  int stray_id = 0;
  int stray_beat = 0;
  logic [255:0] stray_data = '0;

  initial begin
    for (int id = 0; id < 4; id++) begin
      l2_pending_addr[id] = '0;
      l2_pending_beats[id] = '0;
      l2_pending_doomed[id] = 1'b0;
      l2_pending_wait[id] = 0;
    end
  end

  function automatic int request_count(logic [35:0] block);
    return l2_request_count.exists(block) ? l2_request_count[block] : 0;
  endfunction

  function automatic bit l2_held(int id);
    return l2_hold_enable && l2_pending_addr[id] == l2_hold_addr && (!l2_hold_partial || l2_pending_beats[id] != 2'b11);
  endfunction

  function automatic void take_request(logic [1:0] id, logic [35:0] block);
    if (id != block[1:0])
      fail($sformatf("L2 request with ID %0d for block %h, which slice %0d owns", id, block, block[1:0]));
    if (l2_pending_beats[id] != 0 && !l2_pending_doomed[id])
      fail($sformatf("L2 request for block %h with ID %0d while block %h is outstanding on it", block, id, l2_pending_addr[id]));
    if (!l2_memory.exists(block))
      fail($sformatf("L2 request for block %h, which no test case holds", block));
    else if (!block_users.exists(block) || block_users[block] <= 0)
      fail($sformatf("L2 request for block %h, which no outstanding hit names", block));
    l2_pending_addr[id] = block;
    l2_pending_beats[id] = 2'b11;
    l2_pending_doomed[id] = !core_rst_n;
    l2_pending_wait[id] = $urandom_range(l2_delay_max);
    l2_taken++;
    l2_request_count[block] = request_count(block) + 1;
  endfunction

  always @(posedge core_clk) begin
    automatic bit stray_now = 1'b0;

    // drop what a core reset caught, once it is released
    for (int id = 0; id < 4; id++) begin
      if (!core_rst_n && l2_pending_beats[id] != 0) l2_pending_doomed[id] = 1'b1;
      if (core_rst_n && l2_pending_doomed[id]) begin
        l2_pending_beats[id] = '0;
        l2_pending_doomed[id] = 1'b0;
      end
    end

    // requests
    if (core_reset_acted && !finished && !scan_step) begin
      if (l2_req_valid !== 1'b0 && l2_req_valid !== 1'b1) fail("l2_req_valid unknown");
      if (core_reset_edges > CORE_GRACE && l2_req_valid !== 1'b0) fail("l2_req_valid during core reset");
      if (l2_waiting && core_rst_n && core_reset_edges == 0 && !(l2_req_valid === 1'b1 && {l2_req_id, l2_req_addr} === l2_waiting_request))
        fail($sformatf("L2 request %h withdrawn or changed before it was taken", l2_waiting_request));
      if (l2_req_valid === 1'b1 && l2_req_ready) take_request(l2_req_id, l2_req_addr);
    end
    l2_waiting = core_rst_n && l2_req_valid === 1'b1 && !l2_req_ready;
    l2_waiting_request = {l2_req_id, l2_req_addr};

    // A stray beat goes out one cycle after the ready is pulled low, so that no request for
    // its ID can have been taken before it arrives.
    if (stray_request && stray_stage == 0) begin
      stray_stage = 1;
    end else if (stray_stage == 1) begin
      if (l2_pending_beats[stray_id] != 0) fail("bench: stray response for an ID with a request outstanding");
      stray_now = 1'b1;
      stray_stage = 0;
      stray_request = 1'b0;
    end
    l2_req_ready <= core_rst_n && !stray_request && $urandom_range(99) < l2_ready_percent;

    // responses
    l2_rsp_valid_q <= 1'b0;
    l2_rsp_doomed_q <= 1'b0;
    if (stray_now) begin
      l2_rsp_valid_q <= 1'b1;
      l2_rsp_id <= 2'(stray_id);
      l2_rsp_beat <= 1'(stray_beat);
      l2_rsp_data <= stray_data;
    end else begin
      automatic int pick = -1;
      automatic int start = $urandom_range(3);
      for (int k = 0; k < 4; k++) begin
        automatic int id = (start + k) % 4;
        if (pick < 0 && l2_pending_beats[id] != 0 && l2_pending_wait[id] == 0 && !l2_held(id)) pick = id;
      end
      if (pick >= 0 && $urandom_range(99) < l2_response_percent) begin
        automatic int beat = (l2_pending_beats[pick] == 2'b11) ? $urandom_range(1) : (l2_pending_beats[pick][1] ? 1 : 0);
        l2_rsp_valid_q <= 1'b1;
        l2_rsp_doomed_q <= l2_pending_doomed[pick] || !core_rst_n;
        l2_rsp_id <= 2'(pick);
        l2_rsp_beat <= 1'(beat);
        l2_rsp_data <= l2_memory[l2_pending_addr[pick]][256 * beat +: 256];
        l2_pending_beats[pick][beat] = 1'b0;
        l2_pending_wait[pick] = $urandom_range(l2_gap_max);
      end else begin
        l2_rsp_data <= {8{$urandom()}};
      end
      for (int id = 0; id < 4; id++) if (l2_pending_wait[id] > 0) l2_pending_wait[id]--;
    end
  end

  task automatic inject_stray(int id, int beat, logic [255:0] data);
    stray_id = id;
    stray_beat = beat;
    stray_data = data;
    stray_request = 1'b1;
    wait (!stray_request);
    core_wait(2);
    err_model |= ERR_STRAY_FILL;
  endtask

  function automatic bit fill_half_done(logic [35:0] block);
    int id = int'(block[1:0]);
    return l2_pending_addr[id] == block && l2_pending_beats[id] != 2'b11 && l2_pending_beats[id] != 2'b00;
  endfunction

  // AHB monitor

  bit ahb_data_phase = 1'b0;
  bit ahb_error_first = 1'b0;

  // The slave is reset at the first edge after fab_rst_n falls, so from the edge after that
  // on its outputs must be idle. It leaves reset at the first edge after the release, where
  // it may already take a transfer.
  always @(posedge fab_clk) begin
    if (fab_reset_acted && !finished && !scan_step) begin
      if (fab_reset_edges > 0) begin
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
          fail($sformatf("AHB: hreadyout %b hresp %b during fabric reset", ahb_hreadyout, ahb_hresp));
        ahb_data_phase = 1'b0;
        ahb_error_first = 1'b0;
      end else begin
        if (ahb_data_phase) begin
          if (ahb_hreadyout === 1'b0) begin
            if (ahb_hresp === 1'b1) ahb_error_first = 1'b1;
            else if (ahb_error_first) fail("AHB: first ERROR cycle followed by a wait state with OKAY");
          end else if (ahb_hreadyout === 1'b1) begin
            if (ahb_hresp === 1'b1 && !ahb_error_first) fail("AHB: ERROR response without its first cycle");
            if (ahb_hresp === 1'b0 && ahb_error_first) fail("AHB: first ERROR cycle not followed by the second");
            if (ahb_hresp !== 1'b0 && ahb_hresp !== 1'b1) fail("AHB: hresp unknown");
            ahb_data_phase = 1'b0;
            ahb_error_first = 1'b0;
          end else begin
            fail("AHB: hreadyout unknown");
          end
        end else if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
          fail($sformatf("AHB: hreadyout %b hresp %b with no transfer in its data phase", ahb_hreadyout, ahb_hresp));
        end
      end
      if (fab_rst_n && !ahb_data_phase && ahb_hsel && ahb_htrans[1] && ahb_hready === 1'b1) ahb_data_phase = 1'b1;
    end
  end

  // AHB master

  realtime ahb_address_time = 0;
  realtime ahb_done_time = 0;
  int ahb_waits = 0;

  task automatic fab_step();
    @(posedge fab_clk);
    #(SETTLE);
  endtask

  task automatic fab_wait(int cycles);
    repeat (cycles) @(posedge fab_clk);
    #(SETTLE);
  endtask

  task automatic core_wait(int cycles);
    repeat (cycles) @(posedge core_clk);
    #(SETTLE);
  endtask

  // Inputs change SETTLE after an edge and outputs are read there too; with zero delays these
  // are the values that the next edge samples.
  task automatic ahb_transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error,
                              input logic [2:0] size = 3'd2, input logic [1:0] trans = 2'b10);
    realtime since_edge = $realtime - fab_edge_time;
    if (since_edge < SETTLE - 0.01 || since_edge > SETTLE + 0.01) fab_step();

    // address phase
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = trans;
    ahb_hwrite = write;
    ahb_hsize = size;
    while (ahb_hready !== 1'b1) fab_step();
    fab_step();
    ahb_address_time = fab_edge_time;

    // data phase
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_haddr = 16'($urandom());
    ahb_hsize = 3'd0;
    ahb_hwdata = write ? wdata : $urandom();
    ahb_waits = 0;
    while (ahb_hready !== 1'b1 && ahb_waits <= AHB_WAIT_LIMIT) begin
      fab_step();
      ahb_waits++;
    end
    if (ahb_waits > AHB_WAIT_LIMIT) fail($sformatf("AHB transfer to %h not answered in %0d cycles", address, AHB_WAIT_LIMIT));
    rdata = ahb_hrdata;
    error = ahb_hresp === 1'b1;
    fab_step();
    ahb_done_time = fab_edge_time;
  endtask

  function automatic string reg_name(logic [15:0] address);
    case (address)
      REG_ID: return "ID";
      REG_CTRL: return "CTRL";
      REG_ERR: return "ERR";
      REG_DESC_MESH: return "DESC_MESH";
      REG_DESC_CMD: return "DESC_CMD";
      REG_STATUS: return "STATUS";
      REG_CNT_HITS: return "CNT_HITS";
      REG_CNT_PRIMS: return "CNT_PRIMS";
      REG_CNT_MISSES: return "CNT_MISSES";
      REG_CNT_ERRORS: return "CNT_ERRORS";
      default: begin
        if (address >= REG_DESC_STAGE && address < REG_DESC_STAGE + 32) return $sformatf("DESC_STAGE%0d", (address - REG_DESC_STAGE) / 4);
        return $sformatf("%h", address);
      end
    endcase
  endfunction

  task automatic reg_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit error;
    ahb_transfer(1'b1, address, data, unused, error);
    if (error) fail($sformatf("AHB write of %h to %s got ERROR", data, reg_name(address)));
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] data);
    bit error;
    ahb_transfer(1'b0, address, '0, data, error);
    if (error) fail($sformatf("AHB read of %s got ERROR", reg_name(address)));
  endtask

  task automatic reg_expect(logic [15:0] address, logic [31:0] expected, logic [31:0] mask = '1);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s reads %h, expected %h", reg_name(address), data & mask, expected & mask));
  endtask

  task automatic commit_descriptor(logic [7:0] mesh, logic [255:0] descriptor);
    for (int w = 0; w < 8; w++) reg_write(REG_DESC_STAGE + 16'(4 * w), descriptor[32 * w +: 32]);
    reg_write(REG_DESC_MESH, {24'h0, mesh});
    reg_write(REG_DESC_CMD, 32'd1);
    table_model[int'(mesh)] = descriptor;
    if (descriptor[196:192] < 5'd8 || descriptor[196:192] > 5'd16) err_model |= ERR_COMMIT_WIDTH;
  endtask

  task automatic commit_set(int set_number);
    for (int n = 0; n < descriptor_count; n++)
      if (int'(descriptor_file[n][271:264]) == set_number)
        commit_descriptor(descriptor_file[n][263:256], descriptor_file[n][255:0]);
  endtask

  function automatic logic [255:0] set_descriptor(int set_number, logic [7:0] mesh);
    for (int n = 0; n < descriptor_count; n++)
      if (int'(descriptor_file[n][271:264]) == set_number && descriptor_file[n][263:256] == mesh)
        return descriptor_file[n][255:0];
    fail($sformatf("descriptor set %0d has no mesh %h", set_number, mesh));
    return '0;
  endfunction

  task automatic load_descriptor(logic [7:0] mesh, output logic [255:0] descriptor);
    reg_write(REG_DESC_MESH, {24'h0, mesh});
    reg_write(REG_DESC_CMD, 32'd2);
    for (int w = 0; w < 8; w++) begin
      logic [31:0] word;
      reg_read(REG_DESC_STAGE + 16'(4 * w), word);
      descriptor[32 * w +: 32] = word;
    end
  endtask

  task automatic check_descriptor(logic [7:0] mesh);
    logic [255:0] descriptor;
    if (!table_model.exists(int'(mesh))) fail($sformatf("descriptor table entry %h was never committed", mesh));
    load_descriptor(mesh, descriptor);
    if (descriptor !== table_model[int'(mesh)])
      fail($sformatf("descriptor table entry %h holds %h, expected %h", mesh, descriptor, table_model[int'(mesh)]));
  endtask

  // the n-th committed entry, in the order of the table's addresses
  function automatic logic [7:0] committed_mesh(int n);
    int found = 0;
    foreach (table_model[mesh]) begin
      if (found == n % table_model.num()) return 8'(mesh);
      found++;
    end
    return 8'h00;
  endfunction

  task automatic check_counters();
    reg_expect(REG_CNT_HITS, 32'(hits_accepted));
    reg_expect(REG_CNT_PRIMS, 32'(prims_returned));
    reg_expect(REG_CNT_MISSES, 32'(l2_taken));
    reg_expect(REG_CNT_ERRORS, 32'(errors_returned));
  endtask

  task automatic clear_counters();
    reg_write(REG_CTRL, 32'h2);
    hits_accepted = 0;
    prims_returned = 0;
    errors_returned = 0;
    l2_taken = 0;
    check_counters();
  endtask

  // sequences

  task automatic issue(int port, int entry);
    port_queue[port].push_back(entry);
  endtask

  task automatic issue_pool(int pool, int rounds = 1);
    for (int r = 0; r < rounds; r++)
      for (int n = 0; n < pool_count[pool]; n++) issue((n + r) % PORTS, pool_first[pool] + n);
  endtask

  function automatic bit traffic_pending();
    if (outstanding != 0 || hitp_valid != '0) return 1'b1;
    for (int p = 0; p < PORTS; p++) if (port_queue[p].size() != 0) return 1'b1;
    return 1'b0;
  endfunction

  task automatic drain(int limit = 20000);
    int waited = 0;
    while (traffic_pending() && waited < limit && !finished) begin
      core_wait(1);
      waited++;
    end
    if (traffic_pending()) begin
      int shown = 0;
      for (int n = 0; n < TAGS && shown < 4; n++) begin
        if (tag_busy[n]) begin
          $display("  outstanding: ray tag %h on port %0d, hit %h, accepted in cycle %0d",
                   n[15:0], tag_port[n], entry_hit(tag_entry[n]), tag_cycle[n]);
          shown++;
        end
      end
      fail($sformatf("%0d hits outstanding and %0d queued after %0d cycles", outstanding,
                     port_queue[0].size() + port_queue[1].size() + port_queue[2].size() + port_queue[3].size(), limit));
    end
    core_wait(4);
  endtask

  task automatic wait_for_request(logic [35:0] block, int count, int limit = 2000);
    int waited = 0;
    while (request_count(block) < count && waited < limit) begin
      core_wait(1);
      waited++;
    end
    if (request_count(block) < count) fail($sformatf("no L2 request for block %h within %0d cycles", block, limit));
  endtask

  task automatic wait_for_half_fill(logic [35:0] block, int limit = 2000);
    int waited = 0;
    while (!fill_half_done(block) && waited < limit) begin
      core_wait(1);
      waited++;
    end
    if (!fill_half_done(block)) fail($sformatf("fill of block %h not half done within %0d cycles", block, limit));
  endtask

  task automatic expect_requests(logic [35:0] block, int count, string what);
    if (request_count(block) != count)
      fail($sformatf("%s: block %h requested %0d times from L2, expected %0d", what, block, request_count(block), count));
  endtask

  task automatic clear_request_counts();
    l2_request_count.delete();
  endtask

  task automatic wait_ready(int limit = 40);
    int waited = 0;
    while (hitp_ready !== 4'hF && waited < limit) begin
      core_wait(1);
      waited++;
    end
    if (hitp_ready !== 4'hF) fail($sformatf("hitp_ready %b %0d cycles after the core reset", hitp_ready, limit));
  endtask

  // Asserts a reset SETTLE after an edge of its clock plus the given offset, so that no edge of
  // either clock coincides with it.
  task automatic core_reset(real length);
    for (int p = 0; p < PORTS; p++) port_queue[p].delete();
    core_rst_n = 1'b0;
    #(length);
    core_rst_n = 1'b1;
  endtask

  task automatic fab_reset(real length);
    fab_rst_n = 1'b0;
    #(length);
    fab_rst_n = 1'b1;
  endtask

  // edges of fab_clk after the time from, up to and including the time to
  function automatic int fab_edges_between(realtime from, realtime to);
    return int'($floor((to - FAB_PHASE) / FAB_PERIOD + 1.0e-6)) - int'($floor((from - FAB_PHASE) / FAB_PERIOD + 1.0e-6));
  endfunction

  function automatic void expect_first_cycle(string what);
    int edges = fab_edges_between(fab_release_time, ahb_address_time);
    if (edges != 1) fail($sformatf("bench: %s ended its address phase at edge %0d after the fabric release, not at the first", what, edges));
  endfunction

  // A run that follows another in the same simulation finds both resets released.
  bit started = 1'b0;

  task automatic start_run(real length = 100.0);
    if (started) return;
    started = 1'b1;
    #(length);
    fab_rst_n = 1'b1;
    #(3.1);
    core_rst_n = 1'b1;
    driver_enable = 1'b1;
    core_wait(1);
    wait_ready();
    fab_wait(4);
    reg_expect(REG_ID, ID_VALUE);
  endtask

  task automatic warm(int pool);
    issue_pool(pool);
    drain();
  endtask

  task automatic finish_traffic();
    drain();
    check_counters();
    reg_expect(REG_ERR, {27'h0, err_model});
  endtask

  // run: workload

  // Every hit is drawn at random from the whole pool, so the index and vertex slices of
  // successive hits are independent. Each of the 16 pairs of slices holds 16 of its 256 entries.
  // Over 30,000 cycles what is in flight at the two ends of the window moves the figure by
  // less than 0.1%. The descriptor port allows at most one primitive a cycle, so a design that
  // never lets it idle gives 29,993 to 30,003 in the window, and the figure is rounded to the
  // nearest primitive per 1000 cycles rather than truncated.
  localparam int WORKLOAD_HITS = 8000;
  localparam int WORKLOAD_WARMUP = 400;
  localparam int WORKLOAD_WINDOW = 30000;

  task automatic run_workload();
    longint first_prims;
    longint first_cycle;
    longint requests;
    int figure;

    start_run();
    commit_set(SET_BASE);

    // every block once, so all are resident
    l2_ready_percent = 70;
    warm(POOL_WORKLOAD);
    foreach (l2_request_count[block]) expect_requests(block, 1, "warm-up");
    if (l2_request_count.num() != 32) fail($sformatf("warm-up requested %0d blocks, expected 32", l2_request_count.num()));
    clear_counters();

    // all four ports busy, random slices
    requests = l2_taken;
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < WORKLOAD_HITS; k++) issue(p, pool_first[POOL_WORKLOAD] + $urandom_range(pool_count[POOL_WORKLOAD] - 1));
    core_wait(WORKLOAD_WARMUP);
    first_prims = prims_total;
    first_cycle = core_cycle;
    core_wait(WORKLOAD_WINDOW);
    for (int p = 0; p < PORTS; p++)
      if (port_queue[p].size() == 0) fail($sformatf("port %0d ran dry inside the measurement window", p));
    figure = int'(((prims_total - first_prims) * 1000 + (core_cycle - first_cycle) / 2) / (core_cycle - first_cycle));
    $display("workload: %0d primitives in %0d cycles", prims_total - first_prims, core_cycle - first_cycle);
    $display("FIGURE prims_per_kcycle %0d", figure);

    finish_traffic();
    if (l2_taken != requests) fail($sformatf("%0d L2 requests while every block was resident", l2_taken - requests));
  endtask

  // run: latency

  task automatic run_latency();
    int lowest = 1 << 30;
    int highest = 0;

    start_run();
    commit_set(SET_BASE);
    warm(POOL_LATENCY);
    clear_request_counts();

    // one hit at a time, both blocks resident
    for (int p = 0; p < PORTS; p++) begin
      string line = "";
      for (int i = 0; i < 4; i++) begin
        for (int v = 0; v < 4; v++) begin
          issue(p, find_entry(POOL_LATENCY, i, v, 0));
          drain();
          core_wait(6);
          line = {line, $sformatf(" %0d", latency_last[p])};
          if (latency_last[p] < lowest) lowest = latency_last[p];
          if (latency_last[p] > highest) highest = latency_last[p];
        end
      end
      $display("latency port %0d, index slice 0-3 by vertex slice 0-3:%s", p, line);
    end
    if (l2_request_count.num() != 0) fail("L2 requests while every block was resident");
    $display("FIGURE latency_max_cycles %0d", highest);
    $display("FIGURE latency_spread_cycles %0d", highest - lowest);
    finish_traffic();
  endtask

  // run: xbar

  localparam int XBAR_SLACK = 12;
  localparam int STARVE_STREAM = 300;
  localparam int STARVE_LIMIT = 60;

  task automatic run_xbar();
    int solo;
    int busy_at_end;

    start_run();
    commit_set(SET_BASE);
    warm(POOL_WORKLOAD);

    // back-to-back hits from one port, each to another vertex slice
    for (int k = 0; k < 64; k++) issue(0, find_entry(POOL_WORKLOAD, (k / 4) % 4, k % 4, k / 16));
    drain();
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < 48; k++) issue(p, find_entry(POOL_WORKLOAD, (k / 4 + p) % 4, (k + p) % 4, (k / 16 + p) % 2));
    drain();

    // the latency of port 1 alone, from index slices 0 and 3 to vertex slices 0 and 3
    issue(1, find_entry(POOL_WORKLOAD, 0, 3, 0));
    drain();
    solo = latency_last[1];

    // Port 0 gets a backlog from vertex slices 1 and 2, whose oldest primitives then all wait
    // for port 0; hits of the idle port 1 must still pass at about their solo latency.
    for (int k = 0; k < 160; k++) issue(0, find_entry(POOL_WORKLOAD, 1 + k % 2, 1 + (k / 2) % 2, k / 4 % 2));
    core_wait(40);
    if (port_outstanding[0] + port_queue[0].size() < 20)
      fail($sformatf("port 0 backlog of %0d hits too small to load vertex slices 1 and 2", port_outstanding[0] + port_queue[0].size()));
    for (int k = 0; k < 8; k++) begin
      int waited = 0;
      issue(1, find_entry(POOL_WORKLOAD, (k % 2) * 3, ((k / 2) % 2) * 3, k / 4 % 2));
      core_wait(1);
      while ((port_outstanding[1] != 0 || port_queue[1].size() != 0 || hitp_valid[1]) && waited < 500) begin
        core_wait(1);
        waited++;
      end
      if (latency_last[1] > solo + XBAR_SLACK)
        fail($sformatf("port 1 hit took %0d cycles behind the port 0 backlog, alone %0d", latency_last[1], solo));
    end
    busy_at_end = port_outstanding[0] + port_queue[0].size();
    if (busy_at_end == 0) fail("port 0 backlog gone before the port 1 hits ended");
    drain();

    // One port 0 hit for vertex slice 2 inside a long port 0 stream for vertex slices 1 and 3,
    // which keep many primitives waiting for port 0, must not wait for the end of the stream.
    for (int k = 0; k < 12; k++) issue(0, find_entry(POOL_WORKLOAD, k % 4, (k % 2) ? 3 : 1, (k / 8) % 8));
    watch_entry = find_entry(POOL_WORKLOAD, 0, 2, 0);
    watch_latency = -1;
    issue(0, watch_entry);
    for (int k = 0; k < STARVE_STREAM; k++) issue(0, find_entry(POOL_WORKLOAD, k % 4, (k % 2) ? 3 : 1, (k / 8) % 8));
    drain(40000);
    if (watch_latency < 0 || watch_latency > STARVE_LIMIT)
      fail($sformatf("port 0 hit for vertex slice 2 took %0d cycles inside a stream for slices 1 and 3, limit %0d",
                     watch_latency, STARVE_LIMIT));
    watch_entry = -1;
    finish_traffic();
  endtask

  // run: buffers

  localparam int BUFFER_ROUNDS = 24;
  localparam int BUFFER_SLICE = 0;
  localparam int BUFFER_BACKLOG = 8;

  // the skip-th entry of a pool whose hit names the given vertex block, counted round the pool
  function automatic int vertex_entry(int pool, logic [35:0] block, int skip);
    int found [$];
    for (int n = 0; n < pool_count[pool]; n++)
      if (entry_vertex(pool_first[pool] + n) == block) found.push_back(pool_first[pool] + n);
    if (found.size() == 0) begin
      fail($sformatf("pool %0d has no hit on vertex block %h", pool, block));
      return pool_first[pool];
    end
    return found[skip % found.size()];
  endfunction

  function automatic int slice_backlog(logic [35:0] blocks [$]);
    int users = 0;
    foreach (blocks[n]) if (block_users.exists(blocks[n])) users += block_users[blocks[n]];
    return users;
  endfunction

  // Waits until the traffic has drained and returns the most hits that were outstanding at once
  // on the given vertex blocks.
  task automatic watch_backlog(logic [35:0] blocks [$], output int peak, input int limit = 20000);
    int waited = 0;
    peak = 0;
    while (traffic_pending() && waited < limit && !finished) begin
      core_wait(1);
      waited++;
      if (slice_backlog(blocks) > peak) peak = slice_backlog(blocks);
    end
  endtask

  task automatic run_buffers();
    logic [35:0] blocks [$];
    int peak;

    start_run();
    commit_set(SET_BASE);
    warm(POOL_WORKLOAD);
    clear_request_counts();

    // the vertex blocks of one slice, each with a width and descriptor of its own
    for (int n = 0; n < pool_count[POOL_WORKLOAD]; n++) begin
      logic [35:0] block = entry_vertex(pool_first[POOL_WORKLOAD] + n);
      bit known = 1'b0;
      foreach (blocks[k]) if (blocks[k] == block) known = 1'b1;
      if (block[1:0] == BUFFER_SLICE[1:0] && !known) blocks.push_back(block);
    end
    if (blocks.size() < 3) fail($sformatf("bench: only %0d vertex blocks in slice %0d", blocks.size(), BUFFER_SLICE));

    // Port 0 sends runs of three hits on one block of the slice, each run followed by a hit for
    // another vertex slice, which then competes for the same port. Ports 2 and 3 drop single
    // hits on the other blocks in between, so fetches of other blocks wait for a buffer while
    // every buffer holds a primitive that its port has not yet taken.
    port_gap[2] = 40;
    port_gap[3] = 60;
    for (int r = 0; r < BUFFER_ROUNDS; r++) begin
      for (int k = 0; k < 3; k++) issue(0, vertex_entry(POOL_WORKLOAD, blocks[r % blocks.size()], 3 * r + k));
      issue(0, find_entry(POOL_WORKLOAD, r % 4, (BUFFER_SLICE + 1 + r % 3) % 4, r / 4 % 4));
      issue(2, vertex_entry(POOL_WORKLOAD, blocks[(r + 1) % blocks.size()], r));
      issue(3, vertex_entry(POOL_WORKLOAD, blocks[(r + 2) % blocks.size()], r + 5));
    end
    watch_backlog(blocks, peak);
    drain();
    $display("buffers: up to %0d hits outstanding on the vertex blocks of slice %0d from port 0", peak, BUFFER_SLICE);
    if (peak < BUFFER_BACKLOG)
      fail($sformatf("only %0d hits outstanding at once on slice %0d, too few to keep its three buffers full", peak, BUFFER_SLICE));
    check_counters();

    // All four ports on one block, then on the next, so that primitives of every port share the
    // slice's buffers and a grant often frees a buffer other than the oldest.
    port_gap[2] = 0;
    port_gap[3] = 0;
    for (int r = 0; r < BUFFER_ROUNDS; r++)
      for (int p = 0; p < PORTS; p++)
        issue(p, vertex_entry(POOL_WORKLOAD, blocks[(r / 4) % blocks.size()], 4 * r + p));
    watch_backlog(blocks, peak);
    $display("buffers: up to %0d hits outstanding on the vertex blocks of slice %0d from four ports", peak, BUFFER_SLICE);
    if (peak < BUFFER_BACKLOG)
      fail($sformatf("only %0d hits outstanding at once on slice %0d from four ports", peak, BUFFER_SLICE));

    if (l2_request_count.num() != 0) fail("L2 requests while every block was resident");
    finish_traffic();
  endtask

  // run: starve_redirect

  // Twenty blocks, each alone in its set: one vertex block V[s] in every slice and, in every
  // index slice i, four index blocks I[i][v] whose two halves both name V[v]. V[s] is a copy of
  // a workload vertex block at an address of its own, so the beats that the reference model
  // gave for the workload hits also hold for the records built here.
  localparam logic [27:0] STARVE_TAG = 28'h7B;
  localparam int STARVE_INDEX_SET = 16;
  localparam int STARVE_VERTEX_SET = 20;
  localparam int STARVE_DELTA_WIDTH = 5;
  localparam int STARVE_RECORD = 4 + 2 * STARVE_DELTA_WIDTH;
  localparam int STARVE_LEAD = 500;
  localparam int STARVE_CASES = 8;

  // Vertex slice v serves one primitive every three cycles, and the skid buffers, queues and
  // primitive buffers in front of it hold about 80, so a hit still waiting after 1,000 cycles
  // has been passed by hits that arrived after it.
  localparam int STARVE_REDIRECT_LIMIT = 1000;

  // index slice q, vertex slice v, port of the watched hit, index slices that carry the load
  int starve_plan [STARVE_CASES][4] = '{
    '{0, 1, 0, 4'b1110}, '{1, 1, 1, 4'b1101}, '{2, 3, 2, 4'b1011}, '{3, 0, 3, 4'b0111},
    '{3, 2, 0, 4'b0011}, '{0, 3, 1, 4'b1100}, '{1, 0, 2, 4'b1100}, '{2, 1, 3, 4'b0011}};

  logic [191:0] known_beat [logic [47:0]];
  int starve_first = -1;
  bit starve_loading = 1'b0;

  // Every vertex that an error-free hit of the pool returns, keyed by vertex block, mesh and index.
  function automatic void learn_beats(int pool);
    for (int n = 0; n < pool_count[pool]; n++) begin
      int entry = pool_first[pool] + n;
      logic [63:0] hit = entry_hit(entry);
      logic [255:0] half;
      logic [19:0] record;
      int width;
      int index [3];

      if (entry_errors(entry) != 0) continue;
      half = hit[39] ? l2_memory[hit[35:0]][511:256] : l2_memory[hit[35:0]][255:0];
      width = int'(half[38:36]) + 1;
      record = 20'(half >> (48 + (4 + 2 * width) * int'(hit[38:36])));
      index[0] = int'(record[3:0]);
      for (int k = 1; k < 3; k++) begin
        int delta = int'((record >> (4 + width * (k - 1))) & ((20'd1 << width) - 20'd1));
        if (delta >= (1 << (width - 1))) delta -= 1 << width;
        index[k] = index[0] + delta;
      end

      for (int k = 0; k < 3; k++) begin
        logic [47:0] key = {entry_vertex(entry), hit[47:40], 4'(index[k])};
        // A read of a wide associative array element is hoisted ahead of the exists() beside
        // it in the generated code, and the read inserts the key, so they stay apart.
        if (!known_beat.exists(key)) known_beat[key] = entry_beat(entry, k)[191:0];
        else if (known_beat[key] !== entry_beat(entry, k)[191:0])
          fail($sformatf("bench: two beats for vertex %0d of block %h with mesh %h", index[k], entry_vertex(entry), hit[47:40]));
      end
    end
  endfunction

  function automatic int starve_entry(int index_slice, int vertex_slice, int prim);
    return starve_first + 16 * (4 * index_slice + vertex_slice) + prim;
  endfunction

  function automatic logic [35:0] starve_block(int slice_number, int set_number);
    return {STARVE_TAG, 6'(set_number), 2'(slice_number)};
  endfunction

  // The blocks go into the L2 image and one hit for each record into the hit table after the
  // pools. Records only use vertices whose beats are known for the chosen mesh.
  task automatic build_starve_blocks();
    int known [logic [43:0]];
    int vertices [4][$];
    logic [35:0] source [4];
    logic [7:0] mesh [4];
    int entry;

    if (starve_first >= 0) return;
    learn_beats(POOL_WORKLOAD);
    learn_beats(POOL_LATENCY);

    // the workload vertex block and mesh of each slice with the most vertices known
    for (int s = 0; s < 4; s++) begin
      int best = 0;
      known.delete();
      foreach (known_beat[key])
        if (key[13:12] == 2'(s)) begin
          if (!known.exists(key[47:4])) known[key[47:4]] = 0;
          known[key[47:4]]++;
        end
      foreach (known[pair]) begin
        if (known[pair] > best) begin
          best = known[pair];
          source[s] = pair[43:8];
          mesh[s] = pair[7:0];
        end
      end
      for (int n = 0; n < 16; n++) if (known_beat.exists({source[s], mesh[s], 4'(n)})) vertices[s].push_back(n);
      if (vertices[s].size() < 3) fail($sformatf("bench: only %0d vertices known in the workload blocks of slice %0d", vertices[s].size(), s));
      if (l2_memory.exists(starve_block(s, STARVE_VERTEX_SET))) fail($sformatf("bench: block %h is in tests/cases already", starve_block(s, STARVE_VERTEX_SET)));
      l2_memory[starve_block(s, STARVE_VERTEX_SET)] = l2_memory[source[s]];
    end

    starve_first = 0;
    while (starve_first < HIT_SIZE && hit_file[starve_first] != '0) starve_first++;
    if (starve_first + 256 > HIT_SIZE) fail("bench: hit table full");
    entry = starve_first;

    for (int i = 0; i < 4; i++) begin
      for (int v = 0; v < 4; v++) begin
        logic [35:0] address = starve_block(i, STARVE_INDEX_SET + v);
        logic [511:0] block = '0;

        for (int h = 0; h < 2; h++) begin
          block[256 * h +: 43] = {4'd8, 3'(STARVE_DELTA_WIDTH - 1), starve_block(v, STARVE_VERTEX_SET)};
          for (int r = 0; r < 8; r++) begin
            int index [3];
            logic [735:0] line = '0;
            for (int k = 0; k < 3; k++) index[k] = vertices[v][$urandom_range(vertices[v].size() - 1)];
            block[256 * h + 48 + STARVE_RECORD * r +: STARVE_RECORD] =
              {STARVE_DELTA_WIDTH'(index[2] - index[0]), STARVE_DELTA_WIDTH'(index[1] - index[0]), 4'(index[0])};
            line[735:700] = starve_block(v, STARVE_VERTEX_SET);
            line[687:624] = {16'h0, mesh[v], 4'(8 * h + r), address};
            for (int k = 0; k < 3; k++) line[208 * k +: 192] = known_beat[{source[v], mesh[v], 4'(index[k])}];
            if (entry < HIT_SIZE) hit_file[entry] = line;
            entry++;
          end
        end

        if (l2_memory.exists(address)) fail($sformatf("bench: block %h is in tests/cases already", address));
        l2_memory[address] = block;
      end
    end
  endtask

  // Keeps hitp_valid high on every port with hits from the given index slices to vertex slice v.
  task automatic feed_load(int vertex_slice, logic [3:0] sources);
    int slices [$];
    for (int i = 0; i < 4; i++) if (sources[i]) slices.push_back(i);
    while (starve_loading && !finished) begin
      for (int p = 0; p < PORTS; p++)
        while (port_queue[p].size() < 2)
          issue(p, starve_entry(slices[$urandom_range(slices.size() - 1)], vertex_slice, $urandom_range(15)));
      core_wait(1);
      if (starve_loading && hitp_valid !== 4'hF) fail($sformatf("bench: hitp_valid %b during the load", hitp_valid));
    end
  endtask

  task automatic run_starve_redirect();
    int worst = 0;

    // A run earlier in the same simulation leaves other blocks and arbiter state behind, so
    // this one starts from a core reset of its own.
    if (started) begin
      core_reset(MIN_RESET);
      core_wait(1);
      wait_ready();
      fab_wait(6);
    end
    start_run();
    commit_set(SET_BASE);
    build_starve_blocks();
    for (int p = 0; p < PORTS; p++) port_gap[p] = 0;

    // one hit on each index block, which fills all twenty blocks
    clear_request_counts();
    for (int i = 0; i < 4; i++)
      for (int v = 0; v < 4; v++) issue(v, starve_entry(i, v, 0));
    drain();
    foreach (l2_request_count[block]) expect_requests(block, 1, "warm-up");
    if (l2_request_count.num() != 20) fail($sformatf("warm-up requested %0d blocks, expected 20", l2_request_count.num()));
    check_counters();

    // A hit on the quiet index slice q, queued behind one record on its port, while every
    // port keeps offering hits from the other index slices to the same vertex slice.
    for (int c = 0; c < STARVE_CASES; c++) begin
      int q = starve_plan[c][0];
      int v = starve_plan[c][1];
      int port = starve_plan[c][2];
      logic [3:0] sources = 4'(starve_plan[c][3]);
      longint requests = l2_taken;
      int waited = 0;
      bit returned;

      watch_entry = starve_entry(q, v, $urandom_range(15));
      watch_latency = -1;
      starve_loading = 1'b1;
      fork
        feed_load(v, sources);
        begin
          core_wait(STARVE_LEAD);
          port_queue[port].push_front(watch_entry);
          while (watch_latency < 0 && waited < STARVE_REDIRECT_LIMIT && !finished) begin
            core_wait(1);
            waited++;
          end
          starve_loading = 1'b0;
        end
      join
      returned = watch_latency >= 0;
      drain();

      if (returned) begin
        $display("starve_redirect: index slice %0d to vertex slice %0d on port %0d, load from index slices %b: %0d cycles",
                 q, v, port, sources, watch_latency);
      end else begin
        $display("starve_redirect: index slice %0d to vertex slice %0d on port %0d, load from index slices %b: none in %0d cycles, %0d once the load stopped",
                 q, v, port, sources, STARVE_REDIRECT_LIMIT, watch_latency);
        fail($sformatf("hit from index slice %0d to vertex slice %0d not returned within %0d cycles under load from index slices %b",
                       q, v, STARVE_REDIRECT_LIMIT, sources));
      end
      if (watch_latency > worst) worst = watch_latency;
      if (l2_taken != requests) fail($sformatf("%0d L2 requests while every block was resident", l2_taken - requests));
      check_counters();
    end
    watch_entry = -1;
    $display("FIGURE starve_redirect_max_cycles %0d", worst);
    finish_traffic();
  endtask

  // run: starve_return

  // Two busy vertex slices keep a port's return crossbar busy, and a hit for a third one
  // follows a lead of hits into the stream. In these orders a round-robin pointer shared by
  // the "longest first" and the open turns can keep coming back to the two busy slices. The
  // limit is that of the xbar run, and the stream behind the watched hit keeps the port busy
  // for about 360 cycles.
  localparam int RETURN_CASES = 4;
  localparam int RETURN_LEAD = 60;
  localparam int RETURN_STREAM = 120;

  // port, quiet vertex slice, busy vertex slices
  int return_plan [RETURN_CASES][3] = '{'{0, 1, 4'b0101}, '{1, 0, 4'b1010}, '{2, 2, 4'b1001}, '{3, 3, 4'b0110}};

  task automatic run_starve_return();
    int worst = 0;

    start_run();
    commit_set(SET_BASE);
    warm(POOL_WORKLOAD);

    for (int c = 0; c < RETURN_CASES; c++) begin
      int port = return_plan[c][0];
      int quiet = return_plan[c][1];
      int busy [$];

      for (int s = 0; s < 4; s++) if (return_plan[c][2] & (1 << s)) busy.push_back(s);
      for (int k = 0; k < RETURN_LEAD; k++) issue(port, find_entry(POOL_WORKLOAD, k % 4, busy[k % 2], (k / 8) % 8));
      watch_entry = find_entry(POOL_WORKLOAD, c, quiet, 0);
      watch_latency = -1;
      issue(port, watch_entry);
      for (int k = 0; k < RETURN_STREAM; k++) issue(port, find_entry(POOL_WORKLOAD, k % 4, busy[k % 2], (k / 8) % 8));
      drain();

      $display("starve_return: port %0d, vertex slice %0d among slices %0d and %0d: %0d cycles", port, quiet, busy[0], busy[1], watch_latency);
      if (watch_latency < 0 || watch_latency > STARVE_LIMIT)
        fail($sformatf("port %0d hit for vertex slice %0d took %0d cycles inside a stream for slices %0d and %0d, limit %0d",
                       port, quiet, watch_latency, busy[0], busy[1], STARVE_LIMIT));
      if (watch_latency > worst) worst = watch_latency;
    end
    watch_entry = -1;
    $display("FIGURE starve_return_max_cycles %0d", worst);
    finish_traffic();
  endtask

  // run: longest_first

  // Vertex slice s gets a run of hits for port p, and a single hit for another slice t follows
  // on the same port while the run's primitives still wait at s. The run's index lookups go to
  // the two slices that are neither s nor t, and t's hit comes late enough to find the redirect
  // path empty, so t asks for the port in the same cycle as it would alone. At the port, that
  // cycle shows as the one in which t's primitive would have started alone. From there s has
  // more primitives waiting than t, so at least one of s's must start before t's. The open turn
  // that follows can pass t over once more before its own pointer moves past s, so no more than
  // three of s's may start ahead of t.
  localparam int LONGEST_RUN = 12;
  localparam int LONGEST_LEAD = 24;

  longint start_cycle [PORTS][$];
  int start_slice [PORTS][$];
  int start_entry [PORTS][$];
  int start_latency [PORTS][$];
  bit start_log = 1'b0;

  // primitive starts by vertex slice
  always @(posedge core_clk) begin
    if (start_log && core_rst_n) begin
      for (int p = 0; p < PORTS; p++) begin
        if (vtxp_valid[p] === 1'b1 && vtxp_beat[2 * p +: 2] === 2'd0) begin
          automatic logic [15:0] tag = vtxp_data[208 * p + 192 +: 16];
          if (tag_busy[tag]) begin
            start_cycle[p].push_back(core_cycle);
            start_slice[p].push_back(int'(entry_vertex(tag_entry[tag])[1:0]));
            start_entry[p].push_back(tag_entry[tag]);
            start_latency[p].push_back(int'(core_cycle - tag_cycle[tag]));
          end
        end
      end
    end
  end

  task automatic run_longest_first();
    start_run();
    commit_set(SET_BASE);
    warm(POOL_WORKLOAD);
    for (int p = 0; p < PORTS; p++) port_gap[p] = 0;
    start_log = 1'b1;

    for (int p = 0; p < PORTS; p++) begin
      for (int s = 0; s < 4; s++) begin
        int t = (s + 1 + p % 3) % 4;
        int index_slices [$];
        int probe;
        int solo;
        int found = -1;
        longint alone;
        int served = 0;
        string order = "";

        for (int k = 0; k < 4; k++) if (k != s && k != t) index_slices.push_back(k);
        probe = find_entry(POOL_WORKLOAD, t, t, p);

        // t's hit alone
        issue(p, probe);
        drain();
        solo = latency_last[p];

        // run for s, then t's hit
        start_cycle[p].delete();
        start_slice[p].delete();
        start_entry[p].delete();
        start_latency[p].delete();
        for (int k = 0; k < LONGEST_RUN; k++) issue(p, find_entry(POOL_WORKLOAD, index_slices[k % 2], s, k / 2));
        core_wait(LONGEST_LEAD);
        issue(p, probe);
        drain();

        foreach (start_entry[p][n]) if (start_entry[p][n] == probe) found = n;
        if (found < 0) begin
          fail($sformatf("port %0d: no start of the slice %0d primitive behind slice %0d", p, t, s));
          continue;
        end
        alone = start_cycle[p][found] - start_latency[p][found] + solo;
        for (int n = 0; n < found; n++) begin
          if (start_cycle[p][n] < alone) continue;
          served++;
          order = {order, $sformatf(" %0d", start_slice[p][n])};
          if (start_slice[p][n] != s)
            fail($sformatf("port %0d: primitive of slice %0d among those of slices %0d and %0d", p, start_slice[p][n], s, t));
        end
        $display("longest_first: port %0d, slice %0d behind %0d: %0d cycles, alone %0d, started after slices%s",
                 p, t, s, start_latency[p][found], solo, order);
        if (served == 0)
          fail($sformatf("port %0d served the single primitive of slice %0d as soon as it asked, ahead of the backlog of slice %0d",
                         p, t, s));
        else if (served > 3)
          fail($sformatf("port %0d passed slice %0d over %0d times for slice %0d", p, t, served, s));
      end
    end
    start_log = 1'b0;
    finish_traffic();
  endtask

  // run: fill

  task automatic run_fill();
    int base = pool_first[POOL_FILL];
    logic [35:0] block_a = entry_block(base);
    logic [35:0] block_b = entry_block(base + 4);
    logic [35:0] block_c = entry_block(base + 8);
    logic [35:0] block_d = entry_block(base + 12);
    logic [35:0] vertex_v = entry_vertex(base);
    logic [35:0] vertex_w = entry_vertex(base + 12);
    int earlier;

    start_run();
    commit_set(SET_BASE);
    l2_delay_max = 12;

    // two hits on one block that is not resident
    issue(0, base + 12);
    issue(1, base + 13);
    drain();
    expect_requests(block_d, 1, "two hits on one index block");
    expect_requests(vertex_w, 1, "two hits on one vertex block");

    // A and B fill the two ways of their set
    issue(0, base);
    drain();
    issue(1, base + 4);
    drain();
    expect_requests(block_a, 1, "first hit on A");
    expect_requests(block_b, 1, "first hit on B");
    expect_requests(vertex_v, 1, "first hits on V");

    // an invalidate between the two beats of the fill of C
    l2_hold_addr = block_c;
    l2_hold_partial = 1'b1;
    l2_hold_enable = 1'b1;
    issue(2, base + 8);
    wait_for_half_fill(block_c);
    reg_write(REG_CTRL, 32'h1);
    reg_expect(REG_CTRL, 32'h0);
    core_wait(10);
    l2_hold_enable = 1'b0;
    drain();
    expect_requests(block_c, 2, "hit on C with an invalidate during its fill");
    expect_requests(vertex_v, 2, "vertex block of C after the invalidate");
    issue(0, base + 1);
    drain();
    expect_requests(block_a, 2, "hit on A after the invalidate");
    issue(3, base + 5);
    drain();
    expect_requests(block_b, 2, "hit on B after the invalidate");
    check_counters();

    // a core reset between the two beats of a fill of C, which replaces A or B
    issue(0, base + 2);
    drain();
    l2_hold_enable = 1'b1;
    issue(3, base + 9);
    wait_for_half_fill(block_c);
    core_wait(3);
    core_reset(MIN_RESET + 5.3);
    l2_hold_enable = 1'b0;
    core_wait(1);
    wait_ready();
    fab_wait(6);
    reg_expect(REG_STATUS, 32'h0);

    // a stray response for the ID of the dropped fill
    inject_stray(int'(block_c[1:0]), 1, {8{32'hDEAD_BEEF}});
    reg_expect(REG_ERR, {27'h0, ERR_STRAY_FILL});
    reg_write(REG_ERR, {27'h0, ERR_STRAY_FILL});
    err_model = '0;
    reg_expect(REG_ERR, 32'h0);

    // every block of the set misses and returns its own data
    for (int k = 0; k < 3; k++) begin
      int entry = base + 4 * k + 2 + (k == 2);
      earlier = request_count(entry_block(entry));
      issue(k, entry);
      drain();
      expect_requests(entry_block(entry), earlier + 1, "hit after a core reset in mid-fill");
    end

    // a stray response while another slice's fill is outstanding
    l2_hold_addr = block_d;
    l2_hold_partial = 1'b0;
    l2_hold_enable = 1'b1;
    earlier = request_count(block_d);
    issue(2, base + 13);
    wait_for_request(block_d, earlier + 1);
    inject_stray(int'(vertex_w[1:0]), 0, {8{32'h0BAD_F00D}});
    l2_hold_enable = 1'b0;
    drain();
    reg_expect(REG_ERR, {27'h0, ERR_STRAY_FILL});
    reg_write(REG_ERR, 32'h1F);
    err_model = '0;

    // the stray beat must not have landed in the fill of W
    issue(1, base + 12);
    drain();
    check_counters();

    // every set and both ways of every slice filled, then every block hit again
    reg_write(REG_CTRL, 32'h1);
    clear_request_counts();
    issue_pool(POOL_SETS);
    drain();
    foreach (l2_request_count[block]) expect_requests(block, 1, "first hit on every set");
    if (l2_request_count.num() != 2 * pool_count[POOL_SETS])
      fail($sformatf("%0d blocks requested, expected the %0d of every set and way", l2_request_count.num(), 2 * pool_count[POOL_SETS]));
    check_counters();
    earlier = int'(l2_taken);
    issue_pool(POOL_SETS, 2);
    drain();
    if (l2_taken != earlier) fail($sformatf("%0d L2 requests with every set and way resident", l2_taken - earlier));
    finish_traffic();
  endtask

  // run: miss

  task automatic run_miss();
    int base = pool_first[POOL_FILL] + 14;

    start_run();
    commit_set(SET_BASE);
    warm(POOL_WORKLOAD);
    clear_request_counts();
    l2_ready_percent = 100;

    // one slice at a time misses under traffic on all four ports
    for (int s = 0; s < 4; s++) begin
      logic [35:0] block = entry_block(base + 2 * s);
      int port = (s + 1) % PORTS;
      if (block[1:0] != s[1:0]) fail("bench: fill pool entries out of order");
      for (int p = 0; p < PORTS; p++)
        for (int k = 0; k < 120; k++) issue(p, pool_first[POOL_WORKLOAD] + 64 * p + (k + 16 * s) % 64);
      l2_hold_addr = block;
      l2_hold_partial = 1'b0;
      l2_hold_enable = 1'b1;
      core_wait(30);
      port_queue[port].push_front(base + 2 * s);
      wait_for_request(block, 1);
      core_wait(100);
      reg_expect(REG_STATUS, 32'(1 << s));
      l2_hold_enable = 1'b0;
      issue(port, base + 2 * s + 1);
      drain();
      expect_requests(block, 1, "miss under traffic");
      reg_expect(REG_STATUS, 32'h0);
    end
    if (l2_request_count.num() != 4) fail($sformatf("%0d blocks requested, expected the 4 missing ones", l2_request_count.num()));
    finish_traffic();
  endtask

  // run: errors

  task automatic errors_one_by_one(int pool);
    for (int n = 0; n < pool_count[pool]; n++) begin
      int entry = pool_first[pool] + n;
      logic [4:0] flags = {2'b00, entry_errors(entry)};
      issue(n % PORTS, entry);
      drain();
      reg_expect(REG_ERR, {27'h0, flags});
      reg_expect(REG_CNT_ERRORS, 32'(errors_returned));
      if (flags != 0) begin
        reg_write(REG_ERR, {27'h0, ~flags});
        reg_expect(REG_ERR, {27'h0, flags});
        reg_write(REG_ERR, {27'h0, flags});
        reg_expect(REG_ERR, 32'h0);
      end
      err_model = '0;
    end
  endtask

  task automatic run_errors();
    start_run();
    commit_set(SET_BASE);
    reg_expect(REG_ERR, 32'h0);

    // widths outside 8 to 16 are committed and flagged
    for (int n = 0; n < descriptor_count; n++) begin
      if (int'(descriptor_file[n][271:264]) == SET_BAD_WIDTH) begin
        commit_descriptor(descriptor_file[n][263:256], descriptor_file[n][255:0]);
        reg_expect(REG_ERR, {27'h0, ERR_COMMIT_WIDTH});
        reg_write(REG_ERR, 32'h0);
        reg_expect(REG_ERR, {27'h0, ERR_COMMIT_WIDTH});
        reg_write(REG_ERR, {27'h0, ERR_COMMIT_WIDTH});
        reg_expect(REG_ERR, 32'h0);
        check_descriptor(descriptor_file[n][263:256]);
      end
    end
    err_model = '0;

    // one hit at a time, each leaving its own flags
    errors_one_by_one(POOL_ERRORS);

    // Indices above 15 or below 0 whose low four bits name a vertex. With width 17 only the
    // range check can flag them, so each needs its own ERR read; with b = 8 the beats show it.
    errors_one_by_one(POOL_RANGE_FLAGS);
    issue_pool(POOL_RANGE);
    finish_traffic();

    // all of them at once on every port
    l2_ready_percent = 60;
    issue_pool(POOL_ERRORS, 4);
    issue_pool(POOL_RANGE_FLAGS);
    issue_pool(POOL_RANGE, 2);
    finish_traffic();
  endtask

  // run: normals

  // Blocks of the bench whose positions cancel to below 2^-126. Anchors and scales are small
  // multiples of 2^-127, so every product and sum is exact and integers give the expected beats.
  localparam logic [7:0] TINY_MESH = 8'hF4;
  localparam logic [27:0] TINY_TAG = 28'h70;
  localparam int TINY_WIDTH = 8;
  localparam int TINY_VERTICES = 4;
  localparam int TINY_RECORDS = 4;
  localparam int TINY_DELTA_WIDTH = 3;

  int tiny_anchor [3] = '{-2, 2, -2};
  int tiny_scale [3] = '{3, -3, 2};
  int tiny_codes [TINY_VERTICES][5] = '{'{1, 1, 1, 2047, 0}, '{2, 2, 2, -1024, 1500},
                                        '{255, 255, 255, -2048, -2048}, '{0, 0, 0, 0, 0}};
  int tiny_records [TINY_RECORDS][3] = '{'{0, 0, 0}, '{0, 1, 2}, '{3, -3, -1}, '{1, 1, 2}};
  int tiny_first = 0;
  int tiny_count = 0;

  function automatic int magnitude(int value);
    return value < 0 ? -value : value;
  endfunction

  // value * 2^exponent for |value| below 2^24, flushed to a zero of its sign below 2^-126
  function automatic logic [31:0] exact_single(int value, int exponent);
    int lead = 0;
    if (value == 0) return 32'h0;
    for (int k = 0; k < 24; k++) if (magnitude(value) >> k != 0) lead = k;
    if (exponent + lead + 127 < 1) return {value < 0, 31'h0};
    return {value < 0, 8'(exponent + lead + 127), 23'(magnitude(value) << (23 - lead))};
  endfunction

  function automatic logic [95:0] decode_normal(logic [11:0] code_x, logic [11:0] code_y);
    int x = int'($signed(code_x));
    int y = int'($signed(code_y));
    int z;
    if (x == -2048) x = -2047;
    if (y == -2048) y = -2047;
    z = 2047 - magnitude(x) - magnitude(y);
    if (z < 0) begin
      int folded_x = (x >= 0 ? 1 : -1) * (2047 - magnitude(y));
      int folded_y = (y >= 0 ? 1 : -1) * (2047 - magnitude(x));
      x = folded_x;
      y = folded_y;
    end
    return {exact_single(z, -11), exact_single(y, -11), exact_single(x, -11)};
  endfunction

  function automatic logic [191:0] tiny_beat(int v);
    logic [95:0] position;
    for (int axis = 0; axis < 3; axis++)
      position[32 * axis +: 32] = exact_single(tiny_anchor[axis] + tiny_codes[v][axis] * tiny_scale[axis], -127);
    return {decode_normal(12'(tiny_codes[v][3]), 12'(tiny_codes[v][4])), position};
  endfunction

  function automatic logic [255:0] tiny_descriptor();
    logic [255:0] descriptor = '0;
    for (int axis = 0; axis < 3; axis++) begin
      descriptor[32 * axis +: 32] = exact_single(tiny_anchor[axis], -127);
      descriptor[32 * (axis + 3) +: 32] = exact_single(tiny_scale[axis], -127);
    end
    descriptor[196:192] = 5'(TINY_WIDTH);
    return descriptor;
  endfunction

  // One vertex block in every slice and two index blocks naming them, added to the L2 image,
  // and one hit for each record, added to the hit table after the pools.
  task automatic build_tiny_blocks();
    logic [35:0] vertex_blocks [4];

    tiny_first = 0;
    while (tiny_first < HIT_SIZE && hit_file[tiny_first][699:692] != 0) tiny_first++;
    tiny_count = 0;

    for (int s = 0; s < 4; s++) begin
      logic [511:0] block = '0;
      vertex_blocks[s] = {TINY_TAG, 6'd5, 2'(s)};
      block[15:0] = 16'(TINY_VERTICES);
      for (int v = 0; v < TINY_VERTICES; v++)
        block[16 + 48 * v +: 48] = {12'(tiny_codes[v][4]), 12'(tiny_codes[v][3]), 8'(tiny_codes[v][2]),
                                    8'(tiny_codes[v][1]), 8'(tiny_codes[v][0])};
      if (l2_memory.exists(vertex_blocks[s])) fail($sformatf("bench: block %h is in tests/cases already", vertex_blocks[s]));
      l2_memory[vertex_blocks[s]] = block;
    end

    for (int k = 0; k < 2; k++) begin
      logic [35:0] index_block = {TINY_TAG, 6'd6, 2'(k + 1)};
      logic [511:0] block = '0;
      for (int h = 0; h < 2; h++) begin
        logic [255:0] half = '0;
        half[35:0] = vertex_blocks[2 * k + h];
        half[38:36] = 3'(TINY_DELTA_WIDTH - 1);
        half[42:39] = 4'(TINY_RECORDS);
        for (int r = 0; r < TINY_RECORDS; r++)
          half[48 + 10 * r +: 10] = {3'(tiny_records[r][2]), 3'(tiny_records[r][1]), 4'(tiny_records[r][0])};
        block[256 * h +: 256] = half;

        for (int r = 0; r < TINY_RECORDS; r++) begin
          logic [735:0] entry = '0;
          entry[735:700] = vertex_blocks[2 * k + h];
          entry[687:624] = {16'h0, TINY_MESH, 4'(8 * h + r), index_block};
          for (int beat = 0; beat < 3; beat++)
            entry[208 * beat +: 192] = tiny_beat(tiny_records[r][0] + (beat == 0 ? 0 : tiny_records[r][beat]));
          if (tiny_first + tiny_count >= HIT_SIZE) fail("bench: hit table full");
          else hit_file[tiny_first + tiny_count] = entry;
          tiny_count++;
        end
      end
      if (l2_memory.exists(index_block)) fail($sformatf("bench: block %h is in tests/cases already", index_block));
      l2_memory[index_block] = block;
    end
  endtask

  task automatic run_normals();
    start_run();
    commit_set(SET_BASE);
    commit_set(SET_FP);
    commit_set(SET_VALUES);
    commit_set(SET_PRODUCTS);

    // first with fills, then resident and back to back
    l2_ready_percent = 50;
    for (int p = 0; p < PORTS; p++) port_gap[p] = 50;
    issue_pool(POOL_NORMALS);
    issue_pool(POOL_VALUES);
    drain();
    for (int p = 0; p < PORTS; p++) port_gap[p] = 0;
    issue_pool(POOL_NORMALS, 2);
    issue_pool(POOL_VALUES, 2);
    drain();

    // Uniform codes against random scales, about 1,200 products on each lane. A wrong carry in
    // the last places of a product shows only for a small share of operand pairs.
    issue_pool(POOL_PRODUCTS);
    drain();

    // sums below 2^-126 on every vertex slice, first missing and then resident
    build_tiny_blocks();
    commit_descriptor(TINY_MESH, tiny_descriptor());
    for (int round = 0; round < 2; round++) begin
      for (int n = 0; n < tiny_count; n++) issue(n % PORTS, tiny_first + n);
      drain();
    end
    finish_traffic();
  endtask

  // run: registers

  // Each length is above the longest chain of its clock (5,491 flops in chain 8 and 84 in
  // chain 9 of the routed top, 3,169 in a slice), so a stitched netlist passes the same check.
  localparam int CORE_SHIFT = 6144;
  localparam int FAB_SHIFT = 512;

  // Zeros flush the chains of one clock, then a single one follows. Each chain output must
  // keep its flushed level except for the one cycle in which the one comes out. The RTL has
  // no chains, so there every output stays 0.
  task automatic shift_chains(bit fabric, int length);
    int low = fabric ? 9 : 0;
    int high = fabric ? 9 : 8;
    logic [9:0] level = '0;
    int changes [10] = '{default: 0};

    for (int t = 0; t < 2 * length; t++) begin
      if (fabric) fab_step();
      else core_wait(1);
      for (int c = low; c <= high; c++) begin
        if (t == length) level[c] = scan_out[c];
        else if (t > length && scan_out[c] !== level[c]) changes[c]++;
        scan_in[c] = (t == length);
      end
    end

    for (int c = low; c <= high; c++)
      if (changes[c] != 1 && !(changes[c] == 0 && level[c] === 1'b0))
        fail($sformatf("scan chain %0d: output left its flushed level %b in %0d cycles of %0d, expected one", c, level[c], changes[c], length - 1));
  endtask

  // shift mode while both resets are held
  task automatic run_scan_shift();
    scan_step = 1'b1;
    wait (core_reset_acted && fab_reset_acted);
    core_wait(2);
    test_mode = 1'b1;
    scan_en = 1'b1;
    fork
      shift_chains(1'b0, CORE_SHIFT);
      shift_chains(1'b1, FAB_SHIFT);
    join
    scan_en = 1'b0;
    core_wait(1);
    test_mode = 1'b0;
    #(SETTLE);
    if (scan_out !== '0) fail($sformatf("scan_out %h as test_mode falls", scan_out));

    // The shift also ran through the reset registers, so the outputs take a few cycles to
    // show the held resets again.
    core_wait(20);
    scan_step = 1'b0;
  endtask

  task automatic race_commit(bit to_new);
    logic [255:0] descriptor = set_descriptor(to_new ? SET_RACE : SET_BASE, RACE_MESH);
    for (int w = 0; w < 8; w++) reg_write(REG_DESC_STAGE + 16'(4 * w), descriptor[32 * w +: 32]);
    reg_write(REG_DESC_MESH, {24'h0, RACE_MESH});
    race_in_flight = 1'b1;
    race_command_time = $realtime;
    reg_write(REG_DESC_CMD, 32'd1);
    race_stable_new = to_new;
    race_in_flight = 1'b0;
    table_model[int'(RACE_MESH)] = descriptor;
  endtask

  task automatic run_registers();
    logic [31:0] data;
    bit error;
    logic [31:0] stage [8];
    longint earlier;

    run_scan_shift();
    start_run();

    // reset values
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_CTRL, 32'h0);
    reg_expect(REG_ERR, 32'h0);
    reg_expect(REG_DESC_MESH, 32'h0);
    reg_expect(REG_DESC_CMD, 32'h0);
    reg_expect(REG_STATUS, 32'h0);
    for (int w = 0; w < 8; w++) reg_expect(REG_DESC_STAGE + 16'(4 * w), 32'h0);
    check_counters();

    // read-write registers
    for (int w = 0; w < 8; w++) begin
      stage[w] = $urandom();
      reg_write(REG_DESC_STAGE + 16'(4 * w), stage[w]);
    end
    for (int w = 0; w < 8; w++) reg_expect(REG_DESC_STAGE + 16'(4 * w), stage[w]);
    reg_write(REG_DESC_MESH, 32'hFFFF_FFA5);
    reg_expect(REG_DESC_MESH, 32'hA5, 32'hFF);
    reg_write(REG_DESC_MESH, 32'h0000_005A);
    reg_expect(REG_DESC_MESH, 32'h5A, 32'hFF);

    // writes to read-only registers change nothing
    ahb_transfer(1'b1, REG_ID, 32'h0, data, error);
    reg_expect(REG_ID, ID_VALUE);
    ahb_transfer(1'b1, REG_STATUS, 32'hF, data, error);
    reg_expect(REG_STATUS, 32'h0);
    ahb_transfer(1'b1, REG_CNT_HITS, 32'h1234, data, error);
    ahb_transfer(1'b1, REG_CNT_MISSES, 32'h1234, data, error);
    check_counters();

    // transfers that are not served get ERROR and change nothing
    for (int n = 0; n < 12; n++) begin
      logic [15:0] address;
      logic [2:0] size;
      case (n)
        0: begin address = REG_DESC_STAGE; size = 3'd0; end
        1: begin address = REG_DESC_STAGE + 16'd4; size = 3'd1; end
        2: begin address = REG_DESC_STAGE + 16'd2; size = 3'd2; end
        3: begin address = REG_DESC_STAGE + 16'd1; size = 3'd2; end
        4: begin address = 16'h18; size = 3'd2; end
        5: begin address = 16'h1C; size = 3'd2; end
        6: begin address = 16'h50; size = 3'd2; end
        7: begin address = 16'h120; size = 3'd2; end
        8: begin address = 16'hFFFC; size = 3'd2; end
        9: begin address = REG_DESC_STAGE + 16'd8; size = 3'd3; end
        10: begin address = REG_ID; size = 3'd0; end
        default: begin address = 16'h8020; size = 3'd2; end
      endcase
      for (int write = 0; write < 2; write++) begin
        ahb_transfer(1'(write), address, 32'hFFFF_FFFF, data, error, size);
        if (!error) fail($sformatf("AHB %s at %h of size %0d got OKAY", write ? "write" : "read", address, size));
      end
    end
    for (int w = 0; w < 8; w++) reg_expect(REG_DESC_STAGE + 16'(4 * w), stage[w]);
    reg_expect(REG_DESC_MESH, 32'h5A, 32'hFF);

    // IDLE and BUSY get a zero-wait OKAY
    for (int n = 0; n < 2; n++) begin
      ahb_transfer(1'b1, REG_DESC_STAGE, 32'h0, data, error, 3'd2, n == 0 ? 2'b00 : 2'b01);
      if (error || ahb_waits != 0) fail($sformatf("%s transfer got %s after %0d wait states", n == 0 ? "IDLE" : "BUSY", error ? "ERROR" : "OKAY", ahb_waits));
    end
    reg_expect(REG_DESC_STAGE, stage[0]);

    // commit and load
    commit_set(SET_BASE);
    foreach (table_model[mesh]) check_descriptor(8'(mesh));

    // other command values do nothing
    for (int w = 0; w < 8; w++) reg_write(REG_DESC_STAGE + 16'(4 * w), ~stage[w]);
    reg_write(REG_DESC_MESH, 32'h11);
    reg_write(REG_DESC_CMD, 32'h0);
    reg_write(REG_DESC_CMD, 32'h3);
    reg_write(REG_DESC_CMD, 32'h4);
    reg_expect(REG_DESC_CMD, 32'h0);
    for (int w = 0; w < 8; w++) reg_expect(REG_DESC_STAGE + 16'(4 * w), ~stage[w]);
    check_descriptor(8'h11);

    // counters, then CLEAR_COUNTERS
    for (int n = 0; n < 32; n++) issue(n % PORTS, pool_first[POOL_WORKLOAD] + 8 * n);
    drain();
    check_counters();
    if (hits_accepted != 32) fail("bench: counter traffic not accepted");
    clear_counters();
    reg_expect(REG_CTRL, 32'h0);

    // resident blocks stay resident until INVALIDATE
    earlier = l2_taken;
    for (int n = 0; n < 32; n++) issue(n % PORTS, pool_first[POOL_WORKLOAD] + 8 * n);
    drain();
    if (l2_taken != earlier) fail($sformatf("%0d L2 requests for resident blocks", l2_taken - earlier));
    clear_request_counts();
    reg_write(REG_CTRL, 32'h1);
    for (int n = 0; n < 32; n++) issue(n % PORTS, pool_first[POOL_WORKLOAD] + 8 * n);
    drain();
    foreach (l2_request_count[block]) expect_requests(block, 1, "hits after INVALIDATE");
    for (int n = 0; n < 32; n++) begin
      int entry = pool_first[POOL_WORKLOAD] + 8 * n;
      if (request_count(entry_block(entry)) == 0 || request_count(entry_vertex(entry)) == 0)
        fail($sformatf("hit %h after INVALIDATE did not miss", entry_hit(entry)));
    end
    check_counters();

    // descriptor commits during hits on that mesh
    for (int p = 0; p < PORTS; p++) port_gap[p] = 80;
    issue_pool(POOL_RACE_OLD, 24);
    core_wait(100);
    race_commit(1'b1);
    core_wait(50);
    race_commit(1'b0);
    core_wait(50);
    race_commit(1'b1);
    for (int p = 0; p < PORTS; p++) port_gap[p] = 0;
    drain();
    issue_pool(POOL_RACE_OLD, 1);
    drain();
    $display("race: %0d hits bound to the old descriptor, %0d to the new, %0d free", rule_count[RULE_OLD], rule_count[RULE_NEW], rule_count[RULE_EITHER]);
    if (rule_count[RULE_OLD] == 0 || rule_count[RULE_NEW] == 0 || rule_count[RULE_EITHER] == 0)
      fail("descriptor commit race did not reach every rule");
    finish_traffic();
  endtask

  // run: reset_core

  task automatic run_reset_core();
    logic [31:0] data;
    bit error;
    bit first_okay;
    int pending;

    start_run();
    commit_set(SET_BASE);
    warm(POOL_WORKLOAD);

    // a core reset in mid-traffic, with accesses during it
    for (int p = 0; p < PORTS; p++) begin
      port_gap[p] = 10;
      for (int k = 0; k < 400; k++) issue(p, pool_first[POOL_WORKLOAD] + 64 * p + k % 64);
    end
    core_wait(300);
    for (int p = 0; p < PORTS; p++) port_queue[p].delete();
    core_rst_n = 1'b0;
    fab_wait(5);
    ahb_transfer(1'b0, REG_ID, 32'h0, data, error);
    if (!error) fail("read of ID during core reset got OKAY");
    ahb_transfer(1'b1, REG_DESC_STAGE + 16'd12, 32'h3333_3333, data, error);
    if (!error) fail("write of DESC_STAGE3 during core reset got OKAY");
    ahb_transfer(1'b0, REG_CNT_HITS, 32'h0, data, error);
    if (!error) fail("read of CNT_HITS during core reset got OKAY");
    #(core_assert_time + 80.3 - $realtime);

    // a hit and an access in the first cycle after the release
    clear_request_counts();
    issue(2, find_entry(POOL_WORKLOAD, 1, 2, 0));
    fork
      core_rst_n = 1'b1;
      begin
        wait (core_rst_n);
        fab_step();
        ahb_transfer(1'b1, REG_DESC_STAGE + 16'd4, 32'h1111_1111, data, error);
        first_okay = !error;
      end
    join
    $display("first access after the core reset: %s; hitp_ready high at edge %0d after the release",
             first_okay ? "OKAY" : "ERROR", ready_rise_edges);
    wait_ready();
    if (ready_rise_edges > 9) fail($sformatf("hitp_ready rose at edge %0d after the core reset, not within 8 cycles", ready_rise_edges));
    reg_expect(REG_ID, ID_VALUE);

    // registers back at their reset values, the table kept
    reg_expect(REG_DESC_STAGE + 16'd4, first_okay ? 32'h1111_1111 : 32'h0);
    reg_expect(REG_DESC_STAGE + 16'd12, 32'h0);
    reg_expect(REG_DESC_STAGE, 32'h0);
    reg_expect(REG_DESC_MESH, 32'h0);
    reg_expect(REG_ERR, 32'h0);
    reg_expect(REG_STATUS, 32'h0);
    drain();
    check_counters();
    check_descriptor(8'h00);
    check_descriptor(8'h7E);
    check_descriptor(8'hFF);

    // traffic to every slice, every block missing once
    for (int p = 0; p < PORTS; p++) port_gap[p] = 0;
    issue_pool(POOL_WORKLOAD);
    drain();
    foreach (l2_request_count[block]) expect_requests(block, 1, "traffic after a core reset");
    if (l2_request_count.num() != 32) fail($sformatf("%0d blocks requested after the core reset, expected 32", l2_request_count.num()));
    check_counters();

    // a core reset with fills outstanding
    reg_write(REG_CTRL, 32'h1);
    l2_delay_max = 40;
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < 100; k++) issue(p, pool_first[POOL_WORKLOAD] + 64 * p + (k * 7) % 64);
    core_wait(60);
    pending = 0;
    for (int id = 0; id < 4; id++) if (l2_pending_beats[id] != 0) pending++;
    if (pending == 0) fail("bench: no fill outstanding when the core reset came");
    core_reset(MIN_RESET + 7.7);
    core_wait(1);
    wait_ready();
    fab_wait(6);
    reg_expect(REG_ERR, 32'h0);
    l2_delay_max = 6;
    issue_pool(POOL_WORKLOAD);
    finish_traffic();
  endtask

  // run: reset_fab

  task automatic run_reset_fab();
    logic [31:0] data;
    bit error;
    logic [31:0] stage [8];
    longint earlier;

    start_run();
    commit_set(SET_BASE);
    warm(POOL_WORKLOAD);
    for (int w = 0; w < 8; w++) begin
      stage[w] = $urandom();
      reg_write(REG_DESC_STAGE + 16'(4 * w), stage[w]);
    end
    reg_write(REG_DESC_MESH, 32'h5A);

    // traffic, with misses, through two fabric resets
    for (int p = 0; p < PORTS; p++) begin
      port_gap[p] = 30;
      for (int k = 0; k < 300; k++) issue(p, pool_first[POOL_WORKLOAD] + 64 * p + k % 64);
    end
    for (int n = 14; n < 22; n++) issue(n % PORTS, pool_first[POOL_FILL] + n);
    core_wait(100);
    reg_expect(REG_DESC_STAGE, stage[0]);
    earlier = prims_total;
    fab_rst_n = 1'b0;
    fab_wait(5);

    // transfers during the reset are answered at once and not taken
    ahb_transfer(1'b1, REG_DESC_STAGE + 16'd8, ~stage[2], data, error);
    if (error || ahb_waits != 0) fail($sformatf("write during fabric reset got %s after %0d wait states", error ? "ERROR" : "OKAY", ahb_waits));
    ahb_transfer(1'b0, REG_ID, 32'h0, data, error);
    if (error || ahb_waits != 0) fail($sformatf("read during fabric reset got %s after %0d wait states", error ? "ERROR" : "OKAY", ahb_waits));
    #(fab_assert_time + 60.0 - $realtime);
    if (prims_total == earlier) fail("no primitive returned during the fabric reset");

    // an access in the first cycle after the release
    fab_step();
    fab_rst_n = 1'b1;
    reg_expect(REG_ID, ID_VALUE);
    expect_first_cycle("read of ID");

    // a minimum-length fabric reset, then a write in the first cycle
    reg_expect(REG_DESC_STAGE, stage[0]);
    core_wait(50);
    fab_step();
    fab_reset(MIN_RESET);
    reg_write(REG_DESC_STAGE + 16'd16, 32'h4444_4444);
    expect_first_cycle("write of DESC_STAGE4");
    stage[4] = 32'h4444_4444;
    reg_expect(REG_DESC_STAGE + 16'd16, stage[4]);

    drain();
    for (int w = 0; w < 8; w++) reg_expect(REG_DESC_STAGE + 16'(4 * w), stage[w]);
    reg_expect(REG_DESC_MESH, 32'h5A, 32'hFF);
    check_counters();
    check_descriptor(8'h11);
    check_descriptor(8'hC8);
    finish_traffic();
  endtask

  // run: reset_fab_edges

  localparam real OUTPUT_DELAY = 0.05;

  int case_count = 0;
  int case_misses = 0;

  function automatic void record_case(bit good, string message);
    case_count++;
    if (!good) begin
      case_misses++;
      fail(message);
    end
  endfunction

  function automatic void report_cases(string what, int expected);
    $display("fabric reset edges: %s: %0d of %0d cases wrong", what, case_misses, case_count);
    if (case_count != expected) fail($sformatf("bench: %s ran %0d cases, expected %0d", what, case_count, expected));
    case_count = 0;
    case_misses = 0;
  endfunction

  function automatic string response_name(bit error);
    if (error) return "ERROR";
    return "OKAY";
  endfunction

  task automatic ahb_drive_write(logic [15:0] address);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
  endtask

  task automatic ahb_drive_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd0;
  endtask

  // at least MIN_RESET after the fall, SETTLE after an edge
  task automatic release_fab_reset(realtime fall);
    #(fall + MIN_RESET - $realtime);
    fab_step();
    fab_rst_n = 1'b1;
  endtask

  // A word write whose data phase is cut by a fabric reset falling offset ns after its address
  // phase. The master shares the reset, so HWDATA turns to junk at the fall. Here the master's
  // outputs change OUTPUT_DELAY after the edge, so that a fall at 100 ps finds the write data
  // already on the bus.
  task automatic caught_write(logic [15:0] address, logic [31:0] earlier, logic [31:0] value,
                              logic [31:0] junk, real offset);
    realtime fall;
    logic [31:0] now;

    reg_write(address, earlier);
    fab_wait(2);
    ahb_drive_write(address);
    @(posedge fab_clk);
    #(OUTPUT_DELAY);
    ahb_drive_idle();
    ahb_hwdata = value;
    #(offset - OUTPUT_DELAY);
    fall = $realtime;
    fab_rst_n = 1'b0;
    ahb_hwdata = junk;
    release_fab_reset(fall);

    fab_wait(4);
    reg_read(address, now);
    record_case(now === earlier || now === value,
                $sformatf("write of %h to %s, fabric reset %0.0f ps after its address phase: reads %h, before %h, junk %h",
                          value, reg_name(address), offset * 1000.0, now, earlier, junk));
  endtask

  // A fabric reset, then a word write whose address phase ends at the third edge after the
  // release, cut by a second fabric reset offset ns after that edge. The master holds HWDATA
  // up to the next edge and then drives junk.
  task automatic restart_write(logic [15:0] address, logic [31:0] value, logic [31:0] junk, real offset);
    realtime fall;

    fab_step();
    fab_reset(MIN_RESET);
    fab_wait(2);
    ahb_drive_write(address);
    @(posedge fab_clk);
    #(OUTPUT_DELAY);
    ahb_drive_idle();
    ahb_hwdata = value;
    #(offset - OUTPUT_DELAY);
    fall = $realtime;
    fab_rst_n = 1'b0;
    @(posedge fab_clk);
    #(OUTPUT_DELAY);
    ahb_hwdata = junk;
    release_fab_reset(fall);
    fab_wait(4);
  endtask

  task automatic run_reset_fab_edges();
    start_run();

    // writes cut in their data phase by a fabric reset
    for (int n = 0; n < 12; n++) caught_write(REG_DESC_MESH, 32'hCC, 32'h08, 32'hA5, 0.1 + 0.18 * n);
    report_cases("write of DESC_MESH caught by a fabric reset", 12);
    for (int n = 0; n < 12; n++) begin
      logic [31:0] earlier = $urandom() & 32'h3FFF_FFFF;
      logic [31:0] value = $urandom() | 32'h8000_0000;
      caught_write(REG_DESC_STAGE + 16'(4 * (n % 8)), earlier, value, 32'h5A5A_5A5A, 0.1 + 0.18 * n);
    end
    report_cases("write of DESC_STAGE caught by a fabric reset", 12);

    // the first write after a fabric reset, cut by a second one
    for (int n = 0; n < 10; n++) begin
      logic [31:0] now;
      reg_write(REG_DESC_MESH, 32'h09);
      restart_write(REG_DESC_MESH, 32'h44, 32'hC3, 0.1 + 0.24 * n);
      reg_read(REG_DESC_MESH, now);
      record_case(now === 32'h09 || now === 32'h44,
                  $sformatf("write of 44 to DESC_MESH, second fabric reset %0.0f ps after its address phase: reads %h, before 09, junk c3",
                            (0.1 + 0.24 * n) * 1000.0, now));
    end
    report_cases("write of DESC_MESH after a fabric reset, caught by another", 10);

    // A load caught the same way, with the command of a commit as junk. The stage and the entry
    // differ, so a load, no load and a commit can all be told apart.
    for (int n = 0; n < 10; n++) begin
      logic [7:0] mesh = 8'hB0 + 8'(n);
      logic [255:0] entry;
      logic [255:0] stage;
      logic [255:0] now;
      logic [255:0] held;
      string stage_note;
      string entry_note;

      for (int w = 0; w < 8; w++) begin
        entry[32 * w +: 32] = $urandom();
        stage[32 * w +: 32] = ~entry[32 * w +: 32];
      end
      commit_descriptor(mesh, entry);
      for (int w = 0; w < 8; w++) reg_write(REG_DESC_STAGE + 16'(4 * w), stage[32 * w +: 32]);
      restart_write(REG_DESC_CMD, 32'd2, 32'd1, 0.1 + 0.24 * n);
      for (int w = 0; w < 8; w++) begin
        logic [31:0] word;
        reg_read(REG_DESC_STAGE + 16'(4 * w), word);
        now[32 * w +: 32] = word;
      end
      load_descriptor(mesh, held);
      if (now === stage) stage_note = "kept";
      else if (now === entry) stage_note = "loaded";
      else stage_note = "neither kept nor loaded";
      if (held === entry) entry_note = "kept";
      else if (held === stage) entry_note = "overwritten by the stage";
      else entry_note = "changed";
      record_case((now === stage || now === entry) && held === entry,
                  $sformatf("load of entry %h, second fabric reset %0.0f ps after its address phase: stage %s, entry %s",
                            mesh, (0.1 + 0.24 * n) * 1000.0, stage_note, entry_note));
      table_model[int'(mesh)] = held;
    end
    report_cases("load after a fabric reset, caught by another", 10);

    // a write whose address phase ends at the first or second edge after a fabric release
    for (int n = 0; n < 16; n++) begin
      int word = (n / 2) % 8;
      bit late = n % 2;
      logic [15:0] address = REG_DESC_STAGE + 16'(4 * word);
      logic [31:0] earlier = $urandom();
      logic [31:0] value = earlier ^ ($urandom() | 32'h1);
      logic [31:0] unused;
      logic [31:0] now;
      bit error;
      int edges;

      reg_write(address, earlier);
      fab_step();
      fab_reset(MIN_RESET);
      if (late) fab_step();
      ahb_transfer(1'b1, address, value, unused, error);
      edges = fab_edges_between(fab_release_time, ahb_address_time);
      if (edges != 1 + late) fail($sformatf("bench: address phase at edge %0d after the fabric release, not %0d", edges, 1 + late));
      reg_read(address, now);
      record_case(!error && now === value,
                  $sformatf("write of %h to %s at edge %0d after the fabric release: %s, reads %h, before %h",
                            value, reg_name(address), edges, response_name(error), now, earlier));
    end
    report_cases("write in the first two cycles after a fabric reset", 16);
    reg_expect(REG_ID, ID_VALUE);
  endtask

  // run: reset_sweep

  localparam int VERDICT_EITHER = 0;
  localparam int VERDICT_BEFORE = 1;
  localparam int VERDICT_AFTER = 2;
  localparam int VERDICT_REFUSED = 3;
  localparam int VERDICT_IGNORED = 4;

  logic [31:0] sweep_stage [8];
  logic [7:0] sweep_mesh = '0;

  task automatic reset_pulse(bit core_kind, real length);
    if (core_kind) core_rst_n = 1'b0;
    else fab_rst_n = 1'b0;
    #(length);
    if (core_kind) core_rst_n = 1'b1;
    else fab_rst_n = 1'b1;
  endtask

  task automatic load_sweep(logic [7:0] mesh, output logic [255:0] descriptor);
    load_descriptor(mesh, descriptor);
    for (int w = 0; w < 8; w++) sweep_stage[w] = descriptor[32 * w +: 32];
    sweep_mesh = mesh;
  endtask

  // One access with one reset landing at offset ns from its address phase, or released at
  // offset ns before it; the access must end once, or with ERROR, and never run twice.
  task automatic sweep_iteration(bit core_kind, bit release_phase, real offset, int op, int iteration);
    logic [31:0] value = $urandom();
    logic [31:0] earlier = '0;
    logic [31:0] now;
    logic [31:0] rdata;
    logic [15:0] address;
    logic [255:0] entry_before;
    logic [255:0] entry_new;
    logic [255:0] entry_now;
    logic [7:0] mesh = 8'h80 + 8'(iteration % 16);
    int j = iteration % 8;
    bit write;
    bit error;
    int verdict;
    realtime assert_at;
    realtime release_at;
    string what;

    // prepare
    case (op)
      0: begin
        address = REG_DESC_STAGE + 16'(4 * j);
        earlier = sweep_stage[j];
      end
      1: begin
        address = REG_DESC_MESH;
        value = {24'h0, value[7:0]};
        earlier = {24'h0, sweep_mesh};
      end
      2: begin
        reg_write(REG_DESC_MESH, {24'h0, mesh});
        sweep_mesh = mesh;
        sweep_stage[j] = value;
        reg_write(REG_DESC_STAGE + 16'(4 * j), value);
        address = REG_DESC_CMD;
        value = 32'd1;
        entry_before = table_model[int'(mesh)];
        for (int w = 0; w < 8; w++) entry_new[32 * w +: 32] = sweep_stage[w];
      end
      3: begin
        address = REG_ID;
        reg_expect(REG_DESC_STAGE + 16'(4 * j), sweep_stage[j]);
      end
      default: begin
        address = REG_DESC_STAGE + 16'(4 * j);
        earlier = sweep_stage[j];
        reg_expect(REG_ID, ID_VALUE);
      end
    endcase
    write = op <= 2;
    what = $sformatf("%s reset %s at %0.2f ns, %s %s", core_kind ? "core" : "fabric",
                     release_phase ? "released" : "asserted", offset, write ? "write to" : "read of", reg_name(address));

    // access and reset
    fab_step();
    if (!release_phase) begin
      // Offsets below -2 would put the assertion before the iteration's first fabric edge,
      // so the access starts two cycles later instead.
      int lead = offset < -2 ? 2 : 0;
      assert_at = fab_edge_time + (lead + 1) * FAB_PERIOD + offset + 0.13;
      fork
        begin
          if (lead > 0) fab_wait(lead);
          ahb_transfer(write, address, value, rdata, error);
        end
        begin
          #(assert_at - $realtime);
          reset_pulse(core_kind, MIN_RESET + 0.05 * (iteration % 7));
        end
      join
    end else begin
      release_at = $realtime + MIN_RESET + 0.13;
      fork
        reset_pulse(core_kind, MIN_RESET + 0.13);
        begin
          #(release_at + offset - FAB_PERIOD - $realtime);
          ahb_transfer(write, address, value, rdata, error);
        end
      join
    end
    fab_wait(8);
    core_wait(12);
    if (core_kind) begin
      for (int w = 0; w < 8; w++) sweep_stage[w] = '0;
      sweep_mesh = '0;
    end

    // what the spec demands of this access
    begin
      realtime asserted = core_kind ? core_assert_time : fab_assert_time;
      realtime released = core_kind ? core_release_time : fab_release_time;
      int after_assert = fab_edges_between(asserted, ahb_address_time);
      int after_release = fab_edges_between(released, ahb_address_time);
      if (ahb_done_time < asserted) verdict = VERDICT_BEFORE;
      else if (ahb_address_time > released && after_release >= (core_kind ? 5 : 1)) verdict = VERDICT_AFTER;
      else if (!core_kind && ahb_address_time > asserted && ahb_address_time < released) verdict = VERDICT_IGNORED;
      else if (core_kind && ahb_address_time > asserted && ahb_address_time < released && after_assert > 4) verdict = VERDICT_REFUSED;
      else verdict = VERDICT_EITHER;
    end
    $display("sweep: %s: %s, address phase at fabric edge %0d after the assertion, %0d after the release",
             what, error ? "ERROR" : "OKAY", fab_edges_between(core_kind ? core_assert_time : fab_assert_time, ahb_address_time),
             fab_edges_between(core_kind ? core_release_time : fab_release_time, ahb_address_time));
    if ((verdict == VERDICT_BEFORE || verdict == VERDICT_AFTER || verdict == VERDICT_IGNORED) && error)
      fail($sformatf("%s: ERROR where the access must be served", what));
    if (verdict == VERDICT_REFUSED && !error) fail($sformatf("%s: OKAY during core reset", what));

    // its effect, at most once
    if (op <= 1) begin
      logic [31:0] mask = (op == 1) ? 32'hFF : 32'hFFFF_FFFF;
      bit may_before;
      bit may_value;
      reg_read(address, now);
      if (core_kind) begin
        may_before = verdict != VERDICT_AFTER;
        may_value = verdict == VERDICT_AFTER || verdict == VERDICT_EITHER;
        earlier = '0;
      end else begin
        may_before = verdict == VERDICT_IGNORED || verdict == VERDICT_EITHER;
        may_value = verdict != VERDICT_IGNORED;
      end
      if (!((may_before && (now & mask) == (earlier & mask)) || (may_value && (now & mask) == (value & mask))))
        fail($sformatf("%s: %s reads %h, before %h, written %h", what, reg_name(address), now & mask, earlier & mask, value & mask));

      // a repeat would overwrite this later write
      value = $urandom();
      reg_write(address, value);
      fab_wait(20);
      reg_expect(address, value, mask);
      if (op == 0) sweep_stage[j] = value;
      else sweep_mesh = value[7:0];
    end else if (op == 2) begin
      bit may_before = verdict == VERDICT_REFUSED || verdict == VERDICT_IGNORED || verdict == VERDICT_EITHER;
      bit may_new = verdict != VERDICT_REFUSED && verdict != VERDICT_IGNORED;
      load_sweep(mesh, entry_now);
      if (!((may_before && entry_now == entry_before) || (may_new && entry_now == entry_new)))
        fail($sformatf("%s: entry %h holds %h, before %h, committed %h", what, mesh, entry_now, entry_before, entry_new));
      table_model[int'(mesh)] = entry_now;
      if (core_kind) check_descriptor(8'h00);

      // a repeat would commit this changed stage
      reg_write(REG_DESC_MESH, {24'h0, mesh});
      reg_write(REG_DESC_STAGE, ~entry_now[31:0]);
      fab_wait(20);
      load_sweep(mesh, entry_new);
      if (entry_new != entry_now) fail($sformatf("%s: commit repeated later, entry %h now %h", what, mesh, entry_new));
    end else if (!error && (core_kind || verdict == VERDICT_BEFORE || verdict == VERDICT_AFTER)) begin
      logic [31:0] expected = (op == 3) ? ID_VALUE : earlier;
      if (rdata !== expected && !(op == 4 && core_kind && rdata == 32'h0 && verdict != VERDICT_BEFORE))
        fail($sformatf("%s: OKAY with data %h, expected %h", what, rdata, expected));
    end
  endtask

  task automatic run_reset_sweep();
    int iteration = 0;

    start_run();
    for (int n = 0; n <= 16; n++) begin
      logic [255:0] descriptor;
      for (int w = 0; w < 8; w++) descriptor[32 * w +: 32] = $urandom();
      commit_descriptor(n == 16 ? 8'h00 : 8'h80 + 8'(n), descriptor);
      for (int w = 0; w < 8; w++) sweep_stage[w] = descriptor[32 * w +: 32];
      sweep_mesh = n == 16 ? 8'h00 : 8'h80 + 8'(n);
    end
    err_model = '0;

    for (int kind = 0; kind < 2; kind++) begin
      for (int phase = 0; phase < 2; phase++) begin
        for (int offset = phase ? -6 : -5; offset <= (phase ? 24 : 28); offset++) begin
          int op = (offset + 8 + 2 * phase + kind) % 5;
          if (kind == 1 && phase == 1 && op == 2) op = 0;
          sweep_iteration(kind == 1, phase == 1, offset, op, iteration);
          iteration++;
        end
      end
    end
    reg_expect(REG_ID, ID_VALUE);
  endtask

  // run: reset_min

  // A core reset whose first synchronized edge meets the cycle in which a commit starts must
  // neither commit nor write the reset staging registers into entry 0. The sweep above steps
  // in whole nanoseconds and misses that cycle.
  task automatic run_reset_commit();
    int iteration = 0;

    start_run();
    for (int n = 0; n <= 16; n++) begin
      logic [255:0] descriptor;
      for (int w = 0; w < 8; w++) descriptor[32 * w +: 32] = $urandom();
      commit_descriptor(n == 16 ? 8'h00 : 8'h80 + 8'(n), descriptor);
      for (int w = 0; w < 8; w++) sweep_stage[w] = descriptor[32 * w +: 32];
      sweep_mesh = n == 16 ? 8'h00 : 8'h80 + 8'(n);
    end
    err_model = '0;

    for (real offset = 0.0; offset <= 8.0; offset += 0.25) begin
      sweep_iteration(1'b1, 1'b0, offset, 2, iteration);
      iteration++;
    end
    reg_expect(REG_ID, ID_VALUE);
  endtask

  task automatic run_reset_min();
    real core_delay [4] = '{0.0, 0.0, 25.1, 0.0};
    real fab_delay [4] = '{0.0, 10.3, 0.0, 39.7};

    // both resets from the first instant for exactly the minimum length
    #(MIN_RESET);
    fab_rst_n = 1'b1;
    core_rst_n = 1'b1;
    driver_enable = 1'b1;
    core_wait(1);
    wait_ready();
    if (ready_rise_edges > 9) fail($sformatf("hitp_ready rose at edge %0d after the reset, not within 8 cycles", ready_rise_edges));
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_ERR, 32'h0);
    check_counters();
    commit_set(SET_BASE);
    issue_pool(POOL_LATENCY, 2);
    finish_traffic();

    // the core reset alone in mid-traffic
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < 100; k++) issue(p, pool_first[POOL_WORKLOAD] + 64 * p + k % 64);
    core_wait(50);
    core_reset(MIN_RESET);
    core_wait(1);
    wait_ready();
    fab_wait(6);
    reg_expect(REG_DESC_STAGE, 32'h0);
    check_descriptor(8'h55);
    issue_pool(POOL_LATENCY);
    finish_traffic();

    // the fabric reset alone, then an access in its first cycle
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < 50; k++) issue(p, pool_first[POOL_WORKLOAD] + 64 * p + k % 64);
    core_wait(20);
    fab_step();
    fab_reset(MIN_RESET);
    reg_write(REG_DESC_STAGE + 16'd20, 32'h5555_AAAA);
    expect_first_cycle("write of DESC_STAGE5");
    reg_expect(REG_DESC_STAGE + 16'd20, 32'h5555_AAAA);
    finish_traffic();

    // both together, in four overlaps
    for (int order = 0; order < 4; order++) begin
      for (int p = 0; p < PORTS; p++)
        for (int k = 0; k < 50; k++) issue(p, pool_first[POOL_WORKLOAD] + 64 * p + (k + order) % 64);
      core_wait(30);
      fork
        begin
          #(core_delay[order]);
          core_reset(MIN_RESET);
        end
        begin
          #(fab_delay[order]);
          fab_reset(MIN_RESET);
        end
      join
      core_wait(1);
      wait_ready();
      fab_wait(6);
      reg_expect(REG_ERR, 32'h0);
      reg_expect(REG_DESC_MESH, 32'h0);
      check_descriptor(committed_mesh(order));
      issue_pool(POOL_LATENCY);
      finish_traffic();
    end
  endtask

  // The design's assertions judge state that the reset has set. From a random
  // power-up state they would fire before the first reset reaches the slices,
  // so they stay off until the first core reset has been released.
  initial begin
    $assertoff;
    @(posedge core_rst_n);
    $asserton;
  end

  // run selection and watchdog

  real watchdog_ns = 200000.0;

  task automatic run_named(string name);
    case (name)
      "workload": run_workload();
      "latency": run_latency();
      "xbar": run_xbar();
      "buffers": run_buffers();
      "starve_redirect": run_starve_redirect();
      "starve_return": run_starve_return();
      "longest_first": run_longest_first();
      "fill": run_fill();
      "miss": run_miss();
      "errors": run_errors();
      "normals": run_normals();
      "registers": run_registers();
      "reset_core": run_reset_core();
      "reset_fab": run_reset_fab();
      "reset_fab_edges": run_reset_fab_edges();
      "reset_sweep": run_reset_sweep();
      "reset_commit": run_reset_commit();
      "reset_min": run_reset_min();
      default: fail($sformatf("unknown run %s", name));
    endcase
  endtask

  initial begin
    int seed = 1;
    int first = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("max_failures=%d", max_failures));
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    $timeformat(-9, 3, " ns", 12);
    load_cases();

    case (test_name)
      "workload": watchdog_ns = 120000.0;
      "reset_sweep": watchdog_ns = 150000.0;
      "reset_core,reset_commit": watchdog_ns = 150000.0;
      default: watchdog_ns = 60000.0;
    endcase
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: run %s not finished after %0.0f ns", test_name, watchdog_ns));
        finish_run();
      end
    join_none

    // runs named with commas follow each other (+test=xbar,buffers)
    for (int n = 0; n <= test_name.len(); n++) begin
      if (n == test_name.len() || test_name[n] == ",") begin
        run_named(test_name.substr(first, n - 1));
        first = n + 1;
      end
    end

    if (!finished) begin
      drain();
      if (outstanding != 0) fail($sformatf("%0d hits never answered", outstanding));
      finish_run();
    end
  end

endmodule
