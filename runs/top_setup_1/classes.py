"""Sums a late-register table by class of crossing: worst slack and the listed registers' total slack."""
import collections
import csv
import sys


def crossing(row):
    end = row["register"]
    if "u_port0/in_data" in end or "u_port3/in_data" in end:
        return "crossbar to outer partitions"
    if "u_port1/in_data" in end or "u_port2/in_data" in end:
        return "crossbar to inner partitions"
    if "u_crossbar.g_out" in end:
        return "downlink buffers to crossbar"
    if "/cfg_" in end or "port_rdata" in end:
        return "register file"
    return "other"


for name in sys.argv[1:]:
    with open(name) as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    if not rows:
        sys.exit(f"{name}: no rows")
    classes = collections.defaultdict(lambda: [0.0, 0.0])
    for row in rows:
        entry = classes[crossing(row)]
        entry[0] = min(entry[0], float(row["slack"]))
        entry[1] += float(row["total_slack"])
    total = sum(float(row["total_slack"]) for row in rows) / 1000
    print(f"{name}: {len(rows)} registers, worst {min(float(r['slack']) for r in rows):.1f} ps, "
          f"total {total:.1f} ns")
    for key, (worst, summed) in sorted(classes.items()):
        print(f"  {key:30s} worst {worst:8.1f} ps  total {summed / 1000:7.1f} ns")
