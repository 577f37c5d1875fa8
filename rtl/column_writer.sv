// Column writer: stages each record's values and descriptor in one row and commits or discards it.
module column_writer
  import projector_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        value_valid [LANES],
  input  logic [2:0]  value_column [LANES],
  input  logic [63:0] value_data [LANES],
  input  logic        stage5_valid,
  input  logic        stage5_end,
  input  logic        stage5_malformed,
  input  logic [7:0]  stage5_stamp,
  input  logic [7:0]  stamp_now,
  input  logic        record_pass,
  input  logic [6:0]  column_enable,
  input  logic [11:0] route,
  input  logic        response_valid,
  output logic        response_ready,
  input  logic [7:0]  response_opcode,
  input  logic [15:0] response_address,
  input  logic [63:0] response_data,
  output logic        bank_write [BANKS],
  output logic [6:0]  bank_write_address [BANKS],
  output logic [63:0] bank_write_data [BANKS],
  output logic [7:0]  write_pointer_gray,
  input  logic [7:0]  read_pointer_gray,
  output logic        room_low,
  output logic        event_committed,
  output logic        event_discarded,
  output logic        event_malformed,
  output logic        latency_valid,
  output logic [7:0]  latency_cycles,
  output logic        busy
);

  // ROW STATE
  logic [7:0] write_pointer;      // committed rows, 7-bit index and wrap
  logic [6:0] presence_seen;      // columns staged so far for the open record
  logic       record_open;        // values seen since the last record end
  logic [6:0] row;

  assign row = write_pointer[6:0];

  // LANE SELECTION
  logic [7:0] column_staged;
  logic       lane_staged [LANES];
  logic       lane_wins [LANES];
  logic [2:0] lane_bank [LANES];

  // Column 7 is the discard column and is never staged.
  assign column_staged = {1'b0, column_enable};

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_staged[lane] = stage5_valid & value_valid[lane] & column_staged[value_column[lane]];
      lane_bank[lane] = value_column[lane] + row[2:0];
    end

    for (int lane = 0; lane < LANES; lane++) begin
      lane_wins[lane] = lane_staged[lane];
      for (int later = 0; later < LANES; later++) begin
        if (later > lane && lane_staged[later] && value_column[later] == value_column[lane]) begin
          lane_wins[lane] = 1'b0;
        end
      end
    end
  end

  // RECORD END AND RESPONSE
  logic record_end;
  logic record_commit;
  logic response_take;
  logic descriptor_write;
  logic commit;

  assign record_end = stage5_valid & stage5_end;
  assign record_commit = record_end & (stage5_malformed | record_pass);
  // The configuration unit is not reset with the pipeline, so a response is refused here while rst_n is low.
  assign response_take = response_valid & ~record_open & ~stage5_valid & rst_n;
  assign descriptor_write = record_end | response_take;
  assign commit = record_commit | response_take;

  // DESCRIPTOR
  logic [6:0]  presence_now;
  logic [6:0]  record_presence;
  descriptor_t descriptor;

  always_comb begin
    presence_now = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int column = 0; column < COLUMNS; column++) begin
        if (lane_staged[lane] && value_column[lane] == 3'(column)) begin
          presence_now[column] = 1'b1;
        end
      end
    end
  end

  assign record_presence = presence_seen | presence_now;

  always_comb begin
    descriptor = '0;
    descriptor.destination = route[5:0];
    descriptor.source = route[11:6];
    if (response_take) begin
      descriptor.response = 1'b1;
      descriptor.opcode = response_opcode;
      descriptor.address = response_address;
    end else begin
      descriptor.presence = record_presence;
      descriptor.mask = column_enable;
      descriptor.malformed = stage5_malformed;
    end
  end

  // BANK CROSSBAR
  // Every source of a bank write has its own select, so the data below is a plain AND-OR
  // and two selects on one bank would merge data. The assertion checks these selects.
  logic [2:0]       descriptor_bank;
  logic [LANES-1:0] lane_select [BANKS];
  logic             descriptor_select [BANKS];
  logic             response_select [BANKS];

  assign descriptor_bank = row[2:0] + 3'd7;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_select[bank][lane] = lane_wins[lane] & (lane_bank[lane] == 3'(bank));
      end
      descriptor_select[bank] = descriptor_write & (descriptor_bank == 3'(bank));
      response_select[bank] = response_take & (row[2:0] == 3'(bank));
    end
  end

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_write[bank] = (|lane_select[bank]) | descriptor_select[bank] | response_select[bank];
      bank_write_address[bank] = row;
      bank_write_data[bank] = ({64{descriptor_select[bank]}} & descriptor) | ({64{response_select[bank]}} & response_data);
      for (int lane = 0; lane < LANES; lane++) begin
        bank_write_data[bank] = bank_write_data[bank] | ({64{lane_select[bank][lane]}} & value_data[lane]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        assert ($countones({lane_select[bank], descriptor_select[bank], response_select[bank]}) <= 1);
      end
    end
  end

  // COMMIT AND ROW POINTER
  // The increment is formed from the register alone, so the late commit
  // decision only selects it.
  logic [7:0] write_pointer_next;

  assign write_pointer_next = write_pointer + 8'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      write_pointer_gray <= '0;
      presence_seen <= '0;
      record_open <= 1'b0;
    end else begin
      write_pointer <= commit ? write_pointer_next : write_pointer;
      write_pointer_gray <= write_pointer ^ (write_pointer >> 1);
      if (record_end) begin
        presence_seen <= '0;
        record_open <= 1'b0;
      end else if (stage5_valid) begin
        presence_seen <= record_presence;
        record_open <= 1'b1;
      end
    end
  end

  // ROOM
  logic [7:0] read_pointer;
  logic [7:0] rows_in_use;

  always_comb begin
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      read_pointer[bit_index] = ^(read_pointer_gray >> bit_index);
    end
  end

  assign rows_in_use = write_pointer - read_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room_low <= 1'b0;
    end else begin
      room_low <= rows_in_use >= 8'(ROW_ROOM);
    end
  end

  // EVENTS AND STATUS
  logic any_value;

  always_comb begin
    any_value = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      any_value = any_value | lane_wins[lane];
    end
  end

  assign response_ready = response_take;
  assign event_committed = record_commit;
  assign event_discarded = record_end & ~record_commit;
  assign event_malformed = record_end & stage5_malformed;
  assign latency_valid = any_value;
  assign latency_cycles = stamp_now - stage5_stamp;
  assign busy = record_open | stage5_valid | response_take;

endmodule
