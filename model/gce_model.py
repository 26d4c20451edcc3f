#!/usr/bin/env python3
# ============================================================================
# gce_model.py: bit-exact reference model of the correction engine
# ============================================================================

import sys

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

def clamp(value, low, high):
    return max(low, min(high, value))


def sat18(value):
    return clamp(value, -131072, 131071)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# ----------------------------------------------------------------------------
# Coefficient sets
# ----------------------------------------------------------------------------

FIELDS = ("a00", "a01", "a02", "a10", "a11", "a12", "a20", "a21", "a22",
          "cx", "cy", "k1", "k2", "tol")
FIELD_BITS = (24,) * 9 + (18,) * 4 + (12,)

RESET_SET = dict(a00=256, a01=0, a02=0, a10=0, a11=256, a12=0, a20=0, a21=0,
                 a22=65536, cx=0, cy=0, k1=0, k2=0, tol=16)


def set_to_words(coef):
    """Register values of STAGE_A00 .. STAGE_TOL."""
    return [coef[name] & ((1 << bits) - 1) for name, bits in zip(FIELDS, FIELD_BITS)]


def words_to_set(words):
    coef = {}
    for name, bits, word in zip(FIELDS, FIELD_BITS, words):
        coef[name] = word & 0xFFF if name == "tol" else signed(word, bits)
    return coef


# ----------------------------------------------------------------------------
# Keystone
# ----------------------------------------------------------------------------

def reciprocal(wc):
    e = wc.bit_length() - 1
    m = (wc << (39 - e)) >> 23
    i = (m >> 9) & 127
    r0 = (1 << 25) // (257 + 2 * i)
    t = (m * r0) >> 16
    r1 = (r0 * ((1 << 18) - t)) >> 17
    return e, r1


def scale25(n, e):
    return clamp((n << 22) >> e, -(1 << 24), (1 << 24) - 1)


def keystone(coef, x, y):
    """Returns (u, v, fault)."""
    nx = (coef["a00"] * x + coef["a01"] * y + coef["a02"] * 65536) >> 8
    ny = (coef["a10"] * x + coef["a11"] * y + coef["a12"] * 65536) >> 8
    w = (coef["a20"] * x + coef["a21"] * y + coef["a22"] * 65536) >> 8
    fault = w < 1
    wc = clamp(w, 1, (1 << 40) - 1)
    e, r1 = reciprocal(wc)
    u = sat18((scale25(nx, e) * r1) >> 23)
    v = sat18((scale25(ny, e) * r1) >> 23)
    return u, v, fault


# ----------------------------------------------------------------------------
# Radial
# ----------------------------------------------------------------------------

def radial(coef, u, v):
    dx = u - coef["cx"]
    dy = v - coef["cy"]
    r2 = min((dx * dx + dy * dy) >> 16, (1 << 18) - 1)
    r4 = (r2 * r2) >> 16
    s = clamp(65536 + ((coef["k1"] * r2) >> 16) + ((coef["k2"] * r4) >> 16),
              0, (1 << 18) - 1)
    u2 = sat18(coef["cx"] + ((dx * s) >> 16))
    v2 = sat18(coef["cy"] + ((dy * s) >> 16))
    return u2, v2


# ----------------------------------------------------------------------------
# Bicubic offset
# ----------------------------------------------------------------------------

def weights(f):
    f2 = f * f
    f3 = f2 * f
    return [(-f3 + 512 * f2 - 65536 * f) >> 13,
            (3 * f3 - 1280 * f2 + (1 << 25)) >> 13,
            (-3 * f3 + 1024 * f2 + 65536 * f) >> 13,
            (f3 - 256 * f2) >> 13]


def edge_weights(cell, f):
    """Returns (clamped origin, replicated weights E[0..3])."""
    origin = cell - 1
    oc = clamp(origin, 0, 60)
    w = weights(f)
    e = [0, 0, 0, 0]
    for k in range(4):
        e[clamp(origin + k, 0, 63) - oc] += w[k]
    return oc, e


def grid_coordinate(value):
    return clamp(((value + 65536) * 63) >> 9, 0, 16128)


