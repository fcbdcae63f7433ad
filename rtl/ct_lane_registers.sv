// Lane configuration, age epoch and error injection

module ct_lane_registers
  import ct_pkg::*;
  import ct_lane_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,
  input  logic [2:0]               lane_id,

  input  logic [5:0]               access_address,
  input  logic [31:0]              access_write_data,
  input  logic                     local_write,
  output logic [31:0]              local_read_data,

  input  logic                     write_done,
  output logic [7:0]               epoch,
  output logic [CODEWORD_BITS-1:0] inject_mask
);

  logic [3:0]  age_shift;
  logic [6:0]  inject_first;
  logic        inject_first_armed;
  logic [6:0]  inject_second;
  logic        inject_second_armed;
  logic [3:0]  prescaler_low;
  logic [10:0] prescaler_high;
  logic [14:0] prescaler;
  logic [14:0] prescaler_mask;
  logic        epoch_tick;
  logic        setting_clk;
  logic        prescaler_clk;
  logic        epoch_clk;

  // Clock the settings on a ring write, or when a write-back disarms the injection
  ct_clock_gate u_setting_gate (
    .clk         (clk),
    .enable      (local_write | (write_done & (inject_first_armed | inject_second_armed)) | reset),
    .test_enable (scan_en),
    .gated_clk   (setting_clk)
  );

  // Write the configuration registers
  always_ff @(posedge setting_clk) begin
    if (reset) begin
      age_shift <= AGE_SHIFT_RESET;
    end else if (local_write && access_address == A_CONFIG) begin
      age_shift <= access_write_data[3:0];
    end
  end

  // A ring write in the cycle of a lane write wins, so its arm bits stay set
  always_ff @(posedge setting_clk) begin
    if (reset) begin
      inject_first        <= '0;
      inject_first_armed  <= 1'b0;
      inject_second       <= '0;
      inject_second_armed <= 1'b0;
    end else if (local_write && access_address == A_ECC_INJECT) begin
      inject_first        <= access_write_data[6:0];
      inject_first_armed  <= access_write_data[7];
      inject_second       <= access_write_data[14:8];
      inject_second_armed <= access_write_data[15];
    end else if (write_done) begin
      inject_first_armed  <= 1'b0;
      inject_second_armed <= 1'b0;
    end
  end

  // Flip the armed bits of the next write
  always_comb begin
    for (int i = 0; i < CODEWORD_BITS; i++) begin
      inject_mask[i] = (inject_first_armed && inject_first == 7'(i))
                     || (inject_second_armed && inject_second == 7'(i));
    end
  end

  // Advance the epoch every 2^AGE_SHIFT cycles
  always_comb begin
    for (int i = 0; i < 15; i++) begin
      prescaler_mask[i] = i < int'(age_shift);
    end
  end

  assign prescaler  = {prescaler_high, prescaler_low};
  assign epoch_tick = (prescaler & prescaler_mask) == prescaler_mask;

  always_ff @(posedge clk) begin
    if (reset) begin
      prescaler_low <= '0;
    end else begin
      prescaler_low <= prescaler_low + 1'b1;
    end
  end

  // Clock the upper prescaler bits on the carry out of the lower four
  ct_clock_gate u_prescaler_gate (
    .clk         (clk),
    .enable      ((prescaler_low == '1) | reset),
    .test_enable (scan_en),
    .gated_clk   (prescaler_clk)
  );

  always_ff @(posedge prescaler_clk) begin
    if (reset) begin
      prescaler_high <= '0;
    end else begin
      prescaler_high <= prescaler_high + 1'b1;
    end
  end

  // Clock the epoch on its tick
  ct_clock_gate u_epoch_gate (
    .clk         (clk),
    .enable      (epoch_tick | reset),
    .test_enable (scan_en),
    .gated_clk   (epoch_clk)
  );

  always_ff @(posedge epoch_clk) begin
    if (reset) begin
      epoch <= '0;
    end else begin
      epoch <= epoch + 1'b1;
    end
  end

  // Read the lane's own registers
  always_comb begin
    unique case (access_address)
      A_CONFIG:     local_read_data = {28'd0, age_shift};
      A_ECC_INJECT: local_read_data = {16'd0, inject_second_armed, inject_second, inject_first_armed, inject_first};
      A_EPOCH:      local_read_data = {24'd0, epoch};
      A_LANE:       local_read_data = {29'd0, lane_id};
      default:      local_read_data = '0;
    endcase
  end

endmodule
