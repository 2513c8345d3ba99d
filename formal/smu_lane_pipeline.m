-- SIZES
const
  LINE_COUNT: 2;                        -- both lines belong to the one lane
  WORD_COUNT: 2;                        -- a line is one beat
  PLB_SLOT_COUNT: 2;
  MERGE_SLOT_COUNT: 2;
  TAG_COUNT: 2;
  TX_CAPACITY: 1;                       -- frames the back end can buffer
  RX_CAPACITY: 1;                       -- frames the lane can buffer
  HOST_REQUESTS: 6;                     -- requests the host sends, protocol start
  RESET_REQUESTS: 4;                    -- requests the host sends, reset start

-- RULE SET
-- Each constant turns on one rule of the specification. With one set to false
-- the model is the plan before that rule.
  FIX_FORWARD_PENDING: true;            -- a lookup sees the updates waiting for the table port
  FIX_RETIRE_ON_ACK: true;              -- a line retires on its write acknowledgement
  FIX_POINTER_BEFORE_RESPONSE: true;    -- the commit response waits for the pointer writes
  FIX_ABORT: true;                      -- a write frame cut by a core reset ends with an abort
  FIX_STALE_COUNT: true;                -- answers owed at a core reset are dropped by count
  CAM_BYPASS: true;                     -- a READ that hits a merge slot takes that slot's snapshot

type
  Line: 0..LINE_COUNT-1;
  Word: 0..WORD_COUNT-1;
  Value: 0..1;
  Pointer: 0..1;
  PlbSlot: 0..PLB_SLOT_COUNT-1;
  MergeSlot: scalarset(MERGE_SLOT_COUNT);
  Tag: scalarset(TAG_COUNT);
  Threshold: 1..WORD_COUNT;
  LineData: array [Word] of Value;
  WordMask: array [Word] of boolean;

  -- TOP
  Entry: record
    mask: WordMask;
    slot: PlbSlot;                      -- undefined while the mask is empty
    home: Pointer;
  end;

  -- A table update waiting for the clk_host write port. Updates of one line
  -- are coalesced field by field, as a masked write would merge them.
  Update: record
    valid: boolean;
    mask_clear: boolean;
    mask_set: WordMask;
    slot_write: boolean;
    slot: PlbSlot;                      -- undefined clears the field
    home_write: boolean;
    home: Pointer;
  end;

  Directory: record
    owner: Line;                        -- undefined while free
    closing: boolean;                   -- belongs to the transaction being committed
    pins: 0..TAG_COUNT;
  end;

  RequestKind: enum { REQ_WRITE, REQ_READ, REQ_COMMIT };
  Request: record
    valid: boolean;
    kind: RequestKind;
    line: Line;
    word: Word;
    value: Value;
    tag: Tag;
    threshold: Threshold;               -- COMMIT: the flip threshold in force
  end;

  CommitLineState: enum { C_NONE, C_QUEUED, C_ISSUED, C_RETIRED };

  -- LANE
  CommandKind: enum { CMD_READ, CMD_MERGE, CMD_FLIP };
  Command: record
    valid: boolean;
    kind: CommandKind;
    line: Line;
    tag: Tag;
    mask: WordMask;
    slot: PlbSlot;
    home: Pointer;
    pinned: boolean;
  end;

  MergeState: enum { M_IDLE, M_GATHER, M_HEADER, M_DATA, M_ACK_WAIT };
  PartState: enum { P_NEED, P_WAIT, P_DONE };
  MergeEntry: record
    state: MergeState;
    rank: 0..MERGE_SLOT_COUNT-1;        -- age among busy slots, 0 oldest
    kind: CommandKind;
    line: Line;
    tag: Tag;
    mask: WordMask;
    slot: PlbSlot;
    home: Pointer;
    pinned: boolean;
    home_state: PartState;
    shadow_state: PartState;
    data: LineData;                     -- home words, then the merged line
    shadow: LineData;
  end;

  PlbRequest: record
    valid: boolean;
    merge: MergeSlot;
    slot: PlbSlot;
  end;

  PlbOutput: record
    valid: boolean;
    merge: MergeSlot;
    data: LineData;
  end;

  Retire: record
    valid: boolean;
    line: Line;
    kind: CommandKind;
    slot: PlbSlot;
    home: Pointer;
  end;

  -- MEDIA LINK
  FrameKind: enum { FRAME_READ, FRAME_WRITE };
  FrameEnd: enum { END_OPEN, END_LAST, END_ABORT };
  Frame: record
    kind: FrameKind;
    merge: MergeSlot;
    line: Line;
    pointer: Pointer;
    data: LineData;
    ending: FrameEnd;
  end;

  AnswerKind: enum { ANSWER_READ_DATA, ANSWER_ACK };
  Answer: record
    kind: AnswerKind;
    merge: MergeSlot;
    data: LineData;
  end;

  TagRecord: record
    busy: boolean;
    expect: LineData;                   -- READ
  end;

  Unit: record
    -- top
    stage: Request;
    table: array [Line] of Entry;
    pending: array [Line] of Update;
    directory: array [PlbSlot] of Directory;
    plb: array [PlbSlot] of LineData;
    rotation: PlbSlot;
    commit_active: boolean;
    commit_tag: Tag;
    commit_threshold: Threshold;
    commit_line: array [Line] of CommitLineState;
    plb_request: PlbRequest;
    plb_output: PlbOutput;
    retire: Retire;

    -- lane
    ingress: Command;
    merge: array [MergeSlot] of MergeEntry;

    -- link and back end
    tx: array [0..TX_CAPACITY-1] of Frame;
    tx_count: 0..TX_CAPACITY;
    rx: array [0..RX_CAPACITY-1] of Answer;
    rx_count: 0..RX_CAPACITY;
    stale: 0..TX_CAPACITY + RX_CAPACITY;
    memory: array [Line] of array [Pointer] of LineData;

    -- host and reference
    tags: array [Tag] of TagRecord;
    latest: array [Line] of LineData;
    committed: array [Line] of LineData;
    commit_expect: array [Line] of LineData;
    requests_left: 0..HOST_REQUESTS + RESET_REQUESTS;
    active: boolean;                    -- host requests and resets may still come
    with_resets: boolean;
  end;

