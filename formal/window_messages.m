-- sizes
const
  SUB_COUNT: 2;
  WINDOW_N: 2;
  COUNT_LIMIT: 3;
  INGRESS_DEPTH: 2;
  LINK_DEPTH: 1;

type
  sub_t: 0..SUB_COUNT - 1;
  set_t: 0..1;
  count_t: 0..COUNT_LIMIT;
  length_t: 1..WINDOW_N;
  ahead_t: 0..INGRESS_DEPTH;
  kind_t: enum { short_tlp, long_tlp, bypass_tlp };
  power_t: enum { power_on, power_isolating, power_off };
  frame_kind_t: enum { frame_bypass, frame_ide, frame_new_key };

  tlp_t: record
    kind: kind_t;
    sub: sub_t;
    ahead: ahead_t;
  end;

  frame_t: record
    kind: frame_kind_t;
    sub: sub_t;
    set: set_t;
    mac: boolean;
    count: count_t;
  end;

  slot_t: record
    counter: count_t;
    count_valid: boolean;
    key_valid: boolean;
    last_used: count_t;
    programmed: boolean;
  end;

  window_t: record
    open: boolean;
    set: set_t;
    length: length_t;
    count: count_t;
  end;

  receiver_slot_t: record
    has_key: boolean;
    count: count_t;
  end;

var
  -- transaction layer
  ingress: array [0..INGRESS_DEPTH - 1] of tlp_t;
  ingress_count: 0..INGRESS_DEPTH;

  -- registers
  stream_enable: boolean;
  active_set: array [sub_t] of set_t;
  power: power_t;

  -- framer
  slot: array [sub_t] of array [set_t] of slot_t;
  window: array [sub_t] of window_t;
  busy: boolean;
  current: frame_t;

  -- link, in order
  link: array [0..LINK_DEPTH - 1] of frame_t;
  link_count: 0..LINK_DEPTH;

  -- receiver
  receiver: array [sub_t] of array [set_t] of receiver_slot_t;
  receiver_window: array [sub_t] of window_t;

function open_windows(): 0..SUB_COUNT;
var total: 0..SUB_COUNT;
begin
  total := 0;
  for s: sub_t do
    if window[s].open then
      total := total + 1;
    end;
  end;
  return total;
end;

procedure close_window(var w: window_t);
begin
  w.open := false;
  undefine w.set;
  undefine w.length;
  undefine w.count;
end;

procedure push_link(f: frame_t);
begin
  assert link_count < LINK_DEPTH "link overflow";
  link[link_count] := f;
  link_count := link_count + 1;
end;

-- one TLP ahead of every waiting TLP is done
procedure finish();
begin
  for i: 0..INGRESS_DEPTH - 1 do
    if i < ingress_count then
      if ingress[i].ahead > 0 then
        ingress[i].ahead := ingress[i].ahead - 1;
      end;
    end;
  end;
end;

procedure pop_ingress();
begin
  for i := 0 to INGRESS_DEPTH - 2 do
    ingress[i] := ingress[i + 1];
  end;
  undefine ingress[INGRESS_DEPTH - 1];
  ingress_count := ingress_count - 1;
end;

-- firmware reads COUNT_VALID: a slot whose receiver holds a key has lost its count
function lost_count(s: sub_t): boolean;
begin
  return exists k: set_t do slot[s][k].programmed & !slot[s][k].count_valid end;
end;

-- a window opens only on an enabled stream with a usable slot
function may_open(s: sub_t): boolean;
begin
  return stream_enable
       & power = power_on
       & slot[s][active_set[s]].key_valid
       & slot[s][active_set[s]].count_valid
       & slot[s][active_set[s]].counter != COUNT_LIMIT;
end;

-- the look-ahead: the next TLP is an IDE TLP that can join the window
function joins(s: sub_t; set: set_t): boolean;
begin
  return ingress_count > 1
       & ingress[1].kind != bypass_tlp
       & ingress[1].sub = s
       & active_set[s] = set;
