const
  SLICES: 2;
  COLUMNS: 2;
  GROUPS: 2;
  BEATS: 2;                          -- beats of each member in one multiframe
  SET_IDS: 8;                        -- sets of one group ahead of its next read
  QUEUE: 4;                          -- complete sets a slice can hold, groups by slots
  BUSY_QUARTERS: 10;                 -- longest switch, in quarter multiframes
  IDLE_FLIP_PULSES: 2;

  -- Counterexample switches, all false in the model as checked
  LATE_MFS: false;                   -- half point passes an mfs beat still in ingress
  WRITE_WHILE_BUSY: false;           -- standby write accepted while a switch is pending
  FLIP_BEFORE_WRITES: false;         -- flip with a looked-up beat not yet written
  FLIP_BEFORE_READS: false;          -- flip with complete sets not yet read
  RELEASE_AT_START: false;           -- slot released when its read starts
  READ_ANY_ORDER: false;             -- any complete set may be read next
  REQUEST_WHILE_BUSY: false;         -- second switch request accepted while busy

type
  slice_t: 0..SLICES-1;
  column_t: 0..COLUMNS-1;
  slot_t: 0..1;
  group_t: 0..GROUPS-1;
  page_t: 0..1;
  layout_t: 0..1;
  count_t: 0..COLUMNS;
  beat_t: 0..BEATS;
  set_id_t: 0..SET_IDS-1;
  set_base_t: -BEATS..SET_IDS-1;
  phase_t: 0..3;                     -- quarter of the multiframe, pulse at 3 to 0
  pulses_t: 0..IDLE_FLIP_PULSES;
  quarters_t: 0..BUSY_QUARTERS+1;
  queue_t: 0..QUEUE;
  sequencer_t: enum { SEQ_IDLE, SEQ_WAIT, SEQ_ARMED };

  beat_r: record
    group: group_t;
    seq: column_t;
    mfs: boolean;
    set_id: set_id_t;                -- ghost, sets ahead of the next read
    layout: layout_t;                -- ghost, layout the sender used
    old: boolean;                    -- ghost, the sender has started a later multiframe
  end;

  lookup_r: record
    beat: beat_r;
    base: column_t;
    count: count_t;
    page: page_t;
  end;

  row_r: record
    group: group_t;
    seq: column_t;
    set_id: set_id_t;
    page: page_t;
  end;

  set_r: record
    group: group_t;
    slot: slot_t;
    base: column_t;
    count: count_t;
    page: page_t;
  end;

  slice_r: record
    -- page switch
    page: page_t;
    layouts: array [page_t] of layout_t;
    target: layout_t;                -- ghost, layout that software asked for
    pending: boolean;
    pulses: pulses_t;
    arm_in_flight: boolean;

    -- ingress and order lookup
    ingress_full: boolean;
    ingress: beat_r;
    lookup_full: boolean;
    lookup: lookup_r;

    -- stage write
    toggle: array [column_t] of slot_t;
    has_beat: array [slot_t] of array [column_t] of boolean;
    arrivals: array [group_t] of array [slot_t] of count_t;
    complete: array [group_t] of array [slot_t] of boolean;
    rows: array [slot_t] of array [column_t] of row_r;
    held: array [slot_t] of array [column_t] of boolean;

    -- read scheduler
    queued: queue_t;
    queue: array [0..QUEUE-1] of set_r;
    reading: boolean;
    current: set_r;

    -- aligner
    sender_active: boolean;
    sender_window_used: boolean;
    sender_layout: layout_t;
    sender_switch: boolean;
    sender_target: layout_t;
    sent: array [column_t] of beat_t;
    set_base: array [group_t] of set_base_t;
    set_next: array [group_t] of set_base_t;
  end;

var
  phase: phase_t;
  busy: boolean;                     -- lcas_busy in the register block
  busy_quarters: quarters_t;         -- ghost
  request_in_flight: boolean;
  done_in_flight: boolean;
  sequencer: sequencer_t;
  slices: array [slice_t] of slice_r;


-- LAYOUTS
-- In slice 0, layout 0 is one group of two members and layout 1 moves column 1
-- into a second group of its own. Slice 1 carries one single-member group
-- that moves from column 0 to column 1.

function entry_count(s: slice_t; l: layout_t; g: group_t): count_t;
begin
  if s = 0 & l = 0 then
    return g = 0 ? 2 : 0;
  endif;
  if s = 0 then
    return 1;
  endif;
  return g = 0 ? 1 : 0;
end;

