const
  PORTS: 2;
  BANKS: 2;
  REQ_CREDITS: 2;             -- ingress entries of each port
  BANK_CREDITS: 1;            -- pending entries of each bank
  ENTRIES: 1;                 -- assembly entries of each bank
  RSP_CREDITS: 1;             -- response credits of each port
  WAITING: PORTS * REQ_CREDITS;
  WORD_BANK: 0;               -- the bank that holds the one word
  UNEXECUTED: WAITING + BANK_CREDITS;
  RESETS: 1;                  -- core resets that may strike in mid-traffic

  -- Seeded faults, each false in the design. Every one must make the check fail.
  EARLY_CREDITS: false;       -- mesh stop takes its credits without waiting for req_ready
  EARLY_BANK_CREDITS: false;  -- top takes bank credits without waiting for the bank's req_ready
  DONE_AS_LEVEL: false;       -- top grants from a registered done level, not from counts
  SECOND_UNCHECKED: false;    -- two older packets may be passed, only the head's word checked
  CREDIT_AT_CAPTURE: false;   -- ingress returns the credit when it captures the flit
  GRANT_NEEDS_TWO: false;     -- response switch grants only with two credits in hand

type
  port_t: scalarset(PORTS);
  bank_t: 0..BANKS-1;
  entry_t: 0..ENTRIES-1;
  older_t: 0..UNEXECUTED-1;

  packet_t: record
    port: port_t;
    named: boolean;           -- names the word, else mask 0
    older: older_t;           -- packets on the word that arrived before it and still wait
  end;

  waiting_t: record
    count: 0..WAITING;
    slot: array [0..WAITING-1] of packet_t;   -- every waiting packet of a bank, oldest first
  end;

  pending_t: record
    count: 0..BANK_CREDITS;
    slot: array [0..BANK_CREDITS-1] of packet_t;
  end;

  entry_state_t: enum { FREE, COMPLETE, REPORTED };

  entry_rec_t: record
    state: entry_state_t;
    packet: packet_t;
  end;

  ready_t: record
    count: 0..ENTRIES;
    slot: array [0..ENTRIES-1] of entry_t;
  end;

  grants_t: record
    count: 0..ENTRIES;
    slot: array [0..ENTRIES-1] of port_t;
  end;

var
  -- RESETS
  mesh_reset: boolean;
  top_reset: boolean;
  bank_reset: array [bank_t] of boolean;
  resets_left: 0..RESETS;
  link_up: boolean;           -- mesh stop and top both out of reset, credits taken

  -- MESH STOP AND INGRESS
  req_credit: array [port_t] of 0..REQ_CREDITS;
  waiting: array [bank_t] of waiting_t;
  unexecuted: 0..UNEXECUTED;

  -- REQUEST SWITCH AND BANKS
  bank_credit: array [bank_t] of 0..BANK_CREDITS;
  pending: array [bank_t] of pending_t;
  entry: array [bank_t] of array [entry_t] of entry_rec_t;
  ready: array [bank_t] of array [port_t] of ready_t;

  -- RESPONSE SWITCH
  done_count: array [bank_t] of array [port_t] of 0..ENTRIES;
  grants: array [bank_t] of grants_t;
  rsp_credit: array [port_t] of 0..RSP_CREDITS;

-- FUNCTIONS

function held(p: port_t): 0..WAITING;
  var count: 0..WAITING;
begin
  count := 0;
  for b: bank_t do
    for i := 0 to WAITING - 1 do
      if i < waiting[b].count then
        if waiting[b].slot[i].port = p then
          count := count + 1;
        endif;
      endif;
    endfor;
  endfor;
  return count;
end;

function grants_for(b: bank_t; q: port_t): 0..ENTRIES;
  var count: 0..ENTRIES;
begin
  count := 0;
  for i := 0 to ENTRIES - 1 do
    if i < grants[b].count then
      if grants[b].slot[i] = q then
        count := count + 1;
      endif;
    endif;
  endfor;
  return count;
