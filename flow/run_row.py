# Append a stage's figures to the run table

import csv
import datetime
import os
import subprocess
import sys

run, level, stage, notes = sys.argv[1:5]
build_root = os.environ.get("BUILD_ROOT", "build")
table_path = "runs/runs.csv"
columns = ["run", "date", "commit", "level", "stage", "wns_ns", "tns_ns", "hold_ns", "overflow", "drc",
           "cell_area_um2", "utilization_pct", "cells", "notes"]

# Placement stages leave a metrics file, synthesis a counts file
row = {column: "" for column in columns}
if stage == "synth":
    with open(os.path.join(build_root, level, "synth_counts.csv")) as handle:
        counts = next(csv.DictReader(handle))
    row.update(cell_area_um2=counts["area_um2"], cells=counts["cells"])
else:
    with open(os.path.join(build_root, level, f"{stage}_metrics.csv")) as handle:
        metrics = next(csv.DictReader(handle))
    row.update({key: metrics[key] for key in ("wns_ns", "tns_ns", "hold_ns", "cell_area_um2", "utilization_pct", "cells")})

# Mark runs made from files that are not all committed
commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
changes = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True).stdout.strip()
if commit and changes:
    commit += "-dirty"
row.update(run=run, date=datetime.date.today().isoformat(), commit=commit or "none", level=level, stage=stage, notes=notes)

new_table = not os.path.exists(table_path)
with open(table_path, "a", newline="") as handle:
    writer = csv.DictWriter(handle, fieldnames=columns)
    if new_table:
        writer.writeheader()
    writer.writerow(row)
print(f"run_row: {run} {level} {stage} added to {table_path}")
