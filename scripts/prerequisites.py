#!/usr/bin/env python3
# ============================================================================
# prerequisites.py
# Commands, modules and kit files that long runs need
# ============================================================================

import argparse
import importlib.util
import os
import shutil
import subprocess
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--command", action="append", default=[], help="a command that must be on PATH")
    parser.add_argument("--module", action="append", default=[], help="a module of this Python")
    parser.add_argument("--python-module", action="append", default=[], nargs=2, metavar=("PYTHON", "MODULE"),
                        help="a module of another Python")
    parser.add_argument("--path", action="append", default=[], help="a file or folder that must exist")
    args = parser.parse_args()

    missing = []
    for command in args.command:
        if shutil.which(command) is None:
            missing.append(f"command {command}")
    for module in args.module:
        if importlib.util.find_spec(module) is None:
            missing.append(f"Python module {module} of {sys.executable}")
    for python, module in args.python_module:
        if shutil.which(python) is None:
            missing.append(f"command {python}")
            continue
        found = subprocess.run([python, "-c", f"import {module}"], capture_output=True)
        if found.returncode != 0:
            missing.append(f"Python module {module} of {python}")
    for path in args.path:
        if not Path(os.path.expandvars(path)).exists():
            missing.append(f"file or folder {path}")

    for item in missing:
        print(f"prerequisites: missing {item}", file=sys.stderr)
    if missing:
        print("prerequisites: install what the README lists under Building and testing", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
