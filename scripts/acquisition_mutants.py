#!/usr/bin/env python3
"""Acquisition mutants"""

import argparse
import json
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PATCHED = ROOT / "build" / "eco" / "acquisition" / "rtl"
MUTANTS = ROOT / "tests" / "cases" / "acquisition_mutants"
WORK = ROOT / "build" / "eco" / "acquisition" / "mutants"
DESIGN = ROOT / "designs" / "rdch_top_acquisition.json"
CONFIG = ROOT / "signoff" / "rdch_top_acquisition.toml"
RUN = "+test=acquisition"


def prepare(name, patch):
    # Copy the patched RTL, apply the mutant and point a design and a configuration at it
    folder = WORK / name
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(PATCHED, folder / "rtl")
    if patch is not None:
        done = subprocess.run(["patch", "-p1", "--no-backup-if-mismatch", "--quiet", "-i", str(patch)],
                              cwd=folder, capture_output=True, text=True)
        if done.returncode:
            raise RuntimeError(f"{patch.name} does not apply: {done.stdout.strip()} {done.stderr.strip()}")

    design = json.loads(DESIGN.read_text())
    design["files"] = [str((folder / "rtl").relative_to(ROOT) / "*.v")]
    design["bench"]["plusargs"] = [RUN]
    (folder / "design.json").write_text(json.dumps(design, indent=2) + "\n")

    config = CONFIG.read_text().replace(f'design = "{DESIGN.relative_to(ROOT)}"',
                                        f'design = "{(folder / "design.json").relative_to(ROOT)}"')
    if str(folder.relative_to(ROOT)) not in config:
        raise RuntimeError(f"{CONFIG.relative_to(ROOT)} names no design to replace")
    (folder / f"rdch_top_{name}.toml").write_text(config)
    return folder / f"rdch_top_{name}.toml"


def bench(name, config, cores):
    # The acquisition run alone; a build that fails is no verdict
    out = ROOT / "build" / "signoff" / f"mut_acq_{name}"
    subprocess.run(["signoff", "run", str(config.relative_to(ROOT)), "--only", "bench", "--out",
                    str(out.relative_to(ROOT)), "-j", str(cores)], cwd=ROOT, capture_output=True, text=True)
    report = out / "report.json"
    if not report.exists():
        return "error", f"no report in {out.relative_to(ROOT)}"
    check = json.loads(report.read_text())["checks"].get("bench", {})
    items = [item for item in check.get("items", []) if item["name"] == "run/" + RUN[1:]]
    if not items:
        notes = "; ".join(check.get("notes", [])) or check.get("text", "")
        return "error", f"the run did not start ({check.get('status')}): {notes}"[:300]
    return ("passed" if items[0]["status"] == "pass" else "failed"), items[0]["text"][:200]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patches", nargs="*", type=Path, help="mutant patches (default: every one in "
                        f"{MUTANTS.relative_to(ROOT)})")
    parser.add_argument("--jobs", type=int, default=3, help="mutants at a time, two cores each")
    options = parser.parse_args()
    patches = [path.resolve() for path in options.patches] or sorted(MUTANTS.glob("*.patch"))
    if not patches:
        print(f"no patches in {MUTANTS.relative_to(ROOT)}")
        return 1

    # The patched copy comes from make, and the run must pass on it unchanged
    subprocess.run(["make", "-s", "eco-rtl"], cwd=ROOT, check=True)
    started = time.time()
    jobs = [("baseline", None)] + [(path.stem, path) for path in patches]
    print(f"{len(jobs) - 1} mutants and the unmutated copy, {options.jobs} at a time", flush=True)

    def one(job):
        name, patch = job
        try:
            config = prepare(name, patch)
        except RuntimeError as error:
            return name, "error", str(error)
        verdict, text = bench(name, config, 2)
        print(f"[{time.time() - started:6.0f} s] {name}: {verdict}, {text}", flush=True)
        return name, verdict, text

    with ThreadPoolExecutor(max_workers=options.jobs) as pool:
        results = list(pool.map(one, jobs))

    # Report
    failed = False
    print()
    for name, verdict, text in results:
        if name == "baseline":
            ok = verdict == "passed"
            label = "passes unmutated" if ok else f"FAILS UNMUTATED ({verdict})"
        else:
            ok = verdict == "failed"
            label = "caught" if ok else ("SURVIVED" if verdict == "passed" else "NO VERDICT")
        failed = failed or not ok
        print(f"{name:36s} {label}")
    caught = sum(1 for name, verdict, _ in results if name != "baseline" and verdict == "failed")
    print(f"{caught} of {len(results) - 1} mutants caught in {time.time() - started:.0f} s")
    print("MUTANTS FAIL" if failed else "MUTANTS PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
