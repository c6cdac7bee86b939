"""Usage: openroad -python -exit scripts/check_chains.py DATABASE CHAINS [--chains 8] [--balance 1.0] [--wirelength 5.0]"""

import argparse
import re
import sys

import numpy
import odb

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("order_file", metavar="CHAINS", help="chain order file written by flow/scan_stitch.tcl")
parser.add_argument("--chains", type=int, default=8)
parser.add_argument("--balance", type=float, default=1.0, help="limit in percent of the longest chain")
parser.add_argument("--wirelength", type=float, default=5.0, help="limit in percent of signal wire")
parser.add_argument("--structure-only", action="store_true",
                    help="leave out the wirelength share, which counts only on the routed database")
arguments = parser.parse_args()

FIRST_STAGE = re.compile(r"\.(rst_)?meta\$?")
PASS_THROUGH = re.compile(r"^sg13g2_(buf|dlygate|clkbuf)")
CLOCK_PASS = re.compile(r"^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)")
misses = []


def figure(key, value, good, note=""):
    note = f" ({note})" if note else ""
    print(f"{key} {value}{note} {'ok' if good else 'MISS'}")
    if not good:
        misses.append(key)


class Unreadable(Exception):
    pass


def master(inst):
    return inst.getMaster().getName()


def is_scan_flop(inst):
    return master(inst).startswith("sg13g2_sdf")


def is_lockup(inst):
    return master(inst) == "sg13g2_dllrq_1" and "lockup" in inst.getName()


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def point(iterm):
    found, x, y = iterm.getAvgXY()
    if not found:
        box = iterm.getInst().getBBox()
        x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
    return x / dbu, y / dbu


def clock_port(iterm):
    """Clock port behind a clock pin, through buffers, inverters, clock gates and the pad."""
    net = iterm.getNet()
    for _ in range(100):
        if net is None or driver(net) is None:
            break
        cell = driver(net).getInst()
        name = master(cell)
        if name.startswith("sg13g2_IOPad"):
            return cell.findITerm("pad").getNet().getBTerms()[0].getName()
        if name == "sg13g2_slgcp_1":
            net = cell.findITerm("CLK").getNet()
        elif CLOCK_PASS.match(name):
            net = cell.findITerm("A").getNet()
        else:
            break
    raise Unreadable(f"no clock port behind {iterm.getInst().getName()}/{iterm.getMTerm().getName()}")


def sinks(net, seen=None):
    """Input pins fed by a net, looking through non-inverting buffers."""
    seen = seen if seen is not None else set()
    result = []
    for iterm in loads(net):
        cell = iterm.getInst()
        if PASS_THROUGH.match(master(cell)):
            output = cell.findITerm("X").getNet()
            if output is not None and output.getName() not in seen:
                seen.add(output.getName())
                result += sinks(output, seen)
        else:
            result.append(iterm)
    return result


def scan_out_pin(chain):
    """Input of the test_mode mux that drives tx_data[chain], the chain's scan-out."""
    port = block.findBTerm(f"tx_data[{chain}]")
    if port is None:
        raise Unreadable(f"no port tx_data[{chain}]")
    pads = [iterm.getInst() for iterm in port.getNet().getITerms() if iterm.getInst().getMaster().isPad()]
    net = pads[0].findITerm("c2p").getNet()
    while net is not None and driver(net) is not None:
        cell = driver(net).getInst()
        if not PASS_THROUGH.match(master(cell)):
            if not master(cell).startswith("sg13g2_mux2"):
                raise Unreadable(f"tx_data[{chain}] is driven by {master(cell)}, not the scan-out mux")
            return cell.findITerm("A1")
        net = cell.findITerm("A").getNet()
    raise Unreadable(f"no driver behind tx_data[{chain}]")


