// ============================================================================
// rdu_traffic_pkg.sv   Request and response traffic for the testbench
// ============================================================================

package rdu_traffic_pkg;

  import rdu_ref_pkg::*;

  // ==========================================================================
  // Random source
  // ==========================================================================

  // xorshift64*, so that a run repeats on every simulator
  class rdu_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0)
        state = 1;
    endfunction

    function int unsigned next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return 32'((state * 64'h2545_f491_4f6c_dd1d) >> 32);
    endfunction

    function int below(int limit);
      return int'(next() % limit);
    endfunction

    function bit chance(int permille);
      return below(1000) < permille;
    endfunction

    function logic [45:0] line();
      return {14'(next()), next()};
    endfunction

    function logic [127:0] slot();
      return {next(), next(), next(), next()};
    endfunction

    function logic [511:0] flit();
      return {slot(), slot(), slot(), slot()};
    endfunction
  endclass

  // ==========================================================================
  // Requests
  // ==========================================================================

  typedef class rdu_run;

  class rdu_request;
    int           id;
    entry_kind_t  kind;
    int           core;
    logic [45:0]  line;
    int           state;
    logic [511:0] data;
    longint       accepted = -1;
    bit           directed;
    rdu_run       run;

    function int group();
      return id / GROUP_IDS;
    endfunction

    function int local_id();
      return id % GROUP_IDS;
    endfunction

    // header and quarters 0 to 3
    function void response_slots(ref logic [127:0] slots[$]);
      slots.push_back(data_header(id, state));
      for (int q = 0; q < 4; q++)
        slots.push_back(data[128*q +: 128]);
    endfunction
  endclass

  // dataless requests and writebacks completed by one packed completion
  class rdu_run;
    rdu_request members[$];
    int         accepted;
    longint     last_accepted;
    int         state;
  endclass

  // ==========================================================================
  // Link flits and ring requests
  // ==========================================================================

  class rdu_flit_entry;
    logic [511:0] flit;
    int           gap;
    int           tag = -1;
  endclass

  class rdu_ring_request;
    bit          write;
    int          node;
    int          address;
    logic [31:0] wdata;
    logic [31:0] rdata;
    bit          error;
    bit          done;
    bit          lost;
  endclass

  // ==========================================================================
  // Traffic
  // ==========================================================================

  typedef enum int {
    SPREAD_EVEN,
    SPREAD_RANDOM,
    SPREAD_BURSTS
  } spread_t;

  class rdu_traffic;

    rdu_random    prng;

    // settings
    spread_t      spread            = SPREAD_EVEN;
    int           comp_permille     = 250;
    int           writeback_permille = 100;
    int           hold_permille     = 100;
    int           shared_permille   = 50;
    int           error_permille    = 0;
    int           reserved_permille = 0;
    int           cross_permille    = 0;
    int           min_delay         = 120;
    int           read_cap          = 48;
    int           comp_cap          = 40;
    int           burst_length      = 4;
    bit           issuing;
    bit           pad;

    // ports
    rdu_request   fill_queue   [GROUPS][$];
    rdu_request   notice_queue [GROUPS][$];

    // requests in flight
    bit           id_busy         [ALL_IDS];
    int           reads_in_flight [GROUPS];
    int           comp_in_flight  [GROUPS];
    rdu_request   ready_reads     [GROUPS][$];
    rdu_run       ready_runs      [GROUPS][$];
    rdu_request   open_writebacks [GROUPS][$];
    rdu_request   recent_reads    [GROUPS][$];
    rdu_request   alive           [int];
    logic [127:0] slots[$];
    int           order[$];
    int           burst_group;
    int           burst_left;

    // statistics
    longint       headers;
    longint       read_headers;
    longint       comp_headers;
    longint       comp_ids;
    longint       error_headers;
    longint       reserved_headers;
    longint       padded_slots;
    longint       delay_sum;
    longint       delay_count;

    function new(longint unsigned seed);
      prng = new(seed);
      reset();
    endfunction

    // ------------------------------------------------------------------------
    // Link reset
    // ------------------------------------------------------------------------

    function void reset();
      foreach (id_busy[i])
        id_busy[i] = 1'b0;
      for (int g = 0; g < GROUPS; g++) begin
        fill_queue[g].delete();
        notice_queue[g].delete();
        ready_reads[g].delete();
        ready_runs[g].delete();
        open_writebacks[g].delete();
        recent_reads[g].delete();
        reads_in_flight[g] = 0;
        comp_in_flight[g]  = 0;
      end
      alive.delete();
      slots.delete();
      order.delete();
      burst_left = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Identifiers
    // ------------------------------------------------------------------------

    // local IDs 0x80 to 0x87 of every group are never filled, for error responses
    function bit usable(int id);
      int local_id = id % GROUP_IDS;
      return !id_busy[id] && !(local_id >= 8'h80 && local_id < 8'h88);
    endfunction

    function int error_id(int group);
      return group * GROUP_IDS + 8'h80 + prng.below(8);
    endfunction

    function int free_id(int group);
      for (int tries = 0; tries < 16; tries++) begin
        int id = group * GROUP_IDS + prng.below(GROUP_IDS);
        if (usable(id))
          return id;
      end
      for (int i = 0; i < GROUP_IDS; i++)
        if (usable(group * GROUP_IDS + i))
          return group * GROUP_IDS + i;
      return -1;
    endfunction

    // first of ids consecutive free IDs, within the group unless crossing is drawn
    function int free_run(int group, int ids);
      bit crossing = prng.chance(cross_permille);
      for (int tries = 0; tries < 16; tries++) begin
        int  first;
        bit  ok = 1'b1;
        if (crossing)
          first = group * GROUP_IDS + GROUP_IDS - 1 - prng.below(ids > 1 ? ids - 1 : 1);
        else
          first = group * GROUP_IDS + prng.below(GROUP_IDS - ids + 1);
        for (int i = 0; i < ids; i++)
          ok &= usable((first + i) % ALL_IDS);
        if (ok)
          return first;
      end
      return -1;
    endfunction

    function void claim(rdu_request request);
      id_busy[request.id] = 1'b1;
      alive[request.id]   = request;
    endfunction

    // a writeback of the line is outstanding or its completion undelivered
    function bit line_written_back(int group, logic [45:0] line);
      foreach (alive[id])
        if (alive[id].kind == ENTRY_WRITEBACK && alive[id].group() == group &&
            alive[id].line == line)
          return 1'b1;
      return 1'b0;
    endfunction

    // ------------------------------------------------------------------------
    // New requests
    // ------------------------------------------------------------------------

    function rdu_request new_read(int group);
      rdu_request request = new();
      request.id    = free_id(group);
      if (request.id < 0)
        return null;
      request.kind  = ENTRY_READ;
      request.core  = prng.below(CORES);
      request.state = prng.below(16);
      request.data  = prng.flit();
      request.line  = prng.line();
      if (open_writebacks[group].size() > 0 && prng.chance(hold_permille))
        request.line = open_writebacks[group][prng.below(open_writebacks[group].size())].line;
      else if (recent_reads[group].size() > 0 && prng.chance(shared_permille))
        request.line = recent_reads[group][prng.below(recent_reads[group].size())].line;
      claim(request);
      return request;
    endfunction

    function void issue_run(int group);
      int     ids   = 1 + prng.below(4);
      int     first = free_run(group, ids);
      rdu_run run;
      if (first < 0)
        return;
      run       = new();
      run.state = prng.below(16);
      for (int i = 0; i < ids; i++) begin
        rdu_request request = new();
        request.id    = (first + i) % ALL_IDS;
        request.core  = prng.below(CORES);
        request.line  = prng.line();
        request.run   = run;
        request.kind  = prng.chance(writeback_permille) ? ENTRY_WRITEBACK : ENTRY_DATALESS;
        while (request.kind == ENTRY_WRITEBACK && line_written_back(request.group(), request.line))
          request.line = prng.line();
        claim(request);
        comp_in_flight[request.group()]++;
        run.members.push_back(request);
        if (request.kind == ENTRY_WRITEBACK)
          notice_queue[request.group()].push_back(request);
        else
          fill_queue[request.group()].push_back(request);
      end
    endfunction

    function void issue();
      if (!issuing)
        return;
      for (int g = 0; g < GROUPS; g++) begin
        if (fill_queue[g].size() < 3 && reads_in_flight[g] < read_cap) begin
          rdu_request request = new_read(g);
          if (request != null) begin
            reads_in_flight[g]++;
            fill_queue[g].push_back(request);
          end
        end
        if (fill_queue[g].size() < 3 && notice_queue[g].size() < 2 && comp_in_flight[g] < comp_cap)
          issue_run(g);
      end
    endfunction

    // ------------------------------------------------------------------------
    // Port events
    // ------------------------------------------------------------------------

    function void accepted(rdu_request request, longint now);
      request.accepted = now;
      if (request.directed)
        return;
      if (request.kind == ENTRY_READ) begin
        ready_reads[request.group()].push_back(request);
        return;
      end
      if (request.kind == ENTRY_WRITEBACK)
        open_writebacks[request.group()].push_back(request);
      request.run.accepted++;
      request.run.last_accepted = now;
      if (request.run.accepted == request.run.members.size())
        ready_runs[request.run.members[0].group()].push_back(request.run);
    endfunction

    function void delivered(int id);
      rdu_request request;
      if (!alive.exists(id))
        return;
      request = alive[id];
      alive.delete(id);
      id_busy[id] = 1'b0;
      if (request.directed)
        return;
      if (request.kind == ENTRY_READ)
        reads_in_flight[request.group()]--;
      else
        comp_in_flight[request.group()]--;
    endfunction

    // ------------------------------------------------------------------------
    // Responses
    // ------------------------------------------------------------------------

    function int eligible_reads(int group, longint now);
      int count = 0;
      while (count < ready_reads[group].size() &&
             ready_reads[group][count].accepted + min_delay <= now)
        count++;
      return count;
    endfunction

    function int eligible_runs(int group, longint now);
      int count = 0;
      while (count < ready_runs[group].size() &&
             ready_runs[group][count].last_accepted + min_delay <= now)
        count++;
      return count;
    endfunction

    function int next_group();
      case (spread)
        SPREAD_RANDOM:
          return prng.below(GROUPS);
        SPREAD_BURSTS: begin
          if (burst_left == 0) begin
            burst_group = (burst_group + 1) % GROUPS;
            burst_left  = burst_length;
          end
          burst_left--;
          return burst_group;
        end
        default: begin
          if (order.size() == 0) begin
            int shuffled[4] = '{0, 1, 2, 3};
            for (int i = 3; i > 0; i--) begin
              int j    = prng.below(i + 1);
              int swap = shuffled[i];
              shuffled[i] = shuffled[j];
              shuffled[j] = swap;
            end
            foreach (shuffled[i])
              order.push_back(shuffled[i]);
          end
          return order.pop_front();
        end
      endcase
    endfunction

    function void send_read(int group, int count, longint now);
      int         pick    = prng.below(count);
      rdu_request request = ready_reads[group][pick];
      ready_reads[group].delete(pick);
      request.response_slots(slots);
      delay_sum += now - request.accepted;
      delay_count++;
      read_headers++;
      recent_reads[group].push_back(request);
      if (recent_reads[group].size() > 8)
        void'(recent_reads[group].pop_front());
    endfunction

    function void send_run(int group, int count, longint now);
      int     pick = prng.below(count);
      rdu_run run  = ready_runs[group][pick];
      ready_runs[group].delete(pick);
      slots.push_back(comp_header(run.members[0].id, run.members.size(), run.state));
      foreach (run.members[i]) begin
        rdu_request member = run.members[i];
        member.state = run.state;
        if (member.kind == ENTRY_WRITEBACK)
          foreach (open_writebacks[member.group()][w])
            if (open_writebacks[member.group()][w] == member) begin
              open_writebacks[member.group()].delete(w);
              break;
            end
      end
      comp_headers++;
      comp_ids += run.members.size();
    endfunction

    // one header and whatever follows it; 0 when nothing is due
    function bit add_response(longint now);
      int  group = next_group();
      bit  comp  = prng.chance(comp_permille);

      if (prng.chance(error_permille)) begin
        if (prng.chance(500)) begin
          slots.push_back(data_header(error_id(group), prng.below(16)));
          for (int q = 0; q < 4; q++)
            slots.push_back(prng.slot());
        end else begin
          slots.push_back(comp_header(error_id(group), 1, prng.below(16)));
        end
        error_headers++;
        headers++;
        return 1'b1;
      end
      if (prng.chance(reserved_permille)) begin
        logic [127:0] junk = prng.slot();
        junk[127:125] = 3'(SLOT_PARTIAL + prng.below(5));
        slots.push_back(junk);
        reserved_headers++;
        headers++;
        return 1'b1;
      end

      for (int step = 0; step < 2 * GROUPS; step++) begin
        int g     = (group + step / 2) % GROUPS;
        bit want  = comp ^ step[0];
        int count = want ? eligible_runs(g, now) : eligible_reads(g, now);
        if (count == 0)
          continue;
        if (want)
          send_run(g, count, now);
        else
          send_read(g, count, now);
        headers++;
        return 1'b1;
      end
      return 1'b0;
    endfunction

    function bit next_flit(longint now, output logic [511:0] flit);
      flit = '0;
      while (slots.size() < 4)
        if (!add_response(now))
          break;
      if (slots.size() == 0 || (slots.size() < 4 && !pad))
        return 1'b0;
      for (int s = 0; s < 4; s++) begin
        if (slots.size() > 0) begin
          flit[128*s +: 128] = slots.pop_front();
        end else begin
          flit[128*s +: 128] = null_slot();
          padded_slots++;
        end
      end
      return 1'b1;
    endfunction

    // ------------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------------

    function bit in_flight(rdu_request request);
      if (!alive.exists(request.id))
        return 1'b0;
      return alive[request.id] == request;
    endfunction

    function bit drained();
      if (slots.size() > 0)
        return 1'b0;
      for (int g = 0; g < GROUPS; g++)
        if (fill_queue[g].size() > 0 || notice_queue[g].size() > 0 ||
            ready_reads[g].size() > 0 || ready_runs[g].size() > 0)
          return 1'b0;
      return 1'b1;
    endfunction

  endclass

endpackage
