-- one bank, one rule firing per clock cycle

const
  PENDING: 2;
  INTAKE: 1;
  CREDITS: PENDING + INTAKE;
  WAYS: 2;
  OUT_LINES: 2;
  IN_SECTORS: 2;
  QUEUE: 2;

  -- setting one of these false restores the rule as first planned
  ENTRY_ON_ARRIVAL: true;
  ALLOCATE_AT_LOOKUP: true;
  LATE_META_WRITE: true;

type
  line_t: 0..3;
  request_t: 0..4;
  region_t: 0..2;
  entry_t: 0..PENDING-1;
  entry_count_t: 0..PENDING;
  intake_t: 0..INTAKE-1;
  intake_count_t: 0..INTAKE;
  way_t: 0..WAYS-1;
  node_t: 1..2*WAYS-1;
  branch_t: 1..WAYS-1;
  slot_t: 0..OUT_LINES-1;
  in_t: 0..IN_SECTORS-1;
  in_count_t: 0..IN_SECTORS;
  sector_t: 0..1;
  sector_count_t: 0..2;
  beats_t: 1..2;
  beat_index_t: 0..1;
  queue_t: 0..QUEUE-1;
  queue_count_t: 0..QUEUE;
  credit_t: 0..CREDITS;
  expect_t: 0..CREDITS-1;
  fetch_kind_t: 0..2;
  fill_t: 0..3;

  meta_t: enum { MetaNone, MetaRead, MetaWait, MetaNeed, MetaIssued, MetaHeld };
  source_t: enum { FromBuffer, FromEntry, FromMemory };
  sector_state_t: enum { SectorUnsent, SectorSent, SectorStored };

  request_r: record
    line: line_t;
    beats: beats_t;
  end;

  entry_r: record
    line: line_t;
    beats: beats_t;
    looked: boolean;
    source: source_t;
    slot: slot_t;
    writer: entry_t;
    meta: meta_t;
    word: region_t;
    allocated: boolean;
    base: in_t;
    sector: array [sector_t] of sector_state_t;
  end;

  slot_r: record
    line: line_t;
    valid: boolean;
    data: line_t;
    pinned: boolean;
    holder: entry_t;
  end;

  sector_r: record
    line: line_t;
    sector: sector_t;
  end;

  beat_r: record
    line: line_t;
    data: line_t;
    index: beat_index_t;
    last: boolean;
  end;

  fetch_r: record
    pending: boolean;
    line: line_t;
  end;

  bank_r: record
    intake: array [intake_t] of request_r;
    intake_count: intake_count_t;

    entry: array [entry_t] of entry_r;
    head: entry_t;
    count: entry_count_t;

    tag_valid: array [way_t] of boolean;
    tag: array [way_t] of region_t;
    lru: array [branch_t] of boolean;
    meta_data: array [way_t] of region_t;
    read_valid: boolean;
    read_entry: entry_t;
    read_way: way_t;
    write_valid: boolean;
    write_way: way_t;
    write_region: region_t;

    slot: array [slot_t] of slot_r;
    pointer: slot_t;

    in_buffer: array [in_t] of sector_r;
    in_alloc: in_t;
    in_free: in_count_t;

    queue: array [queue_t] of beat_r;
    queue_count: queue_count_t;
  end;

var
  b: bank_r;
  credits: credit_t;
  expect: array [expect_t] of request_r;
  expect_count: 0..CREDITS;
  expect_beat: beat_index_t;
  l1: array [entry_t] of array [fetch_kind_t] of fetch_r;

function region_of(l: line_t): region_t;
begin
  if l <= 1 then
    return 0;
  elsif l = 2 then
    return 1;
  else
    return 2;
  endif;
end;

-- codes: line 0 base plus 8-bit deltas, line 1 zero, lines 2 and 3 constant
function sectors_of(l: line_t): sector_count_t;
begin
  if l = 0 then
    return 2;
  elsif l = 1 then
    return 0;
  else
    return 1;
  endif;
end;

function age(head: entry_t; e: entry_t): entry_count_t;
begin
  return (e + PENDING - head) % PENDING;
end;

