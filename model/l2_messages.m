-- Stronsay-L2 request, drop and response messages across two banks and two cores

const
  -- Faults for the negative runs, each must make the check fail
  DROP_ON_ARRIVAL : false;
  SC_SENDS_NO_DROP : false;
  LR_KEEPS_OTHER_SUBBANK : false;
  REJECTED_LR_DROPS : false;

  -- core 0 runs the reservation sequences, core 1 interferes
  MAX_REQUESTS : 3;
  OTHER_REQUESTS : 2;
  PORT_QUEUE_DEPTH : 2;
  BANK_QUEUE_DEPTH : 2;
  STATION_DEPTH : 2;

  -- words: X in bank 0 sub-bank 0, Z in bank 0 sub-bank 1, Y in bank 1
  X : 0;
  Z : 1;
  Y : 2;

type
  core_t : 0..1;
  bank_t : 0..1;
  word_t : 0..2;
  id_t : 0..MAX_REQUESTS-1;
  count_t : 0..MAX_REQUESTS;
  op_t : enum { WRITE, LR, SC };
  kind_t : enum { NO_LRSC, LAST_LR, LAST_SC };

  port_index_t : 0..PORT_QUEUE_DEPTH-1;
  port_count_t : 0..PORT_QUEUE_DEPTH;
  bank_index_t : 0..BANK_QUEUE_DEPTH-1;
  bank_count_t : 0..BANK_QUEUE_DEPTH;
  station_index_t : 0..STATION_DEPTH-1;
  station_count_t : 0..STATION_DEPTH;

  request_t : record
    core : core_t;
    id : id_t;
    op : op_t;
    word : word_t;
    reject : boolean;
    paired : boolean;
  end;

  bank_entry_t : record
    request : request_t;
    drop_after : array [core_t] of boolean;
  end;

  response_t : record
    core : core_t;
    id : id_t;
    bank : bank_t;
    op : op_t;
    err : boolean;
    failed : boolean;
  end;

  open_t : record
    open : boolean;
    bank : bank_t;
    op : op_t;
    reject : boolean;
  end;

  last_t : record
    kind : kind_t;
    word : word_t;
  end;

var
  -- cores and port queues at the hub
  issued : array [core_t] of count_t;
  outstanding : array [core_t] of array [id_t] of open_t;
  port_queue : array [core_t] of array [port_index_t] of request_t;
  port_count : array [core_t] of port_count_t;

  -- banks
  bank_credit : array [bank_t] of bank_count_t;
  bank_queue : array [bank_t] of array [bank_index_t] of bank_entry_t;
  bank_count : array [bank_t] of bank_count_t;
  reserved : array [word_t] of array [core_t] of boolean;

  -- responses
  response_credit : array [bank_t] of station_count_t;
  station : array [bank_t] of array [station_index_t] of response_t;
  station_count : array [bank_t] of station_count_t;

  -- ghost state in program order and serialization order
  last_lrsc : array [core_t] of last_t;
  clean : array [core_t] of array [word_t] of boolean;

function bank_of(w : word_t) : bank_t;
begin
  if w = Y then
    return 1;
  endif;
  return 0;
end;

function requests(c : core_t) : count_t;
begin
  if c = 0 then
    return MAX_REQUESTS;
  endif;
  return OTHER_REQUESTS;
end;

function is_fence(r : request_t) : boolean;
begin
  return r.op = LR | r.op = SC;
end;

-- same bank, other sub-bank; Y has no neighbour
function has_neighbour(w : word_t) : boolean;
begin
  return w != Y;
end;

function neighbour(w : word_t) : word_t;
begin
  if w = X then
    return Z;
  endif;
  return X;
end;

procedure clear_core_in_bank(b : bank_t; c : core_t);
begin
  for w : word_t do
    if bank_of(w) = b then
      reserved[w][c] := false;
    endif;
  endfor;
end;

-- a drop is applied behind everything that reached the bank before it
procedure send_drop(b : bank_t; c : core_t);
begin
  if DROP_ON_ARRIVAL | bank_count[b] = 0 then
    clear_core_in_bank(b, c);
  else
    bank_queue[b][bank_count[b] - 1].drop_after[c] := true;
  endif;
