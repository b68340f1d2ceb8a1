const
  SLOTS: 2;                    -- ops a group
  LOC_ENTRIES: 3;              -- registers 1 and 2 are tracked, 0 stands for every untracked number
  QUEUE: 3;                    -- entries in each queue
  PAIRS: 2;
  POSITIONS: 12;               -- ops ahead of the next one to be admitted
  OPS: 2 * LOC_ENTRIES * 4;    -- width, destination and source pair of a steered op

type
  slot_t: 0..SLOTS-1;
  count_t: 0..SLOTS;
  register_t: 0..LOC_ENTRIES-1;
  tracked_t: 1..LOC_ENTRIES-1;
  source_pair_t: 0..3;         -- 0 and 0, 0 and 1, 0 and 2, 1 and 2
  queue_free_t: 0..QUEUE;
  pair_free_t: 0..PAIRS;
  position_t: 0..POSITIONS-1;
  pending_t: 0..POSITIONS;

  scenario_t: enum { STEERING, ADMISSION };
  location_t: enum { NOWHERE, CLUSTER0, CLUSTER1, BOTH };
  need_t: enum { QUEUE0, QUEUE1, SPLIT };

  op_t: record
    need: need_t;
    position: position_t;
  end;

  group_t: record
    count: count_t;
    op: array [slot_t] of op_t;
  end;

  written_t: record            -- destination written by one slot of the group one ahead
    valid: boolean;
    register: register_t;
    location: location_t;
  end;

var
  scenario: scenario_t;
  draining: boolean;

  -- INTAKE AND L
  ren_ready: boolean;
  skid_count: 0..2;
  l_valid: boolean;            -- a group holds its registered reads and is steered in S
  l_reads: array [tracked_t] of location_t;

  -- S
  table: array [tracked_t] of location_t;
  reference: array [tracked_t] of location_t;
  ahead: array [slot_t] of written_t;

  -- A
  buffer: group_t;             -- S-to-A buffer
  held: group_t;               -- ops in A
  pending: pending_t;
  queue0_free: queue_free_t;
  queue1_free: queue_free_t;
  pair_free: pair_free_t;
  sent0: count_t;              -- registered counts returning to A
  sent1: count_t;
  reported: count_t;

  -- QUEUES AND SCOREBOARD
  queue0_used: queue_free_t;
  queue1_used: queue_free_t;
  pairs_used: pair_free_t;

-- HELPERS

-- Both sources naming one register count as one source twice, which never
-- changes the comparison, so such pairs are left out.
function first_source(s: source_pair_t): register_t;
begin
  if s = 3 then return 1; else return 0; end;
end;

function second_source(s: source_pair_t): register_t;
begin
  if s = 0 then return 0; elsif s = 1 then return 1; else return 2; end;
end;

function at_most_slots(n: 0..QUEUE): count_t;
begin
  if n > SLOTS then return SLOTS; else return n; end;
end;

function tracked(r: register_t): boolean;
begin
  return r != 0;
end;

function in_cluster0(l: location_t): boolean;
begin
  return l = CLUSTER0 | l = BOTH;
end;

function in_cluster1(l: location_t): boolean;
begin
  return l = CLUSTER1 | l = BOTH;
end;

-- cluster choice from the locations of both sources
function steer(wide: boolean; destination: register_t; first: location_t;
               second: location_t): location_t;
var
  count0: 0..2;
  count1: 0..2;
begin
  if wide then return BOTH; end;
  count0 := (in_cluster0(first) ? 1 : 0) + (in_cluster0(second) ? 1 : 0);
  count1 := (in_cluster1(first) ? 1 : 0) + (in_cluster1(second) ? 1 : 0);
  if count0 > count1 then return CLUSTER0; end;
  if count1 > count0 then return CLUSTER1; end;
  if destination % 2 = 1 then return CLUSTER1; else return CLUSTER0; end;
end;

