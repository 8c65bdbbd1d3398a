-- --------------------------------------------------------------------
-- jfa_align_msg.m
-- Frame aligner message model across link lanes
-- --------------------------------------------------------------------

-- --------------------------------------------------------------------
-- Sizes and rule switches
-- --------------------------------------------------------------------

const
  CHIPS               : 2;
  TAG_DEPTH           : 2;
  SLOTS               : 3;
  LINES               : 2;
  FRAMES              : 2;
  LINE_COUNT          : FRAMES * LINES;
  RELEASE_DEPTH       : 2;
  LIST_DEPTH          : 2;
  THRESHOLD           : 2;
  FAULTS              : 2;
  RESETS              : 1;

  -- Fixes found with this model. False restores the rule without the fix.
  FIX_EXCUSED         : true;
  FIX_LIST_STALL      : true;
  FIX_LINK_RESET      : true;
  FIX_RESET_TIMER     : true;
  FIX_BIST_FLOOR      : true;
  FIX_MARK            : true;
  FIX_DISABLED        : true;

  -- Rule changes. False restores the rule as it was.
  FIX_NO_FULL_RELEASE : true;
  FIX_OLDEST_FRAME    : true;
  FIX_RESYNC_STALE    : true;
  FIX_ACQUIRE_MARKS   : true;
  FIX_FRESH_TIMER     : true;
  FIX_LEAD_TIMER      : true;

  -- A line takes 1,566 core cycles, and readers and aligner answer within
  -- a few, so they act before the next link event. Races inside those
  -- cycles belong to the cycle model. Skew stays under one line, and the
  -- time-out expires before any chip sends a second line.
  FAST_CORE           : true;
  BOUNDED_SKEW        : true;
  BOUNDED_TIMEOUT     : true;

  -- True makes the run fail unless an acquisition decides while two
  -- enabled chips match on line 0 of two frames.
  REACH_FRAMES        : false;

  -- True makes the run fail unless a time-out that only chips ahead
  -- started expires.
  REACH_FALLBACK      : false;

-- --------------------------------------------------------------------
-- Types
-- --------------------------------------------------------------------

type
  Chip          : scalarset(CHIPS);
  LineId        : 0 .. LINE_COUNT - 1;
  NextLine      : 0 .. LINE_COUNT;
  Slot          : 0 .. SLOTS - 1;
  Fill          : 0 .. SLOTS;
  TagIndex      : 0 .. TAG_DEPTH - 1;
  ReleaseIndex  : 0 .. RELEASE_DEPTH - 1;
  ListIndex     : 0 .. LIST_DEPTH - 1;

  SlotState     : enum { FREE, WRITING, HELD, RELEASED, DONE };
  Status        : enum { NONE, NEWER, MATCH, MATCH_FULL };
  Timer         : enum { TIMER_IDLE, TIMER_AHEAD, TIMER_RUNNING, TIMER_EXPIRED };

  Tag : record
    line  : LineId;
    slot  : Slot;
    bad   : boolean;
  end;

  FifoSlot : record
    state : SlotState;
    line  : LineId;
  end;

  ChipState : record
    -- link lane
    next          : NextLine;
    busy          : boolean;
    current       : Slot;
    pauseSeen     : boolean;
    lineInWait    : boolean;

    -- FIFO and tag queue
    fifo          : array [Slot] of FifoSlot;
    writeSlot     : Slot;
    freeSlot      : Slot;
    fill          : Fill;
    tags          : array [TagIndex] of Tag;
    tagCount      : 0 .. TAG_DEPTH;

    -- reader
    enabled       : boolean;
    resync        : boolean;
    mark          : boolean;
    status        : Status;
    fresh         : boolean;
    released      : array [ReleaseIndex] of Slot;
    releasedCount : 0 .. RELEASE_DEPTH;

    -- aligner
    resyncMask    : boolean;
    ahead         : boolean;
    leading       : boolean;

    -- checks only
    cutLine       : LineId;
  end;

  ListEntry : record
    line    : LineId;
    present : array [Chip] of boolean;
  end;

-- --------------------------------------------------------------------
-- State
-- --------------------------------------------------------------------

