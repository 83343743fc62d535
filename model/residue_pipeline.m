const
  GROUPS: 3;
  FORWARD_DEPTH: 3;                  -- merge results forwarded, most recent first
  WRITE_DELAY: 1;                    -- edges from the merge register to the macro write
  HISTORY: 3;                        -- merge results kept, at least FORWARD_DEPTH and WRITE_DELAY + 1
  WORD_BYTES: 8;
  LANES: 2;
  LENGTHS: 3;

  -- Counterexample switch, false in the model as checked
  OLDEST_MATCH: false;               -- forwarding takes the oldest matching result

type
  group_t: 0..GROUPS-1;
  count_t: 0..WORD_BYTES-1;
  length_t: 1..16;
  length_choice_t: 0..LENGTHS-1;
  history_t: 0..HISTORY-1;

  -- A copy of one group's partial word. latest is a ghost that is true while
  -- this copy holds the group's newest merge result.
  residue_r: record
    count: count_t;
    latest: boolean;
  end;

  read_r: record
    valid: boolean;                  -- residue-valid bit read with the macro
    collided: boolean;               -- the macro wrote this word at the read edge
    residue: residue_r;
  end;

  piece_r: record
    full: boolean;
    group: group_t;
    length: length_t;
    read: read_r;
  end;

  result_r: record
    full: boolean;
    group: group_t;
    residue: residue_r;
  end;

var
  data_stage: piece_r;               -- read edge passed, macro output valid
  merge_stage: piece_r;              -- read data in the capture register
  results: array [history_t] of result_r;
  table: array [group_t] of residue_r;
  table_valid: array [group_t] of boolean;
  merged: array [group_t] of boolean;  -- ghost, the group has had a piece merged


-- GHOST BOOKKEEPING

procedure supersede(g: group_t);
begin
  for h: history_t do
    if results[h].full & results[h].group = g then
      results[h].residue.latest := false;
    endif;
  endfor;
  if table_valid[g] then
    table[g].latest := false;
  endif;
  if data_stage.full & data_stage.group = g & data_stage.read.valid & !data_stage.read.collided then
    data_stage.read.residue.latest := false;
  endif;
end;


-- Pieces of 4, 12 and 16 bytes leave partial words of 0 and 4 bytes and can
-- give two words out. The forwarding does not depend on the length, so other
-- lengths only add states.
function piece_length(choice: length_choice_t): length_t;
begin
  return choice = 0 ? 4 : (choice = 1 ? 12 : 16);
end;


-- ONE CLOCK EDGE
-- The drain offers one piece or a bubble each cycle. Back-pressure from the
-- east is turned into bubbles at the drain, so the merge pipeline never stalls.

ruleset offer: boolean; group: group_t; choice: length_choice_t do
  rule "edge"
    offer | (group = 0 & choice = 0)
  ==>
  var residue: residue_r;
  var result: result_r;
  var write: result_r;
  var read: read_r;
  var found: boolean;
  var bytes: 0..WORD_BYTES + 16;
  begin
    -- merge
    undefine result;
    result.full := false;
    if merge_stage.full then
      found := false;
      for h: history_t do
        if h < FORWARD_DEPTH then
          alias candidate: results[OLDEST_MATCH ? FORWARD_DEPTH - 1 - h : h] do
            if !found & candidate.full & candidate.group = merge_stage.group then
              residue := candidate.residue;
              found := true;
            endif;
          endalias;
        endif;
      endfor;
      if !found then
        if merge_stage.read.valid then
          if merge_stage.read.collided then
            error "residue read on the edge of its own write-back was used";
          endif;
          residue := merge_stage.read.residue;
        else
          residue.count := 0;
          residue.latest := !merged[merge_stage.group];
        endif;
      endif;

      if !residue.latest then
        error "piece merged onto a stale residue";
      endif;
      bytes := residue.count + merge_stage.length;
      if bytes / WORD_BYTES > LANES then
        error "more words than lanes";
      endif;

      supersede(merge_stage.group);
      merged[merge_stage.group] := true;
      result.full := true;
      result.group := merge_stage.group;
      result.residue.count := bytes % WORD_BYTES;
      result.residue.latest := true;
    endif;

    -- write-back
    undefine write;
    write.full := false;
    if WRITE_DELAY = 0 then
      write := result;
    elsif results[WRITE_DELAY - 1].full then
      write := results[WRITE_DELAY - 1];
    endif;

    -- residue read for the offered piece, against the table before this edge
    undefine read;
    if offer then
      read.valid := table_valid[group];
      read.collided := write.full & write.group = group;
      if read.valid & !read.collided then
        read.residue := table[group];
      endif;
    endif;

    if write.full then
      table[write.group] := write.residue;
      table_valid[write.group] := true;
    endif;

    -- registers
    for h: history_t do
      if h < HISTORY - 1 then
        results[HISTORY - 1 - h] := results[HISTORY - 2 - h];
      endif;
    endfor;
    results[0] := result;
    merge_stage := data_stage;
    undefine data_stage;
    data_stage.full := offer;
    if offer then
      data_stage.group := group;
      data_stage.length := piece_length(choice);
      data_stage.read := read;
    endif;
  end;
endruleset;


-- START
-- After reset the residue-valid bits are clear and the macros hold anything.

startstate
begin
  undefine data_stage;
  data_stage.full := false;
  undefine merge_stage;
  merge_stage.full := false;
  for h: history_t do
    undefine results[h];
    results[h].full := false;
  endfor;
  undefine table;
  for g: group_t do
    table_valid[g] := false;
    merged[g] := false;
  endfor;
end;


-- PROPERTIES

invariant "every group has one newest residue"
  forall g: group_t do
    !merged[g]
    | (exists h: history_t do
         results[h].full & results[h].group = g & results[h].residue.latest
       endexists)
    | (table_valid[g] & table[g].latest)
  endforall;

cover "residue forwarded from one cycle back"
  merge_stage.full & results[0].full & results[0].group = merge_stage.group;

cover "residue forwarded from two cycles back only"
  merge_stage.full
  & !(results[0].full & results[0].group = merge_stage.group)
  & results[1].full & results[1].group = merge_stage.group;

cover "residue forwarded from three cycles back only"
  merge_stage.full
  & !(results[0].full & results[0].group = merge_stage.group)
  & !(results[1].full & results[1].group = merge_stage.group)
  & results[2].full & results[2].group = merge_stage.group;

cover "residue read collided with its write-back"
  merge_stage.full & merge_stage.read.valid & merge_stage.read.collided;

cover "residue taken from the table"
  merge_stage.full & merge_stage.read.valid & !merge_stage.read.collided
  & forall h: history_t do !(results[h].full & results[h].group = merge_stage.group) endforall;

cover "two words out"
  merge_stage.full & merge_stage.read.valid & !merge_stage.read.collided
  & merge_stage.read.residue.count + merge_stage.length >= 2 * WORD_BYTES;
