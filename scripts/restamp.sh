#!/usr/bin/env bash
# Source dates from their commits
#
# A fresh checkout gives every file the time of the checkout, which would make
# every flow stage look stale. Each tracked file that is unchanged since its
# last commit gets that commit's time instead, so make redoes a stage only
# when the content of one of its inputs has changed.
set -euo pipefail
cd "$(dirname "$0")/.."

changed=$(git status --porcelain --untracked-files=no | cut -c4-)
count=0
while IFS= read -r -d '' file; do
  if grep -qxF "$file" <<< "$changed"; then
    continue
  fi
  stamp=$(git log -1 --format=%ct -- "$file")
  [ -n "$stamp" ] && touch -h -d "@$stamp" "$file" && count=$((count + 1))
done < <(git ls-files -z -- rtl flow constraints design.json Makefile models)
echo "restamp: $count source files dated from their commits"
