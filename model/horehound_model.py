import math

import numpy as np

TABLE_DEPTH = 32
DEVICE_ID = 0x484C0000 + TABLE_DEPTH

# REGISTER OFFSETS
CTRL = 0x000
STATUS = 0x004
FRAME_COUNT = 0x008
ID = 0x00C
WIDTH = 0x010
HEIGHT = 0x014
EXPOSURE = 0x018
SMOOTH = 0x01C
GAIN_MIN = 0x020
GAIN_MAX = 0x024
LUMA_FLOOR = 0x028
LUMA_CR = 0x02C
LUMA_CG = 0x030
LUMA_CB = 0x034
MTAB_BASE = 0x100
ETAB_BASE = 0x400

STAGED_RESET = {
    WIDTH: 1920,
    HEIGHT: 1080,
    EXPOSURE: 0x1000,
    SMOOTH: 64,
    GAIN_MIN: 0x0400,
    GAIN_MAX: 0x4000,
    LUMA_FLOOR: 16,
    LUMA_CR: 17217,
    LUMA_CG: 44433,
    LUMA_CB: 3886,
}

LATENCY = 12
HASH_SEED = 0x811C9DC5
MASK32 = 0xFFFFFFFF

LOG_TABLE = [int(math.floor(4096.0 * math.log2(1.0 + j / 32.0) + 0.5)) for j in range(33)]


class ScenarioError(Exception):
    pass


# HASH AND STIMULUS PATTERN

def mix32(value):
    x = np.asarray(value, dtype=np.uint32).copy()
    x ^= x >> np.uint32(16)
    x *= np.uint32(0x7FEB352D)
    x ^= x >> np.uint32(15)
    x *= np.uint32(0x846CA68B)
    x ^= x >> np.uint32(16)
    return x


def pattern(kind, seed, x, y):
    """Input pixels for stream columns x and lines y (equal-length arrays), shape (n, 3)."""
    x = np.asarray(x, dtype=np.uint32)
    y = np.asarray(y, dtype=np.uint32)
    seed_key = np.uint32((seed * 0x9E3779B9) & MASK32)
    result = np.empty((x.size, 3), dtype=np.int64)
    if kind == 0:
        tile_hash = mix32(np.uint32(seed & MASK32) ^ ((x >> np.uint32(6)) << np.uint32(16)) ^ (y >> np.uint32(6))
                          ^ np.uint32(0x5A5A5A5A)).astype(np.int64)
        exponent = tile_hash & 3
        mantissa = 4096 + ((tile_hash >> 4) & 4095)
        slope = (tile_hash >> 16) & 31
        ramp = (x.astype(np.int64) & 63) + (y.astype(np.int64) & 63)
        base = ((mantissa + ramp * slope) << exponent) >> 1
        base = np.where(((tile_hash >> 24) & 7) == 0, base >> 6, base)
    for c in range(3):
        noise = mix32((y << np.uint32(16)) ^ (x << np.uint32(2)) ^ np.uint32(c) ^ seed_key).astype(np.int64)
        if kind == 0:
            value = base + (base >> 3) * c + (noise & 255)
        elif kind == 1:
            dark = ((x.astype(np.int64) >> 7) & 1) == 0
            value = np.where(dark, 1 + (noise & 3), 30000 + 1000 * c)
        else:
            raise ScenarioError("unknown pattern kind %d" % kind)
        result[:, c] = np.minimum(value, 65535)
    return result


def beat_words(out_pixels, tuser, tlast):
    """The three 32-bit hash words of each output beat; out_pixels has shape (n, 2, 3)."""
    p0 = out_pixels[:, 0, 0] | (out_pixels[:, 0, 1] << 12) | (out_pixels[:, 0, 2] << 24)
    p1 = out_pixels[:, 1, 0] | (out_pixels[:, 1, 1] << 12) | (out_pixels[:, 1, 2] << 24)
    w0 = p0 & MASK32
    w1 = (p0 >> 32) | ((p1 & 0xFFFFFFF) << 4)
    w2 = (p1 >> 28) | (tuser.astype(np.int64) << 8) | (tlast.astype(np.int64) << 9)
    return np.stack([w0, w1, w2], axis=1).astype(np.uint32)