function busy(head: entry_t; count: entry_count_t; e: entry_t): boolean;
begin
  return (e + PENDING - head) % PENDING < count;
end;

-- tree lru

function victim_way(var p: bank_r): way_t;
var node: node_t;
begin
  for w: way_t do
    if !p.tag_valid[w] then
      return w;
    endif;
  endfor;
  node := 1;
  while node < WAYS do
    if p.lru[node] then
      node := 2 * node + 1;
    else
      node := 2 * node;
    endif;
  endwhile;
  return node - WAYS;
end;

procedure touch(w: way_t);
var node: node_t;
begin
  node := w + WAYS;
  while node > 1 do
    b.lru[node / 2] := (node % 2 = 0);
    node := node / 2;
  endwhile;
end;

procedure push_beats(e: entry_r; data: line_t);
begin
  for i: beat_index_t do
    if i < e.beats then
      b.queue[b.queue_count].line := e.line;
      b.queue[b.queue_count].data := data;
      b.queue[b.queue_count].index := i;
      b.queue[b.queue_count].last := (i = e.beats - 1);
      b.queue_count := b.queue_count + 1;
    endif;
  endfor;
end;

procedure release(k: slot_t; e: entry_t);
begin
  if b.slot[k].pinned & b.slot[k].holder = e then
    b.slot[k].pinned := false;
    undefine b.slot[k].holder;
  endif;
end;

procedure pin(k: slot_t; e: entry_t);
begin
  b.slot[k].pinned := true;
  b.slot[k].holder := e;
end;

procedure metadata_lookup(var p: bank_r; e: entry_t; l: line_t);
var owner: boolean;
begin
  for w: way_t do
    if p.tag_valid[w] & p.tag[w] = region_of(l) then
      b.entry[e].meta := MetaRead;
      b.read_valid := true;
      b.read_entry := e;
      b.read_way := w;
      touch(w);
      return;
    endif;
  endfor;

  owner := false;
  for o: entry_t do
    if busy(p.head, p.count, o) & p.entry[o].looked & p.entry[o].source = FromMemory then
      if (p.entry[o].meta = MetaNeed | p.entry[o].meta = MetaIssued) & region_of(p.entry[o].line) = region_of(l) then
        owner := true;
      endif;
    endif;
  endfor;
  if owner then
    b.entry[e].meta := MetaWait;
  else
    b.entry[e].meta := MetaNeed;
  endif;
end;

-- returns false when the lookup must stall
function lookup(var p: bank_r; e: entry_t; l: line_t): boolean;
var k: slot_t;
    found: boolean;
begin
  if ALLOCATE_AT_LOOKUP then
    for s: slot_t do
      if !isundefined(p.slot[s].line) then
        if p.slot[s].line = l then
          b.entry[e].source := FromBuffer;
          b.entry[e].slot := s;
          b.entry[e].meta := MetaNone;
          b.entry[e].allocated := true;
          pin(s, e);
          return true;
        endif;
      endif;
    endfor;

    found := false;
    k := p.pointer;
    for i: slot_t do
      if !found & !p.slot[k].pinned then
        found := true;
      elsif !found then
        k := (k + 1) % OUT_LINES;
      endif;
    endfor;
    if !found then
      return false;
    endif;
    b.slot[k].line := l;
    b.slot[k].valid := false;
    undefine b.slot[k].data;
    pin(k, e);
    b.pointer := (k + 1) % OUT_LINES;
    b.entry[e].source := FromMemory;
    b.entry[e].slot := k;
  else
    for s: slot_t do
      if p.slot[s].valid then
        if p.slot[s].line = l then
          b.entry[e].source := FromBuffer;
          b.entry[e].slot := s;
          b.entry[e].meta := MetaNone;
          b.entry[e].allocated := true;
          pin(s, e);
          return true;
        endif;
      endif;
    endfor;

    for o: entry_t do
      if busy(p.head, p.count, o) & o != e then
        if p.entry[o].looked & p.entry[o].line = l & p.entry[o].source = FromMemory then
          b.entry[e].source := FromEntry;
          b.entry[e].writer := o;
          b.entry[e].meta := MetaNone;
          b.entry[e].allocated := true;
          return true;
        endif;
      endif;
    endfor;
    b.entry[e].source := FromMemory;
  endif;

  b.entry[e].allocated := false;
  metadata_lookup(p, e, l);
  return true;
