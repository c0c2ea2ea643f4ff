// Four-state reset testbench

`timescale 1ns/1ps

module rdch_xreset_tb;

  // Clocks and resets
  logic clk_core;
  logic aclk;
  logic fmt_clk;
  logic [3:0] adc_clk;
  logic core_rst_n;
  logic aresetn;
  logic fmt_rst_n;
  logic [3:0] adc_rst_n;

  // Idle inputs
  logic [63:0] adc_data [4];
  logic s_axi_awvalid;
  logic [11:0] s_axi_awaddr;
  logic s_axi_wvalid;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bready;
  logic s_axi_arvalid;
  logic [11:0] s_axi_araddr;
  logic s_axi_rready;
  logic det_ready;
  logic scan_en;
  logic test_mode;
  logic [23:0] scan_in;

  // Outputs
  wire s_axi_awready;
  wire s_axi_wready;
  wire s_axi_bvalid;
  wire [1:0] s_axi_bresp;
  wire s_axi_arready;
  wire s_axi_rvalid;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire [255:0] det_data;
  wire det_valid;
  wire [23:0] scan_out;

  rdch_top dut (
    .adc_clk0(adc_clk[0]),
    .adc_clk1(adc_clk[1]),
    .adc_clk2(adc_clk[2]),
    .adc_clk3(adc_clk[3]),
    .adc_rst_n0(adc_rst_n[0]),
    .adc_rst_n1(adc_rst_n[1]),
    .adc_rst_n2(adc_rst_n[2]),
    .adc_rst_n3(adc_rst_n[3]),
    .adc_data0(adc_data[0]),
    .adc_data1(adc_data[1]),
    .adc_data2(adc_data[2]),
    .adc_data3(adc_data[3]),
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .aclk(aclk),
    .aresetn(aresetn),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .fmt_clk(fmt_clk),
    .fmt_rst_n(fmt_rst_n),
    .det_data(det_data),
    .det_valid(det_valid),
    .det_ready(det_ready),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Timing of the run
  localparam real CORE_PERIOD = 0.8889;
  localparam real FMT_PERIOD = 1.6;
  localparam real FMT_PHASE = 0.37;
  localparam real ADC_PERIOD = 7.407;
  localparam real CHECK_FROM = 80.0;
  localparam real RELEASE_AT = 200.0;
  localparam int AFTER_CYCLES = 500;

  // Control outputs under check
  // The partition outputs are ports of a hardened level, so they are held to the same rule.
  localparam int CONTROLS = 30;
  string control_name [CONTROLS];
  logic [CONTROLS-1:0] control;

  assign control = {
    s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_bresp,
    s_axi_rvalid, s_axi_rresp, det_valid,
    dut.u_group0.eq_valid, dut.u_group0.coef_resp_valid, dut.u_group0.coef_resp_error,
    dut.u_group0.sts_lock, dut.u_group0.sts_adc_reset,
    dut.u_group1.eq_valid, dut.u_group1.coef_resp_valid, dut.u_group1.coef_resp_error,
    dut.u_group1.sts_lock, dut.u_group1.sts_adc_reset,
    dut.u_group2.eq_valid, dut.u_group2.coef_resp_valid, dut.u_group2.coef_resp_error,
    dut.u_group2.sts_lock, dut.u_group2.sts_adc_reset,
    dut.u_group3.eq_valid, dut.u_group3.coef_resp_valid, dut.u_group3.coef_resp_error,
    dut.u_group3.sts_lock, dut.u_group3.sts_adc_reset
  };

  initial begin
    int index;
    string group_names [5];
    control_name[29] = "s_axi_awready";
    control_name[28] = "s_axi_wready";
    control_name[27] = "s_axi_arready";
    control_name[26] = "s_axi_bvalid";
    control_name[25] = "s_axi_bresp[1]";
    control_name[24] = "s_axi_bresp[0]";
    control_name[23] = "s_axi_rvalid";
    control_name[22] = "s_axi_rresp[1]";
    control_name[21] = "s_axi_rresp[0]";
    control_name[20] = "det_valid";
    group_names = '{"eq_valid", "coef_resp_valid", "coef_resp_error", "sts_lock", "sts_adc_reset"};
    for (int group = 0; group < 4; group++) begin
      for (int port = 0; port < 5; port++) begin
        index = 19 - group * 5 - port;
        control_name[index] = $sformatf("u_group%0d.%s", group, group_names[port]);
      end
    end
  end

  // Core clock and aclk, 2:1 with rising edges together
  initial begin : core_clock
    longint edge_index;
    clk_core = 1'b0;
    aclk = 1'b0;
    edge_index = 0;
    forever begin
      edge_index++;
      #(edge_index * CORE_PERIOD / 2.0 - $realtime);
      if (edge_index % 2 == 1) begin
        clk_core = 1'b1;
        aclk = ~aclk;
      end else begin
        clk_core = 1'b0;
      end
    end
  end

  initial begin : detector_clock
    longint edge_index;
    fmt_clk = 1'b0;
    edge_index = 0;
    forever begin
      edge_index++;
      #(FMT_PHASE + edge_index * FMT_PERIOD / 2.0 - $realtime);
      fmt_clk = ~fmt_clk;
    end
  end

  // Converter clocks, each with its own phase
  for (genvar group = 0; group < 4; group++) begin : g_converter
    initial begin
      longint edge_index;
      real phase;
      phase = 1.3 * group + 0.2;
      adc_clk[group] = 1'b0;
      edge_index = 0;
      forever begin
        edge_index++;
        #(phase + edge_index * ADC_PERIOD / 2.0 - $realtime);
        adc_clk[group] = ~adc_clk[group];
      end
    end
  end

  // Hold every input idle, resets asserted from the start
  initial begin
    core_rst_n = 1'b0;
    aresetn = 1'b0;
    fmt_rst_n = 1'b0;
    adc_rst_n = 4'b0000;
    for (int group = 0; group < 4; group++) begin
      adc_data[group] = 64'd0;
    end
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = 12'd0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = 32'd0;
    s_axi_wstrb = 4'd0;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 12'd0;
    s_axi_rready = 1'b1;
    det_ready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 24'd0;
    $display("[%8.1f ns] xreset: every reset asserted, clocks running", $realtime);
  end

  // Check every control output whenever it settles on a value
  bit checking;
  int unknown_count [CONTROLS];
  int change_count [CONTROLS];
  real first_unknown [CONTROLS];
  logic [CONTROLS-1:0] previous;
  int reported;

  task automatic judge(input bit sampled);
    for (int index = 0; index < CONTROLS; index++) begin
      if (control[index] !== 1'b0 && control[index] !== 1'b1) begin
        if (unknown_count[index] == 0) begin
          first_unknown[index] = $realtime;
        end
        if ((previous[index] === 1'b0 || previous[index] === 1'b1 || unknown_count[index] == 0) && reported < 20) begin
          reported++;
          $display("[%8.1f ns] xreset: %s is %b", $realtime, control_name[index], control[index]);
        end
        unknown_count[index]++;
      end else if (!sampled && control[index] !== previous[index]) begin
        change_count[index]++;
      end
    end
    if (!sampled) begin
      previous = control;
    end
  endtask

  always @(control or checking) begin
    #0.001;
    if (checking) begin
      judge(1'b0);
    end
  end

  // Sample them on every core edge as well, in case a value never changes
  always @(negedge clk_core) begin
    if (checking) begin
      judge(1'b1);
    end
  end

  // Data outputs are shown, not judged
  int data_unknown_rdata;
  int data_unknown_det;
  always @(negedge aclk) begin
    if (checking && $isunknown(s_axi_rdata)) begin
      data_unknown_rdata++;
    end
  end
  always @(negedge fmt_clk) begin
    if (checking && $isunknown(det_data)) begin
      data_unknown_det++;
    end
  end

  // AXI4-Lite accesses, driven on falling aclk edges
  int access_errors;

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    bit address_done;
    bit data_done;
    int cycles;
    @(negedge aclk);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    address_done = 0;
    data_done = 0;
    cycles = 0;
    while (!(address_done && data_done) && cycles < 100) begin
      @(posedge aclk);
      cycles++;
      if (s_axi_awvalid && s_axi_awready === 1'b1) begin
        address_done = 1;
      end
      if (s_axi_wvalid && s_axi_wready === 1'b1) begin
        data_done = 1;
      end
      @(negedge aclk);
      if (address_done) begin
        s_axi_awvalid = 1'b0;
      end
      if (data_done) begin
        s_axi_wvalid = 1'b0;
      end
    end
    while (s_axi_bvalid !== 1'b1 && cycles < 100) begin
      @(posedge aclk);
      cycles++;
    end
    if (cycles >= 100) begin
      access_errors++;
      $display("[%8.1f ns] xreset: write to 0x%03h got no response", $realtime, address);
    end else begin
      $display("[%8.1f ns] xreset: write to 0x%03h answered, bresp %b", $realtime, address, s_axi_bresp);
    end
    @(negedge aclk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_wstrb = 4'h0;
  endtask

  task automatic axi_read(input logic [11:0] address);
    int cycles;
    @(negedge aclk);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    cycles = 0;
    while (s_axi_arready !== 1'b1 && cycles < 100) begin
      @(posedge aclk);
      cycles++;
    end
    @(negedge aclk);
    s_axi_arvalid = 1'b0;
    while (s_axi_rvalid !== 1'b1 && cycles < 100) begin
      @(posedge aclk);
      cycles++;
    end
    if (cycles >= 100) begin
      access_errors++;
      $display("[%8.1f ns] xreset: read of 0x%03h got no response", $realtime, address);
    end else begin
      $display("[%8.1f ns] xreset: read of 0x%03h answered, rresp %b, rdata 0x%08h", $realtime, address,
               s_axi_rresp, s_axi_rdata);
    end
    @(negedge aclk);
  endtask

  // Run the reset sequence
  initial begin
    int failed;
    #(CHECK_FROM);
    previous = control;
    checking = 1'b1;
    $display("[%8.1f ns] xreset: checking %0d control outputs while reset is held", $realtime, CONTROLS);
    $fflush;

    // Release each reset on a falling edge of its own clock
    #(RELEASE_AT - CHECK_FROM);
    @(negedge aclk);
    aresetn = 1'b1;
    @(negedge clk_core);
    core_rst_n = 1'b1;
    @(negedge fmt_clk);
    fmt_rst_n = 1'b1;
    @(negedge adc_clk[0]);
    adc_rst_n[0] = 1'b1;
    @(negedge adc_clk[1]);
    adc_rst_n[1] = 1'b1;
    @(negedge adc_clk[2]);
    adc_rst_n[2] = 1'b1;
    @(negedge adc_clk[3]);
    adc_rst_n[3] = 1'b1;
    $display("[%8.1f ns] xreset: every reset released", $realtime);

    // Run idle after release
    for (int cycle = 1; cycle <= AFTER_CYCLES; cycle++) begin
      @(posedge aclk);
      if (cycle % 100 == 0) begin
        failed = 0;
        for (int index = 0; index < CONTROLS; index++) begin
          failed += unknown_count[index];
        end
        $display("[%8.1f ns] xreset: %0d aclk cycles after release, %0d unknown samples so far", $realtime,
                 cycle, failed);
        $fflush;
      end
    end

    // Make one register write and one read from the reset state
    axi_write(12'h004, 32'h0);
    axi_read(12'h000);

    // Report
    checking = 1'b0;
    failed = 0;
    for (int index = CONTROLS - 1; index >= 0; index--) begin
      if (unknown_count[index] != 0) begin
        failed++;
        $display("xreset: FAIL %-26s unknown in %0d samples, first at %0.1f ns", control_name[index],
                 unknown_count[index], first_unknown[index]);
      end else begin
        $display("xreset: ok   %-26s 0/1 from %0.1f ns to the end, %0d changes", control_name[index], CHECK_FROM,
                 change_count[index]);
      end
    end
    $display("xreset: data outputs, not judged: s_axi_rdata unknown in %0d aclk samples, det_data in %0d fmt_clk samples",
             data_unknown_rdata, data_unknown_det);
    if (access_errors != 0) begin
      failed++;
      $display("xreset: FAIL %0d register accesses got no response", access_errors);
    end
    if (failed == 0) begin
      $display("XRESET PASS %0d control outputs", CONTROLS);
    end else begin
      $display("XRESET FAIL %0d of %0d control outputs unknown after reset", failed, CONTROLS);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(RELEASE_AT + 200.0 + 3.0 * AFTER_CYCLES * CORE_PERIOD);
    $display("XRESET FAIL watchdog");
    $finish;
  end

endmodule
