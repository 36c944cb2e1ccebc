-- Write band protocol

const
  BANKS : 3;
  REACH : 1;
  WIDTH_MIN : 1;
  WIDTH_MAX : 2;
  HEIGHT_MIN : 1;
  HEIGHT_MAX : 4;
  CONFIDENCES : 2;
  QUEUE_DEPTH : 1;
  FLIGHT_DEPTH : 1;
  READ_BANKS : 4;

  -- run.sh sets a nonzero value to show that a broken rule is caught
  MUTATION : 0;

type
  bank_t : 0..BANKS-1;
  read_bank_t : 0..READ_BANKS-1;
  column_t : 0..WIDTH_MAX-1;
  column_count_t : 0..WIDTH_MAX;
  width_t : WIDTH_MIN..WIDTH_MAX;
  row_t : 0..HEIGHT_MAX-1;
  row_count_t : 0..HEIGHT_MAX;
  held_row_t : 0..HEIGHT_MAX+BANKS-1;
  height_t : HEIGHT_MIN..HEIGHT_MAX;
  confidence_t : 1..CONFIDENCES;
  offset_t : -REACH..REACH;
  block_count_t : 0..HEIGHT_MAX*WIDTH_MAX;
  number_t : -2*HEIGHT_MAX-BANKS..2*HEIGHT_MAX+BANKS;

  record_t : record
    valid : boolean;
    confidence : confidence_t;
  end;

  landing_kind_t : enum { LANDING, DROP };

  landing_t : record
    kind : landing_kind_t;
    source_row : row_t;
    row : row_t;
    column : column_t;
    confidence : confidence_t;
    row_last : boolean;
    stripe_last : boolean;
  end;

  drained_t : record
    row : row_t;
    column : column_t;
    content : record_t;
  end;

  bank_state_t : enum { RECEIVING, DRAINING };
  band_state_t : enum { BAND_IDLE, BAND_RUN, BAND_FLUSH };

var
  -- admission
  stripe_active : boolean;
  height : height_t;
  width : width_t;
  admit_row : row_count_t;
  admit_column : column_t;

  -- landing queue, and P1 to P3 as one in-order flight
  queue : array [0..QUEUE_DEPTH-1] of landing_t;
  queue_count : 0..QUEUE_DEPTH;
  flight : array [0..FLIGHT_DEPTH-1] of landing_t;
  flight_count : 0..FLIGHT_DEPTH;

  -- write band
  band_state : band_state_t;
  bank_row : array [bank_t] of held_row_t;
  bank_state : array [bank_t] of bank_state_t;
  bank_valid : array [bank_t] of array [column_t] of boolean;
  bank_word : array [bank_t] of array [column_t] of confidence_t;
  bank_word_row : array [bank_t] of array [column_t] of row_t;
  retired_rows : row_count_t;

  -- drain and track_write
  draining : boolean;
  drain_row : row_count_t;
  drain_column : column_count_t;
  write_full : boolean;
  write_message : drained_t;

  -- read band
  fill_row : row_count_t;
  fill_column : column_t;
  read_tag : array [read_bank_t] of array [column_t] of row_t;

  -- reference: fold of the landings in block order, and the DRAM side
  expected : array [row_t] of array [column_t] of record_t;
  sink_row : row_count_t;
  sink_column : column_t;
  issued : block_count_t;
  retired : block_count_t;

function minimum(a : number_t; b : number_t) : number_t;
begin
  if a < b then
    return a;
  end;
  return b;
end;

function maximum(a : number_t; b : number_t) : number_t;
begin
  if a > b then
    return a;
  end;
  return b;
end;

-- Window reads of block row x are complete
function block_reads_done(x : number_t) : boolean;
begin
  if x < 0 | admit_row > x then
    return true;
  end;
  if admit_row < x then
    return false;
  end;
  return admit_column > maximum(width - 2, 0);
end;

-- The window will still read row j
function row_reads_pending(j : row_t) : boolean;
begin
  return !block_reads_done(minimum(j + 1, height - 1));
end;

-- Row k of the write band can no longer receive a landing
function row_closed(k : row_t) : boolean;
begin
  if MUTATION = 2 then
    return retired_rows > k + REACH;
  end;
  if MUTATION = 3 then
    return retired_rows > minimum(k + REACH - 1, height - 1);
  end;
  return retired_rows > minimum(k + REACH, height - 1);
