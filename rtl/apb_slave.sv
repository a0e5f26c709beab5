// ============================================================================
// apb_slave.sv: APB3 slave with handshake into the core clock
// ============================================================================

module apb_slave (
  input  logic       apb_pclk,
  input  logic       rst_apb_n,
  input  logic       apb_psel,
  input  logic       apb_penable,
  input  logic       apb_pwrite,
  input  logic [7:0] apb_paddr,
  input  logic [7:0] apb_pwdata,
  output logic [7:0] apb_prdata,
  output logic       apb_pready,
  output logic       apb_pslverr,
  output logic       irq,

  input  logic       core_rst_raw_n,
  input  logic       irq_level,

  input  logic       clk_core,
  input  logic       rst_core_n,
  output logic       reg_valid,
  output logic       reg_write,
  output logic [7:0] reg_addr,
  output logic [7:0] reg_wdata,
  input  logic       reg_ready,
  input  logic [7:0] reg_rdata,
  input  logic       reg_error
);

  typedef enum logic [1:0] {
    APB_IDLE,
    APB_HOLD,
    APB_WAIT,
    APB_DONE
  } apb_state_t;

  apb_state_t state;

  logic       core_alive;
  logic       irq_synced;
  logic       req;
  logic       ack;
  logic       ack_synced;
  logic       req_synced;
  logic       core_busy;

  logic       held_write;
  logic [7:0] held_addr;
  logic [7:0] held_wdata;
  logic [7:0] held_rdata;
  logic       held_error;

  logic       select;
  logic       launch;

  // ==========================================================================
  // APB side (apb_pclk)
  // ==========================================================================

  // Synchronizers
  sync_2ff #(
    .WIDTH (2)
  ) u_sync_apb (
    .clk   (apb_pclk),
    .rst_n (rst_apb_n),
    .d     ({irq_level, ack}),
    .q     ({irq_synced, ack_synced})
  );

  // Core reset seen from the APB side. rst_n is the data of this
  // synchronizer, not its clear, so the transfer state machine sees both
  // edges of the core reset only through apb_pclk registers. The APB reset
  // leaves it running, so that an APB reset alone does not make the first
  // transfers after it end with PSLVERR.
  sync_2ff #(
    .WIDTH (1)
  ) u_sync_alive (
    .clk   (apb_pclk),
    .rst_n (1'b1),
    .d     (core_rst_raw_n),
    .q     (core_alive)
  );

  // A master that starts a transfer while this side is still in its
  // synchronized reset holds the access phase until PREADY, so the transfer
  // is taken up from the access phase.
  assign select = apb_psel & apb_penable & (state == APB_IDLE);
  assign launch = core_alive & ~ack_synced & ((state == APB_HOLD) | select);

  // Transfer state and request
  always_ff @(posedge apb_pclk or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      state       <= APB_IDLE;
      req         <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else begin
      case (state)
        APB_IDLE: begin
          if (select) begin
            if (!core_alive) begin
              state       <= APB_DONE;
              apb_pready  <= 1'b1;
              apb_pslverr <= 1'b1;
              apb_prdata  <= '0;
            end else if (launch) begin
              state <= APB_WAIT;
              req   <= 1'b1;
            end else begin
              state <= APB_HOLD;
            end
          end
        end

        APB_HOLD: begin
          if (!core_alive) begin
            state       <= APB_DONE;
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata  <= '0;
          end else if (launch) begin
            state <= APB_WAIT;
            req   <= 1'b1;
          end
        end

        APB_WAIT: begin
          if (ack_synced) begin
            state       <= APB_DONE;
            req         <= 1'b0;
            apb_pready  <= 1'b1;
            apb_pslverr <= held_error;
            apb_prdata  <= held_rdata;
          end else if (!core_alive) begin
            state       <= APB_DONE;
            req         <= 1'b0;
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata  <= '0;
          end
        end

        default: begin
          state       <= APB_IDLE;
          apb_pready  <= 1'b0;
          apb_pslverr <= 1'b0;
          apb_prdata  <= '0;
        end
      endcase
    end
  end

  // Held address and data, no reset so that a reset of the APB side cannot
  // change them while the core side may still be capturing them
  always_ff @(posedge apb_pclk) begin
    if (launch) begin
      held_write <= apb_pwrite;
      held_addr  <= apb_paddr;
      held_wdata <= apb_pwdata;
    end
  end

  // Interrupt output
  always_ff @(posedge apb_pclk or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_synced;
    end
  end

  // ==========================================================================
  // Core side (clk_core)
  // ==========================================================================

  sync_2ff #(
    .WIDTH (1)
  ) u_sync_req (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (req),
    .q     (req_synced)
  );

  // Request capture and acknowledge
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      reg_valid <= 1'b0;
      reg_write <= 1'b0;
      reg_addr  <= '0;
      reg_wdata <= '0;
      core_busy <= 1'b0;
      ack       <= 1'b0;
    end else begin
      reg_valid <= 1'b0;

      if (req_synced && !ack && !core_busy) begin
        reg_valid <= 1'b1;
        reg_write <= held_write;
        reg_addr  <= held_addr;
        reg_wdata <= held_wdata;
        core_busy <= 1'b1;
      end

      if (core_busy && reg_ready) begin
        core_busy <= 1'b0;
        ack       <= 1'b1;
      end

      if (ack && !req_synced) begin
        ack <= 1'b0;
      end
    end
  end

  // Held read data and error, no reset for the same reason as the address
  always_ff @(posedge clk_core) begin
    if (core_busy && reg_ready) begin
      held_rdata <= reg_rdata;
      held_error <= reg_error;
    end
  end

endmodule