var
  u: Unit;

-- ENTRY HELPERS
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

function apply_update(e: Entry; p: Update): Entry;
var r: Entry;
begin
  r := e;
  if p.valid then
    if p.mask_clear then
      for w: Word do r.mask[w] := false; end;
    end;
    for w: Word do
      if p.mask_set[w] then r.mask[w] := true; end;
    end;
    if p.slot_write then
      if isundefined(p.slot) then undefine r.slot; else r.slot := p.slot; end;
    end;
    if p.home_write then r.home := p.home; end;
  end;
  return r;
end;

-- the table as the top's lookup sees it
function lookup(x: Unit; l: Line): Entry;
begin
  if FIX_FORWARD_PENDING then
    return apply_update(x.table[l], x.pending[l]);
  end;
  return x.table[l];
end;

-- the table with every waiting update applied, whether lookups see it or not
function settled_mask_empty(x: Unit; l: Line): boolean;
var e: Entry;
begin
  e := apply_update(x.table[l], x.pending[l]);
  return mask_empty(e.mask);
end;

function settled_slot(x: Unit; l: Line): PlbSlot;
var e: Entry;
begin
  e := apply_update(x.table[l], x.pending[l]);
  return e.slot;
end;

function settled_home(x: Unit; l: Line): Pointer;
var e: Entry;
begin
  e := apply_update(x.table[l], x.pending[l]);
  return e.home;
end;

procedure clear_update(var p: Update);
begin
  undefine p;
  p.valid := false;
  p.mask_clear := false;
  for w: Word do p.mask_set[w] := false; end;
  p.slot_write := false;
  p.home_write := false;
end;

procedure clear_request(var r: Request);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_command(var c: Command);
begin
  undefine c;
  c.valid := false;
end;

function slot_available(x: Unit; s: PlbSlot): boolean;
begin
  return isundefined(x.directory[s].owner) & x.directory[s].pins = 0;
end;

function busy_slots(x: Unit): 0..MERGE_SLOT_COUNT;
var count: 0..MERGE_SLOT_COUNT;
begin
  count := 0;
  for m: MergeSlot do
    if x.merge[m].state != M_IDLE then count := count + 1; end;
  end;
  return count;
end;

function quiescent(x: Unit): boolean;
begin
  return !x.stage.valid & !x.commit_active & !x.ingress.valid & !x.retire.valid
    & !x.plb_request.valid & !x.plb_output.valid
    & x.tx_count = 0 & x.rx_count = 0
    & (forall l: Line do !x.pending[l].valid end)
    & (forall m: MergeSlot do x.merge[m].state = M_IDLE end)
    & (forall t: Tag do !x.tags[t].busy end);
