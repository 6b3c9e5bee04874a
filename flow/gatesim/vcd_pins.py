#!/usr/bin/env python3
"""Give every cell pin of a flat netlist the VCD code of its net.

OpenSTA takes activity from instance pins, while the simulator dumps the nets
of the netlist's module. VCD lets one code stand for several variables, so only
the header changes and the value changes are copied as they are.
"""

import argparse
import shutil
import sys


def read_pins(path):
    """Map each net to its (instance, pin) pairs."""
    pins = {}
    with open(path) as stream:
        for line in stream:
            instance, pin, net = line.rstrip("\n").split("\t")
            # The database escapes brackets inside names, the simulator does not.
            pins.setdefault(net.replace("\\", ""), []).append((instance.replace("\\", ""), pin))
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("pins", help="instance, pin and net on each line, tab-separated")
    parser.add_argument("scope", help="scope of the netlist, as power_top.bench.dut")
    parser.add_argument("source", help="VCD of the netlist's nets")
    parser.add_argument("target", help="VCD with the pins added")
    arguments = parser.parse_args()

    pins = read_pins(arguments.pins)
    wanted = arguments.scope.split(".")
    stack = []
    codes = {}
    header = []
    skipping = 0

    with open(arguments.source, "rb") as source, open(arguments.target, "wb") as target:
        for raw in source:
            line = raw.decode()
            words = line.split()

            # Empty cell scopes under the netlist are dropped, since the pins
            # below take their names.
            if words[:1] == ["$scope"]:
                if stack == wanted:
                    skipping += 1
                    continue
                stack.append(words[2])
            elif words[:1] == ["$upscope"]:
                if skipping:
                    skipping -= 1
                    continue
                if stack == wanted:
                    added = 0
                    instances = {}
                    for net, code in codes.items():
                        for instance, pin in pins.get(net, []):
                            instances.setdefault(instance, []).append((pin, code))
                    for instance, entries in instances.items():
                        header.append(" $scope module %s $end\n" % instance)
                        for pin, code in entries:
                            header.append("  $var wire 1 %s %s $end\n" % (code, pin))
                            added += 1
                        header.append(" $upscope $end\n")
                    print("vcd pins: %d nets, %d pins of %d instances" % (len(codes), added, len(instances)))
                stack.pop()
            elif words[:1] == ["$var"] and stack == wanted and not skipping:
                # $var wire WIDTH CODE NAME [RANGE] $end
                width, code, name = int(words[2]), words[3], words[4]
                if width == 1 and len(words) == 6:
                    codes[name] = code
            elif skipping:
                continue

            header.append(line)
            if words[:1] == ["$enddefinitions"]:
                break

        if not codes:
            sys.exit("vcd pins: no nets under %s in %s" % (arguments.scope, arguments.source))
        target.write("".join(header).encode())
        shutil.copyfileobj(source, target, 1 << 24)


if __name__ == "__main__":
    main()
