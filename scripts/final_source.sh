#!/bin/bash
# Source tree of the final revision: the frozen base with eco/final.patch applied
set -euo pipefail

cd "$(dirname "$0")/.."
dest=${1:-build/final/src}
for tool in rsync flock; do
  command -v $tool > /dev/null || { echo "final_source: $tool is missing" >&2; exit 1; }
done

# The copy is made in a staging folder and then synchronized by content, so
# that files a running bench or sign-off reads are rewritten only when their
# content changes. A copy rewritten in place while sign-off's gate-level
# bench read its test cases failed one run (run record of SF2).
# Runs of this script for the same copy take turns, each in a staging
# folder of its own: two at once (a sign-off and `make final-views`) once
# emptied each other's staging folder and left a partial copy.
final=$dest
mkdir -p "$(dirname "$final")"
exec 9> "$final.lock"
flock 9
dest=$(mktemp -d "$final.stage.XXXXXX")
trap 'rm -rf "$dest"' EXIT
mkdir -p "$dest/tests"
for folder in rtl model tb doc designs constraints; do
  cp -r "$folder" "$dest/"
done
cp -r tests/cases "$dest/tests/"

# The patch must apply exactly, because a shifted hunk in the RTL or the bench would go unnoticed
if ! patch -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch -d "$dest" < eco/final.patch > "$dest/patch.log" 2>&1; then
  cat "$dest/patch.log" >&2
  echo "final_source: eco/final.patch does not apply to the base" >&2
  exit 1
fi
if [[ -n $(find "$dest" -name '*.rej' -o -name '*.orig') ]]; then
  echo "final_source: rejected or offset hunks in $dest" >&2
  exit 1
fi

# Vectors of the final model, checked against it and its unit cases
python3 "$dest/model/make_vectors.py" --output "$dest/tests/cases"
python3 "$dest/model/check_model.py" 2> "$dest/check_model.log" || { cat "$dest/check_model.log" >&2; exit 1; }
python3 "$dest/model/rgs_model.py" $(dirname "$dest"/tests/cases/*/counts.hex)

# Design file for sign-off, with the base's settings and the copy's sources. Its paths are relative to the
# project root, from which sign-off runs.
python3 - "$final" "$dest" <<'PYTHON'
import json
import sys

dest = sys.argv[1].rstrip("/")
stage = sys.argv[2].rstrip("/")
design = json.load(open("designs/rgs.json"))
design["files"] = ["%s/%s" % (dest, name) for name in design["files"]]
design["spec"] = "%s/%s" % (dest, design["spec"])
design["model"] = "%s/%s" % (dest, design["model"])
bench = design["bench"]
bench["files"] = ["%s/%s" % (dest, name) for name in bench["files"]]
bench["data"] = ["%s/%s" % (dest, name) for name in bench["data"]]
bench["defines"] = {"RGS_CASES": '"%s/tests/cases/"' % dest}
with open("%s/designs/rgs_final.json" % stage, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
PYTHON
mkdir -p "$final"
rsync -rl --checksum --delete "$dest/" "$final/"
echo "final_source: $final ready"
