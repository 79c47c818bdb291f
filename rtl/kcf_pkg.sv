// ============================================================================
// kcf_pkg.sv : sizes, formats and scaling constants
// ============================================================================

package kcf_pkg;

  // Sizes
  localparam int LANES        = 2;
  localparam int CHANNELS     = 8;
  localparam int GRID         = 32;
  localparam int STRIPE_BEATS = 130;
  localparam int STRIPES      = 32;

  // FFT lane
  localparam int LANE_LATENCY = 51;
  localparam int TW_BUS_WIDTH = 64;

  // Scaling schedule
  localparam int          FEAT_SHIFT  = 7;
  localparam logic [4:0]  FWD_MASK    = 5'b11111;
  localparam logic [4:0]  INV1_MASK   = 5'b01111;
  localparam logic [4:0]  INV2_MASK   = 5'b00011;
  localparam int          PROD_SHIFT  = 4;
  localparam int          ACC_SHIFT   = 6;
  localparam int          NORM_SHIFT  = ACC_SHIFT + 6;
  localparam int          ALPHA_FRAC  = 5;

  // Register reset values
  localparam logic [15:0] ETA_RESET    = 16'h051F;
  localparam logic [15:0] LAMBDA_RESET = 16'h0010;
  localparam logic [15:0] KW_RESET     = 16'h0800;

endpackage
