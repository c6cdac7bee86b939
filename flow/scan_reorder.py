"""Usage: openroad -python -exit flow/scan_reorder.py DATABASE CHAINS OUT_DATABASE OUT_CHAINS"""

import argparse
import itertools
import math
import re
import sys

import numpy
import odb

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("order_file", help="chain order file written by flow/scan_stitch.tcl")
parser.add_argument("out_database")
parser.add_argument("out_order_file")
parser.add_argument("--chains", type=int, default=8)
parser.add_argument("--fanout", type=int, default=8, help="loads per buffer, the Liberty's max_fanout")
parser.add_argument("--depth", type=int, default=16, help="buffers in a row below a trunk buffer")
arguments = parser.parse_args()

FIRST_STAGE = re.compile(r"\.(rst_)?meta\$?")
PASS_THROUGH = re.compile(r"^sg13g2_(buf|dlygate|clkbuf)")
CLOCK_PASS = re.compile(r"^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)")
LEAF_BUFFER = "sg13g2_buf_1"


class StageError(Exception):
    pass


database = odb.dbDatabase.create()
if odb.read_db(database, arguments.database) is None:
    raise StageError(f"cannot read {arguments.database}")
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def master(inst):
    return inst.getMaster().getName()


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
    return numpy.array([x / dbu, y / dbu])


def distance(a, b):
    return float(numpy.abs(a - b).sum())


def clock_port(iterm):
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
    raise StageError(f"no clock port behind {iterm.getInst().getName()}")


def output_of(inst):
    return next(iterm for iterm in inst.getITerms() if iterm.isOutputSignal())


def drop_unloaded_buffers(net):
    """Removes buffers left without loads, walking back towards the driver."""
    removed = 0
    while net is not None and not loads(net) and not net.getBTerms():
        source = driver(net)
        if source is None or not PASS_THROUGH.match(master(source.getInst())):
            break
        cell = source.getInst()
        upstream = cell.findITerm("A").getNet()
        odb.dbInst_destroy(cell)
        odb.dbNet_destroy(net)
        removed += 1
        net = upstream
    return removed


# Chain order file of the stitch
stitched = {}
with open(arguments.order_file) as order:
    for line in order:
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "chain":
            stitched[int(fields[1])] = []
        elif len(fields) == 7:
            stitched[int(fields[0])].append((fields[2], fields[3]))
        else:
            raise StageError(f"cannot read '{line.strip()}' in {arguments.order_file}")
if sorted(stitched) != list(range(arguments.chains)):
    raise StageError(f"{arguments.order_file} lists chains {sorted(stitched)}")

# Chain members
flops = []
old_lockups = []
for chain in range(arguments.chains):
    for name, kind in stitched[chain]:
        inst = block.findInst(name)
        if inst is None:
            raise StageError(f"{name} of chain {chain} is not in the database")
        if kind == "lockup":
            old_lockups.append(inst)
        else:
            flops.append(inst)
listed = {inst.getName() for inst in flops}
missing = [inst.getName() for inst in block.getInsts()
           if master(inst).startswith("sg13g2_sdfrbp") and inst.getName() not in listed]
if missing:
    raise StageError(f"{len(missing)} scan flops are not in {arguments.order_file}, e.g. {missing[0]}")

members = []
for inst in flops:
    box = inst.getBBox()
    members.append(dict(inst=inst, port=clock_port(inst.findITerm("CLK")),
                        out=point(inst.findITerm("Q")), scan_in=point(inst.findITerm("SCD")),
                        y=(box.yMin() + box.yMax()) / 2, x=(box.xMin() + box.xMax()) / 2,
                        centre=numpy.array([box.xMin() + box.xMax(), box.yMin() + box.yMax()]) / 2 / dbu,
                        first_stage=bool(FIRST_STAGE.search(inst.getName()))))


# Chain ends
def scan_out_pin(chain):
    port = block.findBTerm(f"tx_data[{chain}]")
    pads = [iterm.getInst() for iterm in port.getNet().getITerms() if iterm.getInst().getMaster().isPad()]
    net = pads[0].findITerm("c2p").getNet()
    while net is not None and driver(net) is not None:
        cell = driver(net).getInst()
        if not PASS_THROUGH.match(master(cell)):
            if not master(cell).startswith("sg13g2_mux2"):
                raise StageError(f"tx_data[{chain}] is driven by {master(cell)}, not the scan-out mux")
            return cell.findITerm("A1")
        net = cell.findITerm("A").getNet()
    raise StageError(f"no driver behind tx_data[{chain}]")


