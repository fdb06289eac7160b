// Tile sample stream

module tile_stream #(
  parameter int LANES = 4,
  parameter int TILES = 8,
  parameter int SAMPLE_WIDTH = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [2:0]              tile_position,

  input  logic                    west_valid,
  input  logic                    west_first,
  input  logic [SAMPLE_WIDTH-1:0] west_i,
  input  logic [SAMPLE_WIDTH-1:0] west_q,
  input  logic [TILES-1:0]        west_pol_sign,
  input  logic [TILES-1:0]        west_pol_live,

  output logic                    east_valid,
  output logic                    east_first,
  output logic [SAMPLE_WIDTH-1:0] east_i,
  output logic [SAMPLE_WIDTH-1:0] east_q,
  output logic [TILES-1:0]        east_pol_sign,
  output logic [TILES-1:0]        east_pol_live,

  output logic                    sample_valid,
  output logic                    segment_first,
  output logic                    group_start,
  output logic [LANES-1:0]        take,
  output logic                    entering_live,
  output logic                    entering_sign,

  output logic [2:0]              lane_residue
);

  localparam int LANE_WIDTH = (LANES > 1) ? $clog2(LANES) : 1;

  logic                    edge_valid;
  logic                    edge_first;
  logic [SAMPLE_WIDTH-1:0] edge_i;
  logic [SAMPLE_WIDTH-1:0] edge_q;
  logic [TILES-1:0]        edge_pol_sign;
  logic [TILES-1:0]        edge_pol_live;

  logic [2:0]              phase;
  logic [2:0]              residue;
  logic [LANE_WIDTH-1:0]   group_lane;
  logic [LANE_WIDTH-1:0]   next_lane;

  // Register at the west edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edge_valid <= 1'b0;
    end else begin
      edge_valid <= west_valid;
    end
  end

  always_ff @(posedge clk) begin
    edge_first <= west_first;
    edge_i <= west_i;
    edge_q <= west_q;
    edge_pol_sign <= west_pol_sign;
    edge_pol_live <= west_pol_live;
  end

  // Drive the east edge from the second stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      east_valid <= 1'b0;
    end else begin
      east_valid <= edge_valid;
    end
  end

  always_ff @(posedge clk) begin
    east_first <= edge_first;
    east_i <= edge_i;
    east_q <= edge_q;
    east_pol_sign <= edge_pol_sign;
    east_pol_live <= edge_pol_live;
  end

  // Locate the sample in its group
  assign residue = edge_first ? 3'd0 : phase;
  assign sample_valid = edge_valid;
  assign segment_first = edge_first;
  assign group_start = edge_valid && (edge_first || phase == 3'd0);

  // Rotate the lane that takes the entering pulse
  always_comb begin
    if (edge_first || group_lane == LANE_WIDTH'(LANES - 1)) begin
      next_lane = '0;
    end else begin
      next_lane = group_lane + 1'b1;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_take
    assign take[l] = group_start && next_lane == LANE_WIDTH'(l);
  end

  always_ff @(posedge clk) begin
    if (edge_valid) begin
      phase <= residue + 1'b1;
    end
    if (group_start) begin
      group_lane <= next_lane;
    end
  end

  // Select this tile's pulse
  assign entering_live = edge_pol_live[tile_position];
  assign entering_sign = edge_pol_sign[tile_position];

  // Hand the residue to the lanes with the second stage
  always_ff @(posedge clk) begin
    lane_residue <= residue;
  end

endmodule
