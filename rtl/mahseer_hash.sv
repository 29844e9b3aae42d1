// Bucket hash of a table key

module mahseer_hash #(
  parameter int KEY_BITS = 152
) (
  input  logic [KEY_BITS-1:0] key,
  output logic [7:0]          bucket0,
  output logic [7:0]          bucket1
);

  localparam int CHUNKS = (KEY_BITS + 7) / 8;

  logic [CHUNKS*8-1:0] padded;

  assign padded = {{(CHUNKS*8-KEY_BITS){1'b0}}, key};

  // fold the key bytes; way 1 scales byte j by 2^(j+1) in GF(2^8)
  always_comb begin
    bucket0 = 8'd0;
    bucket1 = 8'd0;
    for (int j = 0; j < CHUNKS; j++) begin
      bucket0 = bucket0 ^ padded[8*j +: 8];
      bucket1 = bucket1 ^ field_multiply(padded[8*j +: 8], field_power(j + 1));
    end
  end

  function automatic logic [7:0] field_double(input logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? 8'h1B : 8'h00);
  endfunction

  function automatic logic [7:0] field_power(input int exponent);
    logic [7:0] power;
    power = 8'h01;
    for (int step = 0; step < exponent; step++) begin
      power = field_double(power);
    end
    return power;
  endfunction

  function automatic logic [7:0] field_multiply(input logic [7:0] value, input logic [7:0] factor);
    logic [7:0] product;
    logic [7:0] shifted;
    product = 8'h00;
    shifted = value;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (factor[bit_index]) begin
        product = product ^ shifted;
      end
      shifted = field_double(shifted);
    end
    return product;
  endfunction

endmodule
