// Tag, header and next start of the field that would begin at one byte offset of a window.
module offset_decoder
  import projector_pkg::*;
#(
  parameter int OFFSET = 0
) (
  input  logic [79:0]    field_bytes,  // 10 bytes from the offset
  input  logic [4:0]     tail_more,    // continuation bits of the 5 bytes after those
  input  logic [14:0]    present,      // byte lies inside the record
  output offset_decode_t decode
);

  localparam int TAG_BYTES = 5;
  localparam int HEADER_BYTES = 10;
  localparam int LENGTH_BYTES = 5;

  // BYTE FLAGS
  logic [14:0] more;                   // continuation bit of each byte

  always_comb begin
    for (int i = 0; i < 10; i++) begin
      more[i] = field_bytes[8 * i + 7];
    end
    more[14:10] = tail_more;
  end

  // TAG VARINT
  logic [TAG_BYTES-1:0] tag_size;      // one-hot, bit k for a tag of k + 1 bytes
  logic [TAG_BYTES-1:0] tag_byte;      // byte belongs to the tag
  logic                 tag_done;
  logic [31:0]          tag;           // bits above 31 of a five-byte tag are dropped

  always_comb begin
    for (int k = 0; k < TAG_BYTES; k++) begin
      tag_byte[k] = 1'b1;
      for (int i = 0; i < k; i++) begin
        tag_byte[k] = tag_byte[k] & more[i];
      end
    end
    tag_done = 1'b0;
    tag = '0;
    for (int k = 0; k < TAG_BYTES; k++) begin
      tag_size[k] = tag_byte[k] & ~more[k];
      tag_done = tag_done | (tag_size[k] & present[k]);
    end
    for (int k = 0; k < TAG_BYTES - 1; k++) begin
      tag[7 * k +: 7] = field_bytes[8 * k +: 7] & {7{tag_byte[k]}};
    end
    tag[31:28] = field_bytes[35:32] & {4{tag_byte[4]}};
  end

  // WIRE TYPE
  logic [2:0] wire_raw;
  logic       wire_legal;
  logic       is_varint;
  logic       is_fixed64;
  logic       is_length;
  logic       is_fixed32;

  assign wire_raw = tag[2:0];
  assign is_varint = wire_raw == 3'd0;
  assign is_fixed64 = wire_raw == 3'd1;
  assign is_length = wire_raw == 3'd2;
  assign is_fixed32 = wire_raw == 3'd5;
  assign wire_legal = is_varint | is_fixed64 | is_length | is_fixed32;

  // HEADER BYTES AFTER THE TAG
  // The ten bytes that follow a tag of each size are selected before the
  // second varint is decoded, so one decoder serves every tag size.
  logic [HEADER_BYTES-1:0] header_more;
  logic [HEADER_BYTES-1:0] header_present;
  logic [6:0]              header_low [LENGTH_BYTES];

  always_comb begin
    header_more = '0;
    header_present = '0;
    for (int m = 0; m < LENGTH_BYTES; m++) begin
      header_low[m] = '0;
    end
    for (int k = 0; k < TAG_BYTES; k++) begin
      for (int m = 0; m < HEADER_BYTES; m++) begin
        header_more[m] = header_more[m] | (tag_size[k] & more[k + 1 + m]);
        header_present[m] = header_present[m] | (tag_size[k] & present[k + 1 + m]);
      end
      for (int m = 0; m < LENGTH_BYTES; m++) begin
        header_low[m] = header_low[m] | (field_bytes[8 * (k + 1 + m) +: 7] & {7{tag_size[k]}});
      end
    end
  end

  // SECOND VARINT
  logic [HEADER_BYTES-1:0] header_byte;
  logic [HEADER_BYTES-1:0] header_size;  // one-hot, bit m for m + 1 bytes
  logic                    length_done;
  logic                    value_done;
  logic [34:0]             length_raw;

  always_comb begin
    for (int m = 0; m < HEADER_BYTES; m++) begin
      header_byte[m] = 1'b1;
      for (int i = 0; i < m; i++) begin
        header_byte[m] = header_byte[m] & header_more[i];
      end
    end
    length_done = 1'b0;
    value_done = 1'b0;
    for (int m = 0; m < HEADER_BYTES; m++) begin
      header_size[m] = header_byte[m] & ~header_more[m];
      value_done = value_done | (header_size[m] & header_present[m]);
      if (m < LENGTH_BYTES) begin
        length_done = length_done | (header_size[m] & header_present[m]);
      end
    end
    length_raw = '0;
    for (int m = 0; m < LENGTH_BYTES; m++) begin
      length_raw[7 * m +: 7] = header_low[m] & {7{header_byte[m]}};
    end
  end

  // FIELD CHECKS
  logic [28:0] field;
  logic        field_zero;
  logic        length_small;
  logic        header_done;

  assign field = tag[31:3];
  assign field_zero = field == '0;
  assign length_small = length_raw[34:24] == '0;

  always_comb begin
    header_done = 1'b1;
    if (is_varint) begin
      header_done = value_done;
    end
    if (is_length) begin
      header_done = length_done & length_small;
    end
  end

  // VALUE POSITION
  // Byte counts come from the one-hot sizes by table, so the next start needs
  // one add ahead of the carry select and no chain of small adds.
  logic [2:0] tag_count;
  logic [3:0] both_count;              // tag and second varint together
  logic [3:0] short_count;             // tag and any value that is not length-delimited
  logic [5:0] value_offset;
  logic [6:0] length_base;
  logic [6:0] low_sum;
  logic [18:0] high_plain;
  logic [18:0] high_carried;

  always_comb begin
    tag_count = '0;
    both_count = '0;
    for (int k = 0; k < TAG_BYTES; k++) begin
      tag_count = tag_count | ({3{tag_size[k]}} & 3'(k + 1));
      for (int m = 0; m < HEADER_BYTES; m++) begin
        both_count = both_count | ({4{tag_size[k] & header_size[m]}} & 4'(k + m + 2));
      end
    end
  end

  always_comb begin
    short_count = both_count;
    if (is_fixed64) begin
      short_count = 4'(tag_count) + 4'd8;
    end
    if (is_fixed32) begin
      short_count = 4'(tag_count) + 4'd4;
    end
  end

  assign value_offset = 6'(OFFSET) + (is_length ? 6'(both_count) : 6'(tag_count));

  // NEXT START
  // The upper length bits take the carry of the low sum by a select, so the
  // increment runs beside the low add instead of after it.
  assign length_base = 7'(OFFSET) + (is_length ? 7'(length_raw[5:0]) : 7'd0);
  assign low_sum = length_base + 7'(short_count);
  assign high_plain = is_length ? 19'(length_raw[23:6]) : 19'd0;
  assign high_carried = is_length ? 19'(length_raw[23:6]) + 19'd1 : 19'd1;

  // OUTPUTS
  assign decode.ok = tag_done & wire_legal & ~field_zero & header_done;
  assign decode.field = field;
  assign decode.wire_type = is_fixed32 ? WIRE_FIXED32 : wire_raw[1:0];
  assign decode.value_offset = value_offset;
  assign decode.next = {low_sum[6] ? high_carried : high_plain, low_sum[5:0]};
  assign decode.hash0 = field_fold0(field);
  assign decode.hash1 = field_fold1(field);

endmodule
