#!/usr/bin/env python3
"""Equivalence proofs of the mutants that no bench run can catch.

The mutant check of `signoff` replaces a mutant that a proof shows to change
no output, but it proves on the whole level within about a minute. On the
mutants below its proof did not finish (rdch_top) or could not hold (rdch_group,
whose inputs it leaves free although the top drives them). The proofs here
take the module that holds the mutant and prove, unbounded and from a start of
zeros as the mutant check takes, either that the original and the mutant agree
at every output in every cycle (a miter), or a property of the original from
which that follows (a lemma). Where the argument needs what the top guarantees
or what another module does, it is a lemma of its own here, and each proof
says how the lemmas combine.

The mutant is written as a change of the RTL text, which the script finds
exactly once or stops; rtl/ itself is never written. Yosys builds the miter or
the property into an AIGER file, and ABC proves it with register
correspondence (&scorr) and then property-directed reachability (pdr).

Each proof also runs a control: a nearby change that does matter, which the
same miter or property must refute, so that no proof can pass by proving
nothing.

The survivors of the draws (signoff 1.6d) and their answers. The top's
numbers are those of the draw on the RTL with the converter reset's running
counts; the proof names keep the numbers of the earlier draw.

  rdch_top 4      bench run adc_reset +groups=03: a 400 ns reset of converter 3
  rdch_top 14     proof top13_sequencer_skipped
  rdch_top 91     proof top91_deskew_write_address
  rdch_top 95     proof top95_frame_shift, with the lemmas interp_ignores_sample_in_reset
                  and equalizer_reads_z_with_baud
  rdch_top 107    bench run registers: 25 turnarounds at every frame phase, then
                  both coefficient sets read back (a survivor of the draw at
                  commit 1f3828f, caught since)
  rdch_group 20   bench run stall: clk_core stopped for three converter words
  rdch_group 29   proof group29_pending_data, with the lemmas sequencer_request_data
                  and equalizer_reads_coef_data_with_load
  rdch_group 95   bench runs adc_reset: the words lost in the exchange after a
                  converter reset shorter than a converter cycle, or of one cycle
  rdch_group 104  bench run stall, as for 20

Usage: python3 tests/mutant_proofs/prove.py [--out DIR] [NAME ...]
Exit 0 when every proof passes and every control fails.
"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))

# The partition without its sample FIFO and with its clock gate as an enable.
# The FIFO, the only logic on adc_clk, becomes inputs (word_valid, word_data,
# word_lost, held) that may take any value in any cycle, which covers whatever
# the real FIFO can give. The datapath registers on clk_run become registers on
# clk_core that load when the gate's enable (run_clock_enable, or a test input)
# is high, which is what rdch_clock_gate's latch-based cell does: it latches its
# enable while the clock is low, and run_clock_enable is itself a register, so
# it is stable through that phase. The scan and test inputs are tied low, as
# the mutant check holds them ([[inserted]] in the signoff configurations) and
# as the integration notes require in functional mode.
GROUP_CUT = [
    ("rtl/rdch_group.v",
     """    output wire [4:0]  scan_out
);""",
     """    output wire [4:0]  scan_out,
    input  wire        proof_word_valid,
    input  wire [63:0] proof_word_data,
    input  wire [3:0]  proof_word_lost,
    input  wire        proof_held,
    input  wire        proof_clk_run,
    output wire        proof_run_enable
);"""),
    ("rtl/rdch_group.v",
     """    rdch_sample_fifo u_fifo (
        .adc_clk(adc_clk),
        .adc_rst_n(adc_rst_n),
        .adc_data(adc_data),
        .clk_core(clk_core),
        .core_rst(rst),
        .pop(pop),
        .word_valid(word_valid),
        .word_data(word_data),
        .word_lost(word_lost),
        .held(held)
    );""",
     """    assign word_valid = proof_word_valid;
    assign word_data = proof_word_data;
    assign word_lost = proof_word_lost;
    assign held = proof_held;"""),
    ("rtl/rdch_group.v",
     """    rdch_clock_gate u_run_gate (
        .clk(clk_core),
        .enable(run_clock_enable),
        .test_enable(scan_en | test_mode),
        .gclk(clk_run)
    );""",
     """    assign clk_run = proof_clk_run;
    assign proof_run_enable = run_clock_enable;"""),
]

GROUP_FILES = ["rtl/rdch_group.v", "rtl/rdch_interp.v", "rtl/rdch_equalizer.v", "rtl/rdch_agc.v",
               "rtl/rdch_ted.v", "rtl/rdch_loop_filter.v", "rtl/rdch_track_ring.v"]


def instance(module, ports, connect=None, parameters=""):
    """An instance u_dut of module with every port connected to the same name,
    except those given in connect."""
    connect = connect or {}
    pins = ",\n".join("        .%s(%s)" % (name, connect.get(name, name)) for _, _, name in ports)
    return "    %s %s u_dut (\n%s\n    );\n" % (module, parameters, pins)


def header(name, ports, extra=()):
    """A module header declaring ports (direction, width, name) and extra ones."""
    lines = ["    %s wire %s %s" % port for port in list(ports) + list(extra)]
    return "module %s (\n%s\n);\n" % (name, ",\n".join(lines))


def module_ports(path, name):
    """The ports of module name in path, as (direction, width, name)."""
    with open(os.path.join(ROOT, path)) as handle:
        text = handle.read()
    match = re.search(r"module\s+%s\b\s*(?:#\s*\(.*?\)\s*)?\((.*?)\);" % re.escape(name), text, re.S)
    ports = []
    for line in match.group(1).splitlines():
        found = re.match(r"\s*(input|output)\s+(?:wire|reg)?\s*(\[[^\]]*\])?\s*(\w+)", line)
        if found:
            ports.append((found.group(1), found.group(2) or "", found.group(3)))
    return ports


def group_ports():
    ports = module_ports("rtl/rdch_group.v", "rdch_group")
    return ports + [("input", "", "proof_word_valid"), ("input", "[63:0]", "proof_word_data"),
                    ("input", "[3:0]", "proof_word_lost"), ("input", "", "proof_held"),
                    ("input", "", "proof_clk_run"), ("output", "", "proof_run_enable")]


def group_wrapper(body, connect):
    """The cut partition {MODULE} as {NAME}, with scan_en and test_mode tied low,
    an environment in body, and every other port passed through."""
    ports = [port for port in group_ports() if port[2] not in ("scan_en", "test_mode")]
    connect = dict(connect, scan_en="1'b0", test_mode="1'b0")
    return header("{NAME}", ports) + body + instance("{MODULE}", group_ports(), connect) + "endmodule\n"


# The top's coefficient sequencer (rdch_coef_sequencer, through rdch_coef_store,
# wired straight to the partition's coef_req_* ports in rdch_top) changes
# request_data only on an edge that raises request_valid or that finds the
# core reset high (lemma sequencer_request_data). The sequencer takes core_rst
# directly, and rdch_top registers it once into group_reset_n for the
# partitions, so the partition sees new data only in a cycle in which
# coef_req_valid is high or its core_rst_n is low. This environment makes
# coef_req_data from a free input that it takes only in such cycles.
REQUEST_ENV = """
    reg [15:0] data_q;
    wire [15:0] coef_req_data_env = (coef_req_valid || !core_rst_n) ? coef_req_data : data_q;
    always @(posedge clk_core) data_q <= coef_req_data_env;
