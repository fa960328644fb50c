-- ============================================================================
-- dsq_messages.m
-- Host, channel and core die message model
-- ============================================================================

const
  DIES:    2;
  BANKS:   1;
  ROWS:    2;
  COLS:    2;
  RESETS:  1;    -- CK, DCLK or ACLK resets in one run
  FLIGHT:  3;    -- commands and write words in the channel
  HALVES:  2;    -- read halves in any one queue
  BUDGET:  6;    -- host commands and ROSC resets in one run

type
  die_t:   0..DIES-1;
  bank_t:  0..BANKS-1;
  row_t:   0..ROWS-1;
  col_t:   0..COLS-1;
  fidx_t:  0..FLIGHT-1;
  fcnt_t:  0..FLIGHT;
  hcnt_t:  0..HALVES;

  op_t:    enum { ACT, PRE, PREAB, REFPB, REFAB, RD16, RD32, WORD };
  mode_t:  enum { NORMAL, POWERDOWN, SELFREFRESH };
  view_t:  enum { V_IDLE, V_ACTIVE, V_UNKNOWN };
  reset_t: enum { NONE, CK_RESET, DCLK_RESET, ACLK_RESET };

  addr_t: record
    die:  die_t;
    bank: bank_t;
    row:  row_t;
    col:  col_t;
  end;

  -- commands and write words in host order
  flight_t: record
    op:     op_t;
    addr:   addr_t;
    ap:     boolean;
    first:  boolean;    -- first word of a WR32
    last:   boolean;    -- last word of its write
    taken:  boolean;    -- word sampled at W0
    masked: boolean;    -- every byte masked
    value:  boolean;
    stale:  boolean;    -- taken before the last reset
  end;

  half_t: record
    addr:   addr_t;
    value:  boolean;
    unsure: boolean;
  end;

  bank_state_t: record
    state: view_t;
    row:   row_t;
  end;

  die_bank_t: record
    active: boolean;
    row:    row_t;
  end;

var
  -- tracked address and its reference value
  track:        addr_t;
  reference:    boolean;
  ref_unsure:   boolean;

  -- host
  host_unknown: array [die_t] of array [bank_t] of boolean;
  host_mode:    mode_t;
  host_reads:   array [0..HALVES-1] of half_t;
  host_rn:      hcnt_t;
  stale_words:  fcnt_t;     -- words still due for cancelled tokens
  ck_stopped:   boolean;
  budget:       0..BUDGET;

  -- channel
  table:        array [die_t] of array [bank_t] of bank_state_t;
  mode:         mode_t;
  allow_stop:   boolean;
  other_allow:  boolean;
  parked:       boolean;
  reset:        reset_t;
  resets_left:  0..RESETS;
  quiet:        boolean;
  flight:       array [fidx_t] of flight_t;
  flight_n:     fcnt_t;
  read_expect:  hcnt_t;

  -- self-refresh port
  sr_sync:      boolean;
  srf_active:   boolean;
  rosc_reset:   boolean;
  rosc_settle:  0..2;       -- ROSC edges since the last change of mode

  -- core dies
  die_bank:     array [die_t] of array [bank_t] of die_bank_t;
  die_data:     boolean;
  array_return: array [0..HALVES-1] of half_t;
  return_n:     hcnt_t;

-- ============================================================================
-- Functions
-- ============================================================================

function is_track(a: addr_t): boolean;
begin
  return a.die = track.die & a.bank = track.bank & a.row = track.row & a.col = track.col;
end;

-- The host applies every command it sends to its own copy of the bank table,
-- so only banks left unknown by a reset differ from the channel's table.
function host_state(d: die_t; b: bank_t): view_t;
begin
  if host_unknown[d][b] then return V_UNKNOWN; end;
  return table[d][b].state;
end;

function die_idle(d: die_t): boolean;
begin
  for b: bank_t do
    if host_state(d, b) != V_IDLE then return false; end;
  end;
  return true;
end;

function all_idle(): boolean;
begin
  for d: die_t do
    if !die_idle(d) then return false; end;
  end;
  return true;
end;

-- TRP, TRFCPB, TRDAP and TWRAP outlast the 7-CK pipeline and the write path,
-- so a bank that must be IDLE has nothing left in the channel. Write recovery
-- likewise keeps a PRE behind the words of its own bank.
function pending(d: die_t; b: bank_t; all: boolean; words: boolean): boolean;
begin
  for j: fidx_t do
    if j < flight_n & flight[j].addr.die = d & (all | flight[j].addr.bank = b)
       & (!words | flight[j].op = WORD) then
      return true;
    end;
  end;
  return false;
