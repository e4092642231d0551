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

  -- TRANSLATED with issued set is an entry marked for replay
  entry_state : enum { FREE, ALLOCATED, TRANSLATED, REQUESTED, OWNED, READY };
  entry_kind : enum { MEMORY, CONFIG };

  entry_t : record
    state : entry_state;
    kind : entry_kind;
    stream : stream_id;
    ordered : boolean;
    line : line_id;
    count : count_t;
    issued : boolean;
  end;

  agent_t : enum { BLOCK, OTHER };
  snoop_state : enum { IDLE, SNOOP_SENT, RESPONSE_SENT };

var
  entry : array [entry_id] of entry_t;

  -- the design's age rows: age_row[e][o] says that o was allocated before e
  age_row : array [entry_id] of array [entry_id] of boolean;

  -- fabric side
  requests : array [entry_id] of count_t;
  grants : array [entry_id] of count_t;
  owner : array [line_id] of agent_t;
  snoop : array [line_id] of snoop_state;
  given_up : array [line_id] of boolean;

  -- checker state
  older : array [entry_id] of array [entry_id] of boolean;
  taken : array [entry_id] of boolean;

-- rows are read only against live entries, as in the design
function older_than(o : entry_id; e : entry_id) : boolean;
begin
  return age_row[e][o];
end;

function live(e : entry_id) : boolean;
begin
  return entry[e].state != FREE;
end;

function holds_request(e : entry_id) : boolean;
begin
  return (entry[e].state = TRANSLATED | entry[e].state = REQUESTED | entry[e].state = OWNED)
       & entry[e].issued;
end;

-- allocation order decides what the block may commit
function may_commit(e : entry_id) : boolean;
begin
  for o : entry_id do
    if o != e & live(o) & older_than(o, e) then
      if entry[o].stream = entry[e].stream | entry[o].kind = CONFIG
         | entry[e].kind = CONFIG | entry[e].ordered then
        return false;
      end;
    end;
  end;
  return true;
end;

procedure clear_entry(e : entry_id);
begin
  entry[e].state := FREE;
  undefine entry[e].kind;
  undefine entry[e].stream;
  undefine entry[e].ordered;
  undefine entry[e].line;
  entry[e].count := 0;
  entry[e].issued := false;
  taken[e] := false;
  for o : entry_id do
    older[o][e] := false;
    older[e][o] := false;
  end;
end;

procedure allocate(a : entry_id; kind : entry_kind; stream : stream_id; ordered : boolean; line : line_id);
begin
  for o : entry_id do
    older[o][a] := live(o);
    if o != a then
      age_row[a][o] := true;
      age_row[o][a] := false;
    end;
  end;
  entry[a].state := ALLOCATED;
  entry[a].kind := kind;
  entry[a].stream := stream;
  entry[a].ordered := ordered;
  if kind = MEMORY then
    entry[a].line := line;
  end;
end;

startstate
  for e : entry_id do
    clear_entry(e);
    requests[e] := 0;
    grants[e] := 0;
  end;
  for l : line_id do
    owner[l] := OTHER;
    snoop[l] := IDLE;
    undefine given_up[l];
  end;
  for e : entry_id do
    for o : entry_id do
      age_row[e][o] := false;
    end;
  end;
end;

-- ingress, into any free entry
ruleset a : entry_id; s : stream_id; o : boolean; l : line_id do
  rule "allocate memory request"
    entry[a].state = FREE
  ==>
    allocate(a, MEMORY, s, o, l);
  end;
end;

ruleset a : entry_id; s : stream_id do
  rule "allocate configuration packet"
    entry[a].state = FREE
  ==>
    allocate(a, CONFIG, s, true, 0);
  end;
end;

ruleset e : entry_id do
  rule "translation lands"
    entry[e].state = ALLOCATED & entry[e].kind = MEMORY
  ==>
    entry[e].state := TRANSLATED;
  end;

  rule "banks finish configuration"
    entry[e].state = ALLOCATED & entry[e].kind = CONFIG
  ==>
    entry[e].state := READY;
  end;
