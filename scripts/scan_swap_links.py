#!/usr/bin/env python3
"""Write a copy of a stitched flat netlist with two scan links swapped: the shift inputs of the
middle flop of chain 0 and of the flop a third along chain 1 trade nets."""
import re
import sys

INSTANCE = re.compile(r"^\s*((?:SDFH|BUF)x\w+_ASAP7_75t_\w+)\s+(\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^()\s]+)\s*\)")


def main():
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        text = handle.read()

    shift_input = {}
    output = {}
    buffered = {}
    for match in INSTANCE.finditer(text):
        pins = {name: net.strip() for name, net in PIN.findall(match.group(3))}
        if match.group(1).startswith("BUF"):
            buffered[pins.get("A")] = pins.get("Y")
        else:
            shift_input[pins["SI"]] = match.group(2)
            output[match.group(2)] = pins.get("QN")

    # port buffers are passed through
    def chain(index):
        flops = []
        net = f"scan_in[{index}]"
        while len(flops) <= len(output):
            while net not in shift_input and net in buffered:
                net = buffered[net]
            if net not in shift_input:
                break
            flops.append(shift_input[net])
            net = output[flops[-1]]
        return flops

    first = chain(0)
    second = chain(1)
    if len(first) < 3 or len(second) < 3:
        sys.exit("scan_swap_links: chains 0 and 1 not found")
    victims = [first[len(first) // 2], second[len(second) // 3]]

    def swap(match):
        name = match.group(2)
        if match.group(1).startswith("BUF") or name not in victims:
            return match.group(0)
        other = victims[1 - victims.index(name)]
        other_net = next(net for net, flop in shift_input.items() if flop == other)
        if other_net.startswith("\\"):
            other_net += " "
        return re.sub(r"\.SI\(\s*(\\\S+ |[^()\s]+)\s*\)", lambda _: f".SI({other_net})", match.group(0))

    with open(target, "w") as handle:
        handle.write(INSTANCE.sub(swap, text))
    print(f"scan_swap_links: chain 0 ({len(first)} flops) at {victims[0]}, "
          f"chain 1 ({len(second)} flops) at {victims[1]}")


if __name__ == "__main__":
    main()
