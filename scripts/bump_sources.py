#!/usr/bin/env python3
"""Compare the bump source points of the top's sign-off with the grid's.

flow/pdn_top.tcl writes the source points of every bump to
build/rvu_top/reports/bump_sources.toml. signoff/rvu_top.toml carries a copy
under [power] sources, which the drop analysis of sign-off reads. This script
fails when the two differ, so that a change of the grid or of the bump plan
cannot leave the sign-off fed at stale points.
"""

import argparse
import sys
import tomllib


def load_sources(path, table):
    """Return the sources of each rail, as sorted tuples, from one file."""
    with open(path, "rb") as stream:
        data = tomllib.load(stream)
    if table:
        data = data.get(table, {})
    sources = data.get("sources")
    if not isinstance(sources, dict) or not sources:
        raise ValueError(f"{path}: no sources table")
    rails = {}
    for rail, points in sources.items():
        rails[rail] = sorted((layer, round(x, 3), round(y, 3)) for layer, x, y in points)
    return rails


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--config", default="signoff/rvu_top.toml")
    parser.add_argument("--grid", default="build/rvu_top/reports/bump_sources.toml")
    args = parser.parse_args()
    try:
        committed = load_sources(args.config, "power")
        generated = load_sources(args.grid, None)
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL: {error}")
        return 1
    failed = False
    for rail in sorted(set(committed) | set(generated)):
        ours = set(committed.get(rail, []))
        grid = set(generated.get(rail, []))
        print(f"{rail}: {len(ours)} points in {args.config}, {len(grid)} in {args.grid}")
        for point in sorted(grid - ours)[:5]:
            print(f"  missing from the configuration: {point}")
        for point in sorted(ours - grid)[:5]:
            print(f"  not on the grid: {point}")
        failed |= ours != grid or not ours
    if failed:
        print("FAIL: the sign-off sources differ from the grid's bumps")
        return 1
    print("PASS: the sign-off sources are the grid's bumps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
