// Four-state post-reset bench

`timescale 1ns/1fs

module reset_x_tb;
  import mahseer_ref::*;

  localparam int COPIES = 1;

`include "bench.svh"

  mahseer dut (
    `FOURSTATE_PORTS(0)
  );

  function automatic void clock_sample();
  endfunction

  // Read the register map
  typedef struct {
    bit [11:0] address;
    bit [31:0] value;
    string     name;
  } reset_value_t;

  task automatic check_register_map();
    reset_value_t map[$] = '{
      '{REG_ID, ID_VALUE, "ID"},
      '{REG_LOOKUP_EN, 32'h00, "LOOKUP_EN"},
      '{REG_UPDATE_EN, 32'h0F, "UPDATE_EN"},
      '{REG_RESET_HOLD, 32'hF0, "RESET_HOLD"},
      '{REG_CLAMP, 32'hF0, "CLAMP"},
      '{REG_POWER, 32'h0, "POWER"},
      '{REG_TABLES_VALID, 32'h00, "TABLES_VALID"},
      '{REG_LIVE_COPY, 32'h0, "LIVE_COPY"},
      '{REG_DEFAULT_ACTION, 32'h0, "DEFAULT_ACTION"},
      '{REG_STATUS, 32'h0, "STATUS"}
    };
    logic [31:0] data;
    for (int i = 0; i < 8; i++)
      map.push_back('{REG_OPERAND + 12'(4 * i), 32'h0, $sformatf("OPERAND%0d", i)});
    for (int i = 0; i < 12; i++)
      map.push_back('{REG_RESULT + 12'(4 * i), 32'h0, $sformatf("RESULT%0d", i)});
    foreach (map[i])
      reg_expect(map[i].address, map[i].value, map[i].name);
    reg_read(REG_CONFIG, data);
    if ($isunknown(data) || data[5:0] < 16 || data[5:0] > 32)
      fail($sformatf("CONFIG reads 0x%08h", data));
    fanout = int'(data[5:0]);
    note($sformatf("%0d registers read at their reset values, L1_FANOUT %0d", map.size() + 1, fanout));
  endtask

  // Enable lookups of the west slices, after a clear if asked
  task automatic serve_west(bit clear);
    if (clear)
      clear_tables();
    reg_expect(REG_TABLES_VALID, 32'h0F, "TABLES_VALID after the clear");
    reg_write(REG_DEFAULT_ACTION, 32'h1A5);
    default_action = 15'h1A5;
    serving = 8'h0F;
    reg_write(REG_LOOKUP_EN, 32'h0F);
  endtask

  // Wait a random part of a clock period
  task automatic offset_within(realtime span);
    #(span * real'($urandom_range(999)) / 1000.0);
  endtask

  task automatic clk_reset_alone();
    logic [31:0] data;
    bit error;
    note("rst_n alone with lookups running");
    offset_within(0.833);
    rst_n = 1'b0;
    serving = 8'h00;
    forgive(8'hFF);
    apb_access(0, REG_LOOKUP_EN, 32'h0, data, error, 1);
    if (!error || data !== 32'h0)
      fail($sformatf("APB read during rst_n gave slverr %0d and data 0x%08h", error, data));
    #(25.0);
    rst_n = 1'b1;
    forgive(8'hFF);
    repeat (3)
      @(posedge pclk);
    reg_expect(REG_LOOKUP_EN, 32'h00, "LOOKUP_EN after rst_n");
    reg_expect(REG_TABLES_VALID, 32'h00, "TABLES_VALID after rst_n");
    serve_west(1);
    wait_cycles(2 * FRAME_CYCLES);
  endtask

  task automatic bus_reset_alone();
    note("bus_rst_n alone with bus words flowing");
    offset_within(0.952);
    bus_rst_n = 1'b0;
    #(20.0);
    bus_rst_n = 1'b1;
    repeat (100)
      @(posedge bus_clk);
  endtask

  task automatic apb_reset_alone();
    logic [31:0] data;
    bit error;
    note("presetn alone during an APB read");
    fork
      apb_access(0, REG_ID, 32'h0, data, error, 0, 1);
      begin
        #(12.0);
        offset_within(10.0);
        presetn = 1'b0;
        repeat (3)
          @(negedge pclk);
        #(3.3);
        presetn = 1'b1;
      end
    join
    repeat (3)
      @(posedge pclk);
    reg_expect(REG_ID, ID_VALUE, "ID after presetn");
  endtask

  // Run the sequence
  initial begin
    if ($test$plusargs("stitched_scan"))
      check_scan_out = 0;
    clear_all();

    // Reset from unknown state
    assert_resets();
    note("resets asserted, every register unknown");
    fork
      begin
        @(posedge clk);
        check_clk_outputs = 1;
      end
      begin
        @(posedge bus_clk);
        check_bus_outputs = 1;
      end
      begin
        @(posedge pclk);
        check_apb_outputs = 1;
      end
    join
    release_resets();
    note("resets released");

    // Check registers and idle ports
    check_register_map();
    bus_feed = 1;
    start_feed(8'hFF);
    wait_cycles(200);

    // Serve lookups after the reset
    clear_tables();
    load_tables(4, 2);
    serve_west(0);
    wait_cycles(3 * FRAME_CYCLES);

    // Assert each reset alone
    clk_reset_alone();
    bus_reset_alone();
    apb_reset_alone();
    wait_cycles(100);

    stop_feed(8'hFF);
    wait_cycles(LATENCY_LIMIT + 4);
    finish("post-reset");
  end

  initial begin
    #(60000.0);
    fail("watchdog: the run did not finish in 60 us");
    finish("post-reset");
  end

endmodule
