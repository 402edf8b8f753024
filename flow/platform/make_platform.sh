#!/usr/bin/env bash
# ============================================================================
# make_platform.sh
# Run-time IHP SG13G2 platform copy, reduced
# ============================================================================

set -euo pipefail

source_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/ihp-sg13g2
target=${1:?usage: make_platform.sh TARGET_DIR}
scratch=$target.partial

rm -rf "$scratch"
mkdir -p "$(dirname "$target")"
cp -r "$source_dir" "$scratch"

# Bundled SRAMs
# The trace bank and table views are read from the PDK's own sg13g2_sram
# release, so the older copies shipped with the flow are removed to keep a
# second, different RM_IHPSG13_1P_64x64 view out of the search paths.
rm -f "$scratch"/{lef,lib,gds,verilog,cdl}/RM_IHPSG13_*

# Pad ring cells
# Neither level has pads, and their LEFs draw on TopMetal2.
rm -f "$scratch"/{lef,lib,gds,verilog,cdl}/{sg13g2_io,sg13g2_iocell,bondpad_70x70}*

# TopMetal2 and TopVia2
# TopMetal2 belongs to the chip, so it is taken out of the routing stack
# and every via, rule and track that uses it goes with it.
awk '
  /^LAYER (TopVia2|TopMetal2)$/      { skip = $2 }
  /^Via TopVia2EWNS/                 { skip = "TopVia2EWNS" }
  /^ViaRULE viagen67 /               { skip = "viagen67" }
  /^########   TopVia2 /             { next }
  skip == "" { print }
  skip != "" && $1 == "END" && $2 == skip { skip = "" }
' "$source_dir/lef/sg13g2_tech.lef" > "$scratch/lef/sg13g2_tech.lef"

sed -i '/TopVia2/d'   "$scratch/setRC.tcl"
sed -i '/TopMetal2/d' "$scratch/make_tracks.tcl"

# The stock grid rings and straps on TopMetal2, and the project draws its own.
rm -f "$scratch/pdn.tcl"

# Check
if grep -q 'TopMetal2\|TopVia2' "$scratch"/lef/*.lef "$scratch"/*.tcl; then
  echo "make_platform: TopMetal2 is still referenced in $scratch" >&2
  exit 1
fi

rm -rf "$target"
mv "$scratch" "$target"
echo "make_platform: $target"
