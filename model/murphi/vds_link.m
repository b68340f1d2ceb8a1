const
  SLOTS: 2;                    -- ops a group, entries sent and pairs reported a cycle
  QUEUE: 4;                    -- queue 0 entries
  CREDITS: 2;                  -- cluster 0 capacity
  PAIRS: 2;
  POSITIONS: 12;               -- stream positions ahead of the consumer
  STRAYS: true;                -- cluster 0 sends completions for pairs that it does not hold
  LATE_STRAYS: false;          -- strays may name a pair in the A or M register

type
  slot_t: 0..SLOTS-1;
  count_t: 0..SLOTS;
  entry_t: 0..QUEUE-1;
  queue_free_t: 0..QUEUE;
  pair_t: 0..PAIRS-1;
  port_t: 0..PAIRS;            -- PAIRS means no completion
  pair_free_t: 0..PAIRS;
  credit_t: 0..CREDITS;
  position_t: 0..POSITIONS-1;
  pending_t: 0..POSITIONS;
  stage_t: 0..2;

  scenario_t: enum { QUEUE_LINK, PAIR_LINK, COUNTER_READ };
  half_t: enum { FREE, QUEUED, HELD, DONE };
  slave_t: enum { IDLE, HOLD, WAIT };

  op_t: record
    split: boolean;
    queue_position: position_t;
    split_position: position_t;
  end;

  group_t: record
    count: count_t;
    op: array [slot_t] of op_t;
  end;

  write_t: record
    split: boolean;
    entry: entry_t;
    pair: pair_t;
    queue_position: position_t;
    split_position: position_t;
  end;

  wave_t: record
    count: count_t;
    op: array [slot_t] of write_t;
  end;

  word_t: record
    valid: boolean;
    split: boolean;
    pair: pair_t;
    queue_position: position_t;
  end;

  report_t: record
    valid: boolean;
    pair: pair_t;
    split_position: position_t;
  end;

  completion_t: record
    valid: boolean;
    pair: pair_t;
    stray: boolean;            -- names no half that the cluster holds
  end;

var
  scenario: scenario_t;
  draining: boolean;           -- rename is idle and the clusters run at full rate

  -- RESETS
  rst_n: boolean;                           -- pin, true when released
  reset_stage: array [stage_t] of boolean;  -- true while asserted, stage 2 drives the units
  stage_marked: array [stage_t] of boolean; -- the stage has sampled rst_n since its last fall
  core_reset_applied: boolean;
  core_reset_seen: boolean;                 -- the AHB side has reacted to this core reset
  hresetn: boolean;
  ahb_reset_applied: boolean;
  resets_allowed: boolean;

  -- INTAKE
  ren_ready: boolean;
  skid: array [0..1] of group_t;
  skid_count: 0..2;

  -- ALLOCATION
  held_group: group_t;
  queue_free: queue_free_t;
  pair_free: pair_free_t;
  queue_tail: entry_t;
  pair_tail: pair_t;
  admit_wave: wave_t;          -- A
  bank_wave: wave_t;           -- M
  write_wave: wave_t;          -- W

  -- QUEUE 0
  entry_word: array [entry_t] of word_t;
  queue_head: entry_t;
  read_word: array [slot_t] of word_t;
  q_out: array [slot_t] of word_t;
  credit: credit_t;
  sent: count_t;

  -- PAIR SCOREBOARD
  allocated: array [pair_t] of boolean;
  done0: array [pair_t] of boolean;
  done1: array [pair_t] of boolean;
  rob_word: array [pair_t] of position_t;
  pair_head: pair_t;
  head_word: array [slot_t] of position_t;
  rob_out: array [slot_t] of report_t;
  reported: count_t;
  c0_edge: array [slot_t] of completion_t;
  c0_intake: array [slot_t] of completion_t;
  c1_edge: completion_t;
  c1_intake: completion_t;

  -- CLUSTERS, RENAME AND ROB
  cluster_held: credit_t;
  half0: array [pair_t] of half_t;
  half1: array [pair_t] of half_t;
  queue_pending: pending_t;
  split_pending: pending_t;

  -- COUNTER READ, CORE SIDE
  request_sync: array [0..1] of boolean;
  acknowledge: boolean;
  snapshot_current: boolean;   -- loaded while this read's request was high
  snapshot_age: 0..2;          -- hclk edges since the load

  -- COUNTER READ, AHB SIDE
  slave: slave_t;
  request: boolean;
  acknowledge_sync: array [0..1] of boolean;
  core_reset_sync: array [0..1] of boolean;
  sampled_in_reset: array [0..1] of boolean; -- the stage holds a sample of this core reset
  read_pending: boolean;

