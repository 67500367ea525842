# ------------------------------------------------------------------------------
# scene.py            Test images and commands that place craters
# ------------------------------------------------------------------------------

import math
from dataclasses import dataclass

import numpy as np

from cdm_model import (DEFAULT_CONFIG, FRAME_ROWS, Command, Crater, Pose, frame_constants,
                       project)

SIZE = FRAME_ROWS

# ------------------------------------------------------------------------------
# Poses
# ------------------------------------------------------------------------------

def rotation_q22(roll, pitch, yaw):
    """Tile-to-camera rotation looking down, tilted by small angles (degrees)."""
    r, p, y = (math.radians(angle) for angle in (roll, pitch, yaw))
    about_x = np.array([[1, 0, 0], [0, math.cos(r), -math.sin(r)], [0, math.sin(r), math.cos(r)]])
    about_y = np.array([[math.cos(p), 0, math.sin(p)], [0, 1, 0], [-math.sin(p), 0, math.cos(p)]])
    about_z = np.array([[math.cos(y), -math.sin(y), 0], [math.sin(y), math.cos(y), 0], [0, 0, 1]])
    nadir = np.diag([1.0, -1.0, -1.0])
    matrix = about_z @ about_y @ about_x @ nadir
    return tuple(int(round(value * (1 << 22))) for value in matrix.flatten())


def make_pose(roll, pitch, yaw, position, sxx=64, sxy=0, syy=64):
    return Pose(rotation_q22(roll, pitch, yaw), tuple(position), sxx, sxy, syy)


# ------------------------------------------------------------------------------
# Background texture
# ------------------------------------------------------------------------------

def smooth_noise(rng, scale):
    noise = rng.standard_normal((SIZE, SIZE))
    freq = np.fft.fftfreq(SIZE)
    fy, fx = np.meshgrid(freq, freq, indexing="ij")
    kernel = np.exp(-2 * (math.pi * scale) ** 2 * (fx ** 2 + fy ** 2))
    field = np.real(np.fft.ifft2(np.fft.fft2(noise) * kernel))
    return field / field.std()


def background(seed, mean=104.0, relief=9.0, grain=2.5):
    rng = np.random.default_rng(seed)
    image = np.full((SIZE, SIZE), mean)
    image += relief * (0.7 * smooth_noise(rng, 24.0) + 0.5 * smooth_noise(rng, 6.0))
    image += grain * rng.standard_normal((SIZE, SIZE))
    return image


# ------------------------------------------------------------------------------
# Crater rims
# ------------------------------------------------------------------------------

SUPERSAMPLE = 4


def draw_rim(image, centre_x, centre_y, radius, constants, sun, contrast, width=0.22):
    """Adds a rim lit from the sun side; centre and radius in pixels."""
    reach = int(math.ceil(1.8 * radius / math.sqrt(max(constants.nz2, 16) / 256.0))) + 2
    x_low, x_high = max(0, int(centre_x) - reach), min(SIZE - 1, int(centre_x) + reach)
    y_low, y_high = max(0, int(centre_y) - reach), min(SIZE - 1, int(centre_y) + reach)
    if x_low > x_high or y_low > y_high:
        return
    steps = (np.arange(SUPERSAMPLE) + 0.5) / SUPERSAMPLE - 0.5
    xs = np.arange(x_low, x_high + 1)[None, :, None, None] + steps[None, None, None, :]
    ys = np.arange(y_low, y_high + 1)[:, None, None, None] + steps[None, None, :, None]
    dx, dy = xs - centre_x, ys - centre_y
    quad = constants.a8 * dx * dx + 2 * constants.b8 * dx * dy + constants.c8 * dy * dy
    rim = max(radius * radius * constants.nz2, 1e-6)
    rho = np.sqrt(np.maximum(quad, 0) / rim)
    length = np.hypot(dx, dy) + 1e-9
    sun_length = math.hypot(*sun)
    shade = (sun[0] * dx + sun[1] * dy) / (length * sun_length)
    value = contrast * shade * np.exp(-((rho - 1.0) / width) ** 2)
    image[y_low:y_high + 1, x_low:x_high + 1] += value.mean(axis=(2, 3))


# ------------------------------------------------------------------------------
# Scenes
# ------------------------------------------------------------------------------

@dataclass
class Site:
    crater:   Crater
    u:        int                       # prediction, q4
    v:        int
    a:        int
    shift:    tuple                     # drawn centre minus prediction, pixels
    drawn:    bool
    contrast: float


