// Frame counters: multiframe length, half-multiframe point and the slices' multiframe pulse.
module frame_timing (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       fp_frame,
  input  logic       fp_mframe,
  output logic       half_point,
  output logic [3:0] mframe,           // one register per slice
  output logic [3:0] mframe_half       // one register per slice
);

  // The index saturates at 8,191 frames, twice a high-order multiframe.
  localparam int COUNT_BITS = 13;

  logic                  frame_q;
  logic                  mframe_q;
  logic [COUNT_BITS-1:0] index;        // frames since the last multiframe start
  logic [COUNT_BITS-1:0] length;       // frames in the previous multiframe
  logic                  started;
  logic                  measured;
  logic [COUNT_BITS-1:0] next_index;
  logic                  half_next;

  // INPUT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_q  <= 1'b0;
      mframe_q <= 1'b0;
    end else begin
      frame_q  <= fp_frame || fp_mframe;
      mframe_q <= fp_mframe;
    end
  end

  // COUNTERS
  // The count from reset to the first multiframe start is no length, so
  // the half point waits for the second start.
  assign next_index = mframe_q ? '0 : index + COUNT_BITS'(index != '1);
  assign half_next  = frame_q && measured && next_index == length >> 1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index    <= '0;
      length   <= '0;
      started  <= 1'b0;
      measured <= 1'b0;
    end else if (frame_q) begin
      index <= next_index;
      if (mframe_q) begin
        length   <= index + COUNT_BITS'(1);
        started  <= 1'b1;
        measured <= started;
      end
    end
  end

  // PULSES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_point  <= 1'b0;
      mframe      <= '0;
      mframe_half <= '0;
    end else begin
      half_point  <= half_next;
      mframe      <= {4{mframe_q}};
      mframe_half <= {4{half_next}};
    end
  end

endmodule
