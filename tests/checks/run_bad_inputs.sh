#!/usr/bin/env bash
# Checks on bad inputs
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
export CHECKS_WORK="$(realpath -m "${BUILD:-build}")/checks/bad_inputs"
mkdir -p "$CHECKS_WORK"
passed=0
failed=0

# Run one check on a bad input. It passes when the check fails and names the fault.
expect_failure() {
    local name=$1
    local phrase=$2
    shift 2
    echo "bad input $name: running"
    local output
    output=$("$@" 2>&1)
    local status=$?
    echo "$output" | grep -E "FAIL|$phrase" | sed 's/^/  /'
    if [ "$status" -ne 0 ] && echo "$output" | grep -qE "$phrase"; then
        echo "bad input $name: passed, the check failed as it should"
        passed=$((passed + 1))
    else
        echo "bad input $name: FAILED, exit status $status"
        failed=$((failed + 1))
    fi
}

# register with 30 loads
expect_failure fanout_30_loads "over 24 loads, worst 30" \
    env NETLIST=tests/cases/bad/fanout_30_loads.v sta -no_init -no_splash -exit checks/fanout.tcl

# three SLVT cells in ten
expect_failure slvt_heavy "SLVT share 30.0% above 28%" \
    env NETLIST=tests/cases/bad/slvt_heavy.v sta -no_init -no_splash -exit checks/slvt_share.tcl

# idle run with an unknown grant
expect_failure four_state_x "gate_grant is x" \
    checks/four_state --log tests/cases/bad/four_state_x.log

# netlist latency one cycle longer than the RTL's
expect_failure latency_netlist_12 "latency 12 cycles on the netlist against 11" \
    checks/gate_latency --logs tests/cases/bad/latency_rtl.log tests/cases/bad/latency_netlist_12.log

# chain 5 cut after its first flop
expect_failure scan_broken_link "chain 5 ends after 1 flops" \
    checks/scan_shift tests/cases/bad/scan_broken_link.v

# chain 5 with one flop out of shift
expect_failure scan_dead_enable "chain 5, [0-9]+ of 256 bits wrong" \
    checks/scan_shift tests/cases/bad/scan_dead_enable.v

# logic cell 40 um from the only complete spare group
expect_failure spares_far "largest distance 39.69 um from u_port.ack_buffer" \
    checks/spares.py tests/cases/bad/spares_far.def

# used spare renamed by a metal-only change
expect_failure spares_used_renamed "spare_port0_inv_0_eco does not follow" \
    checks/spares.py --inventory tests/cases/bad/spares_used.def

# used spare flop whose output left its chain
expect_failure spares_used_chain "spare_port0_dff_0 QN on spare_port0_dff_0_scan reaches no scan input" \
    checks/spares.py --final --used-allowed tests/cases/bad/spares_used.def

# compact outline over the area limit
expect_failure compact_outline "44200.0 um2, at most 41577 um2" \
    python3 checks/layout_targets.py --compact tests/cases/bad/compact_outline.def

# revision F with two row stores' high halves swapped
expect_failure revf_crossed_halves "has both pin edges on one channel \(the low half faces" \
    python3 checks/layout_targets.py --compact --halves tests/cases/bad/revf_crossed_halves.def

# revision F with a north pin moved one pitch
expect_failure revf_pin_moved "csr_addr\[4\] differs" \
    python3 checks/same_pins.py tests/cases/bad/revf_crossed_halves.def tests/cases/bad/revf_pin_moved.def

# revision D's transfer log with one result bit flipped
expect_failure transfers_altered "first difference at line 21 of the transfer logs" \
    checks/compare_revisions --logs tests/cases/bad/transfers_revc.log tests/cases/bad/transfers_altered.log

# Revision F with the high halves of its row stores on the free clock, in RTL against revision C. The
# copies are made from the patches in eco/, which a patched copy does not hold, so it runs in the
# project's own checkout alone.
if [ -d eco ]; then
    scratch="$CHECKS_WORK/revf_free_clock"
    rm -rf "$scratch"
    mkdir -p "$scratch"
    echo "bad input revf_free_clock: making the copies of revisions C and F"
    env -u MAKEFLAGS -u MAKELEVEL make -s REV=C BUILD="$scratch" "$scratch/revc/design.json" > "$scratch/copies.log" 2>&1
    env -u MAKEFLAGS -u MAKELEVEL make -s REV=F BUILD="$scratch" "$scratch/revf/design.json" >> "$scratch/copies.log" 2>&1
    sed -i '/u_high_half (/,/);/ s/\.clk(high_clk)/.clk(clk)/' "$scratch/revf/tree/rtl/sram_256x256.sv"
    if ! sed -n '/u_high_half (/,/);/p' "$scratch/revf/tree/rtl/sram_256x256.sv" | grep -q '\.clk(clk)'; then
        echo "bad input revf_free_clock: FAILED, the wrapper's high half was not moved to the free clock"
        failed=$((failed + 1))
    fi
    expect_failure revf_free_clock "u_high_half.u_clock_check: 1 gated clk edges at [0-9.]+ ns without an access" \
        checks/compare_revisions --reference "$scratch/revc" --revised "$scratch/revf" --work "$scratch/compare"
else
    echo "bad input revf_free_clock: not run, this copy holds no eco/ patches"
fi

# hold buffer whose output net was cut
expect_failure hold_buffer_cut "hold3 output line_held reaches no endpoint" \
    python3 checks/hold_buffers.py tests/checks/hold_buffer_cut.v

# hold slack table with a slack that is no number
expect_failure hold_slack_broken "line 3 cannot be read" \
    python3 checks/hold_margin.py tests/checks/hold_slack_broken.tsv tests/checks/hold_slack_broken.tsv

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
