# ------------------------------------------------------------------------------
# gen_cases.py        Writes the testbench cases into tests/cases
# ------------------------------------------------------------------------------

import sys
from collections import Counter
from dataclasses import replace
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

from cdm_model import (DEFAULT_CONFIG, DETECTED, FRAME_ROWS, MISSING,             # noqa: E402
                       Command, Engine, Pose, command_words, local_maxima, product, project,
                       scores, template)
from scene import Scene, make_pose, rejected_craters                       # noqa: E402

ROOT      = Path(__file__).resolve().parent.parent
CASES     = ROOT / "tests" / "cases"
GENERATOR = "model/gen_cases.py"
FULL      = FRAME_ROWS

# ------------------------------------------------------------------------------
# Configurations
# ------------------------------------------------------------------------------

WORK_A = replace(DEFAULT_CONFIG, sun_x=2, sun_y=1, tol_shift=6, min_support=12, reserved=0x15A5A5A)
WORK_B = replace(WORK_A, focal=8320, cx=4104, cy=4064)
WEST   = replace(DEFAULT_CONFIG, sun_x=-1, min_score=384)
LOOSE  = replace(WORK_A, min_support=3, gate=6144)
ORDER  = replace(DEFAULT_CONFIG, sun_x=1, sun_y=-1, peak_ratio=13, gate=3072, nn_ratio=10,
                 min_support=3)
LIMITS = replace(DEFAULT_CONFIG, sun_x=1, sun_y=1, peak_ratio=11, gate=384, tol_shift=0,
                 min_support=1)

POSITION = (1234567, -2345678, 20000)

# ------------------------------------------------------------------------------
# Scene helpers
# ------------------------------------------------------------------------------

def scatter(rng, count, spacing, taken=(), low=14.0, high=497.0):
    points = [np.asarray(point, dtype=float) for point in taken]
    fresh = []
    while len(fresh) < count:
        point = rng.uniform(low, high, 2)
        if all(np.hypot(*(point - other)) >= spacing for other in points):
            points.append(point)
            fresh.append(point)
    return fresh


def field_scene(name, pose, config, seed, regular, outliers=4, twins=3, blanks=3, extra=(),
                ground=3616):
    """Open field: mostly good craters, some displaced, twin predictions and missing rims."""
    rng = np.random.default_rng(seed)
    scene = Scene(name, pose, (2, 1), seed, config, ground)
    kinds = {}
    drift = np.array([0.7, -0.4])
    reserved = [(u, v) for u, v, _ in extra]
    for u, v, a in extra:
        kinds[scene.add(u, v, a, shift=tuple(drift))] = "deep"
    for point in scatter(rng, regular + outliers + twins + blanks, 40.0, reserved):
        a = int(rng.integers(36, 112))
        group = len([k for k in kinds.values() if k != "deep"])
        if group < outliers:
            angle = rng.uniform(0, 2 * np.pi)
            shift = drift + 6.0 * np.array([np.cos(angle), np.sin(angle)])
            kinds[scene.add(*point, a, shift=tuple(shift))] = "outlier"
        elif group < outliers + 2 * twins:
            kinds[scene.add(point[0] - 3, point[1], a, shift=(3.0, 0.0))] = "twin"
            kinds[scene.add(point[0] + 3, point[1], a, drawn=False)] = "twin"
        elif group < outliers + 2 * twins + blanks:
            kinds[scene.add(*point, a, drawn=False)] = "blank"
        else:
            shift = drift + rng.normal(0, 0.5, 2)
            kinds[scene.add(*point, a, shift=tuple(shift))] = "good"
    return scene, kinds


def figure_scene():
    """64 predictions in one band at y0 = 0, every other one drawn."""
    scene = Scene("figure", make_pose(2, -3, 5, POSITION), (2, 1), 31, WORK_A)
    for n, u in enumerate(np.linspace(8.0, 502.0, 64)):
        scene.add(u, 11.0, 40, shift=(0.3, 0.2), drawn=n % 2 == 0)
    return scene


def west_scene():
    rng = np.random.default_rng(41)
    scene = Scene("west", make_pose(0, 4, 0, POSITION), (-1, 0), 41, WEST)
    for point in scatter(rng, 30, 50.0):
        scene.add(*point, int(rng.integers(40, 110)), shift=(-0.5, 0.6))
    return scene


