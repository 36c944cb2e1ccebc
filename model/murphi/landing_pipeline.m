-- Landing pipeline P0 to P4

const
  BANKS : 2;
  WORDS : 2;
  CONFIDENCES : 3;
  TAGS : 2;

  -- 0 leaves P0 with the first slot alone
  SECOND_SLOT : 1;

  -- 1 holds the first slot only where the design's hold terms allow it,
  -- 2 in any cycle in which it could leave, 0 never
  HOLD : 1;

  -- 0 puts the row-release flag only on landings of the lowest record
  RELEASE_ANY_RECORD : 1;

  -- run.sh sets a nonzero value to show that a broken rule is caught
  MUTATION : 0;

type
  bank_t : 0..BANKS-1;
  word_t : 0..WORDS-1;
  word_count_t : 0..WORDS;
  confidence_t : 1..CONFIDENCES;
  tag_t : 0..TAGS-1;
  -- rows k, k + BANKS and k + 2 BANKS of a bank stay apart
  row_t : 0..2;

  -- tag tells records of equal confidence apart
  record_t : record
    valid : boolean;
    confidence : confidence_t;
    tag : tag_t;
  end;

  landing_t : record
    bank : bank_t;
    word : word_t;
    row : row_t;
    content : record_t;
    -- row-last or stripe-last flag, which releases bank 0's row when stored
    release : boolean;
  end;

  phase_t : enum { OPEN, CLOSING, RELEASED, DRAINING };

var
  -- pipeline registers; contents undefined while a stage is empty
  p0_valid : boolean;
  p0 : landing_t;
  p0_clean : boolean;
  p0_second_valid : boolean;
  p0_second : landing_t;
  p0_second_clean : boolean;
  p1_valid : boolean;
  p1 : landing_t;
  p1_bank_data : record_t;
  p2_valid : boolean;
  p2 : landing_t;
  p2_match_p3 : boolean;
  p2_match_p4 : boolean;
  p2_read : record_t;
  p3_valid : boolean;
  p3 : landing_t;
  p4_valid : boolean;
  p4 : landing_t;

  -- banks, valid vectors as a table, row registers as one bit
  bank_data : array [bank_t] of array [word_t] of record_t;
  bank_vector : array [bank_t] of array [word_t] of boolean;
  bank_row : array [bank_t] of row_t;
  -- row registers as they stood before the last clock edge, which the registered clean check sees
  bank_row_before : array [bank_t] of row_t;
  phase : array [bank_t] of phase_t;
  drain_left : array [bank_t] of word_count_t;

  -- reference: in-order fold of every landing that has left P2
  reference : array [bank_t] of array [word_t] of record_t;

function replaces(landing : record_t; resident : record_t) : boolean;
begin
  return !resident.valid | landing.confidence > resident.confidence;
end;

function same_word(a : landing_t; b : landing_t) : boolean;
begin
  if MUTATION = 5 then
    return a.word = b.word;
  end;
  return a.bank = b.bank & a.word = b.word;
end;

function p0_waits() : boolean;
begin
  if !p0_valid then
    return false;
  end;
  if MUTATION != 6 & !p0_clean then
    return true;
  end;
  if MUTATION = 2 then
    return false;
  end;
  return p3_valid & p3.bank = p0.bank;
end;

-- The first slot may be held a cycle instead of leaving
-- The queue head behind the second slot is not in the model, so the design's
-- term that it goes into the first slot's row is left to the choice.
function hold_allowed() : boolean;
begin
  if HOLD = 0 | !p0_valid | p0_waits() then
    return false;
  end;
  if HOLD = 2 then
    return true;
  end;
  return SECOND_SLOT = 1 & p0_second_valid & p2_valid & p2.bank = p0_second.bank
       & p0_second.bank != p0.bank & !p0.release;
end;

-- A landing of the bank's current row is still ahead of its store
function row_pending(b : bank_t) : boolean;
begin
  return (p0_valid & p0.bank = b & p0.row = bank_row[b])
       | (p0_second_valid & p0_second.bank = b & p0_second.row = bank_row[b])
       | (p1_valid & p1.bank = b & p1.row = bank_row[b])
       | (p2_valid & p2.bank = b & p2.row = bank_row[b])
       | (p3_valid & p3.bank = b & p3.row = bank_row[b]);
