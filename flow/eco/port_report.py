#!/usr/bin/env python3
# ============================================================================
# port_report.py : stream port paths of a sign-off run
# ============================================================================
"""Usage: port_report.py RUN [RUN..]

Prints, for each sign-off run folder, the worst setup and hold slacks of the
paths from qry_valid and res_ready in each mode and corner, with each
endpoint's clock arrival, as the run's own timing tables give them."""

import sys
from pathlib import Path

PORTS = ("qry_valid", "res_ready")
ENDS = 3


def read_table(path):
    slacks = []
    arrivals = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "slack" and len(fields) >= 7 and fields[6] in PORTS:
            slacks.append((fields[6], fields[2], float(fields[4]) * 1000.0, fields[5]))
        elif fields[0] == "sink" and len(fields) >= 4:
            arrivals[fields[2]] = float(fields[3]) * 1000.0
    return slacks, arrivals


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    for run in map(Path, sys.argv[1:]):
        tables = sorted(run.glob("timing/*/*/sta.tsv"))
        if not tables:
            sys.exit(f"port_report: no timing tables in {run}")
        print(f"run {run.name}")
        print(f"{'mode':6} {'corner':6} {'port':10} {'check':6} {'slack_ps':>9} {'clock_ps':>9}  endpoint")
        for table in tables:
            mode, corner = table.parent.parent.name, table.parent.name
            slacks, arrivals = read_table(table)
            for port in PORTS:
                for check in ("setup", "hold"):
                    found = sorted(s for s in slacks if s[0] == port and s[1] == check)
                    found.sort(key=lambda s: s[2])
                    if not found and mode == "func":
                        sys.exit(f"port_report: no {check} path from {port} in {table}")
                    for _, _, slack, end in found[:ENDS]:
                        clock_pin = end.rsplit("/", 1)[0] + "/CLK"
                        arrival = arrivals.get(clock_pin)
                        arrival_text = f"{arrival:9.1f}" if arrival is not None else f"{'-':>9}"
                        print(f"{mode:6} {corner:6} {port:10} {check:6} {slack:9.2f} {arrival_text}  {end}")
        print()


if __name__ == "__main__":
    main()
