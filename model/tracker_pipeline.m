const
  ENTRIES : 2;
  STREAMS : 2;
  LINES : 2;
  MAX_OUTSTANDING : 3;

type
  entry_id : 0..ENTRIES-1;
  stream_id : 0..STREAMS-1;
  line_id : 0..LINES-1;
  count_t : 0..MAX_OUTSTANDING;
  entry_state : enum { FREE, ALLOCATED, TRANSLATED, REQUESTED, OWNED, READY };

  entry_t : record
    state : entry_state;
    config : boolean;
    stream : stream_id;
    line : line_id;
    count : count_t;
    issued : boolean;
    hit : boolean;
  end;

  stage_t : record
    valid : boolean;
    entry : entry_id;
  end;

var
  entry : array [entry_id] of entry_t;
  age_row : array [entry_id] of array [entry_id] of boolean;
  snoop_valid : boolean;
  snoop_line : line_id;
  fabric : stage_t;
  select : stage_t;
  read : stage_t;
  commit_valid : boolean;
  unpaid : boolean;
  snapshot : array [entry_id] of boolean;

  -- fabric and checker state
  in_fabric : array [entry_id] of count_t;
  taken : array [entry_id] of boolean;
  passed : array [entry_id] of 0..2;
  older : array [entry_id] of array [entry_id] of boolean;

-- the design's age rows, read only against live entries
function older_than(o : entry_id; e : entry_id) : boolean;
begin
  return age_row[e][o];
end;

function live(e : entry_id) : boolean;
begin
  return entry[e].state != FREE;
end;

function in_pipeline(e : entry_id) : boolean;
begin
  return (select.valid & select.entry = e) | (read.valid & read.entry = e);
end;

function first_waiting(e : entry_id) : boolean;
begin
  return entry[e].state = TRANSLATED & !entry[e].issued;
end;

function hit_waiting(e : entry_id) : boolean;
begin
  return first_waiting(e) & entry[e].hit;
end;

function fill_waiting(e : entry_id) : boolean;
begin
  return first_waiting(e) & !entry[e].hit;
end;

function replay_waiting(e : entry_id) : boolean;
begin
  return entry[e].state = TRANSLATED & entry[e].issued & entry[e].count < MAX_OUTSTANDING;
end;

function holds_request(e : entry_id) : boolean;
begin
  return (entry[e].state = TRANSLATED | entry[e].state = REQUESTED | entry[e].state = OWNED)
       & entry[e].issued;
end;

-- entries in the commit pipeline count as committed for the order rules
function may_select(e : entry_id) : boolean;
begin
  if !(entry[e].state = OWNED | entry[e].state = READY) | in_pipeline(e) then
    return false;
  end;
  for o : entry_id do
    if o != e & live(o) & !in_pipeline(o) & older_than(o, e) then
      if entry[o].stream = entry[e].stream | entry[o].config | entry[e].config then
        return false;
      end;
    end;
  end;
  return true;
end;

procedure clear_entry(e : entry_id);
begin
  entry[e].state := FREE;
  undefine entry[e].config;
  undefine entry[e].stream;
  undefine entry[e].line;
  entry[e].count := 0;
  entry[e].issued := false;
  undefine entry[e].hit;
  taken[e] := false;
  passed[e] := 0;
  for o : entry_id do
    older[o][e] := false;
    older[e][o] := false;
  end;
end;

procedure clear_stage(var stage : stage_t);
begin
  stage.valid := false;
  undefine stage.entry;
end;

startstate
  for e : entry_id do
    clear_entry(e);
    in_fabric[e] := 0;
    snapshot[e] := false;
    for o : entry_id do
      age_row[e][o] := false;
    end;
  end;
  snoop_valid := false;
  undefine snoop_line;
  clear_stage(fabric);
  clear_stage(select);
  clear_stage(read);
  commit_valid := false;
  unpaid := false;
end;

