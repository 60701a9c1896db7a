const
  -- 0 is the design. the others are known bad: 1 clears the held address
  -- with hresetn, 2 raises a request without waiting for the acknowledge to
  -- fall, 3 never drops the acknowledge when the request falls, 4 drops the
  -- request after one hclk cycle, 5 clears the event synchronizers and
  -- history with hresetn.
  VARIANT : 0;
  -- The transfers and the events read none of each other's registers, so
  -- they are checked in separate runs. A cover of the part left out counts
  -- as reached.
  TRANSFERS : true;
  EVENTS : false;
  -- false lets a known-bad version run on to the data checks
  CHECK_MESSAGES : true;
  CHECK_TAGS : true;
  -- clock ratio: CLK_EDGES_MIN to CLK_EDGES_MAX clk edges between two hclk
  -- edges, and at most HCLK_EDGES_MAX hclk edges between two clk edges. false
  -- drops the bound, and either clock may then take any number of edges
  -- between two edges of the other.
  RATIO_BOUND : true;
  CLK_EDGES_MIN : 1;
  CLK_EDGES_MAX : 2;
  HCLK_EDGES_MAX : 1;
  -- The events also need an hclk period plus the first stage's window to be
  -- shorter than two clk periods. Every toggle level then holds an hclk edge
  -- clear of both its changes. An hclk edge that takes an event's change late
  -- lies in the window after that clk edge, so at most LATE_CLK_EDGES_MAX clk
  -- edges come before the next hclk edge. 2 drops the assumption.
  LATE_CLK_EDGES_MAX : 1;
  SETTLE_CYCLES : 3;
  -- hclk stages after u_core_ready_sync, and in each event synchronizer
  FLAG_STAGES : 2;
  EVENT_STAGES : 3;
  -- true lets one kind's events fire at adjacent clk edges
  ADJACENT_EVENTS : false;
  RESET_CLK_EDGES : 5;
  RESET_HCLK_EDGES : 4;
  ADDRESSES : 2;
  VALUES : 3;
  IDS : 3;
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
  slave_t : enum { SLAVE_READY, SLAVE_START, SLAVE_WAIT, SLAVE_ERROR };
  flag_stage_t : 1..FLAG_STAGES;
  event_stage_t : 1..EVENT_STAGES;
  -- 2 stands for two or more
  event_count_t : 0..2;

var
  -- hclk half, with the slave's transfer state
  hresetn : boolean;
  hresetn_edges : 0..1;
  slave : slave_t;
  bus : transfer_t;
  core_ready_meta : boolean;
  core_ready_synced : boolean;
  core_reset_sync : array [flag_stage_t] of boolean;
  acknowledge_meta : boolean;
  acknowledge_synced : boolean;
  settle_count : 0..SETTLE_CYCLES;
  request : boolean;
  held : transfer_t;
  event_synced : array [event_stage_t] of boolean;
  event_previous : boolean;

  -- clk half, with the register block's response
  rst_n : boolean;
  rst_n_clk_edges : 0..RESET_CLK_EDGES;
  rst_n_hclk_edges : 0..RESET_HCLK_EDGES;
  reset_meta : boolean;
  core_rst_n : boolean;
  core_running : boolean;
  request_meta : boolean;
  request_synced : boolean;
  armed : boolean;
  serving : boolean;
  acknowledge : boolean;
  request_valid : boolean;
  copy : transfer_t;
  memory_stage : 0..2;
  read_data : value_t;
  response : value_t;
  response_id : id_t;
  storage : array [address_t] of value_t;
  event_toggle : boolean;
  event_fired : boolean;

  -- inputs that changed since the last hclk edge, which the first stage may
  -- still take at their old value: the toggle at the last clk edge or by
  -- rst_n, and core_ready_synced by rst_n
  toggle_moved : boolean;
  ready_dropped : boolean;

  -- edges of each clock since the last edge of the other
  clk_edges : 0..CLK_EDGES_MAX;
  hclk_edges : 0..HCLK_EDGES_MAX;
  -- the last hclk edge took an event's change late
  late_event_edge : boolean;

  -- reference, not hardware
  held_loaded : boolean;
  expected : array [address_t] of value_t;
  issued : array [id_t] of transfer_t;
  open : array [id_t] of boolean;
  done : array [id_t] of boolean;
  cut : array [id_t] of boolean;
  applied : array [id_t] of boolean;
  before_reset : array [id_t] of boolean;
  next_id : id_t;
  resets_allowed : boolean;
  -- events fired between the samples of a stage and of the stage after it
  -- (event_previous after the last), or since the first stage last sampled
  -- but before the latest toggle change, and whether that change was an event
  event_between : array [event_stage_t] of event_count_t;
  event_unsampled : event_count_t;
  moved_by_event : boolean;
  -- rst_n, or hresetn in variant 5, fell while those events crossed, so they may be lost
  event_hidden : array [event_stage_t] of boolean;
  unsampled_hidden : boolean;

