#!/usr/bin/env python3
# ============================================================================
# check_chains.py  Scan chains of a netlist against the chain and phase map
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

MAXIMUM_FLOPS   = 300
LENGTH_SPREAD   = 0.10
PHASE_SHARE     = 0.30
PHASES          = 4
OUTPUT_PINS     = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}
SYNC_FIRST      = re.compile(r"(^|\.)first_stage(\[\d+\])?_reg$")
PHASE_GATE      = re.compile(r"u_phase_gate(\d)\b")
EXCLUDED_UNITS  = re.compile(r"(u_reset_sync|u_shift_stagger)\.")


class CheckError(Exception):
    pass


# ============================================================================
# Netlist
# ============================================================================

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[\[\]:{},]")


def cell_base(cell):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", cell)


def is_buffer(cell):
    return re.match(r"(BUF|HB)", cell_base(cell)) is not None


def is_inverter(cell):
    return re.match(r"(INV|CKINV)", cell_base(cell)) is not None


def is_flop(cell):
    return re.match(r"(SDF|DFF|ASYNC_DFF)", cell_base(cell)) is not None


def is_lockup(cell):
    return re.match(r"DLL", cell_base(cell)) is not None


def is_clock_gate(cell):
    return re.match(r"ICG", cell_base(cell)) is not None


class Module:
    def __init__(self, name):
        self.name      = name
        self.ports     = {}
        self.widths    = {}
        self.instances = {}
        self.alias     = {}
        self.loads     = defaultdict(list)
        self.drivers   = defaultdict(list)
        self.port_nets = {}

    # Bits of a connection, most significant first; None for a constant
    def expand(self, tokens):
        bits = []
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token in "{},":
                index += 1
                continue
            if re.match(r"\d+'", token):
                size = int(token.split("'")[0])
                bits += [None] * size
                index += 1
                continue
            if token.startswith("\\"):
                bits.append(token)
                index += 1
                continue
            if index + 1 < len(tokens) and tokens[index + 1] == "[":
                if index + 3 < len(tokens) and tokens[index + 3] == ":":
                    high, low = int(tokens[index + 2]), int(tokens[index + 4])
                    step = -1 if high >= low else 1
                    bits += [f"{token}[{bit}]" for bit in range(high, low + step, step)]
                    index += 6
                else:
                    bits.append(f"{token}[{tokens[index + 2]}]")
                    index += 4
                continue
            if token in self.widths:
                high, low = self.widths[token]
                step = -1 if high >= low else 1
                bits += [f"{token}[{bit}]" for bit in range(high, low + step, step)]
            else:
                bits.append(token)
            index += 1
        return bits

    def net(self, bit):
        while bit in self.alias:
            bit = self.alias[bit]
        return bit


def read_netlist(path, directions):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read netlist {path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)

    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S):
        module = Module(match.group(1).lstrip("\\"))
        statements = match.group(3).split(";")
        for statement in statements:
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r"(input|output|inout|wire)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, re.S)
            if declaration:
                kind = declaration.group(1)
                for name in re.split(r"\s*,\s*", declaration.group(5).strip()):
                    if declaration.group(2):
                        module.widths[name] = (int(declaration.group(3)), int(declaration.group(4)))
                    if kind != "wire":
                        module.ports[name] = kind
                continue
            assign = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
            if assign:
                left = module.expand(TOKEN.findall(assign.group(1)))
                right = module.expand(TOKEN.findall(assign.group(2)))
                if len(left) != len(right):
                    raise CheckError(f"{path}: unparsed assignment '{statement[:80]}'")
                for target, source in zip(left, right):
                    if source is not None:
                        module.alias[module.net(target)] = module.net(source)
                continue
            instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not instance:
                raise CheckError(f"{path}: unparsed statement '{statement[:80]}'")
            cell, name, body = instance.group(1), instance.group(2).lstrip("\\"), instance.group(3)
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\\\S)*)\)", body):
                pins[pin] = module.expand(TOKEN.findall(expression))
            module.instances[name] = (cell, pins)
        modules[module.name] = module

    # Connectivity, once every alias is known
    for module in modules.values():
        for name, (cell, pins) in module.instances.items():
            for pin, bits in pins.items():
                output = pin in OUTPUT_PINS
                if cell in directions:
                    output = directions[cell].get(pin) == "output"
                for position, bit in enumerate(reversed(bits)):
                    if bit is None:
                        continue
                    net = module.net(bit)
                    entry = (name, pin, position)
                    (module.drivers if output else module.loads)[net].append(entry)
        for port, kind in module.ports.items():
            high, low = module.widths.get(port, (0, 0))
            for bit in range(min(high, low), max(high, low) + 1):
                name = f"{port}[{bit}]" if port in module.widths else port
                module.port_nets[name] = module.net(name)
                if kind == "output":
                    module.loads[module.net(name)].append((None, name, 0))
                else:
                    module.drivers[module.net(name)].append((None, name, 0))
    return modules


