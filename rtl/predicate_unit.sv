// Predicate slots over the values of the record in progress, and the record's pass.
module predicate_unit
  import projector_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        value_valid [LANES],
  input  logic [2:0]  value_column [LANES],
  input  logic [63:0] value_data [LANES],
  input  logic        stage5_valid,
  input  logic        stage5_end,
  input  logic [15:0] slot_enable,
  input  logic [1:0]  slot_operation [SLOTS],
  input  logic        slot_signed [SLOTS],
  input  logic [2:0]  slot_column [SLOTS],
  input  logic [63:0] slot_constant [SLOTS],
  output logic        record_pass
);

  // SLOT OPERATIONS
  localparam logic [1:0] OPERATION_EQUAL = 2'd0;
  localparam logic [1:0] OPERATION_AT_LEAST = 2'd1;
  localparam logic [1:0] OPERATION_AT_MOST = 2'd2;
  localparam logic [1:0] OPERATION_NULL = 2'd3;

  // RECORD STATE
  logic [SLOTS-1:0]   slot_passed;     // last value of the slot's column passed
  logic [COLUMNS-1:0] column_present;
  logic [7:0]         present_columns;

  assign present_columns = {1'b0, column_present};

  // LANE COMPARES
  // Every lane is compared with every slot, and the later lane's result is
  // selected afterwards. Selecting the value first would put a 64-bit mux
  // ahead of the comparator on the path into the commit decision.
  logic lane_match [LANES][SLOTS];
  logic lane_result [LANES][SLOTS];

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int l = 0; l < LANES; l++) begin
        logic [63:0] value_key;
        logic [63:0] constant_key;
        logic        equal;
        logic        less;

        value_key = {value_data[l][63] ^ slot_signed[s], value_data[l][62:0]};
        constant_key = {slot_constant[s][63] ^ slot_signed[s], slot_constant[s][62:0]};
        equal = value_data[l] == slot_constant[s];
        less = value_key < constant_key;

        case (slot_operation[s])
          OPERATION_EQUAL: lane_result[l][s] = equal;
          OPERATION_AT_LEAST: lane_result[l][s] = ~less;
          OPERATION_AT_MOST: lane_result[l][s] = less | equal;
          default: lane_result[l][s] = 1'b0;
        endcase

        lane_match[l][s] = value_valid[l] & (value_column[l] == slot_column[s]);
      end
    end
  end

  // SLOT RESULTS
  logic [SLOTS-1:0] slot_hit;
  logic [SLOTS-1:0] slot_result;
  logic [SLOTS-1:0] slot_pass_now;
  logic [SLOTS-1:0] slot_ok;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_hit[s] = 1'b0;
      slot_result[s] = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        if (lane_match[l][s]) begin
          slot_hit[s] = 1'b1;
          slot_result[s] = lane_result[l][s];
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_pass_now[s] = slot_hit[s] ? slot_result[s] : slot_passed[s];
      if (slot_operation[s] == OPERATION_NULL) begin
        slot_ok[s] = ~(present_columns[slot_column[s]] | slot_hit[s]);
      end else begin
        slot_ok[s] = slot_pass_now[s];
      end
    end
  end

  assign record_pass = &(slot_ok | ~slot_enable);

  // COLUMN PRESENCE
  logic [COLUMNS-1:0] present_next;

  always_comb begin
    present_next = column_present;
    for (int l = 0; l < LANES; l++) begin
      for (int c = 0; c < COLUMNS; c++) begin
        if (value_valid[l] && value_column[l] == 3'(c)) begin
          present_next[c] = 1'b1;
        end
      end
    end
  end

  // RECORD STATE UPDATE
  logic record_clk;

  clock_gate u_record_gate (
    .clk        (clk),
    .enable     (stage5_valid | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (record_clk)
  );

  // The clock only runs in stage 5 cycles, so stage5_end needs no qualifier.
  always_ff @(posedge record_clk) begin
    if (!rst_n || stage5_end) begin
      slot_passed <= '0;
      column_present <= '0;
    end else begin
      slot_passed <= slot_pass_now;
      column_present <= present_next;
    end
  end

endmodule
