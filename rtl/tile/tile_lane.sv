// Tile accumulate lane

module tile_lane #(
  parameter int ADDRESS_WIDTH = 5,
  parameter int SAMPLE_WIDTH = 8,
  parameter int ACCUMULATOR_WIDTH = 20
) (
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic                           sample_valid,
  input  logic                           segment_first,
  input  logic                           group_start,
  input  logic                           take,
  input  logic                           entering_live,
  input  logic                           entering_sign,

  input  logic                           stage_valid,
  input  logic [2:0]                     residue,
  input  logic [SAMPLE_WIDTH-1:0]        sample_i,
  input  logic [SAMPLE_WIDTH-1:0]        sample_q,

  output logic [ADDRESS_WIDTH-1:0]       read_address,
  input  logic [2*ACCUMULATOR_WIDTH-1:0] read_data,
  output logic                           write_enable,
  output logic [ADDRESS_WIDTH-1:0]       write_address,
  output logic [2*ACCUMULATOR_WIDTH-1:0] write_data
);

  localparam int AGE_WIDTH = ADDRESS_WIDTH - 3;
  localparam int SUM_WIDTH = ACCUMULATOR_WIDTH + 1;

  logic                         live;
  logic                         sign;
  logic [AGE_WIDTH-1:0]         age;

  logic                         add_enable;
  logic [ADDRESS_WIDTH-1:0]     add_address;
  logic [SAMPLE_WIDTH:0]        addend_i;
  logic [SAMPLE_WIDTH:0]        addend_q;

  logic [ACCUMULATOR_WIDTH-1:0] sum_i;
  logic [ACCUMULATOR_WIDTH-1:0] sum_q;

  // Follow the pulse through the window
  // A segment's first sample clears every live bit before the entering
  // pulse takes its lane, so no pulse of the last segment carries over.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live <= 1'b0;
    end else if (group_start && take) begin
      live <= entering_live;
    end else if (sample_valid && segment_first) begin
      live <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (group_start) begin
      if (take) begin
        sign <= entering_sign;
        age <= '0;
      end else begin
        age <= age + 1'b1;
      end
    end
  end

  // Read the entry of this age
  assign read_address = {age, residue};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_enable <= 1'b0;
    end else begin
      add_enable <= stage_valid && live;
    end
  end

  // Apply the polarity to the sample
  function automatic logic [SAMPLE_WIDTH:0] signed_sample(
    input logic [SAMPLE_WIDTH-1:0] sample,
    input logic                    negate
  );
    logic [SAMPLE_WIDTH:0] extended;
    extended = {sample[SAMPLE_WIDTH-1], sample};
    signed_sample = negate ? -extended : extended;
  endfunction

  always_ff @(posedge clk) begin
    add_address <= read_address;
    addend_i <= signed_sample(sample_i, sign);
    addend_q <= signed_sample(sample_q, sign);
  end

  // Add with saturation
  function automatic logic [ACCUMULATOR_WIDTH-1:0] add_saturated(
    input logic [ACCUMULATOR_WIDTH-1:0] accumulator,
    input logic [SAMPLE_WIDTH:0]        addend
  );
    logic [SUM_WIDTH-1:0] sum;
    sum = {accumulator[ACCUMULATOR_WIDTH-1], accumulator} + {{(SUM_WIDTH - SAMPLE_WIDTH - 1){addend[SAMPLE_WIDTH]}}, addend};
    if (sum[SUM_WIDTH-1] != sum[SUM_WIDTH-2]) begin
      add_saturated = {sum[SUM_WIDTH-1], {(ACCUMULATOR_WIDTH - 1){~sum[SUM_WIDTH-1]}}};
    end else begin
      add_saturated = sum[ACCUMULATOR_WIDTH-1:0];
    end
  endfunction

  assign sum_i = add_saturated(read_data[2*ACCUMULATOR_WIDTH-1:ACCUMULATOR_WIDTH], addend_i);
  assign sum_q = add_saturated(read_data[ACCUMULATOR_WIDTH-1:0], addend_q);

  // Write back
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= add_enable;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= add_address;
    write_data <= {sum_i, sum_q};
  end

endmodule