heads = []
tails = []
for chain in range(arguments.chains):
    gate = block.findInst(f"u_core.u_test_control.scan_in_gate_{chain}")
    if gate is None:
        raise StageError(f"no scan-in gate for chain {chain}")
    heads.append(gate.findITerm("X"))
    tails.append(scan_out_pin(chain))
pad_heights = [block.findBTerm(f"rx_data[{chain}]").getBBox().yMin() for chain in range(arguments.chains)]
band_chains = sorted(range(arguments.chains), key=lambda chain: pad_heights[chain])


# Ordering
# A hop costs the Manhattan distance from the Q pin of one flop to the SCD pin
# of the next. Pins sit on opposite sides of the cell, so the cost depends on
# the direction and a reversal changes every hop inside it.
def hop(a, b):
    return numpy.abs(a["out"] - b["scan_in"]).sum()


def path_cost(path):
    return sum(hop(a, b) for a, b in zip(path, path[1:]))


def nearest_neighbour(start, group):
    left = list(group)
    path = []
    current = start
    while left:
        inputs = numpy.array([entry["scan_in"] for entry in left])
        index = int(numpy.argmin(numpy.abs(inputs - current["out"]).sum(1)))
        current = left.pop(index)
        path.append(current)
    return path


def serpentine(group, strips, from_east):
    ordered = sorted(group, key=lambda entry: entry["y"])
    path = []
    start = 0
    for strip in range(strips):
        size = len(ordered) // strips + (strip < len(ordered) % strips)
        part = sorted(ordered[start:start + size], key=lambda entry: entry["x"])
        path += part[::-1] if (strip % 2 == 1) != from_east else part
        start += size
    return path


def improve(path, out="out", scan_in="scan_in"):
    """2-opt reversals and single moves with the first and last entries fixed."""
    count = len(path)
    if count < 4:
        return path
    outs = numpy.array([entry[out] for entry in path])
    ins = numpy.array([entry[scan_in] for entry in path])
    improved = True
    while improved:
        improved = False
        for i in range(count - 3):
            forward = numpy.abs(outs[:-1] - ins[1:]).sum(1)
            backward = numpy.abs(outs[1:] - ins[:-1]).sum(1)
            change = numpy.concatenate([[0.0], numpy.cumsum(backward - forward)])
            j = numpy.arange(i + 2, count - 1)
            delta = (numpy.abs(outs[i] - ins[j]).sum(1) + numpy.abs(outs[i + 1] - ins[j + 1]).sum(1)
                     - forward[i] - forward[j] + change[j] - change[i + 1])
            best = int(numpy.argmin(delta))
            if delta[best] < -1e-6:
                last = int(j[best])
                path[i + 1:last + 1] = path[i + 1:last + 1][::-1]
                outs[i + 1:last + 1] = outs[i + 1:last + 1][::-1].copy()
                ins[i + 1:last + 1] = ins[i + 1:last + 1][::-1].copy()
                improved = True
        for k in range(1, count - 1):
            forward = numpy.abs(outs[:-1] - ins[1:]).sum(1)
            saving = forward[k - 1] + forward[k] - numpy.abs(outs[k - 1] - ins[k + 1]).sum()
            cost = numpy.abs(outs[:-1] - ins[k]).sum(1) + numpy.abs(outs[k] - ins[1:]).sum(1) - forward
            cost[k - 1] = cost[k] = numpy.inf
            target = int(numpy.argmin(cost))
            if cost[target] < saving - 1e-6:
                place = target + 1 if target < k else target
                path.insert(place, path.pop(k))
                order = list(range(count))
                order.insert(place, order.pop(k))
                outs = outs[order]
                ins = ins[order]
                improved = True
    return path


