"""Bit-accurate reference model of portlandite, written from the specification."""

CHIPS = 864
WINDOW_LENGTH = 128
HALF = 64
TAPS = 128
CELLS = 3
SEGMENT_CHIPS = 108
MAX_WINDOW_START = 736

ANGLE_TABLE = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)
CORDIC_GAIN = 19896


def sat16(v):
    """Clamp to the signed 16-bit range."""
    return -32768 if v < -32768 else 32767 if v > 32767 else v


def signed(v, bits):
    """Read the low bits of v as a two's complement value."""
    v &= (1 << bits) - 1
    return v - (1 << bits) if v >> (bits - 1) else v


def vector_angle(x, y):
    """Angle of (x, y) in 2^-16 turn by the vectoring CORDIC."""
    magnitude = max(abs(x), abs(y))
    shift = 0
    while (magnitude >> shift) >= 1 << 19:
        shift += 1
    x >>= shift
    y >>= shift

    z = 0
    if x < 0:
        x, y, z = -x, -y, 32768

    for i, step in enumerate(ANGLE_TABLE):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + step
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - step

    return signed(z, 16)


def phasor(phase16):
    """(cos, sin) of a 16-bit phase by the rotation CORDIC."""
    phase16 &= 0xFFFF
    quadrant = phase16 >> 14
    z = phase16 & 0x3FFF
    x, y = ((CORDIC_GAIN, 0), (0, CORDIC_GAIN), (-CORDIC_GAIN, 0), (0, -CORDIC_GAIN))[quadrant]

    for i, step in enumerate(ANGLE_TABLE):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - step
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + step

    return sat16(x), sat16(y)


def rot(value, cos, sin):
    """Rotate an (I, Q) value by a phasor with rounding and saturation."""
    i, q = value
    return (sat16((i * cos - q * sin + (1 << 14)) >> 15),
            sat16((i * sin + q * cos + (1 << 14)) >> 15))


def smooth(h, t, b):
    """Served smoothed tap from the raw tap h and the turned older tap t."""
    if b == 0:
        return h
    return (t[0] + ((h[0] - t[0]) >> b), t[1] + ((h[1] - t[1]) >> b))


def scale_half(total, shift):
    """Round, shift and saturate one part of a half sum."""
    if shift:
        total += 1 << (shift - 1)
    return sat16(total >> shift)


def correlate(window_chips, coefs, tap_shift):
    """Taps of one cell and antenna as (h1, h2, h) per tap."""
    taps = []
    for k in range(TAPS):
        sums = [[0, 0], [0, 0]]
        for n in range(WINDOW_LENGTH):
            xi, xq = window_chips[n]
            ci, cq = coefs[(n - k) % WINDOW_LENGTH]
            half = sums[n >= HALF]
            half[0] += xi * ci - xq * cq
            half[1] += xi * cq + xq * ci
        h1 = (scale_half(sums[0][0], tap_shift), scale_half(sums[0][1], tap_shift))
        h2 = (scale_half(sums[1][0], tap_shift), scale_half(sums[1][1], tap_shift))
        taps.append((h1, h2, (sat16(h1[0] + h2[0]), sat16(h1[1] + h2[1]))))
    return taps


def window_centre_phase(offset, chip, centre):
    """Upper 16 bits of offset * (chip - centre) modulo 2^32."""
    return ((offset * (chip - centre)) & 0xFFFFFFFF) >> 16


def drain(value):
    """12-bit output value of a stored 16-bit value."""
    return max(-2048, min(2047, (value + 4) >> 3))


def merge_bytes(old, data, strb):
    """Apply a write strobe byte by byte."""
    for byte in range(4):
        if strb >> byte & 1:
            mask = 0xFF << (8 * byte)
            old = (old & ~mask) | (data & mask)
    return old & 0xFFFFFFFF


OKAY = 0
SLVERR = 2

IDENT = 0x504F5254
CELL_BASE = 0x100
CELL_STRIDE = 0x20
COEF_BASE = 0x800


class CellSettings:
    """One cell's CELL_CFG and THRESHOLD."""

    def __init__(self, cell):
        self.enable = 0
        self.bank = cell
        self.smooth = 0
        self.gain = 2
        self.threshold = 0

    def word(self):
        return self.enable | self.bank << 4 | self.smooth << 8 | self.gain << 12

    def copy(self):
        other = CellSettings(0)
        other.__dict__.update(self.__dict__)
        return other


