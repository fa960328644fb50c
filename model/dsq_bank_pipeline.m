-- ============================================================================
-- dsq_bank_pipeline.m
-- Bank sequencer, slots and divider, cycle by cycle
-- ============================================================================

const
  BANKS:    2;
  WL:       12;   -- set 0
  NACC:     5;    -- set 0
  RL:       33;   -- 4 NACC + 13
  TWTR:     4;    -- least write-to-read time in CK, set 2
  TRCD:     2;
  TRP:      2;
  STOP_CK:  40;   -- CK from the allowing command to CK stop
  STOP_RD:  13;   -- CK from the last read's C0 + RL to CK stop
  BUDGET:   3;    -- host commands in one run
  TOKENS:   6;
  READS:    2;
  BUFFER:   2;
  MAXAGE:   63;

type
  bank_t:  0..BANKS-1;
  age_t:   0..MAXAGE;
  phase_t: 0..3;
  slot_t:  0..3;

  op_t:    enum { NOP, ACT, PRE, RD16, RD32, WR16, WR32, PDE, PDX };
  state_t: enum { IDLE, ACTIVE, BUSY };

  cmd_t: record
    op:   op_t;
    bank: bank_t;
    age:  age_t;        -- CK edges since C0
  end;

  word_t: record
    valid: boolean;
    bank:  bank_t;
    age:   age_t;       -- CK edges since the C0 of its write
    slot0: boolean;     -- loaded into W1 at an ACLK edge
  end;

  token_t: record
    bank:   bank_t;
    age:    age_t;
    second: boolean;    -- second word of a WR32
  end;

  read_t: record
    bank:   bank_t;
    age:    age_t;
    halves: 0..2;
    back:   0..2;       -- halves sampled at R0
  end;

  bank_entry_t: record
    state: state_t;
    timer: 0..7;        -- CK until ACTIVE is usable or BUSY ends
  end;

var
  -- host
  budget:      0..BUDGET;
  last_burst:  0..7;              -- CK before this edge since the last RD or WR
  last_long:   boolean;           -- the last burst was BL32
  last_write:  array [bank_t] of age_t;      -- CK since the last WR C0
  last_read:   age_t;                        -- CK since the last RD C0
  write_long:  array [bank_t] of boolean;
  powerdown:   boolean;
  allow_age:   age_t;             -- CK since the stop was allowed
  allowed:     boolean;

  -- divider
  phase:       phase_t;           -- CK edges since the last ACLK edge
  parked:      boolean;
  park_wait:   0..2;              -- ACLK edges drained in a row
  release:     boolean;

  -- command pipeline
  c1:          cmd_t;
  c2:          cmd_t;
  c3:          cmd_t;
  queue:       array [slot_t] of cmd_t;
  command_reg: array [slot_t] of cmd_t;
  table:       array [bank_t] of bank_entry_t;

  -- write path
  tokens:      array [0..TOKENS-1] of token_t;
  token_n:     0..TOKENS;
  w0:          word_t;
  w1:          word_t;
  staging:     word_t;
  buffer:      array [0..BUFFER-1] of word_t;
  buffer_n:    0..BUFFER;

  -- read path and core die
  reads:       array [0..READS-1] of read_t;
  read_n:      0..READS;
  die_halves:  array [0..3] of 0..NACC;    -- ACLK edges left to each half's deadline
  die_n:       0..4;

-- ============================================================================
-- Functions
-- ============================================================================

function inc(a: age_t): age_t;
begin
  if a < MAXAGE then return a + 1; end;
  return a;
end;

function cap(a: age_t; limit: age_t): age_t;
begin
  if a < limit then return a + 1; end;
  return limit;
end;

function next_aclk(): boolean;
begin
  return release | (!parked & phase = 3);
end;

-- Halves the core die must return at this edge to meet every deadline.
function due_halves(): 0..4;
var n: 0..4;
var most: 0..4;
begin
  most := 0;
  for j: 0..2 do
    n := 0;
    for k: 0..3 do
      if k < die_n & die_halves[k] <= j then n := n + 1; end;
    end;
    if n > 2 * j & n - 2 * j > most then most := n - 2 * j; end;
  end;
  return most;
end;

function bank_moving(b: bank_t): boolean;
begin
  return ((c1.op = ACT | c1.op = PRE) & c1.bank = b)
         | ((c2.op = ACT | c2.op = PRE) & c2.bank = b);
end;

function aclk_edge(): boolean;
begin
  return !parked & phase = 0;
end;