end;

function channel_idle(): boolean;
begin
  return flight_n = 0 & read_expect = 0 & return_n = 0;
end;

function first_command(): fcnt_t;
var i: fcnt_t;
begin
  i := 0;
  while i < flight_n & flight[i].op = WORD do i := i + 1; end;
  return i;
end;

function first_word(): fcnt_t;
var i: fcnt_t;
begin
  i := 0;
  while i < flight_n & flight[i].op != WORD do i := i + 1; end;
  return i;
end;

function first_token(): fcnt_t;
var i: fcnt_t;
begin
  i := 0;
  while i < flight_n & (flight[i].op != WORD | flight[i].taken) do i := i + 1; end;
  return i;
end;

-- All-bank commands wait for every bank of their die.
function words_before(i: fidx_t): boolean;
var all: boolean;
begin
  all := flight[i].op = PREAB | flight[i].op = REFAB;
  for j: fidx_t do
    if j < i & flight[j].op = WORD & flight[j].addr.die = flight[i].addr.die
       & (all | flight[j].addr.bank = flight[i].addr.bank) then
      return true;
    end;
  end;
  return false;
end;

function old_reads(): boolean;
begin
  for j: fidx_t do
    if j < flight_n & (flight[j].op = RD16 | flight[j].op = RD32) & flight[j].stale then
      return true;
    end;
  end;
  return return_n > 0;
end;

-- ============================================================================
-- Queues
-- ============================================================================

procedure flight_remove(i: fidx_t);
begin
  for j: fidx_t do
    if j >= i & j < FLIGHT-1 then flight[j] := flight[j+1]; end;
  end;
  undefine flight[FLIGHT-1];
  flight_n := flight_n - 1;
end;

procedure flight_push(op: op_t; a: addr_t; ap: boolean; first: boolean; last: boolean);
begin
  assert flight_n < FLIGHT "flight queue full";
  flight[flight_n].op    := op;
  flight[flight_n].addr  := a;
  flight[flight_n].stale := false;
  if op = ACT | op = RD16 | op = RD32 | op = WORD then
    flight[flight_n].ap := ap;
  else
    undefine flight[flight_n].addr.row;
  end;
  if op != RD16 & op != RD32 & op != WORD then
    undefine flight[flight_n].addr.col;
  end;
  if op = WORD then
    flight[flight_n].first  := first;
    flight[flight_n].last   := last;
    flight[flight_n].taken  := false;
    flight[flight_n].masked := false;
    if is_track(a) then
      reference  := !reference;
      ref_unsure := false;
      flight[flight_n].value := reference;
    end;
  end;
  flight_n := flight_n + 1;
end;

procedure host_read_push(a: addr_t);
begin
  host_reads[host_rn].addr := a;
  if is_track(a) then
    host_reads[host_rn].value  := reference;
    host_reads[host_rn].unsure := ref_unsure;
  end;
  host_rn := host_rn + 1;
end;

-- Reads already sent can no longer be sure of a write that is lost.
procedure lose_write(a: addr_t);
begin
  if is_track(a) then
    ref_unsure := true;
    for j: 0..HALVES-1 do
      if j < host_rn then host_reads[j].unsure := true; end;
    end;
  end;
end;

-- ============================================================================
-- Command acceptance
-- ============================================================================

procedure leave_stop();
begin
  budget      := budget - 1;
  parked      := false;
  allow_stop  := false;
  other_allow := false;
end;

procedure accept(op: op_t; a: addr_t; ap: boolean);
begin
  leave_stop();
  assert mode = NORMAL "command taken outside normal operation";

  switch op
  case ACT:
    table[a.die][a.bank].state := V_ACTIVE;
    table[a.die][a.bank].row   := a.row;
    flight_push(ACT, a, false, false, false);
  case PRE:
    table[a.die][a.bank].state := V_IDLE;
    undefine table[a.die][a.bank].row;
    flight_push(PRE, a, false, false, false);
  case PREAB:
    for k: bank_t do
      table[a.die][k].state := V_IDLE;
      undefine table[a.die][k].row;
    end;
    flight_push(PREAB, a, false, false, false);
  case REFPB, REFAB:
    flight_push(op, a, false, false, false);
  case RD16, RD32:
    assert !quiet "read taken in the quiet time";
    flight_push(op, a, ap, false, false);
  case WORD:
    flight_push(WORD, a, ap, false, true);
  end;

  if (op = RD16 | op = RD32 | op = WORD) & ap then
    table[a.die][a.bank].state := V_IDLE;
    undefine table[a.die][a.bank].row;
  end;
