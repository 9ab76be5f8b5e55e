#!/bin/sh
# The engine command gets register correspondence ahead of it, which merges
# the registers that the two copies of a miter share before the engine
# starts. Without it the shared datapath keeps the engines from finishing.
if [ "$1" = "-c" ]; then
    script=$(printf '%s' "$2" | sed 's/strash; /strash; scorr; /')
    shift 2
    exec yosys-abc -c "$script" "$@"
fi
exec yosys-abc "$@"
