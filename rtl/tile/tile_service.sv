// Tile service port sequencer

module tile_service #(
  parameter int TILE_TAPS = 32,
  parameter int LANES = 4,
  parameter int ADDRESS_WIDTH = 5,
  parameter int AMPLITUDE_WIDTH = 15,
  parameter int ACCUMULATOR_WIDTH = 20
) (
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic [2:0]                     svc_op,
  input  logic [7:0]                     svc_tap,
  input  logic [AMPLITUDE_WIDTH-1:0]     svc_amp_i,
  input  logic [AMPLITUDE_WIDTH-1:0]     svc_amp_q,

  output logic                           correct_start,
  output logic [7:0]                     command_tap,
  output logic [AMPLITUDE_WIDTH-1:0]     command_amp_i,
  output logic [AMPLITUDE_WIDTH-1:0]     command_amp_q,
  input  logic                           correct_read_request,
  input  logic [ADDRESS_WIDTH-1:0]       correct_read_address,
  input  logic [LANES-1:0]               correct_pending,
  input  logic [2:0]                     correct_residue,
  input  logic                           correct_write_valid,
  input  logic [ADDRESS_WIDTH-1:0]       correct_write_address,
  input  logic [2*ACCUMULATOR_WIDTH-1:0] correct_write_data,

  output logic                           search_start,
  output logic                           search_read_valid,
  output logic [ADDRESS_WIDTH-1:0]       search_read_tap,

  output logic [ADDRESS_WIDTH-1:0]       read_address,
  input  logic [2*ACCUMULATOR_WIDTH-1:0] read_data,
  output logic                           write_enable,
  output logic [ADDRESS_WIDTH-1:0]       write_address,
  output logic [2*ACCUMULATOR_WIDTH-1:0] write_data,
  output logic                           clear,

  output logic                           rd_valid,
  output logic [ACCUMULATOR_WIDTH-1:0]   rd_i,
  output logic [ACCUMULATOR_WIDTH-1:0]   rd_q
);

  import sts_pkg::SVC_CLEAR;
  import sts_pkg::SVC_SEARCH;
  import sts_pkg::SVC_CORRECT;
  import sts_pkg::SVC_READ;

  localparam int NEXT_WIDTH = ADDRESS_WIDTH + 1;

  logic [2:0]               command_op;
  logic                     read_start;

  logic                     searching;
  logic [NEXT_WIDTH-1:0]    search_next;
  logic [LANES-1:0]         skip_pending;
  logic [2:0]               skip_residue;
  logic [NEXT_WIDTH-1:0]    first_entry;
  logic [LANES-1:0]         first_pending;
  logic [2:0]               first_residue;
  logic [NEXT_WIDTH-1:0]    candidate;
  logic                     port_free;
  logic                     search_issue;

  logic                     port_search;
  logic                     port_output;
  logic                     port_correct;
  logic                     data_output;
  logic                     zero_enable;

  // Register the command at the edge
  always_ff @(posedge clk) begin
    command_op <= svc_op;
    command_tap <= svc_tap;
    command_amp_i <= svc_amp_i;
    command_amp_q <= svc_amp_q;
  end

  assign correct_start = command_op == SVC_CORRECT;
  assign search_start = command_op == SVC_SEARCH;
  assign read_start = command_op == SVC_READ;

  // Clear every entry at once
  // The clear also runs throughout reset and on the first edge after it,
  // so the entries never keep values from before the reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear <= 1'b1;
    end else begin
      clear <= command_op == SVC_CLEAR;
    end
  end

  // Skip entries whose correction is still to be written
  // Those arrive at the search from the correction lane instead.
  function automatic logic skipped(
    input logic [NEXT_WIDTH-1:0] entry,
    input logic [LANES-1:0]      entry_pending,
    input logic [2:0]            entry_residue
  );
    logic [NEXT_WIDTH-4:0] lane;
    lane = entry[NEXT_WIDTH-1:3];
    skipped = entry[2:0] == entry_residue && lane < (NEXT_WIDTH - 3)'(LANES) && entry_pending[lane[ADDRESS_WIDTH-4:0]];
  endfunction

  assign first_entry = search_start ? '0 : search_next;
  assign first_pending = search_start ? correct_pending : skip_pending;
  assign first_residue = search_start ? correct_residue : skip_residue;
  assign candidate = skipped(first_entry, first_pending, first_residue) ? first_entry + 1'b1 : first_entry;

  // Issue search reads into free port cycles
  // A read is also held back for one cycle after a correction read, whose
  // corrected entry reaches the search in the cycle this read would.
  assign port_free = !read_start && !correct_read_request && !port_correct;
  assign search_issue = (search_start || searching) && candidate < NEXT_WIDTH'(TILE_TAPS) && port_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      searching <= 1'b0;
    end else begin
      searching <= (search_start || searching) && candidate < NEXT_WIDTH'(TILE_TAPS);
    end
  end

  always_ff @(posedge clk) begin
    if (search_issue) begin
      search_next <= candidate + 1'b1;
    end else if (search_start) begin
      search_next <= '0;
    end
    if (search_start) begin
      skip_pending <= correct_pending;
      skip_residue <= correct_residue;
    end
  end

  // Load the port address
  always_ff @(posedge clk) begin
    if (read_start) begin
      read_address <= command_tap[ADDRESS_WIDTH-1:0];
    end else if (correct_read_request) begin
      read_address <= correct_read_address;
    end else if (search_issue) begin
      read_address <= candidate[ADDRESS_WIDTH-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_search <= 1'b0;
      port_output <= 1'b0;
      port_correct <= 1'b0;
      search_read_valid <= 1'b0;
      data_output <= 1'b0;
    end else begin
      port_search <= search_issue;
      port_output <= read_start;
      port_correct <= correct_read_request;
      search_read_valid <= port_search;
      data_output <= port_output;
    end
  end

  always_ff @(posedge clk) begin
    search_read_tap <= read_address;
  end

  // Zero the entry that a READ takes, in the cycle it is read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      zero_enable <= 1'b0;
    end else begin
      zero_enable <= read_start;
    end
  end

  // Merge the port writes
  assign write_enable = correct_write_valid || zero_enable;
  assign write_address = correct_write_valid ? correct_write_address : read_address;
  assign write_data = correct_write_data & {(2 * ACCUMULATOR_WIDTH){correct_write_valid}};

  // Return READ data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= data_output;
    end
  end

  always_ff @(posedge clk) begin
    if (data_output) begin
      rd_i <= read_data[2*ACCUMULATOR_WIDTH-1:ACCUMULATOR_WIDTH];
      rd_q <= read_data[ACCUMULATOR_WIDTH-1:0];
    end
  end

endmodule
