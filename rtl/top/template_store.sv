// Template store

module template_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_ready,

  // Template port
  input  logic        tpl_valid,
  output logic        tpl_ready,
  input  logic        tpl_last,
  input  logic [11:0] tpl_i,
  input  logic [11:0] tpl_q,

  // Cancellation
  input  logic        cancel_due,
  input  logic        cancel_active,
  output logic        template_valid,
  output logic        template_loading,

  // Tap read for a pass
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic        tap_valid,
  output logic [11:0] tap_i,
  output logic [12:0] tap_sum,
  output logic [12:0] tap_difference
);

  logic        take;
  logic        loading_next;
  logic        complete_next;
  logic        load_full;
  logic        load_full_next;
  logic [7:0]  load_address;
  logic        write_enable;
  logic [7:0]  write_address;
  logic [23:0] write_data;
  logic        read_pending;
  logic        ram_enable;
  logic [7:0]  ram_address;
  logic [31:0] ram_data;
  logic [11:0] ram_i;
  logic [11:0] ram_q;

  // Finish a load that has begun before a cancellation holds the port. Only a load of 256 taps or
  // more makes the template complete, since a shorter one after a reset leaves taps unwritten.
  assign take = tpl_valid & tpl_ready;
  assign loading_next = take ? !tpl_last : template_loading;
  assign load_full_next = load_full | (load_address == 8'd255);
  assign complete_next = template_valid | (take & tpl_last & load_full_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tpl_ready <= 1'b0;
      template_loading <= 1'b0;
      template_valid <= 1'b0;
      load_full <= 1'b0;
      load_address <= 8'd0;
      write_enable <= 1'b0;
    end else begin
      tpl_ready <= core_ready & !cancel_active & !(cancel_due & complete_next & !loading_next);
      template_loading <= loading_next;
      template_valid <= complete_next;
      write_enable <= take;
      if (take) begin
        load_address <= tpl_last ? 8'd0 : load_address + 8'd1;
        load_full <= !tpl_last & load_full_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      write_address <= load_address;
      write_data <= {tpl_i, tpl_q};
    end
  end

  // Share the SRAM port, since loads and pass reads never meet
  assign ram_enable = write_enable | read_enable;
  assign ram_address = write_enable ? write_address : read_address;

  template_ram u_template_ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (write_enable),
    .address    (ram_address),
    .write_data ({8'd0, write_data}),
    .read_data  (ram_data)
  );

  // Register the slow SRAM output in the cycle after the read, together with the sum and
  // difference for the gain unit. A 13-bit adder still fits behind the SRAM's clock-to-output.
  assign ram_i = ram_data[23:12];
  assign ram_q = ram_data[11:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      tap_valid <= 1'b0;
    end else begin
      read_pending <= read_enable;
      tap_valid <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      tap_i <= ram_i;
      tap_sum <= 13'($signed(ram_i)) + 13'($signed(ram_q));
      tap_difference <= 13'($signed(ram_q)) - 13'($signed(ram_i));
    end
  end

endmodule
