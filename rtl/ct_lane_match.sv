// Lane way match and forwarding select

module ct_lane_match
  import ct_pkg::*;
  import ct_lane_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  input  op_t                     syndrome_op,
  input  request_t                syndrome_request,
  input  logic [SIGNATURE_BITS-1:0] syndrome_signature,
  input  logic                    syndrome_direction,
  input  logic [31:0]             syndrome_end,
  input  logic [RECORD_BITS-1:0]  read_record [2],
  input  logic [1:0]              read_single,
  input  logic [1:0]              read_double,
  input  logic [7:0]              epoch,

  input  logic [1:0]              near_match,
  input  logic [1:0]              update_match,
  input  logic [1:0]              written_match,
  input  record_t                 update_record,
  input  record_t                 written_record,

  output op_t                     match_op,
  output logic                    match_writes,
  output record_t                 match_record,
  output logic [7:0]              match_checks,
  output logic                    match_near,
  output logic                    match_hit,
  output segment_t                match_segment,
  output logic                    match_victim,

  output logic                    miss_push,
  output miss_t                   miss_message,
  output logic                    hit_event,
  output logic                    miss_event,
  output logic [1:0]              corrected_count,
  output logic [1:0]              uncorrectable_count
);

  record_t                  way_record [2];
  logic [1:0]               usable;
  logic [1:0]               owns;
  logic                     found;
  logic                     found_way;
  logic [1:0]               match_usable;
  logic [7:0]               match_ages [2];
  logic [7:0]               behind [2];
  logic                     writes;
  logic                     target_way;
  logic                     is_lookup;
  logic                     hit;
  logic [CODEWORD_BITS-1:0] payload;
  record_t                  installed_record;
  record_t                  hit_record;
  record_t                  next_record;
  segment_t                 segment;
  logic                     match_clk;

  assign is_lookup = syndrome_op.valid & syndrome_op.lookup;
  assign payload   = syndrome_request[CODEWORD_BITS-1:0];

  // Find the way that holds the session
  for (genvar w = 0; w < 2; w++) begin : g_way
    assign way_record[w] = record_t'(read_record[w]);
    assign usable[w]     = way_record[w].valid & ~read_double[w];
    assign owns[w]       = usable[w] & (way_record[w].signature == syndrome_signature);
  end

  assign found     = owns[0] | owns[1];
  assign found_way = ~owns[0];
  assign hit       = is_lookup & found;

  // Decide whether the operation writes, and where
  always_comb begin
    if (syndrome_op.lookup) begin
      writes     = found;
      target_way = found_way;
    end else begin
      unique case (syndrome_op.opcode)
        OP_INSTALL: begin
          writes     = ~found;
          target_way = 1'b0;
        end
        OP_DELETE: begin
          writes     = found;
          target_way = found_way;
        end
        default: begin
          writes     = 1'b1;
          target_way = syndrome_op.way;
        end
      endcase
    end
  end

  // Take the newest copy of the hit record: the write stage, the written copy or the SRAM
  always_comb begin
    if (update_match[found_way]) begin
      hit_record = update_record;
    end else if (written_match[found_way]) begin
      hit_record = written_record;
    end else begin
      hit_record = way_record[found_way];
    end
  end

  always_comb begin
    installed_record       = record_t'(payload[RECORD_BITS-1:0]);
    installed_record.valid = 1'b1;
  end

  always_comb begin
    if (syndrome_op.lookup) begin
      next_record = hit_record;
    end else begin
      unique case (syndrome_op.opcode)
        OP_INSTALL: next_record = installed_record;
        OP_DELETE:  next_record = '0;
        default:    next_record = record_t'(payload[RECORD_BITS-1:0]);
      endcase
    end
  end

  assign segment.tag         = syndrome_request.tag;
  assign segment.handle      = syndrome_request.handle;
  assign segment.control.ack = syndrome_request.flags[F_ACK];
  assign segment.control.rst = syndrome_request.flags[F_RST];
  assign segment.control.syn = syndrome_request.flags[F_SYN];
  assign segment.control.fin = syndrome_request.flags[F_FIN];
  assign segment.direction   = syndrome_direction;
  assign segment.seq         = syndrome_request.seq;
  assign segment.ack         = syndrome_request.ack;
  assign segment.segment_end = syndrome_end;

  // Register the match
  always_ff @(posedge clk) begin
    if (reset) begin
      match_op     <= '0;
      match_writes <= 1'b0;
    end else begin
      match_op.valid  <= syndrome_op.valid;
      match_op.lookup <= syndrome_op.lookup;
      match_op.opcode <= syndrome_op.opcode;
      match_op.way    <= target_way;
      match_op.set    <= syndrome_op.set;
      match_writes    <= syndrome_op.valid & writes;
    end
  end

  ct_clock_gate u_match_gate (
    .clk         (clk),
    .enable      (syndrome_op.valid | reset),
    .test_enable (scan_en),
    .gated_clk   (match_clk)
  );

  always_ff @(posedge match_clk) begin
    match_record  <= next_record;
    match_checks  <= payload[CODEWORD_BITS-1:RECORD_BITS];
    match_near    <= near_match[found_way] & found & syndrome_op.lookup;
    match_hit     <= found;
    match_segment <= segment;
    match_usable  <= usable;
    match_ages[0] <= way_record[0].age;
    match_ages[1] <= way_record[1].age;
  end

  // Choose an install's way a cycle later, a free way first, else the older one
  assign behind[0] = epoch - match_ages[0];
  assign behind[1] = epoch - match_ages[1];

  always_comb begin
    if (!match_usable[0]) begin
      match_victim = 1'b0;
    end else if (!match_usable[1]) begin
      match_victim = 1'b1;
    end else begin
      match_victim = behind[1] > behind[0];
    end
  end

  // Queue a miss message at once
  assign miss_push                 = is_lookup & ~found;
  assign miss_message.set          = syndrome_op.set;
  assign miss_message.direction    = syndrome_direction;
  assign miss_message.flags        = syndrome_request.flags;
  assign miss_message.seq          = syndrome_request.seq;
  assign miss_message.tuple        = syndrome_request.tuple;

  // Count lookups and the errors of both ways read
  assign hit_event           = hit;
  assign miss_event          = miss_push;
  assign corrected_count     = syndrome_op.valid ? 2'(read_single[0]) + 2'(read_single[1]) : 2'd0;
  assign uncorrectable_count = syndrome_op.valid ? 2'(read_double[0]) + 2'(read_double[1]) : 2'd0;

endmodule