end;

-- The read band may fill row k
function fill_allowed(k : row_t) : boolean;
begin
  if MUTATION = 5 then
    return block_reads_done(k - 4);
  end;
  return block_reads_done(k - 3);
end;

function landing_waits(landing : landing_t) : boolean;
begin
  if landing.kind = DROP | MUTATION = 4 then
    return false;
  end;
  return bank_row[landing.row % BANKS] < landing.row;
end;

procedure read_column(r : row_t; column : column_t);
begin
  for j := r - 1 to r + 1 do
    if j >= 0 & j < height then
      if isundefined(read_tag[j % READ_BANKS][column]) then
        error "window reads a word that was never filled";
      end;
      if read_tag[j % READ_BANKS][column] != j then
        error "window reads a word that holds another row";
      end;
    end;
  end;
end;

procedure fold(row : row_t; column : column_t; confidence : confidence_t);
begin
  alias entry : expected[row][column] do
    if !entry.valid | confidence > entry.confidence then
      entry.valid := true;
      entry.confidence := confidence;
    end;
  end;
end;

procedure clear_stripe();
begin
  undefine height;
  undefine width;
  undefine admit_row;
  undefine admit_column;
  undefine retired_rows;
  undefine drain_row;
  undefine drain_column;
  undefine fill_row;
  undefine fill_column;
  undefine read_tag;
  undefine expected;
  undefine sink_row;
  undefine sink_column;
  undefine issued;
  undefine retired;
end;

startstate
begin
  stripe_active := false;
  queue_count := 0;
  undefine queue;
  flight_count := 0;
  undefine flight;
  band_state := BAND_IDLE;
  for b : bank_t do
    bank_row[b] := b;
    bank_state[b] := RECEIVING;
    for c : column_t do
      bank_valid[b][c] := false;
      bank_word[b][c] := CONFIDENCES;
    end;
  end;
  undefine bank_word_row;
  draining := false;
  write_full := false;
  undefine write_message;
  clear_stripe();
end;

-- Stripe start applies the pending configuration

ruleset new_height : height_t; new_width : width_t do
  rule "stripe start"
    !stripe_active
  ==>
  begin
    assert band_state = BAND_IDLE "stripe starts before the write band is idle";
    for b : bank_t do
      assert bank_row[b] = b "stripe starts with a bank off its first row";
      assert bank_state[b] = RECEIVING "stripe starts with a bank draining";
      for c : column_t do
        assert !bank_valid[b][c] "stripe starts with a bank that is not clean";
      end;
    end;
    stripe_active := true;
    height := new_height;
    width := new_width;
    admit_row := 0;
    admit_column := 0;
    retired_rows := 0;
    drain_row := 0;
    fill_row := 0;
    fill_column := 0;
    for r : row_t do
      for c : column_t do
        if r < height & c < width then
          expected[r][c].valid := false;
        end;
      end;
    end;
    sink_row := 0;
    sink_column := 0;
    issued := 0;
    retired := 0;
  end;
end;

-- Admission scores one block and sends its landing or drop marker

ruleset offset : offset_t; column : column_count_t; confidence : confidence_t do
  rule "admit block"
    stripe_active
    & admit_row < height
    & queue_count < QUEUE_DEPTH
    & fill_row >= minimum(admit_row + 2, height)
    & (column < width | (column = WIDTH_MAX & offset = 0 & confidence = 1))
    & ((admit_row + offset >= 0 & admit_row + offset < height) | (column = 0 & confidence = 1))
  ==>
  var
    landing : landing_t;
    target : number_t;
  begin
    if admit_column = 0 then
      read_column(admit_row, 0);
    end;
    if admit_column + 1 < width then
      read_column(admit_row, admit_column + 1);
    end;

    target := admit_row + offset;
    landing.source_row := admit_row;
    landing.row_last := admit_column = width - 1;
    landing.stripe_last := landing.row_last & admit_row = height - 1;
    if target < 0 | target >= height | column >= width then
      landing.kind := DROP;
    else
      landing.kind := LANDING;
      landing.row := target;
      landing.column := column;
      landing.confidence := confidence;
      fold(target, column, confidence);
    end;
    queue[queue_count] := landing;
    queue_count := queue_count + 1;
    issued := issued + 1;

    if admit_column = width - 1 then
      admit_row := admit_row + 1;
      admit_column := 0;
    else
      admit_column := admit_column + 1;
    end;
  end;
