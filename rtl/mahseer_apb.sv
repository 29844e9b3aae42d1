// APB register bridge

module mahseer_apb (
  // APB side
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        clk_side_rst_n,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  // register side
  input  logic        clk,
  input  logic        rst_n,
  output logic        access_valid,
  output logic        access_write,
  output logic [11:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata,
  input  logic        access_slverr
);

  logic        request;
  logic        request_write;
  logic [11:0] request_addr;
  logic [31:0] request_wdata;
  logic        acknowledge_pclk;
  logic        ready;
  logic        slverr;
  logic [31:0] rdata;
  logic        transfer;

  logic        request_clk;
  logic        armed;
  logic        take;
  logic        decoding;
  logic        pending;
  logic        acknowledge;
  logic [31:0] response_rdata;
  logic        response_slverr;

  // APB side

  assign transfer = apb_sel & apb_enable & ~ready;

  mahseer_sync u_acknowledge_sync (
    .clk(pclk),
    .data_in(acknowledge),
    .data_out(acknowledge_pclk)
  );

  // Answer with an error at once while the clk side is in reset, and drop a waiting
  // request, because the clk side has lost it.
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      request <= 1'b0;
      ready <= 1'b0;
      slverr <= 1'b0;
    end else begin
      ready <= 1'b0;
      slverr <= 1'b0;
      if (!clk_side_rst_n) begin
        request <= 1'b0;
        ready <= transfer;
        slverr <= transfer;
      end else if (request) begin
        if (acknowledge_pclk) begin
          request <= 1'b0;
          ready <= 1'b1;
          slverr <= response_slverr;
        end
      end else if (transfer && !acknowledge_pclk) begin
        request <= 1'b1;
      end
    end
  end

  // hold the access fields
  always_ff @(posedge pclk) begin
    if (transfer && !request) begin
      request_write <= apb_write;
      request_addr <= apb_addr;
      request_wdata <= apb_wdata;
    end
  end

  // capture read data
  always_ff @(posedge pclk) begin
    if (!clk_side_rst_n) begin
      rdata <= 32'h0;
    end else if (request && acknowledge_pclk) begin
      rdata <= response_rdata;
    end
  end

  // Gate the outputs with the synchronized reset, so that they fall as soon as presetn does.
  assign apb_ready = ready & apb_rst_n;
  assign apb_slverr = slverr & apb_rst_n;
  assign apb_rdata = rdata;

  // clk side

  mahseer_sync u_request_sync (
    .clk(clk),
    .data_in(request),
    .data_out(request_clk)
  );

  // A request still high from before a reset was already answered with an error on the
  // APB side, so wait for it to fall before taking the next one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (!request_clk) begin
      armed <= 1'b1;
    end
  end

  assign take = armed & request_clk & ~decoding & ~pending & ~acknowledge;

  // Give the fields a cycle of their own before the access, in which the registers
  // decode the address.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decoding <= 1'b0;
      pending <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      decoding <= take;
      pending <= decoding;
      if (pending) begin
        acknowledge <= 1'b1;
      end else if (!request_clk) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // capture the fields into clk
  always_ff @(posedge clk) begin
    if (take) begin
      access_write <= request_write;
      access_addr <= request_addr;
      access_wdata <= request_wdata;
    end
  end

  assign access_valid = pending;

  // hold the response for the APB side
  always_ff @(posedge clk) begin
    if (pending) begin
      response_rdata <= access_rdata;
      response_slverr <= access_slverr;
    end
  end

endmodule