var
  chip          : array [Chip] of ChipState;
  acquire       : boolean;
  scan          : boolean;
  scanned       : array [Chip] of boolean;
  scanLine      : LineId;
  scanFrames    : boolean;
  twoFrames     : boolean;
  nextLine      : NextLine;
  floor         : NextLine;
  listened      : boolean;
  timer         : Timer;
  bist          : boolean;
  list          : array [ListIndex] of ListEntry;
  listCount     : 0 .. LIST_DEPTH;
  releasedBelow : NextLine;
  faultsLeft    : 0 .. FAULTS;
  resetsLeft    : 0 .. RESETS;

-- --------------------------------------------------------------------
-- Helpers
-- --------------------------------------------------------------------

function Pause(c : Chip) : boolean;
begin
  return chip[c].fill >= THRESHOLD | chip[c].tagCount >= TAG_DEPTH - 1 | bist;
end;

function Excused(c : Chip) : boolean;
begin
  return !chip[c].enabled | chip[c].resyncMask | chip[c].mark;
end;

function Shows(c : Chip) : boolean;
begin
  return chip[c].fresh & chip[c].status != NONE;
end;

function Matches(c : Chip) : boolean;
begin
  return chip[c].fresh & (chip[c].status = MATCH | chip[c].status = MATCH_FULL);
end;

-- Head drop checks
function HeadDropped(c : Chip) : boolean;
begin
  if chip[c].tags[0].bad | (FIX_DISABLED & !chip[c].enabled) then
    return true;
  endif;
  if chip[c].tags[0].line % LINES != 0 & (chip[c].resync | acquire) then
    return true;
  endif;
  if acquire then
    if isundefined(floor) then
      return false;
    endif;
    return chip[c].tags[0].line < floor;
  endif;
  return chip[c].tags[0].line < nextLine;
end;

function HeadStatus(c : Chip) : Status;
begin
  if chip[c].tagCount = 0 then
    return NONE;
  endif;
  if !acquire then
    if chip[c].tags[0].line != nextLine then
      return NEWER;
    endif;
  endif;
  if !FIX_NO_FULL_RELEASE & (chip[c].tagCount = TAG_DEPTH | chip[c].fill = SLOTS) then
    return MATCH_FULL;
  endif;
  return MATCH;
end;

function Live(c : Chip) : boolean;
begin
  return chip[c].next < LINE_COUNT;
end;

function LeadAllowed(c : Chip) : boolean;
begin
  return !BOUNDED_SKEW
         | forall d : Chip do !Live(d) | chip[c].next <= chip[d].next end;
end;

-- A status is fresh when it appeared after the aligner began to listen.
-- The chips that showed one then were ahead. With the lead rule only a
-- MATCH of a chip that does not lead is fresh.
function ShowsFresh(c : Chip) : boolean;
begin
  if !listened then
    return false;
  endif;
  if FIX_LEAD_TIMER then
    return !Excused(c) & Matches(c) & !chip[c].ahead & !chip[c].leading;
  endif;
  return !Excused(c) & Shows(c) & !chip[c].ahead;
end;

function AnyFresh() : boolean;
begin
  return exists c : Chip do ShowsFresh(c) end;
end;

-- The count has seen only chips that are ahead.
function AheadOnly() : boolean;
begin
  if !listened | AnyFresh() then
    return false;
  endif;
  return exists c : Chip do chip[c].ahead & Shows(c) end;
end;

-- The lanes are held only by a count to TIMEOUT.
function Waiting() : boolean;
begin
  return (timer = TIMER_RUNNING | timer = TIMER_EXPIRED) & !bist;
end;

function LaneHeld(c : Chip) : boolean;
begin
  return BOUNDED_TIMEOUT & chip[c].lineInWait & Waiting();
end;

-- A lane paused by its FIFO alone starts again once the merge lanes
-- read, but one paused with tags waiting for a release does not.
function LaneFree(c : Chip) : boolean;
begin
  return chip[c].busy
         | (Live(c) & !(chip[c].pauseSeen & Pause(c) & chip[c].tagCount > 0));
end;

