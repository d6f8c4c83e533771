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
  localparam int BACKLOG_W  = $clog2(INGRESS_FLITS + 1);

  // ==========================================================================
  // State
  // ==========================================================================

  logic [FLIT_W-1:0]    head_first;
  logic [FLIT_W-1:0]    head_second;
  logic [1:0]           head_count;
  logic                 landing;
  logic [BACKLOG_W-1:0] backlog;
  logic [ADDR_W-1:0]    write_ptr;
  logic [ADDR_W-1:0]    read_ptr;

  logic [1:0]           head_count_next;
  logic [BACKLOG_W-1:0] backlog_next;
  logic                 backlog_any;
  logic                 bypass_open;
  logic                 direct;
  logic                 sram_write;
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

  // A flit goes straight to the head only when nothing older waits in the
  // SRAMs or on their read port, and the head has room before any pop. The
  // pop is left out so that the late issue decision never reaches an SRAM pin.
  assign direct     = in_valid && bypass_open;
  assign sram_write = in_valid && !bypass_open;

  // A read is taken only if its flit will find a head entry one cycle later
  // even with no pop then. The SRAMs read the oldest backlog address in every
  // cycle with a backlog, so only the pointer and flags depend on the pop.
  always_comb begin
    commit = 1'b0;
    if (backlog_any) begin
      case ({1'b0, head_count} + {2'b00, landing})
        3'd0:    commit = 1'b1;
        3'd1:    commit = 1'b1;
        3'd2:    commit = pop;
        default: commit = 1'b0;
      endcase
    end
  end

  assign arrive      = landing || direct;
  assign arrive_flit = landing ? read_flit : in_flit;
  assign head_kept   = head_count - {1'b0, pop};

  // first entry takes the second on a pop, else the arriving flit
  assign first_load      = (pop && (head_count == 2'd2)) || (arrive && (head_kept == 2'd0));
  assign second_load     = arrive && (head_kept == 2'd1);
  assign first_load_flit = (head_count == 2'd2) ? head_second : arrive_flit;

  assign head_count_next = head_kept + {1'b0, arrive};
  assign backlog_next    = backlog + BACKLOG_W'(sram_write) - BACKLOG_W'(commit);

  // Backlog and bypass flags are kept as registers of their own, decoded from
  // the next state, so that the SRAM enables are one gate from a flip-flop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_count  <= 2'd0;
      landing     <= 1'b0;
      backlog     <= '0;
      backlog_any <= 1'b0;
      bypass_open <= 1'b1;
      write_ptr   <= '0;
      read_ptr    <= '0;
      flits       <= '0;
    end else begin
      head_count  <= head_count_next;
      landing     <= commit;
      backlog     <= backlog_next;
      backlog_any <= (backlog_next != '0);
      bypass_open <= (backlog_next == '0) && !commit && (head_count_next != 2'd2);
      write_ptr   <= write_ptr + ADDR_W'(sram_write);
      read_ptr    <= read_ptr + ADDR_W'(commit);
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

  // The write pointer meets the read pointer only with all 64 entries
  // written, and the link credits never allow a write then.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(sram_write && (backlog == BACKLOG_W'(INGRESS_FLITS))));
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    rdu_sram_64x64 u_sram (
      .clk        (clk),
      .write_en   (sram_write),
      .write_addr (write_ptr),
      .write_data (in_flit[64*b +: 64]),
      .write_mask ({64{1'b1}}),
      .read_en    (backlog_any),
      .read_addr  (read_ptr),
      .read_data  (read_flit[64*b +: 64])
    );
  end

endmodule
