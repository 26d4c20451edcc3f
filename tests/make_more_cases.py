#!/usr/bin/env python3
# ============================================================================
# make_more_cases.py: cases of the reset race and lane rate runs
# ============================================================================

import random
import sys

import make_cases as cases
from make_cases import RESET_POSE, SPAN, Case, clip24, grid_word, model, node_vertex, smooth_grid

# Probe node of the grid word race, in the middle of a 4 by 4 cell group
WORD_NODE = (4 * 6 + 1) * 64 + (4 * 9 + 1)

# Test count ranges and tolerances of the lane rate classes
RATE_CLASSES = ((1, 1, 2000), (2, 6, 4), (7, 15, 2), (16, 30, 1))

# Class of 3 and 5 tests, one seed per draw. The seeds were chosen so that
# the run fails on the RTL of commit 8e97a09. Candidates were drawn from 1601
# on, three at a time, and the first three were kept, since each of them
# gives fewer than 950 corrections per 1,000 cycles at four lanes there.
MIX_TESTS = (3, 5)
MIX_TOLERANCE = 4
MIX_FRAMES = 4
MIX_SEEDS = (1601, 1602, 1603)


# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

def long_segment(case, rng, pose, tests, reach=400000):
    """A move and one drawn segment with a test count in the given range."""
    corrector = model.Corrector(case.poses[pose], case.grids[0])
    while True:
        x, y = rng.randint(-SPAN, SPAN), rng.randint(-SPAN, SPAN)
        nx = clip24(-x + rng.randint(-reach, reach))
        ny = clip24(-y + rng.randint(-reach, reach))
        _, found = model.subdivide(corrector, (x, y), (nx, ny), corrector((x, y)),
                                   corrector((nx, ny)))
        if tests[0] <= found <= tests[1]:
            return [(x, y, 0), (nx, ny, 1)]


def jumps(rng, count):
    return [(rng.randint(-SPAN, SPAN), rng.randint(-SPAN, SPAN), 0) for _ in range(count)]


def differ(case, a, b, count):
    pa, pb = case.frames[a][2], case.frames[b][2]
    return case.pt[pa:pa + count] != case.pt[pb:pb + count]


RATE_STEPS = (2000, 20000, 120000, 400000, 1_200_000, 4_000_000)


def class_frame(case, rng, pose, segments, tests):
    """A move and drawn segments whose test counts all lie in the range."""
    corrector = model.Corrector(case.poses[pose], case.grids[0])
    span = (1 << 23) - 1
    x, y = rng.randint(-span, span), rng.randint(-span, span)
    vertices = [(x, y, 0)]
    code = corrector((x, y))
    while len(vertices) <= segments:
        step = rng.choice(RATE_STEPS)
        nx = clip24(x + rng.randint(-step, step))
        ny = clip24(y + rng.randint(-step, step))
        new_code = corrector((nx, ny))
        _, found = model.subdivide(corrector, (x, y), (nx, ny), code, new_code)
        if not tests[0] <= found <= tests[1]:
            continue
        vertices.append((nx, ny, 1))
        x, y, code = nx, ny, new_code
    return vertices


