// Lane issue stage and read register

module ct_lane_issue
  import ct_pkg::*;
  import ct_lane_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,

  input  logic                      candidate_valid,
  input  packet_t                   candidate_packet,
  input  key_t                      candidate_key,
  input  logic                      candidate_repeat,
  output logic                      lookup_issue,
  output logic                      last_lookup_valid,

  input  logic                      install_valid,
  input  logic [1:0]                install_opcode,
  input  logic [SET_BITS-1:0]       install_set,
  input  logic                      install_way,
  input  logic [CODEWORD_BITS-1:0]  install_payload,
  output logic                      install_issue,

  input  op_t                       match_op,
  input  op_t                       check_op,
  input  op_t                       update_op,
  input  logic                      update_writes,

  input  logic                      verdict_sent,
  input  logic [1:0]                miss_released,

  output logic [1:0]                sram_enable,
  output logic                      sram_write,
  output logic [SET_BITS-1:0]       sram_address,
  output logic                      sram_sweep,
  output logic                      sweep_done,
  output logic                      stall,

  output op_t                       read_op,
  output op_t                       syndrome_op,
  output request_t                  syndrome_request,
  output logic [SIGNATURE_BITS-1:0] syndrome_signature,
  output logic                      syndrome_direction,
  output logic [31:0]               syndrome_end
);

  localparam int VERDICT_ROOM_BITS = $clog2(VERDICT_FIFO_DEPTH + 1);
  localparam int MISS_ROOM_BITS    = $clog2(MISS_FIFO_DEPTH + 1);

  logic                         write_grant;
  logic                         install_busy;
  logic                         install_grant;
  logic                         sweep_active;
  logic [SET_BITS-1:0]          sweep_set;
  logic                         sweep_grant;
  logic                         lookup_room;
  logic                         lookup_blocked;
  logic                         lookup_grant;
  logic [VERDICT_ROOM_BITS-1:0] verdict_room;
  logic [MISS_ROOM_BITS-1:0]    miss_room;
  logic [VERDICT_ROOM_BITS-1:0] verdict_room_kept;
  logic [VERDICT_ROOM_BITS-1:0] verdict_room_taken;
  logic [MISS_ROOM_BITS-1:0]    miss_room_kept;
  logic [MISS_ROOM_BITS-1:0]    miss_room_taken;
  op_t                          in_flight [5];

  logic                         read_clk;
  logic                         syndrome_clk;
  packet_t                      read_packet;
  logic [SIGNATURE_BITS-1:0]    read_signature;
  logic                         read_direction;
  packet_t                      install_packet;

  // Collect the operations issued in the last five cycles
  assign in_flight[0] = read_op;
  assign in_flight[1] = syndrome_op;
  assign in_flight[2] = match_op;
  assign in_flight[3] = check_op;
  assign in_flight[4] = update_op;

  // Hold an install while any operation in flight has its set
  always_comb begin
    install_busy = 1'b0;
    for (int i = 0; i < 5; i++) begin
      if (in_flight[i].valid && in_flight[i].set == install_set) begin
        install_busy = 1'b1;
      end
    end
  end

  // Hold a lookup while an install of its set waits or is in flight
  always_comb begin
    lookup_blocked = install_valid && (install_set == candidate_key.set);
    for (int i = 0; i < 5; i++) begin
      if (in_flight[i].valid && !in_flight[i].lookup && in_flight[i].set == candidate_key.set) begin
        lookup_blocked = 1'b1;
      end
    end
  end

  assign lookup_room = (verdict_room != '0) && (miss_room != '0);

  // Grant the port: write, install, sweep, lookup
  assign write_grant   = update_op.valid & update_writes;
  assign install_grant = ~write_grant & install_valid & ~install_busy;
  assign sweep_grant   = ~write_grant & ~install_grant & sweep_active;
  assign lookup_grant  = ~write_grant & ~install_grant & ~sweep_active
                       & candidate_valid & lookup_room & ~candidate_repeat & ~lookup_blocked;

  assign lookup_issue  = lookup_grant;
  assign install_issue = install_grant;
  assign stall         = candidate_valid & ~lookup_grant;

  // Drive the session cache port
  always_comb begin
    if (write_grant) begin
      sram_address = update_op.set;
    end else if (install_valid && !install_busy) begin
      sram_address = install_set;
    end else if (sweep_active) begin
      sram_address = sweep_set;
    end else begin
      sram_address = candidate_key.set;
    end
  end

  assign sram_write     = write_grant | sweep_grant;
  assign sram_sweep     = sweep_grant;
  assign sram_enable[0] = write_grant ? ~update_op.way : (install_grant | sweep_grant | lookup_grant);
  assign sram_enable[1] = write_grant ? update_op.way : (install_grant | sweep_grant | lookup_grant);

  // Sweep every set once after reset
  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_active <= 1'b1;
      sweep_set    <= '0;
      sweep_done   <= 1'b0;
    end else begin
      sweep_done <= sweep_grant & (sweep_set == '1);
      if (sweep_grant) begin
        sweep_set <= sweep_set + 1'b1;
        if (sweep_set == '1) begin
          sweep_active <= 1'b0;
        end
      end
    end
  end

  // Reserve output room for every lookup in flight, applying the late grant last
  assign verdict_room_kept  = verdict_room + VERDICT_ROOM_BITS'(verdict_sent);
  assign verdict_room_taken = verdict_room_kept - 1'b1;
  assign miss_room_kept     = miss_room + MISS_ROOM_BITS'(miss_released);
  assign miss_room_taken    = miss_room_kept - 1'b1;

  always_ff @(posedge clk) begin
    if (reset) begin
      verdict_room <= VERDICT_ROOM_BITS'(VERDICT_FIFO_DEPTH);
      miss_room    <= MISS_ROOM_BITS'(MISS_FIFO_DEPTH);
    end else begin
      verdict_room <= lookup_grant ? verdict_room_taken : verdict_room_kept;
      miss_room    <= lookup_grant ? miss_room_taken : miss_room_kept;
    end
  end

  // Register the issued operation
  always_ff @(posedge clk) begin
    if (reset) begin
      read_op <= '0;
    end else begin
      read_op.valid  <= install_grant | lookup_grant;
      read_op.lookup <= ~install_grant;
      read_op.opcode <= install_opcode;
      read_op.way    <= install_way;
      read_op.set    <= install_grant ? install_set : candidate_key.set;
    end
  end

  // An install carries its payload in the packet's low bits
  always_comb begin
    install_packet                    = '0;
    install_packet[CODEWORD_BITS-1:0] = install_payload;
  end

  ct_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (install_valid | candidate_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_packet    <= install_grant ? install_packet : candidate_packet;
    read_signature <= install_grant ? install_payload[C_SIGNATURE +: SIGNATURE_BITS] : candidate_key.signature;
    read_direction <= candidate_key.direction;
  end

  assign last_lookup_valid = read_op.valid & read_op.lookup;

  // Register the operation beside the SRAM output
  always_ff @(posedge clk) begin
    if (reset) begin
      syndrome_op <= '0;
    end else begin
      syndrome_op <= read_op;
    end
  end

  ct_clock_gate u_syndrome_gate (
    .clk         (clk),
    .enable      (read_op.valid | reset),
    .test_enable (scan_en),
    .gated_clk   (syndrome_clk)
  );

  // Precompute where an accepted segment ends
  always_ff @(posedge syndrome_clk) begin
    syndrome_request.tag    <= read_packet.tag;
    syndrome_request.handle <= read_packet.handle;
    syndrome_request.flags  <= read_packet.flags;
    syndrome_request.ack    <= read_packet.ack;
    syndrome_request.seq    <= read_packet.seq;
    syndrome_request.tuple  <= read_packet.tuple;
    syndrome_signature      <= read_signature;
    syndrome_direction      <= read_direction;
    syndrome_end            <= read_packet.seq
                     + 32'(read_packet.length)
                     + 32'(read_packet.flags[F_SYN])
                     + 32'(read_packet.flags[F_FIN]);
  end

endmodule
