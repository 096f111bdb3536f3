#!/usr/bin/env bash
# Release 1.1 bench runs
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
work=$root/build/eco_bench
rtl_patch=$root/eco/rtl.patch
fault=""
while [ $# -gt 0 ]; do
  case $1 in
    --release-1.0) rtl_patch="" ;;
    --fault) fault=$(realpath -s "$2"); shift ;;
    --work) work=$(realpath -ms "$2"); shift ;;
    *) echo "usage: eco/run_bench.sh [--release-1.0] [--fault PATCH] [--work DIR]"; exit 2 ;;
  esac
  shift
done

# copy the design and bench into an empty folder
echo "run_bench: copying rtl, tb, model, sim and tests to $work"
rm -rf "$work"
mkdir -p "$work"
cp -r "$root"/rtl "$root"/tb "$root"/model "$root"/sim "$root"/tests "$work"/

# apply the patches
for patch_file in $rtl_patch "$root/eco/bench.patch" $fault; do
  echo "run_bench: applying ${patch_file#"$root"/}"
  patch -d "$work" -p1 --quiet --no-backup-if-mismatch < "$patch_file"
done

# build and run every run of the list, as make sim does
echo "run_bench: building the bench and running $(python3 "$work/model/gen_cases.py" --list | wc -l) runs and the read count"
cd "$work"
nice -n 10 make --no-print-directory -f tb/tb.mk SHELL=/bin/bash TB_JOBS=4 sim