function need_of(l: location_t): need_t;
begin
  switch l
    case CLUSTER0: return QUEUE0;
    case CLUSTER1: return QUEUE1;
  else
    return SPLIT;
  end;
end;

function need_from(n: 0..2): need_t;
begin
  if n = 0 then return QUEUE0; elsif n = 1 then return QUEUE1; else return SPLIT; end;
end;

function block_empty(): boolean;
begin
  return skid_count = 0 & !l_valid & buffer.count = 0 & held.count = 0 &
         queue0_used = 0 & queue1_used = 0 & pairs_used = 0;
end;

function admits_all(): boolean;
var
  use0: 0..SLOTS;
  use1: 0..SLOTS;
  use_pair: 0..SLOTS;
begin
  use0 := 0;
  use1 := 0;
  use_pair := 0;
  for k: slot_t do
    if k < held.count then
      if held.op[k].need != QUEUE1 then use0 := use0 + 1; end;
      if held.op[k].need != QUEUE0 then use1 := use1 + 1; end;
      if held.op[k].need = SPLIT then use_pair := use_pair + 1; end;
    end;
  end;
  return use0 <= queue0_free & use1 <= queue1_free & use_pair <= pair_free;
end;

-- SCENARIOS
-- STEERING follows the tables while S may stall in any cycle, which covers
-- every stall that A and the S-to-A buffer can cause. ADMISSION follows A and
-- the buffer against the free counts, with the steering choices left open.

ruleset start: scenario_t do
startstate "after reset"
begin
  scenario := start;
  draining := false;
  ren_ready := true;
  skid_count := 0;
  l_valid := false;
  undefine l_reads;
  for r: tracked_t do
    table[r] := NOWHERE;
    reference[r] := NOWHERE;
  end;
  undefine ahead;
  for k: slot_t do ahead[k].valid := false; end;
  undefine buffer;
  buffer.count := 0;
  undefine held;
  held.count := 0;
  pending := 0;
  queue0_free := QUEUE;
  queue1_free := QUEUE;
  pair_free := PAIRS;
  sent0 := 0;
  sent1 := 0;
  reported := 0;
  queue0_used := 0;
  queue1_used := 0;
  pairs_used := 0;
end;
end;

-- CLOCK EDGE
-- The arguments are the free choices of the cycle: the group that S steers
-- (its ops, or only their needs in ADMISSION), what rename offers, and what
-- the queues send and the scoreboard reports.

procedure clk_edge(size: count_t; wide: array [slot_t] of boolean;
                   destination: array [slot_t] of register_t;
                   sources: array [slot_t] of source_pair_t;
                   needs: array [slot_t] of need_t;
                   offer: boolean; send0: count_t; send1: count_t; report: count_t);
var
  admitted: count_t;
  stop: boolean;
  use0: 0..2;
  use1: 0..2;
  use_pair: 0..2;
  step0: 0..1;
  step1: 0..1;
  step_pair: 0..1;
  rest: group_t;
  s_leaves: boolean;
  out: group_t;
  working: array [tracked_t] of location_t;
  chosen: array [slot_t] of location_t;
  source: array [0..1] of register_t;
  seen: array [0..1] of location_t;
  expected: array [0..1] of location_t;
  old_table: array [tracked_t] of location_t;
