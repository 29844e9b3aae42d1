// Destination port range search

module mahseer_range_unit #(
  parameter int L1_FANOUT = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [4:0]   lookup_valid,
  input  logic [15:0]  dport,
  input  logic         level1_write,
  input  logic         live_write,
  input  logic [5:0]   level1_address,
  input  logic [15:0]  level1_data,
  input  logic         level2_access,
  input  logic         level2_write,
  input  logic [5:0]   level2_address,
  input  logic [255:0] level2_data,
  input  logic         class_access,
  input  logic         class_write,
  input  logic [7:0]   class_address,
  input  logic [31:0]  class_data,
  output logic [7:0]   class_value,
  output logic [15:0]  level1_row,
  output logic         live_copy,
  output logic [255:0] level2_row,
  output logic [31:0]  class_row
);

  logic [15:0]          boundary_a [32];
  logic [15:0]          boundary_b [32];
  logic [L1_FANOUT-1:1] passed_a;
  logic [L1_FANOUT-1:1] passed_b;
  logic [4:0]           level1_count;
  logic [15:1]          level2_passed;
  logic [3:0]           level2_count;

  logic                 stage1_clk;
  logic [L1_FANOUT-1:1] stage1_passed_a;
  logic [L1_FANOUT-1:1] stage1_passed_b;
  logic [15:0]          stage1_dport;
  logic                 stage1_copy;
  logic                 stage2_clk;
  logic [5:0]           stage2_row;
  logic [15:0]          stage2_dport;
  logic                 stage4_clk;
  logic [5:0]           stage4_row;
  logic [15:1]          stage4_passed;
  logic [1:0]           class_byte;

  // Sum the bits in a balanced tree to keep the count shallow.
  function automatic logic [5:0] count_ones(input logic [31:0] bits);
    logic [1:0] sum2 [16];
    logic [2:0] sum4 [8];
    logic [3:0] sum8 [4];
    logic [4:0] sum16 [2];
    for (int n = 0; n < 16; n++) begin
      sum2[n] = {1'b0, bits[2*n]} + {1'b0, bits[2*n+1]};
    end
    for (int n = 0; n < 8; n++) begin
      sum4[n] = {1'b0, sum2[2*n]} + {1'b0, sum2[2*n+1]};
    end
    for (int n = 0; n < 4; n++) begin
      sum8[n] = {1'b0, sum4[2*n]} + {1'b0, sum4[2*n+1]};
    end
    for (int n = 0; n < 2; n++) begin
      sum16[n] = {1'b0, sum8[2*n]} + {1'b0, sum8[2*n+1]};
    end
    return {1'b0, sum16[0]} + {1'b0, sum16[1]};
  endfunction

  // live copy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live_copy <= 1'b0;
    end else if (live_write) begin
      live_copy <= level1_data[0];
    end
  end

  // level-one boundaries, both copies
  for (genvar index = 0; index < 32; index++) begin : g_boundary
    if (index < L1_FANOUT) begin : g_used
      logic        copy_a_clk;
      logic        copy_b_clk;
      logic [15:0] copy_a;
      logic [15:0] copy_b;

      mahseer_clock_gate u_gate_a (
        .clk       (clk),
        .enable    (level1_write && level1_address == 6'(index)),
        .scan_en   (scan_en),
        .clk_gated (copy_a_clk)
      );

      mahseer_clock_gate u_gate_b (
        .clk       (clk),
        .enable    (level1_write && level1_address == 6'(32 + index)),
        .scan_en   (scan_en),
        .clk_gated (copy_b_clk)
      );

      always_ff @(posedge copy_a_clk) begin
        copy_a <= level1_data;
      end

      always_ff @(posedge copy_b_clk) begin
        copy_b <= level1_data;
      end

      assign boundary_a[index] = copy_a;
      assign boundary_b[index] = copy_b;
    end else begin : g_absent
      assign boundary_a[index] = '0;
      assign boundary_b[index] = '0;
    end
  end

  // level-one read
  assign level1_row = level1_address[5] ? boundary_b[level1_address[4:0]] : boundary_a[level1_address[4:0]];

  // level-one compare, both copies
  always_comb begin
    for (int index = 1; index < L1_FANOUT; index++) begin
      passed_a[index] = boundary_a[index] <= dport;
      passed_b[index] = boundary_b[index] <= dport;
    end
  end

  // Register both copies' compares and choose the copy in the next cycle.
  // Synthesis would otherwise share one set of comparators behind the copy
  // select, whose fan-out then lengthens the compare.
  mahseer_clock_gate u_gate_stage1 (
    .clk       (clk),
    .enable    (lookup_valid[0]),
    .scan_en   (scan_en),
    .clk_gated (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_passed_a <= passed_a;
    stage1_passed_b <= passed_b;
    stage1_dport <= dport;
    stage1_copy <= live_copy;
  end

  // level-one count
  assign level1_count = 5'(count_ones(32'({stage1_copy ? stage1_passed_b : stage1_passed_a, 1'b0})));

  mahseer_clock_gate u_gate_stage2 (
    .clk       (clk),
    .enable    (lookup_valid[1]),
    .scan_en   (scan_en),
    .clk_gated (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_row <= {stage1_copy, level1_count};
    stage2_dport <= stage1_dport;
  end

  // level two
  mahseer_sram_64x256 u_level2 (
    .clk        (clk),
    .enable     (lookup_valid[2] | level2_access),
    .write      (level2_access & level2_write),
    .address    (level2_access ? level2_address : stage2_row),
    .write_data (level2_data),
    .read_data  (level2_row)
  );

  always_comb begin
    for (int index = 1; index < 16; index++) begin
      level2_passed[index] = level2_row[16*index +: 16] <= stage2_dport;
    end
  end

  mahseer_clock_gate u_gate_stage4 (
    .clk       (clk),
    .enable    (lookup_valid[3]),
    .scan_en   (scan_en),
    .clk_gated (stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    stage4_row <= stage2_row;
    stage4_passed <= level2_passed;
  end

  // The level-two count drives the class address without a register.
  assign level2_count = 4'(count_ones(32'({stage4_passed, 1'b0})));

  // classes
  mahseer_sram_256x32 u_class (
    .clk        (clk),
    .enable     (lookup_valid[4] | class_access),
    .write      (class_access & class_write),
    .address    (class_access ? class_address : {stage4_row, level2_count[3:2]}),
    .write_data (class_data),
    .read_data  (class_row)
  );

  // class byte, in the read cycle
  always_ff @(posedge clk) begin
    class_byte <= level2_count[1:0];
  end

  assign class_value = class_row[8*class_byte +: 8];

endmodule
