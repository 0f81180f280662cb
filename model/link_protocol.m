-- ============================================================================
-- link_protocol.m : link, sideband and epoch message model
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Configuration
-- ----------------------------------------------------------------------------

const
  -- 0 for a line of three tiles, 1 for the 2x3 mesh
  MESH             : 0;

  -- 1 for a line of two tiles, 2 for a line of three, in which a-b starts
  -- DOWN and is brought up and every turn is allowed (0x1FFFFFF)
  BRINGUP          : 0;
  VCS              : 1;
  DEPTH            : 1;

  -- 0 returns credits at once and replaces the engine's messages by direct
  -- updates; the mesh run uses both
  CREDIT_WORDS     : 1;
  MESSAGES         : 1;

  -- 0 lets a new head leave ahead of its VC's marker
  MARKER_WAIT      : 1;

  -- rule changes, 0 keeps the rule of the interface document
  COUNT_IGNORED    : 1;
  CROSSING_ACK     : 1;
  LEAVE_ACKED      : 1;
  TRAIN_IS_LIVE    : 1;

  -- rule changes of the epoch changeover, 0 keeps the earlier rule
  FAULT_BY_EPOCH   : 1;
  MARKER_NO_UTURN  : 1;
  DOWN_DROPS_OLD   : 1;
  DOWN_OUTPUT_WAITS : 1;

  ROWS             : (MESH = 0) ? 1 : 2;
  COLS             : (BRINGUP = 1) ? 2 : 3;
  NODES            : ROWS * COLS;
  PACKETS          : (BRINGUP > 0) ? 1 : ((MESH = 0) ? 3 : 4);
  RUNS             : (MESH = 0 & BRINGUP = 0) ? 5 : 1;
  FIRST_RUN        : (BRINGUP > 0) ? 5 + BRINGUP : 5 * MESH;
  MAXLEN           : 2;
  EPOCHS           : 4;
  WCAP             : 2 * DEPTH * VCS + 1;
  SCAP             : 6;

  N                : 0;
  E                : 1;
  S                : 2;
  W                : 3;
  L                : 4;
  NONE             : 5;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  node_t   : 0..NODES-1;
  port_t   : 0..4;
  mport_t  : 0..3;
  code_t   : 0..5;
  vc_t     : 0..VCS-1;
  pkt_t    : 1..PACKETS;
  seq_t    : 0..MAXLEN-1;
  len_t    : 0..MAXLEN;
  epoch_t  : 0..EPOCHS-1;
  parity_t : 0..1;
  slot_t   : 0..DEPTH-1;
  vcx_t    : 0..NODES*5*VCS-1;
  endx_t   : 0..NODES*4-1;
  count_t  : 0..DEPTH;

  flit_t : record
    packet : pkt_t;
    seq    : seq_t;
    tail   : boolean;
    poison : boolean;
  end;

  entry_t : record
    flit  : flit_t;
    route : code_t;
  end;

  mode_t : enum { VC_IDLE, VC_SENDING, VC_DROPPING };

  input_t : record
    buf        : array[slot_t] of flit_t;
    route      : array[slot_t] of code_t;
    count      : count_t;
    open       : pkt_t;
    poison_due : boolean;
    debt       : boolean;
    mode       : mode_t;
    out        : port_t;
    rx_mark    : parity_t;
    rx_epoch   : epoch_t;
  end;

  output_t : record
    owner   : code_t;
    packet  : pkt_t;
    credits : count_t;
    mark    : parity_t;
    epoch   : epoch_t;
  end;

  word_t : record
    flit   : flit_t;
    vc     : vc_t;
    credit : boolean;
    mark   : array[vc_t] of parity_t;
    epoch  : array[vc_t] of epoch_t;
  end;

  link_state_t : enum { DOWN, TRAIN, ACKED, UP };

  link_t : record
    state       : link_state_t;
    bringup     : boolean;
    hold        : boolean;
    old_invalid : boolean;
  end;

  msg_kind_t : enum { TRAIN_REQ, TRAIN_ACK, TRAIN_DONE, FAULT, TABLES_READY, DISTANCE };

  msg_t : record
    kind : msg_kind_t;
    arg  : epoch_t;
  end;

  engine_state_t : enum { IDLE, WAIT, ROUNDS_WAIT, CHANGEOVER };
  exchange_t     : 0..EPOCHS;

  engine_t : record
    state           : engine_state_t;
    epoch           : epoch_t;
    inject          : epoch_t;
    valid           : array[parity_t] of boolean;
    slot_epoch      : array[parity_t] of epoch_t;
    trigger         : code_t;
    pending         : boolean;
    pending_trigger : code_t;
    distance        : array[mport_t] of boolean;
    ready           : array[mport_t] of epoch_t;
    member          : array[mport_t] of boolean;
    ahead           : array[mport_t] of boolean;
    skip            : array[mport_t] of boolean;

    -- exchange epoch of each held DISTANCE, for the checks only
    distance_epoch  : array[mport_t] of epoch_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  input        : array[vcx_t] of input_t;
  output       : array[vcx_t] of output_t;
  link         : array[endx_t] of link_t;
  words        : array[endx_t] of array[0..WCAP-1] of word_t;
  word_count   : array[endx_t] of 0..WCAP;
  sideband     : array[endx_t] of array[0..SCAP-1] of msg_t;
  msg_count    : array[endx_t] of 0..SCAP;
  engine       : array[node_t] of engine_t;

  -- network interfaces and the scoreboard
  sent         : array[pkt_t] of len_t;
  delivered    : array[pkt_t] of len_t;
  packet_epoch : array[pkt_t] of epoch_t;
  poisoned     : array[pkt_t] of boolean;
  counted      : array[pkt_t] of boolean;
  crc_lost     : array[pkt_t] of boolean;
  ni_open      : array[node_t] of array[vc_t] of 0..PACKETS;

  -- flits alive, flits and credits on each link, kept for the checks
  alive        : 0..2 * PACKETS * MAXLEN;
  flight       : array[vcx_t] of 0..WCAP;
  returning    : array[vcx_t] of 0..WCAP;

  -- settings of the run, fixed by the start state
  crc_left     : 0..1;
  crc_at_a     : boolean;
  hb_ends      : 0..2;
  hb_left      : 0..2;
  release_left : 0..1;
  auto_release : boolean;
  rounds       : boolean;
  link_faults  : boolean;
  bringup_run  : boolean;

