// ============================================================================
// rdu_decode.sv   Four-slot decoder, slot credits and slot bus
// ============================================================================

module rdu_decode
  import rdu_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  // head flit
  input  logic                            head_valid,
  input  logic [FLIT_W-1:0]               head_flit,
  output logic                            pop,

  // slot credits returned, one lane a partition
  input  logic [PARTITIONS*CREDIT_W-1:0]  credit_lanes,

  // slot bus to partition 0
  output logic [BUS_W-1:0]                slot_bus,

  // reserved headers dropped by the last issued flit
  output logic [2:0]                      drops
);

  localparam int SLOTS          = FLIT_W / SLOT_W;
  localparam int CREDIT_COUNT_W = $clog2(STAGE_DEPTH + 1);

  // ==========================================================================
  // Slot classification
  // ==========================================================================

  logic [2:0]       due;
  logic [1:0]       due_group;

  logic [2:0]       slot_kind        [SLOTS];
  logic [1:0]       slot_group       [SLOTS];
  logic             slot_wraps       [SLOTS];
  logic [2:0]       slot_due         [SLOTS+1];
  logic [1:0]       slot_due_group   [SLOTS+1];

  logic [1:0]       lane_kind        [SLOTS];
  logic [1:0]       lane_quarter     [SLOTS];
  logic             lane_first       [SLOTS];
  logic [1:0]       lane_first_hops  [SLOTS];
  logic             lane_second      [SLOTS];
  logic [1:0]       lane_second_hops [SLOTS];
  logic [SLOTS-1:0] lane_reserved;

  // header fields
  // A packed completion leaves its group when the count carries out of the
  // low eight ID bits, and then it can only reach the next group.
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic [ID_W-1:0] id;
    logic [1:0]      count;

    assign slot_kind[s]  = head_flit[SLOT_W*s + HDR_KIND_LO +: 3];
    assign id            = head_flit[SLOT_W*s + HDR_ID_LO +: ID_W];
    assign count         = head_flit[SLOT_W*s + HDR_COUNT_LO +: 2];
    assign slot_group[s] = id[ID_W-1 -: 2];
    assign slot_wraps[s] = (id[7:2] == 6'h3f) && ({1'b0, id[1:0]} + {1'b0, count} > 3'd3);
  end

  // Each slot sees the quarters still due from the slots before it, so the
  // quarters of a data header may run on into the next flit.
  always_comb begin
    slot_due[0]       = due;
    slot_due_group[0] = due_group;

    for (int s = 0; s < SLOTS; s++) begin
      lane_kind[s]         = LANE_NONE;
      lane_quarter[s]      = 2'd0;
      lane_first[s]        = 1'b0;
      lane_first_hops[s]   = slot_group[s];
      lane_second[s]       = 1'b0;
      lane_second_hops[s]  = slot_group[s] + 2'd1;
      lane_reserved[s]     = 1'b0;
      slot_due[s+1]        = 3'd0;
      slot_due_group[s+1]  = slot_due_group[s];

      if (slot_due[s] != 3'd0) begin
        lane_kind[s]       = LANE_QUARTER;
        lane_quarter[s]    = 2'(3'd4 - slot_due[s]);
        lane_first[s]      = 1'b1;
        lane_first_hops[s] = slot_due_group[s];
        slot_due[s+1]      = slot_due[s] - 3'd1;
      end else begin
        case (slot_kind[s])
          KIND_NULL: begin
          end
          KIND_DATA: begin
            lane_kind[s]        = LANE_DATA;
            lane_first[s]       = 1'b1;
            slot_due[s+1]       = 3'd4;
            slot_due_group[s+1] = slot_group[s];
          end
          KIND_COMP: begin
            lane_kind[s]        = LANE_COMP;
            lane_first[s]       = 1'b1;
            lane_second[s]      = slot_wraps[s];
          end
          default: begin
            lane_reserved[s]    = 1'b1;
          end
        endcase
      end
    end
  end

  // ==========================================================================
  // Slot credits
  // ==========================================================================

  logic [CREDIT_COUNT_W-1:0] credits [PARTITIONS];
  logic [2:0]                need    [PARTITIONS];
  logic [PARTITIONS-1:0]     enough;
  logic                      issue;

  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      need[p] = 3'd0;
      for (int s = 0; s < SLOTS; s++) begin
        need[p] = need[p] + 3'(lane_first[s] && (lane_first_hops[s] == 2'(p)))
                          + 3'(lane_second[s] && (lane_second_hops[s] == 2'(p)));
      end
      enough[p] = ({{(CREDIT_COUNT_W-3){1'b0}}, need[p]} <= credits[p]);
    end
  end

  assign issue = head_valid && (&enough);
  assign pop   = issue;

  // credits return from the partitions and leave with each issued flit
  always_ff @(posedge clk) begin
    for (int p = 0; p < PARTITIONS; p++) begin
      if (!rst_n) begin
        credits[p] <= '0;
      end else begin
        credits[p] <= credits[p]
                    + CREDIT_COUNT_W'(credit_lanes[CREDIT_W*p +: CREDIT_W])
                    - (issue ? CREDIT_COUNT_W'(need[p]) : '0);
      end
    end
  end

  // quarters due across the flit boundary
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      due       <= 3'd0;
      due_group <= 2'd0;
    end else if (issue) begin
      due       <= slot_due[SLOTS];
      due_group <= slot_due_group[SLOTS];
    end
  end

  // ==========================================================================
  // Decode register
  // ==========================================================================

  logic [SLOT_W-1:0] bus_data        [SLOTS];
  logic [1:0]        bus_kind        [SLOTS];
  logic [1:0]        bus_quarter     [SLOTS];
  logic              bus_first       [SLOTS];
  logic [1:0]        bus_first_hops  [SLOTS];
  logic              bus_second      [SLOTS];
  logic [1:0]        bus_second_hops [SLOTS];

  // The slot data and hop counts load in every cycle. Only the kind and the
  // two destination tags are cleared when no flit issues.
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      bus_data[s]        <= head_flit[SLOT_W*s +: SLOT_W];
      bus_quarter[s]     <= lane_quarter[s];
      bus_first_hops[s]  <= lane_first_hops[s];
      bus_second_hops[s] <= lane_second_hops[s];
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (!rst_n || !issue) begin
        bus_kind[s]   <= LANE_NONE;
        bus_first[s]  <= 1'b0;
        bus_second[s] <= 1'b0;
      end else begin
        bus_kind[s]   <= lane_kind[s];
        bus_first[s]  <= lane_first[s];
        bus_second[s] <= lane_second[s];
      end
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_lane
    assign slot_bus[LANE_W*s +: LANE_W] = {bus_second_hops[s],
                                           bus_second[s],
                                           bus_first_hops[s],
                                           bus_first[s],
                                           bus_quarter[s],
                                           bus_kind[s],
                                           bus_data[s]};
  end

  // reserved headers of the issued flit
  always_ff @(posedge clk) begin
    if (!rst_n || !issue) begin
      drops <= 3'd0;
    end else begin
      drops <= 3'(lane_reserved[0]) + 3'(lane_reserved[1])
             + 3'(lane_reserved[2]) + 3'(lane_reserved[3]);
    end
  end

endmodule