end;

procedure pop_port_queue(c : core_t; k : port_index_t);
begin
  for i : port_index_t do
    if i >= k & i < PORT_QUEUE_DEPTH - 1 then
      port_queue[c][i] := port_queue[c][i + 1];
    endif;
  endfor;
  port_count[c] := port_count[c] - 1;
  undefine port_queue[c][port_count[c]];
end;

procedure pop_station(b : bank_t; k : station_index_t);
begin
  for i : station_index_t do
    if i >= k & i < STATION_DEPTH - 1 then
      station[b][i] := station[b][i + 1];
    endif;
  endfor;
  station_count[b] := station_count[b] - 1;
  undefine station[b][station_count[b]];
end;

startstate "reset"
  for c : core_t do
    issued[c] := 0;
    for i : id_t do
      undefine outstanding[c][i];
      outstanding[c][i].open := false;
    endfor;
    undefine port_queue[c];
    port_count[c] := 0;
    undefine last_lrsc[c];
    last_lrsc[c].kind := NO_LRSC;
    for w : word_t do
      clean[c][w] := false;
      reserved[w][c] := false;
    endfor;
  endfor;
  for b : bank_t do
    bank_credit[b] := BANK_QUEUE_DEPTH;
    undefine bank_queue[b];
    bank_count[b] := 0;
    response_credit[b] := STATION_DEPTH;
    undefine station[b];
    station_count[b] := 0;
  endfor;
end;

-- core sends its next request into its hub queue
ruleset c : core_t; op : op_t; w : word_t; reject : boolean do
  rule "core request"
    issued[c] < requests(c)
    & port_count[c] < PORT_QUEUE_DEPTH
    & (reject -> (op = LR & w = Y))
    & (op = WRITE -> w != Z)
  ==>
  var r : request_t;
  begin
    r.core := c;
    r.id := issued[c];
    r.op := op;
    r.word := w;
    r.reject := reject;
    r.paired := op = SC & !reject
                & last_lrsc[c].kind = LAST_LR & last_lrsc[c].word = w;

    if !reject & op = LR then
      last_lrsc[c].kind := LAST_LR;
      last_lrsc[c].word := w;
    elsif !reject & op = SC then
      undefine last_lrsc[c];
      last_lrsc[c].kind := LAST_SC;
    endif;

    outstanding[c][issued[c]].open := true;
    outstanding[c][issued[c]].bank := bank_of(w);
    outstanding[c][issued[c]].op := op;
    outstanding[c][issued[c]].reject := reject;

    port_queue[c][port_count[c]] := r;
    port_count[c] := port_count[c] + 1;
    issued[c] := issued[c] + 1;
  end;
endruleset;

-- hub grant: oldest entry to the bank among the two oldest, LR and SC as fences
ruleset b : bank_t; c : core_t; k : port_index_t do
  rule "hub grant"
    bank_credit[b] > 0
    & k < port_count[c]
    & bank_of(port_queue[c][k].word) = b
    & (k = 1 -> (bank_of(port_queue[c][0].word) != b
                 & !is_fence(port_queue[c][0])
                 & !is_fence(port_queue[c][1])))
  ==>
  var r : request_t;
  begin
    r := port_queue[c][k];
    pop_port_queue(c, k);
    bank_credit[b] := bank_credit[b] - 1;

    assert bank_count[b] < BANK_QUEUE_DEPTH "request reaches a full bank queue";
    bank_queue[b][bank_count[b]].request := r;
    for d : core_t do
      bank_queue[b][bank_count[b]].drop_after[d] := false;
    endfor;
    bank_count[b] := bank_count[b] + 1;

    if (r.op = LR & (!r.reject | REJECTED_LR_DROPS))
       | (r.op = SC & !r.reject & !SC_SENDS_NO_DROP) then
      send_drop(1 - b, c);
    endif;
  end;
endruleset;

