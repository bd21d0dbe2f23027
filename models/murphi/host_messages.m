-- Host register protocol, message level

const
  -- 0: the specified rules, 1: the plan's rules, 2: sequence 0 reset without a tag,
  -- 3: an open with the current tag is always answered and resets nothing
  VARIANT: 0;
  MAX_SEQ: 3;            -- highest sequence number a session reaches
  SESSIONS: 2;           -- host sessions in one trace
  NET_SIZE: 2;           -- packets in flight in each direction

type
  seq_t: 0..MAX_SEQ;
  session_t: 1..SESSIONS;
  value_t: 0..1;
  slot_t: 0..NET_SIZE - 1;
  kind_t: enum { OPEN, WRITE, READ };
  status_t: enum { OK, SEQ_ERROR };

  request_t: record
    kind: kind_t;
    seq: seq_t;
    value: value_t;
    tag: session_t;              -- session tag chosen by the host
    ghost_session: session_t;    -- who sent it, for the checks only
  end;

  response_t: record
    seq: seq_t;
    status: status_t;
    value: value_t;
    ghost_session: session_t;
    ghost_executed: boolean;     -- produced by running this request
  end;

var
  to_mac_full: array [slot_t] of boolean;
  to_mac: array [slot_t] of request_t;
  to_host_full: array [slot_t] of boolean;
  to_host: array [slot_t] of response_t;

  -- board side
  kept_tag: 0..SESSIONS;
  kept_seq: seq_t;
  kept_response: response_t;
  reg: value_t;
  runs: array [session_t] of array [seq_t] of 0..2;

  -- host side
  session: session_t;
  host_tag: session_t;           -- tag of the current session, may repeat an old one
  host_refused: boolean;         -- open refused, waiting for the network to drain
  host_seq: seq_t;               -- outstanding request, 0 = open
  host_kind: kind_t;
  host_value: value_t;
  host_done: boolean;

procedure push_response(a: response_t);
begin
  for i: slot_t do
    if !to_host_full[i] then
      to_host_full[i] := true;
      to_host[i] := a;
      return;
    end;
  end;
end;

-- Board: run or answer one request
procedure serve(r: request_t);
var answer: response_t;
begin
  answer.ghost_session := r.ghost_session;
  answer.seq := r.seq;
  answer.value := 0;
  answer.ghost_executed := false;
  answer.status := OK;
  if VARIANT = 1 then
    -- Plan: a repeated number is answered from the copy, anything else runs
    if r.seq = kept_seq then
      answer := kept_response;
      answer.ghost_executed := false;
    else
      if r.kind = WRITE then reg := r.value; end;
      answer.value := reg;
      answer.ghost_executed := true;
      runs[r.ghost_session][r.seq] := runs[r.ghost_session][r.seq] + 1;
      kept_seq := r.seq;
      kept_response := answer;
    end;
  elsif VARIANT = 2 & r.kind = OPEN then
    kept_seq := 0;
    answer.ghost_executed := true;
    kept_response := answer;
  elsif VARIANT = 2 then
    if r.seq = kept_seq then
      answer := kept_response;
      answer.ghost_executed := false;
    else
      if r.kind = WRITE then reg := r.value; end;
      answer.value := reg;
      answer.ghost_executed := true;
      runs[r.ghost_session][r.seq] := runs[r.ghost_session][r.seq] + 1;
      kept_seq := r.seq;
      kept_response := answer;
    end;
  elsif r.kind = OPEN then
    -- A repeated open of the current session must not reset the kept state
    if r.tag != kept_tag then
      kept_tag := r.tag;
      kept_seq := 0;
      kept_response := answer;
      answer.ghost_executed := true;
    elsif kept_seq = 0 | VARIANT = 3 then
      answer.ghost_executed := true;
    else
      -- The tag is in use by a session that has run requests
      answer.status := SEQ_ERROR;
    end;
  elsif r.tag != kept_tag then
    answer.status := SEQ_ERROR;
  elsif r.seq = kept_seq then
    answer := kept_response;
    answer.ghost_executed := false;
  elsif r.seq = kept_seq + 1 then
    if r.kind = WRITE then
      reg := r.value;
    end;
    answer.value := reg;
    answer.ghost_executed := true;
    runs[r.ghost_session][r.seq] := runs[r.ghost_session][r.seq] + 1;
    kept_seq := r.seq;
    kept_response := answer;
  else
    answer.status := SEQ_ERROR;
  end;
  push_response(answer);
