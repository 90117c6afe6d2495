// Tile testbench: one xbar_tile with bench models of the spine, the other tiles and the video ports
module xbar_tile_tb;

  import xbar_pkg::*;
  import tile_bench_pkg::*;

  localparam int TAKE_MARGIN = 12;
  localparam int BUS_WIDTH = REMOTE_LINKS * LINK_WIDTH;

  localparam int SHADOW_MASK = 0;
  localparam int SHADOW_CONTROL = 1;
  localparam int ACTIVE_MASK = 2;
  localparam int INPUT_STATUS = 3;
  localparam int STALL_LIMIT = 0;
  localparam int DROP_COUNT = 1;
  localparam int OUTPUT_STATUS = 2;
  localparam int RESERVED = 3;

  // Tile ports
  logic                  clk;
  logic                  rst_n;
  logic                  cfg_sel;
  logic                  cfg_write;
  logic [4:0]            cfg_addr;
  logic [31:0]           cfg_wdata;
  logic [31:0]           cfg_rdata;
  logic [3:0]            cfg_take;
  logic [3:0]            cfg_force;
  logic [127:0]          vin_tdata;
  logic [3:0]            vin_tuser;
  logic [3:0]            vin_tlast;
  logic [3:0]            vin_tvalid;
  logic [3:0]            vin_tready;
  logic [127:0]          vout_tdata;
  logic [3:0]            vout_tuser;
  logic [3:0]            vout_tlast;
  logic [3:0]            vout_tvalid;
  logic [3:0]            vout_tready;
  logic [BUS_WIDTH-1:0]  ingress_out_data;
  logic [6:0]            ingress_out_credit;
  logic [BUS_WIDTH-1:0]  middle_in_data;
  logic [6:0]            middle_in_credit;
  logic [BUS_WIDTH-1:0]  middle_out_data;
  logic [6:0]            middle_out_credit;
  logic [BUS_WIDTH-1:0]  egress_in_data;
  logic [6:0]            egress_in_credit;
  logic                  scan_en;
  logic [7:0]            scan_in;
  logic [7:0]            scan_out;

  // Video models
  logic        source_clear;
  logic [3:0]  source_enable;
  int          source_gap  [PORTS_PER_TILE];
  int          source_pause[PORTS_PER_TILE];
  int          source_start[PORTS_PER_TILE];
  logic [3:0]  source_idle;
  int          sink_ready  [PORTS_PER_TILE];
  logic [3:0]  sink_hold;

  // Link models
  int                    ingress_pop   [REMOTE_LINKS];
  int                    ingress_held  [REMOTE_LINKS];
  int                    middle_pop    [REMOTE_LINKS];
  int                    middle_held   [REMOTE_LINKS];
  logic [6:0]            middle_enable;
  logic [6:0]            middle_saturate;
  int                    middle_source [REMOTE_LINKS];
  int                    middle_start  [REMOTE_LINKS];
  logic [31:0]           middle_header [REMOTE_LINKS];
  int                    middle_pace   [REMOTE_LINKS];
  logic [6:0]            middle_inject;
  logic [LINK_WIDTH-1:0] middle_word   [REMOTE_LINKS];
  int                    middle_pending[REMOTE_LINKS];
  int                    middle_credits[REMOTE_LINKS];
  logic [6:0]            egress_enable;
  logic [6:0]            egress_saturate;
  int                    egress_source [REMOTE_LINKS];
  int                    egress_start  [REMOTE_LINKS];
  logic [31:0]           egress_header [REMOTE_LINKS];
  int                    egress_pace   [REMOTE_LINKS];
  logic [6:0]            egress_inject;
  logic [LINK_WIDTH-1:0] egress_word   [REMOTE_LINKS];
  int                    egress_pending[REMOTE_LINKS];
  int                    egress_credits[REMOTE_LINKS];
  int                    egress_index  [REMOTE_LINKS];

  // Bench copy of the shadow entries
  bit          shadow_enable[PORTS_PER_TILE];
  int          shadow_middle[PORTS_PER_TILE];
  logic [31:0] shadow_mask  [PORTS_PER_TILE];

  // Running checks
  logic [1:0]  reset_history;
  logic [3:0]  watch_tready;
  int          pending_limit;
  logic [6:0]  watch_middle;
  logic [6:0]  watch_egress;
  int          watchdog_cycles;
  int          share_port;
  bit          share_in_cell;
  bit          share_first;
  logic [3:0]  share_inputs;
  int          share_holder;
  int          share_waits[PORTS_PER_TILE];
  int          egress_first[REMOTE_LINKS];
  logic [31:0] last_read;
  bit          read_held;
  logic [31:0] scan_lfsr[SCAN_CHAINS];

  xbar_tile dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .tile_id           (3'(own_tile)),
    .cfg_sel           (cfg_sel),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_rdata         (cfg_rdata),
    .cfg_take          (cfg_take),
    .cfg_force         (cfg_force),
    .vin_tdata         (vin_tdata),
    .vin_tuser         (vin_tuser),
    .vin_tlast         (vin_tlast),
    .vin_tvalid        (vin_tvalid),
    .vin_tready        (vin_tready),
    .vout_tdata        (vout_tdata),
    .vout_tuser        (vout_tuser),
    .vout_tlast        (vout_tlast),
    .vout_tvalid       (vout_tvalid),
    .vout_tready       (vout_tready),
    .ingress_out_data  (ingress_out_data),
    .ingress_out_credit(ingress_out_credit),
    .middle_in_data    (middle_in_data),
    .middle_in_credit  (middle_in_credit),
    .middle_out_data   (middle_out_data),
    .middle_out_credit (middle_out_credit),
    .egress_in_data    (egress_in_data),
    .egress_in_credit  (egress_in_credit),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  for (genvar n = 0; n < PORTS_PER_TILE; n++) begin : g_video
    tile_video_source u_source (
      .clk        (clk),
      .clear      (source_clear),
      .source     (4 * own_tile + n),
      .start_index(source_start[n]),
      .enable     (source_enable[n]),
      .gap_percent(source_gap[n]),
      .pause_index(source_pause[n]),
      .seed       (32'h5eed_0101 * 32'(n + 3)),
      .tdata      (vin_tdata[32 * n +: 32]),
      .tuser      (vin_tuser[n]),
      .tlast      (vin_tlast[n]),
      .tvalid     (vin_tvalid[n]),
      .tready     (vin_tready[n]),
      .idle       (source_idle[n])
    );

    tile_video_sink u_sink (
      .clk          (clk),
      .rst_n        (rst_n),
      .output_index (n),
      .ready_percent(sink_ready[n]),
      .hold_low     (sink_hold[n]),
      .seed         (32'h0dd5_1c05 * 32'(n + 5)),
      .tdata        (vout_tdata[32 * n +: 32]),
      .tuser        (vout_tuser[n]),
      .tlast        (vout_tlast[n]),
      .tvalid       (vout_tvalid[n]),
      .tready       (vout_tready[n])
    );
  end

  for (genvar p = 0; p < REMOTE_LINKS; p++) begin : g_link
    tile_link_receiver u_ingress_receiver (
      .clk        (clk),
      .rst_n      (rst_n),
      .port       (p),
      .link_data  (ingress_out_data[LINK_WIDTH * p +: LINK_WIDTH]),
      .credit     (ingress_out_credit[p]),
      .pop_percent(ingress_pop[p]),
      .seed       (32'h1a2b_3c4d + 32'(p) * 32'd7919),
      .held_words (ingress_held[p])
    );

    tile_link_monitor u_ingress_monitor (
      .clk      (clk),
      .rst_n    (rst_n),
      .port     (p),
      .link_data(ingress_out_data[LINK_WIDTH * p +: LINK_WIDTH])
    );

    tile_link_sender u_middle_sender (
      .clk          (clk),
      .rst_n        (rst_n),
      .egress       (1'b0),
      .link         (p),
      .credit       (middle_in_credit[p]),
      .link_data    (middle_in_data[LINK_WIDTH * p +: LINK_WIDTH]),
      .enable       (middle_enable[p]),
      .saturate     (middle_saturate[p]),
      .source       (middle_source[p]),
      .start_index  (middle_start[p]),
      .header       (middle_header[p]),
      .pace_offset  (middle_pace[p]),
      .inject_valid (middle_inject[p]),
      .inject_word  (middle_word[p]),
      .pending_words(middle_pending[p]),
      .credits      (middle_credits[p]),
      .next_index   ()
    );

    tile_link_receiver u_middle_receiver (
      .clk        (clk),
      .rst_n      (rst_n),
      .port       (PORT_MIDDLE + p),
      .link_data  (middle_out_data[LINK_WIDTH * p +: LINK_WIDTH]),
      .credit     (middle_out_credit[p]),
      .pop_percent(middle_pop[p]),
      .seed       (32'h7e57_0001 + 32'(p) * 32'd104729),
      .held_words (middle_held[p])
    );

    tile_link_monitor u_middle_monitor (
      .clk      (clk),
      .rst_n    (rst_n),
      .port     (PORT_MIDDLE + p),
      .link_data(middle_out_data[LINK_WIDTH * p +: LINK_WIDTH])
    );

    tile_link_sender u_egress_sender (
      .clk          (clk),
      .rst_n        (rst_n),
      .egress       (1'b1),
      .link         (p),
      .credit       (egress_in_credit[p]),
      .link_data    (egress_in_data[LINK_WIDTH * p +: LINK_WIDTH]),
      .enable       (egress_enable[p]),
      .saturate     (egress_saturate[p]),
      .source       (egress_source[p]),
      .start_index  (egress_start[p]),
      .header       (egress_header[p]),
      .pace_offset  (egress_pace[p]),
      .inject_valid (egress_inject[p]),
      .inject_word  (egress_word[p]),
      .pending_words(egress_pending[p]),
      .credits      (egress_credits[p]),
      .next_index   (egress_index[p])
    );
  end

  // Clock and cycle count
  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns * 0.5 * 1ns) clk = ~clk;
  end

  always @(negedge clk) begin
    cycle <= cycle + 1;
  end

  // Running checks
  always @(posedge clk) begin
    // The tile registers rst_n at its pin, so its outputs are quiet from the
    // second edge of a reset on.
    if (checking && reset_history == 2'b00) begin
      if (vin_tready != 4'h0) begin
        fail($sformatf("vin_tready %b during reset", vin_tready));
      end
      if (vout_tvalid != 4'h0) begin
        fail($sformatf("vout_tvalid %b during reset", vout_tvalid));
      end
      for (int p = 0; p < REMOTE_LINKS; p++) begin
        if (ingress_out_data[LINK_WIDTH * p + WORD_VALID] || middle_out_data[LINK_WIDTH * p + WORD_VALID]) begin
          fail($sformatf("link word valid on link %0d during reset", p));
        end
      end
      if (middle_in_credit != 7'h0 || egress_in_credit != 7'h0) begin
        fail("credit returned during reset");
      end
    end
    if (checking && reset_history == 2'b11) begin
      if ($isunknown({cfg_rdata, vin_tready, vout_tdata, vout_tuser, vout_tlast, vout_tvalid,
                      ingress_out_data, middle_in_credit, middle_out_data, egress_in_credit})) begin
        fail("unknown value on a tile output");
      end
      if ((watch_tready & ~vin_tready) != 4'h0) begin
        fail($sformatf("vin_tready %b under streams of three words in eight", vin_tready));
      end
      for (int p = 0; p < REMOTE_LINKS; p++) begin
        if (watch_middle[p] && middle_pending[p] > pending_limit) begin
          fail($sformatf("middle_in %0d falls behind its stream, %0d words waiting", p, middle_pending[p]));
        end
        if (watch_egress[p] && egress_pending[p] > pending_limit) begin
          fail($sformatf("egress_in %0d falls behind its stream, %0d words waiting", p, egress_pending[p]));
        end
      end
    end
    reset_history <= {reset_history[0], rst_n};
    if (cycle > watchdog_cycles) begin
      fail("watchdog: run did not finish");
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Expected routes follow every take as the tile samples it
  always @(posedge clk) begin
    for (int n = 0; n < PORTS_PER_TILE; n++) begin
      if (cfg_take[n] || cfg_force[n]) begin
        plan_take(n, cfg_force[n]);
      end
    end
  end

  // Inputs of the tile that name one middle switch: the first to send a
  // cell holds the link until its release has passed, and the others wait
  // with vin_tready low. While the link is held only its holder's releases
  // reach it, so any release frees it.
  always @(posedge clk) begin
    logic [LINK_WIDTH-1:0] word;
    int                    input_index;
    if (share_port >= 0 && checking && rst_n) begin
      word = ingress_out_data[LINK_WIDTH * share_port +: LINK_WIDTH];
      if (word[WORD_VALID]) begin
        if (!share_in_cell) begin
          if (word[WORD_LAST]) begin
            share_holder = -1;
          end
          share_in_cell = !word[WORD_LAST];
          share_first = 1'b1;
        end else begin
          input_index = decode_source(word[31:0]) - local_base();
          if (share_first && input_index >= 0 && input_index < PORTS_PER_TILE) begin
            if (share_holder < 0) begin
              share_holder = input_index;
            end else if (input_index != share_holder) begin
              fail($sformatf("ingress_out %0d: a cell of input %0d while input %0d holds the link",
                             share_port, input_index, share_holder));
            end
          end
          share_first = 1'b0;
          share_in_cell = !word[WORD_LAST];
        end
      end
      for (int n = 0; n < PORTS_PER_TILE; n++) begin
        if (share_inputs[n] && n != share_holder && vin_tvalid[n] && !vin_tready[n]) begin
          share_waits[n]++;
        end
      end
    end else begin
      share_in_cell = 1'b0;
      share_holder = -1;
    end
    for (int p = 0; p < REMOTE_LINKS; p++) begin
      if (checking && egress_first[p] < 0 && egress_in_data[LINK_WIDTH * p + WORD_VALID]) begin
        egress_first[p] = cycle;
      end
    end
  end

  // Common tasks

  function automatic int local_base();
    return 4 * own_tile;
  endfunction

  function automatic logic [4:0] input_register(int n, int register);
    return {1'b0, 2'(n), 2'(register)};
  endfunction

  function automatic logic [4:0] output_register(int o, int register);
    return {1'b1, 2'(o), 2'(register)};
  endfunction

  // The bench drives between clock edges, so the tile and the models
  // sample every change at the next rising edge.
  task automatic tick(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic cfg_access(bit write, logic [4:0] address, logic [31:0] data);
    @(negedge clk);
    cfg_sel = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    @(negedge clk);
    cfg_sel = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = ~address;
    cfg_wdata = ~data;
  endtask

  // Read data appears in the second cycle after the request and holds until the next read
  task automatic cfg_read(logic [4:0] address, output logic [31:0] data);
    logic [31:0] early;
    logic [31:0] later;
    cfg_access(1'b0, address, 32'h0);
    early = cfg_rdata;
    @(negedge clk);
    data = cfg_rdata;
    @(negedge clk);
    later = cfg_rdata;
    if (read_held && early !== last_read) begin
      fail($sformatf("cfg_rdata changed from %h to %h one cycle after a read", last_read, early));
    end
    if (later !== data) begin
      fail($sformatf("cfg_rdata changed from %h to %h without a read", data, later));
    end
    last_read = data;
    read_held = 1'b1;
  endtask

  task automatic cfg_expect(logic [4:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    cfg_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s: read %h, expected %h", what, data, expected));
    end
  endtask

  task automatic cfg_expect_bits(logic [4:0] address, logic [31:0] mask, logic [31:0] expected,
                                 string what);
    logic [31:0] data;
    cfg_read(address, data);
    if ((data & mask) !== expected) begin
      fail($sformatf("%s: read %h, expected %h under mask %h", what, data, expected, mask));
    end
  endtask

  function automatic logic [31:0] output_status(bit following, int link, int tile, bit dropping);
    logic [2:0] middle;
    middle = following ? 3'(peer_tile(link)) : 3'h0;
    return {23'h0, dropping, 1'b0, following ? 3'(tile) : 3'h0, middle, following};
  endfunction

  // Streams

  task automatic setup_local(int n, int line, int lines, int start);
    int s;
    s = local_base() + n;
    source_kind[s] = KIND_LOCAL;
    line_words[s] = line;
    frame_lines[s] = lines;
    accepted[s] = start;
    version_count[s] = 0;
    add_version(s, 0, 1'b0, 0, 32'h0);
    for (int port = 0; port < PORTS; port++) begin
      port_next[port][s] = start;
    end
    shadow_enable[n] = 1'b0;
    shadow_middle[n] = 0;
    shadow_mask[n] = 32'h0;
    source_start[n] = start;
  endtask

  task automatic setup_middle(int p, int s, int line, int lines, logic [31:0] mask, int offset,
                              int start);
    if (s / 4 != peer_tile(p)) begin
      fail($sformatf("bench: stream %0d cannot enter on middle_in %0d", s, p));
    end
    source_kind[s] = KIND_MIDDLE;
    line_words[s] = line;
    frame_lines[s] = lines;
    accepted[s] = start;
    version_count[s] = 0;
    for (int port = 0; port < PORTS; port++) begin
      port_next[port][s] = start;
    end
    middle_source[p] = s;
    middle_header[p] = mask;
    middle_pace[p] = offset;
    middle_start[p] = start;
  endtask

  task automatic setup_egress(int p, int s, int line, int lines, logic [3:0] outputs, int offset,
                              int start);
    source_kind[s] = KIND_EGRESS;
    line_words[s] = line;
    frame_lines[s] = lines;
    accepted[s] = start;
    version_count[s] = 0;
    for (int port = 0; port < PORTS; port++) begin
      port_next[port][s] = start;
    end
    egress_source[p] = s;
    egress_header[p] = {25'h0, 3'(s / 4), outputs};
    egress_pace[p] = offset;
    egress_start[p] = start;
  endtask

  // Releases owed when a route version ends
  function automatic void owe_release(int s, int old, int start);
    logic [31:0] mask;
    mask = version_mask[s][old];
    if (version_middle[s][old] != own_tile) begin
      expect_release(link_of_tile(version_middle[s][old]), mask, s, start);
    end else begin
      for (int tile = 0; tile < TILES; tile++) begin
        if (tile != own_tile && nibble(mask, tile) != 4'h0) begin
          expect_release(PORT_MIDDLE + link_of_tile(tile), {25'h0, 3'(own_tile), nibble(mask, tile)},
                         s, start);
        end
      end
      for (int o = 0; o < PORTS_PER_TILE; o++) begin
        if (mask[4 * own_tile + o]) begin
          switch_allowed[o] = 1'b1;
        end
      end
    end
  endfunction

  // A take applies at the input's next frame start, a forced take at the word
  // after the one the builder holds.
  function automatic void plan_take(int n, bit forced);
    int s;
    int acc;
    int fw;
    int position;
    int start;
    int last;
    s = local_base() + n;
    acc = accepted[s];
    fw = frame_words(s);
    position = acc % fw;
    if (forced) begin
      start = acc;
    end else if (position == 0) begin
      if (!source_idle[n] && !(source_pause[n] >= 0 && acc >= source_pause[n])) begin
        fail($sformatf("bench: take on input %0d at a frame boundary", n));
      end
      start = acc;
    end else begin
      if (position < TAKE_MARGIN || fw - position < TAKE_MARGIN) begin
        fail($sformatf("bench: take on input %0d too close to a frame start", n));
      end
      start = acc - position + fw;
    end
    last = version_count[s] - 1;
    if (last > 0 && version_start[s][last] >= acc) begin
      forget_releases(s, version_start[s][last]);
      version_count[s]--;
      last--;
    end
    add_version(s, start, shadow_enable[n], shadow_middle[n], shadow_mask[n]);
    if (forced) begin
      add_cut(s, start);
    end
    if (version_enable[s][last]
        && (!shadow_enable[n] || version_mask[s][last] != shadow_mask[n]
            || version_middle[s][last] != shadow_middle[n])) begin
      owe_release(s, last, start);
    end
  endfunction

  task automatic route_write(int n, bit enable, int middle, logic [31:0] mask);
    cfg_access(1'b1, input_register(n, SHADOW_MASK), mask);
    cfg_access(1'b1, input_register(n, SHADOW_CONTROL), {25'h0, 3'(middle), 3'h0, enable});
    shadow_enable[n] = enable;
    shadow_middle[n] = middle;
    shadow_mask[n] = mask;
  endtask

  task automatic route_take(int n, bit forced);
    @(negedge clk);
    if (forced) begin
      cfg_force = 4'(1 << n);
    end else begin
      cfg_take = 4'(1 << n);
    end
    @(negedge clk);
    cfg_take = 4'h0;
    cfg_force = 4'h0;
  endtask

  task automatic wait_position(int n, int low, int high);
    int s;
    int guard;
    s = local_base() + n;
    guard = 0;
    while (!(accepted[s] % frame_words(s) >= low && accepted[s] % frame_words(s) <= high)) begin
      @(negedge clk);
      guard++;
      if (guard > 20000) begin
        fail($sformatf("bench: input %0d never reached word %0d of a frame", n, low));
        return;
      end
    end
  endtask

  // Wait until the input is 20 words past the start of its newest route
  task automatic wait_applied(int n);
    int s;
    s = local_base() + n;
    wait_accepted(n, version_start[s][version_count[s] - 1] + 20);
  endtask

  task automatic wait_mid_frame(int n);
    int fw;
    fw = frame_words(local_base() + n);
    wait_position(n, fw / 3, fw / 2);
  endtask

  task automatic wait_accepted(int n, int count);
    int guard;
    guard = 0;
    while (accepted[local_base() + n] < count) begin
      @(negedge clk);
      guard++;
      if (guard > 20000) begin
        fail($sformatf("bench: input %0d stopped before word %0d", n, count));
        return;
      end
    end
  endtask

  task automatic inject(bit egress, int p, logic [LINK_WIDTH-1:0] word);
    @(negedge clk);
    if (egress) begin
      egress_inject[p] = 1'b1;
      egress_word[p] = word;
    end else begin
      middle_inject[p] = 1'b1;
      middle_word[p] = word;
    end
    @(negedge clk);
    egress_inject = 7'h0;
    middle_inject = 7'h0;
  endtask

  task automatic inject_release(bit egress, int p, logic [31:0] header);
    inject(egress, p, {1'b0, 1'b1, 1'b1, header});
  endtask

  // A cell of stream s from word k, pushed word by word, which the sender sends whole
  task automatic inject_cell(bit egress, int p, logic [31:0] header, int s, int k, int words);
    add_version(s, k, 1'b1, -1, header);
    inject(egress, p, {is_frame_start(s, k), 1'b0, 1'b1, header});
    for (int i = 0; i < words; i++) begin
      inject(egress, p, {is_line_end(s, k + i), i == words - 1, 1'b1, payload_data(s, k + i)});
    end
    accepted[s] = k + words;
  endtask

  // Stop every stream at a frame end and wait until the links are empty
  task automatic drain(int limit);
    int  waited;
    bit  busy;
    source_enable = 4'h0;
    middle_enable = 7'h0;
    egress_enable = 7'h0;
    for (int o = 0; o < PORTS_PER_TILE; o++) begin
      sink_hold[o] = 1'b0;
      sink_ready[o] = 100;
    end
    for (int p = 0; p < REMOTE_LINKS; p++) begin
      ingress_pop[p] = 100;
      middle_pop[p] = 100;
    end
    waited = 0;
    busy = 1'b1;
    while (busy && waited < limit) begin
      tick(10);
      waited += 10;
      busy = source_idle != 4'hf;
      for (int p = 0; p < REMOTE_LINKS; p++) begin
        busy |= middle_pending[p] != 0 || egress_pending[p] != 0;
      end
    end
    tick(150);
    for (int p = 0; p < REMOTE_LINKS; p++) begin
      if (middle_pending[p] != 0 || middle_credits[p] != DEPTH) begin
        fail($sformatf("middle_in %0d: %0d words waiting and %0d credits after the drain", p,
                       middle_pending[p], middle_credits[p]));
      end
      if (egress_pending[p] != 0 || egress_credits[p] != DEPTH) begin
        fail($sformatf("egress_in %0d: %0d words waiting and %0d credits after the drain", p,
                       egress_pending[p], egress_credits[p]));
      end
      if (ingress_held[p] != 0 || middle_held[p] != 0) begin
        fail($sformatf("link %0d: receiver buffers not empty after the drain", p));
      end
    end
    if (source_idle != 4'hf) begin
      fail($sformatf("video inputs %b still sending after the drain", ~source_idle));
    end
  endtask

  // Every word and release owed to a port has arrived there
  task automatic check_delivery();
    int k;
    for (int port = 0; port < PORT_OUTPUT; port++) begin
      for (int s = 0; s < SOURCES; s++) begin
        if (source_kind[s] != KIND_NONE) begin
          k = next_routed(s, port_next[port][s], accepted[s], port);
          if (k != accepted[s]) begin
            fail($sformatf("%s %0d: stream %0d word %0d never arrived",
                           port < PORT_MIDDLE ? "ingress_out" : "middle_out",
                           port % PORT_MIDDLE, s, k));
          end
        end
      end
      for (int r = 0; r < release_count[port]; r++) begin
        if (!release_seen[port][r]) begin
          fail($sformatf("%s %0d: release %h of stream %0d never arrived",
                         port < PORT_MIDDLE ? "ingress_out" : "middle_out", port % PORT_MIDDLE,
                         release_word[port][r], release_source[port][r]));
        end
      end
    end
    for (int o = 0; o < PORTS_PER_TILE; o++) begin
      if (output_following[o]) begin
        k = next_routed(output_source[o], output_next[o], accepted[output_source[o]],
                        PORT_OUTPUT + o);
        if (k != accepted[output_source[o]]) begin
          fail($sformatf("vout %0d: stream %0d word %0d never arrived", o, output_source[o], k));
        end
      end
    end
  endtask

  task automatic wait_frame_start(int o);
    int guard;
    guard = 0;
    while (output_next[o] % frame_words(output_source[o]) != 1 && guard < 2000) begin
      tick(1);
      guard++;
    end
    if (guard >= 2000) begin
      fail($sformatf("bench: vout %0d saw no frame start", o));
    end
  endtask

  // Until the sink has taken a later frame start than the one it has
  task automatic wait_next_frame(int o);
    int last;
    int guard;
    last = rate_last_cycle[o];
    guard = 0;
    while (rate_last_cycle[o] == last && guard < 2000) begin
      tick(1);
      guard++;
    end
    if (guard >= 2000) begin
      fail($sformatf("bench: vout %0d saw no frame start", o));
    end
  endtask

  task automatic expect_following(int o, int s);
    if (!output_following[o] || output_source[o] != s) begin
      fail($sformatf("vout %0d follows stream %0d (following %0d), expected stream %0d", o,
                     output_source[o], output_following[o], s));
    end
  endtask

  task automatic begin_bench(int limit);
    watchdog_cycles = limit;
    rst_n = 1'b0;
    source_clear = 1'b1;
    checking = 1'b0;
    tick(5);
    rst_n = 1'b1;
    source_clear = 1'b0;
    checking = 1'b1;
    read_held = 1'b0;
  endtask

  task automatic enable_all_streams();
    source_enable = 4'hf;
  endtask

  // Runs

  task automatic run_workload();
    logic [31:0] first_mask [PORTS_PER_TILE];
    logic [31:0] second_mask[PORTS_PER_TILE];
    int          first_middle [PORTS_PER_TILE];
    int          second_middle[PORTS_PER_TILE];
    logic [3:0]  values[REMOTE_LINKS];
    int          tile;

    // Inputs use the middles of links 0 to 3, then those of links 6, 4 and 5
    // and the own one, so every ingress link carries a stream for half of the
    // run. The own middle sends input 3 to tile t + 3, the one link it has free.
    for (int n = 0; n < PORTS_PER_TILE; n++) begin
      first_middle[n] = peer_tile(n);
      second_middle[n] = (n == 3) ? own_tile : peer_tile((n + 2) % 3 + 4);
    end
    first_mask = '{32'h00f0_0003, 32'h0c00_0050, 32'h3000_a000, 32'h000f_0000};
    second_mask = '{32'h0500_0000, 32'h0000_00c3, 32'hf000_0060, 32'h0};
    second_mask[3] = 32'ha << (4 * ((own_tile + 3) % TILES));
    setup_local(0, 16, 4, 0);
    setup_local(1, 20, 3, 0);
    setup_local(2, 24, 3, 0);
    setup_local(3, 13, 4, 0);

    // Middle switch: ingress tile i goes to egress tile i + 3, and the tile
    // that lands here feeds output 0
    values = '{4'hb, 4'h6, 4'hd, 4'h7, 4'he, 4'h9, 4'h5};
    for (int p = 0; p < REMOTE_LINKS; p++) begin
      tile = peer_tile(p);
      if ((tile + 3) % TILES == own_tile) begin
        values[p] = 4'h1;
      end
      setup_middle(p, 4 * tile + 1, 14 + 2 * p, 3, 32'(values[p]) << (4 * ((tile + 3) % TILES)),
                   p, 0);
    end

    // Egress links 0 to 2 feed outputs 1 to 3. Links 3 to 6 start late and are dropped.
    values = '{4'b0010, 4'b0100, 4'b1000, 4'b0011, 4'b1100, 4'b0101, 4'b1010};
    for (int p = 0; p < REMOTE_LINKS; p++) begin
      setup_egress(p, 4 * peer_tile(p) + 3, 15 + p, 3, values[p], 3 * p + 1, 0);
    end

    begin_bench(40000);
    for (int n = 0; n < PORTS_PER_TILE; n++) begin
      route_write(n, 1'b1, first_middle[n], first_mask[n]);
      route_take(n, 1'b0);
    end
    enable_all_streams();
    middle_enable = 7'h7f;
    egress_enable = 7'h07;
    tick(20);
    watch_tready = 4'hf;
    pending_limit = 36;
    watch_middle = 7'h7f;
    watch_egress = 7'h7f;
    tick(1500);
    egress_enable = 7'h7f;
    tick(5000);

    for (int n = 0; n < PORTS_PER_TILE; n++) begin
      route_write(n, 1'b1, second_middle[n], second_mask[n]);
      wait_mid_frame(n);
      route_take(n, 1'b0);
    end
    tick(6000);

    watch_tready = 4'h0;
    watch_middle = 7'h0;
    watch_egress = 7'h0;
  endtask

  task automatic close_workload();
    real slowest;
    real rate;
    expect_following(0, 4 * ((own_tile + 5) % TILES) + 1);
    for (int o = 1; o < PORTS_PER_TILE; o++) begin
      expect_following(o, 4 * peer_tile(o - 1) + 3);
    end
    slowest = 1.0e9;
    for (int o = 0; o < PORTS_PER_TILE; o++) begin
      if (output_switches[o] != 1) begin
        fail($sformatf("vout %0d changed source %0d times", o, output_switches[o]));
      end
      rate = 0.0;
      if (rate_last_cycle[o] > rate_first_cycle[o]) begin
        rate = 32.0 * rate_words[o] / ((rate_last_cycle[o] - rate_first_cycle[o]) * period_ns);
      end
      $display("vout %0d: %0d words, %.3f Gb/s over whole frames", o, output_words[o], rate);
      if (rate < slowest) begin
        slowest = rate;
      end
    end
    $display("FIGURE min_output_gbps %.2f", slowest);
    if (slowest < 11.9) begin
      fail($sformatf("slowest output delivers %.2f Gb/s, below the 12 Gb/s of its source", slowest));
    end
  endtask

  // Inputs that wait for a link that another input holds take no word once
  // their FIFOs are full
  task automatic expect_held_off(logic [3:0] inputs);
    int s;
    int earlier[PORTS_PER_TILE];
    for (int n = 0; n < PORTS_PER_TILE; n++) begin
      s = local_base() + n;
      if (inputs[n]) begin
        wait_accepted(n, version_start[s][version_count[s] - 1]);
      end
    end
    tick(200);
    for (int n = 0; n < PORTS_PER_TILE; n++) begin
      earlier[n] = accepted[local_base() + n];
    end
    tick(300);
    for (int n = 0; n < PORTS_PER_TILE; n++) begin
      if (inputs[n] && (accepted[local_base() + n] != earlier[n] || share_waits[n] == 0)) begin
        fail($sformatf("input %0d took words while input %0d held its link", n, share_holder));
      end
    end
  endtask

  task automatic run_cells();
    int pause;
    int guard;
    int holder;
    int alone_middle[PORTS_PER_TILE];
    logic [31:0] alone_mask[PORTS_PER_TILE];
    int order[PORTS_PER_TILE] = '{1, 0, 2, 3};
    bit moved[PORTS_PER_TILE];
    logic [3:0] waiting;

    setup_local(0, 20, 2, 0);
    setup_local(1, 1, 40, 0);
    setup_local(2, 8, 5, 0);
    setup_local(3, 9, 4, 0);
    setup_middle(6, 29, 13, 2, 32'h0000_0900, 0, 0);
    source_gap[0] = 50;
    for (int p = 0; p < REMOTE_LINKS; p++) begin
      ingress_pop[p] = 60;
      middle_pop[p] = 70;
    end
    for (int o = 0; o < PORTS_PER_TILE; o++) begin
      sink_ready[o] = 70;
    end

    begin_bench(30000);
    // Input 2 goes through the own middle switch to tiles 0 and 5 and to
    // outputs 1 and 2. Inputs 1 and 3 both name middle 5, and input 1
    // starts first, so it holds link (2, 5) and input 3 waits until input 1
    // moves away.
    route_write(0, 1'b1, 0, 32'h8001_2004);
    route_take(0, 1'b0);
    route_write(1, 1'b1, 5, 32'h0000_00f0);
    route_take(1, 1'b0);
    route_write(2, 1'b1, 2, 32'h00c0_0605);
    route_take(2, 1'b0);
    route_write(3, 1'b1, 5, 32'h0f00_0000);
    route_take(3, 1'b0);
    share_port = link_of_tile(5);
    share_inputs = 4'b1010;
    source_enable = 4'b0111;
    middle_enable = 7'h40;
    tick(100);
    source_enable = 4'hf;
    tick(1500);

    // Input 0 stops in mid-cell: its newest word stays in the builder
    wait_position(0, 2, 6);
    pause = accepted[local_base()] - accepted[local_base()] % 40 + 52;
    source_pause[0] = pause;
    wait_accepted(0, pause);
    tick(150);
    if (port_next[0][local_base()] != pause - 1) begin
      fail($sformatf("input 0 stopped after word %0d: link sent up to word %0d, expected %0d",
                     pause - 1, port_next[0][local_base()] - 1, pause - 2));
    end
    source_pause[0] = -1;
    tick(2000);
    if (share_holder != 1) begin
      fail($sformatf("link (2, 5) held by input %0d, but input 1 sent the first cell", share_holder));
    end
    expect_held_off(4'b1000);

    // Each input alone on a link that has carried nothing yet, so that each
    // round robin starts from its reset pointer. Input 1 goes first, and
    // its release lets input 3 onto link (2, 5).
    alone_middle = '{4, 3, 7, 1};
    alone_mask = '{32'h0000_3000, 32'h0030_0000, 32'h0c00_0000, 32'h0000_00c0};
    for (int n = 0; n < PORTS_PER_TILE; n++) begin
      route_write(n, 1'b1, alone_middle[n], alone_mask[n]);
    end
    foreach (order[k]) begin
      wait_mid_frame(order[k]);
      route_take(order[k], 1'b0);
    end
    for (int n = 0; n < PORTS_PER_TILE; n++) begin
      wait_applied(n);
    end
    tick(300);

    // All four inputs move to middle 6. The first to send there holds its
    // link, and each holder in turn goes back to its own link, so the link
    // passes on only at a release.
    share_port = link_of_tile(6);
    share_inputs = 4'b1111;
    for (int n = 0; n < PORTS_PER_TILE; n++) begin
      route_write(n, 1'b1, 6, 32'h0000_0f00 << n);
      moved[n] = 1'b0;
    end
    for (int n = 0; n < PORTS_PER_TILE; n++) begin
      wait_mid_frame(n);
      route_take(n, 1'b0);
    end
    for (int turn = 0; turn < PORTS_PER_TILE - 1; turn++) begin
      guard = 0;
      while ((share_holder < 0 || moved[share_holder]) && guard < 3000) begin
        tick(1);
        guard++;
      end
      if (guard >= 3000) begin
        fail("bench: no input took link (2, 6)");
        break;
      end
      holder = share_holder;
      $display("cycle %0d: input %0d holds link (2, 6)", cycle, holder);
      waiting = 4'h0;
      for (int n = 0; n < PORTS_PER_TILE; n++) begin
        waiting[n] = n != holder && !moved[n];
      end
      expect_held_off(waiting);
      route_write(holder, 1'b1, alone_middle[holder], alone_mask[holder]);
      wait_mid_frame(holder);
      route_take(holder, 1'b0);
      wait_applied(holder);
      moved[holder] = 1'b1;
    end
    tick(300);
    share_port = -1;
    tick(1);

    // Inputs 0 and 2 move to middle 1, whose link is idle since input 3
    // left it. Input 0 goes first, and each of its 20-word lines makes three
    // cells, so input 2 has a header ready at many of the holder's cell ends
    // in mid-frame. The link must stay with input 0 until its release.
    share_port = link_of_tile(1);
    share_inputs = 4'b0101;
    share_waits[2] = 0;
    route_write(0, 1'b1, 1, 32'h0003_0000);
    wait_mid_frame(0);
    route_take(0, 1'b0);
    wait_applied(0);
    if (share_holder != 0) begin
      fail($sformatf("link (2, 1) held by input %0d, but input 0 sent the first cell", share_holder));
    end
    route_write(2, 1'b1, 1, 32'h00c0_0000);
    wait_mid_frame(2);
    route_take(2, 1'b0);
    expect_held_off(4'b0100);

    // Input 0 goes back to middle 4, and its release lets input 2 on
    route_write(0, 1'b1, alone_middle[0], alone_mask[0]);
    wait_mid_frame(0);
    route_take(0, 1'b0);
    wait_applied(0);
    guard = 0;
    while (share_holder != 2 && guard < 3000) begin
      tick(1);
      guard++;
    end
    if (guard >= 3000) begin
      fail("bench: input 2 never took link (2, 1) after the release of input 0");
    end
    wait_applied(2);
    tick(300);
    share_port = -1;
  endtask

  task automatic run_takes();
    int pause;
    int s2;

    setup_local(0, 16, 4, 0);
    setup_local(1, 16, 4, 0);
    setup_local(2, 24, 2, 0);
    setup_local(3, 12, 4, 0);
    setup_egress(0, 3, 16, 3, 4'b0010, 2, 0);
    s2 = local_base() + 2;

    begin_bench(40000);
    route_write(0, 1'b1, 0, 32'h0000_f000);
    route_take(0, 1'b0);
    route_write(1, 1'b1, 2, 32'h0030_0200);
    route_take(1, 1'b0);
    route_write(2, 1'b1, 1, 32'h0000_00e0);
    route_take(2, 1'b0);
    route_write(3, 1'b1, 4, 32'h1000_0000);
    route_take(3, 1'b0);
    enable_all_streams();
    tick(20);
    watch_tready = 4'hf;
    tick(280);
    cfg_expect(input_register(0, INPUT_STATUS), 32'h401, "INPUT_STATUS(0) after the first take");
    cfg_expect(input_register(1, INPUT_STATUS), 32'h421, "INPUT_STATUS(1) after the first take");
    cfg_expect(input_register(2, INPUT_STATUS), 32'h411, "INPUT_STATUS(2) after the first take");
    cfg_expect(input_register(3, INPUT_STATUS), 32'h441, "INPUT_STATUS(3) after the first take");
    cfg_expect(input_register(1, ACTIVE_MASK), 32'h0030_0200, "ACTIVE_MASK(1)");
    cfg_expect(output_register(1, OUTPUT_STATUS), output_status(1, OWN_LINK, own_tile, 0),
               "OUTPUT_STATUS(1) following input 9");
    egress_enable = 7'h01;

    // New mask at the next frame start, release of the old mask through middle 0
    route_write(0, 1'b1, 0, 32'h000f_0000);
    wait_mid_frame(0);
    route_take(0, 1'b0);
    cfg_expect(input_register(0, INPUT_STATUS), 32'h101, "INPUT_STATUS(0) with its take pending");
    cfg_expect(input_register(0, ACTIVE_MASK), 32'h0000_f000, "ACTIVE_MASK(0) before its frame start");
    wait_applied(0);
    cfg_expect(input_register(0, INPUT_STATUS), 32'h401, "INPUT_STATUS(0) after its frame start");
    cfg_expect(input_register(0, ACTIVE_MASK), 32'h000f_0000, "ACTIVE_MASK(0) after its frame start");

    // A second take replaces the pending one, and a later shadow write changes nothing
    route_write(3, 1'b1, 4, 32'h2000_0000);
    wait_mid_frame(3);
    route_take(3, 1'b0);
    route_write(3, 1'b1, 5, 32'h4000_0000);
    route_take(3, 1'b0);
    cfg_access(1'b1, input_register(3, SHADOW_MASK), 32'h8000_0000);
    cfg_access(1'b1, input_register(3, SHADOW_CONTROL), 32'h0000_0061);
    wait_applied(3);
    cfg_expect(input_register(3, ACTIVE_MASK), 32'h4000_0000, "ACTIVE_MASK(3) after two takes");
    cfg_expect(input_register(3, INPUT_STATUS), 32'h451, "INPUT_STATUS(3) after two takes");
    cfg_expect(input_register(3, SHADOW_MASK), 32'h8000_0000, "SHADOW_MASK(3)");
    cfg_expect(input_register(3, SHADOW_CONTROL), 32'h0000_0061, "SHADOW_CONTROL(3)");

    // Input 1 leaves the own middle switch: the release frees output 1, which
    // then takes the next frame of egress link 0
    route_write(1, 1'b1, 6, 32'h0000_0020);
    wait_mid_frame(1);
    route_take(1, 1'b0);

    // Middle only, then the same entry again, then disable, a disabled
    // change, and enable again
    route_write(0, 1'b1, 3, 32'h000f_0000);
    wait_mid_frame(0);
    route_take(0, 1'b0);
    wait_applied(0);
    cfg_expect(input_register(0, INPUT_STATUS), 32'h431, "INPUT_STATUS(0) after the middle change");
    wait_mid_frame(0);
    route_take(0, 1'b0);
    wait_applied(0);
    cfg_expect(input_register(0, INPUT_STATUS), 32'h431, "INPUT_STATUS(0) after an unchanged take");
    route_write(0, 1'b0, 3, 32'h000f_0000);
    wait_mid_frame(0);
    route_take(0, 1'b0);
    wait_applied(0);
    cfg_expect_bits(input_register(0, INPUT_STATUS), 32'h701, 32'h400, "INPUT_STATUS(0) disabled");
    route_write(0, 1'b0, 3, 32'h0000_0f0f);
    wait_mid_frame(0);
    route_take(0, 1'b0);
    wait_applied(0);
    route_write(0, 1'b1, 4, 32'h0000_000c);
    wait_mid_frame(0);
    route_take(0, 1'b0);
    wait_applied(0);
    cfg_expect(input_register(0, INPUT_STATUS), 32'h441, "INPUT_STATUS(0) enabled again");
    cfg_expect(input_register(0, ACTIVE_MASK), 32'h0000_000c, "ACTIVE_MASK(0) enabled again");

    // Input 2 stops in mid-cell and a forced take closes the cell at once
    wait_position(2, 2, 6);
    pause = accepted[s2] - accepted[s2] % 48 + 48 + 13;
    source_pause[2] = pause;
    wait_accepted(2, pause);
    tick(100);
    if (port_next[1][s2] != pause - 1) begin
      fail($sformatf("input 2 stopped: link sent up to word %0d, expected %0d",
                     port_next[1][s2] - 1, pause - 2));
    end
    route_write(2, 1'b1, 7, 32'h0005_0000);
    route_take(2, 1'b1);
    tick(30);
    if (port_next[1][s2] != pause) begin
      fail($sformatf("forced take: input 2 word %0d still held", pause - 1));
    end
    if (release_owed(s2, pause)) begin
      fail("forced take: no release from input 2 within 30 cycles");
    end
    cfg_expect(input_register(2, INPUT_STATUS), 32'h471, "INPUT_STATUS(2) after the forced take");
    cfg_expect(input_register(2, ACTIVE_MASK), 32'h0005_0000, "ACTIVE_MASK(2) after the forced take");
    source_pause[2] = -1;

    // A forced take while a take is pending applies the current shadow entry
    route_write(2, 1'b1, 1, 32'h0000_0007);
    wait_position(2, 14, 18);
    route_take(2, 1'b0);
    route_write(2, 1'b1, 0, 32'h0600_0000);
    pause = accepted[s2] + 4;
    if (is_line_end(s2, pause - 1) || is_cell_start(s2, pause)) begin
      pause++;
    end
    source_pause[2] = pause;
    wait_accepted(2, pause);
    tick(60);
    cfg_expect(input_register(2, INPUT_STATUS), 32'h171, "INPUT_STATUS(2) with a take pending");
    route_take(2, 1'b1);
    tick(30);
    cfg_expect(input_register(2, INPUT_STATUS), 32'h401, "INPUT_STATUS(2) after forcing the pending take");
    cfg_expect(input_register(2, ACTIVE_MASK), 32'h0600_0000, "ACTIVE_MASK(2) after forcing the pending take");
    source_pause[2] = -1;
    tick(600);

    watch_tready = 4'h0;
  endtask

  task automatic run_middle();
    int a_source;
    int progress;
    int pop;
    setup_middle(0, 1, 16, 3, 32'h30a0_5000, 0, 0);
    setup_middle(6, 29, 12, 3, 32'h0300_0102, 5, 0);
    // Starvation: tile 3 wants tiles 1 and 4 while tiles 4 and 5 keep them busy
    a_source = 13;
    setup_middle(2, 13, 16, 2, 32'h0009_0060, 2, 0);
    setup_middle(3, 17, 24, 2, 32'h0000_0040, 0, 0);
    setup_middle(4, 21, 20, 2, 32'h0001_0000, 0, 0);
    middle_saturate = 7'b0011000;
    // Stream 25 only appears in a cell with an empty mask, 26 in a normal one
    source_kind[25] = KIND_MIDDLE;
    line_words[25] = 3;
    frame_lines[25] = 1;
    source_kind[26] = KIND_MIDDLE;
    line_words[26] = 4;
    frame_lines[26] = 1;
    // Slow receivers run the credit counters of every link down to zero
    for (int p = 0; p < REMOTE_LINKS; p++) begin
      middle_pop[p] = 60;
    end
    middle_pop[2] = 50;
    middle_pop[4] = 40;

    begin_bench(30000);
    middle_enable = 7'h5f;
    cfg_access(1'b1, output_register(0, STALL_LIMIT), 32'h0);
    tick(300);

    inject_release(1'b0, 5, 32'h0400_0001);
    expect_release(PORT_MIDDLE + 0, 32'h61, -1, 0);
    expect_release(PORT_MIDDLE + 5, 32'h64, -1, 0);
    tick(50);
    inject_cell(1'b0, 5, 32'h0, 25, 0, 3);
    tick(20);
    inject_cell(1'b0, 5, 32'h0000_0040, 26, 0, 4);
    tick(50);
    inject_release(1'b0, 5, 32'h0000_8000);
    expect_release(PORT_MIDDLE + 2, 32'h68, -1, 0);

    // Tile 3's multicast keeps moving while tiles 4 and 5 hold its outputs busy,
    // and finishes while they still stream
    progress = port_next[PORT_MIDDLE + 1][a_source];
    for (int i = 0; i < 15; i++) begin
      // Output 0 holds off, so the own egress buffer fills and stops the own
      // link, and each remote receiver in turn stops reading for a while.
      sink_hold[0] = i == 3 || i == 4;
      pop = middle_pop[i % REMOTE_LINKS];
      middle_pop[i % REMOTE_LINKS] = 0;
      tick(60);
      middle_pop[i % REMOTE_LINKS] = pop;
      tick(140);
      if (port_next[PORT_MIDDLE + 1][a_source] == progress) begin
        fail("middle_out 1: the multicast of tile 3 starves");
      end
      progress = port_next[PORT_MIDDLE + 1][a_source];
    end
    middle_enable[2] = 1'b0;
    for (int waited = 0; waited < 5000 && middle_pending[2] != 0; waited += 10) begin
      tick(10);
    end
    tick(200);
    for (int port = PORT_MIDDLE + 1; port <= PORT_MIDDLE + 3; port += 2) begin
      if (next_routed(a_source, port_next[port][a_source], accepted[a_source], port)
          != accepted[a_source]) begin
        fail($sformatf("middle_out %0d: the multicast of tile 3 starves", port - PORT_MIDDLE));
      end
    end

    // Link 0 also feeds output 1, which then holds off in mid-cell, so the
    // open cell runs out of credits for the own link
    middle_header[0] = 32'h30a0_5200;
    for (int waited = 0; waited < 4000 && !output_following[1]; waited += 10) begin
      tick(10);
    end
    expect_following(1, 1);
    for (int i = 0; i < 3; i++) begin
      sink_hold[1] = 1'b1;
      tick(150 + 40 * i);
      sink_hold[1] = 1'b0;
      tick(100);
    end
    middle_header[0] = 32'h30a0_5000;
  endtask

  task automatic run_egress();
    int words;
    int cycles;
    int first_cycle;
    int first_words;
    int skips;
    int held_words;
    int resume_limit;
    setup_egress(0, 3, 16, 3, 4'b0011, 0, 20);
    setup_egress(3, 19, 16, 3, 4'b0001, 3, 0);
    setup_egress(2, 14, 16, 3, 4'b0100, 1, 0);
    setup_egress(5, 26, 16, 3, 4'b0100, 1, 0);
    setup_egress(1, 6, 12, 2, 4'b1000, 1, 0);
    setup_egress(6, 30, 12, 2, 4'b1000, 1, 0);

    begin_bench(30000);
    for (int o = 0; o < PORTS_PER_TILE; o++) begin
      cfg_expect(output_register(o, OUTPUT_STATUS), 32'h0, "OUTPUT_STATUS after reset");
      cfg_expect(output_register(o, STALL_LIMIT), 32'd1024, "STALL_LIMIT after reset");
    end

    // Stream 3 starts in mid-frame. Equal streams on links 2 and 5 and on links
    // 1 and 6 offer their first frame start in the same cycle.
    egress_enable = 7'b1100111;
    tick(400);
    egress_enable[3] = 1'b1;
    tick(300);
    if (egress_first[2] != egress_first[5] || egress_first[1] != egress_first[6]) begin
      fail("bench: the tied streams did not reach the tile in one cycle");
    end
    expect_following(0, 3);
    expect_following(1, 3);
    expect_following(2, 14);
    expect_following(3, 6);
    cfg_expect(output_register(0, OUTPUT_STATUS), output_status(1, 0, 0, 0), "OUTPUT_STATUS(0)");
    cfg_expect(output_register(1, OUTPUT_STATUS), output_status(1, 0, 0, 0), "OUTPUT_STATUS(1)");
    cfg_expect(output_register(2, OUTPUT_STATUS), output_status(1, 2, 3, 0), "OUTPUT_STATUS(2)");
    cfg_expect(output_register(3, OUTPUT_STATUS), output_status(1, 1, 1, 0), "OUTPUT_STATUS(3)");

    // Output 1 stalls from just after a frame start, first short of its
    // limit, then past it twice, each time for less than a frame
    cfg_access(1'b1, output_register(1, STALL_LIMIT), 32'hffff_0028);
    cfg_expect(output_register(1, STALL_LIMIT), 32'h28, "STALL_LIMIT(1)");
    wait_frame_start(1);
    sink_hold[1] = 1'b1;
    tick(30);
    sink_hold[1] = 1'b0;
    tick(200);
    cfg_expect(output_register(1, DROP_COUNT), 32'h0, "DROP_COUNT(1) after a short stall");
    drop_allowed[1] = 1'b1;
    wait_frame_start(1);
    sink_hold[1] = 1'b1;
    tick(75);
    words = output_words[0];
    cfg_expect(output_register(1, OUTPUT_STATUS), output_status(1, 0, 0, 1), "OUTPUT_STATUS(1) dropping");
    tick(20);
    if (output_words[0] - words < 8) begin
      fail($sformatf("vout 0 took %0d words in 30 cycles while vout 1 dropped", output_words[0] - words));
    end
    sink_hold[1] = 1'b0;
    tick(400);
    cfg_expect(output_register(1, DROP_COUNT), 32'h1, "DROP_COUNT(1) after one drop");
    cfg_expect(output_register(1, OUTPUT_STATUS), output_status(1, 0, 0, 0), "OUTPUT_STATUS(1) after the drop");
    if (output_skips[1] != 1) begin
      fail($sformatf("vout 1 skipped %0d times after one drop", output_skips[1]));
    end
    wait_frame_start(1);
    sink_hold[1] = 1'b1;
    tick(110);
    sink_hold[1] = 1'b0;
    tick(400);
    drop_allowed[1] = 1'b0;
    cfg_expect(output_register(1, DROP_COUNT), 32'h2, "DROP_COUNT(1) after two drops");
    cfg_access(1'b1, output_register(1, DROP_COUNT), 32'h0000_0005);
    cfg_expect(output_register(1, DROP_COUNT), 32'h0, "DROP_COUNT(1) after a write");

    // Output 1 held off for five frames. It enters drop mode once and keeps
    // it at every frame start that finds its FIFO full, so output 0 keeps
    // its rate, and it comes back at a frame start once its receiver does.
    drop_allowed[1] = 1'b1;
    wait_frame_start(1);
    sink_hold[1] = 1'b1;
    skips = output_skips[1];
    tick(75);
    cfg_expect(output_register(1, OUTPUT_STATUS), output_status(1, 0, 0, 1), "OUTPUT_STATUS(1) held");
    wait_next_frame(0);
    first_cycle = rate_last_cycle[0];
    first_words = rate_words[0];
    for (int frame = 0; frame < 4; frame++) begin
      wait_next_frame(0);
      tick(2);
      cfg_expect(output_register(1, OUTPUT_STATUS), output_status(1, 0, 0, 1),
                 "OUTPUT_STATUS(1) held across a frame start");
    end
    words = rate_words[0] - first_words;
    cycles = rate_last_cycle[0] - first_cycle;
    $display("vout 0: %0d words in %0d cycles while vout 1 is held", words, cycles);
    if (8 * words < 3 * (cycles - 2)) begin
      fail($sformatf("vout 0 took %0d words in %0d cycles of whole frames while vout 1 was held",
                     words, cycles));
    end

    resume_limit = egress_index[0] + frame_words(3) - 1;
    resume_limit -= resume_limit % frame_words(3);
    held_words = output_words[1];
    sink_hold[1] = 1'b0;
    for (int waited = 0; waited < 400 && output_skips[1] == skips; waited++) begin
      tick(1);
    end
    held_words = output_words[1] - held_words - 1;
    if (output_skips[1] != skips + 1) begin
      fail("vout 1 did not come back at a frame start after its receiver did");
    end else if (output_resume[1] > resume_limit) begin
      fail($sformatf("vout 1 came back at word %0d, after the frame start at word %0d", output_resume[1],
                     resume_limit));
    end
    if (held_words < 8 || held_words > 9) begin
      fail($sformatf("vout 1 gave %0d words before its next frame; the FIFO and port register hold 8 or 9",
                     held_words));
    end
    cfg_expect(output_register(1, DROP_COUNT), 32'h1, "DROP_COUNT(1) after a stall of five frames");
    cfg_expect(output_register(1, OUTPUT_STATUS), output_status(1, 0, 0, 0), "OUTPUT_STATUS(1) after it");
    drop_allowed[1] = 1'b0;

    // With no limit, output 0 holds up output 1 and nothing is lost
    cfg_access(1'b1, output_register(0, STALL_LIMIT), 32'h0);
    sink_hold[0] = 1'b1;
    tick(200);
    words = output_words[1];
    tick(300);
    if (output_words[1] - words > 2) begin
      fail($sformatf("vout 1 took %0d words while vout 0, in the same multicast, stalled",
                     output_words[1] - words));
    end
    cfg_expect(output_register(0, OUTPUT_STATUS), output_status(1, 0, 0, 0), "OUTPUT_STATUS(0) stalled");
    sink_hold[0] = 1'b0;
    tick(400);
    cfg_expect(output_register(0, DROP_COUNT), 32'h0, "DROP_COUNT(0) with no limit");

    // Releases from other sources leave output 0 alone
    inject_release(1'b1, 3, {25'h0, 3'd0, 4'b0001});
    inject_release(1'b1, 0, {25'h0, 3'd5, 4'b0001});
    inject_release(1'b1, 0, {25'h0, 3'd0, 4'b0100});
    tick(300);
    expect_following(0, 3);
    expect_following(2, 14);
    cfg_expect(output_register(0, OUTPUT_STATUS), output_status(1, 0, 0, 0), "OUTPUT_STATUS(0) after foreign releases");

    // Its own source's release frees it for the next frame of link 3
    egress_enable[0] = 1'b0;
    for (int waited = 0; waited < 2000 && egress_pending[0] != 0; waited += 10) begin
      tick(10);
    end
    while (egress_index[3] % 48 < 12 || egress_index[3] % 48 > 20) begin
      tick(1);
    end
    switch_allowed[0] = 1'b1;
    inject_release(1'b1, 0, {25'h0, 3'd0, 4'b0001});
    tick(15);
    cfg_expect(output_register(0, OUTPUT_STATUS), 32'h0, "OUTPUT_STATUS(0) after its release");
    tick(300);
    expect_following(0, 19);
    expect_following(1, 3);
    cfg_expect(output_register(0, OUTPUT_STATUS), output_status(1, 3, 4, 0), "OUTPUT_STATUS(0) on link 3");
  endtask

  task automatic run_reset();
    logic [31:0] data;
    int          base;
    bit          seen_ready;

    setup_local(0, 16, 3, 0);
    setup_local(1, 20, 3, 0);
    setup_local(2, 12, 4, 0);
    setup_local(3, 16, 3, 0);
    setup_middle(6, 29, 16, 3, 32'h0000_f200, 0, 0);
    setup_egress(1, 6, 16, 3, 4'b0100, 1, 0);
    setup_egress(2, 15, 16, 3, 4'b1000, 2, 0);

    // First access in the first cycle out of reset
    begin_bench(30000);
    cfg_expect(output_register(0, STALL_LIMIT), 32'd1024, "STALL_LIMIT(0) read first after reset");

    // Register map
    for (int n = 0; n < PORTS_PER_TILE; n++) begin
      cfg_access(1'b1, input_register(n, SHADOW_MASK), 32'ha5c3_0f96 ^ (32'h1111_1111 << n));
      cfg_access(1'b1, input_register(n, SHADOW_CONTROL), 32'hffff_ff8e | 32'(n << 4) | 32'(n & 1));
      cfg_access(1'b1, input_register(n, ACTIVE_MASK), 32'hffff_ffff);
      cfg_access(1'b1, input_register(n, INPUT_STATUS), 32'hffff_ffff);
    end
    for (int o = 0; o < PORTS_PER_TILE; o++) begin
      cfg_access(1'b1, output_register(o, STALL_LIMIT), 32'h5a5a_0000 | 32'(o * 4369 + 7));
      cfg_access(1'b1, output_register(o, OUTPUT_STATUS), 32'hffff_ffff);
      cfg_access(1'b1, output_register(o, RESERVED), 32'hffff_ffff);
    end
    for (int n = 0; n < PORTS_PER_TILE; n++) begin
      cfg_expect(input_register(n, SHADOW_MASK), 32'ha5c3_0f96 ^ (32'h1111_1111 << n), "SHADOW_MASK");
      cfg_expect(input_register(n, SHADOW_CONTROL), 32'(n << 4) | 32'(n & 1), "SHADOW_CONTROL");
      cfg_expect(input_register(n, ACTIVE_MASK), 32'h0, "ACTIVE_MASK after a write");
      cfg_expect(input_register(n, INPUT_STATUS), 32'h0, "INPUT_STATUS after a write");
    end
    for (int o = 0; o < PORTS_PER_TILE; o++) begin
      cfg_expect(output_register(o, STALL_LIMIT), 32'(o * 4369 + 7), "STALL_LIMIT");
      cfg_expect(output_register(o, DROP_COUNT), 32'h0, "DROP_COUNT");
      cfg_expect(output_register(o, OUTPUT_STATUS), 32'h0, "OUTPUT_STATUS after a write");
      cfg_expect(output_register(o, RESERVED), 32'h0, "reserved register");
    end
    cfg_read(input_register(1, SHADOW_MASK), data);
    for (int i = 0; i < 4; i++) begin
      cfg_access(1'b1, input_register(i, SHADOW_MASK), 32'h0);
      if (cfg_rdata !== data) begin
        fail($sformatf("cfg_rdata changed from %h to %h on a write", data, cfg_rdata));
      end
    end
    for (int o = 0; o < PORTS_PER_TILE; o++) begin
      cfg_access(1'b1, output_register(o, STALL_LIMIT), 32'd1024);
    end

    // Traffic on every path
    route_write(0, 1'b1, 2, 32'h0000_0100 | 32'h0000_0003);
    route_take(0, 1'b0);
    route_write(1, 1'b1, 0, 32'h0000_3000);
    route_take(1, 1'b0);
    route_write(2, 1'b1, 5, 32'h0050_0000);
    route_take(2, 1'b0);
    route_write(3, 1'b1, 4, 32'h000f_0000);
    route_take(3, 1'b0);
    source_enable = 4'b1111;
    middle_enable = 7'h40;
    egress_enable = 7'h06;
    tick(2000);

    // Core reset in mid-traffic, with a register write while it lasts. The
    // bench forgets what was in flight: the streams go on from new words.
    @(negedge clk);
    rst_n = 1'b0;
    egress_enable = 7'h0;
    tick(3);
    cfg_access(1'b1, input_register(1, SHADOW_MASK), 32'hdead_beef);
    clear_in_flight();
    base = 60000;
    for (int p = 0; p < REMOTE_LINKS; p++) begin
      middle_start[p] = base;
      egress_start[p] = base;
    end
    setup_middle(6, 29, 16, 3, 32'h0000_f200, 0, base);
    setup_egress(1, 6, 16, 3, 4'b0100, 1, base);
    setup_egress(2, 15, 16, 3, 4'b1000, 2, base);
    @(negedge clk);
    rst_n = 1'b1;
    read_held = 1'b0;
    cfg_access(1'b1, input_register(2, SHADOW_MASK), 32'h1357_9bdf);
    seen_ready = 1'b0;
    for (int i = 0; i < 4; i++) begin
      @(negedge clk);
      seen_ready |= vin_tready == 4'hf;
    end
    if (!seen_ready) begin
      fail($sformatf("vin_tready %b four cycles after reset", vin_tready));
    end
    cfg_expect(input_register(2, SHADOW_MASK), 32'h1357_9bdf, "SHADOW_MASK(2) written first after reset");
    cfg_expect(input_register(1, SHADOW_MASK), 32'h0, "SHADOW_MASK(1) written during reset");
    cfg_expect(input_register(0, SHADOW_CONTROL), 32'h0, "SHADOW_CONTROL(0) after reset");
    cfg_expect(input_register(0, ACTIVE_MASK), 32'h0, "ACTIVE_MASK(0) after reset");
    cfg_expect(input_register(0, INPUT_STATUS), 32'h0, "INPUT_STATUS(0) after reset");
    cfg_expect(output_register(0, OUTPUT_STATUS), 32'h0, "OUTPUT_STATUS(0) after reset");
    cfg_expect(output_register(3, STALL_LIMIT), 32'd1024, "STALL_LIMIT(3) after reset");
    cfg_expect(output_register(3, DROP_COUNT), 32'h0, "DROP_COUNT(3) after reset");

    // The disabled inputs discard their streams until new takes apply
    tick(200);
    route_write(0, 1'b1, 6, 32'h0000_0300);
    wait_mid_frame(0);
    route_take(0, 1'b0);
    route_write(1, 1'b1, 2, 32'h0000_0c00 | 32'h0000_0050);
    wait_mid_frame(1);
    route_take(1, 1'b0);
    route_write(3, 1'b1, 7, 32'h0000_0030);
    wait_mid_frame(3);
    route_take(3, 1'b0);
    middle_enable = 7'h40;
    tick(2500);
  endtask

  // Bench expectations start over after a core reset
  function automatic void clear_in_flight();
    for (int port = 0; port < PORTS; port++) begin
      release_count[port] = 0;
    end
    for (int o = 0; o < PORTS_PER_TILE; o++) begin
      switch_allowed[o] = 1'b0;
      drop_allowed[o] = 1'b0;
    end
    for (int n = 0; n < PORTS_PER_TILE; n++) begin
      version_count[local_base() + n] = 0;
      add_version(local_base() + n, 0, 1'b0, 0, 32'h0);
      for (int port = 0; port < PORTS; port++) begin
        port_next[port][local_base() + n] = accepted[local_base() + n];
      end
      shadow_enable[n] = 1'b0;
      shadow_middle[n] = 0;
      shadow_mask[n] = 32'h0;
    end
  endfunction

  // Random scan bits, one 32-bit LFSR a chain so that no chain's stream is a
  // shifted copy of another's and a swapped chain cannot lock
  function automatic logic [SCAN_CHAINS-1:0] next_scan_bits();
    logic [SCAN_CHAINS-1:0] bits;
    for (int c = 0; c < SCAN_CHAINS; c++) begin
      scan_lfsr[c] = {scan_lfsr[c][30:0], scan_lfsr[c][31] ^ scan_lfsr[c][21] ^ scan_lfsr[c][1] ^ scan_lfsr[c][0]};
      bits[c] = scan_lfsr[c][0];
    end
    return bits;
  endfunction

  // Shift with the tile held in reset and find, for every chain, the delay
  // and polarity with which scan_out repeats scan_in. Both are measured
  // because they differ: the RTL chain is the lockup latch alone, which
  // passes scan_in in the same cycle, and a scan-inserted netlist has its
  // stitched flops ahead of the latch. scan_in changes again while clk is
  // high, when the closed latch must hold scan_out.
  task automatic run_scan();
    localparam int WINDOW = 64;
    localparam int SHIFT_LIMIT = 4000;
    localparam int NETLIST_LENGTH = 100;
    logic [SCAN_CHAINS-1:0] in_history[SHIFT_LIMIT];
    logic [WINDOW-1:0]      in_window [SCAN_CHAINS];
    logic [WINDOW-1:0]      out_window[SCAN_CHAINS];
    int                     window_end[SCAN_CHAINS][logic [WINDOW-1:0]];
    int                     length    [SCAN_CHAINS];
    bit                     inverted  [SCAN_CHAINS];
    int                     verified  [SCAN_CHAINS];
    logic [SCAN_CHAINS-1:0] before_edge;
    bit                     done;

    for (int c = 0; c < SCAN_CHAINS; c++) begin
      scan_lfsr[c] = 32'h1234_5678 ^ (32'h9e37_79b9 * 32'(c + 1));
      in_window[c] = '0;
      out_window[c] = '0;
      length[c] = -1;
      inverted[c] = 1'b0;
      verified[c] = 0;
    end

    // Shift
    @(negedge clk);
    scan_en = 1'b1;
    done = 1'b0;
    for (int t = 0; t < SHIFT_LIMIT && !done; t++) begin
      @(negedge clk);
      #(period_ns * 0.1 * 1ns);
      scan_in = next_scan_bits();
      in_history[t] = scan_in;
      #(period_ns * 0.3 * 1ns);
      before_edge = scan_out;
      @(posedge clk);
      #(period_ns * 0.1 * 1ns);
      scan_in = next_scan_bits();
      #(period_ns * 0.3 * 1ns);
      if (scan_out !== before_edge) begin
        fail($sformatf("scan_out %h while clk is high, %h before the rising edge", scan_out, before_edge));
      end

      done = 1'b1;
      for (int c = 0; c < SCAN_CHAINS; c++) begin
        in_window[c] = {in_window[c][WINDOW-2:0], in_history[t][c]};
        out_window[c] = {out_window[c][WINDOW-2:0], before_edge[c]};
        if (t >= WINDOW - 1) begin
          window_end[c][in_window[c]] = t;
        end
        if (length[c] < 0 && t >= WINDOW - 1) begin
          if (window_end[c].exists(out_window[c])) begin
            length[c] = t - window_end[c][out_window[c]];
          end else if (window_end[c].exists(~out_window[c])) begin
            length[c] = t - window_end[c][~out_window[c]];
            inverted[c] = 1'b1;
          end
        end else if (length[c] >= 0) begin
          if (before_edge[c] !== (in_history[t - length[c]][c] ^ inverted[c])) begin
            fail($sformatf("scan chain %0d lost its pattern after locking at %0d clocks", c, length[c]));
          end
          verified[c]++;
        end
        done &= verified[c] >= WINDOW;
      end
    end
    @(negedge clk);
    scan_en = 1'b0;

    // Lengths and polarities
    for (int c = 0; c < SCAN_CHAINS; c++) begin
      if (length[c] < 0) begin
        fail($sformatf("scan_out[%0d] never repeats scan_in[%0d] within %0d clocks", c, c, SHIFT_LIMIT));
      end else begin
        if (inverted[c]) begin
          $display("scan chain %0d: scan_out repeats scan_in inverted after %0d clocks", c, length[c]);
        end else begin
          $display("scan chain %0d: scan_out repeats scan_in after %0d clocks", c, length[c]);
        end
        if (length[c] < NETLIST_LENGTH && (length[c] != 0 || inverted[c])) begin
          fail($sformatf("scan chain %0d: %0d clocks, inverted %0b; the lockup latch alone gives 0 clocks",
                         c, length[c], inverted[c]));
        end
      end
    end

    // Traffic from a new reset with scan_en low and scan_in toggling. The
    // scan flops have no reset of their own, so everything the shift left
    // in them must be cleared by rst_n.
    setup_egress(1, 6, 16, 3, 4'b0001, 0, 0);
    tick(3);
    begin_bench(cycle + 20000);
    egress_enable = 7'h02;
    for (int i = 0; i < 416; i++) begin
      @(negedge clk);
      #(period_ns * 0.1 * 1ns);
      scan_in = next_scan_bits();
      @(posedge clk);
      #(period_ns * 0.1 * 1ns);
      scan_in = next_scan_bits();
    end
  endtask

  initial begin
    string test;

    own_tile = 2;
    void'($value$plusargs("tile=%d", own_tile));
    clear_streams();
    cycle = 0;
    errors = 0;
    checking = 1'b0;
    watch_tready = 4'h0;
    pending_limit = 1000;
    watch_middle = 7'h0;
    watch_egress = 7'h0;
    watchdog_cycles = 1000000;
    share_port = -1;
    share_inputs = 4'h0;
    read_held = 1'b0;
    last_read = 32'h0;
    share_holder = -1;
    for (int n = 0; n < PORTS_PER_TILE; n++) begin
      share_waits[n] = 0;
    end
    for (int p = 0; p < REMOTE_LINKS; p++) begin
      egress_first[p] = -1;
    end
    rst_n = 1'b0;
    reset_history = 2'b00;
    cfg_sel = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = 5'h0;
    cfg_wdata = 32'h0;
    cfg_take = 4'h0;
    cfg_force = 4'h0;
    scan_en = 1'b0;
    scan_in = 8'h0;
    source_clear = 1'b1;
    source_enable = 4'h0;
    sink_hold = 4'h0;
    middle_enable = 7'h0;
    middle_saturate = 7'h0;
    middle_inject = 7'h0;
    egress_enable = 7'h0;
    egress_saturate = 7'h0;
    egress_inject = 7'h0;
    for (int n = 0; n < PORTS_PER_TILE; n++) begin
      source_gap[n] = 0;
      source_pause[n] = -1;
      source_start[n] = 0;
      sink_ready[n] = 100;
      shadow_enable[n] = 1'b0;
      shadow_middle[n] = 0;
      shadow_mask[n] = 32'h0;
    end
    for (int p = 0; p < REMOTE_LINKS; p++) begin
      ingress_pop[p] = 100;
      middle_pop[p] = 100;
      middle_source[p] = 0;
      middle_start[p] = 0;
      middle_header[p] = 32'h0;
      middle_pace[p] = 0;
      middle_word[p] = '0;
      egress_source[p] = 0;
      egress_start[p] = 0;
      egress_header[p] = 32'h0;
      egress_pace[p] = 0;
      egress_word[p] = '0;
    end

    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    $display("tile bench: test %s, tile %0d, buffer depth %0d", test, own_tile, DEPTH);
    if (test != "workload" && test != "remap" && own_tile != 2) begin
      fail($sformatf("bench: test %s is written for tile 2", test));
    end
    case (test)
      "workload": run_workload();
      "remap":    run_workload();
      "cells":    run_cells();
      "takes":    run_takes();
      "middle":   run_middle();
      "egress":   run_egress();
      "reset":    run_reset();
      "scan":     run_scan();
      default:    fail($sformatf("unknown test %s", test));
    endcase

    // Every stream stops at a frame end, every word and release owed arrives
    drain(5000);
    check_delivery();
    case (test)
      "workload": close_workload();
      "remap":    close_workload();
      "cells": begin
        expect_following(0, 29);
        expect_following(1, 10);
        expect_following(2, 10);
        expect_following(3, 29);
      end
      "takes": begin
        expect_following(1, 3);
        cfg_expect(output_register(1, OUTPUT_STATUS), output_status(1, 0, 0, 0),
                   "OUTPUT_STATUS(1) following egress link 0");
      end
      "middle": begin
        expect_following(0, 29);
        expect_following(1, 1);
      end
      "reset": begin
        expect_following(1, 29);
        expect_following(2, 9);
        expect_following(3, 9);
      end
      "scan": expect_following(0, 6);
      default: ;
    endcase
    $display("tile bench: %0d cycles, %0d errors", cycle, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
