#!/usr/bin/env bash
# RTL simulation with Poppy

# Usage: tools/sim_rtl.sh TOP SOURCES CELLS [+PLUSARG..]
# SOURCES and CELLS list one file a line. Cell files only supply the modules that others use.
set -euo pipefail
top=$1
sources=$2
cells=$3
shift 3

# build the argument list from the two lists
arguments=()
while read -r file; do
    [ -n "$file" ] && arguments+=("$file")
done < "$sources"
while read -r file; do
    [ -n "$file" ] && arguments+=(-v "$file")
done < "$cells"

# compile and run at once, from X
exec poppy sim --top "$top" --timescale 1ns/1ps --threads 1 "${arguments[@]}" "$@"
