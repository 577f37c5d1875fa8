// Schema-path field projector: records in on core_clk, column chunks out as flits on fabric_clk.
module projector
  import projector_pkg::*;
#(
  parameter int LANES = 4,
  parameter int NOC_CREDITS = 8
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [255:0] s_axis_tdata,
  input  logic [31:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tuser,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,
  output logic         noc_flit_valid,
  output logic [1:0]   noc_flit_kind,
  output logic [255:0] noc_flit_data,
  input  logic         noc_credit,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // RESETS
  logic core_reset_n;           // core_rst_n in the core domain
  logic fabric_in_core_n;       // fabric_rst_n in the core domain, asserting at once
  logic fabric_up_core;         // fabric_rst_n high, synchronized to core_clk
  logic fabric_reset_n;         // fabric_rst_n in the fabric domain
  logic core_in_fabric_n;       // core_rst_n in the fabric domain, asserting at once
  logic pipe_reset_n;

  reset_sync u_core_reset (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .rst_n_out(core_reset_n)
  );

  reset_sync u_fabric_reset_core (
    .clk      (core_clk),
    .rst_n_in (fabric_rst_n),
    .rst_n_out(fabric_in_core_n)
  );

  reset_sync u_fabric_reset (
    .clk      (fabric_clk),
    .rst_n_in (fabric_rst_n),
    .rst_n_out(fabric_reset_n)
  );

  reset_sync u_core_reset_fabric (
    .clk      (fabric_clk),
    .rst_n_in (core_rst_n),
    .rst_n_out(core_in_fabric_n)
  );

  // The core side acts on a fabric reset only through a synchronizer of its own clock, because the configuration
  // unit and the decompressor, which the fabric reset does not clear, must see the block decide on clock edges.
  sync_cell #(
    .WIDTH(1)
  ) u_fabric_up_sync (
    .clk  (core_clk),
    .rst_n(core_reset_n),
    .d    (fabric_in_core_n),
    .q    (fabric_up_core)
  );

  assign pipe_reset_n = core_reset_n & fabric_up_core;

  // SCAN PORTS
  // Chains are stitched after placement, so the RTL drives the outputs low.
  assign scan_out = 8'h00;

  // INPUT STAGE
  logic         beat_valid;
  logic [1:0]   beat_ready_by_hold;
  logic         window_hold;           // a lane in C3 may descend
  logic [255:0] beat_data;
  logic [5:0]   beat_bytes;
  logic         beat_last;
  logic         beat_error;
  logic [7:0]   beat_stamp;
  logic         config_valid;
  logic         config_ready;
  logic [127:0] config_data;
  logic         config_last;
  logic         config_busy;
  logic         input_hold;
  logic         pipeline_idle;
  logic [7:0]   stamp_now;

  input_stage u_input (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .flush_n      (fabric_up_core),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata (s_axis_tdata),
    .s_axis_tkeep (s_axis_tkeep),
    .s_axis_tlast (s_axis_tlast),
    .s_axis_tuser (s_axis_tuser),
    .hold         (input_hold),
    .pipeline_idle(pipeline_idle),
    .config_busy  (config_busy),
    .beat_valid   (beat_valid),
    .beat_ready_by_hold(beat_ready_by_hold),
    .window_hold  (window_hold),
    .beat_data    (beat_data),
    .beat_bytes   (beat_bytes),
    .beat_last    (beat_last),
    .beat_error   (beat_error),
    .beat_stamp   (beat_stamp),
    .config_valid (config_valid),
    .config_ready (config_ready),
    .config_data  (config_data),
    .config_last  (config_last),
    .stamp_now    (stamp_now)
  );

  // C1 DECODE
  logic           decoded_valid;
  logic [1:0]     decoded_ready_by_hold;
  logic           decoded_first;
  logic           decoded_last;
  logic [5:0]     decoded_bytes;
  logic           decoded_error;
  logic [7:0]     decoded_stamp;
  logic [511:0]   decoded_data;
  offset_decode_t decoded_decode [WINDOW_BYTES];
  logic [31:0]    decoded_start_in;
  logic [31:0]    decoded_end_hit;
  logic           decoder_busy;

  window_decoder u_decoder (
    .clk            (core_clk),
    .rst_n          (pipe_reset_n),
    .scan_en        (scan_en),
    .beat_valid     (beat_valid),
    .beat_ready_by_hold(beat_ready_by_hold),
    .beat_data      (beat_data),
    .beat_bytes     (beat_bytes),
    .beat_last      (beat_last),
    .beat_error     (beat_error),
    .beat_stamp     (beat_stamp),
    .window_valid   (decoded_valid),
    .window_ready_by_hold(decoded_ready_by_hold),
    .window_hold    (window_hold),
    .window_first   (decoded_first),
    .window_last    (decoded_last),
    .window_bytes   (decoded_bytes),
    .window_error   (decoded_error),
    .window_stamp   (decoded_stamp),
    .window_data    (decoded_data),
    .window_decode  (decoded_decode),
    .window_start_in(decoded_start_in),
    .window_end_hit (decoded_end_hit),
    .busy           (decoder_busy)
  );

  // C1B CHAIN TABLES
  logic           window_valid;
  logic [1:0]     window_ready_by_hold;
  logic           window_first;
  logic           window_last;
  logic [5:0]     window_bytes;
  logic           window_error;
  logic [7:0]     window_stamp;
  logic [511:0]   window_data;
  offset_decode_t window_decode [WINDOW_BYTES];
  logic [31:0]    window_end_hit;
  logic [4:0]     window_hop_position [LANES][WINDOW_BYTES];
  logic           window_hop_live [LANES][WINDOW_BYTES];
  logic           window_hop_ok [LANES - 1][WINDOW_BYTES];
  logic           tables_busy;

  chain_tables #(
    .LANES(LANES)
  ) u_tables (
    .clk                (core_clk),
    .rst_n              (pipe_reset_n),
    .scan_en            (scan_en),
    .decoded_valid      (decoded_valid),
    .decoded_ready_by_hold(decoded_ready_by_hold),
    .decoded_first      (decoded_first),
    .decoded_last       (decoded_last),
    .decoded_bytes      (decoded_bytes),
    .decoded_error      (decoded_error),
    .decoded_stamp      (decoded_stamp),
    .decoded_data       (decoded_data),
    .decoded_decode     (decoded_decode),
    .decoded_start_in   (decoded_start_in),
    .decoded_end_hit    (decoded_end_hit),
    .window_valid       (window_valid),
    .window_ready_by_hold(window_ready_by_hold),
    .window_hold        (window_hold),
    .window_first       (window_first),
    .window_last        (window_last),
    .window_bytes       (window_bytes),
    .window_error       (window_error),
    .window_stamp       (window_stamp),
    .window_data        (window_data),
    .window_decode      (window_decode),
    .window_end_hit     (window_end_hit),
    .window_hop_position(window_hop_position),
    .window_hop_live    (window_hop_live),
    .window_hop_ok      (window_hop_ok),
    .busy               (tables_busy)
  );

  // C2 TOKENIZER AND C3 TO C5 WINDOW SIDEBAND
  logic              issue_valid [LANES];
  logic [28:0]       issue_field [LANES];
  logic [1:0]        issue_wire [LANES];
  logic [7:0]        issue_state [LANES];
  logic [7:0]        issue_index0 [LANES];
  logic [7:0]        issue_index1 [LANES];
  logic [5:0]        issue_value_offset [LANES];
  logic [23:0]       issue_end [LANES];
  logic [511:0]      lookup_data;
  logic              lane_descend [LANES];
  logic [7:0]        lane_next_state [LANES];
  logic              lane_kill [LANES];
  logic              stage5_valid;
  logic              stage5_end;
  logic              stage5_malformed;
  logic [7:0]        stage5_stamp;
  logic              tokenizer_busy;
  logic              window_taken;
  logic              pass_issued;

  window_tokenizer #(
    .LANES(LANES)
  ) u_tokenizer (
    .clk               (core_clk),
    .rst_n             (pipe_reset_n),
    .scan_en           (scan_en),
    .window_valid      (window_valid),
    .window_ready_by_hold(window_ready_by_hold),
    .window_hold       (window_hold),
    .window_first      (window_first),
    .window_last       (window_last),
    .window_bytes      (window_bytes),
    .window_error      (window_error),
    .window_stamp      (window_stamp),
    .window_data       (window_data),
    .window_decode     (window_decode),
    .window_end_hit    (window_end_hit),
    .window_hop_position(window_hop_position),
    .window_hop_live   (window_hop_live),
    .window_hop_ok     (window_hop_ok),
    .issue_valid       (issue_valid),
    .issue_field       (issue_field),
    .issue_wire        (issue_wire),
    .issue_state       (issue_state),
    .issue_index0      (issue_index0),
    .issue_index1      (issue_index1),
    .issue_value_offset(issue_value_offset),
    .issue_end         (issue_end),
    .lookup_data       (lookup_data),
    .lane_descend      (lane_descend),
    .lane_next_state   (lane_next_state),
    .lane_kill         (lane_kill),
    .stage5_valid      (stage5_valid),
    .stage5_end        (stage5_end),
    .stage5_malformed  (stage5_malformed),
    .stage5_stamp      (stage5_stamp),
    .window_taken      (window_taken),
    .pass_issued       (pass_issued),
    .busy              (tokenizer_busy)
  );

  // TABLE ACCESS FROM CONFIGURATION
  logic        table_select;
  logic        table_write;
  logic        table_read;
  logic        table_way;
  logic [7:0]  table_index;
  logic [63:0] table_write_data;
  logic [63:0] table_read_data [LANES];

  // DESCENT PREDICTION
  logic        lane_may_descend [LANES];
  logic        tag_valid [DESCEND_TAGS];
  logic [7:0]  tag_state [DESCEND_TAGS];
  logic [28:0] tag_field [DESCEND_TAGS];
  logic        tag_overflow;

  descend_tags u_descend_tags (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .table_select    (table_select),
    .table_write     (table_write),
    .table_way       (table_way),
    .table_index     (table_index),
    .table_write_data(table_write_data),
    .tag_valid       (tag_valid),
    .tag_state       (tag_state),
    .tag_field       (tag_field),
    .tag_overflow    (tag_overflow)
  );

  always_comb begin
    window_hold = 1'b0;
    for (int lane_index = 0; lane_index < LANES; lane_index++) begin
      window_hold = window_hold | lane_may_descend[lane_index];
    end
  end

  // C3 TO C5 LANES
  logic        extract_valid [LANES];
  logic [2:0]  extract_column [LANES];
  logic        value_valid [LANES];
  logic [2:0]  value_column [LANES];
  logic [63:0] value_data [LANES];
  logic        lane_busy [LANES];

  for (genvar lane_index = 0; lane_index < LANES; lane_index++) begin : g_lane
    lane u_lane (
      .clk               (core_clk),
      .rst_n             (pipe_reset_n),
      .scan_en           (scan_en),
      .issue_valid       (issue_valid[lane_index]),
      .issue_field       (issue_field[lane_index]),
      .issue_wire        (issue_wire[lane_index]),
      .issue_state       (issue_state[lane_index]),
      .issue_index0      (issue_index0[lane_index]),
      .issue_index1      (issue_index1[lane_index]),
      .issue_value_offset(issue_value_offset[lane_index]),
      .issue_end         (issue_end[lane_index]),
      .lookup_data       (lookup_data),
      .descend           (lane_descend[lane_index]),
      .may_descend       (lane_may_descend[lane_index]),
      .tag_valid         (tag_valid),
      .tag_state         (tag_state),
      .tag_field         (tag_field),
      .tag_overflow      (tag_overflow),
      .next_state        (lane_next_state[lane_index]),
      .kill              (lane_kill[lane_index]),
      .table_select      (table_select),
      .table_write       (table_write),
      .table_read        (table_read),
      .table_way         (table_way),
      .table_index       (table_index),
      .table_write_data  (table_write_data),
      .table_read_data   (table_read_data[lane_index]),
      .extract_valid     (extract_valid[lane_index]),
      .extract_column    (extract_column[lane_index]),
      .value_valid       (value_valid[lane_index]),
      .value_column      (value_column[lane_index]),
      .value_data        (value_data[lane_index]),
      .busy              (lane_busy[lane_index])
    );
  end

  // CONFIGURATION REGISTERS
  logic [6:0]  column_enable;
  logic [15:0] slot_enable;
  logic [1:0]  slot_operation [SLOTS];
  logic        slot_signed [SLOTS];
  logic [2:0]  slot_column [SLOTS];
  logic [63:0] slot_constant [SLOTS];
  logic [11:0] route;

  // C5 PREDICATES
  logic record_pass;

  predicate_unit #(
    .LANES(LANES)
  ) u_predicate (
    .clk             (core_clk),
    .rst_n           (pipe_reset_n),
    .scan_en         (scan_en),
    .extract_valid   (extract_valid),
    .extract_column  (extract_column),
    .value_valid     (value_valid),
    .value_column    (value_column),
    .value_data      (value_data),
    .stage5_valid    (stage5_valid),
    .stage5_end      (stage5_end),
    .slot_enable     (slot_enable),
    .slot_operation  (slot_operation),
    .slot_signed     (slot_signed),
    .slot_column     (slot_column),
    .slot_constant   (slot_constant),
    .record_pass     (record_pass)
  );

  // C5 COLUMN WRITER
  logic              bank_write [BANKS];
  logic [6:0]        bank_write_address [BANKS];
  logic [63:0]       bank_write_data [BANKS];
  logic [7:0]        write_pointer_gray;
  logic [7:0]        read_pointer_gray_core;
  logic              room_low;
  logic              writer_busy;
  logic              response_valid;
  logic              response_ready;
  logic [7:0]        response_opcode;
  logic [15:0]       response_address;
  logic [63:0]       response_data;
  logic              event_committed;
  logic              event_discarded;
  logic              event_malformed;
  logic              latency_valid;
  logic [7:0]        latency_cycles;

  column_writer #(
    .LANES(LANES)
  ) u_writer (
    .clk               (core_clk),
    .rst_n             (pipe_reset_n),
    .value_valid       (value_valid),
    .value_column      (value_column),
    .value_data        (value_data),
    .stage5_valid      (stage5_valid),
    .stage5_end        (stage5_end),
    .stage5_malformed  (stage5_malformed),
    .stage5_stamp      (stage5_stamp),
    .stamp_now         (stamp_now),
    .record_pass       (record_pass),
    .column_enable     (column_enable),
    .route             (route),
    .response_valid    (response_valid),
    .response_ready    (response_ready),
    .response_opcode   (response_opcode),
    .response_address  (response_address),
    .response_data     (response_data),
    .bank_write        (bank_write),
    .bank_write_address(bank_write_address),
    .bank_write_data   (bank_write_data),
    .write_pointer_gray(write_pointer_gray),
    .read_pointer_gray (read_pointer_gray_core),
    .room_low          (room_low),
    .event_committed   (event_committed),
    .event_discarded   (event_discarded),
    .event_malformed   (event_malformed),
    .latency_valid     (latency_valid),
    .latency_cycles    (latency_cycles),
    .busy              (writer_busy)
  );

  // STAGING BANKS
  logic        bank_read [BANKS];
  logic [6:0]  bank_read_address [BANKS];
  logic [63:0] bank_read_data [BANKS];

  for (genvar bank_index = 0; bank_index < BANKS; bank_index++) begin : g_bank
    staging_bank u_bank (
      .write_clk    (core_clk),
      .write_enable (bank_write[bank_index]),
      .write_address(bank_write_address[bank_index]),
      .write_data   (bank_write_data[bank_index]),
      .read_clk     (fabric_clk),
      .read_enable  (bank_read[bank_index]),
      .read_address (bank_read_address[bank_index]),
      .read_data    (bank_read_data[bank_index])
    );
  end

  // POINTER CROSSINGS
  logic [7:0] write_pointer_gray_fabric;
  logic [7:0] read_pointer_gray;
  logic       framer_clean;
  logic       framer_clean_core;

  sync_cell #(
    .WIDTH(8)
  ) u_write_pointer_sync (
    .clk  (fabric_clk),
    .rst_n(fabric_reset_n),
    .d    (write_pointer_gray),
    .q    (write_pointer_gray_fabric)
  );

  sync_cell #(
    .WIDTH(8)
  ) u_read_pointer_sync (
    .clk  (core_clk),
    .rst_n(pipe_reset_n),
    .d    (read_pointer_gray),
    .q    (read_pointer_gray_core)
  );

  sync_cell #(
    .WIDTH(1)
  ) u_framer_clean_sync (
    .clk  (core_clk),
    .rst_n(pipe_reset_n),
    .d    (framer_clean),
    .q    (framer_clean_core)
  );

  // OUTPUT FRAMER
  output_framer #(
    .NOC_CREDITS(NOC_CREDITS)
  ) u_framer (
    .clk               (fabric_clk),
    .rst_n             (fabric_reset_n),
    .core_reset_n      (core_in_fabric_n),
    .scan_en           (scan_en),
    .write_pointer_gray(write_pointer_gray_fabric),
    .read_pointer_gray (read_pointer_gray),
    .clean             (framer_clean),
    .bank_read         (bank_read),
    .bank_read_address (bank_read_address),
    .bank_read_data    (bank_read_data),
    .noc_flit_valid    (noc_flit_valid),
    .noc_flit_kind     (noc_flit_kind),
    .noc_flit_data     (noc_flit_data),
    .noc_credit        (noc_credit)
  );

  // CONFIGURATION
  logic walk_busy;

  config_unit #(
    .LANES(LANES)
  ) u_config (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .config_valid    (config_valid),
    .config_ready    (config_ready),
    .config_data     (config_data),
    .config_last     (config_last),
    .busy            (config_busy),
    .walk_busy       (walk_busy),
    .table_select    (table_select),
    .table_write     (table_write),
    .table_read      (table_read),
    .table_way       (table_way),
    .table_index     (table_index),
    .table_write_data(table_write_data),
    .table_read_data (table_read_data[0]),
    .column_enable   (column_enable),
    .slot_enable     (slot_enable),
    .slot_operation  (slot_operation),
    .slot_signed     (slot_signed),
    .slot_column     (slot_column),
    .slot_constant   (slot_constant),
    .route           (route),
    .response_valid  (response_valid),
    .response_ready  (response_ready),
    .response_opcode (response_opcode),
    .response_address(response_address),
    .response_data   (response_data),
    .event_committed (event_committed),
    .event_discarded (event_discarded),
    .event_malformed (event_malformed),
    .event_window    (window_taken),
    .event_pass      (pass_issued),
    .latency_valid   (latency_valid),
    .latency_cycles  (latency_cycles)
  );

  // INPUT HOLD AND IDLE
  logic lanes_busy;

  always_comb begin
    lanes_busy = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      lanes_busy = lanes_busy | lane_busy[i];
    end
  end

  assign pipeline_idle = ~decoder_busy & ~tables_busy & ~tokenizer_busy & ~lanes_busy & ~writer_busy;
  assign input_hold = walk_busy | room_low | ~framer_clean_core;

endmodule
