-- The sizes are the smallest at which frames of one window collide:
-- sequence numbers modulo 8, a window of 2 frames, two request tags and
-- channels that hold two frames. A frame carries at most one message, and
-- message ids count modulo 8 like the sequence numbers. A window of 3 takes
-- longer than the five minutes allowed to the run.

-- A frame can arrive with a bad CRC. It is never lost alone: frames vanish
-- only when a lane loss retrains the link, and then every frame in flight is
-- lost.

const
  SEQ_MOD: 8;
  WINDOW: 2;
  CHANNEL_DEPTH: 2;
  TAGS: 2;

  -- A replayed frame is sent with the header of the moment it is replayed.
  -- Set to false to replay the stored header with the frame.
  FRESH_REPLAY_HEADER: true;

  -- A sequenced frame that arrives behind the expected one owes the peer a
  -- header, because the peer evidently did not see our acknowledgement.
  DUPLICATE_OWES_HEADER: true;

type
  Side: enum { CONTROLLER, DEVICE };
  SeqNum: 0..SEQ_MOD-1;
  MessageId: 0..SEQ_MOD-1;
  FrameCount: 0..CHANNEL_DEPTH;
  TagCount: 0..TAGS;

  Frame: record
    sequenced: boolean;
    seq: SeqNum;
    payload: MessageId;
    ack: SeqNum;
    nak: boolean;
  end;

  Channel: record
    count: FrameCount;
    slot: array [0..CHANNEL_DEPTH-1] of Frame;
  end;

  StoredFrame: record
    payload: MessageId;
    ack: SeqNum;
    nak: boolean;
  end;

  Endpoint: record
    -- SENDER
    next_seq: SeqNum;
    base: SeqNum;
    send_ptr: SeqNum;
    nak_replayed: boolean;
    buffer: array [SeqNum] of StoredFrame;

    -- RECEIVER
    expected: SeqNum;
    nak: boolean;
    header_owed: boolean;

    -- APPLICATION
    next_id: MessageId;
    expected_id: MessageId;
    pending: TagCount;
  end;

var
  node: array [Side] of Endpoint;
  link: array [Side] of Channel;

  -- The controller stops offering requests, so that the link must drain
  -- without new traffic to carry its headers.
  quiet: boolean;

-- FUNCTIONS

function Ahead(origin: SeqNum; target: SeqNum): SeqNum;
begin
  return (target + SEQ_MOD - origin) % SEQ_MOD;
end;

function Next(value: SeqNum): SeqNum;
begin
  return (value + 1) % SEQ_MOD;
end;

function NextId(value: MessageId): MessageId;
begin
  return (value + 1) % SEQ_MOD;
end;

function Peer(s: Side): Side;
begin
  if s = CONTROLLER then
    return DEVICE;
  end;
  return CONTROLLER;
end;

function Outstanding(s: Side): boolean;
begin
  return node[s].base != node[s].next_seq;
end;

function Replaying(s: Side): boolean;
begin
  return node[s].send_ptr != node[s].next_seq;
end;

procedure Push(s: Side; f: Frame);
begin
  assert link[s].count < CHANNEL_DEPTH "push into a full channel";
  link[s].slot[link[s].count] := f;
  link[s].count := link[s].count + 1;
end;

procedure Remove(s: Side; position: FrameCount);
begin
  for i: 0..CHANNEL_DEPTH-2 do
    if i >= position & i + 1 < link[s].count then
      link[s].slot[i] := link[s].slot[i + 1];
    end;
  end;
  link[s].count := link[s].count - 1;
  undefine link[s].slot[link[s].count];
end;

procedure AddHeader(s: Side; var f: Frame);
begin
  f.ack := node[s].expected;
  f.nak := node[s].nak;
  node[s].header_owed := false;
end;

procedure SetNak(s: Side);
begin
  if !node[s].nak then
    node[s].nak := true;
    node[s].header_owed := true;
  end;
end;

procedure Deliver(s: Side; id: MessageId);
begin
  assert id = node[s].expected_id "message delivered out of order or twice";
  node[s].expected_id := NextId(node[s].expected_id);
  if s = CONTROLLER then
    assert node[s].pending > 0 "response without an outstanding request";
    node[s].pending := node[s].pending - 1;
  else
    node[s].pending := node[s].pending + 1;
  end;
end;

-- A replay runs on from where it started, so frames acknowledged during it
-- are sent again and arrive behind. A frame leaves the buffer once it is
-- acknowledged and no replay still has to send it.
function Oldest(s: Side): SeqNum;
begin
  if Ahead(node[s].send_ptr, node[s].next_seq) > Ahead(node[s].base, node[s].next_seq) then
    return node[s].send_ptr;
  end;
  return node[s].base;