def hash_groups(words, starts, ends):
    """Chained hash of each group of beats [starts[i], ends[i])."""
    count = len(starts)
    h = np.full(count, HASH_SEED, dtype=np.uint32)
    if count == 0:
        return h
    lengths = ends - starts
    for k in range(int(lengths.max())):
        active = np.nonzero(lengths > k)[0]
        rows = words[starts[active] + k]
        value = h[active]
        for j in range(3):
            value = mix32(value ^ rows[:, j])
        h[active] = value
    return h


# PIXEL ARITHMETIC

def leading_one(v):
    _, exponent = np.frexp(np.asarray(v, dtype=np.float64))
    return exponent.astype(np.int64) - 1


def luma(rgb, cr, cg, cb):
    y = (cr * rgb[..., 0] + cg * rgb[..., 1] + cb * rgb[..., 2]) >> 16
    return np.minimum(y, 65535)


def log_luma(y, floor):
    yf = np.maximum(y, max(floor, 1))
    e = leading_one(yf)
    m = (yf << (15 - e)) & 0x7FFF
    i = m >> 10
    r = m & 0x3FF
    table = np.array(LOG_TABLE, dtype=np.int64)
    # The sum reaches 65536 for Yf of 65531 and above, so it saturates.
    return np.minimum(65535, e * 4096 + table[i] + (((table[i + 1] - table[i]) * r + 512) >> 10))


def tile_counts(size):
    return (size + 63) // 64


def tile_means(log_frame, width, height):
    """Means of L and G per tile, each of shape (nrows, ncols)."""
    dx = np.zeros_like(log_frame)
    dx[:, :-1] = log_frame[:, 1:] - log_frame[:, :-1]
    dy = np.zeros_like(log_frame)
    dy[1:, :] = log_frame[1:, :] - log_frame[:-1, :]
    gradient = (np.abs(dx) + np.abs(dy)) >> 1
    ncols = tile_counts(width)
    nrows = tile_counts(height)
    col_starts = np.arange(ncols) * 64
    row_starts = np.arange(nrows) * 64
    sum_l = np.add.reduceat(np.add.reduceat(log_frame, row_starts, axis=0), col_starts, axis=1)
    sum_g = np.add.reduceat(np.add.reduceat(gradient, row_starts, axis=0), col_starts, axis=1)
    tile_w = np.full(ncols, 64, dtype=np.int64)
    tile_w[-1] = width - 64 * (ncols - 1)
    tile_h = np.full(nrows, 64, dtype=np.int64)
    tile_h[-1] = height - 64 * (nrows - 1)
    count = tile_h[:, None] * tile_w[None, :]
    reciprocal = ((1 << 24) + (count >> 1)) // count
    mean_l = np.minimum(65535, (sum_l * reciprocal + (1 << 23)) >> 24)
    mean_g = np.minimum(65535, (sum_g * reciprocal + (1 << 23)) >> 24)
    return mean_l, mean_g


# GAIN ENGINE

def power_law(v, level, mtab, etab):
    v = np.maximum(v, 1)
    e = leading_one(v)
    f = (v << (15 - e)) & 0x7FFF
    index = (f * TABLE_DEPTH) >> 15
    shift = 0 if level == 0 else 7 + level
    eindex = np.clip(e - 12 - shift + 24, 0, 31)
    return np.minimum(65535, (mtab[index] * etab[eindex] + 2048) >> 12)


def clamp_index(index, n):
    return np.clip(index, 0, n - 1)


def upsample_axis(n, count, level):
    i0 = np.zeros(count, dtype=np.int64)
    i1 = np.zeros(count, dtype=np.int64)
    w = np.zeros(count, dtype=np.int64)
    bits = level + 1
    for t in range(count):
        p = 2 * t + 1 - (1 << level)
        if n == 1:
            a, b, weight = 0, 0, 0
        elif p < 0:
            a, b, weight = 0, 1, 0
        else:
            a = p >> bits
            weight = p & ((1 << bits) - 1)
            if a >= n - 1:
                a = n - 2
                weight = 1 << bits
            b = a + 1
        i0[t], i1[t], w[t] = a, b, weight
    return i0, i1, w


def lerp(a, b, w, bits):
    return a + ((w * (b - a) + (1 << (bits - 1))) >> bits)


