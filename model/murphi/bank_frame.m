-- SIZES
const
  NUM_BANKS   : 2;
  WORDS       : 2;            -- words per bank
  LANES       : 1;            -- counts per word
  COUNT_MAX   : 3;
  SHIFT_MAX   : 2;            -- largest decay shift k
  DECAY_SHIFT : 1;            -- k of every sweep
  DRAIN_BINS  : 1;            -- slots left in the rasterizer at a BIST request
  CHOICE_BITS : 2;            -- holds 1 + WORDS x LANES

  -- Longest waits, in frames
  OFFER_WAIT   : 4;           -- offered slot
  READOUT_WAIT : 10;          -- due readout
  DECAY_WAIT   : 12;          -- due sweep
  BIST_WAIT    : 4;           -- drained BIST request

  -- Faulty variant
  FAULTY_FORWARD : false;     -- forward on address match alone

  READOUT_WORDS : NUM_BANKS * WORDS;
  MARCH_OPS     : 10 * WORDS;

type
  bank_t     : 0..NUM_BANKS - 1;
  address_t  : 0..WORDS - 1;
  lane_t     : 0..LANES - 1;
  count_t    : 0..COUNT_MAX;
  shift_t    : 0..SHIFT_MAX;
  phase_t    : 0..3;
  word_t     : array [lane_t] of count_t;
  operation_t : enum { NONE, HIT, DECAY, BIST_WRITE, BIST_READ };
  mode_t     : enum { FRAMES, READOUT };
  offer_choice_t : 0..(1 << (CHOICE_BITS * NUM_BANKS)) - 1;

  request_t : record
    operation : operation_t;
    address   : address_t;
    lane      : lane_t;       -- hits only
    ones      : boolean;      -- BIST pattern
  end;

  slot_t    : array [bank_t] of request_t;
  memory_t  : array [bank_t] of array [address_t] of word_t;

var
  -- BANKS
  memory       : memory_t;
  slot_a       : slot_t;
  slot_b       : slot_t;
  read_data    : array [bank_t] of word_t;
  forward      : array [bank_t] of word_t;
  bist_fail    : array [bank_t] of boolean;
  phase        : phase_t;

  -- REFERENCE
  reference    : memory_t;

  -- RASTERIZER HEAD
  offer_valid  : boolean;

  -- SCHEDULER
  mode           : mode_t;
  at_boundary    : boolean;
  readout_pending : boolean;
  readout_served : boolean;
  decay_pending  : boolean;
  decay_served   : boolean;
  sweep_active   : boolean;
  sweep_address  : address_t;
  bist_pending   : boolean;
  bist_active    : boolean;
  bist_step      : 0..MARCH_OPS - 1;
  drain_left     : 0..DRAIN_BINS;

  -- READOUT
  readout_next   : 0..READOUT_WORDS;
  tap_valid      : boolean;
  tap_index      : 0..READOUT_WORDS - 1;
  emitted        : 0..READOUT_WORDS;

  -- PROGRESS
  offer_wait   : 0..OFFER_WAIT;
  readout_wait : 0..READOUT_WAIT;
  decay_wait   : 0..DECAY_WAIT;
  bist_wait    : 0..BIST_WAIT;

-- WORD ARITHMETIC
function saturate(count : count_t) : count_t;
begin
  if count < COUNT_MAX then
    return count + 1;
  end;
  return count;
end;

function decayed(count : count_t; shift : shift_t) : count_t;
var borrow : 0..1;
begin
  borrow := 0;
  if count % (1 << shift) != 0 then
    borrow := 1;
  end;
  return count - (count >> shift) - borrow;
end;

-- Reference decay is floor(count x (1 - 2^-k)), written without shifts.
function reference_decay(count : count_t; shift : shift_t) : count_t;
var scale : 1..(1 << SHIFT_MAX);
begin
  scale := 1 << shift;
  return (count * (scale - 1)) / scale;
end;

function pattern(ones : boolean) : word_t;
var word : word_t;
begin
  for lane : lane_t do
    if ones then
      word[lane] := COUNT_MAX;
    else
      word[lane] := 0;
    end;
  end;
  return word;
end;

function writes(operation : operation_t) : boolean;
begin
  return operation = HIT | operation = DECAY | operation = BIST_WRITE;
end;

function reads(operation : operation_t) : boolean;
begin
  return operation = HIT | operation = DECAY | operation = BIST_READ;
end;