-- the reference takes a write into the expected memory once
procedure apply(id : id_t);
begin
  if issued[id].direction = WRITE & !applied[id] then
    expected[issued[id].address] := issued[id].data;
  endif;
  applied[id] := true;
end;

function core_ready() : boolean;
begin
  return core_reset_sync[FLAG_STAGES];
end;

function events_added(first : event_count_t; second : event_count_t) : event_count_t;
begin
  return (first + second > 2) ? 2 : first + second;
end;

-- the event behind the toggle's latest change, if the first stage has not sampled it
function event_moved() : event_count_t;
begin
  return (toggle_moved & moved_by_event) ? 1 : 0;
end;

-- Registers that no later edge can read are undefined. A cut transfer that
-- no register holds any more can never be performed, and the reference
-- forgets a transfer that nothing refers to.
procedure retire();
var
  held_here : boolean;
begin
  if !request & !request_meta & !request_synced then
    undefine held;
  endif;
  if !acknowledge & !acknowledge_meta & !acknowledge_synced then
    undefine response;
    undefine response_id;
  endif;

  for stage : event_stage_t do
    if event_between[stage] = 0 then
      event_hidden[stage] := false;
    endif;
  endfor;
  if event_unsampled = 0 & event_moved() = 0 then
    unsampled_hidden := false;
  endif;

  for id : id_t do
    held_here := (slave = SLAVE_WAIT & !isundefined(bus.id) & bus.id = id)
                 | (!isundefined(held.id) & held.id = id)
                 | (!isundefined(copy.id) & copy.id = id)
                 | (!isundefined(response_id) & response_id = id);
    if cut[id] & !held_here then
      open[id] := false;
    endif;
    if !isundefined(issued[id].id) & !open[id] & !held_here then
      undefine issued[id];
      done[id] := false;
      cut[id] := false;
      applied[id] := false;
      before_reset[id] := false;
    endif;
  endfor;
end;

procedure hclk_edge(take : boolean; direction : direction_t; address : address_t; data : value_t;
                    event_late : boolean; flag_late : boolean);
var
  core_reset : boolean;
  settled : boolean;
  waiting : boolean;
  bus_done : boolean;
  raise : boolean;
  bus_event : boolean;
  flag_input : boolean;
  flag_output : boolean;
