diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-21 10:50:29.977483444 +0000
+++ b/design.json	2026-12-21 10:54:19.068676219 +0000
@@ -17,6 +17,8 @@
     "rtl/mahseer_sync.sv",
     "rtl/mahseer_rst_sync.sv",
     "rtl/mahseer_clamp_cell.sv",
+    "rtl/mahseer_enable_gate.sv",
+    "rtl/mahseer_late_close.sv",
     "rtl/mahseer_clamp.sv",
     "rtl/mahseer_port_gate.sv",
     "rtl/mahseer_apb.sv",
diff -ruN a/mk/fourstate_loss.mk b/mk/fourstate_loss.mk
--- a/mk/fourstate_loss.mk	1970-01-01 00:00:00.000000000 +0000
+++ b/mk/fourstate_loss.mk	2026-12-21 12:22:17.773010480 +0000
@@ -0,0 +1,53 @@
+# Four-state supply-loss checks
+
+# They use the rules and variables of mk/fourstate.mk. fourstate-loss runs the supply-loss bench on the
+# RTL, then on release 1.1's RTL, on which it must fail: there the east clamps close four clk cycles
+# after pwr_sw_good falls, so the collapsed slices' unknowns reach the east ports. The caller names
+# release 1.1's RTL files in BASE_RTL_FILES, in the order of its design.json, as absolute paths or paths
+# from this folder.
+
+.PHONY: fourstate-loss fourstate-loss-netlist fourstate-loss-final
+
+BASE_RTL_FILES ?=
+FOURSTATE_LOSS_BASE := $(FOURSTATE)/loss_base
+
+define fourstate_loss_base_files
+@test -n "$(BASE_RTL_FILES)" || { echo "fourstate-loss: give release 1.1's RTL files in BASE_RTL_FILES"; exit 1; }
+@for file in $(BASE_RTL_FILES); do test -f $$file || { echo "fourstate-loss: no file $$file"; exit 1; }; done
+endef
+
+# Keep the names of release 1.1's files, rewritten only when they change, so that the lists below follow
+# a change of BASE_RTL_FILES
+$(FOURSTATE_LOSS_BASE)/files.txt: FORCE
+	$(fourstate_loss_base_files)
+	@mkdir -p $(@D)
+	@printf '%s\n' $(BASE_RTL_FILES) > $@.new
+	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
+
+# List release 1.1's registers from the synthesis tool's record
+$(FOURSTATE_LOSS_BASE)/always_on.svh: $(FOURSTATE_LOSS_BASE)/files.txt $(BASE_RTL_FILES) tests/fourstate/always_on.py
+	@mkdir -p $(@D)
+	$(call FOURSTATE_REGISTERS,$(FOURSTATE_RVT_LIBS) $(MACRO_LIBS),$(BASE_RTL_FILES), \
+	  $(@D)/registers.tsv,$(@D)/registers.v) > $(@D)/registers.log 2>&1 || { tail -20 $(@D)/registers.log; exit 1; }
+	python3 tests/fourstate/always_on.py --record $(@D)/registers.tsv --netlist $(@D)/registers.v $@
+
+$(FOURSTATE_LOSS_BASE)/supply_loss_tb.f: $(FOURSTATE_LOSS_BASE)/files.txt $(BASE_RTL_FILES) $(FOURSTATE_COMMON) \
+    tests/fourstate/supply_loss_tb.sv
+	$(call fourstate_list,$(BASE_RTL_FILES),$(@D))
+	@echo tests/fourstate/supply_loss_tb.sv >> $@
+
+fourstate-loss: $(FOURSTATE)/rtl/supply_loss_tb.f $(FOURSTATE)/rtl/always_on.svh \
+    $(FOURSTATE_LOSS_BASE)/supply_loss_tb.f $(FOURSTATE_LOSS_BASE)/always_on.svh
+	$(call fourstate_run,$<,supply_loss_tb,,$(FOURSTATE)/rtl/supply_loss_tb.log)
+	$(call fourstate_fault,$(FOURSTATE_LOSS_BASE)/supply_loss_tb.f,supply_loss_tb,desc4_ready is unknown in copy 0, \
+	  $(FOURSTATE_LOSS_BASE)/supply_loss_tb.log)
+	@echo "fourstate-loss: 2 passed, 0 failed"
+
+# The synthesized and the final top with the routed slice, as the other netlist runs
+fourstate-loss-netlist fourstate-loss-final: FOURSTATE_TIMEOUT = 1800
+
+fourstate-loss-netlist: $(FOURSTATE)/netlist/supply_loss_tb.f $(FOURSTATE)/netlist/always_on.svh
+	$(call fourstate_run,$<,supply_loss_tb,$(FOURSTATE_GATES),$(FOURSTATE)/netlist/supply_loss_tb.log)
+
+fourstate-loss-final: $(FOURSTATE)/final/supply_loss_tb.f $(FOURSTATE)/final/always_on.svh
+	$(call fourstate_run,$<,supply_loss_tb,$(FOURSTATE_GATES),$(FOURSTATE)/final/supply_loss_tb.log)
diff -ruN a/rtl/mahseer.sv b/rtl/mahseer.sv
--- a/rtl/mahseer.sv	2026-12-21 10:50:29.973702312 +0000
+++ b/rtl/mahseer.sv	2026-12-21 10:50:29.989706423 +0000
@@ -201,6 +201,7 @@
 
   logic [7:0]          slice_rst_n;
   logic [7:0]          slice_lookup_en;
+  logic                power_ok;
   logic [7:4]          clamp_open;
   logic [14:0]         default_action;
 
@@ -277,6 +278,16 @@
   logic [14:0]         slice7_res_action;
   logic [3:0]          slice7_scan_out;
 
