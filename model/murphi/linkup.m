-- link start-up between two bridges, one credit class each way

const
  BUFFER: 2;
  LINK_DEPTH: 3;

  -- a nonzero value breaks one rule, to show that the checks fail
  FAULT: 0;

type
  bridge_t: 0..1;
  count_t: 0..BUFFER;

  item_kind_t: enum {MESSAGE, HEADER};
  item_t: record
    kind: item_kind_t;
    init: boolean;
    seen: boolean;
    credits: count_t;
    stale: boolean;
  end;

var
  in_reset: array[bridge_t] of boolean;
  sending_init: array[bridge_t] of boolean;
  loaded: array[bridge_t] of boolean;
  seen_received: array[bridge_t] of boolean;
  sent_seen: array[bridge_t] of boolean;
  credits: array[bridge_t] of count_t;
  buffer: array[bridge_t] of count_t;
  returns: array[bridge_t] of count_t;

  -- link[b] carries flits from bridge b to the other one
  link: array[bridge_t] of array[0..LINK_DEPTH-1] of item_t;
  link_count: array[bridge_t] of 0..LINK_DEPTH;

  -- set once, after which no traffic is offered and no reset is asserted
  quiet: boolean;

function other(b: bridge_t): bridge_t;
begin
  return 1 - b;
end;

procedure send(b: bridge_t; item: item_t);
begin
  link[b][link_count[b]] := item;
  link_count[b] := link_count[b] + 1;
end;

procedure pop(b: bridge_t);
begin
  for i := 0 to LINK_DEPTH - 1 do
    if i + 1 < link_count[b] then
      link[b][i] := link[b][i + 1];
    end;
  end;
  link_count[b] := link_count[b] - 1;
  undefine link[b][link_count[b]];
end;

-- init stops once seen has come in and a header flagged seen has gone out,
-- so that the far bridge is sure to stop its own init too
procedure end_init(b: bridge_t);
begin
  if seen_received[b] & (sent_seen[b] | FAULT = 2) then
    sending_init[b] := false;
  end;
end;

procedure hold_in_reset(b: bridge_t);
begin
  in_reset[b] := true;
  sending_init[b] := false;
  loaded[b] := false;
  seen_received[b] := false;
  sent_seen[b] := false;
  credits[b] := 0;
  buffer[b] := 0;
  returns[b] := 0;
end;

startstate
begin
  for b: bridge_t do
    hold_in_reset(b);
    undefine link[b];
    link_count[b] := 0;
  end;
  quiet := false;
end;

-- both link resets are asserted together, with the L2s; flits already on the
-- link stay there and reach the far bridge while it is still in reset
rule "link resets asserted"
  !quiet & (!in_reset[0] | !in_reset[1])
==>
begin
  for b: bridge_t do
    hold_in_reset(b);
    for i := 0 to LINK_DEPTH - 1 do
      if i < link_count[b] then
        link[b][i].stale := true;
      end;
    end;
  end;
end;

-- a reset ends only after the flits sent before it have drained from the
-- link, because a stale seen flag would end the far start-up early
ruleset b: bridge_t do
  rule "link reset ends"
    in_reset[b] & (link_count[other(b)] = 0 | FAULT = 3)
  ==>
  begin
    in_reset[b] := false;
    sending_init[b] := true;
    if FAULT = 1 then
      loaded[b] := true;
      credits[b] := BUFFER;
    end;
  end;

  rule "send message"
    !in_reset[b] & !quiet & loaded[b] & credits[b] > 0 & link_count[b] < LINK_DEPTH
  ==>
  var item: item_t;
  begin
    undefine item;
    item.kind := MESSAGE;
    item.stale := false;
    credits[b] := credits[b] - 1;
    send(b, item);
  end;

  -- an init header carries the buffer size, so returned credits wait until init stops
  rule "send acknowledgment header"
    !in_reset[b] & link_count[b] < LINK_DEPTH & (sending_init[b] | returns[b] > 0)
  ==>
  var item: item_t;
  begin
    item.kind := HEADER;
    item.stale := false;
    item.init := sending_init[b];
    item.seen := loaded[b];
    if sending_init[b] then
      item.credits := BUFFER;
      if loaded[b] then
        sent_seen[b] := true;
      end;
    else
      item.credits := returns[b];
      returns[b] := 0;
    end;
    send(b, item);
    end_init(b);
  end;

  rule "L2 takes message"
    !in_reset[b] & buffer[b] > 0
  ==>
  begin
    buffer[b] := buffer[b] - 1;
    returns[b] := returns[b] + 1;
  end;

  rule "receive flit"
    link_count[other(b)] > 0
  ==>
  var item: item_t;
  begin
    item := link[other(b)][0];
    pop(other(b));
    if in_reset[b] then
      if item.kind = MESSAGE & !item.stale then
        error "message sent into a bridge in reset";
      end;
    elsif item.kind = MESSAGE then
      if buffer[b] = BUFFER then
        error "receive buffer overflow";
      end;
      buffer[b] := buffer[b] + 1;
    else
      if item.init then
        if !loaded[b] | FAULT = 4 then
          credits[b] := item.credits;
          loaded[b] := true;
        end;
      else
        if !loaded[b] then
          error "credit return before the initial credits";
        end;
        if credits[b] + item.credits > BUFFER then
          error "credits above the far buffer size";
        end;
        credits[b] := credits[b] + item.credits;
      end;
      if item.seen & loaded[b] then
        seen_received[b] := true;
        end_init(b);
      end;
    end;
  end;
end;

rule "traffic and resets stop"
  !quiet
==>
begin
  quiet := true;
end;

-- credits held, messages on the link, buffered or freed entries and returns on the link
function credit_total(b: bridge_t): 0..4 * BUFFER + LINK_DEPTH;
var total: 0..4 * BUFFER + LINK_DEPTH;
begin
  total := credits[b] + buffer[other(b)] + returns[other(b)];
  for i := 0 to LINK_DEPTH - 1 do
    if i < link_count[b] then
      if link[b][i].kind = MESSAGE then
        total := total + 1;
      end;
    end;
    if i < link_count[other(b)] then
      if link[other(b)][i].kind = HEADER & !link[other(b)][i].init then
        total := total + link[other(b)][i].credits;
      end;
    end;
  end;
  return total;
end;

invariant "credits are conserved"
  forall b: bridge_t do
    !in_reset[b] & !in_reset[other(b)] & loaded[b] -> credit_total(b) = BUFFER
  end;

-- once traffic stops, both bridges finish start-up and get every credit back,
-- whatever the order in which their resets ended
liveness "start-up completes"
  quiet
  & forall b: bridge_t do
      !in_reset[b] & loaded[b] & !sending_init[b] & credits[b] = BUFFER
    end;
