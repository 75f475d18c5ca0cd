// Control outputs of portlandite after reset, from a start with every register unknown
`timescale 1ns/100fs

module xprop_tb;

  localparam real CLK_HALF_NS = 4.3475;
  localparam int RESET_CYCLES = 16;
  localparam int CHECK_CYCLES = 600;
  localparam int CONTROLS = 20;

  logic clk = 0;
  logic axil_clk = 0;
  logic rst_n = 1'bx;
  logic axil_rst_n = 1'bx;

  // idle inputs
  logic        smp_valid = 0;
  logic [47:0] smp_data = 0;
  logic        smp_last = 0;
  logic        drt_ready = 0;
  logic        treq_valid = 0;
  logic [1:0]  treq_cell = 0;
  logic        treq_antenna = 0;
  logic [4:0]  treq_group = 0;
  logic [2:0]  treq_segment = 0;
  logic        tap_ready = 0;
  logic        s_axil_awvalid = 0;
  logic [11:0] s_axil_awaddr = 0;
  logic        s_axil_wvalid = 0;
  logic [31:0] s_axil_wdata = 0;
  logic [3:0]  s_axil_wstrb = 0;
  logic        s_axil_bready = 0;
  logic        s_axil_arvalid = 0;
  logic [11:0] s_axil_araddr = 0;
  logic        s_axil_rready = 0;
  logic        scan_en = 0;
  logic        test_mode = 0;
  logic [7:0]  scan_in = 0;

  wire        smp_ready;
  wire        drt_valid;
  wire [47:0] drt_data;
  wire        drt_last;
  wire [1:0]  drt_tag;
  wire        treq_ready;
  wire        tap_valid;
  wire [31:0] tap_data;
  wire        tap_last;
  wire [1:0]  tap_tag;
  wire        s_axil_awready;
  wire        s_axil_wready;
  wire        s_axil_bvalid;
  wire [1:0]  s_axil_bresp;
  wire        s_axil_arready;
  wire        s_axil_rvalid;
  wire [31:0] s_axil_rdata;
  wire [1:0]  s_axil_rresp;
  wire        irq;
  wire [7:0]  scan_out;

  portlandite dut (.*);

  // clocks, axil_clk rising on every other clk edge
  initial forever begin
    #(CLK_HALF_NS);
    clk = 1;
    axil_clk = ~axil_clk;
    #(CLK_HALF_NS);
    clk = 0;
  end

  // control outputs
  wire [CONTROLS-1:0] controls = {smp_ready, drt_valid, drt_last, treq_ready, tap_valid, tap_last,
                                  s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready,
                                  s_axil_rvalid, irq, scan_out};
  string names [CONTROLS] = '{"smp_ready", "drt_valid", "drt_last", "treq_ready", "tap_valid", "tap_last",
                              "s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_arready",
                              "s_axil_rvalid", "irq", "scan_out[7]", "scan_out[6]", "scan_out[5]",
                              "scan_out[4]", "scan_out[3]", "scan_out[2]", "scan_out[1]", "scan_out[0]"};

  bit checking = 0;
  int edges = 0;
  int unknown_edges = 0;
  bit [CONTROLS-1:0] reported = 0;

  always @(clk) begin
    if (checking) begin
      edges++;
      if ($isunknown(controls)) begin
        unknown_edges++;
        for (int bit_index = 0; bit_index < CONTROLS; bit_index++) begin
          if (controls[CONTROLS-1-bit_index] !== 1'b0 && controls[CONTROLS-1-bit_index] !== 1'b1
              && !reported[bit_index]) begin
            reported[bit_index] = 1;
            $display("XPROP %s is %b at %0.3f ns", names[bit_index], controls[CONTROLS-1-bit_index], $realtime);
          end
        end
      end
    end
  end

  // reset with both clocks running, then idle
  initial begin
    repeat (2) @(posedge clk);
    $display("XPROP start %0d unknown", $isunknown(controls));
    rst_n = 0;
    axil_rst_n = 0;
    repeat (RESET_CYCLES) @(posedge clk);
    #1;
    rst_n = 1;
    axil_rst_n = 1;
    checking = 1;
    repeat (CHECK_CYCLES) @(posedge clk);
    checking = 0;
    $display("XPROP checked %0d edges, %0d with an unknown output", edges, unknown_edges);
    $finish;
  end

endmodule
