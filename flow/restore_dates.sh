#!/bin/sh
# Gives each tracked file the time of the last commit that changed it.
#
# A new checkout dates every file at the moment it was written, and the
# flow (ORFS) decides by date whether a stage is out of date: with a build
# folder kept from an earlier session, every stage would then run again
# from synthesis. With each file dated by its last commit, a stage is
# redone only where a commit changed one of its inputs after the stage was
# built. Files with local changes keep their own date. Run by make signoff
# before its first stage.
set -eu
cd "$(git rev-parse --show-toplevel)"

changed=$(mktemp)
trap 'rm -f "$changed"' EXIT
git status --porcelain --untracked-files=no | cut -c4- > "$changed"

count=0
git log --format='@%ct' --name-only --no-renames HEAD |
awk '/^@/ { time = substr($0, 2); next } NF && !($0 in seen) { seen[$0] = 1; print time " " $0 }' > "$changed.list"
while read -r time file; do
    [ -f "$file" ] || continue
    grep -qxF "$file" "$changed" && continue
    touch -h -d "@$time" "$file"
    count=$((count + 1))
done < "$changed.list"
rm -f "$changed.list"
echo "restore_dates: $count tracked files dated by their last commit"
