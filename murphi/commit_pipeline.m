-- ============================================================================
-- commit_pipeline.m
-- Table commit, ping token, bank selects and chain head
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and design switches
-- ----------------------------------------------------------------------------

const
  NUM_VERSIONS     : 3;
  TRANSITION_HOPS  : 5;
  BEAMS            : 2;
  BINS             : 2;
  GAP_EDGES        : 1;
  HOP_EDGES        : 1 + BEAMS * BINS + GAP_EDGES;
  CLEAR_EDGES      : 2;
  COPY_LATENCY     : 2;

  -- Each switch set to false gives a known-bad design for the fault runs.
  WRITE_LOCK       : true;
  COMMIT_LOCK      : true;
  COPY_BACK        : true;
  ARM_AFTER_R      : true;
  FETCH_HOLD       : true;
  R_LOCK_LOW       : true;

  -- A host read waits a cycle when the copy-back writes its entry in its read
  -- cycle. Set false, it is issued in any cycle without a hold.
  READ_COPY_HOLD   : true;

type
  edge_t     : 0..HOP_EDGES-1;
  version_t  : 0..NUM_VERSIONS-1;
  bank_t     : 0..1;
  age_t      : 0..TRANSITION_HOPS;
  clear_t    : 0..CLEAR_EDGES;
  entry_t    : 0..BEAMS-1;
  latency_t  : 1..COPY_LATENCY;
  table_t    : enum { GAIN, DELAY, B0_FFT, SHADE, SIGMA, R, B0_LANE, SHIFT };
  stage_t    : enum { FRONT, MIDDLE, BACK };
  action_t   : enum { NOTHING, COMMIT, WRITE_GAIN, WRITE_DELAY, WRITE_B0,
                      WRITE_SHADE, WRITE_SIGMA, WRITE_SHIFT, READ_SIGMA };
  aux_t      : enum { AUX_NONE, AUX_HOST, AUX_COPY };

  bank_content_t : record
    version : version_t;
    edited  : boolean;
  end;

  table_state_t : record
    select      : bank_t;
    banks       : array [bank_t] of bank_content_t;
    copy_busy   : boolean;
  end;

  -- Versions each stage used for one hop, plus its descriptor
  hop_t : record
    full         : boolean;
    token        : boolean;
    gain         : version_t;
    gain_mixed   : boolean;
    delay        : version_t;
    delay_mixed  : boolean;
    b0_fft       : version_t;
    shade        : version_t;
    sigma        : version_t;
    r_sum        : version_t;
    b0_lane      : version_t;
    shift        : version_t;
    identity     : version_t;
    transition   : boolean;
    invalid      : boolean;
    ping_start   : boolean;
  end;

  copy_slot_t : record
    valid : boolean;
    entry : entry_t;
  end;

  -- Aux port of the sigma table_bank, which the head fetch preempts
  sigma_port_t : record
    read_wait    : boolean;
    read_entry   : entry_t;
    read_held    : boolean;
    aux          : aux_t;
    aux_entry    : entry_t;
    copy_active  : boolean;
    copy_entry   : entry_t;
    copy_pipe    : array [latency_t] of copy_slot_t;
    copied       : array [entry_t] of boolean;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  edge             : edge_t;
  tables           : array [table_t] of table_state_t;
  port             : sigma_port_t;

  clear_left       : clear_t;
  tables_valid     : boolean;
  identity         : version_t;

  commit_busy      : boolean;
  r_running        : boolean;
  r_written        : boolean;
  armed            : boolean;
  token_version    : version_t;
  token_done       : boolean;

  transition_left  : age_t;
  gain_swap_age    : age_t;
  token_seen       : boolean;

  pipe             : array [stage_t] of hop_t;
  last_identity    : version_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function shadow(t: table_t): bank_t;
begin
  return 1 - tables[t].select;
end;

function active_version(t: table_t): version_t;
begin
  return tables[t].banks[tables[t].select].version;
end;

