// Tile path search

module tile_search #(
  parameter int TILE_TAPS = 32,
  parameter int ADDRESS_WIDTH = 5,
  parameter int ACCUMULATOR_WIDTH = 20,
  parameter int MAGNITUDE_WIDTH = 21
) (
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic                           start,
  input  logic                           clear,

  input  logic                           read_valid,
  input  logic [ADDRESS_WIDTH-1:0]       read_tap,
  input  logic [2*ACCUMULATOR_WIDTH-1:0] read_data,

  input  logic                           correct_valid,
  input  logic [ADDRESS_WIDTH-1:0]       correct_tap,
  input  logic [2*ACCUMULATOR_WIDTH-1:0] correct_data,

  output logic                           srch_valid,
  output logic [MAGNITUDE_WIDTH-1:0]     srch_mag,
  output logic [ADDRESS_WIDTH-1:0]       srch_tap
);

  localparam int COUNT_WIDTH = $clog2(TILE_TAPS);

  logic                           collecting;
  logic                           take_correct;
  logic                           item_valid;
  logic [ADDRESS_WIDTH-1:0]       item_tap;
  logic [ACCUMULATOR_WIDTH-1:0]   item_i;
  logic [ACCUMULATOR_WIDTH-1:0]   item_q;

  logic                           compare_valid;
  logic [ADDRESS_WIDTH-1:0]       compare_tap;
  logic [MAGNITUDE_WIDTH-1:0]     magnitude;
  logic [COUNT_WIDTH-1:0]         count;
  logic                           larger;
  logic                           done;

  // Take corrected entries as they are written
  // A correction write from the cycle of the start on counts as an item,
  // because the search does not read the entries that are still pending.
  // Search reads never meet a correction write, so the write alone selects.
  assign take_correct = correct_valid && (collecting || start);
  assign item_valid = read_valid || take_correct;
  assign item_tap = correct_valid ? correct_tap : read_tap;
  assign item_i = correct_valid ? correct_data[2*ACCUMULATOR_WIDTH-1:ACCUMULATOR_WIDTH] : read_data[2*ACCUMULATOR_WIDTH-1:ACCUMULATOR_WIDTH];
  assign item_q = correct_valid ? correct_data[ACCUMULATOR_WIDTH-1:0] : read_data[ACCUMULATOR_WIDTH-1:0];

  // Form |I| + |Q|
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= item_valid;
    end
  end

  always_ff @(posedge clk) begin
    compare_tap <= item_tap;
    magnitude <= MAGNITUDE_WIDTH'(item_i ^ {ACCUMULATOR_WIDTH{item_i[ACCUMULATOR_WIDTH-1]}})
               + MAGNITUDE_WIDTH'(item_q ^ {ACCUMULATOR_WIDTH{item_q[ACCUMULATOR_WIDTH-1]}})
               + MAGNITUDE_WIDTH'(item_i[ACCUMULATOR_WIDTH-1])
               + MAGNITUDE_WIDTH'(item_q[ACCUMULATOR_WIDTH-1]);
  end

  // Keep the running maximum, lowest tap on a tie
  assign larger = magnitude > srch_mag || (magnitude == srch_mag && compare_tap < srch_tap);
  assign done = collecting && compare_valid && count == COUNT_WIDTH'(TILE_TAPS - 1);

  always_ff @(posedge clk) begin
    if (start || clear) begin
      srch_mag <= '0;
      srch_tap <= '0;
      count <= '0;
    end else if (compare_valid) begin
      if (larger) begin
        srch_mag <= magnitude;
        srch_tap <= compare_tap;
      end
      count <= count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collecting <= 1'b0;
      srch_valid <= 1'b0;
    end else begin
      collecting <= start || (collecting && !done);
      srch_valid <= clear || done;
    end
  end

endmodule
