// West station: beat register with a skid entry and the port's ready from a register.
module in_station (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         quiesce,

  // PORT SIDE
  input  logic         port_valid,
  output logic         port_ready,
  input  logic [127:0] port_data,
  input  logic [7:0]   port_group,
  input  logic [7:0]   port_seq,
  input  logic         port_mfs,

  // SLICE SIDE
  output logic         slice_valid,
  input  logic         slice_ready,
  output logic [127:0] slice_data,
  output logic [7:0]   slice_group,
  output logic [7:0]   slice_seq,
  output logic         slice_mfs,

  output logic         empty             // registered, for the BIST sequencer in the north strip
);

  localparam int BEAT_BITS = 145;

  logic [BEAT_BITS-1:0] port_beat;
  logic [BEAT_BITS-1:0] main_beat;
  logic [BEAT_BITS-1:0] skid_beat;
  logic                 main_valid;
  logic                 skid_valid;
  logic                 accept;
  logic                 main_free;
  logic                 skid_next;

  assign port_beat = {port_mfs, port_seq, port_group, port_data};
  assign accept    = port_valid && port_ready;
  assign main_free = !main_valid || slice_ready;
  assign skid_next = !main_free && (skid_valid || accept);

  // CONTROL
  // Ready is registered, so a beat taken while the slice stalls goes to the
  // skid entry and ready falls for the next edge. Empty shows the previous
  // cycle, the same lag as the slice's idle flag behind its relay.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      port_ready <= 1'b0;
      empty      <= 1'b0;
    end else begin
      if (main_free) begin
        main_valid <= skid_valid || accept;
      end
      skid_valid <= skid_next;
      port_ready <= !skid_next && !quiesce;
      empty      <= !main_valid && !skid_valid;
    end
  end

  // DATA
  // The skid entry is free whenever ready is high, so it copies the port on
  // every such cycle and the slice's ready selects nothing there.
  always_ff @(posedge clk) begin
    if (main_free) begin
      main_beat <= skid_valid ? skid_beat : port_beat;
    end
    if (port_ready) begin
      skid_beat <= port_beat;
    end
  end

  assign slice_valid = main_valid;
  assign {slice_mfs, slice_seq, slice_group, slice_data} = main_beat;

endmodule