-- ----------------------------------------------------------------------------
-- Topology and traffic
-- ----------------------------------------------------------------------------

-- State arrays are flat, which keeps the generated verifier small.
function vcx(n: node_t; p: port_t; v: vc_t): vcx_t;
begin
  return (n * 5 + p) * VCS + v;
end;

function endx(n: node_t; p: mport_t): endx_t;
begin
  return n * 4 + p;
end;

function has_port(n: node_t; p: port_t): boolean;
begin
  switch p
  case N: return n / COLS > 0;
  case S: return n / COLS < ROWS - 1;
  case E: return n % COLS < COLS - 1;
  case W: return n % COLS > 0;
  else    return true;
  end;
end;

function peer(n: node_t; p: mport_t): node_t;
begin
  switch p
  case N: return n - COLS;
  case S: return n + COLS;
  case E: return n + 1;
  else    return n - 1;
  end;
end;

function opposite(p: mport_t): mport_t;
begin
  return (p + 2) % 4;
end;

-- Line of three: packets 1 and 3 form one flow, 1 and 2 meet at b.E and c.L.
-- 2x3 mesh: 1 and 2 use the XY turns of the cycle a-b-e-d, 3 and 4 the YX turns.
-- Bring-up runs: packet 1 goes from a to the last tile.
function source(p: pkt_t): node_t;
begin
  if BRINGUP > 0 then
    return 0;
  end;
  if MESH = 0 then
    switch p case 2: return 1; else return 0; end;
  end;
  switch p case 1: return 0; case 2: return 4; case 3: return 1; else return 3; end;
end;

function destination(p: pkt_t): node_t;
begin
  if BRINGUP > 0 then
    return NODES - 1;
  end;
  if MESH = 0 then
    return 2;
  end;
  switch p case 1: return 4; case 2: return 0; case 3: return 3; else return 1; end;
end;

function length(p: pkt_t): len_t;
begin
  if p = 1 & MESH = 0 & BRINGUP = 0 then
    return 2;
  end;
  return 1;
end;

function packet_vc(p: pkt_t): vc_t;
begin
  return (p - 1) % VCS;
end;

-- Heartbeats are lost only at the west end of c (line) or of b (mesh) and at
-- the east end of a, which keeps the choice of faults to two links. A run can
-- keep only one of them (1 for c or b, 2 for a).
function heartbeat_lost_at(n: node_t; p: mport_t): boolean;
begin
  if MESH = 0 then
    return (n = 2 & p = W & hb_ends != 2) | (n = 0 & p = E & hb_ends != 1);
  end;
  return (n = 1 & p = W) | (n = 0 & p = E);
end;

function starts_down(n: node_t; p: port_t): boolean;
begin
  return BRINGUP > 0 & ((n = 0 & p = E) | (n = 1 & p = W));
end;

-- In the mesh, packets 1 and 2 are injected before the release and 3 and 4
-- after their source has switched to the next epoch.
function planned_epoch(p: pkt_t): epoch_t;
begin
  if p <= 2 then
    return 0;
  end;
  return 1;
end;

function crc_error_at(n: node_t; p: mport_t): boolean;
begin
  return !crc_at_a | (n = 0 & p = E);
end;

function same_flow(p: pkt_t; q: pkt_t): boolean;
begin
  return source(p) = source(q) & destination(p) = destination(q) & packet_vc(p) = packet_vc(q);
end;

-- Even epochs use XY turns, odd epochs YX turns.
function turn_allowed(epoch: epoch_t; i: port_t; o: port_t): boolean;
begin
  if i = o then return false; end;
  if i = L | o = L then return true; end;
  if epoch % 2 = 0 then
    return i = E | i = W | o = N | o = S;
  end;
  return i = N | i = S | o = E | o = W;
end;

-- Turn matrix of the old epoch as the outputs' markers read it
function feeds(epoch: epoch_t; i: port_t; o: port_t): boolean;
begin
  if BRINGUP = 0 then
    return turn_allowed(epoch, i, o);
  end;
  return i != o | MARKER_NO_UTURN = 0;
end;

function route_data(n: node_t; d: node_t; epoch: epoch_t): port_t;
begin
  if epoch % 2 = 0 | MESH = 0 then
    if d % COLS > n % COLS then return E; end;
    if d % COLS < n % COLS then return W; end;
    if d / COLS > n / COLS then return S; end;
    if d / COLS < n / COLS then return N; end;
    return L;
  end;
  if d / COLS > n / COLS then return S; end;
  if d / COLS < n / COLS then return N; end;
  if d % COLS > n % COLS then return E; end;
  if d % COLS < n % COLS then return W; end;
  return L;
end;

-- ----------------------------------------------------------------------------
-- Queues
-- ----------------------------------------------------------------------------

procedure send_message(n: node_t; p: mport_t; kind: msg_kind_t; arg: epoch_t; has_arg: boolean);
begin
  assert msg_count[endx(n, p)] < SCAP "sideband queue of the model overflows";
  sideband[endx(n, p)][msg_count[endx(n, p)]].kind := kind;
  if has_arg then
    sideband[endx(n, p)][msg_count[endx(n, p)]].arg := arg;
  end;
  msg_count[endx(n, p)] := msg_count[endx(n, p)] + 1;
end;

procedure pop_message(n: node_t; p: mport_t);
begin
  for k := 0 to SCAP - 2 do
    sideband[endx(n, p)][k] := sideband[endx(n, p)][k + 1];
  end;
  undefine sideband[endx(n, p)][SCAP - 1];
  msg_count[endx(n, p)] := msg_count[endx(n, p)] - 1;
end;

