-- --------------------------------------------------------------------
-- jfa_align_cycle.m
-- Aligner pipeline cycle by cycle, head copy to slot free
-- --------------------------------------------------------------------

-- --------------------------------------------------------------------
-- Sizes and rule switches
-- --------------------------------------------------------------------

const
  CHIPS               : 2;
  TAG_DEPTH           : 2;
  SLOTS               : 3;
  LINES               : 4;
  FRAMES              : 1;
  LINE_COUNT          : FRAMES * LINES;
  RELEASE_DEPTH       : 2;
  LIST_DEPTH          : 2;
  HOLD_OFF            : 6;
  TIMEOUT             : 4;
  FALLBACK            : 5;
  FAULTS              : 2;

  -- Progress check. Its fixed point takes far longer than the search,
  -- so it is turned off at full size and run at 3 lines a frame.
  PROGRESS            : true;

  -- Fixes found with this model. False restores the rule without the fix.
  FIX_LIST_STALL      : true;
  FIX_EXCUSED         : true;
  FIX_MARK            : true;
  FIX_DISABLED        : true;

  -- Rule changes. False restores the rule as it was.
  FIX_NO_FULL_RELEASE : true;
  FIX_OLDEST_FRAME    : true;
  FIX_RESYNC_STALE    : true;
  FIX_ACQUIRE_MARKS   : true;
  FIX_FRESH_TIMER     : true;
  FIX_LEAD_TIMER      : true;

  -- True makes the run fail unless an acquisition decides while two
  -- enabled chips match on line 0 of two frames.
  REACH_FRAMES        : false;

  -- True makes the run fail unless a time-out that only chips ahead
  -- started runs to FALLBACK.
  REACH_FALLBACK      : false;

  -- Start as at the end of a link reset. Every chip resynchronizes, and
  -- one chip may carry a time-out mark from before the reset, which the
  -- acquisition start clears with FIX_ACQUIRE_MARKS.
  LINK_RESET_START    : false;

  -- Fixed skew. Chip 1 sends each line exactly LAG cycles after chip 0,
  -- chip 0 sends at most one line every PERIOD cycles, only chip 1 has
  -- faults, and the merge lanes never stall.
  LAG_MODE            : false;
  LAG                 : 2;
  PERIOD              : 8;

  -- Frame lead. Chip 0 loses frame 0 and sends line 0 of frame 1 in the
  -- cycle in which chip 1 sends line 0 of frame 0, or at any time after
  -- it with LEAD_AT_ACQUIRE false. Chip 1 then sends one line every
  -- PERIOD cycles while it has room, only chip 0 has faults, and the
  -- merge lanes never stall.
  LEAD_MODE           : false;
  LEAD_AT_ACQUIRE     : true;

  -- Paced lead. Chip 0 sends a line of frame 1 only while its tag queue
  -- is empty, as if paused at one tag, and, when it has room, no later
  -- than chip 1 sends the same line.
  LEAD_PACED          : false;

-- --------------------------------------------------------------------
-- Types
-- --------------------------------------------------------------------