-- HELPERS

function smaller(a: 0..8; b: 0..8): 0..8;
begin
  if a < b then return a; else return b; end;
end;

function pair_in_flight(p: pair_t): boolean;
begin
  if allocated[p] then return true; end;
  for k: slot_t do
    if k < admit_wave.count & admit_wave.op[k].split & admit_wave.op[k].pair = p then
      return true;
    end;
    if k < bank_wave.count & bank_wave.op[k].split & bank_wave.op[k].pair = p then
      return true;
    end;
  end;
  return false;
end;

-- A stray must not reach a pair that is allocated by the time it sets the
-- done bits, two edges after the port. With LATE_STRAYS the stray can name a
-- pair that is still in A or M, and it then completes a half of the new pair.
function may_complete(h: half_t; p: pair_t): boolean;
begin
  if h = HELD | h = DONE then return true; end;
  if !STRAYS | h != FREE then return false; end;
  if LATE_STRAYS then return !allocated[p]; end;
  return !pair_in_flight(p);
end;

function block_empty(): boolean;
begin
  if skid_count > 0 | held_group.count > 0 then return false; end;
  if admit_wave.count > 0 | bank_wave.count > 0 | write_wave.count > 0 then return false; end;
  for e: entry_t do
    if entry_word[e].valid then return false; end;
  end;
  for k: slot_t do
    if q_out[k].valid | rob_out[k].valid | c0_edge[k].valid | c0_intake[k].valid then
      return false;
    end;
  end;
  for p: pair_t do
    if allocated[p] | half0[p] != FREE | half1[p] != FREE then return false; end;
  end;
  return cluster_held = 0 & !c1_edge.valid & !c1_intake.valid;
end;

function first_held(p: port_t): port_t;
begin
  for q: pair_t do
    if q > p | p = PAIRS then
      if half0[q] = HELD then return q; end;
    end;
  end;
  return PAIRS;
end;

function first_queued_half1(): port_t;
begin
  for q: pair_t do
    if half1[q] = QUEUED then return q; end;
  end;
  return PAIRS;
end;

-- STREAM POSITIONS
-- Every op carries its distance from the next op that its consumer expects.
-- Positions follow from the stream, so they check order without adding states.

procedure shift_queue_positions();
begin
  for i: 0..1 do
    if i < skid_count then
      for k: slot_t do
        if k < skid[i].count then
          skid[i].op[k].queue_position := skid[i].op[k].queue_position - 1;
        end;
      end;
    end;
  end;
  for k: slot_t do
    if k < held_group.count then
      held_group.op[k].queue_position := held_group.op[k].queue_position - 1;
    end;
    if k < admit_wave.count then
      admit_wave.op[k].queue_position := admit_wave.op[k].queue_position - 1;
    end;
    if k < bank_wave.count then
      bank_wave.op[k].queue_position := bank_wave.op[k].queue_position - 1;
    end;
    if k < write_wave.count then
      write_wave.op[k].queue_position := write_wave.op[k].queue_position - 1;
    end;
    if read_word[k].valid then
      read_word[k].queue_position := read_word[k].queue_position - 1;
    end;
    if q_out[k].valid then
      q_out[k].queue_position := q_out[k].queue_position - 1;
    end;
  end;
  for e: entry_t do
    if entry_word[e].valid then
      entry_word[e].queue_position := entry_word[e].queue_position - 1;
    end;
  end;
end;

