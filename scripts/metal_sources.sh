#!/usr/bin/env bash
# usage: scripts/metal_sources.sh FOLDER DESIGN_JSON
set -eu

project_dir=$(cd "$(dirname "$0")/.." && pwd)
cd "$project_dir"
folder=$1
design_json=$2

rm -rf "$folder"
mkdir -p "$folder"
cp -r rtl model tb "$folder"/

# the release 1.1 patch, the metal revision's and the reply mend
for patch in eco/search.patch eco/metal.patch eco/reply.patch; do
  patch -p1 -s -d "$folder" --no-backup-if-mismatch < "$patch"
done
if find "$folder" -name '*.rej' -o -name '*.orig' | grep -q .; then
  echo "eco/metal.patch and eco/reply.patch did not apply cleanly on top of eco/search.patch"
  exit 1
fi

tests=$(mktemp)
trap 'rm -f "$tests"' EXIT
cat eco/search_tests.txt eco/metal_tests.txt eco/reply_tests.txt > "$tests"
python3 scripts/search_design.py design.json "$folder" "$tests" "$design_json"
