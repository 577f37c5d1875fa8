// Map of the table buckets that hold a descend entry, read with the lanes' C3 indexes to stop C0 to C1B early in the cycle.
module descend_map
  import projector_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        issue_valid [LANES],
  input  logic [1:0]  issue_wire [LANES],
  input  logic [7:0]  issue_index0 [LANES],
  input  logic [7:0]  issue_index1 [LANES],
  input  logic        table_select,
  input  logic        table_write,
  input  logic        table_way,
  input  logic [7:0]  table_index,
  input  logic [63:0] table_write_data,
  output logic        descend_possible
);

  // BUCKET MAP
  // A bucket holds one entry in each way, so one bit per way and index tells
  // whether a lookup there can descend. The table writes keep it in step, and
  // the clear walk after core reset writes every bucket, so it takes no reset.
  table_entry_t written;
  logic         written_descends;
  logic [255:0] descend_bucket0;
  logic [255:0] descend_bucket1;

  assign written = table_write_data;
  assign written_descends = written.valid & (written.action == ACTION_DESCEND);

  always_ff @(posedge clk) begin
    if (table_select && table_write && !table_way) begin
      descend_bucket0[table_index] <= written_descends;
    end
  end

  always_ff @(posedge clk) begin
    if (table_select && table_write && table_way) begin
      descend_bucket1[table_index] <= written_descends;
    end
  end

  // C3 LOOKUPS
  // Only a length-delimited field can descend, as in the lanes' compare.
  logic       lane_length [LANES];
  logic [7:0] lane_index0 [LANES];
  logic [7:0] lane_index1 [LANES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int r = 0; r < LANES; r++) begin
        lane_length[r] <= 1'b0;
      end
    end else begin
      for (int r = 0; r < LANES; r++) begin
        lane_length[r] <= issue_valid[r] & (issue_wire[r] == WIRE_LENGTH);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < LANES; r++) begin
      lane_index0[r] <= issue_index0[r];
      lane_index1[r] <= issue_index1[r];
    end
  end

  always_comb begin
    descend_possible = 1'b0;
    for (int r = 0; r < LANES; r++) begin
      descend_possible = descend_possible | (lane_length[r] & (descend_bucket0[lane_index0[r]] | descend_bucket1[lane_index1[r]]));
    end
  end

endmodule