end;

procedure accept_wr32(a: addr_t; ap: boolean);
var b: addr_t;
begin
  leave_stop();
  assert mode = NORMAL "command taken outside normal operation";
  b := a;
  b.col := 1;
  flight_push(WORD, a, false, true, false);
  flight_push(WORD, b, ap, false, true);
  if ap then
    table[a.die][a.bank].state := V_IDLE;
    undefine table[a.die][a.bank].row;
  end;
end;

-- SRX clears the active level and the synchronizer at once.
procedure accept_mode(next: mode_t; stop: boolean);
begin
  leave_stop();
  allow_stop := stop;
  if mode = SELFREFRESH then
    srf_active := false;
    sr_sync    := false;
  end;
  mode := next;
  rosc_settle := 0;
end;

-- ============================================================================
-- Core dies
-- ============================================================================

procedure die_command(i: fidx_t);
var a: addr_t;
var op: op_t;
begin
  a  := flight[i].addr;
  op := flight[i].op;
  assert !srf_active "array command to a die in self-refresh";

  switch op
  case ACT:
    assert !die_bank[a.die][a.bank].active "ACT to an active bank";
    die_bank[a.die][a.bank].active := true;
    die_bank[a.die][a.bank].row    := a.row;
  case PRE:
    die_bank[a.die][a.bank].active := false;
    undefine die_bank[a.die][a.bank].row;
  case PREAB:
    for k: bank_t do
      die_bank[a.die][k].active := false;
      undefine die_bank[a.die][k].row;
    end;
  case REFPB:
    assert !die_bank[a.die][a.bank].active "REFpb to an active bank";
  case REFAB:
    for k: bank_t do
      assert !die_bank[a.die][k].active "REFab with an active bank";
    end;
  case RD16, RD32:
    assert die_bank[a.die][a.bank].active "RD to an idle bank";
    for c: col_t do
      if c = a.col | op = RD32 then
        assert return_n < HALVES "array return queue full";
        array_return[return_n].addr     := a;
        array_return[return_n].addr.col := c;
        array_return[return_n].addr.row := die_bank[a.die][a.bank].row;
        if is_track(array_return[return_n].addr) then
          array_return[return_n].value := die_data;
        end;
        return_n := return_n + 1;
      end;
    end;
    if flight[i].ap then
      die_bank[a.die][a.bank].active := false;
      undefine die_bank[a.die][a.bank].row;
    end;
  end;
end;

procedure die_write(i: fidx_t);
var a: addr_t;
begin
  a := flight[i].addr;
  assert !srf_active "write to a die in self-refresh";
  assert die_bank[a.die][a.bank].active "write to an idle bank";
  assert die_bank[a.die][a.bank].row = a.row "write lands in another row";
  if is_track(a) & !flight[i].masked then die_data := flight[i].value; end;
  if flight[i].ap & flight[i].last then
    die_bank[a.die][a.bank].active := false;
    undefine die_bank[a.die][a.bank].row;
  end;
end;

-- ============================================================================
-- Resets
-- ============================================================================

-- The host is told of every reset. It drops its outstanding reads and treats
-- every bank as unknown until it has precharged the die again, because the
-- reset may have cancelled row commands that the bank table already holds.
procedure reset_common(r: reset_t);
var i: fcnt_t;
begin
  reset := r;
  resets_left := resets_left - 1;
  parked := false;
  read_expect := 0;

  i := 0;
  while i < flight_n do
    if flight[i].op = WORD then
      if !flight[i].taken then stale_words := stale_words + 1; end;
      lose_write(flight[i].addr);
      flight_remove(i);
    else
      flight[i].stale := true;
      i := i + 1;
    end;
  end;

  for d: die_t do
    for b: bank_t do
      host_unknown[d][b] := true;
    end;
  end;
  undefine host_reads;
  host_rn := 0;
end;

