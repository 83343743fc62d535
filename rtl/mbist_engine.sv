// March C- engine on the BIST ports of the seven macros of one slice.
module mbist_engine
  import vcat_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              bist_active,
  input  logic                              bist_start,
  output logic                              bist_done,
  output logic [SLICE_MACROS-1:0]           bist_fail,
  output logic                              bist_en,

  // BIST PORTS
  output logic [SLICE_MACROS-1:0]           bist_a_men,
  output logic [SLICE_MACROS-1:0]           bist_a_wen,
  output logic [SLICE_MACROS-1:0]           bist_a_ren,
  output logic [SLICE_MACROS-1:0][8:0]      bist_a_addr,
  output logic [SLICE_MACROS-1:0][31:0]     bist_a_din,
  output logic [SLICE_MACROS-1:0]           bist_b_men,
  output logic [SLICE_MACROS-1:0]           bist_b_wen,
  output logic [SLICE_MACROS-1:0]           bist_b_ren,
  output logic [SLICE_MACROS-1:0][8:0]      bist_b_addr,
  output logic [SLICE_MACROS-1:0][31:0]     bist_b_din,

  // CAPTURE REGISTERS
  input  logic [SLICE_MACROS-1:0][31:0]     mem_a_rdata,
  input  logic [SLICE_MACROS-1:0][31:0]     mem_b_rdata
);

  localparam logic [SLICE_MACROS-1:0] SHORT_MACROS = 7'b110_0001;   // 256-word order table and residue
  localparam logic [31:0]             SECOND_BACKGROUND = 32'h5555_5555;
  localparam int                      LAST_STEP = 512;
  localparam int                      LAST_ELEMENT = 5;

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    SETTLE,
    RUN,
    DRAIN,
    LEAVE,
    DONE
  } state_t;

  state_t      state;
  logic [1:0]  guard;
  logic        background;
  logic [2:0]  element;
  logic [9:0]  step;
  logic [2:0]  idle_history;

  // SEQUENCE
  // BIST_EN moves only after four cycles with every macro enable low, and
  // the run starts four cycles after it, which covers the datasheet's two.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      guard      <= '0;
      bist_done  <= 1'b0;
      background <= 1'b0;
      element    <= '0;
      step       <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (bist_active && bist_start) begin
            state <= ENTER;
          end
        end

        ENTER: begin
          guard <= guard + 2'd1;
          if (guard == 2'd3) begin
            state <= SETTLE;
          end
        end

        SETTLE: begin
          guard <= guard + 2'd1;
          if (guard == 2'd3) begin
            state <= RUN;
          end
        end

        RUN: begin
          step <= step + 10'd1;
          if (step == 10'(LAST_STEP)) begin
            step    <= '0;
            element <= element + 3'd1;
            if (element == 3'(LAST_ELEMENT)) begin
              element    <= '0;
              background <= !background;
              if (background) begin
                state <= DRAIN;
              end
            end
          end
        end

        DRAIN: begin
          guard <= guard + 2'd1;
          if (guard == 2'd3) begin
            state <= LEAVE;
          end
        end

        LEAVE: begin
          guard <= guard + 2'd1;
          if (guard == 2'd3) begin
            bist_done <= 1'b1;
            state     <= DONE;
          end
        end

        default: begin
          if (!bist_active) begin
            bist_done <= 1'b0;
            state     <= IDLE;
          end
        end
      endcase
    end
  end

  // BIST ENABLE
  // These registers have no reset. A core reset clears the macro enables at
  // once, and BIST_EN falls after four cycles in IDLE, so a run that the
  // reset ends keeps the guard of a whole run. This needs the clock to run
  // during the reset, whose minimum length is far longer than four cycles.
  always_ff @(posedge clk) begin
    idle_history <= {idle_history[1:0], state == IDLE};
    if (state == ENTER && guard == 2'd3) begin
      bist_en <= 1'b1;
    end else if (state == DRAIN && guard == 2'd3) begin
      bist_en <= 1'b0;
    end else if (state == IDLE && &idle_history) begin
      bist_en <= 1'b0;
    end
  end

  // ELEMENT DECODE
  logic        running;
  logic        ascending;
  logic        element_reads;
  logic        element_writes;
  logic        writes_one;
  logic        reads_one;

  assign running        = state == RUN;
  assign ascending      = element != 3'd3 && element != 3'd4;
  assign element_reads  = element != 3'd0;
  assign element_writes = element != 3'd5;
  assign writes_one     = element == 3'd1 || element == 3'd3;
  assign reads_one      = element == 3'd2 || element == 3'd4;

  // ADDRESS SEQUENCES
  // The write of address a goes out one step after its read, on the other
  // port. The 256-word macros take the low address bits, which count 0 to
  // 255 or 255 to 0 in the first half of the steps, and stay idle for the
  // second half.
  logic [8:0] addr;
  logic [8:0] prev_addr;
  logic       long_read;
  logic       long_write;
  logic       short_read;
  logic       short_write;

  assign addr        = ascending ? step[8:0] : ~step[8:0];
  assign long_read   = running && element_reads && !step[9];
  assign long_write  = running && element_writes && step != 10'd0;
  assign short_read  = running && element_reads && step[9:8] == 2'd0;
  assign short_write = running && element_writes && step != 10'd0 && step <= 10'd256;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prev_addr <= '0;
    end else if (running) begin
      prev_addr <= addr;
    end
  end

  // COMMAND REGISTERS
  // Background 0 writes on port A and reads on port B, background 1 the reverse.
  logic       long_a_read;
  logic       long_a_write;
  logic       long_b_read;
  logic       long_b_write;
  logic       short_a_read;
  logic       short_a_write;
  logic       short_b_read;
  logic       short_b_write;
  logic [8:0] a_addr;
  logic [8:0] b_addr;
  logic       data_background;
  logic       data_one;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      long_a_read   <= 1'b0;
      long_a_write  <= 1'b0;
      long_b_read   <= 1'b0;
      long_b_write  <= 1'b0;
      short_a_read  <= 1'b0;
      short_a_write <= 1'b0;
      short_b_read  <= 1'b0;
      short_b_write <= 1'b0;
    end else begin
      long_a_read   <= long_read && background;
      long_a_write  <= long_write && !background;
      long_b_read   <= long_read && !background;
      long_b_write  <= long_write && background;
      short_a_read  <= short_read && background;
      short_a_write <= short_write && !background;
      short_b_read  <= short_read && !background;
      short_b_write <= short_write && background;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_addr          <= '0;
      b_addr          <= '0;
      data_background <= 1'b0;
      data_one        <= 1'b0;
    end else if (running) begin
      a_addr          <= background ? addr : prev_addr;
      b_addr          <= background ? prev_addr : addr;
      data_background <= background;
      data_one        <= writes_one;
    end
  end

  logic [31:0] write_data;

  assign write_data = data_background ? (data_one ? ~SECOND_BACKGROUND : SECOND_BACKGROUND)
                                      : {32{data_one}};

  // MACRO PORTS
  always_comb begin
    for (int m = 0; m < SLICE_MACROS; m++) begin
      if (SHORT_MACROS[m]) begin
        bist_a_men[m]  = short_a_read || short_a_write;
        bist_a_wen[m]  = short_a_write;
        bist_a_ren[m]  = short_a_read;
        bist_a_addr[m] = {1'b0, a_addr[7:0]};
        bist_b_men[m]  = short_b_read || short_b_write;
        bist_b_wen[m]  = short_b_write;
        bist_b_ren[m]  = short_b_read;
        bist_b_addr[m] = {1'b0, b_addr[7:0]};
      end else begin
        bist_a_men[m]  = long_a_read || long_a_write;
        bist_a_wen[m]  = long_a_write;
        bist_a_ren[m]  = long_a_read;
        bist_a_addr[m] = a_addr;
        bist_b_men[m]  = long_b_read || long_b_write;
        bist_b_wen[m]  = long_b_write;
        bist_b_ren[m]  = long_b_read;
        bist_b_addr[m] = b_addr;
      end
      bist_a_din[m] = write_data;
      bist_b_din[m] = write_data;
    end
  end

  // EXPECTED DATA PIPELINE
  // A read issued from the command registers at edge E is sampled by the
  // macro at E+1 and sits in the capture register after E+2, so the check
  // flags trail the commands by two more stages.
  logic [2:0] long_check;
  logic [2:0] short_check;
  logic [2:0] expect_one;
  logic [2:0] expect_background;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      long_check        <= '0;
      short_check       <= '0;
      expect_one        <= '0;
      expect_background <= '0;
    end else begin
      long_check        <= {long_check[1:0], long_read};
      short_check       <= {short_check[1:0], short_read};
      expect_one        <= {expect_one[1:0], reads_one};
      expect_background <= {expect_background[1:0], background};
    end
  end

  // COMPARE
  logic [31:0] expected;

  assign expected = expect_background[2] ? (expect_one[2] ? ~SECOND_BACKGROUND : SECOND_BACKGROUND)
                                         : (expect_one[2] ? 32'hFFFF_FFFF : 32'h0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= '0;
    end else if (state == IDLE && bist_active && bist_start) begin
      bist_fail <= '0;
    end else begin
      for (int m = 0; m < SLICE_MACROS; m++) begin
        if (SHORT_MACROS[m] ? short_check[2] : long_check[2]) begin
          if ((expect_background[2] ? mem_a_rdata[m] : mem_b_rdata[m]) != expected) begin
            bist_fail[m] <= 1'b1;
          end
        end
      end
    end
  end

endmodule
