-- downstream link with ack/nak replay, the downstream posted-write buffer,
-- and one delayed read whose completion arrives in two pieces

const
  WRITES: 4;
  PIECES: 2;
  TLPS: 6;
  SEQ_MOD: 8;
  BUFFER_DEPTH: 2;
  COUNT_MOD: 4;
  CHANNEL: 3;

type
  tlp_index: 0 .. TLPS - 1;
  tlp_count: 0 .. TLPS;
  seq_t: 0 .. SEQ_MOD - 1;
  count_t: 0 .. COUNT_MOD - 1;
  write_count: 0 .. WRITES;
  piece_index: 0 .. PIECES - 1;
  piece_count: 0 .. PIECES;
  kind_t: enum { posted_write, completion_piece };
  tlp_t: record
    kind: kind_t;
    piece: piece_index;
    writes_before: write_count;
  end;
  packet_t: record
    seq: seq_t;
    tlp: tlp_index;
    good: boolean;
  end;
  dllp_kind_t: enum { ack, nak };
  dllp_t: record
    kind: dllp_kind_t;
    seq: seq_t;
  end;
  read_state_t: enum { not_issued, waiting, delivered };

var
  -- link partner: the sequence it chose to send, its replay buffer and credits
  script: array [tlp_index] of tlp_t;
  script_length: tlp_count;
  written: write_count;
  pieces_sent: piece_count;
  next_send: tlp_count;
  acked: tlp_count;
  posted_credits: 0 .. BUFFER_DEPTH;
  -- link in both directions
  down: array [0 .. CHANNEL - 1] of packet_t;
  down_count: 0 .. CHANNEL;
  up_valid: boolean;
  up: dllp_t;
  -- bridge receiver
  expected: tlp_count;
  nak_sent: boolean;
  ack_due: boolean;
  -- downstream posted-write buffer
  entries: 0 .. BUFFER_DEPTH;
  write_count_pointer: count_t;
  read_count_pointer: count_t;
  writes_on_bus: write_count;
  -- delayed read
  read_state: read_state_t;
  filled: array [piece_index] of boolean;
  record_of: array [piece_index] of count_t;
  drained: array [piece_index] of boolean;
  writes_ahead: array [piece_index] of write_count;

function tlp_seq(n: tlp_count): seq_t;
begin
  return n % SEQ_MOD;
end;

procedure push_down(n: tlp_index; good: boolean);
begin
  assert down_count < CHANNEL "link overrun";
  down[down_count].seq := tlp_seq(n);
  down[down_count].tlp := n;
  down[down_count].good := good;
  down_count := down_count + 1;
end;

procedure pop_down();
begin
  for i: 0 .. CHANNEL - 2 do
    down[i] := down[i + 1];
  end;
  undefine down[CHANNEL - 1];
  down_count := down_count - 1;
end;

-- distance from the consumer count to a record, modulo the count range
function pending(record_value: count_t; consumer: count_t): count_t;
begin
  return (record_value + COUNT_MOD - consumer) % COUNT_MOD;
end;

-- a drained flag is evaluated in every cycle in which a count can move, so it
-- sees each value of the consumer count and can't alias after later laps
procedure update_drained();
begin
  for p: piece_index do
    if filled[p] & !drained[p] then
      if pending(record_of[p], read_count_pointer) = 0 | pending(record_of[p], read_count_pointer) > BUFFER_DEPTH then
        drained[p] := true;
      end;
    end;
  end;
end;

startstate
begin
  undefine script;
  script_length := 0;
  written := 0;
  pieces_sent := 0;
  next_send := 0;
  acked := 0;
  posted_credits := BUFFER_DEPTH;
  undefine down;
  down_count := 0;
  up_valid := false;
  undefine up;
  expected := 0;
  nak_sent := false;
  ack_due := false;
  entries := 0;
  write_count_pointer := 0;
  read_count_pointer := 0;
  writes_on_bus := 0;
  read_state := not_issued;
  for p: piece_index do
    filled[p] := false;
    drained[p] := false;
    undefine record_of[p];
    undefine writes_ahead[p];
  end;
end;

-- host traffic: posted writes at any time, completion pieces once the read is out
rule "host queues a posted write"
  written < WRITES & script_length < TLPS & posted_credits > 0
