#!/bin/bash
# Runs nextpnr-ecp5 with the given arguments, again after a crash in packing.
# nextpnr-ecp5 0.11.1 crashes in its constant packer (a segmentation fault,
# or an abort on an assertion of its hash tables) on some netlists, depending
# on nothing but the process's memory layout: the same command passes with
# one more environment variable. A run that crashed before placing starts
# again with a different malloc setting, and then with a padding variable of
# a few lengths in its environment, at most seven times. The locked forward
# runs of commit c80fbb9 crashed under all four malloc settings and packed
# with a one-character padding.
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
for attempt in ":" "glibc.malloc.tcache_count=0:" "glibc.malloc.arena_max=1:" \
               "glibc.malloc.tcache_count=0:glibc.malloc.arena_max=1:" ":1" ":7" ":29"; do
  tunables=${attempt%:*}
  padding=${attempt##*:}
  if [ "$attempt" != ":" ]; then
    echo "nextpnr.sh: crashed in packing, again with GLIBC_TUNABLES=$tunables padding=$padding" >&2
  fi
  env ${tunables:+GLIBC_TUNABLES=$tunables} ${padding:+NEXTPNR_PADDING=$(printf "%${padding}s" | tr ' ' x)} \
    timeout "$limit" nextpnr-ecp5 "$@"
  status=$?
  # only a crash (SIGSEGV or SIGABRT) before placement is run again
  [ "$status" -ne 139 ] && [ "$status" -ne 134 ] && break
  [ -n "$log" ] && grep -q "^Info: Running .*placer\|^Info: Placed" "$log" && break
done
exit $status
