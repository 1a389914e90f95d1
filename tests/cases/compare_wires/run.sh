#!/usr/bin/env bash
# scripts/compare_wires.py on a small DEF and edited copies of it
here=$(cd "$(dirname "$0")" && pwd)
tool="python3 $here/../../../scripts/compare_wires.py"
source "$here/../harness.sh"

base=$here/wires.def

# paths of n1 in another order, and one segment written from its other end
python3 - "$base" "$work/reordered.def" <<'PY'
import sys
text = open(sys.argv[1]).read()
old = """      + ROUTED M2 ( 585 1143 ) ( 1665 * )
      NEW M1 ( 585 1143 ) VIA12
      NEW M1 ( 1665 1143 ) VIA12"""
new = """      + ROUTED M1 ( 1665 1143 ) VIA12
      NEW M1 ( 585 1143 ) VIA12
      NEW M2 ( 1665 1143 ) ( 585 * )"""
assert old in text
open(sys.argv[2], "w").write(text.replace(old, new))
PY

# one M4 segment of n2 moved up by one track (48 nm)
sed 's/NEW M4 ( 1773 2400 ) ( 3900 \* )/NEW M4 ( 1773 2448 ) ( 3900 * )/' "$base" > "$work/moved.def"
# the VDD stripe on M5 moved right by one M5 track (48 nm)
sed 's/NEW M5 120 + SHAPE STRIPE ( 2000 0 ) ( 2000 4000 )/NEW M5 120 + SHAPE STRIPE ( 2048 0 ) ( 2048 4000 )/' "$base" > "$work/stripe.def"
# a patch dropped from n1 and n3's via dropped
sed -e 's/ RECT ( -23 -9 0 9 ) ;/ ;/' -e '/NEW M1 ( 549 1107 ) VIA12/d' -e 's/( 100 1107 ) ( 549 \* )/( 100 1107 ) ( 549 * ) ;/' "$base" > "$work/dropped.def"
sed 's/( 1701 1215 ) ( 1773 \* )/( 1701 1215 ) ( 1773 1215/' "$base" > "$work/broken.def"
printf 'n2\n' > "$work/allowed.txt"
for file in moved stripe dropped; do
    cmp -s "$base" "$work/$file.def" && { echo "FAIL: $file.def was not edited"; failed=$((failed + 1)); }
done

check same 0 "nets that differ: 0 " "$base" "$base"
check reordered 0 "nets that differ: 0 " "$base" "$work/reordered.def"
check moved 1 "changed +regular +n2 .*NOT ALLOWED" "$base" "$work/moved.def"
check moved_allowed 0 "nets that differ: 1 .*changed 1" --allow "$work/allowed.txt" "$base" "$work/moved.def"
check moved_layers 0 "layers that differ: M4$" --allow "$work/allowed.txt" "$base" "$work/moved.def"
check stripe_layers 1 "layers that differ: M5$" "$base" "$work/stripe.def"
check stripe 1 "changed +special +VDD .*NOT ALLOWED" "$base" "$work/stripe.def"
check dropped 1 "nets that differ: 2 .*changed 2" "$base" "$work/dropped.def"
check broken 2 "compare_wires: " "$base" "$work/broken.def"
check missing 2 "compare_wires: " "$base" "$work/none.def"

finish ""
