// Register ring node

module ct_ring_node
  import ct_pkg::*;
(
  input  logic                 ring_clk,
  input  logic                 ring_reset,
  input  logic                 ring_port_reset,
  input  logic                 clk,
  input  logic                 handshake_reset,
  input  logic                 core_reset,
  input  logic                 scan_en,
  input  logic [3:0]           node_id,

  input  logic                 in_valid,
  input  logic [RING_BITS-1:0] in_data,
  output logic                 out_valid,
  output logic [RING_BITS-1:0] out_data,

  output logic                 access_valid,
  output logic                 access_write,
  output logic [5:0]           access_address,
  output logic [31:0]          access_write_data,
  input  logic [31:0]          access_read_data
);

  logic        forward_valid;
  logic        request;
  logic        acknowledge_ring;
  logic        working;
  logic        addressed;
  logic        start;
  logic [1:0]  held_operation;
  logic [5:0]  held_address;
  logic [31:0] held_data;
  logic [31:0] result_data;
  logic        result_error;

  logic        request_core;
  logic        acknowledge_core;
  logic        serve;
  logic        result_clk;
  logic [31:0] core_result_data;
  logic        core_result_error;

  // Decode the incoming frame
  assign working   = request | acknowledge_ring;
  assign addressed = in_valid && (in_data[G_NODE +: 4] == node_id);
  assign start     = addressed
                   && !working
                   && ((in_data[G_OP +: 2] == RING_READ) || (in_data[G_OP +: 2] == RING_WRITE));

  // Forward the frame, answering it when addressed
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      forward_valid <= 1'b0;
    end else begin
      forward_valid <= in_valid;
    end
  end

  // Close the output from the edge before the ring reset acts
  assign out_valid = forward_valid & ~ring_port_reset;

  always_ff @(posedge ring_clk) begin
    out_data <= in_data;
    if (addressed) begin
      out_data[G_DATA +: 32] <= result_data;
      out_data[G_ANSWERED]   <= 1'b1;
      out_data[G_BUSY]       <= working;
      out_data[G_ERROR]      <= result_error;
    end
  end

  // Hold the request stable until acknowledged
  always_ff @(posedge ring_clk) begin
    if (start) begin
      held_operation <= in_data[G_OP +: 2];
      held_address   <= in_data[G_ADDR +: 6];
      held_data      <= in_data[G_DATA +: 32];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (acknowledge_ring) begin
      request <= 1'b0;
    end
  end

  ct_sync u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge_core),
    .q   (acknowledge_ring)
  );

  // Take the result when the acknowledge arrives
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      result_data  <= '0;
      result_error <= 1'b0;
    end else if (request && acknowledge_ring) begin
      result_data  <= core_result_data;
      result_error <= core_result_error;
    end
  end

  // Bring the request to the core clock
  ct_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_core)
  );

  // The acknowledge resets high, so that a request left standing by a ring reset
  // is dropped instead of carried out when the handshake reset ends.
  always_ff @(posedge clk) begin
    acknowledge_core <= handshake_reset | request_core;
  end

  assign serve = request_core & ~acknowledge_core;

  // Run the access, or refuse it while the core is in reset
  assign access_valid      = serve & ~core_reset;
  assign access_write      = held_operation == RING_WRITE;
  assign access_address    = held_address;
  assign access_write_data = held_data;

  // Keep the result of the last access served
  ct_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (serve | core_reset),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (serve) begin
      core_result_error <= core_reset;
      if (!core_reset && !access_write) begin
        core_result_data <= access_read_data;
      end else begin
        core_result_data <= '0;
      end
    end
  end

endmodule
