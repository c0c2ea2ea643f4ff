# Common parts of the project checks

import argparse
import glob
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
NLDM = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM")
LEVELS = ("rdch_group", "rdch_top")
PARTITIONS = ("u_group0", "u_group1", "u_group2", "u_group3")


class CheckError(Exception):
    """An input that is missing or a report that can't be read."""


def results(level, name):
    return os.path.join(ROOT, "build", "flow", level, "results", "asap7", level, "base", name)


def parser(description):
    arguments = argparse.ArgumentParser(description=description)
    arguments.add_argument("--pending", help="pending list to update with this check's row")
    return arguments


def progress(text):
    print(text, flush=True)


def need_file(path, what):
    if not path or not os.path.isfile(path):
        raise CheckError(f"{what} not found: {path}")
    if os.path.getsize(path) == 0:
        raise CheckError(f"{what} is empty: {path}")
    return path


def liberty_files(corner):
    """The kit's cells at every threshold voltage, the SRAMs' views and the coefficient SRAM's only view."""
    kit = {"ss": "SS", "tt": "TT", "ff": "FF"}[corner]
    files = []
    for vt in ("L", "R", "SL"):
        for group, date in (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"),
                            ("SEQ", "220123"), ("SIMPLE", "211120")):
            matches = glob.glob(os.path.join(NLDM, f"asap7sc7p5t_{group}_{vt}VT_{kit}_nldm_{date}.lib*"))
            if len(matches) != 1:
                raise CheckError(f"expected one {group} {vt}VT {kit} Liberty file, found {len(matches)}")
            files.append(matches[0])
    files.append(need_file(os.path.join(ROOT, "views", f"sram_128x64_2clk_{corner}.lib"), "deskew SRAM Liberty"))
    files.append(need_file(os.path.join(NLDM, "fakeram_256x64.lib"), "coefficient SRAM Liberty"))
    return files


def tcl_list(items):
    return "{" + " ".join("{" + str(item) + "}" for item in items) + "}"


def run_tool(tool, settings, script, log, timeout, threads=1):
    """Run script in sta or openroad after setting the Tcl variables in settings; return the log text."""
    lines = [f"set {name} {tcl_list(value) if isinstance(value, (list, tuple)) else '{' + str(value) + '}'}"
             for name, value in settings.items()]
    lines.append(f"source {script}")
    os.makedirs(os.path.dirname(log), exist_ok=True)
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", dir=os.path.dirname(log), delete=False) as handle:
        handle.write("\n".join(lines) + "\n")
        runner = handle.name
    command = [tool, "-no_init", "-no_splash", "-threads", str(threads), "-exit", runner]
    try:
        with open(log, "w") as output:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout,
                                    cwd=ROOT).returncode
    except subprocess.TimeoutExpired:
        raise CheckError(f"{tool} timed out after {timeout} s, see {log}")
    except FileNotFoundError:
        raise CheckError(f"{tool} is not on PATH")
    finally:
        os.unlink(runner)
    text = open(log).read()
    if status != 0 or re.search(r"^(Error|\[ERROR)", text, re.M):
        first = next((line for line in text.splitlines() if line.startswith(("Error", "[ERROR"))), f"exit status {status}")
        raise CheckError(f"{tool} failed: {first} (see {log})")
    if "PROGRESS done" not in text:
        raise CheckError(f"{tool} stopped before the end of {os.path.basename(script)} (see {log})")
    unparsed = [line for line in text.splitlines() if line.startswith("UNPARSED")]
    if unparsed:
        raise CheckError(unparsed[0])
    return text


def figures(text):
    """FIGURE lines of a tool log as a dictionary of strings."""
    found = {}
    for line in text.splitlines():
        match = re.match(r"FIGURE (\S+) (.+)$", line)
        if match:
            found[match.group(1)] = match.group(2).strip()
    return found


def number(found, name, where):
    if name not in found:
        raise CheckError(f"{where}: no figure {name}")
    try:
        return float(found[name])
    except ValueError:
        raise CheckError(f"{where}: figure {name} is not a number: {found[name]}")


