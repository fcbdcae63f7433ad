// Lane window check

module ct_window_check
  import ct_pkg::*;
  import ct_lane_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  input  op_t                 match_op,
  input  logic                match_writes,
  input  record_t             match_record,
  input  logic [7:0]          match_checks,
  input  logic                match_near,
  input  logic                match_hit,
  input  segment_t            match_segment,
  input  logic                match_victim,
  input  record_t             update_record,

  output op_t                 check_op,
  output logic                check_writes,
  output record_t             check_record,
  output logic [7:0]          check_checks,
  output logic                check_hit,
  output window_result_t      check_result,
  output logic [TAG_BITS-1:0] check_tag,
  output logic [15:0]         check_handle,
  output control_t            check_control,
  output logic                check_direction,
  output logic [31:0]         check_end
);

  typedef struct packed {
    logic [31:0] sequence_difference;
    logic [31:0] acknowledgment_difference;
    logic [31:0] end_difference;
  } differences_t;

  differences_t own_differences;
  differences_t near_differences;
  differences_t check_differences;
  logic [3:0]   scale;
  logic [31:0]  below;
  logic [31:0]  field;
  logic [31:0]  above;
  logic [31:0]  magnitude;
  logic         check_clk;

  // Take the differences of one record's sequence numbers
  function automatic differences_t differences_of(input record_t record, input segment_t segment);
    logic [31:0]  own_next;
    logic [31:0]  other_next;
    differences_t result;
    own_next                         = segment.direction ? record.next_seq1 : record.next_seq0;
    other_next                       = segment.direction ? record.next_seq0 : record.next_seq1;
    result.sequence_difference       = segment.seq - own_next;
    result.acknowledgment_difference = segment.ack - other_next;
    result.end_difference            = segment.segment_end - own_next;
    return result;
  endfunction

  // Subtract from the record read and the record being written in parallel
  assign own_differences  = differences_of(match_record, match_segment);
  assign near_differences = differences_of(update_record, match_segment);

  // Register the check, taking the forwarded record when it is newer
  always_ff @(posedge clk) begin
    if (reset) begin
      check_op     <= '0;
      check_writes <= 1'b0;
    end else begin
      check_op     <= match_op;
      check_writes <= match_writes;
      if (!match_op.lookup && match_op.opcode == OP_INSTALL) begin
        check_op.way <= match_victim;
      end
    end
  end

  ct_clock_gate u_check_gate (
    .clk         (clk),
    .enable      (match_op.valid | reset),
    .test_enable (scan_en),
    .gated_clk   (check_clk)
  );

  always_ff @(posedge check_clk) begin
    check_record      <= match_near ? update_record : match_record;
    check_differences <= match_near ? near_differences : own_differences;
    check_checks    <= match_checks;
    check_hit       <= match_hit;
    check_tag       <= match_segment.tag;
    check_handle    <= match_segment.handle;
    check_control   <= match_segment.control;
    check_direction <= match_segment.direction;
    check_end       <= match_segment.segment_end;
  end

  // Apply the rules to the chosen differences in the second cycle of the loop
  always_comb begin
    scale = check_direction ? check_record.wscale1 : check_record.wscale0;
    if (scale > 4'd14) begin
      scale = 4'd14;
    end
  end

  // Mark the bits below, in and above the 16-bit window field
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      below[i] = i < int'(scale);
      field[i] = (i >= int'(scale)) && (i < int'(scale) + 16);
      above[i] = i >= int'(scale) + 16;
    end
  end

  // A difference d lies in [-W, W] when |d| fits under W = 0xFFFF << scale.
  // A negative d is tested as ~d < W, which avoids negating it.
  assign magnitude = check_differences.sequence_difference[31] ? ~check_differences.sequence_difference
                                                                : check_differences.sequence_difference;

  assign check_result.sequence_ok       = ((magnitude & above) == '0)
                                       && (((magnitude | ~field) != '1)
                                           || (!check_differences.sequence_difference[31] && ((magnitude & below) == '0)));
  assign check_result.sequence_exact       = check_differences.sequence_difference == '0;
  assign check_result.acknowledgment_ok    = check_differences.acknowledgment_difference[31]
                                          || (check_differences.acknowledgment_difference == '0);
  assign check_result.acknowledgment_exact = check_differences.acknowledgment_difference == '0;
  assign check_result.end_ahead            = !check_differences.end_difference[31]
                                          && (check_differences.end_difference != '0);

endmodule
