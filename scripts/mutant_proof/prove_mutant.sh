#!/bin/bash
# Sequential equivalence of the RTL and one mutant of it, proved by induction
# on the IN and AG stages, or on the one unit that PROOF_TOP names.
# Usage: prove_mutant.sh OUT PATCH RELATION LOOSE RTL_FILES...
# LOOSE lists the registers, as Yosys selections, that may differ between the
# copies and are held by the relation's masked outputs or assertions instead.
# RELATION_DEFINES adds macro definitions for the relation (-D NAME=VALUE).
# PROOF_MODE=bmc PROOF_DEPTH=N searches N cycles for a difference instead.
# Exit 0 proved (or no difference found), 1 not proved or a difference
# found, 2 no answer (error or time-out).

set -u
out=$1
patch=$2
relation=$3
loose=$4
shift 4
here=$(cd "$(dirname "$0")" && pwd)
timeout_s=${PROOF_TIMEOUT:-7200}
mode=${PROOF_MODE:-prove}
depth=${PROOF_DEPTH:-1}
defines=${RELATION_DEFINES:-}
top=${PROOF_TOP:-yelm_vlsu}

rm -rf "$out"
mkdir -p "$out/gold" "$out/gate"
cp "$@" "$out/gold/"
cp "$@" "$out/gate/"
cp "$here/cell_models.v" "$relation" "$out/"
if ! patch -s -d "$out/gate" -p2 --no-backup-if-mismatch < "$patch"; then
    echo "prove-mutant: $patch does not apply to the RTL"
    exit 2
fi

# On the whole block everything outside the IN and AG stages is cut out: its
# outputs become shared free inputs of the miter and its inputs compared
# outputs. A unit taken as the top is read with its own submodules.
cut=""
if [ "$top" = yelm_vlsu ]; then
    for module in vlsu_reset_pipe vlsu_config vlsu_store_align vlsu_bank vlsu_load_rotate vlsu_egress \
            vlsu_dma_bridge vlsu_dma; do
        cut="$cut --blackboxed-module $module"
    done
fi

compared="w:*"
set -f
for pattern in $loose; do
    compared="$compared $pattern %d"
done
set +f

for side in gold gate; do
    files=""
    for file in "$@"; do
        files="$files $side/$(basename "$file")"
    done
    cat > "$out/$side.ys" <<SCRIPT
read_verilog -sv cell_models.v
read_slang --top $top --single-unit $defines $cut $files $(basename "$relation")
hierarchy -top $top
proc
flatten
expose w:*_relation.masked_*
expose -evert t:vlsu_*
hierarchy -top $top
memory_map
opt_clean
formalff -declockgate
cd $top
delete -port w:scan_en
connect -set scan_en 1'b0
cd ..
opt -fast
expose -dff $compared
rename $top $side
SCRIPT
done

# Both copies start from the same state (zeros) and every register outside
# LOOSE is compared in every cycle, so that one step of induction suffices
# when the relation holds
cat > "$out/miter.ys" <<SCRIPT
script gold.ys
design -stash gold
script gate.ys
design -copy-from gold -as gold gold
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
setundef -zero -init
write_rtlil miter.il
SCRIPT

cat > "$out/prove.sby" <<SCRIPT
[options]
mode $mode
depth $depth
timeout $timeout_s

[engines]
smtbmc yices

[script]
read_rtlil miter.il
prep -top miter

[files]
miter.il
SCRIPT

start=$(date +%s)
if ! (cd "$out" && yosys -q -l miter.log -s miter.ys > /dev/null 2>&1); then
    echo "prove-mutant: the miter was not built (see $out/miter.log)"
    exit 2
fi
(cd "$out" && sby -f prove.sby > prove.log 2>&1)
seconds=$(( $(date +%s) - start ))
status=$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' "$out/prove.log" | tail -1)
grep -E "summary: (engine|successful|counterexample)|failed assertion" "$out/prove.log" | sed 's/^SBY *[0-9:]* \[prove\] /  /'
name=$(basename "$patch" .patch)
induction_failed=$(grep -c "returned FAIL for induction" "$out/prove.log")
if [ "$status" = PASS ] && [ "$mode" = prove ]; then
    echo "prove-mutant: $name is equivalent to the RTL ($seconds s)"
    exit 0
elif [ "$status" = PASS ]; then
    echo "prove-mutant: $name shows no difference in $depth cycles ($seconds s)"
    exit 0
elif [ "$status" = FAIL ]; then
    echo "prove-mutant: $name differs from the RTL, trace in $out/prove/engine_0 ($seconds s)"
    exit 1
elif [ "$status" = UNKNOWN ] && [ "$induction_failed" -gt 0 ]; then
    echo "prove-mutant: $name not proved, the induction step fails ($seconds s)"
    exit 1
fi
echo "prove-mutant: $name undecided (${status:-no status}, $seconds s)"
exit 2
