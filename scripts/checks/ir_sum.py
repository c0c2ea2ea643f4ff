#!/usr/bin/env python3
# Static IR drop of both levels added per rail

import json
import os
import re

import common
from common import CheckError

PERCENT = re.compile(r"([-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?)\s*%")


def rail_item(items, rail):
    """The drop of one net, from the ir check's item drop/NET, whose text gives it as a percentage."""
    matches = [item for item in items if item.get("name") == f"drop/{rail}"]
    if not matches:
        return None
    if len(matches) > 1:
        raise CheckError(f"more than one item drop/{rail}")
    item = matches[0]
    if item.get("status") not in ("pass", "fail"):
        raise CheckError(f"item drop/{rail} ended as {item.get('status')}: {item.get('text')}")
    percents = PERCENT.findall(str(item.get("text", "")))
    if len(percents) != 1:
        raise CheckError(f"item drop/{rail}: expected one percentage in '{item.get('text')}'")
    return float(percents[0])


def level_drops(path, rails):
    common.need_file(path, "signoff report")
    try:
        report = json.load(open(path))
    except ValueError as fault:
        raise CheckError(f"{path} is not JSON: {fault}")
    if "ir" in report.get("not_run", []):
        raise CheckError(f"{path}: the ir check was not run")
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict):
        raise CheckError(f"{path}: no ir check")
    if check.get("status") not in ("pass", "fail"):
        raise CheckError(f"{path}: the ir check ended as {check.get('status')}")
    drops = {}
    for rail in rails:
        found = rail_item(check.get("items", []), rail)
        if found is None:
            items = [item.get("name") for item in check.get("items", [])]
            raise CheckError(f"{path}: no drop for {rail} (ir items {items})")
        common.progress(f"ir_sum: {report.get('name', path)} {rail} {found:.3f}%")
        drops[rail] = found
    return drops


def body(options):
    rails = options.rails.split(",")
    partition = level_drops(options.partition_report, rails)
    top = level_drops(options.top_report, rails)
    parts = []
    misses = []
    for rail in rails:
        total = partition[rail] + top[rail]
        parts.append(f"{rail} {partition[rail]:.2f} + {top[rail]:.2f} = {total:.2f}%")
        if total > options.limit_pct:
            misses.append(f"{rail} {total:.2f}% > {options.limit_pct:g}%")
    figure = ", ".join(parts) + f" (limit {options.limit_pct:g}% per rail)"
    if misses:
        figure += " (misses: " + ", ".join(misses) + ")"
    return not misses, figure


arguments = common.parser("Static IR drop of the partition and the top, added per rail")
arguments.add_argument("--partition-report", default=os.path.join(common.ROOT, "build", "signoff", "rdch_group",
                                                                  "report.json"))
arguments.add_argument("--top-report", default=os.path.join(common.ROOT, "build", "signoff", "rdch_top", "report.json"))
arguments.add_argument("--rails", default="VDD,VSS")
arguments.add_argument("--limit-pct", type=float, default=3.0)

if __name__ == "__main__":
    common.main("ir_sum", body, arguments)
