#!/usr/bin/env python3
import argparse
import hashlib
import pathlib
import re
import sys

HEADER = re.compile(r"^#\s*([A-Z][A-Z ]+)$")


def section_text(path, names):
    keep = False
    lines = []
    for line in pathlib.Path(path).read_text().splitlines():
        match = HEADER.match(line.strip())
        if match:
            keep = match.group(1).strip() in names
        if keep:
            lines.append(line)
    return "\n".join(lines).encode()


def digest(inputs, settings):
    total = hashlib.sha256(settings.encode())
    for item in inputs:
        path, _, sections = item.partition("@")
        total.update(item.encode())
        if not pathlib.Path(path).is_file():
            total.update(b"missing")
        elif sections:
            total.update(section_text(path, sections.split(",")))
        else:
            total.update(pathlib.Path(path).read_bytes())
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["check", "write"])
    parser.add_argument("stamp")
    parser.add_argument("--settings", default="")
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--inputs", nargs="*", default=[])
    args = parser.parse_args()

    # The digest is taken before the stage runs and kept aside, so an input
    # edited while the stage runs still counts as changed next time.
    stamp = pathlib.Path(args.stamp)
    pending = stamp.with_suffix(".pending")
    if args.action == "write":
        pending.replace(stamp)
        return 0
    value = digest(args.inputs, args.settings)
    current = stamp.is_file() and stamp.read_text().strip() == value
    if current and all(pathlib.Path(output).is_file() for output in args.outputs):
        return 0
    stamp.parent.mkdir(parents=True, exist_ok=True)
    pending.write_text(value + "\n")
    return 1


if __name__ == "__main__":
    sys.exit(main())