==>
begin
  script[script_length].kind := posted_write;
  script[script_length].writes_before := written;
  undefine script[script_length].piece;
  script_length := script_length + 1;
  written := written + 1;
  posted_credits := posted_credits - 1;
end;

rule "host queues a completion piece"
  read_state != not_issued & pieces_sent < PIECES & script_length < TLPS
==>
begin
  script[script_length].kind := completion_piece;
  script[script_length].piece := pieces_sent;
  script[script_length].writes_before := written;
  script_length := script_length + 1;
  pieces_sent := pieces_sent + 1;
end;

rule "host sends the next tlp"
  next_send < script_length & down_count < CHANNEL & next_send - acked < SEQ_MOD / 2
==>
begin
  push_down(next_send, true);
  next_send := next_send + 1;
end;

rule "link corrupts a tlp"
  down_count > 0 & down[0].good
==>
begin
  down[0].good := false;
end;

rule "link loses a tlp"
  down_count > 0
==>
begin
  pop_down();
end;

rule "host replay timer expires"
  acked < next_send & down_count = 0 & !up_valid
==>
begin
  next_send := acked;
end;

-- bridge data link layer
rule "bridge receives a tlp"
  down_count > 0
==>
var
  packet: packet_t;
  item: tlp_t;
begin
  packet := down[0];
  pop_down();
  if !packet.good then
    if !nak_sent then
      nak_sent := true;
      ack_due := false;
      up_valid := true;
      up.kind := nak;
      up.seq := (expected + SEQ_MOD - 1) % SEQ_MOD;
    end;
  elsif packet.tlp < expected then
    ack_due := true;
  elsif packet.tlp > expected then
    if !nak_sent then
      nak_sent := true;
      ack_due := false;
      up_valid := true;
      up.kind := nak;
      up.seq := (expected + SEQ_MOD - 1) % SEQ_MOD;
    end;
  else
    item := script[packet.tlp];
    expected := expected + 1;
    nak_sent := false;
    ack_due := true;
    if item.kind = posted_write then
      assert entries < BUFFER_DEPTH "posted write without a free entry";
      entries := entries + 1;
      write_count_pointer := (write_count_pointer + 1) % COUNT_MOD;
    else
      assert read_state != not_issued "completion piece for no allocated entry";
      assert !filled[item.piece] "completion piece applied twice";
      filled[item.piece] := true;
      record_of[item.piece] := write_count_pointer;
      writes_ahead[item.piece] := item.writes_before;
      update_drained();
    end;
  end;
end;

rule "bridge sends an ack"
  ack_due & !up_valid & expected > 0
==>
begin
  ack_due := false;
  up_valid := true;
  up.kind := ack;
  up.seq := tlp_seq(expected - 1);
end;

rule "link loses a dllp"
  up_valid
==>
begin
  up_valid := false;
  undefine up;
end;

rule "host receives a dllp"
  up_valid
==>
var
  distance: 0 .. SEQ_MOD - 1;
begin
  distance := (up.seq + SEQ_MOD - tlp_seq(acked)) % SEQ_MOD;
  if distance < next_send - acked then
    acked := acked + distance + 1;
  end;
  if up.kind = nak then
    next_send := acked;
  end;
  up_valid := false;
  undefine up;
end;

-- pci master drains the posted-write buffer
rule "posted write completes on the pci bus"
  entries > 0
==>
begin
  entries := entries - 1;
  read_count_pointer := (read_count_pointer + 1) % COUNT_MOD;
  writes_on_bus := writes_on_bus + 1;
  posted_credits := posted_credits + 1;
  update_drained();
end;

-- pci requester and the delayed read
rule "pci master issues the read"
  read_state = not_issued
==>
begin
  read_state := waiting;
end;

rule "pci master retries and takes the deliverable prefix"
  read_state = waiting & filled[0] & drained[0]
==>
begin
  for p: piece_index do
    if filled[p] & drained[p] then
      assert writes_on_bus >= writes_ahead[p] "read data passed a posted write";
    end;
  end;
  read_state := delivered;
end;

rule "all traffic finished"
  read_state = delivered & acked = script_length & entries = 0 & pieces_sent = PIECES & written = WRITES
==>
begin
end;

invariant "posted credits match the buffer"
  posted_credits + written - writes_on_bus = BUFFER_DEPTH;

invariant "receiver never runs ahead of the sender"
  expected <= script_length;