def trace(chain, mux_pin):
    gate = block.findInst(f"u_core.u_test_control.scan_in_gate_{chain}")
    if gate is None:
        raise Unreadable(f"no scan-in gate for chain {chain}")
    net = gate.findITerm("X").getNet()
    elements = []
    visited = set()
    while net is not None:
        found = sinks(net)
        if any(iterm.getInst().getName() == mux_pin.getInst().getName()
               and iterm.getMTerm().getName() == "A1" for iterm in found):
            return elements, None
        following = [iterm for iterm in found
                     if (is_scan_flop(iterm.getInst()) and iterm.getMTerm().getName() == "SCD")
                     or (is_lockup(iterm.getInst()) and iterm.getMTerm().getName() == "D")]
        if len(following) != 1:
            return elements, f"{len(following)} scan inputs on net {net.getName()}"
        cell = following[0].getInst()
        if cell.getName() in visited:
            return elements, f"loop at {cell.getName()}"
        visited.add(cell.getName())
        if is_lockup(cell):
            elements.append((cell.getName(), "lockup", clock_port(cell.findITerm("GATE_N"))))
        else:
            elements.append((cell.getName(), "flop", clock_port(cell.findITerm("CLK"))))
        net = cell.findITerm("Q").getNet()
    return elements, f"open Q after {elements[-1][0]}"


