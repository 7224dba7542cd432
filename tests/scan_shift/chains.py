# ============================================================================
#  chains.py   Netlist and traced scan chains of a database
# ============================================================================
# Run with openroad -python chains.py DATABASE OUTPUT_DIR

import json
import os
import re
import sys

import odb
from openroad import Design, Tech

database, out_dir = sys.argv[1:3]
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()

design.evalTclString(f"write_verilog {os.path.join(out_dir, 'netlist.v')}")


def fail(message):
    print(f"chains: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
#  Tracing
# ----------------------------------------------------------------------------
# Buffers and inverters between stages are followed, and every other load is
# taken to be functional logic.
def is_scan_flop(inst):
    return inst.getMaster().getName().startswith("SDF")


def passing_cell(inst):
    name = inst.getMaster().getName()
    if name.startswith(("BUF", "HB")):
        return 0
    if name.startswith("INV"):
        return 1
    return None


def next_stages(net, parity):
    """Scan inputs and ports reached from net, with their inversion parity."""
    found = []
    pending = [(net, parity)]
    seen = set()
    while pending:
        net, parity = pending.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                found.append(("port", bterm.getName(), parity))
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if is_scan_flop(inst) and pin == "SI":
                found.append(("flop", inst, parity))
                continue
            inversion = passing_cell(inst)
            if inversion is None:
                continue
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    pending.append((output.getNet(), parity ^ inversion))
    return [item for item in found if item[0] == "flop" or item[1].startswith("scan_out")]


def trace(index):
    port = block.findBTerm(f"scan_in[{index}]")
    if port is None or port.getNet() is None:
        return None, f"scan_in[{index}] is not connected"
    net = port.getNet()
    parity = 0
    flops = []
    on_chain = set()
    while True:
        stages = next_stages(net, parity)
        if len(stages) != 1:
            names = ", ".join(item[1] if item[0] == "port" else item[1].getName() for item in stages)
            where = flops[-1].getName() if flops else f"scan_in[{index}]"
            return None, f"{len(stages)} next stages after {where} ({names})"
        kind, target, parity = stages[0]
        if kind == "port":
            if target != f"scan_out[{index}]":
                return None, f"ends on {target}"
            properties = [odb.dbStringProperty_find(inst, "scan_domain") for inst in flops]
            domain = ",".join(sorted({prop.getValue() if prop else "?" for prop in properties}))
            return {"flops": [inst.getName() for inst in flops], "inversions": parity,
                    "domain": domain}, None
        if target.getId() in on_chain:
            return None, f"loops back to {target.getName()}"
        on_chain.add(target.getId())
        flops.append(target)
        parity ^= 1
        net = target.findITerm("QN").getNet()
        if net is None:
            return None, f"{target.getName()} output is not connected"


# ----------------------------------------------------------------------------
#  Chains
# ----------------------------------------------------------------------------
chains = []
index = 0
while block.findBTerm(f"scan_in[{index}]") is not None:
    chain, error = trace(index)
    chains.append({"index": index, "error": error, **(chain or {"flops": [], "inversions": 0, "domain": "?"})})
    index += 1
if not chains:
    fail("no scan_in ports")

# Flop counts of the stitch report that belongs to the database, when present
report = os.path.join(os.path.dirname(database), "reports", "scan_chains.rpt")
if os.path.exists(report):
    with open(report) as handle:
        for line in handle:
            match = re.match(r"\s*(\d+)\s+\w+\s+(\d+)\s+\d+\s", line)
            if match and int(match.group(1)) < len(chains):
                chains[int(match.group(1))]["reported"] = int(match.group(2))

scan_flops = sum(1 for inst in block.getInsts() if is_scan_flop(inst))
with open(os.path.join(out_dir, "chains.json"), "w") as handle:
    json.dump({"database": database, "scan_flops": scan_flops, "chains": chains}, handle)
print(f"chains: {len(chains)} chains traced, {scan_flops} scan flops in the database")
