#!/bin/bash
# GDS seal ring and fill
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)

# Report a failure and stop
fail() {
  echo "finish_gds: FAIL $*"
  exit 1
}

if [ "$#" -ne 3 ]; then
  echo "usage: finish_gds.sh INPUT_GDS TOP_CELL OUTPUT_GDS"
  exit 2
fi
INPUT=$1
TOP=$2
OUTPUT=$3
WORK=${FINISH_GDS_WORK:-$(dirname "$OUTPUT")/finish_gds}

# Check tools and inputs
command -v klayout >/dev/null || fail "klayout not found"
[ -x /usr/bin/time ] || fail "/usr/bin/time not found"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
export PDK=ihp-sg13g2
export KLAYOUT_PATH=$PDK_ROOT/$PDK/libs.tech/klayout
KIT_SCRIPTS=$KLAYOUT_PATH/tech/scripts
for file in "$KIT_SCRIPTS/sealring.py" "$KIT_SCRIPTS/filler.py" "$KLAYOUT_PATH/tech/macros/sg13g2_filler_TopMetal.lym" \
  "$ROOT/scripts/finish_gds.py"; do
  [ -f "$file" ] || fail "$file not found"
done
[ -s "$INPUT" ] || fail "input $INPUT not found or empty"
rm -rf "$WORK"
mkdir -p "$WORK"
rm -f "$OUTPUT"
echo "finish_gds: $INPUT ($TOP) to $OUTPUT, work folder $WORK"

# Run one KLayout step with its log, time and peak memory
# KLayout can print an error and still exit with 0, so the log is searched too.
run() {
  local name=$1
  shift
  echo "finish_gds: $name"
  if ! /usr/bin/time -f "%e %M" -o "$WORK/$name.time" "$@" >"$WORK/$name.log" 2>&1; then
    tail -5 "$WORK/$name.log"
    fail "$name stopped, see $WORK/$name.log"
  fi
  if grep -E "^(ERROR|Error|Traceback)|FAIL" "$WORK/$name.log"; then
    fail "$name reported an error, see $WORK/$name.log"
  fi
  read -r seconds memory <"$WORK/$name.time"
  echo "finish_gds: $name took $seconds s, peak memory $((memory / 1024)) MB"
}

# Read the die outline
run outline klayout -b -r "$ROOT/scripts/finish_gds.py" -rd step=outline -rd input="$INPUT" -rd top="$TOP"
die=$(awk '/^die / {print $2, $3, $4, $5}' "$WORK/outline.log")
[ -n "$die" ] || fail "no die outline in $WORK/outline.log"
read -r die_left die_bottom die_right die_top <<<"$die"
width=$(awk -v low="$die_left" -v high="$die_right" 'BEGIN {printf "%.3f", high - low}')
height=$(awk -v low="$die_bottom" -v high="$die_top" 'BEGIN {printf "%.3f", high - low}')
echo "finish_gds: die $width x $height um at ($die_left, $die_bottom)"

# Draw the kit's seal ring at the size of the die
run sealring klayout -n sg13g2 -zz -r "$KIT_SCRIPTS/sealring.py" \
  -rd width="$width" -rd height="$height" -rd output="$WORK/sealring.gds"
[ -s "$WORK/sealring.gds" ] || fail "the seal ring script wrote nothing"

# Merge the seal ring and fill Activ, GatPoly and Metal1 to Metal5
run fill klayout -b -r "$ROOT/scripts/finish_gds.py" -rd step=fill -rd input="$INPUT" -rd top="$TOP" \
  -rd seal="$WORK/sealring.gds" -rd output="$WORK/fill.gds"
grep "^finish_gds.py:" "$WORK/fill.log"

# Fill TopMetal1 and TopMetal2 with the kit's filler
# Its Activ step is too slow for a die of this size, and its metal step's fixed raster leaves Metal3
# to Metal5 under 25% between the grid's via stacks, so finish_gds.py fills those layers.
run top_metal_fill klayout -n sg13g2 -zz -r "$KIT_SCRIPTS/filler.py" -rd output_file="$WORK/filled.gds" \
  -rd no_activ -rd no_metal "$WORK/fill.gds"
[ -s "$WORK/filled.gds" ] || fail "the filler wrote nothing"

# Check the result against the input
run check klayout -b -r "$ROOT/scripts/finish_gds.py" -rd step=check -rd input="$INPUT" -rd top="$TOP" \
  -rd filled="$WORK/filled.gds"
grep "^finish_gds.py:" "$WORK/check.log"

mv "$WORK/filled.gds" "$OUTPUT"
rm -f "$WORK/fill.gds"
echo "finish_gds: PASS wrote $OUTPUT"
