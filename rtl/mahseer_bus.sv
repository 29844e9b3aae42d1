// Buffer bus pipeline

module mahseer_bus (
  input  logic         bus_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [575:0] in_data,
  output logic         out_valid,
  output logic [575:0] out_data
);

  logic         accept;
  logic         first_clk;
  logic         first_valid;
  logic [575:0] first_data;
  logic         second_clk;
  logic         second_valid;
  logic [575:0] second_data;

  // drop words while in reset
  assign accept = in_valid & rst_n;

  // Load the data through clock gates rather than enables, because bus_in_valid
  // arrives late and could not reach 576 multiplexers in the cycle.

  // register the first stage, two thirds up the spine
  always_ff @(posedge bus_clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
    end else begin
      first_valid <= in_valid;
    end
  end

  mahseer_clock_gate u_first_gate (
    .clk(bus_clk),
    .enable(accept),
    .scan_en(scan_en),
    .clk_gated(first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_data <= in_data;
  end

  // register the second stage, one third up the spine
  always_ff @(posedge bus_clk) begin
    if (!rst_n) begin
      second_valid <= 1'b0;
    end else begin
      second_valid <= first_valid;
    end
  end

  mahseer_clock_gate u_second_gate (
    .clk(bus_clk),
    .enable(first_valid),
    .scan_en(scan_en),
    .clk_gated(second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_data <= first_data;
  end

  assign out_valid = second_valid;
  assign out_data = second_data;

endmodule
