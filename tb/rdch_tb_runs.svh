// Test runs

  localparam logic [31:0] LOOP_SHIFT_RESET = 32'h0A070A04;
  localparam logic [31:0] STEP_RESET = 32'h40030709;
  localparam logic [31:0] ID_VALUE = 32'h52444331;
  localparam int TAPS = 8;
  localparam int SWITCH_MARGIN = 16;

  // The converter reset synchronizer lets its side out of reset on the fourth
  // adc_clk edge after adc_rst_n rises. The words sampled on the first three
  // edges find that side in reset, so they are neither taken nor counted.
  localparam int RELEASE_WORDS = 3;

  logic [16:0] coef_expected [2][0:511];
  logic [16:0] coef_file [0:511];

  // Common steps

  // Hold clk_core low for whole periods after its next falling edge
  task automatic stop_core_clock(input int cycles);
    core_pause_cycles = cycles;
    @(core_paused);
  endtask

  task automatic wait_rows(input int seg, input int count, input real limit_ns, input string what);
    realtime start;
    start = $realtime;
    while (seg_rows[seg] < count) begin
      #10.0;
      if ($realtime - start > limit_ns) begin
        fail_now($sformatf("only %0d of %0d rows arrived %s", seg_rows[seg], count, what));
      end
    end
  endtask

  task automatic wait_words(input int index);
    while (adc_index[0] < index) begin
      #10.0;
    end
  endtask

  task automatic read_rebase(output int row, output int b);
    logic [31:0] value;
    reg_read(REG_REBASE, value);
    row = int'(value[31:16]);
    b = int'(value[15:0]);
  endtask

  task automatic wait_rebase_change(input int old_row, input int old_b, output int row, output int b, input string why);
    realtime start;
    start = $realtime;
    forever begin
      read_rebase(row, b);
      if (row != old_row || b != old_b) begin
        break;
      end
      if ($realtime - start > 20000.0) begin
        fail_now($sformatf("REBASE did not change within 20 us %s", why));
      end
      #40.0;
    end
    note($sformatf("restart at row %0d, B = %0d", row, b));
  endtask

  task automatic read_level(output int level);
    logic [31:0] value;
    reg_read(REG_LEVEL, value);
    level = int'(value[15:0]);
  endtask

  task automatic read_lost_words(output int lost [4]);
    logic [31:0] value;
    for (int n = 0; n < 4; n++) begin
      reg_read(REG_LOST_WORDS + 12'(4 * n), value);
      lost[n] = int'(value[15:0]);
    end
  endtask

  function automatic int lowest_offset();
    int lowest;
    lowest = 256;
    for (int lane = 0; lane < 32; lane++) begin
      if (cfg_enable[lane] && cfg_offset[lane] < lowest) begin
        lowest = cfg_offset[lane];
      end
    end
    return lowest;
  endfunction

  function automatic int highest_offset();
    int highest;
    highest = 0;
    for (int lane = 0; lane < 32; lane++) begin
      if (cfg_enable[lane] && cfg_offset[lane] > highest) begin
        highest = cfg_offset[lane];
      end
    end
    return highest;
  endfunction

  // Every enabled track must have joined at the restart row
  task automatic check_join_rows(input int row);
    logic [31:0] value;
    for (int lane = 0; lane < 32; lane++) begin
      if (cfg_enable[lane]) begin
        reg_read(REG_TRACK_JOIN + 12'(4 * lane), value);
        check(value == {15'b0, 1'b1, 16'(row)},
              $sformatf("TRACK_JOIN_%0d reads %08h after the restart at row %0d", lane, value, row));
      end
    end
  endtask

  task automatic expect_no_restart();
    int row;
    int b;
    read_rebase(row, b);
    check(row == epoch_from[epoch_count - 1] && b == epoch_b[epoch_count - 1],
          $sformatf("REBASE moved to row %0d, B %0d without a cause (last restart row %0d, B %0d)",
                    row, b, epoch_from[epoch_count - 1], epoch_b[epoch_count - 1]));
  endtask

  task automatic release_resets();
    phase("release the core, AXI and detector resets");
    #20.0;
    @(aclk_setup);
    core_rst_n = 1'b1;
    @(aclk_setup);
    aresetn = 1'b1;
    @(negedge fmt_clk);
    #0.2;
    fmt_rst_n = 1'b1;
    repeat (32) @(aclk_setup);
    ready_mode = READY_ALWAYS;
  endtask

  task automatic apply_config();
    logic [44:0] line;
    int writes;
    phase("apply config.hex");
    writes = 0;
    for (int i = 0; i < CONFIG_LINES; i++) begin
      line = config_lines[i];
      if (line[44]) begin
        fail_now("config.hex has no closing line FFF00000000");
      end
      if (line[43:0] == 44'hFFF00000000) begin
        break;
      end
      reg_write(line[43:32], line[31:0]);
      writes++;
    end
    note($sformatf("%0d writes, tracks enabled %08h, CONTROL %0h, offsets %0d to %0d",
                   writes, cfg_enable, cfg_control, lowest_offset(), highest_offset()));
  endtask

  task automatic release_converters();
    phase("release the converter resets together");
    @(negedge adc_clk[0]);
    #0.6;
    for (int n = 0; n < 4; n++) begin
      adc_index[n] = 0;
      adc_data[n] = converter_word(n, 0);
      adc_running[n] = 1;
      adc_rst_n[n] = 1'b1;
    end
  endtask

  task automatic start_up_begin(input string name, input bit with_rows);
    clear_rules();
    cfg_control = 0;
    cfg_enable = 0;
    for (int lane = 0; lane < 32; lane++) begin
      cfg_offset[lane] = 0;
    end
    load_case(name, with_rows);
    release_resets();
    apply_config();
  endtask

  // The first restart takes B as the largest offset plus 2, since every count is still 0
  task automatic start_up_end(input bit open_lanes);
    release_converters();
    number_first_rows(open_lanes);
  endtask

  task automatic number_first_rows(input bit open_lanes);
    int row;
    int b;
    int lost [4];
    phase("wait for the first row");
    wait_rows(0, 1, 20000.0, "after start-up");

    // Each converter then accepted its first word right after the words lost in its exchange.
    read_lost_words(lost);
    for (int n = 0; n < 4; n++) begin
      expect_variant(0, n, RELEASE_WORDS + lost[n], 0, $sformatf("after %0d in reset and %0d lost", RELEASE_WORDS, lost[n]));
    end
    read_rebase(row, b);
    note($sformatf("restart at row %0d, B = %0d", row, b));
    check(row == 0 && b == highest_offset() + 2,
          $sformatf("start-up REBASE gives row %0d, B %0d, expected row 0, B %0d", row, b, highest_offset() + 2));
    seg_base[0] = row;
    seg_base_known[0] = 1;
    add_epoch(0, row, b);
    if (open_lanes) begin
      open_enabled_lanes(0, row, SET_FIRST);
    end
  endtask

  task automatic start_up(input string name, input bit with_rows, input bit open_lanes);
    start_up_begin(name, with_rows);
    start_up_end(open_lanes);
  endtask

  // Compare whole rows with rows.hex where every group took variant 0
  function automatic void check_rows_file();
    logic [255:0] mask;
    int row;
    int compared;
    for (int g = 0; g < 4; g++) begin
      if (group_k[0][g] != 0) begin
        note($sformatf("group %0d follows variant k = %0d, so rows.hex does not apply and the streams alone are used",
                       g, group_k[0][g]));
        return;
      end
    end
    for (int e = 1; e < epoch_count; e++) begin
      if (epoch_seg[e] == 0) begin
        note("the numbering moved after start-up, so rows.hex does not apply");
        return;
      end
    end
    if (epoch_count == 0 || epoch_seg[0] != 0 || seg_base[0] != 0) begin
      note("the first rows were not numbered from 0, so rows.hex does not apply");
      return;
    end
    for (int lane = 0; lane < 32; lane++) begin
      mask[8 * lane +: 8] = cfg_enable[lane] ? 8'hFF : 8'h00;
    end
    compared = 0;
    for (int i = 0; i < rows_total; i++) begin
      if (row_seg_of[i] != 0) begin
        continue;
      end
      row = seg_base[0] + row_pos_of[i];
      if (row >= rows_expected_count) begin
        continue;
      end
      compared++;
      check((row_data[i] & mask) == (rows_expected[row][255:0] & mask),
            $sformatf("row %0d passed at %0.1f ns differs from rows.hex: %064h, expected %064h",
                      row, row_time[i], row_data[i] & mask, rows_expected[row][255:0] & mask));
    end
    note($sformatf("%0d rows compared with rows.hex", compared));
    check(compared > 0, "no row could be compared with rows.hex");
  endfunction

  // workload: sustained traffic on all four converters, then the datapath limits

  // Put the limits case behind the base words, from its start word on
  task automatic load_limits_case(output int start);
    string path;
    int lines;
    case_name = "limits";
    phase("load case limits");
    path = case_file("start.hex");
    if (file_lines(path) != 1) begin
      fail_now($sformatf("%s is not one line", path));
    end
    $readmemh(path, count_line, 0, 0);
    start = int'(count_line[0]);
    for (int n = 0; n < 4; n++) begin
      path = case_file($sformatf("adc%0d.hex", n));
      lines = file_lines(path);
      if (lines < 1 || start + lines > ADC_WORDS) begin
        fail_now($sformatf("%s holds %0d words from word %0d", path, lines, start));
      end
      if (adc_index[n] + 16 > start) begin
        fail_now($sformatf("converter %0d is at word %0d, too close to the limits case at word %0d",
                           n, adc_index[n], start));
      end
      $readmemh(path, adc_words, n * ADC_WORDS + start, n * ADC_WORDS + start + lines - 1);
      adc_word_count[n] = start + lines;
    end
    load_stream(SET_SECOND, "sym", "count");
    load_config_lines();
  endtask

  // The limits settings are written into the running core and a core reset then
  // restarts every partition from its reset state, so the model's streams apply
  // from the first word after the reset on.
  task automatic run_limits();
    int start;
    int level;
    int row;
    int b;
    int lost [4];
    logic [31:0] step_value;
    load_limits_case(start);

    phase("write the limits settings");
    read_level(level);
    for (int lane = 0; lane < 32; lane++) begin
      lane_close(lane, 0, level);
    end
    apply_config();
    reg_read(REG_STEP, step_value);

    // The reset lasts 18 converter words, more than the 4-bit lost-word count holds,
    // and the exchange then refuses a few more, so the partitions resume a little
    // after the start word.
    phase($sformatf("assert core_rst_n from converter word %0d to word %0d", start - 18, start));
    wait_words(start - 18);
    @(aclk_setup);
    core_rst_n = 1'b0;
    core_reset_time = $realtime;
    wait_words(start);
    @(aclk_setup);
    core_rst_n = 1'b1;
    row_seg = 1;

    phase("settings and head velocity after the core reset");
    reg_expect(REG_CONTROL, cfg_control, "CONTROL after the core reset");
    reg_expect(REG_STEP, step_value, "STEP after the core reset");
    reg_expect(REG_LOOP_SHIFT, LOOP_SHIFT_RESET, "LOOP_SHIFT after the core reset");
    reg_expect(REG_HEAD_FREQ, 0, "HEAD_FREQ after the core reset");
    reg_expect(REG_HEAD_SKEW, 0, "HEAD_SKEW after the core reset");

    phase("wait for the first row of the limits case");
    wait_rows(1, 1, 20000.0, "after the core reset");
    read_rebase(row, b);
    note($sformatf("restart at row %0d, B = %0d", row, b));
    seg_base[1] = row;
    seg_base_known[1] = 1;
    add_epoch(1, row, b);
    open_enabled_lanes(1, row, SET_SECOND);
    check_join_rows(row);

    // The first word after the exchange carries the saturated count of the words refused.
    phase("lost words after the long core reset");
    read_lost_words(lost);
    for (int n = 0; n < 4; n++) begin
      check(lost[n] == 15, $sformatf("LOST_WORDS_%0d is %0d after more than 15 words were refused, expected 15",
                                     n, lost[n]));
    end

    // With the loop open F and R stay at 0, so the head velocity that the
    // partitions follow must stay at 0 too.
    phase("traffic through the limits");
    wait_rows(1, 480, 20000.0, "in the limits case");
    for (int n = 0; n < 4; n++) begin
      reg_expect(REG_GROUP_FREQ + 12'(4 * n), 0, $sformatf("GROUP_FREQ_%0d with the loop open", n));
      reg_expect(REG_GROUP_SKEW + 12'(4 * n), 0, $sformatf("GROUP_SKEW_%0d with the loop open", n));
    end
    reg_expect(REG_HEAD_FREQ, 0, "HEAD_FREQ with the loop open");
    reg_expect(REG_HEAD_SKEW, 0, "HEAD_SKEW with the loop open");
    expect_no_restart();
  endtask

  task automatic run_workload();
    int lost_start [4];
    int lost_end [4];
    int index_start [4];
    int index_end [4];
    realtime time_start [4];
    realtime time_end [4];
    real rate;
    real lowest_rate;
    int step;
    logic [31:0] value;
    start_up_begin("base", 1);

    // Every converter is still in reset, so the partitions refuse the loads, and the
    // rows below must still follow the model's reset coefficients.
    phase("load-only turnaround with every converter in reset");
    reg_write(REG_TURN, 32'h3);
    wait_turn_done("the load-only turnaround with every converter in reset");
    reg_expect(REG_TURN, 32'hF0, "TURN after a load-only turnaround with every converter in reset", 32'hF1);
    start_up_end(1);
    ready_mode = READY_RANDOM;
    wait_rows(0, 64, 20000.0, "after start-up");
    check_join_rows(seg_base[0]);

    // The rate is taken between two rising edges of each converter clock, so over
    // whole converter cycles. Each word carries one sample of every track, so words
    // per microsecond is the per-track rate, and it counts as accepted and processed
    // only if LOST_WORDS does not move over the window and the rows keep checking.
    phase("measure the sustained rate");
    read_lost_words(lost_start);
    for (int n = 0; n < 4; n++) begin
      index_start[n] = adc_index[n];
      time_start[n] = adc_edge_time[n];
    end

    // keep the AXI side busy while the samples flow
    step = 0;
    while (adc_index[0] < 1700) begin
      case (step % 6)
        0: reg_read(REG_GROUP_STATUS, value);
        1: reg_read(REG_LEVEL, value);
        2: reg_read(REG_GROUP_FREQ + 12'(4 * ((step / 6) % 4)), value);
        3: reg_read(REG_HEAD_FREQ, value);
        4: reg_read(coef_addr(0, (step / 6) % 32, (step / 6) % 3, (step / 6) % 2), value);
        default: reg_read(REG_TRACK_JOIN + 12'(4 * ((step / 6) % 32)), value);
      endcase
      step++;
    end
    read_lost_words(lost_end);
    lowest_rate = 1.0e9;
    for (int n = 0; n < 4; n++) begin
      index_end[n] = adc_index[n];
      time_end[n] = adc_edge_time[n];
      rate = 1000.0 * (index_end[n] - index_start[n]) / (time_end[n] - time_start[n]);
      note($sformatf("converter %0d: %0d words in %0.1f ns, %0.3f MS/s per track, LOST_WORDS %0d then %0d",
                     n, index_end[n] - index_start[n], time_end[n] - time_start[n], rate, lost_start[n], lost_end[n]));
      check(lost_end[n] == lost_start[n],
            $sformatf("converter %0d lost %0d words under sustained traffic", n, lost_end[n] - lost_start[n]));
      if (rate < lowest_rate) begin
        lowest_rate = rate;
      end
    end
    $display("FIGURE track_msps %0.3f", lowest_rate);
    expect_no_restart();

    // The limits tail toggles far more than normal traffic, so a power window
    // can end here.
    $display("FIGURE traffic_end_ns %0.0f", $realtime);
    run_limits();
    rows_minimum = 1400;
    rows_file_check = 1;
  endtask

  // core_reset: core reset alone in mid-traffic

  task automatic run_core_reset();
    int row;
    int b;
    int lost [4];
    logic [31:0] value;
    start_up("core", 0, 0);
    // The exchange refuses only a few words, so a reset at word 698 resumes at word 700 or a little later.
    phase("traffic up to converter word 698");
    wait_words(698);

    phase("assert core_rst_n for 10 core cycles");
    @(aclk_setup);
    core_rst_n = 1'b0;
    core_reset_time = $realtime;
    repeat (5) @(aclk_setup);
    core_rst_n = 1'b1;
    row_seg = 1;

    // the read starts in the first aclk cycle after the release
    phase("AXI read in the first aclk cycle after the core reset");
    reg_read(REG_TRACK_ENABLE, value);
    check(value == cfg_enable, $sformatf("TRACK_ENABLE reads %08h after the core reset, configured %08h", value, cfg_enable));
    reg_expect(REG_CONTROL, cfg_control, "CONTROL after the core reset");

    phase("wait for the first row after the core reset");
    wait_rows(1, 1, 20000.0, "after the core reset");
    read_rebase(row, b);
    note($sformatf("restart at row %0d, B = %0d", row, b));
    seg_base[1] = row;
    seg_base_known[1] = 1;
    add_epoch(1, row, b);
    open_enabled_lanes(1, row, SET_FIRST);
    check_join_rows(row);
    reg_expect(REG_ROWS_DROPPED, 0, "ROWS_DROPPED after the core reset");

    phase("lost words after the core reset");
    read_lost_words(lost);
    for (int n = 0; n < 4; n++) begin
      note($sformatf("LOST_WORDS_%0d = %0d", n, lost[n]));
      check(lost[n] != 0, $sformatf("LOST_WORDS_%0d is 0 after words were refused during the core reset", n));
    end

    phase("traffic after the core reset");
    wait_rows(1, 600, 20000.0, "after the core reset");
    expect_no_restart();
    rows_minimum = 500;
  endtask

  // release: odd loop settings, then every converter held in reset across a core reset

  localparam int RELEASE_START = 440;
  localparam int RELEASE_HOLD = 380;

  task automatic run_release();
    int level;
    int row;
    int b;
    int lost [4];
    int release_index [4];

    // The case writes kr = 11 and target 15, so bit 0 of kr and the lower slicer
    // threshold of an odd target both show in the lanes.
    start_up_begin("release", 0);
    load_stream(SET_SECOND, "symR", "countR");
    start_up_end(1);
    wait_rows(0, 240, 20000.0, "after start-up");

    wait_words(RELEASE_HOLD);
    read_level(level);
    for (int lane = 0; lane < 32; lane++) begin
      lane_close(lane, 0, level);
    end
    @(negedge adc_clk[0]);
    #0.6;
    phase($sformatf("assert every adc_rst_n at converter word %0d", adc_index[0]));
    adc_rst_n = 4'b0000;
    repeat (8) @(aclk_setup);

    // The core reset clears the datapath and the lost-word counts, so each group
    // restarts from the reset state at the first word that it accepts.
    phase("assert core_rst_n for 10 core cycles while the converters are in reset");
    @(aclk_setup);
    core_rst_n = 1'b0;
    core_reset_time = $realtime;
    repeat (5) @(aclk_setup);
    core_rst_n = 1'b1;
    row_seg = 1;

    wait_words(RELEASE_START - RELEASE_WORDS);
    @(negedge adc_clk[0]);
    #0.6;
    phase($sformatf("release the converters together at word %0d", adc_index[0]));
    for (int n = 0; n < 4; n++) begin
      release_index[n] = adc_index[n];
    end
    adc_rst_n = 4'b1111;

    phase("wait for the first row after the restart");
    wait_rows(1, 1, 20000.0, "after the converters left reset");
    read_lost_words(lost);
    for (int n = 0; n < 4; n++) begin
      expect_variant(1, n, release_index[n] + RELEASE_WORDS + lost[n], RELEASE_START,
                     $sformatf("after release at word %0d, %0d in reset and %0d lost", release_index[n],
                               RELEASE_WORDS, lost[n]));
    end
    read_rebase(row, b);
    note($sformatf("restart at row %0d, B = %0d", row, b));
    seg_base[1] = row;
    seg_base_known[1] = 1;
    add_epoch(1, row, b);
    open_enabled_lanes(1, row, SET_SECOND);
    check_join_rows(row);

    phase("traffic after the restart");
    wait_rows(1, 240, 20000.0, "after the restart");
    expect_no_restart();
    rows_minimum = 400;
  endtask

  // axi_reset: AXI reset alone in mid-traffic

  task automatic run_axi_reset();
    int level_before;
    int level_after;
    int rows_before;
    int row;
    int b;
    logic [31:0] value;
    bit joined;
    realtime start;
    logic [31:0] join_before [32];
    // The open-loop case runs the same with CONTROL at its reset value, so the
    // lanes can be checked against the model on both sides of the AXI reset.
    start_with_set_a();
    wait_rows(0, seg_rows[0] + 200, 20000.0, "with set A");

    phase("read the join rows before the AXI reset");
    for (int lane = 0; lane < 32; lane++) begin
      reg_read(REG_TRACK_JOIN + 12'(4 * lane), join_before[lane]);
    end

    phase("assert aresetn for 8 aclk cycles");
    @(aclk_setup);
    aresetn = 1'b0;
    for (int cycle = 0; cycle < 8; cycle++) begin
      @(aclk_setup);
      #0.001;
      if (cycle >= 3) begin
        check(!s_axi_bvalid && !s_axi_rvalid, "bvalid or rvalid high during the AXI reset");
      end
    end
    aresetn = 1'b1;
    cfg_control = 0;
    cfg_enable = 0;
    for (int lane = 0; lane < 32; lane++) begin
      cfg_offset[lane] = 0;
    end

    phase("AXI read in the first aclk cycle after the AXI reset");
    reg_expect(REG_TRACK_ENABLE, 0, "TRACK_ENABLE after aresetn");
    reg_expect(REG_CONTROL, 0, "CONTROL after aresetn");
    reg_expect(REG_LOOP_SHIFT, LOOP_SHIFT_RESET, "LOOP_SHIFT after aresetn");
    reg_expect(REG_STEP, STEP_RESET, "STEP after aresetn");
    for (int lane = 0; lane < 32; lane++) begin
      reg_expect(REG_TRACK_OFFSET + 12'(4 * lane), 0, $sformatf("TRACK_OFFSET_%0d after aresetn", lane));
    end

    phase("check that every track left and the rows stop");
    for (int lane = 0; lane < 32; lane++) begin
      start = $realtime;
      joined = 1;
      while (joined) begin
        reg_read(REG_TRACK_JOIN + 12'(4 * lane), value);
        joined = value[16];
        if (joined && $realtime - start > 2000.0) begin
          check(0, $sformatf("track %0d still joined 2 us after aresetn", lane));
          break;
        end
      end
    end
    #500.0;
    read_level(level_before);
    rows_before = seg_rows[0];
    #1000.0;
    read_level(level_after);
    check(level_after == level_before, $sformatf("LEVEL moved from %0d to %0d with every track disabled",
                                                 level_before, level_after));
    check(seg_rows[0] == rows_before, $sformatf("%0d rows passed after the level stopped", seg_rows[0] - rows_before));
    check(seg_base[0] + seg_rows[0] == level_after,
          $sformatf("rows up to %0d passed, but the level holds at %0d", seg_base[0] + seg_rows[0] - 1, level_after));
    note($sformatf("level holds at %0d", level_after));

    // A disabled track joins nothing, so its join row must hold.
    for (int lane = 0; lane < 32; lane++) begin
      reg_read(REG_TRACK_JOIN + 12'(4 * lane), value);
      check(value == {15'b0, 1'b0, join_before[lane][15:0]},
            $sformatf("TRACK_JOIN_%0d reads %08h with every track disabled, it read %08h before the AXI reset",
                      lane, value, join_before[lane]));
    end

    phase("apply config.hex again");
    apply_config();
    wait_rebase_change(epoch_from[epoch_count - 1], epoch_b[epoch_count - 1], row, b, "after the configuration was written again");
    check(row == level_after, $sformatf("restart took effect at row %0d, the level held at %0d", row, level_after));
    add_epoch(0, row, b);

    // every track joins at its own sample for the restart row, so the join rows are read once rows flow
    phase("traffic after the configuration");
    wait_rows(0, seg_rows[0] + 300, 20000.0, "after the configuration");
    check_join_rows(row);
    expect_no_restart();
    rows_minimum = 150;
  endtask

  // adc_reset: each converter reset alone, short then long

  // Test a next row of track 8g against the join rows of group g. The check asks
  // track 8g+t to join at that row plus its offset less the offset of track 8g, or
  // one row lower when the converter reset cut its frame. The plan's join rule also
  // lets it join one row higher, which this check fails. A track whose row lay below WL holds the
  // level, so all such tracks join at the one level that they hold, which is no
  // higher than the level read once the join was seen.
  function automatic bit joins_fit(input int group, input int join_rows [8], input int join_levels [8],
                                   input int level_low, input int row);
    int spread;
    int next_row;
    int held;
    bit own;
    held = -1;
    for (int t = 0; t < 8; t++) begin
      spread = int'(cfg_offset[8 * group + t]) - int'(cfg_offset[8 * group]);
      next_row = row + spread;
      own = join_rows[t] == next_row || (t > 0 && join_rows[t] == next_row - 1);

      // join no lower than the level at the return
      if (join_rows[t] < level_low) begin
        return 0;
      end

      // wait below the level otherwise
      if (!own) begin
        if (join_rows[t] > join_levels[t] || next_row - ((t > 0) ? 1 : 0) >= join_rows[t]) begin
          return 0;
        end
        if (held >= 0 && join_rows[t] != held) begin
          return 0;
        end
        held = join_rows[t];
      end
    end
    return 1;
  endfunction

  // +groups names one or more pairs of groups, separated by commas. In each pair
  // the first group takes the short reset and the second the long one.
  task automatic run_adc_reset();
    string order;
    string pair;
    int pairs;
    int groups [2];
    real lengths [2];
    int level;
    int lost_before [4];
    int lost_after [4];
    logic [31:0] status;
    realtime start;
    int group;
    int index_asserted;
    int edges_in_reset;
    int expected_lost;
    int level_release;
    int level_joined;
    int rows_before;
    int joined_count;
    int level_low;
    int level_high;
    int level_now;
    bit reset_seen;
    bit return_seen;
    int others_lowest;
    int place_low;
    int place_high;
    int fit_low;
    int fit_high;
    int fit_count;
    int join_rows [8];
    int join_levels [8];
    bit join_seen [8];
    logic [31:0] join_before [8];
    logic [31:0] join_last [8];
    logic [31:0] value;
    logic [31:0] dropped_before;
    logic [31:0] dropped;
    realtime asserted_time;
    realtime release_time;
    string rows_text;
    string fit_text;
    if (!$value$plusargs("groups=%s", order)) begin
      order = "01";
    end
    pairs = (order.len() + 1) / 3;
    for (int p = 0; p < pairs; p++) begin
      pair = order.substr(3 * p, 3 * p + 1);
      if ((p < pairs - 1 && order[3 * p + 2] != 8'd44) || pair[0] < 8'd48 || pair[0] > 8'd51 || pair[1] < 8'd48
          || pair[1] > 8'd51 || pair[0] == pair[1]) begin
        fail_now($sformatf("+groups=%s must name pairs of two different groups, separated by commas", order));
      end
    end
    if (order.len() != 3 * pairs - 1) begin
      fail_now($sformatf("+groups=%s must name pairs of two different groups, separated by commas", order));
    end
    start_up("base", 1, 1);
    wait_rows(0, 100, 20000.0, "after start-up");

    phase("clear the alignment-lost flags of start-up");
    reg_write(REG_GROUP_STATUS, 32'h04040404);
    reg_expect(REG_GROUP_STATUS, 0, "GROUP_STATUS after clearing", 32'h06060606);

    for (int step = 0; step < 2 * pairs; step++) begin
      if (step % 2 == 0) begin
        pair = order.substr(3 * (step / 2), 3 * (step / 2) + 1);
        groups[0] = pair[0] - 8'd48;
        groups[1] = pair[1] - 8'd48;
        lengths[0] = (groups[0] % 2 == 0) ? 2.5 : ADC_PERIOD;

        // The 3.7 us reset outlasts the 256-row buffer, which fills in 2.4 us at 108 Mrows/s.
        lengths[1] = (groups[0] % 2 == 0) ? 400.0 : 3700.0;
      end
      group = groups[step % 2];
      read_lost_words(lost_before);
      read_level(level);
      reg_read(REG_ROWS_DROPPED, dropped_before);
      for (int t = 0; t < 8; t++) begin
        reg_read(REG_TRACK_JOIN + 12'(4 * (8 * group + t)), join_before[t]);
      end
      for (int t = 0; t < 8; t++) begin
        lane_close(8 * group + t, 0, level);
      end
      level_release = level;

      // wait for lock before a long reset
      if (lengths[step % 2] > 100.0) begin
        phase($sformatf("wait for group %0d to lock", group));
        start = $realtime;
        forever begin
          reg_read(REG_GROUP_STATUS, status);
          if (status[8 * group]) begin
            break;
          end
          if ($realtime - start > 5000.0) begin
            check(0, $sformatf("group %0d has not locked within 5 us before the reset of its converter (GROUP_STATUS %08h)",
                               group, status));
            break;
          end
          #20.0;
        end
      end

      phase($sformatf("assert adc_rst_n%0d for %0.1f ns", group, lengths[step % 2]));
      @(negedge adc_clk[group]);
      #1.0;
      adc_rst_n[group] = 1'b0;
      asserted_time = $realtime;
      index_asserted = adc_index[group];
      if (lengths[step % 2] > 100.0) begin
        #150.0;
        reg_read(REG_GROUP_STATUS, status);
        for (int n = 0; n < 4; n++) begin
          check(status[8 * n + 1] == (n == group),
                $sformatf("GROUP_STATUS %08h during the reset of converter %0d: converter-in-reset of group %0d is %0d",
                          status, group, n, status[8 * n + 1]));
        end
        check(status[8 * group +: 8] == 8'h06,
              $sformatf("GROUP_STATUS %08h 150 ns into the reset of converter %0d: byte %0d reads %02h, expected 06 for a group locked before the reset",
                        status, group, group, status[8 * group +: 8]));

        // check that the tracks have left
        for (int t = 0; t < 8; t++) begin
          reg_read(REG_TRACK_JOIN + 12'(4 * (8 * group + t)), value);
          check(!value[16], $sformatf("TRACK_JOIN_%0d reads %08h during the reset of converter %0d, the track must have left",
                                      8 * group + t, value, group));
        end

        // check the status again just before the release
        #(asserted_time + lengths[step % 2] - 40.0 - $realtime);
        reg_read(REG_GROUP_STATUS, status);
        check(status[8 * group +: 8] == 8'h06,
              $sformatf("GROUP_STATUS %08h %0.0f ns into the reset of converter %0d: byte %0d reads %02h, expected 06",
                        status, $realtime - asserted_time, group, group, status[8 * group +: 8]));
        read_level(level_release);
        @(negedge adc_clk[group]);
        #1.0;
      end else begin
        #(lengths[step % 2]);
      end

      // the next converter word simply follows on the first edge after the release
      adc_rst_n[group] = 1'b1;
      release_time = $realtime;
      edges_in_reset = adc_index[group] - index_asserted;

      // A short reset reaches GROUP_STATUS only after the converter-side synchronizer
      // and the exchange, so the status is first given time to show it.
      phase($sformatf("wait for converter %0d to leave its reset exchange", group));

      // Bound the level at the group's return between the last reading before a
      // GROUP_STATUS read that still shows bit 1 and the first reading after one
      // that shows it clear.
      level_low = level_release;
      level_high = -1;
      reset_seen = lengths[step % 2] > 100.0;
      return_seen = 0;
      while (level_high < 0) begin
        read_level(level_now);
        if (return_seen || $realtime - release_time > 2000.0 || (!reset_seen && $realtime - release_time > 200.0)) begin
          level_high = level_now;
        end else begin
          reg_read(REG_GROUP_STATUS, status);
          if (status[8 * group + 1]) begin
            reset_seen = 1;
            level_low = level_now;
          end else begin
            return_seen = reset_seen;
          end
        end
      end
      if (!return_seen) begin
        note($sformatf("the return of group %0d was not seen on GROUP_STATUS, so its level is bounded only by %0d and %0d",
                       group, level_low, level_high));
      end
      if ($realtime - release_time < 200.0) begin
        #(release_time + 200.0 - $realtime);
      end
      start = $realtime;
      forever begin
        reg_read(REG_GROUP_STATUS, status);
        if (!status[8 * group + 1]) begin
          break;
        end
        if ($realtime - start > 2000.0) begin
          check(0, $sformatf("converter %0d still reported in reset 2 us after release", group));
          break;
        end
      end
      for (int n = 0; n < 4; n++) begin
        check(status[8 * n + 2] == (n == group),
              $sformatf("GROUP_STATUS %08h after the reset of converter %0d: alignment lost of group %0d is %0d",
                        status, group, n, status[8 * n + 2]));
        check(!status[8 * n + 1], $sformatf("GROUP_STATUS %08h: group %0d still reports converter in reset", status, n));
      end
      reg_write(REG_GROUP_STATUS, 32'h4 << (8 * group));
      reg_expect(REG_GROUP_STATUS, 0, $sformatf("GROUP_STATUS after clearing group %0d", group), 32'h06060606);

      // wait for the group's tracks to join again
      phase($sformatf("wait for the tracks of group %0d to join again", group));
      joined_count = 0;
      for (int t = 0; t < 8; t++) begin
        join_seen[t] = 0;
        join_rows[t] = -1;
        join_levels[t] = -1;
      end
      while (joined_count < 8 && $realtime - release_time < 3000.0) begin
        for (int t = 0; t < 8; t++) begin
          if (!join_seen[t]) begin
            reg_read(REG_TRACK_JOIN + 12'(4 * (8 * group + t)), join_last[t]);
            if (join_last[t][16] && join_last[t] != join_before[t]) begin
              join_seen[t] = 1;
              join_rows[t] = int'(join_last[t][15:0]);
              joined_count++;
            end
          end
        end

        // bound the level at each new join
        read_level(level_now);
        for (int t = 0; t < 8; t++) begin
          if (join_seen[t] && join_levels[t] < 0) begin
            join_levels[t] = level_now;
          end
        end
        if (joined_count < 8) begin
          #20.0;
        end
      end
      read_level(level_joined);
      reg_read(REG_ROWS_DROPPED, dropped);
      for (int t = 0; t < 8; t++) begin
        check(join_seen[t],
              $sformatf("track %0d has not joined again %0.0f ns after a %0.1f ns reset of converter %0d: TRACK_JOIN_%0d %08h (%08h before the reset), LEVEL %0d, ROWS_DROPPED %0d",
                        8 * group + t, $realtime - release_time, lengths[step % 2], group, 8 * group + t, join_last[t],
                        join_before[t], level_joined, dropped));
      end

      // Work out the place of track 8g without the stop. The converters were released
      // together, so every group's counts run within a symbol of each other, and while
      // group g is away the lowest offset among the other groups' enabled tracks sets
      // the level. Track 8g would then sit as far above the level at the return as its
      // offset is above that lowest offset.
      others_lowest = 256;
      for (int lane = 0; lane < 32; lane++) begin
        if (lane / 8 != group && cfg_enable[lane] && cfg_offset[lane] < others_lowest) begin
          others_lowest = cfg_offset[lane];
        end
      end
      place_low = level_low + int'(cfg_offset[8 * group]) - others_lowest;
      place_high = level_high + int'(cfg_offset[8 * group]) - others_lowest;

      // check the join rows against one advance of the group's counts
      if (joined_count == 8) begin
        rows_text = "";
        for (int t = 0; t < 8; t++) begin
          rows_text = {rows_text, $sformatf(" %0d (offset %0d, LEVEL %0d once seen)", join_rows[t], cfg_offset[8 * group + t],
                                            join_levels[t])};
        end
        fit_count = 0;
        fit_low = 0;
        fit_high = 0;
        for (int row = place_low - 512; row <= place_high + 512; row++) begin
          if (joins_fit(group, join_rows, join_levels, level_low, row)) begin
            if (fit_count == 0) begin
              fit_low = row;
            end
            fit_high = row;
            fit_count++;
          end
        end
        if (fit_count == 0) begin
          fit_text = "none";
        end else if (fit_low == place_low - 512) begin
          fit_text = $sformatf("at most %0d", fit_high);
        end else if (fit_low == fit_high) begin
          fit_text = $sformatf("%0d", fit_low);
        end else begin
          fit_text = $sformatf("%0d to %0d", fit_low, fit_high);
        end
        note($sformatf("group %0d joined again at rows%s, LEVEL %0d to %0d at the return and %0d after, R %s, place without the stop %0d to %0d",
                       group, rows_text, level_low, level_high, level_joined, fit_text, place_low, place_high));
        check(fit_count > 0,
              $sformatf("join rows%s of group %0d fit no one advance of its counts, with LEVEL %0d to %0d at the return",
                        rows_text, group, level_low, level_high));

        // expect R within 16 rows of the place without the stop
        check(fit_count > 0 && fit_low >= place_high - 16 && fit_high <= place_low + 16,
              $sformatf("group %0d came back with R %s after a %0.1f ns reset of converter %0d, the place without the stop is %0d to %0d",
                        group, fit_text, lengths[step % 2], group, place_low, place_high));
      end else begin
        check(0, $sformatf("group %0d has no place after a %0.1f ns reset of converter %0d: %0d of 8 tracks joined again, the place without the stop is %0d to %0d",
                           group, lengths[step % 2], group, joined_count, place_low, place_high));
      end

      // expect rows to keep coming with nothing dropped
      rows_before = seg_rows[0];
      start = $realtime;
      while (seg_rows[0] < rows_before + 150 && $realtime - start < 2500.0) begin
        #10.0;
      end
      read_level(level);
      reg_read(REG_ROWS_DROPPED, dropped);
      check(seg_rows[0] >= rows_before + 150,
            $sformatf("only %0d rows in 2.5 us after the reset of converter %0d, LEVEL %0d, ROWS_DROPPED %0d",
                      seg_rows[0] - rows_before, group, level, dropped));
      check(dropped == dropped_before, $sformatf("ROWS_DROPPED went from %0d to %0d over the reset of converter %0d",
                                                 dropped_before, dropped, group));
      expect_no_restart();

      wait_rows(0, seg_rows[0] + 150, 20000.0, "after the converter reset");
      read_lost_words(lost_after);
      for (int n = 0; n < 4; n++) begin
        if (n != group) begin
          check(lost_after[n] == lost_before[n],
                $sformatf("converter %0d lost %0d words during the reset of converter %0d", n, lost_after[n] - lost_before[n], group));
        end
      end
      note($sformatf("LOST_WORDS_%0d went from %0d to %0d", group, lost_before[group], lost_after[group]));

      // The converter side is in reset on 2 + E edges from the third edge after
      // assertion, where E rising edges fall inside the pulse. Its request rises
      // on the first of them, the core side answers within a converter cycle, and
      // the answer passes the two-flop synchronizer, so the request sees it from
      // the third edge after it rose. The request clears on the first edge that is
      // out of reset and sees the answer, which the synchronizer keeps seen for two
      // edges more. Each edge out of reset up to then loses its word: 4 with no
      // edge inside the pulse (out of reset from edge 5, request clear on edge 6,
      // answer seen through edge 8), and 3 otherwise.
      expected_lost = (edges_in_reset == 0) ? 4 : 3;
      check(lost_after[group] - lost_before[group] == expected_lost,
            $sformatf("converter %0d lost %0d words in the exchange after a %0.1f ns reset with %0d edges inside, expected %0d",
                      group, lost_after[group] - lost_before[group], lengths[step % 2], edges_in_reset, expected_lost));
    end
    expect_no_restart();

    rows_minimum = 300;
  endtask

  // fmt_reset: detector reset alone in mid-traffic

  task automatic run_fmt_reset();
    int row;
    int b;
    start_up("base", 1, 1);
    wait_rows(0, 200, 20000.0, "after start-up");

    phase("assert fmt_rst_n for 20 fmt_clk cycles");
    @(negedge fmt_clk);
    #0.2;
    fmt_rst_n = 1'b0;
    repeat (20) @(negedge fmt_clk);
    #0.2;

    // det_ready stays high, so the first fmt_clk cycle after the release offers a handshake
    fmt_rst_n = 1'b1;
    row_seg = 1;

    phase("wait for the first row after the detector reset");
    wait_rows(1, 1, 20000.0, "after the detector reset");
    read_rebase(row, b);
    note($sformatf("restart at row %0d, B = %0d", row, b));
    seg_base[1] = row;
    seg_base_known[1] = 1;
    add_epoch(1, row, b);
    open_enabled_lanes(1, row, SET_FIRST);
    check_join_rows(row);

    phase("traffic after the detector reset");
    wait_rows(1, 300, 20000.0, "after the detector reset");
    expect_no_restart();
    rows_minimum = 400;
  endtask

  // stall: det_ready low for longer than the buffer lasts

  task automatic run_stall();
    int row;
    int b;
    int lost_before [4];
    int lost_after [4];
    logic [31:0] dropped;
    logic [31:0] value;
    int level;
    start_up("base", 1, 1);
    wait_rows(0, 150, 20000.0, "after start-up");

    // Track 21 then leads every other by 8 rows, so its own writes are the first to
    // meet the full buffer and must stop the level before they overwrite a row.
    phase("raise the offset of track 21 above every other");
    reg_read(REG_TRACK_JOIN + 12'(4 * 21), value);
    read_level(level);
    reg_write(REG_TRACK_OFFSET + 12'(4 * 21), highest_offset() + 8);
    lane_close(21, 0, level);
    rejoin_and_open(21, level, int'(value), "its offset was raised");
    wait_rows(0, seg_rows[0] + 40, 20000.0, "after track 21 joined");
    reg_expect(REG_ROWS_DROPPED, 0, "ROWS_DROPPED before the stall");
    read_lost_words(lost_before);

    phase("hold det_ready low for 4 us");
    ready_mode = READY_HELD;
    #3900.0;

    // The buffer overflows about 2.4 us into the stall and cannot drain while det_ready
    // is low, so the numbering must still hold.
    phase("check that no restart comes before the buffer drains");
    expect_no_restart();
    ready_mode = READY_ALWAYS;

    phase("wait for the restart after the overflow");
    wait_rebase_change(epoch_from[epoch_count - 1], epoch_b[epoch_count - 1], row, b, "after the stall");
    reg_read(REG_ROWS_DROPPED, dropped);
    note($sformatf("ROWS_DROPPED = %0d", dropped));
    check(dropped == 32'((b - epoch_b[epoch_count - 1]) & 16'hFFFF) && dropped != 0,
          $sformatf("ROWS_DROPPED is %0d, the numbering moved by %0d", dropped, (b - epoch_b[epoch_count - 1]) & 16'hFFFF));
    add_epoch(0, row, b);
    read_lost_words(lost_after);
    for (int n = 0; n < 4; n++) begin
      check(lost_after[n] == lost_before[n], $sformatf("converter %0d lost words during the detector stall", n));
    end

    phase("traffic after the stall");
    wait_rows(0, seg_rows[0] + 300, 20000.0, "after the stall");
    expect_no_restart();

    // Each partition takes 140.6 M frames/s against at most 135 M words/s, so a
    // clk_core stop of three converter words leaves each sample FIFO a backlog
    // of about three words, which then drains over about a hundred frames run
    // back to back. The result depends only on the sequence of words, so no word
    // may be lost and every lane must stay on its stream.
    phase("stop clk_core for 25 cycles, three converter words");
    read_lost_words(lost_before);
    stop_core_clock(25);
    wait_rows(0, seg_rows[0] + 200, 20000.0, "after clk_core stopped");
    read_lost_words(lost_after);
    for (int n = 0; n < 4; n++) begin
      check(lost_after[n] == lost_before[n],
            $sformatf("converter %0d lost %0d words while its FIFO drained the backlog of a clk_core stop",
                      n, lost_after[n] - lost_before[n]));
    end
    expect_no_restart();
    rows_minimum = 600;
  endtask

  // tracks: disable, enable and re-offset tracks in mid-traffic

  // Wait until the join row register shows a join other than the old one
  task automatic wait_join(input int lane, input int old_value, input real limit_ns, output int join_row, output bit joined);
    logic [31:0] value;
    realtime start;
    start = $realtime;
    joined = 0;
    join_row = -1;
    forever begin
      reg_read(REG_TRACK_JOIN + 12'(4 * lane), value);
      if (value[16] && int'(value) != old_value) begin
        joined = 1;
        join_row = int'(value[15:0]);
        break;
      end
      if ($realtime - start > limit_ns) begin
        break;
      end
      #20.0;
    end
  endtask

  task automatic wait_leave(input int lane);
    logic [31:0] value;
    realtime start;
    start = $realtime;
    forever begin
      reg_read(REG_TRACK_JOIN + 12'(4 * lane), value);
      if (!value[16]) begin
        break;
      end
      if ($realtime - start > 2000.0) begin
        check(0, $sformatf("track %0d still joined 2 us after it was disabled", lane));
        break;
      end
    end
  endtask

  task automatic rejoin_and_open(input int lane, input int level, input int old_value, input string what);
    int join_row;
    bit joined;
    wait_join(lane, old_value, 3000.0, join_row, joined);
    check(joined, $sformatf("track %0d did not join within 3 us after %s", lane, what));
    if (joined) begin
      note($sformatf("track %0d joined at row %0d with offset %0d", lane, join_row, cfg_offset[lane]));
      check(join_row >= level, $sformatf("track %0d joined at row %0d, below the level %0d", lane, join_row, level));
      lane_open(lane, 0, join_row, cfg_offset[lane], SET_FIRST);
    end
  endtask

  task automatic run_tracks();
    int level;
    int lowest_lane;
    int moved_lane;
    int lowered_lane;
    int old_offset;
    int join_row;
    bit joined;
    logic [31:0] value;
    start_up("base", 1, 1);
    wait_rows(0, 120, 20000.0, "after start-up");

    // pick the tracks
    lowest_lane = 0;
    for (int lane = 0; lane < 32; lane++) begin
      if (cfg_enable[lane] && cfg_offset[lane] < cfg_offset[lowest_lane]) begin
        lowest_lane = lane;
      end
    end
    moved_lane = 12;
    lowered_lane = 27;

    phase("disable track 5");
    read_level(level);
    reg_write(REG_TRACK_ENABLE, cfg_enable & ~32'h20);
    lane_close(5, 0, level);
    wait_leave(5);
    wait_rows(0, seg_rows[0] + 60, 20000.0, "with track 5 disabled");

    phase($sformatf("raise the offset of track %0d while enabled", moved_lane));
    reg_read(REG_TRACK_JOIN + 12'(4 * moved_lane), value);
    read_level(level);
    old_offset = cfg_offset[moved_lane];
    reg_write(REG_TRACK_OFFSET + 12'(4 * moved_lane), (old_offset + 5) % 256);
    lane_close(moved_lane, 0, level);
    rejoin_and_open(moved_lane, level, int'(value), "its offset was raised");
    wait_rows(0, seg_rows[0] + 60, 20000.0, "after the offset change");

    phase($sformatf("lower the offset of track %0d while enabled", lowered_lane));
    reg_read(REG_TRACK_JOIN + 12'(4 * lowered_lane), value);
    read_level(level);
    old_offset = cfg_offset[lowered_lane];
    reg_write(REG_TRACK_OFFSET + 12'(4 * lowered_lane), old_offset >= 3 ? old_offset - 3 : old_offset + 3);
    lane_close(lowered_lane, 0, level);
    rejoin_and_open(lowered_lane, level, int'(value), "its offset was changed");
    wait_rows(0, seg_rows[0] + 60, 20000.0, "after the offset change");

    phase($sformatf("disable track %0d, which has the lowest offset", lowest_lane));
    reg_read(REG_TRACK_JOIN + 12'(4 * lowest_lane), value);
    read_level(level);
    reg_write(REG_TRACK_ENABLE, cfg_enable & ~(32'h1 << lowest_lane));
    lane_close(lowest_lane, 0, level);
    wait_leave(lowest_lane);
    wait_rows(0, seg_rows[0] + 80, 20000.0, "with the lowest track disabled");

    // Track 15 then waits below the level, and the level must hold until its row reaches it.
    phase("lower the offset of track 15 below every other enabled track");
    reg_read(REG_TRACK_JOIN + 12'(4 * 15), value);
    read_level(level);
    check(lowest_offset() >= 8, $sformatf("lowest offset %0d leaves no room below it", lowest_offset()));
    reg_write(REG_TRACK_OFFSET + 12'(4 * 15), lowest_offset() - 8);
    lane_close(15, 0, level);
    rejoin_and_open(15, level, int'(value), "its offset was lowered below every other");
    wait_rows(0, seg_rows[0] + 60, 20000.0, "after track 15 joined");

    // Its row stays below the level, so by the join rule it may never rejoin. If it
    // does, it must do so at or above the level and aligned.
    phase($sformatf("enable track %0d again after the level has moved past it", lowest_lane));
    read_level(level);
    reg_write(REG_TRACK_ENABLE, cfg_enable | (32'h1 << lowest_lane));
    wait_join(lowest_lane, -1, 1000.0, join_row, joined);
    if (joined) begin
      note($sformatf("track %0d joined at row %0d", lowest_lane, join_row));
      check(join_row >= level, $sformatf("track %0d joined at row %0d, below the level %0d", lowest_lane, join_row, level));
      lane_open(lowest_lane, 0, join_row, cfg_offset[lowest_lane], SET_FIRST);
    end else begin
      note($sformatf("track %0d waits below the level, as the join rule gives", lowest_lane));
      phase($sformatf("raise the offset of track %0d so that it joins", lowest_lane));
      read_level(level);
      reg_write(REG_TRACK_OFFSET + 12'(4 * lowest_lane), highest_offset() + 2);
      rejoin_and_open(lowest_lane, level, -1, "its offset was raised");
    end
    wait_rows(0, seg_rows[0] + 60, 20000.0, "after the lowest track joined");

    phase("enable track 5 again with a new offset");
    read_level(level);
    reg_write(REG_TRACK_OFFSET + 12'(4 * 5), highest_offset() + 1);
    reg_write(REG_TRACK_ENABLE, cfg_enable | 32'h20);
    rejoin_and_open(5, level, -1, "it was enabled");
    wait_rows(0, seg_rows[0] + 200, 20000.0, "after the track changes");
    expect_no_restart();

    rows_minimum = 500;
  endtask

  // turnaround: coefficient sets A and B

  task automatic load_coefficients(input int set, input string name);
    string path;
    for (int i = 0; i < 512; i++) begin
      coef_file[i] = {1'b1, 16'h0};
    end
    path = case_file(name);
    if (file_lines(path) != 512) begin
      fail_now($sformatf("%s does not hold 512 coefficients", path));
    end
    $readmemh(path, coef_file, 0, 511);
    for (int i = 0; i < 512; i++) begin
      coef_expected[set][i] = coef_file[i];
    end
  endtask

  function automatic logic [31:0] coef_half(input int set, input int track, input int tap_group, input int half);
    return {coef_expected[set][track * 16 + 4 * tap_group + 2 * half + 1][15:0],
            coef_expected[set][track * 16 + 4 * tap_group + 2 * half][15:0]};
  endfunction

  // Lanes keep the old set below the level at the start and take the new one above the
  // level at the end. Rows between are not checked, because a track runs on a mix of
  // both sets while its coefficients are loaded one at a time.
  function automatic void lanes_around_turnaround(input int level_start, input int level_end, input int set);
    int spread;
    for (int lane = 0; lane < 32; lane++) begin
      if (cfg_enable[lane]) begin
        spread = cfg_offset[lane] - lowest_offset();
        lane_close(lane, 0, level_start + spread - SWITCH_MARGIN);
        lane_open(lane, 0, level_end + spread + SWITCH_MARGIN, cfg_offset[lane], set);
      end
    end
  endfunction

  task automatic wait_turn_done(input string what);
    logic [31:0] value;
    realtime start;
    start = $realtime;
    forever begin
      reg_read(REG_TURN, value);
      if (!value[0]) begin
        break;
      end
      if ($realtime - start > 20000.0) begin
        fail_now($sformatf("TURN still busy 20 us after %s", what));
      end
      #40.0;
    end
  endtask

  task automatic wait_converters_running();
    logic [31:0] value;
    realtime start;
    start = $realtime;
    forever begin
      reg_read(REG_GROUP_STATUS, value);
      if ((value & 32'h02020202) == 0) begin
        break;
      end
      if ($realtime - start > 2000.0) begin
        fail_now($sformatf("converters still reported in reset 2 us after release (GROUP_STATUS %08h)", value));
      end
    end
  endtask

  // Start the open-loop case with set A written as direction 1 and loaded, and set B as direction 0
  task automatic start_with_set_a();
    int level_start;
    int level_end;
    start_up_begin("turn", 0);
    load_coefficients(0, "coefA.hex");
    load_coefficients(1, "coefB.hex");

    phase("write set A as direction 1 and set B as direction 0");
    for (int track = 0; track < 32; track++) begin
      for (int tap_group = 0; tap_group < TAPS / 4; tap_group++) begin
        for (int half = 0; half < 2; half++) begin
          reg_write(coef_addr(1, track, tap_group, half), coef_half(0, track, tap_group, half));
          reg_write(coef_addr(0, track, tap_group, half), coef_half(1, track, tap_group, half));
        end
      end
    end
    start_up_end(0);

    // A turnaround skips a partition whose converter is still in its reset exchange.
    phase("wait for every converter to leave its reset exchange");
    wait_converters_running();

    phase("load-only turnaround, which loads set A");
    read_level(level_start);
    reg_write(REG_TURN, 32'h3);
    wait_turn_done("the load-only turnaround");
    reg_expect(REG_TURN, 32'h2, "TURN after the load-only turnaround", 32'hF3);
    read_level(level_end);
    lanes_around_turnaround(level_start, level_end, SET_FIRST);
  endtask

  task automatic run_turnaround();
    int level_start;
    int level_end;
    bit seen_busy;
    logic [31:0] value;
    logic [1:0] resp;
    logic [11:0] spare_addr;
    logic [31:0] spare_data;
    start_with_set_a();

    // The load-only turnaround has read direction 1, and clearing it makes the save
    // below write every word of it again.
    phase("clear direction 1 in the coefficient window");
    for (int track = 0; track < 32; track++) begin
      for (int tap_group = 0; tap_group < TAPS / 4; tap_group++) begin
        for (int half = 0; half < 2; half++) begin
          reg_write(coef_addr(1, track, tap_group, half), 32'h0);
        end
      end
    end
    wait_rows(0, seg_rows[0] + 300, 20000.0, "with set A");

    phase("turnaround in mid-traffic, which saves set A and loads set B");
    read_level(level_start);
    reg_write(REG_TURN, 32'h1);
    seen_busy = 0;
    for (int poll = 0; poll < 8 && !seen_busy; poll++) begin
      reg_read(REG_TURN, value);
      seen_busy = value[0];
    end
    check(seen_busy, "TURN never read busy after a turnaround was started");

    // Taps 8 to 15 are unused, so neither the save nor the load writes this word.
    phase("AXI write to an unused coefficient word while TURN reads busy");
    spare_addr = coef_addr(1, 5, 3, 0);
    spare_data = 32'h13572468;
    axi_write_timed(spare_addr, spare_data, 4'hF, 0, 0, resp);
    check(resp == RESP_OKAY, $sformatf("coefficient write during the turnaround answered %0d", resp));
    reg_read(REG_TURN, value);
    check(!value[0], "the coefficient write was answered while TURN still read busy");
    wait_turn_done("the mid-traffic turnaround");
    reg_expect(REG_TURN, 32'h0, "TURN after the mid-traffic turnaround", 32'hF3);
    read_level(level_end);
    note($sformatf("turnaround between levels %0d and %0d", level_start, level_end));
    lanes_around_turnaround(level_start, level_end, SET_SECOND);

    phase("traffic with set B");
    wait_rows(0, seg_rows[0] + 300, 20000.0, "with set B");

    phase("read back the saved set and the unused word");
    reg_expect(spare_addr, spare_data, "unused coefficient word written during the turnaround");
    for (int track = 0; track < 32; track++) begin
      for (int tap_group = 0; tap_group < TAPS / 4; tap_group++) begin
        for (int half = 0; half < 2; half++) begin
          reg_expect(coef_addr(1, track, tap_group, half), coef_half(0, track, tap_group, half),
                     $sformatf("saved direction 1, track %0d, taps %0d and %0d", track, 4 * tap_group + 2 * half,
                               4 * tap_group + 2 * half + 1));
        end
      end
    end
    expect_no_restart();

    rows_minimum = 400;
  endtask

  // Lock flags of every group against the model's windows

  localparam int LOCK_WINDOWS = 64;
  localparam int LOCK_SAMPLES = 2048;
  localparam int LOCK_LATENCY_WORDS = 8;

  logic [19:0] lock_windows [0:4*VARIANTS*LOCK_WINDOWS-1];
  int lock_first_word [LOCK_SAMPLES][4];
  int lock_last_word [LOCK_SAMPLES][4];
  logic [31:0] lock_status [LOCK_SAMPLES];
  int lock_sample_count;

  // Lock flag in force once frame f has been processed
  function automatic int lock_flag(input int group, input int k, input int frame);
    logic [19:0] line;
    int flag;
    flag = 0;
    for (int w = 0; w < LOCK_WINDOWS; w++) begin
      line = lock_windows[(group * VARIANTS + k) * LOCK_WINDOWS + w];
      if (line == 20'hFFFF0 || int'(line[19:4]) > frame) begin
        break;
      end
      flag = int'(line[0]);
    end
    return flag;
  endfunction

  // Judge each sample whose whole word span lies in one lock window
  function automatic void check_lock_samples();
    int k;
    int first_frame;
    int last_frame;
    int flag;
    bit steady;
    int judged [4][2];
    for (int g = 0; g < 4; g++) begin
      judged[g][0] = 0;
      judged[g][1] = 0;
      if (!group_k_known[0][g]) begin
        find_variant(0, g);
      end
      k = group_k[0][g];
      for (int i = 0; i < lock_sample_count; i++) begin
        first_frame = lock_first_word[i][g] - 1 - k - LOCK_LATENCY_WORDS;
        last_frame = lock_last_word[i][g] - 1 - k;
        flag = lock_flag(g, k, first_frame);
        steady = 1;
        for (int f = first_frame + 1; f <= last_frame; f++) begin
          if (lock_flag(g, k, f) != flag) begin
            steady = 0;
          end
        end
        if (!steady) begin
          continue;
        end
        judged[g][flag]++;
        check(int'(lock_status[i][8 * g]) == flag,
              $sformatf("group %0d lock reads %0d between converter words %0d and %0d, the model gives %0d (k = %0d)",
                        g, lock_status[i][8 * g], lock_first_word[i][g], lock_last_word[i][g], flag, k));
      end
      note($sformatf("group %0d: lock judged in %0d samples while unlocked and %0d while locked",
                     g, judged[g][0], judged[g][1]));
      check(judged[g][0] >= 4 && judged[g][1] >= 4,
            $sformatf("group %0d lock was judged in too few samples on one side", g));
    end
  endfunction

  // Start up on the lock case and sample GROUP_STATUS while the groups acquire
  task automatic start_up_lock();
    string path;
    logic [31:0] value;
    start_up_begin("lock", 0);
    for (int i = 0; i < 4 * VARIANTS * LOCK_WINDOWS; i++) begin
      lock_windows[i] = 20'hFFFF0;
    end
    for (int g = 0; g < 4; g++) begin
      path = case_file($sformatf("lock_g%0d.hex", g));
      if (file_lines(path) != VARIANTS * LOCK_WINDOWS) begin
        fail_now($sformatf("%s does not hold %0d windows", path, VARIANTS * LOCK_WINDOWS));
      end
      $readmemh(path, lock_windows, g * VARIANTS * LOCK_WINDOWS, (g + 1) * VARIANTS * LOCK_WINDOWS - 1);
    end
    release_converters();

    // The reads run back to back, and each one notes the converter words before and after it.
    phase("sample GROUP_STATUS up to converter word 420");
    lock_sample_count = 0;
    while (adc_index[0] < 420 && lock_sample_count < LOCK_SAMPLES) begin
      for (int g = 0; g < 4; g++) begin
        lock_first_word[lock_sample_count][g] = adc_index[g];
      end
      reg_read(REG_GROUP_STATUS, value);
      for (int g = 0; g < 4; g++) begin
        lock_last_word[lock_sample_count][g] = adc_index[g];
      end
      lock_status[lock_sample_count] = value;
      lock_sample_count++;
    end
    note($sformatf("%0d samples, GROUP_STATUS %08h at the end", lock_sample_count, value));
    number_first_rows(1);
  endtask

  // velocity: head velocity from the locked groups

  function automatic longint sign_extend(input logic [31:0] value, input int bits);
    longint result;
    result = longint'(value) & ((64'sd1 <<< bits) - 1);
    if (value[bits - 1]) begin
      result = result - (64'sd1 <<< bits);
    end
    return result;
  endfunction

  function automatic longint head_average(input longint sum, input int count);
    case (count)
      1: return sum;
      2: return sum >>> 1;
      3: return (sum * 21845) >>> 16;
      default: return sum >>> 2;
    endcase
  endfunction

  // Read the group values, the head values and the group values again
  task automatic sample_velocity(output logic [31:0] status_first, output logic [31:0] status_last,
                                 output longint freq [2][4], output longint skew [2][4],
                                 output longint head_freq, output longint head_skew);
    logic [31:0] value;
    reg_read(REG_GROUP_STATUS, status_first);
    for (int n = 0; n < 4; n++) begin
      reg_read(REG_GROUP_FREQ + 12'(4 * n), value);
      check(value[31:20] == {12{value[19]}}, $sformatf("GROUP_FREQ_%0d %08h is not sign-extended", n, value));
      freq[0][n] = sign_extend(value, 20);
      reg_read(REG_GROUP_SKEW + 12'(4 * n), value);
      check(value[31:16] == {16{value[15]}}, $sformatf("GROUP_SKEW_%0d %08h is not sign-extended", n, value));
      skew[0][n] = sign_extend(value, 16);
    end
    reg_read(REG_HEAD_FREQ, value);
    check(value[31:20] == {12{value[19]}}, $sformatf("HEAD_FREQ %08h is not sign-extended", value));
    head_freq = sign_extend(value, 20);
    reg_read(REG_HEAD_SKEW, value);
    check(value[31:16] == {16{value[15]}}, $sformatf("HEAD_SKEW %08h is not sign-extended", value));
    head_skew = sign_extend(value, 16);
    for (int n = 0; n < 4; n++) begin
      reg_read(REG_GROUP_FREQ + 12'(4 * n), value);
      freq[1][n] = sign_extend(value, 20);
      reg_read(REG_GROUP_SKEW + 12'(4 * n), value);
      skew[1][n] = sign_extend(value, 16);
    end
    reg_read(REG_GROUP_STATUS, status_last);
  endtask

  task automatic run_velocity();
    int level;
    int locked;
    int rows_before;
    logic [31:0] status_first;
    logic [31:0] status_last;
    logic [31:0] value;
    longint freq [2][4];
    longint skew [2][4];
    longint head_freq;
    longint head_skew;
    longint sum [2][2];
    longint expected [2][2];
    longint slack [2];
    bit exact_done;
    bit running_done;
    bit subset_found;
    int count;
    realtime start;
    start_up_lock();
    wait_rows(0, 100, 20000.0, "after start-up");

    phase("enable the velocity feedback");
    read_level(level);
    reg_write(REG_CONTROL, cfg_control | 32'h8);

    // The model streams assume no velocity feedback, so the lanes are checked only below this level.
    for (int lane = 0; lane < 32; lane++) begin
      lane_close(lane, 0, level);
    end

    // The lock case's seeds let all four groups lock within 300 words, so the
    // average below must count every group.
    phase("wait for all four groups to lock");
    start = $realtime;
    forever begin
      reg_read(REG_GROUP_STATUS, value);
      if ((value & 32'h01010101) == 32'h01010101) begin
        break;
      end
      if ($realtime - start > 15000.0) begin
        fail_now($sformatf("not every group reports lock 15 us after start-up (GROUP_STATUS %08h)", value));
      end
      #100.0;
    end
    note($sformatf("GROUP_STATUS %08h", value));

    // The loop still moves F and R while the registers are read one after another,
    // so the head value must lie between the averages taken before and after it.
    phase("compare HEAD_FREQ and HEAD_SKEW with the running loop");
    running_done = 0;
    for (int attempt = 0; attempt < 6 && !running_done; attempt++) begin
      sample_velocity(status_first, status_last, freq, skew, head_freq, head_skew);
      if ((status_first & 32'h01010101) != (status_last & 32'h01010101)) begin
        continue;
      end
      running_done = 1;
      locked = 0;
      for (int pass = 0; pass < 2; pass++) begin
        sum[pass][0] = 0;
        sum[pass][1] = 0;
      end
      for (int n = 0; n < 4; n++) begin
        if (status_first[8 * n]) begin
          locked++;
          for (int pass = 0; pass < 2; pass++) begin
            sum[pass][0] += freq[pass][n];
            sum[pass][1] += skew[pass][n];
          end
        end
      end
      if (locked == 0) begin
        continue;
      end
      for (int pass = 0; pass < 2; pass++) begin
        expected[pass][0] = head_average(sum[pass][0], locked);
        expected[pass][1] = head_average(sum[pass][1], locked);
      end
      slack[0] = 2;
      slack[1] = 2;
      for (int n = 0; n < 4; n++) begin
        slack[0] += (freq[1][n] > freq[0][n]) ? freq[1][n] - freq[0][n] : freq[0][n] - freq[1][n];
        slack[1] += (skew[1][n] > skew[0][n]) ? skew[1][n] - skew[0][n] : skew[0][n] - skew[1][n];
      end
      note($sformatf("%0d locked groups, HEAD_FREQ %0d against %0d and %0d, HEAD_SKEW %0d against %0d and %0d",
                     locked, head_freq, expected[0][0], expected[1][0], head_skew, expected[0][1], expected[1][1]));
      check(head_freq >= (expected[0][0] < expected[1][0] ? expected[0][0] : expected[1][0]) - slack[0] &&
            head_freq <= (expected[0][0] > expected[1][0] ? expected[0][0] : expected[1][0]) + slack[0],
            $sformatf("HEAD_FREQ %0d is outside the averages %0d and %0d", head_freq, expected[0][0], expected[1][0]));
      check(head_skew >= (expected[0][1] < expected[1][1] ? expected[0][1] : expected[1][1]) - slack[1] &&
            head_skew <= (expected[0][1] > expected[1][1] ? expected[0][1] : expected[1][1]) + slack[1],
            $sformatf("HEAD_SKEW %0d is outside the averages %0d and %0d", head_skew, expected[0][1], expected[1][1]));
    end
    if (!running_done) begin
      note("lock changed during every sample, so the running comparison is skipped");
    end

    // With the loop off, F and R hold, so the head values must equal the average exactly.
    phase("hold the loop and compare exactly");
    reg_write(REG_CONTROL, (cfg_control & ~32'h1) | 32'h8);
    #300.0;
    // The groups then lose lock one window at a time, so the average is compared at
    // several points, each with its own set of locked groups.
    exact_done = 0;
    for (int attempt = 0; attempt < 10; attempt++) begin
      if (attempt > 0) begin
        #200.0;
      end
      sample_velocity(status_first, status_last, freq, skew, head_freq, head_skew);
      if ((status_first & 32'h01010101) != (status_last & 32'h01010101)) begin
        continue;
      end
      exact_done = 1;
      locked = 0;
      sum[0][0] = 0;
      sum[0][1] = 0;
      for (int n = 0; n < 4; n++) begin
        check(freq[0][n] == freq[1][n] && skew[0][n] == skew[1][n],
              $sformatf("group %0d frequency or skew rate moved with the loop disabled", n));
        if (status_first[8 * n]) begin
          locked++;
          sum[0][0] += freq[0][n];
          sum[0][1] += skew[0][n];
        end
      end
      note($sformatf("%0d locked groups (GROUP_STATUS %08h), frequencies %0d %0d %0d %0d, HEAD_FREQ %0d, HEAD_SKEW %0d",
                     locked, status_first, freq[0][0], freq[0][1], freq[0][2], freq[0][3], head_freq, head_skew));
      if (locked > 0) begin
        check(head_freq == head_average(sum[0][0], locked),
              $sformatf("HEAD_FREQ %0d, average of %0d locked groups is %0d", head_freq, locked, head_average(sum[0][0], locked)));
        check(head_skew == head_average(sum[0][1], locked),
              $sformatf("HEAD_SKEW %0d, average of %0d locked groups is %0d", head_skew, locked, head_average(sum[0][1], locked)));
      end else begin
        // The head values hold from the last cycle in which a group was locked, and F and R
        // have not moved since the loop was held, so some set of groups must give both.
        subset_found = 0;
        for (int subset = 1; subset < 16; subset++) begin
          count = 0;
          sum[1][0] = 0;
          sum[1][1] = 0;
          for (int n = 0; n < 4; n++) begin
            if (subset[n]) begin
              count++;
              sum[1][0] += freq[0][n];
              sum[1][1] += skew[0][n];
            end
          end
          if (head_freq == head_average(sum[1][0], count) && head_skew == head_average(sum[1][1], count)) begin
            note($sformatf("no group locked with the loop held, and the head values hold the average of groups %04b",
                           subset[3:0]));
            subset_found = 1;
            break;
          end
        end
        check(subset_found, $sformatf("no group locked, and HEAD_FREQ %0d with HEAD_SKEW %0d is the average of no set of groups",
                                      head_freq, head_skew));
      end
    end
    check(exact_done, "lock kept changing while the held loop was sampled");

    phase("check that rows keep flowing");
    rows_before = seg_rows[0];
    #2000.0;
    check(seg_rows[0] - rows_before > 150, $sformatf("only %0d rows in 2 us with the velocity feedback on",
                                                     seg_rows[0] - rows_before));

    phase("compare the lock flags of start-up with the model");
    check_lock_samples();
    rows_minimum = 60;
  endtask

  // registers: reset values, strobes, unmapped addresses and W1C, then turnarounds
  // at every frame phase

  localparam int SWEEP_TURNS = 25;

  // A coefficient for every direction, track and tap, each one different
  function automatic logic [15:0] sweep_coef(input int dir, input int track, input int tap);
    return 16'((dir << 15) | (track << 8) | (tap << 4) | (dir == 0 ? 5 : 10));
  endfunction

  function automatic logic [31:0] sweep_half(input int dir, input int track, input int tap_group, input int half);
    return {sweep_coef(dir, track, 4 * tap_group + 2 * half + 1), sweep_coef(dir, track, 4 * tap_group + 2 * half)};
  endfunction

  task automatic strobe_test(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] reset_value,
                             input string name);
    reg_write(addr, 32'hFFFFFFFF, 4'hF);
    reg_expect(addr, mask, {name, " after writing all ones"});
    reg_write(addr, 32'h00000000, 4'h5);
    reg_expect(addr, mask & 32'hFF00FF00, {name, " after clearing bytes 0 and 2"});
    reg_write(addr, 32'hA5C3A5C3, 4'hA);
    reg_expect(addr, mask & 32'hA500A500, {name, " after writing bytes 1 and 3"});
    reg_write(addr, reset_value, 4'hF);
    reg_expect(addr, reset_value, {name, " restored"});
  endtask

  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] read_data;
    logic [1:0] write_resp;
    logic [1:0] read_resp;
    logic [11:0] unmapped [6];
    realtime start;
    case_loaded = 0;
    release_resets();

    phase("reset values");
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_CONTROL, 0, "CONTROL");
    reg_expect(REG_LOOP_SHIFT, LOOP_SHIFT_RESET, "LOOP_SHIFT");
    reg_expect(REG_STEP, STEP_RESET, "STEP");
    reg_expect(REG_TRACK_ENABLE, 0, "TRACK_ENABLE");
    reg_expect(REG_TURN, 0, "TURN");
    reg_expect(REG_LEVEL, 0, "LEVEL");
    reg_expect(REG_REBASE, 0, "REBASE");
    reg_expect(REG_ROWS_DROPPED, 0, "ROWS_DROPPED");
    reg_expect(REG_HEAD_FREQ, 0, "HEAD_FREQ");
    reg_expect(REG_HEAD_SKEW, 0, "HEAD_SKEW");
    for (int n = 0; n < 4; n++) begin
      reg_expect(REG_LOST_WORDS + 12'(4 * n), 0, $sformatf("LOST_WORDS_%0d", n));
      reg_expect(REG_GROUP_FREQ + 12'(4 * n), 0, $sformatf("GROUP_FREQ_%0d", n));
      reg_expect(REG_GROUP_SKEW + 12'(4 * n), 0, $sformatf("GROUP_SKEW_%0d", n));
    end
    for (int lane = 0; lane < 32; lane++) begin
      reg_expect(REG_TRACK_OFFSET + 12'(4 * lane), 0, $sformatf("TRACK_OFFSET_%0d", lane));
      reg_expect(REG_TRACK_JOIN + 12'(4 * lane), 0, $sformatf("TRACK_JOIN_%0d", lane));
    end

    // The converters are still in reset, so each group shows it and has lost alignment.
    reg_expect(REG_GROUP_STATUS, 32'h06060606, "GROUP_STATUS with every converter in reset", 32'h07070707);

    phase("read and write with byte strobes");
    strobe_test(REG_CONTROL, 32'h0000000F, 0, "CONTROL");
    strobe_test(REG_LOOP_SHIFT, 32'h1F1F1F1F, LOOP_SHIFT_RESET, "LOOP_SHIFT");
    strobe_test(REG_STEP, 32'hFF1F1F1F, STEP_RESET, "STEP");
    strobe_test(REG_TRACK_ENABLE, 32'hFFFFFFFF, 0, "TRACK_ENABLE");
    for (int lane = 0; lane < 32; lane++) begin
      reg_write(REG_TRACK_OFFSET + 12'(4 * lane), 32'hFFFFFF00 | 32'(lane * 7 + 3), 4'hF);
    end
    for (int lane = 0; lane < 32; lane++) begin
      reg_expect(REG_TRACK_OFFSET + 12'(4 * lane), 32'(lane * 7 + 3), $sformatf("TRACK_OFFSET_%0d", lane));
    end
    reg_write(REG_TRACK_OFFSET + 12'(4 * 9), 32'h000000EE, 4'hE);
    reg_expect(REG_TRACK_OFFSET + 12'(4 * 9), 32'(9 * 7 + 3), "TRACK_OFFSET_9 after a write without byte 0");
    for (int lane = 0; lane < 32; lane++) begin
      reg_write(REG_TRACK_OFFSET + 12'(4 * lane), 0, 4'hF);
    end

    phase("write and read pending in the same cycle");
    axi_write_with_read(REG_LOOP_SHIFT, 32'h01020304, REG_LOOP_SHIFT, read_data, write_resp, read_resp);
    check(write_resp == RESP_OKAY && read_resp == RESP_OKAY, "responses of the write and read pending together");
    check(read_data == 32'h01020304, $sformatf("read pending with a write returned %08h, the write must be served first",
                                                read_data));
    reg_write(REG_LOOP_SHIFT, LOOP_SHIFT_RESET);

    phase("write address and data in either order");
    axi_write_timed(REG_STEP, 32'h11121314, 4'hF, 3, 0, write_resp);
    check(write_resp == RESP_OKAY, "write with data ahead of address");
    reg_expect(REG_STEP, 32'h11121314, "STEP written with data ahead of address");
    axi_write_timed(REG_STEP, 32'h21020304, 4'hF, 0, 3, write_resp);
    check(write_resp == RESP_OKAY, "write with address ahead of data");
    reg_expect(REG_STEP, 32'h21020304, "STEP written with address ahead of data");
    reg_write(REG_STEP, STEP_RESET);

    phase("unmapped addresses and read-only registers");
    unmapped = '{12'h060, 12'h07C, 12'h180, 12'h400, 12'h7FC, 12'h06C};
    for (int i = 0; i < 6; i++) begin
      axi_write_timed(unmapped[i], 32'hFFFFFFFF, 4'hF, 0, 0, write_resp);
      check(write_resp == RESP_OKAY, $sformatf("write to unmapped %03h answered %0d", unmapped[i], write_resp));
      axi_read(unmapped[i], value, read_resp);
      check(read_resp == RESP_OKAY && value == 0,
            $sformatf("unmapped %03h reads %08h with response %0d", unmapped[i], value, read_resp));
    end
    axi_write_timed(REG_ID, 32'h0, 4'hF, 0, 0, write_resp);
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    axi_write_timed(REG_LEVEL, 32'hFFFF, 4'hF, 0, 0, write_resp);
    reg_expect(REG_LEVEL, 0, "LEVEL after a write");

    phase("coefficient window with byte strobes");
    reg_write(coef_addr(0, 3, 1, 0), 32'h11223344);
    reg_write(coef_addr(0, 3, 1, 1), 32'h55667788);
    reg_write(coef_addr(1, 31, 3, 1), 32'h99AABBCC);
    reg_expect(coef_addr(0, 3, 1, 0), 32'h11223344, "coefficient word 13 half 0");
    reg_expect(coef_addr(0, 3, 1, 1), 32'h55667788, "coefficient word 13 half 1");
    reg_expect(coef_addr(1, 31, 3, 1), 32'h99AABBCC, "coefficient word 255 half 1");
    reg_write(coef_addr(0, 3, 1, 1), 32'hAABBCCDD, 4'h6);
    reg_expect(coef_addr(0, 3, 1, 1), 32'h55BBCC88, "coefficient word 13 half 1 after a strobed write");
    reg_expect(coef_addr(0, 3, 1, 0), 32'h11223344, "coefficient word 13 half 0 after a write to half 1");
    reg_write(coef_addr(0, 3, 1, 0), 32'h0000EEFF, 4'h1);
    reg_expect(coef_addr(0, 3, 1, 0), 32'h112233FF, "coefficient word 13 half 0 after a strobed write");
    reg_expect(coef_addr(0, 3, 1, 1), 32'h55BBCC88, "coefficient word 13 half 1 after a write to half 0");

    // Every converter is still in reset, so both turnarounds must skip all four groups
    // and leave the coefficient store as it was.
    phase("turnarounds with every converter in reset");
    reg_write(REG_TURN, 32'h3);
    wait_turn_done("the load-only turnaround with every converter in reset");
    reg_expect(REG_TURN, 32'hF0, "TURN after a load-only turnaround with every converter in reset", 32'hF1);
    reg_write(REG_TURN, 32'h1);
    wait_turn_done("the turnaround with every converter in reset");
    reg_expect(REG_TURN, 32'hF0, "TURN after a turnaround with every converter in reset", 32'hF1);
    reg_expect(coef_addr(0, 3, 1, 0), 32'h112233FF, "coefficient word 13 half 0 after the skipped turnarounds");
    reg_expect(coef_addr(0, 3, 1, 1), 32'h55BBCC88, "coefficient word 13 half 1 after the skipped turnarounds");

    phase("release the converters and clear alignment lost");
    release_converters();
    start = $realtime;
    forever begin
      reg_read(REG_GROUP_STATUS, value);
      if ((value & 32'h02020202) == 0) begin
        break;
      end
      if ($realtime - start > 2000.0) begin
        check(0, $sformatf("GROUP_STATUS %08h 2 us after the converters left reset", value));
        break;
      end
    end
    reg_expect(REG_GROUP_STATUS, 32'h04040404, "GROUP_STATUS after the converters left reset", 32'h06060606);
    reg_write(REG_GROUP_STATUS, 32'h04040404, 4'h2);
    reg_expect(REG_GROUP_STATUS, 32'h04040004, "GROUP_STATUS after clearing byte 1 alone", 32'h06060606);
    reg_write(REG_GROUP_STATUS, 32'h03030304, 4'hF);
    reg_expect(REG_GROUP_STATUS, 32'h04040000, "GROUP_STATUS after clearing group 0 and writing read-only bits",
               32'h06060606);
    reg_write(REG_GROUP_STATUS, 32'h04040404, 4'hF);
    reg_expect(REG_GROUP_STATUS, 32'h00000000, "GROUP_STATUS after clearing every group", 32'h06060606);

    // With LMS and gain control off, a turnaround saves exactly the set that the one
    // before loaded, so the window must keep both sets, whatever the timing. A
    // partition serves a request in the frame cycle of its track, so the first
    // request of a save or a load may meet that cycle at once or wait for it.
    // Converter and core phases repeat every 25 core cycles (three words), and the
    // starts below step through them in aclk steps of two core cycles, so the
    // first requests meet every frame cycle.
    phase("write a distinct coefficient for every direction, track and tap");
    for (int dir = 0; dir < 2; dir++) begin
      for (int track = 0; track < 32; track++) begin
        for (int tap_group = 0; tap_group < TAPS / 4; tap_group++) begin
          for (int half = 0; half < 2; half++) begin
            reg_write(coef_addr(dir, track, tap_group, half), sweep_half(dir, track, tap_group, half));
          end
        end
      end
    end

    phase($sformatf("load-only turnaround, then %0d turnarounds started one aclk cycle apart", SWEEP_TURNS));
    reg_write(REG_TURN, 32'h3);
    wait_turn_done("the load-only turnaround with the converters running");
    reg_expect(REG_TURN, 32'h0, "TURN after the load-only turnaround with the converters running", 32'hF1);
    for (int turn = 0; turn < SWEEP_TURNS; turn++) begin
      @(posedge adc_clk[0]);
      repeat (turn) @(aclk_setup);
      reg_write(REG_TURN, 32'h1);
      wait_turn_done($sformatf("turnaround %0d of the sweep", turn));
      reg_expect(REG_TURN, 32'h0, $sformatf("TURN after turnaround %0d of the sweep", turn), 32'hF1);
    end

    phase("read back both sets");
    for (int dir = 0; dir < 2; dir++) begin
      for (int track = 0; track < 32; track++) begin
        for (int tap_group = 0; tap_group < TAPS / 4; tap_group++) begin
          for (int half = 0; half < 2; half++) begin
            reg_expect(coef_addr(dir, track, tap_group, half), sweep_half(dir, track, tap_group, half),
                       $sformatf("direction %0d, track %0d, taps %0d and %0d after the sweep", dir, track,
                                 4 * tap_group + 2 * half, 4 * tap_group + 2 * half + 1));
          end
        end
      end
    end
  endtask
