`timescale 1ns/1ps

// Self-checking top-level testbench of portlandite
module portlandite_tb;

  localparam int CHIPS = 864;
  localparam int MAX_BURSTS = 24;
  localparam int MAX_REQUESTS = 64;
  localparam int SETTINGS_LINES = 16;
  localparam int SLOT_CYCLES = 77600;
  localparam int LATENCY_LIMIT = 8;
  localparam int AXI_TIMEOUT = 2000;
  localparam int COMMIT_MARGIN = 1000;

  localparam logic [11:0] REG_IDENT = 12'h000;
  localparam logic [11:0] REG_HWCFG = 12'h004;
  localparam logic [11:0] REG_CTRL = 12'h008;
  localparam logic [11:0] REG_WINDOW = 12'h00C;
  localparam logic [11:0] REG_STATUS = 12'h010;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h014;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h018;
  localparam logic [11:0] REG_BURST_COUNT = 12'h01C;
  localparam logic [11:0] REG_DROP_COUNT = 12'h020;
  localparam logic [11:0] REG_CONTENDED_COUNT = 12'h024;
  localparam logic [11:0] REG_CELL = 12'h100;
  localparam logic [11:0] REG_COEF = 12'h800;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;

  localparam int DETECTOR_SPACED = 0;
  localparam int DETECTOR_STREAM = 1;

  // Clocks
  real period_ns = 8.695;
  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  logic strobe = 1'b0;
  logic axil_strobe = 1'b0;
  longint cycle = 0;

  // Ports
  logic rst_n = 1'b0;
  logic axil_rst_n = 1'b0;
  logic smp_valid = 1'b0;
  logic smp_last = 1'b0;
  logic [47:0] smp_data = '0;
  wire smp_ready;
  wire drt_valid;
  wire drt_last;
  wire [47:0] drt_data;
  wire [1:0] drt_tag;
  logic drt_ready = 1'b0;
  logic treq_valid = 1'b0;
  logic [1:0] treq_cell = '0;
  logic treq_antenna = 1'b0;
  logic [4:0] treq_group = '0;
  logic [2:0] treq_segment = '0;
  wire treq_ready;
  wire tap_valid;
  wire tap_last;
  wire [31:0] tap_data;
  wire [1:0] tap_tag;
  logic tap_ready = 1'b0;
  logic s_axil_awvalid = 1'b0;
  wire s_axil_awready;
  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_wvalid = 1'b0;
  wire s_axil_wready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  wire s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  wire [1:0] s_axil_bresp;
  logic s_axil_arvalid = 1'b0;
  wire s_axil_arready;
  logic [11:0] s_axil_araddr = '0;
  wire s_axil_rvalid;
  logic s_axil_rready = 1'b0;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire irq;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  portlandite dut (
    .clk(clk),
    .axil_clk(axil_clk),
    .rst_n(rst_n),
    .axil_rst_n(axil_rst_n),
    .smp_valid(smp_valid),
    .smp_last(smp_last),
    .smp_data(smp_data),
    .smp_ready(smp_ready),
    .drt_valid(drt_valid),
    .drt_last(drt_last),
    .drt_data(drt_data),
    .drt_tag(drt_tag),
    .drt_ready(drt_ready),
    .treq_valid(treq_valid),
    .treq_cell(treq_cell),
    .treq_antenna(treq_antenna),
    .treq_group(treq_group),
    .treq_segment(treq_segment),
    .treq_ready(treq_ready),
    .tap_valid(tap_valid),
    .tap_last(tap_last),
    .tap_data(tap_data),
    .tap_tag(tap_tag),
    .tap_ready(tap_ready),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .irq(irq),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clock generation
  // Inputs change at the falling edge of clk and every port is sampled at the strobe, a quarter period
  // before the rising edge, so a transfer at the next rising edge is decided without a race against
  // the design's own clock tree in netlist runs.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    #(period_ns / 2.0);
    forever begin
      clk = 1'b1;
      axil_clk = ~axil_clk;
      strobe = 1'b0;
      axil_strobe = 1'b0;
      #(period_ns / 2.0);
      clk = 1'b0;
      #(period_ns / 4.0);
      strobe = 1'b1;
      axil_strobe = ~axil_clk;
      #(period_ns / 4.0);
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Verdict bookkeeping
  int errors = 0;
  longint watchdog_deadline = 400000;
  string test_name = "workload";

  int drained_checked = 0;
  int estimates_checked = 0;
  int registers_checked = 0;
  int answers_checked = 0;
  int answers_unverified = 0;
  int latency_measured = 0;
  int latency_contended = 0;
  int latency_worst = 0;
  int protocol_checks = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 60)
      $display("BENCH FAIL [cycle %0d] %s", cycle, message);
    else if (errors == 61)
      $display("BENCH FAIL further mismatches are counted but not printed");
  endfunction

  task automatic finish_run();
    $display("checked: %0d drained chips, %0d estimate registers, %0d other registers, %0d answers (%0d outside the case data), %0d latencies (%0d contended), %0d protocol events",
             drained_checked, estimates_checked, registers_checked, answers_checked, answers_unverified,
             latency_measured, latency_contended, protocol_checks);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d mismatches in run %s", errors, test_name);
    $finish;
  endtask

  // Watchdog
  initial begin
    forever begin
      @(negedge clk);
      if (cycle > watchdog_deadline) begin
        fail($sformatf("watchdog in run %s: commits %0d, drained bursts %0d, sent bursts %0d, open requests %0d",
                       test_name, commits_seen, bursts_drained, bursts_sent, request_code.size()));
        finish_run();
      end
    end
  end

  task automatic extend_watchdog(input longint budget);
    watchdog_deadline = cycle + budget;
  endtask

  // Case data
  string case_root = "tests/cases";
  string case_name = "";
  int case_bursts = 0;
  int case_requests = 0;
  logic [31:0] case_meta [8];
  logic [31:0] case_coef [512];
  logic [47:0] case_settings [SETTINGS_LINES * MAX_BURSTS];
  logic [47:0] case_chips [CHIPS * MAX_BURSTS];
  logic [47:0] case_drained [CHIPS * MAX_BURSTS];
  logic [31:0] case_estimates [16 * MAX_BURSTS];
  logic [10:0] case_request_list [MAX_REQUESTS * MAX_BURSTS];
  logic [31:0] case_answers [8 * MAX_REQUESTS * MAX_BURSTS];
  bit answer_covered [MAX_REQUESTS * MAX_BURSTS];
  logic [2:0] snapshot_enable [MAX_BURSTS];

  task automatic load_case(input string name);
    string folder;
    int handle;
    folder = {case_root, "/", name};
    handle = $fopen({folder, "/meta.hex"}, "r");
    if (handle == 0) begin
      fail({"case folder missing: ", folder});
      finish_run();
    end
    $fclose(handle);
    $readmemh({folder, "/meta.hex"}, case_meta);
    if (case_meta[0] < 1 || case_meta[0] > MAX_BURSTS || case_meta[1] > MAX_REQUESTS || case_meta[3] != SETTINGS_LINES) begin
      fail($sformatf("case %s has an unusable meta.hex (%0d bursts, %0d requests, %0d settings lines)",
                     name, case_meta[0], case_meta[1], case_meta[3]));
      finish_run();
    end
    $readmemh({folder, "/coef.hex"}, case_coef);
    $readmemh({folder, "/settings.hex"}, case_settings);
    $readmemh({folder, "/bursts.hex"}, case_chips);
    $readmemh({folder, "/drained.hex"}, case_drained);
    $readmemh({folder, "/estimates.hex"}, case_estimates);
    if (case_meta[1] > 0) begin
      $readmemh({folder, "/requests.hex"}, case_request_list);
      $readmemh({folder, "/answers.hex"}, case_answers);
    end
    case_name = name;
    case_bursts = int'(case_meta[0]);
    case_requests = int'(case_meta[1]);
    foreach (answer_covered[i])
      answer_covered[i] = 1'b0;
    foreach (snapshot_enable[i])
      snapshot_enable[i] = '0;
    $display("case %s: %0d bursts, %0d requests a burst", name, case_bursts, case_requests);
  endtask

  // Register shadow
  logic [31:0] shadow_ctrl;
  logic [31:0] shadow_window;
  logic [31:0] shadow_irq_enable;
  logic [31:0] shadow_cell_cfg [3];
  logic [31:0] shadow_threshold [3];
  logic [31:0] shadow_coef [512];
  bit shadow_coef_known = 1'b0;

  function automatic void shadow_reset();
    shadow_ctrl = 32'h0000_0F00;
    shadow_window = 32'd368;
    shadow_irq_enable = 32'h0;
    for (int c = 0; c < 3; c++) begin
      shadow_cell_cfg[c] = 32'h0000_2000 | (32'(c) << 4);
      shadow_threshold[c] = 32'h0;
    end
    shadow_coef_known = 1'b0;
  endfunction

  function automatic logic [31:0] merge(input logic [31:0] old, input logic [31:0] data, input logic [3:0] strobe_bits);
    logic [31:0] value;
    value = old;
    for (int i = 0; i < 4; i++)
      if (strobe_bits[i])
        value[8 * i +: 8] = data[8 * i +: 8];
    return value;
  endfunction

  function automatic bit address_mapped(input logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    if (word <= REG_CONTENDED_COUNT)
      return 1'b1;
    if (word >= REG_COEF)
      return 1'b1;
    if (word >= REG_CELL && word < REG_CELL + 12'h060 && word[4:0] <= 5'h14)
      return 1'b1;
    return 1'b0;
  endfunction

  // Settings the bench can read back, with their writable bits
  function automatic bit shadow_known(input logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    if (word == REG_CTRL || word == REG_WINDOW || word == REG_IRQ_ENABLE)
      return 1'b1;
    if (word >= REG_COEF)
      return shadow_coef_known;
    if (word >= REG_CELL && word < REG_CELL + 12'h060 && (word[4:0] == 5'h00 || word[4:0] == 5'h04))
      return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic [31:0] shadow_value(input logic [11:0] address);
    logic [11:0] word;
    int cell_index;
    word = {address[11:2], 2'b00};
    cell_index = int'((word - REG_CELL) >> 5);
    if (word == REG_CTRL)
      return shadow_ctrl;
    if (word == REG_WINDOW)
      return shadow_window;
    if (word == REG_IRQ_ENABLE)
      return shadow_irq_enable;
    if (word >= REG_COEF)
      return shadow_coef[(word - REG_COEF) >> 2];
    if (word[4:0] == 5'h00)
      return shadow_cell_cfg[cell_index];
    return shadow_threshold[cell_index];
  endfunction

  function automatic logic [1:0] shadow_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe_bits);
    logic [11:0] word;
    logic [31:0] value;
    int cell_index;
    word = {address[11:2], 2'b00};
    cell_index = int'((word - REG_CELL) >> 5);
    if (!address_mapped(word))
      return SLVERR;
    if (word == REG_CTRL)
      shadow_ctrl = merge(shadow_ctrl, data, strobe_bits) & 32'h0000_1F03;
    else if (word == REG_WINDOW) begin
      value = merge(shadow_window, data, strobe_bits) & 32'h0000_03FF;
      if (value > 32'd736)
        return SLVERR;
      shadow_window = value;
    end
    else if (word == REG_IRQ_ENABLE)
      shadow_irq_enable = merge(shadow_irq_enable, data, strobe_bits) & 32'h3;
    else if (word >= REG_COEF)
      shadow_coef[(word - REG_COEF) >> 2] = merge(shadow_coef[(word - REG_COEF) >> 2], data, strobe_bits);
    else if (word >= REG_CELL && word[4:0] == 5'h00)
      shadow_cell_cfg[cell_index] = merge(shadow_cell_cfg[cell_index], data, strobe_bits) & 32'h0000_7731;
    else if (word >= REG_CELL && word[4:0] == 5'h04)
      shadow_threshold[cell_index] = merge(shadow_threshold[cell_index], data, strobe_bits);
    return OKAY;
  endfunction

  function automatic logic [2:0] shadow_enables();
    return {shadow_cell_cfg[2][0], shadow_cell_cfg[1][0], shadow_cell_cfg[0][0]};
  endfunction

  // Ready drivers
  int drt_ready_mode = READY_HIGH;
  int tap_ready_mode = READY_HIGH;
  int axi_ready_mode = READY_HIGH;
  bit tap_ready_force = 1'b0;
  int ready_percent = 75;

  function automatic logic ready_level(input int mode);
    case (mode)
      READY_HIGH: return 1'b1;
      READY_LOW: return 1'b0;
      default: return $urandom_range(99) < ready_percent;
    endcase
  endfunction

  initial begin
    forever begin
      @(negedge clk);
      drt_ready = ready_level(drt_ready_mode);
      tap_ready = tap_ready_force ? 1'b1 : ready_level(tap_ready_mode);
      s_axil_bready = ready_level(axi_ready_mode);
      s_axil_rready = ready_level(axi_ready_mode);
    end
  end

  // Reset state
  bit checks_on = 1'b0;
  bit core_reset_window = 1'b0;
  bit axil_reset_window = 1'b0;
  bit quiet_check = 1'b0;
  bit quiet_axil_check = 1'b0;
  bit source_abort = 1'b0;
  bit request_abort = 1'b0;
  longint reset_acted_cycle = 0;

  // Flow state
  int commits_seen = 0;
  int latest_gen = -1;
  int started_upto = -1;
  int bursts_sent = 0;
  int bursts_drained = 0;
  int buffers_held = 0;
  longint buffer_freed_cycle = 0;
  int drops_expected = 0;
  longint last_chip_cycle [MAX_BURSTS];
  longint commit_cycle [MAX_BURSTS];
  longint drain_done_cycle [MAX_BURSTS];
  int drain_queue [$];
  int drain_chip = 0;
  longint uncommitted_seen [MAX_BURSTS];
  int case_first_estimate = 0;

  function automatic void flow_reset_state();
    commits_seen = 0;
    latest_gen = -1;
    started_upto = -1;
    bursts_sent = 0;
    bursts_drained = 0;
    drain_queue.delete();
    drain_chip = 0;
    last_answer_gen = -1;
    detector_done_gen = -1;
    case_first_serial = next_serial;
    case_first_estimate = estimates_checked;
    for (int i = 0; i < MAX_BURSTS; i++) begin
      uncommitted_seen[i] = 0;
      last_chip_cycle[i] = 0;
      commit_cycle[i] = 0;
      drain_done_cycle[i] = 0;
    end
  endfunction

  // What a clk-domain reset does to the bench's expectations
  function automatic void core_state_cleared();
    request_code.delete();
    request_gen.delete();
    request_cycle.delete();
    request_serial.delete();
    beat = 0;
    drain_queue.delete();
    drain_chip = 0;
    buffers_held = 0;
    buffer_freed_cycle = cycle;
    case_bursts = 0;
    commits_seen = 0;
    latest_gen = -1;
    started_upto = -1;
    last_answer_gen = -1;
    drops_expected = 0;
    shadow_reset();
    reset_acted_cycle = cycle;
  endfunction

  // AXI4-Lite master
  bit axi_busy = 1'b0;
  longint write_taken_cycle = 0;
  longint write_answered_cycle = 0;

  task automatic axi_acquire();
    while (axi_busy)
      @(negedge clk);
    axi_busy = 1'b1;
  endtask

  task automatic axi_release();
    axi_busy = 1'b0;
  endtask

  task automatic axi_write_raw(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe_bits,
                               output logic [1:0] response);
    bit address_done;
    bit data_done;
    int waited;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    response = 2'b11;
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = strobe_bits;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    while (!(address_done && data_done)) begin
      @(posedge axil_strobe);
      if (s_axil_awvalid && s_axil_awready)
        address_done = 1'b1;
      if (s_axil_wvalid && s_axil_wready)
        data_done = 1'b1;
      if (address_done && data_done)
        write_taken_cycle = cycle;
      @(negedge clk);
      if (address_done)
        s_axil_awvalid = 1'b0;
      if (data_done)
        s_axil_wvalid = 1'b0;
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("write to 0x%03h never accepted", address));
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        return;
      end
    end
    waited = 0;
    forever begin
      @(posedge axil_strobe);
      if (s_axil_bvalid && s_axil_bready)
        break;
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("write to 0x%03h never answered", address));
        return;
      end
    end
    response = s_axil_bresp;
    write_answered_cycle = cycle;
    @(negedge clk);
  endtask

  // AW and W handshake only, for a write whose response is never to come
  task automatic offer_write(input logic [11:0] address, input logic [31:0] data);
    bit address_done;
    bit data_done;
    address_done = 1'b0;
    data_done = 1'b0;
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    while (!(address_done && data_done)) begin
      @(posedge axil_strobe);
      address_done = address_done || s_axil_awready;
      data_done = data_done || s_axil_wready;
      @(negedge clk);
      if (address_done)
        s_axil_awvalid = 1'b0;
      if (data_done)
        s_axil_wvalid = 1'b0;
    end
  endtask

  task automatic axi_read_address(input logic [11:0] address);
    int waited;
    waited = 0;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    forever begin
      @(posedge axil_strobe);
      if (s_axil_arready)
        break;
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("read of 0x%03h never accepted", address));
        break;
      end
    end
    @(negedge clk);
    s_axil_arvalid = 1'b0;
  endtask

  task automatic axi_read_response(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited;
    waited = 0;
    data = '0;
    response = 2'b11;
    forever begin
      @(posedge axil_strobe);
      if (s_axil_rvalid && s_axil_rready)
        break;
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("read of 0x%03h never answered", address));
        return;
      end
    end
    data = s_axil_rdata;
    response = s_axil_rresp;
    @(negedge clk);
  endtask

  task automatic axi_read_raw(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    axi_read_address(address);
    axi_read_response(address, data, response);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe_bits,
                           output logic [1:0] response);
    axi_acquire();
    axi_write_raw(address, data, strobe_bits, response);
    axi_release();
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    axi_acquire();
    axi_read_raw(address, data, response);
    axi_release();
  endtask

  // Register checks
  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                             input string what);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    registers_checked++;
    if (response != OKAY)
      fail($sformatf("%s: read of 0x%03h answered %0d", what, address, response));
    else if ((data & mask) != (expected & mask))
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)", what, address, data, expected, mask));
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe_bits,
                              input logic [1:0] expected, input string what);
    logic [1:0] response;
    axi_write(address, data, strobe_bits, response);
    registers_checked++;
    if (response != expected)
      fail($sformatf("%s: write of 0x%08h to 0x%03h answered %0d, expected %0d", what, data, address, response, expected));
    if (response == OKAY && expected == OKAY)
      void'(shadow_write(address, data, strobe_bits));
  endtask

  task automatic check_reset_values(input int drops, input logic [31:0] irq_status, input string what);
    logic [31:0] data;
    logic [1:0] response;
    expect_read(REG_IDENT, 32'h504F_5254, '1, what);
    axi_read(REG_HWCFG, data, response);
    registers_checked++;
    if (response != OKAY || data[31:8] != 0 || data[7:4] != 4'd3 || data[3:0] < 4'd3 || data[3:0] > 4'd5)
      fail($sformatf("%s: HWCFG reads 0x%08h (%0d)", what, data, response));
    expect_read(REG_CTRL, 32'h0000_0F00, '1, what);
    expect_read(REG_WINDOW, 32'd368, '1, what);
    expect_read(REG_STATUS, 32'h0, '1, what);
    expect_read(REG_IRQ_STATUS, irq_status, '1, what);
    expect_read(REG_IRQ_ENABLE, 32'h0, '1, what);
    expect_read(REG_BURST_COUNT, 32'h0, '1, what);
    expect_read(REG_DROP_COUNT, 32'(drops), '1, what);
    expect_read(REG_CONTENDED_COUNT, 32'h0, '1, what);
    for (int c = 0; c < 3; c++) begin
      expect_read(REG_CELL + 12'(32 * c), 32'h0000_2000 | (32'(c) << 4), '1, what);
      for (int r = 1; r < 6; r++)
        expect_read(REG_CELL + 12'(32 * c + 4 * r), 32'h0, '1, what);
    end
  endtask

  task automatic expect_irq(input logic level, input string what);
    int waited;
    waited = 0;
    forever begin
      @(posedge axil_strobe);
      if (irq === level || waited >= 12)
        break;
      waited++;
    end
    protocol_checks++;
    if (irq !== level)
      fail($sformatf("%s: irq is %b, expected %b", what, irq, level));
    @(negedge clk);
  endtask

  // Sample source
  longint chip_cycle = 0;
  bit first_chip_taken = 1'b0;

  task automatic send_chips(input int burst, input int count, input int last_at, output bit aborted);
    bit reported;
    aborted = 1'b0;
    reported = 1'b0;
    first_chip_taken = 1'b0;
    for (int i = 0; i < count; i++) begin
      smp_data = burst >= 0 ? case_chips[burst * CHIPS + i] : {$urandom, $urandom};
      smp_last = i == last_at;
      smp_valid = 1'b1;
      forever begin
        @(posedge strobe);
        if (source_abort)
          break;
        if (i == 0 && smp_ready && buffers_held >= 2 && !core_reset_window && drain_queue.size() > 0
            && CHIPS - drain_chip > 16 && !reported) begin
          fail($sformatf("smp_ready high with both buffers held (%0d chips of burst %0d still to drain)",
                         CHIPS - drain_chip, drain_queue[0]));
          reported = 1'b1;
        end
        if (smp_ready)
          break;
        if (!core_reset_window && !reported) begin
          if (i > 0) begin
            fail($sformatf("smp_ready low inside a burst at chip %0d", i));
            reported = 1'b1;
          end
          else if (buffers_held < 2 && cycle - buffer_freed_cycle > 16) begin
            fail($sformatf("smp_ready low with %0d of two buffers held", buffers_held));
            reported = 1'b1;
          end
        end
        @(negedge clk);
      end
      if (source_abort) begin
        smp_valid = 1'b0;
        smp_last = 1'b0;
        aborted = 1'b1;
        return;
      end
      if (i == 0) begin
        buffers_held++;
        first_chip_taken = 1'b1;
      end
      chip_cycle = cycle;
      @(negedge clk);
    end
    smp_valid = 1'b0;
    smp_last = 1'b0;
  endtask

  task automatic send_burst(input int burst, output bit aborted);
    send_chips(burst, CHIPS, CHIPS - 1, aborted);
    if (aborted)
      return;
    last_chip_cycle[burst] = chip_cycle;
    drain_queue.push_back(burst);
    bursts_sent = burst + 1;
  endtask

  // A burst that must be dropped, with smp_last on chip last_at + 1
  task automatic send_framing_error(input int count, input int last_at);
    bit aborted;
    send_chips(-1, count, last_at, aborted);
    if (aborted)
      return;
    buffers_held--;
    buffer_freed_cycle = cycle;
    drops_expected++;
  endtask

  // Drain monitor
  always @(posedge strobe) begin
    if (checks_on && drt_valid && drt_ready) begin
      if (drain_queue.size() == 0)
        fail($sformatf("drained chip 0x%012h with no burst due", drt_data));
      else begin
        int burst;
        logic [47:0] expected;
        burst = drain_queue[0];
        expected = case_drained[burst * CHIPS + drain_chip];
        drained_checked++;
        if (drt_data !== expected)
          fail($sformatf("case %s burst %0d chip %0d: drt_data 0x%012h, expected 0x%012h",
                         case_name, burst, drain_chip, drt_data, expected));
        if (drt_tag !== 2'(burst))
          fail($sformatf("burst %0d chip %0d: drt_tag %0d, expected %0d", burst, drain_chip, drt_tag, burst % 4));
        if (drt_last !== (drain_chip == CHIPS - 1))
          fail($sformatf("burst %0d chip %0d: drt_last %b", burst, drain_chip, drt_last));
        drain_chip++;
        if (drain_chip == CHIPS) begin
          drain_done_cycle[burst] = cycle;
          void'(drain_queue.pop_front());
          drain_chip = 0;
          bursts_drained++;
          buffers_held--;
          buffer_freed_cycle = cycle;
        end
      end
    end
  end

  // Tap answers
  logic [10:0] request_code [$];
  int request_gen [$];
  longint request_cycle [$];
  int request_serial [$];
  int next_serial = 0;
  int beat = 0;
  logic [31:0] beat_data [4];
  logic [1:0] beat_tag [4];
  int latency_of [int];
  int matched_gen_of [int];
  longint handshake_of [int];
  int case_first_serial = 0;
  longint answer_end_cycle [int];
  int answers_done = 0;
  int last_answer_gen = -1;

  function automatic int find_request(input int generation, input logic [10:0] code);
    if (generation < 0 || generation >= case_bursts)
      return -1;
    for (int j = 0; j < case_requests; j++)
      if (case_request_list[generation * case_requests + j] == code)
        return j;
    return -1;
  endfunction

  function automatic logic [1:0] tag_of(input int generation);
    return generation < 0 ? 2'd0 : 2'(generation);
  endfunction

  // 1 when the beats match this generation, 0 when they do not, 2 when the case has no answer for it
  function automatic int answer_matches(input int generation, input logic [10:0] code);
    int j;
    int base;
    int cell_index;
    cell_index = int'(code[10:9]);
    j = find_request(generation, code);
    if (j >= 0) begin
      for (int k = j; k < case_requests; k++) begin
        if (case_request_list[generation * case_requests + k] != code)
          continue;
        base = (generation * case_requests + k) * 8;
        for (int i = 0; i < 4; i++)
          if (beat_data[i] !== case_answers[base + i] && beat_data[i] !== case_answers[base + 4 + i])
            return 0;
      end
      for (int k = j; k < case_requests; k++)
        if (case_request_list[generation * case_requests + k] == code)
          answer_covered[generation * case_requests + k] = 1'b1;
      return 1;
    end
    if (generation < 0 || cell_index == 3 || !snapshot_enable[generation][cell_index]) begin
      for (int i = 0; i < 4; i++)
        if (beat_data[i] !== 32'h0)
          return 0;
      return 1;
    end
    return 2;
  endfunction

  function automatic void finish_answer(input logic [10:0] code, input int believed, input int serial);
    int matched;
    bit unknown;
    int result;
    string expected_text;
    matched = -2;
    unknown = 1'b0;
    expected_text = "";
    for (int i = 1; i < 4; i++)
      if (beat_tag[i] !== beat_tag[0])
        fail($sformatf("answer to request 0x%03h changes its tag within the answer", code));
    for (int candidate = believed; candidate <= believed + 1; candidate++) begin
      if (candidate >= bursts_sent || candidate >= case_bursts && candidate >= 0)
        continue;
      if (tag_of(candidate) != beat_tag[0] || matched != -2)
        continue;
      result = answer_matches(candidate, code);
      if (result == 1)
        matched = candidate;
      else if (result == 2)
        unknown = 1'b1;
      else begin
        int j;
        j = find_request(candidate, code);
        if (j >= 0)
          expected_text = {expected_text, $sformatf(" generation %0d: %h %h %h %h or %h %h %h %h;", candidate,
                           case_answers[(candidate * case_requests + j) * 8], case_answers[(candidate * case_requests + j) * 8 + 1],
                           case_answers[(candidate * case_requests + j) * 8 + 2], case_answers[(candidate * case_requests + j) * 8 + 3],
                           case_answers[(candidate * case_requests + j) * 8 + 4], case_answers[(candidate * case_requests + j) * 8 + 5],
                           case_answers[(candidate * case_requests + j) * 8 + 6], case_answers[(candidate * case_requests + j) * 8 + 7])};
        else
          expected_text = {expected_text, $sformatf(" generation %0d: zero taps;", candidate)};
      end
    end
    matched_gen_of[serial] = matched;
    if (matched != -2) begin
      answers_checked++;
      if (matched < last_answer_gen)
        fail($sformatf("answer to request 0x%03h comes from generation %0d after one from %0d", code, matched, last_answer_gen));
      last_answer_gen = matched;
    end
    else if (unknown)
      answers_unverified++;
    else
      fail($sformatf("case %s answer to request 0x%03h (cell %0d antenna %0d group %0d segment %0d, taken with generation %0d served): tag %0d, taps %h %h %h %h, expected%s",
                     case_name, code, code[10:9], code[8], code[7:3], code[2:0], believed, beat_tag[0],
                     beat_data[0], beat_data[1], beat_data[2], beat_data[3],
                     expected_text == "" ? " a tag of the served or the next generation" : expected_text));
  endfunction

  always @(posedge strobe) begin
    if (checks_on && tap_valid && tap_ready) begin
      if (request_code.size() == 0)
        fail($sformatf("tap beat 0x%08h with no request open", tap_data));
      else begin
        beat_data[beat] = tap_data;
        beat_tag[beat] = tap_tag;
        if (beat == 0)
          latency_of[request_serial[0]] = int'(cycle - request_cycle[0]);
        if (tap_last !== (beat == 3))
          fail($sformatf("tap_last is %b on beat %0d of request 0x%03h", tap_last, beat + 1, request_code[0]));
        if (beat == 3) begin
          finish_answer(request_code[0], request_gen[0], request_serial[0]);
          answer_end_cycle[request_serial[0]] = cycle;
          void'(request_code.pop_front());
          void'(request_gen.pop_front());
          void'(request_cycle.pop_front());
          void'(request_serial.pop_front());
          answers_done++;
          beat = 0;
        end
        else
          beat++;
      end
    end
  end

  // Requests
  bit treq_ready_seen_low = 1'b0;
  longint last_request_cycle = 0;

  task automatic issue_request(input logic [10:0] code, output int serial, output bit aborted);
    aborted = 1'b0;
    serial = -1;
    {treq_cell, treq_antenna, treq_group, treq_segment} = code;
    treq_valid = 1'b1;
    forever begin
      @(posedge strobe);
      if (request_abort)
        break;
      if (treq_ready)
        break;
      treq_ready_seen_low = 1'b1;
      @(negedge clk);
    end
    if (request_abort) begin
      @(negedge clk);
      treq_valid = 1'b0;
      aborted = 1'b1;
      return;
    end
    serial = next_serial;
    next_serial++;
    last_request_cycle = cycle;
    request_code.push_back(code);
    request_gen.push_back(latest_gen);
    request_cycle.push_back(cycle);
    request_serial.push_back(serial);
    handshake_of[serial] = cycle;
    @(negedge clk);
  endtask

  task automatic wait_port_idle();
    forever begin
      @(posedge strobe);
      if (request_code.size() == 0 && !tap_valid)
        break;
    end
    @(negedge clk);
  endtask

  task automatic wait_answers_done();
    while (request_code.size() != 0)
      @(negedge clk);
  endtask

  // One request on an idle answer port, with CONTENDED_COUNT read around it
  task automatic measured_request(input logic [10:0] code, input bit strict);
    int serial;
    bit aborted;
    logic [31:0] count_before;
    logic [31:0] count_after;
    logic [1:0] response;
    tap_ready_force = 1'b1;
    wait_port_idle();
    axi_read(REG_CONTENDED_COUNT, count_before, response);
    wait_port_idle();
    issue_request(code, serial, aborted);
    treq_valid = 1'b0;
    if (aborted) begin
      tap_ready_force = 1'b0;
      return;
    end
    wait_answers_done();
    axi_read(REG_CONTENDED_COUNT, count_after, response);
    tap_ready_force = 1'b0;
    if (response != OKAY)
      fail($sformatf("CONTENDED_COUNT read answered %0d", response));
    if (count_before[15:0] != count_after[15:0] || !latency_of.exists(serial)) begin
      latency_contended++;
      return;
    end
    latency_measured++;
    if (latency_of[serial] > latency_worst)
      latency_worst = latency_of[serial];
    if (strict && latency_of[serial] > LATENCY_LIMIT)
      fail($sformatf("request 0x%03h on an idle port: first beat %0d cycles after the request", code, latency_of[serial]));
  endtask

  // Joint-detector model
  int detector_mode = DETECTOR_SPACED;
  int detector_gap = 24;
  bit detector_stop = 1'b0;
  bit detector_idle = 1'b1;
  int detector_done_gen = -1;
  bit detector_measure = 1'b1;

  function automatic logic [10:0] pick_request(input int generation, input int index, input bit one_antenna);
    int count;
    count = 0;
    if (one_antenna) begin
      for (int j = 0; j < case_requests; j++)
        if (!case_request_list[generation * case_requests + j][8])
          count++;
      if (count > 0) begin
        index = index % count;
        for (int j = 0; j < case_requests; j++)
          if (!case_request_list[generation * case_requests + j][8]) begin
            if (index == 0)
              return case_request_list[generation * case_requests + j];
            index--;
          end
      end
    end
    return case_request_list[generation * case_requests + index % case_requests];
  endfunction

  // Requests the case data does not list, answered with zero taps by rule
  task automatic zero_requests(input int generation);
    int serial;
    bit aborted;
    logic [10:0] code;
    for (int cell_index = 0; cell_index < 4; cell_index++) begin
      if (cell_index < 3 && snapshot_enable[generation][cell_index])
        continue;
      code = {2'(cell_index), 1'($urandom_range(1)), 5'($urandom_range(31)), 3'($urandom_range(7))};
      issue_request(code, serial, aborted);
      treq_valid = 1'b0;
      if (aborted)
        return;
    end
  endtask

  task automatic detector_loop();
    int generation;
    int index;
    int serial;
    bit aborted;
    generation = -1;
    detector_idle = 1'b0;
    while (!detector_stop) begin
      if (latest_gen <= generation || case_requests == 0) begin
        @(negedge clk);
        continue;
      end
      generation = latest_gen;
      for (int j = 0; j < case_requests && !request_abort; j++) begin
        if (detector_measure)
          measured_request(case_request_list[generation * case_requests + j], 1'b1);
        else begin
          issue_request(case_request_list[generation * case_requests + j], serial, aborted);
          treq_valid = 1'b0;
        end
      end
      zero_requests(generation);
      detector_done_gen = generation;
      index = 0;
      while (!detector_stop && latest_gen <= generation && !request_abort) begin
        if (detector_mode == DETECTOR_STREAM) begin
          issue_request(pick_request(generation, index, 1'b1), serial, aborted);
        end
        else begin
          issue_request(pick_request(generation, index, 1'b0), serial, aborted);
          treq_valid = 1'b0;
          repeat (detector_gap)
            @(negedge clk);
        end
        index++;
      end
      treq_valid = 1'b0;
    end
    treq_valid = 1'b0;
    wait_answers_done();
    detector_idle = 1'b1;
  endtask

  // Status poller and commit checks
  bit poll_stop = 1'b0;
  bit poll_idle = 1'b1;
  int poll_gap = 16;

  function automatic string estimate_name(input int register);
    case (register)
      0: return "OFFSET";
      1: return "ANGLE";
      2: return "TURN";
      default: return "SIGNIFICANT";
    endcase
  endfunction

  task automatic check_commit(input int count);
    logic [31:0] data;
    logic [1:0] response;
    int burst;
    burst = count - 1;
    if (count != commits_seen + 1)
      fail($sformatf("BURST_COUNT went from %0d to %0d between two polls", commits_seen, count));
    if (burst >= bursts_sent) begin
      fail($sformatf("BURST_COUNT %0d with only %0d bursts sent", count, bursts_sent));
      commits_seen = count;
      return;
    end
    commit_cycle[burst] = cycle;
    commits_seen = count;
    if (burst > latest_gen)
      latest_gen = burst;
    if (burst > started_upto)
      started_upto = burst;
    for (int c = 0; c < 3; c++)
      for (int r = 0; r < 4; r++) begin
        axi_read(REG_CELL + 12'(32 * c + 8 + 4 * r), data, response);
        estimates_checked++;
        if (response != OKAY || data !== case_estimates[burst * 16 + 4 * c + r])
          fail($sformatf("case %s burst %0d cell %0d %s: 0x%08h (%0d), expected 0x%08h", case_name, burst, c,
                         estimate_name(r), data, response, case_estimates[burst * 16 + 4 * c + r]));
      end
    axi_read(REG_BURST_COUNT, data, response);
    estimates_checked++;
    if (data !== case_estimates[burst * 16 + 12])
      fail($sformatf("case %s burst %0d: BURST_COUNT 0x%08h, expected 0x%08h (or a commit came during the reads)",
                     case_name, burst, data, case_estimates[burst * 16 + 12]));
    axi_read(REG_STATUS, data, response);
    registers_checked++;
    if (data[4:2] != {1'b1, 2'(burst)})
      fail($sformatf("burst %0d committed: STATUS 0x%08h, expected TAG %0d and SERVED", burst, data, burst % 4));
    axi_read(REG_IRQ_STATUS, data, response);
    registers_checked++;
    if (!data[0])
      fail($sformatf("burst %0d committed: IRQ_STATUS 0x%08h without COMMIT", burst, data));
    expect_irq(|(data[1:0] & shadow_irq_enable[1:0]), "irq after a commit");
    expect_write(REG_IRQ_STATUS, 32'h1, 4'hF, OKAY, "IRQ_STATUS clear");
    axi_read(REG_IRQ_STATUS, data, response);
    registers_checked++;
    if (data[0])
      fail($sformatf("IRQ_STATUS 0x%08h after COMMIT was cleared", data));
    expect_irq(|(data[1:0] & shadow_irq_enable[1:0]), "irq after clearing COMMIT");
  endtask

  task automatic poll_loop();
    logic [31:0] count;
    logic [31:0] status;
    logic [1:0] response;
    longint issued;
    poll_idle = 1'b0;
    while (!poll_stop) begin
      axi_acquire();
      issued = cycle;
      axi_read_raw(REG_BURST_COUNT, count, response);
      axi_release();
      if (response == OKAY && count < MAX_BURSTS)
        uncommitted_seen[count] = issued;
      axi_read(REG_STATUS, status, response);
      if (int'(count) > commits_seen)
        check_commit(int'(count));
      else if (status[0] && int'(count) == commits_seen && started_upto < commits_seen)
        started_upto = commits_seen;
      repeat (poll_gap)
        @(negedge clk);
    end
    poll_idle = 1'b1;
  endtask

  task automatic stop_poller();
    poll_stop = 1'b1;
    while (!poll_idle)
      @(negedge clk);
    poll_stop = 1'b0;
  endtask

  task automatic stop_joint_detector();
    detector_stop = 1'b1;
    while (!detector_idle)
      @(negedge clk);
    detector_stop = 1'b0;
  endtask

  function automatic bit burst_started(input int burst);
    return started_upto >= burst || commits_seen > burst;
  endfunction

  // Case flow
  bit pace_after_commit = 1'b0;
  bit case_abort = 1'b0;
  bit case_running = 1'b0;
  bit use_joint_detector = 1'b1;

  task automatic load_coefficients();
    logic [1:0] response;
    for (int i = 0; i < 512; i++) begin
      axi_write(REG_COEF + 12'(4 * i), case_coef[i], 4'hF, response);
      if (response != OKAY)
        fail($sformatf("coefficient %0d write answered %0d", i, response));
      shadow_coef[i] = case_coef[i];
    end
    shadow_coef_known = 1'b1;
  endtask

  task automatic write_settings(input int burst);
    logic [47:0] line;
    logic [31:0] data;
    logic [1:0] response;
    logic [1:0] expected;
    for (int i = 0; i < SETTINGS_LINES; i++) begin
      line = case_settings[burst * SETTINGS_LINES + i];
      if (line == '1)
        continue;
      if (case_abort)
        return;
      expected = line[44] ? SLVERR : OKAY;
      axi_write(line[43:32], line[31:0], 4'hF, response);
      registers_checked++;
      if (response != expected)
        fail($sformatf("case %s burst %0d setting %0d: write of 0x%08h to 0x%03h answered %0d, expected %0d",
                       case_name, burst, i, line[31:0], line[43:32], response, expected));
      if (response == OKAY)
        void'(shadow_write(line[43:32], line[31:0], 4'hF));
      if (shadow_known(line[43:32])) begin
        axi_read(line[43:32], data, response);
        registers_checked++;
        if (response != OKAY || data !== shadow_value(line[43:32]))
          fail($sformatf("case %s burst %0d setting %0d: 0x%03h reads back 0x%08h (%0d), expected 0x%08h",
                         case_name, burst, i, line[43:32], data, response, shadow_value(line[43:32])));
      end
    end
  endtask

  task automatic wait_until_started(input int burst);
    while (!burst_started(burst) && !case_abort)
      @(negedge clk);
  endtask

  task automatic wait_until_committed(input int count);
    while (commits_seen < count && !case_abort)
      @(negedge clk);
  endtask

  task automatic send_case_burst(input int burst);
    bit aborted;
    if (burst > 0)
      wait_until_started(burst - 1);
    if (case_abort)
      return;
    write_settings(burst);
    snapshot_enable[burst] = shadow_enables();
    if (burst > 0 && pace_after_commit)
      wait_until_committed(burst);
    if (case_abort)
      return;
    send_burst(burst, aborted);
  endtask

  task automatic case_checks();
    logic [31:0] data;
    logic [1:0] response;
    int missing;
    expect_read(REG_DROP_COUNT, 32'(drops_expected), 32'h0000_FFFF, "after the case");
    axi_read(REG_STATUS, data, response);
    registers_checked++;
    if (data[4:0] != {1'b1, 2'(case_bursts - 1), 2'b00})
      fail($sformatf("case %s done: STATUS 0x%08h", case_name, data));
    if (estimates_checked - case_first_estimate != 13 * case_bursts)
      fail($sformatf("case %s: %0d estimate registers read, expected %0d", case_name,
                     estimates_checked - case_first_estimate, 13 * case_bursts));
    if (drained_checked < case_bursts * CHIPS || bursts_drained != case_bursts)
      fail($sformatf("case %s: %0d of %0d bursts drained", case_name, bursts_drained, case_bursts));
    for (int serial = case_first_serial; serial < next_serial; serial++)
      if (matched_gen_of.exists(serial) && matched_gen_of[serial] >= 0
          && handshake_of[serial] < uncommitted_seen[matched_gen_of[serial]])
        fail($sformatf("request %0d taken at cycle %0d was answered from generation %0d, but BURST_COUNT read %0d at cycle %0d",
                       serial, handshake_of[serial], matched_gen_of[serial], matched_gen_of[serial],
                       uncommitted_seen[matched_gen_of[serial]]));
    missing = 0;
    for (int i = 0; i < case_bursts * case_requests; i++)
      if (!answer_covered[i])
        missing++;
    if (missing > 0)
      fail($sformatf("case %s: %0d listed requests were never answered from their own generation", case_name, missing));
  endtask

  task automatic case_flow(input string name);
    case_running = 1'b1;
    load_case(name);
    flow_reset_state();
    extend_watchdog(200000 + 90000 * case_bursts);
    load_coefficients();
    fork
      poll_loop();
    join_none
    if (use_joint_detector) begin
      fork
        detector_loop();
      join_none
    end
    for (int burst = 0; burst < case_bursts && !case_abort; burst++)
      send_case_burst(burst);
    while (!case_abort && (commits_seen < case_bursts || bursts_drained < case_bursts
           || use_joint_detector && case_requests > 0 && detector_done_gen < case_bursts - 1))
      @(negedge clk);
    if (case_abort) begin
      case_running = 1'b0;
      return;
    end
    repeat (300)
      @(negedge clk);
    if (use_joint_detector)
      stop_joint_detector();
    stop_poller();
    case_checks();
    $display("case %s done at cycle %0d", name, cycle);
    case_running = 1'b0;
  endtask

  // Resets
  task automatic initial_reset();
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    repeat (8)
      @(negedge clk);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    repeat (4)
      @(negedge clk);
    checks_on = 1'b1;
    shadow_reset();
  endtask

  // rst_n alone: low for low_cycles, returning at the falling edge that opens the first cycle after reset
  task automatic core_reset_pulse(input int low_cycles);
    @(negedge clk);
    rst_n = 1'b0;
    core_reset_window = 1'b1;
    source_abort = 1'b1;
    request_abort = 1'b1;
    @(posedge clk);
    @(posedge clk);
    core_state_cleared();
    quiet_check = 1'b1;
    for (int i = 0; i < low_cycles; i++) begin
      @(negedge clk);
      if (i == 4)
        quiet_axil_check = 1'b1;
    end
    rst_n = 1'b1;
    @(posedge clk);
    @(posedge clk);
    quiet_axil_check = 1'b0;
    @(negedge clk);
    source_abort = 1'b0;
    request_abort = 1'b0;
    smp_valid = 1'b0;
    treq_valid = 1'b0;
    fork
      begin
        @(posedge clk);
        quiet_check = 1'b0;
        core_reset_window = 1'b0;
      end
    join_none
  endtask

  always @(posedge strobe) begin
    if (quiet_check) begin
      protocol_checks++;
      if (smp_ready !== 1'b0 || drt_valid !== 1'b0 || treq_ready !== 1'b0 || tap_valid !== 1'b0)
        fail($sformatf("during the rst_n reset: smp_ready %b drt_valid %b treq_ready %b tap_valid %b",
                       smp_ready, drt_valid, treq_ready, tap_valid));
    end
  end

  always @(posedge axil_strobe) begin
    if (quiet_axil_check) begin
      protocol_checks++;
      if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0)
        fail($sformatf("during the rst_n reset: awready %b wready %b arready %b",
                       s_axil_awready, s_axil_wready, s_axil_arready));
    end
  end

  // Stream protocol checks
  logic drt_stalled = 1'b0;
  logic [50:0] drt_stalled_payload = '0;
  logic tap_stalled = 1'b0;
  logic [34:0] tap_stalled_payload = '0;

  always @(posedge strobe) begin
    if (checks_on && !core_reset_window) begin
      if ($isunknown({smp_ready, drt_valid, treq_ready, tap_valid}))
        fail("a ready or valid output is unknown");
      if (drt_stalled) begin
        protocol_checks++;
        if (!drt_valid)
          fail("drt_valid withdrawn before its transfer");
        else if ({drt_last, drt_tag, drt_data} !== drt_stalled_payload)
          fail("drt payload changed while stalled");
      end
      if (tap_stalled) begin
        protocol_checks++;
        if (!tap_valid)
          fail("tap_valid withdrawn before its transfer");
        else if ({tap_last, tap_tag, tap_data} !== tap_stalled_payload)
          fail("tap payload changed while stalled");
      end
      drt_stalled = drt_valid && !drt_ready;
      drt_stalled_payload = {drt_last, drt_tag, drt_data};
      tap_stalled = tap_valid && !tap_ready;
      tap_stalled_payload = {tap_last, tap_tag, tap_data};
    end
    else begin
      drt_stalled = 1'b0;
      tap_stalled = 1'b0;
    end
  end

  // AXI4-Lite protocol checks
  int writes_open = 0;
  int reads_open = 0;
  logic b_stalled = 1'b0;
  logic [1:0] b_stalled_response = '0;
  logic r_stalled = 1'b0;
  logic [33:0] r_stalled_payload = '0;
  bit ready_pair_reported = 1'b0;

  always @(posedge axil_strobe) begin
    if (checks_on && !axil_reset_window) begin
      if ($isunknown({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid, irq}))
        fail("an AXI4-Lite ready, valid or irq output is unknown");
      if (s_axil_awready !== s_axil_wready && !ready_pair_reported) begin
        fail($sformatf("awready %b and wready %b differ", s_axil_awready, s_axil_wready));
        ready_pair_reported = 1'b1;
      end
      if ((s_axil_awvalid && s_axil_awready) != (s_axil_wvalid && s_axil_wready))
        fail("AW and W taken in different cycles");
      if (s_axil_awvalid && s_axil_awready && s_axil_wvalid && s_axil_wready)
        writes_open++;
      if (s_axil_arvalid && s_axil_arready)
        reads_open++;
      if (b_stalled) begin
        protocol_checks++;
        if (!s_axil_bvalid || s_axil_bresp !== b_stalled_response)
          fail("write response withdrawn or changed while stalled");
      end
      if (r_stalled) begin
        protocol_checks++;
        if (!s_axil_rvalid || {s_axil_rresp, s_axil_rdata} !== r_stalled_payload)
          fail("read response withdrawn or changed while stalled");
      end
      if (s_axil_bvalid && s_axil_bready) begin
        protocol_checks++;
        if (writes_open == 0)
          fail("write response with no write open");
        else
          writes_open--;
      end
      if (s_axil_rvalid && s_axil_rready) begin
        protocol_checks++;
        if (reads_open == 0)
          fail("read response with no read open");
        else
          reads_open--;
      end
      b_stalled = s_axil_bvalid && !s_axil_bready;
      b_stalled_response = s_axil_bresp;
      r_stalled = s_axil_rvalid && !s_axil_rready;
      r_stalled_payload = {s_axil_rresp, s_axil_rdata};
    end
    else begin
      writes_open = 0;
      reads_open = 0;
      b_stalled = 1'b0;
      r_stalled = 1'b0;
    end
  end

  // Runs
  task automatic print_case_figures(input bit with_burst_figure);
    longint worst;
    longint span;
    worst = 0;
    for (int burst = 0; burst < case_bursts; burst++) begin
      span = drain_done_cycle[burst] - last_chip_cycle[burst];
      $display("burst %0d: last input chip at %0d, commit seen at %0d, last derotated chip at %0d (%0d cycles)",
               burst, last_chip_cycle[burst], commit_cycle[burst], drain_done_cycle[burst], span);
      if (burst > 0 && span > worst)
        worst = span;
      if (pace_after_commit && span > SLOT_CYCLES)
        fail($sformatf("burst %0d took %0d cycles from its last chip to its last derotated chip, over a slot", burst, span));
    end
    if (with_burst_figure)
      $display("FIGURE burst_cycles %0d", worst);
  endtask

  task automatic run_workload();
    pace_after_commit = 1'b1;
    detector_mode = DETECTOR_STREAM;
    case_flow("workload");
    print_case_figures(1'b1);
    if (latency_measured == 0)
      fail("no uncontended request was measured");
    $display("FIGURE tap_latency_cycles %0d", latency_worst);
  endtask

  task automatic run_case(input string name);
    pace_after_commit = 1'b0;
    detector_mode = DETECTOR_SPACED;
    drt_ready_mode = READY_RANDOM;
    tap_ready_mode = READY_RANDOM;
    ready_percent = 80;
    case_flow(name);
    print_case_figures(1'b0);
  endtask

  // Case rounding needs a fresh start, so its burst is numbered 0. The reset between the cases also
  // carries a write that is offered while rst_n is low. Its readies must stay low until the core
  // domain leaves reset, and it must then be served.
  task automatic run_fullscale();
    logic [1:0] response;
    bit aborted;
    run_case("fullscale");

    // rst_n falls while a burst is coming in. 303 chips leave the write pointer of the input queue at
    // 3, not at a multiple of four as whole bursts do, and case rounding must still pass afterwards.
    send_chips(-1, 303, -1, aborted);
    if (aborted)
      fail("the part burst before rst_n was aborted");
    $display("rst_n pulse with 303 chips of a burst taken");
    repeat (4)
      @(negedge clk);
    axi_acquire();
    fork
      core_reset_pulse(16);
      begin
        wait (quiet_axil_check);
        axi_write_raw(REG_WINDOW, 32'd400, 4'hF, response);
      end
    join
    axi_release();
    registers_checked++;
    if (response != OKAY)
      fail($sformatf("write offered during rst_n answered %0d", response));
    expect_read(REG_WINDOW, 32'd400, '1, "write offered during rst_n");
    expect_write(REG_WINDOW, 32'd368, 4'hF, OKAY, "WINDOW back to its reset value");

    repeat (20)
      @(negedge clk);
    check_reset_values(0, 32'h0, "before case rounding");
    run_case("rounding");
  endtask

  task automatic run_reset_core();
    logic [31:0] data;
    logic [1:0] response;
    logic [1:0] inflight_response;
    longint inflight_cycle;
    bit inflight_done;
    int trigger;
    int serial;
    bit aborted;

    detector_mode = DETECTOR_STREAM;
    detector_measure = 1'b0;
    drt_ready_mode = READY_RANDOM;
    ready_percent = 50;
    fork
      case_flow("reset_core_a");
    join_none
    @(negedge clk);
    trigger = case_bursts >= 2 ? case_bursts - 2 : 0;
    while (!(bursts_drained == trigger && drain_queue.size() > 0 && drain_chip >= 300
             && (case_bursts < 2 || burst_started(trigger + 1))))
      @(negedge clk);
    $display("rst_n pulse with burst %0d draining (%0d chips out), burst %0d in processing, %0d requests open",
             trigger, drain_chip, trigger + 1, request_code.size());
    if (request_code.size() == 0)
      fail("no answer in flight when rst_n fell");

    // Park the case flow and the poller
    case_abort = 1'b1;
    while (case_running)
      @(negedge clk);
    stop_poller();

    // A coefficient read that waits for the correlator's free cycle when rst_n falls
    axi_acquire();
    axi_read_raw(REG_COEF + 12'h010, data, response);
    axi_read_address(REG_COEF + 12'h014);
    inflight_done = 1'b0;
    fork
      begin
        axi_read_response(REG_COEF + 12'h014, data, inflight_response);
        inflight_cycle = cycle;
        inflight_done = 1'b1;
      end
    join_none
    detector_stop = 1'b1;
    core_reset_pulse(12);

    // First cycle after the reset: a chip, a request and an AXI4-Lite access
    fork
      send_framing_error(1, 0);
      begin
        issue_request(11'b00_0_00000_000, serial, aborted);
        treq_valid = 1'b0;
      end
      begin
        axi_read_raw(REG_CTRL, data, response);
        registers_checked++;
        if (response != OKAY || data != 32'h0000_0F00)
          fail($sformatf("first access after rst_n: CTRL 0x%08h (%0d)", data, response));
      end
    join
    while (!inflight_done)
      @(negedge clk);
    protocol_checks++;
    if (inflight_cycle > reset_acted_cycle && inflight_response != SLVERR)
      fail($sformatf("coefficient read taken before rst_n answered %0d after the reset", inflight_response));
    else if (inflight_cycle <= reset_acted_cycle)
      $display("note: the coefficient read was answered before the reset acted");
    while (!detector_idle)
      @(negedge clk);
    detector_stop = 1'b0;
    wait_answers_done();
    axi_release();
    repeat (20)
      @(negedge clk);
    check_reset_values(1, 32'h2, "after rst_n");
    expect_write(REG_IRQ_STATUS, 32'h2, 4'hF, OKAY, "FRAMING clear");
    expect_read(REG_IRQ_STATUS, 32'h0, '1, "after rst_n");

    case_abort = 1'b0;
    detector_mode = DETECTOR_SPACED;
    detector_measure = 1'b1;
    drops_expected = 1;
    case_flow("reset_core_b");
    print_case_figures(1'b0);
  endtask

  task automatic run_reset_axil();
    logic [31:0] data;
    logic [31:0] old_word;
    logic [31:0] new_word;
    logic [1:0] response;
    int bank;
    int index;
    int last;
    bit address_done;
    bit data_done;

    detector_mode = DETECTOR_SPACED;
    drt_ready_mode = READY_RANDOM;
    tap_ready_mode = READY_RANDOM;
    fork
      case_flow("basic");
    join_none
    @(negedge clk);
    last = case_bursts - 1;
    while (!(bursts_sent > last && burst_started(last)))
      @(negedge clk);
    while (cycle < last_chip_cycle[last] + 2000)
      @(negedge clk);

    // Coefficient word in a bank that no cell names
    bank = 3;
    for (int b = 0; b < 4; b++)
      if (shadow_cell_cfg[0][5:4] != 2'(b) && shadow_cell_cfg[1][5:4] != 2'(b) && shadow_cell_cfg[2][5:4] != 2'(b))
        bank = b;
    index = 128 * bank + 77;
    old_word = shadow_coef[index];
    new_word = ~old_word;

    // R6: axil_rst_n while the write waits for the free cycle, which the read before it has just used
    axi_acquire();
    axi_read_raw(REG_COEF + 12'(4 * index), data, response);
    registers_checked++;
    if (response != OKAY || data != old_word)
      fail($sformatf("coefficient %0d reads 0x%08h (%0d), expected 0x%08h", index, data, response, old_word));
    offer_write(REG_COEF + 12'(4 * index), new_word);
    axil_rst_n = 1'b0;
    axil_reset_window = 1'b1;
    repeat (6)
      @(negedge clk);
    axil_rst_n = 1'b1;
    @(posedge axil_clk);
    @(posedge axil_clk);
    @(negedge clk);
    axil_reset_window = 1'b0;
    axi_write_raw(REG_CELL + 12'h044, 32'h0001_2345, 4'hF, response);
    registers_checked++;
    if (response != OKAY)
      fail($sformatf("first write after axil_rst_n answered %0d", response));
    else
      void'(shadow_write(REG_CELL + 12'h044, 32'h0001_2345, 4'hF));
    axi_read_raw(REG_CELL + 12'h044, data, response);
    registers_checked++;
    if (response != OKAY || data != 32'h0001_2345)
      fail($sformatf("THRESHOLD(2) reads 0x%08h (%0d) after the write following axil_rst_n", data, response));
    axi_read_raw(REG_COEF + 12'(4 * index), data, response);
    registers_checked++;
    if (response != OKAY || (data != old_word && data != new_word))
      fail($sformatf("coefficient %0d reads 0x%08h (%0d) after axil_rst_n, expected 0x%08h or 0x%08h",
                     index, data, response, old_word, new_word));
    else begin
      if (data == old_word)
        $display("the coefficient write held across axil_rst_n was dropped");
      else
        $display("the coefficient write held across axil_rst_n had completed");
      shadow_coef[index] = data;
    end
    axi_release();

    // axil_rst_n low over one edge only, with the next held coefficient write dropped by it and a
    // THRESHOLD write offered as the input rises. The slave stays in reset until the second edge.
    index = 128 * bank + 78;
    old_word = shadow_coef[index];
    new_word = ~old_word;
    axi_acquire();
    axi_read_raw(REG_COEF + 12'(4 * index), data, response);
    registers_checked++;
    if (response != OKAY || data != old_word)
      fail($sformatf("coefficient %0d reads 0x%08h (%0d), expected 0x%08h", index, data, response, old_word));
    offer_write(REG_COEF + 12'(4 * index), new_word);
    axil_rst_n = 1'b0;
    axil_reset_window = 1'b1;
    @(posedge axil_clk);
    @(negedge clk);
    axil_rst_n = 1'b1;
    s_axil_awaddr = REG_CELL + 12'h024;
    s_axil_wdata = 32'h0002_4680;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    for (int edge_count = 1; edge_count <= 2; edge_count++) begin
      @(posedge axil_strobe);
      protocol_checks++;
      if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0)
        fail($sformatf("AXI4-Lite ready high at axil_clk edge %0d after axil_rst_n rose", edge_count));
    end
    @(negedge clk);
    axil_reset_window = 1'b0;
    axi_write_raw(REG_CELL + 12'h024, 32'h0002_4680, 4'hF, response);
    registers_checked++;
    if (response != OKAY)
      fail($sformatf("write offered as a short axil_rst_n ended answered %0d", response));
    else
      void'(shadow_write(REG_CELL + 12'h024, 32'h0002_4680, 4'hF));
    axi_read_raw(REG_CELL + 12'h024, data, response);
    registers_checked++;
    if (response != OKAY || data != shadow_threshold[1])
      fail($sformatf("THRESHOLD(1) reads 0x%08h (%0d) after a short axil_rst_n, expected 0x%08h", data, response,
                     shadow_threshold[1]));
    axi_read_raw(REG_COEF + 12'(4 * index), data, response);
    registers_checked++;
    if (response != OKAY || (data != old_word && data != new_word))
      fail($sformatf("coefficient %0d reads 0x%08h (%0d) after a short axil_rst_n, expected 0x%08h or 0x%08h",
                     index, data, response, old_word, new_word));
    else
      shadow_coef[index] = data;
    axi_release();

    while (case_running)
      @(negedge clk);
    print_case_figures(1'b0);

    // Whole coefficient memory, and the settings, read back once idle
    for (int i = 0; i < 512; i++) begin
      axi_read(REG_COEF + 12'(4 * i), data, response);
      registers_checked++;
      if (response != OKAY || data != shadow_coef[i])
        fail($sformatf("coefficient %0d reads 0x%08h (%0d), expected 0x%08h", i, data, response, shadow_coef[i]));
    end
    for (int c = 0; c < 3; c++) begin
      expect_read(REG_CELL + 12'(32 * c), shadow_cell_cfg[c], '1, "settings after axil_rst_n");
      expect_read(REG_CELL + 12'(32 * c + 4), shadow_threshold[c], '1, "settings after axil_rst_n");
    end

    // R7: W two cycles behind AW with rst_n pulsed between them
    axi_acquire();
    @(negedge clk);
    s_axil_awaddr = REG_CELL + 12'h024;
    s_axil_wdata = 32'h00AB_CDEF;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b0;
    @(posedge axil_clk);
    @(negedge clk);
    rst_n = 1'b0;
    core_reset_window = 1'b1;
    @(posedge clk);
    @(posedge clk);
    core_state_cleared();
    @(negedge clk);
    s_axil_wvalid = 1'b1;
    rst_n = 1'b1;
    @(posedge clk);
    @(posedge clk);
    @(negedge clk);
    core_reset_window = 1'b0;
    address_done = 1'b0;
    data_done = 1'b0;
    while (!(address_done && data_done)) begin
      @(posedge axil_strobe);
      address_done = address_done || s_axil_awready;
      data_done = data_done || s_axil_wready;
      @(negedge clk);
      if (address_done)
        s_axil_awvalid = 1'b0;
      if (data_done)
        s_axil_wvalid = 1'b0;
      if (cycle > watchdog_deadline - 10)
        break;
    end
    forever begin
      @(posedge axil_strobe);
      if (s_axil_bvalid && s_axil_bready)
        break;
    end
    response = s_axil_bresp;
    @(negedge clk);
    registers_checked++;
    if (response != OKAY)
      fail($sformatf("write offered across the rst_n pulse answered %0d", response));
    axi_write_raw(REG_CELL + 12'h044, 32'h0000_7777, 4'hF, response);
    registers_checked++;
    if (response != OKAY)
      fail($sformatf("write after the rst_n pulse answered %0d", response));
    axi_release();
    expect_read(REG_CELL + 12'h024, 32'h00AB_CDEF, '1, "R7 write across rst_n");
    expect_read(REG_CELL + 12'h044, 32'h0000_7777, '1, "R7 write after rst_n");
    expect_read(REG_CTRL, 32'h0000_0F00, '1, "settings after rst_n");
    expect_read(REG_CELL, 32'h0000_2000, '1, "settings after rst_n");
  endtask

  task automatic run_protocol();
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
    int serial;
    logic [11:0] unmapped [7];
    int accepted;
    bit stall_done;

    axi_ready_mode = READY_RANDOM;
    ready_percent = 70;
    check_reset_values(0, 32'h0, "after reset");

    // Unmapped offsets, reserved bits, strobes and WINDOW limits
    unmapped = '{12'h028, 12'h0FC, 12'h118, 12'h11C, 12'h160, 12'h200, 12'h7FC};
    foreach (unmapped[i]) begin
      axi_read(unmapped[i], data, response);
      registers_checked++;
      if (response != SLVERR || data != 0)
        fail($sformatf("read of unmapped 0x%03h: 0x%08h (%0d)", unmapped[i], data, response));
      expect_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, SLVERR, "unmapped write");
    end
    check_reset_values(0, 32'h0, "after unmapped writes");
    expect_write(REG_CTRL, 32'hFFFF_FFFF, 4'hF, OKAY, "CTRL");
    expect_read(REG_CTRL, 32'h0000_1F03, '1, "CTRL reserved bits");
    expect_write(REG_CTRL, 32'h0000_0F00, 4'hF, OKAY, "CTRL");
    expect_write(REG_CELL + 12'h024, 32'h1234_5678, 4'hF, OKAY, "THRESHOLD(1)");
    expect_write(REG_CELL + 12'h024, 32'hAABB_CCDD, 4'h5, OKAY, "THRESHOLD(1) strobes");
    expect_read(REG_CELL + 12'h024, 32'h12BB_56DD, '1, "THRESHOLD(1) strobes");
    expect_write(REG_CELL + 12'h024, 32'h0, 4'hF, OKAY, "THRESHOLD(1)");
    expect_write(REG_WINDOW, 32'd737, 4'hF, SLVERR, "WINDOW above 736");
    expect_read(REG_WINDOW, 32'd368, '1, "WINDOW after a refused write");
    expect_write(REG_WINDOW, 32'h3FF, 4'hF, SLVERR, "WINDOW above 736");
    expect_write(REG_WINDOW, 32'd736, 4'hF, OKAY, "WINDOW 736");
    expect_read(REG_WINDOW, 32'd736, '1, "WINDOW 736");
    expect_write(REG_WINDOW, 32'd368, 4'hF, OKAY, "WINDOW restore");
    expect_irq(1'b0, "irq at rest");

    // Requests before any commit
    case_bursts = 0;
    for (int cell_index = 0; cell_index < 4; cell_index++) begin
      issue_request({2'(cell_index), 1'(cell_index), 5'(7 * cell_index), 3'(cell_index)}, serial, aborted);
      treq_valid = 1'b0;
    end
    wait_answers_done();

    load_case("basic");
    flow_reset_state();
    extend_watchdog(400000);
    load_coefficients();
    expect_write(REG_IRQ_ENABLE, 32'h2, 4'hF, OKAY, "IRQ_ENABLE");
    write_settings(0);
    snapshot_enable[0] = shadow_enables();
    fork
      poll_loop();
    join_none
    detector_mode = DETECTOR_SPACED;
    detector_gap = 40;
    tap_ready_mode = READY_RANDOM;
    fork
      detector_loop();
    join_none

    // Early smp_last
    send_framing_error(100, 99);
    repeat (16)
      @(negedge clk);
    expect_read(REG_DROP_COUNT, 32'd1, '1, "early smp_last");
    expect_read(REG_IRQ_STATUS, 32'h2, '1, "early smp_last");
    expect_irq(1'b1, "FRAMING enabled");
    expect_write(REG_IRQ_STATUS, 32'h2, 4'hF, OKAY, "FRAMING clear");
    expect_irq(1'b0, "FRAMING cleared");

    // Bursts faster than the slot rate while nothing drains
    drt_ready_mode = READY_LOW;
    send_burst(0, aborted);
    wait_until_started(0);
    write_settings(1);
    snapshot_enable[1] = shadow_enables();
    expect_write(REG_IRQ_ENABLE, 32'h3, 4'hF, OKAY, "IRQ_ENABLE");

    // Late smp_last: chip 864 without it, discarded through the next smp_last
    send_framing_error(CHIPS + 20, CHIPS + 19);
    repeat (16)
      @(negedge clk);
    expect_read(REG_DROP_COUNT, 32'd2, '1, "late smp_last");
    expect_write(REG_IRQ_STATUS, 32'h2, 4'hF, OKAY, "FRAMING clear");
    send_burst(1, aborted);
    wait_until_committed(2);
    repeat (2000)
      @(negedge clk);

    // Both buffers held: the next burst waits for the drain
    fork
      send_framing_error(3, 2);
    join_none
    repeat (3000)
      @(negedge clk);
    protocol_checks++;
    if (first_chip_taken)
      fail("a chip was taken while both buffers waited to drain");
    drt_ready_mode = READY_RANDOM;
    while (bursts_drained < 2)
      @(negedge clk);
    repeat (200)
      @(negedge clk);
    protocol_checks++;
    if (!first_chip_taken)
      fail("the waiting burst was not taken after the drain");
    expect_read(REG_DROP_COUNT, 32'd3, '1, "burst after the drain");
    expect_write(REG_IRQ_STATUS, 32'h2, 4'hF, OKAY, "FRAMING clear");

    // Long stall on tap_ready
    while (detector_done_gen < 1)
      @(negedge clk);
    stop_joint_detector();
    tap_ready_mode = READY_LOW;
    treq_ready_seen_low = 1'b0;
    accepted = 0;
    stall_done = 1'b0;
    fork
      begin
        for (int i = 0; i < 200 && !treq_ready_seen_low; i++) begin
          issue_request(pick_request(1, i, 1'b0), serial, aborted);
          accepted++;
        end
        treq_valid = 1'b0;
        stall_done = 1'b1;
      end
    join_none
    repeat (5000)
      @(negedge clk);
    protocol_checks++;
    if (!treq_ready_seen_low)
      fail("treq_ready stayed high through a long stall on tap_ready");
    if (treq_ready)
      fail("treq_ready high with the answer buffer full");
    tap_ready_mode = READY_RANDOM;
    while (!stall_done)
      @(negedge clk);
    $display("requests taken while tap_ready was held low: %0d", accepted - 1);
    tap_ready_mode = READY_RANDOM;
    wait_answers_done();
    zero_requests(1);
    wait_answers_done();

    stop_poller();
    drops_expected = 3;
    case_checks();
    print_case_figures(1'b0);
  endtask

  // Requests around derotation, the commit and pass 2
  task automatic run_requests();
    longint reference;
    longint first_commit;
    longint polled;
    longint start;
    int serial;
    bit aborted;
    int index;
    int old_after_commit;
    bit aborted_burst;

    pace_after_commit = 1'b1;
    load_case("basic");
    if (case_bursts < 2)
      fail("the requests run needs a case of two bursts");
    case_bursts = 2;
    use_joint_detector = 1'b0;

    for (int round = 0; round < 2; round++) begin
      if (round == 1) begin
        core_reset_pulse(10);
        load_case("basic");
        case_bursts = 2;
      end
      flow_reset_state();
      extend_watchdog(200000);
      poll_gap = 4;
      load_coefficients();
      fork
        poll_loop();
      join_none
      write_settings(0);
      snapshot_enable[0] = shadow_enables();
      send_burst(0, aborted_burst);
      wait_until_started(0);
      write_settings(1);
      snapshot_enable[1] = shadow_enables();
      wait_until_committed(1);
      first_commit = commit_cycle[0] - last_chip_cycle[0];
      for (int j = 0; j < case_requests; j++)
        measured_request(case_request_list[j], 1'b1);
      send_burst(1, aborted_burst);
      start = last_chip_cycle[1];

      if (round == 0) begin
        // Spaced requests with CONTENDED_COUNT around each, then back to back on an idle port
        index = 0;
        while (commits_seen < 2 && cycle < start + first_commit - 300) begin
          measured_request(pick_request(0, index, 1'b0), 1'b1);
          index++;
        end
        $display("%0d spaced requests during the processing of burst 1", index);
        while (commits_seen < 2) begin
          wait_port_idle();
          issue_request(pick_request(0, index, 1'b0), serial, aborted);
          treq_valid = 1'b0;
          index++;
        end
        for (int i = 0; i < 20; i++) begin
          wait_port_idle();
          issue_request(pick_request(1, i, 1'b0), serial, aborted);
          treq_valid = 1'b0;
        end
        wait_answers_done();
        for (int s = 0; s < next_serial; s++)
          if (matched_gen_of.exists(s) && matched_gen_of[s] == 1 && latency_of.exists(s)) begin
            latency_measured++;
            if (latency_of[s] > latency_worst)
              latency_worst = latency_of[s];
            if (latency_of[s] > LATENCY_LIMIT)
              fail($sformatf("request %0d after the commit: first beat after %0d cycles", s, latency_of[s]));
          end
        for (int s = 0; s < next_serial; s++)
          if (matched_gen_of.exists(s) && matched_gen_of[s] == 0 && s + 1 < next_serial
              && matched_gen_of.exists(s + 1) && matched_gen_of[s + 1] != 0)
            $display("requests %0d and %0d on an idle port were taken %0d cycles apart across the commit, the second with latency %0d",
                     s, s + 1, handshake_of[s + 1] - handshake_of[s], latency_of[s + 1]);
        reference = commit_cycle[1] - start;
        $display("burst 1 without polling: commit seen %0d cycles after its last chip", reference);
      end
      else begin
        // One antenna polled every four cycles until the commit, with answers held over it
        index = 0;
        old_after_commit = 0;
        fork
          begin
            while (cycle < start + reference - 300 && commits_seen < 2)
              @(negedge clk);
            tap_ready_mode = READY_LOW;
            while (commits_seen < 2 && cycle < start + reference + COMMIT_MARGIN + 2000)
              @(negedge clk);
            repeat (50)
              @(negedge clk);
            tap_ready_mode = READY_HIGH;
          end
        join_none
        while (commits_seen < 2 && cycle < start + reference + COMMIT_MARGIN + 2000) begin
          issue_request(pick_request(0, index, 1'b1), serial, aborted);
          treq_valid = 1'b0;
          index++;
          while (cycle < last_request_cycle + 4)
            @(negedge clk);
        end
        tap_ready_mode = READY_HIGH;
        wait_answers_done();
        polled = commit_cycle[1] - start;
        for (int s = 0; s < next_serial; s++)
          if (matched_gen_of.exists(s) && matched_gen_of[s] == 0 && answer_end_cycle.exists(s)
              && answer_end_cycle[s] > commit_cycle[1])
            old_after_commit++;
        $display("burst 1 polled with %0d requests, one taken every %0.1f cycles: commit seen %0d cycles after its last chip (%0d without polling), %0d answers of the old generation finished after it",
                 index, real'(polled) / real'(index), polled, reference, old_after_commit);
        protocol_checks++;
        if (commits_seen < 2 || polled > reference + COMMIT_MARGIN)
          fail($sformatf("commit under polling came %0d cycles after the last chip, bound %0d", polled, reference + COMMIT_MARGIN));
        if (old_after_commit == 0)
          fail("no answer of the old generation was in flight at the commit");
      end

      for (int j = 0; j < case_requests; j++)
        measured_request(case_request_list[case_requests + j], 1'b1);
      while (bursts_drained < 2)
        @(negedge clk);
      stop_poller();
      case_checks();
      print_case_figures(1'b0);
    end
  endtask

  // Coefficient write against the start of a burst
  localparam int RACE_BURSTS = 9;
  localparam int RACE_WRITE_WAIT = 16;
  localparam int RACE_FIRST_DELAY = 13;
  localparam int RACE_WORD = 5;
  localparam int RACE_IMPULSE = 10;
  localparam logic [31:0] RACE_COEF = 32'h0000_4000;
  localparam logic [31:0] RACE_THRESHOLD = 32'd1_000_000;
  localparam logic [31:0] RACE_SIGNIFICANT = 32'h0002_0002;

  function automatic longint clamp(input longint value, input longint low, input longint high);
    return value < low ? low : value > high ? high : value;
  endfunction

  // One antenna's chip after derotation by phase 0, whose phasor is (32765, 3), and the drain
  function automatic logic [23:0] drain_at_phase_zero(input logic [23:0] chip);
    longint stored_i;
    longint stored_q;
    longint rotated_i;
    longint rotated_q;
    stored_i = 8 * longint'($signed(chip[11:0]));
    stored_q = 8 * longint'($signed(chip[23:12]));
    rotated_i = clamp((stored_i * 32765 - stored_q * 3 + 16384) >>> 15, -32768, 32767);
    rotated_q = clamp((stored_i * 3 + stored_q * 32765 + 16384) >>> 15, -32768, 32767);
    return {12'(clamp((rotated_q + 4) >>> 3, -2048, 2047)), 12'(clamp((rotated_i + 4) >>> 3, -2048, 2047))};
  endfunction

  // Random chips around a window that is zero but for one impulse on both antennas
  function automatic void make_race_burst(input int burst);
    logic [47:0] chip;
    for (int i = 0; i < CHIPS; i++) begin
      if (i == 368 + RACE_IMPULSE)
        chip = {12'd0, 12'd1024, 12'd0, 12'd1024};
      else if (i >= 368 && i < 368 + 128)
        chip = '0;
      else
        chip = {$urandom, $urandom};
      case_chips[burst * CHIPS + i] = chip;
      case_drained[burst * CHIPS + i] = {drain_at_phase_zero(chip[47:24]), drain_at_phase_zero(chip[23:0])};
    end
  endfunction

  task automatic send_last_chip(input int burst);
    bit reported;
    reported = 1'b0;
    smp_data = case_chips[burst * CHIPS + CHIPS - 1];
    smp_last = 1'b1;
    smp_valid = 1'b1;
    forever begin
      @(posedge strobe);
      if (smp_ready)
        break;
      if (!reported)
        fail($sformatf("smp_ready low at the last chip of burst %0d", burst));
      reported = 1'b1;
      @(negedge clk);
    end
    chip_cycle = cycle;
    @(negedge clk);
    smp_valid = 1'b0;
    smp_last = 1'b0;
    last_chip_cycle[burst] = chip_cycle;
    drain_queue.push_back(burst);
    bursts_sent = burst + 1;
  endtask

  // The write to cell 0's bank is offered at a fixed axil_clk edge and the last chip chip_delay
  // cycles after it, so one step of the delay moves the burst start by one clk cycle
  task automatic race_write(input int burst, input int chip_delay, output logic [1:0] response);
    bit aborted;
    send_chips(burst, CHIPS - 1, -1, aborted);
    axi_acquire();
    @(posedge axil_clk);
    @(negedge clk);
    fork
      begin
        repeat (RACE_WRITE_WAIT)
          @(negedge clk);
        axi_write_raw(REG_COEF + 12'(4 * RACE_WORD), RACE_COEF, 4'hF, response);
      end
      begin
        repeat (chip_delay)
          @(negedge clk);
        send_last_chip(burst);
      end
    join
    axi_release();
  endtask

  task automatic run_bank_race();
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] held_offset;
    logic [31:0] held_angle;
    logic [1:0] response;
    logic [1:0] read_response;
    longint lead;
    int refused;
    int accepted;

    case_name = "bank_race";
    case_bursts = RACE_BURSTS;
    case_requests = 0;
    flow_reset_state();
    extend_watchdog(40000 * RACE_BURSTS + 20000);
    drt_ready_mode = READY_RANDOM;
    ready_percent = 80;

    // Cell 0 alone on a cleared bank 0, no serving cell
    for (int i = 0; i < 128; i++)
      expect_write(REG_COEF + 12'(4 * i), 32'h0, 4'hF, OKAY, "bank 0 cleared");
    expect_read(REG_COEF + 12'(4 * RACE_WORD), 32'h0, '1, "bank 0 cleared");
    expect_write(REG_CTRL, 32'h0000_0F03, 4'hF, OKAY, "CTRL");
    expect_write(REG_CELL + 12'h004, RACE_THRESHOLD, 4'hF, OKAY, "THRESHOLD(0)");
    expect_write(REG_CELL, 32'h0000_2001, 4'hF, OKAY, "CELL_CFG(0)");
    held_offset = 32'h0;
    held_angle = 32'h0;
    refused = 0;
    accepted = 0;

    for (int burst = 0; burst < RACE_BURSTS; burst++) begin
      make_race_burst(burst);
      race_write(burst, RACE_FIRST_DELAY + burst, response);
      lead = write_taken_cycle - last_chip_cycle[burst];
      registers_checked++;
      if (response == OKAY)
        accepted++;
      else if (response == SLVERR)
        refused++;
      else
        fail($sformatf("burst %0d: coefficient write answered %0d", burst, response));

      // An accepted write is in the memory and in both passes, a refused one nowhere
      expected = response == OKAY ? RACE_COEF : 32'h0;
      axi_read(REG_COEF + 12'(4 * RACE_WORD), data, read_response);
      registers_checked++;
      if (read_response != OKAY || data != expected)
        fail($sformatf("burst %0d: coefficient %0d reads 0x%08h (%0d) after a write answered %0d, expected 0x%08h",
                       burst, RACE_WORD, data, read_response, response, expected));
      $display("burst %0d: write taken %0d cycles after the last chip and answered %0d after %0d cycles",
               burst, lead, response, write_answered_cycle - write_taken_cycle);

      forever begin
        axi_read(REG_BURST_COUNT, data, read_response);
        if (data > 32'(burst))
          break;
        repeat (64)
          @(negedge clk);
      end
      commit_cycle[burst] = cycle;
      commits_seen = burst + 1;
      estimates_checked++;
      if (data != 32'(burst + 1))
        fail($sformatf("burst %0d: BURST_COUNT %0d after its commit", burst, data));

      expected = response == OKAY ? RACE_SIGNIFICANT : 32'h0;
      for (int c = 0; c < 3; c++)
        for (int r = 0; r < 4; r++) begin
          axi_read(REG_CELL + 12'(32 * c + 8 + 4 * r), data, read_response);
          estimates_checked++;
          if (read_response != OKAY)
            fail($sformatf("burst %0d cell %0d %s answered %0d", burst, c, estimate_name(r), read_response));
          else if (c > 0 && data != 32'h0)
            fail($sformatf("burst %0d: disabled cell %0d %s 0x%08h", burst, c, estimate_name(r), data));
          else if (c == 0 && r == 3 && data != expected)
            fail($sformatf("burst %0d: SIGNIFICANT(0) 0x%08h after a write answered %0d, expected 0x%08h",
                           burst, data, response, expected));
          else if (c == 0 && r == 0 && response != OKAY && data != held_offset)
            fail($sformatf("burst %0d: OFFSET(0) 0x%08h with no significant tap, expected it held at 0x%08h",
                           burst, data, held_offset));
          else if (c == 0 && r == 1 && response != OKAY && data != held_angle)
            fail($sformatf("burst %0d: ANGLE(0) 0x%08h with no significant tap, expected it held at 0x%08h",
                           burst, data, held_angle));
          else if (c == 0 && r == 2 && response != OKAY && data != 32'h0)
            fail($sformatf("burst %0d: TURN(0) 0x%08h with no significant tap", burst, data));
          if (c == 0 && r == 0)
            held_offset = data;
          if (c == 0 && r == 1)
            held_angle = data;
        end
      axi_read(REG_STATUS, data, read_response);
      registers_checked++;
      if (data[4:2] != {1'b1, 2'(burst)})
        fail($sformatf("burst %0d committed: STATUS 0x%08h, expected TAG %0d and SERVED", burst, data, burst % 4));

      if (response == OKAY)
        expect_write(REG_COEF + 12'(4 * RACE_WORD), 32'h0, 4'hF, OKAY, "coefficient cleared after the commit");
    end

    while (bursts_drained < RACE_BURSTS)
      @(negedge clk);
    $display("%0d coefficient writes refused and %0d accepted around the start of a burst", refused, accepted);
    protocol_checks++;
    if (refused == 0 || accepted == 0)
      fail("the coefficient writes never straddled the start of a burst");
    if (drained_checked != RACE_BURSTS * CHIPS)
      fail($sformatf("%0d chips drained, expected %0d", drained_checked, RACE_BURSTS * CHIPS));
    print_case_figures(1'b0);
  endtask

  // Main
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_root));
    shadow_reset();
    initial_reset();
    case (test_name)
      "workload": run_workload();
      "offsets": run_case("offsets");
      "smoothing": run_case("smoothing");
      "seeding": run_case("seeding");
      "fullscale": run_fullscale();
      "fade": run_case("fade");
      "reset_core": run_reset_core();
      "reset_axil": run_reset_axil();
      "protocol": run_protocol();
      "requests": run_requests();
      "bank_race": run_bank_race();
      "threshold": run_case("threshold");
      default: fail({"unknown test ", test_name});
    endcase
    repeat (10)
      @(negedge clk);
    finish_run();
  end

endmodule
