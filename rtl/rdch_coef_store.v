// Coefficient store

module rdch_coef_store (
    input  wire        clk,
    input  wire        rst,
    input  wire        axi_hold,
    input  wire        request_pending,
    input  wire [1:0]  request_kind,
    input  wire [7:0]  request_word,
    input  wire        request_half,
    input  wire [31:0] request_data,
    input  wire [3:0]  request_strobe,
    input  wire        request_load_only,
    output wire        request_accept,
    output wire        done,
    output wire [31:0] done_data,
    output wire        busy,
    output wire        direction,
    output wire [3:0]  skipped,
    output wire [3:0]  coef_req_valid,
    output wire [3:0]  coef_req_write,
    output wire [11:0] coef_req_track,
    output wire [15:0] coef_req_tap,
    output wire [63:0] coef_req_data,
    input  wire [3:0]  coef_resp_valid,
    input  wire [3:0]  coef_resp_error,
    input  wire [63:0] coef_resp_data,
    output wire        ram_enable,
    output wire        ram_write,
    output wire [7:0]  ram_address,
    output wire [63:0] ram_write_data,
    input  wire [63:0] ram_read_data
);

    // Equalizer taps per track, as in the partition
    localparam EQ_TAPS = 8;

    localparam [1:0] KIND_WRITE = 2'd1;
    localparam [1:0] KIND_TURN = 2'd2;

    localparam [1:0] STATE_IDLE = 2'd0;
    localparam [1:0] STATE_FETCH = 2'd1;
    localparam [1:0] STATE_TURN = 2'd2;

    reg  [1:0]  state;
    reg         window_write;
    reg         direction_value;
    reg  [3:0]  skipped_value;
    reg         load_only;
    reg         turn_start;
    reg         done_value;
    reg  [31:0] done_data_value;

    reg  [3:0]  response_valid;
    reg  [3:0]  response_error;
    reg  [63:0] response_data;

    reg         ram_enable_value;
    reg         ram_write_value;
    reg  [7:0]  ram_address_value;
    reg  [63:0] ram_write_data_value;
    reg  [4:0]  read_issued;
    reg  [4:0]  read_arrived;

    wire        accept;
    wire        window_issue;
    wire        window_arrived;
    wire [31:0] old_half;
    wire [31:0] merged_half;
    wire [63:0] merged_word;
    wire [3:0]  finished;
    wire [3:0]  group_skipped;
    wire [3:0]  ram_request;
    wire [3:0]  ram_request_write;
    wire [31:0] ram_request_address;
    wire [255:0] ram_request_data;
    wire [3:0]  grant;

    // Take one request at a time, none while a turnaround runs
    assign accept = (state == STATE_IDLE) && request_pending && !axi_hold;
    assign window_issue = accept && (request_kind != KIND_TURN);
    assign window_arrived = read_arrived[4];

    always @(posedge clk) begin
        if (rst) begin
            state <= STATE_IDLE;
            window_write <= 1'b0;
            direction_value <= 1'b0;
            skipped_value <= 4'd0;
            load_only <= 1'b0;
            turn_start <= 1'b0;
            done_value <= 1'b0;
        end else begin
            turn_start <= 1'b0;
            done_value <= 1'b0;
            case (state)
                STATE_IDLE: begin
                    if (accept) begin
                        if (request_kind == KIND_TURN) begin
                            load_only <= request_load_only;
                            turn_start <= 1'b1;
                            done_value <= 1'b1;
                            state <= STATE_TURN;
                        end else begin
                            window_write <= (request_kind == KIND_WRITE);
                            state <= STATE_FETCH;
                        end
                    end
                end

                // Window access: read the word, then write it back merged
                STATE_FETCH: begin
                    if (axi_hold) begin
                        state <= STATE_IDLE;
                    end else if (window_arrived) begin
                        done_value <= 1'b1;
                        state <= STATE_IDLE;
                    end
                end

                STATE_TURN: begin
                    if (!turn_start && (&finished)) begin
                        direction_value <= !direction_value;
                        skipped_value <= group_skipped;
                        state <= STATE_IDLE;
                    end
                end

                default: begin
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (state == STATE_FETCH && window_arrived) begin
            done_data_value <= old_half;
        end else begin
            done_data_value <= 32'd0;
        end
    end

    // Merge the strobed bytes into the half word
    assign old_half = request_half ? ram_read_data[63:32] : ram_read_data[31:0];
    assign merged_half[7:0] = request_strobe[0] ? request_data[7:0] : old_half[7:0];
    assign merged_half[15:8] = request_strobe[1] ? request_data[15:8] : old_half[15:8];
    assign merged_half[23:16] = request_strobe[2] ? request_data[23:16] : old_half[23:16];
    assign merged_half[31:24] = request_strobe[3] ? request_data[31:24] : old_half[31:24];
    assign merged_word = request_half ? {merged_half, ram_read_data[31:0]} : {ram_read_data[63:32], merged_half};

    // Partition responses
    always @(posedge clk) begin
        response_data <= coef_resp_data;
        if (rst) begin
            response_valid <= 4'd0;
            response_error <= 4'd0;
        end else begin
            response_valid <= coef_resp_valid;
            response_error <= coef_resp_error;
        end
    end

    // Sequencers, one per partition, side by side
    genvar group;

    generate
        for (group = 0; group < 4; group = group + 1) begin : g_sequencer
            rdch_coef_sequencer #(
                .GROUP(group),
                .TAPS(EQ_TAPS)
            ) u_sequencer (
                .clk(clk),
                .rst(rst),
                .start(turn_start),
                .load_only(load_only),
                .direction(direction_value),
                .finished(finished[group]),
                .skipped(group_skipped[group]),
                .request_valid(coef_req_valid[group]),
                .request_write(coef_req_write[group]),
                .request_track(coef_req_track[3*group +: 3]),
                .request_tap(coef_req_tap[4*group +: 4]),
                .request_data(coef_req_data[16*group +: 16]),
                .response_valid(response_valid[group]),
                .response_error(response_error[group]),
                .response_data(response_data[16*group +: 16]),
                .ram_request(ram_request[group]),
                .ram_write(ram_request_write[group]),
                .ram_address(ram_request_address[8*group +: 8]),
                .ram_write_data(ram_request_data[64*group +: 64]),
                .ram_grant(grant[group]),
                .ram_read_valid(read_arrived[group]),
                .ram_read_data(ram_read_data)
            );
        end
    endgenerate

    // Grant the SRAM to the lowest requesting partition
    assign grant[0] = (state == STATE_TURN) && ram_request[0];
    assign grant[1] = (state == STATE_TURN) && ram_request[1] && !ram_request[0];
    assign grant[2] = (state == STATE_TURN) && ram_request[2] && !(|ram_request[1:0]);
    assign grant[3] = (state == STATE_TURN) && ram_request[3] && !(|ram_request[2:0]);

    // SRAM pins, registered; read data is valid two cycles after the pins
    always @(posedge clk) begin
        if (rst) begin
            ram_enable_value <= 1'b0;
            ram_write_value <= 1'b0;
            ram_address_value <= 8'd0;
            read_issued <= 5'd0;
            read_arrived <= 5'd0;
        end else begin
            read_issued <= {window_issue, grant & ~ram_request_write};
            read_arrived <= read_issued;
            ram_enable_value <= window_issue || (|grant) || (state == STATE_FETCH && window_arrived && window_write && !axi_hold);
            if (window_issue) begin
                ram_write_value <= 1'b0;
                ram_address_value <= request_word;
            end else if (state == STATE_FETCH && window_arrived) begin
                ram_write_value <= window_write;
            end else if (grant[0]) begin
                ram_write_value <= ram_request_write[0];
                ram_address_value <= ram_request_address[7:0];
            end else if (grant[1]) begin
                ram_write_value <= ram_request_write[1];
                ram_address_value <= ram_request_address[15:8];
            end else if (grant[2]) begin
                ram_write_value <= ram_request_write[2];
                ram_address_value <= ram_request_address[23:16];
            end else if (grant[3]) begin
                ram_write_value <= ram_request_write[3];
                ram_address_value <= ram_request_address[31:24];
            end else begin
                ram_write_value <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (state == STATE_FETCH && window_arrived) begin
            ram_write_data_value <= merged_word;
        end else if (grant[0]) begin
            ram_write_data_value <= ram_request_data[63:0];
        end else if (grant[1]) begin
            ram_write_data_value <= ram_request_data[127:64];
        end else if (grant[2]) begin
            ram_write_data_value <= ram_request_data[191:128];
        end else if (grant[3]) begin
            ram_write_data_value <= ram_request_data[255:192];
        end
    end

    assign request_accept = accept;
    assign done = done_value;
    assign done_data = done_data_value;
    assign busy = (state == STATE_TURN);
    assign direction = direction_value;
    assign skipped = skipped_value;
    assign ram_enable = ram_enable_value;
    assign ram_write = ram_write_value;
    assign ram_address = ram_address_value;
    assign ram_write_data = ram_write_data_value;

endmodule
