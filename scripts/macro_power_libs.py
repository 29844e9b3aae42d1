#!/usr/bin/env python3
"""Macro Liberty without internal power"""

import pathlib
import re
import sys


def strip_internal_power(text):
    """Return the text without its internal_power groups, and how many there were."""
    kept = []
    position = 0
    removed = 0
    for match in re.finditer(r"internal_power\s*\(\s*\)\s*\{", text):
        if match.start() < position:
            continue
        depth = 1
        index = match.end()
        while depth > 0:
            if index >= len(text):
                raise ValueError("an internal_power group is not closed")
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        line_start = text.rfind("\n", 0, match.start()) + 1
        kept.append(text[position:line_start])
        position = index
        while position < len(text) and text[position] in " \t":
            position += 1
        if position < len(text) and text[position] == "\n":
            position += 1
        removed += 1
    kept.append(text[position:])
    return "".join(kept), removed


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: macro_power_libs.py OUTPUT_DIR LIBERTY...")
    output = pathlib.Path(sys.argv[1])
    output.mkdir(parents=True, exist_ok=True)
    for name in sys.argv[2:]:
        source = pathlib.Path(name)
        text, removed = strip_internal_power(source.read_text())
        if removed == 0:
            sys.exit(f"macro_power_libs: {source} has no internal power to remove")
        if text.count("{") != text.count("}"):
            sys.exit(f"macro_power_libs: braces of {source} do not balance after the edit")
        (output / source.name).write_text(text)
        print(f"macro_power_libs: {source.name}, {removed} internal power groups removed")


if __name__ == "__main__":
    main()
