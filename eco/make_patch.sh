#!/usr/bin/env bash
# Writes eco/rev1.patch from a tree that holds the revision 1 sources
# usage: eco/make_patch.sh TREE
set -eu
cd "$(dirname "$0")/.."
tree=${1:?usage: eco/make_patch.sh TREE}
[[ -f $tree/design.json ]] || { echo "make_patch: $tree holds no design.json"; exit 1; }
out=eco/rev1.patch

# Every file under these paths on either side, so that added and removed files are kept too
list() {
  (cd "$1" && find rtl model tb tests design.json -type f ! -path '*/__pycache__/*' 2>/dev/null)
}
files=$({ list .; list "$tree"; } | LC_ALL=C sort -u)

# Labels replace the time stamps, so the same trees always give the same patch.
{
  echo "Metal revision 1 of Dryas-CRX: CAR_LIMITS at 0x00C and ID 0x43525832, for patch -p1 on a copy."
  echo
  for file in $files; do
    diff -uN --label "a/$file" --label "b/$file" "$file" "$tree/$file" || [[ $? -eq 1 ]]
  done
} > $out.new
mv $out.new $out
echo "make_patch: $(grep -c '^+++ ' $out) files in $out"
