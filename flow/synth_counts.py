# Cell and flop counts of a synthesized netlist

import csv
import json
import os
import sys

stat_path = sys.argv[1]
with open(stat_path) as handle:
    statistics = json.load(handle)
design = statistics["design"]
cell_types = design["num_cells_by_type"]

# Kit cells only; the tile at the top is a macro, and kept units are no cells
units = {name.lstrip("\\") for name in statistics["modules"]}
flops = sum(count for name, count in cell_types.items() if name.startswith(("DFF", "SDF")))
macros = {name: count for name, count in cell_types.items() if not name.endswith(("_L", "_SL", "_R")) and name not in units}
cells = sum(count for name, count in cell_types.items() if name.endswith(("_L", "_SL", "_R")))
slvt = sum(count for name, count in cell_types.items() if name.endswith("_SL"))
clock_gates = sum(count for name, count in cell_types.items() if name.startswith("ICG"))

counts_path = os.path.join(os.path.dirname(stat_path), "synth_counts.csv")
with open(counts_path, "w", newline="") as handle:
    writer = csv.writer(handle)
    writer.writerow(["cells", "flops", "clock_gates", "slvt", "area_um2", "macros"])
    writer.writerow([cells, flops, clock_gates, slvt, f"{design['area']:.1f}", " ".join(f"{name}:{count}" for name, count in sorted(macros.items()))])
print(f"synth_counts: {cells} cells, {flops} flops, {clock_gates} clock gates, {design['area']:.1f} um2, macros {macros}")
