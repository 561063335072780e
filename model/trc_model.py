# ============================================================================
# trc_model.py  Bit-exact reference model of the comparator lanes
# ============================================================================

import numpy as np

# ----------------------------------------------------------------------------
# Formats
# ----------------------------------------------------------------------------

LANES = 8
COLUMNS = 512
ONE = 1 << 20

ADDRESS_FOCUS_BIN = 0x000
ADDRESS_TOLERANCE = 0x001
ADDRESS_QUARTZ = 0x002
ADDRESS_FRAME_START = 0x010
ADDRESS_RESUME = 0x011

RESET_TOLERANCE = 0xFFFFF
RESET_QUARTZ = 0
RESET_FOCUS_BIN = 0


def cover(value):
    return (value << 12) + (value << 4)


def clamp(value):
    return np.minimum(np.maximum(value, 0), ONE)


def estimate(fraction):
    return np.minimum((fraction + 32) >> 6, 16383)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def kernel_coefficients(word):
    return [signed(word >> (16 * i), 16) for i in range(16)]


def forward_fields(word):
    return (word & 0x3FF,
            (word >> 10) & 0x3FF,
            signed(word >> 20, 11),
            signed(word >> 31, 11),
            signed(word >> 42, 11),
            signed(word >> 53, 11))


def pack_record(row, column, chrome, phase, over_c, over_p, above, clamped,
                framing, frame):
    return ((row & 0xFFF) << 52
            | (column & 0xFFF) << 40
            | (chrome & 0x3FFF) << 26
            | (phase & 0x3FFF) << 12
            | (over_c & 1) << 11
            | (over_p & 1) << 10
            | (above & 1) << 9
            | (clamped & 1) << 8
            | (framing & 1) << 7
            | (frame & 0x7F))


def unpack_record(record):
    return {
        "row": (record >> 52) & 0xFFF,
        "column": (record >> 40) & 0xFFF,
        "chrome": (record >> 26) & 0x3FFF,
        "phase": (record >> 12) & 0x3FFF,
        "over_c": (record >> 11) & 1,
        "over_p": (record >> 10) & 1,
        "above": (record >> 9) & 1,
        "clamped": (record >> 8) & 1,
        "framing": (record >> 7) & 1,
        "frame": record & 0x7F,
    }


# ----------------------------------------------------------------------------
# Solver of one frame in one lane
# ----------------------------------------------------------------------------

class LineSet:
    """Settings that travel with one line to the solver and the packer."""

    def __init__(self, focus_bin, tolerance, quartz_t, quartz_r):
        self.focus_bin = focus_bin
        self.tolerance = tolerance
        self.quartz_t = quartz_t
        self.quartz_r = quartz_r


