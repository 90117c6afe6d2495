// Hands one configuration access at a time from aclk to clk and returns its
// answer. The aclk side holds the request and flips a toggle; the clk side acts
// when its own copy of the toggle differs, so the access runs exactly once
// whichever clk edge of the aclk cycle sees it first. The clk side drives the
// tile pins from registers for one cycle and registers the selected tile's
// read data three cycles later, giving the long wires to every tile a whole
// cycle each way.
module config_bridge
  import xbar_pkg::*;
(
  input  logic                   axi_clk,
  input  logic                   axi_rst_n,
  input  logic                   core_clk,
  input  logic                   core_rst_n,

  // requests from the slave
  input  logic                   request_valid,
  input  logic                   request_write,
  input  logic                   request_take,
  input  logic                   request_force,
  input  logic [2:0]             request_tile,
  input  logic [4:0]             request_addr,
  input  logic [31:0]            request_data,
  output logic                   busy,
  output logic [31:0]            response_data,

  // tiles
  output logic [TILES-1:0]       cfg_sel,
  output logic                   cfg_write,
  output logic [4:0]             cfg_addr,
  output logic [31:0]            cfg_wdata,
  input  logic [TILES-1:0][31:0] cfg_rdata,
  output logic [31:0]            cfg_take,
  output logic [31:0]            cfg_force
);

  logic        request_toggle;
  logic        pending_write;
  logic        pending_take;
  logic        pending_force;
  logic [2:0]  pending_tile;
  logic [4:0]  pending_addr;
  logic [31:0] pending_data;

  logic        request_seen;
  logic        response_toggle;
  logic        accept;
  logic        tile_access;
  logic [2:0]  read_delay;
  logic [2:0]  read_tile;
  logic [31:0] read_data;

  // aclk side

  // A core reset puts the toggle back to the clk side's reset value. While
  // aclk alone is in reset, the toggle follows the clk side's copy instead, so
  // an access already handed over finishes there and leaving reset never looks
  // like a new request.
  always_ff @(posedge axi_clk) begin
    if (!core_rst_n) begin
      request_toggle <= 1'b0;
    end else if (!axi_rst_n) begin
      request_toggle <= request_seen;
    end else if (request_valid) begin
      request_toggle <= !request_toggle;
    end
  end

  // The fields hold from one request to the next, and the slave never starts
  // the next one before this one is answered.
  always_ff @(posedge axi_clk) begin
    if (request_valid && axi_rst_n) begin
      pending_write <= request_write;
      pending_take <= request_take;
      pending_force <= request_force;
      pending_tile <= request_tile;
      pending_addr <= request_addr;
      pending_data <= request_data;
    end
  end

  assign busy = request_toggle != response_toggle;
  assign response_data = read_data;

  // clk side
  assign accept = request_toggle != request_seen;
  assign tile_access = !pending_take && !pending_force;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      request_seen <= 1'b0;
      response_toggle <= 1'b0;
      read_delay <= 3'd0;
      cfg_sel <= '0;
      cfg_take <= 32'd0;
      cfg_force <= 32'd0;
    end else begin
      request_seen <= request_toggle;
      read_delay <= {read_delay[1:0], accept && !pending_write};
      cfg_sel <= (accept && tile_access) ? TILES'(1) << pending_tile : '0;
      cfg_take <= (accept && pending_take) ? pending_data : 32'd0;
      cfg_force <= (accept && pending_force) ? pending_data : 32'd0;

      // a write or take is answered as its pins are driven
      if (accept && pending_write) begin
        response_toggle <= request_toggle;
      end else if (read_delay[2]) begin
        response_toggle <= request_seen;
      end
    end
  end

  // Qualified by cfg_sel, so these simply follow the held request.
  always_ff @(posedge core_clk) begin
    cfg_write <= pending_write;
    cfg_addr <= pending_addr;
    cfg_wdata <= pending_data;
  end

  // The tile shows read data from the second cycle after its request cycle.
  always_ff @(posedge core_clk) begin
    if (accept) begin
      read_tile <= pending_tile;
    end

    if (read_delay[2]) begin
      read_data <= cfg_rdata[read_tile];
    end
  end

  // read_tile is timed as a three-cycle path to read_data, which holds only
  // while no access is accepted during a read. The check starts after the
  // first full reset, one that has lasted the three cycles that the
  // interface specification asks of it (Resets): a shorter pulse, such as
  // the random power-up state of a reset synchroniser gives, clears only
  // part of the state.
  logic [2:0] reset_history = 3'b111;
  logic checking = 1'b0;

  always_ff @(posedge core_clk) begin
    reset_history <= {reset_history[1:0], core_rst_n};
    if (reset_history == 3'b000) begin
      checking <= 1'b1;
    end
  end

  assert property (@(posedge core_clk) disable iff (!core_rst_n || !checking)
                   accept |-> (read_delay == '0));

endmodule
