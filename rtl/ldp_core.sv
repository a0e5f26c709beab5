// ============================================================================
// ldp_core.sv: Alabama-LDP core without pads
// ============================================================================

module ldp_core #(
  parameter int LANES = 26
) (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        apb_presetn,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        mbist_start,
  output logic        mbist_done,
  output logic        mbist_fail,

  input  logic        sns_clk,
  input  logic        sns_valid,
  input  logic [19:0] sns_data,

  output logic        res_clk,
  output logic        res_valid,
  output logic        res_sof,
  output logic [7:0]  res_data,

  input  logic        apb_pclk,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [7:0]  apb_paddr,
  input  logic [7:0]  apb_pwdata,
  output logic [7:0]  apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq
);

  localparam logic [2:0] PHASE_FINE = 3'd4;

  // Clocks and resets
  logic         clk_res;
  logic         rst_core_n;
  logic         rst_sns_n;
  logic         rst_res_n;
  logic         rst_apb_n;
  logic         mbist_pin;

  // Event link
  logic         link_wr_en;
  logic [19:0]  link_wr_data;
  logic         link_wr_full;
  logic         fifo_rd_en;
  logic         fifo_rd_valid;
  logic [19:0]  fifo_rd_data;

  // Register access
  logic         reg_valid;
  logic         reg_write;
  logic [7:0]   reg_addr;
  logic [7:0]   reg_wdata;
  logic         reg_ready;
  logic [7:0]   reg_rdata;
  logic         reg_error;
  logic         irq_level;
  logic         acq_en;
  logic         cmd_frame_end;
  logic         cmd_mbist_start;
  logic         cmd_fill_start;
  logic [21:0]  coarse_threshold;
  logic [62:0]  short_code;
  logic [126:0] long_code;
  logic         mem_req;
  logic         mem_write;
  logic [3:0]   mem_sel;
  logic [8:0]   mem_addr;
  logic [63:0]  mem_wdata;
  logic         mem_ack;
  logic         mem_busy;
  logic [63:0]  mem_rdata;
  logic         bank_mem_ack;
  logic [63:0]  bank_mem_rdata;
  logic         map_mem_ack;

  // Frame control
  logic [2:0]   phase;
  logic         frame_done;
  logic [15:0]  readout_cycles;
  logic         bist_busy;
  logic         corr_start;
  logic         alloc_start;
  logic         alloc_done;
  logic         alloc_busy;
  logic         marker;
  logic         router_busy;
  logic [11:0]  bank_busy;
  logic         cnt_hist;
  logic         cnt_drop;
  logic         cnt_malformed;
  logic         cnt_reserved;

  // Memory BIST
  logic         bist_start;
  logic         fill_start;
  logic         clear_start;
  logic         bist_done_pulse;
  logic         fill_done_pulse;
  logic         clear_done_pulse;
  logic         bist_done;
  logic         bist_fail;
  logic [12:0]  bist_fail_map;
  logic [12:0]  bist_sel;
  logic         bist_rd;
  logic         bist_wr;
  logic [8:0]   bist_addr;
  logic [31:0]  bist_data;
  logic         bist_clear_fail;
  logic [12:0]  bist_fail_flag;

  // Gate map
  logic         router_map_rd;
  logic [5:0]   router_map_addr;
  logic         corr_map_rd;
  logic [5:0]   corr_map_addr;
  logic         pick_map_wr;
  logic [5:0]   pick_map_addr;
  logic [63:0]  pick_map_wdata;
  logic         alloc_map_rd;
  logic         alloc_map_wr;
  logic [5:0]   alloc_map_addr;
  logic [63:0]  alloc_map_wdata;
  logic [63:0]  map_word;
  logic [37:0]  map_slots;
  logic [57:0]  map_candidates;

  // Bank channels and read path
  logic [2:0]   chan_valid;
  logic [5:0]   chan_bank;
  logic [5:0]   chan_op;
  logic [26:0]  chan_addr;
  logic [11:0]  bank_rd_valid;
  logic [383:0] bank_rd_word;
  logic         read_valid;
  logic [31:0]  read_word;

  // Correlator and peak picker
  logic         corr_req_valid;
  logic [1:0]   corr_req_channel;
  logic [1:0]   corr_req_bank;
  logic [1:0]   corr_req_op;
  logic [8:0]   corr_req_addr;
  logic         corr_out_valid;
  logic [24:0]  corr_out_value;
  logic [6:0]   corr_out_lag;
  logic         corr_out_last;
  logic [5:0]   corr_out_pixel;
  logic         corr_out_slot;
  logic [5:0]   corr_out_gate;
  logic [11:0]  corr_out_start;
  logic         corr_active;
  logic         corr_busy;
  logic         picker_busy;
  logic         pick_clock_enable;
  logic         pick_gclk;
  logic         rec_valid;
  logic         rec_ready;
  logic [63:0]  rec_data;
  logic [7:0]   res_data_functional;
  logic [7:0]   scan_out;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  reset_sync u_rst_core (
    .clk       (clk_core),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_n)
  );

  clk_div2 u_clk_div2 (
    .clk_in    (clk_core),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .clk_out   (clk_res)
  );

  reset_sync u_rst_sns (
    .clk       (sns_clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_sns_n)
  );

  reset_sync u_rst_res (
    .clk       (clk_res),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_res_n)
  );

  reset_sync u_rst_apb (
    .clk       (apb_pclk),
    .rst_in_n  (apb_presetn),
    .test_mode (test_mode),
    .rst_out_n (rst_apb_n)
  );

  sync_2ff #(
    .WIDTH (1)
  ) u_sync_mbist (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (mbist_start),
    .q     (mbist_pin)
  );

  assign res_clk = clk_res;

  // ==========================================================================
  // Sensor link and event FIFO
  // ==========================================================================

  sensor_link u_sensor_link (
    .clk       (sns_clk),
    .rst_n     (rst_sns_n),
    .sns_data  (sns_data),
    .sns_valid (sns_valid),
    .wr_en     (link_wr_en),
    .wr_data   (link_wr_data),
    .wr_full   (link_wr_full)
  );

  event_fifo u_event_fifo (
    .wr_clk   (sns_clk),
    .wr_rst_n (rst_sns_n),
    .wr_en    (link_wr_en),
    .wr_data  (link_wr_data),
    .wr_full  (link_wr_full),
    .rd_clk   (clk_core),
    .rd_rst_n (rst_core_n),
    .rd_en    (fifo_rd_en),
    .rd_valid (fifo_rd_valid),
    .rd_data  (fifo_rd_data)
  );

  // ==========================================================================
  // APB and registers
  // ==========================================================================

  apb_slave u_apb_slave (
    .apb_pclk       (apb_pclk),
    .rst_apb_n      (rst_apb_n),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .irq            (irq),
    .core_rst_raw_n (rst_n),
    .irq_level      (irq_level),
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ready      (reg_ready),
    .reg_rdata      (reg_rdata),
    .reg_error      (reg_error)
  );

  reg_file u_reg_file (
    .clk              (clk_core),
    .rst_n            (rst_core_n),
    .reg_valid        (reg_valid),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ready        (reg_ready),
    .reg_rdata        (reg_rdata),
    .reg_error        (reg_error),
    .acq_en           (acq_en),
    .cmd_frame_end    (cmd_frame_end),
    .cmd_mbist_start  (cmd_mbist_start),
    .cmd_fill_start   (cmd_fill_start),
    .coarse_threshold (coarse_threshold),
    .short_code       (short_code),
    .long_code        (long_code),
    .irq_level        (irq_level),
    .phase            (phase),
    .frame_done       (frame_done),
    .readout_cycles   (readout_cycles),
    .bist_busy        (bist_busy),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .bist_fail_map    (bist_fail_map),
    .bist_done_pulse  (bist_done_pulse),
    .fill_done_pulse  (fill_done_pulse),
    .cnt_hist         (cnt_hist),
    .cnt_drop         (cnt_drop),
    .cnt_malformed    (cnt_malformed),
    .cnt_reserved     (cnt_reserved),
    .mem_req          (mem_req),
    .mem_write        (mem_write),
    .mem_sel          (mem_sel),
    .mem_addr         (mem_addr),
    .mem_wdata        (mem_wdata),
    .mem_ack          (mem_ack),
    .mem_rdata        (mem_rdata),
    .mem_busy         (mem_busy)
  );

  // Bank words come back through the read path, map words from the gate map
  assign mem_ack   = bank_mem_ack | map_mem_ack;
  assign mem_rdata = map_mem_ack ? map_word : bank_mem_rdata;

  // ==========================================================================
  // Frame control and memory BIST
  // ==========================================================================

  frame_ctrl u_frame_ctrl (
    .clk              (clk_core),
    .rst_n            (rst_core_n),
    .acq_en           (acq_en),
    .cmd_frame_end    (cmd_frame_end),
    .cmd_mbist_start  (cmd_mbist_start),
    .cmd_fill_start   (cmd_fill_start),
    .mbist_pin        (mbist_pin),
    .mem_busy         (mem_busy),
    .marker           (marker),
    .router_busy      (router_busy),
    .bank_busy        (bank_busy),
    .corr_active      (corr_active),
    .corr_busy        (corr_busy),
    .picker_busy      (picker_busy),
    .alloc_done       (alloc_done),
    .bist_start       (bist_start),
    .fill_start       (fill_start),
    .clear_start      (clear_start),
    .bist_done_pulse  (bist_done_pulse),
    .fill_done_pulse  (fill_done_pulse),
    .clear_done_pulse (clear_done_pulse),
    .phase            (phase),
    .corr_start       (corr_start),
    .alloc_start      (alloc_start),
    .frame_done       (frame_done),
    .readout_cycles   (readout_cycles),
    .bist_busy        (bist_busy)
  );

  mbist_ctrl u_mbist_ctrl (
    .clk              (clk_core),
    .rst_n            (rst_core_n),
    .scan_en          (scan_en),
    .start            (bist_start),
    .fill_start       (fill_start),
    .clear_start      (clear_start),
    // verilator lint_off PINCONNECTEMPTY
    .busy             (),
    // verilator lint_on PINCONNECTEMPTY
    .done_pulse       (bist_done_pulse),
    .fill_done_pulse  (fill_done_pulse),
    .clear_done_pulse (clear_done_pulse),
    .done             (bist_done),
    .fail             (bist_fail),
    .fail_map         (bist_fail_map),
    .bist_sel         (bist_sel),
    .bist_rd          (bist_rd),
    .bist_wr          (bist_wr),
    .bist_addr        (bist_addr),
    .bist_data        (bist_data),
    .bist_clear_fail  (bist_clear_fail),
    .bist_fail_flag   (bist_fail_flag)
  );

  assign mbist_done = bist_done;
  assign mbist_fail = bist_fail;

  // ==========================================================================
  // Event router and gate map
  // ==========================================================================

  event_router u_event_router (
    .clk              (clk_core),
    .rst_n            (rst_core_n),
    .phase            (phase),
    .fifo_rd_en       (fifo_rd_en),
    .fifo_rd_valid    (fifo_rd_valid),
    .fifo_rd_data     (fifo_rd_data),
    .map_rd           (router_map_rd),
    .map_addr         (router_map_addr),
    .map_slots        (map_slots),
    .corr_req_valid   (corr_req_valid),
    .corr_req_channel (corr_req_channel),
    .corr_req_bank    (corr_req_bank),
    .corr_req_op      (corr_req_op),
    .corr_req_addr    (corr_req_addr),
    .mem_req          (mem_req),
    .mem_sel          (mem_sel),
    .mem_addr         (mem_addr),
    .mem_ack          (bank_mem_ack),
    .mem_rdata        (bank_mem_rdata),
    .read_valid       (read_valid),
    .read_word        (read_word),
    .chan_valid       (chan_valid),
    .chan_bank        (chan_bank),
    .chan_op          (chan_op),
    .chan_addr        (chan_addr),
    .frame_end        (marker),
    .cnt_hist         (cnt_hist),
    .cnt_drop         (cnt_drop),
    .cnt_malformed    (cnt_malformed),
    .cnt_reserved     (cnt_reserved),
    .busy             (router_busy)
  );

  gate_map u_gate_map (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .phase           (phase),
    .router_rd       (router_map_rd),
    .router_addr     (router_map_addr),
    .corr_rd         (corr_map_rd),
    .corr_addr       (corr_map_addr),
    .pick_wr         (pick_map_wr),
    .pick_addr       (pick_map_addr),
    .pick_wdata      (pick_map_wdata),
    .alloc_rd        (alloc_map_rd),
    .alloc_wr        (alloc_map_wr),
    .alloc_addr      (alloc_map_addr),
    .alloc_wdata     (alloc_map_wdata),
    .mem_req         (mem_req),
    .mem_write       (mem_write),
    .mem_sel         (mem_sel),
    .mem_addr        (mem_addr[5:0]),
    .mem_wdata       (mem_wdata),
    .mem_ack         (map_mem_ack),
    .map_word        (map_word),
    .bist_sel        (bist_sel[12]),
    .bist_rd         (bist_rd),
    .bist_wr         (bist_wr),
    .bist_addr       (bist_addr[5:0]),
    .bist_data       (bist_data),
    .bist_clear_fail (bist_clear_fail),
    .bist_fail       (bist_fail_flag[12])
  );

  // Gate format slots and candidate format slots of the map word
  assign map_slots      = {map_word[50:32], map_word[18:0]};
  assign map_candidates = {map_word[60:32], map_word[28:0]};

  // ==========================================================================
  // Histogram banks
  // ==========================================================================

  // Channel row 0 holds fine banks 0..3, row 1 fine 4..7 and row 2 coarse
  // 0..3. Macro numbers are 0..3 for coarse and 4..11 for fine banks.
  for (genvar bank = 0; bank < 8; bank++) begin : fine_bank
    localparam int ROW = bank / 4;

    hist_bank #(
      .BANK (2'(bank % 4))
    ) u_hist_bank (
      .clk             (clk_core),
      .rst_n           (rst_core_n),
      .scan_en         (scan_en),
      .req_valid       (chan_valid[ROW]),
      .req_bank        (chan_bank[2 * ROW +: 2]),
      .req_op          (chan_op[2 * ROW +: 2]),
      .req_addr        (chan_addr[9 * ROW +: 9]),
      .rd_valid        (bank_rd_valid[bank]),
      .rd_word         (bank_rd_word[32 * bank +: 32]),
      .busy            (bank_busy[4 + bank]),
      .bist_sel        (bist_sel[4 + bank]),
      .bist_rd         (bist_rd),
      .bist_wr         (bist_wr),
      .bist_addr       (bist_addr),
      .bist_data       (bist_data),
      .bist_clear_fail (bist_clear_fail),
      .bist_fail       (bist_fail_flag[4 + bank])
    );
  end

  for (genvar bank = 0; bank < 4; bank++) begin : coarse_bank
    hist_bank #(
      .BANK (2'(bank))
    ) u_hist_bank (
      .clk             (clk_core),
      .rst_n           (rst_core_n),
      .scan_en         (scan_en),
      .req_valid       (chan_valid[2]),
      .req_bank        (chan_bank[5:4]),
      .req_op          (chan_op[5:4]),
      .req_addr        (chan_addr[26:18]),
      .rd_valid        (bank_rd_valid[8 + bank]),
      .rd_word         (bank_rd_word[32 * (8 + bank) +: 32]),
      .busy            (bank_busy[bank]),
      .bist_sel        (bist_sel[bank]),
      .bist_rd         (bist_rd),
      .bist_wr         (bist_wr),
      .bist_addr       (bist_addr),
      .bist_data       (bist_data),
      .bist_clear_fail (bist_clear_fail),
      .bist_fail       (bist_fail_flag[bank])
    );
  end

  // ==========================================================================
  // Readout
  // ==========================================================================

  read_mux u_read_mux (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .bank_valid (bank_rd_valid),
    .bank_word  (bank_rd_word),
    .out_valid  (read_valid),
    .out_word   (read_word)
  );

  correlator #(
    .LANES (LANES)
  ) u_correlator (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .scan_en     (scan_en),
    .start       (corr_start),
    .fine        (phase == PHASE_FINE),
    .short_code  (short_code),
    .long_code   (long_code),
    .map_rd      (corr_map_rd),
    .map_addr    (corr_map_addr),
    .map_slots   (map_slots),
    .req_valid   (corr_req_valid),
    .req_channel (corr_req_channel),
    .req_bank    (corr_req_bank),
    .req_op      (corr_req_op),
    .req_addr    (corr_req_addr),
    .rd_valid    (read_valid),
    .rd_word     (read_word),
    .out_valid   (corr_out_valid),
    .out_value   (corr_out_value),
    .out_lag     (corr_out_lag),
    .out_last    (corr_out_last),
    .out_pixel   (corr_out_pixel),
    .out_slot    (corr_out_slot),
    .out_gate    (corr_out_gate),
    .out_start   (corr_out_start),
    .active      (corr_active),
    .busy        (corr_busy)
  );

  // Peak picker and allocator share one clock gate
  assign pick_clock_enable = corr_out_valid | picker_busy | alloc_start | alloc_busy;

  clock_gate u_clock_gate_pick (
    .clk         (clk_core),
    .enable      (pick_clock_enable),
    .test_enable (scan_en),
    .gclk        (pick_gclk)
  );

  peak_picker u_peak_picker (
    .clk       (pick_gclk),
    .rst_n     (rst_core_n),
    .fine      (phase == PHASE_FINE),
    .threshold (coarse_threshold),
    .in_valid  (corr_out_valid),
    .in_value  (corr_out_value),
    .in_lag    (corr_out_lag),
    .in_last   (corr_out_last),
    .in_pixel  (corr_out_pixel),
    .in_slot   (corr_out_slot),
    .in_gate   (corr_out_gate),
    .in_start  (corr_out_start),
    .rec_valid (rec_valid),
    .rec_ready (rec_ready),
    .rec_data  (rec_data),
    .map_wr    (pick_map_wr),
    .map_addr  (pick_map_addr),
    .map_wdata (pick_map_wdata),
    .busy      (picker_busy)
  );

  gate_alloc u_gate_alloc (
    .clk            (pick_gclk),
    .rst_n          (rst_core_n),
    .start          (alloc_start),
    .map_rd         (alloc_map_rd),
    .map_wr         (alloc_map_wr),
    .map_addr       (alloc_map_addr),
    .map_wdata      (alloc_map_wdata),
    .map_candidates (map_candidates),
    .done           (alloc_done),
    .busy           (alloc_busy)
  );

  // ==========================================================================
  // Result port and scan outputs
  // ==========================================================================

  result_port u_result_port (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_res    (clk_res),
    .rst_res_n  (rst_res_n),
    .scan_en    (scan_en),
    .rec_valid  (rec_valid),
    .rec_ready  (rec_ready),
    .rec_data   (rec_data),
    .res_data   (res_data_functional),
    .res_sof    (res_sof),
    .res_valid  (res_valid)
  );

  // Placeholder chain ends, the scan flow rewires each A1 to its chain

  sg13g2_tielo u_scan_out_tie_0 (.L_LO (scan_out[0]));
  sg13g2_tielo u_scan_out_tie_1 (.L_LO (scan_out[1]));
  sg13g2_tielo u_scan_out_tie_2 (.L_LO (scan_out[2]));
  sg13g2_tielo u_scan_out_tie_3 (.L_LO (scan_out[3]));
  sg13g2_tielo u_scan_out_tie_4 (.L_LO (scan_out[4]));
  sg13g2_tielo u_scan_out_tie_5 (.L_LO (scan_out[5]));
  sg13g2_tielo u_scan_out_tie_6 (.L_LO (scan_out[6]));
  sg13g2_tielo u_scan_out_tie_7 (.L_LO (scan_out[7]));

  sg13g2_mux2_1 u_scan_out_mux_0 (.A0 (res_data_functional[0]), .A1 (scan_out[0]), .S (test_mode), .X (res_data[0]));
  sg13g2_mux2_1 u_scan_out_mux_1 (.A0 (res_data_functional[1]), .A1 (scan_out[1]), .S (test_mode), .X (res_data[1]));
  sg13g2_mux2_1 u_scan_out_mux_2 (.A0 (res_data_functional[2]), .A1 (scan_out[2]), .S (test_mode), .X (res_data[2]));
  sg13g2_mux2_1 u_scan_out_mux_3 (.A0 (res_data_functional[3]), .A1 (scan_out[3]), .S (test_mode), .X (res_data[3]));
  sg13g2_mux2_1 u_scan_out_mux_4 (.A0 (res_data_functional[4]), .A1 (scan_out[4]), .S (test_mode), .X (res_data[4]));
  sg13g2_mux2_1 u_scan_out_mux_5 (.A0 (res_data_functional[5]), .A1 (scan_out[5]), .S (test_mode), .X (res_data[5]));
  sg13g2_mux2_1 u_scan_out_mux_6 (.A0 (res_data_functional[6]), .A1 (scan_out[6]), .S (test_mode), .X (res_data[6]));
  sg13g2_mux2_1 u_scan_out_mux_7 (.A0 (res_data_functional[7]), .A1 (scan_out[7]), .S (test_mode), .X (res_data[7]));

endmodule
