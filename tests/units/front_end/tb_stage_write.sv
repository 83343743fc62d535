// Unit bench of the slice front end: ingress, order lookup, configuration and stage_write.
module tb_stage_write;

  typedef struct packed {
    logic [127:0] data;
    logic [7:0]   group;
    logic [7:0]   seq;
    logic         mfs;
  } beat_t;

  typedef struct packed {
    logic [7:0]   group;
    logic         slot;
    logic [7:0]   base;
    logic [7:0]   count;
  } set_t;

  logic             clk = 1'b0;
  logic             rst_n = 1'b1;
  logic             bist_active = 1'b0;

  // ALIGNER
  logic             al_valid;
  logic             al_ready;
  logic [127:0]     al_data;
  logic [7:0]       al_group;
  logic [7:0]       al_seq;
  logic             al_mfs;

  // CONFIGURATION
  logic             cfg_valid = 1'b0;
  logic             cfg_write = 1'b0;
  logic [7:0]       cfg_addr = '0;
  logic [31:0]      cfg_wdata = '0;
  logic [3:0]       cfg_wstrb = '0;
  logic             cfg_done;
  logic [31:0]      cfg_rdata;

  // PAGE SWITCH
  logic             lcas_arm = 1'b0;
  logic             mframe = 1'b0;
  logic             mframe_half = 1'b0;
  logic             lcas_pending;
  logic             page;

  // INTERNAL
  logic             issue_valid;
  logic             issue_ready;
  logic [127:0]     issue_data;
  logic [7:0]       issue_group;
  logic [7:0]       issue_seq;
  logic             issue_mfs;
  logic             issue_hold;
  logic             beat_valid;
  logic [127:0]     beat_data;
  logic [7:0]       beat_group;
  logic [7:0]       beat_seq;
  logic             beat_mfs;
  logic [15:0]      beat_entry;
  logic             beat_done;
  logic             front_busy;
  logic             order_cfg_valid;
  logic             order_cfg_write;
  logic [6:0]       order_cfg_addr;
  logic [31:0]      order_cfg_wdata;
  logic [3:0]       order_cfg_wstrb;
  logic             reg_write;
  logic [3:0]       reg_addr;
  logic [31:0]      reg_wdata;
  logic [3:0]       reg_wstrb;
  logic [31:0]      reg_rdata;
  logic             order_a_men;
  logic             order_a_ren;
  logic [7:0]       order_a_addr;
  logic [31:0]      order_a_rdata;
  logic             order_b_men;
  logic             order_b_wen;
  logic             order_b_ren;
  logic [7:0]       order_b_addr;
  logic [31:0]      order_b_din;
  logic [31:0]      order_b_bm;
  logic [31:0]      order_b_rdata;
  logic [3:0]       stage_a_men;
  logic [3:0]       stage_a_wen;
  logic [3:0][8:0]  stage_a_addr;
  logic [3:0][31:0] stage_a_din;
  logic [3:0]       stage_b_men;
  logic [3:0][8:0]  stage_b_addr;
  logic [3:0][31:0] stage_b_rdata;
  logic [3:0][31:0] stage_a_rdata;

  // COLUMN SETS
  logic             set_valid;
  logic             set_ready;
  logic [7:0]       set_group;
  logic             set_slot;
  logic [7:0]       set_base;
  logic [7:0]       set_count;
  logic             open_valid;
  logic [7:0]       open_group;
  logic             open_slot;
  logic             open_fast;
  logic             release_valid;
  logic [7:0]       release_group;
  logic             release_slot;
  logic             read_valid = 1'b0;
  logic [7:0]       read_group = '0;
  logic             read_slot = 1'b0;
  logic [3:0][7:0]  read_done = '0;

  // BENCH STATE
  beat_t            beats [$];
  set_t             pending [$];
  logic [127:0]     expected_beat [int];
  logic [15:0]      expected_entry [int];
  int               sets_registered [256];
  int               sets_checked [256];
  int               passed = 0;
  int               failed = 0;
  int               expected_drops = 0;
  int               valid_percent = 100;
  int               ready_percent = 90;
  int               accepted = 0;
  int               waited = 0;
  logic             hold_reads = 1'b0;
  logic             hold_release = 1'b0;
  logic             traffic_page = 1'b0;         // page whose entries new sets follow
  logic [15:0]      table_entry [2][256];

  always #5 clk = !clk;

  // DUT
  slice_ingress u_ingress (
    .clk         (clk),
    .rst_n       (rst_n),
    .bist_active (bist_active),
    .al_valid    (al_valid),
    .al_ready    (al_ready),
    .al_data     (al_data),
    .al_group    (al_group),
    .al_seq      (al_seq),
    .al_mfs      (al_mfs),
    .out_valid   (issue_valid),
    .out_ready   (issue_ready),
    .out_data    (issue_data),
    .out_group   (issue_group),
    .out_seq     (issue_seq),
    .out_mfs     (issue_mfs)
  );

  slice_config u_config (
    .clk         (clk),
    .rst_n       (rst_n),
    .cfg_valid   (cfg_valid),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_wstrb   (cfg_wstrb),
    .cfg_done    (cfg_done),
    .cfg_rdata   (cfg_rdata),
    .order_valid (order_cfg_valid),
    .order_write (order_cfg_write),
    .order_addr  (order_cfg_addr),
    .order_wdata (order_cfg_wdata),
    .order_wstrb (order_cfg_wstrb),
    .order_rdata (order_b_rdata),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_wstrb   (reg_wstrb),
    .reg_rdata   (reg_rdata)
  );

  order_lookup u_order_lookup (
    .clk             (clk),
    .rst_n           (rst_n),
    .bist_active     (bist_active),
    .in_valid        (issue_valid),
    .in_ready        (issue_ready),
    .in_data         (issue_data),
    .in_group        (issue_group),
    .in_seq          (issue_seq),
    .in_mfs          (issue_mfs),
    .page            (page),
    .issue_hold      (issue_hold),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_group      (beat_group),
    .beat_seq        (beat_seq),
    .beat_mfs        (beat_mfs),
    .beat_entry      (beat_entry),
    .beat_done       (beat_done),
    .front_busy      (front_busy),
    .cfg_order_valid (order_cfg_valid),
    .cfg_order_write (order_cfg_write),
    .cfg_order_addr  (order_cfg_addr),
    .cfg_order_wdata (order_cfg_wdata),
    .cfg_order_wstrb (order_cfg_wstrb),
    .order_a_men     (order_a_men),
    .order_a_ren     (order_a_ren),
    .order_a_addr    (order_a_addr),
    .order_a_rdata   (order_a_rdata),
    .order_b_men     (order_b_men),
    .order_b_wen     (order_b_wen),
    .order_b_ren     (order_b_ren),
    .order_b_addr    (order_b_addr),
    .order_b_din     (order_b_din),
    .order_b_bm      (order_b_bm)
  );

  stage_write u_stage_write (
    .clk           (clk),
    .rst_n         (rst_n),
    .bist_active   (bist_active),
    .scan_en       (1'b0),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_group    (beat_group),
    .beat_seq      (beat_seq),
    .beat_mfs      (beat_mfs),
    .beat_entry    (beat_entry),
    .beat_done     (beat_done),
    .front_busy    (front_busy),
    .issue_valid   (issue_valid),
    .issue_mfs     (issue_mfs),
    .issue_hold    (issue_hold),
    .page          (page),
    .stage_a_men   (stage_a_men),
    .stage_a_wen   (stage_a_wen),
    .stage_a_addr  (stage_a_addr),
    .stage_a_din   (stage_a_din),
    .set_valid     (set_valid),
    .set_ready     (set_ready),
    .set_group     (set_group),
    .set_slot      (set_slot),
    .set_base      (set_base),
    .set_count     (set_count),
    .open_valid    (open_valid),
    .open_group    (open_group),
    .open_slot     (open_slot),
    .open_fast     (open_fast),
    .release_valid (release_valid),
    .release_group (release_group),
    .release_slot  (release_slot),
    .read_valid    (read_valid),
    .read_group    (read_group),
    .read_slot     (read_slot),
    .read_done     (read_done),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_wstrb     (reg_wstrb),
    .reg_rdata     (reg_rdata),
    .lcas_arm      (lcas_arm),
    .mframe        (mframe),
    .mframe_half   (mframe_half),
    .lcas_pending  (lcas_pending)
  );

  sram_2p_256x32 u_order (
    .clk         (clk),
    .a_men       (order_a_men),
    .a_wen       (1'b0),
    .a_ren       (order_a_ren),
    .a_addr      (order_a_addr),
    .a_din       (32'd0),
    .a_bm        (32'd0),
    .a_rdata     (order_a_rdata),
    .b_men       (order_b_men),
    .b_wen       (order_b_wen),
    .b_ren       (order_b_ren),
    .b_addr      (order_b_addr),
    .b_din       (order_b_din),
    .b_bm        (order_b_bm),
    .b_rdata     (order_b_rdata),
    .bist_en     (1'b0),
    .a_bist_men  (1'b0),
    .a_bist_wen  (1'b0),
    .a_bist_ren  (1'b0),
    .a_bist_addr (8'd0),
    .a_bist_din  (32'd0),
    .b_bist_men  (1'b0),
    .b_bist_wen  (1'b0),
    .b_bist_ren  (1'b0),
    .b_bist_addr (8'd0),
    .b_bist_din  (32'd0)
  );

  for (genvar bank = 0; bank < 4; bank++) begin : g_stage
    sram_2p_512x32 u_stage (
      .clk         (clk),
      .a_men       (stage_a_men[bank]),
      .a_wen       (stage_a_wen[bank]),
      .a_ren       (1'b0),
      .a_addr      (stage_a_addr[bank]),
      .a_din       (stage_a_din[bank]),
      .a_bm        ('1),
      .a_rdata     (stage_a_rdata[bank]),
      .b_men       (stage_b_men[bank]),
      .b_wen       (1'b0),
      .b_ren       (stage_b_men[bank]),
      .b_addr      (stage_b_addr[bank]),
      .b_din       (32'd0),
      .b_bm        (32'd0),
      .b_rdata     (stage_b_rdata[bank]),
      .bist_en     (1'b0),
      .a_bist_men  (1'b0),
      .a_bist_wen  (1'b0),
      .a_bist_ren  (1'b0),
      .a_bist_addr (9'd0),
      .a_bist_din  (32'd0),
      .b_bist_men  (1'b0),
      .b_bist_wen  (1'b0),
      .b_bist_ren  (1'b0),
      .b_bist_addr (9'd0),
      .b_bist_din  (32'd0)
    );
  end

  // CHECK HELPERS
  function automatic int beat_key(input int group, input int set_number, input int seq);
    return (group << 20) | ((set_number & 16'hFFF) << 8) | seq;
  endfunction

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s at %0t", name, $time);
    end
  endtask

  // ALIGNER MODEL
  always @(posedge clk) begin
    if (!rst_n) begin
      al_valid <= 1'b0;
    end else begin
      if (al_valid && al_ready) begin
        void'(beats.pop_front());
        accepted++;
      end
      if (al_valid && !al_ready) begin
        waited++;
      end else if ((beats.size() > 0) && ($urandom_range(0, 99) < valid_percent)) begin
        al_valid <= 1'b1;
        al_data  <= beats[0].data;
        al_group <= beats[0].group;
        al_seq   <= beats[0].seq;
        al_mfs   <= beats[0].mfs;
      end else begin
        al_valid <= 1'b0;
      end
    end
  end

  // READ SCHEDULER MODEL
  // Reads every member of a presented set on port B, one member a cycle in
  // all four banks, checks the words against the beats sent, then releases.
  // While hold_release is set, the release of a set that has been read
  // waits until it falls.
  logic       reading = 1'b0;
  set_t       current;
  int         issue_member;
  logic [2:0] stage_valid;
  int         stage_member [3];
  logic       release_waiting = 1'b0;

  always @(posedge clk) begin
    logic [127:0] beat;
    logic [7:0]   column;
    int           key;
    int           group;
    release_valid <= 1'b0;
    set_ready     <= rst_n && ($urandom_range(0, 99) < ready_percent);
    stage_b_men   <= '0;
    if (!rst_n) begin
      reading         <= 1'b0;
      stage_valid     <= '0;
      release_waiting <= 1'b0;
    end else begin
      if (release_waiting && !hold_release) begin
        release_valid   <= 1'b1;
        release_waiting <= 1'b0;
      end

      if (set_valid && set_ready) begin
        pending.push_back('{group: set_group, slot: set_slot, base: set_base, count: set_count});
      end

      // Compare the member captured at this edge
      if (stage_valid[2]) begin
        group  = int'(current.group);
        column = current.base + 8'(stage_member[2]);
        for (int bank = 0; bank < 4; bank++) begin
          beat[32 * ((bank - int'(column[1:0])) & 3) +: 32] = stage_b_rdata[bank];
        end
        key = beat_key(group, sets_checked[group], stage_member[2]);
        if (!expected_beat.exists(key) || (expected_beat[key] !== beat)) begin
          failed++;
          $display("FAIL staging data group %0d set %0d member %0d at %0t", group, sets_checked[group], stage_member[2], $time);
        end else begin
          passed++;
        end
        if (stage_member[2] == int'(current.count) - 1) begin
          sets_checked[group]++;
          release_valid   <= !hold_release;
          release_waiting <= hold_release;
          release_group <= current.group;
          release_slot  <= current.slot;
          reading       <= 1'b0;
        end
      end
      stage_valid[2]  <= stage_valid[1];
      stage_member[2] <= stage_member[1];
      stage_valid[1]  <= stage_valid[0];
      stage_member[1] <= stage_member[0];
      stage_valid[0]  <= 1'b0;

      // Issue reads
      if (reading && (issue_member < int'(current.count))) begin
        column = current.base + 8'(issue_member);
        for (int bank = 0; bank < 4; bank++) begin
          stage_b_men[bank]  <= 1'b1;
          stage_b_addr[bank] <= {current.slot, column};
        end
        stage_valid[0]  <= 1'b1;
        stage_member[0] <= issue_member;
        issue_member    <= issue_member + 1;
      end else if (!reading && !hold_reads && (pending.size() > 0) && !stage_valid[2]) begin
        current = pending.pop_front();
        group   = int'(current.group);
        key     = beat_key(group, sets_checked[group], 0);
        if (!expected_entry.exists(key) || (expected_entry[key] !== {current.count, current.base})) begin
          failed++;
          $display("FAIL set of group %0d number %0d presented as count %0d base %0d at %0t", group, sets_checked[group], current.count, current.base, $time);
        end
        reading      <= 1'b1;
        issue_member <= 0;
      end
    end
  end

  // SET REGISTER
  // A new set appears at the edge after the staging write of its last beat,
  // and a set that was not taken stays unchanged until it is.
  logic       offered = 1'b0;
  logic       write_before = 1'b0;
  logic [8:0] write_address;
  set_t       offered_set;
  int         sets_offered = 0;
  int         sets_held = 0;
  logic       opened [256][2];              // a set's first beat is shown and the set is not yet offered
  int         sets_opened = 0;

  // OPEN PERIOD
  // The slice counts cycles from reset in steps of 32, modulo 8, and keeps per
  // group the step of its last opened set. A set is fast when its step is at
  // most three after that one. The count that the write saw is one less than
  // the one here, since the notice comes an edge after the write. BIST sets
  // every group's step to 0, and the count runs on.
  int         open_cycles = 0;
  int         open_steps [256];
  int         fast_opens = 0;
  int         last_open_group = -1;
  logic       last_open_fast = 1'b0;
  int         last_open_step = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_cycles = 0;
      for (int group = 0; group < 256; group++) begin
        open_steps[group] = 0;
      end
    end else begin
      if (open_valid) begin
        int step;
        logic fast;
        step = ((open_cycles - 1) / 32) % 8;
        fast = ((step - open_steps[open_group]) & 7) <= 3;
        if (open_fast !== fast) begin
          failed++;
          $display("FAIL set of group %0d opened with open_fast %0b, expected %0b at %0t", open_group, open_fast, fast, $time);
        end else begin
          passed++;
        end
        fast_opens += int'(fast);
        open_steps[open_group] = step;
        last_open_group = int'(open_group);
        last_open_fast  = open_fast;
        last_open_step  = step;
      end
      if (bist_active) begin
        for (int group = 0; group < 256; group++) begin
          open_steps[group] = 0;
        end
      end
      open_cycles++;
    end
  end

  always @(posedge clk) begin
    set_t shown;
    int   offset;
    shown = '{group: set_group, slot: set_slot, base: set_base, count: set_count};
    if (!rst_n || bist_active) begin
      offered      <= 1'b0;
      write_before <= 1'b0;
      for (int group = 0; group < 256; group++) begin
        opened[group] = '{1'b0, 1'b0};
      end
    end else begin
      // A set is opened by the write of its first beat, before it is offered. A set
      // whose arrivals were discarded (an enable, a join, a page switch) opens again.
      if (open_valid) begin
        if (!write_before || (write_address[8] != open_slot)) begin
          failed++;
          $display("FAIL set of group %0d slot %0d opened without a write at %0t", open_group, open_slot, $time);
        end else begin
          passed++;
        end
        opened[open_group][open_slot] = 1'b1;
        sets_opened++;
      end
      if (set_valid && !offered) begin
        if (!opened[set_group][set_slot]) begin
          failed++;
          $display("FAIL set of group %0d slot %0d offered without being opened at %0t", set_group, set_slot, $time);
        end
        opened[set_group][set_slot] = 1'b0;
      end
      if (offered) begin
        if (!set_valid || (shown !== offered_set)) begin
          failed++;
          $display("FAIL set of group %0d changed before it was taken at %0t", offered_set.group, $time);
        end else begin
          passed++;
          sets_held++;
        end
      end else if (set_valid) begin
        offset = (int'(write_address[7:0]) - int'(set_base)) & 8'hFF;
        if (!write_before || (write_address[8] != set_slot) || (offset >= int'(set_count))) begin
          failed++;
          $display("FAIL set of group %0d shown without its last write in the cycle before at %0t", set_group, $time);
        end else begin
          passed++;
        end
        sets_offered++;
      end
      offered       <= set_valid && !set_ready;
      offered_set   <= shown;
      write_before  <= stage_a_wen[0];
      write_address <= stage_a_addr[0];
    end
  end

  // STAGING WRITE MONITOR
  // Counts the port A writes to one staging row, and to the rows of one
  // group's slot.
  int watch_row = -1;
  int watch_row_writes = 0;
  int watch_base = 0;
  int watch_count = 0;
  int watch_slot = 0;
  int watch_slot_writes = 0;

  always @(posedge clk) begin
    if (rst_n && stage_a_men[0] && stage_a_wen[0]) begin
      if (int'(stage_a_addr[0]) == watch_row) begin
        watch_row_writes++;
      end
      if ((int'(stage_a_addr[0][8]) == watch_slot)
          && (((int'(stage_a_addr[0][7:0]) - watch_base) & 8'hFF) < watch_count)) begin
        watch_slot_writes++;
      end
    end
  end

  // TRAFFIC
  // Sets are registered as expected only when every member's beat is sent.
  task automatic add_set(input int group, input bit mfs, inout beat_t list [$]);
    logic [15:0] entry;
    int          order [$];
    int          count;
    int          swap;
    int          pick;
    beat_t       beat;
    entry = table_entry[traffic_page][group];
    count = int'(entry[15:8]);
    for (int member = 0; member < count; member++) begin
      order.push_back(member);
    end
    for (int index = count - 1; index > 0; index--) begin
      pick         = $urandom_range(0, index);
      swap         = order[index];
      order[index] = order[pick];
      order[pick]  = swap;
    end
    for (int index = 0; index < count; index++) begin
      beat.data  = {$urandom(), $urandom(), $urandom(), $urandom()};
      beat.group = 8'(group);
      beat.seq   = 8'(order[index]);
      beat.mfs   = mfs;
      list.push_back(beat);
      expected_beat[beat_key(group, sets_registered[group], order[index])] = beat.data;
    end
    expected_entry[beat_key(group, sets_registered[group], 0)] = entry;
    sets_registered[group]++;
  endtask

  task automatic send_beat(input int group, input int seq, input bit mfs, input bit dropped);
    beat_t beat;
    beat.data  = {$urandom(), $urandom(), $urandom(), $urandom()};
    beat.group = 8'(group);
    beat.seq   = 8'(seq);
    beat.mfs   = mfs;
    beats.push_back(beat);
    if (dropped) begin
      expected_drops++;
    end
  endtask

  // Several groups' sets, with the beats of different groups interleaved at random.
  task automatic send_traffic(input int groups [$], input int sets, input bit first_mfs);
    beat_t list [$];
    int    next [$];
    int    last [$];
    int    left;
    int    pick;
    for (int index = 0; index < groups.size(); index++) begin
      next.push_back(list.size());
      for (int set_number = 0; set_number < sets; set_number++) begin
        add_set(groups[index], first_mfs && (set_number == 0), list);
      end
      last.push_back(list.size());
    end
    left = list.size();
    while (left > 0) begin
      pick = $urandom_range(0, groups.size() - 1);
      if (next[pick] < last[pick]) begin
        beats.push_back(list[next[pick]]);
        next[pick]++;
        left--;
      end
    end
  endtask

  task automatic wait_quiet(input int limit);
    int cycles;
    cycles = 0;
    while (((beats.size() > 0) || al_valid || issue_valid || front_busy || set_valid || reading || (pending.size() > 0)) && (cycles < limit)) begin
      @(posedge clk);
      cycles++;
    end
    repeat (8) @(posedge clk);
  endtask

  // CONFIGURATION ACCESS
  // The sequence drives the inputs at the falling edge, clear of the
  // rising edge at which the design samples them.
  task automatic cfg_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata, input logic [3:0] wstrb, output logic [31:0] rdata);
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_addr  = addr;
    cfg_wdata = wdata;
    cfg_wstrb = wstrb;
    @(negedge clk);
    cfg_valid = 1'b0;
    do begin
      @(negedge clk);
    end while (!cfg_done);
    rdata = cfg_rdata;
  endtask

  task automatic cfg_write_word(input logic [7:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    cfg_access(1'b1, addr, wdata, 4'hF, unused);
  endtask

  task automatic read_word(input logic [7:0] addr, output logic [31:0] rdata);
    cfg_access(1'b0, addr, 32'd0, 4'h0, rdata);
  endtask

  // Writes one entry of the standby page and keeps the bench's copy of it.
  task automatic set_entry(input int group, input int count, input int base);
    logic [31:0] wdata;
    logic [31:0] unused;
    logic [15:0] entry;
    entry = {8'(count), 8'(base)};
    table_entry[!page][group] = entry;
    wdata = {entry, entry};
    cfg_access(1'b1, 8'(group >> 1), wdata, group[0] ? 4'b1100 : 4'b0011, unused);
  endtask

  task automatic set_enables(input int word, input logic [31:0] bits);
    cfg_write_word(8'h80 + 8'(word), bits);
  endtask

  task automatic pulse_mframe();
    @(negedge clk);
    mframe = 1'b1;
    @(negedge clk);
    mframe = 1'b0;
  endtask

  task automatic pulse_half();
    @(negedge clk);
    mframe_half = 1'b1;
    @(negedge clk);
    mframe_half = 1'b0;
  endtask

  task automatic pulse_arm();
    @(negedge clk);
    lcas_arm = 1'b1;
    @(negedge clk);
    lcas_arm = 1'b0;
  endtask

  // RESET BEHAVIOUR
  always @(negedge clk) begin
    if (!rst_n && al_ready) begin
      failed++;
      $display("FAIL al_ready high in reset at %0t", $time);
    end
  end

  // SEQUENCE
  initial begin
    logic [31:0] word;
    int          groups [$];
    int          waited_before;
    int          missing;
    int          sets_before;
    int          page_before;
    int          discards;

    // The reset falls after time 0, so the gated count registers see its edge.
    #1 rst_n = 1'b0;
    for (int group = 0; group < 256; group++) begin
      table_entry[0][group] = '0;
      table_entry[1][group] = '0;
    end

    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    @(negedge clk);
    check(al_ready, "ready after reset");
    check(page == 1'b0, "page 0 after reset");

    // ORDER TABLE AND A SWITCH WITHOUT BEATS
    // Columns in use differ modulo 192; group 30 takes columns 250 to 255.
    set_entry(10, 1, 0);
    set_entry(11, 3, 1);
    set_entry(12, 4, 4);
    set_entry(13, 7, 8);
    set_entry(20, 64, 84);
    set_entry(30, 6, 250);
    set_entry(191, 5, 79);
    set_entry(41, 0, 120);
    set_entry(42, 200, 120);
    set_entry(43, 2, 150);
    set_entry(50, 16, 22);
    set_entry(60, 4, 40);
    set_entry(61, 4, 44);
    set_entry(62, 16, 168);
    set_entry(63, 2, 184);
    read_word(8'd6, word);
    check(word == 32'h0708_0404, "order word read back");
    read_word(8'd95, word);
    check(word[31:16] == 16'h054F, "order entry of group 191");

    pulse_arm();
    @(negedge clk);
    check(lcas_pending, "switch armed");
    pulse_mframe();
    repeat (4) @(posedge clk);
    check(lcas_pending && (page == 1'b0), "no switch at the first multiframe");
    pulse_mframe();
    repeat (260) @(posedge clk);
    check(!lcas_pending && (page == 1'b1), "switch at the second multiframe");
    traffic_page = page;
    read_word(8'h89, word);
    check(word == 32'd0, "nothing discarded");

    // TRAFFIC OF SEVERAL GROUPS
    set_enables(0, 32'h4010_3C00);
    set_enables(1, 32'h0000_0E00);
    set_enables(5, 32'h8000_0000);
    read_word(8'h80, word);
    check(word == 32'h4010_3C00, "enable word read back");
    groups = '{10, 11, 12, 13, 20, 30, 191};
    send_traffic(groups, 4, 1'b1);
    wait_quiet(20000);
    check(accepted == 4 * (1 + 3 + 4 + 7 + 64 + 6 + 5), "every beat accepted");
    read_word(8'h88, word);
    check(word == 32'd0, "no drops in clean traffic");

    // DROPS
    // Group 40 disabled, 41 count 0, 42 count 200, 11 seq 3, 200 out of range.
    send_beat(40, 0, 1'b1, 1'b1);
    send_beat(41, 0, 1'b1, 1'b1);
    send_beat(42, 0, 1'b1, 1'b1);
    send_beat(11, 3, 1'b0, 1'b1);
    send_beat(200, 0, 1'b1, 1'b1);
    wait_quiet(2000);
    read_word(8'h88, word);
    check(word == 32'(expected_drops), "drops of bad entries");

    // A member must sync on mfs after its group is enabled.
    send_beat(43, 0, 1'b0, 1'b1);
    send_beat(43, 1, 1'b0, 1'b1);
    wait_quiet(2000);
    groups = '{43};
    send_traffic(groups, 2, 1'b1);
    wait_quiet(2000);
    read_word(8'h88, word);
    check(word == 32'(expected_drops), "drops before sync");

    // A member three beats ahead of the others loses its third beat.
    begin
      beat_t list_a [$];
      beat_t list_b [$];
      add_set(12, 1'b0, list_a);
      add_set(12, 1'b0, list_b);
      for (int index = 0; index < 4; index++) begin
        if (list_a[index].seq == 8'd0) begin
          beats.push_back(list_a[index]);
        end
      end
      for (int index = 0; index < 4; index++) begin
        if (list_b[index].seq == 8'd0) begin
          beats.push_back(list_b[index]);
        end
      end
      send_beat(12, 0, 1'b0, 1'b1);
      for (int index = 0; index < 4; index++) begin
        if (list_a[index].seq != 8'd0) begin
          beats.push_back(list_a[index]);
        end
      end
      for (int index = 0; index < 4; index++) begin
        if (list_b[index].seq != 8'd0) begin
          beats.push_back(list_b[index]);
        end
      end
    end
    wait_quiet(2000);
    read_word(8'h88, word);
    check(word == 32'(expected_drops), "drop of a beat two sets ahead");

    cfg_write_word(8'h88, 32'd0);
    read_word(8'h88, word);
    check(word == 32'd0, "drop count cleared by a write");
    expected_drops = 0;

    // WAITS
    // Two complete sets fill both slots, so the third set's beats wait.
    hold_reads = 1'b1;
    waited_before     = waited;
    groups     = '{13};
    send_traffic(groups, 3, 1'b0);
    repeat (200) @(posedge clk);
    check(beats.size() > 0, "third set waits while both slots are complete");
    hold_reads = 1'b0;
    wait_quiet(4000);
    check(waited > waited_before, "ready held low during the wait");
    read_word(8'h88, word);
    check(word == 32'd0, "no drops while waiting");

    // EARLY SLOT WRITE
    // Group 50 has 16 members from column 22, so both slots hold a plane
    // set. Set A (slot 0) is read but not released, and set B (slot 1) is
    // complete. A beat of set C goes into slot 0 only while the read
    // progress shows its member's band 3 word as read: word 3 of member m
    // lies in bank (22 + m + 3) mod 4. That bank first shows nothing read
    // and the other three everything, then all four show everything.
    begin
      beat_t list [$];
      int    member;
      int    last_bank;
      int    writes_before;
      set_enables(1, 32'h0004_0E00);
      hold_reads = 1'b1;
      groups     = '{50};
      send_traffic(groups, 2, 1'b1);
      repeat (150) @(posedge clk);
      check((beats.size() == 0) && (pending.size() == 2), "two complete sets of group 50 held");
      @(negedge clk);
      hold_release = 1'b1;
      hold_reads   = 1'b0;
      while (!reading) begin
        @(negedge clk);
      end
      hold_reads = 1'b1;
      while (reading) begin
        @(negedge clk);
      end
      repeat (4) @(negedge clk);
      check(release_waiting && (pending.size() == 1), "set A read and its release held");

      watch_base  = 22;
      watch_count = 16;
      watch_slot  = 0;
      watch_slot_writes = 0;
      add_set(50, 1'b0, list);
      read_valid = 1'b1;
      read_group = 8'd50;
      read_slot  = 1'b0;
      for (int index = 0; index < 4; index++) begin
        member    = int'(list[index].seq);
        last_bank = (22 + member + 3) % 4;
        watch_row = 22 + member;
        watch_row_writes = 0;
        for (int bank = 0; bank < 4; bank++) begin
          read_done[bank] = (bank == last_bank) ? 8'd0 : 8'd16;
        end
        beats.push_back(list[index]);
        repeat (40) @(negedge clk);
        check(watch_row_writes == 0, $sformatf("member %0d waits while its band 3 bank %0d shows no read", member, last_bank));
        read_done = {4{8'd16}};
        repeat (20) @(negedge clk);
        check(watch_row_writes == 1, $sformatf("member %0d written once its last word is read", member));
      end

      // Every beat but the completing one fills behind the read.
      for (int index = 4; index < 16; index++) begin
        beats.push_back(list[index]);
      end
      repeat (80) @(negedge clk);
      check(watch_slot_writes == 15, "beats of set C written before the release of set A");
      check(!set_valid && (pending.size() == 1), "completing beat of set C waits for the release");
      read_valid   = 1'b0;
      read_done    = '0;
      hold_release = 1'b0;
      repeat (40) @(negedge clk);
      check(watch_slot_writes == 16, "completing beat written after the release");
      watch_row   = -1;
      watch_count = 0;
      hold_reads  = 1'b0;
      wait_quiet(4000);
      read_word(8'h88, word);
      check(word == 32'd0, "no drops in the early slot write");
    end

    // SET REGISTER HELD
    // With read_sched never ready, the first set waits in the register and
    // the completing beats behind it wait at the check stage.
    begin
      int held_before;
      held_before   = sets_held;
      ready_percent = 0;
      groups        = '{10, 11, 12};
      send_traffic(groups, 2, 1'b0);
      repeat (300) @(posedge clk);
      check(set_valid && !set_ready, "set held while read_sched is not ready");
      check(beats.size() > 0 || front_busy, "completing beats wait behind the held set");
      ready_percent = 90;
      wait_quiet(4000);
      check(sets_held > held_before + 250, "held set stayed unchanged");
      read_word(8'h88, word);
      check(word == 32'd0, "no drops behind the held set");
    end

    // ENABLES
    // A partial set is forgotten when its group is enabled again. It sits in
    // slot 1, so the members' next slot 1 beats test the restart.
    begin
      beat_t list [$];
      add_set(20, 1'b0, list);
      add_set(20, 1'b0, list);
      sets_registered[20]--;
      for (int index = 0; index < 64 + 30; index++) begin
        beats.push_back(list[index]);
      end
    end
    wait_quiet(2000);
    set_enables(0, 32'h4000_3C00);
    set_enables(0, 32'h4010_3C00);
    send_beat(20, 5, 1'b0, 1'b1);
    wait_quiet(2000);
    groups = '{20, 10};
    send_traffic(groups, 2, 1'b1);
    wait_quiet(8000);
    read_word(8'h88, word);
    check(word == 32'(expected_drops), "beats before the resync dropped");

    // A complete set read after its group is enabled again is still delivered.
    hold_reads = 1'b1;
    groups     = '{11};
    send_traffic(groups, 1, 1'b0);
    repeat (60) @(posedge clk);
    set_enables(0, 32'h4010_3400);
    set_enables(0, 32'h4010_3C00);
    send_traffic(groups, 1, 1'b1);
    repeat (40) @(posedge clk);
    hold_reads = 1'b0;
    wait_quiet(4000);

    // LATE ENABLE
    // Group 60 is enabled after members 0 and 1 have sent their mfs beats
    // and before members 2 and 3 send theirs. That multiframe is dropped,
    // and the next one is delivered whole.
    send_beat(60, 0, 1'b1, 1'b1);
    send_beat(60, 1, 1'b1, 1'b1);
    wait_quiet(2000);
    set_enables(1, 32'h1004_0E00);
    send_beat(60, 2, 1'b1, 1'b1);
    send_beat(60, 3, 1'b1, 1'b1);
    for (int seq = 0; seq < 4; seq++) begin
      send_beat(60, seq, 1'b0, 1'b1);
    end
    wait_quiet(2000);
    pulse_half();
    groups = '{60};
    send_traffic(groups, 2, 1'b1);
    wait_quiet(4000);
    read_word(8'h88, word);
    check(word == 32'(expected_drops), "late enable drops the partial multiframe");
    check(sets_checked[60] == 2, "late enable delivers the next multiframe whole");

    // With one beat per member a multiframe, only the half point closes the
    // multiframe in which group 61 is enabled.
    send_beat(61, 0, 1'b1, 1'b1);
    send_beat(61, 1, 1'b1, 1'b1);
    wait_quiet(2000);
    set_enables(1, 32'h3004_0E00);
    send_beat(61, 2, 1'b1, 1'b1);
    send_beat(61, 3, 1'b1, 1'b1);
    wait_quiet(2000);
    pulse_half();
    groups = '{61};
    for (int frame = 0; frame < 2; frame++) begin
      send_traffic(groups, 1, 1'b1);
      wait_quiet(2000);
      pulse_half();
    end
    read_word(8'h88, word);
    check(word == 32'(expected_drops), "late enable of single beats drops the partial multiframe");
    check(sets_checked[61] == 2, "late enable of single beats delivers the next multiframes");

    // ENABLES WITHOUT A WRITE
    // Groups 62 and 63 carry traffic and are disabled. Group 62 is enabled
    // and disabled again with only unsynchronized beats between, and group
    // 63 with none. Each must be admitted again after its last enable.
    groups = '{62, 63};
    set_enables(1, 32'hF004_0E00);
    send_traffic(groups, 2, 1'b1);
    wait_quiet(4000);
    set_enables(1, 32'h3004_0E00);
    for (int seq = 0; seq < 16; seq++) begin
      send_beat(62, seq, 1'b1, 1'b1);
    end
    for (int seq = 0; seq < 16; seq++) begin
      send_beat(62, seq, 1'b0, 1'b1);
    end
    wait_quiet(2000);
    pulse_half();
    set_enables(1, 32'hF004_0E00);
    send_beat(62, 3, 1'b0, 1'b1);
    send_beat(62, 9, 1'b0, 1'b1);
    wait_quiet(2000);
    set_enables(1, 32'h3004_0E00);
    pulse_half();
    set_enables(1, 32'hF004_0E00);
    send_traffic(groups, 2, 1'b1);
    wait_quiet(4000);
    read_word(8'h88, word);
    check(word == 32'(expected_drops), "no drops after an enable that saw no write");
    check((sets_checked[62] == 4) && (sets_checked[63] == 4), "groups admitted after an enable that saw no write");

    // Two more enables without a write, so the outcome does not rest on
    // how many there were.
    set_enables(1, 32'h3004_0E00);
    for (int round = 0; round < 2; round++) begin
      set_enables(1, 32'h3004_0E00 | 32'h8000_0000);
      set_enables(1, 32'h3004_0E00);
    end
    set_enables(1, 32'hB004_0E00);
    groups = '{63};
    send_traffic(groups, 2, 1'b1);
    wait_quiet(4000);
    read_word(8'h88, word);
    check(word == 32'(expected_drops), "no drops after three enables without a write");
    check(sets_checked[63] == 6, "group admitted after three enables without a write");

    // HALF POINT INSIDE THE MFS SET
    // Group 60 is enabled between the mfs beats of members 1 and 2, and the
    // half point falls before member 2's, as with a multiframe of one frame.
    // Members 2 and 3 join, the join is let go at the group's next beat, and
    // the next multiframe is delivered whole.
    sets_before = sets_checked[60];
    groups = '{60};
    send_traffic(groups, 2, 1'b1);
    wait_quiet(4000);
    set_enables(1, 32'hA004_0E00);
    send_beat(60, 0, 1'b1, 1'b1);
    send_beat(60, 1, 1'b1, 1'b1);
    wait_quiet(2000);
    set_enables(1, 32'hB004_0E00);
    pulse_half();
    send_beat(60, 2, 1'b1, 1'b0);
    send_beat(60, 3, 1'b1, 1'b0);
    for (int seq = 0; seq < 4; seq++) begin
      send_beat(60, seq, 1'b0, 1'b1);
    end
    wait_quiet(2000);
    pulse_half();
    send_traffic(groups, 2, 1'b1);
    wait_quiet(4000);
    read_word(8'h88, word);
    check(word == 32'(expected_drops), "a join cut by the half point drops the rest of its multiframe");
    check(sets_checked[60] == sets_before + 4, "a join cut by the half point delivers the next multiframe");

    // With one beat per member a multiframe and no half point since the
    // enable, group 61's window stays open, and the group joins only after
    // the next half point.
    sets_before = sets_checked[61];
    set_enables(1, 32'h9004_0E00);
    send_beat(61, 0, 1'b1, 1'b1);
    send_beat(61, 1, 1'b1, 1'b1);
    wait_quiet(2000);
    set_enables(1, 32'hB004_0E00);
    send_beat(61, 2, 1'b1, 1'b1);
    send_beat(61, 3, 1'b1, 1'b1);
    wait_quiet(2000);
    for (int seq = 0; seq < 4; seq++) begin
      send_beat(61, seq, 1'b1, 1'b1);
    end
    wait_quiet(2000);
    pulse_half();
    groups = '{61};
    send_traffic(groups, 1, 1'b1);
    wait_quiet(2000);
    read_word(8'h88, word);
    check(word == 32'(expected_drops), "single beats before a half point are dropped");
    check(sets_checked[61] == sets_before + 1, "single beats join after the half point");

    // PAGE SWITCH
    // The new page drops a member of group 12 and moves group 13.
    set_entry(12, 3, 4);
    set_entry(13, 7, 160);
    for (int group = 0; group < 256; group++) begin
      if ((group != 12) && (group != 13)) begin
        table_entry[!page][group] = table_entry[page][group];
      end
    end
    for (int group = 0; group < 128; group++) begin
      cfg_write_word(8'(group), {table_entry[!page][2 * group + 1], table_entry[!page][2 * group]});
    end
    hold_reads = 1'b1;
    groups     = '{10, 12};
    send_traffic(groups, 1, 1'b0);
    begin
      beat_t list [$];
      add_set(13, 1'b0, list);
      sets_registered[13]--;
      for (int index = 0; index < 3; index++) begin
        beats.push_back(list[index]);
      end
      list.delete();
      add_set(191, 1'b0, list);
      sets_registered[191]--;
      for (int index = 0; index < 2; index++) begin
        beats.push_back(list[index]);
      end
    end
    repeat (100) @(posedge clk);
    page_before = page;
    pulse_arm();
    pulse_mframe();
    // The new multiframe's sets are built from the new page's entries.
    traffic_page = !page;
    groups       = '{12, 13, 191, 10};
    send_traffic(groups, 2, 1'b1);
    repeat (300) @(posedge clk);
    check(lcas_pending && (page == page_before), "switch waits for the complete sets");
    hold_reads = 1'b0;
    wait_quiet(8000);
    check(!lcas_pending && (page != page_before), "page flipped");
    read_word(8'h89, word);
    discards = 2;
    check(word == 32'(discards), "incomplete sets discarded and counted");
    read_word(8'h88, word);
    check(word == 32'(expected_drops), "no drops at the switch");
    cfg_write_word(8'h89, 32'd0);
    read_word(8'h89, word);
    check(word == 32'd0, "discard count cleared by a write");

    // BIST CLEARS THE GROUP STATE
    @(negedge clk);
    bist_active = 1'b1;
    repeat (2) @(negedge clk);
    check(!al_ready, "ready low during BIST");
    repeat (10) @(negedge clk);
    bist_active = 1'b0;
    read_word(8'h80, word);
    check(word == 32'd0, "groups disabled after BIST");
    send_beat(12, 0, 1'b1, 1'b1);
    wait_quiet(2000);
    read_word(8'h88, word);
    check(word == 32'(expected_drops), "beat after BIST dropped");

    // OPEN STEPS CLEAR IN BIST
    // Group 12 opens two sets early in step 4, BIST runs, and the group opens
    // again within the same three steps. Its step from before BIST would make
    // that set fast; cleared to 0 it is slow, since the step is then 4 or more.
    // The half point first closes the mfs window of the beat dropped above.
    pulse_half();
    set_enables(0, 32'h0000_1000);
    groups = '{12};
    send_traffic(groups, 1, 1'b1);
    wait_quiet(2000);
    while (((open_cycles / 32) % 8) != 4 || (open_cycles % 32) > 2) begin
      @(posedge clk);
    end
    send_traffic(groups, 2, 1'b0);
    wait_quiet(2000);
    check(last_open_group == 12 && last_open_step == 4 && last_open_fast, "a set opened again in the same step is fast");
    @(negedge clk);
    bist_active = 1'b1;
    repeat (12) @(negedge clk);
    bist_active = 1'b0;
    set_enables(0, 32'h0000_1000);
    send_traffic(groups, 1, 1'b1);
    wait_quiet(2000);
    check(last_open_group == 12 && last_open_step >= 4 && last_open_step <= 6, "reopened within the same three steps");
    check(last_open_group == 12 && !last_open_fast, "the first set after BIST is slow");

    // ALL SETS SEEN
    missing = 0;
    for (int group = 0; group < 256; group++) begin
      if (sets_checked[group] != sets_registered[group]) begin
        missing++;
        $display("FAIL group %0d: %0d sets sent, %0d read", group, sets_registered[group], sets_checked[group]);
      end
    end
    check(missing == 0, "every complete set presented once");

    check(sets_offered > 0, "sets offered through the set register");
    $display("tb_stage_write: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "tb_stage_write failed");
    end
    $finish;
  end

  initial begin
    for (int group = 0; group < 256; group++) begin
      sets_registered[group] = 0;
      sets_checked[group]    = 0;
    end
  end

endmodule
