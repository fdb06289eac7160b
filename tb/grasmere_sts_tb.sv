// Grasmere-STS top-level testbench

module grasmere_sts_tb;

  // Register offsets
  localparam logic [7:0] REG_CONFIG = 8'h00;
  localparam logic [7:0] REG_THRESHOLD = 8'h04;
  localparam logic [7:0] REG_GAIN = 8'h08;
  localparam logic [7:0] REG_IRQ_ENABLE = 8'h0C;
  localparam logic [7:0] REG_STATUS = 8'h10;
  localparam logic [7:0] REG_COUNTS = 8'h14;
  localparam logic [7:0] REG_MAX_PASS = 8'h18;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Segment tag from seg.hex. Bits 2:0 give the start: back to back, after every earlier result, after
  // 1,000 samples of the previous segment, one block time after it, or at the run's own time. The bits
  // above hold the polarities back for 17,000 cycles, write the settings right after the previous start,
  // offer the next template during the passes, send one polarity per 16 cycles, or write no settings.
  localparam int START_BACK = 0;
  localparam int START_IDLE = 1;
  localparam int START_CUT = 2;
  localparam int START_GAP = 3;
  localparam int START_TRIAL = 4;
  localparam int LATE_POLS = 8;
  localparam int CONFIG_EARLY = 16;
  localparam int NEXT_TEMPLATE = 32;
  localparam int SLOW_POLS = 64;
  localparam int NO_CONFIG = 128;

  localparam int CUT_SAMPLES = 1000;
  localparam int LATE_POL_CYCLES = 17000;
  localparam int BLOCK_CYCLES = 8192;

  // Case storage
  localparam int MAX_SEGMENTS = 256;
  localparam int MAX_SAMPLES = 1 << 18;
  localparam int MAX_POLS = 1 << 17;
  localparam int MAX_TEMPLATES = 4;
  localparam int MAX_RESULTS = 1 << 13;

  logic [31:0] info [0:3];
  logic [31:0] seg_words [0:8*MAX_SEGMENTS-1];
  logic [15:0] samples [0:MAX_SAMPLES-1];
  logic [0:0] pols [0:MAX_POLS-1];
  logic [23:0] templates [0:256*MAX_TEMPLATES-1];
  logic [39:0] results [0:MAX_RESULTS-1];

  string test_name;
  real period_ns = 1.0016;
  bit clocks_on = 0;
  int segment_count = 0;
  int template_count = 0;
  int tile_taps = 0;
  int result_count = 0;
  int words_per_segment = 0;
  int delivered_segment [0:MAX_SEGMENTS-1];
  int delivered_count = 0;

  // Pins
  logic clk = 0;
  logic axi_clk = 0;
  logic rst_n = 0;
  logic axi_rst_n = 0;

  logic smp_valid = 0;
  logic smp_start = 0;
  logic [1:0] smp_seg = 0;
  logic [7:0] smp_i = 0;
  logic [7:0] smp_q = 0;

  logic pol_valid = 0;
  logic pol_ready;
  logic pol_sign = 0;
  logic pol_first = 0;
  logic [1:0] pol_seg = 0;

  logic tpl_valid = 0;
  logic tpl_ready;
  logic tpl_last = 0;
  logic [11:0] tpl_i = 0;
  logic [11:0] tpl_q = 0;

  logic res_valid;
  logic res_ready = 0;
  logic [39:0] res_data;
  logic res_report;
  logic res_last;

  logic s_axi_awvalid = 0;
  logic s_axi_awready;
  logic [7:0] s_axi_awaddr = 0;
  logic s_axi_wvalid = 0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = 0;
  logic [3:0] s_axi_wstrb = 0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 0;
  logic s_axi_arready;
  logic [7:0] s_axi_araddr = 0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic irq;

  logic scan_en = 0;
  logic [6:0] scan_in = 0;
  logic [6:0] scan_out;

  // Input pins

  // The bench's processes set the inputs at a clk rise, and the pins follow at the next fall, so that no
  // input changes on an edge that samples it. Verilator runs a nonblocking assignment in an initial block
  // as a blocking one, which would race the design's flops.
  logic rst_n_pin = 0;
  logic axi_rst_n_pin = 0;
  logic smp_valid_pin = 0;
  logic smp_start_pin = 0;
  logic [1:0] smp_seg_pin = 0;
  logic [7:0] smp_i_pin = 0;
  logic [7:0] smp_q_pin = 0;
  logic pol_valid_pin = 0;
  logic pol_sign_pin = 0;
  logic pol_first_pin = 0;
  logic [1:0] pol_seg_pin = 0;
  logic tpl_valid_pin = 0;
  logic tpl_last_pin = 0;
  logic [11:0] tpl_i_pin = 0;
  logic [11:0] tpl_q_pin = 0;
  logic s_axi_awvalid_pin = 0;
  logic [7:0] s_axi_awaddr_pin = 0;
  logic s_axi_wvalid_pin = 0;
  logic [31:0] s_axi_wdata_pin = 0;
  logic [3:0] s_axi_wstrb_pin = 0;
  logic s_axi_bready_pin = 0;
  logic s_axi_arvalid_pin = 0;
  logic [7:0] s_axi_araddr_pin = 0;
  logic s_axi_rready_pin = 0;
  logic scan_en_pin = 0;
  logic [6:0] scan_in_pin = 0;

  always @(negedge clk) begin
    rst_n_pin = rst_n;
    axi_rst_n_pin = axi_rst_n;
    smp_valid_pin = smp_valid;
    smp_start_pin = smp_start;
    smp_seg_pin = smp_seg;
    smp_i_pin = smp_i;
    smp_q_pin = smp_q;
    pol_valid_pin = pol_valid;
    pol_sign_pin = pol_sign;
    pol_first_pin = pol_first;
    pol_seg_pin = pol_seg;
    tpl_valid_pin = tpl_valid;
    tpl_last_pin = tpl_last;
    tpl_i_pin = tpl_i;
    tpl_q_pin = tpl_q;
    s_axi_awvalid_pin = s_axi_awvalid;
    s_axi_awaddr_pin = s_axi_awaddr;
    s_axi_wvalid_pin = s_axi_wvalid;
    s_axi_wdata_pin = s_axi_wdata;
    s_axi_wstrb_pin = s_axi_wstrb;
    s_axi_bready_pin = s_axi_bready;
    s_axi_arvalid_pin = s_axi_arvalid;
    s_axi_araddr_pin = s_axi_araddr;
    s_axi_rready_pin = s_axi_rready;
    scan_en_pin = scan_en;
    scan_in_pin = scan_in;
  end

  grasmere_sts dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n_pin),
    .axi_rst_n(axi_rst_n_pin),
    .smp_valid(smp_valid_pin),
    .smp_start(smp_start_pin),
    .smp_seg(smp_seg_pin),
    .smp_i(smp_i_pin),
    .smp_q(smp_q_pin),
    .pol_valid(pol_valid_pin),
    .pol_ready(pol_ready),
    .pol_sign(pol_sign_pin),
    .pol_first(pol_first_pin),
    .pol_seg(pol_seg_pin),
    .tpl_valid(tpl_valid_pin),
    .tpl_ready(tpl_ready),
    .tpl_last(tpl_last_pin),
    .tpl_i(tpl_i_pin),
    .tpl_q(tpl_q_pin),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .res_report(res_report),
    .res_last(res_last),
    .s_axi_awvalid(s_axi_awvalid_pin),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr_pin),
    .s_axi_wvalid(s_axi_wvalid_pin),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata_pin),
    .s_axi_wstrb(s_axi_wstrb_pin),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready_pin),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid_pin),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr_pin),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready_pin),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .irq(irq),
    .scan_en(scan_en_pin),
    .scan_in(scan_in_pin),
    .scan_out(scan_out)
  );

  // Cycle count and error reporting

  // Every process that wakes on a clk edge reads the index of that edge, because the count moves with a
  // nonblocking assignment. axi_clk rises on the even edges.
  longint cycle = 0;
  longint watchdog_limit = 64'd2000000;
  int errors = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    if (errors <= 40)
      $display("ERROR: cycle %0d: %s", cycle, message);
    if (errors == 40)
      $display("ERROR: further errors are counted but not printed");
  endtask

  task automatic verdict();
    $display("bench: %0d errors in run %s after %0d cycles", errors, test_name, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  always @(posedge clk)
    if (cycle == watchdog_limit) begin
      fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, cycle));
      $display("bench: %0d of %0d result words taken; polarity source at segment %0d pulse %0d (valid %b ready %b)",
               result_index, result_count, pol_segment, pol_index, pol_valid_pin, pol_ready);
      verdict();
    end

  // Clocks
  initial begin
    wait (clocks_on);
    forever begin
      #(period_ns / 2.0);
      clk = 1;
      axi_clk = !axi_clk;
      #(period_ns / 2.0);
      clk = 0;
    end
  end

  // Check the period against the plusarg, because a wrong time unit would give another clock
  initial begin
    realtime first_edge;
    realtime measured;
    wait (clocks_on);
    repeat (10) @(posedge clk);
    first_edge = $realtime;
    repeat (100) @(posedge clk);
    measured = ($realtime - first_edge) / 100.0;
    if (measured < period_ns * 0.99 || measured > period_ns * 1.01)
      fail($sformatf("clk period is %f ns, not %f ns", measured, period_ns));
  end

  // Case loading

  function automatic int seg_field(input int k, input int field);
    return int'(seg_words[8*k + field]);
  endfunction

  function automatic int blocks_of(input int k);
    return ((seg_field(k, 0) >> 8) & 7) + 1;
  endfunction

  function automatic int tag_of(input int k);
    return (seg_field(k, 5) >> 8) & 255;
  endfunction

  function automatic int start_mode(input int k);
    return (k < segment_count) ? (tag_of(k) & 7) : START_BACK;
  endfunction

  function automatic bit is_delivered(input int k);
    return seg_field(k, 5) & 1;
  endfunction

  function automatic bit has_reset_before(input int k);
    return (seg_field(k, 5) >> 1) & 1;
  endfunction

  function automatic logic [1:0] seg_number(input int k);
    return seg_words[8*k + 3][1:0];
  endfunction

  // Bits 31:16 of the flags cut a segment short after that many samples, and samples.hex holds only those
  function automatic int played_count(input int k);
    return seg_field(k, 5) >> 16;
  endfunction

  // Give the number of samples that the source plays for a segment
  function automatic int played_samples(input int k);
    if (played_count(k) != 0)
      return played_count(k);
    if (start_mode(k + 1) == START_CUT)
      return CUT_SAMPLES;
    return 4096 * blocks_of(k);
  endfunction

  task automatic load_case();
    string folder;
    int total_blocks;
    folder = {"tests/cases/", test_name, "/"};
    for (int i = 0; i < 4; i++)
      info[i] = 0;
    $readmemh({folder, "info.hex"}, info);
    $readmemh({folder, "seg.hex"}, seg_words);
    $readmemh({folder, "samples.hex"}, samples);
    $readmemh({folder, "pols.hex"}, pols);
    $readmemh({folder, "templates.hex"}, templates);
    $readmemh({folder, "results.hex"}, results);
    segment_count = int'(info[0]);
    template_count = int'(info[1]);
    tile_taps = int'(info[2]);
    result_count = int'(info[3]);
    words_per_segment = 8 * tile_taps + 2;
    if (segment_count < 1 || segment_count > MAX_SEGMENTS || template_count < 1 || template_count > MAX_TEMPLATES
        || !(tile_taps == 24 || tile_taps == 32) || result_count > MAX_RESULTS) begin
      $display("ERROR: case %s cannot be read from %s (info %0d %0d %0d %0d)", test_name, folder,
               info[0], info[1], info[2], info[3]);
      errors++;
      verdict();
    end

    // List the delivered segments in delivery order
    delivered_count = 0;
    total_blocks = 0;
    for (int k = 0; k < segment_count; k++) begin
      if (is_delivered(k)) begin
        delivered_segment[delivered_count] = k;
        delivered_count++;
      end
      if (!(start_mode(k) == START_TRIAL && (tag_of(k) & NO_CONFIG)) && played_count(k) == 0)
        total_blocks += blocks_of(k);
    end
    if (delivered_count * words_per_segment != result_count) begin
      fail($sformatf("results.hex holds %0d words, not %0d for %0d delivered segments", result_count,
                     delivered_count * words_per_segment, delivered_count));
      verdict();
    end
    watchdog_limit = 64'd60000 + 64'd2 * BLOCK_CYCLES * total_blocks;
    $display("bench: case %s, %0d segments, %0d delivered, %0d result words, TILE_TAPS %0d", test_name,
             segment_count, delivered_count, result_count, tile_taps);
  endtask

  // Segment bookkeeping, by segment index
  longint start_cycle [0:MAX_SEGMENTS-1];
  longint last_sample_cycle [0:MAX_SEGMENTS-1];
  bit started [0:MAX_SEGMENTS-1];
  bit finished [0:MAX_SEGMENTS-1];
  bit config_written [0:MAX_SEGMENTS-1];
  longint pol_release [0:MAX_SEGMENTS-1];
  int pol_limit [0:MAX_SEGMENTS-1];
  int pols_taken [0:MAX_SEGMENTS-1];

  // Result bookkeeping, by delivery index
  longint first_result_cycle [0:MAX_SEGMENTS-1];
  longint last_result_cycle [0:MAX_SEGMENTS-1];

  initial begin
    for (int k = 0; k < MAX_SEGMENTS; k++) begin
      start_cycle[k] = 0;
      last_sample_cycle[k] = 0;
      started[k] = 0;
      finished[k] = 0;
      config_written[k] = 0;
      pol_release[k] = 64'h7fff_ffff_ffff_ffff;
      pol_limit[k] = 0;
      pols_taken[k] = 0;
      first_result_cycle[k] = 0;
      last_result_cycle[k] = 0;
    end
  end

  // Sample source

  // Drive a segment's samples, one every second cycle. Call it at a clk edge; the first sample is taken
  // on the next edge, which is recorded as the segment's start. With late_sample set, the middle sample
  // of every odd-numbered segment comes a cycle late, so that the segments' passes begin an even number of
  // cycles after their start in some segments and an odd number in others.
  bit late_sample = 0;

  task automatic play_segment(input int k, input int count);
    int base;
    base = seg_field(k, 6);
    for (int n = 0; n < count; n++) begin
      if (late_sample && k % 2 == 1 && n == count / 2)
        @(posedge clk);
      smp_valid = 1;
      smp_start = (n == 0);
      smp_seg = seg_number(k);
      smp_i = samples[base + n][7:0];
      smp_q = samples[base + n][15:8];
      if (n == 0)
        mark_start(k, cycle + 1);
      if (n == count - 1)
        last_sample_cycle[k] = cycle + 1;
      @(posedge clk);
      smp_valid = 0;
      smp_start = 0;
      @(posedge clk);
    end
    finished[k] = 1;
  endtask

  task automatic mark_start(input int k, input longint edge_cycle);
    start_cycle[k] = edge_cycle;
    started[k] = 1;
    pol_limit[k] = ((tag_of(k) & SLOW_POLS) && played_samples(k) < 4096 * blocks_of(k)) ? (played_samples(k) + 7) / 8
                                                                                         : 512 * blocks_of(k);
    pol_release[k] = (tag_of(k) & LATE_POLS) ? edge_cycle + LATE_POL_CYCLES : edge_cycle;
  endtask

  // Polarity source

  // Offer polarities in segment order as soon as each segment has started. A slow segment offers pulse i no
  // earlier than 16 cycles per pulse after its start, as the security subsystem would, and stops at the pulses
  // of its samples when it is cut short.
  int pol_segment = 0;
  int pol_index = 0;

  initial begin
    int k;
    int i;
    k = 0;
    i = 0;
    forever begin
      pol_segment = k;
      pol_index = i;
      @(posedge clk);
      if (pol_valid_pin && pol_ready) begin
        pols_taken[k]++;
        i++;
      end
      if (!(pol_valid_pin && !pol_ready)) begin
        while (k < segment_count && started[k] && i >= pol_limit[k]) begin
          k++;
          i = 0;
        end
        if (k < segment_count && started[k] && cycle + 1 >= pol_release[k]
            && (!(tag_of(k) & SLOW_POLS) || cycle + 1 >= start_cycle[k] + 16 * i)) begin
          pol_valid = 1;
          pol_sign = pols[seg_field(k, 7) + i];
          pol_first = (i == 0);
          pol_seg = seg_number(k);
        end else begin
          pol_valid = 0;
        end
      end
    end
  end

  // Template source

  // A request names a template, the cycles from one tap to the next and the taps in the load. The server
  // takes it at the next clk edge and offers tap 0 from the edge after. A load of more than 256 taps
  // sends the first taps inverted and then wraps to send them again, so that only a load that wraps
  // leaves the template's own values there.
  localparam int FULL_LOAD = 256;
  localparam int SHORT_LOAD = 64;
  localparam int WRAP_LOAD = 256 + 50;

  int template_request = -1;
  int template_spacing = 1;
  int template_length = FULL_LOAD;
  bit template_busy = 0;
  longint template_first_transfer = 0;
  longint template_last_transfer = 0;

  task automatic load_template(input int index, input int spacing, input int length);
    logic [23:0] tap;
    for (int t = 0; t < length; t++) begin
      tap = templates[256 * index + t % 256];
      if (t < length - 256)
        tap = ~tap;
      tpl_valid = 1;
      tpl_i = tap[11:0];
      tpl_q = tap[23:12];
      tpl_last = (t == length - 1);
      do
        @(posedge clk);
      while (!tpl_ready);
      if (t == 0)
        template_first_transfer = cycle;
      if (t == length - 1)
        template_last_transfer = cycle;
      tpl_valid = 0;
      tpl_last = 0;
      if (spacing > 1)
        repeat (spacing - 1) @(posedge clk);
    end
    $display("bench: cycle %0d: template %0d loaded with %0d taps", cycle, index, length);
  endtask

  initial begin
    int index;
    forever begin
      @(posedge clk);
      if (template_request >= 0) begin
        index = template_request;
        template_request = -1;
        load_template(index, template_spacing, template_length);
        template_busy = 0;
      end
    end
  end

  task automatic request_template(input int index, input int spacing, input int length = FULL_LOAD);
    template_spacing = spacing;
    template_length = length;
    template_request = index;
    template_busy = 1;
  endtask

  // Result sink

  // Outputs are judged only once both resets have acted, since flops may start at any value
  bit judging = 0;
  bit random_stalls = 0;
  bit hold_results = 0;
  logic [15:0] stall_lfsr = 16'hACE1;

  always @(posedge clk) begin
    stall_lfsr <= {stall_lfsr[14:0], stall_lfsr[15] ^ stall_lfsr[13] ^ stall_lfsr[12] ^ stall_lfsr[10]};
    res_ready <= judging && !hold_results && (!random_stalls || stall_lfsr[1:0] != 2'b00);
  end

  int result_index = 0;
  int mismatches = 0;
  bit result_waiting = 0;
  logic [41:0] result_held = 0;
  bit core_reset_active = 0;
  longint first_valid_cycle = -1;

  always @(posedge clk) begin
    int position;
    int delivery;
    logic [39:0] expected;

    // Hold rule: a presented word stays until taken
    if (judging && result_waiting && !core_reset_active
        && (!res_valid || {res_data, res_report, res_last} != result_held))
      fail("res_valid or the result word changed before the sink took it");
    result_waiting = res_valid && !res_ready;
    result_held = {res_data, res_report, res_last};
    if (judging && res_valid && first_valid_cycle < 0)
      first_valid_cycle = cycle;

    if (res_valid && res_ready) begin
      if (result_index >= result_count) begin
        fail($sformatf("result word %0d arrived, beyond the %0d expected", result_index, result_count));
      end else begin
        position = result_index % words_per_segment;
        delivery = result_index / words_per_segment;
        expected = results[result_index];
        if (position == 0)
          first_result_cycle[delivery] = cycle;
        if (res_data != expected || res_report != (position >= words_per_segment - 2)
            || res_last != (position == words_per_segment - 1)) begin
          mismatches++;
          if (position < words_per_segment - 2)
            fail($sformatf("segment %0d tap %0d: got I %0d Q %0d (report %b last %b), expected I %0d Q %0d",
                           delivered_segment[delivery], position, $signed(res_data[39:20]), $signed(res_data[19:0]),
                           res_report, res_last, $signed(expected[39:20]), $signed(expected[19:0])));
          else
            fail($sformatf("segment %0d report word %0d: got %010h (report %b last %b), expected %010h",
                           delivered_segment[delivery], position - (words_per_segment - 2), res_data, res_report,
                           res_last, expected));
        end
        if (position == words_per_segment - 1) begin
          last_result_cycle[delivery] = cycle;
          $display("bench: cycle %0d: segment %0d result complete (%0d passes, sequence %0d)", cycle,
                   delivered_segment[delivery], results[result_index - 1][33:29], res_data[36:29]);
        end
      end
      result_index++;
    end
  end

  // Give the number of result words expected from segments before k
  function automatic int words_before(input int k);
    int count;
    count = 0;
    for (int j = 0; j < k; j++)
      if (is_delivered(j))
        count += words_per_segment;
    return count;
  endfunction

  // AXI master

  bit axi_busy = 0;

  task automatic axi_acquire();
    @(posedge axi_clk);
    while (axi_busy)
      @(posedge axi_clk);
    axi_busy = 1;
  endtask

  task automatic axi_release();
    axi_busy = 0;
  endtask

  // Run one write, one read, or both, on the channels of the AXI port. Call it at an axi_clk edge. Each
  // channel's valid rises after its own delay in axi_clk cycles (-1: channel unused). The write takes
  // effect on the later of its AW and W transfers; the response and the read data must follow in the next
  // cycle while their ready is high.
  task automatic axi_transfer(input int aw_delay, input int w_delay, input logic [7:0] write_address,
                              input logic [31:0] write_data, input logic [3:0] strobes, input int ar_delay,
                              input logic [7:0] read_address, output logic [1:0] write_response,
                              output longint effect, output logic [31:0] read_data,
                              output logic [1:0] read_response, output longint read_edge);
    bit aw_on;
    bit w_on;
    bit ar_on;
    bit aw_done;
    bit w_done;
    bit ar_done;
    bit b_done;
    bit r_done;
    longint aw_edge;
    longint w_edge;
    longint b_edge;
    longint r_edge;
    int step;
    aw_on = 0;
    w_on = 0;
    ar_on = 0;
    aw_done = (aw_delay < 0);
    w_done = (w_delay < 0);
    b_done = (aw_delay < 0);
    ar_done = (ar_delay < 0);
    r_done = (ar_delay < 0);
    aw_edge = 0;
    w_edge = 0;
    b_edge = 0;
    r_edge = 0;
    write_response = 2'bxx;
    read_data = 0;
    read_response = 2'bxx;
    read_edge = 0;
    step = 0;
    forever begin
      if (!aw_done && !aw_on && step == aw_delay) begin
        s_axi_awvalid = 1;
        s_axi_awaddr = write_address;
        aw_on = 1;
      end
      if (!w_done && !w_on && step == w_delay) begin
        s_axi_wvalid = 1;
        s_axi_wdata = write_data;
        s_axi_wstrb = strobes;
        w_on = 1;
      end
      if (!ar_done && !ar_on && step == ar_delay) begin
        s_axi_arvalid = 1;
        s_axi_araddr = read_address;
        ar_on = 1;
      end
      if (aw_done && w_done && ar_done && b_done && r_done)
        break;
      if (step > 4000) begin
        fail($sformatf("AXI transfer to %02h / from %02h never completed", write_address, read_address));
        s_axi_awvalid = 0;
        s_axi_wvalid = 0;
        s_axi_arvalid = 0;
        break;
      end
      @(posedge axi_clk);
      step++;
      if (aw_on && s_axi_awready) begin
        aw_on = 0;
        aw_done = 1;
        aw_edge = cycle;
        s_axi_awvalid = 0;
      end
      if (w_on && s_axi_wready) begin
        w_on = 0;
        w_done = 1;
        w_edge = cycle;
        s_axi_wvalid = 0;
      end
      if (ar_on && s_axi_arready) begin
        ar_on = 0;
        ar_done = 1;
        read_edge = cycle;
        s_axi_arvalid = 0;
      end
      if (!b_done && aw_done && w_done && cycle > aw_edge && cycle > w_edge && s_axi_bvalid && s_axi_bready_pin) begin
        b_done = 1;
        b_edge = cycle;
        write_response = s_axi_bresp;
      end
      if (!r_done && ar_done && cycle > read_edge && s_axi_rvalid && s_axi_rready_pin) begin
        r_done = 1;
        r_edge = cycle;
        read_data = s_axi_rdata;
        read_response = s_axi_rresp;
      end
    end
    effect = (aw_edge > w_edge) ? aw_edge : w_edge;

    // Check the response timing
    if (aw_delay >= 0 && b_edge != effect + 2)
      fail($sformatf("write to %02h took effect at cycle %0d, but its response came at %0d", write_address,
                     effect, b_edge));
    if (ar_delay >= 0 && r_edge != read_edge + 2)
      fail($sformatf("read of %02h was taken at cycle %0d, but its data came at %0d", read_address, read_edge,
                     r_edge));
  endtask

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobes = 4'hF,
                           input int order = 0, input logic [1:0] expected_response = OKAY);
    logic [1:0] response;
    logic [1:0] unused_response;
    longint effect;
    longint unused_edge;
    logic [31:0] unused_data;
    axi_acquire();
    case (order)
      1: axi_transfer(0, 2, address, data, strobes, -1, 0, response, effect, unused_data, unused_response, unused_edge);
      2: axi_transfer(2, 0, address, data, strobes, -1, 0, response, effect, unused_data, unused_response, unused_edge);
      default: axi_transfer(0, 0, address, data, strobes, -1, 0, response, effect, unused_data, unused_response,
                            unused_edge);
    endcase
    axi_release();
    if (response !== expected_response)
      fail($sformatf("write of %08h to %02h gave response %b, expected %b", data, address, response,
                     expected_response));
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data,
                          input logic [1:0] expected_response = OKAY);
    logic [1:0] response;
    logic [1:0] unused_response;
    longint unused_effect;
    longint unused_edge;
    axi_acquire();
    axi_transfer(-1, -1, 0, 0, 0, 0, address, unused_response, unused_effect, data, response, unused_edge);
    axi_release();
    if (response !== expected_response)
      fail($sformatf("read of %02h gave response %b, expected %b", address, response, expected_response));
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    axi_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: register %02h reads %08h, expected %08h", what, address, data, expected));
  endtask

  // Flag AXI responses that no request asked for
  bit write_in_flight = 0;
  bit read_in_flight = 0;

  always @(posedge axi_clk) if (judging) begin
    if (s_axi_awvalid_pin || s_axi_wvalid_pin)
      write_in_flight = 1;
    if (s_axi_arvalid_pin)
      read_in_flight = 1;
    if (s_axi_bvalid && !write_in_flight)
      fail("s_axi_bvalid without a write");
    if (s_axi_rvalid && !read_in_flight)
      fail("s_axi_rvalid without a read");
    if (s_axi_bvalid && s_axi_bready_pin)
      write_in_flight = 0;
    if (s_axi_rvalid && s_axi_rready_pin)
      read_in_flight = 0;
  end

  // Reset windows

  // From a few cycles after a reset pin falls until the synchronizer has surely acted on its rise, the
  // ready and valid outputs of that domain must stay low.
  longint core_check_from = -1;
  longint core_check_to = -1;
  longint axi_check_from = -1;
  longint axi_check_to = -1;

  always @(posedge clk)
    if (cycle >= core_check_from && cycle <= core_check_to && (pol_ready || tpl_ready || res_valid))
      fail($sformatf("core reset: pol_ready %b tpl_ready %b res_valid %b", pol_ready, tpl_ready, res_valid));

  // irq must be low while a core reset holds STATUS at zero
  longint irq_check_from = -1;
  longint irq_check_to = -1;

  always @(posedge clk)
    if (cycle >= irq_check_from && cycle <= irq_check_to && irq)
      fail("irq is high while the core reset holds STATUS at zero");

  always @(posedge axi_clk)
    if (cycle >= axi_check_from && cycle <= axi_check_to
        && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid || irq))
      fail($sformatf("AXI reset: awready %b wready %b arready %b bvalid %b rvalid %b irq %b", s_axi_awready,
                     s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, irq));

  // Release axi_rst_n on a requested edge, while the caller is busy on the AXI port
  longint axi_reset_release = -1;

  always @(posedge clk)
    if (cycle == axi_reset_release)
      axi_rst_n = 1;

  // Configuration writer

  // Write each segment's settings during the previous segment, so that they are meant for the next one:
  // right after its start, or shortly before its last sample.
  int write_order = 0;

  task automatic write_config(input int k);
    axi_write(REG_CONFIG, seg_words[8*k], 4'hF, write_order % 3);
    axi_write(REG_THRESHOLD, seg_words[8*k + 1], 4'hF, (write_order + 1) % 3);
    axi_write(REG_GAIN, seg_words[8*k + 2], 4'hF, (write_order + 2) % 3);
    write_order++;
    config_written[k] = 1;
  endtask

  task automatic config_writer();
    longint when;
    for (int k = 0; k < segment_count; k++) begin
      if (start_mode(k) == START_TRIAL)
        continue;
      if (tag_of(k) & NO_CONFIG) begin
        config_written[k] = 1;
        continue;
      end
      if (k > 0) begin
        wait (started[k - 1]);
        if ((tag_of(k) & CONFIG_EARLY) || start_mode(k) == START_CUT)
          when = start_cycle[k - 1] + 4;
        else
          when = start_cycle[k - 1] + 2 * played_samples(k - 1) - 240;
        @(posedge clk);
        while (cycle < when)
          @(posedge clk);
      end
      write_config(k);
    end
  endtask

  // Segment player

  // Trial segments are started by the run's own steps. Any other segment with the trial mode waits until
  // those steps release it.
  bit released [0:MAX_SEGMENTS-1];

  task automatic player();
    for (int k = 0; k < segment_count; k++) begin
      case (start_mode(k))
        START_TRIAL: begin
          if (tag_of(k) & NO_CONFIG)
            continue;
          while (!released[k])
            @(posedge clk);
        end
        START_IDLE: begin
          while (result_index < words_before(k))
            @(posedge clk);
          repeat (100) @(posedge clk);
        end
        START_GAP:
          repeat (BLOCK_CYCLES) @(posedge clk);
        default: ;
      endcase
      if (!config_written[k]) begin
        while (!config_written[k])
          @(posedge clk);
      end
      $display("bench: cycle %0d: segment %0d starts (%0d blocks, tag %02h)", cycle + 1, k, blocks_of(k), tag_of(k));
      play_segment(k, played_samples(k));
    end
  endtask

  // Cycles from one pass's SEARCH to the next one's: the search's TILE_TAPS + 4, the path selector's 4, the
  // amplitude's 5 and the cycle of the CORRECT
  function automatic int pass_length();
    return tile_taps + 14;
  endfunction

  // Status expected at the end of a run, counting from the last core reset
  task automatic final_checks();
    int first;
    int taken;
    int dropped;
    int passes;
    logic [31:0] data;
    first = 0;
    for (int k = 0; k < segment_count; k++)
      if (has_reset_before(k))
        first = k;
    taken = 0;
    dropped = 0;
    passes = 0;
    for (int k = first; k < segment_count; k++)
      if (is_delivered(k))
        taken++;
      else
        dropped++;
    for (int d = 0; d < delivered_count; d++)
      if (delivered_segment[d] >= first && results[d * words_per_segment + words_per_segment - 2][33:29] > 1)
        passes = 1;
    for (int k = 0; k < segment_count; k++)
      if (is_delivered(k) && pols_taken[k] != 512 * blocks_of(k))
        fail($sformatf("segment %0d was delivered after %0d of its %0d polarities", k, pols_taken[k],
                       512 * blocks_of(k)));
    expect_register(REG_COUNTS, {16'(dropped), 16'(taken)}, "segments taken and dropped at the end");
    expect_register(REG_STATUS, {30'b0, dropped > 0, taken > 0}, "STATUS at the end");
    axi_read(REG_MAX_PASS, data);
    $display("bench: MAX_PASS reads %0d", data);
    if (passes && data != pass_length())
      fail($sformatf("MAX_PASS reads %0d after segments with passes, not %0d", data, pass_length()));
  endtask

  // Figures

  task automatic workload_figures();
    longint longest;
    longint interval;
    longest = 0;
    for (int d = 1; d < delivered_count; d++) begin
      interval = last_result_cycle[d] - last_result_cycle[d - 1];
      $display("bench: segment %0d to %0d: %0d cycles between last result words", delivered_segment[d - 1],
               delivered_segment[d], interval);
      if (interval > longest)
        longest = interval;
    end
    $display("FIGURE segment_cycles %0d", longest);
    if (longest > 65536 || longest == 0)
      fail($sformatf("segment interval %0d cycles, more than 65536", longest));
  endtask

  // The pins show only the spacing of the SEARCH commands. A pass lasts until its last corrected tap
  // is written, inside the tiles, so its length is measured on the RTL by the pass timing bench.
  task automatic pass_pair_figures();
    longint latency [0:1];
    longint difference;
    longint spacing;
    logic [31:0] data;
    for (int d = 0; d < 2; d++) begin
      latency[d] = first_result_cycle[d] - last_sample_cycle[delivered_segment[d]];
      $display("bench: segment %0d: %0d passes, %0d cycles from last sample to first result word", d,
               results[d * words_per_segment + words_per_segment - 2][33:29], latency[d]);
    end
    difference = latency[1] - latency[0];
    spacing = (difference + 15) / 16;
    $display("bench: 16 passes added %0d cycles, %0d from one SEARCH to the next", difference, spacing);
    if (difference != 16 * pass_length())
      fail($sformatf("16 passes took %0d cycles, not 16 x %0d", difference, pass_length()));
    axi_read(REG_MAX_PASS, data);
    if (data != spacing)
      fail($sformatf("MAX_PASS reads %0d, but 16 passes took %0d cycles (%0d each)", data, difference, spacing));
  endtask

  // Overflow run: output stall, late polarities, early start, a drop at a second block

  task automatic overflow_run();
    logic [1:0] response;
    logic [1:0] unused_response;
    logic [31:0] unused_data;
    longint effect;
    longint unused_edge;
    int first_drop;
    int second_drop;
    int block_drop;
    int dropped_before;

    // Find the segments dropped for the stall and for the late polarities
    first_drop = -1;
    second_drop = -1;
    for (int k = segment_count - 1; k >= 0; k--)
      if (!is_delivered(k)) begin
        second_drop = first_drop;
        first_drop = k;
      end
    if (first_drop < 3 || second_drop < 0) begin
      fail("the overflow case needs three delivered segments and then two dropped ones");
      return;
    end

    // Stall the results of the three segments in flight until the next one is dropped
    hold_results = 1;
    axi_write(REG_IRQ_ENABLE, 32'h2);
    while (!started[first_drop - 1])
      @(posedge clk);
    while (cycle < start_cycle[first_drop - 1] + 2 * played_samples(first_drop - 1) - 400)
      @(posedge clk);
    if (irq)
      fail("irq is high before any segment was dropped");
    expect_register(REG_STATUS, 32'h0, "STATUS while three segments are in flight");
    while (!started[first_drop])
      @(posedge clk);
    while (cycle < start_cycle[first_drop] + 200)
      @(posedge clk);
    expect_register(REG_STATUS, 32'h2, "STATUS after the overflow drop");
    expect_register(REG_COUNTS, 32'h0001_0000, "COUNTS after the overflow drop");
    if (!irq)
      fail("irq is low after a drop with DROP enabled");

    // Clear DROP: irq must fall exactly one axi_clk cycle after the clear takes effect. The transfer
    // returns on the response edge, one cycle after the clear.
    axi_acquire();
    axi_transfer(0, 0, REG_STATUS, 32'h2, 4'hF, -1, 0, response, effect, unused_data, unused_response, unused_edge);
    axi_release();
    if (!irq)
      fail("irq fell in the same cycle as the clear of DROP");
    @(posedge axi_clk);
    if (irq)
      fail("irq is still high one axi_clk cycle after DROP was cleared");
    expect_register(REG_STATUS, 32'h0, "STATUS after clearing DROP");
    while (cycle < start_cycle[first_drop] + 1000)
      @(posedge clk);
    hold_results = 0;
    random_stalls = 1;

    // Late polarities drop the segment after next
    while (!started[second_drop])
      @(posedge clk);
    while (cycle < start_cycle[second_drop] + 200)
      @(posedge clk);
    expect_register(REG_COUNTS, {16'h2, 16'(words_before(first_drop) / words_per_segment)},
                    "COUNTS after the drop for late polarities");
    if (!irq)
      fail("irq is low after the second drop");

    // Find the last dropped segment of two or more blocks, after two delivered ones and before a third
    block_drop = -1;
    for (int k = segment_count - 2; k >= 2; k--)
      if (block_drop < 0 && !is_delivered(k) && blocks_of(k) > 1)
        block_drop = k;
    if (block_drop < 0 || !is_delivered(block_drop - 2) || !is_delivered(block_drop - 1)
        || !is_delivered(block_drop + 1) || start_mode(block_drop - 1) != START_BACK
        || start_mode(block_drop) != START_BACK) begin
      fail("the overflow case needs two delivered segments, a dropped one of two blocks and a delivered one");
      return;
    end
    dropped_before = 0;
    for (int k = 0; k < block_drop; k++)
      if (!is_delivered(k))
        dropped_before++;

    // Hold the result of the segment two before it. The segment just before it then waits on one buffer
    // side, and the dropped segment's first block takes the other side with all its polarities. Its second
    // block needs the held side, which drops it, and the segments after it must come through.
    while (!finished[block_drop - 2])
      @(posedge clk);
    if (result_index != words_before(block_drop - 2))
      fail($sformatf("%0d result words taken before the hold, not %0d", result_index,
                     words_before(block_drop - 2)));
    hold_results = 1;
    while (!started[block_drop])
      @(posedge clk);
    while (cycle < start_cycle[block_drop] + BLOCK_CYCLES - 400)
      @(posedge clk);
    if (pols_taken[block_drop] != 512)
      fail($sformatf("segment %0d took %0d polarities before its second block, not 512", block_drop,
                     pols_taken[block_drop]));
    axi_write(REG_STATUS, 32'h2);
    expect_register(REG_STATUS, 32'h1, "STATUS before the drop at a second block");
    expect_register(REG_COUNTS, {16'(dropped_before), 16'(words_before(block_drop - 2) / words_per_segment)},
                    "COUNTS before the drop at a second block");
    while (cycle < start_cycle[block_drop] + BLOCK_CYCLES + 200)
      @(posedge clk);
    expect_register(REG_STATUS, 32'h3, "STATUS after the drop at a second block");
    expect_register(REG_COUNTS, {16'(dropped_before + 1), 16'(words_before(block_drop - 2) / words_per_segment)},
                    "COUNTS after the drop at a second block");
    hold_results = 0;
  endtask

  // Core reset run

  task automatic core_reset_run();
    logic [31:0] data;
    longint reset_edge;
    longint release_edge;
    int victim;

    // Interrupt the segment before the one that follows the reset
    victim = -1;
    for (int k = 1; k < segment_count; k++)
      if (has_reset_before(k))
        victim = k - 1;
    if (victim < 1 || blocks_of(victim) < 3) begin
      fail("the core reset case needs a segment of three blocks after a delivered one");
      return;
    end
    while (!started[victim])
      @(posedge clk);
    while (cycle < start_cycle[victim] + 10000)
      @(posedge clk);
    expect_register(REG_COUNTS, 32'h0000_0001, "COUNTS before the core reset");
    expect_register(REG_STATUS, 32'h1, "STATUS before the core reset");
    axi_read(REG_MAX_PASS, data);
    if (data == 0)
      fail("MAX_PASS reads 0 before the core reset");

    // irq follows a write to IRQ_ENABLE one axi_clk cycle after it takes effect, and stays high into the reset
    irq_edge_check(REG_IRQ_ENABLE, 32'h1, 1, "IRQ_ENABLE set with DONE set");
    irq_edge_check(REG_IRQ_ENABLE, 32'h0, 0, "IRQ_ENABLE cleared with DONE set");
    irq_edge_check(REG_IRQ_ENABLE, 32'h1, 1, "IRQ_ENABLE set again");

    // Reset in the middle of block 1's replay, while block 2's samples and polarities arrive
    while (cycle < start_cycle[victim] + 2 * BLOCK_CYCLES + 1000)
      @(posedge clk);
    reset_edge = cycle;
    rst_n = 0;
    core_reset_active = 1;
    core_check_from = reset_edge + 5;
    core_check_to = 64'h7fff_ffff_ffff_ffff;
    irq_check_from = reset_edge + 7;
    irq_check_to = 64'h7fff_ffff_ffff_ffff;
    $display("bench: cycle %0d: core reset", reset_edge);

    // Read the core's registers and write one while the core is in reset
    repeat (4) @(posedge axi_clk);
    expect_register(REG_COUNTS, 32'h0, "COUNTS during the core reset");
    expect_register(REG_STATUS, 32'h0, "STATUS during the core reset");
    expect_register(REG_MAX_PASS, 32'h0, "MAX_PASS during the core reset");
    expect_register(REG_CONFIG, seg_words[8 * victim], "CONFIG during the core reset");
    axi_write(REG_IRQ_ENABLE, 32'h1);
    expect_register(REG_IRQ_ENABLE, 32'h1, "IRQ_ENABLE written during the core reset");
    while (cycle < reset_edge + 78)
      @(posedge clk);

    // Offer the new template from just before the reset ends, one tap every 96 cycles, so that the next
    // segment's cancellation has to wait for the load to finish
    request_template(seg_field(victim + 1, 4), 96);
    repeat (2) @(posedge clk);
    release_edge = cycle;
    rst_n = 1;
    core_check_to = release_edge + 3;
    irq_check_to = release_edge + 4;
    $display("bench: cycle %0d: core reset ends", release_edge);
    while (cycle < release_edge + 4)
      @(posedge clk);
    core_reset_active = 0;
    if (irq)
      fail("irq is high after the core reset cleared STATUS");
    while (result_index < result_count)
      @(posedge clk);
    repeat (4) @(posedge axi_clk);
    if (!irq)
      fail("irq is low although DONE is set and enabled");
  endtask

  // Write a register and check that irq changes to the expected level exactly one axi_clk cycle after the
  // write takes effect. The transfer returns on the response edge, one cycle after the write.
  task automatic irq_edge_check(input logic [7:0] address, input logic [31:0] data, input bit level,
                                input string what);
    logic [1:0] response;
    logic [1:0] unused_response;
    logic [31:0] unused_data;
    longint effect;
    longint unused_edge;
    if (irq == level)
      fail($sformatf("irq is already %b before %s", level, what));
    axi_acquire();
    axi_transfer(0, 0, address, data, 4'hF, -1, 0, response, effect, unused_data, unused_response, unused_edge);
    axi_release();
    if (response !== OKAY)
      fail($sformatf("%s gave response %b", what, response));
    if (irq == level)
      fail($sformatf("irq changed in the same cycle as %s", what));
    @(posedge axi_clk);
    if (irq != level)
      fail($sformatf("irq is not %b one axi_clk cycle after %s", level, what));
  endtask

  // Template run: loads offered during a segment's cancellation

  // Record every stretch in which tpl_ready is low, so that each segment's cancellation can be matched
  // with one
  localparam int MAX_STRETCHES = 64;
  longint ready_fall [0:MAX_STRETCHES-1];
  longint ready_rise [0:MAX_STRETCHES-1];
  int stretch_count = 0;
  bit ready_seen = 0;

  initial
    for (int i = 0; i < MAX_STRETCHES; i++) begin
      ready_fall[i] = 0;
      ready_rise[i] = 0;
    end

  always @(posedge clk)
    if (judging && !core_reset_active && stretch_count < MAX_STRETCHES) begin
      if (ready_seen && !tpl_ready)
        ready_fall[stretch_count] = cycle;
      if (!ready_seen && tpl_ready && ready_fall[stretch_count] > 0) begin
        ready_rise[stretch_count] = cycle;
        stretch_count++;
      end
      ready_seen = tpl_ready;
    end

  // Wait for the chosen segment's cancellation to take tpl_ready low
  task automatic wait_cancellation(input int k, output longint fall);
    while (!finished[k])
      @(posedge clk);
    while (!(stretch_count < MAX_STRETCHES && ready_fall[stretch_count] > last_sample_cycle[k]))
      @(posedge clk);
    fall = ready_fall[stretch_count];
  endtask

  // A segment's cancellation is due on the 4,128th edge after the edge that takes its last sample, when
  // its last block can be replayed at once (Grasmere-STS interface, section Template). Every segment of
  // the template case can, being one block long with its polarities in time and the previous result out.
  localparam int DUE_CYCLES = 4128;

  // The last segment of the template case, offered its own template on the last edge before its
  // cancellation is due
  int edge_segment = -1;
  longint edge_load_end = 0;

  // The first segment gives the time from its last sample to its first result word. The first chosen
  // segment, which has the same blocks and passes, is offered the next template 300 cycles before that
  // time, among its passes. The second is offered a short load as soon as tpl_ready falls, and the third
  // a load that wraps 20 cycles before its cancellation ends. The last segment, whose template is not
  // the one before it, is offered its own template so that the first tap is taken on the edge before its
  // cancellation is due: the load has then begun, and the segment must be cancelled with it.
  task automatic template_run();
    longint latency;
    longint offer;
    longint fall;
    longint low_cycles;
    longint due;
    int chosen [0:2];
    int found;
    found = 0;
    for (int k = 1; k < segment_count - 1; k++)
      if ((tag_of(k) & NEXT_TEMPLATE) && found < 3) begin
        chosen[found] = k;
        found++;
      end
    if (found < 3 || seg_field(chosen[0], 0) != seg_field(0, 0)) begin
      fail("the template case needs three chosen segments, the first with the first segment's blocks and passes");
      return;
    end
    if (segment_count - 1 <= chosen[2] + 1 || seg_field(segment_count - 1, 4) == seg_field(segment_count - 2, 4)) begin
      fail("the template case needs a last segment after the chosen ones with a template other than the one before");
      return;
    end
    while (result_index < 1)
      @(posedge clk);
    latency = first_result_cycle[0] - last_sample_cycle[delivered_segment[0]];
    if (stretch_count < 1) begin
      fail("tpl_ready did not fall during the first segment's cancellation");
      return;
    end
    low_cycles = ready_rise[0] - ready_fall[0];
    while (!finished[chosen[0]])
      @(posedge clk);
    offer = last_sample_cycle[chosen[0]] + latency - 300;
    while (cycle + 2 < offer)
      @(posedge clk);
    $display("bench: cycle %0d: template %0d offered during the passes of segment %0d", offer,
             seg_field(chosen[0] + 1, 4), chosen[0]);
    request_template(seg_field(chosen[0] + 1, 4), 1);
    while (template_busy)
      @(posedge clk);
    if (template_first_transfer < offer + 100)
      fail($sformatf("template offered at cycle %0d, during the passes, was taken from cycle %0d", offer,
                     template_first_transfer));

    // Short load from the first cycle of a cancellation
    wait_cancellation(chosen[1], fall);
    $display("bench: cycle %0d: template %0d offered with %0d taps as the cancellation of segment %0d begins",
             cycle, seg_field(chosen[1] + 1, 4), SHORT_LOAD, chosen[1]);
    request_template(seg_field(chosen[1] + 1, 4), 1, SHORT_LOAD);
    while (template_busy)
      @(posedge clk);

    // Wrapping load at the end of a cancellation
    wait_cancellation(chosen[2], fall);
    while (cycle + 2 < fall + low_cycles - 20)
      @(posedge clk);
    $display("bench: cycle %0d: template %0d offered with %0d taps before the cancellation of segment %0d ends",
             cycle, seg_field(chosen[2] + 1, 4), WRAP_LOAD, chosen[2]);
    request_template(seg_field(chosen[2] + 1, 4), 1, WRAP_LOAD);
    while (template_busy)
      @(posedge clk);

    // Full load from the last edge before a cancellation is due
    edge_segment = segment_count - 1;
    while (!finished[edge_segment])
      @(posedge clk);
    due = last_sample_cycle[edge_segment] + DUE_CYCLES;
    while (cycle + 2 < due - 1)
      @(posedge clk);
    $display("bench: cycle %0d: template %0d offered on the edge before the cancellation of segment %0d is due",
             due - 1, seg_field(edge_segment, 4), edge_segment);
    request_template(seg_field(edge_segment, 4), 1);
    while (cycle < due)
      @(posedge clk);
    if (template_first_transfer != due - 1)
      fail($sformatf("template offered at cycle %0d, %0d cycles after the last sample of segment %0d, not taken",
                     due - 1, DUE_CYCLES - 1, edge_segment));
    while (template_busy)
      @(posedge clk);
    edge_load_end = template_last_transfer;
  endtask

  // Every segment's tpl_ready stays low from its table load to its last pass. Each pass here runs its full
  // length, which pass_pair measures as MAX_PASS, and the table takes one cycle a lag, so the stretch that
  // ends last before the segment's first result word lasts at least that long. It begins on the edge on
  // which the cancellation is due, except for the last segment, whose cancellation waits for the load
  // that began on the edge before.
  task automatic template_ready_checks();
    logic [31:0] max_pass;
    int passes;
    int stretch;
    axi_read(REG_MAX_PASS, max_pass);
    for (int d = 0; d < delivered_count; d++) begin
      passes = int'(results[d * words_per_segment + words_per_segment - 2][33:29]);
      stretch = -1;
      for (int i = 0; i < stretch_count; i++)
        if (ready_rise[i] <= first_result_cycle[d])
          stretch = i;
      if (stretch < 0) begin
        fail($sformatf("segment %0d: tpl_ready never fell before its result", delivered_segment[d]));
        continue;
      end
      $display("bench: segment %0d: tpl_ready low from cycle %0d to %0d, first result word at %0d", delivered_segment[d],
               ready_fall[stretch], ready_rise[stretch], first_result_cycle[d]);
      if (ready_rise[stretch] - ready_fall[stretch] < longint'(tile_taps + passes * int'(max_pass)))
        fail($sformatf("segment %0d: tpl_ready low for %0d cycles, shorter than %0d lags and %0d passes of %0d",
                       delivered_segment[d], ready_rise[stretch] - ready_fall[stretch], tile_taps, passes, max_pass));
      if (delivered_segment[d] == edge_segment) begin
        if (ready_fall[stretch] <= edge_load_end)
          fail($sformatf("segment %0d: tpl_ready fell at %0d, before the load begun before it was due ended (%0d)",
                         edge_segment, ready_fall[stretch], edge_load_end));
      end else if (ready_fall[stretch] != last_sample_cycle[delivered_segment[d]] + DUE_CYCLES) begin
        fail($sformatf("segment %0d: tpl_ready fell %0d cycles after its last sample, not %0d", delivered_segment[d],
                       ready_fall[stretch] - last_sample_cycle[delivered_segment[d]], DUE_CYCLES));
      end
    end
  endtask

  // AXI run

  // Take one sample with smp_start on a requested edge, which starts a trial segment and drops the one
  // before it
  longint trial_edge = -1;
  int trial_segment = 0;

  always @(posedge clk)
    if (trial_edge >= 0 && cycle + 1 == trial_edge) begin
      smp_valid = 1;
      smp_start = 1;
      smp_seg = seg_number(trial_segment);
      smp_i = samples[seg_field(trial_segment, 6)][7:0];
      smp_q = samples[seg_field(trial_segment, 6)][15:8];
      mark_start(trial_segment, trial_edge);
    end else if (trial_edge >= 0 && cycle == trial_edge) begin
      smp_valid = 0;
      smp_start = 0;
      last_sample_cycle[trial_segment] = trial_edge;
      finished[trial_segment] = 1;
      trial_edge = -1;
    end

  task automatic start_trial(input int k, input longint edge_cycle);
    trial_segment = k;
    trial_edge = edge_cycle;
  endtask

  task automatic wait_trial(input int k);
    while (!finished[k])
      @(posedge clk);
  endtask

  task automatic register_checks();
    logic [31:0] data;
    logic [31:0] unused_data;
    logic [31:0] saved [0:6];
    logic [1:0] response;
    logic [1:0] read_response;
    longint effect;
    longint read_edge;
    int met;

    // Reset values, unmapped addresses and the ignored address bits
    expect_register(REG_CONFIG, 32'h0000_0710, "CONFIG reset value");
    expect_register(REG_THRESHOLD, 32'h0, "THRESHOLD reset value");
    expect_register(REG_GAIN, 32'h0000_4000, "GAIN reset value");
    expect_register(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE reset value");
    expect_register(REG_STATUS, 32'h0, "STATUS reset value");
    expect_register(REG_COUNTS, 32'h0, "COUNTS reset value");
    expect_register(REG_MAX_PASS, 32'h0, "MAX_PASS reset value");
    for (int r = 0; r < 7; r++) begin
      axi_read(8'(4 * r + 3), data);
      if (data != (r == 0 ? 32'h710 : r == 2 ? 32'h4000 : 32'h0))
        fail($sformatf("address %02h does not read register %02h", 4 * r + 3, 4 * r));
    end
    for (int a = 28; a < 256; a += 36) begin
      axi_read(8'(a), data, SLVERR);
      if (data != 0)
        fail($sformatf("unmapped address %02h reads %08h", a, data));
    end

    // Unlisted bits, in all three write orders
    axi_write(REG_CONFIG, 32'hFFFF_FFFF, 4'hF, 1);
    expect_register(REG_CONFIG, 32'h0000_071F, "CONFIG written with ones, AW first");
    axi_write(REG_THRESHOLD, 32'hFFFF_FFFF, 4'hF, 2);
    expect_register(REG_THRESHOLD, 32'h001F_FFFF, "THRESHOLD written with ones, W first");
    axi_write(REG_GAIN, 32'hFFFF_FFFF, 4'hF, 0);
    expect_register(REG_GAIN, 32'hFFFF_FFFF, "GAIN written with ones, AW and W together");
    axi_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_register(REG_IRQ_ENABLE, 32'h3, "IRQ_ENABLE written with ones");
    axi_write(REG_IRQ_ENABLE, 32'h0);
    axi_write(REG_CONFIG, 32'h0000_0300);
    expect_register(REG_CONFIG, 32'h0000_0300, "CONFIG written");

    // Byte strobes and ignored address bits
    axi_write(REG_GAIN + 8'h3, 32'h1122_3344);
    expect_register(REG_GAIN + 8'h1, 32'h1122_3344, "GAIN written at offset 0x0B");
    axi_write(REG_GAIN, 32'hAABB_CCDD, 4'b0101);
    expect_register(REG_GAIN, 32'h11BB_33DD, "GAIN after strobes 0101");
    axi_write(REG_GAIN, 32'h5500_0000, 4'b1000, 1);
    expect_register(REG_GAIN, 32'h55BB_33DD, "GAIN after strobe 1000");
    axi_write(REG_CONFIG, 32'h0000_050C, 4'b0001, 2);
    expect_register(REG_CONFIG, 32'h0000_030C, "CONFIG after strobe 0001");
    axi_write(REG_CONFIG, 32'h0000_0600, 4'b0010);
    expect_register(REG_CONFIG, 32'h0000_060C, "CONFIG after strobe 0010");
    axi_write(REG_THRESHOLD, 32'h0015_0000, 4'b0100);
    expect_register(REG_THRESHOLD, 32'h0015_FFFF, "THRESHOLD after strobe 0100");
    axi_write(REG_THRESHOLD, 32'h0000_0000, 4'b0000);
    expect_register(REG_THRESHOLD, 32'h0015_FFFF, "THRESHOLD after a write with no strobes");

    // Partial strobes of a write whose data waits one to three cycles for its address. Every byte value
    // is new, so a strobe bit taken wrongly from the held data leaves a wrong byte.
    axi_write(REG_GAIN, 32'h0000_0000);
    data = 32'h0;
    for (int gap = 1; gap <= 3; gap++)
      for (int pattern = 0; pattern < 2; pattern++) begin
        logic [3:0] strobes;
        logic [31:0] value;
        logic [31:0] mask;
        strobes = pattern ? 4'b1110 : 4'b0001;
        value = {4{8'(16 * gap + 4 * pattern + 1)}};
        mask = {{8{strobes[3]}}, {8{strobes[2]}}, {8{strobes[1]}}, {8{strobes[0]}}};
        axi_acquire();
        axi_transfer(gap, 0, REG_GAIN, value, strobes, -1, 0, response, effect, unused_data, read_response, read_edge);
        axi_release();
        if (response !== OKAY)
          fail($sformatf("write to GAIN with W %0d cycles ahead of AW gave response %b", gap, response));
        data = (data & ~mask) | (value & mask);
        expect_register(REG_GAIN, data, $sformatf("GAIN after strobes %b with W %0d cycles ahead of AW", strobes, gap));
      end

    // Unmapped and read-only writes change nothing
    for (int r = 0; r < 7; r++)
      axi_read(8'(4 * r), saved[r]);
    axi_write(8'h1C, 32'hFFFF_FFFF, 4'hF, 0, SLVERR);
    axi_write(8'hFC, 32'hFFFF_FFFF, 4'hF, 1, SLVERR);
    axi_write(REG_COUNTS, 32'hFFFF_FFFF);
    axi_write(REG_MAX_PASS, 32'hFFFF_FFFF, 4'hF, 2);
    axi_write(REG_STATUS, 32'hFFFF_FFFF);
    for (int r = 0; r < 7; r++)
      expect_register(8'(4 * r), saved[r], "register after unmapped and read-only writes");

    // A read and a write that take effect on one edge: the read returns the old value. The write's
    // channels come in all three orders.
    met = 0;
    for (int attempt = 0; attempt < 6; attempt++) begin
      logic [31:0] old_value;
      logic [31:0] new_value;
      int aw_delay;
      int w_delay;
      old_value = 32'h0000_0100 + 32'(attempt);
      new_value = 32'h0000_0402 + 32'(attempt);
      axi_write(REG_CONFIG, old_value);
      aw_delay = (attempt % 3 == 2) ? 2 : 0;
      w_delay = (attempt % 3 == 1) ? 2 : 0;
      axi_acquire();
      axi_transfer(aw_delay, w_delay, REG_CONFIG, new_value, 4'hF, 2, REG_CONFIG, response, effect, data,
                   read_response, read_edge);
      axi_release();
      if (read_edge == effect) begin
        met++;
        if (data != old_value)
          fail($sformatf("read on the edge of a write to CONFIG returned %08h, not the old %08h", data, old_value));
      end else if (read_edge > effect && data != new_value) begin
        fail($sformatf("read after a write to CONFIG returned %08h, not %08h", data, new_value));
      end else if (read_edge < effect && data != old_value) begin
        fail($sformatf("read before a write to CONFIG returned %08h, not %08h", data, old_value));
      end
      expect_register(REG_CONFIG, new_value, "CONFIG after a write that met a read");
    end
    if (met < 3)
      fail($sformatf("a read and a write met on one edge in only %0d of 6 attempts", met));
    blocked_response_check();
    axi_write(REG_GAIN, 32'h0000_4000);
    axi_write(REG_THRESHOLD, 32'h0);
    axi_write(REG_CONFIG, 32'h0000_0710);
  endtask

  // Hold bready low after a write: neither write channel may take another request while the response
  // waits, and a read still goes through
  task automatic blocked_response_check();
    bit first_done;
    bit second_aw;
    bit second_w;
    bit read_taken;
    bit read_done;
    bit first_response;
    bit second_response;
    int steps;
    axi_acquire();
    s_axi_bready = 0;
    s_axi_awvalid = 1;
    s_axi_awaddr = REG_THRESHOLD;
    s_axi_wvalid = 1;
    s_axi_wdata = 32'h5;
    s_axi_wstrb = 4'hF;
    first_done = 0;
    second_aw = 0;
    second_w = 0;
    read_taken = 0;
    read_done = 0;
    first_response = 0;
    second_response = 0;
    steps = 0;
    while (!(first_done && second_response && read_done) && steps < 200) begin
      @(posedge axi_clk);
      steps++;

      // First write: both channels together
      if (!first_done && s_axi_awvalid_pin && s_axi_awready && s_axi_wvalid_pin && s_axi_wready) begin
        first_done = 1;
        s_axi_awaddr = REG_GAIN;
        s_axi_wdata = 32'h0000_1234;
        s_axi_arvalid = 1;
        s_axi_araddr = REG_THRESHOLD;
        continue;
      end
      if (!first_done && ((s_axi_awvalid_pin && s_axi_awready) || (s_axi_wvalid_pin && s_axi_wready))) begin
        fail("the first write's channels were not taken together");
        break;
      end
      if (!first_done)
        continue;

      // Second write waits for the first response
      if (s_axi_awvalid_pin && s_axi_awready) begin
        second_aw = 1;
        s_axi_awvalid = 0;
        if (!first_response)
          fail("AW taken while a write response waited");
      end
      if (s_axi_wvalid_pin && s_axi_wready) begin
        second_w = 1;
        s_axi_wvalid = 0;
        if (!first_response)
          fail("W taken while a write response waited");
      end
      if (s_axi_bvalid && s_axi_bready_pin) begin
        if (!first_response)
          first_response = 1;
        else
          second_response = 1;
      end

      // The read completes without waiting
      if (s_axi_arvalid_pin && s_axi_arready) begin
        read_taken = 1;
        s_axi_arvalid = 0;
      end else if (read_taken && s_axi_rvalid && s_axi_rready_pin) begin
        read_done = 1;
        if (s_axi_rdata != 32'h5)
          fail($sformatf("read while a write response waited returned %08h", s_axi_rdata));
        if (s_axi_bready || first_response)
          fail("read waited for the write response");
      end
      if (read_done && steps > 12)
        s_axi_bready = 1;
    end
    if (!(first_done && second_aw && second_w && second_response && read_done))
      fail("writes and a read with a held response did not complete");
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_arvalid = 0;
    s_axi_bready = 1;
    @(posedge axi_clk);
    axi_release();
    expect_register(REG_GAIN, 32'h0000_1234, "GAIN after the write that waited for a response");
    expect_register(REG_THRESHOLD, 32'h0000_0005, "THRESHOLD after the write whose response was held");
  endtask

  task automatic axi_run();
    int first_set;
    int same_edge;
    bit read_set [0:15];
    bit tried [0:15];
    longint delta;
    longint base;
    longint planned;
    logic [31:0] data;
    logic [1:0] response;
    logic [1:0] read_response;
    longint effect;
    longint read_edge;
    int final_segment;

    register_checks();

    // Find when DROP becomes visible after an early smp_start: a read taken delta cycles after the start
    // returns DROP set exactly when delta >= first_set
    @(posedge clk);
    start_trial(0, cycle + 4);
    wait_trial(0);
    for (int i = 0; i < 16; i++) begin
      read_set[i] = 0;
      tried[i] = 0;
    end
    for (int trial = 1; trial <= 12; trial++) begin
      axi_write(REG_STATUS, 32'h2);
      expect_register(REG_STATUS, 32'h0, "STATUS after clearing DROP");
      axi_acquire();
      base = cycle;
      start_trial(trial, base + 16 - trial);
      axi_transfer(-1, -1, 0, 0, 0, 7, REG_STATUS, response, effect, data, read_response, read_edge);
      axi_release();
      wait_trial(trial);
      delta = read_edge - start_cycle[trial];
      if (delta < 0 || delta > 15) begin
        fail($sformatf("trial %0d: read taken %0d cycles after smp_start", trial, delta));
        continue;
      end
      read_set[delta] = data[1];
      tried[delta] = 1;
      $display("bench: read %0d cycles after an early smp_start: DROP %b", delta, data[1]);
    end
    first_set = -1;
    for (int i = 15; i >= 0; i--)
      if (tried[i] && read_set[i])
        first_set = i;
    for (int i = 0; i < 16; i++)
      if (tried[i] && (first_set < 0 || (i >= first_set) != read_set[i]))
        fail($sformatf("DROP is not seen steadily from one delay on (delay %0d reads %b)", i, read_set[i]));
    $display("bench: DROP is visible to a read taken %0d cycles after an early smp_start", first_set);

    // Clear DROP around the edge on which it is set. A set on the clear's own edge must win, so DROP stays
    // set exactly when the clear takes effect less than first_set cycles after the start.
    same_edge = 0;
    for (int trial = 13; trial <= 23; trial++) begin
      planned = first_set - 6 + (trial - 13);
      if (planned > 14)
        planned = 14;
      axi_write(REG_STATUS, 32'h2);
      axi_acquire();
      base = cycle;
      start_trial(trial, base + 16 - planned);
      axi_transfer(0, 7, REG_STATUS, 32'h2, 4'hF, -1, 0, response, effect, data, read_response, read_edge);
      axi_release();
      wait_trial(trial);
      delta = effect - start_cycle[trial];
      repeat (4) @(posedge axi_clk);
      axi_read(REG_STATUS, data);
      if (delta == first_set - 1)
        same_edge++;
      $display("bench: clear %0d cycles after an early smp_start: DROP %b", delta, data[1]);
      if (data[1] != (delta < first_set))
        fail($sformatf("clear of DROP %0d cycles after an early smp_start left DROP %b", delta, data[1]));
    end
    if (same_edge == 0)
      fail("no clear of DROP met the edge on which DROP was set");

    // Play the last segment with its own settings and reset the AXI domain in its middle
    final_segment = segment_count - 1;
    write_config(final_segment);
    axi_write(REG_IRQ_ENABLE, 32'h2);
    released[final_segment] = 1;
    while (!started[final_segment])
      @(posedge clk);
    while (cycle < start_cycle[final_segment] + 12000)
      @(posedge clk);
    if (!irq)
      fail("irq is low with DROP set and enabled");
    axi_reset_sequence();
  endtask

  // Reset the AXI domain alone, offer a read during the reset and a write in the first cycle after it
  task automatic axi_reset_sequence();
    logic [31:0] data;
    logic [1:0] response;
    logic [1:0] read_response;
    longint effect;
    longint read_edge;
    longint base;
    axi_acquire();
    base = cycle;
    axi_rst_n = 0;
    axi_check_from = base + 10;
    axi_check_to = base + 42;
    axi_reset_release = base + 40;
    $display("bench: cycle %0d: AXI reset, ends at cycle %0d", base, axi_reset_release);
    axi_transfer(20, 20, REG_THRESHOLD, 32'h0000_1234, 4'hF, 4, REG_CONFIG, response, effect, data, read_response,
                 read_edge);
    axi_release();
    if (read_edge <= axi_reset_release || effect <= axi_reset_release)
      fail("an AXI transfer completed during the AXI reset");
    if (data != 32'h0000_0710 || read_response != OKAY)
      fail($sformatf("CONFIG read across the AXI reset returned %08h (%b), not the reset value", data,
                     read_response));
    if (response != OKAY)
      fail("write in the first cycle after the AXI reset was not OKAY");
    expect_register(REG_THRESHOLD, 32'h0000_1234, "THRESHOLD written right after the AXI reset");
    expect_register(REG_GAIN, 32'h0000_4000, "GAIN after the AXI reset");
    expect_register(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after the AXI reset");
    expect_register(REG_STATUS, 32'h2, "STATUS after the AXI reset");
    expect_register(REG_COUNTS, {16'(segment_count - 1), 16'h0}, "COUNTS after the AXI reset");
    if (irq)
      fail("irq is high after the AXI reset");
  endtask

  // Realignment runs: polarities of dropped segments at the source

  // Check that every polarity of the chosen dropped segments has been taken
  task automatic expect_polarities_taken(input int first, input int last, input string when);
    for (int k = first; k <= last; k++)
      if (pols_taken[k] != pol_limit[k])
        fail($sformatf("%s: segment %0d had %0d of its %0d polarities taken", when, k, pols_taken[k],
                       pol_limit[k]));
  endtask

  // Hold every result from the start, so that the three segments taken fill the macro and the next ones
  // are dropped at their first sample. Each drop must show in STATUS and COUNTS within 200 cycles, and the
  // polarities of a dropped segment must be taken while the stall lasts, once the next segment has started.
  task automatic realign_stall_run();
    int first_drop;
    int last_drop;

    // Find the run of dropped segments after three delivered ones
    first_drop = 3;
    last_drop = first_drop;
    while (last_drop + 1 < segment_count && !is_delivered(last_drop + 1))
      last_drop++;
    if (segment_count < last_drop + 2 || last_drop - first_drop < 3 || !is_delivered(0) || !is_delivered(1)
        || !is_delivered(2) || is_delivered(first_drop) || start_mode(last_drop + 1) != START_IDLE) begin
      fail("the realign_stall case needs three delivered segments, four or more dropped ones and one more after them");
      return;
    end

    // Stall the results until the last drop
    hold_results = 1;
    for (int k = first_drop; k <= last_drop; k++) begin
      while (!started[k])
        @(posedge clk);
      while (cycle < start_cycle[k] + 200)
        @(posedge clk);
      $display("bench: cycle %0d: segment %0d dropped at its start", cycle, k);
      if (result_index != 0)
        fail($sformatf("%0d result words taken while res_ready was low", result_index));
      expect_register(REG_STATUS, 32'h2, $sformatf("STATUS after segment %0d was dropped at its start", k));
      expect_register(REG_COUNTS, {16'(k - first_drop + 1), 16'h0},
                      $sformatf("COUNTS after segment %0d was dropped at its start", k));
      if (k >= first_drop + 2)
        expect_polarities_taken(k - 2, k - 2, $sformatf("start of segment %0d, during the stall", k));
    end

    // Discards take one polarity a cycle, so each group of 512 needs some 515 cycles
    while (cycle < start_cycle[last_drop] + 2000)
      @(posedge clk);
    expect_polarities_taken(first_drop, last_drop - 1, "2,000 cycles after the last drop");
    $display("bench: cycle %0d: results released, %0d cycles after the first word was presented", cycle,
             cycle - first_valid_cycle);
    hold_results = 0;

    // The last dropped segment's polarities go once the next segment starts
    while (!finished[last_drop + 1])
      @(posedge clk);
    expect_polarities_taken(last_drop, last_drop, "last sample of the segment after the drops");
  endtask

  // Cut every segment but the last short by the next one's start, and hold every polarity back until just
  // after the start of the last one. All the groups of the cut segments must be taken and discarded before
  // the last sample of the last one. Then two segments of eight blocks are cut short, each by the next one's
  // start, ahead of a full one of eight blocks. Their groups are offered in full and must be taken one per
  // cycle, so that the full segment's first block is replayed before its third block needs the buffer side.
  localparam int LEFTOVER_CYCLES = 8500;

  task automatic realign_late_run();
    int full;
    int last;
    full = 0;
    while (full < segment_count && !is_delivered(full))
      full++;
    last = full + 3;
    if (full < 4 || segment_count != last + 1 || !(tag_of(0) & LATE_POLS) || is_delivered(full + 1)
        || is_delivered(full + 2) || !is_delivered(last) || blocks_of(full + 1) != 8 || blocks_of(last) != 8) begin
      fail({"the realign_late case needs four or more cut segments, the first with late polarities, then a full ",
            "one, then two cut segments of eight blocks and a full one"});
      return;
    end
    while (!started[full])
      @(posedge clk);
    pol_release[0] = start_cycle[full] + 40;
    $display("bench: cycle %0d: polarities released from cycle %0d", cycle, pol_release[0]);
    while (cycle < start_cycle[full] + 200)
      @(posedge clk);
    expect_register(REG_STATUS, 32'h2, "STATUS after the early starts");
    expect_register(REG_COUNTS, {16'(full), 16'h0}, "COUNTS after the early starts");
    while (!finished[full])
      @(posedge clk);
    expect_polarities_taken(0, full - 1, "last sample of the full segment");

    // The two groups of 4,096 are offered from the first cut segment's start
    while (!started[last])
      @(posedge clk);
    while (cycle < start_cycle[last] + LEFTOVER_CYCLES)
      @(posedge clk);
    expect_polarities_taken(full + 1, full + 2, $sformatf("%0d cycles after the start of segment %0d",
                                                          LEFTOVER_CYCLES, last));
  endtask

  // Template reset run: short loads at power-up and after a core reset

  // Wait well past the time a cancellation would begin with a complete template, check that no result
  // word and no cancellation has come, then send the full load and check that the cancellation began
  // only after its last tap
  localparam int TEMPLATE_WAIT = 6000;

  task automatic expect_wait_for_template(input int k, input int delivery);
    int stretches;
    longint fall;
    while (!finished[k])
      @(posedge clk);
    stretches = stretch_count;
    while (cycle < last_sample_cycle[k] + TEMPLATE_WAIT)
      @(posedge clk);
    if (result_index != delivery * words_per_segment)
      fail($sformatf("segment %0d: %0d result words before its full template load, not %0d", k, result_index,
                     delivery * words_per_segment));
    if (stretch_count != stretches || !tpl_ready)
      fail($sformatf("segment %0d: tpl_ready fell before its full template load", k));
    request_template(seg_field(k, 4), 1);
    while (template_busy)
      @(posedge clk);
    while (result_index < (delivery + 1) * words_per_segment)
      @(posedge clk);
    fall = 0;
    for (int i = stretch_count - 1; i >= 0; i--)
      if (ready_fall[i] > last_sample_cycle[k])
        fall = ready_fall[i];
    $display("bench: segment %0d: full template taken by cycle %0d, cancellation from %0d, first result word at %0d",
             k, template_last_transfer, fall, first_result_cycle[delivery]);
    if (fall <= template_last_transfer || first_result_cycle[delivery] <= template_last_transfer)
      fail($sformatf("segment %0d: cancellation at cycle %0d, before the full load ended at %0d", k, fall,
                     template_last_transfer));
  endtask

  task automatic template_reset_run();
    longint reset_edge;
    longint release_edge;
    int after;
    after = segment_count - 1;
    if (segment_count != 2 || !has_reset_before(after) || start_mode(after) != START_TRIAL || template_count < 4) begin
      fail("the template_reset case needs a segment, then one after a core reset, and four templates");
      return;
    end

    // A load of 255 taps at power-up leaves the template missing
    request_template(1, 1, 255);
    while (template_busy)
      @(posedge clk);
    expect_wait_for_template(0, 0);

    // Core reset between segments, then a load of 10 taps
    repeat (100) @(posedge clk);
    reset_edge = cycle;
    rst_n = 0;
    core_reset_active = 1;
    core_check_from = reset_edge + 5;
    core_check_to = 64'h7fff_ffff_ffff_ffff;
    $display("bench: cycle %0d: core reset", reset_edge);
    repeat (16) @(posedge clk);
    release_edge = cycle;
    rst_n = 1;
    core_check_to = release_edge + 3;
    $display("bench: cycle %0d: core reset ends", release_edge);
    while (cycle < release_edge + 4)
      @(posedge clk);
    core_reset_active = 0;
    while (!tpl_ready)
      @(posedge clk);
    request_template(2, 1, 10);
    while (template_busy)
      @(posedge clk);

    // The next segment waits for the full load
    write_config(after);
    released[after] = 1;
    expect_wait_for_template(after, 1);
  endtask

  // Run the test's own steps beside the segment player
  task automatic scenario();
    case (test_name)
      "overflow": overflow_run();
      "core_reset": core_reset_run();
      "template": template_run();
      "axi": axi_run();
      "realign_stall": realign_stall_run();
      "realign_late": realign_late_run();
      "template_reset": template_reset_run();
      default: ;
    endcase
  endtask

  // Processes started together once both resets are released
  bit go = 0;
  bit config_done = 0;
  bit player_done = 0;
  bit scenario_done = 0;

  initial begin
    wait (go);
    config_writer();
    config_done = 1;
  end

  initial begin
    wait (go);
    player();
    player_done = 1;
  end

  initial begin
    wait (go);
    scenario();
    scenario_done = 1;
  end

  // Main sequence
  initial begin
    for (int k = 0; k < MAX_SEGMENTS; k++)
      released[k] = 0;
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("ERROR: no +test=NAME given");
      errors++;
      verdict();
    end
    if (!$value$plusargs("period_ns=%f", period_ns))
      $display("bench: no +period_ns, using %f ns", period_ns);
    load_case();
    clocks_on = 1;

    // Release both resets on an axi_clk edge
    repeat (16) @(posedge clk);
    while (!axi_clk)
      @(posedge clk);
    rst_n = 1;
    axi_rst_n = 1;
    repeat (64) @(posedge clk);
    judging = 1;

    random_stalls = !(test_name == "workload" || test_name == "pass_pair" || test_name == "template");
    late_sample = test_name == "back_to_back";
    if (test_name != "template_reset")
      request_template(0, 1);
    go = 1;
    wait (config_done && player_done && scenario_done);

    // Wait for the last result, then make sure nothing more comes
    @(posedge clk);
    while (result_index < result_count)
      @(posedge clk);
    repeat (3000) @(posedge clk);
    $display("bench: %0d of %0d result words checked, %0d differ", result_index, result_count, mismatches);
    final_checks();
    if (test_name == "workload")
      workload_figures();
    if (test_name == "pass_pair")
      pass_pair_figures();
    if (test_name == "template")
      template_ready_checks();
    verdict();
  end

endmodule