def order_scene():
    """Windows 8 rows apart at y0 = 7 mod 8, every template row distinct."""
    rng = np.random.default_rng(51)
    scene = Scene("order", make_pose(25, 45, 0, POSITION), (1, -1), 51, ORDER)
    columns = (70.0, 190.0, 310.0, 430.0)
    sizes = [a for a in range(109, 124) if a != 118]
    sites = []
    for k in range(60):
        y0 = 479 - 8 * k
        places = [columns[k % 4] + rng.uniform(-20, 20)]
        if k in (10, 25, 40, 55):
            places.append(columns[k % 4] + 60.0)
        for x in places:
            a = int(rng.choice(sizes))
            crater = exact_radius(scene, scene.place(16 * x, 16 * (y0 + 15.0), a), a)
            sites.append(scene.add_exact(crater, shift=tuple(rng.normal(0, 0.4, 2))))
    return scene, sites


def edge_scene():
    """Corners, edges, extreme radii, sub-word offsets and a crater between positions."""
    rng = np.random.default_rng(61)
    scene = Scene("edges", make_pose(-12, 8, -60, POSITION), (1, 0), 61, DEFAULT_CONFIG)
    kinds = {}
    inward = 2.0
    for u, v in ((120, 120), (8040, 120), (120, 8056), (8040, 8056),
                 (120, 4000), (8040, 4100), (4000, 120), (4100, 8056)):
        shift = (inward if u == 120 else -inward if u == 8040 else 0.0,
                 inward if v == 120 else -inward if v == 8056 else 0.0)
        kinds[scene.add_exact(exact_crater(scene, u, v, 48), shift=shift)] = "edge"

    # Small rims have few taps, so they are drawn brighter to pass min_score
    for u, v, a in ((1500, 1800, 32), (6200, 2400, 32), (2600, 6500, 124), (5600, 5200, 124)):
        contrast = 120.0 if a == 32 else None
        kinds[scene.add_exact(exact_crater(scene, u, v, a), contrast=contrast)] = "radius"

    # Prediction at (u - 208) mod 64 = 0, 21, 42, 63, drawn 5 px left and right
    rows = (1400, 2600, 3800, 5000)
    for n, offset in enumerate((0, 21, 42, 63)):
        for m, direction in enumerate((-5.0, 5.0)):
            u = 64 * (20 + 40 * m + 4 * n) + 208 + offset
            kinds[scene.add_exact(exact_crater(scene, u, rows[n], 56), shift=(direction, 0.0))] = "reach"
    for direction, u in ((-5.0, 3300), (5.0, 4700)):
        kinds[scene.add_exact(exact_crater(scene, u, 6900, 56), shift=(0.0, direction))] = "reach"

    # Drawn centres halfway between two tested positions
    for u, v, axis in ((2200, 3100, 0), (5900, 3600, 1)):
        site = scene.add_exact(exact_crater(scene, u, v, 64))
        proj = scene.sites[site]
        xw, y0 = (proj.u - 208) >> 6, (proj.v - 232) >> 4
        centre_x = (64 * xw + 120 + 16 * 7) / 16 + (0.5 if axis == 0 else 0.0)
        centre_y = (16 * y0 + 120 + 16 * 7) / 16 + (0.5 if axis == 1 else 0.0)
        scene.sites[site] = replace(proj, shift=(centre_x - proj.u / 16, centre_y - proj.v / 16))
        kinds[site] = "midway"

    taken = [(s.u / 16, s.v / 16) for s in scene.sites]
    for point in scatter(rng, 64 - len(scene.sites), 36.0, taken, 24.0, 488.0):
        kinds[scene.add(*point, int(rng.integers(36, 112)), shift=tuple(rng.normal(0, 0.6, 2)))] = "fill"
    return scene, kinds


