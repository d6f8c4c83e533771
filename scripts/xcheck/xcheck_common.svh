// ============================================================================
// xcheck_common.svh   Clocks, resets and verdict of the reset X-check
// ============================================================================

  localparam int RESET_RING_CYCLES = 8;
  localparam int SETTLE_RING_CYCLES = 4;
  localparam int RUN_LINK_CYCLES   = 400;
  localparam int SHOWN             = 20;

  // clocks
  logic link_clk = 1'b0;
  logic ring_clk = 1'b0;

  always #0.5 link_clk = ~link_clk;

  initial begin
    #0.3;
    forever #5 ring_clk = ~ring_clk;
  end

  // resets and scan
  logic                   link_rst_n;
  logic                   ring_rst_n;
  logic                   scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire  [SCAN_CHAINS-1:0] scan_out;

  // checks
  logic checking = 1'b0;
  int   samples  = 0;
  int   unknowns = 0;

  task automatic check(input string name, input logic [15:0] value, input int width);
    logic [15:0] mask;
    mask = (16'h1 << width) - 16'h1;
    // A reduction is used because $isunknown in Icarus 13 keeps its first
    // unknown result in later calls of an automatic task.
    if ((^(value & mask)) === 1'bx) begin
      if (unknowns < SHOWN) begin
        $display("UNKNOWN %0s = %b at %0.1f ns", name, value & mask, $realtime);
      end
      unknowns++;
    end
  endtask

  always @(negedge link_clk) begin
    if (checking) begin
      check_outputs();
      samples++;
    end
  end

  // Both resets are asserted from the start and held for RESET_RING_CYCLES
  // ring_clk cycles, well over the 4 that the link reset needs. Outputs are
  // checked from SETTLE_RING_CYCLES into the reset, once every domain has
  // seen its reset for some edges, to the end of the run.
  initial begin
`ifdef XCHECK_NO_RESET
    link_rst_n = 1'b1;
    ring_rst_n = 1'b1;
`else
    link_rst_n = 1'b0;
    ring_rst_n = 1'b0;
`endif
    repeat (SETTLE_RING_CYCLES) @(posedge ring_clk);
    checking = 1'b1;
    repeat (RESET_RING_CYCLES - SETTLE_RING_CYCLES) @(posedge ring_clk);

    // release between clock edges
    #2.2;
    link_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    $display("released at %0.1f ns", $realtime);

    repeat (RUN_LINK_CYCLES) @(posedge link_clk);
    @(negedge link_clk);
    #0.1;
    show_outputs();
    if (samples == 0) begin
      $display("XCHECK FAIL no output sampled");
    end else if (unknowns != 0) begin
      $display("XCHECK FAIL %0d unknown values in %0d samples", unknowns, samples);
    end else begin
      $display("XCHECK PASS %0d samples", samples);
    end
    $finish;
  end
