// Page switch sequencer: one arm pulse to all four slices at a half-multiframe point.
module lcas_seq (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       request,
  input  logic       half_point,
  input  logic [3:0] lcas_pending,
  output logic [3:0] lcas_arm,         // one register per slice relay
  output logic       busy
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_HALF,
    SWITCH
  } state_t;

  state_t     state;
  logic       half_q;
  logic [3:0] pending_q;
  logic [3:0] seen;

  // SEQUENCE
  // The half point and the pending flags come from registers in the west
  // strip and beside the slices, and each lands in a register here first.
  // Busy ends once every slice has raised its pending flag after the arm
  // and dropped it again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= IDLE;
      busy      <= 1'b0;
      lcas_arm  <= '0;
      half_q    <= 1'b0;
      pending_q <= '0;
      seen      <= '0;
    end else begin
      half_q    <= half_point;
      pending_q <= lcas_pending;
      lcas_arm  <= '0;
      case (state)
        IDLE: begin
          if (request) begin
            busy  <= 1'b1;
            state <= WAIT_HALF;
          end
        end

        WAIT_HALF: begin
          seen <= '0;
          if (half_q) begin
            lcas_arm <= '1;
            state    <= SWITCH;
          end
        end

        default: begin
          seen <= seen | pending_q;
          if (&seen && pending_q == 4'd0) begin
            busy  <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
