#!/bin/bash
# Usage: scripts/reset_xcheck.sh OUT_DIR [RTL_PATCH.sed]
set -euo pipefail
cd "$(dirname "$0")/.."

out=$1
patch=${2:-}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
rm -rf "$out"
mkdir -p "$out/rtl"

fail() {
  echo "reset_xcheck: FAIL: $*"
  exit 1
}

# RTL COPY
files=$(python3 -c "import json; print(' '.join(json.load(open('designs/mre_top.json'))['files']))")
[ -n "$files" ] || fail "designs/mre_top.json lists no files"
for file in $files; do
  cp "$file" "$out/rtl/"
done

# Icarus 13 takes no array parameters, packed or unpacked. The hash
# polynomials and masks are rewritten as flat vectors with the same bits.
# Each rewrite must match exactly once, so an RTL change stops the check.
rewrite() {
  local file=$1 expression=$2
  local before
  before=$(md5sum < "$file")
  sed -i "$expression" "$file"
  [ "$(md5sum < "$file")" != "$before" ] || fail "Icarus rewrite '$expression' matched nothing in $file"
}
rewrite "$out/rtl/mre_pkg.sv" \
  "s/localparam logic \[7:0\] HASH_POLYNOMIAL \[WAYS\] = '{8'h1D, 8'h2B, 8'h5F, 8'h63, 8'h65, 8'h69, 8'h71, 8'h87};/localparam logic [8*WAYS-1:0] HASH_POLYNOMIAL = 64'h8771_6965_635F_2B1D;/"
way=$out/rtl/mre_lookup_way.sv
rewrite "$way" 's/function automatic logic \[7:0\]\[KEY_WIDTH-1:0\] hash_masks/function automatic logic [8*KEY_WIDTH-1:0] hash_masks/'
rewrite "$way" 's/hash_masks\[j\]\[i\] = /hash_masks[j*KEY_WIDTH+i] = /'
rewrite "$way" 's/localparam logic \[7:0\]\[KEY_WIDTH-1:0\] HASH_MASK = hash_masks(HASH_POLYNOMIAL\[WAY\]);/localparam logic [8*KEY_WIDTH-1:0] HASH_MASK = hash_masks(HASH_POLYNOMIAL[8*WAY +: 8]);/'
rewrite "$way" 's/\^(lookup_key \& HASH_MASK\[j\])/^(lookup_key \& HASH_MASK[j*KEY_WIDTH +: KEY_WIDTH])/'
if grep -n "HASH_POLYNOMIAL\[WAYS\]\|\]\[KEY_WIDTH-1:0\]" "$out"/rtl/*.sv; then
  fail "array parameters remain after the Icarus rewrite"
fi

# BAD CASE
if [ -n "$patch" ]; then
  target=$(sed -n 's/^# file: //p' "$patch")
  [ -f "$out/rtl/$target" ] || fail "$patch names no RTL file ('# file: NAME')"
  before=$(md5sum < "$out/rtl/$target")
  sed -i -f "$patch" "$out/rtl/$target"
  [ "$(md5sum < "$out/rtl/$target")" != "$before" ] || fail "$patch changed nothing in $target"
  echo "reset_xcheck: $target patched by $patch"
fi

# MODELS
# The kit's clock gate alone, with its latch primitive, and SRAM models
# whose write replaces the word (the kit's ORs it into the old one).
seq=$platform/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
{
  echo '`timescale 1ns/10ps'
  awk '/^module ICGx1_ASAP7_75t_R /,/^endmodule/' "$seq"
  awk '/^primitive altos_latch \(/ { found = 1 } found { print } found && /^endprimitive/ { exit }' "$seq"
} > "$out/icg.v"
grep -q "^endprimitive" "$out/icg.v" && grep -q "^endmodule" "$out/icg.v" || fail "no ICGx1 model in $seq"
for macro in fakeram_256x64 fakeram7_256x34 fakeram7_256x32; do
  sed -e 's/(wd_in) | (mem\[addr_in\])/wd_in/' -e '/^ *specify/,/^ *endspecify/d' \
    "$platform/verilog/$macro.v" > "$out/$macro.v"
  grep -q "mem\[addr_in\] <= wd_in;" "$out/$macro.v" || fail "the write of $macro's model was not found"
done

# COMPILE AND RUN
# Icarus 13 parses no concurrent assertion, so -gno-assertions drops the
# RTL's assertions; the bench's own checks are not assertions.
rtl=$(for file in $files; do echo "$out/rtl/$(basename "$file")"; done)
iverilog -g2012 -gno-assertions -o "$out/reset_xcheck.vvp" -s reset_xcheck_tb \
  $rtl tests/reset_xcheck_tb.sv "$out/icg.v" "$out"/fakeram*.v > "$out/compile.log" 2>&1 \
  || { grep -v "constant selects in always_" "$out/compile.log"; fail "iverilog failed"; }
vvp -n "$out/reset_xcheck.vvp" > "$out/simulation.log" 2>&1 || fail "vvp stopped, see $out/simulation.log"
grep -v "^warning: ce_in" "$out/simulation.log" | grep -E "^  |^reset_xcheck_tb" | head -40
verdict=$(grep -c "^reset_xcheck_tb: PASS$" "$out/simulation.log" || true)
[ "$verdict" = 1 ] || fail "see $out/simulation.log"
echo "reset_xcheck: PASS"
