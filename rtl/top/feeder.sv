// Block replay feeder

module feeder #(
  parameter int TILE_TAPS = sts_pkg::TILE_TAPS
) (
  input  logic        clk,
  input  logic        rst_n,

  // Side to replay
  input  logic        replay_ready,
  input  logic        replay_first_block,
  input  logic        replay_last_block,
  input  logic [1:0]  replay_owner,
  input  logic        replay_stop,
  output logic        replay_done,

  // Segment control
  input  logic        head_valid,
  input  logic [1:0]  head_slot,
  input  logic        segment_may_start,
  output logic        segment_begun,
  output logic        segment_replayed,

  // Buffer reads and polarities
  output logic        read_enable,
  output logic [9:0]  read_word,
  input  logic [63:0] read_data,
  output logic        replay_shift,
  input  logic        replay_polarity,

  // Stream into tile 0
  output logic        west_valid,
  output logic        west_first,
  output logic [7:0]  west_i,
  output logic [7:0]  west_q,
  output logic [7:0]  west_pol_sign,
  output logic [7:0]  west_pol_live
);

  localparam int LANES = TILE_TAPS / 8;
  localparam int WINDOW = 7 * LANES;

  logic              running;
  logic [11:0]       sample_count;
  logic              first_block;
  logic              last_block;
  logic [3:1]        stage_valid;
  logic [3:1][1:0]   stage_lane;
  logic [3:1]        stage_group;
  logic [3:1]        stage_first;
  logic [3:1]        stage_end;
  logic [WINDOW-1:0] window_sign;
  logic [WINDOW-1:0] window_live;
  logic [WINDOW:0]   window_sign_next;
  logic [WINDOW:0]   window_live_next;

  logic              start;
  logic              pipeline_busy;
  logic              group_start;

  // Start a block once its side is complete. A segment's block 0 also waits for the tiles.
  assign pipeline_busy = running | (|stage_valid);
  assign start = !pipeline_busy & replay_ready & head_valid & (replay_owner == head_slot)
               & (!replay_first_block | segment_may_start) & !replay_stop;
  assign segment_begun = start & replay_first_block;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (replay_stop) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
    end else if (running && sample_count == 12'hfff) begin
      running <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      sample_count <= 12'd0;
      first_block <= replay_first_block;
      last_block <= replay_last_block;
    end else if (running) begin
      sample_count <= sample_count + 12'd1;
    end
  end

  // Read one word every fourth sample
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
    end else begin
      read_enable <= running & !replay_stop & (sample_count[1:0] == 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    read_word <= sample_count[11:2];
  end

  // Carry each sample's controls until its word arrives
  always_ff @(posedge clk) begin
    if (!rst_n || replay_stop) begin
      stage_valid <= 3'd0;
    end else begin
      stage_valid <= {stage_valid[2:1], running};
    end
  end

  always_ff @(posedge clk) begin
    stage_lane <= {stage_lane[2:1], sample_count[1:0]};
    stage_group <= {stage_group[2:1], sample_count[2:0] == 3'd0};
    stage_first <= {stage_first[2:1], first_block & (sample_count == 12'd0)};
    stage_end <= {stage_end[2:1], sample_count == 12'hfff};
  end

  // Shift the polarity window at the first sample of each group
  assign group_start = stage_valid[3] & stage_group[3];
  assign replay_shift = group_start;
  assign window_sign_next = {window_sign, replay_polarity};
  assign window_live_next = {window_live, 1'b1};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_live <= '0;
    end else if (segment_begun) begin
      window_live <= '0;
    end else if (group_start) begin
      window_live <= window_live_next[WINDOW-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (group_start) begin
      window_sign <= window_sign_next[WINDOW-1:0];
    end
  end

  // Drive tile 0 from flops. Tile t takes the pulse LANES * t places back in the window.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_valid <= 1'b0;
      west_first <= 1'b0;
      west_pol_live <= 8'd0;
    end else begin
      west_valid <= stage_valid[3];
      west_first <= stage_valid[3] & stage_first[3];
      for (int tile = 0; tile < 8; tile++) begin
        west_pol_live[tile] <= group_start & window_live_next[LANES * tile];
      end
    end
  end

  always_ff @(posedge clk) begin
    {west_i, west_q} <= read_data[16 * stage_lane[3] +: 16];
    for (int tile = 0; tile < 8; tile++) begin
      west_pol_sign[tile] <= group_start & window_sign_next[LANES * tile];
    end
  end

  // Free the side when its last sample leaves
  assign replay_done = stage_valid[3] & stage_end[3];
  assign segment_replayed = replay_done & last_block;

endmodule