def limits_scene():
    """Ratio test and fit at their limits, near ties, errors along and across a correlated covariance."""
    pose = make_pose(6, -10, 15, POSITION, sxx=600, sxy=500, syy=600)
    scene = Scene("limits", pose, (1, 1), 71, LIMITS)
    kinds = {}

    # Undrawn crater close to the camera on the left window limit
    kinds[scene.add_exact(near_crater(scene, 200, 64), drawn=False)] = "near"

    # Main rim and a weaker rim 7 px away, whose peak is tuned below
    for x in (60, 105, 150, 195):
        kinds[scene.add(x, 17, 64, shift=(-3.0, -3.0), contrast=70.0)] = "ratio"
        scene.add_rim(x + 4.0, 21.0, 64, contrast=50.0)

    # Two predictions 1/16 px apart, the later one nearer to the rim
    for x in (245, 295, 345):
        proj = project(scene.place(16 * x, 16 * 17, 64), scene.pose, scene.config)
        kinds[scene.add_exact(exact_crater(scene, proj.u, proj.v, 64), shift=(2.0, 1.5))] = "tie"
        kinds[scene.add_exact(exact_crater(scene, proj.u + 1, proj.v, 64), drawn=False)] = "tie_near"

    # Rims displaced along and across the correlated covariance
    for x, shift in ((60, (5.0, 5.0)), (140, (5.0, -5.0)), (340, (5.0, 5.0)), (440, (5.0, -5.0))):
        kinds[scene.add(x, 48, 64, shift=shift)] = "along" if shift[0] == shift[1] else "across"

    # Rim for the subpixel fit
    fit = scene.add(240, 48, 64, shift=(0.3, 0.2))
    kinds[fit] = "fit"

    # Last passing and first failing second peak, each with best >> 4 odd and even
    image = scene.render().astype(np.int64)
    ratio_sites = [index for index, kind in kinds.items() if kind == "ratio"]
    for site, (failing, bit) in zip(ratio_sites, ((0, 0), (0, 1), (1, 0), (1, 1))):
        tune_second_peak(scene, image, site, failing, bit)

    # Scores right of and below best equal to it, so the fit gives +8 on both axes
    tune_fit(scene, image, fit)
    return scene, kinds


def window_grid(scene, image, site):
    proj = scene.sites[site]
    xw, y0 = (proj.u - 208) >> 6, (proj.v - 232) >> 4
    taps = template(proj.a, scene.constants, scene.config.sun_x, scene.config.sun_y)
    return 4 * xw, y0, taps, scores(image, xw, y0, taps)


