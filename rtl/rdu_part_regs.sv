// ============================================================================
// rdu_part_regs.sv   Partition configuration and status registers
// ============================================================================

module rdu_part_regs
  import rdu_pkg::*;
#(
  localparam int LINE_COUNT_W = $clog2(LINES + 1)
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // ring node access, answered in the same cycle
  input  logic                    reg_valid,
  input  logic                    reg_write,
  input  logic [RING_ADDR_W-1:0]  reg_addr,
  input  logic [RING_DATA_W-1:0]  reg_wdata,
  output logic [RING_DATA_W-1:0]  reg_rdata,
  output logic                    reg_error,

  // events and levels
  input  logic [2:0]              responses_count,
  input  logic [2:0]              errors_count,
  input  logic                    held_event,
  input  logic [4:0]              wb_entries_used,
  input  logic [LINE_COUNT_W-1:0] lines_reserved
);

  localparam int COUNTERS = 3;
  localparam int LOW_W    = 8;
  localparam int HIGH_W   = RING_DATA_W - LOW_W;

  localparam int RESPONSE_COUNTER = 0;
  localparam int ERROR_COUNTER    = 1;
  localparam int HELD_COUNTER     = 2;

  logic [RING_DATA_W-1:0]          scratch;
  logic [RING_DATA_W-1:0]          occupancy;
  logic [COUNTERS-1:0][2:0]        step;
  logic [COUNTERS-1:0][LOW_W-1:0]  count_low;
  logic [COUNTERS-1:0][HIGH_W-1:0] count_high;
  logic [COUNTERS-1:0][HIGH_W-1:0] count_high_next;

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  // A step of at most four carries out of the low byte at most once in 64
  // cycles, so the upper bits plus one are kept ready in a register and a
  // carry only selects them; no long carry chain is left in one cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step       <= '0;
      count_low  <= '0;
      count_high <= '0;
    end else begin
      step[RESPONSE_COUNTER] <= responses_count;
      step[ERROR_COUNTER]    <= errors_count;
      step[HELD_COUNTER]     <= 3'(held_event);
      for (int k = 0; k < COUNTERS; k++) begin
        logic [LOW_W:0] sum;
        sum          = (LOW_W + 1)'(count_low[k]) + (LOW_W + 1)'(step[k]);
        count_low[k] <= sum[LOW_W-1:0];
        if (sum[LOW_W]) begin
          count_high[k] <= count_high_next[k];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < COUNTERS; k++) begin
      count_high_next[k] <= count_high[k] + HIGH_W'(1);
    end
  end

  assign occupancy = {17'd0, 7'(lines_reserved), 3'd0, wb_entries_used};

  // --------------------------------------------------------------------------
  // Access
  // --------------------------------------------------------------------------

  logic                   mapped;
  logic                   writable;
  logic [RING_DATA_W-1:0] value;

  always_comb begin
    mapped   = 1'b1;
    writable = 1'b0;
    value    = '0;
    case (reg_addr)
      REG_ID: begin
        value = PART_ID_VALUE;
      end
      REG_SCRATCH: begin
        value    = scratch;
        writable = 1'b1;
      end
      REG_RESPONSES: begin
        value = {count_high[RESPONSE_COUNTER], count_low[RESPONSE_COUNTER]};
      end
      REG_ERRORS: begin
        value = {count_high[ERROR_COUNTER], count_low[ERROR_COUNTER]};
      end
      REG_OCCUPANCY: begin
        value = occupancy;
      end
      REG_HELD: begin
        value = {count_high[HELD_COUNTER], count_low[HELD_COUNTER]};
      end
      default: begin
        mapped = 1'b0;
      end
    endcase
  end

  assign reg_error = !mapped || (reg_write && !writable);
  assign reg_rdata = value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scratch <= '0;
    end else if (reg_valid && reg_write && writable) begin
      scratch <= reg_wdata;
    end
  end

endmodule
