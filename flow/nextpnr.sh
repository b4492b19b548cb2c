#!/bin/bash
# Runs nextpnr-ecp5 with the given arguments, again after a crash in packing.
# nextpnr-ecp5 0.11.1 crashes in its constant packer (a segmentation fault,
# or an abort on an assertion of its hash tables) on some netlists, depending
# on nothing but the process's memory layout: the same command passes with
# one more environment variable. A run that crashed before placing starts
# again with a different malloc setting, at most three times.
# The log is the one given with -l, and each retry is noted in it.
# NEXTPNR_TIME_LIMIT (seconds, 0 for none) stops a run that takes longer,
# such as a router that does not converge; it then fails with status 124.
set -u

limit=${NEXTPNR_TIME_LIMIT:-0}

log=""
previous=""
for argument in "$@"; do
  [ "$previous" = "-l" ] && log=$argument
  previous=$argument
done

status=0
for tunables in "" "glibc.malloc.tcache_count=0" "glibc.malloc.arena_max=1" \
                "glibc.malloc.tcache_count=0:glibc.malloc.arena_max=1"; do
  if [ -n "$tunables" ]; then
    echo "nextpnr.sh: crashed in packing, again with GLIBC_TUNABLES=$tunables" >&2
    GLIBC_TUNABLES=$tunables timeout "$limit" nextpnr-ecp5 "$@"
  else
    timeout "$limit" nextpnr-ecp5 "$@"
  fi
  status=$?
  # only a crash (SIGSEGV or SIGABRT) before placement is run again
  [ "$status" -ne 139 ] && [ "$status" -ne 134 ] && break
  [ -n "$log" ] && grep -q "^Info: Running .*placer\|^Info: Placed" "$log" && break
done
exit $status