+  // Supply-good synchronizer beside the pwr_sw_good pin. Its output falls at
+  // once when the pin falls, which closes the east clamps, and rises two clk
+  // edges after the pin rises.
+  mahseer_rst_sync u_power_sync (
+    .clk(clk),
+    .rst_n(pwr_sw_good),
+    .test_mode(test_mode),
+    .rst_n_sync(power_ok)
+  );
+
   // reset synchronizers
   mahseer_rst_sync u_clk_rst_sync (
     .clk(clk),
@@ -340,7 +351,7 @@
     .access_wdata(access_wdata),
     .access_rdata(access_rdata),
     .access_slverr(access_slverr),
-    .power_good_pin(pwr_sw_good),
+    .power_good_pin(power_ok),
     .pwr_sw_on(pwr_sw_on),
     .cmd_valid(cmd_valid),
     .cmd_opcode(cmd_opcode),
@@ -674,6 +685,7 @@
     .rst_n(rst_n),
     .test_mode(test_mode),
     .power_good_pin(pwr_sw_good),
+    .power_ok(power_ok),
     .open_next(staged_clamp_open[4]),
     .slice_desc_ready(slice4_desc_ready),
     .slice_res_valid(slice4_res_valid),
@@ -728,6 +740,7 @@
     .rst_n(rst_n),
     .test_mode(test_mode),
     .power_good_pin(pwr_sw_good),
+    .power_ok(power_ok),
     .open_next(staged_clamp_open[5]),
     .slice_desc_ready(slice5_desc_ready),
     .slice_res_valid(slice5_res_valid),
@@ -782,6 +795,7 @@
     .rst_n(rst_n),
     .test_mode(test_mode),
     .power_good_pin(pwr_sw_good),
+    .power_ok(power_ok),
     .open_next(staged_clamp_open[6]),
     .slice_desc_ready(slice6_desc_ready),
     .slice_res_valid(slice6_res_valid),
@@ -836,6 +850,7 @@
     .rst_n(rst_n),
     .test_mode(test_mode),
     .power_good_pin(pwr_sw_good),
+    .power_ok(power_ok),
     .open_next(staged_clamp_open[7]),
     .slice_desc_ready(slice7_desc_ready),
     .slice_res_valid(slice7_res_valid),
diff -ruN a/rtl/mahseer_clamp.sv b/rtl/mahseer_clamp.sv
--- a/rtl/mahseer_clamp.sv	2026-12-21 10:50:29.973968331 +0000
+++ b/rtl/mahseer_clamp.sv	2026-12-21 10:59:13.605501205 +0000
@@ -5,6 +5,7 @@
   input  logic        rst_n,
   input  logic        test_mode,
   input  logic        power_good_pin,
+  input  logic        power_ok,
   input  logic        open_next,
   input  logic        slice_desc_ready,
   input  logic        slice_res_valid,
@@ -25,25 +26,46 @@
   localparam int WIDTH = 61;
   localparam int SPAN = 8;
   localparam int COPIES = (WIDTH + SPAN - 1) / SPAN;
+  localparam int FIELDS = WIDTH - 2;
 
+  logic              sync_rst_n;
   logic              ports_open;
+  logic              fields_open;
   logic [COPIES:0]   clamp_open;
+  logic [COPIES-1:0] selected;
   logic [COPIES-1:0] enable;
+  logic              handshake_enable;
+  logic              scan_func_enable;
   logic              scan_enable;
   logic [WIDTH-1:0]  unclamped;
   logic [WIDTH-1:0]  clamped;
 
   // Close the result clamps at once when rst_n falls, as the port gate of a west slice
-  // does, so that an east result passes one AND like a west one.
+  // does, or when the supply-good synchronizer's output falls, so that an east result
+  // passes one AND like a west one and a loss of VDD_SW closes the ports before the
+  // slice's outputs lose their supply.
+  mahseer_enable_gate u_reset_gate (
+    .enable_a(rst_n),
+    .enable_b(power_ok),
+    .enable_out(sync_rst_n)
+  );
+
   mahseer_rst_sync #(
     .STAGES(7)
   ) u_rst_sync (
     .clk(clk),
-    .rst_n(rst_n),
+    .rst_n(sync_rst_n),
     .test_mode(test_mode),
     .rst_n_sync(ports_open)
   );
 
+  // The result fields close later than desc_ready and res_valid, so that a receiver
+  // that samples while the ports close sees a whole result or none.
+  mahseer_late_close u_late_close (
+    .enable_in(ports_open),
+    .enable_out(fields_open)
+  );
+
   // Register the enable beside the clamps, one copy for every eight of them and one
   // for the scan outputs, so that the path into the result ports stays short. It needs
   // no reset of its own, because reset clears the broadcast stage that feeds it.
@@ -54,22 +76,38 @@
   // In test mode the enables follow the supply pin, because the enable registers shift
   // scan data. The scan outputs ignore rst_n, so that a chain shifts whatever it holds.
   for (genvar copy = 0; copy < COPIES; copy++) begin : gen_enable
-    logic selected;
-
     mahseer_test_select u_select (
       .test_mode(test_mode),
       .test_value(power_good_pin),
       .func_value(clamp_open[copy]),
-      .selected(selected)
+      .selected(selected[copy])
     );
 
-    assign enable[copy] = ports_open & selected;
+    mahseer_enable_gate u_enable_gate (
+      .enable_a(fields_open),
+      .enable_b(selected[copy]),
+      .enable_out(enable[copy])
+    );
   end
 
+  // desc_ready and res_valid share the last copy's register and close with ports_open.
+  mahseer_enable_gate u_handshake_gate (
+    .enable_a(ports_open),
+    .enable_b(selected[COPIES-1]),
+    .enable_out(handshake_enable)
+  );
+
+  // In functional mode the scan outputs also close at once with the supply.
+  mahseer_enable_gate u_scan_gate (
+    .enable_a(clamp_open[COPIES]),
+    .enable_b(power_ok),
+    .enable_out(scan_func_enable)
+  );
+
   mahseer_test_select u_scan_select (
     .test_mode(test_mode),
     .test_value(power_good_pin),
-    .func_value(clamp_open[COPIES]),
+    .func_value(scan_func_enable),
     .selected(scan_enable)
   );
 
@@ -83,11 +121,11 @@
     slice_res_action
   };
 
-  // clamp each bit
+  // clamp each bit: ready and valid by the handshake enable, the fields by their copy
   for (genvar i = 0; i < WIDTH; i++) begin : gen_cell
     mahseer_clamp_cell u_cell (
       .data_in(unclamped[i]),
-      .enable(enable[i / SPAN]),
+      .enable(i >= FIELDS ? handshake_enable : enable[i / SPAN]),
       .data_out(clamped[i])
     );
   end