procedure shift_split_positions();
begin
  for i: 0..1 do
    if i < skid_count then
      for k: slot_t do
        if k < skid[i].count & skid[i].op[k].split then
          skid[i].op[k].split_position := skid[i].op[k].split_position - 1;
        end;
      end;
    end;
  end;
  for k: slot_t do
    if k < held_group.count & held_group.op[k].split then
      held_group.op[k].split_position := held_group.op[k].split_position - 1;
    end;
    if k < admit_wave.count & admit_wave.op[k].split then
      admit_wave.op[k].split_position := admit_wave.op[k].split_position - 1;
    end;
    if k < bank_wave.count & bank_wave.op[k].split then
      bank_wave.op[k].split_position := bank_wave.op[k].split_position - 1;
    end;
    if k < write_wave.count & write_wave.op[k].split then
      write_wave.op[k].split_position := write_wave.op[k].split_position - 1;
    end;
    if !isundefined(head_word[k]) then
      head_word[k] := head_word[k] - 1;
    end;
    if rob_out[k].valid then
      rob_out[k].split_position := rob_out[k].split_position - 1;
    end;
  end;
  for p: pair_t do
    if !isundefined(rob_word[p]) then
      rob_word[p] := rob_word[p] - 1;
    end;
  end;
end;

-- RESET VALUES

procedure reset_core_units();
begin
  ren_ready := false;
  skid_count := 0;
  undefine skid;
  held_group.count := 0;
  undefine held_group.op;
  queue_free := QUEUE;
  pair_free := PAIRS;
  queue_tail := 0;
  pair_tail := 0;
  admit_wave.count := 0;
  undefine admit_wave.op;
  bank_wave.count := 0;
  undefine bank_wave.op;
  write_wave.count := 0;
  undefine write_wave.op;

  undefine entry_word;
  for e: entry_t do entry_word[e].valid := false; end;
  queue_head := 0;
  undefine read_word;
  undefine q_out;
  for k: slot_t do
    read_word[k].valid := false;
    q_out[k].valid := false;
  end;
  credit := CREDITS;
  sent := 0;

  for p: pair_t do
    allocated[p] := false;
    done0[p] := false;
    done1[p] := false;
  end;
  undefine rob_word;
  pair_head := 0;
  undefine head_word;
  undefine rob_out;
  undefine c0_edge;
  undefine c0_intake;
  undefine c1_edge;
  undefine c1_intake;
  for k: slot_t do
    rob_out[k].valid := false;
    c0_edge[k].valid := false;
    c0_intake[k].valid := false;
  end;
  c1_edge.valid := false;
  c1_intake.valid := false;
  reported := 0;

  request_sync[0] := false;
  request_sync[1] := false;
  acknowledge := false;
end;

procedure reset_environment();
begin
  cluster_held := 0;
  for p: pair_t do
    half0[p] := FREE;
    half1[p] := FREE;
  end;
  queue_pending := 0;
  split_pending := 0;
end;

procedure reset_ahb_side();
begin
  slave := IDLE;
  request := false;
  acknowledge_sync[0] := false;
  acknowledge_sync[1] := false;
  core_reset_sync[0] := true;
  core_reset_sync[1] := true;
  read_pending := false;
end;

-- SCENARIOS
-- The data links and the counter read meet only at the resets, so each start
-- state drives one of them and their state spaces add instead of multiplying.

ruleset start: scenario_t do
startstate "power on"
begin
  scenario := start;
  draining := false;
  rst_n := false;
  for s: stage_t do
    reset_stage[s] := true;
    stage_marked[s] := true;
  end;
  core_reset_applied := true;
  core_reset_seen := true;
  hresetn := false;
  ahb_reset_applied := true;
  resets_allowed := true;
  reset_core_units();
  reset_environment();
  reset_ahb_side();
  sampled_in_reset[0] := true;
  sampled_in_reset[1] := true;
  undefine snapshot_current;
  snapshot_age := 2;
end;
end;

-- CORE CLOCK EDGE
-- One call is one rising edge of clk. The arguments are what rename and the
-- clusters drive during the cycle before it.

procedure clk_edge(offer: count_t; release: count_t; c0_port0: port_t; c0_port1: port_t;
                   c1_port: port_t);