type
  Chip          : 0 .. CHIPS - 1;
  LineId        : 0 .. LINE_COUNT - 1;
  NextLine      : 0 .. LINE_COUNT;
  Slot          : 0 .. SLOTS - 1;
  TagIndex      : 0 .. TAG_DEPTH - 1;
  ReleaseIndex  : 0 .. RELEASE_DEPTH - 1;
  ListIndex     : 0 .. LIST_DEPTH - 1;

  SlotState     : enum { FREE, HELD, RELEASED, DONE };
  Status        : enum { NONE, NEWER, MATCH, MATCH_FULL };
  Input         : enum { QUIET, GOOD, BAD, LOST };
  Key           : enum { NO_HEAD, BAD_HEAD, EQUAL, OLDER, NEWER_LINE };

  Tag : record
    line : LineId;
    slot : Slot;
    bad  : boolean;
  end;

  FifoSlot : record
    state : SlotState;
    line  : LineId;
  end;

  ChipState : record
    -- link side, one tag per cycle at most
    next          : NextLine;

    -- FIFO and tag queue as the core sees them
    fifo          : array [Slot] of FifoSlot;
    writeSlot     : Slot;
    freeSlot      : Slot;
    fill          : 0 .. SLOTS;
    tags          : array [TagIndex] of Tag;
    tagCount      : 0 .. TAG_DEPTH;

    -- reader head copy and key compare
    copyKey       : Key;
    copyLine      : LineId;
    key           : Key;
    keyLine       : LineId;

    -- reader status and drop
    status        : Status;
    statusLine    : LineId;
    dropPending   : boolean;
    goodDropped   : boolean;
    released      : array [ReleaseIndex] of Slot;
    releasedCount : 0 .. RELEASE_DEPTH;

    -- reader resynchronization
    resync        : boolean;

    -- aligner registers of this chip
    held          : Status;
    heldLine      : LineId;
    enabled       : boolean;
    mark          : boolean;
    resyncMask    : boolean;
    ahead         : boolean;
    leading       : boolean;

    -- checks only
    copyOld       : boolean;
    keyOld        : boolean;
    statusOld     : boolean;
    heldOld       : boolean;
    lostRun       : 0 .. 2;
    cutLine       : LineId;
    cutWait       : 0 .. FALLBACK;
    cutLost       : boolean;
    cutByMark     : boolean;
    markCarried   : boolean;
  end;

  Release : record
    valid   : boolean;
    line    : LineId;
    present : array [Chip] of boolean;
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
  scanChip      : Chip;
  inScan        : array [Chip] of boolean;
  scanLine      : LineId;
  nextLine      : NextLine;
  holdOff       : 0 .. HOLD_OFF;
  listened      : boolean;
  counter       : 0 .. FALLBACK;
  counterFresh  : boolean;
  release       : Release;
  list          : array [ListIndex] of ListEntry;
  listCount     : 0 .. LIST_DEPTH;
  releasedBelow : NextLine;
  faultsLeft    : 0 .. FAULTS;
  sinceLead     : 0 .. LAG;
  sincePeriod   : 0 .. PERIOD;

-- --------------------------------------------------------------------
-- Reader tables
-- --------------------------------------------------------------------

-- The head copy and N copy decide the key compare alone, so the model
-- keeps the compare from the copy stage on. At acquisition line 0 is
-- equal and any other line older.
function HeadKey(c : ChipState) : Key;
begin
  if c.tagCount = 0 then
    return NO_HEAD;
  endif;
  if c.tags[0].bad then
    return BAD_HEAD;
  endif;
  if acquire then
    if c.tags[0].line % LINES = 0 then
      return EQUAL;
    endif;
    return OLDER;
  endif;
  if c.tags[0].line = nextLine then
    return EQUAL;
  endif;
  if c.tags[0].line < nextLine then
    return OLDER;
  endif;
  return NEWER_LINE;
end;

function Shows(st : Status) : boolean;
begin
  return st != NONE;
end;

function Matches(st : Status) : boolean;
begin
  return st = MATCH | st = MATCH_FULL;
end;

-- A resynchronizing chip is excused only outside acquisition.
function Waited(c : ChipState; acq : boolean) : boolean;
begin
  return c.enabled & !c.mark & !(c.resyncMask & !acq);
end;

-- Head tag of a newer frame than N, for the frame lead check
function FrameAhead(c : ChipState) : boolean;
begin
  if acquire | c.tagCount = 0 then
    return false;
  endif;
  if c.tags[0].bad then
    return false;
  endif;
  return c.tags[0].line / LINES > nextLine / LINES;
end;

-- Cycles until the status of a held tag of this line would reach the
-- decision, or 0 when the chip does not hold it at the head.
function StatusDelay(c : ChipState; line : LineId) : 0 .. 4;
begin
  if c.tagCount = 0 then
    return 0;
  endif;
  if c.tags[0].bad | c.tags[0].line != line then
    return 0;
  endif;
  if Matches(c.status) then
    return 1;
  endif;
  if c.key = EQUAL then
    return 2;
  endif;
  if c.copyKey = EQUAL then
    return 3;
  endif;
  return 4;
