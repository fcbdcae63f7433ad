// Lane TCP state update

module ct_tcp_state
  import ct_pkg::*;
  import ct_lane_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,
  input  logic [7:0]                  epoch,

  input  op_t                         check_op,
  input  logic                        check_writes,
  input  record_t                     check_record,
  input  logic [7:0]                  check_checks,
  input  logic                        check_hit,
  input  window_result_t              check_result,
  input  logic [TAG_BITS-1:0]         check_tag,
  input  logic [15:0]                 check_handle,
  input  control_t                    check_control,
  input  logic                        check_direction,
  input  logic [31:0]                 check_end,

  output op_t                         update_op,
  output logic                        update_writes,
  output record_t                     update_record,
  output logic [7:0]                  update_checks,
  output logic                        verdict_valid,
  output logic [VERDICT_BITS+TAG_BITS-1:0] verdict_data,
  output logic                        window_drop,
  output logic                        state_drop
);

  logic       class_rst;
  logic       class_syn_ack;
  logic       class_syn;
  logic       class_fin;
  logic       class_ack;
  logic       from_originator;
  logic       allowed;
  logic       reopen;
  logic [3:0] next_state;
  logic       own_known;
  logic       other_known;
  logic       reset_ok;
  logic       window_ok;
  logic       accept;
  logic       challenge;
  logic       advance;
  logic [3:0] result;
  logic [3:0] code_state;
  record_t    next_record;
  logic       stamp_age;
  logic       update_clk;

  // Classify the flags, first match wins
  assign class_rst     = check_control.rst;
  assign class_syn_ack = ~check_control.rst & check_control.syn & check_control.ack;
  assign class_syn     = ~check_control.rst & check_control.syn & ~check_control.ack;
  assign class_fin     = ~check_control.rst & ~check_control.syn & check_control.fin;
  assign class_ack     = ~check_control.rst & ~check_control.syn & ~check_control.fin & check_control.ack;

  assign from_originator = check_direction == check_record.orig;

  // Look up the transition
  always_comb begin
    allowed    = 1'b0;
    reopen     = 1'b0;
    next_state = check_record.state;
    unique case (check_record.state)
      S_SYN_SENT: begin
        if (class_syn && from_originator) begin
          allowed    = 1'b1;
          next_state = S_SYN_SENT;
        end else if (class_syn_ack && !from_originator) begin
          allowed    = 1'b1;
          next_state = S_SYN_RECV;
        end
      end
      S_SYN_RECV: begin
        if (class_syn_ack && !from_originator) begin
          allowed    = 1'b1;
          next_state = S_SYN_RECV;
        end else if (class_ack && from_originator) begin
          allowed    = 1'b1;
          next_state = S_ESTABLISHED;
        end else if (class_fin && from_originator) begin
          allowed    = 1'b1;
          next_state = S_FIN_WAIT_O;
        end
      end
      S_ESTABLISHED: begin
        if (class_ack) begin
          allowed    = 1'b1;
          next_state = S_ESTABLISHED;
        end else if (class_fin) begin
          allowed    = 1'b1;
          next_state = from_originator ? S_FIN_WAIT_O : S_FIN_WAIT_R;
        end
      end
      S_FIN_WAIT_O: begin
        if (class_ack) begin
          allowed    = 1'b1;
          next_state = S_FIN_WAIT_O;
        end else if (class_fin) begin
          allowed    = 1'b1;
          next_state = from_originator ? S_FIN_WAIT_O : S_LAST_ACK;
        end
      end
      S_FIN_WAIT_R: begin
        if (class_ack) begin
          allowed    = 1'b1;
          next_state = S_FIN_WAIT_R;
        end else if (class_fin) begin
          allowed    = 1'b1;
          next_state = from_originator ? S_LAST_ACK : S_FIN_WAIT_R;
        end
      end
      S_LAST_ACK: begin
        if (class_ack) begin
          allowed    = 1'b1;
          next_state = S_TIME_WAIT;
        end else if (class_fin) begin
          allowed    = 1'b1;
          next_state = S_LAST_ACK;
        end
      end
      S_TIME_WAIT: begin
        if (class_ack || class_fin) begin
          allowed    = 1'b1;
          next_state = S_TIME_WAIT;
        end else if (class_syn) begin
          allowed    = 1'b1;
          reopen     = 1'b1;
          next_state = S_SYN_SENT;
        end
      end
      S_CLOSED: begin
        if (class_syn) begin
          allowed    = 1'b1;
          reopen     = 1'b1;
          next_state = S_SYN_SENT;
        end
      end
      default: begin
      end
    endcase

    // Reset a connection from any state but NONE and the unused codes
    if (class_rst && check_record.state >= S_SYN_SENT && check_record.state <= S_CLOSED) begin
      allowed    = 1'b1;
      reopen     = 1'b0;
      next_state = S_CLOSED;
    end
  end

  // Apply the window rules that the state leaves in force
  assign own_known   = ~((check_record.state == S_SYN_SENT) & ~from_originator);
  assign other_known = ~((check_record.state == S_SYN_SENT) & from_originator);

  // Take a reset only at the sender's next expected sequence. In SYN_SENT the responder's sequence
  // is unknown, so its reset must acknowledge the SYN exactly instead.
  assign reset_ok = own_known ? check_result.sequence_exact
                              : check_control.ack & check_result.acknowledgment_exact;

  assign window_ok = (reopen | ~own_known | check_result.sequence_ok)
                   & (~check_control.ack | ~other_known | check_result.acknowledgment_ok)
                   & (~class_rst | reset_ok);
  assign accept    = allowed & window_ok;
  assign advance   = accept & (reopen | ~own_known | check_result.end_ahead);

  // A SYN or SYN-ACK in a synchronized state (ESTABLISHED to LAST_ACK), which none of them takes,
  // gets a challenge verdict in place of DROP_STATE (RFC 5961, section 4). The record, the age
  // stamp and the state drop count stay those of DROP_STATE.
  assign challenge = ~check_control.rst & check_control.syn
                   & check_record.state >= S_ESTABLISHED & check_record.state <= S_LAST_ACK;

  // Form the verdict code
  always_comb begin
    if (!check_hit) begin
      result     = R_MISS;
      code_state = S_NONE;
    end else if (!allowed) begin
      result     = challenge ? R_CHALLENGE : R_DROP_STATE;
      code_state = check_record.state;
    end else if (!window_ok) begin
      result     = R_DROP_WINDOW;
      code_state = check_record.state;
    end else begin
      result     = R_ACCEPT;
      code_state = next_state;
    end
  end

  // Build the record to write back
  assign stamp_age = check_op.lookup | (check_op.opcode == OP_INSTALL);

  always_comb begin
    next_record = check_record;
    if (check_op.lookup && accept) begin
      next_record.state = next_state;
      if (reopen) begin
        next_record.orig = check_direction;
      end
      if (advance && !check_direction) begin
        next_record.next_seq0 = check_end;
      end
      if (advance && check_direction) begin
        next_record.next_seq1 = check_end;
      end
    end
    if (stamp_age) begin
      next_record.age = epoch;
    end
  end

  // Register the update
  always_ff @(posedge clk) begin
    if (reset) begin
      update_op     <= '0;
      update_writes <= 1'b0;
      verdict_valid <= 1'b0;
    end else begin
      update_op     <= check_op;
      update_writes <= check_writes;
      verdict_valid <= check_op.valid & check_op.lookup;
    end
  end

  ct_clock_gate u_update_gate (
    .clk         (clk),
    .enable      (check_op.valid | reset),
    .test_enable (scan_en),
    .gated_clk   (update_clk)
  );

  always_ff @(posedge update_clk) begin
    update_record <= next_record;
    update_checks <= check_checks;
    verdict_data  <= {check_tag, code_state, result, check_handle};
  end

  // Count the drops
  assign window_drop = check_op.valid & check_op.lookup & check_hit & allowed & ~window_ok;
  assign state_drop  = check_op.valid & check_op.lookup & check_hit & ~allowed;

endmodule