procedure push_word(n: node_t; p: mport_t; has_flit: boolean; f: flit_t; v: vc_t; credit: boolean);
var k: 0..WCAP;
begin
  k := word_count[endx(n, p)];
  assert k < WCAP "link queue of the model overflows";
  if k = 0 then
    for x: vc_t do
      input[vcx(peer(n, p), opposite(p), x)].rx_mark := output[vcx(n, p, x)].mark;
      input[vcx(peer(n, p), opposite(p), x)].rx_epoch := output[vcx(n, p, x)].epoch;
    end;
  end;
  if has_flit then
    words[endx(n, p)][k].flit := f;
    flight[vcx(n, p, v)] := flight[vcx(n, p, v)] + 1;
    alive := alive + 1;
  end;
  if credit then
    returning[vcx(n, p, v)] := returning[vcx(n, p, v)] + 1;
  end;
  words[endx(n, p)][k].vc := v;
  words[endx(n, p)][k].credit := credit;
  for x: vc_t do
    words[endx(n, p)][k].mark[x] := output[vcx(n, p, x)].mark;
    words[endx(n, p)][k].epoch[x] := output[vcx(n, p, x)].epoch;
  end;
  word_count[endx(n, p)] := k + 1;
end;

procedure pop_word(n: node_t; p: mport_t);
begin
  alias w: words[endx(n, p)][0] do
    for x: vc_t do
      if word_count[endx(n, p)] = 1 then
        undefine input[vcx(peer(n, p), opposite(p), x)].rx_mark;
        undefine input[vcx(peer(n, p), opposite(p), x)].rx_epoch;
      else
        input[vcx(peer(n, p), opposite(p), x)].rx_mark := w.mark[x];
        input[vcx(peer(n, p), opposite(p), x)].rx_epoch := w.epoch[x];
      end;
    end;
    if !isundefined(w.flit.packet) then
      flight[vcx(n, p, w.vc)] := flight[vcx(n, p, w.vc)] - 1;
      alive := alive - 1;
    end;
    if w.credit then
      returning[vcx(n, p, w.vc)] := returning[vcx(n, p, w.vc)] - 1;
    end;
  end;
  for k := 0 to WCAP - 2 do
    words[endx(n, p)][k] := words[endx(n, p)][k + 1];
  end;
  undefine words[endx(n, p)][WCAP - 1];
  word_count[endx(n, p)] := word_count[endx(n, p)] - 1;
end;

-- The receiver sees the marks of the last word it took. With nothing in
-- flight that is the sender's present mark, carried by its idle words.
function seen_mark(n: node_t; p: mport_t; v: vc_t): parity_t;
begin
  if word_count[endx(peer(n, p), opposite(p))] = 0 then
    return output[vcx(peer(n, p), opposite(p), v)].mark;
  end;
  return input[vcx(n, p, v)].rx_mark;
end;

function seen_epoch(n: node_t; p: mport_t; v: vc_t): epoch_t;
begin
  if word_count[endx(peer(n, p), opposite(p))] = 0 then
    return output[vcx(peer(n, p), opposite(p), v)].epoch;
  end;
  return input[vcx(n, p, v)].rx_epoch;
end;

function is_head(f: flit_t): boolean;
begin
  if f.poison then
    return false;
  end;
  return f.seq = 0;
end;

-- ----------------------------------------------------------------------------
-- Engine
-- ----------------------------------------------------------------------------

function live(n: node_t; p: mport_t): boolean;
begin
  if !has_port(n, p) then
    return false;
  end;
  if TRAIN_IS_LIVE = 1 then
    return link[endx(n, p)].state != DOWN;
  end;
  return link[endx(n, p)].state = UP;
end;

procedure write_tables(n: node_t);
begin
  alias g: engine[n] do
    g.valid[g.epoch % 2] := true;
    g.slot_epoch[g.epoch % 2] := g.epoch;
    for q: mport_t do
      if live(n, q) then
        if MESSAGES = 1 then
          send_message(n, q, TABLES_READY, g.epoch, true);
        elsif link[endx(peer(n, q), opposite(q))].state != DOWN then
          engine[peer(n, q)].ready[opposite(q)] := g.epoch;
        end;
      end;
      if !g.ahead[q] then
        g.distance[q] := false;
        undefine g.distance_epoch[q];
      end;
      alias k: link[endx(n, q)] do
        k.old_invalid := has_port(n, q) & (k.state = DOWN | k.bringup);
      end;
    end;
    g.inject := g.epoch;
    g.state := CHANGEOVER;
  end;
end;

procedure release(n: node_t);
begin
  if MESSAGES = 0 then
    write_tables(n);
    return;
  end;
  -- neighbours of the exchange
  alias g: engine[n] do
    for q: mport_t do
      g.member[q] := g.member[q] & live(n, q) & (g.ready[q] != g.epoch | g.distance[q]);
    end;
  end;

  for q: mport_t do
    if engine[n].member[q] & q != engine[n].trigger then
      send_message(n, q, FAULT, engine[n].epoch, true);
    end;
  end;
  if !rounds then
    write_tables(n);
  else
    for q: mport_t do
      if engine[n].member[q] then
        send_message(n, q, DISTANCE, engine[n].epoch, true);
      end;
    end;
    engine[n].state := ROUNDS_WAIT;
  end;
end;

-- A neighbour one epoch ahead (outside) takes no part in this exchange.
procedure start_recompute(n: node_t; from: code_t; outside: code_t);
begin
  alias g: engine[n] do
    assert g.epoch + 1 < EPOCHS "epoch count of the model exceeded";
    g.epoch := g.epoch + 1;
    assert !g.valid[g.epoch % 2] "next epoch's table slot is still in use";
    g.state := WAIT;
    g.trigger := from;
    for q: mport_t do
      g.member[q] := q != outside;
      g.ahead[q] := q = outside;
    end;
  end;
  if auto_release | MESSAGES = 0 then
    release(n);
  end;
end;

procedure trigger_recompute(n: node_t; from: code_t);
begin
  alias g: engine[n] do
    if g.state = IDLE then
      start_recompute(n, from, NONE);
    elsif !g.pending then
      g.pending := true;
      g.pending_trigger := from;
    elsif g.pending_trigger != from then
      g.pending_trigger := NONE;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Input unit
-- ----------------------------------------------------------------------------

procedure append(n: node_t; i: port_t; v: vc_t; f: flit_t; route: code_t; has_route: boolean);
begin
  alias u: input[vcx(n, i, v)] do
    assert u.count < DEPTH "flit written into a full VC";
    u.buf[u.count] := f;
    if has_route then
      u.route[u.count] := route;
    end;
    u.count := u.count + 1;
    alive := alive + 1;
  end;
end;

