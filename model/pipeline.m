-- ==========================================================================
-- pipeline.m : packer credit loop, cycle by cycle
-- ==========================================================================

-- One rule is one clk cycle. Its parameters are the inputs of that cycle:
-- the device's messages, the fabric's returns, tx_ready and one register
-- or power event. Class 0 stands for a header class and class 1 for a
-- data class.

const
  CLASSES     : 2;
  LIMIT       : 2;        -- CRD_LIMIT in the model
  LOW_LIMIT   : 1;        -- a lower limit loaded by CRD_LOAD
  LEAST       : LOW_LIMIT - LIMIT;   -- LOW_LIMIT loaded with LIMIT in use
  MAX_TAKE    : 3;        -- messages of one class in one cycle
  HEAD        : 3;        -- head entries of the header queue
  LINES       : 2;        -- complete lines of the data queue
  BEATS       : 2;        -- beats of a flit, 8 in the design
  PENDING     : 3;        -- pending image beats, 128 in the design
  FILL_MAX    : 1;
  WRAP        : 256;      -- an eight-bit count without a sign

  -- rules, each undone by one case
  ROW_BY_PREVIOUS_TAKE    : true;
  POP_OFF_HD_COUNT        : true;
  LOCAL_LOADS_IN_BYPASS   : true;
  IDLE_WHILE_ISOLATED     : true;
  BYPASS_WAITS_FOR_QUEUES : true;
  LOAD_MOVES_BY_CHANGE    : true;
  COPY_ZERO_AT_LOAD       : true;
  LATE_LOAD_IN_RESET      : true;
  COUNT_HAS_SIGN          : true;

type
  class_t    : 0 .. CLASSES - 1;
  credit_t   : 0 .. LIMIT;
  count_t    : LEAST .. LIMIT;
  sum_t      : LEAST - LIMIT - MAX_TAKE - 1 .. 2 * LIMIT + MAX_TAKE + 1;
  take_t     : 0 .. MAX_TAKE;
  step_t     : 1 .. MAX_TAKE;
  power_t    : enum { OFF, RESET, RELEASE, ON, ISOLATE };
  mode_t     : enum { CONVERT, BYPASS };
  event_t    : enum { NO_EVENT, TOGGLE_MODE, POWER_UP, POWER_DOWN,
                      LOAD_LIMIT, LOAD_LOW_LIMIT };
  position_t : enum { FLIT_HEADER, NORMAL, THREE_UNITS };
  row_t      : array [step_t] of boolean;

var
  -- always-on: power, mode and fcvt_credit
  power      : power_t;
  mode       : mode_t;
  mode_req   : mode_t;
  limit      : credit_t;
  fill_timer : 0 .. FILL_MAX;
  cr_record  : array [class_t] of count_t;
  crd_reg    : array [class_t] of credit_t;   -- crd_* port register
  bp_pipe    : array [class_t] of 0 .. 1;     -- bypass messages to count
  dev_credit : array [class_t] of credit_t;   -- granted to the device in bypass

  -- fabric: messages taken and not yet returned
  fab_out    : array [class_t] of credit_t;

  -- switched: fcvt_pack and the queue counts it reads
  local      : array [class_t] of count_t;    -- count before take_prev comes off
  load_late  : boolean;
  table      : array [class_t] of array [take_t] of row_t;
  take_prev  : array [class_t] of take_t;
  rr         : class_t;
  open       : boolean;
  beat       : 0 .. BEATS - 1;
  filled     : 0 .. 2;
  timer      : 0 .. FILL_MAX;
  pending    : 0 .. PENDING;
  head       : 0 .. HEAD;         -- hd_count of the header queue
  lines      : 0 .. LINES;        -- dq_lines of the data queue

-- ==========================================================================
-- Packer helpers
-- ==========================================================================

function packer_defined() : boolean;
begin
  return power = RELEASE | power = ON | power = ISOLATE;
end;

-- A count as the packer's table and the credit check read it. Below zero
-- it reads 0, or without a sign the eight-bit wrap.
function count_seen(v : sum_t) : 0 .. WRAP + LIMIT;
begin
  if v < 0 & !COUNT_HAS_SIGN then
    return v + WRAP;
  elsif v < 0 then
    return 0;
  else
    return v;
  end;