end;

-- CLOCK
-- One rule firing is one clk_core cycle. Every register's next value is
-- computed from the current state u into n, so the order of the steps below
-- does not matter except where a step reads n on purpose (a register that is
-- written and read through in the same cycle).
procedure clock(host: Request; back_end: boolean);
var
  n: Unit;
  e: Entry;
  s: PlbSlot;
  found: boolean;
  hold: boolean;
  done: boolean;
  stage_to_ingress: boolean;
  ingress_free: boolean;
  ingress_moves: boolean;
  ingress_written: boolean;
  oldest: 0..MERGE_SLOT_COUNT;
  f: Frame;
  a: Answer;
  c: Command;
  data: LineData;
  retire_now: boolean;
  retire_slot: MergeSlot;
begin
  n := u;

  -- TABLE WRITE PORT
  -- The waiting update of the lowest line is written into the array. The
  -- port is taken to write at every cycle rather than at every fourth: with
  -- forwarding, lookups cannot tell the difference, and without it one cycle
  -- of lag already shows the fault.
  found := false;
  for l: Line do
    if !found & u.pending[l].valid then
      found := true;
      n.table[l] := apply_update(u.table[l], u.pending[l]);
      clear_update(n.pending[l]);
    end;
  end;

  -- RETIRE AT THE TOP
  -- The retire event registered by the lane last cycle frees the slot, queues
  -- the table update and may complete the commit.
  if u.retire.valid then
    alias r: u.retire; p: n.pending[r.line] do
      if !p.valid then clear_update(p); end;
      p.valid := true;
      p.mask_clear := true;
      for w: Word do p.mask_set[w] := false; end;
      p.slot_write := true;
      undefine p.slot;
      if r.kind = CMD_FLIP then
        p.home_write := true;
        p.home := 1 - r.home;
      end;
      undefine n.directory[r.slot].owner;
      n.directory[r.slot].closing := false;
      n.commit_line[r.line] := C_RETIRED;
    end;
    undefine n.retire;
    n.retire.valid := false;
  end;

  -- COMMIT RESPONSE
  -- It leaves once every line of the transaction has retired and, with the
  -- fix, once every pointer swap has been written into the table.
  if n.commit_active
     & (forall l: Line do n.commit_line[l] = C_NONE | n.commit_line[l] = C_RETIRED end)
     & (!FIX_POINTER_BEFORE_RESPONSE | forall l: Line do !n.pending[l].valid | !n.pending[l].home_write end) then
    for l: Line do
      if n.commit_line[l] = C_RETIRED then
        if n.memory[l][n.table[l].home] != n.commit_expect[l] then
          error "commit response while a line of the transaction is not in media";
        end;
        n.committed[l] := n.commit_expect[l];
      end;
      n.commit_line[l] := C_NONE;
      undefine n.commit_expect[l];
    end;
    undefine n.tags[n.commit_tag];
    n.tags[n.commit_tag].busy := false;
    undefine n.commit_tag;
    undefine n.commit_threshold;
    n.commit_active := false;
  end;

  -- TOP STAGE
  -- The stage looks the line up, with the waiting updates forwarded, and acts
  -- in the same cycle. A held request stays in the stage. The lane's ingress
  -- register takes a new command when it is empty or its command enters a
  -- merge slot in this cycle.
  stage_to_ingress := false;
  ingress_written := false;
  ingress_moves := u.ingress.valid & exists m: MergeSlot do u.merge[m].state = M_IDLE end;
  ingress_free := !u.ingress.valid | ingress_moves;
  done := false;
  if u.stage.valid then
    alias r: u.stage do
      switch r.kind
      case REQ_WRITE:
        e := lookup(u, r.line);
        hold := u.commit_line[r.line] = C_QUEUED | u.commit_line[r.line] = C_ISSUED;
        if !hold then
          if !mask_empty(e.mask) then
            s := e.slot;
            hold := u.directory[s].pins > 0;
            if !hold & (isundefined(u.directory[s].owner) | u.directory[s].owner != r.line) then
              error "a WRITE stores into a PLB slot that its line does not own";
            end;
            found := true;
          else
            found := false;
            for k: PlbSlot do
              if !found & slot_available(u, (u.rotation + k) % PLB_SLOT_COUNT) then
                s := (u.rotation + k) % PLB_SLOT_COUNT;
                found := true;
              end;
            end;
            if !found then
              hold := u.commit_active | (exists k: PlbSlot do isundefined(u.directory[k].owner) end);
            end;
          end;
        end;

        if !hold then
          done := true;
          if found then
            if n.directory[s].pins > 0 then
              error "a pinned PLB slot is written";
            end;
            if mask_empty(e.mask) then
              n.directory[s].owner := r.line;
              n.directory[s].closing := false;
              n.rotation := (s + 1) % PLB_SLOT_COUNT;
            end;
            n.plb[s][r.word] := r.value;
            alias p: n.pending[r.line] do
              if !p.valid then clear_update(p); end;
              p.valid := true;
              p.mask_set[r.word] := true;
              if mask_empty(e.mask) then
                p.slot_write := true;
                p.slot := s;
              end;
            end;
            n.latest[r.line][r.word] := r.value;
          end;
          -- a refused WRITE changes nothing
        end;

      case REQ_READ:
        if ingress_free then
          e := lookup(u, r.line);
          clear_command(c);
          c.valid := true;
          c.kind := CMD_READ;
          c.line := r.line;
          c.tag := r.tag;
          c.mask := e.mask;
          c.home := e.home;
          c.pinned := false;
          if !mask_empty(e.mask) then
            c.slot := e.slot;
            c.pinned := true;
            n.directory[e.slot].pins := n.directory[e.slot].pins + 1;
          end;
          n.ingress := c;
          stage_to_ingress := true;
          ingress_written := true;
          n.tags[r.tag].expect := u.latest[r.line];
          done := true;
        end;

      case REQ_COMMIT:
        if !u.commit_active then
          done := true;
          if exists k: PlbSlot do !isundefined(u.directory[k].owner) & !u.directory[k].closing end then
            n.commit_active := true;
            n.commit_tag := r.tag;
            n.commit_threshold := r.threshold;
            for k: PlbSlot do
              if !isundefined(u.directory[k].owner) & !u.directory[k].closing then
                n.directory[k].closing := true;
                n.commit_line[u.directory[k].owner] := C_QUEUED;
                n.commit_expect[u.directory[k].owner] := u.latest[u.directory[k].owner];
              end;
            end;
          else
            undefine n.tags[r.tag];
            n.tags[r.tag].busy := false;
          end;
        end;
      end;
    end;
  end;
  if done then
    clear_request(n.stage);
  end;

  -- COMMIT SEQUENCER
  -- It issues one line per cycle to the lane when the stage does not.
  if ingress_free & !stage_to_ingress then
    found := false;
    for l: Line do
      if !found & u.commit_line[l] = C_QUEUED then
        found := true;
        e := lookup(u, l);
        if mask_empty(e.mask) then
          error "a committed line lost its mask bits before its merge";
        end;
        clear_command(c);
        c.valid := true;
        c.line := l;
        if dirty_count(e.mask) >= u.commit_threshold then
          c.kind := CMD_FLIP;
        else
          c.kind := CMD_MERGE;
        end;
        c.mask := e.mask;
        c.slot := e.slot;
        c.home := e.home;
        c.pinned := false;
        n.ingress := c;
        ingress_written := true;
        n.commit_line[l] := C_ISSUED;
      end;
    end;
  end;

  -- LANE INGRESS, CAM AND MERGE SLOT ALLOCATION
  -- The command compares its line against every busy merge slot, takes the
  -- bypass and enters a free slot, all in this cycle. With no free slot it
  -- stays in the ingress register.
  if u.ingress.valid then
    c := u.ingress;
    for m: MergeSlot do
      if u.merge[m].state != M_IDLE & u.merge[m].kind != CMD_READ & u.merge[m].line = c.line then
        if c.kind != CMD_READ then
          error "two merges of one line in flight";
        end;
        if CAM_BYPASS then
          if !mask_empty(c.mask) & !mask_empty(u.merge[m].mask) & c.slot != u.merge[m].slot then
            error "the bypass selects a slot other than the pinned one";
          end;
          c.mask := u.merge[m].mask;
          c.home := u.merge[m].home;
          if !mask_empty(u.merge[m].mask) then c.slot := u.merge[m].slot; end;
        end;
      end;
    end;
    found := false;
    for m: MergeSlot do
      if !found & u.merge[m].state = M_IDLE then
        found := true;
        alias x: n.merge[m] do
          undefine x;
          x.state := M_GATHER;
          x.rank := busy_slots(u);
          x.kind := c.kind;
          x.line := c.line;
          if c.kind = CMD_READ then x.tag := c.tag; end;
          x.mask := c.mask;
          if !mask_empty(c.mask) then x.slot := c.slot; end;
          x.home := c.home;
          x.pinned := c.pinned;
          x.home_state := P_NEED;
          if mask_empty(c.mask) then
            x.shadow_state := P_DONE;
          else
            x.shadow_state := P_NEED;
          end;
        end;
      end;
    end;
    if found & !ingress_written then
      clear_command(n.ingress);
    end;
  end;

  -- PLB READ PIPELINE
  -- Request register, macro read with its output register beside the macro,
  -- then the lane's input register. Reads return in request order.
  if u.plb_output.valid then
    alias x: n.merge[u.plb_output.merge] do
      if x.shadow_state != P_WAIT then
        error "PLB data for a merge slot that waits for none";
      end;
      x.shadow := u.plb_output.data;
      x.shadow_state := P_DONE;
    end;
  end;
  undefine n.plb_output;
  n.plb_output.valid := false;
  if u.plb_request.valid then
    n.plb_output.valid := true;
    n.plb_output.merge := u.plb_request.merge;
    n.plb_output.data := u.plb[u.plb_request.slot];
  end;
  undefine n.plb_request;
  n.plb_request.valid := false;
  oldest := MERGE_SLOT_COUNT;
  for m: MergeSlot do
    if u.merge[m].state = M_GATHER & u.merge[m].shadow_state = P_NEED
       & (oldest = MERGE_SLOT_COUNT | u.merge[m].rank < oldest) then
      oldest := u.merge[m].rank;
    end;
  end;
  for m: MergeSlot do
    if oldest != MERGE_SLOT_COUNT & u.merge[m].state = M_GATHER
       & u.merge[m].shadow_state = P_NEED & u.merge[m].rank = oldest then
      n.plb_request.valid := true;
      n.plb_request.merge := m;
      n.plb_request.slot := u.merge[m].slot;
      n.merge[m].shadow_state := P_WAIT;
    end;
  end;

  -- LANE RECEIVER
  -- The answer at the head of the receive buffer is taken in this cycle, and
  -- the back end may fill the place behind it in the same cycle.
  retire_now := false;
  if u.rx_count > 0 then
    a := u.rx[0];
    for i: 0..RX_CAPACITY-1 do
      if i < RX_CAPACITY-1 then n.rx[i] := u.rx[i+1]; end;
    end;
    undefine n.rx[RX_CAPACITY-1];
    n.rx_count := u.rx_count - 1;
    if FIX_STALE_COUNT & u.stale > 0 then
      n.stale := u.stale - 1;
    else
      alias x: n.merge[a.merge] do
        if a.kind = ANSWER_READ_DATA then
          if u.merge[a.merge].state != M_GATHER | u.merge[a.merge].home_state != P_WAIT then
            error "read data for a merge slot that waits for none";
          end;
          x.data := a.data;
          x.home_state := P_DONE;
        else
          if u.merge[a.merge].state != M_ACK_WAIT then
            error "write acknowledgement for a merge slot that waits for none";
          end;
          retire_now := true;
          retire_slot := a.merge;
        end;
      end;
    end;
  end;

  -- MEDIA BACK END
  -- When it acts, it takes the frame at the head of the link.
  if back_end then
    f := u.tx[0];
    for i: 0..TX_CAPACITY-1 do
      if i < TX_CAPACITY-1 then n.tx[i] := u.tx[i+1]; end;
    end;
    undefine n.tx[TX_CAPACITY-1];
    n.tx_count := u.tx_count - 1;
    undefine a;
    a.merge := f.merge;
    if f.kind = FRAME_READ then
      a.kind := ANSWER_READ_DATA;
      a.data := u.memory[f.line][f.pointer];
      n.rx[n.rx_count] := a;
      n.rx_count := n.rx_count + 1;
    elsif f.ending = END_LAST then
      n.memory[f.line][f.pointer] := f.data;
      if f.pointer = settled_home(u, f.line) then
        if !(f.data = u.committed[f.line]
                | ((u.commit_line[f.line] = C_ISSUED | u.commit_line[f.line] = C_RETIRED)
                   & f.data = u.commit_expect[f.line])) then
          error "a write frame puts data that no commit made into a home line";
        end;
      end;
      if FIX_RETIRE_ON_ACK then
        a.kind := ANSWER_ACK;
        n.rx[n.rx_count] := a;
        n.rx_count := n.rx_count + 1;
      end;
    end;
  end;

  -- MERGE SLOTS
  -- Home reads leave in command order. A slot with both parts builds its
  -- line in the next cycle: a READ responds, a merge or flip sends its frame.
  oldest := MERGE_SLOT_COUNT;
  for m: MergeSlot do
    if u.merge[m].state = M_GATHER & u.merge[m].home_state = P_NEED
       & (oldest = MERGE_SLOT_COUNT | u.merge[m].rank < oldest) then
      oldest := u.merge[m].rank;
    end;
  end;
  for m: MergeSlot do
    alias x: u.merge[m]; y: n.merge[m] do
      if x.state = M_GATHER & x.home_state = P_NEED & x.rank = oldest
         & n.tx_count < TX_CAPACITY
         & !(n.tx_count > 0 & n.tx[n.tx_count - 1].ending = END_OPEN) then
        undefine f;
        f.kind := FRAME_READ;
        f.merge := m;
        f.line := x.line;
        f.pointer := x.home;
        f.ending := END_LAST;
        n.tx[n.tx_count] := f;
        n.tx_count := n.tx_count + 1;
        y.home_state := P_WAIT;

      elsif x.state = M_GATHER & x.home_state = P_DONE & x.shadow_state = P_DONE then
        data := x.data;
        for w: Word do
          if x.mask[w] then
            if isundefined(x.shadow[w]) then
              error "a shadow word was read from a PLB slot that never held it";
            end;
            data[w] := x.shadow[w];
          end;
        end;
        if x.kind = CMD_READ then
          if data != u.tags[x.tag].expect then
            error "READ returns data that differ from the latest WRITEs";
          end;
          undefine n.tags[x.tag];
          n.tags[x.tag].busy := false;
          if x.pinned then
            n.directory[x.slot].pins := n.directory[x.slot].pins - 1;
          end;
          undefine y;
          y.state := M_IDLE;
        else
          y.data := data;
          undefine y.shadow;
          y.state := M_HEADER;
        end;

      elsif x.state = M_HEADER & n.tx_count < TX_CAPACITY
            & !(n.tx_count > 0 & n.tx[n.tx_count - 1].ending = END_OPEN) then
        undefine f;
        f.kind := FRAME_WRITE;
        f.merge := m;
        f.line := x.line;
        if x.kind = CMD_FLIP then f.pointer := 1 - x.home; else f.pointer := x.home; end;
        f.ending := END_OPEN;
        n.tx[n.tx_count] := f;
        n.tx_count := n.tx_count + 1;
        y.state := M_DATA;

      elsif x.state = M_DATA then
        for i: 0..TX_CAPACITY-1 do
          if i < n.tx_count & n.tx[i].ending = END_OPEN then
            n.tx[i].data := x.data;
            n.tx[i].ending := END_LAST;
          end;
        end;
        if FIX_RETIRE_ON_ACK then
          y.state := M_ACK_WAIT;
        else
          retire_now := true;
          retire_slot := m;
        end;
      end;
    end;
  end;

  -- RETIRE EVENT TO THE TOP
  if retire_now then
    alias x: u.merge[retire_slot] do
      n.retire.valid := true;
      n.retire.line := x.line;
      n.retire.kind := x.kind;
      n.retire.slot := x.slot;
      n.retire.home := x.home;
      if FIX_RETIRE_ON_ACK then
        if n.memory[x.line][x.kind = CMD_FLIP ? 1 - x.home : x.home] != u.commit_expect[x.line] then
          error "home line differs from the committed data at retire";
        end;
      end;
    end;
    undefine n.merge[retire_slot];
    n.merge[retire_slot].state := M_IDLE;
  end;

  -- merge slot ranks close up behind slots that went idle
  for m: MergeSlot do
    if n.merge[m].state != M_IDLE then
      n.merge[m].rank := 0;
      for k: MergeSlot do
        if k != m & n.merge[k].state != M_IDLE & u.merge[k].state != M_IDLE
           & (u.merge[m].state = M_IDLE | u.merge[k].rank < u.merge[m].rank) then
          n.merge[m].rank := n.merge[m].rank + 1;
        end;
      end;
    end;
  end;

  -- HOST
  -- A request is taken when the stage is free at the end of the cycle.
  if host.valid & !n.stage.valid then
    n.requests_left := u.requests_left - 1;
    n.stage := host;
    if host.kind != REQ_WRITE then
      n.tags[host.tag].busy := true;
    end;
  end;

  -- A slot that is free and unpinned at the end of the cycle has no contents
  -- that anyone can still read, so they are dropped from the state.
  for k: PlbSlot do
    if isundefined(n.directory[k].owner) & n.directory[k].pins = 0 then
      undefine n.plb[k];
    end;
  end;

  -- PROGRESS
  -- Once the environment is quiet every cycle must change something until
  -- the unit is idle.
  if !u.active & n = u then
    error "no progress while work is outstanding";
  end;

  u := n;
