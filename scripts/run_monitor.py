#!/usr/bin/env python3
# ============================================================================
# run_monitor.py  Time and peak memory of a sign-off run's checks
# ============================================================================
"""Samples the process tree of a running command and charges each process to
the check folder that its command line or working folder names, below the
run's output folder. Writes a table of each check's first and last sample,
peak summed resident memory and peak process count, and the machine's peak.

    run_monitor.py --out OUTDIR --table FILE -- signoff run ...
    run_monitor.py --out OUTDIR --table FILE --pid PID

With --pid it follows a run that is already going, such as the one that
make signoff starts, until that process ends.
"""

import argparse
import os
import subprocess
import sys
import time

SAMPLE_SECONDS = 5.0


def children_of():
    parents = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as stat:
                fields = stat.read().rsplit(")", 1)[1].split()
            parents.setdefault(int(fields[1]), []).append(int(entry))
        except (OSError, IndexError, ValueError):
            continue
    return parents


def tree(root, parents):
    found, stack = [], [root]
    while stack:
        pid = stack.pop()
        found.append(pid)
        stack.extend(parents.get(pid, []))
    return found


def resident_kb(pid):
    try:
        with open(f"/proc/{pid}/status") as status:
            for line in status:
                if line.startswith("VmRSS:"):
                    return int(line.split()[1])
    except OSError:
        pass
    return 0


def check_of(pid, out_dir):
    texts = []
    try:
        with open(f"/proc/{pid}/cmdline", "rb") as cmdline:
            texts.append(cmdline.read().replace(b"\0", b" ").decode(errors="replace"))
    except OSError:
        pass
    try:
        texts.append(os.readlink(f"/proc/{pid}/cwd"))
    except OSError:
        pass
    marker = out_dir.rstrip("/") + "/"
    for text in texts:
        at = text.find(marker)
        if at >= 0:
            rest = text[at + len(marker):]
            name = rest.split("/", 1)[0].split()[0] if rest else ""
            if name:
                return name
    return None


def available_kb():
    with open("/proc/meminfo") as meminfo:
        for line in meminfo:
            if line.startswith("MemAvailable:"):
                return int(line.split()[1])
    return 0


class Followed:
    """A process that this monitor did not start: poll() is None while it
    runs, and its exit code is unknown once it has ended."""

    def __init__(self, pid):
        self.pid = pid
        self.returncode = None

    def poll(self):
        if os.path.isdir(f"/proc/{self.pid}"):
            return None
        self.returncode = "unknown (followed)"
        return self.returncode


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="the run's output folder")
    parser.add_argument("--table", required=True, help="where to write the table")
    parser.add_argument("--pid", type=int, help="follow this running process instead of starting one")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if bool(command) == bool(args.pid):
        parser.error("give either a command or --pid")
    out_dir = os.path.realpath(args.out)

    start = time.time()
    if args.pid:
        if not os.path.isdir(f"/proc/{args.pid}"):
            parser.error(f"no process {args.pid}")
        process = Followed(args.pid)
        command = [f"process {args.pid}"]
    else:
        process = subprocess.Popen(command)
    checks = {}
    lowest_available = available_kb()
    peak_total = 0
    written = 0.0

    def write_table(state):
        with open(args.table, "w") as table:
            table.write(f"# command: {' '.join(command)}\n")
            table.write(f"# {state}, {time.time() - start:.0f} s, "
                        f"peak tree resident {peak_total / 1048576:.1f} GB, "
                        f"least available {lowest_available / 1048576:.1f} GB\n")
            table.write(f"{'check':<16} {'first_s':>8} {'last_s':>8} {'span_min':>9} {'peak_gb':>8} {'procs':>6}\n")
            for name, (first, last, peak, most) in sorted(checks.items(), key=lambda item: item[1][0]):
                table.write(f"{name:<16} {first:8.0f} {last:8.0f} {(last - first) / 60:9.1f} "
                            f"{peak / 1048576:8.1f} {most:6d}\n")

    # The table is written again every minute, so that a stopped run keeps
    # what was measured.
    while process.poll() is None:
        now = time.time() - start
        sums = {}
        total = 0
        for pid in tree(process.pid, children_of()):
            kb = resident_kb(pid)
            total += kb
            name = check_of(pid, out_dir) or "(run)"
            resident, count = sums.get(name, (0, 0))
            sums[name] = (resident + kb, count + 1)
        peak_total = max(peak_total, total)
        lowest_available = min(lowest_available, available_kb())
        for name, (resident, count) in sums.items():
            first, last, peak, most = checks.get(name, (now, now, 0, 0))
            checks[name] = (first, now, max(peak, resident), max(most, count))
        if now - written >= 60.0:
            write_table("running")
            written = now
        time.sleep(SAMPLE_SECONDS)

    write_table(f"exit {process.returncode}")
    return process.returncode if isinstance(process.returncode, int) else 0


if __name__ == "__main__":
    sys.exit(main())
