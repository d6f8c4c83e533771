// ============================================================================
// rdu_pkg.sv   Tulcea-RDU parameters, encodings and field widths
// ============================================================================

package rdu_pkg;

  // sizes
  localparam int WB_DEPTH     = 8;
  localparam int STAGE_DEPTH  = 32;
  localparam int QUEUE_DEPTH  = 8;
  localparam int SCAN_CHAINS  = 8;
  localparam int LINES        = 64;
  localparam int CORES        = 16;
  localparam int PARTITIONS   = 4;
  localparam int INGRESS_FLITS = 64;
  localparam int LINK_CREDITS = 64;

  // widths
  localparam int ID_W         = 10;
  localparam int LOCAL_ID_W   = 8;
  localparam int CORE_W       = 4;
  localparam int LINE_W       = 46;
  localparam int STATE_W      = 4;
  localparam int LINE_IDX_W   = 6;
  localparam int FLIT_W       = 512;
  localparam int SLOT_W       = 128;
  localparam int LANE_W       = 138;
  localparam int BUS_W        = 4 * LANE_W;
  localparam int CREDIT_W     = 3;
  localparam int CREDIT_BUS_W = 4 * CREDIT_W;
  localparam int BEAT_W       = 256;
  localparam int HEADER_W     = 32;
  localparam int RING_ADDR_W  = 6;
  localparam int RING_NODE_W  = 3;
  localparam int RING_DATA_W  = 32;

  // slot header fields
  localparam int HDR_KIND_HI  = 127;
  localparam int HDR_KIND_LO  = 125;
  localparam int HDR_COUNT_HI = 124;
  localparam int HDR_COUNT_LO = 123;
  localparam int HDR_SPARE    = 122;
  localparam int HDR_ID_HI    = 121;
  localparam int HDR_ID_LO    = 112;
  localparam int HDR_STATE_HI = 111;
  localparam int HDR_STATE_LO = 108;

  // header kinds
  localparam logic [2:0] KIND_NULL    = 3'd0;
  localparam logic [2:0] KIND_DATA    = 3'd1;
  localparam logic [2:0] KIND_COMP    = 3'd2;
  localparam logic [2:0] KIND_PARTIAL = 3'd3;

  // slot bus lane fields
  localparam int LANE_KIND_LO     = 128;
  localparam int LANE_QUARTER_LO  = 130;
  localparam int LANE_FIRST_VALID = 132;
  localparam int LANE_FIRST_HOPS  = 133;
  localparam int LANE_SECOND_VALID = 135;
  localparam int LANE_SECOND_HOPS = 136;

  localparam logic [1:0] LANE_NONE    = 2'd0;
  localparam logic [1:0] LANE_DATA    = 2'd1;
  localparam logic [1:0] LANE_COMP    = 2'd2;
  localparam logic [1:0] LANE_QUARTER = 2'd3;

  // core port beat kinds
  localparam logic [1:0] BEAT_DATA    = 2'd0;
  localparam logic [1:0] BEAT_COMP    = 2'd1;

  // tracker entry kinds
  localparam logic [1:0] TRK_READ     = 2'd0;
  localparam logic [1:0] TRK_DATALESS = 2'd1;
  localparam logic [1:0] TRK_WB       = 2'd2;

  // register map
  localparam logic [5:0] REG_ID        = 6'h00;
  localparam logic [5:0] REG_SCRATCH   = 6'h01;
  localparam logic [5:0] REG_FLITS     = 6'h02;
  localparam logic [5:0] REG_DROPS     = 6'h03;
  localparam logic [5:0] REG_STATUS    = 6'h04;
  localparam logic [5:0] REG_RESPONSES = 6'h02;
  localparam logic [5:0] REG_ERRORS    = 6'h03;
  localparam logic [5:0] REG_OCCUPANCY = 6'h04;
  localparam logic [5:0] REG_HELD      = 6'h05;

  localparam logic [31:0] TOP_ID_VALUE  = 32'h5244_0100;
  localparam logic [31:0] PART_ID_VALUE = 32'h5244_0200;

endpackage
