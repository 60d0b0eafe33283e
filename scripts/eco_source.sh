#!/bin/bash
# usage: scripts/eco_source.sh OUT
# A copy of the design, bench, model and cases with the patches of eco/ applied. The copy's
# design.json names the copy's files from the project's root, where the sign-off command runs.
set -eu
cd "$(dirname "$0")/.."
out=$1

rm -rf "$out"
mkdir -p "$out/tests"
cp -r rtl tb model design.json "$out/"
cp -r tests/cases "$out/tests/cases"

# patches in name order, each of which must apply without fuzz
for patch in eco/*.patch; do
    patch -d "$out" -p1 -F 0 --no-backup-if-mismatch --quiet < "$patch"
done

# cases written by the patched model
if [ -d eco/cases ]; then
    cp -r eco/cases/. "$out/tests/cases/"
fi

python3 - "$out" <<'PYTHON'
import json
import sys

out = sys.argv[1]
design = json.load(open(f"{out}/design.json"))
design["files"] = [f"{out}/{path}" for path in design["files"]]
for key in ("files", "inc", "data"):
    design["bench"][key] = [f"{out}/{path}" for path in design["bench"][key]]
design["model"] = f"{out}/{design['model']}"
json.dump(design, open(f"{out}/design.json", "w"), indent=2)
PYTHON
echo "eco source: $(ls eco/*.patch | wc -l) patches applied in $out"