function dclk_edge(): boolean;
begin
  return !parked & (phase = 0 | phase = 2);
end;

function read_drive_age(i: 0..READS-1): age_t;
begin
  -- last DCLK edge at or before C0 + RL, counted from C0
  if (phase + RL + 64 - reads[i].age) % 2 = 0 then return RL; end;
  return RL - 1;
end;

function read_done_age(i: 0..READS-1): age_t;
begin
  return read_drive_age(i) + 2 * reads[i].halves;
end;

function writes_pending(b: bank_t; age: age_t): boolean;
begin
  for k: 0..TOKENS-1 do
    if k < token_n & tokens[k].bank = b & tokens[k].age > age then return true; end;
  end;
  if w0.valid & w0.bank = b & w0.age > age then return true; end;
  if w1.valid & w1.bank = b & w1.age > age then return true; end;
  if staging.valid & staging.bank = b & staging.age > age then return true; end;
  for k: 0..BUFFER-1 do
    if k < buffer_n & buffer[k].bank = b & buffer[k].age > age then return true; end;
  end;
  return false;
end;

function drained(): boolean;
begin
  return c1.op = NOP & c2.op = NOP & c3.op = NOP
         & forall p: slot_t do queue[p].op = NOP & command_reg[p].op = NOP endforall
         & token_n = 0 & !w0.valid & !w1.valid & !staging.valid & buffer_n = 0
         & read_n = 0 & die_n = 0;
end;

procedure clear_cmd(var c: cmd_t);
begin
  c.op := NOP;
  undefine c.bank;
  undefine c.age;
end;

procedure clear_word(var w: word_t);
begin
  w.valid := false;
  undefine w.bank;
  undefine w.age;
  undefine w.slot0;
end;

-- ============================================================================
-- Array side, at an ACLK edge
-- ============================================================================

-- Write slots are loaded before the command slots, because the core die
-- applies the write slots of a period ahead of its command slots.
procedure load_write_slots();
var taken: 0..2;
begin
  taken := 0;
  while taken < 2 & buffer_n > 0 do
    for k: 0..BUFFER-2 do buffer[k] := buffer[k+1]; end;
    clear_word(buffer[BUFFER-1]);
    buffer_n := buffer_n - 1;
    taken := taken + 1;
  end;

  if staging.valid then
    if taken < 2 then
      taken := taken + 1;
    else
      assert buffer_n < BUFFER "write buffer full";
      buffer[buffer_n] := staging;
      buffer_n := buffer_n + 1;
    end;
    clear_word(staging);
  end;

  if w1.valid & !w1.slot0 then
    if taken < 2 & buffer_n = 0 then
      taken := taken + 1;
    else
      assert buffer_n < BUFFER "write buffer full";
      buffer[buffer_n] := w1;
      buffer_n := buffer_n + 1;
    end;
    clear_word(w1);
  end;
end;

procedure load_command_slots();
var b: bank_t;
begin
  for p: slot_t do
    if queue[p].op != NOP then
      assert queue[p].age + p = 7 "command misses its slot at C0 + 7";
      b := queue[p].bank;
      if queue[p].op = RD16 | queue[p].op = RD32 | queue[p].op = PRE then
        assert !writes_pending(b, queue[p].age) "command overtakes a write of its bank";
      end;
      if queue[p].op = RD16 | queue[p].op = RD32 then
        for h: 1..2 do
          if h = 1 | queue[p].op = RD32 then
            die_halves[die_n] := NACC;
            die_n := die_n + 1;
          end;
        end;
      end;
    end;
    command_reg[p] := queue[p];
    clear_cmd(queue[p]);
  end;
end;

