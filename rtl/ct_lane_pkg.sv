// Perlis-CT lane definitions

package ct_lane_pkg;

  import ct_pkg::*;

  // Storage sizes
  // The input register holds one of the LANE_QUEUE_DEPTH descriptors that the credits allow,
  // so the queue behind it has one entry fewer.
  localparam int QUEUE_ENTRIES      = LANE_QUEUE_DEPTH - 1;
  localparam int VERDICT_FIFO_DEPTH = 8;
  localparam int MISS_FIFO_DEPTH    = 4;
  localparam int INSTALL_SLOTS      = INSTALL_CREDITS / 2;

  // Lane counters, from address 0x10 up
  localparam int LANE_COUNTERS       = 9;
  localparam int K_LOOKUPS           = 0;
  localparam int K_HITS              = 1;
  localparam int K_MISSES            = 2;
  localparam int K_WINDOW_DROPS      = 3;
  localparam int K_STATE_DROPS       = 4;
  localparam int K_ECC_CORRECTED     = 5;
  localparam int K_ECC_UNCORRECTABLE = 6;
  localparam int K_INSTALLS          = 7;
  localparam int K_STALLS            = 8;

  // Lane register addresses
  localparam logic [5:0] A_CONFIG     = 6'h00;
  localparam logic [5:0] A_ECC_INJECT = 6'h01;
  localparam logic [5:0] A_EPOCH      = 6'h02;
  localparam logic [5:0] A_LANE       = 6'h03;

  localparam logic [3:0] AGE_SHIFT_RESET = 4'd10;

  // Descriptor fields that a lane keeps (the window is not read)
  typedef struct packed {
    logic [TAG_BITS-1:0] tag;
    logic [15:0]         handle;
    logic [15:0]         length;
    logic [7:0]          flags;
    logic [31:0]         ack;
    logic [31:0]         seq;
    logic [103:0]        tuple;
  } packet_t;

  // Packet fields past the read, with an install's payload in bits 127:0
  typedef struct packed {
    logic [TAG_BITS-1:0] tag;
    logic [15:0]         handle;
    logic [7:0]          flags;
    logic [31:0]         ack;
    logic [31:0]         seq;
    logic [103:0]        tuple;
  } request_t;

  // Session key of a packet
  typedef struct packed {
    logic [SET_BITS-1:0]       set;
    logic [SIGNATURE_BITS-1:0] signature;
    logic                      direction;
  } key_t;

  // Operation in the lane pipeline
  typedef struct packed {
    logic                valid;
    logic                lookup;
    logic [1:0]          opcode;
    logic                way;
    logic [SET_BITS-1:0] set;
  } op_t;

  // TCP flags that the state machine and the window check read
  typedef struct packed {
    logic ack;
    logic rst;
    logic syn;
    logic fin;
  } control_t;

  // Packet fields for the window check and the verdict
  typedef struct packed {
    logic [TAG_BITS-1:0] tag;
    logic [15:0]         handle;
    control_t            control;
    logic                direction;
    logic [31:0]         seq;
    logic [31:0]         ack;
    logic [31:0]         segment_end;
  } segment_t;

  // Miss message as held in a lane (the lane number is added at the port)
  typedef struct packed {
    logic [SET_BITS-1:0] set;
    logic                direction;
    logic [7:0]          flags;
    logic [31:0]         seq;
    logic [103:0]        tuple;
  } miss_t;

  // Results of the window rules for one record
  typedef struct packed {
    logic sequence_ok;
    logic sequence_exact;
    logic acknowledgment_ok;
    logic acknowledgment_exact;
    logic end_ahead;
  } window_result_t;

  // Take the kept fields from a stream bus
  function automatic packet_t packet_of(input logic [DESC_BITS+TAG_BITS-1:0] bus);
    packet_t packet;
    packet.tag    = bus[DESC_BITS +: TAG_BITS];
    packet.handle = bus[D_HANDLE +: 16];
    packet.length = bus[D_LENGTH +: 16];
    packet.flags  = bus[D_FLAGS +: 8];
    packet.ack    = bus[D_ACK +: 32];
    packet.seq    = bus[D_SEQ +: 32];
    packet.tuple  = bus[D_PROTO + 7:0];
    return packet;
  endfunction

  // Rebuild a descriptor for the shared hash functions
  function automatic logic [DESC_BITS-1:0] descriptor_of(input packet_t packet);
    logic [DESC_BITS-1:0] descriptor;
    descriptor                   = '0;
    descriptor[D_PROTO + 7:0]    = packet.tuple;
    descriptor[D_SEQ +: 32]      = packet.seq;
    descriptor[D_ACK +: 32]      = packet.ack;
    descriptor[D_FLAGS +: 8]     = packet.flags;
    descriptor[D_LENGTH +: 16]   = packet.length;
    descriptor[D_HANDLE +: 16]   = packet.handle;
    return descriptor;
  endfunction

endpackage
