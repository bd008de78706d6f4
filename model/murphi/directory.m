-- one directory bank, cycle by cycle: D0 arbitrates and registers the address,
-- D1 reads the macros, compares and selects, D2 decides, allocates and writes back

const
  -- ways 0 and 1 share word 0, way 2 is in word 1, and one line more than the ways
  WAYS: 3;
  WORDS: 2;
  LINES: 4;
  SECTORS: 1;
  FULL_MASK: 1;
  TRACKER_DEPTH: 2;
  ACK_SETS: 4;
  WRITES: 2;

  -- a nonzero value breaks one rule, to show that the checks fail
  FAULT: 0;

type
  line_t: scalarset(LINES);
  write_t: scalarset(WRITES);
  way_t: 0..WAYS-1;
  way_or_none_t: 0..WAYS;
  word_t: 0..WORDS-1;
  half_t: 0..1;
  sector_t: 0..SECTORS-1;
  mask_t: 0..FULL_MASK;
  entry_t: 0..TRACKER_DEPTH-1;
  ack_set_t: 0..ACK_SETS-1;

  -- a way with a parity error keeps no trusted tag or presence
  way_entry_t: record
    parity: boolean;
    present: mask_t;
    tag: line_t;
  end;
  word_data_t: array[half_t] of way_entry_t;
  macro_data_t: array[word_t] of word_data_t;

  op_kind_t: enum {WNOTIFY, PRESENCE_SET, PRESENCE_CLEAR};
  op_t: record
    kind: op_kind_t;
    line: line_t;
    mask: mask_t;
    write: write_t;
  end;

  lookup_t: record
    selected: boolean;
    way: way_t;
    write: boolean;
    hit: boolean;
    victim: boolean;
    parity: boolean;
  end;


var
  macro: macro_data_t;
  reference: macro_data_t;

  d1_valid: boolean;
  d1: op_t;
  d1_read: macro_data_t;

  d2_valid: boolean;
  d2: op_t;
  d2_lookup: lookup_t;
  d2_word: word_data_t;
  d2_match: array[entry_t] of boolean;

  tracker: array[entry_t] of record
    valid: boolean;
    outstanding: boolean;
    victim: boolean;
    line: line_t;
    write: write_t;
    waits: array[entry_t] of boolean;
  end;

  -- invalidations on the link, and what each write must wait for
  outstanding: array[entry_t] of record
    valid: boolean;
    line: line_t;
  end;
  writes: array[write_t] of record
    busy: boolean;
    line: line_t;
    needs: array[entry_t] of boolean;
  end;

  -- choices open in the coming cycle, derived from the registers
  victims: array[way_t] of boolean;
  acks_open: array[ack_set_t] of boolean;
  release_open: array[0..TRACKER_DEPTH] of boolean;
  admit_open: array[op_kind_t] of boolean;

  upset_done: boolean;

  -- set once, after which no operation and no upset arrive; acknowledgments still do
  quiet: boolean;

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

function in_set(a: ack_set_t; e: entry_t): boolean;
var x: ack_set_t;
begin
  x := a;
  for i: entry_t do
    if i < e then
      x := x / 2;
    end;
  end;
  return x % 2 = 1;
end;

-- ways and words

function usable(word: word_t; h: half_t): boolean;
begin
  return word * 2 + h < WAYS;
end;

function free_way_entry(): way_entry_t;
var x: way_entry_t;
begin
  undefine x;
  x.parity := false;
  x.present := 0;
  return x;
end;

function find_hit(data: macro_data_t; l: line_t): way_or_none_t;
var x: way_entry_t;
begin
  for w: way_t do
    x := data[w / 2][w % 2];
    if !x.parity & x.present != 0 then
      if x.tag = l then
        return w;
      end;
    end;
  end;
  return WAYS;
end;

function find_free(data: macro_data_t; parity_is_free: boolean): way_or_none_t;
var x: way_entry_t;
begin
  for w: way_t do
    x := data[w / 2][w % 2];
    if x.present = 0 & (!x.parity | parity_is_free) then
      return w;
    end;
  end;
  return WAYS;
end;

