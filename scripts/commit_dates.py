#!/usr/bin/env python3
"""Set each tracked file that matches HEAD to the time of the last commit that changed it.

make and the flow's own makefile redo a stage when an input is newer than its result. A fresh
checkout dates every file at the moment of the checkout, so a kept build/ would be rebuilt from
synthesis on although no input changed. With each unmodified file dated by its last commit, a stage
is redone only where a commit changed an input after the stage was built. Files with changes in the
work tree keep their own dates.

usage: scripts/commit_dates.py [--dry-run]
"""
import os
import subprocess
import sys


def git(*args):
    return subprocess.run(["git", *args], check=True, capture_output=True, text=True).stdout


def main():
    dry_run = "--dry-run" in sys.argv[1:]
    root = git("rev-parse", "--show-toplevel").strip()
    os.chdir(root)
    tracked = set(git("ls-files", "-z").split("\0")) - {""}
    changed = set(git("diff", "--name-only", "-z", "HEAD").split("\0")) - {""}
    dates = {}
    # newest commit first: the first date seen for a file is its last change
    stamp = None
    for line in git("log", "--format=@%ct", "--name-only", "--no-renames", "HEAD").splitlines():
        if line.startswith("@"):
            stamp = int(line[1:])
        elif line and line not in dates:
            dates[line] = stamp
    missing = sorted(f for f in tracked - changed if f not in dates)
    if missing:
        sys.exit("commit_dates: no commit found for " + ", ".join(missing[:5]))
    count = 0
    for name in sorted(tracked - changed):
        if os.path.islink(name) or not os.path.exists(name):
            continue
        if not dry_run:
            os.utime(name, (dates[name], dates[name]))
        count += 1
    print(f"commit_dates: {count} files dated by their last commit, {len(changed)} changed files left alone")


if __name__ == "__main__":
    main()
