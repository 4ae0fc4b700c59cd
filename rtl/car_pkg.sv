// Sizes and record fields shared by the rasterizer units.
package car_pkg;

  // SIZING
  localparam int ACTIVE_EDGES    = 64;  // allowed 40 to 64, set by trial synthesis
  localparam int GROUP_SIZE      = 8;   // entries per parity group
  localparam int GROUPS          = ACTIVE_EDGES / GROUP_SIZE;
  localparam int LAYERS          = 4;
  localparam int SRAMS           = 8;
  localparam int LINES           = 512;
  localparam int SPANS           = 128;
  localparam int PIXELS_PER_SPAN = 16;
  localparam int X_RIGHT         = 2048;

  // EDGE RECORD
  localparam int COL_LSB   = 0;
  localparam int LINE_LSB  = 11;
  localparam int LEN_LSB   = 20;
  localparam int SLOPE_LSB = 29;
  localparam int POL_BIT   = 31;

  localparam logic [1:0] SLOPE_VERTICAL = 2'd0;
  localparam logic [1:0] SLOPE_PLUS45   = 2'd1;  // x grows by one per line
  localparam logic [1:0] SLOPE_MINUS45  = 2'd2;  // x falls by one per line
  localparam logic [1:0] SLOPE_RIGHT    = 2'd3;  // vertical edge at x = 2048

endpackage
