// Scan simulation of the tile netlist against its chain file
`timescale 1ns/1ps

module xbar_tile_scan;

  localparam int LINKS = 7;
  localparam int LINK_WIDTH = 35;
  localparam int BUS_WIDTH = LINKS * LINK_WIDTH;
  localparam int EXTRA_SHIFT = 128;
  localparam int RESET_CYCLES = 8;
  localparam int FUNC_CYCLES = 120;
  localparam int MAX_REPORTS = 20;
  localparam real SHIFT_PERIOD = 5.0;
  localparam real FUNC_PERIOD = 1.0;
  localparam int OUTPUT_WIDTH = 32 + 4 + 128 + 4 + 4 + 4 + BUS_WIDTH + 7 + BUS_WIDTH + 7 + 8;

  logic                 clk;
  logic                 rst_n;
  logic [2:0]           tile_id;
  logic                 cfg_sel;
  logic                 cfg_write;
  logic [4:0]           cfg_addr;
  logic [31:0]          cfg_wdata;
  wire  [31:0]          cfg_rdata;
  logic [3:0]           cfg_take;
  logic [3:0]           cfg_force;
  logic [127:0]         vin_tdata;
  logic [3:0]           vin_tuser;
  logic [3:0]           vin_tlast;
  logic [3:0]           vin_tvalid;
  wire  [3:0]           vin_tready;
  wire  [127:0]         vout_tdata;
  wire  [3:0]           vout_tuser;
  wire  [3:0]           vout_tlast;
  wire  [3:0]           vout_tvalid;
  logic [3:0]           vout_tready;
  wire  [BUS_WIDTH-1:0] ingress_out_data;
  logic [6:0]           ingress_out_credit;
  logic [BUS_WIDTH-1:0] middle_in_data;
  wire  [6:0]           middle_in_credit;
  wire  [BUS_WIDTH-1:0] middle_out_data;
  logic [6:0]           middle_out_credit;
  logic [BUS_WIDTH-1:0] egress_in_data;
  wire  [6:0]           egress_in_credit;
  logic                 scan_en;
  logic [7:0]           scan_in;
  wire  [7:0]           scan_out;

  xbar_tile dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .tile_id           (tile_id),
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

  // Chain lengths, inversions and the probe on every flop
  `include "chains.svh"

  wire [OUTPUT_WIDTH-1:0] outputs = {
    cfg_rdata, vin_tready, vout_tdata, vout_tuser, vout_tlast, vout_tvalid,
    ingress_out_data, middle_in_credit, middle_out_data, egress_in_credit, scan_out
  };

  int failures = 0;
  int compared = 0;
  int seed = 1;
  int scan_seed = 2;
  int tile = 5;
  int functional_seed;
  int scan_start;
  string part = "shift";
  string trace_path = "func.trace";

  logic [7:0]              applied [MAX_LENGTH + EXTRA_SHIFT];
  logic [OUTPUT_WIDTH-1:0] trace [RESET_CYCLES + FUNC_CYCLES];

  function automatic logic [255:0] random_bits();
    logic [255:0] bits;
    for (int word = 0; word < 8; word++) begin
      bits[32*word +: 32] = $random(functional_seed);
    end
    return bits;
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

  always @(clk) begin
    if ($realtime > 0.0) begin
      if ($realtime - last_mode_change < SHIFT_PERIOD) begin
        fail($sformatf("clock edge %0.3f ns after scan_en changed", $realtime - last_mode_change));
      end
      last_clock_edge = $realtime;
    end
  end

  always @(scan_en) begin
    if ($realtime > 0.0) begin
      if ($realtime - last_clock_edge < SHIFT_PERIOD) begin
        fail($sformatf("scan_en changed %0.3f ns after a clock edge", $realtime - last_clock_edge));
      end
      last_mode_change = $realtime;
    end
  end

  // Every functional input random
  task automatic drive_random();
    logic [255:0] bits;
    bits = random_bits();
    rst_n = bits[0];
    cfg_sel = bits[1];
    cfg_write = bits[2];
    cfg_addr = bits[7:3];
    cfg_take = bits[11:8];
    cfg_force = bits[15:12];
    vin_tuser = bits[19:16];
    vin_tlast = bits[23:20];
    vin_tvalid = bits[27:24];
    vout_tready = bits[31:28];
    cfg_wdata = bits[63:32];
    ingress_out_credit = bits[70:64];
    middle_out_credit = bits[77:71];
    vin_tdata = 128'(random_bits());
    middle_in_data = BUS_WIDTH'(random_bits());
    egress_in_data = BUS_WIDTH'(random_bits());
  endtask

  // Random data, but no transfer, request or credit
  task automatic drive_quiet();
    drive_random();
    cfg_sel = 1'b0;
    cfg_take = '0;
    cfg_force = '0;
    vin_tvalid = '0;
    ingress_out_credit = '0;
    middle_out_credit = '0;
    for (int link = 0; link < LINKS; link++) begin
      middle_in_data[LINK_WIDTH*link + 32] = 1'b0;
      egress_in_data[LINK_WIDTH*link + 32] = 1'b0;
    end
  endtask

  // One shift clock: inputs at the start, the edge a tenth in, scan_out
  // sampled just before the next cycle
  task automatic shift_cycle(input logic [7:0] bits, output logic [7:0] sampled);
    drive_random();
    scan_in = bits;
    #(SHIFT_PERIOD / 10) clk = 1'b1;
    #(SHIFT_PERIOD / 2) clk = 1'b0;
    #(SHIFT_PERIOD * 4 / 10 - 0.1) sampled = scan_out;
    #0.1;
  endtask

  // scan_en changes only while the clock is stopped
  task automatic set_mode(input logic shift);
    #(SHIFT_PERIOD) scan_en = shift;
    #(SHIFT_PERIOD);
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

  // +part=shift: shift random bits through all chains at once, with every
  // functional input random in every cycle, and compare each scan_out with
  // its scan_in delayed by the chain's length and inverted by its inversion.
  // Then every flop must hold its bit in the order and inversion of the chain
  // file, both after the random bits and after an unload that shifts zeros
  // in, and a captured functional cycle must unload in chain order.
  task automatic shift_part();
    logic [7:0] sampled;
    logic [7:0] expected;
    logic [MAX_LENGTH:1] state;
    logic [MAX_LENGTH:1] captured [CHAIN_COUNT];
    int shifts;
    int length;

    // shift through every chain
    scan_en = 1'b1;
    #(SHIFT_PERIOD);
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
    scan_in = 8'($random(scan_seed));
    #(FUNC_PERIOD / 4) clk = 1'b1;
    #(FUNC_PERIOD / 2) clk = 1'b0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      captured[chain] = cell_state(chain) ^ cell_inversion(chain);
    end
    set_mode(1'b1);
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
      $display("SCAN SHIFT PASS: xbar_tile, %0d chains of %0d flops at most, %0d shift bits and every flop compared",
               CHAIN_COUNT, MAX_LENGTH, compared);
    end else begin
      $display("SCAN SHIFT FAIL: xbar_tile, %0d failures", failures);
    end
  endtask

  // +part=func: reset and traffic-free functional cycles with scan_in random.
  // Two runs from the same start differ only in scan_in (+scan_seed). The
  // first writes every output of every cycle to +trace, and the second
  // (+compare) must match it, because scan joins are false in func.
  task automatic func_part(input bit compare);
    int channel;

    scan_en = 1'b0;
    #(SHIFT_PERIOD);
    for (int index = 0; index < RESET_CYCLES + FUNC_CYCLES; index++) begin
      drive_quiet();
      rst_n = index >= RESET_CYCLES;
      scan_in = 8'($random(scan_seed));
      #(FUNC_PERIOD / 4) clk = 1'b1;
      #(FUNC_PERIOD / 2) clk = 1'b0;
      #(FUNC_PERIOD / 4 - 0.05) trace[index] = outputs;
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
        $display("SCAN FUNC TRACE: xbar_tile, %0d cycles with scan seed %0d in %s",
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
      $display("SCAN FUNC PASS: xbar_tile, %0d functional cycles equal with scan seed %0d",
               compared, scan_start);
    end else begin
      $display("SCAN FUNC FAIL: xbar_tile, %0d of %0d functional cycles differ", failures, compared);
    end
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("scan_seed=%d", scan_seed));
    void'($value$plusargs("tile=%d", tile));
    void'($value$plusargs("part=%s", part));
    void'($value$plusargs("trace=%s", trace_path));
    functional_seed = seed;
    scan_start = scan_seed;
    clk = 1'b0;
    tile_id = 3'(tile);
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