def bicubic(grid, u2, v2):
    """grid: 4096 words {gy, gx}, index row * 64 + col. Returns (offx, offy)."""
    qc = grid_coordinate(u2)
    qr = grid_coordinate(v2)
    occ, ec = edge_weights(qc >> 8, qc & 255)
    ocr, er = edge_weights(qr >> 8, qr & 255)
    sum_x = 0
    sum_y = 0
    for k in range(4):
        hx = 0
        hy = 0
        for j in range(4):
            word = grid[(ocr + k) * 64 + occ + j]
            hx += ec[j] * signed(word, 16)
            hy += ec[j] * signed(word >> 16, 16)
        sum_x += er[k] * (hx >> 8)
        sum_y += er[k] * (hy >> 8)
    return sum_x >> 16, sum_y >> 16


# ----------------------------------------------------------------------------
# Galvo code and the whole correction
# ----------------------------------------------------------------------------

def galvo(u2, v2, offx, offy):
    gx = clamp(((u2 + 65536) >> 1) + (offx >> 2), 0, 65535)
    gy = clamp(((v2 + 65536) >> 1) + (offy >> 2), 0, 65535)
    return gx, gy


def correct(coef, grid, x, y):
    """Returns ((X, Y) galvo code, denominator fault)."""
    u, v, fault = keystone(coef, x, y)
    u2, v2 = radial(coef, u, v)
    offx, offy = bicubic(grid, u2, v2)
    return galvo(u2, v2, offx, offy), fault


# ----------------------------------------------------------------------------
# Subdivision
# ----------------------------------------------------------------------------

def position(s0, s1, p):
    return (s0[0] + (((s1[0] - s0[0]) * p) >> 8),
            s0[1] + (((s1[1] - s0[1]) * p) >> 8))


def chord_fail(left, right, middle, tol):
    dx = right[0] - left[0]
    dy = right[1] - left[1]
    ex = middle[0] - left[0]
    ey = middle[1] - left[1]
    c = dx * ey - dy * ex
    n = dx * dx + dy * dy
    if n == 0:
        return ex * ex + ey * ey > tol * tol
    return c * c > tol * tol * n


class Corrector:
    """Corrections of one frame, with its set and grid."""

    def __init__(self, coef, grid):
        self.coef = coef
        self.grid = grid
        self.count = 0
        self.fault = False

    def __call__(self, point):
        self.count += 1
        code, fault = correct(self.coef, self.grid, point[0], point[1])
        self.fault |= fault
        return code


def subdivide(corrector, s0, s1, start, end, depth_log=None):
    """Depth-first tests of a drawn segment whose corrected end points are
    start and end. Returns the accepted right ends [(position, code)] in
    path order and the number of tests."""
    points = []
    tests = 0

    def visit(left_pos, right_pos, left, right, depth):
        nonlocal tests
        if right_pos - left_pos == 1:
            points.append((right_pos, right))
            return
        middle_pos = (left_pos + right_pos) // 2
        middle = corrector(position(s0, s1, middle_pos))
        tests += 1
        fail = chord_fail(left, right, middle, corrector.coef["tol"])
        if depth_log is not None:
            depth_log.append((depth, fail))
        if fail:
            visit(left_pos, middle_pos, left, middle, depth + 1)
            visit(middle_pos, right_pos, middle, right, depth + 1)
        else:
            points.append((right_pos, right))

    visit(0, 256, start, end, 0)
    return points, tests


# ----------------------------------------------------------------------------
# Frames
# ----------------------------------------------------------------------------

def source_beat(x, y, draw, reserved=0):
    return ((reserved & 0x7FFF) << 49) | ((draw & 1) << 48) | \
        ((y & 0xFFFFFF) << 24) | (x & 0xFFFFFF)


def point_beat(code, laser, vertex, first):
    return (first << 34) | (vertex << 33) | (laser << 32) | (code[1] << 16) | code[0]


def run_frame(vertices, coef, grid, depth_log=None):
    """vertices: [(x, y, draw)]. Returns (beats [(data, last)], corrections,
    denominator fault)."""
    corrector = Corrector(coef, grid)
    beats = []
    previous = None
    previous_code = None
    for index, (x, y, draw) in enumerate(vertices):
        last = int(index == len(vertices) - 1)
        code = corrector((x, y))
        if previous is None:
            beats.append((point_beat(code, 0, 1, 1), last))
        elif not draw:
            beats.append((point_beat(code, 0, 1, 0), last))
        else:
            points, _ = subdivide(corrector, previous, (x, y), previous_code,
                                  code, depth_log)
            for p, point in points:
                vertex = int(p == 256)
                beats.append((point_beat(point, 1, vertex, 0), last & vertex))
        previous = (x, y)
        previous_code = code
    return beats, corrector.count, corrector.fault


