"""Usage: openroad -python -exit scripts/chain_order.py DATABASE CHAINS SDC OUTPUT"""

import argparse
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("order_file", metavar="CHAINS", help="chain order file written by flow/scan_stitch.tcl")
parser.add_argument("sdc", help="scan shift constraints, for the clock names")
parser.add_argument("output")
arguments = parser.parse_args()

PASS_THROUGH = re.compile(r"^sg13g2_(buf|dlygate|clkbuf)")
CLOCK_PASS = re.compile(r"^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)")
CLOCK_GATE = re.compile(r"^sg13g2_(slgcp|lgcp)_")
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
LATCH = re.compile(r"^sg13g2_dllrq?_")
HEADER = re.compile(r"chain (\d+) in (\S+) out (\S+) length (\d+) lockups (\d+)$")
CLOCK = re.compile(r"create_clock\s.*-name\s+(\S+)\s.*\[get_ports\s+\{?([^\s\}\]]+)\}?\]")


class ChainError(Exception):
    pass


def master(inst):
    return inst.getMaster().getName()


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def sinks(net, seen=None):
    """Input pins fed by a net, looking through non-inverting buffers."""
    seen = seen if seen is not None else set()
    result = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        cell = iterm.getInst()
        if PASS_THROUGH.match(master(cell)):
            output = cell.findITerm("X").getNet()
            if output is not None and output.getName() not in seen:
                seen.add(output.getName())
                result += sinks(output, seen)
        else:
            result.append(iterm)
    return result


def source(net):
    """Driver of a net, looking back through non-inverting buffers."""
    for _ in range(100):
        pin = driver(net) if net is not None else None
        if pin is None or not PASS_THROUGH.match(master(pin.getInst())):
            return pin
        net = pin.getInst().findITerm("A").getNet()
    return None


def port_of_pad(pad):
    """Port on the outer pin of a pad cell."""
    for iterm in pad.getITerms():
        net = iterm.getNet()
        if net is not None and net.getSigType() not in ("POWER", "GROUND") and net.getBTerms():
            return net.getBTerms()[0].getName()
    return None


def clock_port(iterm):
    """Clock port behind a clock pin, through buffers, inverters, clock gates and the pad."""
    net = iterm.getNet()
    for _ in range(100):
        pin = driver(net) if net is not None else None
        if pin is None:
            break
        cell = pin.getInst()
        if cell.getMaster().isPad():
            port = port_of_pad(cell)
            if port is not None:
                return port
            break
        if CLOCK_GATE.match(master(cell)):
            net = cell.findITerm("CLK").getNet()
        elif CLOCK_PASS.match(master(cell)):
            net = cell.findITerm("A").getNet()
        else:
            break
    raise ChainError(f"no clock port behind {name(iterm.getInst())}/{iterm.getMTerm().getName()}")


def name(inst):
    # The netlist writes the database's escaped brackets as plain ones
    return inst.getName().replace("\\", "")


def scan_input(inst):
    return inst.findITerm("D" if LATCH.match(master(inst)) else "SCD")


def scan_in_port(first):
    """Port whose pad reaches the first element through buffers and at most one gate."""
    gate = source(scan_input(first).getNet())
    if gate is None:
        raise ChainError(f"nothing drives the scan input of {name(first)}")
    cell = gate.getInst()
    candidates = [cell] if cell.getMaster().isPad() else \
        [pin.getInst() for pin in
         (source(iterm.getNet()) for iterm in cell.getITerms() if iterm.isInputSignal() and iterm.getNet())
         if pin is not None and pin.getInst().getMaster().isPad()]
    return {port_of_pad(pad) for pad in candidates} - {None}


def scan_out_port(last, port):
    """Check that the port's pad is driven, through buffers and one mux, by the last element."""
    terminal = block.findBTerm(port)
    if terminal is None:
        raise ChainError(f"no port {port}")
    pads = [iterm.getInst() for iterm in terminal.getNet().getITerms() if iterm.getInst().getMaster().isPad()]
    if len(pads) != 1:
        raise ChainError(f"port {port} has {len(pads)} pad cells")
    inputs = [iterm for iterm in pads[0].getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]
    for iterm in inputs:
        pin = source(iterm.getNet())
        if pin is None:
            continue
        mux = pin.getInst()
        for data in mux.getITerms():
            if data.isInputSignal() and data.getNet() is not None:
                found = source(data.getNet())
                if found is not None and found.getInst().getName() == last.getName():
                    return True
    return False


def trace(first, count):
    """Elements from the first one, following Q to the next scan input."""
    elements = [first]
    while len(elements) < count:
        net = elements[-1].findITerm("Q").getNet()
        if net is None:
            raise ChainError(f"open Q after {name(elements[-1])}")
        following = [iterm.getInst() for iterm in sinks(net)
                     if (SCAN_FLOP.match(master(iterm.getInst())) and iterm.getMTerm().getName() == "SCD")
                     or (LATCH.match(master(iterm.getInst())) and iterm.getMTerm().getName() == "D")]
        if len(following) != 1:
            raise ChainError(f"{len(following)} scan inputs after {name(elements[-1])}")
        elements.append(following[0])
    return elements


