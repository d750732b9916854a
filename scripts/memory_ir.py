import csv
import re
import sys

# Worst static drop at each SRAM bank, from a level's sign-off IR reports
report_dir, supply = sys.argv[1], float(sys.argv[2])
for net, nominal in (("VDD", supply), ("VSS", 0.0)):
    worst = {}
    overall = 0.0
    with open(f"{report_dir}/{net}.voltage.csv") as handle:
        for row in csv.DictReader(handle):
            drop = abs(float(row["Voltage"]) - nominal)
            overall = max(overall, drop)
            if re.search(r"\.u_bank\d+$", row["Instance"]):
                worst[row["Instance"]] = max(worst.get(row["Instance"], 0.0), drop)
    if not worst:
        sys.exit(f"memory_ir: no SRAM bank in {report_dir}/{net}.voltage.csv")
    print(f"{net} worst anywhere {overall * 1e3:.2f} mV ({100 * overall / supply:.2f}%)")
    for name, drop in sorted(worst.items()):
        print(f"{net} {name:32s} {drop * 1e3:.2f} mV ({100 * drop / supply:.2f}%)")
