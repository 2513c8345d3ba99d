-- SIZES
const
  LINE_COUNT: 2;                        -- line L is the only line of lane L
  LINK_LANES: 1;                        -- lanes below this have READs and a media link
  WORD_COUNT: 2;                        -- a write frame is a header and one flit per word
  PLB_SLOT_COUNT: 2;
  MERGE_SLOT_COUNT: 2;                  -- per lane, shared by READs and merges
  TAG_COUNT: 2;
  TX_CAPACITY: 1;                       -- frames the back end can buffer
  RX_CAPACITY: 1;                       -- frames the lane can buffer
  GENERATION_COUNT: 2;
  STALE_LIMIT: TX_CAPACITY + RX_CAPACITY;

-- RULE SET
-- Each constant turns on one rule of the specification. With one set to false
-- the model is the plan before that rule, and the checker finds the failing
-- case recorded for it.
  FIX_RETIRE_PER_LINE: true;            -- mask bits and slot are freed at the line's retire
  FIX_READ_PIN_WRITE: true;             -- a WRITE to a slot pinned by a READ is held
  FIX_READ_PIN_ALLOCATE: true;          -- a slot pinned by a READ is not handed out
  FIX_HOME_READ_ORDER: true;            -- home reads leave a lane in command order
  FIX_RETIRE_ON_ACK: true;              -- a line retires on its write acknowledgement
  FIX_MEDIA_REPLAY: true;               -- work without home data or acknowledgement restarts after a media reset
  FIX_ABORT: true;                      -- a write frame cut by a core reset ends with an abort
  FIX_GENERATION: true;                 -- answers of an older generation are dropped
  FIX_STALE_COUNT: true;                -- answers owed at a core reset are dropped by count

type
  Line: 0..LINE_COUNT-1;
  Word: 0..WORD_COUNT-1;
  Value: 0..1;
  Pointer: 0..1;
  PlbSlot: 0..PLB_SLOT_COUNT-1;
  MergeSlot: scalarset(MERGE_SLOT_COUNT);
  Tag: scalarset(TAG_COUNT);
  Generation: 0..GENERATION_COUNT-1;
  Threshold: 1..WORD_COUNT;
  LineData: array [Word] of Value;
  WordMask: array [Word] of boolean;

  -- HOST
  WriteAction: enum { W_HOLD, W_STORE, W_REFUSE };
  TagRecord: record
    busy: boolean;
    expect: LineData;                   -- READ
    alternate: LineData;                -- READ, the other legal result after a core reset
    alternate_valid: boolean;
  end;

  -- TABLE AND PLB
  Entry: record
    mask: WordMask;
    slot: PlbSlot;                      -- undefined while the mask is empty
    open: boolean;                      -- mask of the open transaction, undefined while empty
    home: Pointer;                      -- the shadow pointer is the other one
  end;

  PlbEntry: record
    owner: Line;                        -- undefined while free
    data: LineData;                     -- undefined words were never written
    pins: 0..TAG_COUNT;
  end;

  CommitLineState: enum { C_NONE, C_QUEUED, C_ISSUED, C_RETIRED };

  -- LANE
  CommandKind: enum { CMD_READ, CMD_MERGE, CMD_FLIP };
  MergeState: enum { M_IDLE, M_HOME_REQUEST, M_HOME_WAIT, M_SEND, M_ACK_WAIT };
  MergeEntry: record
    state: MergeState;
    rank: 0..MERGE_SLOT_COUNT-1;        -- age among the lane's busy slots, 0 oldest
    kind: CommandKind;
    tag: Tag;
    mask: WordMask;
    slot: PlbSlot;
    home: Pointer;
    pinned: boolean;
    data: LineData;
  end;

  -- MEDIA LINK
  -- A frame is one place in the link. The flits of a write frame enter it one
  -- at a time, and the back end takes a frame once its end is known.
  FrameKind: enum { FRAME_READ, FRAME_WRITE };
  FrameEnd: enum { END_OPEN, END_LAST, END_ABORT };
  Frame: record
    kind: FrameKind;
    merge: MergeSlot;
    generation: Generation;
    pointer: Pointer;
    data: LineData;                     -- write data flits sent so far
    count: 0..WORD_COUNT;
    ending: FrameEnd;
  end;

  AnswerKind: enum { ANSWER_READ_DATA, ANSWER_ACK };
  Answer: record
    kind: AnswerKind;
    merge: MergeSlot;
    generation: Generation;
    data: LineData;
  end;

  Link: record
    tx: array [0..TX_CAPACITY-1] of Frame;
    tx_count: 0..TX_CAPACITY;
    tx_credits: 0..TX_CAPACITY;         -- held by the lane
    tx_owed: 0..TX_CAPACITY;            -- still to be returned after a media reset
    end_pending: boolean;               -- a cut frame still to be ended by a last flit
    rx: array [0..RX_CAPACITY-1] of Answer;
    rx_count: 0..RX_CAPACITY;
    rx_credits: 0..RX_CAPACITY;         -- held by the back end
    rx_owed: 0..RX_CAPACITY;            -- still to be returned after a media reset
    stale: 0..STALE_LIMIT;              -- answers owed from before the last core reset
    memory: array [Pointer] of LineData;
  end;

