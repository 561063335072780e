# ============================================================================
# ir_solve.py  Static drop of both rails for lane, top or flat
# ============================================================================

import argparse
import collections
import os
import sys
import time
import tomllib

import numpy
import scipy.sparse
import scipy.sparse.csgraph
import scipy.sparse.linalg

# ----------------------------------------------------------------------------
# Technology
# ----------------------------------------------------------------------------
# Sheet resistance in ohm a square: the platform's per-length values at each
# layer's minimum width, and 0.4 for M8 and M9, which the platform leaves
# out. Vias in ohm a cut, named by their lower layer.
SHEET = {"M1": 1.267, "M2": 0.832, "M3": 0.654, "M4": 0.487, "M5": 0.463,
         "M6": 0.380, "M7": 0.401, "M8": 0.400, "M9": 0.400}
VIA = {"M1": 17.2, "M2": 17.2, "M3": 17.2, "M4": 11.8, "M5": 11.8,
       "M6": 8.2, "M7": 8.2, "M8": 6.3}

SUPPLY = 0.63        # V at SS
SCALE = 1.25         # analysed power over the workload's own
PAD_HALF = 8000      # nm, half of a 16 um bump pad
LOAD_STEP = 2000     # nm between current taps along a lane's or an SRAM's pin
VIA_STEP = 1000      # nm between the points of a via array along a rail
BIN = 2000           # nm, side of a bin of the shape index

# SRAM power in shift, with the chip enables held off
SHIFT_MACRO_MW = 0.1

LEVELS = ("lane", "top", "flat")
WORKLOADS = ("dense", "shift")


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# Shapes
# ----------------------------------------------------------------------------
class Wire:
    __slots__ = ("layer", "owner", "horizontal", "low", "high", "centre", "width", "stops", "fixed")

    def __init__(self, layer, x0, y0, x1, y1, owner=None):
        self.layer = layer
        self.owner = owner
        self.horizontal = (x1 - x0) >= (y1 - y0)
        if self.horizontal:
            self.low, self.high, self.centre, self.width = x0, x1, (y0 + y1) // 2, y1 - y0
        else:
            self.low, self.high, self.centre, self.width = y0, y1, (x0 + x1) // 2, x1 - x0
        self.stops = {self.low, self.high}
        self.fixed = []

    def key(self, position):
        if self.horizontal:
            return (self.layer, position, self.centre)
        return (self.layer, self.centre, position)

    def contains(self, x, y):
        along, across = (x, y) if self.horizontal else (y, x)
        return self.low <= along <= self.high and abs(across - self.centre) <= self.width // 2

    def position(self, x, y):
        return x if self.horizontal else y

    def length(self):
        return self.high - self.low


class Placement:
    """Maps a lane's own coordinates into the die for R0 and R180."""

    def __init__(self, orient, x0, y0, x1, y1):
        if orient not in ("R0", "R180"):
            raise Failure(f"lane in {orient}, expected R0 or R180")
        self.orient, self.x0, self.y0, self.x1, self.y1 = orient, x0, y0, x1, y1

    def box(self, x0, y0, x1, y1):
        if self.orient == "R0":
            return self.x0 + x0, self.y0 + y0, self.x0 + x1, self.y0 + y1
        return self.x1 - x1, self.y1 - y1, self.x1 - x0, self.y1 - y0


IDENTITY = None


def place_box(placement, box):
    return box if placement is IDENTITY else placement.box(*box)


# ----------------------------------------------------------------------------
# Input files
# ----------------------------------------------------------------------------
def read_network(path, placement=IDENTITY, prefix=""):
    shapes = collections.defaultdict(list)
    try:
        handle = open(path)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            try:
                if fields[0] in ("wire", "supply"):
                    shapes[fields[0]].append((fields[1], place_box(placement, tuple(map(int, fields[2:6])))))
                elif fields[0] in ("pin", "macro"):
                    shapes[fields[0]].append((prefix + fields[1].replace("\\", ""), fields[2],
                                              place_box(placement, tuple(map(int, fields[3:7])))))
                elif fields[0] == "via":
                    shapes["via"].append((fields[1], fields[2], int(fields[3]),
                                          place_box(placement, tuple(map(int, fields[4:8])))))
                elif fields[0] == "bump":
                    shapes["bump"].append((int(fields[1]), int(fields[2])))
                else:
                    raise ValueError
            except (ValueError, IndexError):
                raise Failure(f"{path}:{number}: unparsed line '{line.strip()}'")
    return shapes


