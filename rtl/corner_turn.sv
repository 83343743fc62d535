// Corner-turn buffer: holds staging words and drains each set's byte-interleaved stream in pieces.
module corner_turn
  import vcat_pkg::BANKS, vcat_pkg::MEMBERS, vcat_pkg::SMALL_MAX, vcat_pkg::GATHER_BYTES;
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
  input  logic [7:0]        rs_start_entry,
  input  logic [7:0]        rs_start_count,
  input  logic [3:0]        rs_start_sequence,
  input  logic              rs_start_small_entry,
  input  logic [3:0]        rs_word_valid,
  input  logic [3:0]        rs_word_plane,
  input  logic [3:0][7:0]   rs_word_entry,
  input  logic              rs_tile_valid,
  input  logic              rs_tile_entry,
  input  logic [2:0]        rs_tile_index,
  input  logic [1:0]        rs_tile_shift,
  input  logic [3:0][5:0]   rs_bank_band,
  input  logic [3:0][7:0]   rs_bank_member,
  input  logic              rs_idle,

  // TO READ SCHEDULER
  output logic              rs_plane_pop,
  output logic              rs_small_pop,
  output logic [1:0]        rs_clear_valid,
  output logic [1:0]        rs_clear_plane,
  output logic [1:0][7:0]   rs_clear_entry,
  output logic [1:0][4:0]   rs_clear_length,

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
  localparam int PLANE_QUEUE = 2;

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

  function automatic logic [191:0] small_need_table();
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
        small_need_table[(count * 8 + piece) * 3 +: 3] = 3'(need);
      end
    end
  endfunction

  localparam logic [191:0] SMALL_NEED = small_need_table();

  function automatic logic [7:0] entry_add(input logic [7:0] entry_base, input logic [7:0] member);
    logic [8:0] sum;
    sum = {1'b0, entry_base} + {1'b0, member};
    entry_add = sum >= 9'(MEMBERS) ? 8'(sum - 9'(MEMBERS)) : sum[7:0];
  endfunction

  function automatic logic [7:0] entry_back(input logic [7:0] entry, input logic [4:0] distance);
    logic [8:0] difference;
    difference = {1'b0, entry} - {4'd0, distance};
    entry_back = difference[8] ? 8'(difference + 9'(MEMBERS)) : difference[7:0];
  endfunction

  // SAMPLED AND CAPTURE STAGES
  // The sampled stage sees each read at the edge where the macro samples it;
  // the capture stage sees it while its data sits in the capture registers.
  logic [3:0][5:0] sampled_band;
  logic [3:0][7:0] sampled_member;
  logic [3:0]      sampled_word_valid;
  logic [3:0]      sampled_word_plane;
  logic [3:0][7:0] sampled_word_entry;
  logic            sampled_tile_valid;
  logic            sampled_tile_entry;
  logic [2:0]      sampled_tile_index;
  logic [1:0]      sampled_tile_shift;
  logic [3:0]      capture_word_valid;
  logic [3:0]      capture_word_plane;
  logic [3:0][7:0] capture_word_entry;
  logic            capture_tile_valid;
  logic            capture_tile_entry;
  logic [2:0]      capture_tile_index;
  logic [1:0]      capture_tile_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sampled_band       <= '0;
      sampled_member     <= '0;
      sampled_word_valid <= '0;
      sampled_word_plane <= '0;
      sampled_word_entry <= '0;
      sampled_tile_valid <= 1'b0;
      sampled_tile_entry <= 1'b0;
      sampled_tile_index <= '0;
      sampled_tile_shift <= '0;
      capture_word_valid <= '0;
      capture_word_plane <= '0;
      capture_word_entry <= '0;
      capture_tile_valid <= 1'b0;
      capture_tile_entry <= 1'b0;
      capture_tile_index <= '0;
      capture_tile_shift <= '0;
    end else begin
      sampled_band       <= rs_bank_band;
      sampled_member     <= rs_bank_member;
      sampled_word_valid <= bist_active ? 4'd0 : rs_word_valid;
      sampled_word_plane <= rs_word_plane;
      sampled_word_entry <= rs_word_entry;
      sampled_tile_valid <= rs_tile_valid && !bist_active;
      sampled_tile_entry <= rs_tile_entry;
      sampled_tile_index <= rs_tile_index;
      sampled_tile_shift <= rs_tile_shift;
      capture_word_valid <= bist_active ? 4'd0 : sampled_word_valid;
      capture_word_plane <= sampled_word_plane;
      capture_word_entry <= sampled_word_entry;
      capture_tile_valid <= sampled_tile_valid && !bist_active;
      capture_tile_entry <= sampled_tile_entry;
      capture_tile_index <= sampled_tile_index;
      capture_tile_shift <= sampled_tile_shift;
    end
  end

  // BAND-PLANE WRITE BUSES
  // In one cycle a plane receives words of one band only, and the four banks
  // then fill four different column residues, so each residue has one bus.
  logic [1:0][3:0]       bus_valid;
  logic [1:0][3:0][7:0]  bus_entry;
  logic [1:0][3:0][31:0] bus_data;

  always_comb begin
    bus_valid = '0;
    bus_entry = '0;
    bus_data  = '0;
    for (int plane = 0; plane < 2; plane++) begin
      for (int residue = 0; residue < 4; residue++) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          if (capture_word_valid[bank] && capture_word_plane[bank] == 1'(plane)
              && capture_word_entry[bank][1:0] == 2'(residue)) begin
            bus_valid[plane][residue] = 1'b1;
            bus_entry[plane][residue] = bus_entry[plane][residue] | capture_word_entry[bank];
            bus_data[plane][residue]  = bus_data[plane][residue] | stage_b_rdata[bank];
          end
        end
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
                       && bus_entry[plane][column_class % 4] == 8'(block * 16 + column_class);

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

  // SMALL-SET BUFFER
  logic [3:0][31:0] capture_rotated;
  logic [31:0]      small_word [2][SMALL_MAX][4];

  always_comb begin
    for (int rel_bank = 0; rel_bank < 4; rel_bank++) begin
      capture_rotated[rel_bank] = stage_b_rdata[2'(rel_bank) + capture_tile_shift];
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_small_entry
    for (genvar tile = 0; tile < SMALL_MAX; tile++) begin : g_tile
      logic             write;
      logic             write_clock;
      logic [3:0][31:0] words;

      assign write = capture_tile_valid && capture_tile_entry == 1'(entry) && capture_tile_index == 3'(tile);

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

  // PLANE QUEUE
  typedef struct packed {
    logic       valid;
    logic [3:0] sequence_number;
    logic [7:0] group;
    logic [7:0] entry_base;
    logic [7:0] count;
    logic [1:0] band;
    logic [1:0] lane;
    logic [7:0] member;
  } plane_set_t;

  // SMALL QUEUE
  typedef struct packed {
    logic       valid;
    logic [7:0] group;
    logic [2:0] count;
    logic [2:0] tiles;                             // tiles sampled so far
    logic [2:0] piece;
    logic [1:0] older;                             // plane sets that started before it
  } small_set_t;

  plane_set_t [PLANE_QUEUE-1:0] plane_queue;
  small_set_t [1:0]             small_queue;
  logic                         small_head;

  // READINESS
  // A member of a band is ready once its word has been sampled. Each bank
  // reads one residue class of a band in column order, so the first unready
  // member of the band is the least of the banks' next members.
  function automatic logic [7:0] bank_limit(input logic [1:0] bank, input logic [5:0] band_tag, input logic [1:0] base_residue,
                                            input logic [7:0] count, input logic [5:0] bank_band,
                                            input logic [7:0] bank_member);
    logic [5:0] distance;
    distance = bank_band - band_tag;
    if (distance == 6'd0) begin
      bank_limit = bank_member;
    end else if (!distance[5]) begin
      bank_limit = count;
    end else begin
      bank_limit = {6'd0, bank - base_residue - band_tag[1:0]};
    end
  endfunction

  function automatic logic [7:0] least(input logic [7:0] first, input logic [7:0] second);
    least = first < second ? first : second;
  endfunction

  function automatic logic [7:0] first_unread(input logic [5:0] band_tag, input logic [1:0] base_residue,
                                              input logic [7:0] count, input logic [3:0][5:0] bank_band,
                                              input logic [3:0][7:0] bank_member);
    logic [3:0][7:0] limit;
    for (int bank = 0; bank < BANKS; bank++) begin
      limit[bank] = bank_limit(2'(bank), band_tag, base_residue, count, bank_band[bank], bank_member[bank]);
    end
    first_unread = least(least(limit[0], limit[1]), least(limit[2], limit[3]));
  endfunction

  // The same test without the minimum, on the path into the choice.
  function automatic logic member_ready(input logic [5:0] band_tag, input logic [1:0] base_residue,
                                        input logic [7:0] member, input logic [3:0][5:0] bank_band,
                                        input logic [3:0][7:0] bank_member);
    member_ready = 1'b1;
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [5:0] distance;
      distance = bank_band[bank] - band_tag;
      if (distance == 6'd0 && bank_member[bank] <= member) begin
        member_ready = 1'b0;
      end
      if (distance[5] && {6'd0, 2'(bank) - base_residue - band_tag[1:0]} <= member) begin
        member_ready = 1'b0;
      end
    end
  endfunction

  // PLANE PIECES
  logic [1:0]      plane_ready;
  logic [1:0][4:0] tail_length;
  logic [1:0][4:0] head_length;
  logic [1:0]      plane_done;
  logic [1:0][1:0] next_band;
  logic [1:0][1:0] next_lane;
  logic [1:0][7:0] next_member;
  logic [1:0]      clear_possible;
  logic [1:0][7:0] clear_entry;
  logic [1:0][4:0] clear_length;
  logic [1:0][7:0] tail_entry;

  always_comb begin
    for (int index = 0; index < PLANE_QUEUE; index++) begin
      logic [7:0] count;
      logic [7:0] member;
      logic [1:0] band;
      logic [1:0] lane;
      logic [5:0] tail_tag;
      logic [5:0] head_tag;
      logic [7:0] tail_unread;
      logic [7:0] head_unread;
      logic [7:0] remaining;
      logic [7:0] tail_available;
      logic       tail_to_end;
      logic       last_region;
      logic [4:0] head_room;
      logic [1:0] region_band;
      logic [1:0] region_lane;
      logic [4:0] whole_tail;
      logic [4:0] whole_head;

      count    = plane_queue[index].count;
      member   = plane_queue[index].member;
      band     = plane_queue[index].band;
      lane     = plane_queue[index].lane;
      tail_tag = {plane_queue[index].sequence_number, band};
      head_tag = {plane_queue[index].sequence_number, band + 2'd1};

      // Lengths
      tail_unread    = first_unread(tail_tag, plane_queue[index].entry_base[1:0], count, sampled_band, sampled_member);
      head_unread    = first_unread(head_tag, plane_queue[index].entry_base[1:0], count, sampled_band, sampled_member);
      remaining      = count - member;
      tail_available = lane == 2'd0 ? tail_unread - member : remaining;
      tail_to_end    = tail_available == remaining && remaining <= 8'd16;
      last_region    = band == 2'd3 && lane == 2'd3;
      plane_ready[index] = plane_queue[index].valid
                           && (lane != 2'd0 || member_ready(tail_tag, plane_queue[index].entry_base[1:0], member,
                                                            sampled_band, sampled_member));
      tail_length[index] = tail_available > 8'd16 ? 5'd16 : tail_available[4:0];
      head_room          = 5'd16 - tail_length[index];
      if (!tail_to_end || last_region) begin
        head_length[index] = 5'd0;
      end else if (lane == 2'd3 && head_unread < {3'd0, head_room}) begin
        head_length[index] = head_unread[4:0];
      end else if (count < {3'd0, head_room}) begin
        head_length[index] = count[4:0];
      end else begin
        head_length[index] = head_room;
      end

      // Next position
      region_band        = lane == 2'd3 ? band + 2'd1 : band;
      region_lane        = lane + 2'd1;
      plane_done[index]  = 1'b0;
      next_band[index]   = band;
      next_lane[index]   = lane;
      next_member[index] = member + {3'd0, tail_length[index]};
      if (tail_to_end) begin
        if (last_region) begin
          plane_done[index] = 1'b1;
        end else if ({3'd0, head_length[index]} == count) begin
          plane_done[index]  = region_band == 2'd3 && region_lane == 2'd3;
          next_band[index]   = region_lane == 2'd3 ? region_band + 2'd1 : region_band;
          next_lane[index]   = region_lane + 2'd1;
          next_member[index] = 8'd0;
        end else begin
          next_band[index]   = region_band;
          next_lane[index]   = region_lane;
          next_member[index] = {3'd0, head_length[index]};
        end
      end

      // Byte 3 of a word leaves in lane 3. In lanes 2 and 3 the band is
      // complete, so the range follows from the position alone.
      tail_entry[index]     = entry_add(plane_queue[index].entry_base, member);
      whole_tail            = remaining > 8'd16 ? 5'd16 : remaining[4:0];
      whole_head            = count < {3'd0, 5'd16 - whole_tail} ? count[4:0] : 5'd16 - whole_tail;
      clear_possible[index] = lane == 2'd3 || (lane == 2'd2 && remaining < 8'd16);
      clear_entry[index]    = lane == 2'd3 ? tail_entry[index] : plane_queue[index].entry_base;
      clear_length[index]   = lane == 2'd3 ? whole_tail : whole_head;
    end
  end

  // SMALL PIECES
  logic [1:0] small_ready;
  logic [1:0] small_done;

  always_comb begin
    for (int entry = 0; entry < 2; entry++) begin
      logic [2:0] need;
      need               = SMALL_NEED[{small_queue[entry].count, small_queue[entry].piece} * 3 +: 3];
      small_ready[entry] = small_queue[entry].valid && small_queue[entry].tiles > need;
      small_done[entry]  = small_queue[entry].piece == small_queue[entry].count - 3'd1;
    end
  end

  // CHOICE
  // The oldest set with a byte ready is served; a younger set is passed over
  // while an older set of its own group is still held.
  logic [1:0] plane_chosen;
  logic [1:0] small_chosen;

  always_comb begin
    for (int index = 0; index < PLANE_QUEUE; index++) begin
      logic blocked;
      blocked = 1'b0;
      for (int older = 0; older < index; older++) begin
        if (plane_queue[older].valid
            && (plane_ready[older] || plane_queue[older].group == plane_queue[index].group)) begin
          blocked = 1'b1;
        end
      end
      for (int entry = 0; entry < 2; entry++) begin
        if (small_queue[entry].valid && small_queue[entry].older <= 2'(index)
            && (small_ready[entry] || small_queue[entry].group == plane_queue[index].group)) begin
          blocked = 1'b1;
        end
      end
      plane_chosen[index] = piece_allow && plane_ready[index] && !blocked;
    end
    for (int entry = 0; entry < 2; entry++) begin
      logic blocked;
      logic other;
      blocked = 1'b0;
      other   = !1'(entry);
      for (int index = 0; index < PLANE_QUEUE; index++) begin
        if (plane_queue[index].valid && small_queue[entry].older > 2'(index)
            && (plane_ready[index] || plane_queue[index].group == small_queue[entry].group)) begin
          blocked = 1'b1;
        end
      end
      if (small_head == other && small_queue[other].valid
          && (small_ready[other] || small_queue[other].group == small_queue[entry].group)) begin
        blocked = 1'b1;
      end
      small_chosen[entry] = piece_allow && small_ready[entry] && !blocked;
    end
  end

  always_comb begin
    lookup_valid = |{plane_chosen, small_chosen};
    lookup_group = '0;
    for (int index = 0; index < PLANE_QUEUE; index++) begin
      if (plane_chosen[index]) begin
        lookup_group = plane_queue[index].group;
      end
    end
    for (int entry = 0; entry < 2; entry++) begin
      if (small_chosen[entry]) begin
        lookup_group = small_queue[entry].group;
      end
    end
  end

  assign rs_plane_pop = |(plane_chosen & plane_done);
  assign rs_small_pop = |(small_chosen & small_done);

  always_comb begin
    for (int index = 0; index < PLANE_QUEUE; index++) begin
      rs_clear_valid[index]  = plane_chosen[index] && clear_possible[index];
      rs_clear_plane[index]  = plane_queue[index].band[0];
      rs_clear_entry[index]  = clear_entry[index];
      rs_clear_length[index] = clear_length[index];
    end
  end

  // QUEUE UPDATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plane_queue <= '0;
      small_queue <= '0;
      small_head  <= 1'b0;
    end else if (bist_active) begin
      plane_queue <= '0;
      small_queue <= '0;
      small_head  <= 1'b0;
    end else begin
      plane_set_t [PLANE_QUEUE-1:0] planes;
      small_set_t [1:0]             smalls;
      logic [1:0]                   plane_count;
      planes = plane_queue;
      smalls = small_queue;

      for (int index = 0; index < PLANE_QUEUE; index++) begin
        if (plane_chosen[index]) begin
          planes[index].band   = next_band[index];
          planes[index].lane   = next_lane[index];
          planes[index].member = next_member[index];
          planes[index].valid  = !plane_done[index];
        end
      end
      for (int entry = 0; entry < 2; entry++) begin
        if (small_chosen[entry]) begin
          smalls[entry].piece = small_queue[entry].piece + 3'd1;
          smalls[entry].valid = !small_done[entry];
        end
      end
      if (rs_small_pop) begin
        small_head <= !small_head;
      end

      // Sets leave the plane queue in order; the small sets count the plane
      // sets ahead of them.
      if (plane_queue[0].valid && !planes[0].valid) begin
        planes[0] = planes[1];
        planes[1] = '0;
        for (int entry = 0; entry < 2; entry++) begin
          if (smalls[entry].older != 2'd0) begin
            smalls[entry].older = smalls[entry].older - 2'd1;
          end
        end
      end else if (plane_queue[1].valid && !planes[1].valid) begin
        for (int entry = 0; entry < 2; entry++) begin
          if (smalls[entry].older == 2'd2) begin
            smalls[entry].older = 2'd1;
          end
        end
      end
      plane_count = 2'(planes[0].valid) + 2'(planes[1].valid);

      for (int entry = 0; entry < 2; entry++) begin
        if (rs_tile_valid && rs_tile_entry == 1'(entry)) begin
          smalls[entry].tiles = smalls[entry].tiles + 3'd1;
        end
      end
      if (rs_start_valid && rs_start_small) begin
        smalls[rs_start_small_entry].valid = 1'b1;
        smalls[rs_start_small_entry].group = rs_start_group;
        smalls[rs_start_small_entry].count = rs_start_count[2:0];
        smalls[rs_start_small_entry].tiles = 3'(rs_tile_valid);
        smalls[rs_start_small_entry].piece = 3'd0;
        smalls[rs_start_small_entry].older = plane_count;
      end
      if (rs_start_valid && !rs_start_small) begin
        planes[plane_count[0]] = '{valid: 1'b1, sequence_number: rs_start_sequence, group: rs_start_group,
                                   entry_base: rs_start_entry, count: rs_start_count,
                                   band: 2'd0, lane: 2'd0, member: 8'd0};
      end

      plane_queue <= planes;
      small_queue <= smalls;
    end
  end

  // DECISION REGISTER
  logic       decision_valid;
  logic       decision_small;
  logic [7:0] decision_group;
  logic [4:0] decision_head_length;
  logic [7:0] decision_tail_entry;
  logic       decision_tail_plane;
  logic [1:0] decision_tail_lane;
  logic [4:0] decision_tail_length;
  logic [7:0] decision_head_entry;
  logic       decision_head_plane;
  logic [1:0] decision_head_lane;
  logic       decision_small_entry;
  logic [2:0] decision_small_count;
  logic [2:0] decision_small_piece;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_valid       <= 1'b0;
      decision_small       <= 1'b0;
      decision_group       <= '0;
      decision_head_length <= '0;
      decision_tail_entry  <= '0;
      decision_tail_plane  <= 1'b0;
      decision_tail_lane   <= '0;
      decision_tail_length <= '0;
      decision_head_entry  <= '0;
      decision_head_plane  <= 1'b0;
      decision_head_lane   <= '0;
      decision_small_entry <= 1'b0;
      decision_small_count <= '0;
      decision_small_piece <= '0;
    end else if (bist_active) begin
      decision_valid <= 1'b0;
    end else begin
      decision_valid <= lookup_valid;
      decision_group <= lookup_group;
      for (int index = 0; index < PLANE_QUEUE; index++) begin
        if (plane_chosen[index]) begin
          decision_small       <= 1'b0;
          decision_head_length <= head_length[index];
          decision_tail_entry  <= tail_entry[index];
          decision_tail_plane  <= plane_queue[index].band[0];
          decision_tail_lane   <= plane_queue[index].lane;
          decision_tail_length <= tail_length[index];
          decision_head_entry  <= entry_back(plane_queue[index].entry_base, tail_length[index]);
          decision_head_plane  <= plane_queue[index].lane == 2'd3 ? !plane_queue[index].band[0]
                                                                   : plane_queue[index].band[0];
          decision_head_lane   <= plane_queue[index].lane + 2'd1;
        end
      end
      for (int entry = 0; entry < 2; entry++) begin
        if (small_chosen[entry]) begin
          decision_small       <= 1'b1;
          decision_small_entry <= 1'(entry);
          decision_small_count <= small_queue[entry].count;
          decision_small_piece <= small_queue[entry].piece;
        end
      end
    end
  end

  // PLANE GATHER
  // A window of 16 entries from any start holds each column class exactly once,
  // in one of two adjacent blocks, so each class needs a 24-way choice and the
  // window is then rotated into stream order.
  function automatic logic [127:0] gather_window(input logic [7:0] start, input logic plane, input logic [1:0] lane,
                                                 input logic [1:0][BLOCKS-1:0][15:0][31:0] words,
                                                 input logic [1:0][3:0] write_valid,
                                                 input logic [1:0][3:0][7:0] write_entry,
                                                 input logic [1:0][3:0][31:0] write_data);
    logic [15:0][7:0] by_class;
    for (int column_class = 0; column_class < 16; column_class++) begin
      logic [3:0]  block;
      logic [31:0] word;
      block = start[7:4];
      if (4'(column_class) < start[3:0]) begin
        block = block == 4'(BLOCKS - 1) ? 4'd0 : block + 4'd1;
      end
      word = '0;
      for (int candidate = 0; candidate < BLOCKS; candidate++) begin
        if (block == 4'(candidate)) begin
          word = words[plane][candidate][column_class];
        end
      end
      if (write_valid[plane][column_class % 4] && write_entry[plane][column_class % 4] == {block, 4'(column_class)}) begin
        word = write_data[plane][column_class % 4];
      end
      by_class[column_class] = word[8 * lane +: 8];
    end
    for (int position = 0; position < 16; position++) begin
      gather_window[8 * position +: 8] = by_class[4'(position) + start[3:0]];
    end
  endfunction

  logic [127:0] tail_window;
  logic [127:0] head_window;
  logic [127:0] plane_piece;

  assign tail_window = gather_window(decision_tail_entry, decision_tail_plane, decision_tail_lane,
                                     plane_word, bus_valid, bus_entry, bus_data);
  assign head_window = gather_window(decision_head_entry, decision_head_plane, decision_head_lane,
                                     plane_word, bus_valid, bus_entry, bus_data);

  always_comb begin
    for (int position = 0; position < 16; position++) begin
      plane_piece[8 * position +: 8] = 5'(position) < decision_tail_length ? tail_window[8 * position +: 8]
                                                                           : head_window[8 * position +: 8];
    end
  end

  // SMALL GATHER
  localparam int SMALL_OPTIONS = SMALL_MAX * (SMALL_MAX + 1) / 2;

  logic [31:0]                    small_view [SMALL_MAX][4];
  logic [SMALL_OPTIONS-1:0][127:0] small_option;
  logic [127:0]                   small_piece;

  always_comb begin
    for (int tile = 0; tile < SMALL_MAX; tile++) begin
      for (int rel_bank = 0; rel_bank < 4; rel_bank++) begin
        if (capture_tile_valid && capture_tile_entry == decision_small_entry && capture_tile_index == 3'(tile)) begin
          small_view[tile][rel_bank] = capture_rotated[rel_bank];
        end else begin
          small_view[tile][rel_bank] = small_word[decision_small_entry][tile][rel_bank];
        end
      end
    end
  end

  // Every byte of a small set has a fixed place, so each (count, piece) pair
  // is one fixed permutation of the entry.
  for (genvar count = 1; count <= SMALL_MAX; count++) begin : g_small_count
    for (genvar piece = 0; piece < count; piece++) begin : g_small_piece
      localparam int OPTION = count * (count - 1) / 2 + piece;
      for (genvar index = 0; index < GATHER_BYTES; index++) begin : g_byte
        localparam int POSITION = GATHER_BYTES * piece + index;
        localparam int MEMBER   = POSITION % count;
        localparam int WORD     = POSITION / count / 4;
        localparam int LANE     = POSITION / count % 4;
        localparam int TILE     = small_tile_of(count, MEMBER, WORD);
        localparam int REL_BANK = (MEMBER + WORD) % 4;

        assign small_option[OPTION][8 * index +: 8] = small_view[TILE][REL_BANK][8 * LANE +: 8];
      end
    end
  end

  always_comb begin
    small_piece = '0;
    for (int count = 1; count <= SMALL_MAX; count++) begin
      for (int piece = 0; piece < count; piece++) begin
        if (decision_small_count == 3'(count) && decision_small_piece == 3'(piece)) begin
          small_piece = small_option[count * (count - 1) / 2 + piece];
        end
      end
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
        piece_length <= decision_small ? 5'd16 : decision_tail_length + decision_head_length;
        piece_data   <= decision_small ? small_piece : plane_piece;
      end
    end
  end

  assign backend_idle = rs_idle && !rs_start_valid && !plane_queue[0].valid && !plane_queue[1].valid
                        && !small_queue[0].valid && !small_queue[1].valid && !decision_valid && !piece_valid;

  // CHECKS
  logic bus_conflict;

  always_comb begin
    bus_conflict = 1'b0;
    for (int plane = 0; plane < 2; plane++) begin
      for (int residue = 0; residue < 4; residue++) begin
        logic [2:0] writers;
        writers = 3'd0;
        for (int bank = 0; bank < BANKS; bank++) begin
          writers = writers + 3'(capture_word_valid[bank] && capture_word_plane[bank] == 1'(plane)
                                 && capture_word_entry[bank][1:0] == 2'(residue));
        end
        if (writers > 3'd1) begin
          bus_conflict = 1'b1;
        end
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || bist_active) !bus_conflict);
  assert property (@(posedge clk) disable iff (!rst_n || bist_active) $onehot0({plane_chosen, small_chosen}));

endmodule
