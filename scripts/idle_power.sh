#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# idle_power.sh        Idle standard-cell power against full load
# ------------------------------------------------------------------------------

# Usage: bash scripts/idle_power.sh, from the repository root. POWER_DB names the database (default
# build/flow/6_final.odb), POWER_SPEF its typical parasitics, POWER_WORK the work folder and
# POWER_LIMIT another limit in percent, to show that the check fails.

set -euo pipefail
export TMPDIR=/tmp

database=${POWER_DB:-build/flow/6_final.odb}
work=${POWER_WORK:-build/flow/power}
limit=${POWER_LIMIT:-15.0}
jobs=${POWER_JOBS:-2}
period_ns=13.333
kit=$PDK_ROOT/sky130A/libs.ref

fail() {
    echo "idle_power: $*"
    echo "idle_power: FAIL"
    exit 1
}
trap 'fail "stopped at line $LINENO"' ERR

for file in "$database" design.json tb/cdm_tb.sv tb/cdm_power_tb.sv scripts/idle_power.v ${POWER_SPEF:+"$POWER_SPEF"}; do
    [[ -f $file ]] || fail "no file $file"
done
mkdir -p "$work"

# A step is redone only when the hash of its inputs changes.
stale() {
    local stamp=$1
    shift
    local digest
    digest=$( { sha256sum "$@"; echo "$STAMP_EXTRA"; } | sha256sum | cut -d' ' -f1)
    if [[ -f $stamp && $(cat "$stamp") == "$digest" ]]; then
        return 1
    fi
    echo "$digest" > "$stamp.new"
    return 0
}

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

mapfile -t rtl_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
# Run-time copies of the SRAM models print no line for every access.
sram_models=()
for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
    sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' "$kit/sky130_sram_macros/verilog/$macro.v" > "$work/$macro.v"
    grep -q 'parameter VERBOSE = 0 ;' "$work/$macro.v" || fail "no VERBOSE parameter in the $macro model"
    sram_models+=("$work/$macro.v")
done
liberty=$kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib

# The runs are the bench's own workload and idle entries, with the period that sign-off adds.
for name in workload idle; do
    python3 -c "import json, sys; sys.exit('+test=$name' not in json.load(open('design.json'))['bench']['plusargs'])" \
        || fail "design.json lists no +test=$name run"
done

STAMP_EXTRA="write_verilog without physical cells"
if stale "$work/netlist.stamp" "$database"; then
    openroad -no_init -no_splash -exit -threads 2 <(cat <<EOF
source flow/setup.tcl
read_physical
read_db $database
set physical {}
foreach master [[ord::get_db] getLibs] {
    foreach cell [\$master getMasters] {
        if {[\$cell getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} || [string match *__decap_* [\$cell getName]]} {
            lappend physical [\$cell getName]
        }
    }
}
write_verilog -remove_cells \$physical $work/netlist.v
EOF
) > "$work/netlist.log" 2>&1 || fail "writing the netlist failed, see $work/netlist.log"
    mv "$work/netlist.stamp.new" "$work/netlist.stamp"
fi

# Cell models come from the typical Liberty, which leaves out only the clock gates. Their internal
# wires are kept out of the dump, which then holds each net once and the cells' pins as its aliases.
STAMP_EXTRA="read_liberty -ignore_miss_func, internal wires untraced"
if stale "$work/cells.stamp" "$liberty"; then
    yosys -q -l "$work/cells.log" -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $work/liberty_cells.v" \
        || fail "Yosys could not read $liberty"
    awk '
        /^module / {
            delete ports
            count = split(substr($0, index($0, "(") + 1), names, /[ ,();]+/)
            for (i = 1; i <= count; i++) ports[names[i]] = 1
        }
        {
            name = $NF
            sub(/;$/, "", name)
            internal = $0 ~ /^  (wire|reg) / && !(name in ports)
            if (internal && !hidden) print "  /* verilator tracing_off */"
            if (!internal && hidden) print "  /* verilator tracing_on */"
            hidden = internal
            print
        }' "$work/liberty_cells.v" > "$work/cells.v"
    mv "$work/cells.stamp.new" "$work/cells.stamp"
fi

# ------------------------------------------------------------------------------
# Simulations
# ------------------------------------------------------------------------------

# Synthesis names most cells and nets with a leading underscore, which Verilator leaves out of the
# dump unless told otherwise.
verilator_flags=(--binary --timing --trace-saif --trace-underscore --x-initial unique -Wno-fatal -Wno-lint -Wno-style
                 -Wno-ZERODLY -Wno-TIMESCALEMOD --top-module cdm_power_tb)

build() {
    local name=$1
    shift
    local sources=("$@" tb/cdm_tb.sv tb/cdm_power_tb.sv)
    STAMP_EXTRA="${verilator_flags[*]}"
    if stale "$work/build_$name.stamp" "${sources[@]}"; then
        verilator "${verilator_flags[@]}" -j "$jobs" -Mdir "$work/obj_$name" -o sim "${sources[@]}" \
            > "$work/build_$name.log" 2>&1 || fail "the $name simulation did not build, see $work/build_$name.log"
        mv "$work/build_$name.stamp.new" "$work/build_$name.stamp"
    fi
}

