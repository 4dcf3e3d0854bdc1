-- SIZES
const
  ADDRESSES  : 1;
  VALUES     : 2;
  TAGS       : 3;             -- transfer numbers, modulo

  -- clk runs one to three times as fast as reg_clk
  CLK_RUN    : 3;             -- most clk edges between two reg_clk edges
  REG_RUN    : 1;             -- most reg_clk edges between two clk edges

  -- A reset ends after this many edges of either clock.
  CORE_RESET_CLK : 0;
  CORE_RESET_REG : 0;
  PORT_RESET_CLK : 2;
  PORT_RESET_REG : 2;

  MASTER_WAIT : 13;           -- reg_clk edges a transfer may take

  -- Faulty variants
  ACK_UNGATED     : false;    -- rst_n does not reach the reg_clk side
  WORDS_RESET     : false;    -- reg_rst_n clears the held words
  NO_ACK_LOW_WAIT : false;    -- a request is taken without the low acknowledge

type
  address_t : 0..ADDRESSES - 1;
  value_t   : 0..VALUES - 1;
  tag_t     : 0..TAGS - 1;
  release_t : 0..2;           -- reset synchronizer, 2 is released

  words_t : record
    write   : boolean;
    address : address_t;
    data    : value_t;
    tag     : tag_t;          -- ghost
  end;

  read_t : record
    data : value_t;
    tag  : tag_t;             -- ghost
  end;

  synchronizer_t : record
    first  : boolean;
    second : boolean;
    missed : boolean;         -- first stage kept its old value at the last edge
  end;

  master_state_t : enum { MASTER_IDLE, MASTER_WAIT_ACK, MASTER_WAIT_LOW };
  port_state_t   : enum { PORT_IDLE, PORT_WAIT_ACK, PORT_ACKED };
  core_state_t   : enum { CORE_IDLE, CORE_ACKED };

var
  -- RESET PINS
  rst_n_low          : boolean;
  rst_n_clk_edges    : 0..CORE_RESET_CLK;
  rst_n_reg_edges    : 0..CORE_RESET_REG;
  reg_rst_n_low      : boolean;
  reg_rst_n_clk_edges : 0..PORT_RESET_CLK;
  reg_rst_n_reg_edges : 0..PORT_RESET_REG;

  -- RESET SYNCHRONIZERS
  core_release      : release_t;  -- clk, from rst_n
  port_release      : release_t;  -- reg_clk, from reg_rst_n
  port_core_release : release_t;  -- reg_clk, from rst_n

  -- CLOCKS
  clk_run : 0..CLK_RUN;
  reg_run : 0..REG_RUN;

  -- MASTER
  master_state : master_state_t;
  master_words : words_t;
  master_wait  : 0..MASTER_WAIT;

  -- PORT SIDE
  port_state : port_state_t;
  request    : boolean;
  held       : words_t;
  ack_sync   : synchronizer_t;
  read_hold  : read_t;

  -- CORE SIDE
  request_sync : synchronizer_t;
  core_state   : core_state_t;
  core_read    : read_t;
  registers    : array [address_t] of value_t;
  accesses     : 0..1;          -- ghost, of the master's transfer since the core reset

-- CONDITIONS
function core_in_reset() : boolean;
begin
  return core_release < 2;
end;

function port_fsm_in_reset() : boolean;
begin
  return port_release < 2 | (!ACK_UNGATED & port_core_release < 2);
end;

function reg_ack() : boolean;
begin
  return port_state = PORT_ACKED;
end;

function request_in_flight() : boolean;
begin
  return request | request_sync.first | request_sync.second
         | core_state != CORE_IDLE;
end;

function any_reset() : boolean;
begin
  return rst_n_low | reg_rst_n_low | core_in_reset() | port_release < 2
         | port_core_release < 2;
end;

-- SYNCHRONIZER
-- The first stage may keep its old value for one edge after its input moves.
procedure sample(var stage : synchronizer_t; input : boolean; late : boolean);
begin
  stage.second := stage.first;
  if stage.first != input & late & !stage.missed then
    stage.missed := true;
  else
    stage.first := input;
    stage.missed := false;
  end;
