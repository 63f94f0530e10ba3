#!/usr/bin/env python3
"""Name the commits whose files a stage's stamp records.

usage: stamp_commits.py STAMP...

A stage's stamp (build/LEVEL/STAGE.inputs, written by scripts/stamp.py) holds the sha256 of every file that the
stage read. For each stamp this prints the first and the last commit, by date, whose tracked files among those have
exactly those hashes; files under build/ are left out. Fails on a stamp without tracked files or one that no commit
matches.
"""
import hashlib
import subprocess
import sys


def git(*args, binary=False):
    result = subprocess.run(["git", *args], capture_output=True, text=not binary)
    return result.returncode, result.stdout


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: stamp_commits.py STAMP...")
    _, listing = git("log", "--format=%h %ad", "--date=format:%Y-%m-%d %H:%M")
    commits = [line.split(" ", 1) for line in listing.splitlines()]
    failed = False
    for stamp in sys.argv[1:]:
        files = []
        with open(stamp) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) == 2 and len(fields[0]) == 64 and not fields[1].startswith("build/"):
                    files.append((fields[0], fields[1]))
        if not files:
            print(f"stamp_commits: FAIL, {stamp} records no tracked file")
            failed = True
            continue
        matches = []
        for commit, date in commits:
            for digest, path in files:
                code, content = git("show", f"{commit}:{path}", binary=True)
                if code or hashlib.sha256(content).hexdigest() != digest:
                    break
            else:
                matches.append((date, commit))
        if not matches:
            print(f"stamp_commits: FAIL, no commit has the {len(files)} files of {stamp}")
            failed = True
            continue
        matches.sort()
        print(f"{stamp}: {len(files)} files, {len(matches)} commits, first {matches[0][1]} ({matches[0][0]}),"
              f" last {matches[-1][1]} ({matches[-1][0]})")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