# ============================================================================
# Chain map
# ============================================================================

def read_map(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read chain map {path}: {error.strerror}")

    chains = {}
    summary = {}
    exclusions = []
    header_columns = None
    body_columns = None
    in_summary = False
    for number, line in enumerate(lines, 1):
        stripped = line.strip()
        if not stripped:
            continue
        if stripped.startswith("#"):
            fields = stripped[1:].replace(",", " ").split()
            if not fields:
                in_summary = False
                continue
            if fields[:3] == ["chain", "input", "output"] and "flops" in fields:
                header_columns = fields
                in_summary = True
                continue
            if fields[0].rstrip(":").lower() == "excluded":
                exclusions += [name.replace("\\", "") for name in fields[1:]]
                continue
            if in_summary:
                if not re.match(r"\d+$", fields[0]) or len(fields) != len(header_columns):
                    raise CheckError(f"{path}:{number}: unparsed summary line '{stripped[:80]}'")
                summary[int(fields[0])] = dict(zip(header_columns, fields))
            continue
        fields = stripped.split()
        if fields[:3] == ["chain", "position", "flop"]:
            body_columns = fields
            continue
        if body_columns is None or len(fields) < 3 or not re.match(r"\d+$", fields[0]) or not re.match(r"\d+$", fields[1]):
            raise CheckError(f"{path}:{number}: unparsed line '{stripped[:80]}'")
        row = dict(zip(body_columns, fields))
        row["flop"] = fields[2].replace("\\", "")
        chain = chains.setdefault(int(fields[0]), [])
        if int(fields[1]) != len(chain):
            raise CheckError(f"{path}:{number}: chain {fields[0]} position {fields[1]} out of order")
        chain.append(row)

    if not chains:
        raise CheckError(f"{path}: no chain listed")
    if sorted(summary) != sorted(chains):
        raise CheckError(f"{path}: summary lists chains {sorted(summary)}, body lists {sorted(chains)}")
    for chain, row in summary.items():
        if int(row["flops"]) != len(chains[chain]):
            raise CheckError(f"{path}: chain {chain} summary says {row['flops']} flops, body lists {len(chains[chain])}")
    return summary, chains, exclusions


def port_index(text):
    match = re.match(r"scan_(in|out)\[(\d+)\]$", text)
    if not match:
        raise CheckError(f"unparsed scan port '{text}' in the chain map")
    return int(match.group(2))


# ============================================================================
# Tracing
# ============================================================================

def chain_steps(module, net, inverted):
    """Chain items reached from net through buffers and inverters."""
    found = []
    stack = [(net, inverted)]
    seen = set()
    while stack:
        current, parity = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for name, pin, position in module.loads[current]:
            if name is None:
                if pin.startswith("scan_out["):
                    found.append(("port", pin, parity))
                continue
            cell, pins = module.instances[name]
            if is_buffer(cell) and pin == "A":
                stack.append((module.net(pins["Y"][0]), parity))
            elif is_inverter(cell) and pin == "A":
                stack.append((module.net(pins["Y"][0]), not parity))
            elif is_flop(cell) and pin == "SI":
                found.append(("flop", name, parity))
            elif is_lockup(cell) and pin == "D":
                found.append(("lockup", name, parity))
            elif cell in ("trc_lane",) and pin == "scan_in":
                found.append(("lane", (name, position), parity))
    return found


def trace_chain(module, start_net, label):
    """Elements from a scan input to a scan output, with inversion count."""
    elements = []
    parity = False
    net = start_net
    visited = set()
    while True:
        steps = chain_steps(module, net, parity)
        if not steps:
            last = elements[-1][1] if elements else "the input"
            raise CheckError(f"chain {label} breaks after {last}")
        if len(steps) > 1:
            names = ", ".join(str(step[1]) for step in steps[:4])
            raise CheckError(f"chain {label} forks after {elements[-1][1] if elements else 'the input'} into {names}")
        kind, name, parity = steps[0]
        if kind == "port":
            return elements, name, parity
        if name in visited:
            raise CheckError(f"chain {label} loops at {name}")
        visited.add(name)
        if kind == "lane":
            elements.append((kind, name))
            return elements, None, parity
        cell, pins = module.instances[name]
        elements.append((kind, name))
        if kind == "flop":
            parity = not parity
            out_pin = "QN" if "QN" in pins else "Q"
            if out_pin == "Q":
                parity = not parity
        else:
            out_pin = "Q"
        if out_pin not in pins or not pins[out_pin] or pins[out_pin][0] is None:
            raise CheckError(f"chain {label} ends at {name}, whose {out_pin} is open")
        net = module.net(pins[out_pin][0])


def clock_source(module, net):
    """First driver behind a clock net that is no buffer, inverter or gate."""
    for _ in range(256):
        drivers = module.drivers[net]
        if len(drivers) != 1:
            return ("open", net)
        driver, driver_pin, _ = drivers[0]
        if driver is None:
            return ("port", driver_pin)
        cell, pins = module.instances[driver]
        if is_buffer(cell) or is_inverter(cell):
            net = module.net(pins["A"][0])
        elif is_clock_gate(cell) and PHASE_GATE.search(driver):
            return ("phase", int(PHASE_GATE.search(driver).group(1)))
        elif is_clock_gate(cell):
            net = module.net(pins["CLK"][0])
        else:
            return ("cell", driver)
    return ("open", net)


def pin_source(module, name, pin):
    bits = module.instances[name][1].get(pin)
    if not bits or bits[0] is None:
        return ("open", f"{name}/{pin}")
    return clock_source(module, module.net(bits[0]))


def source_phase(module, source, cache):
    """Shift phase that reaches a clock source, directly or through a mux."""
    if source[0] == "phase":
        return source[1]
    if source[0] != "cell":
        return None
    if source[1] not in cache:
        cache[source[1]] = None
        cell, pins = module.instances[source[1]]
        for pin in pins:
            if pin in OUTPUT_PINS:
                continue
            behind = pin_source(module, source[1], pin)
            if behind[0] == "phase":
                cache[source[1]] = behind[1]
                break
    return cache[source[1]]


# ============================================================================
# Checks
# ============================================================================

class Report:
    def __init__(self):
        self.failures = 0

    def fail(self, text):
        print(f"FAIL {text}")
        self.failures += 1

    def passed(self, text):
        print(f"PASS {text}")


def check_level(report, module, summary, chains, label):
    """Trace every chain of one level and compare it with its map."""
    traced = {}
    lanes_seen = {}
    for chain, rows in sorted(chains.items()):
        in_port = port_index(summary[chain]["input"])
        out_port = port_index(summary[chain]["output"])
        start = module.port_nets.get(f"scan_in[{in_port}]")
        if start is None:
            report.fail(f"{label} chain {chain}: no port scan_in[{in_port}] in {module.name}")
            continue
        try:
            elements, end, parity = trace_chain(module, start, f"{label} {chain}")
        except CheckError as error:
            report.fail(str(error))
            continue
        if end != f"scan_out[{out_port}]":
            report.fail(f"{label} chain {chain} ends at {end}, map says scan_out[{out_port}]")
            continue
        names = [name for kind, name in elements]
        listed = [row["flop"] for row in rows]
        if names != listed:
            for position, (seen, expected) in enumerate(zip(names + [None] * len(listed), listed + [None] * len(names))):
                if seen != expected:
                    report.fail(f"{label} chain {chain} position {position}: netlist has {seen}, map has {expected}")
                    break
            continue
        flops = sum(1 for kind, _ in elements if kind == "flop")
        if parity != (flops % 2 == 1):
            report.fail(f"{label} chain {chain}: {flops} flops but the path inverts {'an odd' if parity else 'an even'} number of times")
            continue
        traced[chain] = elements
    return traced


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane-map", required=True)
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--top-map")
    parser.add_argument("--top-netlist")
    arguments = parser.parse_args()
    if bool(arguments.top_map) != bool(arguments.top_netlist):
        print("FAIL --top-map and --top-netlist go together")
        return 1

    report = Report()
    try:
        lane_modules = read_netlist(arguments.lane_netlist, {})
        if "trc_lane" not in lane_modules:
            raise CheckError(f"{arguments.lane_netlist} holds no module trc_lane")
        lane = lane_modules["trc_lane"]
        lane_summary, lane_chains, lane_exclusions = read_map(arguments.lane_map)
        if arguments.top_map:
            top_modules = read_netlist(arguments.top_netlist, {"trc_lane": lane.ports})
            if "trc_top" not in top_modules:
                raise CheckError(f"{arguments.top_netlist} holds no module trc_top")
            top = top_modules["trc_top"]
            top_summary, top_chains, top_exclusions = read_map(arguments.top_map)
    except CheckError as error:
        print(f"FAIL {error}")
        return 1

    # ------------------------------------------------------------------------
    # Lane chains against the lane map
    # ------------------------------------------------------------------------
    lane_traced = check_level(report, lane, lane_summary, lane_chains, "lane")
    if len(lane_traced) == len(lane_chains):
        report.passed(f"lane: {len(lane_chains)} chains traced from scan_in to scan_out as the map lists them")

    lane_flops = {name for name, (cell, _) in lane.instances.items() if is_flop(cell)}
    lane_chained = {row["flop"] for rows in lane_chains.values() for row in rows}
    lane_lockups = [name for rows in lane_chains.values() for row in rows
                    if row["flop"] in lane.instances and is_lockup(lane.instances[row["flop"]][0])]
    off_chain = sorted(lane_flops - lane_chained - set(lane_exclusions))
    if off_chain:
        report.fail(f"lane: {len(off_chain)} flops on no chain and not excluded, first {off_chain[0]}")
    else:
        report.passed(f"lane: every one of {len(lane_flops)} flops is on a chain ({len(lane_exclusions)} excluded)")
    if lane_lockups:
        report.fail(f"lane: lockup latches inside the lane's single phase: {', '.join(lane_lockups[:4])}")

    # One shift clock for the whole lane
    roots = defaultdict(int)
    for name in lane_chained & lane_flops:
        roots[pin_source(lane, name, "CLK")] += 1
    if len(roots) != 1:
        report.fail(f"lane: chain flops hang on {len(roots)} clock roots: {dict(roots)}")
    else:
        report.passed(f"lane: all chain flops clocked through {list(roots)[0][1]}, one phase")

    lane_lengths = {chain: sum(1 for row in rows if not is_lockup(lane.instances.get(row['flop'], ('',))[0]))
                    for chain, rows in lane_chains.items()}
    for chain, rows in lane_chains.items():
        last = rows[-1]["flop"]
        if SYNC_FIRST.search(last):
            report.fail(f"lane chain {chain} ends on synchronizer first stage {last}")

    lengths = [("lane", chain, length) for chain, length in lane_lengths.items()]
    phase_flops = None
    total_flops = len(lane_flops)

    # ------------------------------------------------------------------------
    # Top chains and the lanes in place
    # ------------------------------------------------------------------------
    if arguments.top_map:
        lanes = sorted(name for name, (cell, _) in top.instances.items() if cell == "trc_lane")
        lane_count = len(lanes)
        lane_chain_count = len(lane_chains)
        if lane_count != 8:
            report.fail(f"top: {lane_count} lane instances, expected 8")

        top_traced = check_level(report, top, top_summary, top_chains, "top")
        if len(top_traced) == len(top_chains):
            report.passed(f"top: {len(top_chains)} chains traced from scan_in to scan_out as the map lists them")

        # Top ports to lane pins
        phase_cache = {}
        lane_phase = {}
        failures_before = report.failures
        for lane_name in lanes:
            index = int(re.search(r"(\d+)$", lane_name).group(1))
            lane_phase[lane_name] = source_phase(top, pin_source(top, lane_name, "clk_shift"), phase_cache)
            if lane_phase[lane_name] != index % PHASES:
                report.fail(f"top: {lane_name} is clocked by phase {lane_phase[lane_name]}, expected {index % PHASES}")
            for chain in range(lane_chain_count):
                port = index * lane_chain_count + chain
                start = top.port_nets.get(f"scan_in[{port}]")
                steps = chain_steps(top, start, False) if start else []
                if len(steps) != 1 or steps[0][0] != "lane" or steps[0][1] != (lane_name, chain) or steps[0][2]:
                    report.fail(f"top: scan_in[{port}] does not reach {lane_name} scan_in[{chain}] alone and uninverted")
                bits = top.instances[lane_name][1].get("scan_out")
                out = top.net(bits[::-1][chain]) if bits and chain < len(bits) and bits[::-1][chain] else None
                steps = chain_steps(top, out, False) if out else []
                if len(steps) != 1 or steps[0][:2] != ("port", f"scan_out[{port}]") or steps[0][2]:
                    report.fail(f"top: {lane_name} scan_out[{chain}] does not reach scan_out[{port}] alone and uninverted")

        if report.failures == failures_before:
            report.passed(f"top: lanes on phases {[lane_phase[name] for name in lanes]}, each lane's "
                          f"{lane_chain_count} chains joined to their own scan ports without inversion")

        # Phase of every top flop and lockup
        top_flops = {name for name, (cell, _) in top.instances.items() if is_flop(cell)}
        flop_phase = {name: source_phase(top, pin_source(top, name, "CLK"), phase_cache) for name in top_flops}
        sync_ends = 0
        for chain, elements in top_traced.items():
            previous = None
            for position, (kind, name) in enumerate(elements):
                if kind == "lockup":
                    cell = top.instances[name][0]
                    latch_phase = source_phase(top, pin_source(top, name, "CLK"), phase_cache)
                    following = next((flop_phase[n] for k, n in elements[position + 1:] if k == "flop"), None)
                    if cell_base(cell) != "DLLx1":
                        report.fail(f"top chain {chain}: lockup {name} is {cell}, not DLLx1")
                    allowed = previous is not None and latch_phase == previous and following == (previous + 1) % PHASES
                    if not allowed:
                        report.fail(f"top chain {chain}: lockup {name} on phase {latch_phase} between phases {previous} and {following}")
                    continue
                phase = flop_phase[name]
                if phase is None:
                    report.fail(f"top chain {chain}: {name} is on no shift phase")
                elif previous is not None and phase != previous:
                    before = elements[position - 1][0]
                    if before != "lockup":
                        report.fail(f"top chain {chain}: phase {previous} to {phase} at {name} without a lockup latch")
                previous = phase

            last = elements[-1][1] if elements else ""
            if SYNC_FIRST.search(last):
                report.fail(f"top chain {chain} ends on synchronizer first stage {last}")
                sync_ends += 1
        if not sync_ends:
            on_chains = sum(1 for elements in top_traced.values() for _, name in elements if SYNC_FIRST.search(name))
            report.passed(f"top: no chain ends on a synchronizer's first stage ({on_chains} first stages inside chains)")

        top_chained = {row["flop"] for rows in top_chains.values() for row in rows}
        off_chain = sorted(top_flops - top_chained - set(top_exclusions))
        if off_chain:
            report.fail(f"top: {len(off_chain)} flops on no chain and not excluded, first {off_chain[0]}")
        else:
            report.passed(f"top: every one of {len(top_flops)} flops is on a chain or excluded ({len(top_exclusions)} excluded)")
        missing = sorted(set(top_exclusions) - top_flops)
        if missing:
            report.fail(f"top: excluded flop {missing[0]} is not in the netlist")
        unexpected = sorted(name for name in top_exclusions if not EXCLUDED_UNITS.match(name))
        if unexpected:
            report.fail(f"top: {len(unexpected)} excluded flops outside the reset synchronizers and the "
                        f"stagger control, first {unexpected[0]}")

        for chain, elements in top_traced.items():
            listed = top_summary[chain].get("phase")
            phases = {flop_phase[name] for kind, name in elements if kind == "flop"}
            if listed is not None and (len(phases) != 1 or int(listed) not in phases):
                report.fail(f"top chain {chain}: map gives phase {listed}, its flops are on phases {sorted(phases, key=str)}")

        for chain, rows in top_chains.items():
            length = sum(1 for row in rows if row["flop"] in top_flops)
            lengths.append(("top", chain, length))
        lengths = [(f"lane{index}", chain, length) for index in range(lane_count)
                   for _, chain, length in lengths if _ == "lane"] + [entry for entry in lengths if entry[0] == "top"]

        # Phase shares over every flop of the block
        phase_flops = [0] * PHASES
        for lane_name, phase in lane_phase.items():
            if phase is not None:
                phase_flops[phase] += len(lane_flops)
        for name, phase in flop_phase.items():
            if phase is not None:
                phase_flops[phase] += 1
        total_flops = len(lane_flops) * lane_count + len(top_flops)

    # ------------------------------------------------------------------------
    # Lengths and phase shares
    # ------------------------------------------------------------------------
    longest = max(lengths, key=lambda entry: entry[2])
    shortest = min(lengths, key=lambda entry: entry[2])
    if longest[2] > MAXIMUM_FLOPS:
        report.fail(f"{longest[0]} chain {longest[1]} holds {longest[2]} flops, limit {MAXIMUM_FLOPS}")
    if longest[2] > shortest[2] * (1 + LENGTH_SPREAD):
        report.fail(f"chains differ by more than {LENGTH_SPREAD:.0%}: {longest[0]} chain {longest[1]} has "
                    f"{longest[2]} flops, {shortest[0]} chain {shortest[1]} has {shortest[2]}")
    else:
        report.passed(f"{len(lengths)} chains of {shortest[2]} to {longest[2]} flops "
                      f"(spread {longest[2] / shortest[2] - 1:.1%}, limit {LENGTH_SPREAD:.0%}; at most {MAXIMUM_FLOPS})")

    if phase_flops is not None:
        shares = [count / total_flops for count in phase_flops]
        text = ", ".join(f"phase {phase} {count} ({share:.1%})" for phase, (count, share) in enumerate(zip(phase_flops, shares)))
        if max(shares) > PHASE_SHARE:
            report.fail(f"phase share above {PHASE_SHARE:.0%} of {total_flops} flops: {text}")
        else:
            report.passed(f"phase shares of {total_flops} flops: {text}")

    if report.failures:
        print(f"CHAIN CHECK FAIL ({report.failures} failures)")
        return 1
    print("CHAIN CHECK PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL {type(error).__name__}: {error}")
        sys.exit(1)
