// Miss merge tree and miss port

module ct_miss_merge
  import ct_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,

  input  logic [LANES-1:0]              lane_valid,
  input  logic [LANES-1:0]              lane_last,
  input  logic [LANES-1:0][BEAT_BITS-1:0] lane_data,
  output logic [LANES-1:0]              lane_credit,

  output logic                          miss_valid,
  input  logic                          miss_ready,
  output logic [MESSAGE_BITS-1:0]       miss_data
);

  logic [LANES-1:0]                   link_valid;
  logic [LANES-1:0]                   link_last;
  logic [LANES-1:0][BEAT_BITS-1:0]    link_data;
  logic [LANES-1:0]                   link_pop;

  logic [3:0]                         pair_valid;
  logic [3:0]                         pair_last;
  logic [3:0][BEAT_BITS-1:0]          pair_data;
  logic [3:0]                         pair_pop;

  logic [1:0]                         half_valid;
  logic [1:0]                         half_last;
  logic [1:0][BEAT_BITS-1:0]          half_data;
  logic [1:0]                         half_pop;

  logic [1:0]                         first_valid;
  logic [BEAT_BITS-1:0]               first_data [2];
  logic [1:0]                         complete;
  logic                               favour;
  logic                               select;
  logic                               push;
  logic [MESSAGE_BITS-1:0]            push_data;

  logic                               second_valid;
  logic [MESSAGE_BITS-1:0]            second_data;
  logic                               take;
  logic                               load_head;
  logic                               load_second;
  logic                               head_clk;
  logic                               second_clk;

  // Receive four beats of each lane
  for (genvar i = 0; i < LANES; i++) begin : g_link
    ct_link_receiver #(
      .WIDTH   (BEAT_BITS + 1),
      .ENTRIES (MISS_CREDITS)
    ) u_receiver (
      .clk        (clk),
      .reset      (reset),
      .scan_en    (scan_en),
      .in_valid   (lane_valid[i]),
      .in_data    ({lane_last[i], lane_data[i]}),
      .head_valid (link_valid[i]),
      .head_data  ({link_last[i], link_data[i]}),
      .pop        (link_pop[i]),
      .credit     (lane_credit[i])
    );
  end

  // Merge lane pairs
  for (genvar p = 0; p < 4; p++) begin : g_pair
    ct_miss_stage u_stage (
      .clk       (clk),
      .reset     (reset),
      .scan_en   (scan_en),
      .in_valid  (link_valid[2*p +: 2]),
      .in_last   (link_last[2*p +: 2]),
      .in_data   (link_data[2*p +: 2]),
      .in_pop    (link_pop[2*p +: 2]),
      .out_valid (pair_valid[p]),
      .out_last  (pair_last[p]),
      .out_data  (pair_data[p]),
      .out_pop   (pair_pop[p])
    );
  end

  // Merge pairs into halves
  for (genvar h = 0; h < 2; h++) begin : g_half
    ct_miss_stage u_stage (
      .clk       (clk),
      .reset     (reset),
      .scan_en   (scan_en),
      .in_valid  (pair_valid[2*h +: 2]),
      .in_last   (pair_last[2*h +: 2]),
      .in_data   (pair_data[2*h +: 2]),
      .in_pop    (pair_pop[2*h +: 2]),
      .out_valid (half_valid[h]),
      .out_last  (half_last[h]),
      .out_data  (half_data[h]),
      .out_pop   (half_pop[h])
    );
  end

  // Join each half's beats into whole messages
  for (genvar h = 0; h < 2; h++) begin : g_join
    logic                 take_first;
    logic                 first_clk;
    logic [BEAT_BITS-1:0] stored;

    assign first_data[h] = stored;

    assign take_first  = ~first_valid[h] & half_valid[h] & ~half_last[h];
    assign complete[h] = first_valid[h] & half_valid[h] & half_last[h];
    assign half_pop[h] = take_first | (push & (select == 1'(h)));

    ct_clock_gate u_first_gate (
      .clk         (clk),
      .enable      (take_first | reset),
      .test_enable (scan_en),
      .gated_clk   (first_clk)
    );

    always_ff @(posedge first_clk) begin
      stored <= half_data[h];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      first_valid <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (~first_valid[h] & half_valid[h] & ~half_last[h]) begin
          first_valid[h] <= 1'b1;
        end else if (push && select == 1'(h)) begin
          first_valid[h] <= 1'b0;
        end
      end
    end
  end

  // Choose a whole message from either half in turn
  assign select    = (complete[0] & complete[1]) ? favour : complete[1];
  assign push      = (complete[0] | complete[1]) & ~second_valid;
  assign push_data = select ? {half_data[1], first_data[1]} : {half_data[0], first_data[0]};

  always_ff @(posedge clk) begin
    if (reset) begin
      favour <= 1'b0;
    end else if (push) begin
      favour <= ~select;
    end
  end

  // Hold messages in the port register and one behind it
  assign take        = miss_valid & miss_ready;
  assign load_head   = (take | ~miss_valid) & (second_valid | push);
  assign load_second = push & miss_valid & ~take;

  always_ff @(posedge clk) begin
    if (reset) begin
      miss_valid   <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      miss_valid   <= (miss_valid & ~take) | second_valid | push;
      second_valid <= (second_valid & ~take) | load_second;
    end
  end

  ct_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (load_head | reset),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (second_valid) begin
      miss_data <= second_data;
    end else begin
      miss_data <= push_data;
    end
  end

  ct_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (load_second | reset),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_data <= push_data;
  end

endmodule
