-- The restart handshake across core resets (specification, section Link
-- states). A restart is a core reset or LINK_ENABLE written 0, which keep
-- the restart number, or rst_core_n and ahb_hresetn asserted together,
-- which clear it to 0 (no number); all flush the controller the same way.
-- Sizes: two tags, each carrying at most one request per restart, four
-- restarts of either kind after power-up, at any time, and restart numbers
-- 1 to 3. The rule without restart numbers fails with two restarts, and
-- release 1.4's rule, in which both resets together start again from
-- number 0 as from any other number, fails with two restarts of both
-- resets.

-- Three numbers are enough. The number moves on only at a DOWN that follows
-- one the link left, and the link left it on an echo with that number, so
-- the device had acted on a DOWN header with it. After both resets the
-- controller takes the number after the one that the device returns in its
-- first header read, which it sent after the restart began. The device
-- acts in arrival order and a header with number 0 leaves the number that
-- it returns, so only the number that it returns and the one after can
-- still be on their way to the device or back. An invariant below checks
-- this, also with more numbers.

-- The device acts on received frames late and in arrival order, so frames
-- on their way to it and frames it has received and not yet acted on form
-- one queue, the backlog. The controller reads no device header in the
-- first 256 cycles of DOWN, by when every device frame sent before the DOWN
-- has arrived, so a restart drops the device frames on their way. Headers
-- the device sends after the DOWN began are all read, which allows more than
-- the controller does. The hold of 512 cycles is left to the order of the
-- rules: DOWN may end at any moment at which the latest header read
-- qualifies.

-- A header repeated back to back has no further effect, so neither side
-- queues a null frame equal to the frame queued just before it. Any null
-- frame can be lost (a bad CRC). Sequenced frames are never lost, and the
-- device always sends link state UP: lane retraining and the controller's
-- replay are left to the link model.

const
  TAGS: 2;
  RESETS: 4;
  NUMBERS: 3;
  BACKLOG: 2 * TAGS + 4 + 2 * RESETS;
  RETURN_DEPTH: 3;

  -- Headers carry the restart number in bits 7:1. Set to false for the
  -- rule without it: the echo alone ends DOWN, and an UP header with the
  -- echo clear alone takes TRAIN to UP. The checker then finds a response
  -- taken for a request of an earlier restart.
  RESTART_NUMBER: true;

  -- Set to false for release 1.4's rule: both resets together set the
  -- number to 0, an ordinary number that the device returns like any other,
  -- and numbers run 0 to NUMBERS. The checker then finds a response taken
  -- for a request of an earlier restart.
  ADOPT_NUMBER: true;

type
  LinkState: enum { DOWN, TRAIN, UP };
  RequestState: enum { IDLE, WAITING, ANSWERED };
  Tag: scalarset(TAGS);
  SeqNum: 0..TAGS;
  Number: 0..NUMBERS;
  ResetCount: 0..RESETS;
  QueueCount: 0..BACKLOG;

  -- A null frame leaves seq, tag and current undefined, and a controller
  -- frame leaves echo undefined. The message id is reduced to current: the
  -- command was sent after the controller's latest restart, which names the
  -- request, as a tag carries one request per restart. A response carries
  -- the id of its command.
  Frame: record
    state: LinkState;
    echo: boolean;
    number: Number;
    sequenced: boolean;
    seq: SeqNum;
    tag: Tag;
    current: boolean;
  end;

  Answer: record
    tag: Tag;
    current: boolean;
  end;

  -- Frames in arrival order; the return channel uses the first
  -- RETURN_DEPTH slots
  Queue: record
    count: QueueCount;
    slot: array [0..BACKLOG-1] of Frame;
  end;

  Controller: record
    state: LinkState;
    number: Number;
    used: boolean;
    echo_seen: boolean;
    next_seq: SeqNum;
    expected: SeqNum;
    request: array [Tag] of RequestState;
  end;

  -- The device answers commands in the order it accepts them, so answer k
  -- goes out with sequence number k. It keeps every answer until it acts on
  -- a DOWN header, and may send them again from the first.
  Device: record
    echo: boolean;
    number: Number;
    expected: SeqNum;
    send_ptr: SeqNum;
    answer: array [0..TAGS-1] of Answer;
  end;

var
  controller: Controller;
  device: Device;
  backlog: Queue;
  returning: Queue;
  resets_left: ResetCount;

-- FUNCTIONS

function NumberMatches(number: Number): boolean;
begin
  return !RESTART_NUMBER | number = controller.number;
end;

-- The number after another: 1 to NUMBERS and round, or with release 1.4's
-- rule 0 to NUMBERS and round
function After(number: Number): Number;
begin
  if number = NUMBERS then
    if ADOPT_NUMBER then
      return 1;
    else
      return 0;
    end;
  end;
  return number + 1;
