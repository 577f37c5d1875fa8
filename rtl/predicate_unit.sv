// Predicate slots over the values of the record in progress, and the record's pass.
module predicate_unit
  import projector_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        extract_valid [LANES],
  input  logic [2:0]  extract_column [LANES],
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

  // LAST LANE OF EACH COLUMN
  // The slot selects are decoded from the C4 values and registered beside
  // them, so that the commit decision starts from registers. Slot columns
  // change only while the pipeline is empty.
  logic [LANES-1:0] extract_last;
  logic [LANES-1:0] lane_select [SLOTS];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      extract_last[l] = extract_valid[l];
      for (int later = l + 1; later < LANES; later++) begin
        if (extract_valid[later] && extract_column[later] == extract_column[l]) begin
          extract_last[l] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SLOTS; s++) begin
        lane_select[s] <= '0;
      end
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        for (int l = 0; l < LANES; l++) begin
          lane_select[s][l] <= extract_last[l] & (extract_column[l] == slot_column[s]);
        end
      end
    end
  end

  // SLOT VALUE SELECT
  // Keep this select a single AND-OR. The compare behind it reaches the commit
  // decision at the end of the same cycle.
  logic [SLOTS-1:0] slot_hit;
  logic [63:0]      slot_value [SLOTS];

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_value[s] = '0;
      for (int l = 0; l < LANES; l++) begin
        slot_value[s] = slot_value[s] | ({64{lane_select[s][l]}} & value_data[l]);
      end
      slot_hit[s] = |lane_select[s];
    end
  end

  // SLOT COMPARES
  // The magnitude compare is built from byte compares joined in a tree of
  // three levels, because a ripple compare over 64 bits does not leave the
  // commit decision time to settle in the same cycle.
  logic [SLOTS-1:0] slot_result;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      logic [63:0] value_key;
      logic [63:0] constant_key;
      logic [7:0]  part_less;
      logic [7:0]  part_equal;
      logic        equal;
      logic        less;

      value_key = {slot_value[s][63] ^ slot_signed[s], slot_value[s][62:0]};
      constant_key = {slot_constant[s][63] ^ slot_signed[s], slot_constant[s][62:0]};
      for (int b = 0; b < 8; b++) begin
        part_less[b] = value_key[8 * b +: 8] < constant_key[8 * b +: 8];
        part_equal[b] = value_key[8 * b +: 8] == constant_key[8 * b +: 8];
      end
      for (int width = 1; width < 8; width = width * 2) begin
        for (int b = 0; b < 8; b = b + 2 * width) begin
          part_less[b] = part_less[b + width] | (part_equal[b + width] & part_less[b]);
          part_equal[b] = part_equal[b + width] & part_equal[b];
        end
      end
      equal = part_equal[0];
      less = part_less[0];

      case (slot_operation[s])
        OPERATION_EQUAL: slot_result[s] = equal;
        OPERATION_AT_LEAST: slot_result[s] = ~less;
        OPERATION_AT_MOST: slot_result[s] = less | equal;
        default: slot_result[s] = 1'b0;
      endcase
    end
  end

  // SLOT RESULTS
  // slot_absent is kept as a net of the flat netlist, because the absent-field
  // rule is to be added as a gate edit that reads it.
  logic [SLOTS-1:0] slot_pass_now;
  (* keep *)
  logic [SLOTS-1:0] slot_absent;
  logic [SLOTS-1:0] slot_ok;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_pass_now[s] = slot_hit[s] ? slot_result[s] : slot_passed[s];
      slot_absent[s] = ~(present_columns[slot_column[s]] | slot_hit[s]);
      if (slot_operation[s] == OPERATION_NULL) begin
        slot_ok[s] = slot_absent[s];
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
