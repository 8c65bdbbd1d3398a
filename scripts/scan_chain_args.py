# --------------------------------------------------------------------
# scan_chain_args.py
# Chain lengths and inversions as simulation plusargs
# --------------------------------------------------------------------

import json
import sys

CHAINS = 16
CHAINS_PER_GROUP = 4

failures = []


def fail(text):
    print(f"FAIL  {text}", file=sys.stderr)
    failures.append(text)


if len(sys.argv) != 3:
    fail("usage: scan_chain_args.py DESCRIPTION.json PLUSARGS")
    sys.exit(1)

try:
    with open(sys.argv[1]) as handle:
        description = json.load(handle)
except (OSError, ValueError) as error:
    fail(f"cannot read {sys.argv[1]}: {error}")
    sys.exit(1)

# --------------------------------------------------------------------
# Chains
# --------------------------------------------------------------------

chains = {}
for chain in description.get("chains", []):
    index = chain.get("chain")
    if index in chains:
        fail(f"chain {index} is described twice")
    chains[index] = chain

plusargs = []
for index in range(CHAINS):
    chain = chains.get(index)
    if chain is None:
        fail(f"chain {index} is not described")
        continue
    group = index // CHAINS_PER_GROUP
    elements = chain.get("elements", [])
    flops = sum(1 for element in elements if element.get("kind") == "flop")
    inversions = sum(1 for element in elements if element.get("inverting"))
    if chain.get("group") != group:
        fail(f"chain {index} is in group {chain.get('group')}, expected {group}")
    if chain.get("scan_in") != f"scan_in[{index}]" or chain.get("scan_out") != f"scan_out[{index}]":
        fail(f"chain {index} runs from {chain.get('scan_in')} to {chain.get('scan_out')}")
    if any(element.get("kind") not in ("flop", "lockup") for element in elements):
        fail(f"chain {index} has an element that is neither a flop nor a lockup latch")
    if not isinstance(chain.get("length"), int) or chain["length"] < 1:
        fail(f"chain {index} has no length")
        continue
    if chain["length"] != flops:
        fail(f"chain {index} states length {chain['length']} and lists {flops} flip-flops")
    plusargs += [f"+length{index}={chain['length']}", f"+invert{index}={inversions % 2}"]
    print(f"chain {index:2d}  group {group}  length {chain['length']:4d}  "
          f"{len(elements) - flops} lockup latches  {inversions} inverting")

# --------------------------------------------------------------------
# Groups
# --------------------------------------------------------------------

for group in description.get("groups", []):
    number = group.get("group")
    members = [index for index in range(CHAINS) if index // CHAINS_PER_GROUP == number]
    if group.get("clock") != f"clk_shift{number}" or sorted(group.get("chains", [])) != members:
        fail(f"group {number} is {group.get('clock')} with chains {group.get('chains')}")
    total = sum(chains[index].get("length", 0) for index in members if index in chains)
    if group.get("flops") != total:
        fail(f"group {number} states {group.get('flops')} flip-flops, its chains hold {total}")

if failures:
    sys.exit(1)

with open(sys.argv[2], "w") as handle:
    handle.write(" ".join(plusargs) + "\n")