var
  in_reset: boolean;
  sent_before: count_t;
  reported_before: count_t;
  credit_before: credit_t;
  port_pair: array [slot_t] of port_t;
  port_stray: array [slot_t] of boolean;
  port1: completion_t;
  alloc_before: array [pair_t] of boolean;
  done0_before: array [pair_t] of boolean;
  done1_before: array [pair_t] of boolean;
  named: boolean;
  named_valid: boolean;
  n: 0..SLOTS;
  stop: boolean;
  p: pair_t;
  e: entry_t;
  written: boolean;
  queue_count: 0..SLOTS;
  pair_count: 0..SLOTS;
  need_pair: 0..1;
  wave: wave_t;
  group: group_t;
  splits: 0..SLOTS;
begin
  in_reset := reset_stage[2];
  sent_before := sent;
  reported_before := reported;
  credit_before := credit;

  -- completions tagged by what the cluster holds
  port_pair[0] := c0_port0;
  port_pair[1] := c0_port1;
  for k: slot_t do
    port_stray[k] := true;
    if port_pair[k] != PAIRS then
      port_stray[k] := half0[port_pair[k]] != HELD;
    end;
  end;
  if c0_port0 != PAIRS & c0_port0 = c0_port1 then port_stray[1] := true; end;
  undefine port1;
  port1.valid := c1_port != PAIRS;
  if port1.valid then
    port1.pair := c1_port;
    port1.stray := false;
  end;

  -- CLUSTERS, RENAME AND ROB
  if !rst_n then
    reset_environment();
  else
    for k: slot_t do
      if port_pair[k] != PAIRS & !port_stray[k] then half0[port_pair[k]] := DONE; end;
    end;
    if port1.valid then half1[port1.pair] := DONE; end;

    cluster_held := cluster_held - release;
    for k: slot_t do
      if q_out[k].valid then
        assert q_out[k].queue_position = 0 "queue order";
        assert cluster_held < CREDITS "cluster overrun";
        cluster_held := cluster_held + 1;
        if q_out[k].split then
          assert half0[q_out[k].pair] = QUEUED "half sent twice";
          half0[q_out[k].pair] := HELD;
        end;
        undefine q_out[k];
        q_out[k].valid := false;
        shift_queue_positions();
        queue_pending := queue_pending - 1;
      end;
    end;

    for k: slot_t do
      if rob_out[k].valid then
        assert rob_out[k].split_position = 0 "report order or word";
        p := rob_out[k].pair;
        assert half0[p] = DONE & half1[p] = DONE "pair reported before both halves completed";
        half0[p] := FREE;
        half1[p] := FREE;
        undefine rob_out[k];
        rob_out[k].valid := false;
        shift_split_positions();
        split_pending := split_pending - 1;
      end;
    end;
  end;

  -- CORE UNITS
  if in_reset then
    reset_core_units();
    if stage_marked[2] then core_reset_applied := true; end;
  else

    -- report the oldest finished pairs
    for q: pair_t do
      alloc_before[q] := allocated[q];
      done0_before[q] := done0[q];
      done1_before[q] := done1[q];
    end;
    n := 0;
    stop := false;
    for k: slot_t do
      p := (pair_head + k) % PAIRS;
      if !stop & alloc_before[p] & done0_before[p] & done1_before[p] then
        assert !isundefined(head_word[k]) "report word unknown";
        rob_out[k].valid := true;
        rob_out[k].pair := p;
        rob_out[k].split_position := head_word[k];
        allocated[p] := false;
        done0[p] := false;
        done1[p] := false;
        undefine rob_word[p];
        n := n + 1;
      else
        stop := true;
        undefine rob_out[k];
        rob_out[k].valid := false;
      end;
    end;
    pair_head := (pair_head + n) % PAIRS;
    reported := n;

    -- done bits from the intake registers
    for q: pair_t do
      named := false;
      named_valid := false;
      for k: slot_t do
        if c0_intake[k].valid & c0_intake[k].pair = q then
          named := true;
          named_valid := named_valid | !c0_intake[k].stray;
        end;
      end;
      if named then
        if alloc_before[q] & !done0_before[q] then
          assert named_valid "stray completion taken";
          done0[q] := true;
        else
          assert !named_valid "completion dropped";
        end;
      end;
      if c1_intake.valid & c1_intake.pair = q then
        assert alloc_before[q] & !done1_before[q] "completion dropped";
        done1[q] := true;
      end;
    end;
    c0_intake := c0_edge;
    c1_intake := c1_edge;
    for k: slot_t do
      undefine c0_edge[k];
      c0_edge[k].valid := port_pair[k] != PAIRS;
      if c0_edge[k].valid then
        c0_edge[k].pair := port_pair[k];
        c0_edge[k].stray := port_stray[k];
      end;
    end;
    c1_edge := port1;

    -- pairs allocated from the M register
    for k: slot_t do
      if k < bank_wave.count & bank_wave.op[k].split then
        p := bank_wave.op[k].pair;
        assert !alloc_before[p] "pair given twice";
        allocated[p] := true;
        done0[p] := false;
        done1[p] := false;
        if rst_n then
          assert half0[p] = FREE & half1[p] = FREE "pair reused before its report";
          half0[p] := QUEUED;
          half1[p] := QUEUED;
        end;
      end;
    end;

    -- pair bank writes from the W register, head rows read at the same edge
    for k: slot_t do
      if k < write_wave.count & write_wave.op[k].split then
        rob_word[write_wave.op[k].pair] := write_wave.op[k].split_position;
      end;
    end;
    for k: slot_t do
      p := (pair_head + k) % PAIRS;
      written := false;
      for j: slot_t do
        if j < write_wave.count & write_wave.op[j].split & write_wave.op[j].pair = p then
          written := true;
        end;
      end;
      cover "pair bank head read meets a write" written;
      if written | isundefined(rob_word[p]) then
        undefine head_word[k];
      else
        head_word[k] := rob_word[p];
      end;
    end;

    -- queue output from the last edge's read, within the credits
    n := 0;
    for k: slot_t do
      if n = k & read_word[k].valid & k < credit_before then
        e := (queue_head + k) % QUEUE;
        assert entry_word[e].valid "sent entry not in the queue";
        q_out[k] := read_word[k];
        n := n + 1;
      else
        undefine q_out[k];
        q_out[k].valid := false;
      end;
    end;
    credit := smaller(credit_before - n + release, CREDITS);
    sent := n;

    for k: slot_t do
      if k < write_wave.count then
        assert !entry_word[write_wave.op[k].entry].valid "queue entry given twice";
      end;
    end;
    for k: slot_t do
      if k < n then
        e := (queue_head + k) % QUEUE;
        undefine entry_word[e];
        entry_word[e].valid := false;
      end;
    end;
    queue_head := (queue_head + n) % QUEUE;

    -- head window read, then the W register's writes land
    for k: slot_t do
      e := (queue_head + k) % QUEUE;
      written := false;
      for j: slot_t do
        if j < write_wave.count & write_wave.op[j].entry = e then written := true; end;
      end;
      cover "queue bank read meets a write" written;
      if written | !entry_word[e].valid then
        undefine read_word[k];
        read_word[k].valid := false;
      else
        read_word[k] := entry_word[e];
      end;
    end;
    for k: slot_t do
      if k < write_wave.count then
        e := write_wave.op[k].entry;
        entry_word[e].valid := true;
        entry_word[e].split := write_wave.op[k].split;
        if write_wave.op[k].split then
          entry_word[e].pair := write_wave.op[k].pair;
        end;
        entry_word[e].queue_position := write_wave.op[k].queue_position;
      end;
    end;

    -- A: the longest prefix that fits queue 0 free and pair free
    undefine wave;
    queue_count := 0;
    pair_count := 0;
    stop := false;
    for k: slot_t do
      if !stop & k < held_group.count then
        need_pair := held_group.op[k].split ? 1 : 0;
        if queue_count + 1 <= queue_free & pair_count + need_pair <= pair_free then
          wave.op[queue_count].split := held_group.op[k].split;
          wave.op[queue_count].entry := (queue_tail + queue_count) % QUEUE;
          wave.op[queue_count].queue_position := held_group.op[k].queue_position;
          if held_group.op[k].split then
            wave.op[queue_count].pair := (pair_tail + pair_count) % PAIRS;
            wave.op[queue_count].split_position := held_group.op[k].split_position;
          end;
          queue_count := queue_count + 1;
          pair_count := pair_count + need_pair;
        else
          stop := true;
        end;
      end;
    end;
    wave.count := queue_count;
    write_wave := bank_wave;
    bank_wave := admit_wave;
    admit_wave := wave;
    queue_free := queue_free - queue_count + sent_before;
    pair_free := pair_free - pair_count + reported_before;
    queue_tail := (queue_tail + queue_count) % QUEUE;
    pair_tail := (pair_tail + pair_count) % PAIRS;

    -- the rest stays in A, an empty A takes the next group
    group := held_group;
    undefine held_group;
    held_group.count := group.count - queue_count;
    for k: slot_t do
      if k < held_group.count then
        held_group.op[k] := group.op[k + queue_count];
      end;
    end;
    if held_group.count = 0 & skid_count > 0 then
      held_group := skid[0];
      skid[0] := skid[1];
      undefine skid[1];
      skid_count := skid_count - 1;
    end;

    -- transfer from rename
    if offer != 0 then
      assert skid_count < 2 "intake overrun";
      undefine group;
      group.count := offer;
      splits := 0;
      for k: slot_t do
        if k < group.count then
          group.op[k].split := scenario = PAIR_LINK;
          group.op[k].queue_position := queue_pending + k;
          if group.op[k].split then
            group.op[k].split_position := split_pending + splits;
            splits := splits + 1;
          end;
        end;
      end;
      skid[skid_count] := group;
      skid_count := skid_count + 1;
      queue_pending := queue_pending + group.count;
      split_pending := split_pending + splits;
    end;
    ren_ready := skid_count < 2;

    -- counter read: snapshot on a new request, acknowledge follows the request
    if request_sync[1] & !acknowledge then
      snapshot_current := request & read_pending;
      snapshot_age := 0;
    end;
    acknowledge := request_sync[1];
    request_sync[1] := request_sync[0];
    request_sync[0] := request;
  end;

  -- reset pipeline
  reset_stage[2] := reset_stage[1];
  reset_stage[1] := reset_stage[0];
  reset_stage[0] := !rst_n;
  stage_marked[2] := stage_marked[1];
  stage_marked[1] := stage_marked[0];
  stage_marked[0] := true;