end;

-- ENVIRONMENT CHOICES
-- While the environment is quiet the back end acts at every chance, so that
-- only one cycle rule is enabled.
function back_end_can_act(): boolean;
begin
  return u.tx_count > 0 & u.tx[0].ending != END_OPEN;
end;

function choices_allowed(back_end: boolean): boolean;
begin
  if back_end & !back_end_can_act() then return false; end;
  if !u.active then
    return !quiescent(u) & back_end = back_end_can_act();
  end;
  return true;
end;

procedure host_request(var r: Request; kind: RequestKind);
begin
  undefine r;
  r.valid := true;
  r.kind := kind;
end;

-- CYCLE RULES
ruleset back_end: boolean do
  rule "cycle, no host request"
    choices_allowed(back_end)
  ==>
  var r: Request;
  begin
    clear_request(r);
    clock(r, back_end);
  end;

  ruleset l: Line; w: Word do
    rule "cycle, host sends WRITE"
      u.active & u.requests_left > 0 & choices_allowed(back_end)
    ==>
    var r: Request;
    begin
      host_request(r, REQ_WRITE);
      r.line := l;
      r.word := w;
      r.value := 1 - u.latest[l][w];
      clock(r, back_end);
    end;
  end;

  ruleset t: Tag; l: Line do
    rule "cycle, host sends READ"
      u.active & u.requests_left > 0 & !u.tags[t].busy & choices_allowed(back_end)
    ==>
    var r: Request;
    begin
      host_request(r, REQ_READ);
      r.line := l;
      r.tag := t;
      clock(r, back_end);
    end;
  end;

  ruleset t: Tag; threshold: Threshold do
    rule "cycle, host sends COMMIT"
      u.active & u.requests_left > 0 & !u.tags[t].busy & choices_allowed(back_end)
    ==>
    var r: Request;
    begin
      host_request(r, REQ_COMMIT);
      r.tag := t;
      r.threshold := threshold;
      clock(r, back_end);
    end;
  end;
