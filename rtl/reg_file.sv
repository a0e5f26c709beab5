// ============================================================================
// reg_file.sv: APB register map, counters and indirect memory access
// ============================================================================

module reg_file (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         reg_valid,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [7:0]   reg_wdata,
  output logic         reg_ready,
  output logic [7:0]   reg_rdata,
  output logic         reg_error,

  output logic         acq_en,
  output logic         cmd_frame_end,
  output logic         cmd_mbist_start,
  output logic         cmd_fill_start,
  output logic [21:0]  coarse_threshold,
  output logic [62:0]  short_code,
  output logic [126:0] long_code,
  output logic         irq_level,

  input  logic [2:0]   phase,
  input  logic         frame_done,
  input  logic [15:0]  readout_cycles,
  input  logic         bist_busy,
  input  logic         bist_done,
  input  logic         bist_fail,
  input  logic [12:0]  bist_fail_map,
  input  logic         bist_done_pulse,
  input  logic         fill_done_pulse,
  input  logic         cnt_hist,
  input  logic         cnt_drop,
  input  logic         cnt_malformed,
  input  logic         cnt_reserved,

  output logic         mem_req,
  output logic         mem_write,
  output logic [3:0]   mem_sel,
  output logic [8:0]   mem_addr,
  output logic [63:0]  mem_wdata,
  input  logic         mem_ack,
  input  logic [63:0]  mem_rdata,
  output logic         mem_busy
);

  // --------------------------------------------------------------------------
  // Addresses
  // --------------------------------------------------------------------------

  localparam logic [7:0] ADDR_ID          = 8'h00;
  localparam logic [7:0] ADDR_CTRL        = 8'h01;
  localparam logic [7:0] ADDR_CMD         = 8'h02;
  localparam logic [7:0] ADDR_STATUS      = 8'h03;
  localparam logic [7:0] ADDR_IRQ_STATUS  = 8'h04;
  localparam logic [7:0] ADDR_IRQ_ENABLE  = 8'h05;
  localparam logic [7:0] ADDR_FRAME_COUNT = 8'h06;
  localparam logic [7:0] ADDR_THRESHOLD   = 8'h08;
  localparam logic [7:0] ADDR_FAIL_MAP    = 8'h0C;
  localparam logic [7:0] ADDR_SHORT_CODE  = 8'h10;
  localparam logic [7:0] ADDR_LONG_CODE   = 8'h18;
  localparam logic [7:0] ADDR_MEM_SEL     = 8'h30;
  localparam logic [7:0] ADDR_MEM_ADDR    = 8'h31;
  localparam logic [7:0] ADDR_MEM_CMD     = 8'h33;
  localparam logic [7:0] ADDR_MEM_DATA    = 8'h38;
  localparam logic [7:0] ADDR_HIST        = 8'h40;
  localparam logic [7:0] ADDR_DROP        = 8'h44;
  localparam logic [7:0] ADDR_MALFORMED   = 8'h48;
  localparam logic [7:0] ADDR_RESERVED    = 8'h4C;
  localparam logic [7:0] ADDR_READOUT     = 8'h50;

  localparam logic [7:0] ID_VALUE         = 8'hA5;
  localparam logic [2:0] PHASE_IDLE       = 3'd1;
  localparam logic [3:0] GATE_MAP_SEL     = 4'd12;

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  logic [2:0]   irq_status;
  logic [2:0]   irq_enable;
  logic [7:0]   frame_count;
  logic [15:0]  readout_value;
  logic [7:0]   readout_shadow;
  logic [63:0]  mem_data;
  logic         mem_pending;

  logic [23:0]  count_hist;
  logic [23:0]  count_drop;
  logic [23:0]  count_malformed;
  logic [23:0]  count_reserved;
  logic [15:0]  shadow_hist;
  logic [15:0]  shadow_drop;
  logic [15:0]  shadow_malformed;
  logic [15:0]  shadow_reserved;

  // --------------------------------------------------------------------------
  // Access decode
  // --------------------------------------------------------------------------

  logic         write_access;
  logic         read_access;
  logic         cmd_write;
  logic         clear_counters;
  logic         mem_cmd_write;
  logic         mem_cmd_valid;
  logic         mem_cmd_error;
  logic         mem_cmd_is_write;
  logic         mem_accept;
  logic [7:0]   read_value;

  logic [63:0]  short_code_full;
  logic [127:0] long_code_full;

  assign write_access   = reg_valid & reg_write;
  assign read_access    = reg_valid & ~reg_write;
  assign cmd_write      = write_access & (reg_addr == ADDR_CMD);
  assign clear_counters = cmd_write & reg_wdata[3];
  assign mem_cmd_write  = write_access & (reg_addr == ADDR_MEM_CMD);

  assign short_code_full = {1'b0, short_code};
  assign long_code_full  = {1'b0, long_code};

  // WRITE takes precedence when both command bits are set
  assign mem_cmd_is_write = reg_wdata[1];
  assign mem_cmd_valid    = reg_wdata[1] | reg_wdata[0];

  always_comb begin
    mem_cmd_error = 1'b0;
    if (phase != PHASE_IDLE) begin
      mem_cmd_error = 1'b1;
    end else if (mem_sel > GATE_MAP_SEL) begin
      mem_cmd_error = 1'b1;
    end else if (mem_cmd_is_write && (mem_sel != GATE_MAP_SEL)) begin
      mem_cmd_error = 1'b1;
    end else if ((mem_sel == GATE_MAP_SEL) && (mem_addr[8:6] != 3'd0)) begin
      mem_cmd_error = 1'b1;
    end
  end

  // The phase stays IDLE from the accepting cycle until the access completes,
  // because the gate map and the router drop an access outside IDLE.
  assign mem_accept = mem_cmd_write & ~mem_cmd_error & mem_cmd_valid;
  assign mem_busy   = mem_accept | mem_pending;

  // Read multiplexer
  always_comb begin
    read_value = 8'h00;
    case (reg_addr)
      ADDR_ID:                 read_value = ID_VALUE;
      ADDR_CTRL:               read_value = {7'd0, acq_en};
      ADDR_STATUS:             read_value = {2'd0, bist_fail, bist_done, bist_busy, phase};
      ADDR_IRQ_STATUS:         read_value = {5'd0, irq_status};
      ADDR_IRQ_ENABLE:         read_value = {5'd0, irq_enable};
      ADDR_FRAME_COUNT:        read_value = frame_count;
      ADDR_THRESHOLD:          read_value = coarse_threshold[7:0];
      ADDR_THRESHOLD + 8'd1:   read_value = coarse_threshold[15:8];
      ADDR_THRESHOLD + 8'd2:   read_value = {2'd0, coarse_threshold[21:16]};
      ADDR_FAIL_MAP:           read_value = bist_fail_map[7:0];
      ADDR_FAIL_MAP + 8'd1:    read_value = {3'd0, bist_fail_map[12:8]};
      ADDR_MEM_SEL:            read_value = {4'd0, mem_sel};
      ADDR_MEM_ADDR:           read_value = mem_addr[7:0];
      ADDR_MEM_ADDR + 8'd1:    read_value = {7'd0, mem_addr[8]};
      ADDR_HIST:               read_value = count_hist[7:0];
      ADDR_HIST + 8'd1:        read_value = shadow_hist[7:0];
      ADDR_HIST + 8'd2:        read_value = shadow_hist[15:8];
      ADDR_DROP:               read_value = count_drop[7:0];
      ADDR_DROP + 8'd1:        read_value = shadow_drop[7:0];
      ADDR_DROP + 8'd2:        read_value = shadow_drop[15:8];
      ADDR_MALFORMED:          read_value = count_malformed[7:0];
      ADDR_MALFORMED + 8'd1:   read_value = shadow_malformed[7:0];
      ADDR_MALFORMED + 8'd2:   read_value = shadow_malformed[15:8];
      ADDR_RESERVED:           read_value = count_reserved[7:0];
      ADDR_RESERVED + 8'd1:    read_value = shadow_reserved[7:0];
      ADDR_RESERVED + 8'd2:    read_value = shadow_reserved[15:8];
      ADDR_READOUT:            read_value = readout_value[7:0];
      ADDR_READOUT + 8'd1:     read_value = readout_shadow;
      default: begin
        for (int index = 0; index < 8; index++) begin
          if (reg_addr == ADDR_SHORT_CODE + 8'(index)) begin
            read_value = short_code_full[index * 8 +: 8];
          end
          if (reg_addr == ADDR_MEM_DATA + 8'(index)) begin
            read_value = mem_data[index * 8 +: 8];
          end
        end
        for (int index = 0; index < 16; index++) begin
          if (reg_addr == ADDR_LONG_CODE + 8'(index)) begin
            read_value = long_code_full[index * 8 +: 8];
          end
        end
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Response
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ready   <= 1'b0;
      reg_rdata   <= '0;
      reg_error   <= 1'b0;
      mem_req     <= 1'b0;
      mem_write   <= 1'b0;
      mem_pending <= 1'b0;
    end else begin
      reg_ready <= 1'b0;
      reg_error <= 1'b0;
      reg_rdata <= '0;
      mem_req   <= 1'b0;

      if (mem_accept) begin
        mem_req     <= 1'b1;
        mem_write   <= mem_cmd_is_write;
        mem_pending <= 1'b1;
      end else if (reg_valid) begin
        reg_ready <= 1'b1;
        reg_error <= mem_cmd_write & mem_cmd_error;
        reg_rdata <= read_access ? read_value : 8'h00;
      end

      if (mem_pending && mem_ack) begin
        mem_pending <= 1'b0;
        reg_ready   <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Control and code registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acq_en           <= 1'b0;
      irq_enable       <= '0;
      coarse_threshold <= '0;
      short_code       <= '0;
      long_code        <= '0;
      mem_sel          <= '0;
      mem_addr         <= '0;
    end else if (write_access) begin
      case (reg_addr)
        ADDR_CTRL:               acq_en                  <= reg_wdata[0];
        ADDR_IRQ_ENABLE:         irq_enable              <= reg_wdata[2:0];
        ADDR_THRESHOLD:          coarse_threshold[7:0]   <= reg_wdata;
        ADDR_THRESHOLD + 8'd1:   coarse_threshold[15:8]  <= reg_wdata;
        ADDR_THRESHOLD + 8'd2:   coarse_threshold[21:16] <= reg_wdata[5:0];
        ADDR_SHORT_CODE + 8'd7:  short_code[62:56]       <= reg_wdata[6:0];
        ADDR_LONG_CODE + 8'd15:  long_code[126:120]      <= reg_wdata[6:0];
        ADDR_MEM_SEL:            mem_sel                 <= reg_wdata[3:0];
        ADDR_MEM_ADDR:           mem_addr[7:0]           <= reg_wdata;
        ADDR_MEM_ADDR + 8'd1:    mem_addr[8]             <= reg_wdata[0];
        default: begin
          for (int index = 0; index < 7; index++) begin
            if (reg_addr == ADDR_SHORT_CODE + 8'(index)) begin
              short_code[index * 8 +: 8] <= reg_wdata;
            end
          end
          for (int index = 0; index < 15; index++) begin
            if (reg_addr == ADDR_LONG_CODE + 8'(index)) begin
              long_code[index * 8 +: 8] <= reg_wdata;
            end
          end
        end
      endcase
    end
  end

  // Memory data buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_data <= '0;
    end else if (mem_pending && mem_ack && !mem_write) begin
      mem_data[31:0]  <= mem_rdata[31:0];
      mem_data[63:32] <= (mem_sel == GATE_MAP_SEL) ? mem_rdata[63:32] : 32'd0;
    end else if (write_access) begin
      for (int index = 0; index < 8; index++) begin
        if (reg_addr == ADDR_MEM_DATA + 8'(index)) begin
          mem_data[index * 8 +: 8] <= reg_wdata;
        end
      end
    end
  end

  assign mem_wdata = mem_data;

  // Command pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_frame_end   <= 1'b0;
      cmd_mbist_start <= 1'b0;
      cmd_fill_start  <= 1'b0;
    end else begin
      cmd_frame_end   <= cmd_write & reg_wdata[0];
      cmd_mbist_start <= cmd_write & reg_wdata[1];
      cmd_fill_start  <= cmd_write & reg_wdata[2] & ~reg_wdata[1];
    end
  end

  // --------------------------------------------------------------------------
  // Interrupts and frame status
  // --------------------------------------------------------------------------

  // A new event wins over a clear written in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
    end else begin
      if (write_access && (reg_addr == ADDR_IRQ_STATUS)) begin
        irq_status <= (irq_status & ~reg_wdata[2:0]) | {fill_done_pulse, bist_done_pulse, frame_done};
      end else begin
        irq_status <= irq_status | {fill_done_pulse, bist_done_pulse, frame_done};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_level <= 1'b0;
    end else begin
      irq_level <= |(irq_status & irq_enable);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count   <= '0;
      readout_value <= '0;
    end else if (frame_done) begin
      frame_count   <= frame_count + 8'd1;
      readout_value <= readout_cycles;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_shadow <= '0;
    end else if (read_access && (reg_addr == ADDR_READOUT)) begin
      readout_shadow <= readout_value[15:8];
    end
  end

  // --------------------------------------------------------------------------
  // Event counters
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_hist      <= '0;
      count_drop      <= '0;
      count_malformed <= '0;
      count_reserved  <= '0;
    end else if (clear_counters) begin
      count_hist      <= '0;
      count_drop      <= '0;
      count_malformed <= '0;
      count_reserved  <= '0;
    end else begin
      if (cnt_hist && (count_hist != '1)) begin
        count_hist <= count_hist + 24'd1;
      end
      if (cnt_drop && (count_drop != '1)) begin
        count_drop <= count_drop + 24'd1;
      end
      if (cnt_malformed && (count_malformed != '1)) begin
        count_malformed <= count_malformed + 24'd1;
      end
      if (cnt_reserved && (count_reserved != '1)) begin
        count_reserved <= count_reserved + 24'd1;
      end
    end
  end

  // Reading the low byte latches the upper two
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_hist      <= '0;
      shadow_drop      <= '0;
      shadow_malformed <= '0;
      shadow_reserved  <= '0;
    end else if (clear_counters) begin
      shadow_hist      <= '0;
      shadow_drop      <= '0;
      shadow_malformed <= '0;
      shadow_reserved  <= '0;
    end else if (read_access) begin
      case (reg_addr)
        ADDR_HIST:      shadow_hist      <= count_hist[23:8];
        ADDR_DROP:      shadow_drop      <= count_drop[23:8];
        ADDR_MALFORMED: shadow_malformed <= count_malformed[23:8];
        ADDR_RESERVED:  shadow_reserved  <= count_reserved[23:8];
        default: ;
      endcase
    end
  end

endmodule