def mix_frame(case, rng, pose, grid, segments):
    """A move and drawn segments of exactly 3 or 5 tests, as many of each,
    in random order."""
    corrector = model.Corrector(case.poses[pose], case.grids[grid])
    wanted = list(MIX_TESTS) * (segments // len(MIX_TESTS))
    rng.shuffle(wanted)
    span = (1 << 23) - 1
    x, y = rng.randint(-span, span), rng.randint(-span, span)
    vertices = [(x, y, 0)]
    code = corrector((x, y))
    for tests in wanted:
        while True:
            step = rng.choice(RATE_STEPS)
            nx = clip24(x + rng.randint(-step, step))
            ny = clip24(y + rng.randint(-step, step))
            new_code = corrector((nx, ny))
            _, found = model.subdivide(corrector, (x, y), (nx, ny), code, new_code)
            if found == tests:
                break
        vertices.append((nx, ny, 1))
        x, y, code = nx, ny, new_code
    return vertices


def near_identity(rng):
    """Matrix within 24 of the identity, a20 and a21 within 40, k1 within
    20,000 and k2 within 10,000."""
    return dict(RESET_POSE,
                a00=256 + rng.randint(-24, 24), a01=rng.randint(-24, 24), a02=rng.randint(-24, 24),
                a10=rng.randint(-24, 24), a11=256 + rng.randint(-24, 24), a12=rng.randint(-24, 24),
                a20=rng.randint(-40, 40), a21=rng.randint(-40, 40), a22=65536 + rng.randint(-24, 24),
                k1=rng.randint(-20000, 20000), k2=rng.randint(-10000, 10000))


def rate_grid(rng):
    words = smooth_grid(rng, amplitude=1200, noise=300)
    for word in words:
        assert abs(model.signed(word, 16)) <= 1500 and abs(model.signed(word >> 16, 16)) <= 1500
    return words


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def case_reset_ctl_writes():
    # frames 0, 1: one-vertex probe of WORD_NODE under grid 0 and grid 1
    # frames 2, 3: jump probe under the old and the new commit set
    # frames 4, 5: set A and set B, one drawn segment of 200 to 255 tests
    # frames 6, 7, 8: jump probe under sets C, B and A
    case = Case("reset_ctl_writes", 1313)
    rng = case.rng
    case.grid(smooth_grid(rng))
    changed = list(case.grids[0])
    changed[WORD_NODE] = grid_word(-26000, 24000)
    case.grid(changed)
    probe_pose = case.pose(dict(RESET_POSE, a00=512, a11=512))
    case.frame([node_vertex(case, probe_pose, WORD_NODE, 128)], probe_pose, 0)
    case.alternative(0, probe_pose, 1)
    assert differ(case, 0, 1, 1)

    old_pose = case.pose(dict(RESET_POSE, a00=900, a11=920, a02=-3000, k1=-4000, tol=6))
    new_pose = case.pose(dict(case.poses[old_pose], a02=-3000 + 12000))
    case.frame(jumps(rng, 4), old_pose, 0)
    case.alternative(2, new_pose, 0)
    assert differ(case, 2, 3, 4)

    zero = dict(RESET_POSE, a00=760, a11=760, k1=-30000, k2=8000, tol=0)
    pose_a = case.pose(zero)
    pose_b = case.pose(dict(zero, a02=1500))
    pose_c = case.pose(dict(zero, a02=9000, tol=5))
    case.frame(long_segment(case, rng, pose_a, (200, 255)), pose_a, 0)
    case.frame(long_segment(case, rng, pose_b, (200, 255)), pose_b, 0)
    case.frame(jumps(rng, 4), pose_c, 0)
    case.alternative(6, pose_b, 0)
    case.alternative(6, pose_a, 0)
    for a, b in ((6, 7), (6, 8), (7, 8)):
        assert differ(case, a, b, 4)
    return case


def case_reset_core_beats():
    # frame 0: jumps and short drawn segments, streamed when the reset falls
    # frames 1..3: short frames sent after each reset; all on the reset set,
    # which the committed sets return to
    case = Case("reset_core_beats", 1414)
    rng = case.rng
    case.grid(smooth_grid(rng))
    pose = case.pose(RESET_POSE)
    case.frame(cases.mixed_frame(rng, 160, jump_share=0.6, long_share=0.0), pose, 0)
    for _ in range(3):
        case.frame(cases.mixed_frame(rng, rng.randint(6, 14)), pose, 0)
    return case


def case_reset_events():
    # frame 0: one jump, whose only point is held at the port while a core
    # reset falls. Its set differs from the reset set, so a frame run
    # without the commit gives another point.
    case = Case("reset_events", 1616)
    rng = case.rng
    case.grid(smooth_grid(rng))
    pose = case.pose(dict(RESET_POSE, a00=640, a11=600, a02=2500, k1=-6000))
    vertices = jumps(rng, 1)
    case.frame(vertices, pose, 0)
    assert case.frames[0][3] == 1
    reset_beats, _, _ = model.run_frame(vertices, RESET_POSE, case.grids[0])
    assert (1 << 64) | reset_beats[0][0] != case.pt[0]
    return case


def case_lane_rate(mix_seeds=MIX_SEEDS):
    # frames 2c and 2c + 1: class c of RATE_CLASSES on pose c, a near-identity
    # set with that class's tolerance, over a grid of small offsets
    # frames 8 + 4d to 11 + 4d: draw d of the class of 3 and 5 tests, on
    # pose 4 + d and grid 1 + d, each from its own seed
    case = Case("lane_rate", 1515)
    rng = case.rng
    case.grid(rate_grid(rng))
    matrix = near_identity(rng)
    for low, high, tol in RATE_CLASSES:
        pose = case.pose(dict(matrix, tol=tol))
        for _ in range(2):
            case.frame(class_frame(case, rng, pose, rng.randint(40, 80), (low, high)), pose, 0)

    for seed in mix_seeds:
        draw_rng = random.Random(seed)
        grid = case.grid(rate_grid(draw_rng))
        pose = case.pose(dict(near_identity(draw_rng), tol=MIX_TOLERANCE))
        for _ in range(MIX_FRAMES):
            segments = len(MIX_TESTS) * draw_rng.randint(20, 40)
            case.frame(mix_frame(case, draw_rng, pose, grid, segments), pose, grid)
    case.loads = {grid: [grid] for grid in range(len(case.grids))}
    return case


def mark_generator(name):
    """Names this script in the header line that Case.write gives each file."""
    for path in cases.os.listdir(cases.OUT):
        if path.startswith(name + "_") and path.endswith(".hex"):
            path = cases.os.path.join(cases.OUT, path)
            with open(path) as handle:
                text = handle.read()
            with open(path, "w") as handle:
                handle.write(text.replace("tests/make_cases.py", "tests/make_more_cases.py", 1))


def main():
    cases.os.makedirs(cases.OUT, exist_ok=True)
    builds = (case_reset_ctl_writes, case_reset_core_beats, case_reset_events, case_lane_rate)
    wanted = sys.argv[1:]
    for build in builds:
        if not wanted or build.__name__[len("case_"):] in wanted:
            case = build()
            case.write()
            mark_generator(case.name)


if __name__ == "__main__":
    main()
