#!/usr/bin/env python3
# ============================================================================
# shift_check.py  Chains, deposit and verdict of the shift simulation
# ============================================================================

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import check_chains  # noqa: E402

PHASES         = 4
SCAN_PERIOD    = 2000
TESTBENCH      = "shift_tb.dut"
STATE_ELEMENT  = ".u_state"
SHOWN_MISSES   = 5
SESSIONS       = 2


class ShiftError(Exception):
    pass


# ============================================================================
# Chain description
# ============================================================================

class Chain:
    def __init__(self, label, scan_in, scan_out, elements):
        self.label    = label
        self.scan_in  = scan_in
        self.scan_out = scan_out
        self.elements = elements
        self.flops    = sum(1 for _, kind, _ in elements if kind == "flop")
        self.head     = elements[0][2]
        self.tail     = elements[-1][2]
        # A lockup from phase 3 to phase 0 delays the tail by one group
        self.wraps    = sum(1 for _, kind, phase in elements if kind == "lockup" and phase == PHASES - 1)


def netlist_cells(path):
    cells = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(\w+_ASAP7_75t_\w+)\s+(\\\S+|\S+)\s*\(", line)
            if match:
                cells[match.group(2).lstrip("\\")] = match.group(1)
    return cells


def describe(arguments):
    """Chains in port order, each a list of (state path, kind, phase)."""
    try:
        lane_summary, lane_chains, _ = check_chains.read_map(arguments.lane_map)
    except check_chains.CheckError as error:
        raise ShiftError(str(error))
    lane_cells = netlist_cells(arguments.lane_netlist)

    def kind_of(cells, name):
        if name not in cells:
            raise ShiftError(f"map flop {name} is not in the netlist")
        return "lockup" if check_chains.is_lockup(cells[name]) else "flop"

    chains = []
    if arguments.level == "lane":
        for chain, rows in sorted(lane_chains.items()):
            elements = [(f"{TESTBENCH}.{row['flop']}{STATE_ELEMENT}", kind_of(lane_cells, row["flop"]), 0) for row in rows]
            chains.append(Chain(f"lane chain {chain}", check_chains.port_index(lane_summary[chain]["input"]),
                                check_chains.port_index(lane_summary[chain]["output"]), elements))
        return chains

    try:
        top_modules = check_chains.read_netlist(arguments.top_netlist, {})
        top_summary, top_chains, _ = check_chains.read_map(arguments.top_map)
    except check_chains.CheckError as error:
        raise ShiftError(str(error))
    top = top_modules.get("trc_top")
    if top is None:
        raise ShiftError(f"{arguments.top_netlist} holds no module trc_top")
    lane_count = len(lane_chains)
    for lane in range(8):
        for chain, rows in sorted(lane_chains.items()):
            elements = [(f"{TESTBENCH}.u_lane{lane}.{row['flop']}{STATE_ELEMENT}", kind_of(lane_cells, row["flop"]),
                         lane % PHASES) for row in rows]
            port = lane * lane_count + check_chains.port_index(lane_summary[chain]["input"])
            chains.append(Chain(f"lane {lane} chain {chain}", port, port, elements))

    cache = {}
    for chain, rows in sorted(top_chains.items()):
        elements = []
        for row in rows:
            name = row["flop"]
            if name not in top.instances:
                raise ShiftError(f"map flop {name} is not in the top netlist")
            cell = top.instances[name][0]
            phase = check_chains.source_phase(top, check_chains.pin_source(top, name, "CLK"), cache)
            if phase is None:
                raise ShiftError(f"top chain {chain}: {name} is on no shift phase")
            elements.append((f"{TESTBENCH}.{name}{STATE_ELEMENT}", "lockup" if check_chains.is_lockup(cell) else "flop", phase))
        chains.append(Chain(f"top chain {chain}", check_chains.port_index(top_summary[chain]["input"]),
                            check_chains.port_index(top_summary[chain]["output"]), elements))
    return chains


def write_phases(chains, width, path):
    phases = [None] * width
    for chain in chains:
        phases[chain.scan_in] = (chain.head, phases[chain.scan_in][1] if phases[chain.scan_in] else None)
    for chain in chains:
        head = phases[chain.scan_out][0] if phases[chain.scan_out] else None
        phases[chain.scan_out] = (head, chain.tail)
    if any(entry is None or None in entry for entry in phases):
        raise ShiftError(f"the map covers {sum(1 for e in phases if e and None not in e)} of {width} scan ports")
    with open(path, "w") as handle:
        for head, tail in phases:
            handle.write(f"{head:x}{tail:x}\n")


# ============================================================================
# Simulation records
# ============================================================================

def read_state(path):
    values = {}
    try:
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) != 2:
                    raise ShiftError(f"{path}: unparsed line '{line.strip()}'")
                values[fields[0]] = int(fields[1])
    except OSError as error:
        raise ShiftError(f"cannot read {path}: {error.strerror}")
    if not values:
        raise ShiftError(f"{path} holds no state")
    return values


