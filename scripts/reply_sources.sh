#!/usr/bin/env bash
# usage: scripts/reply_sources.sh FOLDER DESIGN_JSON [PATCH TESTS]
set -eu

project_dir=$(cd "$(dirname "$0")/.." && pwd)
cd "$project_dir"
folder=$1
design_json=$2
reply_patch=${3:-eco/reply.patch}
reply_tests=${4:-eco/reply_tests.txt}

rm -rf "$folder"
mkdir -p "$folder"
cp -r rtl model tb "$folder"/

# the release 1.1 patch, then the mend
for patch in eco/search.patch "$reply_patch"; do
  patch -p1 -s -d "$folder" --no-backup-if-mismatch < "$patch"
done
if find "$folder" -name '*.rej' -o -name '*.orig' | grep -q .; then
  echo "$reply_patch did not apply cleanly on top of eco/search.patch"
  exit 1
fi

tests=$(mktemp)
trap 'rm -f "$tests"' EXIT
cat eco/search_tests.txt "$reply_tests" > "$tests"
python3 scripts/search_design.py design.json "$folder" "$tests" "$design_json"
