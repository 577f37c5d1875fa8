// C1 decode of every byte offset of a window over that window and the next beat of its record.
module window_decoder
  import projector_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic           beat_valid,
  output logic [1:0]     beat_ready_by_hold,    // bit h: beat_ready when window_hold is h
  input  logic [255:0]   beat_data,
  input  logic [5:0]     beat_bytes,
  input  logic           beat_last,
  input  logic           beat_error,
  input  logic [7:0]     beat_stamp,
  output logic           window_valid,
  input  logic [1:0]     window_ready_by_hold,
  input  logic           window_hold,
  output logic           window_first,
  output logic           window_last,
  output logic [5:0]     window_bytes,
  output logic           window_error,
  output logic [7:0]     window_stamp,
  output logic [511:0]   window_data,
  output offset_decode_t window_decode [WINDOW_BYTES],
  output logic [31:0]    window_start_in,
  output logic [31:0]    window_end_hit,
  output logic           busy
);

  localparam int PAIR_BYTES = 2 * WINDOW_BYTES;
  localparam int REACH_BYTES = 15;     // bytes that one offset decoder looks at

  // HELD BEAT
  logic         held_valid;
  logic [255:0] held_data;
  logic [5:0]   held_bytes;
  logic         held_last;
  logic         held_error;
  logic [7:0]   held_stamp;
  logic         held_first;
  logic         record_open;           // a record has beats still to come

  // HANDSHAKE
  // A beat that is not its record's last waits for the next beat to be
  // offered, since its last fields may run into it.
  // Each is formed for both values of window_hold, which selects between
  // them last.
  logic [1:0] output_free_by_hold;
  logic [1:0] decode_fire_by_hold;
  logic [1:0] take_beat_by_hold;
  logic       window_ready;
  logic       decode_fire;
  logic       take_beat;

  assign output_free_by_hold = ~{2{window_valid}} | window_ready_by_hold;
  assign decode_fire_by_hold = {2{held_valid & (held_last | beat_valid)}} & output_free_by_hold;
  assign beat_ready_by_hold = ~{2{held_valid}} | output_free_by_hold;
  assign take_beat_by_hold = {2{beat_valid}} & beat_ready_by_hold;
  assign window_ready = window_ready_by_hold[window_hold];
  assign decode_fire = decode_fire_by_hold[window_hold];
  assign take_beat = take_beat_by_hold[window_hold];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      record_open <= 1'b0;
    end else begin
      if (take_beat) begin
        held_valid <= 1'b1;
        record_open <= ~beat_last;
      end else if (decode_fire) begin
        held_valid <= 1'b0;
      end
    end
  end

  // The status registers of both stages load through gates of their own, so
  // that take_beat and decode_fire drive clock-gate enables alone and are
  // placed among the data gates rather than beside these registers' readers.
  logic held_status_clk;

  clock_gate u_held_status_gate (
    .clk        (clk),
    .enable     (take_beat | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (held_status_clk)
  );

  always_ff @(posedge held_status_clk) begin
    if (!rst_n) begin
      held_bytes <= '0;
      held_last <= 1'b0;
      held_error <= 1'b0;
      held_stamp <= '0;
      held_first <= 1'b0;
    end else begin
      held_bytes <= beat_bytes;
      held_last <= beat_last;
      held_error <= beat_error;
      held_stamp <= beat_stamp;
      held_first <= ~record_open;
    end
  end

  // Wide data registers take no reset, since held_valid and window_valid
  // qualify them, and load through clock gates instead of a select per bit.
  // A gate serves 64 bits, so that it sits among its registers.
  for (genvar part = 0; part < 4; part++) begin : g_held
    logic part_clk;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (take_beat),
      .test_enable(scan_en),
      .gated_clk  (part_clk)
    );

    always_ff @(posedge part_clk) begin
      held_data[64 * part +: 64] <= beat_data[64 * part +: 64];
    end
  end

  // WINDOW PAIR
  // The decoders read the raw pair and judge absent bytes by the present
  // flags alone, which keeps the byte masking off their path. The pair that
  // goes on to the lanes reads zero past the record end.
  logic [PAIR_BYTES-1:0]   present;
  logic [8*PAIR_BYTES-1:0] raw_pair;
  logic [8*PAIR_BYTES-1:0] pair;

  assign raw_pair = {beat_data, held_data};

  always_comb begin
    for (int b = 0; b < WINDOW_BYTES; b++) begin
      present[b] = 6'(b) < held_bytes;
      present[WINDOW_BYTES + b] = ~held_last & (6'(b) < beat_bytes);
    end
    for (int b = 0; b < PAIR_BYTES; b++) begin
      pair[8 * b +: 8] = present[b] ? raw_pair[8 * b +: 8] : 8'h00;
    end
  end

  // OFFSET DECODERS
  // The last offset reaches byte 45 of the pair, so no padding is needed.
  offset_decode_t decode [WINDOW_BYTES];

  for (genvar offset = 0; offset < WINDOW_BYTES; offset++) begin : g_offset
    logic [4:0] tail_more;

    for (genvar i = 0; i < 5; i++) begin : g_tail
      assign tail_more[i] = raw_pair[8 * (offset + 10 + i) + 7];
    end

    offset_decoder #(
      .OFFSET(offset)
    ) u_offset (
      .field_bytes(raw_pair[8 * offset +: 80]),
      .tail_more  (tail_more),
      .present    (present[offset +: REACH_BYTES]),
      .decode     (decode[offset])
    );
  end

  // FIELD ENDS AGAINST THE RECORD
  // Each offset's next start is judged here against the window's length, so
  // the tokenizer chain reads one flag instead of two compares.
  logic [WINDOW_BYTES-1:0] start_in;   // next start lies inside the window and the record
  logic [WINDOW_BYTES-1:0] end_hit;    // field ends exactly at the record end

  for (genvar offset = 0; offset < WINDOW_BYTES; offset++) begin : g_end
    assign start_in[offset] = (decode[offset].next[24:5] == '0) & (~held_last | ({1'b0, decode[offset].next[4:0]} < held_bytes));
    assign end_hit[offset] = decode[offset].next == 25'(held_bytes);
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
    end else begin
      if (decode_fire) begin
        window_valid <= 1'b1;
      end else if (window_ready) begin
        window_valid <= 1'b0;
      end
    end
  end

  logic window_status_clk;

  clock_gate u_window_status_gate (
    .clk        (clk),
    .enable     (decode_fire | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (window_status_clk)
  );

  always_ff @(posedge window_status_clk) begin
    if (!rst_n) begin
      window_first <= 1'b0;
      window_last <= 1'b0;
      window_bytes <= '0;
      window_error <= 1'b0;
      window_stamp <= '0;
    end else begin
      window_first <= held_first;
      window_last <= held_last;
      window_bytes <= held_bytes;
      window_error <= held_error;
      window_stamp <= held_stamp;
    end
  end

  // One clock gate for each offset's registers
  for (genvar o = 0; o < WINDOW_BYTES; o++) begin : g_window
    logic offset_clk;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (decode_fire),
      .test_enable(scan_en),
      .gated_clk  (offset_clk)
    );

    always_ff @(posedge offset_clk) begin
      window_data[8 * o +: 8] <= pair[8 * o +: 8];
      window_data[8 * (o + WINDOW_BYTES) +: 8] <= pair[8 * (o + WINDOW_BYTES) +: 8];
      window_start_in[o] <= start_in[o];
      window_end_hit[o] <= end_hit[o];
      window_decode[o] <= decode[o];
    end
  end

  assign busy = held_valid | window_valid;

endmodule
