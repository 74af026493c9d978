#!/usr/bin/env python3
# usage: spare_inventory.py FINAL_DEF SPARE_RECORD CELL_LEF PACKAGE OUTPUT_CSV
import collections
import csv
import re
import sys

ORIENT = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}


def unescape(name):
    return name.replace("\\", "")


def read_lef(path):
    sizes = {}
    directions = collections.defaultdict(dict)
    macro = None
    pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif words[0] == "SIZE" and macro:
            sizes[macro] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN" and macro:
            pin = words[1]
        elif words[0] == "DIRECTION" and macro and pin:
            directions[macro][pin] = words[1]
        elif words[0] == "USE" and macro and pin and words[1] in ("POWER", "GROUND"):
            directions[macro].pop(pin, None)
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
    return sizes, directions


def read_def(path):
    units = None
    components = {}
    pins = collections.defaultdict(dict)
    section = None
    statement = ""
    for line in open(path):
        text = line.strip()
        if text.startswith("UNITS DISTANCE MICRONS"):
            units = int(text.split()[3])
            continue
        if text.startswith("COMPONENTS "):
            section = "components"
            continue
        if text.startswith("NETS "):
            section = "nets"
            continue
        if text.startswith("END COMPONENTS") or text.startswith("END NETS"):
            section = None
            continue
        if section is None:
            continue
        statement += " " + text
        if not text.endswith(";"):
            continue
        words = statement.split()
        statement = ""
        if not words or words[0] != "-":
            continue
        if section == "components":
            text = " ".join(words)
            match = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
            if match:
                status, x, y, orient = match.groups()
            elif "+ UNPLACED" in text:
                status, x, y, orient = "UNPLACED", 0, 0, None
            else:
                raise SystemExit("spare inventory: FAIL, unparsed component: " + text[:120])
            components[unescape(words[1])] = (words[2], status, int(x), int(y), orient)
        else:
            net = unescape(words[1])
            routing = " ".join(words).split(" + ")[0]
            for inst, pin in re.findall(r"\( (\S+) (\S+) \)", routing):
                if inst != "PIN":
                    pins[unescape(inst)][pin] = net
    if units is None:
        raise SystemExit("spare inventory: FAIL, no UNITS line in " + path)
    return units, components, pins


def revision_value(path):
    match = re.search(r"REVISION_ID\s*=\s*8'h([0-9a-fA-F]{2})", open(path).read())
    if not match:
        raise SystemExit("spare inventory: FAIL, no REVISION_ID in " + path)
    return int(match.group(1), 16)


