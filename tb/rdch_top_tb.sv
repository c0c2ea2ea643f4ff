// Top-level testbench

`timescale 1ns/1ps

module rdch_top_tb;

  // Clocks and resets
  logic clk_core;
  logic aclk;
  logic fmt_clk;
  logic [3:0] adc_clk;
  logic core_rst_n;
  logic aresetn;
  logic fmt_rst_n;
  logic [3:0] adc_rst_n;

  // Converter samples
  logic [63:0] adc_data [4];

  // AXI4-Lite
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;

  // Detector stream
  logic [255:0] det_data;
  logic det_valid;
  logic det_ready;

  // Scan, held off
  logic scan_en;
  logic test_mode;
  logic [23:0] scan_in;
  logic [23:0] scan_out;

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

  // Run bookkeeping
  string test_name;
  string case_root;
  string phase_name;
  int checks_passed;
  int checks_failed;
  int failures_shown;
  longint core_cycles;
  bit run_over;
  int rows_minimum;
  bit rows_file_check;

  function automatic void note(input string message);
    $display("[%9.1f ns] %s: %s", $realtime, test_name, message);
  endfunction

  task automatic phase(input string name);
    phase_name = name;
    note(name);
  endtask

  function automatic void check(input bit ok, input string what);
    if (ok) begin
      checks_passed++;
    end else begin
      checks_failed++;
      if (failures_shown < 40) begin
        $display("[%9.1f ns] %s: ERROR %s", $realtime, test_name, what);
      end
      failures_shown++;
    end
  endfunction

  function automatic void fail_now(input string message);
    if (!run_over) begin
      run_over = 1;
      $display("[%9.1f ns] %s: ERROR %s", $realtime, test_name, message);
      $display("FIGURE cycles %0d", core_cycles);
      $display("%0d passed, %0d failed", checks_passed, checks_failed + 1);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void finish_run();
    if (!run_over) begin
      run_over = 1;
      $display("FIGURE cycles %0d", core_cycles);
      $display("%0d passed, %0d failed", checks_passed, checks_failed);
      if (checks_failed == 0 && checks_passed > 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL");
      end
      $finish;
    end
  endfunction

  // Clock periods
  localparam real FMT_PERIOD = 1.6;
  localparam real FMT_PHASE = 0.37;
  localparam real ADC_PERIOD = 7.407;
  real core_period;
  real adc_phase [4];

  // aclk_setup marks the clk_core falling edge just before each aclk rising edge,
  // where the AXI master drives and samples, half a core cycle away from any edge.
  event aclk_setup;

  // core_pause_cycles, when set, holds clk_core (and so aclk) low for that many
  // whole periods after its next falling edge, as a clock stopped upstream would.
  int core_pause_cycles;
  event core_paused;

  initial begin : core_clock
    longint edge_index;
    real delay;
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 0.8889;
      $display("no +period_ns given, clk_core runs at %0.4f ns", core_period);
    end
    clk_core = 1'b0;
    aclk = 1'b0;
    core_cycles = 0;
    core_pause_cycles = 0;
    edge_index = 0;
    delay = 0.0;
    forever begin
      edge_index++;
      #(delay + edge_index * core_period / 2.0 - $realtime);
      if (edge_index % 2 == 1) begin
        clk_core = 1'b1;
        aclk = ~aclk;
        core_cycles++;
      end else begin
        clk_core = 1'b0;
        if (!aclk) begin
          -> aclk_setup;
        end
        if (core_pause_cycles > 0) begin
          delay += core_pause_cycles * core_period;
          core_pause_cycles = 0;
          -> core_paused;
        end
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

  // Converter clocks and drivers
  localparam int ADC_WORDS = 16384;
  logic [64:0] adc_words [0:4*ADC_WORDS-1];
  int adc_word_count [4];
  int adc_index [4];
  bit adc_running [4];
  realtime adc_edge_time [4];

  // A converter that reaches word adc_pause_index holds its clock low for
  // adc_pause_ns more after the falling edge that presents that word, as a
  // converter that stops would.
  int adc_pause_index [4];
  real adc_pause_ns;
  bit adc_paused [4];
  realtime adc_resume_time [4];
  bit case_loaded;
  bit stimulus_exhausted;

  function automatic logic [63:0] converter_word(input int group, input int index);
    logic [64:0] word;
    if (!case_loaded) begin
      return '0;
    end
    if (index >= adc_word_count[group]) begin
      stimulus_exhausted = 1;
      return '0;
    end
    word = adc_words[group * ADC_WORDS + index];
    return word[63:0];
  endfunction

  // Each converter presents word i before its i-th rising edge after release.
  // The index keeps counting through a converter reset, as a real converter would.
  initial begin : converter_clocks
    longint edge_count [4];
    real next_edge [4];
    real delay [4];
    int group;
    adc_phase = '{0.0, 1.6, 3.1, 5.4};
    adc_pause_ns = 0.0;
    for (int n = 0; n < 4; n++) begin
      adc_clk[n] = 1'b0;
      adc_data[n] = '0;
      adc_index[n] = 0;
      adc_running[n] = 0;
      adc_edge_time[n] = 0.0;
      adc_pause_index[n] = -1;
      adc_paused[n] = 0;
      adc_resume_time[n] = 0.0;
      edge_count[n] = 0;
      delay[n] = 0.0;
      next_edge[n] = adc_phase[n];
    end
    forever begin
      group = 0;
      for (int n = 1; n < 4; n++) begin
        if (next_edge[n] < next_edge[group]) begin
          group = n;
        end
      end
      #(next_edge[group] - $realtime);
      adc_clk[group] = ~adc_clk[group];
      if (adc_clk[group]) begin
        if (adc_running[group]) begin
          adc_index[group]++;
          adc_edge_time[group] = $realtime;
        end
      end else if (adc_running[group]) begin
        adc_data[group] = converter_word(group, adc_index[group]);
        if (adc_index[group] == adc_pause_index[group]) begin
          delay[group] += adc_pause_ns;
          adc_pause_index[group] = -1;
          adc_paused[group] = 1;
          adc_resume_time[group] = $realtime + adc_pause_ns + ADC_PERIOD / 2.0;
        end
      end
      edge_count[group]++;
      next_edge[group] = adc_phase[group] + delay[group] + edge_count[group] * ADC_PERIOD / 2.0;
    end
  end

  initial begin : stimulus_guard
    stimulus_exhausted = 0;
    wait (stimulus_exhausted);
    fail_now("converter stimulus ran out; the run is longer than its case");
  end

  // Row monitor
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_HELD = 2;
  localparam int ROW_CAPACITY = 16384;
  localparam int SEGMENTS = 8;

  logic [255:0] row_data [ROW_CAPACITY];
  int row_seg_of [ROW_CAPACITY];
  int row_pos_of [ROW_CAPACITY];
  realtime row_time [ROW_CAPACITY];
  int rows_total;
  int row_seg;
  int seg_rows [SEGMENTS];
  int ready_mode;
  logic [15:0] ready_lfsr;
  realtime core_reset_time;
  int fmt_reset_edges;

  initial begin : detector_monitor
    bit last_valid;
    bit last_ready;
    bit last_in_reset;
    logic [255:0] last_data;
    rows_total = 0;
    row_seg = 0;
    for (int s = 0; s < SEGMENTS; s++) begin
      seg_rows[s] = 0;
    end
    ready_mode = READY_HELD;
    ready_lfsr = 16'hACE1;
    det_ready = 1'b0;
    last_valid = 0;
    last_ready = 0;
    last_in_reset = 1;
    last_data = '0;
    fmt_reset_edges = 0;
    forever begin
      @(negedge fmt_clk);

      // choose det_ready for the coming edge
      ready_lfsr = {ready_lfsr[14:0], ready_lfsr[15] ^ ready_lfsr[13] ^ ready_lfsr[12] ^ ready_lfsr[10]};
      case (ready_mode)
        READY_RANDOM: det_ready = (ready_lfsr[1:0] != 2'b00);
        READY_HELD: det_ready = 1'b0;
        default: det_ready = 1'b1;
      endcase
      #0.001;

      // count edges since the detector reset was asserted
      if (!fmt_rst_n) begin
        fmt_reset_edges++;
      end else begin
        fmt_reset_edges = 0;
      end

      // check that a stalled row holds
      if (fmt_rst_n && !last_in_reset && last_valid && !last_ready) begin
        check(det_valid && det_data == last_data,
              "det_valid fell or det_data changed while det_ready was low");
      end

      // record a transfer at the coming edge
      if (det_valid && det_ready) begin
        // The reset reaches the read logic through the synchronizer, so up to three
        // edges after assertion can still pass a row that was already valid.
        if (!fmt_rst_n && fmt_reset_edges > 2) begin
          check(0, $sformatf("det_valid high %0d fmt_clk edges into the detector reset", fmt_reset_edges + 1));
        end
        if (!core_rst_n && $realtime - core_reset_time > 3.0 * core_period + 4.0 * FMT_PERIOD) begin
          check(0, "det_valid high during the core reset, after its exchange must have begun");
        end
        if (rows_total < ROW_CAPACITY) begin
          row_data[rows_total] = det_data;
          row_seg_of[rows_total] = row_seg;
          row_pos_of[rows_total] = seg_rows[row_seg];
          row_time[rows_total] = $realtime;
          rows_total++;
          seg_rows[row_seg]++;
        end else begin
          fail_now("row store is full");
        end
      end
      last_valid = det_valid;
      last_ready = det_ready;
      last_data = det_data;
      last_in_reset = !fmt_rst_n;
    end
  end

  `include "rdch_tb_axi.svh"
  `include "rdch_tb_rows.svh"
  `include "rdch_tb_runs.svh"
  `include "rdch_tb_acquisition.svh"

  // Watchdog
  initial begin : watchdog
    real limit_us;
    if (!$value$plusargs("watchdog_us=%f", limit_us)) begin
      limit_us = 200.0;
    end
    #(limit_us * 1000.0);
    fail_now($sformatf("watchdog expired after %0.0f us in phase '%s'", limit_us, phase_name));
  end

  // Run selection
  initial begin : run_control
    core_rst_n = 1'b0;
    aresetn = 1'b0;
    fmt_rst_n = 1'b0;
    adc_rst_n = 4'b0000;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    axi_idle();
    checks_passed = 0;
    checks_failed = 0;
    failures_shown = 0;
    run_over = 0;
    case_loaded = 0;
    core_reset_time = 0.0;
    phase_name = "start";
    rows_minimum = 0;
    rows_file_check = 0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    // A release's own cases come from the bench define CASE_ROOT
    if (!$value$plusargs("case_root=%s", case_root)) begin
`ifdef CASE_ROOT
      case_root = `CASE_ROOT;
`else
      case_root = "tests/cases";
`endif
    end
    case (test_name)
      "workload": run_workload();
      "core_reset": run_core_reset();
      "release": run_release();
      "axi_reset": run_axi_reset();
      "adc_reset": run_adc_reset();
      "fmt_reset": run_fmt_reset();
      "stall": run_stall();
      "tracks": run_tracks();
      "turnaround": run_turnaround();
      "velocity": run_velocity();
      "registers": run_registers();
      "acquisition": run_acquisition();
      default: fail_now($sformatf("unknown test '%s'", test_name));
    endcase
    if (rows_minimum > 0) begin
      phase("check the rows");
      check_rows(rows_minimum);
    end
    if (rows_file_check) begin
      check_rows_file();
    end
    finish_run();
  end

endmodule
