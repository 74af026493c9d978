-- delayed-transaction queue cycle by cycle, with the lookup handshake between
-- the pci target (pci_clk) and the queue (pclk), completions, both timers and
-- a core reset at any point

const
  ENTRIES: 2;
  MASTERS: 2;
  TIMEOUT_CLOCK: 6;

type
  entry_index: 0 .. ENTRIES - 1;
  master_index: 0 .. MASTERS - 1;
  entry_state_t: enum { free, waiting, ready, handed_out, failed };
  entry_t: record
    state: entry_state_t;
    master: master_index;
    generation: boolean;
  end;
  kind_t: enum { retry, data, abort, released };
  operation_t: enum { lookup, release };
  target_state_t: enum { bus_idle, address_phase, waiting_result, delivering, releasing };
  pci_clock_t: 0 .. 7;
  tag_t: record
    entry: entry_index;
    generation: boolean;
  end;

var
  -- queue, pclk
  table: array [entry_index] of entry_t;
  core_in_reset: boolean;
  request_seen: boolean;
  request_sync: array [0 .. 1] of boolean;
  response_toggle: boolean;
  response_kind: kind_t;
  response_entry: entry_index;
  -- completions on the link, one per allocation
  link_valid: array [entry_index] of boolean;
  link_tag: array [entry_index] of tag_t;
  -- pci target, pci_clk
  target_state: target_state_t;
  clock: pci_clock_t;
  master: master_index;
  request_toggle: boolean;
  operation: operation_t;
  release_entry: entry_index;
  outstanding: boolean;
  response_seen: boolean;
  response_sync: array [0 .. 1] of boolean;
  core_in_reset_pci: boolean;
  delivered_entry: entry_index;
  late_release: boolean;
  late_entry: entry_index;
  -- what each master holds
  got_data: array [master_index] of boolean;

procedure send_response(kind: kind_t; entry: entry_index);
begin
  response_toggle := !response_toggle;
  response_kind := kind;
  response_entry := entry;
end;

startstate
begin
  for e: entry_index do
    table[e].state := free;
    undefine table[e].master;
    table[e].generation := false;
    link_valid[e] := false;
    undefine link_tag[e];
  end;
  core_in_reset := false;
  request_seen := false;
  request_sync[0] := false;
  request_sync[1] := false;
  response_toggle := false;
  undefine response_kind;
  undefine response_entry;
  target_state := bus_idle;
  clock := 0;
  undefine master;
  request_toggle := false;
  undefine operation;
  undefine release_entry;
  outstanding := false;
  response_seen := false;
  response_sync[0] := false;
  response_sync[1] := false;
  core_in_reset_pci := false;
  undefine delivered_entry;
  late_release := false;
  undefine late_entry;
  for m: master_index do
    got_data[m] := false;
  end;
end;

-- one pclk cycle of the queue: a lookup, a completion and a timer can meet on
-- one entry; the lookup is answered from the state at the start of the cycle
ruleset completion_on: boolean; expiry_on: boolean; which: entry_index do
  rule "pclk edge"
    true
  ==>
  var
    old: array [entry_index] of entry_t;
    new_request: boolean;
    hit: boolean;
    hit_entry: entry_index;
    free_found: boolean;
    free_entry: entry_index;
  begin
    old := table;
    new_request := request_sync[1] != request_seen;
    request_seen := request_sync[1];
    request_sync[1] := request_sync[0];
    request_sync[0] := request_toggle;

    -- completion for one entry, dropped when its generation is stale
    if completion_on & link_valid[which] & !core_in_reset then
      if table[which].state = waiting & table[which].generation = link_tag[which].generation then
        table[which].state := ready;
      end;
      link_valid[which] := false;
      undefine link_tag[which];
    end;

    -- completion timeout while waiting, discard timer while ready
    if expiry_on & !core_in_reset & old[which].state = waiting & table[which].state = waiting then
      table[which].state := failed;
    end;
    if expiry_on & !core_in_reset & old[which].state = ready then
      table[which].state := free;
      undefine table[which].master;
    end;

    if new_request & core_in_reset then
      -- the responder is on perst-only flops, so every request gets exactly one
      -- answer and no stale edge can pair with a later request
      send_response(retry, 0);
    elsif new_request then
      if operation = release then
        if old[release_entry].state = handed_out then
          table[release_entry].state := free;
        end;
        undefine table[release_entry].master;
        send_response(released, release_entry);
      else
        hit := false;
        free_found := false;
        for e: entry_index do
          if old[e].state != free & old[e].master = master & !hit then
            hit := true;
            hit_entry := e;
          end;
          if old[e].state = free & !free_found then
            free_found := true;
            free_entry := e;
          end;
        end;
        if hit then
          if old[hit_entry].state = ready then
            -- a retry wins over a discard expiry in the same cycle, and the
            -- entry is held out of the discard timer until it is released
            table[hit_entry].state := handed_out;
            table[hit_entry].master := master;
            send_response(data, hit_entry);
          elsif old[hit_entry].state = handed_out then
            send_response(retry, hit_entry);
          elsif old[hit_entry].state = failed then
            table[hit_entry].state := free;
            undefine table[hit_entry].master;
            send_response(abort, hit_entry);
          else
            send_response(retry, hit_entry);
          end;
        elsif free_found then
          table[free_entry].state := waiting;
          table[free_entry].master := master;
          table[free_entry].generation := !table[free_entry].generation;
          send_response(retry, free_entry);
        else
          send_response(retry, 0);
        end;
      end;
    end;
  end;