function stage_of(t: table_t): stage_t;
begin
  switch t
    case GAIN, DELAY:          return FRONT;
    case B0_FFT, SHADE:        return MIDDLE;
  else
    return BACK;
  endswitch;
end;

function any_copy_busy(): boolean;
begin
  return exists t: table_t do tables[t].copy_busy endexists;
end;

function clearing(): boolean;
begin
  return clear_left > 0;
end;

-- Item n of a hop runs in edge n + 1, beam by beam and bin by bin.
function item_running(e: edge_t): boolean;
begin
  return pipe[BACK].full & e >= 1 & e <= BEAMS * BINS;
end;

function head_fetch(e: edge_t): boolean;
begin
  return item_running(e) & (e - 1) % BINS = 0;
end;

function fetch_soon(e: edge_t): boolean;
begin
  return item_running(e) & (e - 1) % BINS = BINS - 1 & (e - 1) / BINS < BEAMS - 1;
end;

function sigma_busy(): boolean;
begin
  return port.copy_active | port.aux = AUX_COPY
         | exists i: latency_t do port.copy_pipe[i].valid endexists;
end;

procedure clear_hop(var h: hop_t);
begin
  h.full := false;
  undefine h.token;
  undefine h.gain;
  undefine h.gain_mixed;
  undefine h.delay;
  undefine h.delay_mixed;
  undefine h.b0_fft;
  undefine h.shade;
  undefine h.sigma;
  undefine h.r_sum;
  undefine h.b0_lane;
  undefine h.shift;
  undefine h.identity;
  undefine h.transition;
  undefine h.invalid;
  undefine h.ping_start;
end;

procedure clear_port();
begin
  port.read_wait := false;
  undefine port.read_entry;
  undefine port.read_held;
  port.aux := AUX_NONE;
  undefine port.aux_entry;
  port.copy_active := false;
  undefine port.copy_entry;
  for i: latency_t do
    port.copy_pipe[i].valid := false;
    undefine port.copy_pipe[i].entry;
  endfor;
  undefine port.copied;
end;

-- A stage swap makes the committed shadow live and starts its copy-back.
procedure swap_stage(s: stage_t);
var b: bank_t;
begin
  for t: table_t do
    if stage_of(t) = s then
      b := shadow(t);
      assert !tables[t].banks[b].edited "shadow write went live without a commit";
      assert tables[t].banks[b].version = token_version "stage swapped to a bank of another commit";
      tables[t].select := b;
      tables[t].copy_busy := true;
    endif;
  endfor;
end;

-- Every copy-back but that of sigma ends on the edge after its swap.
procedure finish_copies();
begin
  for t: table_t do
    if t != SIGMA & tables[t].copy_busy then
      if COPY_BACK then
        tables[t].banks[shadow(t)] := tables[t].banks[tables[t].select];
      endif;
      tables[t].copy_busy := false;
    endif;
  endfor;
end;

-- Line assembly checks every line against its descriptor.
procedure check_line(h: hop_t);
begin
  assert h.r_sum = h.delay "lane R differs from the delays applied to the hop";
  assert h.b0_fft = h.b0_lane "FFT and lanes use different first kept bins";
  assert h.b0_fft = h.shade & h.shade = h.sigma & h.sigma = h.r_sum
         & h.r_sum = h.shift "back stages of one hop on different commits";
  assert (h.gain_mixed | h.delay_mixed) -> h.transition "mixed hop without transition flag";
  if !h.invalid then
    assert h.shift = h.identity "line identity differs from its tables";
    if !h.transition then
      assert h.gain = h.identity & h.delay = h.identity "front stages on another commit";
    endif;
  endif;
  assert h.identity = last_identity | h.identity = (last_identity + 1) % NUM_VERSIONS
         "table identity out of order";
end;

-- ----------------------------------------------------------------------------
-- Initial state and processing reset
-- ----------------------------------------------------------------------------