-- The count that chips ahead start runs to 65,535 cycles, far longer
-- than a line, so it expires only when no waited-for chip that shows
-- nothing can still send a line.
function CanSend(c : Chip) : boolean;
begin
  if chip[c].busy | chip[c].tagCount > 0 then
    return true;
  endif;
  return Live(c)
         & (!BOUNDED_SKEW
            | forall d : Chip do
                !Live(d) | chip[c].next <= chip[d].next | LaneFree(d)
              end);
end;

function FallbackDue() : boolean;
begin
  return !AnyFresh()
         & forall c : Chip do Excused(c) | Shows(c) | !CanSend(c) end;
end;

-- Rule guards

function DropReady(c : Chip) : boolean;
begin
  return chip[c].tagCount > 0 & HeadDropped(c);
end;

function RegisterReady(c : Chip) : boolean;
begin
  return !DropReady(c)
         & (!chip[c].fresh | chip[c].status != HeadStatus(c)
            | (chip[c].resync & chip[c].tagCount > 0));
end;

function FreeReady(c : Chip) : boolean;
begin
  return chip[c].fill > 0 & chip[c].fifo[chip[c].freeSlot].state = DONE;
end;

function AllShown() : boolean;
begin
  if !forall c : Chip do Excused(c) | Shows(c) end then
    return false;
  endif;
  if FIX_EXCUSED then
    return exists c : Chip do !Excused(c) & Shows(c) end;
  endif;
  return true;
end;

-- Releases stop for BIST. The only stall is a present chip's full release
-- queue, and the fix adds the merge lanes' list of released lines.
function Stalled() : boolean;
begin
  if bist then
    return true;
  endif;
  if exists c : Chip do Matches(c) & chip[c].releasedCount = RELEASE_DEPTH end then
    return true;
  endif;
  return FIX_LIST_STALL & listCount = LIST_DEPTH;
end;

function TimerStartReady() : boolean;
begin
  return timer = TIMER_IDLE & !scan & (listened | !FIX_FRESH_TIMER)
         & exists c : Chip do chip[c].enabled & !Excused(c) & Shows(c) end;
end;

function TimerRestartReady() : boolean;
begin
  return timer = TIMER_AHEAD & AnyFresh();
end;

function ListenReady() : boolean;
begin
  return !listened & !scan & !bist & forall c : Chip do chip[c].fresh end;
end;

function ReleaseReady() : boolean;
begin
  return (forall c : Chip do chip[c].fresh end) & !scan
         & (AllShown() | timer = TIMER_EXPIRED
            | (!FIX_NO_FULL_RELEASE
               & exists c : Chip do chip[c].status = MATCH_FULL end))
         & !Stalled();
end;

function CoreSettled() : boolean;
begin
  if !FAST_CORE then
    return true;
  endif;
  return !scan & !ListenReady() & !TimerStartReady() & !TimerRestartReady()
         & !ReleaseReady()
         & forall c : Chip do !DropReady(c) & !RegisterReady(c) & !FreeReady(c) end;
end;

procedure PopTag(c : Chip);
begin
  for i : TagIndex do
    if i < chip[c].tagCount - 1 then
      chip[c].tags[i] := chip[c].tags[i + 1];
    endif;
  end;
  chip[c].tagCount := chip[c].tagCount - 1;
  undefine chip[c].tags[chip[c].tagCount];
end;

procedure PopReleased(c : Chip);
begin
  for i : ReleaseIndex do
    if i < chip[c].releasedCount - 1 then
      chip[c].released[i] := chip[c].released[i + 1];
    endif;
  end;
  chip[c].releasedCount := chip[c].releasedCount - 1;
  undefine chip[c].released[chip[c].releasedCount];
end;

procedure PopList();
begin
  for i : ListIndex do
    if i < listCount - 1 then
      list[i] := list[i + 1];
    endif;
  end;
  listCount := listCount - 1;
  undefine list[listCount];
end;

procedure DropHead(c : Chip);
begin
  alias s : chip[c].fifo[chip[c].tags[0].slot] do
    assert s.state = HELD "slot freed twice";
    s.state := DONE;
  end;
  PopTag(c);