def order_band(chain, band):
    head = dict(out=point(heads[chain]), scan_in=point(heads[chain]), centre=point(heads[chain]))
    tail = dict(out=point(tails[chain]), scan_in=point(tails[chain]), centre=point(tails[chain]))
    domains = {}
    for entry in band:
        domains.setdefault(entry["port"], []).append(entry)

    # Every chain ends on a clk_core flop, as the stitch orders them
    best = None
    for ports in itertools.permutations(sorted(domains)):
        if "clk" in domains and ports[-1] != "clk":
            continue
        path = [head]
        for port in ports:
            ending = [tail] if port == ports[-1] else []
            starts = [nearest_neighbour(path[-1], domains[port])]
            starts += [serpentine(domains[port], strips, from_east)
                       for strips in (1, 3, 5, 7, 9, 11) for from_east in (False, True)]
            path += min(starts, key=lambda segment: path_cost(path[-1:] + segment + ending))
        path.append(tail)
        first = 1
        while first < len(path) - 1:
            last = first
            while last + 1 < len(path) - 1 and path[last + 1]["port"] == path[first]["port"]:
                last += 1
            path[first - 1:last + 2] = improve(improve(path[first - 1:last + 2], "centre", "centre"))
            first = last + 1
        if best is None or path_cost(path) < path_cost(best):
            best = path

    # No chain ends on the first stage of a synchronizer
    order = best[1:-1]
    if order[-1]["first_stage"]:
        candidates = [k for k in range(max(0, len(order) - 20), len(order) - 1)
                      if order[k]["port"] == order[-1]["port"] and not order[k]["first_stage"]]
        if not candidates:
            raise StageError(f"chain {chain} can only end on a synchronizer first stage")

        def swapped(k):
            trial = list(order)
            trial[k], trial[-1] = trial[-1], trial[k]
            return trial
        order = min((swapped(k) for k in candidates), key=lambda trial: path_cost([head] + trial + [tail]))
    return order


# Bands follow the scan-in pads upwards with equal flop counts
members.sort(key=lambda entry: (entry["y"], entry["x"]))
orders = {}
start = 0
for band in range(arguments.chains):
    chain = band_chains[band]
    size = len(members) // arguments.chains + (band < len(members) % arguments.chains)
    orders[chain] = order_band(chain, members[start:start + size])
    start += size


# Old links
# Every scan input of the chains comes off its net, then buffers that fed
# only scan inputs go with the old lockup latches and their tie cells.
left_nets = set()
for iterm in [inst.findITerm("SCD") for inst in flops] + tails:
    if iterm.getNet() is not None:
        left_nets.add(iterm.getNet().getName())
    iterm.disconnect()
for latch in old_lockups:
    reset = latch.findITerm("RESET_B").getNet()
    latch_out = latch.findITerm("Q").getNet()
    odb.dbInst_destroy(latch)
    if latch_out is not None:
        odb.dbNet_destroy(latch_out)
    if reset is not None and not loads(reset):
        tie = driver(reset)
        if tie is not None and master(tie.getInst()).startswith("sg13g2_tie"):
            odb.dbInst_destroy(tie.getInst())
        odb.dbNet_destroy(reset)
dropped = 0
for name in sorted(left_nets):
    dropped += drop_unloaded_buffers(block.findNet(name))


# Scan input of the next element
# A Q net already at the fanout limit passes the link on from the least
# loaded net of its buffer tree, so no new buffer is needed.
def link_net(source, target_point):
    net = source.getNet()
    if net is None:
        net = odb.dbNet_create(block, f"{source.getInst().getName()}_scan_q")
        source.connect(net)
    candidates = []
    pending = [net]
    while pending:
        current = pending.pop()
        candidates.append(current)
        for iterm in loads(current):
            if PASS_THROUGH.match(master(iterm.getInst())):
                following = output_of(iterm.getInst()).getNet()
                if following is not None:
                    pending.append(following)
    free = [current for current in candidates if len(loads(current)) < arguments.fanout]
    if not free:
        raise StageError(f"no net below {source.getInst().getName()} has room for a scan load")
    if free[0].getId() == net.getId():
        return net
    return min(free, key=lambda current: distance(point(driver(current)), target_point))


