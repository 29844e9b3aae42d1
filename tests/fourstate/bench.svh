// Four-state bench common

  localparam int SLICES = 8;
  localparam int FRAME_CYCLES = 256;
  localparam real LOOKUP_GOAL = 595.24;

  // Sample 0.1 ps after a falling edge. The clk edges lie on whole picoseconds and the bus_clk
  // and pclk edges half way between, so no sample meets an edge of any clock.
  localparam realtime SAMPLE = 0.0001;

  // Run the three clocks
  logic clk = 1'b0;
  logic bus_clk = 1'b0;
  logic pclk = 1'b0;
  longint cycle = 0;

  initial
    forever begin
      #(0.417);
      clk = 1'b1;
      #(0.416);
      clk = 1'b0;
    end

  initial begin
    #(0.1235);
    forever
      #(0.476) bus_clk = ~bus_clk;
  end

  // The loading of tables may run pclk at 2.5 ns, since the bridge is a handshake whose
  // function does not depend on the ratio of the clocks.
  realtime pclk_half = 5.0;

  initial begin
    #(2.0005);
    forever
      #(pclk_half) pclk = ~pclk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // Share inputs between copies
  logic         rst_n;
  logic         bus_rst_n;
  logic         presetn;
  logic         desc_valid[SLICES];
  logic [23:0]  desc_seg_id[SLICES];
  logic [127:0] desc_src_addr[SLICES];
  logic [127:0] desc_dst_addr[SLICES];
  logic [7:0]   desc_proto[SLICES];
  logic [15:0]  desc_dport[SLICES];
  logic [11:0]  desc_tag[SLICES];
  logic         bus_in_valid = 1'b0;
  logic [575:0] bus_in_data = 'x;
  logic         apb_sel = 1'b0;
  logic         apb_enable = 1'b0;
  logic         apb_write = 'x;
  logic [11:0]  apb_addr = 'x;
  logic [31:0]  apb_wdata = 'x;
  logic         pwr_sw_good = 1'b0;
  logic [38:0]  scan_in = 'x;

  // Keep outputs per copy
  logic         desc_ready[COPIES][SLICES];
  logic         res_valid[COPIES][SLICES];
  logic [11:0]  res_tag[COPIES][SLICES];
  logic [15:0]  res_src_group[COPIES][SLICES];
  logic [15:0]  res_dst_group[COPIES][SLICES];
  logic [14:0]  res_action[COPIES][SLICES];
  logic         bus_out_valid[COPIES];
  logic [575:0] bus_out_data[COPIES];
  logic [31:0]  apb_rdata[COPIES];
  logic         apb_ready[COPIES];
  logic         apb_slverr[COPIES];
  logic         pwr_sw_on[COPIES];
  logic [38:0]  scan_out[COPIES];