end;

-- P0 passes the queue head once its bank holds the landing row

rule "P0 passes landing"
  queue_count > 0
  & flight_count < FLIGHT_DEPTH
  & !landing_waits(queue[0])
==>
var
  bank : bank_t;
begin
  alias head : queue[0] do
    if head.kind = LANDING then
      bank := head.row % BANKS;
      if band_state = BAND_FLUSH then
        error "landing arrives during the stripe-end drain";
      end;
      if bank_row[bank] > head.row then
        error "landing arrives after its row has drained";
      end;
      if bank_state[bank] = DRAINING then
        error "landing arrives at a bank that drains";
      end;
    end;
    if band_state = BAND_IDLE then
      band_state := BAND_RUN;
    end;
    flight[flight_count] := head;
    flight_count := flight_count + 1;
  end;
  for i := 0 to QUEUE_DEPTH - 1 do
    if i + 1 < QUEUE_DEPTH then
      queue[i] := queue[i + 1];
    else
      undefine queue[i];
    end;
  end;
  queue_count := queue_count - 1;
end;

-- P3 stores the winner of the read-modify-write

rule "store landing"
  flight_count > 0
==>
var
  bank : bank_t;
  resident_valid : boolean;
begin
  alias head : flight[0] do
    if head.kind = LANDING then
      bank := head.row % BANKS;
      if bank_row[bank] != head.row then
        error "landing stored into a bank that holds another row";
      end;
      if bank_state[bank] != RECEIVING then
        error "landing stored into a bank that drains";
      end;
      alias word : bank_word[bank][head.column] do
        if MUTATION = 6 then
          resident_valid := true;
        else
          resident_valid := bank_valid[bank][head.column];
        end;
        if resident_valid then
          if head.confidence > word then
            cover "a collision replaces the resident" true;
          else
            cover "a collision keeps the resident" true;
          end;
        end;
        if !resident_valid | head.confidence > word then
          word := head.confidence;
        end;
      end;
      bank_valid[bank][head.column] := true;
      bank_word_row[bank][head.column] := head.row;
    end;
    if head.row_last then
      if retired_rows != head.source_row then
        error "source rows retire out of order";
      end;
      retired_rows := head.source_row + 1;
    end;
    if head.stripe_last then
      if band_state != BAND_RUN then
        error "stripe end arrives at a write band that is not running";
      end;
      band_state := BAND_FLUSH;
    end;
    retired := retired + 1;
  end;
  for i := 0 to FLIGHT_DEPTH - 1 do
    if i + 1 < FLIGHT_DEPTH then
      flight[i] := flight[i + 1];
    else
      undefine flight[i];
    end;
  end;
  flight_count := flight_count - 1;
end;

-- Drain takes the next row once no landing can reach it

rule "drain starts"
  stripe_active
  & !draining
  & drain_row < height
  & row_closed(drain_row)
==>
var
  bank : bank_t;
begin
  bank := drain_row % BANKS;
  if bank_row[bank] != drain_row then
    error "drain finds its bank holding another row";
  end;
  for i := 0 to FLIGHT_DEPTH - 1 do
    if i < flight_count then
      if flight[i].kind = LANDING & flight[i].row % BANKS = bank then
        error "drain starts while a landing to its bank is in flight";
      end;
    end;
  end;
  bank_state[bank] := DRAINING;
  draining := true;
  drain_column := 0;
end;

rule "drain reads word"
  draining
  & drain_column < width
  & !write_full
==>
var
  bank : bank_t;
  present : boolean;
begin
  bank := drain_row % BANKS;
  write_message.row := drain_row;
  write_message.column := drain_column;
  if MUTATION = 1 then
    present := true;
  else
    present := bank_valid[bank][drain_column];
  end;
  if present then
    write_message.content.valid := true;
    write_message.content.confidence := bank_word[bank][drain_column];
  else
    write_message.content.valid := false;
  end;
  write_full := true;
  drain_column := drain_column + 1;
end;

-- Row advance cleans the bank for the row BANKS further down