end;

-- the link partner answers each request once, at any later time
ruleset e: entry_index do
  rule "completion sent"
    table[e].state = waiting & !link_valid[e] & !core_in_reset
  ==>
  begin
    link_valid[e] := true;
    link_tag[e].entry := e;
    link_tag[e].generation := table[e].generation;
  end;
end;

-- a completion lost beyond the link
ruleset e: entry_index do
  rule "completion lost"
    link_valid[e]
  ==>
  begin
    link_valid[e] := false;
    undefine link_tag[e];
  end;
end;

-- core reset clears the table; the handshake flops are perst-only
rule "core reset asserts"
  !core_in_reset
==>
begin
  core_in_reset := true;
  for e: entry_index do
    table[e].state := free;
    undefine table[e].master;
  end;
end;

rule "core reset releases"
  core_in_reset
==>
begin
  core_in_reset := false;
end;

rule "core reset level reaches pci_clk"
  core_in_reset_pci != core_in_reset
==>
begin
  core_in_reset_pci := core_in_reset;
end;

-- one pci_clk edge of the target; a lookup stays outstanding until its answer
-- arrives, and a data answer that came too late is released unused
ruleset requester: master_index do
  rule "pci_clk edge"
    true
  ==>
  var
    new_response: boolean;
  begin
    new_response := response_sync[1] != response_seen;
    response_seen := response_sync[1];
    response_sync[1] := response_sync[0];
    response_sync[0] := response_toggle;

    if new_response & target_state != waiting_result & target_state != releasing then
      outstanding := false;
      if response_kind = data then
        late_release := true;
        late_entry := response_entry;
      end;
    end;

    switch target_state
    case bus_idle:
      if late_release & !outstanding then
        operation := release;
        release_entry := late_entry;
        request_toggle := !request_toggle;
        outstanding := true;
        late_release := false;
        target_state := releasing;
      elsif !got_data[requester] then
        master := requester;
        target_state := address_phase;
        clock := 1;
      end;
    case address_phase:
      if core_in_reset_pci | outstanding | late_release then
        target_state := bus_idle;
      else
        operation := lookup;
        request_toggle := !request_toggle;
        outstanding := true;
        target_state := waiting_result;
        clock := 2;
      end;
    case waiting_result:
      if new_response then
        outstanding := false;
        if response_kind = data then
          target_state := delivering;
          delivered_entry := response_entry;
        else
          target_state := bus_idle;
        end;
      elsif clock = TIMEOUT_CLOCK then
        target_state := bus_idle;
      else
        clock := clock + 1;
      end;
    case delivering:
      got_data[master] := true;
      operation := release;
      release_entry := delivered_entry;
      request_toggle := !request_toggle;
      outstanding := true;
      target_state := releasing;
    case releasing:
      if new_response then
        outstanding := false;
        target_state := bus_idle;
      end;
    endswitch;
  end;
end;

invariant "one entry per master"
  forall e: entry_index do
    forall f: entry_index do
      (e != f & table[e].state != free & table[f].state != free) -> table[e].master != table[f].master
    end
  end;

-- after a core reset the entry may already be free, but its slot is never
-- allocated again while the target still reads it
invariant "data goes to the master that asked"
  (target_state = delivering) -> (table[delivered_entry].state = free | (table[delivered_entry].state = handed_out & table[delivered_entry].master = master));

invariant "a delivering entry is known to the target"
  forall e: entry_index do
    table[e].state = handed_out -> (target_state = delivering & delivered_entry = e) | (late_release & late_entry = e) | outstanding | (target_state = releasing & release_entry = e)
  end;

liveness "the handshake can always settle"
  target_state = bus_idle & !outstanding & response_seen = response_toggle & request_seen = request_toggle;