-- bank issue: the queue head passes the reservation table
ruleset b : bank_t do
  rule "bank issue"
    bank_count[b] > 0 & response_credit[b] > 0
  ==>
  var e : bank_entry_t;
  var r : request_t;
  var failed : boolean;
  begin
    e := bank_queue[b][0];
    r := e.request;
    failed := false;

    if !r.reject then
      switch r.op
      case WRITE:
        for d : core_t do
          reserved[r.word][d] := false;
          clean[d][r.word] := false;
        endfor;

      case LR:
        reserved[r.word][r.core] := true;
        clean[r.core][r.word] := true;
        if has_neighbour(r.word) & !LR_KEEPS_OTHER_SUBBANK then
          reserved[neighbour(r.word)][r.core] := false;
        endif;

      case SC:
        failed := !reserved[r.word][r.core];
        assert failed = !(r.paired & clean[r.core][r.word])
          "SC outcome differs from its LR and the writes in between";
        reserved[r.word][r.core] := false;
        if !failed then
          for d : core_t do
            reserved[r.word][d] := false;
            clean[d][r.word] := false;
          endfor;
        endif;
        if has_neighbour(r.word) then
          reserved[neighbour(r.word)][r.core] := false;
        endif;
      endswitch;
    endif;

    for d : core_t do
      if e.drop_after[d] then
        clear_core_in_bank(b, d);
      endif;
    endfor;

    -- response towards the hub station
    response_credit[b] := response_credit[b] - 1;
    assert station_count[b] < STATION_DEPTH "response reaches a full station";
    station[b][station_count[b]].core := r.core;
    station[b][station_count[b]].id := r.id;
    station[b][station_count[b]].bank := b;
    station[b][station_count[b]].op := r.op;
    station[b][station_count[b]].err := r.reject;
    station[b][station_count[b]].failed := failed;
    station_count[b] := station_count[b] + 1;

    -- free the queue entry and return its credit
    for i : bank_index_t do
      if i < BANK_QUEUE_DEPTH - 1 then
        bank_queue[b][i] := bank_queue[b][i + 1];
      endif;
    endfor;
    bank_count[b] := bank_count[b] - 1;
    undefine bank_queue[b][bank_count[b]];
    assert bank_credit[b] < BANK_QUEUE_DEPTH "credit returned to a full counter";
    bank_credit[b] := bank_credit[b] + 1;
  end;
endruleset;

-- hub response: a port takes either of the two oldest station entries, and the
-- core matches it to its oldest open request at that bank
ruleset b : bank_t; c : core_t; k : station_index_t do
  rule "hub response"
    k < station_count[b]
    & station[b][k].core = c
    & (k = 1 -> station[b][0].core != c)
  ==>
  var p : response_t;
  begin
    p := station[b][k];
    assert outstanding[c][p.id].open "response without an open request";
    assert outstanding[c][p.id].bank = p.bank "response from the wrong bank";
    for i : id_t do
      if i < p.id then
        assert !outstanding[c][i].open | outstanding[c][i].bank != p.bank
          "response overtakes an older request to the same bank";
      endif;
    endfor;
    assert outstanding[c][p.id].op = p.op "response echoes the wrong op";
    assert outstanding[c][p.id].reject = p.err "response has the wrong error flag";
    assert p.op = SC | !p.failed "status on a request that is not an SC";
    undefine outstanding[c][p.id];
    outstanding[c][p.id].open := false;

    pop_station(b, k);
    assert response_credit[b] < STATION_DEPTH "station credit returned to a full counter";
    response_credit[b] := response_credit[b] + 1;
  end;
endruleset;

-- every request answered and every queue empty
rule "finished"
  forall c : core_t do
    issued[c] = requests(c) & port_count[c] = 0
    & forall i : id_t do !outstanding[c][i].open endforall
  endforall
  & forall b : bank_t do bank_count[b] = 0 & station_count[b] = 0 endforall
==>
begin
end;

-- at most one reservation per core that a later SC can still use
invariant "one live reservation per core"
  forall c : core_t do
    forall w1 : word_t do
      forall w2 : word_t do
        (w1 < w2 & reserved[w1][c] & reserved[w2][c])
        -> (exists i : bank_index_t do
              i < bank_count[bank_of(w1)] & bank_queue[bank_of(w1)][i].drop_after[c]
            endexists
            | exists i : bank_index_t do
              i < bank_count[bank_of(w2)] & bank_queue[bank_of(w2)][i].drop_after[c]
            endexists)
      endforall
    endforall
  endforall;
