#!/usr/bin/env python3
# ============================================================================
# stamp.py
# Content hash stamps for the make flow
# ============================================================================

import hashlib
import sys
from pathlib import Path


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: stamp.py STAMP [FILE | =VALUE] ...")
    stamp = Path(sys.argv[1])
    digest = hashlib.sha256()
    for item in sys.argv[2:]:
        digest.update(item.encode() + b"\0")
        if item.startswith("="):
            continue
        path = Path(item)
        if not path.is_file():
            sys.exit(f"stamp.py: missing input {item}")
        digest.update(path.read_bytes())
    text = digest.hexdigest() + "\n"
    if not stamp.exists() or stamp.read_text() != text:
        stamp.parent.mkdir(parents=True, exist_ok=True)
        stamp.write_text(text)


if __name__ == "__main__":
    main()
