`timescale 1ns/1ps

module tpf_slice_tb #(
  parameter int LANES = 4
);

  import tpf_voxel_pkg::*;

  localparam int PORTS = (LANES == 8) ? 2 : 1;
  localparam int CREDITS = 4;
  localparam int CREDIT_CYCLES = 2;
  localparam int RETIRE_CYCLES = (LANES == 2) ? 8 : 7;
  localparam int READ_CYCLES = 4;
  localparam int SEAM_CYCLES = 8;
  localparam int RESET_CYCLES = 8;

  // bounds that the bench sets for itself
  localparam int BEAT_WAIT_LIMIT = 100;
  localparam int PENDING_CLEAR_LIMIT = 16;
  localparam int DRAIN_LIMIT = 2000;

  localparam bit [2:0] OP_WRITE2 = 3'd0;
  localparam bit [2:0] OP_READ2  = 3'd1;
  localparam bit [2:0] OP_WRITE1 = 3'd2;
  localparam bit [2:0] OP_READ1  = 3'd3;
  localparam bit [2:0] OP_DOWN   = 3'd4;
  localparam bit [2:0] OP_UP     = 3'd5;
  localparam bit [2:0] OP_SEAM   = 3'd6;
  localparam bit [2:0] OP_GEN    = 3'd7;

  logic                clk = 1'b0;
  logic                rst_n;
  logic                scan_en = 1'b0;
  logic [3:0]          scan_in = '0;
  logic [3:0]          scan_out;
  logic [PORTS-1:0]    upd_valid = '0;
  logic [62*PORTS-1:0] upd_data = '0;
  logic [PORTS-1:0]    upd_credit;
  logic                op_valid = 1'b0;
  logic                op_ready;
  logic [2:0]          op_code = '0;
  logic [3:0]          op_slot = '0;
  logic [6:0]          op_index = '0;
  logic [3:0]          op_mask = '0;
  logic [2:0]          op_gen = '0;
  logic [127:0]        op_data = '0;
  logic                rd_valid;
  logic [127:0]        rd_data;
  logic [15:0]         st_pending;
  logic                st_drop;
  logic [PORTS-1:0]    st_retire;

  tpf_slice #(.LANES(LANES)) dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .upd_valid(upd_valid),
    .upd_data(upd_data),
    .upd_credit(upd_credit),
    .op_valid(op_valid),
    .op_ready(op_ready),
    .op_code(op_code),
    .op_slot(op_slot),
    .op_index(op_index),
    .op_mask(op_mask),
    .op_gen(op_gen),
    .op_data(op_data),
    .rd_valid(rd_valid),
    .rd_data(rd_data),
    .st_pending(st_pending),
    .st_drop(st_drop),
    .st_retire(st_retire)
  );

  typedef struct {
    int     slot;
    int     port;
    longint sent;
  } flight_t;
  typedef struct {
    longint sent;
    int     slot;
    int     half_row;
    longint entry;
  } owed_t;
  typedef struct {
    bit [2:0]   code;
    bit [3:0]   slot;
    bit [6:0]   index;
    bit [3:0]   mask;
    bit [2:0]   generation;
    bit [127:0] data;
    int         race_port;
    int         race_count;
    bit         gap_before;
  } op_t;
  typedef struct {
    longint    due;
    bit [2:0]  code;
    int        slot;
    int        half_row [2];
    longint    first [2];
    longint    last [2];
    bit [63:0] coarse;
  } read_t;

  class slice_bench;

    longint cycle = 0;
    longint cycle_limit = 200000;
    longint checks_from = -1;
    bit     trace = 1'b0;
    int     error_count = 0;

    // run control

    function void fail(string text);
      error_count++;
      if (error_count <= 100)
        $display("BENCH FAIL %s (cycle %0d)", text, cycle);
    endfunction

    function int unsigned random_word();
      return $urandom;
    endfunction

    function int random_range(int low, int high);
      return low + int'(random_word() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(random_word() % 100) < percent;
    endfunction

    function bit [127:0] random_wide();
      return {random_word(), random_word(), random_word(), random_word()};
    endfunction

    // the slice's ports as the bench drives and samples them
    bit                  rst_n = 1'b0;
    bit [PORTS-1:0]      upd_valid = '0;
    bit [62*PORTS-1:0]   upd_data = '0;
    bit                  op_valid = 1'b0;
    bit [2:0]            op_code = '0;
    bit [3:0]            op_slot = '0;
    bit [6:0]            op_index = '0;
    bit [3:0]            op_mask = '0;
    bit [2:0]            op_gen = '0;
    bit [127:0]          op_data = '0;
    bit [PORTS-1:0]      upd_credit;
    bit                  op_ready;
    bit                  rd_valid;
    bit [127:0]          rd_data;
    bit [15:0]           st_pending;
    bit                  st_drop;
    bit [PORTS-1:0]      st_retire;

    function new();
      for (int s = 0; s < 16; s++) begin
        last_send[s] = -1;
        block_count[s] = 0;
        slot_in_use[s] = 1'b0;
        slot_touched[s] = 1'b0;
        slot_live[s] = 1'b0;
        slot_generation[s] = '0;
        old_generation[s] = '0;
        dirty[s] = 1'b0;
        for (int h = 0; h < 128; h++) begin
          history[s][h].push_back('0);
          history_base[s][h] = 0;
          history_floor[s][h] = 0;
          history_exited[s][h] = -1;
        end
      end
      for (int p = 0; p < PORTS; p++) begin
        credits[p] = 0;
        traffic_left[p] = 0;
        fused_sent[p] = 0;
        retires_seen[p] = 0;
        credit_pulses[p] = 0;
        last_known[p] = 1'b0;
        last_sent_cycle[p] = -1;
        last_key[p] = -1;
      end
      for (int code = 0; code < 8; code++)
        ops_taken[code] = 0;
    endfunction

    // voxels and half-rows

    function bit [9:0] random_sample();
      case (random_word() % 10)
        0:       return 10'h1ff;
        1:       return 10'h200;
        default: return 10'(random_word());
      endcase
    endfunction

    function bit [15:0] random_voxel();
      int tsdf;
      int weight;
      tsdf = $signed(random_sample());
      case (random_word() % 10)
        0:       weight = 0;
        1:       weight = 63;
        default: weight = random_range(0, 63);
      endcase
      return make_voxel(tsdf, weight);
    endfunction

    function bit [63:0] random_half_row();
      bit [63:0] value;
      for (int i = 0; i < 4; i++)
        value[16*i +: 16] = random_voxel();
      return value;
    endfunction

    function int bank_of(int half_row);
      return 4 * half_row[4] + 2 * half_row[1] + half_row[0];
    endfunction

    // half-row of block j = {z[2:1], y[2:1]} at z[0], y[0], x[2]
    function int block_half_row(int block, int z0, int y0, int x2);
      return 32 * block[3:2] + 16 * z0 + 4 * block[1:0] + 2 * y0 + x2;
    endfunction

    function bit [63:0] fuse_update(bit [63:0] value, bit [61:0] word);
      bit [63:0] result;
      for (int i = 0; i < 4; i++) begin
        int sample;
        sample = $signed(word[14 + 10*i +: 10]);
        result[16*i +: 16] = fuse_voxel(value[16*i +: 16], sample, int'(word[54 + 2*i +: 2]));
      end
      return result;
    endfunction

    function bit [63:0] fuse_seam(bit [63:0] value, bit [127:0] data, bit [3:0] mask);
      bit [63:0] result;
      result = value;
      for (int i = 0; i < 4; i++)
        if (mask[i]) begin
          int sample;
          sample = $signed(data[10*i +: 10]);
          result[16*i +: 16] = fuse_voxel(value[16*i +: 16], sample, int'(data[40 + 6*i +: 6]));
        end
      return result;
    endfunction

    // model of the slots

    // Each half-row keeps the values that it takes in order. A read taken while
    // updates are in flight may see any of them, but none older than the last
    // op that wrote the half-row, the value an earlier read saw, or an update
    // whose credit came back before the beat.
    bit [63:0] history [16][128][$];
    longint    history_base [16][128];
    longint    history_floor [16][128];
    longint    history_exited [16][128];
    bit        dirty [16];
    bit        slot_live [16];
    bit [2:0]  slot_generation [16];
    bit [2:0]  old_generation [16];

    function bit [63:0] current(int slot, int half_row);
      return history[slot][half_row][history[slot][half_row].size() - 1];
    endfunction

    function longint newest(int slot, int half_row);
      return history_base[slot][half_row] + history[slot][half_row].size() - 1;
    endfunction

    function void write_half_row(int slot, int half_row, bit [63:0] value);
      history[slot][half_row].push_back(value);
      history_floor[slot][half_row] = newest(slot, half_row);
    endfunction

    function void collapse(int slot);
      for (int h = 0; h < 128; h++) begin
        int count;
        count = history[slot][h].size();
        if (count > 1) begin
          bit [63:0] value;
          value = history[slot][h][count - 1];
          history[slot][h].delete();
          history[slot][h].push_back(value);
          history_base[slot][h] += count - 1;
        end
        history_floor[slot][h] = history_base[slot][h];
      end
      dirty[slot] = 1'b0;
    endfunction

    function bit [63:0] down_value(int slot, int block);
      bit [63:0] value;
      for (int i = 0; i < 4; i++) begin
        int tsdf_sum;
        int weight_sum;
        int tsdf;
        int weight;
        tsdf_sum = 0;
        weight_sum = 0;
        for (int z0 = 0; z0 < 2; z0++)
          for (int y0 = 0; y0 < 2; y0++)
            for (int d = 0; d < 2; d++) begin
              int x;
              bit [15:0] voxel;
              x = 2 * i + d;
              voxel = current(slot, block_half_row(block, z0, y0, x / 4))[16 * (x % 4) +: 16];
              tsdf_sum += $signed(voxel[9:0]);
              weight_sum += int'(voxel[15:10]);
            end
        tsdf = (tsdf_sum + 4) >>> 3;
        weight = (weight_sum + 4) >> 3;
        value[16*i +: 16] = make_voxel(tsdf, weight);
      end
      return value;
    endfunction

    // outputs of every cycle, for the latency checks
    bit [15:0]      log_pending [longint];
    bit [PORTS-1:0] log_credit [longint];
    bit [PORTS-1:0] log_retire [longint];
    bit             log_drop [longint];
    bit             log_op_valid [longint];
    bit             log_op_ready [longint];
    bit [2:0]       log_op_code [longint];

    // update ports

    // Per-port arrays have two entries at every LANES value, because an
    // array of queues with a single entry is mishandled by Verilator 5.046.
    int        credits [2];
    bit [61:0] script [2][$];
    bit        traffic_on = 1'b0;
    int        traffic_left [2];
    int        gap_percent = 0;
    int        stale_percent = 0;
    int        repeat_percent = 0;
    int        bank_focus = -1;
    int        phase = 0;
    bit        slot_in_use [16];
    bit        slot_touched [16];
    int        block_count [16];
    bit        last_known [2];
    int        last_slot [2];
    int        last_half_row [2];

    flight_t   flight [2][$];
    owed_t     credit_owed [2][$];
    longint    dropped_sent [$];
    flight_t   probes [$];
    longint    last_send [16];
    longint    last_sent_cycle [2];
    longint    last_update_sent = -1000;
    longint    settled_at = 0;
    bit [15:0] pending_now = '0;

    int unsigned updates_sent = 0;
    int unsigned fused_sent [2];
    int unsigned drops_sent = 0;
    int unsigned retires_seen [2];
    int unsigned drops_seen = 0;
    int unsigned credit_pulses [2];
    int unsigned same_bank_pairs = 0;
    int unsigned other_bank_pairs = 0;
    int unsigned back_to_back = 0;
    int unsigned held_updates = 0;
    int unsigned reads_in_flight = 0;
    int unsigned reads_older = 0;
    int          last_key [2];

    // Each half-row is updated from one port only in a phase, to keep the
    // order between the ports out of the results.
    function int owner(int slot, int half_row);
      if (PORTS == 1)
        return 0;
      return slot[0] ^ half_row[2] ^ half_row[5] ^ phase[0];
    endfunction

    function int owned_half_row(int slot, int half_row, int port);
      int result;
      result = half_row;
      if (owner(slot, result) != port)
        result[2] = !result[2];
      return result;
    endfunction

    function int bank_half_row(int slot, int bank, int port);
      int half_row;
      half_row = random_range(0, 127);
      half_row[0] = bank[0];
      half_row[1] = bank[1];
      half_row[4] = bank[2];
      return owned_half_row(slot, half_row, port);
    endfunction

    function bit [61:0] update_word(int slot, int generation, int half_row);
      bit [61:0] word;
      word[3:0] = slot[3:0];
      word[6:4] = generation[2:0];
      word[13:7] = half_row[6:0];
      for (int i = 0; i < 4; i++) begin
        word[14 + 10*i +: 10] = random_sample();
        word[54 + 2*i +: 2] = 2'(random_word());
      end
      return word;
    endfunction

    function bit would_fuse(bit [61:0] word);
      return slot_live[word[3:0]] && slot_generation[word[3:0]] == word[6:4];
    endfunction

    function int stale_generation(int slot);
      if (chance(50) && old_generation[slot] != slot_generation[slot])
        return old_generation[slot];
      return (slot_generation[slot] + random_range(1, 7)) % 8;
    endfunction

    function bit pick_update(int port, output bit [61:0] word);
      int slot;
      int half_row;
      int generation;
      slot = -1;
      half_row = 0;
      if (last_known[port] && chance(repeat_percent) && slot_in_use[last_slot[port]]
          && block_count[last_slot[port]] == 0) begin
        slot = last_slot[port];
        half_row = last_half_row[port];
      end else begin
        for (int attempt = 0; attempt < 16 && slot < 0; attempt++) begin
          int candidate;
          candidate = random_range(0, 15);
          if (slot_in_use[candidate] && block_count[candidate] == 0)
            slot = candidate;
        end
        if (slot < 0)
          return 1'b0;
        if (bank_focus >= 0)
          half_row = bank_half_row(slot, bank_focus, port);
        else
          half_row = owned_half_row(slot, random_range(0, 127), port);
      end
      generation = slot_generation[slot];
      if (chance(stale_percent))
        generation = stale_generation(slot);
      last_known[port] = 1'b1;
      last_slot[port] = slot;
      last_half_row[port] = half_row;
      word = update_word(slot, generation, half_row);
      return 1'b1;
    endfunction

    function void accept_update(int port, bit [61:0] word);
      int slot;
      int half_row;
      slot = int'(word[3:0]);
      half_row = int'(word[13:7]);
      if (last_sent_cycle[port] == cycle - 1 && last_key[port] == 128 * slot + half_row)
        back_to_back++;
      if (op_valid)
        held_updates++;
      last_key[port] = 128 * slot + half_row;
      credits[port]--;
      last_send[slot] = cycle;
      last_sent_cycle[port] = cycle;
      last_update_sent = cycle;
      slot_touched[slot] = 1'b1;
      updates_sent++;
      if (would_fuse(word)) begin
        history[slot][half_row].push_back(fuse_update(current(slot, half_row), word));
        dirty[slot] = 1'b1;
        flight[port].push_back('{slot: slot, port: port, sent: cycle});
        credit_owed[port].push_back('{sent: cycle, slot: slot, half_row: half_row, entry: newest(slot, half_row)});
        fused_sent[port]++;
      end else begin
        credit_owed[port].push_back('{sent: cycle, slot: slot, half_row: half_row, entry: -1});
        dropped_sent.push_back(cycle);
        probes.push_back('{slot: slot, port: port, sent: cycle});
        drops_sent++;
      end
    endfunction

    function void drive_updates();
      logic [PORTS-1:0]    valid_next;
      logic [62*PORTS-1:0] data_next;
      for (int p = 0; p < PORTS; p++) begin
        bit [61:0] word;
        bit        send;
        send = 1'b0;
        word = 62'({random_word(), random_word()});
        if (credits[p] > 0 && checks_from >= 0) begin
          if (script[p].size() > 0) begin
            word = script[p].pop_front();
            send = 1'b1;
          end else if (traffic_on && traffic_left[p] > 0 && !chance(gap_percent)) begin
            send = pick_update(p, word);
            if (send)
              traffic_left[p]--;
          end
        end
        if (send)
          accept_update(p, word);
        valid_next[p] = send;
        data_next[62*p +: 62] = word;
      end
      if (PORTS == 2 && valid_next == 2'b11) begin
        if (bank_of(int'(data_next[13:7])) == bank_of(int'(data_next[62 + 7 +: 7])))
          same_bank_pairs++;
        else
          other_bank_pairs++;
      end
      upd_valid = valid_next;
      upd_data = data_next;
    endfunction

    // op port

    op_t    op_queue [$];
    read_t  reads [$];
    bit     op_driven = 1'b0;
    bit     op_taken = 1'b0;
    longint beat_start = 0;
    bit     last_taken_seam = 1'b0;
    longint seam_taken = -100;
    bit     beat_late = 1'b0;
    bit     gap_done = 1'b0;
    int     op_gap_percent = 0;
    int unsigned ops_taken [8];
    int unsigned seam_followed = 0;
    int          seam_gap_least = 0;
    int          seam_gap_most = 0;
    int unsigned idle_rises = 0;
    int unsigned idle_falls = 0;
    int unsigned gap_beats = 0;

    // fields an op does not name carry noise
    function op_t make_op(bit [2:0] code, int slot, int index);
      op_t op;
      op.code = code;
      op.slot = slot[3:0];
      op.index = 7'(random_word());
      op.mask = 4'(random_word());
      op.generation = 3'(random_word());
      op.data = random_wide();
      op.race_port = 0;
      op.race_count = 0;
      op.gap_before = 1'b0;
      case (code)
        OP_WRITE2, OP_READ2: op.index[5:0] = index[5:0];
        OP_DOWN, OP_UP:      op.index[3:0] = index[3:0];
        default:             op.index = index[6:0];
      endcase
      return op;
    endfunction

    function op_t write2_op(int slot, int pair);
      op_t op;
      op = make_op(OP_WRITE2, slot, pair);
      op.data = {random_half_row(), random_half_row()};
      return op;
    endfunction

    function op_t write1_op(int slot, int half_row);
      op_t op;
      op = make_op(OP_WRITE1, slot, half_row);
      op.data[63:0] = random_half_row();
      return op;
    endfunction

    function op_t up_op(int slot, int block);
      op_t op;
      op = make_op(OP_UP, slot, block);
      op.data[63:0] = random_half_row();
      return op;
    endfunction

    function op_t seam_op(int slot, int half_row);
      op_t op;
      op = make_op(OP_SEAM, slot, half_row);
      for (int i = 0; i < 4; i++) begin
        op.data[10*i +: 10] = random_sample();
        case (random_word() % 10)
          0, 1:    op.data[40 + 6*i +: 6] = 6'd63;
          2:       op.data[40 + 6*i +: 6] = 6'd0;
          default: op.data[40 + 6*i +: 6] = 6'(random_word());
        endcase
      end
      if (chance(15))
        op.mask = 4'hf;
      return op;
    endfunction

    function op_t gen_op(int slot, int generation, bit live);
      op_t op;
      op = make_op(OP_GEN, slot, 0);
      op.generation = generation[2:0];
      op.mask[0] = live;
      return op;
    endfunction

    function void push_op(op_t op);
      if (op.code != OP_READ1 && op.code != OP_READ2)
        block_count[op.slot]++;
      if (op_gap_percent > 0)
        op.gap_before = chance(op_gap_percent);
      op_queue.push_back(op);
    endfunction

    function bit slot_drained(int slot, longint seen);
      return !pending_now[slot] && last_send[slot] <= seen - 2;
    endfunction

    // apart from reads, an op waits until st_pending shows no update to its slot
    function bit op_may_start(op_t op);
      if (op.code == OP_READ1 || op.code == OP_READ2)
        return 1'b1;
      return slot_drained(op.slot, cycle - 1);
    endfunction

    function void present_op(op_t op);
      op_valid = 1'b1;
      op_code = op.code;
      op_slot = op.slot;
      op_index = op.index;
      op_mask = op.mask;
      op_gen = op.generation;
      op_data = op.data;
      op_driven = 1'b1;
      beat_start = cycle;
      beat_late = 1'b0;

      // updates that arrive from this cycle on are checked against the new generation
      if (op.code == OP_GEN) begin
        old_generation[op.slot] = slot_generation[op.slot];
        slot_generation[op.slot] = op.generation;
        slot_live[op.slot] = op.mask[0];
        for (int n = 0; n < op.race_count; n++) begin
          int generation;
          int half_row;
          generation = chance(70) ? int'(op.generation) : int'(old_generation[op.slot]);
          half_row = owned_half_row(op.slot, random_range(0, 127), op.race_port);
          script[op.race_port].push_back(update_word(op.slot, generation, half_row));
        end
      end
    endfunction

    // an op marked gap_before follows at least one cycle of op_valid low
    function void drive_ops();
      if (op_driven && !op_taken)
        return;
      if (op_queue.size() > 0 && checks_from >= 0 && op_may_start(op_queue[0])
          && (gap_done || !op_queue[0].gap_before)) begin
        present_op(op_queue[0]);
        gap_done = 1'b0;
      end else begin
        gap_done = 1'b1;
        op_valid = 1'b0;
        op_code = 3'(random_word());
        op_slot = 4'(random_word());
        op_index = 7'(random_word());
        op_mask = 4'(random_word());
        op_gen = 3'(random_word());
        op_data = random_wide();
        op_driven = 1'b0;
      end
    endfunction

    function void expect_read(op_t op, longint taken);
      read_t read;
      bit    exact;
      read.due = taken + READ_CYCLES;
      read.code = op.code;
      read.slot = int'(op.slot);
      read.coarse = '0;
      exact = slot_drained(read.slot, taken);
      case (op.code)
        OP_READ2: begin
          read.half_row[0] = 2 * int'(op.index[5:0]);
          read.half_row[1] = read.half_row[0] + 1;
        end
        OP_READ1: begin
          read.half_row[0] = int'(op.index);
          read.half_row[1] = read.half_row[0];
        end
        default: begin
          read.half_row[0] = 0;
          read.half_row[1] = 0;
          read.coarse = down_value(read.slot, int'(op.index[3:0]));
        end
      endcase
      for (int k = 0; k < 2; k++) begin
        read.last[k] = newest(read.slot, read.half_row[k]);
        read.first[k] = exact ? read.last[k] : history_floor[read.slot][read.half_row[k]];
        if (history_exited[read.slot][read.half_row[k]] > read.first[k])
          read.first[k] = history_exited[read.slot][read.half_row[k]];
      end
      for (int k = 0; k < ((op.code == OP_READ2) ? 2 : 1); k++)
        if (read.first[k] != read.last[k])
          reads_in_flight++;
      reads.push_back(read);
    endfunction

    function void apply_op(op_t op, longint taken);
      int slot;
      slot = int'(op.slot);
      ops_taken[op.code]++;
      if (op.code != OP_READ1 && op.code != OP_READ2)
        block_count[slot]--;
      case (op.code)
        OP_WRITE2: begin
          write_half_row(slot, 2 * int'(op.index[5:0]), op.data[63:0]);
          write_half_row(slot, 2 * int'(op.index[5:0]) + 1, op.data[127:64]);
        end
        OP_WRITE1:
          write_half_row(slot, int'(op.index), op.data[63:0]);
        OP_READ2, OP_READ1, OP_DOWN:
          expect_read(op, taken);
        OP_UP:
          for (int z0 = 0; z0 < 2; z0++)
            for (int y0 = 0; y0 < 2; y0++)
              for (int x2 = 0; x2 < 2; x2++) begin
                bit [63:0] value;
                for (int i = 0; i < 4; i++)
                  value[16*i +: 16] = op.data[16 * ((4 * x2 + i) / 2) +: 16];
                write_half_row(slot, block_half_row(int'(op.index[3:0]), z0, y0, x2), value);
              end
        OP_SEAM: begin
          write_half_row(slot, int'(op.index), fuse_seam(current(slot, int'(op.index)), op.data, op.mask));
          seam_taken = taken;
        end
        default: ;
      endcase
    endfunction

    // checks

    function bit match_half_row(int slot, int half_row, longint first, longint last, bit [63:0] value);
      longint base;
      base = history_base[slot][half_row];
      for (longint a = (first > base) ? first : base; a <= last; a++) begin
        int index;
        index = int'(a - base);
        if (history[slot][half_row][index] == value) begin
          if (a > history_floor[slot][half_row])
            history_floor[slot][half_row] = a;
          if (a < last)
            reads_older++;
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function string voxels(bit [63:0] value);
      string text;
      text = "";
      for (int i = 0; i < 4; i++)
        text = {text, $sformatf(" %0d/%0d", $signed(value[16*i +: 10]), value[16*i + 10 +: 6])};
      return text;
    endfunction

    function void check_read_data(read_t read, longint seen);
      string name;
      name = (read.code == OP_READ2) ? "READ2" : (read.code == OP_READ1) ? "READ1" : "DOWN";
      if (read.code == OP_DOWN) begin
        if (rd_data[63:0] !== read.coarse)
          fail($sformatf("DOWN slot %0d: rd_data 63:0 =%s, expected%s", read.slot,
                         voxels(rd_data[63:0]), voxels(read.coarse)));
      end else begin
        for (int k = 0; k < ((read.code == OP_READ2) ? 2 : 1); k++) begin
          int slot;
          int half_row;
          int newest_index;
          slot = read.slot;
          half_row = read.half_row[k];
          newest_index = int'(read.last[k] - history_base[slot][half_row]);
          if (!match_half_row(slot, half_row, read.first[k], read.last[k], rd_data[64*k +: 64]))
            fail($sformatf("%s slot %0d half-row %0d: rd_data %0d:%0d =%s, expected%s%s", name, slot, half_row,
                           64*k + 63, 64*k, voxels(rd_data[64*k +: 64]), voxels(history[slot][half_row][newest_index]),
                           (read.first[k] == read.last[k]) ? "" :
                           $sformatf(" or one of %0d older values", read.last[k] - read.first[k])));
        end
      end
      if (read.code != OP_READ2 && rd_data[127:64] !== '0)
        fail($sformatf("%s slot %0d: rd_data 127:64 = 0x%016x, expected 0", name, read.slot, rd_data[127:64]));
    endfunction

    function bit taken_in(longint c);
      return log_op_valid[c] && log_op_ready[c];
    endfunction

    // no update sent from 10 cycles before first on, and no update, st_pending bit or SEAM left in the slice
    function bit slice_idle(longint first, longint seen);
      if (last_update_sent > first - 10 || seam_taken + SEAM_CYCLES > first || dropped_sent.size() > 0)
        return 1'b0;
      for (int p = 0; p < PORTS; p++)
        if (flight[p].size() > 0 || credit_owed[p].size() > 0)
          return 1'b0;
      for (longint c = first; c <= seen; c++)
        if (log_pending[c] != '0)
          return 1'b0;
      return 1'b1;
    endfunction

    function void check_ready(longint seen);
      if (seen < checks_from + 2)
        return;

      // registered from op_valid two cycles before
      if (op_ready && !log_op_valid[seen - 2])
        fail($sformatf("op_ready high with op_valid low in cycle %0d", seen - 2));
      if (!op_ready && log_op_valid[seen - 2] && taken_in(seen - 1) && log_op_code[seen - 1] != OP_SEAM)
        fail($sformatf("op_ready low after the beat taken in cycle %0d, op_valid high in cycles %0d and %0d",
                       seen - 1, seen - 2, seen - 1));

      // idle slice
      if (!log_op_valid[seen - 3] && log_op_valid[seen - 2] && slice_idle(seen - 2, seen)) begin
        idle_rises++;
        if (log_op_ready[seen - 1] || !op_ready)
          fail($sformatf("op_ready %b then %b after op_valid rose in cycle %0d on an idle slice, expected 0 then 1",
                         log_op_ready[seen - 1], op_ready, seen - 2));
      end
      if (log_op_valid[seen - 3] && !log_op_valid[seen - 2] && (log_op_ready[seen - 3] || log_op_ready[seen - 2])
          && slice_idle(seen - 2, seen)) begin
        idle_falls++;
        if (!log_op_ready[seen - 1] || op_ready)
          fail($sformatf("op_ready %b then %b after op_valid fell in cycle %0d on an idle slice, expected 1 then 0",
                         log_op_ready[seen - 1], op_ready, seen - 2));
      end

      // one cycle of op_valid low between beats
      if (taken_in(seen - 2) && log_op_code[seen - 2] != OP_SEAM && !log_op_valid[seen - 1] && op_valid && !op_ready)
        fail($sformatf("beat offered in cycle %0d after one cycle of op_valid low not taken at once", seen));
      if (taken_in(seen - 3) && log_op_code[seen - 3] != OP_SEAM && !log_op_valid[seen - 2] && taken_in(seen - 1)) begin
        gap_beats++;
        if (op_ready)
          fail($sformatf("op_ready high after the beat taken at once in cycle %0d after one cycle of op_valid low",
                         seen - 1));
      end
    endfunction

    function void check_ops(longint seen);
      if (reads.size() > 0 && reads[0].due < seen) begin
        fail($sformatf("no rd_valid %0d cycles after the beat taken in cycle %0d", READ_CYCLES,
                       reads[0].due - READ_CYCLES));
        void'(reads.pop_front());
      end
      if (rd_valid) begin
        if (reads.size() == 0 || reads[0].due != seen) begin
          fail("rd_valid with no read beat taken 4 cycles before");
        end else begin
          check_read_data(reads[0], seen);
          void'(reads.pop_front());
        end
      end

      if (op_ready && seam_taken == seen - 1)
        fail("op_ready high in the cycle after a SEAM beat");
      check_ready(seen);
      if (op_valid && !op_ready && !beat_late && seen - beat_start >= BEAT_WAIT_LIMIT) begin
        fail($sformatf("op beat %0d held for %0d cycles without op_ready", op_code, BEAT_WAIT_LIMIT));
        beat_late = 1'b1;
      end

      op_taken = op_valid && op_ready;
      if (op_taken) begin
        op_t op;
        op = op_queue.pop_front();
        if (seen < seam_taken + SEAM_CYCLES)
          fail($sformatf("beat taken %0d cycles after a SEAM beat", seen - seam_taken));
        if (last_taken_seam && beat_start == seam_taken + 1) begin
          if (seam_followed == 0 || seen - seam_taken < seam_gap_least)
            seam_gap_least = int'(seen - seam_taken);
          if (seen - seam_taken > seam_gap_most)
            seam_gap_most = int'(seen - seam_taken);
          seam_followed++;
        end
        if (op_code !== op.code || op_slot !== op.slot || op_index !== op.index)
          fail("bench fault: the beat taken is not the head of the op queue");
        last_taken_seam = (op.code == OP_SEAM);
        apply_op(op, seen);
      end
    endfunction

    function void check_updates(longint seen);
      for (int p = 0; p < PORTS; p++)
        foreach (flight[p][i])
          if (seen >= flight[p][i].sent + CREDIT_CYCLES && !st_pending[flight[p][i].slot]) begin
            fail($sformatf("st_pending[%0d] low while the update sent on port %0d in cycle %0d is not retired",
                           flight[p][i].slot, p, flight[p][i].sent));
          end
      while (probes.size() > 0 && probes[0].sent + CREDIT_CYCLES <= seen) begin
        if (probes[0].sent + CREDIT_CYCLES == seen && !st_pending[probes[0].slot])
          fail($sformatf("st_pending[%0d] low 2 cycles after a dropped update was sent", probes[0].slot));
        void'(probes.pop_front());
      end
      for (int s = 0; s < 16; s++)
        if (st_pending[s] && last_send[s] < settled_at) begin
          fail($sformatf("st_pending[%0d] high with no update to the slot since cycle %0d", s, settled_at));
        end

      for (int p = 0; p < PORTS; p++)
        if (upd_credit[p]) begin
          credit_pulses[p]++;
          if (credit_owed[p].size() == 0 || credit_owed[p][0].sent > seen - CREDIT_CYCLES) begin
            fail($sformatf("upd_credit[%0d] with no update sent 2 or more cycles before", p));
          end else begin
            owed_t owed;
            owed = credit_owed[p].pop_front();
            if (owed.entry > history_exited[owed.slot][owed.half_row])
              history_exited[owed.slot][owed.half_row] = owed.entry;
            credits[p]++;
          end
          if (log_op_valid.exists(seen - 2) && log_op_valid[seen - 2] && log_op_valid[seen - 1])
            fail($sformatf("upd_credit[%0d] while op_valid held the FIFO", p));
        end

      if (st_drop) begin
        drops_seen++;
        if (dropped_sent.size() == 0 || dropped_sent[0] > seen - CREDIT_CYCLES)
          fail("st_drop with no dropped update sent 2 or more cycles before");
        else
          void'(dropped_sent.pop_front());
      end

      for (int p = 0; p < PORTS; p++)
        if (st_retire[p]) begin
          retires_seen[p]++;
          if (flight[p].size() == 0) begin
            fail($sformatf("st_retire[%0d] with no update in flight on the port", p));
          end else begin
            if (seen < flight[p][0].sent + RETIRE_CYCLES)
              fail($sformatf("st_retire[%0d] %0d cycles after upd_valid, earlier than %0d", p,
                             seen - flight[p][0].sent, RETIRE_CYCLES));
            void'(flight[p].pop_front());
          end
        end
    endfunction

    function void observe();
      longint seen;
      seen = cycle;
      log_pending[seen] = st_pending;
      log_credit[seen] = upd_credit;
      log_retire[seen] = st_retire;
      log_drop[seen] = st_drop;
      log_op_valid[seen] = op_valid;
      log_op_ready[seen] = op_ready;
      log_op_code[seen] = op_code;
      if (trace)
        $display("trace %0d: upd_valid %b op_valid %b op %0d slot %0d index %0d op_ready %b upd_credit %b st_pending %04x st_drop %b st_retire %b rd_valid %b",
                 seen, upd_valid, op_valid, op_code, op_slot, op_index, op_ready, upd_credit, st_pending, st_drop,
                 st_retire, rd_valid);
      if (checks_from < 0 || seen < checks_from)
        return;
      pending_now = st_pending;
      check_ops(seen);
      check_updates(seen);
      if (reads.size() == 0)
        for (int s = 0; s < 16; s++)
          if (dirty[s] && slot_drained(s, seen))
            collapse(s);
    endfunction

    function void finish_run();
      $display("summary: %0d cycles, %0d updates sent, %0d dropped, %0d st_drop pulses",
               cycle, updates_sent, drops_sent, drops_seen);
      for (int p = 0; p < PORTS; p++)
        $display("summary: port %0d, %0d updates fused, %0d st_retire pulses, %0d upd_credit pulses",
                 p, fused_sent[p], retires_seen[p], credit_pulses[p]);
      $display("summary: ops taken WRITE2 %0d READ2 %0d WRITE1 %0d READ1 %0d DOWN %0d UP %0d SEAM %0d GEN %0d",
               ops_taken[0], ops_taken[1], ops_taken[2], ops_taken[3], ops_taken[4], ops_taken[5],
               ops_taken[6], ops_taken[7]);
      $display("summary: %0d zero weight sums, %0d sums of 126, %0d saturations",
               zero_sums, full_sums, saturations);
      $display("summary: %0d update pairs into one bank, %0d into two, %0d back to back on one half-row, %0d sent while op_valid was high",
               same_bank_pairs, other_bank_pairs, back_to_back, held_updates);
      $display("summary: %0d half-rows read with updates in flight, %0d of them with an older value",
               reads_in_flight, reads_older);
      $display("summary: %0d SEAM beats with the next beat offered at once, taken %0d to %0d cycles after the SEAM beat",
               seam_followed, seam_gap_least, seam_gap_most);
      $display("summary: op_ready checked at %0d rises and %0d falls of op_valid on an idle slice, %0d beats taken at once after one cycle of op_valid low",
               idle_rises, idle_falls, gap_beats);
      if (error_count > 100)
        $display("BENCH FAIL %0d failures in all, the first 100 shown", error_count);
      if (error_count == 0)
        $display("BENCH PASS");
      $finish;
    endfunction

    event cycle_done;

    // the slice is held in reset for the first RESET_CYCLES cycles
    function void step();
      cycle++;
      if (cycle > cycle_limit) begin
        fail($sformatf("watchdog: run passed %0d cycles", cycle_limit));
        finish_run();
      end
      rst_n = cycle >= RESET_CYCLES;
      if (cycle == RESET_CYCLES) begin
        checks_from = cycle;
        settled_at = cycle;
        for (int p = 0; p < PORTS; p++)
          credits[p] = CREDITS;
      end
      drive_ops();
      drive_updates();
    endfunction

    task tick();
      @(cycle_done);
    endtask

    // sequences

    task reset_slice();
      while (checks_from < 0)
        tick();
      tick();
    endtask

    task wait_ops();
      longint start;
      start = cycle;
      while (op_queue.size() > 0 || op_driven || reads.size() > 0) begin
        if (cycle - start > 20000) begin
          fail($sformatf("%0d ops still queued", op_queue.size()));
          finish_run();
        end
        tick();
      end
    endtask

    function bit traffic_busy();
      for (int p = 0; p < PORTS; p++)
        if (script[p].size() > 0 || (traffic_on && traffic_left[p] > 0))
          return 1'b1;
      return 1'b0;
    endfunction

    function bit traffic_idle();
      if (traffic_busy() || dropped_sent.size() > 0 || op_queue.size() > 0 || op_driven || reads.size() > 0)
        return 1'b0;
      for (int p = 0; p < PORTS; p++)
        if (flight[p].size() > 0 || credit_owed[p].size() > 0)
          return 1'b0;
      return 1'b1;
    endfunction

    // every update written back, every credit returned and st_pending clear
    task wait_drained(string what);
      longint start;
      start = cycle;
      while (!traffic_idle()) begin
        if (cycle - start > DRAIN_LIMIT) begin
          for (int p = 0; p < PORTS; p++)
            fail($sformatf("%s: port %0d, %0d credits and %0d st_retire pulses missing after %0d cycles", what,
                           p, credit_owed[p].size(), flight[p].size(), DRAIN_LIMIT));
          if (dropped_sent.size() > 0)
            fail($sformatf("%s: %0d st_drop pulses missing after %0d cycles", what, dropped_sent.size(),
                           DRAIN_LIMIT));
          for (int p = 0; p < PORTS; p++) begin
            credit_owed[p].delete();
            flight[p].delete();
          end
          dropped_sent.delete();
          break;
        end
        tick();
      end
      start = cycle;
      while (pending_now != '0 && cycle - start < PENDING_CLEAR_LIMIT)
        tick();
      if (pending_now != '0)
        fail($sformatf("%s: st_pending = 0x%04x %0d cycles after the last update was written back", what,
                       pending_now, PENDING_CLEAR_LIMIT));
      settled_at = cycle;
      tick();
    endtask

    task fill_slots();
      for (int s = 0; s < 16; s++) begin
        push_op(gen_op(s, random_range(0, 7), 1'b1));
        for (int pair = 0; pair < 64; pair++)
          push_op(write2_op(s, pair));
      end
      wait_ops();
    endtask

    task read_slot(int slot);
      for (int pair = 0; pair < 64; pair++)
        if (chance(50)) begin
          push_op(make_op(OP_READ2, slot, pair));
        end else begin
          push_op(make_op(OP_READ1, slot, 2 * pair));
          push_op(make_op(OP_READ1, slot, 2 * pair + 1));
        end
    endtask

    task read_back(string what, bit all);
      wait_drained(what);
      for (int s = 0; s < 16; s++)
        if (all || slot_touched[s]) begin
          read_slot(s);
          slot_touched[s] = 1'b0;
        end
      wait_ops();
    endtask

    // reads during traffic favour the half-rows that were just updated
    function op_t random_read();
      int key;
      key = last_key[random_range(0, PORTS - 1)];
      if (key < 0 || chance(30))
        key = random_range(0, 16 * 128 - 1);
      if (chance(50))
        return make_op(OP_READ1, key / 128, key % 128);
      return make_op(OP_READ2, key / 128, (key % 128) / 2);
    endfunction

    task start_traffic(int count, int gap, int stale, int repeats, int bank);
      gap_percent = gap;
      stale_percent = stale;
      repeat_percent = repeats;
      bank_focus = bank;
      for (int p = 0; p < PORTS; p++) begin
        traffic_left[p] = count;
        last_known[p] = 1'b0;
      end
      traffic_on = 1'b1;
    endtask

    task run_traffic(int read_percent);
      while (traffic_busy()) begin
        if (op_queue.size() == 0 && chance(read_percent))
          push_op(random_read());
        tick();
      end
      traffic_on = 1'b0;
    endtask

    // one update a port into an idle slice, against the latency table
    task lone_updates(bit [61:0] words [2], bit [PORTS-1:0] ports_used);
      longint sent;
      bit     fused [2];
      int     drops;
      int     span;

      wait_drained("before a lone update");
      repeat (4)
        tick();
      drops = 0;
      for (int p = 0; p < PORTS; p++)
        if (ports_used[p]) begin
          fused[p] = would_fuse(words[p]);
          drops += !fused[p];
          script[p].push_back(words[p]);
        end
      tick();
      sent = cycle;
      span = RETIRE_CYCLES + 5;
      repeat (span + 1)
        tick();

      // Of two updates dropped in one cycle, one may free its FIFO entry a
      // cycle after the other.
      if (drops == 2) begin
        bit [1:0] first_credit;
        bit [1:0] second_credit;
        first_credit = log_credit[sent + CREDIT_CYCLES];
        second_credit = log_credit[sent + CREDIT_CYCLES + 1];
        if ((first_credit | second_credit) != 2'b11 || (first_credit & second_credit) != 2'b00
            || first_credit == 2'b00)
          fail($sformatf("two updates dropped in cycle %0d: upd_credit %b in cycle +2 and %b in cycle +3", sent,
                         first_credit, second_credit));
      end

      for (longint c = sent; c <= sent + span; c++) begin
        bit [15:0] must;
        bit [15:0] may;
        must = '0;
        may = '0;
        for (int p = 0; p < PORTS; p++) begin
          bit expected;
          int slot;
          expected = ports_used[p] && c == sent + CREDIT_CYCLES;
          if (log_credit[c][p] != expected && !(drops == 2 && c <= sent + CREDIT_CYCLES + 1))
            fail($sformatf("lone update on port %0d sent in cycle %0d: upd_credit %0d in cycle +%0d", p, sent,
                           log_credit[c][p], c - sent));
          expected = ports_used[p] && fused[p] && c == sent + RETIRE_CYCLES;
          if (log_retire[c][p] != expected)
            fail($sformatf("lone update on port %0d sent in cycle %0d: st_retire %0d in cycle +%0d", p, sent,
                           log_retire[c][p], c - sent));
          if (!ports_used[p])
            continue;
          slot = int'(words[p][3:0]);
          if (fused[p]) begin
            if (c >= sent + CREDIT_CYCLES && c <= sent + RETIRE_CYCLES)
              must[slot] = 1'b1;
          end else begin
            if (c == sent + CREDIT_CYCLES)
              must[slot] = 1'b1;
            if (c == sent + CREDIT_CYCLES + 1 && (LANES == 2 || drops == 2))
              may[slot] = 1'b1;
          end
        end
        if ((log_pending[c] & ~may) != must)
          fail($sformatf("lone update sent in cycle %0d: st_pending 0x%04x in cycle +%0d, expected 0x%04x", sent,
                         log_pending[c], c - sent, must));
        if (log_drop[c] != ((drops >= 1 && c == sent + CREDIT_CYCLES) || (drops == 2 && c == sent + CREDIT_CYCLES + 1)))
          fail($sformatf("lone update sent in cycle %0d: st_drop %0d in cycle +%0d with %0d dropped", sent,
                         log_drop[c], c - sent, drops));
      end
    endtask

    task lone_update(int port, int slot, int generation, int half_row);
      bit [61:0] words [2];
      foreach (words[p])
        words[p] = '0;
      words[port] = update_word(slot, generation, owned_half_row(slot, half_row, port));
      lone_updates(words, PORTS'(1) << port);
    endtask

    // runs

    task test_latency();
      fill_slots();

      for (int n = 0; n < 16; n++)
        for (int p = 0; p < PORTS; p++) begin
          int slot;
          slot = (5 * n + 3 * p) % 16;
          lone_update(p, slot, slot_generation[slot], random_range(0, 127));
        end
      for (int n = 0; n < 8; n++)
        for (int p = 0; p < PORTS; p++) begin
          int slot;
          slot = (3 * n + 8 * p + 1) % 16;
          lone_update(p, slot, stale_generation(slot), random_range(0, 127));
        end

      push_op(gen_op(2, slot_generation[2], 1'b0));
      push_op(gen_op(11, slot_generation[11], 1'b0));
      wait_ops();
      for (int p = 0; p < PORTS; p++) begin
        lone_update(p, 2, slot_generation[2], random_range(0, 127));
        lone_update(p, 11, slot_generation[11], random_range(0, 127));
      end
      push_op(gen_op(2, slot_generation[2] + 1, 1'b1));
      push_op(gen_op(11, slot_generation[11] + 1, 1'b1));
      wait_ops();

      if (PORTS == 2) begin
        bit [61:0] words [2];
        for (int n = 0; n < 8; n++) begin
          int slots [2];
          int banks [2];
          slots[0] = random_range(0, 15);
          slots[1] = (n % 2 == 0) ? slots[0] : random_range(0, 15);
          banks[0] = random_range(0, 7);
          banks[1] = (banks[0] + random_range(1, 7)) % 8;
          for (int p = 0; p < 2; p++)
            words[p] = update_word(slots[p], slot_generation[slots[p]], bank_half_row(slots[p], banks[p], p));
          lone_updates(words, 2'b11);
        end
        for (int n = 0; n < 4; n++) begin
          for (int p = 0; p < 2; p++) begin
            int slot;
            slot = random_range(0, 15);
            words[p] = update_word(slot, stale_generation(slot), owned_half_row(slot, random_range(0, 127), p));
          end
          lone_updates(words, 2'b11);
        end
        for (int n = 0; n < 4; n++) begin
          int bank;
          bank = random_range(0, 7);
          for (int p = 0; p < 2; p++) begin
            int slot;
            slot = random_range(0, 15);
            words[p] = update_word(slot, slot_generation[slot], bank_half_row(slot, bank, p));
            script[p].push_back(words[p]);
          end
          wait_drained("two ports into one bank");
        end
      end

      // op timing
      for (int n = 0; n < 24; n++) begin
        int slot;
        int half_row;
        slot = random_range(0, 15);
        half_row = random_range(0, 127);
        case (n % 6)
          0: begin
            push_op(make_op(OP_READ1, slot, half_row));
            wait_ops();
          end
          1: begin
            push_op(write1_op(slot, half_row));
            push_op(make_op(OP_READ1, slot, half_row));
            push_op(make_op(OP_READ2, slot, half_row / 2));
            push_op(write2_op(slot, half_row / 2));
            push_op(make_op(OP_READ2, slot, half_row / 2));
          end
          2: begin
            push_op(seam_op(slot, half_row));
            push_op(make_op(OP_READ1, slot, half_row));
          end
          3: begin
            push_op(seam_op(slot, half_row));
            push_op(seam_op(slot, half_row));
            push_op(make_op(OP_READ2, slot, half_row / 2));
          end
          4: begin
            push_op(up_op(slot, half_row % 16));
            push_op(make_op(OP_DOWN, slot, half_row % 16));
            push_op(make_op(OP_DOWN, (slot + 8) % 16, half_row % 16));
          end
          default: begin
            push_op(make_op(OP_DOWN, slot, half_row % 16));
            push_op(seam_op(slot, block_half_row(half_row % 16, 1, 0, 1)));
            push_op(make_op(OP_DOWN, slot, half_row % 16));
          end
        endcase
        wait_ops();
        repeat (random_range(0, 3))
          tick();
      end

      read_back("latency", 1'b1);
    endtask

    function void choose_slots();
      int live_high;
      int live_low;
      live_high = 0;
      live_low = 0;
      for (int s = 0; s < 16; s++) begin
        slot_in_use[s] = chance(60);
        if (slot_in_use[s] && slot_live[s]) begin
          if (s >= 8)
            live_high++;
          else
            live_low++;
        end
      end
      for (int s = 0; s < 16; s++)
        if (slot_live[s] && ((s >= 8 && live_high < 2) || (s < 8 && live_low < 2))) begin
          slot_in_use[s] = 1'b1;
          if (s >= 8)
            live_high++;
          else
            live_low++;
        end
    endfunction

    task change_generations();
      for (int n = 0; n < 5; n++) begin
        int slot;
        slot = random_range(0, 15);
        push_op(gen_op(slot, (slot_generation[slot] + random_range(1, 7)) % 8, chance(75)));
      end
      wait_ops();
    endtask

    // H, H, four other half-rows of its bank and H, back to back, four times
    task queue_pattern(int port, int slot, int bank);
      int others [4];
      int target;
      target = bank_half_row(slot, bank, port);
      for (int k = 0; k < 4; k++) begin
        others[k] = target;
        while (others[k] == target || (k > 0 && others[k] == others[k - 1])
               || (k > 1 && others[k] == others[k - 2]) || (k > 2 && others[k] == others[k - 3]))
          others[k] = bank_half_row(slot, bank, port);
      end
      for (int n = 0; n < 4; n++) begin
        script[port].push_back(update_word(slot, slot_generation[slot], target));
        script[port].push_back(update_word(slot, slot_generation[slot], target));
        for (int k = 0; k < 4; k++)
          script[port].push_back(update_word(slot, slot_generation[slot], others[(k + n) % 4]));
        script[port].push_back(update_word(slot, slot_generation[slot], target));
      end
    endtask

    task test_traffic();
      fill_slots();
      for (int n = 0; n < 7; n++) begin
        phase = n;
        if (n > 0)
          change_generations();
        choose_slots();
        case (n)
          0: start_traffic(1200, 0, 0, 20, -1);
          1: start_traffic(1200, 40, 20, 10, -1);
          2: start_traffic(800, 0, 5, 25, random_range(0, 7));
          3: begin
            start_traffic(0, 0, 0, 0, -1);
            for (int bank = 0; bank < 8; bank++) begin
              int slot;
              slot = random_range(0, 15);
              while (!slot_live[slot])
                slot = random_range(0, 15);
              for (int p = 0; p < PORTS; p++)
                queue_pattern(p, slot, bank);
            end
          end
          4: start_traffic(1200, 70, 30, 10, -1);
          5: start_traffic(1200, 10, 10, 40, -1);
          default: start_traffic(1200, 20, 15, 15, random_range(0, 7));
        endcase
        run_traffic((n == 1 || n >= 4) ? 4 : 0);
        read_back($sformatf("phase %0d", n), 1'b0);
      end
    endtask

    task test_ops();
      fill_slots();

      // saturation and the weight sum of 126
      for (int n = 0; n < 24; n++) begin
        int  slot;
        int  half_row;
        op_t op;
        slot = random_range(0, 15);
        half_row = random_range(0, 127);
        op = write1_op(slot, half_row);
        for (int i = 0; i < 4; i++)
          op.data[16*i +: 16] = make_voxel(i[0] ? -512 : 511, (n % 2 == 0) ? 63 : random_range(40, 63));
        push_op(op);
        op = seam_op(slot, half_row);
        op.mask = 4'hf;
        for (int i = 0; i < 4; i++) begin
          op.data[10*i +: 10] = i[0] ? 10'h200 : 10'h1ff;
          op.data[40 + 6*i +: 6] = 6'(random_range(40, 63));
        end
        push_op(op);
        push_op(make_op(OP_READ1, slot, half_row));
        wait_ops();
      end
      for (int s = 0; s < 16; s++)
        slot_in_use[s] = 1'b1;
      start_traffic(1000000, 50, 10, 15, -1);
      op_gap_percent = 10;

      for (int round = 0; round < 1000; round++) begin
        int slot;
        slot = random_range(0, 15);
        for (int b = random_range(1, 6); b > 0; b--) begin
          int pick;
          int half_row;
          if (chance(30))
            slot = random_range(0, 15);
          half_row = random_range(0, 127);
          pick = random_range(0, 99);
          if (pick < 10) begin
            push_op(write2_op(slot, half_row / 2));
          end else if (pick < 20) begin
            push_op(write1_op(slot, half_row));
          end else if (pick < 32) begin
            push_op(make_op(OP_READ2, slot, half_row / 2));
          end else if (pick < 44) begin
            push_op(make_op(OP_READ1, slot, half_row));
          end else if (pick < 55) begin
            push_op(make_op(OP_DOWN, slot, half_row % 16));
          end else if (pick < 64) begin
            push_op(up_op(slot, half_row % 16));
          end else if (pick < 86) begin
            push_op(seam_op(slot, half_row));
            if (chance(40))
              push_op(chance(50) ? make_op(OP_READ1, slot, half_row) : seam_op(slot, half_row));
          end else if (pick < 93) begin
            push_op(gen_op(slot, chance(50) ? int'(slot_generation[slot]) : random_range(0, 7), chance(85)));
          end else begin
            op_t op;
            op = gen_op(slot, (slot_generation[slot] + random_range(1, 7)) % 8, 1'b1);
            op.race_port = random_range(0, PORTS - 1);
            op.race_count = random_range(2, 8);
            push_op(op);
          end
        end
        wait_ops();
        repeat (random_range(0, 20))
          tick();
      end

      traffic_on = 1'b0;
      op_gap_percent = 0;
      read_back("ops", 1'b1);
    endtask

    task test_sustained();
      longint start;
      int unsigned fused_before;
      int unsigned fused_after;
      fill_slots();
      for (int s = 0; s < 16; s++)
        slot_in_use[s] = 1'b1;
      fused_before = 0;
      for (int p = 0; p < PORTS; p++)
        fused_before += fused_sent[p];
      start = cycle;
      start_traffic(1000000, 0, 0, 10, -1);
      repeat (4000)
        tick();
      traffic_on = 1'b0;
      fused_after = 0;
      for (int p = 0; p < PORTS; p++)
        fused_after += fused_sent[p];
      $display("FIGURE slice_updates_per_cycle %0.3f", real'(fused_after - fused_before) / real'(cycle - start));
      read_back("sustained", 1'b1);
    endtask

    task run(string test_name);
      reset_slice();
      case (test_name)
        "latency":   test_latency();
        "traffic":   test_traffic();
        "ops":       test_ops();
        "sustained": test_sustained();
        default:     fail($sformatf("unknown test '%s'", test_name));
      endcase
      finish_run();
    endtask

  endclass

  slice_bench bench;
  string      test_name;
  int         seed;

  initial
    forever begin
      #0.454 clk = 1'b1;
      #0.455 clk = 1'b0;
    end

  // Outputs are sampled at the falling edge and inputs change just after the
  // rising edge, so neither side races the other.
  initial begin
    bench = new();
    forever begin
      rst_n = bench.rst_n;
      upd_valid = bench.upd_valid;
      upd_data = bench.upd_data;
      op_valid = bench.op_valid;
      op_code = bench.op_code;
      op_slot = bench.op_slot;
      op_index = bench.op_index;
      op_mask = bench.op_mask;
      op_gen = bench.op_gen;
      op_data = bench.op_data;
      -> bench.cycle_done;

      @(negedge clk);
      bench.upd_credit = upd_credit;
      bench.op_ready = op_ready;
      bench.rd_valid = rd_valid;
      bench.rd_data = rd_data;
      bench.st_pending = st_pending;
      bench.st_drop = st_drop;
      bench.st_retire = st_retire;
      bench.observe();

      @(posedge clk);
      #0.1;
      bench.step();
    end
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $display("tpf_slice_tb: LANES %0d, %0d update ports, test %s, seed %0d", LANES, PORTS, test_name, seed);
    wait (bench != null);
    bench.trace = $test$plusargs("trace");
    bench.run(test_name);
  end

  initial begin
    #(200000.0);
    bench.fail("watchdog: simulated time limit");
    bench.finish_run();
  end

endmodule
