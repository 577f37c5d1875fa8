// Configuration commands, register file, table clear walk and event counters.
module config_unit
  import projector_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         config_valid,
  output logic         config_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] config_data,    // bytes 1 and 7:4 are not part of a command
  input  logic         config_last,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         busy,
  output logic         walk_busy,
  output logic         table_select,
  output logic         table_write,
  output logic         table_read,
  output logic         table_way,
  output logic [7:0]   table_index,
  output logic [63:0]  table_write_data,
  input  logic [63:0]  table_read_data,
  output logic [6:0]   column_enable,
  output logic [15:0]  slot_enable,
  output logic [1:0]   slot_operation [SLOTS],
  output logic         slot_signed [SLOTS],
  output logic [2:0]   slot_column [SLOTS],
  output logic [63:0]  slot_constant [SLOTS],
  output logic [11:0]  route,
  output logic         response_valid,
  input  logic         response_ready,
  output logic [7:0]   response_opcode,
  output logic [15:0]  response_address,
  output logic [63:0]  response_data,
  input  logic         event_committed,
  input  logic         event_discarded,
  input  logic         event_malformed,
  input  logic         event_window,
  input  logic         event_pass,
  input  logic         latency_valid,
  input  logic [7:0]   latency_cycles
);

  localparam logic [63:0] ID_VALUE = 64'h50524F4A00010000 | 64'(LANES);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_EXECUTE,
    STATE_ACCESS,                       // table bus driven
    STATE_CAPTURE,                      // table read data valid
    STATE_RESPOND
  } command_state_t;

  // TABLE CLEAR WALK
  logic [9:0] walk_index;
  logic       walk_issue;

  assign walk_issue = ~walk_index[9];

  // Hold walk_busy one cycle past the last issue, until that write has left the table bus.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_index <= '0;
      walk_busy <= 1'b1;
    end else begin
      if (walk_issue) begin
        walk_index <= walk_index + 10'd1;
      end
      walk_busy <= walk_issue;
    end
  end

  // COMMAND REGISTERS
  command_state_t state;
  logic [7:0]     command_opcode;
  logic [15:0]    command_address;
  logic [63:0]    command_data;
  logic           take;

  assign config_ready = (state == STATE_IDLE) & ~walk_busy;
  assign take = config_valid & config_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_opcode <= '0;
      command_address <= '0;
      command_data <= '0;
    end else if (take) begin
      command_opcode <= config_data[7:0];
      command_address <= config_data[31:16];
      command_data <= config_data[127:64];
    end
  end

  // COMMAND DECODE
  logic execute;
  logic register_write;
  (* keep *)
  logic register_read;                  // kept for a gate edit of PRED_CONTROL
  logic table_command;
  logic table_command_read;

  assign execute = state == STATE_EXECUTE;
  assign register_write = execute & (command_opcode == OPCODE_REG_WRITE);
  assign register_read = execute & (command_opcode == OPCODE_REG_READ);
  assign table_command = (command_opcode == OPCODE_TABLE_WRITE) | (command_opcode == OPCODE_TABLE_READ);
  assign table_command_read = command_opcode == OPCODE_TABLE_READ;

  // COMMAND SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (take) begin
            state <= STATE_EXECUTE;
          end
        end
        STATE_EXECUTE: begin
          if (register_read) begin
            state <= STATE_RESPOND;
          end else if (table_command) begin
            state <= STATE_ACCESS;
          end else begin
            state <= STATE_IDLE;
          end
        end
        STATE_ACCESS: begin
          if (table_command_read) begin
            state <= STATE_CAPTURE;
          end else begin
            state <= STATE_IDLE;
          end
        end
        STATE_CAPTURE: begin
          state <= STATE_RESPOND;
        end
        STATE_RESPOND: begin
          if (response_ready) begin
            state <= STATE_IDLE;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  assign busy = state != STATE_IDLE;

  // TABLE BUS
  logic bus_command;
  logic bus_load;

  assign bus_command = execute & table_command;
  assign bus_load = walk_issue | bus_command;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_select <= 1'b0;
      table_write <= 1'b0;
      table_read <= 1'b0;
    end else begin
      table_select <= bus_load | ((state == STATE_ACCESS) & table_command_read);
      table_write <= walk_issue | (bus_command & ~table_command_read);
      table_read <= bus_command & table_command_read;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_way <= 1'b0;
      table_index <= '0;
      table_write_data <= '0;
    end else if (bus_load) begin
      table_way <= walk_issue ? walk_index[8] : command_address[8];
      table_index <= walk_issue ? walk_index[7:0] : command_address[7:0];
      table_write_data <= walk_issue ? 64'd0 : command_data;
    end
  end

  // CONTROL REGISTERS
  // The select and write strobe of PRED_CONTROL are kept as nets of the flat
  // netlist, so that its reserved bits can be added by a gate edit.
  (* keep *)
  logic pred_control_select;
  (* keep *)
  logic pred_control_write;

  assign pred_control_select = command_address == REG_PRED_CONTROL;
  assign pred_control_write = register_write & pred_control_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_enable <= '0;
      slot_enable <= '0;
      route <= '0;
    end else begin
      if (register_write && (command_address == REG_COLUMN_ENABLE)) begin
        column_enable <= command_data[6:0];
      end
      if (pred_control_write) begin
        slot_enable <= command_data[15:0];
      end
      if (register_write && (command_address == REG_ROUTE)) begin
        route <= command_data[11:0];
      end
    end
  end

  // SLOT REGISTERS
  logic slot_reset_open;

  // Open every slot gate during reset, since the slot flops behind them reset synchronously and need an edge.
  assign slot_reset_open = ~rst_n;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic control_write;
    logic constant_write;
    logic control_clock;
    logic constant_clock;
    logic [1:0]  operation;
    logic        signedness;
    logic [2:0]  column;
    logic [63:0] constant;

    assign control_write = register_write & (command_address == REG_SLOT_CONTROL + 16'(slot));
    assign constant_write = register_write & (command_address == REG_SLOT_CONSTANT + 16'(slot));

    clock_gate u_control_gate (
      .clk        (clk),
      .enable     (control_write | slot_reset_open),
      .test_enable(scan_en),
      .gated_clk  (control_clock)
    );

    clock_gate u_constant_gate (
      .clk        (clk),
      .enable     (constant_write | slot_reset_open),
      .test_enable(scan_en),
      .gated_clk  (constant_clock)
    );

    always_ff @(posedge control_clock) begin
      if (!rst_n) begin
        operation <= '0;
        signedness <= 1'b0;
        column <= '0;
      end else begin
        operation <= command_data[1:0];
        signedness <= command_data[2];
        column <= command_data[6:4];
      end
    end

    always_ff @(posedge constant_clock) begin
      if (!rst_n) begin
        constant <= '0;
      end else begin
        constant <= command_data;
      end
    end

    assign slot_operation[slot] = operation;
    assign slot_signed[slot] = signedness;
    assign slot_column[slot] = column;
    assign slot_constant[slot] = constant;
  end

  // EVENT COUNTERS
  logic [31:0] committed_count;
  logic [31:0] discarded_count;
  logic [31:0] malformed_count;
  logic [31:0] window_count;
  logic [31:0] pass_count;

  // The events arrive late in their cycle (the commit decision, the replay), so
  // they are registered before they enable the counters. A counter is read
  // only once the pipeline has emptied, which takes more than that cycle.
  logic committed_seen;
  logic discarded_seen;
  logic malformed_seen;
  logic window_seen;
  logic pass_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      committed_seen <= 1'b0;
      discarded_seen <= 1'b0;
      malformed_seen <= 1'b0;
      window_seen <= 1'b0;
      pass_seen <= 1'b0;
    end else begin
      committed_seen <= event_committed;
      discarded_seen <= event_discarded;
      malformed_seen <= event_malformed;
      window_seen <= event_window;
      pass_seen <= event_pass;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      committed_count <= '0;
      discarded_count <= '0;
      malformed_count <= '0;
      window_count <= '0;
      pass_count <= '0;
    end else begin
      if (committed_seen) begin
        committed_count <= committed_count + 32'd1;
      end
      if (discarded_seen) begin
        discarded_count <= discarded_count + 32'd1;
      end
      if (malformed_seen) begin
        malformed_count <= malformed_count + 32'd1;
      end
      if (window_seen) begin
        window_count <= window_count + 32'd1;
      end
      if (pass_seen) begin
        pass_count <= pass_count + 32'd1;
      end
    end
  end

  // LATENCY MAXIMUM
  logic [7:0] latency_max;
  logic       latency_clear;

  assign latency_clear = register_read & (command_address == REG_LATENCY_MAX);

  // A sample that arrives with the clearing read starts the next maximum rather than being lost.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      latency_max <= '0;
    end else if (latency_clear) begin
      latency_max <= latency_valid ? latency_cycles : 8'd0;
    end else if (latency_valid && (latency_cycles > latency_max)) begin
      latency_max <= latency_cycles;
    end
  end

  // REGISTER READ
  logic [63:0] read_value;
  logic [3:0]  read_slot;

  assign read_slot = command_address[3:0];

  always_comb begin
    read_value = '0;
    case (command_address)
      REG_ID: read_value = ID_VALUE;
      REG_COLUMN_ENABLE: read_value = {57'd0, column_enable};
      REG_PRED_CONTROL: read_value = {48'd0, slot_enable};
      REG_ROUTE: read_value = {52'd0, route};
      REG_COMMITTED: read_value = {32'd0, committed_count};
      REG_DISCARDED: read_value = {32'd0, discarded_count};
      REG_MALFORMED: read_value = {32'd0, malformed_count};
      REG_WINDOWS: read_value = {32'd0, window_count};
      REG_PASSES: read_value = {32'd0, pass_count};
      REG_LATENCY_MAX: read_value = {56'd0, latency_max};
      default: begin
        if (command_address[15:4] == REG_SLOT_CONTROL[15:4]) begin
          read_value = {57'd0, slot_column[read_slot], 1'b0, slot_signed[read_slot], slot_operation[read_slot]};
        end else if (command_address[15:4] == REG_SLOT_CONSTANT[15:4]) begin
          read_value = slot_constant[read_slot];
        end
      end
    endcase
  end

  // RESPONSE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_data <= '0;
    end else if (register_read) begin
      response_data <= read_value;
    end else if (state == STATE_CAPTURE) begin
      response_data <= table_read_data;
    end
  end

  assign response_valid = state == STATE_RESPOND;
  assign response_opcode = command_opcode;
  assign response_address = command_address;

  // CHECKS
  // take loads flops that a fabric reset does not clear, so it must hold from the falling edge of the clock to the
  // next rising edge. The value at the falling edge is kept for this check alone.
  logic take_at_fall;
  logic running_at_fall;

  always_ff @(negedge clk) begin
    take_at_fall <= take;
    running_at_fall <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (rst_n && running_at_fall) begin
      assert (take == take_at_fall) else $error("take changed between core_clk edges");
    end
  end

endmodule
