#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import subprocess
import sys
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DESIGN = ROOT / "designs/cluster.json"
CONFIG = ROOT / "signoff/cluster.toml"
TRACE_BENCH = ROOT / "tb/engine_port_trace.sv"
JOBS = 4
BUILD_SECONDS = 900
RUN_SECONDS = 120

EDITS = [
    ("4", "rtl/engine/wfa_engine.sv",
     ".enable      (pipe_active || !core_rst_n),", ".enable      (pipe_active || 1'b1),"),
    ("8", "rtl/engine/seq_loader.sv",
     ".enable      (open || !rst_n),", ".enable      (open || 1'b1),"),
    ("17", "rtl/engine/wfa_engine.sv",
     ".enable      (pipe_active || !core_rst_n),", ".enable      (1'b1),"),
]

KIT_CELL_MODELS = ["tb/models/logic_cells.sv", "tb/models/icg_cell.sv"]


class CannotRun(Exception):
    pass


class Miss(Exception):
    pass


# SOURCES

def defined_modules(path):
    return set(re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M))


def config_macros(path):
    config = tomllib.loads(path.read_text())
    included = config.get("include", [])
    macros = []
    for name in [included] if isinstance(included, str) else included:
        macros += config_macros(ROOT / name)
    return macros + config.get("macro", [])


def bench_sources(design, macros):
    models = []
    modelled = set()
    for macro in macros:
        for model in macro.get("model", []):
            models.append(model)
            modelled |= defined_modules(ROOT / model)
    rtl = [name for name in design["files"] if not defined_modules(ROOT / name) & modelled]
    packages = [name for name in rtl if name.endswith("_pkg.sv")]
    rtl = [name for name in rtl if name not in packages]
    return packages, models, rtl, design["bench"]["files"]


def make_copy(out, edit, source):
    tree = out / "rtl"
    shutil.rmtree(out, ignore_errors=True)
    shutil.copytree(ROOT / source / "rtl", tree)
    if edit is None:
        return
    label, name, old, new = edit
    path = out / name
    text = path.read_text()
    count = text.count(old)
    if count != 1:
        raise CannotRun(f"edit {label}: '{old}' found {count} times in {name}, not once")
    path.write_text(text.replace(old, new))


def build(out, sources, source):
    packages, models, rtl, bench = sources
    prefix = "" if source == "." else source.rstrip("/") + "/"
    copied = lambda name: str(out / name[len(prefix):]) if name.startswith(prefix + "rtl/") else str(ROOT / name)
    files = [copied(name) for name in packages] + [str(ROOT / name) for name in models]
    files += [str(ROOT / name) for name in KIT_CELL_MODELS]
    files += [copied(name) for name in rtl] + [str(ROOT / name) for name in bench] + [str(TRACE_BENCH)]
    for name in files:
        if not Path(name).is_file():
            raise CannotRun(f"{name} is missing")

    command = ["verilator", "--binary", "--timing", "-j", str(JOBS), "--top-module", "tb",
               "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-initial", "unique", "--x-assign", "unique",
               "--output-split-cfuncs", "1000", "--output-groups", str(JOBS),
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_GLOBAL=-O1",
               "--Mdir", str(out / "obj"), "-o", "bench"] + files
    with open(out / "build.log", "w") as log:
        try:
            status = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=BUILD_SECONDS).returncode
        except FileNotFoundError:
            raise CannotRun("verilator is not on PATH")
        except subprocess.TimeoutExpired:
            raise CannotRun(f"build of {out.name} ran past {BUILD_SECONDS} s")
    if status != 0 or not (out / "obj/bench").is_file():
        raise CannotRun(f"build of {out.name} failed with status {status}, see {out / 'build.log'}")
    return out / "obj/bench"


# RUNS

def settled_trace(lines):
    """Keep each port's last value in every time step, and only where it changed."""
    settled = {}
    trace = []
    step = None
    pending = {}

    def flush():
        for key in sorted(pending):
            if settled.get(key) != pending[key]:
                settled[key] = pending[key]
                trace.append(f"{step} {key[0]} {key[1]} {pending[key]}")
        pending.clear()

    for line in lines:
        fields = line.split(None, 4)
        if len(fields) < 5:
            raise ValueError(line)
        if fields[1] != step:
            flush()
            step = fields[1]
        pending[(fields[2], fields[3])] = fields[4]
    flush()
    return trace


