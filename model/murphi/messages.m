-- home die H and requesting die R, one slice each, link up

const
  LINES: 2;
  SECTORS: 2;
  FULL_MASK: 3;
  TRACKER_DEPTH: 2;
  REQUEST_CREDITS: 2;
  RESPONSE_CREDITS: 2;
  HOME_READS: 2;
  HOME_WRITES: 2;

  -- a nonzero value breaks one rule, to show that the checks fail
  FAULT: 0;

type
  line_t: scalarset(LINES);
  entry_t: scalarset(TRACKER_DEPTH);
  write_t: scalarset(HOME_WRITES);
  sector_t: 0..SECTORS-1;
  mask_t: 0..FULL_MASK;

  -- age of a sector copy against the writes at home
  value_t: enum {CURRENT, OLDER, STALE};
  values_t: array[sector_t] of value_t;

  request_kind_t: enum {READ, EVICT};
  request_t: record
    kind: request_kind_t;
    line: line_t;
    mask: mask_t;
  end;

  response_kind_t: enum {RDATA, INVAL};
  response_t: record
    kind: response_kind_t;
    line: line_t;
    mask: mask_t;
    value: values_t;
    entry: entry_t;
  end;

  far_state_t: enum {INVALID, PENDING, VALID};
  far_sector_t: record
    state: far_state_t;
    value: value_t;
  end;

  read_t: record
    line: line_t;
    mask: mask_t;
  end;

  tracker_entry_t: record
    valid: boolean;
    outstanding: boolean;
    victim: boolean;
    line: line_t;
    mask: mask_t;
    write: write_t;
    waits: array[entry_t] of boolean;
  end;

var
  -- requesting die: L2 and the bridge's two response ports
  far: array[line_t] of array[sector_t] of far_sector_t;
  in1_valid: boolean;
  in1: response_t;
  -- the read data on l2_in1 was sent ahead of the invalidation on l2_inval
  in1_ahead: boolean;
  inval_valid: boolean;
  inval_port: response_t;

  -- link classes, each a queue from bridge to bridge
  requests: array[0..REQUEST_CREDITS-1] of request_t;
  request_count: 0..REQUEST_CREDITS;
  responses: array[0..RESPONSE_CREDITS-1] of response_t;
  response_count: 0..RESPONSE_CREDITS;
  iacks: array[0..TRACKER_DEPTH-1] of entry_t;
  iack_count: 0..TRACKER_DEPTH;

  -- home die: L2 and bridge
  reads: array[0..HOME_READS-1] of read_t;
  read_count: 0..HOME_READS;
  out1_valid: boolean;
  out1: response_t;
  writes: array[write_t] of record
    waiting: boolean;
    line: line_t;
    sector: sector_t;
  end;
  way_tag: line_t;
  way_present: mask_t;
  tracker: array[entry_t] of tracker_entry_t;

  -- set once, after which neither L2 starts a transaction
  quiet: boolean;

  -- used by the fault variants only
  parked_evict_valid: boolean;
  parked_evict: read_t;
  parked_presence_valid: boolean;
  parked_presence: read_t;

-- sector masks

function bit(s: sector_t): mask_t;
var p: mask_t;
begin
  p := 1;
  for i: sector_t do
    if i < s then
      p := p * 2;
    end;
  end;
  return p;
end;

function has(m: mask_t; s: sector_t): boolean;
var x: mask_t;
begin
  x := m;
  for i: sector_t do
    if i < s then
      x := x / 2;
    end;
  end;
  return x % 2 = 1;
end;

function plus(a: mask_t; b: mask_t): mask_t;
var r: mask_t;
begin
  r := 0;
  for s: sector_t do
    if has(a, s) | has(b, s) then
      r := r + bit(s);
    end;
  end;
  return r;
end;

function minus(a: mask_t; b: mask_t): mask_t;
var r: mask_t;
begin
  r := 0;
  for s: sector_t do
    if has(a, s) & !has(b, s) then
      r := r + bit(s);
    end;
  end;
  return r;
end;

-- queues

procedure push_request(kind: request_kind_t; l: line_t; m: mask_t);
begin
  assert request_count < REQUEST_CREDITS "request sent without a credit";
  requests[request_count].kind := kind;
  requests[request_count].line := l;
  requests[request_count].mask := m;
  request_count := request_count + 1;
end;

