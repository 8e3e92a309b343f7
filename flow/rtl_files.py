#!/usr/bin/env python3
"""Print the RTL files that a module needs, package first, one per line."""

import re
import sys
from pathlib import Path

MODULE = re.compile(r"^\s*(?:module|package)\s+(\w+)", re.MULTILINE)
WORD = re.compile(r"\b(\w+)\b")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.DOTALL)


def main():
    top = sys.argv[1]
    folders = [Path(folder) for folder in sys.argv[2:]] or [Path("rtl")]

    defined = {}
    for folder in folders:
        for path in sorted(folder.glob("*.sv")):
            text = COMMENT.sub("", path.read_text())
            for name in MODULE.findall(text):
                defined.setdefault(name, (path, text))

    if top not in defined:
        sys.exit(f"rtl_files: no module {top} in {' '.join(map(str, folders))}")

    needed = []
    pending = [top]
    while pending:
        name = pending.pop()
        if name in needed:
            continue
        needed.append(name)
        path, text = defined[name]
        for word in set(WORD.findall(text)):
            if word in defined and word != name and word not in needed:
                pending.append(word)

    files = sorted({defined[name][0] for name in needed})
    packages = [path for path in files if path.stem.endswith("_pkg")]
    for path in packages + [path for path in files if path not in packages]:
        print(path)


if __name__ == "__main__":
    main()