-- Selects clear first and the clear of both banks follows on the next edges.
procedure processing_reset();
begin
  edge := 0;
  for t: table_t do
    tables[t].select := 0;
    tables[t].copy_busy := false;
    for b: bank_t do
      tables[t].banks[b].version := 0;
      tables[t].banks[b].edited := false;
    endfor;
  endfor;
  clear_port();

  clear_left := CLEAR_EDGES;
  tables_valid := false;
  identity := 0;

  commit_busy := false;
  r_running := false;
  undefine r_written;
  armed := false;
  undefine token_version;
  token_done := false;

  transition_left := 0;
  gain_swap_age := TRANSITION_HOPS;
  token_seen := false;

  for s: stage_t do
    clear_hop(pipe[s]);
  endfor;
  last_identity := 0;
end;

startstate "configuration"
begin
  processing_reset();
end;

rule "processing reset"
  !clearing()
==>
begin
  processing_reset();
end;

-- ----------------------------------------------------------------------------
-- Clock edge
-- ----------------------------------------------------------------------------

ruleset action: action_t; entry: entry_t; r_write: boolean; r_done: boolean;
        ping_request: boolean do
  rule "clock"
    (r_write -> r_running) & (r_done -> r_running & r_written)
    & (ping_request -> edge = 0)
    & ((action = READ_SIGMA) -> !port.read_wait & port.aux != AUX_HOST)
    & ((action != READ_SIGMA) -> entry = 0)
  ==>
  var write_locked: boolean;
  var commit_locked: boolean;
  var take: boolean;
  var trigger: boolean;
  var boundary: boolean;
  var starting: boolean;
  var back_swap: boolean;
  var hold: boolean;
  var host_read: boolean;
  var read_issue: boolean;
  var copy_start: boolean;
  var leaving: hop_t;
  var fetched: version_t;
  begin
    write_locked := clearing() | (WRITE_LOCK & commit_busy);
    commit_locked := clearing() | (COMMIT_LOCK & commit_busy);
    boundary := edge = 0;
    starting := boundary & !clearing() & pipe[MIDDLE].full;
    back_swap := starting & pipe[MIDDLE].token;

    -- Copy-backs started on the previous edge
    finish_copies();

    -- Sigma port in this cycle
    if head_fetch(edge) then
      assert port.aux = AUX_NONE "aux read and head fetch on one sigma port";
      fetched := active_version(SIGMA);
      assert fetched = pipe[BACK].sigma "beams of one hop fetched sigma of different commits";
    endif;
    if port.copy_pipe[COPY_LATENCY].valid then
      assert !(port.aux = AUX_HOST & port.aux_entry = port.copy_pipe[COPY_LATENCY].entry)
             "host read meets a copy-back write of its entry";
      port.copied[port.copy_pipe[COPY_LATENCY].entry] := true;
    endif;

    -- Sigma port next state, with the hold of this cycle
    hold := FETCH_HOLD & (starting | fetch_soon(edge));
    if FETCH_HOLD & port.read_wait then
      assert !(hold & port.read_held) "host read held twice";
    endif;
    host_read := action = READ_SIGMA;
    read_issue := (host_read | port.read_wait) & !hold;
    if READ_COPY_HOLD & port.copy_pipe[COPY_LATENCY - 1].valid then
      if port.read_wait then
        read_issue := read_issue & port.copy_pipe[COPY_LATENCY - 1].entry != port.read_entry;
      else
        read_issue := read_issue & port.copy_pipe[COPY_LATENCY - 1].entry != entry;
      endif;
    endif;
    copy_start := back_swap;

    for i: latency_t do
      if i > 1 then
        port.copy_pipe[COPY_LATENCY + 2 - i] := port.copy_pipe[COPY_LATENCY + 1 - i];
      endif;
    endfor;
    if port.aux = AUX_COPY then
      port.copy_pipe[1].valid := true;
      port.copy_pipe[1].entry := port.aux_entry;
    else
      port.copy_pipe[1].valid := false;
      undefine port.copy_pipe[1].entry;
    endif;

    if read_issue then
      port.aux := AUX_HOST;
      if port.read_wait then
        port.aux_entry := port.read_entry;
      else
        port.aux_entry := entry;
      endif;
    elsif port.copy_active & !hold & !clearing() then
      port.aux := AUX_COPY;
      port.aux_entry := port.copy_entry;
    else
      port.aux := AUX_NONE;
      undefine port.aux_entry;
    endif;

    if host_read & !read_issue then
      port.read_wait := true;
      port.read_entry := entry;
      port.read_held := hold;
    elsif port.read_wait & !read_issue then
      port.read_held := hold;
    elsif read_issue then
      port.read_wait := false;
      undefine port.read_entry;
      undefine port.read_held;
    endif;

    if clearing() then
      port.copy_active := false;
      undefine port.copy_entry;
    elsif copy_start then
      port.copy_active := true;
      port.copy_entry := 0;
      for e: entry_t do port.copied[e] := false; endfor;
    elsif port.copy_active & !read_issue & !hold then
      if port.copy_entry = BEAMS - 1 then
        port.copy_active := false;
        undefine port.copy_entry;
      else
        port.copy_entry := port.copy_entry + 1;
      endif;
    endif;

    -- Ping start and token latch, using the armed state before this edge
    take := false;
    trigger := false;
    if boundary & !clearing() then
      if tables_valid then
        trigger := ping_request;
        take := ping_request & armed;
      else
        take := armed;
      endif;
    endif;

    -- Host access
    switch action
      case COMMIT:
        if !commit_locked then
          for t: table_t do
            assert tables[t].banks[shadow(t)].version = identity
                   "partial update does not edit the current table";
          endfor;
          for t: table_t do
            if t != R then
              tables[t].banks[shadow(t)].version := (identity + 1) % NUM_VERSIONS;
              tables[t].banks[shadow(t)].edited := false;
            endif;
          endfor;
          commit_busy := true;
          token_done := false;
          r_running := true;
          r_written := false;
          if !ARM_AFTER_R then
            armed := true;
          endif;
        endif;
      case WRITE_GAIN:
        if !write_locked then tables[GAIN].banks[shadow(GAIN)].edited := true; endif;
      case WRITE_DELAY:
        if !write_locked then tables[DELAY].banks[shadow(DELAY)].edited := true; endif;
      case WRITE_B0:
        if !write_locked then
          tables[B0_FFT].banks[shadow(B0_FFT)].edited := true;
          tables[B0_LANE].banks[shadow(B0_LANE)].edited := true;
        endif;
      case WRITE_SHADE:
        if !write_locked then tables[SHADE].banks[shadow(SHADE)].edited := true; endif;
      case WRITE_SIGMA:
        if !write_locked then tables[SIGMA].banks[shadow(SIGMA)].edited := true; endif;
      case WRITE_SHIFT:
        if !write_locked then tables[SHIFT].banks[shadow(SHIFT)].edited := true; endif;
    else
    endswitch;

    -- R writes are host writes of the lanes' R bank, whose lock is tied low.
    if r_write then
      assert !((!R_LOCK_LOW & (clearing() | commit_busy)) | clearing()
               | tables[R].copy_busy | back_swap) "R write rejected by the lanes";
      assert !tables[DELAY].copy_busy "R read from a delay bank under copy-back";
      r_written := true;
    endif;

    -- Last R sum written, commit armed
    if r_done then
      tables[R].banks[shadow(R)].version := tables[DELAY].banks[shadow(DELAY)].version;
      tables[R].banks[shadow(R)].edited := false;
      r_running := false;
      undefine r_written;
      armed := true;
    endif;

    -- Hops advance one stage per hop boundary
    if boundary & !clearing() then
      leaving := pipe[BACK];
      if leaving.full then
        check_line(leaving);
        last_identity := leaving.identity;
        if leaving.token then
          token_done := true;
          if !tables_valid then
            tables_valid := true;
          endif;
        endif;
      endif;

      pipe[BACK] := pipe[MIDDLE];
      if pipe[BACK].full then
        if pipe[BACK].token then swap_stage(BACK); endif;
        pipe[BACK].sigma := active_version(SIGMA);
        pipe[BACK].r_sum := active_version(R);
        pipe[BACK].b0_lane := active_version(B0_LANE);
        pipe[BACK].shift := active_version(SHIFT);
      endif;

      pipe[MIDDLE] := pipe[FRONT];
      if pipe[MIDDLE].full then
        if pipe[MIDDLE].token then swap_stage(MIDDLE); endif;
        pipe[MIDDLE].b0_fft := active_version(B0_FFT);
        pipe[MIDDLE].shade := active_version(SHADE);
        pipe[MIDDLE].identity := identity;
      endif;

      -- Hop P - 1 is described at this edge and keeps the old identity.
      if take then
        armed := false;
        identity := (identity + 1) % NUM_VERSIONS;
        token_version := identity;
      endif;

      clear_hop(pipe[FRONT]);
      pipe[FRONT].full := true;
      pipe[FRONT].token := take;
      if take then
        swap_stage(FRONT);
        transition_left := TRANSITION_HOPS;
        gain_swap_age := 0;
      elsif gain_swap_age < TRANSITION_HOPS then
        gain_swap_age := gain_swap_age + 1;
      endif;
      pipe[FRONT].gain := active_version(GAIN);
      pipe[FRONT].delay := active_version(DELAY);
      pipe[FRONT].gain_mixed := gain_swap_age < TRANSITION_HOPS;
      pipe[FRONT].delay_mixed := gain_swap_age = 0;
      pipe[FRONT].transition := transition_left > 0;
      pipe[FRONT].ping_start := trigger;
      pipe[FRONT].invalid := !(take | token_seen);
      if take then
        token_seen := true;
      endif;
      if transition_left > 0 then
        transition_left := transition_left - 1;
      endif;
    endif;

    -- Sigma copy-back ends with its last copy write
    if tables[SIGMA].copy_busy & !sigma_busy() then
      assert forall e: entry_t do port.copied[e] endforall "sigma copy-back skipped an entry";
      if COPY_BACK then
        tables[SIGMA].banks[shadow(SIGMA)] := tables[SIGMA].banks[tables[SIGMA].select];
      endif;
      tables[SIGMA].copy_busy := false;
      undefine port.copied;
    endif;

    -- Commit-busy ends after the token's line and every copy-back
    if commit_busy & token_done & !any_copy_busy() & !r_running & !armed then
      commit_busy := false;
      token_done := false;
      undefine token_version;
    endif;

    if clearing() then
      clear_left := clear_left - 1;
    endif;

    edge := (edge + 1) % HOP_EDGES;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "active banks never edited"
  forall t: table_t do !tables[t].banks[tables[t].select].edited endforall;

