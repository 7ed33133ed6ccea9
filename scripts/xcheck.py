#!/usr/bin/env python3
import argparse
import json
import subprocess
import sys
import time
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
TESTBENCH = ["tb/xcheck_fakeram.sv", "tb/xcheck_tb.sv"]


def main():
    parser = argparse.ArgumentParser(description="Four-state check of leman_vps's control outputs after reset.")
    parser.add_argument("--out", required=True)
    parser.add_argument("--cell-models", required=True, help="the kit's Verilog for the clock gate cell")
    parser.add_argument("--extra", nargs="*", default=[], help="more root modules, such as a case from tests/cases")
    parser.add_argument("--idle", type=int, default=256)
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    design = json.loads((PROJECT / "design.json").read_text())
    sources = []
    for name in design["files"]:
        sources.append(str(PROJECT / name))
    sources += [str(PROJECT / name) for name in TESTBENCH]
    sources.append(str(Path(args.cell_models).resolve()))
    roots = ["-s", "xcheck_tb"]
    for extra in args.extra:
        path = Path(extra).resolve()
        sources.append(str(path))
        roots += ["-s", path.stem]

    # Icarus warns that it cannot time the kit cell's edge-sensitive ifnone
    # paths. The check uses no delays, so those lines are dropped from the log.
    image = out / "xcheck.vvp"
    command = ["iverilog", "-g2012", "-o", str(image), f"-Pxcheck_tb.IDLE_CYCLES={args.idle}"] + roots + sources
    started = time.monotonic()
    compiled = subprocess.run(command, cwd=PROJECT, capture_output=True, text=True)
    compile_time = time.monotonic() - started
    messages = [line for line in (compiled.stdout + compiled.stderr).splitlines()
                if "ifnone with an edge-sensitive path" not in line]
    (out / "compile.log").write_text(" ".join(command) + "\n" + "\n".join(messages) + "\n")
    if compiled.returncode != 0:
        errors = [line for line in messages if "error" in line or "assert" in line or "sorry" in line]
        for line in errors[:12]:
            print(f"xcheck: {line}")
        print(f"xcheck: iverilog failed ({compiled.returncode}) after {compile_time:.1f} s, log in {out / 'compile.log'}")
        print("XCHECK FAIL")
        return 1

    started = time.monotonic()
    ran = subprocess.run(["vvp", "-n", str(image)], cwd=out, capture_output=True, text=True)
    run_time = time.monotonic() - started
    (out / "sim.log").write_text(ran.stdout + ran.stderr)
    lines = [line for line in ran.stdout.splitlines() if line.startswith(("xcheck", "XCHECK"))]
    for line in lines:
        print(line)
    print(f"xcheck: iverilog {compile_time:.1f} s, vvp {run_time:.1f} s")
    if ran.returncode != 0 or not lines or lines[-1] != "XCHECK PASS":
        if not lines or not lines[-1].startswith("XCHECK"):
            print(f"xcheck: the simulation ended without a verdict (exit {ran.returncode}), log in {out / 'sim.log'}")
            print("XCHECK FAIL")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