end;

function grants_to(q: port_t): 0..BANKS * ENTRIES;
  var count: 0..BANKS * ENTRIES;
begin
  count := 0;
  for b: bank_t do
    count := count + grants_for(b, q);
  endfor;
  return count;
end;

-- A packet may leave when it heads its own port's queue and, at every other port, at most
-- one packet for the bank is older and that one does not name its word.
function eligible(b: bank_t; index: 0..WAITING-1): boolean;
  var older: array [port_t] of 0..WAITING;
  var candidate: packet_t;
begin
  candidate := waiting[b].slot[index];
  for p: port_t do
    older[p] := 0;
  endfor;
  for i := 0 to WAITING - 1 do
    if i < index then
      if waiting[b].slot[i].port = candidate.port then
        return false;
      endif;
      older[waiting[b].slot[i].port] := older[waiting[b].slot[i].port] + 1;
      if waiting[b].slot[i].named & candidate.named
         & (older[waiting[b].slot[i].port] = 1 | !SECOND_UNCHECKED) then
        return false;
      endif;
    endif;
  endfor;
  for p: port_t do
    if older[p] > 1 & !(SECOND_UNCHECKED & older[p] = 2) then
      return false;
    endif;
  endfor;
  return true;
end;

procedure clear_all();
begin
  mesh_reset := true;
  top_reset := true;
  link_up := false;
  unexecuted := 0;
  for p: port_t do
    req_credit[p] := 0;
    rsp_credit[p] := 0;
  endfor;
  for b: bank_t do
    bank_reset[b] := true;
    waiting[b].count := 0;
    undefine waiting[b].slot;
    bank_credit[b] := 0;
    pending[b].count := 0;
    undefine pending[b].slot;
    grants[b].count := 0;
    undefine grants[b].slot;
    for e: entry_t do
      entry[b][e].state := FREE;
      undefine entry[b][e].packet;
    endfor;
    for q: port_t do
      ready[b][q].count := 0;
      undefine ready[b][q].slot;
      done_count[b][q] := 0;
    endfor;
  endfor;
end;

-- Each side takes its credits in the cycle after it sees the other's ready, and nothing can
-- use them before, so the release and the credit load are one step.
procedure start_link();
begin
  if !mesh_reset & (!top_reset | EARLY_CREDITS) & !link_up then
    link_up := true;
    for p: port_t do
      req_credit[p] := REQ_CREDITS;
    endfor;
  endif;
  if !mesh_reset & !top_reset then
    for p: port_t do
      rsp_credit[p] := RSP_CREDITS;
    endfor;
  endif;
end;

startstate "power-up, in reset"
begin
  clear_all();
  resets_left := RESETS;
end;

-- RESETS

rule "core reset in mid-traffic"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  clear_all();
end;

rule "mesh stop leaves reset"
  mesh_reset
==>
begin
  mesh_reset := false;
  start_link();
end;

rule "top leaves reset"
  top_reset
==>
begin
  top_reset := false;
  if EARLY_BANK_CREDITS then
    for b: bank_t do
      bank_credit[b] := BANK_CREDITS;
    endfor;
  endif;
  start_link();
end;

ruleset b: bank_t do
  rule "bank leaves reset and the top takes its credits"
    !top_reset & bank_reset[b]
  ==>
  begin
    bank_reset[b] := false;
    if !EARLY_BANK_CREDITS then
      bank_credit[b] := BANK_CREDITS;
    endif;
  end;
end;

-- REQUEST PORTS

ruleset p: port_t; b: bank_t; named: boolean do
  rule "mesh stop sends a request"
    !mesh_reset & req_credit[p] > 0 & (!named | b = WORD_BANK)
  ==>
  var packet: packet_t;
  begin
    assert !top_reset "request flit while req_ready is low";
    assert held(p) < REQ_CREDITS "ingress overflow";
    req_credit[p] := req_credit[p] - 1;
    undefine packet;
    packet.port := p;
    packet.named := named;
    if named then
      packet.older := unexecuted;
      unexecuted := unexecuted + 1;
    endif;
    waiting[b].slot[waiting[b].count] := packet;
    waiting[b].count := waiting[b].count + 1;
    if CREDIT_AT_CAPTURE then
      req_credit[p] := req_credit[p] + 1;
    endif;
  end;
