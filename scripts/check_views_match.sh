#!/bin/bash
# The LEF that the top is laid out on (from a partition's clock-tree
# database) must equal the LEF of the routed partition, line for line.
# usage: check_views_match.sh LAID_OUT.lef ROUTED.lef
set -u
if [ $# -ne 2 ]; then
  echo "views-match: usage: $0 LAID_OUT.lef ROUTED.lef" >&2
  exit 2
fi
for file in "$1" "$2"; do
  if [ ! -s "$file" ]; then
    echo "views-match: FAIL, $file is missing or empty" >&2
    exit 1
  fi
done
if cmp -s "$1" "$2"; then
  echo "views-match: $(basename "$1") equal ($(wc -l < "$1") lines): $1 and $2"
  exit 0
fi
echo "views-match: FAIL, $1 and $2 differ in $(diff "$1" "$2" | grep -c '^[<>]') lines:" >&2
diff "$1" "$2" | head -20 >&2
exit 1
