// Middle switch allocator. A header is granted every output link it requests
// in one cycle or none of them, and the input then holds those outputs until
// its cell's last word has moved. Inputs are visited in a rotating order from
// the pointer, and the input at the pointer reserves its request set while it
// waits, so no input can be starved by others that alternate on its outputs.
module middle_allocator
  import xbar_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,   // for the checks alone
  input  logic [2:0]                 tile_id,
  input  logic [7:0][LINK_WIDTH-1:0] head_word,
  input  logic [7:0][7:0]            head_named,
  input  logic [7:0]                 link_credit,
  output logic [7:0]                 pop,
  output logic [7:0]                 send,
  output logic [7:0][2:0]            select,
  output logic [7:0]                 send_header
);

  // Allocation state is kept per egress tile, not per output link. Link p
  // serves tile p below the own tile and p+1 above it, and link 7 serves the
  // own tile, so the tile_id steering stays off the header path.
  logic [7:0]                   in_cell;
  logic [7:0][7:0]              held;
  logic [7:0][CREDIT_WIDTH-1:0] credits;
  logic [7:0]                   blocked;
  logic [2:0]                   pointer;

  logic [7:0][2:0]              link_tile;
  logic [7:0][2:0]              tile_link;
  logic [7:0]                   tile_credit;
  logic [7:0][7:0]              held_link;

  logic [7:0]                   waiting;
  logic [7:0]                   last;
  logic [7:0][7:0]              named;
  logic [7:0][7:0]              request;
  logic [7:0]                   open;
  logic [7:0][7:0]              conflict;
  logic [7:0][7:0]              start_grant;
  logic [2:0]                   later;
  logic [2:0]                   earlier;
  logic [7:0]                   grant;
  logic [7:0]                   move;

  logic [7:0]                   tile_send;
  logic [7:0]                   in_cell_next;
  logic [7:0][7:0]              held_next;
  logic [7:0][CREDIT_WIDTH-1:0] credits_next;
  logic [7:0]                   blocked_next;

  // link and tile numbering
  always_comb begin
    for (int p = 0; p < 7; p++) begin
      link_tile[p] = (3'(p) < tile_id) ? 3'(p) : 3'(p + 1);
    end
    link_tile[7] = tile_id;
    for (int t = 0; t < 8; t++) begin
      if (3'(t) == tile_id) begin
        tile_link[t] = 3'd7;
      end else if (3'(t) < tile_id) begin
        tile_link[t] = 3'(t);
      end else begin
        tile_link[t] = 3'(t - 1);
      end
    end
  end

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      tile_credit[t] = link_credit[tile_link[t]];
    end
    for (int q = 0; q < 8; q++) begin
      for (int p = 0; p < 8; p++) begin
        held_link[q][p] = held[q][link_tile[p]];
      end
    end
  end

  // headers and their requests
  always_comb begin
    for (int q = 0; q < 8; q++) begin
      waiting[q] = head_word[q][WORD_VALID] & ~in_cell[q];
      last[q]    = head_word[q][WORD_LAST];
      named[q]   = head_named[q];
      open[q] = waiting[q] & ~|(named[q] & blocked);
      for (int p = 0; p < 8; p++) begin
        request[q][p] = named[q][link_tile[p]];
      end
    end
  end

  always_comb begin
    for (int a = 0; a < 8; a++) begin
      for (int b = 0; b < 8; b++) begin
        conflict[a][b] = |(named[a] & named[b]);
      end
    end
  end

  // One priority chain for every pointer value, and the pointer picks one
  // at the end, which keeps the rotation muxes off the grant path. The input
  // at the start of a chain takes its set from every later input whether it
  // is granted or only reserves it.
  always_comb begin
    start_grant = '0;
    for (int start = 0; start < 8; start++) begin
      start_grant[start][start] = open[start];
      for (int i = 1; i < 8; i++) begin
        later = 3'(start + i);
        start_grant[start][later] = open[later] & ~(waiting[start] & conflict[start][later]);
        for (int j = 1; j < i; j++) begin
          earlier = 3'(start + j);
          start_grant[start][later] = start_grant[start][later] & ~(start_grant[start][earlier] & conflict[earlier][later]);
        end
      end
    end
  end

  assign grant = start_grant[pointer];

  // payload words of open cells
  always_comb begin
    for (int q = 0; q < 8; q++) begin
      move[q] = head_word[q][WORD_VALID] & in_cell[q];
      for (int t = 0; t < 8; t++) begin
        move[q] = move[q] & ~(held[q][t] & (credits[t] == '0));
      end
    end
  end

  // data path controls
  always_comb begin
    send        = '0;
    send_header = '0;
    select      = '0;
    for (int q = 0; q < 8; q++) begin
      pop[q] = grant[q] | move[q];
      for (int p = 0; p < 8; p++) begin
        send[p]        = send[p] | (grant[q] & request[q][p]) | (move[q] & held_link[q][p]);
        send_header[p] = send_header[p] | (grant[q] & request[q][p]);
        select[p]      = select[p] | ({3{(grant[q] & request[q][p]) | (move[q] & held_link[q][p])}} & 3'(q));
      end
    end
  end

  // next state
  always_comb begin
    for (int q = 0; q < 8; q++) begin
      in_cell_next[q] = in_cell[q];
      held_next[q]    = held[q];
      if (grant[q]) begin
        in_cell_next[q] = ~last[q];
        held_next[q]    = last[q] ? 8'b0 : named[q];
      end else if (move[q] && last[q]) begin
        in_cell_next[q] = 1'b0;
        held_next[q]    = 8'b0;
      end
    end
    for (int t = 0; t < 8; t++) begin
      tile_send[t] = 1'b0;
      for (int q = 0; q < 8; q++) begin
        tile_send[t] = tile_send[t] | (grant[q] & named[q][t]) | (move[q] & held[q][t]);
      end
      credits_next[t] = credits[t];
      if (tile_send[t] && !tile_credit[t]) begin
        credits_next[t] = credits[t] - 1'b1;
      end else if (tile_credit[t] && !tile_send[t]) begin
        credits_next[t] = credits[t] + 1'b1;
      end
      blocked_next[t] = (credits_next[t] == '0);
      for (int q = 0; q < 8; q++) begin
        blocked_next[t] = blocked_next[t] | held_next[q][t];
      end
    end
  end

  // The blocked set is registered per tile, so the grant path starts at a
  // flop instead of the held sets and credit counters.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_cell <= '0;
      held    <= '0;
      blocked <= '0;
      pointer <= '0;
      for (int t = 0; t < 8; t++) begin
        credits[t] <= CREDIT_WIDTH'(MIDDLE_BUFFER_DEPTH);
      end
    end else begin
      in_cell <= in_cell_next;
      held    <= held_next;
      credits <= credits_next;
      blocked <= blocked_next;
      if (open[pointer] || !waiting[pointer]) begin
        pointer <= pointer + 1'b1;
      end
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

  for (genvar t = 0; t < 8; t++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n || !checking || scan_en)
      !(tile_credit[t] && !tile_send[t] && credits[t] == CREDIT_WIDTH'(MIDDLE_BUFFER_DEPTH)));
  end

endmodule