procedure write_poison(n: node_t; i: port_t; v: vc_t);
var f: flit_t;
begin
  alias u: input[vcx(n, i, v)] do
    f.packet := u.open;
    f.tail := true;
    f.poison := true;
    append(n, i, v, f, NONE, false);
    counted[u.open] := true;
    undefine u.open;
    u.poison_due := false;
  end;
end;

function discards(n: node_t; route: code_t): boolean;
begin
  if route = NONE then
    return true;
  end;
  if route = L then
    return false;
  end;
  return link[endx(n, route)].state = DOWN;
end;

function lookup(n: node_t; i: port_t; p: pkt_t): code_t;
var epoch: epoch_t; o: port_t;
begin
  epoch := packet_epoch[p];
  if i != L & DOWN_DROPS_OLD = 1 then
    if link[endx(n, i)].old_invalid & epoch != engine[n].epoch then
      return NONE;
    end;
  end;

  -- Only a link brought up between tiles of different epochs lets a head
  -- meet an invalid table, so any other run takes it as an error.
  if !engine[n].valid[epoch % 2] then
    assert bringup_run "head meets no valid table of its epoch";
    return NONE;
  end;
  assert engine[n].slot_epoch[epoch % 2] = epoch "head reads the table of another epoch";
  o := route_data(n, destination(p), epoch);
  assert o != i & (BRINGUP > 0 | turn_allowed(epoch, i, o)) "table data breaks the turn matrix";
  if o != L then
    if link[endx(n, o)].state = DOWN then
      return NONE;
    end;
  end;
  return o;
end;

procedure accept(n: node_t; i: port_t; v: vc_t; f: flit_t);
var route: code_t;
begin
  alias u: input[vcx(n, i, v)] do
    if is_head(f) then
      assert isundefined(u.open) "head inside an open packet";
      route := lookup(n, i, f.packet);
      if !discards(n, route) & MARKER_WAIT = 1 then
        assert packet_epoch[f.packet] >= output[vcx(n, route, v)].epoch "head of an older epoch arrives behind its VC's marker";
      end;
      append(n, i, v, f, route, true);
      if !f.tail then
        u.open := f.packet;
      end;
    else
      assert !isundefined(u.open) "body flit without its head";
      assert u.open = f.packet "body flit of another packet";
      append(n, i, v, f, NONE, false);
      if f.tail then
        undefine u.open;
      end;
    end;
  end;
end;

procedure return_credit(n: node_t; p: mport_t; v: vc_t);
var f: flit_t;
begin
  undefine f;
  if input[vcx(n, p, v)].debt then
    input[vcx(n, p, v)].debt := false;
  elsif CREDIT_WORDS = 1 then
    push_word(n, p, false, f, v, true);
  elsif link[endx(peer(n, p), opposite(p))].state = UP | link[endx(peer(n, p), opposite(p))].state = ACKED then
    assert output[vcx(peer(n, p), opposite(p), v)].credits < DEPTH "credit counter above the VC depth";
    output[vcx(peer(n, p), opposite(p), v)].credits := output[vcx(peer(n, p), opposite(p), v)].credits + 1;
  end;
end;

procedure free_slot(n: node_t; i: port_t; v: vc_t);
begin
  alias u: input[vcx(n, i, v)] do
    for k: slot_t do
      undefine u.buf[k];
      undefine u.route[k];
      if k + 1 < u.count then
        u.buf[k] := u.buf[k + 1];
        if is_head(u.buf[k]) then
          u.route[k] := u.route[k + 1];
        end;
      end;
    end;
    u.count := u.count - 1;
    alive := alive - 1;
    if i != L then
      if link[endx(n, i)].state = UP then
        return_credit(n, i, v);
      end;
    end;
    if u.poison_due then
      write_poison(n, i, v);
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Output side and delivery
-- ----------------------------------------------------------------------------

procedure deliver(n: node_t; v: vc_t; f: flit_t);
begin
  assert destination(f.packet) = n "packet delivered to the wrong node";
  if f.poison then
    assert ni_open[n][v] = f.packet "poisoned tail without its packet";
    poisoned[f.packet] := true;
    ni_open[n][v] := 0;
    return;
  end;
  assert f.seq = delivered[f.packet] "flits of a packet out of order";
  if f.seq = 0 then
    assert ni_open[n][v] = 0 "head inside an open packet at the NI";
    for q: pkt_t do
      if q > f.packet & same_flow(q, f.packet) then
        assert delivered[q] = 0 "packets of one flow out of order";
      end;
    end;
  end;
  delivered[f.packet] := delivered[f.packet] + 1;
  if f.tail then
    ni_open[n][v] := 0;
  else
    ni_open[n][v] := f.packet;
  end;
end;

procedure transmit(n: node_t; o: port_t; v: vc_t; f: flit_t);
begin
  assert packet_epoch[f.packet] = output[vcx(n, o, v)].epoch | MARKER_WAIT = 0 "flit on the wrong side of its VC's marker";
  if o = L then
    deliver(n, v, f);
  else
    output[vcx(n, o, v)].credits := output[vcx(n, o, v)].credits - 1;
    push_word(n, o, true, f, v, false);
  end;
end;

function can_send(n: node_t; o: port_t; v: vc_t): boolean;
begin
  if o = L then
    return true;
  end;
  return (link[endx(n, o)].state = UP | link[endx(n, o)].state = ACKED)
         & output[vcx(n, o, v)].credits > 0 & word_count[endx(n, o)] < WCAP;
end;

function head_entry(n: node_t; i: port_t; v: vc_t): entry_t;
var e: entry_t;
begin
  undefine e;
  e.flit := input[vcx(n, i, v)].buf[0];
  if is_head(e.flit) then
    e.route := input[vcx(n, i, v)].route[0];
  end;
  return e;
end;

function can_read(n: node_t; i: port_t; v: vc_t): boolean;
var e: entry_t; o: port_t;
begin
  alias u: input[vcx(n, i, v)] do
    if u.count = 0 then
      return false;
    end;
    e := head_entry(n, i, v);
    switch u.mode
    case VC_DROPPING:
      return true;
    case VC_SENDING:
      return can_send(n, u.out, v);
    else
      assert is_head(e.flit) "idle VC does not start with a head";
      if discards(n, e.route) then
        return true;
      end;
      o := e.route;
      if output[vcx(n, o, v)].owner != NONE then
        return false;
      end;
      if MARKER_WAIT = 1 then
        if output[vcx(n, o, v)].mark != packet_epoch[e.flit.packet] % 2 then
          return false;
        end;
      elsif o != L then
        if engine[n].ready[o] < packet_epoch[e.flit.packet] then
          return false;
        end;
      end;
      return can_send(n, o, v);
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Link state changes
-- ----------------------------------------------------------------------------

