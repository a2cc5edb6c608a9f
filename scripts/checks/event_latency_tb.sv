// Isolated events of every update kind for the latency probe, on the top's RTL
`timescale 1ns/1ps

module event_latency_tb;

  localparam int RESET_CYCLES = 16;
  localparam int EVENT_SPACING = 64;
  localparam int WATCHDOG_CYCLES = 200000;
  localparam int COEFFICIENT = 10;
  localparam int BEST_AMPLITUDE = 200;
  localparam int SECOND_AMPLITUDE = 100;
  localparam int DWELL_SHIFT = 12;
  localparam logic [3:0] WEIGHT = 4'd4;

  real core_period = 7.407;
  real axil_period = 16.666;

  logic core_clk = 1'b0;
  logic axil_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic axil_rst_n = 1'b0;

  logic s_evt_tvalid = 1'b0;
  logic [127:0] s_evt_tdata = '0;
  logic m_pix_tready = 1'b1;
  logic sync_frame = 1'b0;
  logic sync_line = 1'b0;
  logic s_axil_awvalid = 1'b0;
  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_wvalid = 1'b0;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = 4'hF;
  logic s_axil_bready = 1'b1;
  logic s_axil_arvalid = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_rready = 1'b1;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [8:0] scan_in = '0;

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
  initial begin
    if ($value$plusargs("period_ns=%f", core_period)) begin
      $display("core_clk period %0.3f ns", core_period);
    end
    forever #(core_period / 2) core_clk = !core_clk;
  end

  initial forever #(axil_period / 2) axil_clk = !axil_clk;

  // Pin time since the last sync_frame
  int unsigned frame_time = 0;
  int unsigned core_cycles = 0;

  always @(posedge core_clk) begin
    core_cycles <= core_cycles + 1;
    frame_time <= sync_frame ? 1 : frame_time + 1;
  end

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge core_clk);
    $display("LATENCY RUN FAIL: watchdog after %0d core cycles", WATCHDOG_CYCLES);
    $finish;
  end

  task automatic fail(input string reason);
    $display("LATENCY RUN FAIL: %s", reason);
    $finish;
  endtask

  // Register port
  task automatic register_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge axil_clk);
    s_axil_awaddr <= address;
    s_axil_wdata <= data;
    s_axil_awvalid <= 1'b1;
    s_axil_wvalid <= 1'b1;
    do @(posedge axil_clk); while (!(s_axil_awready && s_axil_wready));
    s_axil_awvalid <= 1'b0;
    s_axil_wvalid <= 1'b0;
    do @(posedge axil_clk); while (!s_axil_bvalid);
    if (s_axil_bresp != 2'b00) fail($sformatf("write of 0x%03h answered %0d", address, s_axil_bresp));
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] data);
    @(posedge axil_clk);
    s_axil_araddr <= address;
    s_axil_arvalid <= 1'b1;
    do @(posedge axil_clk); while (!s_axil_arready);
    s_axil_arvalid <= 1'b0;
    do @(posedge axil_clk); while (!s_axil_rvalid);
    if (s_axil_rresp != 2'b00) fail($sformatf("read of 0x%03h answered %0d", address, s_axil_rresp));
    data = s_axil_rdata;
  endtask

  // Each candidate position scores its own element's amplitude, so the two largest amplitudes
  // among the candidates pick the best and the second
  function automatic int position_amplitude(int position);
    case (position)
      0: return 4;
      1: return 1;
      2: return 7;
      3: return 3;
      default: return 5;
    endcase
  endfunction

  task automatic load_tables(input int quad);
    logic [31:0] word;
    for (int position = 0; position < 5; position++) begin
      for (int j = 0; j < 3; j++) begin
        word = '0;
        for (int n = 0; n < 4; n++) begin
          if (4 * j + n == position_amplitude(position)) word[8 * n +: 8] = 8'(COEFFICIENT);
        end
        register_write(12'h400 + 12'(quad) * 12'h100 + 12'(position) * 12'h10 + 12'(j) * 12'h4, word);
      end
    end
    register_write(12'h400 + 12'(quad) * 12'h100 + 12'h060, {8{WEIGHT}});
    register_write(12'h400 + 12'(quad) * 12'h100 + 12'h064, {8{WEIGHT}});
  endtask

  // Events of quadrant 0, mirrored into the others: hit row and column, then the row and column
  // offsets of the best and of the second candidate
  typedef struct {
    string name;
    int row;
    int col;
    int best_dr;
    int best_dc;
    int second_dr;
    int second_dc;
  } pattern_t;

  pattern_t patterns [4] = '{
    '{"best local, second local", 1, 1, 0, 0, -1, 0},
    '{"best local, second remote", 1, 3, 0, 0, 0, 1},
    '{"best remote, second local", 1, 3, 0, 1, 0, 0},
    '{"best remote, second remote", 3, 3, 0, 1, 1, 0}
  };

  function automatic logic [127:0] event_beat(pattern_t pattern, int quad, int timestamp);
    logic [127:0] beat;
    int row_sign;
    int col_sign;
    int row;
    int col;
    row_sign = quad[1] ? -1 : 1;
    col_sign = quad[0] ? -1 : 1;
    row = quad[1] ? 7 - pattern.row : pattern.row;
    col = quad[0] ? 7 - pattern.col : pattern.col;
    beat = '0;
    beat[5:0] = 6'(8 * row + col);
    beat[37:6] = 32'(timestamp);
    beat[38 + 10 * (3 * (row_sign * pattern.best_dr + 1) + col_sign * pattern.best_dc + 1) +: 10] = 10'(BEST_AMPLITUDE);
    beat[38 + 10 * (3 * (row_sign * pattern.second_dr + 1) + col_sign * pattern.second_dc + 1) +: 10] = 10'(SECOND_AMPLITUDE);
    return beat;
  endfunction

  task automatic offer(input logic [127:0] beat);
    @(posedge core_clk);
    s_evt_tvalid <= 1'b1;
    s_evt_tdata <= beat;
    do @(posedge core_clk); while (!s_evt_tready);
    s_evt_tvalid <= 1'b0;
  endtask

  initial begin
    logic [31:0] value;
    int offered;

    // Reset both domains, then wait out the sweep
    repeat (RESET_CYCLES) @(posedge core_clk);
    core_rst_n = 1'b1;
    axil_rst_n = 1'b1;
    do register_read(12'h008, value); while (value[1]);

    // Tables, then enable with the longest dwell, so that the line stays open throughout
    for (int quad = 0; quad < 4; quad++) load_tables(quad);
    register_write(12'h004, 32'h1 | (32'(DWELL_SHIFT) << 8));

    @(posedge core_clk);
    sync_frame <= 1'b1;
    @(posedge core_clk);
    sync_frame <= 1'b0;
    repeat (20) @(posedge core_clk);
    sync_line <= 1'b1;
    @(posedge core_clk);
    sync_line <= 1'b0;
    repeat (100) @(posedge core_clk);

    // One event at a time, each long after the last has written its banks
    offered = 0;
    for (int quad = 0; quad < 4; quad++) begin
      foreach (patterns[index]) begin
        offer(event_beat(patterns[index], quad, frame_time - 8));
        offered++;
        repeat (EVENT_SPACING) @(posedge core_clk);
      end
    end

    register_read(12'h010, value);
    if (value != 32'(offered)) fail($sformatf("EVENTS_IN reads %0d after %0d events", value, offered));
    register_read(12'h014, value);
    if (value != 0) fail($sformatf("EVENTS_DROPPED reads %0d", value));
    register_read(12'h018, value);
    if (value != 0) fail($sformatf("UPDATES_LATE reads %0d", value));
    $display("LATENCY RUN PASS (%0d events in %0d core cycles)", offered, core_cycles);
    $finish;
  end

endmodule
