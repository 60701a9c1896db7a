const
  -- 0 is the design. the others are known bad: 1 clears the request and the
  -- acknowledge synchronizer with hresetn, 2 clears the held address with
  -- hresetn, 3 lets rst_n rise before any hclk edge, 4 never drops a request
  -- left over from a bus reset.
  VARIANT : 0;
  ADDRESSES : 2;
  VALUES : 3;
  IDS : 3;
  RESET_HCLK_EDGES : 4;
  KEPT_ADDRESS : 1;

type
  address_t : 0..ADDRESSES-1;
  value_t : 0..VALUES-1;
  id_t : 0..IDS-1;
  direction_t : enum { READ, WRITE };
  transfer_t : record
    direction : direction_t;
    address : address_t;
    data : value_t;
    id : id_t;
  end;
  slave_t : enum { SLAVE_IDLE, SLAVE_DATA, SLAVE_REQUEST };
  core_t : enum { CORE_IDLE, CORE_COPIED, CORE_ACKED };
  edges_t : 0..RESET_HCLK_EDGES;

var
  -- hclk domain
  hresetn : boolean;
  slave : slave_t;
  bus : transfer_t;
  request : boolean;
  held : transfer_t;
  ack_meta : boolean;
  ack_sync : boolean;
  flag_meta : boolean;
  core_reset_flag : boolean;

  -- clk domain
  rst_n : boolean;
  reset_meta : boolean;
  core_running : boolean;
  request_meta : boolean;
  request_sync : boolean;
  request_last : boolean;
  core : core_t;
  copy : transfer_t;
  ack : boolean;
  response : value_t;
  response_id : id_t;
  storage : array [address_t] of value_t;

  -- reference, not hardware
  expected : array [address_t] of value_t;
  issued : array [id_t] of transfer_t;
  open : array [id_t] of boolean;
  done : array [id_t] of boolean;
  aborted : array [id_t] of boolean;
  next_id : id_t;
  hclk_edges_in_reset : edges_t;
  resets_allowed : boolean;

-- the reference forgets a transfer that can neither be performed nor answered
procedure retire();
begin
  for id : id_t do
    if !isundefined(issued[id].id) & !open[id] & !(slave = SLAVE_REQUEST & bus.id = id) then
      undefine issued[id];
      done[id] := false;
      aborted[id] := false;
    endif;
  endfor;
end;

procedure check_response();
begin
  assert !isundefined(response_id) & response_id = bus.id & done[bus.id]
    "transfer completed with the response of another transfer";
  if bus.direction = READ then
    assert !isundefined(response) & response = expected[bus.address]
      "read did not return the last completed write";
  else
    expected[bus.address] := bus.data;
  endif;
end;

procedure hclk_edge(start : boolean; direction : direction_t; address : address_t; data : value_t);
var
  flag : boolean;
  acknowledged : boolean;
  requesting : boolean;
begin
  flag := core_reset_flag;
  acknowledged := true;
  requesting := false;

  -- acknowledge messages
  if !flag then
    acknowledged := ack_sync;
    requesting := request;
    if !acknowledged & ack_meta then
      assert requesting "acknowledge rose with no request raised";
    endif;
    if acknowledged & !ack_meta then
      assert !requesting "acknowledge fell while the request was high";
    endif;
  endif;

  -- request and held registers
  if flag then
    request := false;
  elsif requesting & acknowledged & (VARIANT != 4 | slave = SLAVE_REQUEST) then
    request := false;
  elsif !requesting & !acknowledged & hresetn & slave = SLAVE_DATA then
    assert !open[next_id] "model limit: transfer id reused while in flight";
    held := bus;
    held.id := next_id;
    bus.id := next_id;
    request := true;
    issued[next_id] := held;
    open[next_id] := true;
    done[next_id] := false;
    aborted[next_id] := false;
    next_id := (next_id + 1) % IDS;
  endif;

  -- bus transfer
  if hresetn then
    if slave != SLAVE_IDLE & flag then
      slave := SLAVE_IDLE;
      undefine bus;
    elsif slave = SLAVE_REQUEST & requesting & acknowledged then
      check_response();
      slave := SLAVE_IDLE;
      undefine bus;
    elsif slave = SLAVE_DATA & !requesting & !acknowledged then
      slave := SLAVE_REQUEST;
    elsif slave = SLAVE_IDLE & start then
      slave := SLAVE_DATA;
      bus.direction := direction;
      bus.address := address;
      if direction = WRITE then
        bus.data := data;
      endif;
    endif;
  endif;

  -- synchronizers
  if isundefined(ack_meta) then
    undefine ack_sync;
  else
    ack_sync := ack_meta;
  endif;
  ack_meta := ack;
  core_reset_flag := flag_meta;
  flag_meta := !core_running;
  if !rst_n & hclk_edges_in_reset < RESET_HCLK_EDGES then
    hclk_edges_in_reset := hclk_edges_in_reset + 1;
  endif;

  retire();
end;

procedure perform();
begin
  assert !isundefined(copy.id) & open[copy.id]
    "core half performed a transfer twice or after a core reset";
  assert copy.direction = issued[copy.id].direction & copy.address = issued[copy.id].address
    "core half performed a transfer at an address no master used";
  if copy.direction = WRITE then
    assert copy.data = issued[copy.id].data "core half wrote data no master wrote";
    storage[copy.address] := copy.data;
    if aborted[copy.id] then
      expected[copy.address] := copy.data;
    endif;
  else
    response := storage[copy.address];
  endif;
  response_id := copy.id;
  open[copy.id] := false;
  done[copy.id] := true;
