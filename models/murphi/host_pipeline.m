-- Host request pipeline of the MAC, cycle by cycle

const
  -- 0: requests are dropped while one is in flight, 1: the plan, no stall
  VARIANT: 0;
  MAX_SEQ: 3;
  BUS_CYCLES: 2;         -- register bus handshake, processing domain and back

type
  seq_t: 0..MAX_SEQ;
  count_t: 0..BUS_CYCLES;
  class_t: enum { RUN, REPEAT, REFUSE };

var
  -- receive stage: classified against the kept state when the frame arrives
  rx_valid: boolean;
  rx_seq: seq_t;
  rx_class: class_t;

  -- execute stage: waits for the register bus
  ex_valid: boolean;
  ex_seq: seq_t;
  ex_class: class_t;
  ex_count: count_t;

  -- kept state, written when the response is built
  kept_seq: seq_t;
  runs: array [seq_t] of 0..2;

  -- host: outstanding number, retried at will
  host_seq: seq_t;
  answered: boolean;

function busy(): boolean;
begin
  return rx_valid | ex_valid;
end;

function classify(s: seq_t): class_t;
begin
  if s = kept_seq then
    return REPEAT;
  elsif s = kept_seq + 1 then
    return RUN;
  else
    return REFUSE;
  end;
end;

-- One clock: the response leaves, the bus finishes, the request moves on, a frame may arrive
procedure clock(arrive: boolean);
begin
  -- Build the response and keep it
  if ex_valid & ex_count = 0 then
    if ex_class = RUN then
      runs[ex_seq] := runs[ex_seq] + 1;
      kept_seq := ex_seq;
    end;
    if ex_class != REFUSE & ex_seq = host_seq then
      answered := true;
    end;
    ex_valid := false;
    undefine ex_seq;
    undefine ex_class;
    undefine ex_count;
  elsif ex_valid then
    ex_count := ex_count - 1;
  end;

  -- Pass the classified request to the bus
  if rx_valid & !ex_valid then
    ex_valid := true;
    ex_seq := rx_seq;
    ex_class := rx_class;
    ex_count := BUS_CYCLES;
    rx_valid := false;
    undefine rx_seq;
    undefine rx_class;
  end;

  -- Take a frame from the host
  if arrive then
    if VARIANT = 0 & busy() then
      -- dropped and counted, the host retries
    elsif !rx_valid then
      rx_valid := true;
      rx_seq := host_seq;
      rx_class := classify(host_seq);
    end;
  end;
end;

startstate
begin
  rx_valid := false;
  undefine rx_seq;
  undefine rx_class;
  ex_valid := false;
  undefine ex_seq;
  undefine ex_class;
  undefine ex_count;
  kept_seq := 0;
  for s: seq_t do runs[s] := 0; end;
  host_seq := 1;
  answered := false;
end;

ruleset arrive: boolean do
  rule "clock"
    true
  ==>
  begin
    clock(arrive);
  end;
end;

-- Host moves on after its answer
rule "host next"
  answered & host_seq < MAX_SEQ
==>
begin
  host_seq := host_seq + 1;
  answered := false;
end;

invariant "no request runs twice"
  forall s: seq_t do runs[s] <= 1 end;

liveness "the host can finish"
  answered & host_seq = MAX_SEQ;