end;

ruleset offer: count_t; release: count_t do
rule "clk"
  scenario = QUEUE_LINK & !draining &
  (offer = 0 | (!reset_stage[0] & ren_ready)) &
  (release = 0 | (!reset_stage[0] & release <= cluster_held))
==>
begin
  clk_edge(offer, release, PAIRS, PAIRS, PAIRS);
end;
end;

-- Rename offers a split group only when the skid buffer is empty, and port 0
-- carries only completions of held halves. The rename link is checked in full
-- by QUEUE_LINK, and port 1 carries the duplicates and strays.
ruleset offer: count_t; release: count_t; c0_port0: port_t; c0_port1: port_t;
        c1_port: port_t do
rule "clk"
  scenario = PAIR_LINK & !draining &
  (offer = 0 | (!reset_stage[0] & ren_ready & skid_count = 0)) &
  (release = 0 | (!reset_stage[0] & release <= cluster_held)) &
  (c0_port0 = PAIRS | (!reset_stage[0] & half0[c0_port0] = HELD)) &
  (c0_port1 = PAIRS | (!reset_stage[0] & c0_port0 != PAIRS &
                       (half0[c0_port1] != HELD | c0_port0 <= c0_port1) &
                       may_complete(half0[c0_port1], c0_port1))) &
  (c1_port = PAIRS | (!reset_stage[0] & half1[c1_port] = QUEUED))
