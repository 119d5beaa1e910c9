"""Figures of a sign-off run and the own checks, written as a reStructuredText page.

Usage: figures.py REPORT_JSON REPORTS_DIR OUTPUT COMMIT
"""

import json
import sys
from pathlib import Path

MAIN_FIGURES = [
    "placed_cells", "cell_area_um2", "core_width_um", "core_height_um", "core_area_um2",
    "utilisation_pct", "setup_slack_ns", "hold_slack_ns", "clock_latency_ns", "clock_skew_ns",
    "port_skew_ns", "clock_slew_ps", "wire_length_um", "vias", "router_violations", "power_mw",
    "ir_drop_pct", "ir_drop_mv",
]
OWN_REPORTS = ["plan_check.txt", "clock_report.txt", "eco_slots.txt", "utilization.txt",
               "antenna_strict.txt"]


def table(rows, header):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def main():
    report_path, reports_dir, output, commit = sys.argv[1:5]
    report = json.loads(Path(report_path).read_text())
    figures = report.get("figures", {})

    lines = [
        "Sign-off figures",
        "================",
        "",
        f"Written by flow/figures.py from the sign-off report and the own checks of commit {commit}.",
        f"Verdict: {report['verdict']}.",
        "",
    ]
    rows = [[name, check["status"], str(sum(1 for item in check.get("items", []) if item["status"] == "fail"))]
            for name, check in report["checks"].items()]
    lines += table(rows, ["Check", "Status", "Failed items"])
    rows = [[name, str(figures[name])] for name in MAIN_FIGURES if name in figures]
    missing = [name for name in MAIN_FIGURES if name not in figures]
    lines += table(rows, ["Figure", "Value"])
    if missing:
        lines += [f"Not in the report: {', '.join(missing)}.", ""]

    rows = []
    for name in OWN_REPORTS:
        path = Path(reports_dir) / name
        if not path.exists():
            rows.append([name, "missing", "0"])
            continue
        text = path.read_text().splitlines()
        passed = sum(line.startswith("PASS") for line in text)
        failed = sum(line.startswith("FAIL") for line in text)
        rows.append([name, "fail" if failed or not passed else "pass", str(failed)])
    lines += table(rows, ["Own check", "Status", "Failed rules"])
    Path(output).write_text("\n".join(lines))


if __name__ == "__main__":
    main()
