# ------------------------------------------------------------------------------
# excerpts.py
# Short report excerpts of a sign-off run
# ------------------------------------------------------------------------------

import collections
import json
import re
import sys
from pathlib import Path

# usage: excerpts.py SIGNOFF_OUT FLOW_BUILD RUN_NAME OUTPUT.txt
signoff_out, flow_build, run_name, output = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3], Path(sys.argv[4])
report = json.loads((signoff_out / "report.json").read_text())
lines = [
    f"Report excerpts of sign-off run {run_name}, written by flow/scripts/excerpts.py",
    f"from {signoff_out.name}/report.json, its timing reports and DRC markers, and the flow's logs.",
    f"Verdict: {report['verdict']}",
    "",
]


def worst_path(path):
    worst = None
    for block in path.read_text().split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        slack = re.search(r"^\s+(-?[\d.]+)\s+slack \((\w+)\)", block, re.M)
        if not (end and slack):
            raise SystemExit(f"excerpts.py: unreadable path in {path}")
        value = float(slack.group(1))
        if worst is None or value < worst[0]:
            worst = (value, start, end.group(1))
    if worst is None:
        raise SystemExit(f"excerpts.py: no path in {path}")
    return f"{worst[0] * 1000:+8.1f} ps  {worst[1]} -> {worst[2]}"


# ---------------------------------------------------------------- timing
lines.append("Worst setup and hold path of each mode and corner (slack, start -> end)")
for mode in ("func", "shift"):
    for corner in ("SS", "TT", "FF"):
        for check in ("setup", "hold"):
            path = signoff_out / "timing" / mode / corner / f"{check}.rpt"
            lines.append(f"  {mode:5} {corner} {check:5} {worst_path(path)}")
lines.append("")

# ---------------------------------------------------------------- clocks
lines.append("Clock checks")
for item in report["checks"]["clocks"]["items"]:
    lines.append(f"  {item['status']:4} {item['name']:24} {item['text'][:110]}")
lines.append("")

# ---------------------------------------------------------------- congestion
lines.append("Global-route congestion (flow logs, total line of each report)")
# The base's global route and repair round, or a revision's own session,
# whose incremental global route prints no table
flow_logs = ("7_groute.log", "8_eco.log") if (flow_build / "7_groute.log").exists() else ("6_final.log",)
for log in flow_logs:
    log_path = flow_build / log
    if not log_path.exists():
        lines.append(f"  {log}: not present")
        continue
    totals = [line.rstrip() for line in log_path.read_text().splitlines()
              if re.match(r"^Total\s+\d+\s+\d+\s+[\d.]+%", line)]
    lines.append(f"  {log}: " + (totals[-1] if totals else "no congestion table"))
lines.append("")

# Gcell reports of flow/scripts/report_congestion.tcl: the stage's own
# global routes, and the final netlist global routed in memory
lines.append("Gcell congestion (reports/*_congestion.rpt: demand over free tracks, worst gcell, detailed wires)")
reports = ("7_groute_congestion.rpt", "6_final_congestion.rpt") if (flow_build / "7_groute.log").exists() \
    else ("6_final_congestion.rpt",)
for report_name in reports:
    report_path = flow_build / "reports" / report_name
    if not report_path.exists():
        lines.append(f"  {report_name}: not present (make pictures writes it)")
        continue
    report_lines = [line.split(" ", 2)[2] for line in report_path.read_text().splitlines()
                    if line.startswith("CONGESTION ")]
    if not any(line.startswith("done after") for line in report_lines):
        raise SystemExit(f"excerpts.py: {report_path} is incomplete")
    lines.append(f"  {report_name}:")
    hot = [line for line in report_lines if line.startswith("hot ")]
    lines.extend(f"    {line}" for line in report_lines if not line.startswith(("hot ", "done after")))
    lines.extend(f"    {line}" for line in hot[:3])
lines.append("")

# ---------------------------------------------------------------- DRC
lines.append("DRC markers by rule (the deck's windows; rules that stock blocks break are not judged)")
markers = signoff_out / "drc" / "violations.txt"
counts = collections.Counter(line.split()[0] for line in markers.read_text().splitlines() if line.strip())
for rule, count in counts.most_common():
    lines.append(f"  {rule:24} {count:8d}")
for item in report["checks"]["drc"]["items"]:
    lines.append(f"  {item['status']:4} {item['name']:12} {item['text'].split(';')[0][:90]}")
lines.append("")

# ---------------------------------------------------------------- spare groups
lines.append("Spare-cell groups (own floorplan check on the final database)")
floorplan_log = flow_build / "checks" / "floorplan_final.log"
if not floorplan_log.exists():
    raise SystemExit(f"excerpts.py: {floorplan_log} is missing")
spare_lines = [line.rstrip() for line in floorplan_log.read_text().splitlines()
               if re.match(r"^CHECK (PASS|FAIL|NOTE) +(spare_|slvt_share)", line)]
if not spare_lines:
    raise SystemExit(f"excerpts.py: no spare lines in {floorplan_log}")
lines.extend(f"  {line[6:][:150]}" for line in spare_lines)
lines.append("")

# ---------------------------------------------------------------- IR
lines.append("Static IR drop")
for item in report["checks"]["ir"]["items"]:
    lines.append(f"  {item['status']:4} {item['name']:12} {item['text'][:120]}")
for note in report["checks"]["ir"]["notes"]:
    lines.append(f"  note: {note}")

output.write_text("\n".join(lines) + "\n")
print(f"EXCERPTS {output} written")