function entry_base(s: slice_t; l: layout_t; g: group_t): column_t;
begin
  if s = 0 then
    return g;
  endif;
  return l;
end;

-- Slice 1 sends only mfs beats, so that its part of the state stays small.
function beats(s: slice_t): beat_t;
begin
  return s = 0 ? BEATS : 1;
end;

function member_of(s: slice_t; l: layout_t; g: group_t; c: column_t): boolean;
begin
  return entry_base(s, l, g) <= c & c < entry_base(s, l, g) + entry_count(s, l, g);
end;


-- CONDITIONS

function drained(s: slice_t): boolean;
begin
  return !slices[s].lookup_full & slices[s].queued = 0 & !slices[s].reading;
end;

function flip_due(s: slice_t): boolean;
begin
  return slices[s].pending
       & ((slices[s].ingress_full & slices[s].ingress.mfs) | slices[s].pulses = IDLE_FLIP_PULSES);
end;

function all_switched(): boolean;
begin
  return forall s: slice_t do !slices[s].arm_in_flight & !slices[s].pending endforall;
end;

-- Work that takes a few cycles stops the multiframe clock, because a quarter
-- multiframe is many thousand cycles.
function urgent(): boolean;
begin
  return request_in_flight
       | done_in_flight
       | (sequencer = SEQ_ARMED & all_switched())
       | exists s: slice_t do slices[s].arm_in_flight | flip_due(s) endexists;
end;

-- A beat passes ingress and lookup within a quarter multiframe of the end of
-- its own multiframe.
function old_beat_held(s: slice_t): boolean;
begin
  return (slices[s].ingress_full & slices[s].ingress.old)
       | (slices[s].lookup_full & slices[s].lookup.beat.old);
end;

function sender_mfs_sent(s: slice_t): boolean;
begin
  return !slices[s].sender_active
       | forall c: column_t do
           isundefined(slices[s].sent[c]) | slices[s].sent[c] > 0
         endforall;
end;


-- Set numbers count from the next set to be read, so that states differing
-- only in how many sets went before are one state.
procedure retire(s: slice_t; g: group_t);
begin
  alias a: slices[s] do
    for slot: slot_t do
      for c: column_t do
        if (a.has_beat[slot][c] | a.held[slot][c]) & a.rows[slot][c].group = g then
          a.rows[slot][c].set_id := a.rows[slot][c].set_id - 1;
        endif;
      endfor;
    endfor;
    if a.ingress_full & a.ingress.group = g then
      a.ingress.set_id := a.ingress.set_id - 1;
    endif;
    if a.lookup_full & a.lookup.beat.group = g then
      a.lookup.beat.set_id := a.lookup.beat.set_id - 1;
    endif;
    a.set_base[g] := a.set_base[g] - 1;
    a.set_next[g] := a.set_next[g] - 1;
  endalias;
end;


-- SOFTWARE
-- Software writes the standby page of every slice and then requests the
-- switch. The standby page is read by nothing before the request, so the
-- writes and the request are taken as one step. The slices see nothing of a
-- request before the arm, so requests are made only just after a half point,
-- where the wait for the arm is longest.

rule "standby write and switch request"
  (!busy | REQUEST_WHILE_BUSY) & phase = 2
==>
begin
  for s: slice_t do
    slices[s].layouts[1 - slices[s].page] := 1 - slices[s].layouts[slices[s].page];
    slices[s].target := slices[s].layouts[1 - slices[s].page];
  endfor;
  busy := true;
  busy_quarters := 0;
  request_in_flight := true;
end;

ruleset s: slice_t do
  rule "standby write while busy"
    busy & WRITE_WHILE_BUSY
  ==>
  begin
    if slices[s].pending then
      error "standby write reached a slice with a switch pending";
    endif;
    slices[s].layouts[1 - slices[s].page] := slices[s].layouts[slices[s].page];
  end;
endruleset;


-- LCAS SEQUENCER

rule "request reaches sequencer"
  request_in_flight
==>
begin
  if sequencer != SEQ_IDLE then
    error "second request reached the sequencer";
  endif;
  sequencer := SEQ_WAIT;
  request_in_flight := false;
end;

rule "switch done"
  sequencer = SEQ_ARMED & all_switched()
==>
begin
  sequencer := SEQ_IDLE;
  done_in_flight := true;
end;

rule "done reaches register block"
  done_in_flight
==>
begin
  if !busy then
    error "switch done without a request";
  endif;
  busy := false;
  undefine busy_quarters;
  done_in_flight := false;
end;

