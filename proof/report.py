#!/usr/bin/env python3
# ============================================================================
# report.py : summary of the proof's tasks
# ============================================================================

"""Print one line per task of a property check run: its result, its time
and, where it left a trace, the trace length and the longest lone-queue
interval in it.

usage: report.py RUN_DIR SBY_FILE
"""

import glob
import os
import re
import sys


def tasks(sby_file):
    names = []
    section = None
    for line in open(sby_file):
        line = line.strip()
        if line.startswith("["):
            section = line
        elif section == "[tasks]" and line and not line.startswith("#"):
            names.append(line.split()[0])
    return names


def load_vcd(path):
    codes = {}
    scope = []
    values = {}
    time = 0
    last = 0
    for line in open(path):
        line = line.strip()
        if line.startswith("$scope"):
            scope.append(line.split()[2])
        elif line.startswith("$upscope"):
            scope.pop()
        elif line.startswith("$var"):
            fields = line.split()
            if len(scope) == 1:
                codes.setdefault(fields[3], []).append(fields[4])
        elif line.startswith("#"):
            time = int(line[1:])
            last = max(last, time)
        elif line and line[0] in "01bx":
            if line[0] == "b":
                value, code = line[1:].split()
            else:
                value, code = line[0], line[1:]
            for name in codes.get(code, []):
                values.setdefault(name, {})[time] = value
    return values, last


def series(values, name, last, step):
    result = []
    current = 0
    changes = values.get(name, {})
    for time in range(0, last + 1, step):
        if time in changes:
            text = changes[time]
            current = int(text, 2) if set(text) <= set("01") else 0
        result.append(current)
    return result


def trace_summary(workdir):
    traces = sorted(glob.glob(os.path.join(workdir, "engine_*", "trace*.vcd")))
    traces = [trace for trace in traces if "induct" not in trace]
    if not traces:
        return ""
    values, last = load_vcd(traces[0])
    times = sorted({time for changes in values.values() for time in changes})
    # the clock toggles at half steps, so a cycle spans two time stamps
    half = min((b - a for a, b in zip(times, times[1:]) if b > a), default=5)
    step = 2 * half
    watch = series(values, "watch", last, step)
    age = series(values, "won_age", last, step)
    pick = series(values, "lone_pick", last, step)
    longest = max((a for w, a in zip(watch, age) if w), default=0)
    repicked = [a for w, a, p in zip(watch, age, pick) if w and p]
    text = f"trace of {len(age)} cycles"
    if repicked:
        text += f", lone queue granted again after {max(repicked)} cycles"
    elif longest:
        text += f", lone queue not granted again within {longest} cycles"
    return text


def main():
    run_dir, sby_file = sys.argv[1], sys.argv[2]
    stem = os.path.splitext(os.path.basename(sby_file))[0]
    print(f"{'task':<12} {'result':<8} {'time':>8}  detail", flush=True)
    for task in tasks(os.path.join(run_dir, sby_file)):
        workdir = os.path.join(run_dir, f"run_{task}")
        status = "missing"
        seconds = ""
        detail = ""
        status_file = os.path.join(workdir, "status")
        if os.path.exists(status_file):
            status = open(status_file).read().split()[0]
        log = os.path.join(workdir, "logfile.txt")
        if os.path.exists(log):
            text = open(log).read()
            stamps = re.findall(r"^SBY\s+(\d+):(\d+):(\d+) \[run_" + task + r"\] (?:engine_0\S*: starting process|DONE)",
                                text, re.M)
            if stamps:
                first, final = [int(h) * 3600 + int(m) * 60 + int(s) for h, m, s in (stamps[0], stamps[-1])]
                seconds = f"{(final - first) % 86400} s"
            failed = re.findall(r"(failed assertion|reached cover statement) \S+?\.(\w+) at .*?(?:step (\d+))?$",
                                text, re.M)
            for kind, name, at in failed[:1]:
                detail = f"{name}" + (f" at step {at}" if at else "")
            summary = trace_summary(workdir)
            if summary:
                detail = f"{detail}, {summary}" if detail else summary
        print(f"{task:<12} {status:<8} {seconds:>8}  {detail}")
    print(f"({stem}, {run_dir})")


if __name__ == "__main__":
    main()
