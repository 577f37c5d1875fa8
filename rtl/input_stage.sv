// C0 input stage with its skid buffer, packing check and configuration steering.
module input_stage
  import projector_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         flush_n,        // fabric reset, through a core_clk synchronizer
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [255:0] s_axis_tdata,
  input  logic [31:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tuser,
  input  logic         hold,
  input  logic         pipeline_idle,
  input  logic         config_busy,
  output logic         beat_valid,
  input  logic [1:0]   beat_ready_by_hold,    // bit h: beat_ready when window_hold is h
  input  logic         window_hold,
  output logic [255:0] beat_data,
  output logic [5:0]   beat_bytes,
  output logic         beat_last,
  output logic         beat_error,
  output logic [7:0]   beat_stamp,
  output logic         config_valid,
  input  logic         config_ready,
  output logic [127:0] config_data,
  output logic         config_last,
  output logic [7:0]   stamp_now
);

  typedef struct packed {
    logic [255:0] data;
    logic [5:0]   bytes;
    logic         last;
    logic         error;
    logic         configuration;  // beat of a configuration packet
    logic         first;          // first beat of its packet
    logic [7:0]   stamp;
  } entry_t;

  // CYCLE STAMP
  logic [7:0] stamp_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stamp_count <= '0;
    end else begin
      stamp_count <= stamp_count + 8'd1;
    end
  end

  assign stamp_now = stamp_count;

  // PACKING CHECK
  logic       keep_full;
  logic       keep_gap;
  logic [5:0] keep_run;                // set bytes from byte 0 up to the first clear one

  assign keep_full = &s_axis_tkeep;

  always_comb begin
    keep_gap = ~s_axis_tkeep[0];
    for (int i = 1; i < WINDOW_BYTES; i++) begin
      keep_gap = keep_gap | (s_axis_tkeep[i] & ~s_axis_tkeep[i - 1]);
    end
  end

  always_comb begin
    keep_run = 6'(WINDOW_BYTES);
    for (int i = WINDOW_BYTES - 1; i >= 0; i--) begin
      if (!s_axis_tkeep[i]) begin
        keep_run = 6'(i);
      end
    end
  end

  // PACKET TRACKING
  logic   accept;
  logic   store;
  logic   packet_open;
  logic   packet_configuration;
  logic   dropping;
  logic   incoming_configuration;
  logic   ready_flop;
  entry_t incoming;

  // The core reset is left out of the block's own accept, because it falls asynchronously and the registers that
  // accept loads are not all cleared by it.
  assign accept = s_axis_tvalid & ready_flop & flush_n;
  assign store = accept & ~dropping;
  assign incoming_configuration = packet_open ? packet_configuration : s_axis_tuser;

  always_comb begin
    incoming.data = s_axis_tdata;
    incoming.last = s_axis_tlast;
    incoming.first = ~packet_open;
    incoming.configuration = incoming_configuration;
    incoming.bytes = s_axis_tlast ? keep_run : 6'(WINDOW_BYTES);
    incoming.error = ~incoming_configuration & (s_axis_tlast ? keep_gap : ~keep_full);
    incoming.stamp = stamp_count;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !flush_n) begin
      packet_open <= 1'b0;
    end else if (store) begin
      packet_open <= ~s_axis_tlast;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_configuration <= 1'b0;
    end else if (store && !packet_open) begin
      packet_configuration <= s_axis_tuser;
    end
  end

  // Take and discard the rest of a packet that a fabric reset cut, because the decompressor keeps sending it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropping <= 1'b0;
    end else if (!flush_n) begin
      dropping <= dropping | packet_open;
    end else if (accept && s_axis_tlast) begin
      dropping <= 1'b0;
    end
  end

  // SKID BUFFER
  logic   head_valid;
  logic   spare_valid;
  entry_t head;
  entry_t spare;
  logic       pop;
  logic [1:0] pop_by_hold;
  logic [1:0] head_enable_by_hold;
  logic [1:0] spare_enable_by_hold;
  logic       head_enable;
  logic       spare_enable;
  logic       spare_valid_next;
  logic       keep_head;
  logic       keep_spare;
  logic       keep_move;

  // A fabric reset keeps the configuration beats of a packet whose TLAST was taken, because the port accepted
  // their commands. A kept spare entry moves to the head.
  assign keep_spare = spare_valid & spare.configuration & spare.last;
  assign keep_head = head_valid & head.configuration & (head.last | (spare_valid & ~spare.first & spare.last));
  assign keep_move = ~flush_n & keep_spare & ~keep_head;

  // The enables are formed for both values of window_hold, which selects
  // between them last.
  assign pop_by_hold = ({2{beat_valid}} & beat_ready_by_hold) | {2{config_valid & config_ready}};
  assign head_enable_by_hold = ({2{spare_valid}} & pop_by_hold) | ({2{store}} & (~{2{head_valid}} | pop_by_hold)) | {2{keep_move}};
  assign spare_enable_by_hold = {2{store & head_valid}} & ~pop_by_hold;
  assign pop = pop_by_hold[window_hold];
  assign head_enable = head_enable_by_hold[window_hold];
  assign spare_enable = spare_enable_by_hold[window_hold];
  assign spare_valid_next = flush_n ? ((spare_valid & ~pop) | spare_enable) : (keep_head & keep_spare);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (!flush_n) begin
      head_valid <= keep_head | keep_spare;
      spare_valid <= spare_valid_next;
    end else begin
      head_valid <= spare_valid | store | (head_valid & ~pop);
      spare_valid <= spare_valid_next;
    end
  end

  // The entries are read only while their valid flags are set, so they take
  // no reset and load through clock gates.
  // Each entry has a gate for every 64 bits, so that each gate sits among
  // its registers.
  entry_t head_next;

  assign head_next = spare_valid ? spare : incoming;

  for (genvar part = 0; part < 5; part++) begin : g_entry
    localparam int LOW = 64 * part;
    localparam int WIDTH = part < 4 ? 64 : $bits(entry_t) - 256;
    logic head_clk;
    logic spare_clk;

    clock_gate u_head_gate (
      .clk        (clk),
      .enable     (head_enable),
      .test_enable(scan_en),
      .gated_clk  (head_clk)
    );

    clock_gate u_spare_gate (
      .clk        (clk),
      .enable     (spare_enable),
      .test_enable(scan_en),
      .gated_clk  (spare_clk)
    );

    always_ff @(posedge head_clk) begin
      head[LOW +: WIDTH] <= head_next[LOW +: WIDTH];
    end

    always_ff @(posedge spare_clk) begin
      spare[LOW +: WIDTH] <= incoming[LOW +: WIDTH];
    end
  end

  // TREADY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_flop <= 1'b0;
    end else begin
      ready_flop <= ~hold & ~spare_valid_next;
    end
  end

  // The core reset synchronizer's output falls at once, so no beat is taken in the cycle a core reset arrives. The
  // decompressor resets with the block. The fabric reset arrives through a flop, so that the port and the block
  // change on the same edge while the decompressor keeps running.
  assign s_axis_tready = ready_flop & rst_n & flush_n;

  // STEERING
  assign beat_valid = head_valid & ~head.configuration & ~config_busy & flush_n;
  assign config_valid = head_valid & head.configuration & (~head.first | pipeline_idle) & flush_n;

  assign beat_data = head.data;
  assign beat_bytes = head.bytes;
  assign beat_last = head.last;
  assign beat_error = head.error;
  assign beat_stamp = head.stamp;

  assign config_data = head.data[127:0];
  assign config_last = head.last;

endmodule
