// AXI4-Lite registers

module rdch_axi_regs (
    input  wire         aclk,
    input  wire         rst,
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
    output wire         aclk_toggle,
    input  wire         other_req,
    input  wire         other_ack,
    output wire         req,
    output wire         ack,
    output wire         request_toggle,
    output wire [1:0]   request_kind,
    output wire [7:0]   request_word,
    output wire         request_half,
    output wire [31:0]  request_data,
    output wire [3:0]   request_strobe,
    output wire         request_load_only,
    input  wire         done_toggle,
    input  wire [31:0]  done_data,
    output wire         offset_write,
    output wire [4:0]   offset_track,
    output wire [3:0]   align_clear,
    output wire [3:0]   control,
    output wire [4:0]   kp,
    output wire [4:0]   ki,
    output wire [4:0]   ks,
    output wire [4:0]   kr,
    output wire [4:0]   ko,
    output wire [4:0]   lms_shift,
    output wire [4:0]   agc_shift,
    output wire [7:0]   target,
    output wire [31:0]  track_enable,
    output wire [255:0] track_offset,
    input  wire [3:0]   group_lock,
    input  wire [3:0]   group_adc_reset,
    input  wire [3:0]   align_lost,
    input  wire         turn_busy,
    input  wire         turn_direction,
    input  wire [3:0]   turn_skipped,
    input  wire [15:0]  level,
    input  wire [15:0]  rebase,
    input  wire [15:0]  restart_row,
    input  wire [31:0]  rows_dropped,
    input  wire [19:0]  head_freq,
    input  wire [15:0]  head_skew,
    input  wire [63:0]  lost_words,
    input  wire [79:0]  group_freq,
    input  wire [63:0]  group_skew,
    input  wire [511:0] join_row,
    input  wire [31:0]  joined
);

    // Loop gains of the reference model, the reset values of LOOP_SHIFT and STEP
    localparam [4:0] KP_RESET = 5'd4;
    localparam [4:0] KI_RESET = 5'd10;
    localparam [4:0] KS_RESET = 5'd7;
    localparam [4:0] KR_RESET = 5'd10;
    localparam [4:0] KO_RESET = 5'd9;
    localparam [4:0] LMS_SHIFT_RESET = 5'd7;
    localparam [4:0] AGC_SHIFT_RESET = 5'd3;
    localparam [7:0] TARGET_RESET = 8'd64;

    localparam [31:0] DESIGN_ID = 32'h5244_4331;

    localparam [9:0] INDEX_ID = 10'd0;
    localparam [9:0] INDEX_CONTROL = 10'd1;
    localparam [9:0] INDEX_LOOP_SHIFT = 10'd2;
    localparam [9:0] INDEX_STEP = 10'd3;
    localparam [9:0] INDEX_TRACK_ENABLE = 10'd4;
    localparam [9:0] INDEX_TURN = 10'd5;
    localparam [9:0] INDEX_GROUP_STATUS = 10'd6;
    localparam [9:0] INDEX_LEVEL = 10'd7;
    localparam [9:0] INDEX_REBASE = 10'd8;
    localparam [9:0] INDEX_ROWS_DROPPED = 10'd9;
    localparam [9:0] INDEX_HEAD_FREQ = 10'd10;
    localparam [9:0] INDEX_HEAD_SKEW = 10'd11;
    localparam [4:0] BLOCK_TRACK_OFFSET = 5'd1;
    localparam [4:0] BLOCK_TRACK_JOIN = 5'd2;

    localparam [1:0] KIND_READ = 2'd0;
    localparam [1:0] KIND_WRITE = 2'd1;
    localparam [1:0] KIND_TURN = 2'd2;

    localparam [1:0] RESPONSE_OKAY = 2'b00;
    localparam [1:0] RESPONSE_SLVERR = 2'b10;

    localparam [1:0] STATE_IDLE = 2'd0;
    localparam [1:0] STATE_CORE = 2'd1;
    localparam [1:0] STATE_WRITE_RESPONSE = 2'd2;
    localparam [1:0] STATE_READ_RESPONSE = 2'd3;

    wire         exchange_hold;
    wire         blocked;
    reg          toggle;

    reg          aw_full;
    reg  [11:0]  aw_address;
    reg          w_full;
    reg  [31:0]  w_data;
    reg  [3:0]   w_strobe;
    reg          ar_full;
    reg  [11:0]  ar_address;

    reg  [1:0]   state;
    reg          core_for_write;
    reg          bvalid;
    reg  [1:0]   bresp;
    reg          rvalid;
    reg  [31:0]  rdata;
    reg  [1:0]   rresp;

    reg          request_toggle_value;
    reg  [1:0]   request_kind_value;
    reg  [7:0]   request_word_value;
    reg          request_half_value;
    reg  [31:0]  request_data_value;
    reg  [3:0]   request_strobe_value;
    reg          request_load_only_value;
    reg          done_sample;
    reg  [31:0]  done_data_sample;
    reg          done_seen;

    reg          offset_write_value;
    reg  [4:0]   offset_track_value;
    reg  [3:0]   align_clear_value;

    reg  [3:0]   control_value;
    reg  [4:0]   kp_value;
    reg  [4:0]   ki_value;
    reg  [4:0]   ks_value;
    reg  [4:0]   kr_value;
    reg  [4:0]   ko_value;
    reg  [4:0]   lms_shift_value;
    reg  [4:0]   agc_shift_value;
    reg  [7:0]   target_value;
    reg  [31:0]  track_enable_value;
    reg  [255:0] track_offset_value;

    wire [9:0]   write_index;
    wire [9:0]   read_index;
    wire         serve_write;
    wire         serve_read;
    wire         write_to_turn;
    wire         write_to_core;
    wire         read_to_core;
    wire         register_write;
    wire         issue_request;
    wire         done_arrived;
    reg  [31:0]  read_value;

    // Reset exchange with the core side
    rdch_reset_exchange #(.ASYNC(0)) u_exchange (
        .clk(aclk),
        .rst(rst),
        .other_req(other_req),
        .other_ack(other_ack),
        .req(req),
        .ack(ack),
        .hold(exchange_hold)
    );

    assign blocked = rst || exchange_hold;

    // Mark every aclk edge for the core side
    always @(posedge aclk) begin
        if (rst) begin
            toggle <= 1'b0;
        end else begin
            toggle <= !toggle;
        end
    end

    // Address and data channels, accepted in either order
    assign s_axi_awready = !aw_full && !blocked;
    assign s_axi_wready = !w_full && !blocked;
    assign s_axi_arready = !ar_full && !blocked;

    assign write_index = aw_address[11:2];
    assign read_index = ar_address[11:2];
    assign serve_write = (state == STATE_IDLE) && aw_full && w_full;
    assign serve_read = (state == STATE_IDLE) && ar_full && !(aw_full && w_full);
    assign write_to_turn = (write_index == INDEX_TURN) && w_strobe[0] && w_data[0];
    assign write_to_core = aw_address[11] || write_to_turn;
    assign read_to_core = ar_address[11];
    assign register_write = serve_write && !write_to_core;
    assign issue_request = !exchange_hold && ((serve_write && write_to_core) || (serve_read && read_to_core));
    assign done_arrived = (done_sample != done_seen);

    always @(posedge aclk) begin
        if (rst) begin
            aw_full <= 1'b0;
            w_full <= 1'b0;
            ar_full <= 1'b0;
        end else begin
            if (s_axi_awvalid && s_axi_awready) begin
                aw_full <= 1'b1;
            end else if (serve_write) begin
                aw_full <= 1'b0;
            end
            if (s_axi_wvalid && s_axi_wready) begin
                w_full <= 1'b1;
            end else if (serve_write) begin
                w_full <= 1'b0;
            end
            if (s_axi_arvalid && s_axi_arready) begin
                ar_full <= 1'b1;
            end else if (serve_read) begin
                ar_full <= 1'b0;
            end
        end
    end

    always @(posedge aclk) begin
        if (s_axi_awvalid && s_axi_awready) begin
            aw_address <= s_axi_awaddr;
        end
        if (s_axi_wvalid && s_axi_wready) begin
            w_data <= s_axi_wdata;
            w_strobe <= s_axi_wstrb;
        end
        if (s_axi_arvalid && s_axi_arready) begin
            ar_address <= s_axi_araddr;
        end
    end

    // Serve one access at a time, a complete write before a read
    always @(posedge aclk) begin
        if (rst) begin
            state <= STATE_IDLE;
            core_for_write <= 1'b0;
            bvalid <= 1'b0;
            bresp <= RESPONSE_OKAY;
            rvalid <= 1'b0;
            rresp <= RESPONSE_OKAY;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (serve_write) begin
                        if (write_to_core && !exchange_hold) begin
                            core_for_write <= 1'b1;
                            state <= STATE_CORE;
                        end else begin
                            bvalid <= 1'b1;
                            bresp <= write_to_core ? RESPONSE_SLVERR : RESPONSE_OKAY;
                            state <= STATE_WRITE_RESPONSE;
                        end
                    end else if (serve_read) begin
                        if (read_to_core && !exchange_hold) begin
                            core_for_write <= 1'b0;
                            state <= STATE_CORE;
                        end else begin
                            rvalid <= 1'b1;
                            rresp <= read_to_core ? RESPONSE_SLVERR : RESPONSE_OKAY;
                            state <= STATE_READ_RESPONSE;
                        end
                    end
                end

                // A coefficient store access ends with SLVERR if the core side goes into reset
                STATE_CORE: begin
                    if (exchange_hold || done_arrived) begin
                        if (core_for_write) begin
                            bvalid <= 1'b1;
                            bresp <= exchange_hold ? RESPONSE_SLVERR : RESPONSE_OKAY;
                            state <= STATE_WRITE_RESPONSE;
                        end else begin
                            rvalid <= 1'b1;
                            rresp <= exchange_hold ? RESPONSE_SLVERR : RESPONSE_OKAY;
                            state <= STATE_READ_RESPONSE;
                        end
                    end
                end

                STATE_WRITE_RESPONSE: begin
                    if (s_axi_bready) begin
                        bvalid <= 1'b0;
                        state <= STATE_IDLE;
                    end
                end

                default: begin
                    if (s_axi_rready) begin
                        rvalid <= 1'b0;
                        state <= STATE_IDLE;
                    end
                end
            endcase
        end
    end

    always @(posedge aclk) begin
        if (state == STATE_IDLE && serve_read && !read_to_core) begin
            rdata <= read_value;
        end else if (state == STATE_CORE && !core_for_write && !exchange_hold && done_arrived) begin
            rdata <= done_data_sample;
        end else if (state != STATE_READ_RESPONSE) begin
            rdata <= 32'd0;
        end
    end

    // Requests to the coefficient store and their completions
    always @(posedge aclk) begin
        if (blocked) begin
            request_toggle_value <= 1'b0;
        end else if (issue_request) begin
            request_toggle_value <= !request_toggle_value;
        end
    end

    always @(posedge aclk) begin
        if (rst) begin
            request_kind_value <= KIND_READ;
            request_word_value <= 8'd0;
            request_half_value <= 1'b0;
            request_data_value <= 32'd0;
            request_strobe_value <= 4'd0;
            request_load_only_value <= 1'b0;
        end else if (issue_request) begin
            if (serve_write) begin
                request_kind_value <= aw_address[11] ? KIND_WRITE : KIND_TURN;
                request_word_value <= aw_address[10:3];
                request_half_value <= aw_address[2];
                request_data_value <= w_data;
                request_strobe_value <= w_strobe;
                request_load_only_value <= w_data[1];
            end else begin
                request_kind_value <= KIND_READ;
                request_word_value <= ar_address[10:3];
                request_half_value <= ar_address[2];
            end
        end
    end

    // Sample completions in step with the exchange registers
    always @(posedge aclk) begin
        done_data_sample <= done_data;
        if (rst) begin
            done_sample <= 1'b0;
        end else begin
            done_sample <= done_toggle;
        end
    end

    always @(posedge aclk) begin
        if (blocked) begin
            done_seen <= 1'b0;
        end else if (state == STATE_CORE && done_arrived) begin
            done_seen <= done_sample;
        end
    end

    // Writable registers, byte by byte
    always @(posedge aclk) begin
        if (rst) begin
            control_value <= 4'd0;
            kp_value <= KP_RESET;
            ki_value <= KI_RESET;
            ks_value <= KS_RESET;
            kr_value <= KR_RESET;
            ko_value <= KO_RESET;
            lms_shift_value <= LMS_SHIFT_RESET;
            agc_shift_value <= AGC_SHIFT_RESET;
            target_value <= TARGET_RESET;
            track_enable_value <= 32'd0;
        end else if (register_write) begin
            case (write_index)
                INDEX_CONTROL: begin
                    if (w_strobe[0]) begin
                        control_value <= w_data[3:0];
                    end
                end

                INDEX_LOOP_SHIFT: begin
                    if (w_strobe[0]) begin
                        kp_value <= w_data[4:0];
                    end
                    if (w_strobe[1]) begin
                        ki_value <= w_data[12:8];
                    end
                    if (w_strobe[2]) begin
                        ks_value <= w_data[20:16];
                    end
                    if (w_strobe[3]) begin
                        kr_value <= w_data[28:24];
                    end
                end

                INDEX_STEP: begin
                    if (w_strobe[0]) begin
                        ko_value <= w_data[4:0];
                    end
                    if (w_strobe[1]) begin
                        lms_shift_value <= w_data[12:8];
                    end
                    if (w_strobe[2]) begin
                        agc_shift_value <= w_data[20:16];
                    end
                    if (w_strobe[3]) begin
                        target_value <= w_data[31:24];
                    end
                end

                INDEX_TRACK_ENABLE: begin
                    if (w_strobe[0]) begin
                        track_enable_value[7:0] <= w_data[7:0];
                    end
                    if (w_strobe[1]) begin
                        track_enable_value[15:8] <= w_data[15:8];
                    end
                    if (w_strobe[2]) begin
                        track_enable_value[23:16] <= w_data[23:16];
                    end
                    if (w_strobe[3]) begin
                        track_enable_value[31:24] <= w_data[31:24];
                    end
                end

                default: begin
                end
            endcase
        end
    end

    genvar track;

    generate
        for (track = 0; track < 32; track = track + 1) begin : g_offset
            localparam [4:0] INDEX = track;

            always @(posedge aclk) begin
                if (rst) begin
                    track_offset_value[8*track +: 8] <= 8'd0;
                end else if (register_write && (write_index[9:5] == BLOCK_TRACK_OFFSET) && (write_index[4:0] == INDEX) && w_strobe[0]) begin
                    track_offset_value[8*track +: 8] <= w_data[7:0];
                end
            end
        end
    endgenerate

    // Offset writes and alignment-lost clears for the core side
    always @(posedge aclk) begin
        if (rst) begin
            offset_write_value <= 1'b0;
            offset_track_value <= 5'd0;
            align_clear_value <= 4'd0;
        end else begin
            offset_write_value <= register_write && (write_index[9:5] == BLOCK_TRACK_OFFSET);
            offset_track_value <= write_index[4:0];
            if (register_write && (write_index == INDEX_GROUP_STATUS)) begin
                align_clear_value <= {w_strobe[3] && w_data[26], w_strobe[2] && w_data[18], w_strobe[1] && w_data[10], w_strobe[0] && w_data[2]};
            end else begin
                align_clear_value <= 4'd0;
            end
        end
    end

    // Read multiplexer; core values are timed into aclk as one synchronous pair
    always @(*) begin
        case (read_index)
            INDEX_ID: read_value = DESIGN_ID;
            INDEX_CONTROL: read_value = {28'd0, control_value};
            INDEX_LOOP_SHIFT: read_value = {3'd0, kr_value, 3'd0, ks_value, 3'd0, ki_value, 3'd0, kp_value};
            INDEX_STEP: read_value = {target_value, 3'd0, agc_shift_value, 3'd0, lms_shift_value, 3'd0, ko_value};
            INDEX_TRACK_ENABLE: read_value = track_enable_value;
            INDEX_TURN: read_value = {24'd0, turn_skipped, 2'd0, turn_direction, turn_busy};
            INDEX_GROUP_STATUS: read_value = {5'd0, align_lost[3], group_adc_reset[3], group_lock[3], 5'd0, align_lost[2], group_adc_reset[2], group_lock[2], 5'd0, align_lost[1], group_adc_reset[1], group_lock[1], 5'd0, align_lost[0], group_adc_reset[0], group_lock[0]};
            INDEX_LEVEL: read_value = {16'd0, level};
            INDEX_REBASE: read_value = {restart_row, rebase};
            INDEX_ROWS_DROPPED: read_value = rows_dropped;
            INDEX_HEAD_FREQ: read_value = {{12{head_freq[19]}}, head_freq};
            INDEX_HEAD_SKEW: read_value = {{16{head_skew[15]}}, head_skew};
            10'd12: read_value = {16'd0, lost_words[15:0]};
            10'd13: read_value = {16'd0, lost_words[31:16]};
            10'd14: read_value = {16'd0, lost_words[47:32]};
            10'd15: read_value = {16'd0, lost_words[63:48]};
            10'd16: read_value = {{12{group_freq[19]}}, group_freq[19:0]};
            10'd17: read_value = {{12{group_freq[39]}}, group_freq[39:20]};
            10'd18: read_value = {{12{group_freq[59]}}, group_freq[59:40]};
            10'd19: read_value = {{12{group_freq[79]}}, group_freq[79:60]};
            10'd20: read_value = {{16{group_skew[15]}}, group_skew[15:0]};
            10'd21: read_value = {{16{group_skew[31]}}, group_skew[31:16]};
            10'd22: read_value = {{16{group_skew[47]}}, group_skew[47:32]};
            10'd23: read_value = {{16{group_skew[63]}}, group_skew[63:48]};
            default: begin
                if (read_index[9:5] == BLOCK_TRACK_OFFSET) begin
                    read_value = {24'd0, track_offset_value[8*read_index[4:0] +: 8]};
                end else if (read_index[9:5] == BLOCK_TRACK_JOIN) begin
                    read_value = {15'd0, joined[read_index[4:0]], join_row[16*read_index[4:0] +: 16]};
                end else begin
                    read_value = 32'd0;
                end
            end
        endcase
    end

    assign s_axi_bvalid = bvalid;
    assign s_axi_bresp = bresp;
    assign s_axi_rvalid = rvalid;
    assign s_axi_rdata = rdata;
    assign s_axi_rresp = rresp;
    assign aclk_toggle = toggle;
    assign request_toggle = request_toggle_value;
    assign request_kind = request_kind_value;
    assign request_word = request_word_value;
    assign request_half = request_half_value;
    assign request_data = request_data_value;
    assign request_strobe = request_strobe_value;
    assign request_load_only = request_load_only_value;
    assign offset_write = offset_write_value;
    assign offset_track = offset_track_value;
    assign align_clear = align_clear_value;
    assign control = control_value;
    assign kp = kp_value;
    assign ki = ki_value;
    assign ks = ks_value;
    assign kr = kr_value;
    assign ko = ko_value;
    assign lms_shift = lms_shift_value;
    assign agc_shift = agc_shift_value;
    assign target = target_value;
    assign track_enable = track_enable_value;
    assign track_offset = track_offset_value;

endmodule