var
  -- HOST
  tags: array [Tag] of TagRecord;

  -- TOP
  table: array [Line] of Entry;
  plb: array [PlbSlot] of PlbEntry;
  rotation: PlbSlot;
  commit_active: boolean;
  commit_tag: Tag;
  commit_line: array [Line] of CommitLineState;

  -- LANES AND LINKS
  merge: array [Line] of array [MergeSlot] of MergeEntry;
  link: array [Line] of Link;
  generation: Generation;               -- counted on clk_media

  -- REFERENCE
  -- A write frame that was complete when a core reset lost its merge still
  -- lands unless a media reset drops it, so such a line has two legal values
  -- until then.
  latest: array [Line] of LineData;     -- the line as the host sees it
  committed: array [Line] of LineData;  -- the home line in persistent media
  lost_valid: array [Line] of boolean;  -- a lost merge's complete frame is in the link
  lost_data: array [Line] of LineData;
  alternate: array [Line] of LineData;  -- latest, had the lost frame landed
  commit_expect: array [Line] of LineData;
  commit_alternate: array [Line] of LineData;
  commit_alternate_valid: array [Line] of boolean;
  environment_active: boolean;          -- host requests and resets may still come
  with_resets: boolean;                 -- which of the two starts this run took

-- MASKS AND SLOTS
function mask_empty(mask: WordMask): boolean;
begin
  return forall w: Word do !mask[w] end;
end;

function dirty_count(mask: WordMask): 0..WORD_COUNT;
var count: 0..WORD_COUNT;
begin
  count := 0;
  for w: Word do
    if mask[w] then count := count + 1; end;
  end;
  return count;
end;

function slot_available(s: PlbSlot): boolean;
begin
  return isundefined(plb[s].owner) & (plb[s].pins = 0 | !FIX_READ_PIN_ALLOCATE);
end;

procedure release_slot_data(s: PlbSlot);
begin
  if isundefined(plb[s].owner) & plb[s].pins = 0 then
    undefine plb[s].data;
  end;
end;

procedure free_slot(s: PlbSlot);
begin
  undefine plb[s].owner;
  release_slot_data(s);
end;

procedure clear_entry(l: Line);
begin
  for w: Word do table[l].mask[w] := false; end;
  undefine table[l].slot;
  undefine table[l].open;
end;

function transaction_empty(): boolean;
begin
  return forall l: Line do mask_empty(table[l].mask) | !table[l].open end;
end;

-- the host takes every response at once
procedure respond(t: Tag);
begin
  undefine tags[t];
  tags[t].busy := false;
end;

-- MERGE SLOTS
function busy_slots(l: Line): 0..MERGE_SLOT_COUNT;
var count: 0..MERGE_SLOT_COUNT;
begin
  count := 0;
  for m: MergeSlot do
    if merge[l][m].state != M_IDLE then count := count + 1; end;
  end;
  return count;
end;

procedure clear_merge(l: Line; m: MergeSlot);
var rank: 0..MERGE_SLOT_COUNT-1;
begin
  rank := merge[l][m].rank;
  for k: MergeSlot do
    if merge[l][k].state != M_IDLE & merge[l][k].rank > rank then
      merge[l][k].rank := merge[l][k].rank - 1;
    end;
  end;
  undefine merge[l][m];
  merge[l][m].state := M_IDLE;
end;

function oldest_request(l: Line; m: MergeSlot): boolean;
begin
  return !FIX_HOME_READ_ORDER
    | forall k: MergeSlot do
        (merge[l][k].state = M_HOME_REQUEST & k != m) -> merge[l][k].rank > merge[l][m].rank
      end;
end;

-- LINK
function frame_open(l: Line): boolean;
begin
  return link[l].tx_count > 0 & link[l].tx[link[l].tx_count - 1].ending = END_OPEN;
