#!/usr/bin/env python3
import sys


def find(parent, node):
    while parent.setdefault(node, node) != node:
        parent[node] = parent[parent[node]]
        node = parent[node]
    return node


def unmap(name, names):
    if ":" in name:
        head, pin = name.split(":", 1)
        return names.get(head, head) + "/" + pin
    return names.get(name, name)


def check(path):
    names = {}
    faults = []
    nets = 0
    section = None
    net = None
    pins = []
    parent = {}

    def close(line_number):
        nonlocal nets
        if net is None:
            return
        if len(pins) < 2:
            return
        nets += 1
        if not parent:
            faults.append(f"{unmap(net, names)}: {len(pins)} pins and no resistor (line {line_number})")
            return
        roots = {}
        for pin in pins:
            roots.setdefault(find(parent, pin), []).append(pin)
        if len(roots) > 1:
            groups = sorted(roots.values(), key=len, reverse=True)
            apart = ", ".join(unmap(pin, names) for group in groups[1:] for pin in group)
            faults.append(f"{unmap(net, names)}: {apart} apart from the other {len(groups[0])} pins")

    with open(path) as spef:
        for line_number, line in enumerate(spef, 1):
            fields = line.split()
            if not fields or line.startswith("//"):
                continue
            keyword = fields[0]
            if keyword == "*NAME_MAP":
                section = "names"
            elif keyword == "*D_NET":
                if net is not None:
                    raise ValueError(f"{path}:{line_number}: *D_NET inside {net}")
                net = fields[1]
                pins = []
                parent = {}
                section = None
            elif keyword in ("*CONN", "*CAP", "*RES"):
                if net is None:
                    raise ValueError(f"{path}:{line_number}: {keyword} outside a net")
                section = keyword
            elif keyword == "*END":
                if net is None:
                    raise ValueError(f"{path}:{line_number}: *END outside a net")
                close(line_number)
                net = None
                section = None
            elif section == "names" and keyword.startswith("*") and keyword[1:].isdigit():
                names[keyword] = fields[1]
            elif section == "*CONN":
                if keyword not in ("*I", "*P") or len(fields) < 3:
                    raise ValueError(f"{path}:{line_number}: connection not understood: {line.strip()}")
                pins.append(fields[1])
            elif section == "*RES":
                if len(fields) != 4:
                    raise ValueError(f"{path}:{line_number}: resistor not understood: {line.strip()}")
                first = find(parent, fields[1])
                second = find(parent, fields[2])
                parent[first] = second
            elif section == "*CAP":
                if len(fields) not in (3, 4):
                    raise ValueError(f"{path}:{line_number}: capacitor not understood: {line.strip()}")
    if net is not None:
        raise ValueError(f"{path}: ends inside net {unmap(net, names)}")
    if nets == 0:
        raise ValueError(f"{path}: no net with two or more pins")
    return nets, faults


status = 0
if len(sys.argv) < 2:
    sys.exit("usage: spef_nets.py SPEF...")
for path in sys.argv[1:]:
    try:
        nets, faults = check(path)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        status = 1
        continue
    for fault in faults[:20]:
        print(f"FAIL {path}: {fault}")
    if len(faults) > 20:
        print(f"FAIL {path}: and {len(faults) - 20} more")
    print(f"{path}: {nets} nets of two or more pins, {len(faults)} with a pin apart from the rest")
    if faults:
        status = 1
print("spef nets: " + ("failed" if status else "passed"))
sys.exit(status)
