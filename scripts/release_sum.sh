#!/bin/bash
set -u

usage="usage: scripts/release_sum.sh SUMS NAME FILE"
sums=${1:?$usage}
name=${2:?$usage}
file=${3:?$usage}

expected=$(awk -v name="$name" '$1 !~ /^#/ && $2 == name { print $1 }' "$sums" 2>/dev/null)
if [ -z "$expected" ]; then
  echo "FAIL release $name: $sums holds no checksum for it"
  exit 1
fi
if [ ! -f "$file" ]; then
  echo "FAIL release $name: $file is missing"
  exit 1
fi
actual=$(sha256sum "$file" | cut -d ' ' -f 1)
if [ "$actual" != "$expected" ]; then
  echo "FAIL release $name: $file has sha256 $actual, release 1.0 has $expected"
  exit 1
fi
echo "PASS release $name: $file equals release 1.0's, sha256 $actual"