-- The core die returns halves in command order, two per ACLK period, each no
-- later than NACC periods after its command word was loaded.
procedure sample_halves(count: 0..2);
var slack: -64..64;
var i: 0..READS;
begin
  for s: 0..1 do
    if s < count then
      i := 0;
      while i < read_n & reads[i].back = reads[i].halves do i := i + 1; end;
      assert i < read_n "half without a read";
      slack := read_drive_age(i) + 2 * reads[i].back - reads[i].age - 6 - 2 * s;
      assert slack >= 0 "read word not ready at its edge";
      reads[i].back := reads[i].back + 1;
      for k: 0..2 do
        if k + 1 < die_n then die_halves[k] := die_halves[k+1]; else undefine die_halves[k]; end;
      end;
      undefine die_halves[3];
      die_n := die_n - 1;
    end;
  end;
  for k: 0..3 do
    if k < die_n then die_halves[k] := die_halves[k] - 1; end;
  end;
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate "divider reset released"
begin
  budget := BUDGET;
  last_burst := 7;
  last_long := false;
  -- both banks open, to spend the budget on traffic
  for b: bank_t do
    last_write[b] := WL + 4 + TWTR;
    write_long[b] := false;
    table[b].state := ACTIVE;
    table[b].timer := 0;
  end;
  last_read := RL + STOP_RD;
  powerdown := false;
  allow_age := 0;
  allowed := false;

  -- DCLK and ACLK rise on the first CK edge after the divider's reset.
  phase := 3;
  parked := false;
  park_wait := 0;
  release := false;

  clear_cmd(c1);
  clear_cmd(c2);
  clear_cmd(c3);
  for p: slot_t do
    clear_cmd(queue[p]);
    clear_cmd(command_reg[p]);
  end;

  undefine tokens;
  token_n := 0;
  clear_word(w0);
  clear_word(w1);
  clear_word(staging);
  for k: 0..BUFFER-1 do clear_word(buffer[k]); end;
  buffer_n := 0;

  undefine reads;
  read_n := 0;
  undefine die_halves;
  die_n := 0;
end;

-- ============================================================================
-- One CK edge
-- ============================================================================

ruleset op: op_t; b: bank_t; back: 0..2 do
rule "CK edge"
  -- host command at this edge
  (op = NOP | budget > 0)
  & (op = NOP | op = PDX | !powerdown)
  & (op != PDX | powerdown)
  & (op = NOP | op = PDE | op = PDX | !bank_moving(b))
  & (op != ACT | table[b].state = IDLE)
  & (op != PRE | table[b].state = ACTIVE)
  & ((op != RD16 & op != RD32 & op != WR16 & op != WR32)
     | (table[b].state = ACTIVE & table[b].timer = 0
        & last_burst + 1 >= (last_long ? 4 : 2) & read_n < READS & token_n < TOKENS - 1))
  -- least write-to-read and write-to-precharge gap of the host
  & ((op != RD16 & op != RD32 & op != PRE)
     | last_write[b] + 1 >= WL + (write_long[b] ? 4 : 2) + TWTR)
  & (b = 0 | op = ACT | op = PRE | op = RD16 | op = RD32 | op = WR16 | op = WR32)
  -- core die halves, only at an ACLK edge
  & (back = 0 | (next_aclk() & back <= die_n))
  & (!next_aclk() | back >= due_halves())
