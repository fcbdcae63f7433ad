// Miss beat merge stage

module ct_miss_stage
  import ct_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,

  input  logic [1:0]                in_valid,
  input  logic [1:0]                in_last,
  input  logic [1:0][BEAT_BITS-1:0] in_data,
  output logic [1:0]                in_pop,

  output logic                      out_valid,
  output logic                      out_last,
  output logic [BEAT_BITS-1:0]      out_data,
  input  logic                      out_pop
);

  logic                 locked;
  logic                 owner;
  logic                 favour;
  logic                 select;
  logic                 push;
  logic                 push_last;
  logic [BEAT_BITS-1:0] push_data;

  logic                 second_valid;
  logic                 second_last;
  logic [BEAT_BITS-1:0] second_data;
  logic                 load_head;
  logic                 load_second;
  logic                 head_clk;
  logic                 second_clk;

  // Choose an input, staying on it until the message's last beat
  always_comb begin
    if (locked) begin
      select = owner;
    end else if (in_valid[0] && in_valid[1]) begin
      select = favour;
    end else begin
      select = in_valid[1];
    end
  end

  // Push only into a free second entry, so the decision waits on no pop
  assign push      = in_valid[select] & ~second_valid;
  assign push_last = in_last[select];
  assign push_data = in_data[select];
  assign in_pop[0] = push & ~select;
  assign in_pop[1] = push & select;

  always_ff @(posedge clk) begin
    if (reset) begin
      locked <= 1'b0;
      owner  <= 1'b0;
      favour <= 1'b0;
    end else if (push) begin
      locked <= ~push_last;
      owner  <= select;
      if (push_last) begin
        favour <= ~select;
      end
    end
  end

  // Keep a two-entry output queue, head first
  assign load_head   = (out_pop | ~out_valid) & (second_valid | push);
  assign load_second = push & out_valid & ~out_pop;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid    <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      out_valid    <= (out_valid & ~out_pop) | second_valid | push;
      second_valid <= (second_valid & ~out_pop) | load_second;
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
      out_last <= second_last;
      out_data <= second_data;
    end else begin
      out_last <= push_last;
      out_data <= push_data;
    end
  end

  ct_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (load_second | reset),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_last <= push_last;
    second_data <= push_data;
  end

endmodule