end;

-- --------------------------------------------------------------------
-- Start state
-- --------------------------------------------------------------------

ruleset disabled : 0 .. CHIPS; marked : 0 .. CHIPS do
  startstate "power on"
  begin
    for c : Chip do
      chip[c].next := 0;
      for s : Slot do
        chip[c].fifo[s].state := FREE;
        undefine chip[c].fifo[s].line;
      end;
      chip[c].writeSlot := 0;
      chip[c].freeSlot := 0;
      chip[c].fill := 0;
      undefine chip[c].tags;
      chip[c].tagCount := 0;
      chip[c].copyKey := NO_HEAD;
      undefine chip[c].copyLine;
      chip[c].key := NO_HEAD;
      undefine chip[c].keyLine;
      chip[c].status := NONE;
      undefine chip[c].statusLine;
      chip[c].dropPending := false;
      chip[c].held := NONE;
      undefine chip[c].heldLine;
      chip[c].goodDropped := false;
      undefine chip[c].released;
      chip[c].releasedCount := 0;
      chip[c].enabled := LAG_MODE | LEAD_MODE | c != disabled;
      chip[c].resync := LINK_RESET_START;
      chip[c].resyncMask := LINK_RESET_START;
      chip[c].mark := LINK_RESET_START & !FIX_ACQUIRE_MARKS & c = marked
                      & chip[c].enabled;
      chip[c].markCarried := chip[c].mark;
      undefine chip[c].ahead;
      chip[c].leading := false;
      chip[c].copyOld := false;
      chip[c].keyOld := false;
      chip[c].statusOld := false;
      chip[c].heldOld := false;
      chip[c].lostRun := 0;
      undefine chip[c].cutLine;
      undefine chip[c].cutWait;
      undefine chip[c].cutLost;
      undefine chip[c].cutByMark;
    end;
    acquire := true;
    scan := false;
    undefine scanChip;
    undefine inScan;
    undefine scanLine;
    undefine nextLine;
    holdOff := 0;
    listened := false;
    counter := 0;
    counterFresh := false;
    release.valid := false;
    undefine release.line;
    undefine release.present;
    undefine list;
    listCount := 0;
    releasedBelow := 0;
    faultsLeft := FAULTS;
    sinceLead := LAG;
    sincePeriod := PERIOD;
  end;
end;

-- --------------------------------------------------------------------
-- Link inputs
-- --------------------------------------------------------------------

function Room(c : ChipState) : boolean;
begin
  return c.tagCount < TAG_DEPTH & c.fill < SLOTS;
end;

-- One input per chip and cycle. Without room the lane sends nothing, so
-- pause is taken as ideal here and overflow is left to the message model.
function InputAllowed(c : Chip; in : Input) : boolean;
begin
  if in = QUIET then
    if LAG_MODE & c = 1 then
      return chip[0].next != chip[1].next + 1 | sinceLead < LAG
             | chip[1].next = LINE_COUNT;
    endif;
    return true;
  endif;
  if chip[c].next = LINE_COUNT then
    return false;
  endif;
  if (in = GOOD | in = BAD) & !Room(chip[c]) then
    return false;
  endif;
  if LAG_MODE then
    if c = 0 then
      return in = GOOD & chip[0].next = chip[1].next & sincePeriod = PERIOD;
    endif;
    return chip[0].next = chip[1].next + 1 & sinceLead = LAG;
  endif;
  return true;
end;

