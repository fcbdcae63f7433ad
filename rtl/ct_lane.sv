// Perlis-CT lane partition

module ct_lane
  import ct_pkg::*;
  import ct_lane_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        ring_clk,
  input  logic                        ring_rst_n,
  input  logic [2:0]                  lane_id,

  input  logic [DESC_BITS+TAG_BITS-1:0] dsp0_data,
  input  logic [DESC_BITS+TAG_BITS-1:0] dsp1_data,
  input  logic                        dsp_take0,
  input  logic                        dsp_take1,
  output logic                        dsp_credit,

  output logic                        vrd_valid,
  output logic [VERDICT_BITS+TAG_BITS-1:0] vrd_data,
  input  logic                        vrd_credit,

  output logic                        miss_valid,
  output logic                        miss_last,
  output logic [BEAT_BITS-1:0]        miss_data,
  input  logic                        miss_credit,

  input  logic                        install_valid,
  input  logic                        install_last,
  input  logic [BEAT_BITS-1:0]        install_data,
  output logic                        install_credit,

  input  logic                        ring_in_valid,
  input  logic [RING_BITS-1:0]        ring_in_data,
  output logic                        ring_out_valid,
  output logic [RING_BITS-1:0]        ring_out_data,

  input  logic                        scan_en,
  input  logic [LANE_SCAN_CHAINS-1:0] scan_in,
  output logic [LANE_SCAN_CHAINS-1:0] scan_out
);

  localparam int COUNT_EVENTS = LANE_COUNTERS;

  logic core_reset;
  logic handshake_reset;
  logic ring_reset;
  logic ring_port_reset;

  logic                     last_lookup_valid;
  logic                     lookup_issue;
  logic                     candidate_valid;
  packet_t                  candidate_packet;
  key_t                     candidate_key;
  logic                     candidate_repeat;

  logic                     install_valid_head;
  logic [1:0]               install_opcode;
  logic [SET_BITS-1:0]      install_set;
  logic                     install_way;
  logic [CODEWORD_BITS-1:0] install_payload;
  logic                     install_issue;

  logic [1:0]               sram_enable;
  logic                     sram_write;
  logic [SET_BITS-1:0]      sram_address;
  logic                     sram_sweep;
  logic                     sweep_done;
  logic                     stall;

  op_t                      read_op;
  op_t                      syndrome_op;
  request_t                 syndrome_request;
  logic [SIGNATURE_BITS-1:0] syndrome_signature;
  logic                     syndrome_direction;
  logic [31:0]              syndrome_end;
  logic [RECORD_BITS-1:0]   read_record [2];
  logic [1:0]               read_single;
  logic [1:0]               read_double;

  logic [1:0]               near_match;
  logic [1:0]               update_match;
  logic [1:0]               written_match;
  record_t                  written_record;

  op_t                      match_op;
  logic                     match_writes;
  record_t                  match_record;
  logic [7:0]               match_checks;
  logic                     match_near;
  logic                     match_hit;
  segment_t                 match_segment;
  logic                     match_victim;
  logic                     miss_push;
  miss_t                    miss_message;
  logic                     hit_event;
  logic                     miss_event;
  logic [1:0]               corrected_count;
  logic [1:0]               uncorrectable_count;

  op_t                      check_op;
  logic                     check_writes;
  record_t                  check_record;
  logic [7:0]               check_checks;
  logic                     check_hit;
  window_result_t           check_result;
  logic [TAG_BITS-1:0]      check_tag;
  logic [15:0]              check_handle;
  control_t                 check_control;
  logic                     check_direction;
  logic [31:0]              check_end;

  op_t                      update_op;
  logic                     update_writes;
  record_t                  update_record;
  logic [7:0]               update_checks;
  logic                     update_raw;
  logic                     verdict_valid;
  logic [VERDICT_BITS+TAG_BITS-1:0] verdict_data;
  logic                     window_drop;
  logic                     state_drop;
  logic                     write_done;

  logic                     verdict_sent;
  logic                     miss_sent;
  logic [1:0]               miss_released;

  logic [7:0]               epoch;
  logic [CODEWORD_BITS-1:0] inject_mask;

  logic                     access_valid;
  logic                     access_write;
  logic [5:0]               access_address;
  logic [31:0]              access_write_data;
  logic [31:0]              access_read_data;
  logic                     local_write;
  logic [31:0]              local_read_data;
  logic [COUNT_EVENTS-1:0][1:0] count_events;
  logic [COUNT_EVENTS-1:0][1:0] count_increments;
  logic                     count_clk;

  // Synchronize the resets
  ct_reset_sync u_core_reset (
    .clk         (clk),
    .raw_reset_n (rst_n),
    .port_reset  (),
    .reset       (core_reset)
  );

  ct_reset_sync u_handshake_reset (
    .clk         (clk),
    .raw_reset_n (ring_rst_n),
    .port_reset  (),
    .reset       (handshake_reset)
  );

  ct_reset_sync u_ring_reset (
    .clk         (ring_clk),
    .raw_reset_n (ring_rst_n),
    .port_reset  (ring_port_reset),
    .reset       (ring_reset)
  );

  // Queue descriptors
  ct_lane_queue u_queue (
    .clk               (clk),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .dsp0_data         (dsp0_data),
    .dsp1_data         (dsp1_data),
    .dsp_take0         (dsp_take0),
    .dsp_take1         (dsp_take1),
    .dsp_credit        (dsp_credit),
    .sweep_done        (sweep_done),
    .last_lookup_valid (last_lookup_valid),
    .issue             (lookup_issue),
    .candidate_valid   (candidate_valid),
    .candidate_packet  (candidate_packet),
    .candidate_key     (candidate_key),
    .candidate_repeat  (candidate_repeat)
  );

  // Buffer install messages
  ct_lane_install u_install (
    .clk            (clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .install_valid  (install_valid),
    .install_last   (install_last),
    .install_data   (install_data),
    .install_credit (install_credit),
    .sweep_done     (sweep_done),
    .pop            (install_issue),
    .head_valid     (install_valid_head),
    .head_opcode    (install_opcode),
    .head_set       (install_set),
    .head_way       (install_way),
    .head_payload   (install_payload)
  );

  // Issue to the session cache
  ct_lane_issue u_issue (
    .clk               (clk),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .candidate_valid   (candidate_valid),
    .candidate_packet  (candidate_packet),
    .candidate_key     (candidate_key),
    .candidate_repeat  (candidate_repeat),
    .lookup_issue      (lookup_issue),
    .last_lookup_valid (last_lookup_valid),
    .install_valid     (install_valid_head),
    .install_opcode    (install_opcode),
    .install_set       (install_set),
    .install_way       (install_way),
    .install_payload   (install_payload),
    .install_issue     (install_issue),
    .match_op          (match_op),
    .check_op          (check_op),
    .update_op         (update_op),
    .update_writes     (update_writes),
    .verdict_sent      (verdict_sent),
    .miss_released     (miss_released),
    .sram_enable       (sram_enable),
    .sram_write        (sram_write),
    .sram_address      (sram_address),
    .sram_sweep        (sram_sweep),
    .sweep_done        (sweep_done),
    .stall             (stall),
    .read_op           (read_op),
    .syndrome_op       (syndrome_op),
    .syndrome_request   (syndrome_request),
    .syndrome_signature (syndrome_signature),
    .syndrome_direction (syndrome_direction),
    .syndrome_end       (syndrome_end)
  );

  // Read and write the records
  assign update_raw = ~update_op.lookup & (update_op.opcode == OP_RAW_WRITE);
  assign write_done = update_op.valid & update_writes;

  ct_session_cache u_cache (
    .clk          (clk),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .enable       (sram_enable),
    .write        (sram_write),
    .address      (sram_address),
    .sweep        (sram_sweep),
    .capture      (read_op.valid),
    .write_record (update_record),
    .write_raw    (update_raw),
    .write_checks (update_checks),
    .inject_mask  (inject_mask),
    .read_record  (read_record),
    .read_single  (read_single),
    .read_double  (read_double)
  );

  // Track the writes in flight
  ct_lane_forward u_forward (
    .clk            (clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .consumer_set   (syndrome_op.set),
    .check_op       (check_op),
    .check_writes   (check_writes),
    .update_op      (update_op),
    .update_writes  (update_writes),
    .update_record  (update_record),
    .near_match     (near_match),
    .update_match   (update_match),
    .written_match  (written_match),
    .written_record (written_record)
  );

  // Match the ways
  ct_lane_match u_match (
    .clk                 (clk),
    .reset               (core_reset),
    .scan_en             (scan_en),
    .syndrome_op         (syndrome_op),
    .syndrome_request    (syndrome_request),
    .syndrome_signature  (syndrome_signature),
    .syndrome_direction  (syndrome_direction),
    .syndrome_end        (syndrome_end),
    .read_record         (read_record),
    .read_single         (read_single),
    .read_double         (read_double),
    .epoch               (epoch),
    .near_match          (near_match),
    .update_match        (update_match),
    .written_match       (written_match),
    .update_record       (update_record),
    .written_record      (written_record),
    .match_op            (match_op),
    .match_writes        (match_writes),
    .match_record        (match_record),
    .match_checks        (match_checks),
    .match_near          (match_near),
    .match_hit           (match_hit),
    .match_segment       (match_segment),
    .match_victim        (match_victim),
    .miss_push           (miss_push),
    .miss_message        (miss_message),
    .hit_event           (hit_event),
    .miss_event          (miss_event),
    .corrected_count     (corrected_count),
    .uncorrectable_count (uncorrectable_count)
  );

  // Check the window
  ct_window_check u_window (
    .clk             (clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .match_op        (match_op),
    .match_writes    (match_writes),
    .match_record    (match_record),
    .match_checks    (match_checks),
    .match_near      (match_near),
    .match_hit       (match_hit),
    .match_segment   (match_segment),
    .match_victim    (match_victim),
    .update_record   (update_record),
    .check_op        (check_op),
    .check_writes    (check_writes),
    .check_record    (check_record),
    .check_checks    (check_checks),
    .check_hit       (check_hit),
    .check_result    (check_result),
    .check_tag       (check_tag),
    .check_handle    (check_handle),
    .check_control   (check_control),
    .check_direction (check_direction),
    .check_end       (check_end)
  );

  // Update the connection state
  ct_tcp_state u_state (
    .clk             (clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .epoch           (epoch),
    .check_op        (check_op),
    .check_writes    (check_writes),
    .check_record    (check_record),
    .check_checks    (check_checks),
    .check_hit       (check_hit),
    .check_result    (check_result),
    .check_tag       (check_tag),
    .check_handle    (check_handle),
    .check_control   (check_control),
    .check_direction (check_direction),
    .check_end       (check_end),
    .update_op       (update_op),
    .update_writes   (update_writes),
    .update_record   (update_record),
    .update_checks   (update_checks),
    .verdict_valid   (verdict_valid),
    .verdict_data    (verdict_data),
    .window_drop     (window_drop),
    .state_drop      (state_drop)
  );

  // Send verdicts and misses to the top
  ct_lane_verdict u_verdict (
    .clk        (clk),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .push       (verdict_valid),
    .push_data  (verdict_data),
    .vrd_valid  (vrd_valid),
    .vrd_data   (vrd_data),
    .vrd_credit (vrd_credit),
    .sent       (verdict_sent)
  );

  ct_lane_miss u_miss (
    .clk          (clk),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .lane_id      (lane_id),
    .lookup       (syndrome_op.valid & syndrome_op.lookup),
    .push         (miss_push),
    .push_message (miss_message),
    .miss_valid   (miss_valid),
    .miss_last    (miss_last),
    .miss_data    (miss_data),
    .miss_credit  (miss_credit),
    .released     (miss_sent)
  );

  // Free a lookup's miss room when it hits or its message leaves
  assign miss_released = 2'(hit_event) + 2'(miss_sent);

  // Answer the register ring
  ct_ring_node u_ring_node (
    .ring_clk          (ring_clk),
    .ring_reset        (ring_reset),
    .ring_port_reset   (ring_port_reset),
    .clk               (clk),
    .handshake_reset   (handshake_reset),
    .core_reset        (core_reset),
    .scan_en           (scan_en),
    .node_id           (4'(lane_id) + NODE_LANE),
    .in_valid          (ring_in_valid),
    .in_data           (ring_in_data),
    .out_valid         (ring_out_valid),
    .out_data          (ring_out_data),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_read_data  (access_read_data)
  );

  ct_lane_registers u_registers (
    .clk               (clk),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .lane_id           (lane_id),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .local_write       (local_write),
    .local_read_data   (local_read_data),
    .write_done        (write_done),
    .epoch             (epoch),
    .inject_mask       (inject_mask)
  );

  // Register the counter events
  always_comb begin
    count_events                        = '0;
    count_events[K_LOOKUPS]             = 2'(lookup_issue);
    count_events[K_HITS]                = 2'(hit_event);
    count_events[K_MISSES]              = 2'(miss_event);
    count_events[K_WINDOW_DROPS]        = 2'(window_drop);
    count_events[K_STATE_DROPS]         = 2'(state_drop);
    count_events[K_ECC_CORRECTED]       = corrected_count;
    count_events[K_ECC_UNCORRECTABLE]   = uncorrectable_count;
    count_events[K_INSTALLS]            = 2'(install_issue);
    count_events[K_STALLS]              = 2'(stall);
  end

  // Clock the event register while an event arrives or leaves
  ct_clock_gate u_count_gate (
    .clk         (clk),
    .enable      ((count_events != '0) | (count_increments != '0) | core_reset),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (core_reset) begin
      count_increments <= '0;
    end else begin
      count_increments <= count_events;
    end
  end

  ct_ring_regs #(
    .COUNTERS (COUNT_EVENTS)
  ) u_ring_regs (
    .clk               (clk),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_read_data  (access_read_data),
    .count_increments  (count_increments),
    .local_write       (local_write),
    .local_read_data   (local_read_data)
  );

  // Chains are stitched after placement
  assign scan_out = '0;

endmodule
