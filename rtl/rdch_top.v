// Read channel top

module rdch_top (
    input  wire         adc_clk0,
    input  wire         adc_clk1,
    input  wire         adc_clk2,
    input  wire         adc_clk3,
    input  wire         adc_rst_n0,
    input  wire         adc_rst_n1,
    input  wire         adc_rst_n2,
    input  wire         adc_rst_n3,
    input  wire [63:0]  adc_data0,
    input  wire [63:0]  adc_data1,
    input  wire [63:0]  adc_data2,
    input  wire [63:0]  adc_data3,
    input  wire         clk_core,
    input  wire         core_rst_n,
    input  wire         aclk,
    input  wire         aresetn,
    input  wire         s_axi_awvalid,
    output wire         s_axi_awready,
    input  wire [11:0]  s_axi_awaddr,
    input  wire         s_axi_wvalid,
    output wire         s_axi_wready,
    input  wire [31:0]  s_axi_wdata,
    input  wire [3:0]   s_axi_wstrb,
    output wire         s_axi_bvalid,
    input  wire         s_axi_bready,
    output wire [1:0]   s_axi_bresp,
    input  wire         s_axi_arvalid,
    output wire         s_axi_arready,
    input  wire [11:0]  s_axi_araddr,
    output wire         s_axi_rvalid,
    input  wire         s_axi_rready,
    output wire [31:0]  s_axi_rdata,
    output wire [1:0]   s_axi_rresp,
    input  wire         fmt_clk,
    input  wire         fmt_rst_n,
    output wire [255:0] det_data,
    output wire         det_valid,
    input  wire         det_ready,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [23:0]  scan_in,
    output wire [23:0]  scan_out
);

    wire         core_rst;
    wire         axi_rst;
    wire         fmt_rst;
    reg  [3:0]   group_reset_n;

    wire [3:0]   eq_valid;
    wire [11:0]  eq_track;
    wire [31:0]  eq_data;
    wire [79:0]  vel_group_freq;
    wire [63:0]  vel_group_skew;
    wire [19:0]  vel_head_freq;
    wire [15:0]  vel_head_skew;
    wire [3:0]   coef_req_valid;
    wire [3:0]   coef_req_write;
    wire [11:0]  coef_req_track;
    wire [15:0]  coef_req_tap;
    wire [63:0]  coef_req_data;
    wire [3:0]   coef_resp_valid;
    wire [3:0]   coef_resp_error;
    wire [63:0]  coef_resp_data;
    wire [3:0]   sts_lock;
    wire [3:0]   sts_adc_reset;
    wire [63:0]  sts_lost_words;

    reg  [3:0]   group_lock;
    reg  [3:0]   group_adc_reset;
    wire [3:0]   symbol_tick;
    reg          stopped_tick;
    reg  [63:0]  lost_words;
    wire [79:0]  group_freq;
    wire [63:0]  group_skew;

    wire [3:0]   control;
    wire [4:0]   kp;
    wire [4:0]   ki;
    wire [4:0]   ks;
    wire [4:0]   kr;
    wire [4:0]   ko;
    wire [4:0]   lms_shift;
    wire [4:0]   agc_shift;
    wire [7:0]   target;
    wire [31:0]  track_enable;
    wire [255:0] track_offset;

    wire [511:0] track_count;
    wire [31:0]  joined;
    wire [31:0]  pending;
    wire [511:0] join_row;
    wire [3:0]   overflow;
    wire [31:0]  track_active;
    wire [15:0]  level_raw;
    wire [15:0]  free_raw;
    wire [15:0]  rebase;
    wire         drop;
    wire         restart;
    wire         restarting;
    wire         deskew_hold;
    wire [15:0]  level;
    wire [15:0]  restart_row;
    wire [31:0]  rows_dropped;
    wire [3:0]   align_lost;
    wire [15:0]  level_gray;
    wire [15:0]  read_gray;
    wire         write_side_req;
    wire         write_side_ack;
    wire         read_side_req;
    wire         read_side_ack;

    wire [7:0]   ram_write_enable;
    wire [27:0]  ram_write_address;
    wire [255:0] ram_write_mask;
    wire [255:0] ram_write_data;
    wire [1:0]   ram_read_enable;
    wire [6:0]   ram_read_address;
    wire [255:0] ram_read_data_bank0;
    wire [255:0] ram_read_data_bank1;

    wire         aclk_toggle;
    wire         axi_req;
    wire         axi_ack;
    wire         bridge_req;
    wire         bridge_ack;
    wire         bridge_hold;
    wire         request_toggle;
    wire [1:0]   request_kind;
    wire [7:0]   request_word;
    wire         request_half;
    wire [31:0]  request_data;
    wire [3:0]   request_strobe;
    wire         request_load_only;
    wire         request_pending;
    wire         request_accept;
    wire         done_toggle;
    wire [31:0]  done_data;
    wire         store_done;
    wire [31:0]  store_done_data;
    wire         offset_write;
    wire [4:0]   offset_track;
    wire [3:0]   align_clear;
    wire [31:0]  offset_event;
    wire [3:0]   align_clear_event;
    wire         turn_busy;
    wire         turn_direction;
    wire [3:0]   turn_skipped;
    wire         coef_ram_enable;
    wire         coef_ram_write;
    wire [7:0]   coef_ram_address;
    wire [63:0]  coef_ram_write_data;
    wire [63:0]  coef_ram_read_data;

    // Reset synchronizers
    rdch_reset_sync u_core_reset (
        .clk(clk_core),
        .rst_n_async(core_rst_n),
        .rst(core_rst)
    );

    rdch_reset_sync u_axi_reset (
        .clk(aclk),
        .rst_n_async(aresetn),
        .rst(axi_rst)
    );

    rdch_reset_sync u_fmt_reset (
        .clk(fmt_clk),
        .rst_n_async(fmt_rst_n),
        .rst(fmt_rst)
    );

    // Register the core reset once for all four partitions, so they leave reset together
    always @(posedge clk_core) begin
        group_reset_n <= {4{!core_rst}};
    end

    // Partitions
    rdch_group u_group0 (
        .adc_clk(adc_clk0),
        .adc_rst_n(adc_rst_n0),
        .adc_data(adc_data0),
        .clk_core(clk_core),
        .core_rst_n(group_reset_n[0]),
        .eq_valid(eq_valid[0]),
        .eq_track(eq_track[2:0]),
        .eq_data(eq_data[7:0]),
        .vel_group_freq(vel_group_freq[19:0]),
        .vel_group_skew(vel_group_skew[15:0]),
        .vel_head_freq(vel_head_freq),
        .vel_head_skew(vel_head_skew),
        .coef_req_valid(coef_req_valid[0]),
        .coef_req_write(coef_req_write[0]),
        .coef_req_track(coef_req_track[2:0]),
        .coef_req_tap(coef_req_tap[3:0]),
        .coef_req_data(coef_req_data[15:0]),
        .coef_resp_valid(coef_resp_valid[0]),
        .coef_resp_error(coef_resp_error[0]),
        .coef_resp_data(coef_resp_data[15:0]),
        .cfg_enable(control),
        .cfg_kp(kp),
        .cfg_ki(ki),
        .cfg_ks(ks),
        .cfg_kr(kr),
        .cfg_ko(ko),
        .cfg_lms_shift(lms_shift),
        .cfg_agc_shift(agc_shift),
        .cfg_target(target),
        .sts_lock(sts_lock[0]),
        .sts_adc_reset(sts_adc_reset[0]),
        .sts_lost_words(sts_lost_words[15:0]),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in[4:0]),
        .scan_out(scan_out[4:0])
    );

    rdch_group u_group1 (
        .adc_clk(adc_clk1),
        .adc_rst_n(adc_rst_n1),
        .adc_data(adc_data1),
        .clk_core(clk_core),
        .core_rst_n(group_reset_n[1]),
        .eq_valid(eq_valid[1]),
        .eq_track(eq_track[5:3]),
        .eq_data(eq_data[15:8]),
        .vel_group_freq(vel_group_freq[39:20]),
        .vel_group_skew(vel_group_skew[31:16]),
        .vel_head_freq(vel_head_freq),
        .vel_head_skew(vel_head_skew),
        .coef_req_valid(coef_req_valid[1]),
        .coef_req_write(coef_req_write[1]),
        .coef_req_track(coef_req_track[5:3]),
        .coef_req_tap(coef_req_tap[7:4]),
        .coef_req_data(coef_req_data[31:16]),
        .coef_resp_valid(coef_resp_valid[1]),
        .coef_resp_error(coef_resp_error[1]),
        .coef_resp_data(coef_resp_data[31:16]),
        .cfg_enable(control),
        .cfg_kp(kp),
        .cfg_ki(ki),
        .cfg_ks(ks),
        .cfg_kr(kr),
        .cfg_ko(ko),
        .cfg_lms_shift(lms_shift),
        .cfg_agc_shift(agc_shift),
        .cfg_target(target),
        .sts_lock(sts_lock[1]),
        .sts_adc_reset(sts_adc_reset[1]),
        .sts_lost_words(sts_lost_words[31:16]),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in[9:5]),
        .scan_out(scan_out[9:5])
    );

    rdch_group u_group2 (
        .adc_clk(adc_clk2),
        .adc_rst_n(adc_rst_n2),
        .adc_data(adc_data2),
        .clk_core(clk_core),
        .core_rst_n(group_reset_n[2]),
        .eq_valid(eq_valid[2]),
        .eq_track(eq_track[8:6]),
        .eq_data(eq_data[23:16]),
        .vel_group_freq(vel_group_freq[59:40]),
        .vel_group_skew(vel_group_skew[47:32]),
        .vel_head_freq(vel_head_freq),
        .vel_head_skew(vel_head_skew),
        .coef_req_valid(coef_req_valid[2]),
        .coef_req_write(coef_req_write[2]),
        .coef_req_track(coef_req_track[8:6]),
        .coef_req_tap(coef_req_tap[11:8]),
        .coef_req_data(coef_req_data[47:32]),
        .coef_resp_valid(coef_resp_valid[2]),
        .coef_resp_error(coef_resp_error[2]),
        .coef_resp_data(coef_resp_data[47:32]),
        .cfg_enable(control),
        .cfg_kp(kp),
        .cfg_ki(ki),
        .cfg_ks(ks),
        .cfg_kr(kr),
        .cfg_ko(ko),
        .cfg_lms_shift(lms_shift),
        .cfg_agc_shift(agc_shift),
        .cfg_target(target),
        .sts_lock(sts_lock[2]),
        .sts_adc_reset(sts_adc_reset[2]),
        .sts_lost_words(sts_lost_words[47:32]),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in[14:10]),
        .scan_out(scan_out[14:10])
    );

    rdch_group u_group3 (
        .adc_clk(adc_clk3),
        .adc_rst_n(adc_rst_n3),
        .adc_data(adc_data3),
        .clk_core(clk_core),
        .core_rst_n(group_reset_n[3]),
        .eq_valid(eq_valid[3]),
        .eq_track(eq_track[11:9]),
        .eq_data(eq_data[31:24]),
        .vel_group_freq(vel_group_freq[79:60]),
        .vel_group_skew(vel_group_skew[63:48]),
        .vel_head_freq(vel_head_freq),
        .vel_head_skew(vel_head_skew),
        .coef_req_valid(coef_req_valid[3]),
        .coef_req_write(coef_req_write[3]),
        .coef_req_track(coef_req_track[11:9]),
        .coef_req_tap(coef_req_tap[15:12]),
        .coef_req_data(coef_req_data[63:48]),
        .coef_resp_valid(coef_resp_valid[3]),
        .coef_resp_error(coef_resp_error[3]),
        .coef_resp_data(coef_resp_data[63:48]),
        .cfg_enable(control),
        .cfg_kp(kp),
        .cfg_ki(ki),
        .cfg_ks(ks),
        .cfg_kr(kr),
        .cfg_ko(ko),
        .cfg_lms_shift(lms_shift),
        .cfg_agc_shift(agc_shift),
        .cfg_target(target),
        .sts_lock(sts_lock[3]),
        .sts_adc_reset(sts_adc_reset[3]),
        .sts_lost_words(sts_lost_words[63:48]),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in[19:15]),
        .scan_out(scan_out[19:15])
    );

    // Chains 20 to 23 are stitched in the netlist
    assign scan_out[23:20] = 4'd0;

    // Partition status
    always @(posedge clk_core) begin
        if (core_rst) begin
            group_lock <= 4'd0;
            group_adc_reset <= 4'd0;
            lost_words <= 64'd0;
        end else begin
            group_lock <= sts_lock & ~sts_adc_reset;
            group_adc_reset <= sts_adc_reset;
            lost_words <= sts_lost_words;
        end
    end

    // Symbol ticks of the first running group, for the counts of stopped groups
    always @* begin
        casez (group_adc_reset)
            4'b???0: stopped_tick = symbol_tick[0];
            4'b??01: stopped_tick = symbol_tick[1];
            4'b?011: stopped_tick = symbol_tick[2];
            4'b0111: stopped_tick = symbol_tick[3];
            default: stopped_tick = 1'b0;
        endcase
    end

    // Head velocity
    rdch_velocity u_velocity (
        .clk(clk_core),
        .rst(core_rst),
        .group_freq(vel_group_freq),
        .group_skew(vel_group_skew),
        .group_lock(sts_lock),
        .group_adc_reset(sts_adc_reset),
        .group_freq_seen(group_freq),
        .group_skew_seen(group_skew),
        .head_freq(vel_head_freq),
        .head_skew(vel_head_skew)
    );

    // Deskew write, one unit beside each partition
    rdch_deskew_wr u_deskew_wr0 (
        .clk(clk_core),
        .rst(core_rst),
        .eq_valid(eq_valid[0]),
        .eq_track(eq_track[2:0]),
        .eq_data(eq_data[7:0]),
        .track_offset(track_offset[63:0]),
        .track_active(track_active[7:0]),
        .offset_event(offset_event[7:0]),
        .level_raw(level_raw),
        .free_raw(free_raw),
        .rebase(rebase),
        .drop(drop),
        .restart(restart),
        .restarting(restarting),
        .hold(deskew_hold),
        .adc_reset(group_adc_reset[0]),
        .stopped_tick(stopped_tick),
        .symbol_tick(symbol_tick[0]),
        .track_count(track_count[127:0]),
        .joined(joined[7:0]),
        .pending(pending[7:0]),
        .join_row(join_row[127:0]),
        .overflow(overflow[0]),
        .ram_write_enable(ram_write_enable[1:0]),
        .ram_write_address(ram_write_address[6:0]),
        .ram_write_mask(ram_write_mask[63:0]),
        .ram_write_data(ram_write_data[63:0])
    );

    rdch_deskew_wr u_deskew_wr1 (
        .clk(clk_core),
        .rst(core_rst),
        .eq_valid(eq_valid[1]),
        .eq_track(eq_track[5:3]),
        .eq_data(eq_data[15:8]),
        .track_offset(track_offset[127:64]),
        .track_active(track_active[15:8]),
        .offset_event(offset_event[15:8]),
        .level_raw(level_raw),
        .free_raw(free_raw),
        .rebase(rebase),
        .drop(drop),
        .restart(restart),
        .restarting(restarting),
        .hold(deskew_hold),
        .adc_reset(group_adc_reset[1]),
        .stopped_tick(stopped_tick),
        .symbol_tick(symbol_tick[1]),
        .track_count(track_count[255:128]),
        .joined(joined[15:8]),
        .pending(pending[15:8]),
        .join_row(join_row[255:128]),
        .overflow(overflow[1]),
        .ram_write_enable(ram_write_enable[3:2]),
        .ram_write_address(ram_write_address[13:7]),
        .ram_write_mask(ram_write_mask[127:64]),
        .ram_write_data(ram_write_data[127:64])
    );

    rdch_deskew_wr u_deskew_wr2 (
        .clk(clk_core),
        .rst(core_rst),
        .eq_valid(eq_valid[2]),
        .eq_track(eq_track[8:6]),
        .eq_data(eq_data[23:16]),
        .track_offset(track_offset[191:128]),
        .track_active(track_active[23:16]),
        .offset_event(offset_event[23:16]),
        .level_raw(level_raw),
        .free_raw(free_raw),
        .rebase(rebase),
        .drop(drop),
        .restart(restart),
        .restarting(restarting),
        .hold(deskew_hold),
        .adc_reset(group_adc_reset[2]),
        .stopped_tick(stopped_tick),
        .symbol_tick(symbol_tick[2]),
        .track_count(track_count[383:256]),
        .joined(joined[23:16]),
        .pending(pending[23:16]),
        .join_row(join_row[383:256]),
        .overflow(overflow[2]),
        .ram_write_enable(ram_write_enable[5:4]),
        .ram_write_address(ram_write_address[20:14]),
        .ram_write_mask(ram_write_mask[191:128]),
        .ram_write_data(ram_write_data[191:128])
    );

    rdch_deskew_wr u_deskew_wr3 (
        .clk(clk_core),
        .rst(core_rst),
        .eq_valid(eq_valid[3]),
        .eq_track(eq_track[11:9]),
        .eq_data(eq_data[31:24]),
        .track_offset(track_offset[255:192]),
        .track_active(track_active[31:24]),
        .offset_event(offset_event[31:24]),
        .level_raw(level_raw),
        .free_raw(free_raw),
        .rebase(rebase),
        .drop(drop),
        .restart(restart),
        .restarting(restarting),
        .hold(deskew_hold),
        .adc_reset(group_adc_reset[3]),
        .stopped_tick(stopped_tick),
        .symbol_tick(symbol_tick[3]),
        .track_count(track_count[511:384]),
        .joined(joined[31:24]),
        .pending(pending[31:24]),
        .join_row(join_row[511:384]),
        .overflow(overflow[3]),
        .ram_write_enable(ram_write_enable[7:6]),
        .ram_write_address(ram_write_address[27:21]),
        .ram_write_mask(ram_write_mask[255:192]),
        .ram_write_data(ram_write_data[255:192])
    );

    // Deskew level and read side
    rdch_deskew_lvl u_deskew_lvl (
        .clk(clk_core),
        .rst(core_rst),
        .track_count(track_count),
        .track_offset(track_offset),
        .track_enable(track_enable),
        .group_adc_reset(group_adc_reset),
        .joined(joined),
        .pending(pending),
        .overflow(overflow),
        .align_clear(align_clear_event),
        .offset_event(offset_event),
        .track_active(track_active),
        .level_raw(level_raw),
        .free_raw(free_raw),
        .rebase(rebase),
        .drop(drop),
        .restart(restart),
        .restarting(restarting),
        .hold(deskew_hold),
        .level(level),
        .restart_row(restart_row),
        .rows_dropped(rows_dropped),
        .align_lost(align_lost),
        .level_gray(level_gray),
        .read_gray(read_gray),
        .other_req(read_side_req),
        .other_ack(read_side_ack),
        .req(write_side_req),
        .ack(write_side_ack)
    );

    rdch_deskew_rd u_deskew_rd (
        .clk(fmt_clk),
        .rst(fmt_rst),
        .level_gray(level_gray),
        .read_gray(read_gray),
        .other_req(write_side_req),
        .other_ack(write_side_ack),
        .req(read_side_req),
        .ack(read_side_ack),
        .ram_read_enable(ram_read_enable),
        .ram_read_address(ram_read_address),
        .ram_read_data_bank0(ram_read_data_bank0),
        .ram_read_data_bank1(ram_read_data_bank1),
        .det_data(det_data),
        .det_valid(det_valid),
        .det_ready(det_ready)
    );

    // Deskew memories: column g below partition g, bank b holds rows with bit 7 equal to b
    rdch_ram_deskew u_deskew_ram_g0b0 (
        .write_clock(clk_core),
        .write_enable(ram_write_enable[0]),
        .write_address(ram_write_address[6:0]),
        .write_mask(ram_write_mask[63:0]),
        .write_data(ram_write_data[63:0]),
        .read_clock(fmt_clk),
        .read_enable(ram_read_enable[0]),
        .read_address(ram_read_address),
        .read_data(ram_read_data_bank0[63:0])
    );

    rdch_ram_deskew u_deskew_ram_g0b1 (
        .write_clock(clk_core),
        .write_enable(ram_write_enable[1]),
        .write_address(ram_write_address[6:0]),
        .write_mask(ram_write_mask[63:0]),
        .write_data(ram_write_data[63:0]),
        .read_clock(fmt_clk),
        .read_enable(ram_read_enable[1]),
        .read_address(ram_read_address),
        .read_data(ram_read_data_bank1[63:0])
    );

    rdch_ram_deskew u_deskew_ram_g1b0 (
        .write_clock(clk_core),
        .write_enable(ram_write_enable[2]),
        .write_address(ram_write_address[13:7]),
        .write_mask(ram_write_mask[127:64]),
        .write_data(ram_write_data[127:64]),
        .read_clock(fmt_clk),
        .read_enable(ram_read_enable[0]),
        .read_address(ram_read_address),
        .read_data(ram_read_data_bank0[127:64])
    );

    rdch_ram_deskew u_deskew_ram_g1b1 (
        .write_clock(clk_core),
        .write_enable(ram_write_enable[3]),
        .write_address(ram_write_address[13:7]),
        .write_mask(ram_write_mask[127:64]),
        .write_data(ram_write_data[127:64]),
        .read_clock(fmt_clk),
        .read_enable(ram_read_enable[1]),
        .read_address(ram_read_address),
        .read_data(ram_read_data_bank1[127:64])
    );

    rdch_ram_deskew u_deskew_ram_g2b0 (
        .write_clock(clk_core),
        .write_enable(ram_write_enable[4]),
        .write_address(ram_write_address[20:14]),
        .write_mask(ram_write_mask[191:128]),
        .write_data(ram_write_data[191:128]),
        .read_clock(fmt_clk),
        .read_enable(ram_read_enable[0]),
        .read_address(ram_read_address),
        .read_data(ram_read_data_bank0[191:128])
    );

    rdch_ram_deskew u_deskew_ram_g2b1 (
        .write_clock(clk_core),
        .write_enable(ram_write_enable[5]),
        .write_address(ram_write_address[20:14]),
        .write_mask(ram_write_mask[191:128]),
        .write_data(ram_write_data[191:128]),
        .read_clock(fmt_clk),
        .read_enable(ram_read_enable[1]),
        .read_address(ram_read_address),
        .read_data(ram_read_data_bank1[191:128])
    );

    rdch_ram_deskew u_deskew_ram_g3b0 (
        .write_clock(clk_core),
        .write_enable(ram_write_enable[6]),
        .write_address(ram_write_address[27:21]),
        .write_mask(ram_write_mask[255:192]),
        .write_data(ram_write_data[255:192]),
        .read_clock(fmt_clk),
        .read_enable(ram_read_enable[0]),
        .read_address(ram_read_address),
        .read_data(ram_read_data_bank0[255:192])
    );

    rdch_ram_deskew u_deskew_ram_g3b1 (
        .write_clock(clk_core),
        .write_enable(ram_write_enable[7]),
        .write_address(ram_write_address[27:21]),
        .write_mask(ram_write_mask[255:192]),
        .write_data(ram_write_data[255:192]),
        .read_clock(fmt_clk),
        .read_enable(ram_read_enable[1]),
        .read_address(ram_read_address),
        .read_data(ram_read_data_bank1[255:192])
    );

    // Coefficient store
    rdch_coef_store u_coef_store (
        .clk(clk_core),
        .rst(core_rst),
        .axi_hold(bridge_hold),
        .request_pending(request_pending),
        .request_kind(request_kind),
        .request_word(request_word),
        .request_half(request_half),
        .request_data(request_data),
        .request_strobe(request_strobe),
        .request_load_only(request_load_only),
        .request_accept(request_accept),
        .done(store_done),
        .done_data(store_done_data),
        .busy(turn_busy),
        .direction(turn_direction),
        .skipped(turn_skipped),
        .coef_req_valid(coef_req_valid),
        .coef_req_write(coef_req_write),
        .coef_req_track(coef_req_track),
        .coef_req_tap(coef_req_tap),
        .coef_req_data(coef_req_data),
        .coef_resp_valid(coef_resp_valid),
        .coef_resp_error(coef_resp_error),
        .coef_resp_data(coef_resp_data),
        .ram_enable(coef_ram_enable),
        .ram_write(coef_ram_write),
        .ram_address(coef_ram_address),
        .ram_write_data(coef_ram_write_data),
        .ram_read_data(coef_ram_read_data)
    );

    rdch_ram_coef u_coef_ram (
        .clock(clk_core),
        .enable(coef_ram_enable),
        .write_enable(coef_ram_write),
        .address(coef_ram_address),
        .write_data(coef_ram_write_data),
        .read_data(coef_ram_read_data)
    );

    // AXI4-Lite registers and their core side
    rdch_axi_regs u_axi_regs (
        .aclk(aclk),
        .rst(axi_rst),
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
        .aclk_toggle(aclk_toggle),
        .other_req(bridge_req),
        .other_ack(bridge_ack),
        .req(axi_req),
        .ack(axi_ack),
        .request_toggle(request_toggle),
        .request_kind(request_kind),
        .request_word(request_word),
        .request_half(request_half),
        .request_data(request_data),
        .request_strobe(request_strobe),
        .request_load_only(request_load_only),
        .done_toggle(done_toggle),
        .done_data(done_data),
        .offset_write(offset_write),
        .offset_track(offset_track),
        .align_clear(align_clear),
        .control(control),
        .kp(kp),
        .ki(ki),
        .ks(ks),
        .kr(kr),
        .ko(ko),
        .lms_shift(lms_shift),
        .agc_shift(agc_shift),
        .target(target),
        .track_enable(track_enable),
        .track_offset(track_offset),
        .group_lock(group_lock),
        .group_adc_reset(group_adc_reset),
        .align_lost(align_lost),
        .turn_busy(turn_busy),
        .turn_direction(turn_direction),
        .turn_skipped(turn_skipped),
        .level(level),
        .rebase(rebase),
        .restart_row(restart_row),
        .rows_dropped(rows_dropped),
        .head_freq(vel_head_freq),
        .head_skew(vel_head_skew),
        .lost_words(lost_words),
        .group_freq(group_freq),
        .group_skew(group_skew),
        .join_row(join_row),
        .joined(joined)
    );

    rdch_axi_bridge u_axi_bridge (
        .clk(clk_core),
        .rst(core_rst),
        .aclk_toggle(aclk_toggle),
        .other_req(axi_req),
        .other_ack(axi_ack),
        .req(bridge_req),
        .ack(bridge_ack),
        .hold(bridge_hold),
        .request_toggle(request_toggle),
        .request_pending(request_pending),
        .request_accept(request_accept),
        .done(store_done),
        .done_data_in(store_done_data),
        .done_toggle(done_toggle),
        .done_data(done_data),
        .offset_write(offset_write),
        .offset_track(offset_track),
        .offset_event(offset_event),
        .align_clear(align_clear),
        .align_clear_event(align_clear_event)
    );

endmodule
