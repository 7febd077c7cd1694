-- ============================================================================
-- arbiter.m : credit arbiter pipeline, cycle by cycle
-- ============================================================================

-- ============================================================================
-- Sizes and rule switches
-- ============================================================================

-- Sizes are in beats. The burst is cut from 8 beats to 2 and the margin
-- from 16 beats to 4, which keeps the margin at two bursts.
const
  BURST      : 2;
  BURSTS     : 2;
  FRAME      : BURST * BURSTS;
  MARGIN     : 4;
  CAPACITY   : 8;
  HEAD_DELAY : 2;
  INGRESS    : 2;
  FE_SLACK   : 2;
  FE_WINDOW  : 3;

  -- The destination of a move is requested (sl_active) when the old slot is
  -- done, or with EARLY_REQUEST at once. Both forms must pass.
  EARLY_REQUEST : false;

  -- Each switch is true for the rule as specified. A false switch restores
  -- the earlier or broken form of the rule, which must fail.
  STALE_MASK    : true;
  MASK_AT_GRANT : true;
  STOP_AT_GRANT : true;

type
  SlotId    : 0..1;
  Beats     : 0..CAPACITY;
  BurstId   : 0..BURSTS-1;
  FramePos  : 0..FRAME-1;
  PipeIndex : 0..HEAD_DELAY-1;
  Fill      : 0..INGRESS;
  Late      : 0..FE_SLACK;
  LowCycles : 0..FE_WINDOW+1;

  -- slot 0 is on head 0 and slot 1 on head 1
  Slot : record
    level     : Beats;
    pipe      : array [PipeIndex] of boolean;
    captured  : Beats;
    active    : boolean;
    live      : boolean;
    seen_live : boolean;
    next_pos  : FramePos;
  end;

-- The plane under test moves between the two slots. Every other plane is
-- seen only as a winner of the last compare or of a crossbar lane.
var
  owner       : SlotId;
  moving      : boolean;
  old_done    : boolean;
  burst       : BurstId;
  outstanding : Beats;
  owed        : Beats;
  ingress     : Fill;
  fe_ready    : boolean;
  late        : Late;
  low_cycles  : LowCycles;
  granted_1   : boolean;
  granted_2   : boolean;
  request_3   : boolean;
  request_4   : boolean;
  fc_valid    : boolean;
  slots       : array [SlotId] of Slot;

-- ============================================================================
-- Tables as read by the pipeline
-- ============================================================================

function target() : SlotId;
begin
  return 1 - owner;
end;

function in_pipe(s : SlotId) : Beats;
var
  count : Beats;
begin
  count := 0;
  for i : PipeIndex do
    if slots[s].pipe[i] then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function sl_active(s : SlotId) : boolean;
begin
  return (s = owner & !old_done) | (moving & s = target() & (EARLY_REQUEST | old_done));
end;

function exhausted() : boolean;
begin
  return moving & burst = 0;
end;

function masked() : boolean;
begin
  return STALE_MASK & (granted_1 | granted_2);
end;

-- stage 2: eligibility from the captured fl_level
function eligible() : boolean;
begin
  return slots[owner].seen_live
         & !exhausted()
         & fe_ready
         & !(masked() & !MASK_AT_GRANT)
         & slots[owner].captured + outstanding + BURST + MARGIN <= CAPACITY;
end;

-- stage 4: last compare
function grantable() : boolean;
begin
  return request_4
         & !(masked() & MASK_AT_GRANT)
         & !(exhausted() & STOP_AT_GRANT);
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate
begin
  owner := 0;
  moving := false;
  old_done := false;
  burst := 0;
  outstanding := 0;
  owed := 0;
  ingress := 0;
  fe_ready := true;
  late := 0;
  low_cycles := 0;
  granted_1 := false;
  granted_2 := false;
  request_3 := false;
  request_4 := false;
  fc_valid := false;

  for s : SlotId do
    slots[s].level := 0;
    for i : PipeIndex do
      slots[s].pipe[i] := false;
    endfor;
    slots[s].captured := 0;
    slots[s].active := s = 0;
    slots[s].live := s = 0;
    slots[s].seen_live := s = 0;
    slots[s].next_pos := 0;
  endfor;
end;

-- ============================================================================
-- One clock cycle
-- ============================================================================

