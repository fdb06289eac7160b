// Cancellation pass timing on the RTL

module pass_timing_tb;

  localparam int TILES = 8;
  localparam int LANES = 4;

  grasmere_sts_tb bench ();

  // The probe reads the design's internals, so it runs on the RTL alone and stays out of the
  // sign-off bench.
  //
  // A pass starts on the clk edge on which the pass control issues SEARCH (search_issue high before
  // the edge), which loads the segment control's command register and restarts the MAX_PASS count.
  // It ends on the edge on which its last correction is written: the last edge on which a tile's
  // register file takes a word on its service write port (write_enable high before the edge opens
  // the entry's clock gate). That port also zeroes each entry that a READ takes, and those writes
  // are left out. A pass's length is the number of clk periods between the two edges, so the end
  // edge is counted and the start edge is not, as in MAX_PASS.
  `define CORRECTION_PROBE(t) \
    assign correction_write[t] = bench.dut.u_tile_``t.u_regfile.write_enable[LANES] \
                                 && !bench.dut.u_tile_``t.u_service.zero_enable; \
    assign correction_lane[t] = bench.dut.u_tile_``t.u_regfile.write_address[LANES][4:3]; \
    assign correction_residue[t] = bench.dut.u_tile_``t.u_regfile.write_address[LANES][2:0];

  logic [TILES-1:0]      correction_write;
  logic [TILES-1:0][1:0] correction_lane;
  logic [TILES-1:0][2:0] correction_residue;

  `CORRECTION_PROBE(0)
  `CORRECTION_PROBE(1)
  `CORRECTION_PROBE(2)
  `CORRECTION_PROBE(3)
  `CORRECTION_PROBE(4)
  `CORRECTION_PROBE(5)
  `CORRECTION_PROBE(6)
  `CORRECTION_PROBE(7)

  int limit = 0;
  int errors = 0;
  int searches = 0;
  int passes = 0;
  int interrupted = 0;
  longint longest = 0;
  int longest_pass = 0;
  int length_count [0:255];

  longint search_edge = 0;
  bit searched = 0;
  bit collecting = 0;
  longint pass_start = 0;
  longint last_write = 0;
  int writes = 0;
  logic [2:0] residue = 0;
  logic [TILES-1:0][LANES-1:0] lanes_written = '0;

  initial begin
    for (int n = 0; n < 256; n++)
      length_count[n] = 0;
    if (!$value$plusargs("pass_limit=%d", limit))
      error("no +pass_limit=CYCLES given");
  end

  function automatic void error(input string message);
    errors++;
    if (errors <= 20)
      $display("pass timing: ERROR: cycle %0d: %s", bench.cycle, message);
  endfunction

  // Every process that wakes on a clk edge sees the flops as they were before the edge, and the
  // combinational signals that the edge samples
  always @(posedge bench.clk) begin
    if (!bench.judging || !bench.dut.core_rst_n) begin
      if (collecting) begin
        interrupted++;
        $display("pass timing: cycle %0d: pass %0d cut by the core reset after %0d of %0d corrections",
                 bench.cycle, passes, writes, TILES * LANES);
      end
      collecting = 0;
      searched = 0;
    end else begin

      // Count the corrections written on this edge
      for (int t = 0; t < TILES; t++)
        if (correction_write[t]) begin
          if (!collecting)
            error($sformatf("tile %0d wrote a correction outside a pass", t));
          else if (lanes_written[t][correction_lane[t]] || correction_residue[t] != residue)
            error($sformatf("tile %0d wrote entry %0d, not a new entry of residue %0d, in pass %0d", t,
                            {correction_lane[t], correction_residue[t]}, residue, passes));
          else begin
            lanes_written[t][correction_lane[t]] = 1;
            writes++;
            last_write = bench.cycle;
          end
        end

      // Close the pass on its last correction
      if (collecting && writes == TILES * LANES) begin
        collecting = 0;
        length_count[(last_write - pass_start) > 255 ? 255 : int'(last_write - pass_start)]++;
        if (last_write - pass_start > longest) begin
          longest = last_write - pass_start;
          longest_pass = passes;
          $display("pass timing: cycle %0d: pass %0d took %0d cycles from SEARCH at cycle %0d, the longest so far",
                   bench.cycle, passes, longest, pass_start);
        end
      end

      // Take the commands that this edge issues
      if (bench.dut.u_pass_control.search_issue) begin
        search_edge = bench.cycle;
        searched = 1;
        searches++;
      end
      if (bench.dut.u_pass_control.correct_issue) begin
        if (collecting)
          error($sformatf("CORRECT issued with %0d of the previous pass's %0d corrections written", writes,
                          TILES * LANES));
        if (!searched)
          error("CORRECT issued without a SEARCH before it");
        passes++;
        collecting = 1;
        searched = 0;
        pass_start = search_edge;
        writes = 0;
        lanes_written = '0;
        residue = bench.dut.u_pass_control.correct_tap[2:0];
      end
    end
  end

  // Report when the bench finishes
  final begin
    if (collecting)
      error($sformatf("pass %0d ended the run with %0d of %0d corrections written", passes, writes, TILES * LANES));
    $display("pass timing: run %s: %0d SEARCH commands, %0d passes with corrections, %0d cut by a reset",
             bench.test_name, searches, passes, interrupted);
    for (int n = 0; n < 256; n++)
      if (length_count[n] > 0)
        $display("pass timing: %0d passes of %0d cycles", length_count[n], n);
    if (passes > 0) begin
      $display("FIGURE pass_cycles %0d", longest);
      if (longest > limit)
        error($sformatf("pass %0d took %0d cycles, more than %0d", longest_pass, longest, limit));
    end
    if (errors == 0)
      $display("PASS TIMING PASS");
    else
      $display("PASS TIMING FAIL");
  end

endmodule
