-- Stronsay-L2 sub-bank pipeline, one cycle per rule, against a sequential reference

const
  -- Set to true to take a t-2 forward from the result register instead of the
  -- previous-result register. The check must then fail (A to X, B to Y, C to X).
  DROP_SECOND_FORWARD : false;

  FULL : 3;
  MAX_WAIT : 2;

type
  core_t : scalarset(2);
  word_t : scalarset(3);
  value_t : 0..3;
  lanes_t : 0..3;
  wait_t : 0..MAX_WAIT;
  op_t : enum { LOAD, STORE, ADD, LR, SC };
  source_t : enum { FROM_SRAM, FROM_RESULT, FROM_PREVIOUS, FROM_NONE };

  request_t : record
    valid : boolean;
    core : core_t;
    op : op_t;
    word : word_t;
    be : lanes_t;
    data : value_t;
  end;

  execute_t : record
    valid : boolean;
    op : op_t;
    word : word_t;
    be : lanes_t;
    data : value_t;
    source : source_t;
    success : boolean;
    writes : boolean;
    expected : value_t;
  end;

  result_t : record
    write : boolean;
    word : word_t;
    value : value_t;
  end;

  reservation_t : record
    valid : boolean;
    word : word_t;
  end;

var
  -- sub-bank
  sram : array [word_t] of value_t;
  sram_read : value_t;
  table : array [core_t] of reservation_t;
  head : request_t;
  head_wait : wait_t;
  execute : execute_t;
  result : result_t;
  previous : result_t;

  -- sequential reference
  reference : array [word_t] of value_t;
  reference_table : array [core_t] of reservation_t;

-- byte-enable merge, one bit per lane
function merge(old : value_t; data : value_t; be : lanes_t) : value_t;
var lane_value : value_t;
begin
  lane_value := 0;
  for lane : 0..1 do
    if (be >> lane) % 2 = 1 then
      lane_value := lane_value + ((data >> lane) % 2) * (1 << lane);
    else
      lane_value := lane_value + ((old >> lane) % 2) * (1 << lane);
    endif;
  endfor;
  return lane_value;
end;

function plus(old : value_t; data : value_t) : value_t;
begin
  return (old + data) % 4;
end;

-- reference: the request executed atomically in issue order
function reference_step(request : request_t) : value_t;
var old : value_t;
var passed : boolean;
begin
  old := reference[request.word];

  switch request.op
  case LOAD:
    return old;

  case LR:
    reference_table[request.core].valid := true;
    reference_table[request.core].word := request.word;
    return old;

  case STORE, ADD:
    if request.op = STORE then
      reference[request.word] := merge(old, request.data, request.be);
    else
      reference[request.word] := plus(old, request.data);
    endif;
    for c : core_t do
      if reference_table[c].valid & reference_table[c].word = request.word then
        undefine reference_table[c];
        reference_table[c].valid := false;
      endif;
    endfor;
    if request.op = STORE then
      return 0;
    endif;
    return old;

  case SC:
    passed := reference_table[request.core].valid
              & reference_table[request.core].word = request.word;
    undefine reference_table[request.core];
    reference_table[request.core].valid := false;
    if !passed then
      return 1;
    endif;
    reference[request.word] := merge(old, request.data, request.be);
    for c : core_t do
      if reference_table[c].valid & reference_table[c].word = request.word then
        undefine reference_table[c];
        reference_table[c].valid := false;
      endif;
    endfor;
    return 0;
  endswitch;
end;