def read_order_file(path):
    chains = {}
    with open(path) as order:
        for number, line in enumerate(order, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "chain":
                chain = int(fields[1])
                chains[chain] = {"length": int(fields[7]), "lockups": int(fields[9]), "elements": []}
            elif len(fields) == 7:
                chains[int(fields[0])]["elements"].append((fields[2], fields[3], fields[4]))
            else:
                raise Unreadable(f"{path}:{number}: cannot read '{line.strip()}'")
    return chains


def spanning_tree(points):
    if len(points) < 2:
        return 0.0
    points = numpy.array(points)
    inside = numpy.zeros(len(points), bool)
    inside[0] = True
    distance = numpy.abs(points - points[0]).sum(1)
    total = 0.0
    for _ in range(len(points) - 1):
        distance[inside] = numpy.inf
        nearest = int(numpy.argmin(distance))
        total += distance[nearest]
        inside[nearest] = True
        distance = numpy.minimum(distance, numpy.abs(points - points[nearest]).sum(1))
    return total


def net_points(net):
    points = [point(iterm) for iterm in net.getITerms()
              if iterm.isInputSignal() or iterm.isOutputSignal()]
    for port in net.getBTerms():
        box = port.getBBox()
        points.append(((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu))
    return points


try:
    database = odb.dbDatabase.create()
    if odb.read_db(database, arguments.database) is None:
        raise Unreadable(f"cannot read {arguments.database}")
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    expected = read_order_file(arguments.order_file)

    # Trace every chain from its scan-in gate to its scan-out mux
    traced = {}
    scan_pins = set()
    for chain in range(arguments.chains):
        mux_pin = scan_out_pin(chain)
        scan_pins.add((mux_pin.getInst().getName(), "A1"))
        elements, fault = trace(chain, mux_pin)
        if fault:
            print(f"chain {chain} broken after {len(elements)} elements: {fault}")
        else:
            traced[chain] = elements
    figure("scan_chain_count", len(traced), len(traced) == arguments.chains)

    differences = 0
    for chain in range(arguments.chains):
        listed = expected.get(chain)
        elements = traced.get(chain)
        if listed is None or elements is None:
            differences += 1
            continue
        flops = sum(1 for element in elements if element[1] == "flop")
        if listed["elements"] != elements or listed["length"] != flops \
                or listed["lockups"] != len(elements) - flops:
            position = next((k for k, pair in enumerate(zip(listed["elements"], elements)) if pair[0] != pair[1]),
                            min(len(listed["elements"]), len(elements)))
            print(f"chain {chain} differs from the order file at position {position}")
            differences += 1
    figure("scan_chain_order_differences", differences, differences == 0)

    chained = {name for elements in traced.values() for name, kind, _ in elements if kind == "flop"}
    unchained = [inst.getName() for inst in block.getInsts() if is_scan_flop(inst) and inst.getName() not in chained]
    for name in unchained[:5]:
        print(f"not in a chain: {name}")
    figure("scan_flops_unchained", len(unchained), not unchained)

    lengths = [sum(1 for element in elements if element[1] == "flop") for elements in traced.values()]
    balance = 100.0 * (max(lengths) - min(lengths)) / max(lengths) if lengths else 100.0
    figure("scan_chain_balance_pct", f"{balance:.2f}", balance <= arguments.balance and len(traced) > 0,
           f"lengths {min(lengths, default=0)} to {max(lengths, default=0)}")

    # A lockup must sit at every change of clock port, gated by the clock before it
    lockups = 0
    faults = 0
    for chain, elements in traced.items():
        previous_flop = None
        pending = []
        for name, kind, port in elements:
            if kind == "lockup":
                lockups += 1
                pending.append(port)
                continue
            if previous_flop is not None:
                changed = port != previous_flop
                if (changed and pending != [previous_flop]) or (not changed and pending):
                    print(f"chain {chain}: {previous_flop} to {port} at {name} with lockups {pending}")
                    faults += 1
            pending = []
            previous_flop = port
        if pending:
            faults += 1
    figure("scan_chain_lockups", lockups, faults == 0 and len(traced) > 0, f"{faults} changes without a proper lockup")

    first_stage_ends = 0
    for chain, elements in traced.items():
        if elements and FIRST_STAGE.search(elements[-1][0]):
            print(f"chain {chain} ends on {elements[-1][0]}")
            first_stage_ends += 1
    figure("scan_chain_end_first_stage", first_stage_ends, first_stage_ends == 0 and len(traced) > 0)

    # Scan wire against all signal wire
    # A net whose loads are all scan pins counts in full. On a functional net
    # each scan load adds its Manhattan distance from the driver.
    for inst in block.getInsts():
        name = master(inst)
        if is_scan_flop(inst):
            scan_pins.update({(inst.getName(), "SCD"), (inst.getName(), "SCE")})
        elif name == "sg13g2_slgcp_1":
            scan_pins.add((inst.getName(), "SCE"))
        elif is_lockup(inst):
            scan_pins.update({(inst.getName(), "D"), (inst.getName(), "RESET_B"), (inst.getName(), "GATE_N")})

    only_scan = {}

    def scan_only(net):
        key = net.getName()
        if key not in only_scan:
            only_scan[key] = False
            pins = loads(net)
            only_scan[key] = bool(pins) and not net.getBTerms() and all(scan_load(iterm) for iterm in pins)
        return only_scan[key]

    def scan_load(iterm):
        cell = iterm.getInst()
        if (cell.getName(), iterm.getMTerm().getName()) in scan_pins:
            return True
        if CLOCK_PASS.match(master(cell)):
            output = cell.findITerm("X") or cell.findITerm("Y")
            return output is not None and output.getNet() is not None and scan_only(output.getNet())
        return False

    if arguments.structure_only:
        print("scan_wirelength_pct not measured: --structure-only, the routed database is judged in make signoff")
        print(f"scan chain check: {len(misses)} misses")
        sys.exit(1 if misses else 0)
    signal_nets = [net for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND")]
    routed = any(net.getWire() is not None for net in signal_nets)
    total = 0.0
    scan = 0.0
    for net in signal_nets:
        if routed:
            wire = net.getWire()
            length = wire.getLength() / dbu if wire is not None else 0.0
        else:
            length = spanning_tree(net_points(net))
        total += length
        if scan_only(net):
            scan += length
            continue
        source = driver(net)
        for iterm in loads(net):
            if source is not None and scan_load(iterm):
                (x0, y0), (x1, y1) = point(source), point(iterm)
                scan += abs(x1 - x0) + abs(y1 - y0)
    method = "routed" if routed else "estimate from placed pins, spanning tree per net"
    share = 100.0 * scan / total if total else 100.0
    figure("scan_wirelength_pct", f"{share:.2f}", share <= arguments.wirelength,
           f"{method}, scan {scan / 1000:.1f} mm of {total / 1000:.1f} mm")

except (Unreadable, OSError, ValueError, KeyError, IndexError, AttributeError) as problem:
    print(f"scan chain check could not run: {problem}")
    sys.exit(2)

print(f"scan chain check: {len(misses)} misses")
sys.exit(1 if misses else 0)
