# ------------------------------------------------------------------------------
# test_model.py       Hand-worked checks of the reference model
# ------------------------------------------------------------------------------

import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

from cdm_model import (DEFAULT_CONFIG, DETECTED, NO_DETECT, CommandReceiver, Command,  # noqa: E402
                       Config, Crater, FrameConstants, Pose, command_words, consistent,
                       frame_constants, list_windows, peak, product, project, subpixel,
                       template, window_words)

IDENTITY = (1 << 22, 0, 0, 0, 1 << 22, 0, 0, 0, 1 << 22)
NADIR    = FrameConstants(a8=256, b8=0, c8=256, nz2=256)


def rows_of(taps):
    return ["".join({1: "+", -1: "-", 0: "."}[int(tap)] for tap in row) for row in taps]


# ------------------------------------------------------------------------------
# Template
# ------------------------------------------------------------------------------

def test_template_of_round_crater():
    # a = 64 gives K = 16384, so the annulus is 32 <= dx^2 + dy^2 <= 96 in half pixels
    rows = rows_of(template(64, NADIR, 1, 0))
    assert rows[0] == "................"
    assert rows[4] == ".....---+++....."
    assert rows[7] == "...--......++..."
    assert rows[8] == "...--......++..."
    assert rows[15] == "................"


def test_template_sun_from_below():
    # sun (0, 1): the lower half of the annulus is +1, ties on dy = 0 cannot occur
    rows = rows_of(template(64, NADIR, 0, 1))
    assert rows[4] == ".....------....."
    assert rows[11] == ".....++++++....."


# ------------------------------------------------------------------------------
# Projection and listing
# ------------------------------------------------------------------------------

def test_frame_constants_of_identity():
    assert frame_constants(IDENTITY) == NADIR


def test_projection_with_identity_rotation():
    # g = (8192 << 20) / 8192 = 2^20, so u = cx + dX and a = r / 16
    pose = Pose(IDENTITY, (0, 0, 0))
    proj = project(Crater(100, -50, 8192, 1024), pose, DEFAULT_CONFIG)
    assert (proj.reason, proj.u, proj.v, proj.a) == ("listed", 4188, 4038, 64)
    assert (proj.xw, proj.y0) == (62, 237)

    # s = 256, det = 65536, inv = 2^19, W = 256 * 2^19 >> 15 = 4096
    window = list_windows(Command(5, pose, (Crater(100, -50, 8192, 1024),)), DEFAULT_CONFIG).windows[0]
    assert (window.wxx, window.wxy, window.wyy) == (4096, 0, 4096)
    assert window_words(window) == [62 | 237 << 7 | 64 << 16, 0, 4188 | 4038 << 13, 4096 | 4096 << 16]


def test_projection_rejections():
    pose = Pose(IDENTITY, (0, 0, 0))
    assert project(Crater(0, 0, 255, 1024), pose, DEFAULT_CONFIG).reason == "behind"
    assert project(Crater(0, 0, 8192, 496), pose, DEFAULT_CONFIG).reason == "radius"
    assert project(Crater(-3969, 0, 8192, 1024), pose, DEFAULT_CONFIG).reason == "outside"
    assert project(Crater(-3968, 0, 8192, 1024), pose, DEFAULT_CONFIG).reason == "listed"
    wide = Pose(IDENTITY, (0, 0, 0), 0, 300, 0)
    assert project(Crater(0, 0, 8192, 1024), wide, DEFAULT_CONFIG).reason == "determinant"


def test_product_limit():
    assert product(-(1 << 23), (1 << 23) - 1) == -(1 << 23) * ((1 << 23) - 1)
    with pytest.raises(OverflowError):
        product(1 << 23, 1)


# ------------------------------------------------------------------------------
# Peak
# ------------------------------------------------------------------------------

def symmetric_pair():
    grid = np.zeros((16, 16), dtype=np.int64)
    grid[7, 4:8] = (600, 1000, 1000, 600)
    grid[6, 5] = grid[8, 5] = 500
    grid[3, 12] = 300
    return grid


def test_peak_on_symmetric_pair():
    # The right twin is not a local maximum, so second is the far peak (300)
    found = peak(symmetric_pair(), DEFAULT_CONFIG)
    assert (found.best, found.second, found.status) == (1000, 300, DETECTED)
    assert (found.xr, found.yr, found.score) == (16 * 5 + 120 + 8, 16 * 7 + 120, 62)


def test_peak_ratio_rejects():
    grid = symmetric_pair()
    grid[3, 12] = 800
    found = peak(grid, DEFAULT_CONFIG)
    assert (found.second, found.status) == (800, NO_DETECT)


def test_subpixel_rounds_toward_zero():
    assert subpixel(750, 1000, 500, 5) == -2
    assert subpixel(500, 1000, 750, 5) == 2
    assert subpixel(900, 1000, 900, 5) == 0
    assert subpixel(1000, 1000, 1000, 5) == 0
    assert subpixel(0, 1000, 900, 0) == 0


# ------------------------------------------------------------------------------
# Matcher
# ------------------------------------------------------------------------------

def test_pair_consistency():
    # dd = 100^2 = 10000 and dp = 98^2 = 9604 at quarter pixels
    detections = ((400, 400), (800, 400))
    predictions = ((404, 400), (796, 400))
    assert consistent(*detections, *predictions, 3)
    assert not consistent(*detections, *predictions, 5)

    # dd = 102^2 + 20^2 = 10804, exactly dp + (dp >> 3), is still consistent
    assert consistent((400, 400), (808, 480), *predictions, 3)
    assert not consistent((400, 400), (812, 480), *predictions, 3)


# ------------------------------------------------------------------------------
# Configuration and commands
# ------------------------------------------------------------------------------

def test_default_configuration_bits():
    assert f"{DEFAULT_CONFIG.pack():032x}" == "00000013c1000c0100010ff80ff82000"
    assert Config.unpack(DEFAULT_CONFIG.pack()) == DEFAULT_CONFIG


def test_command_rules():
    receiver = CommandReceiver()
    good = command_words(Command(1, Pose(IDENTITY, (0, 0, 0)), (Crater(1, 2, 3, 4),)))
    for last, word in good:
        receiver.word(last, word)
    assert (receiver.valid, receiver.accepted) == (True, 1)

    # A header above 128 craters overwrites the unused command and is discarded
    receiver.word(0, 0x80000081)
    receiver.word(1, 0x00000001)
    assert (receiver.valid, receiver.overwritten, receiver.discarded) == (False, 1, 1)

    # Early tlast, then a header that interrupts an open command
    for last, word in good[:5]:
        receiver.word(last, word)
    receiver.word(1, 0)
    for last, word in good[:7]:
        receiver.word(last, word)
    for last, word in good:
        receiver.word(last, word)
    assert (receiver.accepted, receiver.discarded, receiver.valid) == (2, 3, True)
    assert receiver.stored.craters == (Crater(1, 2, 3, 4),)