end;

function request_allowed(l: Line): boolean;
begin
  return link[l].tx_credits > 0 & !frame_open(l) & !link[l].end_pending;
end;

procedure push_frame(l: Line; f: Frame);
begin
  link[l].tx[link[l].tx_count] := f;
  link[l].tx_count := link[l].tx_count + 1;
  link[l].tx_credits := link[l].tx_credits - 1;
end;

procedure pop_frame(l: Line);
begin
  for i: 0..TX_CAPACITY-1 do
    if i < TX_CAPACITY-1 then
      link[l].tx[i] := link[l].tx[i+1];
    end;
  end;
  undefine link[l].tx[TX_CAPACITY-1];
  link[l].tx_count := link[l].tx_count - 1;
end;

procedure push_answer(l: Line; a: Answer);
begin
  link[l].rx[link[l].rx_count] := a;
  link[l].rx_count := link[l].rx_count + 1;
  link[l].rx_credits := link[l].rx_credits - 1;
end;

procedure pop_answer(l: Line);
begin
  for i: 0..RX_CAPACITY-1 do
    if i < RX_CAPACITY-1 then
      link[l].rx[i] := link[l].rx[i+1];
    end;
  end;
  undefine link[l].rx[RX_CAPACITY-1];
  link[l].rx_count := link[l].rx_count - 1;
end;

function write_in_link(l: Line): boolean;
begin
  return exists i: 0..TX_CAPACITY-1 do
    i < link[l].tx_count & link[l].tx[i].kind = FRAME_WRITE
  end;
end;

function answers_owed(l: Line): 0..STALE_LIMIT;
var count: 0..STALE_LIMIT;
begin
  count := link[l].rx_count;
  for i: 0..TX_CAPACITY-1 do
    if i < link[l].tx_count then
      if link[l].tx[i].kind = FRAME_READ
         | (FIX_RETIRE_ON_ACK & link[l].tx[i].ending = END_LAST & link[l].tx[i].count = WORD_COUNT) then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

-- The shadow line's old contents matter only to a READ that looked up the
-- pointers before a flip retired. Once no READ or flip uses the shadow line
-- it is made undefined, so that stale contents do not multiply the states. A
-- read of it after that would stop the checker.
procedure scrub_shadow(l: Line);
var shadow: Pointer;
begin
  shadow := 1 - table[l].home;
  if forall m: MergeSlot do
       merge[l][m].state = M_IDLE
       | merge[l][m].kind = CMD_MERGE
       | (merge[l][m].kind = CMD_READ & merge[l][m].home != shadow)
     end
     & !(exists i: 0..TX_CAPACITY-1 do
           i < link[l].tx_count & !isundefined(link[l].tx[i].pointer) & link[l].tx[i].pointer = shadow
         end) then
    undefine link[l].memory[shadow];
  end;
end;

function host_line(l: Line): boolean;
begin
  return environment_active & (l = 0 | !with_resets);
end;

function quiescent(): boolean;
begin
  return !commit_active
    & (forall t: Tag do !tags[t].busy end)
    & (forall l: Line do forall m: MergeSlot do merge[l][m].state = M_IDLE end end);
end;

-- WRITE RULES
-- A WRITE is held while its line's merge has not retired or a READ pins its
-- slot. One that needs a slot when none is free is held while a commit is in
-- flight or a READ pins a free slot, and refused otherwise.
function write_action(l: Line): WriteAction;
begin
  if commit_line[l] = C_QUEUED | commit_line[l] = C_ISSUED then
    return W_HOLD;
  end;
  if !mask_empty(table[l].mask) then
    if FIX_READ_PIN_WRITE & plb[table[l].slot].pins > 0 then
      return W_HOLD;
    end;
    return W_STORE;
  end;
  if exists s: PlbSlot do slot_available(s) end then
    return W_STORE;
  end;
  if commit_active | (exists s: PlbSlot do isundefined(plb[s].owner) end) then
    return W_HOLD;
  end;
  return W_REFUSE;
end;

function slot_in_rotation(): PlbSlot;
var s: PlbSlot; found: boolean;
begin
  undefine s;
  found := false;
  for k: PlbSlot do
    if !found & slot_available((rotation + k) % PLB_SLOT_COUNT) then
      s := (rotation + k) % PLB_SLOT_COUNT;
      found := true;
    end;
  end;
  return s;
end;