end;

rule "environment goes quiet"
  u.active
==>
begin
  u.active := false;
end;

-- ANSWERS OWED
function answers_owed(x: Unit): 0..TX_CAPACITY + RX_CAPACITY;
var count: 0..TX_CAPACITY + RX_CAPACITY;
begin
  count := x.rx_count;
  for i: 0..TX_CAPACITY-1 do
    if i < x.tx_count then
      if x.tx[i].kind = FRAME_READ | (FIX_RETIRE_ON_ACK & x.tx[i].ending = END_LAST) then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function complete_write_in_link(x: Unit): boolean;
begin
  return exists i: 0..TX_CAPACITY-1 do
    i < x.tx_count & x.tx[i].kind = FRAME_WRITE & x.tx[i].ending = END_LAST
  end;
end;

-- MEDIA RESET
-- Both ends of the link restart. Every merge not yet acknowledged and every
-- READ still waiting for home data start again from the home read. A merge
-- also reads its shadow words again.
rule "media reset"
  u.active & u.with_resets
==>
begin
  undefine u.tx;
  u.tx_count := 0;
  undefine u.rx;
  u.rx_count := 0;
  u.stale := 0;
  for m: MergeSlot do
    alias x: u.merge[m] do
      if x.state = M_GATHER & x.home_state = P_WAIT then
        x.home_state := P_NEED;
      end;
      if x.state = M_HEADER | x.state = M_DATA | x.state = M_ACK_WAIT then
        x.state := M_GATHER;
        x.home_state := P_NEED;
        x.shadow_state := P_NEED;
        undefine x.data;
      end;
    end;
  end;