end;

startstate
begin
  for i: 0..INGRESS_DEPTH - 1 do
    undefine ingress[i];
  end;
  ingress_count := 0;
  stream_enable := false;
  for s: sub_t do
    active_set[s] := 0;
    close_window(window[s]);
    close_window(receiver_window[s]);
    for k: set_t do
      slot[s][k].counter := 0;
      slot[s][k].count_valid := false;
      slot[s][k].key_valid := false;
      undefine slot[s][k].last_used;
      slot[s][k].programmed := false;
      receiver[s][k].has_key := false;
      undefine receiver[s][k].count;
    end;
  end;
  power := power_on;
  busy := false;
  undefine current;
  for i: 0..LINK_DEPTH - 1 do
    undefine link[i];
  end;
  link_count := 0;
end;

-- traffic
ruleset kind: kind_t; s: sub_t do
  rule "offer tlp"
    ingress_count < INGRESS_DEPTH
    & (kind = short_tlp | s = 0)
  ==>
  begin
    ingress[ingress_count].kind := kind;
    if kind = bypass_tlp then
      undefine ingress[ingress_count].sub;
    else
      ingress[ingress_count].sub := s;
    end;
    ingress[ingress_count].ahead := ingress_count + (busy ? 1 : 0);
    ingress_count := ingress_count + 1;
  endrule;
endruleset;

-- framer: decide and stamp the prefix
rule "frame start"
  !busy & ingress_count > 0
==>
var
  head: tlp_t;
  s: sub_t;
  k: set_t;
begin
  head := ingress[0];
  assert head.ahead = 0 "tlp order";

  if head.kind = bypass_tlp then
    undefine current;
    current.kind := frame_bypass;
    pop_ingress();
    busy := true;
    return;
  end;

  s := head.sub;

  -- join the open window, else open one or drop
  if window[s].open then
    window[s].length := window[s].length + 1;
  else
    if !may_open(s) then
      pop_ingress();
      finish();
      return;
    end;
    k := active_set[s];
    assert isundefined(slot[s][k].last_used)
           | slot[s][k].counter > slot[s][k].last_used "iv reused under one key";
    slot[s][k].last_used := slot[s][k].counter;
    window[s].open := true;
    window[s].set := k;
    window[s].length := 1;
    window[s].count := slot[s][k].counter;
    slot[s][k].counter := slot[s][k].counter + 1;
  end;

  current.kind := frame_ide;
  current.sub := s;
  current.set := window[s].set;
  current.count := window[s].count;
  current.mac := window[s].length = WINDOW_N
               | head.kind = long_tlp
               | !joins(s, window[s].set);
  pop_ingress();
  busy := true;
endrule;

-- framer: rest of the TLP, cut by isolation
rule "frame end"
  busy & link_count < LINK_DEPTH
==>
var
  s: sub_t;
begin
  finish();

  if current.kind = frame_bypass then
    push_link(current);
  else
    s := current.sub;
    if power != power_on then
      slot[s][current.set].count_valid := false;
      close_window(window[s]);
    else
      push_link(current);
      if current.mac then
        close_window(window[s]);
      end;
    end;
  end;

  busy := false;
  undefine current;
endrule;

-- link partner
rule "receive"
  link_count > 0
==>
var
  f: frame_t;