end;

-- Whether a number is one of two in a row starting at base; 0 (no number)
-- always is
function InPair(number: Number; base: Number): boolean;
begin
  return number = 0 | number = base | number = After(base);
end;

-- Whether every number on its way, the device's and the controller's lie in
-- two in a row
function TwoNumbers(): boolean;
begin
  return exists base: 1..NUMBERS do
    InPair(device.number, base) & InPair(controller.number, base)
    & (forall i: 0..BACKLOG-1 do i < backlog.count -> InPair(backlog.slot[i].number, base) end)
    & (forall i: 0..RETURN_DEPTH-1 do i < returning.count -> InPair(returning.slot[i].number, base) end)
  end;
end;

-- Whether a null frame repeats the last frame queued on its way.
function Repeats(f: Frame; last: Frame): boolean;
begin
  if last.sequenced | last.state != f.state | last.number != f.number then
    return false;
  end;
  if isundefined(f.echo) then
    return true;
  end;
  return last.echo = f.echo;
end;

function ControllerHeader(): Frame;
var
  f: Frame;
begin
  undefine f;
  f.state := controller.state;
  f.number := controller.number;
  f.sequenced := false;
  return f;
end;

function DeviceHeader(): Frame;
var
  f: Frame;
begin
  undefine f;
  f.state := UP;
  f.echo := device.echo;
  f.number := device.number;
  f.sequenced := false;
  return f;
end;

-- Whether a header is worth queuing: there is room, and it does not repeat
-- the frame queued last
function HeaderDue(q: Queue; capacity: QueueCount; header: Frame): boolean;
begin
  if q.count = capacity then
    return false;
  end;
  if q.count = 0 then
    return true;
  end;
  return !Repeats(header, q.slot[q.count - 1]);
end;

procedure Push(var q: Queue; capacity: QueueCount; f: Frame);
begin
  assert q.count < capacity "push into a full queue";
  q.slot[q.count] := f;
  q.count := q.count + 1;
end;

