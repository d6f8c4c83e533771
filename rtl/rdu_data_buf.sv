// ============================================================================
// rdu_data_buf.sv   Data buffer SRAMs, free line list, quarter flags
// ============================================================================

module rdu_data_buf
  import rdu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // line allocation
  output logic                          free_line_valid,
  output logic [LINE_IDX_W-1:0]         free_line,
  output logic                          lines_exhausted,
  input  logic                          alloc_valid,

  // quarter writes, one for each SRAM pair
  input  logic [1:0]                    write_valid,
  input  logic [1:0][LINE_IDX_W-1:0]    write_line,
  input  logic [1:0]                    write_beat,
  input  logic [1:0][SLOT_W-1:0]        write_data,

  // quarter-written marks, port k for SRAM pair k % 2
  input  logic [3:0]                    mark_valid,
  input  logic [3:0][LINE_IDX_W-1:0]    mark_line,
  input  logic [3:0]                    mark_beat,

  // beat reads
  input  logic                          read_valid,
  input  logic [LINE_IDX_W-1:0]         read_line,
  input  logic                          read_beat,
  output logic [BEAT_W-1:0]             read_data,

  // line returns: after the last beat, or a DATA header that failed its check
  input  logic                          release_valid,
  input  logic [LINE_IDX_W-1:0]         release_line,
  input  logic                          drop_valid,
  input  logic [LINE_IDX_W-1:0]         drop_line,
  output logic [LINES-1:0]              line_complete
);

  localparam int SRAMS = 4;

  // Lowest set bit, built as a prefix tree rather than a 64-deep chain.
  function automatic logic [LINE_IDX_W:0] lowest_set(input logic [LINES-1:0] lines);
    logic [LINES-1:0]      prefix;
    logic [LINES-1:0]      first;
    logic [LINE_IDX_W-1:0] index;
    prefix = lines;
    for (int span = 1; span < LINES; span = span * 2) begin
      prefix = prefix | (prefix << span);
    end
    first = lines & ~(prefix << 1);
    index = '0;
    for (int l = 0; l < LINES; l++) begin
      index = index | (LINE_IDX_W'(l) & {LINE_IDX_W{first[l]}});
    end
    return {prefix[LINES-1], index};
  endfunction

  // one-hot decode in two halves, so that it maps to a predecoder
  function automatic logic [LINES-1:0] decode_line(input logic                  enable,
                                                   input logic [LINE_IDX_W-1:0] line);
    logic [7:0] high;
    logic [7:0] low;
    high = 8'(enable) << line[5:3];
    low  = 8'(1) << line[2:0];
    for (int l = 0; l < LINES; l++) begin
      decode_line[l] = high[l / 8] && low[l % 8];
    end
  endfunction

  // --------------------------------------------------------------------------
  // SRAMs
  // --------------------------------------------------------------------------

  // SRAMs 0 and 1 hold beat bits 127:0 (even quarters), 2 and 3 bits
  // 255:128 (odd quarters); the address is {line, beat}.
  for (genvar k = 0; k < SRAMS; k++) begin : g_sram
    localparam int PAIR = k / 2;
    localparam int HALF = k % 2;

    rdu_sram_128x64 u_sram (
      .clk        (clk),
      .write_en   (write_valid[PAIR]),
      .write_addr ({write_line[PAIR], write_beat[PAIR]}),
      .write_data (write_data[PAIR][64*HALF +: 64]),
      .write_mask ('1),
      .read_en    (read_valid),
      .read_addr  ({read_line, read_beat}),
      .read_data  (read_data[64*k +: 64])
    );
  end

  // --------------------------------------------------------------------------
  // Free list
  // --------------------------------------------------------------------------

  logic [LINES-1:0]      line_free;
  logic                  spare_line_valid;
  logic [LINE_IDX_W-1:0] spare_line;
  logic [LINE_IDX_W:0]   any_free;
  logic [LINE_IDX_W:0]   free_after_next;
  logic [LINE_IDX_W:0]   free_after_spare;
  logic [LINES-1:0]      taken;
  logic [LINES-1:0]      returned;
  logic [LINES-1:0]      dropped;

  // The next two free lines wait in registers and the candidates that follow
  // them are found from registers alone, so an allocation, which comes late
  // from the issue decision, only selects among registers. Both registered
  // lines stay marked free until they are taken.
  //
  // lines_exhausted is high when no line was free at the clock edge. It is
  // exact whenever free_line_valid is low, the only case in which it is
  // read: the registered free line is left out of the test, since it is
  // either still free (and free_line_valid stays high) or taken at that edge.
  assign any_free         = lowest_set(line_free);
  assign free_after_next  = lowest_set(line_free & ~decode_line(free_line_valid, free_line));
  assign free_after_spare = lowest_set(line_free
                                     & ~decode_line(free_line_valid, free_line)
                                     & ~decode_line(spare_line_valid, spare_line));
  assign taken            = decode_line(alloc_valid, free_line);
  assign returned         = decode_line(release_valid, release_line);
  assign dropped          = decode_line(drop_valid, drop_line);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_free        <= '1;
      free_line_valid  <= 1'b0;
      free_line        <= '0;
      spare_line_valid <= 1'b0;
      spare_line       <= '0;
      lines_exhausted  <= 1'b0;
    end else begin
      line_free       <= (line_free & ~taken) | returned | dropped;
      lines_exhausted <= !(|(line_free & ~decode_line(free_line_valid, free_line)))
                      && !release_valid && !drop_valid;
      if (alloc_valid) begin
        {free_line_valid, free_line}   <= {spare_line_valid, spare_line};
        {spare_line_valid, spare_line} <= spare_line_valid ? free_after_spare : '0;
      end else if (free_line_valid) begin
        if (!spare_line_valid) begin
          {spare_line_valid, spare_line} <= free_after_next;
        end
      end else begin
        {free_line_valid, free_line} <= any_free;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Quarter-written flags
  // --------------------------------------------------------------------------

  logic [3:0] quarter_written [LINES];
  logic [3:0] quarter_mark [LINES];

  always_comb begin
    for (int l = 0; l < LINES; l++) begin
      quarter_mark[l] = '0;
    end
    for (int k = 0; k < 4; k++) begin
      logic [LINES-1:0] select;
      logic [1:0]       quarter;
      select  = decode_line(mark_valid[k], mark_line[k]);
      quarter = {mark_beat[k], 1'(k % 2)};
      for (int l = 0; l < LINES; l++) begin
        quarter_mark[l][quarter] = quarter_mark[l][quarter] || select[l];
      end
    end
  end

  // The complete flags are registers of their own, so that the arbiter's
  // line lookups start from flops.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_complete <= '0;
      for (int l = 0; l < LINES; l++) begin
        quarter_written[l] <= '0;
      end
    end else begin
      for (int l = 0; l < LINES; l++) begin
        logic [3:0] written;
        written            = returned[l] ? 4'd0 : (quarter_written[l] | quarter_mark[l]);
        quarter_written[l] <= written;
        line_complete[l]   <= &written;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (!rst_n) !release_valid || !line_free[release_line]);
  assert property (@(posedge clk) disable iff (!rst_n) !drop_valid || !line_free[drop_line]);
  assert property (@(posedge clk) disable iff (!rst_n) !free_line_valid || line_free[free_line]);
  assert property (@(posedge clk) disable iff (!rst_n) free_line_valid || (lines_exhausted == !(|line_free)));
  assert property (@(posedge clk) disable iff (!rst_n) !spare_line_valid || (free_line_valid && line_free[spare_line] && (spare_line != free_line)));

endmodule
