-- ============================================================================
-- handover.m : credit, beat and plane handover messages
-- ============================================================================

-- ============================================================================
-- Sizes and rule switches
-- ============================================================================

const
  HEADS       : 2;
  PLANES      : 2;
  LINES       : 2;
  CAPACITY    : 2;
  FETCH_DEPTH : 4;
  RESETS      : 1;

  -- The destination of a move is requested (sl_active) when the old slot is
  -- done, or with EARLY_REQUEST at once. Both forms must pass.
  EARLY_REQUEST    : false;

  -- Each switch is true for the rule as specified. A false switch restores
  -- the earlier or broken form of the rule, which must fail.
  RESERVE_TARGET   : true;
  LIVE_SLOT_TAKEN  : true;
  DROP_BY_ROUTE    : true;
  DRAIN_WINDOW     : true;
  BIST_AFTER_DRAIN : true;
  OFF_REFUSED      : true;
  BIST_REFUSED     : true;
  IN_USE_BY_TABLE  : true;

type
  HeadId     : 0..HEADS-1;
  PlaneId    : 0..PLANES-1;
  LineId     : 0..LINES-1;
  Raster     : 0..LINES;
  Position   : 0..2*LINES-1;
  Credits    : 0..CAPACITY;
  SlotIndex  : 0..CAPACITY-1;
  FetchIndex : 0..FETCH_DEPTH-1;
  FetchCount : 0..FETCH_DEPTH;

  Request : enum { IDLE, ASSIGN, MOVE, RELEASE };

  -- frame is the frame number modulo 2, epoch counts core resets modulo 2
  Beat : record
    epoch : boolean;
    frame : boolean;
    line  : LineId;
  end;

  Plane : record
    owned        : boolean;
    owner        : HeadId;
    request      : Request;
    target       : HeadId;
    stopping     : boolean;
    old_done     : boolean;
    frame        : boolean;
    line         : LineId;
    outstanding  : Credits;
    synced       : boolean;
    ingress      : Beat;
    ingress_full : boolean;
    fetch        : array [FetchIndex] of Beat;
    fetch_count  : FetchCount;
  end;

  -- one slot per head
  Head : record
    on_reg    : boolean;
    on        : boolean;
    bist      : boolean;
    raster    : Raster;
    active    : boolean;
    live      : boolean;
    seen_live : boolean;
    plane     : PlaneId;
    buffer    : array [SlotIndex] of Beat;
    count     : Credits;
    debt      : LineId;
    next_line : LineId;
  end;

var
  planes      : array [PlaneId] of Plane;
  heads       : array [HeadId] of Head;
  epoch       : boolean;
  drain       : boolean;
  drain_held  : boolean;
  top_bist    : boolean;
  write_ok    : boolean;
  resets_left : 0..RESETS;

-- ============================================================================
-- Top state as seen by its rules
-- ============================================================================

function position(frame : boolean; line : LineId) : Position;
begin
  if frame then
    return LINES + line;
  else
    return line;
  endif;
end;

-- The beat that the crossbar must deliver next is the credited one that is
-- oldest, so it follows from the credit counter and the outstanding count.
function expected_position(p : PlaneId) : Position;
begin
  return (position(planes[p].frame, planes[p].line) + 2*LINES - planes[p].outstanding) % (2*LINES);
end;

function reserved(p : PlaneId; h : HeadId) : boolean;
begin
  if planes[p].request = ASSIGN then
    return planes[p].target = h;
  elsif planes[p].request = MOVE then
    return planes[p].target = h & (RESERVE_TARGET | planes[p].old_done);
  else
    return false;
  endif;
end;

function requesting(p : PlaneId; h : HeadId) : boolean;
begin
  if planes[p].request = ASSIGN then
    return planes[p].target = h;
  elsif planes[p].request = MOVE then
    return planes[p].target = h
           & ((EARLY_REQUEST & RESERVE_TARGET) | planes[p].old_done);
  else
    return false;
  endif;
end;

function owning(p : PlaneId; h : HeadId) : boolean;
begin
  return planes[p].owned & planes[p].owner = h;
end;

function sl_active(h : HeadId) : boolean;
begin
  return exists p : PlaneId do
           (owning(p, h) & !planes[p].old_done) | requesting(p, h)
         end;
end;

function slot_taken(h : HeadId) : boolean;
begin
  return (exists p : PlaneId do owning(p, h) | reserved(p, h) end)
         | (LIVE_SLOT_TAKEN & heads[h].seen_live);
end;

