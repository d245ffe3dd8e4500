#!/usr/bin/env python3
"""Copy the hand-off files into one folder and list them in its manifest."""
import argparse
import hashlib
import shutil
import subprocess
import sys
from pathlib import Path


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    changes = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout
    return f"{head} dirty" if changes.strip() else head


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--entry", action="append", default=[], metavar="TARGET:SOURCE:NAME",
                        help="make target that wrote SOURCE, and its name in the hand-off folder")
    parser.add_argument("--verdict", action="append", default=[], type=Path,
                        help="report whose last line is a verdict, repeated in the manifest")
    args = parser.parse_args()

    entries = []
    for entry in args.entry:
        fields = entry.split(":")
        if len(fields) != 3 or not all(fields):
            sys.exit(f"handoff: entry '{entry}' is not TARGET:SOURCE:NAME")
        entries.append(fields)
    missing = [source for _, source, _ in entries if not Path(source).is_file()]
    if missing:
        sys.exit("handoff: missing " + ", ".join(missing))
    names = [name for _, _, name in entries]
    if len(set(names)) != len(names):
        sys.exit("handoff: a name is given twice")

    revision = commit()
    lines = []
    for report in args.verdict:
        if not report.is_file():
            sys.exit(f"handoff: no report {report}")
        last = report.read_text().strip().splitlines()[-1:]
        if not last or not last[0].split()[-1] in ("PASS", "FAIL"):
            sys.exit(f"handoff: {report} ends without a verdict")
        lines.append(f"# {report.name}: {last[0]}")
    lines.append("# file\tcommit\tmake target\tsha256\tsource")
    for target, source, name in entries:
        destination = args.out / name
        destination.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, destination)
        lines.append(f"{name}\t{revision}\t{target}\t{digest(destination)}\t{source}")
    manifest = args.out / "manifest.txt"
    manifest.write_text("\n".join(lines) + "\n")
    print(f"handoff: {len(entries)} files in {args.out}, commit {revision}")


if __name__ == "__main__":
    main()
