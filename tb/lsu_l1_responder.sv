module lsu_l1_responder
  import lsu_model_pkg::*;
  import lsu_tb_pkg::*;
#(
  parameter int CREDITS = 64
) (
  input  logic         clk,
  input  logic         rst_n,
  input  longint       cycle,
  input  logic         checks_on,
  input  logic         l1_req_valid,
  input  logic [42:0]  l1_req_addr,
  input  logic [10:0]  l1_req_id,
  output logic         l1_req_credit,
  output logic         l1_rsp_valid,
  output logic [10:0]  l1_rsp_id,
  output logic [255:0] l1_rsp_data
);

  typedef struct {
    sector_t   address;
    bit [10:0] id;
    region_t   region;
    longint    due;
  } request_t;

  request_t pending [$];
  request_t forgotten [$];
  int credits = CREDITS;
  int owed;
  int hold_cycles;
  int accepted_at_reset;
  bit in_reset;

  initial begin
    l1_req_credit = 1'b0;
    l1_rsp_valid = 1'b0;
    l1_rsp_id = '0;
    l1_rsp_data = '0;
  end

  // region of a metadata read
  function automatic region_t meta_region(sector_t address, bit [10:0] id);
    addr_t offset;
    offset = {address, 5'd0} + {id[2:1], 3'd0} - memory.meta_base;
    return offset[39:3];
  endfunction

  // held responses wait for their release
  function automatic bit held(request_t request);
    if (request.id[0])
      return l1_meta_held.exists(request.region);
    return l1_hold_data;
  endfunction

  // request checks
  task automatic check_request(sector_t address, bit [10:0] id);
    bit [2:0] bank;
    bit [4:0] entry;
    bit [1:0] field;
    addr_t offset;
    region_t region;
    line_t line;
    bank = id[10:8];
    entry = id[7:3];
    field = id[2:1];
    if (int'(entry) >= lsu_pkg::PENDING)
      fail($sformatf("l1 request id %03h names entry %0d", id, entry));
    foreach (pending[i])
      if (pending[i].id == id)
        fail($sformatf("l1 request id %03h is already outstanding", id));
    if (id[0]) begin
      offset = {address, 5'd0} + {field, 3'd0} - memory.meta_base;
      region = meta_region(address, id);
      if (offset[47:40] != 0)
        fail($sformatf("metadata read at sector %011h, field %0d is outside the metadata table", address, field));
      else if (region_bank(region) != bank)
        fail($sformatf("metadata read for region %010h carries bank %0d, expected %0d", region, bank, region_bank(region)));
      l1_meta_requests++;
      if (l1_meta_fetches.exists(region))
        l1_meta_fetches[region]++;
      else
        l1_meta_fetches[region] = 1;
    end else begin
      line = address[42:2];
      if (field != address[1:0])
        fail($sformatf("data read at sector %011h carries field %0d", address, field));
      if (bank_of(line) != bank)
        fail($sformatf("data read for line %011h carries bank %0d, expected %0d", line, bank, bank_of(line)));
      if (!memory.resident_of(line) || int'(address[1:0]) >= sectors_of(memory.code_of(line)))
        fail($sformatf("data read of sector %0d of line %011h, code %0d, resident %0d, needs none",
                       address[1:0], line, memory.code_of(line), memory.resident_of(line)));
      l1_data_requests++;
      if (l1_data_fetches.exists(address))
        l1_data_fetches[address]++;
      else
        l1_data_fetches[address] = 1;
    end
  endtask

  always @(posedge clk) begin
    int pick;
    int ready [$];

    if (rst_n !== 1'b1) begin
      // reset forgets every request
      if (!in_reset)
        forgotten = pending;
      in_reset = 1'b1;
      accepted_at_reset = loads_accepted;
      pending.delete();
      credits = CREDITS;
      owed = 0;
      l1_outstanding = 0;
      l1_credits_owed = 0;
      l1_seen_since_reset = 1'b0;
      l1_req_credit <= 1'b0;
      l1_rsp_valid <= 1'b0;
      l1_rsp_id <= '0;
      l1_rsp_data <= '0;
    end else begin
      in_reset = 1'b0;

      // request
      if (checks_on && $isunknown(l1_req_valid))
        fail("l1_req_valid unknown");
      if (l1_req_valid === 1'b1) begin
        if (credits == 0)
          fail("l1 request issued without a credit");
        else
          credits--;
        check_request(l1_req_addr, l1_req_id);
        pending.push_back('{address: l1_req_addr, id: l1_req_id, region: meta_region(l1_req_addr, l1_req_id),
                            due: cycle + $urandom_range(l1_latency_max, l1_latency_min)});
        if (l1_early_credits)
          owed++;
        else if (pending.size() > CREDITS)
          fail($sformatf("%0d l1 requests outstanding", pending.size()));
        l1_seen_since_reset = 1'b1;
      end

      // one response per cycle
      pick = -1;
      ready.delete();
      // held responses are passed over, and the others keep their order
      if (l1_in_order) begin
        foreach (pending[i])
          if (!held(pending[i])) begin
            if (pending[i].due <= cycle)
              pick = i;
            break;
          end
      end else begin
        foreach (pending[i])
          if (pending[i].due <= cycle && !held(pending[i]))
            ready.push_back(i);
        if (ready.size() > 0)
          pick = ready[$urandom_range(ready.size() - 1)];
      end
      if (pick >= 0) begin
        l1_rsp_valid <= 1'b1;
        l1_rsp_id <= pending[pick].id;
        l1_rsp_data <= memory.read_sector(pending[pick].address);
        pending.delete(pick);
        if (!l1_early_credits)
          owed++;
      end else if (l1_stale_responses && forgotten.size() > 0 && loads_accepted == accepted_at_reset) begin
        // stale answers, to be ignored
        l1_rsp_valid <= 1'b1;
        l1_rsp_id <= forgotten[0].id;
        l1_rsp_data <= memory.read_sector(forgotten[0].address) ^ {8{32'hdead_beef}};
        void'(forgotten.pop_front());
      end else begin
        l1_rsp_valid <= 1'b0;
        l1_rsp_id <= $urandom;
        l1_rsp_data <= {8{$urandom}};
      end
      l1_outstanding = pending.size();

      // credits, withheld on request
      if (l1_random_hold) begin
        if (hold_cycles > 0)
          hold_cycles--;
        else if ($urandom_range(999) < 3)
          hold_cycles = $urandom_range(200, 20);
      end else begin
        hold_cycles = 0;
      end
      // In credit_when_empty a credit goes back only while the unit holds none, so the partner
      // keeps all but one once the traffic stops.
      if (owed > 0 && !l1_hold_credits && hold_cycles == 0 && !(l1_credit_when_empty && credits > 0)) begin
        l1_req_credit <= 1'b1;
        owed--;
        credits++;
      end else begin
        l1_req_credit <= 1'b0;
      end
      l1_credits_owed = owed;
    end
  end

endmodule
