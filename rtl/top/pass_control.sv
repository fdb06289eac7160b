// Cancellation pass control

module pass_control (
  input  logic        clk,
  input  logic        rst_n,

  // Segment control
  input  logic        pass_start,
  input  logic [4:0]  start_passes,
  input  logic [20:0] start_threshold,
  input  logic [15:0] start_gain_i,
  input  logic [15:0] start_gain_q,
  output logic        pass_done,

  // Segment settings for the path selector and gain unit
  output logic [20:0] threshold,
  output logic [15:0] gain_i,
  output logic [15:0] gain_q,

  // Path selector result
  input  logic        result_valid,
  input  logic [7:0]  result_tap,
  input  logic [20:0] result_magnitude,
  input  logic        result_below,

  // Template read and amplitude
  output logic        template_read,
  output logic [7:0]  template_address,
  input  logic        amplitude_ready,

  // Commands
  output logic        search_issue,
  output logic        correct_issue,
  output logic [7:0]  correct_tap,

  // Pass length
  output logic        pass_event,
  output logic [7:0]  pass_cycles,

  // Report fields
  output logic [4:0]  passes_run,
  output logic [7:0]  first_tap,
  output logic [20:0] first_magnitude,
  output logic [7:0]  strongest_tap,
  output logic [20:0] strongest_magnitude
);

  typedef enum logic [1:0] {
    IDLE,
    SEARCH,
    AMPLITUDE,
    NEXT
  } state_t;

  state_t     state;
  logic [4:0] passes;
  logic       more;

  // Latch the segment's settings
  always_ff @(posedge clk) begin
    if (pass_start) begin
      passes <= start_passes;
      threshold <= start_threshold;
      gain_i <= start_gain_i;
      gain_q <= start_gain_q;
    end
  end

  // Send the next SEARCH in the cycle after a CORRECT while passes remain
  assign more = passes_run < passes;
  assign search_issue = (pass_start & (start_passes != 5'd0)) | ((state == NEXT) & more);
  assign template_read = (state == SEARCH) & result_valid & !result_below;
  assign template_address = result_tap;
  assign correct_issue = (state == AMPLITUDE) & amplitude_ready;
  assign pass_done = (pass_start & (start_passes == 5'd0))
                   | ((state == SEARCH) & result_valid & result_below)
                   | ((state == NEXT) & !more);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (search_issue)
            state <= SEARCH;
        end
        SEARCH: begin
          if (template_read)
            state <= AMPLITUDE;
          else if (result_valid)
            state <= IDLE;
        end
        AMPLITUDE: begin
          if (correct_issue)
            state <= NEXT;
        end
        default: begin
          if (more)
            state <= SEARCH;
          else
            state <= IDLE;
        end
      endcase
    end
  end

  // Record the selected paths
  always_ff @(posedge clk) begin
    if (pass_start) begin
      passes_run <= 5'd0;
      first_tap <= 8'd0;
      first_magnitude <= 21'd0;
      strongest_tap <= 8'd0;
      strongest_magnitude <= 21'd0;
    end else if (template_read) begin
      passes_run <= passes_run + 5'd1;
      correct_tap <= result_tap;
      if (passes_run == 5'd0 || result_tap < first_tap) begin
        first_tap <= result_tap;
        first_magnitude <= result_magnitude;
      end
      if (passes_run == 5'd0) begin
        strongest_tap <= result_tap;
        strongest_magnitude <= result_magnitude;
      end
    end
  end

  // Count cycles from a SEARCH to the cycle in which the next SEARCH can go
  always_ff @(posedge clk) begin
    if (search_issue)
      pass_cycles <= 8'd1;
    else if (pass_cycles != 8'hff)
      pass_cycles <= pass_cycles + 8'd1;
  end

  assign pass_event = state == NEXT;

endmodule
