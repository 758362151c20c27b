#!/usr/bin/env python3
"""Hand-off manifest."""

import argparse
import hashlib
import os
import subprocess
import sys

MANIFEST = "MANIFEST.txt"


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit():
    try:
        result = subprocess.run(["git", "describe", "--always", "--dirty", "--abbrev=12"],
                                capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError):
        return "unknown"
    return result.stdout.strip()


def found_files(folder):
    names = []
    for root, _, files in os.walk(folder):
        for name in files:
            names.append(os.path.relpath(os.path.join(root, name), folder))
    return sorted(name for name in names if name != MANIFEST)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="hand-off folder")
    parser.add_argument("expected", nargs="+", help="files that the folder must hold, relative to it")
    parser.add_argument("--revision", required=True, help="revision named in the manifest's header")
    parser.add_argument("--threads", required=True, help="thread count of the layout runs")
    arguments = parser.parse_args()

    # Check every expected file, and that no other file is present
    manifest = os.path.join(arguments.folder, MANIFEST)
    if os.path.exists(manifest):
        os.remove(manifest)
    faults = []
    for name in arguments.expected:
        path = os.path.join(arguments.folder, name)
        if not os.path.isfile(path):
            faults.append(f"missing {name}")
        elif os.path.getsize(path) == 0:
            faults.append(f"empty {name}")
    present = found_files(arguments.folder) if os.path.isdir(arguments.folder) else []
    faults += [f"not expected {name}" for name in present if name not in arguments.expected]
    if faults:
        for fault in faults:
            print(f"handoff: FAIL: {fault}", file=sys.stderr)
        print(f"handoff: {len(faults)} faults in {arguments.folder}, no manifest written", file=sys.stderr)
        return 1

    # Write the sizes and checksums
    lines = [f"# Lorcha-TSE hand-off, {arguments.revision} revision, commit {commit()}, "
             f"layouts at {arguments.threads} threads",
             "# sha256, size in bytes, file"]
    for name in sorted(arguments.expected):
        path = os.path.join(arguments.folder, name)
        lines.append(f"{checksum(path)}  {os.path.getsize(path):>12}  {name}")
        print(f"handoff: {name}")
    with open(manifest, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"handoff: wrote {manifest} with {len(arguments.expected)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
