// Acquisition run

  // Stream sets and segments of the acquisition case
  localparam int SET_START_UP = SET_FIRST;
  localparam int SET_RESTART = SET_SECOND;
  localparam int SET_CONVERTER = SET_THIRD;
  localparam int SET_LOOP = SET_FOURTH;
  localparam int SEGMENT_START_UP = 0;
  localparam int SEGMENT_LOOP = 1;
  localparam int SEGMENT_RESTART = 2;

  // Lines of schedule.hex
  localparam int SCHEDULE_START_VARIANT = 0;
  localparam int SCHEDULE_CONVERTER_GROUP = 1;
  localparam int SCHEDULE_CONVERTER_ASSERT = 2;
  localparam int SCHEDULE_CONVERTER_RELEASE = 3;
  localparam int SCHEDULE_CONVERTER_FIRST = 4;
  localparam int SCHEDULE_HOLD = 5;
  localparam int SCHEDULE_RELEASE = 6;
  localparam int SCHEDULE_LOOP_VARIANT = 7;
  localparam int SCHEDULE_STOP = 8;
  localparam int SCHEDULE_LOOP_FIRST = 9;
  localparam int SCHEDULE_CONTROL_OPEN = 10;
  localparam int SCHEDULE_CONTROL_CLOSED = 11;
  localparam int SCHEDULE_CORE_RESET = 12;
  localparam int SCHEDULE_RESTART = 13;
  localparam int SCHEDULE_BURST_START = 14;
  localparam int SCHEDULE_BURST_WORDS = 15;
  localparam int SCHEDULE_VELOCITY_STOP = 16;
  localparam int SCHEDULE_CONTROL_FEEDBACK_OFF = 17;
  localparam int SCHEDULE_COUNTED_OPEN = 18;
  localparam int SCHEDULE_COUNTED_CLOSE = 19;
  localparam int SCHEDULE_LOCKED_OPEN = 20;
  localparam int SCHEDULE_LOCKED_CLOSE = 21;
  localparam int SCHEDULE_CONTROL_OPEN_FEEDBACK_OFF = 22;
  localparam int SCHEDULE_FADE_START = 23;
  localparam int SCHEDULE_FADE_WORDS = 24;
  localparam int SCHEDULE_LINES = 25;

  // A converter reset with edges inside its pulse loses 3 words in the exchange
  localparam int EXCHANGE_LOST = 3;

  // Lock samples, converter stops and rows checked
  localparam int ACQUISITION_SAMPLES = 8192;
  localparam real STOP_NS = 300.0;
  localparam int ACQUISITION_ROWS = 1000;

  logic [15:0] schedule [0:SCHEDULE_LINES-1];
  logic [19:0] acquisition_windows [0:SETS*4*VARIANTS*LOCK_WINDOWS-1];
  logic [39:0] acquisition_starts [0:SETS*4*VARIANTS-1];
  logic [31:0] loop_registers [0:4*VARIANTS*2-1];
  logic [31:0] read_freq [4];
  logic [31:0] read_skew [4];
  int converter_group;
  int sample_first_word [ACQUISITION_SAMPLES][4];
  int sample_last_word [ACQUISITION_SAMPLES][4];
  logic [31:0] sample_status [ACQUISITION_SAMPLES];
  int sample_segment [ACQUISITION_SAMPLES];
  int acquisition_samples;
  int sampling_segment;

  function automatic int scheduled(input int line);
    return int'(schedule[line]);
  endfunction

  // Case files

  task automatic load_acquisition_windows(input int set, input int group, input string suffix);
    string path;
    int base;
    path = case_file($sformatf("lock%s_g%0d.hex", suffix, group));
    if (file_lines(path) != VARIANTS * LOCK_WINDOWS) begin
      fail_now($sformatf("%s does not hold %0d windows", path, VARIANTS * LOCK_WINDOWS));
    end
    base = (set * 4 + group) * VARIANTS * LOCK_WINDOWS;
    $readmemh(path, acquisition_windows, base, base + VARIANTS * LOCK_WINDOWS - 1);
    path = case_file($sformatf("start%s_g%0d.hex", suffix, group));
    if (file_lines(path) != VARIANTS) begin
      fail_now($sformatf("%s does not hold %0d starts", path, VARIANTS));
    end
    base = (set * 4 + group) * VARIANTS;
    $readmemh(path, acquisition_starts, base, base + VARIANTS - 1);
  endtask

  task automatic load_acquisition();
    string path;
    path = case_file("schedule.hex");
    if (file_lines(path) != SCHEDULE_LINES) begin
      fail_now($sformatf("%s does not hold %0d lines", path, SCHEDULE_LINES));
    end
    $readmemh(path, schedule, 0, SCHEDULE_LINES - 1);
    converter_group = scheduled(SCHEDULE_CONVERTER_GROUP);
    if (converter_group > 3) begin
      fail_now($sformatf("%s names converter group %0d", path, converter_group));
    end

    // streams
    load_stream(SET_RESTART, "symR", "countR");
    load_stream(SET_LOOP, "symL", "countL");
    clear_stream(SET_CONVERTER);
    load_group_stream(SET_CONVERTER, converter_group, "symC", "countC");
    set_candidates[SET_CONVERTER] = 1;
    set_candidates[SET_LOOP] = 1;

    // lock windows and starts
    for (int i = 0; i < SETS * 4 * VARIANTS * LOCK_WINDOWS; i++) begin
      acquisition_windows[i] = 20'hFFFF0;
    end
    for (int i = 0; i < SETS * 4 * VARIANTS; i++) begin
      acquisition_starts[i] = '0;
    end
    for (int g = 0; g < 4; g++) begin
      load_acquisition_windows(SET_START_UP, g, "");
      load_acquisition_windows(SET_RESTART, g, "R");
      load_acquisition_windows(SET_LOOP, g, "L");
    end
    load_acquisition_windows(SET_CONVERTER, converter_group, "C");

    // GROUP_FREQ_N and GROUP_SKEW_N where the feedback turns off
    for (int g = 0; g < 4; g++) begin
      path = case_file($sformatf("registersL_g%0d.hex", g));
      if (file_lines(path) != 2 * VARIANTS) begin
        fail_now($sformatf("%s does not hold %0d values", path, 2 * VARIANTS));
      end
      $readmemh(path, loop_registers, 2 * VARIANTS * g, 2 * VARIANTS * (g + 1) - 1);
    end
  endtask

  // Lock flag in force once the given converter word has been taken
  function automatic int window_flag(input int set, input int group, input int index, input int word);
    logic [19:0] line;
    int base;
    int flag;
    base = ((set * 4 + group) * VARIANTS + index) * LOCK_WINDOWS;
    flag = 0;
    for (int w = 0; w < LOCK_WINDOWS; w++) begin
      line = acquisition_windows[base + w];
      if (line == 20'hFFFF0 || int'(line[19:4]) > word) begin
        break;
      end
      flag = int'(line[0]);
    end
    return flag;
  endfunction

  // Common steps

  // Each read notes the converter words before and after it
  task automatic sample_lock();
    logic [31:0] value;
    if (acquisition_samples >= ACQUISITION_SAMPLES) begin
      fail_now("the lock sample store is full");
    end
    for (int g = 0; g < 4; g++) begin
      sample_first_word[acquisition_samples][g] = adc_index[g];
    end
    reg_read(REG_GROUP_STATUS, value);
    for (int g = 0; g < 4; g++) begin
      sample_last_word[acquisition_samples][g] = adc_index[g];
    end
    sample_status[acquisition_samples] = value;
    sample_segment[acquisition_samples] = sampling_segment;
    acquisition_samples++;
  endtask

  task automatic sample_lock_until(input int group, input int word);
    while (adc_index[group] < word) begin
      sample_lock();
    end
  endtask

  // Wait for the falling edge at which converter group presents the given word
  task automatic wait_word_edge(input int group, input int word);
    if (adc_index[group] > word) begin
      fail_now($sformatf("converter %0d is at word %0d, past word %0d of the schedule", group, adc_index[group], word));
    end
    forever begin
      @(negedge adc_clk[group]);
      if (adc_index[group] >= word) begin
        break;
      end
    end
    if (adc_index[group] != word) begin
      fail_now($sformatf("converter %0d reached word %0d, not word %0d of the schedule", group, adc_index[group], word));
    end
  endtask

  // Converter reset of one group, while it acquires

  task automatic acquisition_converter_reset();
    int group;
    int level;
    int raise;
    int join_row;
    bit joined;
    int lost_before [4];
    int lost_after [4];
    logic [31:0] join_before [8];
    logic [31:0] status;
    realtime start;
    group = converter_group;
    read_lost_words(lost_before);
    for (int t = 0; t < 8; t++) begin
      reg_read(REG_TRACK_JOIN + 12'(4 * (8 * group + t)), join_before[t]);
    end
    read_level(level);
    for (int t = 0; t < 8; t++) begin
      lane_close(8 * group + t, SEGMENT_START_UP, level);
    end
    sample_lock_until(group, scheduled(SCHEDULE_CONVERTER_ASSERT) - 3);
    wait_word_edge(group, scheduled(SCHEDULE_CONVERTER_ASSERT));
    #1.0;
    adc_rst_n[group] = 1'b0;
    phase($sformatf("assert adc_rst_n%0d at converter word %0d", group, adc_index[group]));
    sample_lock_until(group, scheduled(SCHEDULE_CONVERTER_RELEASE) - 3);
    wait_word_edge(group, scheduled(SCHEDULE_CONVERTER_RELEASE));
    #1.0;
    adc_rst_n[group] = 1'b1;

    // the read starts in the first aclk cycle after the release
    phase($sformatf("AXI read in the first aclk cycle after adc_rst_n%0d rose at word %0d", group, adc_index[group]));
    reg_read(REG_GROUP_STATUS, status);
    check(status[8 * group +: 8] == 8'h06,
          $sformatf("GROUP_STATUS %08h in the first aclk cycle after the converter reset, byte %0d must read 06",
                    status, group));

    phase($sformatf("wait for converter %0d to leave its reset exchange", group));
    start = $realtime;
    forever begin
      sample_lock();
      status = sample_status[acquisition_samples - 1];
      if (!status[8 * group + 1]) begin
        break;
      end
      if ($realtime - start > 2000.0) begin
        check(0, $sformatf("converter %0d still reported in reset 2 us after release", group));
        break;
      end
    end
    check(status[8 * group + 2], $sformatf("GROUP_STATUS %08h: alignment lost of group %0d is not set", status, group));
    reg_write(REG_GROUP_STATUS, 32'h4 << (8 * group));

    // The tracks of the group fell behind the level by about the symbols of the words
    // they missed, so their offsets are raised by a little more than that.
    raise = (scheduled(SCHEDULE_CONVERTER_RELEASE) + RELEASE_WORDS + EXCHANGE_LOST
             - scheduled(SCHEDULE_CONVERTER_ASSERT)) * 4 / 5 + 8;
    phase($sformatf("raise the offsets of group %0d by %0d so that its tracks join again", group, raise));
    read_level(level);
    for (int t = 0; t < 8; t++) begin
      reg_write(REG_TRACK_OFFSET + 12'(4 * (8 * group + t)), cfg_offset[8 * group + t] + raise);
    end
    for (int t = 0; t < 8; t++) begin
      wait_join(8 * group + t, int'(join_before[t]), 3000.0, join_row, joined);
      check(joined, $sformatf("track %0d did not join within 3 us after its offset was raised", 8 * group + t));
      if (joined) begin
        check(join_row >= level, $sformatf("track %0d joined at row %0d, below the level %0d", 8 * group + t,
                                           join_row, level));
        lane_open(8 * group + t, SEGMENT_START_UP, join_row, cfg_offset[8 * group + t], SET_CONVERTER);
      end
    end

    // The case takes the words from the release word plus 3 in reset and 3 lost on. The
    // count of the lost words travels with the next word taken, so it is read only now.
    read_lost_words(lost_after);
    for (int n = 0; n < 4; n++) begin
      if (n == group) begin
        check(lost_after[n] - lost_before[n] == EXCHANGE_LOST,
              $sformatf("converter %0d lost %0d words in its exchange, the case expects %0d", n,
                        lost_after[n] - lost_before[n], EXCHANGE_LOST));
      end else begin
        check(lost_after[n] == lost_before[n],
              $sformatf("converter %0d lost %0d words during the reset of converter %0d", n,
                        lost_after[n] - lost_before[n], group));
      end
    end
  endtask

  // Every converter held in reset across a core reset, then a start with the loop open

  task automatic acquisition_hold_and_open();
    int level;
    int row;
    int b;
    int first;
    int lost [4];
    int release_index [4];
    read_level(level);
    for (int lane = 0; lane < 32; lane++) begin
      lane_close(lane, SEGMENT_START_UP, level);
    end
    wait_word_edge(0, scheduled(SCHEDULE_HOLD));
    #0.6;
    phase($sformatf("assert every adc_rst_n at converter word %0d", adc_index[0]));
    adc_rst_n = 4'b0000;
    sampling_segment = -1;
    repeat (8) @(aclk_setup);

    // Every partition has stopped, so the loop opens between two of its frames.
    phase("open the loop and turn the velocity feedback on while every converter is in reset");
    reg_write(REG_CONTROL, 32'(scheduled(SCHEDULE_CONTROL_OPEN)));

    phase("assert core_rst_n for 10 core cycles while the converters are in reset");
    @(aclk_setup);
    core_rst_n = 1'b0;
    core_reset_time = $realtime;
    repeat (5) @(aclk_setup);
    core_rst_n = 1'b1;
    row_seg = SEGMENT_LOOP;

    // the read starts in the first aclk cycle after the release
    phase("AXI read in the first aclk cycle after the core reset");
    reg_expect(REG_GROUP_STATUS, 32'h06060606, "GROUP_STATUS after the core reset with every converter in reset");
    reg_expect(REG_CONTROL, cfg_control, "CONTROL after the core reset");

    wait_word_edge(0, scheduled(SCHEDULE_RELEASE));
    #0.6;
    phase($sformatf("release the converters together at word %0d", adc_index[0]));
    for (int n = 0; n < 4; n++) begin
      release_index[n] = adc_index[n];
    end
    adc_rst_n = 4'b1111;

    // The loop candidates are built for one variant, which the reset rules must give.
    phase("wait for the first row with the loop open");
    wait_rows(SEGMENT_LOOP, 1, 20000.0, "after the converters left reset");
    read_lost_words(lost);
    for (int n = 0; n < 4; n++) begin
      first = release_index[n] + RELEASE_WORDS + lost[n];
      note($sformatf("segment %0d group %0d took word %0d first: release at word %0d, %0d in reset and %0d lost",
                     SEGMENT_LOOP, n, first, release_index[n], RELEASE_WORDS, lost[n]));
      check(first - scheduled(SCHEDULE_RELEASE) == scheduled(SCHEDULE_LOOP_VARIANT),
            $sformatf("group %0d took word %0d first, the loop candidates start at word %0d", n, first,
                      scheduled(SCHEDULE_RELEASE) + scheduled(SCHEDULE_LOOP_VARIANT)));
    end
    read_rebase(row, b);
    note($sformatf("restart at row %0d, B = %0d", row, b));
    seg_base[SEGMENT_LOOP] = row;
    seg_base_known[SEGMENT_LOOP] = 1;
    add_epoch(SEGMENT_LOOP, row, b);
    open_enabled_lanes(SEGMENT_LOOP, row, SET_LOOP);
    check_join_rows(row);
    sampling_segment = SEGMENT_LOOP;
  endtask

  // Converter clocks that stand still

  // Each partition then takes every word that reached its FIFO read side and stops
  // between two frames, so a write lands at one known frame of every group.
  task automatic stop_converters(input int word, output realtime resume);
    phase($sformatf("stop every converter clock for %0.0f ns after its rising edge %0d", STOP_NS, word));
    adc_pause_ns = STOP_NS;
    for (int n = 0; n < 4; n++) begin
      if (adc_index[n] >= word) begin
        fail_now($sformatf("converter %0d is at word %0d, past the stop at word %0d", n, adc_index[n], word));
      end
      adc_paused[n] = 0;
      adc_pause_index[n] = word;
    end
    while (!(adc_paused[0] && adc_paused[1] && adc_paused[2] && adc_paused[3])) begin
      sample_lock();
    end
    resume = adc_resume_time[0];
    for (int n = 1; n < 4; n++) begin
      if (adc_resume_time[n] < resume) begin
        resume = adc_resume_time[n];
      end
    end
    #60.0;
  endtask

  task automatic acquisition_close_loop();
    realtime resume;
    stop_converters(scheduled(SCHEDULE_STOP), resume);
    phase("close the loop while every converter clock stands still");
    reg_write(REG_CONTROL, 32'(scheduled(SCHEDULE_CONTROL_CLOSED)));
    reg_expect(REG_CONTROL, cfg_control, "CONTROL after closing the loop");
    check($realtime < resume, $sformatf("the loop was closed at %0.1f ns, after a converter clock ran again at %0.1f ns",
                                        $realtime, resume));
  endtask

  // No group has locked since the core reset, so the head values must still read 0.
  // The frequency and skew rate of each group are compared with the case at the end.
  task automatic acquisition_feedback_off();
    realtime resume;
    stop_converters(scheduled(SCHEDULE_VELOCITY_STOP), resume);
    phase("read the loop registers and turn the velocity feedback off while every converter clock stands still");
    for (int n = 0; n < 4; n++) begin
      reg_read(REG_GROUP_FREQ + 12'(4 * n), read_freq[n]);
      reg_read(REG_GROUP_SKEW + 12'(4 * n), read_skew[n]);
    end
    reg_expect(REG_HEAD_FREQ, 0, "HEAD_FREQ with no group locked since the core reset");
    reg_expect(REG_HEAD_SKEW, 0, "HEAD_SKEW with no group locked since the core reset");
    reg_write(REG_CONTROL, 32'(scheduled(SCHEDULE_CONTROL_FEEDBACK_OFF)));
    reg_expect(REG_CONTROL, cfg_control, "CONTROL after turning the velocity feedback off");
    check($realtime < resume, $sformatf("the feedback was turned off at %0.1f ns, after a converter clock ran again at %0.1f ns",
                                        $realtime, resume));
  endtask

  task automatic acquisition_write_control(input int word, input int value, input string what);
    realtime resume;
    stop_converters(word, resume);
    phase($sformatf("%s while every converter clock stands still", what));
    reg_write(REG_CONTROL, 32'(value));
    reg_expect(REG_CONTROL, cfg_control, $sformatf("CONTROL after the write at converter word %0d", word));
    check($realtime < resume, $sformatf("CONTROL was written at %0.1f ns, after a converter clock ran again at %0.1f ns",
                                        $realtime, resume));
  endtask

  // Core reset alone in mid-acquisition

  task automatic acquisition_core_reset();
    int level;
    int row;
    int b;
    int lost [4];
    logic [31:0] status;
    read_level(level);
    for (int lane = 0; lane < 32; lane++) begin
      lane_close(lane, SEGMENT_LOOP, level);
    end
    wait_word_edge(0, scheduled(SCHEDULE_CORE_RESET));
    phase($sformatf("assert core_rst_n for 10 core cycles at converter word %0d, in mid-acquisition", adc_index[0]));
    @(aclk_setup);
    core_rst_n = 1'b0;
    core_reset_time = $realtime;
    sampling_segment = -1;
    repeat (5) @(aclk_setup);
    core_rst_n = 1'b1;
    row_seg = SEGMENT_RESTART;

    // the read starts in the first aclk cycle after the release
    phase("AXI read in the first aclk cycle after the core reset");
    reg_read(REG_GROUP_STATUS, status);
    check((status & 32'h01010101) == 0, $sformatf("GROUP_STATUS %08h shows lock after the core reset", status));
    reg_expect(REG_CONTROL, cfg_control, "CONTROL after the core reset");

    phase("wait for the first row after the core reset");
    wait_rows(SEGMENT_RESTART, 1, 20000.0, "after the core reset");
    read_rebase(row, b);
    note($sformatf("restart at row %0d, B = %0d", row, b));
    seg_base[SEGMENT_RESTART] = row;
    seg_base_known[SEGMENT_RESTART] = 1;
    add_epoch(SEGMENT_RESTART, row, b);
    open_enabled_lanes(SEGMENT_RESTART, row, SET_RESTART);
    check_join_rows(row);
    read_lost_words(lost);
    for (int n = 0; n < 4; n++) begin
      check(lost[n] != 0, $sformatf("LOST_WORDS_%0d is 0 after words were refused during the core reset", n));
    end
    sampling_segment = SEGMENT_RESTART;
  endtask

  // Lock flags and starts against the case

  function automatic void judge_acquisition();
    int set;
    int index;
    int first_word;
    int first;
    int last;
    int flag;
    bit steady;
    int judged [2];
    int wrong;
    int first_read;
    int lock_word;
    int frames;
    bit in_time;
    int starts_locked;
    int false_starts;
    int steps;
    int frames_most;
    logic [39:0] start;
    starts_locked = 0;
    false_starts = 0;
    steps = 0;
    frames_most = 0;
    for (int s = SEGMENT_START_UP; s <= SEGMENT_RESTART; s++) begin
      for (int g = 0; g < 4; g++) begin

        // the stream that the group followed, and the word that its variant began with
        case (s)
          SEGMENT_START_UP: begin
            set = (g == converter_group) ? SET_CONVERTER : SET_START_UP;
            index = (g == converter_group) ? set_k[SET_CONVERTER][g] : group_k[s][g];
            first_word = (g == converter_group) ? scheduled(SCHEDULE_START_VARIANT) : index;
          end
          SEGMENT_LOOP: begin
            set = SET_LOOP;
            index = set_k[SET_LOOP][g];
            first_word = scheduled(SCHEDULE_RELEASE) + scheduled(SCHEDULE_LOOP_VARIANT);
          end
          default: begin
            set = SET_RESTART;
            index = group_k[s][g];
            first_word = scheduled(SCHEDULE_RESTART) + index;
          end
        endcase
        if (s == SEGMENT_START_UP && g == converter_group) begin
          note($sformatf("group %0d took word %0d last before its converter reset", g,
                         scheduled(SCHEDULE_CONVERTER_FIRST) + index));
        end
        if (s == SEGMENT_LOOP) begin
          note($sformatf("group %0d closed its loop from the event of track %0d in the frame of word %0d", g,
                         (scheduled(SCHEDULE_LOOP_FIRST) + index) % 8, (scheduled(SCHEDULE_LOOP_FIRST) + index) / 8));
        end
        start = acquisition_starts[(set * 4 + g) * VARIANTS + index];
        note($sformatf("segment %0d group %0d: seed %0d, stimulus start %0d, index %0d of stream set %0d, %0d false-lock steps, model lock at word %0s",
                       s, g, start[39:32], start[31:24], index, set, start[19:16],
                       start[15:0] == 16'hFFFF ? "none" : $sformatf("%0d", start[15:0])));
        check(start[23:20] == 1, $sformatf("segment %0d group %0d: stimulus start %0d of seed %0d does not falsely lock in release 1.0",
                                           s, g, start[31:24], start[39:32]));
        if (s != SEGMENT_LOOP) begin
          check(start[31:24] <= 15, $sformatf("segment %0d group %0d: start %0d lies outside the lock survey's table",
                                              s, g, start[31:24]));
          if (start[23:20] == 1 && start[31:24] <= 15) begin
            false_starts++;
          end
        end
        steps += int'(start[19:16]);

        // the loop registers read where the feedback turned off
        if (s == SEGMENT_LOOP) begin
          check(read_freq[g] == loop_registers[2 * (VARIANTS * g + index)]
                && read_skew[g] == loop_registers[2 * (VARIANTS * g + index) + 1],
                $sformatf("GROUP_FREQ_%0d and GROUP_SKEW_%0d read %08h and %08h at the feedback stop, the model gives %08h and %08h",
                          g, g, read_freq[g], read_skew[g], loop_registers[2 * (VARIANTS * g + index)],
                          loop_registers[2 * (VARIANTS * g + index) + 1]));
        end

        // judge each sample whose whole word span lies in one lock state
        judged[0] = 0;
        judged[1] = 0;
        wrong = 0;
        first_read = -1;
        for (int i = 0; i < acquisition_samples; i++) begin
          if (sample_segment[i] != s || sample_status[i][8 * g + 1]) begin
            continue;
          end
          if (first_read < 0 && sample_status[i][8 * g]) begin
            first_read = i;
          end
          first = sample_first_word[i][g] - 1 - LOCK_LATENCY_WORDS;
          last = sample_last_word[i][g] - 1;
          flag = window_flag(set, g, index, first);
          steady = 1;
          for (int word = first + 1; word <= last; word++) begin
            if (window_flag(set, g, index, word) != flag) begin
              steady = 0;
            end
          end
          if (!steady) begin
            continue;
          end
          judged[flag]++;
          if (int'(sample_status[i][8 * g]) != flag) begin
            wrong++;
          end
          check(int'(sample_status[i][8 * g]) == flag,
                $sformatf("segment %0d group %0d lock reads %0d between converter words %0d and %0d, the model gives %0d",
                          s, g, sample_status[i][8 * g], sample_first_word[i][g], sample_last_word[i][g], flag));
        end
        note($sformatf("segment %0d group %0d: lock judged in %0d samples while unlocked and %0d while locked, %0d wrong",
                       s, g, judged[0], judged[1], wrong));
        check(judged[0] >= 4, $sformatf("segment %0d group %0d: too few samples judged while unlocked", s, g));
        if (s == SEGMENT_LOOP) begin
          continue;
        end
        check(judged[1] >= 4, $sformatf("segment %0d group %0d: too few samples judged while locked", s, g));

        // the first lock read must follow the model's first lock within the latency
        lock_word = int'(start[15:0]);
        if (start[15:0] == 16'hFFFF || first_read < 0) begin
          check(start[15:0] == 16'hFFFF && first_read < 0,
                $sformatf("segment %0d group %0d: lock first read in sample %0d, the model gives word %0d", s, g,
                          first_read, lock_word));
          continue;
        end
        in_time = sample_last_word[first_read][g] - 1 >= lock_word
                  && sample_first_word[first_read][g] - 1 <= lock_word + LOCK_LATENCY_WORDS;
        check(in_time,
              $sformatf("segment %0d group %0d: lock first read between words %0d and %0d, the model locks at word %0d",
                        s, g, sample_first_word[first_read][g], sample_last_word[first_read][g], lock_word));
        frames = lock_word - first_word;
        if (frames > frames_most) begin
          frames_most = frames;
        end
        if (in_time) begin
          starts_locked++;
        end
      end
    end
    $display("FIGURE acquisition_locked %0d", starts_locked);
    $display("FIGURE acquisition_false_starts %0d", false_starts);
    $display("FIGURE acquisition_steps %0d", steps);
    $display("FIGURE acquisition_lock_frames_max %0d", frames_most);
  endfunction

  // acquisition: false-lock starts of release 1.0, through the false-lock step

  task automatic run_acquisition();
    start_up_begin("acquisition", 0);
    load_acquisition();
    acquisition_samples = 0;
    sampling_segment = -1;
    start_up_end(1);
    if (group_k_expected[SEGMENT_START_UP][converter_group] != scheduled(SCHEDULE_START_VARIANT)) begin
      fail_now($sformatf("group %0d must start at variant %0d for the converter candidates, the reset rules give %0d",
                         converter_group, scheduled(SCHEDULE_START_VARIANT),
                         group_k_expected[SEGMENT_START_UP][converter_group]));
    end
    sampling_segment = SEGMENT_START_UP;

    phase("sample GROUP_STATUS through the first acquisition");
    sample_lock_until(converter_group, scheduled(SCHEDULE_CONVERTER_ASSERT) - 24);
    acquisition_converter_reset();
    sample_lock_until(0, scheduled(SCHEDULE_HOLD) - 6);
    acquisition_hold_and_open();

    phase("sample GROUP_STATUS with the loop open");
    sample_lock_until(0, scheduled(SCHEDULE_STOP) - 3);
    acquisition_close_loop();
    phase("sample GROUP_STATUS with the loop closed");
    sample_lock_until(0, scheduled(SCHEDULE_VELOCITY_STOP) - 3);
    acquisition_feedback_off();
    phase("sample GROUP_STATUS with the velocity feedback off");
    sample_lock_until(0, scheduled(SCHEDULE_COUNTED_OPEN) - 3);
    acquisition_write_control(scheduled(SCHEDULE_COUNTED_OPEN), scheduled(SCHEDULE_CONTROL_OPEN_FEEDBACK_OFF),
                              "open the loop with windows without lock counted");
    phase("sample GROUP_STATUS with the loop open again");
    sample_lock_until(0, scheduled(SCHEDULE_COUNTED_CLOSE) - 3);
    acquisition_write_control(scheduled(SCHEDULE_COUNTED_CLOSE), scheduled(SCHEDULE_CONTROL_FEEDBACK_OFF),
                              "close the loop again, 10 windows before the next step");
    phase("sample GROUP_STATUS until groups have locked");
    sample_lock_until(0, scheduled(SCHEDULE_LOCKED_OPEN) - 3);
    acquisition_write_control(scheduled(SCHEDULE_LOCKED_OPEN), scheduled(SCHEDULE_CONTROL_OPEN_FEEDBACK_OFF),
                              "open the loop of the groups that have locked");
    sample_lock_until(0, scheduled(SCHEDULE_LOCKED_CLOSE) - 3);
    acquisition_write_control(scheduled(SCHEDULE_LOCKED_CLOSE), scheduled(SCHEDULE_CONTROL_FEEDBACK_OFF),
                              "close the loop in the fade, which rearms the step");
    phase($sformatf("sample GROUP_STATUS through the fade from word %0d to %0d", scheduled(SCHEDULE_FADE_START),
                    scheduled(SCHEDULE_FADE_START) + scheduled(SCHEDULE_FADE_WORDS) - 1));
    sample_lock_until(0, scheduled(SCHEDULE_CORE_RESET) - 6);
    acquisition_core_reset();

    phase($sformatf("sample GROUP_STATUS through the second acquisition and a noise burst from word %0d to %0d",
                    scheduled(SCHEDULE_BURST_START),
                    scheduled(SCHEDULE_BURST_START) + scheduled(SCHEDULE_BURST_WORDS) - 1));
    sample_lock_until(0, adc_word_count[0] - 24);
    sampling_segment = -1;
    note($sformatf("%0d samples of GROUP_STATUS", acquisition_samples));

    phase("check the rows");
    check_rows(ACQUISITION_ROWS);
    phase("compare the lock flags and starts with the case");
    judge_acquisition();
  endtask