latch_master = database.findMaster("sg13g2_dllrq_1")
tiehi_master = database.findMaster("sg13g2_tiehi")
lines = ["# generated by flow/scan_reorder.tcl"]
relayed = 0
summary = []
for chain in range(arguments.chains):
    previous_pin = heads[chain]
    previous_flop = None
    entries = []
    lockups = 0
    wire = 0.0
    for entry in orders[chain]:
        inst = entry["inst"]
        if previous_flop is not None and entry["port"] != previous_flop["port"]:
            lockups += 1
            name = f"scan_chain{chain}_lockup{lockups}"
            latch = odb.dbInst_create(block, latch_master, name)
            tie = odb.dbInst_create(block, tiehi_master, f"{name}_tiehi")
            high = odb.dbNet_create(block, f"{name}_reset_n")
            latch_out = odb.dbNet_create(block, f"{name}_q")
            tie.findITerm("L_HI").connect(high)
            latch.findITerm("RESET_B").connect(high)
            latch.findITerm("GATE_N").connect(previous_flop["inst"].findITerm("CLK").getNet())
            latch.findITerm("D").connect(link_net(previous_pin, entry["scan_in"]))
            latch.findITerm("Q").connect(latch_out)

            # Beside the flop after it, for the legalizer
            box = inst.getBBox()
            latch.setOrient(inst.getOrient())
            latch.setLocation(box.xMax(), box.yMin())
            latch.setPlacementStatus("PLACED")
            tie.setOrient(inst.getOrient())
            tie.setLocation(box.xMax() + latch_master.getWidth(), box.yMin())
            tie.setPlacementStatus("PLACED")
            wire += distance(point(previous_pin), point(latch.findITerm("D")))
            x, y = latch.getLocation()
            entries.append(f"{name} lockup {previous_flop['port']} {x / dbu:.2f} {y / dbu:.2f}")
            previous_pin = latch.findITerm("Q")

        net = link_net(previous_pin, entry["scan_in"])
        relayed += net.getId() != previous_pin.getNet().getId()
        inst.findITerm("SCD").connect(net)
        wire += distance(point(driver(net)), entry["scan_in"])
        x, y = inst.getLocation()
        entries.append(f"{inst.getName()} flop {entry['port']} {x / dbu:.2f} {y / dbu:.2f}")
        previous_pin = inst.findITerm("Q")
        previous_flop = entry

    net = link_net(previous_pin, point(tails[chain]))
    tails[chain].connect(net)
    wire += distance(point(driver(net)), point(tails[chain]))
    length = len(orders[chain])
    lines.append(f"chain {chain} in rx_data[{chain}] out tx_data[{chain}] length {length} lockups {lockups}")
    lines += [f"{chain} {position} {text}" for position, text in enumerate(entries)]
    ports = ",".join(dict.fromkeys(entry["port"] for entry in orders[chain]))
    summary.append(length)
    print(f"chain {chain}: {length} flops, {lockups} lockups, domains {ports}, scan wire {wire:.0f} um")
print(f"scan inputs relayed from a buffered Q net: {relayed}, buffers left without loads removed: {dropped}")
if max(summary) - min(summary) > max(1, math.floor(0.01 * max(summary))):
    raise StageError(f"chain lengths {min(summary)} to {max(summary)} differ by more than 1%")


# Scan enable
# The clock gates' SCE pins lead back through repair buffers to the one
# non-buffer cell that drives the scan enable. Every buffer met on the way
# from that root down is on the scan-enable net alone and is replaced.
def root_of(net):
    while True:
        source = driver(net)
        if source is None:
            raise StageError(f"scan-enable net {net.getName()} has no driver")
        if not PASS_THROUGH.match(master(source.getInst())):
            return source
        net = source.getInst().findITerm("A").getNet()


roots = {root_of(inst.findITerm("SCE").getNet()).getInst().getName()
         for inst in block.getInsts() if master(inst) == "sg13g2_slgcp_1"}
if len(roots) != 1:
    raise StageError(f"expected one scan-enable root behind the clock gates, found {sorted(roots)}")
root = output_of(block.findInst(roots.pop()))

# The root must be fed from the rx_valid pad within a few gates
pad_net = next(iterm.getInst().findITerm("p2c").getNet()
               for iterm in block.findBTerm("rx_valid").getNet().getITerms() if iterm.getInst().getMaster().isPad())
inputs = [iterm.getNet() for iterm in root.getInst().getITerms() if iterm.isInputSignal()]
for _ in range(4):
    if any(net is not None and net.getId() == pad_net.getId() for net in inputs):
        break
    inputs = [iterm.getNet() for net in inputs if net is not None and driver(net) is not None
              for iterm in driver(net).getInst().getITerms() if iterm.isInputSignal()]
else:
    raise StageError(f"scan-enable root {root.getInst().getName()} is not fed from rx_valid")

sinks = []
old_buffers = []
pending = [root.getNet()]
while pending:
    net = pending.pop()
    for iterm in loads(net):
        if PASS_THROUGH.match(master(iterm.getInst())):
            old_buffers.append(iterm.getInst())
            pending.append(output_of(iterm.getInst()).getNet())
        else:
            sinks.append(iterm)
kinds = {}
for iterm in sinks:
    key = f"{master(iterm.getInst())}/{iterm.getMTerm().getName()}"
    kinds[key] = kinds.get(key, 0) + 1
