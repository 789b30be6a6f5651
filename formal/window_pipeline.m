-- sizes
const
  SUB_COUNT: 2;
  WINDOW_N: 2;
  COUNT_LIMIT: 3;

type
  sub_t: 0..SUB_COUNT - 1;
  set_t: 0..1;
  count_t: 0..COUNT_LIMIT;
  length_t: 1..WINDOW_N;
  kind_t: enum { short_tlp, long_tlp };
  power_t: enum { power_on, power_isolating, power_off };

  -- tl_ beat held by the source until taken
  port_t: record
    valid: boolean;
    first: boolean;
    kind: kind_t;
    sub: sub_t;
  end;

  -- a TLP in the framer register or the egress register
  stage_t: record
    valid: boolean;
    kind: kind_t;
    sub: sub_t;
    set: set_t;
    count: count_t;
    complete: boolean;
    decided: boolean;
    mac: boolean;
    drop: boolean;
  end;

  window_t: record
    open: boolean;
    set: set_t;
    length: length_t;
    count: count_t;
  end;

  slot_t: record
    counter: count_t;
    count_valid: boolean;
    key_valid: boolean;
    last_used: count_t;
    programmed: boolean;
  end;

  prep_t: record
    valid: boolean;
    set: set_t;
    count: count_t;
    ready: boolean;
  end;

  receiver_slot_t: record
    has_key: boolean;
    count: count_t;
  end;

var
  port: port_t;
  framer: stage_t;
  egress: stage_t;
  window: array [sub_t] of window_t;
  slot: array [sub_t] of array [set_t] of slot_t;
  prep: array [sub_t] of prep_t;
  expanding: boolean;
  expand_sub: sub_t;
  expand_set: set_t;

  stream_enable: boolean;
  active_set: array [sub_t] of set_t;
  power: power_t;
  iso_ack: boolean;


  receiver: array [sub_t] of array [set_t] of receiver_slot_t;
  receiver_window: array [sub_t] of window_t;

procedure close_window(var w: window_t);
begin
  w.open := false;
  undefine w.set;
  undefine w.length;
  undefine w.count;
end;

procedure clear_stage(var t: stage_t);
begin
  undefine t;
  t.valid := false;
end;

procedure clear_prep(var p: prep_t);
begin
  undefine p;
  p.valid := false;
end;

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

function holds_ide(t: stage_t; s: sub_t): boolean;
begin
  return t.valid & !t.drop & t.sub = s;
end;

-- firmware reads COUNT_VALID: a slot whose receiver holds a key has lost its count
function lost_count(s: sub_t): boolean;
begin
  return exists k: set_t do slot[s][k].programmed & !slot[s][k].count_valid end;
end;

-- key commands 1 to 5: new keys into slots (0, 0), (0, 1) and (1, 0), then
-- continuing loads into (0, 0) and (0, 1)
function command_sub(c: 0..5): sub_t;
begin
  return c = 3 ? 1 : 0;
end;

function command_set(c: 0..5): set_t;
begin
  return c = 2 | c = 5 ? 1 : 0;
end;

function command_continuing(c: 0..5): boolean;
begin
  return c > 3;
end;

function may_open(s: sub_t): boolean;
begin
  return stream_enable
       & power = power_on
       & slot[s][active_set[s]].key_valid
       & slot[s][active_set[s]].count_valid
       & slot[s][active_set[s]].counter != COUNT_LIMIT;
end;

function prep_matches(s: sub_t): boolean;
var k: set_t;
begin
  k := active_set[s];
  return prep[s].valid
       & prep[s].set = k
       & prep[s].count = slot[s][k].counter;
end;

