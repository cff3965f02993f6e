#!/usr/bin/env python3
"""Compare the slice's clock reports of several stages.

usage: clock_compare.py [--top N] [--level parent|leaf|all] STAGE=REPORT ...

Each REPORT is a clock_TAG.txt written by flow/clock_report.tcl. The first
stage is the reference: the output gives the insertion line of every stage
and corner, then one row per net of the chosen level with its estimated
length at the first stage, its guide or routed length at the others, its
driver's input slew and its latest sink at each stage, sorted by the growth
of the latest sink from the first stage to the last. A report without its
insertion or net section fails the run.
"""
import argparse
import re
import sys


def parse(path):
    insertion = {}
    nets = {}
    header = None
    with open(path) as handle:
        lines = handle.read().splitlines()
    for line in lines:
        match = re.match(r"insertion (\S+)\s+sinks (\d+)\s+min (\S+)\s+max (\S+)\s+mean (\S+)\s+spread (\S+) ps", line)
        if match:
            corner, sinks, low, high, mean, spread = match.groups()
            insertion[corner] = dict(sinks=int(sinks), min=float(low), max=float(high),
                                     mean=float(mean), spread=float(spread))
            continue
        if line.startswith("level "):
            header = line.split()
            continue
        if header and (line.startswith("parent ") or line.startswith("leaf ")):
            fields = line.split()
            if len(fields) != len(header):
                raise SystemExit(f"clock_compare: FAIL input: {path}: unparsed net row: {line}")
            nets[fields[1]] = dict(zip(header, fields))
            continue
        if line.startswith("20 latest"):
            header = None
    if not insertion or not nets:
        raise SystemExit(f"clock_compare: FAIL input: {path} has no insertion or no net rows")
    return insertion, nets


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", type=int, default=20)
    parser.add_argument("--level", default="parent", choices=["parent", "leaf", "all"])
    parser.add_argument("stages", nargs="+")
    args = parser.parse_args()
    stages = []
    for item in args.stages:
        if "=" not in item:
            raise SystemExit(f"clock_compare: FAIL input: {item} is not STAGE=REPORT")
        name, path = item.split("=", 1)
        stages.append((name, *parse(path)))

    print("stage          corner   sinks    min     max    mean  spread")
    for name, insertion, _ in stages:
        for corner in ("slow", "fast"):
            if corner in insertion:
                row = insertion[corner]
                print(f"{name:<14} {corner:<8} {row['sinks']:5d} {row['min']:6.1f} {row['max']:7.1f} "
                      f"{row['mean']:7.1f} {row['spread']:6.1f}")
    print()

    first_nets = stages[0][2]
    last_nets = stages[-1][2]
    names = [n for n in first_nets if n in last_nets and
             (args.level == "all" or first_nets[n]["level"] == args.level)]

    def growth(name):
        high0 = number(first_nets[name]["sink_hi"])
        high1 = number(last_nets[name]["sink_hi"])
        return (high1 - high0) if high0 is not None and high1 is not None else -1e9

    names.sort(key=growth, reverse=True)
    columns = ["net", "fan", "est_um"]
    for name, _, _ in stages[1:]:
        columns += [f"{name}_um", f"{name}_layers"]
    for name, _, _ in stages:
        columns += [f"{name}_in", f"{name}_hi"]
    columns.append("grown")
    print(" ".join(columns))
    for net in names[: args.top]:
        row = [net, first_nets[net]["fan"], first_nets[net]["est_um"]]
        for name, _, nets in stages[1:]:
            entry = nets.get(net, {})
            if entry.get("wire_um", "-") != "-":
                row += [entry["wire_um"], entry["wire_layers"] + f",vias:{entry['vias']}"]
            else:
                row += [entry.get("guide_um", "-"), entry.get("guide_layers", "-")]
        for name, _, nets in stages:
            entry = nets.get(net, {})
            row += [entry.get("in_ps", "-"), entry.get("sink_hi", "-")]
        row.append(f"{growth(net):.1f}")
        print(" ".join(row))
    missing = [n for n in first_nets if n not in last_nets]
    if missing:
        print(f"\n{len(missing)} nets of {stages[0][0]} are not in {stages[-1][0]}")


if __name__ == "__main__":
    sys.exit(main())
