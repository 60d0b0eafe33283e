#!/usr/bin/env python3
import json
import re
import subprocess
import sys
from pathlib import Path


def committed(commit, path):
    result = subprocess.run(["git", "show", f"{commit}:{path}"], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"reference_rtl: {path} is not in commit {commit}: {result.stderr.strip()}")
    return result.stdout


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: reference_rtl.py COMMIT PREFIX OUTPUT")
    commit, prefix, output = sys.argv[1:]

    # the files of the commit's design.json, as committed
    design = json.loads(committed(commit, "design.json"))
    sources = [(path, committed(commit, path)) for path in design["files"]]

    declaration = re.compile(r"^\s*(?:module|package|interface)\s+(\w+)", re.MULTILINE)
    names = sorted({name for _, text in sources for name in declaration.findall(text)})
    if design["top"] not in names:
        sys.exit(f"reference_rtl: no module {design['top']} in the files of {commit}")

    # Every use of a declared name is renamed, instances and package references included. The
    # macros and the clock gate cell are not declared in the RTL, so both designs share their models.
    pattern = re.compile(r"\b(" + "|".join(map(re.escape, names)) + r")\b")

    # one file in the order of design.json, so that the package comes first
    text = "".join(f"// {commit}:{path}\n" + pattern.sub(lambda match: prefix + match.group(1), source)
                   for path, source in sources)
    Path(output).parent.mkdir(parents=True, exist_ok=True)
    Path(output).write_text(text)

    print(f"reference RTL of {commit}: {len(sources)} files, {len(names)} modules and packages "
          f"renamed to {prefix}*, top {prefix}{design['top']}")


if __name__ == "__main__":
    main()
