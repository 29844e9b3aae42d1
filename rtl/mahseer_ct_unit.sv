// Contract table

module mahseer_ct_unit
  import mahseer_pkg::*;
(
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic [7:4]             lookup_valid,
  input  logic [GROUP_BITS-1:0]  source_group,
  input  logic [GROUP_BITS-1:0]  destination_group,
  input  logic [7:0]             proto,
  input  logic [7:0]             class_value,
  input  logic [ACTION_BITS-1:0] default_action,
  input  logic [1:0]             ct_access,
  input  logic                   ct_write,
  input  logic [7:0]             ct_address,
  input  logic [CT_ROW_BITS-1:0] ct_data,
  output logic [GROUP_BITS-1:0]  result_source_group,
  output logic [GROUP_BITS-1:0]  result_destination_group,
  output logic [ACTION_BITS-1:0] result_action,
  output logic [CT_ROW_BITS-1:0] way0_row,
  output logic [CT_ROW_BITS-1:0] way1_row
);

  logic                   stage5_clk;
  logic [GROUP_BITS-1:0]  stage5_source_group;
  logic [GROUP_BITS-1:0]  stage5_destination_group;
  logic [7:0]             stage5_proto;
  logic [CT_KEY_BITS-1:0] key;
  logic [7:0]             key_hash [2];

  logic                   stage6_clk;
  logic [CT_KEY_BITS-1:0] stage6_key;
  logic [7:0]             bucket [2];

  logic [1:0]             bank_enable;
  logic [1:0]             bank_write;
  logic [7:0]             bank_address [2];

  logic [3:0]             rule_valid;
  logic [CT_KEY_BITS-1:0] rule_key [4];
  logic [ACTION_BITS-1:0] rule_action [4];
  logic [3:0]             hit;

  logic                   stage8_clk;
  logic [3:0]             stage8_hit;
  logic [ACTION_BITS-1:0] stage8_action [4];

  // stage 5 groups and protocol
  mahseer_clock_gate u_gate_stage5 (
    .clk       (clk),
    .enable    (lookup_valid[4]),
    .scan_en   (scan_en),
    .clk_gated (stage5_clk)
  );

  always_ff @(posedge stage5_clk) begin
    stage5_source_group <= source_group;
    stage5_destination_group <= destination_group;
    stage5_proto <= proto;
  end

  // The class joins the key in its read cycle, and the hash follows.
  assign key = {stage5_source_group, stage5_destination_group, stage5_proto, class_value};

  mahseer_hash #(
    .KEY_BITS (CT_KEY_BITS)
  ) u_hash (
    .key     (key),
    .bucket0 (key_hash[0]),
    .bucket1 (key_hash[1])
  );

  // stage 6 buckets and key
  mahseer_clock_gate u_gate_stage6 (
    .clk       (clk),
    .enable    (lookup_valid[5]),
    .scan_en   (scan_en),
    .clk_gated (stage6_clk)
  );

  always_ff @(posedge stage6_clk) begin
    bucket <= key_hash;
    stage6_key <= key;
  end

  // memory ports
  always_comb begin
    for (int way = 0; way < 2; way++) begin
      bank_enable[way] = lookup_valid[6] | ct_access[way];
      bank_write[way] = ct_access[way] & ct_write;
      bank_address[way] = ct_access[way] ? ct_address : bucket[way];
    end
  end

  // way 0 memories
  mahseer_sram_256x64 u_way0_bank0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (ct_data[63:0]),
    .read_data  (way0_row[63:0])
  );

  mahseer_sram_256x64 u_way0_bank1 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (ct_data[127:64]),
    .read_data  (way0_row[127:64])
  );

  // way 1 memories
  mahseer_sram_256x64 u_way1_bank0 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (ct_data[63:0]),
    .read_data  (way1_row[63:0])
  );

  mahseer_sram_256x64 u_way1_bank1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (ct_data[127:64]),
    .read_data  (way1_row[127:64])
  );

  // rule fields: valid 63, key 62:15, action 14:0
  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      rule_valid[slot] = way0_row[CT_RULE_BITS*slot + 63];
      rule_key[slot] = way0_row[CT_RULE_BITS*slot + 15 +: CT_KEY_BITS];
      rule_action[slot] = way0_row[CT_RULE_BITS*slot +: ACTION_BITS];
      rule_valid[2 + slot] = way1_row[CT_RULE_BITS*slot + 63];
      rule_key[2 + slot] = way1_row[CT_RULE_BITS*slot + 15 +: CT_KEY_BITS];
      rule_action[2 + slot] = way1_row[CT_RULE_BITS*slot +: ACTION_BITS];
    end
  end

  // four slot compares
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      hit[slot] = rule_valid[slot] & (rule_key[slot] == stage6_key);
    end
  end

  // The hits and actions are registered in the read cycle, and the action is
  // chosen in the next one.
  mahseer_clock_gate u_gate_stage8 (
    .clk       (clk),
    .enable    (lookup_valid[7]),
    .scan_en   (scan_en),
    .clk_gated (stage8_clk)
  );

  always_ff @(posedge stage8_clk) begin
    stage8_hit <= hit;
    stage8_action <= rule_action;
    result_source_group <= stage6_key[47:32];
    result_destination_group <= stage6_key[31:16];
  end

  // first match in way and slot order, else the default
  always_comb begin
    if (stage8_hit[0]) begin
      result_action = stage8_action[0];
    end else if (stage8_hit[1]) begin
      result_action = stage8_action[1];
    end else if (stage8_hit[2]) begin
      result_action = stage8_action[2];
    end else if (stage8_hit[3]) begin
      result_action = stage8_action[3];
    end else begin
      result_action = default_action;
    end
  end

endmodule
