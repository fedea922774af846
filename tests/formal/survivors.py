#!/usr/bin/env python3
# Equivalence checks of the surviving mutants

import argparse
import pathlib
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = ROOT / "tests" / "formal"
RTL = ROOT / "rtl"

# Survivors of the mutant check, applied by exact text to a copy of one module
MUTATIONS = {
    "cache_pipeline": ("if (state == STATE_BUS && bus_beat) begin",
                       "if (1'b1 && bus_beat) begin"),
    "test_scheduler": ("& ~fill_active & ~ring_issue & ~ring_middle",
                       "& ~fill_active & ~1'b0 & ~ring_middle"),
    "memory_port": ("assign read_pending = core_read | early_read_held;",
                    "assign read_pending = 1'b1;"),
    "march_engine": ("first_last_test <= (mode == MODE_TEST) & sequence_end;",
                     "first_last_test <= 1'b1 & sequence_end;"),
}

# Checks: name, survivor, harness, mutated module, mode, depth, parameters
CHECKS = [
    ("refill_buffer", 0, "refill_buffer.sv", "cache_pipeline", "prove", 3, {}),
    ("refill_buffer_cover", 0, "refill_buffer.sv", "cache_pipeline", "cover", 4, {}),
    ("scheduler_drain", 1, "scheduler_drain.sv", "test_scheduler", "prove", 3, {}),
    ("cache_idle_fetch", 1, "cache_idle.sv", None, "prove", 3, {"STORES": 0}),
    ("cache_idle_data", 1, "cache_idle.sv", None, "prove", 3, {"STORES": 1}),
    ("port_capture", 25, "port_capture.sv", "memory_port", "prove", 2, {}),
    ("port_capture_cover", 25, "port_capture.sv", "memory_port", "cover", 6, {}),
    ("pipeline_reads", 25, "pipeline_reads.sv", None, "prove", 5, {}),
    ("engine_end_flag", 106, "engine_end_flag.sv", "march_engine", "prove", 1, {}),
]


def write_mutant(module, folder):
    source = (RTL / f"{module}.sv").read_text()
    original, mutated = MUTATIONS[module]
    if source.count(original) != 1:
        sys.exit(f"FAIL: '{original}' is not found exactly once in rtl/{module}.sv")
    source = source.replace(original, mutated)
    source = re.sub(rf"^module {module}\b", f"module {module}_mutant", source, count=1, flags=re.M)
    path = folder / f"{module}_mutant.sv"
    path.write_text(source)
    return path


def write_config(name, harness, module, mode, depth, parameters, folder):
    files = [RTL / "barometer_pkg.sv", RTL / "cache_pipeline.sv", RTL / "memory_port.sv",
             RTL / "march_engine.sv", RTL / "test_scheduler.sv", HERE / harness]
    if module:
        files.insert(-1, write_mutant(module, folder))
    top = pathlib.Path(harness).stem
    settings = " ".join(f"-G {key}={value}" for key, value in parameters.items())
    names = " ".join(path.name for path in files)
    config = folder / f"{name}.sby"
    config.write_text("\n".join([
        "[options]",
        f"mode {mode}",
        f"depth {depth}",
        "",
        "[engines]",
        "smtbmc yices",
        "",
        "[script]",
        f"read_slang {names} --top {top} {settings}",
        f"prep -top {top}",
        "",
        "[files]",
        *[str(path) for path in files],
        "",
    ]))
    return config


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=str(ROOT / "build" / "formal"))
    parser.add_argument("--only", nargs="*", help="check names")
    arguments = parser.parse_args()
    build = pathlib.Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)

    results = []
    for name, survivor, harness, module, mode, depth, parameters in CHECKS:
        if arguments.only and name not in arguments.only:
            continue
        config = write_config(name, harness, module, mode, depth, parameters, build)
        print(f"survivor {survivor}: {name} ({mode}, depth {depth})", flush=True)
        start = time.time()
        run = subprocess.run(["sby", "-f", config.name], cwd=build, capture_output=True, text=True)
        (build / f"{name}.log").write_text(run.stdout + run.stderr)
        done = [line for line in run.stdout.splitlines() if " DONE " in line]
        status = done[-1].split("DONE (")[1].split(",")[0] if done else "ERROR"
        print(f"  {status} in {time.time() - start:.0f} s, log {build / (name + '.log')}", flush=True)
        results.append((name, status))

    failed = [name for name, status in results if status != "PASS"]
    print(f"{len(results) - len(failed)} of {len(results)} checks passed")
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
