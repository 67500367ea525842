# ------------------------------------------------------------------------------
# cdm_model.py        Bit-exact reference model of the cdm engine
# ------------------------------------------------------------------------------

from dataclasses import dataclass, field

import numpy as np
from numpy.lib.stride_tricks import sliding_window_view

# ------------------------------------------------------------------------------
# Arithmetic helpers
# ------------------------------------------------------------------------------

FRAME_ROWS     = 512
ROW_BEATS      = 128
MAX_CRATERS    = 128
MAX_WINDOWS    = 64
WINDOW_ROWS    = 31
POSE_WORDS     = 15


def sat(value, low, high):
    return max(low, min(high, value))


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def in_signed(value, width):
    return -(1 << (width - 1)) <= value < (1 << (width - 1))


def product(left, right):
    """One pass through the shared signed 24 x 24 multiplier."""
    if not (in_signed(left, 24) and in_signed(right, 24)):
        raise OverflowError(f"multiplier operands {left}, {right} exceed 24 bits")
    return left * right


def sign(value):
    return (value > 0) - (value < 0)


def field_of(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def put(value, high, low):
    width = high - low + 1
    assert 0 <= value < (1 << width), (value, high, low)
    return value << low


def put_signed(value, high, low):
    width = high - low + 1
    assert in_signed(value, width), (value, high, low)
    return (value & ((1 << width) - 1)) << low


# ------------------------------------------------------------------------------
# Configuration register
# ------------------------------------------------------------------------------

@dataclass(frozen=True)
class Config:
    focal:       int = 8192
    cx:          int = 4088
    cy:          int = 4088
    sun_x:       int = 1
    sun_y:       int = 0
    min_score:   int = 256
    peak_ratio:  int = 12
    gate:        int = 4096
    nn_ratio:    int = 12
    tol_shift:   int = 3
    min_support: int = 2
    reserved:    int = 0

    def pack(self):
        return (put(self.focal, 15, 0)
                | put(self.cx, 31, 16)
                | put(self.cy, 47, 32)
                | put_signed(self.sun_x, 51, 48)
                | put_signed(self.sun_y, 55, 52)
                | put(self.min_score, 71, 56)
                | put(self.peak_ratio, 75, 72)
                | put(self.gate, 91, 76)
                | put(self.nn_ratio, 95, 92)
                | put(self.tol_shift, 98, 96)
                | put(self.min_support, 102, 99)
                | put(self.reserved, 127, 103))

    @classmethod
    def unpack(cls, value):
        return cls(focal=field_of(value, 15, 0),
                   cx=field_of(value, 31, 16),
                   cy=field_of(value, 47, 32),
                   sun_x=signed(field_of(value, 51, 48), 4),
                   sun_y=signed(field_of(value, 55, 52), 4),
                   min_score=field_of(value, 71, 56),
                   peak_ratio=field_of(value, 75, 72),
                   gate=field_of(value, 91, 76),
                   nn_ratio=field_of(value, 95, 92),
                   tol_shift=field_of(value, 98, 96),
                   min_support=field_of(value, 102, 99),
                   reserved=field_of(value, 127, 103))


DEFAULT_CONFIG = Config()

# ------------------------------------------------------------------------------
# Command format
# ------------------------------------------------------------------------------

@dataclass(frozen=True)
class Pose:
    rotation: tuple                     # R00 R01 R02 R10 ... R22, Q1.22
    position: tuple                     # tx ty tz
    sxx:      int = 0
    sxy:      int = 0
    syy:      int = 0


@dataclass(frozen=True)
class Crater:
    x: int
    y: int
    z: int
    r: int


@dataclass(frozen=True)
class Command:
    tag:     int
    pose:    Pose
    craters: tuple = ()


def value_word(value, width=24, filler=0):
    """Pose or catalog word: two's complement in the low bits, filler in 30:24."""
    return (filler << 24) & 0x7F000000 | (value & ((1 << width) - 1))


def command_words(command, count=None, filler=0, reserved=0):
    """Words of a command as (tlast, word) pairs; filler exercises ignored bits."""
    count = len(command.craters) if count is None else count
    header = 0x80000000 | put(reserved, 30, 16) | put(command.tag, 15, 8) | put(count, 7, 0)
    pose = command.pose
    words = [header]
    words += [value_word(value, filler=filler) for value in pose.rotation]
    words += [value_word(value, filler=filler) for value in pose.position]
    words.append(value_word(pose.sxx, 16, filler))
    words.append(value_word(pose.sxy, 16, filler))
    words.append(value_word(pose.syy, 16, filler))
    for crater in command.craters:
        words += [value_word(crater.x, filler=filler),
                  value_word(crater.y, filler=filler),
                  value_word(crater.z, filler=filler),
                  value_word(crater.r, 16, filler)]
    return [(int(index == len(words) - 1), word) for index, word in enumerate(words)]


def decode_command(words):
    """Command from its words, header first, as the receiver stores it."""
    header = words[0]
    count = field_of(header, 7, 0)
    body = [signed(word, 24) for word in words[1:]]
    rotation = tuple(body[0:9])
    position = tuple(body[9:12])
    sxx = field_of(words[13], 15, 0)
    sxy = signed(words[14], 16)
    syy = field_of(words[15], 15, 0)
    craters = []
    for k in range(count):
        base = 16 + 4 * k
        craters.append(Crater(signed(words[base], 24), signed(words[base + 1], 24),
                              signed(words[base + 2], 24), field_of(words[base + 3], 15, 0)))
    return Command(field_of(header, 15, 8), Pose(rotation, position, sxx, sxy, syy), tuple(craters))


# ------------------------------------------------------------------------------
# Frame constants
# ------------------------------------------------------------------------------

@dataclass(frozen=True)
class FrameConstants:
    a8:  int
    b8:  int
    c8:  int
    nz2: int


def frame_constants(rotation):
    r02, r12, r22 = rotation[2], rotation[5], rotation[8]
    return FrameConstants(a8=256 - (product(r12, r12) >> 36),
                          b8=product(r02, r12) >> 36,
                          c8=256 - (product(r02, r02) >> 36),
                          nz2=product(r22, r22) >> 36)


# ------------------------------------------------------------------------------
# Projection and listing
# ------------------------------------------------------------------------------

@dataclass(frozen=True)
class Window:
    index:  int
    crater: int
    xw:     int
    y0:     int
    a:      int
    u:      int
    v:      int
    wxx:    int
    wxy:    int
    wyy:    int


@dataclass(frozen=True)
class Projection:
    reason: str                         # "listed" or the first failed test
    u:      int = 0
    v:      int = 0
    a:      int = 0
    xw:     int = 0
    y0:     int = 0
    det:    int = 0


def project(crater, pose, config):
    """Projection of one crater up to, but not including, the list-full test."""
    rot = pose.rotation
    tx, ty, tz = pose.position
    dx, dy, dz = crater.x - tx, crater.y - ty, crater.z - tz
    if not all(in_signed(d, 24) for d in (dx, dy, dz)):
        return Projection("offset_range")

    xc = (product(rot[0], dx) + product(rot[1], dy) + product(rot[2], dz)) >> 22
    yc = (product(rot[3], dx) + product(rot[4], dy) + product(rot[5], dz)) >> 22
    zc = (product(rot[6], dx) + product(rot[7], dy) + product(rot[8], dz)) >> 22
    if not all(in_signed(c, 24) for c in (xc, yc, zc)):
        return Projection("camera_range")
    if zc < 256:
        return Projection("behind")

    g = min((config.focal << 20) // zc, (1 << 23) - 1)
    u = config.cx + (product(g, xc) >> 20)
    v = config.cy + (product(g, yc) >> 20)
    a = min(product(g, crater.r) >> 24, (1 << 16) - 1)
    if not 32 <= a <= 124:
        return Projection("radius", u, v, a)

    xw = sat((u - 208) >> 6, 0, 120)
    y0 = sat((v - 232) >> 4, 0, 481)
    if not (64 * xw + 120 <= u <= 64 * xw + 360 and 16 * y0 + 120 <= v <= 16 * y0 + 360):
        return Projection("outside", u, v, a, xw, y0)

    s = product(a, a) >> 4
    cxx = pose.sxx + s
    cyy = pose.syy + s
    cxy = pose.sxy
    det = product(cxx, cyy) - product(cxy, cxy)
    if det <= 0:
        return Projection("determinant", u, v, a, xw, y0, det)
    return Projection("listed", u, v, a, xw, y0, det)


def inverse_weights(a, pose, det):
    s = product(a, a) >> 4
    cxx = pose.sxx + s
    cyy = pose.syy + s
    cxy = pose.sxy
    inv = min((1 << 35) // det, (1 << 23) - 1)
    wxx = sat(product(cyy, inv) >> 15, 0, 65535)
    wyy = sat(product(cxx, inv) >> 15, 0, 65535)
    wxy = sat(product(-cxy, inv) >> 15, -32768, 32767)
    return wxx, wxy, wyy


@dataclass
class Listing:
    windows:     list = field(default_factory=list)
    unlisted:    int = 0
    list_full:   int = 0
    reasons:     list = field(default_factory=list)


def list_windows(command, config):
    listing = Listing()
    for k, crater in enumerate(command.craters):
        proj = project(crater, command.pose, config)
        reason = proj.reason
        if reason == "listed" and len(listing.windows) == MAX_WINDOWS:
            reason = "list_full"
        listing.reasons.append(reason)
        if reason != "listed":
            listing.unlisted += 1
            listing.list_full += reason == "list_full"
            continue
        wxx, wxy, wyy = inverse_weights(proj.a, command.pose, proj.det)
        listing.windows.append(Window(len(listing.windows), k, proj.xw, proj.y0, proj.a,
                                      proj.u, proj.v, wxx, wxy, wyy))
    return listing


def window_words(window):
    """The four window-list words written in B (Table 2)."""
    return [put(window.xw, 6, 0) | put(window.y0, 15, 7) | put(window.a, 22, 16),
            put_signed(window.wxy, 15, 0) | put(window.crater, 22, 16),
            put(window.u, 12, 0) | put(window.v, 25, 13),
            put(window.wxx, 15, 0) | put(window.wyy, 31, 16)]


# ------------------------------------------------------------------------------
# Template and scores
# ------------------------------------------------------------------------------

def template(a, constants, sun_x, sun_y):
    """Ternary template, indexed [j, i] (row, column)."""
    k = (a * a * constants.nz2) >> 6
    low, high = k - (k >> 1), k + (k >> 1)
    taps = np.zeros((16, 16), dtype=np.int64)
    for j in range(16):
        dy = 2 * j - 15
        for i in range(16):
            dx = 2 * i - 15
            q = constants.a8 * dx * dx + 2 * constants.b8 * dx * dy + constants.c8 * dy * dy
            if q < low or q > high:
                continue
            taps[j, i] = 1 if sun_x * dx + sun_y * dy >= 0 else -1
    return taps


def scores(image, xw, y0, taps):
    """Scores indexed [py, px]; image indexed [y, x]."""
    x0 = 4 * xw
    patch = image[y0:y0 + WINDOW_ROWS, x0:x0 + WINDOW_ROWS].astype(np.int64)
    views = sliding_window_view(patch, (16, 16))
    grid = np.einsum("abij,ij->ab", views, taps)
    assert np.all(np.abs(grid) < (1 << 17)), "score exceeds 18 bits"
    return grid


# ------------------------------------------------------------------------------
# Peak and subpixel fit
# ------------------------------------------------------------------------------

DETECTED    = 0
NO_DETECT   = 1
ROWS_MISSED = 2


@dataclass(frozen=True)
class Detection:
    status: int
    xr:     int = 0
    yr:     int = 0
    score:  int = 0                     # score12
    best:   int = 0
    second: object = None


def local_maxima(grid):
    found = []
    for py in range(16):
        for px in range(16):
            centre = grid[py, px]
            peak = True
            for ny in (-1, 0, 1):
                for nx in (-1, 0, 1):
                    if nx == 0 and ny == 0:
                        continue
                    qx, qy = px + nx, py + ny
                    if not (0 <= qx < 16 and 0 <= qy < 16):
                        continue
                    before = ny < 0 or (ny == 0 and nx < 0)
                    neighbour = grid[qy, qx]
                    if (before and not centre > neighbour) or (not before and centre < neighbour):
                        peak = False
            if peak:
                found.append((px, py))
    return found


def subpixel(lower, best, upper, position):
    if position in (0, 15):
        return 0
    p = upper - lower
    q = 2 * best - lower - upper
    if q == 0:
        return 0
    return sign(p) * ((8 * abs(p)) // q)


def peak(grid, config):
    grid = [[int(value) for value in row] for row in np.asarray(grid)]
    best, bx, by = None, 0, 0
    for py in range(16):
        for px in range(16):
            if best is None or grid[py][px] > best:
                best, bx, by = grid[py][px], px, py
    array = np.array(grid, dtype=np.int64)
    others = [array[py, px] for (px, py) in local_maxima(array) if (px, py) != (bx, by)]
    second = int(max(others)) if others else None

    detected = best >= config.min_score and (second is None or 16 * second <= config.peak_ratio * best)
    dx16 = subpixel(grid[by][bx - 1] if bx > 0 else 0, best,
                    grid[by][bx + 1] if bx < 15 else 0, bx)
    dy16 = subpixel(grid[by - 1][bx] if by > 0 else 0, best,
                    grid[by + 1][bx] if by < 15 else 0, by)
    return Detection(DETECTED if detected else NO_DETECT,
                     16 * bx + 120 + dx16, 16 * by + 120 + dy16,
                     sat(best >> 4, 0, 4095), best, second)


def detection_word(detection):
    """Word 0 of a window after C (Table 3)."""
    if detection.status == ROWS_MISSED:
        return ROWS_MISSED
    return (put(detection.status, 1, 0) | put(detection.xr, 10, 2)
            | put(detection.yr, 19, 11) | put(detection.score, 31, 20))


# ------------------------------------------------------------------------------
# Matcher
# ------------------------------------------------------------------------------

@dataclass
class MatchResult:
    nearest:   int = None               # window index n(j)
    d2_best:   int = None
    d2_second: int = None
    tentative: bool = False
    support:   int = 0
    matched:   bool = False


def mahalanobis(window, x, y):
    ex = sat(x - window.u, -2047, 2047)
    ey = sat(y - window.v, -2047, 2047)
    total = (product(window.wxx, product(ex, ex)) + 2 * product(window.wxy, product(ex, ey))
             + product(window.wyy, product(ey, ey)))
    return sat(total >> 16, 0, (1 << 20) - 1)


def consistent(detection_j, detection_m, prediction_j, prediction_m, tol_shift):
    """Pair test on coordinates in q4, compared at quarter pixels."""
    xj, yj = (c >> 2 for c in detection_j)
    xm, ym = (c >> 2 for c in detection_m)
    uj, vj = (c >> 2 for c in prediction_j)
    um, vm = (c >> 2 for c in prediction_m)
    dd = product(xj - xm, xj - xm) + product(yj - ym, yj - ym)
    dp = product(uj - um, uj - um) + product(vj - vm, vj - vm)
    return abs(dd - dp) <= dp >> tol_shift


def detected_centre(window, detection):
    return 64 * window.xw + detection.xr, 16 * window.y0 + detection.yr


def match(windows, detections, config):
    results = [MatchResult() for _ in windows]
    candidates = [j for j, det in enumerate(detections) if det.status == DETECTED]

    for j in candidates:
        x, y = detected_centre(windows[j], detections[j])
        distances = [mahalanobis(window, x, y) for window in windows]
        nearest = min(range(len(windows)), key=lambda i: (distances[i], i))
        rest = [distances[i] for i in range(len(windows)) if i != nearest]
        result = results[j]
        result.nearest = nearest
        result.d2_best = distances[nearest]
        result.d2_second = min(rest) if rest else None
        result.tentative = (result.d2_best <= config.gate
                            and (result.d2_second is None
                                 or 16 * result.d2_best <= config.nn_ratio * result.d2_second))

    tentative = [j for j in candidates if results[j].tentative]
    for j in tentative:
        centre_j = detected_centre(windows[j], detections[j])
        nearest_j = windows[results[j].nearest]
        for m in tentative:
            if m == j:
                continue
            nearest_m = windows[results[m].nearest]
            if consistent(centre_j, detected_centre(windows[m], detections[m]),
                          (nearest_j.u, nearest_j.v), (nearest_m.u, nearest_m.v), config.tol_shift):
                results[j].support += 1
        results[j].matched = results[j].support >= min(config.min_support, len(tentative) - 1)
    return results


# ------------------------------------------------------------------------------
# Records
# ------------------------------------------------------------------------------

MATCHED   = 0
REJECTED  = 1
NOT_FOUND = 2
MISSING   = 3


def window_record(window, detection, result, windows):
    if detection.status == ROWS_MISSED:
        outcome = MISSING
    elif detection.status == NO_DETECT:
        outcome = NOT_FOUND
    else:
        outcome = MATCHED if result.matched else REJECTED
    record = put(outcome, 61, 60) | put(window.crater, 59, 53)
    if outcome in (MATCHED, REJECTED):
        x, y = detected_centre(window, detection)
        record |= put(windows[result.nearest].crater, 52, 46) | put(x, 45, 33) | put(y, 32, 20)
        if result.tentative:
            record |= put(min(result.support, 255), 7, 0)
    if outcome != MISSING:
        record |= put(detection.score, 19, 8)
    return record, outcome


def end_record(stale, short, tag, listed, matched, unlisted, number):
    return (put(3, 63, 62) | put(int(stale), 61, 61) | put(int(short), 60, 60)
            | put(tag, 59, 52) | put(listed, 51, 45) | put(matched, 44, 38)
            | put(unlisted, 37, 30) | put(number & 0xFFFF, 15, 0))


# ------------------------------------------------------------------------------
# One frame
# ------------------------------------------------------------------------------

@dataclass
class FrameResult:
    records:    list
    listing:    Listing = None
    detections: list = None
    matches:    list = None
    outcomes:   list = None
    constants:  FrameConstants = None
    stale:      bool = False
    short:      bool = False


def run_frame(image, command, config, rows_done, short, number):
    """Records of one frame; command None makes the frame stale."""
    if command is None:
        return FrameResult([end_record(True, short, 0, 0, 0, 0, number)], stale=True, short=short)

    constants = frame_constants(command.pose.rotation)
    listing = list_windows(command, config)
    detections = []
    for window in listing.windows:
        if window.y0 + WINDOW_ROWS > rows_done:
            detections.append(Detection(ROWS_MISSED))
            continue
        taps = template(window.a, constants, config.sun_x, config.sun_y)
        detections.append(peak(scores(image, window.xw, window.y0, taps), config))

    matches = match(listing.windows, detections, config)
    records, outcomes = [], []
    for window, detection, result in zip(listing.windows, detections, matches):
        record, outcome = window_record(window, detection, result, listing.windows)
        records.append(record)
        outcomes.append(outcome)
    records.append(end_record(False, short, command.tag, len(listing.windows),
                              outcomes.count(MATCHED), listing.unlisted, number))
    return FrameResult(records, listing, detections, matches, outcomes, constants, False, short)


# ------------------------------------------------------------------------------
# Command receiver
# ------------------------------------------------------------------------------

class CommandReceiver:
    """Command rules of the interface, one word at a time."""

    def __init__(self):
        self.open_words = None          # words of the open command
        self.expected = 0
        self.stored = None
        self.valid = False
        self.accepted = 0
        self.discarded = 0
        self.overwritten = 0

    @property
    def is_open(self):
        return self.open_words is not None

    def discard(self):
        self.discarded += 1
        self.open_words = None

    def word(self, last, word):
        if word >> 31:
            if self.is_open:
                self.discard()
            if self.valid:
                self.overwritten += 1
            self.valid = False
            count = field_of(word, 7, 0)
            if count > MAX_CRATERS:
                self.discarded += 1
                return
            self.open_words = [word]
            self.expected = 16 + 4 * count
        elif not self.is_open:
            return
        else:
            self.open_words.append(word)

        # Missing tlast on the last word discards at once, so a waiting frame never hangs.
        position = len(self.open_words) - 1
        final = position == self.expected - 1
        if last and final:
            self.stored = decode_command(self.open_words)
            self.valid = True
            self.accepted += 1
            self.open_words = None
        elif last or final:
            self.discard()

    def take(self):
        if not self.valid:
            return None
        self.valid = False
        return self.stored


# ------------------------------------------------------------------------------
# Block state across events
# ------------------------------------------------------------------------------

@dataclass
class Counters:
    frames:      int = 0
    stale:       int = 0
    unlisted:    int = 0
    short:       int = 0
    list_full:   int = 0


def saturate(value, width):
    return min(value, (1 << width) - 1)


class Engine:
    """Untimed model of the block: configuration, commands, frames, resets."""

    def __init__(self):
        self.ring_config = DEFAULT_CONFIG
        self.reset_core()

    def reset_core(self):
        self.receiver = CommandReceiver()
        self.counters = Counters()
        self.frame_number = 0

    def reset_ring(self):
        self.ring_config = DEFAULT_CONFIG

    def configure(self, config):
        self.ring_config = config

    def command(self, words):
        for last, word in words:
            self.receiver.word(last, word)

    def frame(self, image, rows=FRAME_ROWS, mod="none", row=0, arg=0):
        if self.receiver.is_open:
            raise ValueError("frame would wait for an open command")
        rows_done, short = frame_rows(rows, mod, row, arg)
        command = self.receiver.take()
        result = run_frame(image, command, self.ring_config, rows_done, short, self.frame_number)
        counters = self.counters
        counters.frames += 1
        counters.stale += result.stale
        counters.short += short
        if result.listing is not None:
            counters.unlisted += result.listing.unlisted
            counters.list_full += result.listing.list_full
        self.frame_number = (self.frame_number + 1) & 0xFFFF
        return result

    def lose_frame(self):
        """A frame cut by a core reset: its command is consumed, then the reset clears all."""
        self.receiver.take()

    def status(self):
        # Cases read status only once drained, so the phase is idle and a transfer has landed
        counters, receiver = self.counters, self.receiver
        return (put(saturate(counters.frames, 16), 15, 0)
                | put(saturate(counters.stale, 16), 31, 16)
                | put(saturate(receiver.accepted, 16), 47, 32)
                | put(saturate(receiver.discarded, 8), 55, 48)
                | put(saturate(receiver.overwritten, 8), 63, 56)
                | put(saturate(counters.unlisted, 16), 79, 64)
                | put(saturate(counters.short, 8), 87, 80)
                | put(saturate(counters.list_full, 8), 95, 88)
                | put(0, 97, 96)
                | put(int(receiver.valid), 98, 98)
                | put(1, 99, 99))


def frame_rows(rows, mod, row, arg):
    """Rows received whole, and whether the frame is short."""
    if mod in ("none", "gap"):
        return rows, rows < FRAME_ROWS
    if mod == "short":
        assert row < rows and 0 < arg < ROW_BEATS
        return row, True
    if mod == "long":
        assert row < rows
        return row, True
    raise ValueError(mod)
