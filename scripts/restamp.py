#!/usr/bin/env python3
"""Date each committed file by the commit that last changed it.

A checkout is laid with the time of checkout on every file, so a build folder kept from an
earlier session would be rebuilt from synthesis on. The flow's make compares dates: dating each
file by its last change makes a stage rerun when its inputs' content changed since it ran, not
because the checkout is new. Files with uncommitted changes keep their own date.
"""
import os
import subprocess
import sys


def git(*args):
    return subprocess.run(["git", *args], check=True, capture_output=True, text=True).stdout


def main():
    root = git("rev-parse", "--show-toplevel").strip()
    os.chdir(root)
    changed = set()
    for line in git("status", "--porcelain", "--no-renames").splitlines():
        changed.add(line[3:])
    tracked = set(git("ls-files").splitlines())
    stamped = {}
    when = None
    for line in git("log", "--format=@%ct", "--name-only", "--no-renames", "HEAD").splitlines():
        if line.startswith("@"):
            when = int(line[1:])
        elif line and line not in stamped and line in tracked:
            stamped[line] = when
    count = 0
    for path, seconds in stamped.items():
        if path in changed or not os.path.isfile(path) or os.path.islink(path):
            continue
        os.utime(path, (seconds, seconds))
        count += 1
    missing = len(tracked - set(stamped))
    print(f"restamp: {count} files dated by their last commit, {len(changed)} with local changes kept", file=sys.stderr)
    if missing:
        print(f"restamp: {missing} tracked files not found in the history", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
