// ============================================================================
// rdu_ref_pkg.sv   Reference model of the Tulcea-RDU ports
// ============================================================================

package rdu_ref_pkg;

  // ==========================================================================
  // Encodings
  // ==========================================================================

  // sizes
  localparam int GROUPS       = 4;
  localparam int GROUP_IDS    = 256;
  localparam int ALL_IDS      = 1024;
  localparam int DATA_LINES   = 64;
  localparam int TABLE_DEPTH  = rdu_pkg::WB_DEPTH;
  localparam int CORE_QUEUE   = rdu_pkg::QUEUE_DEPTH;
  localparam int NODES        = 5;
  localparam int CORES        = 16;

  // A line is freed when beat 1 of its read enters the core port's output
  // FIFO of four beats, so up to two reads of a group hold no line while
  // their beats wait at the port.
  localparam int FIFO_BEATS   = 4;
  localparam int EARLY_LINES  = FIFO_BEATS / 2;

  // slot header kinds
  localparam int SLOT_NULL    = 0;
  localparam int SLOT_DATA    = 1;
  localparam int SLOT_COMP    = 2;
  localparam int SLOT_PARTIAL = 3;

  // core port beat kinds
  localparam int BEAT_DATA    = 0;
  localparam int BEAT_COMP    = 1;

  // register map
  localparam int REG_ID        = 0;
  localparam int REG_SCRATCH   = 1;
  localparam int REG_FLITS     = 2;
  localparam int REG_DROPS     = 3;
  localparam int REG_STATUS    = 4;
  localparam int REG_RESPONSES = 2;
  localparam int REG_ERRORS    = 3;
  localparam int REG_OCCUPANCY = 4;
  localparam int REG_HELD      = 5;

  localparam logic [31:0] TOP_ID_VALUE  = 32'h5244_0100;
  localparam logic [31:0] PART_ID_VALUE = 32'h5244_0200;

  typedef enum int {
    ENTRY_IDLE,
    ENTRY_READ,
    ENTRY_DATALESS,
    ENTRY_WRITEBACK
  } entry_kind_t;

  // ==========================================================================
  // Slot builders
  // ==========================================================================

  function automatic logic [127:0] header_slot(int kind, int id, int count_field,
                                               int state, bit spare = 1'b0);
    logic [127:0] slot;
    slot          = '0;
    slot[127:125] = kind[2:0];
    slot[124:123] = count_field[1:0];
    slot[122]     = spare;
    slot[121:112] = id[9:0];
    slot[111:108] = state[3:0];
    return slot;
  endfunction

  function automatic logic [127:0] data_header(int id, int state);
    return header_slot(SLOT_DATA, id, 0, state);
  endfunction

  // completes ids consecutive IDs from first_id
  function automatic logic [127:0] comp_header(int first_id, int ids, int state);
    return header_slot(SLOT_COMP, first_id, ids - 1, state);
  endfunction

  function automatic logic [127:0] null_slot();
    return '0;
  endfunction

  function automatic longint line_key(int group, logic [45:0] line);
    return (longint'(group) << 46) | longint'(line);
  endfunction

  // ==========================================================================
  // Expected responses
  // ==========================================================================

  typedef class rdu_item;

  class rdu_writeback;
    int          id;
    int          core;
    logic [45:0] line;
    rdu_item     held[$];
  endclass

  class rdu_item;
    int           group;
    int           id;
    bit           is_read;
    bit           is_writeback;
    int           core;
    int           state;
    logic [45:0]  line;
    logic [511:0] data;
    bit   [3:0]   quarters;
    bit           held;
    rdu_writeback holder;
    longint       place = -1;
    bit           started;

    function string describe();
      if (!is_read)
        return $sformatf("completion %03x", id);
      if (held)
        return $sformatf("read %03x (held behind %03x)", id, holder.id);
      return $sformatf("read %03x", id);
    endfunction
  endclass

  // ==========================================================================
  // Model
  // ==========================================================================

  class rdu_ref_model;

    // tracker and writeback table
    // An entry leaves table_used when its completion is taken from link_flit
    // and table_open when the completion beat leaves the core port. The
    // block retires it in between, so its own count lies within the two.
    entry_kind_t  entry_kind [ALL_IDS];
    int           entry_core [ALL_IDS];
    logic [45:0]  entry_line [ALL_IDS];
    rdu_writeback writeback  [ALL_IDS];
    rdu_writeback wb_on_line [longint];
    int           table_used [GROUPS];
    int           table_open [GROUPS];
    int           lines_used [GROUPS];

    // expected beats
    rdu_item      pending    [GROUPS][$];
    rdu_item      by_id      [int];
    rdu_item      open_read  [GROUPS];
    longint       places;

    // writebacks whose completion has not left the core port, by line
    int           wb_undelivered [longint];

    // slot stream
    int           quarters_left;
    rdu_item      quarter_item;

    // counters and configuration
    longint       flits;
    longint       drops;
    longint       responses [GROUPS];
    longint       errors    [GROUPS];
    longint       held      [GROUPS];
    logic [31:0]  scratch   [NODES];

    // results for the bench
    string        messages  [$];
    int           freed     [$];

    function new();
      reset_link();
    endfunction

    // ------------------------------------------------------------------------
    // Link reset
    // ------------------------------------------------------------------------

    function void reset_link();
      foreach (entry_kind[i]) begin
        entry_kind[i] = ENTRY_IDLE;
        writeback[i]  = null;
      end
      wb_on_line.delete();
      wb_undelivered.delete();
      by_id.delete();
      for (int g = 0; g < GROUPS; g++) begin
        pending[g].delete();
        open_read[g]  = null;
        table_used[g] = 0;
        table_open[g] = 0;
        lines_used[g] = 0;
        responses[g]  = 0;
        errors[g]     = 0;
        held[g]       = 0;
      end
      foreach (scratch[n])
        scratch[n] = '0;
      quarters_left = 0;
      quarter_item  = null;
      flits         = 0;
      drops         = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Fill and notice ports
    // ------------------------------------------------------------------------

    function void fill(int group, int local_id, int core, logic [45:0] line, bit dataless);
      int id = group * GROUP_IDS + local_id;
      if (entry_kind[id] != ENTRY_IDLE)
        messages.push_back($sformatf("fill%0d: fill to outstanding ID %03x (stimulus fault, %s)",
                                     group, id, "interface section 4.2"));
      entry_kind[id] = dataless ? ENTRY_DATALESS : ENTRY_READ;
      entry_core[id] = core;
      entry_line[id] = line;
      if (!dataless)
        lines_used[group]++;
    endfunction

    function void notice(int group, int local_id, int core, logic [45:0] line);
      int           id  = group * GROUP_IDS + local_id;
      longint       key = line_key(group, line);
      rdu_writeback record;
      if (entry_kind[id] != ENTRY_IDLE)
        messages.push_back($sformatf("wbn%0d: notice to outstanding ID %03x (stimulus fault, %s)",
                                     group, id, "interface section 4.2"));
      if (wb_undelivered.exists(key))
        messages.push_back($sformatf("wbn%0d: notice %03x for line %012x %s %03x %s", group, id,
                                     line, "before the delivery of the completion of writeback",
                                     wb_undelivered[key],
                                     "to that line (stimulus fault, interface section 4.3)"));
      record              = new();
      record.id           = id;
      record.core         = core;
      record.line         = line;
      entry_kind[id]      = ENTRY_WRITEBACK;
      entry_core[id]      = core;
      entry_line[id]      = line;
      writeback[id]       = record;
      wb_on_line[key]     = record;
      wb_undelivered[key] = id;
      table_used[group]++;
      table_open[group]++;
    endfunction

    // ------------------------------------------------------------------------
    // Link flits
    // ------------------------------------------------------------------------

    function void flit(logic [511:0] data);
      flits++;
      for (int s = 0; s < 4; s++)
        slot(data[128*s +: 128]);
    endfunction

    function void slot(logic [127:0] data);
      if (quarters_left > 0) begin
        int q = 4 - quarters_left;
        if (quarter_item != null) begin
          quarter_item.data[128*q +: 128] = data;
          quarter_item.quarters[q]        = 1'b1;
        end
        quarters_left--;
        return;
      end

      case (int'(data[127:125]))
        SLOT_NULL: ;
        SLOT_DATA: data_response(data);
        SLOT_COMP: completion(data);
        default:   drops++;
      endcase
    endfunction

    function void data_response(logic [127:0] header);
      int      id    = int'(header[121:112]);
      int      group = id / GROUP_IDS;
      longint  key;
      rdu_item item;

      quarters_left = 4;
      quarter_item  = null;
      if (entry_kind[id] != ENTRY_READ) begin
        errors[group]++;
        return;
      end

      item         = new();
      item.group   = group;
      item.id      = id;
      item.is_read = 1'b1;
      item.core    = entry_core[id];
      item.state   = int'(header[111:108]);
      item.line    = entry_line[id];
      item.data    = '0;
      entry_kind[id] = ENTRY_IDLE;
      responses[group]++;

      // a held read takes its place when its writeback completes
      key = line_key(group, item.line);
      if (wb_on_line.exists(key)) begin
        item.held   = 1'b1;
        item.holder = wb_on_line[key];
        item.holder.held.push_back(item);
        held[group]++;
      end else begin
        item.place = ++places;
      end

      pending[group].push_back(item);
      by_id[id]    = item;
      quarter_item = item;
    endfunction

    function void completion(logic [127:0] header);
      int ids   = int'(header[124:123]) + 1;
      int first = int'(header[121:112]);
      int state = int'(header[111:108]);

      for (int i = 0; i < ids; i++) begin
        int           id    = (first + i) % ALL_IDS;
        int           group = id / GROUP_IDS;
        rdu_item      item;
        rdu_writeback record;

        if (entry_kind[id] != ENTRY_DATALESS && entry_kind[id] != ENTRY_WRITEBACK) begin
          errors[group]++;
          continue;
        end

        item       = new();
        item.group = group;
        item.id    = id;
        item.core  = entry_core[id];
        item.state = state;
        item.line  = entry_line[id];
        item.place = ++places;
        responses[group]++;

        // retirement places the held reads right behind it, in arrival order
        if (entry_kind[id] == ENTRY_WRITEBACK) begin
          longint key = line_key(group, entry_line[id]);
          item.is_writeback = 1'b1;
          record = writeback[id];
          foreach (record.held[h])
            record.held[h].place = ++places;
          wb_on_line.delete(key);
          writeback[id] = null;
          table_used[group]--;
        end

        entry_kind[id] = ENTRY_IDLE;
        pending[group].push_back(item);
        by_id[id] = item;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Core port beats
    // ------------------------------------------------------------------------

    function void beat(int group, logic [31:0] header, logic [255:0] data);
      int kind = int'(header[17:16]);

      if (header[31:23] != '0)
        report(group, $sformatf("reserved header bits set, header %08x (interface section 3)",
                                header));

      // second beat of a read
      if (open_read[group] != null) begin
        rdu_item item = open_read[group];
        open_read[group] = null;
        if (kind == BEAT_DATA && header[18] && header[7:0] == item.id[7:0]) begin
          check_data_header(group, item, header, 1);
          check_data(group, item, data, 1);
          finish(item);
          return;
        end
        report(group, $sformatf("expected beat 1 of %s next, seen header %08x (%s)",
                                item.describe(), header, "interface section 3"));
        finish(item);
      end

      case (kind)
        BEAT_DATA: data_beat(group, header, data);
        BEAT_COMP: completion_beat(group, header, data);
        default:   report(group, $sformatf("reserved beat kind %0d, header %08x", kind, header));
      endcase
    endfunction

    function void data_beat(int group, logic [31:0] header, logic [255:0] data);
      int      id = group * GROUP_IDS + int'(header[7:0]);
      rdu_item item;

      if (header[18]) begin
        report(group, $sformatf("beat 1 of ID %03x without its beat 0 (interface section 3)",
                                id));
        return;
      end
      item = due(id);
      if (item == null || !item.is_read || item.started) begin
        report(group, $sformatf("data beat for ID %03x, which has no read response due%s", id,
                                " (interface section 2.3)"));
        return;
      end

      check_data_header(group, item, header, 0);
      check_order(group, item);
      check_data(group, item, data, 0);
      item.started     = 1'b1;
      open_read[group] = item;
    endfunction

    function void completion_beat(int group, logic [31:0] header, logic [255:0] data);
      int count = int'(header[22:19]) + 1;
      int core  = int'(header[11:8]);

      if (header[7:0] != '0 || header[15:12] != '0 || header[18])
        report(group, $sformatf("completion beat header %08x has id, state or beat set", header));

      for (int i = 0; i < 8; i++) begin
        logic [31:0] lane = data[32*i +: 32];
        int          id   = group * GROUP_IDS + int'(lane[7:0]);
        rdu_item     item;

        if (i >= count) begin
          if (lane != '0)
            report(group, $sformatf("completion beat of %0d has lane %0d = %08x, expected 0",
                                    count, i, lane));
          continue;
        end
        if (!lane[31] || lane[30:12] != '0)
          report(group, $sformatf("completion lane %0d = %08x, expected valid bit and zero",
                                  i, lane));
        item = due(id);
        if (item == null || item.is_read) begin
          report(group, $sformatf("completion for ID %03x, which has no completion due%s", id,
                                  " (interface section 2.3)"));
          continue;
        end

        if (item.core != core)
          report(group, $sformatf("completion %03x for core %0d, seen in a beat of core %0d",
                                  id, item.core, core));
        if (item.state != int'(lane[11:8]))
          report(group, $sformatf("completion %03x state expected %0d, seen %0d",
                                  id, item.state, int'(lane[11:8])));
        check_order(group, item);
        item.started = 1'b1;
        finish(item);
      end
    endfunction

    function rdu_item due(int id);
      if (by_id.exists(id))
        return by_id[id];
      return null;
    endfunction

    function void check_data_header(int group, rdu_item item, logic [31:0] header, int half);
      if (int'(header[11:8]) != item.core || int'(header[15:12]) != item.state ||
          header[22:19] != '0)
        report(group, $sformatf("beat %0d of %s: header %08x, expected core %0d state %0d",
                                half, item.describe(), header, item.core, item.state));
    endfunction

    function void check_data(int group, rdu_item item, logic [255:0] data, int half);
      if (item.quarters[2*half +: 2] != 2'b11) begin
        report(group, $sformatf("beat %0d of %s delivered before its quarters reached link_flit",
                                half, item.describe()));
        return;
      end
      if (data !== item.data[256*half +: 256])
        report(group, $sformatf("beat %0d of %s: data expected %064x, seen %064x",
                                half, item.describe(), item.data[256*half +: 256], data));
    endfunction

    // ------------------------------------------------------------------------
    // Ordering
    // ------------------------------------------------------------------------

    // Only the order of one core is checked, because beats of different cores
    // may pass each other at the port, even on one line or across a release.
    function void check_order(int group, rdu_item x);
      if (x.held && x.place < 0) begin
        report(group, $sformatf("core %0d: %s delivered while writeback %03x is outstanding (%s)",
                                x.core, x.describe(), x.holder.id, "interface section 5.1"));
        return;
      end
      foreach (pending[group][i]) begin
        rdu_item y = pending[group][i];
        if (y == x || y.started || y.core != x.core || y.place < 0 || y.place > x.place)
          continue;
        report(group, $sformatf("core %0d: expected %s before %s, seen %s first (%s)",
                                x.core, y.describe(), x.describe(), x.describe(),
                                "interface section 5.2"));
        return;
      end
    endfunction

    function void finish(rdu_item item);
      foreach (pending[item.group][i]) begin
        if (pending[item.group][i] == item) begin
          pending[item.group].delete(i);
          break;
        end
      end
      by_id.delete(item.id);
      if (item.is_read)
        lines_used[item.group]--;
      if (item.is_writeback) begin
        longint key = line_key(item.group, item.line);
        table_open[item.group]--;
        if (wb_undelivered.exists(key) && wb_undelivered[key] == item.id)
          wb_undelivered.delete(key);
      end
      freed.push_back(item.id);
    endfunction

    // lines still reserved inside the block, at the least
    function int lines_reserved_floor(int group);
      int early = 0;
      foreach (pending[group][i]) begin
        rdu_item item = pending[group][i];
        if (item.is_read && item.place >= 0 && item.quarters == 4'hf)
          early++;
      end
      if (early > EARLY_LINES)
        early = EARLY_LINES;
      return lines_used[group] - early;
    endfunction

    // ------------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------------

    function void report(int group, string text);
      messages.push_back($sformatf("core%0d: %s", group, text));
    endfunction

    function int pending_count();
      int total = 0;
      for (int g = 0; g < GROUPS; g++)
        total += pending[g].size() + (open_read[g] != null);
      return total;
    endfunction

    function string pending_text(int limit = 8);
      string text = "";
      int    shown = 0;
      for (int g = 0; g < GROUPS; g++)
        foreach (pending[g][i]) begin
          if (shown < limit)
            text = {text, " ", pending[g][i].describe()};
          shown++;
        end
      if (shown > limit)
        text = {text, $sformatf(" and %0d more", shown - limit)};
      return text;
    endfunction

    // ------------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------------

    function bit register_exists(int node, int address);
      if (node == 0)
        return address <= REG_STATUS;
      if (node < NODES)
        return address <= REG_HELD;
      return 1'b0;
    endfunction

    function bit register_writable(int node, int address);
      return register_exists(node, address) && address == REG_SCRATCH;
    endfunction

    // value expected when the link side is idle; mask selects the bits checked
    function void register_value(int node, int address, output logic [31:0] value,
                                 output logic [31:0] mask);
      int group = node - 1;
      mask  = '1;
      value = '0;
      if (node == 0) begin
        case (address)
          REG_ID:      value = TOP_ID_VALUE;
          REG_SCRATCH: value = scratch[0];
          REG_FLITS:   value = flits[31:0];
          REG_DROPS:   value = drops[31:0];
          REG_STATUS:  mask  = 32'h0000_007f;
          default:     mask  = '0;
        endcase
      end else begin
        case (address)
          REG_ID:        value = PART_ID_VALUE;
          REG_SCRATCH:   value = scratch[node];
          REG_RESPONSES: value = responses[group][31:0];
          REG_ERRORS:    value = errors[group][31:0];
          REG_OCCUPANCY: begin
            value[4:0]  = 5'(table_used[group]);
            value[14:8] = 7'(lines_used[group]);
            mask        = 32'h0000_7f1f;
          end
          REG_HELD:      value = held[group][31:0];
          default:       mask  = '0;
        endcase
      end
    endfunction

  endclass

endpackage