-- COMMIT RESPONSE
procedure commit_response();
begin
  for l: Line do
    if commit_line[l] != C_NONE then
      if commit_line[l] != C_RETIRED then
        error "commit response before every line retired";
      end;
      if !(link[l].memory[table[l].home] = commit_expect[l]
           | (commit_alternate_valid[l] & link[l].memory[table[l].home] = commit_alternate[l])) then
        error "commit response while a line of the transaction is not in media";
      end;
      if !FIX_RETIRE_PER_LINE then
        -- the plan before per-line retire frees everything here
        if !mask_empty(table[l].mask) then
          free_slot(table[l].slot);
        end;
        clear_entry(l);
      end;
    end;
    commit_line[l] := C_NONE;
    undefine commit_expect[l];
    undefine commit_alternate[l];
    commit_alternate_valid[l] := false;
  end;
  respond(commit_tag);
  undefine commit_tag;
  commit_active := false;
end;

-- RETIRE
-- The pointer swap of a flip, the clearing of the mask bits and the release
-- of the slot happen together, in the step that retires the line.
procedure retire_line(l: Line; kind: CommandKind; home: Pointer; slot: PlbSlot);
begin
  if kind = CMD_FLIP then
    table[l].home := 1 - home;
  end;

  if FIX_RETIRE_ON_ACK then
    if !(link[l].memory[table[l].home] = commit_expect[l]
         | (commit_alternate_valid[l] & link[l].memory[table[l].home] = commit_alternate[l])) then
      error "home line differs from the committed data at retire";
    end;
  end;

  -- the plan before the acknowledgement counts the line as written here
  committed[l] := commit_expect[l];
  if commit_alternate_valid[l] & link[l].memory[table[l].home] = commit_alternate[l] then
    committed[l] := commit_alternate[l];
  end;

  if FIX_RETIRE_PER_LINE then
    clear_entry(l);
    free_slot(slot);
  end;

  commit_line[l] := C_RETIRED;
  scrub_shadow(l);

  if forall k: Line do commit_line[k] = C_NONE | commit_line[k] = C_RETIRED end then
    commit_response();
  end;
end;

procedure retire(l: Line; m: MergeSlot);
var kind: CommandKind; home: Pointer; slot: PlbSlot;
begin
  kind := merge[l][m].kind;
  home := merge[l][m].home;
  slot := merge[l][m].slot;
  clear_merge(l, m);
  retire_line(l, kind, home, slot);
end;

-- READ RESPONSE
-- A READ takes its shadow words from the PLB once its home line has arrived.
procedure read_response(l: Line; m: MergeSlot);
var t: Tag; data: LineData;
begin
  alias e: merge[l][m] do
    data := e.data;
    for w: Word do
      if e.mask[w] then
        if isundefined(plb[e.slot].data[w]) then
          error "READ takes a PLB word that was never written";
        end;
        data[w] := plb[e.slot].data[w];
      end;
    end;

    t := e.tag;
    if !(data = tags[t].expect | (tags[t].alternate_valid & data = tags[t].alternate)) then
      error "READ returns data that differ from the latest WRITEs";
    end;

    if e.pinned then
      plb[e.slot].pins := plb[e.slot].pins - 1;
      release_slot_data(e.slot);
    end;
  end;
  respond(t);
  clear_merge(l, m);
  scrub_shadow(l);
end;

-- STARTSTATES
-- The protocol start has both lines and no resets. The reset start has
-- rst_core_n and rst_media_n, each alone, at any step, and the host uses
-- line 0 only, because both lines together with resets do not fit the run
-- time. Line 1 has no link, so resets reach it only through the table and PLB.
ruleset start_with_resets: boolean do
startstate "power-up with configured pointers"
begin
  undefine tags;
  for t: Tag do tags[t].busy := false; end;

  undefine table;
  for l: Line do
    clear_entry(l);
    table[l].home := 0;
  end;
  undefine plb;
  for s: PlbSlot do plb[s].pins := 0; end;
  rotation := 0;
  commit_active := false;
  undefine commit_tag;
  for l: Line do commit_line[l] := C_NONE; end;

  undefine merge;
  for l: Line do
    for m: MergeSlot do merge[l][m].state := M_IDLE; end;
  end;
  undefine link;
  for l: Line do
    link[l].tx_count := 0;
    link[l].tx_credits := TX_CAPACITY;
    link[l].tx_owed := 0;
    link[l].end_pending := false;
    link[l].rx_count := 0;
    link[l].rx_credits := RX_CAPACITY;
    link[l].rx_owed := 0;
    link[l].stale := 0;
    for w: Word do link[l].memory[0][w] := 0; end;
  end;
  generation := 0;

  for l: Line do
    for w: Word do
      latest[l][w] := 0;
      committed[l][w] := 0;
    end;
    lost_valid[l] := false;
    commit_alternate_valid[l] := false;
  end;
  undefine lost_data;
  undefine alternate;
  undefine commit_expect;
  undefine commit_alternate;
  environment_active := true;
  with_resets := start_with_resets;
