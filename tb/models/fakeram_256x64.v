// Behavioural model of the fakeram_256x64 SRAM macro

module fakeram_256x64 (
  output reg [63:0] rd_out,
  input      [7:0]  addr_in,
  input             we_in,
  input      [63:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [63:0] mem [0:255];
  integer    entry;

  // Read the old word on every access, then write the new one in full
  always @(posedge clk) begin
    if (ce_in === 1'b1 && ^{we_in, addr_in} !== 1'bx) begin
      rd_out <= mem[addr_in];
      if (we_in)
        mem[addr_in] <= wd_in;
    end else if (ce_in !== 1'b0) begin
      // Corrupt every word on an unknown enable, write or address
      rd_out <= {64{1'bx}};
      for (entry = 0; entry < 256; entry = entry + 1)
        mem[entry] <= {64{1'bx}};
    end
  end

endmodule