end;

-- FIFO and tag queue clear
procedure ClearFifo(c : Chip);
begin
  for s : Slot do
    chip[c].fifo[s].state := FREE;
    undefine chip[c].fifo[s].line;
  end;
  chip[c].writeSlot := 0;
  chip[c].freeSlot := 0;
  chip[c].fill := 0;
  chip[c].busy := false;
  undefine chip[c].current;
  undefine chip[c].tags;
  chip[c].tagCount := 0;
  chip[c].status := NONE;
  chip[c].fresh := true;
  undefine chip[c].cutLine;
end;

procedure ClearReleased(c : Chip);
begin
  undefine chip[c].released;
  chip[c].releasedCount := 0;
end;

procedure StopScan();
begin
  scan := false;
  undefine scanned;
  undefine scanLine;
  undefine scanFrames;
end;

procedure StopListening();
begin
  listened := false;
  for c : Chip do
    undefine chip[c].ahead;
  end;
end;

-- Leading chips are dropped once no waited-for chip is left that does
-- not lead.
procedure SettleLeading();
begin
  if !exists c : Chip do !Excused(c) & !chip[c].leading end then
    for c : Chip do
      chip[c].leading := false;
    end;
  endif;
end;

-- first fresh status
procedure KeepLeadingShown();
begin
  if FIX_LEAD_TIMER then
    for c : Chip do
      if !Shows(c) then
        chip[c].leading := false;
      endif;
    end;
  endif;
end;

procedure StartAcquire();
begin
  acquire := true;
  StopScan();
  StopListening();
  for c : Chip do
    chip[c].leading := false;
  end;
  twoFrames := false;
  undefine nextLine;
  timer := TIMER_IDLE;
  for c : Chip do
    chip[c].lineInWait := false;
  end;
end;

-- --------------------------------------------------------------------
-- Start state
-- --------------------------------------------------------------------

ruleset d : Chip; oneDisabled : boolean do
  startstate "power on"
  begin
    for c : Chip do
      chip[c].next := 0;
      chip[c].pauseSeen := false;
      chip[c].lineInWait := false;
      ClearFifo(c);
      ClearReleased(c);
      chip[c].enabled := !(oneDisabled & c = d);
      chip[c].resync := false;
      chip[c].resyncMask := false;
      chip[c].mark := false;
    end;
    StartAcquire();
    undefine floor;
    bist := false;
    undefine list;
    listCount := 0;
    releasedBelow := 0;
    faultsLeft := FAULTS;
    resetsLeft := RESETS;
  end;
end;

-- --------------------------------------------------------------------
-- Link lanes
-- --------------------------------------------------------------------

ruleset c : Chip do

  -- The transmitter decides on a pause sampled up to one packet earlier.
  rule "lane starts packet"
    !chip[c].busy & Live(c) & !chip[c].pauseSeen & LeadAllowed(c) & CoreSettled()
  ==>
  begin
    chip[c].pauseSeen := Pause(c);
    if chip[c].fill < SLOTS & chip[c].tagCount < TAG_DEPTH then
      alias s : chip[c].fifo[chip[c].writeSlot] do
        assert s.state = FREE "slot written while it holds a line";
        s.state := WRITING;
        s.line := chip[c].next;
      end;
      chip[c].current := chip[c].writeSlot;
      chip[c].writeSlot := (chip[c].writeSlot + 1) % SLOTS;
      chip[c].fill := chip[c].fill + 1;
      chip[c].busy := true;
    else
      assert false "packet ignored by overflow while pause was obeyed";
    endif;
  endrule;

  ruleset bad : boolean do
    rule "lane ends packet"
      chip[c].busy & (!bad | faultsLeft > 0) & !LaneHeld(c) & CoreSettled()
    ==>
    var
      waiting : boolean;
    begin
      waiting := Waiting();
      if bad then
        faultsLeft := faultsLeft - 1;
      endif;
      assert chip[c].tagCount < TAG_DEPTH "tag queue overrun";
      alias t : chip[c].tags[chip[c].tagCount] do
        t.slot := chip[c].current;
        t.bad := bad;
        if bad then
          undefine t.line;
        else
          t.line := chip[c].fifo[chip[c].current].line;
        endif;
      end;
      chip[c].tagCount := chip[c].tagCount + 1;
      chip[c].fifo[chip[c].current].state := HELD;
      undefine chip[c].current;
      chip[c].busy := false;
      chip[c].next := chip[c].next + 1;
      chip[c].lineInWait := waiting;
    endrule;
  end;

  rule "link loses line"
    !chip[c].busy & Live(c) & faultsLeft > 0 & LeadAllowed(c) & !LaneHeld(c)
    & CoreSettled()
  ==>
  begin
    chip[c].lineInWait := Waiting();
    faultsLeft := faultsLeft - 1;
    chip[c].next := chip[c].next + 1;
  endrule;

  rule "chip stops sending"
    !chip[c].busy & Live(c) & faultsLeft > 0 & CoreSettled()
  ==>
  begin
    faultsLeft := faultsLeft - 1;
    chip[c].next := LINE_COUNT;
  endrule;

  rule "transmitter samples pause"
    chip[c].pauseSeen != Pause(c)
  ==>
  begin
    chip[c].pauseSeen := Pause(c);
  endrule;

