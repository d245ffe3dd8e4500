#!/usr/bin/env python3
"""Sum the static drop of the sensor's supply and of its return at the sensor pins."""

import argparse
import csv
import sys
from pathlib import Path


def pin_voltages(path, instance):
    with open(path, newline="") as stream:
        rows = list(csv.DictReader(stream))
    if rows and not {"Instance", "Voltage"} <= rows[0].keys():
        sys.exit(f"sensor_drop: {path} has no Instance and Voltage columns")
    values = [float(row["Voltage"]) for row in rows if row["Instance"].replace("\\", "") == instance]
    return values, len(rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", required=True, help="the ir folder of a sign-off run")
    parser.add_argument("--instance", default="u_sensor")
    parser.add_argument("--supply", default="VDD_SENSOR")
    parser.add_argument("--ground", default="VSS_SENSOR")
    parser.add_argument("--volts", type=float, required=True, help="supply voltage of the analysis")
    parser.add_argument("--limit-pct", type=float, required=True, help="limit on the summed drop, % of the supply")
    args = parser.parse_args()

    failures = []
    drops = {}
    for net, sign in ((args.supply, 1), (args.ground, -1)):
        path = Path(args.ir) / f"{net}.voltage.csv"
        if not path.is_file():
            failures.append(f"no voltage file for {net} ({path})")
            continue
        values, count = pin_voltages(path, args.instance)
        if not values:
            failures.append(f"{path} has no pin of {args.instance} among its {count} rows")
            continue
        # supply: lowest pin voltage below the supply; return: highest pin voltage above ground
        if sign > 0:
            drops[net] = args.volts - min(values)
            worst = min(values)
        else:
            drops[net] = max(values)
            worst = max(values)
        print(f"{net}: {len(values)} pin rows of {args.instance}, worst {worst:.6f} V, drop {1e3 * drops[net]:.3f} mV")
        if drops[net] < 0:
            failures.append(f"{net} shows a negative drop, so the supply voltage given ({args.volts} V) is not the analysis'")

    if len(drops) == 2:
        total = sum(drops.values())
        limit = args.limit_pct / 100 * args.volts
        print(f"sum {1e3 * total:.3f} mV, {100 * total / args.volts:.3f}% of {args.volts} V, limit {1e3 * limit:.1f} mV")
        if total > limit:
            failures.append(f"summed drop {1e3 * total:.3f} mV is over {1e3 * limit:.1f} mV")

    for failure in failures:
        print(f"FAIL {failure}")
    print("SENSOR DROP " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
