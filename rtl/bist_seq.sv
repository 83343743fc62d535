// BIST sequencer: quiesces traffic, runs the four slice engines and keeps their results.
module bist_seq
  import vcat_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              request,
  input  logic [3:0]                        slice_idle,
  input  logic [3:0]                        station_empty,
  input  logic [3:0]                        buffer_empty,
  input  logic                              cfg_busy,
  input  logic [3:0]                        engine_done,
  input  logic [3:0][SLICE_MACROS-1:0]      engine_fail,
  output logic                              quiesce,
  output logic                              bist_active,
  output logic                              bist_start,
  output logic                              busy,
  output logic                              done,
  output logic [4*SLICE_MACROS-1:0]         result,
  output logic [15:0]                       cycles
);

  // The count is latched with the cycles still to come before done, so it
  // is stable when done crosses to the APB domain.
  localparam int TAIL = 4;
  localparam logic [4:0] QUIET_CYCLES = 5'd3;
  localparam logic [4:0] CLOSE_CYCLES = 5'd15;

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    ENTER,
    RUN,
    LEAVE,
    CLOSE
  } state_t;

  state_t      state;
  logic [4:0]  timer;
  logic [15:0] count;
  logic [16:0] cycles_sum;
  logic        quiet;

  // STATUS REGISTERS
  // The flags come from registers beside the slices and in the west and east
  // strips, so each crosses the die as bare wire into one register here.
  logic [3:0]                   idle_q;
  logic [3:0]                   station_empty_q;
  logic [3:0]                   buffer_empty_q;
  logic [3:0]                   done_q;
  logic [3:0][SLICE_MACROS-1:0] fail_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_q          <= '0;
      station_empty_q <= '0;
      buffer_empty_q  <= '0;
      done_q          <= '0;
    end else begin
      idle_q          <= slice_idle;
      station_empty_q <= station_empty;
      buffer_empty_q  <= buffer_empty;
      done_q          <= engine_done;
    end
  end

  always_ff @(posedge clk) begin
    fail_q <= engine_fail;
  end

  assign quiet = &idle_q && &station_empty_q && &buffer_empty_q && !cfg_busy;

  // SEQUENCE
  // The idle and empty flags all arrive two cycles after the state they
  // show, so a beat passing from one unit to the next never reads as gone.
  // The condition must still hold for four cycles, which covers the slices'
  // own registered flags. Busy stays high for sixteen cycles after done, so
  // the APB side sees done before busy falls.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      timer       <= '0;
      quiesce     <= 1'b0;
      bist_active <= 1'b0;
      bist_start  <= 1'b0;
      busy        <= 1'b0;
      done        <= 1'b0;
      result      <= '0;
      cycles      <= '0;
    end else begin
      bist_start <= 1'b0;
      case (state)
        IDLE: begin
          timer <= '0;
          if (request) begin
            busy    <= 1'b1;
            done    <= 1'b0;
            result  <= '0;
            quiesce <= 1'b1;
            state   <= DRAIN;
          end
        end

        DRAIN: begin
          timer <= quiet ? timer + 5'd1 : '0;
          if (quiet && timer == QUIET_CYCLES) begin
            bist_active <= 1'b1;
            timer       <= '0;
            state       <= ENTER;
          end
        end

        ENTER: begin
          timer <= timer + 5'd1;
          if (timer == 5'd1) begin
            bist_start <= 1'b1;
            state      <= RUN;
          end
        end

        RUN: begin
          timer <= '0;
          if (&done_q) begin
            result <= fail_q;
            cycles <= cycles_sum[16] ? '1 : cycles_sum[15:0];
            state  <= LEAVE;
          end
        end

        LEAVE: begin
          timer <= timer + 5'd1;
          if (timer == 5'd1) begin
            bist_active <= 1'b0;
            quiesce     <= 1'b0;
          end
          if (timer == 5'(TAIL - 1)) begin
            done  <= 1'b1;
            timer <= '0;
            state <= CLOSE;
          end
        end

        default: begin
          timer <= timer + 5'd1;
          if (timer == CLOSE_CYCLES) begin
            busy  <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // CYCLE COUNT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (state == IDLE) begin
      count <= 16'd1;
    end else if (count != '1) begin
      count <= count + 16'd1;
    end
  end

  // The tail can take a count near its maximum past 16 bits, so the sum
  // saturates as well.
  assign cycles_sum = 17'(count) + 17'(TAIL);

endmodule
