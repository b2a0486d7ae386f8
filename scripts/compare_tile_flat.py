#!/usr/bin/env python3
"""Tile sign-off against flat timing inside the tiles."""

import argparse
import hashlib
import json
import re
import sys


def fail(message):
    print(f"tile against flat: FAILED: {message}", flush=True)
    sys.exit(1)


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def flat_figure(log, corner, kind):
    # Read the sign-off reading of the worst path inside the tiles
    pattern = re.compile(rf"^flat: func\s+{corner} signoff {kind} inside the tiles\s+(-?[0-9.]+) ps at (\S+)")
    found = []
    with open(log) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                found.append((float(match.group(1)), match.group(2)))
    if len(found) != 1:
        fail(f"{log} has {len(found)} lines with the {corner} {kind} inside the tiles, not one")
    return found[0]


def main():
    parser = argparse.ArgumentParser(description="Hold the tile's sign-off slack to flat timing inside its instances.")
    parser.add_argument("--report", required=True, help="report.json of the tile's sign-off run")
    parser.add_argument("--def", dest="def_file", required=True, help="the tile DEF that flat timing read")
    parser.add_argument("--flat-ss", required=True, help="flat timing log of mode func at SS")
    parser.add_argument("--flat-ff", required=True, help="flat timing log of mode func at FF")
    parser.add_argument("--tolerance", type=float, required=True, help="ps by which sign-off may read above flat")
    arguments = parser.parse_args()

    # Check that the sign-off run judged this layout
    try:
        with open(arguments.report) as handle:
            report = json.load(handle)
        figures = report["figures"]
        judged = report["inputs"][arguments.def_file]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read the tile's sign-off figures and inputs: {error}")
    if judged != digest(arguments.def_file):
        fail(f"the sign-off run judged another {arguments.def_file} than flat timing read")
    print(f"tile against flat: {arguments.report} judged {arguments.def_file}", flush=True)

    # Compare setup at SS and hold at FF
    failed = False
    for corner, kind, key, log in (("SS", "setup", "setup_slack_func_SS_ns", arguments.flat_ss),
                                   ("FF", "hold", "hold_slack_func_FF_ns", arguments.flat_ff)):
        if key not in figures:
            fail(f"the tile's report has no figure {key}")
        tile = 1000.0 * figures[key]
        flat, where = flat_figure(log, corner, kind)
        above = tile - flat
        verdict = "ok" if above <= arguments.tolerance else "FAILED"
        print(f"tile against flat: {kind} at {corner}, tile sign-off {tile:+.1f} ps, flat {flat:+.1f} ps at {where}, "
              f"sign-off {above:+.1f} ps above flat, at most {arguments.tolerance:.1f}: {verdict}", flush=True)
        failed = failed or above > arguments.tolerance
    if failed:
        fail("the tile's sign-off reads its instances too well")
    print("tile against flat: the tile's sign-off describes its instances", flush=True)


if __name__ == "__main__":
    main()
