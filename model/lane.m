const
  WORDS: 2;
  VALUES: 4;                  -- word values are kept modulo VALUES
  FIFO_DEPTH: 4;
  DISPATCH_WIDTH: 1;          -- FIFO writes at one edge, 4 in the lane; 1 keeps the run short
  RESULT_DEPTH: 8;
  UNKNOWN: VALUES;            -- read data of a word that is written on the read edge

  -- Seeded faults, each false in the design. Every one must make the check fail.
  NO_FORWARD_3: false;        -- the write that lands on the read edge is not forwarded
  OLDEST_FIRST: false;        -- forwards searched oldest first
  GATE_WITHOUT_L3: false;     -- issue gate does not count the element in L3
  FORWARD_ANY_WORD: false;    -- one-cycle forward taken without the word compare
  COLUMN_WAITS_FULL: false;   -- column takes a result only from a full result queue

type
  word_t: 0..WORDS-1;
  value_t: 0..VALUES-1;
  read_t: 0..VALUES;          -- UNKNOWN when the SRAM read collided with a write
  opcode_t: enum { FETCH_ADD, UNDEFINED };

  -- L1 and L2, issued with the operand not yet selected
  early_t: record
    valid: boolean;
    word: word_t;
    opcode: opcode_t;
    expected: value_t;        -- the word's value before this element, in issue order
    read: read_t;             -- SRAM read data, the read register in L2
  end;

  -- L3 and the two registers after it, with the result known
  late_t: record
    valid: boolean;
    word: word_t;
    writes: boolean;
    value: value_t;           -- new value of the word
  end;

var
  fifo_count: 0..FIFO_DEPTH;
  l1: early_t;
  l2: early_t;
  l3: late_t;                 -- holds the L2 result register, one-cycle forward
  after_l3: late_t;           -- L3 register, two-cycle forward
  after_write: late_t;        -- write that landed on the read edge, three-cycle forward
  sram: array [word_t] of value_t;
  reference: array [word_t] of value_t;
  result_count: 0..RESULT_DEPTH;

procedure clear_early(var stage: early_t);
begin
  undefine stage;
  stage.valid := false;
end;

procedure clear_late(var stage: late_t);
begin
  undefine stage;
  stage.valid := false;
end;

function in_flight(): 0..3;
  var count: 0..3;
begin
  count := 0;
  if l1.valid then count := count + 1; endif;
  if l2.valid then count := count + 1; endif;
  if l3.valid & !GATE_WITHOUT_L3 then count := count + 1; endif;
  return count;
end;

function issues(): boolean;
begin
  return fifo_count > 0 & RESULT_DEPTH - result_count > in_flight();
end;

function forwards(stage: late_t; word: word_t): boolean;
begin
  return stage.valid & stage.writes & stage.word = word;
end;

-- Operand of the element in L2, newest source first.
function operand(): read_t;
begin
  if OLDEST_FIRST then
    if forwards(after_write, l2.word) & !NO_FORWARD_3 then return after_write.value; endif;
    if forwards(after_l3, l2.word) then return after_l3.value; endif;
    if forwards(l3, l2.word) then return l3.value; endif;
    return l2.read;
  endif;
  if l3.valid & l3.writes & (l3.word = l2.word | FORWARD_ANY_WORD) then
    return l3.value;
  endif;
  if forwards(after_l3, l2.word) then return after_l3.value; endif;
  if forwards(after_write, l2.word) & !NO_FORWARD_3 then return after_write.value; endif;
  return l2.read;
end;

startstate "lane after reset"
begin
  fifo_count := 0;
  clear_early(l1);
  clear_early(l2);
  clear_late(l3);
  clear_late(after_l3);
  clear_late(after_write);
  result_count := 0;
  for w: word_t do
    sram[w] := 0;
    reference[w] := 0;
  endfor;
end;

-- Each edge takes a dispatch of up to DISPATCH_WIDTH elements, a column that takes the result
-- queue head (or the L3 result) or refuses it, and the word and opcode of the element that L0
-- issues.
ruleset dispatched: 0..DISPATCH_WIDTH; column_takes: boolean; issue_word: word_t;
        issue_opcode: opcode_t do
  rule "clock edge"
    (issues() | (issue_word = 0 & issue_opcode = FETCH_ADD))
    & fifo_count + dispatched <= FIFO_DEPTH + (issues() ? 1 : 0)
    & (result_count > 0 | l3.valid | !column_takes)
    & (result_count = RESULT_DEPTH | !column_takes | !COLUMN_WAITS_FULL)
  ==>
  var next_l1: early_t;
  var next_l2: early_t;
  var next_l3: late_t;
  var selected: read_t;
  var issued: boolean;
  begin
    issued := issues();

    -- L2 EXECUTE
    clear_late(next_l3);
    if l2.valid then
      selected := operand();
      assert selected != UNKNOWN "operand taken from a read that collided with a write";
      assert selected = l2.expected "operand differs from sequential execution";
      next_l3.valid := true;
      next_l3.word := l2.word;
      if l2.opcode = FETCH_ADD then
        next_l3.writes := true;
        next_l3.value := (selected + 1) % VALUES;
      else
        next_l3.writes := false;
        next_l3.value := selected;
      endif;
    endif;

    -- L0 ISSUE AND SRAM READ ON THIS EDGE
    clear_early(next_l1);
    if issued then
      next_l1.valid := true;
      next_l1.word := issue_word;
      next_l1.opcode := issue_opcode;
      next_l1.expected := reference[issue_word];
      if issue_opcode = FETCH_ADD then
        reference[issue_word] := (reference[issue_word] + 1) % VALUES;
      endif;
      if l3.valid & l3.writes & l3.word = issue_word then
        next_l1.read := UNKNOWN;
      else
        next_l1.read := sram[issue_word];
      endif;
    endif;

    -- L3 WRITE AND RESULT QUEUE
    if l3.valid & l3.writes then
      sram[l3.word] := l3.value;
    endif;
    -- With the result queue empty, the column takes the L3 result straight away.
    if !(column_takes & result_count = 0) then
      if column_takes then
        result_count := result_count - 1;
      endif;
      if l3.valid then
        assert result_count < RESULT_DEPTH "result queue overflow";
        result_count := result_count + 1;
      endif;
    endif;

    -- INPUT FIFO
    if issued then
      fifo_count := fifo_count - 1;
    endif;
    fifo_count := fifo_count + dispatched;

    -- ADVANCE
    after_write := after_l3;
    after_l3 := l3;
    l3 := next_l3;
    next_l2 := l1;
    l2 := next_l2;
    l1 := next_l1;
  end;
end;

invariant "idle stages hold no data"
  (!l1.valid -> isundefined(l1.word)) & (!l2.valid -> isundefined(l2.word))
  & (!l3.valid -> isundefined(l3.word));

liveness "the lane can drain"
  fifo_count = 0 & !l1.valid & !l2.valid & !l3.valid & result_count = 0;
