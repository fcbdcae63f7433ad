// Descriptor dispatcher

module ct_dispatch
  import ct_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset,
  input  logic                               port_reset,
  input  logic                               scan_en,

  input  logic                               desc0_valid,
  output logic                               desc0_ready,
  input  logic [DESC_BITS-1:0]               desc0_data,
  input  logic                               desc1_valid,
  output logic                               desc1_ready,
  input  logic [DESC_BITS-1:0]               desc1_data,

  input  logic [1:0]                         release_count,
  input  logic [LANES-1:0]                   lane_credit,

  output logic [DESC_BITS+TAG_BITS-1:0]      stream0_bus,
  output logic [DESC_BITS+TAG_BITS-1:0]      stream1_top_bus,
  output logic [DESC_BITS+TAG_BITS-1:0]      stream1_bottom_bus,
  output logic [LANES-1:0]                   take0,
  output logic [LANES-1:0]                   take1,

  output logic                               accepted0_event,
  output logic                               accepted1_event,
  output logic                               collision_event,
  output logic                               credit_event,
  output logic                               rob_full_event
);

  localparam int CREDIT_BITS = $clog2(LANE_QUEUE_DEPTH + 1);

  logic [1:0]                            in_valid;
  logic [1:0][DESC_BITS-1:0]             in_data;
  logic [1:0]                            ready;
  logic [1:0]                            accept;
  logic [1:0][TAG_BITS-1:0]              in_tag;
  logic [1:0][2:0]                       in_lane;

  // Skid entries by stream: the head and the second entry
  logic                                  head_valid [2];
  logic [DESC_BITS-1:0]                  head_data [2];
  logic [TAG_BITS-1:0]                   head_tag [2];
  logic [2:0]                            head_lane [2];
  logic [TAG_BITS-1:0]                   head_age [2];
  logic                                  second_valid [2];
  logic [TAG_BITS-1:0]                   second_tag [2];
  logic [2:0]                            second_lane [2];
  logic [TAG_BITS-1:0]                   second_age [2];

  logic [1:0]                            send;
  logic [1:0]                            blocked;
  logic [1:0]                            has_credit;
  logic [1:0]                            load_head;
  logic [1:0]                            load_second;
  logic [1:0]                            head_valid_next;
  logic [1:0]                            second_valid_next;

  logic [TAG_BITS-1:0]                   allocate_pointer;
  logic [TAG_BITS-1:0]                   oldest_pointer;
  logic [TAG_BITS:0]                     occupancy;
  logic [TAG_BITS:0]                     occupancy_base;
  logic [TAG_BITS:0]                     occupancy_next;
  logic                                  slots_free_next;
  logic [1:0]                            release_received;

  logic [LANES-1:0]                      credit_received;
  logic [LANES-1:0][CREDIT_BITS-1:0]     credit_count;
  logic [LANES-1:0]                      credit_available;
  logic [LANES-1:0]                      lane_sent;

  logic                                  send_top;
  logic                                  send_bottom;
  logic                                  stream0_clk;
  logic                                  stream1_top_clk;
  logic                                  stream1_bottom_clk;

  assign in_valid    = {desc1_valid, desc0_valid};
  assign in_data     = {desc1_data, desc0_data};
  assign accept      = in_valid & ready;

  // Close the ports from the edge before the reset acts
  assign desc0_ready = ready[0] & ~port_reset;
  assign desc1_ready = ready[1] & ~port_reset;

  // Give tags in arrival order, stream 0 first on a tie
  assign in_tag[0] = allocate_pointer;
  assign in_tag[1] = accept[0] ? allocate_pointer + 1'b1 : allocate_pointer;

  always_ff @(posedge clk) begin
    if (reset) begin
      allocate_pointer <= '0;
    end else if (accept[0] & accept[1]) begin
      allocate_pointer <= allocate_pointer + TAG_BITS'(2);
    end else if (accept[0] | accept[1]) begin
      allocate_pointer <= allocate_pointer + 1'b1;
    end
  end

  // Track free reorder-buffer slots from the registered releases
  always_ff @(posedge clk) begin
    if (reset) begin
      release_received <= '0;
    end else begin
      release_received <= release_count;
    end
  end

  // Work out the occupancy for each count of accepts, so the port's valid only selects
  assign occupancy_base = occupancy - (TAG_BITS + 1)'(release_received);

  always_comb begin
    if (accept[0] & accept[1]) begin
      occupancy_next  = occupancy_base + (TAG_BITS + 1)'(2);
      slots_free_next = occupancy_base <= (TAG_BITS + 1)'(ROB_ENTRIES - 4);
    end else if (accept[0] | accept[1]) begin
      occupancy_next  = occupancy_base + (TAG_BITS + 1)'(1);
      slots_free_next = occupancy_base <= (TAG_BITS + 1)'(ROB_ENTRIES - 3);
    end else begin
      occupancy_next  = occupancy_base;
      slots_free_next = occupancy_base <= (TAG_BITS + 1)'(ROB_ENTRIES - 2);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      occupancy      <= '0;
      oldest_pointer <= '0;
    end else begin
      occupancy      <= occupancy_next;
      oldest_pointer <= oldest_pointer + TAG_BITS'(release_received);
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_stream
    logic                              head_clk;
    logic                              second_clk;
    logic [DESC_BITS+TAG_BITS+2:0]     head_entry;
    logic [DESC_BITS+TAG_BITS+2:0]     second_entry;

    assign {head_lane[s], head_tag[s], head_data[s]}       = head_entry;
    assign second_tag[s]  = second_entry[DESC_BITS +: TAG_BITS];
    assign second_lane[s] = second_entry[DESC_BITS + TAG_BITS +: 3];

    assign in_lane[s] = lane_of(in_data[s]);

    // Count ages from the oldest tag not yet released. The pointer trails the reorder
    // buffer's head by the release delay, and every live tag still lies within 64 of it.
    assign head_age[s]   = head_tag[s] - oldest_pointer;
    assign second_age[s] = second_tag[s] - oldest_pointer;

    // Refill the head from the second entry or the port
    assign load_head[s]   = (send[s] | ~head_valid[s]) & (second_valid[s] | accept[s]);
    assign load_second[s] = accept[s] & head_valid[s] & (~send[s] | second_valid[s]);

    assign head_valid_next[s]   = (head_valid[s] & ~send[s]) | second_valid[s] | accept[s];
    assign second_valid_next[s] = (second_valid[s] & ~send[s]) | load_second[s];

    always_ff @(posedge clk) begin
      if (reset) begin
        head_valid[s]   <= 1'b0;
        second_valid[s] <= 1'b0;
      end else begin
        head_valid[s]   <= head_valid_next[s];
        second_valid[s] <= second_valid_next[s];
      end
    end

    ct_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (load_head[s] | reset),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk) begin
      if (second_valid[s]) begin
        head_entry <= second_entry;
      end else begin
        head_entry <= {in_lane[s], in_tag[s], in_data[s]};
      end
    end

    ct_clock_gate u_second_gate (
      .clk         (clk),
      .enable      (load_second[s] | reset),
      .test_enable (scan_en),
      .gated_clk   (second_clk)
    );

    always_ff @(posedge second_clk) begin
      second_entry <= {in_lane[s], in_tag[s], in_data[s]};
    end
  end

  // Drive ready from a flop, from next cycle's skid room and free slots
  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= '0;
    end else begin
      ready <= ~second_valid_next & {2{slots_free_next}};
    end
  end

  // Hold a head while an older entry of the other stream goes to its lane
  assign blocked[0] = (head_valid[1] && head_lane[1] == head_lane[0] && head_age[1] < head_age[0])
                   || (second_valid[1] && second_lane[1] == head_lane[0] && second_age[1] < head_age[0]);

  assign blocked[1] = (head_valid[0] && head_lane[0] == head_lane[1] && head_age[0] < head_age[1])
                   || (second_valid[0] && second_lane[0] == head_lane[1] && second_age[0] < head_age[1]);

  assign has_credit[0] = credit_available[head_lane[0]];
  assign has_credit[1] = credit_available[head_lane[1]];

  assign send[0] = head_valid[0] & ~blocked[0] & has_credit[0];
  assign send[1] = head_valid[1] & ~blocked[1] & has_credit[1];

  // Count queue credits of each lane
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_received <= '0;
    end else begin
      credit_received <= lane_credit;
    end
  end

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    assign lane_sent[i]        = (send[0] && head_lane[0] == 3'(i)) || (send[1] && head_lane[1] == 3'(i));
    assign credit_available[i] = credit_count[i] != '0;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_count <= '0;
    end else begin
      for (int i = 0; i < LANES; i++) begin
        credit_count[i] <= credit_count[i] + CREDIT_BITS'(credit_received[i]) - CREDIT_BITS'(lane_sent[i]);
      end
    end
  end

  // Load a broadcast register only with a descriptor sent on it, so that an idle bus holds
  // still. A lane samples its buses only with the take signals set on the same edge. Each
  // stream 1 register serves its own row alone (lanes 0 to 3 bottom, 4 to 7 top).
  assign send_top    = send[1] & head_lane[1][2];
  assign send_bottom = send[1] & ~head_lane[1][2];

  ct_clock_gate u_stream0_gate (
    .clk         (clk),
    .enable      (send[0] | reset),
    .test_enable (scan_en),
    .gated_clk   (stream0_clk)
  );

  ct_clock_gate u_stream1_top_gate (
    .clk         (clk),
    .enable      (send_top | reset),
    .test_enable (scan_en),
    .gated_clk   (stream1_top_clk)
  );

  ct_clock_gate u_stream1_bottom_gate (
    .clk         (clk),
    .enable      (send_bottom | reset),
    .test_enable (scan_en),
    .gated_clk   (stream1_bottom_clk)
  );

  always_ff @(posedge stream0_clk) begin
    stream0_bus <= {head_tag[0], head_data[0]};
  end

  always_ff @(posedge stream1_top_clk) begin
    stream1_top_bus <= {head_tag[1], head_data[1]};
  end

  always_ff @(posedge stream1_bottom_clk) begin
    stream1_bottom_bus <= {head_tag[1], head_data[1]};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      take0 <= '0;
      take1 <= '0;
    end else begin
      for (int i = 0; i < LANES; i++) begin
        take0[i] <= send[0] && head_lane[0] == 3'(i);
        take1[i] <= send[1] && head_lane[1] == 3'(i);
      end
    end
  end

  // Register the counter events
  always_ff @(posedge clk) begin
    if (reset) begin
      accepted0_event <= 1'b0;
      accepted1_event <= 1'b0;
      collision_event <= 1'b0;
      credit_event    <= 1'b0;
      rob_full_event  <= 1'b0;
    end else begin
      accepted0_event <= accept[0];
      accepted1_event <= accept[1];
      collision_event <= (head_valid[0] & blocked[0]) | (head_valid[1] & blocked[1]);
      credit_event    <= (head_valid[0] & ~blocked[0] & ~has_credit[0])
                       | (head_valid[1] & ~blocked[1] & ~has_credit[1]);
      rob_full_event  <= occupancy > (TAG_BITS + 1)'(ROB_ENTRIES - 2);
    end
  end

endmodule