"""

DESKEW_WR_PINS = """
    // The deskew SRAM as it sees its write port: rdch_top connects
    // ram_write_enable[b] to the write enable of bank b of this partition's
    // deskew memory, and the address, mask and data to both banks. The macro's
    // model (views/sram_128x64_2clk.v) writes only on a wclk edge with wen high,
    // and then only the masked bits of the addressed word, so its contents
    // follow from the enables and, in a cycle that enables a bank, the address,
    // mask and data. In a cycle that enables neither, these read 0 here.
    wire written = |ram_write_enable;
    assign ram_write_address_written = written ? ram_write_address : 7'd0;
    assign ram_write_mask_written = written ? ram_write_mask : 64'd0;
    assign ram_write_data_written = written ? ram_write_data : 64'd0;
"""


def deskew_wr_wrapper():
    ports = module_ports("rtl/rdch_deskew_wr.v", "rdch_deskew_wr")
    hidden = ("ram_write_address", "ram_write_mask", "ram_write_data")
    shown = [port for port in ports if port[2] not in hidden]
    extra = [("output", width, name + "_written") for _, width, name in ports if name in hidden]
    wires = "".join("    wire %s %s;\n" % (width, name) for _, width, name in ports if name in hidden)
    return (header("{NAME}", shown, extra) + wires + instance("{MODULE}", ports) + DESKEW_WR_PINS
            + "endmodule\n")


SEQUENCER_PORTS = module_ports("rtl/rdch_coef_sequencer.v", "rdch_coef_sequencer")


def sequencer_wrapper(group, body=""):
    """The sequencer {MODULE} with the parameters of its instance for a group in
    rdch_coef_store (EQ_TAPS = 8 there)."""
    return (header("{NAME}", SEQUENCER_PORTS) + body
            + instance("{MODULE}", SEQUENCER_PORTS, parameters="#(.GROUP(%d), .TAPS(8))" % group)
            + "endmodule\n")


# Each group's sequencer, as rdch_coef_store instantiates it, with the property
# that request_data changes only on an edge that raises request_valid or finds
# rst high. The sequencers share their other inputs, which may take any value.
SEQUENCER_PROPERTY = """
module {NAME} (input clk, input rst, input start, input load_only, input direction,
               input [3:0] response_valid, input [3:0] response_error, input [15:0] response_data,
               input [3:0] ram_grant, input [3:0] ram_read_valid, input [63:0] ram_read_data);
    reg started = 1'b0;
    reg rst_q;
    always @(posedge clk) begin
        started <= 1'b1;
        rst_q <= rst;
    end
    wire [3:0] request_valid;
    wire [63:0] request_data;
    reg [63:0] data_q;
    always @(posedge clk) data_q <= request_data;
    genvar group;
    generate
        for (group = 0; group < 4; group = group + 1) begin : g_group
            {MODULE} #(.GROUP(group), .TAPS(8)) u_dut (
                .clk(clk), .rst(rst), .start(start), .load_only(load_only), .direction(direction),
                .finished(), .skipped(), .request_valid(request_valid[group]), .request_write(),
                .request_track(), .request_tap(), .request_data(request_data[16*group +: 16]),
                .response_valid(response_valid[group]), .response_error(response_error[group]),
                .response_data(response_data), .ram_request(), .ram_write(), .ram_address(),
                .ram_write_data(), .ram_grant(ram_grant[group]), .ram_read_valid(ram_read_valid[group]),
                .ram_read_data(ram_read_data));
            always @* if (started && request_data[16*group +: 16] != data_q[16*group +: 16])
                assert (request_valid[group] || rst_q);
        end
    endgenerate
