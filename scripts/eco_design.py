#!/usr/bin/env python3
# Design description of the strict build
import json
import sys

SOURCES = "build/eco"
REPLACED_RUN = "+test=ahb +seed=12"
STRICT_RUN = "+test=strict +seed=13"


def moved(path):
    # Point a source of the base at its patched copy
    if path.startswith("rtl/") or path.startswith("tests/"):
        return f"{SOURCES}/{path}"
    return path


def main():
    source, target = sys.argv[1:3]
    with open(source) as stream:
        design = json.load(stream)
    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])

    # Give the strict run the place of the second AHB seed, since a bench takes twelve runs at most
    runs = design["bench"]["plusargs"]
    if REPLACED_RUN not in runs:
        print(f"eco_design: {source} has no run '{REPLACED_RUN}' to replace")
        return 1
    runs[runs.index(REPLACED_RUN)] = STRICT_RUN
    with open(target, "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")
    print(f"eco_design: wrote {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
