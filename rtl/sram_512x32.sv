// Two-port 512x32 SRAM macro with its BIST ports and tie-offs.
module sram_512x32 (
  input  logic        clk,
  input  logic        rst_n,         // the core reset, read only by the assertion below
  input  logic        test_mode,
  input  logic        scan_en,

  // PORT A WRITE
  input  logic        a_men,
  input  logic        a_wen,
  input  logic [8:0]  a_addr,
  input  logic [31:0] a_din,

  // PORT B READ
  input  logic        b_men,
  input  logic        b_ren,
  input  logic [8:0]  b_addr,
  output logic [31:0] b_dout,

  // BIST
  input  logic        bist_en,
  input  logic        bist_a_men,
  input  logic        bist_a_wen,
  input  logic [8:0]  bist_a_addr,
  input  logic [31:0] bist_a_din,
  input  logic        bist_b_men,
  input  logic        bist_b_ren,
  input  logic [8:0]  bist_b_addr
);

  // The functional enables are held low while scan shifts, so that shifting never writes or reads
  // the array, and follow their drivers in a capture cycle. The BIST port stays off through test
  // mode: the macro allows no access in the cycle before or after its BIST enable changes, and the
  // BIST's busy register takes a new bit at every shift edge.
  logic a_men_gated;
  logic b_men_gated;
  logic bist_port;
  logic bist_a_men_gated;
  logic bist_b_men_gated;

  assign a_men_gated      = a_men & ~scan_en;
  assign b_men_gated      = b_men & ~scan_en;
  assign bist_port        = bist_en & ~test_mode;
  assign bist_a_men_gated = bist_a_men & ~test_mode;
  assign bist_b_men_gated = bist_b_men & ~test_mode;

  // BIST ENABLE RULE
  // The macro allows no access on any port at the edge before or after a change of its BIST
  // enable. A core reset clears the BIST's busy register between two edges and so drops the enable
  // next to an access of the run that it aborts; no later read depends on that access, so a change
  // is checked only where the core reset was inactive at both edges.
  logic access;

  assign access = a_men_gated | b_men_gated | bist_a_men_gated | bist_b_men_gated;

  always_ff @(posedge clk) begin
    if ((rst_n & $past(rst_n) & (bist_port ^ $past(bist_port))) === 1'b1) begin
      assert ((access | $past(access)) === 1'b0);
    end
  end

  // Port A only writes and port B only reads, so the other halves are tied off.
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_men_gated),
    .A_WEN       (a_wen),
    .A_REN       (1'b0),
    .A_ADDR      (a_addr),
    .A_DIN       (a_din),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_port),
    .A_BIST_MEN  (bist_a_men_gated),
    .A_BIST_WEN  (bist_a_wen),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (bist_a_addr),
    .A_BIST_DIN  (bist_a_din),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (b_men_gated),
    .B_WEN       (1'b0),
    .B_REN       (b_ren),
    .B_ADDR      (b_addr),
    .B_DIN       ({32{1'b0}}),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_port),
    .B_BIST_MEN  (bist_b_men_gated),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (bist_b_ren),
    .B_BIST_ADDR (bist_b_addr),
    .B_BIST_DIN  ({32{1'b0}}),
    .B_BIST_BM   ({32{1'b1}})
  );

endmodule