-- Commands already in the ACLK command register still leave.
procedure cancel_commands_from(keep: fcnt_t);
begin
  while flight_n > keep do flight_remove(flight_n - 1); end;
end;

-- ============================================================================
-- Start
-- ============================================================================

ruleset c: col_t do
startstate "start"
begin
  track.die  := 0;
  track.bank := 0;
  track.row  := 0;
  track.col  := c;
  reference  := false;
  ref_unsure := false;

  for d: die_t do
    for b: bank_t do
      host_unknown[d][b] := false;
      table[d][b].state := V_IDLE;
      undefine table[d][b].row;
      die_bank[d][b].active := false;
      undefine die_bank[d][b].row;
    end;
  end;
  host_mode := NORMAL;
  undefine host_reads;
  host_rn := 0;
  stale_words := 0;
  ck_stopped := false;
  budget := BUDGET;

  mode := NORMAL;
  allow_stop := false;
  other_allow := false;
  parked := false;
  reset := NONE;
  resets_left := RESETS;
  quiet := false;
  undefine flight;
  flight_n := 0;
  read_expect := 0;

  sr_sync := false;
  srf_active := false;
  rosc_reset := false;
  rosc_settle := 0;

  die_data := false;
  undefine array_return;
  return_n := 0;
end;
end;

-- ============================================================================
-- Host commands
-- ============================================================================

ruleset d: die_t; b: bank_t; r: row_t do
  rule "ACT"
    budget > 0 & !ck_stopped & reset = NONE & host_mode = NORMAL & flight_n < FLIGHT
    & host_state(d, b) = V_IDLE & !pending(d, b, false, false)
  ==>
  var a: addr_t;
  begin
    a.die := d; a.bank := b; a.row := r; a.col := 0;
    accept(ACT, a, false);
  end;
end;

ruleset d: die_t; b: bank_t do
  rule "PRE"
    budget > 0 & !ck_stopped & reset = NONE & host_mode = NORMAL & flight_n < FLIGHT
    & !host_unknown[d][b] & !pending(d, b, false, true)
  ==>
  var a: addr_t;
  begin
    a.die := d; a.bank := b; a.row := 0; a.col := 0;
    accept(PRE, a, false);
  end;

  rule "REFpb"
    budget > 0 & !ck_stopped & reset = NONE & host_mode = NORMAL & flight_n < FLIGHT
    & host_state(d, b) = V_IDLE & !pending(d, b, false, false)
  ==>
  var a: addr_t;
  begin
    a.die := d; a.bank := b; a.row := 0; a.col := 0;
    accept(REFPB, a, false);
  end;
end;

ruleset d: die_t do
  rule "PREab"
    budget > 0 & !ck_stopped & reset = NONE & host_mode = NORMAL & flight_n < FLIGHT
    & !pending(d, 0, true, true)
  ==>
  var a: addr_t;
  begin
    a.die := d; a.bank := 0; a.row := 0; a.col := 0;
    accept(PREAB, a, false);
    for k: bank_t do host_unknown[d][k] := false; end;
  end;

  rule "REFab"
    budget > 0 & !ck_stopped & reset = NONE & host_mode = NORMAL & flight_n < FLIGHT
    & die_idle(d) & !pending(d, 0, true, false)
  ==>
  var a: addr_t;
  begin
    a.die := d; a.bank := 0; a.row := 0; a.col := 0;
    accept(REFAB, a, false);
  end;
end;

ruleset d: die_t; b: bank_t; c: col_t; ap: boolean do
  rule "RD16"
    budget > 0 & !ck_stopped & reset = NONE & !quiet & host_mode = NORMAL & flight_n < FLIGHT
    & host_state(d, b) = V_ACTIVE & host_rn < HALVES
  ==>
  var a: addr_t;
  begin
    a.die := d; a.bank := b; a.row := table[d][b].row; a.col := c;
    accept(RD16, a, ap);
    host_read_push(a);
  end;

  rule "WR16"
    budget > 0 & !ck_stopped & reset = NONE & host_mode = NORMAL & flight_n < FLIGHT
    & host_state(d, b) = V_ACTIVE & stale_words = 0
  ==>
  var a: addr_t;
  begin
    a.die := d; a.bank := b; a.row := table[d][b].row; a.col := c;
    accept(WORD, a, ap);
  end;
end;

