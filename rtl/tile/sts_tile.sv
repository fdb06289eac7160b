// Correlator tile

module sts_tile #(
  parameter int TILE_TAPS = sts_pkg::TILE_TAPS
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  tile_index,

  input  logic        west_valid,
  input  logic        west_first,
  input  logic [7:0]  west_i,
  input  logic [7:0]  west_q,
  input  logic [7:0]  west_pol_sign,
  input  logic [7:0]  west_pol_live,

  output logic        east_valid,
  output logic        east_first,
  output logic [7:0]  east_i,
  output logic [7:0]  east_q,
  output logic [7:0]  east_pol_sign,
  output logic [7:0]  east_pol_live,

  input  logic [2:0]  svc_op,
  input  logic [7:0]  svc_tap,
  input  logic [14:0] svc_amp_i,
  input  logic [14:0] svc_amp_q,

  input  logic        acf_valid,
  input  logic [4:0]  acf_lag,
  input  logic [13:0] acf_value,

  output logic        srch_valid,
  output logic [20:0] srch_mag,
  output logic [4:0]  srch_tap,

  output logic        rd_valid,
  output logic [19:0] rd_i,
  output logic [19:0] rd_q,

  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  import sts_pkg::*;

  localparam int LANES = TILE_TAPS / 8;
  localparam int PORTS = LANES + 1;
  localparam int ADDRESS_WIDTH = 5;
  localparam int WORD_WIDTH = 2 * ACCUMULATOR_WIDTH;

  logic [2:0]                                tile_position;

  logic                                      sample_valid;
  logic                                      segment_first;
  logic                                      group_start;
  logic [LANES-1:0]                          take;
  logic                                      entering_live;
  logic                                      entering_sign;
  logic [2:0]                                lane_residue;

  logic [PORTS-1:0][ADDRESS_WIDTH-1:0]       read_address;
  logic [PORTS-1:0][WORD_WIDTH-1:0]          read_data;
  logic [PORTS-1:0]                          write_enable;
  logic [PORTS-1:0][ADDRESS_WIDTH-1:0]       write_address;
  logic [PORTS-1:0][WORD_WIDTH-1:0]          write_data;
  logic                                      clear;

  logic                                      correct_start;
  logic [7:0]                                command_tap;
  logic [AMPLITUDE_WIDTH-1:0]                command_amp_i;
  logic [AMPLITUDE_WIDTH-1:0]                command_amp_q;
  logic                                      correct_read_request;
  logic [ADDRESS_WIDTH-1:0]                  correct_read_address;
  logic [LANES-1:0]                          correct_pending;
  logic [2:0]                                correct_residue;
  logic                                      correct_write_valid;
  logic [ADDRESS_WIDTH-1:0]                  correct_write_address;
  logic [WORD_WIDTH-1:0]                     correct_write_data;

  logic                                      search_start;
  logic                                      search_read_valid;
  logic [ADDRESS_WIDTH-1:0]                  search_read_tap;

  // Register the position strap
  always_ff @(posedge clk) begin
    tile_position <= tile_index;
  end

  // Tie off the scan outputs
  // The chains are stitched by the flow after synthesis.
  assign scan_out = '0;

  tile_stream #(
    .LANES       (LANES),
    .TILES       (TILES),
    .SAMPLE_WIDTH(SAMPLE_WIDTH)
  ) u_stream (
    .clk          (clk),
    .rst_n        (rst_n),
    .tile_position(tile_position),
    .west_valid   (west_valid),
    .west_first   (west_first),
    .west_i       (west_i),
    .west_q       (west_q),
    .west_pol_sign(west_pol_sign),
    .west_pol_live(west_pol_live),
    .east_valid   (east_valid),
    .east_first   (east_first),
    .east_i       (east_i),
    .east_q       (east_q),
    .east_pol_sign(east_pol_sign),
    .east_pol_live(east_pol_live),
    .sample_valid (sample_valid),
    .segment_first(segment_first),
    .group_start  (group_start),
    .take         (take),
    .entering_live(entering_live),
    .entering_sign(entering_sign),
    .lane_residue (lane_residue)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    tile_lane #(
      .ADDRESS_WIDTH    (ADDRESS_WIDTH),
      .SAMPLE_WIDTH     (SAMPLE_WIDTH),
      .ACCUMULATOR_WIDTH(ACCUMULATOR_WIDTH)
    ) u_lane (
      .clk          (clk),
      .rst_n        (rst_n),
      .sample_valid (sample_valid),
      .segment_first(segment_first),
      .group_start  (group_start),
      .take         (take[l]),
      .entering_live(entering_live),
      .entering_sign(entering_sign),
      .stage_valid  (east_valid),
      .residue      (lane_residue),
      .sample_i     (east_i),
      .sample_q     (east_q),
      .read_address (read_address[l]),
      .read_data    (read_data[l]),
      .write_enable (write_enable[l]),
      .write_address(write_address[l]),
      .write_data   (write_data[l])
    );
  end

  tile_regfile #(
    .ENTRIES      (TILE_TAPS),
    .PORTS        (PORTS),
    .ADDRESS_WIDTH(ADDRESS_WIDTH),
    .WIDTH        (WORD_WIDTH)
  ) u_regfile (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_address (read_address),
    .read_data    (read_data),
    .write_enable (write_enable),
    .write_address(write_address),
    .write_data   (write_data),
    .clear        (clear)
  );

  tile_service #(
    .TILE_TAPS        (TILE_TAPS),
    .LANES            (LANES),
    .ADDRESS_WIDTH    (ADDRESS_WIDTH),
    .AMPLITUDE_WIDTH  (AMPLITUDE_WIDTH),
    .ACCUMULATOR_WIDTH(ACCUMULATOR_WIDTH)
  ) u_service (
    .clk                  (clk),
    .rst_n                (rst_n),
    .svc_op               (svc_op),
    .svc_tap              (svc_tap),
    .svc_amp_i            (svc_amp_i),
    .svc_amp_q            (svc_amp_q),
    .correct_start        (correct_start),
    .command_tap          (command_tap),
    .command_amp_i        (command_amp_i),
    .command_amp_q        (command_amp_q),
    .correct_read_request (correct_read_request),
    .correct_read_address (correct_read_address),
    .correct_pending      (correct_pending),
    .correct_residue      (correct_residue),
    .correct_write_valid  (correct_write_valid),
    .correct_write_address(correct_write_address),
    .correct_write_data   (correct_write_data),
    .search_start         (search_start),
    .search_read_valid    (search_read_valid),
    .search_read_tap      (search_read_tap),
    .read_address         (read_address[LANES]),
    .read_data            (read_data[LANES]),
    .write_enable         (write_enable[LANES]),
    .write_address        (write_address[LANES]),
    .write_data           (write_data[LANES]),
    .clear                (clear),
    .rd_valid             (rd_valid),
    .rd_i                 (rd_i),
    .rd_q                 (rd_q)
  );

  tile_correct #(
    .TILE_TAPS        (TILE_TAPS),
    .LANES            (LANES),
    .ADDRESS_WIDTH    (ADDRESS_WIDTH),
    .ACF_WIDTH        (ACF_WIDTH),
    .AMPLITUDE_WIDTH  (AMPLITUDE_WIDTH),
    .ACCUMULATOR_WIDTH(ACCUMULATOR_WIDTH)
  ) u_correct (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .tile_position(tile_position),
    .acf_valid    (acf_valid),
    .acf_lag      (acf_lag),
    .acf_value    (acf_value),
    .start        (correct_start),
    .command_tap  (command_tap),
    .command_amp_i(command_amp_i),
    .command_amp_q(command_amp_q),
    .read_request (correct_read_request),
    .read_address (correct_read_address),
    .read_data    (read_data[LANES]),
    .pending      (correct_pending),
    .residue      (correct_residue),
    .write_valid  (correct_write_valid),
    .write_address(correct_write_address),
    .write_data   (correct_write_data)
  );

  tile_search #(
    .TILE_TAPS        (TILE_TAPS),
    .ADDRESS_WIDTH    (ADDRESS_WIDTH),
    .ACCUMULATOR_WIDTH(ACCUMULATOR_WIDTH),
    .MAGNITUDE_WIDTH  (MAGNITUDE_WIDTH)
  ) u_search (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (search_start),
    .clear        (clear),
    .read_valid   (search_read_valid),
    .read_tap     (search_read_tap),
    .read_data    (read_data[LANES]),
    .correct_valid(correct_write_valid),
    .correct_tap  (correct_write_address),
    .correct_data (correct_write_data),
    .srch_valid   (srch_valid),
    .srch_mag     (srch_mag),
    .srch_tap     (srch_tap)
  );

endmodule
