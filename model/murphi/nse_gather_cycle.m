-- Gather protocol cycle by cycle: every table is a register read at the start of
-- the cycle and written at its end. Issue, window, the allocator's offer and
-- acceptance stages, bank read path, return mux, ROB value write and ready bit,
-- head read. No bypass anywhere, as the specification states none.

const
  LANES: 2;
  BANKS: 2;
  WINDOW: 2;
  ROB: 2;
  MISS: 2;
  BANK0_STAGES: 1;
  BANK1_STAGES: 1;
  CREDIT_STAGES: 2;

type
  lane_t: 0..LANES-1;
  bank_t: 0..BANKS-1;
  offset_t: 0..BANKS-1;
  choice_t: 0..MISS+1;
  value_t: 1..BANKS;
  entry_t: 0..ROB-1;
  count_t: 0..ROB;
  slot_t: 0..WINDOW-1;
  fill_t: 0..WINDOW;
  stage_t: 0..1;
  cstage_t: 0..CREDIT_STAGES-1;
  hide_t: 0..(1 << BANKS) - 1;

  entry_state_t: enum { FREE, WAITING, READY };

  rob_entry_t: record
    state: entry_state_t;
    offset: offset_t;
  end;

  request_t: record
    offset: offset_t;
    tag: entry_t;
  end;

  queue_t: record
    count: fill_t;
    item: array [slot_t] of request_t;
  end;

  flight_t: record
    valid: boolean;
    lane: lane_t;
    tag: entry_t;
    value: value_t;
  end;

var
  rob: array [lane_t] of array [entry_t] of rob_entry_t;
  head: array [lane_t] of entry_t;
  used: array [lane_t] of count_t;
  credit: array [lane_t] of fill_t;
  credit_pipe: array [lane_t] of array [cstage_t] of boolean;
  window: array [lane_t] of queue_t;
  bank_pointer: array [bank_t] of lane_t;
  port_pointer: array [lane_t] of bank_t;
  offer: array [bank_t] of flight_t;
  bank_path: array [bank_t] of array [stage_t] of flight_t;
  return_reg: array [lane_t] of flight_t;

function stages(bank: bank_t): stage_t;
begin
  if bank = 0 then return BANK0_STAGES - 1; end;
  return BANK1_STAGES - 1;
end;

-- A fill beat hides the offers of the banks whose bit is set in hide
function hidden(hide: hide_t; bank: bank_t): boolean;
begin
  return ((hide >> bank) & 1) = 1;
end;

procedure empty(var flight: flight_t);
begin
  flight.valid := false;
  undefine flight.lane;
  undefine flight.tag;
  undefine flight.value;
end;

procedure remove(var queue: queue_t; position: slot_t);
begin
  for slot: slot_t do
    if slot >= position & slot + 1 < queue.count then
      queue.item[slot] := queue.item[slot + 1];
    end;
  end;
  queue.count := queue.count - 1;
  undefine queue.item[queue.count];
end;

function oldest_for(queue: queue_t; bank: bank_t): fill_t;
begin
  for slot: slot_t do
    if slot < queue.count then
      if queue.item[slot].offset = bank then
        return slot;
      end;
    end;
  end;
  return WINDOW;
end;

startstate
begin
  for lane: lane_t do
    for entry: entry_t do
      rob[lane][entry].state := FREE;
    end;
    head[lane] := 0;
    used[lane] := 0;
    credit[lane] := WINDOW;
    for stage: cstage_t do credit_pipe[lane][stage] := false; end;
    window[lane].count := 0;
    port_pointer[lane] := 0;
    empty(return_reg[lane]);
  end;
  for bank: bank_t do
    bank_pointer[bank] := 0;
    empty(offer[bank]);
    for stage: stage_t do empty(bank_path[bank][stage]); end;
  end;
end;