endmodule
"""

INTERP_PORTS = module_ports("rtl/rdch_interp.v", "rdch_interp")
EQUALIZER_PORTS = module_ports("rtl/rdch_equalizer.v", "rdch_equalizer")

# The interpolator's outputs as the equalizer reads them: baud_s3 in every
# cycle, and z_on_s4 and z_half_s4 only in a cycle after an edge at which
# baud_s3 was high outside reset, where rdch_equalizer's own baud_s4 is high
# (it reads them only through newest_line = baud_s4 ? z_s4 : newest_s4; lemma
# equalizer_reads_z_with_baud). Elsewhere they read 0 here.
INTERP_AS_READ = """
    reg baud_s4;
    always @(posedge clk) baud_s4 <= rst ? 1'b0 : baud_s3;
    assign z_on_read = baud_s4 ? z_on_s4 : 13'd0;
    assign z_half_read = baud_s4 ? z_half_s4 : 13'd0;
"""


def equalizer_wrapper(connect, body=""):
    return (header("{NAME}", EQUALIZER_PORTS) + body
            + instance("{MODULE}", EQUALIZER_PORTS, connect, "#(.EQ_TAPS(8))") + "endmodule\n")


PROOFS = [
    {
        "name": "top13_sequencer_skipped",
        "mutant": "rdch_top mutant 14 (all): rtl/rdch_coef_sequencer.v:142, "
                  "u_coef_store.g_sequencer[1].u_sequencer.skipped_flag stuck at 0 in "
                  "'if (response_error) begin'",
        "why": "skipped_flag is set only on the edge that returns the sequencer to STATE_IDLE and "
               "cleared on the edge that leaves it, so it is 0 whenever the sequencer waits in "
               "STATE_LOAD_WAIT, where the mutant keeps 0 in place of its value on a good response. "
               "Miter of the sequencer as g_sequencer[1] instantiates it.",
        "kind": "miter",
        "files": ["rtl/rdch_coef_sequencer.v"],
        "top": "rdch_coef_sequencer",
        "wrapper": sequencer_wrapper(1),
        # The mutant check's netlist gives skipped_flag <= response_error for a response
        # in STATE_LOAD_WAIT, where the RTL gives skipped_flag | response_error.
        "gate_edits": [("rtl/rdch_coef_sequencer.v",
                        """                STATE_LOAD_WAIT: begin
                    if (response_valid) begin
""",
                        """                STATE_LOAD_WAIT: begin
                    if (response_valid) begin
                        skipped_flag <= 1'b0;
