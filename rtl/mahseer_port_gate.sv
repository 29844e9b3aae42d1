// Slice port reset gate

module mahseer_port_gate (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        slice_desc_ready,
  input  logic        slice_res_valid,
  input  logic [11:0] slice_res_tag,
  input  logic [15:0] slice_res_src_group,
  input  logic [15:0] slice_res_dst_group,
  input  logic [14:0] slice_res_action,
  output logic        desc_ready,
  output logic        res_valid,
  output logic [11:0] res_tag,
  output logic [15:0] res_src_group,
  output logic [15:0] res_dst_group,
  output logic [14:0] res_action
);

  logic ports_open;

  // A slice clears ready and valid five edges after rst_n falls and its result fields
  // six, three edges on the way to its pin and the rest inside it. Close the ports at
  // once from a synchronizer of their own, and open them seven edges after rst_n rises,
  // so that even a short reset pulse never shows a slice that has not yet been reset.
  mahseer_rst_sync #(
    .STAGES(7)
  ) u_rst_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n_sync(ports_open)
  );

  // gate ready, valid and fields
  assign desc_ready = slice_desc_ready & ports_open;
  assign res_valid = slice_res_valid & ports_open;
  assign res_tag = slice_res_tag & {12{ports_open}};
  assign res_src_group = slice_res_src_group & {16{ports_open}};
  assign res_dst_group = slice_res_dst_group & {16{ports_open}};
  assign res_action = slice_res_action & {15{ports_open}};

endmodule