==>
begin
  clk_edge(offer, release, c0_port0, c0_port1, c1_port);
end;
end;

rule "clk"
  scenario = COUNTER_READ
==>
begin
  clk_edge(0, 0, PAIRS, PAIRS, PAIRS);
end;

-- DRAIN
-- From any state without further resets, rename stops and the clusters release
-- and complete everything at once. A drain that stalls leaves a state that no
-- edge changes, which the checker reports as a deadlock.

rule "drain starts"
  scenario != COUNTER_READ & !draining & !resets_allowed & rst_n
==>
begin
  draining := true;
end;

rule "clk, draining"
  draining
==>
var
  port0: port_t;
begin
  port0 := first_held(PAIRS);
  clk_edge(0, cluster_held, port0, first_held(port0), first_queued_half1());
end;

rule "drain ends"
  draining & !reset_stage[2] & ren_ready & block_empty()
==>
begin
  draining := false;
end;

-- AHB CLOCK EDGE

ruleset address_phase: boolean; acknowledge_first: boolean do
rule "hclk"
  scenario = COUNTER_READ &
  (!address_phase | (hresetn & slave = IDLE)) &
  (!acknowledge_first | (hresetn & slave = WAIT & core_reset_sync[1] & acknowledge_sync[1]))
==>
begin
  if core_reset_sync[1] & sampled_in_reset[1] then core_reset_seen := true; end;
  sampled_in_reset[1] := sampled_in_reset[0];
  sampled_in_reset[0] := hresetn & stage_marked[2];
  if !hresetn then
    reset_ahb_side();
    ahb_reset_applied := true;
    if reset_stage[2] & stage_marked[2] then core_reset_seen := true; end;
  else
    switch slave
      case IDLE:
        if address_phase then
          read_pending := true;
          if !isundefined(snapshot_current) then snapshot_current := false; end;
          if core_reset_sync[1] then
            read_pending := false;                         -- ERROR
          elsif acknowledge_sync[1] then
            slave := HOLD;
          else
            request := true;
            slave := WAIT;
          end;
        end;
      case HOLD:
        if core_reset_sync[1] then
          read_pending := false;                           -- ERROR
          slave := IDLE;
        elsif !acknowledge_sync[1] then
          request := true;
          slave := WAIT;
        end;
      case WAIT:
        if core_reset_sync[1] & !acknowledge_first then
          request := false;                                -- ERROR
          read_pending := false;
          slave := IDLE;
        elsif acknowledge_sync[1] then
          assert !isundefined(snapshot_current) "snapshot never loaded";
          assert snapshot_current "snapshot from another read";
          assert snapshot_age = 2 "snapshot changed while sampled";
          request := false;                                -- OKAY
          read_pending := false;
          slave := IDLE;
        end;
    end;
    acknowledge_sync[1] := acknowledge_sync[0];
    acknowledge_sync[0] := acknowledge;
    core_reset_sync[1] := core_reset_sync[0];
    core_reset_sync[0] := reset_stage[2];
  end;
  if snapshot_age < 2 then snapshot_age := snapshot_age + 1; end;
