// Unit testbench of the slice back end: read scheduler, corner turn and a model of the staging banks.
module tb_back_end;

  import vcat_pkg::MEMBERS, vcat_pkg::SMALL_MAX;

  // A group holds at most two sets in staging and one in each plane slot or
  // small entry, more than four after a placement change, so the reference
  // holds sixteen.
  localparam int REFERENCE_SETS = 16;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = !clk;

  // DEVICE PORTS
  logic            bist_active = 1'b0;
  logic            scan_en = 1'b0;
  logic            set_valid = 1'b0;
  logic            set_ready;
  logic [7:0]      set_group = '0;
  logic            set_slot = 1'b0;
  logic [7:0]      set_base = '0;
  logic [7:0]      set_count = '0;
  logic            open_valid = 1'b0;
  logic [7:0]      open_group = '0;
  logic            open_slot = 1'b0;
  logic            open_fast = 1'b0;
  logic            release_valid;
  logic [7:0]      release_group;
  logic            release_slot;
  logic            read_valid;
  logic [7:0]      read_group;
  logic            read_slot;
  logic [3:0][7:0] read_done;
  logic [3:0]      stage_b_men;
  logic [3:0]      stage_b_ren;
  logic [3:0][8:0] stage_b_addr;
  logic [3:0][31:0] stage_b_rdata;
  logic            lookup_valid;
  logic [7:0]      lookup_group;
  logic            piece_valid;
  logic [7:0]      piece_group;
  logic [4:0]      piece_length;
  logic [127:0]    piece_data;
  logic            piece_allow = 1'b1;
  logic            backend_idle;

  logic            rs_start_valid;
  logic            rs_start_small;
  logic [7:0]      rs_start_group;
  logic [7:0]      rs_start_entry;
  logic [7:0]      rs_start_count;
  logic [3:0]      rs_start_sequence;
  logic [1:0]      rs_start_quarter;
  logic [2:0]      rs_start_small_entry;
  logic            rs_start_urgent;
  logic            rs_hold;
  logic            rs_drain_wait;
  logic [3:0]      rs_word_valid;
  logic [3:0][1:0] rs_word_plane;
  logic [3:0][7:0] rs_word_entry;
  logic [3:0][1:0] rs_word_quarter;
  logic            rs_tile_valid;
  logic [2:0]      rs_tile_entry;
  logic [2:0]      rs_tile_index;
  logic [1:0]      rs_tile_shift;
  logic [3:0][5:0] rs_bank_band;
  logic [3:0][7:0] rs_bank_member;
  logic            rs_idle;
  logic            rs_plane_pop;
  logic [vcat_pkg::SMALL_ENTRIES-1:0] rs_small_pop;
  logic [vcat_pkg::PLANE_SLOTS-1:0]      rs_clear_valid;
  logic [vcat_pkg::PLANE_SLOTS-1:0][1:0] rs_clear_plane;
  logic [vcat_pkg::PLANE_SLOTS-1:0][7:0] rs_clear_entry;
  logic [vcat_pkg::PLANE_SLOTS-1:0][4:0] rs_clear_length;
  logic [vcat_pkg::PLANE_SLOTS-1:0][1:0] rs_clear_quarter;
  logic [vcat_pkg::PLANE_SLOTS-1:0] rs_side_valid;
  logic [vcat_pkg::PLANE_SLOTS-1:0][5:0] rs_side_first;
  logic [vcat_pkg::PLANE_SLOTS-1:0][5:0] rs_side_count;

  read_sched u_read_sched (.*);
  corner_turn u_corner_turn (.*);

  // STAGING BANKS
  // Port B samples its address at an edge and the wrapper captures the word
  // at the next one. Each row also records whether its word belongs to a
  // complete set and whether port B has sampled it since it was written.
  logic [31:0]      staging [4][512];
  logic             row_complete [4][512];
  logic             row_unread [4][512];
  logic [3:0][31:0] macro_dout;

  always @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (stage_b_men[bank] && stage_b_ren[bank]) begin
        macro_dout[bank] <= staging[bank][stage_b_addr[bank]];
        row_unread[bank][stage_b_addr[bank]] = 1'b0;
      end
    end
    stage_b_rdata <= macro_dout;
  end

  function automatic logic row_owed(int bank, int row);
    return row_complete[bank][row] && row_unread[bank][row];
  endfunction

  function automatic void clear_rows();
    for (int bank = 0; bank < 4; bank++) begin
      for (int row = 0; row < 512; row++) begin
        row_complete[bank][row] = 1'b0;
        row_unread[bank][row]   = 1'b0;
      end
    end
  endfunction

  // RANDOM NUMBERS
  logic [31:0] random_state = 32'h1234_5678;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(next_random() % 32'(limit));
  endfunction

  // GROUPS
  int   group_total;
  int   group_id [MEMBERS];
  int   group_base [MEMBERS];
  int   group_count [MEMBERS];
  int   group_next_slot [MEMBERS];
  logic group_slot_held [MEMBERS][2];
  int   round_robin;

  // REFERENCE STREAMS
  // Each group holds at most two sets of 16 x 192 bytes, and a circular
  // buffer of 8192 bytes per group keeps its stream.
  localparam int STREAM_DEPTH = 8192;

  logic [7:0] expected [MEMBERS][STREAM_DEPTH];
  int         expected_head [MEMBERS];
  int         expected_size [MEMBERS];
  int         set_sizes [MEMBERS][REFERENCE_SETS];   // sets of a group in the back end at once
  int         set_head [MEMBERS];
  int         set_total [MEMBERS];
  int         set_offset [MEMBERS];
  // The error count starts at its declaration, because Verilator folds a reset
  // in the initial block into the final check and misses errors counted in
  // timed tasks.
  int         errors = 0;
  longint     bytes_out;
  int         pieces_out;
  int         sets_in;

  // CHECK COUNTS
  longint     checked_bytes = 0;
  longint     checked_pieces = 0;
  longint     checked_sets = 0;
  longint     checked_writes = 0;
  longint     checked_progress = 0;
  longint     checked_releases = 0;

  function automatic logic [7:0] take_byte(int group);
    logic [7:0] value;
    value = expected[group][expected_head[group]];
    expected_head[group] = (expected_head[group] + 1) % STREAM_DEPTH;
    expected_size[group]--;
    return value;
  endfunction

  function automatic void push_byte(int group, logic [7:0] value);
    expected[group][(expected_head[group] + expected_size[group]) % STREAM_DEPTH] = value;
    expected_size[group]++;
  endfunction

  task automatic clear_reference();
    clear_rows();
    for (int group = 0; group < MEMBERS; group++) begin
      expected_head[group] = 0;
      expected_size[group] = 0;
      set_head[group] = 0;
      set_total[group] = 0;
      set_offset[group] = 0;
    end
    for (int index = 0; index < group_total; index++) begin
      group_slot_held[index][0] = 1'b0;
      group_slot_held[index][1] = 1'b0;
      group_next_slot[index] = 0;
    end
  endtask

  // A word of a complete set must be read before its row is written again.
  int row_errors = 0;

  task automatic stage_word(int bank, int row, logic [31:0] value);
    checked_writes++;
    if (row_owed(bank, row)) begin
      if (row_errors < 10) begin
        $error("row %0d of bank %0d written before its word of a complete set was read", row, bank);
      end
      row_errors++;
      errors++;
    end
    staging[bank][row]      = value;
    row_complete[bank][row] = 1'b0;
    row_unread[bank][row]   = 1'b1;
  endtask

  task automatic complete_rows(int index, int slot);
    for (int member = 0; member < group_count[index]; member++) begin
      int column;
      column = (group_base[index] + member) % 256;
      for (int word = 0; word < 4; word++) begin
        row_complete[(word + column) % 4][slot * 256 + column] = 1'b1;
      end
    end
  endtask

  // Fill the slot's rows as the staging writes would, and extend the
  // group's expected stream by the set's byte-interleaved order.
  task automatic fill_set(int index, int slot);
    int count;
    int base;
    logic [7:0] beat [MEMBERS][16];
    count = group_count[index];
    base  = group_base[index];
    for (int member = 0; member < count; member++) begin
      int column;
      column = (base + member) % 256;
      for (int word = 0; word < 4; word++) begin
        logic [31:0] value;
        value = next_random();
        for (int lane = 0; lane < 4; lane++) begin
          beat[member][4 * word + lane] = value[8 * lane +: 8];
        end
        stage_word((word + column) % 4, slot * 256 + column, value);
      end
    end
    complete_rows(index, slot);
    for (int position = 0; position < 16; position++) begin
      for (int member = 0; member < count; member++) begin
        push_byte(group_id[index], beat[member][position]);
      end
    end
    set_sizes[group_id[index]][(set_head[group_id[index]] + set_total[group_id[index]]) % REFERENCE_SETS] = 16 * count;
    set_total[group_id[index]]++;
  endtask

  // The columns of a page's groups must be distinct modulo 192, the buffer
  // entry. Groups go to random places among the 256 columns under that
  // rule, so that sets wrap past column 255 and entries wrap past 191.
  logic entry_taken [MEMBERS];

  function automatic void clear_entries();
    for (int entry = 0; entry < MEMBERS; entry++) begin
      entry_taken[entry] = 1'b0;
    end
  endfunction

  function automatic logic columns_free(int base, int count);
    logic seen [MEMBERS];
    for (int entry = 0; entry < MEMBERS; entry++) begin
      seen[entry] = entry_taken[entry];
    end
    for (int member = 0; member < count; member++) begin
      if (seen[((base + member) % 256) % MEMBERS]) begin
        return 1'b0;
      end
      seen[((base + member) % 256) % MEMBERS] = 1'b1;
    end
    return 1'b1;
  endfunction

  function automatic void take_columns(int base, int count);
    for (int member = 0; member < count; member++) begin
      entry_taken[((base + member) % 256) % MEMBERS] = 1'b1;
    end
  endfunction

  // A random base for a group of count members, then the first free one,
  // or -1 if the group fits nowhere.
  function automatic int random_base(int count);
    for (int attempt = 0; attempt < 400; attempt++) begin
      int base;
      base = random_below(256);
      if (columns_free(base, count)) begin
        return base;
      end
    end
    for (int base = 0; base < 256; base++) begin
      if (columns_free(base, count)) begin
        return base;
      end
    end
    return -1;
  endfunction

  task automatic random_groups();
    logic used_id [MEMBERS];
    int   members;
    clear_entries();
    for (int group = 0; group < MEMBERS; group++) begin
      used_id[group] = 1'b0;
    end
    group_total = 0;
    members = 0;
    for (int attempt = 0; attempt < 400 && members < MEMBERS; attempt++) begin
      int count;
      int base;
      int pick;
      pick = random_below(10);
      count = pick < 4 ? 1 + random_below(SMALL_MAX) : (pick < 8 ? 8 + random_below(25) : 33 + random_below(160));
      if (count > MEMBERS - members) begin
        count = MEMBERS - members;
      end
      base = random_base(count);
      if (base >= 0) begin
        int id;
        id = random_below(MEMBERS);
        while (used_id[id]) begin
          id = (id + 1) % MEMBERS;
        end
        used_id[id] = 1'b1;
        take_columns(base, count);
        group_id[group_total]    = id;
        group_base[group_total]  = base;
        group_count[group_total] = count;
        group_total++;
        members += count;
      end
    end
  endtask

  // One large group beside one small group, whose sets preempt the large
  // group's reads, so that the drain catches up with them.
  task automatic pair_groups();
    clear_entries();
    group_total    = 2;
    group_id[0]    = 17;
    group_count[0] = 100 + random_below(MEMBERS - 100 - SMALL_MAX);
    group_base[0]  = random_base(group_count[0]);
    take_columns(group_base[0], group_count[0]);
    group_id[1]    = 160;
    group_count[1] = 1 + random_below(SMALL_MAX);
    group_base[1]  = random_base(group_count[1]);
    if (group_base[0] < 0 || group_base[1] < 0) begin
      $fatal(1, "pair of groups does not fit");
    end
  endtask

  task automatic uniform_groups(int count);
    group_total = MEMBERS / count;
    for (int index = 0; index < group_total; index++) begin
      group_id[index]    = (index * 37) % MEMBERS;
      group_base[index]  = index * count;
      group_count[index] = count;
    end
  endtask

  // STIMULUS
  logic present_enable = 1'b0;
  int   present_limit;
  int   allow_percent = 100;
  int   bist_percent = 0;
  int   bist_remaining = 0;
  int   present_gap = 0;                 // idle edges after each offered set
  int   gap_wait = 0;

  always @(negedge clk) begin
    check_read_progress();
    set_valid <= 1'b0;
    open_valid <= 1'b0;
    if (bist_remaining > 0) begin
      bist_remaining = bist_remaining - 1;
      bist_active <= bist_remaining > 0;
    end else if (bist_percent > 0 && random_below(10000) < bist_percent) begin
      bist_active <= 1'b1;
      bist_remaining = 2 + random_below(6);
    end
    piece_allow <= random_below(100) < allow_percent;
    paced_beat();
    if (gap_wait > 0) begin
      gap_wait--;
    end else if (rst_n && set_ready && present_enable && !paced && !bist_active && bist_remaining == 0
                 && sets_in < present_limit) begin
      for (int step = 0; step < group_total; step++) begin
        int index;
        int slot;
        index = (round_robin + step) % group_total;
        slot  = group_next_slot[index];
        if (!group_slot_held[index][slot]) begin
          fill_set(index, slot);
          group_slot_held[index][slot] = 1'b1;
          group_next_slot[index] = 1 - slot;
          round_robin = (index + 1) % group_total;
          set_valid <= 1'b1;
          set_group <= 8'(group_id[index]);
          set_slot  <= 1'(slot);
          set_base  <= 8'(group_base[index]);
          set_count <= 8'(group_count[index]);
          sets_in++;
          gap_wait = present_gap;
          break;
        end
      end
    end
  end

  // PACED BEATS
  // With paced set, one beat a cycle arrives in timeslot order, as from the
  // aligner: STS-3c members take timeslots t, t + 64 and t + 128, and STS-1
  // members fill the rest. A beat waits while its slot still holds a set,
  // and until the cycle after the release would reach the staging write,
  // unless the scheduler shows the member's last word of that set as read
  // and the beat does not complete the next set.
  logic paced = 1'b0;
  logic scattered = 1'b0;                // STS-1 members at random timeslots of the row
  logic scattered_3c = 1'b0;             // STS-3c members at random STS-3 positions (t, t + 64, t + 128)
  int   shuffle_seed = 0;                // the draw of the scattered timeslots
  int   group_kind [MEMBERS];
  int   timeslot_index [192];
  int   timeslot_member [192];
  int   timeslots;
  int   timeslot;
  int   member_beats [MEMBERS][MEMBERS];
  int   set_arrivals [MEMBERS][2];
  int   release_edge [MEMBERS][2];
  int   open_step [MEMBERS];
  longint beats_in;

  task automatic schedule_timeslots();
    int owner [192];
    int position [64];
    int third;
    int next;
    for (int slot = 0; slot < 192; slot++) begin
      owner[slot] = -1;
    end

    // STS-3 positions in order, or shuffled with a generator state of their own
    for (int place = 0; place < 64; place++) begin
      position[place] = place;
    end
    if (scattered_3c) begin
      logic [31:0] held_state;
      held_state   = random_state;
      random_state = 32'h7F4A_7C15 ^ 32'(shuffle_seed);
      for (int place = 63; place > 0; place--) begin
        int other;
        int held;
        other           = random_below(place + 1);
        held            = position[place];
        position[place] = position[other];
        position[other] = held;
      end
      random_state = held_state;
    end

    third = 0;
    for (int index = 0; index < group_total; index++) begin
      if (group_kind[index] == 3) begin
        for (int member = 0; member < group_count[index]; member++) begin
          for (int copy = 0; copy < 3; copy++) begin
            owner[position[third] + 64 * copy] = index;
            timeslot_member[position[third] + 64 * copy] = member;
          end
          third++;
        end
      end
    end
    next = 0;
    for (int index = 0; index < group_total; index++) begin
      if (group_kind[index] == 1) begin
        for (int member = 0; member < group_count[index]; member++) begin
          while (next < 192 && owner[next] >= 0) begin
            next++;
          end
          if (next >= 192) begin
            $fatal(1, "paced groups need more than 192 timeslots");
          end
          owner[next] = index;
          timeslot_member[next] = member;
        end
      end
    end
    // Scattered members keep the STS-3c timeslots and are shuffled over the
    // STS-1 ones, so that a group's members sit anywhere in the row.
    // The draw has a generator state of its own, so that a seed gives the
    // same row in a table case and in a paced run.
    if (scattered) begin
      int          free_slots [$];
      logic [31:0] held_state;
      held_state   = random_state;
      random_state = 32'h9E37_79B9 ^ 32'(shuffle_seed);
      for (int slot = 0; slot < 192; slot++) begin
        if (owner[slot] >= 0 && group_kind[owner[slot]] == 1) begin
          free_slots.push_back(slot);
        end
      end
      for (int position = free_slots.size() - 1; position > 0; position--) begin
        int other;
        int held_owner;
        int held_member;
        other = random_below(position + 1);
        held_owner  = owner[free_slots[position]];
        held_member = timeslot_member[free_slots[position]];
        owner[free_slots[position]]           = owner[free_slots[other]];
        timeslot_member[free_slots[position]] = timeslot_member[free_slots[other]];
        owner[free_slots[other]]              = held_owner;
        timeslot_member[free_slots[other]]    = held_member;
      end
      random_state = held_state;
    end

    timeslots = 0;
    for (int slot = 0; slot < 192; slot++) begin
      if (owner[slot] >= 0) begin
        timeslot_index[timeslots]  = owner[slot];
        timeslot_member[timeslots] = timeslot_member[slot];
        timeslots++;
      end
    end
    timeslot = 0;
    beats_in = 0;
    for (int index = 0; index < group_total; index++) begin
      for (int member = 0; member < group_count[index]; member++) begin
        member_beats[index][member] = 0;
      end
      set_arrivals[index][0] = 0;
      set_arrivals[index][1] = 0;
      release_edge[index][0] = 0;
      release_edge[index][1] = 0;
    end
  endtask

  logic            early_read_valid;
  logic [7:0]      early_read_group;
  logic            early_read_slot;
  logic [3:0][7:0] early_read_done;
  logic [31:0]     member_words [MEMBERS][2][MEMBERS][4];
  logic [3:0][8:0] sampled_address;
  logic [3:0]      sampled_enable;

  always @(posedge clk) begin
    sampled_address <= stage_b_addr;
    sampled_enable  <= stage_b_men & stage_b_ren;
  end

  // A member's row is written at its beat. The macro samples a read
  // address one edge after the scheduler registers it, so a write must miss
  // both the address in flight and the one registered now.
  task automatic write_member(int index, int slot, int member);
    int column;
    column = (group_base[index] + member) % 256;
    for (int word = 0; word < 4; word++) begin
      int bank;
      bank = (word + column) % 4;
      if ((sampled_enable[bank] && sampled_address[bank] == 9'(slot * 256 + column))
          || (stage_b_men[bank] && stage_b_addr[bank] == 9'(slot * 256 + column))) begin
        $error("write to row %0d of bank %0d meets a read", slot * 256 + column, bank);
        errors++;
      end
      member_words[index][slot][member][word] = next_random();
      stage_word(bank, slot * 256 + column, member_words[index][slot][member][word]);
    end
  endtask

  task automatic finish_set(int index, int slot);
    complete_rows(index, slot);
    for (int position = 0; position < 16; position++) begin
      for (int member = 0; member < group_count[index]; member++) begin
        push_byte(group_id[index], member_words[index][slot][member][position / 4][8 * (position % 4) +: 8]);
      end
    end
    set_sizes[group_id[index]][(set_head[group_id[index]] + set_total[group_id[index]]) % REFERENCE_SETS] = 16 * group_count[index];
    set_total[group_id[index]]++;
  endtask

  // STALLED BEATS
  // A beat that does not go is counted by what holds it: a full queue, or
  // its slot's set waiting in the small or plane queue, being read, or read
  // and waiting for its release.
  longint stall_counts [5];
  int     small_queue_peak;
  int     plane_queue_peak;
  string  stall_names [5] = '{"queue_full", "small_queued", "plane_queued", "reading", "releasing"};

  function automatic int stall_cause(int index, int slot, logic free);
    logic [7:0] group;
    if (free) begin
      return 0;
    end
    group = 8'(group_id[index]);
    for (int place = 0; place < int'(u_read_sched.small_pending_count); place++) begin
      if (u_read_sched.small_pending[(int'(u_read_sched.small_pending_head) + place) % $size(u_read_sched.small_pending)].group == group
          && u_read_sched.small_pending[(int'(u_read_sched.small_pending_head) + place) % $size(u_read_sched.small_pending)].slot == 1'(slot)) begin
        return 1;
      end
    end
    for (int place = 0; place < int'(u_read_sched.plane_pending_count); place++) begin
      if (u_read_sched.plane_pending[place].group == group && u_read_sched.plane_pending[place].slot == 1'(slot)) begin
        return 2;
      end
    end
    if ((u_read_sched.small_active && u_read_sched.small_set.group == group && u_read_sched.small_set.slot == 1'(slot))
        || (u_read_sched.current_valid && u_read_sched.current_set.group == group
            && u_read_sched.current_set.slot == 1'(slot))
        || (u_read_sched.following_valid && u_read_sched.following_set.group == group
            && u_read_sched.following_set.slot == 1'(slot))
        || (u_read_sched.suspended && u_read_sched.saved_set.group == group
            && u_read_sched.saved_set.slot == 1'(slot))) begin
      return 3;
    end
    return 4;
  endfunction

  task automatic paced_beat();
    if (rst_n && paced && present_enable) begin
      int index;
      int member;
      int slot;
      logic last;
      logic free;
      logic read;
      index  = timeslot_index[timeslot];
      member = timeslot_member[timeslot];
      slot   = member_beats[index][member] % 2;
      last   = set_arrivals[index][slot] == group_count[index] - 1;
      read   = early_read_valid && int'(early_read_group) == group_id[index] && int'(early_read_slot) == slot
               && member < int'(early_read_done[(group_base[index] + member + 3) % 4]);
      free   = (!group_slot_held[index][slot] && edge_count >= release_edge[index][slot] + 1) || (!last && read);
      if (edge_count >= trace_first && edge_count <= trace_last) begin
        $display("PACED %0d group %0d member %0d slot %0d held %0d free %0d last %0d ready %0d read %0d/%0d/%0d done %0d %0d %0d %0d",
                 edge_count, index, member, slot, group_slot_held[index][slot], free, last, set_ready,
                 early_read_valid, early_read_group, early_read_slot,
                 early_read_done[0], early_read_done[1], early_read_done[2], early_read_done[3]);
      end
      if (!free || !set_ready && last) begin
        stall_counts[stall_cause(index, slot, free)]++;
      end
      small_queue_peak = int'(u_read_sched.small_pending_count) > small_queue_peak ? int'(u_read_sched.small_pending_count)
                                                                                  : small_queue_peak;
      plane_queue_peak = int'(u_read_sched.plane_pending_count) > plane_queue_peak ? int'(u_read_sched.plane_pending_count)
                                                                                  : plane_queue_peak;
      if (free && (!last || set_ready)) begin
        if (group_slot_held[index][slot]) begin
          early_writes++;
        end
        member_beats[index][member]++;
        beats_in++;
        timeslot = (timeslot + 1) % timeslots;
        // A set's first beat is shown with whether its group opened the set
        // before within about 128 cycles, in steps of 32 as the slice counts them.
        if (set_arrivals[index][slot] == 0) begin
          open_valid <= 1'b1;
          open_group <= 8'(group_id[index]);
          open_slot  <= 1'(slot);
          open_fast  <= ((int'(edge_count / 32) - open_step[index]) & 7) <= 3;
          open_step[index] = int'(edge_count / 32);
        end
        set_arrivals[index][slot]++;
        write_member(index, slot, member);
        if (last) begin
          set_arrivals[index][slot] = 0;
          finish_set(index, slot);
          group_slot_held[index][slot] = 1'b1;
          set_valid <= 1'b1;
          set_group <= 8'(group_id[index]);
          set_slot  <= 1'(slot);
          set_base  <= 8'(group_base[index]);
          set_count <= 8'(group_count[index]);
          sets_in++;
        end
      end
    end
    early_read_valid = read_valid;
    early_read_group = read_group;
    early_read_slot  = read_slot;
    early_read_done  = read_done;
  endtask

  // READ PROGRESS
  // The shown set must be complete and not yet released. Per bank, read_done
  // must be 0 while one of the bank's band 0 to 2 words of the set is unread,
  // and otherwise the first member whose band 3 word in that bank is unread,
  // or N when none is. The check comes ahead of the beats written at the same
  // falling edge.
  int progress_errors = 0;

  task automatic check_read_progress();
    int index;
    int slot;
    int first_unread [4];
    logic early_unread [4];
    if (!rst_n || !read_valid) begin
      return;
    end
    index = index_of(int'(read_group));
    slot  = int'(read_slot);
    if (index < 0 || !group_slot_held[index][slot]) begin
      if (progress_errors < 10) begin
        $error("read progress shows group %0d slot %0d, which holds no set", read_group, read_slot);
      end
      progress_errors++;
      errors++;
      return;
    end
    for (int bank = 0; bank < 4; bank++) begin
      first_unread[bank] = group_count[index];
      early_unread[bank] = 1'b0;
    end
    for (int member = group_count[index] - 1; member >= 0; member--) begin
      int column;
      column = (group_base[index] + member) % 256;
      for (int word = 0; word < 4; word++) begin
        int bank;
        bank = (word + column) % 4;
        if (row_owed(bank, slot * 256 + column)) begin
          if (word == 3) begin
            first_unread[bank] = member;
          end else begin
            early_unread[bank] = 1'b1;
          end
        end
      end
    end
    checked_progress++;
    for (int bank = 0; bank < 4; bank++) begin
      int expected;
      expected = early_unread[bank] ? 0 : first_unread[bank];
      if (int'(read_done[bank]) != expected) begin
        if (progress_errors < 10) begin
          $error("read_done[%0d] is %0d for group %0d slot %0d, expected %0d", bank, read_done[bank], read_group,
                 read_slot, expected);
        end
        progress_errors++;
        errors++;
      end
    end
  endtask

  // CHECKS
  logic       lookup_was_valid [2];
  logic [7:0] lookup_was_group [2];
  int         bist_recent;

  function automatic int index_of(int id);
    for (int index = 0; index < group_total; index++) begin
      if (group_id[index] == id) begin
        return index;
      end
    end
    return -1;
  endfunction

  int edge_count;
  int accept_edge;
  int span_edge;
  int span_bytes;

  // SPAN OF EACH GROUP
  int group_accept_edge [MEMBERS];
  int group_start_edge [MEMBERS];
  int group_span_edge [MEMBERS];
  int group_span_bytes [MEMBERS];

  always @(posedge clk) begin
    edge_count++;
    if (set_valid && set_ready) begin
      accept_edge = edge_count;
      group_accept_edge[set_group] = edge_count;
      group_start_edge[set_group]  = -1;
      group_span_edge[set_group]   = -1;
      group_span_bytes[set_group]  = 0;
    end
    if (rs_start_valid && group_start_edge[rs_start_group] < 0) begin
      group_start_edge[rs_start_group] = edge_count - 1;
    end
    if (piece_valid && group_span_edge[piece_group] < 0) begin
      group_span_bytes[piece_group] += int'(piece_length);
      if (group_span_bytes[piece_group] >= 8) begin
        group_span_edge[piece_group] = edge_count - 1;
      end
    end
    if (piece_valid && span_edge < 0) begin
      span_bytes += int'(piece_length);
      if (span_bytes >= 8) begin
        span_edge = edge_count - 1;
      end
    end
    if (!rst_n) begin
      lookup_was_valid[0] = 1'b0;
      lookup_was_valid[1] = 1'b0;
      bist_recent = 3;
    end else begin
      if ($isunknown({set_ready, release_valid, stage_b_men, stage_b_ren, lookup_valid, piece_valid,
                      backend_idle, rs_plane_pop, rs_small_pop, rs_clear_valid})) begin
        $error("control output unknown after reset");
        errors++;
      end
      if (lookup_valid && !piece_allow) begin
        $error("lookup while piece_allow is low");
        errors++;
      end
      if (bist_recent == 0 && piece_valid != lookup_was_valid[1]) begin
        $error("piece_valid %0d does not follow the lookup two cycles before", piece_valid);
        errors++;
      end
      if (bist_recent == 0 && piece_valid && piece_group != lookup_was_group[1]) begin
        $error("piece group %0d, lookup group %0d", piece_group, lookup_was_group[1]);
        errors++;
      end
      if (piece_valid) begin
        int group;
        group = int'(piece_group);
        pieces_out++;
        bytes_out += longint'(piece_length);
        if (piece_length == 5'd0 || piece_length > 5'd16) begin
          $error("piece length %0d", piece_length);
          errors++;
        end else if (set_total[group] == 0) begin
          $error("piece of group %0d, which has no set", group);
          errors++;
        end else begin
          if (set_offset[group] + int'(piece_length) > set_sizes[group][set_head[group]]) begin
            $error("piece of group %0d crosses the end of its set", group);
            errors++;
          end
          if (expected_size[group] < int'(piece_length)) begin
            $error("group %0d stream ran out", group);
            errors++;
          end else begin
            checked_pieces++;
            for (int position = 0; position < int'(piece_length); position++) begin
              logic [7:0] want;
              checked_bytes++;
              want = take_byte(group);
              if (piece_data[8 * position +: 8] != want) begin
                if (errors < 20) begin
                  $error("group %0d byte %0d of set: 0x%02h, expected 0x%02h", group,
                         set_offset[group] + position, piece_data[8 * position +: 8], want);
                end
                errors++;
              end
            end
          end
          set_offset[group] += int'(piece_length);
          if (set_offset[group] >= set_sizes[group][set_head[group]]) begin
            checked_sets++;
            set_head[group] = (set_head[group] + 1) % REFERENCE_SETS;
            set_total[group]--;
            set_offset[group] = 0;
          end
        end
      end
      if (release_valid) begin
        int index;
        index = index_of(int'(release_group));
        if (index < 0 || !group_slot_held[index][release_slot]) begin
          $error("release of group %0d slot %0d, which holds no set", release_group, release_slot);
          errors++;
        end else begin
          checked_releases++;
          group_slot_held[index][release_slot] = 1'b0;
          release_edge[index][release_slot] = edge_count;
        end
      end
      lookup_was_valid[1] = lookup_was_valid[0];
      lookup_was_group[1] = lookup_was_group[0];
      lookup_was_valid[0] = lookup_valid;
      lookup_was_group[0] = lookup_group;
      if (bist_active) begin
        clear_reference();
        lookup_was_valid[0] = 1'b0;
        lookup_was_valid[1] = 1'b0;
        bist_recent = 3;
      end else if (bist_recent > 0) begin
        bist_recent--;
      end
    end
  end

  // PHASES
  task automatic reset_device();
    rst_n = 1'b0;
    present_enable = 1'b0;
    repeat (3) @(posedge clk);
    clear_reference();
    bytes_out = 0;
    pieces_out = 0;
    sets_in = 0;
    round_robin = 0;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
  endtask

  task automatic drain(int limit);
    int waited;
    waited = 0;
    while ((!backend_idle || set_valid) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    repeat (4) @(posedge clk);
  endtask

  task automatic check_drained(string phase);
    if (!backend_idle) begin
      $error("%s: back end not idle at the end", phase);
      errors++;
    end
    for (int group = 0; group < MEMBERS; group++) begin
      if (expected_size[group] != 0) begin
        $error("%s: group %0d still owes %0d bytes", phase, group, expected_size[group]);
        errors++;
      end
    end
  endtask

  // The set taken at edge E must have its first eight bytes in the piece
  // register by edge E + 4.
  task automatic span_run(int count);
    int edges;
    reset_device();
    group_total    = 1;
    group_id[0]    = 5;
    group_count[0] = count;
    clear_entries();
    group_base[0]  = random_base(count);
    if (group_base[0] < 0) begin
      $fatal(1, "a group of %0d members does not fit", count);
    end
    clear_reference();
    allow_percent  = 100;
    bist_percent   = 0;
    present_limit  = 1;
    span_bytes     = 0;
    span_edge      = -1;
    present_enable = 1'b1;
    repeat (40) @(posedge clk);
    present_enable = 1'b0;
    edges = span_edge - accept_edge;
    $display("FIGURE back_end_span_edges %0d %0d", count, edges);
    if (span_edge < 0 || edges > 4) begin
      $error("span for %0d members: first eight bytes at edge +%0d", count, edges);
      errors++;
    end
    drain(2000);
    check_drained("span");
  endtask

  // Two sets of other groups taken one edge apart. The first has no set
  // ahead of it, so its first eight bytes must be in the piece register four
  // edges after it was taken. The second must get there four edges after its
  // own start.
  task automatic span_pair_run(int first, int second);
    int first_edges;
    int second_edges;
    int second_wait;
    reset_device();
    group_total    = 2;
    group_id[0]    = 5;
    group_count[0] = first;
    group_id[1]    = 9;
    group_count[1] = second;
    clear_entries();
    for (int index = 0; index < 2; index++) begin
      group_base[index] = random_base(group_count[index]);
      if (group_base[index] < 0) begin
        $fatal(1, "groups of %0d and %0d members do not fit", first, second);
      end
      take_columns(group_base[index], group_count[index]);
    end
    for (int group = 0; group < MEMBERS; group++) begin
      group_accept_edge[group] = -1;
    end
    clear_reference();
    allow_percent  = 100;
    bist_percent   = 0;
    present_limit  = 2;
    present_enable = 1'b1;
    repeat (400) @(posedge clk);
    present_enable = 1'b0;
    first_edges  = group_span_edge[5] - group_accept_edge[5];
    second_edges = group_span_edge[9] - group_start_edge[9];
    second_wait  = group_start_edge[9] - group_accept_edge[9];
    $display("FIGURE back_end_pair_span_edges %0d+%0d %0d %0d+%0d", first, second, first_edges, second_wait,
             second_edges);
    if (group_accept_edge[9] != group_accept_edge[5] + 1) begin
      $error("pair %0d+%0d: sets taken at edges %0d and %0d, not one apart", first, second,
             group_accept_edge[5], group_accept_edge[9]);
      errors++;
    end
    if (group_span_edge[5] < 0 || first_edges > 4) begin
      $error("pair %0d+%0d: first set's first eight bytes at edge +%0d", first, second, first_edges);
      errors++;
    end
    if (group_span_edge[9] < 0 || group_start_edge[9] < 0 || second_edges > 4) begin
      $error("pair %0d+%0d: second set's first eight bytes at edge +%0d after its start", first, second,
             second_edges);
      errors++;
    end
    drain(2000);
    check_drained("span pair");
  endtask

  // Comma-separated sizes
  typedef int size_list [$];

  function automatic size_list parse_sizes(string text);
    size_list list;
    int       value;
    value = 0;
    for (int index = 0; index <= text.len(); index++) begin
      if (index == text.len() || text[index] == ",") begin
        list.push_back(value);
        value = 0;
      end else begin
        value = 10 * value + int'(text[index] - "0");
      end
    end
    return list;
  endfunction

  // Groups of the sizes listed, at consecutive columns, as many times over as
  // fit into the slice.
  task automatic listed_groups(string sizes);
    int list [$];
    int column;
    list = parse_sizes(sizes);
    group_total = 0;
    column = 0;
    while (column + list[group_total % list.size()] <= MEMBERS) begin
      group_id[group_total]    = (group_total * 37) % MEMBERS;
      group_base[group_total]  = column;
      group_count[group_total] = list[group_total % list.size()];
      column += group_count[group_total];
      group_total++;
    end
  endtask

  // Figure of the last throughput or paced run
  real run_figure;

  // A count of 0 takes the two groups of first and second members instead,
  // and a count of -1 the listed sizes.
  task automatic throughput_run(int count, int warm, int window, int first = 0, int second = 0, string sizes = "");
    longint start_bytes;
    reset_device();
    if (count > 0) begin
      uniform_groups(count);
    end else if (count < 0) begin
      listed_groups(sizes);
    end else begin
      group_total    = 2;
      group_id[0]    = 3;
      group_base[0]  = 0;
      group_count[0] = first;
      group_id[1]    = 4;
      group_base[1]  = first;
      group_count[1] = second;
    end
    clear_reference();
    allow_percent  = 100;
    bist_percent   = 0;
    present_limit  = 1 << 30;
    present_enable = 1'b1;
    repeat (warm) @(posedge clk);
    start_bytes = bytes_out;
    repeat (window) @(posedge clk);
    run_figure = real'(bytes_out - start_bytes) / real'(window);
    if (count > 0) begin
      $display("FIGURE back_end_bytes_per_cycle %0d %0.2f", count, run_figure);
    end else if (count < 0) begin
      $display("FIGURE back_end_bytes_per_cycle %s %0.2f", sizes, run_figure);
    end else begin
      $display("FIGURE back_end_bytes_per_cycle %0d+%0d %0.2f", first, second, run_figure);
    end
    present_enable = 1'b0;
    drain(20000);
    check_drained("throughput");
  endtask

  // Groups of the listed sizes, a size with the suffix t being STS-3c, sent
  // as paced beats. The figure is the beats taken per cycle, as the aligner
  // sees them. An entry such as 6@10x32 stands for 32 groups of six members
  // at consecutive columns from column 10.
  task automatic paced_run(string sizes, int warm, int window);
    int     list [$];
    int     kinds [$];
    int     bases [$];
    int     column;
    logic   in_base;
    logic   in_repeat;
    int     copies;
    longint start_beats;
    string  stall_line;
    reset_device();
    in_base = 1'b0;
    in_repeat = 1'b0;
    copies = 0;
    for (int index = 0; index <= sizes.len(); index++) begin
      if (index == sizes.len() || sizes[index] == ",") begin
        for (int copy = 1; copy < copies; copy++) begin
          list.push_back(list[list.size() - 1]);
          kinds.push_back(kinds[kinds.size() - 1]);
          bases.push_back(-1);
        end
        in_base = 1'b0;
        in_repeat = 1'b0;
        copies = 0;
      end else if (sizes[index] == "t") begin
        kinds[kinds.size() - 1] = 3;
      end else if (sizes[index] == "@") begin
        in_base = 1'b1;
        bases[bases.size() - 1] = 0;
      end else if (sizes[index] == "x") begin
        in_base = 1'b0;
        in_repeat = 1'b1;
      end else if (in_repeat) begin
        copies = 10 * copies + int'(sizes[index] - "0");
      end else if (in_base) begin
        bases[bases.size() - 1] = 10 * bases[bases.size() - 1] + int'(sizes[index] - "0");
      end else begin
        if (index == 0 || sizes[index - 1] == ",") begin
          list.push_back(0);
          kinds.push_back(1);
          bases.push_back(-1);
        end
        list[list.size() - 1] = 10 * list[list.size() - 1] + int'(sizes[index] - "0");
      end
    end
    group_total = list.size();
    column = 0;
    for (int index = 0; index < group_total; index++) begin
      if (bases[index] >= 0) begin
        column = bases[index];
      end
      group_id[index]    = (index * 37 + 5) % MEMBERS;
      group_base[index]  = column;
      group_count[index] = list[index];
      group_kind[index]  = kinds[index];
      column += list[index];
    end
    clear_reference();
    schedule_timeslots();
    allow_percent  = 100;
    bist_percent   = 0;
    paced          = 1'b1;
    present_enable = 1'b1;
    repeat (warm) @(posedge clk);
    start_beats = beats_in;
    foreach (stall_counts[cause]) begin
      stall_counts[cause] = 0;
    end
    small_queue_peak = 0;
    plane_queue_peak = 0;
    repeat (window) @(posedge clk);
    run_figure = 16.0 * real'(beats_in - start_beats) / real'(window);
    $display("FIGURE back_end_paced_bytes_per_cycle %s %0.2f", sizes, run_figure);
    stall_line = {"STALLS ", sizes};
    foreach (stall_counts[cause]) begin
      stall_line = {stall_line, $sformatf(" %s %0d", stall_names[cause], stall_counts[cause])};
    end
    stall_line = {stall_line, $sformatf(" queue_peak %0d %0d", small_queue_peak, plane_queue_peak)};
    $display("%s", stall_line);
    present_enable = 1'b0;
    @(negedge clk);
    paced = 1'b0;
    drain(20000);
    check_drained("paced");
  endtask

  // Random STS-1 and STS-3c groups as paced beats, drained at allow percent
  task automatic paced_random_run(int allow, int window);
    logic used_id [MEMBERS];
    int   slots_used;
    reset_device();
    clear_entries();
    for (int group = 0; group < MEMBERS; group++) begin
      used_id[group] = 1'b0;
    end
    group_total = 0;
    slots_used = 0;
    for (int attempt = 0; attempt < 400 && slots_used < 192; attempt++) begin
      int count;
      int kind;
      int base;
      int pick;
      pick = random_below(10);
      count = pick < 4 ? 1 + random_below(SMALL_MAX) : (pick < 8 ? 8 + random_below(25) : 33 + random_below(160));
      kind = random_below(3) == 0 ? 3 : 1;
      if (slots_used + kind * count > 192) begin
        kind = 1;
      end
      if (slots_used + kind * count > 192) begin
        count = 192 - slots_used;
      end
      base = random_base(count);
      if (base >= 0 && count > 0) begin
        int id;
        id = random_below(MEMBERS);
        while (used_id[id]) begin
          id = (id + 1) % MEMBERS;
        end
        used_id[id] = 1'b1;
        take_columns(base, count);
        group_id[group_total]    = id;
        group_base[group_total]  = base;
        group_count[group_total] = count;
        group_kind[group_total]  = kind;
        group_total++;
        slots_used += kind * count;
      end
    end
    clear_reference();
    schedule_timeslots();
    clear_counts();
    clear_spans();
    allow_percent  = allow;
    bist_percent   = 0;
    paced          = 1'b1;
    present_enable = 1'b1;
    repeat (window) @(posedge clk);
    present_enable = 1'b0;
    @(negedge clk);
    paced = 1'b0;
    allow_percent = 100;
    drain(50000);
    check_drained("paced_random");
    $display("paced random: %0d groups, %0d timeslots, allow %0d, %0d beats, %0d sets", group_total, slots_used, allow,
             beats_in, sets_in);
    report_counts("paced_random");
  endtask

  // With reset_midway the reset comes in full traffic, and sets are offered
  // again from the first cycle in which set_ready rises.
  task automatic random_run(int cycles, int allow, int bist, logic pair, logic reset_midway);
    reset_device();
    if (pair) begin
      pair_groups();
    end else begin
      random_groups();
    end
    clear_reference();
    allow_percent  = allow;
    bist_percent   = bist;
    present_limit  = 1 << 30;
    present_enable = 1'b1;
    if (reset_midway) begin
      repeat (cycles / 2) @(posedge clk);
      @(negedge clk);
      rst_n = 1'b0;
      present_enable = 1'b0;
      @(posedge clk);
      clear_reference();
      @(negedge clk);
      rst_n = 1'b1;
      present_enable = 1'b1;
    end
    repeat (cycles) @(posedge clk);
    present_enable = 1'b0;
    bist_percent   = 0;
    allow_percent  = 100;
    drain(50000);
    check_drained("random");
    $display("random run: %0d groups, %0d sets, %0d pieces, %0d bytes", group_total, sets_in, pieces_out, bytes_out);
  endtask

  // Page switches: once every set of one placement has been read, a new
  // placement takes any columns at once, while the corner turn still drains
  // the sets of the last one from entries that the new groups reuse.
  task automatic page_run(int cycles, int allow);
    reset_device();
    random_groups();
    clear_reference();
    allow_percent  = allow;
    bist_percent   = 0;
    present_limit  = 1 << 30;
    for (int page = 0; page < 8; page++) begin
      int waited;
      present_enable = 1'b1;
      repeat (cycles / 8) @(posedge clk);
      present_enable = 1'b0;
      waited = 0;
      while (slots_held() && waited < 5000) begin
        @(posedge clk);
        waited++;
      end
      random_groups();
      for (int index = 0; index < group_total; index++) begin
        group_slot_held[index][0] = 1'b0;
        group_slot_held[index][1] = 1'b0;
        group_next_slot[index]    = 0;
      end
    end
    allow_percent = 100;
    drain(50000);
    check_drained("page");
    $display("page run: %0d sets, %0d pieces, %0d bytes", sets_in, pieces_out, bytes_out);
  endtask

  // RESETS AND BIST AFTER EVENTS
  // An interruption (rs_hold rising) or a piece that spans three lane regions
  // of a plane set is followed, 0 to 3 cycles later, by a core reset or the
  // start of a BIST run. Each event takes the next action and delay in turn,
  // and the bins count [event][action][delay], with event 0 the interruption
  // and action 0 the reset.
  int     event_bins [2][2][4];
  int     event_turn [2];
  longint event_sets_before;
  int     event_unchecked;

  // The testbench's own offset in the set says where the piece starts.
  function automatic logic three_region_piece();
    int index;
    int count;
    int offset;
    index = index_of(int'(piece_group));
    if (index < 0 || set_total[piece_group] == 0) begin
      return 1'b0;
    end
    count  = group_count[index];
    offset = set_offset[piece_group];
    return count > SMALL_MAX && (offset + int'(piece_length) - 1) / count - offset / count == 2;
  endfunction

  // One long group, short plane groups of 8 to 14 members that interrupt it
  // and drain in three-region pieces, and small groups between them.
  task automatic event_groups();
    logic used_id [MEMBERS];
    int   members;
    clear_entries();
    for (int group = 0; group < MEMBERS; group++) begin
      used_id[group] = 1'b0;
    end
    group_total = 0;
    members = 0;
    for (int attempt = 0; attempt < 400 && members < MEMBERS; attempt++) begin
      int count;
      int base;
      if (group_total == 0) begin
        count = 64 + random_below(97);
      end else begin
        count = random_below(3) == 0 ? 1 + random_below(SMALL_MAX) : 8 + random_below(7);
      end
      if (count > MEMBERS - members) begin
        count = MEMBERS - members;
      end
      base = random_base(count);
      if (base >= 0) begin
        int id;
        id = random_below(MEMBERS);
        while (used_id[id]) begin
          id = (id + 1) % MEMBERS;
        end
        used_id[id] = 1'b1;
        take_columns(base, count);
        group_id[group_total]    = id;
        group_base[group_total]  = base;
        group_count[group_total] = count;
        group_total++;
        members += count;
      end
    end
  endtask

  task automatic event_action(logic bist);
    if (bist) begin
      bist_active = 1'b1;
      bist_remaining = 2 + random_below(6);
    end else begin
      rst_n = 1'b0;
      present_enable = 1'b0;
      @(posedge clk);
      clear_reference();
      @(negedge clk);
      rst_n = 1'b1;
      present_enable = 1'b1;
    end
    event_sets_before = checked_sets;
  endtask

  task automatic event_run(int cycles, int allow);
    logic hold_before;
    int   due;
    int   kind;
    logic bist;
    int   holdoff;
    reset_device();
    event_groups();
    clear_reference();
    allow_percent     = allow;
    bist_percent      = 0;
    present_limit     = 1 << 30;
    present_enable    = 1'b1;
    hold_before       = 1'b0;
    due               = -1;
    kind              = 0;
    bist              = 1'b0;
    holdoff           = 0;
    event_sets_before = checked_sets - 1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      // A new event counts only once a set has been checked since the last
      // reset or BIST run, and none in the last 400 cycles of traffic, so that
      // the data checks cover the state that each one left.
      if (rst_n && !bist_active && bist_remaining == 0 && due < 0 && holdoff == 0 && cycle < cycles - 400
          && checked_sets != event_sets_before) begin
        if (rs_hold && !hold_before) begin
          kind = 0;
          due  = event_turn[0] % 4;
        end else if (piece_valid && three_region_piece()) begin
          kind = 1;
          due  = event_turn[1] % 4;
        end
        if (due >= 0) begin
          bist = event_turn[kind] / 4 % 2 == 1;
          event_turn[kind]++;
          event_bins[kind][bist][due]++;
        end
      end
      hold_before = rs_hold;
      if (holdoff > 0) begin
        holdoff--;
      end
      if (due == 0) begin
        due = -1;
        holdoff = 60 + random_below(200);
        event_action(bist);
      end else if (due > 0) begin
        due--;
      end
    end
    present_enable = 1'b0;
    allow_percent  = 100;
    drain(50000);
    check_drained("event");
    if (checked_sets == event_sets_before) begin
      event_unchecked++;
    end
    $display("event run: %0d groups, %0d sets, %0d pieces, %0d bytes", group_total, sets_in, pieces_out, bytes_out);
  endtask

  function automatic logic slots_held();
    for (int index = 0; index < group_total; index++) begin
      if (group_slot_held[index][0] || group_slot_held[index][1]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // SCHEDULER COUNTS
  int urgent_starts;
  int early_writes;                      // beats into a slot that still holds a set
  int suspended_cycles;
  int small_while_suspended;
  int bist_while_suspended;
  int bist_cycles;
  int resets;
  int resets_while_suspended;

  always @(posedge clk) begin
    if (rst_n) begin
      if (!bist_active && u_read_sched.urgent_start && !u_read_sched.small_issue) begin
        urgent_starts++;
      end
      if (u_read_sched.suspended) begin
        suspended_cycles++;
      end
      if (u_read_sched.suspended && u_read_sched.small_issue) begin
        small_while_suspended++;
      end
      if (u_read_sched.suspended && bist_active) begin
        bist_while_suspended++;
      end
      if (bist_active) begin
        bist_cycles++;
      end
    end
  end

  always @(negedge rst_n) begin
    resets++;
    if (u_read_sched.suspended) begin
      resets_while_suspended++;
    end
  end

  task automatic clear_counts();
    urgent_starts = 0;
    early_writes = 0;
    suspended_cycles = 0;
    small_while_suspended = 0;
    bist_while_suspended = 0;
    bist_cycles = 0;
    resets = 0;
    resets_while_suspended = 0;
  endtask

  task automatic report_counts(string phase);
    $display("COUNTS %s urgent %0d early %0d suspended %0d small_while_suspended %0d bist %0d bist_while_suspended %0d resets %0d resets_while_suspended %0d",
             phase, urgent_starts, early_writes, suspended_cycles, small_while_suspended, bist_cycles,
             bist_while_suspended, resets, resets_while_suspended);
  endtask

  // SPAN OF EVERY SET
  // Each group queues the edges at which its sets were taken and started,
  // and the set's span ends when its first eight bytes are out.
  int   span_clock;
  int   taken_edge [MEMBERS][4];
  int   taken_head [MEMBERS];
  int   taken_total [MEMBERS];
  int   started_edge [MEMBERS][4];
  int   started_head [MEMBERS];
  int   started_total [MEMBERS];
  int   set_bytes_out [MEMBERS];
  int   last_span [MEMBERS];
  logic span_print = 1'b0;

  always @(posedge clk) begin
    span_clock++;
    if (!rst_n || bist_active) begin
      for (int group = 0; group < MEMBERS; group++) begin
        taken_total[group] = 0;
        started_total[group] = 0;
        set_bytes_out[group] = 0;
      end
    end else begin
      if (set_valid && set_ready) begin
        int group;
        group = int'(set_group);
        taken_edge[group][(taken_head[group] + taken_total[group]) % 4] = span_clock;
        taken_total[group]++;
        if (span_print) begin
          $display("SPANEDGE %0d group %0d accepted", span_clock, group);
        end
      end
      if (rs_start_valid) begin
        int group;
        group = int'(rs_start_group);
        started_edge[group][(started_head[group] + started_total[group]) % 4] = span_clock - 1;
        started_total[group]++;
        if (span_print) begin
          $display("SPANEDGE %0d group %0d started urgent %0d small %0d", span_clock - 1, group, rs_start_urgent,
                   rs_start_small);
        end
      end
      if (piece_valid) begin
        int group;
        int earlier;
        group = int'(piece_group);
        earlier = set_bytes_out[group];
        set_bytes_out[group] += int'(piece_length);
        if (earlier < 8 && set_bytes_out[group] >= 8 && taken_total[group] > 0) begin
          int span;
          int from_start;
          span = span_clock - 1 - taken_edge[group][taken_head[group]];
          taken_head[group] = (taken_head[group] + 1) % 4;
          taken_total[group]--;
          from_start = -1;
          if (started_total[group] > 0) begin
            from_start = span_clock - 1 - started_edge[group][started_head[group]];
            started_head[group] = (started_head[group] + 1) % 4;
            started_total[group]--;
          end
          last_span[group] = span;
          if (span_print) begin
            $display("SPANEDGE %0d group %0d first eight bytes, span %0d, from start %0d", span_clock - 1, group, span,
                     from_start);
          end
        end
        if (set_bytes_out[group] >= 16 * members_of(group)) begin
          set_bytes_out[group] = 0;
        end
      end
    end
  end

  function automatic int members_of(int id);
    int index;
    index = index_of(id);
    return index < 0 ? 1 : group_count[index];
  endfunction

  task automatic clear_spans();
    for (int group = 0; group < MEMBERS; group++) begin
      last_span[group] = -1;
    end
  endtask

  // SPAN CHAINS
  // Sets of different groups are taken gap + 1 edges apart. The first has
  // no set ahead of it, so it must meet the single set's span of four edges.
  int chain_worst;
  int chain_failures;
  int chain_urgent;
  int chain_small;

  task automatic span_chain_run(int sizes [$], int gap, logic verbose);
    reset_device();
    clear_counts();
    clear_spans();
    clear_entries();
    group_total = sizes.size();
    for (int index = 0; index < group_total; index++) begin
      group_id[index]    = 11 + 13 * index;
      group_count[index] = sizes[index];
      group_base[index]  = random_base(sizes[index]);
      // Side by side from a random column when random bases leave no room
      if (group_base[index] < 0) begin
        int column;
        int total;
        total = 0;
        foreach (sizes[other]) begin
          total += sizes[other];
        end
        column = random_below(MEMBERS + 1 - total);
        for (int other = 0; other < group_total; other++) begin
          group_base[other] = column % 256;
          column += sizes[other];
        end
        clear_entries();
        for (int other = 0; other < group_total; other++) begin
          if (!columns_free(group_base[other], sizes[other])) begin
            $fatal(1, "chain of %0d members does not fit", total);
          end
          take_columns(group_base[other], sizes[other]);
          group_id[other]    = 11 + 13 * other;
          group_count[other] = sizes[other];
        end
        break;
      end
      take_columns(group_base[index], group_count[index]);
    end
    clear_reference();
    allow_percent  = 100;
    bist_percent   = 0;
    present_limit  = group_total;
    present_gap    = gap;
    span_print     = verbose;
    present_enable = 1'b1;
    repeat (40 + group_total * (gap + 1)) @(posedge clk);
    present_enable = 1'b0;
    present_gap    = 0;
    drain(4000);
    check_drained("span chain");
    span_print     = 1'b0;
    if (sets_in != group_total) begin
      $error("chain: %0d of %0d sets taken", sets_in, group_total);
      errors++;
    end
    if (last_span[group_id[0]] < 0 || last_span[group_id[0]] > 4) begin
      chain_failures++;
      errors++;
      if (chain_failures <= 40) begin
        string text;
        text = "";
        foreach (sizes[index]) begin
          text = {text, $sformatf(" %0d@%0d", sizes[index], group_base[index])};
        end
        $display("SPANFAIL chain%s gap %0d: first set's first eight bytes at +%0d, urgent %0d", text, gap,
                 last_span[group_id[0]], urgent_starts);
      end
    end
    if (last_span[group_id[0]] > chain_worst) begin
      chain_worst = last_span[group_id[0]];
    end
    chain_urgent += urgent_starts;
    foreach (sizes[index]) begin
      if (index > 0 && sizes[index] <= SMALL_MAX) begin
        chain_small++;
      end
    end
  endtask

  task automatic clear_chains();
    chain_worst = 0;
    chain_failures = 0;
    chain_urgent = 0;
    chain_small = 0;
  endtask

  task automatic report_chains(string mode, int runs);
    $display("FIGURE %s runs %0d worst %0d failing %0d urgent %0d later_small %0d", mode, runs, chain_worst,
             chain_failures, chain_urgent, chain_small);
  endtask

  // TRACE
  // With +trace_first and +trace_last every cycle of that edge range prints the banks'
  // positions, the start conditions and the drain's choice.
  int trace_first = -1;
  int trace_last = -1;

  always @(posedge clk) begin
    if (rst_n && edge_count >= trace_first && edge_count <= trace_last) begin
      string banks;
      banks = "";
      for (int bank = 0; bank < 4; bank++) begin
        banks = {banks, $sformatf(" %s%0d.%03d%s", u_read_sched.bank_wait[bank] ? "w" : (u_read_sched.bank_following[bank] ? "f" : "c"),
                                  u_read_sched.bank_band[bank], u_read_sched.bank_member[bank],
                                  u_read_sched.plane_issued[bank] ? "*" : (u_read_sched.small_issue ? "s" : "."))};
      end
      $display("SETS %0d current %0d/%0d following %0d/%0d pending %0d small %0d", edge_count,
               u_read_sched.current_valid ? u_read_sched.current_set.count : 0, u_read_sched.current_set.group,
               u_read_sched.following_valid ? u_read_sched.following_set.count : 0, u_read_sched.following_set.group,
               u_read_sched.plane_pending_count, u_read_sched.small_pending_count);
      $display("TRACE %0d%s cand %0d credit %0d follow %0d lead %0d start %0d small %0d%0d | ready %b chosen %b len %0d avail %0d/%0d pos %0d/%0d",
               edge_count, banks, u_read_sched.plane_candidate_valid, u_read_sched.plane_credit,
               u_read_sched.following_valid, u_read_sched.lead_ok, u_read_sched.plane_started,
               u_read_sched.small_candidate_valid, u_read_sched.small_issue,
               u_corner_turn.ready, u_corner_turn.chosen,
               u_corner_turn.chosen[0] ? u_corner_turn.piece_total[0] : (u_corner_turn.chosen[1] ? u_corner_turn.piece_total[1] : 0),
               u_corner_turn.slot_sampled[0] - u_corner_turn.slot_position[0],
               u_corner_turn.slot_sampled[1] - u_corner_turn.slot_position[1],
               u_corner_turn.slot_position[0], u_corner_turn.slot_position[1]);
      if (u_read_sched.small_candidate_valid || u_corner_turn.set_valid[7:3] != 5'b00000) begin
        $display("TRACE %0d small tile %0d/%0d free %b pop %b | entry tiles %0d %0d %0d %0d pieces %0d/%0d %0d/%0d %0d/%0d %0d/%0d",
                 edge_count, u_read_sched.small_now_tile, u_read_sched.small_now.count, u_read_sched.small_free,
                 u_corner_turn.rs_small_pop, u_corner_turn.small_tiles[0], u_corner_turn.small_tiles[1],
                 u_corner_turn.small_tiles[2], u_corner_turn.small_tiles[3],
                 u_corner_turn.small_piece[0], u_corner_turn.small_count[0],
                 u_corner_turn.small_piece[1], u_corner_turn.small_count[1],
                 u_corner_turn.small_piece[2], u_corner_turn.small_count[2],
                 u_corner_turn.small_piece[3], u_corner_turn.small_count[3]);
      end
    end
  end

  int span_sizes [] = '{1, 2, 3, 4, 5, 6, 7, 8, 9, 16, 64, 189, 192};
  // The last twelve are the sink bench's slices 0 to 3 of its workload run,
  // of mix 1 and of mix 2, at their own base columns.
  localparam int BENCH_SLICES = 12;

  string paced_mixes [] = '{"1t,189", "189", "190", "191", "192", "190,2", "8t,8t,8t,24,96", "3,1,7,1,1,90,2,7,12t,44",
                            "2,3,5,6,7,2,3,5,6,7,2,3,5,6,7,2,3,5,6,7,2,3,5,6,7,2,3,5,6,7,2,3,5,6,7,2,3,5,6,7,6,2",
                            "37@58,3@95,4@98,13@102,5t@115,5@121,8t@126,17t@134,12t@151,4@163",
                            "3@24,1@27,7@28,1@35,1@36,90@37,2@127,7@129,12t@136,44@148",
                            "3@42,63t@45",
                            {"7@37,1t@44,8@45,4t@53,2t@57,1t@59,3@60,8t@64,9@72,7@81,1t@89,2@90,8@92,3t@100,",
                             "4@103,4@107,7t@111,8t@118,4@126,10t@130,1@140"},
                            "1@20x192",
                            {"2@30,3,5,6,7,2,3,5,6,7,2,3,5,6,7,2,3,5,6,7,2,3,5,6,7,2,3,5,6,7,2,3,5,6,7,2,3,5,6,7,",
                             "6,2"},
                            "192@37",
                            "6@10x32",
                            "7@5x27,3@194",
                            "190@3,2@193",
                            "1t@189,189@0",
                            "8@40x24"};
  string bench_slice_names [BENCH_SLICES] = '{"workload_slice0", "workload_slice1", "workload_slice2", "workload_slice3",
                                              "mix1_slice0_ones", "mix1_slice1_small", "mix1_slice2_one192",
                                              "mix1_slice3_sixes", "mix2_slice0_sevens", "mix2_slice1_big190",
                                              "mix2_slice2_sts3c", "mix2_slice3_eights"};
  int throughput_sizes [] = '{1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 20,
                              64, 189, 190, 191, 192};

  // THROUGHPUT TABLE
  // Every case starts from a random state of its own, so that its figure and
  // data do not depend on the cases run before it.
  int table_cases;
  int table_failures;
  int table_short;

  // KNOWN MISSES
  // Cases that fall short of 16 bytes per cycle on the present RTL, each with
  // the figure it gave. A case below its figure fails, and so does any other
  // case below 16.00.
  real known_misses [string] = '{
    "paced_3c27_3c37":               15.99,
    "paced_3c37_3c27":               15.99,
    "paced_scattered_3c_91_12t":     14.78,
    "paced_scattered_review_yield_26t_37t": 15.75,
    "paced_scattered_review_yield_53t_10t": 15.67,
    "paced_scattered_review_small_9t":      15.52,
    "paced_scattered_side_112":      14.55,
    "paced_scattered_side_113":      15.20,
    "paced_scattered_3c_52t_7t":     14.78,
    "paced_scattered_3c_56t_24":     14.78,
    "paced_scattered_3c_26t_small":  14.93,
    "paced_scattered_review_bound_60t":      15.67,
    "paced_scattered_review_bound_24t":      14.49,
    "paced_scattered_review_first_49t":      15.51,
    "paced_scattered_review_first_22t":      12.93,
    "paced_scattered_review_resumed_116":    14.40,
    "paced_scattered_review_notice_37t_27t": 15.75,
    "paced_scattered_review_drain_112":      15.28
  };

  function automatic int hundredths(real figure);
    return int'($floor(figure * 100.0 + 0.5));
  endfunction

  task automatic table_case(string name, logic paced_case, int count, int first, int second, string sizes,
                            string listed, int warm, int window, int state = 0);
    longint bytes_before;
    longint pieces_before;
    longint sets_before;
    longint writes_before;
    longint progress_before;
    longint releases_before;
    int     errors_before;
    string  line;
    real    floor;
    bytes_before    = checked_bytes;
    pieces_before   = checked_pieces;
    sets_before     = checked_sets;
    writes_before   = checked_writes;
    progress_before = checked_progress;
    releases_before = checked_releases;
    errors_before   = errors;
    random_state    = 32'h9E37_79B9 ^ 32'(state != 0 ? state : 1000 + table_cases);
    shuffle_seed    = state != 0 ? state : 1000 + table_cases;
    run_figure      = 0.0;
    if (paced_case) begin
      paced_run(sizes, 2 * warm, 2 * window);
    end else begin
      throughput_run(count, warm, window, first, second, sizes);
    end

    // A case that checked no data has not shown anything.
    if (checked_bytes == bytes_before || checked_sets == sets_before) begin
      $error("table case %s checked no data", name);
      errors++;
    end
    // Every case must give 16 bytes per cycle, and a known miss its own figure.
    floor = known_misses.exists(name) ? known_misses[name] : 16.0;
    if (hundredths(run_figure) < hundredths(floor)) begin
      $error("table case %s gives %0.2f bytes per cycle, below %0.2f", name, run_figure, floor);
      errors++;
      table_short++;
    end
    line = $sformatf("TABLE %s %0.2f bytes %0d pieces %0d sets %0d writes %0d progress %0d releases %0d errors %0d",
                     name, run_figure, checked_bytes - bytes_before, checked_pieces - pieces_before,
                     checked_sets - sets_before, checked_writes - writes_before, checked_progress - progress_before,
                     checked_releases - releases_before, errors - errors_before);
    if (known_misses.exists(name)) begin
      line = {line, $sformatf(" known miss %0.2f", floor)};
    end
    if (listed != "") begin
      line = {line, " sizes ", listed};
    end
    $display("%s", line);
    table_cases++;
    if (errors != errors_before) begin
      table_failures++;
    end
  endtask

  // STS-1 and STS-3c groups over all 192 timeslots, as the sink bench draws
  // its workload: mostly one to eight members, else up to the largest size,
  // and about three in ten STS-3c. Columns run on from a random start below
  // 65 with a few gaps, so that they stay distinct modulo 192.
  function automatic string random_mix(int seed, int smallest_3c = 1);
    int    largest_sizes [4] = '{24, 48, 96, 192};
    int    largest;
    int    left;
    int    column;
    int    spare;
    int    taken;
    string text;
    random_state = 32'h9E37_79B9 ^ 32'(seed);
    largest = largest_sizes[random_below(4)];
    left    = 192;
    column  = random_below(256 - MEMBERS + 1);
    spare   = 0;
    taken   = 0;
    text    = "";
    while (left > 0) begin
      int size;
      int kind;
      kind = (left >= 3 && taken < 64 && random_below(100) < 30) ? 3 : 1;
      size = random_below(100) < 70 ? 1 + random_below(8) : 1 + random_below(largest);
      // A lower bound on STS-3c sizes makes a group too large for the rest
      // STS-1 rather than smaller.
      if (kind == 3 && smallest_3c > 1) begin
        size = size < smallest_3c ? smallest_3c : size;
        if (3 * size > left || taken + size > 64) begin
          kind = 1;
        end
      end
      if (size * kind > left) begin
        size = left / kind;
      end
      if (kind == 3 && taken + size > 64) begin
        size = 64 - taken;
      end
      if (kind == 3) begin
        taken += size;
        spare += 2 * size;
      end
      if (spare > 0 && random_below(100) < 15) begin
        column++;
        spare--;
      end
      if (text != "") begin
        text = {text, ","};
      end
      if (kind == 3) begin
        text = {text, $sformatf("%0dt@%0d", size, column)};
      end else begin
        text = {text, $sformatf("%0d@%0d", size, column)};
      end
      column += size;
      left   -= size * kind;
    end
    return text;
  endfunction

  // STS-1 groups of 8 to 96 members over all 192 timeslots, the last one
  // taking what is left
  function automatic string large_mix(int seed);
    int    left;
    string text;
    random_state = 32'h9E37_79B9 ^ 32'(500 + seed);
    left = 192;
    text = "";
    while (left > 0) begin
      int size;
      size = 8 + random_below(89);
      if (left - size < 8) begin
        size = left;
      end
      text = text == "" ? $sformatf("%0d", size) : {text, $sformatf(",%0d", size)};
      left -= size;
    end
    return text;
  endfunction

  // A pattern of STS-1 sizes repeated while it fits into the slice
  function automatic string repeated_sizes(string pattern);
    int    list [$];
    int    members;
    string text;
    list    = parse_sizes(pattern);
    members = 0;
    text    = "";
    for (int index = 0; members + list[index % list.size()] <= MEMBERS; index++) begin
      text = text == "" ? $sformatf("%0d", list[index % list.size()])
                        : {text, $sformatf(",%0d", list[index % list.size()])};
      members += list[index % list.size()];
    end
    return text;
  endfunction

  function automatic string sizes_name(string prefix, string sizes);
    string name;
    name = sizes;
    foreach (name[position]) begin
      if (name[position] == ",") begin
        name[position] = "_";
      end
    end
    return {prefix, name};
  endfunction

  task automatic table_run(int warm, int window, int random_seeds);
    string small_runs [] = '{"6,1,1", "7,1,1", "6,2,1,1,1", "7,1,1,1,1"};
    string passing_runs [] = '{"160,8,8,8,8", "152,8,8,8,8,8", "144,8,8,8,8,8,8"};
    string scattered_mixes [] = '{"5x38,2", "7x27,3", "4x48", "6x32", "3x64", "8x24", "12x16", "2x96", "10x19,2"};
    string unequal_mixes [] = '{"112,44,14,8,8,4,2", "89,40,32,14,4,3,3,2,1,1,1,1,1"};
    table_cases = 0;
    table_failures = 0;
    table_short = 0;

    // Flooded
    for (int count = 1; count <= MEMBERS; count++) begin
      table_case($sformatf("flooded_%0d", count), 1'b0, count, 0, 0, "", "", warm, window);
    end
    table_case("flooded_33_159", 1'b0, 0, 33, 159, "", "", warm, window);
    table_case("flooded_1_189", 1'b0, 0, 1, 189, "", "", warm, window);

    // Flooded and paced, a set of six or seven followed by sets of one or two
    foreach (small_runs[index]) begin
      table_case(sizes_name("flooded_", small_runs[index]), 1'b0, -1, 0, 0, small_runs[index], "", warm, window);
      table_case(sizes_name("paced_", small_runs[index]), 1'b1, 0, 0, 0, repeated_sizes(small_runs[index]), "", warm,
                 window);
    end

    // Flooded, a long set that drains, wholly sampled, while the sequence
    // numbers of eight-member sets move past it
    foreach (passing_runs[index]) begin
      table_case(sizes_name("flooded_", passing_runs[index]), 1'b0, -1, 0, 0, passing_runs[index], "", warm, window);
    end

    // Paced, the sink bench's slices
    for (int index = 0; index < BENCH_SLICES; index++) begin
      table_case({"paced_", bench_slice_names[index]}, 1'b1, 0, 0, 0,
                 paced_mixes[paced_mixes.size() - BENCH_SLICES + index], "", warm, window);
    end

    // Paced, STS-3c and small patterns
    table_case("paced_3c16_6x3c8", 1'b1, 0, 0, 0, "16t,8tx6", "", warm, window);
    table_case("paced_3c32_2x3c16", 1'b1, 0, 0, 0, "32t,16tx2", "", warm, window);
    table_case("paced_7_2", 1'b1, 0, 0, 0,
               "7,2,7,2,7,2,7,2,7,2,7,2,7,2,7,2,7,2,7,2,7,2,7,2,7,2,7,2,7,2,7,2,7,2,7,2,7,2,7,2,7,2", "", warm, window);

    // Paced, each group's members at random timeslots of the row, three
    // draws of each mix, measured over six multiframes after two
    foreach (scattered_mixes[index]) begin
      for (int draw = 1; draw <= 3; draw++) begin
        scattered = 1'b1;
        table_case($sformatf("%s_draw%0d", sizes_name("paced_scattered_", scattered_mixes[index]), draw), 1'b1, 0, 0, 0,
                   scattered_mixes[index], "", 768, 2304);
        scattered = 1'b0;
      end
    end

    // Paced, unequal STS-1 groups with their members at random timeslots of
    // the row, eight draws of each
    foreach (unequal_mixes[index]) begin
      for (int draw = 1; draw <= 8; draw++) begin
        scattered = 1'b1;
        table_case($sformatf("%s_draw%0d", sizes_name("paced_scattered_", unequal_mixes[index]), draw), 1'b1, 0, 0, 0,
                   unequal_mixes[index], "", 768, 2304);
        scattered = 1'b0;
      end
    end

    // Paced, random mixes of large STS-1 groups with their members at
    // random timeslots
    for (int seed = 1; seed <= 8; seed++) begin
      string sizes;
      sizes = large_mix(seed);
      scattered = 1'b1;
      table_case($sformatf("paced_scattered_large_seed%0d", seed), 1'b1, 0, 0, 0, sizes, sizes, 768, 2304);
      scattered = 1'b0;
    end

    // Paced, STS-3c groups at adjacent timeslots, whose side sets would meet
    // modulo 32
    table_case("paced_3c31_3c17_3c7_3c8_3c1", 1'b1, 0, 0, 0, "31t,17t,7t,8t,1t", "", warm, window);
    table_case("paced_3c9_3c31_3c24", 1'b1, 0, 0, 0, "9t,31t,24t", "", warm, window);
    for (int seed = 1; seed <= 16; seed++) begin
      string sizes;
      sizes = random_mix(seed, 8);
      table_case($sformatf("paced_random_3c8_seed%0d", seed), 1'b1, 0, 0, 0, sizes, sizes, warm, window);
    end

    // Paced, one STS-3c group beside one STS-1 group or one other STS-3c
    // group, at adjacent timeslots
    for (int count = 1; count < 64; count++) begin
      table_case($sformatf("paced_3c%0d_%0d", count, 192 - 3 * count), 1'b1, 0, 0, 0,
                 $sformatf("%0dt,%0d", count, 192 - 3 * count), "", warm, window);
      table_case($sformatf("paced_3c%0d_3c%0d", count, 64 - count), 1'b1, 0, 0, 0,
                 $sformatf("%0dt,%0dt", count, 64 - count), "", warm, window);
    end

    // Paced, random mixes with their STS-1 members at random timeslots, and
    // two draws of one such mix beside STS-3c groups of 3 and 11 members: the
    // row of +mode=paced +seed=42, and after the random mixes the worst of
    // seeds 1 to 120 (seed 11)
    scattered = 1'b1;
    table_case("paced_scattered_3c11", 1'b1, 0, 0, 0, "14@6,39@20,3t@59,42@62,11t@104,24@115,31@139", "", 768, 2304,
               42);
    for (int seed = 1; seed <= 16; seed++) begin
      string sizes;
      sizes = random_mix(300 + seed);
      table_case($sformatf("paced_scattered_random_seed%0d", seed), 1'b1, 0, 0, 0, sizes, sizes, 768, 2304);
    end
    table_case("paced_scattered_3c11_seed11", 1'b1, 0, 0, 0, "14@6,39@20,3t@59,42@62,11t@104,24@115,31@139", "", 768,
               2304, 11);
    scattered = 1'b0;

    // Paced, random mixes
    for (int seed = 1; seed <= random_seeds; seed++) begin
      string sizes;
      sizes = random_mix(seed);
      table_case($sformatf("paced_random_seed%0d", seed), 1'b1, 0, 0, 0, sizes, sizes, warm, window);
    end

    // Paced, the mixes of the read-order review: STS-1 members at random
    // timeslots beside one STS-3c group, STS-3c sets of 8 members read only
    // between small tiles, and STS-3c members at random STS-3 positions
    scattered = 1'b1;
    table_case("paced_scattered_8t_86_72", 1'b1, 0, 0, 0, "8t@0,3@8,86@11,7@97,72@104", "", 768, 2304, 251);
    table_case("paced_scattered_83_85_8t", 1'b1, 0, 0, 0, "83@19,85@102,8t@190", "", 768, 2304, 383);
    table_case("paced_scattered_68_64_12t", 1'b1, 0, 0, 0, "68@0,64@68,8@132,12t@145,5t@157,1@162", "", 768, 2304, 369);
    table_case("paced_scattered_165_9t", 1'b1, 0, 0, 0, "165@0,9t@165", "", 768, 2304, 10);
    table_case("paced_scattered_small_8t", 1'b1, 0, 0, 0,
               {"5t@0,3@11,8t@14,6t@22,1t@28,7t@29,5@36,7@41,7@48,1@55,4t@56,6@60,7t@67,1@74,3@75,4@78,1t@82,5@86,",
                "6@97,7t@104,6@111"}, "", 768, 2304, 94);
    scattered_3c = 1'b1;
    table_case("paced_scattered_3c_75_39t", 1'b1, 0, 0, 0, "75@0,39t@75", "", 768, 2304, 1);

    // Paced, the mixes of the revision that reads due and urgent sets first:
    // one STS-3c group at random STS-3 positions beside one scattered STS-1
    // group, random mixes of large groups with scattered members (STS-1 and
    // STS-3c), and the worst mixes found among 3,300 random ones
    table_case("paced_scattered_3c_72_40t", 1'b1, 0, 0, 0, "72@0,40t@72", "", 768, 2304, 1);
    table_case("paced_scattered_3c_168_8t", 1'b1, 0, 0, 0, "168@0,8t@168", "", 768, 2304, 1);
    table_case("paced_scattered_3c_34t_9t_58", 1'b1, 0, 0, 0, "34t@9,9t@43,58@52,5@110", "", 768, 2304, 32);
    table_case("paced_scattered_3c_44t_25", 1'b1, 0, 0, 0, "18@13,2@31,15@33,44t@49,25@93", "", 768, 2304, 181);
    table_case("paced_scattered_82_sides", 1'b1, 0, 0, 0, "82@50,8@132,11@140,18@151,22@169,15@191,8@206,4@214,20@219", "",
               768, 2304, 88);
    table_case("paced_scattered_115_sides", 1'b1, 0, 0, 0, "8@1,23@9,115@32,2@147,17@149,2@166,19@168,6@187", "",
               768, 2304, 197);
    table_case("paced_scattered_3c_36_22t_13t", 1'b1, 0, 0, 0, "36@6,22t@42,13t@64,4t@77,18@81,11@99,10@110", "",
               768, 2304, 809);
    table_case("paced_scattered_3c_86_6t", 1'b1, 0, 0, 0, "19@22,6t@41,22@48,16@70,7@86,7@93,86@100,3@186,14@189", "",
               768, 2304, 773);
    table_case("paced_scattered_3c_91_12t", 1'b1, 0, 0, 0, "20@0,12t@21,24@33,91@57,5@148,10@153,6@164", "", 768, 2304, 1427);
    table_case("paced_scattered_3c_99_5t", 1'b1, 0, 0, 0, "5t@22,1@28,17@30,10@47,5t@57,15@63,20@78,99@98", "",
               768, 2304, 1963);

    // Paced, the mixes of the due-order revision's review: a mark lost when
    // the queue front starts, small sets held behind urgent ones, due STS-1
    // sets interrupted again and again, and one STS-3c plane group among many
    // small groups
    table_case("paced_scattered_review_mark_27t", 1'b1, 0, 0, 0,
               {"27t@0,4@27,3t@31,3@34,6@37,4t@43,5@47,1@52,3@53,1@56,2t@57,4t@59,2@63,7@65,5@72,1@77,1t@78,",
                "5t@79,5@84,1t@89,5@90,3@95"}, "", 768, 2304, 30119);
    table_case("paced_scattered_review_mark_16t", 1'b1, 0, 0, 0,
               {"16t@0,7t@16,1t@23,5@24,7@29,1@36,5t@37,2t@42,3@44,3t@47,7t@50,6@57,4@63,1@67,1t@68,4t@69,5@73,",
                "3t@78,7@81,1@88,1t@89,2@90"}, "", 768, 2304, 30156);
    table_case("paced_scattered_review_yield_26t_37t", 1'b1, 0, 0, 0, "26t@0,37t@26,1t@63", "", 768, 2304, 4);
    table_case("paced_scattered_review_yield_53t_10t", 1'b1, 0, 0, 0, "53t@0,10t@53,3@63", "", 768, 2304, 20140);
    table_case("paced_scattered_review_due_82", 1'b1, 0, 0, 0, "82@0,23@82,8@105,17@113,18@130,13@148,21@161,10@182", "",
               768, 2304, 40090);
    table_case("paced_scattered_review_due_89", 1'b1, 0, 0, 0, "7@39,20@47,14@67,5t@81,10t@86,89@96,17@186", "",
               768, 2304, 5948);
    table_case("paced_scattered_review_small_9t", 1'b1, 0, 0, 0,
               {"9t@0,6@9,6@15,7@21,1@28,6@29,3t@35,4@38,5t@42,4@47,6@51,6@57,4@63,4@67,6t@71,5t@77,3t@82,",
                "1t@85,1@86,6t@87,6@93,3t@99,1t@102,5@103"}, "", 768, 2304, 50234);

    // Paced, the worst mixes left after the small-set and resume rules: a
    // long STS-1 set beside side sets that wait for each other's side
    // entries, and STS-3c groups of over 50 members beside small groups
    table_case("paced_scattered_side_112", 1'b1, 0, 0, 0, "4t@27,4t@31,9@35,112@44,5@156,2@161,21@163,12@184,7@196", "",
               768, 2304, 5067);
    table_case("paced_scattered_side_113", 1'b1, 0, 0, 0, "10@16,6@26,16@32,4t@48,3@52,113@55,19@168,5@187,8@193", "",
               768, 2304, 5731);
    table_case("paced_scattered_3c_52t_7t", 1'b1, 0, 0, 0, "2@57,7t@59,6@66,52t@72,7@124", "", 768, 2304, 5866);
    table_case("paced_scattered_3c_56t_24", 1'b1, 0, 0, 0, "24@7,56t@31", "", 768, 2304, 5665);
    table_case("paced_scattered_3c_26t_small", 1'b1, 0, 0, 0,
               "26t@0,1@26,7t@27,5t@34,6@39,6@45,4@51,7@55,3@62,7@65,4@72,7@76,6t@83,6@89,5@95,4@100", "", 768, 2304, 30172);

    // Paced, the mixes of the small-set order revision's review: small sets
    // let into a long urgent set after their eight cycles, a plane set that
    // starts ahead of an urgent small STS-3c set, a resumed due set that
    // short sets may no longer cut, the open notice taken at the start, and
    // the drain's choice while a side set is read
    table_case("paced_scattered_review_bound_60t", 1'b1, 0, 0, 0, "6@1,6@7,60t@13", "", 768, 2304, 790);
    table_case("paced_scattered_review_bound_24t", 1'b1, 0, 0, 0,
               "1@52,5@53,4@58,7@62,24t@69,1@93,7t@94,6@101,2@107,6@109,19t@115,7@134,1t@141", "", 768, 2304, 204);
    table_case("paced_scattered_review_first_49t", 1'b1, 0, 0, 0, "49t@15,4t@64,11t@69", "", 768, 2304, 421);
    table_case("paced_scattered_review_first_22t", 1'b1, 0, 0, 0,
               {"5@0,3t@5,1@8,2@9,5@11,1@16,1@17,6@19,2@25,4@27,1@31,3@32,6@36,7@42,5@49,7@54,6@62,7@68,3@75,",
                "6@78,22t@84,4@106,7@110,6t@117,3@123,7@126"}, "", 768, 2304, 408);
    table_case("paced_scattered_review_resumed_116", 1'b1, 0, 0, 0, "21@59,22@80,21@102,4@123,8@127,116@135", "",
               768, 2304, 784);
    table_case("paced_scattered_review_notice_37t_27t", 1'b1, 0, 0, 0, "37t@0,27t@37", "", 768, 2304, 1303);
    table_case("paced_scattered_review_drain_112", 1'b1, 0, 0, 0, "112@12,19@124,12@143,21@155,20@176,8@196", "",
               768, 2304, 1107);
    scattered_3c = 1'b0;
    scattered = 1'b0;
    $display("table: %0d cases, %0d with failed checks, %0d below their figure", table_cases, table_failures,
             table_short);
  endtask

  initial begin
    int seed;
    int cycles;
    int warm;
    int window;
    string mode;
    seed = 1;
    cycles = 4000;
    warm = 600;
    window = 1500;
    mode = "all";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("window=%d", window));
    void'($value$plusargs("mode=%s", mode));
    void'($value$plusargs("trace_first=%d", trace_first));
    void'($value$plusargs("trace_last=%d", trace_last));
    random_state = 32'h9E37_79B9 ^ 32'(seed);
    edge_count = 0;
    span_edge = 0;
    for (int bank = 0; bank < 4; bank++) begin
      macro_dout[bank] = '0;
      for (int row = 0; row < 512; row++) begin
        staging[bank][row] = '0;
      end
    end

    if (mode == "all" || mode == "span") begin
      foreach (span_sizes[index]) begin
        span_run(span_sizes[index]);
      end
      span_pair_run(100, 50);
      span_pair_run(40, 20);
      span_pair_run(40, 7);
    end
    if (mode == "all" || mode == "random") begin
      random_run(cycles, 100, 0, 1'b0, 1'b0);
      random_run(cycles, 70, 0, 1'b0, 1'b1);
      random_run(cycles, 80, 30, 1'b0, 1'b0);
      random_run(cycles, 100, 0, 1'b1, 1'b0);
      random_run(cycles, 90, 10, 1'b1, 1'b1);
      page_run(cycles, 30);
    end
    if (mode == "span_all") begin
      for (int count = 1; count <= MEMBERS; count++) begin
        span_run(count);
      end
    end
    if (mode == "span_chain") begin
      string text;
      int sizes [$];
      int gap;
      int verbose;
      text = "100,50";
      gap = 0;
      verbose = 1;
      void'($value$plusargs("sizes=%s", text));
      void'($value$plusargs("gap=%d", gap));
      void'($value$plusargs("verbose=%d", verbose));
      sizes = parse_sizes(text);
      span_chain_run(sizes, gap, verbose != 0);
      report_counts("span_chain");
      $display("FIGURE span_chain %s gap %0d first %0d", text, gap, last_span[group_id[0]]);
      for (int index = 1; index < group_total; index++) begin
        $display("FIGURE span_chain_later %0d members %0d span %0d", index, group_count[index],
                 last_span[group_id[index]]);
      end
    end
    if (mode == "span_sweep") begin
      int first_low;
      int first_high;
      int total;
      first_low = 1;
      first_high = MEMBERS;
      void'($value$plusargs("first_low=%d", first_low));
      void'($value$plusargs("first_high=%d", first_high));
      clear_chains();
      total = 0;
      for (int first = first_low; first <= first_high; first++) begin
        int seconds [$];
        seconds = '{1, 2, 3, 7};
        if (first >= 16) begin
          seconds.push_back(8);
          seconds.push_back(first / 2);
        end
        if (first / 2 + 1 >= 8 && first / 2 + 1 <= MEMBERS - first) begin
          seconds.push_back(first / 2 + 1);
        end
        foreach (seconds[index]) begin
          if (first + seconds[index] <= MEMBERS) begin
            for (int gap = 0; gap <= 5; gap++) begin
              int sizes [$];
              sizes = '{first, seconds[index]};
              span_chain_run(sizes, gap, 1'b0);
              total++;
              if (first >= 16 && first + seconds[index] + 7 <= MEMBERS) begin
                sizes = '{first, 7, seconds[index]};
                span_chain_run(sizes, gap, 1'b0);
                total++;
              end
            end
          end
        end
      end
      report_chains("span_sweep", total);
    end
    if (mode == "span_random") begin
      int runs;
      runs = 2000;
      void'($value$plusargs("runs=%d", runs));
      clear_chains();
      for (int run = 0; run < runs; run++) begin
        int sizes [$];
        int total;
        int later;
        sizes.delete();
        sizes.push_back(1 + random_below(MEMBERS));
        total = sizes[0];
        later = 1 + random_below(3);
        for (int index = 0; index < later; index++) begin
          int size;
          int pick;
          pick = random_below(3);
          size = pick == 0 ? 1 + random_below(SMALL_MAX)
                           : (pick == 1 ? 8 + random_below(sizes[0] / 2 + 1) : 1 + random_below(MEMBERS));
          if (total + size <= MEMBERS) begin
            sizes.push_back(size);
            total += size;
          end
        end
        span_chain_run(sizes, random_below(9), 1'b0);
      end
      report_chains("span_random", runs);
    end
    if (mode == "paced_random") begin
      int allow;
      allow = 100;
      void'($value$plusargs("allow=%d", allow));
      paced_random_run(allow, cycles);
    end
    if (mode == "random_cov") begin
      clear_counts();
      random_run(cycles, 70, 0, 1'b0, 1'b1);
      random_run(cycles, 80, 30, 1'b0, 1'b0);
      random_run(cycles, 90, 10, 1'b1, 1'b1);
      random_run(cycles, 60, 20, 1'b0, 1'b1);
      page_run(cycles, 30);
      report_counts("random_cov");
    end
    if (mode == "event_random") begin
      int runs;
      int empty;
      string text;
      runs = 12;
      void'($value$plusargs("runs=%d", runs));
      event_unchecked = 0;
      for (int run = 0; run < runs; run++) begin
        event_run(cycles, 70 + random_below(31));
      end
      empty = 0;
      text = "";
      for (int kind = 0; kind < 2; kind++) begin
        for (int bist = 0; bist < 2; bist++) begin
          text = {text, kind == 0 ? " hold" : " three", bist == 0 ? "_reset" : "_bist"};
          for (int delay = 0; delay < 4; delay++) begin
            text = {text, $sformatf(" %0d", event_bins[kind][bist][delay])};
            if (event_bins[kind][bist][delay] == 0) begin
              empty++;
            end
          end
        end
      end
      $display("COUNTS event_random%s unchecked %0d", text, event_unchecked);
      if (empty != 0) begin
        $error("event_random: %0d of 16 event, action and delay bins were never hit", empty);
        errors++;
      end
      if (event_unchecked != 0) begin
        $error("event_random: %0d resets or BIST runs were not followed by a checked set", event_unchecked);
        errors++;
      end
    end
    if (mode == "size") begin
      string sizes;
      int count;
      int first;
      int second;
      count = 0;
      first = 0;
      second = 0;
      void'($value$plusargs("size=%d", count));
      void'($value$plusargs("first=%d", first));
      void'($value$plusargs("second=%d", second));
      if ($value$plusargs("sizes=%s", sizes)) begin
        count = -1;
      end
      throughput_run(count, warm, window, first, second, sizes);
    end
    if (mode == "paced") begin
      string sizes;
      int    spread;
      sizes = "1t,189";
      spread = 0;
      void'($value$plusargs("sizes=%s", sizes));
      void'($value$plusargs("scattered=%d", spread));
      scattered = spread != 0;
      spread = 0;
      void'($value$plusargs("scattered_3c=%d", spread));
      scattered_3c = spread != 0;
      shuffle_seed = seed;
      clear_counts();
      paced_run(sizes, 2 * warm, 2 * window);
      report_counts(sizes);
    end
    if (mode == "table") begin
      int random_seeds;
      random_seeds = 40;
      void'($value$plusargs("random_seeds=%d", random_seeds));
      table_run(warm, window, random_seeds);
    end
    if (mode == "paced_mixes") begin
      foreach (paced_mixes[index]) begin
        clear_counts();
        paced_run(paced_mixes[index], 2 * warm, 2 * window);
        report_counts(paced_mixes[index]);
      end
    end
    if (mode == "all" || mode == "throughput") begin
      foreach (paced_mixes[index]) begin
        paced_run(paced_mixes[index], 2 * warm, 2 * window);
      end
      foreach (throughput_sizes[index]) begin
        throughput_run(throughput_sizes[index], warm, window);
      end
      throughput_run(0, warm, window, 1, 189);
      throughput_run(0, warm, window, 33, 159);
    end

    if (errors == 0) begin
      $display("PASS back_end");
    end else begin
      $display("FAIL back_end: %0d errors", errors);
      $fatal(1, "back end unit test failed");
    end
    $finish;
  end

endmodule
