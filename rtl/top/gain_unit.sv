// Complex gain unit

module gain_unit (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               tap_valid,
  input  logic signed [11:0] tap_i,
  input  logic signed [12:0] tap_sum,
  input  logic signed [12:0] tap_difference,
  input  logic signed [15:0] gain_i,
  input  logic signed [15:0] gain_q,

  output logic               amplitude_ready,
  output logic signed [14:0] amplitude_i,
  output logic signed [14:0] amplitude_q
);

  // Form three products instead of four. With g = a + jb and T = c + jd,
  // Re = c(a + b) - b(c + d) and Im = c(a + b) + a(d - c).
  logic signed [16:0]      gain_sum;
  logic                    partial_valid;
  logic signed [21:0]      common_part [3];
  logic signed [21:0]      real_part [3];
  logic signed [21:0]      imaginary_part [3];
  logic signed [28:0]      common_product;
  logic signed [28:0]      real_product;
  logic signed [28:0]      imaginary_product;
  logic signed [29:0]      rounded_i;
  logic signed [29:0]      rounded_q;

  // Add the gain parts once, because the gain is fixed for a segment
  always_ff @(posedge clk) begin
    gain_sum <= 17'(gain_i) + 17'(gain_q);
  end

  // Mark stage 2 as ready, so that the CORRECT command leaves with stage 3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      amplitude_ready <= 1'b0;
    end else begin
      partial_valid <= tap_valid;
      amplitude_ready <= partial_valid;
    end
  end

  // Stage 1: multiply by four-bit slices of each tap term, the top slice signed
  always_ff @(posedge clk) begin
    common_part[2] <= gain_sum * $signed(tap_i[11:8]);
    common_part[1] <= gain_sum * $signed({1'b0, tap_i[7:4]});
    common_part[0] <= gain_sum * $signed({1'b0, tap_i[3:0]});
    real_part[2] <= gain_q * $signed(tap_sum[12:8]);
    real_part[1] <= gain_q * $signed({1'b0, tap_sum[7:4]});
    real_part[0] <= gain_q * $signed({1'b0, tap_sum[3:0]});
    imaginary_part[2] <= gain_i * $signed(tap_difference[12:8]);
    imaginary_part[1] <= gain_i * $signed({1'b0, tap_difference[7:4]});
    imaginary_part[0] <= gain_i * $signed({1'b0, tap_difference[3:0]});
  end

  // Stage 2: join the slices
  always_ff @(posedge clk) begin
    common_product <= (29'(common_part[2]) <<< 8) + (29'(common_part[1]) <<< 4) + 29'(common_part[0]);
    real_product <= (29'(real_part[2]) <<< 8) + (29'(real_part[1]) <<< 4) + 29'(real_part[0]);
    imaginary_product <= (29'(imaginary_part[2]) <<< 8) + (29'(imaginary_part[1]) <<< 4) + 29'(imaginary_part[0]);
  end

  // Stage 3: add, round half up and keep bits 28 to 14
  assign rounded_i = 30'(common_product) - 30'(real_product) + 30'sd8192;
  assign rounded_q = 30'(common_product) + 30'(imaginary_product) + 30'sd8192;

  always_ff @(posedge clk) begin
    amplitude_i <= rounded_i[28:14];
    amplitude_q <= rounded_q[28:14];
  end

endmodule
