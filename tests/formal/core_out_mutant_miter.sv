// ============================================================================
// core_out_mutant_miter.sv   Core output unit against a mutant, ports compared
// ============================================================================

module core_out_mutant_miter
  import rdu_pkg::*;
#(
  parameter  bit INVARIANTS = 1'b1,
  parameter  bit READS_KEPT = 1'b1,
  localparam int PUSH_LANES = 5
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic [PUSH_LANES-1:0]                 push_valid,
  input  logic [PUSH_LANES-1:0][CORE_W-1:0]     push_core,
  input  logic [PUSH_LANES-1:0]                 push_is_completion,
  input  logic [PUSH_LANES-1:0][LINE_IDX_W-1:0] push_buf_line,
  input  logic [PUSH_LANES-1:0][LOCAL_ID_W-1:0] push_id,
  input  logic [PUSH_LANES-1:0][STATE_W-1:0]    push_state,
  input  logic [LINES-1:0]                      line_complete,
  input  logic [BEAT_W-1:0]                     buffer_word,
  input  logic                                  core_ready
);

  // --------------------------------------------------------------------------
  // Start
  // --------------------------------------------------------------------------

  // The first cycle is a reset, and rst_n is free after it.
  logic started = 1'b0;
  logic reset_n;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign reset_n = rst_n && started;

  // --------------------------------------------------------------------------
  // Both units on the same inputs
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [CORES-1:0][3:0] queue_free;
    logic [LINE_IDX_W-1:0] read_line;
    logic                  read_beat;
    logic                  release_valid;
    logic [LINE_IDX_W-1:0] release_line;
    logic                  core_valid;
    logic [HEADER_W-1:0]   core_header;
    logic [BEAT_W-1:0]     core_data;
  } ports_t;

  ports_t            ports_before;
  ports_t            ports_after;
  logic              read_valid_before;
  logic              read_valid_after;
  logic [BEAT_W-1:0] read_data_before;
  logic [BEAT_W-1:0] read_data_after;

  // data buffer read ports
  // Each unit has its own read register, loaded only by its own read enable
  // as in the register file. Both read the word that buffer_word gives in
  // that cycle, because they present the same address while their registers
  // are equal and reads change no stored word. Free words cover every
  // content and every write of the buffer.
  always_ff @(posedge clk) begin
    if (read_valid_before) begin
      read_data_before <= buffer_word;
    end
    if (read_valid_after) begin
      read_data_after <= buffer_word;
    end
  end

  rdu_core_out u_before (
    .clk                (clk),
    .rst_n              (reset_n),
    .scan_en            (1'b0),
    .push_valid         (push_valid),
    .push_core          (push_core),
    .push_is_completion (push_is_completion),
    .push_buf_line      (push_buf_line),
    .push_id            (push_id),
    .push_state         (push_state),
    .queue_free         (ports_before.queue_free),
    .line_complete      (line_complete),
    .read_valid         (read_valid_before),
    .read_line          (ports_before.read_line),
    .read_beat          (ports_before.read_beat),
    .read_data          (read_data_before),
    .release_valid      (ports_before.release_valid),
    .release_line       (ports_before.release_line),
    .core_valid         (ports_before.core_valid),
    .core_ready         (core_ready),
    .core_header        (ports_before.core_header),
    .core_data          (ports_before.core_data)
  );

  rdu_core_out_mutant u_after (
    .clk                (clk),
    .rst_n              (reset_n),
    .scan_en            (1'b0),
    .push_valid         (push_valid),
    .push_core          (push_core),
    .push_is_completion (push_is_completion),
    .push_buf_line      (push_buf_line),
    .push_id            (push_id),
    .push_state         (push_state),
    .queue_free         (ports_after.queue_free),
    .line_complete      (line_complete),
    .read_valid         (read_valid_after),
    .read_line          (ports_after.read_line),
    .read_beat          (ports_after.read_beat),
    .read_data          (read_data_after),
    .release_valid      (ports_after.release_valid),
    .release_line       (ports_after.release_line),
    .core_valid         (ports_after.core_valid),
    .core_ready         (core_ready),
    .core_header        (ports_after.core_header),
    .core_data          (ports_after.core_data)
  );

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  localparam int SPILL_SLOTS = 3;

  logic state_same;
  logic data_needed;

  // every register of the unit, the spill slots included
  always_comb begin
    state_same = (u_before.staged_core     == u_after.staged_core)
              && (u_before.staged_valid    == u_after.staged_valid)
              && (u_before.staged_count    == u_after.staged_count)
              && (u_before.pending_grant   == u_after.pending_grant)
              && (u_before.pending_line    == u_after.pending_line)
              && (u_before.pending         == u_after.pending)
              && (u_before.rr_mask         == u_after.rr_mask)
              && (u_before.stored_complete == u_after.stored_complete)
              && (u_before.stored_settled  == u_after.stored_settled)
              && (u_before.queue_head      == u_after.queue_head)
              && (u_before.queue_tail      == u_after.queue_tail)
              && (u_before.queue_used      == u_after.queue_used)
              && (u_before.beat_valid      == u_after.beat_valid)
              && (u_before.beat_completion == u_after.beat_completion)
              && (u_before.beat_second     == u_after.beat_second)
              && (u_before.beat_grant      == u_after.beat_grant)
              && (u_before.beat_head       == u_after.beat_head)
              && (u_before.beat_last       == u_after.beat_last)
              && (u_before.second_note     == u_after.second_note)
              && (u_before.core_valid      == u_after.core_valid)
              && (u_before.core_header     == u_after.core_header)
              && (u_before.core_data       == u_after.core_data)
              && (u_before.spill_head      == u_after.spill_head)
              && (u_before.spill_tail      == u_after.spill_tail)
              && (u_before.spill_count     == u_after.spill_count)
              && (u_before.fifo_credit     == u_after.fifo_credit);
    for (int l = 0; l < PUSH_LANES; l++) begin
      state_same = state_same && (u_before.staged_entry[l] == u_after.staged_entry[l]);
    end
    for (int c = 0; c < CORES; c++) begin
      for (int e = 0; e < QUEUE_DEPTH; e++) begin
        state_same = state_same && (u_before.queue_entry[c][e] == u_after.queue_entry[c][e]);
      end
    end
    for (int k = 0; k < SPILL_SLOTS; k++) begin
      state_same = state_same && (u_before.spill[k] == u_after.spill[k]);
    end
  end

  // A data beat takes the read register in the cycle after its grant, and
  // both units read in every grant of a data beat.
  assign data_needed = u_before.beat_valid && !u_before.beat_completion;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // Every port but the read enable is compared. The mutant may read more
  // often, never less. The invariants make the comparison inductive.
  always_comb begin
    if (started) begin
      assert (ports_before == ports_after);
    end
    if (started && READS_KEPT) begin
      assert (!read_valid_before || read_valid_after);
    end
    if (started && INVARIANTS) begin
      assert (state_same);
      assert (!data_needed || (read_data_before == read_data_after));
    end
  end

  // a read that only the mutant makes
  always_comb begin
    if (started) begin
      cover (read_valid_after && !read_valid_before);
    end
  end

endmodule
