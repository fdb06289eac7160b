// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic pin_rst_n,
  output logic rst_n
);

  logic first_stage_n;

  // Use plain flops, because the library's scan flops have no reset pin
  always_ff @(posedge clk) begin
    first_stage_n <= pin_rst_n;
    rst_n <= first_stage_n;
  end

endmodule
