// Result stream

module result_stream #(
  parameter int TILE_TAPS = sts_pkg::TILE_TAPS,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  // Segment control
  input  logic             readout_start,
  input  logic [39:0]      report_first,
  input  logic [39:0]      report_second,
  output logic             stream_idle,
  output logic             tiles_read,

  // READ commands and returned entries
  output logic             read_issue,
  output logic [2:0]       read_tile,
  output logic [4:0]       read_entry,
  input  logic [7:0]       rd_valid,
  input  logic [7:0][39:0] rd_data,

  // Result port
  output logic             res_valid,
  input  logic             res_ready,
  output logic [39:0]      res_data,
  output logic             res_report,
  output logic             res_last,
  output logic             done_event
);

  localparam int WORDS = 8 * TILE_TAPS;
  localparam int POINTER_WIDTH = $clog2(DEPTH);

  logic                          active;
  logic                          issuing;
  logic [8:0]                    returned;
  logic                          all_returned;
  logic [1:0]                    report_phase;
  logic [$clog2(DEPTH + 1)-1:0]  used;
  logic [DEPTH-1:0][39:0]        fifo;
  logic [POINTER_WIDTH-1:0]      write_pointer;
  logic [POINTER_WIDTH-1:0]      read_pointer;
  logic [POINTER_WIDTH:0]        fill;
  logic [39:0]                   held_first;
  logic [39:0]                   held_second;

  logic                          push;
  logic [39:0]                   push_data;
  logic                          load;
  logic                          pop;
  logic                          last_read;
  logic                          report_now;

  // Issue READs in tap order while the FIFO has room for every word in flight
  assign read_issue = issuing & (used != ($clog2(DEPTH + 1))'(DEPTH));
  assign last_read = (read_tile == 3'd7) & (read_entry == 5'(TILE_TAPS - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      issuing <= 1'b0;
    end else begin
      if (readout_start) begin
        active <= 1'b1;
        issuing <= 1'b1;
      end else begin
        if (read_issue && last_read)
          issuing <= 1'b0;
        if (done_event)
          active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (readout_start) begin
      read_tile <= 3'd0;
      read_entry <= 5'd0;
    end else if (read_issue) begin
      if (read_entry == 5'(TILE_TAPS - 1)) begin
        read_tile <= read_tile + 3'd1;
        read_entry <= 5'd0;
      end else begin
        read_entry <= read_entry + 5'd1;
      end
    end
  end

  assign stream_idle = !active;

  // Collect returned entries. Only the addressed station drives nonzero data.
  assign push = |rd_valid;

  always_comb begin
    push_data = 40'd0;
    for (int tile = 0; tile < 8; tile++) begin
      push_data = push_data | rd_data[tile];
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      fifo[write_pointer] <= push_data;
    end
  end

  // Move a word to the port when it is empty or being taken. The window words come from the
  // FIFO, and the two report words follow once every entry has returned and the FIFO is empty.
  assign load = !res_valid | res_ready;
  assign pop = load & (fill != '0);
  assign report_now = (fill == '0) & all_returned & (report_phase != 2'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
      used <= '0;
      returned <= 9'd0;
      all_returned <= 1'b0;
      report_phase <= 2'd2;
      res_valid <= 1'b0;
      res_report <= 1'b0;
      res_last <= 1'b0;
      tiles_read <= 1'b0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 1'b1;
      if (pop)
        read_pointer <= read_pointer + 1'b1;
      fill <= fill + (POINTER_WIDTH + 1)'(push) - (POINTER_WIDTH + 1)'(pop);
      used <= used + ($clog2(DEPTH + 1))'(read_issue) - ($clog2(DEPTH + 1))'(pop);

      tiles_read <= push & (returned == 9'(WORDS - 1));
      if (readout_start) begin
        returned <= 9'd0;
        all_returned <= 1'b0;
      end else if (push) begin
        returned <= returned + 9'd1;
        all_returned <= returned == 9'(WORDS - 1);
      end

      if (readout_start)
        report_phase <= 2'd0;
      else if (load && report_now)
        report_phase <= report_phase + 2'd1;

      if (load) begin
        res_valid <= pop | report_now;
        res_report <= !pop & report_now;
        res_last <= !pop & report_now & (report_phase == 2'd1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (readout_start) begin
      held_first <= report_first;
      held_second <= report_second;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      if (pop)
        res_data <= fifo[read_pointer];
      else if (report_phase == 2'd0)
        res_data <= held_first;
      else
        res_data <= held_second;
    end
  end

  assign done_event = res_valid & res_ready & res_last;

endmodule
