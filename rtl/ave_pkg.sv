// Alderney-AVE shared types

package ave_pkg;

  // sizes
  localparam int N_BUILDERS = 8;
  localparam int SLOTS = 64;
  localparam int SLOT_W = 6;
  localparam int BANKS = 8;
  localparam int ROW_W = 8;
  localparam int TAG_W = 8;
  localparam int TAGS = 256;
  localparam int INDEX_W = 5;
  localparam int MAX_BEATS = 16;
  localparam int SCAN_CHAINS = 40;

  // result kinds
  localparam logic [1:0] KIND_RESULT = 2'd0;
  localparam logic [1:0] KIND_HOST_RESET = 2'd1;
  localparam logic [1:0] KIND_CUT = 2'd2;
  localparam logic [1:0] KIND_STATUS = 2'd3;

  // one request element as it crosses into the core
  typedef struct packed {
    logic        valid;
    logic [1:0]  opcode;
    logic [15:0] dest;
    logic [47:0] offset;
    logic [63:0] operand;
  } element_t;

  // one request beat in the crossing FIFO; a configuration beat carries
  // its command in element[0].operand[11:0]
  typedef struct packed {
    element_t [1:0] element;
    logic        first;
    logic        last;
    logic        cut;
    logic        kind;
    logic [15:0] batch_tag;
  } beat_t;

  // closed builder, one packet
  typedef struct packed {
    logic [15:0]                  dest;
    logic [SLOT_W-1:0]            slot;
    logic [3:0]                   count;
    logic [7:0][INDEX_W-1:0]      index;
  } descriptor_t;

  // element map word, addressed by packet tag
  typedef struct packed {
    logic [77:0]                  reserved;
    logic [7:0][INDEX_W-1:0]      index;
    logic [3:0]                   count;
    logic [SLOT_W-1:0]            slot;
  } map_entry_t;

  // request bank word, also the packet slot word
  typedef struct packed {
    logic [13:0] reserved;
    logic [1:0]  opcode;
    logic [47:0] offset;
    logic [63:0] operand;
  } element_word_t;

  // status counter events, one pulse per event; packet_sent counts the
  // packet starts of one transferred beat (0 to 2)
  typedef struct packed {
    logic batch_started;
    logic batch_done;
    logic [1:0] packet_sent;
    logic response_accepted;
    logic response_dropped;
    logic batch_host_reset;
    logic batch_cut;
    logic batch_empty;
    logic builder_evicted;
  } events_t;

endpackage