def read_instances(path):
    instances = []
    try:
        handle = open(path)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 8:
                raise Failure(f"{path}:{number}: unparsed line '{line.strip()}'")
            kind, name, master, orient = fields[:4]
            instances.append((kind, name.replace("\\", ""), master, orient, tuple(map(int, fields[4:8]))))
    return instances


def read_power(path):
    power = {}
    try:
        handle = open(path)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 5 and fields[0][0].isdigit():
                power[fields[4].replace("\\", "")] = float(fields[3])
    if not power:
        raise Failure(f"{path}: no instance power found")
    return power


def read_limits(path):
    try:
        with open(path, "rb") as handle:
            return tomllib.load(handle)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")


# ----------------------------------------------------------------------------
# Network
# ----------------------------------------------------------------------------
class Network:
    def __init__(self):
        self.index = {}
        self.first, self.second, self.conductance = [], [], []
        self.short_first, self.short_second = [], []
        self.current = collections.defaultdict(float)
        self.fixed = set()
        self.load_name = {}

    def node(self, key):
        index = self.index.get(key)
        if index is None:
            index = self.index[key] = len(self.index)
        return index

    def resistor(self, first, second, ohms):
        self.first.append(self.node(first))
        self.second.append(self.node(second))
        self.conductance.append(1.0 / ohms)

    def short(self, first, second):
        self.short_first.append(self.node(first))
        self.short_second.append(self.node(second))


