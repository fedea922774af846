#!/usr/bin/env python3
# Design description of a patched copy

import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Point a design description at a patched copy of its sources")
    parser.add_argument("design", type=Path)
    parser.add_argument("copy", type=Path)
    arguments = parser.parse_args()

    design = json.loads(arguments.design.read_text())

    # Take each file from the copy where the copy holds it
    def moved(path):
        copied = arguments.copy / path
        if not copied.is_file():
            return path
        return copied.as_posix()

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])
    missing = [path for path in design["files"] + design["bench"]["files"] if not Path(path).is_file()]
    if missing:
        sys.exit(f"eco_design: missing {', '.join(missing)}")
    json.dump(design, sys.stdout, indent=2)
    print()
    print(f"eco_design: {len(design['files'])} design files and {len(design['bench']['files'])} bench files from {arguments.copy}", file=sys.stderr)


if __name__ == "__main__":
    main()
