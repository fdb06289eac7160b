// Segment control

module segment_control (
  input  logic        clk,
  input  logic        rst_n,

  // Configuration, latched at each segment's start
  input  logic [4:0]  config_passes,
  input  logic [20:0] config_threshold,
  input  logic [15:0] config_gain_i,
  input  logic [15:0] config_gain_q,

  // Input stage
  input  logic        segment_begin,
  input  logic        segment_start,
  input  logic [1:0]  start_slot,
  input  logic [1:0]  start_seg,
  input  logic        segment_drop,
  output logic [1:0]  free_slot,
  output logic        core_ready,

  // Feeder
  output logic        head_valid,
  output logic [1:0]  head_slot,
  output logic        segment_may_start,
  input  logic        segment_begun,
  input  logic        segment_replayed,

  // Template store
  input  logic        template_valid,
  input  logic        template_loading,
  input  logic        template_ready,
  output logic        cancel_due,
  output logic        cancel_active,

  // Autocorrelation table
  input  logic        held_valid,
  input  logic [1:0]  held_owner,
  output logic        load_start,
  input  logic        load_done,

  // Pass control
  output logic        pass_start,
  output logic [4:0]  head_passes,
  output logic [20:0] head_threshold,
  output logic [15:0] head_gain_i,
  output logic [15:0] head_gain_q,
  input  logic        pass_done,

  // Result stream
  input  logic        stream_idle,
  input  logic        tiles_read,
  output logic        readout_start,
  output logic [7:0]  head_sequence,
  output logic [1:0]  head_seg,

  // Tile commands
  input  logic        search_issue,
  input  logic        correct_issue,
  input  logic [7:0]  correct_tap,
  input  logic        read_issue,
  input  logic [2:0]  read_tile,
  input  logic [4:0]  read_entry,
  input  logic [7:0]  srch_valid,
  output logic [2:0]  command_op,
  output logic [7:0]  command_select,
  output logic [7:0]  command_tap
);

  import sts_pkg::*;

  // Samples need 2 cycles a tile and 6 more for the last lane write
  localparam int DRAIN_CYCLES = 24;
  // Readout waits for the last correction to be written
  localparam int SETTLE_CYCLES = 12;
  // Quiet cycles between the last command and a segment's first sample
  localparam int QUIET_CYCLES = 8;

  typedef enum logic [3:0] {
    CLEAR_WAIT,
    IDLE,
    DRAIN,
    TEMPLATE,
    TABLE,
    PASSES,
    SETTLE,
    READOUT_WAIT,
    READOUT,
    FLUSH
  } state_t;

  state_t          state;
  logic [4:0]      timer;
  logic [7:0]      clear_done;
  logic            tiles_clean;
  logic            replay_begun;
  logic [3:0]      quiet;
  logic [7:0]      sequence_count;

  // Descriptors
  logic [1:0]      head;
  logic [1:0]      count;
  logic [2:0][4:0]  slot_passes;
  logic [2:0][20:0] slot_threshold;
  logic [2:0][15:0] slot_gain_i;
  logic [2:0][15:0] slot_gain_q;
  logic [2:0][7:0]  slot_sequence;
  logic [2:0][1:0]  slot_seg;

  logic [2:0]      tail_index;
  logic            pop;
  logic            head_drop;
  logic            timer_done;
  logic            clear_issue;
  logic [2:0]      op_next;

  // Number the segments from the core reset, dropped ones included
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_count <= 8'd0;
    end else if (segment_begin) begin
      sequence_count <= sequence_count + 8'd1;
    end
  end

  // Latch the configuration into the new segment's descriptor
  always_ff @(posedge clk) begin
    if (segment_start) begin
      slot_passes[start_slot] <= config_passes > 5'd16 ? 5'd16 : config_passes;
      slot_threshold[start_slot] <= config_threshold;
      slot_gain_i[start_slot] <= config_gain_i;
      slot_gain_q[start_slot] <= config_gain_q;
      slot_sequence[start_slot] <= sequence_count;
      slot_seg[start_slot] <= start_seg;
    end
  end

  // Keep the descriptors in order. A drop always removes the newest.
  assign pop = (state == READOUT) & tiles_read;
  assign head_drop = segment_drop & (count == 2'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 2'd0;
      count <= 2'd0;
    end else begin
      count <= count + 2'(segment_start) - 2'(segment_drop) - 2'(pop);
      if (pop)
        head <= head == 2'd2 ? 2'd0 : head + 2'd1;
    end
  end

  assign tail_index = 3'(head) + 3'(count);

  always_comb begin
    case (tail_index)
      3'd0, 3'd3: free_slot = 2'd0;
      3'd1, 3'd4: free_slot = 2'd1;
      default: free_slot = 2'd2;
    endcase
  end

  assign head_valid = count != 2'd0;
  assign head_slot = head;
  assign head_passes = slot_passes[head];
  assign head_threshold = slot_threshold[head];
  assign head_gain_i = slot_gain_i[head];
  assign head_gain_q = slot_gain_q[head];
  assign head_sequence = slot_sequence[head];
  assign head_seg = slot_seg[head];

  // Step the head segment from replay to readout
  assign timer_done = timer == 5'd0;
  assign clear_issue = (state == FLUSH) & timer_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= CLEAR_WAIT;
      timer <= 5'd0;
      core_ready <= 1'b0;
      tiles_clean <= 1'b0;
      replay_begun <= 1'b0;
      clear_done <= 8'd0;
    end else begin
      if (!timer_done)
        timer <= timer - 5'd1;

      if (segment_begun)
        replay_begun <= 1'b1;
      else if (pop || head_drop)
        replay_begun <= 1'b0;

      case (state)
        CLEAR_WAIT: begin
          clear_done <= clear_done | srch_valid;
          if (&clear_done) begin
            core_ready <= 1'b1;
            tiles_clean <= 1'b1;
            state <= IDLE;
          end
        end
        IDLE: begin
          if (head_drop && replay_begun) begin
            tiles_clean <= 1'b0;
            timer <= 5'(DRAIN_CYCLES);
            state <= FLUSH;
          end else if (segment_replayed) begin
            timer <= 5'(DRAIN_CYCLES);
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (timer_done)
            state <= TEMPLATE;
        end
        TEMPLATE: begin
          if (template_valid && !template_loading && !template_ready && held_valid && held_owner == head)
            state <= TABLE;
        end
        TABLE, PASSES: begin
          if (pass_done) begin
            timer <= 5'(SETTLE_CYCLES);
            state <= SETTLE;
          end else if (load_done) begin
            state <= PASSES;
          end
        end
        SETTLE: begin
          if (timer_done)
            state <= READOUT_WAIT;
        end
        READOUT_WAIT: begin
          if (stream_idle)
            state <= READOUT;
        end
        READOUT: begin
          if (tiles_read)
            state <= IDLE;
        end
        FLUSH: begin
          if (timer_done) begin
            clear_done <= 8'd0;
            state <= CLEAR_WAIT;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign load_start = (state == TEMPLATE) & template_valid & !template_loading & !template_ready
                    & held_valid & (held_owner == head);
  assign pass_start = (state == TABLE) & load_done;
  assign readout_start = (state == READOUT_WAIT) & stream_idle;
  assign cancel_due = state == TEMPLATE;
  assign cancel_active = (state == TABLE) | (state == PASSES) | (state == SETTLE);
  assign segment_may_start = (state == IDLE) & tiles_clean & !replay_begun & (quiet >= 4'(QUIET_CYCLES));

  // Send one command to the stations each cycle
  always_comb begin
    if (clear_issue)
      op_next = SVC_CLEAR;
    else if (search_issue)
      op_next = SVC_SEARCH;
    else if (correct_issue)
      op_next = SVC_CORRECT;
    else if (read_issue)
      op_next = SVC_READ;
    else
      op_next = SVC_IDLE;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_op <= SVC_IDLE;
      quiet <= 4'd0;
    end else begin
      command_op <= op_next;
      if (op_next != SVC_IDLE)
        quiet <= 4'd0;
      else if (quiet != 4'hf)
        quiet <= quiet + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    command_select <= read_issue ? 8'(1 << read_tile) : 8'hff;
    command_tap <= correct_issue ? correct_tap : {3'd0, read_entry};
  end

endmodule