diff -ruN a/rtl/mahseer_enable_gate.sv b/rtl/mahseer_enable_gate.sv
--- a/rtl/mahseer_enable_gate.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/mahseer_enable_gate.sv	2026-12-21 10:54:18.885489817 +0000
@@ -0,0 +1,18 @@
+// Enable gate
+
+module mahseer_enable_gate (
+  input  logic enable_a,
+  input  logic enable_b,
+  output logic enable_out
+);
+
+  // Build the gate from a kit cell, so that each enable of the clamp path
+  // passes one gate of known delay and synthesis cannot fold it into
+  // another cell.
+  AND2x2_ASAP7_75t_R u_and (
+    .A(enable_a),
+    .B(enable_b),
+    .Y(enable_out)
+  );
+
+endmodule
diff -ruN a/rtl/mahseer_late_close.sv b/rtl/mahseer_late_close.sv
--- a/rtl/mahseer_late_close.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/mahseer_late_close.sv	2026-12-21 10:50:29.989987701 +0000
@@ -0,0 +1,30 @@
+// Late-closing enable
+
+module mahseer_late_close #(
+  parameter int STAGES = 2
+) (
+  input  logic enable_in,
+  output logic enable_out
+);
+
+  logic [STAGES:0] delayed;
+
+  // Delay the enable through a chain of the kit's delay cells.
+  assign delayed[0] = enable_in;
+
+  for (genvar stage = 0; stage < STAGES; stage++) begin : gen_stage
+    HB4xp67_ASAP7_75t_R u_delay (
+      .A(delayed[stage]),
+      .Y(delayed[stage + 1])
+    );
+  end
+
+  // The output rises with the input at once and falls only after the chain,
+  // built from a kit cell so that synthesis keeps both terms.
+  OR2x2_ASAP7_75t_R u_hold_open (
+    .A(enable_in),
+    .B(delayed[STAGES]),
+    .Y(enable_out)
+  );
+
+endmodule
diff -ruN a/tb/mahseer_tb.sv b/tb/mahseer_tb.sv
--- a/tb/mahseer_tb.sv	2026-12-21 10:50:29.975515413 +0000
+++ b/tb/mahseer_tb.sv	2026-12-21 12:22:17.756279354 +0000
@@ -625,20 +625,115 @@
   always @(posedge bus_rst_n)
     bus_ignore = 2;
 
-  // Board regulator
+  // Board regulator. While regulator_manual is 1 a test drives pwr_sw_good itself.
   bit regulator_trip = 0;
+  bit regulator_manual = 0;
 
   always begin
     #(20.0);
-    if (!pwr_sw_on || regulator_trip)
-      pwr_sw_good = 1'b0;
-    else if (!pwr_sw_good) begin
-      #(200.0);
-      if (pwr_sw_on && !regulator_trip)
-        pwr_sw_good = 1'b1;
+    if (!regulator_manual) begin
+      if (!pwr_sw_on || regulator_trip)
+        pwr_sw_good = 1'b0;
+      else if (!pwr_sw_good) begin
+        #(200.0);
+        if (pwr_sw_on && !regulator_trip && !regulator_manual)
+          pwr_sw_good = 1'b1;
+      end
     end
   end
 
