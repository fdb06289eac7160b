// Core status and counters

module core_status (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        done_event,
  input  logic        drop_event,
  input  logic        pass_event,
  input  logic [7:0]  pass_cycles,
  input  logic [1:0]  status_clear,

  output logic [1:0]  status,
  output logic [15:0] done_count,
  output logic [15:0] drop_count,
  output logic [7:0]  max_pass
);

  logic       done_seen;
  logic       drop_seen;
  logic       pass_seen;
  logic [7:0] pass_length;
  logic [1:0] clear_seen;
  logic [1:0] last_set;
  logic [1:0] clear;

  // Register the events before they reach the status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_seen <= 1'b0;
      drop_seen <= 1'b0;
      pass_seen <= 1'b0;
    end else begin
      done_seen <= done_event;
      drop_seen <= drop_event;
      pass_seen <= pass_event;
    end
  end

  always_ff @(posedge clk) begin
    pass_length <= pass_cycles;
  end

  // Apply each write of 1 once, on the first clk edge of its axi_clk pulse, which is one edge
  // after the write takes effect. Spare the bits set on the write's own edge, because a set on
  // that edge must win over the clear.
  assign clear = status_clear & ~clear_seen & ~last_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_seen <= 2'b00;
      last_set <= 2'b00;
      status <= 2'b00;
      done_count <= 16'd0;
      drop_count <= 16'd0;
      max_pass <= 8'd0;
    end else begin
      clear_seen <= status_clear;
      last_set <= {drop_seen, done_seen};
      status <= (status & ~clear) | {drop_seen, done_seen};
      done_count <= done_count + 16'(done_seen);
      drop_count <= drop_count + 16'(drop_seen);
      if (pass_seen && pass_length > max_pass)
        max_pass <= pass_length;
    end
  end

endmodule
