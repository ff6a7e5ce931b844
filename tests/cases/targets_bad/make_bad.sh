#!/usr/bin/env bash
# deliberately wrong netlist: every LVT cell turned into its SLVT twin
set -euo pipefail
mkdir -p "$(dirname "$2")"
sed 's/_ASAP7_75t_L /_ASAP7_75t_SL /' "$1" > "$2"
