#!/usr/bin/env python3
# Faulty netlist copies for the scan shift simulation

import argparse
import json
import re
import sys
from pathlib import Path


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def instance_span(text, name):
    match = re.search(r"\s" + re.escape(escaped(name)) + r"\s*\(", text)
    if not match:
        sys.exit(f"fault: {name} not found in the netlist")
    end = text.index(");", match.end())
    return match.start(), end


def pin_net(text, span, pin):
    match = re.search(r"\." + pin + r"\(([^()]*)\)", text[span[0]:span[1]])
    if not match:
        sys.exit(f"fault: no {pin} connection in {text[span[0]:span[1]].split('(')[0].strip()}")
    return match.group(1).strip()


def set_pin(text, name, pin, net):
    start, end = instance_span(text, name)
    block = re.sub(r"\." + pin + r"\([^()]*\)", lambda match: f".{pin}({net})", text[start:end], count=1)
    return text[:start] + block + text[end:]


def flop(chains, chain, fraction):
    """A flop of the top module near a fraction of a chain's length."""
    stages = chains[chain]["stages"]
    positions = sorted(range(len(stages)), key=lambda p: abs(p - fraction * len(stages)))
    for position in positions:
        if len(stages[position]["path"]) == 1:
            return position + 1, stages[position]["path"][0]
    sys.exit(f"fault: chain {chains[chain]['input']} has no flop in the top module")


def main():
    parser = argparse.ArgumentParser(description="Plant a scan chain fault in a netlist copy")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--fault", required=True, choices=["break", "swap", "enable", "gate"])
    parser.add_argument("--out", required=True)
    parser.add_argument("netlist")
    options = parser.parse_args()

    chains = json.loads(Path(options.chains).read_text())
    text = Path(options.netlist).read_text()

    # Tie one flop's scan input low, which cuts its chain in the middle
    if options.fault == "break":
        position, name = flop(chains, 0, 0.5)
        text = set_pin(text, name, "SI", "1'b0")
        print(f"fault: {chains[0]['input']} cut at flop {position}, {name}, whose SI is tied low")

    # Swap two flops' scan inputs across chains, at a third and two thirds of their lengths
    elif options.fault == "swap":
        if len(chains) < 2:
            sys.exit("fault: a swap needs two chains")
        first_position, first = flop(chains, 0, 1 / 3)
        second_position, second = flop(chains, 1, 2 / 3)
        first_net = pin_net(text, instance_span(text, first), "SI")
        second_net = pin_net(text, instance_span(text, second), "SI")
        text = set_pin(text, first, "SI", second_net)
        text = set_pin(text, second, "SI", first_net)
        print(f"fault: SI of {chains[0]['input']} flop {first_position}, {first}, swapped with "
              f"SI of {chains[1]['input']} flop {second_position}, {second}")

    # Take one flop off scan_en, so that it captures its functional input while the others shift
    elif options.fault == "enable":
        position, name = flop(chains, len(chains) - 1, 0.5)
        text = set_pin(text, name, "SE", "1'b0")
        print(f"fault: {chains[-1]['input']} flop {position}, {name}, has SE tied low")

    # Take the first clock gate off scan_en, so that only its functional enable and reset open it
    else:
        match = re.search(r"^\s*(ICG\S*)\s+(\\\S+ |\S+)\s*\(", text, re.M)
        if not match:
            sys.exit("fault: the netlist has no clock gate")
        name = match.group(2).strip().lstrip("\\")
        text = set_pin(text, name, "SE", "1'b0")
        print(f"fault: clock gate {name} ({match.group(1)}) has SE tied low")

    if text == Path(options.netlist).read_text():
        sys.exit("fault: the netlist did not change")
    Path(options.out).parent.mkdir(parents=True, exist_ok=True)
    Path(options.out).write_text(text)


if __name__ == "__main__":
    main()
