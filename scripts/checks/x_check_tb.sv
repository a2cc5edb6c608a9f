// Control outputs of the top netlist after reset, from an unknown start
`timescale 1ns/1ps

module x_check_tb;

  localparam real AXIL_HALF = 16.666 / 2;
  localparam int RESET_CORE_CYCLES = 16;
  localparam int CHECK_CORE_CYCLES = 700;

  logic core_clk = 1'b0;
  logic axil_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic axil_rst_n = 1'b0;

  // Valid inputs idle and ready inputs high, data left unknown
  logic s_evt_tvalid = 1'b0;
  logic [127:0] s_evt_tdata = 'x;
  logic m_pix_tready = 1'b1;
  logic sync_frame = 1'b0;
  logic sync_line = 1'b0;
  logic s_axil_awvalid = 1'b0;
  logic [11:0] s_axil_awaddr = 'x;
  logic s_axil_wvalid = 1'b0;
  logic [31:0] s_axil_wdata = 'x;
  logic [3:0] s_axil_wstrb = 'x;
  logic s_axil_bready = 1'b1;
  logic s_axil_arvalid = 1'b0;
  logic [11:0] s_axil_araddr = 'x;
  logic s_axil_rready = 1'b1;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [8:0] scan_in = 'x;

  wire s_evt_tready;
  wire m_pix_tvalid;
  wire [63:0] m_pix_tdata;
  wire m_pix_tlast;
  wire [7:0] m_pix_tuser;
  wire s_axil_awready;
  wire s_axil_wready;
  wire s_axil_bvalid;
  wire [1:0] s_axil_bresp;
  wire s_axil_arready;
  wire s_axil_rvalid;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire [8:0] scan_out;

  edu_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .axil_clk(axil_clk),
    .axil_rst_n(axil_rst_n),
    .s_evt_tvalid(s_evt_tvalid),
    .s_evt_tready(s_evt_tready),
    .s_evt_tdata(s_evt_tdata),
    .m_pix_tvalid(m_pix_tvalid),
    .m_pix_tready(m_pix_tready),
    .m_pix_tdata(m_pix_tdata),
    .m_pix_tlast(m_pix_tlast),
    .m_pix_tuser(m_pix_tuser),
    .sync_frame(sync_frame),
    .sync_line(sync_line),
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
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks
  // The core period is the functional SDC's, given as +period_ns. A run without it stops
  // rather than take a period of its own.
  real core_half;

  initial begin
    real core_period;
    if (!$value$plusargs("period_ns=%f", core_period) || core_period <= 0.0)
      $fatal(1, "X CHECK FAIL: no +period_ns");
    $display("core_clk period: %0.3f ns", core_period);
    core_half = core_period / 2.0;
    forever #(core_half) core_clk = ~core_clk;
  end

  // The AXI4-Lite clock starts a quarter period late so that its edges never meet the core's.
  initial begin
    #(AXIL_HALF / 2);
    forever #(AXIL_HALF) axil_clk = ~axil_clk;
  end

  wire [2:0] core_controls = {s_evt_tready, m_pix_tvalid, m_pix_tlast};
  wire [8:0] axil_controls = {s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp,
                              s_axil_arready, s_axil_rvalid, s_axil_rresp};
  string core_names [3] = '{"s_evt_tready", "m_pix_tvalid", "m_pix_tlast"};
  string axil_names [9] = '{"s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_bresp[1]",
                            "s_axil_bresp[0]", "s_axil_arready", "s_axil_rvalid", "s_axil_rresp[1]",
                            "s_axil_rresp[0]"};

  bit checking = 1'b0;
  int unknown_core = 0;
  int unknown_axil = 0;
  int samples_core = 0;
  int samples_axil = 0;

  // Sampled just before each rising edge of the output's own clock
  always @(negedge core_clk) begin
    if (checking) begin
      samples_core++;
      for (int bit_index = 0; bit_index < 3; bit_index++) begin
        if ($isunknown(core_controls[2 - bit_index])) begin
          if (unknown_core < 10)
            $display("%t: %s is %b", $time, core_names[bit_index], core_controls[2 - bit_index]);
          unknown_core++;
        end
      end
    end
  end

  always @(negedge axil_clk) begin
    if (checking) begin
      samples_axil++;
      for (int bit_index = 0; bit_index < 9; bit_index++) begin
        if ($isunknown(axil_controls[8 - bit_index])) begin
          if (unknown_axil < 10)
            $display("%t: %s is %b", $time, axil_names[bit_index], axil_controls[8 - bit_index]);
          unknown_axil++;
        end
      end
    end
  end

  // Both resets held past their minimum length and released apart
  // Outputs are watched from the end of the reset length on, in reset and after it.
  initial begin
    repeat (RESET_CORE_CYCLES) @(posedge core_clk);
    checking = 1'b1;
    @(negedge axil_clk);
    axil_rst_n = 1'b1;
    repeat (3) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (CHECK_CORE_CYCLES) @(posedge core_clk);
    checking = 1'b0;
    $display("core_clk outputs: %0d samples, %0d unknown", samples_core, unknown_core);
    $display("axil_clk outputs: %0d samples, %0d unknown", samples_axil, unknown_axil);
    if (samples_core == 0 || samples_axil == 0 || unknown_core != 0 || unknown_axil != 0)
      $error("X CHECK FAIL");
    else
      $display("X CHECK PASS");
    $finish;
  end

  initial begin
    #(100us);
    $fatal(1, "X CHECK FAIL: time-out");
  end

endmodule
