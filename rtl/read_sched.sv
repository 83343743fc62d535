// Read scheduler: reads complete column sets from port B of the four staging banks.
module read_sched
  import vcat_pkg::BANKS, vcat_pkg::MEMBERS, vcat_pkg::SMALL_MAX;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            bist_active,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic            scan_en,               // no clock gate here; kept for the common port list
  /* verilator lint_on UNUSEDSIGNAL */

  // COMPLETE SETS
  input  logic            set_valid,
  output logic            set_ready,
  input  logic [7:0]      set_group,
  input  logic            set_slot,
  input  logic [7:0]      set_base,
  input  logic [7:0]      set_count,
  output logic            release_valid,
  output logic [7:0]      release_group,
  output logic            release_slot,

  // STAGING PORT B
  output logic [3:0]      stage_b_men,
  output logic [3:0]      stage_b_ren,
  output logic [3:0][8:0] stage_b_addr,

  // TO CORNER TURN
  output logic            rs_start_valid,
  output logic            rs_start_small,
  output logic [7:0]      rs_start_group,
  output logic [7:0]      rs_start_entry,        // buffer entry of member 0
  output logic [7:0]      rs_start_count,
  output logic [3:0]      rs_start_sequence,
  output logic            rs_start_small_entry,
  output logic [3:0]      rs_word_valid,
  output logic [3:0]      rs_word_plane,
  output logic [3:0][7:0] rs_word_entry,
  output logic            rs_tile_valid,
  output logic            rs_tile_entry,
  output logic [2:0]      rs_tile_index,
  output logic [1:0]      rs_tile_shift,
  output logic [3:0][5:0] rs_bank_band,          // {sequence, band} of each bank's next word
  output logic [3:0][7:0] rs_bank_member,
  output logic            rs_idle,

  // FROM CORNER TURN
  input  logic            rs_plane_pop,
  input  logic            rs_small_pop,
  input  logic [1:0]      rs_clear_valid,        // one port per plane queue position
  input  logic [1:0]      rs_clear_plane,
  input  logic [1:0][7:0] rs_clear_entry,
  input  logic [1:0][4:0] rs_clear_length
);

  localparam int PENDING_DEPTH = 4;
  localparam int PLANE_QUEUE   = 2;
  localparam int SMALL_ENTRIES = 2;
  localparam int BLOCKS        = MEMBERS / 16;

  typedef struct packed {
    logic [7:0] group;
    logic       slot;
    logic [7:0] base;
    logic [7:0] count;
  } set_t;

  // SMALL-SET READ ORDER
  // Relative bank r = (bank - base) mod 4 reads, band by band, the members m
  // with (m + band) mod 4 = r, so the order depends on the count alone.
  function automatic logic [2:0] small_member(input int count, input int rel_bank, input int tile);
    int index;
    index = 0;
    small_member = 3'd0;
    for (int band = 0; band < 4; band++) begin
      for (int member = 0; member < count; member++) begin
        if ((member + band) % 4 == rel_bank) begin
          if (index == tile) begin
            small_member = 3'(member);
          end
          index++;
        end
      end
    end
  endfunction

  function automatic logic [767:0] small_member_table();
    small_member_table = '0;
    for (int count = 1; count <= SMALL_MAX; count++) begin
      for (int rel_bank = 0; rel_bank < 4; rel_bank++) begin
        for (int tile = 0; tile < count; tile++) begin
          small_member_table[((count * 4 + rel_bank) * 8 + tile) * 3 +: 3] = small_member(count, rel_bank, tile);
        end
      end
    end
  endfunction

  localparam logic [767:0] SMALL_MEMBER = small_member_table();

  function automatic logic [7:0] entry_of_base(input logic [7:0] base);
    entry_of_base = base >= 8'(MEMBERS) ? base - 8'(MEMBERS) : base;
  endfunction

  // Buffer entries follow the column modulo 192, so no set of up to 192
  // members uses one entry twice.
  function automatic logic [7:0] entry_add(input logic [7:0] entry_base, input logic [7:0] member);
    logic [8:0] sum;
    sum = {1'b0, entry_base} + {1'b0, member};
    entry_add = sum >= 9'(MEMBERS) ? 8'(sum - 9'(MEMBERS)) : sum[7:0];
  endfunction

  function automatic logic in_range(input logic [7:0] entry, input logic [7:0] first, input logic [4:0] length);
    logic [8:0] distance;
    distance = {1'b0, entry} - {1'b0, first};
    if (distance[8]) begin
      distance = distance + 9'(MEMBERS);
    end
    in_range = distance < {4'd0, length};
  endfunction

  // INCOMING SET
  set_t incoming;
  logic incoming_valid;
  logic incoming_small;

  assign incoming       = '{group: set_group, slot: set_slot, base: set_base, count: set_count};
  assign incoming_valid = set_valid && set_ready;
  assign incoming_small = set_count <= 8'(SMALL_MAX);

  // PENDING SETS
  set_t       small_pending [PENDING_DEPTH];
  logic [1:0] small_pending_head;
  logic [2:0] small_pending_count;
  set_t       plane_pending [PENDING_DEPTH];
  logic [1:0] plane_pending_head;
  logic [2:0] plane_pending_count;

  // SMALL-SET READ STATE
  logic       small_active;
  set_t       small_set;
  logic [2:0] small_tile;
  logic       small_entry;
  logic       small_write_entry;
  logic [1:0] small_credit;

  logic       small_candidate_valid;
  set_t       small_candidate;
  logic       small_start;
  logic       small_issue;
  set_t       small_now;
  logic [2:0] small_now_tile;
  logic       small_now_entry;
  logic       small_last;

  assign small_candidate_valid = small_pending_count != 3'd0 || (incoming_valid && incoming_small);
  assign small_candidate       = small_pending_count != 3'd0 ? small_pending[small_pending_head] : incoming;
  assign small_start           = !small_active && small_candidate_valid && (small_credit != 2'd0 || rs_small_pop);
  assign small_issue           = small_active || small_start;
  assign small_now             = small_active ? small_set : small_candidate;
  assign small_now_tile        = small_active ? small_tile : 3'd0;
  assign small_now_entry       = small_active ? small_entry : small_write_entry;
  assign small_last            = small_now_tile == small_now.count[2:0] - 3'd1;

  // BAND-PLANE READ STATE
  logic            current_valid;
  set_t            current_set;
  logic [7:0]      current_entry;
  logic            following_valid;
  set_t            following_set;
  logic [7:0]      following_entry;
  logic [3:0]      head_sequence;                  // sequence of current_set, or of the next set to start
  logic [3:0]      bank_wait;                      // the bank has read all of its sets
  logic [3:0]      bank_following;                 // the bank reads following_set
  logic [3:0][1:0] bank_band;
  logic [3:0][7:0] bank_member;
  logic [1:0]      plane_credit;
  logic [1:0][BLOCKS-1:0][15:0] busy;

  logic            plane_candidate_valid;
  set_t            plane_candidate;
  logic [7:0]      plane_candidate_entry;
  logic            lead_ok;
  logic            plane_start;
  logic            plane_started;

  assign plane_candidate_valid = plane_pending_count != 3'd0 || (incoming_valid && !incoming_small);
  assign plane_candidate       = plane_pending_count != 3'd0 ? plane_pending[plane_pending_head] : incoming;
  assign plane_candidate_entry = entry_of_base(plane_candidate.base);

  // A waiting bank may open the next set once every other bank has reached band 3.
  always_comb begin
    lead_ok = 1'b1;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (!bank_wait[bank] && bank_band[bank] != 2'd3) begin
        lead_ok = 1'b0;
      end
    end
  end

  // The plane side is worked out as if no small set were read, and a small
  // tile holds it only at the registers, off the path from the drain.
  assign plane_start   = plane_candidate_valid && plane_credit != 2'd0 && !following_valid && (|bank_wait) && lead_ok;
  assign plane_started = plane_start && !small_issue;

  // EFFECTIVE POSITIONS
  logic            start_as_current;
  set_t            eff_current_set;
  logic [7:0]      eff_current_entry;
  logic            eff_following_valid;
  set_t            eff_following_set;
  logic [7:0]      eff_following_entry;
  logic [3:0]      eff_wait;
  logic [3:0]      eff_following;
  logic [3:0][1:0] eff_band;
  logic [3:0][7:0] eff_member;
  logic [3:0][2:0] eff_rank;
  logic [2:0]      lowest_rank;

  assign start_as_current    = plane_start && !current_valid;
  assign eff_current_set     = start_as_current ? plane_candidate : current_set;
  assign eff_current_entry   = start_as_current ? plane_candidate_entry : current_entry;
  assign eff_following_valid = following_valid || (plane_start && current_valid);
  assign eff_following_set   = following_valid ? following_set : plane_candidate;
  assign eff_following_entry = following_valid ? following_entry : plane_candidate_entry;

  always_comb begin
    lowest_rank = 3'd7;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (plane_start && bank_wait[bank]) begin
        eff_wait[bank]      = 1'b0;
        eff_following[bank] = current_valid;
        eff_band[bank]      = 2'd0;
        eff_member[bank]    = {6'd0, 2'(bank) - plane_candidate.base[1:0]};
      end else begin
        eff_wait[bank]      = bank_wait[bank];
        eff_following[bank] = bank_following[bank];
        eff_band[bank]      = bank_band[bank];
        eff_member[bank]    = bank_member[bank];
      end
      eff_rank[bank] = {eff_following[bank], eff_band[bank]};
      if (!eff_wait[bank] && eff_rank[bank] < lowest_rank) begin
        lowest_rank = eff_rank[bank];
      end
    end
  end

  // PLANE WORD ISSUE
  logic [3:0]      plane_issue;
  logic [3:0]      plane_issued;
  logic [3:0][7:0] word_entry;
  logic [3:0][7:0] word_column;
  logic [3:0]      word_slot;
  logic [3:0][7:0] word_count;
  logic [3:0][7:0] word_base;
  logic [3:0]      word_busy;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [7:0] entry_base;
      logic       plane;
      logic       cleared;
      entry_base        = eff_following[bank] ? eff_following_entry : eff_current_entry;
      word_base[bank]   = eff_following[bank] ? eff_following_set.base : eff_current_set.base;
      word_count[bank]  = eff_following[bank] ? eff_following_set.count : eff_current_set.count;
      word_slot[bank]   = eff_following[bank] ? eff_following_set.slot : eff_current_set.slot;
      word_entry[bank]  = entry_add(entry_base, eff_member[bank]);
      word_column[bank] = word_base[bank] + eff_member[bank];
      plane             = eff_band[bank][0];
      cleared           = 1'b0;
      for (int port = 0; port < PLANE_QUEUE; port++) begin
        if (rs_clear_valid[port] && rs_clear_plane[port] == plane
            && in_range(word_entry[bank], rs_clear_entry[port], rs_clear_length[port])) begin
          cleared = 1'b1;
        end
      end
      word_busy[bank]   = 1'b0;
      for (int block = 0; block < BLOCKS; block++) begin
        if (word_entry[bank][7:4] == 4'(block) && busy[plane][block][word_entry[bank][3:0]] && !cleared) begin
          word_busy[bank] = 1'b1;
        end
      end
      plane_issue[bank] = !eff_wait[bank] && {1'b0, eff_rank[bank]} <= {1'b0, lowest_rank} + 4'd1
                          && !word_busy[bank];
    end
  end

  assign plane_issued = small_issue ? 4'd0 : plane_issue;

  // NEXT POSITIONS
  logic [3:0]      new_wait;
  logic [3:0]      new_following;
  logic [3:0][1:0] new_band;
  logic [3:0][7:0] new_member;
  logic            retire;

  always_comb begin
    retire = |plane_issue;
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [8:0] next_member;
      new_wait[bank]      = eff_wait[bank];
      new_following[bank] = eff_following[bank];
      new_band[bank]      = eff_band[bank];
      new_member[bank]    = eff_member[bank];
      next_member         = {1'b0, eff_member[bank]} + 9'd4;
      if (plane_issue[bank]) begin
        if (next_member < {1'b0, word_count[bank]}) begin
          new_member[bank] = next_member[7:0];
        end else if (eff_band[bank] != 2'd3) begin
          new_band[bank]   = eff_band[bank] + 2'd1;
          new_member[bank] = {6'd0, 2'(bank) - word_base[bank][1:0] - eff_band[bank] - 2'd1};
        end else if (!eff_following[bank] && eff_following_valid) begin
          new_following[bank] = 1'b1;
          new_band[bank]      = 2'd0;
          new_member[bank]    = {6'd0, 2'(bank) - eff_following_set.base[1:0]};
        end else begin
          new_wait[bank] = 1'b1;
          new_band[bank] = 2'd0;
        end
      end
      if (!new_wait[bank] && !new_following[bank]) begin
        retire = 1'b0;
      end
    end
  end

  // PENDING FIFO CONTROL
  logic small_pop_pending;
  logic small_push_pending;
  logic plane_pop_pending;
  logic plane_push_pending;
  logic [2:0] small_count_next;
  logic [2:0] plane_count_next;

  assign small_pop_pending  = small_start && small_pending_count != 3'd0;
  assign plane_pop_pending  = plane_started && plane_pending_count != 3'd0;
  assign small_push_pending = incoming_valid && incoming_small
                              && !(small_start && small_pending_count == 3'd0);
  assign plane_push_pending = incoming_valid && !incoming_small
                              && !(plane_started && plane_pending_count == 3'd0);
  assign small_count_next   = small_pending_count + 3'(small_push_pending) - 3'(small_pop_pending);
  assign plane_count_next   = plane_pending_count + 3'(plane_push_pending) - 3'(plane_pop_pending);

  // PENDING SETS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      small_pending_head  <= '0;
      small_pending_count <= '0;
      plane_pending_head  <= '0;
      plane_pending_count <= '0;
      set_ready           <= 1'b0;
      for (int index = 0; index < PENDING_DEPTH; index++) begin
        small_pending[index] <= '0;
        plane_pending[index] <= '0;
      end
    end else if (bist_active) begin
      small_pending_head  <= '0;
      small_pending_count <= '0;
      plane_pending_head  <= '0;
      plane_pending_count <= '0;
      set_ready           <= 1'b0;
    end else begin
      if (small_push_pending) begin
        small_pending[small_pending_head + small_pending_count[1:0]] <= incoming;
      end
      if (plane_push_pending) begin
        plane_pending[plane_pending_head + plane_pending_count[1:0]] <= incoming;
      end
      if (small_pop_pending) begin
        small_pending_head <= small_pending_head + 2'd1;
      end
      if (plane_pop_pending) begin
        plane_pending_head <= plane_pending_head + 2'd1;
      end
      small_pending_count <= small_count_next;
      plane_pending_count <= plane_count_next;
      set_ready           <= small_count_next < 3'(PENDING_DEPTH) && plane_count_next < 3'(PENDING_DEPTH);
    end
  end

  // SMALL-SET STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      small_active      <= 1'b0;
      small_set         <= '0;
      small_tile        <= '0;
      small_entry       <= 1'b0;
      small_write_entry <= 1'b0;
      small_credit      <= 2'(SMALL_ENTRIES);
    end else if (bist_active) begin
      small_active      <= 1'b0;
      small_tile        <= '0;
      small_entry       <= 1'b0;
      small_write_entry <= 1'b0;
      small_credit      <= 2'(SMALL_ENTRIES);
    end else begin
      small_credit <= small_credit - 2'(small_start) + 2'(rs_small_pop);
      if (small_start) begin
        small_set         <= small_candidate;
        small_entry       <= small_write_entry;
        small_write_entry <= !small_write_entry;
      end
      if (small_issue) begin
        small_active <= !small_last;
        small_tile   <= small_now_tile + 3'd1;
      end
    end
  end

  // BAND-PLANE STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid   <= 1'b0;
      current_set     <= '0;
      current_entry   <= '0;
      following_valid <= 1'b0;
      following_set   <= '0;
      following_entry <= '0;
      head_sequence   <= '0;
      bank_wait       <= '1;
      bank_following  <= '0;
      bank_band       <= '0;
      bank_member     <= '0;
      plane_credit    <= 2'(PLANE_QUEUE);
    end else if (bist_active) begin
      current_valid   <= 1'b0;
      following_valid <= 1'b0;
      head_sequence   <= '0;
      bank_wait       <= '1;
      bank_following  <= '0;
      bank_band       <= '0;
      bank_member     <= '0;
      plane_credit    <= 2'(PLANE_QUEUE);
    end else begin
      plane_credit <= plane_credit - 2'(plane_started) + 2'(rs_plane_pop);
      if (!small_issue) begin
        bank_wait   <= new_wait;
        bank_band   <= new_band;
        bank_member <= new_member;
        if (retire) begin
          current_valid   <= eff_following_valid;
          current_set     <= eff_following_set;
          current_entry   <= eff_following_entry;
          following_valid <= 1'b0;
          head_sequence   <= head_sequence + 4'd1;
          bank_following  <= '0;
        end else begin
          current_valid   <= current_valid || start_as_current;
          current_set     <= eff_current_set;
          current_entry   <= eff_current_entry;
          following_valid <= eff_following_valid;
          following_set   <= eff_following_set;
          following_entry <= eff_following_entry;
          bank_following  <= new_following;
        end
      end
    end
  end

  // BUSY BITS
  // Set when a word is issued to an entry, cleared when the drain has taken
  // byte 3 of the word that the entry holds. The banks issuing to one plane
  // in a cycle are in one band and so in four different column residues,
  // which gives one set bus per plane and residue.
  logic [1:0][BLOCKS-1:0][15:0] busy_clear;
  logic [1:0][BLOCKS-1:0][15:0] busy_set;

  always_comb begin
    busy_clear = '0;
    busy_set   = '0;
    for (int port = 0; port < PLANE_QUEUE; port++) begin
      for (int column_class = 0; column_class < 16; column_class++) begin
        logic [3:0] offset;
        logic [3:0] block;
        logic [3:0] position;
        offset   = rs_clear_entry[port][3:0];
        block    = rs_clear_entry[port][7:4];
        position = 4'(column_class) - offset;
        if (4'(column_class) < offset) begin
          block = block == 4'(BLOCKS - 1) ? 4'd0 : block + 4'd1;
        end
        if (rs_clear_valid[port] && {1'b0, position} < rs_clear_length[port]) begin
          busy_clear[rs_clear_plane[port]][block][column_class] = 1'b1;
        end
      end
    end
    for (int plane = 0; plane < 2; plane++) begin
      for (int residue = 0; residue < 4; residue++) begin
        logic       set_valid_bus;
        logic [5:0] set_index_bus;
        set_valid_bus = 1'b0;
        set_index_bus = '0;
        for (int bank = 0; bank < BANKS; bank++) begin
          if (plane_issue[bank] && eff_band[bank][0] == 1'(plane) && word_entry[bank][1:0] == 2'(residue)) begin
            set_valid_bus = 1'b1;
            set_index_bus = set_index_bus | word_entry[bank][7:2];
          end
        end
        for (int block = 0; block < BLOCKS; block++) begin
          for (int quarter = 0; quarter < 4; quarter++) begin
            if (set_valid_bus && set_index_bus == 6'(block * 4 + quarter)) begin
              busy_set[plane][block][quarter * 4 + residue] = 1'b1;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= '0;
    end else if (bist_active) begin
      busy <= '0;
    end else begin
      busy <= (busy & ~busy_clear) | (small_issue ? '0 : busy_set);
    end
  end

  // STAGING ADDRESSES
  logic [3:0]      issue;
  logic [3:0][8:0] issue_address;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [1:0] rel_bank;
      logic [2:0] member;
      rel_bank = 2'(bank) - small_now.base[1:0];
      member   = SMALL_MEMBER[{small_now.count[2:0], rel_bank, small_now_tile} * 3 +: 3];
      if (small_issue) begin
        issue[bank]         = 1'b1;
        issue_address[bank] = {small_now.slot, small_now.base + {5'd0, member}};
      end else begin
        issue[bank]         = plane_issue[bank];
        issue_address[bank] = {word_slot[bank], word_column[bank]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_b_men  <= '0;
      stage_b_ren  <= '0;
      stage_b_addr <= '0;
    end else if (bist_active) begin
      stage_b_men <= '0;
      stage_b_ren <= '0;
    end else begin
      stage_b_men <= issue;
      stage_b_ren <= issue;
      for (int bank = 0; bank < BANKS; bank++) begin
        if (issue[bank]) begin
          stage_b_addr[bank] <= issue_address[bank];
        end
      end
    end
  end

  // CORNER TURN NOTICES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rs_start_valid       <= 1'b0;
      rs_start_small       <= 1'b0;
      rs_start_group       <= '0;
      rs_start_entry       <= '0;
      rs_start_count       <= '0;
      rs_start_sequence    <= '0;
      rs_start_small_entry <= 1'b0;
      rs_word_valid        <= '0;
      rs_word_plane        <= '0;
      rs_word_entry        <= '0;
      rs_tile_valid        <= 1'b0;
      rs_tile_entry        <= 1'b0;
      rs_tile_index        <= '0;
      rs_tile_shift        <= '0;
    end else if (bist_active) begin
      rs_start_valid <= 1'b0;
      rs_word_valid  <= '0;
      rs_tile_valid  <= 1'b0;
    end else begin
      rs_start_valid <= small_start || plane_started;
      if (small_start) begin
        rs_start_small       <= 1'b1;
        rs_start_group       <= small_candidate.group;
        rs_start_count       <= small_candidate.count;
        rs_start_small_entry <= small_write_entry;
      end else if (plane_started) begin
        rs_start_small    <= 1'b0;
        rs_start_group    <= plane_candidate.group;
        rs_start_entry    <= plane_candidate_entry;
        rs_start_count    <= plane_candidate.count;
        rs_start_sequence <= current_valid ? head_sequence + 4'd1 : head_sequence;
      end
      rs_word_valid <= plane_issued;
      for (int bank = 0; bank < BANKS; bank++) begin
        if (plane_issued[bank]) begin
          rs_word_plane[bank] <= eff_band[bank][0];
          rs_word_entry[bank] <= word_entry[bank];
        end
      end
      rs_tile_valid <= small_issue;
      if (small_issue) begin
        rs_tile_entry <= small_now_entry;
        rs_tile_index <= small_now_tile;
        rs_tile_shift <= small_now.base[1:0];
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [3:0] sequence_number;
      sequence_number      = head_sequence + 4'(bank_following[bank] || (bank_wait[bank] && current_valid));
      rs_bank_band[bank]   = {sequence_number, bank_wait[bank] ? 2'd0 : bank_band[bank]};
      rs_bank_member[bank] = bank_member[bank];
    end
  end

  // RELEASES
  // A release follows the last read of a set by one cycle, after the macro has
  // sampled it, so a staging write to the freed slot can never meet that read.
  logic       release_next_valid;
  logic [7:0] release_next_group;
  logic       release_next_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_next_valid <= 1'b0;
      release_next_group <= '0;
      release_next_slot  <= 1'b0;
      release_valid      <= 1'b0;
      release_group      <= '0;
      release_slot       <= 1'b0;
    end else if (bist_active) begin
      release_next_valid <= 1'b0;
      release_valid      <= 1'b0;
    end else begin
      release_next_valid <= small_issue ? small_last : retire;
      if (small_issue) begin
        release_next_group <= small_now.group;
        release_next_slot  <= small_now.slot;
      end else if (retire) begin
        release_next_group <= eff_current_set.group;
        release_next_slot  <= eff_current_set.slot;
      end
      release_valid <= release_next_valid;
      release_group <= release_next_group;
      release_slot  <= release_next_slot;
    end
  end

  assign rs_idle = small_pending_count == 3'd0 && plane_pending_count == 3'd0 && !small_active && !current_valid
                   && !release_next_valid && !release_valid;

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n || bist_active) !(small_start && plane_started));
  assert property (@(posedge clk) disable iff (!rst_n || bist_active)
                   !(incoming_valid && small_pending_count == 3'(PENDING_DEPTH) && incoming_small));
  assert property (@(posedge clk) disable iff (!rst_n || bist_active)
                   !(incoming_valid && plane_pending_count == 3'(PENDING_DEPTH) && !incoming_small));
  assert property (@(posedge clk) disable iff (!rst_n || bist_active)
                   small_issue || (busy_set & busy & ~busy_clear) == '0);

endmodule