end;
end;

-- RESET PINS
-- A reset is released only after every stage has acted on it. This stands in
-- for the minimum widths of 8 clk and 4 hclk cycles.

rule "rst_n falls"
  rst_n & resets_allowed
==>
begin
  rst_n := false;
  core_reset_applied := false;
  core_reset_seen := false;
  sampled_in_reset[0] := false;
  sampled_in_reset[1] := false;
  for s: stage_t do stage_marked[s] := false; end;
end;

rule "rst_n rises"
  !rst_n & core_reset_applied & (core_reset_seen | scenario != COUNTER_READ)
==>
begin
  rst_n := true;
end;

rule "hresetn falls"
  scenario = COUNTER_READ & hresetn & resets_allowed
==>
begin
  hresetn := false;
  ahb_reset_applied := false;
end;

rule "hresetn rises"
  scenario = COUNTER_READ & !hresetn & ahb_reset_applied &
  !request_sync[0] & !request_sync[1] & !acknowledge
==>
begin
  hresetn := true;
end;

rule "no more resets"
  resets_allowed
==>
begin
  resets_allowed := false;
end;

-- PROPERTIES

invariant "credits conserved"
  (!reset_stage[0] & !reset_stage[2]) ->
    credit + cluster_held + (q_out[0].valid ? 1 : 0) + (q_out[1].valid ? 1 : 0) = CREDITS;

invariant "request low while the core is seen in reset"
  (hresetn & core_reset_sync[1] & slave != WAIT) -> !request;

liveness "every counter read ends"
  scenario != COUNTER_READ | (!resets_allowed & hresetn & slave = IDLE & !read_pending);
