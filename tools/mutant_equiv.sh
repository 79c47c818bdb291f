#!/usr/bin/env bash
# ============================================================================
# mutant_equiv.sh : gatesyn and eqcheck on one RTL mutant
# ============================================================================

set -uo pipefail

work=$(realpath -m "$1")
patch_file=$2
rtl_dir=${3:-rtl}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

# ----------------------------------------------------------------------------
# Mutated copy
# ----------------------------------------------------------------------------

rm -rf "$work"
mkdir -p "$work"
cp -r "$rtl_dir" "$work/rtl"
if ! patch -s -p1 -d "$work" < "$patch_file"; then
    echo "mutant_equiv: $patch_file does not apply to $rtl_dir" >&2
    exit 5
fi

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

if ! gatesyn tools/synth.tcl "$work/synth" "$work/rtl" > "$work/synth.log" 2>&1; then
    tail -20 "$work/synth.log" >&2
    echo "mutant_equiv: synthesis of $patch_file failed, see $work/synth.log" >&2
    exit 5
fi

# ----------------------------------------------------------------------------
# Proof against the unpatched RTL
# ----------------------------------------------------------------------------

tools/equiv.sh "$work/proof" "$work/synth/kcf.v" "$work/synth/stages" "$rtl_dir" > "$work/proof.log" 2>&1
status=$?

verdict=$(grep -m 1 -o '\[eqcheck\] Verdict: .*' "$work/proof.log" | cut -c 1-160)
echo "${verdict:-no verdict, see $work/proof.log} [status $status]"
exit $status
