// Miss merge chain and miss port

module ct_miss_merge
  import ct_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          port_reset,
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

  logic [3:0]                         column_valid;
  logic [3:0]                         column_last;
  logic [3:0][BEAT_BITS-1:0]          column_data;
  logic [3:0]                         column_pop;

  logic [3:0]                         chain_valid;
  logic [3:0]                         chain_last;
  logic [3:0][BEAT_BITS-1:0]          chain_data;
  logic [3:0]                         chain_pop;

  logic                               first_valid;
  logic [BEAT_BITS-1:0]               first_data;
  logic                               take_first;
  logic                               first_clk;
  logic                               push;
  logic [MESSAGE_BITS-1:0]            push_data;

  logic                               port_valid;
  logic                               second_valid;
  logic [MESSAGE_BITS-1:0]            second_data;
  logic                               take;
  logic                               load_head;
  logic                               load_second;
  logic                               head_clk;
  logic                               second_clk;

  // Receive the beats of each lane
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

  // Merge the two lanes of each column, which face each other across the centre channel
  for (genvar c = 0; c < 4; c++) begin : g_column
    ct_miss_stage u_stage (
      .clk       (clk),
      .reset     (reset),
      .scan_en   (scan_en),
      .in_valid  ({link_valid[c + 4], link_valid[c]}),
      .in_last   ({link_last[c + 4], link_last[c]}),
      .in_data   ({link_data[c + 4], link_data[c]}),
      .in_pop    ({link_pop[c + 4], link_pop[c]}),
      .out_valid (column_valid[c]),
      .out_last  (column_last[c]),
      .out_data  (column_data[c]),
      .out_pop   (column_pop[c])
    );
  end

  // Chain the columns from west to east, so one beat bus runs along the centre channel.
  // Each stage alternates between the chain and its column, so the western columns share
  // the chain's half and a message waits at most three turns at each stage.
  assign chain_valid[0] = column_valid[0];
  assign chain_last[0]  = column_last[0];
  assign chain_data[0]  = column_data[0];
  assign column_pop[0]  = chain_pop[0];

  for (genvar c = 1; c < 4; c++) begin : g_chain
    ct_miss_stage u_stage (
      .clk       (clk),
      .reset     (reset),
      .scan_en   (scan_en),
      .in_valid  ({column_valid[c], chain_valid[c - 1]}),
      .in_last   ({column_last[c], chain_last[c - 1]}),
      .in_data   ({column_data[c], chain_data[c - 1]}),
      .in_pop    ({column_pop[c], chain_pop[c - 1]}),
      .out_valid (chain_valid[c]),
      .out_last  (chain_last[c]),
      .out_data  (chain_data[c]),
      .out_pop   (chain_pop[c])
    );
  end

  // Join the chain's beats into whole messages
  assign take_first   = ~first_valid & chain_valid[3] & ~chain_last[3];
  assign push         = first_valid & chain_valid[3] & chain_last[3] & ~second_valid;
  assign push_data    = {chain_data[3], first_data};
  assign chain_pop[3] = take_first | push;

  ct_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (take_first | reset),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_data <= chain_data[3];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      first_valid <= 1'b0;
    end else if (take_first) begin
      first_valid <= 1'b1;
    end else if (push) begin
      first_valid <= 1'b0;
    end
  end

  // Hold messages in the port register and one behind it
  assign take        = port_valid & miss_ready;
  assign load_head   = (take | ~port_valid) & (second_valid | push);
  assign load_second = push & port_valid & ~take;

  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid   <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      port_valid   <= (port_valid & ~take) | second_valid | push;
      second_valid <= (second_valid & ~take) | load_second;
    end
  end

  // Close the port from the edge before the reset acts
  assign miss_valid = port_valid & ~port_reset;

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
