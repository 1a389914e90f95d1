#!/usr/bin/env bash
# usage: scripts/search_sources.sh FOLDER DESIGN_JSON
set -eu

project_dir=$(cd "$(dirname "$0")/.." && pwd)
cd "$project_dir"
folder=$1
design_json=$2

rm -rf "$folder"
mkdir -p "$folder"
cp -r rtl model tb "$folder"/
patch -p1 -s -d "$folder" --no-backup-if-mismatch < eco/search.patch
if find "$folder" -name '*.rej' -o -name '*.orig' | grep -q .; then
  echo "eco/search.patch did not apply cleanly"
  exit 1
fi
python3 scripts/search_design.py design.json "$folder" eco/search_tests.txt "$design_json"