def read_log(path, width):
    """Records of one run: events, session marks, capture lines."""
    records = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ShiftError(f"cannot read {path}: {error.strerror}")

    def bits(text):
        value = int(text, 16)
        return [(value >> index) & 1 for index in range(width)]

    for line in lines:
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        if kind == "E" and len(fields) == 6:
            records.append(("E", int(fields[1]), int(fields[2]), bits(fields[4]), bits(fields[5])))
        elif kind in ("B", "F", "T", "L") and len(fields) == 2:
            records.append((kind, int(fields[1])))
        elif kind in ("C", "D") and len(fields) == 3:
            records.append((kind, int(fields[1]), bits(fields[2])))
        elif kind == "P" and len(fields) == 5:
            records.append(("P", [int(field) for field in fields[1:]]))
        else:
            raise ShiftError(f"{path}: unparsed line '{line[:80]}'")
    if not records or records[-1][0] != "P":
        raise ShiftError(f"{path} ends before the run did")
    return records


# ============================================================================
# Chain replay
# ============================================================================

class Replay:
    """Each chain shifted as the map describes, from the logged inputs.

    A value is a bit with its origin: None for a bit shifted in, else the
    position of the flop that captured it.
    """

    def __init__(self, chains):
        self.chains = chains
        self.values = [[None] * len(chain.elements) for chain in chains]
        self.held   = [[None] * len(chain.elements) for chain in chains]
        self.phases = [{phase for _, _, phase in chain.elements} for chain in chains]
        self.simple = [all(kind == "flop" for _, kind, _ in chain.elements) and len(phases) == 1
                       for chain, phases in zip(chains, self.phases)]

    def open_latches(self):
        for held in self.held:
            for index in range(len(held)):
                held[index] = None

    def outputs(self, number, inputs, phase):
        """Element outputs of one chain; a latch of phase q holds during phase q+1."""
        chain = self.chains[number]
        values = self.values[number]
        held = self.held[number]
        result = []
        signal = (inputs[chain.scan_in], None)
        for index, (_, kind, element_phase) in enumerate(chain.elements):
            if kind == "flop":
                signal = values[index]
            elif phase is not None and phase == (element_phase + 1) % PHASES and held[index] is not None:
                signal = held[index]
            result.append(signal)
        return result

    def pulse(self, phase, inputs):
        for number, chain in enumerate(self.chains):
            if phase not in self.phases[number]:
                continue
            if self.simple[number]:
                values = self.values[number]
                shifted = [(1 - inputs[chain.scan_in], None)]
                shifted += [None if value is None else (1 - value[0], value[1]) for value in values[:-1]]
                self.values[number] = shifted
                continue
            before = self.outputs(number, inputs, phase)
            values = self.values[number]
            held = self.held[number]
            for index, (_, kind, element_phase) in enumerate(chain.elements):
                if element_phase != phase:
                    continue
                signal = (inputs[chain.scan_in], None) if index == 0 else before[index - 1]
                if kind == "flop":
                    values[index] = None if signal is None else (1 - signal[0], signal[1])
                else:
                    held[index] = signal

    def tail(self, number, inputs, phase):
        if self.simple[number]:
            return self.values[number][-1]
        return self.outputs(number, inputs, phase)[-1]


# ============================================================================
# Verdict
# ============================================================================

class Verdict:
    def __init__(self):
        self.failures = 0

    def fail(self, text):
        print(f"FAIL {text}")
        self.failures += 1

    def passed(self, text):
        print(f"PASS {text}")


def sessions_of(records):
    sessions = []
    current = None
    for record in records:
        if record[0] == "B":
            current = []
        elif record[0] == "F" and current is not None:
            sessions.append(current)
            current = None
        elif record[0] == "E" and current is not None:
            current.append(record)
    return sessions


