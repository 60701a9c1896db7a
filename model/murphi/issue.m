const
  -- 0 is the design. 1 registers the stall, 2 decides issue for every leg on
  -- its own address. both are known bad.
  VARIANT : 0;
  -- false lets variant 2 run on to the read that its late write-back lets through
  CHECK_LATENCY : true;
  -- 1 adds sets whose base or outer loop sets a leg bit, and drops the
  -- sequencer checks that reject them
  PROGRAM_SET : 0;
  -- false adds a set whose lane bit lies in its leg loop, and drops the
  -- sequencer's lane check that rejects it
  LANE_RULE : true;
  LATENCY : 6;
  PROGRAMS : 12;
  LEGAL_PROGRAMS : 9;
  AGE_LIMIT : 4;

type
  address_t : 0..15;
  lane_t : 0..1;
  stage_t : 1..LATENCY;
  age_t : 0..AGE_LIMIT;
  program_t : 0..PROGRAMS-1;
  leg_t : 0..3;
  index_t : 0..1;
  pending_t : record
    valid : boolean;
    address : address_t;
  end;
  sample_t : record
    valid : boolean;
    address : address_t;
    age : age_t;
    late : boolean;
  end;
  setting_t : record
    base : address_t;
    legs : address_t;
    leg_stride : address_t;
    count1 : address_t;
    stride1 : address_t;
    count2 : address_t;
    stride2 : address_t;
    lane_stride : address_t;
    writes_back : boolean;
  end;

-- bank contents are kept as the age of the pass that wrote them, counted in
-- passes back from the running one and saturating at AGE_LIMIT
var
  program : program_t;
  leg : leg_t;
  outer1 : index_t;
  outer2 : index_t;
  stall_registered : boolean;
  scoreboard : array [lane_t] of array [stage_t] of pending_t;
  pipe : array [lane_t] of array [stage_t] of sample_t;
  gathered : array [lane_t] of array [0..2] of sample_t;
  bank_age : array [address_t] of age_t;
  writer_age : array [address_t] of age_t;

-- pass programs. in 9 and 10 an outer loop (9) or the base (10) sets a leg
-- bit, and in 11 the leg loop sets the lane bit, which the sequencer rejects.
procedure define(var s : setting_t; base : address_t; legs : address_t; leg_stride : address_t;
                 count1 : address_t; stride1 : address_t; count2 : address_t; stride2 : address_t;
                 lane_stride : address_t; writes_back : boolean);
begin
  s.base := base;
  s.legs := legs;
  s.leg_stride := leg_stride;
  s.count1 := count1;
  s.stride1 := stride1;
  s.count2 := count2;
  s.stride2 := stride2;
  s.lane_stride := lane_stride;
  s.writes_back := writes_back;
end;

function settings(p : program_t) : setting_t;
var
  s : setting_t;
begin
  --                     base legs leg  count stride count stride lane write
  --                               step  1     1      2     2      step back
  switch p
  case 0:  define(s,      0,   4,   4,   2,    2,     1,    1,     1,  true);
  case 1:  define(s,      0,   4,   1,   2,    4,     1,    1,     8,  true);
  case 2:  define(s,      0,   2,   8,   2,    1,     2,    4,     2,  true);
  case 3:  define(s,      0,   2,   1,   2,    2,     2,    8,     4,  true);
  case 4:  define(s,      0,   2,   2,   2,    1,     2,    8,     4,  false);
  case 5:  define(s,      1,   4,   4,   1,    1,     1,    1,     2,  true);
  case 6:  define(s,      0,   2,   4,   2,    1,     2,    8,     2,  true);
  case 7:  define(s,      0,   4,   1,   1,    1,     1,    1,     4,  true);
  case 8:  define(s,      6,   2,   8,   1,    1,     1,    1,     1,  true);
  case 9:  define(s,      0,   2,   1,   2,    1,     2,    4,     8,  true);
  case 10: define(s,      2,   2,   2,   1,    1,     1,    1,     1,  true);
  case 11: define(s,      6,   2,   1,   1,    1,     1,    1,     1,  false);
  endswitch;
  return s;
end;

function legal(p : program_t) : boolean;
begin
  return p < LEGAL_PROGRAMS | (PROGRAM_SET = 1 & p < 11) | (!LANE_RULE & p = 11);
end;

-- the sequencer's checks at fetch: leg count, power-of-two strides, loop
-- fields apart from each other, no base bit in loop 0's field, and the lane
-- bit clear of the base and of every used loop. PROGRAM_SET 1 drops the two
-- checks on loop fields and base.
function power_of_two(v : address_t) : boolean;
begin
  return v = 1 | v = 2 | v = 4 | v = 8;
end;

function loop_clear(count : address_t; stride : address_t; lane : address_t) : boolean;
begin
  return count = 1 | (power_of_two(stride) & (!LANE_RULE | lane < stride | lane >= stride * count));
end;

function fields_apart(count_a : address_t; stride_a : address_t; count_b : address_t; stride_b : address_t) : boolean;
begin
  return count_a = 1 | count_b = 1 | stride_a * count_a <= stride_b | stride_b * count_b <= stride_a;