function any_parity(data: macro_data_t): boolean;
begin
  for w: way_t do
    if data[w / 2][w % 2].parity then
      return true;
    end;
  end;
  return false;
end;

function needs_victim(data: macro_data_t; op: op_t): boolean;
begin
  return op.kind = PRESENCE_SET & find_hit(data, op.line) = WAYS & find_free(data, FAULT = 7) = WAYS;
end;

function legal_victim(data: macro_data_t; v: way_t): boolean;
begin
  return !data[v / 2][v % 2].parity;
end;

-- D2: the word it writes back this cycle

function written_word(): word_data_t;
var
  word: word_data_t;
  h: half_t;
begin
  word := d2_word;
  h := d2_lookup.way % 2;
  switch d2.kind
  case WNOTIFY, PRESENCE_CLEAR:
    word[h].present := minus(word[h].present, d2.mask);
    if word[h].present = 0 then
      undefine word[h].tag;
    end;
  case PRESENCE_SET:
    if d2_lookup.victim | word[h].parity then
      word[h] := free_way_entry();
    end;
    word[h].tag := d2.line;
    word[h].present := plus(word[h].present, d2.mask);
  end;
  if FAULT = 4 then
    word[1 - h] := free_way_entry();
  end;
  return word;
end;

function d2_writes(): boolean;
begin
  return d2_valid & d2_lookup.write;
end;

-- D1: macro read data, with the word that D2 writes in this cycle bypassed in

function d1_view(for_compare: boolean): macro_data_t;
var data: macro_data_t;
begin
  data := d1_read;
  if d2_writes() & FAULT != 2 & !(FAULT = 3 & for_compare) then
    data[d2_lookup.way / 2] := written_word();
  end;
  return data;
end;

function look_up(data: macro_data_t; op: op_t; v: way_t): lookup_t;
var
  r: lookup_t;
  w: way_or_none_t;
begin
  undefine r;
  r.selected := false;
  r.write := false;
  r.hit := false;
  r.victim := false;
  r.parity := false;
  w := find_hit(data, op.line);
  switch op.kind
  case WNOTIFY:
    r.parity := any_parity(data);
    if w != WAYS then
      if minus(data[w / 2][w % 2].present, op.mask) != data[w / 2][w % 2].present then
        r.selected := true;
        r.way := w;
        r.write := true;
        r.hit := true;
      end;
    end;
  case PRESENCE_SET:
    if w != WAYS then
      r.selected := true;
      r.way := w;
      r.write := minus(op.mask, data[w / 2][w % 2].present) != 0;
    else
      w := find_free(data, FAULT = 7);
      r.selected := true;
      r.write := true;
      if w != WAYS then
        r.way := w;
      else
        r.way := v;
        r.victim := true;
      end;
    end;
  case PRESENCE_CLEAR:
    if w != WAYS then
      if minus(data[w / 2][w % 2].present, op.mask) != data[w / 2][w % 2].present then
        r.selected := true;
        r.way := w;
        r.write := true;
      end;
    end;
  end;
  return r;
end;

-- sequential reference: one operation at a time, on an up-to-date directory

procedure apply_reference(op: op_t; v: way_t; var inval: boolean; var inval_line: line_t; var inval_mask: mask_t);
var
  w: way_or_none_t;
  x: way_entry_t;
begin
  inval := false;
  undefine inval_line;
  undefine inval_mask;
  w := find_hit(reference, op.line);
  switch op.kind
  case WNOTIFY:
    if w != WAYS then
      x := reference[w / 2][w % 2];
      if minus(x.present, op.mask) != x.present then
        inval := true;
        x.present := minus(x.present, op.mask);
        if x.present = 0 then
          undefine x.tag;
        end;
        reference[w / 2][w % 2] := x;
      end;
    end;
    if any_parity(reference) then
      inval := true;
    end;
    if inval then
      inval_line := op.line;
      inval_mask := op.mask;
    end;
  case PRESENCE_SET:
    if w = WAYS then
      w := find_free(reference, false);
      if w = WAYS then
        assert legal_victim(reference, v) "victim with a parity error";
        assert find_free(reference, false) = WAYS "victim chosen while a way was free";
        w := v;
        x := reference[w / 2][w % 2];
        inval := true;
        inval_line := x.tag;
        inval_mask := x.present;
      end;
      x := free_way_entry();
    else
      x := reference[w / 2][w % 2];
    end;
    x.tag := op.line;
    x.present := plus(x.present, op.mask);
    reference[w / 2][w % 2] := x;
  case PRESENCE_CLEAR:
    if w != WAYS then
      x := reference[w / 2][w % 2];
      x.present := minus(x.present, op.mask);
      if x.present = 0 then
        undefine x.tag;
      end;
      reference[w / 2][w % 2] := x;
    end;
  end;
