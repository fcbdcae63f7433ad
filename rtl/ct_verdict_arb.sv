// Verdict links and arbiter

module ct_verdict_arb
  import ct_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  scan_en,

  input  logic [LANES-1:0]                      lane_valid,
  input  logic [LANES-1:0][VERDICT_BITS+TAG_BITS-1:0] lane_data,
  output logic [LANES-1:0]                      lane_credit,

  output logic [LANES/2-1:0][ROB_ENTRIES-1:0]   write_entry,
  output logic [LANES/2-1:0][TAG_BITS-1:0]      write_tag,
  output logic [LANES/2-1:0][VERDICT_BITS-1:0]  write_verdict
);

  localparam int LINK_BITS = VERDICT_BITS + TAG_BITS;

  logic [LANES-1:0]                head_valid;
  logic [LANES-1:0][LINK_BITS-1:0] head_data;
  logic [LANES-1:0]                pop;
  logic [LANES/2-1:0]              favour_odd;
  logic [LANES/2-1:0]              write_valid;
  logic [LANES-1:0][ROB_ENTRIES-1:0] head_entry;

  // Receive each lane's verdicts into its four-entry skid
  for (genvar i = 0; i < LANES; i++) begin : g_link
    ct_link_receiver #(
      .WIDTH   (LINK_BITS),
      .ENTRIES (VERDICT_CREDITS)
    ) u_receiver (
      .clk        (clk),
      .reset      (reset),
      .scan_en    (scan_en),
      .in_valid   (lane_valid[i]),
      .in_data    (lane_data[i]),
      .head_valid (head_valid[i]),
      .head_data  (head_data[i]),
      .pop        (pop[i]),
      .credit     (lane_credit[i])
    );
  end

  // Decode each head's entry beside the arbitration, so the grant only selects
  for (genvar i = 0; i < LANES; i++) begin : g_decode
    assign head_entry[i] = head_valid[i] ? (ROB_ENTRIES'(1) << head_data[i][VERDICT_BITS +: TAG_BITS]) : '0;
  end

  // Share write port k between lanes 2k and 2k+1 in turn
  for (genvar k = 0; k < LANES / 2; k++) begin : g_port
    logic grant_odd;

    assign grant_odd    = head_valid[2*k+1] & (~head_valid[2*k] | favour_odd[k]);
    assign pop[2*k]     = head_valid[2*k] & ~grant_odd;
    assign pop[2*k+1]   = grant_odd;

    assign write_valid[k]   = head_valid[2*k] | head_valid[2*k+1];
    assign write_entry[k]   = grant_odd ? head_entry[2*k+1] : head_entry[2*k];
    assign write_tag[k]     = grant_odd ? head_data[2*k+1][VERDICT_BITS +: TAG_BITS] : head_data[2*k][VERDICT_BITS +: TAG_BITS];
    assign write_verdict[k] = grant_odd ? head_data[2*k+1][VERDICT_BITS-1:0] : head_data[2*k][VERDICT_BITS-1:0];
  end

  // Pass the turn after each grant
  always_ff @(posedge clk) begin
    if (reset) begin
      favour_odd <= '0;
    end else begin
      for (int k = 0; k < LANES / 2; k++) begin
        if (write_valid[k]) begin
          favour_odd[k] <= ~pop[2*k+1];
        end
      end
    end
  end

endmodule