-- --------------------------------------------------------------------
-- Readers
-- --------------------------------------------------------------------

  rule "reader drops head tag"
    DropReady(c)
  ==>
  var
    quiet : boolean;
  begin
    if !chip[c].tags[0].bad & !isundefined(chip[c].cutLine) then
      assert chip[c].tags[0].line != chip[c].cutLine
        "waited-for chip loses its line to a release on a full queue";
      if chip[c].tags[0].line > chip[c].cutLine then
        undefine chip[c].cutLine;
      endif;
    endif;
    if !chip[c].tags[0].bad then
      quiet := chip[c].resync & chip[c].tags[0].line % LINES != 0;

      -- A chip whose reader has ended its resynchronization must no
      -- longer be excused for it.
      if !quiet & !acquire & chip[c].enabled & !chip[c].mark
         & chip[c].resyncMask & !chip[c].resync then
        assert false
          "chip that is not late stays excused and loses lines after resynchronization";
      endif;
      if chip[c].tags[0].line % LINES = 0 then
        chip[c].resync := false;
      endif;
      if FIX_MARK & chip[c].enabled then
        chip[c].mark := false;
      endif;
      if FIX_RESYNC_STALE & !quiet then
        chip[c].resyncMask := false;
      endif;
    endif;
    DropHead(c);
  endrule;

  rule "reader registers status"
    RegisterReady(c)
  ==>
  begin
    if chip[c].tagCount > 0 then
      chip[c].resync := false;
    endif;
    chip[c].status := HeadStatus(c);
    chip[c].fresh := true;
    if chip[c].status != NONE then
      chip[c].mark := false;
      chip[c].resyncMask := false;
    endif;
  endrule;

  rule "reader frees slot"
    FreeReady(c)
  ==>
  begin
    chip[c].fifo[chip[c].freeSlot].state := FREE;
    undefine chip[c].fifo[chip[c].freeSlot].line;
    chip[c].freeSlot := (chip[c].freeSlot + 1) % SLOTS;
    chip[c].fill := chip[c].fill - 1;
  endrule;

end;

-- --------------------------------------------------------------------
-- Aligner
-- --------------------------------------------------------------------

rule "aligner listens"
  ListenReady()
==>
var
  allShown : boolean;
begin
  listened := true;
  allShown := forall c : Chip do Excused(c) | Shows(c) end;
  for c : Chip do
    chip[c].ahead := Shows(c);
    if FIX_LEAD_TIMER & !allShown & !Excused(c) & Shows(c) then
      chip[c].leading := true;
    endif;
  end;
  SettleLeading();
end;

rule "time-out counter starts"
  TimerStartReady()
==>
begin
  if FIX_FRESH_TIMER & !AnyFresh() then
    timer := TIMER_AHEAD;
  else
    timer := TIMER_RUNNING;
    KeepLeadingShown();
  endif;
end;

rule "time-out counter restarts"
  TimerRestartReady()
