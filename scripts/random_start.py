#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# random_start.py      Bench runs from random power-up states
# ------------------------------------------------------------------------------

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT          = Path(__file__).resolve().parent.parent
CASE          = "stale_start"
SEEDS         = (1, 2, 3, 4, 5, 6, 7, 8)
BUILD_TIMEOUT = 900
RUN_TIMEOUT   = 60
JOBS          = 4

# Every access of the kit's SRAM models prints a line, which the logs leave out
ACCESS_LINE   = re.compile(r"^\s*\d+ (Reading|Writing) ")
ASSERTION     = re.compile(r"%Error: (\S+): Assertion failed in (\S+?):")


class CheckError(Exception):
    pass


def kit_path(*parts):
    if "PDK_ROOT" not in os.environ:
        raise CheckError("PDK_ROOT is not set")
    path = Path(os.environ["PDK_ROOT"], "sky130A", "libs.ref", *parts)
    if not path.is_file():
        raise CheckError(f"missing kit file {path}")
    return path


# ------------------------------------------------------------------------------
# Sources, patched in a copy for the bad case
# ------------------------------------------------------------------------------

def rtl_sources(design, build, patch):
    files = [ROOT / name for name in design["files"]]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise CheckError(f"missing RTL: {', '.join(missing)}")
    if not patch:
        return files

    copy = build / "patched"
    shutil.rmtree(copy, ignore_errors=True)
    for name in design["files"]:
        (copy / name).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(ROOT / name, copy / name)
    applied = subprocess.run(["patch", "-p1", "--batch", "--forward", "--fuzz=0", "-d", str(copy),
                              "-i", str(Path(patch).resolve())], capture_output=True, text=True)
    if applied.stdout.strip():
        print(applied.stdout.strip())
    if applied.returncode != 0:
        raise CheckError(f"patch {patch} does not apply: {applied.stderr.strip() or applied.stdout.strip()}")
    return [copy / name for name in design["files"]]


# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

# The cell library is read as a library (-v), so only the clock gate cell is taken from it.
def build_bench(design, build, sources):
    if not shutil.which("verilator"):
        raise CheckError("verilator not found")
    bench = design["bench"]
    testbench = [ROOT / name for name in bench["files"]]
    models = [kit_path("sky130_sram_macros", "verilog", f"{macro}.v") for macro in design["macros"]]
    cells = [kit_path("sky130_fd_sc_hd", "verilog", name) for name in ("primitives.v", "sky130_fd_sc_hd.v")]
    objects = build / "obj"
    shutil.rmtree(objects, ignore_errors=True)

    # Warnings, among them the bench's computed delays, stay in the build log without stopping the build
    command = ["verilator", "--binary", "--timing", "--assert", "--x-initial", "unique", "--x-assign", "unique",
               "-DFUNCTIONAL", "-DUNIT_DELAY=", "-Wno-fatal", "--top-module", bench["top"],
               "-j", str(JOBS), "--Mdir", str(objects)]
    command += [str(path) for path in testbench + sources + models]
    for path in cells:
        command += ["-v", str(path)]
    compiled = subprocess.run(command, capture_output=True, text=True, timeout=BUILD_TIMEOUT)
    (build / "build.log").write_text(compiled.stdout + compiled.stderr)
    program = objects / f"V{bench['top']}"
    if compiled.returncode != 0 or not program.is_file():
        errors = [line for line in compiled.stderr.splitlines() if line.startswith("%Error")]
        first = f" ({errors[0]})" if errors else ""
        raise CheckError(f"verilator failed{first}, see {build / 'build.log'}")
    return program


# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

# Scopes that differ in their last index only are written once, as g_lane[1,3,6].g_copy
def fold_scopes(scopes):
    groups = {}
    for scope in scopes:
        match = re.fullmatch(r"(.*)\[(\d+)\](.*)", scope)
        key = (match.group(1), match.group(3)) if match else (scope, None)
        groups.setdefault(key, []).append(int(match.group(2)) if match else None)
    folded = []
    for (head, tail), indices in sorted(groups.items(), key=lambda item: item[0][0]):
        if tail is None:
            folded.append(head)
        else:
            folded.append(f"{head}[{','.join(str(index) for index in sorted(indices))}]{tail}")
    return " ".join(folded)


def run_seed(program, build, seed):
    # The bench's own seed moves the ring clock's phase, and Verilator's seed draws the power-up state.
    # A failed assertion is counted instead of stopping the run, so that every failing instance is named.
    arguments = [str(program), f"+test={CASE}", "+minimum_reset", f"+case_dir={ROOT / 'tests' / 'cases'}",
                 f"+seed={seed}", "+verilator+rand+reset+2", f"+verilator+seed+{seed}",
                 "+verilator+error+limit+100"]
    log = build / f"seed_{seed}.log"
    try:
        run = subprocess.run(arguments, capture_output=True, text=True, timeout=RUN_TIMEOUT, cwd=build)
    except subprocess.TimeoutExpired:
        log.write_text("")
        return f"FAIL timed out after {RUN_TIMEOUT} s"
    lines = [line for line in (run.stdout + run.stderr).splitlines() if not ACCESS_LINE.match(line)]
    log.write_text("\n".join(lines) + "\n")

    failed = [ASSERTION.search(line) for line in lines]
    failed = [match for match in failed if match]
    if failed:
        where = sorted({match.group(1) for match in failed})
        scopes = {match.group(2) for match in failed}
        return f"FAIL assertion {' '.join(where)} in {fold_scopes(scopes)}"
    if run.returncode < 0:
        return f"FAIL crashed with signal {-run.returncode}"
    errors = [line for line in lines if line.startswith("BENCH ERROR") or line.startswith("%Error")]
    if errors:
        return f"FAIL {errors[0]}"
    if run.returncode != 0:
        return f"FAIL exit code {run.returncode}"
    if lines.count("BENCH PASS") != 1 or "BENCH FAIL" in lines:
        return "FAIL no BENCH PASS"
    return "PASS"


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=f"Run the {CASE} case of cdm_tb from random power-up states")
    parser.add_argument("--build", default="build/verif/random_start")
    parser.add_argument("--patch", help="unified diff applied to a copy of the RTL first")
    options = parser.parse_args()

    started = time.time()
    build = Path(options.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    design = json.loads((ROOT / "design.json").read_text())
    sources = rtl_sources(design, build, options.patch)
    program = build_bench(design, build, sources)

    failures = 0
    for seed in SEEDS:
        verdict = run_seed(program, build, seed)
        failures += verdict != "PASS"
        print(f"seed {seed:<3d} {verdict}", flush=True)

    passed = failures == 0
    outcome = "PASS" if passed else f"FAIL, {failures} of {len(SEEDS)} seeds failed"
    print(f"random_start: {outcome} in {time.time() - started:.0f} s")
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, subprocess.TimeoutExpired, KeyError, ValueError) as error:
        print(f"random_start: FAIL, {error}")
        sys.exit(1)
