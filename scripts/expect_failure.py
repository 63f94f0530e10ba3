#!/usr/bin/env python3
"""Run a check that must fail, and pass only if it fails for the expected reasons.

usage: expect_failure.py --says FILE -- COMMAND...

FILE holds one expected line fragment per line. The check passes when
COMMAND exits non-zero and prints every fragment.
"""
import argparse
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--says", required=True)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        sys.exit("expect_failure: no command")
    expected = [line.strip() for line in open(args.says) if line.strip() and not line.startswith("#")]

    result = subprocess.run(command, capture_output=True, text=True, timeout=1800)
    output = result.stdout + result.stderr
    print(output, end="")
    missing = [line for line in expected if line not in output]
    if result.returncode == 0:
        sys.exit("expect_failure: FAIL, the check passed a bad input")
    if missing:
        sys.exit("expect_failure: FAIL, the check did not report: " + "; ".join(missing))
    print(f"expect_failure: PASS, the check failed as expected ({len(expected)} findings)")


if __name__ == "__main__":
    main()
