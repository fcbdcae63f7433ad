// Verdict reorder buffer

module ct_rob
  import ct_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  port_reset,
  input  logic                                  scan_en,

  input  logic [LANES/2-1:0][ROB_ENTRIES-1:0]   write_entry,
  input  logic [LANES/2-1:0][TAG_BITS-1:0]      write_tag,
  input  logic [LANES/2-1:0][VERDICT_BITS-1:0]  write_verdict,

  output logic [1:0]                            verdict_valid,
  input  logic                                  verdict_ready,
  output logic [2*VERDICT_BITS-1:0]             verdict_data,

  output logic [1:0]                            release_count,
  output logic                                  backpressure_event
);

  localparam int PORTS = LANES / 2;

  // Each entry keeps the lap of the tag that wrote it; it is valid while that lap
  // is the one the head pointer expects for its slot, so a release clears nothing.
  logic [VERDICT_BITS-1:0]  entry_verdict [ROB_ENTRIES];
  logic                     entry_lap [ROB_ENTRIES];

  logic [TAG_BITS:0]        head;
  logic [TAG_BITS:0]        head_second;
  logic [PORTS-1:0]         write_lap;

  logic                     first_valid;
  logic                     second_valid;
  logic [VERDICT_BITS-1:0]  first_verdict;
  logic [VERDICT_BITS-1:0]  second_verdict;
  logic [1:0]               released;
  logic [1:0]               advance;
  logic                     port_free;
  logic [1:0]               port_valid;
  logic [1:0]               skid_valid;
  logic [2*VERDICT_BITS-1:0] skid_data;

  // Work out the lap of each written tag from the head
  for (genvar k = 0; k < PORTS; k++) begin : g_port
    assign write_lap[k] = (write_tag[k] >= head[TAG_BITS-1:0]) ? head[TAG_BITS] : ~head[TAG_BITS];
  end

  // Write entries by tag
  for (genvar e = 0; e < ROB_ENTRIES; e++) begin : g_entry
    logic [PORTS-1:0]        hit;
    logic                    written;
    logic                    lap_in;
    logic [VERDICT_BITS-1:0] verdict_in;
    logic                    entry_clk;
    logic                    stored_lap;
    logic [VERDICT_BITS-1:0] stored_verdict;

    assign entry_lap[e]     = stored_lap;
    assign entry_verdict[e] = stored_verdict;

    for (genvar k = 0; k < PORTS; k++) begin : g_hit
      assign hit[k] = write_entry[k][e];
    end

    assign written = |hit;

    always_comb begin
      lap_in     = 1'b0;
      verdict_in = '0;
      for (int k = 0; k < PORTS; k++) begin
        lap_in     = lap_in | (hit[k] & write_lap[k]);
        verdict_in = verdict_in | ({VERDICT_BITS{hit[k]}} & write_verdict[k]);
      end
    end

    ct_clock_gate u_gate (
      .clk         (clk),
      .enable      (written | reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    // Reset to the lap that the head does not expect
    always_ff @(posedge entry_clk) begin
      if (reset) begin
        stored_lap <= 1'b1;
      end else begin
        stored_lap <= lap_in;
      end
      stored_verdict <= verdict_in;
    end
  end

  // Read the head and the entry after it
  assign first_valid    = entry_lap[head[TAG_BITS-1:0]] == head[TAG_BITS];
  assign second_valid   = entry_lap[head_second[TAG_BITS-1:0]] == head_second[TAG_BITS];
  assign first_verdict  = entry_verdict[head[TAG_BITS-1:0]];
  assign second_verdict = entry_verdict[head_second[TAG_BITS-1:0]];

  // Release the head, and the next entry only with it, while the skid is empty. The release
  // never waits on verdict_ready: a pair released while the port is held goes to the skid.
  // The dispatcher gets its slots back only as verdicts reach the port register, so the
  // skid's pair still counts against the reorder buffer's 64 entries.
  assign released  = {first_valid & second_valid, first_valid} & {2{~skid_valid[0]}};
  assign advance   = {released[1], released[0] & ~released[1]};
  assign port_free = ~port_valid[0] | verdict_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      head          <= '0;
      head_second   <= (TAG_BITS + 1)'(1);
      port_valid    <= '0;
      skid_valid    <= '0;
      release_count <= '0;
    end else begin
      head          <= head + (TAG_BITS + 1)'(advance);
      head_second   <= head_second + (TAG_BITS + 1)'(advance);
      release_count <= '0;
      if (port_free) begin
        release_count <= skid_valid[0] ? {skid_valid[1], ~skid_valid[1]} : advance;
        port_valid    <= skid_valid[0] ? skid_valid : released;
        skid_valid    <= '0;
      end else if (!skid_valid[0]) begin
        skid_valid    <= released;
      end
    end
  end

  // Close the port from the edge before the reset acts
  assign verdict_valid = port_valid & {2{~port_reset}};

  // Fill the port register from the skid first, and the skid while the port is held
  always_ff @(posedge clk) begin
    if (port_free) begin
      verdict_data <= skid_valid[0] ? skid_data : {second_verdict, first_verdict};
    end
  end

  always_ff @(posedge clk) begin
    if (!port_free && !skid_valid[0]) begin
      skid_data <= {second_verdict, first_verdict};
    end
  end

  // Count cycles held by the verdict port
  always_ff @(posedge clk) begin
    if (reset) begin
      backpressure_event <= 1'b0;
    end else begin
      backpressure_event <= port_valid[0] & ~verdict_ready;
    end
  end

endmodule