ruleset d: die_t; b: bank_t; ap: boolean do
  rule "RD32"
    budget > 0 & !ck_stopped & reset = NONE & !quiet & host_mode = NORMAL & flight_n < FLIGHT
    & host_state(d, b) = V_ACTIVE & host_rn = 0
  ==>
  var a: addr_t;
  begin
    a.die := d; a.bank := b; a.row := table[d][b].row; a.col := 0;
    accept(RD32, a, ap);
    host_read_push(a);
    a.col := 1;
    host_read_push(a);
  end;

  rule "WR32"
    budget > 0 & !ck_stopped & reset = NONE & host_mode = NORMAL & flight_n < FLIGHT-1
    & host_state(d, b) = V_ACTIVE & stale_words = 0
  ==>
  var a: addr_t;
  begin
    a.die := d; a.bank := b; a.row := table[d][b].row; a.col := 0;
    accept_wr32(a, ap);
  end;
end;

-- ============================================================================
-- Power-down, self-refresh and frequency-set switch
-- ============================================================================

rule "PDE"
  budget > 0 & !ck_stopped & reset = NONE & host_mode = NORMAL
==>
begin
  accept_mode(POWERDOWN, true);
  host_mode := POWERDOWN;
end;

rule "PDX"
  budget > 0 & !ck_stopped & reset = NONE & host_mode = POWERDOWN
==>
begin
  assert mode = POWERDOWN "legal PDX dropped";
  accept_mode(NORMAL, false);
  host_mode := NORMAL;
end;

rule "SRE"
  budget > 0 & !ck_stopped & reset = NONE & host_mode = NORMAL & all_idle() & flight_n = 0
==>
begin
  accept_mode(SELFREFRESH, true);
  host_mode := SELFREFRESH;
end;

rule "SRX"
  budget > 0 & !ck_stopped & reset = NONE & host_mode = SELFREFRESH
==>
begin
  assert mode = SELFREFRESH "legal SRX dropped";
  accept_mode(NORMAL, false);
  host_mode := NORMAL;
end;

rule "MRW FSP-OP switch"
  budget > 0 & !ck_stopped & reset = NONE & host_mode = NORMAL
==>
begin
  leave_stop();
  allow_stop := true;
end;

-- ============================================================================
-- Channel to core dies
-- ============================================================================

-- Row and read commands leave in host order, and never ahead of a write word
-- of their own bank that the host sent earlier. The bank pipeline model shows
-- the second half for the least write-to-read gap.
rule "array command"
  !ck_stopped & reset != ACLK_RESET & reset != CK_RESET
  & first_command() < flight_n & !words_before(first_command())
==>
var i: fcnt_t;
begin
  i := first_command();
  die_command(i);
  if !flight[i].stale then
    if flight[i].op = RD16 then read_expect := read_expect + 1; end;
    if flight[i].op = RD32 then read_expect := read_expect + 2; end;
  end;
  flight_remove(i);
end;

-- Words due for cancelled tokens are the oldest, and are ignored.
rule "write word due"
  !ck_stopped & (stale_words > 0 | (reset = NONE & first_token() < flight_n))
==>
begin
  if stale_words > 0 then
    stale_words := stale_words - 1;
  else
    flight[first_token()].taken := true;
  end;
end;

-- A due word that is not presented still leaves, with every byte masked, so
-- that the core die closes the bank of a write with auto-precharge.
rule "write word missing"
  !ck_stopped & stale_words = 0 & reset = NONE & first_token() < flight_n
==>
var k: fcnt_t;
begin
  k := first_token();
  flight[k].taken  := true;
  flight[k].masked := true;
  lose_write(flight[k].addr);
end;

rule "write slot"
  !ck_stopped & reset = NONE
  & first_word() < flight_n & first_word() < first_command()
  & flight[first_word()].taken
==>
var i: fcnt_t;
begin
  i := first_word();
  die_write(i);
  flight_remove(i);
end;

rule "array read data"
  !ck_stopped & return_n > 0
==>
begin
  if reset = NONE & read_expect > 0 then
    assert host_rn > 0 "read word the host does not expect";
    assert array_return[0].addr = host_reads[0].addr "read returns another address";
    if is_track(host_reads[0].addr) & !host_reads[0].unsure then
      assert array_return[0].value = host_reads[0].value "read returns stale data";
    end;
    host_reads[0] := host_reads[1];
    undefine host_reads[1];
    host_rn := host_rn - 1;
    read_expect := read_expect - 1;
  end;
  array_return[0] := array_return[1];
  undefine array_return[1];
  return_n := return_n - 1;
