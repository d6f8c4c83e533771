// ============================================================================
// rdu_bench_pkg.sv   Testbench engine, checks and runs of Tulcea-RDU
// ============================================================================

package rdu_bench_pkg;

  import rdu_ref_pkg::*;
  import rdu_traffic_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real RING_HALF_NS  = 5.0;
  localparam real RING_PHASE_NS = 3.37;
  localparam real GOAL_GBYTE_S  = 63.9;
  localparam int  FLIT_BYTES    = 64;
  localparam int  LINK_CREDITS  = 64;
  localparam int  RING_TIMEOUT  = 400;
  localparam int  QUIET_REPORTS = 4;
  localparam int  PROBE_CORE    = 5;
  localparam int  SKID_ENTRIES  = 2;
  localparam int  READY_RISE    = 8;

  typedef enum int {READY_LOW, READY_HIGH, READY_RANDOM} ready_mode_t;
  typedef enum int {IDLE_CHOSEN, IDLE_CREDIT, IDLE_STIMULUS} idle_reason_t;

  class rdu_bench;

    virtual rdu_tb_if bus;

    // ========================================================================
    // Bench state
    // ========================================================================

    // run
    string           test_name = "workload";
    real             period_ns = 1.0;
    longint          cycle;
    longint          ring_cycle;
    longint          watchdog_limit = 60000;
    int              error_count;
    int              errors_shown;
    int              error_limit = 40;
    int              repeats [string];
    rdu_ref_model    model;
    rdu_traffic      traffic;
    rdu_random       prng;

    // link layer
    int              credits;
    longint          credits_since_reset;
    longint          flits_since_reset;
    longint          release_cycle = -1;
    longint          first_credit_cycle = -1;
    longint          last_credit_cycle = -1;
    bit              credit_gap_reported;
    bit              credit_late_reported;
    bit              link_was_low = 1'b1;
    int              quiet_reports;
    bit              link_garbage;
    bit              traffic_on;
    rdu_flit_entry   flit_queue[$];
    int              bus_tag = -1;
    idle_reason_t    bus_idle;
    int              next_tag;
    longint          taken_cycle  [int];
    longint          credit_delay [int];
    int              credit_tags  [$];
    longint          credit_sent  [$];

    // throughput window
    bit              window_open;
    longint          window_cycles;
    longint          window_flits;
    longint          window_idle [3];
    longint          window_start_ns;
    longint          window_end_ns;

    // core ports
    ready_mode_t     ready_mode     [GROUPS] = '{default: READY_HIGH};
    int              ready_permille [GROUPS] = '{default: 500};
    bit              held_valid     [GROUPS];
    logic [31:0]     held_header    [GROUPS];
    logic [255:0]    held_data      [GROUPS];
    longint          first_beat_at  [int];
    longint          delivered_rank [int];
    longint          deliveries;
    longint          beats_total;

    // fill and notice skid buffers, as the port transfers fill them: the
    // tracker bank (ID[1:0]) of each waiting request
    int              fill_skid   [GROUPS][$];
    int              notice_skid [GROUPS][$];
    bit              fill_first  [GROUPS];
    bit              ready_up    [GROUPS];
    longint          ready_rise  [GROUPS];
    bit              ready_late_reported;

    // ring
    rdu_ring_request ring_queue[$];
    rdu_ring_request ring_current;
    longint          ring_accept_cycle;
    int              ring_offer_cycles;
    bit              ring_was_low = 1'b1;
    int              ring_quiet_reports;

    // next values of the driven inputs
    logic            next_link_valid;
    logic [511:0]    next_link_flit;
    logic            next_core_ready [GROUPS];
    logic            next_fill_valid [GROUPS];
    logic [7:0]      next_fill_id    [GROUPS];
    logic [3:0]      next_fill_core  [GROUPS];
    logic [45:0]     next_fill_line  [GROUPS];
    logic            next_fill_kind  [GROUPS];
    logic            next_wbn_valid  [GROUPS];
    logic [7:0]      next_wbn_id     [GROUPS];
    logic [3:0]      next_wbn_core   [GROUPS];
    logic [45:0]     next_wbn_line   [GROUPS];
    logic            next_ring_valid;
    logic            next_ring_write;
    logic [2:0]      next_ring_node;
    logic [5:0]      next_ring_addr;
    logic [31:0]     next_ring_wdata;

    // ========================================================================
    // Reporting
    // ========================================================================

    // a message repeated every cycle is shown twice
    function void fail(string text);
      error_count++;
      repeats[text]++;
      if (repeats[text] > 2)
        return;
      errors_shown++;
      if (errors_shown <= error_limit)
        $display("BENCH ERROR %s cycle %0d: %s", test_name, cycle, text);
      else if (errors_shown == error_limit + 1)
        $display("BENCH ERROR %s: further errors not shown", test_name);
    endfunction

    function void finish_run();
      $display("%s: %0d cycles, %0d flits, %0d core beats, %0d errors",
               test_name, cycle, model.flits, beats_total, error_count);
      $display("FIGURE cycles %0d", cycle);
      if (error_count == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %s: %0d errors", test_name, error_count);
      $finish;
    endfunction

    // ========================================================================
    // Link clock domain
    // ========================================================================

    // The first edge of a link reset still carries the transfers of the cycle
    // before it, because every port output of the design comes from a register
    // that resets synchronously. Ports are held quiet from the second edge on.
    // At the run's first edge the ports still show the flip-flops' power-up
    // state, which no edge has reset yet (random in a gate-level run), so
    // nothing is checked there.
    function void link_edge();
      bit low = !bus.link_rst_n;
      cycle++;

      if (cycle == 1) begin
        // power-up state
      end else if (low && !link_was_low) begin
        link_transfers();
        enter_link_reset();
      end else if (low) begin
        quiet_ports("while link_rst_n is low");
      end else if (link_was_low) begin
        quiet_ports("at the first edge after link_rst_n rose");
        release_cycle = cycle;
      end else begin
        link_transfers();
        credit_timing();
      end

      link_was_low = low;
      drain_model();
      if (cycle > watchdog_limit) begin
        fail($sformatf("watchdog: run still going after %0d cycles", watchdog_limit));
        finish_run();
      end
      plan_link_side(low);
    endfunction

    function void quiet_ports(string when);
      if (quiet_reports >= QUIET_REPORTS)
        return;
      if (bus.link_credit) begin
        fail($sformatf("link_credit high %s", when));
        quiet_reports++;
      end
      for (int g = 0; g < GROUPS; g++) begin
        if (bus.fill_ready[g] || bus.wbn_ready[g] || bus.core_valid[g]) begin
          fail($sformatf("group %0d: fill_ready %0b wbn_ready %0b core_valid %0b %s, expected 0",
                         g, bus.fill_ready[g], bus.wbn_ready[g], bus.core_valid[g], when));
          quiet_reports++;
        end
      end
    endfunction

    function void enter_link_reset();
      model.reset_link();
      traffic.reset();
      flit_queue.delete();
      credit_tags.delete();
      credit_sent.delete();
      credits              = 0;
      credits_since_reset  = 0;
      flits_since_reset    = 0;
      release_cycle        = -1;
      first_credit_cycle   = -1;
      last_credit_cycle    = -1;
      credit_gap_reported  = 1'b0;
      credit_late_reported = 1'b0;
      quiet_reports        = 0;
      ready_late_reported  = 1'b0;
      for (int g = 0; g < GROUPS; g++) begin
        held_valid[g] = 1'b0;
        fill_skid[g].delete();
        notice_skid[g].delete();
        fill_first[g] = 1'b0;
        ready_up[g]   = 1'b0;
      end
    endfunction

    function void link_transfers();
      // ready rules
      for (int g = 0; g < GROUPS; g++)
        ready_rules(g);

      // fills and notices
      for (int g = 0; g < GROUPS; g++) begin
        int fill_bank   = -1;
        int notice_bank = -1;
        if (bus.fill_valid[g] && bus.fill_ready[g]) begin
          rdu_request request = traffic.fill_queue[g].pop_front();
          model.fill(g, request.local_id(), request.core, request.line,
                     request.kind == ENTRY_DATALESS);
          traffic.accepted(request, cycle);
          fill_bank = request.local_id() % 4;
        end
        if (bus.wbn_valid[g] && bus.wbn_ready[g]) begin
          rdu_request request = traffic.notice_queue[g].pop_front();
          model.notice(g, request.local_id(), request.core, request.line);
          traffic.accepted(request, cycle);
          notice_bank = request.local_id() % 4;
        end
        skid_step(g, fill_bank, notice_bank);
      end

      // credits and flits
      if (bus.link_credit)
        credit_arrived();
      if (bus.link_valid)
        flit_taken();
      if (window_open) begin
        window_cycles++;
        if (bus.link_valid)
          window_flits++;
        else
          window_idle[bus_idle]++;
      end

      // core ports
      for (int g = 0; g < GROUPS; g++)
        core_port(g);
    endfunction

    // Interface section 4.6. The block's line and entry counts are seen only
    // within the bounds that the ports give, so ready is required where the
    // upper bound leaves room and refused where the lower bound leaves none.
    // The skid buffers are known exactly.
    function void ready_rules(int g);
      bit fill_room   = fill_skid[g].size() < SKID_ENTRIES;
      bit notice_room = notice_skid[g].size() < SKID_ENTRIES;

      // first rise after a link reset, both ports together
      if (!ready_up[g]) begin
        if (bus.fill_ready[g] != bus.wbn_ready[g])
          fail($sformatf("group %0d: fill_ready %0b and wbn_ready %0b differ at their first rise %s",
                         g, bus.fill_ready[g], bus.wbn_ready[g], "after link reset"));
        ready_up[g] = bus.fill_ready[g] || bus.wbn_ready[g];
        if (ready_up[g])
          ready_rise[g] = cycle - release_cycle;
        if (!ready_up[g] && release_cycle >= 0 && cycle > release_cycle + READY_RISE &&
            !ready_late_reported) begin
          fail($sformatf("group %0d: fill_ready and wbn_ready still low %0d cycles after %s",
                         g, READY_RISE, "link reset release (interface section 4.6)"));
          ready_late_reported = 1'b1;
        end
        if (!ready_up[g])
          return;
      end

      if (bus.fill_ready[g] && !fill_room)
        fail($sformatf("fill%0d: fill_ready high with both skid entries full (%s)",
                       g, "interface section 4.6"));
      if (bus.fill_ready[g] && model.lines_reserved_floor(g) >= DATA_LINES)
        fail($sformatf("fill%0d: fill_ready high with %0d reads holding lines, %0d %s (%s)",
                       g, model.lines_used[g], EARLY_LINES, "freed ahead of the port at most",
                       "interface section 4.6"));
      if (!bus.fill_ready[g] && fill_room && model.lines_used[g] < DATA_LINES)
        fail($sformatf("fill%0d: fill_ready low with %0d lines reserved at most and %0d %s (%s)",
                       g, model.lines_used[g], fill_skid[g].size(), "skid entries in use",
                       "interface section 4.6"));

      if (bus.wbn_ready[g] && !notice_room)
        fail($sformatf("wbn%0d: wbn_ready high with both skid entries full (%s)",
                       g, "interface section 4.6"));
      if (bus.wbn_ready[g] && model.table_used[g] >= TABLE_DEPTH)
        fail($sformatf("wbn%0d: wbn_ready high with all %0d writeback entries in use (%s)",
                       g, TABLE_DEPTH, "interface section 4.6"));
      if (!bus.wbn_ready[g] && notice_room && model.table_open[g] < TABLE_DEPTH)
        fail($sformatf("wbn%0d: wbn_ready low with %0d writeback entries in use at most and %0d %s (%s)",
                       g, model.table_open[g], notice_skid[g].size(), "skid entries in use",
                       "interface section 4.6"));
    endfunction

    // One tracker write a port and cycle. On one bank the notice goes first,
    // and a fill held back goes first on its next try.
    function void skid_step(int g, int fill_bank, int notice_bank);
      bit same_bank;
      bit fill_pop;
      bit notice_pop;
      same_bank  = fill_skid[g].size() > 0 && notice_skid[g].size() > 0 &&
                   fill_skid[g][0] == notice_skid[g][0];
      notice_pop = notice_skid[g].size() > 0 && !(same_bank && fill_first[g]);
      fill_pop   = fill_skid[g].size() > 0 && !(same_bank && !fill_first[g]);
      fill_first[g] = fill_skid[g].size() > 0 && !fill_pop;
      if (fill_pop)
        void'(fill_skid[g].pop_front());
      if (notice_pop)
        void'(notice_skid[g].pop_front());
      if (fill_bank >= 0)
        fill_skid[g].push_back(fill_bank);
      if (notice_bank >= 0)
        notice_skid[g].push_back(notice_bank);
    endfunction

    function void credit_arrived();
      if (credits_since_reset >= LINK_CREDITS + flits_since_reset)
        fail($sformatf("link_credit returned credit %0d with only %0d flits taken since reset",
                       credits_since_reset + 1, flits_since_reset));
      credits_since_reset++;
      credits++;

      if (first_credit_cycle < 0) begin
        first_credit_cycle = cycle;
        if (release_cycle >= 0 && cycle - release_cycle > 8)
          fail($sformatf("first credit %0d cycles after link reset release, limit 8",
                         cycle - release_cycle));
      end

      if (credits_since_reset <= LINK_CREDITS) begin
        if (credits_since_reset > 1 && cycle != last_credit_cycle + 1 && !credit_gap_reported) begin
          fail($sformatf("initial credits not returned one a cycle: gap after credit %0d",
                         credits_since_reset - 1));
          credit_gap_reported = 1'b1;
        end
      end else if (credit_tags.size() > 0) begin
        int     tag  = credit_tags.pop_front();
        longint sent = credit_sent.pop_front();
        if (tag >= 0)
          credit_delay[tag] = cycle - sent;
      end
      last_credit_cycle = cycle;
    endfunction

    function void credit_timing();
      if (release_cycle >= 0 && first_credit_cycle < 0 && cycle > release_cycle + 8 &&
          !credit_late_reported) begin
        fail("no credit within 8 cycles of link reset release");
        credit_late_reported = 1'b1;
      end
      if (first_credit_cycle >= 0 && cycle == first_credit_cycle + LINK_CREDITS &&
          credits_since_reset < LINK_CREDITS)
        fail($sformatf("%0d credits in the %0d cycles after the first, expected %0d",
                       credits_since_reset, LINK_CREDITS, LINK_CREDITS));
    endfunction

    function void flit_taken();
      model.flit(bus.link_flit);
      flits_since_reset++;
      if (bus_tag >= 0)
        taken_cycle[bus_tag] = cycle;
      credit_tags.push_back(bus_tag);
      credit_sent.push_back(cycle);
    endfunction

    function void core_port(int g);
      if (held_valid[g] && (!bus.core_valid[g] || bus.core_header[g] != held_header[g] ||
                            bus.core_data[g] != held_data[g]))
        fail($sformatf("core%0d: beat %08x changed before acceptance, seen valid %0b header %08x",
                       g, held_header[g], bus.core_valid[g], bus.core_header[g]));

      if (bus.core_valid[g] && bus.core_ready[g]) begin
        if (bus.core_header[g][17:16] == 2'(BEAT_DATA) && !bus.core_header[g][18])
          first_beat_at[g * GROUP_IDS + int'(bus.core_header[g][7:0])] = cycle;
        model.beat(g, bus.core_header[g], bus.core_data[g]);
        beats_total++;
      end

      held_valid[g]  = bus.core_valid[g] && !bus.core_ready[g];
      held_header[g] = bus.core_header[g];
      held_data[g]   = bus.core_data[g];
    endfunction

    function void drain_model();
      while (model.messages.size() > 0)
        fail(model.messages.pop_front());
      while (model.freed.size() > 0) begin
        int id = model.freed.pop_front();
        delivered_rank[id] = ++deliveries;
        traffic.delivered(id);
      end
    endfunction

    function void plan_link_side(bit low);
      logic [511:0] flit;

      // core ready
      for (int g = 0; g < GROUPS; g++) begin
        case (ready_mode[g])
          READY_LOW:    next_core_ready[g] = 1'b0;
          READY_RANDOM: next_core_ready[g] = prng.chance(ready_permille[g]);
          default:      next_core_ready[g] = 1'b1;
        endcase
      end

      // fills and notices
      if (!low)
        traffic.issue();
      for (int g = 0; g < GROUPS; g++) begin
        next_fill_valid[g] = traffic.fill_queue[g].size() > 0;
        if (next_fill_valid[g]) begin
          rdu_request request = traffic.fill_queue[g][0];
          next_fill_id[g]   = 8'(request.local_id());
          next_fill_core[g] = 4'(request.core);
          next_fill_line[g] = request.line;
          next_fill_kind[g] = request.kind == ENTRY_DATALESS;
        end
        next_wbn_valid[g] = traffic.notice_queue[g].size() > 0;
        if (next_wbn_valid[g]) begin
          rdu_request request = traffic.notice_queue[g][0];
          next_wbn_id[g]   = 8'(request.local_id());
          next_wbn_core[g] = 4'(request.core);
          next_wbn_line[g] = request.line;
        end
      end

      // link flit
      next_link_valid = 1'b0;
      bus_tag         = -1;
      if (low) begin
        if (link_garbage) begin
          next_link_valid = prng.chance(600);
          next_link_flit  = prng.flit();
        end
        return;
      end
      if (credits == 0) begin
        bus_idle = IDLE_CREDIT;
      end else if (flit_queue.size() > 0) begin
        if (flit_queue[0].gap > 0) begin
          flit_queue[0].gap--;
          bus_idle = IDLE_CHOSEN;
        end else begin
          rdu_flit_entry entry = flit_queue.pop_front();
          drive_flit(entry.flit, entry.tag);
        end
      end else if (traffic_on && traffic.next_flit(cycle, flit)) begin
        drive_flit(flit, -1);
      end else begin
        bus_idle = IDLE_STIMULUS;
      end
    endfunction

    function void drive_flit(logic [511:0] flit, int tag);
      next_link_valid = 1'b1;
      next_link_flit  = flit;
      bus_tag         = tag;
      credits--;
    endfunction

    // ========================================================================
    // Ring clock domain
    // ========================================================================

    function void ring_edge();
      bit low = !bus.ring_rst_n;
      ring_cycle++;

      if (ring_cycle == 1) begin
        // power-up state, as at the link's first edge
      end else if (low && !ring_was_low) begin
        if (ring_current != null) begin
          ring_current.lost = 1'b1;
          ring_current.done = 1'b1;
          ring_current      = null;
        end
        ring_quiet_reports = 0;
        ring_offer_cycles  = 0;
        if (bus.ring_in_ready)
          fail("ring_in_ready high at the first ring edge after ring_rst_n fell");
      end else if (low) begin
        ring_quiet("while ring_rst_n is low");
      end else if (ring_was_low) begin
        ring_quiet("at the first ring edge after ring_rst_n rose");
      end else begin
        ring_transfers();
      end
      ring_was_low = low;

      next_ring_valid = ring_queue.size() > 0;
      if (next_ring_valid) begin
        next_ring_write = ring_queue[0].write;
        next_ring_node  = 3'(ring_queue[0].node);
        next_ring_addr  = 6'(ring_queue[0].address);
        next_ring_wdata = ring_queue[0].wdata;
      end
    endfunction

    function void ring_quiet(string when);
      if (ring_quiet_reports >= QUIET_REPORTS)
        return;
      if (bus.ring_in_ready || bus.ring_out_valid) begin
        fail($sformatf("ring_in_ready %0b ring_out_valid %0b %s, expected 0",
                       bus.ring_in_ready, bus.ring_out_valid, when));
        ring_quiet_reports++;
      end
    endfunction

    function void ring_transfers();
      if (ring_current != null && bus.ring_in_ready)
        fail($sformatf("ring_in_ready high with a request outstanding (node %0d address %02x)",
                       ring_current.node, ring_current.address));

      if (bus.ring_out_valid) begin
        if (ring_current == null) begin
          fail($sformatf("ring response without a request (error %0b, rdata %08x)",
                         bus.ring_out_error, bus.ring_out_rdata));
        end else begin
          ring_current.rdata = bus.ring_out_rdata;
          ring_current.error = bus.ring_out_error;
          ring_current.done  = 1'b1;
          ring_current       = null;
        end
      end

      if (bus.ring_in_valid && bus.ring_in_ready && ring_queue.size() > 0) begin
        ring_current      = ring_queue.pop_front();
        ring_accept_cycle = ring_cycle;
        ring_offer_cycles = 0;
      end else if (ring_current == null && bus.ring_in_valid) begin
        ring_offer_cycles++;
      end

      if (ring_offer_cycles > RING_TIMEOUT) begin
        rdu_ring_request request = ring_queue.pop_front();
        fail($sformatf("ring request to node %0d address %02x not accepted in %0d ring cycles",
                       request.node, request.address, RING_TIMEOUT));
        request.lost      = 1'b1;
        request.done      = 1'b1;
        ring_offer_cycles = 0;
      end

      if (ring_current != null && ring_cycle - ring_accept_cycle > RING_TIMEOUT) begin
        fail($sformatf("ring request to node %0d address %02x got no response in %0d ring cycles",
                       ring_current.node, ring_current.address, RING_TIMEOUT));
        ring_current.lost = 1'b1;
        ring_current.done = 1'b1;
        ring_current      = null;
      end
    endfunction

    // ========================================================================
    // Sequence building blocks
    // ========================================================================

    task wait_cycles(int count);
      repeat (count) @(negedge bus.link_clk);
    endtask

    task wait_ring_cycles(int count);
      repeat (count) @(negedge bus.ring_clk);
    endtask

    // requests
    function rdu_request make_request(int id, entry_kind_t kind, int core,
                                      logic [45:0] line);
      rdu_request request = new();
      request.id       = id;
      request.kind     = kind;
      request.core     = core;
      request.line     = line;
      request.state    = prng.below(16);
      request.data     = prng.flit();
      request.directed = 1'b1;
      if (traffic.id_busy[id])
        fail($sformatf("stimulus reuses ID %03x before its response was delivered", id));
      traffic.claim(request);
      first_beat_at.delete(id);
      delivered_rank.delete(id);
      return request;
    endfunction

    function rdu_request new_read(int group, int core = -1, logic [45:0] line = '0);
      return make_request(traffic.free_id(group), ENTRY_READ,
                          core < 0 ? prng.below(CORES) : core,
                          line == '0 ? prng.line() : line);
    endfunction

    function rdu_request new_dataless(int group, int core = -1);
      return make_request(traffic.free_id(group), ENTRY_DATALESS,
                          core < 0 ? prng.below(CORES) : core, prng.line());
    endfunction

    function rdu_request new_writeback(int group, int core = -1,
                                       logic [45:0] line = '0);
      return make_request(traffic.free_id(group), ENTRY_WRITEBACK,
                          core < 0 ? prng.below(CORES) : core,
                          line == '0 ? prng.line() : line);
    endfunction

    function void post(rdu_request request);
      if (request.kind == ENTRY_WRITEBACK)
        traffic.notice_queue[request.group()].push_back(request);
      else
        traffic.fill_queue[request.group()].push_back(request);
    endfunction

    task wait_accepted(rdu_request requests[$], int limit = 600);
      longint deadline = cycle + limit;
      foreach (requests[i]) begin
        while (requests[i].accepted < 0) begin
          @(negedge bus.link_clk);
          if (cycle > deadline) begin
            fail($sformatf("request %03x not accepted in %0d cycles", requests[i].id, limit));
            return;
          end
        end
      end
    endtask

    task wait_delivered(rdu_request requests[$], int limit, string what);
      longint deadline = cycle + limit;
      foreach (requests[i]) begin
        while (traffic.in_flight(requests[i])) begin
          @(negedge bus.link_clk);
          if (cycle > deadline) begin
            fail($sformatf("%s: response to %03x not delivered in %0d cycles",
                           what, requests[i].id, limit));
            return;
          end
        end
      end
    endtask

    task post_and_wait(rdu_request requests[$]);
      foreach (requests[i])
        post(requests[i]);
      wait_accepted(requests);
    endtask

    // flits
    function logic [511:0] make_flit(logic [127:0] s0, logic [127:0] s1,
                                     logic [127:0] s2, logic [127:0] s3);
      return {s3, s2, s1, s0};
    endfunction

    function int new_tag();
      return next_tag++;
    endfunction

    function void send_flit(logic [511:0] flit, int gap = 0, int tag = -1);
      rdu_flit_entry entry = new();
      entry.flit = flit;
      entry.gap  = gap;
      entry.tag  = tag;
      flit_queue.push_back(entry);
    endfunction

    // NULL slots pad the last flit
    function void send_slots(logic [127:0] slots[$], int gap = 0, int tag = -1);
      while (slots.size() % 4 != 0)
        slots.push_back(null_slot());
      for (int i = 0; i < slots.size(); i += 4)
        send_flit(make_flit(slots[i], slots[i+1], slots[i+2], slots[i+3]),
                  i == 0 ? gap : 0, i == 0 ? tag : -1);
    endfunction

    function logic [127:0] reserved_slot(int kind);
      logic [127:0] slot = prng.slot();
      slot[127:125] = 3'(kind);
      return slot;
    endfunction

    task wait_taken(int tag, int limit = 2000);
      longint deadline = cycle + limit;
      while (!taken_cycle.exists(tag)) begin
        @(negedge bus.link_clk);
        if (cycle > deadline) begin
          fail($sformatf("flit %0d not taken in %0d cycles", tag, limit));
          return;
        end
      end
    endtask

    // quiescence
    function bit link_busy();
      if (flit_queue.size() > 0 || bus.link_valid || !traffic.drained())
        return 1'b1;
      return model.pending_count() > 0;
    endfunction

    task wait_idle(int limit, string what);
      longint deadline = cycle + limit;
      int     calm     = 0;
      while (calm < 24) begin
        @(negedge bus.link_clk);
        calm = link_busy() ? 0 : calm + 1;
        if (cycle > deadline) begin
          fail($sformatf("%s: not idle after %0d cycles, %0d flits queued, %0d beats due:%s",
                         what, limit, flit_queue.size(), model.pending_count(),
                         model.pending_text()));
          return;
        end
      end
    endtask

    task wait_credits(int limit);
      longint deadline = cycle + limit;
      while (credits != LINK_CREDITS) begin
        @(negedge bus.link_clk);
        if (cycle > deadline) begin
          fail($sformatf("link layer holds %0d credits, expected %0d", credits, LINK_CREDITS));
          return;
        end
      end
    endtask

    function void set_ready(ready_mode_t mode, int permille = 500);
      for (int g = 0; g < GROUPS; g++) begin
        ready_mode[g]     = mode;
        ready_permille[g] = permille;
      end
    endfunction

    // ========================================================================
    // Resets
    // ========================================================================

    task start_resets();
      bus.link_rst_n = 1'b0;
      bus.ring_rst_n = 1'b0;
      #(45.3);
      bus.ring_rst_n = 1'b1;
      #(2.15);
      bus.link_rst_n = 1'b1;
      wait_cycles(8);
    endtask

    // ========================================================================
    // Ring access
    // ========================================================================

    function rdu_ring_request ring_post(bit write, int node, int address,
                                        logic [31:0] wdata);
      rdu_ring_request request = new();
      request.write   = write;
      request.node    = node;
      request.address = address;
      request.wdata   = wdata;
      ring_queue.push_back(request);
      return request;
    endfunction

    task ring_access(bit write, int node, int address, logic [31:0] wdata,
                     output logic [31:0] rdata, output bit error, output bit lost);
      rdu_ring_request request = ring_post(write, node, address, wdata);
      while (!request.done)
        @(negedge bus.ring_clk);
      rdata = request.rdata;
      error = request.error;
      lost  = request.lost;
    endtask

    function string register_name(int node, int address);
      string top_names[5]  = '{"ID", "SCRATCH", "FLITS", "DROPS", "STATUS"};
      string part_names[6] = '{"ID", "SCRATCH", "RESPONSES", "ERRORS", "OCCUPANCY", "HELD"};
      if (node == 0 && address < 5)
        return $sformatf("node 0 %s", top_names[address]);
      if (node >= 1 && node <= 4 && address < 6)
        return $sformatf("node %0d %s", node, part_names[address]);
      return $sformatf("node %0d address %02x", node, address);
    endfunction

    task expect_register(int node, int address);
      logic [31:0] value;
      logic [31:0] mask;
      logic [31:0] seen;
      bit          error;
      bit          lost;
      model.register_value(node, address, value, mask);
      ring_access(1'b0, node, address, '0, seen, error, lost);
      if (lost || error)
        fail($sformatf("ring read of %s: error %0b lost %0b, expected data",
                       register_name(node, address), error, lost));
      else if ((seen & mask) != (value & mask))
        fail($sformatf("ring read of %s: expected %08x, seen %08x (bits %08x checked)",
                       register_name(node, address), value & mask, seen & mask, mask));
    endtask

    task read_register(int node, int address, output logic [31:0] value);
      bit error;
      bit lost;
      ring_access(1'b0, node, address, '0, value, error, lost);
      if (lost || error)
        fail($sformatf("ring read of %s: error %0b lost %0b, expected data",
                       register_name(node, address), error, lost));
    endtask

    task expect_ring_error(bit write, int node, int address, logic [31:0] wdata);
      logic [31:0] seen;
      bit          error;
      bit          lost;
      ring_access(write, node, address, wdata, seen, error, lost);
      if (lost || !error || seen != '0)
        fail($sformatf("ring %s of %s: error %0b rdata %08x lost %0b, expected error and zero",
                       write ? "write" : "read", register_name(node, address), error, seen, lost));
    endtask

    task ring_write(int node, int address, logic [31:0] wdata);
      logic [31:0] seen;
      bit          error;
      bit          lost;
      ring_access(1'b1, node, address, wdata, seen, error, lost);
      if (lost || error || seen != '0)
        fail($sformatf("ring write of %s: error %0b rdata %08x lost %0b, expected success and zero",
                       register_name(node, address), error, seen, lost));
      else if (model.register_writable(node, address))
        model.scratch[node] = wdata;
    endtask

    // counters of the traffic just run; the link side must be idle
    task check_counters();
      expect_register(0, REG_FLITS);
      expect_register(0, REG_DROPS);
      expect_register(0, REG_STATUS);
      for (int node = 1; node < NODES; node++) begin
        expect_register(node, REG_RESPONSES);
        expect_register(node, REG_ERRORS);
        expect_register(node, REG_OCCUPANCY);
        expect_register(node, REG_HELD);
      end
    endtask

    // ========================================================================
    // Random traffic
    // ========================================================================

    // settings shared by the throughput runs: one header in four is a packed
    // completion of one to four IDs, one completion ID in ten is a writeback,
    // and a response is sent no sooner than 120 cycles after its fill
    function void traffic_defaults(spread_t spread);
      traffic.spread             = spread;
      traffic.comp_permille      = 250;
      traffic.writeback_permille = 100;
      traffic.hold_permille      = 100;
      traffic.shared_permille    = 50;
      traffic.error_permille     = 0;
      traffic.reserved_permille  = 0;
      traffic.cross_permille     = 0;
      traffic.min_delay          = 120;
      traffic.read_cap           = 48;
      traffic.comp_cap           = 40;
    endfunction

    task start_traffic();
      traffic.issuing = 1'b1;
      traffic.pad     = 1'b0;
      traffic_on      = 1'b1;
    endtask

    task stop_traffic(int limit, string what);
      traffic.issuing = 1'b0;
      traffic.pad     = 1'b1;
      wait_idle(limit, what);
    endtask

    // throughput over a steady-state window, in bytes of accepted flits per ns
    task measure_window(int warmup, int length, output real gbyte_s);
      wait_cycles(warmup);
      window_cycles = 0;
      window_flits  = 0;
      foreach (window_idle[i])
        window_idle[i] = 0;
      window_start_ns = longint'($realtime);
      window_open     = 1'b1;
      wait_cycles(length);
      window_open   = 1'b0;
      window_end_ns = longint'($realtime);
      gbyte_s = real'(window_flits * FLIT_BYTES) / (real'(window_cycles) * period_ns);
    endtask

    task throughput_run(spread_t spread, string figure);
      real gbyte_s;
      real comp_share;
      real ids_per_comp;
      real mean_delay;

      traffic_defaults(spread);
      set_ready(READY_HIGH);
      start_traffic();
      measure_window(600, 4400, gbyte_s);
      stop_traffic(4000, figure);

      comp_share   = 100.0 * real'(traffic.comp_headers) / real'(traffic.headers);
      ids_per_comp = real'(traffic.comp_ids) / real'(traffic.comp_headers);
      mean_delay   = real'(traffic.delay_sum) / real'(traffic.delay_count);
      $display("%s: %0d flits in %0d window cycles, idle %0d without credit, %0d without stimulus",
               test_name, window_flits, window_cycles, window_idle[IDLE_CREDIT],
               window_idle[IDLE_STIMULUS]);
      $display("%s: packed completions %.1f%% of %0d headers (stated 25%%), %.2f IDs each",
               test_name, comp_share, traffic.headers, ids_per_comp);
      $display("%s: fill to response %.0f cycles on average (at least 120), %0d slots padded",
               test_name, mean_delay, traffic.padded_slots);
      $display("FIGURE %s %.2f", figure, gbyte_s);
      if (gbyte_s < GOAL_GBYTE_S)
        fail($sformatf("%s %.2f GB/s, below %.1f", figure, gbyte_s, GOAL_GBYTE_S));
      if (mean_delay >= 320.0)
        fail($sformatf("fill to response %.0f cycles breaks the request-side condition",
                       mean_delay));
    endtask

    // ========================================================================
    // Run: workload
    // ========================================================================

    task test_workload();
      throughput_run(SPREAD_EVEN, "link_gbyte_s");
      $display("FIGURE steady_start_ns %0d", window_start_ns);
      $display("FIGURE steady_end_ns %0d", window_end_ns);
      wait_credits(200);
      for (int node = 1; node < NODES; node++)
        expect_register(node, REG_ERRORS);
    endtask

    // ========================================================================
    // Runs: random and bursty
    // ========================================================================

    task test_random();
      throughput_run(SPREAD_RANDOM, "random_gbyte_s");
    endtask

    task test_bursty();
      traffic.burst_length = 4;
      throughput_run(SPREAD_BURSTS, "bursty_gbyte_s");
    endtask

    // ========================================================================
    // Stalling a partition
    // ========================================================================

    // Single-slot completion flits are sent to a partition whose core port is
    // held low, and counted until the decoder stops returning their credits.
    task probe_flits(int group, int count, output rdu_request probes[$],
                     output int tags[$]);
      probes.delete();
      tags.delete();
      for (int i = 0; i < count; i++)
        probes.push_back(new_dataless(group, PROBE_CORE));
      post_and_wait(probes);
      foreach (probes[i]) begin
        tags.push_back(new_tag());
        send_flit(make_flit(comp_header(probes[i].id, 1, 0), null_slot(), null_slot(),
                            null_slot()), 0, tags[i]);
      end
    endtask

    task settle_credits();
      longint seen_credits = credits_since_reset;
      longint seen_flits   = flits_since_reset;
      int     calm         = 0;
      while (calm < 80) begin
        @(negedge bus.link_clk);
        if (credits_since_reset != seen_credits || flits_since_reset != seen_flits) begin
          seen_credits = credits_since_reset;
          seen_flits   = flits_since_reset;
          calm         = 0;
        end else begin
          calm++;
        end
      end
    endtask

    function int credited(int tags[$]);
      int count = 0;
      foreach (tags[i])
        count += credit_delay.exists(tags[i]);
      return count;
    endfunction

    // STATUS while the decoder is stalled: flits taken less flits credited
    task expect_backlog();
      logic [31:0] seen;
      bit          error;
      bit          lost;
      longint      backlog = flits_since_reset - (credits_since_reset - LINK_CREDITS);
      ring_access(1'b0, 0, REG_STATUS, '0, seen, error, lost);
      if (error || lost || longint'(seen[6:0]) != backlog)
        fail($sformatf("ring read of node 0 STATUS during a stall: %02x (error %0b), expected %02x",
                       seen[6:0], error, backlog));
    endtask

    task find_capacity(int group, output int capacity);
      rdu_request probes[$];
      int         tags[$];
      ready_mode[group] = READY_LOW;
      probe_flits(group, 180, probes, tags);
      settle_credits();
      capacity = credited(tags);
      expect_backlog();
      ready_mode[group] = READY_HIGH;
      wait_idle(3000, "capacity probe");
      if (capacity >= 180)
        fail($sformatf("partition %0d took 180 single-slot flits with its core port stalled",
                       group));
    endtask

    // leaves the partition's core port low and exactly stuck flits behind it
    task stall_partition(int group, int capacity, int stuck, output bit reached);
      rdu_request probes[$];
      int         tags[$];
      ready_mode[group] = READY_LOW;
      probe_flits(group, capacity + stuck, probes, tags);
      settle_credits();
      reached = credited(tags) == capacity;
      if (!reached)
        $display("%s: partition %0d took %0d of %0d probe flits, expected %0d",
                 test_name, group, credited(tags), capacity + stuck, capacity);
    endtask

    // ========================================================================
    // Run: latency
    // ========================================================================

    // an uncontended read: header and quarters 0 to 2 in one flit, quarter 3 next
    function void send_uncontended(rdu_request read, int tag_header, int tag_next);
      send_flit(make_flit(data_header(read.id, read.state), read.data[127:0],
                          read.data[255:128], read.data[383:256]), 0, tag_header);
      send_flit(make_flit(read.data[511:384], null_slot(), null_slot(), null_slot()),
                0, tag_next);
    endfunction

    // a read header in slot 1 behind the header in slot 0, quarters 0 and 1
    // in its flit, quarters 2 and 3 in the next
    function void send_behind(logic [127:0] ahead, rdu_request read, int tag_header);
      logic [127:0] slots[$];
      slots.push_back(ahead);
      read.response_slots(slots);
      send_slots(slots, 0, tag_header);
    endfunction

    function int beat_latency(rdu_request read, int tag);
      if (!first_beat_at.exists(read.id) || !taken_cycle.exists(tag)) begin
        fail($sformatf("core%0d: no first beat seen for read %03x", read.group(), read.id));
        return 0;
      end
      return int'(first_beat_at[read.id] - taken_cycle[tag]);
    endfunction

    // first of count consecutive usable IDs of the group, so that each takes
    // its own tracker bank and all of them one decision
    function int lane_run(int group, int count);
      for (int local_id = 0; local_id + count <= GROUP_IDS; local_id++) begin
        bit ok = 1'b1;
        for (int i = 0; i < count; i++)
          ok &= traffic.usable(group * GROUP_IDS + local_id + i);
        if (ok)
          return group * GROUP_IDS + local_id;
      end
      fail($sformatf("core%0d: no %0d consecutive free IDs", group, count));
      return group * GROUP_IDS;
    endfunction

    // cycles a flit waited in the ingress buffer beyond an idle link
    function int waited(int tag, int idle_return);
      if (!credit_delay.exists(tag))
        return 1000;
      return int'(credit_delay[tag]) - idle_return;
    endfunction

    task test_latency();
      int idle_limit[GROUPS] = '{9, 12, 12, 12};
      int busy_limit[GROUPS] = '{10, 13, 13, 13};
      int worst              = 0;
      int idle_return        = -1;
      int capacity;

      set_ready(READY_HIGH);
      wait_credits(200);

      // idle link, one read for every core of every partition
      for (int p = 0; p < GROUPS; p++) begin
        int fastest = 1000;
        int slowest = 0;
        for (int core = 0; core < CORES; core++) begin
          rdu_request read = new_read(p, core);
          int         tag_header = new_tag();
          int         latency;
          post_and_wait({read});
          wait_cycles(16);
          send_uncontended(read, tag_header, new_tag());
          wait_idle(400, "idle-link latency");
          wait_credits(100);
          latency = beat_latency(read, tag_header);
          if (latency > idle_limit[p])
            fail($sformatf("core%0d: idle-link first-beat latency %0d for core %0d, limit %0d",
                           p, latency, core, idle_limit[p]));
          fastest = latency < fastest ? latency : fastest;
          slowest = latency > slowest ? latency : slowest;
          if (credit_delay.exists(tag_header) &&
              (idle_return < 0 || credit_delay[tag_header] < idle_return))
            idle_return = int'(credit_delay[tag_header]);
        end
        $display("%s: partition %0d, idle link: first beat after %0d to %0d cycles (limit %0d)",
                 test_name, p, fastest, slowest, idle_limit[p]);
        worst = slowest > worst ? slowest : worst;
      end

      // idle link, the header in slot 1 behind a completion of another core of
      // its partition in slot 0, the two IDs on different tracker banks: the
      // read takes lane 1 of its decision and, with no read of the partition
      // held or released, has the idle-link bound when the arbiter serves its
      // core before the completion's (interface section 6). The partition's
      // last beat went to core 15, so the arbiter reaches core 3 before
      // core 4 (interface section 4.4).
      for (int p = 0; p < GROUPS; p++) begin
        int         first      = lane_run(p, 2);
        int         tag_header = new_tag();
        rdu_request dataless   = make_request(first, ENTRY_DATALESS, 4, prng.line());
        rdu_request read       = make_request(first + 1, ENTRY_READ, 3, prng.line());
        int         latency;
        post_and_wait({dataless, read});
        wait_cycles(16);
        send_behind(comp_header(dataless.id, 1, dataless.state), read, tag_header);
        wait_idle(400, "idle-link latency behind a completion");
        wait_credits(100);
        latency = beat_latency(read, tag_header);
        $display("%s: partition %0d, idle link, header behind a completion: %0d cycles (limit %0d)",
                 test_name, p, latency, idle_limit[p]);
        if (latency > idle_limit[p])
          fail($sformatf("core%0d: idle-link first-beat latency %0d behind a completion, limit %0d",
                         p, latency, idle_limit[p]));
        worst = latency > worst ? latency : worst;
      end

      // link sending every cycle behind one queued flit, header first or second
      find_capacity(2, capacity);
      for (int p = 0; p < GROUPS; p++) begin
        int staller = (p + 2) % GROUPS;
        int offset  = 0;
        for (int position = 0; position < 2; position++) begin
          bit done = 1'b0;
          for (int trial = 0; trial < 4 && !done; trial++) begin
            rdu_request read       = new_read(p, 3);
            int         tag_first  = new_tag();
            int         tag_header = position == 0 ? tag_first : new_tag();
            int         waited_first;
            bit         reached;

            post_and_wait({read});
            stall_partition(staller, capacity, 1, reached);
            if (!reached) begin
              ready_mode[staller] = READY_HIGH;
              wait_idle(3000, "latency stall");
              continue;
            end

            // release the stalled partition and start the stream offset cycles apart
            if (offset >= 0) begin
              ready_mode[staller] = READY_HIGH;
              wait_cycles(offset);
            end
            if (position == 1)
              send_flit('0, 0, tag_first);
            send_uncontended(read, tag_header, new_tag());
            for (int i = 0; i < 24; i++)
              send_flit('0);
            if (offset < 0) begin
              wait_cycles(-offset);
              ready_mode[staller] = READY_HIGH;
            end
            wait_idle(3000, "streaming latency");
            wait_credits(200);

            waited_first = waited(tag_first, idle_return);
            if (waited_first == 1) begin
              int    latency = beat_latency(read, tag_header);
              string place;
              if (position == 0)
                place = "first";
              else
                place = "second";
              $display("%s: partition %0d, one flit ahead, header %s: %0d cycles (limit %0d)",
                       test_name, p, place, latency, busy_limit[p]);
              if (latency > busy_limit[p])
                fail($sformatf("core%0d: latency %0d, one flit ahead, header %s, limit %0d",
                               p, latency, place, busy_limit[p]));
              worst = latency > worst ? latency : worst;
              done  = 1'b1;
            end else if (waited_first < 1000) begin
              offset += waited_first - 1;
            end
          end
          if (!done)
            fail($sformatf("partition %0d: could not queue one flit ahead of the stream", p));
        end
      end

      $display("FIGURE first_beat_latency_cycles %0d", worst);
    endtask

    // ========================================================================
    // Run: slots (R1, R2, reserved encodings, errors)
    // ========================================================================

    // the header in slot position, quarters after it, the next flit gap cycles late
    function void send_split(rdu_request read, int position, int gap);
      logic [127:0] slots[$];
      for (int s = 0; s < position; s++)
        slots.push_back(null_slot());
      read.response_slots(slots);
      send_flit(make_flit(slots[0], slots[1], slots[2], slots[3]));
      for (int s = 4; s < 8; s++)
        if (slots.size() <= s)
          slots.push_back(null_slot());
      send_flit(make_flit(slots[4], slots[5], slots[6], slots[7]), gap);
    endfunction

    task slots_link_gaps();
      int gaps[2] = '{2, 9};
      rdu_request reads[$];
      for (int p = 0; p < GROUPS; p++)
        for (int position = 0; position < 4; position++)
          foreach (gaps[i])
            reads.push_back(new_read(p));
      post_and_wait(reads);
      for (int p = 0; p < GROUPS; p++)
        for (int position = 0; position < 4; position++)
          foreach (gaps[i])
            send_split(reads[(p * 4 + position) * 2 + i], position, gaps[i]);
      wait_idle(2000, "R1 link gaps");
    endtask

    // the flit with the remaining quarters also carries a slot for a partition
    // that has no staging credit left, so the decoder holds it back
    task slots_credit_stall();
      int target  = 3;
      int blocker = 1;
      int capacity;
      find_capacity(blocker, capacity);
      for (int position = 0; position < 3; position++) begin
        rdu_request   read  = new_read(target);
        rdu_request   extra = new_dataless(blocker);
        logic [127:0] slots[$];
        int           tag_header = new_tag();
        int           tag_data   = new_tag();
        bit           reached;

        post_and_wait({read, extra});
        stall_partition(blocker, capacity, 0, reached);
        if (!reached)
          fail($sformatf("R1: could not exhaust the staging credits of partition %0d", blocker));

        for (int s = 0; s < position; s++)
          slots.push_back(null_slot());
        read.response_slots(slots);
        slots.push_back(comp_header(extra.id, 1, 0));
        while (slots.size() < 8)
          slots.push_back(null_slot());
        send_flit(make_flit(slots[0], slots[1], slots[2], slots[3]), 0, tag_header);
        send_flit(make_flit(slots[4], slots[5], slots[6], slots[7]), 0, tag_data);
        wait_cycles(40);
        if (!credit_delay.exists(tag_header) || credit_delay.exists(tag_data))
          fail($sformatf("R1: data flit not held back by the credit stall (credits %0b %0b)",
                         credit_delay.exists(tag_header), credit_delay.exists(tag_data)));
        ready_mode[blocker] = READY_HIGH;
        wait_idle(3000, "R1 credit stall");
      end
    endtask

    // packed completions across every group boundary with every count
    task slots_boundaries();
      for (int ids = 1; ids <= 4; ids++) begin
        int first_offset = ids == 1 ? 0 : 1;
        int last_offset  = ids == 1 ? 1 : ids - 1;
        for (int back = first_offset; back <= last_offset; back++) begin
          rdu_request   members[$];
          rdu_request   reads[$];
          logic [127:0] slots[$];
          for (int boundary = 0; boundary < GROUPS; boundary++) begin
            int first = (boundary * GROUP_IDS - back + ALL_IDS) % ALL_IDS;
            for (int i = 0; i < ids; i++) begin
              int         id = (first + i) % ALL_IDS;
              rdu_request member;
              if (ids >= 3 && i == 1) begin
                member = make_request(id, ENTRY_WRITEBACK, prng.below(CORES), prng.line());
                reads.push_back(new_read(id / GROUP_IDS, -1, member.line));
              end else begin
                member = make_request(id, ENTRY_DATALESS, prng.below(CORES), prng.line());
              end
              members.push_back(member);
            end
          end
          post_and_wait(members);
          post_and_wait(reads);
          foreach (reads[i])
            reads[i].response_slots(slots);
          for (int boundary = 0; boundary < GROUPS; boundary++)
            slots.push_back(comp_header(members[boundary * ids].id, ids, prng.below(16)));
          send_slots(slots);
          wait_idle(1000, "R2 boundary completions");
        end
      end
    endtask

    task slots_encodings();
      rdu_request   read_a   = new_read(2);
      rdu_request   read_b   = new_read(2);
      rdu_request   read_c   = new_read(0);
      rdu_request   dataless = new_dataless(2);
      rdu_request   extra    = new_dataless(1);
      rdu_request   victim   = new_writeback(3);
      rdu_request   run[$];
      logic [127:0] slots[$];
      logic [127:0] header;
      logic [127:0] junk;
      int           first;

      // consecutive IDs 2 and 4 of a run of four outstanding
      first = 3 * GROUP_IDS + 8'h40;
      for (int i = 0; i < 4; i++)
        if (i % 2 == 0)
          run.push_back(make_request(first + i, ENTRY_DATALESS, 9, prng.line()));
      post_and_wait({read_a, read_b, read_c, dataless, extra, victim});
      post_and_wait(run);

      // reserved kinds, then headers again
      slots.push_back(reserved_slot(3));
      slots.push_back(reserved_slot(4));
      read_a.response_slots(slots);
      slots.push_back(reserved_slot(7));
      slots.push_back(reserved_slot(5));
      slots.push_back(reserved_slot(6));
      send_slots(slots);

      // spare bit and ignored bits
      slots.delete();
      header          = data_header(read_b.id, read_b.state);
      header[122]     = 1'b1;
      junk            = prng.slot();
      header[107:0]   = junk[107:0];
      slots.push_back(header);
      for (int q = 0; q < 4; q++)
        slots.push_back(read_b.data[128*q +: 128]);
      header          = comp_header(extra.id, 1, 6);
      header[122]     = 1'b1;
      junk            = prng.slot();
      header[107:0]   = junk[107:0];
      slots.push_back(header);
      send_slots(slots);

      // errors: quarters of a dropped response that look like headers
      slots.delete();
      slots.push_back(data_header(traffic.error_id(2), 1));
      for (int q = 0; q < 4; q++)
        slots.push_back(comp_header(dataless.id, 1, 2));
      slots.push_back(data_header(dataless.id, 3));
      for (int q = 0; q < 4; q++)
        slots.push_back(data_header(read_c.id, 4));
      slots.push_back(comp_header(read_c.id, 1, 5));
      slots.push_back(data_header(victim.id, 7));
      for (int q = 0; q < 4; q++)
        slots.push_back(prng.slot());
      slots.push_back(comp_header(first, 4, 8));
      send_slots(slots);
      wait_idle(500, "error responses");

      // the wronged requests are still outstanding
      slots.delete();
      read_c.response_slots(slots);
      slots.push_back(comp_header(dataless.id, 1, 9));
      slots.push_back(comp_header(victim.id, 1, 10));
      read_c.response_slots(slots);
      slots.push_back(comp_header(dataless.id, 1, 11));
      slots.push_back(data_header(read_a.id, 12));
      for (int q = 0; q < 4; q++)
        slots.push_back(prng.slot());
      send_slots(slots);
      wait_idle(500, "duplicate responses");
    endtask

    task test_slots();
      set_ready(READY_HIGH);
      wait_credits(200);
      slots_link_gaps();
      slots_credit_stall();
      slots_boundaries();
      slots_encodings();
      wait_credits(200);
      check_counters();
    endtask

    // ========================================================================
    // Run: holds
    // ========================================================================

    // Core 2 writes back lines A to D as IDs 0x10 to 0x13 and reads them again;
    // one packed completion retires all four writebacks.
    task holds_packed_release();
      rdu_request   victims[$];
      rdu_request   reads[$];
      rdu_request   late;
      logic [127:0] slots[$];

      for (int i = 0; i < 4; i++)
        victims.push_back(make_request(2 * GROUP_IDS + 8'h10 + i, ENTRY_WRITEBACK, 2, prng.line()));
      post_and_wait(victims);
      foreach (victims[i])
        reads.push_back(new_read(2, 2, victims[i].line));
      late = new_read(2, 2, victims[0].line);
      post_and_wait(reads);
      post_and_wait({late});

      foreach (reads[i])
        reads[i].response_slots(slots);
      send_slots(slots);
      wait_cycles(60);

      // released reads wait behind a stalled port while a later read of line A arrives
      ready_mode[2] = READY_LOW;
      slots.delete();
      slots.push_back(comp_header(victims[0].id, 4, 3));
      late.response_slots(slots);
      send_slots(slots);
      wait_cycles(40);
      ready_mode[2] = READY_HIGH;
      wait_idle(1000, "packed release");
    endtask

    // outcomes of requests that meet on one line or ID
    task holds_meetings();
      rdu_request   victim;
      rdu_request   read;
      rdu_request   reads[$];
      rdu_request   victims[$];
      rdu_request   first;
      rdu_request   second;
      rdu_request   bank_fill;
      rdu_request   bank_notice;
      logic [127:0] slots[$];
      int           tag;

      // retirement first, then a read of its line in the same flit
      victim = new_writeback(0, 4);
      post_and_wait({victim});
      read = new_read(0, 6, victim.line);
      post_and_wait({read});
      slots.push_back(comp_header(victim.id, 1, 1));
      read.response_slots(slots);
      send_slots(slots);
      wait_idle(500, "retirement then read");

      // read first, retirement right after its quarters
      slots.delete();
      victim = new_writeback(0, 4);
      post_and_wait({victim});
      read = new_read(0, 6, victim.line);
      post_and_wait({read});
      read.response_slots(slots);
      slots.push_back(comp_header(victim.id, 1, 2));
      send_slots(slots);
      wait_idle(500, "read then retirement");

      // four retirements in one flit, each releasing held reads
      slots.delete();
      for (int i = 0; i < 4; i++)
        victims.push_back(new_writeback(1, i));
      post_and_wait(victims);
      for (int i = 0; i < 4; i++) begin
        reads.push_back(new_read(1, 8 + i, victims[i].line));
        reads.push_back(new_read(1, i, victims[i].line));
      end
      post_and_wait(reads);
      foreach (reads[i])
        reads[i].response_slots(slots);
      send_slots(slots);
      wait_cycles(30);
      send_flit(make_flit(comp_header(victims[0].id, 1, 0), comp_header(victims[1].id, 1, 1),
                          comp_header(victims[2].id, 1, 2), comp_header(victims[3].id, 1, 3)));
      wait_idle(1000, "four retirements");

      // two completions for one core in one flit
      first  = new_dataless(3, 7);
      second = new_dataless(3, 7);
      post_and_wait({first, second});
      send_flit(make_flit(comp_header(second.id, 1, 1), comp_header(first.id, 1, 2),
                          null_slot(), null_slot()));
      wait_idle(300, "two completions");

      // notice accepted in the cycle in which the read's header is taken
      read = new_read(3, 1);
      post_and_wait({read});
      victim = new_writeback(3, 2, read.line);
      slots.delete();
      read.response_slots(slots);
      tag = new_tag();
      @(negedge bus.link_clk);
      post(victim);
      send_slots(slots, 0, tag);
      wait_taken(tag);
      wait_accepted({victim});
      if (victim.accepted != taken_cycle[tag])
        fail($sformatf("meeting setup: notice accepted at %0d, header taken at %0d",
                       victim.accepted, taken_cycle[tag]));
      wait_cycles(40);
      send_flit(make_flit(comp_header(victim.id, 1, 3), null_slot(), null_slot(), null_slot()));
      wait_idle(500, "notice with read header");

      // fill accepted in the cycle in which its response is taken
      read = new_read(0, 11);
      slots.delete();
      read.response_slots(slots);
      tag = new_tag();
      @(negedge bus.link_clk);
      post(read);
      send_slots(slots, 0, tag);
      wait_taken(tag);
      wait_accepted({read});
      if (read.accepted != taken_cycle[tag])
        fail($sformatf("meeting setup: fill accepted at %0d, response taken at %0d",
                       read.accepted, taken_cycle[tag]));
      wait_idle(500, "fill with response");

      // fill and notice on one tracker bank in one cycle
      bank_fill   = make_request(1 * GROUP_IDS + 8'h24, ENTRY_READ, 3, prng.line());
      bank_notice = make_request(1 * GROUP_IDS + 8'h28, ENTRY_WRITEBACK, 4, prng.line());
      @(negedge bus.link_clk);
      post(bank_fill);
      post(bank_notice);
      wait_accepted({bank_fill, bank_notice});
      slots.delete();
      bank_fill.response_slots(slots);
      slots.push_back(comp_header(bank_notice.id, 1, 4));
      send_slots(slots);
      wait_idle(500, "fill and notice on one bank");
    endtask

    // Four retirements in one flit release twelve reads of one core while
    // that core's queue is nearly full behind a stalled port.
    task holds_release_burst();
      int           group = 0;
      int           core  = 9;
      rdu_request   victims[$];
      rdu_request   held_reads[$];
      rdu_request   fillers[$];
      logic [127:0] slots[$];

      for (int i = 0; i < 4; i++)
        victims.push_back(new_writeback(group, i + 1));
      post_and_wait(victims);
      for (int i = 0; i < 12; i++)
        held_reads.push_back(new_read(group, core, victims[i % 4].line));
      for (int i = 0; i < 8; i++)
        fillers.push_back(new_read(group, core));
      post_and_wait(held_reads);
      post_and_wait(fillers);
      foreach (held_reads[i])
        held_reads[i].response_slots(slots);
      send_slots(slots);
      wait_cycles(60);

      ready_mode[group] = READY_LOW;
      slots.delete();
      foreach (fillers[i])
        fillers[i].response_slots(slots);
      send_slots(slots);
      wait_cycles(60);
      send_flit(make_flit(comp_header(victims[0].id, 1, 0), comp_header(victims[1].id, 1, 1),
                          comp_header(victims[2].id, 1, 2), comp_header(victims[3].id, 1, 3)));
      wait_cycles(60);
      ready_mode[group] = READY_HIGH;
      wait_idle(1000, "release burst to one core");
    endtask

    // A read of core 3 that waits behind released reads, then a completion of
    // the same core: first in later flits, then in the flit of the retirement.
    task holds_completion_after_release();
      int           group = 1;
      int           core  = 3;
      rdu_request   victims[$];
      rdu_request   held_reads[$];
      rdu_request   reads[$];
      rdu_request   dataless[$];
      logic [127:0] slots[$];

      for (int i = 0; i < 2; i++)
        victims.push_back(new_writeback(group, 5));
      post_and_wait(victims);
      for (int i = 0; i < 8; i++)
        held_reads.push_back(new_read(group, i % 2 == 0 ? core : 7, victims[i / 4].line));
      for (int i = 0; i < 2; i++) begin
        reads.push_back(new_read(group, core));
        dataless.push_back(new_dataless(group, core));
      end
      post_and_wait(held_reads);
      post_and_wait(reads);
      post_and_wait(dataless);
      foreach (held_reads[i])
        held_reads[i].response_slots(slots);
      send_slots(slots);
      wait_cycles(60);

      ready_mode[group] = READY_LOW;
      slots.delete();
      slots.push_back(comp_header(victims[0].id, 1, 1));
      send_slots(slots);
      slots.delete();
      reads[0].response_slots(slots);
      slots.push_back(comp_header(dataless[0].id, 1, 2));
      send_slots(slots);
      wait_cycles(40);
      ready_mode[group] = READY_HIGH;
      wait_delivered({held_reads[0], reads[0], dataless[0]}, 1000,
                     "completion after a waiting read");

      ready_mode[group] = READY_LOW;
      slots.delete();
      slots.push_back(comp_header(victims[1].id, 1, 3));
      reads[1].response_slots(slots);
      slots.push_back(comp_header(dataless[1].id, 1, 4));
      send_slots(slots);
      wait_cycles(40);
      ready_mode[group] = READY_HIGH;
      wait_idle(1000, "completion in the flit of the retirement");
    endtask

    // 64 reads outstanding, 63 held behind writebacks, one line without data;
    // a duplicate of an old response must not take that line
    task holds_duplicate();
      int           group = 1;
      rdu_request   old_read;
      rdu_request   victims[$];
      rdu_request   reads[$];
      rdu_request   last;
      logic [127:0] slots[$];

      old_read = new_read(group);
      post_and_wait({old_read});
      old_read.response_slots(slots);
      send_slots(slots);
      wait_idle(300, "old read");

      for (int i = 0; i < TABLE_DEPTH; i++)
        victims.push_back(new_writeback(group));
      post_and_wait(victims);
      for (int i = 0; i < DATA_LINES - 1; i++)
        reads.push_back(new_read(group, -1, victims[i % TABLE_DEPTH].line));
      last = new_read(group);
      post_and_wait(reads);
      post_and_wait({last});

      slots.delete();
      foreach (reads[i])
        reads[i].response_slots(slots);
      send_slots(slots);
      wait_cycles(100);

      // a duplicate, a never-filled ID and a writeback ID, then the valid read
      slots.delete();
      slots.push_back(data_header(old_read.id, 5));
      for (int q = 0; q < 4; q++)
        slots.push_back(prng.slot());
      slots.push_back(data_header(traffic.error_id(group), 6));
      for (int q = 0; q < 4; q++)
        slots.push_back(prng.slot());
      slots.push_back(data_header(victims[3].id, 7));
      for (int q = 0; q < 4; q++)
        slots.push_back(prng.slot());
      last.response_slots(slots);
      send_slots(slots);
      wait_cycles(100);
      if (!first_beat_at.exists(last.id) || model.by_id.exists(last.id))
        fail("the 64th response was not delivered while 63 reads were held");
      expect_register(group + 1, REG_ERRORS);
      expect_register(group + 1, REG_HELD);

      slots.delete();
      for (int i = 0; i < TABLE_DEPTH; i += 4)
        slots.push_back(comp_header(victims[i].id, 1, 0));
      for (int i = 0; i < TABLE_DEPTH; i++)
        if (i % 4 != 0)
          slots.push_back(comp_header(victims[i].id, 1, 1));
      send_slots(slots);
      wait_idle(2000, "duplicate with 63 held");
    endtask

    // Writeback 0x3C4 holds 64 reads of its line, which reserve every line of
    // partition 3. A DATA header to an ID that is not outstanding then comes
    // ahead of the writeback's completion. It takes no line, so it must not
    // wait for one, and the completion and the reads behind it still leave.
    task holds_bad_header_full();
      int           group    = 3;
      int           core     = 9;
      logic [45:0]  line     = 46'h3D8C8C9742FA;
      int           stray_id = group * GROUP_IDS + 8'h0F;
      rdu_request   victim;
      rdu_request   reads[$];
      rdu_request   order[$];
      logic [127:0] slots[$];
      logic [511:0] stray;
      logic [31:0]  errors_before;
      logic [31:0]  held_before;
      logic [31:0]  errors_after;
      logic [31:0]  held_after;
      int           tag = new_tag();

      read_register(group + 1, REG_ERRORS, errors_before);
      read_register(group + 1, REG_HELD, held_before);

      victim = make_request(group * GROUP_IDS + 8'hC4, ENTRY_WRITEBACK, core, line);
      post_and_wait({victim});

      // the stray ID is kept out of the draw
      traffic.id_busy[stray_id] = 1'b1;
      for (int i = 0; i < DATA_LINES; i++)
        reads.push_back(new_read(group, core, line));
      traffic.id_busy[stray_id] = 1'b0;
      post_and_wait(reads);

      foreach (reads[i])
        reads[i].response_slots(slots);
      send_slots(slots);

      // header and quarters 0 to 2, then quarter 3 beside the completion
      stray = prng.flit();
      send_flit(make_flit(data_header(stray_id, 6), stray[127:0], stray[255:128],
                          stray[383:256]), 60, tag);
      send_flit(make_flit(stray[511:384], comp_header(victim.id, 1, 0), null_slot(),
                          null_slot()));
      wait_taken(tag);
      foreach (reads[i])
        if (first_beat_at.exists(reads[i].id))
          fail($sformatf("core%0d: read %03x delivered while writeback %03x is outstanding",
                         group, reads[i].id, victim.id));

      order.push_back(victim);
      foreach (reads[i])
        order.push_back(reads[i]);
      wait_delivered(order, 1000, "stray header with every line held");
      if (!traffic.in_flight(order[DATA_LINES])) begin
        for (int i = 1; i < order.size(); i++) begin
          if (!left_before(order[i - 1], order[i])) begin
            fail($sformatf("core%0d: completion %03x and its held reads left as%s",
                           group, victim.id, delivery_order(order)));
            break;
          end
        end
      end

      read_register(group + 1, REG_ERRORS, errors_after);
      read_register(group + 1, REG_HELD, held_after);
      if (errors_after != errors_before + 1)
        fail($sformatf("node %0d ERRORS rose from %0d to %0d, expected one error",
                       group + 1, errors_before, errors_after));
      if (held_after != held_before + DATA_LINES)
        fail($sformatf("node %0d HELD rose from %0d to %0d, expected %0d held reads",
                       group + 1, held_before, held_after, DATA_LINES));
      wait_idle(500, "stray header with every line held");
      expect_register(group + 1, REG_OCCUPANCY);
    endtask

    task test_holds();
      set_ready(READY_HIGH);
      wait_credits(200);
      holds_packed_release();
      holds_meetings();
      holds_release_burst();
      holds_completion_after_release();
      holds_duplicate();
      holds_counterexamples();
      holds_decision_cases();
      holds_bad_header_full();
      wait_credits(200);
      check_counters();
    endtask

    // ========================================================================
    // Protocol model counterexamples, core group 0
    // ========================================================================

    // IDs in the order in which their responses left the core port
    function string delivery_order(rdu_request requests[$]);
      rdu_request sorted[$] = requests;
      string      text      = "";
      sorted.sort() with (delivered_rank.exists(item.id) ? delivered_rank[item.id] : 1 << 40);
      foreach (sorted[i])
        text = {text, $sformatf(" %03x", sorted[i].id)};
      return text;
    endfunction

    function bit left_before(rdu_request first, rdu_request second);
      return delivered_rank.exists(first.id) && delivered_rank.exists(second.id) &&
             delivered_rank[first.id] < delivered_rank[second.id];
    endfunction

    // Case 1: a completion of core 1 behind a read that the same packed
    // completion released, then the same with two headers in one flit.
    task case_completion_behind_release();
      string variant_name;
      for (int variant = 0; variant < 2; variant++) begin
        logic [45:0]  line     = prng.line();
        rdu_request   read     = make_request(8'h10, ENTRY_READ, 1, line);
        rdu_request   dataless = make_request(8'h01, ENTRY_DATALESS, 1, prng.line());
        rdu_request   victim   = make_request(8'h00, ENTRY_WRITEBACK, 1, line);
        logic [127:0] slots[$];

        post_and_wait({read, dataless});
        post_and_wait({victim});
        read.response_slots(slots);
        send_slots(slots);
        wait_cycles(30);

        if (variant == 0) begin
          variant_name = "one packed header";
          send_slots({comp_header(victim.id, 2, 5)});
        end else begin
          variant_name = "two headers in one flit";
          send_slots({comp_header(victim.id, 1, 5), comp_header(dataless.id, 1, 5)});
        end
        wait_idle(500, "case 1");
        $display("%s: case 1, %s, core 1 received%s", test_name, variant_name,
                 delivery_order({victim, read, dataless}));
      end
    endtask

    // Case 2 as the request side must run it: the second notice for line A
    // waits until the first writeback's completion has been delivered.
    task case_second_writeback();
      logic [45:0]  line        = prng.line();
      rdu_request   first_read  = make_request(8'h10, ENTRY_READ, 1, line);
      rdu_request   first_wb    = make_request(8'h00, ENTRY_WRITEBACK, 1, line);
      rdu_request   second_read;
      rdu_request   second_wb;
      logic [127:0] slots[$];

      post_and_wait({first_read});
      post_and_wait({first_wb});
      first_read.response_slots(slots);
      send_slots(slots);
      wait_cycles(30);
      send_slots({comp_header(first_wb.id, 1, 6)});
      wait_delivered({first_wb}, 300, "case 2 first writeback");

      second_wb   = make_request(8'h01, ENTRY_WRITEBACK, 1, line);
      second_read = make_request(8'h11, ENTRY_READ, 1, line);
      post_and_wait({second_wb});
      post_and_wait({second_read});
      slots.delete();
      second_read.response_slots(slots);
      send_slots(slots);
      wait_cycles(60);
      send_slots({comp_header(second_wb.id, 1, 7)});
      wait_idle(500, "case 2");
    endtask

    // Case 3: reads of one line by cores 1 and 0, first on an idle port, then
    // with a read of core 1 ahead, so that round robin lets core 0 pass.
    task case_line_across_cores();
      string variant_name = "idle port";
      for (int variant = 0; variant < 2; variant++) begin
        logic [45:0]  line  = prng.line();
        rdu_request   first = make_request(8'h10, ENTRY_READ, 1, line);
        rdu_request   later = make_request(8'h11, ENTRY_READ, 0, line);
        rdu_request   reads[$];
        logic [127:0] slots[$];

        // three reads of core 1 ahead, two of them filling the output FIFO
        if (variant == 1) begin
          variant_name = "core 1 busy";
          for (int i = 0; i < 3; i++)
            reads.push_back(new_read(0, 1));
          ready_mode[0] = READY_LOW;
        end
        reads.push_back(first);
        reads.push_back(later);
        post_and_wait(reads);
        foreach (reads[i])
          reads[i].response_slots(slots);
        send_slots(slots);
        wait_cycles(40);
        ready_mode[0] = READY_HIGH;
        wait_idle(500, "case 3");
        $display("%s: case 3, %s, order at the port%s, core 0 passed core 1: %0d", test_name,
                 variant_name, delivery_order(reads), left_before(later, first));
      end
    endtask

    // Case 4: the completion of core 0 that releases a read of core 1 waits
    // behind earlier reads of core 0 while core 1 is granted.
    task case_release_across_cores();
      logic [45:0]  line   = prng.line();
      rdu_request   read   = make_request(8'h10, ENTRY_READ, 1, line);
      rdu_request   victim = make_request(8'h00, ENTRY_WRITEBACK, 0, line);
      rdu_request   ahead[$];
      logic [127:0] slots[$];

      for (int i = 0; i < 3; i++)
        ahead.push_back(new_read(0, 0));
      post_and_wait({read});
      post_and_wait({victim});
      post_and_wait(ahead);
      read.response_slots(slots);
      send_slots(slots);
      wait_cycles(30);

      ready_mode[0] = READY_LOW;
      slots.delete();
      foreach (ahead[i])
        ahead[i].response_slots(slots);
      send_slots(slots);
      wait_cycles(30);
      send_slots({comp_header(victim.id, 1, 8)});
      wait_cycles(30);
      ready_mode[0] = READY_HIGH;
      wait_idle(500, "case 4");
      $display("%s: case 4, order at the port%s, read passed its releasing completion: %0d",
               test_name, delivery_order({ahead[0], ahead[1], ahead[2], victim, read}),
               left_before(read, victim));
    endtask

    // Case 5: core 1's queue is filled with completions behind a stalled
    // port, so the released read 010 waits on the release list when the
    // later read 011 of its core and line arrives.
    task case_read_behind_release();
      logic [45:0]  line   = prng.line();
      rdu_request   first  = make_request(8'h10, ENTRY_READ, 1, line);
      rdu_request   later  = make_request(8'h11, ENTRY_READ, 1, line);
      rdu_request   victim = make_request(8'h00, ENTRY_WRITEBACK, 0, line);
      rdu_request   fillers[$];
      logic [127:0] slots[$];

      for (int i = 0; i < FIFO_BEATS + CORE_QUEUE; i++)
        fillers.push_back(new_dataless(0, 1));
      post_and_wait({first, later});
      post_and_wait({victim});
      post_and_wait(fillers);
      first.response_slots(slots);
      send_slots(slots);
      wait_cycles(30);

      // one completion a flit, so that each takes a queue entry of its own
      ready_mode[0] = READY_LOW;
      foreach (fillers[i])
        send_slots({comp_header(fillers[i].id, 1, 9)}, 3);
      wait_cycles(60);
      send_slots({comp_header(victim.id, 1, 10)});
      slots.delete();
      later.response_slots(slots);
      send_slots(slots, 4);
      wait_cycles(40);
      ready_mode[0] = READY_HIGH;
      wait_idle(500, "case 5");
      $display("%s: case 5, core 1 received%s", test_name, delivery_order({first, later}));
    endtask

    task holds_counterexamples();
      case_completion_behind_release();
      case_second_writeback();
      case_line_across_cores();
      case_release_across_cores();
      case_read_behind_release();
    endtask

    // ========================================================================
    // Decision model counterexamples
    // ========================================================================

    // With the port stalled, count completions of one core are sent one a
    // flit, so that the first FIFO_BEATS fill the output FIFO and each later
    // one takes a queue entry of its own.
    task fill_core_queue(int group, int core, int count, output rdu_request fillers[$]);
      fillers.delete();
      for (int i = 0; i < count; i++)
        fillers.push_back(new_dataless(group, core));
      post_and_wait(fillers);
      ready_mode[group] = READY_LOW;
      foreach (fillers[i])
        send_slots({comp_header(fillers[i].id, 1, 9)}, 3);
      wait_cycles(60);
    endtask

    // four dataless requests of one core on consecutive IDs, for one packed completion
    function void packed_run(int group, int core, output rdu_request members[$]);
      int first = traffic.free_run(group, 4);
      members.delete();
      if (first < 0) begin
        fail($sformatf("no four consecutive free IDs in group %0d", group));
        return;
      end
      for (int i = 0; i < 4; i++)
        members.push_back(make_request(first + i, ENTRY_DATALESS, core, prng.line()));
    endfunction

    // Case 1: a register whose four lanes all belong to one core. The queue
    // of core 6 is left with four free entries, so the first packed completion
    // just fits, and the second waits with no room until the port drains.
    task decision_queue_depth();
      int           group = 2;
      int           core  = 6;
      rdu_request   fillers[$];
      rdu_request   first[$];
      rdu_request   second[$];

      packed_run(group, core, first);
      packed_run(group, core, second);
      post_and_wait(first);
      post_and_wait(second);
      fill_core_queue(group, core, FIFO_BEATS + CORE_QUEUE - 4, fillers);
      send_slots({comp_header(first[0].id, 4, 1)});
      wait_cycles(20);
      send_slots({comp_header(second[0].id, 4, 2)});
      wait_cycles(40);
      ready_mode[group] = READY_HIGH;
      wait_idle(1000, "decision case 1");
      $display("%s: decision case 1, core %0d received%s", test_name, core,
               delivery_order({fillers[$], first[0], first[3], second[0], second[3]}));
    endtask

    // Case 2: read R1 is held by writeback W on line L. One flit then carries
    // W's completion and read R2 of line L, which meet in one register; R2
    // must follow R1. W is of the readers' core, then of another.
    task decision_splice_then_read();
      int group = 3;
      for (int variant = 0; variant < 2; variant++) begin
        logic [45:0]  line   = prng.line();
        rdu_request   victim = new_writeback(group, variant == 0 ? 4 : 12, line);
        rdu_request   first  = new_read(group, 4, line);
        rdu_request   later;
        logic [127:0] slots[$];
        int           id;

        post_and_wait({victim});
        post_and_wait({first});
        first.response_slots(slots);
        send_slots(slots);
        wait_cycles(30);

        // R2 on another tracker bank than W, so that both issue in one cycle
        id = id_on_bank(group, (victim.local_id() + 1) % 4);
        later = make_request(id, ENTRY_READ, 4, line);
        post_and_wait({later});
        slots.delete();
        slots.push_back(comp_header(victim.id, 1, 3));
        later.response_slots(slots);
        send_slots(slots);
        wait_idle(500, "decision case 2");
        if (!left_before(first, later))
          fail($sformatf("decision case 2: core 4 received%s, expected %03x before %03x",
                         delivery_order({first, later}), first.id, later.id));
        $display("%s: decision case 2, writeback of core %0d, core 4 received%s", test_name,
                 victim.core, delivery_order({victim, first, later}));
      end
    endtask

    // Case 4: a completion of core 5 reaches the decision while the read
    // that writeback W released is on the release list or in the drain slot.
    // The completion's flit follows W's completion by 0 to 5 cycles.
    task decision_completion_wait();
      int group = 1;
      for (int gap = 0; gap < 6; gap++) begin
        logic [45:0] line     = prng.line();
        rdu_request  victim   = new_writeback(group, 13, line);
        rdu_request  read     = new_read(group, 5, line);
        rdu_request  dataless = new_dataless(group, 5);
        logic [127:0] slots[$];

        post_and_wait({victim, dataless});
        post_and_wait({read});
        read.response_slots(slots);
        send_slots(slots);
        wait_cycles(30);
        send_slots({comp_header(victim.id, 1, 4)});
        send_slots({comp_header(dataless.id, 1, 5)}, gap);
        wait_idle(500, "decision case 4");
        if (!left_before(read, dataless))
          fail($sformatf("decision case 4, gap %0d: core 5 received%s, expected the read first",
                         gap, delivery_order({read, dataless})));
      end
      $display("%s: decision case 4, completion 0 to 5 cycles behind the release, read first",
               test_name);
    endtask

    // Case 5: one packed completion D0, W, D1, D2, where W releases read R.
    // D0 and W are taken, D1 and D2 wait while R is released, and the tracker
    // presents the register again. First all of core 7 on a ready port, then
    // with R of core 2 held on the release list behind core 2's full queue.
    task decision_partial_take();
      int group = 0;
      for (int variant = 0; variant < 2; variant++) begin
        int           reader = variant == 0 ? 7 : 2;
        logic [45:0]  line   = prng.line();
        int           first  = traffic.free_run(group, 4);
        rdu_request   members[$];
        rdu_request   read;
        rdu_request   fillers[$];
        logic [127:0] slots[$];

        for (int i = 0; i < 4; i++) begin
          if (i == 1)
            members.push_back(make_request(first + i, ENTRY_WRITEBACK, 7, line));
          else
            members.push_back(make_request(first + i, ENTRY_DATALESS, i == 3 ? 11 : 7, prng.line()));
        end
        read = new_read(group, reader, line);
        post_and_wait(members);
        post_and_wait({read});
        read.response_slots(slots);
        send_slots(slots);
        wait_cycles(30);

        if (variant == 1)
          fill_core_queue(group, reader, FIFO_BEATS + CORE_QUEUE, fillers);
        send_slots({comp_header(first, 4, 6)});
        wait_cycles(variant == 1 ? 60 : 0);
        ready_mode[group] = READY_HIGH;
        wait_idle(1000, "decision case 5");
        if (variant == 0 && !(left_before(members[1], read) && left_before(read, members[2])))
          fail($sformatf("decision case 5: core 7 received%s, expected the read between %03x and %03x",
                         delivery_order({members[0], members[1], members[2], read}),
                         members[1].id, members[2].id));
        $display("%s: decision case 5, reader core %0d, order at the port%s", test_name, reader,
                 delivery_order({members[0], members[1], members[2], members[3], read}));
      end
    endtask

    task holds_decision_cases();
      decision_queue_depth();
      decision_splice_then_read();
      decision_completion_wait();
      decision_partial_take();
    endtask

    // ========================================================================
    // Run: limits
    // ========================================================================

    // After reset a partition hands out lines 0 to 63 in the order of its
    // responses. All 64 reads here are held, so no line returns before a
    // retirement. Lines 3 and 2 then return alone, one after the other, and
    // two new reads take them while held reads still use lines 0 and 1.
    task limits_line_order();
      rdu_request   first_victim  [GROUPS];
      rdu_request   second_victim [GROUPS];
      rdu_request   rest_victim   [GROUPS];
      rdu_request   victims[$];
      rdu_request   reads[$];
      rdu_request   late[$];
      logic [127:0] slots[$];

      for (int g = 0; g < GROUPS; g++) begin
        first_victim[g]  = new_writeback(g);
        second_victim[g] = new_writeback(g);
        rest_victim[g]   = new_writeback(g);
        victims.push_back(first_victim[g]);
        victims.push_back(second_victim[g]);
        victims.push_back(rest_victim[g]);
      end
      post_and_wait(victims);

      // read i of each group is on line i
      for (int g = 0; g < GROUPS; g++) begin
        for (int i = 0; i < DATA_LINES; i++) begin
          logic [45:0] line = rest_victim[g].line;
          if (i == 3)
            line = first_victim[g].line;
          else if (i == 2)
            line = second_victim[g].line;
          reads.push_back(new_read(g, -1, line));
        end
      end
      post_and_wait(reads);
      foreach (reads[i])
        reads[i].response_slots(slots);
      send_slots(slots);
      wait_cycles(200);

      // free line 3, then line 2
      slots.delete();
      for (int g = 0; g < GROUPS; g++)
        slots.push_back(comp_header(first_victim[g].id, 1, 1));
      send_slots(slots);
      wait_cycles(40);
      slots.delete();
      for (int g = 0; g < GROUPS; g++)
        slots.push_back(comp_header(second_victim[g].id, 1, 2));
      send_slots(slots);
      wait_cycles(40);

      // two new reads a group, then the held reads on lines 0 and 1 leave
      for (int g = 0; g < GROUPS; g++)
        for (int i = 0; i < 2; i++)
          late.push_back(new_read(g));
      post_and_wait(late);
      slots.delete();
      foreach (late[i])
        late[i].response_slots(slots);
      send_slots(slots);
      wait_cycles(40);
      slots.delete();
      for (int g = 0; g < GROUPS; g++)
        slots.push_back(comp_header(rest_victim[g].id, 1, 3));
      send_slots(slots);
      wait_idle(3000, "line order");
    endtask

    // a free ID of the group on one tracker bank
    function int id_on_bank(int group, int bank);
      for (int i = bank; i < GROUP_IDS; i += 4)
        if (traffic.usable(group * GROUP_IDS + i))
          return group * GROUP_IDS + i;
      fail($sformatf("no free ID on bank %0d of group %0d", bank, group));
      return group * GROUP_IDS + bank;
    endfunction

    // Read fills offered back to back are taken one a cycle. Then fills and
    // notices are offered together on one tracker bank, so that they take
    // turns at the write port, both skid buffers fill and each ready falls
    // while its buffer is full.
    task limits_fill_rate();
      rdu_request   reads[$];
      rdu_request   fills[$];
      rdu_request   victims[$];
      logic [127:0] slots[$];
      longint       span;

      for (int i = 0; i < 48; i++)
        reads.push_back(new_read(0, i % CORES));
      @(negedge bus.link_clk);
      foreach (reads[i])
        post(reads[i]);
      wait_accepted(reads);
      span = reads[$].accepted - reads[0].accepted + 1;
      $display("%s: %0d read fills offered back to back, taken in %0d cycles", test_name,
               reads.size(), span);
      if (span != reads.size())
        fail($sformatf("fill0: %0d read fills offered back to back took %0d cycles (%s)",
                       reads.size(), span, "interface section 4.6"));
      foreach (reads[i])
        reads[i].response_slots(slots);
      send_slots(slots);
      wait_idle(2000, "fill rate");

      for (int i = 0; i < TABLE_DEPTH; i++) begin
        fills.push_back(make_request(id_on_bank(1, 2), i % 2 == 0 ? ENTRY_READ : ENTRY_DATALESS,
                                     i, prng.line()));
        victims.push_back(make_request(id_on_bank(1, 2), ENTRY_WRITEBACK, i, prng.line()));
      end
      @(negedge bus.link_clk);
      foreach (fills[i]) begin
        post(fills[i]);
        post(victims[i]);
      end
      wait_accepted(fills);
      wait_accepted(victims);
      $display("%s: %0d fills and %0d notices on one bank, taken in %0d and %0d cycles",
               test_name, fills.size(), victims.size(),
               fills[$].accepted - fills[0].accepted + 1,
               victims[$].accepted - victims[0].accepted + 1);
      slots.delete();
      foreach (fills[i]) begin
        if (fills[i].kind == ENTRY_READ)
          fills[i].response_slots(slots);
        else
          slots.push_back(comp_header(fills[i].id, 1, 1));
        slots.push_back(comp_header(victims[i].id, 1, 2));
      end
      send_slots(slots);
      wait_idle(2000, "fills and notices on one bank");
    endtask

    // Notices on one bank with fills wait in their skid buffer while the
    // fills take the write port, and each must still hold the read of its
    // line.
    task limits_notice_wait();
      int           group = 2;
      rdu_request   fills[$];
      rdu_request   victims[$];
      rdu_request   reads[$];
      logic [127:0] slots[$];

      for (int i = 0; i < TABLE_DEPTH; i++) begin
        fills.push_back(make_request(id_on_bank(group, 1), ENTRY_DATALESS, i, prng.line()));
        victims.push_back(make_request(id_on_bank(group, 1), ENTRY_WRITEBACK, i, prng.line()));
      end
      @(negedge bus.link_clk);
      foreach (fills[i]) begin
        post(fills[i]);
        post(victims[i]);
      end
      wait_accepted(fills);
      wait_accepted(victims);

      foreach (victims[i])
        reads.push_back(new_read(group, -1, victims[i].line));
      post_and_wait(reads);
      foreach (reads[i])
        reads[i].response_slots(slots);
      send_slots(slots);
      wait_cycles(100);

      slots.delete();
      foreach (fills[i]) begin
        slots.push_back(comp_header(fills[i].id, 1, 1));
        slots.push_back(comp_header(victims[i].id, 1, 2));
      end
      send_slots(slots);
      wait_idle(2000, "notices waiting behind fills");
    endtask

    // all 64 lines reserved with no response yet; notices must still enter
    task limits_lines_reserved();
      int           group = 0;
      rdu_request   reads[$];
      rdu_request   victims[$];
      logic [127:0] slots[$];

      for (int i = 0; i < DATA_LINES; i++)
        reads.push_back(new_read(group, i % 4));
      post_and_wait(reads);
      wait_cycles(20);
      if (bus.fill_ready[group])
        fail("fill0_ready high with 64 reads outstanding");
      expect_register(1, REG_OCCUPANCY);

      for (int i = 0; i < 8; i++)
        victims.push_back(new_writeback(group, i % 4, reads[i * 8].line));
      post_and_wait(victims);

      // cores hold ready low until their victims are written back
      ready_mode[group] = READY_LOW;
      foreach (reads[i])
        reads[i].response_slots(slots);
      send_slots(slots);
      wait_cycles(300);
      slots.delete();
      foreach (victims[i])
        slots.push_back(comp_header(victims[i].id, 1, 1));
      send_slots(slots);
      wait_cycles(50);
      ready_mode[group] = READY_HIGH;
      wait_idle(3000, "all lines reserved");
    endtask

    // a full writeback table: one more notice waits for a retirement
    task limits_table_full();
      int           group = 1;
      rdu_request   victims[$];
      rdu_request   reads[$];
      rdu_request   waiting;
      rdu_request   waiting_read;
      logic [127:0] slots[$];

      for (int i = 0; i < TABLE_DEPTH; i++)
        victims.push_back(new_writeback(group));
      post_and_wait(victims);
      waiting = new_writeback(group);
      post(waiting);
      foreach (victims[i])
        reads.push_back(new_read(group, -1, victims[i].line));
      post_and_wait(reads);
      foreach (reads[i])
        reads[i].response_slots(slots);
      send_slots(slots);
      wait_cycles(100);
      if (waiting.accepted >= 0)
        fail("wbn1: a notice was accepted with the writeback table full");

      send_flit(make_flit(comp_header(victims[0].id, 1, 0), null_slot(), null_slot(),
                          null_slot()));
      wait_accepted({waiting});
      waiting_read = new_read(group, -1, waiting.line);
      post_and_wait({waiting_read});
      slots.delete();
      waiting_read.response_slots(slots);
      for (int i = 1; i < TABLE_DEPTH; i++)
        slots.push_back(comp_header(victims[i].id, 1, 2));
      send_slots(slots);
      wait_cycles(60);
      send_flit(make_flit(comp_header(waiting.id, 1, 3), null_slot(), null_slot(), null_slot()));
      wait_idle(2000, "writeback table full");
    endtask

    // All entries but one in use, and the last two notices (w16 and w17)
    // offered in consecutive cycles. Likewise fills 64 and 65 after 63
    // reserved lines.
    task limits_last_entry();
      rdu_request   victims[$];
      rdu_request   reads[$];
      rdu_request   w16;
      rdu_request   w17;
      rdu_request   read17;
      rdu_request   f64;
      rdu_request   f65;
      logic [127:0] slots[$];

      for (int i = 0; i < TABLE_DEPTH - 1; i++)
        victims.push_back(new_writeback(3));
      post_and_wait(victims);
      w16 = new_writeback(3);
      w17 = new_writeback(3);
      @(negedge bus.link_clk);
      post(w16);
      post(w17);
      wait_accepted({w16});
      wait_cycles(40);
      if (w17.accepted >= 0)
        fail("wbn3: W17 accepted with all writeback entries in use");

      send_flit(make_flit(comp_header(victims[0].id, 1, 0), null_slot(), null_slot(),
                          null_slot()));
      wait_accepted({w17});
      read17 = new_read(3, w17.core, w17.line);
      post_and_wait({read17});
      read17.response_slots(slots);
      send_slots(slots);
      wait_cycles(40);
      send_flit(make_flit(comp_header(w17.id, 1, 5), null_slot(), null_slot(), null_slot()));
      wait_cycles(40);
      expect_register(4, REG_ERRORS);
      slots.delete();
      slots.push_back(comp_header(w16.id, 1, 6));
      for (int i = 1; i < victims.size(); i++)
        slots.push_back(comp_header(victims[i].id, 1, 7));
      send_slots(slots);
      wait_idle(1000, "last writeback entry");

      // fills 64 and 65
      for (int i = 0; i < DATA_LINES - 1; i++)
        reads.push_back(new_read(2));
      post_and_wait(reads);
      f64 = new_read(2);
      f65 = new_read(2);
      @(negedge bus.link_clk);
      post(f64);
      post(f65);
      wait_accepted({f64});
      wait_cycles(40);
      if (f65.accepted >= 0)
        fail("fill2: fill 65 accepted with all lines reserved");
      slots.delete();
      reads[0].response_slots(slots);
      send_slots(slots);
      wait_accepted({f65});
      slots.delete();
      f65.response_slots(slots);
      for (int i = 1; i < reads.size(); i++)
        reads[i].response_slots(slots);
      f64.response_slots(slots);
      send_slots(slots);
      wait_idle(2000, "last data line");
    endtask

    // Partition 2 keeps nearly every line in use while random cores drain, so
    // lines return out of order and the free list runs down to one or two.
    task limits_line_churn();
      int           group = 2;
      rdu_request   reads[$];
      logic [127:0] slots[$];

      ready_mode[group] = READY_LOW;
      for (int i = 0; i < DATA_LINES; i++)
        reads.push_back(new_read(group));
      post_and_wait(reads);
      foreach (reads[i])
        reads[i].response_slots(slots);
      send_slots(slots);
      wait_cycles(200);

      // each new read is answered as soon as its fill is taken
      ready_mode[group]     = READY_RANDOM;
      ready_permille[group] = 300;
      for (int i = 0; i < DATA_LINES; i++) begin
        rdu_request read = new_read(group);
        post_and_wait({read});
        slots.delete();
        read.response_slots(slots);
        send_slots(slots);
      end
      ready_mode[group] = READY_HIGH;
      wait_idle(3000, "line churn");
    endtask

    // one core port held low for a long time under traffic
    // A read released by its writeback drains into the last free entry of
    // its core's queue while the core port is stalled. Each round pushes 13
    // entries to the core, so four rounds put the queue tail at every
    // position among the four queue banks.
    task limits_release_last_entry();
      int group = 3;
      int core  = 2;
      for (int round = 0; round < 4; round++) begin
        rdu_request   victim = new_writeback(group, 7);
        rdu_request   read   = new_read(group, core, victim.line);
        rdu_request   pad    = new_dataless(group, core);
        rdu_request   fillers[$];
        logic [127:0] slots[$];

        post_and_wait({victim});
        post_and_wait({read, pad});
        read.response_slots(slots);
        slots.push_back(comp_header(pad.id, 1, 1));
        send_slots(slots);
        wait_cycles(40);

        fill_core_queue(group, core, FIFO_BEATS + CORE_QUEUE - 1, fillers);
        send_slots({comp_header(victim.id, 1, 2)});
        wait_cycles(40);
        ready_mode[group] = READY_HIGH;
        wait_idle(1000, "released read into the last queue entry");
      end
    endtask

    task limits_stalled_port();
      traffic_defaults(SPREAD_RANDOM);
      traffic.read_cap = 24;
      traffic.comp_cap = 24;
      start_traffic();
      wait_cycles(300);
      ready_mode[1] = READY_LOW;
      wait_cycles(3000);
      ready_mode[1] = READY_HIGH;
      wait_cycles(300);
      stop_traffic(4000, "stalled core port");
      traffic_on = 1'b0;
    endtask

    task test_limits();
      set_ready(READY_HIGH);
      wait_credits(200);
      limits_line_order();
      limits_fill_rate();
      limits_notice_wait();
      limits_lines_reserved();
      limits_table_full();
      limits_last_entry();
      limits_line_churn();
      limits_release_last_entry();
      limits_stalled_port();
      wait_credits(200);
      check_counters();
    endtask

    // ========================================================================
    // Run: ring
    // ========================================================================

    task test_ring();
      rdu_request   reads[$];
      logic [127:0] slots[$];

      set_ready(READY_HIGH);
      wait_credits(200);

      // every register of every node after reset
      for (int address = 0; address <= REG_STATUS; address++)
        expect_register(0, address);
      for (int node = 1; node < NODES; node++)
        for (int address = 0; address <= REG_HELD; address++)
          expect_register(node, address);

      // scratch writes, read back
      for (int node = 0; node < NODES; node++)
        ring_write(node, REG_SCRATCH, 32'h5a00_0000 | (32'(node) << 16) | 32'(prng.below(65536)));
      for (int node = 0; node < NODES; node++)
        expect_register(node, REG_SCRATCH);

      // top bits, each write passing the node written next
      for (int node = NODES - 1; node >= 0; node--)
        ring_write(node, REG_SCRATCH, 32'h8000_0000 | (32'(node) << 24) | 32'(prng.below(1 << 24)));
      for (int node = 0; node < NODES; node++)
        expect_register(node, REG_SCRATCH);

      // error cases
      expect_ring_error(1'b0, 0, REG_STATUS + 1, '0);
      expect_ring_error(1'b0, 0, 63, '0);
      expect_ring_error(1'b1, 0, REG_ID, 32'hffff_ffff);
      expect_ring_error(1'b1, 0, REG_FLITS, 32'h1234_5678);
      expect_ring_error(1'b1, 0, 17, 32'h1);
      for (int node = 1; node < NODES; node++) begin
        expect_ring_error(1'b0, node, REG_HELD + 1, '0);
        expect_ring_error(1'b1, node, REG_RESPONSES + node - 1, 32'hdead_beef);
      end
      expect_ring_error(1'b0, 4, 63, '0);
      for (int node = NODES; node < 8; node++) begin
        expect_ring_error(1'b0, node, REG_ID, '0);
        expect_ring_error(1'b1, node, REG_SCRATCH, 32'h1);
      end
      for (int node = 0; node < NODES; node++) begin
        expect_register(node, REG_ID);
        expect_register(node, REG_SCRATCH);
      end

      // counters after some traffic
      for (int p = 0; p < GROUPS; p++)
        for (int i = 0; i < 4; i++)
          reads.push_back(new_read(p));
      post_and_wait(reads);
      foreach (reads[i])
        reads[i].response_slots(slots);
      slots.push_back(reserved_slot(6));
      slots.push_back(data_header(traffic.error_id(3), 0));
      send_slots(slots);
      send_flit(make_flit(null_slot(), null_slot(), null_slot(), null_slot()));
      wait_idle(500, "ring counters");
      wait_credits(200);
      check_counters();
    endtask

    // ========================================================================
    // Run: link reset
    // ========================================================================

    task check_scratch_cleared();
      for (int node = 0; node < NODES; node++)
        expect_register(node, REG_SCRATCH);
    endtask

    task link_reset_once(int phase);
      rdu_request      read;
      rdu_request      victim;
      rdu_request      dataless;
      rdu_ring_request in_flight;
      logic [127:0]    slots[$];
      int              tag = new_tag();

      for (int node = 0; node < NODES; node++)
        ring_write(node, REG_SCRATCH, 32'hc0de_0000 + 32'(node));

      // traffic, then a ring read in flight as the reset is asserted
      traffic_defaults(SPREAD_RANDOM);
      traffic.hold_permille = 300;
      start_traffic();
      wait_cycles(800 + phase);
      in_flight = ring_post(1'b0, 4, REG_RESPONSES, '0);
      wait_ring_cycles(2);
      link_garbage = 1'b1;
      @(negedge bus.link_clk);
      bus.link_rst_n = 1'b0;
      #(period_ns * 0.3);
      traffic_on      = 1'b0;
      traffic.issuing = 1'b0;
      wait_cycles(2);

      // requests offered throughout the reset, taken once it ends
      read     = new_read(2, 6);
      victim   = new_writeback(1, 3);
      dataless = new_dataless(3, 9);
      post(read);
      post(victim);
      post(dataless);

      // clear of the ring nodes' synchronizer window
      wait_ring_cycles(6);
      for (int node = 0; node < NODES; node++)
        expect_ring_error(1'b0, node, REG_ID, '0);
      wait_ring_cycles(4);
      if (!in_flight.done || in_flight.lost)
        fail("ring request in flight across a link reset did not complete");
      if (read.accepted >= 0 || victim.accepted >= 0 || dataless.accepted >= 0)
        fail("fill or notice accepted during link reset");

      // the first flit is queued before release and goes with the first credit
      read.response_slots(slots);
      slots.push_back(reserved_slot(3));
      slots.push_back(comp_header(dataless.id, 1, 4));
      slots.push_back(data_header(traffic.error_id(0), 2));
      for (int q = 0; q < 4; q++)
        slots.push_back(prng.slot());
      slots.push_back(comp_header(victim.id, 1, 5));
      @(negedge bus.link_clk);
      #(period_ns * 0.2);
      bus.link_rst_n = 1'b1;
      link_garbage   = 1'b0;
      wait_cycles(1);
      send_slots(slots, 0, tag);
      wait_taken(tag);
      if (taken_cycle[tag] != first_credit_cycle + 1)
        fail($sformatf("first flit taken at cycle %0d, first credit at %0d", taken_cycle[tag],
                       first_credit_cycle));
      wait_accepted({read, victim, dataless});
      $display("%s: after release, first credit at %0d cycles, requests taken at %0d, %0d, %0d",
               test_name, first_credit_cycle - release_cycle, read.accepted - release_cycle,
               victim.accepted - release_cycle, dataless.accepted - release_cycle);
      $display("%s: after release, fill and notice ready high at %0d, %0d, %0d and %0d cycles",
               test_name, ready_rise[0], ready_rise[1], ready_rise[2], ready_rise[3]);
      wait_idle(1000, "first flit after link reset");
      check_scratch_cleared();

      // traffic again
      start_traffic();
      wait_cycles(1200);
      stop_traffic(4000, "traffic after link reset");
      traffic_on = 1'b0;
      wait_credits(200);
      check_counters();
    endtask

    task test_link_reset();
      set_ready(READY_HIGH);
      wait_credits(200);
      link_reset_once(0);
      set_ready(READY_RANDOM, 700);
      link_reset_once(5);
    endtask

    // ========================================================================
    // Run: ring reset
    // ========================================================================

    task ring_reset_once(int hold_cycles, bit ring_busy = 1'b1);
      rdu_ring_request in_flight;
      rdu_ring_request waiting;
      bit              accepted;
      int              node = 2;

      if (ring_busy)
        in_flight = ring_post(1'b0, 3, REG_SCRATCH, '0);
      wait_ring_cycles(3);
      #(1.7);
      accepted       = in_flight != null && ring_current == in_flight;
      bus.ring_rst_n = 1'b0;

      // a request offered throughout the reset is served first after it
      wait_ring_cycles(1);
      waiting = ring_post(1'b0, node, REG_SCRATCH, '0);
      wait_ring_cycles(hold_cycles);
      #(2.9);
      bus.ring_rst_n = 1'b1;
      while (!waiting.done)
        @(negedge bus.ring_clk);

      // a request accepted before the reset is lost, one still offered is served
      if (accepted && !in_flight.lost)
        fail("ring request in flight at ring reset was answered");
      if (in_flight != null && !accepted &&
          (!in_flight.done || in_flight.lost || in_flight.error))
        fail("ring request offered across a ring reset was not served");
      if (waiting.lost || waiting.error || waiting.rdata != model.scratch[node])
        fail($sformatf("first ring request after ring reset: error %0b lost %0b %s",
                       waiting.error, waiting.lost,
                       $sformatf("rdata %08x, expected %08x", waiting.rdata, model.scratch[node])));
    endtask

    // A ring reset over a single ring edge, swept across a read of partition
    // 3 so that its response is somewhere on the return path when the reset
    // comes. The read is either answered before the reset or lost, and the
    // next read after the reset must be served. Nothing here depends on the
    // cycle in which the response would have come out. The next read is of
    // the top's ID register, so that a stray response of the lost read can
    // never pass for its answer.
    task ring_reset_short();
      for (int delay = 0; delay < 24; delay++) begin
        rdu_ring_request probe = ring_post(1'b0, 4, REG_SCRATCH, '0);
        while (ring_current != probe && !probe.done)
          @(negedge bus.ring_clk);
        wait_ring_cycles(delay);
        #(1.7);
        bus.ring_rst_n = 1'b0;
        wait_ring_cycles(1);
        #(2.9);
        bus.ring_rst_n = 1'b1;
        if (!probe.done)
          fail($sformatf("ring read of node 4 neither answered nor lost by a short ring reset %0d cycles in",
                         delay));
        expect_register(0, REG_ID);
      end
    endtask

    task test_ring_reset();
      set_ready(READY_HIGH);
      wait_credits(200);
      for (int node = 0; node < NODES; node++)
        ring_write(node, REG_SCRATCH, 32'h3c00_0000 + 32'(prng.below(1 << 20)) + 32'(node));

      traffic_defaults(SPREAD_EVEN);
      traffic.hold_permille = 300;
      start_traffic();
      wait_cycles(600);
      ring_reset_once(5);
      wait_cycles(400);
      ring_reset_once(12);
      wait_cycles(300);
      ring_reset_once(3, 1'b0);
      wait_cycles(200);
      ring_reset_short();
      stop_traffic(4000, "ring reset traffic");
      traffic_on = 1'b0;
      wait_credits(200);
      for (int node = 0; node < NODES; node++)
        expect_register(node, REG_SCRATCH);
      check_counters();
    endtask

    // ========================================================================
    // Run: stress
    // ========================================================================

    task test_stress();
      traffic_defaults(SPREAD_RANDOM);
      traffic.comp_permille      = 300;
      traffic.writeback_permille = 200;
      traffic.hold_permille      = 300;
      traffic.shared_permille    = 100;
      traffic.error_permille     = 20;
      traffic.reserved_permille  = 20;
      traffic.cross_permille     = 200;
      traffic.min_delay          = 40;
      set_ready(READY_RANDOM, 600);
      wait_credits(200);
      start_traffic();
      wait_cycles(5000);
      stop_traffic(6000, "stress");
      $display("%s: %0d headers, %0d to IDs not outstanding, %0d of reserved kinds",
               test_name, traffic.headers, traffic.error_headers, traffic.reserved_headers);
      traffic_on = 1'b0;
      set_ready(READY_HIGH);
      wait_credits(200);
      check_counters();
    endtask


    // ========================================================================
    // Runs
    // ========================================================================

    task run();
      longint unsigned seed = 1;
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("seed=%d", seed));
      void'($value$plusargs("error_limit=%d", error_limit));
      if ($value$plusargs("period_ns=%f", period_ns) == 0)
        period_ns = 1.0;
      foreach (test_name[i])
        seed = seed * 31 + longint'(test_name[i]);

      model   = new();
      traffic = new(seed);
      prng    = new(seed + 7);
      start_resets();

      case (test_name)
        "workload":   begin watchdog_limit = 20000;  test_workload();   end
        "latency":    begin watchdog_limit = 40000;  test_latency();    end
        "random":     begin watchdog_limit = 20000;  test_random();     end
        "bursty":     begin watchdog_limit = 20000;  test_bursty();     end
        "slots":      begin watchdog_limit = 40000;  test_slots();      end
        "holds":      begin watchdog_limit = 30000;  test_holds();      end
        "limits":     begin watchdog_limit = 40000;  test_limits();     end
        "ring":       begin watchdog_limit = 60000;  test_ring();       end
        "link_reset": begin watchdog_limit = 60000;  test_link_reset(); end
        "ring_reset": begin watchdog_limit = 40000;  test_ring_reset(); end
        "stress":     begin watchdog_limit = 30000;  test_stress();     end
        default:      fail($sformatf("unknown run +test=%s", test_name));
      endcase

      if (model.pending_count() > 0)
        fail($sformatf("%0d beats never delivered:%s", model.pending_count(),
                       model.pending_text()));
      finish_run();
    endtask

  endclass

endpackage
