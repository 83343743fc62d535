// Corner-turn buffer: holds staging words and drains each set's byte-interleaved stream in pieces.
module corner_turn
  import vcat_pkg::BANKS, vcat_pkg::MEMBERS, vcat_pkg::SMALL_MAX, vcat_pkg::SMALL_ENTRIES, vcat_pkg::PAIR_ENTRIES, vcat_pkg::PAIR_MAX,
          vcat_pkg::SIDE_MAX, vcat_pkg::SIDE_COLUMNS, vcat_pkg::PLANE_SLOTS, vcat_pkg::GATHER_BYTES;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              bist_active,
  input  logic              scan_en,
  input  logic [3:0][31:0]  stage_b_rdata,

  // FROM READ SCHEDULER
  input  logic              rs_start_valid,
  input  logic              rs_start_small,
  input  logic [7:0]        rs_start_group,
  input  logic [7:0]        rs_start_entry,      // column of member 0
  input  logic [7:0]        rs_start_count,
  input  logic [3:0]        rs_start_sequence,
  input  logic [1:0]        rs_start_quarter,    // side-plane quarter of the started set
  input  logic [2:0]        rs_start_small_entry,
  input  logic              rs_start_urgent,     // the started set interrupts the one being read
  input  logic              rs_hold,             // the interrupted set is not being read
  input  logic              rs_drain_wait,       // a bank waits for the drain to free an entry
  input  logic [3:0]        rs_word_valid,
  input  logic [3:0][1:0]   rs_word_plane,
  input  logic [3:0][7:0]   rs_word_entry,
  input  logic [3:0][1:0]   rs_word_quarter,
  input  logic              rs_tile_valid,
  input  logic [2:0]        rs_tile_entry,
  input  logic [2:0]        rs_tile_index,
  input  logic [1:0]        rs_tile_shift,
  input  logic [3:0][5:0]   rs_bank_band,
  input  logic [3:0][7:0]   rs_bank_member,
  input  logic              rs_idle,

  // TO READ SCHEDULER
  output logic              rs_plane_pop,
  output logic [SMALL_ENTRIES-1:0] rs_small_pop,
  output logic [PLANE_SLOTS-1:0] rs_clear_valid,
  output logic [PLANE_SLOTS-1:0][1:0] rs_clear_plane,
  output logic [PLANE_SLOTS-1:0][7:0] rs_clear_entry,   // column of the first member released
  output logic [PLANE_SLOTS-1:0][4:0] rs_clear_length,
  output logic [PLANE_SLOTS-1:0][1:0] rs_clear_quarter,
  output logic [PLANE_SLOTS-1:0] rs_side_valid,  // the slot holds a side set
  output logic [PLANE_SLOTS-1:0][5:0] rs_side_first,   // its first side entry
  output logic [PLANE_SLOTS-1:0][5:0] rs_side_count,

  // PIECES
  output logic              lookup_valid,
  output logic [7:0]        lookup_group,
  output logic              piece_valid,
  output logic [7:0]        piece_group,
  output logic [4:0]        piece_length,
  output logic [127:0]      piece_data,
  input  logic              piece_allow,
  output logic              backend_idle
);

  localparam int BLOCKS      = MEMBERS / 16;
  localparam int SETS        = PLANE_SLOTS + SMALL_ENTRIES;   // plane slots first, then small entries
  localparam logic [SETS-1:0] PLANE_KIND = SETS'((1 << PLANE_SLOTS) - 1);
  localparam int SLOT_BITS   = $clog2(PLANE_SLOTS);
  localparam int ENTRY_BITS  = $clog2(SETS);
  localparam int SMALL_OPTIONS = SMALL_MAX * (SMALL_MAX + 1) / 2;   // (count, piece) pairs

  // SMALL-SET LAYOUT
  // Word k of member m is read by relative bank (m + k) mod 4 as its tile-th
  // word; the small buffer keeps it at [tile][relative bank].
  function automatic int small_tile_of(input int count, input int member, input int word);
    small_tile_of = 0;
    for (int band = 0; band < 4; band++) begin
      for (int other = 0; other < count; other++) begin
        if ((other + band) % 4 == (member + word) % 4 && (band < word || (band == word && other < member))) begin
          small_tile_of++;
        end
      end
    end
  endfunction

  function automatic logic [63:0][2:0] small_need_table();
    small_need_table = '0;
    for (int count = 1; count <= SMALL_MAX; count++) begin
      for (int piece = 0; piece < count; piece++) begin
        int need;
        need = 0;
        for (int index = 0; index < GATHER_BYTES; index++) begin
          int position;
          int tile;
          position = GATHER_BYTES * piece + index;
          tile     = small_tile_of(count, position % count, position / count / 4);
          if (tile > need) begin
            need = tile;
          end
        end
        small_need_table[count * 8 + piece] = 3'(need);
      end
    end
  endfunction

  localparam logic [63:0][2:0] SMALL_NEED = small_need_table();

  // A column's buffer entry is the column modulo 192, so the block of its
  // entry is the column's block of 16 modulo 12.
  function automatic logic [3:0] block_of(input logic [3:0] column_block);
    block_of = column_block >= 4'(BLOCKS) ? column_block - 4'(BLOCKS) : column_block;
  endfunction

  // SAMPLED AND CAPTURE STAGES
  // The sampled stage sees each read at the edge where the macro samples it;
  // the capture stage sees it while its data sits in the capture registers.
  logic [3:0]      sampled_word_valid;
  logic [3:0][1:0] sampled_word_plane;
  logic [3:0][7:0] sampled_word_entry;
  logic [3:0][1:0] sampled_word_quarter;
  logic            sampled_tile_valid;
  logic [2:0]      sampled_tile_entry;
  logic [2:0]      sampled_tile_index;
  logic [1:0]      sampled_tile_shift;
  logic [3:0]      capture_word_valid;
  logic [3:0][1:0] capture_word_plane;
  logic [3:0][7:0] capture_word_entry;
  logic [3:0][1:0] capture_word_quarter;
  logic            capture_tile_valid;
  logic [2:0]      capture_tile_entry;
  logic [2:0]      capture_tile_index;
  logic [1:0]      capture_tile_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sampled_word_valid <= '0;
      sampled_word_plane <= '0;
      sampled_word_entry <= '0;
      sampled_word_quarter  <= '0;
      sampled_tile_valid <= 1'b0;
      sampled_tile_entry <= '0;
      sampled_tile_index <= '0;
      sampled_tile_shift <= '0;
      capture_word_valid <= '0;
      capture_word_plane <= '0;
      capture_word_entry <= '0;
      capture_word_quarter  <= '0;
      capture_tile_valid <= 1'b0;
      capture_tile_entry <= '0;
      capture_tile_index <= '0;
      capture_tile_shift <= '0;
    end else begin
      sampled_word_valid <= bist_active ? 4'd0 : rs_word_valid;
      sampled_word_plane <= rs_word_plane;
      sampled_word_entry <= rs_word_entry;
      sampled_word_quarter  <= rs_word_quarter;
      sampled_tile_valid <= rs_tile_valid && !bist_active;
      sampled_tile_entry <= rs_tile_entry;
      sampled_tile_index <= rs_tile_index;
      sampled_tile_shift <= rs_tile_shift;
      capture_word_valid <= bist_active ? 4'd0 : sampled_word_valid;
      capture_word_plane <= sampled_word_plane;
      capture_word_entry <= sampled_word_entry;
      capture_word_quarter  <= sampled_word_quarter;
      capture_tile_valid <= sampled_tile_valid && !bist_active;
      capture_tile_entry <= sampled_tile_entry;
      capture_tile_index <= sampled_tile_index;
      capture_tile_shift <= sampled_tile_shift;
    end
  end

  // BAND-PLANE WRITE BUSES
  // Bank b writes band k into entries of residue (b - k) mod 4, so each plane
  // and residue is written by one of two banks: the one reading band p or
  // the one reading band p + 2.
  logic [1:0][3:0]       bus_valid;
  logic [1:0][3:0][5:0]  bus_index;                // entry / 4
  logic [1:0][3:0][31:0] bus_data;

  always_comb begin
    for (int plane = 0; plane < 2; plane++) begin
      for (int residue = 0; residue < 4; residue++) begin
        logic [1:0] near_bank;
        logic [1:0] far_bank;
        logic       near_hit;
        logic       far_hit;
        near_bank = 2'(residue + plane);
        far_bank  = 2'(residue + plane + 2);
        near_hit  = capture_word_valid[near_bank] && capture_word_plane[near_bank] == 2'(plane)
                    && capture_word_entry[near_bank][1:0] == 2'(residue);
        far_hit   = capture_word_valid[far_bank] && capture_word_plane[far_bank] == 2'(plane)
                    && capture_word_entry[far_bank][1:0] == 2'(residue);
        bus_valid[plane][residue] = near_hit || far_hit;
        bus_index[plane][residue] = near_hit ? capture_word_entry[near_bank][7:2] : capture_word_entry[far_bank][7:2];
        bus_data[plane][residue]  = near_hit ? stage_b_rdata[near_bank] : stage_b_rdata[far_bank];
      end
    end
  end

  // BAND PLANES
  logic [1:0][BLOCKS-1:0][15:0][31:0] plane_word;

  for (genvar plane = 0; plane < 2; plane++) begin : g_plane
    for (genvar block = 0; block < BLOCKS; block++) begin : g_block
      for (genvar column_class = 0; column_class < 16; column_class++) begin : g_entry
        logic        write;
        logic        write_clock;
        logic [31:0] word;

        assign write = bus_valid[plane][column_class % 4]
                       && bus_index[plane][column_class % 4] == 6'(block * 4 + column_class / 4);

        cell_clkgate u_clkgate (
          .clk     (clk),
          .enable  (write),
          .scan_en (scan_en),
          .gclk    (write_clock)
        );

        always_ff @(posedge write_clock or negedge rst_n) begin
          if (!rst_n) begin
            word <= '0;
          end else begin
            word <= bus_data[plane][column_class % 4];
          end
        end

        assign plane_word[plane][block][column_class] = word;
      end
    end
  end

  // SIDE PLANES
  // Bands 2 and 3 of a plane set of at most SIDE_MAX members go to side
  // planes 2 and 3, indexed by column plus 16 times the quarter that the
  // scheduler chose for the set, modulo 64, so such a set holds all four
  // bands of a column at once. Side plane p, residue r is written by bank r + p + 2 alone. Sets
  // of other groups may meet on an entry, and the scheduler's busy bits keep
  // them apart.
  localparam int SIDE_BLOCKS = SIDE_COLUMNS / 16;
  localparam int SIDE_BITS   = $clog2(SIDE_COLUMNS / 4);

  logic [1:0][3:0]       side_bus_valid;
  logic [1:0][3:0][SIDE_BITS-1:0] side_bus_index;  // entry / 4
  logic [1:0][3:0][31:0] side_bus_data;

  always_comb begin
    for (int plane = 0; plane < 2; plane++) begin
      for (int residue = 0; residue < 4; residue++) begin
        logic [1:0] bank;
        bank = 2'(residue + plane + 2);
        side_bus_valid[plane][residue] = capture_word_valid[bank] && capture_word_plane[bank] == 2'(plane + 2)
                                         && capture_word_entry[bank][1:0] == 2'(residue);
        side_bus_index[plane][residue] = {capture_word_entry[bank][5:4] + capture_word_quarter[bank], capture_word_entry[bank][3:2]};
        side_bus_data[plane][residue]  = stage_b_rdata[bank];
      end
    end
  end

  logic [1:0][SIDE_BLOCKS-1:0][15:0][31:0] side_word;

  for (genvar plane = 0; plane < 2; plane++) begin : g_side_plane
    for (genvar block = 0; block < SIDE_BLOCKS; block++) begin : g_block
      for (genvar column_class = 0; column_class < 16; column_class++) begin : g_entry
        logic        write;
        logic        write_clock;
        logic [31:0] word;

        assign write = side_bus_valid[plane][column_class % 4]
                       && side_bus_index[plane][column_class % 4] == SIDE_BITS'(block * 4 + column_class / 4);

        cell_clkgate u_clkgate (
          .clk     (clk),
          .enable  (write),
          .scan_en (scan_en),
          .gclk    (write_clock)
        );

        always_ff @(posedge write_clock or negedge rst_n) begin
          if (!rst_n) begin
            word <= '0;
          end else begin
            word <= side_bus_data[plane][column_class % 4];
          end
        end

        assign side_word[plane][block][column_class] = word;
      end
    end
  end

  // SMALL-SET BUFFER
  logic [3:0][31:0] capture_rotated;
  logic [SMALL_ENTRIES-1:0][SMALL_MAX-1:0][3:0][31:0] small_word;

  always_comb begin
    for (int rel_bank = 0; rel_bank < 4; rel_bank++) begin
      capture_rotated[rel_bank] = stage_b_rdata[2'(rel_bank) + capture_tile_shift];
    end
  end

  // The last entries hold the two tiles of a set of one or two members.
  for (genvar entry = 0; entry < SMALL_ENTRIES; entry++) begin : g_small_entry
    localparam int ENTRY_TILES = entry >= SMALL_ENTRIES - PAIR_ENTRIES ? PAIR_MAX : SMALL_MAX;

    for (genvar tile = ENTRY_TILES; tile < SMALL_MAX; tile++) begin : g_absent
      for (genvar rel_bank = 0; rel_bank < 4; rel_bank++) begin : g_word
        assign small_word[entry][tile][rel_bank] = '0;
      end
    end

    for (genvar tile = 0; tile < ENTRY_TILES; tile++) begin : g_tile
      logic             write;
      logic             write_clock;
      logic [3:0][31:0] words;

      assign write = capture_tile_valid && capture_tile_entry == 3'(entry) && capture_tile_index == 3'(tile);

      cell_clkgate u_clkgate (
        .clk     (clk),
        .enable  (write),
        .scan_en (scan_en),
        .gclk    (write_clock)
      );

      always_ff @(posedge write_clock or negedge rst_n) begin
        if (!rst_n) begin
          words <= '0;
        end else begin
          words <= capture_rotated;
        end
      end

      for (genvar rel_bank = 0; rel_bank < 4; rel_bank++) begin : g_word
        assign small_word[entry][tile][rel_bank] = words[rel_bank];
      end
    end
  end

  // DRAIN STATE
  // A plane slot keeps its set where it was started; the age masks give
  // the order of all held sets, so no queue entry ever moves. A plane set's
  // stream is 16 lane regions of N bytes, region 4k + l holding lane l of
  // band k, and its position counts bytes from the start of the set.
  logic [SETS-1:0]            set_valid;
  logic [SETS-1:0][7:0]       set_group;
  logic [SETS-1:0][SETS-1:0]  set_older;           // sets started before this one, still held
  logic [SETS-1:0][SETS-1:0]  set_same;            // the older sets of this set's group
  logic [PLANE_SLOTS-1:0][3:0] slot_sequence;
  logic [PLANE_SLOTS-1:0][7:0] slot_base;           // column of member 0
  logic [PLANE_SLOTS-1:0][7:0] slot_count;
  logic [PLANE_SLOTS-1:0]     slot_side;           // bands 2 and 3 in the side planes
  logic [PLANE_SLOTS-1:0][1:0] slot_quarter;        // side-plane quarter
  logic [PLANE_SLOTS-1:0][9:0] slot_triple;         // 3 x count
  logic [PLANE_SLOTS-1:0][11:0] slot_position;
  logic [PLANE_SLOTS-1:0][3:0] slot_region;         // 4 x band + lane
  logic [PLANE_SLOTS-1:0][7:0] slot_remaining;      // bytes left in the region
  logic [PLANE_SLOTS-1:0][7:0] slot_column;         // column of the next member
  logic [PLANE_SLOTS-1:0][11:0] slot_sampled;        // stream position of the first byte not yet sampled
  logic [PLANE_SLOTS-1:0]     slot_complete;       // every byte of the set is sampled
  logic [PLANE_SLOTS-1:0]     slot_past;           // band 0 of the set is wholly sampled
  logic [SMALL_ENTRIES-1:0][2:0] small_count;
  logic [SMALL_ENTRIES-1:0][2:0] small_tiles;      // tiles sampled so far
  logic [SMALL_ENTRIES-1:0][2:0] small_piece;

  logic       start_plane;
  logic       start_small;
  logic [SLOT_BITS-1:0] start_slot;                // first free plane slot
  logic [ENTRY_BITS-1:0] start_entry;

  assign start_plane = rs_start_valid && !rs_start_small;
  assign start_small = rs_start_valid && rs_start_small;
  always_comb begin
    start_slot = SLOT_BITS'(PLANE_SLOTS - 1);
    for (int slot = PLANE_SLOTS - 2; slot >= 0; slot--) begin
      if (!set_valid[slot]) begin
        start_slot = SLOT_BITS'(slot);
      end
    end
  end

  assign start_entry = start_small ? ENTRY_BITS'(PLANE_SLOTS) + ENTRY_BITS'(rs_start_small_entry) : ENTRY_BITS'(start_slot);

  // INTERRUPTED SLOT
  // An urgent set takes the sequence number of the set it interrupts, which
  // names that set's slot. A wholly sampled set keeps an old number while
  // it drains, which may come round again, so only a set still being read
  // can be the interrupted one. The slot's position stays where its reads
  // stopped until they resume.
  logic                   start_urgent;
  logic [1:0]             held_slot;
  logic [1:0]             interrupted_slot;
  logic [PLANE_SLOTS-1:0] slot_hold;

  assign start_urgent = start_plane && rs_start_urgent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_slot <= '0;
    end else if (start_urgent) begin
      held_slot <= interrupted_slot;
    end
  end

  always_comb begin
    interrupted_slot = '0;
    for (int slot = 0; slot < PLANE_SLOTS; slot++) begin
      if (set_valid[slot] && !slot_complete[slot] && slot_sequence[slot] == rs_start_sequence) begin
        interrupted_slot = 2'(slot);
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < PLANE_SLOTS; slot++) begin
      slot_hold[slot] = rs_hold && (start_urgent ? interrupted_slot : held_slot) == 2'(slot);
    end
  end

  // READ PROGRESS
  // A member is ready once its word has been sampled. Each bank reads one
  // residue class of a band in member order, so within the first band that
  // is not wholly sampled, the first unsampled member is the least of the
  // banks' limits. The limit is worked out from the scheduler's next
  // positions and registered as a stream position, which keeps the minimum
  // off the path into the choice.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_sampled  <= '0;
      slot_complete <= '0;
      slot_past     <= '0;
    end else begin
      for (int slot = 0; slot < PLANE_SLOTS; slot++) begin
        logic            starting;
        logic [3:0]      sequence_number;
        logic [1:0]      residue;
        logic [7:0]      count;
        logic [9:0]      triple;
        logic [3:0][3:0] ahead;                    // [bank][band]
        logic [3:0][3:0] behind;
        logic [2:0]      open_band;
        logic [3:0][7:0] limit;
        logic [7:0]      low_pair;
        logic [7:0]      high_pair;
        logic [9:0]      band_offset;              // open band x count
        starting        = start_plane && start_slot == SLOT_BITS'(slot);
        sequence_number = starting ? rs_start_sequence : slot_sequence[slot];
        residue         = starting ? rs_start_entry[1:0] : slot_base[slot][1:0];
        count           = starting ? rs_start_count : slot_count[slot];
        triple          = starting ? {2'd0, rs_start_count} + {1'b0, rs_start_count, 1'b0} : slot_triple[slot];
        for (int bank = 0; bank < BANKS; bank++) begin
          logic [3:0] distance;
          logic [1:0] bank_band;
          distance  = rs_bank_band[bank][5:2] - sequence_number;
          bank_band = rs_bank_band[bank][1:0];
          for (int band = 0; band < 4; band++) begin
            ahead[bank][band]  = (distance != 4'd0 && !distance[3]) || (distance == 4'd0 && bank_band > 2'(band));
            behind[bank][band] = distance[3] || (distance == 4'd0 && bank_band < 2'(band));
          end
        end
        open_band = 3'd4;
        for (int band = 3; band >= 0; band--) begin
          if (!(ahead[0][band] && ahead[1][band] && ahead[2][band] && ahead[3][band])) begin
            open_band = 3'(band);
          end
        end
        for (int bank = 0; bank < BANKS; bank++) begin
          if (open_band[2] || ahead[bank][open_band[1:0]]) begin
            limit[bank] = count;
          end else if (behind[bank][open_band[1:0]]) begin
            limit[bank] = {6'd0, 2'(bank) - residue - open_band[1:0]};
          end else begin
            limit[bank] = rs_bank_member[bank];
          end
        end
        case (open_band)
          3'd0:    band_offset = 10'd0;
          3'd1:    band_offset = {2'd0, count};
          3'd2:    band_offset = {1'b0, count, 1'b0};
          3'd3:    band_offset = triple;
          default: band_offset = {count, 2'd0};
        endcase
        low_pair  = limit[0] < limit[1] ? limit[0] : limit[1];
        high_pair = limit[2] < limit[3] ? limit[2] : limit[3];
        // A wholly sampled set stays so, however far the banks' sequence
        // numbers move on while it drains.
        if (!slot_hold[slot] && !(slot_complete[slot] && !starting)) begin
          slot_complete[slot] <= open_band[2];
          slot_past[slot]     <= (slot_past[slot] && !starting) || open_band != 3'd0;
        end
        if (slot_hold[slot] || (slot_complete[slot] && !starting)) begin
          slot_sampled[slot] <= slot_sampled[slot];
        end else if (open_band[2]) begin
          slot_sampled[slot] <= {band_offset, 2'd0};
        end else begin
          slot_sampled[slot] <= {band_offset, 2'd0} + {4'd0, low_pair < high_pair ? low_pair : high_pair};
        end
      end
    end
  end

  // PLANE PIECES
  // A piece takes up to 16 sampled bytes from the position on: the rest of
  // its lane region (the tail), when that reaches the last member the next
  // region from member 0 (the head), and when the head is the whole region
  // the start of the region after it (the third). A plane set has at least
  // eight members, so the third never ends its region. Every figure here
  // depends on the slot alone, so it is worked out beside the choice.
  logic [PLANE_SLOTS-1:0]      plane_ready;
  logic [PLANE_SLOTS-1:0]      plane_full;         // a piece of 16 bytes, or the last piece
  logic [PLANE_SLOTS-1:0]      plane_done;
  logic [PLANE_SLOTS-1:0][4:0] piece_total;
  logic [PLANE_SLOTS-1:0][4:0] tail_length;
  logic [PLANE_SLOTS-1:0][4:0] head_length;
  logic [PLANE_SLOTS-1:0][4:0] third_length;
  logic [PLANE_SLOTS-1:0][3:0] next_region;
  logic [PLANE_SLOTS-1:0][7:0] next_remaining;
  logic [PLANE_SLOTS-1:0][7:0] next_column;

  always_comb begin
    for (int slot = 0; slot < PLANE_SLOTS; slot++) begin
      logic [7:0]  count;
      logic [7:0]  remaining;
      logic [11:0] available;
      logic [4:0]  limit;
      logic [4:0]  rest;
      logic [4:0]  rest_after_head;
      logic        tail_end;
      logic        head_end;

      count     = slot_count[slot];
      remaining = slot_remaining[slot];
      available = slot_sampled[slot] - slot_position[slot];

      plane_ready[slot] = set_valid[slot] && available != 12'd0;
      plane_full[slot]  = set_valid[slot] && (available[11:4] != 8'd0 || (slot_complete[slot] && available != 12'd0));
      limit             = available >= 12'd16 ? 5'd16 : available[4:0];
      tail_length[slot] = remaining < {3'd0, limit} ? remaining[4:0] : limit;
      rest              = limit - tail_length[slot];
      head_length[slot] = count < {3'd0, rest} ? count[4:0] : rest;
      tail_end          = {3'd0, tail_length[slot]} == remaining;
      head_end          = tail_end && {3'd0, head_length[slot]} == count;
      rest_after_head   = rest - head_length[slot];
      third_length[slot] = head_end ? rest_after_head : 5'd0;
      piece_total[slot] = tail_length[slot] + head_length[slot] + third_length[slot];

      next_region[slot] = slot_region[slot] + 4'(tail_end) + 4'(head_end);
      plane_done[slot]  = (slot_region[slot] == 4'd15 && tail_end) || (slot_region[slot] == 4'd14 && head_end);
      if (head_end) begin
        next_remaining[slot] = count - {3'd0, third_length[slot]};
        next_column[slot]    = slot_base[slot] + {3'd0, third_length[slot]};
      end else if (tail_end) begin
        next_remaining[slot] = count - {3'd0, head_length[slot]};
        next_column[slot]    = slot_base[slot] + {3'd0, head_length[slot]};
      end else begin
        next_remaining[slot] = remaining - {3'd0, tail_length[slot]};
        next_column[slot]    = slot_column[slot] + {3'd0, tail_length[slot]};
      end
    end
  end

  // BUFFER RELEASES
  // Byte 3 of a word leaves in lane 3: in the tail from lane 3, in the head
  // from lane 2 and in the third from lane 1. Once a band's lane 0 has left,
  // all of the band is sampled, so these lengths follow from the position
  // alone and are ready early; only the choice comes late.
  logic [PLANE_SLOTS-1:0] clear_possible;

  always_comb begin
    for (int slot = 0; slot < PLANE_SLOTS; slot++) begin
      logic [7:0] count;
      logic [7:0] remaining;
      logic [4:0] head_room;
      logic [8:0] two_regions;
      count       = slot_count[slot];
      remaining   = slot_remaining[slot];
      head_room   = 5'd16 - remaining[4:0];
      two_regions = {1'b0, remaining} + {1'b0, count};
      rs_clear_plane[slot] = {slot_side[slot] && slot_region[slot][3], slot_region[slot][2]};
      rs_clear_quarter[slot]  = slot_quarter[slot];
      rs_clear_entry[slot] = slot_region[slot][1:0] == 2'd3 ? slot_column[slot] : slot_base[slot];
      case (slot_region[slot][1:0])
        2'd3:    rs_clear_length[slot] = remaining >= 8'd16 ? 5'd16 : remaining[4:0];
        2'd2:    rs_clear_length[slot] = remaining >= 8'd16 ? 5'd0 : (count < {3'd0, head_room} ? count[4:0] : head_room);
        2'd1:    rs_clear_length[slot] = two_regions >= 9'd16 ? 5'd0 : 5'd16 - two_regions[4:0];
        default: rs_clear_length[slot] = 5'd0;
      endcase
      clear_possible[slot] = rs_clear_length[slot] != 5'd0;
    end
  end

  // SMALL PIECES
  logic [SMALL_ENTRIES-1:0] small_ready;
  logic [SMALL_ENTRIES-1:0] small_done;

  always_comb begin
    for (int entry = 0; entry < SMALL_ENTRIES; entry++) begin
      logic [2:0] need;
      need               = SMALL_NEED[{small_count[entry], small_piece[entry]}];
      small_ready[entry] = set_valid[PLANE_SLOTS + entry] && small_tiles[entry] > need;
      small_done[entry]  = small_piece[entry] == small_count[entry] - 3'd1;
    end
  end

  // CHOICE
  // A small set with a piece ready goes before every plane set, since its
  // entry is needed again within a few cycles, while a plane set can wait
  // for its planes. Within each kind the oldest set with a byte ready is
  // served, so the small entries still free in order. A set waits while an
  // older set of its own group is held, and a small set that cannot go
  // holds back no plane set, which may be the one it waits for.
  // A plane set that can give a whole piece goes before an older one that
  // cannot. The front of a set being read gives only 4 bytes a cycle in
  // lane 0, and the other set's sampled bytes would wait meanwhile. While
  // a bank waits for an entry, the set still being read goes first, since
  // its next band can only be read once its own earlier band has left, and
  // so does an older set of its group that still holds the same columns,
  // which the set being read must wait for in any case. A set that uses the
  // side planes never waits for its own earlier band, so while it is read
  // the oldest sets go first, which hold the side entries it waits for. A
  // set of more than SIDE_MAX members being read also goes first once its
  // band 0 is sampled, so that band 0 has left when band 2 is read, however
  // many older sets are still draining.
  logic [SETS-1:0] ready;
  logic [SETS-1:0] chosen;
  logic [SETS-1:0] done;
  logic [SETS-1:0] in_order;                       // no older set of the group is held
  logic [SETS-1:0] first_ready;                    // oldest ready set of its kind
  logic [PLANE_SLOTS-1:0] first_full;              // oldest plane set with a whole piece
  logic [PLANE_SLOTS-1:0] reading;                 // its entries are wanted by the set being read
  logic [PLANE_SLOTS-1:0] first_wanted;            // the oldest of those
  logic [PLANE_SLOTS-1:0] finishing;               // the next piece is the set's last
  logic [PLANE_SLOTS-1:0] first_finishing;
  logic            small_first;
  logic            plane_whole;

  assign ready = {small_ready, plane_ready};
  assign done  = {small_done, plane_done};

  always_comb begin
    for (int set = 0; set < SETS; set++) begin
      logic [SETS-1:0] kind;
      kind             = set < PLANE_SLOTS ? PLANE_KIND : ~PLANE_KIND;
      in_order[set]    = set_same[set] == '0;
      first_ready[set] = ready[set] && in_order[set] && (set_older[set] & kind & ready) == '0;
    end
    for (int slot = 0; slot < PLANE_SLOTS; slot++) begin
      first_full[slot] = plane_full[slot] && in_order[slot] && (set_older[slot][PLANE_SLOTS-1:0] & plane_full) == '0;
    end
    for (int slot = 0; slot < PLANE_SLOTS; slot++) begin
      logic blocking;
      blocking = 1'b0;
      for (int other = 0; other < PLANE_SLOTS; other++) begin
        if (set_valid[other] && set_same[other][slot] && !slot_complete[other] && !slot_hold[other]) begin
          blocking = 1'b1;
        end
      end
      reading[slot] = ((rs_drain_wait || slot_past[slot]) && !slot_side[slot] && plane_full[slot] && in_order[slot] && !slot_complete[slot] && !slot_hold[slot])
                      || (rs_drain_wait && blocking && plane_full[slot] && in_order[slot]);
    end
    for (int slot = 0; slot < PLANE_SLOTS; slot++) begin
      first_wanted[slot] = reading[slot] && (set_older[slot][PLANE_SLOTS-1:0] & reading) == '0;
    end
    for (int slot = 0; slot < PLANE_SLOTS; slot++) begin
      finishing[slot] = plane_full[slot] && plane_done[slot] && in_order[slot];
    end
    for (int slot = 0; slot < PLANE_SLOTS; slot++) begin
      first_finishing[slot] = finishing[slot] && (set_older[slot][PLANE_SLOTS-1:0] & finishing) == '0;
    end
    small_first = |first_ready[SETS-1:PLANE_SLOTS];
    plane_whole = |first_full;
    for (int set = 0; set < SETS; set++) begin
      if (set >= PLANE_SLOTS) begin
        chosen[set] = piece_allow && first_ready[set] && first_wanted == '0;
      end else if (first_finishing != '0 && !small_first) begin
        chosen[set] = piece_allow && first_finishing[set];
      end else if (first_wanted != '0) begin
        chosen[set] = piece_allow && first_wanted[set];
      end else begin
        chosen[set] = piece_allow && !small_first && (plane_whole ? first_full[set] : first_ready[set]);
      end
    end
  end

  always_comb begin
    lookup_valid = |chosen;
    lookup_group = '0;
    for (int set = 0; set < SETS; set++) begin
      lookup_group = lookup_group | (chosen[set] ? set_group[set] : 8'd0);
    end
  end

  assign rs_plane_pop   = |(chosen[PLANE_SLOTS-1:0] & done[PLANE_SLOTS-1:0]);
  assign rs_small_pop   = chosen[SETS-1:PLANE_SLOTS] & done[SETS-1:PLANE_SLOTS];
  assign rs_clear_valid = chosen[PLANE_SLOTS-1:0] & clear_possible;

  // SET UPDATE
  logic [SETS-1:0] retire;
  logic [SETS-1:0] valid_next;
  logic [SETS-1:0] start_mask;

  assign retire     = chosen & done;
  assign start_mask = rs_start_valid ? SETS'(1) << start_entry : '0;
  assign valid_next = (set_valid & ~retire) | start_mask;

  // An urgent set is drained ahead of every plane set of another group, so
  // that its band 0 leaves before its band 2 is due and its slot frees as
  // soon as its reads end. A set of its own group stays older, since the
  // urgent set waits for it, and so does every set older than one of those,
  // or the age order would close into a loop that no set can leave.
  logic [SETS-1:0] urgent_mask;
  logic [SETS-1:0] urgent_after;                   // sets that stay older than the urgent set

  always_comb begin
    urgent_after = '0;
    for (int set = 0; set < SETS; set++) begin
      if (set_valid[set] && set_group[set] == rs_start_group) begin
        urgent_after = urgent_after | set_older[set] | (SETS'(1) << set);
      end
    end
    urgent_mask = '0;
    for (int slot = 0; slot < PLANE_SLOTS; slot++) begin
      urgent_mask[slot] = start_urgent && set_valid[slot] && !urgent_after[slot];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_valid <= '0;
      set_group <= '0;
      set_older <= '0;
      set_same  <= '0;
    end else if (bist_active) begin
      set_valid <= '0;
      set_older <= '0;
      set_same  <= '0;
    end else begin
      set_valid <= valid_next;
      for (int set = 0; set < SETS; set++) begin
        if (start_mask[set]) begin
          set_group[set] <= rs_start_group;
          set_older[set] <= set_valid & ~retire & ~urgent_mask;
          for (int other = 0; other < SETS; other++) begin
            set_same[set][other] <= set_valid[other] && !retire[other] && set_group[other] == rs_start_group;
          end
        end else begin
          set_older[set] <= (set_older[set] & ~retire) | (urgent_mask[set] ? start_mask : '0);
          set_same[set]  <= set_same[set] & ~retire;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_sequence  <= '0;
      slot_base      <= '0;
      slot_count     <= '0;
      slot_side      <= '0;
      slot_quarter      <= '0;
      slot_triple    <= '0;
      slot_position  <= '0;
      slot_region    <= '0;
      slot_remaining <= '0;
      slot_column    <= '0;
    end else begin
      for (int slot = 0; slot < PLANE_SLOTS; slot++) begin
        if (start_urgent && interrupted_slot == 2'(slot)) begin
          slot_sequence[slot] <= slot_sequence[slot] + 4'd1;
        end
        if (start_plane && start_slot == SLOT_BITS'(slot)) begin
          slot_sequence[slot]  <= rs_start_sequence;
          slot_base[slot]      <= rs_start_entry;
          slot_count[slot]     <= rs_start_count;
          slot_side[slot]      <= rs_start_count <= 8'(SIDE_MAX);
          slot_quarter[slot]      <= rs_start_quarter;
          slot_triple[slot]    <= {2'd0, rs_start_count} + {1'b0, rs_start_count, 1'b0};
          slot_position[slot]  <= '0;
          slot_region[slot]    <= '0;
          slot_remaining[slot] <= rs_start_count;
          slot_column[slot]    <= rs_start_entry;
        end else if (chosen[slot]) begin
          slot_position[slot]  <= slot_position[slot] + {7'd0, piece_total[slot]};
          slot_region[slot]    <= next_region[slot];
          slot_remaining[slot] <= next_remaining[slot];
          slot_column[slot]    <= next_column[slot];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      small_count <= '0;
      small_tiles <= '0;
      small_piece <= '0;
    end else begin
      for (int entry = 0; entry < SMALL_ENTRIES; entry++) begin
        if (start_small && rs_start_small_entry == 3'(entry)) begin
          small_count[entry] <= rs_start_count[2:0];
          small_tiles[entry] <= 3'(rs_tile_valid);
          small_piece[entry] <= 3'd0;
        end else begin
          if (rs_tile_valid && rs_tile_entry == 3'(entry)) begin
            small_tiles[entry] <= small_tiles[entry] + 3'd1;
          end
          if (chosen[PLANE_SLOTS + entry]) begin
            small_piece[entry] <= small_piece[entry] + 3'd1;
          end
        end
      end
    end
  end

  // SIDE SETS HELD
  always_comb begin
    for (int slot = 0; slot < PLANE_SLOTS; slot++) begin
      rs_side_valid[slot] = set_valid[slot] && slot_side[slot];
      rs_side_first[slot] = slot_base[slot][5:0] + {slot_quarter[slot], 4'd0};
      rs_side_count[slot] = slot_count[slot][5:0];
    end
  end

  // WINDOW SELECTS
  // The tail lies in lane l of band k and the head in the next lane, lane 0
  // of band k + 1 after lane 3, so each window's start, plane and lane
  // follow from the slot alone and are registered with the decision.
  logic [PLANE_SLOTS-1:0]            tail_parity;
  logic [PLANE_SLOTS-1:0][1:0][7:0]  window_start;    // [slot][parity]
  logic [PLANE_SLOTS-1:0][1:0][1:0]  window_plane;
  logic [PLANE_SLOTS-1:0][1:0]       window_high;
  logic [PLANE_SLOTS-1:0][1:0]       third_plane;
  logic [PLANE_SLOTS-1:0]            third_high;
  logic [PLANE_SLOTS-1:0][1:0][15:0] third_classes;   // [slot][parity]: classes that read the third
  logic [PLANE_SLOTS-1:0][15:0]      tail_mask;       // piece bytes taken from the tail
  logic [PLANE_SLOTS-1:0][15:0]      front_mask;      // piece bytes taken from the tail or the head

  always_comb begin
    for (int slot = 0; slot < PLANE_SLOTS; slot++) begin
      logic [1:0] lane;
      logic [1:0] band;
      logic [1:0] head_band;
      logic [1:0] third_band;
      logic [1:0] plane;
      logic [1:0] head_plane;
      logic       head_high;
      lane       = slot_region[slot][1:0];
      band       = slot_region[slot][3:2];
      head_band  = lane == 2'd3 ? band + 2'd1 : band;
      third_band = lane[1] ? band + 2'd1 : band;
      plane      = {slot_side[slot] && band[1], band[0]};
      head_plane = {slot_side[slot] && head_band[1], head_band[0]};
      head_high  = lane[1] ^ lane[0];
      tail_parity[slot] = lane[0];
      third_plane[slot] = {slot_side[slot] && third_band[1], third_band[0]};
      third_high[slot]  = !lane[1];
      for (int column_class = 0; column_class < 16; column_class++) begin
        logic [3:0] member;
        member = 4'(column_class) - slot_base[slot][3:0];
        third_classes[slot][0][column_class] = !lane[0] && {1'b0, member} < third_length[slot];
        third_classes[slot][1][column_class] = lane[0] && {1'b0, member} < third_length[slot];
      end
      for (int position = 0; position < 16; position++) begin
        tail_mask[slot][position]  = 5'(position) < tail_length[slot];
        front_mask[slot][position] = 5'(position) < tail_length[slot] + head_length[slot];
      end
      if (lane[0]) begin
        window_start[slot] = {third_length[slot] != 5'd0 ? slot_base[slot] : slot_column[slot], slot_base[slot]};
        window_plane[slot] = {plane, head_plane};
        window_high[slot]  = {lane[1], head_high};
      end else begin
        window_start[slot] = {slot_base[slot], third_length[slot] != 5'd0 ? slot_base[slot] : slot_column[slot]};
        window_plane[slot] = {head_plane, plane};
        window_high[slot]  = {head_high, lane[1]};
      end
    end
  end

  // DECISION REGISTER
  logic       decision_valid;
  logic [15:0] decision_small_byte;                // a small piece, once per byte of the piece
  logic [7:0] decision_group;
  logic [4:0] decision_length;
  logic       decision_tail_parity;                // lane parity of the tail
  logic [1:0][7:0] decision_window_start;          // first column of each window, by lane parity
  logic [1:0][1:0] decision_window_plane;
  logic [1:0] decision_window_high;                // lane 2 or 3 rather than 0 or 1
  logic [15:0] decision_tail_mask;
  logic [15:0] decision_front_mask;
  logic [3:0] decision_tail_rotation;              // class of the first byte of the tail, head and third
  logic [3:0] decision_head_rotation;
  logic [3:0] decision_third_rotation;
  logic [1:0] decision_third_plane;
  logic [1:0] decision_quarter;                    // side-plane quarter of the chosen set
  logic       decision_third_high;
  logic [1:0][15:0] decision_third_classes;        // [parity]
  // The entry and bypass selects are kept once per tile and relative bank,
  // so each drives one word of the gather rather than all 28.
  logic [SMALL_MAX-1:0][3:0][SMALL_ENTRIES-1:0] decision_small_entry;   // one-hot
  logic [SMALL_OPTIONS-1:0] decision_small_option;   // one-hot (count, piece)
  logic [SMALL_MAX-1:0][3:0] decision_small_bypass;  // the tile captured in the piece's cycle

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_valid          <= 1'b0;
      decision_small_byte     <= '0;
      decision_group          <= '0;
      decision_length         <= '0;
      decision_tail_parity    <= 1'b0;
      decision_window_start   <= '0;
      decision_window_plane   <= '0;
      decision_window_high    <= '0;
      decision_tail_mask      <= '0;
      decision_front_mask     <= '0;
      decision_tail_rotation  <= '0;
      decision_head_rotation  <= '0;
      decision_third_rotation <= '0;
      decision_third_plane    <= '0;
      decision_quarter           <= '0;
      decision_third_high     <= 1'b0;
      decision_third_classes  <= '0;
      decision_small_entry    <= '0;
      decision_small_option   <= '0;
      decision_small_bypass   <= '0;
    end else if (bist_active) begin
      decision_valid <= 1'b0;
    end else begin
      decision_valid <= lookup_valid;
      decision_group <= lookup_group;
      for (int slot = 0; slot < PLANE_SLOTS; slot++) begin
        if (chosen[slot]) begin
          decision_small_byte     <= '0;
          decision_length         <= piece_total[slot];
          decision_tail_parity    <= tail_parity[slot];
          decision_window_start   <= window_start[slot];
          decision_window_plane   <= window_plane[slot];
          decision_window_high    <= window_high[slot];
          decision_tail_mask      <= tail_mask[slot];
          decision_front_mask     <= front_mask[slot];
          decision_tail_rotation  <= slot_column[slot][3:0];
          decision_head_rotation  <= slot_base[slot][3:0] - tail_length[slot][3:0];
          decision_third_rotation <= slot_base[slot][3:0] - tail_length[slot][3:0] - head_length[slot][3:0];
          decision_third_plane    <= third_plane[slot];
          decision_quarter           <= slot_quarter[slot];
          decision_third_high     <= third_high[slot];
          decision_third_classes  <= third_classes[slot];
        end
      end
      for (int entry = 0; entry < SMALL_ENTRIES; entry++) begin
        if (chosen[PLANE_SLOTS + entry]) begin
          decision_small_byte  <= '1;
          decision_length      <= 5'd16;
          for (int tile = 0; tile < SMALL_MAX; tile++) begin
            for (int rel_bank = 0; rel_bank < 4; rel_bank++) begin
              decision_small_entry[tile][rel_bank] <= SMALL_ENTRIES'(1) << entry;
            end
          end
          for (int count = 1; count <= SMALL_MAX; count++) begin
            for (int piece = 0; piece < count; piece++) begin
              decision_small_option[count * (count - 1) / 2 + piece] <= small_count[entry] == 3'(count)
                                                                         && small_piece[entry] == 3'(piece);
            end
          end
          for (int tile = 0; tile < SMALL_MAX; tile++) begin
            for (int rel_bank = 0; rel_bank < 4; rel_bank++) begin
              decision_small_bypass[tile][rel_bank] <= sampled_tile_valid && sampled_tile_entry == 3'(entry)
                                                       && sampled_tile_index == 3'(tile);
            end
          end
        end
      end
    end
  end

  // PLANE GATHER
  // The tail lies in one lane and the head in the next, of the other
  // parity, so each gather stream is a window of 16 entries over the lanes
  // of one parity. Each class of a window chooses one of 24 words and one of
  // two lanes, and each window is rotated into stream order. The third lies
  // two lanes after the tail, in the tail's parity, and only in sets of 9 to
  // 14 members, whose columns all fit one window from the base. Its members
  // come before the tail's first member, so the tail's window starts at the
  // base then, and its classes of the third read their own plane and lane.
  logic [1:0][15:0][7:0] window;

  always_comb begin
    for (int parity = 0; parity < 2; parity++) begin
      for (int column_class = 0; column_class < 16; column_class++) begin
        logic [7:0]  start;
        logic [1:0]  plane;
        logic        high;
        logic [3:0]  block;
        logic [SIDE_BITS-3:0] side_block;
        logic [31:0] word;
        start = decision_window_start[parity];
        plane = decision_third_classes[parity][column_class] ? decision_third_plane : decision_window_plane[parity];
        high  = decision_third_classes[parity][column_class] ? decision_third_high : decision_window_high[parity];
        block      = block_of(4'(column_class) < start[3:0] ? start[7:4] + 4'd1 : start[7:4]);
        side_block = (4'(column_class) < start[3:0] ? start[5:4] + 2'd1 : start[5:4]) + decision_quarter;
        word       = '0;
        if (plane[1]) begin
          word = side_word[plane[0]][side_block][column_class];
        end else begin
          for (int candidate = 0; candidate < BLOCKS; candidate++) begin
            if (block == 4'(candidate)) begin
              word = plane_word[plane[0]][candidate][column_class];
            end
          end
        end

        // The word captured in this cycle is written at the next edge.
        if (plane[1]) begin
          if (side_bus_valid[plane[0]][column_class % 4]
              && side_bus_index[plane[0]][column_class % 4] == {side_block, 2'(column_class / 4)}) begin
            word = side_bus_data[plane[0]][column_class % 4];
          end
        end else if (bus_valid[plane[0]][column_class % 4]
                     && bus_index[plane[0]][column_class % 4] == {block, 2'(column_class / 4)}) begin
          word = bus_data[plane[0]][column_class % 4];
        end
        window[parity][column_class] = word[8 * {high, 1'(parity)} +: 8];
      end
    end
  end

  logic [15:0][7:0] tail_window;
  logic [15:0][7:0] head_window;
  logic [127:0]     plane_piece;

  assign tail_window = window[decision_tail_parity];
  assign head_window = window[!decision_tail_parity];

  always_comb begin
    for (int position = 0; position < 16; position++) begin
      logic [3:0] tail_class;
      logic [3:0] head_class;
      logic [3:0] third_class;
      tail_class  = 4'(position) + decision_tail_rotation;
      head_class  = 4'(position) + decision_head_rotation;
      third_class = 4'(position) + decision_third_rotation;
      if (decision_tail_mask[position]) begin
        plane_piece[8 * position +: 8] = tail_window[tail_class];
      end else if (decision_front_mask[position]) begin
        plane_piece[8 * position +: 8] = head_window[head_class];
      end else begin
        plane_piece[8 * position +: 8] = tail_window[third_class];
      end
    end
  end

  // SMALL GATHER
  // Every byte of a small set has a fixed place, so each (count, piece) pair
  // is one fixed permutation of the entry. Each byte of the piece ORs the
  // options that take it from one place, so it chooses among places, not
  // options.
  function automatic logic [SMALL_OPTIONS-1:0][GATHER_BYTES-1:0][6:0] small_source_table();
    small_source_table = '0;
    for (int count = 1; count <= SMALL_MAX; count++) begin
      for (int piece = 0; piece < count; piece++) begin
        for (int index = 0; index < GATHER_BYTES; index++) begin
          int position;
          int member;
          int word;
          position = GATHER_BYTES * piece + index;
          member   = position % count;
          word     = position / count / 4;
          small_source_table[count * (count - 1) / 2 + piece][index] =
            {3'(small_tile_of(count, member, word)), 2'((member + word) % 4), 2'(position / count % 4)};
        end
      end
    end
  endfunction

  localparam logic [SMALL_OPTIONS-1:0][GATHER_BYTES-1:0][6:0] SMALL_SOURCE = small_source_table();

  logic [SMALL_MAX-1:0][3:0][31:0] small_view;
  logic [SMALL_OPTIONS-1:0]        small_option;
  logic [127:0]                    small_piece_data;

  always_comb begin
    for (int tile = 0; tile < SMALL_MAX; tile++) begin
      for (int rel_bank = 0; rel_bank < 4; rel_bank++) begin
        if (decision_small_bypass[tile][rel_bank]) begin
          small_view[tile][rel_bank] = capture_rotated[rel_bank];
        end else begin
          small_view[tile][rel_bank] = '0;
          for (int entry = 0; entry < SMALL_ENTRIES; entry++) begin
            if (decision_small_entry[tile][rel_bank][entry]) begin
              small_view[tile][rel_bank] = small_view[tile][rel_bank] | small_word[entry][tile][rel_bank];
            end
          end
        end
      end
    end
  end

  assign small_option = decision_small_option;

  always_comb begin
    for (int index = 0; index < GATHER_BYTES; index++) begin
      logic [SMALL_MAX-1:0][3:0][3:0] source;      // [tile][relative bank][lane]
      logic [7:0]                     gathered;
      source = '0;
      for (int option = 0; option < SMALL_OPTIONS; option++) begin
        source[SMALL_SOURCE[option][index][6:4]][SMALL_SOURCE[option][index][3:2]][SMALL_SOURCE[option][index][1:0]] |=
          small_option[option];
      end
      gathered = '0;
      for (int tile = 0; tile < SMALL_MAX; tile++) begin
        for (int rel_bank = 0; rel_bank < 4; rel_bank++) begin
          for (int lane = 0; lane < 4; lane++) begin
            if (source[tile][rel_bank][lane]) begin
              gathered = gathered | small_view[tile][rel_bank][8 * lane +: 8];
            end
          end
        end
      end
      small_piece_data[8 * index +: 8] = gathered;
    end
  end

  // PIECE REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      piece_valid  <= 1'b0;
      piece_group  <= '0;
      piece_length <= '0;
      piece_data   <= '0;
    end else if (bist_active) begin
      piece_valid <= 1'b0;
    end else begin
      piece_valid <= decision_valid;
      if (decision_valid) begin
        piece_group  <= decision_group;
        piece_length <= decision_length;
        for (int position = 0; position < 16; position++) begin
          piece_data[8 * position +: 8] <= decision_small_byte[position] ? small_piece_data[8 * position +: 8]
                                                                         : plane_piece[8 * position +: 8];
        end
      end
    end
  end

  assign backend_idle = rs_idle && !rs_start_valid && set_valid == '0 && !decision_valid && !piece_valid;

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n || bist_active) $onehot0(chosen));
  assert property (@(posedge clk) disable iff (!rst_n || bist_active) !(start_plane && set_valid[PLANE_SLOTS-1:0] == '1));
  assert property (@(posedge clk) disable iff (!rst_n || bist_active) !(start_small && set_valid[start_entry]));

  // The early release lengths must match the region that holds lane 3.
  logic [PLANE_SLOTS-1:0] clear_wrong;

  always_comb begin
    for (int slot = 0; slot < PLANE_SLOTS; slot++) begin
      case (slot_region[slot][1:0])
        2'd3:    clear_wrong[slot] = chosen[slot] && rs_clear_length[slot] != tail_length[slot];
        2'd2:    clear_wrong[slot] = chosen[slot] && rs_clear_length[slot] != head_length[slot];
        2'd1:    clear_wrong[slot] = chosen[slot] && rs_clear_length[slot] != third_length[slot];
        default: clear_wrong[slot] = 1'b0;
      endcase
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || bist_active) clear_wrong == '0);

endmodule