end;

-- ============================================================================
-- Domain resets
-- ============================================================================

rule "CK reset"
  !ck_stopped & reset = NONE & resets_left > 0
==>
begin
  reset_common(CK_RESET);
  cancel_commands_from(0);
  for d: die_t do
    for b: bank_t do
      table[d][b].state := V_IDLE;
      undefine table[d][b].row;
    end;
  end;
  parked := false;
  allow_stop := false;
  other_allow := false;
  host_mode := NORMAL;

  -- The CK reset ends self-refresh on the array as SRX does.
  mode := NORMAL;
  srf_active := false;
  sr_sync := false;
  rosc_settle := 0;
end;

ruleset keep: fcnt_t do
  rule "DCLK reset"
    !ck_stopped & reset = NONE & resets_left > 0
  ==>
  begin
    reset_common(DCLK_RESET);
    cancel_commands_from(keep);
  end;
end;

rule "ACLK reset"
  !ck_stopped & reset = NONE & resets_left > 0
==>
begin
  reset_common(ACLK_RESET);
  cancel_commands_from(0);
end;

rule "reset release"
  !ck_stopped & reset != NONE
==>
begin
  reset := NONE;
  quiet := true;
end;

-- The 32-CK quiet time outlasts every read sent before the reset.
rule "read quiet time ends"
  !ck_stopped & reset = NONE & quiet & !old_reads()
==>
begin
  quiet := false;
end;

-- ============================================================================
-- Self-refresh port
-- ============================================================================

-- The synchronizer carries the self-refresh state as a level. An edge that
-- would raise the active level waits for the channel to drain, because the
-- synchronizer outlasts the pipeline.
rule "ROSC edge"
  !rosc_reset & !(sr_sync & !srf_active & flight_n > 0)
  & (srf_active != sr_sync | sr_sync != (mode = SELFREFRESH)
     | (mode = SELFREFRESH & rosc_settle < 2))
==>
begin
  if sr_sync & !srf_active then
    for d: die_t do
      for b: bank_t do
        assert !die_bank[d][b].active "self-refresh with an active bank";
      end;
    end;
  end;
  srf_active := sr_sync;
  sr_sync    := (mode = SELFREFRESH);
  if mode = SELFREFRESH & rosc_settle < 2 then rosc_settle := rosc_settle + 1; end;
end;

-- A ROSC reset matters only in self-refresh.
rule "ROSC reset"
  budget > 0 & !rosc_reset & mode = SELFREFRESH
==>
begin
  budget      := budget - 1;
  rosc_reset  := true;
  srf_active  := false;
  sr_sync     := false;
  rosc_settle := 0;
end;

rule "ROSC reset release"
  rosc_reset
==>
begin
  rosc_reset := false;
end;

-- ============================================================================
-- Divider park and CK stop
-- ============================================================================

-- The other channel is one flag. It can allow the stop only while this
-- channel does, and its next command withdraws it and releases the divider.
rule "other channel allows"
  !ck_stopped & allow_stop & !other_allow
==>
begin
  other_allow := true;
end;

rule "other channel command"
  budget > 0 & !ck_stopped & other_allow
==>
begin
  budget := budget - 1;
  other_allow := false;
  parked := false;
end;

rule "divider parks"
  !ck_stopped & !parked & reset = NONE & allow_stop & other_allow & channel_idle()
==>
begin
  parked := true;
end;

rule "host stops CK"
  !ck_stopped & parked & host_rn = 0 & stale_words = 0
==>
begin
  ck_stopped := true;
end;

rule "host restarts CK"
  ck_stopped
==>
begin
  ck_stopped := false;
end;

-- A run ends once the host has spent its commands and everything it sent has
-- completed, so a state with nothing left to fire is a deadlock.
rule "run ends"
  budget = 0 & flight_n = 0 & host_rn = 0 & stale_words = 0 & return_n = 0
==>
begin
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "divider parks only when drained"
  parked -> channel_idle();

invariant "self-refresh reaches the core dies"
  (mode = SELFREFRESH & rosc_settle = 2 & !rosc_reset) -> srf_active;

-- Deadlock is a state in which no rule can fire.