end;

function accepted(p : program_t) : boolean;
var
  s : setting_t;
begin
  s := settings(p);
  return (s.legs = 2 | s.legs = 4) & power_of_two(s.lane_stride)
    & (!LANE_RULE | (s.base / s.lane_stride) % 2 = 0)
    & loop_clear(s.legs, s.leg_stride, s.lane_stride)
    & loop_clear(s.count1, s.stride1, s.lane_stride)
    & loop_clear(s.count2, s.stride2, s.lane_stride)
    & (PROGRAM_SET = 1
       | (fields_apart(s.legs, s.leg_stride, s.count1, s.stride1)
          & fields_apart(s.legs, s.leg_stride, s.count2, s.stride2)
          & fields_apart(s.count1, s.stride1, s.count2, s.stride2)
          & (s.base / s.leg_stride) % s.legs = 0));
end;

function writes_back(p : program_t) : boolean;
var
  s : setting_t;
begin
  s := settings(p);
  return s.writes_back;
end;

function sample_address(p : program_t; lane : lane_t; l : leg_t; o1 : index_t; o2 : index_t) : address_t;
var
  s : setting_t;
begin
  s := settings(p);
  return s.base + l * s.leg_stride + o1 * s.stride1 + o2 * s.stride2 + lane * s.lane_stride;
end;

function bank(a : address_t) : address_t;
begin
  return (a % 4) ^ (a / 4);
end;

-- address with the leg loop's bits cleared
function butterfly(a : address_t; s : setting_t) : address_t;
begin
  return a - ((a / s.leg_stride) % s.legs) * s.leg_stride;
end;

function hazard(a0 : address_t; a1 : address_t; s : setting_t; masked : boolean) : boolean;
var
  a : address_t;
  entry : address_t;
begin
  for lane : lane_t do
    if lane = 0 then a := a0; else a := a1; endif;
    if masked then a := butterfly(a, s); endif;
    for other : lane_t do
      for k : stage_t do
        if scoreboard[other][k].valid then
          entry := scoreboard[other][k].address;
          if masked then entry := butterfly(entry, s); endif;
          if entry = a then
            return true;
          endif;
        endif;
      endfor;
    endfor;
  endfor;
  return false;
end;

function last_position() : boolean;
var
  s : setting_t;
begin
  s := settings(program);
  return leg + 1 = s.legs & outer1 + 1 = s.count1 & outer2 + 1 = s.count2;
end;

function butterfly_waits() : boolean;
var
  s : setting_t;
begin
  s := settings(program);
  return leg = 0 & hazard(sample_address(program, 0, 0, outer1, outer2),
                          sample_address(program, 1, 0, outer1, outer2), s, true);
end;

function older(age : age_t) : age_t;
begin
  if age < AGE_LIMIT then return age + 1; else return AGE_LIMIT; endif;
end;

ruleset first : 0..LEGAL_PROGRAMS-1 do
  startstate
  begin
    assert accepted(first) "model fault: program the sequencer would reject";
    program := first;
    leg := 0;
    outer1 := 0;
    outer2 := 0;
    stall_registered := false;
    for lane : lane_t do
      for k : stage_t do
        scoreboard[lane][k].valid := false;
        undefine scoreboard[lane][k].address;
        pipe[lane][k].valid := false;
        undefine pipe[lane][k].address;
        undefine pipe[lane][k].age;
        undefine pipe[lane][k].late;
      endfor;
      for j : 0..2 do
        gathered[lane][j].valid := false;
        undefine gathered[lane][j].address;
        undefine gathered[lane][j].age;
        undefine gathered[lane][j].late;
      endfor;
    endfor;
    for a : address_t do
      bank_age[a] := AGE_LIMIT;
      writer_age[a] := AGE_LIMIT;
    endfor;
  end;
endruleset;

