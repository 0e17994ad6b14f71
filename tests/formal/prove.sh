#!/bin/sh
set -e
cd "$(dirname "$0")"
work="${1:-../../build/formal}"
mkdir -p "$work"
sby -f -d "$work/line_buffer" line_buffer.sby