ruleset s: slice_t do
  rule "arm reaches slice"
    slices[s].arm_in_flight
  ==>
  begin
    if slices[s].pending then
      error "arm reached a slice with a switch pending";
    endif;
    slices[s].pending := true;
    slices[s].pulses := 0;
    slices[s].arm_in_flight := false;
  end;
endruleset;


-- FRAME TIMING

rule "quarter"
  !urgent()
  & (phase != 0 | forall s: slice_t do
                    slices[s].sender_window_used & sender_mfs_sent(s) & !old_beat_held(s)
                  endforall)
  & (phase != 1 | forall s: slice_t do
                    LATE_MFS | !(slices[s].ingress_full & slices[s].ingress.mfs)
                  endforall)
==>
begin
  if busy then
    busy_quarters := busy_quarters + 1;
    if busy_quarters > BUSY_QUARTERS then
      error "switch lasted longer than its bound";
    endif;
  endif;

  -- half point
  if phase = 1 then
    for s: slice_t do
      slices[s].sender_window_used := false;
    endfor;
    if sequencer = SEQ_WAIT then
      sequencer := SEQ_ARMED;
      for s: slice_t do
        slices[s].arm_in_flight := true;
        slices[s].sender_switch := true;
        slices[s].sender_target := slices[s].target;
        undefine slices[s].target;
      endfor;
    endif;
  endif;

  -- multiframe pulse
  if phase = 3 then
    for s: slice_t do
      if slices[s].pending & slices[s].pulses < IDLE_FLIP_PULSES then
        slices[s].pulses := slices[s].pulses + 1;
      endif;
    endfor;
  endif;

  phase := (phase + 1) % 4;
end;


-- ALIGNER

procedure age_beats(s: slice_t);
begin
  if slices[s].ingress_full then
    slices[s].ingress.old := true;
  endif;
  if slices[s].lookup_full then
    slices[s].lookup.beat.old := true;
  endif;
end;

ruleset s: slice_t do
  rule "start multiframe"
    (phase = 3 | phase = 0) & !slices[s].sender_window_used & !slices[s].sender_active
  ==>
  begin
    alias a: slices[s] do
      a.sender_active := true;
      a.sender_window_used := true;
      age_beats(s);
      if a.sender_switch then
        a.sender_layout := a.sender_target;
        a.sender_switch := false;
        undefine a.sender_target;
      endif;
      for c: column_t do
        undefine a.sent[c];
        for g: group_t do
          if member_of(s, a.sender_layout, g, c) then
            a.sent[c] := 0;
          endif;
        endfor;
      endfor;
      for g: group_t do
        if entry_count(s, a.sender_layout, g) > 0 then
          a.set_base[g] := a.set_next[g];
          a.set_next[g] := a.set_base[g] + beats(s);
        endif;
      endfor;
    endalias;
  end;

  rule "skip multiframe"
    (phase = 3 | phase = 0) & !slices[s].sender_window_used & !slices[s].sender_active
  ==>
  begin
    slices[s].sender_window_used := true;
    age_beats(s);
  end;
endruleset;

ruleset s: slice_t; g: group_t; c: column_t do
  rule "send beat"
    slices[s].sender_active
    & member_of(s, slices[s].sender_layout, g, c)
    & slices[s].sent[c] < beats(s)
    & !slices[s].ingress_full
    & forall other: column_t do
        !member_of(s, slices[s].sender_layout, g, other)
        | slices[s].sent[c] <= slices[s].sent[other]
      endforall
  ==>
  begin
    alias a: slices[s] do
      a.ingress_full := true;
      a.ingress.group := g;
      a.ingress.seq := c - entry_base(s, a.sender_layout, g);
      a.ingress.mfs := a.sent[c] = 0;
      a.ingress.set_id := a.set_base[g] + a.sent[c];
      a.ingress.layout := a.sender_layout;
      a.ingress.old := false;
      a.sent[c] := a.sent[c] + 1;

      if forall other: column_t do isundefined(a.sent[other]) | a.sent[other] = beats(s) endforall then
        a.sender_active := false;
        for other: column_t do
          undefine a.sent[other];
        endfor;
      endif;
    endalias;
  end;
endruleset;


-- SLICE

