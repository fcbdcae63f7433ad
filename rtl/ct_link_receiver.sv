// Receiving end of a credited lane link

module ct_link_receiver #(
  parameter int WIDTH   = 8,
  parameter int ENTRIES = 4
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,

  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop,

  output logic             credit
);

  localparam int QUEUE_ENTRIES = ENTRIES - 1;
  localparam int POINTER_BITS  = (QUEUE_ENTRIES > 1) ? $clog2(QUEUE_ENTRIES) : 1;
  localparam int COUNT_BITS    = $clog2(QUEUE_ENTRIES + 1);

  logic                    arrival_valid;
  logic [WIDTH-1:0]        arrival_data;
  logic                    arrival_clk;

  logic [WIDTH-1:0]        queue_data [QUEUE_ENTRIES];
  logic [WIDTH-1:0]        queue_head;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   queue_count;
  logic                    queue_empty;
  logic                    queue_full;
  logic                    arrival_load;
  logic                    queue_push;
  logic                    queue_pop;
  logic [COUNT_BITS-1:0]   queue_count_next;

  // Register the link at this end, holding an arrival that finds the queue full
  assign arrival_load = ~arrival_valid | (pop & queue_empty) | queue_push;

  always_ff @(posedge clk) begin
    if (reset) begin
      arrival_valid <= 1'b0;
    end else if (arrival_load) begin
      arrival_valid <= in_valid;
    end
  end

  // Load the data only with a valid beat. An idle arrival register keeps stale data, which
  // no consumer reads because head_valid is low while it is shown.
  ct_clock_gate u_arrival_gate (
    .clk         (clk),
    .enable      ((arrival_load & in_valid) | reset),
    .test_enable (scan_en),
    .gated_clk   (arrival_clk)
  );

  always_ff @(posedge arrival_clk) begin
    arrival_data <= in_data;
  end

  // Serve the queue first, else the arrival register
  assign queue_full  = queue_count == COUNT_BITS'(QUEUE_ENTRIES);
  assign head_valid  = ~queue_empty | arrival_valid;
  assign head_data   = queue_empty ? arrival_data : queue_head;

  always_comb begin
    queue_head = '0;
    for (int e = 0; e < QUEUE_ENTRIES; e++) begin
      if (read_pointer == POINTER_BITS'(e)) begin
        queue_head = queue_data[e];
      end
    end
  end

  // Queue an arrival that is not taken at once
  assign queue_pop  = pop & ~queue_empty;
  assign queue_push = arrival_valid & ~(pop & queue_empty) & (~queue_full | queue_pop);

  assign queue_count_next = queue_count + COUNT_BITS'(queue_push) - COUNT_BITS'(queue_pop);

  for (genvar e = 0; e < QUEUE_ENTRIES; e++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] stored;

    assign queue_data[e] = stored;

    ct_clock_gate u_gate (
      .clk         (clk),
      .enable      ((queue_push & (write_pointer == POINTER_BITS'(e))) | reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= arrival_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      queue_count   <= '0;
      queue_empty   <= 1'b1;
    end else begin
      if (queue_push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(QUEUE_ENTRIES - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (queue_pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(QUEUE_ENTRIES - 1)) ? '0 : read_pointer + 1'b1;
      end
      queue_count <= queue_count_next;
      queue_empty <= queue_count_next == '0;
    end
  end

  // Return one credit for each entry taken
  always_ff @(posedge clk) begin
    if (reset) begin
      credit <= 1'b0;
    end else begin
      credit <= pop & head_valid;
    end
  end

endmodule