-- Update loop of one bank, the write-data mux included
function updated(request : request_t; old : word_t) : word_t;
var word : word_t;
begin
  if request.operation = BIST_WRITE then
    return pattern(request.ones);
  end;
  word := old;
  if request.operation = HIT then
    word[request.lane] := saturate(old[request.lane]);
  else
    for lane : lane_t do
      word[lane] := decayed(old[lane], DECAY_SHIFT);
    end;
  end;
  return word;
end;

-- MARCH C-
-- Elements: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0).
function march(step : 0..MARCH_OPS - 1) : request_t;
var request : request_t;
    offset  : 0..MARCH_OPS;
    element : 0..3;
    index   : address_t;
begin
  undefine request;
  if step < WORDS then
    request.operation := BIST_WRITE;
    request.address := step;
    request.ones := false;
  elsif step < 9 * WORDS then
    offset := step - WORDS;
    element := offset / (2 * WORDS);
    index := (offset % (2 * WORDS)) / 2;
    if element < 2 then
      request.address := index;
    else
      request.address := WORDS - 1 - index;
    end;
    if offset % 2 = 0 then
      request.operation := BIST_READ;
      request.ones := element % 2 = 1;
    else
      request.operation := BIST_WRITE;
      request.ones := element % 2 = 0;
    end;
  else
    request.operation := BIST_READ;
    request.address := step - 9 * WORDS;
    request.ones := false;
  end;
  return request;
end;

-- RASTERIZER HEAD
-- The head's contents are chosen when the scheduler takes it. Each bank
-- reads a field of the choice: 0 for no hit, else 1 + word x LANES + lane.
function field(choice : offer_choice_t; bank : bank_t) : 0..(1 << CHOICE_BITS) - 1;
begin
  return (choice >> (CHOICE_BITS * bank)) % (1 << CHOICE_BITS);
end;

function valid_choice(choice : offer_choice_t) : boolean;
var any : boolean;
begin
  any := false;
  for bank : bank_t do
    if field(choice, bank) > WORDS * LANES then
      return false;
    end;
    if field(choice, bank) > 0 then
      any := true;
    end;
  end;
  return any;
end;

-- SCHEDULER CONDITIONS
function readout_eligible() : boolean;
begin
  return at_boundary & readout_pending & !readout_served;
end;

function decay_eligible() : boolean;
begin
  return at_boundary & decay_pending & !decay_served;
end;

function input_stalled() : boolean;
begin
  return readout_eligible() | decay_eligible() | bist_active;
end;

function bist_can_start() : boolean;
begin
  return bist_pending & !offer_valid & drain_left = 0
         & !sweep_active & !readout_eligible() & !decay_eligible();
end;

-- SLOT FILL
-- A bank without an operation keeps its address register, which only the
-- faulty forward reads, so the correct model leaves it undefined.
procedure idle(var request : request_t);
var held : address_t;
begin
  if FAULTY_FORWARD & !isundefined(request.address) then
    held := request.address;
    undefine request;
    request.address := held;
  else
    undefine request;
  end;
  request.operation := NONE;
end;

-- The reference takes every request in slot order.
procedure issue(var slot : slot_t; bank : bank_t; request : request_t);
var word : word_t;
begin
  slot[bank] := request;
  word := reference[bank][request.address];
  switch request.operation
  case HIT:
    word[request.lane] := saturate(word[request.lane]);
  case DECAY:
    for lane : lane_t do
      word[lane] := reference_decay(word[lane], DECAY_SHIFT);
    end;
  case BIST_WRITE:
    word := pattern(request.ones);
  case BIST_READ:
  end;
  reference[bank][request.address] := word;
end;

procedure choose_slot(var slot : slot_t; choice : offer_choice_t; last : boolean);
var request : request_t;
begin
  for bank : bank_t do
    idle(slot[bank]);
  end;

  if !sweep_active & !bist_active & !readout_eligible() then
    if decay_eligible() then
      sweep_active := true;
      sweep_address := 0;
    elsif bist_can_start() & phase = 0 then
      bist_active := true;
      bist_step := 0;
    end;
  end;

  if sweep_active then
    undefine request;
    request.operation := DECAY;
    request.address := sweep_address;
    for bank : bank_t do
      issue(slot, bank, request);
    end;
    if sweep_address = WORDS - 1 then
      sweep_active := false;
      undefine sweep_address;
      decay_pending := false;
      decay_served := true;
    else
      sweep_address := sweep_address + 1;
    end;

  elsif bist_active then
    request := march(bist_step);
    for bank : bank_t do
      issue(slot, bank, request);
    end;
    if bist_step = MARCH_OPS - 1 then
      bist_active := false;
      bist_pending := false;
      undefine bist_step;
    else
      bist_step := bist_step + 1;
    end;

  elsif offer_valid & !input_stalled() then
    for bank : bank_t do
      if field(choice, bank) > 0 then
        undefine request;
        request.operation := HIT;
        request.address := (field(choice, bank) - 1) / LANES;
        request.lane := (field(choice, bank) - 1) % LANES;
        issue(slot, bank, request);
      end;
    end;
    offer_wait := 0;
    if last then
      at_boundary := true;
      readout_served := false;
      decay_served := false;
    else
      at_boundary := false;
    end;
    offer_valid := false;
  end;