begin
  f := link[0];
  for i: 0..LINK_DEPTH - 1 do
    if i < LINK_DEPTH - 1 then
      link[i] := link[i + 1];
    end;
  end;
  undefine link[LINK_DEPTH - 1];
  link_count := link_count - 1;

  switch f.kind
  case frame_new_key:
    receiver[f.sub][f.set].has_key := true;
    receiver[f.sub][f.set].count := 1;
    if receiver_window[f.sub].open & receiver_window[f.sub].set = f.set then
      close_window(receiver_window[f.sub]);
    end;

  case frame_ide:
    assert receiver[f.sub][f.set].has_key "tlp without a key at the receiver";
    if receiver_window[f.sub].open then
      assert receiver_window[f.sub].set = f.set "key set changed inside a window";
      assert receiver_window[f.sub].length < WINDOW_N "window longer than N";
      receiver_window[f.sub].length := receiver_window[f.sub].length + 1;
    else
      receiver_window[f.sub].open := true;
      receiver_window[f.sub].set := f.set;
      receiver_window[f.sub].length := 1;
      receiver_window[f.sub].count := receiver[f.sub][f.set].count;
    end;
    assert f.count = receiver_window[f.sub].count "receiver counter out of step";
    if f.mac then
      assert receiver[f.sub][f.set].count < COUNT_LIMIT "receiver counter past its limit";
      receiver[f.sub][f.set].count := receiver[f.sub][f.set].count + 1;
      close_window(receiver_window[f.sub]);
    end;

  else
  end;
endrule;

-- key loads
ruleset s: sub_t; k: set_t; continuing: boolean do
  rule "key load"
    power = power_on
    & (s = 0 | k = 0)
    & !(window[s].open & window[s].set = k)
    & !(continuing & !slot[s][k].count_valid)
    & (continuing | link_count < LINK_DEPTH)
    & (!stream_enable | !lost_count(s))
  ==>
  var
    marker: frame_t;
  begin
    if !continuing then
      slot[s][k].counter := 1;
      slot[s][k].count_valid := true;
      undefine slot[s][k].last_used;
      slot[s][k].programmed := true;

      -- the receiver gets the same key in order with the traffic
      undefine marker;
      marker.kind := frame_new_key;
      marker.sub := s;
      marker.set := k;
      push_link(marker);
    end;
    slot[s][k].key_valid := true;
  endrule;
endruleset;

ruleset s: sub_t do
  rule "switch key set"
    s = 0
  ==>
  begin
    active_set[s] := 1 - active_set[s];
  endrule;
endruleset;

rule "enable stream"
  !stream_enable
  & !exists s: sub_t do lost_count(s) end
==>
  stream_enable := true;
endrule;

rule "disable stream"
  stream_enable
==>
  stream_enable := false;
endrule;

-- tx reset cuts the TLP in flight and clears every flag
rule "tx reset"
  true
==>
begin
  if busy then
    finish();
  end;
  busy := false;
  undefine current;
  stream_enable := false;
  for s: sub_t do
    active_set[s] := 0;
    close_window(window[s]);
    for k: set_t do
      slot[s][k].counter := 0;
      slot[s][k].count_valid := false;
      slot[s][k].key_valid := false;
    end;
  end;
endrule;

-- power sequence
rule "isolation request"
  power = power_on
==>
begin
  power := power_isolating;

  -- a window left open with no TLP in the framer is cut here
  for s: sub_t do
    if window[s].open & !(busy & current.kind = frame_ide & current.sub = s) then
      slot[s][window[s].set].count_valid := false;
      close_window(window[s]);
    end;
  end;
endrule;

rule "isolation acknowledge"
  power = power_isolating
  & open_windows() = 0
  & !(busy & current.kind = frame_ide)
==>
begin
  power := power_off;
  for s: sub_t do
    for k: set_t do
      slot[s][k].key_valid := false;
    end;
  end;
endrule;

rule "power up"
  power = power_off
==>
  power := power_on;
endrule;

-- properties
invariant "one window open at a time"
  open_windows() <= 1;

invariant "an open window has its next tlp at ingress"
  forall s: sub_t do
    (window[s].open & !(busy & current.kind = frame_ide & current.sub = s))
    ->
    (ingress_count > 0 & ingress[0].kind != bypass_tlp & ingress[0].sub = s)
  end;

liveness "traffic drains"
  ingress_count = 0
  & !busy
  & link_count = 0
  & open_windows() = 0
  & forall s: sub_t do !receiver_window[s].open end;
