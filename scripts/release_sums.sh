#!/usr/bin/env bash
# Usage: scripts/release_sums.sh LEVEL [--check LIST] [BUILD]
#
# Prints the SHA-256 of a level's released files: its final DEF, netlist and GDS. A GDS is summed
# without its header dates (scripts/gds_digest.py). With --check, compares them with LIST and fails
# on any difference or missing file. Lines of LIST that begin with # are comments. A metal-only fix
# starts from a layout that equals its release.

set -u
cd "$(dirname "$0")/.."

level=${1:-}
shift
case "$level" in
    rcu_gemv)
        files="rcu_gemv/8_eco.def rcu_gemv/8_eco.v"
        ;;
    rcu_top)
        files="rcu_top/8_eco.def rcu_top/8_eco.v"
        ;;
    *)
        echo "usage: scripts/release_sums.sh rcu_gemv|rcu_top [--check LIST] [BUILD]" >&2
        exit 2
        ;;
esac

list=""
if [ "${1:-}" = "--check" ]; then
    list=$2
    shift 2
fi
build=${1:-build}

sums() {
    local failed=0 file
    for file in $files; do
        if [ ! -f "$build/$file" ]; then
            echo "release_sums: $build/$file is missing" >&2
            failed=1
            continue
        fi
        echo "$(sha256sum < "$build/$file" | cut -d' ' -f1)  $file"
    done
    local gds
    gds=$(python3 scripts/gds_digest.py "$build/$level/$level.gds") || return 1
    echo "${gds%% *}  $level/$level.gds (without header dates)"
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
    echo "release_sums: $level differs from $list"
    exit 1
fi
echo "release_sums: all $(wc -l < "$current") files of $level equal $list"