def read_order_file(path):
    chains = {}
    with open(path) as order:
        for number, line in enumerate(order, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            match = HEADER.match(line)
            if match:
                chain = int(match.group(1))
                chains[chain] = dict(scan_in=match.group(2), scan_out=match.group(3), length=int(match.group(4)),
                                     lockups=int(match.group(5)), elements=[])
                continue
            fields = line.split()
            if len(fields) != 7 or fields[3] not in ("flop", "lockup") or int(fields[0]) not in chains:
                raise ChainError(f"{path}:{number}: cannot read '{line}'")
            chains[int(fields[0])]["elements"].append((fields[2], fields[3]))
    if not chains:
        raise ChainError(f"no chains in {path}")
    return chains


def read_clocks(path):
    clocks = {}
    with open(path) as sdc:
        for line in sdc:
            match = CLOCK.search(line)
            if match:
                clocks[match.group(2)] = match.group(1)
    return clocks


try:
    database = odb.dbDatabase.create()
    if odb.read_db(database, arguments.database) is None:
        raise ChainError(f"cannot read {arguments.database}")
    block = database.getChip().getBlock()
    listed = read_order_file(arguments.order_file)
    clocks = read_clocks(arguments.sdc)

    lines = []
    ports_used = set()
    for chain, entry in sorted(listed.items()):
        first = block.findInst(entry["elements"][0][0])
        if first is None:
            raise ChainError(f"chain {chain}: no instance {entry['elements'][0][0]}")
        elements = trace(first, len(entry["elements"]))

        # Database against the order file
        for position, (inst, (listed_name, kind)) in enumerate(zip(elements, entry["elements"])):
            actual = "lockup" if LATCH.match(master(inst)) else "flop"
            if inst.getName() != listed_name or actual != kind:
                raise ChainError(f"chain {chain} position {position}: database has {name(inst)} ({actual}), "
                                 f"the order file {listed_name} ({kind})")
            if actual == "flop" and not SCAN_FLOP.match(master(inst)):
                raise ChainError(f"chain {chain}: {name(inst)} is a {master(inst)}, not a scan flop")
        flops = [inst for inst in elements if not LATCH.match(master(inst))]
        if len(flops) != entry["length"] or len(elements) - len(flops) != entry["lockups"]:
            raise ChainError(f"chain {chain}: {len(flops)} flops and {len(elements) - len(flops)} lockups, "
                             f"the order file says {entry['length']} and {entry['lockups']}")
        if entry["scan_in"] not in scan_in_port(first):
            raise ChainError(f"chain {chain}: {entry['scan_in']} does not reach {name(first)}")
        if not scan_out_port(elements[-1], entry["scan_out"]):
            raise ChainError(f"chain {chain}: {name(elements[-1])} does not reach {entry['scan_out']}")

        # Shift order
        rows = []
        domains = []
        for position, inst in enumerate(elements):
            if LATCH.match(master(inst)):
                kind, port = "lockup", clock_port(inst.findITerm("GATE_N"))
            else:
                kind, port = "flop", clock_port(inst.findITerm("CLK"))
                if port not in domains:
                    domains.append(port)
            ports_used.add(port)
            rows.append(f"{chain} {position} {name(inst)} {master(inst)} {kind} {port}")
        lines.append(f"chain {chain} scan_in {entry['scan_in']} scan_out {entry['scan_out']} "
                     f"length {len(flops)} lockups {len(elements) - len(flops)} clocks {','.join(domains)}")
        lines += rows

    missing = sorted(ports_used - set(clocks))
    if missing:
        raise ChainError(f"no create_clock in {arguments.sdc} for {' '.join(missing)}")
    names = ", ".join(f"{port} ({clocks[port]})" for port in sorted(ports_used))

    with open(arguments.output, "w") as view:
        view.write("# Scan chains of bobbinet in shift order, from scan-in to scan-out\n"
                   "# Generated by make handoff (scripts/chain_order.py) from the final database\n"
                   "# and flow/scan_stitch.tcl's chain file. Instance names as in bobbinet.v.\n"
                   f"# Clock ports and their scan-mode clocks: {names}\n"
                   "# Flops shift on the rising edge of their clock port. A lockup latch is open\n"
                   "# while the clock of the flop before it is low.\n"
                   "#\n"
                   "# chain N scan_in PORT scan_out PORT length FLOPS lockups LATCHES clocks PORTS\n"
                   "# N POSITION INSTANCE CELL flop|lockup CLOCK_PORT\n")
        view.write("\n".join(lines) + "\n")
    for line in lines:
        if line.startswith("chain "):
            print(line)

except (ChainError, OSError, ValueError, KeyError, IndexError, AttributeError) as problem:
    print(f"chain order: ERROR {problem}")
    sys.exit(1)