def tile_gains(mean_l, mean_g, params, mtab, etab):
    """Phi per tile from the tile means."""
    nrows, ncols = mean_l.shape
    product = power_law(mean_g, 0, mtab, etab)
    level_l = mean_l
    for level in range(1, 4):
        prev_r, prev_c = level_l.shape
        rows = (prev_r + 1) // 2
        cols = (prev_c + 1) // 2
        r0 = clamp_index(2 * np.arange(rows), prev_r)
        r1 = clamp_index(2 * np.arange(rows) + 1, prev_r)
        c0 = clamp_index(2 * np.arange(cols), prev_c)
        c1 = clamp_index(2 * np.arange(cols) + 1, prev_c)
        level_l = (level_l[np.ix_(r0, c0)] + level_l[np.ix_(r0, c1)] + level_l[np.ix_(r1, c0)]
                   + level_l[np.ix_(r1, c1)] + 2) >> 2
        cp = clamp_index(np.arange(cols) + 1, cols)
        cm = clamp_index(np.arange(cols) - 1, cols)
        rp = clamp_index(np.arange(rows) + 1, rows)
        rm = clamp_index(np.arange(rows) - 1, rows)
        difference = (np.abs(level_l[:, cp] - level_l[:, cm]) + np.abs(level_l[rp, :] - level_l[rm, :])) >> 1
        phi = power_law(difference, level, mtab, etab)
        bits = level + 1
        ri0, ri1, wr = upsample_axis(rows, nrows, level)
        ci0, ci1, wc = upsample_axis(cols, ncols, level)
        v0 = lerp(phi[np.ix_(ri0, ci0)], phi[np.ix_(ri1, ci0)], wr[:, None], bits)
        v1 = lerp(phi[np.ix_(ri0, ci1)], phi[np.ix_(ri1, ci1)], wr[:, None], bits)
        upsampled = lerp(v0, v1, wc[None, :], bits)
        product = np.minimum(65535, (product * upsampled + 2048) >> 12)
    product = np.minimum(65535, (product * params["exposure"] + 2048) >> 12)
    return np.maximum(np.minimum(product, params["gain_max"]), params["gain_min"])


def smooth(phi, previous, smooth_factor):
    if previous is None:
        return phi.copy()
    d = phi - previous
    step = (d * smooth_factor) >> 8
    step = np.where((step == 0) & (d != 0), np.sign(d), step)
    return previous + step


def pixel_axis(size, n, pos):
    pos = np.minimum(pos, size - 1)
    p = 2 * pos - 63
    i0 = np.where(p < 0, 0, p >> 7)
    w = np.where(p < 0, 0, p & 127)
    over = i0 >= n - 1
    i0 = np.where(over, n - 2, i0)
    w = np.where(over, 128, w)
    return i0, i0 + 1, w


def pixel_gains(grid, width, height, xs, ys):
    nrows, ncols = grid.shape
    c0, c1, wx = pixel_axis(width, ncols, xs)
    if nrows == 1:
        r0 = np.zeros_like(ys)
        r1 = r0
        wy = np.zeros_like(ys)
    else:
        r0, r1, wy = pixel_axis(height, nrows, ys)
    gv0 = grid[r0, c0] + ((wy * (grid[r1, c0] - grid[r0, c0]) + 64) >> 7)
    gv1 = grid[r0, c1] + ((wy * (grid[r1, c1] - grid[r0, c1]) + 64) >> 7)
    return gv0 + ((wx * (gv1 - gv0) + 64) >> 7)


def apply_gain(pixels, gain):
    return np.minimum(4095, (pixels * gain[..., None] + 32768) >> 16)


# REGISTER FILE

def clamp(value, low, high):
    return max(low, min(high, value))


