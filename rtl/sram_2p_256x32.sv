// Two-port 256x32 SRAM with its BIST port, a capture register on each read port and observation of its inputs.
module sram_2p_256x32 (
  input  logic        clk,

  input  logic        a_men,
  input  logic        a_wen,
  input  logic        a_ren,
  input  logic [7:0]  a_addr,
  input  logic [31:0] a_din,
  input  logic [31:0] a_bm,
  output logic [31:0] a_rdata,           // captured, the cycle after the read edge

  input  logic        b_men,
  input  logic        b_wen,
  input  logic        b_ren,
  input  logic [7:0]  b_addr,
  input  logic [31:0] b_din,
  input  logic [31:0] b_bm,
  output logic [31:0] b_rdata,

  input  logic        bist_en,
  input  logic        a_bist_men,
  input  logic        a_bist_wen,
  input  logic        a_bist_ren,
  input  logic [7:0]  a_bist_addr,
  input  logic [31:0] a_bist_din,
  input  logic        b_bist_men,
  input  logic        b_bist_wen,
  input  logic        b_bist_ren,
  input  logic [7:0]  b_bist_addr,
  input  logic [31:0] b_bist_din
);

  logic [31:0] a_dout;
  logic [31:0] b_dout;

  // PIN NETS
  // The macro's functional inputs and the observation trees read the same
  // kept nets, so synthesis cannot give a pin a copy of its driver that the
  // trees do not see.
  (* keep *) logic        pin_a_men;
  (* keep *) logic        pin_a_wen;
  (* keep *) logic        pin_a_ren;
  (* keep *) logic [7:0]  pin_a_addr;
  (* keep *) logic [31:0] pin_a_din;
  (* keep *) logic [31:0] pin_a_bm;
  (* keep *) logic        pin_b_men;
  (* keep *) logic        pin_b_wen;
  (* keep *) logic        pin_b_ren;
  (* keep *) logic [7:0]  pin_b_addr;
  (* keep *) logic [31:0] pin_b_din;
  (* keep *) logic [31:0] pin_b_bm;

  assign pin_a_men  = a_men;
  assign pin_a_wen  = a_wen;
  assign pin_a_ren  = a_ren;
  assign pin_a_addr = a_addr;
  assign pin_a_din  = a_din;
  assign pin_a_bm   = a_bm;
  assign pin_b_men  = b_men;
  assign pin_b_wen  = b_wen;
  assign pin_b_ren  = b_ren;
  assign pin_b_addr = b_addr;
  assign pin_b_din  = b_din;
  assign pin_b_bm   = b_bm;

  // The datasheet makes A_DLY and B_DLY mandatory at 1.
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (pin_a_men),
    .A_WEN       (pin_a_wen),
    .A_REN       (pin_a_ren),
    .A_ADDR      (pin_a_addr),
    .A_DIN       (pin_a_din),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        (pin_a_bm),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (a_bist_men),
    .A_BIST_WEN  (a_bist_wen),
    .A_BIST_REN  (a_bist_ren),
    .A_BIST_ADDR (a_bist_addr),
    .A_BIST_DIN  (a_bist_din),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (pin_b_men),
    .B_WEN       (pin_b_wen),
    .B_REN       (pin_b_ren),
    .B_ADDR      (pin_b_addr),
    .B_DIN       (pin_b_din),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        (pin_b_bm),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (b_bist_men),
    .B_BIST_WEN  (b_bist_wen),
    .B_BIST_REN  (b_bist_ren),
    .B_BIST_ADDR (b_bist_addr),
    .B_BIST_DIN  (b_bist_din),
    .B_BIST_BM   ({32{1'b1}})
  );

  // CAPTURE REGISTERS
  // Read data goes straight into one register beside the pins; the BIST
  // compare and the functional logic both read these registers.
  always_ff @(posedge clk) begin
    a_rdata <= a_dout;
    b_rdata <= b_dout;
  end

  // OBSERVATION REGISTERS
  // No scan flop sits behind the functional inputs, so XOR trees fold them into eight registers by
  // the pins. Bit i of the pin vector goes to register i mod 8, which keeps the copies of a byte
  // strobe, the enables of one port and the address bits of one weight in different trees, because
  // equal or complementary nets in one tree cancel.
  // The vector is kept, so that every tree starts at the pin nets themselves.
  // The registers run on the free clock, so they are timed in every mode like the rest of the slice.
  localparam int OBSERVE_FLOPS = 8;
  localparam int OBSERVE_ROWS  = 19;

  (* keep *) logic [OBSERVE_ROWS-1:0][OBSERVE_FLOPS-1:0] observed;
  logic [OBSERVE_FLOPS-1:0]                              observe_next;
  (* keep *) logic [OBSERVE_FLOPS-1:0]                   observe;  // read only by the scan chains

  assign observed = {pin_a_din, pin_b_din, pin_a_bm, pin_b_bm, pin_a_addr, 2'b00, pin_b_addr, pin_a_men, pin_a_wen, pin_a_ren, pin_b_men, pin_b_wen, pin_b_ren};

  for (genvar flop = 0; flop < OBSERVE_FLOPS; flop++) begin : g_observe
    logic [OBSERVE_ROWS-1:0] column;

    for (genvar row = 0; row < OBSERVE_ROWS; row++) begin : g_row
      assign column[row] = observed[row][flop];
    end

    assign observe_next[flop] = ^column;
  end

  always_ff @(posedge clk) begin
    observe <= observe_next;
  end

endmodule
