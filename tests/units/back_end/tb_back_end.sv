// Unit testbench of the slice back end: read scheduler, corner turn and a model of the staging banks.
module tb_back_end;

  import vcat_pkg::MEMBERS, vcat_pkg::SMALL_MAX;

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
  logic            release_valid;
  logic [7:0]      release_group;
  logic            release_slot;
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
  logic            rs_start_small_entry;
  logic [3:0]      rs_word_valid;
  logic [3:0]      rs_word_plane;
  logic [3:0][7:0] rs_word_entry;
  logic            rs_tile_valid;
  logic            rs_tile_entry;
  logic [2:0]      rs_tile_index;
  logic [1:0]      rs_tile_shift;
  logic [3:0][5:0] rs_bank_band;
  logic [3:0][7:0] rs_bank_member;
  logic            rs_idle;
  logic            rs_plane_pop;
  logic            rs_small_pop;
  logic [1:0]      rs_clear_valid;
  logic [1:0]      rs_clear_plane;
  logic [1:0][7:0] rs_clear_entry;
  logic [1:0][4:0] rs_clear_length;

  read_sched u_read_sched (.*);
  corner_turn u_corner_turn (.*);

  // STAGING BANKS
  // Port B samples its address at an edge and the wrapper captures the word
  // at the next one.
  logic [31:0]      staging [4][512];
  logic [3:0][31:0] macro_dout;

  always @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (stage_b_men[bank] && stage_b_ren[bank]) begin
        macro_dout[bank] <= staging[bank][stage_b_addr[bank]];
      end
    end
    stage_b_rdata <= macro_dout;
  end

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
  int         set_sizes [MEMBERS][4];
  int         set_head [MEMBERS];
  int         set_total [MEMBERS];
  int         set_offset [MEMBERS];
  int         errors;
  longint     bytes_out;
  int         pieces_out;
  int         sets_in;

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
        staging[(word + column) % 4][slot * 256 + column] = value;
      end
    end
    for (int position = 0; position < 16; position++) begin
      for (int member = 0; member < count; member++) begin
        push_byte(group_id[index], beat[member][position]);
      end
    end
    set_sizes[group_id[index]][(set_head[group_id[index]] + set_total[group_id[index]]) % 4] = 16 * count;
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

  always @(negedge clk) begin
    set_valid <= 1'b0;
    if (bist_remaining > 0) begin
      bist_remaining = bist_remaining - 1;
      bist_active <= bist_remaining > 0;
    end else if (bist_percent > 0 && random_below(10000) < bist_percent) begin
      bist_active <= 1'b1;
      bist_remaining = 2 + random_below(6);
    end
    piece_allow <= random_below(100) < allow_percent;
    if (rst_n && set_ready && present_enable && !bist_active && bist_remaining == 0 && sets_in < present_limit) begin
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
          break;
        end
      end
    end
  end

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

  always @(posedge clk) begin
    edge_count++;
    if (set_valid && set_ready) begin
      accept_edge = edge_count;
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
            for (int position = 0; position < int'(piece_length); position++) begin
              logic [7:0] want;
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
            set_head[group] = (set_head[group] + 1) % 4;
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
          group_slot_held[index][release_slot] = 1'b0;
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

  // A count of 0 takes the two groups of first and second members instead.
  task automatic throughput_run(int count, int warm, int window, int first = 0, int second = 0);
    longint start_bytes;
    reset_device();
    if (count != 0) begin
      uniform_groups(count);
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
    if (count != 0) begin
      $display("FIGURE back_end_bytes_per_cycle %0d %0.2f", count, real'(bytes_out - start_bytes) / real'(window));
    end else begin
      $display("FIGURE back_end_bytes_per_cycle %0d+%0d %0.2f", first, second,
               real'(bytes_out - start_bytes) / real'(window));
    end
    present_enable = 1'b0;
    drain(20000);
    check_drained("throughput");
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

  function automatic logic slots_held();
    for (int index = 0; index < group_total; index++) begin
      if (group_slot_held[index][0] || group_slot_held[index][1]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  int span_sizes [] = '{1, 2, 3, 4, 5, 6, 7, 8, 9, 16, 64, 189, 192};
  int throughput_sizes [] = '{1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 20,
                              64, 189, 190, 192};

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
    random_state = 32'h9E37_79B9 ^ 32'(seed);
    errors = 0;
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
    end
    if (mode == "all" || mode == "random") begin
      random_run(cycles, 100, 0, 1'b0, 1'b0);
      random_run(cycles, 70, 0, 1'b0, 1'b1);
      random_run(cycles, 80, 30, 1'b0, 1'b0);
      random_run(cycles, 100, 0, 1'b1, 1'b0);
      random_run(cycles, 90, 10, 1'b1, 1'b1);
      page_run(cycles, 30);
    end
    if (mode == "all" || mode == "throughput") begin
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