==>
begin
  timer := TIMER_RUNNING;
  KeepLeadingShown();
end;

rule "time-out expires"
  timer = TIMER_RUNNING
==>
begin
  timer := TIMER_EXPIRED;
end;

rule "fallback time-out expires"
  timer = TIMER_AHEAD & FallbackDue()
==>
begin
  timer := TIMER_EXPIRED;
end;

rule "aligner releases line"
  ReleaseReady()
==>
var
  line      : NextLine;
  first     : boolean;
  aheadOnly : boolean;
begin
  aheadOnly := timer = TIMER_EXPIRED & twoFrames & AheadOnly();

  if acquire & FIX_OLDEST_FRAME & exists c : Chip do Matches(c) end then

    -- The acquisition decision releases nothing and starts the scan of
    -- the matching enabled chips.
    scan := true;
    scanFrames := false;
    for c : Chip do
      scanned[c] := !(chip[c].enabled & Matches(c));
    end;

  elsif exists c : Chip do Matches(c) end then

    -- line and frame
    if acquire then
      first := true;
      for c : Chip do
        if Matches(c) then
          if first then
            line := chip[c].tags[0].line;
            first := false;
          else
            assert chip[c].tags[0].line = line "chips disagree on the frame at acquisition";
          endif;
        endif;
      end;
    else
      line := nextLine;
    endif;
    assert line >= releasedBelow "line released twice or out of order";
    assert listCount < LIST_DEPTH "merge lane list of released lines overflows";

    -- present chips pop
    for c : Chip do
      list[listCount].present[c] := Matches(c);
      if Matches(c) then
        assert chip[c].releasedCount < RELEASE_DEPTH "release queue overrun";
        alias head : chip[c].tags[0] do
          assert head.line = line "popped tag is not the released line";
          alias s : chip[c].fifo[head.slot] do
            assert s.state = HELD & s.line = line "released slot does not hold the line";
            s.state := RELEASED;
          end;
          chip[c].released[chip[c].releasedCount] := head.slot;
        end;
        chip[c].releasedCount := chip[c].releasedCount + 1;
        PopTag(c);
        undefine chip[c].cutLine;
      endif;
    end;

    -- waited-for chips left out before the time-out
    if timer != TIMER_EXPIRED then
      for c : Chip do
        if !Excused(c) & !Shows(c) then
          chip[c].cutLine := line;
        endif;
      end;
    endif;

    list[listCount].line := line;
    listCount := listCount + 1;
    nextLine := line + 1;
    releasedBelow := line + 1;
    acquire := false;
    undefine floor;

  elsif acquire then
    assert false "acquisition ends with no chip present";
  else
    assert nextLine < LINE_COUNT "line skipped past the last line sent";
    nextLine := nextLine + 1;
    releasedBelow := nextLine;
  endif;

  -- marks, timer and hold-off
  if timer = TIMER_EXPIRED then
    for c : Chip do
      if chip[c].enabled & chip[c].status = NONE then
        if aheadOnly & !Excused(c) & Live(c) then
          assert false "older-frame chip is timed out though it sends in step";
        endif;
        chip[c].mark := true;
      endif;
    end;
  endif;
  timer := TIMER_IDLE;
  StopListening();
  SettleLeading();
  for c : Chip do
    chip[c].fresh := false;
    chip[c].lineInWait := false;
  end;
end;

-- The scan visits the chips one at a time, so a chip that drops its tag
-- before its visit is left out.
ruleset c : Chip do
  rule "aligner scans chip"
    scan & !scanned[c]
  ==>
  begin
    if chip[c].tagCount > 0 & !chip[c].tags[0].bad then
      if chip[c].tags[0].line % LINES = 0 then
        if isundefined(scanLine) then
          scanLine := chip[c].tags[0].line;
        else
          if chip[c].tags[0].line != scanLine then
            scanFrames := true;
          endif;
          if chip[c].tags[0].line < scanLine then
            scanLine := chip[c].tags[0].line;
          endif;
        endif;
      endif;
    endif;
    scanned[c] := true;
  endrule;
end;

rule "aligner ends scan"
  scan & forall c : Chip do scanned[c] end