begin
  core_reset := !core_ready();
  settled := settle_count = SETTLE_CYCLES;
  waiting := slave = SLAVE_WAIT;
  bus_event := event_synced[EVENT_STAGES] != event_previous & !core_reset;
  bus_done := waiting & (core_reset | (request & acknowledge_synced));
  raise := (slave = SLAVE_START | waiting) & !request & (!acknowledge_synced | VARIANT = 2)
           & !core_reset & settled;

  if hresetn then
    -- events into the interrupt status
    if bus_event then
      assert event_between[EVENT_STAGES] > 0 "hclk half took an event that the clk half did not raise";
    endif;
    if !core_reset & !event_hidden[EVENT_STAGES] then
      assert event_between[EVENT_STAGES] = 0 | (event_between[EVENT_STAGES] = 1 & bus_event)
        "clk half raised an event that the hclk half did not take";
    endif;

    -- acknowledge messages
    if CHECK_MESSAGES & !acknowledge_synced & acknowledge_meta & settled then
      assert request "acknowledge rose with no request raised";
    endif;

    -- completion
    if bus_done & !core_reset then
      if CHECK_TAGS then
        assert !isundefined(response_id) & response_id = bus.id & done[bus.id]
          "transfer completed with the response of another transfer";
      endif;
      if bus.direction = READ & !before_reset[bus.id] then
        assert !isundefined(response) & response = expected[bus.address]
          "read did not return the last completed write";
      endif;
      apply(bus.id);
    endif;
    if bus_done & core_reset & request then
      cut[bus.id] := true;
    endif;

    -- request and held registers
    if raise then
      assert !open[next_id] "model limit: transfer id reused while in flight";
      bus.id := next_id;
      held := bus;
      held_loaded := true;
      issued[next_id] := bus;
      open[next_id] := true;
      done[next_id] := false;
      cut[next_id] := false;
      applied[next_id] := false;
      before_reset[next_id] := false;
      next_id := (next_id + 1) % IDS;
    endif;
    request := ((request & VARIANT != 4) | raise) & !bus_done;

    -- slave
    switch slave
    case SLAVE_READY:
      if take then
        slave := SLAVE_START;
        bus.direction := direction;
        bus.address := address;
        if direction = WRITE then
          bus.data := data;
        endif;
      endif;
    case SLAVE_START:
      slave := SLAVE_WAIT;
    case SLAVE_WAIT:
      if bus_done then
        slave := core_reset ? SLAVE_ERROR : SLAVE_READY;
        undefine bus;
      endif;
    case SLAVE_ERROR:
      slave := SLAVE_READY;
    endswitch;

    if !settled then
      settle_count := settle_count + 1;
    endif;
    acknowledge_synced := acknowledge_meta;
    acknowledge_meta := acknowledge;
  else
    hresetn_edges := 1;
  endif;

  -- event synchronizers and history, without reset
  late_event_edge := event_late & moved_by_event;
  if hresetn | VARIANT != 5 then
    event_previous := event_synced[EVENT_STAGES];
    for stage := EVENT_STAGES - 1 to 1 by -1 do
      event_synced[stage + 1] := event_synced[stage];
      event_between[stage + 1] := event_between[stage];
      event_hidden[stage + 1] := event_hidden[stage];
    endfor;
    event_hidden[1] := unsampled_hidden;
    -- taken late, the toggle's last change stays unsampled
    if event_late then
      event_synced[1] := !event_toggle;
      event_between[1] := event_unsampled;
      event_unsampled := event_moved();
    else
      event_synced[1] := event_toggle;
      event_between[1] := events_added(event_unsampled, event_moved());
      event_unsampled := 0;
      unsampled_hidden := false;
    endif;
  else
    event_unsampled := events_added(event_unsampled, event_moved());
    unsampled_hidden := event_unsampled > 0;
  endif;
  toggle_moved := false;
  moved_by_event := false;

  -- core reset flag stages, without reset
  flag_input := flag_late | core_ready_synced;
  for stage : flag_stage_t do
    flag_output := core_reset_sync[stage];
    core_reset_sync[stage] := flag_input;
    flag_input := flag_output;
  endfor;
  ready_dropped := false;

  -- core reset flag synchronizer, cleared by rst_n
  if rst_n then
    core_ready_synced := core_ready_meta;
    core_ready_meta := core_running;
  elsif rst_n_hclk_edges < RESET_HCLK_EDGES then
    rst_n_hclk_edges := rst_n_hclk_edges + 1;
  endif;

  if RATIO_BOUND then
    clk_edges := 0;
    hclk_edges := hclk_edges + 1;
  endif;
  retire();
end;

procedure perform();
var
  id : id_t;
begin
  assert !isundefined(copy.id) & open[copy.id]
         & copy.direction = issued[copy.id].direction & copy.address = issued[copy.id].address
         & (copy.direction = READ | copy.data = issued[copy.id].data)
    "core half performed a transfer that no master issued, or one twice";
  id := copy.id;
  if copy.direction = WRITE then
    storage[copy.address] := copy.data;
    if cut[id] then
      apply(id);
    endif;
  endif;
  open[id] := false;
  done[id] := true;
