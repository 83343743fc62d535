// East port register of the slice, with the buffer that absorbs deframer back-pressure.
module slice_egress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_active,

  // WORDS FROM THE MERGE
  input  logic [1:0]  word_valid,
  input  logic [63:0] word_data0,
  input  logic [63:0] word_data1,
  input  logic [7:0]  word_group,

  // PIECES IN FLIGHT
  input  logic        lookup_valid,
  output logic        piece_allow,

  // DEFRAMER SIDE
  output logic [1:0]  df_valid,
  input  logic        df_ready,
  output logic [63:0] df_data0,
  output logic [63:0] df_data1,
  output logic [7:0]  df_group0,
  output logic [7:0]  df_group1,
  output logic        egress_idle
);

  // A lookup and a piece decision still on their way may each bring one
  // entry, and the allow register lets one more lookup start, so the buffer
  // holds three entries beside the port register.
  localparam int DEPTH = 3;

  logic [1:0]  entry_valid [DEPTH];
  logic [63:0] entry_data0 [DEPTH];
  logic [63:0] entry_data1 [DEPTH];
  logic [7:0]  entry_group [DEPTH];
  logic [1:0]  read_pointer;
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer_next;
  logic [1:0]  write_pointer_next;
  logic [2:0]  fill;
  logic [2:0]  fill_next;
  logic        arrive;
  logic        port_free;
  logic        port_load;
  logic        from_buffer;
  logic        push;
  logic        pop;
  logic [2:0]  held_next;
  logic [2:0]  coming;
  logic        lookup_before;

  assign arrive      = word_valid != 2'b00;
  assign port_free   = (df_valid == 2'b00) || df_ready;
  assign from_buffer = fill != 3'd0;
  assign pop         = port_free && from_buffer;
  assign port_load   = port_free && (from_buffer || arrive);
  assign push        = arrive && !(port_free && !from_buffer);
  assign fill_next   = fill + 3'(push) - 3'(pop);

  assign read_pointer_next  = (read_pointer == 2'(DEPTH - 1)) ? 2'd0 : read_pointer + 2'd1;
  assign write_pointer_next = (write_pointer == 2'(DEPTH - 1)) ? 2'd0 : write_pointer + 2'd1;

  // BUFFER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      fill          <= '0;
    end else if (bist_active) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      fill          <= '0;
    end else begin
      if (pop) begin
        read_pointer <= read_pointer_next;
      end
      if (push) begin
        write_pointer <= write_pointer_next;
      end
      fill <= fill_next;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry_valid[write_pointer] <= word_valid;
      entry_data0[write_pointer] <= word_data0;
      entry_data1[write_pointer] <= word_data1;
      entry_group[write_pointer] <= word_group;
    end
  end

  // PORT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      df_valid <= 2'b00;
    end else if (bist_active) begin
      df_valid <= 2'b00;
    end else if (port_free) begin
      df_valid <= from_buffer ? entry_valid[read_pointer] : word_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (port_load) begin
      df_data0  <= from_buffer ? entry_data0[read_pointer] : word_data0;
      df_data1  <= from_buffer ? entry_data1[read_pointer] : word_data1;
      df_group0 <= from_buffer ? entry_group[read_pointer] : word_group;
    end
  end

  // Both lanes of one entry come from one piece, so they share its group.
  assign df_group1 = df_group0;

  // PIECE ALLOW
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_before <= 1'b0;
      piece_allow   <= 1'b0;
    end else if (bist_active) begin
      lookup_before <= 1'b0;
      piece_allow   <= 1'b0;
    end else begin
      lookup_before <= lookup_valid;
      piece_allow   <= (3'(DEPTH) + 3'd1 - held_next) > coming;
    end
  end

  // The piece of this cycle is already counted in fill_next or the port.
  assign held_next = fill_next + 3'((port_load || (df_valid != 2'b00 && !df_ready)));
  assign coming    = 3'(lookup_before) + 3'(lookup_valid);

  assign egress_idle = (fill == 3'd0) && (df_valid == 2'b00);

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n || bist_active) !(push && !pop && fill == 3'(DEPTH)));

endmodule