def update_pending(path, key, reason):
    """Replace this check's row in the pending list, or remove it when reason is None."""
    rows = open(path).read().splitlines() if os.path.exists(path) else []
    kept = [row for row in rows if not (row.split() and row.split()[0] == key)]
    if reason is not None:
        kept.append(f"{key:<26}{reason}")
    with open(path, "w") as handle:
        handle.write("\n".join(kept) + ("\n" if kept else ""))


def finish(name, passed, figure, pending=None):
    progress(f"CHECK {name} {'PASS' if passed else 'FAIL'} {figure}")
    if pending:
        reason = figure.split(" (misses: ", 1)[1].rstrip(")") if " (misses: " in figure else figure
        update_pending(pending, name, None if passed else reason)
    return 0 if passed else 1


def main(name, body, arguments):
    """Run body(options) -> (passed, figure); an input or report fault fails the check."""
    options = arguments.parse_args()
    try:
        passed, figure = body(options)
    except CheckError as fault:
        passed, figure = False, f"cannot run: {fault}"
    except Exception as fault:
        passed, figure = False, f"crashed: {type(fault).__name__}: {fault}"
    sys.exit(finish(name, passed, figure, options.pending))


def need_fresh(path, sources):
    """Fail on a file that is older than any of the inputs it was made from."""
    for source in sources:
        need_file(source, "input of " + os.path.basename(path))
        if os.path.getmtime(path) < os.path.getmtime(source):
            raise CheckError(f"{path} is older than {source}: run the flat timing again")


def read_arrivals(path, partitions, sources=()):
    """Register and partition clock pin arrivals written by flat timing, in ps.

    Returns {"registers": {instance: (group, early, late)}, "pins": {partition: (early, late)}},
    where group is the partition instance or "top".
    """
    need_file(path, "clock arrivals")
    need_fresh(path, sources)
    lines = open(path).read().splitlines()
    if not lines or lines[0] != "kind,pin,cell,early_ps,late_ps":
        raise CheckError(f"{path}: unexpected header {lines[0] if lines else '(empty)'}")
    registers = {}
    pins = {}
    for line_number, line in enumerate(lines[1:], start=2):
        fields = line.split(",")
        if len(fields) != 5:
            raise CheckError(f"{path} line {line_number}: expected 5 fields: {line}")
        kind, pin, cell, early, late = fields
        try:
            early, late = float(early), float(late)
        except ValueError:
            raise CheckError(f"{path} line {line_number}: arrival is not a number: {line}")
        instance = pin.rsplit("/", 1)[0]
        if kind == "register":
            group = next((name for name in partitions if instance.startswith(name + "/")), "top")
            registers[instance] = (group, early, late)
        elif kind == "partition_pin":
            pins[instance] = (early, late)
        else:
            raise CheckError(f"{path} line {line_number}: unknown kind {kind}")
    if not registers:
        raise CheckError(f"{path}: no register arrivals")
    for partition in partitions:
        if partition not in pins:
            raise CheckError(f"{path}: no clock pin arrival for {partition}")
        if not any(group == partition for group, _, _ in registers.values()):
            raise CheckError(f"{path}: no register arrivals inside {partition}")
    return {"registers": registers, "pins": pins}


def read_schedule(path):
    """Scheduled clock offsets: [(instance, target_ps, reason)]; the first line is the title."""
    need_file(path, "skew schedule")
    lines = open(path).read().splitlines()
    if len(lines) < 2 or not lines[0].startswith("#"):
        raise CheckError(f"{path}: the first line must be the title, starting with #")
    if [field.strip() for field in lines[1].split(",")] != ["instance", "target_ps", "reason"]:
        raise CheckError(f"{path}: the second line must be the header instance,target_ps,reason")
    rows = []
    for line_number, line in enumerate(lines[2:], start=3):
        if not line.strip():
            continue
        fields = line.split(",", 2)
        if len(fields) != 3:
            raise CheckError(f"{path} line {line_number}: expected instance,target_ps,reason: {line}")
        instance, target, reason = (field.strip() for field in fields)
        try:
            target = float(target)
        except ValueError:
            raise CheckError(f"{path} line {line_number}: target is not a number: {target}")
        if not instance or not reason:
            raise CheckError(f"{path} line {line_number}: every offset needs an instance and a reason")
        if instance in (row[0] for row in rows):
            raise CheckError(f"{path} line {line_number}: {instance} is listed twice")
        rows.append((instance, target, reason))
    return rows


