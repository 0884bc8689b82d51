// ---------------------------------------------------------------
// ers_pkg.sv  Shared widths and field positions
// ---------------------------------------------------------------

package ers_pkg;

  // ---------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------
  localparam int SEQ_BITS    = 16;
  localparam int ENTRY_BITS  = 10;
  localparam int FLIT_BITS   = 512;
  localparam int HDR_BITS    = 64;
  localparam int META_BITS   = 64;
  localparam int DESC_BITS   = 26;
  localparam int STAMP_BITS  = 16;
  localparam int SRTT_BITS   = 19;
  localparam int LIMIT_BITS  = 11;
  localparam int RATE_BITS   = 17;
  localparam int BURST_BITS  = 8;
  localparam int QUEUE_BITS  = 5;
  localparam int CREDITS     = 32;
  localparam int ENTRIES     = 1024;

  // ---------------------------------------------------------------
  // Header and metadata fields
  // ---------------------------------------------------------------
  // A metadata word is the header with the grant timestamp in bits 63:48.
  // Bit 23, the replay flag of a header, is always zero in the store.
  localparam int F_SEQ       = 0;
  localparam int F_QUEUE     = 16;
  localparam int F_SOP       = 21;
  localparam int F_EOP       = 22;
  localparam int F_REPLAY    = 23;
  localparam int F_INFO      = 24;
  localparam int F_STAMP     = 48;

endpackage