""")],
        # Control: a refused load no longer marks the partition skipped.
        "control": [("rtl/rdch_coef_sequencer.v",
                     """                        if (response_error) begin
                            skipped_flag <= 1'b1;
                            state <= STATE_IDLE;
                        end else if (!last_tap) begin""",
                     """                        if (response_error) begin
                            skipped_flag <= 1'b0;
                            state <= STATE_IDLE;
                        end else if (!last_tap) begin""")],
    },
    {
        "name": "top91_deskew_write_address",
        "mutant": "rdch_top mutant 91 (control): rtl/rdch_deskew_wr.v:157, u_deskew_wr1.writing stuck "
                  "at 1 as the condition of 'if (writing) begin', in the logic of write_address",
        "why": "write_address reaches only the address pins of the partition's two deskew SRAM banks "
               "(rdch_top), and write_enable, which enables them, is high only in the cycle after an "
               "edge at which writing was high, when the mutant loads the same row3 as the RTL; in "
               "every other cycle the SRAM ignores the address. Miter of rdch_deskew_wr with its "
               "write port as the SRAM sees it.",
        "kind": "miter",
        "files": ["rtl/rdch_deskew_wr.v"],
        "top": "rdch_deskew_wr",
        "wrapper": deskew_wr_wrapper(),
        "gate_edits": [("rtl/rdch_deskew_wr.v",
                        """            if (writing) begin
                write_address <= row3[6:0];
                write_lane <= 8'd1 << track3;
            end""",
                        """            write_address <= row3[6:0];
            if (writing) begin
                write_lane <= 8'd1 << track3;
            end""")],
        # Control: the address loads only for writes to bank 0, so a write to bank 1 takes a stale one.
        "control": [("rtl/rdch_deskew_wr.v",
                     """            if (writing) begin
                write_address <= row3[6:0];
                write_lane <= 8'd1 << track3;
            end""",
                     """            if (writing && !row3[7]) begin
                write_address <= row3[6:0];
            end
            if (writing) begin
                write_lane <= 8'd1 << track3;
            end""")],
    },
    {
        "name": "sequencer_request_data",
        "mutant": "lemma for group29: the top's sequencer changes request_data only on an edge that "
                  "raises request_valid or that finds rst high",
        "why": "request_data_value loads only in STATE_LOAD_ASK, whose edge also raises "
               "request_valid_value unless rst is high. Shown for the sequencer of every group.",
        "kind": "property",
        "files": ["rtl/rdch_coef_sequencer.v"],
        "top": "rdch_coef_sequencer",
        "wrapper": SEQUENCER_PROPERTY,
        # Control: the data register also loads in STATE_LOAD_DATA, a cycle before the request.
        "control": [("rtl/rdch_coef_sequencer.v",
                     """        if (state == STATE_LOAD_ASK) begin
            request_data_value <= buffer[16*tap[1:0] +: 16];""",
                     """        if (state == STATE_LOAD_ASK || state == STATE_LOAD_DATA) begin
            request_data_value <= buffer[16*tap[1:0] +: 16];""")],
    },
    {
        "name": "group29_pending_data",
        "mutant": "rdch_group mutant 29 (all): rtl/rdch_group.v:207, req_valid_q stuck at 1 as the "
                  "condition of 'if (req_valid_q) begin', in the logic of pending_data",
        "why": "pending_data goes only to the equalizer's coef_data, which the equalizer reads only "
               "with coef_load (lemma equalizer_reads_coef_data_with_load), and coef_load, which the "
               "mutant leaves alone, is high only while a request is pending; the top's sequencer "
               "holds coef_req_data from its request until its next one or a core reset (lemma "
               "sequencer_request_data), so the mutant's pending_data, req_data_q of the cycle "
               "before, equals the one taken with the request whenever coef_load is high. Property "
               "of the partition in the environment that the top gives. (The same mutant in "
               "u_group1 of rdch_top, number 105 there, was proved by the mutant check itself.)",
        "kind": "property",
        "files": GROUP_FILES,
        "top": "rdch_group",
        "group_cut": True,
        "wrapper": group_wrapper(REQUEST_ENV, {"coef_req_data": "coef_req_data_env"}),
        "edits": [("rtl/rdch_group.v",
                   """    // Read the coefficient the cycle after write-back""",
                   """    // The mutant's pending_data, which loads in every cycle
    reg [15:0] proof_pending_data_mutant;
    always @(posedge clk_core) proof_pending_data_mutant <= req_data_q;
    always @* if (coef_load) assert (pending_data == proof_pending_data_mutant);

    // Read the coefficient the cycle after write-back""")],
        # Control: pending_tap also loads in every cycle, and the sequencer moves its tap on
        # before its next request.
        "control": [("rtl/rdch_group.v",
                     """    always @* if (coef_load) assert (pending_data == proof_pending_data_mutant);""",
                     """    reg [3:0] proof_pending_tap_mutant;
    always @(posedge clk_core) proof_pending_tap_mutant <= req_tap_q;
    always @* if (coef_load) assert (pending_tap == proof_pending_tap_mutant);""")],
    },
    {
        "name": "equalizer_reads_coef_data_with_load",
        "mutant": "lemma for group29: rdch_equalizer reads coef_data only in a cycle with coef_load high",
        "why": "coef_data reaches the coefficients only through load_hit = coef_load & (coef_tap == TAP). "
               "Miter of the equalizer against itself with coef_data zeroed whenever coef_load is low.",
        "kind": "miter",
        "files": ["rtl/rdch_equalizer.v", "rtl/rdch_track_ring.v"],
        "top": "rdch_equalizer",
        "gold_wrapper": equalizer_wrapper({}),
        "wrapper": equalizer_wrapper({"coef_data": "coef_load ? coef_data : 16'd0"}),
        # Control: coef_data zeroed whenever coef_tap is not 0.
        "control_wrapper": equalizer_wrapper({"coef_data": "coef_tap == 4'd0 ? coef_data : 16'd0"}),
    },
    {
        "name": "top95_frame_shift",
        "mutant": "rdch_top mutant 95 (control): rtl/rdch_group.v:151, u_group0.run stuck at 1 as the "
                  "condition of 'frame <= {8'd0, frame[63:8]};', in the logic of frame",
        "why": "frame goes only to the interpolator's sample, which the gated datapath clock takes on "
               "an edge in whose cycle run_clock_enable is high. In such a cycle run is high, where "
               "the mutant's frame is the RTL's, or rst_run is high, which makes the edge a reset "
               "edge of the datapath; the interpolator gives the same outputs as the equalizer reads "
               "them whatever its sample on a reset edge (lemma interp_ignores_sample_in_reset), and "
               "the equalizer reads nothing else of them (lemma equalizer_reads_z_with_baud), so "
               "nothing that the datapath gives changes. Property of the partition.",
        "kind": "property",
        "files": GROUP_FILES,
        "top": "rdch_group",
        "group_cut": True,
        "wrapper": group_wrapper("", {}),
        "edits": [("rtl/rdch_group.v",
                   """    // Count lost converter words""",
                   """    // The mutant's frame, which shifts in every cycle without a pop
    reg [63:0] proof_frame_mutant;
    always @(posedge clk_core) begin
        if (pop) begin
            proof_frame_mutant <= word_data;
        end else begin
            proof_frame_mutant <= {8'd0, proof_frame_mutant[63:8]};
        end
    end
    always @* if (run_clock_enable && !rst_run) assert (frame[7:0] == proof_frame_mutant[7:0]);

    // Count lost converter words""")],
        # Control: the same on every edge of the datapath clock, reset edges too.
        "control": [("rtl/rdch_group.v",
                     """    always @* if (run_clock_enable && !rst_run) assert (frame[7:0] == proof_frame_mutant[7:0]);""",
                     """    always @* if (run_clock_enable) assert (frame[7:0] == proof_frame_mutant[7:0]);""")],
    },
    {
        "name": "interp_ignores_sample_in_reset",
        "mutant": "lemma for top95: rdch_interp gives the same baud_s3, and the same z_on_s4 and "
                  "z_half_s4 where the equalizer reads them, whatever its sample on an edge with rst high",
        "why": "on a reset edge the history ring, the integer phase ring and the window registers "
               "clear; the sample still reaches coef_s1 and through it the Horner stages, which have "
               "no reset, but baud_s1 clears with them, and each stage holds values of that sample "
               "only while its baud flag is low. Shown by x-propagation: the interpolator takes an "
               "unknown sample (x) on every reset edge, Yosys's xprop encodes where an x can reach "
               "with two-valued logic, pessimistically, and the proof is that no x reaches baud_s3 "
               "or the outputs as the equalizer reads them.",
        "kind": "xprop",
        "files": ["rtl/rdch_interp.v", "rtl/rdch_track_ring.v"],
        "top": "rdch_interp",
        "wrapper": header("{NAME}", INTERP_PORTS[:4]
                          + [("output", "", "baud_s3"), ("output", "[12:0]", "z_on_read"),
                             ("output", "[12:0]", "z_half_read")])
                   + "    wire [12:0] z_on_s4;\n    wire [12:0] z_half_s4;\n"
                   + INTERP_AS_READ.replace("    reg baud_s4;", "    reg baud_s4 = 1'b0;")
                   + instance("{MODULE}", INTERP_PORTS, {"sample": "rst ? 8'bxxxxxxxx : sample"})
                   + "endmodule\n",
        "outer": """
module {NAME} (input clk, input rst, input [7:0] sample, input [23:0] phase);
    wire baud_d, baud_x;
    wire [12:0] z_on_d, z_on_x, z_half_d, z_half_x;
    {MODULE} u_dut (.clk(clk), .rst(rst), .sample(sample), .phase(phase),
        .baud_s3_d(baud_d), .baud_s3_x(baud_x), .z_on_read_d(z_on_d), .z_on_read_x(z_on_x),
        .z_half_read_d(z_half_d), .z_half_read_x(z_half_x));
    always @* assert (!baud_x && z_on_x == 13'd0 && z_half_x == 13'd0);
endmodule
""",
        # Control: an unknown sample on the edge after a reset edge too.
        "control_wrapper_edits": [("rst ? 8'bxxxxxxxx : sample",
                                   "(rst || rst_q) ? 8'bxxxxxxxx : sample"),
                                  ("    reg baud_s4 = 1'b0;",
                                   "    reg rst_q = 1'b0;\n    always @(posedge clk) rst_q <= rst;\n"
                                   "    reg baud_s4 = 1'b0;")],
    },
    {
        "name": "equalizer_reads_z_with_baud",
        "mutant": "lemma for top95: rdch_equalizer reads z_on_s4 and z_half_s4 only in a cycle after an "
                  "edge at which baud_s3 was high outside reset",
        "why": "they reach the delay lines and the taps only through newest_line = baud_s4 ? z_s4 : "
               "newest_s4. Miter of the equalizer against itself with them zeroed in every other cycle.",
        "kind": "miter",
        "files": ["rtl/rdch_equalizer.v", "rtl/rdch_track_ring.v"],
        "top": "rdch_equalizer",
        "gold_wrapper": equalizer_wrapper({}),
        "wrapper": equalizer_wrapper({"z_on_s4": "baud_s4 ? z_on_s4 : 13'd0",
                                      "z_half_s4": "baud_s4 ? z_half_s4 : 13'd0"},
                                     "    reg baud_s4;\n    always @(posedge clk) baud_s4 <= rst ? 1'b0 : baud_s3;\n"),
        # Control: zeroed in every cycle without baud_s3 at the pins.
        "control_wrapper": equalizer_wrapper({"z_on_s4": "baud_s3 ? z_on_s4 : 13'd0",
                                              "z_half_s4": "baud_s3 ? z_half_s4 : 13'd0"}),
    },
]