rule "row advance"
  draining
  & drain_column = width
==>
var
  bank : bank_t;
begin
  bank := drain_row % BANKS;
  if bank_state[bank] != DRAINING then
    error "row advance at a bank that does not drain";
  end;
  -- Leave old words at the highest confidence, the worst case for a rule that trusts them
  for c : column_t do
    bank_valid[bank][c] := false;
    bank_word[bank][c] := CONFIDENCES;
    undefine bank_word_row[bank][c];
  end;
  bank_row[bank] := bank_row[bank] + BANKS;
  bank_state[bank] := RECEIVING;
  draining := false;
  undefine drain_column;
  drain_row := drain_row + 1;
  if drain_row = height then
    if band_state != BAND_FLUSH then
      error "last row drains before the stripe end";
    end;
    for b : bank_t do
      bank_row[b] := b;
    end;
    band_state := BAND_IDLE;
  end;
end;

-- DRAM takes drained records and checks them against the reference

rule "DRAM takes record"
  write_full
==>
begin
  alias message : write_message do
    if message.row != sink_row | message.column != sink_column then
      error "record drained out of order";
    end;
    alias entry : expected[message.row][message.column] do
      if entry.valid != message.content.valid then
        error "drained record differs from the fold of its landings (valid)";
      end;
      if entry.valid then
        if entry.confidence != message.content.confidence then
          error "drained record differs from the fold of its landings (confidence)";
        end;
      end;
      undefine entry;
    end;
  end;
  if sink_column = width - 1 then
    sink_row := sink_row + 1;
    sink_column := 0;
  else
    sink_column := sink_column + 1;
  end;
  write_full := false;
  undefine write_message;
end;

-- Fill takes track_read into the bank of the row

rule "fill"
  stripe_active
  & fill_row < height
  & fill_allowed(fill_row)
==>
var
  bank : read_bank_t;
begin
  bank := fill_row % READ_BANKS;
  for c : column_t do
    if !isundefined(read_tag[bank][c]) then
      if read_tag[bank][c] != fill_row & row_reads_pending(read_tag[bank][c]) then
        error "fill writes a bank that the window still reads";
      end;
    end;
  end;
  read_tag[bank][fill_column] := fill_row;
  if fill_column = width - 1 then
    fill_row := fill_row + 1;
    fill_column := 0;
  else
    fill_column := fill_column + 1;
  end;
end;

-- Stripe end once every row has drained and the read band is empty

rule "stripe end"
  stripe_active
  & admit_row = height
  & band_state = BAND_IDLE
  & queue_count = 0
  & flight_count = 0
  & !write_full
  & fill_row = height
==>
begin
  if sink_row != height then
    error "stripe ends with a row not drained";
  end;
  if issued != height * width | retired != issued then
    error "a landing was neither stored nor dropped";
  end;
  stripe_active := false;
  clear_stripe();
end;

-- Properties

invariant "a landing in flight owns its bank"
  forall i : 0..FLIGHT_DEPTH-1 do
    (i < flight_count & flight[i].kind = LANDING)
    -> (bank_state[flight[i].row % BANKS] = RECEIVING & bank_row[flight[i].row % BANKS] = flight[i].row)
  end;

invariant "a bank holds the words of one row"
  forall b : bank_t do
    forall c : column_t do
      bank_valid[b][c] -> bank_word_row[b][c] = bank_row[b]
    end
  end;

invariant "only the draining row's bank drains"
  forall b : bank_t do
    bank_state[b] = DRAINING -> (draining & drain_row % BANKS = b & bank_row[b] = drain_row)
  end;

liveness "every stripe drains and the next one can start"
  !stripe_active;

cover "a landing waits for a bank that drains"
  queue_count > 0 & landing_waits(queue[0]) & bank_state[queue[0].row % BANKS] = DRAINING;

cover "a landing waits for a bank whose row has not begun to drain"
  queue_count > 0 & landing_waits(queue[0]) & bank_state[queue[0].row % BANKS] = RECEIVING;

cover "the fill waits for the window"
  stripe_active & fill_row < height & !fill_allowed(fill_row);

cover "admission waits for the fill"
  stripe_active & admit_row < height & queue_count < QUEUE_DEPTH & fill_row < minimum(admit_row + 2, height);