-- Frame lead inputs of both chips
function LeadInputs(in0 : Input; in1 : Input) : boolean;
begin
  if !LEAD_MODE then
    return true;
  endif;
  if in0 = BAD | in1 = BAD | in1 = LOST then
    return false;
  endif;
  if chip[0].next < LINES then
    return in0 != GOOD & in1 = QUIET;
  endif;
  if chip[1].next = 0 then
    if LEAD_AT_ACQUIRE then
      return (in0 = GOOD) = (in1 = GOOD) & in0 != LOST;
    endif;
    return in0 != LOST & (in0 != GOOD | in1 = GOOD);
  endif;
  if LEAD_PACED then
    if in0 != QUIET & chip[0].tagCount > 0 then
      return false;
    endif;
    if in1 = GOOD & in0 = QUIET & chip[0].next <= chip[1].next
       & chip[0].tagCount = 0 & Room(chip[0]) then
      return false;
    endif;
  endif;
  if in1 = GOOD then
    return sincePeriod = PERIOD;
  endif;
  return sincePeriod < PERIOD | !Room(chip[1]) | chip[1].next = LINE_COUNT;
end;

function Faulty(in : Input) : 0 .. 1;
begin
  if in = BAD | in = LOST then
    return 1;
  endif;
  return 0;
end;

-- --------------------------------------------------------------------
-- Core cycle
-- --------------------------------------------------------------------

