// ============================================================================
// alabama_ldp_tb.sv: self-checking top-level testbench of the chip
// ============================================================================

`timescale 1ns/1ps

module alabama_ldp_tb;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [7:0] ADDR_ID              = 8'h00;
  localparam logic [7:0] ADDR_CTRL            = 8'h01;
  localparam logic [7:0] ADDR_CMD             = 8'h02;
  localparam logic [7:0] ADDR_STATUS          = 8'h03;
  localparam logic [7:0] ADDR_IRQ_STATUS      = 8'h04;
  localparam logic [7:0] ADDR_IRQ_ENABLE      = 8'h05;
  localparam logic [7:0] ADDR_FRAME_COUNT     = 8'h06;
  localparam logic [7:0] ADDR_THRESHOLD       = 8'h08;
  localparam logic [7:0] ADDR_FAIL_MAP        = 8'h0C;
  localparam logic [7:0] ADDR_SHORT_CODE      = 8'h10;
  localparam logic [7:0] ADDR_LONG_CODE       = 8'h18;
  localparam logic [7:0] ADDR_MEM_SEL         = 8'h30;
  localparam logic [7:0] ADDR_MEM_ADDR        = 8'h31;
  localparam logic [7:0] ADDR_MEM_CMD         = 8'h33;
  localparam logic [7:0] ADDR_MEM_DATA        = 8'h38;
  localparam logic [7:0] ADDR_HIST_COUNT      = 8'h40;
  localparam logic [7:0] ADDR_DROP_COUNT      = 8'h44;
  localparam logic [7:0] ADDR_MALFORMED_COUNT = 8'h48;
  localparam logic [7:0] ADDR_RESERVED_COUNT  = 8'h4C;
  localparam logic [7:0] ADDR_READOUT_CYCLES  = 8'h50;

  localparam logic [7:0] CMD_FRAME_END        = 8'h01;
  localparam logic [7:0] CMD_MBIST_START      = 8'h02;
  localparam logic [7:0] CMD_FILL_START       = 8'h04;
  localparam logic [7:0] CMD_CLEAR_COUNTERS   = 8'h08;

  localparam logic [7:0] MEM_READ             = 8'h01;
  localparam logic [7:0] MEM_WRITE            = 8'h02;

  localparam logic [7:0] IRQ_FRAME_DONE       = 8'h01;
  localparam logic [7:0] IRQ_MBIST_DONE       = 8'h02;
  localparam logic [7:0] IRQ_FILL_DONE        = 8'h04;

  localparam int PHASE_IDLE     = 1;
  localparam int PHASE_ACQUIRE  = 2;
  localparam int PHASE_TEST     = 7;

  localparam int MACRO_GATE_MAP = 12;

  // ==========================================================================
  // Bench constants
  // ==========================================================================

  localparam real SNS_PERIOD_NS       = 10.0;
  localparam real SNS_INPUT_DELAY_NS  = 4.5;
  localparam real APB_PERIOD_NS       = 40.0;
  localparam real APB_INPUT_DELAY_NS  = 18.0;
  localparam real CORE_RESET_NS       = 200.0;
  localparam real APB_RESET_NS        = 120.0;
  localparam real START_RELEASED_NS   = 120.0;
  localparam real INIT_LIMIT_NS       = 40000.0;
  localparam real READOUT_LIMIT_NS    = 600000.0;
  localparam int  APB_WAIT_LIMIT      = 400;
  localparam int  MAX_EVENTS          = 262144;
  localparam int  MAX_RECORDS         = 512;
  localparam int  MAX_ERRORS          = 30;
  localparam int  CLEAR_CYCLES        = 1536;
  localparam real CLEAR_SLACK_NS      = 3000.0;
  localparam int  SCAN_SHIFT_CYCLES   = 2048;

  localparam int RESET_CORE = 0;
  localparam int RESET_APB  = 1;
  localparam int RESET_BOTH = 2;

  // Background traffic of the reset runs lights the chips of this short code
  localparam logic [63:0] TRAFFIC_CODE = 64'h6AD3_6F91_C4B2_E75B;

  // Malformed probe event, dropped outside ACQUIRE and counted as malformed inside
  localparam logic [23:0] PROBE_EVENT = {4'b0001, 2'b00, 12'd4095, 6'd0};

  localparam logic [23:0] MARKER_EVENT = {4'b0001, 2'b01, 12'd0, 6'd0};

  // Handoff sweep timing
  localparam real ALIGN_PHASE_NS      = 2.0;
  localparam real ALIGN_WINDOW_NS     = 0.5;
  localparam real SWEEP_STREAM_NS     = 81.0;
  localparam real SWEEP_WRITE_NS      = 399.0;

  // BIST start against an indirect access
  localparam int  RACE_MAP_READ       = 0;
  localparam int  RACE_MAP_WRITE      = 1;
  localparam int  RACE_BANK_READ      = 2;
  localparam int  RACE_FIRST_NS       = 30;
  localparam int  RACE_LAST_NS        = 70;
  localparam int  RACE_FINE_FROM_NS   = 38;
  localparam int  RACE_FINE_TO_NS     = 62;
  localparam int  RACE_COARSE_STEP_NS = 4;
  localparam real RACE_PULSE_NS       = 30.0;
  localparam int  RACE_WAIT_LIMIT     = 50;
  localparam real RACE_START_LIMIT_NS = 1000.0;
  localparam int  BIST_LIMIT_CYCLES   = 36000;
  localparam int  RACE_MAP_WORD       = 9;
  localparam int  RACE_MAP_OTHER      = 10;
  localparam int  RACE_BANK           = 5;
  localparam int  RACE_BANK_WORD      = 2;
  localparam logic [63:0] RACE_READ_WORD  = 64'h0005_2345_0004_5F41;
  localparam logic [63:0] RACE_WRITE_WORD = 64'h0123_4567_89AB_CDEF;
  localparam logic [63:0] RACE_UNTOUCHED  = 64'h3C96_A50F_7E18_D24B;
  localparam logic [63:0] RACE_BANK_EVEN  = 64'h0000_0000_AAAA_5555;
  localparam logic [63:0] RACE_BANK_ODD   = 64'h0000_0000_5555_AAAA;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real  core_period_ns;
  logic clk_core;
  logic sns_clk;
  logic apb_pclk;

  function automatic real plusarg_period();
    string text;
    if ($value$plusargs("period_ns=%s", text)) return text.atoreal();
    return 8.51;
  endfunction

  initial begin
    clk_core       = 1'b0;
    core_period_ns = plusarg_period();
    #1.3;
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    sns_clk = 1'b0;
    #3.7;
    forever #(SNS_PERIOD_NS / 2.0) sns_clk = ~sns_clk;
  end

  initial begin
    apb_pclk = 1'b0;
    #11.9;
    forever #(APB_PERIOD_NS / 2.0) apb_pclk = ~apb_pclk;
  end

  // ==========================================================================
  // Chip
  // ==========================================================================

  logic        rst_n;
  logic        apb_presetn;
  logic        test_mode;
  logic        scan_en;
  logic        mbist_start;
  logic        sns_valid;
  logic [19:0] sns_data;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [7:0]  apb_paddr;
  logic [7:0]  apb_pwdata;
  wire         mbist_done;
  wire         mbist_fail;
  wire         res_clk;
  wire         res_valid;
  wire         res_sof;
  wire  [7:0]  res_data;
  wire  [7:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         irq;

  alabama_ldp dut (
    .clk_core    (clk_core),
    .rst_n       (rst_n),
    .apb_presetn (apb_presetn),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .mbist_start (mbist_start),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail),
    .sns_clk     (sns_clk),
    .sns_valid   (sns_valid),
    .sns_data    (sns_data),
    .res_clk     (res_clk),
    .res_valid   (res_valid),
    .res_sof     (res_sof),
    .res_data    (res_data),
    .apb_pclk    (apb_pclk),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  typedef enum int {XFER_OK, XFER_ERROR, XFER_ABORTED, XFER_HUNG} xfer_status_t;

  // Reporting
  string        test_name;
  int unsigned  error_count;

  // APB master
  bit           apb_busy;
  bit           request_write;
  logic [7:0]   request_address;
  logic [7:0]   request_wdata;
  logic [7:0]   response_rdata;
  xfer_status_t response_status;
  int           apb_wait_limit;
  real          apb_last_edge;
  logic [7:0]   rst_n_at_apb_edges;
  logic [7:0]   presetn_at_apb_edges;
  int unsigned  apb_reset_count;
  real          xfer_setup_edge;
  real          xfer_done_edge;
  bit           xfer_core_dead_at_setup;

  // Register shadow, with the writable bits and up to two values that a register may hold
  logic [7:0]   rw_mask       [256];
  logic [7:0]   shadow_value  [256];
  logic [7:0]   shadow_other  [256];
  bit           shadow_either [256];

  // Sensor link, one line {3'b000, valid, tag[1:0], time[11:0], pixel[5:0]} per cycle
  logic [23:0]  sensor_queue [$];
  bit           random_traffic;
  bit           probe_traffic;
  real          sensor_pause_until;
  int unsigned  sent_events;
  int unsigned  sent_reserved;
  int unsigned  probes_sent;
  real          first_probe_time;
  real          first_event_time;
  real          last_marker_time;
  bit           event_seen;

  // Result port
  logic [63:0]  expected_records [$];
  bit           record_check;
  int unsigned  records_received;
  int unsigned  record_bytes;
  logic [63:0]  record_word;
  bit           record_gap;
  bit           record_capture;
  logic [63:0]  received_records [$];
  int unsigned  idle_samples;
  int unsigned  records_in_row;

  // Clock edges
  real          core_last_edge;
  real          res_last_edge;
  bit           res_edge_seen;
  real          core_release_time;

  // Ports in reset, judged only once the first reset has acted
  bit           checks_armed;
  bit           rst_n_was_low;
  bit           presetn_was_low;

  // Case files
  logic [31:0]  case_run      [0:3];
  logic [31:0]  case_meta     [0:7];
  logic [127:0] case_config   [0:2];
  logic [63:0]  case_map      [0:63];
  logic [63:0]  case_map_next [0:63];
  logic [63:0]  case_records  [0:MAX_RECORDS-1];
  logic [23:0]  case_events   [0:MAX_EVENTS-1];

  // Frame baseline
  logic [23:0]  base_hist;
  logic [23:0]  base_drop;
  logic [23:0]  base_malformed;
  logic [23:0]  base_reserved;
  logic [7:0]   base_frame_count;
  int unsigned  base_sent;
  longint       counted_events;

  // Reset runs
  real          release_time;
  bit           traffic_restart;
  int unsigned  released_sent;
  int unsigned  released_reserved;

  // Memory BIST
  bit           mbist_checking;
  real          mbist_done_time;

  // ==========================================================================
  // Bench tasks
  // ==========================================================================

  // The tasks are static methods because Verilator inlines module tasks at every call, which makes the
  // build too large to compile in reasonable time.
  class bench;

    // ------------------------------------------------------------------------
    // Reporting
    // ------------------------------------------------------------------------

    static function void fail(input string message);
      error_count++;
      $display("ERROR %t: %s", $realtime, message);
      if (error_count >= MAX_ERRORS) begin
        $display("BENCH FAIL: %0d errors, run stopped", error_count);
        $finish;
      end
    endfunction

    static function void note(input string message);
      $display("%t: %s", $realtime, message);
    endfunction

    static function string access_name(input bit write);
      if (write) return "write";
      return "read";
    endfunction

    // ------------------------------------------------------------------------
    // APB transfers
    // ------------------------------------------------------------------------

    // Inputs change 18 ns after the rising edge, at the late end of the board's input window
    static task apb_to_drive_point();
      real phase;
      phase = $realtime - apb_last_edge;
      if (phase > APB_INPUT_DELAY_NS) begin
        @(posedge apb_pclk);
        #(APB_INPUT_DELAY_NS);
      end
      else if (phase < APB_INPUT_DELAY_NS) begin
        #(APB_INPUT_DELAY_NS - phase);
      end
    endtask

    // Handed to the APB master process
    static task apb_transfer(input bit write, input logic [7:0] address, input logic [7:0] wdata,
                             output logic [7:0] rdata, output xfer_status_t status);
      request_write   = write;
      request_address = address;
      request_wdata   = wdata;
      apb_busy        = 1'b1;
      wait (!apb_busy);
      rdata  = response_rdata;
      status = response_status;
    endtask

    // ------------------------------------------------------------------------
    // Register shadow
    // ------------------------------------------------------------------------

    static function void shadow_init();
      for (int a = 0; a < 256; a++) begin
        rw_mask[a]       = 8'h00;
        shadow_value[a]  = 8'h00;
        shadow_other[a]  = 8'h00;
        shadow_either[a] = 1'b0;
      end
      rw_mask[ADDR_CTRL]       = 8'h01;
      rw_mask[ADDR_IRQ_ENABLE] = 8'h07;
      rw_mask[8'h08]           = 8'hFF;
      rw_mask[8'h09]           = 8'hFF;
      rw_mask[8'h0A]           = 8'h3F;
      for (int a = 8'h10; a <= 8'h27; a++) rw_mask[a] = 8'hFF;
      rw_mask[8'h17]           = 8'h7F;
      rw_mask[8'h27]           = 8'h7F;
      rw_mask[ADDR_MEM_SEL]    = 8'h0F;
      rw_mask[8'h31]           = 8'hFF;
      rw_mask[8'h32]           = 8'h01;
      for (int a = 8'h38; a <= 8'h3F; a++) rw_mask[a] = 8'hFF;
    endfunction

    static function bit is_rw(input logic [7:0] address);
      return rw_mask[address] != 8'h00;
    endfunction

    static function void shadow_written(input logic [7:0] address, input logic [7:0] data);
      shadow_value[address]  = data & rw_mask[address];
      shadow_either[address] = 1'b0;
    endfunction

    static function void shadow_maybe_written(input logic [7:0] address, input logic [7:0] data);
      if (!is_rw(address) || (data & rw_mask[address]) == shadow_value[address]) return;
      shadow_other[address]  = data & rw_mask[address];
      shadow_either[address] = 1'b1;
    endfunction

    static function void shadow_core_reset();
      for (int a = 0; a < 256; a++) begin
        shadow_value[a]  = 8'h00;
        shadow_either[a] = 1'b0;
      end
    endfunction

    // Checks a value read from a register and settles the shadow on it
    static function bit shadow_check(input logic [7:0] address, input logic [7:0] data);
      bit agrees;
      agrees = (data == shadow_value[address]) || (shadow_either[address] && data == shadow_other[address]);
      shadow_value[address]  = data;
      shadow_either[address] = 1'b0;
      return agrees;
    endfunction

    // ------------------------------------------------------------------------
    // Register access
    // ------------------------------------------------------------------------

    static task reg_write(input logic [7:0] address, input logic [7:0] data);
      logic [7:0]   unused;
      xfer_status_t status;
      apb_transfer(1'b1, address, data, unused, status);
      if (status != XFER_OK)
        fail($sformatf("write of 0x%02h to 0x%02h ends with %s", data, address, status.name()));
      if (is_rw(address)) shadow_written(address, data);
    endtask

    static task reg_write_if_changed(input logic [7:0] address, input logic [7:0] data);
      if (is_rw(address) && !shadow_either[address] && shadow_value[address] == (data & rw_mask[address])) return;
      reg_write(address, data);
    endtask

    static task reg_read(input logic [7:0] address, output logic [7:0] data);
      xfer_status_t status;
      apb_transfer(1'b0, address, 8'h00, data, status);
      if (status != XFER_OK)
        fail($sformatf("read of 0x%02h ends with %s", address, status.name()));
    endtask

    static task reg_expect(input logic [7:0] address, input logic [7:0] expected, input string what);
      logic [7:0] data;
      reg_read(address, data);
      if (data !== expected)
        fail($sformatf("%s: 0x%02h reads 0x%02h, expected 0x%02h", what, address, data, expected));
    endtask

    static task reg_expect_error(input bit write, input logic [7:0] address, input logic [7:0] data,
                                 input string what);
      logic [7:0]   unused;
      xfer_status_t status;
      apb_transfer(write, address, data, unused, status);
      if (status != XFER_ERROR)
        fail($sformatf("%s: %s of 0x%02h ends with %s, expected PSLVERR", what, access_name(write),
                       address, status.name()));
    endtask

    static task check_rw_registers(input string what);
      logic [7:0] data;
      logic [7:0] expected;
      logic [7:0] other;
      bit         either;
      for (int a = 0; a < 256; a++) begin
        if (is_rw(8'(a))) begin
          expected = shadow_value[a];
          other    = shadow_other[a];
          either   = shadow_either[a];
          reg_read(8'(a), data);
          if (!shadow_check(8'(a), data)) begin
            if (either)
              fail($sformatf("%s: 0x%02h reads 0x%02h, expected 0x%02h or 0x%02h", what, a, data, expected, other));
            else
              fail($sformatf("%s: 0x%02h reads 0x%02h, expected 0x%02h", what, a, data, expected));
          end
        end
      end
    endtask

    static task read_phase(output int phase);
      logic [7:0] status;
      reg_read(ADDR_STATUS, status);
      phase = int'(status[2:0]);
    endtask

    static task wait_for_phase(input int phase, input real timeout_ns, input string what);
      int  seen;
      real deadline;
      deadline = $realtime + timeout_ns;
      read_phase(seen);
      while (seen != phase) begin
        if ($realtime > deadline) begin
          fail($sformatf("%s: phase %0d after %0.0f ns, expected %0d", what, seen, timeout_ns, phase));
          return;
        end
        #500;
        read_phase(seen);
      end
    endtask

    // Reading the low byte latches the upper two
    static task read_counter(input logic [7:0] base, output logic [23:0] value);
      reg_read(base, value[7:0]);
      reg_read(base + 8'd1, value[15:8]);
      reg_read(base + 8'd2, value[23:16]);
    endtask

    static task read_event_counters(output logic [23:0] hist, output logic [23:0] drop,
                                    output logic [23:0] malformed, output logic [23:0] reserved);
      read_counter(ADDR_HIST_COUNT, hist);
      read_counter(ADDR_DROP_COUNT, drop);
      read_counter(ADDR_MALFORMED_COUNT, malformed);
      read_counter(ADDR_RESERVED_COUNT, reserved);
    endtask

    static task read_readout_cycles(output logic [15:0] value);
      reg_read(ADDR_READOUT_CYCLES, value[7:0]);
      reg_read(ADDR_READOUT_CYCLES + 8'd1, value[15:8]);
    endtask

    // ------------------------------------------------------------------------
    // Interrupt
    // ------------------------------------------------------------------------

    static task wait_for_irq(input real timeout_ns, input string what);
      real deadline;
      deadline = $realtime + timeout_ns;
      while (irq !== 1'b1 && $realtime < deadline) #20;
      if (irq !== 1'b1) fail($sformatf("%s: no irq within %0.0f ns", what, timeout_ns));
    endtask

    // irq follows IRQ_STATUS and IRQ_ENABLE within three apb_pclk cycles
    static task expect_irq(input bit level, input string what);
      repeat (3) @(posedge apb_pclk);
      #(APB_INPUT_DELAY_NS);
      if (irq !== level) fail($sformatf("%s: irq is %b, expected %b", what, irq, level));
    endtask

    static task clear_irq_status(input logic [7:0] bits, input string what);
      logic [7:0] status;
      reg_read(ADDR_IRQ_STATUS, status);
      if ((status & bits) != bits)
        fail($sformatf("%s: IRQ_STATUS 0x%02h lacks 0x%02h", what, status, bits));
      reg_write(ADDR_IRQ_STATUS, bits);
      reg_read(ADDR_IRQ_STATUS, status);
      if ((status & bits) != 8'h00)
        fail($sformatf("%s: IRQ_STATUS 0x%02h after clearing 0x%02h", what, status, bits));
    endtask

    // ------------------------------------------------------------------------
    // Indirect memory access
    // ------------------------------------------------------------------------

    static task mem_point(input int macro, input int address);
      reg_write_if_changed(ADDR_MEM_SEL, 8'(macro));
      reg_write_if_changed(ADDR_MEM_ADDR, 8'(address));
      reg_write_if_changed(ADDR_MEM_ADDR + 8'd1, 8'(address >> 8));
    endtask

    static task read_mem_data(output logic [63:0] word);
      logic [7:0] data;
      for (int i = 0; i < 8; i++) begin
        reg_read(ADDR_MEM_DATA + 8'(i), data);
        word[8*i +: 8] = data;
        shadow_written(ADDR_MEM_DATA + 8'(i), data);
      end
    endtask

    static task mem_read(input int macro, input int address, output logic [63:0] word);
      mem_point(macro, address);
      reg_write(ADDR_MEM_CMD, MEM_READ);
      read_mem_data(word);
    endtask

    static task mem_expect(input int macro, input int address, input logic [63:0] expected, input string what);
      logic [63:0] word;
      mem_read(macro, address, word);
      if (word !== expected)
        fail($sformatf("%s: macro %0d word %0d reads %016h, expected %016h", what, macro, address, word, expected));
    endtask

    static task map_write(input int pixel, input logic [63:0] word);
      mem_point(MACRO_GATE_MAP, pixel);
      for (int i = 0; i < 8; i++) reg_write_if_changed(ADDR_MEM_DATA + 8'(i), word[8*i +: 8]);
      reg_write(ADDR_MEM_CMD, MEM_WRITE);
    endtask

    // INIT and the fill write one word of every bank in a row each cycle, 512 cycles a row. The
    // phase is polled every 500 ns, which the slack covers.
    static function void check_clear_time(input string what, input real start);
      real elapsed;
      real nominal;
      elapsed = $realtime - start;
      nominal = CLEAR_CYCLES * core_period_ns;
      if (elapsed < nominal || elapsed > nominal + CLEAR_SLACK_NS)
        fail($sformatf("%s: takes %0.0f ns, expected %0d clk_core cycles (%0.0f ns)", what, elapsed,
                       CLEAR_CYCLES, nominal));
    endfunction

    static task fill_banks(input string what);
      int  phase;
      real start;
      start = $realtime;
      reg_write(ADDR_CMD, CMD_FILL_START);
      read_phase(phase);
      if (phase != PHASE_TEST) fail($sformatf("%s: phase %0d during the fill, expected %0d", what, phase, PHASE_TEST));
      wait_for_phase(PHASE_IDLE, INIT_LIMIT_NS, what);
      check_clear_time(what, start);
      clear_irq_status(IRQ_FILL_DONE, what);
    endtask

    // ------------------------------------------------------------------------
    // Sensor events
    // ------------------------------------------------------------------------

    static function logic [23:0] traffic_event();
      int unsigned pick;
      int unsigned chip;
      logic [5:0]  pixel;
      pick  = $urandom_range(99);
      pixel = 6'($urandom_range(63));
      if (pick < 2) return {4'b0001, 1'b1, 1'($urandom_range(1)), 12'($urandom_range(4095)), pixel};
      if (pick < 4) return {4'b0001, 2'b00, 12'(4032 + $urandom_range(63)), pixel};
      do chip = $urandom_range(62); while (!TRAFFIC_CODE[chip]);
      return {4'b0001, 2'b00, 12'(64 * chip + $urandom_range(63)), pixel};
    endfunction

    static task wait_sensor_idle();
      while (sensor_queue.size() > 0) @(posedge sns_clk);
      repeat (2) @(posedge sns_clk);
    endtask

    static task send_events(input int count, input logic [1:0] tag, input bit malformed);
      logic [11:0] time_unit;
      for (int i = 0; i < count; i++) begin
        time_unit = malformed ? 12'(4032 + $urandom_range(63)) : 12'($urandom_range(4031));
        sensor_queue.push_back({4'b0001, tag, time_unit, 6'($urandom_range(63))});
      end
      wait_sensor_idle();
    endtask

    // ------------------------------------------------------------------------
    // Result records
    // ------------------------------------------------------------------------

    static function void record_format_check(input logic [63:0] word);
      if (word[63:62] == 2'b01) begin
        if (word[47:44] != 4'h0) fail($sformatf("fine record %016h has bits set in byte 2 [7:4]", word));
      end
      else if (word[63:62] == 2'b10) begin
        if (word[54] || word[47:46] != 2'b00 || word[23:20] != 4'h0 || word[7:0] != 8'h00)
          fail($sformatf("coarse record %016h has reserved bits set", word));
      end
      else begin
        fail($sformatf("record %016h is neither fine nor coarse", word));
      end
    endfunction

    static function void record_done(input logic [63:0] word);
      logic [63:0] expected;
      records_received++;
      if (record_capture) begin
        record_format_check(word);
        received_records.push_back(word);
      end
      else if (!record_check) begin
        record_format_check(word);
      end
      else if (expected_records.size() == 0) begin
        fail($sformatf("unexpected record %016h (record %0d)", word, records_received));
      end
      else begin
        expected = expected_records.pop_front();
        if (word !== expected)
          fail($sformatf("record %0d is %016h, expected %016h", records_received, word, expected));
      end
    endfunction

    static task wait_records_done(input real timeout_ns, input string what);
      real deadline;
      deadline = $realtime + timeout_ns;
      while (expected_records.size() > 0 && $realtime < deadline) #50;
      if (expected_records.size() > 0) begin
        fail($sformatf("%s: %0d records missing, next expected %016h", what, expected_records.size(),
                       expected_records[0]));
        expected_records.delete();
      end
    endtask

    // ------------------------------------------------------------------------
    // Case files
    // ------------------------------------------------------------------------

    static function bit file_exists(input string path);
      int fd;
      fd = $fopen(path, "r");
      if (fd == 0) return 1'b0;
      $fclose(fd);
      return 1'b1;
    endfunction

    static function bit load_run(input string run);
      string path;
      path = $sformatf("tests/cases/%s/run.hex", run);
      if (!file_exists(path)) begin
        fail($sformatf("%s is missing", path));
        return 1'b0;
      end
      $readmemh(path, case_run);
      return 1'b1;
    endfunction

    static function bit load_frame(input string run, input int frame);
      string folder;
      string names [6];
      folder = $sformatf("tests/cases/%s/frame%0d", run, frame);
      names  = '{"meta.hex", "config.hex", "map.hex", "events.hex", "records.hex", "map_next.hex"};
      foreach (names[i]) begin
        if (!file_exists({folder, "/", names[i]})) begin
          fail($sformatf("%s/%s is missing", folder, names[i]));
          return 1'b0;
        end
      end
      $readmemh({folder, "/meta.hex"}, case_meta);
      $readmemh({folder, "/config.hex"}, case_config);
      $readmemh({folder, "/map.hex"}, case_map);
      $readmemh({folder, "/map_next.hex"}, case_map_next);
      if (case_meta[0] > MAX_EVENTS || case_meta[1] > MAX_RECORDS) begin
        fail($sformatf("%s is larger than the bench holds", folder));
        return 1'b0;
      end
      if (case_meta[0] > 0) $readmemh({folder, "/events.hex"}, case_events, 0, int'(case_meta[0]) - 1);
      if (case_meta[1] > 0) $readmemh({folder, "/records.hex"}, case_records, 0, int'(case_meta[1]) - 1);
      note($sformatf("%s: %0d event lines, %0d records", folder, case_meta[0], case_meta[1]));
      return 1'b1;
    endfunction

    static task write_case_config();
      for (int i = 0; i < 3; i++) reg_write_if_changed(ADDR_THRESHOLD + 8'(i), case_config[0][8*i +: 8]);
      for (int i = 0; i < 8; i++) reg_write_if_changed(ADDR_SHORT_CODE + 8'(i), case_config[1][8*i +: 8]);
      for (int i = 0; i < 16; i++) reg_write_if_changed(ADDR_LONG_CODE + 8'(i), case_config[2][8*i +: 8]);
    endtask

    static task write_case_map();
      for (int p = 0; p < 64; p++) map_write(p, case_map[p]);
    endtask

    static task check_case_map_next(input string what);
      for (int p = 0; p < 64; p++) mem_expect(MACRO_GATE_MAP, p, case_map_next[p], what);
    endtask

    static function void queue_case_records();
      for (int i = 0; i < int'(case_meta[1]); i++) expected_records.push_back(case_records[i]);
      record_check = 1'b1;
    endfunction

    static function void queue_case_events();
      for (int i = 0; i < int'(case_meta[0]); i++) sensor_queue.push_back(case_events[i]);
    endfunction

    // ------------------------------------------------------------------------
    // Frames
    // ------------------------------------------------------------------------

    static task reset_chip();
      rst_n       = 1'b0;
      apb_presetn = 1'b0;
      #(CORE_RESET_NS + 100.0);
      apb_presetn = 1'b1;
      #50;
      rst_n             = 1'b1;
      core_release_time = $realtime;

      // Accesses in the first APB cycles after the reset may end with PSLVERR until the core is seen alive
      #(4.0 * APB_PERIOD_NS);
    endtask

    static task bring_up();
      reset_chip();
      shadow_init();
      wait_for_phase(PHASE_IDLE, INIT_LIMIT_NS, "INIT after reset");
      check_clear_time("INIT after reset", core_release_time);
    endtask

    // Power-up of the reset runs, which start from a random state: both resets at their minimum
    // length, and the reset of the run released last (together for reset_both)
    static task power_up_resets(input int kind);
      rst_n = 1'b0;
      case (kind)
        RESET_CORE: begin
          apb_presetn = 1'b0;
          #(APB_RESET_NS);
          apb_presetn = 1'b1;
          #(CORE_RESET_NS - APB_RESET_NS);
          rst_n = 1'b1;
          core_release_time = $realtime;
        end
        RESET_APB: begin
          #(CORE_RESET_NS - APB_RESET_NS / 2.0);
          apb_presetn = 1'b0;
          #(APB_RESET_NS / 2.0);
          rst_n = 1'b1;
          core_release_time = $realtime;
          #(APB_RESET_NS / 2.0);
          apb_presetn = 1'b1;
        end
        default: begin
          #(CORE_RESET_NS - APB_RESET_NS);
          apb_presetn = 1'b0;
          #(APB_RESET_NS);
          rst_n             = 1'b1;
          apb_presetn       = 1'b1;
          core_release_time = $realtime;
        end
      endcase
      #(4.0 * APB_PERIOD_NS);
    endtask

    // Every register and output pin must hold its reset value, whatever the start state was
    static task bring_up_from_random_start(input int kind);
      string what;
      what = $sformatf("%s from a random start", test_name);
      power_up_resets(kind);
      shadow_init();
      wait_for_phase(PHASE_IDLE, INIT_LIMIT_NS, what);
      check_clear_time(what, core_release_time);
      check_all_addresses(what);
      if (irq !== 1'b0 || mbist_done !== 1'b0 || mbist_fail !== 1'b0 || res_valid !== 1'b0)
        fail($sformatf("%s: irq %b, mbist_done %b, mbist_fail %b, res_valid %b after reset", what, irq, mbist_done,
                       mbist_fail, res_valid));
    endtask

    static task frame_baseline();
      read_event_counters(base_hist, base_drop, base_malformed, base_reserved);
      reg_read(ADDR_FRAME_COUNT, base_frame_count);
      base_sent = sent_events;
    endtask

    // Events still in the FIFO when FRAME_END takes effect would be dropped, so the last ones pass first
    static task end_frame_by_command();
      #200;
      reg_write(ADDR_CMD, CMD_FRAME_END);
    endtask

    static task enter_acquire(input bit end_in_idle, input string what);
      reg_write(ADDR_CTRL, 8'h01);
      wait_for_phase(PHASE_ACQUIRE, 5000.0, what);
      if (end_in_idle) reg_write(ADDR_CTRL, 8'h00);
    endtask

    // Counter increases against meta.hex, with the probes in either the drop or the malformed count
    static task check_frame_counters(input string what, input int unsigned probes, output int unsigned probes_dropped);
      logic [23:0] hist;
      logic [23:0] drop;
      logic [23:0] malformed;
      logic [23:0] reserved;
      int unsigned delta_hist;
      int unsigned delta_drop;
      int unsigned delta_malformed;
      int unsigned delta_reserved;
      int unsigned sent;
      int unsigned counted;
      read_event_counters(hist, drop, malformed, reserved);
      delta_hist      = 32'(24'(hist - base_hist));
      delta_drop      = 32'(24'(drop - base_drop));
      delta_malformed = 32'(24'(malformed - base_malformed));
      delta_reserved  = 32'(24'(reserved - base_reserved));
      sent            = sent_events - base_sent;
      counted         = delta_hist + delta_drop + delta_malformed + delta_reserved + case_meta[7];
      probes_dropped  = delta_drop - case_meta[3];
      counted_events += longint'(counted);
      if (delta_hist != case_meta[2])
        fail($sformatf("%s: HIST_COUNT rose by %0d, expected %0d", what, delta_hist, case_meta[2]));
      if (delta_reserved != case_meta[5])
        fail($sformatf("%s: RESERVED_COUNT rose by %0d, expected %0d", what, delta_reserved, case_meta[5]));
      if (probes == 0) begin
        if (delta_drop != case_meta[3])
          fail($sformatf("%s: DROP_COUNT rose by %0d, expected %0d", what, delta_drop, case_meta[3]));
        if (delta_malformed != case_meta[4])
          fail($sformatf("%s: MALFORMED_COUNT rose by %0d, expected %0d", what, delta_malformed, case_meta[4]));
      end
      else if (delta_drop < case_meta[3] || delta_malformed < case_meta[4] ||
               (delta_drop - case_meta[3]) + (delta_malformed - case_meta[4]) != probes) begin
        fail($sformatf("%s: DROP_COUNT +%0d and MALFORMED_COUNT +%0d do not hold %0d probes over %0d and %0d",
                       what, delta_drop, delta_malformed, probes, case_meta[3], case_meta[4]));
      end
      if (sent != counted)
        fail($sformatf("%s: %0d events sent, counters and frame markers account for %0d", what, sent, counted));
    endtask

    static task finish_frame(input string what, input int end_phase, input int unsigned probes,
                             output int unsigned probes_dropped);
      wait_records_done(20000.0, what);
      check_frame_done(what, end_phase);
      check_frame_counters(what, probes, probes_dropped);
    endtask

    // One FRAME_DONE, FRAME_COUNT one higher and no second readout behind it
    static task check_frame_done(input string what, input int end_phase);
      logic [7:0] frame_count;
      int         phase;
      clear_irq_status(IRQ_FRAME_DONE, what);
      expect_irq(1'b0, what);
      read_phase(phase);
      if (phase != end_phase) fail($sformatf("%s: phase %0d after the readout, expected %0d", what, phase, end_phase));
      reg_read(ADDR_FRAME_COUNT, frame_count);
      if (frame_count != base_frame_count + 8'd1)
        fail($sformatf("%s: FRAME_COUNT %0d, expected %0d", what, frame_count, base_frame_count + 8'd1));
    endtask

    // One frame folder, ending in IDLE with the next map checked
    static task play_frame(input string run, input int frame);
      string       what;
      int unsigned unused;
      what = $sformatf("%s frame %0d", run, frame);
      if (!load_frame(run, frame)) return;

      write_case_config();
      if (case_meta[6] != 0) write_case_map();
      frame_baseline();
      enter_acquire(1'b1, what);

      queue_case_records();
      queue_case_events();
      wait_sensor_idle();
      if (case_meta[7] == 0) end_frame_by_command();

      wait_for_irq(READOUT_LIMIT_NS, what);
      finish_frame(what, PHASE_IDLE, 0, unused);
      check_case_map_next(what);
    endtask

    static task run_case_folder(input string run);
      bring_up();
      reg_write(ADDR_IRQ_ENABLE, IRQ_FRAME_DONE);
      if (!load_run(run)) return;
      if (case_run[1][0]) fill_banks($sformatf("%s fill", run));
      for (int frame = 0; frame < int'(case_run[0]); frame++) play_frame(run, frame);
    endtask

    // ------------------------------------------------------------------------
    // Run: frame end handoff
    // ------------------------------------------------------------------------

    // Waits for an APB drive point 2.0 to 2.5 ns after a clk_core edge. Every frame of a sweep then
    // meets the three clocks in the same alignment, so the cut that one frame measures holds for the next.
    static task align_to_core();
      apb_to_drive_point();
      while ($realtime - core_last_edge < ALIGN_PHASE_NS ||
             $realtime - core_last_edge >= ALIGN_PHASE_NS + ALIGN_WINDOW_NS) begin
        @(posedge apb_pclk);
        #(APB_INPUT_DELAY_NS);
      end
    endtask

    // records.hex of a sweep frame holds meta[1] records for every count from 1 to meta[2]
    static function bit load_count_records(input string run, input int frame);
      int lines;
      lines = int'(case_meta[1] * case_meta[2]);
      if (lines == 0 || lines > MAX_RECORDS) begin
        fail($sformatf("%s frame %0d: %0d record lines do not fit the bench", run, frame, lines));
        return 1'b0;
      end
      $readmemh($sformatf("tests/cases/%s/frame%0d/records.hex", run, frame), case_records, 0, lines - 1);
      return 1'b1;
    endfunction

    // The photons count in HIST_COUNT up to the cut and in DROP_COUNT after it. A marker that
    // ends the frame is counted nowhere, and all photons ahead of it are histogrammed.
    static task check_cut(input string what, input int marker_at, output int unsigned cut);
      logic [23:0] hist;
      logic [23:0] drop;
      logic [23:0] malformed;
      logic [23:0] reserved;
      int unsigned sent;
      int unsigned photons;
      int unsigned ended;
      int unsigned block;
      read_event_counters(hist, drop, malformed, reserved);
      cut     = 32'(24'(hist - base_hist));
      sent    = sent_events - base_sent;
      photons = case_meta[0];
      ended   = sent - cut - 32'(24'(drop - base_drop));
      if (malformed != base_malformed || reserved != base_reserved)
        fail($sformatf("%s: MALFORMED_COUNT or RESERVED_COUNT rose", what));
      if (cut == 0 || cut > photons) begin
        fail($sformatf("%s: HIST_COUNT rose by %0d of %0d photons", what, cut, photons));
        return;
      end
      if (marker_at < 0 && (ended != 0 || cut == photons))
        fail($sformatf("%s: CMD.FRAME_END cut after photon %0d, %0d events unaccounted", what, cut, ended));
      if (marker_at >= 0 && (ended > 1 || cut > marker_at || (ended == 1 && cut != marker_at)))
        fail($sformatf("%s: %0d photons histogrammed with the marker at %0d, %0d events unaccounted", what,
                       cut, marker_at, ended));
      if (ended == 1) note($sformatf("%s: %0d photons histogrammed, frame ended by the marker", what, cut));
      else note($sformatf("%s: %0d photons histogrammed, frame ended by CMD.FRAME_END", what, cut));

      block = (cut - 1) * case_meta[1];
      if (received_records.size() != int'(case_meta[1]))
        fail($sformatf("%s: %0d records, expected %0d", what, received_records.size(), case_meta[1]));
      foreach (received_records[i]) begin
        if (i < int'(case_meta[1]) && received_records[i] !== case_records[block + i])
          fail($sformatf("%s: record %0d is %016h, expected %016h for %0d photons", what, i + 1,
                         received_records[i], case_records[block + i], cut));
      end
    endtask

    // CMD.FRAME_END written shift sensor cycles later against the photons, with a frame marker
    // at index marker_at when it is not negative
    static task cut_frame(input string run, input int frame, input int shift, input int marker_at,
                          output int unsigned cut);
      string what;
      what = $sformatf("%s frame %0d", run, frame);
      cut  = 0;
      if (!load_frame(run, frame) || !load_count_records(run, frame)) return;
      write_case_config();
      if (case_meta[6] != 0) write_case_map();
      frame_baseline();
      enter_acquire(1'b1, what);
      received_records.delete();
      record_capture = 1'b1;

      align_to_core();
      fork
        begin
          #(SWEEP_STREAM_NS - shift * SNS_PERIOD_NS);
          for (int i = 0; i < int'(case_meta[0]); i++) begin
            if (i == marker_at) sensor_queue.push_back(MARKER_EVENT);
            sensor_queue.push_back(case_events[i]);
          end
        end
        begin
          #(SWEEP_WRITE_NS);
          reg_write(ADDR_CMD, CMD_FRAME_END);
        end
      join
      wait_sensor_idle();

      wait_for_irq(READOUT_LIMIT_NS, what);
      check_frame_done(what, PHASE_IDLE);
      record_capture = 1'b0;
      check_cut(what, marker_at, cut);
    endtask

    // The marker frames take the cut of the first sweep frame, whose alignment they repeat
    static task run_handoff();
      int unsigned cut;
      int unsigned reference;
      int          offsets;
      int          markers;
      bring_up();
      reg_write(ADDR_IRQ_ENABLE, IRQ_FRAME_DONE);
      if (!load_run("handoff")) return;
      offsets = int'(case_run[2]);
      markers = int'(case_run[3]);

      for (int frame = 0; frame < offsets; frame++) begin
        cut_frame("handoff", frame, frame, -1, cut);
        if (frame == 0) reference = cut;
      end
      for (int index = 0; index < markers; index++)
        cut_frame("handoff", offsets + index, 0, int'(reference) + index - markers / 2, cut);
      for (int frame = offsets + markers; frame < int'(case_run[0]); frame++) play_frame("handoff", frame);
    endtask

    // ------------------------------------------------------------------------
    // Run: workload
    // ------------------------------------------------------------------------

    // readout_cycles is measured with probe events sent behind the frame marker. Each probe is dropped
    // until the chip is back in ACQUIRE and counted as malformed from then on, so the dropped probes
    // give the first probe decoded in ACQUIRE to within one sensor cycle.
    static task run_workload();
      int unsigned probes_dropped;
      int unsigned readout_cycles;
      int unsigned total_sent;
      logic [15:0] register_cycles;
      real         marker_time;

      bring_up();
      reg_write(ADDR_IRQ_ENABLE, IRQ_FRAME_DONE);
      counted_events = 0;
      total_sent     = sent_events;

      // Frame 0 on the host map, back in ACQUIRE after its readout
      if (!load_frame("workload", 0)) return;
      if (case_meta[7] == 0) fail("workload frame 0 must end with a frame marker");
      write_case_config();
      if (case_meta[6] != 0) write_case_map();
      frame_baseline();
      enter_acquire(1'b0, "workload frame 0");
      queue_case_records();
      queue_case_events();
      probes_sent   = 0;
      probe_traffic = 1'b1;
      wait_sensor_idle();
      marker_time = last_marker_time;
      wait_for_irq(READOUT_LIMIT_NS, "workload frame 0");
      #2000;
      probe_traffic = 1'b0;
      #200;
      finish_frame("workload frame 0", PHASE_ACQUIRE, probes_sent, probes_dropped);
      readout_cycles = int'($ceil((first_probe_time + probes_dropped * SNS_PERIOD_NS - marker_time) / core_period_ns));
      read_readout_cycles(register_cycles);
      note($sformatf("workload frame 0: %0d probes dropped, readout %0d core cycles, READOUT_CYCLES %0d",
                     probes_dropped, readout_cycles, register_cycles));
      if (register_cycles == 16'd0 || 32'(register_cycles) > readout_cycles || readout_cycles - register_cycles > 64)
        fail($sformatf("READOUT_CYCLES %0d against %0d measured at the ports", register_cycles, readout_cycles));

      // Frame 1 on the allocated map, ending in IDLE so that the next map can be read
      if (!load_frame("workload", 1)) return;
      if (case_meta[6] != 0) fail("workload frame 1 must use the allocated map");
      write_case_config();
      reg_write(ADDR_CTRL, 8'h00);
      frame_baseline();
      queue_case_records();
      queue_case_events();
      wait_sensor_idle();
      if (case_meta[7] == 0) end_frame_by_command();
      wait_for_irq(READOUT_LIMIT_NS, "workload frame 1");
      finish_frame("workload frame 1", PHASE_IDLE, 0, probes_dropped);
      check_case_map_next("workload frame 1");

      total_sent = sent_events - total_sent;
      $display("FIGURE readout_cycles %0d", readout_cycles);
      $display("FIGURE lost_events %0d", longint'(total_sent) - counted_events);
    endtask

    // ------------------------------------------------------------------------
    // Runs: power windows
    // ------------------------------------------------------------------------

    static task run_virus_events();
      int unsigned unused;
      bring_up();
      reg_write(ADDR_IRQ_ENABLE, IRQ_FRAME_DONE);
      if (!load_frame("virus_events", 0)) return;
      write_case_config();
      if (case_meta[6] != 0) write_case_map();
      frame_baseline();
      enter_acquire(1'b1, "virus_events");
      queue_case_records();
      event_seen = 1'b0;
      queue_case_events();
      wait_sensor_idle();
      $display("FIGURE virus_events_start_ns %0d", longint'(first_event_time));
      $display("FIGURE virus_events_end_ns %0d", longint'(case_meta[7] != 0 ? last_marker_time : $realtime));
      if (case_meta[7] == 0) end_frame_by_command();
      wait_for_irq(READOUT_LIMIT_NS, "virus_events");
      finish_frame("virus_events", PHASE_IDLE, 0, unused);
      check_case_map_next("virus_events");
    endtask

    // The readout starts from IDLE on histograms of the fill command
    static task run_virus_readout();
      int unsigned unused;
      bring_up();
      reg_write(ADDR_IRQ_ENABLE, IRQ_FRAME_DONE);
      if (!load_run("virus_readout") || !load_frame("virus_readout", 0)) return;
      if (!case_run[1][0]) fail("virus_readout must start from the fill pattern");

      // The INIT after the reset is the window of the clear's power figure. Its end is the
      // nominal clear length, since the phase is only polled every 500 ns.
      $display("FIGURE init_clear_start_ns %0d", longint'(core_release_time));
      $display("FIGURE init_clear_end_ns %0d", longint'(core_release_time + CLEAR_CYCLES * core_period_ns));
      write_case_config();
      fill_banks("virus_readout fill");
      if (case_meta[6] != 0) write_case_map();
      frame_baseline();
      queue_case_records();
      reg_write(ADDR_CMD, CMD_FRAME_END);
      $display("FIGURE virus_readout_start_ns %0d", longint'(xfer_done_edge));
      wait_for_irq(READOUT_LIMIT_NS, "virus_readout");
      $display("FIGURE virus_readout_end_ns %0d", longint'($realtime));
      finish_frame("virus_readout", PHASE_IDLE, 0, unused);
      check_case_map_next("virus_readout");
    endtask

    // ------------------------------------------------------------------------
    // Runs: resets
    // ------------------------------------------------------------------------

    // Transfers in flight go to registers that carry no traffic settings
    static function logic [7:0] pick_target(input logic [7:0] avoid);
      logic [7:0] address;
      do begin
        case ($urandom_range(2))
          0:       address = ADDR_LONG_CODE + 8'($urandom_range(15));
          1:       address = ADDR_MEM_DATA + 8'($urandom_range(7));
          default: address = ADDR_MEM_SEL + 8'($urandom_range(2));
        endcase
      end while (address == avoid);
      return address;
    endfunction

    static function logic [7:0] fresh_value(input logic [7:0] address);
      logic [7:0] value;
      do value = 8'($urandom) & rw_mask[address];
      while (value == shadow_value[address] || (value == 8'h00 && rw_mask[address] != 8'h01));
      return value;
    endfunction

    static task write_distinct_values();
      logic [7:0] address;
      for (int a = 0; a < 256; a++) begin
        address = 8'(a);
        if (is_rw(address) && address != ADDR_CTRL && address != ADDR_IRQ_ENABLE &&
            (address < ADDR_THRESHOLD || address > ADDR_SHORT_CODE + 8'd7))
          reg_write_if_changed(address, fresh_value(address));
      end
    endtask

    static task start_traffic();
      wait_for_phase(PHASE_IDLE, INIT_LIMIT_NS, "INIT after reset");
      for (int i = 0; i < 8; i++) reg_write_if_changed(ADDR_SHORT_CODE + 8'(i), TRAFFIC_CODE[8*i +: 8]);
      for (int i = 0; i < 3; i++) reg_write_if_changed(ADDR_THRESHOLD + 8'(i), 8'h00);
      write_distinct_values();
      reg_write_if_changed(ADDR_IRQ_ENABLE, IRQ_FRAME_DONE);
      reg_write(ADDR_CTRL, 8'h01);
      random_traffic  = 1'b1;
      traffic_restart = 1'b0;
    endtask

    static task ensure_records_flowing();
      int  phase;
      real deadline;
      for (int attempt = 0; attempt < 6; attempt++) begin
        read_phase(phase);
        if (phase == PHASE_ACQUIRE) begin
          #3000;
          reg_write(ADDR_CMD, CMD_FRAME_END);
        end
        deadline = $realtime + 15000.0;
        while (res_valid !== 1'b1 && $realtime < deadline) #20;
        if (res_valid === 1'b1) return;
      end
      fail("no records flow from the readout");
    endtask

    static function void snapshot_release();
      release_time      = $realtime;
      released_sent     = sent_events;
      released_reserved = sent_reserved;
    endfunction

    // Events pause from 30 ns before rst_n rises to 200 ns after, so each one is either in the reset or after it
    static task pulse_resets(input int kind, input int variant, output real assert_time);
      assert_time = $realtime;
      case (kind)
        RESET_CORE: begin
          rst_n = 1'b0;
          #(CORE_RESET_NS - 30.0);
          sensor_pause_until = $realtime + 230.0;
          #30;
          rst_n = 1'b1;
          snapshot_release();
        end
        RESET_APB: begin
          apb_presetn = 1'b0;
          #(APB_RESET_NS);
          apb_presetn = 1'b1;
        end
        default: begin
          if (variant % 2 == 0) begin
            rst_n       = 1'b0;
            apb_presetn = 1'b0;
            #(APB_RESET_NS);
            apb_presetn = 1'b1;
            #(CORE_RESET_NS - APB_RESET_NS - 30.0);
          end
          else begin
            rst_n = 1'b0;
            #(CORE_RESET_NS - APB_RESET_NS);
            apb_presetn = 1'b0;
            #(APB_RESET_NS - 30.0);
          end
          sensor_pause_until = $realtime + 230.0;
          #30;
          rst_n       = 1'b1;
          apb_presetn = 1'b1;
          snapshot_release();
        end
      endcase
    endtask

    // Events sent during the core reset must leave no trace, and those after it are dropped in INIT
    static task check_events_after_reset(input string what);
      logic [23:0] hist;
      logic [23:0] drop;
      logic [23:0] malformed;
      logic [23:0] reserved;
      int unsigned sent;
      int unsigned reserved_sent;
      while ($realtime < release_time + 1200.0) #50;
      random_traffic = 1'b0;
      #200;
      sent          = sent_events - released_sent;
      reserved_sent = sent_reserved - released_reserved;
      read_event_counters(hist, drop, malformed, reserved);
      if (hist != 0 || malformed != 0)
        fail($sformatf("%s: HIST_COUNT %0d and MALFORMED_COUNT %0d in INIT after the reset", what, hist, malformed));
      if (drop != 24'(sent - reserved_sent) || reserved != 24'(reserved_sent))
        fail($sformatf("%s: DROP_COUNT %0d and RESERVED_COUNT %0d, expected %0d and %0d from the later events",
                       what, drop, reserved, sent - reserved_sent, reserved_sent));
    endtask

    static task reset_iteration(input int kind, input bit write, input real offset_ns, input int variant);
      bit           write_after;
      string        what;
      logic [7:0]   target;
      logic [7:0]   data;
      logic [7:0]   rdata;
      logic [7:0]   before_value;
      logic [7:0]   before_other;
      bit           before_either;
      xfer_status_t status;
      logic [7:0]   target_after;
      logic [7:0]   data_after;
      logic [7:0]   rdata_after;
      xfer_status_t status_after;
      bit           core_hit;
      bit           definite;
      real          assert_time;
      logic [7:0]   pending;

      what     = $sformatf("%s %s at +%0.1f ns", test_name, access_name(write), offset_ns);
      core_hit = (kind != RESET_APB);
      if (traffic_restart) start_traffic();
      ensure_records_flowing();
      #($urandom_range(3000) * 1.0);

      reg_read(ADDR_IRQ_STATUS, pending);
      target        = pick_target(8'hFF);
      data          = fresh_value(target);
      before_value  = shadow_value[target];
      before_other  = shadow_other[target];
      before_either = shadow_either[target];

      apb_to_drive_point();
      fork
        apb_transfer(write, target, data, rdata, status);
        begin
          #(offset_ns);
          pulse_resets(kind, variant, assert_time);
        end
      join

      // The transfer in flight
      if (status == XFER_HUNG) fail($sformatf("%s: transfer to 0x%02h hangs", what, target));
      if (!core_hit && status == XFER_ERROR)
        fail($sformatf("%s: PSLVERR from 0x%02h with the core running", what, target));
      definite = (status == XFER_OK) && (!core_hit || xfer_done_edge <= assert_time);
      if (!write && status == XFER_OK &&
          !(rdata == before_value || (before_either && rdata == before_other) || (core_hit && rdata == 8'h00)))
        fail($sformatf("%s: read of 0x%02h returns 0x%02h, expected 0x%02h", what, target, rdata, before_value));
      if (core_hit) begin
        shadow_core_reset();
        traffic_restart = 1'b1;
      end
      if (write && definite && !core_hit) shadow_written(target, data);
      else if (write && !definite) shadow_maybe_written(target, data);

      // The access in the first cycle after the reset
      target_after = pick_target(target);
      data_after   = fresh_value(target_after);
      write_after  = 1'($urandom_range(1));
      apb_transfer(write_after, target_after, data_after, rdata_after, status_after);
      if (status_after == XFER_OK) begin
        if (write_after) shadow_written(target_after, data_after);
        else if (!shadow_check(target_after, rdata_after))
          fail($sformatf("%s: first read after the reset returns 0x%02h from 0x%02h", what, rdata_after, target_after));
      end
      else if (status_after == XFER_ERROR) begin
        if (!core_hit)
          fail($sformatf("%s: access to 0x%02h set up at %t, after apb_presetn rose at %t, ends with PSLVERR at %t",
                         what, target_after, xfer_setup_edge, assert_time + APB_RESET_NS, xfer_done_edge));
        if (write_after) shadow_maybe_written(target_after, data_after);
      end
      else begin
        fail($sformatf("%s: first access after the reset ends with %s", what, status_after.name()));
      end

      note($sformatf("%s: transfer in flight %s, first access after the reset %s", what, status.name(),
                     status_after.name()));

      // A core reset clears IRQ_STATUS, while an interrupt still pending brings irq back after an APB reset
      if (core_hit && irq !== 1'b0) fail($sformatf("%s: irq high after the core reset", what));
      if (!core_hit && pending[0]) expect_irq(1'b1, what);

      if (core_hit) check_events_after_reset(what);
      check_rw_registers(what);
    endtask

    // A long core reset, in which every transfer must end at once with PSLVERR and change nothing
    static task long_core_reset(input int kind);
      int unsigned  refused;
      logic [7:0]   target;
      logic [7:0]   rdata;
      xfer_status_t status;
      real          start;

      if (traffic_restart) start_traffic();
      ensure_records_flowing();
      start = $realtime;
      rst_n = 1'b0;
      if (kind == RESET_BOTH) begin
        apb_presetn = 1'b0;
        #(APB_RESET_NS);
        apb_presetn = 1'b1;
      end
      #300;
      refused = 0;
      for (int i = 0; i < 8; i++) begin
        target = pick_target(8'hFF);
        apb_transfer(i % 2 == 1, target, fresh_value(target), rdata, status);
        if (xfer_core_dead_at_setup) refused++;
      end
      while ($realtime < start + 2970.0) #10;
      sensor_pause_until = $realtime + 230.0;
      #30;
      rst_n = 1'b1;
      snapshot_release();
      if (refused < 8) fail($sformatf("long core reset: only %0d transfers set up inside the reset", refused));
      shadow_core_reset();
      traffic_restart = 1'b1;
      check_events_after_reset("long core reset");
      check_rw_registers("long core reset");
    endtask

    static task run_reset(input int kind);
      real        transfer_ns;
      real        start;
      real        offset_ns;
      int         steps;
      int         iteration;
      logic [7:0] data;

      bring_up_from_random_start(kind);
      start_traffic();

      // One offset in every clk_core cycle of a transfer and of the cycle after it
      apb_to_drive_point();
      start = $realtime;
      reg_read(ADDR_LONG_CODE, data);
      transfer_ns = $realtime - start;
      steps       = int'($ceil((transfer_ns + APB_PERIOD_NS) / core_period_ns));
      note($sformatf("%s: an APB read takes %0.0f ns, %0d reset offsets", test_name, transfer_ns, steps + 1));

      iteration = 0;
      for (int write = 0; write < 2; write++) begin
        for (int step = 0; step <= steps; step++) begin
          offset_ns = (step + $urandom_range(999) / 1000.0) * core_period_ns;
          reset_iteration(kind, write == 1, offset_ns, iteration);
          iteration++;
        end
      end
      if (kind != RESET_APB) long_core_reset(kind);
    endtask

    // ------------------------------------------------------------------------
    // Run: memory BIST
    // ------------------------------------------------------------------------

    static task pulse_mbist_pin();
      @(negedge clk_core);
      mbist_start = 1'b1;
      repeat (6) @(negedge clk_core);
      mbist_start = 1'b0;
    endtask

    static task wait_for_mbist_done(input real start, input real limit_ns, input string what, output real duration);
      while (mbist_done !== 1'b1 && $realtime < start + limit_ns) #50;
      if (mbist_done !== 1'b1) fail($sformatf("%s: mbist_done does not rise", what));
      duration = mbist_done_time - start;
    endtask

    static task check_mbist_result(input string what);
      logic [7:0] status;
      if (mbist_fail !== 1'b0) fail($sformatf("%s: mbist_fail is high", what));
      reg_read(ADDR_STATUS, status);
      if (status[5:4] != 2'b01)
        fail($sformatf("%s: STATUS 0x%02h, expected MBIST_DONE and no MBIST_FAIL", what, status));
      reg_expect(ADDR_FAIL_MAP, 8'h00, what);
      reg_expect(ADDR_FAIL_MAP + 8'd1, 8'h00, what);
      expect_irq(1'b1, what);
      clear_irq_status(IRQ_MBIST_DONE, what);
      expect_irq(1'b0, what);
    endtask

    static task check_cleared_by_init(input string what);
      mem_expect(5, 2, 64'h0, what);
      mem_expect(0, 511, 64'h0, what);
      mem_expect(11, 300, 64'h0, what);
      mem_expect(MACRO_GATE_MAP, 7, 64'h0, what);
    endtask

    static task prepare_memories(input string what);
      fill_banks(what);
      mem_expect(5, 2, 64'h0000_0000_AAAA_5555, what);
      mem_expect(0, 511, 64'h0000_0000_5555_AAAA, what);
      mem_expect(11, 300, 64'h0000_0000_AAAA_5555, what);
      map_write(7, 64'h0005_2345_0004_5F41);
    endtask

    // After a single BIST the chip settles in the given phase and stays done
    static task check_no_second_run(input int phase, input string what);
      int seen;
      wait_for_phase(phase, INIT_LIMIT_NS, what);
      #5000;
      read_phase(seen);
      if (seen != phase || mbist_done !== 1'b1) fail($sformatf("%s: a second BIST run started", what));
    endtask

    static task run_mbist();
      real        single_ns;
      real        run_ns;
      real        start;
      int         phase;
      logic [7:0] status;

      bring_up();
      if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) fail("mbist_done or mbist_fail high after reset");
      reg_expect(ADDR_STATUS, 8'h01, "STATUS in IDLE after reset");
      mbist_checking = 1'b1;
      reg_write(ADDR_IRQ_ENABLE, IRQ_MBIST_DONE);

      // From the pin
      prepare_memories("BIST from the pin");
      start = $realtime;
      pulse_mbist_pin();
      reg_read(ADDR_STATUS, status);
      if (status[2:0] != 3'(PHASE_TEST) || !status[3] || status[4])
        fail($sformatf("BIST from the pin: STATUS 0x%02h while running", status));
      if (mbist_done !== 1'b0) fail("BIST from the pin: mbist_done high while running");
      wait_for_mbist_done(start, 1000000.0, "BIST from the pin", single_ns);
      note($sformatf("BIST run takes %0.0f ns", single_ns));
      check_mbist_result("BIST from the pin");
      wait_for_phase(PHASE_IDLE, INIT_LIMIT_NS, "INIT after BIST");
      check_cleared_by_init("INIT after BIST from the pin");

      // From CMD together with FILL_START, which loses, and a pin start during the run, which is ignored
      prepare_memories("BIST from CMD");
      start = $realtime;
      reg_write(ADDR_CMD, CMD_MBIST_START | CMD_FILL_START);
      repeat (20) @(posedge clk_core);
      if (mbist_done !== 1'b0) fail("BIST from CMD: mbist_done still high after the start");
      #(single_ns / 3.0);
      pulse_mbist_pin();
      wait_for_mbist_done(start, 2.0 * single_ns, "BIST from CMD", run_ns);
      if (run_ns > 1.1 * single_ns)
        fail($sformatf("BIST from CMD: run of %0.0f ns against %0.0f ns from the pin", run_ns, single_ns));
      check_mbist_result("BIST from CMD");
      reg_read(ADDR_IRQ_STATUS, status);
      if (status[2]) fail("BIST from CMD: FILL_START in the same write was not ignored");
      check_no_second_run(PHASE_IDLE, "BIST from CMD with a pin start during the run");
      check_cleared_by_init("INIT after BIST from CMD");

      // Pin and CMD together during ACQUIRE, held until the frame's readout ends
      reg_write(ADDR_CTRL, 8'h01);
      wait_for_phase(PHASE_ACQUIRE, 5000.0, "ACQUIRE before a pending BIST");
      fork
        reg_write(ADDR_CMD, CMD_MBIST_START);
        begin
          #($urandom_range(150) * 1.0);
          pulse_mbist_pin();
        end
      join
      repeat (20) @(posedge clk_core);
      reg_read(ADDR_STATUS, status);
      if (status[2:0] != 3'(PHASE_ACQUIRE) || !status[3])
        fail($sformatf("pending BIST: STATUS 0x%02h, expected ACQUIRE with MBIST_BUSY", status));
      reg_write(ADDR_CMD, CMD_FRAME_END);
      start = $realtime;
      do read_phase(phase); while (phase != PHASE_TEST && $realtime < start + READOUT_LIMIT_NS);
      if (phase != PHASE_TEST) fail("pending BIST does not start after the readout");
      start = $realtime;
      wait_for_mbist_done(start, 2.0 * single_ns, "pending BIST", run_ns);
      if (run_ns > 1.1 * single_ns)
        fail($sformatf("pending BIST from pin and CMD: run of %0.0f ns against %0.0f ns", run_ns, single_ns));
      check_mbist_result("pending BIST");
      check_no_second_run(PHASE_ACQUIRE, "BIST from pin and CMD together");
      reg_expect(ADDR_FRAME_COUNT, 8'h01, "pending BIST");

      // From the pin during a fill, held until the fill ends
      reg_write(ADDR_CTRL, 8'h00);
      reg_write(ADDR_CMD, CMD_FRAME_END);
      wait_for_phase(PHASE_IDLE, READOUT_LIMIT_NS, "IDLE before a BIST during a fill");
      reg_write(ADDR_CMD, CMD_FILL_START);
      pulse_mbist_pin();
      reg_read(ADDR_STATUS, status);
      if (status[2:0] != 3'(PHASE_TEST) || !status[3] || !status[4])
        fail($sformatf("BIST during a fill: STATUS 0x%02h, expected the fill running and the last BIST done", status));
      start = $realtime;
      while (mbist_done !== 1'b0 && $realtime < start + INIT_LIMIT_NS) #50;
      if (mbist_done !== 1'b0) fail("BIST during a fill does not start after the fill");
      clear_irq_status(IRQ_FILL_DONE, "BIST during a fill");
      start = $realtime;
      wait_for_mbist_done(start, 2.0 * single_ns, "BIST during a fill", run_ns);
      check_mbist_result("BIST during a fill");
      check_no_second_run(PHASE_IDLE, "BIST during a fill");
      check_cleared_by_init("INIT after BIST during a fill");

      // Stuck-at-0 cell planted in bit 0 of word 166 of every bank. March C- must find it in all 12
      // banks and not in the gate map, and a fill must then read back with that bit cleared through
      // the functional read path.
      mbist_checking        = 1'b0;
      macro_fault::address   = 9'd166;
      macro_fault::stuck_low = 32'h0000_0001;
      macro_fault::enable    = 1'b1;
      start = $realtime;
      reg_write(ADDR_CMD, CMD_MBIST_START);
      wait_for_mbist_done(start, 2.0 * single_ns, "BIST with a stuck cell", run_ns);
      if (mbist_fail !== 1'b1) fail("BIST with a stuck cell: mbist_fail is low");
      reg_read(ADDR_STATUS, status);
      if (status[5:4] != 2'b11)
        fail($sformatf("BIST with a stuck cell: STATUS 0x%02h, expected MBIST_DONE and MBIST_FAIL", status));
      reg_expect(ADDR_FAIL_MAP, 8'hFF, "BIST with a stuck cell");
      reg_expect(ADDR_FAIL_MAP + 8'd1, 8'h0F, "BIST with a stuck cell");
      clear_irq_status(IRQ_MBIST_DONE, "BIST with a stuck cell");
      wait_for_phase(PHASE_IDLE, INIT_LIMIT_NS, "INIT after BIST with a stuck cell");
      fill_banks("fill with a stuck cell");
      for (int macro = 0; macro < 12; macro++) begin
        mem_expect(macro, 166, 64'h0000_0000_AAAA_5554, "fill with a stuck cell");
        mem_expect(macro, 167, 64'h0000_0000_5555_AAAA, "fill with a stuck cell");
      end
      macro_fault::enable = 1'b0;

      // A core reset takes mbist_done low
      mbist_checking = 1'b0;
      rst_n = 1'b0;
      #(CORE_RESET_NS);
      if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) fail("mbist_done or mbist_fail high in core reset");
      rst_n = 1'b1;
      #(4.0 * APB_PERIOD_NS);
      wait_for_phase(PHASE_IDLE, INIT_LIMIT_NS, "INIT after the core reset");
      if (mbist_done !== 1'b0) fail("mbist_done high after the core reset");
    endtask

    // ------------------------------------------------------------------------
    // Run: memory BIST, start against an indirect access
    // ------------------------------------------------------------------------

    static function string race_kind_name(input int kind);
      case (kind)
        RACE_MAP_READ:  return "gate map read";
        RACE_MAP_WRITE: return "gate map write";
        default:        return "bank read";
      endcase
    endfunction

    static task write_mem_data(input logic [63:0] word);
      for (int i = 0; i < 8; i++) reg_write_if_changed(ADDR_MEM_DATA + 8'(i), word[8*i +: 8]);
    endtask

    // MEM_DATA before the command, and after one that completes. A read command is preceded by a
    // read of another word, so that one returning the macro's last output or a stale read-path
    // register is caught.
    static task race_prepare(input int kind, input string what, output logic [63:0] untouched,
                             output logic [63:0] expected);
      case (kind)
        RACE_MAP_READ: begin
          map_write(RACE_MAP_WORD, RACE_READ_WORD);
          mem_expect(MACRO_GATE_MAP, RACE_MAP_OTHER, 64'h0, what);
          mem_point(MACRO_GATE_MAP, RACE_MAP_WORD);
          expected = RACE_READ_WORD;
        end
        RACE_MAP_WRITE: begin
          mem_point(MACRO_GATE_MAP, RACE_MAP_WORD);
          expected = RACE_WRITE_WORD;
        end
        default: begin
          fill_banks(what);
          mem_expect(RACE_BANK, RACE_BANK_WORD + 1, RACE_BANK_ODD, what);
          mem_point(RACE_BANK, RACE_BANK_WORD);
          expected = RACE_BANK_EVEN;
        end
      endcase
      untouched = (kind == RACE_MAP_WRITE) ? RACE_WRITE_WORD : RACE_UNTOUCHED;
      write_mem_data(untouched);
    endtask

    // rst_n alone at its minimum length, then INIT
    static task restart_core(input string what);
      rst_n = 1'b0;
      #(CORE_RESET_NS);
      rst_n             = 1'b1;
      core_release_time = $realtime;
      #(4.0 * APB_PERIOD_NS);
      shadow_core_reset();
      wait_for_phase(PHASE_IDLE, INIT_LIMIT_NS, what);
      check_clear_time(what, core_release_time);
      reg_write(ADDR_IRQ_ENABLE, IRQ_MBIST_DONE);
    endtask

    static task wait_for_race_run(input string what, input bit was_done, input real pulse_time);
      logic [7:0] status;
      if (was_done) begin
        while (mbist_done === 1'b1 && $realtime < pulse_time + RACE_START_LIMIT_NS) #10;
        if (mbist_done === 1'b1) fail($sformatf("%s: mbist_done stays high, no BIST run starts", what));
      end
      reg_read(ADDR_STATUS, status);
      while (status[2:0] != 3'(PHASE_TEST) && $realtime < pulse_time + RACE_START_LIMIT_NS)
        reg_read(ADDR_STATUS, status);
      if (status[2:0] != 3'(PHASE_TEST) || !status[3] || status[4])
        fail($sformatf("%s: STATUS 0x%02h after the MEM_CMD transfer, expected a BIST run", what, status));
      if (mbist_done !== 1'b0) fail($sformatf("%s: mbist_done high while the run is under way", what));
    endtask

    static task race_iteration(input int kind, input int offset, input bit full_run, inout int unsigned accepted,
                               inout int unsigned refused);
      string        what;
      logic [7:0]   command;
      logic [7:0]   unused;
      logic [63:0]  untouched;
      logic [63:0]  expected;
      logic [63:0]  word;
      xfer_status_t status;
      real          setup_edge;
      real          pulse_time;
      real          duration;
      bit           was_done;

      what    = $sformatf("%s at +%0d ns", race_kind_name(kind), offset);
      command = (kind == RACE_MAP_WRITE) ? MEM_WRITE : MEM_READ;
      race_prepare(kind, what, untouched, expected);
      was_done = (mbist_done === 1'b1);

      // Each offset starts from the same clk_core phase, so that the 1 ns steps walk the
      // synchronized pin edge across the core edges in order.
      align_to_core();
      apb_wait_limit = RACE_WAIT_LIMIT;
      fork
        apb_transfer(1'b1, ADDR_MEM_CMD, command, unused, status);
        begin
          @(posedge apb_pclk);
          setup_edge = $realtime;
          #(offset * 1.0);
          mbist_start = 1'b1;
          pulse_time  = $realtime;
          #(RACE_PULSE_NS);
          mbist_start = 1'b0;
        end
      join
      apb_wait_limit = APB_WAIT_LIMIT;

      // The master reports a missing PREADY. The hung transfer holds the APB handshake for good, so
      // the chip is reset and the sweep goes on.
      if (status == XFER_HUNG) begin
        note($sformatf("%s: MEM_CMD transfer hung, chip reset", what));
        bring_up();
        reg_write(ADDR_IRQ_ENABLE, IRQ_MBIST_DONE);
        return;
      end
      if (xfer_setup_edge != setup_edge)
        fail($sformatf("%s: setup phase sampled at %t, pulse timed from %t", what, xfer_setup_edge, setup_edge));

      // Run started
      wait_for_race_run(what, was_done, pulse_time);

      // Completed with the word, or refused with MEM_DATA unchanged
      read_mem_data(word);
      if (status == XFER_OK) begin
        accepted++;
        note($sformatf("%s: MEM_CMD completes", what));
        if (word !== expected)
          fail($sformatf("%s: MEM_CMD completes and MEM_DATA reads %016h, expected %016h", what, word, expected));
      end
      else if (status == XFER_ERROR) begin
        refused++;
        note($sformatf("%s: MEM_CMD ends with PSLVERR", what));
        if (word !== untouched)
          fail($sformatf("%s: MEM_CMD ends with PSLVERR and MEM_DATA reads %016h, expected %016h unchanged", what,
                         word, untouched));
      end
      else begin
        fail($sformatf("%s: MEM_CMD ends with %s", what, status.name()));
      end

      // A whole run takes about 275 us, so it is cut short with a core reset. INIT then clears every
      // macro, and the next offset writes its words again.
      if (!full_run) begin
        restart_core({what, ", INIT after the core reset"});
        return;
      end

      // The run and the INIT clear after it overwrite the map, so a write cannot be read back. A
      // write carried out after the clear would leave its word behind.
      wait_for_mbist_done(pulse_time, BIST_LIMIT_CYCLES * core_period_ns, what, duration);
      check_mbist_result(what);
      wait_for_phase(PHASE_IDLE, INIT_LIMIT_NS, what);
      if (kind == RACE_MAP_WRITE) mem_expect(MACRO_GATE_MAP, RACE_MAP_WORD, 64'h0, {what, ", after the INIT clear"});
    endtask

    // Every offset costs an INIT clear, so the steps are 1 ns only where the synchronized pin edge
    // meets the command in the core, and coarser outside. The run at the last offset of each kind
    // goes to the end, so that a run started behind a raced access is also seen to pass.
    static task sweep_mbist_race();
      int unsigned accepted;
      int unsigned refused;

      bring_up();
      reg_expect(ADDR_STATUS, 8'h01, "STATUS in IDLE after reset");
      reg_expect(ADDR_CTRL, 8'h00, "CTRL after reset");
      reg_write(ADDR_IRQ_ENABLE, IRQ_MBIST_DONE);
      mbist_checking = 1'b1;

      for (int kind = RACE_MAP_READ; kind <= RACE_BANK_READ; kind++) begin
        accepted = 0;
        refused  = 0;
        for (int offset = RACE_FIRST_NS; offset <= RACE_LAST_NS;
             offset += (offset < RACE_FINE_FROM_NS || offset >= RACE_FINE_TO_NS) ? RACE_COARSE_STEP_NS : 1)
          race_iteration(kind, offset, offset == RACE_LAST_NS, accepted, refused);
        note($sformatf("%s: %0d commands completed, %0d refused", race_kind_name(kind), accepted, refused));

        // A sweep with one outcome alone has not crossed the race
        if (accepted == 0 || refused == 0)
          fail($sformatf("%s: %0d commands completed and %0d refused, expected both outcomes over the sweep",
                         race_kind_name(kind), accepted, refused));
      end
      mbist_checking = 1'b0;
    endtask

    // ------------------------------------------------------------------------
    // Run: registers
    // ------------------------------------------------------------------------

    static function logic [7:0] reset_value(input logic [7:0] address);
      if (address == ADDR_ID) return 8'hA5;
      if (address == ADDR_STATUS) return 8'h01;
      return 8'h00;
    endfunction

    static function bit is_command(input logic [7:0] address);
      return address == ADDR_CMD || address == ADDR_MEM_CMD || address == ADDR_IRQ_STATUS;
    endfunction

    static task check_all_addresses(input string what);
      logic [7:0] data;
      logic [7:0] address;
      for (int a = 0; a < 256; a++) begin
        address = 8'(a);
        reg_read(address, data);
        if (is_rw(address)) begin
          if (!shadow_check(address, data)) fail($sformatf("%s: 0x%02h reads 0x%02h", what, address, data));
        end
        else if (data != reset_value(address)) begin
          fail($sformatf("%s: 0x%02h reads 0x%02h, expected 0x%02h", what, address, data, reset_value(address)));
        end
      end
    endtask

    // The upper bytes keep the value of the low-byte read while more events arrive
    static task check_counter_latch(input logic [7:0] base, input logic [1:0] tag, input bit malformed,
                                    input int unsigned expected, input string what);
      logic [23:0] value;
      reg_read(base, value[7:0]);
      send_events(256, tag, malformed);
      #200;
      reg_read(base + 8'd1, value[15:8]);
      reg_read(base + 8'd2, value[23:16]);
      if (value != 24'(expected)) fail($sformatf("%s: latched count %0d, expected %0d", what, value, expected));
      read_counter(base, value);
      if (value != 24'(expected + 256)) fail($sformatf("%s: count %0d, expected %0d", what, value, expected + 256));
    endtask

    static task expect_counter(input logic [7:0] base, input int unsigned expected, input string what);
      logic [23:0] value;
      read_counter(base, value);
      if (value != 24'(expected)) fail($sformatf("%s: count %0d, expected %0d", what, value, expected));
    endtask

    static task run_apb_regs();
      logic [7:0]   data;
      logic [15:0]  cycles;
      logic [63:0]  word;
      xfer_status_t status;
      real          start;

      // Reset values, with an access in the first APB cycle after the resets end
      rst_n       = 1'b0;
      apb_presetn = 1'b0;
      #(CORE_RESET_NS);
      rst_n = 1'b1;
      #($urandom_range(40) * 1.0);
      apb_presetn = 1'b1;
      shadow_init();
      apb_transfer(1'b0, ADDR_ID, 8'h00, data, status);
      if (status == XFER_OK && data != 8'hA5) fail($sformatf("first read after reset: ID 0x%02h", data));
      if (status != XFER_OK && status != XFER_ERROR) fail("first read after reset does not complete");
      reg_expect(ADDR_ID, 8'hA5, "ID");
      reg_expect(ADDR_STATUS, 8'h00, "STATUS in INIT");
      reg_expect_error(1'b1, ADDR_MEM_CMD, MEM_READ, "MEM_CMD READ in INIT");
      wait_for_phase(PHASE_IDLE, INIT_LIMIT_NS, "INIT after reset");
      check_all_addresses("reset values");

      // Read-write registers
      for (int a = 0; a < 256; a++) begin
        if (is_rw(8'(a)) && 8'(a) != ADDR_CTRL) begin
          reg_write(8'(a), 8'hFF);
          reg_expect(8'(a), rw_mask[a], "all ones");
          reg_write(8'(a), 8'h00);
          reg_expect(8'(a), 8'h00, "all zeros");
        end
      end
      for (int a = 0; a < 256; a++) begin
        if (is_rw(8'(a)) && 8'(a) != ADDR_CTRL && 8'(a) != ADDR_IRQ_ENABLE && 8'(a) != ADDR_MEM_SEL)
          reg_write(8'(a), fresh_value(8'(a)));
      end

      // Read-only, write-only and reserved addresses ignore writes without an error
      for (int a = 0; a < 256; a++) begin
        if (!is_rw(8'(a)) && !is_command(8'(a))) reg_write(8'(a), 8'hFF);
      end
      reg_write(ADDR_IRQ_STATUS, 8'hFF);
      check_all_addresses("after writes to read-only and reserved addresses");

      // Indirect access refused in IDLE
      reg_write(ADDR_MEM_SEL, 8'd13);
      reg_expect_error(1'b1, ADDR_MEM_CMD, MEM_READ, "MEM_CMD READ of macro 13");
      reg_write(ADDR_MEM_SEL, 8'd15);
      reg_expect_error(1'b1, ADDR_MEM_CMD, MEM_WRITE, "MEM_CMD WRITE of macro 15");
      check_rw_registers("MEM_DATA after refused commands");
      for (int i = 0; i < 8; i++) reg_write(ADDR_MEM_DATA + 8'(i), 8'(17 * (i + 1)));
      mem_point(3, 130);
      reg_expect_error(1'b1, ADDR_MEM_CMD, MEM_WRITE, "MEM_CMD WRITE to a bank");
      mem_point(MACRO_GATE_MAP, 64);
      reg_expect_error(1'b1, ADDR_MEM_CMD, MEM_READ, "MEM_CMD READ of gate map word 64");
      reg_expect_error(1'b1, ADDR_MEM_CMD, MEM_WRITE, "MEM_CMD WRITE of gate map word 64");
      mem_point(MACRO_GATE_MAP, 256 + 5);
      reg_expect_error(1'b1, ADDR_MEM_CMD, MEM_WRITE, "MEM_CMD WRITE of gate map word 261");
      check_rw_registers("MEM_DATA after refused commands");
      mem_expect(3, 130, 64'h0, "bank word after a refused write");
      mem_expect(MACRO_GATE_MAP, 5, 64'h0, "gate map word 5 after a refused write");

      // Indirect access accepted, with both bits taken as a write and no bit doing nothing
      reg_write(ADDR_MEM_CMD, 8'h00);
      check_rw_registers("MEM_DATA after an empty MEM_CMD");
      mem_point(7, 20);
      reg_expect_error(1'b1, ADDR_MEM_CMD, MEM_READ | MEM_WRITE, "MEM_CMD READ and WRITE to a bank");
      mem_point(MACRO_GATE_MAP, 61);
      for (int i = 0; i < 8; i++) reg_write(ADDR_MEM_DATA + 8'(i), 8'(8'h91 + 8'(i)));
      reg_write(ADDR_MEM_CMD, MEM_READ | MEM_WRITE);
      mem_expect(MACRO_GATE_MAP, 61, 64'h9897_9695_9493_9291, "gate map word 61 after READ and WRITE");
      map_write(63, 64'hFEDA_BA98_7652_3210);
      map_write(62, 64'h0123_4567_89AB_CDEF);
      mem_expect(MACRO_GATE_MAP, 63, 64'hFEDA_BA98_7652_3210, "gate map word 63");
      mem_expect(MACRO_GATE_MAP, 62, 64'h0123_4567_89AB_CDEF, "gate map word 62");
      mem_expect(11, 511, 64'h0, "bank 11 word 511");

      // CTRL, and commands that ACQUIRE refuses or ignores
      reg_write(ADDR_CTRL, 8'hFF);
      reg_expect(ADDR_CTRL, 8'h01, "CTRL");
      wait_for_phase(PHASE_ACQUIRE, 5000.0, "ACQUIRE");
      reg_expect_error(1'b1, ADDR_MEM_CMD, MEM_READ, "MEM_CMD READ in ACQUIRE");
      check_rw_registers("MEM_DATA after a refused command in ACQUIRE");
      reg_write(ADDR_CMD, CMD_FILL_START);
      #2000;
      reg_expect(ADDR_STATUS, 8'h02, "STATUS after FILL_START in ACQUIRE");
      reg_expect(ADDR_IRQ_STATUS, 8'h00, "IRQ_STATUS after FILL_START in ACQUIRE");

      // Counters and their latches
      send_events(300, 2'b00, 1'b0);
      send_events(270, 2'b00, 1'b1);
      send_events(130, 2'b10, 1'b0);
      send_events(130, 2'b11, 1'b0);
      #200;
      check_counter_latch(ADDR_HIST_COUNT, 2'b00, 1'b0, 300, "HIST_COUNT");
      check_counter_latch(ADDR_MALFORMED_COUNT, 2'b00, 1'b1, 270, "MALFORMED_COUNT");
      check_counter_latch(ADDR_RESERVED_COUNT, 2'b11, 1'b0, 260, "RESERVED_COUNT");
      expect_counter(ADDR_DROP_COUNT, 0, "DROP_COUNT in ACQUIRE");
      expect_counter(ADDR_HIST_COUNT, 556, "HIST_COUNT");

      // Frame end with its interrupt disabled, then enabled
      reg_write(ADDR_CTRL, 8'h00);
      reg_expect(ADDR_STATUS, 8'h02, "STATUS after clearing ACQ_EN");
      read_readout_cycles(cycles);
      if (cycles != 0) fail($sformatf("READOUT_CYCLES %0d before any frame", cycles));
      reg_write(ADDR_CMD, CMD_FRAME_END);
      start = $realtime;
      do reg_read(ADDR_IRQ_STATUS, data); while (data == 8'h00 && $realtime < start + READOUT_LIMIT_NS);
      if (data != IRQ_FRAME_DONE) fail($sformatf("IRQ_STATUS 0x%02h after a frame", data));
      expect_irq(1'b0, "FRAME_DONE with its enable clear");
      reg_expect(ADDR_STATUS, 8'h01, "STATUS after the readout");
      reg_expect(ADDR_FRAME_COUNT, 8'h01, "FRAME_COUNT");
      reg_expect(ADDR_READOUT_CYCLES + 8'd1, 8'h00, "READOUT_CYCLES high byte before its low byte is read");
      read_readout_cycles(cycles);
      note($sformatf("READOUT_CYCLES %0d for a frame without gates", cycles));
      if (cycles < 16'd4096 || cycles > 16'd30000) fail($sformatf("READOUT_CYCLES %0d", cycles));
      reg_write(ADDR_IRQ_ENABLE, IRQ_FILL_DONE | IRQ_MBIST_DONE);
      expect_irq(1'b0, "FRAME_DONE with other enables");
      reg_write(ADDR_IRQ_ENABLE, IRQ_FRAME_DONE);
      expect_irq(1'b1, "FRAME_DONE enabled");
      reg_write(ADDR_IRQ_STATUS, 8'h06);
      expect_irq(1'b1, "FRAME_DONE after clearing other bits");
      reg_write(ADDR_IRQ_STATUS, 8'h00);
      expect_irq(1'b1, "FRAME_DONE after writing zero");
      clear_irq_status(IRQ_FRAME_DONE, "FRAME_DONE");
      expect_irq(1'b0, "FRAME_DONE cleared");

      // Drop counter in IDLE, frame markers included, and the counter clear
      send_events(290, 2'b00, 1'b0);
      send_events(10, 2'b01, 1'b0);
      #200;
      check_counter_latch(ADDR_DROP_COUNT, 2'b01, 1'b0, 300, "DROP_COUNT");
      reg_write(ADDR_CMD, CMD_CLEAR_COUNTERS);
      reg_expect(ADDR_DROP_COUNT + 8'd1, 8'h00, "DROP_COUNT snapshot after CLEAR_COUNTERS");
      expect_counter(ADDR_HIST_COUNT, 0, "HIST_COUNT after CLEAR_COUNTERS");
      expect_counter(ADDR_DROP_COUNT, 0, "DROP_COUNT after CLEAR_COUNTERS");
      expect_counter(ADDR_MALFORMED_COUNT, 0, "MALFORMED_COUNT after CLEAR_COUNTERS");
      expect_counter(ADDR_RESERVED_COUNT, 0, "RESERVED_COUNT after CLEAR_COUNTERS");

      // Fill and its interrupt, after which the phase is IDLE and the readout has left no gate at pixel 63
      reg_write(ADDR_IRQ_ENABLE, IRQ_FILL_DONE);
      reg_write(ADDR_CMD, CMD_FILL_START);
      reg_read(ADDR_STATUS, data);
      if (data[2:0] != 3'(PHASE_TEST) || !data[3]) fail($sformatf("STATUS 0x%02h during the fill", data));
      reg_write(ADDR_CMD, CMD_FRAME_END);
      wait_for_irq(INIT_LIMIT_NS, "FILL_DONE");
      reg_expect(ADDR_STATUS, 8'h01, "STATUS after the fill");
      reg_expect(ADDR_FRAME_COUNT, 8'h01, "FRAME_COUNT after FRAME_END during the fill");
      clear_irq_status(IRQ_FILL_DONE, "FILL_DONE");
      expect_irq(1'b0, "FILL_DONE cleared");
      mem_expect(0, 0, 64'h0000_0000_AAAA_5555, "fill of bank 0");
      mem_expect(4, 1, 64'h0000_0000_5555_AAAA, "fill of bank 4");
      mem_expect(11, 510, 64'h0000_0000_AAAA_5555, "fill of bank 11");
      mem_read(MACRO_GATE_MAP, 63, word);
      if (word[50] || word[18]) fail($sformatf("gate map word 63 is %016h after a readout without candidates", word));
      check_rw_registers("registers at the end");

      scan_shift_zeros();
    endtask

    // Zeros shifted in from sns_data[7:0] for longer than any chain must reach every res_data bit.
    // The core reset is applied before test mode ends, so that the shifted state never runs.
    static task scan_shift_zeros();
      int unsigned wrong;
      test_mode = 1'b1;
      scan_en   = 1'b1;
      repeat (SCAN_SHIFT_CYCLES) @(negedge clk_core);
      wrong = 0;
      repeat (64) begin
        @(negedge clk_core);
        if (res_data !== 8'h00) wrong++;
      end
      if (wrong != 0) fail($sformatf("scan shift: res_data 0x%02h after %0d shift cycles", res_data, SCAN_SHIFT_CYCLES));

      rst_n = 1'b0;
      #(APB_PERIOD_NS);
      test_mode = 1'b0;
      scan_en   = 1'b0;
      #(CORE_RESET_NS);
      rst_n = 1'b1;
      #(4.0 * APB_PERIOD_NS);
      wait_for_phase(PHASE_IDLE, INIT_LIMIT_NS, "INIT after the scan shift");
    endtask

  endclass

  // ==========================================================================
  // APB master
  // ==========================================================================

  always @(posedge apb_pclk) begin
    apb_last_edge        = $realtime;
    rst_n_at_apb_edges   = {rst_n_at_apb_edges[6:0], rst_n};
    presetn_at_apb_edges = {presetn_at_apb_edges[6:0], apb_presetn};
  end

  always @(negedge apb_presetn) apb_reset_count++;

  // The master shares apb_presetn with the chip, so a transfer caught by that reset is dropped
  initial begin : apb_master
    int unsigned resets_at_start;
    int unsigned waits;
    bit          done;

    apb_busy = 1'b0;
    forever begin
      wait (apb_busy);
      response_rdata  = 8'h00;
      response_status = XFER_HUNG;
      while (apb_presetn !== 1'b1) @(posedge apb_pclk);
      bench::apb_to_drive_point();
      resets_at_start = apb_reset_count;

      // Setup phase
      apb_psel    = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite  = request_write;
      apb_paddr   = request_address;
      apb_pwdata  = request_write ? request_wdata : 8'($urandom);
      @(posedge apb_pclk);
      xfer_setup_edge = $realtime;
      #(APB_INPUT_DELAY_NS);
      xfer_core_dead_at_setup = (rst_n_at_apb_edges[2:0] == 3'b000) && (presetn_at_apb_edges[4:0] == 5'b11111);

      // Access phase, sampled 1 ns ahead of each rising edge
      apb_penable = 1'b1;
      done        = 1'b0;
      waits       = 0;
      while (!done) begin
        @(negedge apb_pclk);
        #(APB_PERIOD_NS / 2.0 - 1.0);
        if (apb_reset_count != resets_at_start) begin
          response_status = XFER_ABORTED;
          done            = 1'b1;
        end
        else if (apb_pready === 1'b1) begin
          response_rdata  = apb_prdata;
          response_status = (apb_pslverr === 1'b1) ? XFER_ERROR : XFER_OK;
          @(posedge apb_pclk);
          xfer_done_edge = $realtime;
          #(APB_INPUT_DELAY_NS);
          done = 1'b1;
        end
        else if (waits == apb_wait_limit) begin
          bench::fail($sformatf("APB %s of 0x%02h gets no PREADY in %0d cycles", bench::access_name(request_write),
                                request_address, waits));
          done = 1'b1;
        end
        waits++;
      end
      apb_psel    = 1'b0;
      apb_penable = 1'b0;

      // An access set up after three edges of core reset must end at once with PSLVERR
      if (xfer_core_dead_at_setup && response_status != XFER_ABORTED) begin
        if (response_status == XFER_OK)
          bench::fail($sformatf("APB access to 0x%02h accepted while the core is in reset", request_address));
        if (response_status != XFER_HUNG && xfer_done_edge > xfer_setup_edge + 2.0 * APB_PERIOD_NS + 1.0)
          bench::fail($sformatf("APB access to 0x%02h during core reset took %0.0f ns to end",
                                request_address, xfer_done_edge - xfer_setup_edge));
      end
      apb_busy = 1'b0;
    end
  end

  // ==========================================================================
  // Sensor link driver
  // ==========================================================================

  initial begin : sensor_driver
    logic [23:0] line;
    real         entry_time;
    sns_valid = 1'b0;
    sns_data  = 20'h0;
    forever begin
      @(posedge sns_clk);
      #(SNS_INPUT_DELAY_NS);
      entry_time = $realtime + SNS_PERIOD_NS - SNS_INPUT_DELAY_NS;
      line       = 24'h0;
      if ($realtime >= sensor_pause_until) begin
        if (sensor_queue.size() > 0) begin
          line = sensor_queue.pop_front();
        end
        else if (probe_traffic) begin
          line = PROBE_EVENT;
          if (probes_sent == 0) first_probe_time = entry_time;
          probes_sent++;
        end
        else if (random_traffic) begin
          line = bench::traffic_event();
        end
      end
      sns_valid = line[20];
      sns_data  = line[19:0];
      if (line[20]) begin
        sent_events++;
        if (!event_seen) first_event_time = entry_time;
        event_seen = 1'b1;
        if (line[19]) sent_reserved++;
        else if (line[18]) last_marker_time = entry_time;
      end
    end
  end

  // ==========================================================================
  // Result port monitor
  // ==========================================================================

  // A record caught by the core reset is dropped
  always @(negedge rst_n) begin
    record_bytes   = 0;
    record_gap     = 1'b1;
    records_in_row = 0;
  end

  always @(posedge clk_core) core_last_edge = $realtime;

  // res_clk runs at half the clk_core rate in functional mode
  always @(posedge res_clk) begin
    if (checks_armed && res_edge_seen && rst_n === 1'b1 && test_mode === 1'b0 &&
        ($realtime - res_last_edge < 1.99 * core_period_ns || $realtime - res_last_edge > 2.01 * core_period_ns))
      bench::fail($sformatf("res_clk period %0.2f ns, expected %0.2f ns", $realtime - res_last_edge,
                            2.0 * core_period_ns));
    res_last_edge = $realtime;
    res_edge_seen = (rst_n === 1'b1) && (test_mode === 1'b0);
  end

  always @(negedge rst_n) res_edge_seen = 1'b0;

  // A stopped res_clk would leave the result FIFO full and rec_ready low
  always @(negedge clk_core) begin
    if (checks_armed && res_edge_seen && rst_n === 1'b1 && test_mode === 1'b0 &&
        $realtime - res_last_edge > 2.01 * core_period_ns) begin
      bench::fail($sformatf("res_clk stopped at %t with the core running", res_last_edge));
      res_edge_seen = 1'b0;
    end
  end

  // A record offered to a full result FIFO is taken when the older of its two records has left,
  // so it follows the younger one with a single start cycle between them. Three records in a
  // row therefore mean that the peak picker waited on rec_ready, and a result that waits can be
  // overwritten by the next histogram's. The result port load allows at most two in a row.
  always @(posedge res_clk) begin
    if (checks_armed && test_mode === 1'b0) begin
      if (res_valid !== 1'b1) begin
        if (idle_samples < 2) idle_samples++;
      end
      else begin
        if (res_sof === 1'b1) begin
          records_in_row = (idle_samples == 1 && records_in_row > 0) ? records_in_row + 1 : 1;
          if (records_in_row == 3)
            bench::fail("three records in a row on the result port: the peak picker waited on rec_ready");
        end
        idle_samples = 0;
      end
    end
    else begin
      idle_samples   = 2;
      records_in_row = 0;
    end
  end

  // Records are not read in test mode, where res_data carries the scan outputs
  always @(posedge res_clk) begin
    if (checks_armed && test_mode === 1'b0) begin
      if (res_sof === 1'b1 && res_valid !== 1'b1) bench::fail("res_sof without res_valid");
      if (res_valid === 1'b1) begin
        if (res_sof === 1'b1) begin
          if (record_bytes != 0) bench::fail($sformatf("record cut after %0d bytes", record_bytes));
          if (!record_gap) bench::fail("records without a gap between them");
          record_bytes = 1;
          record_word  = {56'h0, res_data};
        end
        else if (record_bytes == 0) begin
          bench::fail("result byte without res_sof at the start of a record");
        end
        else begin
          record_bytes++;
          record_word = {record_word[55:0], res_data};
        end
        record_gap = 1'b0;
        if (record_bytes == 8) begin
          bench::record_done(record_word);
          record_bytes = 0;
        end
      end
      else begin
        if (record_bytes != 0) bench::fail($sformatf("res_valid low after %0d bytes of a record", record_bytes));
        record_bytes = 0;
        record_gap   = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Ports in reset
  // ==========================================================================

  // Outputs are judged from the first reset on
  initial begin
    checks_armed = 1'b0;
    @(negedge rst_n);
    checks_armed = 1'b1;
  end

  always @(negedge clk_core) begin
    if (checks_armed && rst_n_was_low && rst_n === 1'b0 && test_mode === 1'b0 && (res_valid !== 1'b0 || res_sof !== 1'b0 || res_clk !== 1'b0))
      bench::fail("res_clk, res_valid or res_sof high while the core is in reset");
    rst_n_was_low = (rst_n === 1'b0);
    if (mbist_checking && mbist_fail !== 1'b0) bench::fail("mbist_fail is high with fault-free memories");
  end

  always @(negedge apb_pclk) begin
    if (checks_armed && presetn_was_low && apb_presetn === 1'b0 &&
        (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_prdata !== 8'h00 || irq !== 1'b0))
      bench::fail("apb_pready, apb_pslverr, apb_prdata or irq not 0 while apb_presetn is asserted");
    presetn_was_low = (apb_presetn === 1'b0);
  end

  always @(posedge mbist_done) mbist_done_time = $realtime;

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin : watchdog
    string name;
    real   limit_ns;
    if (!$value$plusargs("test=%s", name)) name = "workload";
    if (name == "mbist") limit_ns = 8000000.0;
    else if (name == "reset_core" || name == "reset_both") limit_ns = 6000000.0;
    else limit_ns = 4000000.0;
    #(limit_ns);
    $display("ERROR %t: watchdog expired in run %s", $realtime, name);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin : main
    int unsigned seed;
    $timeformat(-9, 1, " ns", 12);
    error_count          = 0;
    rst_n                = 1'b1;
    apb_presetn          = 1'b1;
    test_mode            = 1'b0;
    scan_en              = 1'b0;
    mbist_start          = 1'b0;
    apb_psel             = 1'b0;
    apb_penable          = 1'b0;
    apb_pwrite           = 1'b0;
    apb_paddr            = 8'h00;
    apb_pwdata           = 8'h00;
    apb_last_edge        = 0.0;
    apb_reset_count      = 0;
    apb_wait_limit       = APB_WAIT_LIMIT;
    rst_n_at_apb_edges   = 8'h00;
    presetn_at_apb_edges = 8'h00;
    random_traffic       = 1'b0;
    probe_traffic        = 1'b0;
    sensor_pause_until   = 0.0;
    sent_events          = 0;
    sent_reserved        = 0;
    probes_sent          = 0;
    event_seen           = 1'b0;
    record_check         = 1'b0;
    records_received     = 0;
    record_bytes         = 0;
    record_gap           = 1'b1;
    record_capture       = 1'b0;
    idle_samples         = 2;
    records_in_row       = 0;
    core_last_edge       = 0.0;
    res_last_edge        = 0.0;
    res_edge_seen        = 1'b0;
    core_release_time    = 0.0;
    rst_n_was_low        = 1'b0;
    presetn_was_low      = 1'b0;
    traffic_restart      = 1'b0;
    mbist_checking       = 1'b0;
    counted_events       = 0;
    bench::shadow_init();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    bench::note($sformatf("run %s, clk_core period %0.3f ns", test_name, core_period_ns));

    // Both resets stay released until every synchronizer output is high, so that the first reset
    // reaches each domain with a falling edge. From a random start an output may be low at time 0,
    // and the flops on gated clocks would then never be cleared in an RTL simulation.
    #(START_RELEASED_NS);

    case (test_name)
      "workload":      bench::run_workload();
      "virus_events":  bench::run_virus_events();
      "virus_readout": bench::run_virus_readout();
      "reset_core":    bench::run_reset(RESET_CORE);
      "reset_apb":     bench::run_reset(RESET_APB);
      "reset_both":    bench::run_reset(RESET_BOTH);
      "mbist": begin
        bench::run_mbist();
        bench::sweep_mbist_race();
      end
      "review_wrap":   bench::run_case_folder("review_wrap");
      "review_peaks":  bench::run_case_folder("review_peaks");
      "same_word":     bench::run_case_folder("same_word");
      "apb_regs":      bench::run_apb_regs();
      "handoff":       bench::run_handoff();
      default:         bench::fail($sformatf("unknown run %s", test_name));
    endcase

    #1000;
    bench::note($sformatf("run %s ends with %0d errors", test_name, error_count));
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

endmodule