def check_stagger(verdict, records):
    """Whole groups of four phases, one scan_clk period apart, from phase 0."""
    sessions = sessions_of(records)
    outside = []
    inside = False
    testing = False
    for record in records:
        if record[0] == "T":
            testing = True
        elif record[0] == "B":
            inside = True
        elif record[0] == "F":
            inside = False
        elif record[0] == "E" and testing and not inside:
            outside.append(record)
    if not testing:
        verdict.fail("the log holds no test_mode record")
    if outside:
        verdict.fail(f"{len(outside)} phase pulses outside shift, first phase {outside[0][2]} at {outside[0][1]} ps")

    lowered = [record[1] for record in records if record[0] == "L"]
    if len(sessions) != SESSIONS:
        verdict.fail(f"the log holds {len(sessions)} shift sessions, the bench runs {SESSIONS}")
        return sessions
    if len(lowered) != len(sessions):
        verdict.fail(f"{len(sessions)} shift sessions but {len(lowered)} scan_en falls in the log")
        return sessions
    for number, events in enumerate(sessions):
        end = lowered[number]
        counts = [sum(1 for event in events if event[2] == phase) for phase in range(PHASES)]
        problems = []
        if not events or events[0][2] != 0:
            problems.append("the first pulse is not on phase 0")
        if len(set(counts)) != 1:
            problems.append(f"pulses per phase {counts}")
        late = [event for event in events if event[1] >= end]
        if late:
            problems.append(f"{len(late)} pulses after scan_en fell, first phase {late[0][2]} at {late[0][1]} ps")
        starts = [event[1] for event in events if event[2] == 0]
        times = {(event[2], event[1]) for event in events}
        for start in starts:
            for phase in range(1, PHASES):
                if (phase, start + phase * SCAN_PERIOD) not in times:
                    problems.append(f"no phase {phase} pulse {phase * SCAN_PERIOD} ps after the phase-0 pulse at {start} ps")
                    break
            if len(problems) > 2:
                break
        orphans = [event for event in events
                   if event[2] != 0 and (event[1] - event[2] * SCAN_PERIOD) not in starts]
        if orphans:
            problems.append(f"{len(orphans)} pulses belong to no group, first phase {orphans[0][2]} at {orphans[0][1]} ps")
        if problems:
            verdict.fail(f"session {number + 1} stagger: {'; '.join(problems[:3])}")
        else:
            verdict.passed(f"session {number + 1}: {counts[0]} pulses on each of the four phases, 0, 2, 4 and 6 ns "
                           f"after each group start, phase 0 first, none after scan_en fell")
    return sessions


def check_enable(verdict, records, chains):
    """Every pulse of a chain's phase must come while scan_en is still high."""
    used = {phase for chain in chains for _, _, phase in chain.elements}
    late = {}
    lowered = None
    for record in records:
        if record[0] == "L":
            lowered = record[1]
        elif record[0] in ("B", "F"):
            lowered = None
        elif record[0] == "E" and lowered is not None and record[2] in used:
            late.setdefault(record[2], record[1] - lowered)
    if late:
        text = ", ".join(f"phase {phase} {delay} ps after" for phase, delay in sorted(late.items()))
        verdict.fail(f"scan_en: chain phases pulse after scan_en fell ({text}), so their flops take D, "
                     f"not SI, before the gates close")
    else:
        verdict.passed(f"scan_en: no pulse of phases {sorted(used)} after scan_en fell")


def stream_fit(inputs, outputs, longest):
    """Delay and inversion under which the outputs best repeat the inputs."""
    best = (0, 0, 0)
    for delay in range(1, longest + 8):
        for inversion in (0, 1):
            pairs = [(inputs[n - delay + 1], outputs[n]) for n in range(delay - 1, len(outputs))]
            if not pairs:
                continue
            agree = sum(1 for bit_in, bit_out in pairs if bit_in ^ inversion == bit_out)
            if agree / len(pairs) > best[2]:
                best = (delay, inversion, agree / len(pairs))
    return best


