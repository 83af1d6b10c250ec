#!/bin/bash
# Output resistance of the kit's tie cells at each corner, from 10 and 20 uA drawn out of the
# output; the tie-sharing bound in the specification (Tie cells) uses the slow figures.
set -euo pipefail

export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
export PDK=ihp-sg13g2
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
cp "$PDK_ROOT/$PDK/libs.tech/ngspice/.spiceinit" "$work/"
cells=$PDK_ROOT/$PDK/libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice

for corner in "slow mos_ss 1.08 125" "typical mos_tt 1.20 25" "fast mos_ff 1.32 -40"; do
  set -- $corner
  cat > "$work/tie.cir" <<EOF
* tie cell output resistance, $1 corner
.lib cornerMOSlv.lib $2
.temp $4
.include $cells
VDD vdd 0 $3
XH high vdd 0 sg13g2_tiehi
XL low vdd 0 sg13g2_tielo
IH high 0 10u
IL vdd low 10u
.control
dc IH 10u 20u 10u
echo RESULT tiehi $&v(high)
dc IL 10u 20u 10u
echo RESULT tielo $&v(low)
.endc
.end
EOF
  result=$(cd "$work" && ngspice -b tie.cir 2>&1 | grep '^RESULT' || true)
  if [ "$(echo "$result" | wc -w)" -ne 8 ]; then
    echo "ngspice gave no result at the $1 corner: $result" >&2
    exit 1
  fi
  echo "$result" | awk -v corner=$1 '{r[$2] = ($3 - $4) / 10e-6 / 1000} $2 == "tielo" {r[$2] = -r[$2]}
    END {printf "%-8s tiehi %.2f kohm, tielo %.2f kohm\n", corner, r["tiehi"], r["tielo"]}'
done