end;

-- tracker

function free_entries(): 0..TRACKER_DEPTH;
var n: 0..TRACKER_DEPTH;
begin
  n := 0;
  for e: entry_t do
    if !tracker[e].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function may_allocate(valid: boolean; op: op_t): 0..1;
begin
  if valid & op.kind != PRESENCE_CLEAR then
    return 1;
  end;
  return 0;
end;

-- D0 takes an operation that may allocate only when an entry is left for it
-- after one for each such operation in D1 and D2, so D2 never waits
function admits(kind: op_kind_t): boolean;
begin
  if (d2_writes() & FAULT != 1) | quiet then
    return false;
  end;
  if kind = PRESENCE_CLEAR then
    return true;
  end;
  return free_entries() > may_allocate(d1_valid, d1) + may_allocate(d2_valid, d2);
end;

-- the home L2 presents no read data for a line between its write-notify and release
function line_unwritten(l: line_t): boolean;
begin
  return !exists w: write_t do writes[w].busy & writes[w].line = l end;
end;

function acks_allowed(a: ack_set_t): boolean;
begin
  return forall e: entry_t do in_set(a, e) -> outstanding[e].valid end;
end;

-- upsets land only between lookups, in a way that has none yet
function upset_allowed(u: way_or_none_t; has_op: boolean): boolean;
begin
  if u = WAYS then
    return true;
  end;
  return !quiet & !upset_done & !has_op & !d1_valid & !d2_valid & !macro[u / 2][u % 2].parity;
end;

procedure release(w: write_t);
begin
  assert !exists e: entry_t do writes[w].needs[e] end "write released before the acknowledgments it waits for";
  undefine writes[w];
  writes[w].busy := false;
  for e: entry_t do
    writes[w].needs[e] := false;
  end;
end;

function settled(e: entry_t): boolean;
begin
  return tracker[e].valid & !tracker[e].outstanding & !exists x: entry_t do tracker[e].waits[x] end;
end;

-- l2_release takes at most one settled write entry a cycle, when the L2 is ready
function release_allowed(r: 0..TRACKER_DEPTH): boolean;
begin
  if r = TRACKER_DEPTH then
    return true;
  end;
  return settled(r) & !tracker[r].victim;
end;

procedure plan();
var data: macro_data_t;
begin
  for a: ack_set_t do
    acks_open[a] := acks_allowed(a);
  end;
  for r: 0..TRACKER_DEPTH do
    release_open[r] := release_allowed(r);
  end;
  for k: op_kind_t do
    admit_open[k] := admits(k);
  end;
  for v: way_t do
    victims[v] := v = 0;
  end;
  if d1_valid then
    data := d1_view(true);
    if needs_victim(data, d1) then
      for v: way_t do
        victims[v] := legal_victim(data, v);
      end;
    end;
  end;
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

-- one clock cycle

procedure cycle(has_op: boolean; op: op_t; acks: ack_set_t; r: 0..TRACKER_DEPTH; v: way_t; u: way_or_none_t);
var
  before: macro_data_t;
  word: word_data_t;
  view: macro_data_t;
  next_lookup: lookup_t;
  next_word: word_data_t;
  next_match: array[entry_t] of boolean;
  inval: boolean;
  inval_line: line_t;
  inval_mask: mask_t;
  expect_inval: boolean;
  expect_line: line_t;
  expect_mask: mask_t;
  match: array[entry_t] of boolean;
  freed: array[entry_t] of boolean;
  allocated: boolean;
  new_entry: entry_t;
  h: half_t;