end;

procedure clk_edge(fire : boolean);
var
  start : boolean;
  response_valid : boolean;
begin
  if RATIO_BOUND then
    clk_edges := clk_edges + 1;
    hclk_edges := 0;
  endif;
  if !rst_n & rst_n_clk_edges < RESET_CLK_EDGES then
    rst_n_clk_edges := rst_n_clk_edges + 1;
  endif;

  -- a toggle change one clk edge back is settled by the next hclk edge
  event_unsampled := events_added(event_unsampled, event_moved());
  toggle_moved := false;
  moved_by_event := false;
  event_fired := fire;

  -- reset synchronizer, the rest of the half stays in reset for this edge
  if !core_rst_n then
    core_rst_n := reset_meta;
    reset_meta := rst_n;
    held_loaded := false;
    return;
  endif;

  start := request_synced & armed & !serving & !acknowledge;
  response_valid := (request_valid & copy.address != KEPT_ADDRESS) | memory_stage = 2;

  -- request messages
  if CHECK_MESSAGES & !request_meta & request_synced & !acknowledge then
    if serving & !armed then
      assert !isundefined(copy.id) & cut[copy.id] "request fell before the acknowledge";
    else
      assert !isundefined(held.id) & cut[held.id] "request fell before the acknowledge";
    endif;
  endif;

  -- register block, with the memory answering two cycles after its access
  if request_valid then
    if copy.direction = READ then
      read_data := storage[copy.address];
    endif;
    perform();
  endif;
  if memory_stage = 2 then
    memory_stage := 0;
  elsif memory_stage = 1 | (request_valid & copy.address = KEPT_ADDRESS) then
    memory_stage := memory_stage + 1;
  endif;

  -- response and acknowledge
  if serving & response_valid then
    if copy.direction = READ then
      response := read_data;
    else
      undefine response;
    endif;
    response_id := copy.id;
    acknowledge := request_synced & !armed;
  elsif !request_synced & VARIANT != 3 then
    acknowledge := false;
  endif;
  if response_valid then
    undefine copy;
    undefine read_data;
  endif;

  -- copy of the held registers
  if start & CHECK_MESSAGES then
    assert !isundefined(held.id) & open[held.id]
      "request rose with nothing new in the held registers";
    assert !held_loaded "held registers changed within a clk period of their copy";
  endif;
  if start then
    copy := held;
    undefine held;
  endif;

  if !request_synced then
    armed := true;
  elsif start then
    armed := false;
  endif;
  if start then
    serving := true;
  elsif response_valid then
    serving := false;
  endif;
  request_valid := start;
  request_synced := request_meta;
  request_meta := request;
  core_running := true;
  held_loaded := false;

  -- event toggle
  if fire then
    event_toggle := !event_toggle;
    toggle_moved := true;
    moved_by_event := true;
  endif;
  retire();
end;

startstate
begin
  -- power-up: both resets low, the held, copied and response registers unknown
  hresetn := false;
  hresetn_edges := 0;
  slave := SLAVE_READY;
  undefine bus;
  core_ready_meta := false;
  core_ready_synced := false;
  acknowledge_meta := false;
  acknowledge_synced := false;
  settle_count := 0;
  request := false;
  undefine held;

  -- the flops without reset after the four hclk cycles that the
  -- specification requires before hresetn first rises
  for stage : flag_stage_t do
    core_reset_sync[stage] := false;
  endfor;
  for stage : event_stage_t do
    event_synced[stage] := false;
    event_between[stage] := 0;
    event_hidden[stage] := false;
  endfor;
  event_previous := false;
  event_toggle := false;
  event_fired := false;
  toggle_moved := false;
  ready_dropped := false;
  event_unsampled := 0;
  moved_by_event := false;
  unsampled_hidden := false;

  rst_n := false;
  rst_n_clk_edges := 0;
  rst_n_hclk_edges := 0;
  reset_meta := false;
  core_rst_n := false;
  core_running := false;
  request_meta := false;
  request_synced := false;
  armed := false;
  serving := false;
  acknowledge := false;
  request_valid := false;
  undefine copy;
  memory_stage := 0;
  undefine read_data;
  undefine response;
  undefine response_id;
  for address : address_t do
    storage[address] := 0;
    expected[address] := 0;
  endfor;

  clk_edges := CLK_EDGES_MIN;
  hclk_edges := 0;
  late_event_edge := false;

  held_loaded := false;
  for id : id_t do
    undefine issued[id];
    open[id] := false;
    done[id] := false;
    cut[id] := false;
    applied[id] := false;
    before_reset[id] := false;
  endfor;
  next_id := 0;
  resets_allowed := true;