end;

-- CORE RESET
-- Every clk_core register is cleared, the table sweep clears masks and slots
-- but keeps the pointers in the array, and updates still waiting for the table
-- port are lost. The media side keeps running. A core reset while a complete
-- write frame is in the link is left to the message model, where such a frame
-- gives its line two legal values until it lands.
rule "core reset"
  u.active & u.with_resets & !complete_write_in_link(u)
==>
var v: LineData;
begin
  for l: Line do
    v := u.memory[l][u.table[l].home];
    if !(v = u.committed[l]
         | ((u.commit_line[l] = C_ISSUED | u.commit_line[l] = C_RETIRED) & v = u.commit_expect[l])) then
      error "a core reset leaves a home line that no commit made";
    end;
    u.committed[l] := v;
    u.latest[l] := v;
  end;

  if u.tx_count > 0 & u.tx[u.tx_count - 1].ending = END_OPEN then
    if FIX_ABORT then
      u.tx[u.tx_count - 1].ending := END_ABORT;
    else
      -- the plan before the abort ends the frame with a last flit of
      -- whatever the media register holds
      u.tx[u.tx_count - 1].ending := END_LAST;
      for w: Word do u.tx[u.tx_count - 1].data[w] := 1 - u.committed[u.tx[u.tx_count - 1].line][w]; end;
    end;
  end;
  u.stale := answers_owed(u);

  clear_request(u.stage);
  for l: Line do
    for w: Word do u.table[l].mask[w] := false; end;
    undefine u.table[l].slot;
    clear_update(u.pending[l]);
    u.commit_line[l] := C_NONE;
  end;
  undefine u.directory;
  for s: PlbSlot do
    u.directory[s].closing := false;
    u.directory[s].pins := 0;
  end;
  undefine u.plb;
  u.rotation := 0;
  u.commit_active := false;
  undefine u.commit_tag;
  undefine u.commit_threshold;
  undefine u.commit_expect;
  undefine u.plb_request;
  u.plb_request.valid := false;
  undefine u.plb_output;
  u.plb_output.valid := false;
  undefine u.retire;
  u.retire.valid := false;
  clear_command(u.ingress);
  undefine u.merge;
  for m: MergeSlot do u.merge[m].state := M_IDLE; end;
  undefine u.tags;
  for t: Tag do u.tags[t].busy := false; end;
