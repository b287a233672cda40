#!/usr/bin/env python3
"""Write designs/LEVEL-VARIANT.json from the RTL tree, and designs/rwe_top_eco-VARIANT.json for the ECO."""

import glob
import json
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
VARIANTS = ("base", "final")
MACROS = ["fakeram_256x128", "fakeram7_128x64", "fakeram7_64x28"]
CASES = ["workload", "inserts", "random", "core_reset", "apb_reset", "staging", "staging_fast", "collide",
         "apb_reset_edge", "core_reset_status"]


def sources(folder):
    return sorted(os.path.relpath(path, ROOT) for path in glob.glob(os.path.join(ROOT, folder, "*.sv")))


def common(variant):
    return ["rtl/common/rwe_pkg.sv", f"rtl/common/rwe_variant_{variant}.sv", "rtl/common/rwe_clock_gate.sv"]


def synchronizers():
    return ["rtl/common/rwe_reset_sync.sv", "rtl/common/rwe_sync.sv"]


def plusargs(variant, case):
    # Each case file names the plusargs that it was generated for
    with open(os.path.join(ROOT, "tests", "cases", variant, f"{case}.vec")) as handle:
        for line in handle:
            if line.startswith("# Run with "):
                return line[len("# Run with "):].strip()
    raise SystemExit(f"tests/cases/{variant}/{case}.vec names no plusargs")


def bench(variant, files):
    return {
        "top": "rwe_top_tb",
        "files": files + sources("tb"),
        "inc": [],
        "data": [f"tests/cases/{variant}"],
        "seconds": 40,
        "timescale": "1ns/1ps",
        "plusargs": [plusargs(variant, case) for case in CASES],
    }


def design(level, variant):
    slice_files = common(variant) + sources("rtl/mem") + sources("rtl/slice")
    top_files = synchronizers() + sources("rtl/top")
    if level == "rwe_slice":
        files = slice_files
        test = bench(variant, top_files)
        test["instance"] = "dut.u_slice0"
        resets = None
        clocks = [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}]
        reset = {"port": "rst_n", "active": "low", "sync": True}
    else:
        files = slice_files + top_files
        test = bench(variant, [])
        resets = [{"port": "presetn", "active": "low", "sync": False}]
        clocks = [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
                  {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}]
        reset = {"port": "rst_n", "active": "low", "sync": False}
    entry = {
        "top": level,
        "files": files,
        "inc": [],
        "clocks": clocks,
        "reset": reset,
        "bench": test,
        "spec": "doc/interface.rst",
        "model": "model/rwe_model.py",
        "macros": MACROS + (["rwe_slice"] if level == "rwe_top" else []),
        "platform": "asap7",
        "flow": {"config": "Makefile", "sdc": [f"constraints/{level}.func.sdc"]},
        "goal": {"figure": None, "claimed": None},
        "lineage": {"kind": "own", "documents": []},
    }
    if resets:
        entry["more_resets"] = resets
    return entry


# Top after the ECO, on the patched copy of the sources that make eco-tree writes
# The bench still runs from the project's root and opens tests/cases/CASE.vec,
# so each case is named by its path from there into the copy.
ECO_TREE = "build/eco/tree"


def eco_design(variant):
    entry = design("rwe_top", variant)
    entry["files"] = [f"{ECO_TREE}/{path}" for path in entry["files"]]
    test = entry["bench"]
    test["files"] = [f"{ECO_TREE}/{path}" for path in test["files"]]
    test["data"] = [f"{ECO_TREE}/{path}" for path in test["data"]]
    test["plusargs"] = [arguments.replace("+case=", f"+case=../../{ECO_TREE}/tests/cases/")
                        for arguments in test["plusargs"]]
    entry["model"] = f"{ECO_TREE}/{entry['model']}"
    return entry


def main():
    for level in ("rwe_slice", "rwe_top"):
        for variant in VARIANTS:
            path = os.path.join(ROOT, "designs", f"{level}-{variant}.json")
            text = json.dumps(design(level, variant), indent=2) + "\n"
            with open(path, "w") as handle:
                handle.write(text)
            print(f"wrote {os.path.relpath(path, ROOT)}", file=sys.stderr)
    for variant in VARIANTS:
        path = os.path.join(ROOT, "designs", f"rwe_top_eco-{variant}.json")
        with open(path, "w") as handle:
            handle.write(json.dumps(eco_design(variant), indent=2) + "\n")
        print(f"wrote {os.path.relpath(path, ROOT)}", file=sys.stderr)


if __name__ == "__main__":
    main()
