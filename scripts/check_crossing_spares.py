#!/usr/bin/env python3
"""Checks that the crossing entry of a metal change names the spare flip-flops that the change took."""

import argparse
import re
import sys
import tomllib


def loading_flop(text, net):
    pattern = re.compile(r"^\s*(\w+)\s+(\S+)\s*\(([^;]*?)\);", re.M | re.S)
    found = []
    for cell, name, pins in pattern.findall(text):
        connection = re.search(r"\.D\(\s*(\\?\S+?)\s*\)", pins)
        if connection and connection.group(1).lstrip("\\") == net:
            found.append(name.lstrip("\\"))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="routed netlist of the change")
    parser.add_argument("--config", required=True, help="sign-off configuration with the [[crossing]] entry")
    parser.add_argument("--from-net", required=True, help="D net of the flip-flop that the entry starts at")
    parser.add_argument("--to-net", required=True, help="D net of the flip-flop that the entry ends at")
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            text = handle.read()
        with open(args.config, "rb") as handle:
            config = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as fault:
        print(f"check_crossing_spares: {fault}")
        return 2

    flops = {}
    for side, net in (("from", args.from_net), ("to", args.to_net)):
        found = loading_flop(text, net)
        if len(found) != 1:
            print(f"check_crossing_spares: {len(found)} flip-flops load {net}, one expected")
            return 2
        flops[side] = found[0]
        print(f"check_crossing_spares: {net} loads {found[0]}")

    entries = [entry for entry in config.get("crossing", []) if any(name.startswith("spare_") for name in entry.get("from", []))]
    if not entries:
        print(f"check_crossing_spares: {args.config} has no crossing from a spare flip-flop")
        return 1
    for entry in entries:
        if entry["from"] == [flops["from"]] and flops["to"] in entry.get("to", []):
            print(f"check_crossing_spares: PASS, the crossing runs from {flops['from']} to {flops['to']}")
            return 0
        print(f"check_crossing_spares: MISS, the crossing names {entry['from']} to {entry.get('to')}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
