#!/usr/bin/env bash
# Usage: scripts/partition_sums.sh [--check LIST] [BUILD]
#
# Prints the SHA-256 of the partition's final DEF, hand-off views and GDS (the GDS without its
# header dates, scripts/gds_digest.py). With --check, compares them with LIST and fails on any
# difference or missing file. Lines of LIST that begin with # are comments.

set -u
cd "$(dirname "$0")/.."

list=""
if [ "${1:-}" = "--check" ]; then
    list=$2
    shift 2
fi
build=${1:-build}

sums() {
    local failed=0
    for file in rcu_gemv/8_eco.def rcu_gemv/views/rcu_gemv.lef rcu_gemv/views/rcu_gemv_slow.lib \
        rcu_gemv/views/rcu_gemv_typ.lib rcu_gemv/views/rcu_gemv_fast.lib rcu_gemv/views/rcu_gemv.v \
        rcu_gemv/views/rcu_gemv.spef; do
        if [ ! -f "$build/$file" ]; then
            echo "partition_sums: $build/$file is missing" >&2
            failed=1
            continue
        fi
        echo "$(sha256sum < "$build/$file" | cut -d' ' -f1)  $file"
    done
    local gds
    gds=$(python3 scripts/gds_digest.py "$build/rcu_gemv/rcu_gemv.gds") || return 1
    echo "${gds%% *}  rcu_gemv/rcu_gemv.gds (without header dates)"
    return $failed
}

if [ -z "$list" ]; then
    sums
    exit $?
fi
current=$(mktemp)
trap 'rm -f "$current"' EXIT
sums > "$current" || exit 1
if ! diff <(grep -v '^#' "$list") "$current"; then
    echo "partition_sums: the partition differs from $list"
    exit 1
fi
echo "partition_sums: all $(wc -l < "$current") files equal $list"
