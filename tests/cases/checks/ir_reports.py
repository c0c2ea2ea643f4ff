#!/usr/bin/env python3
# Signoff reports with given static drops

import json
import os
import sys

folder = sys.argv[1]


def report(level, limit, drops):
    items = [{"name": f"drop/{net}", "status": "pass" if share <= limit else "fail",
              "text": f"{share:.5g} % (at most {limit:.5g}), {share * 7:.3g} mV at u_cell (10, 20)"}
             for net, share in drops.items()]
    return {
        "version": "1.6d", "name": level, "top": level, "verdict": "FAIL", "release": False, "not_run": [],
        "figures": {"ir_drop_pct": max(drops.values()), "ir_drop_mv": 7 * max(drops.values())},
        "checks": {"ir": {"status": "pass" if all(share <= limit for share in drops.values()) else "fail",
                          "seconds": 1.0, "items": items,
                          "figures": {"ir_drop_pct": {"value": max(drops.values()), "recorded": False, "scale": None}},
                          "notes": []}},
        "inputs": {},
    }


# Write each case: the VSS drops add to 3.05%, and a top report with no VSS item
cases = {
    "ir_sum_over": {"rdch_group": (1.0, {"VDD": 0.90, "VSS": 0.80}), "rdch_top": (2.0, {"VDD": 1.95, "VSS": 2.25})},
    "ir_sum_missing": {"rdch_group": (1.0, {"VDD": 0.90, "VSS": 0.80}), "rdch_top": (2.0, {"VDD": 1.40})},
}
for case, levels in cases.items():
    for level, (limit, drops) in levels.items():
        os.makedirs(os.path.join(folder, case, level), exist_ok=True)
        with open(os.path.join(folder, case, level, "report.json"), "w") as handle:
            json.dump(report(level, limit, drops), handle, indent=2)
            handle.write("\n")