-- one clk cycle. credit is the map credit check, next the set that follows
-- the running pass, chosen only in the cycle of its last issue.
ruleset credit : boolean; next : program_t do
  rule "clock cycle"
    legal(next) & (next = 0 | last_position())
  ==>
  var
    address : array [lane_t] of address_t;
    write_address : array [lane_t] of address_t;
    stall : boolean;
    issue : boolean;
    pass_done : boolean;
    new_program : program_t;
    new_leg : leg_t;
    new_outer1 : index_t;
    new_outer2 : index_t;
    new_registered : boolean;
    sample : sample_t;
    setting : setting_t;
  begin
    setting := settings(program);
    for lane : lane_t do
      address[lane] := sample_address(program, lane, leg, outer1, outer2);
    endfor;

    -- stall, decided in this cycle
    stall := false;
    if leg = 0 | VARIANT = 2 then
      if VARIANT = 1 then
        stall := stall_registered;
      else
        stall := hazard(address[0], address[1], setting, VARIANT != 2);
      endif;
      stall := stall | !credit;
    endif;
    issue := !stall;

    -- write-back at the end of the cycle
    for lane : lane_t do
      if pipe[lane][LATENCY].valid then
        if CHECK_LATENCY then
          assert !pipe[lane][LATENCY].late "sample written back later than LATENCY cycles after its issue";
        endif;
        assert pipe[lane][LATENCY].age <= bank_age[pipe[lane][LATENCY].address]
          "write-back overtook a later write";
        write_address[lane] := pipe[lane][LATENCY].address;
        bank_age[write_address[lane]] := pipe[lane][LATENCY].age;
      endif;
    endfor;
    if pipe[0][LATENCY].valid & pipe[1][LATENCY].valid then
      assert bank(write_address[0]) != bank(write_address[1]) "lanes wrote one bank in one cycle";
    endif;

    -- the read reaches the bank in the next cycle and sees every write up to this one
    if issue then
      for lane : lane_t do
        assert bank_age[address[lane]] = writer_age[address[lane]]
          "read overtook a pending write";
      endfor;
      assert bank(address[0]) != bank(address[1]) "lanes read one bank in one cycle";
      if writes_back(program) then
        for lane : lane_t do
          writer_age[address[lane]] := 0;
        endfor;
      endif;
    endif;

    -- loop nest
    new_program := program;
    new_leg := leg;
    new_outer1 := outer1;
    new_outer2 := outer2;
    pass_done := false;
    if issue then
      if leg + 1 < setting.legs then
        new_leg := leg + 1;
      else
        new_leg := 0;
        if outer1 + 1 < setting.count1 then
          new_outer1 := outer1 + 1;
        else
          new_outer1 := 0;
          if outer2 + 1 < setting.count2 then
            new_outer2 := outer2 + 1;
          else
            new_outer2 := 0;
            pass_done := true;
            assert accepted(next) "model fault: program the sequencer would reject";
            new_program := next;
          endif;
        endif;
      endif;
    endif;

    -- a registered stall sees the scoreboard one cycle old
    if VARIANT = 1 then
      new_registered := false;
      if new_leg = 0 then
        new_registered := hazard(sample_address(new_program, 0, 0, new_outer1, new_outer2),
                                 sample_address(new_program, 1, 0, new_outer1, new_outer2),
                                 settings(new_program), true);
      endif;
      stall_registered := new_registered;
    endif;

    -- scoreboard and lane pipeline
    for lane : lane_t do
      for k := LATENCY to 2 by -1 do
        scoreboard[lane][k] := scoreboard[lane][k - 1];
        pipe[lane][k] := pipe[lane][k - 1];
      endfor;
      scoreboard[lane][1].valid := false;
      undefine scoreboard[lane][1].address;
      pipe[lane][1].valid := false;
      undefine pipe[lane][1].address;
      undefine pipe[lane][1].age;
      undefine pipe[lane][1].late;

      if issue & writes_back(program) then
        scoreboard[lane][1].valid := true;
        scoreboard[lane][1].address := address[lane];
        sample.valid := true;
        sample.address := address[lane];
        sample.age := 0;
        sample.late := false;
        if VARIANT != 2 then
          pipe[lane][1] := sample;
        elsif leg + 1 < setting.legs then
          gathered[lane][leg] := sample;
        else
          -- the lane writes a butterfly back only once its last leg is in
          pipe[lane][1] := sample;
          for j : 0..2 do
            if j + 1 < setting.legs then
              assert !pipe[lane][setting.legs - j].valid "model fault: gathered leg meets a sample";
              pipe[lane][setting.legs - j] := gathered[lane][j];
              gathered[lane][j].valid := false;
              undefine gathered[lane][j].address;
              undefine gathered[lane][j].age;
              undefine gathered[lane][j].late;
            endif;
          endfor;
        endif;
      endif;

      if VARIANT = 2 & stall & leg != 0 then
        for j : 0..2 do
          if gathered[lane][j].valid then
            gathered[lane][j].late := true;
          endif;
        endfor;
      endif;
    endfor;

    -- a new pass starts in the next cycle
    if pass_done then
      for a : address_t do
        bank_age[a] := older(bank_age[a]);
        writer_age[a] := older(writer_age[a]);
      endfor;
      for lane : lane_t do
        for k : stage_t do
          if pipe[lane][k].valid then
            pipe[lane][k].age := older(pipe[lane][k].age);
            assert pipe[lane][k].age < AGE_LIMIT "model limit: write in flight older than the age window";
          endif;
        endfor;
      endfor;
    endif;

    program := new_program;
    leg := new_leg;
    outer1 := new_outer1;
    outer2 := new_outer2;
  end;
endruleset;

liveness "a new pass always starts again"
  leg = 0 & outer1 = 0 & outer2 = 0;

-- cases that must be reachable
cover "a butterfly waits for a pending write"
  butterfly_waits();
cover "the first butterfly of a pass waits for the previous pass"
  outer1 = 0 & outer2 = 0 & butterfly_waits();
cover "a pass without write-back starts with writes in flight"
  program = 4 & leg = 0 & outer1 = 0 & outer2 = 0 & pipe[0][1].valid;
cover "two passes have writes in flight"
  pipe[0][1].valid & pipe[0][LATENCY].valid & pipe[0][1].age != pipe[0][LATENCY].age;
