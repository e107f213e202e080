#!/bin/sh
# ============================================================================
# views_damage.sh : damaged copy of one level's hand-off views
# ============================================================================

set -eu

source=$1
target=$2
level=$(basename "$source")

rm -rf "$target"
mkdir -p "$target"
find "$source" -maxdepth 1 -type f -exec cp {} "$target"/ \;

# One fault per kind that the check must name
rm "$target/${level}_FF.spef"

rm "$target/$level.func.sdc"
: > "$target/$level.func.sdc"

tail -n +4 "$source/${level}_TT.lib" > "$target/${level}_TT.lib"

echo "# added after the MANIFEST" >> "$target/$level.lef"

printf 'not a stream' > "$target/$level.gds"

echo "views_damage: $target holds $level's views with five faults"
