-- one bank's miss queue, the memory arbiter and L1, one message per rule

const
  PENDING: 3;
  REGIONS: 2;
  IN_SECTORS: 2;
  FETCH_CREDITS: 2;
  L1_CREDITS: 2;

type
  entry_t: 0..PENDING-1;
  entry_count_t: 0..PENDING;
  region_t: 0..REGIONS-1;
  sector_t: 0..1;
  sector_count_t: 0..2;
  in_count_t: 0..IN_SECTORS;
  kind_t: 0..2;
  fetch_credit_t: 0..FETCH_CREDITS;
  l1_credit_t: 0..L1_CREDITS;

  meta_t: enum { MetaNone, MetaNeed, MetaSent, MetaWait, MetaHeld };
  sector_state_t: enum { SectorUnsent, SectorSent, SectorHeld };

  entry_r: record
    region: region_t;
    meta: meta_t;
    allocated: boolean;
    sectors: sector_count_t;
    sector: array [sector_t] of sector_state_t;
  end;

  -- kind 0 is the metadata word, kinds 1 and 2 are sectors 0 and 1
  fetch_r: record
    entry: entry_t;
    kind: kind_t;
  end;

var
  entry: array [entry_t] of entry_r;
  head: entry_t;
  count: entry_count_t;
  cached: array [region_t] of boolean;
  in_free: in_count_t;

  fetch_credits: fetch_credit_t;
  arbiter: array [fetch_credit_t] of fetch_r;
  arbiter_count: fetch_credit_t;
  fetch_credit_pulses: fetch_credit_t;

  l1_credits: l1_credit_t;
  l1: array [entry_t] of array [kind_t] of boolean;
  l1_held: l1_credit_t;
  l1_credit_pulses: l1_credit_t;

function busy(e: entry_t): boolean;
begin
  return (e + PENDING - head) % PENDING < count;
end;

function age(e: entry_t): entry_count_t;
begin
  return (e + PENDING - head) % PENDING;
end;

function owner_of(r: region_t): boolean;
begin
  return exists o: entry_t do
    busy(o) & (entry[o].meta = MetaNeed | entry[o].meta = MetaSent) & entry[o].region = r
  endexists;
end;

function queued(e: entry_t; k: kind_t): boolean;
begin
  return exists j: fetch_credit_t do
    j < arbiter_count & arbiter[j].entry = e & arbiter[j].kind = k
  endexists;
end;

startstate "reset"
begin
  undefine entry;
  head := 0;
  count := 0;
  for r: region_t do
    cached[r] := false;
  endfor;
  in_free := IN_SECTORS;
  fetch_credits := FETCH_CREDITS;
  undefine arbiter;
  arbiter_count := 0;
  fetch_credit_pulses := 0;
  l1_credits := L1_CREDITS;
  for e: entry_t do
    for k: kind_t do
      l1[e][k] := false;
    endfor;
  endfor;
  l1_held := 0;
  l1_credit_pulses := 0;
endstartstate;

-- lookup of a new line request

ruleset r: region_t do
  rule "line request served from the out-buffer or an older entry"
    count < PENDING
  ==>
  var e: entry_t;
  begin
    e := (head + count) % PENDING;
    entry[e].region := r;
    entry[e].meta := MetaNone;
    entry[e].allocated := true;
    entry[e].sectors := 0;
    count := count + 1;
  endrule;

  rule "line request looked up"
    count < PENDING
  ==>
  var e: entry_t;
  begin
    e := (head + count) % PENDING;
    entry[e].region := r;
    if cached[r] then
      entry[e].meta := MetaHeld;
    elsif owner_of(r) then
      entry[e].meta := MetaWait;
    else
      entry[e].meta := MetaNeed;
    endif;
    entry[e].allocated := false;
    count := count + 1;
  endrule;

  -- fills of other regions take the way
  rule "metadata evicted"
    cached[r]
  ==>
  begin
    cached[r] := false;
  endrule;
endruleset;

-- in-buffer space in entry order, sized by the code in the word

function next_to_allocate(): entry_count_t;
begin
  for j: entry_t do
    if j < count then
      if !entry[(head + j) % PENDING].allocated then
        return (head + j) % PENDING;
      endif;
    endif;
  endfor;
  return PENDING;
end;

ruleset n: sector_count_t do
  rule "in-buffer space allocated"
    next_to_allocate() < PENDING & n <= in_free &
    entry[next_to_allocate()].meta = MetaHeld
  ==>
  var e: entry_t;
  begin
    e := next_to_allocate();
    entry[e].allocated := true;
    entry[e].sectors := n;
    for s: sector_t do
      if s < n then
        entry[e].sector[s] := SectorUnsent;
      endif;
    endfor;
    in_free := in_free - n;
  endrule;