==>
begin
  assert !isundefined(scanLine) "scan finds no line 0";
  nextLine := scanLine;
  twoFrames := scanFrames;
  acquire := false;
  undefine floor;
  StopScan();
  for c : Chip do
    chip[c].fresh := false;
  end;
end;

-- --------------------------------------------------------------------
-- Merge lanes
-- --------------------------------------------------------------------

rule "merge lanes read line"
  listCount > 0
==>
begin
  for c : Chip do
    if list[0].present[c] then
      assert chip[c].releasedCount > 0 "merge lane finds no released slot";
      alias s : chip[c].fifo[chip[c].released[0]] do
        assert s.state = RELEASED "merge lane reads a slot it does not own";
        assert s.line = list[0].line "merge lane reads the wrong line";
        s.state := DONE;
      end;
      PopReleased(c);
    endif;
  end;
  PopList();
end;

-- --------------------------------------------------------------------
-- Resets and BIST
-- --------------------------------------------------------------------

rule "core reset"
  resetsLeft > 0
==>
begin
  resetsLeft := resetsLeft - 1;
  for c : Chip do
    ClearFifo(c);
    ClearReleased(c);
    chip[c].resync := false;
    chip[c].resyncMask := false;
    chip[c].mark := false;
  end;
  undefine list;
  listCount := 0;
  bist := false;
  StartAcquire();
  undefine floor;
  releasedBelow := 0;
end;

-- The line at the head of the list is being sent and completes with zero
-- pixels. The fix sends the waiting line the same way.
rule "link reset"
  resetsLeft > 0
==>
begin
  resetsLeft := resetsLeft - 1;
  StopScan();
  if FIX_RESET_TIMER then
    timer := TIMER_IDLE;
  endif;
  StopListening();
  for c : Chip do
    ClearFifo(c);
    chip[c].resync := true;
    chip[c].resyncMask := true;
    chip[c].leading := false;
    chip[c].lineInWait := false;
    if FIX_LINK_RESET then
      for i : ListIndex do
        if i < listCount then
          list[i].present[c] := false;
        endif;
      end;
      ClearReleased(c);
    elsif listCount > 0 then
      if list[0].present[c] then
        list[0].present[c] := false;
        PopReleased(c);
      endif;
    endif;
  end;
end;

rule "BIST requested"
  resetsLeft > 0 & !bist
==>
begin
  resetsLeft := resetsLeft - 1;
  bist := true;
  StopScan();
end;

rule "BIST runs and ends"
  bist & listCount = 0 & forall c : Chip do !chip[c].busy end
==>
begin
  if FIX_BIST_FLOOR & !acquire then
    floor := nextLine;
  endif;
  for c : Chip do
    ClearFifo(c);
    ClearReleased(c);
    chip[c].resync := true;
    chip[c].resyncMask := true;
    if FIX_ACQUIRE_MARKS then
      chip[c].mark := false;
    endif;
  end;
  bist := false;
  StartAcquire();
end;

-- --------------------------------------------------------------------
-- Properties
-- --------------------------------------------------------------------

function FramesDiffer() : boolean;
var
  first : boolean;
  line  : LineId;
begin
  if !acquire then
    return false;
  endif;
  first := true;
  for c : Chip do
    if chip[c].enabled & Matches(c) & chip[c].tagCount > 0 then
      if !chip[c].tags[0].bad then
        if first then
          line := chip[c].tags[0].line;
          first := false;
        elsif chip[c].tags[0].line != line then
          return true;
        endif;
      endif;
    endif;
  end;
  return false;
end;

cover "acquisition decides on line 0 of two frames"
  !REACH_FRAMES | (ReleaseReady() & FramesDiffer());

cover "fallback time-out decides"
  !REACH_FALLBACK | (timer = TIMER_AHEAD & FallbackDue());

liveness "every link finishes and every queue drains"
  listCount = 0 & !bist
  & forall c : Chip do
      chip[c].next = LINE_COUNT & !chip[c].busy & chip[c].tagCount = 0
      & chip[c].releasedCount = 0 & chip[c].fill = 0
    end;