end;

-- CRD_COUNTn
function count_read(v : count_t) : credit_t;
begin
  if v < 0 then
    return 0;
  else
    return v;
  end;
end;

function eligible(c : class_t; n : take_t) : boolean;
begin
  if n = 0 then
    return true;
  elsif ROW_BY_PREVIOUS_TAKE then
    return table[c][take_prev[c]][n];
  else
    return table[c][0][n];
  end;
end;

-- The header queue applies a pop one cycle after the pick, so the packer
-- takes its registered pop (the previous take) off hd_count.
function available(c : class_t) : 0 .. HEAD;
begin
  if c = 0 & POP_OFF_HD_COUNT then
    return head - take_prev[0];
  elsif c = 0 then
    return head;
  else
    return lines;
  end;
end;

function position_kind(b : 0 .. BEATS - 1; q : 0 .. 1) : position_t;
begin
  if b = 0 & q = 0 then
    return FLIT_HEADER;
  elsif b = BEATS - 1 & q = 1 then
    return THREE_UNITS;
  else
    return NORMAL;
  end;
end;

-- messages of class c that one position can take
function capacity(kind : position_t; c : class_t) : take_t;
begin
  if kind = FLIT_HEADER then
    return 0;
  elsif c = 1 | kind = THREE_UNITS then
    return 1;
  else
    return 2;
  end;
end;

function can_add(c : class_t; taken : take_t) : boolean;
begin
  if taken = MAX_TAKE then
    return false;
  end;
  return available(c) > taken & eligible(c, taken + 1);
end;

-- ==========================================================================
-- One clock cycle
-- ==========================================================================

ruleset m0 : 0 .. 1; m1 : 0 .. 1; r0 : 0 .. 1; r1 : 0 .. 1;
        ready : boolean; event : event_t do
rule "cycle"
  -- device messages: into the queues in convert mode, through the bypass
  -- in bypass mode; the device stops before software changes MODE_REQ
  (m0 + m1 = 0 |
   (mode = CONVERT & mode_req = CONVERT & power = ON &
    m0 <= HEAD - head & m1 <= LINES - lines) |
   (mode = BYPASS & mode_req = BYPASS &
    m0 <= dev_credit[0] & m1 <= dev_credit[1])) &
  r0 <= fab_out[0] & r1 <= fab_out[1] &
  (event != POWER_UP | power = OFF) &
  (event != POWER_DOWN | (power = ON & mode = BYPASS)) &
  ((event != LOAD_LIMIT & event != LOAD_LOW_LIMIT) | mode = CONVERT)
==>
var
  iso         : boolean;
  running     : boolean;
  loading     : boolean;
  cr_load     : boolean;
  in_force    : credit_t;
  new_limit   : credit_t;
  sent        : 0 .. MAX_TAKE + 1;
  zero_copy   : boolean;
  message     : array [class_t] of 0 .. 1;
  returned    : array [class_t] of credit_t;
  take        : array [class_t] of take_t;
  counted     : array [class_t] of take_t;
  opened      : boolean;
  b           : 0 .. BEATS - 1;
  f           : 0 .. 2;
  tm          : 0 .. FILL_MAX;
  next_rr     : class_t;
  data_used   : boolean;
  stop        : boolean;
  chosen      : 0 .. CLASSES;
  c           : class_t;
  n           : take_t;
  full        : boolean;
  expired     : boolean;
  nothing     : boolean;
  sealed      : boolean;
  to_egress   : boolean;
  egress_ready: boolean;
  drained     : boolean;
  at_limit    : boolean;
  idle_seen   : boolean;
  idle_true   : boolean;
  queues_empty: boolean;
  ready_seen  : boolean;
  ready_spec  : boolean;
  new_record  : array [class_t] of sum_t;
  new_local   : array [class_t] of sum_t;
  new_out     : array [class_t] of 0 .. 2 * LIMIT + MAX_TAKE + 1;
  old_local   : array [class_t] of sum_t;
  pop         : take_t;
