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

  // fold the key bytes, rotating each by its own amount for way 1
  always_comb begin
    bucket0 = 8'd0;
    bucket1 = 8'd0;
    for (int j = 0; j < CHUNKS; j++) begin
      bucket0 = bucket0 ^ padded[8*j +: 8];
      bucket1 = bucket1 ^ rotate_left(padded[8*j +: 8], (j % 7) + 1);
    end
  end

  function automatic logic [7:0] rotate_left(input logic [7:0] value, input int amount);
    logic [15:0] doubled;
    doubled = {value, value} << amount;
    return doubled[15:8];
  endfunction

endmodule
