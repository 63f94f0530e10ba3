#!/usr/bin/env bash
# Lane test patch from a changed copy
set -euo pipefail
cd "$(dirname "$0")/.."

# Take the changed model, tests and bench from the given tree, and diff them
# against the committed frozen files, which make eco-source copies
tree="${1:-build/eco_source}"
patch_file=eco/lane_tests.patch
folders=(model tests tb)
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

for folder in "${folders[@]}"; do
  [ -d "$tree/$folder" ] || { echo "lane tests: $tree/$folder is missing" >&2; exit 1; }
done

# Regenerate the cases in the changed tree
echo "lane tests: generating the cases in $tree"
python3 "$tree/tests/gen_cases.py" > "$scratch/cases.log"
grep -c "^  lane " "$scratch/cases.log" | sed 's/^/lane tests: lanes generated: /'

# Diff each file of the tree, so that a file missing from it is never deleted
echo "lane tests: writing $patch_file"
files=$(cd "$tree" && find "${folders[@]}" -type f -not -path '*/__pycache__/*' | LC_ALL=C sort)
for file in $files; do
  if git cat-file -e "HEAD:$file" 2>/dev/null; then
    git show "HEAD:$file" | diff -u --label "a/$file" --label "b/$file" - "$tree/$file" || [ $? -eq 1 ]
  else
    diff -u --label /dev/null --label "b/$file" /dev/null "$tree/$file" || [ $? -eq 1 ]
  fi
done > "$scratch/lane_tests.patch"
[ -s "$scratch/lane_tests.patch" ] || { echo "lane tests: $tree does not differ from the frozen files" >&2; exit 1; }
mv "$scratch/lane_tests.patch" "$patch_file"
grep -c '^+++ ' "$patch_file" | sed 's/^/lane tests: files changed: /'

# Apply the patch to the frozen files and check the copy
echo "lane tests: checking the patch on a fresh copy"
mkdir -p "$scratch/check"
git archive HEAD "${folders[@]}" | tar -x -C "$scratch/check"
patch -p1 -s --fuzz=0 -d "$scratch/check" < "$patch_file"
python3 "$scratch/check/tests/gen_cases.py" --check | tail -1
python3 "$scratch/check/tests/test_model.py" | tail -1
echo "lane tests: done"
