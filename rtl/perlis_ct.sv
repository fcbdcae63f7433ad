// Perlis-CT top level

module perlis_ct
  import ct_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     ring_clk,
  input  logic                     ring_rst_n,

  input  logic                     desc0_valid,
  output logic                     desc0_ready,
  input  logic [DESC_BITS-1:0]     desc0_data,
  input  logic                     desc1_valid,
  output logic                     desc1_ready,
  input  logic [DESC_BITS-1:0]     desc1_data,

  output logic [1:0]               verdict_valid,
  input  logic                     verdict_ready,
  output logic [2*VERDICT_BITS-1:0] verdict_data,

  input  logic                     install_valid,
  output logic                     install_ready,
  input  logic [MESSAGE_BITS-1:0]  install_data,

  output logic                     miss_valid,
  input  logic                     miss_ready,
  output logic [MESSAGE_BITS-1:0]  miss_data,

  input  logic                     ring_in_valid,
  output logic                     ring_in_ready,
  input  logic [RING_BITS-1:0]     ring_in_data,
  output logic                     ring_out_valid,
  output logic [RING_BITS-1:0]     ring_out_data,

  input  logic                     scan_en,
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  output logic [SCAN_CHAINS-1:0]   scan_out
);

  localparam logic [31:0] BLOCK_ID = 32'h5043_5400;

  logic                                   core_reset;
  logic                                   west_port_open;
  logic                                   east_port_open;
  logic                                   north_port_open;
  logic                                   ring_reset;
  logic                                   ring_port_reset;
  logic                                   handshake_reset;

  logic [DESC_BITS+TAG_BITS-1:0]          stream0_bus;
  logic [DESC_BITS+TAG_BITS-1:0]          stream1_top_bus;
  logic [DESC_BITS+TAG_BITS-1:0]          stream1_bottom_bus;
  logic [LANES-1:0]                       take0;
  logic [LANES-1:0]                       take1;
  logic [LANES-1:0]                       dsp_credit;
  logic [1:0]                             release_count;

  logic [LANES-1:0]                       vrd_valid;
  logic [LANES-1:0][VERDICT_BITS+TAG_BITS-1:0] vrd_data;
  logic [LANES-1:0]                       vrd_credit;
  logic [LANES/2-1:0][ROB_ENTRIES-1:0]    rob_write_entry;
  logic [LANES/2-1:0][TAG_BITS-1:0]       rob_write_tag;
  logic [LANES/2-1:0][VERDICT_BITS-1:0]   rob_write_verdict;

  logic [LANES-1:0]                       lane_miss_valid;
  logic [LANES-1:0]                       lane_miss_last;
  logic [LANES-1:0][BEAT_BITS-1:0]        lane_miss_data;
  logic [LANES-1:0]                       lane_miss_credit;

  logic [LANES-1:0]                       install_beat_valid;
  logic                                   install_beat_last;
  logic [BEAT_BITS-1:0]                   install_beat_data;
  logic [LANES-1:0]                       lane_install_credit;

  logic [LANES:0]                         ring_valid;
  logic [LANES:0][RING_BITS-1:0]          ring_data;
  logic [1:0]                             ring_ready_count;
  logic                                   ring_open;

  logic                                   access_valid;
  logic                                   access_write;
  logic [5:0]                             access_address;
  logic [31:0]                            access_write_data;
  logic [31:0]                            access_read_data;
  logic                                   local_write;
  logic [31:0]                            local_read_data;
  logic [31:0]                            scratch;
  logic                                   scratch_write;
  logic                                   scratch_clk;

  logic                                   accepted0_event;
  logic                                   accepted1_event;
  logic                                   collision_event;
  logic                                   credit_event;
  logic                                   rob_full_event;
  logic                                   backpressure_event;
  logic [5:0][1:0]                        count_increments;

  // Synchronize the resets
  ct_reset_sync u_core_reset_sync (
    .clk         (clk),
    .raw_reset_n (rst_n),
    .port_reset  (),
    .reset       (core_reset)
  );

  // Close the core ports of each edge from a synchronizer of their own beside their pins. The
  // logic's reset comes one register later, so a port closes at least one edge before the logic
  // behind it resets, even where a first stage goes metastable.
  ct_sync u_west_port_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (west_port_open)
  );

  ct_sync u_east_port_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (east_port_open)
  );

  ct_sync u_north_port_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (north_port_open)
  );

  ct_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .raw_reset_n (ring_rst_n),
    .port_reset  (ring_port_reset),
    .reset       (ring_reset)
  );

  ct_reset_sync u_handshake_reset_sync (
    .clk         (clk),
    .raw_reset_n (ring_rst_n),
    .port_reset  (),
    .reset       (handshake_reset)
  );

  // Dispatch descriptors to the lanes
  ct_dispatch u_dispatch (
    .clk                (clk),
    .reset              (core_reset),
    .port_reset         (~west_port_open),
    .scan_en            (scan_en),
    .desc0_valid        (desc0_valid),
    .desc0_ready        (desc0_ready),
    .desc0_data         (desc0_data),
    .desc1_valid        (desc1_valid),
    .desc1_ready        (desc1_ready),
    .desc1_data         (desc1_data),
    .release_count      (release_count),
    .lane_credit        (dsp_credit),
    .stream0_bus        (stream0_bus),
    .stream1_top_bus    (stream1_top_bus),
    .stream1_bottom_bus (stream1_bottom_bus),
    .take0              (take0),
    .take1              (take1),
    .accepted0_event    (accepted0_event),
    .accepted1_event    (accepted1_event),
    .collision_event    (collision_event),
    .credit_event       (credit_event),
    .rob_full_event     (rob_full_event)
  );

  // Lanes; 0 to 3 form the bottom row and 4 to 7 the top row
  ct_lane u_lane0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .lane_id        (3'd0),
    .dsp0_data      (stream0_bus),
    .dsp1_data      (stream1_bottom_bus),
    .dsp_take0      (take0[0]),
    .dsp_take1      (take1[0]),
    .dsp_credit     (dsp_credit[0]),
    .vrd_valid      (vrd_valid[0]),
    .vrd_data       (vrd_data[0]),
    .vrd_credit     (vrd_credit[0]),
    .miss_valid     (lane_miss_valid[0]),
    .miss_last      (lane_miss_last[0]),
    .miss_data      (lane_miss_data[0]),
    .miss_credit    (lane_miss_credit[0]),
    .install_valid  (install_beat_valid[0]),
    .install_last   (install_beat_last),
    .install_data   (install_beat_data),
    .install_credit (lane_install_credit[0]),
    .ring_in_valid  (ring_valid[0]),
    .ring_in_data   (ring_data[0]),
    .ring_out_valid (ring_valid[1]),
    .ring_out_data  (ring_data[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TOP_SCAN_CHAINS + 0 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out       (scan_out[TOP_SCAN_CHAINS + 0 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  ct_lane u_lane1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .lane_id        (3'd1),
    .dsp0_data      (stream0_bus),
    .dsp1_data      (stream1_bottom_bus),
    .dsp_take0      (take0[1]),
    .dsp_take1      (take1[1]),
    .dsp_credit     (dsp_credit[1]),
    .vrd_valid      (vrd_valid[1]),
    .vrd_data       (vrd_data[1]),
    .vrd_credit     (vrd_credit[1]),
    .miss_valid     (lane_miss_valid[1]),
    .miss_last      (lane_miss_last[1]),
    .miss_data      (lane_miss_data[1]),
    .miss_credit    (lane_miss_credit[1]),
    .install_valid  (install_beat_valid[1]),
    .install_last   (install_beat_last),
    .install_data   (install_beat_data),
    .install_credit (lane_install_credit[1]),
    .ring_in_valid  (ring_valid[1]),
    .ring_in_data   (ring_data[1]),
    .ring_out_valid (ring_valid[2]),
    .ring_out_data  (ring_data[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TOP_SCAN_CHAINS + 1 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out       (scan_out[TOP_SCAN_CHAINS + 1 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  ct_lane u_lane2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .lane_id        (3'd2),
    .dsp0_data      (stream0_bus),
    .dsp1_data      (stream1_bottom_bus),
    .dsp_take0      (take0[2]),
    .dsp_take1      (take1[2]),
    .dsp_credit     (dsp_credit[2]),
    .vrd_valid      (vrd_valid[2]),
    .vrd_data       (vrd_data[2]),
    .vrd_credit     (vrd_credit[2]),
    .miss_valid     (lane_miss_valid[2]),
    .miss_last      (lane_miss_last[2]),
    .miss_data      (lane_miss_data[2]),
    .miss_credit    (lane_miss_credit[2]),
    .install_valid  (install_beat_valid[2]),
    .install_last   (install_beat_last),
    .install_data   (install_beat_data),
    .install_credit (lane_install_credit[2]),
    .ring_in_valid  (ring_valid[2]),
    .ring_in_data   (ring_data[2]),
    .ring_out_valid (ring_valid[3]),
    .ring_out_data  (ring_data[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TOP_SCAN_CHAINS + 2 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out       (scan_out[TOP_SCAN_CHAINS + 2 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  ct_lane u_lane3 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .lane_id        (3'd3),
    .dsp0_data      (stream0_bus),
    .dsp1_data      (stream1_bottom_bus),
    .dsp_take0      (take0[3]),
    .dsp_take1      (take1[3]),
    .dsp_credit     (dsp_credit[3]),
    .vrd_valid      (vrd_valid[3]),
    .vrd_data       (vrd_data[3]),
    .vrd_credit     (vrd_credit[3]),
    .miss_valid     (lane_miss_valid[3]),
    .miss_last      (lane_miss_last[3]),
    .miss_data      (lane_miss_data[3]),
    .miss_credit    (lane_miss_credit[3]),
    .install_valid  (install_beat_valid[3]),
    .install_last   (install_beat_last),
    .install_data   (install_beat_data),
    .install_credit (lane_install_credit[3]),
    .ring_in_valid  (ring_valid[3]),
    .ring_in_data   (ring_data[3]),
    .ring_out_valid (ring_valid[4]),
    .ring_out_data  (ring_data[4]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TOP_SCAN_CHAINS + 3 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out       (scan_out[TOP_SCAN_CHAINS + 3 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  ct_lane u_lane4 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .lane_id        (3'd4),
    .dsp0_data      (stream0_bus),
    .dsp1_data      (stream1_top_bus),
    .dsp_take0      (take0[4]),
    .dsp_take1      (take1[4]),
    .dsp_credit     (dsp_credit[4]),
    .vrd_valid      (vrd_valid[4]),
    .vrd_data       (vrd_data[4]),
    .vrd_credit     (vrd_credit[4]),
    .miss_valid     (lane_miss_valid[4]),
    .miss_last      (lane_miss_last[4]),
    .miss_data      (lane_miss_data[4]),
    .miss_credit    (lane_miss_credit[4]),
    .install_valid  (install_beat_valid[4]),
    .install_last   (install_beat_last),
    .install_data   (install_beat_data),
    .install_credit (lane_install_credit[4]),
    .ring_in_valid  (ring_valid[4]),
    .ring_in_data   (ring_data[4]),
    .ring_out_valid (ring_valid[5]),
    .ring_out_data  (ring_data[5]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TOP_SCAN_CHAINS + 4 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out       (scan_out[TOP_SCAN_CHAINS + 4 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  ct_lane u_lane5 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .lane_id        (3'd5),
    .dsp0_data      (stream0_bus),
    .dsp1_data      (stream1_top_bus),
    .dsp_take0      (take0[5]),
    .dsp_take1      (take1[5]),
    .dsp_credit     (dsp_credit[5]),
    .vrd_valid      (vrd_valid[5]),
    .vrd_data       (vrd_data[5]),
    .vrd_credit     (vrd_credit[5]),
    .miss_valid     (lane_miss_valid[5]),
    .miss_last      (lane_miss_last[5]),
    .miss_data      (lane_miss_data[5]),
    .miss_credit    (lane_miss_credit[5]),
    .install_valid  (install_beat_valid[5]),
    .install_last   (install_beat_last),
    .install_data   (install_beat_data),
    .install_credit (lane_install_credit[5]),
    .ring_in_valid  (ring_valid[5]),
    .ring_in_data   (ring_data[5]),
    .ring_out_valid (ring_valid[6]),
    .ring_out_data  (ring_data[6]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TOP_SCAN_CHAINS + 5 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out       (scan_out[TOP_SCAN_CHAINS + 5 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  ct_lane u_lane6 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .lane_id        (3'd6),
    .dsp0_data      (stream0_bus),
    .dsp1_data      (stream1_top_bus),
    .dsp_take0      (take0[6]),
    .dsp_take1      (take1[6]),
    .dsp_credit     (dsp_credit[6]),
    .vrd_valid      (vrd_valid[6]),
    .vrd_data       (vrd_data[6]),
    .vrd_credit     (vrd_credit[6]),
    .miss_valid     (lane_miss_valid[6]),
    .miss_last      (lane_miss_last[6]),
    .miss_data      (lane_miss_data[6]),
    .miss_credit    (lane_miss_credit[6]),
    .install_valid  (install_beat_valid[6]),
    .install_last   (install_beat_last),
    .install_data   (install_beat_data),
    .install_credit (lane_install_credit[6]),
    .ring_in_valid  (ring_valid[6]),
    .ring_in_data   (ring_data[6]),
    .ring_out_valid (ring_valid[7]),
    .ring_out_data  (ring_data[7]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TOP_SCAN_CHAINS + 6 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out       (scan_out[TOP_SCAN_CHAINS + 6 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  ct_lane u_lane7 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .lane_id        (3'd7),
    .dsp0_data      (stream0_bus),
    .dsp1_data      (stream1_top_bus),
    .dsp_take0      (take0[7]),
    .dsp_take1      (take1[7]),
    .dsp_credit     (dsp_credit[7]),
    .vrd_valid      (vrd_valid[7]),
    .vrd_data       (vrd_data[7]),
    .vrd_credit     (vrd_credit[7]),
    .miss_valid     (lane_miss_valid[7]),
    .miss_last      (lane_miss_last[7]),
    .miss_data      (lane_miss_data[7]),
    .miss_credit    (lane_miss_credit[7]),
    .install_valid  (install_beat_valid[7]),
    .install_last   (install_beat_last),
    .install_data   (install_beat_data),
    .install_credit (lane_install_credit[7]),
    .ring_in_valid  (ring_valid[7]),
    .ring_in_data   (ring_data[7]),
    .ring_out_valid (ring_valid[8]),
    .ring_out_data  (ring_data[8]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TOP_SCAN_CHAINS + 7 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out       (scan_out[TOP_SCAN_CHAINS + 7 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  // Collect verdicts and release them in tag order
  ct_verdict_arb u_verdict_arb (
    .clk           (clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .lane_valid    (vrd_valid),
    .lane_data     (vrd_data),
    .lane_credit   (vrd_credit),
    .write_entry   (rob_write_entry),
    .write_tag     (rob_write_tag),
    .write_verdict (rob_write_verdict)
  );

  ct_rob u_rob (
    .clk                (clk),
    .reset              (core_reset),
    .port_reset         (~east_port_open),
    .scan_en            (scan_en),
    .write_entry        (rob_write_entry),
    .write_tag          (rob_write_tag),
    .write_verdict      (rob_write_verdict),
    .verdict_valid      (verdict_valid),
    .verdict_ready      (verdict_ready),
    .verdict_data       (verdict_data),
    .release_count      (release_count),
    .backpressure_event (backpressure_event)
  );

  // Merge miss messages onto the miss port
  ct_miss_merge u_miss_merge (
    .clk         (clk),
    .reset       (core_reset),
    .port_reset  (~north_port_open),
    .scan_en     (scan_en),
    .lane_valid  (lane_miss_valid),
    .lane_last   (lane_miss_last),
    .lane_data   (lane_miss_data),
    .lane_credit (lane_miss_credit),
    .miss_valid  (miss_valid),
    .miss_ready  (miss_ready),
    .miss_data   (miss_data)
  );

  // Forward installs to their lanes
  ct_install_fanout u_install_fanout (
    .clk           (clk),
    .reset         (core_reset),
    .port_reset    (~north_port_open),
    .scan_en       (scan_en),
    .install_valid (install_valid),
    .install_ready (install_ready),
    .install_data  (install_data),
    .lane_credit   (lane_install_credit),
    .beat_valid    (install_beat_valid),
    .beat_last     (install_beat_last),
    .beat_data     (install_beat_data)
  );

  // Open the ring input four ring cycles after the ring reset
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_ready_count <= '0;
      ring_open        <= 1'b0;
    end else begin
      if (!ring_open) begin
        ring_ready_count <= ring_ready_count + 1'b1;
      end
      if (ring_ready_count == 2'd3) begin
        ring_open <= 1'b1;
      end
    end
  end

  // Close the input from the edge before the ring reset acts
  assign ring_in_ready = ring_open & ~ring_port_reset;

  // Answer ring frames for node 0
  ct_ring_node u_ring_node (
    .ring_clk          (ring_clk),
    .ring_reset        (ring_reset),
    .ring_port_reset   (ring_port_reset),
    .clk               (clk),
    .scan_en           (scan_en),
    .handshake_reset   (handshake_reset),
    .core_reset        (core_reset),
    .node_id           (NODE_TOP),
    .in_valid          (ring_in_valid & ring_in_ready),
    .in_data           (ring_in_data),
    .out_valid         (ring_valid[0]),
    .out_data          (ring_data[0]),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_read_data  (access_read_data)
  );

  assign ring_out_valid = ring_valid[LANES];
  assign ring_out_data  = ring_data[LANES];

  // Decode the top's own registers
  always_comb begin
    case (access_address)
      6'h00:   local_read_data = BLOCK_ID;
      6'h01:   local_read_data = scratch;
      default: local_read_data = '0;
    endcase
  end

  // Clock the scratch register only on its writes
  assign scratch_write = local_write && access_address == 6'h01;

  ct_clock_gate u_scratch_gate (
    .clk         (clk),
    .enable      (scratch_write | core_reset),
    .test_enable (scan_en),
    .gated_clk   (scratch_clk)
  );

  always_ff @(posedge scratch_clk) begin
    if (core_reset) begin
      scratch <= '0;
    end else begin
      scratch <= access_write_data;
    end
  end

  // Count the top's events
  assign count_increments[0] = {1'b0, accepted0_event};
  assign count_increments[1] = {1'b0, accepted1_event};
  assign count_increments[2] = {1'b0, collision_event};
  assign count_increments[3] = {1'b0, credit_event};
  assign count_increments[4] = {1'b0, rob_full_event};
  assign count_increments[5] = {1'b0, backpressure_event};

  ct_ring_regs #(
    .COUNTERS (6)
  ) u_ring_regs (
    .clk               (clk),
    .scan_en           (scan_en),
    .reset             (core_reset),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_read_data  (access_read_data),
    .count_increments  (count_increments),
    .local_write       (local_write),
    .local_read_data   (local_read_data)
  );

  // Leave the top's own chains to scan insertion
  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;

endmodule
