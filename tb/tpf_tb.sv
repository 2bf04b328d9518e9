`timescale 1ns/1ps

module tpf_tb;

  import tpf_voxel_pkg::*;
  import tpf_ref_pkg::*;

  localparam bit [11:0] REG_ID             = 12'h000;
  localparam bit [11:0] REG_CTRL           = 12'h004;
  localparam bit [11:0] REG_STATUS         = 12'h008;
  localparam bit [11:0] REG_THRESH0        = 12'h010;
  localparam bit [11:0] REG_THRESH1        = 12'h014;
  localparam bit [11:0] REG_HYST           = 12'h018;
  localparam bit [11:0] REG_WINDOW         = 12'h01C;
  localparam bit [11:0] REG_DROP_COUNT     = 12'h020;
  localparam bit [11:0] REG_UPDATE_COUNT   = 12'h024;
  localparam bit [11:0] REG_GRANT_COUNT    = 12'h028;
  localparam bit [11:0] REG_RETRY_COUNT    = 12'h02C;
  localparam bit [11:0] REG_RESAMPLE_COUNT = 12'h030;
  localparam bit [11:0] REG_FILL_COUNT     = 12'h034;
  localparam bit [11:0] REG_EVICT_COUNT    = 12'h038;

  localparam bit [31:0] ID_VALUE = 32'h5450_4601;

  localparam int NEAR = 'h040;
  localparam int MID  = 'h200;
  localparam int FAR  = 'h600;

  localparam real RESET_MIN_NS = 40.0;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         csr_clk = 1'b0;
  logic         csr_rst_n = 1'b1;
  logic         scan_en = 1'b0;
  logic [20:0]  scan_in = '0;
  logic [20:0]  scan_out;
  logic         prj_alloc_valid = 1'b0;
  logic         prj_alloc_ready;
  logic [47:0]  prj_alloc_data = '0;
  logic         prj_resp_valid;
  logic         prj_resp_ready = 1'b0;
  logic [15:0]  prj_resp_data;
  logic [3:0]   prj_upd_valid = '0;
  logic [3:0]   prj_upd_ready;
  logic [255:0] prj_upd_data = '0;
  logic         fab_in_valid = 1'b0;
  logic         fab_in_ready;
  logic         fab_in_head = 1'b0;
  logic [127:0] fab_in_data = '0;
  logic         fab_out_valid;
  logic         fab_out_ready = 1'b0;
  logic         fab_out_head;
  logic [127:0] fab_out_data;
  logic         csr_req = 1'b0;
  logic         csr_ack;
  logic         csr_write = 1'b0;
  logic [11:0]  csr_addr = '0;
  logic [31:0]  csr_wdata = '0;
  logic [31:0]  csr_rdata;

  tpf_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .csr_clk(csr_clk),
    .csr_rst_n(csr_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .prj_alloc_valid(prj_alloc_valid),
    .prj_alloc_ready(prj_alloc_ready),
    .prj_alloc_data(prj_alloc_data),
    .prj_resp_valid(prj_resp_valid),
    .prj_resp_ready(prj_resp_ready),
    .prj_resp_data(prj_resp_data),
    .prj_upd_valid(prj_upd_valid),
    .prj_upd_ready(prj_upd_ready),
    .prj_upd_data(prj_upd_data),
    .fab_in_valid(fab_in_valid),
    .fab_in_ready(fab_in_ready),
    .fab_in_head(fab_in_head),
    .fab_in_data(fab_in_data),
    .fab_out_valid(fab_out_valid),
    .fab_out_ready(fab_out_ready),
    .fab_out_head(fab_out_head),
    .fab_out_data(fab_out_data),
    .csr_req(csr_req),
    .csr_ack(csr_ack),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_rdata(csr_rdata)
  );

  tpf_ref_model model;

  string  test_name = "";
  int     seed = '0;
  real    period_ns = 0.0;
  real    csr_period_ns = 0.0;
  longint cycle = '0;
  longint csr_cycle = '0;
  longint cycle_limit = '0;
  int     error_count = '0;

  // run control

  function automatic void fail(string text);
    error_count++;
    if (error_count <= 40)
      $display("BENCH FAIL %s (cycle %0d)", text, cycle);
  endfunction

  function automatic void note(string text);
    $display("note: %s (cycle %0d)", text, cycle);
  endfunction

  function automatic void drain_model_errors();
    while (model.errors.size() > 0)
      fail(model.errors.pop_front());
  endfunction

  int unsigned rng_state = '0;

  function automatic int unsigned random_word();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random_word() % 100) < percent;
  endfunction

  function automatic real random_fraction(real low, real high);
    return low + (high - low) * real'(random_word() % 1000) / 1000.0;
  endfunction

  // clocks

  task automatic run_clk();
    int  period_ps;
    real high_ns;
    real low_ns;
    period_ps = int'(period_ns * 1000.0 + 0.5);
    high_ns = real'(period_ps / 2) / 1000.0;
    low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    #(random_fraction(0.0, period_ns));
    forever begin
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
      #(low_ns);
    end
  endtask

  task automatic run_csr_clk();
    #(random_fraction(0.0, csr_period_ns));
    forever begin
      csr_clk = 1'b1;
      #(csr_period_ns / 2.0);
      csr_clk = 1'b0;
      #(csr_period_ns / 2.0);
    end
  endtask

  // register values that the bench wrote, as the core holds them

  int thresh0 = '0;
  int thresh1 = '0;
  int hyst = '0;
  int window = '0;

  function automatic void registers_to_reset_values();
    thresh0 = 12'h100;
    thresh1 = 12'h400;
    hyst = 12'h020;
    window = 16'h0400;
  endfunction

  // expected counters since the last core reset
  int unsigned expected_updates = '0;
  int unsigned expected_drops = '0;
  int unsigned expected_grants = '0;
  int unsigned expected_retries = '0;
  int unsigned expected_resamples = '0;
  int unsigned expected_fills = '0;
  int unsigned expected_evicts = '0;

  function automatic void counters_to_zero();
    expected_updates = 0;
    expected_drops = 0;
    expected_grants = 0;
    expected_retries = 0;
    expected_resamples = 0;
    expected_fills = 0;
    expected_evicts = 0;
  endfunction

  // core reset bookkeeping
  bit     core_checks = '0;
  bit     csr_checks = '0;
  int     core_resets = '0;
  longint release_cycle = '0;
  longint release_csr_cycle = -100;
  int     reset_edges_offered = '0;
  bit     sweep_seen = '0;
  int     sweep_cycles = '0;

  // allocation requests
  bit        alloc_pending = '0;
  bit        alloc_presenting = '0;
  bit [47:0] alloc_word = '0;
  bit        response_wait = '0;
  longint    request_accept_cycle = '0;
  int        request_window = '0;
  bit        request_quiet = '0;
  int        request_free = '0;
  int        request_first_state = '0;
  int unsigned request_fills = '0;
  int        request_issued = '0;
  int        request_done = '0;
  bit [15:0] request_result = '0;
  bit        request_aborted = '0;
  longint    resp_valid_since = '0;
  bit        resp_valid_seen = '0;
  bit [15:0] resp_last_data = '0;
  bit        set_full = '0;
  longint    grant_cycle = '0;

  // handle windows, counted from the first cycle of the granted response
  longint window_end [64] = '{default: '0};
  bit     window_set [64] = '{default: '0};

  // update lanes
  typedef struct {
    bit [63:0] word;
    bit        late;
    int        expect_result;
  } lane_item_t;

  localparam int NO_UPDATE = -2;

  lane_item_t lane_queue [4][$];
  lane_item_t lane_item [4] = '{default: '{default: '0}};
  bit         lane_busy [4] = '{default: '0};
  longint     lane_since [4] = '{default: '0};
  int         lane_gap_percent = '0;
  bit         lane_abort = '0;
  longint     last_update_cycle = '0;
  int unsigned accepted_updates = '0;
  int unsigned late_accepted = '0;
  int         window_margin = '0;
  int         owner [bit [44:0]];

  bit         stream_on = '0;
  bit [8:0]   stream_handles [4][$];
  int         stream_weight_max = '0;
  int         stream_slice = -1;
  int         stream_bank = -1;
  longint     lane_accept_cycle [4] = '{default: '0};

  // fabric
  typedef struct {
    bit        head;
    bit [127:0] data;
    longint    not_before;
    int        kind;
    int        epoch;
    bit        last;
  } beat_t;

  localparam int BEAT_DATA    = 0;
  localparam int BEAT_FILL    = 1;
  localparam int BEAT_BARRIER = 2;

  beat_t     fab_in_queue [$];
  beat_t     fab_in_beat = '{default: '0};
  bit        fab_in_busy = '0;
  int        fab_in_gap_percent = '0;
  int        fab_out_ready_percent = '0;
  int        resp_ready_percent = '0;
  int        fill_latency_min = '0;
  int        fill_latency_max = '0;
  bit        hold_answers = '0;
  int        fill_data_beats = '0;
  int        fill_answers_taken = '0;

  bit        evict_active = '0;
  bit        evict_cut = '0;
  brick_id_t evict_id = '0;
  int        evict_beats = '0;
  tpf_brick  evict_data;
  int        fill_tag = '0;
  bit        fill_outstanding = '0;
  bit        expect_barrier = '0;
  bit        barrier_answered = '0;
  bit        barrier_known = '0;
  int        barrier_tag = '0;
  int        resets_since_barrier = '0;
  bit        flush_active = '0;
  bit        flushed [brick_id_t];
  bit        fab_out_pending = '0;
  int        hold_beats_left = -1;
  int        hold_bricks = '0;
  bit        fab_out_held = '0;
  bit        fab_out_last_head = '0;
  bit [127:0] fab_out_last_data = '0;
  bit        resp_pending = '0;

  // register port
  typedef struct {
    bit        write;
    bit [11:0] address;
    bit [31:0] data;
  } csr_op_t;

  csr_op_t   csr_queue [$];
  csr_op_t   csr_current = '{default: '0};
  int        csr_issued = '0;
  int        csr_finished = '0;
  bit [31:0] csr_result [int];
  bit        csr_aborted [int];
  int        csr_state = '0;
  longint    csr_start = '0;
  bit        csr_core_reset_hit = '0;
  bit        csr_core_reset_start = '0;
  bit        csr_raised_early = '0;
  longint    csr_reset_allowance = '0;
  bit        csr_ack_seen = '0;
  longint    csr_req_cycle = '0;
  bit        csr_manual = '0;

  localparam int CSR_IDLE     = 0;
  localparam int CSR_WAIT_ACK = 1;
  localparam int CSR_WAIT_LOW = 2;

  // projection unit and fabric, clk domain

  task automatic check_core_outputs();
    logic [8:0] control;
    control = {prj_alloc_ready, prj_resp_valid, prj_upd_ready, fab_in_ready, fab_out_valid, fab_out_head};
    if ($isunknown(control))
      fail($sformatf("control output unknown: %b", control));
    if (prj_resp_valid === 1'b1 && $isunknown(prj_resp_data))
      fail("prj_resp_data unknown while valid");
    if (fab_out_valid === 1'b1 && $isunknown(fab_out_data))
      fail("fab_out_data unknown while valid");
    if (!rst_n && (prj_alloc_valid || |prj_upd_valid || fab_in_valid || prj_resp_ready || fab_out_ready))
      reset_edges_offered++;
    if (!rst_n && (prj_alloc_ready || prj_resp_valid || |prj_upd_ready || fab_in_ready || fab_out_valid))
      fail($sformatf("ready or valid high at a clk edge in core reset: alloc_ready %b resp_valid %b upd_ready %b fab_in_ready %b fab_out_valid %b",
                     prj_alloc_ready, prj_resp_valid, prj_upd_ready, fab_in_ready, fab_out_valid));
    if (rst_n && cycle < release_cycle + 2048 && (prj_alloc_ready || |prj_upd_ready))
      fail($sformatf("prj ready high %0d cycles after core reset release", cycle - release_cycle));
    if (rst_n && !sweep_seen && prj_alloc_ready) begin
      sweep_seen = 1'b1;
      sweep_cycles = int'(cycle - release_cycle);
    end
  endtask

  function automatic void check_eligible(brick_id_t id, string what);
    int slot;
    if (!model.slot_of.exists(id))
      return;
    slot = model.slot_of[id];
    if (window_set[slot] && cycle + 2 < window_end[slot])
      fail($sformatf("%s of %s (slot %0d) while its window runs until cycle %0d", what, id_name(id), slot,
                     window_end[slot]));
    for (int i = 0; i < 4; i++)
      if (lane_busy[i] && lane_since[i] < request_accept_cycle && int'(lane_item[i].word[8:3]) == slot
          && lane_item[i].word[2:0] == model.slot_gen[slot])
        fail($sformatf("%s of %s while lane %0d presents an update to it since cycle %0d", what, id_name(id), i,
                       lane_since[i]));
  endfunction

  function automatic bit all_quiet();
    for (int s = 0; s < 64; s++)
      if (window_set[s] && window_end[s] + 8 > cycle)
        return 1'b0;
    for (int i = 0; i < 4; i++)
      if (lane_busy[i])
        return 1'b0;
    return last_update_cycle + 200 < cycle;
  endfunction

  task automatic step_alloc();
    if (prj_alloc_valid && prj_alloc_ready && rst_n) begin
      alloc_presenting = 1'b0;
      response_wait = 1'b1;
      request_accept_cycle = cycle;
      request_window = window;
      request_quiet = all_quiet();
      request_free = 64 - model.resident.size();
      request_fills = expected_fills;
      model.request_begin(alloc_word[35:0], int'(alloc_word[47:36]), thresh0, thresh1, hyst);
      request_first_state = model.request_state;
    end
    if (!alloc_presenting && alloc_pending) begin
      alloc_presenting = 1'b1;
      alloc_pending = 1'b0;
    end
    prj_alloc_valid <= alloc_presenting;
    prj_alloc_data <= alloc_word;
  endtask

  task automatic step_response();
    if (core_checks && resp_pending && rst_n && (prj_resp_valid !== 1'b1 || prj_resp_data !== resp_last_data))
      fail("prj_resp_valid or prj_resp_data changed before its transfer");
    resp_pending = core_checks && rst_n && prj_resp_valid === 1'b1 && !prj_resp_ready;
    resp_last_data = prj_resp_data;

    if (prj_resp_valid && !resp_valid_seen) begin
      resp_valid_seen = 1'b1;
      resp_valid_since = cycle;
    end

    if (prj_resp_valid && prj_resp_ready && rst_n) begin
      bit [15:0] response;
      response = prj_resp_data;
      resp_valid_seen = 1'b0;
      if (!response_wait) begin
        fail($sformatf("response 0x%04x with no allocation request outstanding", response));
      end else begin
        model.request_response(response);
        if (response[15:14] == 2'd0) begin
          int slot;
          slot = int'(response[8:3]);
          expected_grants++;
          grant_cycle = cycle;
          window_set[slot] = 1'b1;
          window_end[slot] = resp_valid_since + request_window;
        end else begin
          expected_retries++;
          if (model.open_updates.size() > 0) begin
            expected_updates += model.open_updates.size();
            model.resolve_open(model.open_updates.size());
          end
          if (request_quiet)
            fail("retry response although every slot was eligible when the request was taken");
          else if (request_first_state == model.EXPECT_GRANT)
            fail("retry response to a request for a resident brick");
          else if (request_first_state == model.EXPECT_FILL && expected_fills == request_fills && request_free > 8
                   && !set_full)
            fail($sformatf("retry response before any FILL with %0d slots free", request_free));
        end
        response_wait = 1'b0;
        request_result = response;
        request_aborted = 1'b0;
        request_done = request_issued;
      end
    end
    prj_resp_ready <= chance(resp_ready_percent);
  endtask

  function automatic bit window_open_for(bit [8:0] handle, int margin);
    int slot;
    slot = int'(handle[8:3]);
    return window_set[slot] && cycle + margin < window_end[slot];
  endfunction

  function automatic lane_item_t stream_item(int lane);
    lane_item_t item;
    int         slice;
    int         count;
    bit [8:0]   handle;
    slice = (stream_slice >= 0) ? stream_slice : int'((lane + cycle) % 4);
    item.late = 1'b0;
    item.expect_result = NO_UPDATE;
    item.word = '0;
    count = stream_handles[slice].size();
    if (count == 0)
      return item;
    // one bank: each lane keeps to its own brick, so that half-rows stay with one lane
    if (stream_bank >= 0)
      handle = stream_handles[slice][lane % count];
    else
      handle = stream_handles[slice][random_range(0, count - 1)];
    if (!window_open_for(handle, window_margin))
      return item;
    item.expect_result = -1;
    item.word[8:0] = handle;
    if (stream_bank >= 0)
      item.word[15:9] = 7'(bank_half_row(stream_bank, random_range(0, 15)));
    else
      item.word[15:9] = {5'(random_word() % 32), 2'(lane)};
    for (int i = 0; i < 4; i++) begin
      item.word[16 + 10*i +: 10] = 10'(random_range(-512, 511));
      item.word[56 + 2*i +: 2] = 2'(random_range(0, stream_weight_max));
    end
    return item;
  endfunction

  function automatic void accept_update(int lane);
    lane_item_t item;
    brick_id_t  target;
    int         result;
    bit [44:0]  owner_key;
    item = lane_item[lane];
    result = model.update(item.word, target, item.expect_result == UPDATE_OPEN);
    case (result)
      UPDATE_FUSED:   expected_updates++;
      UPDATE_DROPPED: expected_drops++;
      UPDATE_OPEN:    ;
      default:        fail($sformatf("bench sent update 0x%016x to a slot whose generation it does not know", item.word));
    endcase
    if (item.expect_result >= 0 && item.expect_result != UPDATE_OPEN && result != item.expect_result)
      fail($sformatf("bench expected update 0x%016x to be %s", item.word,
                     item.expect_result == UPDATE_FUSED ? "fused" : "dropped"));
    if (result == UPDATE_FUSED) begin
      owner_key = {target[37:0], item.word[15:9]};
      if (owner.exists(owner_key) && owner[owner_key] != lane)
        fail($sformatf("bench: lanes %0d and %0d both update half-row %0d of %s", owner[owner_key], lane,
                       item.word[15:9], id_name(target)));
      owner[owner_key] = lane;
      if (item.late && !window_open_for(item.word[8:0], 0))
        late_accepted++;
    end
    accepted_updates++;
    last_update_cycle = cycle;
  endfunction

  task automatic step_lanes();
    for (int i = 0; i < 4; i++) begin
      if (prj_upd_valid[i] && prj_upd_ready[i] && rst_n) begin
        accept_update(i);
        lane_accept_cycle[i] = cycle;
        lane_busy[i] = 1'b0;
      end
      if (!rst_n || lane_abort) begin
        lane_busy[i] = 1'b0;
        lane_queue[i].delete();
      end
      if (!lane_busy[i] && rst_n && !lane_abort) begin
        if (lane_queue[i].size() > 0) begin
          if (!chance(lane_gap_percent) && (lane_queue[i][0].late || window_open_for(lane_queue[i][0].word[8:0],
                                                                                    window_margin))) begin
            lane_item[i] = lane_queue[i].pop_front();
            lane_busy[i] = 1'b1;
            lane_since[i] = cycle + 1;
          end
        end else if (stream_on && !chance(lane_gap_percent)) begin
          lane_item_t item;
          item = stream_item(i);
          if (item.expect_result != NO_UPDATE) begin
            lane_item[i] = item;
            lane_busy[i] = 1'b1;
            lane_since[i] = cycle + 1;
          end
        end
      end
      prj_upd_valid[i] <= lane_busy[i];
      prj_upd_data[64*i +: 64] <= lane_item[i].word;
    end
    lane_abort = 1'b0;
  endtask

  // fabric model

  function automatic bit [127:0] answer_header(int opcode, int status, int tag, brick_id_t id, int named);
    bit [127:0] header;
    header = '0;
    header[3:0] = opcode[3:0];
    header[7:4] = status[3:0];
    header[15:8] = tag[7:0];
    header[27:16] = id[11:0];
    header[39:28] = id[23:12];
    header[51:40] = id[35:24];
    header[53:52] = id[37:36];
    header[55:54] = named[1:0];
    return header;
  endfunction

  function automatic void queue_beat(bit head, bit [127:0] data, longint not_before, int kind, bit last);
    beat_t beat;
    beat.head = head;
    beat.data = data;
    beat.not_before = not_before;
    beat.kind = kind;
    beat.epoch = core_resets;
    beat.last = last;
    fab_in_queue.push_back(beat);
  endfunction

  function automatic void fabric_header(bit [127:0] header);
    int        opcode;
    int        tag;
    brick_id_t id;
    opcode = int'(header[3:0]);
    tag = int'(header[15:8]);
    id = header[53:16];

    if (header[7:4] != 0 || header[55:54] != 0 || header[127:56] != '0)
      fail($sformatf("fab_out header 0x%032x has bits set outside its fields", header));
    if ((opcode == OP_EVICT || opcode == OP_REFINE || opcode == OP_COARSEN) && tag != 0)
      fail($sformatf("opcode %0d header with tag %0d", opcode, tag));
    if (evict_active) begin
      if (!evict_cut)
        fail($sformatf("header after %0d data beats of EVICT %s", evict_beats, id_name(evict_id)));
      evict_active = 1'b0;
    end
    evict_cut = 1'b0;
    if (expect_barrier && opcode != OP_BARRIER)
      fail($sformatf("first header after core reset has opcode %0d, not BARRIER", opcode));

    case (opcode)
      OP_BARRIER: begin
        // the barrier number survives resets, so only its step from the previous BARRIER is known
        if (!expect_barrier)
          fail("BARRIER without a core reset before it");
        if (barrier_known && tag != (barrier_tag + resets_since_barrier) % 256)
          fail($sformatf("BARRIER with tag %0d after %0d core resets since tag %0d", tag, resets_since_barrier,
                         barrier_tag));
        barrier_known = 1'b1;
        barrier_tag = tag;
        resets_since_barrier = 0;
        expect_barrier = 1'b0;
        queue_beat(1'b1, answer_header(OP_BARRIER, 0, tag, '0, 0), cycle + random_range(1, 12), BEAT_BARRIER, 1'b1);
      end

      OP_FILL: begin
        tpf_brick data;
        int       status;
        int       named;
        longint   ready_at;
        if (!barrier_answered)
          fail($sformatf("FILL %s before the BARRIER answer arrived", id_name(id)));
        if (fill_outstanding)
          fail($sformatf("FILL %s while another FILL is outstanding", id_name(id)));
        if (flush_active)
          fail($sformatf("FILL %s during a flush", id_name(id)));
        fill_tag = (fill_tag == 255) ? 1 : fill_tag + 1;
        if (tag != fill_tag)
          fail($sformatf("FILL %s with tag %0d, expected %0d", id_name(id), tag, fill_tag));
        fill_outstanding = 1'b1;
        expected_fills++;
        data = model.fabric_fill(id, status, named);
        model.request_fill(id, status, named);
        ready_at = cycle + random_range(fill_latency_min, fill_latency_max);
        queue_beat(1'b1, answer_header(OP_FILL, status, tag, id, named), ready_at, BEAT_FILL,
                   status != STATUS_PRESENT);
        if (status == STATUS_PRESENT)
          for (int k = 0; k < 64; k++)
            queue_beat(1'b0, {data.half_row(2*k + 1), data.half_row(2*k)}, 0, BEAT_DATA, k == 63);
      end

      OP_EVICT: begin
        expected_evicts++;
        if (!flush_active) begin
          if (!model.request_active)
            fail($sformatf("EVICT %s outside an allocation request and a flush", id_name(id)));
          if (model.request_holds(id))
            fail($sformatf("EVICT %s, which the request in progress needs", id_name(id)));
          check_eligible(id, "EVICT");
        end else if (flushed.exists(id)) begin
          fail($sformatf("flush wrote %s twice", id_name(id)));
        end
        evict_active = 1'b1;
        evict_id = id;
        evict_beats = 0;
        evict_data = new();
      end

      OP_REFINE: begin
        expected_resamples++;
        if (flush_active)
          fail($sformatf("REFINE %s during a flush", id_name(id)));
        model.request_refine(id);
        check_eligible(id, "upsample");
        model.refine(id);
      end

      OP_COARSEN: begin
        expected_resamples++;
        if (flush_active)
          fail($sformatf("COARSEN %s during a flush", id_name(id)));
        model.request_coarsen(id);
        if (id_level(id) > 0)
          for (int c = 0; c < 8; c++)
            check_eligible(id_child(id, c), "downsample");
        model.coarsen(id);
      end

      default:
        fail($sformatf("fab_out header with opcode %0d", opcode));
    endcase
  endfunction

  function automatic void fabric_data(bit [127:0] data);
    if (!evict_active) begin
      fail("fab_out data beat without an EVICT header");
      return;
    end
    evict_data.set_half_row(2*evict_beats, data[63:0]);
    evict_data.set_half_row(2*evict_beats + 1, data[127:64]);
    evict_beats++;
    if (evict_beats == 64) begin
      evict_active = 1'b0;
      model.evict(evict_id, evict_data, flush_active);
      if (flush_active)
        flushed[evict_id] = 1'b1;
    end
  endfunction

  task automatic step_fab_out();
    if (core_checks && fab_out_pending && rst_n
        && (fab_out_valid !== 1'b1 || fab_out_head !== fab_out_last_head || fab_out_data !== fab_out_last_data))
      fail("fab_out beat changed before its transfer");
    fab_out_pending = core_checks && rst_n && fab_out_valid === 1'b1 && !fab_out_ready;
    fab_out_last_head = fab_out_head;
    fab_out_last_data = fab_out_data;

    if (fab_out_valid && fab_out_ready && rst_n) begin
      if (fab_out_head)
        fabric_header(fab_out_data);
      else
        fabric_data(fab_out_data);
    end
    // stop the link with the given number of data beats of the flush's last EVICT left
    if (hold_beats_left >= 0 && flush_active && flushed.size() == hold_bricks - 1 && evict_active
        && 64 - evict_beats == hold_beats_left)
      fab_out_held = 1'b1;
    fab_out_ready <= !fab_out_held && chance(fab_out_ready_percent);
  endtask

  task automatic step_fab_in();
    if (fab_in_valid && fab_in_ready && rst_n) begin
      if (fab_in_beat.kind == BEAT_BARRIER && !expect_barrier && int'(fab_in_beat.data[15:8]) == barrier_tag)
        barrier_answered = 1'b1;
      if (fab_in_beat.kind == BEAT_DATA)
        fill_data_beats++;
      else
        fill_data_beats = 0;
      if (fab_in_beat.kind == BEAT_FILL)
        fill_answers_taken++;
      if (fab_in_beat.kind == BEAT_FILL && fab_in_beat.epoch == core_resets)
        fill_outstanding = 1'b0;
      fab_in_busy = 1'b0;
    end
    if (!fab_in_busy && fab_in_queue.size() > 0) begin
      beat_t next;
      next = fab_in_queue[0];
      if (cycle >= next.not_before && !(hold_answers && next.head) && !chance(fab_in_gap_percent)) begin
        fab_in_beat = fab_in_queue.pop_front();
        fab_in_busy = 1'b1;
      end
    end
    fab_in_valid <= fab_in_busy;
    fab_in_head <= fab_in_beat.head;
    fab_in_data <= fab_in_beat.data;
  endtask

  // random inputs on every port, protocol or not, to leave the design in a random state
  bit scramble_on = '0;

  task automatic scramble_core_inputs();
    prj_alloc_valid <= chance(50);
    prj_alloc_data <= {random_word(), random_word()};
    prj_resp_ready <= chance(50);
    prj_upd_valid <= 4'(random_word());
    for (int i = 0; i < 8; i++)
      prj_upd_data[32*i +: 32] <= random_word();
    fab_in_valid <= chance(50);
    fab_in_head <= chance(20);
    fab_in_data <= {random_word(), random_word(), random_word(), random_word()};
    fab_out_ready <= chance(50);
  endtask

  always @(posedge clk) begin
    cycle++;
    // outputs mean nothing until rst_n has been asserted once
    if (scramble_on) begin
      scramble_core_inputs();
    end else if (!core_checks) begin
      prj_alloc_valid <= 1'b0;
      prj_resp_ready <= 1'b0;
      prj_upd_valid <= '0;
      fab_in_valid <= 1'b0;
      fab_out_ready <= 1'b0;
    end else begin
      check_core_outputs();
      step_alloc();
      step_response();
      step_lanes();
      step_fab_out();
      step_fab_in();
    end
    drain_model_errors();
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run passed %0d cycles", cycle_limit));
      finish_run();
    end
  end

  // core reset, seen at the moment of assertion

  function automatic void core_reset_actions();
    core_resets++;
    sweep_seen = 1'b0;
    model.core_reset();
    if (response_wait) begin
      response_wait = 1'b0;
      request_aborted = 1'b1;
      request_done = request_issued;
    end
    resp_valid_seen = 1'b0;
    lane_abort = 1'b1;
    if (evict_active)
      evict_cut = 1'b1;
    fill_outstanding = 1'b0;
    fill_tag = 0;
    expect_barrier = 1'b1;
    barrier_answered = 1'b0;
    resets_since_barrier++;
    flush_active = 1'b0;
    foreach (window_set[s])
      window_set[s] = 1'b0;
    owner.delete();
    registers_to_reset_values();
    counters_to_zero();
    if (csr_state == CSR_WAIT_ACK) begin
      csr_core_reset_hit = 1'b1;
      csr_reset_allowance = 400;
    end
  endfunction

  always @(negedge rst_n) begin
    core_checks = 1'b1;
    core_reset_actions();
    #0.001;
    if (prj_alloc_ready !== 1'b0 || prj_resp_valid !== 1'b0 || prj_upd_ready !== 4'd0 || fab_in_ready !== 1'b0
        || fab_out_valid !== 1'b0)
      fail("ready or valid still high just after rst_n was asserted");
  end

  always @(posedge rst_n) begin
    release_cycle = cycle;
    release_csr_cycle = csr_cycle;
  end

  // register port engine

  always @(posedge csr_clk or negedge csr_rst_n) begin
    if (!csr_rst_n) begin
      if (!csr_manual)
        csr_req <= 1'b0;
      if (csr_state == CSR_WAIT_ACK) begin
        csr_aborted[csr_finished + 1] = 1'b1;
        csr_result[csr_finished + 1] = '0;
        csr_finished++;
      end else if (csr_state == CSR_WAIT_LOW) begin
        if (!csr_aborted[csr_finished + 1] && csr_current.write)
          register_written(csr_current.address, csr_current.data);
        csr_finished++;
      end
      csr_state = CSR_IDLE;
    end else begin
      csr_cycle++;
      case (csr_state)
        CSR_IDLE: begin
          if (csr_queue.size() > 0) begin
            csr_current = csr_queue.pop_front();
            csr_req <= 1'b1;
            csr_write <= csr_current.write;
            csr_addr <= csr_current.address;
            csr_wdata <= csr_current.data;
            csr_start = csr_cycle;
            csr_req_cycle = cycle;
            csr_core_reset_hit = 1'b0;
            csr_reset_allowance = 0;
            // a request raised while the core is in reset may wait for it or be ended at once
            csr_core_reset_start = !rst_n;
            // the core's reset state reaches the register side three csr_clk cycles late
            csr_raised_early = rst_n && csr_cycle - release_csr_cycle <= 3;
            if (!rst_n)
              csr_reset_allowance = 400;
            csr_state = CSR_WAIT_ACK;
          end else if (scramble_on) begin
            csr_req <= chance(50);
            csr_write <= chance(50);
            csr_addr <= 12'(random_word());
            csr_wdata <= random_word();
          end else if (!csr_manual) begin
            csr_req <= 1'b0;
          end
        end

        CSR_WAIT_ACK: begin
          if (csr_ack === 1'b1) begin
            if (csr_cycle - csr_start > 9 + csr_reset_allowance)
              fail($sformatf("csr_ack rose %0d csr_clk cycles after csr_req", csr_cycle - csr_start));
            // a read that the core finished before its reset may return its value or 0
            if (csr_core_reset_hit && csr_current.write && csr_rdata !== 32'd0)
              fail($sformatf("write ended by core reset acknowledged with rdata 0x%08x", csr_rdata));
            csr_result[csr_finished + 1] = csr_rdata;
            // a write raised early may or may not have been made, which only a read back tells
            csr_aborted[csr_finished + 1] = csr_core_reset_hit || csr_core_reset_start
                                            || (csr_raised_early && (csr_current.write || csr_rdata === 32'd0));
            csr_req <= 1'b0;
            csr_state = CSR_WAIT_LOW;
          end else if (csr_cycle - csr_start > 9 + csr_reset_allowance) begin
            fail($sformatf("no csr_ack %0d csr_clk cycles after csr_req", csr_cycle - csr_start));
            csr_start = csr_cycle + 1000;
          end
        end

        default: begin
          if (csr_ack === 1'b0) begin
            if (!csr_aborted[csr_finished + 1] && csr_current.write)
              register_written(csr_current.address, csr_current.data);
            csr_finished++;
            csr_state = CSR_IDLE;
          end
        end
      endcase
    end
  end

  always @(posedge csr_clk) begin
    if (csr_checks) begin
      if ($isunknown(csr_ack))
        fail("csr_ack unknown");
      if (!csr_rst_n && csr_ack)
        fail("csr_ack high at a csr_clk edge in register port reset");
      if (csr_ack === 1'b1 && !csr_ack_seen && !csr_req)
        fail("csr_ack rose without csr_req");
      if (csr_ack === 1'b1 && $isunknown(csr_rdata))
        fail("csr_rdata unknown while csr_ack is high");
    end
    csr_ack_seen = (csr_ack === 1'b1);
  end

  always @(negedge csr_rst_n) begin
    csr_checks = 1'b1;
    #0.001;
    if (csr_ack !== 1'b0)
      fail("csr_ack still high just after csr_rst_n was asserted");
  end

  function automatic void register_written(bit [11:0] address, bit [31:0] data);
    case ({address[11:2], 2'b00})
      REG_THRESH0: thresh0 = int'(data[11:0]);
      REG_THRESH1: thresh1 = int'(data[11:0]);
      REG_HYST:    hyst = int'(data[11:0]);
      REG_WINDOW:  window = int'(data[15:0]);
      default: ;
    endcase
  endfunction

  // register access

  task automatic csr_access(bit write, bit [11:0] address, bit [31:0] data, output bit [31:0] result,
                            output bit aborted);
    csr_op_t op;
    int      ticket;
    op.write = write;
    op.address = address;
    op.data = data;
    csr_queue.push_back(op);
    csr_issued++;
    ticket = csr_issued;
    wait (csr_finished >= ticket);
    result = csr_result[ticket];
    aborted = csr_aborted[ticket];
  endtask

  task automatic csr_write_register(bit [11:0] address, bit [31:0] data);
    bit [31:0] result;
    bit        aborted;
    csr_access(1'b1, address, data, result, aborted);
    if (aborted)
      fail($sformatf("register write to 0x%03x was cut short", address));
  endtask

  task automatic csr_read_register(bit [11:0] address, output bit [31:0] data);
    bit aborted;
    csr_access(1'b0, address, '0, data, aborted);
    if (aborted)
      fail($sformatf("register read of 0x%03x was cut short", address));
  endtask

  task automatic csr_expect(bit [11:0] address, bit [31:0] value, bit [31:0] mask, string what);
    bit [31:0] data;
    csr_read_register(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register 0x%03x reads 0x%08x, expected 0x%08x", what, address, data & mask,
                     value & mask));
  endtask

  // allocation requests

  task automatic request(bit [35:0] key, int distance, output bit [15:0] response, output bit aborted);
    int ticket;
    alloc_word = {distance[11:0], key};
    request_issued++;
    ticket = request_issued;
    alloc_pending = 1'b1;
    wait (request_done >= ticket);
    response = request_result;
    aborted = request_aborted;
  endtask

  task automatic allocate(bit [35:0] key, int distance, output bit [15:0] response, input int attempts = 300);
    bit aborted;
    for (int attempt = 0; attempt < attempts; attempt++) begin
      request(key, distance, response, aborted);
      if (aborted) begin
        fail($sformatf("allocation of key 0x%09x lost to a core reset", key));
        finish_run();
      end
      if (response[15:14] == 2'd0)
        return;
      repeat (random_range(4, 24)) @(posedge clk);
    end
    fail($sformatf("allocation of key 0x%09x at distance 0x%03x still retried after %0d attempts", key, distance,
                   attempts));
    finish_run();
  endtask

  task automatic allocate_handle(bit [35:0] key, int distance, output bit [8:0] handle);
    bit [15:0] response;
    allocate(key, distance, response);
    handle = response[8:0];
  endtask

  // update helpers

  function automatic bit [63:0] update_word(bit [8:0] handle, int hr, int sample [4], int weight [4]);
    bit [63:0] word;
    word = '0;
    word[8:0] = handle;
    word[15:9] = hr[6:0];
    for (int i = 0; i < 4; i++) begin
      word[16 + 10*i +: 10] = sample[i][9:0];
      word[56 + 2*i +: 2] = weight[i][1:0];
    end
    return word;
  endfunction

  function automatic bit [63:0] random_update(bit [8:0] handle, int hr);
    int sample [4];
    int weight [4];
    for (int i = 0; i < 4; i++) begin
      sample[i] = random_range(-512, 511);
      weight[i] = random_range(0, 3);
    end
    return update_word(handle, hr, sample, weight);
  endfunction

  function automatic void push_update(int lane, bit [63:0] word, bit late = 1'b0, int expect_result = -1);
    lane_item_t item;
    item.word = word;
    item.late = late;
    item.expect_result = expect_result;
    lane_queue[lane].push_back(item);
  endfunction

  // random updates, each half-row from the lane that its low bits name
  function automatic void push_random_updates(bit [8:0] handle, int count);
    for (int n = 0; n < count; n++) begin
      int hr;
      hr = random_range(0, 127);
      push_update(hr % 4, random_update(handle, hr));
    end
  endfunction

  task automatic lanes_drain(int limit = 20000);
    longint start;
    start = cycle;
    while (lane_queue[0].size() + lane_queue[1].size() + lane_queue[2].size() + lane_queue[3].size() > 0
           || lane_busy[0] || lane_busy[1] || lane_busy[2] || lane_busy[3]) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail("update lanes did not drain");
        for (int i = 0; i < 4; i++)
          $display("  lane %0d: presenting %b handle 0x%03x since cycle %0d, %0d queued (next 0x%03x), prj_upd_ready %b",
                   i, lane_busy[i], lane_item[i].word[8:0], lane_since[i], lane_queue[i].size(),
                   lane_queue[i].size() > 0 ? lane_queue[i][0].word[8:0] : 9'd0, prj_upd_ready[i]);
        return;
      end
    end
  endtask

  // requests for resident bricks restart their windows while the lanes drain
  bit [35:0] keep_keys [$];
  int        keep_distances [$];
  bit [8:0]  keep_handles [$];

  task automatic keep_open(bit [35:0] key, int distance, bit [8:0] handle);
    keep_keys.push_back(key);
    keep_distances.push_back(distance);
    keep_handles.push_back(handle);
  endtask

  task automatic lanes_drain_refreshing(int limit = 20000);
    bit [15:0] response;
    bit        aborted;
    longint    start;
    start = cycle;
    while (lane_queue[0].size() + lane_queue[1].size() + lane_queue[2].size() + lane_queue[3].size() > 0
           || lane_busy[0] || lane_busy[1] || lane_busy[2] || lane_busy[3]) begin
      foreach (keep_keys[i])
        if (!window_open_for(keep_handles[i], 120)) begin
          request(keep_keys[i], keep_distances[i], response, aborted);
          if (response[15:14] != 2'd0 || response[8:0] != keep_handles[i])
            fail($sformatf("refresh of handle 0x%03x answered 0x%04x", keep_handles[i], response));
        end
      @(posedge clk);
      if (cycle - start > limit) begin
        fail("update lanes did not drain while their windows were kept open");
        return;
      end
    end
    keep_keys.delete();
    keep_distances.delete();
    keep_handles.delete();
  endtask

  // all accepted updates written back, as UPDATE_COUNT and DROP_COUNT say
  task automatic quiesce();
    bit [31:0] count;
    bit [31:0] drops;
    lanes_drain();
    for (int attempt = 0; attempt < 40; attempt++) begin
      csr_read_register(REG_UPDATE_COUNT, count);
      if (count == expected_updates)
        break;
      repeat (20) @(posedge clk);
    end
    if (count != expected_updates)
      fail($sformatf("UPDATE_COUNT %0d, expected %0d", count, expected_updates));
    csr_read_register(REG_DROP_COUNT, drops);
    if (drops != expected_drops)
      fail($sformatf("DROP_COUNT %0d, expected %0d", drops, expected_drops));
    owner.delete();
  endtask

  task automatic check_counters(string when);
    csr_expect(REG_UPDATE_COUNT, expected_updates, '1, {when, " UPDATE_COUNT"});
    csr_expect(REG_DROP_COUNT, expected_drops, '1, {when, " DROP_COUNT"});
    csr_expect(REG_GRANT_COUNT, expected_grants, '1, {when, " GRANT_COUNT"});
    csr_expect(REG_RETRY_COUNT, expected_retries, '1, {when, " RETRY_COUNT"});
    csr_expect(REG_RESAMPLE_COUNT, expected_resamples, '1, {when, " RESAMPLE_COUNT"});
    csr_expect(REG_FILL_COUNT, expected_fills, '1, {when, " FILL_COUNT"});
    csr_expect(REG_EVICT_COUNT, expected_evicts, '1, {when, " EVICT_COUNT"});
  endtask

  // write back every resident brick and compare what the fabric holds
  task automatic flush_and_check(string when);
    bit [31:0] control;
    quiesce();
    flushed.delete();
    flush_active = 1'b1;
    csr_write_register(REG_CTRL, 32'h1);
    control = 32'h1;
    for (int attempt = 0; attempt < 400 && control[0]; attempt++) begin
      repeat (32) @(posedge clk);
      csr_read_register(REG_CTRL, control);
    end
    if (control[0])
      fail("CTRL.flush did not finish");
    repeat (4) @(posedge clk);
    if (evict_active)
      fail("flush finished with an EVICT still open on fab_out");
    flush_active = 1'b0;
    check_flushed(when);
  endtask

  // every resident brick written by the flush, and the fabric's copies as the model has them
  task automatic check_flushed(string when);
    int checked;
    int loose;
    foreach (model.resident[id])
      if (!flushed.exists(id))
        fail($sformatf("%s flush did not write resident brick %s", when, id_name(id)));

    checked = 0;
    loose = 0;
    foreach (model.stored[id]) begin
      if (!model.expected_stored.exists(id)) begin
        fail($sformatf("fabric holds %s with no expected contents", id_name(id)));
        continue;
      end
      loose += model.expected_stored[id].loose_count();
      void'(model.compare($sformatf("fabric copy of %s", id_name(id)), model.expected_stored[id], model.stored[id]));
      checked++;
    end
    drain_model_errors();
    $display("%s: flush wrote %0d bricks, %0d bricks compared, %0d voxels left open by the specification",
             when, flushed.size(), checked, loose);
  endtask

  // resets

  task automatic pulse_core_reset(real length_ns);
    @(posedge clk);
    #(random_fraction(0.15, 0.85) * period_ns);
    rst_n = 1'b0;
    #(length_ns);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic pulse_csr_reset(real length_ns);
    @(posedge csr_clk);
    #(random_fraction(0.1, 0.9) * csr_period_ns);
    csr_rst_n = 1'b0;
    #(length_ns);
    @(negedge csr_clk);
    csr_rst_n = 1'b1;
  endtask

  task automatic wait_sweep();
    @(posedge clk);
    while (!sweep_seen && cycle < release_cycle + 2048 + 400)
      @(posedge clk);
    if (!sweep_seen)
      fail("prj_alloc_ready did not rise after the table sweep");
    else if (sweep_cycles > 2048 + 16)
      fail($sformatf("prj_alloc_ready rose %0d cycles after rst_n was released", sweep_cycles));
    repeat (4) @(posedge clk);
    csr_expect(REG_STATUS, 32'h3, 32'h7, "STATUS after the table sweep");
  endtask

  task automatic start_up(bit together);
    #(random_fraction(1.0, 25.0));
    if (together) begin
      rst_n = 1'b0;
      csr_rst_n = 1'b0;
      #(RESET_MIN_NS);
      rst_n = 1'b1;
      csr_rst_n = 1'b1;
    end else begin
      pulse_core_reset(RESET_MIN_NS);
      #(random_fraction(5.0, 30.0));
      pulse_csr_reset(RESET_MIN_NS);
    end
    csr_expect(REG_ID, ID_VALUE, '1, "ID during the table sweep");
    wait_sweep();
  endtask

  task automatic finish_run();
    drain_model_errors();
    $display("summary: %0d cycles, %0d updates accepted, %0d faces restitched (%0d voxels, %0d left open)",
             cycle, accepted_updates, model.seams_applied, model.seam_voxels, model.loose_made);
    $display("summary: %0d zero weight sums, %0d sums of 126, %0d saturations, %0d core resets, %0d edges in reset with traffic offered",
             zero_sums, full_sums, saturations, core_resets, reset_edges_offered);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", error_count);
    $finish;
  endtask

  // bricks with random contents

  function automatic tpf_brick random_brick(int weight_max);
    tpf_brick brick;
    brick = new();
    for (int v = 0; v < 512; v++)
      brick.voxel[v] = make_voxel(random_range(-512, 511), random_range(0, weight_max));
    return brick;
  endfunction

  function automatic int handle_slice(bit [8:0] handle);
    return int'(handle[8:7]);
  endfunction

  // tests

  // directed helpers

  function automatic int bank_half_row(int bank, int n);
    int hr;
    hr = 0;
    hr[0] = bank[0];
    hr[1] = bank[1];
    hr[4] = bank[2];
    hr[3:2] = n[1:0];
    hr[6:5] = n[3:2];
    return hr;
  endfunction

  function automatic bit [63:0] same_update(bit [8:0] handle, int hr, int s0, int s1, int s2, int s3,
                                            int w0, int w1, int w2, int w3);
    int sample [4];
    int weight [4];
    sample = '{s0, s1, s2, s3};
    weight = '{w0, w1, w2, w3};
    return update_word(handle, hr, sample, weight);
  endfunction

  task automatic expect_response(bit [15:0] response, int level, bit bit11, string what);
    if (response[15:14] != 2'd0 || int'(response[10:9]) != level || response[11] != bit11)
      fail($sformatf("%s: response 0x%04x, the case needs a grant at level %0d with bit 11 = %0d", what, response,
                     level, bit11));
  endtask

  // stream bricks, refreshed by requests while level changes wait

  bit [35:0] stream_keys [$];
  bit [8:0]  stream_key_handles [$];
  bit [35:0] workload_keys [$];

  task automatic setup_stream(int base, int count);
    bit [8:0] handle;
    foreach (stream_handles[s])
      stream_handles[s].delete();
    stream_keys.delete();
    stream_key_handles.delete();
    for (int i = 0; i < count; i++) begin
      allocate_handle(key_of(base + i, 200, 200), NEAR, handle);
      stream_handles[handle_slice(handle)].push_back(handle);
      stream_keys.push_back(key_of(base + i, 200, 200));
      stream_key_handles.push_back(handle);
    end
  endtask

  task automatic clear_stream();
    stream_on = 1'b0;
    foreach (stream_handles[s])
      stream_handles[s].delete();
    stream_keys.delete();
    stream_key_handles.delete();
  endtask

  task automatic refresh_stream(int ahead);
    bit [15:0] response;
    bit        aborted;
    foreach (stream_keys[i])
      if (!window_open_for(stream_key_handles[i], ahead)) begin
        request(stream_keys[i], NEAR, response, aborted);
        if (aborted)
          return;
        expect_response(response, 0, 1'b0, "window refresh of a stream brick");
      end
  endtask

  task automatic allocate_refreshing(bit [35:0] key, int distance, output bit [15:0] response);
    bit aborted;
    for (int attempt = 0; attempt < 200; attempt++) begin
      request(key, distance, response, aborted);
      if (aborted || response[15:14] == 2'd0)
        return;
      refresh_stream(200);
      repeat (random_range(4, 16)) @(posedge clk);
    end
    fail($sformatf("allocation of key 0x%09x still retried after 200 attempts", key));
  endtask

  // The register port samples a counter some cycles after csr_req rises, a delay that the
  // specification leaves open. Reads of GRANT_COUNT raced against a response give that delay,
  // because a grant counts at its transfer, and reads of UPDATE_COUNT raced against single
  // updates into an idle slice give it plus the update's latency. For each kind, missed is
  // the largest distance from the event to the rise of csr_req at which a read missed it.
  task automatic measure_update_latency(int trials);
    bit [31:0] count;
    bit        aborted;
    bit        lost;
    bit [15:0] response;
    bit [8:0]  handle;
    int        lane;
    int        slice;
    int        gap;
    int        distance;
    int        missed [2];
    longint    event_cycle;
    int unsigned total;

    quiesce();
    for (int kind = 0; kind < 2; kind++) begin
      missed[kind] = -1000;
      for (int n = 0; n < trials; n++) begin
        gap = n;
        lane = random_range(0, 3);
        slice = random_range(0, 3);
        handle = stream_handles[slice][random_range(0, stream_handles[slice].size() - 1)];
        @(posedge csr_clk);
        fork
          begin
            #1;
            csr_access(1'b0, (kind == 1) ? REG_UPDATE_COUNT : REG_GRANT_COUNT, '0, count, aborted);
          end
          begin
            repeat (gap) @(posedge clk);
            if (kind == 1)
              push_update(lane, random_update(handle, 4 * random_range(0, 31) + lane));
            else
              request(workload_keys[random_range(0, workload_keys.size() - 1)], NEAR, response, lost);
          end
        join
        lanes_drain();
        event_cycle = (kind == 1) ? lane_accept_cycle[lane] : grant_cycle;
        total = (kind == 1) ? expected_updates : expected_grants;
        distance = int'(csr_req_cycle - event_cycle);
        if (aborted || (count != total && count != total - 1))
          fail($sformatf("%s read %0d while one more was counted, expected %0d or %0d",
                         (kind == 1) ? "UPDATE_COUNT" : "GRANT_COUNT", count, total - 1, total));
        else if (count != total && distance > missed[kind])
          missed[kind] = distance;
        repeat (16) @(posedge clk);
      end
    end

    if (missed[0] == -1000 || missed[1] == -1000)
      fail("update latency: no read was raised early enough to miss its event");
    else if (missed[1] - missed[0] > 14)
      fail($sformatf("update latency of %0d cycles at the register port, the bound is 14", missed[1] - missed[0]));
    $display("update latency: last miss %0d cycles after a grant, %0d after an update", missed[0], missed[1]);
    $display("FIGURE update_latency_cycles %0d", missed[1] - missed[0]);
  endtask

  // sustained workload

  task automatic test_workload();
    bit [8:0]    handle;
    int          per_slice [4];
    bit          enough;
    longint      start;
    int unsigned first;
    real         figure;

    cycle_limit = 30000;
    start_up(1'b1);
    csr_write_register(REG_WINDOW, 32'h4000);
    for (int i = 0; i < 24; i++)
      if (chance(50))
        model.preload(make_id(100 + i, 60, 70, 0), random_brick(20));

    per_slice = '{0, 0, 0, 0};
    for (int i = 0; i < 24; i++) begin
      allocate_handle(key_of(100 + i, 60, 70), NEAR, handle);
      workload_keys.push_back(key_of(100 + i, 60, 70));
      stream_handles[handle_slice(handle)].push_back(handle);
      per_slice[handle_slice(handle)]++;
      enough = 1'b1;
      foreach (per_slice[s])
        if (per_slice[s] < 4)
          enough = 1'b0;
      if (enough)
        break;
    end
    if (!enough)
      fail("workload: fewer than four bricks in some slice");

    lane_gap_percent = 0;
    stream_on = 1'b1;
    repeat (200) @(posedge clk);
    first = accepted_updates;
    start = cycle;
    repeat (3000) @(posedge clk);
    figure = 4.0 * real'(accepted_updates - first) / real'(cycle - start);
    stream_on = 1'b0;
    $display("FIGURE voxels_per_cycle %0.3f", figure);
    measure_update_latency(41);

    flush_and_check("workload");
    check_counters("end of workload");
  endtask

  // lane arithmetic and the slice's hazards

  task automatic test_lanes();
    bit [8:0] handle;
    bit [8:0] fresh [$];
    bit [8:0] by_slice [4][$];
    int       slice;
    int       lanes;
    bit [15:0] response;
    bit        aborted;

    cycle_limit = 40000;
    start_up(1'b0);
    csr_write_register(REG_WINDOW, 32'hA000);

    // a row of bricks along x, each asked once, with refusals reported by the response checks
    for (int i = 0; i < 20; i++) begin
      if (i >= 4)
        model.preload(make_id(20 + i, 30, 40, 0), random_brick(63));
      request(key_of(20 + i, 30, 40), NEAR, response, aborted);
      if (response[15:14] != 2'd0)
        continue;
      handle = response[8:0];
      if (i < 4)
        fresh.push_back(handle);
      by_slice[handle_slice(handle)].push_back(handle);
    end
    if (fresh.size() < 4) begin
      fail("lanes: the first four bricks of the row were not granted");
      finish_run();
    end
    lane_gap_percent = 0;

    // zero weight sums on lane 0
    push_update(0, same_update(fresh[0], 4, 100, -200, 511, -512, 0, 0, 0, 0));
    push_update(0, same_update(fresh[0], 8, 300, 400, -300, 7, 1, 0, 2, 3));
    push_update(0, same_update(fresh[0], 8, -512, 511, -1, 0, 0, 0, 0, 0));
    for (int n = 0; n < 12; n++)
      push_update(0, same_update(fresh[0], 8, random_range(-512, 511), random_range(-512, 511),
                                 random_range(-512, 511), random_range(-512, 511), random_range(0, 1), 0,
                                 random_range(0, 3), random_range(0, 1)));

    // saturation at +511 and -512 and the weight clamp, back to back on one half-row, lane 1
    for (int n = 0; n < 25; n++)
      push_update(1, same_update(fresh[1], 16, 511, -512, 511, -512, 3, 3, 3, 3));
    for (int n = 0; n < 25; n++)
      push_update(1, same_update(fresh[1], 17, 511, 511, -512, -512, 3, 2, 1, 3));
    for (int n = 0; n < 5; n++)
      push_update(1, same_update(fresh[1], 16, -512, 511, -512, 511, 3, 3, 3, 3));
    for (int n = 0; n < 30; n++)
      push_update(1, same_update(fresh[1], 18, (n % 2 == 1) ? 511 : -512, (n % 2 == 1) ? -512 : 511, 0, 1, 1, 1, 0, 3));

    // old voxel -26 at weight 19 and sample 504 at weight 1, which puts the scaled sum 4 below
    // a rounding step, so a low bit of the product tree decides the result, lane 2
    for (int n = 0; n < 6; n++)
      push_update(2, same_update(fresh[3], 20, -26, -26, -26, -26, 3, 3, 3, 3));
    push_update(2, same_update(fresh[3], 20, -26, -26, -26, -26, 1, 1, 1, 1));
    push_update(2, same_update(fresh[3], 20, 504, 504, 504, 504, 1, 1, 1, 1));

    // a write queued behind reads of its bank, then the same half-row again, lane 3
    for (int bank = 0; bank < 8; bank += 3) begin
      push_update(3, random_update(fresh[2], bank_half_row(bank, 0)));
      for (int n = 1; n <= 4; n++)
        push_update(3, random_update(fresh[2], bank_half_row(bank, n)));
      push_update(3, random_update(fresh[2], bank_half_row(bank, 0)));
      push_update(3, random_update(fresh[2], bank_half_row(bank, 5)));
      push_update(3, random_update(fresh[2], bank_half_row(bank, 0)));
      push_update(3, random_update(fresh[2], bank_half_row(bank, 1)));
    end
    lanes_drain();
    quiesce();

    // four lanes into one bank of four bricks of one slice, so the write queues fill
    slice = 0;
    foreach (by_slice[s])
      if (by_slice[s].size() > by_slice[slice].size())
        slice = s;
    lanes = (by_slice[slice].size() < 4) ? by_slice[slice].size() : 4;
    if (lanes < 3)
      fail($sformatf("lanes: only %0d bricks in the fullest slice", lanes));
    for (int n = 0; n < 48; n++)
      for (int lane = 0; lane < lanes; lane++)
        push_update(lane, random_update(by_slice[slice][lane], bank_half_row(5, (n / 2 + 3 * lane) % 16)));
    lanes_drain();
    quiesce();

    // Each bank in turn, one brick per lane, two half-rows per brick at one address in every
    // slot, from four, three and two lanes. Repeats then read from every write queue entry,
    // often while the neighbouring slot's half-row at the same address is queued beside them.
    for (int bank = 0; bank < 8; bank++)
      for (int active = lanes; active >= 2; active--) begin
        for (int n = 0; n < 32; n++)
          for (int lane = 0; lane < active; lane++)
            push_update(lane, random_update(by_slice[slice][lane], bank_half_row(bank, random_range(0, 1))));
        lanes_drain();
        quiesce();
      end

    // random traffic with gaps
    lane_gap_percent = 20;
    for (int s = 0; s < 4; s++)
      foreach (by_slice[s][i])
        push_random_updates(by_slice[s][i], 120);
    lanes_drain();
    lane_gap_percent = 0;

    flush_and_check("lanes");
    check_counters("end of lanes");
  endtask

  // older copies in the write queues

  // A run of H, H, four other half-rows and H, all in one bank and back to back on one lane,
  // queues two copies of H and reads H while both wait, with the older copy in the entry
  // where the run started. The queue empties between runs and each run moves its tail by
  // three, so four runs put the older copy in each entry of the queue.
  task automatic test_queues();
    bit [8:0] handle;
    int       order [16];
    int       first;

    cycle_limit = 20000;
    start_up(1'b0);
    csr_write_register(REG_WINDOW, 32'h4000);
    model.preload(make_id(26, 31, 40, 0), random_brick(40));
    allocate_handle(key_of(26, 31, 40), NEAR, handle);
    lane_gap_percent = 0;

    for (int bank = 0; bank < 8; bank++)
      for (int round = 0; round < 4; round++) begin
        foreach (order[n])
          order[n] = n;
        order.shuffle();
        first = bank_half_row(bank, order[0]);
        push_update(0, random_update(handle, first));
        push_update(0, random_update(handle, first));
        for (int n = 1; n <= 4; n++)
          push_update(0, random_update(handle, bank_half_row(bank, order[n])));
        push_update(0, random_update(handle, first));
        lanes_drain();
        repeat (16) @(posedge clk);
      end

    flush_and_check("queues");
    check_counters("end of queues");
  endtask

  // level selection, resampling and restitching

  task automatic test_levels();
    bit [8:0]  handle;
    bit [8:0]  handle_a;
    bit [8:0]  handle_p;
    bit [8:0]  handle_q;
    bit [8:0]  handle_b;
    tpf_brick  face;
    bit [15:0] response;
    bit        aborted;
    bit        found;
    longint    start;
    int        parent_slice;

    cycle_limit = 100000;
    start_up(1'b1);
    fill_latency_max = 12;

    // P and Q are neighbours at level 1, A a level-2 region, B a level-1 region from the fabric
    face = random_brick(40);
    for (int v = 0; v < 512; v++)
      if (v % 8 < 4 && v / 64 < 2)
        face.voxel[v] = '0;
    model.preload(make_id(41, 20, 20, 1), face);
    model.preload(make_id(60, 30, 30, 1), random_brick(63));

    allocate_handle(key_of(80, 40, 40), MID, handle_p);
    allocate_handle(key_of(40, 20, 20), FAR, handle_a);
    allocate_handle(key_of(120, 60, 60), MID, handle_b);
    csr_expect(REG_STATUS, 32'h3, 32'h7, "STATUS between requests");

    // a fill held in the fabric: STATUS shows the request, and updates follow the response at once
    fill_latency_min = 300;
    fill_latency_max = 320;
    fork
      allocate_handle(key_of(82, 40, 40), MID, handle_q);
      begin
        repeat (120) @(posedge clk);
        csr_expect(REG_STATUS, 32'h4, 32'h4, "STATUS while a fill is held");
      end
    join
    fill_latency_min = 2;
    fill_latency_max = 12;
    for (int n = 0; n < 8; n++)
      push_update(n % 4, random_update(handle_q, 4 * n + n % 4));

    // the faces of P and Q that meet: P at weight 63, Q at 63 or 8, so that the restitch meets a
    // weight sum of 126 and, at a sum of 71, rounding past +511 and -512
    for (int n = 0; n < 21; n++)
      for (int z = 0; z < 2; z++)
        for (int y = 0; y < 4; y++) begin
          int tsdf_p;
          int tsdf_q;
          int weight_q;
          tsdf_p = (y < 2) ? 511 : -512;
          tsdf_q = (y == 1 || y == 3) ? 511 : -512;
          weight_q = (y == 1 || y == 2) ? ((n < 2) ? 3 : (n == 2) ? 2 : 0) : 3;
          push_update((y % 2) * 2 + 1, same_update(handle_p, 16 * z + 2 * y + 1, tsdf_p, tsdf_p, tsdf_p, tsdf_p,
                                                   3, 3, 3, 3));
          if (weight_q > 0)
            push_update((y % 2) * 2, same_update(handle_q, 16 * z + 2 * y, tsdf_q, tsdf_q, tsdf_q, tsdf_q,
                                                 weight_q, weight_q, weight_q, weight_q));
        end
    push_random_updates(handle_a, 240);
    push_random_updates(handle_b, 120);
    keep_open(key_of(82, 40, 40), MID, handle_q);
    keep_open(key_of(80, 40, 40), MID, handle_p);
    keep_open(key_of(40, 20, 20), FAR, handle_a);
    keep_open(key_of(120, 60, 60), MID, handle_b);
    lanes_drain_refreshing();

    // level 0 asked inside A: upsample to level 1 once A is eligible, with updates to A up to its window end
    fork
      begin
        allocate(key_of(40, 20, 20), NEAR, response);
        expect_response(response, 1, 1'b1, "level-0 request under a level-2 brick");
        handle = response[8:0];
      end
      begin
        while (window_open_for(handle_a, 48)) begin
          push_random_updates(handle_a, 1);
          repeat (3) @(posedge clk);
        end
        // three lanes queue behind each other, so the last update waits at the port past the window end
        for (int lane = 1; lane < 4; lane++)
          for (int n = 0; n < 24; n++)
            push_update(lane, random_update(handle_a, 4 * random_range(0, 31) + lane), 1'b1);
        while (window_open_for(handle_a, 2))
          @(posedge clk);
        push_update(0, random_update(handle_a, 4 * random_range(0, 31)), 1'b1);
      end
    join
    if (late_accepted == 0)
      note("no update was held at the port past its window end");
    parent_slice = handle_slice(handle);

    // and again: the level-1 child is upsampled to level 0
    start = cycle;
    allocate(key_of(40, 20, 20), NEAR, response);
    expect_response(response, 0, 1'b1, "level-0 request under a level-1 brick");
    $display("upsample of L1(20,10,10): %0d cycles from the first request to the grant, %0d from the last",
             cycle - start, cycle - request_accept_cycle);
    push_random_updates(response[8:0], 60);
    lanes_drain();

    // a child in the parent's slice, at both steps
    found = 1'b0;
    for (int c = 0; c < 8; c++) begin
      allocate(key_of(40 + c % 2, 20 + (c / 2) % 2, 20 + c / 4), NEAR, response);
      expect_response(response, 0, 1'b0, "resident level-0 child");
      found |= handle_slice(response[8:0]) == parent_slice;
    end
    if (!found)
      fail("no child of L1(20,10,10) was placed in its parent's slice");
    found = 1'b0;
    for (int c = 1; c < 8; c++) begin
      allocate(key_of(2 * (20 + c % 2), 2 * (10 + (c / 2) % 2), 2 * (10 + c / 4)), MID, response);
      expect_response(response, 1, 1'b0, "resident level-1 child");
      found |= handle_slice(response[8:0]) == handle_slice(handle_a);
    end
    if (!found)
      fail("no child of L2(10,5,5) was placed in its parent's slice");

    // level 2 asked over a region held partly at level 0 moves one step, to level 1
    allocate(key_of(40, 20, 20), FAR, response);
    expect_response(response, 1, 1'b1, "level-2 request over level-0 bricks");
    // still camera at the level-2 threshold keeps level 1
    for (int n = 0; n < 3; n++) begin
      allocate(key_of(40, 20, 20), thresh1 + (hyst << 1) - 1, response);
      expect_response(response, 1, 1'b0, "level-2 request inside the hysteresis margin");
    end
    allocate(key_of(40, 20, 20), thresh1 + (hyst << 1), response);
    expect_response(response, 2, 1'b1, "level-2 request past the hysteresis margin");
    handle_a = response[8:0];
    push_random_updates(handle_a, 40);
    lanes_drain();

    // upsample of P with its face restitched against Q
    allocate(key_of(81, 40, 40), NEAR, response);
    expect_response(response, 0, 1'b1, "level-0 request under P");
    push_random_updates(response[8:0], 30);
    lanes_drain();

    // still camera at the level-1 threshold keeps level 0
    for (int n = 0; n < 3; n++) begin
      allocate(key_of(81, 40, 40), thresh0 + hyst - 1, response);
      expect_response(response, 0, 1'b0, "level-1 request inside the hysteresis margin");
    end
    allocate(key_of(81, 40, 40), thresh0 + hyst, response);
    expect_response(response, 1, 1'b1, "level-1 request past the hysteresis margin");

    // B upsampled, written back and lost in a core reset comes back by downsample from the fabric's record
    allocate(key_of(121, 60, 60), NEAR, response);
    expect_response(response, 0, 1'b1, "level-0 request under B");
    push_random_updates(response[8:0], 40);
    flush_and_check("levels before core reset");
    check_counters("levels before core reset");

    pulse_core_reset(RESET_MIN_NS);
    wait_sweep();
    allocate(key_of(121, 60, 60), MID, response);
    expect_response(response, 1, 1'b1, "level-1 request over B's written-back children");
    push_random_updates(response[8:0], 40);

    // a level-0 key inside A, which the fabric holds at level 2
    allocate(key_of(41, 21, 20), NEAR, response);
    expect_response(response, 1, 1'b1, "level-0 request answered COARSER");
    push_random_updates(response[8:0], 40);

    // eight level-0 children with random contents in the fabric, downsampled into one level-1 brick
    for (int c = 0; c < 8; c++)
      model.preload(make_id(140 + c % 2, 140 + (c / 2) % 2, 140 + c / 4, 0), random_brick(63));
    allocate(key_of(140, 140, 140), MID, response);
    expect_response(response, 1, 1'b1, "level-1 request over eight random level-0 children");
    push_random_updates(response[8:0], 20);

    // level 2 asked over B's region, which is held at level 1, inside the margin
    allocate(key_of(121, 60, 60), thresh1 + (hyst << 1) - 1, response);
    expect_response(response, 1, 1'b0, "level-2 request over a resident level-1 brick");
    lanes_drain();

    flush_and_check("levels");
    check_counters("end of levels");

    pulse_core_reset(RESET_MIN_NS);
    wait_sweep();
    stale_downsample();
    stale_upsample();
    flush_and_check("levels after stale source handles");
    check_counters("end of levels after stale source handles");
  endtask

  // Counter values and the bench's expected counts, taken together while the lanes are idle,
  // so that the open updates are judged by what the counters gained since then.
  int unsigned base_updates [2] = '{default: '0};
  int unsigned base_drops [2] = '{default: '0};

  task automatic counter_base();
    bit [31:0] count;
    bit [31:0] drops;
    lanes_drain();
    repeat (32) @(posedge clk);
    csr_read_register(REG_UPDATE_COUNT, count);
    csr_read_register(REG_DROP_COUNT, drops);
    base_updates = '{count, expected_updates};
    base_drops = '{drops, expected_drops};
  endtask

  // the counters tell how many of the open updates were fused, the first ones in order
  task automatic resolve_open_updates(string when);
    int unsigned count;
    int unsigned drops;
    int unsigned known_updates;
    int unsigned known_drops;
    int          open;
    int          fused;
    lanes_drain();
    open = model.open_updates.size();
    known_updates = expected_updates - base_updates[1];
    known_drops = expected_drops - base_drops[1];
    for (int attempt = 0; attempt < 40; attempt++) begin
      bit [31:0] data;
      csr_read_register(REG_UPDATE_COUNT, data);
      count = data - base_updates[0];
      csr_read_register(REG_DROP_COUNT, data);
      drops = data - base_drops[0];
      if (count + drops == known_updates + known_drops + open)
        break;
      repeat (20) @(posedge clk);
    end
    fused = int'(count) - int'(known_updates);
    if (fused < 0 || fused > open || count + drops != known_updates + known_drops + open) begin
      fail($sformatf("%s: UPDATE_COUNT gained %0d and DROP_COUNT %0d, expected %0d and %0d with %0d updates either way",
                     when, count, drops, known_updates, known_drops, open));
      fused = (fused < 0) ? 0 : (fused > open) ? open : fused;
    end
    $display("%s: %0d of %0d late updates to the source fused, the others dropped", when, fused, open);
    expected_updates += fused;
    expected_drops += open - fused;
    model.resolve_open(fused);
  endtask

  // Three children of a level-1 region are granted, and then the region is downsampled with
  // their windows closed. Every later update with their handles must be dropped, although
  // only the first child's slot is taken by the new brick.
  task automatic stale_downsample();
    brick_id_t region;
    bit [8:0]  handles [3];
    bit [15:0] response;

    region = make_id(170, 170, 170, 1);
    for (int c = 0; c < 8; c++)
      model.preload(id_child(region, c), random_brick(63));
    csr_write_register(REG_WINDOW, 32'd8);
    for (int c = 0; c < 3; c++) begin
      brick_id_t child;
      child = id_child(region, c);
      allocate(child[35:0], NEAR, response);
      expect_response(response, 0, 1'b1, "child of the region to downsample");
      handles[c] = response[8:0];
    end

    repeat (60) @(posedge clk);
    allocate(key_of(340, 340, 340), thresh0 + hyst + 1, response);
    expect_response(response, 1, 1'b1, "downsample of three granted children and five from the fabric");
    if (response[8:3] != handles[0][8:3])
      note($sformatf("downsampled brick in slot %0d, first child was in slot %0d", response[8:3], handles[0][8:3]));

    repeat (100) @(posedge clk);
    for (int n = 0; n < 4; n++)
      for (int c = 0; c < 3; c++)
        push_update(c, random_update(handles[c], 4 * random_range(0, 31) + c), 1'b1, UPDATE_DROPPED);
    quiesce();
  endtask

  // A level-1 brick with 55 other bricks resident is upsampled with its window closed, while
  // one lane sends late updates with its handle every 40 cycles. Each falls in the first
  // child's region, so that one that reaches the slot after that child was read and is not
  // counted as a drop shows in the child's contents.
  task automatic stale_upsample();
    brick_id_t parent;
    bit [8:0]  handle_p;
    bit [8:0]  handle;
    bit [15:0] response;
    bit        done;
    int        sent;

    parent = make_id(180, 170, 170, 1);
    model.preload(parent, random_brick(40));
    csr_write_register(REG_WINDOW, 32'd64);
    allocate(key_of(360, 340, 340), MID, response);
    expect_response(response, 1, 1'b1, "level-1 brick to upsample");
    handle_p = response[8:0];
    for (int i = 0; i < 55; i++)
      allocate_handle(key_of(400 + i % 8, 400 + i / 8, 400), NEAR, handle);
    while (!all_quiet())
      @(posedge clk);
    counter_base();

    csr_write_register(REG_WINDOW, 32'd2048);
    done = 1'b0;
    sent = 0;
    fork
      begin
        allocate(key_of(361, 341, 341), NEAR, response);
        done = 1'b1;
      end
      while (!done) begin
        repeat (40) @(posedge clk);
        if (response_wait && !done) begin
          push_update(0, random_update(handle_p, 16 * ((sent / 4) % 4) + 2 * (sent % 4)), 1'b1, UPDATE_OPEN);
          sent++;
        end
      end
    join
    expect_response(response, 0, 1'b1, "level-0 request under the upsampled brick");
    $display("upsample with late updates: %0d cycles from the request to the grant, %0d updates sent",
             cycle - request_accept_cycle, sent);
    if (response[8:3] == handle_p[8:3])
      note($sformatf("granted child took its parent's slot %0d with generation %0d", response[8:3], response[2:0]));
    resolve_open_updates("upsample with late updates");

    for (int n = 0; n < 4; n++)
      push_update(n, random_update(handle_p, 4 * random_range(0, 31) + n), 1'b1, UPDATE_DROPPED);
    for (int n = 0; n < 16; n++)
      push_update(n % 4, random_update(response[8:0], 4 * n + n % 4), 1'b0, UPDATE_FUSED);
    quiesce();
  endtask

  // throughput with level changes and restitching

  task automatic test_seam();
    bit [15:0]   response;
    bit [8:0]    handle;
    longint      start;
    int unsigned first;
    real         figure;

    cycle_limit = 60000;
    start_up(1'b0);
    csr_write_register(REG_WINDOW, 32'h1000);
    for (int j = 0; j < 3; j++) begin
      model.preload(make_id(50 + 4 * j, 50, 50, 1), random_brick(40));
      model.preload(make_id(51 + 4 * j, 50, 50, 1), random_brick(63));
    end
    setup_stream(200, 8);
    for (int j = 0; j < 3; j++) begin
      allocate_handle(key_of(2 * (51 + 4 * j), 100, 100), MID, handle);
      allocate_handle(key_of(2 * (50 + 4 * j), 100, 100), MID, handle);
    end

    lane_gap_percent = 0;
    stream_on = 1'b1;
    repeat (50) @(posedge clk);
    first = accepted_updates;
    start = cycle;
    for (int round = 0; round < 2; round++)
      for (int j = 0; j < 3; j++) begin
        refresh_stream(300);
        allocate_refreshing(key_of(2 * (50 + 4 * j) + 1, 100, 100), NEAR, response);
        expect_response(response, 0, 1'b1, "upsample in the seam workload");
        refresh_stream(300);
        allocate_refreshing(key_of(2 * (50 + 4 * j), 100, 100), thresh0 + hyst, response);
        expect_response(response, 1, 1'b1, "downsample in the seam workload");
      end
    figure = 4.0 * real'(accepted_updates - first) / real'(cycle - start);
    stream_on = 1'b0;
    $display("FIGURE seam_voxels_per_cycle %0.3f", figure);
    $display("seam window: %0d cycles, %0d resamples", cycle - start, expected_resamples);

    flush_and_check("seam");
    check_counters("end of seam");
  endtask

  // restitch across y and z faces

  // Each level-1 brick is upsampled with resident level-1 neighbours below and above it in
  // y and z, so that every child face that is not an x face is restitched. Such a SEAM
  // beat can lie in the bank of the READ1 filler that the sequencer offers behind it.
  task automatic test_faces();
    bit [15:0] response;
    bit [8:0]  handle;
    int        x;
    int        y;
    int        z;

    cycle_limit = 30000;
    start_up(1'b1);
    csr_write_register(REG_WINDOW, 32'h800);
    for (int group = 0; group < 4; group++) begin
      x = 150 + 5 * group;
      y = 150 + group;
      z = 150;
      model.preload(make_id(x, y, z, 1), random_brick(63));
      for (int side = -1; side <= 1; side += 2) begin
        model.preload(make_id(x, y + side, z, 1), random_brick(63));
        model.preload(make_id(x, y, z + side, 1), random_brick(63));
      end
      allocate_handle(key_of(2 * x, 2 * y, 2 * z), MID, handle);
      for (int side = -1; side <= 1; side += 2) begin
        allocate_handle(key_of(2 * x, 2 * (y + side), 2 * z), MID, handle);
        allocate_handle(key_of(2 * x, 2 * y, 2 * (z + side)), MID, handle);
      end
    end

    for (int group = 0; group < 4; group++) begin
      x = 150 + 5 * group;
      y = 150 + group;
      allocate(key_of(2 * x + group % 2, 2 * y + 1, 2 * 150 + group / 2), NEAR, response);
      expect_response(response, 0, 1'b1, "level-0 request under a brick with four neighbours");
      push_random_updates(response[8:0], 16);
    end
    lanes_drain();

    flush_and_check("faces");
    check_counters("end of faces");
  endtask

  // evictions, keys that differ only in high bits, slot reuse

  // Keys A, B and C differ in x bit 7 and z bit 4, or x bit 8 and z bit 5, which the
  // lookup hash folds onto each other, so they share one set. The checks do not rely on it.
  task automatic shared_set();
    bit [35:0] keys [3];
    bit [8:0]  handles [3];
    bit [15:0] response;
    bit        aborted;

    keys[0] = key_of(600, 40, 40);
    keys[1] = key_of(600 ^ 128, 40, 40 ^ 16);
    keys[2] = key_of(600 ^ 256, 40, 40 ^ 32);
    model.preload(make_id(600 ^ 256, 40, 40 ^ 32, 0), random_brick(30));
    csr_write_register(REG_WINDOW, 32'd400);
    allocate_handle(keys[0], NEAR, handles[0]);
    allocate_handle(keys[1], NEAR, handles[1]);
    push_random_updates(handles[0], 16);
    push_random_updates(handles[1], 16);

    // C while A and B are in their windows, then A and B must still be resident
    set_full = 1'b1;
    request(keys[2], NEAR, response, aborted);
    set_full = 1'b0;
    if (response[15:14] == 2'd0)
      note("C was granted while A and B held their windows, so the three keys no longer share a set");
    allocate_handle(keys[0], NEAR, handles[0]);
    allocate_handle(keys[1], NEAR, handles[1]);
    lanes_drain();

    // C evicts the older way, and A, once C has been granted again, the other one
    while (window_open_for(handles[0], -8) || window_open_for(handles[1], -8))
      @(posedge clk);
    allocate_handle(keys[2], NEAR, handles[2]);
    allocate_handle(keys[2], NEAR, handles[2]);
    push_random_updates(handles[2], 16);
    lanes_drain();
    while (window_open_for(handles[1], -8) || window_open_for(handles[2], -8))
      @(posedge clk);
    allocate_handle(keys[0], NEAR, handles[0]);
    push_random_updates(handles[0], 16);
    lanes_drain();
  endtask

  // a grant restarts the window of the brick in the slot with the given length
  task automatic pin_slot(int slot, int cycles);
    bit [15:0] response;
    bit        aborted;
    brick_id_t id;
    id = model.slot_holder[slot];
    csr_write_register(REG_WINDOW, cycles);
    request(id[35:0], NEAR, response, aborted);
    if (response[15:14] != 2'd0 || int'(response[8:3]) != slot)
      fail($sformatf("churn: request for %s in slot %0d answered 0x%04x", id_name(id), slot, response));
  endtask

  int reuse_key = '0;

  // With every other slot in its window, each new brick must go at once into the given
  // slot once its window has closed. With a bank, the other bricks of the slice stream into
  // that bank from all four lanes, which keeps the slice's input FIFO full. Without one,
  // each new brick takes one update under its new generation, written back before the
  // next request so that the slot is eligible again.
  task automatic reuse_alone(int slot, int rounds, int bank);
    bit [15:0] response;
    bit        aborted;
    int        slice;

    slice = slot / 16;
    pin_slot(slot, 16);
    foreach (stream_handles[s])
      stream_handles[s].delete();
    for (int s = 16 * slice; s < 16 * slice + 16; s++)
      if (s != slot && model.slot_used[s])
        stream_handles[slice].push_back({6'(s), model.slot_gen[s]});
    stream_slice = slice;
    stream_bank = bank;
    lane_gap_percent = 0;
    stream_on = bank >= 0;

    for (int round = 0; round < rounds; round++) begin
      while (window_open_for({6'(slot), 3'd0}, -8))
        @(posedge clk);
      request(key_of(reuse_key, 7, 9), NEAR, response, aborted);
      reuse_key++;
      if (response[15:14] != 2'd0)
        fail($sformatf("churn: retry with slot %0d out of its window and no update to it", slot));
      else if (int'(response[8:3]) != slot)
        fail($sformatf("churn: new brick in slot %0d, not in slot %0d, the only one out of its window",
                       response[8:3], slot));
      else if (bank < 0) begin
        push_update(0, random_update(response[8:0], random_range(0, 127)), 1'b0, UPDATE_FUSED);
        quiesce();
      end
    end

    stream_on = 1'b0;
    stream_slice = -1;
    stream_bank = -1;
    lanes_drain();
    foreach (stream_handles[s])
      stream_handles[s].delete();
  endtask

  task automatic test_churn();
    bit [8:0]  handle;
    bit [8:0]  old_handle;
    bit [15:0] response;
    bit        aborted;
    bit [35:0] group [6];
    brick_id_t free_brick;
    int        free_slot;
    bit        pinned [brick_id_t];

    cycle_limit = 60000;
    start_up(1'b0);
    fill_latency_max = 8;
    fab_out_ready_percent = 95;
    model.strict_generation = 1'b1;
    shared_set();

    // 60 slots held by long windows
    csr_write_register(REG_WINDOW, 32'hFFFF);
    for (int i = 0; i < 60; i++) begin
      if (i % 3 == 0)
        model.preload(make_id(300 + i % 8, 300 + i / 8, 300, 0), random_brick(30));
      allocate_handle(key_of(300 + i % 8, 300 + i / 8, 300), NEAR, handle);
      pinned[make_id(300 + i % 8, 300 + i / 8, 300, 0)] = 1'b1;
      if (i % 10 == 0)
        push_random_updates(handle, 8);
    end

    // six keys that differ only in their high bits share the last four slots
    csr_write_register(REG_WINDOW, 32'd24);
    for (int j = 0; j < 4; j++)
      group[j] = key_of(5 + 1024 * j, 7, 9);
    group[4] = key_of(5, 7 + 1024, 9);
    group[5] = key_of(5, 7 + 2048, 9 + 2048);
    for (int n = 0; n < 18; n++) begin
      allocate_handle(group[n % 6], NEAR, handle);
      push_random_updates(handle, 12);
    end
    lanes_drain();

    // three more long windows leave one slot free to reuse
    csr_write_register(REG_WINDOW, 32'hFFFF);
    for (int i = 60; i < 63; i++) begin
      allocate_handle(key_of(300 + i % 8, 300 + i / 8, 300), NEAR, handle);
      pinned[make_id(300 + i % 8, 300 + i / 8, 300, 0)] = 1'b1;
    end
    csr_write_register(REG_WINDOW, 32'd16);

    free_slot = -1;
    foreach (model.resident[id])
      if (!pinned.exists(id) && model.slot_of.exists(id)) begin
        free_brick = id;
        free_slot = model.slot_of[id];
      end
    if (free_slot < 0 || model.resident.size() != 64) begin
      fail($sformatf("churn: %0d bricks resident, expected 64 with one short-window slot", model.resident.size()));
    end else begin
      old_handle = {6'(free_slot), model.slot_gen[free_slot]};
      for (int k = 1; k <= 8; k++) begin
        allocate(key_of(700 + k, 7, 9), NEAR, response);
        if (int'(response[8:3]) != free_slot)
          fail($sformatf("churn: reuse %0d went to slot %0d, not %0d", k, response[8:3], free_slot));
        push_update(0, random_update(old_handle, 4 * k), 1'b1, (k == 8) ? UPDATE_FUSED : UPDATE_DROPPED);
        push_update(1, random_update(response[8:0], 4 * k + 1));
        lanes_drain();
      end
      pin_slot(free_slot, 16'hFFFF);
    end
    quiesce();

    // three slots in turn are the only ones out of their windows, the first while its slice is busy
    reuse_key = 740;
    reuse_alone(15, 6, 5);
    pin_slot(15, 16'hFFFF);
    reuse_alone(27, 2, -1);
    pin_slot(27, 16'hFFFF);
    reuse_alone(54, 2, -1);
    quiesce();

    // every slot held: a new brick is refused
    csr_write_register(REG_WINDOW, 32'hFFFF);
    allocate_handle(key_of(720, 7, 9), NEAR, handle);
    for (int n = 0; n < 4; n++) begin
      request(key_of(721, 7, 9), NEAR, response, aborted);
      if (response[15:14] != 2'd1)
        fail($sformatf("churn: response 0x%04x with every slot in its window, expected retry", response));
      repeat (20) @(posedge clk);
    end

    flush_and_check("churn");
    check_counters("end of churn");
  endtask

  // resets in mid-traffic

  bit traffic_on = '0;
  int traffic_threads = '0;

  task automatic traffic_requests(int base);
    bit [15:0] response;
    bit        aborted;
    int        n;
    traffic_threads++;
    n = 0;
    while (traffic_on) begin
      if (chance(70) && stream_keys.size() > 0) begin
        request(stream_keys[random_range(0, stream_keys.size() - 1)], NEAR, response, aborted);
      end else begin
        if (chance(60))
          model.preload(make_id(base + 40 + n, 210, 200, 0), random_brick(63));
        request(key_of(base + 40 + n, 210, 200), NEAR, response, aborted);
        n++;
      end
      if (!aborted)
        repeat (random_range(0, 8)) @(posedge clk);
    end
    traffic_threads--;
  endtask

  task automatic traffic_registers();
    bit [31:0] data;
    bit        aborted;
    traffic_threads++;
    while (traffic_on) begin
      csr_access(1'b0, REG_ID, '0, data, aborted);
      if (!aborted && data != ID_VALUE)
        fail($sformatf("ID read 0x%08x in mid-traffic", data));
    end
    traffic_threads--;
  endtask

  task automatic start_traffic(int base);
    setup_stream(base, 8);
    lane_gap_percent = 20;
    stream_on = 1'b1;
    traffic_on = 1'b1;
    fork
      traffic_requests(base);
      traffic_registers();
    join_none
    #0;
  endtask

  task automatic stop_traffic();
    traffic_on = 1'b0;
    wait (traffic_threads == 0);
    clear_stream();
    lanes_drain();
  endtask

  task automatic core_reset_in_traffic(int base);
    start_traffic(base);
    repeat (random_range(300, 600)) @(posedge clk);
    pulse_core_reset(random_fraction(RESET_MIN_NS, RESET_MIN_NS + 30.0));
    stop_traffic();
    wait_sweep();
  endtask

  task automatic cut_evict(int beats);
    bit [8:0]  handle;
    brick_id_t cut;
    setup_stream(800 + beats, 6);
    for (int i = 0; i < 6; i++)
      push_random_updates(stream_key_handles[i], 30);
    quiesce();
    flushed.delete();
    flush_active = 1'b1;
    fork
      csr_write_register(REG_CTRL, 32'h1);
      begin
        do
          @(negedge clk);
        while (!(flushed.size() == 2 && evict_active && evict_beats == beats));
        cut = evict_id;
        #(random_fraction(0.05, 0.4) * period_ns);
        rst_n = 1'b0;
        #(RESET_MIN_NS);
        @(negedge clk);
        rst_n = 1'b1;
      end
    join
    clear_stream();
    wait_sweep();
    $display("EVICT of %s cut after %0d data beats", id_name(cut), beats);

    // the cut brick comes back from the fabric's older copy and is written again
    allocate_handle({cut[35:0]}, NEAR, handle);
    push_random_updates(handle, 40);
    flush_and_check($sformatf("after an EVICT cut at beat %0d", beats));
  endtask

  task automatic cut_fill(int beats);
    bit [15:0] response;
    bit        aborted;
    bit [8:0]  handle;
    int        headers;
    brick_id_t id;
    id = make_id(900 + beats, 33, 44, 0);
    model.preload(id, random_brick(63));
    headers = 0;
    fork
      request(id[35:0], NEAR, response, aborted);
      begin
        headers = fill_answers_taken;
        do
          @(negedge clk);
        while (!(fill_answers_taken > headers && fill_data_beats == beats));
        #(random_fraction(0.05, 0.4) * period_ns);
        rst_n = 1'b0;
        #(RESET_MIN_NS);
        @(negedge clk);
        rst_n = 1'b1;
      end
    join
    if (!aborted)
      fail("fill cut: the request finished although its fill was cut");
    wait_sweep();
    $display("fill answer for %s cut after %0d data beats", id_name(id), beats);

    allocate_handle(id[35:0], NEAR, handle);
    push_random_updates(handle, 40);
    flush_and_check($sformatf("after a fill cut at beat %0d", beats));
  endtask

  // a fill answer from before a reset, whose beats look like the answer to the first fill after it
  task automatic old_answer();
    bit [15:0]  response;
    bit         aborted;
    bit [8:0]   handle;
    brick_id_t  id;
    tpf_brick   decoy;
    bit [127:0] header;

    pulse_core_reset(RESET_MIN_NS);
    wait_sweep();
    id = make_id(950, 33, 44, 0);
    header = answer_header(OP_FILL, STATUS_EMPTY, 1, id, 0);
    decoy = new();
    for (int k = 0; k < 64; k++) begin
      decoy.set_half_row(2 * k, header[63:0]);
      decoy.set_half_row(2 * k + 1, header[127:64]);
    end
    model.preload(id, decoy);

    hold_answers = 1'b1;
    fork
      request(id[35:0], NEAR, response, aborted);
      begin
        do
          @(negedge clk);
        while (!fill_outstanding);
        repeat (random_range(2, 20)) @(posedge clk);
        pulse_core_reset(RESET_MIN_NS);
      end
    join
    model.preload(id, random_brick(63));
    repeat (random_range(0, 30)) @(posedge clk);
    hold_answers = 1'b0;
    wait_sweep();

    allocate_handle(id[35:0], NEAR, handle);
    push_random_updates(handle, 20);
    flush_and_check("after an old fill answer");
  endtask

  task automatic csr_reset_in_traffic(int base);
    start_traffic(base);
    repeat (random_range(200, 400)) @(posedge clk);
    wait (csr_state == CSR_WAIT_ACK);
    #(random_fraction(0.0, 3.0) * csr_period_ns);
    csr_rst_n = 1'b0;
    #(random_fraction(RESET_MIN_NS, RESET_MIN_NS + 20.0));
    @(negedge csr_clk);
    csr_rst_n = 1'b1;
    repeat (random_range(200, 400)) @(posedge clk);
    stop_traffic();
  endtask

  task automatic test_resets();
    cycle_limit = 60000;
    start_up(seed % 2 == 1);
    csr_write_register(REG_WINDOW, 32'h100);
    core_reset_in_traffic(400);
    if (seed % 2 == 1) begin
      cut_evict(0);
      cut_fill(5);
    end else begin
      old_answer();
      cut_evict(63);
      cut_fill(0);
      cut_fill(63);
    end
    csr_write_register(REG_WINDOW, 32'h100);
    csr_reset_in_traffic(450);
    flush_and_check("resets");
    check_counters("end of resets");
  endtask

  // resets at minimum length from a random state

  task automatic scramble(int cycles);
    core_checks = 1'b0;
    csr_checks = 1'b0;
    scramble_on = 1'b1;
    repeat (cycles) @(posedge clk);
    scramble_on = 1'b0;
    @(posedge csr_clk);
    @(posedge csr_clk);
  endtask

  // The request and the updates are presented from the release of rst_n on, so that the
  // first clk edge after the reset already sees them. The updates carry generation 5, which
  // no slot has after a core reset, and must be dropped once the table sweep ends.
  task automatic offer_at_release(bit [35:0] key, output int ticket);
    alloc_word = {12'(NEAR), key};
    request_issued++;
    ticket = request_issued;
    alloc_presenting = 1'b1;
    prj_alloc_valid = 1'b1;
    prj_alloc_data = alloc_word;
    for (int i = 0; i < 4; i++) begin
      lane_item[i].word = random_update({6'(random_range(0, 63)), 3'd5}, 4 * random_range(0, 31) + i);
      lane_item[i].late = 1'b1;
      lane_item[i].expect_result = UPDATE_DROPPED;
      lane_busy[i] = 1'b1;
      lane_since[i] = cycle + 1;
      prj_upd_valid[i] = 1'b1;
      prj_upd_data[64*i +: 64] = lane_item[i].word;
    end
    fab_in_beat.head = 1'b1;
    fab_in_beat.data = answer_header(OP_FILL, STATUS_EMPTY, 1, make_id(3, 5, 7, 0), 0);
    fab_in_beat.kind = BEAT_FILL;
    fab_in_beat.epoch = core_resets - 1;
    fab_in_beat.last = 1'b1;
    fab_in_busy = 1'b1;
    fab_in_valid = 1'b1;
    fab_in_head = 1'b1;
    fab_in_data = fab_in_beat.data;
  endtask

  task automatic wait_request(int ticket, output bit [15:0] response);
    wait (request_done >= ticket);
    response = request_result;
    if (request_aborted)
      fail("request offered at the release of rst_n was lost");
  endtask

  task automatic core_reset_alone(bit [35:0] key, output int ticket);
    @(negedge clk);
    #(random_fraction(0.0, 0.9) * period_ns);
    rst_n = 1'b0;
    #(RESET_MIN_NS);
    @(negedge clk);
    rst_n = 1'b1;
    offer_at_release(key, ticket);
  endtask

  task automatic csr_reset_alone();
    @(negedge csr_clk);
    csr_rst_n = 1'b0;
    #(4.0 * csr_period_ns);
    csr_rst_n = 1'b1;
  endtask

  task automatic resets_together(bit [35:0] key, output int ticket);
    @(negedge csr_clk);
    rst_n = 1'b0;
    csr_rst_n = 1'b0;
    #(4.0 * csr_period_ns);
    rst_n = 1'b1;
    csr_rst_n = 1'b1;
    offer_at_release(key, ticket);
  endtask

  // a read of ID raised in the first csr_clk cycle after a reset
  task automatic first_read(bit may_end, string when);
    bit [31:0] data;
    bit        aborted;
    csr_access(1'b0, REG_ID, '0, data, aborted);
    if (data != ID_VALUE && !(may_end && aborted && data == 32'd0))
      fail($sformatf("ID read 0x%08x in the first csr_clk cycle after %s", data, when));
  endtask

  // a write raised in the first csr_clk cycle after rst_n, which may be ended without the write
  task automatic first_write(bit [31:0] value);
    bit [31:0] data;
    bit        aborted;
    csr_access(1'b1, REG_THRESH0, value, data, aborted);
    repeat (4) @(posedge csr_clk);
    csr_read_register(REG_THRESH0, data);
    if (data[11:0] != 12'h100 && data[11:0] != value[11:0])
      fail($sformatf("THRESH0 reads 0x%03x after a write of 0x%03x in the first csr_clk cycle after rst_n",
                     data[11:0], value[11:0]));
    thresh0 = int'(data[11:0]);
  endtask

  task automatic restart_traffic(int ticket, string when);
    bit [15:0] response;
    bit [8:0]  handle;
    wait_request(ticket, response);
    expect_response(response, 0, 1'b1, {"request offered at the release of rst_n ", when});
    lanes_drain();
    push_random_updates(response[8:0], 24);
    allocate_handle(key_of(random_range(600, 700), 44, 45), NEAR, handle);
    push_random_updates(handle, 24);
    flush_and_check(when);
    check_counters({"end of ", when});
  endtask

  task automatic test_restart();
    int ticket;

    cycle_limit = 20000;
    model.preload(make_id(90, 91, 92, 0), random_brick(63));

    // rst_n alone, then csr_rst_n alone, while the register side still holds its random state
    scramble(random_range(100, 400));
    core_reset_alone(key_of(90, 91, 92), ticket);
    repeat (random_range(100, 300)) @(posedge clk);
    csr_reset_alone();
    first_read(1'b0, "csr_rst_n alone");
    restart_traffic(ticket, "rst_n alone from a random state");

    // csr_rst_n alone, then rst_n alone
    scramble(random_range(100, 400));
    csr_reset_alone();
    first_read(1'b0, "csr_rst_n alone");
    repeat (random_range(20, 100)) @(posedge clk);
    fork
      core_reset_alone(key_of(93, 91, 92), ticket);
      begin
        @(posedge rst_n);
        first_write(32'h0C0 + random_range(0, 63));
      end
    join
    restart_traffic(ticket, "csr_rst_n alone from a random state");

    // both together
    scramble(random_range(100, 400));
    fork
      resets_together(key_of(94, 91, 92), ticket);
      begin
        @(posedge csr_rst_n);
        first_read(1'b1, "both resets");
      end
    join
    restart_traffic(ticket, "both resets from a random state");
  endtask

  // register port

  task automatic reset_in_transfer(bit write, bit [11:0] address, bit [31:0] data, bit core, real offset_ns,
                                   output bit [31:0] result, output bit aborted);
    fork
      csr_access(write, address, data, result, aborted);
      begin
        @(posedge csr_req);
        #(offset_ns);
        if (core) begin
          rst_n = 1'b0;
          #(RESET_MIN_NS);
          rst_n = 1'b1;
        end else begin
          csr_rst_n = 1'b0;
          #(RESET_MIN_NS);
          csr_rst_n = 1'b1;
        end
      end
    join
  endtask

  task automatic wait_core_release_seen();
    #0.001;
    while (csr_cycle <= release_csr_cycle + 3)
      @(posedge csr_clk);
  endtask

  // each reset in each clk cycle of a write, from the rise of csr_req to the fall of csr_ack,
  // and in each csr_clk cycle of a read
  task automatic test_transfer();
    bit [31:0] data;
    bit [31:0] value;
    bit [31:0] previous;
    bit        aborted;
    longint    start;
    int        length;
    bit [8:0]  handle;

    cycle_limit = 120000;
    start_up(1'b0);

    fork
      csr_write_register(REG_THRESH1, 32'h400);
      begin
        @(posedge csr_req);
        start = cycle;
        @(posedge csr_ack);
        @(negedge csr_ack);
        length = int'(cycle - start);
      end
    join
    $display("register write: %0d clk cycles from csr_req rising to csr_ack falling", length);

    for (int offset = 0; offset <= length + 2; offset++) begin
      value = 32'h0A0 + offset % 64;
      reset_in_transfer(1'b1, REG_THRESH0, value, 1'b1, (offset + random_fraction(0.1, 0.9)) * period_ns, data,
                        aborted);
      wait_core_release_seen();
      csr_expect(REG_THRESH0, 32'h100, 32'hFFF, $sformatf("THRESH0 after rst_n in clk cycle %0d of its write", offset));
    end

    previous = 32'h400;
    for (int offset = 0; offset <= length + 2; offset++) begin
      value = 32'h500 + offset % 256;
      reset_in_transfer(1'b1, REG_THRESH1, value, 1'b0, (offset + random_fraction(0.1, 0.9)) * period_ns, data,
                        aborted);
      csr_read_register(REG_THRESH1, data);
      if (!aborted && data[11:0] != value[11:0])
        fail($sformatf("THRESH1 0x%03x after csr_rst_n in clk cycle %0d of an acknowledged write of 0x%03x",
                       data[11:0], offset, value[11:0]));
      else if (data[11:0] != previous[11:0] && data[11:0] != value[11:0])
        fail($sformatf("THRESH1 0x%03x after csr_rst_n in clk cycle %0d of a write of 0x%03x", data[11:0], offset,
                       value[11:0]));
      previous = data;
      thresh1 = int'(data[11:0]);
    end

    for (int core = 0; core < 2; core++)
      for (int k = 0; k * csr_period_ns <= (length + 2) * period_ns; k++) begin
        reset_in_transfer(1'b0, REG_ID, '0, core == 1, (k + random_fraction(0.1, 0.9)) * csr_period_ns, data,
                          aborted);
        if (data != ID_VALUE && !(aborted && data == 32'd0))
          fail($sformatf("ID read 0x%08x with %s in csr_clk cycle %0d of the read", data,
                         (core == 1) ? "rst_n" : "csr_rst_n", k));
        wait_core_release_seen();
      end
    csr_expect(REG_THRESH0, 32'h100, 32'hFFF, "THRESH0 after the resets");

    wait_sweep();
    allocate_handle(key_of(33, 30, 30), NEAR, handle);
    push_random_updates(handle, 40);
    allocate_handle(key_of(34, 30, 30), NEAR, handle);
    push_random_updates(handle, 40);
    held_through_port_reset();
    flush_and_check("transfer");
    check_counters("end of transfer");
  endtask

  // One csr_clk cycle of a requester that drives the port itself. It takes csr_ack and
  // csr_rdata at the falling edge and returns 1 ns after the rising edge, so that what it
  // drives next is seen from the following edge on. A task resumed at a rising edge runs
  // ahead of the clocked blocks, which would see its assignments at that same edge.
  task automatic port_cycle(output bit ack, output bit [31:0] data);
    @(negedge csr_clk);
    ack = csr_ack === 1'b1;
    data = csr_rdata;
    @(posedge csr_clk);
    #1;
    ack = ack && csr_rst_n;
  endtask

  task automatic port_edge();
    @(posedge csr_clk);
    #1;
  endtask

  task automatic port_raise(bit write, bit [11:0] address, bit [31:0] value);
    csr_req = 1'b1;
    csr_write = write;
    csr_addr = address;
    csr_wdata = value;
  endtask

  // the next request after a port reset, held until its acknowledge, and its four-phase end
  task automatic port_transfer(bit write, bit [11:0] address, bit [31:0] value, string when,
                               output bit [31:0] data);
    bit        ack;
    bit [31:0] seen;
    int        edges;
    port_raise(write, address, value);
    edges = 0;
    do begin
      port_cycle(ack, seen);
      edges++;
    end while (!ack && edges < 9);
    data = seen;
    if (!ack) begin
      fail($sformatf("no csr_ack %0d csr_clk cycles after a request raised %s", edges, when));
      data = 32'hDEAD_0000;
    end
    csr_req = 1'b0;
    edges = 0;
    do begin
      port_cycle(ack, seen);
      edges++;
    end while (ack && edges < 9);
    if (ack)
      fail("csr_ack still high 9 csr_clk cycles after csr_req fell");
    repeat (4) port_edge();
  endtask

  // A requester that keeps csr_req high through a register port reset. With no acknowledge
  // by the given rising edge after the release it lowers csr_req there, and after the pause
  // it raises the next request. The port's own reset ends two edges after the release, so
  // the held request is sampled from the third edge on. A negative reset time asserts the
  // reset once fab_out_valid rises.
  task automatic held_request(bit [11:0] address, bit [31:0] value, real reset_ns, int low_edge, int pause,
                              bit next_write, bit [11:0] next_address, bit [31:0] next_value,
                              output bit [31:0] next_data, output bit answered);
    bit        seen_reset;
    bit        ack;
    bit [31:0] data;
    int        edges;

    wait (csr_state == CSR_IDLE && csr_queue.size() == 0);
    csr_manual = 1'b1;
    port_edge();
    port_raise(1'b1, address, value);
    answered = 1'b0;
    fork
      begin
        if (reset_ns >= 0.0) begin
          #(reset_ns);
        end else begin
          @(posedge clk);
          while (fab_out_valid !== 1'b1 && csr_ack !== 1'b1)
            @(posedge clk);
          #(0.3 * period_ns);
        end
        csr_rst_n = 1'b0;
        #(RESET_MIN_NS);
        @(negedge csr_clk);
        csr_rst_n = 1'b1;
      end
    join_none

    // an acknowledge before the reset, or before the held request is lowered, ends it as usual
    seen_reset = 1'b0;
    edges = 0;
    ack = 1'b0;
    while (edges < low_edge) begin
      port_cycle(ack, data);
      if (!csr_rst_n)
        seen_reset = 1'b1;
      else if (seen_reset)
        edges++;
      if (ack && csr_req === 1'b1)
        answered = 1'b1;
      if (answered || edges == low_edge)
        csr_req = 1'b0;
    end
    while (ack)
      port_cycle(ack, data);

    repeat (pause) port_edge();
    port_transfer(next_write, next_address, next_value, "after a register port reset", next_data);
    csr_manual = 1'b0;
  endtask

  // The first request ends at a register port reset, which lowers csr_req as it is asserted,
  // and the next one is raised in the reset at the given rising edge and held until its
  // acknowledge.
  task automatic raised_in_port_reset(bit [11:0] address, bit [31:0] value, real reset_ns, int edges_in,
                                      bit next_write, bit [11:0] next_address, bit [31:0] next_value,
                                      output bit [31:0] next_data);
    bit        ack;
    bit [31:0] data;

    wait (csr_state == CSR_IDLE && csr_queue.size() == 0);
    csr_manual = 1'b1;
    port_edge();
    port_raise(1'b1, address, value);
    fork
      begin
        #(reset_ns);
        csr_rst_n = 1'b0;
        csr_req = 1'b0;
        #(RESET_MIN_NS);
        @(negedge csr_clk);
        csr_rst_n = 1'b1;
      end
    join_none
    do begin
      port_cycle(ack, data);
      if (ack)
        csr_req = 1'b0;
    end while (csr_rst_n);

    repeat (edges_in - 1) port_edge();
    port_raise(next_write, next_address, next_value);
    @(posedge csr_rst_n);
    port_transfer(next_write, next_address, next_value, "in a register port reset", next_data);
    csr_manual = 1'b0;
  endtask

  // what a HYST write reads back as after a reset that met it, made or not
  task automatic check_hyst(bit [31:0] value, string when);
    bit [31:0] data;
    csr_read_register(REG_HYST, data);
    if (data[11:0] != hyst[11:0] && data[11:0] != value[11:0])
      fail($sformatf("HYST 0x%03x after %s, written 0x%03x over 0x%03x", data[11:0], when, value[11:0], hyst[11:0]));
    hyst = int'(data[11:0]);
  endtask

  task automatic held_through_port_reset();
    bit [31:0] data;
    bit [31:0] value;
    bit [31:0] next;
    bit        answered;
    bit [31:0] control;
    real       offset;
    int        wrong [2];
    string     when;

    // a CTRL write of 1 held through a reset that comes once the flush has started
    quiesce();
    flushed.delete();
    flush_active = 1'b1;
    fab_out_ready_percent = 0;
    held_request(REG_CTRL, 32'h1, -1.0, 3, 1, 1'b0, REG_CTRL, '0, data, answered);
    if (answered || fab_out_valid !== 1'b1)
      fail("CTRL write held through a register port reset: the reset did not meet the write after the flush started");
    else if (data[0] !== 1'b1)
      fail($sformatf("CTRL read 0x%08x after a register port reset, while the flush that the held write started waits",
                     data));
    fab_out_ready_percent = 85;
    control = 32'h1;
    for (int attempt = 0; attempt < 100 && control[0]; attempt++) begin
      repeat (32) @(posedge clk);
      csr_read_register(REG_CTRL, control);
    end
    if (control[0])
      fail("CTRL.flush did not finish after a register port reset");
    repeat (200) @(posedge clk);
    flush_active = 1'b0;
    repeat (200) @(posedge clk);
    check_flushed("flush held through a register port reset");

    // a longer pause before the next request, so that a stale acknowledge has no request to answer
    for (int n = 0; n < 4; n++) begin
      value = 32'h070 + n;
      offset = 20.0 + 5.0 * (n + random_fraction(0.0, 1.0));
      when = $sformatf("a HYST write held through a register port reset at %0.1f ns and a pause", offset);
      held_request(REG_HYST, value, offset, 3, 12, 1'b0, REG_ID, '0, data, answered);
      if (data != ID_VALUE)
        fail($sformatf("ID read 0x%08x after %s", data, when));
      check_hyst(value, when);
    end

    // a request raised while csr_rst_n is asserted, after the one that the reset ended
    for (int n = 0; n < 8; n++) begin
      value = 32'h078 + n;
      next = 32'h4C0 + n;
      offset = 5.0 * (n + random_fraction(0.0, 1.0));
      when = $sformatf("a register port reset at %0.1f ns in a HYST write", offset);
      raised_in_port_reset(REG_HYST, value, offset, 1 + n % 3, n % 2 == 1, (n % 2 == 1) ? REG_THRESH1 : REG_ID,
                           next, data);
      if (n % 2 == 0 && data != ID_VALUE)
        fail($sformatf("ID read 0x%08x raised in %s", data, when));
      if (n % 2 == 1) begin
        bit [31:0] readback;
        csr_read_register(REG_THRESH1, readback);
        if (data != 32'd0 || readback[11:0] != next[11:0])
          fail($sformatf("THRESH1 write of 0x%03x raised in %s acknowledged with 0x%08x, reads 0x%03x",
                         next[11:0], when, data, readback[11:0]));
        thresh1 = int'(readback[11:0]);
      end
      check_hyst(value, when);
    end

    // a HYST write held through the reset, which sweeps over the transfer, then an ID read or a THRESH1 write
    wrong = '{0, 0};
    for (int kind = 0; kind < 2; kind++)
      for (int n = 0; n < 20; n++) begin
        value = 32'h040 + 20 * kind + n;
        next = 32'h480 + 20 * kind + n;
        offset = 3.0 * (n + random_fraction(0.0, 1.0));
        when = $sformatf("a HYST write held through a register port reset at %0.1f ns", offset);
        held_request(REG_HYST, value, offset, 3 + n % 2, 1, kind == 1, (kind == 1) ? REG_THRESH1 : REG_ID, next,
                     data, answered);
        if (kind == 0 && data != ID_VALUE) begin
          fail($sformatf("ID read 0x%08x after %s", data, when));
          wrong[0]++;
        end
        if (kind == 1) begin
          bit [31:0] readback;
          csr_read_register(REG_THRESH1, readback);
          if (data != 32'd0 || readback[11:0] != next[11:0]) begin
            fail($sformatf("THRESH1 write of 0x%03x after %s acknowledged with 0x%08x, reads 0x%03x", next[11:0],
                           when, data, readback[11:0]));
            wrong[1]++;
          end
          thresh1 = int'(readback[11:0]);
        end
        check_hyst(value, when);
      end
    $display("held through a register port reset: %0d of 20 ID reads and %0d of 20 THRESH1 writes went wrong",
             wrong[0], wrong[1]);

    csr_write_register(REG_THRESH1, 32'h400);
    csr_write_register(REG_HYST, 32'h020);
  endtask

  task automatic test_csr();
    bit [31:0] data;
    bit [31:0] previous;
    bit        aborted;
    bit [8:0]  handle;
    bit [11:0] unlisted [5];

    cycle_limit = 60000;
    start_up(1'b1);

    // reset values and fields
    csr_expect(REG_ID, ID_VALUE, '1, "ID");
    csr_expect(REG_CTRL, 32'h0, 32'h1, "CTRL after reset");
    csr_expect(REG_THRESH0, 32'h100, 32'hFFF, "THRESH0 after reset");
    csr_expect(REG_THRESH1, 32'h400, 32'hFFF, "THRESH1 after reset");
    csr_expect(REG_HYST, 32'h020, 32'hFFF, "HYST after reset");
    csr_expect(REG_WINDOW, 32'h400, 32'hFFFF, "WINDOW after reset");
    check_counters("after reset");
    csr_write_register(REG_THRESH0, 32'hFFFF_F123);
    csr_expect(REG_THRESH0, 32'h123, 32'hFFF, "THRESH0 written");
    csr_expect(12'h013, 32'h123, 32'hFFF, "THRESH0 read with address bits 1:0 set");
    csr_write_register(12'h016, 32'h456);
    csr_expect(REG_THRESH1, 32'h456, 32'hFFF, "THRESH1 written with address bits 1:0 set");
    csr_write_register(REG_HYST, 32'h11);
    csr_expect(REG_HYST, 32'h11, 32'hFFF, "HYST written");
    csr_write_register(REG_WINDOW, 32'hABCD_1234);
    csr_expect(REG_WINDOW, 32'h1234, 32'hFFFF, "WINDOW written");
    unlisted = '{12'h00C, 12'h03C, 12'h040, 12'h800, 12'hFFC};
    foreach (unlisted[i]) begin
      csr_write_register(unlisted[i], '1);
      csr_expect(unlisted[i], 32'h0, '1, "unlisted address");
    end
    csr_write_register(REG_ID, 32'h0);
    csr_write_register(REG_STATUS, 32'h0);
    csr_write_register(REG_UPDATE_COUNT, 32'h55);
    csr_write_register(REG_EVICT_COUNT, 32'h55);
    csr_expect(REG_ID, ID_VALUE, '1, "ID after a write");
    csr_expect(REG_STATUS, 32'h3, 32'h7, "STATUS after a write");
    check_counters("after writes to read-only registers");
    csr_write_register(REG_THRESH0, 32'h100);
    csr_write_register(REG_THRESH1, 32'h400);
    csr_write_register(REG_HYST, 32'h20);

    // a core reset in each clk cycle of the first csr_clk period of a transfer, and in later ones
    for (int k = 0; k < 18; k++) begin
      real offset;
      offset = (k < 12) ? (k + random_fraction(0.1, 0.9)) * period_ns
                        : (k - 11 + random_fraction(0.1, 0.9)) * csr_period_ns;
      reset_in_transfer(1'b1, REG_THRESH0, 32'h0A0 + k, 1'b1, offset, data, aborted);
      if (k < 12 && !aborted)
        fail($sformatf("write with core reset at %0.2f ns: acknowledged as if no reset", offset));
      repeat (8) @(posedge csr_clk);
      csr_expect(REG_THRESH0, 32'h100, 32'hFFF, $sformatf("THRESH0 after core reset %0d in its write", k));
      reset_in_transfer(1'b0, REG_ID, '0, 1'b1, offset, data, aborted);
    end
    wait_sweep();

    // the core is untouched by register port resets
    allocate_handle(key_of(30, 30, 30), NEAR, handle);
    push_random_updates(handle, 60);
    allocate_handle(key_of(31, 30, 30), MID, handle);
    push_random_updates(handle, 60);
    quiesce();
    previous = 32'h400;
    for (int k = 0; k < 18; k++) begin
      real offset;
      offset = (k < 12) ? (k + random_fraction(0.1, 0.9)) * period_ns
                        : (k - 11 + random_fraction(0.1, 0.9)) * csr_period_ns;
      reset_in_transfer(1'b1, REG_THRESH1, 32'h500 + k, 1'b0, offset, data, aborted);
      csr_read_register(REG_THRESH1, data);
      if (data[11:0] != previous[11:0] && data[11:0] != 12'h500 + k)
        fail($sformatf("THRESH1 0x%03x after register port reset %0d in a write of 0x%03x", data[11:0], k,
                       12'h500 + k));
      previous = data;
      thresh1 = int'(data[11:0]);
    end
    check_counters("after register port resets");

    // both resets together at minimum length, from a random point of a transfer
    for (int n = 0; n < 3; n++) begin
      fork
        csr_access(1'b0, REG_ID, '0, data, aborted);
        begin
          @(posedge csr_req);
          #(random_fraction(0.0, 60.0));
          rst_n = 1'b0;
          csr_rst_n = 1'b0;
          #(RESET_MIN_NS);
          rst_n = 1'b1;
          csr_rst_n = 1'b1;
        end
      join
      csr_expect(REG_ID, ID_VALUE, '1, "ID after both resets");
      csr_expect(REG_THRESH1, 32'h400, 32'hFFF, "THRESH1 after both resets");
    end
    wait_sweep();

    allocate_handle(key_of(32, 30, 30), NEAR, handle);
    push_random_updates(handle, 60);
    for (int i = 0; i < 3; i++) begin
      allocate_handle(key_of(34 + i, 30, 30), NEAR, handle);
      push_random_updates(handle, 30);
    end
    flush_held(64);
    for (int beats = 4; beats >= 1; beats--)
      flush_held(beats);
    flush_and_check("csr");
    check_counters("end of csr");
  endtask

  // A flush whose last EVICT is stopped on fab_out with the given number of data beats left.
  // CTRL must read 1 while they wait and 0 once the last one has gone.
  task automatic flush_held(int beats_left);
    int     bricks;
    longint start;
    string  when;

    when = $sformatf("flush stopped with %0d data beats of its last EVICT left", beats_left);
    quiesce();
    flushed.delete();
    flush_active = 1'b1;
    bricks = model.resident.size();
    hold_bricks = bricks;
    hold_beats_left = beats_left;
    fab_out_ready_percent = 100;
    csr_write_register(REG_CTRL, 32'h1);
    start = cycle;
    while (!fab_out_held && cycle < start + 2000)
      @(posedge clk);
    if (!fab_out_held)
      fail($sformatf("%s: the flush of %0d bricks never reached that point", when, bricks));
    for (int n = 0; n < 2; n++)
      csr_expect(REG_CTRL, 32'h1, 32'h1, {"CTRL in a ", when});

    hold_beats_left = -1;
    fab_out_held = 1'b0;
    start = cycle;
    while (flushed.size() < bricks && cycle < start + 2000)
      @(posedge clk);
    repeat (20) @(posedge clk);
    csr_expect(REG_CTRL, 32'h0, 32'h1, {"CTRL 20 cycles after the last beat of a ", when});
    flush_active = 1'b0;
    fab_out_ready_percent = 85;
    check_flushed(when);
  endtask

  initial begin
    model = new();
    registers_to_reset_values();
    counters_to_zero();
    cycle = 0;
    csr_cycle = 0;
    release_cycle = 0;
    cycle_limit = 80000;
    window_margin = 8;
    lane_gap_percent = 0;
    stream_weight_max = 3;
    fab_in_gap_percent = 10;
    fab_out_ready_percent = 85;
    resp_ready_percent = 80;
    fill_latency_min = 2;
    fill_latency_max = 20;
    last_update_cycle = 0;
    csr_state = CSR_IDLE;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    rng_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    if (rng_state == 0)
      rng_state = 1;
    void'(random_word());

    // the two clocks must not keep a fixed phase
    csr_period_ns = 10.0;
    if (csr_period_ns / period_ns == real'(int'(csr_period_ns / period_ns)))
      csr_period_ns = 10.03;

    $display("test %s seed %0d clk %0.3f ns csr_clk %0.3f ns", test_name, seed, period_ns, csr_period_ns);
    fork
      run_clk();
      run_csr_clk();
    join_none

    case (test_name)
      "workload": test_workload();
      "lanes":    test_lanes();
      "queues":   test_queues();
      "levels":   test_levels();
      "seam":     test_seam();
      "faces":    test_faces();
      "churn":    test_churn();
      "restart":  test_restart();
      "resets":   test_resets();
      "csr":      test_csr();
      "transfer": test_transfer();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  initial begin
    #(400000.0);
    fail("watchdog: simulated time limit");
    finish_run();
  end

  // the design's own assertions hold from the first release of both resets
  // on, since the state before the first reset is arbitrary
  initial begin
    $assertoff(0, dut);
    @(negedge rst_n);
    @(posedge rst_n);
    wait (csr_rst_n === 1'b1);
    $asserton(0, dut);
  end

endmodule