-- one clock cycle; offered is the request that reaches the queue head this cycle
procedure cycle(offered : request_t);
var request : request_t;
var entry : execute_t;
var operand : value_t;
var response : value_t;
var new_value : value_t;
var port_busy : boolean;
var source : source_t;
var reads : boolean;
var plain_write : boolean;
var success : boolean;
var next_read : value_t;
var next_result : result_t;
begin
  undefine next_read;
  undefine next_result;
  next_result.write := false;
  undefine entry;
  entry.valid := false;

  -- port slot t is held by the write of a read-modify-write issued at t-2
  port_busy := result.write;

  -- execute and response register
  if execute.valid then
    switch execute.source
    case FROM_SRAM:
      assert !isundefined(sram_read) "SRAM read data used outside its cycle";
      operand := sram_read;
    case FROM_RESULT:
      assert result.write "forward from an empty result register";
      operand := result.value;
    case FROM_PREVIOUS:
      if DROP_SECOND_FORWARD then
        operand := result.value;
      else
        assert previous.write "forward from an empty previous-result register";
        operand := previous.value;
      endif;
    case FROM_NONE:
      undefine operand;
    endswitch;

    switch execute.op
    case LOAD, LR:
      response := operand;
    case STORE:
      response := 0;
      if execute.writes then
        if execute.be = FULL then
          new_value := execute.data;
        else
          new_value := merge(operand, execute.data, execute.be);
        endif;
      endif;
    case ADD:
      response := operand;
      new_value := plus(operand, execute.data);
    case SC:
      if execute.success then
        response := 0;
      else
        response := 1;
      endif;
      if execute.writes then
        if execute.be = FULL then
          new_value := execute.data;
        else
          new_value := merge(operand, execute.data, execute.be);
        endif;
      endif;
    endswitch;

    assert response = execute.expected "response differs from the reference";

    if execute.writes then
      next_result.write := true;
      next_result.word := execute.word;
      next_result.value := new_value;
    endif;
  endif;

  -- write-back from the result register
  if result.write then
    sram[result.word] := result.value;
  endif;

  -- issue
  if head.valid then
    request := head;
  else
    request := offered;
  endif;

  if request.valid then
    -- youngest pending writer to the same word
    if execute.valid & execute.writes & execute.word = request.word then
      source := FROM_RESULT;
    elsif result.write & result.word = request.word then
      source := FROM_PREVIOUS;
    else
      source := FROM_SRAM;
    endif;

    success := request.op = SC
               & table[request.core].valid
               & table[request.core].word = request.word;

    reads := false;
    plain_write := false;
    entry.writes := false;
    switch request.op
    case LOAD, LR:
      reads := true;
    case ADD:
      reads := true;
      entry.writes := true;
    case STORE:
      if request.be = FULL & source = FROM_SRAM then
        plain_write := true;
      else
        reads := request.be != FULL;
        entry.writes := true;
      endif;
    case SC:
      if success then
        if request.be = FULL & source = FROM_SRAM then
          plain_write := true;
        else
          reads := request.be != FULL;
          entry.writes := true;
        endif;
      endif;
    endswitch;

    if source = FROM_SRAM & (reads | plain_write) & port_busy then
      -- wait for a free port slot
      assert head_wait < MAX_WAIT "queue head waits too long";
      head := request;
      head_wait := head_wait + 1;
    else
      assert source = FROM_SRAM | !head.valid "forwarded request waited";

      -- reservation table at issue
      switch request.op
      case LR:
        table[request.core].valid := true;
        table[request.core].word := request.word;
      case SC:
        undefine table[request.core];
        table[request.core].valid := false;
      endswitch;
      if request.op = STORE | request.op = ADD | success then
        for c : core_t do
          if table[c].valid & table[c].word = request.word then
            undefine table[c];
            table[c].valid := false;
          endif;
        endfor;
      endif;

      -- SRAM port in the issue cycle
      if source = FROM_SRAM & reads then
        next_read := sram[request.word];
      endif;
      if plain_write then
        sram[request.word] := request.data;
      endif;

      entry.valid := true;
      entry.op := request.op;
      entry.word := request.word;
      entry.be := request.be;
      entry.data := request.data;
      entry.success := success;
      if source = FROM_SRAM & !reads then
        entry.source := FROM_NONE;
      elsif request.op = STORE & request.be = FULL then
        entry.source := FROM_NONE;
      elsif request.op = SC & (!success | request.be = FULL) then
        entry.source := FROM_NONE;
      else
        entry.source := source;
      endif;
      entry.expected := reference_step(request);

      undefine head;
      head.valid := false;
      head_wait := 0;
    endif;
  endif;

  -- register edge
  if result.write then
    previous := result;
  else
    undefine previous;
    previous.write := false;
  endif;
  if DROP_SECOND_FORWARD & !next_result.write & !isundefined(result.word) then
    -- a gated result register keeps its last value
    next_result.word := result.word;
    next_result.value := result.value;
  endif;
  result := next_result;
  execute := entry;
  if isundefined(next_read) then
    undefine sram_read;
  else
    sram_read := next_read;
  endif;
  if !execute.valid then
    undefine execute;
    execute.valid := false;
  endif;
end;

startstate "empty sub-bank"
  for w : word_t do
    sram[w] := 0;
    reference[w] := 0;
  endfor;
  for c : core_t do
    undefine table[c];
    table[c].valid := false;
    undefine reference_table[c];
    reference_table[c].valid := false;
  endfor;
  undefine sram_read;
  undefine head;
  head.valid := false;
  head_wait := 0;
  undefine execute;
  execute.valid := false;
  undefine result;
  result.write := false;
  undefine previous;
  previous.write := false;
end;

rule "idle cycle"
  true
==>
var nothing : request_t;
begin
  undefine nothing;
  nothing.valid := false;
  cycle(nothing);
end;

ruleset c : core_t; w : word_t; op : op_t; be : lanes_t; d : value_t do
  rule "request"
    !head.valid
    & ((op = LOAD | op = LR) -> (be = FULL & d = 0))
    & (op = ADD -> be = FULL)
  ==>
  var offered : request_t;
  begin
    offered.valid := true;
    offered.core := c;
    offered.op := op;
    offered.word := w;
    offered.be := be;
    offered.data := d;
    cycle(offered);
  end;
endruleset;

-- memory against the reference once no write to the word is in flight
invariant "memory matches the reference"
  forall w : word_t do
    ((execute.valid & execute.writes & execute.word = w)
     | (result.write & result.word = w))
    | sram[w] = reference[w]
  endforall;

invariant "reservations match the reference"
  forall c : core_t do
    table[c].valid = reference_table[c].valid
    & (table[c].valid -> table[c].word = reference_table[c].word)
  endforall;