end;

procedure cycle(request: request_t; beats: beats_t; fill_entry: entry_t; fill: fill_t; pull: boolean);
var p: bank_r;
    h: entry_t;
    e: entry_t;
    k: slot_t;
    n: sector_count_t;
    r: region_t;
    w: way_t;
    i: in_t;
    fired: boolean;
    ready: boolean;
    reads: boolean;
    straight: boolean;
    in_write: boolean;
    in_read: boolean;
    meta_slot: boolean;
    data_ports: 0..2;
    out_ports: 0..1;
    found: boolean;
    done: boolean;
    candidate: entry_t;
    looked: boolean;
    fill_line: line_t;
begin
  p := b;
  data_ports := 0;
  out_ports := 0;
  in_write := false;
  in_read := false;
  meta_slot := false;
  straight := false;
  fired := false;

  -- fill at the port
  if fill != 0 then
    assert l1[fill_entry][fill - 1].pending "fill without a fetch";
    fill_line := l1[fill_entry][fill - 1].line;
    if !busy(p.head, p.count, fill_entry) then
      error "fill for a free entry";
    endif;
    if fill = 1 then
      if p.entry[fill_entry].meta != MetaIssued then
        error "metadata fill that the entry does not expect";
      endif;
      meta_slot := true;
    else
      if isundefined(p.entry[fill_entry].sector[fill - 2]) then
        error "sector fill that the entry does not expect";
      elsif p.entry[fill_entry].sector[fill - 2] != SectorSent then
        error "sector fill that the entry does not expect";
      endif;
    endif;
    l1[fill_entry][fill - 1].pending := false;
    undefine l1[fill_entry][fill - 1].line;
  endif;

  -- line-beat pull
  if pull then
    assert b.queue_count > 0 "pull without a ready line-beat";
    assert expect_count > 0 "line-beat for no request";
    assert b.queue[0].line = expect[0].line "line-beat out of entry order";
    assert b.queue[0].index = expect_beat "line-beat out of entry order";
    assert b.queue[0].data = b.queue[0].line "line-beat carries another line's data";
    if b.queue[0].last then
      credits := credits + 1;
      for j: expect_t do
        if j < CREDITS - 1 then
          expect[j] := expect[j + 1];
        endif;
      endfor;
      undefine expect[CREDITS - 1];
      expect_count := expect_count - 1;
      expect_beat := 0;
    else
      expect_beat := 1;
    endif;
    for j: queue_t do
      if j < QUEUE - 1 then
        b.queue[j] := b.queue[j + 1];
      endif;
    endfor;
    undefine b.queue[QUEUE - 1];
    b.queue_count := b.queue_count - 1;
  endif;

  -- head stage
  if p.count > 0 then
    h := p.head;
    alias x: p.entry[h] do
      if x.looked & p.queue_count + x.beats <= QUEUE then
        if x.source = FromBuffer then
          if p.slot[x.slot].valid then
            assert p.slot[x.slot].line = x.line "entry's line replaced before it was read";
            out_ports := out_ports + 1;
            push_beats(x, p.slot[x.slot].data);
            release(x.slot, h);
            fired := true;
          endif;
        elsif x.source = FromMemory then
          if x.meta = MetaHeld & x.allocated then
            n := sectors_of(x.line);
            ready := true;
            reads := false;
            for s: sector_t do
              if s < n then
                if x.sector[s] = SectorStored then
                  reads := true;
                elsif !(fill = s + 2 & fill_entry = h) then
                  ready := false;
                endif;
              endif;
            endfor;

            -- a sector written for another entry takes the in-buffer port first
            if reads & fill >= 2 & fill_entry != h then
              ready := false;
            endif;

            if ALLOCATE_AT_LOOKUP then
              k := x.slot;
            else
              found := false;
              k := p.pointer;
              for j: slot_t do
                if !found & !p.slot[k].pinned then
                  found := true;
                elsif !found then
                  k := (k + 1) % OUT_LINES;
                endif;
              endfor;
              if !found then
                ready := false;
              endif;
            endif;

            if ready then
              for s: sector_t do
                if s < n & x.sector[s] = SectorStored then
                  i := (x.base + s) % IN_SECTORS;
                  assert p.in_buffer[i].line = x.line & p.in_buffer[i].sector = s "in-buffer sector of another line";
                  undefine b.in_buffer[i];
                  in_read := true;
                endif;
              endfor;
              if fill >= 2 & fill_entry = h then
                assert fill_line = x.line "fill of another line";
                straight := true;
              endif;
              b.in_free := b.in_free + n;

              if ALLOCATE_AT_LOOKUP then
                assert p.slot[k].line = x.line & !p.slot[k].valid "out-buffer line taken by another entry";
              else
                b.slot[k].line := x.line;
                b.pointer := (k + 1) % OUT_LINES;
                for f: entry_t do
                  if busy(p.head, p.count, f) & f != h then
                    if p.entry[f].looked & p.entry[f].source = FromEntry then
                      if p.entry[f].writer = h then
                        b.entry[f].source := FromBuffer;
                        b.entry[f].slot := k;
                        undefine b.entry[f].writer;
                        if !b.slot[k].pinned then
                          pin(k, f);
                        elsif age(p.head, f) > age(p.head, b.slot[k].holder) then
                          pin(k, f);
                        endif;
                      endif;
                    endif;
                  endif;
                endfor;
              endif;
              out_ports := out_ports + 1;
              b.slot[k].valid := true;
              b.slot[k].data := x.line;
              release(k, h);
              push_beats(x, x.line);
              fired := true;
            endif;
          endif;
        endif;
      endif;
    endalias;
  endif;

  if fired then
    undefine b.entry[h];
    b.head := (h + 1) % PENDING;
    b.count := b.count - 1;
  endif;

  -- sector fill into the in-buffer
  if fill >= 2 & !straight then
    alias x: p.entry[fill_entry] do
      assert x.allocated "sector fill before in-buffer space";
      i := (x.base + fill - 2) % IN_SECTORS;
      assert isundefined(p.in_buffer[i].line) "in-buffer sector in use by two entries";
      b.in_buffer[i].line := fill_line;
      b.in_buffer[i].sector := fill - 2;
      b.entry[fill_entry].sector[fill - 2] := SectorStored;
      in_write := true;
    endalias;
  endif;

  -- metadata fill takes the lookup slot
  if meta_slot then
    r := region_of(fill_line);
    assert r = region_of(p.entry[fill_entry].line) "metadata fill of another region";
    w := victim_way(p);
    b.tag_valid[w] := true;
    b.tag[w] := r;
    touch(w);
    if LATE_META_WRITE then
      b.write_valid := true;
      b.write_way := w;
      b.write_region := r;
    else
      b.meta_data[w] := r;
      data_ports := data_ports + 1;
    endif;
    for f: entry_t do
      if busy(p.head, p.count, f) then
        if f = fill_entry then
          b.entry[f].meta := MetaHeld;
          b.entry[f].word := r;
        elsif p.entry[f].looked & p.entry[f].source = FromMemory then
          if p.entry[f].meta = MetaWait & region_of(p.entry[f].line) = r then
            b.entry[f].meta := MetaHeld;
            b.entry[f].word := r;
          endif;
        endif;
      endif;
    endfor;
  endif;

  -- metadata data macro
  if p.read_valid then
    data_ports := data_ports + 1;
    b.entry[p.read_entry].meta := MetaHeld;
    b.entry[p.read_entry].word := p.meta_data[p.read_way];
    b.read_valid := false;
    undefine b.read_entry;
    undefine b.read_way;
  endif;
  if p.write_valid then
    data_ports := data_ports + 1;
    b.meta_data[p.write_way] := p.write_region;
    if !meta_slot then
      b.write_valid := false;
      undefine b.write_way;
      undefine b.write_region;
    endif;
  endif;
  assert data_ports <= 1 "two accesses to the metadata data macro in one cycle";

  -- lookup
  if !meta_slot then
    if ENTRY_ON_ARRIVAL then
      found := false;
      for j: entry_t do
        e := (p.head + j) % PENDING;
        if !found & j < p.count then
          if !p.entry[e].looked & !(fired & e = h) then
            found := true;
            candidate := e;
          endif;
        endif;
      endfor;
      if found then
        if lookup(p, candidate, p.entry[candidate].line) then
          b.entry[candidate].looked := true;
        endif;
      endif;
    elsif p.intake_count > 0 & p.count < PENDING then
      e := (p.head + p.count) % PENDING;
      b.entry[e].line := p.intake[0].line;
      b.entry[e].beats := p.intake[0].beats;
      if lookup(p, e, p.intake[0].line) then
        b.entry[e].looked := true;
        b.count := b.count + 1;
        for j: intake_t do
          if j < INTAKE - 1 then
            b.intake[j] := b.intake[j + 1];
          endif;
        endfor;
        undefine b.intake[INTAKE - 1];
        b.intake_count := b.intake_count - 1;
      else
        undefine b.entry[e];
      endif;
    endif;
  endif;

  -- in-buffer space in entry order
  done := false;
  for j: entry_t do
    e := (p.head + j) % PENDING;
    if !done & j < p.count & !(fired & e = h) then
      if !p.entry[e].looked then
        done := true;
      elsif !p.entry[e].allocated then
        done := true;
        if p.entry[e].meta = MetaHeld then
          n := sectors_of(p.entry[e].line);
          if n <= p.in_free then
            b.entry[e].allocated := true;
            b.entry[e].base := p.in_alloc;
            for s: sector_t do
              if s < n then
                b.entry[e].sector[s] := SectorUnsent;
              endif;
            endfor;
            b.in_alloc := (p.in_alloc + n) % IN_SECTORS;
            b.in_free := b.in_free - n;
          endif;
        endif;
      endif;
    endif;
  endfor;

  -- one fetch per cycle, oldest entry first
  done := false;
  for j: entry_t do
    e := (p.head + j) % PENDING;
    if !done & j < p.count & !(fired & e = h) then
      if p.entry[e].looked & p.entry[e].source = FromMemory then
        if p.entry[e].meta = MetaNeed then
          done := true;
          b.entry[e].meta := MetaIssued;
          assert !l1[e][0].pending "metadata fetch id in use";
          l1[e][0].pending := true;
          l1[e][0].line := p.entry[e].line;
        elsif p.entry[e].allocated then
          for s: sector_t do
            if !done & s < sectors_of(p.entry[e].line) then
              if p.entry[e].sector[s] = SectorUnsent then
                done := true;
                assert p.entry[e].meta = MetaHeld "data fetch before metadata";
                b.entry[e].sector[s] := SectorSent;
                assert !l1[e][s + 1].pending "data fetch id in use";
                l1[e][s + 1].pending := true;
                l1[e][s + 1].line := p.entry[e].line;
              endif;
            endif;
          endfor;
        endif;
      endif;
    endif;
  endfor;

  -- intake queue into a free entry
  if ENTRY_ON_ARRIVAL & p.intake_count > 0 & p.count < PENDING then
    e := (b.head + b.count) % PENDING;
    b.entry[e].line := p.intake[0].line;
    b.entry[e].beats := p.intake[0].beats;
    b.entry[e].looked := false;
    b.count := b.count + 1;
    for j: intake_t do
      if j < INTAKE - 1 then
        b.intake[j] := b.intake[j + 1];
      endif;
    endfor;
    undefine b.intake[INTAKE - 1];
    b.intake_count := b.intake_count - 1;
  endif;

  -- line request at the port
  if request < 4 then
    assert credits > 0 "line request without a credit";
    credits := credits - 1;
    expect[expect_count].line := request;
    expect[expect_count].beats := beats;
    expect_count := expect_count + 1;
    if b.intake_count = INTAKE then
      error "line request with the intake queue full";
    endif;
    b.intake[b.intake_count].line := request;
    b.intake[b.intake_count].beats := beats;
    b.intake_count := b.intake_count + 1;
  endif;

  assert out_ports <= 1 "two accesses to the out-buffer in one cycle";
  assert !(in_write & in_read) "two accesses to the in-buffer in one cycle";
