// ============================================================================
// frame_ctrl.sv: frame phases, BIST and fill starts
// ============================================================================

module frame_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  // Register file
  input  logic        acq_en,
  input  logic        cmd_frame_end,
  input  logic        cmd_mbist_start,
  input  logic        cmd_fill_start,
  input  logic        mbist_pin,
  input  logic        mem_busy,

  // Engine status
  input  logic        marker,
  input  logic        router_busy,
  input  logic [11:0] bank_busy,
  input  logic        corr_active,
  input  logic        corr_busy,
  input  logic        picker_busy,
  input  logic        alloc_done,

  // Memory BIST controller
  output logic        bist_start,
  output logic        fill_start,
  output logic        clear_start,
  input  logic        bist_done_pulse,
  input  logic        fill_done_pulse,
  input  logic        clear_done_pulse,

  output logic [2:0]  phase,
  output logic        corr_start,
  output logic        alloc_start,
  output logic        frame_done,
  output logic [15:0] readout_cycles,
  output logic        bist_busy
);

  localparam logic [2:0] PHASE_INIT     = 3'd0;
  localparam logic [2:0] PHASE_IDLE     = 3'd1;
  localparam logic [2:0] PHASE_ACQUIRE  = 3'd2;
  localparam logic [2:0] PHASE_DRAIN    = 3'd3;
  localparam logic [2:0] PHASE_FINE     = 3'd4;
  localparam logic [2:0] PHASE_COARSE   = 3'd5;
  localparam logic [2:0] PHASE_ALLOCATE = 3'd6;
  localparam logic [2:0] PHASE_TEST     = 3'd7;

  logic pin_previous;
  logic bist_request;
  logic bist_pending;
  logic bist_running;
  logic clear_issued;
  logic readout_done;
  logic readout;

  // ==========================================================================
  // BIST requests
  // ==========================================================================

  assign bist_request = cmd_mbist_start | (mbist_pin & !pin_previous);
  assign bist_busy    = bist_pending | (phase == PHASE_TEST);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_previous <= 1'b0;
      bist_pending <= 1'b0;
    end else begin
      pin_previous <= mbist_pin;
      if (bist_start) begin
        bist_pending <= 1'b0;
      end else if (bist_request && !bist_running) begin
        bist_pending <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Phase sequence
  // ==========================================================================

  // The start pulse masks the idle flags of the previous phase
  assign readout_done = !corr_start && !corr_active && !corr_busy && !picker_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase        <= PHASE_INIT;
      clear_issued <= 1'b0;
      bist_running <= 1'b0;
      bist_start   <= 1'b0;
      fill_start   <= 1'b0;
      clear_start  <= 1'b0;
      corr_start   <= 1'b0;
      alloc_start  <= 1'b0;
      frame_done   <= 1'b0;
    end else begin
      bist_start  <= 1'b0;
      fill_start  <= 1'b0;
      clear_start <= 1'b0;
      corr_start  <= 1'b0;
      alloc_start <= 1'b0;
      frame_done  <= 1'b0;
      case (phase)
        PHASE_INIT: begin
          if (!clear_issued) begin
            clear_start  <= 1'b1;
            clear_issued <= 1'b1;
          end else if (clear_done_pulse) begin
            clear_issued <= 1'b0;
            phase        <= acq_en ? PHASE_ACQUIRE : PHASE_IDLE;
          end
        end

        // A BIST start, fill or acquisition waits for an indirect memory
        // access that the register file has accepted
        PHASE_IDLE: begin
          if (mem_busy) begin
            phase <= PHASE_IDLE;
          end else if (bist_pending || bist_request) begin
            bist_start   <= 1'b1;
            bist_running <= 1'b1;
            phase        <= PHASE_TEST;
          end else if (cmd_fill_start) begin
            fill_start <= 1'b1;
            phase      <= PHASE_TEST;
          end else if (cmd_frame_end) begin
            phase <= PHASE_DRAIN;
          end else if (acq_en) begin
            phase <= PHASE_ACQUIRE;
          end
        end

        PHASE_ACQUIRE: begin
          if (marker || cmd_frame_end) begin
            phase <= PHASE_DRAIN;
          end
        end

        PHASE_DRAIN: begin
          if (!router_busy && (bank_busy == 12'd0)) begin
            corr_start <= 1'b1;
            phase      <= PHASE_FINE;
          end
        end

        PHASE_FINE: begin
          if (readout_done) begin
            corr_start <= 1'b1;
            phase      <= PHASE_COARSE;
          end
        end

        PHASE_COARSE: begin
          if (readout_done) begin
            alloc_start <= 1'b1;
            phase       <= PHASE_ALLOCATE;
          end
        end

        PHASE_ALLOCATE: begin
          if (alloc_done) begin
            frame_done <= 1'b1;
            if (bist_pending || bist_request) begin
              bist_start   <= 1'b1;
              bist_running <= 1'b1;
              phase        <= PHASE_TEST;
            end else if (acq_en) begin
              phase <= PHASE_ACQUIRE;
            end else begin
              phase <= PHASE_IDLE;
            end
          end
        end

        default: begin
          if (bist_running && bist_done_pulse) begin
            bist_running <= 1'b0;
            phase        <= PHASE_INIT;
          end else if (!bist_running && fill_done_pulse) begin
            phase <= PHASE_IDLE;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Readout cycle count
  // ==========================================================================

  assign readout = (phase == PHASE_DRAIN)
                || (phase == PHASE_FINE)
                || (phase == PHASE_COARSE)
                || (phase == PHASE_ALLOCATE);

  // Still valid with frame_done, one cycle after ALLOCATE ends
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_cycles <= '0;
    end else if (!readout) begin
      readout_cycles <= '0;
    end else if (readout_cycles != 16'hFFFF) begin
      readout_cycles <= readout_cycles + 16'd1;
    end
  end

endmodule
