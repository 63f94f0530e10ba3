#!/usr/bin/env bash
# Lane RTL patch from an edited copy

set -euo pipefail
copy=$(realpath "${1:?usage: eco/diff_rtl.sh COPY [PATCH], COPY holding the edited rtl/}")
cd "$(git rev-parse --show-toplevel)"
output=${2:-eco/lane_rtl.patch}

# Diff against the committed RTL, so that uncommitted edits never enter the patch
{
  echo "Late change: minimum run length N in the lane's limit tester"
  echo
  for file in $(cd "$copy" && find rtl -type f | LC_ALL=C sort); do
    if git cat-file -e "HEAD:$file" 2>/dev/null; then
      git show "HEAD:$file" | diff -u --label "a/$file" --label "b/$file" - "$copy/$file" || [ $? -eq 1 ]
    else
      diff -u --label /dev/null --label "b/$file" /dev/null "$copy/$file" || [ $? -eq 1 ]
    fi
  done
} > "$output.tmp"
mv "$output.tmp" "$output"
