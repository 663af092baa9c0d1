#!/usr/bin/env python3
# ============================================================================
# peak_memory.py
# Runs a command and records the peak memory of its whole process tree
# ============================================================================
"""Run a command, sample the proportional set size (PSS) of the command and
all its descendants, and write the peak to a log.

    peak_memory.py --log FILE [--interval S] -- COMMAND ...

Every sample is one line of the log: the time, the tree's PSS in MiB and the
three largest processes. The last lines give the peak, the time it was seen
and the processes at the peak. PSS shares each shared page among the
processes that map it, so that the sum does not count shared libraries
twice. The exit status is the command's. A sample that reads no process of
a tree that still runs is an error, so that a log never shows a peak of
zero for a run that it could not see.
"""

import argparse
import os
import subprocess
import sys
import time


def children_map():
    """Parent PID -> list of child PIDs, from /proc."""
    tree = {}
    for name in os.listdir("/proc"):
        if not name.isdigit():
            continue
        try:
            with open(f"/proc/{name}/stat") as handle:
                fields = handle.read().rsplit(")", 1)[1].split()
        except OSError:
            continue
        tree.setdefault(int(fields[1]), []).append(int(name))
    return tree


def descendants(root):
    tree = children_map()
    found, stack = [], [root]
    while stack:
        pid = stack.pop()
        found.append(pid)
        stack.extend(tree.get(pid, []))
    return found


def pss_kib(pid):
    """PSS of one process in KiB, or None once it has gone."""
    try:
        with open(f"/proc/{pid}/smaps_rollup") as handle:
            for line in handle:
                if line.startswith("Pss:"):
                    return int(line.split()[1])
    except OSError:
        return None
    return None


def command_name(pid):
    try:
        with open(f"/proc/{pid}/cmdline", "rb") as handle:
            words = handle.read().split(b"\0")
    except OSError:
        return "?"
    words = [w.decode(errors="replace") for w in words if w]
    if not words:
        return "?"
    text = " ".join([os.path.basename(words[0])] + words[1:4])
    return text[:80]


def sample(root):
    processes = []
    for pid in descendants(root):
        kib = pss_kib(pid)
        if kib is not None:
            processes.append((kib, pid))
    processes.sort(reverse=True)
    return sum(k for k, _ in processes), processes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--log", required=True)
    parser.add_argument("--interval", type=float, default=5.0)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no command given")

    start = time.time()
    child = subprocess.Popen(command)
    peak, peak_time, peak_top = 0, 0.0, []
    with open(args.log, "w") as log:
        log.write(f"# command: {' '.join(command)}\n")
        log.write("# seconds  PSS_MiB  largest processes (MiB)\n")
        while child.poll() is None:
            total, processes = sample(child.pid)
            if not processes and child.poll() is None:
                log.write("# error: no process of the running tree could be read\n")
                child.wait()
                print(f"peak_memory: could not read the tree of {command[0]}", file=sys.stderr)
                return 2
            now = time.time() - start
            top = [(kib, command_name(pid)) for kib, pid in processes[:3]]
            log.write(f"{now:8.0f} {total / 1024:8.0f}  " +
                      "; ".join(f"{name} {kib / 1024:.0f}" for kib, name in top) + "\n")
            log.flush()
            if total > peak:
                peak, peak_time, peak_top = total, now, top
            time.sleep(args.interval)
        elapsed = time.time() - start
        log.write(f"peak_pss_gib {peak / 1024 / 1024:.2f}\n")
        log.write(f"peak_at_s {peak_time:.0f}\n")
        for kib, name in peak_top:
            log.write(f"peak_process {kib / 1024 / 1024:.2f} GiB {name}\n")
        log.write(f"wall_s {elapsed:.0f}\n")
        log.write(f"exit {child.returncode}\n")
    print(f"peak_memory: {peak / 1024 / 1024:.2f} GiB at {peak_time:.0f} s of {elapsed:.0f} s, "
          f"exit {child.returncode}", file=sys.stderr)
    return child.returncode


if __name__ == "__main__":
    sys.exit(main())