class Registers:
    def __init__(self):
        self.staged = dict(STAGED_RESET)
        self.enable = 0
        self.mtab = np.full(TABLE_DEPTH, 0x1000, dtype=np.int64)
        self.etab = np.full(32, 0x1000, dtype=np.int64)
        self.active = dict(self.staged)
        self.active_enable = 0
        self.active_mtab = self.mtab.copy()
        self.active_etab = self.etab.copy()
        self.commit_pending = False
        self.invalidating = False

    def write(self, address, data):
        if address == CTRL:
            self.enable = data & 1
            if data & 2:
                self.commit_pending = True
        elif address == WIDTH:
            self.staged[WIDTH] = clamp(data & ~1, 128, 3840)
            self.invalidating = True
        elif address == HEIGHT:
            self.staged[HEIGHT] = clamp(data, 64, 2160)
            self.invalidating = True
        elif address == SMOOTH:
            self.staged[SMOOTH] = clamp(data, 0, 256)
        elif address in self.staged:
            self.staged[address] = data & 0xFFFF
        elif MTAB_BASE <= address < MTAB_BASE + 4 * TABLE_DEPTH and address % 4 == 0:
            self.mtab[(address - MTAB_BASE) // 4] = data & 0xFFFF
            self.invalidating = True
        elif ETAB_BASE <= address < ETAB_BASE + 4 * 32 and address % 4 == 0:
            self.etab[(address - ETAB_BASE) // 4] = data & 0xFFFF
            self.invalidating = True

    def read_staged(self, address):
        if address == CTRL:
            return self.enable | (2 if self.commit_pending else 0)
        if address in self.staged:
            return self.staged[address]
        if MTAB_BASE <= address < MTAB_BASE + 4 * TABLE_DEPTH:
            return int(self.mtab[(address - MTAB_BASE) // 4])
        if ETAB_BASE <= address < ETAB_BASE + 4 * 32:
            return int(self.etab[(address - ETAB_BASE) // 4])
        return None

    def commit(self):
        """Copy at an accepted TUSER beat; returns whether the commit invalidates."""
        if not self.commit_pending:
            return None
        self.active = dict(self.staged)
        self.active_enable = self.enable
        self.active_mtab = self.mtab.copy()
        self.active_etab = self.etab.copy()
        self.commit_pending = False
        invalidating = self.invalidating
        self.invalidating = False
        return invalidating


# FRAME-LEVEL DEVICE MODEL

class Frame:
    """State captured at a TUSER beat, or the state seen before any TUSER after reset."""

    def __init__(self, registers, grid_valid, grid, real):
        active = registers.active
        self.real = real
        self.width = active[WIDTH]
        self.height = active[HEIGHT]
        self.enable = registers.active_enable if real else 0
        self.grid_valid = grid_valid and real
        self.grid = grid
        self.exposure = active[EXPOSURE]
        self.params = {
            "exposure": active[EXPOSURE],
            "smooth": active[SMOOTH],
            "gain_min": active[GAIN_MIN],
            "gain_max": active[GAIN_MAX],
        }
        self.luma = (active[LUMA_CR], active[LUMA_CG], active[LUMA_CB], active[LUMA_FLOOR])
        self.mtab = registers.active_mtab
        self.etab = registers.active_etab
        self.x = 0
        self.y = 0
        self.malformed = not real
        self.stats_done = False
        self.lines = []
        self.late_grid = None
        self.three_grids = False


class Model:
    def __init__(self, capture=None):
        self.capture = capture
        self.captured = None
        self.entries = []
        self.notes = []
        self.partial = None
        self.last_update = None
        self.reset_core()

    def reset_core(self):
        self.registers = Registers()
        self.status = {"frame_error": False, "extra_lines": False, "late_update": False}
        self.late_known = True
        self.frame_count = 0
        self.grid = None
        self.grid_valid = False
        self.pending = None
        self.frame = Frame(self.registers, False, None, real=False)
        self.frame.malformed = True
        self.background = False

    # TIME

    def advance(self, cycles):
        if self.pending is not None:
            self.pending["elapsed"] += cycles
            if self.pending["elapsed"] >= self.pending["bound"]:
                self.finish_update()

    def finish_update(self):
        self.grid = self.pending["grid"]
        self.grid_valid = True
        self.pending = None

    def update_bound(self, frame):
        return 4 * tile_counts(frame.width) * tile_counts(frame.height) + 512

    # REGISTER ACCESS

    def write(self, address, data):
        if address == STATUS:
            if data & 1:
                self.status["frame_error"] = False
            if data & 2:
                self.status["extra_lines"] = False
            if data & 4:
                self.status["late_update"] = False
                self.late_known = True
            return
        self.registers.write(address, data)

    def read(self, address):
        """Returns (value, mask of the bits whose value the model knows)."""
        if address == ID:
            return DEVICE_ID, MASK32
        if address == FRAME_COUNT:
            return self.frame_count & MASK32, MASK32
        if address == STATUS:
            value = 0
            known = MASK32
            if self.background:
                known &= ~0x307
            if self.status["frame_error"]:
                value |= 1
            if self.status["extra_lines"]:
                value |= 2
            if self.status["late_update"]:
                value |= 4
            if not self.late_known:
                known &= ~4
            if self.pending is not None:
                known &= ~0x300
            if self.grid_valid:
                value |= 0x100
            if self.registers.commit_pending:
                value |= 0x400
            return value, known
        staged = self.registers.read_staged(address)
        if staged is None:
            return 0, MASK32
        return staged, MASK32

    # STREAM

    def start_frame(self, item):
        previous = self.frame
        if previous.real and previous.y < previous.height:
            previous.malformed = True
            self.status["frame_error"] = True
        if self.pending is not None and self.pending["elapsed"] >= self.pending["bound"]:
            self.finish_update()
        if self.pending is not None:
            self.late_update(item["back_to_back"] and self.pending["elapsed"] == 0)
        invalidating = self.registers.commit()
        if invalidating:
            self.grid_valid = False
            self.pending = None
        frame = Frame(self.registers, self.grid_valid, self.grid, real=True)
        if self.pending is not None:
            if not self.grid_valid:
                if not item["back_to_back"]:
                    raise ScenarioError("GRID_VALID at the TUSER of frame %d depends on the blanking length"
                                        % self.frame_count)
            else:
                frame.late_grid = self.pending["grid"]
        self.frame_count += 1
        self.frame = frame
        self.notes.append((len(self.entries), "frame %d: %dx%d enable %d grid %s" % (
            self.frame_count - 1, frame.width, frame.height, frame.enable,
            "late" if frame.late_grid is not None else ("valid" if frame.grid_valid else "invalid"))))

    def late_update(self, certain):
        # Only zero blanking sets LATE_UPDATE for certain. Between zero and the bound the update may or may not
        # be done at the TUSER beat, because the model counts idle cycles and not the time of AHB traffic.
        if certain:
            self.status["late_update"] = True
            self.late_known = True
        elif not self.status["late_update"]:
            self.late_known = False

    def end_statistics(self):
        frame = self.frame
        frame.stats_done = True
        pixels = np.concatenate(frame.lines)[: frame.height * frame.width]
        frame.lines = []
        pixels = pixels.reshape(frame.height, frame.width, 3)
        cr, cg, cb, floor = frame.luma
        log_frame = log_luma(luma(pixels, cr, cg, cb), floor)
        mean_l, mean_g = tile_means(log_frame, frame.width, frame.height)
        phi = tile_gains(mean_l, mean_g, frame.params, frame.mtab, frame.etab)
        previous = self.grid if self.grid_valid else None
        if previous is not None and previous.shape != phi.shape:
            raise ScenarioError("grid size changed without invalidation")
        grid = smooth(phi, previous, frame.params["smooth"])
        self.pending = {"grid": grid, "elapsed": 0, "bound": self.update_bound(frame), "phi": phi,
                        "means": (mean_l, mean_g)}
        self.last_update = self.pending

    def frame_gains(self, frame, xs, ys, grid):
        if not frame.enable:
            return np.full(xs.shape, 4096, dtype=np.int64)
        if not frame.grid_valid:
            return np.full(xs.shape, frame.exposure, dtype=np.int64)
        return pixel_gains(grid, frame.width, frame.height, xs, ys)

    def stream(self, item):
        """Process one frame command of the scenario."""
        lengths = item["lengths"]
        line_of_beat = np.repeat(np.arange(len(lengths)), lengths)
        beat_in_line = np.arange(line_of_beat.size) - np.repeat(np.cumsum(lengths) - lengths, lengths)
        tlast = beat_in_line == np.repeat(np.asarray(lengths) - 1, lengths)
        total = line_of_beat.size
        if item["cut"] is not None:
            total = item["cut"]
            line_of_beat = line_of_beat[:total]
            beat_in_line = beat_in_line[:total]
            tlast = tlast[:total].copy()
            tlast[-1] = False
        tuser = np.zeros(total, dtype=bool)
        if item["tuser_at"] is not None:
            tuser[item["tuser_at"]] = True
        xs_stream = np.stack([2 * beat_in_line, 2 * beat_in_line + 1], axis=1).reshape(-1)
        ys_stream = np.repeat(line_of_beat, 2)
        inputs = pattern(item["kind"], item["seed"], xs_stream, ys_stream).reshape(total, 2, 3)

        reset_beat = None
        if item["reset_at"] is not None:
            reset_beat = item["reset_at"][0]
            if reset_beat < 16 or reset_beat >= total - 1:
                raise ScenarioError("reset_at must leave 16 beats before and one after it")

        # split at TUSER and reset points
        cuts = {0, total}
        cuts.update(int(i) for i in np.nonzero(tuser)[0])
        if reset_beat is not None:
            cuts.add(reset_beat + 1)
        bounds = sorted(cuts)
        gains_main = np.empty((total, 2), dtype=np.int64)
        gains_alt = np.empty((total, 2), dtype=np.int64)
        for a, b in zip(bounds[:-1], bounds[1:]):
            if a == b:
                continue
            if reset_beat is not None and a == reset_beat + 1:
                self.reset_core()
            if tuser[a]:
                self.start_frame(item)
            self.segment(a, b, tlast, inputs, gains_main, gains_alt)

        out_main = apply_gain(inputs, gains_main)
        out_alt = apply_gain(inputs, gains_alt)
        words_main = beat_words(out_main, tuser, tlast)
        words_alt = beat_words(out_alt, tuser, tlast)
        self.emit(words_main, words_alt, tuser, tlast, reset_beat)

    def segment(self, a, b, tlast, inputs, gains_main, gains_alt):
        frame = self.frame
        if not frame.real:
            self.status["frame_error"] = True
        tl = tlast[a:b]
        n = b - a
        index = np.arange(n)
        ys = frame.y + np.cumsum(tl) - tl
        line_start = np.where(np.concatenate([[False], tl[:-1]]), index, -1)
        line_start = np.maximum.accumulate(line_start)
        xs = np.where(line_start < 0, frame.x + 2 * index, 2 * (index - line_start))

        # line checks and statistics
        stats_index = None
        if frame.real:
            if np.any(ys >= frame.height):
                self.status["extra_lines"] = True
            for e in np.nonzero(tl)[0]:
                if ys[e] < frame.height and int(xs[e]) // 2 + 1 != frame.width // 2:
                    frame.malformed = True
            if np.any((ys < frame.height) & (xs >= frame.width)):
                frame.malformed = True
            if frame.malformed:
                self.status["frame_error"] = True
            elif not frame.stats_done:
                keep = ys < frame.height
                frame.lines.append(inputs[a:b][keep].reshape(-1, 3))
                hit = np.nonzero(tl & (ys == frame.height - 1))[0]
                if hit.size:
                    stats_index = int(hit[0])

        x_pairs = np.stack([xs, xs + 1], axis=1)
        y_pairs = np.stack([ys, ys], axis=1)
        xe = np.minimum(x_pairs, frame.width - 1)
        ye = np.minimum(y_pairs, frame.height - 1)
        split = n if stats_index is None else stats_index + 1
        self.window_gains(frame, xe, ye, slice(0, split), a, gains_main, gains_alt)
        self.advance(split)

        # own update: the extra lines that follow may read the grid while it is written
        if stats_index is not None:
            if self.pending is not None:
                raise ScenarioError("an update is still pending when the next one starts")
            self.end_statistics()
            if frame.enable and frame.grid_valid:
                frame.three_grids = frame.late_grid is not None and not np.array_equal(frame.late_grid, frame.grid)
                frame.grid = self.grid
                frame.late_grid = self.pending["grid"]
            self.window_gains(frame, xe, ye, slice(split, n), a, gains_main, gains_alt)
            self.advance(n - split)

        frame.y = int(ys[-1]) + (1 if tl[-1] else 0)
        frame.x = 0 if tl[-1] else int(xs[-1]) + 2

    def window_gains(self, frame, xe, ye, part, a, gains_main, gains_alt):
        if part.stop <= part.start:
            return
        if frame.three_grids:
            raise ScenarioError("extra lines of a frame that started during an update can show three grids")
        target = slice(a + part.start, a + part.stop)
        if not (frame.real and frame.enable and frame.grid_valid):
            gains_main[target] = self.frame_gains(frame, xe[part], ye[part], frame.grid)
            gains_alt[target] = gains_main[target]
            return
        if frame.late_grid is None:
            gains_main[target] = self.frame_gains(frame, xe[part], ye[part], frame.grid)
            gains_alt[target] = gains_main[target]
            return
        # the interpolator may keep a grid word while its address is unchanged, so the old grid can last to the end
        gains_main[target] = self.frame_gains(frame, xe[part], ye[part], frame.late_grid)
        gains_alt[target] = self.frame_gains(frame, xe[part], ye[part], frame.grid)

    def emit(self, words_main, words_alt, tuser, tlast, reset_beat):
        """Group the beats of one command into output lines and record their hashes."""
        total = tuser.size
        start = np.zeros(total, dtype=bool)
        start[0] = True
        start |= tuser
        start[1:] |= tlast[:-1]
        if reset_beat is not None:
            start[reset_beat + 1] = True
        if self.partial is not None:
            carry_main, carry_alt, carry_valid = self.partial
            if not tuser[0] and carry_valid:
                words_main = np.concatenate([carry_main, words_main])
                words_alt = np.concatenate([carry_alt, words_alt])
                start = np.concatenate([np.zeros(len(carry_main), dtype=bool), start])
                start[0] = True
                start[len(carry_main)] = False
                tlast = np.concatenate([np.zeros(len(carry_main), dtype=bool), tlast])
                if reset_beat is not None:
                    reset_beat += len(carry_main)
            elif carry_valid:
                self.record(carry_main, carry_alt)
            self.partial = None
        starts = np.nonzero(start)[0]
        ends = np.append(starts[1:], start.size)
        complete = tlast[ends - 1]
        valid = np.ones(starts.size, dtype=bool)
        if reset_beat is not None:
            lost_from = reset_beat - (LATENCY - 1)
            valid &= ~((starts <= reset_beat) & (ends - 1 >= lost_from))
        main = hash_groups(words_main, starts, ends)
        alt = hash_groups(words_alt, starts, ends)
        for g in range(starts.size):
            if not valid[g]:
                continue
            if g == starts.size - 1 and not complete[g]:
                self.partial = (words_main[starts[g]:], words_alt[starts[g]:], True)
                continue
            if len(self.entries) == self.capture:
                self.captured = (words_main[starts[g]:ends[g]], words_alt[starts[g]:ends[g]])
            self.entries.append((int(main[g]), int(alt[g])))

    def record(self, words_main, words_alt):
        starts = np.array([0])
        ends = np.array([len(words_main)])
        if len(self.entries) == self.capture:
            self.captured = (words_main, words_alt)
        self.entries.append((int(hash_groups(words_main, starts, ends)[0]),
                             int(hash_groups(words_alt, starts, ends)[0])))

    def finish(self):
        if self.partial is not None:
            carry_main, carry_alt, carry_valid = self.partial
            if carry_valid:
                self.record(carry_main, carry_alt)
            self.partial = None


# SCENARIO INTERPRETER

def tokens(text):
    for line in text.splitlines():
        line = line.split("#", 1)[0]
        for token in line.split():
            yield token


def run_scenario(text, capture=None):
    model = Model(capture)
    stream = tokens(text)
    modifiers = {}
    gaps = 0

    def number(base=10):
        return int(next(stream), base)

    for command in stream:
        if command == "write":
            address = number(16)
            model.write(address, number(16))
        elif command == "read":
            address = number(16)
            data = number(16)
            mask = number(16)
            value, known = model.read(address)
            if mask & ~known & MASK32:
                raise ScenarioError("read %03x: mask %08x covers bits the model cannot predict (%08x)"
                                    % (address, mask, known))
            if (value ^ data) & mask:
                raise ScenarioError("read %03x: scenario expects %08x, model gives %08x (mask %08x)"
                                    % (address, data, value, mask))
        elif command == "error":
            number(16)
            number()
            number()
        elif command == "ignored":
            number(16)
            number(16)
        elif command == "write_held":
            address = number(16)
            model.write(address, number(16))
            number()
        elif command == "burst":
            address = number(16)
            count = number()
            for i in range(count):
                model.write(address + 4 * i, number(16))
        elif command in ("frame", "frame_bg"):
            width = number()
            height = number()
            kind = number()
            seed = number(16)
            lengths = [modifiers.get("line_beats", width // 2)] * height
            for line, beats in modifiers.get("line_len", []):
                lengths[line] = beats
            item = {
                "lengths": lengths,
                "kind": kind,
                "seed": seed,
                "cut": modifiers.get("cut"),
                "tuser_at": modifiers.get("tuser_at", 0),
                "reset_at": modifiers.get("reset_at"),
                "back_to_back": modifiers.get("back_to_back", False),
            }
            if item["reset_at"] is not None and gaps:
                raise ScenarioError("reset_at needs a frame without TVALID gaps")
            model.stream(item)
            model.background = command == "frame_bg"
            modifiers = {}
        elif command == "line_len":
            line = number()
            modifiers.setdefault("line_len", []).append((line, number()))
        elif command == "line_beats":
            modifiers["line_beats"] = number()
        elif command == "cut":
            modifiers["cut"] = number()
        elif command == "tuser_at":
            modifiers["tuser_at"] = number()
        elif command == "no_tuser":
            modifiers["tuser_at"] = None
        elif command == "reset_at":
            beat = number()
            modifiers["reset_at"] = (beat, number())
        elif command == "back_to_back":
            modifiers["back_to_back"] = True
        elif command == "gaps":
            gaps = number()
        elif command == "idle":
            model.background = False
            model.advance(number())
        elif command == "sync":
            model.background = False
        elif command == "core_reset":
            number()
            number()
            model.partial = None
            model.reset_core()
        elif command in ("core_ready", "core_release"):
            pass
        elif command == "core_hold":
            model.partial = None
            model.reset_core()
        elif command == "ahb_reset_sweep":
            address = number(16)
            old = number(16)
            number(16)
            model.write(address, old)
        elif command == "ahb_reset_early":
            address = number(16)
            old = number(16)
            number(16)
            model.write(address, old)
        elif command == "core_reset_sweep":
            number(16)
            number(16)
            number(16)
            model.partial = None
            model.reset_core()
        elif command == "reset_overlap":
            number(16)
            number(16)
            number(16)
            number()
            number()
            model.partial = None
            model.reset_core()
        elif command == "core_reset_early":
            address = number(16)
            new = number(16)
            number(16)
            model.partial = None
            model.reset_core()
            model.write(address, new)
        elif command == "assert_settled":
            update = model.last_update
            if update is None or model.pending is not None or not np.array_equal(model.grid, update["phi"]):
                raise ScenarioError("the grid has not settled on Phi")
        elif command == "assert_distinct":
            first = number()
            last = number()
            update = model.last_update
            if update is None:
                raise ScenarioError("assert_distinct before any update")
            for row in update["means"][0][:, first:last + 1]:
                if len(set(int(v) for v in row)) != last - first + 1:
                    raise ScenarioError("tile means in columns %d to %d are not distinct: %s" % (first, last, row))
        elif command == "end":
            break
        else:
            raise ScenarioError("unknown command %s" % command)
    model.finish()
    return model


def print_line(name, line, count):
    """Expected beats of one output line of a scenario, as the testbench prints them."""
    import pathlib
    path = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases" / (name + ".scn")
    model = run_scenario(path.read_text(), capture=line)
    if model.captured is None:
        print("%s has %d output lines" % (name, len(model.entries)))
        return 1
    main, alternative = model.captured
    print("%s output line %d: hash %08x, alternative %08x, %d beats" % (name, line, model.entries[line][0],
                                                                       model.entries[line][1], len(main)))
    for label, words in (("", main), ("alternative ", alternative)):
        if label and np.array_equal(words, main):
            continue
        for i, (w0, w1, w2) in enumerate(words[:count].astype(np.int64)):
            data = int(w0) | (int(w1) << 32) | ((int(w2) & 0xFF) << 64)
            print("  %sbeat %d: tuser %d tlast %d data %018x" % (label, i, (w2 >> 8) & 1, (w2 >> 9) & 1, data))
    return 0


if __name__ == "__main__":
    import sys
    if len(sys.argv) < 3:
        print("usage: horehound_model.py SCENARIO LINE [BEATS]")
        sys.exit(2)
    sys.exit(print_line(sys.argv[1], int(sys.argv[2]), int(sys.argv[3]) if len(sys.argv) > 3 else 8))
