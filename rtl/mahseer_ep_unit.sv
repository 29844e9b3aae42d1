// Endpoint table

module mahseer_ep_unit
  import mahseer_pkg::*;
(
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic [3:0]             lookup_valid,
  input  logic [23:0]            seg_id,
  input  logic [127:0]           src_addr,
  input  logic [127:0]           dst_addr,
  input  logic [1:0]             ep_access,
  input  logic                   ep_write,
  input  logic [7:0]             ep_address,
  input  logic [EP_ROW_BITS-1:0] ep_data,
  output logic [GROUP_BITS-1:0]  source_group,
  output logic [GROUP_BITS-1:0]  destination_group,
  output logic [EP_ROW_BITS-1:0] way0_row,
  output logic [EP_ROW_BITS-1:0] way1_row
);

  logic [7:0]             source_hash [2];
  logic [7:0]             destination_hash [2];

  logic                   stage1_clk;
  logic [7:0]             source_bucket [2];
  logic [7:0]             destination_bucket [2];

  logic                   stage2_clk;
  logic [23:0]            key_seg_id;
  logic [127:0]           key_source;
  logic [127:0]           key_destination;

  logic [1:0]             bank_enable;
  logic [1:0]             bank_write;
  logic [7:0]             bank_address [2];

  logic [EP_KEY_BITS-1:0] compare_key;
  logic [3:0]             entry_valid;
  logic [EP_KEY_BITS-1:0] entry_key [4];
  logic [GROUP_BITS-1:0]  entry_group [4];
  logic [3:0]             hit;

  logic                   stage3_clk;
  logic [3:0]             source_hit;
  logic [GROUP_BITS-1:0]  source_candidate [4];
  logic                   stage4_clk;
  logic [3:0]             destination_hit;
  logic [GROUP_BITS-1:0]  destination_candidate [4];

  // first match in way and slot order, else group 0
  function automatic logic [GROUP_BITS-1:0] first_group(input logic [3:0] found, input logic [GROUP_BITS-1:0] group [4]);
    if (found[0]) begin
      return group[0];
    end else if (found[1]) begin
      return group[1];
    end else if (found[2]) begin
      return group[2];
    end else if (found[3]) begin
      return group[3];
    end
    return '0;
  endfunction

  // bucket hashes
  mahseer_hash #(
    .KEY_BITS (EP_KEY_BITS)
  ) u_hash_source (
    .key     ({seg_id, src_addr}),
    .bucket0 (source_hash[0]),
    .bucket1 (source_hash[1])
  );

  mahseer_hash #(
    .KEY_BITS (EP_KEY_BITS)
  ) u_hash_destination (
    .key     ({seg_id, dst_addr}),
    .bucket0 (destination_hash[0]),
    .bucket1 (destination_hash[1])
  );

  // stage 1 buckets
  mahseer_clock_gate u_gate_stage1 (
    .clk       (clk),
    .enable    (lookup_valid[0]),
    .scan_en   (scan_en),
    .clk_gated (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    source_bucket <= source_hash;
    destination_bucket <= destination_hash;
  end

  // stage 2 keys
  mahseer_clock_gate u_gate_stage2 (
    .clk       (clk),
    .enable    (lookup_valid[1]),
    .scan_en   (scan_en),
    .clk_gated (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    key_seg_id <= seg_id;
    key_source <= src_addr;
    key_destination <= dst_addr;
  end

  // Each way is read twice in a slot, for the source and then for the
  // destination bucket. An update uses the first cycle of its own slot.
  always_comb begin
    for (int way = 0; way < 2; way++) begin
      bank_enable[way] = lookup_valid[1] | lookup_valid[2] | ep_access[way];
      bank_write[way] = ep_access[way] & ep_write;
      if (ep_access[way]) begin
        bank_address[way] = ep_address;
      end else if (lookup_valid[1]) begin
        bank_address[way] = source_bucket[way];
      end else begin
        bank_address[way] = destination_bucket[way];
      end
    end
  end

  // way 0 memories
  mahseer_sram_256x128 u_way0_bank0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (ep_data[127:0]),
    .read_data  (way0_row[127:0])
  );

  mahseer_sram_256x128 u_way0_bank1 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (ep_data[255:128]),
    .read_data  (way0_row[255:128])
  );

  mahseer_sram_256x128 u_way0_bank2 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (ep_data[383:256]),
    .read_data  (way0_row[383:256])
  );

  // way 1 memories
  mahseer_sram_256x128 u_way1_bank0 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (ep_data[127:0]),
    .read_data  (way1_row[127:0])
  );

  mahseer_sram_256x128 u_way1_bank1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (ep_data[255:128]),
    .read_data  (way1_row[255:128])
  );

  mahseer_sram_256x128 u_way1_bank2 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (ep_data[383:256]),
    .read_data  (way1_row[383:256])
  );

  // four slot compares
  assign compare_key = {key_seg_id, lookup_valid[2] ? key_source : key_destination};

  // entry fields: valid 191, key 190:39, group 38:23
  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      entry_valid[slot] = way0_row[EP_ENTRY_BITS*slot + 191];
      entry_key[slot] = way0_row[EP_ENTRY_BITS*slot + 39 +: EP_KEY_BITS];
      entry_group[slot] = way0_row[EP_ENTRY_BITS*slot + 23 +: GROUP_BITS];
      entry_valid[2 + slot] = way1_row[EP_ENTRY_BITS*slot + 191];
      entry_key[2 + slot] = way1_row[EP_ENTRY_BITS*slot + 39 +: EP_KEY_BITS];
      entry_group[2 + slot] = way1_row[EP_ENTRY_BITS*slot + 23 +: GROUP_BITS];
    end
  end

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      hit[slot] = entry_valid[slot] & (entry_key[slot] == compare_key);
    end
  end

  // The hits and groups are registered in the read cycle, and the group is
  // chosen in the next one, to leave the compares the whole cycle.
  mahseer_clock_gate u_gate_stage3 (
    .clk       (clk),
    .enable    (lookup_valid[2]),
    .scan_en   (scan_en),
    .clk_gated (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    source_hit <= hit;
    source_candidate <= entry_group;
  end

  mahseer_clock_gate u_gate_stage4 (
    .clk       (clk),
    .enable    (lookup_valid[3]),
    .scan_en   (scan_en),
    .clk_gated (stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    destination_hit <= hit;
    destination_candidate <= entry_group;
  end

  assign source_group = first_group(source_hit, source_candidate);
  assign destination_group = first_group(destination_hit, destination_candidate);

endmodule
