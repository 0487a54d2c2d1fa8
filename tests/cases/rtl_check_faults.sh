#!/bin/sh
# Each check of tb/cso_rtl_checks.sv must fail on a copy of the RTL patched
# to break the condition it holds. Run from the project's root.

out=build/rtl-check-faults
bench="tb/cso_model_pkg.sv tb/cso_tb.sv tb/cso_rtl_checks.sv"
failed=0

# Case, the run that meets the fault, and the check's message
for fault in "crc_back lanes lane 1 moved a CRC back" \
             "odd_offset lanes was not found bad" \
             "fetch backpressure none queued and none fetched" \
             "field_owner workload outside its packet"; do
    set -- $fault
    name=$1
    test=$2
    shift 2
    message="$*"
    copy=$out/$name

    rm -rf $copy
    mkdir -p $copy
    cp -r rtl $copy/rtl
    patch -s -d $copy -p1 < tests/cases/rtl_check_$name.patch || exit 1
    files=$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + f for f in json.load(open("design.json"))["files"]))' $copy)

    make --no-print-directory sim-verilator SIM_DIR=$copy SIM_RTL="$files" SIM_BENCH="$bench" SIM_TESTS=$test \
        > $copy/make.log 2>&1
    if grep -q "BENCH FAIL.*$message" $copy/verilator/$test.log; then
        echo "$name: the check fails as it should, $(grep -m1 -o "BENCH FAIL.*" $copy/verilator/$test.log)"
    else
        echo "$name: FAIL the check did not fail, see $copy/verilator/$test.log"
        failed=1
    fi
done
exit $failed
