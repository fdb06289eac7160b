// Grasmere-STS top level

module grasmere_sts (
  // Clocks and resets
  input  logic        clk,
  input  logic        axi_clk,
  input  logic        rst_n,
  input  logic        axi_rst_n,

  // Samples
  input  logic        smp_valid,
  input  logic        smp_start,
  input  logic [1:0]  smp_seg,
  input  logic [7:0]  smp_i,
  input  logic [7:0]  smp_q,

  // Polarities
  input  logic        pol_valid,
  output logic        pol_ready,
  input  logic        pol_sign,
  input  logic        pol_first,
  input  logic [1:0]  pol_seg,

  // Template
  input  logic        tpl_valid,
  output logic        tpl_ready,
  input  logic        tpl_last,
  input  logic [11:0] tpl_i,
  input  logic [11:0] tpl_q,

  // Results
  output logic        res_valid,
  input  logic        res_ready,
  output logic [39:0] res_data,
  output logic        res_report,
  output logic        res_last,

  // AXI4-Lite
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [7:0]  s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [7:0]  s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        irq,

  // Scan
  input  logic        scan_en,
  input  logic [6:0]  scan_in,
  output logic [6:0]  scan_out
);

  localparam int TILE_TAPS = sts_pkg::TILE_TAPS;

  // Resets
  logic             core_rst_n;
  logic             axi_core_rst_n;

  // Configuration and status
  logic [4:0]       config_passes;
  logic [2:0]       config_blocks_m1;
  logic [20:0]      config_threshold;
  logic [15:0]      config_gain_i;
  logic [15:0]      config_gain_q;
  logic [1:0]       status;
  logic [15:0]      done_count;
  logic [15:0]      drop_count;
  logic [7:0]       max_pass;
  logic [1:0]       status_clear;

  // Segment events
  logic             core_ready;
  logic [1:0]       free_slot;
  logic             segment_begin;
  logic             segment_start;
  logic [1:0]       start_slot;
  logic [1:0]       start_seg;
  logic             segment_drop;
  logic [1:0]       drop_slot;
  logic             drop_event;
  logic             done_event;

  // Polarities and autocorrelation
  logic             acf_waiting;
  logic             polarity_valid;
  logic             polarity_sign;
  logic             polarity_first;
  logic             polarity_last;
  logic [1:0]       polarity_owner;
  logic             held_valid;
  logic [1:0]       held_owner;
  logic             load_start;
  logic             load_done;
  logic             core_acf_valid;
  logic [4:0]       core_acf_lag;
  logic [13:0]      core_acf_value;

  // Replay
  logic             replay_ready;
  logic             replay_first_block;
  logic             replay_last_block;
  logic [1:0]       replay_owner;
  logic             replay_stop;
  logic             replay_done;
  logic             read_enable;
  logic [9:0]       read_word;
  logic [63:0]      read_data;
  logic             replay_shift;
  logic             replay_polarity;
  logic             head_valid;
  logic [1:0]       head_slot;
  logic             segment_may_start;
  logic             segment_begun;
  logic             segment_replayed;

  // Template and cancellation
  logic             template_valid;
  logic             template_loading;
  logic             cancel_due;
  logic             cancel_active;
  logic             template_read;
  logic [7:0]       template_address;
  logic             tap_valid;
  logic [11:0]      tap_i;
  logic [12:0]      tap_sum;
  logic [12:0]      tap_difference;
  logic             pass_start;
  logic             pass_done;
  logic [4:0]       head_passes;
  logic [20:0]      head_threshold;
  logic [15:0]      head_gain_i;
  logic [15:0]      head_gain_q;
  logic [20:0]      threshold;
  logic [15:0]      gain_i;
  logic [15:0]      gain_q;
  logic             result_valid;
  logic [7:0]       result_tap;
  logic [20:0]      result_magnitude;
  logic             result_below;
  logic             amplitude_ready;
  logic [14:0]      amplitude_i;
  logic [14:0]      amplitude_q;
  logic             pass_event;
  logic [7:0]       pass_cycles;
  logic [4:0]       passes_run;
  logic [7:0]       first_tap;
  logic [20:0]      first_magnitude;
  logic [7:0]       strongest_tap;
  logic [20:0]      strongest_magnitude;

  // Readout
  logic             readout_start;
  logic             stream_idle;
  logic             tiles_read;
  logic [7:0]       head_sequence;
  logic [1:0]       head_seg;

  // Tile commands and results
  logic             search_issue;
  logic             correct_issue;
  logic [7:0]       correct_tap;
  logic             read_issue;
  logic [2:0]       read_tile;
  logic [4:0]       read_entry;
  logic [2:0]       command_op;
  logic [7:0]       command_select;
  logic [7:0]       command_tap;
  logic [7:0]       core_srch_valid;
  logic [7:0][20:0] core_srch_mag;
  logic [7:0][4:0]  core_srch_tap;
  logic [7:0]       core_rd_valid;
  logic [7:0][39:0] core_rd_data;

  // Tile side of the stations
  logic [7:0]       tile_rst_n;
  logic [7:0][2:0]  svc_op;
  logic [7:0][7:0]  svc_tap;
  logic [7:0][14:0] svc_amp_i;
  logic [7:0][14:0] svc_amp_q;
  logic [7:0]       acf_valid;
  logic [7:0][4:0]  acf_lag;
  logic [7:0][13:0] acf_value;
  logic [7:0]       srch_valid;
  logic [7:0][20:0] srch_mag;
  logic [7:0][4:0]  srch_tap;
  logic [7:0]       rd_valid;
  logic [7:0][19:0] rd_i;
  logic [7:0][19:0] rd_q;

  // Stream along the row, index t at the west edge of tile t
  logic [8:0]       stream_valid;
  logic [8:0]       stream_first;
  logic [8:0][7:0]  stream_i;
  logic [8:0][7:0]  stream_q;
  logic [8:0][7:0]  stream_pol_sign;
  logic [8:0][7:0]  stream_pol_live;

  // Scan chains through the row, index t at the input of tile t
  logic [8:0][3:0]  scan_chain;

  // Synchronize the resets
  reset_sync u_core_reset (
    .clk       (clk),
    .pin_rst_n (rst_n),
    .rst_n     (core_rst_n)
  );

  reset_sync u_axi_reset (
    .clk       (axi_clk),
    .pin_rst_n (axi_rst_n),
    .rst_n     (axi_core_rst_n)
  );

  // Register block
  axi_regs u_axi_regs (
    .axi_clk          (axi_clk),
    .rst_n            (axi_core_rst_n),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .irq              (irq),
    .config_passes    (config_passes),
    .config_blocks_m1 (config_blocks_m1),
    .config_threshold (config_threshold),
    .config_gain_i    (config_gain_i),
    .config_gain_q    (config_gain_q),
    .status           (status),
    .done_count       (done_count),
    .drop_count       (drop_count),
    .max_pass         (max_pass),
    .status_clear     (status_clear)
  );

  core_status u_core_status (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .done_event   (done_event),
    .drop_event   (drop_event),
    .pass_event   (pass_event),
    .pass_cycles  (pass_cycles),
    .status_clear (status_clear),
    .status       (status),
    .done_count   (done_count),
    .drop_count   (drop_count),
    .max_pass     (max_pass)
  );

  // Input stage with the sample buffer and polarity store
  input_stage u_input_stage (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .core_ready         (core_ready),
    .smp_valid          (smp_valid),
    .smp_start          (smp_start),
    .smp_seg            (smp_seg),
    .smp_i              (smp_i),
    .smp_q              (smp_q),
    .pol_valid          (pol_valid),
    .pol_ready          (pol_ready),
    .pol_sign           (pol_sign),
    .pol_first          (pol_first),
    .pol_seg            (pol_seg),
    .config_blocks_m1   (config_blocks_m1),
    .free_slot          (free_slot),
    .segment_begin      (segment_begin),
    .segment_start      (segment_start),
    .start_slot         (start_slot),
    .start_seg          (start_seg),
    .segment_drop       (segment_drop),
    .drop_slot          (drop_slot),
    .drop_event         (drop_event),
    .acf_waiting        (acf_waiting),
    .polarity_valid     (polarity_valid),
    .polarity_sign      (polarity_sign),
    .polarity_first     (polarity_first),
    .polarity_last      (polarity_last),
    .polarity_owner     (polarity_owner),
    .replay_ready       (replay_ready),
    .replay_first_block (replay_first_block),
    .replay_last_block  (replay_last_block),
    .replay_owner       (replay_owner),
    .replay_stop        (replay_stop),
    .replay_done        (replay_done),
    .read_enable        (read_enable),
    .read_word          (read_word),
    .read_data          (read_data),
    .replay_shift       (replay_shift),
    .replay_polarity    (replay_polarity)
  );

  polarity_acf #(
    .TILE_TAPS (TILE_TAPS)
  ) u_polarity_acf (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .polarity_valid (polarity_valid),
    .polarity_sign  (polarity_sign),
    .polarity_first (polarity_first),
    .polarity_last  (polarity_last),
    .polarity_owner (polarity_owner),
    .waiting        (acf_waiting),
    .segment_drop   (segment_drop),
    .drop_slot      (drop_slot),
    .held_valid     (held_valid),
    .held_owner     (held_owner),
    .load_start     (load_start),
    .load_done      (load_done),
    .acf_valid      (core_acf_valid),
    .acf_lag        (core_acf_lag),
    .acf_value      (core_acf_value)
  );

  feeder #(
    .TILE_TAPS (TILE_TAPS)
  ) u_feeder (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .replay_ready       (replay_ready),
    .replay_first_block (replay_first_block),
    .replay_last_block  (replay_last_block),
    .replay_owner       (replay_owner),
    .replay_stop        (replay_stop),
    .replay_done        (replay_done),
    .head_valid         (head_valid),
    .head_slot          (head_slot),
    .segment_may_start  (segment_may_start),
    .segment_begun      (segment_begun),
    .segment_replayed   (segment_replayed),
    .read_enable        (read_enable),
    .read_word          (read_word),
    .read_data          (read_data),
    .replay_shift       (replay_shift),
    .replay_polarity    (replay_polarity),
    .west_valid         (stream_valid[0]),
    .west_first         (stream_first[0]),
    .west_i             (stream_i[0]),
    .west_q             (stream_q[0]),
    .west_pol_sign      (stream_pol_sign[0]),
    .west_pol_live      (stream_pol_live[0])
  );

  segment_control u_segment_control (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .config_passes     (config_passes),
    .config_threshold  (config_threshold),
    .config_gain_i     (config_gain_i),
    .config_gain_q     (config_gain_q),
    .segment_begin     (segment_begin),
    .segment_start     (segment_start),
    .start_slot        (start_slot),
    .start_seg         (start_seg),
    .segment_drop      (segment_drop),
    .free_slot         (free_slot),
    .core_ready        (core_ready),
    .head_valid        (head_valid),
    .head_slot         (head_slot),
    .segment_may_start (segment_may_start),
    .segment_begun     (segment_begun),
    .segment_replayed  (segment_replayed),
    .template_valid    (template_valid),
    .template_loading  (template_loading),
    .template_ready    (tpl_ready),
    .cancel_due        (cancel_due),
    .cancel_active     (cancel_active),
    .held_valid        (held_valid),
    .held_owner        (held_owner),
    .load_start        (load_start),
    .load_done         (load_done),
    .pass_start        (pass_start),
    .head_passes       (head_passes),
    .head_threshold    (head_threshold),
    .head_gain_i       (head_gain_i),
    .head_gain_q       (head_gain_q),
    .pass_done         (pass_done),
    .stream_idle       (stream_idle),
    .tiles_read        (tiles_read),
    .readout_start     (readout_start),
    .head_sequence     (head_sequence),
    .head_seg          (head_seg),
    .search_issue      (search_issue),
    .correct_issue     (correct_issue),
    .correct_tap       (correct_tap),
    .read_issue        (read_issue),
    .read_tile         (read_tile),
    .read_entry        (read_entry),
    .srch_valid        (core_srch_valid),
    .command_op        (command_op),
    .command_select    (command_select),
    .command_tap       (command_tap)
  );

  // Cancellation passes
  pass_control u_pass_control (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .pass_start          (pass_start),
    .start_passes        (head_passes),
    .start_threshold     (head_threshold),
    .start_gain_i        (head_gain_i),
    .start_gain_q        (head_gain_q),
    .pass_done           (pass_done),
    .threshold           (threshold),
    .gain_i              (gain_i),
    .gain_q              (gain_q),
    .result_valid        (result_valid),
    .result_tap          (result_tap),
    .result_magnitude    (result_magnitude),
    .result_below        (result_below),
    .template_read       (template_read),
    .template_address    (template_address),
    .amplitude_ready     (amplitude_ready),
    .search_issue        (search_issue),
    .correct_issue       (correct_issue),
    .correct_tap         (correct_tap),
    .pass_event          (pass_event),
    .pass_cycles         (pass_cycles),
    .passes_run          (passes_run),
    .first_tap           (first_tap),
    .first_magnitude     (first_magnitude),
    .strongest_tap       (strongest_tap),
    .strongest_magnitude (strongest_magnitude)
  );

  path_select #(
    .TILE_TAPS (TILE_TAPS)
  ) u_path_select (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .srch_valid       (core_srch_valid[0]),
    .srch_mag         (core_srch_mag),
    .srch_tap         (core_srch_tap),
    .threshold        (threshold),
    .result_valid     (result_valid),
    .result_tap       (result_tap),
    .result_magnitude (result_magnitude),
    .result_below     (result_below)
  );

  template_store u_template_store (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .core_ready       (core_ready),
    .tpl_valid        (tpl_valid),
    .tpl_ready        (tpl_ready),
    .tpl_last         (tpl_last),
    .tpl_i            (tpl_i),
    .tpl_q            (tpl_q),
    .cancel_due       (cancel_due),
    .cancel_active    (cancel_active),
    .template_valid   (template_valid),
    .template_loading (template_loading),
    .read_enable      (template_read),
    .read_address     (template_address),
    .tap_valid        (tap_valid),
    .tap_i            (tap_i),
    .tap_sum          (tap_sum),
    .tap_difference   (tap_difference)
  );

  gain_unit u_gain_unit (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .tap_valid       (tap_valid),
    .tap_i           (tap_i),
    .tap_sum         (tap_sum),
    .tap_difference  (tap_difference),
    .gain_i          (gain_i),
    .gain_q          (gain_q),
    .amplitude_ready (amplitude_ready),
    .amplitude_i     (amplitude_i),
    .amplitude_q     (amplitude_q)
  );

  // Residual window and report words
  result_stream #(
    .TILE_TAPS (TILE_TAPS)
  ) u_result_stream (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .readout_start (readout_start),
    .report_first  ({6'd0, passes_run, first_tap, first_magnitude}),
    .report_second ({1'b0, head_seg, head_sequence, strongest_tap, strongest_magnitude}),
    .stream_idle   (stream_idle),
    .tiles_read    (tiles_read),
    .read_issue    (read_issue),
    .read_tile     (read_tile),
    .read_entry    (read_entry),
    .rd_valid      (core_rd_valid),
    .rd_data       (core_rd_data),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .res_report    (res_report),
    .res_last      (res_last),
    .done_event    (done_event)
  );

  // One service station above each tile
  for (genvar tile = 0; tile < 8; tile++) begin : g_station
    service_station u_service_station (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .core_op         (command_op),
      .core_select     (command_select[tile]),
      .core_tap        (command_tap),
      .core_amp_i      (amplitude_i),
      .core_amp_q      (amplitude_q),
      .core_acf_valid  (core_acf_valid),
      .core_acf_lag    (core_acf_lag),
      .core_acf_value  (core_acf_value),
      .core_srch_valid (core_srch_valid[tile]),
      .core_srch_mag   (core_srch_mag[tile]),
      .core_srch_tap   (core_srch_tap[tile]),
      .core_rd_valid   (core_rd_valid[tile]),
      .core_rd_data    (core_rd_data[tile]),
      .tile_rst_n      (tile_rst_n[tile]),
      .svc_op          (svc_op[tile]),
      .svc_tap         (svc_tap[tile]),
      .svc_amp_i       (svc_amp_i[tile]),
      .svc_amp_q       (svc_amp_q[tile]),
      .acf_valid       (acf_valid[tile]),
      .acf_lag         (acf_lag[tile]),
      .acf_value       (acf_value[tile]),
      .srch_valid      (srch_valid[tile]),
      .srch_mag        (srch_mag[tile]),
      .srch_tap        (srch_tap[tile]),
      .rd_valid        (rd_valid[tile]),
      .rd_i            (rd_i[tile]),
      .rd_q            (rd_q[tile])
    );
  end

  // Thread chains 0 to 3 through the row. The flow stitches chains 4 to 6 through the top's own flops.
  assign scan_chain[0] = scan_in[3:0];
  assign scan_out = {3'b000, scan_chain[8]};

  // Tile row, west to east
  sts_tile u_tile_0 (
    .clk           (clk),
    .rst_n         (tile_rst_n[0]),
    .tile_index    (3'd0),
    .west_valid    (stream_valid[0]),
    .west_first    (stream_first[0]),
    .west_i        (stream_i[0]),
    .west_q        (stream_q[0]),
    .west_pol_sign (stream_pol_sign[0]),
    .west_pol_live (stream_pol_live[0]),
    .east_valid    (stream_valid[1]),
    .east_first    (stream_first[1]),
    .east_i        (stream_i[1]),
    .east_q        (stream_q[1]),
    .east_pol_sign (stream_pol_sign[1]),
    .east_pol_live (stream_pol_live[1]),
    .svc_op        (svc_op[0]),
    .svc_tap       (svc_tap[0]),
    .svc_amp_i     (svc_amp_i[0]),
    .svc_amp_q     (svc_amp_q[0]),
    .acf_valid     (acf_valid[0]),
    .acf_lag       (acf_lag[0]),
    .acf_value     (acf_value[0]),
    .srch_valid    (srch_valid[0]),
    .srch_mag      (srch_mag[0]),
    .srch_tap      (srch_tap[0]),
    .rd_valid      (rd_valid[0]),
    .rd_i          (rd_i[0]),
    .rd_q          (rd_q[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_chain[0]),
    .scan_out      (scan_chain[1])
  );

  sts_tile u_tile_1 (
    .clk           (clk),
    .rst_n         (tile_rst_n[1]),
    .tile_index    (3'd1),
    .west_valid    (stream_valid[1]),
    .west_first    (stream_first[1]),
    .west_i        (stream_i[1]),
    .west_q        (stream_q[1]),
    .west_pol_sign (stream_pol_sign[1]),
    .west_pol_live (stream_pol_live[1]),
    .east_valid    (stream_valid[2]),
    .east_first    (stream_first[2]),
    .east_i        (stream_i[2]),
    .east_q        (stream_q[2]),
    .east_pol_sign (stream_pol_sign[2]),
    .east_pol_live (stream_pol_live[2]),
    .svc_op        (svc_op[1]),
    .svc_tap       (svc_tap[1]),
    .svc_amp_i     (svc_amp_i[1]),
    .svc_amp_q     (svc_amp_q[1]),
    .acf_valid     (acf_valid[1]),
    .acf_lag       (acf_lag[1]),
    .acf_value     (acf_value[1]),
    .srch_valid    (srch_valid[1]),
    .srch_mag      (srch_mag[1]),
    .srch_tap      (srch_tap[1]),
    .rd_valid      (rd_valid[1]),
    .rd_i          (rd_i[1]),
    .rd_q          (rd_q[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_chain[1]),
    .scan_out      (scan_chain[2])
  );

  sts_tile u_tile_2 (
    .clk           (clk),
    .rst_n         (tile_rst_n[2]),
    .tile_index    (3'd2),
    .west_valid    (stream_valid[2]),
    .west_first    (stream_first[2]),
    .west_i        (stream_i[2]),
    .west_q        (stream_q[2]),
    .west_pol_sign (stream_pol_sign[2]),
    .west_pol_live (stream_pol_live[2]),
    .east_valid    (stream_valid[3]),
    .east_first    (stream_first[3]),
    .east_i        (stream_i[3]),
    .east_q        (stream_q[3]),
    .east_pol_sign (stream_pol_sign[3]),
    .east_pol_live (stream_pol_live[3]),
    .svc_op        (svc_op[2]),
    .svc_tap       (svc_tap[2]),
    .svc_amp_i     (svc_amp_i[2]),
    .svc_amp_q     (svc_amp_q[2]),
    .acf_valid     (acf_valid[2]),
    .acf_lag       (acf_lag[2]),
    .acf_value     (acf_value[2]),
    .srch_valid    (srch_valid[2]),
    .srch_mag      (srch_mag[2]),
    .srch_tap      (srch_tap[2]),
    .rd_valid      (rd_valid[2]),
    .rd_i          (rd_i[2]),
    .rd_q          (rd_q[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_chain[2]),
    .scan_out      (scan_chain[3])
  );

  sts_tile u_tile_3 (
    .clk           (clk),
    .rst_n         (tile_rst_n[3]),
    .tile_index    (3'd3),
    .west_valid    (stream_valid[3]),
    .west_first    (stream_first[3]),
    .west_i        (stream_i[3]),
    .west_q        (stream_q[3]),
    .west_pol_sign (stream_pol_sign[3]),
    .west_pol_live (stream_pol_live[3]),
    .east_valid    (stream_valid[4]),
    .east_first    (stream_first[4]),
    .east_i        (stream_i[4]),
    .east_q        (stream_q[4]),
    .east_pol_sign (stream_pol_sign[4]),
    .east_pol_live (stream_pol_live[4]),
    .svc_op        (svc_op[3]),
    .svc_tap       (svc_tap[3]),
    .svc_amp_i     (svc_amp_i[3]),
    .svc_amp_q     (svc_amp_q[3]),
    .acf_valid     (acf_valid[3]),
    .acf_lag       (acf_lag[3]),
    .acf_value     (acf_value[3]),
    .srch_valid    (srch_valid[3]),
    .srch_mag      (srch_mag[3]),
    .srch_tap      (srch_tap[3]),
    .rd_valid      (rd_valid[3]),
    .rd_i          (rd_i[3]),
    .rd_q          (rd_q[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_chain[3]),
    .scan_out      (scan_chain[4])
  );

  sts_tile u_tile_4 (
    .clk           (clk),
    .rst_n         (tile_rst_n[4]),
    .tile_index    (3'd4),
    .west_valid    (stream_valid[4]),
    .west_first    (stream_first[4]),
    .west_i        (stream_i[4]),
    .west_q        (stream_q[4]),
    .west_pol_sign (stream_pol_sign[4]),
    .west_pol_live (stream_pol_live[4]),
    .east_valid    (stream_valid[5]),
    .east_first    (stream_first[5]),
    .east_i        (stream_i[5]),
    .east_q        (stream_q[5]),
    .east_pol_sign (stream_pol_sign[5]),
    .east_pol_live (stream_pol_live[5]),
    .svc_op        (svc_op[4]),
    .svc_tap       (svc_tap[4]),
    .svc_amp_i     (svc_amp_i[4]),
    .svc_amp_q     (svc_amp_q[4]),
    .acf_valid     (acf_valid[4]),
    .acf_lag       (acf_lag[4]),
    .acf_value     (acf_value[4]),
    .srch_valid    (srch_valid[4]),
    .srch_mag      (srch_mag[4]),
    .srch_tap      (srch_tap[4]),
    .rd_valid      (rd_valid[4]),
    .rd_i          (rd_i[4]),
    .rd_q          (rd_q[4]),
    .scan_en       (scan_en),
    .scan_in       (scan_chain[4]),
    .scan_out      (scan_chain[5])
  );

  sts_tile u_tile_5 (
    .clk           (clk),
    .rst_n         (tile_rst_n[5]),
    .tile_index    (3'd5),
    .west_valid    (stream_valid[5]),
    .west_first    (stream_first[5]),
    .west_i        (stream_i[5]),
    .west_q        (stream_q[5]),
    .west_pol_sign (stream_pol_sign[5]),
    .west_pol_live (stream_pol_live[5]),
    .east_valid    (stream_valid[6]),
    .east_first    (stream_first[6]),
    .east_i        (stream_i[6]),
    .east_q        (stream_q[6]),
    .east_pol_sign (stream_pol_sign[6]),
    .east_pol_live (stream_pol_live[6]),
    .svc_op        (svc_op[5]),
    .svc_tap       (svc_tap[5]),
    .svc_amp_i     (svc_amp_i[5]),
    .svc_amp_q     (svc_amp_q[5]),
    .acf_valid     (acf_valid[5]),
    .acf_lag       (acf_lag[5]),
    .acf_value     (acf_value[5]),
    .srch_valid    (srch_valid[5]),
    .srch_mag      (srch_mag[5]),
    .srch_tap      (srch_tap[5]),
    .rd_valid      (rd_valid[5]),
    .rd_i          (rd_i[5]),
    .rd_q          (rd_q[5]),
    .scan_en       (scan_en),
    .scan_in       (scan_chain[5]),
    .scan_out      (scan_chain[6])
  );

  sts_tile u_tile_6 (
    .clk           (clk),
    .rst_n         (tile_rst_n[6]),
    .tile_index    (3'd6),
    .west_valid    (stream_valid[6]),
    .west_first    (stream_first[6]),
    .west_i        (stream_i[6]),
    .west_q        (stream_q[6]),
    .west_pol_sign (stream_pol_sign[6]),
    .west_pol_live (stream_pol_live[6]),
    .east_valid    (stream_valid[7]),
    .east_first    (stream_first[7]),
    .east_i        (stream_i[7]),
    .east_q        (stream_q[7]),
    .east_pol_sign (stream_pol_sign[7]),
    .east_pol_live (stream_pol_live[7]),
    .svc_op        (svc_op[6]),
    .svc_tap       (svc_tap[6]),
    .svc_amp_i     (svc_amp_i[6]),
    .svc_amp_q     (svc_amp_q[6]),
    .acf_valid     (acf_valid[6]),
    .acf_lag       (acf_lag[6]),
    .acf_value     (acf_value[6]),
    .srch_valid    (srch_valid[6]),
    .srch_mag      (srch_mag[6]),
    .srch_tap      (srch_tap[6]),
    .rd_valid      (rd_valid[6]),
    .rd_i          (rd_i[6]),
    .rd_q          (rd_q[6]),
    .scan_en       (scan_en),
    .scan_in       (scan_chain[6]),
    .scan_out      (scan_chain[7])
  );

  sts_tile u_tile_7 (
    .clk           (clk),
    .rst_n         (tile_rst_n[7]),
    .tile_index    (3'd7),
    .west_valid    (stream_valid[7]),
    .west_first    (stream_first[7]),
    .west_i        (stream_i[7]),
    .west_q        (stream_q[7]),
    .west_pol_sign (stream_pol_sign[7]),
    .west_pol_live (stream_pol_live[7]),
    .east_valid    (stream_valid[8]),
    .east_first    (stream_first[8]),
    .east_i        (stream_i[8]),
    .east_q        (stream_q[8]),
    .east_pol_sign (stream_pol_sign[8]),
    .east_pol_live (stream_pol_live[8]),
    .svc_op        (svc_op[7]),
    .svc_tap       (svc_tap[7]),
    .svc_amp_i     (svc_amp_i[7]),
    .svc_amp_q     (svc_amp_q[7]),
    .acf_valid     (acf_valid[7]),
    .acf_lag       (acf_lag[7]),
    .acf_value     (acf_value[7]),
    .srch_valid    (srch_valid[7]),
    .srch_mag      (srch_mag[7]),
    .srch_tap      (srch_tap[7]),
    .rd_valid      (rd_valid[7]),
    .rd_i          (rd_i[7]),
    .rd_q          (rd_q[7]),
    .scan_en       (scan_en),
    .scan_in       (scan_chain[7]),
    .scan_out      (scan_chain[8])
  );

endmodule