-- a head with a slot in use cannot be switched off or tested
function in_use(h : HeadId) : boolean;
begin
  if IN_USE_BY_TABLE then
    return (exists p : PlaneId do owning(p, h) | reserved(p, h) end)
           | heads[h].seen_live;
  else
    return sl_active(h) | heads[h].seen_live;
  endif;
end;

function exhausted(p : PlaneId) : boolean;
begin
  return planes[p].stopping & planes[p].line = 0;
end;

function running(p : PlaneId) : boolean;
begin
  return planes[p].owned & heads[planes[p].owner].seen_live & !exhausted(p);
end;

function routed(p : PlaneId) : boolean;
begin
  return planes[p].owned & heads[planes[p].owner].seen_live;
end;

function accepting(p : PlaneId) : boolean;
begin
  if DROP_BY_ROUTE then
    return routed(p);
  else
    return running(p);
  endif;
end;

function old_beats_owed() : boolean;
begin
  return exists p : PlaneId do
           exists i : FetchIndex do
             i < planes[p].fetch_count & planes[p].fetch[i].epoch != epoch
           end
         end;
end;

function settled() : boolean;
begin
  return forall h : HeadId do
           heads[h].active = sl_active(h)
           & heads[h].seen_live = heads[h].live
           & heads[h].on = heads[h].on_reg
         end;
end;

-- ============================================================================
-- Start state and core reset
-- ============================================================================

procedure reset_plane(p : PlaneId);
begin
  planes[p].owned := false;
  undefine planes[p].owner;
  planes[p].request := IDLE;
  undefine planes[p].target;
  planes[p].stopping := false;
  planes[p].old_done := false;
  planes[p].frame := false;
  planes[p].line := 0;
  planes[p].outstanding := 0;
  planes[p].synced := false;
  undefine planes[p].ingress;
  planes[p].ingress_full := false;
end;

procedure clear_slot(h : HeadId);
begin
  heads[h].live := false;
  undefine heads[h].plane;
  undefine heads[h].buffer;
  heads[h].count := 0;
  heads[h].debt := 0;
  heads[h].next_line := 0;
end;

procedure reset_head(h : HeadId);
begin
  heads[h].on_reg := false;
  heads[h].on := false;
  heads[h].bist := false;
  undefine heads[h].raster;
  heads[h].active := false;
  heads[h].seen_live := false;
  clear_slot(h);
end;

startstate
begin
  for p : PlaneId do
    reset_plane(p);
    undefine planes[p].fetch;
    planes[p].fetch_count := 0;
  endfor;
  for h : HeadId do
    reset_head(h);
  endfor;
  epoch := false;
  drain := false;
  drain_held := false;
  top_bist := false;
  write_ok := true;
  resets_left := RESETS;
end;

-- The fetch engine keeps its queues across the reset and still owes them.
rule "core reset"
  resets_left > 0
==>
begin
  cover "core reset with beats owed"
    exists p : PlaneId do planes[p].fetch_count > 0 & planes[p].owned end;
  for p : PlaneId do
    reset_plane(p);
  endfor;
  for h : HeadId do
    reset_head(h);
  endfor;
  epoch := !epoch;
  drain := DRAIN_WINDOW;
  drain_held := false;
  top_bist := false;
  write_ok := true;
  resets_left := resets_left - 1;
end;

-- The window outlasts the fetch latency bound, which counts only cycles with
-- plK_ready high, so it ends with no old beat owed unless a BIST held ready low.
rule "drain window ends"
  drain & (drain_held | !old_beats_owed())
==>
begin
  drain := false;
end;

-- ============================================================================
-- Ring writes
-- ============================================================================

-- Ring writes reach the top at least 35 cycles apart, longer than the
-- sl_active to sl_live loop and the head switch-on, so each write sees these
-- signals settled.
rule "writes settle"
  !write_ok & settled()
==>
begin
  write_ok := true;
end;

ruleset p : PlaneId; h : HeadId do
  rule "PL_OWNER assign"
    write_ok
    & planes[p].request = IDLE
    & heads[h].on_reg
    & !heads[h].bist
    & !slot_taken(h)
    & !top_bist
    & !owning(p, h)
  ==>
  begin
    if planes[p].owned then
      cover "handover requested" heads[planes[p].owner].seen_live;
      planes[p].request := MOVE;
      planes[p].stopping := true;
    else
      planes[p].request := ASSIGN;
    endif;
    planes[p].target := h;
    write_ok := false;
  end;
end;

ruleset p : PlaneId do
  rule "PL_OWNER release"
    write_ok
    & planes[p].request = IDLE
    & planes[p].owned
    & !top_bist
  ==>
  begin
    planes[p].request := RELEASE;
    planes[p].stopping := true;
    write_ok := false;
  end;