ruleset choice0: choice_t; choice1: choice_t; hide: hide_t; tuple_ready: boolean do
  rule "cycle"
  var next_rob: array [lane_t] of array [entry_t] of rob_entry_t;
      next_head: array [lane_t] of entry_t;
      next_used: array [lane_t] of count_t;
      next_credit: array [lane_t] of fill_t;
      next_window: array [lane_t] of queue_t;
      next_path: array [bank_t] of array [stage_t] of flight_t;
      next_offer: array [bank_t] of flight_t;
      next_return: array [lane_t] of flight_t;
      choice: choice_t;
      reading: array [lane_t] of boolean; read_entry: array [lane_t] of entry_t;
      written: array [lane_t] of boolean; written_entry: array [lane_t] of entry_t;
      entry: entry_t; lane: lane_t; bank: bank_t; slot: fill_t;
      accepted: array [bank_t] of boolean; found: boolean;
      first: 0..BANKS; take: 0..BANKS;
      returns: array [lane_t] of 0..BANKS;
  begin
    next_rob := rob;
    next_head := head;
    next_used := used;
    next_credit := credit;
    next_window := window;

    -- An offer in flight names the oldest entry for its bank in its port's window
    for b: bank_t do
      if offer[b].valid then
        slot := oldest_for(window[offer[b].lane], b);
        assert slot < WINDOW "offer without its entry";
        assert window[offer[b].lane].item[slot].tag = offer[b].tag "offer of an entry that is not the oldest";
      end;
    end;

    for l: lane_t do

      -- Head read on the ready bits of the start of the cycle
      reading[l] := false;
      if tuple_ready & used[l] > 0 then
        if rob[l][head[l]].state = READY then
          reading[l] := true;
          read_entry[l] := head[l];
          next_rob[l][head[l]].state := FREE;
          undefine next_rob[l][head[l]].offset;
          next_head[l] := (head[l] + 1) % ROB;
          next_used[l] := next_used[l] - 1;
        end;
      end;

      -- Value write from the lane return register sets the ready bit
      written[l] := false;
      if return_reg[l].valid then
        entry := return_reg[l].tag;
        assert rob[l][entry].state = WAITING "return for an entry that is not waiting";
        assert return_reg[l].value = rob[l][entry].offset + 1 "value of another word";
        assert !(reading[l] & read_entry[l] = entry) "head read and value write of one entry";
        written[l] := true;
        written_entry[l] := entry;
        next_rob[l][entry].state := READY;
      end;

      -- Credit return pipeline
      if credit_pipe[l][CREDIT_STAGES - 1] then
        next_credit[l] := next_credit[l] + 1;
        assert next_credit[l] <= WINDOW "credit beyond the window size";
      end;
      for stage: cstage_t do
        if stage > 0 then credit_pipe[l][stage] := credit_pipe[l][stage - 1]; end;
      end;
      credit_pipe[l][0] := false;
    end;

    -- Return mux per port: at most one return may arrive in a cycle
    for l: lane_t do returns[l] := 0; empty(next_return[l]); end;
    for b: bank_t do
      if bank_path[b][stages(b)].valid then
        lane := bank_path[b][stages(b)].lane;
        returns[lane] := returns[lane] + 1;
        assert returns[lane] <= 1 "two returns of one port in a cycle";
        next_return[lane] := bank_path[b][stages(b)];
      end;
    end;

    -- Bank read path
    for b: bank_t do
      for stage: stage_t do
        if stage > 0 & stage <= stages(b) then
          next_path[b][stage] := bank_path[b][stage - 1];
        else
          empty(next_path[b][stage]);
        end;
      end;
    end;

    -- Acceptance on the offer registers. Each port takes the first offer in its
    -- round-robin order that no fill beat hides. Its pointer goes just past its
    -- first offer, or onto it when that offer is hidden.
    for b: bank_t do accepted[b] := false; end;
    for l: lane_t do
      first := BANKS;
      take := BANKS;
      for step: bank_t do
        bank := (port_pointer[l] + step) % BANKS;
        if offer[bank].valid then
          if offer[bank].lane = l then
            if first = BANKS then first := bank; end;
            if take = BANKS & !hidden(hide, bank) then take := bank; end;
          end;
        end;
      end;
      if take < BANKS then
        assert !accepted[take] "bank accepted twice";
        accepted[take] := true;
        slot := oldest_for(next_window[l], take);
        next_path[take][0] := offer[take];
        remove(next_window[l], slot);
        credit_pipe[l][0] := true;
      end;
      if first < BANKS then
        if hidden(hide, first) then
          port_pointer[l] := first;
        else
          port_pointer[l] := (first + 1) % BANKS;
        end;
      end;
    end;

    -- Offers on the window registers. A bank keeps an offer that was not accepted.
    -- Otherwise it offers the oldest entry for it of the first port in its order,
    -- leaving out the port whose offer was accepted in this cycle.
    for b: bank_t do
      if offer[b].valid & !accepted[b] then
        next_offer[b] := offer[b];
      else
        empty(next_offer[b]);
        found := false;
        for step: lane_t do
          lane := (bank_pointer[b] + step) % LANES;
          slot := oldest_for(window[lane], b);
          if !found & slot < WINDOW & !(offer[b].valid & offer[b].lane = lane) then
            found := true;
            next_offer[b].valid := true;
            next_offer[b].lane := lane;
            next_offer[b].tag := window[lane].item[slot].tag;
            next_offer[b].value := window[lane].item[slot].offset + 1;
            bank_pointer[b] := (lane + 1) % LANES;
          end;
        end;
      end;
    end;

    -- Issue into the window register; the ROB is judged on its start-of-cycle count
    for l: lane_t do
      if l = 0 then choice := choice0; else choice := choice1; end;
      if choice > 0 & used[l] < ROB & (choice = MISS + 1 | credit[l] > 0) then
        entry := (head[l] + used[l]) % ROB;
        assert next_rob[l][entry].state = FREE "ROB entry allocated twice";
        assert !(reading[l] & read_entry[l] = entry) "head read and metadata write of one entry";
        assert !(written[l] & written_entry[l] = entry) "value write and allocation of one entry";
        next_used[l] := next_used[l] + 1;
        if choice = MISS + 1 then
          next_rob[l][entry].state := READY;
        else
          next_rob[l][entry].state := WAITING;
          next_rob[l][entry].offset := choice - 1;
          next_credit[l] := next_credit[l] - 1;
          assert next_window[l].count < WINDOW "request arrives at a full window";
          next_window[l].item[next_window[l].count].offset := choice - 1;
          next_window[l].item[next_window[l].count].tag := entry;
          next_window[l].count := next_window[l].count + 1;
        end;
      end;
    end;

    rob := next_rob;
    head := next_head;
    used := next_used;
    credit := next_credit;
    window := next_window;
    bank_path := next_path;
    offer := next_offer;
    return_reg := next_return;
  end;
end;

liveness "every lane drains"
  forall lane: lane_t do used[lane] = 0 endforall;
