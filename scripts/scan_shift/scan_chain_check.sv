// ============================================================================
// scan_chain_check.sv   Shift stimulus and checks for one chain
// ============================================================================

`timescale 1ns/1ps

module scan_chain_check #(
  parameter int          INDEX  = 0,
  parameter int          LENGTH = 1,
  parameter int          UNLOAD = 1,
  parameter int          PROBES = 16,
  parameter logic [31:0] SEED   = 32'h1
) (
  input  logic              clock,
  output logic              scan_in,
  input  logic              scan_out,
  input  logic [LENGTH-1:0] stage_qn,
  output logic              done,
  output int                errors
);

  localparam int SHOWN = 5;
  localparam int EDGES = LENGTH + UNLOAD;

  logic [EDGES-1:0] sent;
  logic [31:0]      lfsr;
  logic             expected;
  int               stage_errors;
  int               out_errors;

  // Galois LFSR, x^32 + x^22 + x^2 + x + 1
  function automatic logic [31:0] advance(logic [31:0] state);
    return state[0] ? (state >> 1) ^ 32'h8020_0003 : state >> 1;
  endfunction

  // Bit e enters scan_in before rising edge e. After e edges, stage k holds
  // bit e-1-k inverted k+1 times, and scan_out holds bit e-LENGTH inverted
  // LENGTH times. Every stage is compared at PROBES moments, so that two
  // swapped stages are seen unless the pattern alternates over PROBES+1 bits.
  initial begin
    scan_in      = 1'b0;
    done         = 1'b0;
    errors       = 0;
    stage_errors = 0;
    out_errors   = 0;
    lfsr         = SEED;

    for (int e = 0; e < EDGES; e++) begin
      if (e >= LENGTH && e < LENGTH + PROBES) begin
        for (int k = 0; k < LENGTH; k++) begin
          expected = sent[e-1-k] ^ (k % 2 == 0);
          if (stage_qn[k] !== expected) begin
            if (stage_errors < SHOWN) begin
              $display("STAGE chain %0d stage %0d edge %0d QN %b expected %b", INDEX, k, e, stage_qn[k], expected);
            end
            stage_errors++;
          end
        end
      end

      if (e >= LENGTH) begin
        expected = sent[e-LENGTH] ^ LENGTH[0];
        if (scan_out !== expected) begin
          if (out_errors < SHOWN) begin
            $display("OUT chain %0d bit %0d scan_out %b expected %b", INDEX, e - LENGTH, scan_out, expected);
          end
          out_errors++;
        end
      end

      if (e < EDGES - 1) begin
        lfsr    = advance(lfsr);
        sent[e] = lfsr[0];
        scan_in = lfsr[0];
        @(posedge clock);
        @(negedge clock);
      end
    end

    errors = stage_errors + out_errors;
    $display("CHAIN %0d length %0d unloaded %0d stage_errors %0d out_errors %0d",
             INDEX, LENGTH, UNLOAD, stage_errors, out_errors);
    done = 1'b1;
  end

endmodule
