#!/bin/sh
# Mutant equivalence proof
#
# Usage: tools/prove_mutant.sh NAME RTL_FILE SED_EXPRESSION
# Copies rtl/ into build/mutant_proofs/NAME, applies the change to RTL_FILE
# there, and proves the changed partition equal to rtl/ at its ports after
# reset, with scan_en held at 0. The changed copy is synthesized, since the
# checker takes a netlist as its candidate. The log is build/mutant_proofs/NAME/eqcheck.log.
set -e

name=$1
file=$2
change=$3
root=$(cd "$(dirname "$0")/.." && pwd)
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs="$lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
  $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
  $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz $lib_dir/fakeram7_64x256.lib $lib_dir/fakeram7_64x28.lib"

# the checker refuses links, so work in the real build folder
work=$(realpath "$root/build")/mutant_proofs/$name
rm -rf "$work"
mkdir -p "$work/in" "$work/rtl"
cp "$root"/rtl/*.sv "$work/rtl/"
sed -i -e "$change" "$work/rtl/$(basename "$file")"
if cmp -s "$root/$file" "$work/rtl/$(basename "$file")"; then
  echo "prove_mutant: the change did not apply to $file" >&2
  exit 1
fi
diff "$root/$file" "$work/rtl/$(basename "$file")" > "$work/change.diff" || true

# write both references
lib_args=""
for lib in $libs; do
  lib_args="$lib_args --lib $lib"
done
golden_files="$root/rtl/ifu_pkg.sv $(ls "$root"/rtl/*.sv | grep -v ifu_pkg.sv)"
mutant_files="$work/rtl/ifu_pkg.sv $(ls "$work"/rtl/*.sv | grep -v ifu_pkg.sv)"
gatesyn ref --top ifu_thread $lib_args -o "$work/in/golden.v" --findings "$work/in/golden.findings" \
  $golden_files > "$work/golden_ref.log" 2>&1
# Keep every register that is read, also constant ones. Without --block the
# decoded packet's slot 0 valid bit, which has no reset and only loads 1, becomes
# a tie cell, and the reference's free power-up value differs at the packet
# SRAM's wd_in[87] for any change.
gatesyn --top ifu_thread $lib_args --threads 4 --same-polarity --block --stages "$work/in/stages" \
  -o "$work/in/mutant.v" $mutant_files > "$work/mutant_synth.log" 2>&1

# job: both designs from their reset, every port compared
lib_list=$(for lib in $libs; do printf "'%s', " "$lib"; done | sed 's/, $//')
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/golden.v', 'in/golden.v.boxes']
  - ['in/mutant.v', 'in/golden.v.boxes']
verilog_design1_top: 'ifu_thread'
verilog_design2_top: 'ifu_thread'
liberty_files: [$lib_list]
coarse_cells: true
registers: free
mode: reset
reset: {rst_n: 0}
reset_cycles: 4
unset_registers: coupled
clock: ['clk']
hints: ['in/stages']
constants: {scan_en: 0}
threads: 4
budget_wall_s: 900
report_json: 'eqcheck.json'
trace_vcd: 'difference.vcd'
JOB

cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
tail -5 eqcheck.log
exit $status
