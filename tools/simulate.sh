#!/usr/bin/env bash
# Simulator front end

set -euo pipefail

usage() {
    echo "usage: $0 check"
    echo "       $0 build [--threads N] [--random-start] [--define NAME]... TOP DIR FILE..."
    echo "       $0 run [--seed N] EXECUTABLE [+PLUSARG...]"
    echo "Builds a testbench into DIR/TOP and runs it. SIM_TOOL picks the simulator (poppy or verilator)."
}

fail() {
    echo "FAIL: $*"
    exit 1
}

# Pick the simulator
# Both take Verilator's options, Poppy through its verilate command.
tool=${SIM_TOOL:-poppy}
case $tool in
    poppy) command=("${POPPY:-poppy}"); compile=("${command[@]}" verilate) ;;
    verilator) command=("${VERILATOR:-verilator}"); compile=("${command[@]}") ;;
    *) fail "unknown simulator $tool" ;;
esac

[ $# -gt 0 ] || { usage; exit 2; }
action=$1
shift

case $action in
    -h|--help) usage ;;

    # Name the simulator and its version
    check)
        command -v "${command[0]}" > /dev/null || fail "${command[0]} not found"
        "${command[@]}" --version | head -n 1
        ;;

    # Compile the testbench and its design into one executable
    build)
        threads=${SIM_THREADS:-4}
        options=(--binary --timing -Wno-fatal -Wno-lint -Wno-style)
        while [ $# -gt 0 ]; do
            case $1 in
                --threads) [ $# -ge 2 ] || fail "--threads needs a number"; threads=$2; shift 2 ;;
                --random-start) options+=(--x-assign unique --x-initial unique); shift ;;
                --define) [ $# -ge 2 ] || fail "--define needs a name"; options+=("+define+$2"); shift 2 ;;
                -*) usage; fail "unknown option $1" ;;
                *) break ;;
            esac
        done
        [ $# -ge 3 ] || { usage; fail "build needs TOP, DIR and at least one file"; }
        top=$1
        dir=$2
        shift 2
        command -v "${command[0]}" > /dev/null || fail "${command[0]} not found"
        rm -rf "$dir"
        "${compile[@]}" "${options[@]}" -j "$threads" --top-module "$top" -Mdir "$dir" -o "$top" "$@"
        [ -x "$dir/$top" ] || fail "no executable $dir/$top"
        ;;

    # Run a built testbench, from a random start state when a seed is given
    run)
        start=()
        while [ $# -gt 0 ]; do
            case $1 in
                --seed) [ $# -ge 2 ] || fail "--seed needs a number"; start=(+verilator+rand+reset+2 "+verilator+seed+$2"); shift 2 ;;
                -*) usage; fail "unknown option $1" ;;
                *) break ;;
            esac
        done
        [ $# -ge 1 ] || { usage; fail "run needs an executable"; }
        executable=$1
        shift
        [ -x "$executable" ] || fail "no executable $executable"
        exec "$executable" ${start[@]+"${start[@]}"} "$@"
        ;;

    *) usage; fail "unknown action $action" ;;
esac