ruleset in0 : Input; in1 : Input; ready : boolean do
  rule "core cycle"
    InputAllowed(0, in0) & InputAllowed(1, in1) & LeadInputs(in0, in1)
    & Faulty(in0) + Faulty(in1) <= faultsLeft & (ready | !LAG_MODE & !LEAD_MODE)
  ==>
  var
    before      : array [Chip] of ChipState;
    input       : array [Chip] of Input;
    head        : Tag;
    take        : boolean;
    pop         : boolean;
    decide      : boolean;
    full        : boolean;
    expired     : boolean;
    all         : boolean;
    any         : boolean;
    shown       : boolean;
    stall       : boolean;
    line        : LineId;
    first       : boolean;
    acqOld      : boolean;
    fresh       : boolean;
    firstListen : boolean;
    firstFresh  : boolean;
    allShown    : boolean;
    limit       : 0 .. FALLBACK;
    waitLeft    : 0 .. FALLBACK;
  begin
    input[0] := in0;
    input[1] := in1;
    for c : Chip do
      before[c] := chip[c];
    end;
    acqOld := acquire;

    -- merge lane finish
    if ready & listCount > 0 then
      for c : Chip do
        if list[0].present[c] then
          assert chip[c].releasedCount > 0 "merge lane finds no released slot";
          alias s : chip[c].fifo[chip[c].released[0]] do
            assert s.state = RELEASED "merge lane reads a slot it does not own";
            assert s.line = list[0].line "merge lane reads the wrong line";
            s.state := DONE;
          end;
          for i : ReleaseIndex do
            if i < chip[c].releasedCount - 1 then
              chip[c].released[i] := chip[c].released[i + 1];
            endif;
          end;
          chip[c].releasedCount := chip[c].releasedCount - 1;
          undefine chip[c].released[chip[c].releasedCount];
        endif;
      end;
      for i : ListIndex do
        if i < listCount - 1 then
          list[i] := list[i + 1];
        endif;
      end;
      listCount := listCount - 1;
      undefine list[listCount];
    endif;

    -- reader pop
    for c : Chip do
      take := release.valid & release.present[c];
      pop := take | before[c].dropPending;
      if take then
        assert before[c].tagCount > 0 "release pops an empty tag queue";
        head := before[c].tags[0];
        assert !head.bad & head.line = release.line "popped tag is not the released line";
        alias s : chip[c].fifo[head.slot] do
          assert s.state = HELD & s.line = release.line "released slot does not hold the line";
          s.state := RELEASED;
        end;
        assert chip[c].releasedCount < RELEASE_DEPTH "release queue overrun";
        chip[c].released[chip[c].releasedCount] := head.slot;
        chip[c].releasedCount := chip[c].releasedCount + 1;
        chip[c].lostRun := 0;
        undefine chip[c].cutLine;
        undefine chip[c].cutWait;
        undefine chip[c].cutLost;
        undefine chip[c].cutByMark;
      elsif before[c].dropPending then
        assert before[c].tagCount > 0 "reader drops from an empty tag queue";
        head := before[c].tags[0];
        if !head.bad & !isundefined(chip[c].cutLine) then
          if chip[c].cutByMark then
            assert head.line != chip[c].cutLine | !chip[c].cutLost
              "chip marked before the acquisition loses line 0 though it sends in time";
          else
            assert head.line != chip[c].cutLine | !chip[c].cutLost
              "waited-for chip loses its line to a release on a full queue";
          endif;
          if head.line > chip[c].cutLine then
            undefine chip[c].cutLine;
            undefine chip[c].cutWait;
            undefine chip[c].cutLost;
            undefine chip[c].cutByMark;
          endif;
        endif;
        alias s : chip[c].fifo[head.slot] do
          assert s.state = HELD "slot freed twice";
          s.state := DONE;
        end;
      endif;
      if pop then
        for i : TagIndex do
          if i < before[c].tagCount - 1 then
            chip[c].tags[i] := before[c].tags[i + 1];
          endif;
        end;
        chip[c].tagCount := before[c].tagCount - 1;
        undefine chip[c].tags[chip[c].tagCount];
      endif;

      -- status from the key stage, which a pop in this cycle voids
      chip[c].status := NONE;
      undefine chip[c].statusLine;
      chip[c].dropPending := false;
      chip[c].goodDropped := false;
      if !pop then
        switch before[c].key
        case BAD_HEAD:
          chip[c].dropPending := true;
          chip[c].lostRun := 0;
        case EQUAL, OLDER, NEWER_LINE:
          head := before[c].tags[0];
          if head.line % LINES = 0 then
            chip[c].resync := false;
          endif;
          if FIX_DISABLED & !chip[c].enabled then
            chip[c].dropPending := true;
          elsif before[c].resync & head.line % LINES != 0 then
            chip[c].dropPending := true;
          elsif before[c].key = EQUAL then
            if !FIX_NO_FULL_RELEASE
               & (before[c].tagCount = TAG_DEPTH | before[c].fill = SLOTS) then
              chip[c].status := MATCH_FULL;
            else
              chip[c].status := MATCH;
            endif;
            if !isundefined(before[c].keyLine) then
              chip[c].statusLine := before[c].keyLine;
            endif;
          elsif before[c].key = OLDER then

            -- A chip whose reader has ended its resynchronization must no
            -- longer be excused for it.
            if !acqOld & Waited(before[c], true) & before[c].resyncMask
               & !before[c].resync then
              assert false
                "chip that is not late stays excused and loses lines after resynchronization";
            endif;
            chip[c].dropPending := true;
            chip[c].goodDropped := true;
            if LAG_MODE & chip[c].lostRun < 2 then
              chip[c].lostRun := chip[c].lostRun + 1;
            endif;
          else
            chip[c].status := NEWER;
          endif;
        endswitch;
      endif;
      chip[c].statusOld := before[c].keyOld | take;

      -- key stage
      chip[c].key := NO_HEAD;
      undefine chip[c].keyLine;
      if !pop then
        chip[c].key := before[c].copyKey;
        if !isundefined(before[c].copyLine) then
          chip[c].keyLine := before[c].copyLine;
        endif;
      endif;
      chip[c].keyOld := before[c].copyOld | take;

      -- head copy, with N and the mode as they stand at the cycle start
      chip[c].copyKey := NO_HEAD;
      undefine chip[c].copyLine;
      if !pop then
        chip[c].copyKey := HeadKey(before[c]);
        if acquire & chip[c].copyKey = EQUAL then
          chip[c].copyLine := before[c].tags[0].line;
        endif;
      endif;
      chip[c].copyOld := take;
    end;

    -- merge lane list push
    if release.valid then
      assert listCount < LIST_DEPTH "merge lane list of released lines overflows";
      list[listCount].line := release.line;
      list[listCount].present := release.present;
      listCount := listCount + 1;
    endif;

    -- slot free in write order
    for c : Chip do
      alias s : chip[c].fifo[chip[c].freeSlot] do
        if before[c].fill > 0 & before[c].fifo[before[c].freeSlot].state = DONE then
          s.state := FREE;
          undefine s.line;
          chip[c].freeSlot := (chip[c].freeSlot + 1) % SLOTS;
          chip[c].fill := chip[c].fill - 1;
        endif;
      end;
    end;

    -- aligner input registers, loaded with the statuses of this cycle's
    -- start, so the decision below reads the ones of the cycle before
    for c : Chip do
      chip[c].held := before[c].status;
      chip[c].heldOld := before[c].statusOld;
      if isundefined(before[c].statusLine) then
        undefine chip[c].heldLine;
      else
        chip[c].heldLine := before[c].statusLine;
      endif;
    end;

    -- aligner decision
    release.valid := false;
    undefine release.line;
    undefine release.present;
    firstListen := false;
    firstFresh := false;
    allShown := false;

    -- A dropped good tag shows that the chip is alive whatever N is, so
    -- it clears the mark during the hold-off too.
    for c : Chip do
      if FIX_MARK & before[c].goodDropped then
        chip[c].mark := false;
        chip[c].markCarried := false;
      endif;
      if FIX_RESYNC_STALE & before[c].goodDropped then
        chip[c].resyncMask := false;
      endif;
      if !isundefined(chip[c].cutWait) then
        if chip[c].cutWait > 0 then
          chip[c].cutWait := chip[c].cutWait - 1;
        endif;
      endif;
    end;
    if holdOff > 0 then
      holdOff := holdOff - 1;
    elsif scan then

      -- One chip a cycle, N set with the last. A chip that has dropped
      -- its tag since the decision is left out.
      if inScan[scanChip] & before[scanChip].tagCount > 0 then
        head := before[scanChip].tags[0];
        if !head.bad & head.line % LINES = 0 then
          if isundefined(scanLine) then
            scanLine := head.line;
          elsif head.line < scanLine then
            scanLine := head.line;
          endif;
        endif;
      endif;
      if scanChip < CHIPS - 1 then
        scanChip := scanChip + 1;
      else
        assert !isundefined(scanLine) "scan finds no line 0";
        nextLine := scanLine;
        acquire := false;
        holdOff := HOLD_OFF;
        for c : Chip do
          chip[c].copyOld := true;
          chip[c].keyOld := true;
          chip[c].statusOld := true;
          chip[c].heldOld := true;
        end;
        scan := false;
        undefine scanChip;
        undefine inScan;
        undefine scanLine;
      endif;
    else
      for c : Chip do
        assert !before[c].heldOld "aligner decides on a status of an older line";
      end;

      -- The statuses shown in the first cycle of listening are those of
      -- chips that are ahead, and only a status that appears later is
      -- fresh. With the lead rule only a MATCH of a chip that does not
      -- lead is fresh.
      fresh := false;
      if FIX_FRESH_TIMER then
        if listened & FIX_LEAD_TIMER then
          fresh := exists c : Chip do
                     Waited(before[c], acqOld) & Matches(before[c].held)
                     & !chip[c].ahead & !before[c].leading
                   end;
        elsif listened then
          fresh := exists c : Chip do
                     Waited(before[c], acqOld) & Shows(before[c].held)
                     & !chip[c].ahead
                   end;
        else
          firstListen := true;
          listened := true;
          for c : Chip do
            chip[c].ahead := Shows(before[c].held);
          end;
        endif;
      endif;

      full := !FIX_NO_FULL_RELEASE
              & exists c : Chip do before[c].held = MATCH_FULL end;
      any := exists c : Chip do Matches(before[c].held) end;
      if counterFresh then
        limit := TIMEOUT;
      else
        limit := FALLBACK;
      endif;
      expired := counter > 0 & counter = limit;
      -- cycles until the time-out would expire, for the checks only
      if counter = 0 then
        waitLeft := TIMEOUT;
      else
        waitLeft := limit - counter;
      endif;
      shown := exists c : Chip do
                 Waited(before[c], acqOld) & Shows(before[c].held)
               end;
      all := forall c : Chip do
               !Waited(before[c], acqOld) | Shows(before[c].held)
             end;
      allShown := all;
      if FIX_EXCUSED then
        all := all & shown;
      endif;

      -- The finish of a merge lane in this cycle is already counted.
      stall := exists c : Chip do
                 Matches(before[c].held) & chip[c].releasedCount = RELEASE_DEPTH
               end;
      if FIX_LIST_STALL & listCount = LIST_DEPTH then
        stall := true;
      endif;
      decide := (all | expired | full) & !stall;

      -- marks and resynchronization mask
      for c : Chip do
        if Shows(before[c].held) then
          chip[c].mark := false;
          chip[c].markCarried := false;
          chip[c].resyncMask := false;
        endif;
        if decide & expired & chip[c].enabled & before[c].held = NONE then
          if LEAD_MODE & c = 1 & !acqOld & FrameAhead(before[0]) then
            assert false "older-frame chip is timed out though it sends in step";
          endif;
          if LEAD_PACED & c = 1 & !acqOld then
            assert false "chip in step is timed out behind a chip that leads it";
          endif;
          chip[c].mark := true;
          chip[c].markCarried := false;
        endif;
      end;

      -- time-out counter
      firstFresh := fresh & !counterFresh;
      if decide then
        counter := 0;
        counterFresh := false;
        listened := false;
        for c : Chip do
          undefine chip[c].ahead;
        end;
      elsif counter > 0 then
        if FIX_FRESH_TIMER & !counterFresh & fresh then
          counter := 1;
          counterFresh := true;
        elsif counter < limit then
          counter := counter + 1;
        endif;
      elsif shown then
        counter := 1;
        counterFresh := !FIX_FRESH_TIMER | fresh;
      endif;

      -- release, or the scan for the oldest frame in acquisition
      if decide then
        holdOff := HOLD_OFF;
        for c : Chip do
          chip[c].copyOld := true;
          chip[c].keyOld := true;
          chip[c].statusOld := true;
          chip[c].heldOld := true;
        end;
        if any & acqOld & FIX_OLDEST_FRAME then
          holdOff := 0;
          scan := true;
          scanChip := 0;
          for c : Chip do
            inScan[c] := chip[c].enabled & Matches(before[c].held);

            -- A chip excused only by a mark from before the acquisition
            -- loses its line 0 if that line would have been seen before
            -- the time-out expired.
            if !expired & before[c].markCarried & before[c].held = NONE
               & before[c].tagCount > 0 then
              head := before[c].tags[0];
              if !head.bad then
                if head.line % LINES = 0
                   & StatusDelay(before[c], head.line) <= waitLeft then
                  chip[c].cutLine := head.line;
                  chip[c].cutWait := waitLeft;
                  chip[c].cutLost := true;
                  chip[c].cutByMark := true;
                endif;
              endif;
            endif;
          end;
        elsif any then
          if acqOld then
            first := true;
            for c : Chip do
              if Matches(before[c].held) then
                if first then
                  line := before[c].heldLine;
                  first := false;
                else
                  assert before[c].heldLine = line "chips disagree on the frame at acquisition";
                endif;
              endif;
            end;
          else
            line := nextLine;
          endif;
          assert line >= releasedBelow "line released twice or out of order";
          release.valid := true;
          release.line := line;
          for c : Chip do
            release.present[c] := Matches(before[c].held);

            -- A waited-for chip left out before the time-out loses its
            -- line if that line would have been seen before it expired.
            if !expired & Waited(before[c], acqOld) & before[c].held = NONE then
              chip[c].cutLine := line;
              chip[c].cutWait := waitLeft;
              chip[c].cutLost := StatusDelay(before[c], line) > 0
                                 & StatusDelay(before[c], line) <= waitLeft;
              chip[c].cutByMark := false;
            endif;
          end;
          nextLine := line + 1;
          releasedBelow := line + 1;
          acquire := false;
        elsif acqOld then
          assert false "acquisition ends with no chip present";
        else
          assert nextLine < LINE_COUNT "line skipped past the last line sent";
          nextLine := nextLine + 1;
          releasedBelow := nextLine;
        endif;
      endif;
    endif;

    -- leading chips
    if !exists c : Chip do Waited(before[c], acqOld) & !before[c].leading end then
      for c : Chip do
        chip[c].leading := false;
      end;
    elsif FIX_LEAD_TIMER & firstListen & !allShown then
      for c : Chip do
        if Waited(before[c], acqOld) & Shows(before[c].held) then
          chip[c].leading := true;
        endif;
      end;
    elsif FIX_LEAD_TIMER & firstFresh then
      for c : Chip do
        if !Shows(before[c].held) then
          chip[c].leading := false;
        endif;
      end;
    endif;

    -- link pushes
    for c : Chip do

      -- A tag that enters an empty queue reaches the decision 5 cycles
      -- later, which counts only before the time-out would have expired.
      if input[c] = GOOD & !isundefined(chip[c].cutLine) then
        if chip[c].next = chip[c].cutLine & chip[c].tagCount = 0
           & chip[c].cutWait >= 5 then
          chip[c].cutLost := true;
        endif;
      endif;

      switch input[c]
      case GOOD, BAD:
        alias s : chip[c].fifo[chip[c].writeSlot] do
          assert s.state = FREE "slot written while it holds a line";
          s.state := HELD;
          s.line := chip[c].next;
        end;
        alias t : chip[c].tags[chip[c].tagCount] do
          t.slot := chip[c].writeSlot;
          t.bad := input[c] = BAD;
          if input[c] = BAD then
            undefine t.line;
          else
            t.line := chip[c].next;
          endif;
        end;
        chip[c].tagCount := chip[c].tagCount + 1;
        chip[c].writeSlot := (chip[c].writeSlot + 1) % SLOTS;
        chip[c].fill := chip[c].fill + 1;
        chip[c].next := chip[c].next + 1;
      case LOST:
        chip[c].next := chip[c].next + 1;
        chip[c].lostRun := 0;
      endswitch;
      if input[c] = BAD | input[c] = LOST then
        faultsLeft := faultsLeft - 1;
      endif;
    end;

    -- skew counters
    if LEAD_MODE then
      if input[1] = GOOD then
        sincePeriod := 0;
      elsif sincePeriod < PERIOD then
        sincePeriod := sincePeriod + 1;
      endif;
    endif;
    if LAG_MODE then
      if input[0] != QUIET then
        sinceLead := 0;
        sincePeriod := 0;
      else
        if sinceLead < LAG then
          sinceLead := sinceLead + 1;
        endif;
        if sincePeriod < PERIOD then
          sincePeriod := sincePeriod + 1;
        endif;
      endif;
    endif;
  endrule;