end;

function queued_requests(): 0..QUEUE;
var n: 0..QUEUE;
begin
  n := 0;
  for j: queue_t do
    if j < b.queue_count then
      if b.queue[j].last then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

startstate "reset"
begin
  undefine b;
  b.intake_count := 0;
  b.head := 0;
  b.count := 0;
  for w: way_t do
    b.tag_valid[w] := false;
  endfor;
  for n: branch_t do
    b.lru[n] := false;
  endfor;
  b.read_valid := false;
  b.write_valid := false;
  for k: slot_t do
    b.slot[k].valid := false;
    b.slot[k].pinned := false;
  endfor;
  b.pointer := 0;
  b.in_alloc := 0;
  b.in_free := IN_SECTORS;
  b.queue_count := 0;

  credits := CREDITS;
  undefine expect;
  expect_count := 0;
  expect_beat := 0;
  for e: entry_t do
    for f: fetch_kind_t do
      l1[e][f].pending := false;
      undefine l1[e][f].line;
    endfor;
  endfor;
endstartstate;

ruleset request: request_t; beats: beats_t; fill_entry: entry_t; fill: fill_t; pull: boolean do
  rule "cycle"
    (request < 4 -> credits > 0) &
    (request = 4 -> beats = 1) &
    (fill = 0 -> fill_entry = 0) &
    (fill != 0 -> l1[fill_entry][fill - 1].pending) &
    (pull -> b.queue_count > 0)
  ==>
  begin
    cycle(request, beats, fill_entry, fill, pull);
  endrule;