begin
  -- A: the longest prefix that fits
  admitted := 0;
  stop := false;
  use0 := 0;
  use1 := 0;
  use_pair := 0;
  for k: slot_t do
    if !stop & k < held.count then
      step0 := held.op[k].need != QUEUE1 ? 1 : 0;
      step1 := held.op[k].need != QUEUE0 ? 1 : 0;
      step_pair := held.op[k].need = SPLIT ? 1 : 0;
      stop := use0 + step0 > queue0_free | use1 + step1 > queue1_free |
              use_pair + step_pair > pair_free;
      if !stop then
        assert held.op[k].position = admitted "admission order";
        use0 := use0 + step0;
        use1 := use1 + step1;
        use_pair := use_pair + step_pair;
        admitted := admitted + 1;
      end;
    end;
  end;
  undefine rest;
  rest.count := held.count - admitted;
  for k: slot_t do
    if k < rest.count then
      rest.op[k] := held.op[k + admitted];
      rest.op[k].position := rest.op[k].position - admitted;
    end;
    if k < buffer.count then buffer.op[k].position := buffer.op[k].position - admitted; end;
  end;
  pending := pending - admitted;

  -- free counts: admitted now, returned from two cycles back
  queue0_free := queue0_free - use0 + sent0;
  queue1_free := queue1_free - use1 + sent1;
  pair_free := pair_free - use_pair + reported;
  queue0_used := queue0_used + use0 - send0;
  queue1_used := queue1_used + use1 - send1;
  pairs_used := pairs_used + use_pair - report;
  sent0 := send0;
  sent1 := send1;
  reported := report;

  -- S steers when its group has somewhere to go
  s_leaves := size > 0;
  undefine out;
  out.count := 0;
  for r: tracked_t do old_table[r] := table[r]; end;
  if s_leaves then
    out.count := size;
    for r: tracked_t do working[r] := reference[r]; end;
    for k: slot_t do
      if k < size then
        if scenario = STEERING then
          source[0] := first_source(sources[k]);
          source[1] := second_source(sources[k]);
          for j: 0..1 do
            seen[j] := NOWHERE;
            expected[j] := NOWHERE;
            if tracked(source[j]) then
              seen[j] := l_reads[source[j]];
              for a: slot_t do
                if ahead[a].valid & ahead[a].register = source[j] then
                  seen[j] := ahead[a].location;
                end;
              end;
              for i: slot_t do
                if i < k & destination[i] = source[j] then seen[j] := chosen[i]; end;
              end;
              expected[j] := working[source[j]];
            end;
            assert seen[j] = expected[j] "source location differs from program order";
          end;
          chosen[k] := steer(wide[k], destination[k], seen[0], seen[1]);
          assert chosen[k] = steer(wide[k], destination[k], expected[0], expected[1])
                 "steering differs from program order";
          if tracked(destination[k]) then working[destination[k]] := chosen[k]; end;
          out.op[k].need := need_of(chosen[k]);
        else
          out.op[k].need := needs[k];
          out.op[k].position := pending;
          pending := pending + 1;
        end;
      end;
    end;

    -- location writes, the younger slot last
    undefine ahead;
    for k: slot_t do
      ahead[k].valid := false;
      if scenario = STEERING & k < size then
        ahead[k].valid := tracked(destination[k]);
        if tracked(destination[k]) then
          ahead[k].register := destination[k];
          ahead[k].location := chosen[k];
          table[destination[k]] := chosen[k];
        end;
      end;
    end;
    if scenario = STEERING then
      for r: tracked_t do reference[r] := working[r]; end;
    end;
  end;

  -- A takes the buffer, or S passes through an empty buffer
  if scenario = STEERING then
    undefine out;
    out.count := 0;
  end;
  if rest.count = 0 & buffer.count > 0 then
    held := buffer;
    undefine buffer;
    buffer.count := 0;
    if s_leaves then buffer := out; end;
  elsif rest.count = 0 & s_leaves then
    held := out;
  else
    held := rest;
    if s_leaves then buffer := out; end;
  end;

  -- L: the skid buffer's head is read in the cycle before it moves on
  if (!l_valid | s_leaves) & skid_count > 0 then
    l_valid := true;
    if scenario = STEERING then
      for r: tracked_t do l_reads[r] := old_table[r]; end;
    end;
    skid_count := skid_count - 1;
  elsif s_leaves then
    l_valid := false;
    undefine l_reads;
  end;

  -- transfer from rename
  if offer then
    assert skid_count < 2 "intake overrun";
    skid_count := skid_count + 1;
  end;
  ren_ready := skid_count < 2;
