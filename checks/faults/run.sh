#!/bin/bash
# usage: checks/faults/run.sh LEVEL TOP_LAYER FAULT:CHECK[:STAGE]...
level=$1
top_layer=$2
shift 2
clean=build/checks/$level.log
if ! grep -q '^floorplan: ' "$clean"; then
    echo "FAIL faults: no clean run in $clean"
    exit 1
fi
missed=0
for entry in "$@"; do
    IFS=: read -r fault line stage <<< "$entry"
    stage=${stage:-5_detail}
    folder=build/checks/faults/$level/$fault
    mkdir -p "$folder"
    placed=build/$level/5_detail.def
    start=build/$level/1_floorplan.def
    layer=$top_layer
    damaged=
    if [ "$fault" = layer_setting ]; then
        layer=$([ "$top_layer" = M6 ] && echo M7 || echo M8)
    else
        damaged=$folder/$stage.def
        cp "build/$level/$stage.def" "$damaged"
        [ "$stage" = 1_floorplan ] && start=$damaged || placed=$damaged
        if ! FAULT_DEF=$damaged timeout 600 openroad -exit -no_splash "checks/faults/$fault.tcl" > "$folder/fault.log" 2>&1; then
            echo "FAIL fault $fault: could not be planted, see $folder/fault.log"
            missed=1
            continue
        fi
    fi
    FLOORPLAN_LEVEL=$level FLOORPLAN_TOP_LAYER=$layer FLOORPLAN_PLACED=$placed FLOORPLAN_START=$start \
        timeout 1200 openroad -exit -no_splash checks/floorplan.tcl > "$folder/check.log" 2>&1
    status=$?
    [ -n "$damaged" ] && rm -f "$damaged"
    # caught only by a failure of the named check that the clean run does not show
    caught=$(grep -m1 "^FAIL $line" "$folder/check.log")
    if [ $status -ne 0 ] && [ -n "$caught" ] && ! grep -q "^FAIL $line" "$clean"; then
        echo "caught $fault: $caught"
    else
        echo "FAIL fault $fault: no new FAIL $line line (exit $status), see $folder/check.log"
        missed=1
    fi
done
exit $missed
