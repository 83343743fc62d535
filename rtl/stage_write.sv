// Beat checks, staging writes, arrival counts and the page switch of one slice.
module stage_write
  import vcat_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             bist_active,
  input  logic             scan_en,

  // BEAT WITH ITS ENTRY
  input  logic             beat_valid,
  input  logic [127:0]     beat_data,
  input  logic [7:0]       beat_group,
  input  logic [7:0]       beat_seq,
  input  logic             beat_mfs,
  input  logic [15:0]      beat_entry,
  output logic             beat_done,
  input  logic             front_busy,

  // LOOKUP ISSUE
  input  logic             issue_valid,
  input  logic             issue_mfs,
  output logic             issue_hold,
  output logic             page,

  // STAGING WRITES
  output logic [3:0]       stage_a_men,
  output logic [3:0]       stage_a_wen,
  output logic [3:0][8:0]  stage_a_addr,
  output logic [3:0][31:0] stage_a_din,

  // COLUMN SETS
  output logic             set_valid,
  input  logic             set_ready,
  output logic [7:0]       set_group,
  output logic             set_slot,
  output logic [7:0]       set_base,
  output logic [7:0]       set_count,
  output logic             open_valid,           // a set took its first beat
  output logic [7:0]       open_group,
  output logic             open_slot,
  output logic             open_fast,            // the group's sets open at most about 128 cycles apart
  input  logic             release_valid,
  input  logic [7:0]       release_group,
  input  logic             release_slot,
  input  logic             read_valid,
  input  logic [7:0]       read_group,
  input  logic             read_slot,
  input  logic [3:0][7:0]  read_done,

  // REGISTERS
  input  logic             reg_write,
  input  logic [3:0]       reg_addr,
  input  logic [31:0]      reg_wdata,
  input  logic [3:0]       reg_wstrb,
  output logic [31:0]      reg_rdata,

  // PAGE SWITCH
  input  logic             lcas_arm,
  input  logic             mframe,
  input  logic             mframe_half,          // half-multiframe point
  output logic             lcas_pending
);

  localparam int ENABLE_WORDS = MEMBERS / 32;
  localparam int SCAN_LAST    = MEMBERS - 1;

  // GROUP STATE
  // A row per group and slot holds the arrival count and the generation,
  // which flips at each completion, behind one clock gate.
  logic [MEMBERS-1:0]      group_enable;
  logic [1:0][8:0]         rows [MEMBERS];
  logic [1:0][MEMBERS-1:0] complete;

  // MEMBER STATE
  // Members are kept by column modulo 192, as the corner turn keeps them.
  logic                    synced [MEMBERS];
  logic                    next_slot [MEMBERS];
  logic [1:0]              held_generation [MEMBERS];   // generation of the last beat in each slot

  // BEAT DECISION
  logic [7:0]              group;
  logic                    group_in_range;
  logic [7:0]              member_count;
  logic [7:0]              count_less;           // member count less one
  logic [7:0]              base;
  logic [$clog2(COLUMNS)-1:0] column;
  logic [7:0]              member;
  logic                    enabled;
  logic                    group_late;
  logic                    group_fresh;
  logic                    join_first;           // the mfs beat that starts the group's join
  logic                    join_broken;          // the join's mfs set lost a member
  logic                    entry_bad;
  logic                    member_synced;
  logic                    slot;
  logic [1:0][8:0]         group_rows;
  logic [1:0][8:0]         beat_rows;            // group rows as the beat sees them
  logic [1:0]              beat_generation;
  logic [1:0]              member_generation;
  logic [1:0]              group_complete;
  logic [1:0][7:0]         next_arrivals;
  logic [1:0]              slot_last;
  logic [1:0][8:0]         slot_row;
  logic [1:0]              slot_held;
  logic [1:0]              slot_read;            // the member's row of the complete set has been read
  logic [1:0]              slot_stall;
  logic                    held;
  logic                    last;
  logic                    drop;
  logic                    stall;
  logic                    write;
  logic                    completing;
  logic                    set_free;             // the set register can load at this edge
  logic [1:0]              word_select [BANKS];

  // REGISTER ACCESS
  logic                    enable_write;
  logic [31:0]             strobe_mask;
  logic [MEMBERS-1:0]      enable_next;
  logic [MEMBERS-1:0]      enable_rise;
  logic [MEMBERS-1:0]      beat_of;              // a beat of the group leaves the check stage
  logic [MEMBERS-1:0]      mfs_window;           // the group's mfs set may still be arriving
  logic [MEMBERS-1:0]      waiting;              // enabled, no mfs beat admitted yet
  logic [MEMBERS-1:0]      admitting;            // mfs beats admitted whatever the member state
  logic [31:0]             enable_word;
  logic                    drop_clear;
  logic                    discard_clear;
  logic [31:0]             drop_count;
  logic [31:0]             drop_base;
  logic [31:0]             discard_count;
  logic [31:0]             discard_base;
  logic [32:0]             discard_sum;

  // PAGE SWITCH
  logic                    armed;
  logic                    mframe_seen;
  logic                    switching;
  logic                    take_switch;
  logic                    trigger;
  logic                    scan_active;
  logic                    front_idle;           // the front was empty in the last cycle
  logic                    scan_done;
  logic [7:0]              scan_index;
  logic [8:0]              discard_sets;
  logic                    none_complete;
  logic                    flip;
  logic                    clear_all;
  logic                    restart_all;
  logic [7:0]              row_index;
  logic [1:0][8:0]         row_value;
  logic                    sync_value;
  logic                    slot_value;
  logic [1:0]              held_value;

  // GROUP LOOKUPS
  // Everything indexed by group comes from the check stage's register, so
  // it is ready long before the column is known. A group past the last one
  // reads no defined entry, but its beat is dropped whatever is read.
  assign group_in_range   = beat_group < 8'(MEMBERS);
  assign group            = beat_group;
  assign row_index        = scan_active ? scan_index : group;
  assign group_rows       = rows[row_index];
  assign enabled          = group_in_range && group_enable[group];
  assign group_late       = waiting[group] && mfs_window[group];
  assign group_fresh      = waiting[group] || (admitting[group] && beat_mfs);
  assign join_first       = waiting[group] && !mfs_window[group] && beat_mfs;
  assign join_broken      = admitting[group] && !beat_mfs && (group_rows[0][7:0] != 8'd0);
  assign beat_rows        = join_first ? '0 : group_rows;
  assign beat_generation  = {beat_rows[1][8], beat_rows[0][8]};
  assign group_complete   = {complete[1][group], complete[0][group]};

  // MEMBER LOOKUPS
  assign member_count      = beat_entry[15:8];
  assign count_less        = member_count - 8'd1;
  assign base              = beat_entry[7:0];
  assign column            = base + beat_seq;
  assign member            = {column[7] && !column[6], column[6] && !column[7], column[5:0]};
  assign entry_bad         = (member_count == 8'd0) || (member_count > 8'(MEMBERS)) || (beat_seq >= member_count);
  assign member_synced     = synced[member] && !group_fresh;
  assign member_generation = held_generation[member];
  assign slot              = beat_mfs ? 1'b0 : next_slot[member];

  // BEAT DECISION
  // Both slots are judged side by side and the slot picks the result last.
  // A member that was not synchronized starts over, so the generations left
  // from its earlier beats do not count.
  // A beat may go into a slot whose set is still being read once the
  // member's last word has been read, so the next set of a large group
  // fills behind the reads. The beat that would complete that next set
  // still waits for the release.
  logic [7:0] member_read;

  assign member_read = read_done[column[1:0] + 2'd3];

  always_comb begin
    for (int index = 0; index < 2; index++) begin
      next_arrivals[index] = beat_rows[index][7:0] + 8'd1;
      slot_last[index]     = beat_rows[index][7:0] >= count_less;
      slot_row[index]      = slot_last[index] ? {!beat_generation[index], 8'd0} : {beat_generation[index], next_arrivals[index]};
      slot_held[index]     = member_synced && (member_generation[index] == beat_generation[index]);
      slot_read[index]     = read_valid && (read_group == group) && (read_slot == 1'(index)) && (beat_seq < member_read);
      slot_stall[index]    = (group_complete[index] && (slot_last[index] || !slot_read[index])) || (slot_last[index] && !set_free);
    end
  end

  assign held      = slot_held[slot];
  assign last      = slot_last[slot];
  assign drop      = beat_valid && !enable_write && (!enabled || group_late || join_broken || entry_bad || !(member_synced || beat_mfs) || held);
  assign stall     = slot_stall[slot] || enable_write;
  assign write      = beat_valid && !drop && !stall;
  assign completing = write && last;
  assign beat_done  = drop || write;

  // STAGING WRITES
  // Word k of column c goes to bank (k + c) mod 4, so bank b takes word (b - c) mod 4.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      word_select[bank]  = 2'(bank) - column[1:0];
      stage_a_men[bank]  = write && !bist_active;
      stage_a_wen[bank]  = write && !bist_active;
      stage_a_addr[bank] = {slot, column};
      stage_a_din[bank]  = beat_data[32 * word_select[bank] +: 32];
    end
  end

  // COMPLETE SETS
  // The set register loads the check stage's fields whenever it is free, so
  // the late completion decides only set_valid. A completing beat waits while
  // the register holds a set that read_sched has not taken.
  assign set_free = !set_valid || set_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_valid <= 1'b0;
    end else if (bist_active) begin
      set_valid <= 1'b0;
    end else begin
      set_valid <= completing || !set_free;
    end
  end

  // OPENED SETS
  // Each group keeps the 32-cycle step in which it last opened a set, behind
  // a clock gate of its own, so the read side can tell an STS-3c group (a set
  // every 64 cycles at full rate) from an STS-1 group (every 192). Steps count
  // modulo 8, so a group whose sets open more than 224 cycles apart can pass
  // for a fast one, which happens only below full rate.
  logic       opening;
  logic [7:0] open_clock;
  logic [2:0] open_step [MEMBERS];
  logic [2:0] open_period;
  logic [2:0] step_value;

  // In BIST every step gate opens and the steps clear, as the rows and member
  // bits do, so that no mode leaves a gate's enable constant at 0.
  assign opening     = write && beat_rows[slot][7:0] == 8'd0 && !bist_active;
  assign open_period = open_clock[7:5] - open_step[group];
  assign step_value  = bist_active ? 3'd0 : open_clock[7:5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_valid <= 1'b0;
      open_clock <= '0;
      open_fast  <= 1'b0;
    end else begin
      open_valid <= opening;
      open_clock <= open_clock + 8'd1;
      open_fast  <= open_period <= 3'd3;
    end
  end

  for (genvar index = 0; index < MEMBERS; index++) begin : g_open_step
    logic       step_enable;
    logic       step_clock;
    logic [2:0] step;

    assign step_enable = (opening && (group == 8'(index))) || bist_active;

    cell_clkgate u_step_clkgate (
      .clk     (clk),
      .enable  (step_enable),
      .scan_en (scan_en),
      .gclk    (step_clock)
    );

    always_ff @(posedge step_clock or negedge rst_n) begin
      if (!rst_n) begin
        step <= '0;
      end else begin
        step <= step_value;
      end
    end

    assign open_step[index] = step;
  end

  always_ff @(posedge clk) begin
    open_group <= group;
    open_slot  <= slot;
  end

  always_ff @(posedge clk) begin
    if (set_free) begin
      set_group <= group;
      set_slot  <= slot;
      set_base  <= base;
      set_count <= member_count;
    end
  end

  // GROUP ENABLES
  // A write here holds the beat in the check stage for one cycle, so the
  // rows of the groups it enables can be cleared over the shared value.
  assign strobe_mask  = {{8{reg_wstrb[3]}}, {8{reg_wstrb[2]}}, {8{reg_wstrb[1]}}, {8{reg_wstrb[0]}}};
  assign enable_write = reg_write && !reg_addr[3] && (reg_addr[2:0] < 3'(ENABLE_WORDS));

  always_comb begin
    enable_next = group_enable;
    for (int word = 0; word < ENABLE_WORDS; word++) begin
      if (enable_write && (reg_addr[2:0] == 3'(word))) begin
        enable_next[32 * word +: 32] = (group_enable[32 * word +: 32] & ~strobe_mask) | (reg_wdata & strobe_mask);
      end
    end
  end

  assign enable_rise = enable_next & ~group_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_enable <= '0;
    end else if (bist_active) begin
      group_enable <= '0;
    end else begin
      group_enable <= enable_next;
    end
  end

  // GROUP JOIN
  // A group joins at the first multiframe that starts after its enable. An
  // enable that comes while the group's mfs set may still be arriving, from
  // one of its mfs beats to its next beat without mfs or the half point,
  // makes the group late, and every beat is dropped until that window
  // closes. The first mfs beat of the join sees both rows of the group as
  // empty, and the join's mfs beats overwrite what their members kept from
  // earlier traffic, up to the group's first beat without mfs. A beat held
  // by a register write counts as coming after the enable.
  // A half point that falls between the group's mfs beats (a multiframe of
  // one frame, or a change in its length) can close the window early and
  // let part of a set join. That set is still incomplete at the group's
  // first beat without mfs, which the contract lets come only after every
  // mfs beat. The beat is dropped and the group waits for the next
  // multiframe, instead of holding that set for good.
  always_comb begin
    for (int index = 0; index < MEMBERS; index++) begin
      beat_of[index] = beat_done && (group == 8'(index));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mfs_window <= '0;
      waiting    <= '0;
      admitting  <= '0;
    end else if (bist_active) begin
      mfs_window <= '0;
      waiting    <= '0;
      admitting  <= '0;
    end else begin
      for (int index = 0; index < MEMBERS; index++) begin
        if (beat_of[index]) begin
          mfs_window[index] <= beat_mfs;
        end else if (mframe_half) begin
          mfs_window[index] <= 1'b0;
        end

        if (enable_rise[index]) begin
          waiting[index]   <= 1'b1;
          admitting[index] <= 1'b0;
        end else if (waiting[index] && !mfs_window[index] && beat_of[index] && beat_mfs) begin
          waiting[index]   <= 1'b0;
          admitting[index] <= 1'b1;
        end else if (admitting[index] && beat_of[index] && !beat_mfs) begin
          waiting[index]   <= join_broken;
          admitting[index] <= 1'b0;
        end
      end
    end
  end

  // GROUP ROWS
  // Every row has its own clock gate and the rows of a slot load one shared
  // value, so a row bit needs no multiplexer of its own. The late slot
  // decides only which row is clocked, not the value.
  assign clear_all = bist_active || flip;
  always_comb begin
    for (int index = 0; index < 2; index++) begin
      row_value[index] = (clear_all || enable_write || (join_first && (slot != 1'(index)))) ? '0 : slot_row[index];
    end
  end

  for (genvar index = 0; index < MEMBERS; index++) begin : g_group
    for (genvar slot_index = 0; slot_index < 2; slot_index++) begin : g_slot
      logic       row_enable;
      logic       row_clock;
      logic [8:0] row;

      assign row_enable = clear_all || enable_rise[index]
                          || (write && (group == 8'(index)) && ((slot == 1'(slot_index)) || join_first));

      cell_clkgate u_clkgate (
        .clk     (clk),
        .enable  (row_enable),
        .scan_en (scan_en),
        .gclk    (row_clock)
      );

      always_ff @(posedge row_clock or negedge rst_n) begin
        if (!rst_n) begin
          row <= '0;
        end else begin
          row <= row_value[slot_index];
        end
      end

      assign rows[index][slot_index] = row;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      complete <= '0;
    end else if (clear_all) begin
      complete <= '0;
    end else begin
      if (release_valid && (release_group < 8'(MEMBERS))) begin
        complete[release_slot][release_group] <= 1'b0;
      end
      if (completing) begin
        complete[slot][group] <= 1'b1;
      end
    end
  end

  // MEMBER STATE
  // Two clock gates per member, since a page switch resets the slot state
  // and keeps the sync state. After a switch every member's generations
  // are set against the cleared ones of the groups, so no member holds a
  // beat in any set.
  assign restart_all   = flip || bist_active;
  assign sync_value    = !bist_active;
  assign slot_value    = !restart_all && !slot;

  always_comb begin
    for (int index = 0; index < 2; index++) begin
      if (restart_all) begin
        held_value[index] = 1'b1;
      end else if (slot == 1'(index)) begin
        held_value[index] = beat_generation[index];
      end else if (member_synced) begin
        held_value[index] = member_generation[index];
      end else begin
        held_value[index] = !beat_generation[index];
      end
    end
  end

  for (genvar index = 0; index < MEMBERS; index++) begin : g_member
    logic       member_write;
    logic       sync_clock;
    logic       slot_clock;
    logic       synced_q;
    logic       next_slot_q;
    logic [1:0] held_q;

    assign member_write = write && (member == 8'(index));

    cell_clkgate u_sync_clkgate (
      .clk     (clk),
      .enable  (member_write || bist_active),
      .scan_en (scan_en),
      .gclk    (sync_clock)
    );

    cell_clkgate u_slot_clkgate (
      .clk     (clk),
      .enable  (member_write || restart_all),
      .scan_en (scan_en),
      .gclk    (slot_clock)
    );

    always_ff @(posedge sync_clock or negedge rst_n) begin
      if (!rst_n) begin
        synced_q <= 1'b0;
      end else begin
        synced_q <= sync_value;
      end
    end

    always_ff @(posedge slot_clock or negedge rst_n) begin
      if (!rst_n) begin
        next_slot_q <= 1'b0;
        held_q      <= 2'b11;
      end else begin
        next_slot_q <= slot_value;
        held_q      <= held_value;
      end
    end

    assign synced[index]          = synced_q;
    assign next_slot[index]       = next_slot_q;
    assign held_generation[index] = held_q;
  end

  // DROP AND DISCARD COUNTS
  assign drop_clear    = reg_write && (reg_addr == 4'h8);
  assign discard_clear = reg_write && (reg_addr == 4'h9);
  assign drop_base     = drop_clear ? 32'd0 : drop_count;
  assign discard_base  = discard_clear ? 32'd0 : discard_count;
  assign discard_sum   = {1'b0, discard_base} + (flip ? 33'(discard_sets) : 33'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count    <= '0;
      discard_count <= '0;
    end else begin
      drop_count    <= (drop && !(&drop_base)) ? drop_base + 32'd1 : drop_base;
      discard_count <= discard_sum[32] ? '1 : discard_sum[31:0];
    end
  end

  always_comb begin
    case (reg_addr[2:0])
      3'd0:    enable_word = group_enable[31:0];
      3'd1:    enable_word = group_enable[63:32];
      3'd2:    enable_word = group_enable[95:64];
      3'd3:    enable_word = group_enable[127:96];
      3'd4:    enable_word = group_enable[159:128];
      3'd5:    enable_word = group_enable[191:160];
      default: enable_word = 32'd0;
    endcase
  end

  always_comb begin
    case (reg_addr)
      4'h8:    reg_rdata = drop_count;
      4'h9:    reg_rdata = discard_count;
      default: reg_rdata = reg_addr[3] ? 32'd0 : enable_word;
    endcase
  end

  // PAGE SWITCH
  // An armed switch is taken by the first mfs beat at the lookup, or by the
  // second multiframe pulse when no beat comes. The beat waits there while
  // the sets ahead of it are read and the open sets are counted one group
  // a cycle, then the page flips and the beat is looked up on the new page.
  // No beat enters the front while switching, so the registered front_idle
  // stays true once it is, and the scan may use the count read port.
  assign take_switch  = armed && ((issue_valid && issue_mfs) || (mframe && mframe_seen));
  assign trigger      = take_switch && !switching;
  assign issue_hold   = switching || take_switch;
  assign scan_active  = switching && front_idle && !scan_done;
  assign flip         = switching && scan_done && !front_busy && none_complete && !enable_write;
  assign lcas_pending = armed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed         <= 1'b0;
      mframe_seen   <= 1'b0;
      switching     <= 1'b0;
      scan_done     <= 1'b0;
      scan_index    <= '0;
      discard_sets  <= '0;
      none_complete <= 1'b1;
      front_idle    <= 1'b1;
      page          <= 1'b0;
    end else if (bist_active) begin
      armed         <= 1'b0;
      mframe_seen   <= 1'b0;
      switching     <= 1'b0;
      scan_done     <= 1'b0;
      scan_index    <= '0;
      discard_sets  <= '0;
      none_complete <= 1'b1;
    end else begin
      none_complete <= !(|complete);
      front_idle    <= !front_busy;
      if (lcas_arm && !armed) begin
        armed       <= 1'b1;
        mframe_seen <= 1'b0;
      end else if (armed && mframe) begin
        mframe_seen <= 1'b1;
      end
      if (trigger) begin
        switching    <= 1'b1;
        scan_done    <= 1'b0;
        scan_index   <= '0;
        discard_sets <= '0;
      end else if (flip) begin
        armed     <= 1'b0;
        switching <= 1'b0;
        scan_done <= 1'b0;
        page      <= !page;
      end else if (switching && (|enable_rise)) begin
        scan_done    <= 1'b0;
        scan_index   <= '0;
        discard_sets <= '0;
      end else if (scan_active) begin
        discard_sets <= discard_sets + 9'(|group_rows[0][7:0]) + 9'(|group_rows[1][7:0]);
        scan_index   <= scan_index + 8'd1;
        scan_done    <= scan_index == 8'(SCAN_LAST);
      end
    end
  end

endmodule