procedure pop_request();
begin
  for i := 0 to REQUEST_CREDITS - 1 do
    if i + 1 < request_count then
      requests[i] := requests[i + 1];
    end;
  end;
  request_count := request_count - 1;
  undefine requests[request_count];
end;

procedure push_response(r: response_t);
begin
  assert response_count < RESPONSE_CREDITS "response sent without a credit";
  responses[response_count] := r;
  response_count := response_count + 1;
end;

procedure pop_response();
begin
  for i := 0 to RESPONSE_CREDITS - 1 do
    if i + 1 < response_count then
      responses[i] := responses[i + 1];
    end;
  end;
  response_count := response_count - 1;
  undefine responses[response_count];
end;

procedure push_inval(l: line_t; m: mask_t; e: entry_t);
var r: response_t;
begin
  undefine r;
  r.kind := INVAL;
  r.line := l;
  r.mask := m;
  r.entry := e;
  push_response(r);
end;

-- data ages

procedure age_copies(l: line_t; s: sector_t; before: value_t; after: value_t);
begin
  for i := 0 to RESPONSE_CREDITS - 1 do
    if i < response_count then
      if responses[i].kind = RDATA & responses[i].line = l & has(responses[i].mask, s) then
        if responses[i].value[s] = before then
          responses[i].value[s] := after;
        end;
      end;
    end;
  end;
  if out1_valid & out1.line = l & has(out1.mask, s) then
    if out1.value[s] = before then
      out1.value[s] := after;
    end;
  end;
  if in1_valid & in1.line = l & has(in1.mask, s) then
    if in1.value[s] = before then
      in1.value[s] := after;
    end;
  end;
  if far[l][s].state = VALID & far[l][s].value = before then
    far[l][s].value := after;
  end;
end;

-- home directory and tracker

function hit(l: line_t; s: sector_t): boolean;
begin
  return way_present != 0 & way_tag = l & has(way_present, s);
end;

function needs_victim(l: line_t): boolean;
begin
  return way_present != 0 & way_tag != l;
end;

function free_entry(e: entry_t): boolean;
begin
  return !tracker[e].valid;
end;

procedure clear_entry(e: entry_t);
begin
  undefine tracker[e];
  tracker[e].valid := false;
  tracker[e].outstanding := false;
  tracker[e].victim := false;
  for x: entry_t do
    tracker[e].waits[x] := false;
  end;
end;

procedure free(e: entry_t);
begin
  clear_entry(e);
  for x: entry_t do
    tracker[x].waits[e] := false;
  end;
end;

-- the older valid entries of the line, as the address match finds them
procedure take_entry(e: entry_t; l: line_t);
begin
  for x: entry_t do
    tracker[e].waits[x] := FAULT != 4 & tracker[x].valid & tracker[x].line = l;
  end;
  tracker[e].valid := true;
  tracker[e].line := l;
end;

procedure clear_presence(l: line_t; m: mask_t);
begin
  if way_present != 0 & way_tag = l then
    way_present := minus(way_present, m);
    if way_present = 0 then
      undefine way_tag;
    end;
  end;
end;

procedure evict_victim(e: entry_t);
begin
  assert free_entry(e) "victim without a free tracker entry";
  take_entry(e, way_tag);
  tracker[e].outstanding := true;
  tracker[e].victim := true;
  tracker[e].mask := way_present;
  push_inval(way_tag, way_present, e);
  way_present := 0;
  undefine way_tag;
end;

procedure set_presence(l: line_t; m: mask_t);
begin
  assert !needs_victim(l) "presence set over a live way";
  way_tag := l;
  way_present := plus(way_present, m);
end;

procedure release(w: write_t);
begin
  age_copies(writes[w].line, writes[w].sector, OLDER, STALE);
  undefine writes[w];
  writes[w].waiting := false;
end;

startstate
begin
  undefine far;
  for l: line_t do
    for s: sector_t do
      far[l][s].state := INVALID;
    end;
  end;
  in1_valid := false;
  undefine in1;
  in1_ahead := false;
  inval_valid := false;
  undefine inval_port;

  undefine requests;
  request_count := 0;
  undefine responses;
  response_count := 0;
  undefine iacks;
  iack_count := 0;

  undefine reads;
  read_count := 0;
  out1_valid := false;
  undefine out1;
  undefine writes;
  for w: write_t do
    writes[w].waiting := false;
  end;
  undefine way_tag;
  way_present := 0;
  for e: entry_t do
    clear_entry(e);
  end;

  quiet := false;
  parked_evict_valid := false;
  undefine parked_evict;
  parked_presence_valid := false;
  undefine parked_presence;