scan_enables = sum(1 for inst in block.getInsts() if master(inst).startswith("sg13g2_sdf")
                   and inst.findITerm("SCE").getNet() is not None)
if sum(count for key, count in kinds.items() if key.startswith("sg13g2_sdf") and key.endswith("/SCE")) != scan_enables:
    raise StageError("some scan flops take SCE from outside the scan-enable tree")
print(f"scan enable root {root.getInst().getName()} ({master(root.getInst())}), "
      f"{len(old_buffers)} repair buffers, sinks " + ", ".join(f"{key} {count}" for key, count in sorted(kinds.items())))

sink_points = numpy.array([point(iterm) for iterm in sinks])
for iterm in sinks:
    iterm.disconnect()
for inst in old_buffers:
    net = output_of(inst).getNet()
    odb.dbInst_destroy(inst)
    odb.dbNet_destroy(net)


def spanning_tree(points):
    points = numpy.asarray(points)
    if len(points) < 2:
        return 0.0, numpy.zeros(len(points), int)
    inside = numpy.zeros(len(points), bool)
    inside[0] = True
    parent = numpy.zeros(len(points), int)
    nearest = numpy.abs(points - points[0]).sum(1)
    total = 0.0
    for _ in range(len(points) - 1):
        nearest[inside] = numpy.inf
        node = int(numpy.argmin(nearest))
        total += nearest[node]
        inside[node] = True
        closer = numpy.abs(points - points[node]).sum(1) < nearest
        parent[closer & ~inside] = node
        nearest = numpy.minimum(nearest, numpy.abs(points - points[node]).sum(1))
    return total, parent


# Leaf parts
# We cut the spanning tree of the sinks into connected parts of at most
# `fanout` loads, counting a part's own sinks and the buffers of the parts
# hanging below it. A part's buffer sits on its top sink, so the wire follows
# the spanning tree instead of running from cluster centres.
start = int(numpy.argmin(numpy.abs(sink_points - point(root)).sum(1)))
points = numpy.vstack([sink_points[start], numpy.delete(sink_points, start, 0)])
index = [start] + [k for k in range(len(sinks)) if k != start]
_, parent = spanning_tree(points)
children = [[] for _ in points]
for node in range(1, len(points)):
    children[parent[node]].append(node)
postorder = []
stack = [(0, False)]
while stack:
    node, done = stack.pop()
    if done:
        postorder.append(node)
    else:
        stack.append((node, True))
        stack += [(child, False) for child in children[node]]

load = numpy.ones(len(points), int)
top = numpy.zeros(len(points), bool)
top[0] = True
for node in postorder:
    merged = sorted(children[node], key=lambda child: load[child])
    load[node] = 1 + sum(load[child] for child in merged)
    while load[node] > arguments.fanout:
        child = merged.pop()
        top[child] = True
        load[node] -= load[child] - 1
    if load[node] > arguments.fanout:
        raise StageError(f"spanning tree node with {len(children[node])} children")

part_of = numpy.full(len(points), -1)
tops = [node for node in reversed(postorder) if top[node]]
part_number = {node: number for number, node in enumerate(tops)}
for node in reversed(postorder):
    part_of[node] = part_number[node] if top[node] else part_of[parent[node]]
part_sinks = [[] for _ in tops]
part_children = [[] for _ in tops]
for node in range(len(points)):
    if top[node] and node != 0:
        part_children[part_of[parent[node]]].append(part_of[node])
    part_sinks[part_of[node]].append(index[node])

# Depth limit
# A part deeper than `depth` below its head starts a new head, tallest first,
# and the heads are fed by a trunk of clustered buffers.
height = [1] * len(tops)
head = [False] * len(tops)
head[0] = True
for part in reversed(range(len(tops))):
    kept = sorted(part_children[part], key=lambda child: height[child])
    while kept and 1 + height[kept[-1]] > arguments.depth:
        head[kept.pop()] = True
    height[part] = 1 + max((height[child] for child in kept), default=0)
    part_children[part] = kept
heads_list = [part for part in range(len(tops)) if head[part]]


