#!/usr/bin/env python3
"""Write the path excerpts of a run record (runs/RUN-paths.txt).

Reads the final stage's timing reports (final_setup.rpt, final_hold.rpt) and
the sign-off command's report.json, and prints the worst endpoints of groups
clk and cfg_clk with the sign-off's setup and hold items.

    python3 scripts/path_excerpts.py RUN REPORTS_DIR SIGNOFF_REPORT_JSON > runs/RUN-paths.txt

A missing report, group or check stops the script with an error.
"""
import json
import os
import sys


def block(path, header, count):
    lines = open(path).read().splitlines()
    if header not in lines:
        sys.exit(f"{path}: no section '{header}'")
    start = lines.index(header)
    out = lines[start:start + 5]
    for line in lines[start + 5:]:
        if not line.strip() or len(out) >= 5 + count:
            break
        out.append(line)
    if len(out) == 5:
        sys.exit(f"{path}: section '{header}' has no endpoint")
    return out


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    run, reports, report_json = sys.argv[1:]
    print(f"Worst endpoints of run {run}, final stage (flow/final.tcl, extracted SPEF read into both scenes).")
    print("Setup at SS (final_setup.rpt) and hold at FF (final_hold.rpt), groups clk and cfg_clk.")
    print("Written by scripts/path_excerpts.py.")
    for name, header, count in [("final_setup.rpt", "max_delay/setup group clk", 10),
                                ("final_hold.rpt", "min_delay/hold group clk", 10),
                                ("final_hold.rpt", "min_delay/hold group cfg_clk", 4)]:
        print()
        print("\n".join(block(os.path.join(reports, name), header, count)))
    report = json.load(open(report_json))
    items = [item for item in report["checks"]["slack"]["items"]
             if item["name"].split("/")[0] in ("setup", "hold")]
    if not items:
        sys.exit(f"{report_json}: the slack check has no setup or hold item")
    print()
    print(f"Sign-off of {run}, slack check (report.json):")
    for item in items:
        print("  ", item["name"], item["text"])


if __name__ == "__main__":
    main()
