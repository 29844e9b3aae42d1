// Relocation path stack

module mahseer_engine_path #(
  parameter int ENTRIES = 17
) (
  input  logic       clk,

  // stack
  input  logic       push,
  input  logic       pop,
  input  logic       push_way,
  input  logic [7:0] push_bucket,
  input  logic       push_slot,
  output logic       top_way,
  output logic [7:0] top_bucket,
  output logic       top_slot,
  output logic       next_way,
  output logic [7:0] next_bucket,
  output logic       next_slot,

  // revisit check against the entries below depth
  input  logic [4:0] depth,
  input  logic       probe_way,
  input  logic [7:0] probe_bucket,
  output logic [1:0] taken
);

  typedef struct packed {
    logic       way;
    logic [7:0] bucket;
    logic       slot;
  } place_t;

  place_t entry [ENTRIES];
  place_t pushed;
  logic   hit_q [ENTRIES];

  assign pushed = '{way: push_way, bucket: push_bucket, slot: push_slot};

  // shift on push and pop
  always_ff @(posedge clk) begin
    if (push) begin
      entry[0] <= pushed;
      for (int index = 1; index < ENTRIES; index++) begin
        entry[index] <= entry[index-1];
      end
    end else if (pop) begin
      for (int index = 0; index < ENTRIES - 1; index++) begin
        entry[index] <= entry[index+1];
      end
    end
  end

  assign top_way = entry[0].way;
  assign top_bucket = entry[0].bucket;
  assign top_slot = entry[0].slot;
  assign next_way = entry[1].way;
  assign next_bucket = entry[1].bucket;
  assign next_slot = entry[1].slot;

  // Compare the probed bucket with every entry a cycle ahead of the slot
  // marks. The engine looks at the marks only after a row read.
  always_ff @(posedge clk) begin
    for (int index = 0; index < ENTRIES; index++) begin
      hit_q[index] <= 5'(index) < depth && entry[index].way == probe_way && entry[index].bucket == probe_bucket;
    end
  end

  // mark slots of the probed bucket already on the path
  always_comb begin
    taken = 2'b00;
    for (int index = 0; index < ENTRIES; index++) begin
      if (hit_q[index]) begin
        taken[entry[index].slot] = 1'b1;
      end
    end
  end

endmodule
