# ============================================================================
#  stitch.py   Scan chains stitched by location after global placement
# ============================================================================

import collections
import fnmatch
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
band = float(env["SCAN_BAND"])

tech = Tech()
design = Design(tech)
design.readDb(os.path.join(flow_dir, "4_1_global.odb"))
block = design.getBlock()
db = tech.getDB()
dbu = block.getDbUnitsPerMicron()
masters = {master.getName(): master for lib in db.getLibs() for master in lib.getMasters()}


def fail(message):
    print(f"[ERROR FLOW] {message}")
    sys.exit(1)


def center(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2.0 / dbu, (box.yMin() + box.yMax()) / 2.0 / dbu


# ----------------------------------------------------------------------------
#  Scan flops by domain
# ----------------------------------------------------------------------------
domains = collections.defaultdict(list)
for inst in block.getInsts():
    prop = odb.dbStringProperty_find(inst, "scan_domain")
    if prop is not None:
        if not inst.isPlaced():
            fail(f"scan flop {inst.getName()} is not placed")
        domains[prop.getValue()].append(inst)
for domain in rules.CHAINS:
    if len(domains[domain]) < rules.CHAINS[domain]:
        fail(f"domain {domain} has {len(domains[domain])} scan flops")


# ----------------------------------------------------------------------------
#  Chain order
# ----------------------------------------------------------------------------
# A domain's flops are cut into equal horizontal stripes, one a chain, and
# each stripe is walked in a serpentine over bands of SCAN_BAND um.
def chain_orders(flops, count):
    flops = sorted(flops, key=lambda inst: (center(inst)[1], center(inst)[0]))
    size, extra = divmod(len(flops), count)
    chains, start = [], 0
    for index in range(count):
        stripe = flops[start:start + size + (1 if index < extra else 0)]
        start += len(stripe)
        bottom = center(stripe[0])[1]

        def walk(inst):
            x, y = center(inst)
            row = int((y - bottom) / band)
            return row, x if row % 2 == 0 else -x

        chains.append(sorted(stripe, key=walk))
    return chains


def is_first_stage(inst):
    return fnmatch.fnmatchcase(inst.getName(), rules.SYNC_FIRST_STAGE)


def is_gated(inst):
    net = inst.findITerm("CLK").getNet()
    if net is None:
        return False
    return any(iterm.isOutputSignal() and iterm.getInst().getMaster().getName().startswith("ICG")
               for iterm in net.getITerms())


def move_end(chain, position, allowed):
    """Swap the flop at one end of the chain for the nearest allowed one."""
    order = range(len(chain)) if position == 0 else range(len(chain) - 1, -1, -1)
    for index in order:
        if allowed(chain[index]):
            chain.insert(position if position == 0 else len(chain), chain.pop(index))
            return True
    return False


# ----------------------------------------------------------------------------
#  Stitching
# ----------------------------------------------------------------------------
def output_net(inst, index):
    iterm = inst.findITerm("QN")
    net = iterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, f"scan_chain_{index}_{inst.getId()}")
        iterm.connect(net)
    return net


def port_net(name):
    bterm = block.findBTerm(name)
    if bterm is None:
        fail(f"no port {name}")
    return bterm


def remove_dead_drivers(net):
    """Remove the buffers and ties that drove a net which now has no load."""
    pending = [net]
    while pending:
        net = pending.pop()
        if net.getBTerms() or any(iterm.isInputSignal() for iterm in net.getITerms()):
            continue
        for iterm in list(net.getITerms()):
            driver = iterm.getInst()
            iterm.disconnect()
            base, _ = rules.base_master(driver.getMaster().getName())
            if not base.startswith(("BUF", "HB", "INV", "TIE")):
                continue
            signals = [term for term in driver.getITerms()
                       if term.getSigType() not in ("POWER", "GROUND")]
            if any(term.getNet() is not None for term in signals if term.isOutputSignal()):
                continue
            for term in signals:
                if term.getNet() is not None:
                    pending.append(term.getNet())
                    term.disconnect()
            odb.dbInst_destroy(driver)
        odb.dbNet_destroy(net)


