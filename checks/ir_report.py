#!/usr/bin/env python3
"""Drop of every tile placement and of the top's own cells, against the budgets; exits 1 on any miss."""

import argparse
import csv
import sys


def rows(file_name):
    with open(file_name) as stream:
        return list(csv.DictReader(stream, delimiter="\t"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--scale", type=float, required=True)
    parser.add_argument("--tile-budget", type=float, required=True)
    parser.add_argument("--top-budget", type=float, required=True)
    parser.add_argument("--budget", type=float, required=True)
    parser.add_argument("--note", action="append", default=[])
    options = parser.parse_args()

    def share(volts):
        return 100.0 * float(volts) / options.supply

    tile = {(row["run"], row["scope"], row["net"]): row for row in rows(f"{options.folder}/tile/drop.tsv")}
    engine = {(row["run"], row["where"], row["net"]): row for row in rows(f"{options.folder}/engine/drop.tsv")}
    runs = sorted({run for run, _, _ in engine}, key=lambda run: (len(run), run))
    places = sorted({scope for _, scope, _ in tile})
    misses = 0
    lines = []

    def verdict(*checks):
        nonlocal misses
        if all(value <= limit for value, limit in checks):
            return "PASS"
        misses += 1
        return "FAIL"

    lines.append(f"Static IR drop at {options.scale:g} times the power of each virus run, TT {options.supply:.2f} V.")
    lines.append(f"Budgets in % of the supply: tile {options.tile_budget:g} (its pins ideal), top {options.top_budget:g} "
                 f"(bumps to the tile's pins, and to the top's own cells), sum {options.budget:g}.")
    lines.extend(options.note)
    for log in ("tile_drop", "engine_grid"):
        with open(f"{options.folder}/{log}.log") as stream:
            lines.extend(line.rstrip("\n") for line in stream if line.startswith("[WARNING FLW"))
    lines.append("")

    header = f"{'run':<14} {'placement':<18} {'rail':<4} {'power mW':>8} {'tile %':>7} {'top %':>7} {'sum %':>7}  verdict  worst"
    lines.append(header)
    lines.append("-" * len(header))
    for run in runs:
        for place in places:
            for net in ("VDD", "VSS"):
                inside = tile[(run, place, net)]
                under = engine[(run, place, net)]
                tile_pct = share(inside["drop_v"])
                top_pct = share(under["drop_v"])
                total = tile_pct + top_pct
                result = verdict((tile_pct, options.tile_budget), (top_pct, options.top_budget),
                                 (total, options.budget))
                lines.append(f"{run:<14} {place:<18} {net:<4} {1e3 * float(inside['power_w']):8.2f} {tile_pct:7.2f} "
                             f"{top_pct:7.2f} {total:7.2f}  {result:<7}  tile ({inside['x']}, {inside['y']}) "
                             f"{inside['instance']}; top at pin ({under['x']}, {under['y']})")
        for net in ("VDD", "VSS"):
            own = engine[(run, "top", net)]
            top_pct = share(own["drop_v"])
            result = verdict((top_pct, options.top_budget))
            lines.append(f"{run:<14} {'top cells':<18} {net:<4} {1e3 * float(own['power_w']):8.2f} {'':>7} "
                         f"{top_pct:7.2f} {top_pct:7.2f}  {result:<7}  ({own['x']}, {own['y']}) {own['instance']}")

    # Where each pin's activity came from
    lines.append("")
    lines.append("Activity of the cells' pins: from the waveform (registers, clock gates, ports, loads of tile outputs),")
    lines.append("from the clock definition, or propagated through the logic.")
    header = f"{'run':<14} {'scope':<18} {'pins':>7} {'waveform':>9} {'clock':>7} {'propagated':>11} {'other':>6}"
    lines.append(header)
    lines.append("-" * len(header))
    for level in ("engine", "tile"):
        for row in rows(f"{options.folder}/{level}/power.tsv"):
            lines.append(f"{row['run']:<14} {row['scope']:<18} {row['pins']:>7} {row['waveform']:>9} {row['clock']:>7} "
                         f"{row['propagated']:>11} {int(row['constant']) + int(row['other']):>6}")
    for run in runs:
        lines.append("")
        lines.append(f"Name matching of {run}:")
        with open(f"{options.folder}/{run}.activity.txt") as stream:
            lines.extend("  " + line.rstrip("\n") for line in stream)

    judged = len(runs) * (len(places) + 1) * 2
    lines.append("")
    lines.append(f"IR {'PASS' if misses == 0 else 'FAIL'}: {judged - misses} of {judged} within budget")
    with open(f"{options.folder}/ir_report.txt", "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
