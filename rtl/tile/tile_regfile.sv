// Tile register file

module tile_regfile #(
  parameter int ENTRIES = 32,
  parameter int PORTS = 5,
  parameter int ADDRESS_WIDTH = 5,
  parameter int WIDTH = 40
) (
  input  logic                                  clk,
  input  logic                                  scan_en,
  input  logic [PORTS-1:0][ADDRESS_WIDTH-1:0]   read_address,
  output logic [PORTS-1:0][WIDTH-1:0]           read_data,
  input  logic [PORTS-1:0]                      write_enable,
  input  logic [PORTS-1:0][ADDRESS_WIDTH-1:0]   write_address,
  input  logic [PORTS-1:0][WIDTH-1:0]           write_data,
  input  logic                                  clear
);

  logic [WIDTH-1:0] entry [ENTRIES];

  // Build one entry per tap
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic [PORTS-1:0] select;
    logic [WIDTH-1:0] next_value;
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    // Decode write selects
    for (genvar p = 0; p < PORTS; p++) begin : g_select
      assign select[p] = write_enable[p] && (write_address[p] == ADDRESS_WIDTH'(e));
    end

    // Merge port data
    // With no port selected the value is zero, which is how a clear writes.
    always_comb begin
      next_value = '0;
      for (int p = 0; p < PORTS; p++) begin
        next_value = next_value | (write_data[p] & {WIDTH{select[p]}});
      end
    end

    // Gate the entry clock
    clock_gate u_gate (
      .clk        (clk),
      .enable     (|select || clear),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= next_value;
    end

    assign entry[e] = value;
  end

  // Register each read port
  for (genvar p = 0; p < PORTS; p++) begin : g_read
    always_ff @(posedge clk) begin
      read_data[p] <= entry[read_address[p]];
    end
  end

endmodule