class ShapeIndex:
    """Wires binned by layer and location, for the vias that land on them."""

    def __init__(self, wires):
        self.bins = collections.defaultdict(list)
        for wire in wires:
            first_across = (wire.centre - wire.width // 2) // BIN
            last_across = (wire.centre + wire.width // 2) // BIN
            for along in range(wire.low // BIN, wire.high // BIN + 1):
                for across in range(first_across, last_across + 1):
                    key = (along, across) if wire.horizontal else (across, along)
                    self.bins[(wire.layer,) + key].append(wire)

    def landing(self, layer, x, y):
        return [wire for wire in self.bins.get((layer, x // BIN, y // BIN), ()) if wire.contains(x, y)]


# A via array along a rail becomes one via every VIA_STEP of its length
def via_points(bottom, top, cuts, box):
    x0, y0, x1, y1 = box
    length = max(x1 - x0, y1 - y0)
    if length <= 2 * VIA_STEP:
        return [(bottom, top, cuts, (x0 + x1) // 2, (y0 + y1) // 2)]
    count = length // VIA_STEP
    points = []
    for index in range(count):
        offset = (index + 0.5) * length / count
        if x1 - x0 >= y1 - y0:
            x, y = int(x0 + offset), (y0 + y1) // 2
        else:
            x, y = (x0 + x1) // 2, int(y0 + offset)
        points.append((bottom, top, cuts / count, x, y))
    return points


class Rail:
    """One supply net of one level, built from its shapes and loads."""

    def __init__(self, net):
        self.net = net
        self.wires = []
        self.vias = []
        self.bumps = []
        self.supplies = []
        self.cell_loads = []      # (name, x, y0, y1, current)
        self.spread_loads = {}    # owner: current along its pin wires

    def add_shapes(self, shapes, keep_pins, keep_supplies):
        for layer, box in shapes.get("wire", ()):
            self.wires.append(Wire(layer, *box))
        for owner, layer, box in shapes.get("macro", ()):
            self.wires.append(Wire(layer, *box, owner=owner))
        if keep_pins:
            for owner, layer, box in shapes.get("pin", ()):
                self.wires.append(Wire(layer, *box, owner=owner))
        if keep_supplies:
            self.supplies.extend(shapes.get("supply", ()))
        for bottom, top, cuts, box in shapes.get("via", ()):
            self.vias.extend(via_points(bottom, top, cuts, box))
        self.bumps.extend(shapes.get("bump", ()))

    def build(self):
        network = Network()
        index = ShapeIndex(self.wires)

        # Vias join the wires they land on
        for bottom, top, cuts, x, y in self.vias:
            ends = []
            for layer in (bottom, top):
                keys = []
                for wire in index.landing(layer, x, y):
                    position = wire.position(x, y)
                    wire.stops.add(position)
                    keys.append(wire.key(position))
                if not keys:
                    keys = [(layer, x, y)]
                for other in keys[1:]:
                    network.short(keys[0], other)
                ends.append(keys[0])
            network.resistor(ends[0], ends[1], VIA[bottom] / max(cuts, 0.1))

        # Cells draw their current from the M1 rail of this net on a row edge
        rails = collections.defaultdict(list)
        for wire in self.wires:
            if wire.layer == "M1" and wire.horizontal and wire.owner is None:
                rails[wire.centre].append(wire)
        cell_nodes = []
        for name, x, y0, y1, current in self.cell_loads:
            rail = next((wire for edge in (y0, y1) for wire in rails.get(edge, ())
                         if wire.low <= x <= wire.high), None)
            if rail is None:
                raise Failure(f"{self.net}: no M1 rail under cell {name}")
            rail.stops.add(x)
            node = network.node(rail.key(x))
            network.current[node] += current
            network.load_name[node] = name
            cell_nodes.append(node)

        # Lanes and SRAMs draw their current evenly along their supply pins
        pin_length = collections.defaultdict(int)
        for wire in self.wires:
            if wire.owner is not None:
                pin_length[wire.owner] += wire.length()
                wire.stops.update(range(wire.low, wire.high, LOAD_STEP))
        missing = [owner for owner in self.spread_loads if pin_length[owner] == 0]
        if missing:
            raise Failure(f"{self.net}: no supply pin on {', '.join(sorted(missing)[:4])}")

        # Bumps fix every point of the M9 straps under their pads
        for wire in self.wires:
            if wire.layer != "M9":
                continue
            for bx, by in self.bumps:
                centre_across, centre_along = (by, bx) if wire.horizontal else (bx, by)
                if abs(wire.centre - centre_across) <= PAD_HALF:
                    low = max(wire.low, centre_along - PAD_HALF)
                    high = min(wire.high, centre_along + PAD_HALF)
                    if low <= high:
                        wire.stops.update((low, high))
                        wire.fixed.append((low, high))

        # Supply pins of the level fix every point of the wires they cover
        for layer, (x0, y0, x1, y1) in self.supplies:
            for wire in self.wires:
                if wire.layer == layer and wire.owner is None and wire.contains((x0 + x1) // 2, (y0 + y1) // 2):
                    low, high = (x0, x1) if wire.horizontal else (y0, y1)
                    wire.fixed.append((max(low, wire.low), min(high, wire.high)))

        # Segments along every wire
        spread_nodes = []
        for wire in self.wires:
            stops = sorted(wire.stops)
            keys = [wire.key(stop) for stop in stops]
            for first, second, low, high in zip(keys, keys[1:], stops, stops[1:]):
                if high > low:
                    network.resistor(first, second, SHEET[wire.layer] * (high - low) / wire.width)
            for low, high in wire.fixed:
                for stop, key in zip(stops, keys):
                    if low <= stop <= high:
                        network.fixed.add(network.node(key))
            if wire.owner is not None and wire.owner in self.spread_loads:
                share = self.spread_loads[wire.owner] / pin_length[wire.owner]
                for position, stop in enumerate(stops):
                    before = stop - stops[position - 1] if position > 0 else 0
                    after = stops[position + 1] - stop if position + 1 < len(stops) else 0
                    node = network.node(keys[position])
                    network.current[node] += share * (before + after) / 2
                    network.load_name[node] = wire.owner
                    spread_nodes.append(node)
        return network, cell_nodes, spread_nodes


# ----------------------------------------------------------------------------
# Solve
# ----------------------------------------------------------------------------
def solve(network):
    count = len(network.index)
    if not network.fixed:
        raise Failure("no supply point: no bump or supply pin reaches the grid")

    # Shorts between wires that a via lands on twice are merged into one node
    shorts = scipy.sparse.coo_matrix((numpy.ones(len(network.short_first)),
                                      (network.short_first, network.short_second)), shape=(count, count))
    _, merged = scipy.sparse.csgraph.connected_components(shorts, directed=False)
    groups = merged.max() + 1

    first = merged[numpy.asarray(network.first, dtype=numpy.int64)]
    second = merged[numpy.asarray(network.second, dtype=numpy.int64)]
    values = numpy.asarray(network.conductance)
    keep = first != second
    first, second, values = first[keep], second[keep], values[keep]
    adjacency = scipy.sparse.coo_matrix((values, (first, second)), shape=(groups, groups)).tocsr()
    adjacency = adjacency + adjacency.T

    loads = numpy.zeros(groups)
    for node, current in network.current.items():
        loads[merged[node]] += current
    is_fixed = numpy.zeros(groups, dtype=bool)
    is_fixed[merged[list(network.fixed)]] = True

    # Islands without a supply point must carry no load
    _, component = scipy.sparse.csgraph.connected_components(adjacency, directed=False)
    fed = numpy.isin(component, numpy.unique(component[is_fixed]))
    stranded = loads[~fed].sum()
    if stranded > 0:
        raise Failure(f"{1e3 * stranded:.3f} mA of load on wires that reach no supply point")

    conductance = (scipy.sparse.diags(numpy.asarray(adjacency.sum(axis=1)).ravel()) - adjacency).tocsr()
    free = numpy.flatnonzero(fed & ~is_fixed)
    system = conductance[free][:, free]
    drop = numpy.zeros(groups)
    if len(free) < 300000:
        drop[free] = scipy.sparse.linalg.spsolve(system.tocsc(), loads[free])
    else:
        # Conjugate gradients with a diagonal preconditioner: a direct factor
        # of the flat network takes three times as long and three times the
        # memory for the same drop
        preconditioner = scipy.sparse.diags(1.0 / system.diagonal())
        solution, status = scipy.sparse.linalg.cg(system, loads[free], M=preconditioner,
                                                  rtol=1e-9, maxiter=20000)
        if status != 0:
            raise Failure(f"the iterative solve did not converge ({status})")
        drop[free] = solution
    residual = numpy.abs(system @ drop[free] - loads[free]).max() if len(free) else 0.0
    if not numpy.isfinite(drop).all() or residual > 1e-6 * max(loads.max(), 1e-12):
        raise Failure(f"the solve left a residual of {residual:.3e} A")
    return drop[merged], loads.sum()


# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
def instance_loads(instances, power, placement, prefix, macro_power):
    """Cell loads of one partition, and its SRAMs' power by instance."""
    cells, macros = [], {}
    for kind, name, master, orient, box in instances:
        if kind == "cell":
            watts = power.get(name, 0.0)
            if watts > 0.0:
                x0, y0, x1, y1 = place_box(placement, box)
                cells.append((prefix + name, (x0 + x1) // 2, y0, y1, watts))
        elif kind == "macro":
            if master not in macro_power:
                raise Failure(f"no SRAM power given for {master}")
            macros[prefix + name] = macro_power[master]
    return cells, macros


def check_power_names(instances, power, label):
    names = {name for kind, name, *_ in instances}
    unknown = sum(watts for name, watts in power.items() if name not in names)
    if unknown > 0.001 * sum(power.values()):
        raise Failure(f"{label}: {1e3 * unknown:.3f} mW of power on names missing from the database")


def lane_power_file(power_dir, workload, lane):
    return f"{power_dir}/{workload}/{lane}.txt"


def assemble(level, workload, ir_dir, macro_power):
    """Rails, loads and the power table of one run."""
    power_dir = f"{ir_dir}/power"
    rails = {net: Rail(net) for net in ("VDD", "VSS")}
    table = collections.OrderedDict()
    lane_instances = read_instances(f"{ir_dir}/lane/instances.txt")

    if level == "lane":
        # The busiest lane of the workload stands for every lane
        candidates = [f"u_lane{k}" for k in range(8)]
        totals = {}
        for lane in candidates:
            power = read_power(lane_power_file(power_dir, workload, lane))
            totals[lane] = sum(power.values())
        lane = max(totals, key=totals.get)
        power = read_power(lane_power_file(power_dir, workload, lane))
        check_power_names(lane_instances, power, lane)
        cells, macros = instance_loads(lane_instances, power, IDENTITY, "", macro_power)
        table["lane_standing_for_all"] = lane
        for net in rails:
            rails[net].add_shapes(read_network(f"{ir_dir}/lane/network_{net}.txt"),
                                  keep_pins=False, keep_supplies=True)
    else:
        top_instances = read_instances(f"{ir_dir}/top/instances.txt")
        top_power = read_power(f"{power_dir}/{workload}/top.txt")
        check_power_names(top_instances, top_power, "top")
        cells, macros = instance_loads(top_instances, top_power, IDENTITY, "", macro_power)
        table["top_cells_mw"] = 1e3 * sum(watts for *_, watts in cells)
        lanes = [(name, Placement(orient, *box)) for kind, name, master, orient, box in top_instances
                 if kind == "lane"]
        if len(lanes) != 8:
            raise Failure(f"{len(lanes)} lanes in the top, expected 8")
        for net in rails:
            rails[net].add_shapes(read_network(f"{ir_dir}/top/network_{net}.txt"),
                                  keep_pins=(level == "top"), keep_supplies=False)
        for lane, placement in lanes:
            power = read_power(lane_power_file(power_dir, workload, lane))
            check_power_names(lane_instances, power, lane)
            lane_cells, lane_macros = instance_loads(lane_instances, power, placement, lane + "/", macro_power)
            lane_mw = 1e3 * (sum(watts for *_, watts in lane_cells) + sum(lane_macros.values()))
            table[f"{lane}_mw"] = lane_mw
            if level == "top":
                for net in rails:
                    rails[net].spread_loads[lane] = SCALE * 1e-3 * lane_mw / SUPPLY
            else:
                cells.extend(lane_cells)
                macros.update(lane_macros)
                for net in rails:
                    rails[net].add_shapes(read_network(f"{ir_dir}/lane/network_{net}.txt", placement, lane + "/"),
                                          keep_pins=False, keep_supplies=False)

    table["cells_mw"] = 1e3 * sum(watts for *_, watts in cells)
    table["srams_mw"] = 1e3 * sum(macros.values())
    if level == "lane":
        table["power_mw"] = table["cells_mw"] + table["srams_mw"]
    else:
        table["power_mw"] = table["top_cells_mw"] + sum(table[f"{lane}_mw"] for lane, _ in lanes)
    for rail in rails.values():
        rail.cell_loads = [(name, x, y0, y1, SCALE * watts / SUPPLY) for name, x, y0, y1, watts in cells]
        rail.spread_loads.update({name: SCALE * watts / SUPPLY for name, watts in macros.items()})
    return rails, table


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def limit_pct(level, lane_limits, top_limits):
    lane = SCALE * lane_limits["limits"]["ir_drop_pct"]
    top = SCALE * top_limits["limits"]["ir_drop_pct"]
    return {"lane": lane, "top": top, "flat": lane + top}[level]


def run(arguments):
    start = time.time()
    lane_limits = read_limits(arguments.lane_limits)
    top_limits = read_limits(arguments.top_limits)
    limit = limit_pct(arguments.level, lane_limits, top_limits)
    if arguments.workload == "dense":
        macro_power = {name: 1e-3 * mw for name, mw in lane_limits["power"]["macro_mw"].items()}
    else:
        macro_power = {name: 1e-3 * SHIFT_MACRO_MW for name in lane_limits["power"]["macro_mw"]}

    rails, table = assemble(arguments.level, arguments.workload, arguments.ir_dir, macro_power)
    total_mw = table["power_mw"]

    output = f"{arguments.ir_dir}/{arguments.level}_{arguments.workload}"
    lines = [("level", arguments.level), ("workload", arguments.workload)]
    lines += [(name, f"{value:.3f}" if isinstance(value, float) else value) for name, value in table.items()]
    lines += [("power_scale", f"{SCALE:.2f}"),
              ("analysed_power_mw", f"{SCALE * total_mw:.3f}"), ("limit_pct", f"{limit:.2f}")]

    failed = []
    arrays = {}
    for net, rail in rails.items():
        network, cell_nodes, spread_nodes = rail.build()
        drop, current = solve(network)
        keys = list(network.index)
        worst = int(numpy.argmax(drop))
        load_nodes = numpy.asarray(sorted(set(cell_nodes) | set(spread_nodes)), dtype=numpy.int64)
        if len(load_nodes) == 0:
            raise Failure(f"{net}: no load on the rail")
        worst_load = int(load_nodes[numpy.argmax(drop[load_nodes])])
        layer, x, y = keys[worst]
        worst_mv = 1e3 * drop[worst]
        worst_pct = 100 * drop[worst] / SUPPLY
        prefix = net.lower()
        lines += [(f"{prefix}_nodes", len(keys)),
                  (f"{prefix}_current_ma", f"{1e3 * current:.3f}"),
                  (f"{prefix}_worst_mv", f"{worst_mv:.3f}"),
                  (f"{prefix}_worst_pct", f"{worst_pct:.3f}"),
                  (f"{prefix}_worst_pct_own_power", f"{worst_pct / SCALE:.3f}"),
                  (f"{prefix}_worst_at_um", f"{x / 1000:.3f},{y / 1000:.3f},{layer}"),
                  (f"{prefix}_worst_load", network.load_name.get(worst_load, "none"))]
        if cell_nodes:
            lines.append((f"{prefix}_worst_cell_mv", f"{1e3 * drop[cell_nodes].max():.3f}"))
        if spread_nodes:
            lines.append((f"{prefix}_worst_pin_mv", f"{1e3 * drop[spread_nodes].max():.3f}"))
        if worst_pct > limit:
            failed.append(f"{net} {worst_pct:.3f}% at ({x / 1000:.1f}, {y / 1000:.1f}) um above {limit:.2f}%")

        coordinates = numpy.asarray([keys[node][1:] for node in load_nodes], dtype=numpy.float64) / 1000
        arrays[f"{net}_x"] = coordinates[:, 0]
        arrays[f"{net}_y"] = coordinates[:, 1]
        arrays[f"{net}_drop_mv"] = 1e3 * drop[load_nodes]
        arrays[f"{net}_worst"] = numpy.asarray([x / 1000, y / 1000, worst_mv])
        arrays[f"{net}_bumps"] = numpy.asarray(rail.bumps, dtype=numpy.float64).reshape(-1, 2) / 1000
        print(f"{arguments.level} {arguments.workload} {net}: {len(keys)} nodes, {worst_mv:.3f} mV "
              f"({worst_pct:.3f}%), {time.time() - start:.0f} s", flush=True)

    os.makedirs(output, exist_ok=True)
    numpy.savez_compressed(f"{output}/ir_drop.npz", **arrays)
    with open(f"{output}/ir_summary.txt", "w") as handle:
        for name, value in lines:
            handle.write(f"{name:32s} {value}\n")
        handle.write(f"{'result':32s} {'FAIL' if failed else 'PASS'}\n")
    return failed


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of one level and workload")
    parser.add_argument("level", choices=LEVELS)
    parser.add_argument("workload", choices=WORKLOADS)
    parser.add_argument("--ir-dir", default="build/ir")
    parser.add_argument("--lane-limits", default="signoff/trc_lane.limits.toml")
    parser.add_argument("--top-limits", default="signoff/trc_top.limits.toml")
    arguments = parser.parse_args()
    label = f"ir {arguments.level} {arguments.workload}"
    try:
        failed = run(arguments)
    except Failure as error:
        print(f"FAIL {label}: {error}")
        return 1
    except (KeyError, MemoryError, RuntimeError, ValueError) as error:
        print(f"FAIL {label}: {type(error).__name__} {error}")
        return 1
    if failed:
        for item in failed:
            print(f"FAIL {label}: {item}")
        return 1
    print(f"PASS {label}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