class Scene:
    """An image and the catalog craters whose predictions fall on it."""

    def __init__(self, name, pose, sun, seed, config=DEFAULT_CONFIG, ground=3616):
        self.name = name
        self.pose = pose
        self.sun = sun
        self.seed = seed
        self.config = config
        self.ground = ground
        self.constants = frame_constants(pose.rotation)
        self.sites = []
        self.extra_rims = []
        self.patches = {}
        self.rng = np.random.default_rng(seed + 1000)

    # Inverse projection onto a plane of the tile
    def place(self, u, v, a, z=None):
        config, pose = self.config, self.pose
        z = self.ground if z is None else z
        rotation = np.array(pose.rotation, dtype=float).reshape(3, 3) / (1 << 22)
        ray = np.array([(u - config.cx) / config.focal, (v - config.cy) / config.focal, 1.0])
        direction = rotation.T @ ray
        t = np.array(pose.position, dtype=float)
        scale = (z - t[2]) / direction[2]
        point = t + scale * direction
        depth = scale
        radius = int(round(a * 16 * depth / config.focal))
        return Crater(int(round(point[0])), int(round(point[1])), int(z), max(radius, 0))

    def add(self, u_px, v_px, a, shift=(0.0, 0.0), drawn=True, contrast=None, z=None):
        """Catalog crater predicted near (u_px, v_px), drawn at the prediction plus shift."""
        crater = self.place(u_px * 16, v_px * 16, a, z)
        proj = project(crater, self.pose, self.config)
        if proj.reason != "listed":
            raise ValueError(f"{self.name}: crater at {u_px}, {v_px} is {proj.reason}")
        if contrast is None:
            contrast = float(self.rng.uniform(48, 72))
        site = Site(crater, proj.u, proj.v, proj.a, tuple(shift), drawn, contrast)
        self.sites.append(site)
        return len(self.sites) - 1

    def add_exact(self, crater, shift=(0.0, 0.0), drawn=True, contrast=None):
        """Catalog crater given in tile units, drawn at its prediction plus shift."""
        proj = project(crater, self.pose, self.config)
        if proj.reason != "listed":
            raise ValueError(f"{self.name}: crater is {proj.reason}")
        if contrast is None:
            contrast = float(self.rng.uniform(48, 72))
        self.sites.append(Site(crater, proj.u, proj.v, proj.a, tuple(shift), drawn, contrast))
        return len(self.sites) - 1

    def add_rim(self, x_px, y_px, a, contrast=60.0):
        """A rim in the image with no catalog crater."""
        self.extra_rims.append((x_px, y_px, a, contrast))

    def set_pixel(self, x, y, value):
        """A pixel set after the rims are drawn."""
        self.patches[(x, y)] = value

    def render(self):
        image = background(self.seed)
        for site in self.sites:
            if site.drawn:
                draw_rim(image, site.u / 16 + site.shift[0], site.v / 16 + site.shift[1],
                         site.a / 16, self.constants, self.sun, site.contrast)
        for x_px, y_px, a, contrast in self.extra_rims:
            draw_rim(image, x_px, y_px, a / 16, self.constants, self.sun, contrast)
        image = np.clip(np.rint(image), 0, 255).astype(np.uint8)
        for (x, y), value in self.patches.items():
            image[y, x] = value
        return image

    def command(self, tag, sites, extra=(), extra_first=False, pose=None):
        craters = [self.sites[index].crater for index in sites]
        craters = list(extra) + craters if extra_first else craters + list(extra)
        return Command(tag, pose or self.pose, tuple(craters))


# ------------------------------------------------------------------------------
# Craters that the projector rejects
# ------------------------------------------------------------------------------

def rejected_craters(scene, count, rng, reasons=("outside", "radius", "behind")):
    """Craters of the scene's pose that fail the listing tests, reasons in turn."""
    found = []
    while len(found) < count:
        reason = reasons[len(found) % len(reasons)]
        crater = rejected_crater(scene, reason, rng)
        assert project(crater, scene.pose, scene.config).reason == reason, reason
        found.append(crater)
    return found


def rejected_crater(scene, reason, rng):
    tx, ty, tz = scene.pose.position
    limit = (1 << 23) - 1
    while True:
        if reason == "outside":
            side = rng.integers(4)
            along = rng.uniform(-40, 552)
            away = rng.uniform(-60, 4)
            u_px, v_px = [(away, along), (SIZE - 1 - away, along),
                          (along, away), (along, SIZE - 1 - away)][side]
            crater = scene.place(u_px * 16, v_px * 16, int(rng.integers(40, 110)))
        elif reason == "radius":
            a = int(rng.choice([rng.integers(4, 31), rng.integers(126, 400)]))
            crater = scene.place(rng.uniform(20, 490) * 16, rng.uniform(20, 490) * 16, a)
        elif reason == "behind":
            crater = Crater(int(rng.integers(-limit, limit)), int(rng.integers(-limit, limit)),
                            int(rng.integers(tz + 1, limit)), int(rng.integers(500, 3000)))
        elif reason == "offset_range":
            crater = Crater(-limit - 1 if tx > 0 else limit, int(ty), int(scene.ground), 2000)
        elif reason == "camera_range":
            crater = Crater(int(rng.choice([-limit - 1, limit])), int(rng.choice([-limit - 1, limit])),
                            int(rng.choice([-limit - 1, limit])), 2000)
        else:
            raise ValueError(reason)
        if project(crater, scene.pose, scene.config).reason == reason:
            return crater