ruleset s: slice_t do
  rule "order read"
    slices[s].ingress_full
    & !slices[s].lookup_full
    & !(slices[s].pending & slices[s].ingress.mfs)
  ==>
  var layout: layout_t;
  begin
    alias a: slices[s] do
      layout := a.layouts[a.page];
      if a.ingress.layout != layout then
        error "beat looked up in a page other than the one it was sent under";
      endif;
      if a.ingress.seq >= entry_count(s, layout, a.ingress.group) then
        error "beat dropped for its sequence number";
      endif;
      a.lookup.beat := a.ingress;
      a.lookup.base := entry_base(s, layout, a.ingress.group);
      a.lookup.count := entry_count(s, layout, a.ingress.group);
      a.lookup.page := a.page;
      a.lookup_full := true;
      a.ingress_full := false;
      undefine a.ingress;
    endalias;
  end;

  rule "stage write"
    slices[s].lookup_full
    & !slices[s].complete[slices[s].lookup.beat.group]
                         [(slices[s].lookup.beat.mfs ? 0 : slices[s].toggle[slices[s].lookup.base + slices[s].lookup.beat.seq])]
  ==>
  var column: column_t;
  var slot: slot_t;
  var group: group_t;
  var entry: set_r;
  begin
    alias a: slices[s]; b: slices[s].lookup do
      group := b.beat.group;
      column := b.base + b.beat.seq;
      slot := b.beat.mfs ? 0 : a.toggle[column];

      -- checks
      if a.has_beat[slot][column] then
        error "beat dropped as two beats ahead";
      endif;
      if a.held[slot][column] then
        error "staging row written while its set is unread";
      endif;

      -- write
      a.rows[slot][column].group := group;
      a.rows[slot][column].seq := b.beat.seq;
      a.rows[slot][column].set_id := b.beat.set_id;
      a.rows[slot][column].page := b.page;
      a.has_beat[slot][column] := true;
      a.toggle[column] := 1 - slot;
      a.arrivals[group][slot] := a.arrivals[group][slot] + 1;

      -- completion
      if a.arrivals[group][slot] = b.count then
        if a.queued = QUEUE then
          error "complete set queue overflow";
        endif;
        entry.group := group;
        entry.slot := slot;
        entry.base := b.base;
        entry.count := b.count;
        entry.page := b.page;
        a.queue[a.queued] := entry;
        a.queued := a.queued + 1;
        a.complete[group][slot] := true;
        a.arrivals[group][slot] := 0;
        for c: column_t do
          if b.base <= c & c < b.base + b.count then
            a.has_beat[slot][c] := false;
            a.held[slot][c] := true;
          endif;
        endfor;
      endif;

      a.lookup_full := false;
      undefine a.lookup;
    endalias;
  end;

  rule "flip"
    flip_due(s)
    & (FLIP_BEFORE_WRITES | !slices[s].lookup_full)
    & (FLIP_BEFORE_READS | (slices[s].queued = 0 & !slices[s].reading))
  ==>
  begin
    alias a: slices[s] do
      if a.pulses = IDLE_FLIP_PULSES & a.ingress_full & !a.ingress.mfs then
        error "beat of the old multiframe after the idle switch";
      endif;

      -- discard incomplete sets
      for g: group_t do
        for slot: slot_t do
          if a.arrivals[g][slot] > 0 then
            error "incomplete set discarded at the switch";
          endif;
          a.arrivals[g][slot] := 0;
        endfor;
      endfor;
      for slot: slot_t do
        for c: column_t do
          if !a.held[slot][c] then
            a.has_beat[slot][c] := false;
            undefine a.rows[slot][c];
          endif;
        endfor;
      endfor;

      a.page := 1 - a.page;
      a.pending := false;
      undefine a.pulses;
    endalias;
  end;
endruleset;


-- READ SCHEDULER
-- A read is taken in two steps, the first tile and then the rest of the set
-- with the release, which is the one point at which a slot can be overwritten.

procedure check_row(s: slice_t; set: set_r; member: column_t);
begin
  alias row: slices[s].rows[set.slot][set.base + member] do
    if isundefined(row.group) then
      error "read of a staging row that holds no beat";
    endif;
    if row.group != set.group | row.seq != member then
      error "staging row holds another member";
    endif;
    if row.page != set.page then
      error "set read with another page than it was written under";
    endif;
    if row.set_id != 0 then
      error "set read out of order, twice or mixed";
    endif;
  endalias;
end;

ruleset s: slice_t; i: 0..QUEUE-1 do
  rule "read first tile"
    !slices[s].reading
    & i < slices[s].queued
    & (READ_ANY_ORDER | forall j: 0..QUEUE-1 do
                          j >= i | slices[s].queue[j].group != slices[s].queue[i].group
                        endforall)
  ==>
  begin
    alias a: slices[s] do
      a.current := a.queue[i];
      for j: 0..QUEUE-2 do
        if j >= i then
          a.queue[j] := a.queue[j + 1];
        endif;
      endfor;
      undefine a.queue[a.queued - 1];
      a.queued := a.queued - 1;
      a.reading := true;
      check_row(s, a.current, 0);

      if RELEASE_AT_START then
        a.complete[a.current.group][a.current.slot] := false;
        for c: column_t do
          if a.current.base <= c & c < a.current.base + a.current.count then
            a.held[a.current.slot][c] := false;
          endif;
        endfor;
      endif;
    endalias;
  end;