-- The choices are the inputs of the cycle. A choice that cannot matter in
-- the current state is held at false to keep the successors few.
ruleset fe_port : boolean; fetch : boolean; lane : boolean; win : boolean;
        read_0 : boolean; read_1 : boolean;
        boundary_0 : boolean; boundary_1 : boolean;
        move : boolean do
  rule "clock"
    (fetch -> owed > 0 & ingress < INGRESS)
    & (lane -> slots[owner].seen_live & ingress > 0)
    & (win -> grantable())
    & (read_0 -> slots[0].live & slots[0].level > 0)
    & (read_1 -> slots[1].live & slots[1].level > 0)
    & (boundary_0 -> slots[0].active != slots[0].live)
    & (boundary_1 -> slots[1].active != slots[1].live)
    & (move -> !moving & !slots[target()].seen_live)
  ==>
  var
    next_owner       : SlotId;
    next_moving      : boolean;
    next_old_done    : boolean;
    next_outstanding : Beats;
    next_owed        : Beats;
    next_ingress     : Fill;
    next_late        : Late;
    next_slots       : array [SlotId] of Slot;
    read             : array [SlotId] of boolean;
    boundary         : array [SlotId] of boolean;
    position         : FramePos;
  begin
    next_owner := owner;
    next_moving := moving;
    next_old_done := old_done;
    next_outstanding := outstanding;
    next_owed := owed;
    next_ingress := ingress;
    next_late := late;
    next_slots := slots;
    read[0] := read_0;
    read[1] := read_1;
    boundary[0] := boundary_0;
    boundary[1] := boundary_1;

    -- handover sequencer
    if moving & !old_done & exhausted() & outstanding = 0 & ingress = 0 then
      next_old_done := true;
    elsif moving & old_done & slots[target()].seen_live then
      cover "plane moved between heads" true;
      next_owner := target();
      next_moving := false;
      next_old_done := false;
    elsif move then
      next_moving := true;
    endif;

    -- crossbar lane, checked against the credited stream
    if lane then
      assert outstanding > 0 "beat delivered without a credit";
      assert slots[owner].live "beat for a slot that is not live";
      position := (burst * BURST + FRAME * CAPACITY - outstanding) % FRAME;
      assert position = slots[owner].next_pos "slot stream does not start at a frame";
      next_slots[owner].next_pos := (position + 1) % FRAME;
      next_outstanding := next_outstanding - 1;
      next_ingress := next_ingress - 1;
    endif;

    -- fetch engine
    if fetch then
      next_owed := next_owed - 1;
      next_ingress := next_ingress + 1;
    endif;

    -- stage 5: fc_ port register
    if fc_valid then
      next_owed := next_owed + BURST;
      if !fe_port then
        cover "credit after fe_ready fell" late = FE_SLACK - 1;
        assert late < FE_SLACK "too many credits after fe_ready fell";
        assert low_cycles < FE_WINDOW + 1 "credit too late after fe_ready fell";
        next_late := late + 1;
      endif;
    endif;
    if fe_port then
      next_late := 0;
      low_cycles := 0;
    elsif low_cycles <= FE_WINDOW then
      low_cycles := low_cycles + 1;
    endif;

    -- stage 4: grant and outstanding update
    if win then
      next_outstanding := next_outstanding + BURST;
    endif;

    -- head: input pipe, fl_level, reads and capture
    for t : SlotId do
      next_slots[t].pipe[0] := lane & t = owner;
      for i : PipeIndex do
        if i > 0 then
          next_slots[t].pipe[i] := slots[t].pipe[i - 1];
        endif;
      endfor;
      if slots[t].pipe[HEAD_DELAY - 1] then
        cover "margin in use"
          slots[t].level + in_pipe(t) + outstanding > CAPACITY - MARGIN;
        assert slots[t].level < CAPACITY "slot overflow";
        next_slots[t].level := slots[t].level + 1;
      endif;
      if read[t] then
        next_slots[t].level := next_slots[t].level - 1;
      endif;
      next_slots[t].captured := slots[t].level;
      next_slots[t].active := sl_active(t);
      next_slots[t].seen_live := slots[t].live;
    endfor;

    -- frame boundaries
    for t : SlotId do
      if boundary[t] then
        if slots[t].live & !slots[t].active & slots[t].level = 0 & in_pipe(t) = 0 then
          assert slots[t].next_pos = 0 "slot released in mid-frame";
          next_slots[t].live := false;
        elsif !slots[t].live & slots[t].active then
          next_slots[t].live := true;
          next_slots[t].next_pos := 0;
        endif;
      endif;
    endfor;

    -- clock edge
    request_4 := request_3;
    request_3 := eligible();
    fc_valid := win;
    if win then
      burst := (burst + 1) % BURSTS;
    endif;
    granted_2 := granted_1;
    granted_1 := win;
    fe_ready := fe_port;
    owner := next_owner;
    moving := next_moving;
    old_done := next_old_done;
    outstanding := next_outstanding;
    owed := next_owed;
    ingress := next_ingress;
    late := next_late;
    slots := next_slots;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

-- Beats credited to a slot fit in it, counting those still in the fetch
-- engine, the ingress buffer, the crossbar and the head input pipe.
invariant "credits in flight fit the slot"
  forall s : SlotId do
    slots[s].level + in_pipe(s) + (s = owner ? outstanding : 0) <= CAPACITY
  end;

liveness "handover completes"
  !moving;

liveness "credits keep flowing"
  outstanding > 0;