def run_bench(binary, plusargs, log_path):
    command = [str(binary), "+verilator+seed+1", *plusargs]
    try:
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, errors="replace", timeout=RUN_SECONDS)
    except subprocess.TimeoutExpired:
        return f"ran past {RUN_SECONDS} s", None
    output = result.stdout.splitlines()
    ports = [line for line in output if line.startswith("PORT ")]
    others = [line for line in output if not line.startswith("PORT ") and line.strip()]
    log_path.write_text("\n".join(others) + "\n")

    bench_lines = [line for line in others if not line.startswith("- ")]
    if result.returncode != 0:
        return f"exit status {result.returncode}", None
    if any(line.startswith("BENCH FAIL") or "%Error" in line or "%Fatal" in line for line in others):
        failed = next(line for line in others
                      if line.startswith("BENCH FAIL") or "%Error" in line or "%Fatal" in line)
        return failed.strip(), None
    if not bench_lines or bench_lines[-1].strip() != "BENCH PASS":
        return "last line is not BENCH PASS", None
    if not ports:
        return "no port trace printed", None
    try:
        return None, settled_trace(ports)
    except ValueError as error:
        return f"unread trace line '{error}'", None


def first_difference(reference, edited):
    for number, (left, right) in enumerate(zip(reference, edited), 1):
        if left != right:
            return f"line {number}: '{left}' against '{right}'"
    if len(reference) != len(edited):
        return f"{len(reference)} lines against {len(edited)}"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--edit", nargs=4, action="append", default=[],
                        metavar=("LABEL", "FILE", "OLD", "NEW"), help="an edit to check besides the three")
    parser.add_argument("--only", help="labels of the edits to check, comma separated")
    parser.add_argument("--out", default="build/gate_enable")
    parser.add_argument("--design", default=str(DESIGN), help="design of the cluster whose bench runs")
    parser.add_argument("--config", default=str(CONFIG), help="its sign-off configuration, for the macro models")
    parser.add_argument("--source", default=".", help="folder whose rtl/ the design names, such as a patched copy")
    args = parser.parse_args()

    started = time.time()
    edits = EDITS + [tuple(edit) for edit in args.edit]
    if args.only:
        wanted = args.only.split(",")
        edits = [edit for edit in edits if edit[0] in wanted]
        if len(edits) != len(wanted):
            print(f"gate enable mutants: FAIL cannot run: no edit for some of {args.only}")
            return 2
    out = ROOT / args.out

    try:
        design = json.loads((ROOT / args.design).read_text())
        sources = bench_sources(design, config_macros(ROOT / args.config))
        period = design["clocks"][0]["period_ns"]
        runs = [entry.split() + [f"+period_ns={period:g}"] for entry in design["bench"]["plusargs"]]
        out.mkdir(parents=True, exist_ok=True)

        builds = [("reference", None)] + [(f"edit_{edit[0]}", edit) for edit in edits]
        for name, edit in builds:
            make_copy(out / name, edit, args.source)

        binaries = {}
        for name, edit in builds:
            binaries[name] = build(out / name, sources, args.source)
            print(f"built {name}" + (f": {edit[1]}: '{edit[2]}' -> '{edit[3]}'" if edit else ""), flush=True)
    except CannotRun as error:
        print(f"gate enable mutants: FAIL cannot run: {error}")
        return 2
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"gate enable mutants: FAIL cannot run: {error}")
        return 2

    def run_one(job):
        name, run = job
        label = "_".join(arg.lstrip("+").replace("=", "-").replace("/", "-") for arg in run[:-1])
        return job, run_bench(binaries[name], run, out / name / f"{label}.log")

    # Runs are single-threaded, so four go side by side.
    jobs = [(name, tuple(run)) for name, _ in builds for run in runs]
    with ThreadPoolExecutor(JOBS) as pool:
        results = dict(pool.map(run_one, jobs))

    misses = []
    compared = 0
    for name, _ in builds:
        for run in runs:
            reason, trace = results[(name, tuple(run))]
            label = " ".join(run[:-1])
            if reason:
                misses.append(f"{name} '{label}': {reason}")
                continue
            if name == "reference":
                print(f"{name:12} {label:24} {len(trace):8d} trace lines")
                continue
            reference = results[("reference", tuple(run))][1]
            if reference is None:
                continue
            difference = first_difference(reference, trace)
            compared += min(len(reference), len(trace))
            if difference:
                misses.append(f"{name} '{label}': trace differs at {difference}")
            else:
                print(f"{name:12} {label:24} {len(trace):8d} trace lines, same as the reference")

    seconds = time.time() - started
    figures = (f"{len(builds)} builds, {len(runs)} runs each, {len(builds) * len(runs)} runs, "
               f"{compared} trace lines compared, {seconds:.0f} s")
    for miss in misses:
        print(f"miss: {miss}")
    if misses:
        print(f"gate enable mutants: FAIL {misses[0]} ({len(misses)} misses; {figures})")
        return 1
    print(f"gate enable mutants: PASS, no engine port moves with edits "
          f"{', '.join(edit[0] for edit in edits)} ({figures})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
