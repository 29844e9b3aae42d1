// Update port

module mahseer_update_unit
  import mahseer_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   upd_valid,
  input  logic                   upd_valid_q,
  input  logic                   upd_write,
  input  logic [2:0]             upd_table,
  input  logic [7:0]             upd_addr,
  input  logic [EP_ROW_BITS-1:0] upd_wdata,
  output logic                   level1_write,
  output logic                   live_write,
  output logic [5:0]             level1_address,
  output logic [15:0]            level1_data,
  output logic [1:0]             ep_access,
  output logic                   ep_write,
  output logic [7:0]             ep_address,
  output logic [EP_ROW_BITS-1:0] ep_data,
  output logic                   level2_access,
  output logic                   level2_write,
  output logic [5:0]             level2_address,
  output logic [255:0]           level2_data,
  output logic                   class_access,
  output logic                   class_write,
  output logic [7:0]             class_address,
  output logic [31:0]            class_data,
  output logic [1:0]             ct_access,
  output logic                   ct_write,
  output logic [7:0]             ct_address,
  output logic [CT_ROW_BITS-1:0] ct_data,
  input  logic [15:0]            level1_row,
  input  logic                   live_copy,
  input  logic [EP_ROW_BITS-1:0] ep_way0_row,
  input  logic [EP_ROW_BITS-1:0] ep_way1_row,
  input  logic [255:0]           level2_row,
  input  logic [31:0]            class_row,
  input  logic [CT_ROW_BITS-1:0] ct_way0_row,
  input  logic [CT_ROW_BITS-1:0] ct_way1_row,
  output logic                   upd_rvalid,
  output logic [EP_ROW_BITS-1:0] upd_rdata
);

  // An access stands in for a descriptor accepted at edge A, two edges after
  // its port register, and meets each table at that descriptor's edge.
  // update_valid[n] is set in the cycle before edge A+n.
  logic [6:0]             update_valid;

  logic                   port_clk;
  logic                   port_write;
  logic [2:0]             port_table;
  logic [7:0]             port_address;
  logic [EP_ROW_BITS-1:0] port_wdata;

  logic                   stage0_clk;
  logic                   stage0_write;
  logic [2:0]             stage0_table;
  logic [7:0]             stage0_address;
  logic [EP_ROW_BITS-1:0] stage0_data;

  logic                   stage2_clk;
  logic                   stage2_write;
  logic [2:0]             stage2_table;
  logic [7:0]             stage2_address;
  logic [255:0]           stage2_data;

  logic                   stage4_clk;
  logic                   stage4_write;
  logic [2:0]             stage4_table;
  logic [7:0]             stage4_address;
  logic [CT_ROW_BITS-1:0] stage4_data;

  logic                   stage6_clk;
  logic                   stage6_write;
  logic [7:0]             stage6_address;
  logic [CT_ROW_BITS-1:0] stage6_data;

  logic                   return_level1;
  logic                   return_live;
  logic [1:0]             return_ep;
  logic                   return_level2;
  logic                   return_class;
  logic [1:0]             return_ct;
  logic                   returning;
  logic                   read_clk;
  logic [EP_ROW_BITS-1:0] read_row;

  // port register
  mahseer_clock_gate u_gate_port (
    .clk       (clk),
    .enable    (upd_valid),
    .scan_en   (scan_en),
    .clk_gated (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_write <= upd_write;
    port_table <= upd_table;
    port_address <= upd_addr;
    port_wdata <= upd_wdata;
  end

  // update valid pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= '0;
    end else begin
      update_valid <= {update_valid[5:0], upd_valid_q};
    end
  end

  // level one and live copy
  assign level1_write = update_valid[0] & port_write & (port_table == TABLE_RANGE_L1);
  assign live_write = update_valid[0] & port_write & (port_table == TABLE_LIVE_COPY);
  assign level1_address = port_address[5:0];
  assign level1_data = port_wdata[15:0];

  // stage 0 row
  mahseer_clock_gate u_gate_stage0 (
    .clk       (clk),
    .enable    (update_valid[0]),
    .scan_en   (scan_en),
    .clk_gated (stage0_clk)
  );

  always_ff @(posedge stage0_clk) begin
    stage0_write <= port_write;
    stage0_table <= port_table;
    stage0_address <= port_address;
    stage0_data <= port_wdata;
  end

  // endpoint access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ep_access <= '0;
    end else begin
      ep_access[0] <= update_valid[1] & (stage0_table == TABLE_EP_WAY0);
      ep_access[1] <= update_valid[1] & (stage0_table == TABLE_EP_WAY1);
    end
  end

  assign ep_write = stage0_write;
  assign ep_address = stage0_address;
  assign ep_data = stage0_data;

  // stage 2
  mahseer_clock_gate u_gate_stage2 (
    .clk       (clk),
    .enable    (update_valid[2]),
    .scan_en   (scan_en),
    .clk_gated (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_write <= stage0_write;
    stage2_table <= stage0_table;
    stage2_address <= stage0_address;
    stage2_data <= stage0_data[255:0];
  end

  // level-two access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level2_access <= 1'b0;
    end else begin
      level2_access <= update_valid[2] & (stage0_table == TABLE_RANGE_L2);
    end
  end

  assign level2_write = stage2_write;
  assign level2_address = stage2_address[5:0];
  assign level2_data = stage2_data;

  // stage 4
  mahseer_clock_gate u_gate_stage4 (
    .clk       (clk),
    .enable    (update_valid[4]),
    .scan_en   (scan_en),
    .clk_gated (stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    stage4_write <= stage2_write;
    stage4_table <= stage2_table;
    stage4_address <= stage2_address;
    stage4_data <= stage2_data[CT_ROW_BITS-1:0];
  end

  // class access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      class_access <= 1'b0;
    end else begin
      class_access <= update_valid[4] & (stage2_table == TABLE_RANGE_CLASS);
    end
  end

  assign class_write = stage4_write;
  assign class_address = stage4_address;
  assign class_data = stage4_data[31:0];

  // stage 6 contract row

  mahseer_clock_gate u_gate_stage6 (
    .clk       (clk),
    .enable    (update_valid[6]),
    .scan_en   (scan_en),
    .clk_gated (stage6_clk)
  );

  always_ff @(posedge stage6_clk) begin
    stage6_write <= stage4_write;
    stage6_address <= stage4_address;
    stage6_data <= stage4_data;
  end

  // contract access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ct_access <= '0;
    end else begin
      ct_access[0] <= update_valid[6] & (stage4_table == TABLE_CT_WAY0);
      ct_access[1] <= update_valid[6] & (stage4_table == TABLE_CT_WAY1);
    end
  end

  assign ct_write = stage6_write;
  assign ct_address = stage6_address;
  assign ct_data = stage6_data;

  // read returns, one cycle before the data is captured
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_level1 <= 1'b0;
      return_live <= 1'b0;
      return_ep <= '0;
      return_level2 <= 1'b0;
      return_class <= 1'b0;
      return_ct <= '0;
    end else begin
      return_level1 <= upd_valid_q & ~port_write & (port_table == TABLE_RANGE_L1);
      return_live <= upd_valid_q & ~port_write & (port_table == TABLE_LIVE_COPY);
      return_ep <= ep_access & {2{~ep_write}};
      return_level2 <= level2_access & ~level2_write;
      return_class <= class_access & ~class_write;
      return_ct <= ct_access & {2{~ct_write}};
    end
  end

  assign returning = return_level1 | return_live | (|return_ep) | return_level2 | return_class | (|return_ct);

  // select the returning row
  always_comb begin
    read_row = '0;
    read_row[15:0] = read_row[15:0] | ({16{return_level1}} & level1_row);
    read_row[0] = read_row[0] | (return_live & live_copy);
    read_row = read_row | ({EP_ROW_BITS{return_ep[0]}} & ep_way0_row);
    read_row = read_row | ({EP_ROW_BITS{return_ep[1]}} & ep_way1_row);
    read_row[255:0] = read_row[255:0] | ({256{return_level2}} & level2_row);
    read_row[31:0] = read_row[31:0] | ({32{return_class}} & class_row);
    read_row[CT_ROW_BITS-1:0] = read_row[CT_ROW_BITS-1:0] | ({CT_ROW_BITS{return_ct[0]}} & ct_way0_row);
    read_row[CT_ROW_BITS-1:0] = read_row[CT_ROW_BITS-1:0] | ({CT_ROW_BITS{return_ct[1]}} & ct_way1_row);
  end

  // read data register
  mahseer_clock_gate u_gate_read (
    .clk       (clk),
    .enable    (returning),
    .scan_en   (scan_en),
    .clk_gated (read_clk)
  );

  always_ff @(posedge read_clk) begin
    upd_rdata <= read_row;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_rvalid <= 1'b0;
    end else begin
      upd_rvalid <= returning;
    end
  end

endmodule
