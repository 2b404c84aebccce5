#!/usr/bin/env python3
# Antenna report by pin

import argparse
import collections
import re
import sys


def read(path):
    """Violating pins of a check_antennas report: (net, pin, master, layers)."""
    pins = []
    net = pin = master = layer = None
    layers = set()

    def close():
        if pin and layers:
            pins.append((net, pin, master, sorted(layers)))

    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            found = re.match(r"Net:\s+(\S+)$", text)
            if found:
                close()
                net, pin, layers = found.group(1), None, set()
                continue
            found = re.match(r"Pin:\s+(\S+)\s+\((\S+)\)$", text)
            if found:
                close()
                pin, master, layers = found.group(1), found.group(2), set()
                continue
            found = re.match(r"Layer:\s+(\S+)$", text)
            if found:
                layer = found.group(1)
                continue
            if re.match(r"(Partial|Cumulative) area ratio:", text):
                continue
            if re.match(r"Required ratio:", text):
                if "VIOLATED" in text:
                    layers.add(layer)
                continue
            sys.exit("antenna_pins: line %d not understood: %s" % (number, text))
    close()
    return pins


def kind(pin, master):
    if master == "qrd_engine":
        return "engine input"
    if master.startswith("sky130_sram"):
        return "SRAM input"
    if "diode" in master:
        return "diode"
    return "cell input"


def main():
    parser = argparse.ArgumentParser(description="summarize a check_antennas report by the kind of pin")
    parser.add_argument("report")
    parser.add_argument("--nets", type=int, default=15, help="nets to list with the most violating pins")
    args = parser.parse_args()
    pins = read(args.report)
    print("antenna_pins: %d violating pins on %d nets" % (len(pins), len({net for net, _, _, _ in pins})))
    kinds = collections.Counter(kind(pin, master) for _, pin, master, _ in pins)
    for name, count in kinds.most_common():
        print("  %-14s %6d" % (name, count))
    layers = collections.Counter(layer for _, _, _, found in pins for layer in found)
    print("antenna_pins: violations by layer: " + ", ".join("%s %d" % item for item in sorted(layers.items())))
    masters = collections.Counter(master for _, _, master, _ in pins)
    print("antenna_pins: masters: " + ", ".join("%s %d" % item for item in masters.most_common(8)))
    engines = collections.Counter(re.sub(r"\[\d+\]", "[]", pin.split("/", 1)[1]) for _, pin, master, _ in pins
                                  if master == "qrd_engine")
    if engines:
        print("antenna_pins: engine pins: " + ", ".join("%s %d" % item for item in engines.most_common(10)))
    per_net = collections.Counter(net for net, _, _, _ in pins)
    for net, count in per_net.most_common(args.nets):
        print("  net %s: %d pins" % (net, count))
    return 0


if __name__ == "__main__":
    sys.exit(main())
