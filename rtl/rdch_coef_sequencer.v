// Turnaround sequencer, one partition

module rdch_coef_sequencer #(
    parameter GROUP = 0,
    parameter TAPS = 12
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        start,
    input  wire        load_only,
    input  wire        direction,
    output wire        finished,
    output wire        skipped,
    output wire        request_valid,
    output wire        request_write,
    output wire [2:0]  request_track,
    output wire [3:0]  request_tap,
    output wire [15:0] request_data,
    input  wire        response_valid,
    input  wire        response_error,
    input  wire [15:0] response_data,
    output wire        ram_request,
    output wire        ram_write,
    output wire [7:0]  ram_address,
    output wire [63:0] ram_write_data,
    input  wire        ram_grant,
    input  wire        ram_read_valid,
    input  wire [63:0] ram_read_data
);

    localparam [3:0] LAST_TAP = TAPS - 1;
    localparam [1:0] GROUP_INDEX = GROUP;

    localparam [3:0] STATE_IDLE = 4'd0;
    localparam [3:0] STATE_SAVE_ASK = 4'd1;
    localparam [3:0] STATE_SAVE_WAIT = 4'd2;
    localparam [3:0] STATE_SAVE_STORE = 4'd3;
    localparam [3:0] STATE_LOAD_FETCH = 4'd4;
    localparam [3:0] STATE_LOAD_DATA = 4'd5;
    localparam [3:0] STATE_LOAD_ASK = 4'd6;
    localparam [3:0] STATE_LOAD_WAIT = 4'd7;

    reg  [3:0]  state;
    reg  [2:0]  track;
    reg  [3:0]  tap;
    reg  [63:0] buffer;
    reg         skipped_flag;
    reg         request_valid_value;
    reg         request_write_value;
    reg  [15:0] request_data_value;
    wire        last_tap;
    wire        last_track;
    wire        last_lane;

    assign last_tap = (tap == LAST_TAP);
    assign last_track = (track == 3'd7);
    assign last_lane = (tap[1:0] == 2'd3) || last_tap;

    always @(posedge clk) begin
        if (rst) begin
            state <= STATE_IDLE;
            track <= 3'd0;
            tap <= 4'd0;
            skipped_flag <= 1'b0;
            request_valid_value <= 1'b0;
            request_write_value <= 1'b0;
        end else begin
            request_valid_value <= 1'b0;
            case (state)
                STATE_IDLE: begin
                    if (start) begin
                        track <= 3'd0;
                        tap <= 4'd0;
                        skipped_flag <= 1'b0;
                        if (load_only) begin
                            state <= STATE_LOAD_FETCH;
                        end else begin
                            state <= STATE_SAVE_ASK;
                        end
                    end
                end

                // Save: read each tap of the track from the partition
                STATE_SAVE_ASK: begin
                    request_valid_value <= 1'b1;
                    request_write_value <= 1'b0;
                    state <= STATE_SAVE_WAIT;
                end

                STATE_SAVE_WAIT: begin
                    if (response_valid) begin
                        if (response_error) begin
                            skipped_flag <= 1'b1;
                            state <= STATE_IDLE;
                        end else if (last_lane) begin
                            state <= STATE_SAVE_STORE;
                        end else begin
                            tap <= tap + 4'd1;
                            state <= STATE_SAVE_ASK;
                        end
                    end
                end

                STATE_SAVE_STORE: begin
                    if (ram_grant) begin
                        if (!last_tap) begin
                            tap <= tap + 4'd1;
                            state <= STATE_SAVE_ASK;
                        end else if (!last_track) begin
                            tap <= 4'd0;
                            track <= track + 3'd1;
                            state <= STATE_SAVE_ASK;
                        end else begin
                            tap <= 4'd0;
                            track <= 3'd0;
                            state <= STATE_LOAD_FETCH;
                        end
                    end
                end

                // Load: fetch a word of the other direction, then load its taps
                STATE_LOAD_FETCH: begin
                    if (ram_grant) begin
                        state <= STATE_LOAD_DATA;
                    end
                end

                STATE_LOAD_DATA: begin
                    if (ram_read_valid) begin
                        state <= STATE_LOAD_ASK;
                    end
                end

                STATE_LOAD_ASK: begin
                    request_valid_value <= 1'b1;
                    request_write_value <= 1'b1;
                    state <= STATE_LOAD_WAIT;
                end

                STATE_LOAD_WAIT: begin
                    if (response_valid) begin
                        if (response_error) begin
                            skipped_flag <= 1'b1;
                            state <= STATE_IDLE;
                        end else if (!last_tap) begin
                            tap <= tap + 4'd1;
                            if (tap[1:0] == 2'd3) begin
                                state <= STATE_LOAD_FETCH;
                            end else begin
                                state <= STATE_LOAD_ASK;
                            end
                        end else if (!last_track) begin
                            tap <= 4'd0;
                            track <= track + 3'd1;
                            state <= STATE_LOAD_FETCH;
                        end else begin
                            state <= STATE_IDLE;
                        end
                    end
                end

                default: begin
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

    // Word buffer: taps gather here on a save, and a fetched word waits here on a load
    always @(posedge clk) begin
        if (state == STATE_IDLE || (state == STATE_SAVE_STORE && ram_grant)) begin
            buffer <= 64'd0;
        end else if (state == STATE_SAVE_WAIT && response_valid) begin
            // Select the lane with a case, not a variable part-select. Yosys reads that
            // select as a negative shift, which Verilator evaluates to zero on the netlist.
            case (tap[1:0])
                2'd0: buffer[15:0] <= response_data;
                2'd1: buffer[31:16] <= response_data;
                2'd2: buffer[47:32] <= response_data;
                default: buffer[63:48] <= response_data;
            endcase
        end else if (state == STATE_LOAD_DATA && ram_read_valid) begin
            buffer <= ram_read_data;
        end
    end

    always @(posedge clk) begin
        if (state == STATE_LOAD_ASK) begin
            request_data_value <= buffer[16*tap[1:0] +: 16];
        end
    end

    assign finished = (state == STATE_IDLE);
    assign skipped = skipped_flag;
    assign request_valid = request_valid_value;
    assign request_write = request_write_value;
    assign request_track = track;
    assign request_tap = tap;
    assign request_data = request_data_value;
    assign ram_request = (state == STATE_SAVE_STORE) || (state == STATE_LOAD_FETCH);
    assign ram_write = (state == STATE_SAVE_STORE);
    assign ram_address = {direction ^ (state == STATE_LOAD_FETCH), GROUP_INDEX, track, tap[3:2]};
    assign ram_write_data = buffer;

endmodule