def replay_run(verdict, chains, records, after_capture, before_capture):
    """Replays one run; returns the loaded state before the capture."""
    replay = Replay(chains)
    misses = {}
    loaded = None
    phase_now = None
    inputs = None
    session = 0
    active = False
    streams = {number: ([], []) for number in range(len(chains))}

    counts = {"compared": 0, "changed": 0}

    def compare(number, expected, seen, where):
        if expected is None:
            return
        counts["compared"] += 1
        if expected[0] == seen:
            return
        origin = "shift" if expected[1] is None else "capture"
        miss = misses.setdefault((number, origin), [0, where, expected[1]])
        miss[0] += 1

    for record in records:
        kind = record[0]
        if kind == "B":
            session += 1
            active = True
            replay.open_latches()
        elif kind == "F":
            active = False
        elif kind == "E" and active:
            _, time, phase, consumed, sampled = record
            replay.pulse(phase, consumed)
            for number, chain in enumerate(chains):
                if chain.head == phase and session == 2:
                    streams[number][0].append(consumed[chain.scan_in])
                if chain.tail == phase:
                    compare(number, replay.tail(number, consumed, phase), sampled[chain.scan_out], f"{time} ps")
                    if session == 2:
                        streams[number][1].append(sampled[chain.scan_out])
            inputs = consumed
        elif kind == "C":
            _, time, sampled = record
            replay.open_latches()
            loaded = [[None if value is None else value[0] for value in values] for values in replay.values]
            for number, chain in enumerate(chains):
                compare(number, replay.tail(number, inputs, None), sampled[chain.scan_out], f"{time} ps, before capture")
            if after_capture is not None:
                for number, chain in enumerate(chains):
                    for index, (path, element_kind, _) in enumerate(chain.elements):
                        if element_kind == "flop":
                            if path not in after_capture:
                                raise ShiftError(f"the deposit run recorded no state for {path}")
                            if replay.values[number][index] is None or after_capture[path] != replay.values[number][index][0]:
                                counts["changed"] += 1
                            replay.values[number][index] = (after_capture[path], index)
        elif kind == "D":
            _, time, sampled = record
            if after_capture is not None:
                for number, chain in enumerate(chains):
                    compare(number, replay.tail(number, inputs, None), sampled[chain.scan_out], f"{time} ps, after capture")

    if loaded is None:
        raise ShiftError("the run gave no capture")
    return loaded, misses, streams, counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("lane", "top"), required=True)
    parser.add_argument("--lane-map", required=True)
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--top-map")
    parser.add_argument("--top-netlist")
    parser.add_argument("--width", type=int, required=True)
    parser.add_argument("--phases", help="write the head and tail phase of every scan port")
    parser.add_argument("--longest", action="store_true", help="print the longest chain")
    parser.add_argument("--log", help="scan log of the run from a random state")
    parser.add_argument("--log-inverted", help="scan log of the run from the inverted state")
    parser.add_argument("--state-before", help="state recorded before the capture edge")
    parser.add_argument("--deposit", help="write the state for the deposit run")
    parser.add_argument("--state-after", help="state recorded by the deposit run after its edge")
    arguments = parser.parse_args()

    verdict = Verdict()
    try:
        chains = describe(arguments)

        if arguments.phases:
            write_phases(chains, arguments.width, arguments.phases)
        if arguments.longest:
            print(max(chain.flops + chain.wraps for chain in chains))
            return 0
        if not arguments.log:
            return 0

        records = read_log(arguments.log, arguments.width)
        before = read_state(arguments.state_before)
        after = read_state(arguments.state_after) if arguments.state_after else None

        # Loaded state against the flops, and the deposit built from it
        loaded, misses, streams, counts = replay_run(verdict, chains, records, after, before)
        wrong = []
        unloaded = []
        for number, chain in enumerate(chains):
            for index, (path, kind, _) in enumerate(chain.elements):
                if kind != "flop":
                    continue
                if path not in before:
                    raise ShiftError(f"no recorded state for map flop {path}")
                if loaded[number][index] is None:
                    unloaded.append(path)
                elif loaded[number][index] != before[path]:
                    wrong.append((chain.label, index, path))

        if arguments.deposit:
            if unloaded:
                raise ShiftError(f"{len(unloaded)} flops not reached by the load, first {unloaded[0]}")
            with open(arguments.deposit, "w") as handle:
                deposit = dict(before)
                for number, chain in enumerate(chains):
                    for index, (path, kind, _) in enumerate(chain.elements):
                        if kind == "flop":
                            deposit[path] = loaded[number][index]
                for path, value in deposit.items():
                    handle.write(f"{path} {value}\n")
            print(f"deposit: {len(deposit)} elements, {sum(c.flops for c in chains)} of them chain flops from the map")
            return 0

        # (a) Shifting and the load
        total = sum(chain.flops for chain in chains)
        if wrong:
            label, index, path = wrong[0]
            verdict.fail(f"load: {len(wrong)} of {total} flops hold another bit than the map puts there, "
                         f"first {label} position {index} ({path})")
        else:
            verdict.passed(f"load: each of {total} chain flops holds the bit that the map puts there before capture")

        shift_misses = {number: miss for (number, origin), miss in misses.items() if origin == "shift"}
        capture_misses = {number: miss for (number, origin), miss in misses.items() if origin == "capture"}
        longest = max(chain.flops + chain.wraps for chain in chains)
        for number, (count, where, _) in sorted(shift_misses.items())[:SHOWN_MISSES]:
            chain = chains[number]
            inputs, outputs = streams[number]
            delay, inversion, share = stream_fit(inputs, outputs, longest)
            verdict.fail(f"{chain.label}: {count} scan_out[{chain.scan_out}] samples differ from the map's chain, "
                         f"first at {where}; the second load comes out after {delay} pulses "
                         f"{'inverted' if inversion else 'uninverted'} ({share:.0%} agree), the map gives "
                         f"{chain.flops + chain.wraps} pulses {'inverted' if chain.flops % 2 else 'uninverted'}")
        if len(shift_misses) > SHOWN_MISSES:
            verdict.fail(f"{len(shift_misses)} chains in all differ from the map")
        if not shift_misses:
            lengths = sorted({chain.flops for chain in chains})
            verdict.passed(f"shift: {len(chains)} chains give every bit back in order, inverted once per flop, "
                           f"lengths {lengths[0]} to {lengths[-1]} as the map lists ({counts['compared']} samples)")

        if after is not None:
            for number, (count, where, origin) in sorted(capture_misses.items())[:SHOWN_MISSES]:
                chain = chains[number]
                verdict.fail(f"capture: {chain.label} unloads {count} captured bits other than the deposit run's, "
                             f"first from {chain.elements[origin][0]} at {where}")
            if len(capture_misses) > SHOWN_MISSES:
                verdict.fail(f"capture: {len(capture_misses)} chains in all unload other bits than the deposit run's")
            if not capture_misses and not shift_misses:
                verdict.passed(f"capture: {total} captured bits unloaded equal the deposit run's flops "
                               f"after one clk_core edge ({counts['changed']} of them changed at the edge)")

        # Stagger of the four phases and the enable around them
        check_stagger(verdict, records)
        check_enable(verdict, records, chains)

        # (c) Unknown state must not reach scan_out once loaded
        if arguments.log_inverted:
            # Pulse totals count the power-up pulses too, so only the
            # records from the capture on are compared
            other = read_log(arguments.log_inverted, arguments.width)
            start = next(index for index, record in enumerate(records) if record[0] == "C")
            start_other = next(index for index, record in enumerate(other) if record[0] == "C")
            records_after = [record for record in records[start:] if record[0] != "P"]
            other_after = [record for record in other[start_other:] if record[0] != "P"]
            first = None
            compared = 0
            for record, record_other in zip(records_after, other_after):
                if record[0] != record_other[0] or record[:2] != record_other[:2]:
                    first = f"the runs' records part at {record[:2]} and {record_other[:2]}"
                    break
                if record[0] == "E" and record[3] != record_other[3]:
                    first = f"the runs drove other patterns at {record[1]} ps"
                    break
                if record[0] in ("E", "C", "D"):
                    sampled, sampled_other = record[-1], record_other[-1]
                    compared += 1
                    if sampled != sampled_other:
                        port = next(index for index in range(arguments.width) if sampled[index] != sampled_other[index])
                        first = f"scan_out[{port}] at {record[1]} ps"
                        break
            if len(records_after) != len(other_after) and first is None:
                first = "the runs have different lengths"
            if first:
                verdict.fail(f"unknown state reaches scan_out after the first load: runs from inverted initial states differ at {first}")
            else:
                verdict.passed(f"no unknown on scan_out after the first load: {compared} samples of all {arguments.width} "
                               f"ports equal from random and inverted initial states")
    except ShiftError as error:
        print(f"FAIL {error}")
        return 1

    if verdict.failures:
        print(f"SHIFT SIMULATION FAIL ({verdict.failures} failures)")
        return 1
    print("SHIFT SIMULATION PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL {type(error).__name__}: {error}")
        sys.exit(1)
