// Fabric top: eight tiles around the spine. Every tile-to-tile link passes one
// spine register each way, the AXI4-Lite slave and bridge reach the tiles'
// configuration ports, and the scan stagger clocks the tiles in four phases.
module xbar_top
  import xbar_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           aclk,
  input  logic           aresetn,

  // AXI4-Lite
  input  logic           axil_awvalid,
  output logic           axil_awready,
  input  logic [31:0]    axil_awaddr,
  input  logic           axil_wvalid,
  output logic           axil_wready,
  input  logic [31:0]    axil_wdata,
  input  logic [3:0]     axil_wstrb,
  output logic           axil_bvalid,
  input  logic           axil_bready,
  output logic [1:0]     axil_bresp,
  input  logic           axil_arvalid,
  output logic           axil_arready,
  input  logic [31:0]    axil_araddr,
  output logic           axil_rvalid,
  input  logic           axil_rready,
  output logic [31:0]    axil_rdata,
  output logic [1:0]     axil_rresp,

  // video inputs
  input  logic [1023:0]  vin_tdata,
  input  logic [31:0]    vin_tuser,
  input  logic [31:0]    vin_tlast,
  input  logic [31:0]    vin_tvalid,
  output logic [31:0]    vin_tready,

  // video outputs
  output logic [1023:0]  vout_tdata,
  output logic [31:0]    vout_tuser,
  output logic [31:0]    vout_tlast,
  output logic [31:0]    vout_tvalid,
  input  logic [31:0]    vout_tready,

  // scan
  input  logic           scan_clk,
  input  logic           scan_en,
  input  logic [7:0]     scan_in,
  output logic [7:0]     scan_out
);

  localparam int LINK_BUS = REMOTE_LINKS * LINK_WIDTH;

  logic [3:0]                          tile_clk;
  logic                                core_clk;
  logic                                axi_clk;
  logic                                core_rst_n;
  logic                                axi_rst_n;

  logic                                video_enable;
  logic [31:0]                         tile_vin_tvalid;
  logic [31:0]                         tile_vin_tready;
  logic [31:0]                         tile_vout_tvalid;
  logic [31:0]                         tile_vout_tready;

  logic                                request_valid;
  logic                                request_write;
  logic                                request_take;
  logic                                request_force;
  logic [2:0]                          request_tile;
  logic [4:0]                          request_addr;
  logic [31:0]                         request_data;
  logic                                bridge_busy;
  logic [31:0]                         response_data;

  logic [TILES-1:0]                    cfg_sel;
  logic                                cfg_write;
  logic [4:0]                          cfg_addr;
  logic [31:0]                         cfg_wdata;
  logic [TILES-1:0][31:0]              cfg_rdata;
  logic [31:0]                         cfg_take;
  logic [31:0]                         cfg_force;

  logic [TILES-1:0][LINK_BUS-1:0]      ingress_out_data;
  logic [TILES-1:0][REMOTE_LINKS-1:0]  ingress_out_credit;
  logic [TILES-1:0][LINK_BUS-1:0]      middle_in_data;
  logic [TILES-1:0][REMOTE_LINKS-1:0]  middle_in_credit;
  logic [TILES-1:0][LINK_BUS-1:0]      middle_out_data;
  logic [TILES-1:0][REMOTE_LINKS-1:0]  middle_out_credit;
  logic [TILES-1:0][LINK_BUS-1:0]      egress_in_data;
  logic [TILES-1:0][REMOTE_LINKS-1:0]  egress_in_credit;

  logic [TILES-1:0][SCAN_CHAINS-1:0]   tile_scan_out;
  logic [SCAN_CHAINS-1:0]              scan_exit;

  // clocks and resets
  scan_stagger u_scan_stagger (
    .clk     (clk),
    .aclk    (aclk),
    .scan_clk(scan_clk),
    .scan_en (scan_en),
    .tile_clk(tile_clk),
    .core_clk(core_clk),
    .axi_clk (axi_clk)
  );

  reset_sync u_core_reset (
    .clk        (core_clk),
    .reset_n_in (rst_n),
    .reset_n_out(core_rst_n)
  );

  reset_sync u_axi_reset (
    .clk        (axi_clk),
    .reset_n_in (aresetn),
    .reset_n_out(axi_rst_n)
  );

  // configuration
  axil_slave u_axil_slave (
    .axi_clk      (axi_clk),
    .aresetn      (aresetn),
    .axi_rst_n    (axi_rst_n),
    .core_rst_n   (core_rst_n),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_awaddr  (axil_awaddr),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_araddr  (axil_araddr),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .request_valid(request_valid),
    .request_write(request_write),
    .request_take (request_take),
    .request_force(request_force),
    .request_tile (request_tile),
    .request_addr (request_addr),
    .request_data (request_data),
    .bridge_busy  (bridge_busy),
    .response_data(response_data)
  );

  config_bridge u_config_bridge (
    .axi_clk      (axi_clk),
    .axi_rst_n    (axi_rst_n),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .request_valid(request_valid),
    .request_write(request_write),
    .request_take (request_take),
    .request_force(request_force),
    .request_tile (request_tile),
    .request_addr (request_addr),
    .request_data (request_data),
    .busy         (bridge_busy),
    .response_data(response_data),
    .cfg_sel      (cfg_sel),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rdata    (cfg_rdata),
    .cfg_take     (cfg_take),
    .cfg_force    (cfg_force)
  );

  // video port gates
  // rst_n closes the video ports at once, because the core reset reaches the
  // tile registers only four clk edges after the pin falls. core_rst_n keeps
  // them closed until the tiles have been cleared, because a pulse of three or
  // four cycles ends before that.
  assign video_enable = rst_n & core_rst_n;

  assign vin_tready = tile_vin_tready & {32{video_enable}};
  assign vout_tvalid = tile_vout_tvalid & {32{video_enable}};

  // vin_tvalid and vout_tready reach the tiles through the same gate, so a
  // tile takes or sends a word only when the port shows the transfer.
  assign tile_vin_tvalid = vin_tvalid & {32{video_enable}};
  assign tile_vout_tready = vout_tready & {32{video_enable}};

  // Tiles. Clocks follow the scan phase groups (0 and 5, 2 and 7, 4 and 1,
  // 6 and 3), and every scan chain passes the tiles in that order.
  xbar_tile u_tile0 (
    .clk               (tile_clk[0]),
    .rst_n             (core_rst_n),
    .tile_id           (3'd0),
    .cfg_sel           (cfg_sel[0]),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_rdata         (cfg_rdata[0]),
    .cfg_take          (cfg_take[3:0]),
    .cfg_force         (cfg_force[3:0]),
    .vin_tdata         (vin_tdata[127:0]),
    .vin_tuser         (vin_tuser[3:0]),
    .vin_tlast         (vin_tlast[3:0]),
    .vin_tvalid        (tile_vin_tvalid[3:0]),
    .vin_tready        (tile_vin_tready[3:0]),
    .vout_tdata        (vout_tdata[127:0]),
    .vout_tuser        (vout_tuser[3:0]),
    .vout_tlast        (vout_tlast[3:0]),
    .vout_tvalid       (tile_vout_tvalid[3:0]),
    .vout_tready       (tile_vout_tready[3:0]),
    .ingress_out_data  (ingress_out_data[0]),
    .ingress_out_credit(ingress_out_credit[0]),
    .middle_in_data    (middle_in_data[0]),
    .middle_in_credit  (middle_in_credit[0]),
    .middle_out_data   (middle_out_data[0]),
    .middle_out_credit (middle_out_credit[0]),
    .egress_in_data    (egress_in_data[0]),
    .egress_in_credit  (egress_in_credit[0]),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (tile_scan_out[0])
  );

  xbar_tile u_tile1 (
    .clk               (tile_clk[2]),
    .rst_n             (core_rst_n),
    .tile_id           (3'd1),
    .cfg_sel           (cfg_sel[1]),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_rdata         (cfg_rdata[1]),
    .cfg_take          (cfg_take[7:4]),
    .cfg_force         (cfg_force[7:4]),
    .vin_tdata         (vin_tdata[255:128]),
    .vin_tuser         (vin_tuser[7:4]),
    .vin_tlast         (vin_tlast[7:4]),
    .vin_tvalid        (tile_vin_tvalid[7:4]),
    .vin_tready        (tile_vin_tready[7:4]),
    .vout_tdata        (vout_tdata[255:128]),
    .vout_tuser        (vout_tuser[7:4]),
    .vout_tlast        (vout_tlast[7:4]),
    .vout_tvalid       (tile_vout_tvalid[7:4]),
    .vout_tready       (tile_vout_tready[7:4]),
    .ingress_out_data  (ingress_out_data[1]),
    .ingress_out_credit(ingress_out_credit[1]),
    .middle_in_data    (middle_in_data[1]),
    .middle_in_credit  (middle_in_credit[1]),
    .middle_out_data   (middle_out_data[1]),
    .middle_out_credit (middle_out_credit[1]),
    .egress_in_data    (egress_in_data[1]),
    .egress_in_credit  (egress_in_credit[1]),
    .scan_en           (scan_en),
    .scan_in           (tile_scan_out[4]),
    .scan_out          (tile_scan_out[1])
  );

  xbar_tile u_tile2 (
    .clk               (tile_clk[1]),
    .rst_n             (core_rst_n),
    .tile_id           (3'd2),
    .cfg_sel           (cfg_sel[2]),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_rdata         (cfg_rdata[2]),
    .cfg_take          (cfg_take[11:8]),
    .cfg_force         (cfg_force[11:8]),
    .vin_tdata         (vin_tdata[383:256]),
    .vin_tuser         (vin_tuser[11:8]),
    .vin_tlast         (vin_tlast[11:8]),
    .vin_tvalid        (tile_vin_tvalid[11:8]),
    .vin_tready        (tile_vin_tready[11:8]),
    .vout_tdata        (vout_tdata[383:256]),
    .vout_tuser        (vout_tuser[11:8]),
    .vout_tlast        (vout_tlast[11:8]),
    .vout_tvalid       (tile_vout_tvalid[11:8]),
    .vout_tready       (tile_vout_tready[11:8]),
    .ingress_out_data  (ingress_out_data[2]),
    .ingress_out_credit(ingress_out_credit[2]),
    .middle_in_data    (middle_in_data[2]),
    .middle_in_credit  (middle_in_credit[2]),
    .middle_out_data   (middle_out_data[2]),
    .middle_out_credit (middle_out_credit[2]),
    .egress_in_data    (egress_in_data[2]),
    .egress_in_credit  (egress_in_credit[2]),
    .scan_en           (scan_en),
    .scan_in           (tile_scan_out[5]),
    .scan_out          (tile_scan_out[2])
  );

  xbar_tile u_tile3 (
    .clk               (tile_clk[3]),
    .rst_n             (core_rst_n),
    .tile_id           (3'd3),
    .cfg_sel           (cfg_sel[3]),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_rdata         (cfg_rdata[3]),
    .cfg_take          (cfg_take[15:12]),
    .cfg_force         (cfg_force[15:12]),
    .vin_tdata         (vin_tdata[511:384]),
    .vin_tuser         (vin_tuser[15:12]),
    .vin_tlast         (vin_tlast[15:12]),
    .vin_tvalid        (tile_vin_tvalid[15:12]),
    .vin_tready        (tile_vin_tready[15:12]),
    .vout_tdata        (vout_tdata[511:384]),
    .vout_tuser        (vout_tuser[15:12]),
    .vout_tlast        (vout_tlast[15:12]),
    .vout_tvalid       (tile_vout_tvalid[15:12]),
    .vout_tready       (tile_vout_tready[15:12]),
    .ingress_out_data  (ingress_out_data[3]),
    .ingress_out_credit(ingress_out_credit[3]),
    .middle_in_data    (middle_in_data[3]),
    .middle_in_credit  (middle_in_credit[3]),
    .middle_out_data   (middle_out_data[3]),
    .middle_out_credit (middle_out_credit[3]),
    .egress_in_data    (egress_in_data[3]),
    .egress_in_credit  (egress_in_credit[3]),
    .scan_en           (scan_en),
    .scan_in           (tile_scan_out[6]),
    .scan_out          (tile_scan_out[3])
  );

  xbar_tile u_tile4 (
    .clk               (tile_clk[2]),
    .rst_n             (core_rst_n),
    .tile_id           (3'd4),
    .cfg_sel           (cfg_sel[4]),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_rdata         (cfg_rdata[4]),
    .cfg_take          (cfg_take[19:16]),
    .cfg_force         (cfg_force[19:16]),
    .vin_tdata         (vin_tdata[639:512]),
    .vin_tuser         (vin_tuser[19:16]),
    .vin_tlast         (vin_tlast[19:16]),
    .vin_tvalid        (tile_vin_tvalid[19:16]),
    .vin_tready        (tile_vin_tready[19:16]),
    .vout_tdata        (vout_tdata[639:512]),
    .vout_tuser        (vout_tuser[19:16]),
    .vout_tlast        (vout_tlast[19:16]),
    .vout_tvalid       (tile_vout_tvalid[19:16]),
    .vout_tready       (tile_vout_tready[19:16]),
    .ingress_out_data  (ingress_out_data[4]),
    .ingress_out_credit(ingress_out_credit[4]),
    .middle_in_data    (middle_in_data[4]),
    .middle_in_credit  (middle_in_credit[4]),
    .middle_out_data   (middle_out_data[4]),
    .middle_out_credit (middle_out_credit[4]),
    .egress_in_data    (egress_in_data[4]),
    .egress_in_credit  (egress_in_credit[4]),
    .scan_en           (scan_en),
    .scan_in           (tile_scan_out[7]),
    .scan_out          (tile_scan_out[4])
  );

  xbar_tile u_tile5 (
    .clk               (tile_clk[0]),
    .rst_n             (core_rst_n),
    .tile_id           (3'd5),
    .cfg_sel           (cfg_sel[5]),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_rdata         (cfg_rdata[5]),
    .cfg_take          (cfg_take[23:20]),
    .cfg_force         (cfg_force[23:20]),
    .vin_tdata         (vin_tdata[767:640]),
    .vin_tuser         (vin_tuser[23:20]),
    .vin_tlast         (vin_tlast[23:20]),
    .vin_tvalid        (tile_vin_tvalid[23:20]),
    .vin_tready        (tile_vin_tready[23:20]),
    .vout_tdata        (vout_tdata[767:640]),
    .vout_tuser        (vout_tuser[23:20]),
    .vout_tlast        (vout_tlast[23:20]),
    .vout_tvalid       (tile_vout_tvalid[23:20]),
    .vout_tready       (tile_vout_tready[23:20]),
    .ingress_out_data  (ingress_out_data[5]),
    .ingress_out_credit(ingress_out_credit[5]),
    .middle_in_data    (middle_in_data[5]),
    .middle_in_credit  (middle_in_credit[5]),
    .middle_out_data   (middle_out_data[5]),
    .middle_out_credit (middle_out_credit[5]),
    .egress_in_data    (egress_in_data[5]),
    .egress_in_credit  (egress_in_credit[5]),
    .scan_en           (scan_en),
    .scan_in           (tile_scan_out[0]),
    .scan_out          (tile_scan_out[5])
  );

  xbar_tile u_tile6 (
    .clk               (tile_clk[3]),
    .rst_n             (core_rst_n),
    .tile_id           (3'd6),
    .cfg_sel           (cfg_sel[6]),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_rdata         (cfg_rdata[6]),
    .cfg_take          (cfg_take[27:24]),
    .cfg_force         (cfg_force[27:24]),
    .vin_tdata         (vin_tdata[895:768]),
    .vin_tuser         (vin_tuser[27:24]),
    .vin_tlast         (vin_tlast[27:24]),
    .vin_tvalid        (tile_vin_tvalid[27:24]),
    .vin_tready        (tile_vin_tready[27:24]),
    .vout_tdata        (vout_tdata[895:768]),
    .vout_tuser        (vout_tuser[27:24]),
    .vout_tlast        (vout_tlast[27:24]),
    .vout_tvalid       (tile_vout_tvalid[27:24]),
    .vout_tready       (tile_vout_tready[27:24]),
    .ingress_out_data  (ingress_out_data[6]),
    .ingress_out_credit(ingress_out_credit[6]),
    .middle_in_data    (middle_in_data[6]),
    .middle_in_credit  (middle_in_credit[6]),
    .middle_out_data   (middle_out_data[6]),
    .middle_out_credit (middle_out_credit[6]),
    .egress_in_data    (egress_in_data[6]),
    .egress_in_credit  (egress_in_credit[6]),
    .scan_en           (scan_en),
    .scan_in           (tile_scan_out[1]),
    .scan_out          (tile_scan_out[6])
  );

  xbar_tile u_tile7 (
    .clk               (tile_clk[1]),
    .rst_n             (core_rst_n),
    .tile_id           (3'd7),
    .cfg_sel           (cfg_sel[7]),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_rdata         (cfg_rdata[7]),
    .cfg_take          (cfg_take[31:28]),
    .cfg_force         (cfg_force[31:28]),
    .vin_tdata         (vin_tdata[1023:896]),
    .vin_tuser         (vin_tuser[31:28]),
    .vin_tlast         (vin_tlast[31:28]),
    .vin_tvalid        (tile_vin_tvalid[31:28]),
    .vin_tready        (tile_vin_tready[31:28]),
    .vout_tdata        (vout_tdata[1023:896]),
    .vout_tuser        (vout_tuser[31:28]),
    .vout_tlast        (vout_tlast[31:28]),
    .vout_tvalid       (tile_vout_tvalid[31:28]),
    .vout_tready       (tile_vout_tready[31:28]),
    .ingress_out_data  (ingress_out_data[7]),
    .ingress_out_credit(ingress_out_credit[7]),
    .middle_in_data    (middle_in_data[7]),
    .middle_in_credit  (middle_in_credit[7]),
    .middle_out_data   (middle_out_data[7]),
    .middle_out_credit (middle_out_credit[7]),
    .egress_in_data    (egress_in_data[7]),
    .egress_in_credit  (egress_in_credit[7]),
    .scan_en           (scan_en),
    .scan_in           (tile_scan_out[2]),
    .scan_out          (tile_scan_out[7])
  );

  // Spine stages. Tile t reaches peer u on remote index u, or u - 1 above t,
  // and the peer sees t on remote index t, or t - 1 above u.
  for (genvar source = 0; source < TILES; source++) begin : g_source
    for (genvar target = 0; target < TILES; target++) begin : g_target
      if (target != source) begin : g_link
        localparam int OUT_INDEX = (target < source) ? target : target - 1;
        localparam int IN_INDEX = (source < target) ? source : source - 1;

        spine_stage u_spine_ingress (
          .clk       (core_clk),
          .data_in   (ingress_out_data[source][LINK_WIDTH*OUT_INDEX +: LINK_WIDTH]),
          .data_out  (middle_in_data[target][LINK_WIDTH*IN_INDEX +: LINK_WIDTH]),
          .credit_in (middle_in_credit[target][IN_INDEX]),
          .credit_out(ingress_out_credit[source][OUT_INDEX])
        );

        spine_stage u_spine_middle (
          .clk       (core_clk),
          .data_in   (middle_out_data[source][LINK_WIDTH*OUT_INDEX +: LINK_WIDTH]),
          .data_out  (egress_in_data[target][LINK_WIDTH*IN_INDEX +: LINK_WIDTH]),
          .credit_in (egress_in_credit[target][IN_INDEX]),
          .credit_out(middle_out_credit[source][OUT_INDEX])
        );
      end
    end
  end

  // Scan exit register on phase 3. The flow stitches the phase-0 segment of
  // top registers between it and scan_out.
  always_ff @(posedge tile_clk[3]) begin
    scan_exit <= tile_scan_out[3];
  end

  assign scan_out = scan_exit;

endmodule