end;

startstate
begin
  for i: slot_t do
    to_mac_full[i] := false;
    undefine to_mac[i];
    to_host_full[i] := false;
    undefine to_host[i];
  end;
  kept_tag := 0;
  kept_seq := 0;
  kept_response.seq := 0;
  kept_response.status := OK;
  kept_response.value := 0;
  kept_response.ghost_session := 1;
  kept_response.ghost_executed := false;
  reg := 0;
  for s: session_t do for q: seq_t do runs[s][q] := 0; end; end;
  session := 1;
  host_tag := 1;
  host_refused := false;
  if VARIANT = 1 then
    host_seq := 1;
    host_kind := WRITE;
  else
    host_seq := 0;
    host_kind := OPEN;
  end;
  host_value := 0;
  host_done := false;
end;

-- Host sends or retries its outstanding request
ruleset i: slot_t do
 rule "host sends"
    !host_done & !host_refused & !to_mac_full[i] & (i = 0 | to_mac_full[i - 1])
  ==>
  begin
    to_mac_full[i] := true;
    to_mac[i].kind := host_kind;
    to_mac[i].seq := host_seq;
    to_mac[i].value := host_value;
    to_mac[i].tag := host_tag;
    to_mac[i].ghost_session := session;
  end;
end;

-- Network loses a packet
ruleset i: slot_t do
  rule "lose request"
    to_mac_full[i]
  ==>
  begin
    to_mac_full[i] := false;
    undefine to_mac[i];
  end;

  rule "lose response"
    to_host_full[i]
  ==>
  begin
    to_host_full[i] := false;
    undefine to_host[i];
  end;
end;

-- Board takes a request, in any order
ruleset i: slot_t do
  rule "board serves"
    to_mac_full[i]
  ==>
  var r: request_t;
  begin
    r := to_mac[i];
    to_mac_full[i] := false;
    undefine to_mac[i];
    serve(r);
  end;
end;

-- Host takes a response, in any order
ruleset i: slot_t do
  rule "host receives"
    to_host_full[i]
  ==>
  var a: response_t;
  begin
    a := to_host[i];
    to_host_full[i] := false;
    undefine to_host[i];
    if !host_done & host_seq = 0 & a.seq = 0 & a.status = SEQ_ERROR & a.ghost_session = session then
      -- Open refused: the tag is taken, so the host stops and later picks another one
      host_refused := true;
    elsif !host_done & a.seq = host_seq & a.status = OK then
      assert a.ghost_session = session "response from another session accepted";
      assert a.ghost_executed | runs[session][a.seq] = 1
        "kept response accepted for a request that was never run";
      if host_seq = MAX_SEQ then
        host_done := true;
      else
        host_seq := host_seq + 1;
        if host_seq % 2 = 1 then host_kind := WRITE; else host_kind := READ; end;
        host_value := host_seq % 2;
      end;
    end;
  end;
end;

-- Host program restarts once the old session's packets have left the network, with any tag
ruleset t: session_t do
  rule "host restarts"
    session < SESSIONS
    & forall i: slot_t do !to_mac_full[i] & !to_host_full[i] end
  ==>
  begin
    session := session + 1;
    host_tag := t;
    host_refused := false;
    if VARIANT = 1 then
      host_seq := 1;
      host_kind := WRITE;
    else
      host_seq := 0;
      host_kind := OPEN;
    end;
    host_value := 0;
    host_done := false;
  end;
end;

-- Host takes another tag once no packet of its refused open is left in the network
rule "host retags"
  host_refused & forall i: slot_t do !to_mac_full[i] & !to_host_full[i] end
==>
begin
  if host_tag = 1 then host_tag := 2; else host_tag := 1; end;
  host_refused := false;
end;

invariant "no request runs twice"
  forall s: session_t do forall q: seq_t do runs[s][q] <= 1 end end;

liveness "every session can finish"
  host_done & session = SESSIONS;