endruleset;

-- fetches from the bank

ruleset e: entry_t; k: kind_t do
  rule "fetch issued"
    fetch_credits > 0 & busy(e) &
    (k = 0 -> entry[e].meta = MetaNeed) &
    (k > 0 -> entry[e].allocated & k <= entry[e].sectors) &
    (k > 0 -> (k <= entry[e].sectors -> entry[e].sector[k - 1] = SectorUnsent))
  ==>
  begin
    if k = 0 then
      entry[e].meta := MetaSent;
    else
      assert entry[e].meta = MetaHeld "data fetch before metadata";
      entry[e].sector[k - 1] := SectorSent;
    endif;
    assert arbiter_count < FETCH_CREDITS "arbiter queue overflow";
    assert !queued(e, k) & !l1[e][k] "fetch id in use";
    fetch_credits := fetch_credits - 1;
    arbiter[arbiter_count].entry := e;
    arbiter[arbiter_count].kind := k;
    arbiter_count := arbiter_count + 1;
  endrule;
endruleset;

-- arbiter

rule "fetch forwarded to L1"
  arbiter_count > 0 & l1_credits > 0
==>
begin
  l1_credits := l1_credits - 1;
  l1[arbiter[0].entry][arbiter[0].kind] := true;
  l1_held := l1_held + 1;
  for j: fetch_credit_t do
    if j < FETCH_CREDITS then
      arbiter[j] := arbiter[j + 1];
    endif;
  endfor;
  undefine arbiter[FETCH_CREDITS];
  arbiter_count := arbiter_count - 1;
  fetch_credit_pulses := fetch_credit_pulses + 1;
endrule;

rule "fetch credit reaches the bank"
  fetch_credit_pulses > 0
==>
begin
  fetch_credit_pulses := fetch_credit_pulses - 1;
  assert fetch_credits < FETCH_CREDITS "fetch credit above its limit";
  fetch_credits := fetch_credits + 1;
endrule;

rule "L1 credit returned"
  l1_held > 0
==>
begin
  l1_held := l1_held - 1;
  l1_credit_pulses := l1_credit_pulses + 1;
endrule;

rule "L1 credit reaches the arbiter"
  l1_credit_pulses > 0
==>
begin
  l1_credit_pulses := l1_credit_pulses - 1;
  assert l1_credits < L1_CREDITS "L1 credit above its limit";
  l1_credits := l1_credits + 1;
endrule;

-- responses in any order

ruleset e: entry_t; k: kind_t do
  rule "L1 response"
    l1[e][k]
  ==>
  begin
    l1[e][k] := false;
    if !busy(e) then
      error "response for a free entry";
    endif;
    if k = 0 then
      if entry[e].meta != MetaSent then
        error "metadata response that the entry does not expect";
      endif;
      cached[entry[e].region] := true;
      for f: entry_t do
        if busy(f) then
          if f = e | (entry[f].meta = MetaWait & entry[f].region = entry[e].region) then
            entry[f].meta := MetaHeld;
          endif;
        endif;
      endfor;
    else
      if !entry[e].allocated | k > entry[e].sectors then
        error "sector response that the entry does not expect";
      elsif entry[e].sector[k - 1] != SectorSent then
        error "sector response that the entry does not expect";
      endif;
      entry[e].sector[k - 1] := SectorHeld;
    endif;
  endrule;
endruleset;

-- decompressor takes the head

rule "head entry retires"
  count > 0 & entry[head].allocated &
  (entry[head].meta = MetaNone | entry[head].meta = MetaHeld) &
  forall s: sector_t do s < entry[head].sectors -> entry[head].sector[s] = SectorHeld endforall
==>
begin
  for k: kind_t do
    assert !queued(head, k) & !l1[head][k] "entry retired with a fetch outstanding";
  endfor;
  in_free := in_free + entry[head].sectors;
  undefine entry[head];
  head := (head + 1) % PENDING;
  count := count - 1;
endrule;

invariant "fetch credits within their limit"
  fetch_credits + arbiter_count + fetch_credit_pulses = FETCH_CREDITS;

invariant "L1 credits within their limit"
  l1_credits + l1_held + l1_credit_pulses = L1_CREDITS;

invariant "waiting entry has an owner"
  forall e: entry_t do
    busy(e) & entry[e].meta = MetaWait -> owner_of(entry[e].region)
  endforall;

invariant "every outstanding fetch belongs to an entry that expects it"
  forall e: entry_t do
    forall k: kind_t do
      (l1[e][k] | queued(e, k)) ->
        (busy(e) & (k = 0 -> entry[e].meta = MetaSent) &
         (k > 0 -> entry[e].allocated & k <= entry[e].sectors))
    endforall
  endforall;

liveness "miss queue drains"
  count = 0;
