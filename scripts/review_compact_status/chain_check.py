#!/usr/bin/env python3
"""Traces every scan chain through a netlist's SI/QN pins and checks it against its chain file."""
import re
import sys
from collections import defaultdict

netlist, chains_path = sys.argv[1:3]

# instances of scan flops: SI net and QN net
text = open(netlist).read()
flops = {}
loads = defaultdict(list)
for match in re.finditer(r"\n\s*(\w+_ASAP7_75t_\w+)\s+(\\\S+ |\S+)\s*\((.*?)\);", text, re.S):
    master, name, body = match.groups()
    name = name.strip().lstrip("\\")
    pins = dict((p, n.strip().lstrip("\\").strip()) for p, n in re.findall(r"\.(\w+)\(([^()]*)\)", body))
    if master.startswith("SDF"):
        flops[name] = pins
        loads[pins.get("SI")].append((name, "SI"))
    elif re.match(r"(BUF|INV|HB)", master):
        loads[pins.get("A")].append((name, "Y" if "Y" in pins else None, pins.get("Y"), master))


def next_flops(net, depth=0):
    found = []
    for load in loads.get(net, []):
        if load[1] == "SI":
            found.append(load[0])
        elif depth < 20 and load[2]:
            found += next_flops(load[2], depth + 1)
    return found


# chain file
rows = defaultdict(list)
heads = {}
for line in open(chains_path):
    if line.startswith("# chain"):
        words = line.split()
        heads[int(words[2])] = (words[3], int(words[4]), words[7])
        continue
    if line.startswith("#") or line.startswith("chain\t"):
        continue
    chain, clock, position, instance, parity = line.rstrip("\n").split("\t")
    rows[int(chain)].append((int(position), instance, int(parity), clock))

problems = 0
seen = defaultdict(int)
for chain in sorted(rows):
    entries = sorted(rows[chain])
    clock, length, polarity = heads[chain]
    if [p for p, *_ in entries] != list(range(len(entries))):
        print(f"chain {chain}: positions not 0..{len(entries) - 1}")
        problems += 1
    if len(entries) != length:
        print(f"chain {chain}: header {length} flops, {len(entries)} rows")
        problems += 1
    bad_parity = [p for p, _, parity, _ in entries if parity != (p + 1) % 2]
    if bad_parity:
        print(f"chain {chain}: parity off at positions {bad_parity[:5]}")
        problems += 1
    expected = "upright" if len(entries) % 2 == 0 else "inverted"
    if polarity != expected:
        print(f"chain {chain}: header says scan_out {polarity}, length {len(entries)} gives {expected}")
        problems += 1
    # follow the netlist from scan_in
    net = f"scan_in[{chain}]"
    traced = []
    while True:
        nexts = next_flops(net)
        if len(nexts) != 1:
            break
        traced.append(nexts[0])
        net = flops[nexts[0]]["QN"]
        if len(traced) > 2000:
            break
    listed = [re.sub(r"\\", "", instance) for _, instance, _, _ in entries]
    if traced != listed:
        first = next((i for i, (a, b) in enumerate(zip(traced, listed)) if a != b), min(len(traced), len(listed)))
        print(f"chain {chain}: netlist order differs from the file at position {first} (netlist {len(traced)} flops)")
        problems += 1
    for instance in listed:
        seen[instance] += 1
    print(f"chain {chain} {clock} {len(entries)} flops, traced {len(traced)}, scan_out {polarity}")

multiple = [i for i, c in seen.items() if c > 1]
missing = [f for f in flops if f not in seen]
print(f"scan flops in the netlist {len(flops)}, in the file {len(seen)}, in two chains {len(multiple)}, in none {len(missing)}")
for name in ("u_regring.u_core_link.ring_edges[0]$_SDFFE_PP0P_", "u_regring.u_core_link.ring_edges[1]$_SDFFE_PP0P_",
             "u_regring.u_core_link.ring_edges[2]$_SDFFE_PP0P_", "u_regring.u_core_link.tick_seen$_DFF_P_",
             "u_regring.u_core_link.u_tick_sync.q$_DFF_P_", "u_regring.u_core_link.u_tick_sync.stage1$_DFF_P_",
             "u_regring.u_node.ring_tick$_SDFF_PP0_"):
    print(f"  {name}: in {seen.get(name, 0)} chain(s)")
print("problems", problems)