end;

-- STARTSTATES
-- The protocol start has no resets. The reset start has rst_core_n and
-- rst_media_n, each alone, between any two cycles, with fewer host requests.
ruleset start_with_resets: boolean do
startstate "power-up with configured pointers"
begin
  undefine u;
  clear_request(u.stage);
  for l: Line do
    for w: Word do u.table[l].mask[w] := false; end;
    u.table[l].home := 0;
    clear_update(u.pending[l]);
  end;
  for s: PlbSlot do
    u.directory[s].closing := false;
    u.directory[s].pins := 0;
  end;
  u.rotation := 0;
  u.commit_active := false;
  for l: Line do u.commit_line[l] := C_NONE; end;
  u.plb_request.valid := false;
  u.plb_output.valid := false;
  u.retire.valid := false;
  clear_command(u.ingress);
  for m: MergeSlot do u.merge[m].state := M_IDLE; end;
  u.tx_count := 0;
  u.rx_count := 0;
  u.stale := 0;
  for l: Line do
    for w: Word do
      u.memory[l][0][w] := 0;
      u.latest[l][w] := 0;
      u.committed[l][w] := 0;
    end;
  end;
  for t: Tag do u.tags[t].busy := false; end;
  u.requests_left := start_with_resets ? RESET_REQUESTS : HOST_REQUESTS;
  u.active := true;
  u.with_resets := start_with_resets;
end;
end;

-- OWNERSHIP
invariant "no two lines share a PLB slot"
  forall a: Line do forall b: Line do
    (a != b & !settled_mask_empty(u, a) & !settled_mask_empty(u, b))
      -> settled_slot(u, a) != settled_slot(u, b)
  end end;

invariant "a line's slot is owned by that line"
  forall l: Line do
    !settled_mask_empty(u, l)
      -> (!isundefined(u.directory[settled_slot(u, l)].owner) & u.directory[settled_slot(u, l)].owner = l)
  end;

invariant "a slot in use belongs to its line's table entry"
  forall s: PlbSlot do
    !isundefined(u.directory[s].owner)
      -> (!settled_mask_empty(u, u.directory[s].owner) & settled_slot(u, u.directory[s].owner) = s)
  end;

invariant "a pinned slot is not free for allocation"
  forall s: PlbSlot do
    u.directory[s].pins > 0 -> !slot_available(u, s)
  end;
