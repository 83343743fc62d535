// Order table lookup of each beat's group entry, and the table's configuration port.
module order_lookup (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bist_active,

  // BEAT FROM THE INGRESS
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic [7:0]   in_group,
  input  logic [7:0]   in_seq,
  input  logic         in_mfs,

  // PAGE
  input  logic         page,
  input  logic         issue_hold,             // page switch in progress

  // BEAT WITH ITS ENTRY
  output logic         beat_valid,
  output logic [127:0] beat_data,
  output logic [7:0]   beat_group,
  output logic [7:0]   beat_seq,
  output logic         beat_mfs,
  output logic [15:0]  beat_entry,             // {count, base}
  input  logic         beat_done,              // written or dropped this cycle
  output logic         front_busy,

  // CONFIGURATION
  input  logic         cfg_order_valid,
  input  logic         cfg_order_write,
  input  logic [6:0]   cfg_order_addr,
  input  logic [31:0]  cfg_order_wdata,
  input  logic [3:0]   cfg_order_wstrb,

  // ORDER TABLE PORTS
  output logic         order_a_men,
  output logic         order_a_ren,
  output logic [7:0]   order_a_addr,
  input  logic [31:0]  order_a_rdata,
  output logic         order_b_men,
  output logic         order_b_wen,
  output logic         order_b_ren,
  output logic [7:0]   order_b_addr,
  output logic [31:0]  order_b_din,
  output logic [31:0]  order_b_bm
);

  // READ STAGE
  logic         read_valid;
  logic [127:0] read_data;
  logic [7:0]   read_group;
  logic [7:0]   read_seq;
  logic         read_mfs;
  logic         read_move;
  logic         read_hold;
  logic         issue;

  // CHECK STAGE AND ITS SKID ENTRY
  logic         beat_free;
  logic         entry_kept;
  logic [15:0]  entry_copy;
  logic [15:0]  entry_fresh;
  logic         skid_valid;
  logic [127:0] skid_data;
  logic [7:0]   skid_group;
  logic [7:0]   skid_seq;
  logic         skid_mfs;
  logic         skid_kept;
  logic [15:0]  skid_copy;
  logic [15:0]  skid_entry;

  // STAGE HANDSHAKE
  // The check stage decides late in its cycle, so the stages behind it move
  // on the skid entry's state alone and never wait for that decision.
  assign read_move  = read_valid && !skid_valid;
  assign read_hold  = read_valid && skid_valid;
  assign issue      = in_valid && !read_hold && !issue_hold && !bist_active;
  assign in_ready   = issue;
  assign beat_free  = !beat_valid || beat_done;
  assign front_busy = read_valid || beat_valid || skid_valid;

  // LOOKUP READ
  // A beat held in the read stage reads its own word again every cycle, so
  // the capture register holds its entry whenever it moves on.
  assign order_a_men  = (issue || read_hold) && !bist_active;
  assign order_a_ren  = order_a_men;
  assign order_a_addr = read_hold ? {page, read_group[7:1]} : {page, in_group[7:1]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else if (bist_active) begin
      read_valid <= 1'b0;
    end else if (!read_hold) begin
      read_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_data  <= in_data;
      read_group <= in_group;
      read_seq   <= in_seq;
      read_mfs   <= in_mfs;
    end
  end

  // ENTRY SELECTION
  // The capture register holds the entry of the beat that left the read
  // stage at the last edge; a beat that stays longer keeps a copy.
  assign entry_fresh = order_a_rdata[16 * beat_group[0] +: 16];
  assign skid_entry  = skid_kept ? skid_copy : order_a_rdata[16 * skid_group[0] +: 16];
  assign beat_entry  = entry_kept ? entry_copy : entry_fresh;

  // CHECK STAGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      entry_kept <= 1'b0;
      skid_valid <= 1'b0;
      skid_kept  <= 1'b0;
    end else if (bist_active) begin
      beat_valid <= 1'b0;
      entry_kept <= 1'b0;
      skid_valid <= 1'b0;
      skid_kept  <= 1'b0;
    end else if (beat_free) begin
      beat_valid <= skid_valid || read_move;
      entry_kept <= skid_valid;
      skid_valid <= 1'b0;
      skid_kept  <= 1'b0;
    end else begin
      entry_kept <= 1'b1;
      skid_valid <= skid_valid || read_move;
      skid_kept  <= skid_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_free) begin
      if (skid_valid) begin
        beat_data  <= skid_data;
        beat_group <= skid_group;
        beat_seq   <= skid_seq;
        beat_mfs   <= skid_mfs;
        entry_copy <= skid_entry;
      end else begin
        beat_data  <= read_data;
        beat_group <= read_group;
        beat_seq   <= read_seq;
        beat_mfs   <= read_mfs;
      end
    end else if (!entry_kept) begin
      entry_copy <= entry_fresh;
    end
    if (read_move && !beat_free) begin
      skid_data  <= read_data;
      skid_group <= read_group;
      skid_seq   <= read_seq;
      skid_mfs   <= read_mfs;
    end
    if (skid_valid && !skid_kept) begin
      skid_copy <= skid_entry;
    end
  end

  // CONFIGURATION PORT
  // Software sees only the standby page. Each write strobe masks one byte.
  assign order_b_men  = cfg_order_valid && !bist_active;
  assign order_b_wen  = cfg_order_write;
  assign order_b_ren  = !cfg_order_write;
  assign order_b_addr = {!page, cfg_order_addr};
  assign order_b_din  = cfg_order_wdata;
  assign order_b_bm   = {{8{cfg_order_wstrb[3]}}, {8{cfg_order_wstrb[2]}},
                         {8{cfg_order_wstrb[1]}}, {8{cfg_order_wstrb[0]}}};

endmodule
