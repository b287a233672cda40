#!/usr/bin/env python3
# Flat timing sessions and their summary

import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import threading
import time

SESSIONS = ["func-ss", "func-ff", "shift-ss", "shift-ff"]

# Items that a row of signoff/pending may name, as flat-VARIANT/ITEM
ITEM = re.compile(r"^(setup/(func|shift)/ss|(hold|clock_window|slice_spread|unclocked)/(func|shift)/(ss|ff))$")

# Figures of the summary table: name in the figures file, heading, width
COLUMNS = [
    ("setup_wns", "setup WNS", 10),
    ("setup_tns", "setup TNS", 11),
    ("setup_failing", "failing", 8),
    ("hold_wns", "hold WNS", 9),
    ("hold_tns", "hold TNS", 11),
    ("hold_failing", "failing", 8),
    ("unannotated", "unannotated", 12),
    ("top_mean", "top mean", 9),
    ("slice_mean", "slice mean", 11),
    ("worst_top_offset", "top offset", 11),
    ("slice_spread", "spread", 7),
    ("skew", "skew", 7),
]


def parse_arguments():
    parser = argparse.ArgumentParser(description="Run the flat timing sessions of the top and summarize them.")
    parser.add_argument("--variant", default=os.environ.get("VARIANT", "base"))
    parser.add_argument("--sessions", nargs="+", default=SESSIONS, choices=SESSIONS)
    parser.add_argument("--out", help="result folder, build/flat-VARIANT by default")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each session")
    parser.add_argument("--jobs", type=int, default=4, help="sessions at once")
    parser.add_argument("--skip-spef", nargs="*", default=[], metavar="COPY",
                        help="slice copies left without parasitics")
    parser.add_argument("--extra-sdc", nargs="*", default=[], metavar="FILE",
                        help="constraints read after the mode's SDC")
    return parser.parse_args()


def run_session(session, command, arguments, out_dir, results, slots):
    mode, corner = session.split("-")
    environment = dict(os.environ, VARIANT=arguments.variant, FLAT_MODE=mode, FLAT_CORNER=corner,
                       FLAT_DIR=out_dir, FLAT_SKIP_SPEF=" ".join(arguments.skip_spef),
                       FLAT_EXTRA_SDC=" ".join(arguments.extra_sdc))
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    problems = []
    finished = False
    with slots:
        started = time.time()
        with open(os.path.join(out_dir, f"{session}.log"), "w") as log:
            process = subprocess.Popen(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                       text=True, errors="replace", start_new_session=True)
            timer = threading.Timer(arguments.timeout, os.killpg, (process.pid, signal.SIGKILL))
            timer.start()
            for line in process.stdout:
                log.write(line)
                line = line.rstrip()
                if line.startswith("flat: "):
                    print(f"flat: {session}: {line[6:]}", flush=True)
                    finished = finished or line.startswith("flat: done")
                elif re.match(r"(Warning|Error)\b", line):
                    print(f"flat: {session}: {line}", flush=True)
                    problems.append(f"unexpected message: {line}")
            code = process.wait()
            timer.cancel()
        seconds = time.time() - started
    if code == -signal.SIGKILL and seconds >= arguments.timeout:
        problems.append(f"timed out after {arguments.timeout} s")
    elif code != 0:
        problems.append(f"exited with code {code}")
    elif not finished:
        problems.append("ended before its last check")
    results[session] = (problems, seconds)


def read_figures(path):
    figures = {}
    if os.path.exists(path):
        with open(path) as channel:
            for line in channel:
                name, _, value = line.rstrip("\n").partition(" ")
                figures[name] = value
    return figures


def unknown_rows(variant):
    errors = []
    if os.path.exists("signoff/pending"):
        with open("signoff/pending") as channel:
            for line in channel:
                match = re.match(rf"^flat-{re.escape(variant)}/(\S+)", line)
                if match and not ITEM.match(match.group(1)):
                    errors.append(f"signoff/pending lists flat-{variant}/{match.group(1)}, which names no flat timing item")
    return errors


def main():
    arguments = parse_arguments()
    os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
    out_dir = arguments.out or f"build/flat-{arguments.variant}"
    os.makedirs(out_dir, exist_ok=True)

    # Start the sessions side by side
    # OpenROAD is no substitute for sta here. Its hierarchical link (26Q2) kept
    # one slice copy of two, and the copies' nets lost their parasitics.
    if not shutil.which("sta"):
        print("flat: FAIL sta is not installed")
        return 1
    command = ["sta", "-no_init", "-no_splash", "-exit", "flow/flat_timing.tcl"]
    print(f"flat: {len(arguments.sessions)} sessions with {command[0]}, {arguments.variant}, results in {out_dir}",
          flush=True)
    results = {}
    slots = threading.Semaphore(arguments.jobs)
    threads = [threading.Thread(target=run_session, args=(session, command, arguments, out_dir, results, slots))
               for session in arguments.sessions]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()

    # Summarize the figures
    lines = ["Flat timing of rwe_top, " + arguments.variant + ", times in ps", ""]
    lines.append(f"{'session':<10}" + "".join(f"{heading:>{width}}" for _, heading, width in COLUMNS)
                 + f"{'seconds':>9}  result")
    failures = unknown_rows(arguments.variant)
    copies = {}
    for session in arguments.sessions:
        problems, seconds = results[session]
        figures = read_figures(os.path.join(out_dir, f"{session}.figures"))
        with open(os.path.join(out_dir, f"{session}.log")) as channel:
            reasons = [line[11:].strip() for line in channel
                       if line.startswith("flat: FAIL ") and "flat timing checks failed" not in line]
        if problems or reasons:
            result = "FAIL"
            if reasons:
                problems = [problem for problem in problems if not problem.startswith("exited with code")]
            failures += [f"{session}: {reason}" for reason in reasons + problems]
        elif figures.get("open"):
            result = "OPEN " + figures["open"]
        else:
            result = "PASS"
        lines.append(f"{session:<10}" + "".join(f"{figures.get(name, '-') or '-':>{width}}"
                                                for name, _, width in COLUMNS)
                     + f"{seconds:>9.0f}  {result}")
        for name, value in figures.items():
            if name.startswith("slice_mean_"):
                copies.setdefault(name[11:], {})[session] = value
    if copies:
        lines += ["", "Mean register arrival in each slice copy", "",
                  f"{'copy':<10}" + "".join(f"{session:>10}" for session in arguments.sessions)]
        for copy in sorted(copies, key=lambda name: int(re.sub(r"\D", "", name) or 0)):
            lines.append(f"{copy:<10}" + "".join(f"{copies[copy].get(session, '-'):>10}"
                                                 for session in arguments.sessions))
    if failures:
        lines += ["", "Failures"] + [f"  {failure}" for failure in failures]
    with open(os.path.join(out_dir, "summary.txt"), "w") as channel:
        channel.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    if failures:
        print(f"flat: FAIL {len(failures)} failures, see {out_dir}/summary.txt")
        return 1
    print("flat: all sessions passed or open")
    return 0


if __name__ == "__main__":
    sys.exit(main())