end;

ruleset h : HeadId do
  rule "HEAD_CTRL on"
    write_ok & !heads[h].on_reg & !heads[h].bist
  ==>
  begin
    heads[h].on_reg := true;
    write_ok := false;
  end;

  rule "HEAD_CTRL off"
    write_ok & heads[h].on_reg & !heads[h].bist
    & (!OFF_REFUSED | !in_use(h))
  ==>
  begin
    heads[h].on_reg := false;
    write_ok := false;
  end;

  rule "BIST_CTRL head start"
    write_ok & heads[h].on_reg & !heads[h].bist
    & (!BIST_REFUSED | !in_use(h))
  ==>
  begin
    assert !heads[h].live "head BIST started with a live slot";
    heads[h].bist := true;
    write_ok := false;
  end;

  rule "head BIST ends"
    heads[h].bist
  ==>
  begin
    heads[h].bist := false;
  end;
end;

rule "BIST_CTRL top start"
  write_ok & !top_bist
  & (forall p : PlaneId do !planes[p].owned & planes[p].request = IDLE end)
  & !(BIST_AFTER_DRAIN & drain)
==>
begin
  for p : PlaneId do
    assert !planes[p].ingress_full "top BIST started with a beat held";
  endfor;
  top_bist := true;
  if drain then
    drain_held := true;
  endif;
  write_ok := false;
end;

rule "top BIST ends"
  top_bist
==>
begin
  top_bist := false;
end;

-- ============================================================================
-- Handover sequencer
-- ============================================================================

ruleset p : PlaneId do
  rule "assign done"
    planes[p].request = ASSIGN & heads[planes[p].target].seen_live
  ==>
  begin
    planes[p].owned := true;
    planes[p].owner := planes[p].target;
    planes[p].request := IDLE;
    undefine planes[p].target;
  end;

  -- step 3: every credited beat delivered
  rule "old slot done"
    (planes[p].request = MOVE | planes[p].request = RELEASE)
    & !planes[p].old_done
    & exhausted(p)
    & planes[p].outstanding = 0
    & !planes[p].ingress_full
  ==>
  begin
    if planes[p].request = RELEASE then
      planes[p].owned := false;
      undefine planes[p].owner;
      planes[p].request := IDLE;
      planes[p].stopping := false;
      planes[p].synced := false;
    else
      planes[p].old_done := true;
    endif;
  end;

  -- step 4: route to the new slot, next credit carries fc_sof
  rule "move done"
    planes[p].request = MOVE & planes[p].old_done
    & heads[planes[p].target].seen_live
  ==>
  begin
    cover "plane moved between heads" true;
    planes[p].owner := planes[p].target;
    planes[p].request := IDLE;
    undefine planes[p].target;
    planes[p].old_done := false;
    planes[p].stopping := false;
  end;
end;

-- ============================================================================
-- Credits, fetch engine, ingress and crossbar
-- ============================================================================

ruleset p : PlaneId do
  rule "credit"
    running(p) & !drain & !top_bist
    & heads[planes[p].owner].count + planes[p].outstanding + 1 <= CAPACITY
  ==>
  var
    beat : Beat;
  begin
    assert planes[p].fetch_count < FETCH_DEPTH "fetch queue overflow";
    beat.epoch := epoch;
    beat.frame := planes[p].frame;
    beat.line := planes[p].line;
    planes[p].fetch[planes[p].fetch_count] := beat;
    planes[p].fetch_count := planes[p].fetch_count + 1;
    planes[p].outstanding := planes[p].outstanding + 1;

    if planes[p].line = LINES - 1 then
      planes[p].line := 0;
      planes[p].frame := !planes[p].frame;
    else
      planes[p].line := planes[p].line + 1;
    endif;
  end;

  rule "fetch beat"
    planes[p].fetch_count > 0 & !top_bist
    & (drain | !planes[p].ingress_full)
  ==>
  var
    beat : Beat;
  begin
    beat := planes[p].fetch[0];
    for i : FetchIndex do
      if i + 1 < planes[p].fetch_count then
        planes[p].fetch[i] := planes[p].fetch[i + 1];
      endif;
    endfor;
    planes[p].fetch_count := planes[p].fetch_count - 1;
    undefine planes[p].fetch[planes[p].fetch_count];

    cover "owed beat dropped in the drain window" drain & beat.epoch != epoch;
    if !drain & accepting(p) & (planes[p].synced | beat.line = 0) then
      planes[p].ingress := beat;
      planes[p].ingress_full := true;
      planes[p].synced := true;
    endif;
  end;

  rule "crossbar beat"
    planes[p].ingress_full & routed(p)
    & heads[planes[p].owner].on & !heads[planes[p].owner].bist
    & heads[planes[p].owner].count < CAPACITY
  ==>
  var
    h    : HeadId;
    beat : Beat;
  begin
    h := planes[p].owner;
    beat := planes[p].ingress;
    undefine planes[p].ingress;
    planes[p].ingress_full := false;

    assert planes[p].outstanding > 0 "beat delivered without a credit";
    assert beat.epoch = epoch "beat from before the core reset delivered";
    assert position(beat.frame, beat.line) = expected_position(p) "beat out of order";
    planes[p].outstanding := planes[p].outstanding - 1;

    assert heads[h].live "beat for a slot that is not live";
    assert isundefined(heads[h].plane) | heads[h].plane = p "slot holds two planes";
    assert beat.line = heads[h].next_line "slot stream does not start at a frame";
    heads[h].plane := p;
    heads[h].next_line := (beat.line + 1) % LINES;

    if heads[h].debt > 0 then
      cover "beat discarded after an underrun" true;
      heads[h].debt := heads[h].debt - 1;
    else
      heads[h].buffer[heads[h].count] := beat;
      heads[h].count := heads[h].count + 1;
    endif;
  end;
