// Datasheet rule on BIST_EN and port collisions, at the pins of one macro.
module bist_en_check (
  input  logic       clk,
  input  logic       enable,
  input  logic       a_bist_en,
  input  logic       b_bist_en,
  input  logic       a_men,
  input  logic       b_men,
  input  logic       a_bist_men,
  input  logic       b_bist_men,
  input  logic       a_bist_wen,
  input  logic       b_bist_wen,
  input  logic [8:0] a_bist_addr,
  input  logic [8:0] b_bist_addr
);

  logic [3:0] enable_history;
  logic [3:0] access_history;
  int         changes;

  // GUARD MEASURE
  int         idle_edges;       // edges in a row with every enable low, up to the last one
  int         after_edges;      // idle edges since the latest change
  logic       after_open;
  int         fewest_before;
  int         fewest_after;

  initial begin
    enable_history = '0;
    access_history = '0;
    changes        = 0;
    idle_edges     = 0;
    after_edges    = 0;
    after_open     = 1'b0;
    fewest_before  = 1 << 30;
    fewest_after   = 1 << 30;
  end

  // A change between the last two edges needs idle enables at the two
  // edges before it and the two edges after it.
  always @(posedge clk) begin
    enable_history <= {enable_history[2:0], a_bist_en};
    access_history <= {access_history[2:0], a_men | b_men | a_bist_men | b_bist_men};
    if (enable && a_bist_en !== b_bist_en) begin
      $error("%m: A_BIST_EN and B_BIST_EN differ");
    end
    if (enable && enable_history[0] !== enable_history[1]) begin
      changes <= changes + 1;
      if ({access_history[2:0], a_men | b_men | a_bist_men | b_bist_men} !== 4'b0000) begin
        $error("%m: a memory enable is high within two cycles of a BIST_EN change");
      end
    end
    if (enable && a_bist_men && b_bist_men && a_bist_addr == b_bist_addr && (a_bist_wen || b_bist_wen)) begin
      $error("%m: both ports access address %0d with a write", a_bist_addr);
    end
  end

  // The idle edges on either side of each change, counted at the edges
  // where the macro samples its pins, keep their fewest. Two changes with
  // no access between them share their idle edges.
  always @(posedge clk) begin
    logic busy;
    busy = a_men | b_men | a_bist_men | b_bist_men;
    if (enable && a_bist_en !== enable_history[0]) begin
      if (idle_edges < fewest_before) begin
        fewest_before = idle_edges;
      end
      after_open  = 1'b1;
      after_edges = 0;
    end
    if (busy !== 1'b0) begin
      if (after_open && after_edges < fewest_after) begin
        fewest_after = after_edges;
      end
      after_open = 1'b0;
      idle_edges = 0;
    end else begin
      after_edges++;
      idle_edges++;
    end
  end

endmodule
