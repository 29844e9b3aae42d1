// Slice smoke test

`timescale 1ns/1ps

module slice_smoke_tb #(
  parameter int FANOUT = mahseer_pkg::L1_FANOUT
);

  localparam int ADDRESSES = 16;
  localparam int KEYS = 2 * ADDRESSES;
  localparam int RULES = 200;
  localparam int LOOKUPS = 4000;
  localparam logic [14:0] DEFAULT_ACTION = 15'h2C5A;

  typedef struct packed {
    logic         write;
    logic [2:0]   table_code;
    logic [7:0]   address;
    logic [383:0] data;
  } update_t;

  typedef struct packed {
    int           edge_number;
    logic         write;
    logic [2:0]   table_code;
    logic [7:0]   address;
    logic [383:0] data;
  } pending_t;

  typedef struct packed {
    int          edge_number;
    logic [11:0] tag;
    logic [15:0] source_group;
    logic [15:0] destination_group;
    logic [14:0] action;
  } expected_t;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         lookup_en = 1'b0;
  logic         desc_valid = 1'b0;
  logic         desc_ready;
  logic [23:0]  desc_seg_id = '0;
  logic [127:0] desc_src_addr = '0;
  logic [127:0] desc_dst_addr = '0;
  logic [7:0]   desc_proto = '0;
  logic [15:0]  desc_dport = '0;
  logic [11:0]  desc_tag = '0;
  logic         res_valid;
  logic [11:0]  res_tag;
  logic [15:0]  res_src_group;
  logic [15:0]  res_dst_group;
  logic [14:0]  res_action;
  logic         upd_slot = 1'b0;
  logic         upd_valid = 1'b0;
  logic         upd_write = 1'b0;
  logic [2:0]   upd_table = '0;
  logic [7:0]   upd_addr = '0;
  logic [383:0] upd_wdata = '0;
  logic         upd_rvalid;
  logic [383:0] upd_rdata;
  logic [3:0]   scan_out;

  // table image as the slice should hold it
  logic [383:0] ep_image [2][256];
  logic [127:0] ct_image [2][256];
  logic [255:0] level2_image [64];
  logic [31:0]  class_image [256];
  logic [15:0]  level1_image [64];
  logic         live_image;

  // endpoint keys and their buckets
  logic [127:0] address_pool [ADDRESSES];
  logic [151:0] key_pool [KEYS];
  logic [7:0]   key_bucket [KEYS][2];
  logic [15:0]  key_group [KEYS];
  logic [7:0]   rule_bucket [logic [47:0]][2];

  logic [151:0] probe_ep_key = '0;
  logic [7:0]   probe_ep_bucket [2];
  logic [47:0]  probe_ct_key = '0;
  logic [7:0]   probe_ct_bucket [2];
  logic [7:0]   source_bucket [2];
  logic [7:0]   destination_bucket [2];

  update_t      update_queue [$];
  pending_t     pending [$];
  expected_t    expected [$];
  logic [383:0] read_expected [$];

  int           cycle = 0;
  int           errors = 0;
  int           accepted = 0;
  int           results = 0;
  int           reads_checked = 0;
  int           latency = -1;
  int           group_changes = 0;
  int           action_changes = 0;
  logic         read_outstanding = 1'b0;
  logic         accepted_last = 1'b0;
  logic         ready_last = 1'b0;
  logic [1:0]   taken_history = '0;
  logic [2:0]   enable_history = '0;
  logic [47:0]  focus_contract_key = '0;
  logic [15:0]  focus_last_group = '0;
  logic [14:0]  focus_last_action = '0;
  int           focus_key = 0;
  int           reported = 0;
  int           lookup_start = 0;
  int           lookup_cycles = 0;

  mahseer_slice #(
    .L1_FANOUT (FANOUT)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .lookup_en      (lookup_en),
    .default_action (DEFAULT_ACTION),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_seg_id    (desc_seg_id),
    .desc_src_addr  (desc_src_addr),
    .desc_dst_addr  (desc_dst_addr),
    .desc_proto     (desc_proto),
    .desc_dport     (desc_dport),
    .desc_tag       (desc_tag),
    .res_valid      (res_valid),
    .res_tag        (res_tag),
    .res_src_group  (res_src_group),
    .res_dst_group  (res_dst_group),
    .res_action     (res_action),
    .upd_slot       (upd_slot),
    .upd_valid      (upd_valid),
    .upd_write      (upd_write),
    .upd_table      (upd_table),
    .upd_addr       (upd_addr),
    .upd_wdata      (upd_wdata),
    .upd_rvalid     (upd_rvalid),
    .upd_rdata      (upd_rdata),
    .scan_en        (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out)
  );

  // hash probes
  mahseer_hash #(.KEY_BITS(152)) u_probe_ep (
    .key     (probe_ep_key),
    .bucket0 (probe_ep_bucket[0]),
    .bucket1 (probe_ep_bucket[1])
  );

  mahseer_hash #(.KEY_BITS(48)) u_probe_ct (
    .key     (probe_ct_key),
    .bucket0 (probe_ct_bucket[0]),
    .bucket1 (probe_ct_bucket[1])
  );

  mahseer_hash #(.KEY_BITS(152)) u_probe_source (
    .key     ({desc_seg_id, desc_src_addr}),
    .bucket0 (source_bucket[0]),
    .bucket1 (source_bucket[1])
  );

  mahseer_hash #(.KEY_BITS(152)) u_probe_destination (
    .key     ({desc_seg_id, desc_dst_addr}),
    .bucket0 (destination_bucket[0]),
    .bucket1 (destination_bucket[1])
  );

  always #0.4165 clk = ~clk;

  function automatic logic [191:0] ep_entry(input logic valid, input logic [151:0] key, input logic [15:0] group);
    return {valid, key, group, 23'd0};
  endfunction

  function automatic logic [63:0] ct_rule(input logic valid, input logic [47:0] key, input logic [14:0] action);
    return {valid, key, action};
  endfunction

  function automatic logic [15:0] model_endpoint(input logic [151:0] key, input logic [7:0] bucket [2]);
    logic [191:0] entry;
    for (int way = 0; way < 2; way++) begin
      for (int slot = 0; slot < 2; slot++) begin
        entry = ep_image[way][bucket[way]][192*slot +: 192];
        if (entry[191] && entry[190:39] == key) begin
          return entry[38:23];
        end
      end
    end
    return 16'd0;
  endfunction

  function automatic logic [7:0] model_class(input logic [15:0] dport, input logic copy);
    int level1_index;
    int level2_index;
    logic [255:0] row;
    logic [31:0] classes;
    level1_index = 0;
    for (int j = 1; j < FANOUT; j++) begin
      if (level1_image[32*copy + j] <= dport) begin
        level1_index++;
      end
    end
    row = level2_image[32*copy + level1_index];
    level2_index = 0;
    for (int m = 1; m < 16; m++) begin
      if (row[16*m +: 16] <= dport) begin
        level2_index++;
      end
    end
    classes = class_image[128*copy + 4*level1_index + level2_index/4];
    return classes[8*(level2_index%4) +: 8];
  endfunction

  function automatic logic [14:0] model_contract(input logic [47:0] key);
    logic [7:0] bucket [2];
    logic [63:0] rule;
    if (!rule_bucket.exists(key)) begin
      return DEFAULT_ACTION;
    end
    bucket = rule_bucket[key];
    for (int way = 0; way < 2; way++) begin
      for (int slot = 0; slot < 2; slot++) begin
        rule = ct_image[way][bucket[way]][64*slot +: 64];
        if (rule[63] && rule[62:15] == key) begin
          return rule[14:0];
        end
      end
    end
    return DEFAULT_ACTION;
  endfunction

  function automatic logic [383:0] model_read(input logic [2:0] table_code, input logic [7:0] address);
    logic [383:0] row;
    row = '0;
    case (table_code)
      3'd0: row = ep_image[0][address];
      3'd1: row = ep_image[1][address];
      3'd2: row[127:0] = ct_image[0][address];
      3'd3: row[127:0] = ct_image[1][address];
      3'd4: row[255:0] = level2_image[address[5:0]];
      3'd5: row[31:0] = class_image[address];
      3'd6: row[15:0] = (address[4:0] < FANOUT) ? level1_image[address[5:0]] : 16'd0;
      default: row[0] = live_image;
    endcase
    return row;
  endfunction

  // apply one access to the image at its slot
  task automatic apply_access(input pending_t access);
    if (!access.write) begin
      read_expected.push_back(model_read(access.table_code, access.address));
    end else begin
      case (access.table_code)
        3'd0: ep_image[0][access.address] = access.data;
        3'd1: ep_image[1][access.address] = access.data;
        3'd2: ct_image[0][access.address] = access.data[127:0];
        3'd3: ct_image[1][access.address] = access.data[127:0];
        3'd4: level2_image[access.address[5:0]] = access.data[255:0];
        3'd5: class_image[access.address] = access.data[31:0];
        3'd6: begin
          if (access.address[4:0] < FANOUT) begin
            level1_image[access.address[5:0]] = access.data[15:0];
          end
        end
        default: live_image = access.data[0];
      endcase
    end
  endtask

  task automatic queue_write(input logic [2:0] table_code, input logic [7:0] address, input logic [383:0] data);
    update_queue.push_back('{write: 1'b1, table_code: table_code, address: address, data: data});
  endtask

  task automatic queue_read(input logic [2:0] table_code, input logic [7:0] address);
    update_queue.push_back('{write: 1'b0, table_code: table_code, address: address, data: '0});
  endtask

  // build an endpoint row from the image with one slot replaced
  function automatic logic [383:0] ep_row_with(input int way, input int bucket, input int slot, input logic [191:0] entry);
    logic [383:0] row;
    row = ep_image[way][bucket];
    row[192*slot +: 192] = entry;
    return row;
  endfunction

  // a port on or beside a loaded boundary, or any port
  function automatic logic [15:0] pick_dport();
    int copy;
    int offset;
    copy = int'($urandom % 2);
    offset = int'($urandom % 3) - 1;
    case ($urandom % 3)
      0: return 16'(int'($urandom % 32) * 2048 + copy * 300 + offset);
      1: return 16'(int'($urandom % 32) * 2048 + int'($urandom % 16) * 128 + copy * 40 + offset);
      default: return 16'($urandom);
    endcase
  endfunction

  // drive ports between rising edges
  always @(negedge clk) begin
    if (rst_n) begin
      upd_slot <= ~upd_slot;
    end
    upd_valid <= 1'b0;
    upd_write <= 1'b0;
    if (rst_n && !upd_slot && update_queue.size() > 0 && !(update_queue[0].write == 1'b0 && read_outstanding)) begin
      update_t next;
      next = update_queue.pop_front();
      upd_valid <= 1'b1;
      upd_write <= next.write;
      upd_table <= next.table_code;
      upd_addr <= next.address;
      upd_wdata <= next.data;
      pending.push_back('{edge_number: cycle + 3, write: next.write, table_code: next.table_code, address: next.address, data: next.data});
      if (!next.write) begin
        read_outstanding <= 1'b1;
      end
    end
    if (accepted_last) begin
      int source;
      int destination;
      if ($urandom % 2 == 0) begin
        desc_seg_id <= key_pool[focus_key][151:128];
        desc_src_addr <= key_pool[focus_key][127:0];
        desc_dst_addr <= key_pool[focus_key + 1][127:0];
        desc_proto <= 8'd6;
        desc_dport <= 16'd1000;
      end else begin
        source = int'($urandom % KEYS);
        destination = int'($urandom % KEYS);
        desc_seg_id <= key_pool[source][151:128];
        desc_src_addr <= key_pool[source][127:0];
        desc_dst_addr <= ($urandom % 8 == 0) ? {$urandom, $urandom, $urandom, $urandom} : key_pool[destination][127:0];
        desc_proto <= ($urandom % 2 == 0) ? 8'd6 : 8'd17;
        desc_dport <= pick_dport();
      end
      desc_tag <= desc_tag + 12'd1;
    end
  end

  // check ports at each rising edge
  always @(posedge clk) begin
    cycle++;
    accepted_last <= 1'b0;
    if (rst_n) begin
      if ($isunknown({desc_ready, res_valid, upd_rvalid})) begin
        $display("ERROR cycle %0d: control output unknown", cycle);
        errors++;
      end
      if (res_valid !== 1'b1 && {res_tag, res_src_group, res_dst_group, res_action} !== '0) begin
        $display("ERROR cycle %0d: result fields not 0 between results", cycle);
        errors++;
      end
      if (desc_ready && ready_last) begin
        $display("ERROR cycle %0d: desc_ready in two cycles running", cycle);
        errors++;
      end
      if (desc_ready && taken_history[1]) begin
        $display("ERROR cycle %0d: desc_ready in a slot taken by an update", cycle);
        errors++;
      end
      if (desc_ready && enable_history == 3'b000) begin
        $display("ERROR cycle %0d: desc_ready with lookups disabled", cycle);
        errors++;
      end
    end
    ready_last <= desc_ready;
    taken_history <= {taken_history[0], upd_valid};
    enable_history <= {enable_history[1:0], lookup_en};

    // acceptance
    if (desc_valid && desc_ready) begin
      logic [15:0] source_group;
      logic [15:0] destination_group;
      logic [7:0] class_value;
      logic [14:0] action;
      source_group = model_endpoint({desc_seg_id, desc_src_addr}, source_bucket);
      destination_group = model_endpoint({desc_seg_id, desc_dst_addr}, destination_bucket);
      class_value = model_class(desc_dport, live_image);
      action = model_contract({source_group, destination_group, desc_proto, class_value});
      expected.push_back('{edge_number: cycle, tag: desc_tag, source_group: source_group, destination_group: destination_group, action: action});
      accepted++;
      accepted_last <= 1'b1;
      if ({desc_seg_id, desc_src_addr} == key_pool[focus_key]) begin
        if (source_group != focus_last_group) begin
          group_changes++;
        end
        focus_last_group = source_group;
      end
      if ({desc_seg_id, desc_src_addr} == key_pool[focus_key] && desc_dport == 16'd1000) begin
        if ({source_group, destination_group, desc_proto, class_value} == focus_contract_key && action != focus_last_action) begin
          action_changes++;
        end
        focus_contract_key = {source_group, destination_group, desc_proto, class_value};
        focus_last_action = action;
      end
    end

    // accesses reach the image at their slot
    while (pending.size() > 0 && pending[0].edge_number == cycle) begin
      apply_access(pending.pop_front());
    end

    // results
    if (res_valid === 1'b1) begin
      expected_t want;
      if (expected.size() == 0) begin
        $display("ERROR cycle %0d: result without a descriptor", cycle);
        errors++;
      end else begin
        want = expected.pop_front();
        if (latency < 0) begin
          latency = cycle - want.edge_number;
        end else if (cycle - want.edge_number != latency) begin
          $display("ERROR cycle %0d: latency %0d, first was %0d", cycle, cycle - want.edge_number, latency);
          errors++;
        end
        if ({res_tag, res_src_group, res_dst_group, res_action} !== {want.tag, want.source_group, want.destination_group, want.action}) begin
          $display("ERROR cycle %0d: tag %h groups %h %h action %h, expected tag %h groups %h %h action %h", cycle,
                   res_tag, res_src_group, res_dst_group, res_action,
                   want.tag, want.source_group, want.destination_group, want.action);
          errors++;
        end
        results++;
      end
    end

    // read data
    if (upd_rvalid === 1'b1) begin
      if (read_expected.size() == 0) begin
        $display("ERROR cycle %0d: read data without a read", cycle);
        errors++;
      end else begin
        logic [383:0] want_row;
        want_row = read_expected.pop_front();
        if (upd_rdata !== want_row) begin
          $display("ERROR cycle %0d: read data %h, expected %h", cycle, upd_rdata, want_row);
          errors++;
        end
        reads_checked++;
      end
      read_outstanding <= 1'b0;
    end
  end

  task automatic wait_idle();
    while (update_queue.size() > 0 || pending.size() > 0 || read_outstanding) begin
      @(posedge clk);
    end
    repeat (16) @(posedge clk);
  endtask

  // pick keys, buckets and tables
  task automatic prepare();
    for (int n = 0; n < ADDRESSES; n++) begin
      address_pool[n] = {$urandom, $urandom, $urandom, $urandom};
    end
    for (int n = 0; n < KEYS; n++) begin
      key_pool[n] = {24'(n / ADDRESSES + 1), address_pool[n % ADDRESSES]};
      key_group[n] = 16'(n % 8 + 1);
      probe_ep_key = key_pool[n];
      #0.001;
      key_bucket[n] = probe_ep_bucket;
    end
    for (int source = 0; source <= 8; source++) begin
      for (int destination = 0; destination <= 8; destination++) begin
        for (int proto = 0; proto < 2; proto++) begin
          for (int class_value = 0; class_value < 4; class_value++) begin
            probe_ct_key = {16'(source), 16'(destination), (proto == 0) ? 8'd6 : 8'd17, 8'(class_value)};
            #0.001;
            rule_bucket[probe_ct_key] = probe_ct_bucket;
          end
        end
      end
    end
  endtask

  task automatic load_tables();
    logic [383:0] row;
    logic [47:0] key;
    int way;
    int slot;

    // clear every row
    for (int bucket = 0; bucket < 256; bucket++) begin
      for (int code = 0; code < 4; code++) begin
        queue_write(3'(code), 8'(bucket), '0);
      end
      queue_write(3'd5, 8'(bucket), '0);
    end
    for (int row_index = 0; row_index < 64; row_index++) begin
      queue_write(3'd4, 8'(row_index), '0);
      queue_write(3'd6, 8'(row_index), '0);
    end
    queue_write(3'd7, 8'd0, '0);
    wait_idle();
    $display("cleared every table at cycle %0d", cycle);

    // endpoint keys, way chosen at random
    for (int n = 0; n < KEYS; n++) begin
      if (n % 5 == 4) begin
        continue;
      end
      way = int'($urandom % 2);
      slot = (ep_image[way][key_bucket[n][way]][191] == 1'b0) ? 0 : 1;
      if (ep_image[way][key_bucket[n][way]][192*slot + 191]) begin
        way = 1 - way;
        slot = (ep_image[way][key_bucket[n][way]][191] == 1'b0) ? 0 : 1;
      end
      row = ep_row_with(way, key_bucket[n][way], slot, ep_entry(1'b1, key_pool[n], key_group[n]));
      queue_write(3'(way), key_bucket[n][way], row);
      wait_idle();
    end

    // the same key twice, the lower slot wins
    row = ep_row_with(1, key_bucket[3][1], 1, ep_entry(1'b1, key_pool[3], 16'h00AA));
    queue_write(3'd1, key_bucket[3][1], row);
    wait_idle();
    $display("endpoint entries written at cycle %0d", cycle);

    // contract rules
    for (int n = 0; n < RULES; n++) begin
      key = {16'($urandom % 9), 16'($urandom % 9), ($urandom % 2 == 0) ? 8'd6 : 8'd17, 8'($urandom % 4)};
      way = int'($urandom % 2);
      row[127:0] = ct_image[way][rule_bucket[key][way]];
      slot = (row[63] == 1'b0) ? 0 : 1;
      row[64*slot +: 64] = ct_rule(1'b1, key, 15'($urandom));
      queue_write(3'(way + 2), rule_bucket[key][way], {256'd0, row[127:0]});
      wait_idle();
    end
    $display("contract rules written at cycle %0d", cycle);

    // both range copies, sorted boundaries
    for (int copy = 0; copy < 2; copy++) begin
      for (int j = 0; j < 32; j++) begin
        queue_write(3'd6, 8'(32*copy + j), 384'(16'(j * 2048 + copy * 300)));
      end
      for (int row_index = 0; row_index < 32; row_index++) begin
        row = '0;
        for (int m = 0; m < 16; m++) begin
          row[16*m +: 16] = 16'(row_index * 2048 + m * 128 + copy * 40);
        end
        queue_write(3'd4, 8'(32*copy + row_index), row);
      end
      for (int row_index = 0; row_index < 128; row_index++) begin
        queue_write(3'd5, 8'(128*copy + row_index), 384'({8'($urandom % 4), 8'($urandom % 4), 8'($urandom % 4), 8'($urandom % 4)}));
      end
    end
    wait_idle();
    $display("range copies written at cycle %0d", cycle);
  endtask

  // one update aimed at the rows that the lookups read
  task automatic race_write(input int pick);
    int way;
    int slot;
    logic found;
    logic [191:0] entry;
    logic [63:0] rule;
    logic [127:0] rule_row;
    way = 0;
    slot = 0;
    found = 1'b0;
    case (pick)
      0, 1, 2: begin
        // the group of the looked-up key, in the slot that lookups take
        for (int candidate = 0; candidate < 4; candidate++) begin
          entry = ep_image[candidate / 2][key_bucket[focus_key][candidate / 2]][192*(candidate % 2) +: 192];
          if (!found && entry[191] && entry[190:39] == key_pool[focus_key]) begin
            way = candidate / 2;
            slot = candidate % 2;
            found = 1'b1;
          end
        end
        queue_write(3'(way), key_bucket[focus_key][way],
                    ep_row_with(way, key_bucket[focus_key][way], slot, ep_entry(1'b1, key_pool[focus_key], 16'($urandom % 8 + 1))));
      end
      3, 4: begin
        // the action of the rule that the focus descriptors last looked up
        if (!rule_bucket.exists(focus_contract_key)) begin
          return;
        end
        for (int candidate = 0; candidate < 4; candidate++) begin
          rule = ct_image[candidate / 2][rule_bucket[focus_contract_key][candidate / 2]][64*(candidate % 2) +: 64];
          if (!found && rule[63] && rule[62:15] == focus_contract_key) begin
            way = candidate / 2;
            slot = candidate % 2;
            found = 1'b1;
          end
        end
        rule_row = ct_image[way][rule_bucket[focus_contract_key][way]];
        rule_row[64*slot +: 64] = ct_rule(1'b1, focus_contract_key, 15'($urandom));
        queue_write(3'(way + 2), rule_bucket[focus_contract_key][way], {256'd0, rule_row});
      end
      5: queue_write(3'd7, 8'd0, 384'(!live_image));
      6: queue_write(3'd6, 8'(32 * live_image + 1 + $urandom % 31), 384'(16'($urandom)));
      7: queue_write(3'd4, 8'(32 * live_image + $urandom % 32), {128'd0, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
      8: queue_write(3'd5, 8'(128 * live_image + $urandom % 128), 384'({8'($urandom % 4), 8'($urandom % 4), 8'($urandom % 4), 8'($urandom % 4)}));
      default: queue_read(3'($urandom % 8), 8'(key_bucket[focus_key][0]));
    endcase
  endtask

  // stimulus
  initial begin
    for (int way = 0; way < 2; way++) begin
      for (int bucket = 0; bucket < 256; bucket++) begin
        ep_image[way][bucket] = '0;
        ct_image[way][bucket] = '0;
      end
    end
    for (int n = 0; n < 256; n++) begin
      class_image[n] = '0;
    end
    for (int n = 0; n < 64; n++) begin
      level2_image[n] = '0;
      level1_image[n] = '0;
    end
    live_image = 1'b0;

    $display("slice smoke test, level-one fan-out %0d", FANOUT);
    prepare();
    repeat (4) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    repeat (4) @(posedge clk);

    load_tables();

    // read back a row of every table
    for (int code = 0; code < 8; code++) begin
      queue_read(3'(code), (code == 6) ? 8'd33 : 8'(key_bucket[5][code % 2]));
    end
    queue_read(3'd6, 8'd31);
    wait_idle();
    $display("read back %0d rows", reads_checked);

    // lookups at full rate, with writes racing them on the looked-up rows
    focus_key = 5;
    lookup_start = cycle;
    @(negedge clk);
    lookup_en = 1'b1;
    desc_valid = 1'b1;
    accepted_last = 1'b1;
    while (accepted < LOOKUPS) begin
      @(posedge clk);
      if (update_queue.size() == 0 && $urandom % 6 == 0) begin
        race_write(int'($urandom % 10));
      end
      if (accepted >= reported + 1000) begin
        reported = accepted;
        $display("%0d descriptors accepted, %0d results checked, cycle %0d", accepted, results, cycle);
      end
    end
    lookup_cycles = cycle - lookup_start;
    @(negedge clk);
    desc_valid = 1'b0;
    wait_idle();
    repeat (20) @(posedge clk);

    // lookups disabled
    @(negedge clk);
    lookup_en = 1'b0;
    repeat (8) @(posedge clk);

    if (expected.size() != 0) begin
      $display("ERROR %0d descriptors without a result", expected.size());
      errors++;
    end
    if (group_changes < 10 || action_changes < 3) begin
      $display("ERROR too few races seen: %0d group changes, %0d action changes", group_changes, action_changes);
      errors++;
    end
    $display("%0d descriptors, %0d results, %0d reads, latency %0d edges, %0d group and %0d action changes seen",
             accepted, results, reads_checked, latency, group_changes, action_changes);
    $display("%0d descriptors in %0d cycles while updates took slots", accepted, lookup_cycles);
    $display("%0d passed, %0d failed", results + reads_checked - errors, errors);
    if (errors != 0) begin
      $fatal(1, "slice smoke test failed");
    end
    $finish;
  end

  // watchdog
  initial begin
    #200000;
    $fatal(1, "watchdog: no finish after 200 us");
  end

endmodule
