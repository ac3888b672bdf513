// Latencies and register map of the PIC
package pic_pkg;

  // Datapath latencies in clk cycles
  // An advance in cycle c gives its replica sample in cycle c + LANE_LATENCY.
  localparam int LANE_LATENCY = 4;
  // Combiner inputs in cycle c give their cancel value in cycle c + COMBINER_LATENCY.
  localparam int COMBINER_LATENCY = 5;
  // The contribution of an advance in cycle c is in the accumulators from cycle
  // c + CORR_LATENCY on, so a dump asserted then or later includes it.
  localparam int CORR_LATENCY = 6;
  // A fetch granted in cycle c returns its word with code_valid in cycle c + CODE_READ_LATENCY.
  localparam int CODE_READ_LATENCY = 4;

  // Fixed sizes
  localparam int CORRELATOR_LANES = 3;

  // Register word addresses
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONFIG = 12'h001;
  localparam logic [11:0] ADDR_WEIGHT = 12'h002;
  localparam logic [11:0] ADDR_STATUS = 12'h003;
  localparam logic [11:0] ADDR_DROPPED = 12'h004;
  localparam logic [11:0] ADDR_BLOCKS = 12'h005;
  localparam logic [11:0] ADDR_WINDOW = 12'h006;
  localparam logic [11:0] ADDR_WINDOW_BLOCK = 12'h007;
  localparam logic [11:0] ADDR_CODE_REP = 12'h400;
  localparam logic [11:0] ADDR_CODE_COR = 12'h800;
  localparam logic [11:0] ADDR_RESIDUAL = 12'hC00;

  localparam logic [31:0] ID_VALUE = 32'h5049_4301;

endpackage
