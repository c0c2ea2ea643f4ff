// Case data and row checks

  localparam int VARIANTS = 16;
  localparam int STREAM_LENGTH = 2048;
  localparam int GROUP_SYMBOLS = VARIANTS * 8 * STREAM_LENGTH;
  localparam int ROWS_EXPECTED = 4096;
  localparam int CONFIG_LINES = 1024;

  // Streams that a lane can follow
  localparam int SETS = 4;
  localparam int SET_FIRST = 0;
  localparam int SET_SECOND = 1;
  localparam int SET_THIRD = 2;
  localparam int SET_FOURTH = 3;
  localparam int OPEN_END = 32'h7FFFFFFF;

  // Expected streams of every set, a 1 in bit 8 marks an entry that no file filled
  logic [8:0] stream_data [0:SETS*4*GROUP_SYMBOLS-1];
  logic [31:0] stream_count [0:SETS*4*VARIANTS*8-1];
  logic [31:0] count_line [0:0];
  logic [256:0] rows_expected [0:ROWS_EXPECTED-1];
  int rows_expected_count;
  logic [44:0] config_lines [0:CONFIG_LINES-1];
  string case_name;

  // Row numbering per segment and per restart
  int seg_base [SEGMENTS];
  bit seg_base_known [SEGMENTS];
  int epoch_seg [64];
  int epoch_from [64];
  int epoch_b [64];
  int epoch_count;

  // Lane rules: which rows of a lane hold which stream, with which offset
  typedef struct packed {
    int lane;
    int seg;
    int from_row;
    int to_row;
    int offset;
    int set;
  } lane_rule_t;
  lane_rule_t rules [512];
  int rule_count;

  int group_k [SEGMENTS][4];
  bit group_k_known [SEGMENTS][4];
  int group_k_expected [SEGMENTS][4];

  // A set of candidates is indexed by something other than the start-up variant,
  // so its index is found from its own lanes alone.
  bit set_candidates [SETS];
  int set_k [SETS][4];
  bit set_k_known [SETS][4];
  int lane_checks;
  int lanes_beyond_stream;

  function automatic string case_file(input string name);
    return {case_root, "/", case_name, "/", name};
  endfunction

  // Count the lines of a file, failing when it is missing
  function automatic int file_lines(input string path);
    int fd;
    int lines;
    string text;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail_now($sformatf("cannot open %s", path));
      return 0;
    end
    lines = 0;
    while ($fgets(text, fd) > 0) begin
      if (text.len() > 1) begin
        lines++;
      end
    end
    $fclose(fd);
    return lines;
  endfunction

  task automatic clear_stream(input int set);
    for (int i = 0; i < 4 * GROUP_SYMBOLS; i++) begin
      stream_data[set * 4 * GROUP_SYMBOLS + i] = 9'h100;
    end
    for (int i = 0; i < 4 * VARIANTS * 8; i++) begin
      stream_count[set * 4 * VARIANTS * 8 + i] = 0;
    end
  endtask

  task automatic load_group_stream(input int set, input int group, input string symbol_prefix,
                                   input string count_prefix);
    string path;
    int base;
    path = case_file($sformatf("%s_g%0d.hex", symbol_prefix, group));
    void'(file_lines(path));
    base = (set * 4 + group) * GROUP_SYMBOLS;
    $readmemh(path, stream_data, base, base + GROUP_SYMBOLS - 1);
    if (stream_data[base + GROUP_SYMBOLS - 1][8]) begin
      fail_now($sformatf("%s holds fewer than %0d symbols", path, GROUP_SYMBOLS));
    end
    path = case_file($sformatf("%s_g%0d.hex", count_prefix, group));
    if (file_lines(path) != VARIANTS * 8) begin
      fail_now($sformatf("%s does not hold %0d counts", path, VARIANTS * 8));
    end
    base = (set * 4 + group) * VARIANTS * 8;
    $readmemh(path, stream_count, base, base + VARIANTS * 8 - 1);
  endtask

  task automatic load_stream(input int set, input string symbol_prefix, input string count_prefix);
    clear_stream(set);
    for (int g = 0; g < 4; g++) begin
      load_group_stream(set, g, symbol_prefix, count_prefix);
    end
  endtask

  // Configuration writes of the case
  task automatic load_config_lines();
    string path;
    int lines;
    for (int i = 0; i < CONFIG_LINES; i++) begin
      config_lines[i] = {1'b1, 44'h0};
    end
    path = case_file("config.hex");
    lines = file_lines(path);
    if (lines < 1 || lines > CONFIG_LINES) begin
      fail_now($sformatf("%s holds %0d lines", path, lines));
    end
    $readmemh(path, config_lines, 0, lines - 1);
  endtask

  task automatic load_case(input string name, input bit with_rows);
    string path;
    int lines;
    case_name = name;
    phase($sformatf("load case %s from %s", name, case_root));

    // converter words
    for (int i = 0; i < 4 * ADC_WORDS; i++) begin
      adc_words[i] = {1'b1, 64'h0};
    end
    for (int n = 0; n < 4; n++) begin
      path = case_file($sformatf("adc%0d.hex", n));
      lines = file_lines(path);
      if (lines < 1 || lines > ADC_WORDS) begin
        fail_now($sformatf("%s holds %0d words", path, lines));
      end
      $readmemh(path, adc_words, n * ADC_WORDS, n * ADC_WORDS + lines - 1);
      adc_word_count[n] = lines;
    end

    // expected streams
    if (name == "turn") begin
      load_stream(0, "symA", "countA");
      load_stream(1, "symB", "countB");
    end else begin
      load_stream(0, "sym", "count");
    end

    load_config_lines();

    // expected rows of the base case
    if (with_rows) begin
      for (int i = 0; i < ROWS_EXPECTED; i++) begin
        rows_expected[i] = {1'b1, 256'h0};
      end
      path = case_file("rows.hex");
      lines = file_lines(path);
      if (lines < 1 || lines > ROWS_EXPECTED) begin
        fail_now($sformatf("%s holds %0d rows", path, lines));
      end
      $readmemh(path, rows_expected, 0, lines - 1);
      path = case_file("rows_count.hex");
      if (file_lines(path) != 1) begin
        fail_now($sformatf("%s is not one line", path));
      end
      $readmemh(path, count_line, 0, 0);
      rows_expected_count = count_line[0];
      if (rows_expected_count > lines) begin
        fail_now($sformatf("rows_count.hex gives %0d rows, rows.hex holds %0d", rows_expected_count, lines));
      end
    end
    case_loaded = 1;
  endtask

  // Expected symbol, or -1 past the end of the stream
  function automatic int symbol(input int set, input int group, input int k, input int track, input int index);
    int count;
    logic [8:0] value;
    count = stream_count[((set * 4 + group) * VARIANTS + k) * 8 + track];
    if (index < 0 || index >= count || index >= STREAM_LENGTH) begin
      return -1;
    end
    value = stream_data[(set * 4 + group) * GROUP_SYMBOLS + (k * 8 + track) * STREAM_LENGTH + index];
    return int'(value[7:0]);
  endfunction

  function automatic void clear_rules();
    rule_count = 0;
    epoch_count = 0;
    for (int s = 0; s < SEGMENTS; s++) begin
      seg_base_known[s] = 0;
      for (int g = 0; g < 4; g++) begin
        group_k_known[s][g] = 0;
        group_k_expected[s][g] = -1;
      end
    end
    for (int i = 0; i < SETS * 4 * VARIANTS * 8; i++) begin
      stream_count[i] = 0;
    end
    for (int set = 0; set < SETS; set++) begin
      set_candidates[set] = 0;
      for (int g = 0; g < 4; g++) begin
        set_k_known[set][g] = 0;
      end
    end
    lane_checks = 0;
    lanes_beyond_stream = 0;
  endfunction

  function automatic void add_epoch(input int seg, input int from_row, input int b);
    epoch_seg[epoch_count] = seg;
    epoch_from[epoch_count] = from_row;
    epoch_b[epoch_count] = b;
    epoch_count++;
  endfunction

  function automatic void lane_open(input int lane, input int seg, input int from_row, input int offset, input int set);
    rules[rule_count] = '{lane: lane, seg: seg, from_row: from_row, to_row: OPEN_END, offset: offset, set: set};
    rule_count++;
  endfunction

  function automatic void lane_close(input int lane, input int seg, input int to_row);
    for (int r = 0; r < rule_count; r++) begin
      if (rules[r].lane == lane && rules[r].seg == seg && rules[r].to_row == OPEN_END) begin
        rules[r].to_row = to_row;
      end
    end
  endfunction

  // Open every enabled lane with the offsets in force
  function automatic void open_enabled_lanes(input int seg, input int from_row, input int set);
    for (int lane = 0; lane < 32; lane++) begin
      if (cfg_enable[lane]) begin
        lane_open(lane, seg, from_row, cfg_offset[lane], set);
      end
    end
  endfunction

  function automatic int epoch_b_for(input int seg, input int row);
    int best;
    int b;
    best = -1;
    b = -1;
    for (int e = 0; e < epoch_count; e++) begin
      if (epoch_seg[e] == seg && epoch_from[e] <= row && epoch_from[e] >= best) begin
        best = epoch_from[e];
        b = epoch_b[e];
      end
    end
    return b;
  endfunction

  function automatic int rule_for(input int lane, input int seg, input int row);
    int found;
    found = -1;
    for (int r = 0; r < rule_count; r++) begin
      if (rules[r].lane == lane && rules[r].seg == seg && row >= rules[r].from_row && row < rules[r].to_row) begin
        found = r;
      end
    end
    return found;
  endfunction

  function automatic int symbol_index(input int row, input int b, input int offset);
    return (row + b - offset) & 16'hFFFF;
  endfunction

  // Find which start-up variant a group's lanes follow in one segment, or with
  // set given, which candidate of that set its lanes follow
  function automatic void find_variant(input int seg, input int group, input int set = -1);
    int mismatches [VARIANTS];
    int compared [VARIANTS];
    int seen;
    int row;
    int b;
    int r;
    int expected;
    int got;
    int best;
    int expected_k;
    string others;
    for (int k = 0; k < VARIANTS; k++) begin
      mismatches[k] = 0;
      compared[k] = 0;
    end
    seen = 0;
    for (int i = 0; i < rows_total && seen < 600; i++) begin
      if (row_seg_of[i] != seg) begin
        continue;
      end
      seen++;
      row = seg_base[seg] + row_pos_of[i];
      b = epoch_b_for(seg, row);
      if (b < 0) begin
        continue;
      end
      /* verilator unroll_disable */
      for (int t = 0; t < 8; t++) begin
        r = rule_for(8 * group + t, seg, row);
        if (r < 0) begin
          continue;
        end
        if (set < 0 ? set_candidates[rules[r].set] : rules[r].set != set) begin
          continue;
        end
        got = int'(row_data[i][8 * (8 * group + t) +: 8]);
        /* verilator unroll_disable */
        for (int k = 0; k < VARIANTS; k++) begin
          expected = symbol(rules[r].set, group, k, t, symbol_index(row, b, rules[r].offset));
          if (expected >= 0) begin
            compared[k]++;
            if (expected != got) begin
              mismatches[k]++;
            end
          end
        end
      end
    end
    best = -1;
    others = "";
    for (int k = 0; k < VARIANTS; k++) begin
      if (mismatches[k] == 0 && compared[k] >= 64) begin
        if (best < 0) begin
          best = k;
        end else begin
          others = {others, $sformatf(" %0d", k)};
        end
      end
    end
    if (best >= 0) begin
      if (set < 0) begin
        note($sformatf("segment %0d group %0d follows start-up variant k = %0d (%0d lanes compared)%s",
                       seg, group, best, compared[best], others.len() > 0 ? {", also matches", others} : ""));
      end else begin
        note($sformatf("segment %0d group %0d follows candidate %0d of stream set %0d (%0d lanes compared)%s",
                       seg, group, best, set, compared[best], others.len() > 0 ? {", also matches", others} : ""));
      end
      check(1, "");
    end else begin
      best = 0;
      for (int k = 1; k < VARIANTS; k++) begin
        if (compared[k] > 0 && (compared[best] == 0 || mismatches[k] * compared[best] < mismatches[best] * compared[k])) begin
          best = k;
        end
      end
      if (set < 0) begin
        check(0, $sformatf("segment %0d group %0d matches no start-up variant (nearest k = %0d, %0d of %0d lanes wrong)",
                           seg, group, best, mismatches[best], compared[best]));
      end else begin
        check(0, $sformatf("segment %0d group %0d matches no candidate of stream set %0d (nearest %0d, %0d of %0d lanes wrong)",
                           seg, group, set, best, mismatches[best], compared[best]));
      end
    end
    if (set >= 0) begin
      set_k[set][group] = best;
      set_k_known[set][group] = 1;
      return;
    end

    // hold the variant to the one that the reset rules give, where known
    if (group_k_expected[seg][group] >= 0) begin
      expected_k = group_k_expected[seg][group];
      check(mismatches[expected_k] == 0 && compared[expected_k] >= 64,
            $sformatf("segment %0d group %0d: the reset rules give variant k = %0d, which %0d of %0d lanes contradict (lanes follow k = %0d)",
                      seg, group, expected_k, mismatches[expected_k], compared[expected_k], best));
      best = expected_k;
    end
    group_k[seg][group] = best;
    group_k_known[seg][group] = 1;
  endfunction

  // Expect the variant that begins at word first_word of the case's word list
  function automatic void expect_variant(input int seg, input int group, input int first_word, input int variant_base,
                                         input string why);
    int k;
    k = first_word - variant_base;
    if (k < 0 || k >= VARIANTS) begin
      check(0, $sformatf("segment %0d group %0d: first word %0d %s lies outside the variants from word %0d",
                         seg, group, first_word, why, variant_base));
      return;
    end
    note($sformatf("segment %0d group %0d must follow variant k = %0d: first word %0d %s", seg, group, k, first_word, why));
    group_k_expected[seg][group] = k;
  endfunction

  // Check every stored row against the lane rules
  function automatic void check_rows(input int min_rows);
    int row;
    int b;
    int r;
    int group;
    int track;
    int k;
    int index;
    int got;
    int expected;
    int lanes;
    int rows_checked;
    bit row_ok;
    bit uses_group [SEGMENTS][4];
    string first_error;

    // decide the variants, and the candidates of candidate sets
    for (int s = 0; s < SEGMENTS; s++) begin
      for (int g = 0; g < 4; g++) begin
        uses_group[s][g] = 0;
      end
    end
    for (int i = 0; i < rule_count; i++) begin
      if (rules[i].seg < SEGMENTS && !set_candidates[rules[i].set]) begin
        uses_group[rules[i].seg][rules[i].lane / 8] = 1;
      end
    end
    for (int s = 0; s < SEGMENTS; s++) begin
      for (int g = 0; g < 4; g++) begin
        if (uses_group[s][g] && !group_k_known[s][g]) begin
          if (!seg_base_known[s]) begin
            check(0, $sformatf("segment %0d has lane rules but no row numbering", s));
          end else begin
            find_variant(s, g);
          end
        end
      end
    end
    for (int i = 0; i < rule_count; i++) begin
      if (rules[i].seg < SEGMENTS && set_candidates[rules[i].set] && !set_k_known[rules[i].set][rules[i].lane / 8]) begin
        if (!seg_base_known[rules[i].seg]) begin
          check(0, $sformatf("segment %0d has lane rules but no row numbering", rules[i].seg));
        end else begin
          find_variant(rules[i].seg, rules[i].lane / 8, rules[i].set);
        end
        set_k_known[rules[i].set][rules[i].lane / 8] = 1;
      end
    end

    // compare the lanes
    rows_checked = 0;
    for (int i = 0; i < rows_total; i++) begin
      if (!seg_base_known[row_seg_of[i]]) begin
        continue;
      end
      row = seg_base[row_seg_of[i]] + row_pos_of[i];
      b = epoch_b_for(row_seg_of[i], row);
      row_ok = 1;
      lanes = 0;
      first_error = "";
      /* verilator unroll_disable */
      for (int lane = 0; lane < 32; lane++) begin
        r = rule_for(lane, row_seg_of[i], row);
        if (r < 0) begin
          continue;
        end
        if (b < 0) begin
          row_ok = 0;
          first_error = "no restart numbers this row";
          break;
        end
        group = lane / 8;
        track = lane % 8;
        k = set_candidates[rules[r].set] ? set_k[rules[r].set][group] : group_k[row_seg_of[i]][group];
        index = symbol_index(row, b, rules[r].offset);
        got = int'(row_data[i][8 * lane +: 8]);
        expected = symbol(rules[r].set, group, k, track, index);
        if (expected < 0) begin
          lanes_beyond_stream++;
          continue;
        end
        lanes++;
        if (got != expected) begin
          row_ok = 0;
          if (first_error.len() == 0) begin
            first_error = $sformatf("lane %0d reads %02h, expected %02h (track %0d symbol %0d, k %0d, B %0d, offset %0d)",
                                    lane, got, expected, lane, index, k, b, rules[r].offset);
          end
        end
      end
      if (lanes > 0 || !row_ok) begin
        lane_checks += lanes;
        rows_checked++;
        check(row_ok, $sformatf("row %0d of segment %0d, passed at %0.1f ns: %s", row, row_seg_of[i], row_time[i], first_error));
      end
    end
    note($sformatf("%0d rows checked, %0d lanes compared, %0d lanes past the end of their stream",
                   rows_checked, lane_checks, lanes_beyond_stream));
    check(rows_checked >= min_rows, $sformatf("only %0d rows were checked, at least %0d expected", rows_checked, min_rows));
  endfunction