def solve_fractions(T, R, left, right, line_sets, kernel_bank, forward_store):
    """Final fractions of every pixel of a frame.

    T and R are (rows, 512) arrays of the lane's own stripe, left and right
    (rows, 2) arrays of T and R in column -1 and column 512.
    """
    rows = T.shape[0]
    wide_t = np.empty((rows + 2, COLUMNS + 2), dtype=np.int64)
    wide_r = np.empty((rows + 2, COLUMNS + 2), dtype=np.int64)
    wide_t[1:-1, 1:-1] = T
    wide_r[1:-1, 1:-1] = R
    wide_t[1:-1, 0] = left[:, 0]
    wide_r[1:-1, 0] = left[:, 1]
    wide_t[1:-1, -1] = right[:, 0]
    wide_r[1:-1, -1] = right[:, 1]

    # frame-edge rows repeat the nearest row
    wide_t[0] = wide_t[1]
    wide_r[0] = wide_r[1]
    wide_t[-1] = wide_t[-2]
    wide_r[-1] = wide_r[-2]

    quartz_t = np.array([s.quartz_t for s in line_sets], dtype=np.int64)
    quartz_r = np.array([s.quartz_r for s in line_sets], dtype=np.int64)
    coefficients = np.array([kernel_coefficients(kernel_bank[s.focus_bin])
                             for s in line_sets], dtype=np.int64)

    c_acc = np.zeros((rows, COLUMNS), dtype=np.int64)
    p_acc = np.zeros((rows, COLUMNS), dtype=np.int64)
    groups = [
        [(0, 0)],
        [(0, -1), (0, 1)],
        [(-1, 0), (1, 0)],
        [(-1, -1), (-1, 1), (1, -1), (1, 1)],
    ]
    for g, positions in enumerate(groups):
        sum_t = np.zeros((rows, COLUMNS), dtype=np.int64)
        sum_r = np.zeros((rows, COLUMNS), dtype=np.int64)
        for dy, dx in positions:
            window_t = wide_t[1 + dy:1 + dy + rows, 1 + dx:1 + dx + COLUMNS]
            window_r = wide_r[1 + dy:1 + dy + rows, 1 + dx:1 + dx + COLUMNS]
            sum_t += window_t - quartz_t[:, None]
            sum_r += window_r - quartz_r[:, None]
        c_acc += coefficients[:, 4 * g + 0, None] * sum_t
        c_acc += coefficients[:, 4 * g + 1, None] * sum_r
        p_acc += coefficients[:, 4 * g + 2, None] * sum_t
        p_acc += coefficients[:, 4 * g + 3, None] * sum_r

    chrome = clamp(c_acc >> 2)
    phase = clamp(p_acc >> 2)

    table = np.array([forward_fields(w) for w in forward_store], dtype=np.int64)
    clamped = np.zeros((rows, COLUMNS), dtype=bool)
    for _ in range(2):
        address = (np.minimum(chrome >> 16, 15) << 4) | np.minimum(phase >> 16, 15)
        word = table[address]
        error_t = T - word[..., 0]
        error_r = R - word[..., 1]
        delta_c = word[..., 2] * error_t + word[..., 3] * error_r
        delta_p = word[..., 4] * error_t + word[..., 5] * error_r
        sum_c = chrome + delta_c
        sum_p = phase + delta_p
        clamped = (sum_c < 0) | (sum_c > ONE) | (sum_p < 0) | (sum_p > ONE)
        chrome = clamp(sum_c)
        phase = clamp(sum_p)
    return chrome, phase, clamped


def solve_frame(lane, T, R, C, P, left, right, line_sets, framing,
                kernel_bank, forward_store, frame_number):
    """Records of one frame of one lane, in the lane's output order."""
    rows = T.shape[0]
    chrome, phase, clamped = solve_fractions(T, R, left, right, line_sets,
                                             kernel_bank, forward_store)
    tolerance = np.array([s.tolerance for s in line_sets], dtype=np.int64)
    cover_c = cover(C.astype(np.int64))
    cover_p = cover(P.astype(np.int64))
    over_c = np.abs(chrome - cover_c) > tolerance[:, None]
    over_p = np.abs(phase - cover_p) > tolerance[:, None]

    estimate_c = estimate(chrome)
    estimate_p = estimate(phase)
    above = np.zeros((rows, COLUMNS), dtype=bool)
    if rows > 1:
        stored_c = estimate_c[:-1] << 6
        stored_p = estimate_p[:-1] << 6
        above[1:] = ((np.abs(stored_c - cover_c[:-1]) > tolerance[1:, None])
                     | (np.abs(stored_p - cover_p[:-1]) > tolerance[1:, None]))

    records = []
    order = list(range(1, COLUMNS)) + [0]
    for r in range(rows):
        for x in order:
            if over_c[r, x] or over_p[r, x]:
                records.append(pack_record(
                    r, lane * COLUMNS + x,
                    int(estimate_c[r, x]), int(estimate_p[r, x]),
                    int(over_c[r, x]), int(over_p[r, x]), int(above[r, x]),
                    int(clamped[r, x]), int(framing[r]), frame_number))
    return records