def place_at_port(inst, bterm):
    """Put a cell on the row site nearest to a port pin, inside the core."""
    found, x, y = bterm.getFirstPinLocation()
    if not found:
        fail(f"port {bterm.getName()} is not placed")
    core = block.getCoreArea()
    master = inst.getMaster()
    x = min(max(x - master.getWidth() // 2, core.xMin()), core.xMax() - master.getWidth())
    y = min(max(y - master.getHeight() // 2, core.yMin()), core.yMax() - master.getHeight())
    row = min(block.getRows(), key=lambda row: abs(row.getOrigin()[1] - y))
    row_x, row_y = row.getOrigin()
    site = row.getSite().getWidth()
    inst.setOrient(row.getOrient())
    inst.setLocation(row_x + (x - row_x) // site * site, row_y)
    inst.setPlacementStatus("PLACED")


rows = []
buffer_master = masters[f"BUFx4_ASAP7_75t_{env['FLOP_VT']}"]
for domain, ports in rules.CHAIN_PORTS.items():
    for index, chain in zip(ports, chain_orders(domains[domain], rules.CHAINS[domain])):
        # No chain ends on a synchronizer's first stage. The scan ports are
        # timed against the domain's mean clock arrival, so both ends are
        # also free of clock gates, whose subtrees the tree builder balances
        # only coarsely.
        if is_gated(chain[0]) and not move_end(chain, 0, lambda inst: not is_gated(inst)):
            fail(f"chain {index} has only gated flops")
        if is_first_stage(chain[-1]) or is_gated(chain[-1]):
            if not move_end(chain, -1, lambda inst: not is_first_stage(inst) and not is_gated(inst)):
                fail(f"chain {index} can only end on a synchronizer or a gated flop")

        scan_in = port_net(f"scan_in[{index}]")
        net = scan_in.getNet()
        if net is None:
            net = odb.dbNet_create(block, f"scan_in[{index}]")
            scan_in.connect(net)
        length = 0.0
        previous = None
        for inst in chain:
            inst.findITerm("SI").connect(net)
            if previous is not None:
                (x0, y0), (x1, y1) = center(previous), center(inst)
                length += abs(x1 - x0) + abs(y1 - y0)
            net = output_net(inst, index)
            previous = inst

        # Scan output
        # The last flop reaches its port through a buffer placed at the pin,
        # so that the port is driven alike in every chain and the flop's own
        # loads stay apart from the port wire. Synthesis drives the port low
        # through a buffer and a tie cell, which are removed first.
        scan_out = port_net(f"scan_out[{index}]")
        old_net = scan_out.getNet()
        scan_out.disconnect()
        if old_net is not None:
            remove_dead_drivers(old_net)
        buffer = odb.dbInst_create(block, buffer_master, f"scan_out_buffer_{index}")
        buffer.findITerm("A").connect(net)
        port_wire = odb.dbNet_create(block, f"scan_out_{index}")
        buffer.findITerm("Y").connect(port_wire)
        scan_out.connect(port_wire)
        place_at_port(buffer, scan_out)
        (x0, y0), (x1, y1) = center(chain[-1]), center(buffer)
        to_buffer = abs(x1 - x0) + abs(y1 - y0)
        rows.append((index, domain, len(chain), chain[0].getName(), chain[-1].getName(),
                     length, to_buffer))

# ----------------------------------------------------------------------------
#  Report
# ----------------------------------------------------------------------------
lines = ["Scan chain report", "", "Chains as stitched after global placement:", ""]
lines.append(f"{'chain':>5s} {'domain':8s} {'flops':>6s} {'length um':>10s} {'to port um':>10s}"
             "  first / last")
for index, domain, count, first, last, length, to_buffer in rows:
    lines.append(f"{index:5d} {domain:8s} {count:6d} {length:10.0f} {to_buffer:10.0f}"
                 f"  {first} / {last}")
lines.append("")
lines.append(f"scan flops stitched: {sum(row[2] for row in rows)}")
report = "\n".join(lines) + "\n"
with open(os.path.join(flow_dir, "reports", "scan_chains.rpt"), "w") as handle:
    handle.write(report)
print(report)

design.writeDb(os.path.join(flow_dir, "4_2_stitch.odb"))
