// ============================================================================
// rdu_ingress.sv   Ingress buffer, SRAM backlog behind two head flits
// ============================================================================

module rdu_ingress
  import rdu_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // from the link input register
  input  logic              in_valid,
  input  logic [FLIT_W-1:0] in_flit,

  // head flit to the decoder
  output logic              head_valid,
  output logic [FLIT_W-1:0] head_flit,
  input  logic              pop,

  // flits held, for STATUS
  output logic [6:0]        flits
);

  localparam int BANKS      = FLIT_W / 64;
  localparam int ADDR_W     = $clog2(INGRESS_FLITS);

  // ==========================================================================
  // State
  // ==========================================================================

  logic [FLIT_W-1:0]    head_first;
  logic [FLIT_W-1:0]    head_second;
  logic [1:0]           head_count;
  logic                 landing;
  logic                 backlog_any;
  logic [ADDR_W-1:0]    write_ptr;
  logic [ADDR_W-1:0]    fetch_ptr;

  logic [1:0]           head_count_next;
  logic [ADDR_W-1:0]    write_ptr_next;
  logic [ADDR_W-1:0]    fetch_ptr_next;
  logic                 direct;
  logic                 commit;
  logic                 arrive;
  logic [FLIT_W-1:0]    arrive_flit;
  logic [FLIT_W-1:0]    read_flit;
  logic [FLIT_W-1:0]    first_load_flit;
  logic                 first_load;
  logic                 second_load;
  logic                 first_clk;
  logic                 second_clk;
  logic [1:0]           head_kept;

  // ==========================================================================
  // Control
  // ==========================================================================

  // Every flit is written to the SRAMs, so their write port never waits for
  // the late issue decision. A flit also goes straight to the head when no
  // older flit is still to be fetched and the head keeps room after this
  // cycle's pop, so one stall of the decoder costs one cycle and no SRAM read.
  assign head_kept = head_count - {1'b0, pop};
  assign direct    = in_valid && !backlog_any && !landing && (head_kept != 2'd2);

  // A fetch is taken only if its flit will find a head entry one cycle later
  // even with no pop then. The SRAMs read the fetch address in every cycle
  // with a backlog, so only the pointer and flags depend on the pop.
  assign arrive          = landing || direct;
  assign head_count_next = head_kept + {1'b0, arrive};
  assign commit          = backlog_any && (head_count_next != 2'd2);
  assign arrive_flit     = landing ? read_flit : in_flit;

  // first entry takes the second on a pop, else the arriving flit
  assign first_load      = (pop && (head_count == 2'd2)) || (arrive && (head_kept == 2'd0));
  assign second_load     = arrive && (head_kept == 2'd1);
  assign first_load_flit = (head_count == 2'd2) ? head_second : arrive_flit;

  assign write_ptr_next  = write_ptr + ADDR_W'(in_valid);
  assign fetch_ptr_next  = fetch_ptr + ADDR_W'(direct || commit);

  // The backlog flag is a register of its own, decoded from the next
  // pointers, so that the SRAM read enable comes straight from a flip-flop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_count  <= 2'd0;
      landing     <= 1'b0;
      backlog_any <= 1'b0;
      write_ptr   <= '0;
      fetch_ptr   <= '0;
      flits       <= '0;
    end else begin
      head_count  <= head_count_next;
      landing     <= commit;
      backlog_any <= (fetch_ptr_next != write_ptr_next);
      write_ptr   <= write_ptr_next;
      fetch_ptr   <= fetch_ptr_next;
      flits       <= flits + 7'(in_valid) - 7'(pop);
    end
  end

  // ==========================================================================
  // Head registers
  // ==========================================================================

  rdu_clock_gate u_first_gate (
    .clk       (clk),
    .enable    (first_load),
    .scan_en   (scan_en),
    .gated_clk (first_clk)
  );

  rdu_clock_gate u_second_gate (
    .clk       (clk),
    .enable    (second_load),
    .scan_en   (scan_en),
    .gated_clk (second_clk)
  );

  always_ff @(posedge first_clk) begin
    head_first <= first_load_flit;
  end

  always_ff @(posedge second_clk) begin
    head_second <= arrive_flit;
  end

  assign head_valid = (head_count != 2'd0);
  assign head_flit  = head_first;

  // ==========================================================================
  // Backlog SRAMs
  // ==========================================================================

  // The link credits keep at most 64 flits between the write and the pop, so
  // a write never lands on a flit that is still to be read.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(in_valid && (flits == 7'(INGRESS_FLITS))));
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    rdu_sram_64x64 u_sram (
      .clk        (clk),
      .write_en   (in_valid),
      .write_addr (write_ptr),
      .write_data (in_flit[64*b +: 64]),
      .write_mask ({64{1'b1}}),
      .read_en    (backlog_any),
      .read_addr  (fetch_ptr),
      .read_data  (read_flit[64*b +: 64])
    );
  end

endmodule
