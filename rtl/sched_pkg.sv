// ============================================================================
// sched_pkg.sv : scheduler sizes and field layouts
// ============================================================================

package sched_pkg;

  // ---------------------------------------------------------------- sizes
  localparam int QUEUES_PER_PORT = 16;
  localparam int SLICES          = 4;
  localparam int PORTS           = 8;
  localparam int CLASSES         = 8;
  localparam int QUEUES          = PORTS * QUEUES_PER_PORT;

  // ------------------------------------------------------------ widths
  localparam int QUEUE_BITS      = 7;
  localparam int LENGTH_BITS     = 12;
  localparam int DEFICIT_BITS    = 17;
  localparam int TOKEN_BITS      = 17;
  localparam int QUANTUM_BITS    = 16;
  localparam int TIME_BITS       = 28;
  localparam int CREDIT_BITS     = 8;
  localparam int RING_ADDR_BITS  = 14;

  // ------------------------------------------------------ link widths
  localparam int EVENT_BITS      = 20;
  localparam int GRANT_BITS      = 20;
  localparam int PFC_BITS        = 25;
  localparam int SLICE_PFC_BITS  = 23;
  localparam int PROFILE_BITS    = 64;

  // ------------------------------------------------------- refill sweep
  localparam int IDLE_VISITS     = 8;
  localparam int SWEEP_CYCLES    = 2 * (QUEUES + IDLE_VISITS);

  // ------------------------------------------------------- timebase
  localparam logic [11:0] TIME_STEP_RESET = 12'h3AD;

endpackage