procedure leave_up(n: node_t; p: mport_t);
begin
  for v: vc_t do
    alias u: input[vcx(n, p, v)] do
      u.debt := false;
      if !isundefined(u.open) then
        if u.count < DEPTH then
          write_poison(n, p, v);
        else
          u.poison_due := true;
        end;
      end;
    end;
    alias x: output[vcx(n, p, v)] do
      x.credits := 0;
      if x.owner != NONE then
        input[vcx(n, x.owner, v)].mode := VC_DROPPING;
        undefine input[vcx(n, x.owner, v)].out;
        counted[x.packet] := true;
        x.owner := NONE;
        undefine x.packet;
      end;
    end;
  end;
end;

procedure enter_up(n: node_t; p: mport_t);
begin
  for v: vc_t do
    alias u: input[vcx(n, p, v)] do
      if u.poison_due then
        u.debt := true;
      end;
      for k: slot_t do
        if k >= u.count then
          return_credit(n, p, v);
        end;
      end;
    end;
  end;
  link[endx(n, p)].state := UP;
end;

procedure start_training(n: node_t; p: mport_t);
begin
  leave_up(n, p);
  link[endx(n, p)].state := TRAIN;
  send_message(n, p, TRAIN_REQ, 0, false);
end;

procedure go_down(n: node_t; p: mport_t);
begin
  if link[endx(n, p)].state = UP | (link[endx(n, p)].state = ACKED & LEAVE_ACKED = 1) then
    leave_up(n, p);
  end;
  link[endx(n, p)].state := DOWN;
  if engine[n].state = CHANGEOVER then
    link[endx(n, p)].old_invalid := true;
  end;
  trigger_recompute(n, NONE);
end;

-- Link up from DOWN: TABLES_READY again during a changeover, retirement
-- hold, and a recomputation.
procedure came_up(n: node_t; p: mport_t);
begin
  alias k: link[endx(n, p)] do
    if k.bringup then
      k.bringup := false;
      k.hold := true;
      if engine[n].state = CHANGEOVER then
        send_message(n, p, TABLES_READY, engine[n].epoch, true);
      end;
      trigger_recompute(n, NONE);
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Markers and retirement
-- ----------------------------------------------------------------------------

function delivered_marker(n: node_t; i: port_t; v: vc_t): boolean;
begin
  if i = L then
    return engine[n].inject = engine[n].epoch;
  end;
  if link[endx(n, i)].state = DOWN then
    return true;
  end;
  if link[endx(n, i)].state = UP & seen_mark(n, i, v) = engine[n].epoch % 2 then
    assert seen_epoch(n, i, v) = engine[n].epoch "received marker stands for another epoch";
    return true;
  end;
  return false;
end;

function holds_old(n: node_t; o: port_t; v: vc_t): boolean;
begin
  if output[vcx(n, o, v)].owner != NONE then
    if packet_epoch[output[vcx(n, o, v)].packet] != engine[n].epoch then
      return true;
    end;
  end;
  for i: port_t do
    for k: slot_t do
      if k < input[vcx(n, i, v)].count then
        alias f: input[vcx(n, i, v)].buf[k] do
          if is_head(f) then
            if input[vcx(n, i, v)].route[k] = o & packet_epoch[f.packet] != engine[n].epoch then
              return true;
            end;
          end;
        end;
      end;
    end;
  end;
  return false;
end;

function marker_ready(n: node_t; o: port_t; v: vc_t): boolean;
begin
  if o != L then
    if link[endx(n, o)].state = DOWN then
      if DOWN_OUTPUT_WAITS = 0 then
        return true;
      end;
    elsif engine[n].ready[o] != engine[n].epoch & engine[n].member[o] then
      return false;
    end;
  end;
  for i: port_t do
    if has_port(n, i) & feeds(engine[n].epoch - 1, i, o) then
      if !delivered_marker(n, i, v) then
        return false;
      end;
    end;
  end;
  return !holds_old(n, o, v);
end;

function can_retire(n: node_t): boolean;
begin
  for q: mport_t do
    alias k: link[endx(n, q)] do
      if k.hold | (k.bringup & k.state != DOWN) then
        return false;
      end;
    end;
  end;
  for p: port_t do
    if has_port(n, p) then
      for v: vc_t do
        if output[vcx(n, p, v)].epoch != engine[n].epoch | !delivered_marker(n, p, v) then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

procedure check_retire(n: node_t);
begin
  for i: port_t do
    for v: vc_t do
      alias u: input[vcx(n, i, v)] do
        for k: slot_t do
          if k < u.count then
            if is_head(u.buf[k]) & packet_epoch[u.buf[k].packet] != engine[n].epoch then
              assert discards(n, u.route[k]) "old epoch retires with an old head waiting";
            end;
          end;
        end;
        if u.mode = VC_SENDING & i != L then
          assert packet_epoch[output[vcx(n, u.out, v)].packet] = engine[n].epoch "old epoch retires with an old packet in progress";
        end;
      end;
    end;
    if i != L then
      if link[endx(n, i)].state = UP then
        alias s: peer(n, i) do
          for k := 0 to WCAP - 1 do
            if k < word_count[endx(s, opposite(i))] then
              if !isundefined(words[endx(s, opposite(i))][k].flit.packet) then
                assert packet_epoch[words[endx(s, opposite(i))][k].flit.packet] = engine[n].epoch "old epoch retires with an old flit on its way";
              end;
            end;
          end;
        end;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Sideband messages
-- ----------------------------------------------------------------------------

