#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# bench_sweep.sh  Random run of the testbench over many seeds and periods
# ----------------------------------------------------------------------------
# The RTL is always the working tree's, which holds release 1.0's RTL; the
# bench, the model and their counter clear patches follow REV. A run passes
# on exit 0 with BENCH PASS and no BENCH FAIL, as in the sign-off bench.
# With SWEEP_SIX_BANK_SOURCE naming the six-bank derivative's patched copy
# (build/six_bank/source), its random run is swept as well, as config r6 at
# SWEEP_SIX_BANK_PERIOD alone, whatever REV is.
set -uo pipefail

if [ $# -ne 5 ]; then
    echo "usage: scripts/bench_sweep.sh OUT REV|worktree FIRST-LAST 'PERIOD_NS ...' JOBS" >&2
    exit 2
fi
out=$1 rev=$2 seeds=$3 periods=$4 jobs=$5
first=${seeds%-*} last=${seeds#*-}
if ! [[ $first =~ ^[0-9]+$ && $last =~ ^[0-9]+$ && $first -le $last && $jobs =~ ^[1-9][0-9]*$ ]]; then
    echo "bench_sweep: bad seeds '$seeds' or jobs '$jobs'" >&2
    exit 2
fi
for period in $periods; do
    if ! [[ $period =~ ^[0-9]+(\.[0-9]+)?$ ]]; then echo "bench_sweep: bad period '$period'" >&2; exit 2; fi
done
six=${SWEEP_SIX_BANK_SOURCE:-}
six_period=${SWEEP_SIX_BANK_PERIOD:-1.06667}
if [ -n "$six" ]; then
    for folder in rtl tb model; do
        [ -d "$six/$folder" ] || { echo "bench_sweep: no $folder in the six-bank copy $six" >&2; exit 2; }
    done
    if ! [[ $six_period =~ ^[0-9]+(\.[0-9]+)?$ ]]; then echo "bench_sweep: bad period '$six_period'" >&2; exit 2; fi
fi
: "${FLOW_HOME:?bench_sweep: FLOW_HOME is not set}"
root=$(pwd)
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
models=("$kit/asap7sc7p5t_AO_RVT_TT_201020.v" "$kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
        "$root/tests/models/fakeram_256x128.v" "$root/tests/models/ICGx1_ASAP7_75t_R.v")
for file in "${models[@]}"; do
    [ -f "$file" ] || { echo "bench_sweep: missing cell model $file" >&2; exit 2; }
done

rm -rf "$out" && mkdir -p "$out"
out=$(realpath "$out")

# ---- sources --------------------------------------------------------------------------------
src=$out/src
mkdir -p "$src"
if [ "$rev" = worktree ]; then
    cp -r tb model "$src/" && mkdir -p "$src/eco" && cp -r eco/counter_clear "$src/eco/" || exit 2
else
    git rev-parse --verify -q "$rev^{commit}" >/dev/null || { echo "bench_sweep: no commit $rev" >&2; exit 2; }
    git archive "$rev" tb model eco/counter_clear | tar -x -C "$src" || exit 2
    git rev-parse "$rev" > "$out/rev.txt"
fi
mkdir -p "$out/r10" "$out/r11"
cp -r rtl "$out/r10/" && cp -r "$src/tb" "$src/model" "$out/r10/" || exit 2
cp -r rtl "$out/r11/" && cp -r "$src/tb" "$src/model" "$out/r11/" || exit 2
for patch in rtl.patch tb.patch model.patch; do
    if [ "$patch" = rtl.patch ]; then file=$root/eco/counter_clear/rtl.patch; else file=$src/eco/counter_clear/$patch; fi
    patch -p1 --no-backup-if-mismatch -F 0 -s -d "$out/r11" < "$file" \
        || { echo "bench_sweep: $patch does not apply" >&2; exit 2; }
done

# ---- builds ---------------------------------------------------------------------------------
# r10 is release 1.0's RTL and bench, r11 the counter clear's patched RTL and bench
build() {
    local dir=$1
    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
        -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique -j 4 \
        --output-groups 4 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
        --Mdir "$dir/obj" --top-module pra_top_tb -o bench "${models[@]}" $(ls "$dir"/rtl/*.v | sort) \
        "$dir/model/pra_ref_pkg.sv" "$dir/tb/pra_top_tb.sv" > "$dir/build.log" 2>&1
}
build "$out/r10" & first_build=$!
build "$out/r11" & second_build=$!
wait $first_build; first_status=$?
wait $second_build; second_status=$?
for config in r10 r11; do
    if [ ! -x "$out/$config/obj/bench" ] || [ $first_status -ne 0 ] || [ $second_status -ne 0 ]; then
        tail -n 20 "$out/$config/build.log"
        echo "bench_sweep: build of $config failed" >&2
        exit 2
    fi
done

# r6 is built once the others are, to keep within their cores
if [ -n "$six" ]; then
    mkdir -p "$out/r6" && cp -r "$six/rtl" "$six/tb" "$six/model" "$out/r6/" || exit 2
    build "$out/r6"; six_status=$?
    if [ ! -x "$out/r6/obj/bench" ] || [ $six_status -ne 0 ]; then
        tail -n 20 "$out/r6/build.log"
        echo "bench_sweep: build of r6 failed" >&2
        exit 2
    fi
fi

# ---- runs -----------------------------------------------------------------------------------
run_one() {
    local out=$1 config=$2 period=$3 seed=$4
    local log=$out/logs/${config}_${period}_${seed}.log verdict cycles message
    timeout 600 "$out/$config/obj/bench" +verilator+seed+1 +test=random +seed="$seed" +period_ns="$period" \
        > "$log" 2>&1
    local status=$?
    if [ $status -eq 0 ] && grep -q '^BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log"; then
        verdict=pass
    else
        verdict=FAIL
    fi
    cycles=$(sed -n 's/^FIGURE cycles \([0-9]*\)$/\1/p' "$log" | tail -n 1)
    message=$(grep -m1 'BENCH FAIL' "$log" | tr '\t' ' ')
    [ $verdict = FAIL ] && [ -z "$message" ] && message="exit $status without BENCH FAIL"
    printf '%s\t%s\t%s\t%s\t%s\t%s\n' "$config" "$period" "$seed" "$verdict" "${cycles:--}" "${message:--}"
}
export -f run_one
mkdir -p "$out/logs"
{
    for config in r10 r11; do
        for period in $periods; do
            for seed in $(seq "$first" "$last"); do echo "$config $period $seed"; done
        done
    done
    if [ -n "$six" ]; then
        for seed in $(seq "$first" "$last"); do echo "r6 $six_period $seed"; done
    fi
} | xargs -P "$jobs" -n 3 bash -c 'run_one "$0" "$@"' "$out" > "$out/rows.tsv"

{
    printf 'config\tperiod_ns\tseed\tverdict\tcycles\tmessage\n'
    sort -t $'\t' -k1,1 -k2,2r -k3,3n "$out/rows.tsv"
} > "$out/summary.tsv"
expected=$(( 2 * $(wc -w <<< "$periods") * (last - first + 1) ))
if [ -n "$six" ]; then expected=$(( expected + last - first + 1 )); fi
runs=$(wc -l < "$out/rows.tsv")
failed=$(awk -F'\t' '$4 != "pass"' "$out/rows.tsv" | wc -l)
awk -F'\t' 'NR > 1 && $4 != "pass" {print "  " $1 " " $2 " ns seed " $3 ": " $6}' "$out/summary.tsv"
echo "bench_sweep: $runs of $expected runs, $failed failed ($out/summary.tsv)"
[ "$runs" -eq "$expected" ] && [ "$failed" -eq 0 ]
