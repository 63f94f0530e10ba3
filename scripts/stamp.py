#!/usr/bin/env python3
"""Content stamp for a flow stage.

Writes STAMP with the sha256 of every input file, the values of the flow
settings that the stage reads, and other settings. The file and its date are
left alone when nothing changed, so make reruns a stage only when the content
of its inputs changes.
"""
import argparse
import hashlib
import pathlib
import subprocess
import sys


def settings(config, names):
    """Evaluate the flow settings in Tcl and return the named values."""
    script = f"source {{{config}}}\n" + "".join(
        f"puts \"{name}=[expr {{[info exists {name}] ? [set {name}] : {{unset}}}}]\"\n" for name in names)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60)
    if result.returncode:
        sys.exit(f"stamp: settings {config}: {result.stderr.strip()}")
    return result.stdout.splitlines()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("files", nargs="*")
    parser.add_argument("--setting", action="append", default=[])
    parser.add_argument("--config")
    parser.add_argument("--names", default="")
    args = parser.parse_args()

    lines = []
    for name in args.files:
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stamp: input {name} is missing")
        digest = hashlib.sha256()
        with path.open("rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        lines.append(f"{digest.hexdigest()}  {name}")
    lines += [f"setting  {setting}" for setting in args.setting]
    if args.config:
        lines += [f"config  {value}" for value in settings(args.config, args.names.split())]
    text = "\n".join(lines) + "\n"

    stamp = pathlib.Path(args.stamp)
    if stamp.is_file() and stamp.read_text() == text:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
    print(f"stamp: {stamp} changed")


if __name__ == "__main__":
    main()