def apply_edits(text, edits, path):
    for edit_path, old, new in edits:
        if edit_path != path:
            continue
        count = text.count(old)
        if count != 1:
            raise SystemExit("%s: the text to change occurs %d times, not once:\n%s" % (path, count, old))
        text = text.replace(old, new)
    return text


def write_side(proof, side, edits, work):
    """Write one side's sources with every module renamed NAME_side; return the
    files and the side's module (its wrapper when the proof has one)."""
    texts = {}
    names = []
    for path in proof["files"]:
        with open(os.path.join(ROOT, path)) as handle:
            text = handle.read()
        names += re.findall(r"^\s*module\s+(\w+)", text, re.M)
        if proof.get("group_cut"):
            text = apply_edits(text, GROUP_CUT, path)
        texts[path] = apply_edits(text, edits, path)
    for path, _, _ in edits:
        if path not in texts:
            raise SystemExit("%s: an edit names %s, which the proof does not read" % (proof["name"], path))
    files = []
    for path, text in texts.items():
        for name in names:
            text = re.sub(r"\b%s\b" % re.escape(name), "%s_%s" % (name, side), text)
        out = os.path.join(work, "%s_%s" % (side, os.path.basename(path)))
        with open(out, "w") as handle:
            handle.write(text)
        files.append(out)
    return files, "%s_%s" % (proof["top"], side)


