// Token lane with its two table ways, the C3 lookup and the C4 value decode.
module lane
  import projector_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         issue_valid,
  input  logic [28:0]  issue_field,
  input  logic [1:0]   issue_wire,
  input  logic [7:0]   issue_state,
  input  logic [7:0]   issue_index0,
  input  logic [7:0]   issue_index1,
  input  logic [5:0]   issue_value_offset,
  input  logic [23:0]  issue_end,
  input  logic [511:0] lookup_data,
  output logic         descend,
  output logic         may_descend,         // early, from the descend tags instead of the table output
  input  logic         tag_valid [DESCEND_TAGS],
  input  logic [7:0]   tag_state [DESCEND_TAGS],
  input  logic [28:0]  tag_field [DESCEND_TAGS],
  input  logic         tag_overflow,
  output logic [7:0]   next_state,
  input  logic         kill,
  input  logic         table_select,
  input  logic         table_write,
  input  logic         table_read,
  input  logic         table_way,
  input  logic [7:0]   table_index,
  input  logic [63:0]  table_write_data,
  output logic [63:0]  table_read_data,
  output logic         extract_valid,       // C4 value, taken by registers that decode it ahead of C5
  output logic [2:0]   extract_column,
  output logic         value_valid,
  output logic [2:0]   value_column,
  output logic [63:0]  value_data,
  output logic         busy
);

  // TABLE WAYS
  logic         table_access;
  logic         way_write;
  logic         way0_enable;
  logic         way1_enable;
  logic [7:0]   way0_address;
  logic [7:0]   way1_address;
  table_entry_t way0_data;
  table_entry_t way1_data;
  logic         read_way;            // way of the last configuration read

  assign table_access = table_write | table_read;
  assign way_write = table_select & table_write;
  assign way0_enable = table_select ? table_access & ~table_way : issue_valid;
  assign way1_enable = table_select ? table_access & table_way : issue_valid;
  assign way0_address = table_select ? table_index : issue_index0;
  assign way1_address = table_select ? table_index : issue_index1;

  table_sram u_way0 (
    .clk       (clk),
    .enable    (way0_enable),
    .write     (way_write),
    .address   (way0_address),
    .write_data(table_write_data),
    .read_data (way0_data)
  );

  table_sram u_way1 (
    .clk       (clk),
    .enable    (way1_enable),
    .write     (way_write),
    .address   (way1_address),
    .write_data(table_write_data),
    .read_data (way1_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_way <= 1'b0;
    end else begin
      read_way <= table_way;
    end
  end

  assign table_read_data = read_way ? way1_data : way0_data;

  // C3 ISSUE REGISTERS
  logic        lookup_valid;
  logic [28:0] lookup_field;
  logic [1:0]  lookup_wire;
  logic [7:0]  lookup_state;
  logic [5:0]  lookup_value_offset;
  logic [23:0] lookup_end;           // next start, from the window start

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= issue_valid;
    end
  end

  // Qualified by lookup_valid, so no reset
  always_ff @(posedge clk) begin
    lookup_field <= issue_field;
    lookup_wire <= issue_wire;
    lookup_state <= issue_state;
    lookup_value_offset <= issue_value_offset;
    lookup_end <= issue_end;
  end

  // C3 TAG COMPARE
  logic hit0;
  logic hit1;
  logic descend0;
  logic descend1;
  logic length_field;

  assign hit0 = way0_data.valid & (way0_data.state == lookup_state) & (way0_data.field == lookup_field);
  assign hit1 = way1_data.valid & (way1_data.state == lookup_state) & (way1_data.field == lookup_field);
  assign length_field = lookup_wire == WIRE_LENGTH;

  assign descend0 = hit0 & (way0_data.action == ACTION_DESCEND);
  assign descend1 = hit1 & (way1_data.action == ACTION_DESCEND);
  assign descend = lookup_valid & length_field & (descend0 | (~hit0 & descend1));
  assign next_state = hit0 ? way0_data.target : way1_data.target;

  // The stages ahead of C2 stop on this early flag, because the compare above
  // ends too late in the cycle for their clock-gate enables. It compares the
  // registered state and field with copies of the descend entries, and holds
  // for every length-delimited field once more entries than copies exist.
  // The compare reads copies of the state and field, so that the registers
  // of the table compare and the value select carry no more load. The keep
  // attribute stops synthesis from merging the copies back.
  logic [7:0]              compare_state;
  logic [28:0]             compare_field;
  logic [DESCEND_TAGS-1:0] tag_match;

  (* keep *)
  always_ff @(posedge clk) begin
    compare_state <= issue_state;
    compare_field <= issue_field;
  end

  always_comb begin
    for (int k = 0; k < DESCEND_TAGS; k++) begin
      tag_match[k] = tag_valid[k] & (tag_state[k] == compare_state) & (tag_field[k] == compare_field);
    end
  end

  assign may_descend = lookup_valid & length_field & (tag_overflow | (tag_match != '0));

  // C3 EXTRACT DECISION
  logic       extract0;
  logic       extract1;
  logic [2:0] lookup_column;
  logic [1:0] lookup_decode;
  logic       extract_load;

  assign extract0 = hit0 & (way0_data.action == ACTION_EXTRACT);
  assign extract1 = hit1 & (way1_data.action == ACTION_EXTRACT);
  assign lookup_column = hit0 ? way0_data.target[2:0] : way1_data.target[2:0];
  assign lookup_decode = hit0 ? way0_data.decode : way1_data.decode;
  assign extract_load = lookup_valid & ~kill & (extract0 | (~hit0 & extract1)) & (lookup_column != 3'd7);

  // C3 VALUE BYTE SELECT
  // The shift runs from the largest step down and each step keeps only the
  // bits that the later steps can still reach.
  logic [320:0] shift32;
  logic [192:0] shift16;
  logic [128:0] shift8;
  logic [96:0]  shift4;
  logic [80:0]  shift2;
  logic [72:0]  lookup_bytes;

  assign shift32 = lookup_value_offset[5] ? {65'd0, lookup_data[511:256]} : lookup_data[320:0];
  assign shift16 = lookup_value_offset[4] ? shift32[320:128] : shift32[192:0];
  assign shift8 = lookup_value_offset[3] ? shift16[192:64] : shift16[128:0];
  assign shift4 = lookup_value_offset[2] ? shift8[128:32] : shift8[96:0];
  assign shift2 = lookup_value_offset[1] ? shift4[96:16] : shift4[80:0];

  // A length-delimited field carries its length in the low three bytes
  // instead of its body, which C4 never needs. The subtract is made here
  // rather than in C2, where it would follow the replay decision.
  logic [23:0] lookup_length;

  assign lookup_length = lookup_end - 24'(lookup_value_offset);

  always_comb begin
    lookup_bytes = lookup_value_offset[0] ? shift2[80:8] : shift2[72:0];
    if (length_field) begin
      lookup_bytes[23:0] = lookup_length;
    end
  end

  // C4 REGISTERS
  logic        extract_clk;
  logic [1:0]  extract_decode;
  logic [1:0]  extract_wire;
  logic [72:0] extract_bytes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      extract_valid <= 1'b0;
    end else begin
      extract_valid <= extract_load;
    end
  end

  // The gate also opens in reset so that the gated flops take their reset values.
  clock_gate u_extract_gate (
    .clk        (clk),
    .enable     (extract_load | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (extract_clk)
  );

  always_ff @(posedge extract_clk) begin
    if (!rst_n) begin
      extract_column <= '0;
      extract_decode <= '0;
      extract_wire <= '0;
      extract_bytes <= '0;
    end else begin
      extract_column <= lookup_column;
      extract_decode <= lookup_decode;
      extract_wire <= lookup_wire;
      extract_bytes <= lookup_bytes;
    end
  end

  // C4 VALUE DECODE
  logic [63:0] extracted_value;

  value_extractor u_extractor (
    .value_bytes(extract_bytes),
    .wire_type  (extract_wire),
    .decode     (extract_decode),
    .value      (extracted_value)
  );

  // C5 REGISTERS
  logic value_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      value_valid <= 1'b0;
    end else begin
      value_valid <= extract_valid;
    end
  end

  clock_gate u_value_gate (
    .clk        (clk),
    .enable     (extract_valid | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (value_clk)
  );

  always_ff @(posedge value_clk) begin
    if (!rst_n) begin
      value_column <= '0;
      value_data <= '0;
    end else begin
      value_column <= extract_column;
      value_data <= extracted_value;
    end
  end

  assign busy = lookup_valid | extract_valid | value_valid;

endmodule
