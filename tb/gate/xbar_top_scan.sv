// Scan simulation of the top netlist against its chain file
`timescale 1ns/1ps

module xbar_top_scan;

  localparam int EXTRA_SHIFT = 128;
  localparam int RESET_CYCLES = 16;
  localparam int FUNC_CYCLES = 120;
  localparam int MAX_REPORTS = 20;
  localparam real SCAN_PERIOD = 5.0;
  localparam real SCAN_EDGE = 0.5;
  localparam real PERIOD = 1.0;
  localparam int OUTPUT_WIDTH = 32 + 1024 + 32 + 32 + 32 + 5 + 2 + 32 + 2 + 8;

  logic           clk;
  logic           rst_n;
  logic           aclk;
  logic           aresetn;
  logic           axil_awvalid;
  wire            axil_awready;
  logic [31:0]    axil_awaddr;
  logic           axil_wvalid;
  wire            axil_wready;
  logic [31:0]    axil_wdata;
  logic [3:0]     axil_wstrb;
  wire            axil_bvalid;
  logic           axil_bready;
  wire  [1:0]     axil_bresp;
  logic           axil_arvalid;
  wire            axil_arready;
  logic [31:0]    axil_araddr;
  wire            axil_rvalid;
  logic           axil_rready;
  wire  [31:0]    axil_rdata;
  wire  [1:0]     axil_rresp;
  logic [1023:0]  vin_tdata;
  logic [31:0]    vin_tuser;
  logic [31:0]    vin_tlast;
  logic [31:0]    vin_tvalid;
  wire  [31:0]    vin_tready;
  wire  [1023:0]  vout_tdata;
  wire  [31:0]    vout_tuser;
  wire  [31:0]    vout_tlast;
  wire  [31:0]    vout_tvalid;
  logic [31:0]    vout_tready;
  logic           scan_clk;
  logic           scan_en;
  logic [7:0]     scan_in;
  wire  [7:0]     scan_out;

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

  // Chain lengths, inversions and the probe on every flop
  `include "chains.svh"

  wire [OUTPUT_WIDTH-1:0] outputs = {
    vin_tready, vout_tdata, vout_tuser, vout_tlast, vout_tvalid,
    axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid, axil_bresp, axil_rdata,
    axil_rresp, scan_out
  };

  int failures = 0;
  int compared = 0;
  int seed = 1;
  int scan_seed = 2;
  int functional_seed;
  int scan_start;
  string part = "shift";
  string trace_path = "func.trace";
  bit core_clocks_running = 1'b0;
  bit scan_clock_running = 1'b0;

  logic [7:0]              applied [MAX_LENGTH + EXTRA_SHIFT];
  logic [OUTPUT_WIDTH-1:0] trace [RESET_CYCLES + FUNC_CYCLES];

  // Free-running clocks: clk and aclk in shift, scan_clk in func
  always #(PERIOD / 2) begin
    if (core_clocks_running) begin
      clk = ~clk;
    end
  end

  always #(PERIOD) begin
    if (core_clocks_running) begin
      aclk = ~aclk;
    end
  end

  always #(SCAN_PERIOD / 2) begin
    if (scan_clock_running) begin
      scan_clk = ~scan_clk;
    end
  end

  function automatic logic [31:0] random_word();
    return $random(functional_seed);
  endfunction

  // $isunknown on a variably indexed bit is always true in Icarus 13, so the
  // test is spelt out
  function automatic bit unknown(input logic value);
    return value !== 1'b0 && value !== 1'b1;
  endfunction

  task automatic fail(input string message);
    failures++;
    if (failures <= MAX_REPORTS) begin
      $display("scan: %s at %0.3f ns", message, $realtime);
    end
  endtask

  // Test protocol
  // scan_en may change only while every clock is stopped, at least one shift
  // period after the last clock edge and one before the next. The timing of
  // scan_en (its hold against the edge a period before the change) rests on
  // this, so the bench checks that it keeps it. Time 0 is the start value.
  realtime last_clock_edge = -1.0e6;
  realtime last_mode_change = -1.0e6;

  always @(clk or aclk or scan_clk) begin
    if ($realtime > 0.0) begin
      if ($realtime - last_mode_change < SCAN_PERIOD) begin
        fail($sformatf("clock edge %0.3f ns after scan_en changed", $realtime - last_mode_change));
      end
      last_clock_edge = $realtime;
    end
  end

  always @(scan_en) begin
    if ($realtime > 0.0) begin
      if ($realtime - last_clock_edge < SCAN_PERIOD) begin
        fail($sformatf("scan_en changed %0.3f ns after a clock edge", $realtime - last_clock_edge));
      end
      last_mode_change = $realtime;
    end
  end

  // Every functional input random
  task automatic drive_random();
    logic [31:0] bits;
    bits = random_word();
    rst_n = bits[0];
    aresetn = bits[1];
    axil_awvalid = bits[2];
    axil_wvalid = bits[3];
    axil_arvalid = bits[4];
    axil_bready = bits[5];
    axil_rready = bits[6];
    axil_wstrb = bits[10:7];
    axil_awaddr = random_word();
    axil_wdata = random_word();
    axil_araddr = random_word();
    vin_tuser = random_word();
    vin_tlast = random_word();
    vin_tvalid = random_word();
    vout_tready = random_word();
    for (int word = 0; word < 32; word++) begin
      vin_tdata[32*word +: 32] = random_word();
    end
  endtask

  // Random data, but no transfer
  task automatic drive_quiet();
    drive_random();
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_arvalid = 1'b0;
    vin_tvalid = '0;
  endtask

  // One scan clock: inputs at the start, the phase-0 edge at SCAN_EDGE,
  // scan_out sampled just before the next cycle
  task automatic shift_cycle(input logic [7:0] bits, output logic [7:0] sampled);
    drive_random();
    scan_in = bits;
    #(SCAN_EDGE) scan_clk = 1'b1;
    #(SCAN_PERIOD / 2) scan_clk = 1'b0;
    #(SCAN_PERIOD / 2 - SCAN_EDGE - 0.1) sampled = scan_out;
    #0.1;
  endtask

  // Every clock stops, and the stagger settles, while scan_en changes
  task automatic set_mode(input logic shift);
    core_clocks_running = 1'b0;
    scan_clock_running = 1'b0;
    #(2 * SCAN_PERIOD);
    clk = 1'b0;
    aclk = 1'b0;
    scan_clk = 1'b0;
    #(2 * SCAN_PERIOD) scan_en = shift;
    #(2 * SCAN_PERIOD);
  endtask

  // Every flop against the bit it must hold after SHIFTS shifts: the random
  // bits in applied[], or zeros
  task automatic check_cells(input int shifts, input bit zeros);
    logic [MAX_LENGTH:1] inversion;
    logic [MAX_LENGTH:1] state;
    logic expected;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      inversion = cell_inversion(chain);
      state = cell_state(chain);
      for (int position = 1; position <= chain_length(chain); position++) begin
        expected = (zeros ? 1'b0 : applied[shifts - position][chain]) ^ inversion[position];
        if (state[position] !== expected) begin
          fail($sformatf("chain %0d: flop at position %0d holds %b, expected %b", chain,
                         position, state[position], expected));
        end
      end
    end
  endtask

  // +part=shift: scan_clk at 5.0 ns, staggered by the netlist's own delay
  // lines, shifts random bits through all chains at once while clk and aclk
  // run and every functional input changes at random. Each scan_out must
  // repeat its scan_in after the chain's length, inverted by its inversion.
  // Then every flop must hold its bit in the order and inversion of the chain
  // file, both after the random bits and after an unload that shifts zeros
  // in, and a captured functional cycle must unload in chain order. The
  // tiles are their chain models here.
  task automatic shift_part();
    logic [7:0] sampled;
    logic [7:0] expected;
    logic [MAX_LENGTH:1] state;
    logic [MAX_LENGTH:1] captured [CHAIN_COUNT];
    int shifts;
    int length;

    // shift through every chain
    set_mode(1'b1);
    core_clocks_running = 1'b1;
    shifts = MAX_LENGTH + EXTRA_SHIFT;
    for (int cycle = 0; cycle < shifts; cycle++) begin
      applied[cycle] = 8'($random(scan_seed));
      shift_cycle(applied[cycle], sampled);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        length = chain_length(chain);
        if (cycle >= length - 1) begin
          expected[chain] = applied[cycle - length + 1][chain] ^ CHAIN_INVERSION[chain];
          compared++;
          if (sampled[chain] !== expected[chain]) begin
            fail($sformatf("chain %0d: scan_out %b after %0d shifts, expected %b", chain,
                           sampled[chain], cycle + 1, expected[chain]));
          end
        end
      end
    end
    $display("scan: %0d shifts, %0d scan_out bits compared", shifts, compared);

    // every flop in its place
    check_cells(shifts, 1'b0);

    // capture one functional cycle, then unload it
    set_mode(1'b0);
    drive_quiet();
    rst_n = 1'b1;
    aresetn = 1'b1;
    scan_in = 8'($random(scan_seed));
    #(PERIOD / 4) clk = 1'b1;
    aclk = 1'b1;
    #(PERIOD / 2) clk = 1'b0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      captured[chain] = cell_state(chain) ^ cell_inversion(chain);
    end
    set_mode(1'b1);
    core_clocks_running = 1'b1;
    sampled = scan_out;
    for (int count = 1; count <= MAX_LENGTH; count++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        length = chain_length(chain);
        state = captured[chain];
        if (count <= length) begin
          expected[chain] = state[length - count + 1] ^ CHAIN_INVERSION[chain];
          if (unknown(sampled[chain]) || sampled[chain] !== expected[chain]) begin
            fail($sformatf("chain %0d: unloaded bit %0d is %b, captured %b", chain, count,
                           sampled[chain], expected[chain]));
          end
        end
      end
      shift_cycle(8'h00, sampled);
    end

    // The unload shifted zeros in behind. Two neighbouring flops that trade
    // places now fail for certain, because every SDFH inverts and their
    // inversions differ; against the random load they pass half the time.
    check_cells(MAX_LENGTH, 1'b1);

    if (failures == 0) begin
      $display("SCAN SHIFT PASS: xbar_top, %0d chains of %0d flops at most, %0d shift bits and every flop compared",
               CHAIN_COUNT, MAX_LENGTH, compared);
    end else begin
      $display("SCAN SHIFT FAIL: xbar_top, %0d failures", failures);
    end
  endtask

  // +part=func: reset and traffic-free functional cycles on the tile
  // netlists, with scan_in random. Two runs from the same start differ only
  // in scan_in (+scan_seed). The first writes every output of every cycle to
  // +trace, and the second (+compare) must match it, because scan joins are
  // false in func.
  task automatic func_part(input bit compare);
    int channel;

    scan_en = 1'b0;
    scan_clock_running = 1'b1;
    #(SCAN_PERIOD);
    for (int index = 0; index < RESET_CYCLES + FUNC_CYCLES; index++) begin
      drive_quiet();
      rst_n = index >= RESET_CYCLES;
      aresetn = index >= RESET_CYCLES;
      scan_in = 8'($random(scan_seed));
      #(PERIOD / 4) clk = 1'b1;
      aclk = index % 2 == 0;
      #(PERIOD / 2) clk = 1'b0;
      #(PERIOD / 4 - 0.05) trace[index] = outputs;
      #0.05;
    end

    if (!compare) begin
      channel = $fopen(trace_path, "w");
      if (channel == 0) begin
        fail($sformatf("cannot write %s", trace_path));
      end else begin
        for (int index = 0; index < RESET_CYCLES + FUNC_CYCLES; index++) begin
          $fdisplay(channel, "%b", trace[index]);
        end
        $fclose(channel);
        $display("SCAN FUNC TRACE: xbar_top, %0d cycles with scan seed %0d in %s",
                 RESET_CYCLES + FUNC_CYCLES, scan_start, trace_path);
      end
      return;
    end

    begin
      logic [OUTPUT_WIDTH-1:0] reference [RESET_CYCLES + FUNC_CYCLES];
      for (int index = 0; index < RESET_CYCLES + FUNC_CYCLES; index++) begin
        reference[index] = 'z;
      end
      $readmemb(trace_path, reference);
      for (int index = 0; index < RESET_CYCLES + FUNC_CYCLES; index++) begin
        compared++;
        if (reference[index] !== trace[index]) begin
          fail($sformatf("functional cycle %0d: %0d output bits differ from %s", index,
                         $countones(reference[index] ^ trace[index]), trace_path));
        end
      end
    end
    if (failures == 0) begin
      $display("SCAN FUNC PASS: xbar_top, %0d functional cycles equal with scan seed %0d",
               compared, scan_start);
    end else begin
      $display("SCAN FUNC FAIL: xbar_top, %0d of %0d functional cycles differ", failures, compared);
    end
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("scan_seed=%d", scan_seed));
    void'($value$plusargs("part=%s", part));
    void'($value$plusargs("trace=%s", trace_path));
    functional_seed = seed;
    scan_start = scan_seed;
    clk = 1'b0;
    aclk = 1'b0;
    scan_clk = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    drive_quiet();

    if (part == "shift") begin
      shift_part();
    end else if (part == "func") begin
      func_part($test$plusargs("compare"));
    end else begin
      fail($sformatf("unknown part %s", part));
    end
    if (failures > 0) begin
      $fatal(1);
    end
    $finish;
  end

endmodule