begin
  before := macro;
  allocated := false;

  -- entries that leave at the end of this cycle: a settled victim, and the one released
  for e: entry_t do
    freed[e] := (settled(e) & tracker[e].victim) | e = r;
  end;
  undefine new_entry;
  undefine word;

  -- D2: decide against the registered word and tracker
  if d2_valid then
    inval := false;
    undefine inval_line;
    undefine inval_mask;
    if d2_lookup.write then
      word := written_word();
    end;
    switch d2.kind
    case WNOTIFY:
      inval := d2_lookup.hit | d2_lookup.parity;
      inval_line := d2.line;
      inval_mask := d2.mask;
    case PRESENCE_SET:
      if d2_lookup.victim then
        h := d2_lookup.way % 2;
        inval := true;
        inval_line := d2_word[h].tag;
        inval_mask := d2_word[h].present;
      end;
    case PRESENCE_CLEAR:
    end;
    if !inval then
      undefine inval_line;
      undefine inval_mask;
    end;

    apply_reference(d2, d2_lookup.way, expect_inval, expect_line, expect_mask);
    assert inval = expect_inval "invalidation differs from the sequential reference";
    if inval then
      assert inval_line = expect_line & inval_mask = expect_mask "invalidation differs from the sequential reference";
    end;

    if d2_lookup.write then
      h := d2_lookup.way % 2;
      assert word[1 - h] = before[d2_lookup.way / 2][1 - h] "write-back changed the other way of its word";
    end;

    -- wait mask: older valid entries of the line, less those freed in this cycle
    for e: entry_t do
      if FAULT = 5 then
        match[e] := d2_match[e];
      else
        match[e] := tracker[e].valid & tracker[e].line = d2.line;
      end;
      if FAULT != 6 & freed[e] then
        match[e] := false;
      end;
    end;

    if d2.kind = WNOTIFY | inval then
      assert exists e: entry_t do !tracker[e].valid end "no tracker entry for D2";
      allocated := true;
      for e: entry_t do
        if isundefined(new_entry) & !tracker[e].valid then
          new_entry := e;
        end;
      end;
    end;
  end;

  -- D1: compare every way and register the chosen word
  if d1_valid then
    view := d1_view(true);
    next_lookup := look_up(view, d1, v);
    if next_lookup.selected then
      view := d1_view(false);
      next_word := view[next_lookup.way / 2];
    else
      undefine next_word;
    end;
    for e: entry_t do
      next_match[e] := tracker[e].valid & tracker[e].line = d1.line;
    end;
  end;

  -- acknowledgments of this cycle
  for e: entry_t do
    if in_set(acks, e) then
      if !(tracker[e].valid & tracker[e].outstanding) then
        error "acknowledgment for an entry with no invalidation outstanding";
      end;
      tracker[e].outstanding := false;
      undefine outstanding[e];
      outstanding[e].valid := false;
      for w: write_t do
        writes[w].needs[e] := false;
      end;
    end;
  end;

  -- release and free
  for e: entry_t do
    if freed[e] then
      if e = r then
        release(tracker[e].write);
      end;
      clear_entry(e);
      for x: entry_t do
        tracker[x].waits[e] := false;
      end;
    end;
  end;

  -- D2 allocation and invalidation
  if allocated then
    tracker[new_entry].valid := true;
    tracker[new_entry].outstanding := inval;
    tracker[new_entry].victim := d2.kind = PRESENCE_SET;
    if d2.kind = WNOTIFY then
      tracker[new_entry].line := d2.line;
      tracker[new_entry].write := d2.write;
    else
      tracker[new_entry].line := inval_line;
    end;
    for e: entry_t do
      tracker[new_entry].waits[e] := match[e];
    end;
    if inval then
      outstanding[new_entry].valid := true;
      outstanding[new_entry].line := inval_line;
    end;
  end;
  if d2_valid then
    if d2.kind = WNOTIFY then
      for e: entry_t do
        writes[d2.write].needs[e] := outstanding[e].valid & outstanding[e].line = d2.line;
      end;
    end;
  end;

  -- single port: a write-back at the end of D2, a read registered at the end of D0
  if d2_writes() then
    macro[d2_lookup.way / 2] := word;
  end;

  if u != WAYS then
    macro[u / 2][u % 2] := free_way_entry();
    macro[u / 2][u % 2].parity := true;
    reference[u / 2][u % 2] := macro[u / 2][u % 2];
    upset_done := true;
  end;

  -- advance the stages
  d2_valid := d1_valid;
  if d1_valid then
    d2 := d1;
    d2_lookup := next_lookup;
    d2_word := next_word;
    d2_match := next_match;
  else
    undefine d2;
    undefine d2_lookup;
    undefine d2_word;
    undefine d2_match;
  end;
  if FAULT != 5 then
    undefine d2_match;
  end;

  d1_valid := has_op;
  if has_op then
    d1 := op;
    d1_read := before;
    if op.kind = WNOTIFY then
      writes[op.write].busy := true;
      writes[op.write].line := op.line;
    end;
  else
    undefine d1;
    undefine d1_read;
  end;
  plan();