`define FOURSTATE_SLICE(n, k) \
    .desc``n``_valid(desc_valid[n]), \
    .desc``n``_ready(desc_ready[k][n]), \
    .desc``n``_seg_id(desc_seg_id[n]), \
    .desc``n``_src_addr(desc_src_addr[n]), \
    .desc``n``_dst_addr(desc_dst_addr[n]), \
    .desc``n``_proto(desc_proto[n]), \
    .desc``n``_dport(desc_dport[n]), \
    .desc``n``_tag(desc_tag[n]), \
    .res``n``_valid(res_valid[k][n]), \
    .res``n``_tag(res_tag[k][n]), \
    .res``n``_src_group(res_src_group[k][n]), \
    .res``n``_dst_group(res_dst_group[k][n]), \
    .res``n``_action(res_action[k][n]),

`define FOURSTATE_PORTS(k) \
    .clk(clk), \
    .rst_n(rst_n), \
    `FOURSTATE_SLICE(0, k) \
    `FOURSTATE_SLICE(1, k) \
    `FOURSTATE_SLICE(2, k) \
    `FOURSTATE_SLICE(3, k) \
    `FOURSTATE_SLICE(4, k) \
    `FOURSTATE_SLICE(5, k) \
    `FOURSTATE_SLICE(6, k) \
    `FOURSTATE_SLICE(7, k) \
    .bus_clk(bus_clk), \
    .bus_rst_n(bus_rst_n), \
    .bus_in_valid(bus_in_valid), \
    .bus_in_data(bus_in_data), \
    .bus_out_valid(bus_out_valid[k]), \
    .bus_out_data(bus_out_data[k]), \
    .pclk(pclk), \
    .presetn(presetn), \
    .apb_sel(apb_sel), \
    .apb_enable(apb_enable), \
    .apb_write(apb_write), \
    .apb_addr(apb_addr), \
    .apb_wdata(apb_wdata), \
    .apb_rdata(apb_rdata[k]), \
    .apb_ready(apb_ready[k]), \
    .apb_slverr(apb_slverr[k]), \
    .pwr_sw_on(pwr_sw_on[k]), \
    .pwr_sw_good(pwr_sw_good), \
    .scan_en(1'b0), \
    .test_mode(1'b0), \
    .scan_in(scan_in), \
    .scan_out(scan_out[k])

  // Report failures and progress
  int failures = 0;
  int checks = 0;

  function automatic void fail(string text);
    failures++;
    if (failures <= 20)
      $error("FOURSTATE FAIL: %s (cycle %0d, %0.3f ns)", text, cycle, $realtime);
    if (failures == 20) begin
      $display("FOURSTATE FAIL: stopping after %0d failures", failures);
      $finish;
    end
  endfunction

  function automatic void note(string text);
    $display("[cycle %0d] %s", cycle, text);
  endfunction

  // Check outputs. +stitched_scan leaves scan_out unjudged, because stitched chains end on
  // flops without a reset.
  bit check_clk_outputs = 0;
  bit check_bus_outputs = 0;
  bit check_apb_outputs = 0;
  bit check_scan_out = 1;
  logic [38:0] scan_out_unknown = '0;
  bit apb_reading = 0;

  function automatic void check_known(bit value_unknown, string name, int copy);
    checks++;
    if (value_unknown)
      fail($sformatf("%s is unknown in copy %0d", name, copy));
  endfunction

  // Format names only on a failure, since these run every cycle
  function automatic void check_slice_ports(int copy, int s);
    logic [58:0] fields = {res_tag[copy][s], res_src_group[copy][s], res_dst_group[copy][s], res_action[copy][s]};
    checks++;
    if ($isunknown({desc_ready[copy][s], res_valid[copy][s], fields})) begin
      check_known($isunknown(desc_ready[copy][s]), $sformatf("desc%0d_ready", s), copy);
      check_known($isunknown(res_valid[copy][s]), $sformatf("res%0d_valid", s), copy);
      check_known($isunknown(fields), $sformatf("res%0d fields", s), copy);
    end
    if (res_valid[copy][s] === 1'b0 && fields !== '0)
      fail($sformatf("res%0d fields are not 0 while res%0d_valid is 0 in copy %0d", s, s, copy));
  endfunction

  function automatic void check_clk_domain();
    for (int copy = 0; copy < COPIES; copy++) begin
      for (int s = 0; s < SLICES; s++)
        check_slice_ports(copy, s);
      check_known($isunknown(pwr_sw_on[copy]), "pwr_sw_on", copy);
      if (check_scan_out)
        check_known($isunknown(scan_out[copy]), "scan_out", copy);
      else if ((scan_out[copy] ^ scan_out[copy]) !== scan_out_unknown) begin
        scan_out_unknown = scan_out[copy] ^ scan_out[copy];
        note($sformatf("scan_out unknown bits %b on the stitched chains, not judged", scan_out_unknown));
      end
    end
  endfunction

  function automatic void check_ports_closed();
    for (int copy = 0; copy < COPIES; copy++)
      for (int s = 0; s < SLICES; s++) begin
        check_slice_ports(copy, s);
        if (desc_ready[copy][s] !== 1'b0 || res_valid[copy][s] !== 1'b0)
          fail($sformatf("slice %0d ready or valid is not 0 at once after rst_n fell in copy %0d", s, copy));
      end
  endfunction

  always @(negedge bus_clk) begin
    #(SAMPLE);
    if (check_bus_outputs)
      for (int copy = 0; copy < COPIES; copy++) begin
        check_known($isunknown(bus_out_valid[copy]), "bus_out_valid", copy);
        if (bus_out_valid[copy] === 1'b1)
          check_known($isunknown(bus_out_data[copy]), "bus_out_data with bus_out_valid", copy);
      end
  end

  always @(negedge pclk) begin
    #(SAMPLE);
    if (check_apb_outputs)
      for (int copy = 0; copy < COPIES; copy++) begin
        check_known($isunknown(apb_ready[copy]), "apb_ready", copy);
        check_known($isunknown(apb_slverr[copy]), "apb_slverr", copy);
        if (apb_ready[copy] === 1'b1 && apb_reading)
          check_known($isunknown(apb_rdata[copy]), "apb_rdata of a read with apb_ready", copy);
        if (presetn === 1'b0 && (apb_ready[copy] !== 1'b0 || apb_slverr[copy] !== 1'b0))
          fail($sformatf("apb_ready or apb_slverr is not 0 while presetn is low in copy %0d", copy));
      end
  end

  // Check ports at a fall of rst_n
  always @(negedge rst_n) begin
    #(SAMPLE);
    check_ports_closed();
  end

  // Feed bus words, X between them
  bit bus_feed = 0;

  always @(negedge bus_clk)
    if (bus_feed) begin
      bus_in_valid = 1'b1;
      for (int i = 0; i < 18; i++)
        bus_in_data[32*i +: 32] = $urandom;
    end else begin
      bus_in_valid = 1'b0;
      bus_in_data = 'x;
    end

  // Drive APB at falling edges
  localparam int APB_WAIT_LIMIT = 64;

  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] data,
                            output logic [31:0] read_data, output bit error, input bit allow_error = 0,
                            input bit may_abort = 0);
    int waited = 0;
    bit aborted = 0;
    @(negedge pclk);
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = write ? data : 'x;
    apb_reading = !write;
    @(negedge pclk);
    apb_enable = 1'b1;
    forever begin
      #(SAMPLE);
      if (apb_ready[0] === 1'b1)
        break;
      if (may_abort && presetn !== 1'b1) begin
        aborted = 1;
        break;
      end
      waited++;
      if (waited > APB_WAIT_LIMIT) begin
        fail($sformatf("APB access to 0x%03h did not complete", address));
        break;
      end
      @(negedge pclk);
    end
    read_data = apb_rdata[0];
    error = apb_slverr[0] === 1'b1;
    if (aborted)
      note($sformatf("APB access to 0x%03h dropped by presetn", address));
    else if (error && !allow_error)
      fail($sformatf("APB %s of 0x%03h completed with slverr", write ? "write" : "read", address));
    @(negedge pclk);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 'x;
    apb_addr = 'x;
    apb_wdata = 'x;
    apb_reading = 0;
  endtask

  task automatic reg_write(input bit [11:0] address, input bit [31:0] data);
    logic [31:0] unused;
    bit error;
    apb_access(1, address, data, unused, error);
  endtask

  task automatic reg_read(input bit [11:0] address, output logic [31:0] data);
    bit error;
    apb_access(0, address, 32'h0, data, error);
  endtask

  task automatic reg_expect(input bit [11:0] address, input bit [31:0] expected, input string name);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("%s reads 0x%08h, expected 0x%08h", name, data, expected));
  endtask

  // Run commands
  bit [255:0] operand_now = '0;

  task automatic run_command(input bit [3:0] opcode, input bit [255:0] operand, input bit [7:0] mask,
                             output status_t status);
    logic [31:0] data;
    longint started;
    for (int i = 0; i < 8; i++)
      if (operand[32*i +: 32] != operand_now[32*i +: 32])
        reg_write(REG_OPERAND + 12'(4 * i), operand[32*i +: 32]);
    operand_now = operand;
    reg_write(REG_CMD, {16'h0, mask, 4'h0, opcode});
    started = cycle;
    do
      reg_read(REG_STATUS, data);
    while (data[0] !== 1'b0 && cycle - started < 400000);
    if (data[0] !== 1'b0)
      fail($sformatf("command %0d still busy after %0d cycles", opcode, cycle - started));
    status = decode_status(data);
  endtask

  function automatic bit [255:0] endpoint_operand(endpoint_key_t key, bit [15:0] group);
    bit [255:0] operand = operand_now;
    operand[127:0] = key[127:0];
    operand[159:128] = {8'h0, key[151:128]};
    operand[191:160] = {16'h0, group};
    return operand;
  endfunction

  function automatic bit [255:0] contract_operand(contract_key_t key, bit [14:0] action);
    bit [255:0] operand = operand_now;
    operand[31:0] = key[31:0];
    operand[63:32] = {16'h0, key[47:32]};
    operand[95:64] = {17'h0, action};
    return operand;
  endfunction

  function automatic void collect_model_errors();
    while (errors.size() > 0)
      fail(errors.pop_front());
  endfunction

  // Load tables
  endpoint_key_t endpoint_pool[$];
  descriptor_t   recipes[$];
  bit [23:0]     segment = 24'h4F5A11;

  function automatic bit [127:0] random_address();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  task automatic clear_tables();
    status_t status;
    note("clear");
    run_command(OP_CLEAR, operand_now, 8'h00, status);
    if (status.code != CODE_DONE)
      fail($sformatf("CLEAR ended with code %0d", status.code));
    clear_all();
  endtask

  task automatic insert_endpoint(output endpoint_key_t key);
    status_t status;
    bit [15:0] group = 16'($urandom_range(1, 65535));
    key = {segment, random_address()};
    run_command(OP_EP_INSERT, endpoint_operand(key, group), 8'h00, status);
    check_insert(ENDPOINT, key, group, status);
    collect_model_errors();
  endtask

  task automatic insert_rule(output descriptor_t recipe);
    status_t status;
    endpoint_key_t source = endpoint_pool[$urandom_range(endpoint_pool.size() - 1)];
    endpoint_key_t destination = endpoint_pool[$urandom_range(endpoint_pool.size() - 1)];
    contract_key_t rule;
    bit [14:0] action = 15'($urandom);
    recipe.seg_id = source[151:128];
    recipe.src_addr = source[127:0];
    recipe.dst_addr = destination[127:0];
    recipe.proto = $urandom_range(1) ? 8'd6 : 8'd17;
    recipe.dport = 16'($urandom);
    recipe.tag = '0;
    rule = contract_key(value_of(ENDPOINT, source), value_of(ENDPOINT, destination), recipe.proto,
                        classify(live, recipe.dport));
    run_command(OP_CT_INSERT, contract_operand(rule, action), 8'h00, status);
    check_insert(CONTRACT, rule, {1'b0, action}, status);
    collect_model_errors();
  endtask

  task automatic load_tables(int endpoints, int rules);
    for (int i = 0; i < endpoints; i++) begin
      endpoint_key_t key;
      insert_endpoint(key);
      endpoint_pool.push_back(key);
    end
    for (int i = 0; i < rules; i++) begin
      descriptor_t recipe;
      insert_rule(recipe);
      recipes.push_back(recipe);
    end
    note($sformatf("loaded %0d endpoints and %0d rules", load[ENDPOINT], load[CONTRACT]));
  endtask

  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge clk);
  endtask

  // Assert and release the three resets
  // Each release falls between the edges of every clock, and the last three pclk edges let
  // the synchronizers pass it.
  task automatic assert_resets();
    #(0.1);
    rst_n = 1'b0;
    bus_rst_n = 1'b0;
    presetn = 1'b0;
  endtask

  task automatic release_resets();
    #(43.2 - $realtime);
    rst_n = 1'b1;
    #(4.6);
    bus_rst_n = 1'b1;
    #(3.2);
    presetn = 1'b1;
    repeat (3)
      @(posedge pclk);
  endtask

  // Keep descriptor streams
  typedef struct {
    descriptor_t desc;
    longint      accept_edge;
    outcome_t    outcome;
    bit          optional;
  } expected_t;

  bit [7:0]    serving = 8'h00;
  bit          feed[SLICES];
  bit          judge[SLICES];
  bit          taken[SLICES];
  descriptor_t driven[SLICES];
  expected_t   pending[SLICES][$];
  bit [11:0]   next_tag[SLICES];
  longint      accepted[SLICES];
  longint      results_checked = 0;
  int          latency = -1;
  longint      window_start = -1;
  longint      window_end = -1;
  longint      window_accepts[SLICES];

  initial
    for (int s = 0; s < SLICES; s++) begin
      feed[s] = 0;
      judge[s] = 1;
      taken[s] = 0;
      accepted[s] = 0;
      window_accepts[s] = 0;
      next_tag[s] = 12'(s * 512);
      desc_valid[s] = 1'b0;
    end

  function automatic descriptor_t make_descriptor(int s);
    descriptor_t desc;
    if (recipes.size() > 0 && $urandom_range(99) < 60) begin
      desc = recipes[$urandom_range(recipes.size() - 1)];
    end else begin
      desc.seg_id = segment;
      desc.src_addr = endpoint_pool.size() > 0 && $urandom_range(3) != 0 ?
                      endpoint_pool[$urandom_range(endpoint_pool.size() - 1)][127:0] : random_address();
      desc.dst_addr = endpoint_pool.size() > 0 && $urandom_range(3) != 0 ?
                      endpoint_pool[$urandom_range(endpoint_pool.size() - 1)][127:0] : random_address();
      desc.proto = $urandom_range(1) ? 8'd6 : 8'd17;
      desc.dport = 16'($urandom);
    end
    desc.tag = next_tag[s];
    next_tag[s]++;
    return desc;
  endfunction

  // Drive at the falling edge and present X on an idle port
  function automatic void drive_port(int s);
    desc_valid[s] = feed[s];
    if (feed[s]) begin
      desc_seg_id[s] = driven[s].seg_id;
      desc_src_addr[s] = driven[s].src_addr;
      desc_dst_addr[s] = driven[s].dst_addr;
      desc_proto[s] = driven[s].proto;
      desc_dport[s] = driven[s].dport;
      desc_tag[s] = driven[s].tag;
    end else begin
      desc_seg_id[s] = 'x;
      desc_src_addr[s] = 'x;
      desc_dst_addr[s] = 'x;
      desc_proto[s] = 'x;
      desc_dport[s] = 'x;
      desc_tag[s] = 'x;
    end
  endfunction

  function automatic void start_feed(bit [7:0] mask);
    for (int s = 0; s < SLICES; s++)
      if (mask[s] && !feed[s]) begin
        driven[s] = make_descriptor(s);
        feed[s] = 1;
      end
  endfunction

  function automatic void stop_feed(bit [7:0] mask);
    for (int s = 0; s < SLICES; s++)
      if (mask[s])
        feed[s] = 0;
  endfunction

  // Forgive results that a reset or a supply loss may drop
  function automatic void forgive(bit [7:0] mask);
    for (int s = 0; s < SLICES; s++)
      if (mask[s])
        for (int i = 0; i < pending[s].size(); i++)
          pending[s][i].optional = 1;
  endfunction

  function automatic void check_result(int s);
    expected_t item;
    int seen;
    while (pending[s].size() > 0 && pending[s][0].optional && latency > 0 &&
           cycle + 1 - pending[s][0].accept_edge > latency)
      void'(pending[s].pop_front());
    if (pending[s].size() == 0) begin
      if (judge[s])
        fail($sformatf("slice %0d gave a result (tag 0x%03h) for no accepted descriptor", s, res_tag[0][s]));
      return;
    end
    item = pending[s].pop_front();
    seen = int'(cycle + 1 - item.accept_edge);
    if (latency < 0) begin
      latency = seen;
      note($sformatf("latency %0d cycles", latency));
    end else if (seen != latency)
      fail($sformatf("slice %0d result of tag 0x%03h came after %0d cycles, others after %0d", s,
                     item.desc.tag, seen, latency));
    if (seen > LATENCY_LIMIT)
      fail($sformatf("slice %0d latency %0d cycles exceeds %0d", s, seen, LATENCY_LIMIT));
    if (!judge[s])
      return;
    results_checked++;
    if (res_tag[0][s] !== item.desc.tag || res_src_group[0][s] !== item.outcome.src_group ||
        res_dst_group[0][s] !== item.outcome.dst_group || res_action[0][s] !== item.outcome.action)
      fail($sformatf("slice %0d tag 0x%03h gave 0x%03h 0x%04h 0x%04h 0x%04h, expected 0x%03h 0x%04h 0x%04h 0x%04h",
                     s, item.desc.tag, res_tag[0][s], res_src_group[0][s], res_dst_group[0][s], res_action[0][s],
                     item.desc.tag, item.outcome.src_group, item.outcome.dst_group, item.outcome.action));
  endfunction

  // Measure whole frames
  task automatic measure_frames(int frames, bit [7:0] mask);
    for (int s = 0; s < SLICES; s++)
      window_accepts[s] = 0;
    window_start = cycle + 1;
    window_end = window_start + longint'(frames) * FRAME_CYCLES;
    wait (cycle >= window_end);
    for (int s = 0; s < SLICES; s++)
      if (mask[s]) begin
        real rate = real'(window_accepts[s]) / real'(window_end - window_start) * 1200.0;
        note($sformatf("slice %0d accepted %0d descriptors in %0d frames, %0.2f M lookups/s", s,
                       window_accepts[s], frames, rate));
        if (rate < LOOKUP_GOAL)
          fail($sformatf("slice %0d served %0.2f M lookups/s, below %0.2f", s, rate, LOOKUP_GOAL));
      end
  endtask

  // Take descriptors and check results once a cycle
  always @(negedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (taken[s]) begin
        driven[s] = make_descriptor(s);
        taken[s] = 0;
      end
      drive_port(s);
    end
    #(SAMPLE);
    if (check_clk_outputs)
      check_clk_domain();
    for (int s = 0; s < SLICES; s++) begin
      if (desc_valid[s] === 1'b1 && desc_ready[0][s] === 1'b1) begin
        expected_t item;
        if (!serving[s])
          fail($sformatf("slice %0d accepted a descriptor while it should not serve", s));
        item.desc = driven[s];
        item.accept_edge = cycle + 1;
        item.outcome = lookup(driven[s], 0);
        item.optional = !judge[s];
        pending[s].push_back(item);
        accepted[s]++;
        if (cycle + 1 >= window_start && cycle + 1 < window_end)
          window_accepts[s]++;
        taken[s] = 1;
      end
      if (res_valid[0][s] === 1'b1)
        check_result(s);
      while (pending[s].size() > 0 && cycle + 1 - pending[s][0].accept_edge > LATENCY_LIMIT) begin
        if (!pending[s][0].optional)
          fail($sformatf("slice %0d gave no result for tag 0x%03h accepted at edge %0d", s, pending[s][0].desc.tag,
                         pending[s][0].accept_edge));
        void'(pending[s].pop_front());
      end
    end
    clock_sample();
  end

  function automatic void finish(string name);
    note($sformatf("%0d results and %0d output samples checked", results_checked, checks));
    if (failures == 0)
      $display("FOURSTATE PASS: %s", name);
    else
      $display("FOURSTATE FAIL: %s, %0d failures", name, failures);
    $finish;
  endfunction
