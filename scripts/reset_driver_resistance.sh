#!/bin/bash
# Hold resistance of the reset tree buffers with their output high, at each corner
set -euo pipefail

export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
export PDK=ihp-sg13g2
cells=$PDK_ROOT/$PDK/libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice
for file in "$cells" "$PDK_ROOT/$PDK/libs.tech/ngspice/.spiceinit"; do
  test -r "$file" || { echo "cannot read $file" >&2; exit 1; }
done
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
cp "$PDK_ROOT/$PDK/libs.tech/ngspice/.spiceinit" "$work/"

# A coupled pulse pulls the output down while the pull-up holds it. The small-signal figure
# comes from 10 and 20 uA drawn out of the output, and the large-signal one from the current
# that pulls the output a quarter and a half of the supply down.
printf "%-8s %-14s %10s %10s %10s\n" corner cell "small" "to 3/4" "to 1/2"
for corner in "slow mos_ss 1.08 125" "typical mos_tt 1.20 25" "fast mos_ff 1.32 -40"; do
  set -- $corner
  for cell in sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16; do
    cat > "$work/hold.cir" <<EOF
* reset buffer hold resistance, $cell, $1 corner
.lib cornerMOSlv.lib $2
.temp $4
.include $cells
VDD vdd 0 $3
VIN in 0 $3
X1 out in vdd 0 $cell
IOUT out 0 0
.control
dc IOUT 10u 20u 10u
echo RESULT small $&v(out)
dc IOUT 0 10m 1u
meas dc quarter when v(out)=$(echo "$3 * 0.75" | bc -l)
meas dc half when v(out)=$(echo "$3 * 0.5" | bc -l)
echo RESULT large $&quarter $&half
.endc
.end
EOF
    result=$(cd "$work" && ngspice -b hold.cir 2>&1 | grep '^RESULT' || true)
    if [ "$(echo "$result" | wc -w)" -ne 8 ]; then
      echo "ngspice gave no result for $cell at the $1 corner: $result" >&2
      exit 1
    fi
    echo "$result" | awk -v corner=$1 -v cell=$cell -v supply=$3 '
      $2 == "small" {small = ($3 - $4) / 10e-6}
      $2 == "large" {quarter = supply * 0.25 / $3; half = supply * 0.5 / $4}
      END {printf "%-8s %-14s %7.0f ohm %6.0f ohm %6.0f ohm\n", corner, cell, small, quarter, half}'
  done
done