end;

-- A steered group is numbered 0 when S stalls, then by size and ops. An op is
-- numbered by its sources, destination and width (OPS of them).
ruleset group: 0..OPS * (OPS + 1); offer: boolean do
rule "clk"
  scenario = STEERING & !draining & (group = 0 | l_valid) & (!offer | ren_ready)
==>
var
  size: count_t;
  code: 0..OPS-1;
  wide: array [slot_t] of boolean;
  destination: array [slot_t] of register_t;
  sources: array [slot_t] of source_pair_t;
  needs: array [slot_t] of need_t;
begin
  undefine wide;
  undefine destination;
  undefine sources;
  undefine needs;
  size := 0;
  if group > 0 & group <= OPS then size := 1; elsif group > OPS then size := 2; end;
  for k: slot_t do
    if k < size then
      if size = 1 then
        code := group - 1;
      elsif k = 0 then
        code := (group - OPS - 1) / OPS;
      else
        code := (group - OPS - 1) % OPS;
      end;
      sources[k] := code % 4;
      destination[k] := (code / 4) % LOC_ENTRIES;
      wide[k] := code >= 4 * LOC_ENTRIES;
    end;
  end;
  clk_edge(size, wide, destination, sources, needs, offer, 0, 0, 0);
end;
end;

-- A group of needs is numbered 0 when S stalls, then by size and needs.
ruleset group: 0..12; offer: boolean; send0: count_t; send1: count_t; report: count_t do
rule "clk"
  scenario = ADMISSION & !draining &
  send0 <= queue0_used & send1 <= queue1_used & report <= pairs_used &
  (!offer | ren_ready) &
  (group = 0) = !(l_valid & (buffer.count = 0 | admits_all()))
==>
var
  size: count_t;
  wide: array [slot_t] of boolean;
  destination: array [slot_t] of register_t;
  sources: array [slot_t] of source_pair_t;
  needs: array [slot_t] of need_t;
begin
  undefine wide;
  undefine destination;
  undefine sources;
  undefine needs;
  size := 0;
  if group > 0 & group <= 3 then
    size := 1;
    needs[0] := need_from(group - 1);
  elsif group > 3 then
    size := 2;
    needs[0] := need_from((group - 4) / 3);
    needs[1] := need_from((group - 4) % 3);
  end;
  clk_edge(size, wide, destination, sources, needs, offer, send0, send1, report);
end;
end;

-- DRAIN
-- From any state, rename stops, A takes every op that fits and the queues and
-- the scoreboard return everything. A drain that stalls leaves a state that
-- no edge changes, which the checker reports as a deadlock.

rule "drain starts"
  !draining
==>
begin
  draining := true;
end;

rule "clk, draining"
  draining
==>
var
  size: count_t;
  wide: array [slot_t] of boolean;
  destination: array [slot_t] of register_t;
  sources: array [slot_t] of source_pair_t;
  needs: array [slot_t] of need_t;
begin
  size := 0;
  if l_valid & (scenario = STEERING | buffer.count = 0 | admits_all()) then size := 1; end;
  for k: slot_t do
    wide[k] := false;
    destination[k] := 0;
    sources[k] := 0;
    needs[k] := QUEUE0;
  end;
  clk_edge(size, wide, destination, sources, needs, false,
           at_most_slots(queue0_used), at_most_slots(queue1_used), at_most_slots(pairs_used));
end;

rule "drain ends"
  draining & block_empty()
==>
begin
  draining := false;
end;

-- PROPERTIES

invariant "table follows program order"
  forall r: tracked_t do table[r] = reference[r] end;

invariant "queue 0 free count exact"
  queue0_free + queue0_used + sent0 = QUEUE;

invariant "queue 1 free count exact"
  queue1_free + queue1_used + sent1 = QUEUE;

invariant "pair free count exact"
  pair_free + pairs_used + reported = PAIRS;
