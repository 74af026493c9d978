import re
import sys

# usage: sram_duty.py ACTIVITY NETLIST RUN_LOG
#
# Share of the dumped span in which each SRAM port's memory enable is high. The enables change only at their port's
# clock edge, so the share is also that of the port's clock edges with an access. The simulator counts the time before
# the dump began as time at 0, so the span runs from the run's ACTIVITY from line to the end of the dump.
source, netlist, log = sys.argv[1], sys.argv[2], sys.argv[3]
PINS = ("A_MEN", "B_MEN")


def plain(name):
    return name.strip().lstrip("\\").replace("\\", "")


start = None
for line in open(log):
    found = re.match(r"ACTIVITY from (\d+) ps", line)
    if found:
        start = int(found.group(1))
if start is None:
    sys.exit(f"{log}: no ACTIVITY from line")

# enable nets of every SRAM instance
cell = re.compile(r"^\s*(RM_IHPSG13_\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.S | re.M)
connection = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
enables = {}
for kind, name, body in cell.findall(open(netlist).read()):
    pins = {pin: plain(net) for pin, net in connection.findall(body)}
    enables[plain(name)] = {pin: pins[pin] for pin in PINS if pin in pins}
if len(enables) != 9:
    sys.exit(f"{netlist}: {len(enables)} SRAM instances, not 9")

# time high of each net at the top of the netlist, which the dump holds under the bench's dut
entry = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ \d+\) \(TX (\d+)\) \(TB \d+\) \(TC (\d+)\)\)")
duration = None
scopes = []
high = {}
for line in open(source):
    stripped = line.strip()
    found = re.match(r"\(DURATION (\d+)\)", stripped)
    if found:
        duration = int(found.group(1))
    elif stripped.startswith("(INSTANCE "):
        scopes.append(plain(stripped[len("(INSTANCE "):]))
    elif stripped == "(NET":
        scopes.append("(NET")
    elif stripped == ")" and scopes:
        scopes.pop()
    else:
        found = entry.match(line)
        if found and scopes == ["idle_power_trace", "bench", "dut", "(NET"]:
            high[plain(found.group(1))] = (int(found.group(3)), int(found.group(4)), int(found.group(5)))
if duration is None or duration <= start:
    sys.exit(f"{source}: no duration beyond the start at {start} ps")

span = duration - start
print(f"SRAM span {start / 1e6:.1f} to {duration / 1e6:.1f} us")
for instance in sorted(enables):
    for pin in PINS:
        net = enables[instance].get(pin)
        if net is None:
            continue
        if net not in high:
            sys.exit(f"{source}: no activity of {net} at {instance}/{pin}")
        time_high, time_unknown, toggles = high[net]
        if time_unknown:
            sys.exit(f"{source}: {net} at {instance}/{pin} is unknown for {time_unknown} ps")
        print(f"SRAM {instance} {pin} {100 * time_high / span:.2f}% toggles {toggles}")