end;

procedure flush(var stage : synchronizer_t);
begin
  stage.first := false;
  stage.second := false;
  stage.missed := false;
end;

procedure change_held(words : words_t);
begin
  if request_in_flight() then
    error "held words change while a request is in flight";
  end;
  held := words;
end;

-- CORE EDGE
procedure core_edge(late : boolean);
var running : boolean;
begin
  running := !core_in_reset();

  if rst_n_low then
    if rst_n_clk_edges < CORE_RESET_CLK then
      rst_n_clk_edges := rst_n_clk_edges + 1;
    end;
  elsif core_release < 2 then
    core_release := core_release + 1;
  end;
  if reg_rst_n_low & reg_rst_n_clk_edges < PORT_RESET_CLK then
    reg_rst_n_clk_edges := reg_rst_n_clk_edges + 1;
  end;

  if running then
    switch core_state
    case CORE_IDLE:
      if request_sync.second then
        if held.write then
          registers[held.address] := held.data;
        end;
        core_read.data := registers[held.address];
        core_read.tag := held.tag;
        if master_state != MASTER_IDLE & held.tag = master_words.tag then
          if accesses = 1 then
            error "transfer done twice";
          end;
          accesses := 1;
        end;
        core_state := CORE_ACKED;
      end;
    case CORE_ACKED:
      if !request_sync.second then
        core_state := CORE_IDLE;
      end;
    end;
    sample(request_sync, request, late);
  end;
end;

-- MASTER
-- The next transfer may start at the edge that sees the acknowledge low.
procedure start_transfer(words : words_t);
var number : tag_t;
begin
  number := 0;
  if !isundefined(master_words.tag) then
    number := (master_words.tag + 1) % TAGS;
  end;
  master_words := words;
  master_words.tag := number;
  accesses := 0;
  master_state := MASTER_WAIT_ACK;
end;

-- REG_CLK EDGE
procedure port_edge(late : boolean; start : boolean; words : words_t);
var fsm_running  : boolean;
    sync_running : boolean;
    ack_seen     : boolean;
    requested    : boolean;
    master_before : words_t;
    old_state    : master_state_t;
begin
  fsm_running := !port_fsm_in_reset();
  sync_running := port_release = 2;
  ack_seen := reg_ack();
  requested := master_state = MASTER_WAIT_ACK;
  master_before := master_words;
  old_state := master_state;

  if reg_rst_n_low then
    if reg_rst_n_reg_edges < PORT_RESET_REG then
      reg_rst_n_reg_edges := reg_rst_n_reg_edges + 1;
    end;
  elsif port_release < 2 then
    port_release := port_release + 1;
  end;
  if rst_n_low then
    if rst_n_reg_edges < CORE_RESET_REG then
      rst_n_reg_edges := rst_n_reg_edges + 1;
    end;
  elsif port_core_release < 2 then
    port_core_release := port_core_release + 1;
  end;

  -- master
  if !reg_rst_n_low then
    switch master_state
    case MASTER_IDLE:
      if ack_seen then
        error "acknowledge without a request";
      end;
      if start then
        start_transfer(words);
      end;
    case MASTER_WAIT_ACK:
      if ack_seen then
        if read_hold.tag != master_words.tag then
          error "acknowledge of an earlier transfer";
        end;
        if accesses != 1 then
          error "acknowledge of a transfer not done since the core reset";
        end;
        master_state := MASTER_WAIT_LOW;
      end;
    case MASTER_WAIT_LOW:
      if !ack_seen & start then
        start_transfer(words);
      elsif !ack_seen then
        master_state := MASTER_IDLE;
      end;
    end;
  end;

  -- port state machine
  if fsm_running then
    switch port_state
    case PORT_IDLE:
      if requested & (NO_ACK_LOW_WAIT | !ack_sync.second) then
        change_held(master_before);
        request := true;
        port_state := PORT_WAIT_ACK;
      end;
    case PORT_WAIT_ACK:
      if ack_sync.second then
        read_hold := core_read;
        port_state := PORT_ACKED;
      end;
    case PORT_ACKED:
      if !requested then
        request := false;
        port_state := PORT_IDLE;
      end;
    end;
  end;
  if sync_running then
    sample(ack_sync, core_state = CORE_ACKED, late);
  end;

  -- progress
  if master_state = MASTER_IDLE | master_state != old_state | any_reset() then
    master_wait := 0;
  elsif master_wait = MASTER_WAIT then
    error "transfer stalled";
  else
    master_wait := master_wait + 1;
  end;