end;

procedure old_word(var word : record_t);
begin
  word.valid := true;
  word.confidence := CONFIDENCES;
  word.tag := 0;
end;

startstate
begin
  p0_valid := false;
  undefine p0;
  undefine p0_clean;
  p0_second_valid := false;
  undefine p0_second;
  undefine p0_second_clean;
  p1_valid := false;
  undefine p1;
  undefine p1_bank_data;
  p2_valid := false;
  undefine p2;
  undefine p2_match_p3;
  undefine p2_match_p4;
  undefine p2_read;
  p3_valid := false;
  undefine p3;
  p4_valid := false;
  undefine p4;
  for b : bank_t do
    for w : word_t do
      old_word(bank_data[b][w]);
      bank_vector[b][w] := false;
      reference[b][w].valid := false;
    end;
    bank_row[b] := 0;
    bank_row_before[b] := 0;
    phase[b] := OPEN;
    undefine drain_left[b];
  end;
end;

-- Queue head presents a landing to P0, for the row that its bank takes next

ruleset b : bank_t; w : word_t; confidence : confidence_t; tag : tag_t; release : boolean do
  rule "queue presents landing"
    (!p0_valid | (SECOND_SLOT = 1 & !p0_second_valid))
    & ((b = 0 & w = 0) | ((b = 0 | w = 0) & confidence = 1 & tag = 0))
    & (release -> (phase[0] = OPEN & (RELEASE_ANY_RECORD = 1 | (confidence = 1 & tag = 0))))
  ==>
  var
    landing : landing_t;
  begin
    landing.bank := b;
    landing.word := w;
    if phase[b] = OPEN then
      landing.row := bank_row[b];
    else
      landing.row := (bank_row[b] + 1) % 3;
    end;
    landing.content.valid := true;
    landing.content.confidence := confidence;
    landing.content.tag := tag;
    landing.release := release;

    -- the last landing of a source row closes bank 0's row to further landings
    if release then
      phase[0] := CLOSING;
    end;

    if !p0_valid then
      p0_valid := true;
      p0 := landing;
      p0_clean := landing.row = bank_row_before[b];
    else
      p0_second_valid := true;
      p0_second := landing;
      p0_second_clean := landing.row = bank_row_before[b];
    end;
  end;
end;

-- The drain takes a released row

ruleset b : bank_t do
  rule "drain starts"
    phase[b] = RELEASED
    & forall other : bank_t do phase[other] != DRAINING end
  ==>
  begin
    if row_pending(b) then
      error "drain starts while a landing to its row is in flight";
    end;
    phase[b] := DRAINING;
    drain_left[b] := WORDS;
  end;
end;

-- One clock edge: every register loads from the values of the cycle before it

ruleset hold : boolean do
rule "clock edge"
  !hold | hold_allowed()
==>
var
  advance : boolean;
  pass : boolean;
  issue : landing_t;
  next_p0_second_clean : boolean;
  accesses : array [bank_t] of 0..3;
  resident : record_t;
  winner : record_t;
  expected : record_t;
  next_p1_valid : boolean;
  next_p1 : landing_t;
  next_p1_bank_data : record_t;
  next_p2_valid : boolean;
  next_p2 : landing_t;
  next_p2_match_p3 : boolean;
  next_p2_match_p4 : boolean;
  next_p2_read : record_t;
  next_p3_valid : boolean;
  next_p3 : landing_t;
  next_p4_valid : boolean;
  next_p4 : landing_t;
  next_p0_clean : boolean;