# ----------------------------------------------------------------------------
# Stream model of the eight lanes
# ----------------------------------------------------------------------------

def config_beat(lane_mask, address, data):
    return (lane_mask & 0xFF) << 44 | (address & 0xFFF) << 32 | (data & 0xFFFFFFFF)


class Beat:
    """One beat of the coverage stream."""

    def __init__(self, data, user=0, last=0):
        self.data = data
        self.user = user
        self.last = last


class Pixel:
    """One beat of a tap stream."""

    def __init__(self, t, r, last=0, user=0):
        self.t = t
        self.r = r
        self.last = last
        self.user = user


class LaneState:
    """Configuration and SRAM contents of one lane."""

    def __init__(self):
        self.focus_bin = RESET_FOCUS_BIN
        self.tolerance = RESET_TOLERANCE
        self.quartz_t = RESET_QUARTZ
        self.quartz_r = RESET_QUARTZ
        self.kernel_bank = [0] * 64
        self.forward_store = [0] * 256
        self.kernel_hold = [0] * 8
        self.forward_hold = [0] * 2

    def line_set(self):
        return LineSet(self.focus_bin, self.tolerance, self.quartz_t,
                       self.quartz_r)

    def write_register(self, address, data):
        if address == ADDRESS_FOCUS_BIN:
            self.focus_bin = data & 0x3F
        elif address == ADDRESS_TOLERANCE:
            self.tolerance = data & 0xFFFFF
        elif address == ADDRESS_QUARTZ:
            self.quartz_t = data & 0x3FF
            self.quartz_r = (data >> 16) & 0x3FF

    def write_memory(self, address, data):
        if 0x400 <= address <= 0x5FF:
            part = address & 7
            self.kernel_hold[part] = data
            if part == 7:
                word = 0
                for i, piece in enumerate(self.kernel_hold):
                    word |= piece << (32 * i)
                self.kernel_bank[(address >> 3) & 0x3F] = word
        elif 0x800 <= address <= 0x9FF:
            part = address & 1
            self.forward_hold[part] = data
            if part == 1:
                word = self.forward_hold[0] | self.forward_hold[1] << 32
                self.forward_store[(address >> 1) & 0xFF] = word


def is_memory_address(address):
    return 0x400 <= address <= 0x5FF or 0x800 <= address <= 0x9FF