end;

-- START
-- Both resets are asserted at power-up, and the words without reset are unknown.
startstate "power-up"
begin
  rst_n_low := true;
  rst_n_clk_edges := 0;
  rst_n_reg_edges := 0;
  reg_rst_n_low := true;
  reg_rst_n_clk_edges := 0;
  reg_rst_n_reg_edges := 0;
  core_release := 0;
  port_release := 0;
  port_core_release := 0;
  clk_run := 0;
  reg_run := 0;

  master_state := MASTER_IDLE;
  undefine master_words;
  master_wait := 0;

  port_state := PORT_IDLE;
  request := false;
  undefine held;
  flush(ack_sync);
  undefine read_hold;

  flush(request_sync);
  core_state := CORE_IDLE;
  undefine core_read;
  for address : address_t do
    registers[address] := 0;
  end;
  accesses := 0;
end;

-- CLOCKS
ruleset late : boolean do
  rule "clk edge"
    clk_run < CLK_RUN
  ==>
  begin
    core_edge(late);
    clk_run := clk_run + 1;
    reg_run := 0;
  end;
end;

ruleset late : boolean; start : boolean; write : boolean;
        address : address_t; data : value_t do
  rule "reg_clk edge"
    reg_run < REG_RUN
    & (start | (!write & address = 0 & data = 0))
    & (!start | (master_state != MASTER_WAIT_ACK & !reg_rst_n_low))
  ==>
  var words : words_t;
  begin
    undefine words;
    words.write := write;
    words.address := address;
    words.data := data;
    port_edge(late, start, words);
    reg_run := reg_run + 1;
    clk_run := 0;
  end;
end;

-- RESETS
-- Assertion is asynchronous: every flop behind a reset clears at once.
rule "rst_n asserts"
  !rst_n_low
==>
begin
  rst_n_low := true;
  rst_n_clk_edges := 0;
  rst_n_reg_edges := 0;
  core_release := 0;
  flush(request_sync);
  core_state := CORE_IDLE;
  for address : address_t do
    registers[address] := 0;
  end;
  accesses := 0;
  port_core_release := 0;
  if !ACK_UNGATED then
    port_state := PORT_IDLE;
    request := false;
  end;
end;

rule "rst_n releases"
  rst_n_low & (rst_n_clk_edges = CORE_RESET_CLK | rst_n_reg_edges = CORE_RESET_REG)
==>
begin
  rst_n_low := false;
end;

rule "reg_rst_n asserts"
  !reg_rst_n_low
==>
var cleared : words_t;
begin
  reg_rst_n_low := true;
  reg_rst_n_clk_edges := 0;
  reg_rst_n_reg_edges := 0;
  if WORDS_RESET then
    cleared.write := false;
    cleared.address := 0;
    cleared.data := 0;
    if !isundefined(held.tag) then
      cleared.tag := held.tag;
    else
      cleared.tag := 0;
    end;
    change_held(cleared);
  end;
  port_release := 0;
  port_state := PORT_IDLE;
  request := false;
  flush(ack_sync);
  master_state := MASTER_IDLE;
  master_wait := 0;
end;

rule "reg_rst_n releases"
  reg_rst_n_low & (reg_rst_n_clk_edges = PORT_RESET_CLK
                   | reg_rst_n_reg_edges = PORT_RESET_REG)
==>
begin
  reg_rst_n_low := false;
end;

-- CHECKS
invariant "no acknowledge under either reset"
  reg_ack() -> !any_reset();

invariant "request level matches the port state"
  request = (port_state != PORT_IDLE);
