// AXI4-Lite master

  localparam int AXI_WAIT_LIMIT = 4000;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_LOOP_SHIFT = 12'h008;
  localparam logic [11:0] REG_STEP = 12'h00C;
  localparam logic [11:0] REG_TRACK_ENABLE = 12'h010;
  localparam logic [11:0] REG_TURN = 12'h014;
  localparam logic [11:0] REG_GROUP_STATUS = 12'h018;
  localparam logic [11:0] REG_LEVEL = 12'h01C;
  localparam logic [11:0] REG_REBASE = 12'h020;
  localparam logic [11:0] REG_ROWS_DROPPED = 12'h024;
  localparam logic [11:0] REG_HEAD_FREQ = 12'h028;
  localparam logic [11:0] REG_HEAD_SKEW = 12'h02C;
  localparam logic [11:0] REG_LOST_WORDS = 12'h030;
  localparam logic [11:0] REG_GROUP_FREQ = 12'h040;
  localparam logic [11:0] REG_GROUP_SKEW = 12'h050;
  localparam logic [11:0] REG_TRACK_OFFSET = 12'h080;
  localparam logic [11:0] REG_TRACK_JOIN = 12'h100;
  localparam logic [11:0] REG_COEF = 12'h800;

  // Copies of the configuration that the bench has written
  logic [31:0] cfg_control;
  logic [31:0] cfg_enable;
  logic [7:0] cfg_offset [32];

  function automatic void axi_idle();
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;
  endfunction

  function automatic logic [31:0] merge_strobes(input logic [31:0] old_value, input logic [31:0] data,
                                                input logic [3:0] strb);
    logic [31:0] merged;
    merged = old_value;
    for (int b = 0; b < 4; b++) begin
      if (strb[b]) begin
        merged[8*b +: 8] = data[8*b +: 8];
      end
    end
    return merged;
  endfunction

  // Requests to the master process
  localparam int AXI_WRITE = 0;
  localparam int AXI_READ = 1;
  localparam int AXI_WRITE_WITH_READ = 2;
  int axi_kind;
  logic [11:0] axi_write_addr;
  logic [11:0] axi_read_addr;
  logic [31:0] axi_write_data;
  logic [3:0] axi_write_strb;
  int axi_aw_delay;
  int axi_w_delay;
  logic [31:0] axi_read_data;
  logic [1:0] axi_write_resp;
  logic [1:0] axi_read_resp;
  int axi_requests;
  int axi_completions;

  // Write with AW and W raised after their own delays in aclk cycles
  task automatic axi_write_timed(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                                 input int aw_delay, input int w_delay, output logic [1:0] resp);
    axi_kind = AXI_WRITE;
    axi_write_addr = addr;
    axi_write_data = data;
    axi_write_strb = strb;
    axi_aw_delay = aw_delay;
    axi_w_delay = w_delay;
    axi_requests++;
    wait (axi_completions == axi_requests);
    resp = axi_write_resp;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    axi_kind = AXI_READ;
    axi_read_addr = addr;
    axi_requests++;
    wait (axi_completions == axi_requests);
    data = axi_read_data;
    resp = axi_read_resp;
  endtask

  // Write and read raised in the same cycle, so both are pending together
  task automatic axi_write_with_read(input logic [11:0] write_addr, input logic [31:0] data,
                                     input logic [11:0] read_addr, output logic [31:0] read_data,
                                     output logic [1:0] write_resp, output logic [1:0] read_resp);
    axi_kind = AXI_WRITE_WITH_READ;
    axi_write_addr = write_addr;
    axi_write_data = data;
    axi_write_strb = 4'hF;
    axi_read_addr = read_addr;
    axi_aw_delay = 0;
    axi_w_delay = 0;
    axi_requests++;
    wait (axi_completions == axi_requests);
    read_data = axi_read_data;
    write_resp = axi_write_resp;
    read_resp = axi_read_resp;
  endtask

  // The master drives and samples at aclk_setup, one access at a time. Channels
  // are raised in the first cycle that the request allows and dropped after their
  // handshake, and the responses are taken with ready held high.
  initial begin : axi_master
    int cycle;
    bit aw_done;
    bit w_done;
    bit ar_done;
    bit b_done;
    bit r_done;
    bit aw_handshake;
    bit w_handshake;
    bit ar_handshake;
    bit b_handshake;
    bit r_handshake;
    axi_requests = 0;
    axi_completions = 0;
    forever begin
      wait (axi_requests != axi_completions);
      aw_done = (axi_kind == AXI_READ);
      w_done = aw_done;
      b_done = aw_done;
      ar_done = (axi_kind == AXI_WRITE);
      r_done = ar_done;
      cycle = 0;
      @(aclk_setup);
      while (!(b_done && r_done)) begin
        if (!aw_done && cycle == axi_aw_delay) begin
          s_axi_awvalid = 1'b1;
          s_axi_awaddr = axi_write_addr;
        end
        if (!w_done && cycle == axi_w_delay) begin
          s_axi_wvalid = 1'b1;
          s_axi_wdata = axi_write_data;
          s_axi_wstrb = axi_write_strb;
        end
        if (!ar_done && cycle == 0) begin
          s_axi_arvalid = 1'b1;
          s_axi_araddr = axi_read_addr;
        end
        s_axi_bready = aw_done && w_done && !b_done;
        s_axi_rready = ar_done && !r_done;
        if (axi_kind == AXI_WRITE_WITH_READ) begin
          s_axi_bready = !b_done;
          s_axi_rready = !r_done;
        end
        #0.001;
        if (s_axi_bvalid && !(aw_done && w_done)) begin
          fail_now($sformatf("bvalid raised before the write to %03h was accepted", axi_write_addr));
        end
        if (s_axi_rvalid && !ar_done) begin
          fail_now($sformatf("rvalid raised before the read of %03h was accepted", axi_read_addr));
        end
        aw_handshake = s_axi_awvalid && s_axi_awready;
        w_handshake = s_axi_wvalid && s_axi_wready;
        ar_handshake = s_axi_arvalid && s_axi_arready;
        b_handshake = s_axi_bvalid && s_axi_bready;
        r_handshake = s_axi_rvalid && s_axi_rready;
        if (b_handshake) begin
          axi_write_resp = s_axi_bresp;
        end
        if (r_handshake) begin
          axi_read_data = s_axi_rdata;
          axi_read_resp = s_axi_rresp;
        end
        @(aclk_setup);
        cycle++;
        if (aw_handshake) begin
          aw_done = 1;
          s_axi_awvalid = 1'b0;
        end
        if (w_handshake) begin
          w_done = 1;
          s_axi_wvalid = 1'b0;
        end
        if (ar_handshake) begin
          ar_done = 1;
          s_axi_arvalid = 1'b0;
        end
        if (b_handshake) begin
          b_done = 1;
        end
        if (r_handshake) begin
          r_done = 1;
        end
        if (cycle > AXI_WAIT_LIMIT) begin
          fail_now($sformatf("AXI access to %03h or %03h unfinished after %0d aclk cycles",
                             axi_write_addr, axi_read_addr, cycle));
        end
      end
      s_axi_bready = 1'b0;
      s_axi_rready = 1'b0;
      axi_completions++;
    end
  end

  // Register access with the response checked
  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hF);
    logic [1:0] resp;
    axi_write_timed(addr, data, strb, 0, 0, resp);
    check(resp == RESP_OKAY, $sformatf("write to %03h answered %0d, not OKAY", addr, resp));
    if (addr == REG_CONTROL) begin
      cfg_control = merge_strobes(cfg_control, data, strb) & 32'h0000000F;
    end
    if (addr == REG_TRACK_ENABLE) begin
      cfg_enable = merge_strobes(cfg_enable, data, strb);
    end
    if (addr >= REG_TRACK_OFFSET && addr < REG_TRACK_JOIN && addr[1:0] == 2'b00 && strb[0]) begin
      cfg_offset[(addr - REG_TRACK_OFFSET) >> 2] = data[7:0];
    end
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    axi_read(addr, data, resp);
    check(resp == RESP_OKAY, $sformatf("read of %03h answered %0d, not OKAY", addr, resp));
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected, input string name,
                            input logic [31:0] mask = 32'hFFFFFFFF);
    logic [31:0] data;
    reg_read(addr, data);
    check((data & mask) == (expected & mask),
          $sformatf("%s (%03h) reads %08h, expected %08h under mask %08h", name, addr, data, expected, mask));
  endtask

  function automatic logic [11:0] coef_addr(input int dir, input int track, input int tap_group, input int half);
    return REG_COEF + 12'(8 * ((dir << 7) | (track << 2) | tap_group) + 4 * half);
  endfunction