class StreamModel:
    """Eight lanes fed by one coverage stream and eight tap streams.

    The model follows the order of the streams only. It assumes the streams
    start after a reset of the core domain and contain no reset.
    """

    def __init__(self):
        self.lanes = [LaneState() for _ in range(LANES)]

    def lane_entries(self, coverage, lane):
        entries = []
        frame_number = 0
        for beat in coverage:
            if beat.user:
                mask = (beat.data >> 44) & 0xFF
                address = (beat.data >> 32) & 0xFFF
                data = beat.data & 0xFFFFFFFF
                if address == ADDRESS_FRAME_START:
                    data = (data & ~(0x7F << 16)) | (frame_number & 0x7F) << 16
                    frame_number += 1
                if mask >> lane & 1:
                    entries.append(("config", address, data))
            else:
                slice_ = (beat.data >> (16 * lane)) & 0xFFFF
                entries.append(("slice", slice_ & 0xFF, slice_ >> 8, beat.last))
        return entries

    def run(self, coverage, taps):
        """Returns, per lane, a list of frames, each a list of records."""
        frames = [[] for _ in range(LANES)]
        pixels = [[] for _ in range(LANES)]
        slices = [[] for _ in range(LANES)]
        sets = [[] for _ in range(LANES)]
        framing = [[] for _ in range(LANES)]
        frame_rows = [[] for _ in range(LANES)]
        for lane in range(LANES):
            self._walk(lane, self.lane_entries(coverage, lane), taps[lane],
                       frames[lane], pixels[lane], slices[lane], sets[lane],
                       framing[lane], frame_rows[lane])

        # every lane must run the same frames for the halo to exist
        count = len(frame_rows[0])
        for lane in range(LANES):
            assert len(frame_rows[lane]) == count
            assert frame_rows[lane] == frame_rows[0]

        result = [[] for _ in range(LANES)]
        for f in range(count):
            T = [pixels[k][f][0] for k in range(LANES)]
            R = [pixels[k][f][1] for k in range(LANES)]
            for lane in range(LANES):
                if lane == 0:
                    left = np.stack([T[0][:, 0], R[0][:, 0]], axis=1)
                else:
                    left = np.stack([T[lane - 1][:, -1], R[lane - 1][:, -1]], axis=1)
                if lane == LANES - 1:
                    right = np.stack([T[lane][:, -1], R[lane][:, -1]], axis=1)
                else:
                    right = np.stack([T[lane + 1][:, 0], R[lane + 1][:, 0]], axis=1)
                context = frames[lane][f]
                records = solve_frame(
                    lane, T[lane], R[lane], slices[lane][f][0], slices[lane][f][1],
                    left, right, sets[lane][f], framing[lane][f],
                    context["kernel_bank"], context["forward_store"],
                    context["frame_number"])
                result[lane].append(records)
        return result

    def _walk(self, lane, entries, tap, frames, pixels, slices, sets,
              framing, frame_rows):
        state = self.lanes[lane]
        mode = "WAIT_RESUME"
        position = 0
        pixel_position = 0
        rows = 0
        while position < len(entries):
            entry = entries[position]
            position += 1
            if entry[0] == "slice":
                assert mode != "ARMED", "coverage before the first pixel"
                continue
            _, address, data = entry
            if mode == "WAIT_RESUME":
                if address == ADDRESS_RESUME:
                    mode = "IDLE"
                elif address == ADDRESS_FRAME_START:
                    pass
                elif is_memory_address(address):
                    state.write_memory(address, data)
                else:
                    state.write_register(address, data)
                continue
            if address == ADDRESS_FRAME_START:
                rows = data & 0xFFF
                if rows < 2:
                    continue
            elif is_memory_address(address):
                state.write_memory(address, data)
                continue
            else:
                state.write_register(address, data)
                continue

            # frame from FRAME_START to its last coverage slice
            while not tap[pixel_position].user:
                pixel_position += 1
            context = {"kernel_bank": list(state.kernel_bank),
                       "forward_store": list(state.forward_store),
                       "frame_number": (data >> 16) & 0x7F}
            T = np.zeros((rows, COLUMNS), dtype=np.int64)
            R = np.zeros((rows, COLUMNS), dtype=np.int64)
            C = np.zeros((rows, COLUMNS), dtype=np.int64)
            P = np.zeros((rows, COLUMNS), dtype=np.int64)
            line_sets = []
            flags = []
            for r in range(rows):
                flag = 0
                for x in range(COLUMNS):
                    pixel = tap[pixel_position]
                    pixel_position += 1
                    T[r, x] = pixel.t
                    R[r, x] = pixel.r
                    if pixel.last != (x == COLUMNS - 1):
                        flag = 1
                    if pixel.user != (r == 0 and x == 0):
                        flag = 1
                    while True:
                        entry = entries[position]
                        position += 1
                        if entry[0] == "slice":
                            break
                        _, address, data = entry
                        if address in (ADDRESS_FRAME_START, ADDRESS_RESUME):
                            continue
                        if not is_memory_address(address):
                            state.write_register(address, data)
                    if x == 0:
                        line_sets.append(state.line_set())
                    C[r, x] = entry[1]
                    P[r, x] = entry[2]
                    if entry[3] != (x == COLUMNS - 1):
                        flag = 1
                flags.append(flag)
            frames.append(context)
            pixels.append((T, R))
            slices.append((C, P))
            sets.append(line_sets)
            framing.append(flags)
            frame_rows.append(rows)
            mode = "IDLE"