==>
var parity: 0..1;
var age_at_load: age_t;
var p: slot_t;
var host_cmd: cmd_t;
begin
  -- ages and timers
  if c1.op != NOP then c1.age := inc(c1.age); end;
  if c2.op != NOP then c2.age := inc(c2.age); end;
  if c3.op != NOP then c3.age := inc(c3.age); end;
  for q: slot_t do
    if queue[q].op != NOP then queue[q].age := inc(queue[q].age); end;
  end;
  for k: 0..TOKENS-1 do
    if k < token_n then tokens[k].age := inc(tokens[k].age); end;
  end;
  if w0.valid then w0.age := inc(w0.age); end;
  if w1.valid then w1.age := inc(w1.age); end;
  if staging.valid then staging.age := inc(staging.age); end;
  for k: 0..BUFFER-1 do
    if k < buffer_n then buffer[k].age := inc(buffer[k].age); end;
  end;
  for i: 0..READS-1 do
    if i < read_n then reads[i].age := inc(reads[i].age); end;
  end;
  for k: bank_t do
    if table[k].timer > 0 then table[k].timer := table[k].timer - 1; end;
    if table[k].state = BUSY & table[k].timer = 0 then table[k].state := IDLE; end;
    last_write[k] := cap(last_write[k], WL + 4 + TWTR);
  end;
  last_read := cap(last_read, RL + STOP_RD);
  if last_burst < 7 then last_burst := last_burst + 1; end;
  if allowed then allow_age := cap(allow_age, STOP_CK); end;

  -- divider
  if release then
    phase := 0;
    parked := false;
    release := false;
  elsif !parked then
    phase := (phase + 1) % 4;
  end;

  -- reads leave the PHY port
  while read_n > 0 & reads[0].back = reads[0].halves & reads[0].age >= read_done_age(0) do
    reads[0] := reads[1];
    undefine reads[1];
    read_n := read_n - 1;
  end;

  -- ACLK edge
  if aclk_edge() then
    load_write_slots();
    load_command_slots();
    sample_halves(back);
  end;

  -- DCLK edge: W1 then W0
  if dclk_edge() then
    if w1.valid & w1.slot0 then
      assert !staging.valid "staging register overwritten";
      staging := w1;
      clear_word(w1);
    end;
    assert !w1.valid "W1 overwritten";
    if w0.valid then
      w1 := w0;
      w1.slot0 := (phase = 0);
      clear_word(w0);
    end;
    -- a token is due at the first DCLK edge after C0 + WL + 2
    if token_n > 0 & tokens[0].age > WL + 2 then
      w0.valid := true;
      w0.bank  := tokens[0].bank;
      w0.age   := tokens[0].age;
      for k: 0..TOKENS-2 do tokens[k] := tokens[k+1]; end;
      undefine tokens[TOKENS-1];
      token_n := token_n - 1;
    end;
  end;
  for k: 0..TOKENS-1 do
    if k < token_n then
      assert tokens[k].age <= WL + (tokens[k].second ? 6 : 4) "write token overdue";
    end;
  end;

  -- C3 to the queue by CK phase
  if c3.op != NOP then
    assert !parked "command in C3 with the divider parked";
    if phase = 0 then
      age_at_load := c3.age + 4;
    else
      age_at_load := c3.age + 4 - phase;
    end;
    assert age_at_load <= 7 "command reaches C3 too late";
    p := 7 - age_at_load;
    assert queue[p].op = NOP "command queue slot taken";
    queue[p] := c3;
  end;
  clear_cmd(c3);

  -- C2: bank lookup and update in one CK
  if c2.op != NOP then
    switch c2.op
    case ACT:
      assert table[c2.bank].state = IDLE "legal ACT dropped";
      table[c2.bank].state := ACTIVE;
      table[c2.bank].timer := TRCD;
    case PRE:
      assert table[c2.bank].state = ACTIVE "legal PRE dropped";
      table[c2.bank].state := BUSY;
      table[c2.bank].timer := TRP;
    case RD16, RD32:
      assert table[c2.bank].state = ACTIVE & table[c2.bank].timer = 0 "legal RD dropped";
      c3 := c2;
    case WR16, WR32:
      assert table[c2.bank].state = ACTIVE & table[c2.bank].timer = 0 "legal WR dropped";
      tokens[token_n].bank   := c2.bank;
      tokens[token_n].age    := c2.age;
      tokens[token_n].second := false;
      token_n := token_n + 1;
      if c2.op = WR32 then
        tokens[token_n] := tokens[token_n - 1];
        tokens[token_n].second := true;
        token_n := token_n + 1;
      end;
    else
    end;
    if c2.op = ACT | c2.op = PRE then c3 := c2; end;
  end;
  c2 := c1;
  clear_cmd(c1);

  -- C0 capture, taken to C1 at once
  if op != NOP then
    budget := budget - 1;
    c1.op := op;
    c1.bank := b;
    c1.age := 0;
    if parked then release := true; end;
    park_wait := 0;
    allowed := false;
    allow_age := 0;
    switch op
    case RD16, RD32, WR16, WR32:
      last_burst := 0;
      last_long := (op = RD32 | op = WR32);
      if op = WR16 | op = WR32 then
        last_write[b] := 0;
        write_long[b] := (op = WR32);
      end;
      if op = RD16 | op = RD32 then
        last_read := 0;
        reads[read_n].bank := b;
        reads[read_n].age := 0;
        reads[read_n].halves := (op = RD32) ? 2 : 1;
        reads[read_n].back := 0;
        read_n := read_n + 1;
      end;
    case PDE:
      powerdown := true;
      allowed := true;
      c1.op := NOP;
    case PDX:
      powerdown := false;
      c1.op := NOP;
    else
    end;
    if c1.op = NOP then clear_cmd(c1); end;
  end;

  -- park after one full ACLK period drained, with the other channel allowing
  if aclk_edge() then
    if allowed & drained() then
      if park_wait < 2 then park_wait := park_wait + 1; end;
    else
      park_wait := 0;
    end;
  end;
  if !parked & !release & park_wait = 2 & phase = 3 & op = NOP then
    parked := true;
  end;

  -- The host may stop CK here. The read port idles from C0 + RL + 4 at the
  -- latest, and the divider then waits out one full ACLK period and its own
  -- phase, so C0 + RL + 4 is not enough.
  if allowed & allow_age >= STOP_CK & last_read >= RL + STOP_RD then
    assert parked "host may stop CK before the divider parks";
  end;
end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "divider parks only when drained"
  parked -> drained();

invariant "write buffer unused"
  buffer_n = 0;
