// AXI4-Lite register block

module axi_regs (
  input  logic        axi_clk,
  input  logic        rst_n,

  // AXI4-Lite slave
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

  // Configuration
  output logic [4:0]  config_passes,
  output logic [2:0]  config_blocks_m1,
  output logic [20:0] config_threshold,
  output logic [15:0] config_gain_i,
  output logic [15:0] config_gain_q,

  // Core status, read directly from the clk domain
  input  logic [1:0]  status,
  input  logic [15:0] done_count,
  input  logic [15:0] drop_count,
  input  logic [7:0]  max_pass,
  output logic [1:0]  status_clear
);

  localparam logic [5:0] CONFIG = 6'h00;
  localparam logic [5:0] THRESHOLD = 6'h01;
  localparam logic [5:0] GAIN = 6'h02;
  localparam logic [5:0] IRQ_ENABLE = 6'h03;
  localparam logic [5:0] STATUS = 6'h04;
  localparam logic [5:0] COUNTS = 6'h05;
  localparam logic [5:0] MAX_PASS = 6'h06;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic        address_held;
  logic [5:0]  held_address;
  logic        data_held;
  logic [31:0] held_data;
  logic [3:0]  held_strobe;
  logic [1:0]  irq_enable;

  logic        address_take;
  logic        data_take;
  logic        write;
  logic [5:0]  write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [31:0] write_mask;
  logic        write_mapped;
  logic        address_held_next;
  logic        data_held_next;
  logic        bvalid_next;
  logic        read_take;
  logic        rvalid_next;
  logic [5:0]  read_address;
  logic [31:0] read_value;
  logic        read_mapped;

  // Take write address and data independently
  assign address_take = s_axi_awvalid & s_axi_awready;
  assign data_take = s_axi_wvalid & s_axi_wready;
  assign write = (address_held | address_take) & (data_held | data_take);

  // Use the held request, or the one on the bus
  assign write_address = address_held ? held_address : s_axi_awaddr[7:2];
  assign write_data = data_held ? held_data : s_axi_wdata;
  assign write_strobe = data_held ? held_strobe : s_axi_wstrb;
  assign write_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};
  assign write_mapped = write_address <= MAX_PASS;

  // Hold each channel's request until the other arrives
  assign address_held_next = (address_held | address_take) & !write;
  assign data_held_next = (data_held | data_take) & !write;
  assign bvalid_next = write | (s_axi_bvalid & !s_axi_bready);

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_bvalid <= 1'b0;
    end else begin
      address_held <= address_held_next;
      data_held <= data_held_next;
      s_axi_awready <= !address_held_next & !bvalid_next;
      s_axi_wready <= !data_held_next & !bvalid_next;
      s_axi_bvalid <= bvalid_next;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (address_take) begin
      held_address <= s_axi_awaddr[7:2];
    end
    if (data_take) begin
      held_data <= s_axi_wdata;
      held_strobe <= s_axi_wstrb;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      s_axi_bresp <= OKAY;
    end else if (write) begin
      s_axi_bresp <= write_mapped ? OKAY : SLVERR;
    end
  end

  // Write the configuration registers through the byte strobes
  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      config_passes <= 5'd16;
      config_blocks_m1 <= 3'd7;
      config_threshold <= 21'd0;
      config_gain_i <= 16'h4000;
      config_gain_q <= 16'h0000;
      irq_enable <= 2'b00;
    end else if (write) begin
      case (write_address)
        CONFIG: begin
          if (write_strobe[0])
            config_passes <= write_data[4:0];
          if (write_strobe[1])
            config_blocks_m1 <= write_data[10:8];
        end
        THRESHOLD: begin
          config_threshold <= (config_threshold & ~write_mask[20:0]) | (write_data[20:0] & write_mask[20:0]);
        end
        GAIN: begin
          config_gain_i <= (config_gain_i & ~write_mask[15:0]) | (write_data[15:0] & write_mask[15:0]);
          config_gain_q <= (config_gain_q & ~write_mask[31:16]) | (write_data[31:16] & write_mask[31:16]);
        end
        IRQ_ENABLE: begin
          if (write_strobe[0])
            irq_enable <= write_data[1:0];
        end
        default: begin
        end
      endcase
    end
  end

  // Send a write of 1 to STATUS to the core as a pulse of one cycle
  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      status_clear <= 2'b00;
    end else if (write && write_address == STATUS && write_strobe[0]) begin
      status_clear <= write_data[1:0];
    end else begin
      status_clear <= 2'b00;
    end
  end

  // Raise the interrupt one cycle after an enabled status bit
  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(status & irq_enable);
    end
  end

  // Select the read value
  assign read_take = s_axi_arvalid & s_axi_arready;
  assign read_address = s_axi_araddr[7:2];
  assign read_mapped = read_address <= MAX_PASS;
  assign rvalid_next = read_take | (s_axi_rvalid & !s_axi_rready);

  always_comb begin
    case (read_address)
      CONFIG: read_value = {21'd0, config_blocks_m1, 3'd0, config_passes};
      THRESHOLD: read_value = {11'd0, config_threshold};
      GAIN: read_value = {config_gain_q, config_gain_i};
      IRQ_ENABLE: read_value = {30'd0, irq_enable};
      STATUS: read_value = {30'd0, status};
      COUNTS: read_value = {drop_count, done_count};
      MAX_PASS: read_value = {24'd0, max_pass};
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      s_axi_arready <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      s_axi_arready <= !rvalid_next;
      s_axi_rvalid <= rvalid_next;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      s_axi_rresp <= OKAY;
    end else if (read_take) begin
      s_axi_rresp <= read_mapped ? OKAY : SLVERR;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (read_take) begin
      s_axi_rdata <= read_value;
    end
  end

endmodule