end;

rule "L2s stop issuing"
  !quiet
==>
begin
  quiet := true;
end;

-- requesting L2

ruleset l: line_t; m: 1..FULL_MASK do
  rule "far L2 sends read"
    !quiet & request_count < REQUEST_CREDITS
    & forall s: sector_t do has(m, s) -> far[l][s].state = INVALID end
  ==>
  begin
    for s: sector_t do
      if has(m, s) then
        far[l][s].state := PENDING;
      end;
    end;
    push_request(READ, l, m);
  end;

  rule "far L2 evicts"
    !quiet & request_count < REQUEST_CREDITS
    & forall s: sector_t do has(m, s) -> far[l][s].state = VALID end
  ==>
  begin
    for s: sector_t do
      if has(m, s) then
        far[l][s].state := INVALID;
        undefine far[l][s].value;
      end;
    end;
    push_request(EVICT, l, m);
  end;
end;

rule "far L2 takes read data"
  in1_valid
==>
begin
  for s: sector_t do
    if has(in1.mask, s) then
      if far[in1.line][s].state != PENDING then
        error "read data for a sector with no read outstanding";
      end;
      far[in1.line][s].state := VALID;
      far[in1.line][s].value := in1.value[s];
    end;
  end;
  in1_valid := false;
  undefine in1;
  in1_ahead := false;
end;

rule "far L2 takes invalidation"
  inval_valid
  & (FAULT != 7 | forall s: sector_t do far[inval_port.line][s].state != PENDING end)
==>
begin
  assert !(in1_valid & in1_ahead) "invalidation applied ahead of earlier read data";
  for s: sector_t do
    if has(inval_port.mask, s) & far[inval_port.line][s].state = VALID then
      far[inval_port.line][s].state := INVALID;
      undefine far[inval_port.line][s].value;
    end;
  end;
  assert iack_count < TRACKER_DEPTH "invalidation acknowledgment blocked";
  iacks[iack_count] := inval_port.entry;
  iack_count := iack_count + 1;
  inval_valid := false;
  undefine inval_port;
end;

-- requesting bridge, response class to l2_in1 and l2_inval

rule "far bridge presents read data"
  response_count > 0 & responses[0].kind = RDATA & !in1_valid
==>
begin
  in1 := responses[0];
  in1_valid := true;
  in1_ahead := false;
  pop_response();
end;

rule "far bridge presents invalidation"
  response_count > 0 & responses[0].kind = INVAL & !inval_valid
  & (!in1_valid | FAULT = 3)
==>
begin
  inval_port := responses[0];
  inval_valid := true;
  if in1_valid then
    in1_ahead := true;
  end;
  pop_response();
end;

-- home L2

rule "home L2 takes read"
  request_count > 0 & requests[0].kind = READ & read_count < HOME_READS
  & (FAULT != 1 | !needs_victim(requests[0].line))
==>
begin
  reads[read_count].line := requests[0].line;
  reads[read_count].mask := requests[0].mask;
  read_count := read_count + 1;
  if FAULT = 1 then
    set_presence(requests[0].line, requests[0].mask);
  end;
  pop_request();
end;

-- a read of a line waits while a write-notify of that line is unreleased
ruleset i: 0..HOME_READS-1 do
  rule "home L2 presents read data"
    i < read_count & !out1_valid
    & !exists w: write_t do writes[w].waiting & writes[w].line = reads[i].line end
  ==>
  begin
    undefine out1;
    out1.kind := RDATA;
    out1.line := reads[i].line;
    out1.mask := reads[i].mask;
    for s: sector_t do
      if has(out1.mask, s) then
        out1.value[s] := CURRENT;
      end;
    end;
    out1_valid := true;
    for j := 0 to HOME_READS - 1 do
      if j >= i & j + 1 < read_count then
        reads[j] := reads[j + 1];
      end;
    end;
    read_count := read_count - 1;
    undefine reads[read_count];
  end;
end;

-- home bridge: read data handover sets presence

rule "home bridge takes read data"
  out1_valid & response_count < RESPONSE_CREDITS
  & (FAULT = 1 | FAULT = 6 | !needs_victim(out1.line))
  & !parked_presence_valid