end;

procedure DropUnneeded(s: Side);
var
  oldest: SeqNum;
begin
  oldest := Oldest(s);
  for k: SeqNum do
    if Ahead(k, node[s].next_seq) = 0 | Ahead(k, node[s].next_seq) > Ahead(oldest, node[s].next_seq) then
      undefine node[s].buffer[k];
    end;
  end;
end;

-- Acknowledgement and NAK from the peer's header.
procedure TakeHeader(s: Side; ack: SeqNum; nak: boolean);
var
  in_window: boolean;
begin
  in_window := Ahead(node[s].base, ack) <= Ahead(node[s].base, node[s].next_seq);
  if FRESH_REPLAY_HEADER then
    assert in_window "acknowledgement outside the window";
  end;
  if in_window then
    node[s].base := ack;
    DropUnneeded(s);
  end;

  if nak then
    if !node[s].nak_replayed & Outstanding(s) then
      node[s].send_ptr := node[s].base;
      node[s].nak_replayed := true;
    end;
  else
    node[s].nak_replayed := false;
  end;
end;

function Rotate(value: SeqNum; offset: SeqNum): SeqNum;
begin
  return (value + SEQ_MOD - offset) % SEQ_MOD;
end;

-- Sequence numbers matter only relative to the sender's oldest
-- unacknowledged frame. Every rule ends by shifting each direction's numbers
-- so that its base is 0, which folds the 8 rotations of a state into one.
-- Message ids count with the sequence numbers, so they shift with them.
procedure Normalize();
var
  offset: SeqNum;
  shifted: array [SeqNum] of StoredFrame;
begin
  for s: Side do
    offset := node[s].base;
    if offset != 0 then
      for k: SeqNum do
        shifted[k] := node[s].buffer[(k + offset) % SEQ_MOD];
        if !isundefined(shifted[k].payload) then
          shifted[k].payload := Rotate(shifted[k].payload, offset);
        end;
      end;
      node[s].buffer := shifted;
      node[s].next_seq := Rotate(node[s].next_seq, offset);
      node[s].send_ptr := Rotate(node[s].send_ptr, offset);
      node[s].base := 0;
      node[s].next_id := Rotate(node[s].next_id, offset);
      node[Peer(s)].expected := Rotate(node[Peer(s)].expected, offset);
      node[Peer(s)].expected_id := Rotate(node[Peer(s)].expected_id, offset);
      for k: SeqNum do
        if !isundefined(node[Peer(s)].buffer[k].ack) then
          node[Peer(s)].buffer[k].ack := Rotate(node[Peer(s)].buffer[k].ack, offset);
        end;
      end;
      for i: 0..CHANNEL_DEPTH-1 do
        if i < link[s].count & link[s].slot[i].sequenced then
          link[s].slot[i].seq := Rotate(link[s].slot[i].seq, offset);
          link[s].slot[i].payload := Rotate(link[s].slot[i].payload, offset);
        end;
        if i < link[Peer(s)].count then
          link[Peer(s)].slot[i].ack := Rotate(link[Peer(s)].slot[i].ack, offset);
        end;
      end;
    end;
  end;
end;

-- INITIAL STATE

startstate "reset"
  for s: Side do
    undefine node[s];
    node[s].next_seq := 0;
    node[s].base := 0;
    node[s].send_ptr := 0;
    node[s].nak_replayed := false;
    node[s].expected := 0;
    node[s].nak := false;
    node[s].header_owed := false;
    node[s].next_id := 0;
    node[s].expected_id := 0;
    node[s].pending := 0;
    undefine link[s];
    link[s].count := 0;
  end;
  quiet := false;
end;

-- SENDER RULES