end;
end;

-- HOST REQUESTS
-- A request is taken in the step in which the host sends it. A request that
-- the unit holds is simply not sent until the hold ends, which is the same to
-- every other request because a hold only waits for work already in flight.
ruleset l: Line; w: Word do
  -- a refused WRITE changes nothing in the unit
  rule "WRITE is refused"
    host_line(l) & write_action(l) = W_REFUSE
  ==>
  begin
  end;

  -- a WRITE always changes its word, since one that keeps the value could not
  -- show a lost or misplaced word
  rule "WRITE stores its word"
    host_line(l) & write_action(l) = W_STORE
  ==>
  var s: PlbSlot; v: Value;
  begin
    v := 1 - latest[l][w];
    if !mask_empty(table[l].mask) then
      s := table[l].slot;
      if FIX_RETIRE_PER_LINE & !table[l].open then
        error "a WRITE adds to a line of a closed transaction";
      end;
    else
      s := slot_in_rotation();
      if plb[s].pins > 0 then
        error "a pinned PLB slot is handed out";
      end;
      plb[s].owner := l;
      rotation := (s + 1) % PLB_SLOT_COUNT;
      table[l].slot := s;
    end;

    if plb[s].pins > 0 then
      error "a pinned PLB slot is written";
    end;
    if plb[s].owner != l then
      error "a WRITE stores into a slot owned by another line";
    end;
    plb[s].data[w] := v;
    table[l].mask[w] := true;
    table[l].open := true;

    latest[l][w] := v;
    if lost_valid[l] then
      alternate[l][w] := v;
    end;
  end;
end;

-- INGRESS: READ
-- The READ takes its table snapshot and pins its slot as it enters a merge
-- slot of its lane. While the lane has no free merge slot it is held.
ruleset t: Tag; l: 0..LINK_LANES-1; m: MergeSlot do
  rule "READ looks up the table"
    host_line(l) & !tags[t].busy & merge[l][m].state = M_IDLE
  ==>
  begin
    tags[t].busy := true;
    alias e: merge[l][m] do
      e.rank := busy_slots(l);
      e.state := M_HOME_REQUEST;
      e.kind := CMD_READ;
      e.tag := t;
      e.mask := table[l].mask;
      e.home := table[l].home;
      e.pinned := false;
      if !mask_empty(table[l].mask) then
        e.slot := table[l].slot;
        plb[table[l].slot].pins := plb[table[l].slot].pins + 1;
        e.pinned := true;
      end;
    end;

    tags[t].expect := latest[l];
    tags[t].alternate_valid := lost_valid[l];
    if lost_valid[l] then
      tags[t].alternate := alternate[l];
    end;
  end;
end;

-- INGRESS: COMMIT
-- One commit is in flight at a time. A second COMMIT is held.
-- a COMMIT with no dirty line is answered at once and changes nothing
rule "COMMIT of an empty transaction"
  environment_active & !commit_active & transaction_empty()
==>
begin
end;

ruleset t: Tag do
  rule "COMMIT closes the transaction"
    environment_active & !tags[t].busy & !commit_active & !transaction_empty()
  ==>
  begin
    tags[t].busy := true;
    commit_active := true;
    commit_tag := t;
    for l: Line do
      if !mask_empty(table[l].mask) & table[l].open then
        commit_line[l] := C_QUEUED;
        commit_expect[l] := latest[l];
        commit_alternate_valid[l] := lost_valid[l];
        if lost_valid[l] then
          commit_alternate[l] := alternate[l];
        end;
      end;
    end;
    for l: Line do
      if !mask_empty(table[l].mask) then table[l].open := false; end;
    end;
  end;
end;

