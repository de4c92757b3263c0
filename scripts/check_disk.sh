#!/usr/bin/env bash
# Fails when the file system that holds build/ has less free space than a
# continuous-integration pass needs, with a margin.
# Usage: scripts/check_disk.sh [MIN_GB]   (default 25)
set -u
min_gb=${1:-25}
mkdir -p build
free_kb=$(df -Pk build/ | awk 'NR == 2 { print $4 }')
if ! [[ "$free_kb" =~ ^[0-9]+$ ]]; then
  echo "check_disk: could not read the free space of build/ from df"
  exit 1
fi
free_gb=$((free_kb / 1048576))
df -Ph build/
if [ "$free_gb" -lt "$min_gb" ]; then
  echo "check_disk: FAIL, ${free_gb} GB free under build/, at least ${min_gb} GB needed"
  exit 1
fi
echo "check_disk: pass, ${free_gb} GB free under build/ (at least ${min_gb} GB needed)"
