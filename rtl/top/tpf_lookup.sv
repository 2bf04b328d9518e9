module tpf_lookup (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        sweep_done,

  input  logic        op_valid,
  input  logic [2:0]  op_code,
  input  logic [35:0] op_key,
  input  logic [1:0]  op_level,
  input  logic [10:0] op_set,
  input  logic        op_way,
  input  logic [5:0]  op_slot,
  output logic [10:0] op_last_set,

  output logic        result_valid,
  output logic [10:0] result_set,
  output logic        result_hit,
  output logic        result_way,
  output logic [5:0]  result_slot,
  output logic [1:0]  result_taken,
  output logic [1:0]  result_recent,
  output logic [5:0]  result_slot0,
  output logic [5:0]  result_slot1,
  output logic [35:0] result_key,
  output logic [1:0]  result_level,

  output logic [1:0]  ram_enable,
  output logic [1:0]  ram_write,
  output logic [10:0] ram_address,
  output logic [38:0] ram_write_data0,
  output logic [38:0] ram_write_data1,
  input  logic [38:0] ram_read_data0,
  input  logic [38:0] ram_read_data1
);

  localparam logic [2:0] LOOKUP_READ = 3'd0;
  localparam logic [2:0] LOOKUP_READ_SET = 3'd1;
  localparam logic [2:0] LOOKUP_WRITE = 3'd2;
  localparam logic [2:0] LOOKUP_TOUCH = 3'd3;
  localparam logic [2:0] LOOKUP_RELEASE = 3'd4;

  // entry: valid 38, level 37:36, resident 35, slot 34:29 ({slice, slot}), recent 28,
  // zero 27:25, tag 24:0
  localparam int VALID = 38;
  localparam int RESIDENT = 35;
  localparam int RECENT = 28;

  logic [10:0] hashed_set;
  logic [24:0] hashed_tag;

  tpf_lookup_hash u_hash (
    .key(op_key),
    .level(op_level),
    .set(hashed_set),
    .tag(hashed_tag)
  );

  // table sweep after reset
  logic [10:0] sweep_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_count <= 11'd0;
      sweep_done <= 1'b0;
    end else if (!sweep_done) begin
      sweep_count <= sweep_count + 11'd1;
      if (sweep_count == 11'h7ff) begin
        sweep_done <= 1'b1;
      end
    end
  end

  // macro inputs
  logic [38:0] entry [2];
  logic [38:0] new_entry;
  logic        read_issue;

  assign new_entry = {1'b1, op_level, 1'b1, op_slot, 1'b1, 3'b000, hashed_tag};
  assign read_issue = op_valid && (op_code == LOOKUP_READ || op_code == LOOKUP_READ_SET);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_enable <= 2'b00;
      ram_write <= 2'b00;
    end else if (!sweep_done) begin
      ram_enable <= 2'b11;
      ram_write <= 2'b11;
    end else begin
      ram_enable <= 2'b00;
      ram_write <= 2'b00;
      if (op_valid) begin
        case (op_code)
          LOOKUP_READ, LOOKUP_READ_SET: begin
            ram_enable <= 2'b11;
          end
          LOOKUP_TOUCH: begin
            ram_enable <= 2'b11;
            ram_write <= 2'b11;
          end
          default: begin
            ram_enable <= op_way ? 2'b10 : 2'b01;
            ram_write <= op_way ? 2'b10 : 2'b01;
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!sweep_done) begin
      ram_address <= sweep_count;
      ram_write_data0 <= '0;
      ram_write_data1 <= '0;
    end else if (op_valid) begin
      case (op_code)
        LOOKUP_READ, LOOKUP_WRITE: ram_address <= hashed_set;
        LOOKUP_READ_SET: ram_address <= op_set;
        default: ram_address <= result_set;
      endcase
      case (op_code)
        LOOKUP_TOUCH: begin
          ram_write_data0 <= entry[0];
          ram_write_data1 <= entry[1];
          ram_write_data0[RECENT] <= !op_way;
          ram_write_data1[RECENT] <= op_way;
        end
        LOOKUP_RELEASE: begin
          ram_write_data0 <= entry[0];
          ram_write_data1 <= entry[1];
          ram_write_data0[RESIDENT] <= 1'b0;
          ram_write_data1[RESIDENT] <= 1'b0;
        end
        default: begin
          ram_write_data0 <= new_entry;
          ram_write_data1 <= new_entry;
        end
      endcase
    end
  end

  assign op_last_set = ram_address;

  // compare pipeline
  logic        read_access;
  logic        read_data;
  logic [24:0] access_tag;
  logic [24:0] compare_tag;
  logic [1:0]  access_level;
  logic [1:0]  compare_level;
  logic        access_way;
  logic        compare_way;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_access <= 1'b0;
      read_data <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      read_access <= read_issue && sweep_done;
      read_data <= read_access;
      result_valid <= read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      access_tag <= hashed_tag;
      access_level <= op_level;
      access_way <= op_way;
    end
    compare_tag <= access_tag;
    compare_level <= access_level;
    compare_way <= access_way;
  end

  // tag compare and way select in the cycle after the read
  logic [1:0]  match;
  logic [38:0] chosen;
  logic [10:0] fold;
  logic [10:0] direct;
  logic [24:0] chosen_tag;

  always_comb begin
    match[0] = ram_read_data0[VALID] && ram_read_data0[RESIDENT]
               && ram_read_data0[37:36] == compare_level && ram_read_data0[24:0] == compare_tag;
    match[1] = ram_read_data1[VALID] && ram_read_data1[RESIDENT]
               && ram_read_data1[37:36] == compare_level && ram_read_data1[24:0] == compare_tag;
  end

  assign chosen = compare_way ? ram_read_data1 : ram_read_data0;
  assign chosen_tag = chosen[24:0];

  // key of the chosen entry, rebuilt from its tag and the set
  tpf_lookup_hash u_unhash (
    .key({chosen_tag[24:17], 4'd0, chosen_tag[16:9], 4'd0, chosen_tag[8:0], 3'd0}),
    .level(chosen[37:36]),
    .set(fold),
    .tag()
  );

  assign direct = ram_address ^ fold;

  logic result_clk;

  tpf_clock_gate u_result_gate (
    .clk(clk),
    .enable(read_data),
    .scan_en(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    entry[0] <= ram_read_data0;
    entry[1] <= ram_read_data1;
    result_set <= ram_address;
    result_hit <= match[0] || match[1];
    result_way <= match[1];
    result_slot <= match[1] ? ram_read_data1[34:29] : ram_read_data0[34:29];
    result_key <= {chosen_tag[24:17], direct[10:7], chosen_tag[16:9], direct[6:3], chosen_tag[8:0], direct[2:0]};
    result_level <= chosen[37:36];
  end

  assign result_taken = {entry[1][VALID] && entry[1][RESIDENT], entry[0][VALID] && entry[0][RESIDENT]};
  assign result_recent = {entry[1][RECENT], entry[0][RECENT]};
  assign result_slot0 = entry[0][34:29];
  assign result_slot1 = entry[1][34:29];

endmodule
