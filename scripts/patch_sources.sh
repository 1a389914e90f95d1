#!/usr/bin/env bash
# usage: scripts/patch_sources.sh FOLDER DESIGN_JSON PATCH...
set -eu

project_dir=$(cd "$(dirname "$0")/.." && pwd)
cd "$project_dir"
folder=$1
design_json=$2
shift 2

rm -rf "$folder"
mkdir -p "$folder"
cp -r rtl model tb "$folder"/

# each patch in turn, with the bench runs of eco/NAME_tests.txt beside it
tests=$(mktemp)
trap 'rm -f "$tests"' EXIT
for patch in "$@"; do
  patch -p1 -s -d "$folder" --no-backup-if-mismatch < "$patch"
  cat "${patch%.patch}_tests.txt" >> "$tests"
done
if find "$folder" -name '*.rej' -o -name '*.orig' | grep -q .; then
  echo "$* did not apply cleanly in this order"
  exit 1
fi
python3 scripts/search_design.py design.json "$folder" "$tests" "$design_json"