procedure receive_message(n: node_t; p: mport_t; m: msg_t);
var x: exchange_t;
begin
  alias k: link[endx(n, p)] do
  alias g: engine[n] do
    switch m.kind
    case TRAIN_REQ:
      switch k.state
      case DOWN:
        if k.bringup then
          k.state := ACKED;
          send_message(n, p, TRAIN_ACK, 0, false);
        end;
      case UP:
        leave_up(n, p);
        k.state := ACKED;
        send_message(n, p, TRAIN_ACK, 0, false);
      case TRAIN:
        k.state := ACKED;
        send_message(n, p, TRAIN_ACK, 0, false);
      else
        error "TRAIN_REQ on an ACKED link";
      end;

    case TRAIN_ACK:
      switch k.state
      case DOWN, UP:
      case TRAIN:
        enter_up(n, p);
        send_message(n, p, TRAIN_DONE, 0, false);
        came_up(n, p);
      else
        if CROSSING_ACK = 0 then
          error "TRAIN_ACK on an ACKED link";
        end;
        enter_up(n, p);
        send_message(n, p, TRAIN_DONE, 0, false);
        came_up(n, p);
      end;

    case TRAIN_DONE:
      -- in TRAIN it is the late answer of a crossing training, counted and dropped
      switch k.state
      case DOWN, UP, TRAIN:
      else
        enter_up(n, p);
        came_up(n, p);
      end;

    case FAULT:
      if k.state = DOWN then
        return;
      end;

      -- earlier rule, other epochs counted and dropped
      if FAULT_BY_EPOCH = 0 then
        if g.state = IDLE then
          if m.arg = g.epoch + 1 then
            start_recompute(n, p, NONE);
          end;
        elsif m.arg = g.epoch then
          if !g.member[p] then
            g.skip[p] := true;
          end;
        elsif m.arg = g.epoch + 1 & g.state = CHANGEOVER then
          trigger_recompute(n, p);
        end;
        return;
      end;

      -- same, ahead, behind or apart of the exchange epoch
      if g.state = IDLE then
        x := g.epoch + 1;
      else
        x := g.epoch;
      end;
      if m.arg = x then
        if g.state = IDLE then
          start_recompute(n, p, NONE);
        elsif !g.member[p] then
          g.skip[p] := true;
        end;
      elsif m.arg = x + 1 then
        if g.state = IDLE then
          start_recompute(n, NONE, p);
          g.pending := true;
          g.pending_trigger := p;
        else
          if g.state != CHANGEOVER then
            g.member[p] := false;
            g.ahead[p] := true;
          end;
          trigger_recompute(n, p);
        end;
      elsif m.arg + 1 = x then
        g.skip[p] := true;
      else
        error "FAULT from a tile two or more epochs apart";
      end;

    case TABLES_READY:
      if k.state = DOWN then
        return;
      end;
      g.skip[p] := false;
      if m.arg = g.epoch | m.arg = g.epoch + 1 | (m.arg + 1 = g.epoch & g.state != IDLE) then
        g.ready[p] := m.arg;
        if m.arg = g.epoch & !g.distance[p] & (g.state = WAIT | g.state = ROUNDS_WAIT) then
          g.member[p] := false;
        end;
        return;
      end;
      if FAULT_BY_EPOCH = 1 then
        error "TABLES_READY for an unexpected epoch";
      end;

    case DISTANCE:
      if k.state = DOWN | g.skip[p] then
        return;
      end;
      if g.state = WAIT | g.state = ROUNDS_WAIT | (g.state = CHANGEOVER & g.pending) then
        assert !g.distance[p] "second DISTANCE in one round";
        g.distance[p] := true;
        g.distance_epoch[p] := m.arg;
        return;
      end;
      -- A DISTANCE sent while this end was DOWN can follow its FAULT,
      -- which was dropped, onto a link in bring-up. It is counted in
      -- PROTOCOL_ERRORS and dropped.
      if FAULT_BY_EPOCH = 1 & !k.bringup then
        error "DISTANCE outside a recomputation";
      end;
    end;
  end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Checks
-- ----------------------------------------------------------------------------

function all_quiet(): boolean;
begin
  if alive != 0 then
    return false;
  end;
  for p: pkt_t do
    if sent[p] != length(p) then
      return false;
    end;
  end;
  for n: node_t do
    if engine[n].state != IDLE | engine[n].pending then
      return false;
    end;
    for q: mport_t do
      if msg_count[endx(n, q)] != 0 | link[endx(n, q)].state = TRAIN | link[endx(n, q)].state = ACKED then
        return false;
      end;
    end;
  end;
  return true;
end;

-- Every tile idle on one epoch, every link up and no message on its way
function settled(): boolean;
begin
  for n: node_t do
    if engine[n].state != IDLE | engine[n].pending then
      return false;
    end;
    for q: mport_t do
      if has_port(n, q) then
        if link[endx(n, q)].state != UP | msg_count[endx(n, q)] != 0
           | engine[peer(n, q)].epoch != engine[n].epoch then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

function credits_balance(n: node_t; p: mport_t; v: vc_t): boolean;
var total: 0..8 * DEPTH; s: node_t; q: mport_t;
begin
  s := peer(n, p);
  q := opposite(p);
  total := output[vcx(n, p, v)].credits + flight[vcx(n, p, v)] + input[vcx(s, q, v)].count + returning[vcx(s, q, v)];
  if input[vcx(s, q, v)].poison_due & !input[vcx(s, q, v)].debt then
    total := total + 1;
  end;
  return total = DEPTH;
end;

procedure check_credits(n: node_t; p: mport_t);
begin
  if link[endx(n, p)].state = UP & link[endx(peer(n, p), opposite(p))].state = UP then
    for v: vc_t do
      assert credits_balance(n, p, v) "credits, flits in flight and occupancy do not add up to the depth";
      assert credits_balance(peer(n, p), opposite(p), v) "credits, flits in flight and occupancy do not add up to the depth";
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