# The RTL runs give the windows, and the netlist runs dump the activity in them. The netlist runs
# start from all ones, because a flop that starts at zero sees no reset edge, and a gated flop with
# an asynchronous set then stays clear. The RTL runs start from zeros, as the bench's own runs do,
# since its assertions fire before the reset from all ones.
build rtl scripts/idle_power.v "${sram_models[@]}" "${rtl_files[@]}"
build netlist "$work/cells.v" scripts/idle_power.v "${sram_models[@]}" "$work/netlist.v"

passed() {
    grep -q '^BENCH PASS' "$1" && ! grep -q -E 'BENCH (ERROR|FAIL)|POWER ERROR' "$1"
}

figure() {
    local value
    value=$(grep -E "^$2 " "$1" | tail -n 1 | awk '{print $NF}')
    if [[ ! $value =~ ^[0-9]+$ ]]; then
        echo "idle_power: no '$2' in $1" >&2
        exit 1
    fi
    echo "$value"
}

declare -A from_ns to_ns
for name in workload idle; do
    log=$work/rtl_$name.log
    "$work/obj_rtl/sim" +test=$name +period_ns=$period_ns > "$log" 2>&1 || true
    passed "$log" || fail "the RTL $name run did not pass, see $log"
done

# Full load runs from the end of the power-on reset to the last record taken; idle is the bench's
# idle interval of the idle run.
from_ns[workload]=$(figure "$work/rtl_workload.log" "POWER mark reset_end_ns")
to_ns[workload]=$(figure "$work/rtl_workload.log" "POWER mark last_record_ns")
from_ns[idle]=$(figure "$work/rtl_idle.log" "FIGURE idle_start_ns")
to_ns[idle]=$(figure "$work/rtl_idle.log" "FIGURE idle_end_ns")

for name in workload idle; do
    saif=$work/$name.saif
    log=$work/netlist_$name.log
    plusargs=(+test=$name +period_ns=$period_ns +verilator+rand+reset+1 +saif_file="$saif"
              +saif_from_ns="${from_ns[$name]}" +saif_to_ns="${to_ns[$name]}")
    STAMP_EXTRA="${plusargs[*]}"
    if stale "$work/saif_$name.stamp" "$work/obj_netlist/sim"; then
        rm -f "$saif"
        "$work/obj_netlist/sim" "${plusargs[@]}" > "$log" 2>&1 || true
        grep -q '^POWER window closed' "$log" && ! grep -q -E 'BENCH (ERROR|FAIL)|POWER ERROR' "$log" \
            || fail "the netlist $name run failed before the end of its window, see $log"
        [[ -s $saif ]] || fail "the netlist $name run wrote no $saif"

        # The SAIF writer counts the duration from time zero; the window is shorter.
        grep -q '^(TIMESCALE 1ps)$' "$saif" || fail "$saif is not in ps"
        duration=$(( (to_ns[$name] - from_ns[$name]) * 1000 ))
        sed -i "s/^(DURATION [0-9]*)$/(DURATION $duration)/" "$saif"
        grep -q "^(DURATION $duration)$" "$saif" || fail "no duration in $saif"
        mv "$work/saif_$name.stamp.new" "$work/saif_$name.stamp"
    fi
    if [[ $name == idle ]]; then
        [[ $(figure "$log" "FIGURE idle_start_ns") == "${from_ns[idle]}" ]] \
            || fail "the netlist's idle interval does not start where the RTL's does"
    fi
    echo "idle_power: $name window ${from_ns[$name]} to ${to_ns[$name]} ns"
done

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

declare -A cells_mw
for name in workload idle; do
    log=$work/power_$name.log
    POWER_DB=$database POWER_SAIF=$work/$name.saif POWER_RUN=$name POWER_WORK=$work \
        openroad -no_init -no_splash -exit -threads 2 scripts/idle_power.tcl > "$log" 2>&1 \
        || fail "the $name power session failed, see $log"
    grep '^power: ' "$log" | sed 's/^power: /idle_power: /'
    cells_mw[$name]=$(grep -E "^power: $name +cells_mw " "$log" | awk '{print $NF}')
    [[ ${cells_mw[$name]} =~ ^[0-9.]+$ ]] || fail "no standard-cell power in $log"
done

trap - ERR
awk -v full="${cells_mw[workload]}" -v idle="${cells_mw[idle]}" -v limit="$limit" 'BEGIN {
    if (full <= 0) { print "idle_power: full load power is not positive"; print "idle_power: FAIL"; exit 1 }
    ratio = 100.0 * idle / full
    verdict = ratio <= limit ? "PASS" : "FAIL"
    printf "idle_power: standard cells  full load %.4f mW  idle %.4f mW  ratio %.2f %%  limit %.1f %%  %s\n", full, idle, ratio, limit, verdict
    print "idle_power: " verdict
    exit verdict == "PASS" ? 0 : 1
}'