endruleset;

ruleset s: slice_t do
  rule "read rest and release"
    slices[s].reading
  ==>
  begin
    alias a: slices[s]; set: slices[s].current do
      for member: column_t do
        if member > 0 & member < set.count then
          check_row(s, set, member);
        endif;
      endfor;
      if !RELEASE_AT_START then
        a.complete[set.group][set.slot] := false;
        for c: column_t do
          if set.base <= c & c < set.base + set.count then
            undefine a.rows[set.slot][c];
            a.held[set.slot][c] := false;
          endif;
        endfor;
      endif;
      retire(s, set.group);
      a.reading := false;
      undefine a.current;
    endalias;
  end;
endruleset;


-- START

startstate
begin
  phase := 2;
  busy := false;
  undefine busy_quarters;
  request_in_flight := false;
  done_in_flight := false;
  sequencer := SEQ_IDLE;
  for s: slice_t do
    alias a: slices[s] do
      a.page := 0;
      a.layouts[0] := 0;
      a.layouts[1] := 1;
      undefine a.target;
      a.pending := false;
      undefine a.pulses;
      a.arm_in_flight := false;
      a.ingress_full := false;
      undefine a.ingress;
      a.lookup_full := false;
      undefine a.lookup;
      for c: column_t do
        a.toggle[c] := 0;
        for slot: slot_t do
          a.has_beat[slot][c] := false;
          a.held[slot][c] := false;
          undefine a.rows[slot][c];
        endfor;
      endfor;
      for g: group_t do
        for slot: slot_t do
          a.arrivals[g][slot] := 0;
          a.complete[g][slot] := false;
        endfor;
        a.set_base[g] := 0;
        a.set_next[g] := 0;
      endfor;
      a.queued := 0;
      undefine a.queue;
      a.reading := false;
      undefine a.current;
      a.sender_active := false;
      a.sender_window_used := false;
      a.sender_layout := 0;
      a.sender_switch := false;
      undefine a.sender_target;
      undefine a.sent;
    endalias;
  endfor;
end;


-- PROPERTIES

invariant "a pending slice is covered by lcas_busy"
  forall s: slice_t do
    !(slices[s].pending | slices[s].arm_in_flight) | busy
  endforall;

invariant "every staged beat belongs to a live set"
  forall s: slice_t do
    forall slot: slot_t do
      forall c: column_t do
        isundefined(slices[s].rows[slot][c].group)
        | slices[s].has_beat[slot][c]
        | slices[s].held[slot][c]
        | RELEASE_AT_START
      endforall
    endforall
  endforall;

liveness "lcas_busy ends and every slice drains"
  !busy
  & forall s: slice_t do
      !slices[s].ingress_full & drained(s)
    endforall;

cover "switch waits for unread sets"
  exists s: slice_t do
    flip_due(s) & slices[s].ingress_full & (slices[s].queued > 0 | slices[s].reading)
  endexists;

cover "switch waits for a beat still in the lookup stage"
  exists s: slice_t do
    flip_due(s) & slices[s].lookup_full
  endexists;

cover "idle slice switches at the second pulse"
  exists s: slice_t do
    flip_due(s) & !slices[s].ingress_full
  endexists;

cover "one slice switched, the other still pending"
  exists s: slice_t do
    slices[s].pending & !slices[1 - s].pending & !slices[1 - s].arm_in_flight
  endexists;

cover "sets in flight across a multiframe boundary"
  exists s: slice_t do
    slices[s].lookup_full & slices[s].lookup.beat.old & slices[s].ingress_full & slices[s].ingress.mfs
  endexists;

cover "beat waits for its slot to be read"
  exists s: slice_t do
    slices[s].lookup_full
    & slices[s].complete[slices[s].lookup.beat.group]
                        [slices[s].lookup.beat.mfs ? 0 : slices[s].toggle[slices[s].lookup.base + slices[s].lookup.beat.seq]]
  endexists;

cover "moved column read in its new group"
  slices[0].reading & slices[0].current.group = 1;

cover "moved column read in its old group after the switch was armed"
  slices[0].reading & slices[0].current.group = 0 & slices[0].current.count = 2 & slices[0].pending;
