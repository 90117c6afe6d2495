// The ingress switch moves cells from the four builders onto the eight links
// to the middle switches. A free link grants one waiting header that names
// it, in round robin from the input after the one it served last, and that
// input then owns the link until the last word of its cell. Every word takes
// a credit, and the pulses from the credit port registers give them back.
//
// The egress switches tell sources apart by link and ingress tile only, so a
// link carries one input's stream at a time: the input whose cell takes a
// free link holds it until its release cell has passed, and other inputs
// that name the same middle switch wait. A release from an input that does
// not hold the link is taken from its builder and not sent, because no
// output follows that input through the link.
module ingress_switch
  import xbar_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic [2:0]                         tile_id,

  // cell builders
  input  logic [PORTS_PER_TILE-1:0][LINK_WIDTH-1:0] cell_word,
  input  logic [PORTS_PER_TILE-1:0][2:0]            cell_middle,
  output logic [PORTS_PER_TILE-1:0]                 cell_ready,

  // links to the middle switches, by link index
  output logic [7:0][LINK_WIDTH-1:0]         link_word,
  input  logic [7:0]                         link_credit
);

  localparam int INPUT_WIDTH = $clog2(PORTS_PER_TILE);

  logic [7:0][2:0]                  link_middle;
  logic [PORTS_PER_TILE-1:0]        busy;
  logic [PORTS_PER_TILE-1:0]        header_waiting;

  logic [7:0]                       owned;
  logic [7:0][INPUT_WIDTH-1:0]      owner;
  logic [7:0][INPUT_WIDTH-1:0]      pointer;
  logic [7:0][CREDIT_WIDTH-1:0]     credit;

  logic [7:0][PORTS_PER_TILE-1:0]   request;
  logic [7:0]                       found;
  logic [7:0][INPUT_WIDTH-1:0]      winner;
  logic [7:0][INPUT_WIDTH-1:0]      select;
  logic [7:0]                       move;
  logic [7:0][LINK_WIDTH-1:0]       moving_word;
  logic [7:0]                       link_clk;
  logic [7:0]                       link_valid;

  logic [7:0]                       held;
  logic [7:0][INPUT_WIDTH-1:0]      holder;
  logic [7:0][PORTS_PER_TILE-1:0]   allowed;
  logic [7:0][PORTS_PER_TILE-1:0]   skip;

  // middle switch of each link
  // Headers are compared with these static ids to keep the mapping from
  // tile_id off the path from the builders to cell_ready.
  always_comb begin
    for (int l = 0; l < 7; l++) begin
      link_middle[l] = (3'(l) < tile_id) ? 3'(l) : 3'(l + 1);
    end
    link_middle[7] = tile_id;
  end

  // inputs inside a cell
  always_comb begin
    busy = '0;
    for (int l = 0; l < 8; l++) begin
      if (owned[l]) begin
        busy[owner[l]] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < PORTS_PER_TILE; i++) begin
      header_waiting[i] = cell_word[i][WORD_VALID] && !busy[i];
    end
  end

  // inputs that may use each link, from the registered holder
  always_comb begin
    for (int l = 0; l < 8; l++) begin
      for (int i = 0; i < PORTS_PER_TILE; i++) begin
        allowed[l][i] = !held[l] || (holder[l] == INPUT_WIDTH'(i));
      end
    end
  end

  // round robin per link; releases of inputs that do not hold it are skipped
  always_comb begin
    for (int l = 0; l < 8; l++) begin
      for (int i = 0; i < PORTS_PER_TILE; i++) begin
        request[l][i] = header_waiting[i] && (cell_middle[i] == link_middle[l]) && allowed[l][i];
        skip[l][i]    = header_waiting[i] && (cell_middle[i] == link_middle[l]) && !allowed[l][i]
                     && cell_word[i][WORD_LAST];
      end
    end
  end

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      found[l]  = 1'b0;
      winner[l] = pointer[l];
      for (int step = 1; step <= PORTS_PER_TILE; step++) begin
        if (!found[l] && request[l][pointer[l] + INPUT_WIDTH'(step)]) begin
          found[l]  = 1'b1;
          winner[l] = pointer[l] + INPUT_WIDTH'(step);
        end
      end
    end
  end

  // word movement
  always_comb begin
    for (int l = 0; l < 8; l++) begin
      if (owned[l]) begin
        select[l] = owner[l];
        move[l]   = (credit[l] != '0) && cell_word[owner[l]][WORD_VALID];
      end else begin
        select[l] = winner[l];
        move[l]   = (credit[l] != '0) && found[l];
      end
      moving_word[l] = cell_word[select[l]];
    end
  end

  always_comb begin
    cell_ready = '0;
    for (int l = 0; l < 8; l++) begin
      if (move[l]) begin
        cell_ready[select[l]] = 1'b1;
      end
      for (int i = 0; i < PORTS_PER_TILE; i++) begin
        if (skip[l][i]) begin
          cell_ready[i] = 1'b1;
        end
      end
    end
  end

  // owners, pointers and credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid <= '0;
      owned      <= '0;
      owner      <= '0;
      pointer    <= '0;
      held       <= '0;
      holder     <= '0;
      credit     <= {8{CREDIT_WIDTH'(MIDDLE_BUFFER_DEPTH)}};
    end else begin
      link_valid <= move;
      for (int l = 0; l < 8; l++) begin
        // A header takes or keeps the link for its input, and a release
        // (a header that is also the last word) gives it up.
        if (move[l] && !owned[l]) begin
          held[l]   <= !moving_word[l][WORD_LAST];
          holder[l] <= select[l];
        end
        if (move[l]) begin
          owned[l] <= !moving_word[l][WORD_LAST];
          owner[l] <= select[l];
          if (moving_word[l][WORD_LAST]) begin
            pointer[l] <= select[l];
          end
        end
        if (move[l] && !link_credit[l]) begin
          credit[l] <= credit[l] - 1'b1;
        end else if (link_credit[l] && !move[l]) begin
          credit[l] <= credit[l] + 1'b1;
        end
      end
    end
  end

  // link registers
  for (genvar l = 0; l < 8; l++) begin : g_link
    clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (move[l]),
      .test_enable(scan_en),
      .gated_clk  (link_clk[l])
    );

    logic [33:0] stored;

    always_ff @(posedge link_clk[l]) begin
      stored <= {moving_word[l][WORD_MARK], moving_word[l][WORD_LAST], moving_word[l][31:0]};
    end

    assign link_word[l] = {stored[33:32], link_valid[l], stored[31:0]};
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
  for (genvar l = 0; l < 8; l++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n || !checking || scan_en)
                     !(link_credit[l] && (credit[l] == CREDIT_WIDTH'(MIDDLE_BUFFER_DEPTH))));
    // a held link takes cells from its holder alone
    assert property (@(posedge clk) disable iff (!rst_n || !checking || scan_en)
                     (move[l] && held[l]) |-> (select[l] == holder[l]));
  end

endmodule