def split(members_index, points, size):
    if len(members_index) <= size:
        return [members_index]
    groups = math.ceil(len(members_index) / size)
    subset = points[members_index]
    axis = 0 if numpy.ptp(subset[:, 0]) >= numpy.ptp(subset[:, 1]) else 1
    ordered = members_index[numpy.argsort(subset[:, axis], kind="stable")]
    cut = round(len(members_index) * (groups // 2) / groups)
    return split(ordered[:cut], points, size) + split(ordered[cut:], points, size)


# Netlist of the tree
buffer_master = database.findMaster(LEAF_BUFFER)
buffer_count = 0


def new_buffer(kind, number, location):
    global buffer_count
    buffer_count += 1
    inst = odb.dbInst_create(block, buffer_master, f"scan_enable_{kind}_{number}")
    net = odb.dbNet_create(block, f"scan_enable_{kind}_{number}_x")
    inst.findITerm("X").connect(net)
    inst.setLocation(int(location[0] * dbu), int(location[1] * dbu))
    inst.setPlacementStatus("PLACED")
    return inst, net


part_buffers = []
for part, node in enumerate(tops):
    part_buffers.append(new_buffer("leaf", part, points[node]))
for part in range(len(tops)):
    net = part_buffers[part][1]
    for sink in part_sinks[part]:
        sinks[sink].connect(net)
    for child in part_children[part]:
        part_buffers[child][0].findITerm("A").connect(net)

# Trunk
# The heads hang on a spanning tree from the root, with a trunk buffer at each
# head that drives the head and the trunk buffers below it. Two levels of
# clustered buffers would take 15.3 mm of star nets, against 8.4 mm for the
# spanning tree of the root and the heads.
root_location = point(root)
trunk_points = numpy.vstack([root_location] + [points[tops[part]] for part in heads_list])
_, trunk_parent = spanning_tree(trunk_points)
trunk_children = [[] for _ in trunk_points]
for node in range(1, len(trunk_points)):
    trunk_children[trunk_parent[node]].append(node)
trunk_nets = []
trunk_count = 0


def trunk_buffer(location):
    global trunk_count
    inst, net = new_buffer("trunk", trunk_count, location)
    trunk_count += 1
    trunk_nets.append((net, location))
    return inst, net


trunk_feed = {0: root.getNet()}
depth = [0] * len(trunk_points)
order = [0]
for node in order:
    order += trunk_children[node]
for node in order:
    inst, net = trunk_buffer(trunk_points[node])
    inst.findITerm("A").connect(trunk_feed[node])
    loads_here = [("trunk", child) for child in trunk_children[node]]
    if node > 0:
        loads_here.append(("head", heads_list[node - 1]))
    # Past the fanout limit a second buffer at the same place takes the rest
    room = arguments.fanout
    for number, (kind, item) in enumerate(loads_here):
        if room == 1 and number < len(loads_here) - 1:
            extra, extra_net = trunk_buffer(trunk_points[node])
            extra.findITerm("A").connect(net)
            net = extra_net
            room = arguments.fanout
        room -= 1
        if kind == "head":
            part_buffers[item][0].findITerm("A").connect(net)
        else:
            trunk_feed[item] = net
            depth[item] = depth[node] + 1
levels = max(depth)

# Repeaters
# Trunk loads lie up to 2 mm from their driver, and the wire resistance alone
# would then put about 1.5 ns on the slew. Every trunk link longer than
# `spacing` gets buffers along its L-shaped route.
spacing = 500.0
repeaters = 0
for net, source in trunk_nets:
    for iterm in loads(net):
        target = point(iterm)
        steps = math.ceil(distance(source, target) / spacing) - 1
        if steps < 1:
            continue
        iterm.disconnect()
        corner = numpy.array([target[0], source[1]])
        first_leg = distance(source, corner)
        feed = net
        for step in range(1, steps + 1):
            along = distance(source, target) * step / (steps + 1)
            if along <= first_leg:
                location = source + (corner - source) * (along / first_leg)
            else:
                location = corner + (target - corner) * ((along - first_leg) / distance(corner, target))
            inst, output = new_buffer("repeater", repeaters, location)
            inst.findITerm("A").connect(feed)
            feed = output
            repeaters += 1
        iterm.connect(feed)

depths = []
for part in heads_list:
    stack = [(part, 1)]
    while stack:
        current, level = stack.pop()
        depths.append(level)
        stack += [(child, level + 1) for child in part_children[current]]
print(f"scan enable tree: {len(tops)} leaf buffers, {len(heads_list)} heads, trunk {levels} buffers deep, "
      f"{repeaters} repeaters, "
      f"{buffer_count} buffers, up to {max(depths)} leaf buffers in a row, "
      f"sink spanning tree {spanning_tree(sink_points)[0] / 1000:.1f} mm")

with open(arguments.out_order_file, "w") as output:
    output.write("\n".join(lines) + "\n")
odb.write_db(block.getChip().getDb(), arguments.out_database)