-- COMMIT SEQUENCER
-- The flip threshold is taken as any value at each line's issue, which covers
-- a CONFIG write of it at any time.
ruleset l: 0..LINK_LANES-1; m: MergeSlot; threshold: Threshold do
  rule "commit sequencer issues a line"
    commit_line[l] = C_QUEUED & merge[l][m].state = M_IDLE
  ==>
  begin
    if mask_empty(table[l].mask) | table[l].open then
      error "a committed line lost its mask bits before its merge";
    end;
    alias e: merge[l][m] do
      e.rank := busy_slots(l);
      e.state := M_HOME_REQUEST;
      if dirty_count(table[l].mask) >= threshold then
        e.kind := CMD_FLIP;
      else
        e.kind := CMD_MERGE;
      end;
      e.mask := table[l].mask;
      e.slot := table[l].slot;
      e.home := table[l].home;
      e.pinned := false;
    end;
    commit_line[l] := C_ISSUED;
  end;
end;

-- LANES WITHOUT A LINK
-- Such a lane reads home, merges, writes and is acknowledged in one step, at
-- any time after the COMMIT. It stands for every way in which another lane's
-- retire can fall between the steps of the lane with the link.
ruleset l: LINK_LANES..LINE_COUNT-1; threshold: Threshold do
  rule "line of a lane without link merges in one step"
    commit_line[l] = C_QUEUED
  ==>
  var kind: CommandKind; data: LineData;
  begin
    if mask_empty(table[l].mask) | table[l].open then
      error "a committed line lost its mask bits before its merge";
    end;
    data := link[l].memory[table[l].home];
    for w: Word do
      if table[l].mask[w] then
        if plb[table[l].slot].owner != l | isundefined(plb[table[l].slot].data[w]) then
          error "merge takes a PLB word that is not its line's";
        end;
        data[w] := plb[table[l].slot].data[w];
      end;
    end;
    if dirty_count(table[l].mask) >= threshold then
      kind := CMD_FLIP;
      link[l].memory[1 - table[l].home] := data;
    else
      kind := CMD_MERGE;
      link[l].memory[table[l].home] := data;
      committed[l] := data;
    end;
    retire_line(l, kind, table[l].home, table[l].slot);
  end;
end;

-- LANE
ruleset l: 0..LINK_LANES-1; m: MergeSlot do
  rule "lane sends a home read"
    merge[l][m].state = M_HOME_REQUEST & request_allowed(l) & oldest_request(l, m)
  ==>
  var f: Frame;
  begin
    undefine f;
    f.kind := FRAME_READ;
    f.merge := m;
    f.generation := generation;
    f.pointer := merge[l][m].home;
    f.count := 0;
    f.ending := END_LAST;
    push_frame(l, f);
    merge[l][m].state := M_HOME_WAIT;
  end;

  -- the header and the first data flit are taken as one step
  rule "merge starts its write frame"
    merge[l][m].state = M_SEND & request_allowed(l)
  ==>
  var f: Frame;
  begin
    undefine f;
    f.kind := FRAME_WRITE;
    f.merge := m;
    f.generation := generation;
    if merge[l][m].kind = CMD_FLIP then
      f.pointer := 1 - merge[l][m].home;
    else
      f.pointer := merge[l][m].home;
    end;
    f.data[0] := merge[l][m].data[0];
    f.count := 1;
    f.ending := END_OPEN;
    push_frame(l, f);
  end;

  rule "merge sends the last data flit"
    merge[l][m].state = M_SEND & frame_open(l)
    & link[l].tx[link[l].tx_count - 1].merge = m
  ==>
  begin
    alias f: link[l].tx[link[l].tx_count - 1] do
      f.data[f.count] := merge[l][m].data[f.count];
      f.count := f.count + 1;
      if f.count = WORD_COUNT then
        f.ending := END_LAST;
        if FIX_RETIRE_ON_ACK then
          merge[l][m].state := M_ACK_WAIT;
        else
          retire(l, m);
        end;
      end;
    end;
  end;
end;

-- the plan before the abort: the media side closes a cut frame with a valid
-- last flit that carries whatever its register holds
ruleset l: 0..LINK_LANES-1; v: Value do
  rule "media side ends a cut frame"
    link[l].end_pending
  ==>
  begin
    alias f: link[l].tx[link[l].tx_count - 1] do
      f.data[f.count] := v;
      f.count := f.count + 1;
      f.ending := END_LAST;
    end;
    link[l].end_pending := false;
  end;
end;