def write_wrapper(template, side, module, work):
    name = "%s_wrapped" % side
    out = os.path.join(work, "%s_wrapper.sv" % side)
    with open(out, "w") as handle:
        handle.write(template.replace("{NAME}", name).replace("{MODULE}", module))
    return out, name


# Registers on the gated clock load on its enable instead (see GROUP_CUT)
GATE_ENABLE = r"""
import re, sys
text = open(sys.argv[1]).read()
out = []
changed = 0
for block in re.split(r"(?m)^(?=  cell )", text):
    if block.startswith("  cell $dff ") and re.search(r"connect \\CLK \\proof_clk_run\n", block):
        block = block.replace("  cell $dff ", "  cell $dffe ", 1)
        block = re.sub(r"(    parameter \\CLK_POLARITY [^\n]*\n)", r"\1    parameter \\EN_POLARITY 1'1\n",
                       block, count=1)
        block = block.replace("connect \\CLK \\proof_clk_run\n",
                              "connect \\CLK \\clk_core\n    connect \\EN \\proof_run_enable\n", 1)
        changed += 1
    out.append(block)
text = "".join(out)
left = re.findall(r"connect \\[A-Z_]+ \\proof_clk_run\n", text)
if left or changed == 0:
    sys.exit("gate to enable: %d registers changed, %d connections to proof_clk_run left" % (changed, len(left)))
open(sys.argv[2], "w").write(text)
print("gate to enable: %d registers of the gated clock load on its enable" % changed)
"""

