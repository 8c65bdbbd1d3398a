// --------------------------------------------------------------------
// jfa_pkg.sv
// Shared parameters, types and codes
// --------------------------------------------------------------------

`ifndef JFA_TAG_DEPTH
`define JFA_TAG_DEPTH 4
`endif

package jfa_pkg;

  // ------------------------------------------------------------------
  // Module sizes
  // ------------------------------------------------------------------

  localparam int CHIPS            = 16;
  localparam int ROWS             = 2;
  localparam int ROW_CHIPS        = 8;
  localparam int TAG_DEPTH        = `JFA_TAG_DEPTH;
  localparam int LINES            = 256;

  // ------------------------------------------------------------------
  // FIFO and slots
  // ------------------------------------------------------------------

  localparam int FIFO_WORDS       = 512;
  localparam int SLOT_WORDS       = 128;
  localparam int SLOTS            = FIFO_WORDS / SLOT_WORDS;
  localparam int ADDRESS_BITS     = 9;
  localparam int POINTER_BITS     = ADDRESS_BITS + 1;
  localparam int WORD_BITS        = 7;
  localparam int SLOT_BITS        = 2;
  localparam int DATA_BITS        = 32;

  // ------------------------------------------------------------------
  // Link packet
  // ------------------------------------------------------------------

  localparam int PIXEL_BITS       = 16;
  localparam int HEADER_WORDS     = 3;
  localparam int LINE_PIXELS      = 256;
  localparam int PACKET_WORDS     = HEADER_WORDS + LINE_PIXELS + 1;

  localparam logic [15:0] CRC_POLYNOMIAL = 16'h1021;
  localparam logic [15:0] CRC_INITIAL    = 16'hFFFF;

  // ------------------------------------------------------------------
  // Tag queue
  // ------------------------------------------------------------------

  // Johnson pointers take 2 x TAG_DEPTH states in TAG_DEPTH bits.
  localparam int TAG_POINTER_BITS = TAG_DEPTH;
  localparam int TAG_LEVEL_BITS   = 3;

  typedef struct packed {
    logic [15:0] frame;
    logic        counter;
    logic [7:0]  line;
    logic [1:0]  slot;
    logic        crc_ok;
    logic        length_ok;
  } jfa_tag_t;

  localparam int TAG_BITS         = $bits(jfa_tag_t);

  // ------------------------------------------------------------------
  // Reader status
  // ------------------------------------------------------------------

  typedef enum logic [1:0] {
    STATUS_NONE  = 2'd0,
    STATUS_MATCH = 2'd1,
    STATUS_NEWER = 2'd2
  } jfa_status_t;

  // ------------------------------------------------------------------
  // Configuration shadows
  // ------------------------------------------------------------------

  typedef struct packed {
    logic        run;
    logic [1:0]  format;
    logic [15:0] chip_enable;
    logic [15:0] timeout;
  } jfa_core_config_t;

  localparam int CORE_CONFIG_BITS = $bits(jfa_core_config_t);
  localparam int LINK_CONFIG_BITS = POINTER_BITS;

  localparam logic [9:0] PAUSE_THRESHOLD_RESET = 10'd320;

  // ------------------------------------------------------------------
  // Domain settle counts
  // ------------------------------------------------------------------

  localparam int CORE_SETTLE      = 32;
  localparam int LINK_SETTLE      = 8;
  localparam int REG_SETTLE       = 8;

endpackage
