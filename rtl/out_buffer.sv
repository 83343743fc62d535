// East buffer of one slice: station register, two-word queue and port register.
module out_buffer (
  input  logic        clk,
  input  logic        rst_n,

  // SLICE SIDE
  input  logic [1:0]  slice_valid,
  output logic        slice_ready,
  input  logic [63:0] slice_data0,
  input  logic [63:0] slice_data1,
  input  logic [7:0]  slice_group0,
  input  logic [7:0]  slice_group1,

  // PORT SIDE
  output logic [1:0]  port_valid,
  input  logic        port_ready,
  output logic [63:0] port_data0,
  output logic [63:0] port_data1,
  output logic [7:0]  port_group0,
  output logic [7:0]  port_group1,

  output logic        empty              // registered, for the BIST sequencer in the north strip
);

  // An entry holds both lanes and the valid bit of lane 1, as lane 0 is always valid.
  localparam int ENTRY_BITS = 145;
  localparam int DEPTH = 2;

  logic [ENTRY_BITS-1:0] slice_entry;
  logic [ENTRY_BITS-1:0] station_entry;
  logic                  station_valid;
  logic [ENTRY_BITS-1:0] queue [DEPTH];
  logic                  write_pointer;
  logic                  read_pointer;
  logic [1:0]            count;
  logic [ENTRY_BITS-2:0] port_entry;

  logic                  station_load;   // a copy of slice_ready for the station's 145 enables
  logic                  take;
  logic                  port_free;
  logic                  pop;
  logic                  bypass;
  logic                  push;
  logic [1:0]            count_next;

  assign slice_entry = {slice_valid[1], slice_group1, slice_group0, slice_data1, slice_data0};
  assign take        = slice_valid[0] && slice_ready;
  assign port_free   = !port_valid[0] || port_ready;
  assign pop         = port_free && count != 2'd0;
  assign bypass      = port_free && count == 2'd0 && station_valid;
  assign push        = station_valid && !bypass;
  assign count_next  = count + 2'(push) - 2'(pop);

  // CONTROL
  // Ready is registered, so it stays high only while the queue can still
  // take the station's word and the one that may arrive at the next edge.
  // Empty shows the previous cycle, like the west station's. The station's
  // load enable is a second register of the same value, so that the ready
  // register drives the slice's pin and take alone, not the station's
  // enables as well.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      station_valid <= 1'b0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      count         <= '0;
      port_valid    <= '0;
      slice_ready   <= 1'b0;
      station_load  <= 1'b0;
      empty         <= 1'b0;
    end else begin
      station_valid <= take;
      count         <= count_next;
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
      if (port_free) begin
        port_valid[0] <= pop || bypass;
        port_valid[1] <= pop ? queue[read_pointer][ENTRY_BITS-1] : bypass && station_entry[ENTRY_BITS-1];
      end
      slice_ready  <= (3'(count_next) + 3'(take)) <= 3'(DEPTH - 1);
      station_load <= (3'(count_next) + 3'(take)) <= 3'(DEPTH - 1);
      empty        <= !station_valid && count == 2'd0 && !port_valid[0];
    end
  end

  // DATA
  // The station moves on at every edge, so it loads whenever ready is high
  // (station_load, which equals slice_ready in every cycle).
  // The ready rule leaves a free slot for every word in the station, so the
  // word is written there whenever it is valid and only the pointer tells
  // whether it stays. Neither ready then drives an enable of the queue.
  always_ff @(posedge clk) begin
    if (station_load) begin
      station_entry <= slice_entry;
    end
    if (station_valid) begin
      queue[write_pointer] <= station_entry;
    end
    if (port_free && (count != 2'd0 || station_valid)) begin
      port_entry <= count != 2'd0 ? queue[read_pointer][ENTRY_BITS-2:0] : station_entry[ENTRY_BITS-2:0];
    end
  end

  assign {port_group1, port_group0, port_data1, port_data0} = port_entry;

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) station_load == slice_ready);

endmodule