AIGER = """hierarchy -top {TOP}
flatten
chformal -lower
opt_clean
techmap
opt -fast
dffunmap
aigmap
opt_clean
setundef -zero
setundef -zero -init
write_aiger -zinit proof.aig
"""


def yosys(script_name, body, work, what):
    with open(os.path.join(work, script_name), "w") as handle:
        handle.write(body)
    log = script_name.replace(".ys", ".log")
    with open(os.path.join(work, log + ".out"), "w") as handle:
        code = subprocess.run(["yosys", "-q", "-l", log, "-s", script_name], cwd=work,
                              stdout=handle, stderr=subprocess.STDOUT).returncode
    if code:
        raise SystemExit("%s: yosys failed, see %s" % (what, os.path.join(work, log)))


def prepare(proof, kind, work):
    """Build work/proof.aig: the miter or the property, with the control's
    change when kind is 'control'."""
    os.makedirs(work, exist_ok=True)
    control = kind == "control"
    reads = []
    if proof["kind"] == "miter":
        gold_files, gold = write_side(proof, "gold", [], work)
        gate_edits = proof.get("control", []) if control else proof.get("gate_edits", [])
        gate_files, gate = write_side(proof, "gate", gate_edits, work)
        gate_template = proof.get("control_wrapper") if control and "control_wrapper" in proof \
            else proof.get("wrapper")
        gold_template = proof.get("gold_wrapper", proof.get("wrapper"))
        wrappers = []
        if gold_template:
            path, gold = write_wrapper(gold_template, "gold", gold, work)
            wrappers.append(path)
        if gate_template:
            path, gate = write_wrapper(gate_template, "gate", gate, work)
            wrappers.append(path)
        reads = gold_files + gate_files
    elif proof["kind"] == "xprop":
        files, module = write_side(proof, "gold", proof.get("edits", []), work)
        template = proof["wrapper"]
        for old, new in (proof.get("control_wrapper_edits", []) if control else []):
            if template.count(old) != 1:
                raise SystemExit("%s: the wrapper text to change occurs %d times" % (proof["name"],
                                                                                 template.count(old)))
            template = template.replace(old, new)
        path, module = write_wrapper(template, "gold", module, work)
        outer = os.path.join(work, "outer.sv")
        with open(outer, "w") as handle:
            handle.write(proof["outer"].replace("{NAME}", "outer").replace("{MODULE}", module))
        # The module starts from zeros; the wrapper's x constant must stay
        body = "".join("read_verilog -sv %s\n" % os.path.basename(name) for name in files)
        body += ("hierarchy -top %s_gold\nproc\nflatten\nmemory -nomap\nmemory_map\nopt_clean\n"
                 "setundef -zero -init\nread_verilog -sv %s\nhierarchy -top %s\nproc\nflatten\n"
                 "opt_clean\nxprop -split-outputs -assume-def-inputs\nopt_clean\nread_verilog -formal outer.sv\n"
                 "hierarchy -top outer\nproc\n" % (proof["top"], os.path.basename(path), module))
        yosys("build.ys", body + AIGER.replace("{TOP}", "outer"), work, proof["name"])
        return
    else:
        edits = proof.get("edits", []) + (proof.get("control", []) if control else [])
        files, module = write_side(proof, "gold", edits, work)
        wrappers = []
        if proof.get("wrapper"):
            template = proof["wrapper"]
            for old, new in (proof.get("control_wrapper_edits", []) if control else []):
                if template.count(old) != 1:
                    raise SystemExit("%s: the wrapper text to change occurs %d times" % (proof["name"],
                                                                                     template.count(old)))
                template = template.replace(old, new)
            path, module = write_wrapper(template, "gold", module, work)
            wrappers.append(path)
        reads = files
    body = "".join("read_verilog -sv %s\n" % os.path.basename(path) for path in reads)
    body += "".join("read_verilog -formal %s\n" % os.path.basename(path) for path in wrappers)
    body += "hierarchy -check\nproc\nflatten\nmemory -nomap\nmemory_map\nopt_clean\n"
    if proof.get("group_cut"):
        yosys("read.ys", body + "write_rtlil sides.il\n", work, proof["name"])
        with open(os.path.join(work, "gate_enable.py"), "w") as handle:
            handle.write(GATE_ENABLE)
        with open(os.path.join(work, "gate_enable.log"), "w") as handle:
            code = subprocess.run([sys.executable, "gate_enable.py", "sides.il", "sides_enabled.il"], cwd=work,
                                  stdout=handle, stderr=subprocess.STDOUT).returncode
        if code:
            raise SystemExit("%s: the gated clock could not be made an enable, see %s/gate_enable.log"
                             % (proof["name"], work))
        body = "read_rtlil sides_enabled.il\n"
    if proof["kind"] == "miter":
        body += "miter -equiv -flatten -make_assert %s %s miter\n" % (gold, gate)
        top = "miter"
    else:
        # Only the assertions are properties: the outputs become plain wires
        top = module
        body += "delete -port %s/o:*\n" % top
    yosys("build.ys", body + AIGER.replace("{TOP}", top), work, proof["name"])