class Generation:
    """What the tap extrapolator serves between two commits."""

    def __init__(self):
        self.valid = [False] * CELLS
        self.shift = [0] * CELLS
        self.ramp = [0] * CELLS
        self.centre = 0
        self.tag = 0


class Snapshot:
    """Settings of the burst in processing and its results, held until the commit."""

    def __init__(self, block):
        self.serving = block.serving
        self.tap_shift = block.tap_shift
        self.start = block.window_start
        self.cells = [cell.copy() for cell in block.cells]
        self.restart = block.restart


class Portlandite:
    """Block state across bursts, driven by register writes, bursts and tap requests."""

    def __init__(self, coefs=None, lanes=4, history_fill=None):
        self.lanes = lanes
        self.coef = list(coefs) if coefs is not None else [0] * 512
        self.reset(history_fill)

    def reset(self, history_fill=None):
        """Reset of the clk domain. The tap history keeps whatever fill is given."""
        self.serving = 0
        self.tap_shift = 15
        self.window_start = 368
        self.irq_status = 0
        self.irq_enable = 0
        # DROP_COUNT and CONTENDED_COUNT depend on port timing, which the model does not see.
        self.drop_count = 0
        self.contended_count = 0
        self.cells = [CellSettings(c) for c in range(CELLS)]
        self.restart = [True] * CELLS
        self.track_restart = [True] * CELLS
        self.offset = [0] * CELLS

        self.offset_register = [0] * CELLS
        self.angle_register = [0] * CELLS
        self.turn_register = [0] * CELLS
        self.significant_register = [0] * CELLS
        self.burst_count = 0

        fill = history_fill or (lambda antenna, word: ((0, 0), (0, 0)))
        self.history = [[fill(antenna, word) for word in range(CELLS * TAPS)] for antenna in range(2)]
        self.served = Generation()
        self.active = None

    # Register access

    def coefficient(self, bank, index):
        word = self.coef[bank * TAPS + index]
        return signed(word, 16), signed(word >> 16, 16)

    def bank_in_use(self, bank):
        if self.active is None:
            return False
        return any(cell.enable and cell.bank == bank for cell in self.active.cells)

    def write(self, address, data, strb=0xF):
        """AXI4-Lite write, returning OKAY or SLVERR."""
        address &= 0xFFC
        if address >= COEF_BASE:
            index = (address - COEF_BASE) >> 2
            if self.bank_in_use(index // TAPS):
                return SLVERR
            self.coef[index] = merge_bytes(self.coef[index], data, strb)
            return OKAY

        if address == 0x008:
            value = merge_bytes(self.read(address), data, strb)
            self.serving = value & 3
            self.tap_shift = value >> 8 & 0x1F
            return OKAY
        if address == 0x00C:
            value = merge_bytes(self.read(address), data, strb)
            if value & 0x3FF > MAX_WINDOW_START:
                return SLVERR
            self.window_start = value & 0x3FF
            return OKAY
        if address == 0x014:
            self.irq_status &= ~merge_bytes(0, data, strb)
            return OKAY
        if address == 0x018:
            self.irq_enable = merge_bytes(self.irq_enable, data, strb) & 3
            return OKAY
        if address in (0x000, 0x004, 0x010, 0x01C, 0x020, 0x024):
            return OKAY

        cell, register = divmod(address - CELL_BASE, CELL_STRIDE)
        if address < CELL_BASE or cell >= CELLS or register > 0x14:
            return SLVERR
        settings = self.cells[cell]
        if register == 0x00:
            value = merge_bytes(settings.word(), data, strb)
            enable = value & 1
            bank = value >> 4 & 3
            if (enable and not settings.enable) or bank != settings.bank:
                self.restart[cell] = True
            settings.enable = enable
            settings.bank = bank
            settings.smooth = value >> 8 & 7
            settings.gain = value >> 12 & 7
        elif register == 0x04:
            settings.threshold = merge_bytes(settings.threshold, data, strb)
        return OKAY

    def read(self, address):
        """AXI4-Lite read data, or None for an access answered SLVERR."""
        address &= 0xFFC
        if address >= COEF_BASE:
            return self.coef[(address - COEF_BASE) >> 2]
        fixed = {
            0x000: IDENT,
            0x004: self.lanes | CELLS << 4,
            0x008: self.serving | self.tap_shift << 8,
            0x00C: self.window_start,
            0x010: (self.active is not None) | (self.served.tag << 2) | (self.burst_count > 0) << 4,
            0x014: self.irq_status,
            0x018: self.irq_enable,
            0x01C: self.burst_count,
            0x020: self.drop_count,
            0x024: self.contended_count,
        }
        if address in fixed:
            return fixed[address]

        cell, register = divmod(address - CELL_BASE, CELL_STRIDE)
        if address < CELL_BASE or cell >= CELLS or register > 0x14:
            return None
        return (self.cells[cell].word(),
                self.cells[cell].threshold,
                self.offset_register[cell] & 0xFFFFFFFF,
                self.angle_register[cell],
                self.turn_register[cell],
                self.significant_register[cell])[register >> 2]

    def estimates(self):
        """The 16 estimate lines of the case format."""
        lines = []
        for cell in range(CELLS):
            lines += [self.read(CELL_BASE + CELL_STRIDE * cell + register) for register in (0x08, 0x0C, 0x10, 0x14)]
        return lines + [self.burst_count, 0, 0, 0]

    # Burst processing

    def served_smooth(self, antenna, cell, tap, shift):
        h, t = self.history[antenna][cell * TAPS + tap]
        return smooth(h, t, shift)

    def pass_sums(self, taps, threshold, served=None):
        """Frequency sums P and Q and the count N over the significant taps of both antennas."""
        p = [0, 0]
        q = [0, 0]
        count = 0
        for antenna in range(2):
            for tap, (h1, h2, h) in enumerate(taps[antenna]):
                if h[0] * h[0] + h[1] * h[1] < threshold:
                    continue
                count += 1
                p[0] += h1[0] * h2[0] + h1[1] * h2[1]
                p[1] += h1[0] * h2[1] - h1[1] * h2[0]
                if served is not None:
                    s = served[antenna][tap]
                    q[0] += s[0] * h[0] + s[1] * h[1]
                    q[1] += s[0] * h[1] - s[1] * h[0]
        return p, q, count

    def start_burst(self, burst):
        """Snapshot, both passes and the tap-history rewrite of one burst, held until commit."""
        assert self.active is None
        # The snapshot takes the restart flags of its enabled cells, so a restart written while this
        # burst is in processing waits for the next burst. The history restart is used up by this
        # burst, while the tracking restart stays pending until a measurement is valid.
        snapshot = Snapshot(self)
        self.active = snapshot

        enabled = [cell.enable == 1 for cell in snapshot.cells]
        snapshot.restart = [self.restart[c] and enabled[c] for c in range(CELLS)]
        for c in range(CELLS):
            if enabled[c]:
                self.track_restart[c] = self.track_restart[c] or self.restart[c]
                self.restart[c] = False
        start = snapshot.start
        centre = start + HALF
        stored = [[(8 * chip[antenna][0], 8 * chip[antenna][1]) for chip in burst] for antenna in range(2)]
        coefs = [[self.coefficient(cell.bank, m) for m in range(TAPS)] for cell in snapshot.cells]

        # pass 1
        turn = [0] * CELLS
        angle = [signed(self.angle_register[c], 16) for c in range(CELLS)]
        residual = [signed(self.angle_register[c] >> 16, 16) for c in range(CELLS)]
        counts = [[0, 0] for c in range(CELLS)]
        continuing = [enabled[c] and self.served.valid[c] and not snapshot.restart[c] for c in range(CELLS)]
        for c in range(CELLS):
            if not enabled[c]:
                continue
            taps = [correlate(stored[a][start:start + WINDOW_LENGTH], coefs[c], snapshot.tap_shift) for a in range(2)]
            served = None
            if continuing[c]:
                served = [[self.served_smooth(a, c, k, self.served.shift[c]) for k in range(TAPS)] for a in range(2)]
            p, q, count = self.pass_sums(taps, snapshot.cells[c].threshold, served)
            counts[c][0] = count
            if count == 0:
                continue

            angle[c] = vector_angle(*p)
            measured = signed(angle[c] * 1024, 32)
            if self.track_restart[c]:
                self.offset[c] = measured
                self.track_restart[c] = False
            else:
                step = (measured - self.offset[c]) >> snapshot.cells[c].gain
                self.offset[c] = signed(self.offset[c] + step, 32)
            if served is not None:
                turn[c] = vector_angle(*q)

        # derotation
        serving = snapshot.serving
        serving_offset = self.offset[serving] if serving < CELLS and enabled[serving] else 0
        for a in range(2):
            for n in range(CHIPS):
                stored[a][n] = rot(stored[a][n], *phasor(window_centre_phase(-serving_offset, n, centre)))

        # pass 2 and tap history
        history = [list(words) for words in self.history]
        shift = list(self.served.shift)
        for c in range(CELLS):
            if not enabled[c]:
                continue
            taps = [correlate(stored[a][start:start + WINDOW_LENGTH], coefs[c], snapshot.tap_shift) for a in range(2)]
            p, _, count = self.pass_sums(taps, snapshot.cells[c].threshold)
            counts[c][1] = count
            if count:
                residual[c] = vector_angle(*p)

            for a in range(2):
                for k in range(TAPS):
                    new = taps[a][k][2]
                    word = c * TAPS + k
                    if continuing[c]:
                        older = rot(self.served_smooth(a, c, k, self.served.shift[c]), *phasor(turn[c]))
                    elif self.served.valid[c]:
                        older = self.served_smooth(a, c, k, self.served.shift[c])
                    else:
                        older = new
                    history[a][word] = (new, older)
            shift[c] = snapshot.cells[c].smooth if continuing[c] else 0

        # next generation
        generation = Generation()
        generation.valid = enabled
        generation.shift = shift
        generation.ramp = [(self.offset[c] - serving_offset) & 0xFFFFFFFF for c in range(CELLS)]
        generation.centre = centre
        generation.tag = self.burst_count & 3

        snapshot.history = history
        snapshot.turn = turn
        snapshot.generation = generation
        snapshot.registers = []
        for c in range(CELLS):
            if enabled[c]:
                snapshot.registers.append((self.offset[c],
                                           (angle[c] & 0xFFFF) | (residual[c] & 0xFFFF) << 16,
                                           turn[c] & 0xFFFF,
                                           counts[c][0] | counts[c][1] << 16))
            else:
                snapshot.registers.append((self.offset_register[c], self.angle_register[c],
                                           self.turn_register[c], self.significant_register[c]))
        snapshot.drained = [tuple((drain(stored[a][n][0]), drain(stored[a][n][1])) for a in range(2))
                            for n in range(CHIPS)]
        return snapshot

    def commit(self):
        """Commit the burst in processing and return its drained chips."""
        snapshot = self.active
        self.history = snapshot.history
        self.served = snapshot.generation
        for c in range(CELLS):
            (self.offset_register[c], self.angle_register[c],
             self.turn_register[c], self.significant_register[c]) = snapshot.registers[c]
        self.burst_count += 1
        self.irq_status |= 1
        self.active = None
        return snapshot.drained

    def process_burst(self, burst):
        """Process and commit one burst, returning its drained chips and estimate lines."""
        self.start_burst(burst)
        drained = self.commit()
        return drained, self.estimates()

    # Tap answers

    def answer(self, cell, antenna, group, segment):
        """Four taps as served before and after pass 2 of the burst in processing rewrites them."""
        served = self.served
        if cell >= CELLS or not served.valid[cell]:
            return [(0, 0)] * 4, [(0, 0)] * 4

        chip = SEGMENT_CHIPS * segment + SEGMENT_CHIPS // 2
        phase = window_centre_phase(served.ramp[cell], chip, served.centre)
        ramp = phasor(phase)
        first = [rot(self.served_smooth(antenna, cell, 4 * group + i, served.shift[cell]), *ramp) for i in range(4)]

        active = self.active
        if active is None or not active.generation.valid[cell]:
            return first, list(first)
        turned = phasor(phase - active.turn[cell])
        rewritten = [rot(active.history[antenna][cell * TAPS + 4 * group + i][1], *turned) for i in range(4)]
        return first, rewritten