end;

startstate
begin
  for word: word_t do
    for h: half_t do
      macro[word][h] := free_way_entry();
    end;
  end;
  reference := macro;

  d1_valid := false;
  undefine d1;
  undefine d1_read;
  d2_valid := false;
  undefine d2;
  undefine d2_lookup;
  undefine d2_word;
  undefine d2_match;

  for e: entry_t do
    clear_entry(e);
    undefine outstanding[e];
    outstanding[e].valid := false;
  end;
  for w: write_t do
    undefine writes[w];
    writes[w].busy := false;
    for e: entry_t do
      writes[w].needs[e] := false;
    end;
  end;
  upset_done := false;
  quiet := false;
  plan();
end;

ruleset a: ack_set_t; r: 0..TRACKER_DEPTH; v: way_t; u: way_or_none_t do
  rule "cycle without an operation"
    victims[v] & release_open[r] & acks_open[a] & upset_allowed(u, false)
  ==>
  var op: op_t;
  begin
    undefine op;
    cycle(false, op, a, r, v, u);
  end;
end;

ruleset l: line_t; s: sector_t; w: write_t; a: ack_set_t; r: 0..TRACKER_DEPTH; v: way_t do
  rule "cycle with a write-notify"
    victims[v] & release_open[r] & acks_open[a] & admit_open[WNOTIFY] & !writes[w].busy
  ==>
  var op: op_t;
  begin
    op.kind := WNOTIFY;
    op.line := l;
    op.mask := bit(s);
    op.write := w;
    cycle(true, op, a, r, v, WAYS);
  end;
end;

ruleset l: line_t; m: 1..FULL_MASK; a: ack_set_t; r: 0..TRACKER_DEPTH; v: way_t do
  rule "cycle with a presence-set"
    victims[v] & release_open[r] & acks_open[a] & admit_open[PRESENCE_SET] & line_unwritten(l)
  ==>
  var op: op_t;
  begin
    undefine op;
    op.kind := PRESENCE_SET;
    op.line := l;
    op.mask := m;
    cycle(true, op, a, r, v, WAYS);
  end;

  rule "cycle with a presence-clear"
    victims[v] & release_open[r] & acks_open[a] & admit_open[PRESENCE_CLEAR]
  ==>
  var op: op_t;
  begin
    undefine op;
    op.kind := PRESENCE_CLEAR;
    op.line := l;
    op.mask := m;
    cycle(true, op, a, r, v, WAYS);
  end;
end;

rule "operations and upsets stop"
  !quiet
==>
begin
  quiet := true;
  plan();
end;

invariant "directory equals the sequential reference"
  macro = reference;

invariant "every invalidating entry is on the link"
  forall e: entry_t do
    tracker[e].valid & tracker[e].outstanding -> outstanding[e].valid
  end;

-- once operations stop, every write is released and every entry freed
liveness "no write or entry is stuck"
  quiet & !d1_valid & !d2_valid
  & (forall w: write_t do !writes[w].busy end)
  & (forall e: entry_t do !tracker[e].valid end);
