// Lane input register and descriptor queue

module ct_lane_queue
  import ct_pkg::*;
  import ct_lane_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,

  input  logic [DESC_BITS+TAG_BITS-1:0] dsp0_data,
  input  logic [DESC_BITS+TAG_BITS-1:0] dsp1_data,
  input  logic                          dsp_take0,
  input  logic                          dsp_take1,
  output logic                          dsp_credit,
  input  logic                          sweep_done,

  input  logic                          last_lookup_valid,
  input  logic                          issue,

  output logic                          candidate_valid,
  output packet_t                       candidate_packet,
  output key_t                          candidate_key,
  output logic                          candidate_repeat
);

  localparam int POINTER_BITS = (QUEUE_ENTRIES > 1) ? $clog2(QUEUE_ENTRIES) : 1;
  localparam int COUNT_BITS   = $clog2(QUEUE_ENTRIES + 1);
  localparam int CREDIT_BITS  = $clog2(LANE_QUEUE_DEPTH + 2);

  typedef struct packed {
    packet_t packet;
    key_t    key;
    logic    repeat_key;
  } entry_t;

  logic                      take;
  logic                      input_clk;
  logic                      input_valid;
  packet_t                   input_packet;
  logic [DESC_BITS-1:0]      input_descriptor;
  logic                      input_direction;
  logic [SIGNATURE_BITS-1:0] lower_first_signature;
  logic [SIGNATURE_BITS-1:0] higher_first_signature;
  key_t                      input_key;
  logic [SET_BITS-1:0]       previous_set;
  logic [SIGNATURE_BITS-1:0] previous_signature;
  logic                      input_repeat;
  logic                      previous_clk;

  entry_t                    entries [QUEUE_ENTRIES];
  entry_t                    head;
  logic [POINTER_BITS-1:0]   write_pointer;
  logic [POINTER_BITS-1:0]   read_pointer;
  logic [COUNT_BITS-1:0]     count;
  logic                      empty;
  logic                      full;
  logic                      head_issue;
  logic                      bypass_issue;
  logic                      push;
  logic                      push_idle;
  logic [COUNT_BITS-1:0]     count_idle;
  logic [COUNT_BITS-1:0]     count_issue;
  logic [POINTER_BITS-1:0]   write_next;
  logic [POINTER_BITS-1:0]   read_next;

  logic [CREDIT_BITS-1:0]    credits_owed;
  logic [CREDIT_BITS-1:0]    credits_base;

  // Sample the stream that the dispatcher names
  assign take = dsp_take0 | dsp_take1;

  ct_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (take | reset),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_packet <= dsp_take0 ? packet_of(dsp0_data) : packet_of(dsp1_data);
  end

  // Derive the key of the input register
  assign input_descriptor       = descriptor_of(input_packet);
  assign input_direction        = direction_of(input_descriptor);
  assign lower_first_signature  = signature_of_tuple(canonical_tuple(input_descriptor, 1'b0));
  assign higher_first_signature = signature_of_tuple(canonical_tuple(input_descriptor, 1'b1));

  assign input_key.set       = set_of(input_descriptor);
  assign input_key.signature = input_direction ? higher_first_signature : lower_first_signature;
  assign input_key.direction = input_direction;

  // Lookups issue in arrival order, so the lookup issued in the previous cycle, if any, is the
  // descriptor received just before. Compare each descriptor with that one as it arrives,
  // and both signature orders at once, so that the direction compare only selects.
  assign input_repeat = (input_key.set == previous_set)
                      && (input_direction ? (higher_first_signature == previous_signature)
                                          : (lower_first_signature == previous_signature));

  // Keep the key of the last descriptor pushed
  ct_clock_gate u_previous_gate (
    .clk         (clk),
    .enable      (push_idle | reset),
    .test_enable (scan_en),
    .gated_clk   (previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    if (push_idle) begin
      previous_set       <= input_key.set;
      previous_signature <= input_key.signature;
    end
  end

  // Store entries behind the input register
  for (genvar e = 0; e < QUEUE_ENTRIES; e++) begin : g_entry
    logic   entry_clk;
    entry_t entry;

    ct_clock_gate u_gate (
      .clk         (clk),
      .enable      ((push_idle & (write_pointer == POINTER_BITS'(e))) | reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {input_packet, input_key, input_repeat};
    end

    assign entries[e] = entry;
  end

  // Select the head without reading past the last entry
  always_comb begin
    head = entries[0];
    for (int e = 1; e < QUEUE_ENTRIES; e++) begin
      if (read_pointer == POINTER_BITS'(e)) begin
        head = entries[e];
      end
    end
  end


  // Offer the queue head, or the input register when the queue is empty
  assign empty = count == '0;
  assign full  = count == COUNT_BITS'(QUEUE_ENTRIES);

  assign candidate_valid  = empty ? input_valid : 1'b1;
  assign candidate_packet = empty ? input_packet : head.packet;
  assign candidate_key    = empty ? input_key : head.key;
  assign candidate_repeat = last_lookup_valid & (empty ? input_repeat : head.repeat_key);

  // Move the input register on, or hold it while the queue is full. The input is written
  // into the free entry at the write pointer in every cycle, even when it bypasses the queue,
  // so the entry's clock gate waits for no grant. Each register's next value is formed for
  // both outcomes of the issue, which settles last.
  assign bypass_issue = empty & issue;
  assign head_issue   = ~empty & issue;
  assign push_idle    = input_valid & ~full;
  assign push         = push_idle & ~bypass_issue;

  assign count_idle   = count + COUNT_BITS'(push_idle);
  assign count_issue  = empty ? count : count_idle - 1'b1;
  assign write_next   = (write_pointer == POINTER_BITS'(QUEUE_ENTRIES - 1)) ? '0 : write_pointer + 1'b1;
  assign read_next    = (read_pointer == POINTER_BITS'(QUEUE_ENTRIES - 1)) ? '0 : read_pointer + 1'b1;

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid   <= 1'b0;
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      input_valid <= take | (input_valid & full);
      if (push) begin
        write_pointer <= write_next;
      end
      if (head_issue) begin
        read_pointer <= read_next;
      end
      count <= issue ? count_issue : count_idle;
    end
  end

  // Return a credit for each descriptor issued, and the whole queue after the sweep
  assign credits_base = credits_owed + (sweep_done ? CREDIT_BITS'(LANE_QUEUE_DEPTH) : '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      credits_owed <= '0;
      dsp_credit   <= 1'b0;
    end else begin
      credits_owed <= issue ? credits_base : credits_base - CREDIT_BITS'(credits_base != '0);
      dsp_credit   <= issue | (credits_base != '0);
    end
  end

endmodule
