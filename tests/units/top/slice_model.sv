// Behavioural slice for the register tests: configuration store, page switch and BIST status.
`timescale 1ns / 1ps

module slice_model #(
  parameter int SLICE = 0
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  input  logic [3:0]  cfg_wstrb,
  output logic        cfg_done,
  output logic [31:0] cfg_rdata,

  input  logic        lcas_arm,
  input  logic        mframe,
  output logic        lcas_pending,
  output logic        page,

  input  logic        bist_active,
  input  logic        bist_start,
  output logic        bist_done,
  output logic [6:0]  bist_fail,

  input  int          cfg_latency,
  input  int          bist_length,
  input  logic [6:0]  fail_pattern
);

  // Checks wait for the first reset, because a random start state holds
  // anything before it.
  logic seen_reset;

  initial seen_reset = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      seen_reset <= 1'b1;
    end
  end

  // STORE
  // The order table keeps its contents through a core reset, and group
  // enables and counts are cleared.
  logic [31:0] order [128];
  logic [31:0] group_en [6];
  logic [31:0] drop_count;
  logic [31:0] discard_count;
  int          writes;
  int          accesses;
  int          errors;

  initial begin
    for (int w = 0; w < 128; w++) begin
      order[w] = $urandom;
    end
    writes   = 0;
    accesses = 0;
    errors   = 0;
  end

  function automatic logic [31:0] masked(input logic [31:0] old, input logic [31:0] data, input logic [3:0] strb);
    logic [31:0] result;
    for (int b = 0; b < 4; b++) begin
      result[8*b +: 8] = strb[b] ? data[8*b +: 8] : old[8*b +: 8];
    end
    return result;
  endfunction

  function automatic logic [31:0] read_word(input logic [7:0] addr);
    if (addr < 8'h80) return order[addr[6:0]];
    if (addr >= 8'h80 && addr <= 8'h85) return group_en[addr - 8'h80];
    if (addr == 8'h88) return drop_count;
    if (addr == 8'h89) return discard_count;
    return 32'hDEAD_0000 | addr;
  endfunction

  // CONFIGURATION PORT
  // The answer comes cfg_latency cycles after cfg_valid, in the same cycle
  // when the latency is 0.
  logic        busy;
  int          countdown;
  logic        write_q;
  logic [7:0]  addr_q;
  logic [31:0] wdata_q;
  logic [3:0]  wstrb_q;
  logic        answer;
  logic        answer_write;
  logic [7:0]  answer_addr;
  logic [31:0] answer_wdata;
  logic [3:0]  answer_wstrb;

  assign answer       = (cfg_valid && cfg_latency == 0) || (busy && countdown == 0);
  assign answer_write = busy ? write_q : cfg_write;
  assign answer_addr  = busy ? addr_q : cfg_addr;
  assign answer_wdata = busy ? wdata_q : cfg_wdata;
  assign answer_wstrb = busy ? wstrb_q : cfg_wstrb;
  assign cfg_done     = answer;
  assign cfg_rdata    = answer ? read_word(answer_addr) : 32'hX;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy          <= 1'b0;
      countdown     <= 0;
      drop_count    <= 32'h1000_0000 + SLICE;
      discard_count <= 32'h2000_0000 + SLICE;
      for (int i = 0; i < 6; i++) begin
        group_en[i] <= '0;
      end
    end else begin
      if (seen_reset && cfg_valid && (busy || (countdown != 0))) begin
        $error("slice %0d: cfg_valid while an access is open", SLICE);
        errors <= errors + 1;
      end
      if (cfg_valid && cfg_latency != 0) begin
        busy      <= 1'b1;
        countdown <= cfg_latency - 1;
        write_q   <= cfg_write;
        addr_q    <= cfg_addr;
        wdata_q   <= cfg_wdata;
        wstrb_q   <= cfg_wstrb;
      end else if (busy && countdown != 0) begin
        countdown <= countdown - 1;
      end else if (busy) begin
        busy <= 1'b0;
      end
      if (seen_reset && answer) begin
        accesses <= accesses + 1;
        if (answer_write) begin
          writes <= writes + 1;
          if (answer_addr < 8'h80) begin
            order[answer_addr[6:0]] <= masked(order[answer_addr[6:0]], answer_wdata, answer_wstrb);
          end else if (answer_addr <= 8'h85) begin
            group_en[answer_addr - 8'h80] <= masked(group_en[answer_addr - 8'h80], answer_wdata, answer_wstrb);
          end else if (answer_addr == 8'h88) begin
            drop_count <= '0;
          end else if (answer_addr == 8'h89) begin
            discard_count <= '0;
          end else begin
            $error("slice %0d: write to unmapped word %h", SLICE, answer_addr);
            errors <= errors + 1;
          end
        end
      end
    end
  end

  // PAGE SWITCH
  // Pending rises two cycles after the arm and falls at the next multiframe,
  // when the page flips.
  logic [1:0] arm_delay;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arm_delay    <= '0;
      lcas_pending <= 1'b0;
      page         <= 1'b0;
    end else begin
      arm_delay <= {arm_delay[0], lcas_arm};
      if (seen_reset && lcas_arm && (lcas_pending || arm_delay != 2'b00)) begin
        $error("slice %0d: arm while a switch is pending", SLICE);
        errors <= errors + 1;
      end
      if (arm_delay[1]) begin
        lcas_pending <= 1'b1;
      end else if (lcas_pending && mframe) begin
        lcas_pending <= 1'b0;
        page         <= !page;
      end
    end
  end

  // BIST ENGINE
  int   bist_count;
  int   active_cycles;
  logic running;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running       <= 1'b0;
      bist_count    <= 0;
      bist_done     <= 1'b0;
      bist_fail     <= '0;
      active_cycles <= 0;
    end else begin
      active_cycles <= bist_active ? active_cycles + 1 : 0;
      if (bist_start) begin
        if (seen_reset && (!bist_active || active_cycles < 2)) begin
          $error("slice %0d: bist_start without two cycles of bist_active", SLICE);
          errors <= errors + 1;
        end
        running    <= 1'b1;
        bist_count <= 0;
        bist_fail  <= '0;
      end else if (running) begin
        bist_count <= bist_count + 1;
        if (bist_count == bist_length) begin
          bist_fail <= fail_pattern;
        end
        if (bist_count == bist_length + 3) begin
          bist_done <= 1'b1;
          running   <= 1'b0;
        end
      end
      if (!bist_active) begin
        bist_done <= 1'b0;
        if (seen_reset && running) begin
          $error("slice %0d: bist_active fell during the run", SLICE);
          errors <= errors + 1;
        end
      end
    end
  end

endmodule
