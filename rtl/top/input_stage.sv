// Input stage

module input_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_ready,

  // Sample port
  input  logic        smp_valid,
  input  logic        smp_start,
  input  logic [1:0]  smp_seg,
  input  logic [7:0]  smp_i,
  input  logic [7:0]  smp_q,

  // Polarity port
  input  logic        pol_valid,
  output logic        pol_ready,
  input  logic        pol_sign,
  input  logic        pol_first,
  input  logic [1:0]  pol_seg,

  // Segment events
  input  logic [2:0]  config_blocks_m1,
  input  logic [1:0]  free_slot,
  output logic        segment_begin,
  output logic        segment_start,
  output logic [1:0]  start_slot,
  output logic [1:0]  start_seg,
  output logic        segment_drop,
  output logic [1:0]  drop_slot,
  output logic        drop_event,

  // Polarities to the autocorrelator
  input  logic        acf_waiting,
  output logic        polarity_valid,
  output logic        polarity_sign,
  output logic        polarity_first,
  output logic        polarity_last,
  output logic [1:0]  polarity_owner,

  // Replay side to the feeder
  output logic        replay_ready,
  output logic        replay_first_block,
  output logic        replay_last_block,
  output logic [1:0]  replay_owner,
  output logic        replay_stop,
  input  logic        replay_done,
  input  logic        read_enable,
  input  logic [9:0]  read_word,
  output logic [63:0] read_data,
  input  logic        replay_shift,
  output logic        replay_polarity
);

  localparam int POLARITIES = 512;

  // Sample port registers
  logic            port_valid;
  logic            port_start;
  logic [1:0]      port_seg;
  logic [15:0]     port_sample;

  // Side state
  logic [1:0]      side_busy;
  logic [1:0]      side_full;
  logic [1:0]      side_polarities_done;
  logic [1:0]      side_last;
  logic [1:0][1:0] side_owner;
  logic [1:0][7:0] side_tag;
  logic [1:0][2:0] side_block;
  logic            fill_pointer;
  logic            replay_pointer;
  logic            polarity_pointer;

  // Segment being filled
  logic            filling;
  logic            fill_side;
  logic [1:0]      fill_slot;
  logic [2:0]      fill_blocks_m1;
  logic [7:0]      fill_tag;
  logic [14:0]     sample_count;
  logic [2:0][15:0] packed_samples;

  // Buffer SRAM ports
  logic [7:0]       write_select;
  logic [7:0]       write_address;
  logic [63:0]      write_data;
  logic [7:0]       read_hit;
  logic [7:0]       read_select;
  logic [7:0][63:0] ram_data;
  logic [63:0]      selected_data;

  // Polarity port and store
  logic [8:0]       polarity_count;
  logic             port_take;
  logic             port_sign;
  logic             port_first;
  logic [1:0]       port_pol_seg;
  logic [1:0][POLARITIES-1:0] polarity_store;
  logic             polarity_side;
  logic             polarity_block_done;

  // Polarity groups, one for each started segment in start order
  logic [7:0]       start_tag;
  logic [7:0]       group_tag;
  logic [7:0]       next_tag;
  logic             synced;
  logic [1:0]       sync_seg;
  logic [1:0]       expected_seg;

  logic            sample_take;
  logic            start_take;
  logic            data_take;
  logic            block_boundary;
  logic            overflow;
  logic            early_drop;
  logic            drop_fill;
  logic [1:0]      freed;
  logic            pointer_after_drop;
  logic            polarity_waiting;
  logic            replay_restart;
  logic            polarity_restart;
  logic            start_ok;
  logic            allocate;
  logic            immediate_drop;
  logic            take_block;
  logic            new_side;
  logic            claim;
  logic            store_sample;
  logic [11:0]     sample_index;
  logic            sample_side;
  logic            block_end;
  logic            segment_end;
  logic [2:0]      claim_block;
  logic [1:0]      claim_slot;
  logic [7:0]      claim_tag;
  logic            claim_last;

  logic            group_live;
  logic            next_live;
  logic            group_pending;
  logic            group_stays;
  logic            first_ok;
  logic            new_group;
  logic            advance;
  logic            advance_live;
  logic            advance_side;
  logic            group_store;
  logic            polarity_store_now;
  logic            polarity_store_side;
  logic            polarity_complete;
  logic            room;
  logic            store_mode;
  logic            discard_mode;

  // Register the sample port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= smp_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_start <= smp_start;
    port_seg <= smp_seg;
    port_sample <= {smp_i, smp_q};
  end

  // Classify the sample
  assign sample_take = port_valid & core_ready;
  assign start_take = sample_take & port_start;
  assign data_take = sample_take & !port_start & filling;
  assign block_boundary = data_take & (sample_count[11:0] == 12'd0);
  assign overflow = block_boundary & side_busy[fill_pointer];
  assign early_drop = start_take & filling;
  assign drop_fill = early_drop | overflow;

  // Free every side of a dropped segment. The next block takes the first side given back.
  for (genvar side = 0; side < 2; side++) begin : g_freed
    assign freed[side] = drop_fill & side_busy[side] & (side_owner[side] == fill_slot);
  end

  // Busy sides hold blocks in claim order. The replay pointer names the oldest busy side, and the
  // polarity pointer the oldest one still waiting for polarities. With no such side, each names
  // the side that the next block takes, which is the fill pointer (the older side when both are
  // busy). A drop leaves only older segments' sides busy, so keep a pointer only on a side of
  // that kind, and otherwise restart it at the side that the next block takes. The polarity
  // pointer also restarts from a busy side whose polarities are done, because it lands there
  // only after both sides have all their polarities.
  assign pointer_after_drop = fill_pointer ^ freed[0] ^ freed[1];
  assign polarity_waiting = side_busy[polarity_pointer] & !side_polarities_done[polarity_pointer];

  assign replay_restart = drop_fill & (freed[replay_pointer] | !side_busy[replay_pointer]);
  assign polarity_restart = drop_fill & !(polarity_waiting & !freed[polarity_pointer]);

  // An early start always finds the side that its dropped segment gave back
  assign start_ok = early_drop | !side_busy[fill_pointer];
  assign allocate = start_take & start_ok;
  assign immediate_drop = start_take & !start_ok;
  assign take_block = block_boundary & !side_busy[fill_pointer];
  assign new_side = early_drop ? pointer_after_drop : fill_pointer;
  assign claim = allocate | take_block;

  assign claim_block = allocate ? 3'd0 : sample_count[14:12];
  assign claim_slot = allocate ? start_slot : fill_slot;
  assign claim_tag = allocate ? start_tag : fill_tag;
  assign claim_last = allocate ? (config_blocks_m1 == 3'd0) : (sample_count[14:12] == fill_blocks_m1);

  // Store the sample
  assign store_sample = allocate | (data_take & !overflow);
  assign sample_index = allocate ? 12'd0 : sample_count[11:0];
  assign sample_side = claim ? new_side : fill_side;
  assign block_end = store_sample & (sample_index[11:0] == 12'hfff);
  assign segment_end = data_take & (sample_count == {fill_blocks_m1, 12'hfff});

  // Report segment events
  assign segment_begin = start_take;
  assign segment_start = allocate;
  assign start_slot = early_drop ? fill_slot : free_slot;
  assign start_seg = port_seg;
  assign segment_drop = drop_fill;
  assign drop_slot = fill_slot;
  assign drop_event = drop_fill | immediate_drop;

  // Track the segment being filled
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filling <= 1'b0;
    end else if (allocate) begin
      filling <= 1'b1;
    end else if (immediate_drop || overflow || segment_end) begin
      filling <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      fill_slot <= start_slot;
      fill_blocks_m1 <= config_blocks_m1;
      fill_tag <= start_tag;
      sample_count <= 15'd1;
    end else if (store_sample) begin
      sample_count <= sample_count + 15'd1;
    end
    if (claim) begin
      fill_side <= new_side;
    end
  end

  // Pack four samples into a word and write it
  always_ff @(posedge clk) begin
    if (store_sample && sample_index[1:0] != 2'd3) begin
      packed_samples[sample_index[1:0]] <= port_sample;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= 8'd0;
    end else begin
      write_select <= 8'd0;
      if (store_sample && sample_index[1:0] == 2'd3)
        write_select[{sample_side, sample_index[11:10]}] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (store_sample && sample_index[1:0] == 2'd3) begin
      write_address <= sample_index[9:2];
      write_data <= {port_sample, packed_samples[2], packed_samples[1], packed_samples[0]};
    end
  end

  // Update the side state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      side_busy <= 2'b00;
      side_full <= 2'b00;
      side_polarities_done <= 2'b00;
    end else begin
      for (int side = 0; side < 2; side++) begin
        if (freed[side] || (replay_done && replay_pointer == 1'(side))) begin
          side_busy[side] <= 1'b0;
          side_full[side] <= 1'b0;
          side_polarities_done[side] <= 1'b0;
        end else begin
          if (block_end && sample_side == 1'(side))
            side_full[side] <= 1'b1;
          if (polarity_valid && polarity_block_done && polarity_side == 1'(side))
            side_polarities_done[side] <= 1'b1;
        end
        if (claim && new_side == 1'(side)) begin
          side_busy[side] <= 1'b1;
          side_full[side] <= 1'b0;
          side_polarities_done[side] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int side = 0; side < 2; side++) begin
      if (claim && new_side == 1'(side)) begin
        side_owner[side] <= claim_slot;
        side_tag[side] <= claim_tag;
        side_block[side] <= claim_block;
        side_last[side] <= claim_last;
      end
    end
  end

  // Move the fill, replay and polarity pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_pointer <= 1'b0;
      replay_pointer <= 1'b0;
      polarity_pointer <= 1'b0;
      polarity_count <= 9'd0;
    end else begin
      if (claim)
        fill_pointer <= !new_side;
      else if (drop_fill)
        fill_pointer <= pointer_after_drop;

      if (replay_restart)
        replay_pointer <= pointer_after_drop;
      else if (replay_done)
        replay_pointer <= !replay_pointer;

      if (advance_live) begin
        polarity_pointer <= advance_side;
        polarity_count <= 9'd1;
      end else if (polarity_restart) begin
        polarity_pointer <= pointer_after_drop;
        polarity_count <= 9'd0;
      end else if (polarity_complete) begin
        polarity_pointer <= !polarity_pointer;
        polarity_count <= 9'd0;
      end else if (group_store) begin
        polarity_count <= polarity_count + 9'd1;
      end
    end
  end

  // Drive the buffer SRAMs. A side is never written and replayed at once.
  for (genvar ram = 0; ram < 8; ram++) begin : g_ram
    logic       ram_enable;
    logic [7:0] ram_address;

    assign read_hit[ram] = read_enable & (replay_pointer == ram[2]) & (read_word[9:8] == ram[1:0]);
    assign ram_enable = write_select[ram] | read_hit[ram];
    assign ram_address = write_select[ram] ? write_address : read_word[7:0];

    buffer_ram u_buffer_ram (
      .clk        (clk),
      .enable     (ram_enable),
      .write      (write_select[ram]),
      .address    (ram_address),
      .write_data (write_data),
      .read_data  (ram_data[ram])
    );
  end

  // Capture read data only in the cycle after a read, because the SRAM output is unknown otherwise
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_select <= 8'd0;
    end else begin
      read_select <= read_hit;
    end
  end

  always_comb begin
    selected_data = 64'd0;
    for (int ram = 0; ram < 8; ram++) begin
      selected_data = selected_data | ({64{read_select[ram]}} & ram_data[ram]);
    end
  end

  always_ff @(posedge clk) begin
    if (|read_select) begin
      read_data <= selected_data;
    end
  end

  // Show the side to replay next
  assign replay_ready = side_busy[replay_pointer] & side_full[replay_pointer] & side_polarities_done[replay_pointer];
  assign replay_first_block = side_block[replay_pointer] == 3'd0;
  assign replay_last_block = side_last[replay_pointer];
  assign replay_owner = side_owner[replay_pointer];
  assign replay_stop = freed[replay_pointer];

  // Register the polarity port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_take <= 1'b0;
    end else begin
      port_take <= pol_valid & pol_ready;
    end
  end

  always_ff @(posedge clk) begin
    port_sign <= pol_sign;
    port_first <= pol_first;
    port_pol_seg <= pol_seg;
  end

  // Number the segments in start order, dropped ones too. Each has one polarity group that begins
  // with pol_first, so the group after the current one belongs to the oldest segment whose group
  // has not begun. After a core reset the first group is found by its number instead.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_tag <= 8'd0;
      group_tag <= 8'hff;
      synced <= 1'b0;
    end else begin
      if (start_take)
        start_tag <= start_tag + 8'd1;
      if (advance) begin
        group_tag <= next_tag;
        synced <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_take && start_tag == 8'd0)
      sync_seg <= port_seg;
  end

  assign next_tag = group_tag + 8'd1;
  assign expected_seg = (start_tag == 8'd0) ? port_seg : sync_seg;
  assign group_pending = start_tag != next_tag;

  // Classify the current and the next group by the side that waits for polarities
  assign group_live = synced & polarity_waiting & (side_tag[polarity_pointer] == group_tag);
  assign next_live = polarity_waiting & (side_tag[polarity_pointer] == next_tag);

  // Decide on a take after this edge's sample, so that a drop on the same edge discards it and a
  // segment started on the same edge can take its first polarity
  assign group_stays = group_live & !freed[polarity_pointer];
  assign group_store = port_take & group_stays;
  assign first_ok = port_first & (synced | (port_pol_seg == expected_seg));
  assign new_group = !group_pending;
  assign advance = port_take & !group_stays & first_ok & (group_pending | start_take);
  assign advance_live = advance & (new_group ? allocate : (next_live & !freed[polarity_pointer]));
  assign advance_side = new_group ? new_side : polarity_pointer;

  assign polarity_store_now = group_store | advance_live;
  assign polarity_store_side = group_store ? polarity_pointer : advance_side;
  assign polarity_complete = group_store & (polarity_count == 9'(POLARITIES - 1));

  // Count a take in flight and one on the coming edge as stored, so that pol_ready falls
  // before the block is complete. Keep it low after a drop and while a finished table waits.
  assign room = (polarity_count < 9'(POLARITIES - 2))
              | ((polarity_count == 9'(POLARITIES - 2)) & !(port_take & pol_ready))
              | ((polarity_count == 9'(POLARITIES - 1)) & !port_take & !pol_ready);

  // Polarities of a dropped segment are taken whatever the sides and the table do, once a later
  // segment has started. While the current and the next group are both dropped segments', a
  // polarity in the next cycle either goes on the current group or begins the next one, and both
  // are discarded, so they are taken one per cycle. Only a first polarity moves on the group, so
  // after each one taken the port waits until it has been decided, since the group after it may
  // be one that must not be taken yet.
  assign store_mode = group_live | next_live;
  assign discard_mode = !group_live & !next_live & group_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pol_ready <= 1'b0;
    end else begin
      pol_ready <= core_ready
                 & ((store_mode & room & !polarity_complete & !drop_fill & !acf_waiting)
                    | (discard_mode & !(port_take & port_first) & !(pol_valid & pol_ready & pol_first)));
    end
  end

  // Pass each stored polarity on a cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      polarity_valid <= 1'b0;
    end else begin
      polarity_valid <= polarity_store_now;
    end
  end

  always_ff @(posedge clk) begin
    polarity_sign <= port_sign;
    polarity_side <= polarity_store_side;
    polarity_first <= advance_live;
    polarity_last <= polarity_complete & side_last[polarity_pointer];
    polarity_block_done <= polarity_complete;
    polarity_owner <= (advance_live & new_group) ? start_slot : side_owner[polarity_pointer];
  end

  // Shift polarities into a side as they are stored, and out of it as they are replayed
  for (genvar side = 0; side < 2; side++) begin : g_store
    logic shift;

    assign shift = (polarity_valid & (polarity_side == side[0])) | (replay_shift & (replay_pointer == side[0]));

    always_ff @(posedge clk) begin
      if (shift)
        polarity_store[side] <= {polarity_sign, polarity_store[side][POLARITIES-1:1]};
    end
  end

  assign replay_polarity = replay_pointer ? polarity_store[1][0] : polarity_store[0][0];

endmodule
