#!/bin/bash
# Runs nextpnr-ecp5 with the given arguments, again after a crash in packing.
# nextpnr-ecp5 0.11.1 crashes in its constant packer (a segmentation fault,
# or an abort on an assertion of its hash tables) on some netlists, depending
# on the process's memory layout and on -q. A run that crashed before placing
# starts again without -q (its standard output is dropped, the log file has
# it all), and then with different malloc settings. The locked forward runs
# of commit c80fbb9 crashed in every run with -q, under every malloc setting,
# and passed six of six without it.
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

# the arguments without -q
quiet_dropped() {
  local argument
  arguments=()
  for argument in "$@"; do
    [ "$argument" = "-q" ] || arguments+=("$argument")
  done
}

status=0
for attempt in "" verbose "glibc.malloc.tcache_count=0" "glibc.malloc.arena_max=1"; do
  case $attempt in
    "")
      timeout "$limit" nextpnr-ecp5 "$@" ;;
    verbose)
      echo "nextpnr.sh: crashed in packing, again without -q" >&2
      quiet_dropped "$@"
      timeout "$limit" nextpnr-ecp5 "${arguments[@]}" > /dev/null ;;
    *)
      echo "nextpnr.sh: crashed in packing, again with GLIBC_TUNABLES=$attempt" >&2
      GLIBC_TUNABLES=$attempt timeout "$limit" nextpnr-ecp5 "$@" ;;
  esac
  status=$?
  # only a crash (SIGSEGV or SIGABRT) before placement is run again
  [ "$status" -ne 139 ] && [ "$status" -ne 134 ] && break
  [ -n "$log" ] && grep -q "^Info: Running .*placer\|^Info: Placed" "$log" && break
done
exit $status
