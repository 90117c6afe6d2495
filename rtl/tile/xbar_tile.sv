// One tile of the fabric: ingress switch, middle switch and egress switch for
// inputs and outputs 4t to 4t+3. Link buses are grouped by peer tile, peers in
// ascending id after dropping this tile.
module xbar_tile
  import xbar_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic [2:0]    tile_id,

  // configuration
  input  logic          cfg_sel,
  input  logic          cfg_write,
  input  logic [4:0]    cfg_addr,
  input  logic [31:0]   cfg_wdata,
  output logic [31:0]   cfg_rdata,
  input  logic [3:0]    cfg_take,
  input  logic [3:0]    cfg_force,

  // video inputs
  input  logic [127:0]  vin_tdata,
  input  logic [3:0]    vin_tuser,
  input  logic [3:0]    vin_tlast,
  input  logic [3:0]    vin_tvalid,
  output logic [3:0]    vin_tready,

  // video outputs
  output logic [127:0]  vout_tdata,
  output logic [3:0]    vout_tuser,
  output logic [3:0]    vout_tlast,
  output logic [3:0]    vout_tvalid,
  input  logic [3:0]    vout_tready,

  // ingress switch to remote middle switches
  output logic [244:0]  ingress_out_data,
  input  logic [6:0]    ingress_out_credit,

  // remote ingress switches to the middle switch
  input  logic [244:0]  middle_in_data,
  output logic [6:0]    middle_in_credit,

  // middle switch to remote egress switches
  output logic [244:0]  middle_out_data,
  input  logic [6:0]    middle_out_credit,

  // remote middle switches to the egress switch
  input  logic [244:0]  egress_in_data,
  output logic [6:0]    egress_in_credit,

  // scan
  input  logic          scan_en,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out
);

  logic reset_n;

  // builders to ingress switch
  logic [3:0][LINK_WIDTH-1:0] cell_word;
  logic [3:0][2:0]            cell_middle;
  logic [3:0]                 cell_ready;

  // configuration to builders and outputs
  logic [3:0]        shadow_mask_write;
  logic [3:0]        shadow_control_write;
  logic [31:0]       write_data;
  logic [3:0]        take;
  logic [3:0]        force_take;
  logic [3:0][31:0]  shadow_mask;
  logic [3:0]        shadow_enable;
  logic [3:0][2:0]   shadow_middle;
  logic [3:0][31:0]  active_mask;
  logic [3:0]        active_enable;
  logic [3:0][2:0]   active_middle;
  logic [3:0]        take_pending;
  logic [3:0]        force_pending;
  logic [3:0]        take_applied;
  logic [3:0][15:0]  stall_limit;
  logic [3:0]        count_clear;
  logic [3:0][15:0]  drop_count;
  logic [3:0]        drop_mode;
  logic [3:0]        follow_valid;
  logic [3:0][2:0]   follow_link;
  logic [3:0][2:0]   follow_source;

  // links
  logic [7:0][LINK_WIDTH-1:0] ingress_link_word;
  logic [7:0]                 ingress_credit;
  logic [7:0][LINK_WIDTH-1:0] middle_port_word;
  logic [7:0][LINK_WIDTH-1:0] middle_head_word;
  logic [7:0][7:0]            middle_head_named;
  logic [7:0]                 middle_pop;
  logic [7:0]                 middle_buffer_credit;
  logic [7:0]                 middle_send;
  logic [7:0][2:0]            middle_select;
  logic [7:0]                 middle_send_header;
  logic [7:0][LINK_WIDTH-1:0] middle_link_word;
  logic [7:0]                 middle_credit;
  logic [7:0][LINK_WIDTH-1:0] egress_port_word;
  logic [7:0][LINK_WIDTH-1:0] egress_head_word;
  logic [7:0]                 egress_pop;
  logic [7:0]                 egress_buffer_credit;

  // egress switch to reassembly
  logic [3:0]        output_write;
  logic [3:0][31:0]  output_write_data;
  logic [3:0]        output_write_user;
  logic [3:0]        output_write_last;
  logic [3:0]        output_frame_start;
  logic [3:0]        output_waiting;
  logic [3:0]        output_ready;

  // Reset is registered at the pin, so the top's reset net ends at one
  // flop and the tile builds its own reset tree.
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  tile_config u_tile_config (
    .clk                 (clk),
    .rst_n               (reset_n),
    .tile_id             (tile_id),
    .cfg_sel             (cfg_sel),
    .cfg_write           (cfg_write),
    .cfg_addr            (cfg_addr),
    .cfg_wdata           (cfg_wdata),
    .cfg_rdata           (cfg_rdata),
    .cfg_take            (cfg_take),
    .cfg_force           (cfg_force),
    .shadow_mask_write   (shadow_mask_write),
    .shadow_control_write(shadow_control_write),
    .write_data          (write_data),
    .take                (take),
    .force_take          (force_take),
    .shadow_mask         (shadow_mask),
    .shadow_enable       (shadow_enable),
    .shadow_middle       (shadow_middle),
    .active_mask         (active_mask),
    .active_enable       (active_enable),
    .active_middle       (active_middle),
    .take_pending        (take_pending),
    .force_pending       (force_pending),
    .take_applied        (take_applied),
    .stall_limit         (stall_limit),
    .count_clear         (count_clear),
    .drop_count          (drop_count),
    .drop_mode           (drop_mode),
    .follow_valid        (follow_valid),
    .follow_link         (follow_link),
    .follow_source       (follow_source)
  );

  // ingress stage
  for (genvar n = 0; n < 4; n++) begin : g_input
    cell_builder u_cell_builder (
      .clk                 (clk),
      .rst_n               (reset_n),
      .scan_en             (scan_en),
      .vin_tdata           (vin_tdata[32*n +: 32]),
      .vin_tuser           (vin_tuser[n]),
      .vin_tlast           (vin_tlast[n]),
      .vin_tvalid          (vin_tvalid[n]),
      .vin_tready          (vin_tready[n]),
      .shadow_mask_write   (shadow_mask_write[n]),
      .shadow_control_write(shadow_control_write[n]),
      .write_data          (write_data),
      .take                (take[n]),
      .force_take          (force_take[n]),
      .shadow_mask         (shadow_mask[n]),
      .shadow_enable       (shadow_enable[n]),
      .shadow_middle       (shadow_middle[n]),
      .active_mask         (active_mask[n]),
      .active_enable       (active_enable[n]),
      .active_middle       (active_middle[n]),
      .take_pending        (take_pending[n]),
      .force_pending       (force_pending[n]),
      .take_applied        (take_applied[n]),
      .cell_word           (cell_word[n]),
      .cell_middle         (cell_middle[n]),
      .cell_ready          (cell_ready[n])
    );
  end

  ingress_switch u_ingress_switch (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .tile_id    (tile_id),
    .cell_word  (cell_word),
    .cell_middle(cell_middle),
    .cell_ready (cell_ready),
    .link_word  (ingress_link_word),
    .link_credit(ingress_credit)
  );

  link_ports u_link_ports (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .ingress_own_word  (ingress_link_word[7]),
    .middle_in_data    (middle_in_data),
    .middle_port_word  (middle_port_word),
    .middle_own_word   (middle_link_word[7]),
    .egress_in_data    (egress_in_data),
    .egress_port_word  (egress_port_word),
    .ingress_out_credit(ingress_out_credit),
    .middle_own_credit (middle_buffer_credit[7]),
    .ingress_credit    (ingress_credit),
    .middle_out_credit (middle_out_credit),
    .egress_own_credit (egress_buffer_credit[7]),
    .middle_credit     (middle_credit)
  );

  // middle stage
  for (genvar link = 0; link < 8; link++) begin : g_middle
    middle_buffer u_middle_buffer (
      .clk       (clk),
      .rst_n     (reset_n),
      .scan_en   (scan_en),
      .in_word   (middle_port_word[link]),
      .head_word (middle_head_word[link]),
      .head_named(middle_head_named[link]),
      .pop       (middle_pop[link]),
      .credit    (middle_buffer_credit[link])
    );
  end

  middle_allocator u_middle_allocator (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .tile_id    (tile_id),
    .head_word  (middle_head_word),
    .head_named (middle_head_named),
    .link_credit(middle_credit),
    .pop        (middle_pop),
    .send       (middle_send),
    .select     (middle_select),
    .send_header(middle_send_header)
  );

  middle_crossbar u_middle_crossbar (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .tile_id    (tile_id),
    .head_word  (middle_head_word),
    .send       (middle_send),
    .select     (middle_select),
    .send_header(middle_send_header),
    .link_word  (middle_link_word)
  );

  // egress stage
  for (genvar link = 0; link < 8; link++) begin : g_egress
    egress_buffer u_egress_buffer (
      .clk      (clk),
      .rst_n    (reset_n),
      .scan_en  (scan_en),
      .in_word  (egress_port_word[link]),
      .head_word(egress_head_word[link]),
      .pop      (egress_pop[link]),
      .credit   (egress_buffer_credit[link])
    );
  end

  egress_switch u_egress_switch (
    .clk          (clk),
    .rst_n        (reset_n),
    .head_word    (egress_head_word),
    .pop          (egress_pop),
    .write        (output_write),
    .write_data   (output_write_data),
    .write_user   (output_write_user),
    .write_last   (output_write_last),
    .frame_start  (output_frame_start),
    .waiting      (output_waiting),
    .ready        (output_ready),
    .follow_valid (follow_valid),
    .follow_link  (follow_link),
    .follow_source(follow_source)
  );

  for (genvar n = 0; n < 4; n++) begin : g_output
    reassembly u_reassembly (
      .clk        (clk),
      .rst_n      (reset_n),
      .scan_en    (scan_en),
      .write      (output_write[n]),
      .write_data (output_write_data[n]),
      .write_user (output_write_user[n]),
      .write_last (output_write_last[n]),
      .frame_start(output_frame_start[n]),
      .waiting    (output_waiting[n]),
      .ready      (output_ready[n]),
      .drop_mode  (drop_mode[n]),
      .stall_limit(stall_limit[n]),
      .drop_count (drop_count[n]),
      .count_clear(count_clear[n]),
      .vout_tdata (vout_tdata[32*n +: 32]),
      .vout_tuser (vout_tuser[n]),
      .vout_tlast (vout_tlast[n]),
      .vout_tvalid(vout_tvalid[n]),
      .vout_tready(vout_tready[n])
    );
  end

  // link ports at the pins
  always_comb begin
    for (int p = 0; p < REMOTE_LINKS; p++) begin
      ingress_out_data[p*LINK_WIDTH +: LINK_WIDTH] = ingress_link_word[p];
      middle_out_data[p*LINK_WIDTH +: LINK_WIDTH] = middle_link_word[p];
    end
  end

  assign middle_in_credit = middle_buffer_credit[REMOTE_LINKS-1:0];
  assign egress_in_credit = egress_buffer_credit[REMOTE_LINKS-1:0];

  // Scan chains end in lockup latches. The flow stitches each chain's
  // flops in front of its latch.
  for (genvar chain = 0; chain < SCAN_CHAINS; chain++) begin : g_scan
    lockup_latch u_lockup_latch (
      .clk(clk),
      .d  (scan_in[chain]),
      .q  (scan_out[chain])
    );
  end

endmodule