-- LANE RECEIVER
procedure take_answer(l: Line; a: Answer);
begin
  if FIX_STALE_COUNT then
    if link[l].stale > 0 then
      link[l].stale := link[l].stale - 1;
      return;
    end;
    if a.generation != generation then
      error "an answer of an older generation outlives the stale count";
    end;
  elsif FIX_GENERATION then
    if a.generation != generation then
      return;
    end;
  end;

  alias e: merge[l][a.merge] do
    switch a.kind
    case ANSWER_READ_DATA:
      if e.state != M_HOME_WAIT then
        error "read data for a merge slot that waits for none";
      end;
      e.data := a.data;
      if e.kind = CMD_READ then
        read_response(l, a.merge);
      else
        -- a merge takes its shadow words at once, since no WRITE can reach
        -- its slot before it retires
        for w: Word do
          if e.mask[w] then
            if plb[e.slot].owner != l | isundefined(plb[e.slot].data[w]) then
              error "merge takes a PLB word that is not its line's";
            end;
            e.data[w] := plb[e.slot].data[w];
          end;
        end;
        e.state := M_SEND;
      end;
    case ANSWER_ACK:
      if e.state != M_ACK_WAIT then
        error "write acknowledgement for a merge slot that waits for none";
      end;
      retire(l, a.merge);
    end;
  end;
end;

ruleset l: 0..LINK_LANES-1 do
  rule "lane takes an answer"
    link[l].rx_count > 0
  ==>
  var a: Answer;
  begin
    a := link[l].rx[0];
    pop_answer(l);
    link[l].rx_credits := link[l].rx_credits + 1;

    take_answer(l, a);
  end;

  rule "lane returns a receive credit"
    link[l].rx_owed > 0
  ==>
  begin
    link[l].rx_owed := link[l].rx_owed - 1;
    link[l].rx_credits := link[l].rx_credits + 1;
  end;
end;

-- MEDIA BACK END
ruleset l: 0..LINK_LANES-1 do
  -- Read data pass through the lane's receive buffer in the same step, while
  -- it is empty, since a read has no effect that a media reset could leave
  -- behind. Acknowledgements wait in the buffer.
  rule "back end takes a frame"
    link[l].tx_count > 0
    & link[l].tx[0].ending != END_OPEN
    & link[l].rx_credits > 0
    & (link[l].tx[0].kind = FRAME_READ -> link[l].rx_count = 0)
  ==>
  var f: Frame; a: Answer;
  begin
    f := link[l].tx[0];
    pop_frame(l);
    link[l].tx_credits := link[l].tx_credits + 1;

    undefine a;
    a.merge := f.merge;
    a.generation := f.generation;

    if f.kind = FRAME_READ then
      a.kind := ANSWER_READ_DATA;
      if !isundefined(f.pointer) then
        a.data := link[l].memory[f.pointer];
      end;
      take_answer(l, a);

    -- an aborted frame, or one shorter than a line, is discarded
    elsif f.ending = END_LAST & f.count = WORD_COUNT then
      if isundefined(f.data[0]) then
        undefine link[l].memory[f.pointer];
      else
        link[l].memory[f.pointer] := f.data;
      end;

      -- what lands on a home line must be a committed line
      if f.pointer = table[l].home then
        if lost_valid[l] then
          if f.data != lost_data[l] then
            error "a lost merge's write frame lands with other data";
          end;
          latest[l] := alternate[l];
          lost_valid[l] := false;
          undefine lost_data[l];
          undefine alternate[l];
        elsif !(f.data = committed[l]
                | ((commit_line[l] = C_ISSUED | commit_line[l] = C_RETIRED)
                   & (f.data = commit_expect[l]
                      | (commit_alternate_valid[l] & f.data = commit_alternate[l])))) then
          error "a write frame puts data that no commit made into a home line";
        end;
        committed[l] := f.data;
      end;

      if FIX_RETIRE_ON_ACK then
        a.kind := ANSWER_ACK;
        push_answer(l, a);
      end;
    end;
  end;

  rule "back end returns a transmit credit"
    link[l].tx_owed > 0
  ==>
  begin
    link[l].tx_owed := link[l].tx_owed - 1;
    link[l].tx_credits := link[l].tx_credits + 1;
  end;
end;

-- MEDIA RESET
-- rst_media_n resets both ends of every link. Frames and answers in the link
-- are lost, both ends start with no credits and each receiver then returns one
-- credit for every buffer it has.
rule "media reset"
  with_resets & environment_active
