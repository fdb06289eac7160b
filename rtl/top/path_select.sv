// Eight-way path selector

module path_select #(
  parameter int TILE_TAPS = sts_pkg::TILE_TAPS
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             srch_valid,
  input  logic [7:0][20:0] srch_mag,
  input  logic [7:0][4:0]  srch_tap,
  input  logic [20:0]      threshold,

  output logic             result_valid,
  output logic [7:0]       result_tap,
  output logic [20:0]      result_magnitude,
  output logic             result_below
);

  logic             pair_valid;
  logic [3:0][20:0] pair_mag;
  logic [3:0][7:0]  pair_tap;
  logic [3:0]       pair_below;
  logic [5:0]       larger;
  logic [3:0]       wins;
  logic [7:0]       tap_next;
  logic [20:0]      magnitude_next;
  logic             below_next;

  // Stage 1: keep the larger of each pair, the lower tile on a tie
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= srch_valid;
    end
  end

  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    localparam int LOW = 2 * pair;
    localparam int HIGH = 2 * pair + 1;

    logic       take_high;
    logic [7:0] low_tap;
    logic [7:0] high_tap;

    // Form both global taps beside the compare
    assign take_high = srch_mag[HIGH] > srch_mag[LOW];
    assign low_tap = 8'(LOW * TILE_TAPS) + 8'(srch_tap[LOW]);
    assign high_tap = 8'(HIGH * TILE_TAPS) + 8'(srch_tap[HIGH]);

    always_ff @(posedge clk) begin
      pair_mag[pair] <= take_high ? srch_mag[HIGH] : srch_mag[LOW];
      pair_tap[pair] <= take_high ? high_tap : low_tap;
    end
  end

  // Stage 2: compare the four pair winners with each other and with the threshold at once,
  // and pick the first largest
  for (genvar pair = 0; pair < 4; pair++) begin : g_threshold
    assign pair_below[pair] = pair_mag[pair] < threshold;
  end

  assign larger[0] = pair_mag[1] > pair_mag[0];
  assign larger[1] = pair_mag[2] > pair_mag[0];
  assign larger[2] = pair_mag[3] > pair_mag[0];
  assign larger[3] = pair_mag[2] > pair_mag[1];
  assign larger[4] = pair_mag[3] > pair_mag[1];
  assign larger[5] = pair_mag[3] > pair_mag[2];

  assign wins[0] = !larger[0] & !larger[1] & !larger[2];
  assign wins[1] = larger[0] & !larger[3] & !larger[4];
  assign wins[2] = larger[1] & larger[3] & !larger[5];
  assign wins[3] = larger[2] & larger[4] & larger[5];

  always_comb begin
    tap_next = 8'd0;
    magnitude_next = 21'd0;
    below_next = 1'b0;
    for (int candidate = 0; candidate < 4; candidate++) begin
      tap_next = tap_next | ({8{wins[candidate]}} & pair_tap[candidate]);
      magnitude_next = magnitude_next | ({21{wins[candidate]}} & pair_mag[candidate]);
      below_next = below_next | (wins[candidate] & pair_below[candidate]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_tap <= tap_next;
    result_magnitude <= magnitude_next;
    result_below <= below_next;
  end

endmodule
