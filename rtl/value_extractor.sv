// Decode of one lane's value bytes to a 64-bit column value.
module value_extractor
  import projector_pkg::*;
(
  input  logic [72:0] value_bytes,  // nine bytes and the low bit of the tenth
  input  logic [1:0]  wire_type,
  input  logic [1:0]  decode,
  output logic [63:0] value
);

  // VARINT GROUPS
  logic [63:0] varint_value;
  logic [63:0] zigzag_value;

  always_comb begin
    logic live;                      // every earlier byte has its continuation bit set
    live = 1'b1;
    for (int i = 0; i < 9; i++) begin
      varint_value[7 * i +: 7] = value_bytes[8 * i +: 7] & {7{live}};
      live = live & value_bytes[8 * i + 7];
    end
    varint_value[63] = value_bytes[72] & live;
  end

  assign zigzag_value = {1'b0, varint_value[63:1]} ^ {64{varint_value[0]}};

  // FIXED WIDTHS
  logic [63:0] fixed32_value;
  logic [63:0] signed32_value;

  assign fixed32_value = {32'd0, value_bytes[31:0]};
  assign signed32_value = {{32{value_bytes[31]}}, value_bytes[31:0]};

  // FORMAT SELECT
  always_comb begin
    case (wire_type)
      WIRE_VARINT: value = (decode == DECODE_ZIGZAG) ? zigzag_value : varint_value;
      WIRE_FIXED64: value = value_bytes[63:0];
      WIRE_FIXED32: value = (decode == DECODE_SIGN32) ? signed32_value : fixed32_value;
      default: value = {40'd0, value_bytes[23:0]};
    endcase
  end

endmodule
