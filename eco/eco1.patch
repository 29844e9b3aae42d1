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