end;

-- REQUEST SWITCH

ruleset b: bank_t; index: 0..WAITING-1 do
  rule "request switch sends a packet to its bank"
    !top_reset & bank_credit[b] > 0 & index < waiting[b].count & eligible(b, index)
  ==>
  var packet: packet_t;
  begin
    packet := waiting[b].slot[index];
    for i := 0 to WAITING - 1 do
      if i >= index & i + 1 < waiting[b].count then
        waiting[b].slot[i] := waiting[b].slot[i + 1];
      endif;
    endfor;
    waiting[b].count := waiting[b].count - 1;
    undefine waiting[b].slot[waiting[b].count];

    assert !bank_reset[b] "packet for a bank in reset";
    assert pending[b].count < BANK_CREDITS "pending queue overflow";
    pending[b].slot[pending[b].count] := packet;
    pending[b].count := pending[b].count + 1;
    bank_credit[b] := bank_credit[b] - 1;

    if !CREDIT_AT_CAPTURE then
      assert req_credit[packet.port] < REQ_CREDITS "request credit returned twice";
      req_credit[packet.port] := req_credit[packet.port] + 1;
    endif;
  end;
end;

-- BANK

-- The lane pipeline keeps dispatch order on a word, so a packet executes when it dispatches.
-- Entries may then be reported in any order.
ruleset b: bank_t do
  rule "bank dispatches the pending head"
    !bank_reset[b] & pending[b].count > 0 & exists e: entry_t do entry[b][e].state = FREE endexists
  ==>
  var packet: packet_t;
  var chosen: entry_t;
  begin
    packet := pending[b].slot[0];
    for i := 0 to BANK_CREDITS - 1 do
      if i + 1 < pending[b].count then
        pending[b].slot[i] := pending[b].slot[i + 1];
      endif;
    endfor;
    pending[b].count := pending[b].count - 1;
    undefine pending[b].slot[pending[b].count];

    if packet.named then
      assert packet.older = 0 "packet executes ahead of an older packet on its word";
      unexecuted := unexecuted - 1;
      for i := 0 to WAITING - 1 do
        if i < waiting[b].count then
          if waiting[b].slot[i].named then
            waiting[b].slot[i].older := waiting[b].slot[i].older - 1;
          endif;
        endif;
      endfor;
      for i := 0 to BANK_CREDITS - 1 do
        if i < pending[b].count then
          if pending[b].slot[i].named then
            pending[b].slot[i].older := pending[b].slot[i].older - 1;
          endif;
        endif;
      endfor;
      undefine packet.older;
    endif;

    chosen := 0;
    for e: entry_t do
      if entry[b][ENTRIES - 1 - e].state = FREE then
        chosen := ENTRIES - 1 - e;
      endif;
    endfor;
    entry[b][chosen].packet := packet;
    entry[b][chosen].state := COMPLETE;

    assert bank_credit[b] < BANK_CREDITS "bank credit returned twice";
    bank_credit[b] := bank_credit[b] + 1;
  end;
end;

ruleset b: bank_t; e: entry_t do
  rule "bank reports a completed response"
    !bank_reset[b] & entry[b][e].state = COMPLETE
  ==>
  var q: port_t;
  begin
    q := entry[b][e].packet.port;
    entry[b][e].state := REPORTED;
    assert ready[b][q].count < ENTRIES "ready list overflow";
    ready[b][q].slot[ready[b][q].count] := e;
    ready[b][q].count := ready[b][q].count + 1;
    if DONE_AS_LEVEL then
      done_count[b][q] := 1;
    else
      assert done_count[b][q] < ENTRIES "done count overflow";
      done_count[b][q] := done_count[b][q] + 1;
    endif;
  end;