def main():
    def_path, record_path, lef_path, package_path, output_path = sys.argv[1:6]
    sizes, directions = read_lef(lef_path)
    units, components, pins = read_def(def_path)
    faults = []

    # every spare and revision id cell where the spare stage put it
    record = list(csv.DictReader(open(record_path)))
    if not record:
        raise SystemExit("spare inventory: FAIL, empty record " + record_path)
    recorded = set()
    for row in record:
        name = row["instance"] = unescape(row["instance"])
        recorded.add(name)
        if name not in components:
            faults.append(f"{name} is missing")
            continue
        master, status, x, y, orient = components[name]
        if master != row["master"]:
            faults.append(f"{name} is {master}, placed as {row['master']}")
        if status != "FIXED":
            faults.append(f"{name} is {status}, not FIXED")
        if abs(x / units - float(row["x_um"])) > 0.001 or abs(y / units - float(row["y_um"])) > 0.001:
            faults.append(f"{name} moved from {row['x_um']} {row['y_um']} to {x / units:.3f} {y / units:.3f}")
        if orient != ORIENT.get(row["orient"], row["orient"]):
            faults.append(f"{name} turned from {row['orient']} to {orient}")
    for name in components:
        if name.startswith("spare_") and name not in recorded:
            faults.append(f"{name} is not in the spare stage's record")

    # spare inputs on their group's tie nets, outputs open
    groups = collections.OrderedDict()
    for row in record:
        name = row["instance"]
        if not name.startswith("spare_") or name not in components:
            continue
        group = re.match(r"spare_(.+?)_(nand2|nor2|and2|or2|xor2|aoi21|oai21|mux2|inv|invx4|buf|bufx8|delay|flop|"
                         r"clock_gate|diode|tielo|tiehi)(_[a-h])?$", name)
        if not group:
            faults.append(f"{name} does not name its group and kind")
            continue
        group_name = group.group(1)
        groups.setdefault(group_name, []).append(name)
        master = components[name][0]
        for pin, direction in directions[master].items():
            net = pins.get(name, {}).get(pin)
            if master == "sg13g2_tielo" and direction == "OUTPUT":
                if net is None or not net.startswith(f"spare_{group_name}_low_"):
                    faults.append(f"{name}/{pin} is on {net}, not its group's tie net")
            elif direction == "INPUT":
                if net is None or not net.startswith(f"spare_{group_name}_low_"):
                    faults.append(f"{name}/{pin} is on {net}, not its group's tie net")
            elif net is not None:
                faults.append(f"{name}/{pin} drives {net}")

    # revision id pairs: side by side, facing, the bit's net on the cell of its value
    value = revision_value(package_path)
    load_count = collections.Counter(net for inst_pins in pins.values() for net in inst_pins.values())
    revision_rows = []
    for bit in range(8):
        low = f"u_core.u_cfg_space.u_revision.g_bit[{bit}].u_low"
        high = f"u_core.u_cfg_space.u_revision.g_bit[{bit}].u_high"
        if low not in components or high not in components:
            faults.append(f"revision id bit {bit} has lost a cell of its pair")
            continue
        low_master, _, low_x, low_y, low_orient = components[low]
        _, _, high_x, high_y, high_orient = components[high]
        width = round(sizes[low_master][0] * units)
        if high_y != low_y or high_x != low_x + width:
            faults.append(f"revision id bit {bit}: the pair does not abut")
        if (low_orient, high_orient) not in (("N", "FN"), ("FS", "S")):
            faults.append(f"revision id bit {bit}: the pair stands {low_orient} {high_orient}, not facing")
        wanted, other = (high, low) if value >> bit & 1 else (low, high)
        wanted_net = pins.get(wanted, {}).get("L_HI" if wanted == high else "L_LO")
        other_net = pins.get(other, {}).get("L_HI" if other == high else "L_LO")
        if wanted_net is None or load_count[wanted_net] < 2:
            faults.append(f"revision id bit {bit}: {wanted} drives nothing, though the value is {value:02X}h")
        if other_net is not None and load_count[other_net] > 1:
            faults.append(f"revision id bit {bit}: {other} drives {other_net}")
        revision_rows.append([f"revision_id_{bit}", "revision", low, low_master, f"{low_x / units:.3f}",
                              f"{low_y / units:.3f}", low_orient, "drives" if wanted == low else "open"])
        revision_rows.append([f"revision_id_{bit}", "revision", high, components[high][0], f"{high_x / units:.3f}",
                              f"{high_y / units:.3f}", high_orient, "drives" if wanted == high else "open"])

    # the inventory
    def kind_of(group_name):
        if re.match(r"t\d\d$", group_name):
            return "lattice"
        if group_name.startswith("reach"):
            return "reach"
        if group_name.startswith("pads_"):
            return "pads"
        if group_name == "wake":
            return "wake"
        return "unit"

    with open(output_path, "w", newline="") as out:
        writer = csv.writer(out)
        out.write("# spare cells and revision id pairs of the final layout, written by flow/spare_inventory.py\n")
        writer.writerow(["group", "set", "instance", "cell", "x_um", "y_um", "orient", "output"])
        for group_name, members in groups.items():
            for name in members:
                master, _, x, y, orient = components[name]
                output = "tie" if master == "sg13g2_tielo" else "open"
                writer.writerow([group_name, kind_of(group_name), name, master, f"{x / units:.3f}", f"{y / units:.3f}",
                                 orient, output])
        writer.writerows(revision_rows)

    cells = [c for c in components.values() if c[0].startswith("sg13g2_") and c[0] in sizes
             and not re.match(r"sg13g2_(fill|decap|Filler|IOPad|Corner)", c[0])]
    area = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in cells)
    spares = [components[n] for members in groups.values() for n in members]
    spare_area = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in spares)
    by_set = collections.Counter(kind_of(g) for g in groups)
    print(f"spare groups: {len(groups)} ({', '.join(f'{k} {v}' for k, v in sorted(by_set.items()))})")
    print(f"spare cells: {len(spares)} of {len(cells)} standard cells ({100 * len(spares) / len(cells):.2f}%), "
          f"{spare_area:.0f} of {area:.0f} um2 ({100 * spare_area / area:.2f}%)")
    for master, count in sorted(collections.Counter(c[0] for c in spares).items()):
        print(f"  {master:24s} {count}")
    print(f"revision id: {value:02X}h from {len(revision_rows) // 2} tie pairs")
    if faults:
        for fault in faults[:20]:
            print("FAIL " + fault)
        print(f"spare inventory: FAIL, {len(faults)} faults")
        sys.exit(1)
    print("spare inventory: passed")


if __name__ == "__main__":
    main()
