#!/usr/bin/env python3
"""Point a design description at the patched copy of the sources."""

import json
import sys

PATCHED = ("rtl/", "tb/", "constraints/")


def retarget(value, prefix):
    if isinstance(value, str):
        return prefix + value if value.startswith(PATCHED) else value
    if isinstance(value, list):
        return [retarget(item, prefix) for item in value]
    if isinstance(value, dict):
        return {key: retarget(item, prefix) for key, item in value.items()}
    return value


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: retarget.py DESIGN_JSON OUTPUT_JSON PREFIX")
    source, output, prefix = sys.argv[1:]
    with open(source) as handle:
        design = json.load(handle)
    with open(output, "w") as handle:
        json.dump(retarget(design, prefix.rstrip("/") + "/"), handle, indent=2)
        handle.write("\n")
    print(f"retarget: {output} reads the sources under {prefix}")


if __name__ == "__main__":
    main()
