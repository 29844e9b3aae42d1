// Update broadcast

module mahseer_bcast (
  input  logic              clk,
  input  logic              rst_n,

  // engine side
  output logic              slot_start,
  input  logic              acc_valid,
  input  logic [7:0]        acc_slices,
  input  logic              acc_write,
  input  logic [2:0]        acc_table,
  input  logic [7:0]        acc_addr,
  input  logic [383:0]      acc_wdata,
  output logic              rd_valid,
  output logic [383:0]      rd_data,

  // register side
  input  logic [7:0]        slice_rst_n,
  input  logic [7:0]        slice_lookup_en,
  input  logic [7:4]        clamp_open,
  input  logic [14:0]       default_action,

  // slice side
  output logic [7:0]        upd_slot,
  output logic [7:0]        upd_valid,
  output logic [7:0]        upd_write,
  output logic [7:0][2:0]   upd_table,
  output logic [7:0][7:0]   upd_addr,
  output logic [7:0][383:0] upd_wdata,
  output logic [7:0]        staged_rst_n,
  output logic [7:0]        staged_lookup_en,
  output logic [7:0][14:0]  staged_default_action,
  output logic [7:4]        staged_clamp_open,
  input  logic              slice0_rvalid,
  input  logic [383:0]      slice0_rdata
);

  typedef struct packed {
    logic         write;
    logic [2:0]   table_code;
    logic [7:0]   addr;
    logic [383:0] wdata;
    logic [14:0]  default_action;
  } stage_data_t;

  logic           slot_phase;
  stage_data_t    engine_data;

  logic           spine_stage_rst_n;
  logic           spine_slot;
  logic [7:0]     spine_valid;
  logic [7:0]     spine_slice_rst_n;
  logic [7:0]     spine_lookup_en;
  logic [7:4]     spine_open;
  stage_data_t    spine_data;

  // Half 0 feeds rows 0 and 1, half 1 rows 2 and 3. Each carries the bits of its
  // own four slices in the order west low row, west high row, east low row, east high row.
  logic [1:0]      half_stage_rst_n;
  logic [1:0]      half_slot;
  logic [1:0][3:0] half_valid;
  logic [1:0][3:0] half_slice_rst_n;
  logic [1:0][3:0] half_lookup_en;
  logic [1:0][1:0] half_open;
  stage_data_t     half_data [2];

  // generate the slot phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_phase <= 1'b0;
    end else begin
      slot_phase <= ~slot_phase;
    end
  end

  assign slot_start = slot_phase;

  assign engine_data = '{
    write: acc_write,
    table_code: acc_table,
    addr: acc_addr,
    wdata: acc_wdata,
    default_action: default_action
  };

  // Two stages keep every wire under about 300 um at 1.2 GHz: the spine stage level
  // with row 1, and a half stage in the channel between the two rows that it feeds.

  // Carry the reset along with the stages, so that no reset wire runs the length of
  // the spine. Each stage then leaves reset one cycle after the one before it.
  always_ff @(posedge clk) begin
    spine_stage_rst_n <= rst_n;
    half_stage_rst_n <= {2{spine_stage_rst_n}};
  end

  // register the spine stage
  always_ff @(posedge clk) begin
    if (!spine_stage_rst_n) begin
      spine_slot <= 1'b0;
      spine_valid <= 8'h00;
      spine_slice_rst_n <= 8'h00;
      spine_lookup_en <= 8'h00;
      spine_open <= 4'h0;
    end else begin
      spine_slot <= slot_phase;
      spine_valid <= acc_slices & {8{acc_valid}};
      spine_slice_rst_n <= slice_rst_n;
      spine_lookup_en <= slice_lookup_en;
      spine_open <= clamp_open;
    end
  end

  always_ff @(posedge clk) begin
    spine_data <= engine_data;
  end

  // register the half stages
  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      if (!half_stage_rst_n[half]) begin
        half_slot[half] <= 1'b0;
        half_valid[half] <= 4'h0;
        half_slice_rst_n[half] <= 4'h0;
        half_lookup_en[half] <= 4'h0;
        half_open[half] <= 2'b00;
      end else begin
        half_slot[half] <= spine_slot;
        half_valid[half] <= {spine_valid[2*half+5], spine_valid[2*half+4], spine_valid[2*half+1], spine_valid[2*half]};
        half_slice_rst_n[half] <= {spine_slice_rst_n[2*half+5], spine_slice_rst_n[2*half+4], spine_slice_rst_n[2*half+1], spine_slice_rst_n[2*half]};
        half_lookup_en[half] <= {spine_lookup_en[2*half+5], spine_lookup_en[2*half+4], spine_lookup_en[2*half+1], spine_lookup_en[2*half]};
        half_open[half] <= {spine_open[2*half+5], spine_open[2*half+4]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      half_data[half] <= spine_data;
    end
  end

  // fan out to slices
  for (genvar n = 0; n < 8; n++) begin : gen_slice
    localparam int HALF = (n % 4) / 2;
    localparam int PLACE = (n / 4) * 2 + n % 2;

    assign upd_slot[n] = half_slot[HALF];
    assign upd_valid[n] = half_valid[HALF][PLACE];
    assign upd_write[n] = half_data[HALF].write;
    assign upd_table[n] = half_data[HALF].table_code;
    assign upd_addr[n] = half_data[HALF].addr;
    assign upd_wdata[n] = half_data[HALF].wdata;
    assign staged_rst_n[n] = half_slice_rst_n[HALF][PLACE];
    assign staged_lookup_en[n] = half_lookup_en[HALF][PLACE];
    assign staged_default_action[n] = half_data[HALF].default_action;
  end

  for (genvar n = 4; n < 8; n++) begin : gen_east
    assign staged_clamp_open[n] = half_open[(n % 4) / 2][n % 2];
  end

  // capture read data from slice 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= slice0_rvalid;
    end
  end

  always_ff @(posedge clk) begin
    rd_data <= slice0_rdata;
  end

endmodule
