#!/usr/bin/env python3
"""Workload power of each stage's hold buffers, from sign-off's power of every instance."""

import argparse
import csv
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="sign-off's power/instances.tsv")
    parser.add_argument("stages", nargs="+", help="STAGE=FILE, a file of the hold buffers that the stage inserted")
    args = parser.parse_args()

    power = {}
    with open(args.instances) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            power[row["instance"]] = float(row["total_w"])
    if not power:
        sys.exit(f"hold_power: no instances in {args.instances}")

    total = sum(power.values())
    print(f"design {total * 1e3:.3f} mW")
    for stage in args.stages:
        name, _, path = stage.partition("=")
        with open(path) as names:
            buffers = names.read().split()
        missing = [buffer for buffer in buffers if buffer not in power]
        if missing:
            sys.exit(f"hold_power: {len(missing)} hold buffers of {name} have no power, such as {missing[0]}")
        stage_power = sum(power[buffer] for buffer in buffers)
        print(f"{name} {len(buffers)} buffers {stage_power * 1e6:.2f} uW")


if __name__ == "__main__":
    main()