end;

-- hclk edges
function hclk_allowed() : boolean;
begin
  return !RATIO_BOUND | (clk_edges >= CLK_EDGES_MIN & hclk_edges < HCLK_EDGES_MAX);
end;

-- the first stage of a synchronizer may take a changed input one edge late
function late_allowed(event_late : boolean; flag_late : boolean) : boolean;
begin
  return (!event_late | toggle_moved) & (!flag_late | ready_dropped);
end;

ruleset event_late : boolean; flag_late : boolean do
  rule "hclk edge"
    hclk_allowed() & late_allowed(event_late, flag_late)
  ==>
  begin
    hclk_edge(false, READ, 0, 0, event_late, flag_late);
  end;

  ruleset address : address_t do
    rule "hclk edge, master starts a read"
      TRANSFERS & hclk_allowed() & late_allowed(event_late, flag_late) & hresetn & slave = SLAVE_READY
    ==>
    begin
      hclk_edge(true, READ, address, 0, event_late, flag_late);
    end;

    ruleset data : value_t do
      rule "hclk edge, master starts a write"
        TRANSFERS & hclk_allowed() & late_allowed(event_late, flag_late) & hresetn & slave = SLAVE_READY
        & data != 0
      ==>
      begin
        hclk_edge(true, WRITE, address, data, event_late, flag_late);
      end;
    endruleset;
  endruleset;
endruleset;

-- a core event may fire at any clk edge outside the clk domain's reset, and
-- not at two adjacent edges
ruleset fire : boolean do
  rule "clk edge"
    (!RATIO_BOUND | clk_edges < (late_event_edge ? LATE_CLK_EDGES_MAX : CLK_EDGES_MAX))
    & (!fire | (EVENTS & core_rst_n & (ADJACENT_EVENTS | !event_fired)))
  ==>
  begin
    clk_edge(fire);
  end;
endruleset;

-- resets
rule "hresetn asserted"
  hresetn & resets_allowed
==>
begin
  if request then
    cut[bus.id] := true;
    if done[bus.id] then
      apply(bus.id);
    endif;
  endif;
  hresetn := false;
  hresetn_edges := 0;
  slave := SLAVE_READY;
  undefine bus;
  acknowledge_meta := false;
  acknowledge_synced := false;
  settle_count := 0;
  request := false;
  if VARIANT = 1 & !isundefined(held.id) then
    held.address := 0;
  endif;
  -- an event that the cleared stages held is still owed, and may be lost
  if VARIANT = 5 then
    for stage : event_stage_t do
      event_unsampled := events_added(event_unsampled, event_between[stage]);
      event_synced[stage] := false;
      event_between[stage] := 0;
      event_hidden[stage] := false;
    endfor;
    unsampled_hidden := event_unsampled > 0 | event_moved() > 0;
    event_previous := false;
  endif;
  retire();
end;

-- hresetn rises just after an hclk edge, as AMBA requires
rule "hresetn released"
  !hresetn & hresetn_edges = 1
==>
begin
  hresetn := true;
  hresetn_edges := 0;
end;

-- storage at KEPT_ADDRESS stands for memory, which keeps its contents through a core reset
rule "rst_n asserted"
  rst_n & resets_allowed