end;

procedure clk_edge(ready : boolean);
var
  rise : boolean;
  fall : boolean;
begin
  if !core_running then
    core_running := reset_meta;
    reset_meta := rst_n;
    return;
  endif;

  assert !isundefined(request) "core half sampled a request that no reset has set";
  rise := request_sync & !request_last;
  fall := !request_sync & request_last;
  switch core
  case CORE_IDLE:
    assert !fall "request fell while the core half was idle";
    if rise then
      assert !isundefined(held.id) "request rose with nothing new in the held registers";
      copy := held;
      undefine held;
      core := CORE_COPIED;
    endif;
  case CORE_COPIED:
    assert !rise & !fall "request changed before the acknowledge";
    if ready then
      perform();
      undefine copy;
      ack := true;
      core := CORE_ACKED;
    endif;
  case CORE_ACKED:
    assert !rise "request rose twice";
    if fall then
      ack := false;
      undefine response;
      undefine response_id;
      core := CORE_IDLE;
    endif;
  endswitch;

  request_last := request_sync;
  request_sync := request_meta;
  request_meta := request;
  retire();
end;

startstate
begin
  -- power-up: both resets low and the unreset flops unknown
  hresetn := false;
  slave := SLAVE_IDLE;
  undefine bus;
  undefine request;
  undefine held;
  undefine ack_meta;
  undefine ack_sync;
  flag_meta := true;
  core_reset_flag := true;

  rst_n := false;
  reset_meta := false;
  core_running := false;
  request_meta := false;
  request_sync := false;
  request_last := false;
  core := CORE_IDLE;
  undefine copy;
  ack := false;
  undefine response;
  undefine response_id;
  for address : address_t do
    storage[address] := 0;
    expected[address] := 0;
  endfor;

  for id : id_t do
    undefine issued[id];
    open[id] := false;
    done[id] := false;
    aborted[id] := false;
  endfor;
  next_id := 0;
  hclk_edges_in_reset := 0;
  resets_allowed := true;
end;

-- hclk edges
rule "hclk edge"
  true
==>
begin
  hclk_edge(false, READ, 0, 0);
end;

ruleset address : address_t do
  rule "hclk edge, master starts a read"
    hresetn & slave = SLAVE_IDLE
  ==>
  begin
    hclk_edge(true, READ, address, 0);
  end;

  ruleset data : value_t do
    rule "hclk edge, master starts a write"
      hresetn & slave = SLAVE_IDLE & data != 0
    ==>
    begin
      hclk_edge(true, WRITE, address, data);
    end;
  endruleset;
endruleset;

-- clk edges
ruleset ready : boolean do
  rule "clk edge"
    true
  ==>
  begin
    clk_edge(ready);
  end;
endruleset;

-- resets
rule "hresetn asserted"
  hresetn & resets_allowed
==>
begin
  hresetn := false;
  if slave = SLAVE_REQUEST then
    aborted[bus.id] := true;
    if done[bus.id] & bus.direction = WRITE then
      expected[bus.address] := bus.data;
    endif;
  endif;
  slave := SLAVE_IDLE;
  undefine bus;
  if VARIANT = 1 then
    request := false;
    ack_meta := false;
    ack_sync := false;
  endif;
  if VARIANT = 2 & !isundefined(held.id) then
    held.address := 0;
  endif;
  retire();
end;

rule "hresetn released"
  !hresetn
==>
begin
  hresetn := true;
end;

-- storage at KEPT_ADDRESS stands for memory, which keeps its contents through a core reset
rule "rst_n asserted"
  rst_n & resets_allowed
==>
begin
  rst_n := false;
  reset_meta := false;
  core_running := false;
  request_meta := false;
  request_sync := false;
  request_last := false;
  core := CORE_IDLE;
  undefine copy;
  ack := false;
  undefine response;
  undefine response_id;
  for address : address_t do
    if address != KEPT_ADDRESS then
      storage[address] := 0;
      expected[address] := 0;
    endif;
  endfor;
  flag_meta := true;
  core_reset_flag := true;

  -- a write that reached memory stands, although the slave now answers it with ERROR
  for id : id_t do
    if done[id] & issued[id].direction = WRITE & issued[id].address = KEPT_ADDRESS then
      expected[KEPT_ADDRESS] := issued[id].data;
    endif;
    open[id] := false;
    done[id] := false;
  endfor;
  hclk_edges_in_reset := 0;
  retire();
end;

rule "rst_n released"
  !rst_n & (hclk_edges_in_reset = RESET_HCLK_EDGES | VARIANT = 3)
==>
begin
  rst_n := true;
end;

-- no more resets from here, so that the liveness check cannot lean on them
rule "resets stop"
  resets_allowed
==>
begin
  resets_allowed := false;
end;

liveness "every transfer finishes once resets stop"
  !resets_allowed & hresetn & rst_n & core_running & !core_reset_flag
  & slave = SLAVE_IDLE & !request & !ack_sync & core = CORE_IDLE;

-- cases that must be reachable
cover "read returns a written value"
  slave = SLAVE_REQUEST & request & ack_sync & bus.direction = READ
  & !isundefined(response) & response != 0;
cover "a transfer waits for a request left over from a bus reset"
  hresetn & slave = SLAVE_DATA & request;
cover "a write cut by a bus reset is performed afterwards"
  core = CORE_COPIED & !isundefined(copy.id) & aborted[copy.id];
cover "a waiting transfer meets the core reset flag"
  hresetn & slave != SLAVE_IDLE & core_reset_flag & core_running;
