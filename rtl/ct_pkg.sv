// Perlis-CT shared definitions

package ct_pkg;

  // Sizes
  localparam int LANES            = 8;
  localparam int LANE_QUEUE_DEPTH = 8;
  localparam int TAG_BITS         = 6;
  localparam int ROB_ENTRIES      = 64;
  localparam int DESC_BITS        = 224;
  localparam int VERDICT_BITS     = 24;
  localparam int MESSAGE_BITS     = 160;
  localparam int BEAT_BITS        = 80;
  localparam int RECORD_BITS      = 120;
  localparam int CODEWORD_BITS    = 128;
  localparam int SIGNATURE_BITS   = 34;
  localparam int SETS             = 256;
  localparam int SET_BITS         = 8;
  localparam int RING_BITS        = 47;
  localparam int LANE_SCAN_CHAINS = 20;
  localparam int TOP_SCAN_CHAINS  = 32;
  localparam int SCAN_CHAINS      = TOP_SCAN_CHAINS + LANES * LANE_SCAN_CHAINS;

  // Link credits
  localparam int VERDICT_CREDITS  = 4;
  localparam int MISS_CREDITS     = 2;
  localparam int INSTALL_CREDITS  = 4;

  // Descriptor fields
  localparam int D_SRC_ADDR = 0;
  localparam int D_DST_ADDR = 32;
  localparam int D_SRC_PORT = 64;
  localparam int D_DST_PORT = 80;
  localparam int D_PROTO    = 96;
  localparam int D_SEQ      = 104;
  localparam int D_ACK      = 136;
  localparam int D_WINDOW   = 168;
  localparam int D_FLAGS    = 184;
  localparam int D_LENGTH   = 192;
  localparam int D_HANDLE   = 208;

  // TCP flag bits
  localparam int F_FIN = 0;
  localparam int F_SYN = 1;
  localparam int F_RST = 2;
  localparam int F_PSH = 3;
  localparam int F_ACK = 4;

  // Verdict results (code bits 3:0)
  localparam logic [3:0] R_ACCEPT      = 4'd1;
  localparam logic [3:0] R_MISS        = 4'd2;
  localparam logic [3:0] R_DROP_WINDOW = 4'd3;
  localparam logic [3:0] R_DROP_STATE  = 4'd4;
  localparam logic [3:0] R_CHALLENGE   = 4'd5;

  // Connection states (code bits 7:4 and record)
  localparam logic [3:0] S_NONE        = 4'd0;
  localparam logic [3:0] S_SYN_SENT    = 4'd1;
  localparam logic [3:0] S_SYN_RECV    = 4'd2;
  localparam logic [3:0] S_ESTABLISHED = 4'd3;
  localparam logic [3:0] S_FIN_WAIT_O  = 4'd4;
  localparam logic [3:0] S_FIN_WAIT_R  = 4'd5;
  localparam logic [3:0] S_LAST_ACK    = 4'd6;
  localparam logic [3:0] S_TIME_WAIT   = 4'd7;
  localparam logic [3:0] S_CLOSED      = 4'd8;

  // Record fields (data bits of a codeword)
  localparam int C_VALID     = 0;
  localparam int C_STATE     = 1;
  localparam int C_ORIG      = 5;
  localparam int C_AGE       = 6;
  localparam int C_NEXT_SEQ0 = 14;
  localparam int C_NEXT_SEQ1 = 46;
  localparam int C_WSCALE0   = 78;
  localparam int C_WSCALE1   = 82;
  localparam int C_SIGNATURE = 86;

  // Install message fields
  localparam logic [1:0] OP_INSTALL   = 2'd0;
  localparam logic [1:0] OP_DELETE    = 2'd1;
  localparam logic [1:0] OP_RAW_WRITE = 2'd2;
  localparam int I_OPCODE  = 0;
  localparam int I_LANE    = 2;
  localparam int I_SET     = 5;
  localparam int I_WAY     = 13;
  localparam int I_PAYLOAD = 16;

  // Miss message fields
  localparam int M_TUPLE     = 0;
  localparam int M_SEQ       = 104;
  localparam int M_FLAGS     = 136;
  localparam int M_DIRECTION = 144;
  localparam int M_LANE      = 145;
  localparam int M_SET       = 148;

  // Ring frame fields
  localparam logic [1:0] RING_NOP   = 2'd0;
  localparam logic [1:0] RING_READ  = 2'd1;
  localparam logic [1:0] RING_WRITE = 2'd2;
  localparam int G_OP     = 0;
  localparam int G_NODE   = 2;
  localparam int G_ADDR   = 6;
  localparam int G_DATA   = 12;
  localparam int G_STATUS = 44;

  // Ring status bits
  localparam int G_ANSWERED = 44;
  localparam int G_BUSY     = 45;
  localparam int G_ERROR    = 46;

  // Ring node numbers
  localparam logic [3:0] NODE_TOP  = 4'd0;
  localparam logic [3:0] NODE_LANE = 4'd1;

  typedef struct packed {
    logic [SIGNATURE_BITS-1:0] signature;
    logic [3:0]                wscale1;
    logic [3:0]                wscale0;
    logic [31:0]               next_seq1;
    logic [31:0]               next_seq0;
    logic [7:0]                age;
    logic                      orig;
    logic [3:0]                state;
    logic                      valid;
  } record_t;

  function automatic logic [15:0] rotl16(input logic [15:0] value, input int amount);
    rotl16 = (value << amount) | (value >> (16 - amount));
  endfunction

  function automatic logic [SIGNATURE_BITS-1:0] rotl34(input logic [SIGNATURE_BITS-1:0] value, input int amount);
    rotl34 = (value << amount) | (value >> (SIGNATURE_BITS - amount));
  endfunction

  // Direction-independent hash of the two endpoints
  function automatic logic [15:0] endpoint_hash(input logic [DESC_BITS-1:0] desc);
    logic [47:0] mixed;
    mixed[31:0]  = desc[D_SRC_ADDR +: 32] ^ desc[D_DST_ADDR +: 32];
    mixed[47:32] = desc[D_SRC_PORT +: 16] ^ desc[D_DST_PORT +: 16];
    endpoint_hash = mixed[15:0] ^ rotl16(mixed[31:16], 5) ^ rotl16(mixed[47:32], 11);
  endfunction

  function automatic logic [2:0] lane_of(input logic [DESC_BITS-1:0] desc);
    logic [15:0] hash;
    hash = endpoint_hash(desc);
    lane_of = hash[2:0];
  endfunction

  function automatic logic [SET_BITS-1:0] set_of(input logic [DESC_BITS-1:0] desc);
    logic [15:0] hash;
    hash = endpoint_hash(desc);
    set_of = hash[10:3];
  endfunction

  // Direction bit: 1 when the source endpoint is the higher one
  function automatic logic direction_of(input logic [DESC_BITS-1:0] desc);
    logic [47:0] source_key;
    logic [47:0] destination_key;
    source_key      = {desc[D_SRC_ADDR +: 32], desc[D_SRC_PORT +: 16]};
    destination_key = {desc[D_DST_ADDR +: 32], desc[D_DST_PORT +: 16]};
    direction_of = source_key > destination_key;
  endfunction

  function automatic logic [103:0] canonical_tuple(input logic [DESC_BITS-1:0] desc, input logic direction);
    logic [103:0] tuple;
    if (direction) begin
      tuple[31:0]  = desc[D_DST_ADDR +: 32];
      tuple[63:32] = desc[D_SRC_ADDR +: 32];
      tuple[79:64] = desc[D_DST_PORT +: 16];
      tuple[95:80] = desc[D_SRC_PORT +: 16];
    end else begin
      tuple[31:0]  = desc[D_SRC_ADDR +: 32];
      tuple[63:32] = desc[D_DST_ADDR +: 32];
      tuple[79:64] = desc[D_SRC_PORT +: 16];
      tuple[95:80] = desc[D_DST_PORT +: 16];
    end
    tuple[103:96] = desc[D_PROTO +: 8];
    canonical_tuple = tuple;
  endfunction

  function automatic logic [SIGNATURE_BITS-1:0] signature_of_tuple(input logic [103:0] tuple);
    signature_of_tuple = tuple[33:0]
                       ^ rotl34(tuple[67:34], 7)
                       ^ rotl34(tuple[101:68], 19)
                       ^ {32'd0, tuple[103:102]};
  endfunction

  function automatic logic [SIGNATURE_BITS-1:0] signature_of(input logic [DESC_BITS-1:0] desc);
    signature_of = signature_of_tuple(canonical_tuple(desc, direction_of(desc)));
  endfunction

  // Hamming position of data bit index: the index-th integer from 3 up that is no power of two
  function automatic logic [6:0] ecc_position(input int index);
    int position;
    int count;
    position = 3;
    count = 0;
    for (int candidate = 3; candidate < 128; candidate++) begin
      if ((candidate & (candidate - 1)) != 0) begin
        if (count == index) begin
          position = candidate;
        end
        count++;
      end
    end
    ecc_position = 7'(position);
  endfunction

  function automatic logic [6:0] ecc_checks(input logic [RECORD_BITS-1:0] data);
    logic [6:0] checks;
    checks = '0;
    for (int index = 0; index < RECORD_BITS; index++) begin
      checks = checks ^ (ecc_position(index) & {7{data[index]}});
    end
    ecc_checks = checks;
  endfunction

  // Codeword: data in 119:0, Hamming checks in 126:120, overall parity in 127
  function automatic logic [CODEWORD_BITS-1:0] ecc_encode(input logic [RECORD_BITS-1:0] data);
    logic [6:0] checks;
    checks = ecc_checks(data);
    ecc_encode = {^{data, checks}, checks, data};
  endfunction

  // Syndrome: bit 7 is the overall parity error, bits 6:0 the Hamming syndrome
  function automatic logic [7:0] ecc_syndrome(input logic [CODEWORD_BITS-1:0] codeword);
    ecc_syndrome = {^codeword, ecc_checks(codeword[RECORD_BITS-1:0]) ^ codeword[126:120]};
  endfunction

  function automatic logic [RECORD_BITS-1:0] ecc_correct(input logic [CODEWORD_BITS-1:0] codeword,
                                                         input logic [7:0] syndrome);
    logic [RECORD_BITS-1:0] data;
    data = codeword[RECORD_BITS-1:0];
    for (int index = 0; index < RECORD_BITS; index++) begin
      if (syndrome[7] && syndrome[6:0] == ecc_position(index)) begin
        data[index] = ~data[index];
      end
    end
    ecc_correct = data;
  endfunction

  function automatic logic ecc_single(input logic [7:0] syndrome);
    ecc_single = syndrome[7];
  endfunction

  function automatic logic ecc_double(input logic [7:0] syndrome);
    ecc_double = !syndrome[7] && (syndrome[6:0] != 7'd0);
  endfunction

endpackage
