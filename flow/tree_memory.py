#!/usr/bin/env python3
"""Peak resident memory of a command's whole process tree.

Runs the command, samples the resident set of the command and every process
below it once a second from /proc, and writes the largest sum seen to the
file given by --report (one line: 'peak_tree_rss_gb N', then the command).
The command's exit status is passed on. A sample that cannot read /proc
fails the measurement, and a sample where the command has already ended (or
reads no memory) is no sample: with no sample the report says 'unmeasured'
and the exit status is 3 unless the command itself failed.

usage: tree_memory.py --report FILE [--interval S] -- COMMAND ...
"""
import argparse
import os
import subprocess
import sys
import time

PAGE = os.sysconf("SC_PAGE_SIZE")


def children_map():
    """Parent pid -> child pids, from /proc/*/stat."""
    kids = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as handle:
                text = handle.read()
        except OSError:
            continue  # ended between the listing and the read
        # The command name may hold spaces: the parent pid follows the ')'
        parent = int(text.rsplit(")", 1)[1].split()[1])
        kids.setdefault(parent, []).append(int(entry))
    return kids


def tree_rss(root):
    """Sum of resident bytes of root and all its descendants, or None where
    the root itself could not be read (it has ended: no sample)."""
    kids = children_map()
    total = 0
    stack = [root]
    while stack:
        pid = stack.pop()
        try:
            with open(f"/proc/{pid}/statm") as handle:
                total += int(handle.read().split()[1]) * PAGE
        except OSError:
            if pid == root:
                return None
            # a descendant that ended since the listing
        stack.extend(kids.get(pid, []))
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--interval", type=float, default=1.0)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no command")
    process = subprocess.Popen(command)
    peak = 0
    samples = 0
    failed = None
    while process.poll() is None:
        try:
            rss = tree_rss(process.pid)
            if rss is not None and rss > 0:
                peak = max(peak, rss)
                samples += 1
        except Exception as error:  # an unreadable /proc fails the measurement
            failed = repr(error)
        time.sleep(args.interval)
    status = process.returncode
    with open(args.report, "w") as handle:
        if failed or samples == 0:
            handle.write(f"peak_tree_rss_gb unmeasured ({failed or 'no sample'})\n")
            status = status or 3
        else:
            handle.write(f"peak_tree_rss_gb {peak / 2**30:.2f} ({samples} samples)\n")
        handle.write("command " + " ".join(command) + "\n")
    sys.exit(status)


if __name__ == "__main__":
    main()
