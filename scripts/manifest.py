#!/usr/bin/env python3
# ============================================================================
# manifest.py  Sizes and SHA-256 sums of a hand-off folder
# ============================================================================

import argparse
import hashlib
import sys
from pathlib import Path

SKIPPED = {"manifest.txt", "manifest.txt.new"}


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Sizes and SHA-256 sums of the files of a folder")
    parser.add_argument("folder", type=Path)
    args = parser.parse_args()
    files = sorted(path for path in args.folder.iterdir() if path.is_file() and path.name not in SKIPPED)
    if not files:
        print(f"manifest: no files in {args.folder}", file=sys.stderr)
        return 1
    width = max(len(path.name) for path in files)
    print(f"{'file':{width}}  {'bytes':>10}  sha256")
    for path in files:
        print(f"{path.name:{width}}  {path.stat().st_size:10d}  {digest(path)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