-- link partner
procedure receive(t: stage_t);
var s: sub_t;
begin
  s := t.sub;
  assert receiver[s][t.set].has_key "tlp without a key at the receiver";
  if receiver_window[s].open then
    assert receiver_window[s].set = t.set "key set changed inside a window";
    assert receiver_window[s].length < WINDOW_N "window longer than N";
    receiver_window[s].length := receiver_window[s].length + 1;
  else
    receiver_window[s].open := true;
    receiver_window[s].set := t.set;
    receiver_window[s].length := 1;
    receiver_window[s].count := receiver[s][t.set].count;
  end;
  assert t.count = receiver_window[s].count "receiver counter out of step";
  if t.mac then
    receiver[s][t.set].count := receiver[s][t.set].count + 1;
    close_window(receiver_window[s]);
  end;
end;

startstate
begin
  undefine port;
  port.valid := false;
  clear_stage(framer);
  clear_stage(egress);
  expanding := false;
  undefine expand_sub;
  undefine expand_set;
  stream_enable := false;
  power := power_on;
  iso_ack := false;
  for s: sub_t do
    close_window(window[s]);
    close_window(receiver_window[s]);
    clear_prep(prep[s]);
    active_set[s] := 0;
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
end;

-- one tx_clk cycle, in which the egress backlog may be above its band
-- (throttle) and a key command may arrive
ruleset throttle: boolean; command: 0..5 do
  rule "cycle"
    command = 0 | !stream_enable | !lost_count(command_sub(command))
  ==>
  var
    s: sub_t;
    k: set_t;
  begin

    -- egress register: last beat leaves
    if egress.valid then
      s := egress.sub;
      if power != power_on then
        slot[s][egress.set].count_valid := false;
        if !holds_ide(framer, s) then
          close_window(window[s]);
        end;
      else
        receive(egress);
      end;
      clear_stage(egress);
    end;

    -- framer register: decide the prefix, hand over to egress
    if framer.valid & framer.complete then
      if framer.drop then
        clear_stage(framer);
      else
        if framer.kind = short_tlp & !framer.decided then
          s := framer.sub;
          framer.mac := window[s].length = WINDOW_N
                      | !(port.valid
                          & port.first
                          & port.sub = s
                          & active_set[s] = window[s].set);
          framer.decided := true;
        end;

        -- the next TLP of this sub-stream opens a new window
        if framer.mac then
          close_window(window[framer.sub]);
        end;
        egress := framer;
        clear_stage(framer);
      end;
    end;

    -- ingress: take a beat
    if port.valid then
      if !port.first then
        framer.complete := true;
        undefine port;
        port.valid := false;
      elsif !framer.valid & !throttle then
        s := port.sub;
        if window[s].open then
          framer.valid := true;
          framer.kind := port.kind;
          framer.sub := s;
          framer.drop := power != power_on;
          if !framer.drop then
            framer.set := window[s].set;
            framer.count := window[s].count;
            window[s].length := window[s].length + 1;
          end;
          framer.complete := false;
          framer.decided := false;
          port.first := false;
        elsif !may_open(s) then
          framer.valid := true;
          framer.kind := port.kind;
          framer.sub := s;
          framer.drop := true;
          framer.complete := false;
          framer.decided := false;
          port.first := false;
        elsif prep_matches(s) & prep[s].ready then
          k := active_set[s];
          assert isundefined(slot[s][k].last_used)
                 | slot[s][k].counter > slot[s][k].last_used "iv reused under one key";
          slot[s][k].last_used := slot[s][k].counter;
          window[s].open := true;
          window[s].set := k;
          window[s].length := 1;
          window[s].count := slot[s][k].counter;
          slot[s][k].counter := slot[s][k].counter + 1;
          clear_prep(prep[s]);
          framer.valid := true;
          framer.kind := port.kind;
          framer.sub := s;
          framer.set := k;
          framer.count := window[s].count;
          framer.drop := false;
          framer.complete := false;
          framer.decided := false;
          port.first := false;
        end;

        -- a long TLP closes its window, decided at its first beat
        if framer.valid & framer.kind = long_tlp & !framer.drop then
          framer.decided := true;
          framer.mac := true;
        end;
      end;
    end;

    -- key command, refused for a window that opened in this cycle too
    if command != 0 then
      s := command_sub(command);
      k := command_set(command);
      if !(power != power_on
           | expanding
           | window[s].open & window[s].set = k
           | holds_ide(egress, s) & egress.set = k
           | command_continuing(command) & !slot[s][k].count_valid) then
        if !command_continuing(command) then
          slot[s][k].counter := 1;
          slot[s][k].count_valid := true;
          undefine slot[s][k].last_used;
          slot[s][k].programmed := true;
          receiver[s][k].has_key := true;
          receiver[s][k].count := 1;
          if receiver_window[s].open & receiver_window[s].set = k then
            close_window(receiver_window[s]);
          end;
        end;
        slot[s][k].key_valid := false;
        expanding := true;
        expand_sub := s;
        expand_set := k;
        if prep[s].valid & prep[s].set = k then
          clear_prep(prep[s]);
        end;
      end;
    end;

    -- ks_prep for the next window of each sub-stream
    for p: sub_t do
      k := active_set[p];
      if power = power_on & slot[p][k].key_valid & !window[p].open & !prep_matches(p) then
        prep[p].valid := true;
        prep[p].set := k;
        prep[p].count := slot[p][k].counter;
        prep[p].ready := false;
      end;
    end;

    -- isolation: cut a window that no TLP in the framer will close
    if power != power_on then
      for p: sub_t do
        if window[p].open & !holds_ide(framer, p) then
          slot[p][window[p].set].count_valid := false;
          close_window(window[p]);
        end;
      end;
    end;
    iso_ack := power = power_isolating
             & open_windows() = 0
             & !(framer.valid & !framer.drop)
             & !egress.valid;
  endrule;