begin
  pass := MUTATION = 8 & hold & p0_second_valid;
  advance := p0_valid & !p0_waits() & !hold;
  if advance then
    issue := p0;
  elsif pass then
    issue := p0_second;
  else
    undefine issue;
  end;

  -- flags of the slots held or refilled at this edge, from this cycle's row registers
  if advance & p0_second_valid then
    next_p0_clean := p0_second.row = bank_row[p0_second.bank];
  elsif p0_valid & !advance then
    next_p0_clean := p0.row = bank_row[p0.bank];
  else
    undefine next_p0_clean;
  end;
  if p0_second_valid & !advance & !pass then
    next_p0_second_clean := p0_second.row = bank_row[p0_second.bank];
  else
    undefine next_p0_second_clean;
  end;
  for b : bank_t do
    bank_row_before[b] := bank_row[b];
  end;
  if p0_valid & p0.row = bank_row[p0.bank] & phase[p0.bank] = DRAINING then
    error "landing for a row that drains";
  end;
  if p0_second_valid & p0_second.row = bank_row[p0_second.bank] & phase[p0_second.bank] = DRAINING then
    error "landing for a row that drains";
  end;

  -- order of landings into one bank, which the fold below relies on
  -- Only a broken hold issues from the second slot.
  if pass & p0_second.bank = p0.bank then
    error "landings into one bank leave P0 out of order";
  end;

  if hold then
    cover "P0 holds a landing that could leave" true;
  end;
  if p0_valid & p3_valid & p3.bank = p0.bank then
    if p3.word = p0.word then
      cover "P0 waits for a store to its word in P3" true;
    else
      cover "P0 waits for a store to another word of its bank in P3" true;
    end;
  end;
  if p0_valid & bank_row[p0.bank] != p0.row then
    cover "P0 waits for a clean bank" true;
  end;

  -- count port uses of every bank on this edge
  for b : bank_t do
    accesses[b] := 0;
  end;
  if advance | pass then
    accesses[issue.bank] := accesses[issue.bank] + 1;
  end;
  if p3_valid then
    accesses[p3.bank] := accesses[p3.bank] + 1;
  end;
  for b : bank_t do
    if phase[b] = DRAINING then
      if drain_left[b] > 0 then
        accesses[b] := accesses[b] + 1;
      end;
    end;
  end;
  for b : bank_t do
    if accesses[b] > 1 then
      error "single-port bank asked for two accesses on one edge";
    end;
  end;

  -- P0 to P1: the bank samples the read address
  next_p1_valid := advance | pass;
  if advance | pass then
    next_p1 := issue;
    next_p1_bank_data := bank_data[issue.bank][issue.word];
    if MUTATION != 7 then
      next_p1_bank_data.valid := bank_vector[issue.bank][issue.word];
    end;
  else
    undefine next_p1;
    undefine next_p1_bank_data;
  end;

  -- P1 to P2: read register with the valid bit, and word-match flags
  next_p2_valid := p1_valid;
  if p1_valid then
    next_p2 := p1;
    next_p2_read := p1_bank_data;
    next_p2_match_p3 := p2_valid & same_word(p1, p2);
    next_p2_match_p4 := p3_valid & same_word(p1, p3);
  else
    undefine next_p2;
    undefine next_p2_read;
    undefine next_p2_match_p3;
    undefine next_p2_match_p4;
  end;

  -- P2 to P3: resident by bypass, compare, winner into the write register
  next_p3_valid := p2_valid;
  if p2_valid then
    if p2_match_p3 & MUTATION = 4 & p2_match_p4 then
      resident := p4.content;
    elsif p2_match_p3 then
      if !p3_valid then
        error "P3 match without a landing in P3";
      end;
      resident := p3.content;
      cover "P2 takes the resident from P3" true;
      if p2_match_p4 then
        cover "P2 takes the resident from P3 over P4" true;
      end;
    elsif p2_match_p4 & MUTATION != 1 then
      if !p4_valid then
        error "P4 match without a word in P4";
      end;
      resident := p4.content;
      cover "P2 takes the resident from P4" true;
    else
      resident := p2_read;
      if !p2_read.valid then
        cover "P2 reads an empty position" true;
        if bank_row[p2.bank] != 0 then
          cover "P2 reads an empty position of a cleaned bank" true;
        end;
      end;
    end;
    if MUTATION = 3 then
      resident.valid := p2_read.valid;
    end;
    if (p2_match_p3 | p2_match_p4) & !p2_read.valid then
      cover "P2 forwards a record over an empty read" true;
    end;

    if replaces(p2.content, resident) then
      winner := p2.content;
    else
      winner := resident;
    end;
    next_p3 := p2;
    next_p3.content := winner;

    -- compare with the in-order fold
    alias entry : reference[p2.bank][p2.word] do
      if replaces(p2.content, entry) then
        expected := p2.content;
      else
        expected := entry;
      end;
      if winner.valid != expected.valid | winner.confidence != expected.confidence | winner.tag != expected.tag then
        error "stored word differs from the fold of landings in order";
      end;
      entry := expected;
    end;
  else
    undefine next_p3;
  end;

  -- P3 to P4: the write is sampled and the valid bit set
  next_p4_valid := p3_valid;
  if p3_valid then
    next_p4 := p3;
    undefine next_p4.release;
  else
    undefine next_p4;
  end;

  -- drain reads one word an edge, then checks the row and cleans the bank
  for b : bank_t do
    if phase[b] = DRAINING then
      if drain_left[b] > 0 then
        drain_left[b] := drain_left[b] - 1;
      else
        for w : word_t do
          alias entry : reference[b][w] do
            if bank_vector[b][w] != entry.valid then
              error "drained word differs from the fold of landings (valid)";
            end;
            if entry.valid then
              if bank_data[b][w].confidence != entry.confidence | bank_data[b][w].tag != entry.tag then
                error "drained word differs from the fold of landings (record)";
              end;
            end;
            bank_vector[b][w] := false;
            entry.valid := false;
            undefine entry.confidence;
            undefine entry.tag;
          end;
          -- leave old words at the highest confidence, the worst case for a rule that trusts them
          old_word(bank_data[b][w]);
        end;
        bank_row[b] := (bank_row[b] + 1) % 3;
        phase[b] := OPEN;
        undefine drain_left[b];
      end;
    end;
  end;

  -- store of the landing in P3
  if p3_valid then
    bank_data[p3.bank][p3.word] := p3.content;
    bank_vector[p3.bank][p3.word] := true;
    if p3.release then
      if phase[0] != CLOSING then
        error "row release stored for a row that is not closing";
      end;
      phase[0] := RELEASED;
    end;
  end;

  -- load the stage registers
  if advance & p0_second_valid then
    p0 := p0_second;
    p0_clean := next_p0_clean;
    p0_second_valid := false;
    undefine p0_second;
    undefine p0_second_clean;
  elsif advance then
    p0_valid := false;
    undefine p0;
    undefine p0_clean;
  elsif pass then
    p0_clean := next_p0_clean;
    p0_second_valid := false;
    undefine p0_second;
    undefine p0_second_clean;
  else
    if p0_valid then
      p0_clean := next_p0_clean;
    end;
    if p0_second_valid then
      p0_second_clean := next_p0_second_clean;
    end;
  end;
  p1_valid := next_p1_valid;
  p1 := next_p1;
  p1_bank_data := next_p1_bank_data;
  p2_valid := next_p2_valid;
  p2 := next_p2;
  p2_read := next_p2_read;
  if next_p2_valid then
    p2_match_p3 := next_p2_match_p3;
    p2_match_p4 := next_p2_match_p4;
  else
    undefine p2_match_p3;
    undefine p2_match_p4;
  end;
  p3_valid := next_p3_valid;
  p3 := next_p3;
  p4_valid := next_p4_valid;
  p4 := next_p4;
end;
end;

-- Properties

invariant "every stored position of the current row matches the fold"
  forall b : bank_t do
    forall w : word_t do
      (!(p1_valid & p1.bank = b) & !(p2_valid & p2.bank = b) & !(p3_valid & p3.bank = b))
      -> (bank_vector[b][w] = reference[b][w].valid
          & (bank_vector[b][w] -> (bank_data[b][w].confidence = reference[b][w].confidence
                                   & bank_data[b][w].tag = reference[b][w].tag)))
    end
  end;

liveness "every landing retires"
  !p0_valid & !p0_second_valid & !p1_valid & !p2_valid & !p3_valid & !p4_valid;