end;

-- FORWARD SELECT
function forward_select(bank : bank_t) : boolean;
begin
  if FAULTY_FORWARD then
    return slot_a[bank].address = slot_b[bank].address;
  end;
  return writes(slot_a[bank].operation)
         & slot_a[bank].address = slot_b[bank].address;
end;

procedure bist_compare(bank : bank_t; request : request_t; word : word_t);
var expected : word_t;
begin
  expected := pattern(request.ones);
  for lane : lane_t do
    if word[lane] != expected[lane] then
      bist_fail[bank] := true;
    end;
  end;
end;

-- READOUT
-- Word i of the readout is row i, so it lies in bank i mod NUM_BANKS.
procedure readout_step();
var bank    : bank_t;
    address : address_t;
begin
  if tap_valid then
    bank := tap_index % NUM_BANKS;
    address := tap_index / NUM_BANKS;
    read_data[bank] := memory[bank][address];
    for lane : lane_t do
      if read_data[bank][lane] != reference[bank][address][lane] then
        error "readout word differs from the reference";
      end;
    end;
    if tap_index != emitted then
      error "readout word out of order";
    end;
    emitted := emitted + 1;
    undefine read_data[bank];
    tap_valid := false;
    undefine tap_index;
  end;

  if readout_next < READOUT_WORDS then
    tap_valid := true;
    tap_index := readout_next;
    readout_next := readout_next + 1;
  end;
end;

-- CLOCK EDGE
procedure clock_edge(choice : offer_choice_t; last : boolean);
var next_read : array [bank_t] of word_t;
    source    : word_t;
    written   : word_t;
begin
  if mode = READOUT then
    readout_step();
    if phase = 0 & readout_next = READOUT_WORDS & !tap_valid then
      if emitted != READOUT_WORDS then
        error "readout ended early";
      end;
      mode := FRAMES;
      readout_pending := false;
      readout_served := true;
      undefine readout_next;
      undefine emitted;
    end;
  end;

  if mode = FRAMES then
    switch phase
    case 0:
      if readout_eligible() & !sweep_active & !bist_active then
        mode := READOUT;
        readout_next := 0;
        emitted := 0;
      else
        choose_slot(slot_a, choice, last);
      end;

    case 1:
      for bank : bank_t do
        if reads(slot_a[bank].operation) then
          read_data[bank] := memory[bank][slot_a[bank].address];
        else
          undefine read_data[bank];
        end;
      end;
      choose_slot(slot_b, choice, last);

    case 2:
      -- B was read at the previous edge, before A's write lands at this one.
      for bank : bank_t do
        undefine next_read[bank];
        if reads(slot_b[bank].operation) then
          next_read[bank] := memory[bank][slot_b[bank].address];
        end;
      end;
      for bank : bank_t do
        if writes(slot_a[bank].operation) then
          written := updated(slot_a[bank], read_data[bank]);
          memory[bank][slot_a[bank].address] := written;
          forward[bank] := written;
        end;
        if slot_a[bank].operation = BIST_READ then
          bist_compare(bank, slot_a[bank], read_data[bank]);
        end;
        read_data[bank] := next_read[bank];
      end;

    case 3:
      for bank : bank_t do
        if reads(slot_b[bank].operation) then
          if forward_select(bank) then
            source := forward[bank];
          else
            source := read_data[bank];
          end;
        end;
        if writes(slot_b[bank].operation) then
          memory[bank][slot_b[bank].address] := updated(slot_b[bank], source);
        elsif slot_b[bank].operation = BIST_READ then
          bist_compare(bank, slot_b[bank], source);
        end;
        idle(slot_a[bank]);
        idle(slot_b[bank]);
        undefine read_data[bank];
        if !FAULTY_FORWARD then
          undefine forward[bank];
        end;
      end;
    end;
  end;

  phase := (phase + 1) % 4;

  if phase = 0 then
    if !offer_valid then
      offer_wait := 0;
    elsif offer_wait = OFFER_WAIT then
      error "offered slot not taken in time";
    else
      offer_wait := offer_wait + 1;
    end;

    if !(readout_eligible() & mode = FRAMES) then
      readout_wait := 0;
    elsif readout_wait = READOUT_WAIT then
      error "due readout not started in time";
    else
      readout_wait := readout_wait + 1;
    end;

    if !(decay_eligible() & !sweep_active) then
      decay_wait := 0;
    elsif decay_wait = DECAY_WAIT then
      error "due sweep not started in time";
    else
      decay_wait := decay_wait + 1;
    end;

    if !(bist_pending & !bist_active & drain_left = 0 & !offer_valid) then
      bist_wait := 0;
    elsif bist_wait = BIST_WAIT then
      error "drained BIST request not started in time";
    else
      bist_wait := bist_wait + 1;
    end;
  end;
