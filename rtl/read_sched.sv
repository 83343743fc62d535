// Read scheduler: reads complete column sets from port B of the four staging banks.
module read_sched
  import vcat_pkg::BANKS, vcat_pkg::MEMBERS, vcat_pkg::SMALL_MAX, vcat_pkg::SMALL_ENTRIES, vcat_pkg::PAIR_ENTRIES, vcat_pkg::PAIR_MAX,
          vcat_pkg::SIDE_MAX, vcat_pkg::SIDE_COLUMNS, vcat_pkg::PLANE_SLOTS;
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
  input  logic            open_valid,            // the first beat of a group's set is written
  input  logic [7:0]      open_group,
  input  logic            open_slot,
  input  logic            open_fast,             // its group opens sets at most about 128 cycles apart
  output logic            release_valid,
  output logic [7:0]      release_group,
  output logic            release_slot,
  output logic            read_valid,            // a plane set is being read
  output logic [7:0]      read_group,
  output logic            read_slot,
  output logic [3:0][7:0] read_done,             // per bank: sequence number below which its band 3 words are sampled

  // STAGING PORT B
  output logic [3:0]      stage_b_men,
  output logic [3:0]      stage_b_ren,
  output logic [3:0][8:0] stage_b_addr,

  // TO CORNER TURN
  output logic            rs_start_valid,
  output logic            rs_start_small,
  output logic [7:0]      rs_start_group,
  output logic [7:0]      rs_start_entry,        // column of member 0
  output logic [7:0]      rs_start_count,
  output logic [3:0]      rs_start_sequence,
  output logic [1:0]      rs_start_quarter,      // side-plane quarter of the started set
  output logic [2:0]      rs_start_small_entry,
  output logic            rs_start_urgent,       // the set interrupts the current one
  output logic            rs_hold,               // the interrupted set is not being read
  output logic            rs_drain_wait,         // a bank waits for the drain to free an entry
  output logic [3:0]      rs_word_valid,
  output logic [3:0][1:0] rs_word_plane,
  output logic [3:0][7:0] rs_word_entry,
  output logic [3:0][1:0] rs_word_quarter,       // side-plane quarter of each word's set
  output logic            rs_tile_valid,
  output logic [2:0]      rs_tile_entry,
  output logic [2:0]      rs_tile_index,
  output logic [1:0]      rs_tile_shift,
  output logic [3:0][5:0] rs_bank_band,          // {sequence, band} of each bank's next word
  output logic [3:0][7:0] rs_bank_member,
  output logic            rs_idle,

  // FROM CORNER TURN
  input  logic            rs_plane_pop,
  input  logic [SMALL_ENTRIES-1:0] rs_small_pop,  // per entry, its set's last piece
  input  logic [PLANE_SLOTS-1:0] rs_clear_valid,  // one port per plane slot, late in the cycle
  input  logic [PLANE_SLOTS-1:0][1:0] rs_clear_plane,
  input  logic [PLANE_SLOTS-1:0][7:0] rs_clear_entry,   // column of the first member released
  input  logic [PLANE_SLOTS-1:0][4:0] rs_clear_length,
  input  logic [PLANE_SLOTS-1:0][1:0] rs_clear_quarter,
  input  logic [PLANE_SLOTS-1:0] rs_side_valid,  // the slot holds a side set
  input  logic [PLANE_SLOTS-1:0][5:0] rs_side_first,   // its first side entry
  input  logic [PLANE_SLOTS-1:0][5:0] rs_side_count
);

  localparam int PENDING_DEPTH = 32;
  localparam int PLANE_DEPTH   = MEMBERS / (SMALL_MAX + 1);   // plane groups that fit a slice
  localparam int SMALL_BITS    = $clog2(PENDING_DEPTH);
  localparam int PLANE_BITS    = $clog2(PLANE_DEPTH);
  localparam int BLOCKS        = MEMBERS / 16;
  localparam int INDEXES       = MEMBERS / 4;    // buffer entries of one residue
  localparam int SIDE_INDEXES  = SIDE_COLUMNS / 4;

  typedef struct packed {
    logic [7:0] group;
    logic       slot;
    logic [7:0] base;
    logic [7:0] count;
  } set_t;

  typedef struct packed {
    logic [7:0] group;
    logic       slot;
    logic [7:0] base;
    logic [2:0] count;
  } small_t;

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

  function automatic logic [255:0][2:0] small_member_table();
    small_member_table = '0;
    for (int count = 1; count <= SMALL_MAX; count++) begin
      for (int rel_bank = 0; rel_bank < 4; rel_bank++) begin
        for (int tile = 0; tile < count; tile++) begin
          small_member_table[(count * 4 + rel_bank) * 8 + tile] = small_member(count, rel_bank, tile);
        end
      end
    end
  endfunction

  localparam logic [255:0][2:0] SMALL_MEMBER = small_member_table();

  // A column's buffer entry is the column modulo 192.
  function automatic logic [7:0] entry_of_column(input logic [7:0] column);
    entry_of_column = {column[7] && !column[6], column[6] && !column[7], column[5:0]};
  endfunction

  // The first column from base on in one residue class.
  function automatic logic [7:0] first_column(input logic [7:0] base, input logic [1:0] residue);
    first_column = {base[7:2] + 6'(residue < base[1:0]), residue};
  endfunction

  function automatic logic in_range(input logic [7:0] column, input logic [7:0] first, input logic [4:0] length);
    in_range = (column - first) < {3'd0, length};
  endfunction

  // INCOMING SET
  set_t incoming;
  logic incoming_valid;
  logic incoming_small;

  assign incoming       = '{group: set_group, slot: set_slot, base: set_base, count: set_count};
  assign incoming_valid = set_valid && set_ready;
  assign incoming_small = set_count <= 8'(SMALL_MAX);

  // PENDING SETS
  // Each queue keeps a copy of its oldest set in a register of its own, so
  // the candidate comes from that register whatever the depth.
  small_t                small_pending [PENDING_DEPTH];
  small_t                small_front;
  logic [SMALL_BITS-1:0] small_pending_head;
  logic [SMALL_BITS:0]   small_pending_count;
  set_t                  plane_pending [PLANE_DEPTH];   // oldest first, the candidate in front
  logic [PLANE_DEPTH-1:0] plane_urgent;
  logic [PLANE_DEPTH-1:0] plane_due;               // its group has opened the next set
  set_t                  plane_front;
  logic [PLANE_BITS:0]   plane_pending_count;
  logic                  small_waiting;            // small_pending_count is not 0
  logic                  plane_waiting;

  // SMALL-SET READ STATE
  logic       small_active;
  set_t       small_set;
  logic [2:0] small_tile;
  logic [2:0] small_entry;
  logic [SMALL_ENTRIES-1:0] small_free;
  logic [2:0] small_pick;                          // entry for the candidate
  logic       small_pick_valid;

  logic       small_candidate_valid;
  set_t       small_candidate;
  logic       small_start;
  logic       current_opened;                      // the current plane set's first two tiles are read
  logic       small_yield;                         // an urgent plane set is being read
  logic [3:0] yield_count;                         // cycles a small set has waited for it
  logic       small_issue;
  set_t       small_now;
  logic [2:0] small_now_tile;
  logic [2:0] small_now_entry;
  logic       small_last;

  assign small_candidate_valid = small_waiting || (incoming_valid && incoming_small);
  assign small_candidate       = small_waiting ? '{group: small_front.group, slot: small_front.slot,
                                                               base: small_front.base, count: {5'd0, small_front.count}}
                                                             : incoming;
  // A small set is read between the tiles of the current plane set, unless
  // that set is urgent: its slot is due sooner than any small set's. A plane
  // set that can start or interrupt in this cycle goes first, so that a
  // stream of small sets never keeps it in the queue.
  assign small_start           = !small_active && small_candidate_valid && small_pick_valid && current_opened
                                 && !small_yield && !plane_open;
  assign small_issue           = small_active || small_start;
  assign small_now             = small_active ? small_set : small_candidate;
  assign small_now_tile        = small_active ? small_tile : 3'd0;
  assign small_now_entry       = small_active ? small_entry : small_pick;
  assign small_last            = small_now_tile == small_now.count[2:0] - 3'd1;

  // A set of one or two members takes a free short entry first, and any set
  // the first free whole entry. An entry freed in this cycle may be taken at
  // once.
  always_comb begin
    logic [SMALL_ENTRIES-1:0] free;
    free             = small_free | rs_small_pop;
    small_pick       = '0;
    small_pick_valid = 1'b0;
    for (int entry = SMALL_ENTRIES - PAIR_ENTRIES - 1; entry >= 0; entry--) begin
      if (free[entry]) begin
        small_pick       = 3'(entry);
        small_pick_valid = 1'b1;
      end
    end
    if (small_candidate.count <= 8'(PAIR_MAX)) begin
      for (int entry = SMALL_ENTRIES - 1; entry >= SMALL_ENTRIES - PAIR_ENTRIES; entry--) begin
        if (free[entry]) begin
          small_pick       = 3'(entry);
          small_pick_valid = 1'b1;
        end
      end
    end
  end

  // BAND-PLANE READ STATE
  // Each bank keeps the column of its next word. Bank b reads band k from
  // columns of residue (b - k) mod 4.
  logic            current_valid;
  set_t            current_set;
  logic            following_valid;
  set_t            following_set;
  logic [3:0]      head_sequence;                  // sequence of current_set, or of the next set to start
  logic [3:0]      bank_wait;                      // the bank has read all of its sets
  logic [3:0]      bank_following;                 // the bank reads following_set
  logic [3:0][1:0] bank_band;
  logic [3:0][7:0] bank_member;
  logic [3:0][7:0] bank_column;
  logic [3:0]      bank_last;                      // the next word is the bank's last of its band
  logic [2:0]      plane_credit;

  logic            plane_candidate_valid;
  set_t            plane_candidate;
  logic            lead_ok;
  logic            plane_start;
  logic            plane_started;
  logic [2:0]      lowest_rank;
  logic            urgent_start;
  logic            plane_open;
  logic [3:0]      open_wait;

  // INTERRUPTED SET
  logic            suspended;
  logic            current_urgent;                 // its fast group has opened its next set
  logic            following_urgent;
  logic            saved_urgent;
  logic            current_due;                    // its group has opened its next set
  logic            following_due;
  logic            saved_due;
  logic            current_resumed;                // it was interrupted and has resumed
  set_t            saved_set;
  logic [1:0]      saved_quarter;
  logic [3:0][1:0] saved_band;
  logic [3:0][7:0] saved_member;
  logic [3:0][7:0] saved_column;
  logic [3:0]      saved_last;

  assign plane_candidate_valid = plane_waiting || (incoming_valid && !incoming_small);
  assign plane_candidate       = plane_waiting ? plane_front : incoming;

  // A waiting bank may open the next set once every other bank has reached
  // band 3, and a bank may run one band ahead of the slowest.
  always_comb begin
    lead_ok     = 1'b1;
    lowest_rank = 3'd7;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (!bank_wait[bank] && bank_band[bank] != 2'd3) begin
        lead_ok = 1'b0;
      end
      if (!bank_wait[bank] && {bank_following[bank], bank_band[bank]} < lowest_rank) begin
        lowest_rank = {bank_following[bank], bank_band[bank]};
      end
    end
  end

  // A set that completes later starts only after the current set's first two
  // tiles, which hold its first eight bytes. Its own first word is then
  // captured at least one edge after those eight bytes can be chosen, so the
  // current set's first piece leaves the drain first.
  always_comb begin
    current_opened = 1'b1;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (current_valid && !bank_wait[bank] && !bank_following[bank] && bank_band[bank] == 2'd0
          && bank_member[bank][7:3] == 5'd0) begin
        current_opened = 1'b0;
      end
    end
  end

  // The plane side is worked out as if no small set were read, and a small
  // tile holds it only at the registers, off the path from the drain.
  assign plane_start   = plane_candidate_valid && plane_credit != 3'd0 && !following_valid && (|bank_wait) && lead_ok
                         && !suspended;

  // A set that uses the side planes is not interrupted once any bank has read
  // its band 2: those words hold side entries that the short set's band 2
  // may need, and they cannot leave while the set is held.
  logic current_side;
  logic current_far;

  assign current_side = current_set.count <= 8'(SIDE_MAX);

  // SIDE-PLANE QUARTERS
  // A side set's entries are its columns plus 16 times its quarter, modulo
  // 64. It takes quarter 0 unless that meets another side set still held,
  // and then the first quarter in which it meets none, so that sets of
  // other groups rarely wait for each other's entries.
  function automatic logic side_meet(input logic [5:0] first, input logic [5:0] count,
                                     input logic [5:0] other_first, input logic [5:0] other_count);
    side_meet = 6'(other_first - first) < count || 6'(first - other_first) < other_count;
  endfunction

  logic [1:0] current_quarter;
  logic [1:0] following_quarter;
  logic [1:0] start_quarter;

  always_comb begin
    logic [3:0] meet;
    for (int quarter = 0; quarter < 4; quarter++) begin
      logic [5:0] first;
      first         = plane_candidate.base[5:0] + {2'(quarter), 4'd0};
      meet[quarter] = 1'b0;
      for (int slot = 0; slot < PLANE_SLOTS; slot++) begin
        if (rs_side_valid[slot] && side_meet(first, plane_candidate.count[5:0], rs_side_first[slot], rs_side_count[slot])) begin
          meet[quarter] = 1'b1;
        end
      end
      if (current_valid && current_side
          && side_meet(first, plane_candidate.count[5:0], current_set.base[5:0] + {current_quarter, 4'd0}, current_set.count[5:0])) begin
        meet[quarter] = 1'b1;
      end
      if (following_valid && following_set.count <= 8'(SIDE_MAX)
          && side_meet(first, plane_candidate.count[5:0], following_set.base[5:0] + {following_quarter, 4'd0},
                       following_set.count[5:0])) begin
        meet[quarter] = 1'b1;
      end
      if (suspended && saved_set.count <= 8'(SIDE_MAX)
          && side_meet(first, plane_candidate.count[5:0], saved_set.base[5:0] + {saved_quarter, 4'd0}, saved_set.count[5:0])) begin
        meet[quarter] = 1'b1;
      end
    end
    start_quarter = '0;
    for (int quarter = 3; quarter > 0; quarter--) begin
      if (meet[0] && !meet[quarter]) begin
        start_quarter = 2'(quarter);
      end
    end
  end

  assign current_far  = bank_band[0][1] || bank_band[1][1] || bank_band[2][1] || bank_band[3][1];

  logic candidate_urgent;
  logic candidate_due;
  logic current_last_band;
  logic interrupt_short;
  logic interrupt_urgent;

  assign candidate_urgent  = plane_waiting && plane_urgent[0];
  assign candidate_due     = plane_waiting && plane_due[0];
  assign current_last_band = (bank_band[0] == 2'd3) || (bank_band[1] == 2'd3) || (bank_band[2] == 2'd3) || (bank_band[3] == 2'd3);

  // A plane set may interrupt the current set of another group, which then
  // resumes after it, in two cases: a short set (at most half the current
  // set's size) while the current set is in its first two bands, and an
  // urgent set of any size until a bank reaches band 3. An urgent set's slot
  // is due within about 64 cycles, so it is not held for the rest of a long
  // read. Nothing interrupts an urgent set, and only a due short set
  // interrupts a due one, once. In band 3 the staging write may already fill the
  // current set's slot behind the reads, so the set is not interrupted there.
  assign interrupt_short  = !lowest_rank[1] && {plane_candidate.count, 1'b0} <= {1'b0, current_set.count};
  assign interrupt_urgent = candidate_urgent && !current_last_band;
  assign urgent_start  = plane_candidate_valid && plane_credit != 3'd0 && current_valid && !following_valid && !suspended
                         && bank_wait == '0 && current_opened && !(current_side && current_far)
                         && ((interrupt_short && (!current_due || (candidate_due && !current_resumed))) || interrupt_urgent)
                         && !current_urgent
                         && plane_candidate.group != current_set.group;
  assign plane_open    = plane_start || urgent_start;
  assign open_wait     = bank_wait | {4{urgent_start}};
  assign plane_started = plane_open && !small_issue;

  // A set whose group opens its next set while it is read, held or
  // following becomes due, and urgent if the group is fast, as a queued one
  // does.
  logic open_hits_current;
  logic open_hits_following;
  logic open_hits_saved;
  logic open_marks_current;
  logic open_marks_following;
  logic open_marks_saved;

  assign open_hits_current    = open_valid && open_group == current_set.group && open_slot != current_set.slot;
  assign open_hits_following  = open_valid && open_group == following_set.group && open_slot != following_set.slot;
  assign open_hits_saved      = open_valid && open_group == saved_set.group && open_slot != saved_set.slot;
  assign open_marks_current   = open_hits_current && open_fast;
  assign open_marks_following = open_hits_following && open_fast;
  assign open_marks_saved     = open_hits_saved && open_fast;

  // BUSY BITS
  // An entry is busy from the read of a word into it until the drain takes
  // byte 3 of that word. Bank b reads band k from entries of residue
  // (b - k) mod 4, so the band names the residue and the plane, and each
  // bank looks up one bit in a group of 48.
  logic [1:0][3:0][INDEXES-1:0] busy;              // [plane][residue][entry / 4]
  logic [1:0][3:0][SIDE_INDEXES-1:0] side_busy;    // [band - 2][residue][entry / 4]

  // PLANE WORD ISSUE
  // A waiting bank that opens the candidate reads band 0 at once; its rank
  // is never below the others, since they are all in band 3. The drain's
  // release ranges come from its registers, one port per plane slot, and
  // only their valid bits from its choice, so each bank tests its word
  // against both ranges first and takes the valid bits last.
  logic [3:0]      plane_issue;
  logic [3:0]      plane_issued;
  logic [3:0]      bank_held;
  logic [3:0][7:0] word_column;
  logic [3:0]      word_slot;
  logic [3:0][1:0] word_plane;                     // 0 and 1 by band parity, 2 and 3 the side planes
  logic [3:0][1:0] word_quarter;
  logic [3:0][1:0] word_band;
  logic [3:0][7:0] start_column;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [1:0]         band;
      logic [5:0]         index;
      logic [PLANE_SLOTS-1:0] hit;
      logic [INDEXES-1:0] group_busy;
      logic [SIDE_INDEXES-1:0] side_group_busy;
      logic               side;
      logic [1:0]         quarter;
      logic               held;
      start_column[bank] = first_column(plane_candidate.base, 2'(bank));
      if (open_wait[bank]) begin
        band              = 2'd0;
        word_column[bank] = start_column[bank];
        word_slot[bank]   = plane_candidate.slot;
      end else begin
        band              = bank_band[bank];
        word_column[bank] = bank_column[bank];
        word_slot[bank]   = bank_following[bank] ? following_set.slot : current_set.slot;
      end
      if (open_wait[bank]) begin
        side = plane_candidate.count <= 8'(SIDE_MAX);
        quarter = start_quarter;
      end else if (bank_following[bank]) begin
        side = following_set.count <= 8'(SIDE_MAX);
        quarter = following_quarter;
      end else begin
        side = current_set.count <= 8'(SIDE_MAX);
        quarter = current_quarter;
      end
      word_quarter[bank] = quarter;
      word_plane[bank]   = {side && band[1], band[0]};
      word_band[bank]    = band;
      index              = entry_of_column(word_column[bank])[7:2];
      for (int port = 0; port < PLANE_SLOTS; port++) begin
        hit[port] = rs_clear_plane[port] == word_plane[bank] && (!word_plane[bank][1] || rs_clear_quarter[port] == quarter)
                    && in_range(word_column[bank], rs_clear_entry[port], rs_clear_length[port]);
      end
      case (band)
        2'd0:    group_busy = busy[0][bank];
        2'd1:    group_busy = busy[1][(bank + 3) % 4];
        2'd2:    group_busy = busy[0][(bank + 2) % 4];
        default: group_busy = busy[1][(bank + 1) % 4];
      endcase
      side_group_busy = band[0] ? side_busy[1][(bank + 1) % 4] : side_busy[0][(bank + 2) % 4];
      if (word_plane[bank][1]) begin
        held = side_group_busy[{word_column[bank][5:4] + quarter, word_column[bank][3:2]}] && (hit & rs_clear_valid) == '0;
      end else begin
        held = group_busy[index] && (hit & rs_clear_valid) == '0;
      end
      bank_held[bank] = held && !bank_wait[bank];
      if (open_wait[bank]) begin
        plane_issue[bank] = plane_open && !held;
      end else begin
        plane_issue[bank] = {1'b0, bank_following[bank], bank_band[bank]} <= {1'b0, lowest_rank} + 4'd1 && !held;
      end
    end
  end

  assign plane_issued = small_issue ? 4'd0 : plane_issue;

  // NEXT POSITIONS
  logic            start_as_current;
  logic            following_next_valid;
  set_t            following_next;
  logic [3:0]      new_wait;
  logic [3:0]      new_following;
  logic [3:0][1:0] new_band;
  logic [3:0][7:0] new_member;
  logic [3:0][7:0] new_column;
  logic [3:0]      new_last;
  logic            retire;

  assign start_as_current     = (plane_start && !current_valid) || urgent_start;
  assign following_next_valid = following_valid || (plane_start && current_valid);
  assign following_next       = following_valid ? following_set : plane_candidate;

  always_comb begin
    retire = |plane_issue;
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [7:0] base;
      logic [7:0] count;
      logic [7:0] column;
      logic [7:0] member;
      logic [1:0] band;
      logic       last;
      logic [1:0] band_residue;
      logic [7:0] band_column;
      logic [1:0] band_member;
      logic [7:0] switch_column;
      logic [1:0] switch_member;

      // Position after a start
      if (open_wait[bank] && plane_open) begin
        base     = plane_candidate.base;
        count    = plane_candidate.count;
        column   = start_column[bank];
        member   = {6'd0, start_column[bank][1:0] - plane_candidate.base[1:0]};
        band     = 2'd0;
        last     = member + 8'd4 >= count;
        new_wait[bank]      = 1'b0;
        new_following[bank] = current_valid && !urgent_start;
      end else begin
        base     = bank_following[bank] ? following_set.base : current_set.base;
        count    = bank_following[bank] ? following_set.count : current_set.count;
        column   = bank_column[bank];
        member   = bank_member[bank];
        band     = bank_band[bank];
        last     = bank_last[bank];
        new_wait[bank]      = bank_wait[bank];
        new_following[bank] = bank_following[bank];
      end
      new_band[bank]   = band;
      new_member[bank] = member;
      new_column[bank] = column;
      new_last[bank]   = last;

      // Position after a read
      band_residue  = 2'(bank) - band - 2'd1;
      band_column   = first_column(base, band_residue);
      band_member   = band_residue - base[1:0];
      switch_column = first_column(following_next.base, 2'(bank));
      switch_member = 2'(bank) - following_next.base[1:0];
      if (plane_issue[bank]) begin
        if (!last) begin
          new_member[bank] = member + 8'd4;
          new_column[bank] = {column[7:2] + 6'd1, column[1:0]};
          new_last[bank]   = {1'b0, member} + 9'd8 >= {1'b0, count};
        end else if (band != 2'd3) begin
          new_band[bank]   = band + 2'd1;
          new_member[bank] = {6'd0, band_member};
          new_column[bank] = band_column;
          new_last[bank]   = {6'd0, band_member} + 8'd4 >= count;
        end else if (!new_following[bank] && following_next_valid) begin
          new_following[bank] = 1'b1;
          new_band[bank]      = 2'd0;
          new_member[bank]    = {6'd0, switch_member};
          new_column[bank]    = switch_column;
          new_last[bank]      = {6'd0, switch_member} + 8'd4 >= following_next.count;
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
  logic [SMALL_BITS:0] small_count_next;
  logic [PLANE_BITS:0] plane_count_next;

  assign small_pop_pending  = small_start && small_waiting;
  assign plane_pop_pending  = plane_started && plane_waiting;
  assign small_push_pending = incoming_valid && incoming_small
                              && !(small_start && !small_waiting);
  assign plane_push_pending = incoming_valid && !incoming_small
                              && !(plane_started && !plane_waiting);
  assign small_count_next   = small_pending_count + (SMALL_BITS+1)'(small_push_pending) - (SMALL_BITS+1)'(small_pop_pending);
  assign plane_count_next   = plane_pending_count + (PLANE_BITS+1)'(plane_push_pending) - (PLANE_BITS+1)'(plane_pop_pending);

  logic [SMALL_BITS-1:0] small_write;
  logic [SMALL_BITS-1:0] small_second;
  small_t                incoming_entry;

  assign small_write    = small_pending_head + small_pending_count[SMALL_BITS-1:0];
  assign small_second   = small_pending_head + 1'b1;
  assign incoming_entry = '{group: set_group, slot: set_slot, base: set_base, count: set_count[2:0]};

  // URGENT AND DUE PLANE SETS
  // When a group's set takes its first beat, the group's set in the other
  // slot must be read before that member's next beat. For an STS-3c group
  // that beat comes about 64 cycles later, and its set then becomes urgent
  // and moves to the front of the plane queue, ahead of STS-1 sets that
  // completed earlier but have a row or more left. For an STS-1 group it
  // comes about a row later, and its set becomes due. Scattered members make
  // sets complete in another order than their groups open the next set,
  // which is the order in which their slots are due, so due sets move ahead
  // of every set that is not marked, and urgent sets ahead of due ones.
  // Among marked sets of one kind the oldest goes first, and a set that has
  // reached the front stays there until an urgent set comes. A group's set
  // is marked only after its previous set was released, so sets of one
  // group stay in sequence order.
  logic [PLANE_DEPTH-1:0] plane_flag;
  logic [PLANE_DEPTH-1:0] plane_due_flag;
  logic [PLANE_DEPTH-1:0] plane_shifted_due;
  logic [PLANE_DEPTH-1:0] plane_next_due;
  logic                   any_urgent;
  set_t                   plane_shifted [PLANE_DEPTH];
  logic [PLANE_DEPTH-1:0] plane_shifted_urgent;
  set_t                   plane_next [PLANE_DEPTH];
  logic [PLANE_DEPTH-1:0] plane_next_urgent;
  logic [PLANE_BITS:0]    plane_remaining;
  logic [PLANE_BITS-1:0]  plane_promote;

  always_comb begin
    for (int place = 0; place < PLANE_DEPTH; place++) begin
      plane_due_flag[place] = open_valid && (PLANE_BITS+1)'(place) < plane_pending_count
                              && plane_pending[place].group == open_group && plane_pending[place].slot != open_slot;
      plane_flag[place] = plane_due_flag[place] && open_fast;
    end
  end

  // Start and push
  assign plane_remaining = plane_pending_count - (PLANE_BITS+1)'(plane_pop_pending);

  always_comb begin
    for (int place = 0; place < PLANE_DEPTH; place++) begin
      if (plane_pop_pending) begin
        plane_shifted[place]        = place + 1 < PLANE_DEPTH ? plane_pending[(place + 1) % PLANE_DEPTH] : '0;
        plane_shifted_urgent[place] = place + 1 < PLANE_DEPTH && (plane_urgent[(place + 1) % PLANE_DEPTH]
                                                                  || plane_flag[(place + 1) % PLANE_DEPTH]);
        plane_shifted_due[place]    = place + 1 < PLANE_DEPTH && (plane_due[(place + 1) % PLANE_DEPTH]
                                                                  || plane_due_flag[(place + 1) % PLANE_DEPTH]);
      end else begin
        plane_shifted[place]        = plane_pending[place];
        plane_shifted_urgent[place] = plane_urgent[place] || plane_flag[place];
        plane_shifted_due[place]    = plane_due[place] || plane_due_flag[place];
      end
      if (plane_push_pending && (PLANE_BITS+1)'(place) == plane_remaining) begin
        plane_shifted[place]        = incoming;
        plane_shifted_urgent[place] = 1'b0;
        plane_shifted_due[place]    = 1'b0;
      end
      if ((PLANE_BITS+1)'(place) >= plane_count_next) begin
        plane_shifted_urgent[place] = 1'b0;
        plane_shifted_due[place]    = 1'b0;
      end
    end
  end

  // The oldest urgent set to the front, or while none is queued the oldest
  // due set. A marked set that is already in front stays there.
  always_comb begin
    plane_promote = '0;
    any_urgent    = plane_shifted_urgent != '0;
    for (int place = PLANE_DEPTH - 1; place >= 0; place--) begin
      if (any_urgent ? plane_shifted_urgent[place] : plane_shifted_due[place]) begin
        plane_promote = PLANE_BITS'(place);
      end
    end
    plane_next[0]        = plane_shifted[plane_promote];
    plane_next_urgent[0] = plane_shifted_urgent[plane_promote];
    plane_next_due[0]    = plane_shifted_due[plane_promote];
    for (int place = 1; place < PLANE_DEPTH; place++) begin
      if (PLANE_BITS'(place) <= plane_promote) begin
        plane_next[place]        = plane_shifted[place - 1];
        plane_next_urgent[place] = plane_shifted_urgent[place - 1];
        plane_next_due[place]    = plane_shifted_due[place - 1];
      end else begin
        plane_next[place]        = plane_shifted[place];
        plane_next_urgent[place] = plane_shifted_urgent[place];
        plane_next_due[place]    = plane_shifted_due[place];
      end
    end
  end

  assign plane_front = plane_pending[0];

  // PENDING SETS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      small_pending_head  <= '0;
      small_pending_count <= '0;
      small_waiting       <= 1'b0;
      small_front         <= '0;
      plane_pending_count <= '0;
      plane_urgent        <= '0;
      plane_due           <= '0;
      plane_waiting       <= 1'b0;
      set_ready           <= 1'b0;
      for (int index = 0; index < PENDING_DEPTH; index++) begin
        small_pending[index] <= '0;
      end
      for (int index = 0; index < PLANE_DEPTH; index++) begin
        plane_pending[index] <= '0;
      end
    end else if (bist_active) begin
      small_pending_head  <= '0;
      small_pending_count <= '0;
      small_waiting       <= 1'b0;
      plane_pending_count <= '0;
      plane_urgent        <= '0;
      plane_due           <= '0;
      plane_waiting       <= 1'b0;
      set_ready           <= 1'b0;
    end else begin
      if (small_push_pending) begin
        small_pending[small_write] <= incoming_entry;
      end
      for (int place = 0; place < PLANE_DEPTH; place++) begin
        plane_pending[place] <= plane_next[place];
      end
      plane_urgent <= plane_next_urgent;
      plane_due    <= plane_next_due;

      // Front copies
      if (small_pop_pending) begin
        small_front <= small_pending_count == (SMALL_BITS+1)'(1) ? incoming_entry : small_pending[small_second];
      end else if (!small_waiting) begin
        small_front <= incoming_entry;
      end

      if (small_pop_pending) begin
        small_pending_head <= small_second;
      end
      small_pending_count <= small_count_next;
      small_waiting       <= small_count_next != '0;
      plane_pending_count <= plane_count_next;
      plane_waiting       <= plane_count_next != '0;
      set_ready           <= small_count_next < (SMALL_BITS+1)'(PENDING_DEPTH) && plane_count_next < (PLANE_BITS+1)'(PLANE_DEPTH);
    end
  end

  // SMALL-SET STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      small_active      <= 1'b0;
      small_set         <= '0;
      small_tile        <= '0;
      small_entry       <= '0;
      small_free        <= '1;
    end else if (bist_active) begin
      small_active      <= 1'b0;
      small_tile        <= '0;
      small_entry       <= '0;
      small_free        <= '1;
    end else begin
      small_free <= (small_free | rs_small_pop) & ~(small_start ? SMALL_ENTRIES'(1) << small_pick : '0);
      if (small_start) begin
        small_set         <= small_candidate;
        small_entry       <= small_pick;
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
      following_valid <= 1'b0;
      following_set   <= '0;
      head_sequence   <= '0;
      bank_wait       <= '1;
      bank_following  <= '0;
      bank_band       <= '0;
      bank_member     <= '0;
      bank_column     <= '0;
      bank_last       <= '0;
      plane_credit    <= 3'(PLANE_SLOTS);
      suspended       <= 1'b0;
      current_quarter    <= '0;
      following_quarter  <= '0;
      saved_quarter      <= '0;
      saved_set       <= '0;
      saved_band      <= '0;
      saved_member    <= '0;
      saved_column    <= '0;
      saved_last      <= '0;
    end else if (bist_active) begin
      current_valid   <= 1'b0;
      following_valid <= 1'b0;
      head_sequence   <= '0;
      bank_wait       <= '1;
      bank_following  <= '0;
      bank_band       <= '0;
      plane_credit    <= 3'(PLANE_SLOTS);
      suspended       <= 1'b0;
    end else begin
      plane_credit <= plane_credit - 3'(plane_started) + 3'(rs_plane_pop);
      if (!small_issue) begin
        bank_wait   <= new_wait;
        bank_band   <= new_band;
        bank_member <= new_member;
        bank_column <= new_column;
        bank_last   <= new_last;
        if (urgent_start) begin
          suspended    <= 1'b1;
          saved_set    <= current_set;
          saved_quarter   <= current_quarter;
          saved_band   <= bank_band;
          saved_member <= bank_member;
          saved_column <= bank_column;
          saved_last   <= bank_last;
        end

        // The interrupted set takes the sequence after the short one, so
        // every bank still passes the sets in sequence order.
        if (retire && suspended) begin
          suspended      <= 1'b0;
          current_set    <= saved_set;
          current_quarter   <= saved_quarter;
          head_sequence  <= head_sequence + 4'd1;
          bank_wait      <= '0;
          bank_following <= '0;
          bank_band      <= saved_band;
          bank_member    <= saved_member;
          bank_column    <= saved_column;
          bank_last      <= saved_last;
        end else if (retire) begin
          current_valid   <= following_next_valid;
          current_set     <= following_next;
          current_quarter    <= following_valid ? following_quarter : start_quarter;
          following_valid <= 1'b0;
          head_sequence   <= head_sequence + 4'd1;
          bank_following  <= '0;
        end else begin
          current_valid   <= current_valid || start_as_current;
          following_valid <= following_next_valid;
          following_set   <= following_next;
          following_quarter  <= following_valid ? following_quarter : start_quarter;
          bank_following  <= new_following;
          if (start_as_current) begin
            current_set  <= plane_candidate;
            current_quarter <= start_quarter;
          end
        end
      end
    end
  end

  // URGENT AND DUE STATE
  // The current, following and interrupted sets each keep whether they are
  // urgent and whether they are due: taken from the queue front's bits at
  // their start, or set when their group opens its next set later. A set
  // that starts in the cycle of its group's open notice takes that notice
  // too, since the queue place that would have kept it leaves.
  logic candidate_flag_due;
  logic candidate_flag_urgent;

  assign candidate_flag_due    = plane_waiting ? plane_due_flag[0]
                                               : open_valid && open_group == plane_candidate.group
                                                 && open_slot != plane_candidate.slot;
  assign candidate_flag_urgent = candidate_flag_due && open_fast;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_urgent   <= 1'b0;
      following_urgent <= 1'b0;
      saved_urgent     <= 1'b0;
    end else if (bist_active) begin
      current_urgent   <= 1'b0;
      following_urgent <= 1'b0;
      saved_urgent     <= 1'b0;
    end else begin
      if (!small_issue && urgent_start) begin
        saved_urgent <= current_urgent || open_marks_current;
      end else begin
        saved_urgent <= saved_urgent || open_marks_saved;
      end
      if (small_issue) begin
        current_urgent <= current_urgent || open_marks_current;
      end else if (retire && suspended) begin
        current_urgent <= saved_urgent || open_marks_saved;
      end else if (retire) begin
        current_urgent <= following_valid ? following_urgent || open_marks_following
                                          : candidate_urgent || candidate_flag_urgent;
      end else if (start_as_current) begin
        current_urgent <= candidate_urgent || candidate_flag_urgent;
      end else begin
        current_urgent <= current_urgent || open_marks_current;
      end
      if (!small_issue && !retire && !following_valid && following_next_valid) begin
        following_urgent <= candidate_urgent || candidate_flag_urgent;
      end else begin
        following_urgent <= following_urgent || open_marks_following;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_due   <= 1'b0;
      following_due <= 1'b0;
      saved_due     <= 1'b0;
    end else if (bist_active) begin
      current_due   <= 1'b0;
      following_due <= 1'b0;
      saved_due     <= 1'b0;
    end else begin
      if (!small_issue && urgent_start) begin
        saved_due <= current_due || open_hits_current;
      end else begin
        saved_due <= saved_due || open_hits_saved;
      end
      if (small_issue) begin
        current_due <= current_due || open_hits_current;
      end else if (retire && suspended) begin
        current_due <= saved_due || open_hits_saved;
      end else if (retire) begin
        current_due <= following_valid ? following_due || open_hits_following : candidate_due || candidate_flag_due;
      end else if (start_as_current) begin
        current_due <= candidate_due || candidate_flag_due;
      end else begin
        current_due <= current_due || open_hits_current;
      end
      if (!small_issue && !retire && !following_valid && following_next_valid) begin
        following_due <= candidate_due || candidate_flag_due;
      end else begin
        following_due <= following_due || open_hits_following;
      end
    end
  end

  // A due set that has resumed is not interrupted by a short set again, so
  // that a stream of due short sets cannot hold it past its own slot.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_resumed <= 1'b0;
    end else if (bist_active) begin
      current_resumed <= 1'b0;
    end else if (!small_issue && retire) begin
      current_resumed <= suspended;
    end else if (!small_issue && start_as_current) begin
      current_resumed <= 1'b0;
    end
  end

  // SMALL-SET YIELD
  // Small sets wait for an urgent plane set for at most eight cycles. Two
  // STS-3c groups can keep an urgent set current almost all the time, and a
  // small set's own slot is then due before they end.
  logic yield_wanted;

  assign yield_wanted = current_valid && current_urgent && bank_wait != '1;
  assign small_yield  = yield_wanted && !yield_count[3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      yield_count <= '0;
    end else if (bist_active || small_start || !small_candidate_valid) begin
      yield_count <= '0;
    end else if (small_yield) begin
      yield_count <= yield_count + 4'd1;
    end
  end

  // BUSY UPDATE
  // One release range a cycle, decoded by column class; block b of 16
  // columns holds entries of block b modulo 12.
  logic [1:0][3:0][INDEXES-1:0] busy_clear;
  logic [1:0][3:0][INDEXES-1:0] busy_set;
  logic [1:0][3:0][SIDE_INDEXES-1:0] side_busy_clear;
  logic [1:0][3:0][SIDE_INDEXES-1:0] side_busy_set;
  logic                         clear_valid;
  logic [1:0]                   clear_plane;
  logic [7:0]                   clear_column;
  logic [4:0]                   clear_length;
  logic [1:0]                   clear_quarter;

  // At most one slot releases in a cycle, so the ranges are ORed.
  always_comb begin
    clear_valid  = rs_clear_valid != '0;
    clear_plane  = '0;
    clear_column = '0;
    clear_length = '0;
    clear_quarter   = '0;
    for (int port = 0; port < PLANE_SLOTS; port++) begin
      clear_quarter   = clear_quarter | (rs_clear_valid[port] ? rs_clear_quarter[port] : 2'd0);
      clear_plane  = clear_plane | (rs_clear_valid[port] ? rs_clear_plane[port] : 2'd0);
      clear_column = clear_column | (rs_clear_valid[port] ? rs_clear_entry[port] : 8'd0);
      clear_length = clear_length | (rs_clear_valid[port] ? rs_clear_length[port] : 5'd0);
    end
  end

  always_comb begin
    logic [BLOCKS-1:0] first_block;
    logic [BLOCKS-1:0] next_block;
    logic [3:0]        wrapped;
    wrapped = clear_column[7:4] + 4'd1;
    for (int block = 0; block < BLOCKS; block++) begin
      first_block[block] = {1'b0, clear_column[7:4]} == 5'(block) || {1'b0, clear_column[7:4]} == 5'(block + BLOCKS);
      next_block[block]  = {1'b0, wrapped} == 5'(block) || {1'b0, wrapped} == 5'(block + BLOCKS);
    end
    busy_clear = '0;
    side_busy_clear = '0;
    for (int column_class = 0; column_class < 16; column_class++) begin
      logic [3:0]        position;
      logic              covered;
      logic [BLOCKS-1:0] block;
      logic [1:0]        side_block;
      position   = 4'(column_class) - clear_column[3:0];
      covered    = clear_valid && {1'b0, position} < clear_length;
      block      = 4'(column_class) < clear_column[3:0] ? next_block : first_block;
      side_block = (4'(column_class) < clear_column[3:0] ? clear_column[5:4] + 2'd1 : clear_column[5:4]) + clear_quarter;
      for (int plane = 0; plane < 2; plane++) begin
        for (int candidate = 0; candidate < BLOCKS; candidate++) begin
          busy_clear[plane][column_class % 4][candidate * 4 + column_class / 4] =
            covered && clear_plane == 2'(plane) && block[candidate];
        end
        side_busy_clear[plane][column_class % 4][{side_block, 2'(column_class / 4)}] =
          covered && clear_plane == 2'(plane + 2);
      end
    end
  end

  // Plane p, residue r is written in band p by bank r + p and in band p + 2
  // by bank r + p + 2, so each has one set bus from two banks.
  always_comb begin
    busy_set = '0;
    for (int plane = 0; plane < 2; plane++) begin
      for (int residue = 0; residue < 4; residue++) begin
        logic       near_hit;
        logic       far_hit;
        logic [5:0] index;
        near_hit = plane_issued[(residue + plane) % 4] && word_band[(residue + plane) % 4] == 2'(plane);
        far_hit  = plane_issued[(residue + plane + 2) % 4] && word_band[(residue + plane + 2) % 4] == 2'(plane + 2)
                   && !word_plane[(residue + plane + 2) % 4][1];
        index    = near_hit ? entry_of_column(word_column[(residue + plane) % 4])[7:2]
                            : entry_of_column(word_column[(residue + plane + 2) % 4])[7:2];
        for (int candidate = 0; candidate < INDEXES; candidate++) begin
          busy_set[plane][residue][candidate] = (near_hit || far_hit) && index == 6'(candidate);
        end
      end
    end
  end

  // Side plane p holds band p + 2, so residue r is written by bank r + p + 2
  // alone.
  always_comb begin
    side_busy_set = '0;
    for (int plane = 0; plane < 2; plane++) begin
      for (int residue = 0; residue < 4; residue++) begin
        logic       hit;
        logic [1:0] bank;
        bank = 2'(residue + plane + 2);
        hit  = plane_issued[bank] && word_plane[bank] == 2'(plane + 2);
        for (int candidate = 0; candidate < SIDE_INDEXES; candidate++) begin
          side_busy_set[plane][residue][candidate] = hit && {word_column[bank][5:4] + word_quarter[bank], word_column[bank][3:2]}
                                                             == 4'(candidate);
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy      <= '0;
      side_busy <= '0;
    end else if (bist_active) begin
      busy      <= '0;
      side_busy <= '0;
    end else begin
      busy      <= (busy & ~busy_clear) | busy_set;
      side_busy <= (side_busy & ~side_busy_clear) | side_busy_set;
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
      member   = SMALL_MEMBER[{small_now.count[2:0], rel_bank, small_now_tile}];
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
      rs_start_quarter        <= '0;
      rs_start_small_entry <= '0;
      rs_start_urgent      <= 1'b0;
      rs_drain_wait        <= 1'b0;
      rs_word_valid        <= '0;
      rs_word_plane        <= '0;
      rs_word_entry        <= '0;
      rs_word_quarter         <= '0;
      rs_tile_valid        <= 1'b0;
      rs_tile_entry        <= '0;
      rs_tile_index        <= '0;
      rs_tile_shift        <= '0;
    end else if (bist_active) begin
      rs_start_valid <= 1'b0;
      rs_drain_wait  <= 1'b0;
      rs_word_valid  <= '0;
      rs_tile_valid  <= 1'b0;
    end else begin
      rs_start_valid <= small_start || plane_started;
      rs_start_urgent <= urgent_start && !small_issue;
      rs_drain_wait   <= |bank_held;
      if (small_start) begin
        rs_start_small       <= 1'b1;
        rs_start_group       <= small_candidate.group;
        rs_start_count       <= small_candidate.count;
        rs_start_small_entry <= small_pick;
      end else if (plane_started) begin
        rs_start_small    <= 1'b0;
        rs_start_group    <= plane_candidate.group;
        rs_start_entry    <= plane_candidate.base;
        rs_start_count    <= plane_candidate.count;
        rs_start_sequence <= current_valid && !urgent_start ? head_sequence + 4'd1 : head_sequence;
        rs_start_quarter     <= start_quarter;
      end
      rs_word_valid <= plane_issued;
      for (int bank = 0; bank < BANKS; bank++) begin
        if (plane_issued[bank]) begin
          rs_word_plane[bank] <= word_plane[bank];
          rs_word_entry[bank] <= entry_of_column(word_column[bank]);
          rs_word_quarter[bank]  <= word_quarter[bank];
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

  // The sequence number of each bank's next word is registered beside the
  // state it follows from, so the corner turn's read progress starts from
  // registers: head_sequence, plus one for a bank that reads the following
  // set or waits behind the current one.
  logic [3:0][3:0] bank_sequence;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_sequence <= '0;
    end else if (bist_active) begin
      bank_sequence <= '0;
    end else if (!small_issue) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (retire && suspended) begin
          bank_sequence[bank] <= head_sequence + 4'd1;
        end else if (retire) begin
          bank_sequence[bank] <= head_sequence + 4'd1 + 4'(new_wait[bank] && following_next_valid);
        end else begin
          bank_sequence[bank] <= head_sequence
                                 + 4'(new_following[bank] || (new_wait[bank] && (current_valid || start_as_current)));
        end
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      rs_bank_band[bank]   = {bank_sequence[bank], bank_wait[bank] ? 2'd0 : bank_band[bank]};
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
        release_next_group <= current_set.group;
        release_next_slot  <= current_set.slot;
      end
      release_valid <= release_next_valid;
      release_group <= release_next_group;
      release_slot  <= release_next_slot;
    end
  end

  // READ PROGRESS
  // Bank b reads the last word of member m when m + base + 3 = b (mod 4),
  // in band 3 and in member order. The progress is registered once more
  // after the address, so a write to a member's row that this allows comes
  // at least one edge after the macro sampled the member's last read. A set
  // that retires is shown as wholly read for one more cycle, until its
  // release has reached the staging write.
  logic       retired;
  logic [7:0] retired_group;
  logic       retired_slot;
  logic [7:0] retired_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retired       <= 1'b0;
      retired_group <= '0;
      retired_slot  <= 1'b0;
      retired_count <= '0;
      read_valid    <= 1'b0;
      read_group    <= '0;
      read_slot     <= 1'b0;
      read_done     <= '0;
    end else if (bist_active) begin
      retired    <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      retired       <= retire && !small_issue;
      retired_group <= current_set.group;
      retired_slot  <= current_set.slot;
      retired_count <= current_set.count;
      if (retired) begin
        read_valid <= 1'b1;
        read_group <= retired_group;
        read_slot  <= retired_slot;
        read_done  <= {4{retired_count}};
      end else begin
        read_valid <= current_valid;
        read_group <= current_set.group;
        read_slot  <= current_set.slot;
        for (int bank = 0; bank < BANKS; bank++) begin
          if (bank_wait[bank] || bank_following[bank]) begin
            read_done[bank] <= current_set.count;
          end else if (bank_band[bank] == 2'd3) begin
            read_done[bank] <= bank_member[bank];
          end else begin
            read_done[bank] <= 8'd0;
          end
        end
      end
    end
  end

  assign rs_hold = suspended;

  assign rs_idle = !small_waiting && !plane_waiting && !small_active && !current_valid
                   && !release_next_valid && !release_valid;

  // CHECKS
  logic [3:0] column_residue_bad;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      column_residue_bad[bank] = !bank_wait[bank] && bank_column[bank][1:0] != 2'(bank) - bank_band[bank];
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || bist_active) !(small_start && plane_started));
  assert property (@(posedge clk) disable iff (!rst_n || bist_active)
                   !(incoming_valid && small_pending_count == (SMALL_BITS+1)'(PENDING_DEPTH) && incoming_small));
  assert property (@(posedge clk) disable iff (!rst_n || bist_active)
                   !(incoming_valid && plane_pending_count == (PLANE_BITS+1)'(PLANE_DEPTH) && !incoming_small));
  assert property (@(posedge clk) disable iff (!rst_n || bist_active) column_residue_bad == '0);
  assert property (@(posedge clk) disable iff (!rst_n || bist_active)
                   small_waiting == (small_pending_count != '0) && plane_waiting == (plane_pending_count != '0));
  assert property (@(posedge clk) disable iff (!rst_n || bist_active)
                   !small_waiting || small_front == small_pending[small_pending_head]);

  logic [3:0] sequence_wrong;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      sequence_wrong[bank] = bank_sequence[bank]
                             != head_sequence + 4'(bank_following[bank] || (bank_wait[bank] && current_valid));
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || bist_active) sequence_wrong == '0);
  assert property (@(posedge clk) disable iff (!rst_n || bist_active) $onehot0(rs_clear_valid));
  assert property (@(posedge clk) disable iff (!rst_n || bist_active) (busy_set & busy & ~busy_clear) == '0);
  assert property (@(posedge clk) disable iff (!rst_n || bist_active)
                   (side_busy_set & side_busy & ~side_busy_clear) == '0);

endmodule