endruleset;

-- data
invariant "entry holds the metadata word of its own region"
  forall e: entry_t do
    busy(b.head, b.count, e) & b.entry[e].looked & b.entry[e].source = FromMemory ->
      (b.entry[e].meta = MetaHeld -> b.entry[e].word = region_of(b.entry[e].line))
  endforall;

invariant "cached tag and data word agree"
  forall w: way_t do
    b.tag_valid[w] & !(b.write_valid & b.write_way = w) -> b.meta_data[w] = b.tag[w]
  endforall;

-- ownership
invariant "out-buffer holds a line once"
  forall j: slot_t do
    forall k: slot_t do
      j < k & !isundefined(b.slot[j].line) & !isundefined(b.slot[k].line) -> b.slot[j].line != b.slot[k].line
    endforall
  endforall;

invariant "entry's out-buffer line stays until read"
  forall e: entry_t do
    busy(b.head, b.count, e) & b.entry[e].looked & (b.entry[e].source = FromBuffer | (ALLOCATE_AT_LOOKUP & b.entry[e].source = FromMemory)) ->
      (b.slot[b.entry[e].slot].line = b.entry[e].line & b.slot[b.entry[e].slot].pinned &
       age(b.head, b.slot[b.entry[e].slot].holder) >= age(b.head, e))
  endforall;

invariant "in-buffer space held by one entry"
  forall e: entry_t do
    forall f: entry_t do
      e != f & busy(b.head, b.count, e) & busy(b.head, b.count, f) ->
        ((b.entry[e].looked & b.entry[f].looked & b.entry[e].source = FromMemory & b.entry[f].source = FromMemory) ->
          ((b.entry[e].allocated & b.entry[f].allocated & sectors_of(b.entry[e].line) > 0 & sectors_of(b.entry[f].line) > 0) ->
            forall s: sector_t do
              forall t: sector_t do
                (s < sectors_of(b.entry[e].line) & t < sectors_of(b.entry[f].line)) ->
                  (b.entry[e].base + s) % IN_SECTORS != (b.entry[f].base + t) % IN_SECTORS
              endforall
            endforall))
    endforall
  endforall;

-- credits
invariant "credits match the requests in the bank"
  credits + expect_count = CREDITS &
  expect_count = b.intake_count + b.count + queued_requests();