end;

ruleset b: bank_t do
  rule "bank reads out a granted response"
    grants[b].count > 0
  ==>
  var q: port_t;
  var chosen: entry_t;
  begin
    assert !bank_reset[b] "grant to a bank in reset";
    q := grants[b].slot[0];
    for i := 0 to ENTRIES - 1 do
      if i + 1 < grants[b].count then
        grants[b].slot[i] := grants[b].slot[i + 1];
      endif;
    endfor;
    grants[b].count := grants[b].count - 1;
    undefine grants[b].slot[grants[b].count];

    assert ready[b][q].count > 0 "grant for an empty ready list";
    chosen := ready[b][q].slot[0];
    for i := 0 to ENTRIES - 1 do
      if i + 1 < ready[b][q].count then
        ready[b][q].slot[i] := ready[b][q].slot[i + 1];
      endif;
    endfor;
    ready[b][q].count := ready[b][q].count - 1;
    undefine ready[b][q].slot[ready[b][q].count];

    if DONE_AS_LEVEL then
      if ready[b][q].count = 0 then
        done_count[b][q] := 0;
      endif;
    endif;

    -- The response goes through the tile output register to the mesh stop, which accepts it
    -- and returns its credit.
    assert entry[b][chosen].state = REPORTED "ready list names an entry that is not reported";
    assert entry[b][chosen].packet.port = q "response on the wrong port";
    assert !mesh_reset "response flit while rsp_ready is low";
    assert rsp_credit[q] < RSP_CREDITS "response credit returned twice";
    rsp_credit[q] := rsp_credit[q] + 1;
    entry[b][chosen].state := FREE;
    undefine entry[b][chosen].packet;
  end;
end;

-- RESPONSE SWITCH AND PORTS

ruleset b: bank_t; q: port_t do
  rule "response switch grants a completed response"
    !top_reset & done_count[b][q] > 0 & rsp_credit[q] > (GRANT_NEEDS_TWO ? 1 : 0)
  ==>
  begin
    if !DONE_AS_LEVEL then
      done_count[b][q] := done_count[b][q] - 1;
    endif;
    rsp_credit[q] := rsp_credit[q] - 1;
    assert grants[b].count < ENTRIES "grant queue overflow";
    grants[b].slot[grants[b].count] := q;
    grants[b].count := grants[b].count + 1;
  end;
end;

-- CREDIT CONSERVATION

invariant "request credits are conserved"
  forall p: port_t do
    link_up -> req_credit[p] + held(p) = REQ_CREDITS
  endforall;

invariant "no request credit before req_ready"
  forall p: port_t do
    !link_up -> (req_credit[p] = 0 & held(p) = 0)
  endforall;

invariant "bank credits are conserved"
  forall b: bank_t do
    (bank_reset[b] -> (bank_credit[b] = 0 & pending[b].count = 0))
    & (!bank_reset[b] -> bank_credit[b] + pending[b].count = BANK_CREDITS)
  endforall;

invariant "response credits are conserved"
  forall q: port_t do
    (!mesh_reset & !top_reset)
      -> rsp_credit[q] + grants_to(q) = RSP_CREDITS
  endforall;

invariant "done counts match the ready lists"
  forall b: bank_t do
    forall q: port_t do
      DONE_AS_LEVEL | done_count[b][q] + grants_for(b, q) = ready[b][q].count
    endforall
  endforall;

-- DEADLOCK FREEDOM

liveness "every packet can drain and every credit return home"
  link_up & !top_reset
  & forall p: port_t do
      req_credit[p] = REQ_CREDITS & rsp_credit[p] = RSP_CREDITS
    endforall
  & forall b: bank_t do
      !bank_reset[b] & bank_credit[b] = BANK_CREDITS
      & forall e: entry_t do entry[b][e].state = FREE endforall
    endforall;
