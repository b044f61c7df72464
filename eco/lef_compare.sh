#!/bin/bash
# Compares two abstract LEF files line by line, leaving out comment lines.
set -eu
if [ $# -ne 2 ]; then
  echo "usage: $0 RELEASED.lef NEW.lef" >&2
  exit 2
fi
for file in "$1" "$2"; do
  if [ ! -s "$file" ]; then
    echo "FAIL lef: $file is missing or empty"
    exit 1
  fi
done
if diff <(grep -v '^#' "$1") <(grep -v '^#' "$2") > /dev/null; then
  echo "PASS lef: $2 equals $1 ($(grep -c '' "$2") lines)"
else
  echo "FAIL lef: $2 differs from $1 in $(diff <(grep -v '^#' "$1") <(grep -v '^#' "$2") | grep -c '^[<>]') lines"
  exit 1
fi