def interface_registers(netlist, partition_liberty, top, partitions, out, timeout):
    """Top registers wired to a partition's timed pins through top logic only.

    Returns {register: {partition: side}}, where side is from_partition, to_partition or both.
    """
    output = os.path.join(out, "interface_registers.csv")
    settings = {
        "liberty_files": liberty_files("ss") + [need_file(partition_liberty, "partition timing view")],
        "netlist": need_file(netlist, "top netlist"),
        "top": top,
        "partitions": partitions,
        "output": output,
    }
    progress(f"finding the top registers at the partition pins in {netlist}")
    text = run_tool("sta", settings, os.path.join(os.path.dirname(__file__), "interface_registers.tcl"),
                    os.path.join(out, "interface_registers.log"), timeout)
    found = read_interface(output, partitions)
    rows = sum(len(sides) for sides in found.values())
    counted = int(number(figures(text), "interface_rows", "interface register session"))
    if rows != counted:
        raise CheckError(f"{output} holds {rows} rows, the session counted {counted}")
    return found


def read_interface(path, partitions):
    """Rows register,partition,side written by interface_registers.tcl, with every partition faced."""
    need_file(path, "interface registers")
    lines = open(path).read().splitlines()
    if not lines or lines[0] != "register,partition,side":
        raise CheckError(f"{path}: unexpected header {lines[0] if lines else '(empty)'}")
    found = {}
    for line_number, line in enumerate(lines[1:], start=2):
        fields = line.split(",")
        if len(fields) != 3 or fields[1] not in partitions or fields[2] not in ("from_partition", "to_partition", "both"):
            raise CheckError(f"{path} line {line_number}: expected register,partition,side: {line}")
        found.setdefault(fields[0], {})[fields[1]] = fields[2]
    for partition in partitions:
        if not any(partition in sides for sides in found.values()):
            raise CheckError(f"{path}: no top register faces {partition}")
    return found


PHYSICAL_CLASSES = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST")
PHYSICAL_PREFIXES = ("FILLER", "DECAP", "TAPCELL")


def census(database, out, level, timeout=1800):
    """Every instance of a database: [(instance, master, class, area_um2)], with the core area."""
    need_file(database, f"{level} database")
    output = os.path.join(out, f"census_{level}.csv")
    settings = {"database": database, "output": output}
    progress(f"census of {database}")
    text = run_tool("openroad", settings, os.path.join(os.path.dirname(__file__), "cell_census.tcl"),
                    os.path.join(out, f"census_{level}.log"), timeout)
    found = figures(text)
    if found.get("top") != level:
        raise CheckError(f"{database} holds {found.get('top')}, not {level}")
    lines = open(output).read().splitlines()
    if not lines or lines[0] != "instance,master,class,area_um2":
        raise CheckError(f"{output}: unexpected header")
    rows = []
    for line_number, line in enumerate(lines[1:], start=2):
        fields = line.rsplit(",", 3)
        if len(fields) != 4:
            raise CheckError(f"{output} line {line_number}: expected 4 fields: {line}")
        try:
            rows.append((fields[0], fields[1], fields[2], float(fields[3])))
        except ValueError:
            raise CheckError(f"{output} line {line_number}: area is not a number: {line}")
    if len(rows) != int(number(found, "instances", output)):
        raise CheckError(f"{output}: {len(rows)} rows, the session counted {found.get('instances')}")
    if not rows:
        raise CheckError(f"{database} holds no instances")
    return {"rows": rows, "core_area": number(found, "core_area_um2", output)}


def is_physical(master, lef_class):
    """Fill, decap and tap cells, which carry no logic."""
    return lef_class in PHYSICAL_CLASSES or master.startswith(PHYSICAL_PREFIXES)


def level_databases(options):
    databases = {"rdch_group": options.partition_odb, "rdch_top": options.top_odb}
    return {level: databases[level] for level in options.levels.split(",")}


def add_database_arguments(arguments, stage="6_final.odb"):
    arguments.add_argument("--partition-odb", default=results("rdch_group", stage))
    arguments.add_argument("--top-odb", default=results("rdch_top", stage))
    arguments.add_argument("--levels", default=",".join(LEVELS), help="levels to check, both by default")
