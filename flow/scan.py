# ============================================================================
#  scan.py   Scan flop replacement by clock domain
# ============================================================================

import collections
import os
import sys

import odb
import openroad
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import design_rules as rules

env = os.environ
flow_dir = env["FLOW_DIR"]
openroad.set_thread_count(int(env["THREADS"]))

tech = Tech()
design = Design(tech)
design.readDb(os.path.join(flow_dir, "2_pdn.odb"))
block = design.getBlock()
db = tech.getDB()
masters = {master.getName(): master for lib in db.getLibs() for master in lib.getMasters()}


def fail(message):
    print(f"[ERROR FLOW] {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
#  Clock domains
# ----------------------------------------------------------------------------
# A flop's domain is the test mux that its clock comes from, through clock
# gates, buffers and inverters.
def clock_domain(inst):
    iterm = inst.findITerm("CLK")
    for _ in range(64):
        net = iterm.getNet() if iterm else None
        if net is None:
            return None
        driver = None
        for candidate in net.getITerms():
            if candidate.isOutputSignal():
                driver = candidate.getInst()
        if driver is None:
            return None
        for domain, root in rules.DOMAIN_ROOTS.items():
            if driver.getName().startswith(root + "."):
                return domain
        master = driver.getMaster().getName()
        input_name = "CLK" if master.startswith("ICG") else None
        iterm = driver.findITerm(input_name) if input_name else None
        if iterm is None:
            inputs = [term for term in driver.getITerms()
                      if term.isInputSignal() and term.getNet() is not None]
            if len(inputs) != 1:
                return None
            iterm = inputs[0]
    return None


# ----------------------------------------------------------------------------
#  Replacement
# ----------------------------------------------------------------------------
scan_enable = block.findBTerm("scan_en")
if scan_enable is None or scan_enable.getNet() is None:
    fail("no scan_en port net")
scan_enable = scan_enable.getNet()

replaced = collections.Counter()
kept = []
flops = [inst for inst in block.getInsts()
         if inst.getMaster().isSequential() and not inst.getMaster().isBlock()]
for inst in flops:
    name = inst.getName()
    master = inst.getMaster().getName()
    base, vt = rules.base_master(master)
    twin = rules.SCAN_TWIN.get(base)
    if twin is None or rules.scan_excluded(name):
        if not base.startswith("ICG"):
            kept.append((name, master))
        continue
    domain = clock_domain(inst)
    if domain is None:
        fail(f"no clock domain for flop {name}")

    # New cell on the same nets, then the old name back
    scan_master = masters[f"{twin}_ASAP7_75t_{vt}"]
    scan_inst = odb.dbInst_create(block, scan_master, name + "__scan")
    for pin in ("CLK", "D", "QN"):
        net = inst.findITerm(pin).getNet()
        if net is not None:
            scan_inst.findITerm(pin).connect(net)
    scan_inst.findITerm("SE").connect(scan_enable)
    odb.dbInst_destroy(inst)
    scan_inst.rename(name)
    odb.dbStringProperty_create(scan_inst, "scan_domain", domain)
    replaced[domain] += 1

# ----------------------------------------------------------------------------
#  Report
# ----------------------------------------------------------------------------
lines = ["Scan replacement report", "", "Scan flops by clock domain:", ""]
lines.append(f"{'domain':10s} {'flops':>8s} {'chains':>7s} {'per chain':>10s}")
for domain, chains in rules.CHAINS.items():
    count = replaced[domain]
    lines.append(f"{domain:10s} {count:8d} {chains:7d} {-(-count // chains):10d}")
lines.append(f"{'total':10s} {sum(replaced.values()):8d} {sum(rules.CHAINS.values()):7d}")
lines.append("")
lines.append(f"Sequential cells left out of scan ({len(kept)}):")
lines.append("")
for name, master in sorted(kept, key=lambda item: rules.natural_key(item[0])):
    lines.append(f"  {name:50s} {master}")
report = "\n".join(lines) + "\n"
with open(os.path.join(flow_dir, "reports", "scan.rpt"), "w") as handle:
    handle.write(report)
print(report)

unexpected = [name for name, master in kept
              if not rules.scan_excluded(name)]
if unexpected:
    fail(f"{len(unexpected)} flops outside the clock muxes and reset synchronizers have no scan twin")
for domain in rules.CHAINS:
    if replaced[domain] < rules.CHAINS[domain]:
        fail(f"domain {domain} has fewer scan flops than chains")

design.writeDb(os.path.join(flow_dir, "3_scan.odb"))