def peaks_of(grid):
    first = int(np.argmax(grid))
    best_at = (first % 16, first // 16)
    others = [(int(grid[py, px]), (px, py)) for px, py in local_maxima(grid) if (px, py) != best_at]
    return int(grid[best_at[1], best_at[0]]), best_at, *max(others)


def nudge(scene, image, site, rng, moved, amount, kept):
    """Changes one pixel so that the score at moved changes by amount and those at kept do not."""
    x0, y0, taps, _ = window_grid(scene, image, site)

    def tap(x, y, at):
        i, j = x - x0 - at[0], y - y0 - at[1]
        return int(taps[j, i]) if 0 <= i < 16 and 0 <= j < 16 else 0

    pixels = [(x, y) for y in range(y0, y0 + 31) for x in range(x0, x0 + 31)
              if tap(x, y, moved) != 0 and all(tap(x, y, at) == 0 for at in kept)]
    x, y = pixels[rng.integers(len(pixels))]
    image[y, x] = np.clip(image[y, x] + tap(x, y, moved) * amount, 0, 255)
    scene.set_pixel(x, y, int(image[y, x]))


def tune_second_peak(scene, image, site, failing, bit):
    """Moves pixels until 16 second is just within (or just beyond) peak_ratio x best."""
    rng = np.random.default_rng(site)
    for _ in range(200):
        best, best_at, second, second_at = peaks_of(window_grid(scene, image, site)[3])
        target = (scene.config.peak_ratio * best) // 16 + failing
        if (best >> 4) & 1 != bit:
            nudge(scene, image, site, rng, best_at, 16, [second_at])
        elif second != target:
            nudge(scene, image, site, rng, second_at, target - second, [best_at])
        else:
            return
    raise ValueError(f"second peak of site {site} not tuned")


def tune_fit(scene, image, site):
    """Moves pixels until the scores right of and below best equal it, with second well below."""
    rng = np.random.default_rng(site)
    for _ in range(200):
        grid = window_grid(scene, image, site)[3]
        best, (bx, by), second, second_at = peaks_of(grid)
        right, below = (bx + 1, by), (bx, by + 1)
        limit = (scene.config.peak_ratio * best) // 16 - 64
        if grid[by, bx + 1] != best:
            nudge(scene, image, site, rng, right, best - int(grid[by, bx + 1]), [(bx, by), below])
        elif grid[by + 1, bx] != best:
            nudge(scene, image, site, rng, below, best - int(grid[by + 1, bx]), [(bx, by), right])
        elif second > limit:
            nudge(scene, image, site, rng, second_at, limit - second, [(bx, by), right, below])
        else:
            return
    raise ValueError(f"fit of site {site} not tuned")


def camera_coordinates(crater, pose):
    offset = [c - t for c, t in zip((crater.x, crater.y, crater.z), pose.position)]
    return [sum(product(pose.rotation[3 * row + k], offset[k]) for k in range(3)) >> 22
            for row in range(3)]


def near_crater(scene, v, a, depth=1500):
    """Crater close to the camera predicted at u = 120, which g + 1 would move to 119."""
    # With zc at most 2048 the low dividend bits of g reach the quotient
    config, pose = scene.config, scene.pose
    start = scene.place(120, v, a, pose.position[2] - depth)
    for dz in range(-40, 40):
        for dx in range(-15, 16):
            for dy in range(-15, 16):
                crater = replace(start, x=start.x + dx, y=start.y + dy, z=start.z + dz)
                proj = project(crater, pose, config)
                if proj.reason != "listed" or proj.u != 120:
                    continue
                xc, _, zc = camera_coordinates(crater, pose)
                g = (config.focal << 20) // zc
                if 1024 < zc <= 2048 and config.cx + (product(g + 1, xc) >> 20) < 120:
                    return crater
    raise ValueError(f"no crater near the camera at v = {v}")


def exact_crater(scene, u, v, a):
    """Crater whose prediction is exactly (u, v, a) in q4."""
    crater = scene.place(u, v, a)
    for radius in range(1, 12):
        for step_x in range(-radius, radius + 1):
            for step_y in range(-radius, radius + 1):
                trial = replace(crater, x=crater.x + step_x, y=crater.y + step_y)
                proj = project(trial, scene.pose, scene.config)
                if proj.u == u and proj.v == v:
                    return exact_radius(scene, trial, a)
    raise ValueError(f"no crater at {u}, {v}")


def exact_radius(scene, crater, a):
    for r in range(max(crater.r - 40, 1), crater.r + 40):
        proj = project(replace(crater, r=r), scene.pose, scene.config)
        if proj.a == a:
            return replace(crater, r=r)
    raise ValueError(f"no radius for a = {a}")


def boundary_craters(scene):
    """Craters just outside the tested centres, and at the radius limits."""
    craters = [exact_crater(scene, u, v, 48) for u, v in ((119, 4000), (8041, 4000), (4000, 119),
                                                          (4000, 8057))]
    for a in (31, 125):
        crater = scene.place(4000, 4000, a)
        for r in range(crater.r - 40, crater.r + 40):
            if project(replace(crater, r=r), scene.pose, scene.config).a == a:
                craters.append(replace(crater, r=r))
                break
    for crater in craters:
        assert project(crater, scene.pose, scene.config).reason != "listed"
    return craters


def check_limits(result, kinds):
    """The limits frame hits each limit that its scene was built for."""
    config = LIMITS
    windows = result.listing.windows
    require(len(windows) == len(kinds) and MISSING not in result.outcomes, "limits windows all run")
    sides = []
    for window, detection, match in zip(windows, result.detections, result.matches):
        kind = kinds[window.crater]
        if kind == "near":
            require(window.u == 120, "crater near the camera on the window limit")
        elif kind == "ratio":
            margin = config.peak_ratio * detection.best - 16 * detection.second
            require(-16 <= margin < 16, "second peak at the ratio limit")
            sides.append((margin >= 0, (detection.best >> 4) & 1))
            require((detection.status == DETECTED) == (margin >= 0), "ratio test at its limit")
        elif kind in ("tie", "tie_near"):
            require(detection.status == DETECTED, "near tie detected")
            require(kinds[windows[match.nearest].crater] == "tie_near"
                    and 0 < match.d2_second - match.d2_best <= 4, "later prediction nearer by 1 to 4")
        elif kind == "fit":
            require(detection.status == DETECTED and detection.xr % 16 == 0 and detection.yr % 16 == 0,
                    "fit of +8 on both axes")
        else:
            require(detection.status == DETECTED and match.tentative == (kind == "along"),
                    "gate decided by the sign of the cross term")
    require(sorted(sides) == [(False, 0), (False, 1), (True, 0), (True, 1)], "ratio limit on both sides")


# ------------------------------------------------------------------------------
# Case writer
# ------------------------------------------------------------------------------

class Case:
    def __init__(self, name, images):
        self.name = name
        self.images = images
        self.engine = Engine()
        self.lines = [f"case {name}"]
        self.notes = []

    def emit(self, *tokens):
        self.lines.append(" ".join(str(token) for token in tokens))

    def cfg(self, config):
        self.engine.configure(config)
        self.emit("cfg", f"{config.pack():032x}")

    def cmd(self, words):
        self.engine.command(words)
        self.emit("cmd", f"{len(words):x}")
        for last, word in words:
            self.emit("w", last, f"{word:08x}")

    def frame(self, image, rows=FULL, mod="none", row=0, arg=0, lost=False):
        if lost:
            self.engine.lose_frame()
            self.emit("frame", image, f"{rows:x}", mod, f"{row:x}", f"{arg:x}")
            return None
        result = self.engine.frame(self.images[image], rows, mod, row, arg)
        self.emit("expect", f"{len(result.records):x}")
        for record in result.records:
            self.emit("r", f"{record:016x}")
        self.emit("frame", image, f"{rows:x}", mod, f"{row:x}", f"{arg:x}")
        self.notes.append((image, rows, mod, result))
        return result

    def drain(self):
        self.emit("drain")

    def status(self, mask=(1 << 128) - 1):
        self.emit("status", f"{self.engine.status():032x}", f"{mask:032x}")

    def reset(self, which, cycles):
        if which in ("core", "both"):
            self.engine.reset_core()
        if which in ("ring", "both"):
            self.engine.reset_ring()
        self.emit("reset", which, f"{cycles:x}")

    def forget(self):
        self.emit("forget")

    def idle(self, cycles):
        self.emit("idle", f"{cycles:x}")

    def backpressure(self, percent, cycles):
        self.emit("backpressure", f"{percent:x}", f"{cycles:x}")

    def figure_start(self, y0):
        self.emit("figure_start", f"{y0:x}")

    def figure_stop(self):
        self.emit("figure_stop")

    def write(self):
        (CASES / f"{self.name}.evt").write_text("\n".join(self.lines) + "\n")

    def summary(self):
        lines = []
        for image, rows, mod, result in self.notes:
            count = Counter(result.outcomes or [])
            listed = len(result.listing.windows) if result.listing else 0
            lines.append(f"{self.name:12s} {image:8s} rows {rows:3d} {mod:5s} stale {int(result.stale)} "
                         f"short {int(result.short)} listed {listed:2d} matched {count[0]:2d} "
                         f"rejected {count[1]:2d} none {count[2]:2d} missing {count[3]:2d}")
        return lines


def require(condition, text):
    if not condition:
        raise AssertionError(f"case intent not met: {text}")


def write_image(name, image):
    words = (image[:, 0::4].astype(np.uint32)
             | image[:, 1::4].astype(np.uint32) << 8
             | image[:, 2::4].astype(np.uint32) << 16
             | image[:, 3::4].astype(np.uint32) << 24)
    text = "\n".join(f"{word:08x}" for word in words.flatten())
    (CASES / f"{name}.img").write_text(f"// generated by {GENERATOR}\n{text}\n")


def partial_words(command, keep):
    """The first words of a command, with no tlast."""
    return [(0, word) for _, word in command_words(command)[:keep]]


def early_words(command, keep):
    words = [(0, word) for _, word in command_words(command)[:keep]]
    words[-1] = (1, words[-1][1])
    return words


# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------

def main():
    CASES.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(7)

    pose_a = make_pose(10, -15, 30, POSITION)
    pose_b = make_pose(-20, 12, -50, (-3456789, 765432, -12000), sxx=96, sxy=-20, syy=48)
    field_a, kinds_a = field_scene("field_a", pose_a, WORK_A, 101, 58,
                                   extra=((150.0, 496.0, 70), (330.0, 415.0, 90)))
    field_b, kinds_b = field_scene("field_b", pose_b, WORK_B, 202, 56, ground=-28384)
    figure = figure_scene()
    west = west_scene()
    order, order_sites = order_scene()
    edges, kinds_e = edge_scene()
    limits, kinds_l = limits_scene()

    scenes = (field_a, field_b, figure, west, order, edges, limits)
    images = {scene.name: scene.render() for scene in scenes}
    for name, image in images.items():
        write_image(name, image)

    def sites_of(kinds, *wanted):
        return [index for index, kind in kinds.items() if kind in wanted]

    good_a = sites_of(kinds_a, "good")
    mixed_a = sites_of(kinds_a, "good", "outlier", "twin", "blank")
    deep_a = sites_of(kinds_a, "deep")
    all_b = sites_of(kinds_b, "good", "outlier", "twin", "blank")

    def pick(indices, count, seed, besides=()):
        pool = [index for index in indices if index not in besides]
        chosen = np.random.default_rng(seed).choice(pool, count, replace=False)
        return [int(index) for index in chosen]

    def pick_two(first, first_count, second, second_count, seed):
        chosen = pick(first, first_count, seed)
        return chosen + pick(second, second_count, seed + 100, chosen)

    def y0_of(scene, index):
        return (scene.sites[index].v - 232) >> 4

    cases = []

    # workload
    case = Case("workload", images)
    case.cfg(WORK_A)
    outside_a = rejected_craters(field_a, 60, rng)
    case.cmd(command_words(field_a.command(0x11, mixed_a[:40] + deep_a + mixed_a[40:66],
                                           outside_a, extra_first=True), filler=0x5A, reserved=0x7ABC))
    result = case.frame("field_a")
    require(len(result.listing.windows) == 64 and result.listing.list_full == 4, "workload list full")
    require(set(result.outcomes) == {0, 1, 2}, "workload outcomes")
    case.cfg(WORK_B)
    outside_b = rejected_craters(field_b, 62, rng)
    craters_b = [field_b.sites[index].crater for index in all_b]
    mixed = []
    for n in range(128):
        source = craters_b if (n % 2 == 0 and craters_b) or not outside_b else outside_b
        mixed.append(source.pop(0))
    case.cmd(command_words(Command(0x12, field_b.pose, tuple(mixed))))
    case.frame("field_b")
    case.cfg(WORK_A)
    outside_f = rejected_craters(figure, 64, rng)
    case.cmd(command_words(figure.command(0x13, range(64), outside_f)))
    case.figure_start(0)
    result = case.frame("figure")
    require({window.y0 for window in result.listing.windows} == {0}, "figure batch at y0 = 0")
    require(len(result.listing.windows) == 64, "figure batch of 64")
    case.figure_stop()
    case.drain()
    case.status()
    cases.append(case)

    # idle
    case = Case("idle", images)
    case.cfg(DEFAULT_CONFIG)
    case.status()
    case.idle(20000)
    case.cmd(command_words(field_a.command(0x21, pick(good_a, 8, 1))))
    case.frame("field_a", mod="gap", arg=2)
    case.drain()
    case.status()
    cases.append(case)

    # reset_core
    case = Case("reset_core", images)
    case.cfg(WORK_A)
    case.cmd(command_words(field_a.command(0x31, pick(mixed_a, 40, 2))))
    case.frame("field_a", rows=0x100, lost=True)
    case.cmd(partial_words(field_a.command(0x32, pick(good_a, 12, 3)), 21))
    case.forget()
    case.reset("core", 16)
    stray = [(0, 0x00012345), (1, 0x7FFFFFFF), (0, 0x00000000)]
    case.cmd(stray + command_words(field_a.command(0x33, pick(mixed_a, 30, 4))))
    case.frame("field_a")
    case.drain()
    case.status()
    cases.append(case)

    # reset_ring
    case = Case("reset_ring", images)
    case.cfg(WEST)
    case.cmd(command_words(west.command(0x41, range(len(west.sites)))))
    case.frame("west")
    case.reset("ring", 4)
    case.drain()
    case.status()
    case.cfg(WORK_A)
    case.reset("ring", 4)
    case.status()
    case.cmd(command_words(field_a.command(0x42, pick(mixed_a, 32, 5))))
    case.frame("field_a")
    case.drain()
    case.status()
    cases.append(case)

    # reset_both
    shallow_a = [index for index in mixed_a if y0_of(field_a, index) <= 90]
    case = Case("reset_both", images)
    case.cfg(WORK_A)
    case.cmd(command_words(field_a.command(0x51, pick(mixed_a, 20, 6))))
    case.frame("field_a", rows=0x50, lost=True)
    case.forget()
    case.reset("both", 6)
    case.status()
    case.cmd(command_words(field_a.command(0x52, pick_two(shallow_a, 12, good_a, 6, 7))))
    case.frame("field_a", rows=0x79, mod="short", row=0x78, arg=0x40)
    case.drain()
    case.reset("core", 16)
    case.status()
    case.reset("ring", 4)
    case.status()
    case.cfg(LOOSE)
    case.cmd(command_words(field_a.command(0x53, pick_two(shallow_a, 12, good_a, 6, 9))))
    case.frame("field_a", rows=0x79, mod="short", row=0x78, arg=0x40)
    case.drain()
    case.status()
    cases.append(case)

    # malformed
    case = Case("malformed", images)
    case.cfg(WORK_A)
    case.cmd(command_words(field_a.command(0x61, pick_two(shallow_a, 8, mixed_a, 16, 11))))
    case.frame("field_a", rows=0x3D, mod="short", row=0x3C, arg=0x50)
    case.cmd(command_words(field_a.command(0x62, pick_two(shallow_a, 8, mixed_a, 16, 13))))
    case.frame("field_a", rows=0x4B, mod="long", row=0x4A, arg=0x20)
    case.cmd(command_words(Command(0x60, pose_a)))
    case.cmd(command_words(field_a.command(0x63, deep_a + pick(mixed_a, 30, 15))))
    result = case.frame("field_a", rows=0x1FF)
    missing = {window.y0 for window, detection in zip(result.listing.windows, result.detections)
               if detection.status == 2}
    require(missing == {481}, "511 rows retire only the window at y0 = 481")
    case.cmd(command_words(field_a.command(0x64, deep_a + pick(mixed_a, 30, 16))))
    case.frame("field_a", rows=0x12C)
    oversize = command_words(field_a.command(0x65, pick(good_a, 4, 17)), count=0x81)[:9]
    case.cmd(oversize[:-1] + [(1, oversize[-1][1])])
    interrupted = partial_words(field_a.command(0x66, pick(good_a, 5, 18)), 13)
    case.cmd(interrupted + command_words(field_a.command(0x67, pick(good_a, 8, 19))))
    case.cmd(early_words(field_a.command(0x68, pick(good_a, 8, 20)), 27))
    case.frame("field_b")
    case.cmd(command_words(field_a.command(0x69, pick(mixed_a, 40, 21))))
    shallow_b = [index for index in all_b if y0_of(field_b, index) <= 60]
    case.cmd(command_words(field_b.command(0x6A, shallow_b + pick(all_b, 20, 22, shallow_b))))
    case.cfg(WORK_B)
    case.frame("field_b", rows=0x61, mod="short", row=0x60, arg=0x08)
    case.cfg(WORK_A)
    case.cmd(command_words(field_a.command(0x6B, pick(mixed_a, 40, 23))))
    case.frame("field_a")
    case.drain()
    case.status()
    cases.append(case)

    # backpressure
    case = Case("backpressure", images)
    case.cfg(WORK_A)
    case.cmd(command_words(field_a.command(0x71, mixed_a[:64])))
    case.frame("field_a")
    case.backpressure(90, 0x400)
    wide = Pose(pose_a.rotation, pose_a.position, 0, 500, 0)
    case.cmd(command_words(field_a.command(0x72, mixed_a[::-1] + deep_a, pose=wide)))
    case.frame("field_a")
    case.drain()
    case.backpressure(0, 0)
    case.status()
    cases.append(case)

    # edges
    case = Case("edges", images)
    case.cfg(DEFAULT_CONFIG)
    reasons = ("outside", "radius", "behind", "offset_range", "camera_range")
    rejected = boundary_craters(edges) + rejected_craters(edges, 122, rng, reasons)
    case.cmd(command_words(Command(0x81, edges.pose, tuple(rejected))))
    case.frame("edges", rows=0x80)
    over = [edges.sites[0].crater]
    case.cmd(command_words(edges.command(0x82, range(64), over)))
    result = case.frame("edges")
    for window, detection in zip(result.listing.windows, result.detections):
        if kinds_e[window.crater] in ("reach", "midway", "radius"):
            require(detection.status == 0, f"{kinds_e[window.crater]} crater {window.crater} detected")
    require(result.listing.list_full == 1, "one crater over the list limit")
    case.drain()
    case.status()
    case.cfg(LIMITS)
    case.cmd(command_words(limits.command(0x83, range(len(limits.sites)))))
    result = case.frame("limits", rows=0x42, mod="short", row=0x41, arg=0x10)
    check_limits(result, kinds_l)
    case.drain()
    case.status()
    cases.append(case)

    # order
    case = Case("order", images)
    case.cfg(ORDER)
    outside_o = rejected_craters(order, 64, rng)
    case.cmd(command_words(order.command(0x91, order_sites, outside_o, extra_first=True)))
    result = case.frame("order")
    heights = [window.y0 for window in result.listing.windows]
    require(len(heights) == 64 and heights == sorted(heights, reverse=True), "descending y0")
    require(all(y0 % 8 == 7 for y0 in heights), "y0 = 7 mod 8")
    require(all(len({tuple(row) for row in template(window.a, result.constants, ORDER.sun_x, ORDER.sun_y)})
                == 16 for window in result.listing.windows), "template rows all differ")
    case.cfg(WORK_A)
    case.cmd(command_words(figure.command(0x92, range(64))))
    result = case.frame("figure", rows=0x20, mod="short", row=0x1F, arg=0x10)
    require(MISSING not in result.outcomes, "all 64 windows run above a bad row 31")

    # list_full saturates over four frames whose windows all retire, then an empty command
    case.backpressure(60, 6)
    for tag in range(0x93, 0x97):
        case.cmd(command_words(figure.command(tag, list(range(64)) * 2)))
        result = case.frame("figure", rows=1, mod="short", row=0, arg=0x10)
        require(result.listing.list_full == 64 and set(result.outcomes) == {MISSING}, "64 over the list")
    case.cmd(command_words(Command(0x97, figure.pose)))
    case.frame("figure", rows=1, mod="short", row=0, arg=0x10)

    # A covariance close to singular saturates Wxy upwards
    tight = Pose(figure.pose.rotation, figure.pose.position, 600, -690, 600)
    case.cmd(command_words(figure.command(0x98, (0, 2, 4, 6), pose=tight)))
    result = case.frame("figure", rows=0x20, mod="short", row=0x1F, arg=0x10)
    require(all(window.wxy == 32767 for window in result.listing.windows), "Wxy saturated")
    require(all(match.tentative for match in result.matches), "tentative with a saturated Wxy")
    case.drain()
    case.backpressure(0, 0)
    case.status()
    cases.append(case)

    # stale_start
    # The bench runs this case after both resets at their minimum lengths, so the one-beat frame meets
    # registers that no reset has cleared and that no earlier frame has loaded.
    case = Case("stale_start", images)
    result = case.frame("figure", rows=1, mod="short", row=0, arg=1)
    require(result.stale and result.short and result.records == [0xF << 60], "stale one-beat frame")
    case.cfg(LOOSE)
    case.cmd(command_words(figure.command(0xA1, (0, 9, 16, 25, 32, 41, 48, 57))))
    result = case.frame("figure", rows=0x20, mod="short", row=0x1F, arg=0x10)
    require(set(result.outcomes) == {0, 1, 2}, "stale_start outcomes")
    case.drain()
    case.status()
    cases.append(case)

    summary = []
    for case in cases:
        case.write()
        summary += case.summary()
    build = ROOT / "build" / "model"
    build.mkdir(parents=True, exist_ok=True)
    (build / "summary.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(summary))


if __name__ == "__main__":
    main()
