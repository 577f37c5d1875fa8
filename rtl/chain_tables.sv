// C1B register stage that adds, for every offset of the decoded window, the chain of starts that follows it.
module chain_tables
  import projector_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic           decoded_valid,
  input  logic           decoded_first,
  input  logic           decoded_last,
  input  logic [5:0]     decoded_bytes,
  input  logic           decoded_error,
  input  logic [7:0]     decoded_stamp,
  input  logic [511:0]   decoded_data,
  input  offset_decode_t decoded_decode [WINDOW_BYTES],
  input  logic [31:0]    decoded_start_in,
  input  logic [31:0]    decoded_end_hit,
  output logic           window_valid,
  input  logic [1:0]     window_ready_by_hold,  // bit h: ready when window_hold is h
  input  logic           window_hold,
  output logic [1:0]     decoded_ready_by_hold,
  output logic           window_first,
  output logic           window_last,
  output logic [5:0]     window_bytes,
  output logic           window_error,
  output logic [7:0]     window_stamp,
  output logic [511:0]   window_data,
  output offset_decode_t window_decode [WINDOW_BYTES],
  output logic [31:0]    window_end_hit,
  output logic [4:0]     window_hop_position [LANES][WINDOW_BYTES],  // entry k is hop k + 1
  output logic           window_hop_live [LANES][WINDOW_BYTES],
  output logic           window_hop_ok [LANES - 1][WINDOW_BYTES],
  output logic           busy
);

  // CHAIN TABLES
  // Hop h of offset o is the h-th start after o, along each field's next
  // start. The chain reaches hop h (live) when every start before it decodes
  // and has its next start inside the window and the record, and start_ok
  // tells whether the field at hop h decodes. A table of h hops joins two
  // shorter ones, so no entry is more than two selects deep. Every field
  // takes at least two bytes, so hop h of o lies at o + 2h or later, and each
  // select is a one-hot AND-OR over those offsets alone.
  logic [4:0]              position [LANES + 1][WINDOW_BYTES];
  logic [WINDOW_BYTES-1:0] position_onehot [LANES + 1][WINDOW_BYTES];
  logic                    live [LANES + 1][WINDOW_BYTES];
  logic                    start_ok [LANES][WINDOW_BYTES];

  for (genvar o = 0; o < WINDOW_BYTES; o++) begin : g_first_hop
    assign position[0][o] = 5'(o);
    assign live[0][o] = 1'b1;
    assign start_ok[0][o] = decoded_decode[o].ok;
    assign position[1][o] = decoded_decode[o].next[4:0];
    assign live[1][o] = decoded_decode[o].ok & decoded_start_in[o];
  end

  for (genvar h = 0; h <= LANES; h++) begin : g_onehot
    for (genvar o = 0; o < WINDOW_BYTES; o++) begin : g_offset
      always_comb begin
        position_onehot[h][o] = '0;
        for (int k = o + 2 * h; k < WINDOW_BYTES; k++) begin
          position_onehot[h][o][k] = position[h][o] == 5'(k);
        end
      end
    end
  end

  for (genvar o = 0; o < WINDOW_BYTES; o++) begin : g_first_ok
    always_comb begin
      start_ok[1][o] = 1'b0;
      for (int k = o + 2; k < WINDOW_BYTES; k++) begin
        start_ok[1][o] = start_ok[1][o] | (position_onehot[1][o][k] & start_ok[0][k]);
      end
    end
  end

  for (genvar h = 2; h <= LANES; h++) begin : g_hop
    localparam int FIRST = h / 2;
    localparam int REST = h - FIRST;

    for (genvar o = 0; o < WINDOW_BYTES; o++) begin : g_offset
      always_comb begin
        logic continues;
        position[h][o] = '0;
        continues = 1'b0;
        for (int k = o + 2 * FIRST; k < WINDOW_BYTES; k++) begin
          position[h][o] = position[h][o] | ({5{position_onehot[FIRST][o][k]}} & position[REST][k]);
          continues = continues | (position_onehot[FIRST][o][k] & live[REST][k]);
        end
        live[h][o] = live[FIRST][o] & continues;
      end

      if (h < LANES) begin : g_ok
        always_comb begin
          start_ok[h][o] = 1'b0;
          for (int k = o + 2 * REST; k < WINDOW_BYTES; k++) begin
            start_ok[h][o] = start_ok[h][o] | (position_onehot[REST][o][k] & start_ok[FIRST][k]);
          end
        end
      end
    end
  end

  // HANDSHAKE
  // Ready and load are formed for both values of window_hold, which selects
  // between them last.
  logic       decoded_ready;
  logic       load;
  logic [1:0] load_by_hold;

  assign decoded_ready_by_hold = ~{2{window_valid}} | window_ready_by_hold;
  assign load_by_hold = {2{decoded_valid}} & decoded_ready_by_hold;
  assign decoded_ready = decoded_ready_by_hold[window_hold];
  assign load = load_by_hold[window_hold];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
    end else if (decoded_ready) begin
      window_valid <= decoded_valid;
    end
  end

  // The status registers load through a gate of their own, so that load
  // drives clock-gate enables alone and is placed among the window gates
  // rather than beside these registers' readers.
  logic status_clk;

  clock_gate u_status_gate (
    .clk        (clk),
    .enable     (load | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (!rst_n) begin
      window_first <= 1'b0;
      window_last <= 1'b0;
      window_bytes <= '0;
      window_error <= 1'b0;
      window_stamp <= '0;
    end else begin
      window_first <= decoded_first;
      window_last <= decoded_last;
      window_bytes <= decoded_bytes;
      window_error <= decoded_error;
      window_stamp <= decoded_stamp;
    end
  end

  // WINDOW REGISTERS
  // Qualified by window_valid, so no reset, and loaded through clock gates,
  // one for each offset's registers so that it sits among them.
  for (genvar o = 0; o < WINDOW_BYTES; o++) begin : g_window
    logic offset_clk;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (load),
      .test_enable(scan_en),
      .gated_clk  (offset_clk)
    );

    always_ff @(posedge offset_clk) begin
      window_data[8 * o +: 8] <= decoded_data[8 * o +: 8];
      window_data[8 * (o + WINDOW_BYTES) +: 8] <= decoded_data[8 * (o + WINDOW_BYTES) +: 8];
      window_end_hit[o] <= decoded_end_hit[o];
      window_decode[o] <= decoded_decode[o];
      for (int h = 1; h <= LANES; h++) begin
        window_hop_position[h - 1][o] <= position[h][o];
        window_hop_live[h - 1][o] <= live[h][o];
      end
      for (int h = 1; h < LANES; h++) begin
        window_hop_ok[h - 1][o] <= start_ok[h][o];
      end
    end
  end

  assign busy = window_valid;

endmodule