procedure Pop(var q: Queue);
begin
  for i: 0..BACKLOG-2 do
    if i + 1 < q.count then
      q.slot[i] := q.slot[i + 1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.slot[q.count];
end;

-- INITIAL STATE

-- Power-up: both controller resets together clear the number and the flag,
-- and the device returns 0 until it acts on a header with a number.
startstate "power-up"
  undefine controller;
  controller.state := DOWN;
  controller.number := 0;
  controller.used := false;
  controller.echo_seen := false;
  controller.next_seq := 0;
  controller.expected := 0;
  for t: Tag do
    controller.request[t] := IDLE;
  end;
  undefine device;
  device.echo := false;
  device.number := 0;
  device.expected := 0;
  device.send_ptr := 0;
  undefine backlog;
  backlog.count := 0;
  undefine returning;
  returning.count := 0;
  resets_left := RESETS;
end;

-- CONTROLLER RULES

-- A core reset or LINK_ENABLE written 0 (both false), or rst_core_n and
-- ahb_hresetn asserted together (both true). The first moves the number on
-- if the link has left DOWN since the last restart; the second clears it.
-- Every request in flight is dropped, and new requests reuse the tags and
-- sequence numbers from 0.
procedure Restart(both: boolean);
begin
  resets_left := resets_left - 1;
  if RESTART_NUMBER & both then
    controller.number := 0;
  elsif RESTART_NUMBER & controller.used then
    controller.number := After(controller.number);
  end;
  controller.used := false;
  controller.state := DOWN;
  controller.echo_seen := false;
  controller.next_seq := 0;
  controller.expected := 0;
  for t: Tag do
    controller.request[t] := IDLE;
  end;

  for i: 0..BACKLOG-1 do
    if i < backlog.count & backlog.slot[i].sequenced then
      backlog.slot[i].current := false;
    end;
  end;
  for i: 0..TAGS-1 do
    if i < device.expected then
      device.answer[i].current := false;
    end;
  end;
  undefine returning;
  returning.count := 0;
end;

rule "restart"
  resets_left > 0
==>
begin
  Restart(false);
end;

rule "both resets"
  resets_left > 0
==>
begin
  Restart(true);
end;

rule "controller sends header"
  HeaderDue(backlog, BACKLOG, ControllerHeader())
==>
begin
  Push(backlog, BACKLOG, ControllerHeader());
end;

ruleset t: Tag do
  rule "controller sends request"
    controller.state = UP
    & controller.request[t] = IDLE
    & backlog.count < BACKLOG
  ==>
  var
    f: Frame;
  begin
    f := ControllerHeader();
    f.sequenced := true;
    f.seq := controller.next_seq;
    f.tag := t;
    f.current := true;
    Push(backlog, BACKLOG, f);
    controller.request[t] := WAITING;
    controller.next_seq := controller.next_seq + 1;
  end;
end;

-- The hold has passed and the latest header read qualifies.
rule "controller leaves DOWN"
  controller.state = DOWN & controller.echo_seen
==>
begin
  controller.state := TRAIN;
  controller.used := true;
  undefine controller.echo_seen;
end;

-- In DOWN a frame is read only for the echo and its number, and in TRAIN
-- received responses are not taken. In UP a response other than the
-- expected one is dropped, and the device replays it. With no number, the
-- controller takes the one after the number in the first header read.
rule "controller receives frame"
  returning.count > 0
==>
var
  f: Frame;
  good_up: boolean;
begin
  f := returning.slot[0];
  Pop(returning);
  good_up := f.state = UP & !f.echo & NumberMatches(f.number);

  switch controller.state
    case DOWN:
      if RESTART_NUMBER & ADOPT_NUMBER & controller.number = 0 then
        controller.number := After(f.number);
        controller.echo_seen := false;
      else
        controller.echo_seen := f.echo & NumberMatches(f.number);
      end;
    case TRAIN:
      if good_up then
        controller.state := UP;
      end;
    case UP:
      if !good_up then
        controller.state := TRAIN;
      elsif f.sequenced then
        if f.seq = controller.expected then
          assert controller.request[f.tag] = WAITING "response to a tag with no request in flight";
          assert f.current "response to an earlier request of the tag";
          controller.request[f.tag] := ANSWERED;
          controller.expected := controller.expected + 1;
        end;
      end;
  end;
end;

-- DEVICE RULES

-- A DOWN header discards every command and answer and both sequence numbers.
-- A sequenced frame behind the expected one is a duplicate and is dropped.
-- A header with number 0 leaves the number that the device returns.
rule "device acts on frame"
  backlog.count > 0
==>
var
  f: Frame;
begin
  f := backlog.slot[0];
  Pop(backlog);
  if !ADOPT_NUMBER | f.number != 0 then
    device.number := f.number;
  end;
  if f.state = DOWN then
    device.echo := true;
    device.expected := 0;
    device.send_ptr := 0;
    undefine device.answer;
  else
    device.echo := false;
    if f.sequenced then
      if f.seq = device.expected then
        device.answer[device.expected].tag := f.tag;
        device.answer[device.expected].current := f.current;
        device.expected := device.expected + 1;
      elsif f.seq > device.expected then
        error "command sequence number ahead of the expected one";
      end;
    end;
  end;
end;

rule "device sends header"
  HeaderDue(returning, RETURN_DEPTH, DeviceHeader())
==>
begin
  Push(returning, RETURN_DEPTH, DeviceHeader());
end;

rule "device sends response"
  device.send_ptr < device.expected & returning.count < RETURN_DEPTH
==>
var
  f: Frame;
begin
  f := DeviceHeader();
  f.sequenced := true;
  f.seq := device.send_ptr;
  f.tag := device.answer[device.send_ptr].tag;
  f.current := device.answer[device.send_ptr].current;
  Push(returning, RETURN_DEPTH, f);
  device.send_ptr := device.send_ptr + 1;
end;

-- A NAK or the replay timer; a replay sends every answer again.
rule "device replays"
  device.send_ptr > 0
==>
begin
  device.send_ptr := 0;
end;

-- LOSS

-- A null frame with a bad CRC is dropped where it arrives. The device acts
-- in arrival order, so dropping the head of the backlog covers the loss of
-- any controller header.
rule "controller header lost"
  backlog.count > 0 & !backlog.slot[0].sequenced
==>
begin
  Pop(backlog);
end;

rule "device header lost"
  returning.count > 0 & !returning.slot[0].sequenced
==>
begin
  Pop(returning);
end;

-- PROPERTIES

-- With restart numbers the controller leaves DOWN only after the device has
-- acted on a DOWN header of that restart. The backlog then holds at most the
-- TRAIN and UP frames of one restart and the DOWN headers of the restarts
-- after it (two for one of both resets: number 0 and the number taken), so
-- its size does not limit how late the device acts.
invariant "backlog never fills"
  !RESTART_NUMBER | !ADOPT_NUMBER | backlog.count < BACKLOG;

invariant "only two restart numbers in a row are in use"
  !RESTART_NUMBER | !ADOPT_NUMBER | TwoNumbers();

-- From every state the link can still come UP and answer every request in
-- flight, whichever headers were lost before.
liveness "link comes up and answers every request"
  controller.state = UP
  & forall t: Tag do controller.request[t] != WAITING end;
