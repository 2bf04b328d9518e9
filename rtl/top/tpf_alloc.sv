module tpf_alloc (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         async_rst_n,

  input  logic         prj_alloc_valid,
  output logic         prj_alloc_ready,
  input  logic [47:0]  prj_alloc_data,
  output logic         prj_resp_valid,
  input  logic         prj_resp_ready,
  output logic [15:0]  prj_resp_data,

  input  logic [11:0]  thresh0,
  input  logic [11:0]  thresh1,
  input  logic [11:0]  hyst,
  input  logic [15:0]  window,
  output logic [15:0]  request_window,
  input  logic         flush_start,
  output logic         flush_busy,
  output logic         request_busy,
  output logic         granted,
  output logic         retried,
  output logic         resampled,

  input  logic         sweep_done,
  output logic         lookup_valid,
  output logic [2:0]   lookup_code,
  output logic [35:0]  lookup_key,
  output logic [1:0]   lookup_level,
  output logic [10:0]  lookup_set,
  output logic         lookup_way,
  output logic [5:0]   lookup_slot,
  input  logic [10:0]  lookup_last_set,
  input  logic         result_valid,
  input  logic [10:0]  result_set,
  input  logic         result_hit,
  input  logic         result_way,
  input  logic [5:0]   result_slot,
  input  logic [1:0]   result_taken,
  input  logic [1:0]   result_recent,
  input  logic [5:0]   result_slot0,
  input  logic [5:0]   result_slot1,
  input  logic [35:0]  result_key,
  input  logic [1:0]   result_level,

  output logic [3:0]   slot_command,
  output logic [5:0]   slot_command_slot,
  output logic [10:0]  commit_set,
  output logic         commit_way,
  output logic         release_all,
  output logic [5:0]   read_slot,
  input  logic         read_allocated,
  input  logic [2:0]   read_gen,
  input  logic         read_fresh,
  input  logic [10:0]  read_set,
  input  logic         read_way,
  input  logic [63:0]  eligible,
  input  logic [63:0]  held,
  input  logic         free_found,
  input  logic [5:0]   free_pick,
  input  logic         victim_found,
  input  logic [5:0]   victim_pick,

  output logic         header_valid,
  input  logic         header_ready,
  output logic [3:0]   header_opcode,
  output logic [35:0]  header_key,
  output logic [1:0]   header_level,
  input  logic         answer_valid,
  output logic         answer_ready,
  input  logic [3:0]   answer_status,
  input  logic [1:0]   answer_level,

  output logic         seq_cmd_valid,
  input  logic         seq_cmd_ready,
  output logic [2:0]   seq_cmd_code,
  output logic [5:0]   seq_cmd_dst,
  output logic [5:0]   seq_cmd_src,
  output logic [2:0]   seq_cmd_child,
  output logic [2:0]   seq_cmd_face,
  output logic [2:0]   seq_cmd_gen,
  output logic         seq_cmd_live,
  input  logic         seq_busy,
  input  logic         out_pending
);

  localparam logic [2:0] LOOKUP_READ = 3'd0;
  localparam logic [2:0] LOOKUP_READ_SET = 3'd1;
  localparam logic [2:0] LOOKUP_WRITE = 3'd2;
  localparam logic [2:0] LOOKUP_TOUCH = 3'd3;
  localparam logic [2:0] LOOKUP_RELEASE = 3'd4;

  localparam logic [2:0] CMD_GEN = 3'd0;
  localparam logic [2:0] CMD_CLEAR = 3'd1;
  localparam logic [2:0] CMD_FILL = 3'd2;
  localparam logic [2:0] CMD_EVICT = 3'd3;
  localparam logic [2:0] CMD_UPSAMPLE = 3'd4;
  localparam logic [2:0] CMD_DOWNSAMPLE = 3'd5;
  localparam logic [2:0] CMD_SEAM = 3'd6;

  localparam logic [3:0] OPCODE_FILL = 4'd1;
  localparam logic [3:0] OPCODE_EVICT = 4'd2;
  localparam logic [3:0] OPCODE_REFINE = 4'd3;
  localparam logic [3:0] OPCODE_COARSEN = 4'd4;

  localparam logic [3:0] SLOT_NONE = 4'd0;
  localparam logic [3:0] SLOT_HOLD = 4'd1;
  localparam logic [3:0] SLOT_HOLD_NEW = 4'd2;
  localparam logic [3:0] SLOT_UNHOLD = 4'd3;
  localparam logic [3:0] SLOT_RENEW = 4'd4;
  localparam logic [3:0] SLOT_COMMIT = 4'd5;
  localparam logic [3:0] SLOT_FREE = 4'd6;
  localparam logic [3:0] SLOT_FREE_SPENT = 4'd7;
  localparam logic [3:0] SLOT_GRANT = 4'd8;
  localparam logic [3:0] SLOT_RETIRE = 4'd9;

  localparam logic [3:0] STATUS_PRESENT = 4'd0;
  localparam logic [3:0] STATUS_COARSER = 4'd2;
  localparam logic [3:0] STATUS_REFINED = 4'd3;

  typedef enum logic [1:0] {
    FLOW_FILL,
    FLOW_COARSE,
    FLOW_UP,
    FLOW_DOWN
  } flow_t;

  typedef enum logic [5:0] {
    S_IDLE,
    S_LEVEL,
    S_PROBE,
    S_CHECK_HIT,
    S_PROBE_COARSE,
    S_CHECK_COARSE,
    S_PLAN_FILL,
    S_PLAN,
    S_PLAN_WAY,
    S_PLAN_SLOT,
    S_PLAN_NEXT,
    S_EXEC,
    S_EXEC_SOURCE,
    S_EXEC_RENEW,
    S_EXEC_DROP,
    S_EXEC_NEXT,
    S_FILL_HEADER,
    S_FILL_ANSWER,
    S_FILL_DECIDE,
    S_UP_CHECK,
    S_UP_RETIRE,
    S_UP_COMMAND,
    S_UP_ISSUE,
    S_UP_NEXT,
    S_DOWN_FILL,
    S_DOWN_ANSWER,
    S_DOWN_DATA,
    S_DOWN_NEXT,
    S_DOWN_RETIRE,
    S_DOWN_RETIRE_NEXT,
    S_DOWN_COMMAND,
    S_DOWN_FREE,
    S_DOWN_FREE_NEXT,
    S_COMMIT,
    S_COMMIT_WAIT,
    S_COMMIT_SLOT,
    S_RESAMPLE_HEADER,
    S_SEAM_PROBE,
    S_SEAM_CHECK,
    S_SEAM_ISSUE,
    S_SEAM_NEXT,
    S_RENEW,
    S_RETIRE,
    S_DROP_READ,
    S_DROP_RELEASE,
    S_DROP_EVICT,
    S_DROP_FREE,
    S_WAIT_LOOKUP,
    S_WAIT_SEQ,
    S_WAIT_HEADER,
    S_RETRY,
    S_FINISH,
    S_RESPOND,
    S_RESPONSE_WAIT,
    S_RELEASE,
    S_FLUSH_CHECK,
    S_FLUSH_HEADER,
    S_FLUSH_EVICT,
    S_FLUSH_NEXT,
    S_FLUSH_FINISH
  } state_t;

  state_t      state;
  state_t      resume;
  state_t      call_return;

  // request
  logic        gate_rst_n;
  logic        ready_reg;
  logic        accepted;
  logic [35:0] request_key;
  logic [11:0] distance;
  logic [11:0] request_thresh0;
  logic [11:0] request_thresh1;
  logic [11:0] request_hyst;
  logic [1:0]  level;
  logic [1:0]  probe_level;
  logic [2:0]  coarsen_ok;

  // brick being built
  flow_t       flow;
  logic [35:0] base_key;
  logic [1:0]  base_level;
  logic [5:0]  source;
  logic [10:0] parent_set;
  logic        parent_way;
  logic [2:0]  index;
  logic [1:0]  part;
  logic [5:0]  neighbour;

  logic [5:0]  plan_slot [8];
  logic [7:0]  plan_way;
  logic [7:0]  plan_evict;
  logic [7:0]  plan_resident;

  // slot operations
  logic [5:0]  target;
  logic        renew_force;
  logic        drop_evict;

  // response
  logic        retry;
  logic [5:0]  grant_slot;
  logic [1:0]  grant_level;
  logic        grant_made;
  logic        response_reg;
  logic        flush_pending;
  logic        flushing;

  // keys are {z, y, x}, 12 bits per axis
  function automatic logic [35:0] key_at(input logic [35:0] key, input logic [1:0] shift);
    key_at = {key[35:24] >> shift, key[23:12] >> shift, key[11:0] >> shift};
  endfunction

  function automatic logic [35:0] child_key(input logic [35:0] key, input logic [2:0] child);
    child_key = {key[34:24], child[2], key[22:12], child[1], key[10:0], child[0]};
  endfunction

  // face f: axis f[2:1] (x, y, z), positive side f[0]
  function automatic logic [36:0] neighbour_key(input logic [35:0] key, input logic [1:0] key_level,
                                                input logic [2:0] face);
    logic [11:0] coordinate;
    logic [11:0] limit;
    logic        in_range;
    logic [35:0] moved;
    coordinate = key[12*face[2:1] +: 12];
    limit = 12'hfff >> key_level;
    in_range = face[0] ? coordinate != limit : coordinate != 12'd0;
    moved = key;

    // constant slices only, because Yosys writes a variable slice write as a part-select
    // with a negative base, which Verilator misreads when it simulates that netlist
    for (int axis = 0; axis < 3; axis++) begin
      if (face[2:1] == 2'(axis)) begin
        moved[12*axis +: 12] = face[0] ? coordinate + 12'd1 : coordinate - 12'd1;
      end
    end
    neighbour_key = {in_range, moved};
  endfunction

  // children on one face
  function automatic logic [2:0] face_child(input logic [2:0] face, input logic [1:0] part_index);
    case (face[2:1])
      2'd0: face_child = {part_index[1], part_index[0], face[0]};
      2'd1: face_child = {part_index[1], face[0], part_index[0]};
      default: face_child = {face[0], part_index[1], part_index[0]};
    endcase
  endfunction

  logic [35:0] plan_key;
  logic [1:0]  plan_level;
  logic [36:0] face_neighbour;
  logic [35:0] seam_key;
  logic [1:0]  seam_level;
  logic        seam_inside;
  logic [2:0]  seam_child;
  logic [2:0]  up_child;
  logic [35:0] fine_key;
  logic [2:0]  grant_child;
  logic [1:0]  usable;
  logic [1:0]  blocked;
  logic [1:0]  evictable;
  logic        evict_way;

  assign plan_key = (flow == FLOW_UP || flow == FLOW_DOWN) ? child_key(base_key, index) : base_key;
  assign plan_level = (flow == FLOW_UP || flow == FLOW_DOWN) ? base_level - 2'd1 : base_level;

  // seam neighbour one level coarser
  assign face_neighbour = neighbour_key(base_key, base_level, index);
  assign up_child = face_child(index, part);

  always_comb begin
    if (flow == FLOW_UP) begin
      seam_key = face_neighbour[35:0];
      seam_level = base_level;
      seam_inside = face_neighbour[36];
      seam_child = up_child ^ (3'b001 << index[2:1]);
    end else begin
      seam_key = key_at(face_neighbour[35:0], 2'd1);
      seam_level = base_level + 2'd1;
      seam_inside = face_neighbour[36] && base_level != 2'd2;
      seam_child = {face_neighbour[24], face_neighbour[12], face_neighbour[0]};
    end
  end

  assign fine_key = key_at(request_key, base_level - 2'd1);
  assign grant_child = {fine_key[24], fine_key[12], fine_key[0]};

  // way for a new entry
  always_comb begin
    usable[0] = !result_taken[0] || (flow == FLOW_UP && result_slot0 == source);
    usable[1] = !result_taken[1] || (flow == FLOW_UP && result_slot1 == source);
    blocked[0] = flow == FLOW_DOWN && result_set == parent_set && !parent_way;
    blocked[1] = flow == FLOW_DOWN && result_set == parent_set && parent_way;
    evictable[0] = result_taken[0] && eligible[result_slot0] && !held[result_slot0] && !blocked[0];
    evictable[1] = result_taken[1] && eligible[result_slot1] && !held[result_slot1] && !blocked[1];
    evict_way = !(evictable[0] && (!evictable[1] || !result_recent[0] || result_recent[1]));
  end

  tpf_gate_reset u_gate_sync (
    .clk(clk),
    .rst_n(async_rst_n),
    .gate_rst_n(gate_rst_n)
  );

  assign prj_alloc_ready = ready_reg & gate_rst_n;
  assign prj_resp_valid = response_reg & gate_rst_n;
  assign answer_ready = state == S_FILL_ANSWER || state == S_DOWN_ANSWER;
  assign read_slot = target;
  assign flush_busy = flush_pending || flushing;

  task automatic lookup_issue(input logic [2:0] code, input logic [35:0] key, input logic [1:0] key_level,
                              input logic [10:0] set, input logic way, input logic [5:0] slot);
    lookup_valid <= 1'b1;
    lookup_code <= code;
    lookup_key <= key;
    lookup_level <= key_level;
    lookup_set <= set;
    lookup_way <= way;
    lookup_slot <= slot;
  endtask

  task automatic command_issue(input logic [2:0] code, input logic [5:0] dst, input logic [5:0] src,
                               input logic [2:0] child, input logic [2:0] face);
    seq_cmd_valid <= 1'b1;
    seq_cmd_code <= code;
    seq_cmd_dst <= dst;
    seq_cmd_src <= src;
    seq_cmd_child <= child;
    seq_cmd_face <= face;
    seq_cmd_gen <= read_gen + 3'd1;
    seq_cmd_live <= 1'b1;
  endtask

  task automatic slot_issue(input logic [3:0] code, input logic [5:0] slot);
    slot_command <= code;
    slot_command_slot <= slot;
  endtask

  task automatic header_issue(input logic [3:0] opcode, input logic [35:0] key, input logic [1:0] key_level);
    header_valid <= 1'b1;
    header_opcode <= opcode;
    header_key <= key;
    header_level <= key_level;
  endtask

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_IDLE;
      resume <= S_IDLE;
      call_return <= S_IDLE;
      ready_reg <= 1'b0;
      accepted <= 1'b0;
      response_reg <= 1'b0;
      prj_resp_data <= 16'd0;
      request_busy <= 1'b0;
      flush_pending <= 1'b0;
      flushing <= 1'b0;
      lookup_valid <= 1'b0;
      seq_cmd_valid <= 1'b0;
      header_valid <= 1'b0;
      slot_command <= SLOT_NONE;
      release_all <= 1'b0;
      granted <= 1'b0;
      retried <= 1'b0;
      resampled <= 1'b0;
      target <= 6'd0;
      retry <= 1'b0;
    end else begin
      lookup_valid <= 1'b0;
      slot_command <= SLOT_NONE;
      release_all <= 1'b0;
      granted <= 1'b0;
      retried <= 1'b0;
      resampled <= 1'b0;

      accepted <= prj_alloc_valid && prj_alloc_ready;

      if (flush_start) begin
        flush_pending <= 1'b1;
      end

      case (state)
        S_IDLE: begin
          // the request fields load in every cycle that can take a request, and
          // the request starts in the cycle after its transfer, from accepted, so
          // prj_alloc_valid reaches only ready_reg and accepted. ready_reg stays
          // low while a flush is pending, so a flush never starts in the cycle
          // of a transfer.
          if (ready_reg) begin
            request_key <= prj_alloc_data[35:0];
            distance <= prj_alloc_data[47:36];
            request_thresh0 <= thresh0;
            request_thresh1 <= thresh1;
            request_hyst <= hyst;
            request_window <= window;
          end

          if (accepted) begin
            request_busy <= 1'b1;
            retry <= 1'b0;
            state <= S_LEVEL;
          end else if (flush_pending && !ready_reg) begin
            flush_pending <= 1'b0;
            flushing <= 1'b1;
            target <= 6'd0;
            state <= S_FLUSH_CHECK;
          end

          if (prj_alloc_valid && prj_alloc_ready) begin
            ready_reg <= 1'b0;
          end else begin
            ready_reg <= sweep_done && !flush_start && !flush_pending && !accepted;
          end
        end

        // level and coarsening margins
        S_LEVEL: begin
          if (distance < request_thresh0) begin
            level <= 2'd0;
          end else if (distance < request_thresh1) begin
            level <= 2'd1;
          end else begin
            level <= 2'd2;
          end
          coarsen_ok[0] <= 1'b0;
          coarsen_ok[1] <= {2'b00, distance} >= {2'b00, request_thresh0} + {2'b00, request_hyst};
          coarsen_ok[2] <= {2'b00, distance} >= {2'b00, request_thresh1} + {1'b0, request_hyst, 1'b0};
          state <= S_PROBE;
        end

        // brick, then two coarser levels
        S_PROBE: begin
          lookup_issue(LOOKUP_READ, key_at(request_key, level), level, 11'd0, 1'b0, 6'd0);
          resume <= S_CHECK_HIT;
          state <= S_WAIT_LOOKUP;
        end

        S_CHECK_HIT: begin
          if (result_hit) begin
            if (!result_recent[result_way] || result_recent[!result_way]) begin
              lookup_issue(LOOKUP_TOUCH, 36'd0, 2'd0, 11'd0, result_way, 6'd0);
            end
            grant_slot <= result_slot;
            grant_level <= level;
            grant_made <= 1'b0;
            state <= S_FINISH;
          end else if (level == 2'd2) begin
            state <= S_PLAN_FILL;
          end else begin
            probe_level <= level + 2'd1;
            state <= S_PROBE_COARSE;
          end
        end

        S_PROBE_COARSE: begin
          lookup_issue(LOOKUP_READ, key_at(request_key, probe_level), probe_level, 11'd0, 1'b0, 6'd0);
          resume <= S_CHECK_COARSE;
          state <= S_WAIT_LOOKUP;
        end

        S_CHECK_COARSE: begin
          if (result_hit) begin
            source <= result_slot;
            base_key <= key_at(request_key, probe_level);
            base_level <= probe_level;
            state <= S_UP_CHECK;
          end else if (probe_level == 2'd2) begin
            state <= S_PLAN_FILL;
          end else begin
            probe_level <= 2'd2;
            state <= S_PROBE_COARSE;
          end
        end

        S_PLAN_FILL: begin
          base_key <= key_at(request_key, level);
          base_level <= level;
          flow <= FLOW_FILL;
          index <= 3'd0;
          state <= S_PLAN;
        end

        // plan ways and slots, nothing changed yet
        S_PLAN: begin
          lookup_issue(LOOKUP_READ, plan_key, plan_level, 11'd0, 1'b0, 6'd0);
          resume <= S_PLAN_WAY;
          state <= S_WAIT_LOOKUP;
        end

        S_PLAN_WAY: begin
          plan_resident[index] <= 1'b0;
          plan_evict[index] <= 1'b0;
          if (flow == FLOW_FILL) begin
            parent_set <= result_set;
          end
          if (flow == FLOW_DOWN && result_hit) begin
            if (!eligible[result_slot] || held[result_slot]) begin
              state <= S_RETRY;
            end else begin
              plan_slot[index] <= result_slot;
              plan_way[index] <= result_way;
              plan_resident[index] <= 1'b1;
              slot_issue(SLOT_HOLD, result_slot);
              state <= S_PLAN_NEXT;
            end
          end else if (usable[0] && !blocked[0]) begin
            plan_way[index] <= 1'b0;
            state <= S_PLAN_SLOT;
          end else if (usable[1] && !blocked[1]) begin
            plan_way[index] <= 1'b1;
            state <= S_PLAN_SLOT;
          end else if (evictable[0] || evictable[1]) begin
            plan_way[index] <= evict_way;
            plan_slot[index] <= evict_way ? result_slot1 : result_slot0;
            plan_evict[index] <= 1'b1;
            slot_issue(SLOT_HOLD_NEW, evict_way ? result_slot1 : result_slot0);
            state <= S_PLAN_NEXT;
          end else begin
            state <= S_RETRY;
          end
        end

        // the last child of an upsample reuses the parent's slot
        S_PLAN_SLOT: begin
          if (flow == FLOW_UP && index == 3'd7) begin
            plan_slot[index] <= source;
            state <= S_PLAN_NEXT;
          end else if (free_found) begin
            plan_slot[index] <= free_pick;
            slot_issue(SLOT_HOLD_NEW, free_pick);
            state <= S_PLAN_NEXT;
          end else if (victim_found) begin
            plan_slot[index] <= victim_pick;
            plan_evict[index] <= 1'b1;
            slot_issue(SLOT_HOLD_NEW, victim_pick);
            state <= S_PLAN_NEXT;
          end else begin
            state <= S_RETRY;
          end
        end

        S_PLAN_NEXT: begin
          if ((flow == FLOW_UP || flow == FLOW_DOWN) && index != 3'd7) begin
            index <= index + 3'd1;
            state <= S_PLAN;
          end else begin
            index <= 3'd0;
            state <= flow == FLOW_UP ? S_UP_RETIRE : S_EXEC;
          end
        end

        // renew and evict planned slots
        S_EXEC: begin
          target <= plan_slot[index];
          if (flow == FLOW_DOWN && plan_resident[index]) begin
            state <= S_EXEC_SOURCE;
          end else if (flow == FLOW_UP && index == 3'd7 && plan_slot[index] == source) begin
            state <= S_EXEC_NEXT;
          end else begin
            state <= S_EXEC_RENEW;
          end
        end

        // a resident child is retired, the first one renewed for the parent
        S_EXEC_SOURCE: begin
          renew_force <= 1'b1;
          call_return <= S_EXEC_NEXT;
          state <= index == 3'd0 ? S_RENEW : S_RETIRE;
        end

        S_EXEC_RENEW: begin
          renew_force <= 1'b0;
          call_return <= S_EXEC_DROP;
          state <= S_RENEW;
        end

        S_EXEC_DROP: begin
          if (plan_evict[index]) begin
            drop_evict <= 1'b1;
            call_return <= S_EXEC_NEXT;
            state <= S_DROP_READ;
          end else begin
            state <= S_EXEC_NEXT;
          end
        end

        S_EXEC_NEXT: begin
          if ((flow == FLOW_UP || flow == FLOW_DOWN) && index != 3'd7) begin
            index <= index + 3'd1;
            state <= S_EXEC;
          end else begin
            index <= 3'd0;
            case (flow)
              FLOW_UP: state <= S_UP_COMMAND;
              FLOW_DOWN: state <= S_DOWN_FILL;
              default: state <= S_FILL_HEADER;
            endcase
          end
        end

        // fill requests
        S_FILL_HEADER: begin
          header_issue(OPCODE_FILL, base_key, base_level);
          resume <= S_FILL_ANSWER;
          state <= S_WAIT_HEADER;
        end

        S_FILL_ANSWER: begin
          if (answer_valid) begin
            state <= S_FILL_DECIDE;
          end
        end

        S_FILL_DECIDE: begin
          if (flow == FLOW_FILL && answer_status == STATUS_COARSER && answer_level > base_level) begin
            slot_issue(SLOT_UNHOLD, plan_slot[0]);
            base_key <= key_at(request_key, answer_level);
            base_level <= answer_level;
            flow <= FLOW_COARSE;
            state <= S_PLAN;
          end else if (flow == FLOW_FILL && answer_status == STATUS_REFINED && base_level != 2'd0) begin
            slot_issue(SLOT_UNHOLD, plan_slot[0]);
            if (answer_level == base_level - 2'd1 && coarsen_ok[base_level]) begin
              parent_way <= plan_way[0];
              flow <= FLOW_DOWN;
              state <= S_PLAN;
            end else begin
              level <= base_level - 2'd1;
              state <= S_PROBE;
            end
          end else begin
            command_issue(answer_status == STATUS_PRESENT ? CMD_FILL : CMD_CLEAR, plan_slot[0], 6'd0, 3'd0, 3'd0);
            resume <= S_COMMIT;
            state <= S_WAIT_SEQ;
          end
        end

        // upsample
        S_UP_CHECK: begin
          if (!eligible[source]) begin
            state <= S_RETRY;
          end else begin
            slot_issue(SLOT_HOLD, source);
            flow <= FLOW_UP;
            index <= 3'd0;
            state <= S_PLAN;
          end
        end

        // the parent is retired once the plan stands
        S_UP_RETIRE: begin
          target <= source;
          call_return <= S_EXEC;
          state <= S_RETIRE;
        end

        // a last child in the parent's slot gets a generation of its own
        S_UP_COMMAND: begin
          target <= source;
          if (index == 3'd7 && plan_slot[7] == source) begin
            renew_force <= 1'b1;
            call_return <= S_UP_ISSUE;
            state <= S_RENEW;
          end else begin
            state <= S_UP_ISSUE;
          end
        end

        S_UP_ISSUE: begin
          command_issue(CMD_UPSAMPLE, plan_slot[index], source, index, 3'd0);
          resume <= S_UP_NEXT;
          state <= S_WAIT_SEQ;
        end

        S_UP_NEXT: begin
          if (index != 3'd7) begin
            index <= index + 3'd1;
            state <= S_UP_COMMAND;
          end else begin
            index <= 3'd0;
            target <= source;
            drop_evict <= 1'b0;
            call_return <= S_COMMIT;
            state <= S_DROP_READ;
          end
        end

        // downsample
        S_DOWN_FILL: begin
          if (plan_resident[index]) begin
            state <= S_DOWN_NEXT;
          end else begin
            header_issue(OPCODE_FILL, plan_key, plan_level);
            resume <= S_DOWN_ANSWER;
            state <= S_WAIT_HEADER;
          end
        end

        S_DOWN_ANSWER: begin
          if (answer_valid) begin
            state <= S_DOWN_DATA;
          end
        end

        S_DOWN_DATA: begin
          command_issue(answer_status == STATUS_PRESENT ? CMD_FILL : CMD_CLEAR, plan_slot[index], 6'd0, 3'd0, 3'd0);
          resume <= S_DOWN_NEXT;
          state <= S_WAIT_SEQ;
        end

        S_DOWN_NEXT: begin
          if (index != 3'd7) begin
            index <= index + 3'd1;
            state <= S_DOWN_FILL;
          end else begin
            index <= 3'd1;
            state <= S_DOWN_RETIRE;
          end
        end

        // filled children but the first are retired too, since their slots are freed
        S_DOWN_RETIRE: begin
          target <= plan_slot[index];
          call_return <= S_DOWN_RETIRE_NEXT;
          state <= plan_resident[index] ? S_DOWN_RETIRE_NEXT : S_RETIRE;
        end

        // the parent takes the first child's slot and its generation
        S_DOWN_RETIRE_NEXT: begin
          if (index != 3'd7) begin
            index <= index + 3'd1;
            state <= S_DOWN_RETIRE;
          end else begin
            index <= 3'd0;
            state <= S_DOWN_COMMAND;
          end
        end

        S_DOWN_COMMAND: begin
          command_issue(CMD_DOWNSAMPLE, plan_slot[0], plan_slot[index], index, 3'd0);
          if (index == 3'd7) begin
            index <= 3'd0;
            resume <= S_DOWN_FREE;
          end else begin
            index <= index + 3'd1;
            resume <= S_DOWN_COMMAND;
          end
          state <= S_WAIT_SEQ;
        end

        S_DOWN_FREE: begin
          target <= plan_slot[index];
          if (plan_resident[index]) begin
            drop_evict <= 1'b0;
            call_return <= S_DOWN_FREE_NEXT;
            state <= S_DROP_READ;
          end else begin
            if (index != 3'd0) begin
              slot_issue(SLOT_FREE_SPENT, plan_slot[index]);
            end
            state <= S_DOWN_FREE_NEXT;
          end
        end

        S_DOWN_FREE_NEXT: begin
          if (index != 3'd7) begin
            index <= index + 3'd1;
            state <= S_DOWN_FREE;
          end else begin
            index <= 3'd0;
            state <= S_COMMIT;
          end
        end

        // new entries and slot records
        S_COMMIT: begin
          case (flow)
            FLOW_UP: lookup_issue(LOOKUP_WRITE, plan_key, plan_level, 11'd0, plan_way[index], plan_slot[index]);
            FLOW_DOWN: lookup_issue(LOOKUP_WRITE, base_key, base_level, 11'd0, parent_way, plan_slot[0]);
            default: lookup_issue(LOOKUP_WRITE, base_key, base_level, 11'd0, plan_way[0], plan_slot[0]);
          endcase
          state <= S_COMMIT_WAIT;
        end

        // the hashed set reaches the macro address register a cycle after the write is issued
        S_COMMIT_WAIT: begin
          state <= S_COMMIT_SLOT;
        end

        S_COMMIT_SLOT: begin
          slot_issue(SLOT_COMMIT, plan_slot[index]);
          commit_set <= lookup_last_set;
          commit_way <= flow == FLOW_DOWN ? parent_way : plan_way[index];
          if (flow == FLOW_UP && index != 3'd7) begin
            index <= index + 3'd1;
            state <= S_COMMIT;
          end else begin
            index <= 3'd0;
            case (flow)
              FLOW_FILL: begin
                grant_slot <= plan_slot[0];
                grant_level <= base_level;
                grant_made <= 1'b1;
                state <= S_FINISH;
              end
              FLOW_COARSE: begin
                source <= plan_slot[0];
                state <= S_UP_CHECK;
              end
              default: begin
                state <= S_RESAMPLE_HEADER;
              end
            endcase
          end
        end

        S_RESAMPLE_HEADER: begin
          header_issue(flow == FLOW_UP ? OPCODE_REFINE : OPCODE_COARSEN, base_key, base_level);
          resampled <= 1'b1;
          index <= 3'd0;
          resume <= S_SEAM_PROBE;
          state <= S_WAIT_HEADER;
        end

        // restitch outer faces
        // the lookup fields load either way and seam_inside qualifies only the
        // valid, to keep the face range check off their load enables
        S_SEAM_PROBE: begin
          lookup_issue(LOOKUP_READ, seam_key, seam_level, 11'd0, 1'b0, 6'd0);
          lookup_valid <= seam_inside;
          if (seam_inside) begin
            resume <= S_SEAM_CHECK;
            state <= S_WAIT_LOOKUP;
          end else begin
            state <= S_SEAM_NEXT;
          end
        end

        S_SEAM_CHECK: begin
          part <= 2'd0;
          neighbour <= result_slot;
          if (result_hit) begin
            state <= S_SEAM_ISSUE;
          end else begin
            state <= S_SEAM_NEXT;
          end
        end

        S_SEAM_ISSUE: begin
          command_issue(CMD_SEAM, flow == FLOW_UP ? plan_slot[up_child] : plan_slot[0], neighbour, seam_child, index);
          part <= part + 2'd1;
          if (flow == FLOW_UP && part != 2'd3) begin
            resume <= S_SEAM_ISSUE;
          end else begin
            resume <= S_SEAM_NEXT;
          end
          state <= S_WAIT_SEQ;
        end

        S_SEAM_NEXT: begin
          if (index != 3'd5) begin
            index <= index + 3'd1;
            state <= S_SEAM_PROBE;
          end else begin
            grant_slot <= flow == FLOW_UP ? plan_slot[grant_child] : plan_slot[0];
            grant_level <= flow == FLOW_UP ? base_level - 2'd1 : base_level;
            grant_made <= 1'b1;
            state <= S_FINISH;
          end
        end

        // gen with the next generation unless the slot holds an unused one
        S_RENEW: begin
          if (renew_force || !read_fresh) begin
            command_issue(CMD_GEN, target, 6'd0, 3'd0, 3'd0);
            slot_issue(SLOT_RENEW, target);
            resume <= call_return;
            state <= S_WAIT_SEQ;
          end else begin
            state <= call_return;
          end
        end

        // gen with the next generation and the slot no longer live
        S_RETIRE: begin
          command_issue(CMD_GEN, target, 6'd0, 3'd0, 3'd0);
          seq_cmd_live <= 1'b0;
          slot_issue(SLOT_RETIRE, target);
          resume <= call_return;
          state <= S_WAIT_SEQ;
        end

        // drop a brick from its entry
        S_DROP_READ: begin
          lookup_issue(LOOKUP_READ_SET, 36'd0, 2'd0, read_set, read_way, 6'd0);
          resume <= S_DROP_RELEASE;
          state <= S_WAIT_LOOKUP;
        end

        S_DROP_RELEASE: begin
          lookup_issue(LOOKUP_RELEASE, 36'd0, 2'd0, 11'd0, read_way, 6'd0);
          if (drop_evict) begin
            header_issue(OPCODE_EVICT, result_key, result_level);
            resume <= S_DROP_EVICT;
            state <= S_WAIT_HEADER;
          end else begin
            state <= S_DROP_FREE;
          end
        end

        S_DROP_EVICT: begin
          command_issue(CMD_EVICT, target, 6'd0, 3'd0, 3'd0);
          resume <= S_DROP_FREE;
          state <= S_WAIT_SEQ;
        end

        S_DROP_FREE: begin
          slot_issue(SLOT_FREE, target);
          state <= call_return;
        end

        S_WAIT_LOOKUP: begin
          if (result_valid) begin
            state <= resume;
          end
        end

        S_WAIT_SEQ: begin
          if (seq_cmd_ready) begin
            seq_cmd_valid <= 1'b0;
            state <= resume;
          end
        end

        S_WAIT_HEADER: begin
          if (header_ready) begin
            header_valid <= 1'b0;
            state <= resume;
          end
        end

        S_RETRY: begin
          retry <= 1'b1;
          state <= S_FINISH;
        end

        // respond after the last command
        S_FINISH: begin
          target <= grant_slot;
          if (seq_cmd_ready && !seq_busy) begin
            state <= S_RESPOND;
          end
        end

        S_RESPOND: begin
          response_reg <= 1'b1;
          if (retry) begin
            prj_resp_data <= {2'b01, 14'd0};
          end else begin
            prj_resp_data <= {2'b00, 2'b00, grant_made, grant_level, grant_slot, read_gen};
          end
          state <= S_RESPONSE_WAIT;
        end

        // the slot number goes out in every cycle of the wait, since the slots
        // ignore it without a command, so prj_resp_ready only gates the command
        S_RESPONSE_WAIT: begin
          slot_command_slot <= grant_slot;
          if (prj_resp_ready) begin
            response_reg <= 1'b0;
            granted <= !retry;
            if (!retry) begin
              slot_command <= SLOT_GRANT;
            end
            retried <= retry;
          end
        end

        // holds end after the window has started
        S_RELEASE: begin
          release_all <= 1'b1;
          request_busy <= 1'b0;
          state <= S_IDLE;
        end

        // flush in slot order
        S_FLUSH_CHECK: begin
          lookup_issue(LOOKUP_READ_SET, 36'd0, 2'd0, read_set, read_way, 6'd0);
          lookup_valid <= read_allocated;
          if (read_allocated) begin
            resume <= S_FLUSH_HEADER;
            state <= S_WAIT_LOOKUP;
          end else begin
            state <= S_FLUSH_NEXT;
          end
        end

        S_FLUSH_HEADER: begin
          header_issue(OPCODE_EVICT, result_key, result_level);
          resume <= S_FLUSH_EVICT;
          state <= S_WAIT_HEADER;
        end

        S_FLUSH_EVICT: begin
          command_issue(CMD_EVICT, target, 6'd0, 3'd0, 3'd0);
          resume <= S_FLUSH_NEXT;
          state <= S_WAIT_SEQ;
        end

        S_FLUSH_NEXT: begin
          if (target == 6'd63) begin
            state <= S_FLUSH_FINISH;
          end else begin
            target <= target + 6'd1;
            state <= S_FLUSH_CHECK;
          end
        end

        // done once the last beat has left on fab_out
        S_FLUSH_FINISH: begin
          if (seq_cmd_ready && !seq_busy && !out_pending) begin
            flushing <= 1'b0;
            state <= S_IDLE;
          end
        end

        default: begin
          state <= S_IDLE;
        end
      endcase

      // taken last, to keep the late prj_resp_ready at the end of the state logic
      if (state == S_RESPONSE_WAIT && prj_resp_ready) begin
        state <= S_RELEASE;
      end
    end
  end

endmodule
