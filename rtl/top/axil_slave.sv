// AXI4-Lite slave for the route tables, takes and status. Each of the AW, W
// and AR channels has a one-entry holding register, and the sequencer runs one
// access at a time from them, a write with both halves in hand ahead of a read.
// Accesses that reach a tile or a take go through the bridge to clk; errors,
// ignored writes and take reads are answered here. During a core reset the
// ports close and nothing starts, and an access already handed to the bridge
// ends in SLVERR.
module axil_slave (
  input  logic        axi_clk,
  input  logic        aresetn,
  input  logic        axi_rst_n,
  input  logic        core_rst_n,

  // AXI4-Lite
  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [31:0] axil_awaddr,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  output logic [1:0]  axil_bresp,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  input  logic [31:0] axil_araddr,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,

  // bridge
  output logic        request_valid,
  output logic        request_write,
  output logic        request_take,
  output logic        request_force,
  output logic [2:0]  request_tile,
  output logic [4:0]  request_addr,
  output logic [31:0] request_data,
  input  logic        bridge_busy,
  input  logic [31:0] response_data
);

  typedef struct packed {
    logic       error;
    logic       take;
    logic       force_take;
    logic [2:0] tile;
    logic [4:0] cfg_addr;
  } decode_t;

  // register map
  function automatic decode_t decode(input logic [31:0] address);
    decode_t    result;
    logic       in_range;
    logic       output_port;
    logic [1:0] offset;
    logic       tile_register;

    in_range = address[31:12] == 20'd0 && address[1:0] == 2'b00;
    output_port = address[9];
    offset = address[3:2];

    // output ports have no register at offset 0xC
    tile_register = in_range && address[11:10] == 2'b00 && !(output_port && offset == 2'd3);

    result.take = in_range && address[11:2] == 10'h100;
    result.force_take = in_range && address[11:2] == 10'h101;
    result.error = !tile_register && !result.take && !result.force_take;
    result.tile = address[8:6];
    result.cfg_addr = {output_port, address[5:4], offset};
    return result;
  endfunction

  // ACTIVE_MASK, INPUT_STATUS and OUTPUT_STATUS; DROP_COUNT is cleared by a write
  function automatic logic read_only(input logic output_port, input logic [1:0] offset);
    return output_port ? offset == 2'd2 : offset[1];
  endfunction

  logic        port_enable;

  logic        aw_full;
  decode_t     aw_decode;
  logic        aw_read_only;
  logic        w_full;
  logic        w_whole;
  logic [31:0] w_data;
  logic        ar_full;
  decode_t     ar_decode;

  logic        aw_capture;
  logic        w_capture;
  logic        ar_capture;

  logic        waiting;
  logic        waiting_read;
  logic        b_full;
  logic        r_full;
  logic        response_error;

  logic        write_ready;
  logic        idle;
  logic        start_write;
  logic        start_read;
  logic        write_error;
  logic        write_local;
  logic        read_error;
  logic        read_local;
  logic        core_done;

  // The aresetn pin closes every handshake at once, because the synchronised
  // reset reaches the registers only three aclk edges after the pin falls.
  // The synchronised reset stays in the gate, because the pin can rise again
  // before the registers have been cleared.
  assign axil_awready = aresetn && axi_rst_n && port_enable && !aw_full;
  assign axil_wready = aresetn && axi_rst_n && port_enable && !w_full;
  assign axil_arready = aresetn && axi_rst_n && port_enable && !ar_full;
  assign axil_bvalid = aresetn && axi_rst_n && b_full;
  assign axil_rvalid = aresetn && axi_rst_n && r_full;

  assign aw_capture = axil_awvalid && axil_awready;
  assign w_capture = axil_wvalid && axil_wready;
  assign ar_capture = axil_arvalid && axil_arready;

  // The core reset is taken straight from the clk domain, which is safe
  // because the two clocks are synchronous.
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      port_enable <= 1'b0;
    end else begin
      port_enable <= core_rst_n;
    end
  end

  // holding registers
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      ar_full <= 1'b0;
    end else begin
      if (aw_capture) begin
        aw_full <= 1'b1;
      end else if (start_write) begin
        aw_full <= 1'b0;
      end

      if (w_capture) begin
        w_full <= 1'b1;
      end else if (start_write) begin
        w_full <= 1'b0;
      end

      if (ar_capture) begin
        ar_full <= 1'b1;
      end else if (start_read) begin
        ar_full <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (aw_capture) begin
      aw_decode <= decode(axil_awaddr);
      aw_read_only <= read_only(axil_awaddr[9], axil_awaddr[3:2]);
    end

    if (w_capture) begin
      w_data <= axil_wdata;
      w_whole <= axil_wstrb == 4'hf;
    end

    if (ar_capture) begin
      ar_decode <= decode(axil_araddr);
    end
  end

  // Access order. After an aclk reset the bridge may still be finishing an
  // access handed over before the reset, for at most four clk cycles, while
  // the ports need at least ten to reopen and start a new one. Idle therefore
  // needs no busy term.
  assign write_ready = aw_full && w_full;
  assign idle = core_rst_n && !waiting && !b_full && !r_full;
  assign start_write = idle && write_ready;
  assign start_read = idle && !write_ready && ar_full;

  assign write_error = aw_decode.error || !w_whole;
  assign write_local = write_error || aw_read_only;
  assign read_error = ar_decode.error;
  assign read_local = read_error || ar_decode.take || ar_decode.force_take;

  // bridge request
  assign request_valid = start_write ? !write_local : start_read && !read_local;
  assign request_write = start_write;
  assign request_take = start_write && aw_decode.take;
  assign request_force = start_write && aw_decode.force_take;
  assign request_tile = start_write ? aw_decode.tile : ar_decode.tile;
  assign request_addr = start_write ? aw_decode.cfg_addr : ar_decode.cfg_addr;
  assign request_data = w_data;

  assign core_done = waiting && (!core_rst_n || !bridge_busy);

  // responses
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      waiting <= 1'b0;
      b_full <= 1'b0;
      r_full <= 1'b0;
      response_error <= 1'b0;
    end else begin
      if (request_valid) begin
        waiting <= 1'b1;
      end else if (core_done) begin
        waiting <= 1'b0;
      end

      if ((start_write && write_local) || (core_done && !waiting_read)) begin
        b_full <= 1'b1;
      end else if (axil_bvalid && axil_bready) begin
        b_full <= 1'b0;
      end

      if ((start_read && read_local) || (core_done && waiting_read)) begin
        r_full <= 1'b1;
      end else if (axil_rvalid && axil_rready) begin
        r_full <= 1'b0;
      end

      if (start_write) begin
        response_error <= write_error;
      end else if (start_read) begin
        response_error <= read_error;
      end else if (core_done) begin
        response_error <= !core_rst_n;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (start_write || start_read) begin
      waiting_read <= start_read;
    end

    if (start_read) begin
      axil_rdata <= 32'd0;
    end else if (core_done && waiting_read && core_rst_n) begin
      axil_rdata <= response_data;
    end
  end

  assign axil_bresp = {response_error, 1'b0};
  assign axil_rresp = {response_error, 1'b0};

endmodule