+  // East outputs: ready and valid of slices 4 to 7, their result fields, and scan_out[31:16], 260 in all
+  logic [7:0]   east_handshake;
+  logic [235:0] east_results;
+  logic [15:0]  east_scan;
+
+  assign east_handshake = {desc_ready[7], desc_ready[6], desc_ready[5], desc_ready[4],
+                           res_valid[7], res_valid[6], res_valid[5], res_valid[4]};
+  assign east_results = {res_tag[7], res_src_group[7], res_dst_group[7], res_action[7],
+                         res_tag[6], res_src_group[6], res_dst_group[6], res_action[6],
+                         res_tag[5], res_src_group[5], res_dst_group[5], res_action[5],
+                         res_tag[4], res_src_group[4], res_dst_group[4], res_action[4]};
+  assign east_scan = scan_out[31:16];
+
+  // Hold the east outputs at 0 from a supply loss or a fall of rst_n until the test opens the clamps
+  // again. Each group is judged at every change, not only at clk edges; the first change to a value other
+  // than 0 in a closed period fails, and the others are counted.
+  bit east_handshake_closed = 0;
+  bit east_results_closed = 0;
+  bit east_scan_closed = 0;
+  int east_open_changes = 0;
+
+  function automatic void east_open_change(string text);
+    east_open_changes++;
+    if (east_open_changes == 1)
+      fail($sformatf("%s while the east ports must be closed (%0.3f ns)", text, $realtime));
+  endfunction
+
+  always @(east_handshake or east_handshake_closed)
+    if (east_handshake_closed && east_handshake != 8'h00)
+      east_open_change($sformatf("east ready or valid 0x%02h", east_handshake));
+
+  always @(east_results or east_results_closed)
+    if (east_results_closed && east_results != '0)
+      east_open_change("east result fields not 0");
+
+  always @(east_scan or east_scan_closed)
+    if (east_scan_closed && east_scan != '0)
+      east_open_change($sformatf("scan_out[31:16] 0x%04h", east_scan));
+
+  // Count the changes of scan_out[31:16] while the clamps are open, which tells whether the closing check
+  // of those outputs met a value other than 0
+  longint east_scan_changes = 0;
+
+  always @(east_scan)
+    if (!east_scan_closed)
+      east_scan_changes++;
+
+  // Ready and valid close at once and the other east outputs within 2 ns of the fall of pwr_sw_good. The
+  // runs have no delays, so each is checked at its bound.
+  localparam realtime CLOSE_HANDSHAKE_NS = 0.001;
+  localparam realtime CLOSE_ALL_NS = 2.0;
+
+  function automatic void check_handshake_closed(string cause);
+    if (east_handshake != 8'h00)
+      fail($sformatf("east ready or valid 0x%02h %0.3f ns after %s", east_handshake, CLOSE_HANDSHAKE_NS, cause));
+    east_handshake_closed = 1;
+  endfunction
+
+  function automatic void check_results_closed(string cause, bit scan);
+    if (east_results != '0)
+      fail($sformatf("east result fields not 0 %0.1f ns after %s", CLOSE_ALL_NS, cause));
+    east_results_closed = 1;
+    if (scan) begin
+      if (east_scan != '0)
+        fail($sformatf("scan_out[31:16] 0x%04h %0.1f ns after %s", east_scan, CLOSE_ALL_NS, cause));
+      east_scan_closed = 1;
+    end
+  endfunction
+
+  // The interface gives no closing time of scan_out at a fall of rst_n alone. Its clamps are then judged
+  // from the fourth clk edge, once the reset has reached the clamp groups' enable registers.
+  task automatic east_close_check(string cause, bit scan_at_once);
+    #(CLOSE_HANDSHAKE_NS);
+    check_handshake_closed(cause);
+    #(CLOSE_ALL_NS - CLOSE_HANDSHAKE_NS);
+    check_results_closed(cause, scan_at_once);
+    if (!scan_at_once) begin
+      wait_cycles(4);
+      east_scan_closed = 1;
+    end
+  endtask
+
+  function automatic void east_open_allowed();
+    if (east_open_changes > 1)
+      note($sformatf("%0d changes of east outputs to values other than 0 while they had to be closed",
+                     east_open_changes));
+    east_handshake_closed = 0;
+    east_results_closed = 0;
+    east_scan_closed = 0;
+    east_open_changes = 0;
+  endfunction
+
   // APB master
   typedef struct {
     bit        write;
@@ -2198,21 +2293,169 @@
     while (data_word[8]);
     power_good_state = 0;
     refresh_serving();
+    reg_expect(REG_POWER, 32'h0, "POWER after the requested power-off");
+  endtask
+
+  // Record in the expected state a supply loss with POWER.SW_ON at 1
+  function automatic void expect_loss();
+    forgive(8'hF0);
+    for (int s = 4; s < SLICES; s++)
+      stop_stream(s);
+    lookup_en_state &= 8'h0F;
+    update_en_state &= 8'h0F;
+    hold_state |= 8'hF0;
+    clamp_state |= 8'hF0;
+    tables_valid_state &= 8'h0F;
+    if (flight.valid)
+      flight.targets &= 8'h0F;
+    refresh_serving();
+  endfunction
+
+  // Check the registers after a loss, then clear POWER.LOSS
+  task automatic check_loss(string when);
+    reg_expect(REG_POWER, 32'h301, {"POWER after ", when});
+    reg_expect(REG_CLAMP, 32'hF0, {"CLAMP after ", when});
+    reg_expect(REG_RESET_HOLD, 32'hF0, {"RESET_HOLD after ", when});
+    reg_expect(REG_LOOKUP_EN, {24'h0, lookup_en_state & 8'h0F}, {"LOOKUP_EN after ", when});
+    reg_expect(REG_UPDATE_EN, 32'h0F, {"UPDATE_EN after ", when});
+    reg_expect(REG_TABLES_VALID, 32'h0F, {"TABLES_VALID after ", when});
+    expect_refused(REG_LOOKUP_EN, 32'hFF, {"lookup enable of unreloaded slices after ", when});
+    reg_write(REG_POWER, 32'h201);
+    reg_expect(REG_POWER, 32'h101, {"POWER once LOSS is cleared after ", when});
+    reg_expect(REG_CLAMP, 32'hF0, {"CLAMP once LOSS is cleared after ", when});
+    reg_expect(REG_RESET_HOLD, 32'hF0, {"RESET_HOLD once LOSS is cleared after ", when});
+  endtask
+
+  // Drive a pwr_sw_good low pulse shorter than a clk cycle with POWER.SW_ON at 1. It falls offset ns after
+  // a rising clk edge, or before the next one when offset is negative. The west slices that serve are
+  // counted over two frames around it and must take a descriptor in every slot, as no command runs.
+  task automatic supply_pulse(real offset, real width, string name);
+    real period = clk_low + clk_high;
+    bit [7:0] west = serving & 8'h0F;
+    for (int s = 0; s < SLICES; s++)
+      window_accepts[s] = 0;
+    @(posedge clk);
+    measure_start = cycle + 1;
+    measure_end = measure_start + 2 * FRAME_CYCLES;
+    wait_cycles(FRAME_CYCLES / 2);
+    #(offset < 0.0 ? period + offset : offset);
+    note($sformatf("pwr_sw_good pulse of %0.3f ns, %s", width, name));
+    regulator_manual = 1;
+    pwr_sw_good = 1'b0;
+    expect_loss();
+    #(CLOSE_HANDSHAKE_NS);
+    check_handshake_closed({"the fall of ", name});
+    #(width - CLOSE_HANDSHAKE_NS);
+    pwr_sw_good = 1'b1;
+    #(CLOSE_ALL_NS - width);
+    check_results_closed({"the fall of ", name}, 1);
+    regulator_manual = 0;
+    wait_cycles(16);
+    check_loss(name);
+    while (cycle <= measure_end)
+      @(posedge clk);
+    for (int s = 0; s < 4; s++)
+      if (west[s] && window_accepts[s] != FRAME_CYCLES)
+        fail($sformatf("slice %0d accepted %0d descriptors in the two frames around %s, expected %0d", s,
+                       window_accepts[s], name, FRAME_CYCLES));
+  endtask
+
+  // Enable every slice's lookups and check that each east slice accepts the descriptor it is offered in
+  // its first ready cycle and returns its result. A lookup enable takes effect once the engine has been
+  // quiet for a frame, so the first ready cycle may come up to a frame after the write.
+  localparam int FIRST_READY_LIMIT = 2 * FRAME_CYCLES;
+
+  bit          east_first_armed = 0;
+  longint      east_first_cycle[SLICES];
+  logic [11:0] east_first_tag[SLICES];
+  bit          east_first_result[SLICES];
+
+  always @(posedge clk)
+    if (east_first_armed)
+      for (int s = 4; s < SLICES; s++)
+        if (east_first_cycle[s] < 0 && desc_ready[s]) begin
+          east_first_cycle[s] = cycle;
+          east_first_tag[s] = desc_tag[s];
+          if (!desc_valid[s])
+            fail($sformatf("slice %0d first ready cycle after the power-on had no descriptor offered", s));
+        end else if (east_first_cycle[s] >= 0 && res_valid[s] && res_tag[s] == east_first_tag[s])
+          east_first_result[s] = 1;
+
+  task automatic enable_all_lookups();
+    longint written;
+    longint first = -1;
+    longint last = -1;
+    for (int s = 4; s < SLICES; s++) begin
+      east_first_cycle[s] = -1;
+      east_first_result[s] = 0;
+    end
+    east_first_armed = 1;
+    set_lookup_en(8'hFF);
+    written = cycle;
+    while (cycle < written + FIRST_READY_LIMIT &&
+           (east_first_cycle[4] < 0 || east_first_cycle[5] < 0 || east_first_cycle[6] < 0 || east_first_cycle[7] < 0))
+      @(posedge clk);
+    wait_cycles(LATENCY_LIMIT + 2);
+    east_first_armed = 0;
+    for (int s = 4; s < SLICES; s++)
+      if (east_first_cycle[s] < 0)
+        fail($sformatf("slice %0d not ready within %0d cycles of the LOOKUP_EN write", s, FIRST_READY_LIMIT));
+      else begin
+        if (!east_first_result[s])
+          fail($sformatf("slice %0d gave no result for tag 0x%03h, accepted in its first ready cycle", s,
+                         east_first_tag[s]));
+        if (first < 0 || east_first_cycle[s] < first)
+          first = east_first_cycle[s];
+        if (east_first_cycle[s] > last)
+          last = east_first_cycle[s];
+      end
+    note($sformatf("slices 4 to 7 first ready from %0d to %0d cycles after the LOOKUP_EN write completed",
+                   first - written, last - written));
   endtask
 
-  // Turn the east slices on
-  task automatic power_on_east(bit parity);
+  // Read back rows of slice 0
+  task automatic read_slice0_rows();
+    bit [383:0] row;
+    read_bucket(TABLE_EP0, bucket_of(ENDPOINT, endpoint_pool[0], 0), row);
+    read_bucket(TABLE_EP1, bucket_of(ENDPOINT, endpoint_pool[1], 1), row);
+    read_bucket(TABLE_CT0, bucket_of(CONTRACT, 152'(rule_of_recipe(recipes[0])), 0), row);
+  endtask
+
+  // Turn the east slices on. A loss may be made at step 2 of the sequence or during the reload, after which
+  // the sequence is repeated from step 1.
+  localparam int ON_WHOLE = 0;
+  localparam int ON_LOSS_BEFORE_RELOAD = 1;
+  localparam int ON_LOSS_IN_RELOAD = 2;
+
+  task automatic power_on_east(bit parity, int interrupt = ON_WHOLE);
     bit [7:0] serving_before = lookup_en_state;
     note($sformatf("power-on of slices 4 to 7, hold released on parity %0d", parity));
-    reg_write(REG_POWER, 32'h1);
-    wait_power_good();
-    release_hold_on(8'h00, parity);
-    set_update_en(8'hFF);
-    set_lookup_en(serving_before & 8'h0E);
+    for (int attempt = 0; attempt < 2; attempt++) begin
+      reg_write(REG_POWER, 32'h1);
+      wait_power_good();
+      release_hold_on(8'h00, parity);
+      set_update_en(8'hFF);
+      set_lookup_en(serving_before & 8'h0E);
+      if (attempt == 0 && interrupt == ON_LOSS_BEFORE_RELOAD) begin
+        supply_pulse(0.3, 0.25, "a mid-cycle pulse in the power-on sequence, before the reload");
+        continue;
+      end
+      if (attempt == 0 && interrupt == ON_LOSS_IN_RELOAD) begin
+        command_issue(make_command(OP_RELOAD, operand_state, 8'hF0));
+        supply_pulse(-0.3, 0.25, "a pulse in the reload that ends 50 ps before a clk edge");
+        command_finish();
+        reg_expect(REG_TABLES_VALID, 32'h0F, "TABLES_VALID after the reload that met the loss");
+        read_slice0_rows();
+        continue;
+      end
+      break;
+    end
     run_command(make_command(OP_RELOAD, operand_state, 8'hF0));
     reg_expect(REG_TABLES_VALID, {24'h0, tables_valid_state}, "TABLES_VALID after the reload");
+    east_open_allowed();
     set_clamp(8'h00);
-    set_lookup_en(8'hFF);
+    enable_all_lookups();
+    reg_expect(REG_POWER, 32'h101, "POWER after the power-on");
   endtask
 
   // Change tables while off
@@ -2259,19 +2502,43 @@
     set_lookup_en(8'hFF);
     wait_streams(8'hFF);
 
-    // Cycle power twice
+    // Cycle power twice. The first power-on meets a supply loss after its step 2, the second during its
+    // reload, and each round ends with a supply loss in mid-traffic.
     for (int round = 0; round < 2; round++) begin
       power_off_east();
       change_while_off();
       note($sformatf("live copy %0d while slices 4 to 7 are off", live));
-      power_on_east(1'(round));
+      power_on_east(1'(round), round == 0 ? ON_LOSS_BEFORE_RELOAD : ON_LOSS_IN_RELOAD);
       wait_streams(8'hF0);
       note($sformatf("slices 4 to 7 serve again with live copy %0d", live));
       wait_cycles(200);
+      if (round == 0)
+        supply_pulse(0.3, 0.25, "a mid-cycle pulse");
+      else
+        supply_pulse(-0.02, 0.32, "a pulse across a clk edge, from 20 ps before it");
     end
     finish_test();
   endtask
 
+  // A fall of pwr_sw_good while rst_n is held records nothing, since POWER.SW_ON is 0 in reset
+  task automatic supply_fall_in_reset();
+    note("pwr_sw_good falls while rst_n is held");
+    regulator_manual = 1;
+    clk_reset_assert();
+    east_close_check("the fall of rst_n", 0);
+    wait_cycles(3);
+    #(0.3);
+    pwr_sw_good = 1'b0;
+    wait_cycles(12);
+    clk_reset_release();
+    regulator_manual = 0;
+    repeat (2)
+      @(posedge pclk);
+    check_reset_values();
+    reg_expect(REG_POWER, 32'h0, "POWER after a fall of pwr_sw_good during rst_n");
+    wait_cycles(100);
+  endtask
+
   task automatic test_power_loss();
     bit [31:0] data;
     segments = '{24'h00DEAD};
@@ -2279,24 +2546,25 @@
     start_traffic(8, 8, 8'hFF);
     wait_cycles(200);
 
+    // A pulse in mid-traffic. Then steps 1 and 2 of the power-on sequence without the reload, and the
+    // clamps opened, so that the trip below meets every east bit that a loss forces in its other state.
+    supply_pulse(0.01, 0.39, "a pulse that starts 10 ps after a clk edge");
+    reg_write(REG_POWER, 32'h1);
+    wait_power_good();
+    set_hold(8'h00);
+    set_update_en(8'hFF);
+    east_open_allowed();
+    set_clamp(8'h00);
+    wait_cycles(200);
+
     // Trip the regulator
     note("pwr_sw_good falls without a request");
-    forgive(8'hF0);
-    for (int s = 4; s < SLICES; s++)
-      stop_stream(s);
     regulator_trip = 1;
     @(negedge pwr_sw_good);
-    forgive(8'hF0);
+    expect_loss();
     power_good_state = 0;
-    lookup_en_state &= 8'h0F;
-    update_en_state &= 8'h0F;
-    hold_state |= 8'hF0;
-    clamp_state |= 8'hF0;
-    tables_valid_state &= 8'h0F;
     refresh_serving();
-    settle_until = cycle + 8;
-    wait_cycles(8);
-    forgive(8'hF0);
+    east_close_check("the trip", 1);
     wait_cycles(200);
     regulator_trip = 0;
     wait_power_good();
@@ -2320,6 +2588,9 @@
     reg_expect(REG_CLAMP, 32'hF0, "CLAMP after clearing the loss");
     reg_expect(REG_RESET_HOLD, 32'hF0, "RESET_HOLD after clearing the loss");
     wait_cycles(200);
+
+    // A fall during rst_n
+    supply_fall_in_reset();
     finish_test();
   endtask
 
@@ -2786,6 +3057,8 @@
     if (results_checked == 0 && test_name != "apb_errors")
       fail("no result was checked");
     note($sformatf("%0d results, %0d commands, %0d bus words checked", results_checked, command_count, bus_words));
+    if (test_name inside {"power", "power_loss"})
+      note($sformatf("scan_out[31:16] changed %0d times while the east clamps were open", east_scan_changes));
     if (failures == 0)
       $display("BENCH PASS");
     else
diff -ruN a/tests/fourstate/README.rst b/tests/fourstate/README.rst
--- a/tests/fourstate/README.rst	2026-12-21 10:50:29.976350840 +0000
+++ b/tests/fourstate/README.rst	2026-12-21 12:22:17.767635807 +0000
@@ -1,11 +1,13 @@
 Four-state checks
 =================
 
-Two benches run the top, ``mahseer``, in the simulator with four-state values
+Three benches run the top, ``mahseer``, in the simulator with four-state values
 and every register unknown at the start. ``reset_x_tb`` applies the three
 resets and shows that no control output is unknown after them.
 ``power_off_tb`` turns VDD_SW off and on and shows that no unknown reaches
-always-on logic while slices 0 to 3 serve at full rate. Both benches keep
+always-on logic while slices 0 to 3 serve at full rate. ``supply_loss_tb``
+lets VDD_SW collapse at the instant ``pwr_sw_good`` falls and shows that no
+unknown reaches a chip output or always-on logic. The benches keep
 ``scan_en`` and ``test_mode`` at 0 and drive X on ``scan_in`` and on every
 data input whose valid or select is low. The clocks run at their periods
 (``clk`` 0.833 ns, ``bus_clk`` 0.952 ns, ``pclk`` 10 ns), and every output is
@@ -30,6 +32,12 @@
 ``make fourstate-power-off-netlist``    the power-off bench on the same netlists
 ``make fourstate-reset-final``          the post-reset bench on the routed top and slice
 ``make fourstate-power-off-final``      the power-off bench on the same netlists
+``make fourstate-loss``                 the supply-loss bench on the RTL, then on release
+                                        1.1's RTL, whose files ``BASE_RTL_FILES`` must
+                                        name and on which it must fail
+``make fourstate-loss-netlist``         the supply-loss bench on the synthesized top
+                                        with the routed slice
+``make fourstate-loss-final``           the supply-loss bench on the routed top and slice
 ======================================  ===============================================
 
 A run passes when it prints ``FOURSTATE PASS``. Each failure prints a line
@@ -120,6 +128,40 @@
 Table loading in this bench runs ``pclk`` at 2.5 ns. The bridge is a
 handshake, so its function does not depend on the ratio of the clocks.
 
+Supply-loss check
+-----------------
+
+The bench holds ``dut`` and ``twin`` on the same inputs, as the power-off
+bench does, and brings every slice up from a reset with VDD_SW off in the same
+way. In mid-traffic, with ``POWER.SW_ON`` at 1, ``pwr_sw_good`` falls 20 ps
+before a ``clk`` edge and, at the same instant, every output of ``u_slice4`` to
+``u_slice7`` in ``dut`` and the contents and read data of their macros go to X
+(on the RTL so does every register inside them). The twin's east slices keep
+their supply. Besides the samples of the other benches after each falling
+edge, every ``clk`` output is sampled 0.1 ps after each rising ``clk`` edge of
+the run and 0.1 ps after the fall, and is checked as follows from the fall on.
+
+* Every chip output of ``dut`` is known, as in the other benches, and equal to
+  the twin's; ``scan_out`` is not judged on netlists (``+stitched_scan``).
+* ``desc4_ready`` to ``desc7_ready``, ``res4_valid`` to ``res7_valid``, the
+  east result fields and ``scan_out[31:16]`` are 0 in both copies, on netlists
+  too.
+* Every always-on register, at the top and in slices 0 to 3, equals the
+  twin's in four states.
+* With VDD_SW still off, ``POWER`` reads 0x201 (``SW_ON`` and ``LOSS``),
+  ``CLAMP`` and ``RESET_HOLD`` 0xF0, and ``LOOKUP_EN``, ``UPDATE_EN`` and
+  ``TABLES_VALID`` 0x0F.
+* Slices 0 to 3 take a descriptor in every slot for 8 frames after the fall,
+  with results checked against the reference model.
+
+The regulator then brings VDD_SW back and raises ``pwr_sw_good``. ``POWER``
+must read 0x301 and the other registers as above, and the east ports stay 0.
+The bench does not repeat the power-on sequence.
+
+On release 1.1's RTL the east clamps close four ``clk`` cycles after the fall,
+so the bench must fail with ``desc4_ready is unknown in copy 0``.
+``fourstate-loss`` lists that RTL's registers with its own quick synthesis.
+
 What is not covered
 -------------------
 
@@ -135,3 +177,5 @@
   the bench reports how many cycles that took.
 * The range tables stay cleared, so every lookup takes class 0.
 * ``test_mode`` at 1 and scan shift are not run.
+* The supply-loss bench drops VDD_SW at one phase against the ``clk`` edge
+  only, and does not run the power-on sequence and reload after the loss.
diff -ruN a/tests/fourstate/bad_rtl.py b/tests/fourstate/bad_rtl.py
--- a/tests/fourstate/bad_rtl.py	2026-12-21 10:50:29.976482537 +0000
+++ b/tests/fourstate/bad_rtl.py	2026-12-21 11:59:25.108259359 +0000
@@ -11,7 +11,8 @@
         ("mahseer_bus.sv", None, "second_valid <= 1'b0;", "second_valid <= second_valid;"),
     ],
     "open_clamp": [
-        ("mahseer_clamp.sv", "gen_cell", ".enable(enable[i / SPAN]),", ".enable(i == WIDTH - 2 ? 1'b1 : enable[i / SPAN]),"),
+        ("mahseer_clamp.sv", "gen_cell", ".enable(i >= FIELDS ? handshake_enable : enable[i / SPAN]),",
+         ".enable(i == WIDTH - 2 ? 1'b1 : i >= FIELDS ? handshake_enable : enable[i / SPAN]),"),
     ],
     "east_read_back": [
         ("mahseer.sv", "mahseer_slice u_slice0 (", ".upd_rvalid(slice0_rvalid),", ".upd_rvalid(),"),
diff -ruN a/tests/fourstate/supply_loss_tb.sv b/tests/fourstate/supply_loss_tb.sv
--- a/tests/fourstate/supply_loss_tb.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/fourstate/supply_loss_tb.sv	2026-12-21 12:22:17.764865284 +0000
@@ -0,0 +1,303 @@
+// Four-state supply-loss bench
+
+`timescale 1ns/1fs
+
+module supply_loss_tb;
+  import mahseer_ref::*;
+
+  localparam int COPIES = 2;
+
+`include "bench.svh"
+
+  // The design whose VDD_SW collapses as pwr_sw_good falls, and a twin on the same inputs whose east
+  // slices keep their supply. Always-on logic must match the twin bit for bit in four states.
+  mahseer dut (
+    `FOURSTATE_PORTS(0)
+  );
+
+  mahseer twin (
+    `FOURSTATE_PORTS(1)
+  );
+
+`include "always_on.svh"
+
+  // Count named differences and unknowns
+  int reports = 0;
+
+  function automatic int difference(string name, bit report);
+    if (report && reports < 12) begin
+      reports++;
+      note($sformatf("differs from the twin: %s", name));
+    end
+    return 1;
+  endfunction
+
+  function automatic int unknown(string name, bit report);
+    if (report && reports < 12) begin
+      reports++;
+      note($sformatf("unknown: %s", name));
+    end
+    return 1;
+  endfunction
+
+  // Switch the east supply
+`define SWITCHED_PORTS_OFF(n) \
+    force dut.u_slice``n``.desc_ready = 'x; \
+    force dut.u_slice``n``.res_valid = 'x; \
+    force dut.u_slice``n``.res_tag = 'x; \
+    force dut.u_slice``n``.res_src_group = 'x; \
+    force dut.u_slice``n``.res_dst_group = 'x; \
+    force dut.u_slice``n``.res_action = 'x; \
+    force dut.u_slice``n``.upd_rvalid = 'x; \
+    force dut.u_slice``n``.upd_rdata = 'x; \
+    force dut.u_slice``n``.scan_out = 'x;
+
+`define SWITCHED_PORTS_ON(n) \
+    release dut.u_slice``n``.desc_ready; \
+    release dut.u_slice``n``.res_valid; \
+    release dut.u_slice``n``.res_tag; \
+    release dut.u_slice``n``.res_src_group; \
+    release dut.u_slice``n``.res_dst_group; \
+    release dut.u_slice``n``.res_action; \
+    release dut.u_slice``n``.upd_rvalid; \
+    release dut.u_slice``n``.upd_rdata; \
+    release dut.u_slice``n``.scan_out;
+
+  bit supply_up = 1;
+
+  task automatic supply_off();
+    supply_up = 0;
+    `SWITCHED_PORTS_OFF(4)
+    `SWITCHED_PORTS_OFF(5)
+    `SWITCHED_PORTS_OFF(6)
+    `SWITCHED_PORTS_OFF(7)
+    switched_state_off();
+    note("VDD_SW off: slices 4 to 7 unknown");
+  endtask
+
+  task automatic supply_on();
+    supply_up = 1;
+    `SWITCHED_PORTS_ON(4)
+    `SWITCHED_PORTS_ON(5)
+    `SWITCHED_PORTS_ON(6)
+    `SWITCHED_PORTS_ON(7)
+    switched_state_on();
+    note("VDD_SW on: slices 4 to 7 start from unknown state");
+  endtask
+
+  // Model the board regulator. While pwr_sw_on is 1 it brings VDD_SW up 100 ns after the request and
+  // raises pwr_sw_good at 200 ns; its steps lie a quarter picosecond off every clock edge. The loss
+  // below drops pwr_sw_good and VDD_SW itself, and holds the regulator until it lets the supply return.
+  localparam realtime SUPPLY_RISE = 100.0;
+  localparam realtime GOOD_RISE = 200.0;
+
+  bit regulator_held = 0;
+  realtime ramp_start = -1.0;
+
+  initial begin
+    #(0.00025);
+    forever begin
+      #(1.0);
+      if (regulator_held || pwr_sw_on[0] !== 1'b1)
+        ramp_start = -1.0;
+      else begin
+        if (ramp_start < 0.0)
+          ramp_start = $realtime;
+        if (!supply_up && $realtime - ramp_start >= SUPPLY_RISE)
+          supply_on();
+        if (supply_up && !pwr_sw_good && $realtime - ramp_start >= GOOD_RISE)
+          pwr_sw_good = 1'b1;
+      end
+    end
+  end
+
+  // Compare with the twin, and after the loss check that every east output of both copies is 0:
+  // desc4..7_ready, res4..7_valid, the result fields and scan_out[31:16]
+  bit compare_twin = 0;
+  bit east_closed = 0;
+
+  function automatic void compare_ports();
+    for (int s = 0; s < SLICES; s++)
+      if ({desc_ready[0][s], res_valid[0][s], res_tag[0][s], res_src_group[0][s], res_dst_group[0][s],
+           res_action[0][s]} !== {desc_ready[1][s], res_valid[1][s], res_tag[1][s], res_src_group[1][s],
+                                  res_dst_group[1][s], res_action[1][s]})
+        fail($sformatf("slice %0d ports differ from the twin", s));
+    if ({bus_out_valid[0], bus_out_data[0]} !== {bus_out_valid[1], bus_out_data[1]})
+      fail("bus outputs differ from the twin");
+    if ({apb_rdata[0], apb_ready[0], apb_slverr[0], pwr_sw_on[0], scan_out[0]} !==
+        {apb_rdata[1], apb_ready[1], apb_slverr[1], pwr_sw_on[1], scan_out[1]})
+      fail("APB, power or scan outputs differ from the twin");
+  endfunction
+
+  function automatic void check_east_closed();
+    for (int copy = 0; copy < COPIES; copy++) begin
+      for (int s = 4; s < SLICES; s++)
+        if ({desc_ready[copy][s], res_valid[copy][s], res_tag[copy][s], res_src_group[copy][s],
+             res_dst_group[copy][s], res_action[copy][s]} !== '0)
+          fail($sformatf("slice %0d ports are not 0 after the loss in copy %0d", s, copy));
+      if (scan_out[copy][31:16] !== 16'h0)
+        fail($sformatf("scan_out[31:16] is %b after the loss in copy %0d", scan_out[copy][31:16], copy));
+    end
+  endfunction
+
+  function automatic void clock_sample();
+    if (!compare_twin)
+      return;
+    compare_ports();
+    if (always_on_differences(0) > 0) begin
+      reports = 0;
+      fail($sformatf("%0d always-on registers differ from the twin", always_on_differences(1)));
+    end
+    if (east_closed)
+      check_east_closed();
+    if (!supply_up && !$isunknown({dut.u_slice4.res_valid, dut.u_slice7.desc_ready}))
+      fail("slices 4 to 7 are off, but their outputs are known");
+  endfunction
+
+  // Sample at every rising clk edge too, as bench.svh samples at every falling one
+  always @(posedge clk) begin
+    #(SAMPLE);
+    if (check_clk_outputs)
+      check_clk_domain();
+    clock_sample();
+  end
+
+  // Compare memories at a checkpoint
+  task automatic checkpoint(string name);
+    int memories;
+    int unknowns;
+    reports = 0;
+    memories = always_on_memory_differences(1);
+    unknowns = always_on_unknowns(0);
+    if (memories > 0)
+      fail($sformatf("%0d macros of slices 0 to 3 differ from the twin at %s", memories, name));
+    note($sformatf("%s: %0d of %0d always-on registers hold unknown bits, as in the twin", name, unknowns,
+                   ALWAYS_ON_REGISTERS));
+    reports = 0;
+    if (unknowns > 0)
+      void'(always_on_unknowns(1));
+  endtask
+
+  // Follow the interface's power-on sequence
+  task automatic wait_good(bit level);
+    logic [31:0] data;
+    int polls = 0;
+    do begin
+      reg_read(REG_POWER, data);
+      polls++;
+    end while (data[8] !== level && polls < 100);
+    if (data[8] !== level)
+      fail($sformatf("POWER.GOOD did not reach %0d", level));
+  endtask
+
+  task automatic power_on_east();
+    note("power-on of slices 4 to 7");
+    reg_write(REG_POWER, 32'h1);
+    wait_good(1);
+    reg_write(REG_RESET_HOLD, 32'h00);
+    reg_write(REG_UPDATE_EN, 32'hFF);
+  endtask
+
+  task automatic serve_all();
+    reg_write(REG_CLAMP, 32'h00);
+    serving = 8'hFF;
+    reg_write(REG_LOOKUP_EN, 32'hFF);
+  endtask
+
+  // Check the registers that a loss sets, with POWER given
+  task automatic expect_loss_registers(bit [31:0] power, string when);
+    reg_expect(REG_POWER, power, {"POWER ", when});
+    reg_expect(REG_CLAMP, 32'hF0, {"CLAMP ", when});
+    reg_expect(REG_RESET_HOLD, 32'hF0, {"RESET_HOLD ", when});
+    reg_expect(REG_LOOKUP_EN, 32'h0F, {"LOOKUP_EN ", when});
+    reg_expect(REG_UPDATE_EN, 32'h0F, {"UPDATE_EN ", when});
+    reg_expect(REG_TABLES_VALID, 32'h0F, {"TABLES_VALID ", when});
+  endtask
+
+  // Drop pwr_sw_good and VDD_SW at one instant, fall_before ns ahead of a rising clk edge
+  localparam realtime CLK_PERIOD = 0.833;
+
+  task automatic supply_loss(realtime fall_before);
+    @(posedge clk);
+    #(CLK_PERIOD - fall_before);
+    regulator_held = 1;
+    pwr_sw_good = 1'b0;
+    supply_off();
+    note($sformatf("pwr_sw_good falls and VDD_SW collapses at one instant, %0.3f ns before a clk edge", fall_before));
+    serving = 8'h0F;
+    for (int s = 4; s < SLICES; s++)
+      judge[s] = 0;
+    forgive(8'hF0);
+    #(SAMPLE);
+    check_clk_domain();
+    clock_sample();
+    check_east_closed();
+    east_closed = 1;
+  endtask
+
+  // Run the sequence
+  initial begin
+    if ($test$plusargs("stitched_scan"))
+      check_scan_out = 0;
+    clear_all();
+    supply_off();
+
+    // Reset with VDD_SW off
+    assert_resets();
+    release_resets();
+    check_clk_outputs = 1;
+    check_bus_outputs = 1;
+    check_apb_outputs = 1;
+    compare_twin = 1;
+    note("resets released, comparing with the twin");
+
+    // Bring up every slice on cleared tables
+    power_on_east();
+    pclk_half = 1.25;
+    clear_tables();
+    reg_write(REG_DEFAULT_ACTION, 32'h2C3);
+    default_action = 15'h2C3;
+    load_tables(6, 4);
+    pclk_half = 5.0;
+    bus_feed = 1;
+    start_feed(8'hFF);
+    serve_all();
+    wait_cycles(2 * FRAME_CYCLES);
+    checkpoint("all slices serving");
+
+    // Lose the supply in mid-traffic with POWER.SW_ON at 1. Slices 0 to 3 must take a descriptor in every
+    // slot, since no command runs.
+    supply_loss(0.02);
+    fork
+      measure_frames(8, 8'h0F);
+      begin
+        wait_cycles(64);
+        expect_loss_registers(32'h201, "while VDD_SW is off after the loss");
+      end
+    join
+    for (int s = 0; s < 4; s++)
+      if (window_accepts[s] != 8 * FRAME_CYCLES / 2)
+        fail($sformatf("slice %0d accepted %0d descriptors in 8 frames after the loss, expected %0d", s,
+                       window_accepts[s], 8 * FRAME_CYCLES / 2));
+    checkpoint("VDD_SW off after the loss");
+
+    // Let the supply return. The east slices stay held and clamped until software repeats the power-on
+    // sequence, which this bench does not run.
+    regulator_held = 0;
+    wait_good(1);
+    wait_cycles(300);
+    expect_loss_registers(32'h301, "after VDD_SW returned");
+    checkpoint("after the loss");
+
+    stop_feed(8'hFF);
+    wait_cycles(LATENCY_LIMIT + 4);
+    finish("supply loss");
+  end
+
+  initial begin
+    #(40000.0);
+    fail("watchdog: the run did not finish in 40 us");
+    finish("supply loss");
+  end
+
+endmodule
