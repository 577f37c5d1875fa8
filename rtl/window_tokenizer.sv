// C2 field boundaries, nesting stack and table reads, with the window sideband of C3 to C5.
module window_tokenizer
  import projector_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic           window_valid,
  output logic [1:0]     window_ready_by_hold,  // bit h: window_ready when window_hold is h
  input  logic           window_hold,           // a lane in C3 may descend, from its entries' actions
  input  logic           window_first,
  input  logic           window_last,
  input  logic [5:0]     window_bytes,
  input  logic           window_error,
  input  logic [7:0]     window_stamp,
  input  logic [511:0]   window_data,
  input  offset_decode_t window_decode [WINDOW_BYTES],
  input  logic [31:0]    window_end_hit,
  input  logic [4:0]     window_hop_position [LANES][WINDOW_BYTES],  // entry k is hop k + 1
  input  logic           window_hop_live [LANES][WINDOW_BYTES],
  input  logic           window_hop_ok [LANES - 1][WINDOW_BYTES],
  output logic           issue_valid [LANES],
  output logic [28:0]    issue_field [LANES],
  output logic [1:0]     issue_wire [LANES],
  output logic [7:0]     issue_state [LANES],
  output logic [7:0]     issue_index0 [LANES],
  output logic [7:0]     issue_index1 [LANES],
  output logic [5:0]     issue_value_offset [LANES],
  output logic [23:0]    issue_end [LANES],
  output logic [511:0]   lookup_data,
  input  logic           lane_descend [LANES],
  input  logic [7:0]     lane_next_state [LANES],
  output logic           lane_kill [LANES],
  output logic           stage5_valid,
  output logic           stage5_end,
  output logic           stage5_malformed,
  output logic [7:0]     stage5_stamp,
  output logic           window_taken,
  output logic           pass_issued,
  output logic           busy
);

  // Levels that end on the same byte share one group, so one compare pops them all.
  localparam int GROUPS = STACK_DEPTH;
  localparam int COUNTS = GROUPS + 1;  // one-hot group count, 0 to 16

  // Offsets are selected by one-hot AND-OR terms, whose select lines many
  // bits share, rather than by a tree of two-way selects for each bit.
  function automatic logic [WINDOW_BYTES-1:0] offset_select(input logic [4:0] position);
    offset_select = '0;
    offset_select[position] = 1'b1;
  endfunction

  // KEPT WINDOW
  offset_decode_t kept_decode [WINDOW_BYTES];
  logic [511:0]   kept_data;
  logic [19:0]    kept_window;         // window number within its record
  logic           kept_last;
  logic [5:0]     kept_bytes;
  logic [7:0]     kept_stamp;
  logic [24:0]    kept_next [WINDOW_BYTES];
  logic [7:0]     kept_hash0 [WINDOW_BYTES];
  logic [7:0]     kept_hash1 [WINDOW_BYTES];
  logic [31:0]    kept_end_hit;        // the field ends exactly at the record end
  logic [4:0]     kept_hop_position [LANES][WINDOW_BYTES];
  logic           kept_hop_live [LANES][WINDOW_BYTES];
  logic           kept_hop_ok [LANES - 1][WINDOW_BYTES];

  // PASS CONTEXT
  logic [24:0]       carry;            // next start, from the kept window's first byte
  logic              kept_more;        // starts remain in the kept window
  logic [WINDOW_BYTES-1:0] kept_more_at;  // copies of kept_more, one for each offset's selects
  logic [COUNTS-1:0] group_count;
  logic [7:0]        state;
  logic              stopped;

  // NESTING STACK
  logic [24:0] group_end [GROUPS];     // record position where the group ends
  logic [7:0]  group_parent [GROUPS];  // state restored when the group ends
  logic [4:0]  group_depth [GROUPS];   // levels up to and including the group

  // ISSUED LANES
  logic              lane_valid [LANES];
  logic [7:0]        lane_state [LANES];
  logic [COUNTS-1:0] lane_count [LANES];
  logic [5:0]        lane_value_offset [LANES];
  logic [24:0]       lane_next [LANES];

  // DESCENT SELECT
  // The lanes send descend and next state straight from the table compare,
  // so everything below that depends on them is kept to a few selects.
  logic [LANES-1:0] descend;
  logic [LANES-1:0] first_descend;
  logic             replay;

  always_comb begin
    logic earlier;
    earlier = 1'b0;
    for (int j = 0; j < LANES; j++) begin
      descend[j] = lane_descend[j] & lane_valid[j];
      lane_kill[j] = earlier;
      first_descend[j] = descend[j] & ~earlier;
      earlier = earlier | descend[j];
    end
  end

  assign replay = |descend;

  // NORMAL PASS SOURCE
  logic        normal_formed;
  logic        normal_fresh;           // first window of a record
  logic [24:0] normal_next [WINDOW_BYTES];
  logic [7:0]  normal_hash0 [WINDOW_BYTES];
  logic [7:0]  normal_hash1 [WINDOW_BYTES];
  logic        normal_end_hit [WINDOW_BYTES];
  logic        normal_start_ok [WINDOW_BYTES];
  logic [4:0]  normal_hop_position [LANES][WINDOW_BYTES];
  logic        normal_hop_live [LANES][WINDOW_BYTES];
  logic        normal_hop_ok [LANES - 1][WINDOW_BYTES];
  logic        normal_last;
  logic [5:0]  normal_bytes;
  logic [7:0]  normal_stamp;
  logic        normal_error;
  logic [19:0] normal_window;
  logic [19:0] following_window;

  assign normal_formed = kept_more | (window_valid & ~window_hold);
  assign normal_fresh = ~kept_more & window_first;
  assign normal_last = kept_more ? kept_last : window_last;
  assign normal_bytes = kept_more ? kept_bytes : window_bytes;
  assign normal_stamp = kept_more ? kept_stamp : window_stamp;
  assign normal_error = ~kept_more & window_error;
  assign following_window = kept_window + 20'd1;

  always_comb begin
    normal_window = following_window;
    if (kept_more) begin
      normal_window = kept_window;
    end else if (window_first) begin
      normal_window = '0;
    end
  end

  for (genvar o = 0; o < WINDOW_BYTES; o++) begin : g_offset
    assign kept_next[o] = kept_decode[o].next;
    assign kept_hash0[o] = kept_decode[o].hash0;
    assign kept_hash1[o] = kept_decode[o].hash1;

    assign normal_next[o] = kept_more_at[o] ? kept_next[o] : window_decode[o].next;
    assign normal_hash0[o] = kept_more_at[o] ? kept_hash0[o] : window_decode[o].hash0;
    assign normal_hash1[o] = kept_more_at[o] ? kept_hash1[o] : window_decode[o].hash1;
    assign normal_end_hit[o] = kept_more_at[o] ? kept_end_hit[o] : window_end_hit[o];

    assign normal_start_ok[o] = kept_more_at[o] ? kept_decode[o].ok : window_decode[o].ok;

    for (genvar h = 0; h < LANES; h++) begin : g_hop
      assign normal_hop_position[h][o] = kept_more_at[o] ? kept_hop_position[h][o] : window_hop_position[h][o];
      assign normal_hop_live[h][o] = kept_more_at[o] ? kept_hop_live[h][o] : window_hop_live[h][o];
    end

    for (genvar h = 0; h < LANES - 1; h++) begin : g_hop_ok
      assign normal_hop_ok[h][o] = kept_more_at[o] ? kept_hop_ok[h][o] : window_hop_ok[h][o];
    end
  end

  // NORMAL PASS START
  logic              normal_start_in;  // the carried start lies in this window
  logic [4:0]        normal_start;
  logic [24:0]       normal_carry;     // carried start, from this window's first byte
  logic [COUNTS-1:0] normal_count_start;
  logic [7:0]        normal_state_start;
  logic              normal_stopped;

  always_comb begin
    normal_start_in = carry[24:5] == 20'd1;
    normal_start = carry[4:0];
    normal_carry = {carry[24:5] - 20'd1, carry[4:0]};
    if (kept_more) begin
      normal_start_in = carry[24:5] == '0;
      normal_carry = carry;
    end else if (window_first) begin
      normal_start_in = 1'b1;
      normal_start = '0;
      normal_carry = '0;
    end
  end

  assign normal_count_start = normal_fresh ? COUNTS'(1) : group_count;
  assign normal_state_start = normal_fresh ? 8'd0 : state;
  assign normal_stopped = (~normal_fresh & stopped) | normal_error;

  // STACK AGAINST THE WINDOWS
  logic [GROUPS-1:0] group_in_kept;
  logic [GROUPS-1:0] group_in_normal;
  logic              normal_bottom_at_end;  // group 0 ends at the record end
  logic              kept_bottom_at_end;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic in_following;

    assign group_in_kept[g] = group_end[g][24:5] == kept_window;
    assign in_following = group_end[g][24:5] == following_window;
    assign group_in_normal[g] = kept_more ? group_in_kept[g] : in_following;
  end

  assign normal_bottom_at_end = group_end[0] == ({normal_window, 5'd0} + 25'(normal_bytes));
  assign kept_bottom_at_end = group_end[0] == ({kept_window, 5'd0} + 25'(kept_bytes));

  // NORMAL PASS STACK VIEW
  // The top groups are read once for the pass, and each lane compares its
  // start only with the group that the lanes before it have left on top.
  logic       normal_view_live [LANES];  // group exists and ends in this window
  logic [4:0] normal_view_low [LANES];
  logic [7:0] normal_view_parent [LANES];

  for (genvar k = 0; k < LANES; k++) begin : g_normal_view
    logic [GROUPS-1:0] pick;

    assign pick = GROUPS'(normal_count_start >> (k + 1));

    always_comb begin
      normal_view_low[k] = '0;
      normal_view_parent[k] = '0;
      for (int g = 0; g < GROUPS; g++) begin
        normal_view_low[k] = normal_view_low[k] | ({5{pick[g]}} & group_end[g][4:0]);
        normal_view_parent[k] = normal_view_parent[k] | ({8{pick[g]}} & group_parent[g]);
      end
    end

    assign normal_view_live[k] = |(pick & group_in_normal);
  end

  // NORMAL PASS CHAIN
  logic [4:0]        normal_position [LANES + 1];
  logic              normal_reach [LANES + 1];
  logic [LANES:0]    normal_popped [LANES + 1];  // one-hot count of groups popped so far
  logic [COUNTS-1:0] normal_count [LANES + 1];
  logic [7:0]        normal_state [LANES + 1];
  logic [LANES:0]    normal_issue;
  logic [LANES-1:0]  normal_fault;
  logic [7:0]        normal_index0 [LANES];
  logic [7:0]        normal_index1 [LANES];
  logic [WINDOW_BYTES-1:0] normal_start_select;
  logic [WINDOW_BYTES-1:0] normal_position_select [LANES];

  assign normal_start_select = offset_select(normal_start);

  assign normal_position[0] = normal_start;
  assign normal_reach[0] = normal_start_in & ~normal_stopped & (~normal_last | ({1'b0, normal_start} < normal_bytes));
  assign normal_popped[0] = (LANES + 1)'(1);
  assign normal_count[0] = normal_count_start;
  assign normal_state[0] = normal_state_start;
  assign normal_issue[LANES] = 1'b0;

  for (genvar r = 0; r < LANES; r++) begin : g_normal
    logic [LANES-1:0] ends_here;
    logic             pop;

    for (genvar k = 0; k < LANES; k++) begin : g_view
      assign ends_here[k] = normal_popped[r][k] & normal_view_live[k] & (normal_view_low[k] == normal_position[r]);
    end

    assign pop = normal_reach[r] & (|ends_here);
    assign normal_popped[r + 1] = pop ? normal_popped[r] << 1 : normal_popped[r];

    always_comb begin
      normal_state[r + 1] = {8{normal_popped[r + 1][0]}} & normal_state_start;
      normal_count[r + 1] = '0;
      for (int k = 1; k <= LANES; k++) begin
        normal_state[r + 1] = normal_state[r + 1] | ({8{normal_popped[r + 1][k]}} & normal_view_parent[k - 1]);
      end
      for (int k = 0; k <= LANES; k++) begin
        normal_count[r + 1] = normal_count[r + 1] | ({COUNTS{normal_popped[r + 1][k]}} & (normal_count_start >> k));
      end
    end

    logic       start_ok;
    logic       hop_live;
    logic [4:0] hop_position;
    logic [7:0] hash0;
    logic [7:0] hash1;

    if (r == 0) begin : g_start
      always_comb begin
        start_ok = 1'b0;
        for (int o = 0; o < WINDOW_BYTES; o++) begin
          start_ok = start_ok | (normal_start_select[o] & normal_start_ok[o]);
        end
      end
    end else begin : g_hop
      always_comb begin
        start_ok = 1'b0;
        for (int o = 0; o < WINDOW_BYTES; o++) begin
          start_ok = start_ok | (normal_start_select[o] & normal_hop_ok[r - 1][o]);
        end
      end
    end

    always_comb begin
      hop_live = 1'b0;
      hop_position = '0;
      hash0 = '0;
      hash1 = '0;
      for (int o = 0; o < WINDOW_BYTES; o++) begin
        hop_live = hop_live | (normal_start_select[o] & normal_hop_live[r][o]);
        hop_position = hop_position | ({5{normal_start_select[o]}} & normal_hop_position[r][o]);
        hash0 = hash0 | ({8{normal_position_select[r][o]}} & normal_hash0[o]);
        hash1 = hash1 | ({8{normal_position_select[r][o]}} & normal_hash1[o]);
      end
    end

    assign normal_issue[r] = normal_reach[r] & start_ok;
    assign normal_fault[r] = normal_reach[r] & ~start_ok;
    assign normal_reach[r + 1] = normal_reach[0] & hop_live;
    assign normal_position[r + 1] = hop_position;
    assign normal_position_select[r] = offset_select(normal_position[r]);
    assign normal_index0[r] = state_part0(normal_state[r + 1]) ^ hash0;
    assign normal_index1[r] = state_part1(normal_state[r + 1]) ^ hash1;
  end

  // NORMAL PASS RESULT
  logic        normal_further;
  logic [24:0] normal_carry_out;
  logic        normal_position_ok;     // the record ends where its last field does
  logic        normal_stack_clear;
  logic        normal_end;
  logic        normal_malformed;
  logic        normal_stop;

  logic [WINDOW_BYTES-1:0] normal_last_select;
  logic [24:0]             normal_last_next;
  logic                    normal_last_end_hit;

  always_comb begin
    normal_last_select = '0;
    for (int r = 0; r < LANES; r++) begin
      normal_last_select = normal_last_select | ({WINDOW_BYTES{normal_issue[r] & ~normal_issue[r + 1]}} & normal_position_select[r]);
    end
    normal_last_next = '0;
    normal_last_end_hit = 1'b0;
    for (int o = 0; o < WINDOW_BYTES; o++) begin
      normal_last_next = normal_last_next | ({25{normal_last_select[o]}} & normal_next[o]);
      normal_last_end_hit = normal_last_end_hit | (normal_last_select[o] & normal_end_hit[o]);
    end
  end

  assign normal_further = normal_reach[LANES];

  // The record end is judged by a flag per offset, which keeps the 25-bit
  // compare off the path through the chain and the carry select.
  always_comb begin
    normal_carry_out = normal_carry;
    normal_position_ok = normal_carry == 25'(normal_bytes);
    if (normal_further) begin
      normal_carry_out = 25'(normal_position[LANES]);
      normal_position_ok = 1'b0;
    end else if (normal_issue[0]) begin
      normal_carry_out = normal_last_next;
      normal_position_ok = normal_last_end_hit;
    end
  end

  assign normal_stack_clear = normal_count[LANES][0] | (normal_count[LANES][1] & normal_bottom_at_end);
  assign normal_stop = normal_stopped | (|normal_fault);
  assign normal_end = ~normal_further & normal_last;
  assign normal_malformed = normal_stop | ~normal_position_ok | ~normal_stack_clear;

  // REPLAY CHAINS
  // One chain is formed for every lane that could descend, from its value
  // offset in the kept window, while the table is read. The table output then
  // picks a chain and supplies the nested state for the lanes still inside.
  logic [4:0]        replay_position [LANES][LANES + 1];
  logic              replay_issue [LANES][LANES];
  logic              replay_in_nested [LANES][LANES];
  logic [7:0]        replay_state [LANES][LANES];    // state of a lane that has left the nested group
  logic [COUNTS-1:0] replay_count [LANES][LANES];
  logic [7:0]        replay_hash0 [LANES][LANES];
  logic [7:0]        replay_hash1 [LANES][LANES];
  logic [LANES-1:0]  replay_further;
  logic [LANES-1:0]  replay_any;
  logic [LANES-1:0]  replay_stop;
  logic [LANES-1:0]  replay_in_nested_out;
  logic [LANES-1:0]  replay_stack_clear;
  logic [LANES-1:0]  replay_position_ok;
  logic [WINDOW_BYTES-1:0] replay_last_select [LANES];
  logic [WINDOW_BYTES-1:0] replay_position_select [LANES][LANES];
  logic [7:0]        replay_state_out [LANES];
  logic [COUNTS-1:0] replay_count_out [LANES];
  logic              push_full [LANES];
  logic              push_merge [LANES];
  logic [24:0]       push_end [LANES];
  logic [4:0]        push_depth [LANES];

  for (genvar j = 0; j < LANES; j++) begin : g_replay
    // Groups from the descending lane's top down, read once for the chain
    logic              view_live [LANES + 1];
    logic [4:0]        view_low [LANES + 1];
    logic [7:0]        view_parent [LANES + 1];
    logic [4:0]        depth;

    logic [24:0]       top_end;
    logic [24:0]       field_end;      // next start as a record position

    for (genvar k = 0; k <= LANES; k++) begin : g_view
      logic [GROUPS-1:0] pick;

      assign pick = GROUPS'(lane_count[j] >> (k + 1));

      always_comb begin
        view_low[k] = '0;
        view_parent[k] = '0;
        for (int g = 0; g < GROUPS; g++) begin
          view_low[k] = view_low[k] | ({5{pick[g]}} & group_end[g][4:0]);
          view_parent[k] = view_parent[k] | ({8{pick[g]}} & group_parent[g]);
        end
      end

      assign view_live[k] = |(pick & group_in_kept);
    end

    always_comb begin
      depth = '0;
      top_end = '0;
      for (int g = 0; g < GROUPS; g++) begin
        depth = depth | ({5{lane_count[j][g + 1]}} & group_depth[g]);
        top_end = top_end | ({25{lane_count[j][g + 1]}} & group_end[g]);
      end
    end

    // Restore of the descending lane
    logic [7:0]        parent;
    logic [COUNTS-1:0] below;          // group count once the nested group has ended
    logic              below_live [LANES];
    logic [4:0]        below_low [LANES];
    logic [7:0]        below_parent [LANES];
    logic              nested_in;
    logic              nested_at_end;
    logic              start_in;

    assign push_depth[j] = depth;
    assign push_full[j] = depth[4];
    assign field_end = {kept_window + lane_next[j][24:5], lane_next[j][4:0]};
    assign push_end[j] = field_end;
    assign push_merge[j] = ~lane_count[j][0] & (top_end == push_end[j]);
    assign parent = push_merge[j] ? view_parent[0] : lane_state[j];
    assign below = push_merge[j] ? lane_count[j] >> 1 : lane_count[j];
    assign nested_in = lane_next[j][24:5] == '0;
    assign nested_at_end = lane_next[j] == 25'(kept_bytes);
    assign start_in = ~lane_value_offset[j][5];

    for (genvar k = 0; k < LANES; k++) begin : g_below
      assign below_live[k] = push_merge[j] ? view_live[k + 1] : view_live[k];
      assign below_low[k] = push_merge[j] ? view_low[k + 1] : view_low[k];
      assign below_parent[k] = push_merge[j] ? view_parent[k + 1] : view_parent[k];
    end

    // Chain through the kept window
    logic [4:0]        chain [LANES + 1];
    logic              reach [LANES + 1];
    logic              in_nested [LANES + 1];
    logic [LANES:0]    popped [LANES + 1];
    logic [7:0]        alternate [LANES + 1];
    logic [COUNTS-1:0] count [LANES + 1];
    logic [LANES:0]    issue;
    logic [LANES-1:0]  fault;

    logic [WINDOW_BYTES-1:0] chain_select;

    assign chain[0] = lane_value_offset[j][4:0];
    assign chain_select = offset_select(chain[0]);
    assign reach[0] = start_in & ~push_full[j] & (~kept_last | ({1'b0, lane_value_offset[j][4:0]} < kept_bytes));
    assign in_nested[0] = 1'b1;
    assign popped[0] = (LANES + 1)'(1);
    assign alternate[0] = parent;
    assign count[0] = below;
    assign issue[LANES] = 1'b0;

    for (genvar r = 0; r < LANES; r++) begin : g_lane
      logic [LANES-1:0] ends_here;
      logic             nested_ends;
      logic             pop_nested;
      logic             pop_group;
      logic [4:0]       position;

      assign position = chain[r];

      for (genvar k = 0; k < LANES; k++) begin : g_view
        assign ends_here[k] = popped[r][k] & below_live[k] & (below_low[k] == position);
      end

      assign nested_ends = nested_in & (lane_next[j][4:0] == position);
      assign pop_nested = reach[r] & in_nested[r] & nested_ends;
      assign pop_group = reach[r] & ~in_nested[r] & (|ends_here);
      assign in_nested[r + 1] = in_nested[r] & ~pop_nested;
      assign popped[r + 1] = pop_group ? popped[r] << 1 : popped[r];

      always_comb begin
        alternate[r + 1] = {8{popped[r + 1][0]}} & parent;
        count[r + 1] = '0;
        for (int k = 1; k <= LANES; k++) begin
          alternate[r + 1] = alternate[r + 1] | ({8{popped[r + 1][k]}} & below_parent[k - 1]);
        end
        for (int k = 0; k <= LANES; k++) begin
          count[r + 1] = count[r + 1] | ({COUNTS{popped[r + 1][k]}} & (below >> k));
        end
      end

      logic       start_ok;
      logic       hop_live;
      logic [4:0] hop_position;

      if (r == 0) begin : g_start
        always_comb begin
          start_ok = 1'b0;
          for (int o = 0; o < WINDOW_BYTES; o++) begin
            start_ok = start_ok | (chain_select[o] & kept_decode[o].ok);
          end
        end
      end else begin : g_hop
        always_comb begin
          start_ok = 1'b0;
          for (int o = 0; o < WINDOW_BYTES; o++) begin
            start_ok = start_ok | (chain_select[o] & kept_hop_ok[r - 1][o]);
          end
        end
      end

      always_comb begin
        hop_live = 1'b0;
        hop_position = '0;
        replay_hash0[j][r] = '0;
        replay_hash1[j][r] = '0;
        for (int o = 0; o < WINDOW_BYTES; o++) begin
          hop_live = hop_live | (chain_select[o] & kept_hop_live[r][o]);
          hop_position = hop_position | ({5{chain_select[o]}} & kept_hop_position[r][o]);
          replay_hash0[j][r] = replay_hash0[j][r] | ({8{replay_position_select[j][r][o]}} & kept_hash0[o]);
          replay_hash1[j][r] = replay_hash1[j][r] | ({8{replay_position_select[j][r][o]}} & kept_hash1[o]);
        end
      end

      assign issue[r] = reach[r] & start_ok;
      assign fault[r] = reach[r] & ~start_ok;
      assign reach[r + 1] = reach[0] & hop_live;
      assign chain[r + 1] = hop_position;
      assign replay_position_select[j][r] = offset_select(position);

      assign replay_issue[j][r] = issue[r];
      assign replay_in_nested[j][r] = in_nested[r + 1];
      assign replay_state[j][r] = alternate[r + 1];
      assign replay_count[j][r] = in_nested[r + 1] ? below << 1 : count[r + 1];
    end

    for (genvar r = 0; r <= LANES; r++) begin : g_position
      assign replay_position[j][r] = chain[r];
    end

    logic last_end_hit;

    always_comb begin
      replay_last_select[j] = '0;
      for (int r = 0; r < LANES; r++) begin
        replay_last_select[j] = replay_last_select[j] | ({WINDOW_BYTES{issue[r] & ~issue[r + 1]}} & replay_position_select[j][r]);
      end
      last_end_hit = |(replay_last_select[j] & kept_end_hit);
    end

    always_comb begin
      replay_position_ok[j] = lane_value_offset[j] == kept_bytes;
      if (reach[LANES]) begin
        replay_position_ok[j] = 1'b0;
      end else if (issue[0]) begin
        replay_position_ok[j] = last_end_hit;
      end
    end

    assign replay_further[j] = reach[LANES];
    assign replay_any[j] = issue[0];
    assign replay_stop[j] = push_full[j] | (|fault);
    assign replay_in_nested_out[j] = in_nested[LANES];
    assign replay_state_out[j] = alternate[LANES];
    // A refused push on 16 groups keeps the count's top bit, which the shift
    // would drop. The record is stopped, so only a one-hot count matters.
    assign replay_count_out[j] = in_nested[LANES] ? (below << 1) | (COUNTS'(push_full[j] & below[GROUPS]) << GROUPS) : count[LANES];
    assign replay_stack_clear[j] = in_nested[LANES] ? nested_at_end & below[0] : count[LANES][0] | (count[LANES][1] & kept_bottom_at_end);
  end

  // SELECTED REPLAY
  logic              selected_further;
  logic              selected_any;
  logic              selected_stop;
  logic              selected_in_nested;
  logic              selected_stack_clear;
  logic              selected_position_ok;
  logic              selected_full;
  logic              selected_merge;
  logic [WINDOW_BYTES-1:0] selected_last_select;
  logic [24:0]       selected_last_next;
  logic [4:0]        selected_end_position;
  logic [5:0]        selected_value_offset;
  logic [7:0]        selected_next_state;
  logic [7:0]        selected_state_out;
  logic [7:0]        selected_lane_state;
  logic [COUNTS-1:0] selected_count_out;
  logic [COUNTS-1:0] selected_lane_count;
  logic [24:0]       selected_push_end;
  logic [4:0]        selected_push_depth;
  logic [24:0]       replay_carry_out;
  logic              replay_end;
  logic              replay_malformed;

  always_comb begin
    selected_further = 1'b0;
    selected_any = 1'b0;
    selected_stop = 1'b0;
    selected_in_nested = 1'b0;
    selected_stack_clear = 1'b0;
    selected_position_ok = 1'b0;
    selected_full = 1'b0;
    selected_merge = 1'b0;
    selected_last_select = '0;
    selected_end_position = '0;
    selected_value_offset = '0;
    selected_next_state = '0;
    selected_state_out = '0;
    selected_lane_state = '0;
    selected_count_out = '0;
    selected_lane_count = '0;
    selected_push_end = '0;
    selected_push_depth = '0;
    for (int j = 0; j < LANES; j++) begin
      selected_further = selected_further | (first_descend[j] & replay_further[j]);
      selected_any = selected_any | (first_descend[j] & replay_any[j]);
      selected_stop = selected_stop | (first_descend[j] & replay_stop[j]);
      selected_in_nested = selected_in_nested | (first_descend[j] & replay_in_nested_out[j]);
      selected_stack_clear = selected_stack_clear | (first_descend[j] & replay_stack_clear[j]);
      selected_position_ok = selected_position_ok | (first_descend[j] & replay_position_ok[j]);
      selected_full = selected_full | (first_descend[j] & push_full[j]);
      selected_merge = selected_merge | (first_descend[j] & push_merge[j]);
      selected_last_select = selected_last_select | ({WINDOW_BYTES{first_descend[j]}} & replay_last_select[j]);
      selected_end_position = selected_end_position | ({5{first_descend[j]}} & replay_position[j][LANES]);
      selected_value_offset = selected_value_offset | ({6{first_descend[j]}} & lane_value_offset[j]);
      selected_next_state = selected_next_state | ({8{first_descend[j]}} & lane_next_state[j]);
      selected_state_out = selected_state_out | ({8{first_descend[j]}} & replay_state_out[j]);
      selected_lane_state = selected_lane_state | ({8{first_descend[j]}} & lane_state[j]);
      selected_count_out = selected_count_out | ({COUNTS{first_descend[j]}} & replay_count_out[j]);
      selected_lane_count = selected_lane_count | ({COUNTS{first_descend[j]}} & lane_count[j]);
      selected_push_end = selected_push_end | ({25{first_descend[j]}} & push_end[j]);
      selected_push_depth = selected_push_depth | ({5{first_descend[j]}} & push_depth[j]);
    end
  end

  always_comb begin
    selected_last_next = '0;
    for (int o = 0; o < WINDOW_BYTES; o++) begin
      selected_last_next = selected_last_next | ({25{selected_last_select[o]}} & kept_next[o]);
    end
  end

  always_comb begin
    replay_carry_out = 25'(selected_value_offset);
    if (selected_further) begin
      replay_carry_out = 25'(selected_end_position);
    end else if (selected_any) begin
      replay_carry_out = selected_last_next;
    end
  end

  assign replay_end = ~selected_further & kept_last;
  assign replay_malformed = selected_stop | ~selected_position_ok | ~selected_stack_clear;

  // ISSUE
  // The automaton loop closes on the table index. Only the XOR of the nested
  // state into a chain's field parts and the chain select follow the table.
  // The issued field, wire type, value offset and next start are read with
  // one AND-OR over the window, whose one-hot select the table output merges
  // from the normal pass and each replay chain, so that no decode of a
  // position follows the tag compare.
  logic        use_kept [WINDOW_BYTES];
  logic [28:0] source_field [WINDOW_BYTES];
  logic [1:0]  source_wire [WINDOW_BYTES];
  logic [5:0]  source_value_offset [WINDOW_BYTES];
  logic [24:0] source_next [WINDOW_BYTES];
  logic [24:0] issue_next [LANES];
  logic [COUNTS-1:0] issue_count [LANES];

  // Every offset reads the kept copy while window_hold is raised, in place of
  // the late replay decision and its thousands of loads. A replay needs the
  // kept copy and always has window_hold raised, and without a replay such a
  // cycle issues from the kept copy or issues nothing.
  for (genvar o = 0; o < WINDOW_BYTES; o++) begin : g_source
    assign use_kept[o] = window_hold | kept_more_at[o];
    assign source_field[o] = use_kept[o] ? kept_decode[o].field : window_decode[o].field;
    assign source_wire[o] = use_kept[o] ? kept_decode[o].wire_type : window_decode[o].wire_type;
    assign source_value_offset[o] = use_kept[o] ? kept_decode[o].value_offset : window_decode[o].value_offset;
    assign source_next[o] = use_kept[o] ? kept_next[o] : window_decode[o].next;
  end

  for (genvar r = 0; r < LANES; r++) begin : g_issue
    logic        replay_valid;
    logic [7:0]  replay_state_selected;
    logic [7:0]  replay_index0;
    logic [7:0]  replay_index1;
    logic [COUNTS-1:0] replay_count_selected;
    logic [WINDOW_BYTES-1:0] replay_select;
    logic [WINDOW_BYTES-1:0] issue_select;

    always_comb begin
      replay_valid = 1'b0;
      replay_state_selected = '0;
      replay_index0 = '0;
      replay_index1 = '0;
      replay_count_selected = '0;
      replay_select = '0;
      for (int j = 0; j < LANES; j++) begin
        logic [7:0] lane_state_here;
        lane_state_here = replay_in_nested[j][r] ? lane_next_state[j] : replay_state[j][r];
        replay_valid = replay_valid | (first_descend[j] & replay_issue[j][r]);
        replay_state_selected = replay_state_selected | ({8{first_descend[j]}} & lane_state_here);
        replay_index0 = replay_index0 | ({8{first_descend[j]}} & (state_part0(lane_state_here) ^ replay_hash0[j][r]));
        replay_index1 = replay_index1 | ({8{first_descend[j]}} & (state_part1(lane_state_here) ^ replay_hash1[j][r]));
        replay_count_selected = replay_count_selected | ({COUNTS{first_descend[j]}} & replay_count[j][r]);
        replay_select = replay_select | ({WINDOW_BYTES{first_descend[j]}} & replay_position_select[j][r]);
      end
    end

    assign issue_valid[r] = replay ? replay_valid : normal_formed & normal_issue[r];
    assign issue_state[r] = replay ? replay_state_selected : normal_state[r + 1];
    assign issue_index0[r] = replay ? replay_index0 : normal_index0[r];
    assign issue_index1[r] = replay ? replay_index1 : normal_index1[r];
    assign issue_count[r] = replay ? replay_count_selected : normal_count[r + 1];
    assign issue_select = replay ? replay_select : normal_position_select[r];

    always_comb begin
      issue_field[r] = '0;
      issue_wire[r] = '0;
      issue_value_offset[r] = '0;
      issue_next[r] = '0;
      for (int o = 0; o < WINDOW_BYTES; o++) begin
        issue_field[r] = issue_field[r] | ({29{issue_select[o]}} & source_field[o]);
        issue_wire[r] = issue_wire[r] | ({2{issue_select[o]}} & source_wire[o]);
        issue_value_offset[r] = issue_value_offset[r] | ({6{issue_select[o]}} & source_value_offset[o]);
        issue_next[r] = issue_next[r] | ({25{issue_select[o]}} & source_next[o]);
      end
    end

    assign issue_end[r] = issue_next[r][23:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int r = 0; r < LANES; r++) begin
        lane_valid[r] <= 1'b0;
        lane_state[r] <= '0;
        lane_count[r] <= COUNTS'(1);
        lane_value_offset[r] <= '0;
        lane_next[r] <= '0;
      end
    end else begin
      for (int r = 0; r < LANES; r++) begin
        lane_valid[r] <= issue_valid[r];
        lane_state[r] <= issue_state[r];
        lane_count[r] <= issue_count[r];
        lane_value_offset[r] <= issue_value_offset[r];
        lane_next[r] <= issue_next[r];
      end
    end
  end

  // WINDOW HANDSHAKE
  // A window leaves C1 with its first pass. Further passes and replays read
  // the kept copy, which is also the byte pair that the lanes see in C3.
  // The replay decision comes from the table compare late in the cycle, too
  // late for the clock-gate enables ahead. They take window_hold instead,
  // which the lanes raise early whenever a table entry that they read
  // descends, before the tag compare, so a window is never taken in a cycle
  // that replays. A raised window_hold without a replay costs one idle pass.
  logic window_ready;

  assign window_ready_by_hold = {1'b0, ~kept_more};
  assign window_ready = window_ready_by_hold[window_hold];
  assign window_taken = window_valid & window_ready;
  assign pass_issued = replay | normal_formed;
  assign lookup_data = kept_data;

  // These load through a gate of their own, so that the take decision
  // drives clock-gate enables alone (as in the chain tables).
  logic kept_clk;

  clock_gate u_kept_gate (
    .clk        (clk),
    .enable     (window_taken | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (kept_clk)
  );

  always_ff @(posedge kept_clk) begin
    if (!rst_n) begin
      kept_window <= '0;
      kept_last <= 1'b0;
      kept_bytes <= '0;
      kept_stamp <= '0;
    end else begin
      kept_window <= normal_window;
      kept_last <= window_last;
      kept_bytes <= window_bytes;
      kept_stamp <= window_stamp;
    end
  end

  // The kept copy is read only by passes that kept_more or a replay allow,
  // so it takes no reset and loads through clock gates. Each offset has a
  // gate of its own, placed among its registers, so that the gate's clock
  // arrives close to theirs and the late enable keeps most of the cycle.
  logic window_take_by_hold [2];

  assign window_take_by_hold[0] = window_valid & window_ready_by_hold[0];
  assign window_take_by_hold[1] = window_valid & window_ready_by_hold[1];

  for (genvar o = 0; o < WINDOW_BYTES; o++) begin : g_kept
    logic           offset_clk;
    offset_decode_t decode;
    logic [15:0]    data;              // byte o of both beats
    logic           end_hit;
    logic [LANES-1:0][4:0] hop_position;
    logic [LANES-1:0]      hop_live;
    logic [LANES-2:0]      hop_ok;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (window_take_by_hold[window_hold]),
      .test_enable(scan_en),
      .gated_clk  (offset_clk)
    );

    always_ff @(posedge offset_clk) begin
      decode <= window_decode[o];
      data <= {window_data[8 * (o + WINDOW_BYTES) +: 8], window_data[8 * o +: 8]};
      end_hit <= window_end_hit[o];
      for (int h = 0; h < LANES; h++) begin
        hop_position[h] <= window_hop_position[h][o];
        hop_live[h] <= window_hop_live[h][o];
      end
      for (int h = 0; h < LANES - 1; h++) begin
        hop_ok[h] <= window_hop_ok[h][o];
      end
    end

    assign kept_decode[o] = decode;
    assign kept_data[8 * o +: 8] = data[7:0];
    assign kept_data[8 * (o + WINDOW_BYTES) +: 8] = data[15:8];
    assign kept_end_hit[o] = end_hit;

    for (genvar h = 0; h < LANES; h++) begin : g_hop
      assign kept_hop_position[h][o] = hop_position[h];
      assign kept_hop_live[h][o] = hop_live[h];
    end

    for (genvar h = 0; h < LANES - 1; h++) begin : g_hop_ok
      assign kept_hop_ok[h][o] = hop_ok[h];
    end
  end

  // CONTEXT UPDATE
  // The tokenizer loop closes here, since the carry, group count and state
  // left by one pass start the next.
  logic kept_more_next;

  always_comb begin
    kept_more_next = kept_more;
    if (replay) begin
      kept_more_next = selected_further;
    end else if (normal_formed) begin
      kept_more_next = normal_further;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carry <= '0;
      kept_more <= 1'b0;
      group_count <= COUNTS'(1);
      state <= '0;
      stopped <= 1'b0;
    end else if (replay) begin
      carry <= replay_carry_out;
      kept_more <= kept_more_next;
      group_count <= selected_count_out;
      state <= selected_in_nested ? selected_next_state : selected_state_out;
      stopped <= selected_stop;
    end else if (normal_formed) begin
      carry <= normal_carry_out;
      kept_more <= kept_more_next;
      group_count <= normal_count[LANES];
      state <= normal_state[LANES];
      stopped <= normal_stop;
    end
  end

  // kept_more selects the source of several thousand bits. A copy for each
  // offset keeps its fan-out to that offset's selects, and the keep attribute
  // stops synthesis from merging the copies back into one register.
  for (genvar o = 0; o < WINDOW_BYTES; o++) begin : g_kept_more
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        kept_more_at[o] <= 1'b0;
      end else begin
        kept_more_at[o] <= kept_more_next;
      end
    end
  end

  // STACK PUSH
  // A nested message that ends on the same byte as the group below joins that
  // group, so a group holds all levels that end together.
  logic push;

  assign push = replay & ~selected_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int g = 0; g < GROUPS; g++) begin
        group_end[g] <= '0;
        group_parent[g] <= '0;
        group_depth[g] <= '0;
      end
    end else if (push) begin
      for (int g = 0; g < GROUPS; g++) begin
        if (selected_merge & selected_lane_count[g + 1]) begin
          group_depth[g] <= selected_push_depth + 5'd1;
        end
        if (~selected_merge & selected_lane_count[g]) begin
          group_end[g] <= selected_push_end;
          group_parent[g] <= selected_lane_state;
          group_depth[g] <= selected_push_depth + 5'd1;
        end
      end
    end
  end

  // WINDOW SIDEBAND
  // A pass whose lane descends is no longer the record's last, so its end and
  // malformed flags are cleared on the way to C4 and the replay carries them.
  logic       stage3_valid;
  logic       stage3_end;
  logic       stage3_malformed;
  logic [7:0] stage3_stamp;
  logic       stage4_valid;
  logic       stage4_end;
  logic       stage4_malformed;
  logic [7:0] stage4_stamp;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
      stage3_end <= 1'b0;
      stage3_malformed <= 1'b0;
      stage3_stamp <= '0;
      stage4_valid <= 1'b0;
      stage4_end <= 1'b0;
      stage4_malformed <= 1'b0;
      stage4_stamp <= '0;
      stage5_valid <= 1'b0;
      stage5_end <= 1'b0;
      stage5_malformed <= 1'b0;
      stage5_stamp <= '0;
    end else begin
      stage3_valid <= pass_issued;
      stage3_end <= replay ? replay_end : normal_formed & normal_end;
      stage3_malformed <= replay ? replay_end & replay_malformed : normal_formed & normal_end & normal_malformed;
      stage3_stamp <= replay ? kept_stamp : normal_stamp;
      stage4_valid <= stage3_valid;
      stage4_end <= stage3_end & ~replay;
      stage4_malformed <= stage3_malformed & ~replay;
      stage4_stamp <= stage3_stamp;
      stage5_valid <= stage4_valid;
      stage5_end <= stage4_end;
      stage5_malformed <= stage4_malformed;
      stage5_stamp <= stage4_stamp;
    end
  end

  assign busy = kept_more | stage3_valid | stage4_valid | stage5_valid;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((first_descend & (first_descend - 1'b1)) == '0) else $error("more than one replay in a cycle");
      assert (!(replay && !window_hold)) else $error("replay that the lanes did not predict");
      assert ((group_count != '0) && ((group_count & (group_count - 1'b1)) == '0)) else $error("group count is not one-hot");
      for (int g = 0; g < GROUPS; g++) begin
        assert (group_depth[g] <= 5'(STACK_DEPTH)) else $error("nesting depth above 16");
      end
      for (int j = 0; j < LANES; j++) begin
        assert (!(lane_descend[j] && !lane_valid[j])) else $error("descent from a lane that was not issued");
      end
      for (int o = 0; o < WINDOW_BYTES; o++) begin
        assert (kept_more_at[o] == kept_more) else $error("copy of kept_more differs");
      end
    end
  end

endmodule
