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

# Compare the frozen files with the changed ones
mkdir -p "$scratch/a" "$scratch/b"
git archive HEAD "${folders[@]}" | tar -x -C "$scratch/a"
for folder in "${folders[@]}"; do
  cp -r "$tree/$folder" "$scratch/b/"
done
echo "lane tests: writing $patch_file"
status=0
(cd "$scratch" && diff -ruN --exclude=__pycache__ a b) > "$scratch/raw.patch" || status=$?
[ "$status" -le 1 ] || { echo "lane tests: diff failed" >&2; exit 1; }
[ -s "$scratch/raw.patch" ] || { echo "lane tests: $tree does not differ from the frozen files" >&2; exit 1; }

# Drop the time stamps, so the patch only changes with its content
sed -E 's/^((---|\+\+\+) [^\t]+)\t.*/\1/' "$scratch/raw.patch" > "$patch_file"
grep -c '^diff ' "$patch_file" | sed 's/^/lane tests: files changed: /'

# Apply the patch to the frozen files and check the copy
echo "lane tests: checking the patch on a fresh copy"
mkdir -p "$scratch/check"
git archive HEAD "${folders[@]}" | tar -x -C "$scratch/check"
patch -p1 -s -d "$scratch/check" < "$patch_file"
python3 "$scratch/check/tests/gen_cases.py" --check | tail -1
python3 "$scratch/check/tests/test_model.py" | tail -1
echo "lane tests: done"