end;

-- ============================================================================
-- Head and its slot
-- ============================================================================

ruleset h : HeadId do
  rule "sl_active reaches head"
    heads[h].active != sl_active(h)
  ==>
  begin
    heads[h].active := sl_active(h);
  end;

  rule "sl_live reaches top"
    heads[h].seen_live != heads[h].live
  ==>
  begin
    heads[h].seen_live := heads[h].live;
  end;

  -- local reset, then the raster starts at a frame boundary
  rule "hd_on applied"
    heads[h].on != heads[h].on_reg
  ==>
  begin
    assert !heads[h].live "head switched off with a live slot";
    heads[h].on := heads[h].on_reg;
    clear_slot(h);
    if heads[h].on then
      heads[h].raster := LINES;
    else
      undefine heads[h].raster;
    endif;
  end;

  -- An underrun leaves the plane transparent and the later beats of the
  -- line are discarded on arrival to keep the plane aligned.
  rule "display line"
    heads[h].on & heads[h].raster < LINES
  ==>
  begin
    if heads[h].live then
      if heads[h].count > 0 then
        assert heads[h].buffer[0].line = heads[h].raster "torn or repeated line";
        for i : SlotIndex do
          if i + 1 < heads[h].count then
            heads[h].buffer[i] := heads[h].buffer[i + 1];
          endif;
        endfor;
        heads[h].count := heads[h].count - 1;
        undefine heads[h].buffer[heads[h].count];
      else
        heads[h].debt := (heads[h].debt + 1) % LINES;
      endif;
    endif;
    heads[h].raster := heads[h].raster + 1;
  end;

  rule "frame boundary"
    heads[h].on & heads[h].raster = LINES
  ==>
  begin
    heads[h].raster := 0;
    cover "whole frame held after sl_active low"
      heads[h].live & !heads[h].active & heads[h].count = LINES;
    if heads[h].live & !heads[h].active & heads[h].count = 0 then
      assert heads[h].next_line = 0 "slot released in mid-frame";
      clear_slot(h);
    elsif !heads[h].live & heads[h].active & !heads[h].bist then
      clear_slot(h);
      heads[h].live := true;
    endif;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "one plane per slot"
  forall h : HeadId do
    forall p : PlaneId do
      forall q : PlaneId do
        p < q -> !((owning(p, h) | reserved(p, h)) & (owning(q, h) | reserved(q, h)))
      end
    end
  end;

invariant "no slot requested at a head that is off"
  forall h : HeadId do
    sl_active(h) -> heads[h].on_reg
  end;

invariant "credits fit the slot"
  forall p : PlaneId do
    routed(p) -> heads[planes[p].owner].count + planes[p].outstanding <= CAPACITY
  end;

invariant "no live slot during head BIST"
  forall h : HeadId do
    heads[h].bist -> !heads[h].live
  end;

ruleset p : PlaneId do
  liveness "owner request completes"
    planes[p].request = IDLE;
end;

liveness "drain window ends"
  !drain;

liveness "all beats drain"
  forall p : PlaneId do
    planes[p].fetch_count = 0 & !planes[p].ingress_full & planes[p].request = IDLE
  end
  & forall h : HeadId do heads[h].count = 0 end;
