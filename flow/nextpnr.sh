#!/bin/bash
# Runs nextpnr-ecp5 with the given arguments, again after a crash in packing.
# nextpnr-ecp5 0.11.1 crashes in its constant packer (a segmentation fault,
# or an abort on an assertion of its hash tables) on some netlists, depending
# on the process's memory layout, which its arguments and environment change.
# On the netlists of commit c80fbb9 the forward pack crashed in every run
# with some argument lists (with -q, or without --threads) and in none with
# others. A run that crashed before placing starts again with -q dropped
# (its standard output is discarded, the log file has it all), with the
# thread count set, and with other malloc settings, at most ten times. The
# thread count does not change the placement or the routing.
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

# the arguments of one attempt: -q kept or dropped, the thread count set
variant() {
  local quiet=$1 threads=$2
  shift 2
  local argument skip=0
  arguments=()
  for argument in "$@"; do
    if [ $skip -eq 1 ]; then
      skip=0
      continue
    fi
    if [ -n "$threads" ] && [ "$argument" = "--threads" ]; then
      skip=1
      continue
    fi
    [ "$quiet" = drop ] && [ "$argument" = "-q" ] && continue
    arguments+=("$argument")
  done
  [ -n "$threads" ] && arguments+=(--threads "$threads")
}

status=0
for attempt in "keep::" "drop::" "keep:1:" "drop:1:" "keep:2:" "drop:2:" \
               "keep::glibc.malloc.tcache_count=0" "drop::glibc.malloc.tcache_count=0" \
               "keep::glibc.malloc.arena_max=1" "drop::glibc.malloc.arena_max=1"; do
  IFS=: read -r quiet threads tunables <<< "$attempt"
  variant "$quiet" "$threads" "$@"
  if [ "$attempt" != "keep::" ]; then
    echo "nextpnr.sh: crashed in packing, again (-q: $quiet, threads: ${threads:-as given}, malloc: ${tunables:-default})" >&2
  fi
  if [ "$quiet" = drop ]; then
    env ${tunables:+GLIBC_TUNABLES=$tunables} timeout "$limit" nextpnr-ecp5 "${arguments[@]}" > /dev/null
  else
    env ${tunables:+GLIBC_TUNABLES=$tunables} timeout "$limit" nextpnr-ecp5 "${arguments[@]}"
  fi
  status=$?
  # only a crash (SIGSEGV or SIGABRT) before placement is run again
  [ "$status" -ne 139 ] && [ "$status" -ne 134 ] && break
  [ -n "$log" ] && grep -q "^Info: Running .*placer\|^Info: Placed" "$log" && break
done
exit $status
