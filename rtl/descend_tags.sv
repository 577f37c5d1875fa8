// Copies of the table's descend entries, which let the lanes predict a descent from their registered state and field.
module descend_tags
  import projector_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        table_select,
  input  logic        table_write,
  input  logic        table_way,
  input  logic [7:0]  table_index,
  input  logic [63:0] table_write_data,
  output logic        tag_valid [DESCEND_TAGS],
  output logic [7:0]  tag_state [DESCEND_TAGS],
  output logic [28:0] tag_field [DESCEND_TAGS],
  output logic        tag_overflow           // a descend entry found no free tag
);

  // WRITE DECODE
  // Each tag remembers its entry's bucket, so a later write to that bucket
  // updates or frees it and the tags always match the table's entries.
  table_entry_t            written;
  logic                    write;
  logic                    written_descends;
  logic [8:0]              tag_bucket [DESCEND_TAGS];  // way and index
  logic [DESCEND_TAGS-1:0] same_bucket;
  logic [DESCEND_TAGS-1:0] first_free;
  logic [DESCEND_TAGS-1:0] target;

  assign written = table_write_data;
  assign write = table_select & table_write;
  assign written_descends = written.valid & (written.action == ACTION_DESCEND);

  always_comb begin
    logic earlier_free;
    earlier_free = 1'b0;
    for (int k = 0; k < DESCEND_TAGS; k++) begin
      same_bucket[k] = tag_valid[k] & (tag_bucket[k] == {table_way, table_index});
      first_free[k] = ~tag_valid[k] & ~earlier_free;
      earlier_free = earlier_free | ~tag_valid[k];
    end
    target = (same_bucket != '0) ? same_bucket : first_free & {DESCEND_TAGS{written_descends}};
  end

  // TAGS
  // The clear walk after core reset writes every bucket empty, so the tags
  // reset with the core and are cleared again by the walk. Overflow stays set
  // until the next core reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_overflow <= 1'b0;
      for (int k = 0; k < DESCEND_TAGS; k++) begin
        tag_valid[k] <= 1'b0;
      end
    end else if (write) begin
      if (written_descends && (same_bucket == '0) && (first_free == '0)) begin
        tag_overflow <= 1'b1;
      end
      for (int k = 0; k < DESCEND_TAGS; k++) begin
        if (target[k]) begin
          tag_valid[k] <= written_descends;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write && written_descends) begin
      for (int k = 0; k < DESCEND_TAGS; k++) begin
        if (target[k]) begin
          tag_state[k] <= written.state;
          tag_field[k] <= written.field;
          tag_bucket[k] <= {table_way, table_index};
        end
      end
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (($countones(same_bucket) <= 1) || !write) else $error("two descend tags for one bucket");
    end
  end

endmodule