begin
  message[0] := m0;
  message[1] := m1;
  returned[0] := r0;
  returned[1] := r1;
  iso := power != ON;
  running := packer_defined();
  loading := event = LOAD_LIMIT | event = LOAD_LOW_LIMIT;
  in_force := limit;

  -- stage 1: close-or-wait and slot pick
  take[0] := 0;
  take[1] := 0;
  sealed := false;
  if running then
    opened := open;
    data_used := false;
    next_rr := rr;
    if open then
      b := beat;
      f := filled;
      tm := timer;
    elsif exists k : class_t do can_add(k, 0) end then
      opened := true;
      b := 0;
      f := 1;
      tm := 0;
    end;

    if opened then
      stop := false;
      for q := 0 to 1 do
        if !stop & q >= f then
          chosen := CLASSES;
          for i := 0 to CLASSES - 1 do
            c := (next_rr + i) % CLASSES;
            if chosen = CLASSES & can_add(c, take[c]) &
               capacity(position_kind(b, q), c) > 0 &
               (c = 0 | !data_used) then
              chosen := c;
            end;
          end;
          if chosen = CLASSES then
            stop := true;
          else
            c := chosen;
            n := 0;
            for k := 1 to MAX_TAKE do
              if k <= capacity(position_kind(b, q), c) &
                 can_add(c, take[c] + k - 1) & n = k - 1 then
                n := k;
              end;
            end;
            if n < capacity(position_kind(b, q), c) &
               available(c) > take[c] + n & take[c] + n < MAX_TAKE then
              if !table[c][take_prev[c]][take[c] + n + 1] &
                 table[c][0][take[c] + n + 1] then
                cover "pick held back by the previous take" true;
              end;
            end;
            take[c] := take[c] + n;
            f := f + 1;
            next_rr := (c + 1) % CLASSES;
            if c = 1 then
              data_used := true;
            end;
          end;
        end;
      end;

      -- seal or wait
      full := f = 2;
      expired := fill_timer > 0 & tm >= fill_timer;
      nothing := fill_timer = 0 & !(exists k : class_t do can_add(k, take[k]) end);
      if !full & expired then
        cover "beat sealed by the fill timer" true;
      end;
      if !full & nothing then
        cover "beat sealed with nothing eligible" true;
      end;
      if (full | expired | nothing) & PENDING - pending < BEATS then
        cover "sealing stopped by the pending image" true;
      end;
      if (full | expired | nothing) & PENDING - pending >= BEATS then
        sealed := true;
        if b = BEATS - 1 then
          opened := false;
        else
          b := b + 1;
          f := 0;
          tm := 0;
        end;
      elsif tm < fill_timer then
        tm := tm + 1;
      end;
    end;
  end;

  -- credit use
  for k : class_t do
    if running then
      assert take[k] = 0 | take_prev[k] + take[k] <= count_seen(local[k])
        "message sent without a credit";
      if take[k] > 0 & take_prev[k] + take[k] = local[k] then
        cover "last credit taken" true;
      end;
      if take[k] > 0 & crd_reg[k] > 0 then
        cover "return and pick of one class in one cycle" true;
      end;
    end;
  end;

  -- mode controller, on this cycle's registered state
  at_limit := forall k : class_t do cr_record[k] = limit end;
  if running then
    idle_true := !open & pending = 0;
    queues_empty := head = 0 & lines = 0;
  else
    idle_true := true;
    queues_empty := true;
  end;
  if iso then
    idle_seen := IDLE_WHILE_ISOLATED;
  else
    idle_seen := idle_true;
  end;
  ready_spec := at_limit & idle_true &
                (forall k : class_t do bp_pipe[k] = 0 end) &
                (mode_req = BYPASS | power = ON) &
                (!BYPASS_WAITS_FOR_QUEUES | mode_req = CONVERT | queues_empty);
  ready_seen := at_limit & idle_seen &
                (forall k : class_t do bp_pipe[k] = 0 end) &
                (mode_req = BYPASS | power = ON) &
                (!BYPASS_WAITS_FOR_QUEUES | mode_req = CONVERT | queues_empty);
  if mode != mode_req & ready_spec then
    assert ready_seen "mode change held back while its conditions hold";
  end;

  -- counters of record
  for k : class_t do
    counted[k] := 0;
    if running & !iso then
      counted[k] := take_prev[k];
    end;
    if cr_record[k] < 0 & crd_reg[k] > 0 then
      cover "return raises a counter below zero" true;
    end;
    new_record[k] := cr_record[k] + crd_reg[k] - counted[k] - bp_pipe[k];
  end;

  -- CRD_LOAD, convert mode only
  if loading then
    if event = LOAD_LIMIT then
      new_limit := LIMIT;
    else
      new_limit := LOW_LIMIT;
    end;

    if new_limit < limit & exists k : class_t do fab_out[k] > 0 end then
      cover "lower limit loaded with a credit in use" true;
    end;
    if exists k : class_t do take[k] > 0 end then
      cover "load meets a pick" true;
    end;
    if exists k : class_t do counted[k] > 0 end then
      cover "load meets a pick being counted" true;
    end;
    if exists k : class_t do crd_reg[k] > 0 end then
      cover "load meets a return" true;
    end;
    if exists k : class_t do fab_out[k] - returned[k] + take[k] > new_limit end then
      cover "limit lowered below the credits in use" true;
    end;

    for k : class_t do
      if LOAD_MOVES_BY_CHANGE then
        new_record[k] := new_record[k] + new_limit - limit;
      else
        new_record[k] := new_limit;
      end;
    end;
    limit := new_limit;
  end;
  for k : class_t do
    assert new_record[k] <= limit "counter of record above its limit";
    assert new_record[k] >= LEAST "counter of record below its least value";
    if new_record[k] = LEAST then
      cover "counter of record at its least value" true;
    end;
  end;

  -- fabric
  -- A message may leave only while the fabric holds fewer than the limit
  -- in force at the start of the cycle, so a load's own picks are judged
  -- against the old limit, and after a lowering load the messages already
  -- out drain below the new limit before the next one leaves.
  for k : class_t do
    sent := take[k];
    if mode = BYPASS then
      sent := sent + message[k];
    end;
    new_out[k] := fab_out[k] - returned[k] + sent;
    assert sent = 0 | new_out[k] <= in_force "fabric credit overrun";
    if loading & take[k] > 0 & new_out[k] > limit then
      cover "pick in a load's cycle above the new limit" true;
    end;
  end;

  -- packer registers
  cr_load := loading | (LOCAL_LOADS_IN_BYPASS & mode = BYPASS);
  zero_copy := cr_load & COPY_ZERO_AT_LOAD;
  if power = RESET then
    for k : class_t do
      if zero_copy then
        new_local[k] := 0;
      else
        new_local[k] := cr_record[k] + crd_reg[k];
      end;
      assert mode = BYPASS | new_local[k] <= new_record[k] | zero_copy
        "local credit copy above the record";
      assert new_local[k] <= limit "local credit copy above its limit";
      local[k] := new_local[k];
      take_prev[k] := 0;
      for p : take_t do
        for s : step_t do
          table[k][p][s] := false;
        end;
      end;
    end;
    load_late := cr_load & LATE_LOAD_IN_RESET;
    rr := 0;
    open := false;
    undefine beat;
    undefine filled;
    undefine timer;
    pending := 0;
    head := 0;
    lines := 0;
  elsif running then
    pop := take_prev[0];
    for k : class_t do
      -- copy before this cycle's return, from which the table is built
      if zero_copy then
        old_local[k] := 0;
        new_local[k] := 0;
      elsif cr_load | load_late then
        old_local[k] := cr_record[k] - take_prev[k];
        new_local[k] := old_local[k] + crd_reg[k];
      else
        old_local[k] := local[k] - take_prev[k];
        new_local[k] := old_local[k] + crd_reg[k];
      end;
      assert mode = BYPASS | new_local[k] <= new_record[k] | zero_copy
        "local credit copy above the record";
      assert new_local[k] <= limit "local credit copy above its limit";
      for p : take_t do
        for s : step_t do
          table[k][p][s] := count_seen(old_local[k]) >= p + s;
        end;
      end;
      local[k] := new_local[k];
      take_prev[k] := take[k];
    end;
    load_late := cr_load;
    rr := next_rr;

    -- stage 3: egress or pending image
    egress_ready := ready & mode = CONVERT;
    drained := egress_ready & pending > 0;
    to_egress := sealed & egress_ready & pending = 0;
    if drained then
      pending := pending - 1;
    end;
    if sealed & !to_egress then
      pending := pending + 1;
    end;

    open := opened;
    if opened then
      beat := b;
      filled := f;
      timer := tm;
    else
      undefine beat;
      undefine filled;
      undefine timer;
    end;
    assert head >= pop "header queue pop beyond its entries";
    head := head - pop;
    lines := lines - take[1];
    if mode = CONVERT then
      head := head + m0;
      lines := lines + m1;
    end;

    -- a class with nothing to pick never reads its table
    for k : class_t do
      if available(k) = 0 then
        undefine table[k];
      end;
    end;
  end;

  -- bypass and device credits
  if mode = BYPASS & m0 + m1 > 0 & power = RESET then
    cover "bypass message while the domain is in reset" true;
  end;
  for k : class_t do
    if mode = BYPASS then
      assert dev_credit[k] + crd_reg[k] <= limit + message[k]
        "device credit above its limit";
      dev_credit[k] := dev_credit[k] - message[k] + crd_reg[k];
      bp_pipe[k] := message[k];
    else
      bp_pipe[k] := 0;
    end;
  end;

  for k : class_t do
    cr_record[k] := new_record[k];
    crd_reg[k] := returned[k];
    fab_out[k] := new_out[k];
  end;

  -- mode change at the end of the cycle
  if mode != mode_req & ready_seen then
    if mode_req = BYPASS then
      cover "change to bypass mode" true;
    else
      cover "change to convert mode" true;
    end;
    mode := mode_req;
    if mode = BYPASS then
      for k : class_t do
        dev_credit[k] := count_read(cr_record[k]);
      end;
    else
      undefine dev_credit;
    end;
  end;

  -- power sequencer and register events
  switch power
    case OFF:
      if event = POWER_UP then
        if mode = BYPASS then
          cover "power-up in bypass mode" true;
        end;
        power := RESET;
      end;
    case RESET:
      power := RELEASE;
    case RELEASE:
      power := ON;
    case ON:
      if event = POWER_DOWN then
        power := ISOLATE;
      end;
    case ISOLATE:
      power := OFF;
      undefine local;
      undefine load_late;
      undefine table;
      undefine take_prev;
      undefine rr;
      undefine open;
      undefine beat;
      undefine filled;
      undefine timer;
      undefine pending;
      undefine head;
      undefine lines;
  end;
  if event = TOGGLE_MODE then
    if mode_req = CONVERT then
      mode_req := BYPASS;
    else
      mode_req := CONVERT;
    end;
  end;
