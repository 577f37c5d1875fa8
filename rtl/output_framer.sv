// Output framer: gathers committed rows into batches and sends each batch as a head, body and tail packet.
module output_framer
  import projector_pkg::*;
#(
  parameter int NOC_CREDITS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_reset_n,
  input  logic         scan_en,
  input  logic [7:0]   write_pointer_gray,
  output logic [7:0]   read_pointer_gray,
  output logic         clean,
  output logic         bank_read [BANKS],
  output logic [6:0]   bank_read_address [BANKS],
  input  logic [63:0]  bank_read_data [BANKS],
  output logic         noc_flit_valid,
  output logic [1:0]   noc_flit_kind,
  output logic [255:0] noc_flit_data,
  input  logic         noc_credit
);

  localparam int ORDER_SLOTS = 16;
  localparam int FETCH_DEPTH = 4;
  localparam int CREDIT_WIDTH = $clog2(NOC_CREDITS + 1);

  typedef enum logic [1:0] {
    PACKET_IDLE,
    PACKET_BODY,
    PACKET_TAIL
  } packet_state_t;

  function automatic logic [7:0] gray_to_binary(input logic [7:0] gray);
    logic [7:0] binary;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      binary[bit_index] = ^(gray >> bit_index);
    end
    return binary;
  endfunction

  // CORE RESET AND CLEAN
  // core_reset_n falls asynchronously, so the framer acts on it only through a synchronizer of its own clock.
  logic          core_down;
  logic          flush;
  packet_state_t packet_state;

  sync_cell #(
    .WIDTH(1)
  ) u_core_down_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (~core_reset_n),
    .q    (core_down)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clean <= 1'b1;
    end else begin
      if (core_down) begin
        clean <= 1'b0;
      end else if (!clean && packet_state == PACKET_IDLE) begin
        clean <= 1'b1;
      end
    end
  end

  assign flush = core_down | ~clean;

  // WRITE POINTER
  logic [7:0] write_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= gray_to_binary(write_pointer_gray);
    end
  end

  // DESCRIPTOR FETCH
  // Row r's descriptor sits in entry r mod 4 and bank (r + 7) mod 8, so each entry is fed by two banks.
  logic [7:0]  fetch_row;                        // row at the head of the ring
  logic        fetch_requested [FETCH_DEPTH];
  logic        fetch_arrived [FETCH_DEPTH];
  logic [51:0] fetch_descriptor [FETCH_DEPTH];     // descriptor without its reserved bits
  logic        fetch_return [BANKS];
  logic [7:0]  rows_waiting;
  logic        fetch_want [BANKS];
  logic [6:0]  fetch_address [BANKS];
  logic        fetch_issue [BANKS];

  assign rows_waiting = flush ? '0 : write_pointer - fetch_row;

  always_comb begin
    logic [6:0] row_ahead;
    logic [2:0] bank_ahead;
    for (int bank = 0; bank < BANKS; bank++) begin
      fetch_want[bank] = 1'b0;
      fetch_address[bank] = '0;
    end
    for (int ahead = 0; ahead < FETCH_DEPTH; ahead++) begin
      row_ahead = fetch_row[6:0] + 7'(ahead);
      bank_ahead = row_ahead[2:0] + 3'd7;
      if (rows_waiting > 8'(ahead) && !fetch_requested[row_ahead[1:0]]) begin
        fetch_want[bank_ahead] = 1'b1;
        fetch_address[bank_ahead] = row_ahead;
      end
    end
  end

  // GATHER BATCH
  logic [5:0]  gather_count;
  logic        gather_closed;
  logic        gather_response;
  logic        gather_malformed;                 // last row gathered was malformed
  logic [6:0]  gather_mask;
  logic [11:0] gather_route;
  logic [15:0] gather_address;
  logic [7:0]  gather_opcode;
  logic [6:0]  gather_base;
  logic [31:0] gather_presence [COLUMNS];
  logic [5:0]  gather_idle;                      // cycles with no row waiting
  logic        gather_values [COLUMNS];

  // Up to two rows join per cycle, the ring head and the row behind it.
  /* verilator lint_off UNUSEDSIGNAL */
  descriptor_t first;                            // reserved bits unused
  descriptor_t second;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]  first_entry;
  logic [1:0]  second_entry;
  logic        first_ready;
  logic        second_ready;
  logic        first_fits;
  logic        second_fits;
  logic        gather_empty;
  logic        absorb;
  logic        absorb_second;
  logic        close_ahead;
  logic        close_after;
  logic        timeout;
  logic        hand_over;
  logic        batch_free;

  assign first_entry = fetch_row[1:0];
  assign second_entry = fetch_row[1:0] + 2'd1;
  assign first = descriptor_t'({12'h000, fetch_descriptor[first_entry]});
  assign second = descriptor_t'({12'h000, fetch_descriptor[second_entry]});
  assign first_ready = fetch_arrived[first_entry] & ~flush;
  assign second_ready = fetch_arrived[second_entry] & ~flush;
  assign gather_empty = gather_count == '0;
  assign first_fits = ~first.response & ~gather_response & (first.mask == gather_mask) & ({first.source, first.destination} == gather_route);
  assign second_fits = ~second.response & ~first.response & ~first.malformed & (second.mask == first.mask) & ({second.source, second.destination} == {first.source, first.destination}) & (gather_count < 6'(BATCH_ROWS - 1));
  assign absorb = first_ready & ~gather_closed & (gather_empty | first_fits);
  assign absorb_second = absorb & second_ready & second_fits;
  assign close_ahead = first_ready & ~gather_closed & ~gather_empty & ~first_fits;
  assign close_after = absorb_second ? (second.malformed | (gather_count == 6'(BATCH_ROWS - 2))) : (absorb & (first.response | first.malformed | (gather_count == 6'(BATCH_ROWS - 1))));
  assign timeout = ~gather_closed & ~gather_empty & (rows_waiting == '0) & (gather_idle == 6'(BATCH_TIMEOUT - 1));
  assign hand_over = gather_closed & batch_free & ~flush;

  logic [31:0] first_row;
  logic [31:0] second_row;
  logic [6:0]  first_presence;
  logic [6:0]  second_presence;

  assign first_presence = first.presence;
  assign second_presence = second.presence;

  assign first_row = 32'd1 << gather_count[4:0];
  assign second_row = absorb_second ? (32'd2 << gather_count[4:0]) : '0;

  always_comb begin
    for (int column = 0; column < COLUMNS; column++) begin
      gather_values[column] = |gather_presence[column];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush || hand_over) begin
      gather_count <= '0;
      gather_closed <= 1'b0;
      gather_response <= 1'b0;
      gather_malformed <= 1'b0;
      gather_mask <= '0;
      gather_route <= '0;
      gather_address <= '0;
      gather_opcode <= '0;
      gather_base <= '0;
      gather_idle <= '0;
      for (int column = 0; column < COLUMNS; column++) begin
        gather_presence[column] <= '0;
      end
    end else begin
      if (absorb) begin
        gather_count <= gather_count + (absorb_second ? 6'd2 : 6'd1);
        gather_malformed <= absorb_second ? second.malformed : first.malformed;
        for (int column = 0; column < COLUMNS; column++) begin
          gather_presence[column] <= (gather_presence[column] & ~(first_row | second_row)) | ({32{first_presence[column]}} & first_row) | ({32{second_presence[column]}} & second_row);
        end
        if (gather_empty) begin
          gather_response <= first.response;
          gather_mask <= first.mask;
          gather_route <= {first.source, first.destination};
          gather_address <= first.address;
          gather_opcode <= first.opcode;
          gather_base <= fetch_row[6:0];
          // A response is listed as one column 0 value, its read data.
          if (first.response) begin
            gather_presence[0][0] <= 1'b1;
          end
        end
      end

      if (close_ahead || close_after || timeout) begin
        gather_closed <= 1'b1;
      end

      if (absorb) begin
        gather_idle <= '0;
      end else if (!gather_empty && rows_waiting == '0) begin
        gather_idle <= gather_idle + 6'd1;
      end
    end
  end

  // SENDING BATCH
  logic        batch_valid;
  logic        batch_head_sent;
  logic        batch_listed;                     // every value of the batch has a slot
  logic [5:0]  batch_count;
  logic        batch_response;
  logic        batch_malformed;
  logic        batch_has_values;
  logic [6:0]  batch_mask;
  logic [11:0] batch_route;
  logic [15:0] batch_address;
  logic [7:0]  batch_opcode;
  logic [6:0]  batch_base;
  logic [31:0] batch_presence [COLUMNS];
  logic [2:0]  list_column;
  logic [31:0] list_remaining;

  logic       gather_first_valid;
  logic [2:0] gather_first;
  logic       list_next_valid;
  logic [2:0] list_next;

  assign batch_free = ~batch_valid | (batch_head_sent & batch_listed);

  always_comb begin
    gather_first_valid = 1'b0;
    gather_first = '0;
    for (int column = COLUMNS - 1; column >= 0; column--) begin
      if (gather_values[column]) begin
        gather_first_valid = 1'b1;
        gather_first = 3'(column);
      end
    end

    list_next_valid = 1'b0;
    list_next = '0;
    for (int column = COLUMNS - 1; column >= 0; column--) begin
      if (3'(column) > list_column && |batch_presence[column]) begin
        list_next_valid = 1'b1;
        list_next = 3'(column);
      end
    end
  end

  // The batch contents change only at a hand-over, so they sit behind one clock gate.
  logic batch_clk;

  clock_gate u_batch_gate (
    .clk        (clk),
    .enable     (hand_over | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (batch_clk)
  );

  always_ff @(posedge batch_clk) begin
    if (!rst_n) begin
      batch_count <= '0;
      batch_response <= 1'b0;
      batch_malformed <= 1'b0;
      batch_has_values <= 1'b0;
      batch_mask <= '0;
      batch_route <= '0;
      batch_address <= '0;
      batch_opcode <= '0;
      batch_base <= '0;
      for (int column = 0; column < COLUMNS; column++) begin
        batch_presence[column] <= '0;
      end
    end else begin
      batch_count <= gather_count;
      batch_response <= gather_response;
      batch_malformed <= gather_malformed;
      batch_has_values <= gather_first_valid;
      batch_mask <= gather_mask;
      batch_route <= gather_route;
      batch_address <= gather_address;
      batch_opcode <= gather_opcode;
      batch_base <= gather_base;
      for (int column = 0; column < COLUMNS; column++) begin
        batch_presence[column] <= gather_presence[column];
      end
    end
  end

  // VALUE LISTING
  // Each cycle takes up to four present rows of the current column, lowest first and no more than
  // the free slots, from its lower half while that has any and from its upper half after it.
  logic [4:0]  order_occupied;
  logic [4:0]  order_free;
  logic [3:0]  take_limit;
  logic        list_active;
  logic        list_upper;
  logic [15:0] list_bits;
  logic [31:0] list_taken;
  logic        take_valid [4];
  logic [4:0]  take_row [4];
  logic [2:0]  take_count;
  logic        column_done;
  logic        batch_done;
  logic [4:0]  list_index;
  logic [4:0]  send_index;
  logic        send_head;
  logic        send_body;

  assign order_occupied = list_index - send_index;
  assign order_free = 5'(ORDER_SLOTS) - order_occupied + (send_body ? 5'd4 : 5'd0);
  assign list_active = batch_valid & ~batch_listed & ~flush;
  assign list_upper = list_remaining[15:0] == '0;
  assign list_bits = !list_active ? '0 : list_upper ? list_remaining[31:16] : list_remaining[15:0];

  always_comb begin
    logic [15:0] bits;
    logic [15:0] lowest;
    logic [15:0] taken;
    for (int pick = 0; pick < 4; pick++) begin
      take_limit[pick] = order_free >= 5'(pick + 1);
    end

    bits = list_bits;
    taken = '0;
    take_count = '0;
    for (int pick = 0; pick < 4; pick++) begin
      lowest = bits & ~(bits - 16'd1);
      take_valid[pick] = (bits != '0) & take_limit[pick];
      take_row[pick] = {list_upper, 4'b0000};
      for (int row = 0; row < 16; row++) begin
        if (lowest[row]) begin
          take_row[pick] = take_row[pick] | 5'(row);
        end
      end
      if (take_valid[pick]) begin
        taken = taken | lowest;
        take_count = take_count + 3'd1;
      end
      bits = bits & ~lowest;
    end

    list_taken = list_upper ? {taken, 16'h0000} : {16'h0000, taken};
    column_done = list_active & ((list_bits & ~taken) == '0) & (list_upper | (list_remaining[31:16] == '0));
    batch_done = column_done & ~list_next_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      batch_valid <= 1'b0;
      batch_head_sent <= 1'b0;
      batch_listed <= 1'b0;
      list_column <= '0;
      list_remaining <= '0;
    end else begin
      if (send_head) begin
        batch_head_sent <= 1'b1;
      end

      if (column_done) begin
        list_column <= list_next;
        list_remaining <= batch_presence[list_next];
        batch_listed <= batch_done;
      end else if (list_active) begin
        list_remaining <= list_remaining & ~list_taken;
      end

      if (batch_free) begin
        batch_valid <= gather_closed;
        batch_head_sent <= 1'b0;
        batch_listed <= ~gather_first_valid;
        list_column <= gather_first;
        list_remaining <= gather_presence[gather_first];
      end
    end
  end

  // REORDER BUFFER
  logic        slot_allocated [ORDER_SLOTS];
  logic        slot_issued [ORDER_SLOTS];
  logic        slot_arrived [ORDER_SLOTS];
  logic        slot_last [ORDER_SLOTS];
  logic [2:0]  slot_bank [ORDER_SLOTS];
  logic [6:0]  slot_address [ORDER_SLOTS];
  logic [63:0] slot_value [ORDER_SLOTS];
  logic        slot_write [ORDER_SLOTS];
  logic        value_return [BANKS];
  logic [3:0]  value_return_slot [BANKS];
  logic        value_issue [BANKS];
  logic [3:0]  value_slot [BANKS];
  logic [ORDER_SLOTS-1:0] value_grant [BANKS];
  logic [6:0]  value_address [BANKS];
  logic [3:0]  send_slot;

  assign send_slot = send_index[3:0];

  // Oldest waiting read of each bank, counted from the slot that leaves next
  always_comb begin
    logic [ORDER_SLOTS-1:0] request;
    logic [ORDER_SLOTS-1:0] from_send;
    logic [ORDER_SLOTS-1:0] later;
    for (int slot = 0; slot < ORDER_SLOTS; slot++) begin
      from_send[slot] = 4'(slot) >= send_slot;
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int slot = 0; slot < ORDER_SLOTS; slot++) begin
        request[slot] = slot_allocated[slot] & ~slot_issued[slot] & (slot_bank[slot] == 3'(bank)) & ~flush;
      end
      later = request & from_send;
      value_grant[bank] = (later != '0) ? (later & ~(later - 1'b1)) : (request & ~(request - 1'b1));
      value_issue[bank] = |request;
      value_slot[bank] = '0;
      value_address[bank] = '0;
      for (int slot = 0; slot < ORDER_SLOTS; slot++) begin
        if (value_grant[bank][slot]) begin
          value_slot[bank] = value_slot[bank] | 4'(slot);
          value_address[bank] = value_address[bank] | slot_address[slot];
        end
      end
    end
  end

  // BANK READS
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      fetch_issue[bank] = fetch_want[bank] & ~value_issue[bank];
      bank_read[bank] = value_issue[bank] | fetch_issue[bank];
      bank_read_address[bank] = value_issue[bank] ? value_address[bank] : fetch_address[bank];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        value_return[bank] <= 1'b0;
        value_return_slot[bank] <= '0;
        fetch_return[bank] <= 1'b0;
      end
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        value_return[bank] <= value_issue[bank];
        value_return_slot[bank] <= value_slot[bank];
        fetch_return[bank] <= fetch_issue[bank];
      end
    end
  end

  // FETCH RING
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      fetch_row <= '0;
      for (int entry = 0; entry < FETCH_DEPTH; entry++) begin
        fetch_requested[entry] <= 1'b0;
        fetch_arrived[entry] <= 1'b0;
        fetch_descriptor[entry] <= '0;
      end
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (fetch_issue[bank]) begin
          fetch_requested[(bank + 1) % FETCH_DEPTH] <= 1'b1;
        end
        if (fetch_return[bank]) begin
          fetch_arrived[(bank + 1) % FETCH_DEPTH] <= 1'b1;
          fetch_descriptor[(bank + 1) % FETCH_DEPTH] <= bank_read_data[bank][51:0];
        end
      end
      if (absorb) begin
        fetch_row <= fetch_row + (absorb_second ? 8'd2 : 8'd1);
        fetch_requested[first_entry] <= 1'b0;
        fetch_arrived[first_entry] <= 1'b0;
      end
      if (absorb_second) begin
        fetch_requested[second_entry] <= 1'b0;
        fetch_arrived[second_entry] <= 1'b0;
      end
    end
  end

  // SLOT VALUES
  // Each slot's 64 value flops load only when its read returns, so they sit behind their own clock gate.
  // The bank selects are held low in reset and the gate is open, so every slot loads zero then.
  logic        slot_select [ORDER_SLOTS][BANKS];
  logic [63:0] slot_input [ORDER_SLOTS];

  always_comb begin
    for (int slot = 0; slot < ORDER_SLOTS; slot++) begin
      slot_write[slot] = 1'b0;
      slot_input[slot] = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        if (value_return[bank] && value_return_slot[bank] == 4'(slot)) begin
          slot_write[slot] = 1'b1;
        end
        slot_select[slot][bank] = rst_n & (slot_bank[slot] == 3'(bank));
        slot_input[slot] = slot_input[slot] | ({64{slot_select[slot][bank]}} & bank_read_data[bank]);
      end
    end
  end

  for (genvar slot = 0; slot < ORDER_SLOTS; slot++) begin : g_slot
    logic        slot_clk;
    logic [63:0] value;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (slot_write[slot] | ~rst_n),
      .test_enable(scan_en),
      .gated_clk  (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      value <= slot_input[slot];
    end

    assign slot_value[slot] = value;
  end

  // SLOT STATE
  logic [3:0] list_slot;

  assign list_slot = list_index[3:0];

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      list_index <= '0;
      send_index <= '0;
      for (int slot = 0; slot < ORDER_SLOTS; slot++) begin
        slot_allocated[slot] <= 1'b0;
        slot_issued[slot] <= 1'b0;
        slot_arrived[slot] <= 1'b0;
        slot_last[slot] <= 1'b0;
        slot_bank[slot] <= '0;
        slot_address[slot] <= '0;
      end
    end else begin
      for (int slot = 0; slot < ORDER_SLOTS; slot++) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          if (value_grant[bank][slot]) begin
            slot_issued[slot] <= 1'b1;
          end
        end
      end
      for (int slot = 0; slot < ORDER_SLOTS; slot++) begin
        if (slot_write[slot]) begin
          slot_arrived[slot] <= 1'b1;
        end
      end

      if (send_body) begin
        send_index <= send_index + 5'd4;
        for (int part = 0; part < 4; part++) begin
          slot_allocated[send_slot + 4'(part)] <= 1'b0;
          slot_issued[send_slot + 4'(part)] <= 1'b0;
          slot_arrived[send_slot + 4'(part)] <= 1'b0;
          slot_last[send_slot + 4'(part)] <= 1'b0;
        end
      end

      // A batch's first value starts a flit, so the index is rounded up to a multiple of four at its end.
      for (int pick = 0; pick < 4; pick++) begin
        if (take_valid[pick]) begin
          slot_allocated[list_slot + 4'(pick)] <= 1'b1;
          slot_issued[list_slot + 4'(pick)] <= 1'b0;
          slot_arrived[list_slot + 4'(pick)] <= 1'b0;
          slot_last[list_slot + 4'(pick)] <= batch_done && (3'(pick + 1) == take_count);
          slot_address[list_slot + 4'(pick)] <= batch_base + 7'(take_row[pick]);
          slot_bank[list_slot + 4'(pick)] <= list_column + batch_base[2:0] + take_row[pick][2:0];
        end
      end
      if (batch_done) begin
        list_index <= (list_index + 5'(take_count) + 5'd3) & 5'b11100;
      end else begin
        list_index <= list_index + 5'(take_count);
      end
    end
  end

  // FLIT ASSEMBLY
  logic         group_ready;
  logic         group_last;
  logic [255:0] body_flit;

  always_comb begin
    logic [3:0] slot;
    logic       after_last;
    group_ready = slot_arrived[send_slot];
    group_last = 1'b0;
    after_last = 1'b0;
    body_flit = '0;
    for (int part = 0; part < 4; part++) begin
      slot = send_slot + 4'(part);
      if (!after_last) begin
        group_ready = group_ready & slot_arrived[slot];
        body_flit[64 * part +: 64] = slot_value[slot];
      end
      if (slot_allocated[slot] && slot_last[slot]) begin
        after_last = 1'b1;
        group_last = 1'b1;
      end
    end
  end

  // PACKET SEQUENCE
  logic [CREDIT_WIDTH-1:0] credits;
  logic                    credit_ok;
  logic                    send_tail;
  logic                    send_error_tail;
  logic                    send_flit;
  logic [6:0]              sequence_count;       // data packets sent
  logic [5:0]              packet_count;
  logic [6:0]              packet_sequence;
  logic                    packet_response;
  logic                    packet_malformed;
  logic [7:0]              read_pointer;         // rows sent
  logic [7:0]              read_pointer_next;
  logic [7:0]              read_pointer_crossing;  // follows read_pointer by one row a cycle
  logic [7:0]              read_pointer_crossing_next;

  assign credit_ok = credits != '0;
  assign send_head = ~flush & (packet_state == PACKET_IDLE) & batch_valid & ~batch_head_sent & credit_ok;
  assign send_body = ~flush & (packet_state == PACKET_BODY) & group_ready & credit_ok;
  assign send_tail = ~flush & (packet_state == PACKET_TAIL) & credit_ok;
  assign send_error_tail = flush & (packet_state != PACKET_IDLE) & credit_ok;
  assign send_flit = send_head | send_body | send_tail | send_error_tail;

  always_comb begin
    if (flush) begin
      read_pointer_next = '0;
    end else if (send_tail) begin
      read_pointer_next = read_pointer + 8'(packet_count);
    end else begin
      read_pointer_next = read_pointer;
    end
  end

  // The pointer that crosses to core_clk steps one row a cycle, so that its Gray code changes by one bit at most.
  // Rows are committed at most one a core cycle, slower than these steps, so the core's room check falls behind
  // only while a backlog drains, and then holds the input early.
  always_comb begin
    if (flush) begin
      read_pointer_crossing_next = '0;
    end else if (read_pointer_crossing != read_pointer) begin
      read_pointer_crossing_next = read_pointer_crossing + 8'd1;
    end else begin
      read_pointer_crossing_next = read_pointer_crossing;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_state <= PACKET_IDLE;
      credits <= CREDIT_WIDTH'(NOC_CREDITS);
      sequence_count <= '0;
      packet_count <= '0;
      packet_sequence <= '0;
      packet_response <= 1'b0;
      packet_malformed <= 1'b0;
      read_pointer <= '0;
      read_pointer_crossing <= '0;
      read_pointer_gray <= '0;
    end else begin
      credits <= credits - CREDIT_WIDTH'(send_flit) + CREDIT_WIDTH'(noc_credit);
      read_pointer <= read_pointer_next;
      read_pointer_crossing <= read_pointer_crossing_next;
      read_pointer_gray <= read_pointer_crossing_next ^ (read_pointer_crossing_next >> 1);

      if (send_head) begin
        if (batch_has_values) begin
          packet_state <= PACKET_BODY;
        end else begin
          packet_state <= PACKET_TAIL;
        end
        packet_count <= batch_count;
        packet_sequence <= sequence_count;
        packet_response <= batch_response;
        packet_malformed <= batch_malformed;
        if (!batch_response) begin
          sequence_count <= sequence_count + 7'd1;
        end
      end
      if (send_body && group_last) begin
        packet_state <= PACKET_TAIL;
      end
      if (send_tail || send_error_tail) begin
        packet_state <= PACKET_IDLE;
      end
    end
  end

  // OUTPUT REGISTER
  logic [255:0] head_flit;
  logic [255:0] tail_flit;
  logic         flit_valid;

  always_comb begin
    head_flit = '0;
    if (batch_response) begin
      head_flit[11:0] = batch_route;
      head_flit[39:32] = batch_opcode;
      head_flit[55:40] = batch_address;
    end else begin
      head_flit[11:0] = batch_route;
      head_flit[18:12] = sequence_count;
      head_flit[24:19] = batch_count;
      head_flit[31:25] = batch_mask;
      for (int column = 0; column < COLUMNS; column++) begin
        head_flit[32 * column + 32 +: 32] = batch_presence[column];
      end
    end

    tail_flit = '0;
    if (!packet_response) begin
      tail_flit[0] = packet_malformed;
      tail_flit[6:1] = packet_count;
      tail_flit[13:7] = packet_sequence;
    end
    tail_flit[0] = tail_flit[0] | send_error_tail;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flit_valid <= 1'b0;
      noc_flit_kind <= FLIT_HEAD;
      noc_flit_data <= '0;
    end else begin
      flit_valid <= send_flit;
      noc_flit_kind <= send_head ? FLIT_HEAD : send_body ? FLIT_BODY : FLIT_TAIL;
      noc_flit_data <= ({256{send_head}} & head_flit) | ({256{send_body}} & body_flit) | ({256{send_tail | send_error_tail}} & tail_flit);
    end
  end

  // No flit leaves in the cycle a fabric reset arrives, since the reset falls asynchronously.
  assign noc_flit_valid = flit_valid & rst_n;

  // CHECKS
  // flush acts on flops that a core reset does not clear, so it must hold from the falling edge of the clock to the
  // next rising edge. The value at the falling edge is kept for this check alone.
  logic       flush_at_fall;
  logic       running_at_fall;
  logic [7:0] read_pointer_gray_next;

  assign read_pointer_gray_next = read_pointer_crossing_next ^ (read_pointer_crossing_next >> 1);

  always_ff @(negedge clk) begin
    flush_at_fall <= flush;
    running_at_fall <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (rst_n && running_at_fall) begin
      assert (flush == flush_at_fall) else $error("flush changed between fabric_clk edges");
      assert (flush || ($countones(read_pointer_gray ^ read_pointer_gray_next) <= 1)) else $error("read pointer Gray code changed by more than one bit");
    end
  end

endmodule
