// Session cache SRAMs and error correction

module ct_session_cache
  import ct_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,

  input  logic [1:0]                enable,
  input  logic                      write,
  input  logic [SET_BITS-1:0]       address,
  input  logic                      sweep,
  input  logic                      capture,

  input  logic [RECORD_BITS-1:0]    write_record,
  input  logic                      write_raw,
  input  logic [7:0]                write_checks,
  input  logic [CODEWORD_BITS-1:0]  inject_mask,

  output logic [RECORD_BITS-1:0]    read_record [2],
  output logic [1:0]                read_single,
  output logic [1:0]                read_double
);

  logic [CODEWORD_BITS-1:0] encoded;
  logic [CODEWORD_BITS-1:0] codeword;
  logic [CODEWORD_BITS-1:0] write_data;
  logic [CODEWORD_BITS-1:0] read_word [2];
  logic                     capture_clk;
  logic [RECORD_BITS-1:0]   stored_record [2];
  logic [7:0]               syndrome [2];

  // Encode the write, or pass a raw codeword, then flip the injected bits
  assign encoded    = ecc_encode(write_record);
  assign codeword   = write_raw ? {write_checks, write_record} : encoded;
  assign write_data = sweep ? '0 : (codeword ^ inject_mask);

  // Keep way 0 in SRAMs A and B, way 1 in C and D
  ct_sram_256x64 u_sram_a (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (enable[0]),
    .write      (write),
    .address    (address),
    .write_data (write_data[63:0]),
    .read_data  (read_word[0][63:0])
  );

  ct_sram_256x64 u_sram_b (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (enable[0]),
    .write      (write),
    .address    (address),
    .write_data (write_data[127:64]),
    .read_data  (read_word[0][127:64])
  );

  ct_sram_256x64 u_sram_c (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (enable[1]),
    .write      (write),
    .address    (address),
    .write_data (write_data[63:0]),
    .read_data  (read_word[1][63:0])
  );

  ct_sram_256x64 u_sram_d (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (enable[1]),
    .write      (write),
    .address    (address),
    .write_data (write_data[127:64]),
    .read_data  (read_word[1][127:64])
  );

  // Register the read data with its syndrome
  ct_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture | reset),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  for (genvar w = 0; w < 2; w++) begin : g_way
    always_ff @(posedge capture_clk) begin
      stored_record[w] <= read_word[w][RECORD_BITS-1:0];
      syndrome[w]      <= ecc_syndrome(read_word[w]);
    end

    // Correct a single-bit error and flag a double one
    assign read_record[w] = ecc_correct({8'd0, stored_record[w]}, syndrome[w]);
    assign read_single[w] = ecc_single(syndrome[w]);
    assign read_double[w] = ecc_double(syndrome[w]);
  end

endmodule