invariant "no ping while tables are invalid"
  !tables_valid -> forall s: stage_t do
    pipe[s].full -> !pipe[s].ping_start
  endforall;

invariant "one commit in flight"
  (armed | r_running) -> commit_busy;

liveness "commit completes"
  !commit_busy & !clearing();

-- Review cases that the search must reach
cover "ping start while R is computed"
  edge = 1 & pipe[FRONT].full & pipe[FRONT].ping_start & r_running;

cover "shadow edited while tables are invalid"
  !tables_valid & !clearing() & exists t: table_t do tables[t].banks[shadow(t)].edited endexists;

cover "forced boundary after a reset"
  pipe[FRONT].full & pipe[FRONT].token & !pipe[FRONT].ping_start;

cover "token line with valid tables"
  pipe[BACK].full & pipe[BACK].token & !pipe[BACK].invalid;

cover "transition line with valid tables"
  pipe[BACK].full & pipe[BACK].transition & !pipe[BACK].invalid & pipe[BACK].gain_mixed;

cover "identity wraps"
  identity = 0 & tables_valid & last_identity = NUM_VERSIONS - 1;

cover "host read waits for a head fetch"
  port.read_wait & head_fetch(edge);

cover "host read between two copy-back reads"
  port.aux = AUX_HOST & port.copy_active & port.copy_entry != 0;

cover "host read during the clear"
  clearing() & port.aux = AUX_HOST;
