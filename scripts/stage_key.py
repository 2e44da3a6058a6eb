#!/usr/bin/env python3

import argparse
import hashlib
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="digest of a stage's inputs")
    parser.add_argument("key", type=Path)
    parser.add_argument("--text", action="append", default=[])
    parser.add_argument("files", type=Path, nargs="*")
    args = parser.parse_args()

    lines = [f"text {hashlib.sha256(text.encode()).hexdigest()}" for text in args.text]
    for path in args.files:
        if not path.is_file():
            sys.exit(f"stage_key: missing input {path}")
        lines.append(f"{hashlib.sha256(path.read_bytes()).hexdigest()} {path}")
    text = "\n".join(lines) + "\n"

    # a new date only when the contents changed, so that make reruns the stage on content alone
    if not args.key.exists() or args.key.read_text() != text:
        args.key.parent.mkdir(parents=True, exist_ok=True)
        args.key.write_text(text)


if __name__ == "__main__":
    main()
