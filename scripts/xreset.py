#!/usr/bin/env python3
# Four-state reset simulation

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
KEY = "xreset_rdch_top"
BENCH = os.path.join(ROOT, "tb", "xreset", "rdch_xreset_tb.sv")
SRAM_MODEL = os.path.join(ROOT, "views", "sram_128x64_2clk.v")
KIT_CELL = re.compile(r"\b(\w+)_ASAP7_75t_(L|SL|R)\b")


class CheckError(Exception):
    pass


def say(message):
    print(message, flush=True)


def rtl_files(rtl_folder):
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    files = []
    for pattern in design["files"]:
        if rtl_folder:
            pattern = os.path.join(rtl_folder, os.path.basename(pattern))
        else:
            pattern = os.path.join(ROOT, pattern)
        found = sorted(glob.glob(pattern))
        if not found:
            raise CheckError(f"no RTL file matches {pattern}")
        files.extend(found)
    return files


def write_kit_wrappers(files, path, model_text):
    cells = set()
    for name in files:
        with open(name) as handle:
            cells.update(match.group(0) for match in KIT_CELL.finditer(handle.read()))
    with open(path, "w") as handle:
        handle.write("`timescale 1ns/1ps\n")
        for cell in sorted(cells):
            base = KIT_CELL.match(cell).group(1)
            model = f"{base}_ASAP7_75t_R"
            match = re.search(rf"^module\s+{model}\s*\(([^)]*)\);(.*?)^endmodule", model_text, re.M | re.S)
            if match is None:
                raise CheckError(f"no ASAP7 model for {cell}")
            if cell == model:
                continue
            ports = [port.strip() for port in match.group(1).split(",")]
            handle.write(f"\nmodule {cell} ({', '.join(ports)});\n")
            for kind, names in re.findall(r"^\s*(input|output)\s+([^;]+);", match.group(2), re.M):
                handle.write(f"    {kind} {names};\n")
            connections = ", ".join(f".{port}({port})" for port in ports)
            handle.write(f"    {model} base ({connections});\nendmodule\n")
    return sorted(cells)


def update_pending(path, failures):
    lines = []
    if os.path.exists(path):
        with open(path) as handle:
            lines = [line for line in handle.read().splitlines() if line.split()[:1] != [KEY]]
    if failures:
        summary = failures[0] if len(failures) == 1 else f"{len(failures)} misses, first {failures[0]}"
        lines.append(f"{KEY}  {summary}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + ("\n" if lines else ""))


def run(arguments):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set")
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} not found")
    platform = os.path.join(flow_home, "platforms", "asap7", "verilog")
    sequential_model = os.path.join(platform, "stdcell", "asap7sc7p5t_SEQ_RVT_TT_220101.v")
    coefficient_model = os.path.join(platform, "fakeram_256x64.v")
    for path in (BENCH, SRAM_MODEL, sequential_model, coefficient_model):
        if not os.path.isfile(path):
            raise CheckError(f"{path} not found")

    # Gather the sources
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    files = rtl_files(arguments.rtl)
    say(f"xreset: {len(files)} RTL files from {arguments.rtl or 'design.json'}")
    with open(sequential_model) as handle:
        model_text = handle.read()
    wrappers = os.path.join(work, "kit_cells.v")
    cells = write_kit_wrappers(files, wrappers, model_text)
    say(f"xreset: kit cells in the RTL: {', '.join(cells) or 'none'}, run on their RVT models")

    # Derive the coefficient SRAM model in the work folder. Icarus cannot parse its
    # edge-sensitive specify path, and its write ORs new data into the old word, so
    # both are removed, as the sign-off bench corrects the write too.
    with open(coefficient_model) as handle:
        text = handle.read()
    text, specify_count = re.subn(r"^\s*specify\b.*?^\s*endspecify\b", "", text, flags=re.M | re.S)
    text, write_count = re.subn(r"mem\[addr_in\] <= \(wd_in\) \| \(mem\[addr_in\]\);", "mem[addr_in] <= wd_in;", text)
    if specify_count != 1 or write_count != 1:
        raise CheckError(f"{coefficient_model} is not the model this script expects")
    coefficient_copy = os.path.join(work, "fakeram_256x64.v")
    with open(coefficient_copy, "w") as handle:
        handle.write(f"// Derived by scripts/xreset.py from {coefficient_model}\n" + text)

    # Compile, four-state, with no initialisation
    program = os.path.join(work, "xreset.vvp")
    command = ["iverilog", "-g2012", "-s", "rdch_xreset_tb", "-o", program, BENCH] + files + \
        [SRAM_MODEL, coefficient_copy, sequential_model, wrappers]
    with open(os.path.join(work, "xreset.cmd"), "w") as handle:
        handle.write(" ".join(command) + "\n")
    say("xreset: compiling with iverilog")
    compiled = subprocess.run(command, capture_output=True, text=True, timeout=arguments.timeout)
    output = compiled.stdout + compiled.stderr
    with open(os.path.join(work, "iverilog.log"), "w") as handle:
        handle.write(output)
    if compiled.returncode != 0:
        for line in output.splitlines()[:10]:
            say("  " + line)
        raise CheckError(f"iverilog failed, see {work}/iverilog.log")

    # Simulate and follow the bench
    say("xreset: simulating")
    started = time.time()
    verdict = None
    failures = []
    with open(os.path.join(work, "vvp.log"), "w") as log:
        process = subprocess.Popen(["vvp", "-n", program], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True, cwd=work)
        for line in process.stdout:
            log.write(line)
            line = line.rstrip()
            say("  " + line)
            if line.startswith("XRESET PASS") or line.startswith("XRESET FAIL"):
                verdict = line
            match = re.match(r"xreset: FAIL\s+(\S+)\s+unknown in (\d+) samples, first at ([\d.]+) ns", line)
            if match:
                failures.append(f"{match.group(1)} unknown from {match.group(3)} ns")
            if time.time() - started > arguments.timeout:
                process.kill()
                raise CheckError(f"simulation timed out after {arguments.timeout} s")
        process.wait()
    say(f"xreset: simulated in {time.time() - started:.0f} s")
    if verdict is None:
        raise CheckError("the bench gave no verdict")
    if verdict.startswith("XRESET FAIL") and not failures:
        failures.append(verdict[len("XRESET FAIL "):])
    if verdict.startswith("XRESET PASS") and process.returncode != 0:
        raise CheckError(f"vvp exited with {process.returncode}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of rdch_top")
    parser.add_argument("--rtl", help="folder holding the RTL files (default: as design.json lists them)")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "xreset"), help="output folder")
    parser.add_argument("--pending", help="pending list to update with this check's row")
    parser.add_argument("--timeout", type=int, default=600, help="time-out of each tool in seconds")
    arguments = parser.parse_args()

    try:
        failures = run(arguments)
    except (CheckError, OSError, subprocess.SubprocessError) as error:
        say(f"xreset: cannot run: {error}")
        failures = [f"cannot run: {error}"]
    if arguments.pending:
        update_pending(arguments.pending, failures)
        say(f"xreset: {'row written to' if failures else 'own row cleared in'} {arguments.pending}")
    if failures:
        say(f"XRESET CHECK FAIL: {'; '.join(failures)}")
        return 1
    say("XRESET CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