-- Line runs: 0 a retrain, 1 a software recomputation, 2 a fault and a second
-- fault, 3 a retrain of a-b during a recomputation for b-c, 4 a retrain of a-b
-- and a fault of a-b. The mesh has one run, a software recomputation with the
-- four packets of the cycle a-b-e-d. Runs 6 (two tiles) and 7 (three) start
-- with a-b DOWN. b may be released once, and either end of a-b may write its
-- bring-up bit at any time.
ruleset run: 0..RUNS-1 do
startstate "links up, epoch 0"
begin
  undefine input;
  undefine output;
  undefine link;
  undefine words;
  undefine sideband;
  undefine engine;
  undefine packet_epoch;

  for n: node_t do
    for p: port_t do
      for v: vc_t do
        input[vcx(n, p, v)].count := 0;
        input[vcx(n, p, v)].poison_due := false;
        input[vcx(n, p, v)].debt := false;
        input[vcx(n, p, v)].mode := VC_IDLE;
        output[vcx(n, p, v)].owner := NONE;
        output[vcx(n, p, v)].credits := (p = L | starts_down(n, p)) ? 0 : DEPTH;
        output[vcx(n, p, v)].mark := 0;
        output[vcx(n, p, v)].epoch := 0;
      end;
    end;
    for q: mport_t do
      link[endx(n, q)].state := (has_port(n, q) & !starts_down(n, q)) ? UP : DOWN;
      link[endx(n, q)].bringup := false;
      link[endx(n, q)].hold := false;
      link[endx(n, q)].old_invalid := false;
      word_count[endx(n, q)] := 0;
      for v: vc_t do
        flight[vcx(n, q, v)] := 0;
        returning[vcx(n, q, v)] := 0;
      end;
      msg_count[endx(n, q)] := 0;
    end;
    alias g: engine[n] do
      g.state := IDLE;
      g.epoch := 0;
      g.inject := 0;
      g.valid[0] := true;
      g.valid[1] := false;
      g.slot_epoch[0] := 0;
      g.trigger := NONE;
      g.pending := false;
      g.pending_trigger := NONE;
      for q: mport_t do
        g.distance[q] := false;
        g.ready[q] := 0;
        g.member[q] := true;
        g.ahead[q] := false;
        g.skip[q] := false;
      end;
    end;
    for v: vc_t do
      ni_open[n][v] := 0;
    end;
  end;

  alive := 0;
  crc_left := 0;
  crc_at_a := false;
  hb_ends := 0;
  hb_left := 0;
  release_left := 0;
  auto_release := false;
  rounds := true;
  link_faults := true;
  bringup_run := false;
  switch run + FIRST_RUN
  case 0:
    crc_left := 1;
  case 1:
    release_left := 1;
    link_faults := false;
  case 2:
    hb_left := 2;
    auto_release := true;
    rounds := false;
  case 3:
    crc_left := 1;
    crc_at_a := true;
    hb_left := 1;
    hb_ends := 1;
    auto_release := true;
  case 4:
    crc_left := 1;
    crc_at_a := true;
    hb_left := 1;
    hb_ends := 2;
    auto_release := true;
  case 5:
    release_left := 1;
    link_faults := false;
  case 6, 7:
    release_left := 1;
    link_faults := false;
    bringup_run := true;
  end;

  -- packets that a run leaves out count as done
  for p: pkt_t do
    sent[p] := 0;
    delivered[p] := 0;
    poisoned[p] := false;
    counted[p] := false;
    crc_lost[p] := false;
    if (run = 2 | run = 4) & p > 1 | run = 3 then
      sent[p] := length(p);
      counted[p] := true;
    end;
  end;
end;
end;

-- ----------------------------------------------------------------------------
-- Traffic
-- ----------------------------------------------------------------------------

ruleset p: pkt_t do
  rule "inject"
    sent[p] < length(p)
    & input[vcx(source(p), L, packet_vc(p))].count < DEPTH
    & (forall q: pkt_t do (q < p & source(q) = source(p)) -> sent[q] = length(q) end)
    & (MESH = 0 | engine[source(p)].inject = planned_epoch(p))
  ==>
  var f: flit_t;
  begin
    if sent[p] = 0 then
      packet_epoch[p] := engine[source(p)].inject;
    end;
    f.packet := p;
    f.seq := sent[p];
    f.tail := sent[p] = length(p) - 1;
    f.poison := false;
    accept(source(p), L, packet_vc(p), f);
    sent[p] := sent[p] + 1;
  end;
end;

ruleset n: node_t; i: port_t; v: vc_t do
  rule "read"
    has_port(n, i) & can_read(n, i, v)
  ==>
  var e: entry_t; o: port_t;
  begin
    alias u: input[vcx(n, i, v)] do
      e := head_entry(n, i, v);
      free_slot(n, i, v);
      switch u.mode
      case VC_DROPPING:
        if e.flit.tail then
          u.mode := VC_IDLE;
        end;
      case VC_SENDING:
        o := u.out;
        assert output[vcx(n, o, v)].owner = i "flit sent by a packet that does not own the VC";
        transmit(n, o, v, e.flit);
        if e.flit.tail then
          output[vcx(n, o, v)].owner := NONE;
          undefine output[vcx(n, o, v)].packet;
          u.mode := VC_IDLE;
          undefine u.out;
        end;
      else
        if discards(n, e.route) then
          counted[e.flit.packet] := true;
          if !e.flit.tail then
            u.mode := VC_DROPPING;
          end;
        else
          o := e.route;
          transmit(n, o, v, e.flit);
          if !e.flit.tail then
            output[vcx(n, o, v)].owner := i;
            output[vcx(n, o, v)].packet := e.flit.packet;
            u.mode := VC_SENDING;
            u.out := o;
          end;
        end;
      end;
    end;
    for q: mport_t do
      if has_port(n, q) then
        check_credits(n, q);
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Link words
-- ----------------------------------------------------------------------------

