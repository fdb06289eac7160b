// Tile correction lane

module tile_correct #(
  parameter int TILE_TAPS = 32,
  parameter int LANES = 4,
  parameter int ADDRESS_WIDTH = 5,
  parameter int ACF_WIDTH = 14,
  parameter int AMPLITUDE_WIDTH = 15,
  parameter int ACCUMULATOR_WIDTH = 20
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic [2:0]                     tile_position,

  input  logic                           acf_valid,
  input  logic [4:0]                     acf_lag,
  input  logic [ACF_WIDTH-1:0]           acf_value,

  input  logic                           start,
  input  logic [7:0]                     command_tap,
  input  logic [AMPLITUDE_WIDTH-1:0]     command_amp_i,
  input  logic [AMPLITUDE_WIDTH-1:0]     command_amp_q,

  output logic                           read_request,
  output logic [ADDRESS_WIDTH-1:0]       read_address,
  input  logic [2*ACCUMULATOR_WIDTH-1:0] read_data,

  output logic [LANES-1:0]               pending,
  output logic [2:0]                     residue,

  output logic                           write_valid,
  output logic [ADDRESS_WIDTH-1:0]       write_address,
  output logic [2*ACCUMULATOR_WIDTH-1:0] write_data
);

  // The table is held by position x = d/8 - j rather than by lag, so a
  // command indexes it with its own tap bits and no subtraction.
  // Entry u holds R[|LANES * tile_index + LANES - 1 - u|].
  localparam int TABLE_SIZE = TILE_TAPS + LANES - 1;
  localparam int INDEX_WIDTH = $clog2(TABLE_SIZE);
  localparam int POSITION_WIDTH = 8;
  localparam int LANE_WIDTH = ADDRESS_WIDTH - 3;
  localparam int DIGITS = ACF_WIDTH / 2;
  localparam int MULTIPLE_WIDTH = AMPLITUDE_WIDTH + 1;
  localparam int PRODUCT_WIDTH = AMPLITUDE_WIDTH + ACF_WIDTH + 1;

  logic                             load_valid;
  logic [4:0]                       load_lag;
  logic [ACF_WIDTH-1:0]             load_value;
  logic [POSITION_WIDTH-1:0]        center;
  logic [POSITION_WIDTH-1:0]        position_low;
  logic [POSITION_WIDTH-1:0]        position_high;
  logic [ACF_WIDTH-1:0]             table_entry [TABLE_SIZE];

  logic                             issuing;
  logic                             step_active;
  logic [INDEX_WIDTH-1:0]           table_index;
  logic [INDEX_WIDTH-1:0]           index_hold;
  logic [LANE_WIDTH-1:0]            lane_index;
  logic [LANE_WIDTH-1:0]            lane_hold;
  logic [2:0]                       residue_hold;
  logic [AMPLITUDE_WIDTH-1:0]       amp_i;
  logic [AMPLITUDE_WIDTH-1:0]       amp_q;

  logic [ACF_WIDTH-1:0]             acf_selected;
  logic                             valid_a;
  logic [ADDRESS_WIDTH-1:0]         address_a;
  logic [DIGITS-1:0]                digit_one;
  logic [DIGITS-1:0]                digit_two;
  logic [DIGITS-1:0]                digit_negative;

  logic                             valid_b;
  logic [ADDRESS_WIDTH-1:0]         address_b;
  logic [PRODUCT_WIDTH-1:0]      product_i;
  logic [PRODUCT_WIDTH-1:0]      product_q;

  logic [ACCUMULATOR_WIDTH-1:0]     corrected_i;
  logic [ACCUMULATOR_WIDTH-1:0]     corrected_q;

  // Register the table load at the edge
  always_ff @(posedge clk) begin
    load_valid <= acf_valid;
    load_lag <= acf_lag;
    load_value <= acf_value;
    center <= POSITION_WIDTH'(LANES) * POSITION_WIDTH'(tile_position) + POSITION_WIDTH'(LANES - 1);
  end

  // Write each lag at both positions that use it
  // A position outside the table matches no entry and is dropped.
  assign position_low = center - POSITION_WIDTH'(load_lag);
  assign position_high = center + POSITION_WIDTH'(load_lag);

  for (genvar u = 0; u < TABLE_SIZE; u++) begin : g_table
    logic enable;
    logic entry_clk;
    logic [ACF_WIDTH-1:0] value;

    assign enable = load_valid && (position_low == POSITION_WIDTH'(u) || position_high == POSITION_WIDTH'(u));

    clock_gate u_gate (
      .clk        (clk),
      .enable     (enable),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= load_value;
    end

    assign table_entry[u] = value;
  end

  // Step through the taps of this tile
  // The first step runs straight from the command register, and the last
  // lane's entry goes first so that the table index only counts up.
  assign step_active = start || issuing;
  assign table_index = issuing ? index_hold : INDEX_WIDTH'(command_tap[7:3]);
  assign lane_index = issuing ? lane_hold : LANE_WIDTH'(LANES - 1);
  assign read_request = step_active;
  assign read_address = {lane_index, issuing ? residue_hold : command_tap[2:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issuing <= 1'b0;
    end else if (start) begin
      issuing <= LANES > 1;
    end else if (issuing && lane_hold == '0) begin
      issuing <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (step_active) begin
      index_hold <= table_index + 1'b1;
      lane_hold <= lane_index - 1'b1;
    end
    if (start) begin
      residue_hold <= command_tap[2:0];
      amp_i <= command_amp_i;
      amp_q <= command_amp_q;
    end
  end

  assign residue = residue_hold;

  // Look up the autocorrelation and Booth-encode it
  // The digits encode -R, so the product stage forms -a * R and the entry
  // only needs an addition.
  assign acf_selected = table_entry[table_index];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_a <= 1'b0;
    end else begin
      valid_a <= step_active;
    end
  end

  always_ff @(posedge clk) begin
    address_a <= read_address;
    for (int k = 0; k < DIGITS; k++) begin
      logic [2:0] bits;
      bits = {acf_selected[2*k+1], acf_selected[2*k], (k == 0) ? 1'b0 : acf_selected[2*k-1]};
      digit_one[k] <= bits[1] ^ bits[0];
      digit_two[k] <= bits[2] ? (bits[1:0] == 2'b00) : (bits[1:0] == 2'b11);
      digit_negative[k] <= !bits[2];
    end
  end

  // Multiply by the amplitude
  // Each partial product carries its sign as an inverted top bit, and one
  // constant removes the offsets, so no sign bit fans out over the word.
  function automatic logic [PRODUCT_WIDTH-1:0] partial_product(
    input logic [AMPLITUDE_WIDTH-1:0] amplitude,
    input logic                       one,
    input logic                       two,
    input logic                       negative,
    input int                         position
  );
    logic [MULTIPLE_WIDTH-1:0] multiple;
    if (one) begin
      multiple = {amplitude[AMPLITUDE_WIDTH-1], amplitude};
    end else if (two) begin
      multiple = {amplitude, 1'b0};
    end else begin
      multiple = '0;
    end
    multiple = multiple ^ {MULTIPLE_WIDTH{negative}};
    multiple[MULTIPLE_WIDTH-1] = !multiple[MULTIPLE_WIDTH-1];
    partial_product = PRODUCT_WIDTH'(multiple) << (2 * position);
  endfunction

  function automatic logic [PRODUCT_WIDTH-1:0] sign_offset();
    logic [PRODUCT_WIDTH-1:0] offset;
    offset = '0;
    for (int k = 0; k < DIGITS; k++) begin
      offset = offset - (PRODUCT_WIDTH'(1) << (MULTIPLE_WIDTH - 1 + 2 * k));
    end
    sign_offset = offset;
  endfunction

  function automatic logic [2*PRODUCT_WIDTH-1:0] compress(
    input logic [PRODUCT_WIDTH-1:0] x,
    input logic [PRODUCT_WIDTH-1:0] y,
    input logic [PRODUCT_WIDTH-1:0] z
  );
    logic [PRODUCT_WIDTH-1:0] sum;
    logic [PRODUCT_WIDTH-1:0] carry;
    sum = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
    compress = {sum, carry};
  endfunction

  function automatic logic [PRODUCT_WIDTH-1:0] multiply(
    input logic [AMPLITUDE_WIDTH-1:0] amplitude,
    input logic [DIGITS-1:0]          one,
    input logic [DIGITS-1:0]          two,
    input logic [DIGITS-1:0]          negative
  );
    logic [PRODUCT_WIDTH-1:0] operand [DIGITS+1];
    logic [PRODUCT_WIDTH-1:0] increment;
    logic [PRODUCT_WIDTH-1:0] first [4];
    logic [PRODUCT_WIDTH-1:0] second [4];
    logic [PRODUCT_WIDTH-1:0] third [2];
    logic [PRODUCT_WIDTH-1:0] fourth [2];
    increment = sign_offset();
    for (int k = 0; k < DIGITS; k++) begin
      operand[k] = partial_product(amplitude, one[k], two[k], negative[k], k);
      increment[2*k] = negative[k];
    end
    operand[DIGITS] = increment;
    {first[0], first[1]} = compress(operand[0], operand[1], operand[2]);
    {first[2], first[3]} = compress(operand[3], operand[4], operand[5]);
    {second[0], second[1]} = compress(first[0], first[1], first[2]);
    {second[2], second[3]} = compress(first[3], operand[6], operand[7]);
    {third[0], third[1]} = compress(second[0], second[1], second[2]);
    {fourth[0], fourth[1]} = compress(third[0], third[1], second[3]);
    multiply = fourth[0] + fourth[1];
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_b <= 1'b0;
    end else begin
      valid_b <= valid_a;
    end
  end

  always_ff @(posedge clk) begin
    address_b <= address_a;
    product_i <= multiply(amp_i, digit_one, digit_two, digit_negative);
    product_q <= multiply(amp_q, digit_one, digit_two, digit_negative);
  end

  // Add to the entry with saturation
  // Only the low bits take a carry chain. The upper product bits can move
  // by at most one, so overflow follows from the low carry and from
  // whether those bits read -2, -1, 0 or 1, which is found alongside.
  function automatic logic [ACCUMULATOR_WIDTH-1:0] add_saturated(
    input logic [ACCUMULATOR_WIDTH-1:0] accumulator,
    input logic [PRODUCT_WIDTH-1:0]     product
  );
    localparam int LOW_WIDTH = ACCUMULATOR_WIDTH - 1;
    localparam int HIGH_WIDTH = PRODUCT_WIDTH - LOW_WIDTH;
    logic [LOW_WIDTH:0]    low_sum;
    logic [HIGH_WIDTH-1:0] high;
    logic                  carry;
    logic                  borrow;
    logic                  in_range;
    high = product[PRODUCT_WIDTH-1:LOW_WIDTH];
    low_sum = {1'b0, accumulator[LOW_WIDTH-1:0]} + {1'b0, product[LOW_WIDTH-1:0]};
    carry = low_sum[LOW_WIDTH];
    borrow = accumulator[ACCUMULATOR_WIDTH-1];
    if (carry == borrow) begin
      in_range = high == '0 || high == '1;
    end else if (carry) begin
      in_range = high == '1 || high == HIGH_WIDTH'(-2);
    end else begin
      in_range = high == '0 || high == HIGH_WIDTH'(1);
    end
    if (in_range) begin
      add_saturated = {accumulator[ACCUMULATOR_WIDTH-1] ^ product[LOW_WIDTH] ^ carry, low_sum[LOW_WIDTH-1:0]};
    end else begin
      add_saturated = {high[HIGH_WIDTH-1], {(ACCUMULATOR_WIDTH - 1){~high[HIGH_WIDTH-1]}}};
    end
  endfunction

  assign corrected_i = add_saturated(read_data[2*ACCUMULATOR_WIDTH-1:ACCUMULATOR_WIDTH], product_i);
  assign corrected_q = add_saturated(read_data[ACCUMULATOR_WIDTH-1:0], product_q);

  // Write back
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= valid_b;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= address_b;
    write_data <= {corrected_i, corrected_q};
  end

  // Track the writes still to come
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else if (start) begin
      pending <= '1;
    end else if (write_valid) begin
      pending[write_address[ADDRESS_WIDTH-1:3]] <= 1'b0;
    end
  end

endmodule