==>
begin
  if FAULT = 6 then
    parked_presence.line := out1.line;
    parked_presence.mask := out1.mask;
    parked_presence_valid := true;
  elsif FAULT != 1 then
    set_presence(out1.line, out1.mask);
  end;
  push_response(out1);
  out1_valid := false;
  undefine out1;
end;

ruleset e: entry_t do
  rule "home bridge takes read data with a victim"
    out1_valid & FAULT != 1 & FAULT != 6 & needs_victim(out1.line)
    & free_entry(e) & response_count + 2 <= RESPONSE_CREDITS
  ==>
  begin
    push_response(out1);
    evict_victim(e);
    set_presence(out1.line, out1.mask);
    out1_valid := false;
    undefine out1;
  end;

  rule "home bridge enters parked presence"
    parked_presence_valid
    & (!needs_victim(parked_presence.line) | free_entry(e) & response_count < RESPONSE_CREDITS)
  ==>
  begin
    if needs_victim(parked_presence.line) then
      evict_victim(e);
    end;
    set_presence(parked_presence.line, parked_presence.mask);
    parked_presence_valid := false;
    undefine parked_presence;
  end;
end;

-- home bridge: eviction notices

rule "home bridge takes eviction notice"
  request_count > 0 & requests[0].kind = EVICT & !parked_evict_valid
==>
begin
  if FAULT = 5 then
    parked_evict.line := requests[0].line;
    parked_evict.mask := requests[0].mask;
    parked_evict_valid := true;
  else
    clear_presence(requests[0].line, requests[0].mask);
  end;
  pop_request();
end;

rule "home bridge enters parked eviction"
  parked_evict_valid
==>
begin
  clear_presence(parked_evict.line, parked_evict.mask);
  parked_evict_valid := false;
  undefine parked_evict;
end;

-- home L2 write and its write-notify, which always takes a tracker entry

ruleset w: write_t; l: line_t; s: sector_t; e: entry_t do
  rule "home write-notify"
    !quiet & !writes[w].waiting
    & (!(out1_valid & out1.line = l) | FAULT = 2)
    & free_entry(e)
    & (!hit(l, s) | response_count < RESPONSE_CREDITS)
  ==>
  begin
    age_copies(l, s, CURRENT, OLDER);
    writes[w].waiting := true;
    writes[w].line := l;
    writes[w].sector := s;
    take_entry(e, l);
    tracker[e].write := w;
    if hit(l, s) then
      clear_presence(l, bit(s));
      tracker[e].outstanding := true;
      tracker[e].mask := bit(s);
      push_inval(l, bit(s), e);
    else
      tracker[e].mask := 0;
    end;
  end;
end;

-- an entry is released once acknowledged with nothing left to wait for
ruleset e: entry_t do
  rule "home bridge releases write"
    tracker[e].valid & !tracker[e].victim & !tracker[e].outstanding
    & !exists x: entry_t do tracker[e].waits[x] end
  ==>
  begin
    release(tracker[e].write);
    free(e);
  end;
end;

-- home bridge: invalidation acknowledgments are never held

rule "home bridge takes invalidation acknowledgment"
  iack_count > 0
==>
var e: entry_t;
begin
  e := iacks[0];
  for i := 0 to TRACKER_DEPTH - 1 do
    if i + 1 < iack_count then
      iacks[i] := iacks[i + 1];
    end;
  end;
  iack_count := iack_count - 1;
  undefine iacks[iack_count];

  if !(tracker[e].valid & tracker[e].outstanding) then
    error "acknowledgment for an entry with no invalidation outstanding";
  end;
  tracker[e].outstanding := false;
  if tracker[e].victim then
    free(e);
  end;
end;

-- properties

invariant "data: no stale copy at the requesting die"
  forall l: line_t do forall s: sector_t do
    far[l][s].state = VALID -> far[l][s].value != STALE
  end end;

invariant "ownership: every far copy is present or being invalidated"
  forall l: line_t do forall s: sector_t do
    far[l][s].state = VALID ->
      (hit(l, s)
       | exists e: entry_t do
           tracker[e].valid & tracker[e].outstanding & tracker[e].line = l & has(tracker[e].mask, s)
         end)
  end end;

-- once the L2s stop issuing, every write is released and every read completes
liveness "no transaction is stuck"
  quiet
  & (forall w: write_t do !writes[w].waiting end)
  & (forall l: line_t do forall s: sector_t do far[l][s].state != PENDING end end);