ruleset n: node_t; p: mport_t do
  rule "receive word"
    has_port(n, p) & word_count[endx(peer(n, p), opposite(p))] > 0
  ==>
  var w: word_t; has_flit: boolean;
  begin
    w := words[endx(peer(n, p), opposite(p))][0];
    pop_word(peer(n, p), opposite(p));
    has_flit := !isundefined(w.flit.packet);
    if link[endx(n, p)].state = UP then
      if w.credit then
        assert output[vcx(n, p, w.vc)].credits < DEPTH "credit counter above the VC depth";
        output[vcx(n, p, w.vc)].credits := output[vcx(n, p, w.vc)].credits + 1;
      end;
      if has_flit then
        accept(n, p, w.vc, w.flit);
      end;
    elsif link[endx(n, p)].state = ACKED then
      assert !has_flit "flit arrives before the link is up";
      if w.credit then
        assert output[vcx(n, p, w.vc)].credits < DEPTH "credit counter above the VC depth";
        output[vcx(n, p, w.vc)].credits := output[vcx(n, p, w.vc)].credits + 1;
      end;
    elsif has_flit then
      if is_head(w.flit) & COUNT_IGNORED = 1 then
        counted[w.flit.packet] := true;
      end;
    end;
    check_credits(n, p);
  end;

  rule "crc error"
    crc_left > 0 & has_port(n, p) & crc_error_at(n, p) & link[endx(n, p)].state = UP
  ==>
  var w: word_t;
  begin
    crc_left := crc_left - 1;
    if word_count[endx(peer(n, p), opposite(p))] > 0 then
      w := words[endx(peer(n, p), opposite(p))][0];
      pop_word(peer(n, p), opposite(p));
      if !isundefined(w.flit.packet) then
        if is_head(w.flit) then
          crc_lost[w.flit.packet] := true;
        end;
      end;
    end;
    start_training(n, p);
    check_credits(n, p);
  end;

  -- a neighbour in DOWN or TRAIN sends idle words with an inverted CRC
  rule "failing idle word"
    link_faults & has_port(n, p) & link[endx(n, p)].state = UP
    & (link[endx(peer(n, p), opposite(p))].state = DOWN | link[endx(peer(n, p), opposite(p))].state = TRAIN)
    & word_count[endx(peer(n, p), opposite(p))] = 0
  ==>
  begin
    start_training(n, p);
    check_credits(n, p);
  end;

  rule "heartbeat loss"
    hb_left > 0 & heartbeat_lost_at(n, p) & link[endx(n, p)].state != DOWN
  ==>
  begin
    hb_left := hb_left - 1;
    go_down(n, p);
    check_credits(n, p);
  end;

  rule "train timeout"
    link_faults & has_port(n, p) & (link[endx(n, p)].state = TRAIN | link[endx(n, p)].state = ACKED)
    & link[endx(peer(n, p), opposite(p))].state = DOWN
  ==>
  begin
    go_down(n, p);
    check_credits(n, p);
  end;

  rule "receive message"
    MESSAGES = 1 & has_port(n, p) & msg_count[endx(peer(n, p), opposite(p))] > 0
    & word_count[endx(peer(n, p), opposite(p))] = 0
  ==>
  var m: msg_t;
  begin
    m := sideband[endx(peer(n, p), opposite(p))][0];
    pop_message(peer(n, p), opposite(p));
    receive_message(n, p, m);
    check_credits(n, p);
  end;

  rule "bring-up"
    bringup_run & has_port(n, p) & link[endx(n, p)].state = DOWN & !link[endx(n, p)].bringup
  ==>
  begin
    link[endx(n, p)].bringup := true;
    link[endx(n, p)].state := TRAIN;
    send_message(n, p, TRAIN_REQ, 0, false);
  end;

  rule "retirement hold ends"
    link[endx(n, p)].hold
  ==>
  begin
    link[endx(n, p)].hold := false;
  end;
end;

-- ----------------------------------------------------------------------------
-- Engine
-- ----------------------------------------------------------------------------

ruleset n: node_t do
  rule "software release in idle"
    release_left > 0 & n = 1 & engine[n].state = IDLE
    & (MESH = 0 | forall p: pkt_t do planned_epoch(p) = 0 -> sent[p] = length(p) end)
  ==>
  begin
    release_left := release_left - 1;
    start_recompute(n, NONE, NONE);
  end;

  rule "release"
    engine[n].state = WAIT
  ==>
  begin
    release(n);
  end;

  rule "fault reaches the tile"
    MESSAGES = 0 & !engine[n].pending
    & (engine[n].state = IDLE | engine[n].state = CHANGEOVER)
    & (exists q: mport_t do live(n, q) & engine[peer(n, q)].epoch = engine[n].epoch + 1 end)
  ==>
  var from: code_t;
  begin
    for q: mport_t do
      if live(n, q) & engine[peer(n, q)].epoch = engine[n].epoch + 1 then
        from := q;
      end;
    end;
    trigger_recompute(n, from);
  end;

  rule "rounds done"
    engine[n].state = ROUNDS_WAIT
    & (forall q: mport_t do engine[n].member[q] & live(n, q) -> engine[n].distance[q] end)
  ==>
  begin
    for q: mport_t do
      if engine[n].member[q] & live(n, q) then
        assert engine[n].distance_epoch[q] = engine[n].epoch "DISTANCE of one epoch used in another epoch's exchange";
      end;
    end;
    write_tables(n);
  end;

  -- every output VC whose marker is due sends it in the same step
  rule "send markers"
    engine[n].state = CHANGEOVER
    & (exists o: port_t do exists v: vc_t do
         has_port(n, o) & output[vcx(n, o, v)].epoch != engine[n].epoch & marker_ready(n, o, v)
       end end)
  ==>
  begin
    for o: port_t do
      for v: vc_t do
        if has_port(n, o) & output[vcx(n, o, v)].epoch != engine[n].epoch then
          if marker_ready(n, o, v) then
            output[vcx(n, o, v)].mark := engine[n].epoch % 2;
            output[vcx(n, o, v)].epoch := engine[n].epoch;
          end;
        end;
      end;
    end;
  end;

  rule "retire"
    engine[n].state = CHANGEOVER & can_retire(n)
  ==>
  begin
    check_retire(n);
    engine[n].valid[(engine[n].epoch + 1) % 2] := false;
    engine[n].state := IDLE;
    for q: mport_t do
      link[endx(n, q)].old_invalid := false;
    end;
    if engine[n].pending then
      engine[n].pending := false;
      start_recompute(n, engine[n].pending_trigger, NONE);
    end;
  end;
end;

rule "quiet"
  all_quiet()
==>
begin
  for p: pkt_t do
    assert delivered[p] = length(p) | counted[p] | crc_lost[p] "packet lost without a count";
  end;
  for n: node_t do
    for q: mport_t do
      if has_port(n, q) then
        if link[endx(n, q)].state = UP & link[endx(peer(n, q), opposite(q))].state = UP then
          assert engine[n].epoch = engine[peer(n, q)].epoch "tiles at rest on different epochs";
        end;
      end;
    end;
  end;
end;

liveness "traffic drains and every tile settles on one epoch, links up"
  !bringup_run | (settled() & all_quiet());
