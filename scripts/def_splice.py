#!/usr/bin/env python3
"""Splice the wiring of routed nets into a DEF"""

import argparse
import re
import sys


def sections(text):
    """Return {name: (start, end)} of the DEF's sections, end after the END line."""
    found = {}
    for match in re.finditer(r"^(VIAS|NETS|SPECIALNETS)\s+\d+\s*;\s*$", text, flags=re.M):
        name = match.group(1)
        end = re.compile(rf"^END {name}\s*$", flags=re.M).search(text, match.end())
        if end is None:
            raise SystemExit(f"splice: FAILED: section {name} has no end")
        found[name] = (match.start(), end.end())
    return found


def entries(block):
    """Entries of a section as (name, text), in their order."""
    body = block.split("\n", 1)[1].rsplit("\nEND ", 1)[0]
    result = []
    for entry in re.split(r"(?m)^(?=\s*- )", body):
        if entry.strip():
            name = re.match(r"\s*-\s+(\S+)", entry).group(1)
            result.append((name, entry))
    return result


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def main():
    parser = argparse.ArgumentParser(description="Splice routed nets into a DEF")
    parser.add_argument("--base", required=True, help="DEF whose named nets have no wires")
    parser.add_argument("--routed", required=True, help="DEF in which those nets are routed")
    parser.add_argument("--nets", required=True, help="list of the nets to splice")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    with open(arguments.nets) as handle:
        wanted = {line.strip() for line in handle if line.strip()}
    with open(arguments.base) as handle:
        base = handle.read()
    with open(arguments.routed) as handle:
        routed = handle.read()
    base_sections = sections(base)
    routed_sections = sections(routed)

    # Take each wanted net's entry from the routed DEF
    routed_nets = {unescape(name): text for name, text in
                   entries(routed[slice(*routed_sections["NETS"])])}
    missing = sorted(wanted - set(routed_nets))
    if missing:
        raise SystemExit(f"splice: FAILED: nets not among the routed DEF's regular nets: {missing[:5]}")
    unrouted = sorted(name for name in wanted if "ROUTED" not in routed_nets[name]
                      and routed_nets[name].count("(") > 2)
    if unrouted:
        raise SystemExit(f"splice: FAILED: nets without wiring in the routed DEF: {unrouted[:5]}")

    # Replace them in the base, which must hold them without wires
    start, end = base_sections["NETS"]
    block = base[start:end]
    header = block.split("\n", 1)[0]
    kept = []
    replaced = 0
    for name, text in entries(block):
        plain = unescape(name)
        if plain in wanted:
            if "ROUTED" in text:
                raise SystemExit(f"splice: FAILED: {plain} already has wires in the base DEF")
            text = routed_nets[plain]
            replaced += 1
        kept.append(text)
    if replaced != len(wanted):
        raise SystemExit(f"splice: FAILED: {len(wanted) - replaced} wanted nets are not in the base DEF")
    nets = header + "\n" + "".join(kept).rstrip("\n") + "\nEND NETS"

    # Add the vias that the router defined
    vias_added = 0
    output = base[:start] + nets + base[end:]
    if "VIAS" in routed_sections:
        routed_vias = entries(routed[slice(*routed_sections["VIAS"])])
        output_sections = sections(output)
        if "VIAS" in output_sections:
            via_start, via_end = output_sections["VIAS"]
            via_block = output[via_start:via_end]
            known = {name for name, _ in entries(via_block)}
            new = [text for name, text in routed_vias if name not in known]
            if new:
                body = via_block.rsplit("\nEND VIAS", 1)[0]
                count = len(known) + len(new)
                body = re.sub(r"^VIAS\s+\d+", f"VIAS {count}", body)
                via_block = body + "\n" + "".join(new).rstrip("\n") + "\nEND VIAS"
                output = output[:via_start] + via_block + output[via_end:]
                vias_added = len(new)
        elif routed_vias:
            raise SystemExit("splice: FAILED: the routed DEF defines vias and the base has no VIAS section")

    with open(arguments.output, "w") as handle:
        handle.write(output)
    print(f"splice: {replaced} nets spliced, {vias_added} vias added; wrote {arguments.output}")


if __name__ == "__main__":
    sys.exit(main())