-- one rule is one clock edge
-- alloc takes any free slot, and the promotion of walk-translated requests and
-- the end of the repayment count are left free
ruleset alloc : 0..LINES*STREAMS+1; slot : entry_id; lands : 0..ENTRIES;
        grant : 0..ENTRIES; snoop : 0..LINES; fabric_ready : boolean; commit_ready : boolean;
        stop : boolean; promote : boolean; repaid : boolean do
  rule "clock"
    ((alloc = 0 & slot = 0) | (alloc != 0 & entry[slot].state = FREE))
    & (lands = ENTRIES | entry[lands].state = ALLOCATED)
    & (grant = ENTRIES | in_fabric[grant] > 0)
    & (!promote | exists e : entry_id do fill_waiting(e) endexists)
    & (!repaid | unpaid)
  ==>
    var mark : array [entry_id] of boolean;
    var match : array [entry_id] of boolean;
    var hit : boolean;
    var cancel : boolean;
    var marked : boolean;
    var load : boolean;
    var advance : boolean;
    var chosen : stage_t;
    var issue : stage_t;
    var passes : boolean;
    var any_hit : boolean;
    var passed_waiting : boolean;
    var next_select : stage_t;
    var next_read : stage_t;
  begin
    -- snoop match against this edge
    hit := false;
    for e : entry_id do
      mark[e] := false;
      match[e] := false;
    end;
    if snoop_valid then
      for e : entry_id do
        if holds_request(e) & entry[e].line = snoop_line then
          hit := true;
          match[e] := true;
          mark[e] := true;
          for y : entry_id do
            if holds_request(y) & entry[y].stream = entry[e].stream & older_than(e, y) then
              mark[y] := true;
            end;
          end;
        end;
      end;
    end;

    -- commit pipeline
    -- The design cancels on a match of a pipeline entry rather than on its
    -- mark. Both are computed here, and they must agree.
    cancel := false;
    marked := false;
    if read.valid then
      if match[read.entry] | entry[read.entry].state = TRANSLATED then
        cancel := true;
      end;
      if mark[read.entry] | entry[read.entry].state = TRANSLATED then
        marked := true;
      end;
    end;
    if select.valid then
      if match[select.entry] | entry[select.entry].state = TRANSLATED then
        cancel := true;
      end;
      if mark[select.entry] | entry[select.entry].state = TRANSLATED then
        marked := true;
      end;
    end;
    assert cancel = marked "a pipeline entry marked without a match in the pipeline";
    load := read.valid & !cancel & (!commit_valid | commit_ready);
    advance := !read.valid | load;

    if load then
      for o : entry_id do
        if older[o][read.entry] then
          assert entry[o].stream != entry[read.entry].stream "commit ahead of an older header of its stream";
          assert !entry[o].config & !entry[read.entry].config "commit passes a configuration packet";
        end;
      end;
      if !entry[read.entry].config then
        assert entry[read.entry].count = 0 & in_fabric[read.entry] = 0 "commit before every request is granted";
        assert !(fabric.valid & fabric.entry = read.entry) "commit with a request in the port register";
        assert !taken[read.entry] "commit after a snoop took the line";
      end;
    end;

    clear_stage(chosen);
    if !cancel & (advance | !select.valid) then
      for e : entry_id do
        if !chosen.valid & may_select(e) then
          chosen.valid := true;
          chosen.entry := e;
        end;
      end;
      for e : entry_id do
        if may_select(e) & older_than(e, chosen.entry) then
          chosen.entry := e;
        end;
      end;
    end;

    if cancel then
      clear_stage(next_read);
      clear_stage(next_select);
    elsif advance then
      next_read := select;
      next_select := chosen;
    else
      next_read := read;
      if select.valid then
        next_select := select;
      else
        next_select := chosen;
      end;
    end;

    -- prefetch select: promoted walk-translated request, replay, hit, walk-translated request
    clear_stage(issue);
    passes := false;
    any_hit := false;
    for e : entry_id do
      if hit_waiting(e) then
        any_hit := true;
      end;
    end;
    if !stop & (!fabric.valid | fabric_ready) then
      if !any_hit | !unpaid then
        if promote then
          for e : entry_id do
            if fill_waiting(e) then
              if !issue.valid | older_than(e, issue.entry) then
                issue.valid := true;
                issue.entry := e;
              end;
            end;
          end;
        else
          for e : entry_id do
            if replay_waiting(e) then
              if !issue.valid | older_than(e, issue.entry) then
                issue.valid := true;
                issue.entry := e;
              end;
            end;
          end;
        end;
        passes := issue.valid & any_hit;
      end;
      if !issue.valid then
        for e : entry_id do
          if hit_waiting(e) then
            if !issue.valid | older_than(e, issue.entry) then
              issue.valid := true;
              issue.entry := e;
            end;
          end;
        end;
      end;
      if !issue.valid then
        for e : entry_id do
          if fill_waiting(e) then
            if !issue.valid | older_than(e, issue.entry) then
              issue.valid := true;
              issue.entry := e;
            end;
          end;
        end;
      end;
    end;

    -- A request that passes a waiting hit is unpaid until a slot with no hit
    -- waiting, or until the end of the repayment count once every hit that it
    -- passed has gone.
    passed_waiting := false;
    for e : entry_id do
      if snapshot[e] & hit_waiting(e) then
        passed_waiting := true;
      end;
    end;
    if passes then
      unpaid := true;
      for e : entry_id do
        snapshot[e] := hit_waiting(e);
        if hit_waiting(e) then
          passed[e] := passed[e] + 1;
          assert passed[e] <= 1 "two requests go ahead of a hit";
        end;
      end;
    else
      if (!any_hit & !stop & (!fabric.valid | fabric_ready)) | (repaid & !passed_waiting) then
        unpaid := false;
      end;
      for e : entry_id do
        snapshot[e] := snapshot[e] & hit_waiting(e);
      end;
    end;

    -- fabric port
    if fabric.valid & fabric_ready then
      in_fabric[fabric.entry] := in_fabric[fabric.entry] + 1;
    end;
    if issue.valid then
      assert !stop "fabric request loaded during the alarm";
      fabric := issue;
    elsif fabric_ready then
      clear_stage(fabric);
    end;

    -- entry updates
    for e : entry_id do
      if issue.valid & issue.entry = e then
        entry[e].count := entry[e].count + 1;
        entry[e].issued := true;
        entry[e].state := REQUESTED;
        taken[e] := false;
        passed[e] := 0;
      elsif mark[e] then
        entry[e].state := TRANSLATED;
        taken[e] := true;
      end;
      if grant = e then
        assert entry[e].count > 0 "grant without outstanding request";
        in_fabric[e] := in_fabric[e] - 1;
        entry[e].count := entry[e].count - 1;
        if entry[e].count = 0 & entry[e].state = REQUESTED then
          entry[e].state := OWNED;
        end;
      end;
      if lands = e then
        if entry[e].config then
          entry[e].state := READY;
        else
          entry[e].state := TRANSLATED;
          entry[e].hit := entry[e].line = 0;
        end;
      end;
    end;

    if load then
      clear_entry(read.entry);
    end;
    commit_valid := load | (commit_valid & !commit_ready);
    read := next_read;
    select := next_select;

    -- allocation into a slot free before this edge, younger than every other
    if alloc != 0 then
      for o : entry_id do
        older[o][slot] := live(o);
        if o != slot then
          age_row[slot][o] := true;
          age_row[o][slot] := false;
        end;
      end;
      entry[slot].state := ALLOCATED;
      entry[slot].config := alloc = LINES*STREAMS+1;
      entry[slot].stream := (alloc - 1) % STREAMS;
      if alloc <= LINES*STREAMS then
        entry[slot].line := (alloc - 1) / STREAMS;
      end;
    end;

    -- snoop register
    snoop_valid := snoop != LINES;
    if snoop_valid then
      snoop_line := snoop;
    else
      undefine snoop_line;
    end;
  end;
end;

liveness "every entry drains"
  forall e : entry_id do
    entry[e].state = FREE
  end;