end;

-- START
-- The sweep runs at one k only, so the subtract is checked here for every k.
startstate "reset"
begin
  for count : count_t do
    for shift : shift_t do
      if decayed(count, shift) != reference_decay(count, shift) then
        error "decay subtract differs from floor(count x (1 - 2^-k))";
      end;
    end;
  end;

  undefine memory;
  for bank : bank_t do
    for address : address_t do
      for lane : lane_t do
        memory[bank][address][lane] := 0;
      end;
    end;
  end;
  reference := memory;
  undefine slot_a;
  undefine slot_b;
  for bank : bank_t do
    slot_a[bank].operation := NONE;
    slot_b[bank].operation := NONE;
    if FAULTY_FORWARD then
      slot_a[bank].address := 0;
      slot_b[bank].address := 0;
      forward[bank] := memory[bank][0];
    else
      undefine forward[bank];
    end;
    undefine read_data[bank];
    bist_fail[bank] := false;
  end;
  phase := 0;

  offer_valid := false;
  offer_wait := 0;
  readout_wait := 0;
  decay_wait := 0;
  bist_wait := 0;

  mode := FRAMES;
  at_boundary := true;
  readout_pending := false;
  readout_served := false;
  decay_pending := false;
  decay_served := false;
  sweep_active := false;
  undefine sweep_address;
  bist_pending := false;
  bist_active := false;
  undefine bist_step;
  drain_left := 0;

  undefine readout_next;
  tap_valid := false;
  undefine tap_index;
  undefine emitted;
end;

-- CLOCK
-- Edges that cannot take the head fire once, with the first choice.
function head_can_be_taken() : boolean;
begin
  return mode = FRAMES & phase <= 1 & offer_valid;
end;

ruleset choice : offer_choice_t; last : boolean do
  rule "clock edge"
    valid_choice(choice)
    & (head_can_be_taken() | (choice = 1 & !last))
  ==>
  begin
    clock_edge(choice, last);
  end;
end;

rule "rasterizer offers a slot"
  !offer_valid & (!bist_pending | drain_left > 0)
==>
begin
  offer_valid := true;
  if bist_pending then
    drain_left := drain_left - 1;
  end;
end;

-- REQUESTS
rule "readout request"
  !readout_pending
==>
begin
  readout_pending := true;
end;

rule "decay request"
  !decay_pending
==>
begin
  decay_pending := true;
end;

ruleset bins : 0..DRAIN_BINS do
  rule "BIST request"
    !bist_pending
  ==>
  begin
    bist_pending := true;
    drain_left := bins;
  end;
end;

-- CHECKS
invariant "memory matches the reference at every frame end"
  phase = 0 ->
  forall bank : bank_t do
    forall address : address_t do
      forall lane : lane_t do
        memory[bank][address][lane] = reference[bank][address][lane]
      end
    end
  end;

invariant "BIST compares pass"
  forall bank : bank_t do !bist_fail[bank] end;

invariant "BIST operations never share a frame with hits or decay"
  (exists bank : bank_t do
     slot_a[bank].operation = BIST_WRITE | slot_a[bank].operation = BIST_READ
     | slot_b[bank].operation = BIST_WRITE | slot_b[bank].operation = BIST_READ
   end)
  ->
  forall bank : bank_t do
    slot_a[bank].operation != HIT & slot_a[bank].operation != DECAY
    & slot_b[bank].operation != HIT & slot_b[bank].operation != DECAY
  end;

invariant "BIST runs alone"
  bist_active -> (mode = FRAMES & !sweep_active & !offer_valid & drain_left = 0);

invariant "readout takes the banks whole"
  mode = READOUT ->
  (at_boundary & !sweep_active & !bist_active
   & forall bank : bank_t do
       slot_a[bank].operation = NONE & slot_b[bank].operation = NONE
     end);

invariant "decay sweep only at a spectrum boundary"
  sweep_active -> at_boundary;