==>
begin
  -- a write performed before the reset stands, whatever the slave answers,
  -- and a read performed before it may still complete with its old data
  for id : id_t do
    if done[id] then
      apply(id);
      before_reset[id] := true;
    endif;
    open[id] := false;
  endfor;
  for address : address_t do
    if address != KEPT_ADDRESS then
      storage[address] := 0;
      expected[address] := 0;
    endif;
  endfor;

  rst_n := false;
  rst_n_clk_edges := 0;
  rst_n_hclk_edges := 0;
  reset_meta := false;
  core_rst_n := false;
  core_running := false;
  request_meta := false;
  request_synced := false;
  armed := false;
  serving := false;
  acknowledge := false;
  request_valid := false;
  undefine copy;
  memory_stage := 0;
  undefine read_data;
  event_fired := false;
  if event_toggle then
    event_unsampled := events_added(event_unsampled, event_moved());
    toggle_moved := true;
    moved_by_event := false;
    event_toggle := false;
  endif;
  for stage : event_stage_t do
    event_hidden[stage] := event_between[stage] > 0;
  endfor;
  unsampled_hidden := event_unsampled > 0 | event_moved() > 0;
  if core_ready_synced then
    ready_dropped := true;
  endif;
  core_ready_meta := false;
  core_ready_synced := false;
  retire();
end;

rule "rst_n released"
  !rst_n & rst_n_clk_edges = RESET_CLK_EDGES & rst_n_hclk_edges = RESET_HCLK_EDGES
==>
begin
  rst_n := true;
  rst_n_clk_edges := 0;
  rst_n_hclk_edges := 0;
end;

-- no more resets from here, so that the liveness check cannot lean on them
rule "resets stop"
  resets_allowed
==>
begin
  resets_allowed := false;
end;

liveness "every transfer finishes once resets stop"
  !resets_allowed & hresetn & rst_n & core_rst_n & core_ready() & slave = SLAVE_READY
  & !request & !acknowledge_synced & armed & !serving & !acknowledge;

-- cases that must be reachable
cover "read returns a written value"
  !TRANSFERS | (slave = SLAVE_WAIT & request & acknowledge_synced & core_ready() & bus.direction = READ
                & !isundefined(response) & response != 0);
cover "a request cut by a bus reset is performed"
  !TRANSFERS | (serving & !isundefined(copy.id) & cut[copy.id]);
cover "a request cut by a bus reset falls before its response"
  !TRANSFERS | (serving & armed & !isundefined(copy.id) & cut[copy.id]);
cover "a request cut by a bus reset is acknowledged"
  !TRANSFERS | (acknowledge & !isundefined(response_id) & cut[response_id]);
cover "a transfer after a bus reset waits for an old acknowledge"
  !TRANSFERS | (hresetn & settle_count = SETTLE_CYCLES & slave = SLAVE_WAIT & !request & acknowledge_synced);
cover "a waiting transfer meets the core reset flag"
  !TRANSFERS | (hresetn & slave = SLAVE_WAIT & !core_ready() & core_running);
cover "a transfer completes after rst_n has fallen"
  !TRANSFERS | (!rst_n & slave = SLAVE_WAIT & request & acknowledge_synced & core_ready());
cover "the first flag stage takes a core reset one edge late"
  core_reset_sync[1] & !core_ready_synced & !ready_dropped;
cover "an event reaches the interrupt status"
  !EVENTS | (hresetn & event_synced[EVENT_STAGES] != event_previous & core_ready());
cover "an event reaches the interrupt status while the next one crosses"
  !EVENTS | (hresetn & event_synced[EVENT_STAGES] != event_previous & core_ready()
             & exists stage : event_stage_t do stage < EVENT_STAGES & event_between[stage] > 0 endexists);
cover "the first event stage takes an event one edge late"
  !EVENTS | late_event_edge;
cover "a toggle change from a core reset meets the flag"
  !EVENTS | (event_synced[EVENT_STAGES] != event_previous & event_between[EVENT_STAGES] = 0 & !core_ready());
cover "an event raised after a core reset is lost to the flag"
  !EVENTS | (hresetn & core_running & event_synced[EVENT_STAGES] != event_previous
             & event_between[EVENT_STAGES] > 0 & !core_ready());
