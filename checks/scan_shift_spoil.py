import re
import sys

mode, source, target = sys.argv[1:4]
text = open(source).read()

# scan flops with their output and scan input nets
instance = re.compile(r"^ sg13g2_sdf\S+ (\S+)\s+\((.*?)\);", re.S | re.M)
flops = []
for match in instance.finditer(text):
    pins = dict(re.findall(r"\.(\w+)\((.*?)\)", match.group(2), re.S))
    flops.append((match, pins.get("Q", ""), pins.get("SCD", "")))
if not flops:
    sys.exit(f"no scan flops in {source}")

# a flop in the middle of the netlist, and one that follows another flop directly
outputs = {q.strip(): index for index, (match, q, scd) in enumerate(flops) if q.strip()}
middle = len(flops) // 2
follower = next(index for index in range(middle, len(flops)) if flops[index][2].strip() in outputs)

if mode == "cut":
    match, q, scd = flops[middle]
    new = match.group(0).replace(f".SCD({scd})", ".SCD()")
    print(f"scan input of {match.group(1)} left open")
elif mode == "bypass":
    match, q, scd = flops[follower]
    before = flops[outputs[scd.strip()]]
    new = match.group(0).replace(f".SCD({scd})", f".SCD({before[2]})")
    print(f"{match.group(1)} takes the scan input of {before[0].group(1)}, so its chain loses a flop")
else:
    sys.exit(f"unknown spoil {mode}")

open(target, "w").write(text[:match.start()] + new + text[match.end():])
