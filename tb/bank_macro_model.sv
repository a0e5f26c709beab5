// ============================================================================
// bank_macro_model.sv: bank macro model with a plantable stuck cell
// ============================================================================

// Set by the testbench, read by every bank macro. The initial values keep the
// fault off in runs that start every variable from a random state.
package macro_fault;
  bit          enable    = 1'b0;
  logic [8:0]  address   = 9'd0;
  logic [31:0] stuck_low = 32'h0000_0000;
endpackage

// The PDK's behavioural core does the work. While the fault is enabled, the
// bits of stuck_low read as 0 from the word at address in every bank macro,
// which is how a stuck-at-0 cell looks from the ports.
module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM,
  input         B_CLK,
  input         B_MEN,
  input         B_WEN,
  input         B_REN,
  input  [8:0]  B_ADDR,
  input  [31:0] B_DIN,
  input         B_DLY,
  output [31:0] B_DOUT,
  input  [31:0] B_BM,
  input         B_BIST_CLK,
  input         B_BIST_EN,
  input         B_BIST_MEN,
  input         B_BIST_WEN,
  input         B_BIST_REN,
  input  [8:0]  B_BIST_ADDR,
  input  [31:0] B_BIST_DIN,
  input  [31:0] B_BIST_BM
);

  wire [31:0] core_a_dout;
  wire [31:0] core_b_dout;
  reg  [8:0]  a_read_address;
  reg  [8:0]  b_read_address;

  // Port selection as in the core
  wire        a_clk     = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  wire        a_men     = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  wire        a_ren     = A_BIST_EN ? A_BIST_REN  : A_REN;
  wire [8:0]  a_address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire        b_clk     = B_BIST_EN ? B_BIST_CLK  : B_CLK;
  wire        b_men     = B_BIST_EN ? B_BIST_MEN  : B_MEN;
  wire        b_ren     = B_BIST_EN ? B_BIST_REN  : B_REN;
  wire [8:0]  b_address = B_BIST_EN ? B_BIST_ADDR : B_ADDR;

  // Word on each DOUT
  always @(posedge a_clk) if (a_men && a_ren) a_read_address <= a_address;
  always @(posedge b_clk) if (b_men && b_ren) b_read_address <= b_address;

  assign A_DOUT = (macro_fault::enable && (a_read_address == macro_fault::address))
                ? (core_a_dout & ~macro_fault::stuck_low) : core_a_dout;
  assign B_DOUT = (macro_fault::enable && (b_read_address == macro_fault::address))
                ? (core_b_dout & ~macro_fault::stuck_low) : core_b_dout;

  SRAM_2P_behavioral_bm_bist #(
    .P_DATA_WIDTH (32),
    .P_ADDR_WIDTH (9)
  ) i_SRAM_2P_behavioral_bm_bist (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (core_a_dout),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM),
    .B_CLK       (B_CLK),
    .B_MEN       (B_MEN),
    .B_WEN       (B_WEN),
    .B_REN       (B_REN),
    .B_ADDR      (B_ADDR),
    .B_DLY       (B_DLY),
    .B_DIN       (B_DIN),
    .B_DOUT      (core_b_dout),
    .B_BM        (B_BM),
    .B_BIST_CLK  (B_BIST_CLK),
    .B_BIST_EN   (B_BIST_EN),
    .B_BIST_MEN  (B_BIST_MEN),
    .B_BIST_WEN  (B_BIST_WEN),
    .B_BIST_REN  (B_BIST_REN),
    .B_BIST_ADDR (B_BIST_ADDR),
    .B_BIST_DIN  (B_BIST_DIN),
    .B_BIST_BM   (B_BIST_BM)
  );

endmodule
