#!/usr/bin/env python3
"""Writes the design description of the patched copy, with paths from the repository's root."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="design.json of the patched copy")
    parser.add_argument("copy", help="the copy's folder, from the repository's root")
    args = parser.parse_args()

    with open(args.design) as file:
        design = json.load(file)

    def moved(path):
        return f"{args.copy.rstrip('/')}/{path}"

    # Sources, bench and model come from the copy
    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
    design["model"] = moved(design["model"])

    json.dump(design, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    main()
