// Link receiver buffer with one credit back per entry read. The receiver
// chooses what an entry holds: the word without its valid bit, and any bits
// it derives from the word on arrival.
module link_buffer
  import xbar_pkg::*;
#(
  parameter int WIDTH = 34
)
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop,
  output logic             credit
);

  localparam int DEPTH = MIDDLE_BUFFER_DEPTH;

  logic [DEPTH-1:0]             write_slot;
  logic [DEPTH-1:0]             read_slot;
  logic [CREDIT_WIDTH-1:0]      count;
  logic                         full;
  logic [DEPTH-1:0]             entry_clk;
  logic [DEPTH-1:0][WIDTH-1:0]  entry;

  assign head_valid = (count != '0);
  assign full       = (count == CREDIT_WIDTH'(DEPTH));

  // storage
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (write & write_slot[slot]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk[slot])
    );

    logic [WIDTH-1:0] data;

    always_ff @(posedge entry_clk[slot]) begin
      data <= write_data;
    end

    assign entry[slot] = data;
  end

  // Both pointers are one-hot, so the head mux is a single AND-OR level in
  // front of the allocator.
  always_comb begin
    head_data = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      head_data = head_data | (entry[slot] & {WIDTH{read_slot[slot]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= DEPTH'(1);
      read_slot  <= DEPTH'(1);
      count      <= '0;
      credit     <= 1'b0;
    end else begin
      if (write) begin
        write_slot <= {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
      end
      if (pop) begin
        read_slot <= {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};
      end
      if (write && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !write) begin
        count <= count - 1'b1;
      end
      credit <= pop;
    end
  end

  // Checks start after the first full reset, since the state is arbitrary
  // before it. A reset is full once it has lasted the three cycles that the
  // interface specification asks of it (Resets): a shorter pulse, such as
  // the random power-up state of a reset synchroniser gives, clears only
  // part of the state. A scan shift leaves the state arbitrary too, so the
  // checks stop while scan_en is high and start again after the next full
  // reset.
  logic [2:0] reset_history = 3'b111;
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[1:0], rst_n};
    if (scan_en) begin
      checking <= 1'b0;
    end else if (reset_history == 3'b000) begin
      checking <= 1'b1;
    end
  end

  // credit protocol
  assert property (@(posedge clk) disable iff (!rst_n || !checking || scan_en) !(write && full));
  assert property (@(posedge clk) disable iff (!rst_n || !checking || scan_en) !(pop && !head_valid));

endmodule
