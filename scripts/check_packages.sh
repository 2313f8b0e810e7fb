#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

checked=0
missing=0

need_command() {
    local command=$1 package=$2
    checked=$((checked + 1))
    if ! command -v "$command" > /dev/null 2>&1; then
        echo "make signoff needs the command $command ($package)"
        missing=$((missing + 1))
        return 1
    fi
}

need_module() {
    local module=$1 package=$2
    checked=$((checked + 1))
    if ! python3 -c "import $module" > /dev/null 2>&1; then
        echo "make signoff needs the Python module $module (package $package)"
        missing=$((missing + 1))
    fi
}

# BASE SYSTEM
need_command bash "package bash"
need_command make "package make"
for command in timeout sha256sum mktemp realpath tee sort head tail wc cut tr date seq; do
    need_command "$command" "package coreutils"
done
need_command diff "package diffutils"
need_command cmp "package diffutils"
need_command awk "package gawk or mawk"
need_command sed "package sed"
need_command grep "package grep"
need_command taskset "package util-linux"

# TEAM TOOLS
# Synthesis, place and route, simulation and equivalence are named in tools/ only, so their
# commands are read from its version target.
tools=$(sed -n 's/^\t@\([A-Za-z0-9_.+-]*\) --version$/\1/p' tools/tools.mk 2> /dev/null)
if [ -z "$tools" ]; then
    echo "make signoff needs the tool commands of tools/tools.mk, and none could be read there"
    missing=$((missing + 1))
fi
for tool in $tools; do
    need_command "$tool" "installed tool, see tools/README.rst"
done
need_command signoff "the installed sign-off command"

# OPEN TOOLS
need_command klayout "package klayout"
need_command sta "package OpenSTA, with OpenROAD"
need_command g++ "package g++, for the simulator builds of verilator"

if need_command verilator "package verilator 5"; then
    version=$(verilator --version 2> /dev/null | sed -n 's/^Verilator \([0-9]*\)\..*/\1/p')
    if [ -z "$version" ] || [ "$version" -lt 5 ]; then
        echo "make signoff needs the command verilator at version 5 or later for --binary (package verilator 5)"
        missing=$((missing + 1))
    fi
fi

# The scan-mode reset check reads the RTL with the SystemVerilog front end read_slang.
if need_command yosys "package yosys"; then
    probe=$(mktemp --suffix=.sv)
    echo "module slang_probe; endmodule" > "$probe"
    if ! yosys -q -p "read_slang $probe" > /dev/null 2>&1; then
        echo "make signoff needs the command yosys with read_slang (package yosys-slang)"
        missing=$((missing + 1))
    fi
    rm -f "$probe"
fi

# PYTHON
if need_command python3 "package python3"; then
    need_module klayout.db "klayout, from PyPI"
fi

if [ $missing -gt 0 ]; then
    exit 1
fi
echo "packages: all $checked commands and modules that make signoff needs were found"