def run_frames(frames, coefs, grids):
    """Frame runner: one set and one grid per frame, in path order. Returns
    the point beats of all frames and the number of corrections."""
    beats = []
    corrections = 0
    for vertices, coef, grid in zip(frames, coefs, grids):
        frame_beats, count, _ = run_frame(vertices, coef, grid)
        beats += frame_beats
        corrections += count
    return beats, corrections


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

def self_test():
    failures = []

    def expect(name, got, want):
        if got != want:
            failures.append(f"{name}: got {got}, expected {want}")

    zero_grid = [0] * 4096

    # Identity matrix: w = 2^24, m = 2^16, r0 = 130560, t = 130560, r1 = 131070
    expect("reciprocal at 2^24", reciprocal(1 << 24), (24, 131070))
    expect("identity at (2^20, -2^20)", keystone(RESET_SET, 1 << 20, -(1 << 20)),
           (4095, -4096, False))
    expect("identity at origin", keystone(RESET_SET, 0, 0), (0, 0, False))
    expect("origin galvo code", correct(RESET_SET, zero_grid, 0, 0), ((32768, 32768), False))

    # w <= 0 clamps to 1: e = 0, r1 = 131070, u = (nx * 131070) >> 1
    flat = dict(RESET_SET, a22=0)
    expect("w = 0 at x = 1", keystone(flat, 1, 0), (65535, 0, True))
    expect("w = 0 at x = -1", keystone(flat, -1, 0), (-65535, 0, True))
    expect("w = 0 saturates", keystone(flat, 4, -4), (131071, -131072, True))
    negative = dict(RESET_SET, a22=-65536)
    expect("w < 0 fault", keystone(negative, 256, 0)[2], True)

    # Catmull-Rom weights
    expect("weights f = 0", weights(0), [0, 4096, 0, 0])
    expect("weights f = 128", weights(128), [-256, 2304, 2304, -256])

    # Edge replication
    expect("cell 0, f = 0", edge_weights(0, 0), (0, [4096, 0, 0, 0]))
    expect("cell 0, f = 128", edge_weights(0, 128), (0, [2048, 2304, -256, 0]))
    expect("cell 63, f = 0", edge_weights(63, 0), (60, [0, 0, 0, 4096]))
    expect("cell 62, f = 128", edge_weights(62, 128), (60, [0, -256, 2304, 2048]))
    expect("cell 31, f = 128", edge_weights(31, 128), (30, [-256, 2304, 2304, -256]))

    # Grid coordinate ends: u2 = -2^16 is node 0, u2 = 2^16 is node 63
    expect("grid coordinate -1.0", grid_coordinate(-65536), 0)
    expect("grid coordinate +1.0", grid_coordinate(65536), 16128)
    expect("grid coordinate 0", grid_coordinate(0), 8064)

    # One node of 400 (100 codes) at node (0, 0) seen from cell 0, f = 0
    corner = [0] * 4096
    corner[0] = (400 << 16) | 400
    expect("corner node offset", bicubic(corner, -65536, -65536), (400, 400))
    expect("corner galvo code", galvo(-65536, -65536, 400, 400), (100, 100))

    # Chord test
    expect("chord on line", chord_fail((0, 0), (10, 0), (5, 0), 0), False)
    expect("chord off line", chord_fail((0, 0), (10, 0), (5, 2), 1), True)
    expect("chord at tolerance", chord_fail((0, 0), (10, 0), (5, 2), 2), False)
    expect("chord zero length", chord_fail((3, 3), (3, 3), (3, 5), 1), True)

    # Positions
    expect("position 0", position((10, -20), (1000, 500), 0), (10, -20))
    expect("position 256", position((10, -20), (1000, 500), 256), (1000, 500))
    expect("position 128", position((0, 0), (-3, 3), 128), (-2, 1))

    # A straight drawn segment passes its first test
    beats, count, _ = run_frame([(0, 0, 0), (1 << 20, 0, 1)], RESET_SET, zero_grid)
    expect("straight segment corrections", count, 3)
    expect("straight segment points", len(beats), 2)
    expect("straight segment last", beats[-1][1], 1)

    for line in failures:
        print("FAIL", line)
    print(f"{len(failures)} failed")
    return not failures


if __name__ == "__main__":
    if "--self-test" in sys.argv[1:]:
        sys.exit(0 if self_test() else 1)
    print("usage: gce_model.py --self-test")
    sys.exit(2)