ruleset s: Side do

  rule "send replayed frame"
    Replaying(s) & link[s].count < CHANNEL_DEPTH
  ==>
  var
    f: Frame;
  begin
    undefine f;
    f.sequenced := true;
    f.seq := node[s].send_ptr;
    f.payload := node[s].buffer[node[s].send_ptr].payload;
    if FRESH_REPLAY_HEADER then
      AddHeader(s, f);
    else
      f.ack := node[s].buffer[node[s].send_ptr].ack;
      f.nak := node[s].buffer[node[s].send_ptr].nak;
    end;
    Push(s, f);
    node[s].send_ptr := Next(node[s].send_ptr);
    DropUnneeded(s);
  end;

  -- The controller sends a request when a tag is free, the device sends a
  -- response that its memory has produced.
  rule "send new frame"
    !Replaying(s)
    & Ahead(node[s].base, node[s].next_seq) < WINDOW
    & link[s].count < CHANNEL_DEPTH
    & ((s = CONTROLLER & node[s].pending < TAGS & !quiet) | (s = DEVICE & node[s].pending > 0))
  ==>
  var
    f: Frame;
  begin
    undefine f;
    f.sequenced := true;
    f.seq := node[s].next_seq;
    f.payload := node[s].next_id;
    node[s].buffer[node[s].next_seq].payload := node[s].next_id;
    if !FRESH_REPLAY_HEADER then
      node[s].buffer[node[s].next_seq].ack := node[s].expected;
      node[s].buffer[node[s].next_seq].nak := node[s].nak;
    end;
    AddHeader(s, f);
    Push(s, f);
    node[s].next_seq := Next(node[s].next_seq);
    node[s].send_ptr := node[s].next_seq;
    node[s].next_id := NextId(node[s].next_id);
    if s = CONTROLLER then
      node[s].pending := node[s].pending + 1;
    else
      node[s].pending := node[s].pending - 1;
    end;
  end;

  -- A header goes out when it changed, and periodically while frames are
  -- outstanding. A null frame takes no sequence number.
  rule "send null frame"
    !Replaying(s)
    & link[s].count < CHANNEL_DEPTH
    & (node[s].header_owed | Outstanding(s))
  ==>
  var
    f: Frame;
  begin
    undefine f;
    f.sequenced := false;
    AddHeader(s, f);
    Push(s, f);
  end;

  -- The timer fires at any time while frames are outstanding, which covers
  -- every timeout value.
  rule "replay timer"
    Outstanding(s) & node[s].send_ptr != node[s].base
  ==>
  begin
    node[s].send_ptr := node[s].base;
  end;

end;

-- RECEIVER RULES

-- A frame arrives with a good or a bad CRC. No rule reads a frame before it
-- arrives, so corrupting it on arrival covers corruption at any time.
ruleset s: Side; corrupted: boolean do

  rule "receive frame"
    link[Peer(s)].count > 0
  ==>
  var
    f: Frame;
    distance: SeqNum;
  begin
    f := link[Peer(s)].slot[0];
    Remove(Peer(s), 0);

    if corrupted then
      SetNak(s);
    else
      TakeHeader(s, f.ack, f.nak);
      if f.sequenced then
        distance := Ahead(node[s].expected, f.seq);
        if distance = 0 then
          Deliver(s, f.payload);
          node[s].expected := Next(node[s].expected);
          node[s].nak := false;
          node[s].header_owed := true;
        elsif distance >= SEQ_MOD - WINDOW then
          if DUPLICATE_OWES_HEADER then
            node[s].header_owed := true;
          end;
        elsif distance < WINDOW then
          SetNak(s);
        else
          error "sequence number outside the window";
        end;
      end;
    end;

    Normalize();
  end;

end;

rule "controller goes quiet"
  !quiet
==>
begin
  quiet := true;
end;

-- A lane loss takes the link to TRAIN: every frame in flight is lost, and
-- when the link is UP again both sides replay every unacknowledged frame.
rule "retrain"
  link[CONTROLLER].count > 0 | link[DEVICE].count > 0
==>
begin
  for s: Side do
    undefine link[s];
    link[s].count := 0;
    node[s].send_ptr := node[s].base;
  end;
end;

-- PROPERTIES

invariant "window never overruns"
  forall s: Side do
    Ahead(node[s].base, node[s].next_seq) <= WINDOW
    & Ahead(node[s].send_ptr, node[s].next_seq) <= WINDOW
  end;

-- Every request is in exactly one place: sent and not yet accepted by the
-- device, waiting in the device for its response frame, or answered and not
-- yet accepted by the controller.
invariant "requests are conserved"
  node[CONTROLLER].pending
    = Ahead(node[DEVICE].expected, node[CONTROLLER].next_seq)
      + node[DEVICE].pending
      + Ahead(node[CONTROLLER].expected, node[DEVICE].next_seq);

invariant "device holds no more responses than tags"
  node[DEVICE].pending <= TAGS;

-- Once the controller is quiet the link must drain by itself. Every other
-- state can go quiet, so this also shows that no state is stuck.
liveness "link drains without new requests"
  !quiet
  | (link[CONTROLLER].count = 0
     & link[DEVICE].count = 0
     & node[CONTROLLER].pending = 0
     & node[DEVICE].pending = 0
     & !Outstanding(CONTROLLER)
     & !Outstanding(DEVICE));
