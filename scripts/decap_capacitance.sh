#!/bin/bash
# Usage: scripts/decap_capacitance.sh FOLDER [CELL ...]
# Prints the small-signal capacitance between VDD and VSS of each cell at the three corners.
set -u

folder=$1
shift
cells=${*:-sg13g2_decap_4 sg13g2_decap_8 sg13g2_fill_1}
frequency=100e6

fail() {
  echo "decap-capacitance: FAIL $*"
  exit 1
}

# KIT
kit=$PDK_ROOT/ihp-sg13g2
models=$kit/libs.tech/ngspice/models/cornerMOSlv.lib
cell_netlist=$kit/libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice
for file in "$models" "$cell_netlist" "$kit/libs.tech/ngspice/.spiceinit"; do
  [ -f "$file" ] || fail "$file is missing"
done
command -v ngspice > /dev/null || fail "ngspice is not on PATH"
mkdir -p "$folder" || fail "cannot make $folder"
cp "$kit/libs.tech/ngspice/.spiceinit" "$folder/"

# CORNERS
# name, model section, supply (V), temperature (C)
corners="typical mos_tt 1.20 25
slow mos_ss 1.08 125
fast mos_ff 1.32 -40"

status=0
while read -r corner section supply temperature; do
  deck=$folder/decap_capacitance_$corner.sp
  log=$folder/decap_capacitance_$corner.log

  # DECK
  {
    echo "supply capacitance of decap cells, $corner corner"
    echo ".lib $models $section"
    echo ".include $cell_netlist"
    echo ".temp $temperature"
    index=0
    for cell in $cells; do
      index=$((index + 1))
      echo "vsupply$index vdd$index 0 dc $supply ac 1"
      echo "xcell$index vdd$index 0 $cell"
    done
    echo ".control"
    echo "ac lin 1 $frequency $frequency"
    index=0
    for cell in $cells; do
      index=$((index + 1))
      # The source current flows into its positive node, so a capacitive load gives a negative imaginary part.
      echo "let capacitance$index = -imag(i(vsupply$index)) / (2 * pi * $frequency) * 1e15"
      echo "echo capacitance $cell \$&capacitance$index"
    done
    echo ".endc"
    echo ".end"
  } > "$deck"

  # RUN
  if ! (cd "$folder" && PDK=ihp-sg13g2 ngspice -b "$(basename "$deck")") > "$log" 2>&1; then
    tail -20 "$log"
    fail "ngspice failed at the $corner corner, see $log"
  fi
  if grep -q '^Error' "$log"; then
    grep '^Error' "$log"
    fail "ngspice reported an error at the $corner corner, see $log"
  fi

  # FIGURES
  for cell in $cells; do
    value=$(awk -v cell="$cell" '$1 == "capacitance" && $2 == cell { print $3 }' "$log")
    if [[ ! $value =~ ^-?[0-9]+(\.[0-9]*)?([eE][-+]?[0-9]+)?$ ]]; then
      echo "decap-capacitance: FAIL no figure for $cell at the $corner corner, see $log"
      status=1
      continue
    fi
    awk -v cell="$cell" -v corner="$corner" -v supply="$supply" -v temperature="$temperature" -v value="$value" \
      'BEGIN { printf "%-16s %-8s %5s V %5s C %8.2f fF\n", cell, corner, supply, temperature, value + 0 }'
  done
done <<< "$corners"

exit $status
