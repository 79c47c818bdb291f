#!/usr/bin/env bash
# ============================================================================
# equiv.sh : eqcheck proof of a layout netlist against the RTL
# ============================================================================

set -euo pipefail

work=$(realpath -m "$1")
netlist=$2
stages=$3
rtl_dir=${4:-rtl}
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
threads=${TOOL_THREADS:-4}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# eqcheck refuses inputs reached through a link or lying in its own folder,
# so everything is copied one folder below the real working folder.
rm -rf "$work"
mkdir -p "$work/in"

libs=()
for vt in L SL; do
    libs+=("$lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz"
           "$lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz"
           "$lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz"
           "$lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz"
           "$lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib")
done
for macro in fakeram7_2048x39 fakeram7_256x256 fakeram_256x128 fakeram_256x64; do
    libs+=("$lib_dir/$macro.lib")
done

for lib in "${libs[@]}"; do
    case $lib in
        *.gz) gzip -dc "$lib" > "$work/in/$(basename "$lib" .gz)" ;;
        *)    cp "$lib" "$work/in/" ;;
    esac
done
lib_names=$(cd "$work/in" && ls *.lib | sed "s|^|'in/|; s|$|'|" | paste -sd, -)

# The scan outputs exist only once the chains are stitched. They leave the
# reference and become wires of the netlist copy, and scan_en is held low.
lib_args=()
for lib in "$work"/in/*.lib; do lib_args+=(--lib "$lib"); done
gatesyn ref --top kcf "${lib_args[@]}" --remove-port scan_out \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" \
    $(ls "$rtl_dir"/*_pkg.sv) $(ls "$rtl_dir"/*.sv | grep -v '_pkg\.sv$')

perl -0pe 's/,\s*scan_out\);/);/; s/\n\s*scan_out,//; s/output \[16:0\] scan_out;/wire [16:0] scan_out;/' \
    "$netlist" > "$work/in/net.v"
if grep -q "output \[16:0\] scan_out" "$work/in/net.v"; then
    echo "equiv: scan_out is still a port of the netlist copy" >&2
    exit 1
fi

# The stages guide a proof only from the RTL that their run read to a netlist
# that follows theirs. An ECO reference fits the stages of neither run, so it
# is given '-' and proved without hints, because with either folder the
# checker first spends minutes on a ladder that decides no point.
hints=""
if [ "$stages" != - ]; then
    cp -r "$stages" "$work/in/stages"
    hints="hints: ['in/stages']"
fi

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------

cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'kcf'
verilog_design2_top: 'kcf'
liberty_files: [$lib_names]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 's_axil_aclk']
control_rule: off
constants: {scan_en: 0}
$hints
threads: $threads
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

# Only exit 0 is a proof. A real difference can also end as 2, no answer.
cd "$work"
eqcheck --config job.yaml
