// Polarity autocorrelator

module polarity_acf #(
  parameter int TILE_TAPS = sts_pkg::TILE_TAPS
) (
  input  logic        clk,
  input  logic        rst_n,

  // Stored polarities
  input  logic        polarity_valid,
  input  logic        polarity_sign,
  input  logic        polarity_first,
  input  logic        polarity_last,
  input  logic [1:0]  polarity_owner,
  output logic        waiting,

  // Dropped segment
  input  logic        segment_drop,
  input  logic [1:0]  drop_slot,

  // Held table and its load into the tiles
  output logic        held_valid,
  output logic [1:0]  held_owner,
  input  logic        load_start,
  output logic        load_done,
  output logic        acf_valid,
  output logic [4:0]  acf_lag,
  output logic [13:0] acf_value
);

  localparam int LAGS = TILE_TAPS;

  logic [LAGS-1:0][13:0] sums;
  logic [LAGS-1:0][13:0] sums_next;
  logic [LAGS-1:0][13:0] held;
  logic [LAGS-1:1]       history_sign;
  logic [LAGS-1:1]       history_live;
  logic                  finished;
  logic [1:0]            owner;
  logic                  loading;
  logic [4:0]            load_lag;

  logic                  polarity_kept;
  logic                  finish;
  logic                  held_free;
  logic                  move;

  // Ignore a polarity whose segment is dropped on the same edge
  assign polarity_kept = polarity_valid & !(segment_drop & polarity_owner == drop_slot);

  // Count each sum up or down by one with the new pulse's product. A segment's first pulse
  // starts every sum afresh.
  always_comb begin
    for (int lag = 0; lag < LAGS; lag++) begin
      logic [13:0] base;
      logic [13:0] flip;
      logic        carry;
      logic        step;
      logic        down;

      base = polarity_first ? 14'd0 : sums[lag];
      if (lag == 0) begin
        step = 1'b1;
        down = 1'b0;
      end else begin
        step = history_live[lag] & !polarity_first;
        down = polarity_sign != history_sign[lag];
      end
      carry = step;
      for (int bit_index = 0; bit_index < 14; bit_index++) begin
        flip[bit_index] = carry;
        carry = carry & (base[bit_index] ^ down);
      end
      sums_next[lag] = base ^ flip;
    end
  end

  always_ff @(posedge clk) begin
    if (polarity_kept) begin
      history_sign <= {history_sign[LAGS-2:1], polarity_sign};
      if (polarity_first)
        history_live <= {{(LAGS-2){1'b0}}, 1'b1};
      else
        history_live <= {history_live[LAGS-2:1], 1'b1};
    end
  end

  // Move a finished table into the held set once the held set is free
  assign finish = polarity_kept & polarity_last;
  assign held_free = !held_valid | load_done;
  assign move = finished & held_free & !(segment_drop & owner == drop_slot);
  assign waiting = finished | (polarity_valid & polarity_last);

  always_ff @(posedge clk) begin
    if (polarity_kept) begin
      sums <= sums_next;
    end
    if (polarity_kept && polarity_first) begin
      owner <= polarity_owner;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finished <= 1'b0;
      held_valid <= 1'b0;
    end else begin
      if (finish)
        finished <= 1'b1;
      else if (move || (segment_drop && owner == drop_slot))
        finished <= 1'b0;

      if (move)
        held_valid <= 1'b1;
      else if (load_done || (segment_drop && held_owner == drop_slot))
        held_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      held <= sums;
      held_owner <= owner;
    end
  end

  // Load the held table into the tiles, one lag a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loading <= 1'b0;
      load_lag <= 5'd0;
      acf_valid <= 1'b0;
    end else begin
      acf_valid <= loading;
      if (load_start) begin
        loading <= 1'b1;
        load_lag <= 5'd0;
      end else if (loading) begin
        load_lag <= load_lag + 5'd1;
        if (load_lag == 5'(LAGS - 1))
          loading <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    acf_lag <= load_lag;
    acf_value <= held[load_lag];
  end

  assign load_done = acf_valid & !loading;

endmodule
