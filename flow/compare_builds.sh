#!/bin/bash
# compare_builds.sh RESULTS_A RESULTS_B OUT_DIR: each stage database of two
# builds, first by bytes, then by design content in database order and
# sorted, and the final outputs; it fails when a design or an output differs
set -u
a=$1
b=$2
out=$3
mkdir -p "$out"
stages="1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn
3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp 3_place
4_1_cts 4_1_func 4_cts 5_1_grt 5_2_route 5_3_fillcell 5_3_routed 5_4_eco_1 5_4_eco_2 5_4_eco_3
5_route 6_1_fill 6_final"
status=0
compared=0
bytes_differ=0
for stage in $stages; do
    if [ ! -f "$a/$stage.odb" ] && [ ! -f "$b/$stage.odb" ]; then
        echo "$stage: built by neither"
        continue
    fi
    if [ ! -f "$a/$stage.odb" ] || [ ! -f "$b/$stage.odb" ]; then
        echo "$stage: missing in one build"
        status=1
        continue
    fi
    compared=$((compared + 1))
    if cmp -s "$a/$stage.odb" "$b/$stage.odb"; then
        echo "$stage: same bytes"
        continue
    fi
    for side in a b; do
        odb=$a/$stage.odb
        [ $side = b ] && odb=$b/$stage.odb
        DUMP_ODB=$odb DUMP_OUT=$out/${stage}_$side.txt \
            openroad -python -no_splash -exit "$(dirname "$0")/stage_dump.py" > "$out/${stage}_$side.log" 2>&1
        if [ ! -s "$out/${stage}_$side.txt" ]; then
            echo "$stage: no dump of build $side"
            tail -3 "$out/${stage}_$side.log"
            exit 1
        fi
    done
    if cmp -s "$out/${stage}_a.txt" "$out/${stage}_b.txt"; then
        echo "$stage: bytes differ, design and database order the same"
        bytes_differ=$((bytes_differ + 1))
    elif cmp -s <(sort "$out/${stage}_a.txt") <(sort "$out/${stage}_b.txt"); then
        echo "$stage: bytes differ, same design in another database order"
        status=1
    else
        status=1
        lines=$(diff <(sort "$out/${stage}_a.txt") <(sort "$out/${stage}_b.txt") | grep -c '^<')
        echo "$stage: design differs, $lines lines of build a not in build b"
    fi
done
# text outputs, and the GDS by content since the density fill writes its
# shapes in thread order
for file in 6_final.def 6_final.v 6_final.sdc scan_chains.txt; do
    if [ ! -f "$a/$file" ] || [ ! -f "$b/$file" ]; then
        echo "$file: missing in one build"
        status=1
    elif cmp -s "$a/$file" "$b/$file"; then
        echo "$file: same bytes"
    else
        echo "$file: differs"
        status=1
    fi
done
for side in a b; do
    gds=$a/quetta_chip.gds
    [ $side = b ] && gds=$b/quetta_chip.gds
    if ! klayout -b -r "$(dirname "$0")/gds_print.py" -rd input="$gds" -rd output="$out/gds_$side.txt" \
        > "$out/gds_$side.log" 2>&1 || [ ! -s "$out/gds_$side.txt" ]; then
        echo "quetta_chip.gds: no content list of build $side"
        tail -3 "$out/gds_$side.log"
        exit 1
    fi
done
if cmp -s "$out/gds_a.txt" "$out/gds_b.txt"; then
    echo "quetta_chip.gds: same shapes and instances in every cell"
else
    echo "quetta_chip.gds: content differs"
    status=1
fi

echo "$compared stages compared, $bytes_differ with the same design in other bytes"
if [ $status -ne 0 ] || [ $compared -eq 0 ]; then
    echo "BUILDS DIFFER"
    exit 1
fi
echo "BUILDS SAME DESIGN"
