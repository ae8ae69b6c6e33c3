"""Failed nets, partners and blocked boxes that the clock layer repair's
splice takes from a router report (scripts/clock_layers_splice.py).

    openroad -python -exit tests/cases/clock_layer_repair/router_report.py REPORT NETS.txt
"""
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
import clock_layers_splice  # noqa: E402

report, net_list = sys.argv[1:3]
with open(net_list) as stream:
    names = {line.strip() for line in stream if line.strip()}
violations, failed, partners, obstructed = clock_layers_splice.violation_nets(report, names)
print(f"violations {violations}")
print(f"failed: {' '.join(sorted(failed))}")
print(f"partners: {' '.join(sorted(partners))}")
for box in obstructed:
    print(f"obstructed: {box}")