end;
end;

-- ==========================================================================
-- Start state: after reset
-- ==========================================================================

ruleset timer_value : 0 .. FILL_MAX do
  startstate
  begin
    power := OFF;
    mode := CONVERT;
    mode_req := CONVERT;
    limit := LIMIT;
    fill_timer := timer_value;
    for k : class_t do
      cr_record[k] := LIMIT;
      crd_reg[k] := 0;
      bp_pipe[k] := 0;
      fab_out[k] := 0;
    end;
  end;
end;

-- ==========================================================================
-- Properties
-- ==========================================================================

invariant "credit lost or created"
  forall k : class_t do
    cr_record[k] + fab_out[k] + crd_reg[k] =
      limit + bp_pipe[k] +
      (packer_defined() ? take_prev[k] : 0)
  end;

-- The copy holds zero in the cycle after a load request, and in the one
-- after that it loads from the record.
invariant "local credit copy differs from the record"
  mode != CONVERT | !packer_defined() | load_late |
  forall k : class_t do
    local[k] = cr_record[k]
  end;

invariant "messages left in the conversion path in bypass mode"
  mode != BYPASS | !packer_defined() |
  (!open & pending = 0 & head = 0 & lines = 0);

-- Every state can reach one with every credit home, the conversion path
-- empty and the mode as requested.
liveness "block drains into the requested mode"
  mode = mode_req &
  (forall k : class_t do cr_record[k] = limit end) &
  (!packer_defined() | (!open & pending = 0 & head = 0 & lines = 0));