end;

-- fabric request
ruleset e : entry_id do
  rule "issue fabric request"
    entry[e].state = TRANSLATED & entry[e].count < MAX_OUTSTANDING
  ==>
    entry[e].state := REQUESTED;
    entry[e].count := entry[e].count + 1;
    entry[e].issued := true;
    requests[e] := requests[e] + 1;
    taken[e] := false;
  end;
end;

-- fabric serializes each line behind its snoop
ruleset e : entry_id do
  rule "fabric grants request"
    requests[e] > 0 & snoop[entry[e].line] = IDLE
  ==>
    assert live(e) "request in flight for a free entry";
    owner[entry[e].line] := BLOCK;
    requests[e] := requests[e] - 1;
    grants[e] := grants[e] + 1;
  end;
end;

ruleset e : entry_id do
  rule "grant arrives"
    grants[e] > 0
  ==>
    assert live(e) & entry[e].kind = MEMORY "grant for a free entry";
    assert entry[e].count > 0 "grant without outstanding request";
    grants[e] := grants[e] - 1;
    entry[e].count := entry[e].count - 1;
    if entry[e].count = 0 & entry[e].state = REQUESTED then
      entry[e].state := OWNED;
    end;
  end;
end;

-- another agent takes a line
ruleset l : line_id do
  rule "fabric snoops block"
    owner[l] = BLOCK & snoop[l] = IDLE
  ==>
    snoop[l] := SNOOP_SENT;
  end;
end;

ruleset l : line_id do
  rule "snoop arrives"
    snoop[l] = SNOOP_SENT
  ==>
    var hit : boolean;
    var mark : array [entry_id] of boolean;
  begin
    hit := false;
    for e : entry_id do
      mark[e] := false;
    end;

    -- match on the line
    for e : entry_id do
      if holds_request(e) & entry[e].line = l then
        hit := true;
        mark[e] := true;
      end;
    end;

    -- younger entries of the stream
    for e : entry_id do
      if holds_request(e) & entry[e].line = l then
        for y : entry_id do
          if holds_request(y) & entry[y].stream = entry[e].stream & older_than(e, y) then
            mark[y] := true;
          end;
        end;
      end;
    end;

    for e : entry_id do
      if mark[e] then
        entry[e].state := TRANSLATED;
        taken[e] := true;
      end;
    end;

    given_up[l] := hit;
    snoop[l] := RESPONSE_SENT;
  end;

  rule "snoop response arrives"
    snoop[l] = RESPONSE_SENT
  ==>
    for e : entry_id do
      assert !(entry[e].state = OWNED & entry[e].line = l) "block keeps a line it gave up";
    end;
    owner[l] := OTHER;
    snoop[l] := IDLE;
    undefine given_up[l];
  end;
end;

-- commit and free
ruleset e : entry_id do
  rule "commit"
    (entry[e].state = OWNED | entry[e].state = READY) & may_commit(e)
  ==>
    assert entry[e].count = 0 "entry freed with requests outstanding";
    for o : entry_id do
      if older[o][e] then
        assert entry[o].stream != entry[e].stream "commit ahead of an older header of its stream";
        assert !entry[e].ordered "ordered header commits ahead of an older header";
        assert entry[o].kind != CONFIG & entry[e].kind != CONFIG "commit passes a configuration packet";
      end;
    end;
    if entry[e].kind = MEMORY then
      assert requests[e] = 0 & grants[e] = 0 "commit before every request is granted";
      assert !taken[e] "commit after a snoop took the line";
      assert owner[entry[e].line] = BLOCK "commit of a line the fabric gives to another agent";
    end;
    clear_entry(e);
  end;
end;

invariant "owned entry agrees with the directory"
  forall e : entry_id do
    entry[e].state = OWNED -> owner[entry[e].line] = BLOCK
  end;

invariant "count matches requests in flight"
  forall e : entry_id do
    entry[e].count = requests[e] + grants[e]
  end;

liveness "every entry drains"
  forall e : entry_id do
    entry[e].state = FREE
  end;
