#!/usr/bin/env bash
# Runs scripts/check_packages.sh as it is, where it must pass, and with a Verilator 4 and a
# Python without the klayout module ahead of the real ones on PATH, where it must name both.

set -u
cd "$(dirname "$0")/.."

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

if ! bash scripts/check_packages.sh > "$work/clean.txt" 2>&1; then
    echo "FAIL clean: the check does not pass on this machine"
    cat "$work/clean.txt"
    exit 1
fi
echo "PASS clean: $(tail -1 "$work/clean.txt")"

# STUBS
mkdir -p "$work/bin"
cat > "$work/bin/verilator" <<'STUB'
#!/bin/sh
echo "Verilator 4.228 2023-01-01 rev v4.228"
STUB
real_python=$(command -v python3)
cat > "$work/bin/python3" <<STUB
#!/bin/sh
case "\$*" in
    *klayout*) exit 1 ;;
esac
exec "$real_python" "\$@"
STUB
chmod +x "$work/bin/verilator" "$work/bin/python3"

PATH="$work/bin:$PATH" bash scripts/check_packages.sh > "$work/bad.txt" 2>&1
status=$?
sed 's/^/      /' "$work/bad.txt"
if [ "$status" -ne 0 ] && grep -q 'needs the command verilator at version 5' "$work/bad.txt" \
        && grep -q 'needs the Python module klayout' "$work/bad.txt"; then
    echo "PASS bad: an old Verilator and a Python without klayout are both named"
    exit 0
fi
echo "FAIL bad: the check did not name both missing packages (exit $status)"
exit 1