end;

-- --------------------------------------------------------------------
-- Properties
-- --------------------------------------------------------------------

function FramesDiffer() : boolean;
var
  first : boolean;
  line  : LineId;
begin
  first := true;
  for c : Chip do
    if chip[c].enabled & Matches(chip[c].held) & !isundefined(chip[c].heldLine) then
      if first then
        line := chip[c].heldLine;
        first := false;
      elsif chip[c].heldLine != line then
        return true;
      endif;
    endif;
  end;
  return false;
end;

-- Every enabled chip matches, so the aligner decides in the next cycle
-- unless a queue stalls it.
cover "acquisition decides on line 0 of two frames"
  !REACH_FRAMES
  | (acquire & !scan & holdOff = 0 & FramesDiffer()
     & listCount < LIST_DEPTH
     & forall c : Chip do chip[c].releasedCount < RELEASE_DEPTH end);

cover "fallback time-out decides"
  !REACH_FALLBACK | (counter = FALLBACK & !counterFresh);

-- A chip that lags by less than the time-out loses at most the line
-- after its own fault.
invariant "late chip loses a second good line in a row"
  !LAG_MODE | chip[1].lostRun < 2;

liveness "every link finishes and every queue drains"
  !PROGRESS
  | (listCount = 0 & !release.valid
     & forall c : Chip do
         chip[c].next = LINE_COUNT & chip[c].tagCount = 0
         & chip[c].releasedCount = 0 & chip[c].fill = 0
       end);
