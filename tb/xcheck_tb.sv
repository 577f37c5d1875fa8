// Four-state check that no control output is unknown once the resets have acted.
`timescale 1ns / 1ps

module xcheck_tb;

  localparam real CORE_HALF_NS = 0.588;
  localparam real FABRIC_HALF_NS = 0.5;
  localparam int RESET_CYCLES = 16;
  localparam int READY_LIMIT = 3000;    // core cycles from reset release to s_axis_tready
  localparam int FLIT_LIMIT = 2000;     // fabric cycles for the five flits
  localparam int QUIET_CYCLES = 200;
  localparam int EXPECTED_FLITS = 5;    // record batch head and tail, response head, body and tail

  // PORTS
  logic         core_clk = 1'b0;
  logic         fabric_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         fabric_rst_n = 1'b1;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [255:0] s_axis_tdata = '0;
  logic [31:0]  s_axis_tkeep = '0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tuser = 1'b0;
  logic         noc_flit_valid;
  logic [1:0]   noc_flit_kind;
  logic [255:0] noc_flit_data;
  logic         noc_credit = 1'b0;
  logic [7:0]   scan_out;

  projector dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .noc_flit_valid(noc_flit_valid),
    .noc_flit_kind (noc_flit_kind),
    .noc_flit_data (noc_flit_data),
    .noc_credit    (noc_credit),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  always #(CORE_HALF_NS) core_clk = ~core_clk;

  initial begin
    #0.3;
    forever #(FABRIC_HALF_NS) fabric_clk = ~fabric_clk;
  end

  // CHECKS AT EVERY EDGE
  // Each clock's check starts on its second edge with the reset low, when the synchronous resets have been taken.
  logic reset_applied = 1'b0;
  int   core_edges = 0;
  int   fabric_edges = 0;
  int   core_reset_edges = 0;
  int   fabric_reset_edges = 0;
  int   flits = 0;
  string phase = "reset";

  task automatic fail(input string message);
    $display("XCHECK FAIL %s (at %0.3f ns, %s)", message, $realtime, phase);
    $finish;
  endtask

  always @(posedge core_clk) begin
    if (reset_applied && !core_rst_n) begin
      core_reset_edges++;
    end
    if (core_reset_edges >= 2) begin
      core_edges++;
      if ($isunknown(s_axis_tready)) begin
        fail($sformatf("s_axis_tready is %b at a core_clk edge", s_axis_tready));
      end
      if ($isunknown(scan_out[6:0])) begin
        fail($sformatf("scan_out[6:0] is %b at a core_clk edge", scan_out[6:0]));
      end
    end
  end

  always @(posedge fabric_clk) begin
    if (reset_applied && !fabric_rst_n) begin
      fabric_reset_edges++;
    end
    if (fabric_reset_edges >= 2) begin
      fabric_edges++;
      if ($isunknown(noc_flit_valid)) begin
        fail($sformatf("noc_flit_valid is %b at a fabric_clk edge", noc_flit_valid));
      end
      if ($isunknown(noc_flit_kind)) begin
        fail($sformatf("noc_flit_kind is %b at a fabric_clk edge", noc_flit_kind));
      end
      if ($isunknown(scan_out[7])) begin
        fail($sformatf("scan_out[7] is %b at a fabric_clk edge", scan_out[7]));
      end
    end
  end

  // ROUTER
  // Every flit is answered by a credit two cycles later, so the counter never runs dry.
  logic [1:0] credit_delay = '0;

  always @(posedge fabric_clk) begin
    if (fabric_reset_edges >= 2 && noc_flit_valid === 1'b1) begin
      flits++;
    end
    credit_delay <= {credit_delay[0], noc_flit_valid === 1'b1};
    noc_credit <= credit_delay[1];
  end

  // STIMULUS
  task automatic send_beat(input logic [255:0] data, input logic [31:0] keep, input logic user);
    int waited;
    @(negedge core_clk);
    s_axis_tvalid = 1'b1;
    s_axis_tdata = data;
    s_axis_tkeep = keep;
    s_axis_tlast = 1'b1;
    s_axis_tuser = user;
    waited = 0;
    @(posedge core_clk);
    while (s_axis_tready !== 1'b1) begin
      waited++;
      if (waited > READY_LIMIT) begin
        fail("beat not accepted");
      end
      @(posedge core_clk);
    end
    @(negedge core_clk);
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tuser = 1'b0;
  endtask

  initial begin
    logic [255:0] record;
    logic [255:0] command;
    int waited;

    // Every flop starts unknown, and both resets are applied together, clear of the clock edges.
    #3.1;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    reset_applied = 1'b1;
    repeat (RESET_CYCLES) @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;

    // The table clear walk and the framer's clear flag hold s_axis_tready low.
    phase = "clear walk";
    waited = 0;
    while (s_axis_tready !== 1'b1) begin
      @(posedge core_clk);
      waited++;
      if (waited > READY_LIMIT) begin
        fail("s_axis_tready did not rise after the resets");
      end
    end

    // Field 1 as the varint 150, then field 2 as a fixed32.
    phase = "record";
    record = '0;
    record[63:0] = 64'h0403_0201_1501_9608;
    send_beat(record, 32'h0000_00FF, 1'b0);

    // Register read of ID.
    phase = "configuration read";
    command = '0;
    command[7:0] = 8'd2;
    command[31:16] = 16'h0000;
    send_beat(command, 32'hFFFF_FFFF, 1'b1);

    phase = "output";
    waited = 0;
    while (flits < EXPECTED_FLITS) begin
      @(posedge fabric_clk);
      waited++;
      if (waited > FLIT_LIMIT) begin
        fail($sformatf("%0d flits seen, %0d expected", flits, EXPECTED_FLITS));
      end
    end
    repeat (QUIET_CYCLES) @(posedge fabric_clk);

    $display("XCHECK PASS %0d core_clk and %0d fabric_clk edges checked, %0d flits sent", core_edges, fabric_edges, flits);
    $finish;
  end

endmodule