endruleset;

-- transaction layer presents a first beat
ruleset kind: kind_t; s: sub_t do
  rule "present tlp"
    !port.valid & (kind = short_tlp | s = 0)
  ==>
  begin
    port.valid := true;
    port.first := true;
    port.kind := kind;
    port.sub := s;
  endrule;
endruleset;

-- engine
ruleset s: sub_t do
  rule "prep done"
    prep[s].valid & !prep[s].ready & power = power_on
  ==>
    prep[s].ready := true;
  endrule;
endruleset;

rule "key expanded"
  expanding & power = power_on
==>
begin
  slot[expand_sub][expand_set].key_valid := true;
  expanding := false;
  undefine expand_sub;
  undefine expand_set;
endrule;

-- firmware
rule "switch key set"
  true
==>
  active_set[0] := 1 - active_set[0];
endrule;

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

-- tx reset: the source keeps its beat, the register file clears
rule "tx reset"
  true
==>
begin
  if port.valid & !port.first then
    undefine port;
    port.valid := false;
  end;
  clear_stage(framer);
  clear_stage(egress);
  expanding := false;
  undefine expand_sub;
  undefine expand_set;
  stream_enable := false;
  iso_ack := false;
  for s: sub_t do
    close_window(window[s]);
    clear_prep(prep[s]);
    active_set[s] := 0;
    for k: set_t do
      slot[s][k].counter := 0;
      slot[s][k].count_valid := false;
      slot[s][k].key_valid := false;
    end;
  end;
endrule;

-- power sequencer
rule "isolation request"
  power = power_on
==>
  power := power_isolating;
endrule;

rule "isolation acknowledge"
  power = power_isolating & iso_ack
==>
begin
  power := power_off;
  iso_ack := false;
  expanding := false;
  undefine expand_sub;
  undefine expand_set;
  for s: sub_t do
    clear_prep(prep[s]);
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

invariant "an open window has its next tlp coming"
  forall s: sub_t do
    window[s].open
    ->
    (holds_ide(framer, s)
     | port.valid & port.first & port.sub = s)
  end;

invariant "key unchanged under an open window"
  forall s: sub_t do
    window[s].open -> !(expanding & expand_sub = s & expand_set = window[s].set)
  end;

liveness "traffic drains"
  !port.valid
  & !framer.valid
  & !egress.valid
  & open_windows() = 0
  & forall s: sub_t do !receiver_window[s].open end;