==>
begin
  for l: Line do
    -- a lost merge's frame that has not landed never will
    if lost_valid[l] then
      lost_valid[l] := false;
      undefine lost_data[l];
      undefine alternate[l];
    end;

    undefine link[l].tx;
    link[l].tx_count := 0;
    link[l].tx_credits := 0;
    link[l].tx_owed := TX_CAPACITY;
    link[l].end_pending := false;
    undefine link[l].rx;
    link[l].rx_count := 0;
    link[l].rx_credits := 0;
    link[l].rx_owed := RX_CAPACITY;
    link[l].stale := 0;

    if FIX_MEDIA_REPLAY then
      for m: MergeSlot do
        alias e: merge[l][m] do
          if e.state = M_HOME_WAIT
             | e.state = M_SEND
             | e.state = M_ACK_WAIT then
            e.state := M_HOME_REQUEST;
            if e.kind != CMD_READ then undefine e.data; end;
          end;
        end;
      end;
    end;
  end;
end;

-- CORE RESET
-- rst_core_n loses the open transaction, the PLB, every merge not yet
-- acknowledged and every request inside the unit. The host framing and the
-- media side keep running. The table sweep is taken as one step.
rule "core reset"
  with_resets & environment_active
==>
begin

  for l: Line do
    -- a complete write frame of a merge in place still lands
    for m: MergeSlot do
      alias e: merge[l][m] do
        if FIX_RETIRE_ON_ACK & e.state = M_ACK_WAIT & e.kind = CMD_MERGE & write_in_link(l) then
          if lost_valid[l] then
            error "two lost write frames of one line";
          end;
          lost_valid[l] := true;
          lost_data[l] := e.data;
        end;
      end;
    end;

    if frame_open(l) then
      if FIX_ABORT then
        link[l].tx[link[l].tx_count - 1].ending := END_ABORT;
      else
        link[l].end_pending := true;
      end;
    end;
    link[l].stale := answers_owed(l);

    -- Frames left in the link keep only what can still matter: a lost merge in
    -- place keeps its data, which may land on home. Read data of a dropped
    -- answer, an aborted frame and a lost flip, which lands on the shadow
    -- line, carry nothing that is used again.
    for i: 0..TX_CAPACITY-1 do
      if i < link[l].tx_count then
        alias f: link[l].tx[i] do
          if f.kind = FRAME_READ then
            undefine f.pointer;
          elsif f.ending = END_ABORT | f.pointer != table[l].home then
            undefine f.data;
          end;
        end;
      end;
    end;

    for m: MergeSlot do
      undefine merge[l][m];
      merge[l][m].state := M_IDLE;
    end;
    clear_entry(l);
    commit_line[l] := C_NONE;
    latest[l] := committed[l];
    if lost_valid[l] then
      alternate[l] := lost_data[l];
    end;
  end;

  undefine plb;
  for s: PlbSlot do plb[s].pins := 0; end;
  rotation := 0;
  commit_active := false;
  undefine commit_tag;
  undefine commit_expect;
  undefine commit_alternate;
  for l: Line do commit_alternate_valid[l] := false; end;

  for t: Tag do
    undefine tags[t];
    tags[t].busy := false;
  end;
  for l: Line do scrub_shadow(l); end;
  generation := (generation + 1) % GENERATION_COUNT;
end;

-- OWNERSHIP
invariant "no two lines share a PLB slot"
  forall a: Line do forall b: Line do
    (a != b & !mask_empty(table[a].mask) & !mask_empty(table[b].mask)) -> table[a].slot != table[b].slot
  end end;

invariant "a line's slot is owned by that line"
  forall l: Line do
    (FIX_RETIRE_PER_LINE & !mask_empty(table[l].mask)) -> plb[table[l].slot].owner = l
  end;

invariant "a pinned slot is not free for allocation"
  forall s: PlbSlot do
    (FIX_READ_PIN_ALLOCATE & plb[s].pins > 0) -> !slot_available(s)
  end;

-- DATA
invariant "the home line in media holds the committed data"
  forall l: Line do
    write_in_link(l) | link[l].memory[table[l].home] = committed[l]
  end;

-- CREDITS
invariant "credits are conserved"
  forall l: Line do
    link[l].tx_credits + link[l].tx_owed + link[l].tx_count = TX_CAPACITY
    & link[l].rx_credits + link[l].rx_owed + link[l].rx_count = RX_CAPACITY
  end;

-- PROGRESS
-- The host and the resets may go quiet at any point. From then on the unit
-- must come back to idle by itself, so the checker is run with deadlock
-- detection on stuck states, and only an idle unit may stay where it is.
rule "environment goes quiet"
  environment_active
==>
begin
  environment_active := false;
end;

rule "unit is idle"
  !environment_active & quiescent()
==>
begin
end;
