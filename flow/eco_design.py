#!/usr/bin/env python3
"""Write a revision's design file with its RTL taken from a patched copy of rtl/."""

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="design file of the revision, such as design-base.json")
    parser.add_argument("rtl", help="folder of the patched copy of rtl/")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    copy = os.path.relpath(args.rtl)

    files = []
    for path in design["files"]:
        if path.startswith("rtl/"):
            path = os.path.join(copy, path[len("rtl/"):])
        if not os.path.isfile(path):
            sys.exit(f"eco_design: {path} is missing")
        files.append(path)
    if files == design["files"]:
        sys.exit(f"eco_design: {args.design} lists no file under rtl/")
    design["files"] = files

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
