`timescale 1ns / 1ps

// Top-level testbench: runs one generated case from tests/cases and checks
// every output word against the reference model's expected frames.
module xbar_top_tb;

  import xbar_tb_pkg::*;

  // Clocks and resets

  real period_ns;
  logic clk;
  logic aclk;
  logic clocks_on;
  int quarter;
  realtime aclk_rise;
  logic rst_n;
  logic aresetn;

  // Ports

  logic [31:0]   axil_awaddr;
  logic          axil_awvalid;
  logic          axil_awready;
  logic [31:0]   axil_wdata;
  logic [3:0]    axil_wstrb;
  logic          axil_wvalid;
  logic          axil_wready;
  logic [1:0]    axil_bresp;
  logic          axil_bvalid;
  logic          axil_bready;
  logic [31:0]   axil_araddr;
  logic          axil_arvalid;
  logic          axil_arready;
  logic [31:0]   axil_rdata;
  logic [1:0]    axil_rresp;
  logic          axil_rvalid;
  logic          axil_rready;

  logic [1023:0] vin_tdata;
  logic [31:0]   vin_tuser;
  logic [31:0]   vin_tlast;
  logic [31:0]   vin_tvalid;
  logic [31:0]   vin_tready;
  logic [1023:0] vout_tdata;
  logic [31:0]   vout_tuser;
  logic [31:0]   vout_tlast;
  logic [31:0]   vout_tvalid;
  logic [31:0]   vout_tready;

  logic          scan_clk;
  logic          scan_en;
  logic [7:0]    scan_in;
  logic [7:0]    scan_out;

  xbar_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .aclk        (aclk),
    .aresetn     (aresetn),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_awaddr (axil_awaddr),
    .axil_wvalid (axil_wvalid),
    .axil_wready (axil_wready),
    .axil_wdata  (axil_wdata),
    .axil_wstrb  (axil_wstrb),
    .axil_bvalid (axil_bvalid),
    .axil_bready (axil_bready),
    .axil_bresp  (axil_bresp),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_araddr (axil_araddr),
    .axil_rvalid (axil_rvalid),
    .axil_rready (axil_rready),
    .axil_rdata  (axil_rdata),
    .axil_rresp  (axil_rresp),
    .vin_tdata   (vin_tdata),
    .vin_tuser   (vin_tuser),
    .vin_tlast   (vin_tlast),
    .vin_tvalid  (vin_tvalid),
    .vin_tready  (vin_tready),
    .vout_tdata  (vout_tdata),
    .vout_tuser  (vout_tuser),
    .vout_tlast  (vout_tlast),
    .vout_tvalid (vout_tvalid),
    .vout_tready (vout_tready),
    .scan_clk    (scan_clk),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Port values sampled just before each rising edge of clk, which is what
  // the design's flops see. Every check and handshake reads these, because a
  // process resumed at an edge may already see values from after it.
  logic [31:0]   sampled_vin_tready;
  logic [1023:0] sampled_vout_tdata;
  logic [31:0]   sampled_vout_tuser;
  logic [31:0]   sampled_vout_tlast;
  logic [31:0]   sampled_vout_tvalid;
  logic [31:0]   sampled_vout_tready;
  logic [7:0]    sampled_scan_out;
  logic          sampled_awvalid;
  logic          sampled_awready;
  logic          sampled_wvalid;
  logic          sampled_wready;
  logic          sampled_bvalid;
  logic          sampled_bready;
  logic [1:0]    sampled_bresp;
  logic          sampled_arvalid;
  logic          sampled_arready;
  logic          sampled_rvalid;
  logic          sampled_rready;
  logic [31:0]   sampled_rdata;
  logic [1:0]    sampled_rresp;
  logic          sampled_rst_n;
  logic          sampled_aresetn;

  // Values the bench drives, applied to the ports a quarter period after
  // each rising edge of clk. The design's clocks pass through clock-mux
  // cells, so an input that changed in the same step as the edge would race
  // the derived clock.
  logic            drive_rst_n;
  logic            drive_aresetn;
  logic            drive_axil_awvalid;
  logic [31:0]     drive_axil_awaddr;
  logic            drive_axil_wvalid;
  logic [31:0]     drive_axil_wdata;
  logic [3:0]      drive_axil_wstrb;
  logic            drive_axil_bready;
  logic            drive_axil_arvalid;
  logic [31:0]     drive_axil_araddr;
  logic            drive_axil_rready;
  logic [1023:0]   drive_vin_tdata;
  logic [31:0]     drive_vin_tuser;
  logic [31:0]     drive_vin_tlast;
  logic [31:0]     drive_vin_tvalid;
  logic [31:0]     drive_vout_tready;

  function automatic void apply_drives();
    rst_n = drive_rst_n;
    aresetn = drive_aresetn;
    axil_awvalid = drive_axil_awvalid;
    axil_awaddr = drive_axil_awaddr;
    axil_wvalid = drive_axil_wvalid;
    axil_wdata = drive_axil_wdata;
    axil_wstrb = drive_axil_wstrb;
    axil_bready = drive_axil_bready;
    axil_arvalid = drive_axil_arvalid;
    axil_araddr = drive_axil_araddr;
    axil_rready = drive_axil_rready;
    vin_tdata = drive_vin_tdata;
    vin_tuser = drive_vin_tuser;
    vin_tlast = drive_vin_tlast;
    vin_tvalid = drive_vin_tvalid;
    vout_tready = drive_vout_tready;
  endfunction

  function automatic void sample_ports();
    sampled_vin_tready = vin_tready;
    sampled_vout_tdata = vout_tdata;
    sampled_vout_tuser = vout_tuser;
    sampled_vout_tlast = vout_tlast;
    sampled_vout_tvalid = vout_tvalid;
    sampled_vout_tready = vout_tready;
    sampled_scan_out = scan_out;
    sampled_awvalid = axil_awvalid;
    sampled_awready = axil_awready;
    sampled_wvalid = axil_wvalid;
    sampled_wready = axil_wready;
    sampled_bvalid = axil_bvalid;
    sampled_bready = axil_bready;
    sampled_bresp = axil_bresp;
    sampled_arvalid = axil_arvalid;
    sampled_arready = axil_arready;
    sampled_rvalid = axil_rvalid;
    sampled_rready = axil_rready;
    sampled_rdata = axil_rdata;
    sampled_rresp = axil_rresp;
    sampled_rst_n = rst_n;
    sampled_aresetn = aresetn;
  endfunction

  // Case

  logic [31:0] case_memory [CASE_WORDS];
  string test_name;
  int watchdog_cycles;
  int case_flags;

  int stream_frames [INPUTS];
  int stream_lines [INPUTS];
  int stream_words [INPUTS];
  int stream_delay [INPUTS];
  int stream_pattern [INPUTS];
  int stream_blank [INPUTS];
  int stream_total [INPUTS];
  int stream_stall_rule [INPUTS];

  // Run state

  longint cycle = 0;
  bit checking;
  bit core_reset_check;
  bit core_reset_quiet;
  bit axi_reset_check;
  bit core_pin_check;
  bit axi_pin_check;
  bit sources_running;
  bit sources_start_request;
  int source_cycle;
  longint start_cycle;
  longint case_begin_cycle;
  bit finished = 1'b0;

  // Sources

  int source_index [INPUTS];
  bit source_offer [INPUTS];
  logic [7:0] source_history [INPUTS];
  int source_blank [INPUTS];
  int source_stalls [INPUTS];
  longint start_seen_cycle [INPUTS];
  int start_seen_frame [INPUTS];
  int mark_low [MARK_SLOTS][INPUTS];
  int mark_high [MARK_SLOTS][INPUTS];
  bit mark_valid [MARK_SLOTS][INPUTS];
  bit mark_open [MARK_SLOTS][INPUTS];
  longint mark_cycle [MARK_SLOTS][INPUTS];

  // Outputs

  int ready_mode [OUTPUTS];
  logic [15:0] ready_lfsr [OUTPUTS];
  bit output_waiting [OUTPUTS];
  logic [33:0] output_held [OUTPUTS];
  logic [7:0] output_history [OUTPUTS];
  longint last_output_cycle;

  // Scoreboard per output: expected segments, position of the last word
  int board_segment [OUTPUTS];
  bit board_open [OUTPUTS];
  int board_source [OUTPUTS];
  int board_frame [OUTPUTS];
  int board_line [OUTPUTS];
  int board_word [OUTPUTS];
  int board_frame_words [OUTPUTS];
  int board_frames [OUTPUTS];
  int board_gaps [OUTPUTS];
  bit board_held [OUTPUTS];
  int board_since_release [OUTPUTS];
  int board_resume_frame [OUTPUTS];
  bit board_fresh [OUTPUTS];
  longint frame_begin [OUTPUTS];
  longint rate_begin [OUTPUTS];
  longint rate_end [OUTPUTS];
  longint rate_words [OUTPUTS];

  // Failure

  function automatic void fail(string message);
    if (!finished) begin
      $display("BENCH FAIL: %s (cycle %0d, %0t)", message, cycle, $realtime);
    end
    finished = 1'b1;
    $finish;
  endfunction

  // Clock generation: aclk rises on every second rising edge of clk

  initial begin
    clk = 1'b0;
    aclk = 1'b0;
    scan_clk = 1'b0;
    clocks_on = 1'b1;
    quarter = 0;
    aclk_rise = 0.0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    forever begin
      #(period_ns / 4.0);
      if (clocks_on) begin
        if (quarter == 0) begin
          sample_ports();
          clk = 1'b1;
          aclk = ~aclk;
          if (aclk) begin
            aclk_rise = $realtime;
          end
        end
        if (quarter == 1) begin
          apply_drives();
        end
        if (quarter == 2) begin
          clk = 1'b0;
        end
        quarter = (quarter + 1) % 4;
      end
    end
  end

  // Case loading

  function automatic int stream_field(int n, int field);
    return int'(case_memory[STREAM_BASE + STREAM_WORDS * n + field]);
  endfunction

  function automatic int output_field(int o, int field);
    return int'(case_memory[OUTPUT_BASE + OUTPUT_WORDS * o + field]);
  endfunction

  function automatic logic [31:0] segment_field(int o, int k, int field);
    return case_memory[OUTPUT_BASE + OUTPUT_WORDS * o + 4 + SEGMENT_WORDS * k + field];
  endfunction

  function automatic void load_case(string name);
    string path;
    for (int i = 0; i < CASE_WORDS; i++) begin
      case_memory[i] = 32'h0;
    end
    test_name = name;
    path = {"tests/cases/", test_name, ".hex"};
    $readmemh(path, case_memory);
    if (case_memory[0] != CASE_MAGIC) begin
      fail({"can't read case file ", path});
    end
    watchdog_cycles = int'(case_memory[2]);
    case_flags = int'(case_memory[3]);
    for (int n = 0; n < INPUTS; n++) begin
      stream_frames[n] = stream_field(n, 0);
      stream_lines[n] = stream_field(n, 1);
      stream_words[n] = stream_field(n, 2);
      stream_delay[n] = stream_field(n, 3);
      stream_pattern[n] = stream_field(n, 4);
      stream_blank[n] = stream_field(n, 5);
      stream_total[n] = stream_frames[n] * stream_lines[n] * stream_words[n];
      if (case_memory[STREAM_BASE + STREAM_WORDS * n + 6] != NO_STOP && stream_field(n, 6) < stream_total[n]) begin
        stream_total[n] = stream_field(n, 6);
      end
      stream_stall_rule[n] = stream_field(n, 7);
    end
    $display("case %s: %0d commands", test_name, case_memory[1]);
  endfunction

  // Bench state before each case, with both resets asserted

  function automatic void clear_case_state();
    checking = 1'b0;
    core_reset_check = 1'b0;
    core_reset_quiet = 1'b0;
    axi_reset_check = 1'b0;
    core_pin_check = 1'b0;
    axi_pin_check = 1'b0;
    sources_running = 1'b0;
    sources_start_request = 1'b0;
    source_cycle = 0;
    start_cycle = 0;
    case_begin_cycle = cycle;
    last_output_cycle = cycle;
    drive_rst_n = 1'b0;
    drive_aresetn = 1'b0;
    drive_axil_awaddr = 32'h0;
    drive_axil_awvalid = 1'b0;
    drive_axil_wdata = 32'h0;
    drive_axil_wstrb = 4'h0;
    drive_axil_wvalid = 1'b0;
    drive_axil_bready = 1'b0;
    drive_axil_araddr = 32'h0;
    drive_axil_arvalid = 1'b0;
    drive_axil_rready = 1'b0;
    drive_vin_tdata = '0;
    drive_vin_tuser = '0;
    drive_vin_tlast = '0;
    drive_vin_tvalid = '0;
    drive_vout_tready = '1;
    scan_en = 1'b0;
    scan_in = '0;
    for (int n = 0; n < INPUTS; n++) begin
      source_index[n] = 0;
      source_offer[n] = 1'b0;
      source_history[n] = '0;
      source_blank[n] = 0;
      source_stalls[n] = 0;
      start_seen_cycle[n] = -1000;
      start_seen_frame[n] = -1;
      for (int slot = 0; slot < MARK_SLOTS; slot++) begin
        mark_low[slot][n] = 0;
        mark_high[slot][n] = 0;
        mark_valid[slot][n] = 1'b0;
        mark_open[slot][n] = 1'b0;
        mark_cycle[slot][n] = 0;
      end
    end
    for (int o = 0; o < OUTPUTS; o++) begin
      ready_mode[o] = READY_ON;
      ready_lfsr[o] = 16'hACE1 ^ 16'(o * 16'h3B17);
      output_waiting[o] = 1'b0;
      output_held[o] = '0;
      output_history[o] = '0;
      board_segment[o] = -1;
      board_open[o] = 1'b0;
      board_source[o] = 0;
      board_frame[o] = 0;
      board_line[o] = 0;
      board_word[o] = 0;
      board_frame_words[o] = 0;
      board_frames[o] = 0;
      board_gaps[o] = 0;
      board_held[o] = 1'b0;
      board_since_release[o] = 0;
      board_resume_frame[o] = 0;
      frame_begin[o] = 0;
      rate_begin[o] = -1;
      rate_end[o] = 0;
      rate_words[o] = 0;
      board_fresh[o] = 1'b0;
    end
    axi_writes = 0;
    axi_reads = 0;
    axi_abort = 1'b0;
    write_aborted = 1'b0;
    writes_open = 0;
    reads_open = 0;
    aligned = 1'b0;
  endfunction

  // Video words

  task automatic drive_word(int n);
    int frame_words;
    int frame;
    int line;
    int word;
    frame_words = stream_lines[n] * stream_words[n];
    frame = source_index[n] / frame_words;
    line = (source_index[n] % frame_words) / stream_words[n];
    word = source_index[n] % stream_words[n];
    drive_vin_tdata[32 * n +: 32] <= scramble(word_id(n, frame, line, word));
    drive_vin_tuser[n] <= (line == 0 && word == 0);
    drive_vin_tlast[n] <= (word == stream_words[n] - 1);
  endtask

  // Sources: at most three words in any eight cycles, in the slots of the
  // stream's pattern, with a blank gap after each frame
  task automatic step_sources();
    bit moved;
    int frame_words;
    for (int n = 0; n < INPUTS; n++) begin
      moved = source_offer[n] && sampled_vin_tready[n];
      if (source_offer[n] && !sampled_vin_tready[n] && !core_reset_quiet) begin
        source_stalls[n]++;
      end
      frame_words = stream_lines[n] * stream_words[n];
      if (moved) begin
        if (source_index[n] % frame_words == 0) begin
          start_seen_cycle[n] = cycle;
          start_seen_frame[n] = source_index[n] / frame_words;
          for (int slot = 0; slot < MARK_SLOTS; slot++) begin
            if (mark_open[slot][n] && cycle < mark_cycle[slot][n] + MARK_AFTER) begin
              mark_high[slot][n] = start_seen_frame[n] + 1;
            end
          end
        end
        source_index[n]++;
        if (source_index[n] % frame_words == 0) begin
          source_blank[n] = stream_blank[n];
        end
      end
      if (sources_running) begin
        source_history[n] = {source_history[n][6:0], moved};
      end
      if (source_offer[n] && !moved) begin
        continue;
      end
      source_offer[n] = 1'b0;
      if (!sources_running || source_index[n] >= stream_total[n]) begin
        drive_vin_tvalid[n] <= 1'b0;
        continue;
      end
      if (source_blank[n] > 0) begin
        source_blank[n]--;
        drive_vin_tvalid[n] <= 1'b0;
        continue;
      end
      if (source_cycle >= stream_delay[n] && stream_pattern[n][source_cycle % 8]
          && $countones(source_history[n][6:0]) <= 2) begin
        source_offer[n] = 1'b1;
        drive_word(n);
      end
      drive_vin_tvalid[n] <= source_offer[n];
    end
    if (sources_running) begin
      source_cycle++;
    end
    if (sources_start_request) begin
      sources_start_request = 1'b0;
      start_cycle = cycle;
      sources_running = 1'b1;
      source_cycle = 0;
    end
  endtask

  // Marks taken at a take, for the frames that the take may apply at. The
  // take lands some cycles after the bench writes it, and a frame start that
  // entered the port shortly before may still wait in the input FIFO, so a
  // mark spans the first frame that started within MARK_BEFORE cycles before
  // the write and, when a start falls within MARK_AFTER cycles after it, the
  // next one.
  function automatic void set_marks(logic [31:0] inputs, int slot);
    int frame_words;
    for (int n = 0; n < INPUTS; n++) begin
      if (inputs[n]) begin
        frame_words = stream_lines[n] * stream_words[n];
        if (start_seen_frame[n] >= 0 && cycle - start_seen_cycle[n] <= MARK_BEFORE) begin
          mark_low[slot][n] = start_seen_frame[n];
          mark_high[slot][n] = start_seen_frame[n] + 1;
        end else begin
          mark_low[slot][n] = (source_index[n] + frame_words - 1) / frame_words;
          mark_high[slot][n] = mark_low[slot][n];
        end
        mark_cycle[slot][n] = cycle;
        mark_valid[slot][n] = 1'b1;
        mark_open[slot][n] = 1'b1;
      end
    end
  endfunction

  // A frame number, or one relative to a mark: bit 31, slot in bits 27:24,
  // input in bits 20:16, the mark's high end with bit 8, and a signed offset
  // in bits 7:0
  function automatic int resolve_frame(int o, logic [31:0] value);
    int n;
    int slot;
    if (!value[31]) begin
      return int'(value);
    end
    n = int'(value[20:16]);
    slot = int'(value[25:24]);
    if (!mark_valid[slot][n]) begin
      fail($sformatf("output %0d: expected frame refers to mark %0d of input %0d, which is not set", o, slot, n));
    end
    return (value[8] ? mark_high[slot][n] : mark_low[slot][n]) + int'(signed'(value[7:0]));
  endfunction

  // A segment whose last frame is given by a mark that is not yet set runs
  // on until its take
  function automatic bit last_known(int o, int k);
    logic [31:0] value;
    value = segment_field(o, k, 3);
    return !value[31] || mark_valid[int'(value[25:24])][int'(value[20:16])];
  endfunction

  function automatic int last_low(int o, int k);
    return last_known(o, k) ? resolve_frame(o, segment_field(o, k, 3)) : 1 << 30;
  endfunction

  function automatic int last_high(int o, int k);
    if (!last_known(o, k)) begin
      return 1 << 30;
    end
    return segment_field(o, k, 7) == 0 ? last_low(o, k) : resolve_frame(o, segment_field(o, k, 7));
  endfunction

  // Scoreboard

  function automatic string position(int n, int frame, int line, int word);
    return $sformatf("input %0d frame %0d line %0d word %0d", n, frame, line, word);
  endfunction

  function automatic string board_position(int o);
    if (board_segment[o] < 0) begin
      return "nothing yet";
    end
    return {position(board_source[o], board_frame[o], board_line[o], board_word[o]),
            board_open[o] ? " (frame open)" : " (frame complete)"};
  endfunction

  function automatic void check_segment_end(int o, string context_text);
    int k;
    int kind;
    int last;
    k = board_segment[o];
    if (k < 0) begin
      return;
    end
    kind = int'(segment_field(o, k, 4));
    if (!last_known(o, k)) begin
      fail($sformatf("output %0d: %s before the take that ends its source; last word was %s", o, context_text,
                     board_position(o)));
    end
    last = last_low(o, k);
    case (kind)
      END_WHOLE: begin
        if (board_open[o] || board_frame[o] < last || board_frame[o] > last_high(o, k)) begin
          fail($sformatf("output %0d: %s, but the source should end with frame %0d to %0d whole; last word was %s",
                         o, context_text, last, last_high(o, k), board_position(o)));
        end
      end
      END_CUT: begin
        if (!board_open[o] || board_frame[o] != last || board_frame_words[o] != int'(segment_field(o, k, 5))) begin
          fail($sformatf("output %0d: %s, but frame %0d should end after exactly %0d words; last was %s, word %0d",
                         o, context_text, last, segment_field(o, k, 5), board_position(o), board_frame_words[o]));
        end
      end
      END_CUT_ANY: begin
        if (board_frame[o] != last && board_frame[o] != last - 1) begin
          fail($sformatf("output %0d: %s, but the source should end near frame %0d; last word was %s",
                         o, context_text, last, board_position(o)));
        end
      end
      default: fail($sformatf("output %0d: segment %0d has an unknown end", o, k));
    endcase
  endfunction

  function automatic void frame_start(int o, int n, int frame);
    int k;
    int low;
    int high;
    bit same;
    k = board_segment[o];
    same = k >= 0 && n == int'(segment_field(o, k, 0)) && n == board_source[o];
    if (same && !board_open[o] && frame == board_frame[o] + 1 && frame <= last_high(o, k)) begin
      return;
    end
    if (same && (segment_field(o, k, 6) & SEGMENT_HOLD) != 0 && board_held[o] && frame > board_frame[o]
        && frame <= last_high(o, k)) begin
      if (board_since_release[o] < 8 || board_since_release[o] > 9) begin
        fail($sformatf("output %0d: %0d words after its hold before frame %0d; the FIFO and port register hold 8 or 9",
                       o, board_since_release[o], frame));
      end
      if (frame > board_resume_frame[o]) begin
        fail($sformatf("output %0d: back at frame %0d after its hold, but frame %0d of input %0d started after its receiver returned",
                       o, frame, board_resume_frame[o], n));
      end
      board_gaps[o]++;
      $display("output %0d: %0d words after its hold, then frame %0d of input %0d", o, board_since_release[o], frame,
               n);
      return;
    end
    check_segment_end(o, $sformatf("a frame start of input %0d frame %0d arrived", n, frame));
    if (k + 1 >= output_field(o, 0)) begin
      fail($sformatf("output %0d: unexpected frame start of input %0d frame %0d after %s", o, n, frame,
                     board_position(o)));
    end
    if (n != int'(segment_field(o, k + 1, 0))) begin
      fail($sformatf("output %0d: frame start from input %0d frame %0d, but input %0d should follow %s",
                     o, n, frame, segment_field(o, k + 1, 0), board_position(o)));
    end
    low = resolve_frame(o, segment_field(o, k + 1, 1));
    high = resolve_frame(o, segment_field(o, k + 1, 2));
    if (frame < low || frame > high) begin
      fail($sformatf("output %0d: input %0d starts at frame %0d, expected frame %0d to %0d", o, n, frame, low, high));
    end
    board_segment[o] = k + 1;
  endfunction

  function automatic void accept_word(int o, logic [31:0] data, logic user, logic last);
    logic [31:0] id;
    int n;
    int frame;
    int line;
    int word;
    bit next;
    id = unscramble(data);
    n = int'(id[26:22]);
    frame = int'(id[21:14]);
    line = int'(id[13:8]);
    word = int'(id[7:0]);
    if (id[31:27] != WORD_TAG || frame >= stream_frames[n] || line >= stream_lines[n] || word >= stream_words[n]) begin
      fail($sformatf("output %0d: word %08h is no input's video data (after %s)", o, data, board_position(o)));
    end
    if (user != (line == 0 && word == 0) || last != (word == stream_words[n] - 1)) begin
      fail($sformatf("output %0d: %s carries tuser %0b tlast %0b", o, position(n, frame, line, word), user, last));
    end

    // Every FIFO and link is emptied by a core reset, and vin_tready is low
    // while it lasts, so an output's first word after it starts a frame.
    if (board_fresh[o] && (line != 0 || word != 0)) begin
      fail($sformatf("output %0d: %s is the first word after a core reset, so it entered before the reset ended",
                     o, position(n, frame, line, word)));
    end
    board_fresh[o] = 1'b0;
    next = board_open[o] && n == board_source[o] && frame == board_frame[o]
           && ((line == board_line[o] && word == board_word[o] + 1)
               || (line == board_line[o] + 1 && word == 0 && board_word[o] == stream_words[n] - 1));
    if (!next) begin
      if (line != 0 || word != 0) begin
        fail($sformatf("output %0d: %s follows %s, so a frame is split or out of order",
                       o, position(n, frame, line, word), board_position(o)));
      end
      if (verbose) begin
        $display("cycle %0d: output %0d starts input %0d frame %0d", cycle, o, n, frame);
      end
      frame_start(o, n, frame);
      board_open[o] = 1'b1;
      board_source[o] = n;
      board_frame_words[o] = 0;
      frame_begin[o] = cycle;
    end
    board_frame[o] = frame;
    board_line[o] = line;
    board_word[o] = word;
    board_frame_words[o]++;
    board_since_release[o]++;
    if (line == stream_lines[n] - 1 && word == stream_words[n] - 1) begin
      board_open[o] = 1'b0;
      board_frames[o]++;
      if (rate_begin[o] < 0) begin
        rate_begin[o] = frame_begin[o];
      end
      rate_end[o] = cycle;
      rate_words[o] += longint'(stream_lines[n] * stream_words[n]);
    end
  endfunction

  // Outputs: protocol, pacing and delivery

  function automatic void step_outputs();
    logic [33:0] beat;
    bit moved;
    for (int o = 0; o < OUTPUTS; o++) begin
      beat = {sampled_vout_tuser[o], sampled_vout_tlast[o], sampled_vout_tdata[32 * o +: 32]};
      if ($isunknown(sampled_vout_tvalid[o]) || (sampled_vout_tvalid[o] && $isunknown(beat))) begin
        fail($sformatf("output %0d is unknown", o));
      end
      if (output_waiting[o] && !core_reset_quiet && (!sampled_vout_tvalid[o] || beat != output_held[o])) begin
        fail($sformatf("output %0d dropped tvalid or changed its word before tready", o));
      end
      moved = sampled_vout_tvalid[o] && sampled_vout_tready[o];
      output_history[o] = {output_history[o][6:0], moved};
      if ($countones(output_history[o]) > 3) begin
        fail($sformatf("output %0d moved more than three words in eight cycles", o));
      end
      if (moved) begin
        last_output_cycle = cycle;
        accept_word(o, sampled_vout_tdata[32 * o +: 32], sampled_vout_tuser[o], sampled_vout_tlast[o]);
      end
      output_waiting[o] = sampled_vout_tvalid[o] && !sampled_vout_tready[o];
      output_held[o] = beat;
    end
  endfunction

  task automatic drive_readies();
    for (int o = 0; o < OUTPUTS; o++) begin
      ready_lfsr[o] = {ready_lfsr[o][14:0],
                       ready_lfsr[o][15] ^ ready_lfsr[o][13] ^ ready_lfsr[o][12] ^ ready_lfsr[o][10]};
      case (ready_mode[o])
        READY_HELD: drive_vout_tready[o] <= 1'b0;
        READY_PATTERN: drive_vout_tready[o] <= ready_lfsr[o][1:0] != 2'b00;
        READY_SPARSE: drive_vout_tready[o] <= ready_lfsr[o][0];
        default: drive_vout_tready[o] <= 1'b1;
      endcase
    end
  endtask

  // No port takes a transfer while the logic behind it is in reset
  function automatic void check_resets();
    if (core_pin_check && !sampled_rst_n && (sampled_vin_tready != 0 || sampled_vout_tvalid != 0)) begin
      fail($sformatf("video ports active at a clk edge with rst_n low: vin_tready %08h vout_tvalid %08h",
                     sampled_vin_tready, sampled_vout_tvalid));
    end
    if (axi_pin_check && !sampled_aresetn
        && (sampled_awready || sampled_wready || sampled_arready || sampled_bvalid || sampled_rvalid)) begin
      fail($sformatf("AXI4-Lite slave active at a clk edge with aresetn low: awready %b wready %b arready %b bvalid %b rvalid %b",
                     sampled_awready, sampled_wready, sampled_arready, sampled_bvalid, sampled_rvalid));
    end
    if (core_reset_check) begin
      if (sampled_vin_tready != 0 || sampled_vout_tvalid != 0) begin
        fail($sformatf("video ports active in core reset: vin_tready %08h vout_tvalid %08h", sampled_vin_tready,
                       sampled_vout_tvalid));
      end
      if (sampled_awready || sampled_wready || sampled_arready) begin
        fail("AXI4-Lite ready high in core reset");
      end
    end
    if (axi_reset_check) begin
      if (sampled_awready || sampled_wready || sampled_arready || sampled_bvalid || sampled_rvalid) begin
        fail($sformatf("AXI4-Lite slave active in aresetn: awready %b wready %b arready %b bvalid %b rvalid %b",
                       sampled_awready, sampled_wready, sampled_arready, sampled_bvalid, sampled_rvalid));
      end
    end
  endfunction

  // The same ports an eighth of a period after the pin falls, before any
  // clock edge: a reset pin must quiet them at once, not through its
  // synchroniser.
  always @(negedge rst_n) begin
    if (core_pin_check) begin
      #(period_ns / 8.0);
      if (vin_tready !== '0 || vout_tvalid !== '0) begin
        fail($sformatf("video ports active just after rst_n fell: vin_tready %08h vout_tvalid %08h", vin_tready,
                       vout_tvalid));
      end
    end
  end

  always @(negedge aresetn) begin
    if (axi_pin_check) begin
      #(period_ns / 8.0);
      if ({axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid} !== '0) begin
        fail($sformatf("AXI4-Lite slave active just after aresetn fell: awready %b wready %b arready %b bvalid %b rvalid %b",
                       axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid));
      end
    end
  end

  always @(posedge clk) begin
    cycle++;
    if (checking && !finished) begin
      if ($isunknown({sampled_vin_tready, sampled_scan_out, sampled_awready, sampled_wready, sampled_bvalid,
                      sampled_arready, sampled_rvalid}) || (sampled_bvalid && $isunknown(sampled_bresp))
          || (sampled_rvalid && $isunknown({sampled_rresp, sampled_rdata}))) begin
        fail("an output is unknown after reset");
      end
      check_resets();
      step_outputs();
      if (cycle - case_begin_cycle > longint'(watchdog_cycles)) begin
        fail("watchdog: the case did not finish in time");
      end
    end
    step_sources();
    drive_readies();
  end

  // AXI4-Lite master

  int axi_writes;
  int axi_reads;

  // An aresetn in the middle of an access ends it without a response
  bit axi_abort;
  bit write_aborted;

  task automatic axil_write(input logic [31:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            input int ready_delay, output logic [1:0] response);
    bit address_done;
    bit data_done;
    int waited;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    write_aborted = 1'b0;
    drive_axil_awaddr <= address;
    drive_axil_awvalid <= 1'b1;
    drive_axil_wdata <= data;
    drive_axil_wstrb <= strobe;
    drive_axil_wvalid <= 1'b1;
    drive_axil_bready <= ready_delay == 0;
    while (!(address_done && data_done)) begin
      @(posedge aclk);
      if (axi_abort) begin
        abandon_write();
        return;
      end
      if (!address_done && sampled_awvalid && sampled_awready) begin
        address_done = 1'b1;
        drive_axil_awvalid <= 1'b0;
      end
      if (!data_done && sampled_wvalid && sampled_wready) begin
        data_done = 1'b1;
        drive_axil_wvalid <= 1'b0;
      end
    end
    forever begin
      @(posedge aclk);
      if (axi_abort) begin
        abandon_write();
        return;
      end
      if (sampled_bvalid && waited > 0 && sampled_bresp != response) begin
        fail("AXI4-Lite write response changed before bready");
      end
      if (sampled_bvalid && sampled_bready) begin
        break;
      end
      if (sampled_bvalid) begin
        response = sampled_bresp;
        waited++;
        if (waited >= ready_delay) begin
          drive_axil_bready <= 1'b1;
        end
      end
    end
    response = sampled_bresp;
    drive_axil_bready <= 1'b0;
    axi_writes++;
  endtask

  task automatic abandon_write();
    drive_axil_awvalid <= 1'b0;
    drive_axil_wvalid <= 1'b0;
    drive_axil_bready <= 1'b0;
    write_aborted = 1'b1;
  endtask

  task automatic axil_read(input logic [31:0] address, input int ready_delay,
                           output logic [31:0] data, output logic [1:0] response);
    int waited;
    waited = 0;
    drive_axil_araddr <= address;
    drive_axil_arvalid <= 1'b1;
    drive_axil_rready <= ready_delay == 0;
    do begin
      @(posedge aclk);
    end while (!(sampled_arvalid && sampled_arready));
    drive_axil_arvalid <= 1'b0;
    forever begin
      @(posedge aclk);
      if (sampled_rvalid && waited > 0 && {sampled_rresp, sampled_rdata} != {response, data}) begin
        fail("AXI4-Lite read data changed before rready");
      end
      if (sampled_rvalid && sampled_rready) begin
        break;
      end
      if (sampled_rvalid) begin
        data = sampled_rdata;
        response = sampled_rresp;
        waited++;
        if (waited >= ready_delay) begin
          drive_axil_rready <= 1'b1;
        end
      end
    end
    data = sampled_rdata;
    response = sampled_rresp;
    drive_axil_rready <= 1'b0;
    axi_reads++;
  endtask

  // A response must answer a request
  int writes_open;
  int reads_open;

  always @(posedge aclk) begin
    if (verbose && (sampled_awvalid || sampled_arvalid || sampled_bvalid || sampled_rvalid)) begin
      $display("cycle %0d: aw %b%b w %b%b b %b%b ar %b%b r %b%b %08h open %0d %0d", cycle, sampled_awvalid,
               sampled_awready, sampled_wvalid, sampled_wready, sampled_bvalid, sampled_bready, sampled_arvalid,
               sampled_arready, sampled_rvalid, sampled_rready, sampled_rdata, writes_open, reads_open);
    end
    if (checking && !axi_reset_check) begin
      if ((sampled_bvalid && writes_open <= 0) || (sampled_rvalid && reads_open <= 0)) begin
        fail("AXI4-Lite response without a request");
      end
      if (sampled_awvalid && sampled_awready) begin
        writes_open++;
      end
      if (sampled_bvalid && sampled_bready) begin
        writes_open--;
      end
      if (sampled_arvalid && sampled_arready) begin
        reads_open++;
      end
      if (sampled_rvalid && sampled_rready) begin
        reads_open--;
      end
    end
  end

  // Program

  logic [31:0] command_op;
  logic [31:0] command_a;
  logic [31:0] command_b;
  logic [31:0] command_c;
  bit aligned;
  bit verbose;

  // An access starts on an aclk edge, and right after the previous one's
  // response when there was one, so that accesses follow back to back.
  task automatic access_edge();
    if (!aligned && $realtime != aclk_rise) begin
      @(posedge aclk);
    end
    aligned = 1'b0;
  endtask

  task automatic do_write(logic [31:0] address, logic [31:0] data, logic [3:0] strobe, logic [1:0] expect_response,
                          int ready_delay);
    logic [1:0] response;
    access_edge();
    axil_write(address, data, strobe, ready_delay, response);
    if (response != expect_response) begin
      fail($sformatf("write %08h = %08h strobe %h answered %0d, expected %0d", address, data, strobe, response,
                     expect_response));
    end
  endtask

  task automatic do_read(logic [31:0] address, logic [31:0] expect_data, logic [31:0] mask, logic [1:0] expect_response,
                         int ready_delay);
    logic [31:0] data;
    logic [1:0] response;
    access_edge();
    axil_read(address, ready_delay, data, response);
    if (response != expect_response || (data & mask) != (expect_data & mask)) begin
      fail($sformatf("read %08h gave %08h response %0d, expected %08h under %08h response %0d",
                     address, data, response, expect_data, mask, expect_response));
    end
  endtask

  task automatic do_range(logic [31:0] address, logic [31:0] low, logic [31:0] high);
    logic [31:0] data;
    logic [1:0] response;
    access_edge();
    axil_read(address, 0, data, response);
    if (response != RESP_OKAY || data < low || data > high) begin
      fail($sformatf("read %08h gave %0d response %0d, expected %0d to %0d", address, data, response, low, high));
    end
    $display("read %03h: %0d (expected %0d to %0d)", address, data, low, high);
  endtask

  task automatic do_poll(logic [31:0] address, logic [31:0] expect_data, logic [31:0] mask);
    logic [31:0] data;
    logic [1:0] response;
    for (int tries = 0; tries < 300; tries++) begin
      access_edge();
      axil_read(address, 0, data, response);
      if (response != RESP_OKAY) begin
        fail($sformatf("poll of %08h answered %0d", address, response));
      end
      if ((data & mask) == (expect_data & mask)) begin
        return;
      end
      if (verbose && tries % 50 == 0) begin
        $display("poll of %08h reads %08h", address, data);
      end
    end
    fail($sformatf("poll of %08h still reads %08h, expected %08h under %08h", address, data, expect_data, mask));
  endtask

  // A write and a read of one register, the read issued offset aclk cycles
  // after the write (before it when negative)
  task automatic do_write_read(logic [31:0] address, logic [31:0] data, logic [31:0] expect_data, int offset);
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [31:0] read_data;
    access_edge();
    fork
      begin
        repeat (offset < 0 ? -offset : 0) @(posedge aclk);
        axil_write(address, data, 4'hF, 0, write_response);
      end
      begin
        repeat (offset > 0 ? offset : 0) @(posedge aclk);
        axil_read(address, 0, read_data, read_response);
      end
    join
    if (write_response != RESP_OKAY || read_response != RESP_OKAY || read_data != expect_data) begin
      fail($sformatf("write %08h and read %0d cycles apart: write %0d, read %0d gave %08h, expected %08h",
                     address, offset, write_response, read_response, read_data, expect_data));
    end
  endtask

  task automatic do_point(int n, int frame, int line, int word);
    int target;
    target = (frame * stream_lines[n] + line) * stream_words[n] + word;
    if (source_index[n] > target) begin
      fail($sformatf("input %0d is already past frame %0d line %0d word %0d", n, frame, line, word));
    end
    while (source_index[n] < target) begin
      @(posedge clk);
    end
  endtask

  // A reset reaches the logic through three register stages, and the tiles
  // register rst_n once more at their pins, so the checks that every port
  // is idle start seven edges after the bench drives rst_n low. The core
  // leaves reset three clk cycles after rst_n rises, and the access that
  // follows is presented from the first aclk edge after that.
  task automatic do_core_reset(int cycles);
    @(posedge clk);
    drive_rst_n <= 1'b0;
    core_reset_quiet = 1'b1;
    repeat (7) @(posedge clk);
    core_reset_check = 1'b1;
    repeat (cycles - 7) @(posedge clk);
    drive_rst_n <= 1'b1;
    repeat (3) @(posedge clk);
    core_reset_check = 1'b0;
    core_pin_check = 1'b0;
    while (!aclk) begin
      @(posedge clk);
    end
    aligned = 1'b1;
    fork
      begin
        repeat (8) @(posedge clk);
        core_reset_quiet = 1'b0;
      end
    join_none
  endtask

  // A core reset that meets a word held at output o while input n is
  // ready. From the fall of rst_n the video ports must be quiet at once and
  // at every clk edge, and no word from before the reset may follow it.
  task automatic do_core_reset_held(int cycles, int n, int o);
    int waited;
    waited = 0;
    while (!(sampled_vout_tvalid[o] && !sampled_vout_tready[o] && sampled_vin_tready[n])) begin
      if (waited++ > 64) begin
        fail($sformatf("no word waits at output %0d with input %0d ready, so the reset would test nothing", o, n));
      end
      @(posedge clk);
    end
    for (int k = 0; k < OUTPUTS; k++) begin
      board_fresh[k] = 1'b1;
    end
    core_pin_check = 1'b1;
    do_core_reset(cycles);
  endtask

  task automatic do_axi_reset(int cycles);
    @(posedge aclk);
    drive_aresetn <= 1'b0;
    axi_abort = 1'b1;
    repeat (5) @(posedge aclk);
    axi_reset_check = 1'b1;
    repeat (cycles - 5) @(posedge aclk);
    drive_aresetn <= 1'b1;
    repeat (3) @(posedge aclk);
    axi_reset_check = 1'b0;
    writes_open = 0;
    reads_open = 0;
    axi_abort = 1'b0;
    aligned = 1'b1;
  endtask

  // An access whose response aresetn meets: the pin falls delay clk cycles
  // after the handshake, or with delay -1 once the response is up while the
  // master holds BREADY or RREADY low. From the fall the slave must be quiet
  // at once and at every clk edge, the response is never given, and the
  // first access after the reset is served. A write met before its
  // response may or may not have reached the core.
  task automatic do_response_in_reset(logic [31:0] address, logic [31:0] data, logic [31:0] old, bit is_read,
                                      int delay);
    bit address_done;
    bit data_done;
    int waited;
    logic [31:0] read_data;
    logic [1:0] response;
    string kind;
    kind = "write";
    if (is_read) begin
      kind = "read";
    end
    access_edge();
    address_done = 1'b0;
    data_done = is_read;
    if (is_read) begin
      drive_axil_araddr <= address;
      drive_axil_arvalid <= 1'b1;
      drive_axil_rready <= 1'b0;
    end else begin
      drive_axil_awaddr <= address;
      drive_axil_awvalid <= 1'b1;
      drive_axil_wdata <= data;
      drive_axil_wstrb <= 4'hF;
      drive_axil_wvalid <= 1'b1;
      drive_axil_bready <= 1'b0;
    end
    while (!(address_done && data_done)) begin
      @(posedge aclk);
      if (!address_done && (is_read ? sampled_arvalid && sampled_arready : sampled_awvalid && sampled_awready)) begin
        address_done = 1'b1;
        drive_axil_awvalid <= 1'b0;
        drive_axil_arvalid <= 1'b0;
      end
      if (!data_done && sampled_wvalid && sampled_wready) begin
        data_done = 1'b1;
        drive_axil_wvalid <= 1'b0;
      end
    end

    // Fall of aresetn, a quarter period after a clk edge
    if (delay < 0) begin
      waited = 0;
      do begin
        @(posedge aclk);
        if (waited++ > 32) begin
          fail($sformatf("%s of %08h gave no response", kind, address));
        end
      end while (!(is_read ? sampled_rvalid : sampled_bvalid));
    end else begin
      repeat (delay) @(posedge clk);
    end
    axi_pin_check = 1'b1;
    drive_aresetn <= 1'b0;
    @(posedge aclk);
    axi_reset_check = 1'b1;
    repeat (5) @(posedge aclk);
    drive_aresetn <= 1'b1;
    repeat (3) @(posedge aclk);
    axi_reset_check = 1'b0;
    axi_pin_check = 1'b0;
    writes_open = 0;
    reads_open = 0;

    // The first access after the reset, at once
    axil_read(address, 0, read_data, response);
    if (response != RESP_OKAY) begin
      fail($sformatf("read %08h right after aresetn answered %0d", address, response));
    end
    if (is_read && read_data != old) begin
      fail($sformatf("read %08h right after aresetn gave %08h, expected %08h", address, read_data, old));
    end
    if (!is_read && delay < 0 && read_data != data) begin
      fail($sformatf("read %08h right after aresetn gave %08h; the write of %08h had been answered", address,
                     read_data, data));
    end
    if (!is_read && read_data != data && read_data != old) begin
      fail($sformatf("read %08h right after aresetn gave %08h, expected %08h or %08h", address, read_data, old, data));
    end
    if (delay < 0) begin
      $display("%s met by aresetn with its response up: read back %08h", kind, read_data);
    end else begin
      $display("%s met by aresetn %0d cycles after its handshake: read back %08h", kind, delay, read_data);
    end
  endtask

  // A write that a reset meets on its way: rst_n answers it with SLVERR
  // unless it finished first, and aresetn ends it without a response.
  task automatic do_write_in_reset(logic [31:0] address, logic [31:0] data, int reset_kind, int delay);
    logic [1:0] response;
    access_edge();
    fork
      axil_write(address, data, 4'hF, 0, response);
      begin
        repeat (delay) @(posedge aclk);
        if (reset_kind == 0) begin
          do_core_reset(12);
        end else begin
          do_axi_reset(8);
        end
      end
    join
    aligned = 1'b0;
    if (reset_kind == 0 && (write_aborted || (response != RESP_OKAY && response != 2'b10))) begin
      fail($sformatf("write %08h met by rst_n was answered %0d", address, response));
    end
    if (write_aborted) begin
      $display("write met by aresetn: no response");
    end else begin
      $display("write met by a reset: response %0d", response);
    end
  endtask

  task automatic do_mark_take(logic [31:0] inputs, int slot);
    logic [1:0] response;
    access_edge();
    set_marks(inputs, slot);
    axil_write(TAKE_ADDRESS, inputs, 4'hF, 0, response);
    if (response != RESP_OKAY) begin
      fail("take answered an error");
    end
  endtask

  // A held output must come back at the first frame start that reaches it
  // after its receiver does
  task automatic set_ready(int o, int mode);
    int n;
    int frame_words;
    if (ready_mode[o] == READY_HELD && mode != READY_HELD) begin
      n = board_source[o];
      frame_words = stream_lines[n] * stream_words[n];
      board_held[o] = 1'b1;
      board_since_release[o] = 0;
      board_resume_frame[o] = frame_words == 0 ? 0 : (source_index[n] + frame_words - 1) / frame_words;
    end
    ready_mode[o] = mode;
  endtask

  // End of a case: drain, then check what every output delivered

  task automatic finish_case();
    bit busy;
    real rate;
    real slowest;
    int slowest_output;
    do begin
      @(posedge clk);
      busy = 1'b0;
      for (int n = 0; n < INPUTS; n++) begin
        busy |= source_index[n] < stream_total[n];
      end
    end while (busy);
    while (cycle - last_output_cycle < 400) begin
      @(posedge clk);
    end
    for (int o = 0; o < OUTPUTS; o++) begin
      if (board_segment[o] != output_field(o, 0) - 1) begin
        fail($sformatf("output %0d delivered %0d of %0d expected sources; last word was %s", o,
                       board_segment[o] + 1, output_field(o, 0), board_position(o)));
      end
      check_segment_end(o, "the case ended");
    end
    for (int n = 0; n < INPUTS; n++) begin
      if (verbose && source_stalls[n] != 0) begin
        $display("input %0d held off for %0d cycles", n, source_stalls[n]);
      end
      if (stream_stall_rule[n] == STALL_NONE && source_stalls[n] != 0) begin
        fail($sformatf("input %0d was held off for %0d cycles; at full rate it never should be", n, source_stalls[n]));
      end
      if (stream_stall_rule[n] == STALL_SOME && source_stalls[n] == 0) begin
        fail($sformatf("input %0d was never held off, yet it shares a link", n));
      end
    end
    slowest = 1.0e9;
    slowest_output = -1;
    for (int o = 0; o < OUTPUTS; o++) begin
      if (rate_end[o] > rate_begin[o] && rate_begin[o] >= 0) begin
        // Payload bits of whole frames over the time from the first word of
        // the first whole frame to the last word of the last one
        rate = real'(rate_words[o]) * 32.0 / (real'(rate_end[o] - rate_begin[o]) * period_ns);
        if (output_field(o, 2) != 0
            && (rate * 1000.0 < real'(output_field(o, 1)) || rate * 1000.0 > real'(output_field(o, 2)))) begin
          fail($sformatf("output %0d delivered %.3f Gb/s, expected %.3f to %.3f", o, rate,
                         real'(output_field(o, 1)) / 1000.0, real'(output_field(o, 2)) / 1000.0));
        end
        if (rate < slowest) begin
          slowest = rate;
          slowest_output = o;
        end
        if (verbose) begin
          $display("output %0d: %0d frames, %.3f Gb/s", o, board_frames[o], rate);
        end
      end
    end
    if ((case_flags & FLAG_FIGURE) != 0) begin
      if (slowest_output < 0) begin
        fail("no output delivered a whole frame");
      end
      $display("slowest output %0d", slowest_output);
      $display("FIGURE min_output_gbps %.3f", slowest);
      $display("FIGURE traffic_start_ns %.1f", real'(start_cycle) * period_ns);
      $display("FIGURE traffic_end_ns %.1f", real'(last_output_cycle) * period_ns);
    end
    for (int o = 0; o < OUTPUTS; o++) begin
      if (board_gaps[o] != 0) begin
        $display("output %0d dropped frames %0d times while held", o, board_gaps[o]);
      end
    end
  endtask

  // Scan: with the functional clocks stopped, shift random bits through
  // every chain and find the length at which scan_out repeats scan_in. The
  // chain length and its inversion are measured, not assumed, because they
  // differ between RTL and the scan-inserted netlists.
  task automatic scan_check();
    localparam int WINDOW = 64;
    localparam int LIMIT = 24000;
    localparam int SCAN_NETLIST_LENGTH = 100;
    logic [63:0] in_window [CHAINS];
    logic [63:0] out_window [CHAINS];
    int window_end [CHAINS][logic [63:0]];
    int length [CHAINS];
    bit inverted [CHAINS];
    int verified [CHAINS];
    logic [CHAINS-1:0] in_history [];
    logic [31:0] lfsr;
    bit done;
    in_history = new[LIMIT + WINDOW];
    lfsr = 32'h1234_5678;
    for (int c = 0; c < CHAINS; c++) begin
      in_window[c] = '0;
      out_window[c] = '0;
      length[c] = 0;
      inverted[c] = 1'b0;
      verified[c] = 0;
    end
    checking = 1'b0;
    @(negedge clk);
    clocks_on = 1'b0;
    #(period_ns * 4);
    scan_en = 1'b1;
    #(period_ns * 4);
    done = 1'b0;
    for (int t = 0; t < LIMIT + WINDOW && !done; t++) begin
      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      scan_in = lfsr[7:0] ^ lfsr[23:16];
      in_history[t] = scan_in;
      #2.5;
      scan_clk = 1'b1;
      #2.5;
      scan_clk = 1'b0;
      done = 1'b1;
      for (int c = 0; c < CHAINS; c++) begin
        in_window[c] = {in_window[c][62:0], in_history[t][c]};
        out_window[c] = {out_window[c][62:0], scan_out[c]};
        if (t >= WINDOW - 1) begin
          window_end[c][in_window[c]] = t;
        end
        if (length[c] == 0 && t >= WINDOW - 1) begin
          if (window_end[c].exists(out_window[c])) begin
            length[c] = t - window_end[c][out_window[c]] + 1;
          end else if (window_end[c].exists(~out_window[c])) begin
            length[c] = t - window_end[c][~out_window[c]] + 1;
            inverted[c] = 1'b1;
          end
        end else if (length[c] > 0) begin
          if (scan_out[c] != (in_history[t - length[c] + 1][c] ^ inverted[c])) begin
            fail($sformatf("scan chain %0d lost its pattern after locking at length %0d", c, length[c]));
          end
          verified[c]++;
        end
        done &= verified[c] >= WINDOW;
      end
    end
    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] == 0) begin
        fail($sformatf("scan_out[%0d] never repeats scan_in[%0d]", c, c));
      end
      // The RTL has one register per chain behind the tiles' lockup
      // latches; only a scan-inserted netlist has long chains.
      if (length[c] < SCAN_NETLIST_LENGTH && (length[c] != 1 || inverted[c])) begin
        fail($sformatf("scan chain %0d takes %0d clocks (inverted %0b); the RTL's path is one register", c,
                       length[c], inverted[c]));
      end
      if (inverted[c]) begin
        $display("scan chain %0d: scan_out repeats scan_in inverted after %0d clocks", c, length[c]);
      end else begin
        $display("scan chain %0d: scan_out repeats scan_in after %0d clocks", c, length[c]);
      end
    end
    scan_en = 1'b0;
  endtask

  // One case, from both resets to its end
  task automatic run_case(string name);
    int op;
    int count;
    int flags;
    clear_case_state();
    load_case(name);

    // Both domains from reset
    repeat (8) @(posedge clk);
    @(posedge aclk);
    drive_rst_n <= 1'b1;
    drive_aresetn <= 1'b1;
    repeat (8) @(posedge clk);
    checking = 1'b1;

    count = int'(case_memory[1]);
    for (int k = 0; k < count; k++) begin
      command_op = case_memory[COMMAND_BASE + COMMAND_WORDS * k];
      command_a = case_memory[COMMAND_BASE + COMMAND_WORDS * k + 1];
      command_b = case_memory[COMMAND_BASE + COMMAND_WORDS * k + 2];
      command_c = case_memory[COMMAND_BASE + COMMAND_WORDS * k + 3];
      op = int'(command_op[7:0]);
      flags = int'(command_op[31:8]);
      if (verbose) begin
        $display("cycle %0d: command %0d op %0d %h %h %h", cycle, k, op, command_a, command_b, command_c);
      end
      case (op)
        OP_WAIT: repeat (int'(command_a)) @(posedge clk);
        OP_POINT: do_point(int'(command_a), int'(command_b), int'(command_c[31:16]), int'(command_c[15:0]));
        OP_WRITE: do_write(command_a, command_b, flags[3:0], flags[5:4], flags >> 8);
        OP_READ: do_read(command_a, command_b, command_c, flags[5:4], flags >> 8);
        OP_RANGE: do_range(command_a, command_b, command_c);
        OP_POLL: do_poll(command_a, command_b, command_c);
        OP_START: sources_start_request = 1'b1;
        OP_READY: set_ready(int'(command_a), int'(command_b));
        OP_CORE_RESET: begin
          if (flags[0]) begin
            do_core_reset_held(int'(command_a), int'(command_b), int'(command_c));
          end else begin
            do_core_reset(int'(command_a));
          end
        end
        OP_AXI_RESET: do_axi_reset(int'(command_a));
        OP_WRITE_READ: do_write_read(command_a, command_b, command_c, int'(signed'(8'(flags))));
        OP_MARK_TAKE: do_mark_take(command_a, int'(command_b));
        OP_WRITE_IN_RESET: do_write_in_reset(command_a, command_b, int'(command_c), flags);
        OP_RESPONSE_IN_RESET: do_response_in_reset(command_a, command_b, command_c, flags[0], int'(flags[7:4]) - 1);
        OP_LABEL: $display("cycle %0d: step %0d", cycle, k);
        OP_END: begin
          finish_case();
          if ((case_flags & FLAG_SCAN) != 0) begin
            scan_check();
            clocks_on = 1'b1;
          end
          $display("%0d writes, %0d reads, %0d cycles", axi_writes, axi_reads, cycle);
          if (!finished) begin
            $display("case %s passed", name);
          end
          return;
        end
        default: fail($sformatf("unknown command %0d at step %0d", op, k));
      endcase
    end
    fail("case has no end");
  endtask

  // A run names one case or several, separated by commas, each run from
  // reset in turn
  initial begin
    string cases;
    string name;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("test=%s", cases)) begin
      fail("no +test= given");
    end
    name = "";
    for (int i = 0; i <= cases.len(); i++) begin
      if (i == cases.len() || cases[i] == ",") begin
        run_case(name);
        name = "";
      end else begin
        name = {name, cases.substr(i, i)};
      end
    end
    $display("FIGURE cycles %0d", cycle);
    if (!finished) begin
      $display("BENCH PASS");
    end
    finished = 1'b1;
    $finish;
  end

endmodule
