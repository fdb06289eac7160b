// Service station above one tile

// Keep each station whole, so that synthesis cannot share its registers with the other
// stations' and lose the register stage above each tile
(* keep_hierarchy *)
module service_station (
  input  logic        clk,
  input  logic        rst_n,

  // Commands from the core
  input  logic [2:0]  core_op,
  input  logic        core_select,
  input  logic [7:0]  core_tap,
  input  logic [14:0] core_amp_i,
  input  logic [14:0] core_amp_q,
  input  logic        core_acf_valid,
  input  logic [4:0]  core_acf_lag,
  input  logic [13:0] core_acf_value,

  // Results to the core
  output logic        core_srch_valid,
  output logic [20:0] core_srch_mag,
  output logic [4:0]  core_srch_tap,
  output logic        core_rd_valid,
  output logic [39:0] core_rd_data,

  // Tile side
  output logic        tile_rst_n,
  output logic [2:0]  svc_op,
  output logic [7:0]  svc_tap,
  output logic [14:0] svc_amp_i,
  output logic [14:0] svc_amp_q,
  output logic        acf_valid,
  output logic [4:0]  acf_lag,
  output logic [13:0] acf_value,
  input  logic        srch_valid,
  input  logic [20:0] srch_mag,
  input  logic [4:0]  srch_tap,
  input  logic        rd_valid,
  input  logic [19:0] rd_i,
  input  logic [19:0] rd_q
);

  // Delay the core reset once more for the tile
  always_ff @(posedge clk) begin
    tile_rst_n <= rst_n;
  end

  // Register the valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      svc_op <= 3'd0;
      acf_valid <= 1'b0;
      core_srch_valid <= 1'b0;
      core_rd_valid <= 1'b0;
    end else begin
      svc_op <= core_select ? core_op : 3'd0;
      acf_valid <= core_acf_valid;
      core_srch_valid <= srch_valid;
      core_rd_valid <= rd_valid;
    end
  end

  // Register the data. Readout data is zero unless valid, so the core can OR the stations.
  always_ff @(posedge clk) begin
    svc_tap <= core_tap;
    svc_amp_i <= core_amp_i;
    svc_amp_q <= core_amp_q;
    acf_lag <= core_acf_lag;
    acf_value <= core_acf_value;
    core_srch_mag <= srch_mag;
    core_srch_tap <= srch_tap;
    core_rd_data <= rd_valid ? {rd_i, rd_q} : 40'd0;
  end

endmodule
