#!/usr/bin/env python3
"""Memory test run of the testbench on a netlist"""

import argparse
import json
import os
import re
import sys
from pathlib import Path

from netlist import kit_files, liberty_models, model_names, read_liberty, run_logged, without_clock_delays


def patch_netlist(netlist, patch, out):
    """Reconnect pins as the patch file lists them: instance, pin, and a net or .PIN for another pin's net"""
    text = Path(netlist).read_text()

    def connection(instance, pin):
        name = re.escape("\\" + instance + " ") + "|" + r"\b" + re.escape(instance) + r"\s"
        found = re.search(r"(?:" + name + r")\s*\(", text)
        end = text.find(";", found.end()) if found else -1
        match = re.compile(r"\." + pin + r"\s*\(([^)]*)\)").search(text, found.end(), end) if found else None
        if not match:
            raise ValueError(f"{patch}: no pin {pin} on {instance}")
        return match

    changes = []
    for line in Path(patch).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            instance, pin, value = line.split()
            if value.startswith("."):
                value = connection(instance, value[1:]).group(1).strip()
            changes.append((instance, pin, value))
    for instance, pin, value in changes:
        match = connection(instance, pin)
        text = text[:match.start()] + f".{pin}({value})" + text[match.end():]
        print(f"bist: patched {instance} {pin} to {value}", flush=True)
    Path(out).write_text(text)
    return out


def is_package(path):
    text = Path(path).read_text()
    return bool(re.search(r"^\s*package\s", text, re.M)) and not re.search(r"^\s*module\s", text, re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--models", nargs="*", default=[], help="the project's own cell and pad models")
    parser.add_argument("--patch", help="pin connections to change in a copy of the netlist")
    parser.add_argument("--run", default="bist", help="the bench run whose plusargs name this word")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--optimize", default="-O0", help="C++ optimization, since the netlist's code is large")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the run itself")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    args = parser.parse_args()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    kit = kit_files(args.pdk_root)

    # find the bench and its memory test run
    design_path = Path(args.design)
    design = json.loads(design_path.read_text()) if design_path.exists() else {}
    bench = design.get("bench") or {}
    runs = [plusargs for plusargs in bench.get("plusargs") or [] if args.run in plusargs]
    if not bench.get("files") or not runs:
        print(f"bist: FAIL, {design_path} names no bench run with '{args.run}' in its plusargs, so nothing ran")
        return 1
    plusargs = runs[0].split()
    period = design["clocks"][0]["period_ns"]
    print(f"bist: bench {bench['top']}, run '{runs[0]}', netlist {args.netlist}", flush=True)

    # reconnect the pins that a bad case names
    netlist = args.netlist
    if args.patch:
        netlist = patch_netlist(args.netlist, args.patch, work / "patched.v")

    # take the delay out of every delay cell but those of the output delay lines
    cells = read_liberty([kit["stdcell"], kit["io"]] + kit["sram"])
    swapped = without_clock_delays(netlist, cells, work / "netlist.v", keep_output_only=True)
    netlist = work / "netlist.v"
    print(f"bist: {swapped} delay cells on clock paths or into flops simulated as buffers", flush=True)

    # list the netlist, the cells from Liberty except those the project models itself, the SRAMs and the bench
    bench_files = [str(Path(path).resolve()) for path in bench["files"]]
    models = [str(Path(path).resolve()) for path in args.models if str(Path(path).resolve()) not in bench_files]
    own = model_names(models + bench_files)
    count = liberty_models(kit["stdcell"], own, work / "cells.v")
    print(f"bist: {count} cell models from Liberty, the others from {' '.join(args.models)}", flush=True)
    srams = [str(path) for path in kit["sram_models"] if not model_names([path]) & own]
    packages = [str(Path(path).resolve()) for path in design.get("files") or [] if is_package(path)]
    files = packages + [str(work / "cells.v")] + models + srams + [str(Path(netlist).resolve())] + bench_files
    includes = [f"-I{Path(path).resolve()}" for path in bench.get("inc") or []]
    defines = [f"-D{name}" for name in bench.get("defines") or []]
    (work / "files.f").write_text("\n".join(files) + "\n")

    # build as sign-off builds the bench, with unknowns drawn at random
    build = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL",
             "--x-initial", "unique", "--x-assign", "unique", "--top-module", bench["top"], "-j", str(args.threads),
             "--Mdir", str(work / "obj"), "-o", "bench", "-f", str(work / "files.f")] + includes + defines
    build += ["-MAKEFLAGS", f"OPT_FAST={args.optimize} OPT_SLOW={args.optimize} OPT_GLOBAL={args.optimize}"]
    if bench.get("timescale"):
        build += ["--timescale", bench["timescale"]]
    status, _ = run_logged("bist", build, work / "build.log", r"%Error")
    if status != 0:
        print(f"bist: FAIL, the bench did not build on the netlist (log {work / 'build.log'})")
        return 1

    # run from the project's root as sign-off does, line-buffered so that the notes show while it runs
    command = ["timeout", args.timeout, "stdbuf", "-oL", work / "obj" / "bench"] + plusargs
    command += [f"+period_ns={period}", "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"]
    status, lines = run_logged("bist", command, work / "run.log", r"%Error|ERROR|BENCH|memory \d+:|watchdog")
    # Verilator prints its own report after the verdict, so take the last verdict line
    verdicts = [line.strip() for line in lines if line.strip().startswith("BENCH ")]
    failed = [line for line in lines if re.search(r"BENCH FAIL|%Error|Assertion failed", line)]
    if status != 0 or verdicts[-1:] != ["BENCH PASS"] or failed:
        print(f"bist: FAIL, the memory test run did not pass on the netlist (log {work / 'run.log'})")
        return 1
    print("bist: PASS, the memory test run passes on the netlist")
    return 0


if __name__ == "__main__":
    sys.exit(main())