ABC_PROOF = [
    # register correspondence, then property-directed reachability
    "read_aiger proof.aig; print_stats; strash; &get; &lcorr; &scl; &scorr; &put; print_stats; pdr -T {T}",
    # pdr alone, for a property that the correspondence leaves constant
    "read_aiger proof.aig; print_stats; strash; pdr -T {T}",
]
ABC_CONTROL = ["read_aiger proof.aig; print_stats; strash; bmc3 -F 60 -T {T}"] + ABC_PROOF


def abc(work, commands, timeout):
    """Run ABC commands on work/proof.aig: PASS, FAIL or UNKNOWN."""
    with open(os.path.join(work, "abc.log"), "a") as handle:
        handle.write("yosys-abc -c '%s'\n" % commands)
        handle.flush()
        try:
            subprocess.run(["yosys-abc", "-c", commands], cwd=work, stdout=handle, stderr=subprocess.STDOUT,
                           timeout=timeout + 60)
        except subprocess.TimeoutExpired:
            return "UNKNOWN"
    with open(os.path.join(work, "abc.log")) as handle:
        text = handle.read().split("yosys-abc -c")[-1]
    if "Property proved" in text:
        return "PASS"
    if re.search(r"was asserted in frame|[Cc]ounter-?example|failed in frame", text):
        return "FAIL"
    return "UNKNOWN"


def prove(proof, kind, work, timeout):
    """Prove the proof, or refute the control: PASS, FAIL or UNKNOWN, and seconds."""
    start = time.time()
    status = "UNKNOWN"
    for commands in (ABC_PROOF if kind == "proof" else ABC_CONTROL):
        left = timeout - (time.time() - start)
        if left < 10:
            break
        status = abc(work, commands.replace("{T}", str(int(left))), left)
        if status != "UNKNOWN":
            break
    return status, time.time() - start


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "mutant_proofs"))
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each ABC run")
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()
    chosen = [proof for proof in PROOFS if not args.names or proof["name"] in args.names]
    if not chosen:
        raise SystemExit("no proof named %s" % " ".join(args.names))
    failed = []
    for proof in chosen:
        print("%s\n  %s\n  why: %s" % (proof["name"], proof["mutant"], proof["why"]), flush=True)
        for kind, wanted in (("proof", "PASS"), ("control", "FAIL")):
            work = os.path.join(args.out, proof["name"], kind)
            shutil.rmtree(work, ignore_errors=True)
            prepare(proof, kind, work)
            status, seconds = prove(proof, kind, work, args.timeout)
            ok = status == wanted
            print("  %-7s %-4s in %5.1f s (%s)" % (kind, status, seconds,
                                                  "as it must" if ok else "expected %s, see %s" % (wanted, work)),
                  flush=True)
            if not ok:
                failed.append("%s %s" % (proof["name"], kind))
    if failed:
        print("mutant proofs failed: %s" % ", ".join(failed))
        return 1
    print("mutant proofs: %d proved, each control refuted" % len(chosen))
    return 0


if __name__ == "__main__":
    sys.exit(main())
