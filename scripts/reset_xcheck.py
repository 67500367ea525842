#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# reset_xcheck.py      Four-state reset simulation of the RTL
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

ROOT      = Path(__file__).resolve().parent.parent
TESTBENCH = ROOT / "tb" / "cdm_xcheck_tb.sv"
TOP       = "cdm_xcheck_tb"
TIMEOUT   = 600


class CheckError(Exception):
    pass


def kit_path(*parts):
    if "PDK_ROOT" not in os.environ:
        raise CheckError("PDK_ROOT is not set")
    path = Path(os.environ["PDK_ROOT"], "sky130A", "libs.ref", *parts)
    if not path.is_file():
        raise CheckError(f"missing kit file {path}")
    return path


# The kit's SRAM models declare their memory after a $display that names it, which Icarus rejects,
# and print every access. The run-time copy moves the declaration up and sets VERBOSE to 0.
def sram_models(design, build):
    models = []
    for macro in design["macros"]:
        source = kit_path("sky130_sram_macros", "verilog", f"{macro}.v").read_text()
        declaration = re.search(r"^reg \[DATA_WIDTH-1:0\]\s+mem \[0:RAM_DEPTH-1\];\n", source, re.M)
        anchor = re.search(r"^\s*parameter T_HOLD.*\n", source, re.M)
        if not declaration or not anchor or "parameter VERBOSE = 1" not in source:
            raise CheckError(f"SRAM model {macro} no longer has the expected text")
        source = source[:declaration.start()] + source[declaration.end():]
        source = source.replace(anchor.group(0), anchor.group(0) + declaration.group(0), 1)
        source = source.replace("parameter VERBOSE = 1", "parameter VERBOSE = 0", 1)
        model = build / f"{macro}.v"
        model.write_text(source)
        models.append(model)
    return models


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
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Check that no control output of cdm is unknown after reset")
    parser.add_argument("--build", default="build/verif2/reset_xcheck")
    parser.add_argument("--patch", help="unified diff applied to a copy of the RTL first")
    parser.add_argument("--netlist", help="gate netlist simulated in place of the RTL")
    options = parser.parse_args()

    build = Path(options.build)
    build.mkdir(parents=True, exist_ok=True)
    design = json.loads((ROOT / "design.json").read_text())
    if options.netlist:
        if options.patch:
            raise CheckError("a patch applies to the RTL, not to a netlist")
        if not Path(options.netlist).is_file():
            raise CheckError(f"netlist {options.netlist} not found")
        sources = [Path(options.netlist)]
    else:
        sources = rtl_sources(design, build, options.patch)

    # Concurrent assertions are left out: Icarus does not run them, and they are not what is checked.
    # In a netlist the flops get a unit delay on Q, since gated and free branches of the clock
    # differ by delta cycles only.
    models = [kit_path("sky130_fd_sc_hd", "verilog", "primitives.v"),
              kit_path("sky130_fd_sc_hd", "verilog", "sky130_fd_sc_hd.v")] + sram_models(design, build)
    program = build / "xcheck.vvp"
    unit_delay = "#1" if options.netlist else ""
    command = ["iverilog", "-g2012", "-gsupported-assertions", "-DFUNCTIONAL", f"-DUNIT_DELAY={unit_delay}",
               "-s", TOP, "-o", str(program), str(TESTBENCH)] + [str(path) for path in sources + models]
    started = time.time()
    compiled = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT)
    (build / "compile.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        raise CheckError(f"iverilog failed, see {build / 'compile.log'}")

    run = subprocess.run(["vvp", "-n", str(program)], capture_output=True, text=True, timeout=TIMEOUT)
    (build / "simulation.log").write_text(run.stdout + run.stderr)
    if run.returncode != 0:
        raise CheckError(f"vvp failed with code {run.returncode}, see {build / 'simulation.log'}")

    lines = [line for line in run.stdout.splitlines() if line.startswith("XCHECK")]
    for line in lines:
        print(line)
    verdicts = [line for line in lines if line in ("XCHECK PASS",) or line.startswith("XCHECK FAIL")]
    if len(verdicts) != 1:
        raise CheckError(f"simulation gave {len(verdicts)} verdicts, see {build / 'simulation.log'}")
    passed = verdicts[0] == "XCHECK PASS"
    print(f"reset_xcheck: {'PASS' if passed else 'FAIL'} in {time.time() - started:.0f} s")
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, subprocess.TimeoutExpired, KeyError, ValueError) as error:
        print(f"reset_xcheck: FAIL, {error}")
        sys.exit(1)
